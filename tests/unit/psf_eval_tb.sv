module psf_eval_tb;

  parameter int LANES = 4;

  localparam int PIXELS = 81;
  localparam int MAX_PASSES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic             pass_start = 1'b0;
  logic [1:0]       pass_m = 2'd1;
  logic [9:0][31:0] par = '0;
  logic             pass_done;
  logic             pass_fault;
  logic [31:0]      res_max;
  logic [6:0]       res_max_idx;
  logic             pix_rd_en;
  logic [6:0]       pix_rd_idx;
  logic [31:0]      pix_rd_data;
  logic             vec_valid;
  logic [4:0]       vec_slot;
  logic             vec_first;
  logic [3:0]       vec_n;
  logic [9:0][31:0] vec_j;
  logic [9:0][31:0] vec_w;
  logic [31:0]      vec_r;
  logic [31:0]      vec_term;
  logic             tbl_en = 1'b0;
  logic             tbl_we = 1'b0;
  logic [7:0]       tbl_addr = '0;
  logic [63:0]      tbl_wdata = '0;
  logic [63:0]      tbl_rdata;

  psf_eval #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .pass_soon   (1'b1),
    .pass_start  (pass_start),
    .pass_m      (pass_m),
    .par         (par),
    .pass_done   (pass_done),
    .pass_fault  (pass_fault),
    .res_max     (res_max),
    .res_max_idx (res_max_idx),
    .pix_rd_en   (pix_rd_en),
    .pix_rd_idx  (pix_rd_idx),
    .pix_rd_data (pix_rd_data),
    .vec_valid   (vec_valid),
    .vec_slot    (vec_slot),
    .vec_first   (vec_first),
    .vec_n       (vec_n),
    .vec_j       (vec_j),
    .vec_w       (vec_w),
    .vec_r       (vec_r),
    .vec_term    (vec_term),
    .tbl_en      (tbl_en),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (tbl_rdata)
  );

  // vectors
  logic [63:0] tables [0:7][0:255];
  int          table_count;
  int          pass_count;
  int          pass_table [MAX_PASSES];
  int          pass_emitters [MAX_PASSES];
  logic [31:0] pass_par [MAX_PASSES][10];
  logic [31:0] pass_pixels [MAX_PASSES][PIXELS];
  logic [31:0] expect_vector [MAX_PASSES][PIXELS][22];
  logic [31:0] expect_max [MAX_PASSES];
  logic [6:0]  expect_idx [MAX_PASSES];
  logic        expect_fault [MAX_PASSES];

  function automatic logic [63:0] next_word(input int handle);
    logic [63:0] value;
    int count;
    count = $fscanf(handle, "%h\n", value);
    if (count != 1)
      $fatal(1, "vector file ends early");
    return value;
  endfunction

  task automatic load_vectors(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    table_count = int'(next_word(handle));
    for (int t = 0; t < table_count; t++)
      for (int a = 0; a < 256; a++)
        tables[t][a] = next_word(handle);
    pass_count = int'(next_word(handle));
    if (pass_count > MAX_PASSES)
      $fatal(1, "too many passes");
    for (int p = 0; p < pass_count; p++) begin
      pass_table[p] = int'(next_word(handle));
      pass_emitters[p] = int'(next_word(handle));
      for (int k = 0; k < 10; k++)
        pass_par[p][k] = 32'(next_word(handle));
      for (int k = 0; k < PIXELS; k++)
        pass_pixels[p][k] = 32'(next_word(handle));
      for (int k = 0; k < PIXELS; k++)
        for (int x = 0; x < 22; x++)
          expect_vector[p][k][x] = 32'(next_word(handle));
      expect_max[p] = 32'(next_word(handle));
      expect_idx[p] = 7'(next_word(handle));
      expect_fault[p] = next_word(handle) != 0;
    end
    $fclose(handle);
  endtask

  function automatic int slots_for(input int m);
    int n;
    int entries;
    int cycles;
    n = 1 + 3 * m;
    entries = (n + 1) * (n + 2) / 2;
    cycles = (entries + LANES - 1) / LANES;
    return cycles < 4 ? 4 : cycles;
  endfunction

  // pixel read port of the window buffer: data two cycles after the request, junk otherwise
  logic [31:0] pixels [PIXELS];
  logic        read_1 = 1'b0;
  logic        read_2 = 1'b0;
  logic [6:0]  index_1;
  logic [6:0]  index_2;
  logic [31:0] junk = 32'h5A5A_0001;

  always @(posedge clk) begin
    read_1 <= pix_rd_en;
    index_1 <= pix_rd_idx;
    read_2 <= read_1;
    index_2 <= index_1;
    junk <= {junk[30:0], junk[31] ^ junk[21] ^ junk[1] ^ junk[0]};
  end

  assign pix_rd_data = read_2 ? pixels[index_2] : junk;

  // checks, sampled in the middle of each cycle
  int    cycle = 0;
  int    errors = 0;
  int    vectors_checked = 0;
  int    current = -1;
  int    start_cycle;
  int    valid_count;
  int    last_valid;
  int    slots;
  int    reads;
  bit    done_seen;
  int    first_latency [1:3];
  int    pass_cycles [1:3];

  task automatic report(input string what);
    errors++;
    if (errors <= 20)
      $display("MISMATCH pass %0d cycle %0d: %s", current, cycle - start_cycle, what);
  endtask

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && current >= 0) begin
      if (pix_rd_en) begin
        if (pix_rd_idx != 7'(reads))
          report($sformatf("pixel read %0d asks for %0d", reads, pix_rd_idx));
        reads++;
      end

      if (vec_valid) begin
        int pixel;
        int slot;
        pixel = valid_count / slots;
        slot = valid_count % slots;
        if (valid_count == 0) begin
          int latency;
          latency = cycle - start_cycle;
          if (latency > 36 * pass_emitters[current] + 30)
            report($sformatf("first vector after %0d cycles", latency));
          if (first_latency[pass_emitters[current]] < 0)
            first_latency[pass_emitters[current]] = latency;
          else if (first_latency[pass_emitters[current]] != latency)
            report($sformatf("first vector after %0d cycles, earlier %0d", latency,
                             first_latency[pass_emitters[current]]));
        end
        if (pixel >= PIXELS) begin
          report("vector past pixel 80");
        end else begin
          if (vec_slot != 5'(slot))
            report($sformatf("slot %0d, expected %0d", vec_slot, slot));
          if (vec_first != (pixel == 0))
            report($sformatf("vec_first %0d at pixel %0d", vec_first, pixel));
          if (vec_n != 4'(1 + 3 * pass_emitters[current]))
            report($sformatf("vec_n %0d", vec_n));
          for (int x = 0; x < 10; x++) begin
            if (vec_j[x] !== expect_vector[current][pixel][x])
              report($sformatf("pixel %0d slot %0d J[%0d] %h, expected %h", pixel, slot, x, vec_j[x],
                               expect_vector[current][pixel][x]));
            if (vec_w[x] !== expect_vector[current][pixel][10 + x])
              report($sformatf("pixel %0d slot %0d W[%0d] %h, expected %h", pixel, slot, x, vec_w[x],
                               expect_vector[current][pixel][10 + x]));
          end
          if (vec_r !== expect_vector[current][pixel][20])
            report($sformatf("pixel %0d slot %0d r %h, expected %h", pixel, slot, vec_r,
                             expect_vector[current][pixel][20]));
          if (vec_term !== expect_vector[current][pixel][21])
            report($sformatf("pixel %0d slot %0d term %h, expected %h", pixel, slot, vec_term,
                             expect_vector[current][pixel][21]));
          if (slot == 0)
            vectors_checked++;
        end
        valid_count++;
        last_valid = cycle;
      end else if (valid_count != 0 && valid_count != PIXELS * slots) begin
        report($sformatf("gap after %0d vector cycles", valid_count));
        valid_count = PIXELS * slots;
      end

      if (pass_done) begin
        if (done_seen)
          report("second pass_done");
        done_seen = 1'b1;
        if (valid_count != PIXELS * slots || vec_valid || cycle != last_valid + 1)
          report($sformatf("pass_done after %0d vector cycles, %0d cycles after the last", valid_count,
                           cycle - last_valid));
        if (res_max !== expect_max[current])
          report($sformatf("res_max %h, expected %h", res_max, expect_max[current]));
        if (res_max_idx !== expect_idx[current])
          report($sformatf("res_max_idx %0d, expected %0d", res_max_idx, expect_idx[current]));
        if (pass_fault !== expect_fault[current])
          report($sformatf("pass_fault %0d, expected %0d", pass_fault, expect_fault[current]));
        if (reads != PIXELS)
          report($sformatf("%0d pixel reads", reads));
        if (pass_cycles[pass_emitters[current]] < 0)
          pass_cycles[pass_emitters[current]] = cycle - start_cycle;
        else if (pass_cycles[pass_emitters[current]] != cycle - start_cycle)
          report($sformatf("pass_done after %0d cycles, earlier %0d", cycle - start_cycle,
                           pass_cycles[pass_emitters[current]]));
      end
    end
  end

  // table port, only while no pass runs
  task automatic load_table(input int t);
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      tbl_en = 1'b1;
      tbl_we = 1'b1;
      tbl_addr = 8'(a);
      tbl_wdata = tables[t][a];
    end
    @(negedge clk);
    tbl_en = 1'b0;
    tbl_we = 1'b0;
    tbl_wdata = '0;
  endtask

  task automatic check_table(input int t);
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      tbl_en = 1'b1;
      tbl_we = 1'b0;
      tbl_addr = 8'(a);
      @(negedge clk);
      tbl_en = 1'b0;
      tbl_addr = 8'(255 - a);
      @(negedge clk);
      if (tbl_rdata !== tables[t][a]) begin
        errors++;
        if (errors <= 20)
          $display("MISMATCH table %0d word %0d reads %h, expected %h", t, a, tbl_rdata, tables[t][a]);
      end
    end
  endtask

  // one pass; with abort_after above zero a core reset cuts it short after that many cycles
  task automatic run_pass(input int p, input int abort_after);
    @(negedge clk);
    for (int k = 0; k < PIXELS; k++)
      pixels[k] = pass_pixels[p][k];
    for (int k = 0; k < 10; k++)
      par[k] = pass_par[p][k];
    pass_m = 2'(pass_emitters[p]);
    current = p;
    slots = slots_for(pass_emitters[p]);
    valid_count = 0;
    reads = 0;
    done_seen = 1'b0;
    start_cycle = cycle;
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;

    if (abort_after > 0) begin
      repeat (abort_after - 1) @(negedge clk);
      rst_n = 1'b0;
      current = -1;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      for (int quiet = 0; quiet < 40; quiet++) begin
        @(negedge clk);
        if (vec_valid || pix_rd_en || pass_done) begin
          errors++;
          $display("MISMATCH pass %0d: activity %0d cycles after the reset", p, quiet);
        end
      end
      return;
    end

    for (int wait_cycles = 0; wait_cycles < 4000 && !done_seen; wait_cycles++)
      @(negedge clk);
    if (!done_seen) begin
      errors++;
      $display("MISMATCH pass %0d: no pass_done", p);
    end

    // parameters change at once after pass_done, as the solver's update would
    par = '0;
    pass_m = 2'd0;
  endtask

  int loaded = -1;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors");
    load_vectors(path);
    for (int m = 1; m <= 3; m++) begin
      first_latency[m] = -1;
      pass_cycles[m] = -1;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int p = 0; p < pass_count; p++) begin
      if (pass_table[p] != loaded) begin
        load_table(pass_table[p]);
        check_table(pass_table[p]);
        loaded = pass_table[p];
      end

      // a short gap, sometimes none, between passes
      repeat (p % 3) @(negedge clk);

      // the fifth pass is first cut by a core reset in its pixel phase; the table must survive
      if (p == 4)
        run_pass(p, 30 + 9 * pass_emitters[p] * 20);
      run_pass(p, 0);
    end

    repeat (4) @(negedge clk);
    for (int m = 1; m <= 3; m++)
      $display("FIGURE emitters %0d slots %0d first_vector %0d pass_done %0d", m, slots_for(m),
               first_latency[m], pass_cycles[m]);
    $display("SUMMARY psf_eval lanes %0d passes %0d vectors %0d mismatches %0d", LANES, pass_count,
             vectors_checked, errors);
    if (errors != 0)
      $fatal(1, "psf_eval failed");
    $finish;
  end

endmodule
