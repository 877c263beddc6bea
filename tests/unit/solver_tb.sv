module solver_tb #(
  parameter int LANES = 4
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                   start;
  logic                   ll_only;
  logic [1:0]             m;
  logic [9:0][31:0]       par_in;
  logic [31:0]            cfg_floor;
  logic [31:0]            cfg_bg_min;
  logic [31:0]            cfg_tol;
  logic                   busy;
  logic                   done;
  logic [9:0][31:0]       par_out;
  logic [31:0]            ll;
  logic                   fail;
  logic                   dropped;
  logic                   converged;
  logic [LANES-1:0]       lane_rd_en;
  logic [LANES-1:0][4:0]  lane_rd_addr;
  logic [LANES-1:0][31:0] lane_rd_data;

  solver #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .solve_soon   (1'b1),
    .start        (start),
    .ll_only      (ll_only),
    .m            (m),
    .par_in       (par_in),
    .cfg_floor    (cfg_floor),
    .cfg_bg_min   (cfg_bg_min),
    .cfg_tol      (cfg_tol),
    .busy         (busy),
    .done         (done),
    .par_out      (par_out),
    .ll           (ll),
    .fail         (fail),
    .dropped      (dropped),
    .converged    (converged),
    .lane_rd_en   (lane_rd_en),
    .lane_rd_addr (lane_rd_addr),
    .lane_rd_data (lane_rd_data)
  );

  // lane stand-in: register file read, then the lane's output register
  logic [31:0]            sums [LANES][32];
  logic [LANES-1:0][31:0] lane_stage;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_rd_en[l])
        lane_stage[l] <= sums[l][lane_rd_addr[l]];
    end
  end

  logic [LANES-1:0] lane_pending;

  always_ff @(posedge clk) begin
    lane_pending <= lane_rd_en;
    for (int l = 0; l < LANES; l++) begin
      if (lane_pending[l])
        lane_rd_data[l] <= lane_stage[l];
    end
  end

  // bounds on the cycles from start to done
  function automatic int bound(input int emitters, input int ll_read);
    if (ll_read != 0)
      return 10;
    case (emitters)
      1: return 250;
      2: return 500;
      default: return 780;
    endcase
  endfunction

  string path;
  int    fd;
  int    cases;
  int    mismatches = 0;
  int    checked = 0;
  int    counts [4];
  int    fail_counts = 0;
  int    fail_fastest = -1;
  int    fail_slowest = -1;

  initial begin
    int          case_m;
    int          case_ll;
    logic [31:0] floor_word;
    logic [31:0] bg_word;
    logic [31:0] tol_word;
    logic [9:0][31:0] case_par;
    logic [31:0] case_sums [66];
    logic [9:0][31:0] want_par;
    int          want_fail;
    int          want_dropped;
    int          want_converged;
    logic [31:0] want_ll;
    int          entries;
    int          taken;
    int          gap;
    int          scan;
    bit          bad;

    for (int k = 0; k < 4; k++)
      counts[k] = -1;
    start = 1'b0;
    ll_only = 1'b0;
    m = 2'd0;
    par_in = '0;
    cfg_floor = '0;
    cfg_bg_min = '0;
    cfg_tol = '0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("ERROR no +vectors");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    scan = $fscanf(fd, "%h", cases);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int c = 0; c < cases; c++) begin
      scan = $fscanf(fd, "%h %h %h %h %h", case_m, case_ll, floor_word, bg_word, tol_word);
      if (scan != 5) begin
        $display("ERROR short vector file at case %0d", c);
        break;
      end
      for (int p = 0; p < 10; p++)
        scan = $fscanf(fd, "%h", case_par[p]);
      entries = (3 * case_m + 2) * (3 * case_m + 3) / 2;
      for (int e = 0; e < entries; e++)
        scan = $fscanf(fd, "%h", case_sums[e]);
      for (int p = 0; p < 10; p++)
        scan = $fscanf(fd, "%h", want_par[p]);
      scan = $fscanf(fd, "%h %h %h %h", want_fail, want_dropped, want_converged, want_ll);
      if (scan != 4) begin
        $display("ERROR short vector file at case %0d", c);
        break;
      end

      for (int l = 0; l < LANES; l++)
        for (int a = 0; a < 32; a++)
          sums[l][a] = $urandom();
      for (int e = 0; e < entries; e++)
        sums[e % LANES][e / LANES] = case_sums[e];

      // inputs move on the falling edge
      gap = $urandom_range(0, 3);
      repeat (gap) @(negedge clk);
      start = 1'b1;
      ll_only = case_ll[0];
      m = 2'(case_m);
      par_in = case_par;
      cfg_floor = floor_word;
      cfg_bg_min = bg_word;
      cfg_tol = tol_word;
      @(negedge clk);

      // every input the solver takes at start changes right after it
      start = 1'b0;
      ll_only = 1'(($urandom() & 1));
      m = 2'($urandom());
      for (int p = 0; p < 10; p++)
        par_in[p] = $urandom();
      cfg_floor = $urandom();
      cfg_bg_min = $urandom();
      cfg_tol = $urandom();

      taken = 1;
      while (!done && taken < 2000) begin
        @(negedge clk);
        taken++;
      end
      if (!done) begin
        $display("ERROR case %0d: no done", c);
        mismatches++;
        break;
      end

      bad = 0;
      if (par_out != want_par || ll != want_ll || fail != want_fail[0] || dropped != want_dropped[0]
          || converged != want_converged[0])
        bad = 1;
      if (bad) begin
        mismatches++;
        $display("MISMATCH case %0d m %0d ll_only %0d: fail %0d/%0d dropped %0d/%0d converged %0d/%0d ll %08x/%08x",
                 c, case_m, case_ll, fail, want_fail, dropped, want_dropped, converged, want_converged, ll, want_ll);
        for (int p = 0; p < 10; p++)
          if (par_out[p] != want_par[p])
            $display("  par[%0d] %08x want %08x", p, par_out[p], want_par[p]);
      end

      if (taken > bound(case_m, case_ll)) begin
        mismatches++;
        $display("ERROR case %0d: %0d cycles, bound %0d", c, taken, bound(case_m, case_ll));
      end
      if (want_fail != 0) begin
        fail_counts++;
        if (fail_fastest < 0 || taken < fail_fastest)
          fail_fastest = taken;
        if (taken > fail_slowest)
          fail_slowest = taken;
      end else begin
        int size;
        size = case_ll != 0 ? 0 : case_m;
        if (counts[size] < 0) begin
          counts[size] = taken;
        end else if (counts[size] != taken) begin
          mismatches++;
          $display("ERROR case %0d: %0d cycles where an earlier solve of the same size took %0d", c, taken,
                   counts[size]);
        end
      end
      checked++;

      @(negedge clk);
      if (busy || done) begin
        mismatches++;
        $display("ERROR case %0d: busy or done after the done pulse", c);
      end
    end

    $display("FIGURE solver_cycles_ll_only %0d", counts[0]);
    $display("FIGURE solver_cycles_n4 %0d", counts[1]);
    $display("FIGURE solver_cycles_n7 %0d", counts[2]);
    $display("FIGURE solver_cycles_n10 %0d", counts[3]);
    $display("FIGURE solver_cycles_failed_pivot %0d to %0d", fail_fastest, fail_slowest);
    $display("SUMMARY solver vectors %0d mismatches %0d failed_pivots %0d lanes %0d", checked, mismatches,
             fail_counts, LANES);
    $finish;
  end

endmodule
