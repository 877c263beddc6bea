`timescale 1ns / 1ps

module tb_case_store;

  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_GROUPS = 256;
  localparam logic [64:0] MARK_A = {1'b1, 64'h5EED_0000_DEAD_BEEF};
  localparam logic [64:0] MARK_B = {1'b0, 64'hC0DE_FFFF_0BAD_F00D};

  int errors = 0;
  string root = "tests/cases";
  string name = "";

  int groups = 0;
  int group_windows [MAX_GROUPS];
  int group_beats [MAX_GROUPS];
  int group_results [MAX_GROUPS];

  int group = -1;
  logic [63:0] table_words [256];
  logic [63:0] settings [4];
  logic [64:0] window_beats [MAX_BEATS];
  logic [64:0] result_beats [MAX_BEATS];
  int window_start [$];
  int window_length [$];
  int result_start [$];
  int result_length [$];

  logic [31:0] index_words [1 + 3 * MAX_GROUPS];
  logic [64:0] wide_words [MAX_BEATS];
  bit unread [$];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL case %s: %s", name, message);
  endfunction

  function automatic bit readable(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // $readmemh reports no count, so each file is read twice over two marks:
  // an entry that holds its mark both times was never written
  function automatic bit read_wide(string path, int count);
    if (!readable(path)) begin
      return 1'b0;
    end
    if (count + 1 > MAX_BEATS) begin
      fail($sformatf("%s: %0d lines exceed the bench's %0d", path, count, MAX_BEATS - 1));
      return 1'b0;
    end
    unread.delete();
    for (int i = 0; i <= count; i++) begin
      wide_words[i] = MARK_A;
    end
    $readmemh(path, wide_words);
    for (int i = 0; i <= count; i++) begin
      unread.push_back(wide_words[i] == MARK_A);
      wide_words[i] = MARK_B;
    end
    $readmemh(path, wide_words);
    for (int i = 0; i < count; i++) begin
      if (unread[i] && wide_words[i] == MARK_B) begin
        fail($sformatf("%s has %0d lines, expected %0d", path, i, count));
        return 1'b0;
      end
    end
    if (!(unread[count] && wide_words[count] == MARK_B)) begin
      fail($sformatf("%s has more than %0d lines", path, count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit open_case_now(string case_name);
    string path;
    int words;

    name = case_name;
    group = -1;
    groups = 0;
    path = {root, "/", case_name, "/groups.hex"};
    if (!readable(path)) begin
      return 1'b0;
    end
    foreach (index_words[i]) begin
      index_words[i] = 32'hFFFF_FFFF;
    end
    $readmemh(path, index_words);
    groups = index_words[0];
    if (groups < 1 || groups > MAX_GROUPS) begin
      fail($sformatf("%s gives %0d groups", path, groups));
      groups = 0;
      return 1'b0;
    end
    for (int k = 0; k < groups; k++) begin
      group_windows[k] = index_words[1 + 3 * k];
      group_beats[k] = index_words[2 + 3 * k];
      group_results[k] = index_words[3 + 3 * k];
      if (index_words[1 + 3 * k] == 32'hFFFF_FFFF || index_words[3 + 3 * k] == 32'hFFFF_FFFF || group_windows[k] < 1) begin
        fail($sformatf("%s: group %0d is incomplete", path, k));
        groups = 0;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // split the beat lists into packets at tlast
  function automatic bit split(bit results, int count);
    int begin_at = 0;
    int starts [$];
    int lengths [$];
    bit last;

    for (int i = 0; i < count; i++) begin
      last = results ? result_beats[i][64] : window_beats[i][64];
      if (last) begin
        starts.push_back(begin_at);
        lengths.push_back(i + 1 - begin_at);
        begin_at = i + 1;
      end
    end
    if (begin_at != count || starts.size() != group_windows[group]) begin
      fail($sformatf("group %0d: %0d %s beats end in %0d packets (last tlast at beat %0d), expected %0d", group, count, results ? "result" : "window", starts.size(), begin_at - 1, group_windows[group]));
      return 1'b0;
    end
    if (results) begin
      result_start = starts;
      result_length = lengths;
    end else begin
      window_start = starts;
      window_length = lengths;
    end
    return 1'b1;
  endfunction

  function automatic bit load_group_now(int k);
    string prefix = $sformatf("%s/%s/g%0d", root, name, k);

    group = -1;
    if (k >= groups) begin
      fail($sformatf("group %0d does not exist", k));
      return 1'b0;
    end

    if (!read_wide({prefix, "_table.hex"}, 256)) begin
      return 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      table_words[i] = wide_words[i][63:0];
    end
    if (!read_wide({prefix, "_cfg.hex"}, 4)) begin
      return 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      settings[i] = wide_words[i][63:0];
    end
    if (!read_wide({prefix, "_win.hex"}, group_beats[k])) begin
      return 1'b0;
    end
    for (int i = 0; i < group_beats[k]; i++) begin
      window_beats[i] = wide_words[i];
    end
    if (!read_wide({prefix, "_exp.hex"}, group_results[k])) begin
      return 1'b0;
    end
    for (int i = 0; i < group_results[k]; i++) begin
      result_beats[i] = wide_words[i];
    end

    group = k;
    if (!split(1'b0, group_beats[k])) begin
      group = -1;
      return 1'b0;
    end
    if (!split(1'b1, group_results[k])) begin
      group = -1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // one process does the loading, so that the build inlines it once
  string request_name = "";
  int request_group = 0;
  int requests = 0;
  int served = 0;
  bit request_ok = 1'b0;

  initial begin
    forever begin
      wait (requests != served);
      request_ok = request_group < 0 ? open_case_now(request_name) : load_group_now(request_group);
      served = requests;
    end
  end

  task automatic open_case(string case_name, output bit ok);
    request_name = case_name;
    request_group = -1;
    requests++;
    wait (served == requests);
    ok = request_ok;
  endtask

  task automatic load_group(int k, output bit ok);
    request_group = k;
    requests++;
    wait (served == requests);
    ok = request_ok;
  endtask

  function automatic int windows();
    return window_start.size();
  endfunction

  function automatic logic [31:0] window_tag(int w);
    return window_beats[window_start[w]][31:0];
  endfunction

  function automatic void window(int w, ref logic [64:0] beats [$]);
    beats.delete();
    for (int i = 0; i < window_length[w]; i++) begin
      beats.push_back(window_beats[window_start[w] + i]);
    end
  endfunction

  function automatic logic [7:0] result_status(int w);
    return result_beats[result_start[w]][39:32];
  endfunction

  function automatic void result(int w, ref logic [64:0] beats [$]);
    beats.delete();
    for (int i = 0; i < result_length[w]; i++) begin
      beats.push_back(result_beats[result_start[w] + i]);
    end
  endfunction

endmodule
