`timescale 1ns / 1ps

module tb_result_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  localparam logic [64:0] NOTICE = {1'b1, 64'hFFFF_FFFF_FFFF_FFFF};
  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
  localparam logic [31:0] EDGE_LOW = 32'h0000_0000;
  localparam logic [31:0] EDGE_HIGH = 32'h4100_0000;

  int errors = 0;

  // ready policy: 0 always, 1 seeded random with long stalls
  int mode = 0;
  bit hold_low = 1'b0;
  int stall_after = -1;
  logic [31:0] random_state = 32'h1234_5678;
  int low_left = 0;
  int high_left = 0;
  longint long_stalls = 0;

  // expected results, in window order
  logic [64:0] expect_beats [$];
  int expect_length [$];
  string expect_label [$];
  logic [64:0] cut_reference [$];

  // a second result that is also right, and which of the two came, for each result that has one
  logic [64:0] other_beats [$];
  int other_length [$];
  int choices [$];

  // the packet being received
  logic [64:0] packet [$];
  int packet_length = 0;

  longint edge_count = 0;
  bit in_reset = 1'b0;
  bit notice_due = 1'b0;
  longint notices = 0;
  longint results = 0;
  longint cut_results = 0;
  longint beats = 0;
  longint last_beat_edge = 0;
  longint first_beat_edges [$];
  int first_beat_emitters [$];
  realtime last_beat_time = 0;

  initial begin
    tready = 1'b1;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL result stream at %0t: %s", $realtime, message);
  endfunction

  function automatic void seed(int value);
    random_state = 32'h9E37_79B9 ^ value;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void expect_result(logic [64:0] result [$], string label);
    foreach (result[i]) begin
      expect_beats.push_back(result[i]);
    end
    expect_length.push_back(result.size());
    expect_label.push_back(label);
    other_length.push_back(0);
  endfunction

  function automatic void expect_either(logic [64:0] first [$], logic [64:0] second [$], string label);
    expect_result(first, label);
    void'(other_length.pop_back());
    foreach (second[i]) begin
      other_beats.push_back(second[i]);
    end
    other_length.push_back(second.size());
  endfunction

  function automatic int outstanding();
    return expect_length.size();
  endfunction

  // drop what a core reset destroys, keeping the head as reference for a cut result
  function automatic void drop_expected();
    cut_reference.delete();
    if (expect_length.size() > 0) begin
      for (int i = 0; i < expect_length[0]; i++) begin
        cut_reference.push_back(expect_beats[i]);
      end
    end
    expect_beats.delete();
    expect_length.delete();
    expect_label.delete();
    other_beats.delete();
    other_length.delete();
  endfunction

  function automatic void clear_history();
    first_beat_edges.delete();
    first_beat_emitters.delete();
  endfunction

  task automatic wait_drained(longint timeout_edges, output bit ok);
    longint start = edge_count;
    ok = 1'b1;
    while (expect_length.size() > 0 || packet.size() > 0) begin
      @(posedge clk);
      if (edge_count - (last_beat_edge > start ? last_beat_edge : start) > timeout_edges) begin
        ok = 1'b0;
        fail($sformatf("no result beat for %0d cycles with %0d results outstanding", timeout_edges, expect_length.size()));
        return;
      end
    end
  endtask

  task automatic wait_results(int count, longint timeout_edges, output bit ok);
    longint start = edge_count;
    ok = 1'b1;
    while (results < count) begin
      @(posedge clk);
      if (edge_count - (last_beat_edge > start ? last_beat_edge : start) > timeout_edges) begin
        ok = 1'b0;
        fail($sformatf("waited %0d cycles for result %0d", timeout_edges, count));
        return;
      end
    end
  endtask

  task automatic wait_notice(longint timeout_edges, output bit ok);
    longint start = edge_count;
    ok = 1'b1;
    while (notice_due || in_reset) begin
      @(posedge clk);
      if (edge_count - start > timeout_edges) begin
        ok = 1'b0;
        fail("no reset notice after a core reset");
        return;
      end
    end
  endtask

  // fields that hold for every result, whatever the window
  function automatic void check_fields();
    logic [63:0] header = packet[0][63:0];
    logic [7:0] status = header[39:32];
    logic [1:0] count = header[41:40];
    logic [3:0] code = status[3:0];
    bit on_edge = 1'b0;

    if (header[47:42] != 0 || header[63:56] != 0) begin
      fail($sformatf("header %h has bits set in zero fields", header));
    end

    // edge flag from the result's own positions
    for (int e = 0; e < count && 2 + 2 * e < packet.size(); e++) begin
      if (packet[2 + 2 * e][31:0] inside {EDGE_LOW, EDGE_HIGH} || packet[2 + 2 * e][63:32] inside {EDGE_LOW, EDGE_HIGH}) begin
        on_edge = 1'b1;
      end
    end
    if (status[7] && code != 0) begin
      fail($sformatf("header %h: edge flag with status code %0d", header, code));
    end else if (status[7] != (code == 0 && on_edge)) begin
      fail($sformatf("header %h: edge flag %0d, but the reported positions give %0d", header, status[7], code == 0 && on_edge));
    end

    if (!(code inside {4'd0, 4'd1, 4'd2, 4'd8, 4'd9})) begin
      fail($sformatf("header %h carries status code %0d", header, code));
    end
    if ((code == 0) != (count != 0)) begin
      fail($sformatf("header %h: status code %0d with %0d emitters", header, code, count));
    end
    if (code >= 8 && (header[55:48] != 0 || packet[1][63:0] != 0)) begin
      fail($sformatf("length error result %h %h is not cleared", header, packet[1][63:0]));
    end
    if (code == 9 && header[31:0] != 0) begin
      fail($sformatf("status 9 result carries tag %h", header[31:0]));
    end
    for (int b = 1; b < packet.size(); b++) begin
      if (packet[b][31:0] == ALL_ONES || (packet[b][63:32] == ALL_ONES)) begin
        fail($sformatf("result beat %0d is %h, with an all-ones field", b, packet[b][63:0]));
      end
      if (b >= 3 && b % 2 == 1 && packet[b][63:32] != 0) begin
        fail($sformatf("intensity beat %0d is %h, upper half not zero", b, packet[b][63:0]));
      end
    end
  endfunction

  function automatic bit same_packet(logic [64:0] beats [$]);
    if (beats.size() != packet.size()) begin
      return 1'b0;
    end
    foreach (beats[i]) begin
      if (beats[i] != packet[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_against_expected();
    int length;
    int second_length;
    string label;
    logic [64:0] expected [$];
    logic [64:0] second [$];

    if (expect_length.size() == 0) begin
      fail($sformatf("unexpected result with header %h", packet[0][63:0]));
      return;
    end
    length = expect_length.pop_front();
    label = expect_label.pop_front();
    for (int i = 0; i < length; i++) begin
      expected.push_back(expect_beats.pop_front());
    end
    second_length = other_length.pop_front();
    for (int i = 0; i < second_length; i++) begin
      second.push_back(other_beats.pop_front());
    end
    if (second_length > 0) begin
      if (same_packet(second)) begin
        choices.push_back(1);
        return;
      end
      choices.push_back(0);
    end

    if (packet[0][31:0] != expected[0][31:0]) begin
      fail($sformatf("%s: result tag %h, expected %h (missing, repeated or out of order)", label, packet[0][31:0], expected[0][31:0]));
      return;
    end
    if (packet.size() != length) begin
      fail($sformatf("%s: %0d beats, expected %0d", label, packet.size(), length));
    end
    for (int i = 0; i < packet.size() && i < length; i++) begin
      if (packet[i] != expected[i]) begin
        fail($sformatf("%s: beat %0d is %h, expected %h", label, i, packet[i], expected[i]));
      end
    end
  endfunction

  function automatic void take_beat(logic [64:0] beat);
    // a beat taken in reset is the checker's business, and may be random before the first reset
    if (in_reset) begin
      return;
    end
    beats++;
    last_beat_edge = edge_count;

    // the first beat after a core reset is the notice, which also ends a cut result
    if (notice_due) begin
      notice_due = 1'b0;
      if (beat != NOTICE) begin
        fail($sformatf("first beat after a core reset is %h, not the reset notice", beat));
      end else begin
        notices++;
      end
      if (packet.size() > 0) begin
        cut_results++;
        if (cut_reference.size() == 0) begin
          fail("a result was cut by the reset, but none was in flight");
        end
        foreach (packet[i]) begin
          if (i < cut_reference.size() && packet[i] != cut_reference[i]) begin
            fail($sformatf("cut result beat %0d is %h, expected %h", i, packet[i], cut_reference[i]));
          end
        end
      end
      packet.delete();
      return;
    end

    if (beat[63:0] == NOTICE[63:0]) begin
      fail($sformatf("all-ones beat %h outside a reset notice", beat));
      packet.delete();
      return;
    end

    if (packet.size() == 0) begin
      packet_length = 2 + 2 * beat[41:40];
      first_beat_edges.push_back(edge_count);
      first_beat_emitters.push_back(int'(beat[41:40]));
    end
    packet.push_back(beat);

    if (beat[64] || packet.size() >= packet_length) begin
      if (!beat[64] || packet.size() != packet_length) begin
        fail($sformatf("result with header %h: tlast on beat %0d, expected on beat %0d", packet[0][63:0], beat[64] ? packet.size() - 1 : -1, packet_length - 1));
      end
      results++;
      last_beat_time = $realtime;
      if (packet.size() >= 2) begin
        check_fields();
      end
      check_against_expected();
      packet.delete();
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        notice_due = 1'b1;
      end
    end else begin
      in_reset = 1'b0;
    end
    if (tvalid && tready) begin
      take_beat({tlast, tdata});
    end
  end

  always @(negedge clk) begin
    bit ready;

    if (mode == 1) begin
      if (low_left > 0) begin
        low_left--;
        ready = 1'b0;
      end else if (high_left > 0) begin
        high_left--;
        ready = (next_random() % 4) != 0;
      end else begin
        case (next_random() % 16)
          0: begin
            low_left = 1000 + next_random() % 3000;
            long_stalls++;
          end
          1, 2, 3, 4, 5, 6: low_left = 1 + next_random() % 60;
          default: high_left = 20 + next_random() % 400;
        endcase
        ready = 1'b0;
      end
    end else begin
      ready = 1'b1;
    end
    if (stall_after == 0 || hold_low) begin
      ready = 1'b0;
    end
    tready = ready;
  end

  // count down beats taken for a stall at a chosen point
  always @(posedge clk) begin
    if (tvalid && tready && stall_after > 0) begin
      stall_after--;
    end
  end

endmodule
