`timescale 1ns / 1ps

module fit_seq_tb;

  localparam int KIND_WINDOW = 1;
  localparam int KIND_PASS = 2;
  localparam int KIND_SOLVE = 3;
  localparam int KIND_RECORD = 4;
  localparam int MAX_EVENTS = 2048;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // stimulus
  logic             win_ready = 1'b0;
  logic             win_error = 1'b0;
  logic             win_tag_valid = 1'b0;
  logic [31:0]      win_tag = '0;
  logic [22:0]      win_pixsum = '0;
  logic [20:0]      win_border = '0;
  logic [6:0]       win_peak = '0;
  logic             win_release;
  logic             cfg_hold = 1'b0;
  logic [2:0][7:0]  cfg_limit = '0;
  logic [1:0]       cfg_max_em = '0;
  logic [31:0]      cfg_tol = '0;
  logic [31:0]      cfg_threshold = '0;
  logic [31:0]      cfg_floor = '0;
  logic [31:0]      cfg_bg_min = '0;
  logic [31:0]      cfg_gain = '0;
  logic             engine_idle;
  logic             pass_start;
  logic [1:0]       pass_m;
  logic [9:0][31:0] par;
  logic             pass_done = 1'b0;
  logic             pass_fault = 1'b0;
  logic [31:0]      res_max = '0;
  logic [6:0]       res_max_idx = '0;
  logic             lanes_busy = 1'b0;
  logic             solve_start;
  logic             solve_ll_only;
  logic [31:0]      solve_floor;
  logic [31:0]      solve_bg_min;
  logic [31:0]      solve_tol;
  logic             solve_finish = 1'b0;
  logic             solve_done = 1'b0;
  logic [9:0][31:0] par_out = '0;
  logic [31:0]      ll = '0;
  logic             fail = 1'b0;
  logic             dropped = 1'b0;
  logic             converged = 1'b0;
  logic             res_valid;
  logic             res_ready = 1'b0;
  logic [31:0]      res_tag;
  logic [7:0]       res_status;
  logic [1:0]       res_count;
  logic [7:0]       res_iter;
  logic [31:0]      res_bg;
  logic [31:0]      res_ll;
  logic [2:0][31:0] res_x;
  logic [2:0][31:0] res_y;
  logic [2:0][31:0] res_i;

  fit_seq u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .win_ready     (win_ready),
    .win_error     (win_error),
    .win_tag_valid (win_tag_valid),
    .win_tag       (win_tag),
    .win_pixsum    (win_pixsum),
    .win_border    (win_border),
    .win_peak      (win_peak),
    .win_held      (1'b1),
    .win_release   (win_release),
    .cfg_hold      (cfg_hold),
    .cfg_limit     (cfg_limit),
    .cfg_max_em    (cfg_max_em),
    .cfg_tol       (cfg_tol),
    .cfg_threshold (cfg_threshold),
    .cfg_floor     (cfg_floor),
    .cfg_bg_min    (cfg_bg_min),
    .cfg_gain      (cfg_gain),
    .engine_idle   (engine_idle),
    .pass_start    (pass_start),
    .pass_m        (pass_m),
    .par           (par),
    .pass_done     (pass_done),
    .pass_fault    (pass_fault),
    .res_max       (res_max),
    .res_max_idx   (res_max_idx),
    .lanes_busy    (lanes_busy),
    .solve_start   (solve_start),
    .solve_ll_only (solve_ll_only),
    .solve_floor   (solve_floor),
    .solve_bg_min  (solve_bg_min),
    .solve_tol     (solve_tol),
    .solve_finish  (solve_finish),
    .solve_done    (solve_done),
    .par_out       (par_out),
    .ll            (ll),
    .fail          (fail),
    .dropped       (dropped),
    .converged     (converged),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_tag       (res_tag),
    .res_status    (res_status),
    .res_count     (res_count),
    .res_iter      (res_iter),
    .res_bg        (res_bg),
    .res_ll        (res_ll),
    .res_x         (res_x),
    .res_y         (res_y),
    .res_i         (res_i)
  );

  // one window's script
  typedef struct {
    int               kind;
    int               ll_only;
    int               m;
    logic [9:0][31:0] par;
    logic             fault;
    logic [31:0]      res_max;
    logic [6:0]       res_max_idx;
    logic             fail;
    logic             dropped;
    logic             converged;
    logic [31:0]      ll;
    logic [9:0][31:0] par_out;
    logic             echo;
  } event_t;

  event_t events [MAX_EVENTS];
  int     event_count;
  int     event_next;

  logic [31:0]      window_tag;
  logic             window_error;
  logic             window_tag_valid;
  logic [22:0]      window_pixsum;
  logic [20:0]      window_border;
  logic [6:0]       window_peak;
  logic [2:0][7:0]  window_limit;
  logic [1:0]       window_max_em;
  logic [4:0][31:0] window_setting;

  logic [31:0]      record_tag;
  logic [7:0]       record_status;
  logic [1:0]       record_count;
  logic [7:0]       record_iter;
  logic [31:0]      record_bg;
  logic [31:0]      record_ll;
  logic [8:0][31:0] record_emitters;
  logic             record_stale;

  int mismatches = 0;
  int windows_checked = 0;
  int passes_seen = 0;
  int solves_seen = 0;
  int idle_checks = 0;
  int stale_edges = 0;

  // test state
  logic active = 1'b0;
  logic done_record = 1'b0;
  logic released = 1'b0;
  logic offered = 1'b0;
  logic [32+8+2+8+32+32+288-1:0] offered_record;
  int   drop_countdown = 0;
  logic pass_open = 1'b0;
  logic solve_open = 1'b0;
  int   pass_countdown = 0;
  int   busy_tail = 0;
  int   solve_countdown = 0;
  int   release_wait = -1;
  int   between = 0;
  int   hold_run = 0;
  int   cycle = 0;
  int   current = 0;
  int   n_open;
  logic [9:0][31:0] par_open;
  logic [1:0]       m_open;

  function automatic int params(int m);
    return 1 + 3 * m;
  endfunction

  task automatic error(string text);
    $display("ERROR window %0d cycle %0d: %s", current, cycle, text);
    mismatches++;
  endtask

  function automatic logic [31:0] junk();
    return $urandom;
  endfunction

  function automatic logic on_edge(logic [31:0] value);
    return value == 32'h0000_0000 || value == 32'h4100_0000;
  endfunction

  task automatic check_par(string what, logic [9:0][31:0] expected, int m);
    for (int p = 0; p < params(m); p++) begin
      if (par[p] !== expected[p])
        error($sformatf("%s par[%0d] %08h expected %08h", what, p, par[p], expected[p]));
    end
  endtask

  // evaluator, lanes and solver stand-ins, and the checks on every cycle
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      pass_done = 1'b0;
      solve_finish = 1'b0;
      solve_done = 1'b0;

      // lanes stay busy for a while after some passes
      if (busy_tail > 0) begin
        busy_tail--;
        if (busy_tail == 0)
          lanes_busy = 1'b0;
      end

      if (pass_open) begin
        if (par !== par_open || pass_m !== m_open)
          error("par or pass_m changed during a pass");
        pass_countdown--;
        if (pass_countdown == 0) begin
          event_t current_event;
          current_event = events[event_next - 1];
          pass_done = 1'b1;
          pass_fault = current_event.fault;
          res_max = current_event.res_max;
          res_max_idx = current_event.res_max_idx;
          pass_open = 1'b0;
          busy_tail = $urandom_range(0, 6);
          if (busy_tail == 0)
            lanes_busy = 1'b0;
          else
            lanes_busy = 1'b1;
        end else if (pass_countdown == 1) begin
          res_max = junk();
          res_max_idx = 7'($urandom);
          pass_fault = $urandom;
        end
      end

      if (solve_open) begin
        if (par !== par_open || pass_m !== m_open)
          error("par or m changed during a solve");
        if (solve_floor !== window_setting[2] || solve_bg_min !== window_setting[3] || solve_tol !== window_setting[0])
          error("solver settings changed during a solve");
        solve_countdown--;
        if (solve_countdown == 1)
          solve_finish = 1'b1;
        if (solve_countdown == 0) begin
          event_t current_event;
          current_event = events[event_next - 1];
          solve_done = 1'b1;
          fail = current_event.fail;
          dropped = current_event.dropped;
          converged = current_event.converged;
          ll = current_event.ll;
          par_out = current_event.par_out;
          // entries past n are not the fit's; an echo returns them as they came in, as the solver does
          for (int p = params(current_event.m); p < 10; p++)
            par_out[p] = current_event.echo ? par_open[p] : junk();
          solve_open = 1'b0;
        end
      end

      if (pass_start) begin
        passes_seen++;
        if (!active && !done_record) begin
          active = 1'b1;
          between = 0;
        end
        if (pass_open || solve_open)
          error("pass_start while a pass or solve is open");
        if (event_next >= event_count || events[event_next].kind != KIND_PASS) begin
          error("unexpected pass_start");
        end else begin
          event_t expected;
          expected = events[event_next];
          event_next++;
          if (int'(pass_m) != expected.m)
            error($sformatf("pass_m %0d expected %0d", pass_m, expected.m));
          check_par("pass", expected.par, expected.m);
          pass_open = 1'b1;
          par_open = par;
          m_open = pass_m;
          pass_countdown = $urandom_range(1, 24);
          if ($urandom_range(0, 3) != 0)
            lanes_busy = 1'b1;
          busy_tail = 0;
        end
      end

      if (solve_start) begin
        solves_seen++;
        if (pass_open || solve_open || lanes_busy)
          error("solve_start while a pass or solve is open or the lanes are busy");
        if (event_next >= event_count || events[event_next].kind != KIND_SOLVE) begin
          error("unexpected solve_start");
        end else begin
          event_t expected;
          expected = events[event_next];
          event_next++;
          if (int'(solve_ll_only) != expected.ll_only)
            error($sformatf("solve_ll_only %0d expected %0d", solve_ll_only, expected.ll_only));
          if (int'(pass_m) != expected.m)
            error($sformatf("solver m %0d expected %0d", pass_m, expected.m));
          check_par("solve", expected.par, expected.m);
          if (solve_floor !== window_setting[2] || solve_bg_min !== window_setting[3] || solve_tol !== window_setting[0])
            error("solver settings are not the window's");
          solve_open = 1'b1;
          par_open = par;
          m_open = pass_m;
          solve_countdown = $urandom_range(1, 16);
          if (solve_countdown == 1)
            solve_finish = 1'b1;
          fail = $urandom;
          dropped = $urandom;
          converged = $urandom;
          ll = junk();
          for (int p = 0; p < 10; p++)
            par_out[p] = junk();
        end
      end

      // a fit started, so the live settings may change from here on
      if (active) begin
        cfg_limit = {8'($urandom), 8'($urandom), 8'($urandom)};
        cfg_max_em = $urandom;
        cfg_tol = junk();
        cfg_threshold = junk();
        cfg_floor = junk();
        cfg_bg_min = junk();
        cfg_gain = junk();
      end

      // the record holds still while it waits
      if (res_valid && offered) begin
        if ({res_tag, res_status, res_count, res_iter, res_bg, res_ll, res_x, res_y, res_i} !== offered_record)
          error("record changed while offered");
      end
      offered = res_valid;
      offered_record = {res_tag, res_status, res_count, res_iter, res_bg, res_ll, res_x, res_y, res_i};

      // result hand-over, in the cycle that follows this edge
      res_ready = ($urandom_range(0, 2) != 0);
      if (res_valid && !active && !done_record) begin
        active = 1'b1;
        between = 0;
      end
      if (res_valid && res_ready) begin
        if (!active || done_record)
          error("result offered outside a fit");
        if (event_next != event_count)
          error($sformatf("result after %0d of %0d scripted requests", event_next, event_count));
        if (pass_open || solve_open)
          error("result while a pass or solve is open");
        if (res_tag !== record_tag)
          error($sformatf("tag %08h expected %08h", res_tag, record_tag));
        if (res_status !== record_status)
          error($sformatf("status %02h expected %02h", res_status, record_status));
        if (res_count !== record_count)
          error($sformatf("count %0d expected %0d", res_count, record_count));
        if (res_iter !== record_iter)
          error($sformatf("iterations %0d expected %0d", res_iter, record_iter));
        if (res_bg !== record_bg)
          error($sformatf("background %08h expected %08h", res_bg, record_bg));
        if (res_ll !== record_ll)
          error($sformatf("LL %08h expected %08h", res_ll, record_ll));
        for (int e = 0; e < int'(record_count); e++) begin
          if (res_x[e] !== record_emitters[3 * e] || res_y[e] !== record_emitters[3 * e + 1] ||
              res_i[e] !== record_emitters[3 * e + 2])
            error($sformatf("emitter %0d: %08h %08h %08h expected %08h %08h %08h", e, res_x[e], res_y[e],
                            res_i[e], record_emitters[3 * e], record_emitters[3 * e + 1],
                            record_emitters[3 * e + 2]));
        end

        // a stale window must carry an edge value past the count, or its clear flag shows nothing
        if (record_stale) begin
          logic seen;
          seen = 1'b0;
          for (int e = int'(res_count); e < 3; e++)
            seen |= on_edge(res_x[e]) | on_edge(res_y[e]);
          if (seen)
            stale_edges++;
          else
            error("no edge value past the count in a stale window");
        end
        done_record = 1'b1;
        release_wait = 0;
      end

      // the buffer shows the next bank from the cycle after the release, here sometimes a cycle later
      if (drop_countdown > 0) begin
        drop_countdown--;
        if (drop_countdown == 0)
          win_ready = 1'b0;
      end
      if (win_release) begin
        if (release_wait < 0 || !win_ready)
          error("win_release without a result handed over");
        release_wait = -1;
        released = 1'b1;
        if ($urandom_range(0, 1) == 0)
          win_ready = 1'b0;
        else
          drop_countdown = 2;
      end else if (release_wait >= 0) begin
        release_wait++;
        if (release_wait > 2)
          error("no win_release after the hand-over");
      end

      // hold: no new fit starts, and the engine reports idle between windows
      hold_run = cfg_hold ? hold_run + 1 : 0;
      if (!active)
        between++;
      if (engine_idle && ((active && !done_record) || pass_open || solve_open || res_valid))
        error("engine_idle while a fit runs");
      if (!active && cfg_hold && hold_run >= 2 && between >= 5) begin
        idle_checks++;
        if (!engine_idle)
          error("engine not idle while held between windows");
      end
      if (!active && cfg_hold && hold_run >= 2 && (pass_start || res_valid))
        error("a fit started while held");
    end
  end

  task automatic read_window(int file);
    int code;
    int kind;
    int error_flag;
    int tag_valid_flag;
    logic [31:0] pixsum;
    logic [31:0] border;
    logic [31:0] peak;
    logic [31:0] field [6];

    code = $fscanf(file, "%d %h %d %d %h %h %h", kind, window_tag, error_flag, tag_valid_flag, pixsum, border, peak);
    if (code != 7 || kind != KIND_WINDOW) begin
      error("bad window line");
      $finish;
    end
    window_error = error_flag[0];
    window_tag_valid = tag_valid_flag[0];
    window_pixsum = pixsum[22:0];
    window_border = border[20:0];
    window_peak = peak[6:0];
    code = $fscanf(file, "%h %h %h %h", field[0], field[1], field[2], field[3]);
    window_limit = {field[2][7:0], field[1][7:0], field[0][7:0]};
    window_max_em = field[3][1:0];
    for (int k = 0; k < 5; k++)
      code = $fscanf(file, "%h", window_setting[k]);

    event_count = 0;
    event_next = 0;
    forever begin
      code = $fscanf(file, "%d", kind);
      if (kind == KIND_RECORD)
        break;
      events[event_count].kind = kind;
      events[event_count].par = '0;
      if (kind == KIND_PASS) begin
        int m;
        int fault;
        code = $fscanf(file, "%h %d %h %h", m, fault, events[event_count].res_max, field[0]);
        events[event_count].m = m;
        events[event_count].fault = fault[0];
        events[event_count].res_max_idx = field[0][6:0];
        for (int p = 0; p < 10; p++)
          code = $fscanf(file, "%h", events[event_count].par[p]);
      end else if (kind == KIND_SOLVE) begin
        int ll_only;
        int m;
        int flags [3];
        code = $fscanf(file, "%h %h", ll_only, m);
        events[event_count].ll_only = ll_only;
        events[event_count].m = m;
        for (int p = 0; p < 10; p++)
          code = $fscanf(file, "%h", events[event_count].par[p]);
        code = $fscanf(file, "%d %d %d %h", flags[0], flags[1], flags[2], events[event_count].ll);
        events[event_count].fail = flags[0][0];
        events[event_count].dropped = flags[1][0];
        events[event_count].converged = flags[2][0];
        for (int p = 0; p < 10; p++)
          code = $fscanf(file, "%h", events[event_count].par_out[p]);
        code = $fscanf(file, "%d", flags[0]);
        events[event_count].echo = flags[0][0];
      end else begin
        error($sformatf("bad event kind %0d", kind));
        $finish;
      end
      event_count++;
    end
    code = $fscanf(file, "%h %h %h %h %h %h", record_tag, field[0], field[1], field[2], record_bg, record_ll);
    record_status = field[0][7:0];
    record_count = field[1][1:0];
    record_iter = field[2][7:0];
    for (int k = 0; k < 9; k++)
      code = $fscanf(file, "%h", record_emitters[k]);
    code = $fscanf(file, "%d", field[0]);
    record_stale = field[0][0];
  endtask

  task automatic present_window();
    win_ready = 1'b1;
    win_error = window_error;
    win_tag_valid = window_tag_valid;
    win_tag = window_tag;
    win_pixsum = window_pixsum;
    win_border = window_border;
    win_peak = window_peak;
    cfg_limit = window_limit;
    cfg_max_em = window_max_em;
    cfg_tol = window_setting[0];
    cfg_threshold = window_setting[1];
    cfg_floor = window_setting[2];
    cfg_bg_min = window_setting[3];
    cfg_gain = window_setting[4];
  endtask

  initial begin
    string path;
    int file;
    int count;
    int code;

    if (!$value$plusargs("script=%s", path)) begin
      $display("ERROR no +script");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    code = $fscanf(file, "%d", count);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (engine_idle)
      error("engine_idle without hold");
    cfg_hold = 1'b1;
    repeat (6) @(negedge clk);
    if (!engine_idle)
      error("engine not idle with hold set after reset");

    for (int index = 0; index < count; index++) begin
      int mode;
      current = index;
      read_window(file);
      mode = $urandom_range(0, 7);

      // some windows arrive while held, some are held in mid-fit
      cfg_hold = (mode == 0);
      present_window();
      if (mode == 0) begin
        repeat ($urandom_range(4, 40)) @(negedge clk);
        if (active)
          error("a fit started while held");
        cfg_hold = 1'b0;
      end

      for (int wait_cycles = 0; !done_record; wait_cycles++) begin
        @(negedge clk);
        if (mode == 1 && active && wait_cycles == 20)
          cfg_hold = 1'b1;
        if (wait_cycles > 200000) begin
          error("window never finished");
          $finish;
        end
      end

      while (!released || drop_countdown > 0)
        @(negedge clk);
      released = 1'b0;
      win_tag = junk();
      win_pixsum = 23'($urandom);
      win_border = 21'($urandom);
      win_peak = 7'($urandom);
      active = 1'b0;
      done_record = 1'b0;
      between = 0;
      windows_checked++;
      if (cfg_hold) begin
        repeat ($urandom_range(6, 30)) @(negedge clk);
        cfg_hold = 1'b0;
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end

    $display("FIGURE fit_seq_passes %0d solves %0d idle_checks %0d stale_edges %0d", passes_seen, solves_seen,
             idle_checks, stale_edges);
    $display("SUMMARY fit_seq vectors %0d mismatches %0d", windows_checked, mismatches);
    $finish;
  end

endmodule
