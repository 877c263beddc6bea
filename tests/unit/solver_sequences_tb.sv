module solver_sequences_tb #(
  parameter int LANES = 4
);

  localparam int ROLES = 5;
  localparam int MAX_SCENARIOS = 4;
  localparam int SOLVES = ROLES * MAX_SCENARIOS;

  // solves of a scenario
  localparam int A = 0;
  localparam int B = 1;
  localparam int C = 2;
  localparam int L = 3;
  localparam int F = 4;

  // C starts this many cycles after B. The solver does not abandon a root operation at a start, and one that A
  // leaves running lasts 16 cycles at most.
  localparam int C_DELAY = 16;

  // cycles watched after a solve that leaves the solver idle
  localparam int IDLE_CYCLES = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                   start = 1'b0;
  logic                   ll_only = 1'b0;
  logic [1:0]             m = 2'd0;
  logic [9:0][31:0]       par_in = '0;
  logic [31:0]            cfg_floor = '0;
  logic [31:0]            cfg_bg_min = '0;
  logic [31:0]            cfg_tol = '0;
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
  logic [LANES-1:0]       lane_pending;

  always_ff @(posedge clk) begin
    lane_pending <= lane_rd_en;
    for (int l = 0; l < LANES; l++) begin
      if (lane_rd_en[l])
        lane_stage[l] <= sums[l][lane_rd_addr[l]];
      if (lane_pending[l])
        lane_rd_data[l] <= lane_stage[l];
    end
  end

  // enabled cycles of the working-matrix SRAM, read just after the rising edge at which its model counts
  longint unsigned ram_enables = 0;
  bit              ram_moved = 1'b0;

  always @(posedge clk) begin
    longint unsigned count;
    #1;
    count = fakeram7_128x64_activity::enabled_cycles.size() == 1 ? fakeram7_128x64_activity::enabled_cycles[0] : 0;
    ram_moved = count != ram_enables;
    ram_enables = count;
  end

  // vectors
  int               solve_m [SOLVES];
  bit               solve_ll [SOLVES];
  logic [31:0]      solve_floor [SOLVES];
  logic [31:0]      solve_bg_min [SOLVES];
  logic [31:0]      solve_tol [SOLVES];
  logic [9:0][31:0] solve_par [SOLVES];
  logic [31:0]      solve_sums [SOLVES][66];
  logic [9:0][31:0] want_par [SOLVES];
  logic             want_fail [SOLVES];
  logic             want_dropped [SOLVES];
  logic             want_converged [SOLVES];
  logic [31:0]      want_ll [SOLVES];
  int               latency [SOLVES];
  int               last_read [SOLVES];
  int               scenarios;

  function automatic int entries(input int emitters);
    return (3 * emitters + 2) * (3 * emitters + 3) / 2;
  endfunction

  task automatic load_vectors(input string path);
    int fd;
    int scan;
    int ll_word;
    int fail_word;
    int dropped_word;
    int converged_word;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    scan = $fscanf(fd, "%h", scenarios);
    if (scan != 1 || scenarios > MAX_SCENARIOS)
      $fatal(1, "bad scenario count");
    for (int s = 0; s < ROLES * scenarios; s++) begin
      scan = $fscanf(fd, "%h %h %h %h %h", solve_m[s], ll_word, solve_floor[s], solve_bg_min[s], solve_tol[s]);
      if (scan != 5)
        $fatal(1, "vector file ends early at solve %0d", s);
      solve_ll[s] = ll_word[0];
      for (int p = 0; p < 10; p++)
        scan = $fscanf(fd, "%h", solve_par[s][p]);
      for (int e = 0; e < entries(solve_m[s]); e++)
        scan = $fscanf(fd, "%h", solve_sums[s][e]);
      for (int p = 0; p < 10; p++)
        scan = $fscanf(fd, "%h", want_par[s][p]);
      scan = $fscanf(fd, "%h %h %h %h", fail_word, dropped_word, converged_word, want_ll[s]);
      if (scan != 4)
        $fatal(1, "vector file ends early at solve %0d", s);
      want_fail[s] = fail_word[0];
      want_dropped[s] = dropped_word[0];
      want_converged[s] = converged_word[0];
    end
    $fclose(fd);
  endtask

  int mismatches = 0;
  int solves_checked = 0;
  int idle_cycles_checked = 0;
  int restarts = 0;

  task automatic report(input string what);
    mismatches++;
    if (mismatches <= 20)
      $display("MISMATCH %s", what);
  endtask

  // inputs move on the falling edge, and every input taken at start changes right after it
  task automatic launch(input int s);
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 32; a++)
        sums[l][a] = $urandom();
    for (int e = 0; e < entries(solve_m[s]); e++)
      sums[e % LANES][e / LANES] = solve_sums[s][e];
    start = 1'b1;
    ll_only = solve_ll[s];
    m = 2'(solve_m[s]);
    par_in = solve_par[s];
    cfg_floor = solve_floor[s];
    cfg_bg_min = solve_bg_min[s];
    cfg_tol = solve_tol[s];
    @(negedge clk);
    start = 1'b0;
    ll_only = 1'(($urandom() & 1));
    m = 2'($urandom());
    for (int p = 0; p < 10; p++)
      par_in[p] = $urandom();
    cfg_floor = $urandom();
    cfg_bg_min = $urandom();
    cfg_tol = $urandom();
  endtask

  function automatic bit results_match(input int s);
    return par_out == want_par[s] && ll == want_ll[s] && fail == want_fail[s] && dropped == want_dropped[s]
           && converged == want_converged[s];
  endfunction

  // one cycle of a solve, taken cycles after its start, and the first fault of the solve reported. An LL-only
  // solve may finish an access of the solve it cut in its first two cycles.
  task automatic check_cycle(input int s, input int taken, input string run, inout bit bad);
    string fault;
    fault = "";
    if (taken < latency[s]) begin
      if (done || !busy)
        fault = $sformatf("busy %0d done %0d before cycle %0d", busy, done, latency[s]);
    end else if (taken == latency[s]) begin
      solves_checked++;
      if (!done || busy)
        fault = $sformatf("busy %0d done %0d", busy, done);
      else if (!results_match(s))
        fault = $sformatf("fail %0d/%0d dropped %0d/%0d converged %0d/%0d ll %08x/%08x par %0s", fail, want_fail[s],
                          dropped, want_dropped[s], converged, want_converged[s], ll, want_ll[s],
                          par_out == want_par[s] ? "equal" : "differ");
    end else if (done || busy || !results_match(s)) begin
      fault = $sformatf("results not held (busy %0d done %0d)", busy, done);
    end
    if (fault == "" && ram_moved && (taken >= latency[s] || (solve_ll[s] && taken >= 3)))
      fault = solve_ll[s] && taken < latency[s] ? "SRAM enabled in an LL-only solve" : "SRAM enabled while idle";
    if (taken > latency[s])
      idle_cycles_checked++;
    if (fault != "" && !bad) begin
      bad = 1'b1;
      report($sformatf("%s solve %0d cycle %0d: %s", run, s, taken, fault));
    end
  endtask

  // a solve from idle, which sets its latency and the cycle of its last lane read
  task automatic clean_run(input int s);
    int taken;
    bit bad;
    bad = 1'b0;
    launch(s);
    taken = 1;
    last_read[s] = 0;
    while (!done && taken < 3000) begin
      if (!busy && !bad) begin
        bad = 1'b1;
        report($sformatf("clean solve %0d cycle %0d: not busy", s, taken));
      end
      if (lane_rd_en != '0)
        last_read[s] = taken;
      @(negedge clk);
      taken++;
    end
    latency[s] = taken;
    if (!done) begin
      report($sformatf("clean solve %0d: no done", s));
      return;
    end
    for (int k = 0; k <= IDLE_CYCLES; k++) begin
      check_cycle(s, taken, "clean", bad);
      @(negedge clk);
      taken++;
    end
  endtask

  // A, watched until offset cycles after its start, when the next solve cuts it
  task automatic start_cut(input int a, input int offset, input string run);
    int taken;
    bit bad;
    bad = 1'b0;
    launch(a);
    for (taken = 1; taken < offset; taken++) begin
      check_cycle(a, taken, run, bad);
      @(negedge clk);
    end
    check_cycle(a, taken, run, bad);
  endtask

  // checks a solve from the cycle after its start up to cycles after it
  task automatic follow(input int s, input int cycles, input string run);
    bit bad;
    bad = 1'b0;
    for (int taken = 1; taken < cycles; taken++) begin
      check_cycle(s, taken, run, bad);
      @(negedge clk);
    end
    check_cycle(s, cycles, run, bad);
  endtask

  // A cut by B, whose first pivot fails, then C
  task automatic cut_by_failed_pivot(input int first, input int offset);
    string run;
    run = $sformatf("restart at %0d", offset);
    start_cut(first + A, offset, run);
    launch(first + B);
    follow(first + B, C_DELAY, run);
    launch(first + C);
    follow(first + C, latency[first + C] + 2, run);
    restarts++;
  endtask

  // A cut by L, an LL-only solve, then idle
  task automatic cut_by_ll_only(input int first, input int offset);
    string run;
    run = $sformatf("LL-only restart at %0d", offset);
    start_cut(first + A, offset, run);
    launch(first + L);
    follow(first + L, latency[first + L] + IDLE_CYCLES, run);
    restarts++;
  endtask

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors");
    load_vectors(path);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (fakeram7_128x64_activity::enabled_cycles.size() != 1)
      report($sformatf("%0d SRAM models report, expected 1", fakeram7_128x64_activity::enabled_cycles.size()));

    for (int scenario = 0; scenario < scenarios; scenario++) begin
      int first;
      first = ROLES * scenario;
      for (int s = first; s < first + ROLES; s++)
        clean_run(s);
      if (latency[first + B] >= C_DELAY)
        report($sformatf("scenario %0d: solve B takes %0d cycles", scenario, latency[first + B]));

      // restarts from the cycle after A's last lane read up to the cycle before its last busy one, which meets done
      for (int offset = last_read[first + A] + 1; offset < latency[first + A] - 1; offset++) begin
        cut_by_failed_pivot(first, offset);
        cut_by_ll_only(first, offset);
      end
      $display("FIGURE scenario %0d latency A %0d B %0d C %0d L %0d F %0d restarts from %0d", scenario,
               latency[first + A], latency[first + B], latency[first + C], latency[first + L], latency[first + F],
               last_read[first + A] + 1);
    end

    $display("SUMMARY solver_sequences lanes %0d scenarios %0d solves %0d restarts %0d idle %0d mismatches %0d",
             LANES, scenarios, solves_checked, restarts, idle_cycles_checked, mismatches);
    if (mismatches != 0)
      $fatal(1, "solver_sequences failed");
    $finish;
  end

endmodule
