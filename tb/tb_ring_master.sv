`timescale 1ns / 1ps

module tb_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam int LATENCY = 24;
  localparam int FRAME_BYTES = 12;
  localparam int ENTRY_GRACE = 3;
  localparam int EXIT_QUIET = 2;

  // what must become of a frame
  localparam int RETURNS = 0;
  localparam int ABSENT = 1;
  localparam int MAY_BE_LOST = 2;

  // outcome of a frame
  localparam int PENDING = 0;
  localparam int CAME_BACK = 1;
  localparam int LOST = 2;

  // kinds of work for the sending process
  localparam int RUN = 0;
  localparam int ACCESS = 1;

  int errors = 0;
  int max_tries = 24;
  longint refusals = 0;
  longint frames_sent = 0;
  longint frames_back = 0;

  longint edge_count = 0;
  bit armed = 1'b0;
  bit in_reset = 1'b0;
  longint reset_edge = 0;
  longint release_edge = -100;
  longint last_valid_edge = -100;

  // frames on their way through the node
  int pending_id [$];
  int pending_ticket [$];
  longint pending_start [$];
  logic [95:0] pending_frame [$];
  int pending_kind [$];
  int next_id = 0;
  int outcome [int];
  logic [95:0] returned [int];

  // work queued by the bench, and its results by ticket
  int work_type [$];
  int work_ticket [$];
  int work_kind [$];
  bit work_write [$];
  bit work_retry [$];
  bit work_immediate [$];
  logic [15:0] work_address [$];
  logic [63:0] work_data [$];
  int work_length [$];
  logic [7:0] work_bytes [$];
  int next_ticket = 0;
  bit ticket_done [int];
  int ticket_state [int];
  bit ticket_ack [int];
  logic [95:0] ticket_frame [int];

  logic [7:0] run_bytes [FRAME_BYTES];
  int run_length = 0;
  longint run_start = 0;
  bit run_cut = 1'b0;

  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    foreach (run_bytes[i]) begin
      run_bytes[i] = '0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL ring at %0t: %s", $realtime, message);
  endfunction

  function automatic logic [95:0] make_frame(logic [7:0] count, bit write, logic [15:0] address, logic [63:0] data);
    return {data, address, 7'd0, write, count};
  endfunction

  // rules that every returning frame follows, whatever the register
  function automatic void check_return(logic [95:0] sent, logic [95:0] back);
    logic signed [7:0] count = sent[7:0];

    if (count > 0) begin
      if (back != {sent[95:8], 8'(count - 1)}) begin
        fail($sformatf("frame %h for a later node came back as %h", sent, back));
      end
    end else if (count < 0) begin
      if (back != sent) begin
        fail($sformatf("used frame %h came back as %h", sent, back));
      end
    end else begin
      if (back[7:0] != 8'hFF) begin
        fail($sformatf("frame %h addressed here left with count %h", sent, back[7:0]));
      end
      if (back[14:8] != sent[14:8] || back[31:16] != sent[31:16]) begin
        fail($sformatf("frame %h came back as %h, command or address changed", sent, back));
      end
      if ((!back[15] || sent[8]) && back[95:32] != sent[95:32]) begin
        fail($sformatf("frame %h came back as %h, data changed without a taken read", sent, back));
      end
    end
  endfunction

  function automatic int find_pending(longint start);
    foreach (pending_start[i]) begin
      if (pending_start[i] == start) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void retire(int index, int result, logic [95:0] back);
    int ticket = pending_ticket[index];

    if (ticket < 0) begin
      outcome[pending_id[index]] = result;
      returned[pending_id[index]] = back;
    end else begin
      ticket_state[ticket] = result;
      ticket_ack[ticket] = result == CAME_BACK && back[15];
      ticket_frame[ticket] = back;
      ticket_done[ticket] = 1'b1;
    end
    pending_id.delete(index);
    pending_ticket.delete(index);
    pending_start.delete(index);
    pending_frame.delete(index);
    pending_kind.delete(index);
  endfunction

  function automatic void finish_run();
    int index = find_pending(run_start - LATENCY);
    logic [95:0] back = '0;

    if (run_cut) begin
      if (index >= 0) begin
        retire(index, LOST, back);
      end
      return;
    end
    if (run_length != FRAME_BYTES) begin
      fail($sformatf("ring_out sent a run of %0d bytes", run_length));
      if (index >= 0) begin
        retire(index, LOST, back);
      end
      return;
    end
    for (int i = 0; i < FRAME_BYTES; i++) begin
      back[8 * i +: 8] = run_bytes[i];
    end
    if (index < 0) begin
      fail($sformatf("frame %h on ring_out matches no frame sent %0d cycles before", back, LATENCY));
      return;
    end
    if (pending_kind[index] == ABSENT) begin
      fail($sformatf("frame %h came back, but its input %h was no frame or was lost by a reset", back, pending_frame[index]));
      retire(index, LOST, back);
      return;
    end
    check_return(pending_frame[index], back);
    frames_back++;
    retire(index, CAME_BACK, back);
  endfunction

  // frames still inside the node when a ring reset hits are lost
  function automatic void mark_reset_losses();
    foreach (pending_start[i]) begin
      if (pending_start[i] + LATENCY >= reset_edge + ENTRY_GRACE) begin
        pending_kind[i] = ABSENT;
      end else if (pending_kind[i] == RETURNS) begin
        pending_kind[i] = MAY_BE_LOST;
      end
    end
  endfunction

  function automatic void expire();
    for (int i = pending_start.size() - 1; i >= 0; i--) begin
      if (pending_start[i] + LATENCY + FRAME_BYTES + 2 < edge_count) begin
        if (pending_kind[i] == RETURNS) begin
          fail($sformatf("frame %h did not come back", pending_frame[i]));
        end
        retire(i, LOST, '0);
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    bit quiet;

    edge_count++;
    if (!ring_rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edge = edge_count;
        mark_reset_losses();
      end
      if (edge_count >= reset_edge + ENTRY_GRACE) begin
        armed = 1'b1;
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count;
    end

    quiet = (in_reset && edge_count >= reset_edge + ENTRY_GRACE) || (!in_reset && edge_count < release_edge + EXIT_QUIET);
    if (armed && quiet && ring_out_valid) begin
      fail("ring_out_valid high while the ring node is in reset");
    end

    if (armed && ring_out_valid) begin
      if (run_length == 0) begin
        run_start = edge_count;
        run_cut = 1'b0;
      end
      if (run_length < FRAME_BYTES) begin
        run_bytes[run_length] = ring_out_data;
      end
      run_length++;
      if (in_reset) begin
        run_cut = 1'b1;
      end
    end else if (run_length > 0) begin
      if (in_reset) begin
        run_cut = 1'b1;
      end
      finish_run();
      run_length = 0;
    end

    expire();
  end

  // queueing work, from any process

  // an immediate run may start right after a ring reset, and is then lost
  function automatic int post_run(logic [7:0] bytes [$], int kind, bit immediate = 1'b0);
    work_type.push_back(RUN);
    work_immediate.push_back(immediate);
    work_ticket.push_back(next_ticket);
    work_kind.push_back(kind);
    work_write.push_back(1'b0);
    work_retry.push_back(1'b0);
    work_address.push_back('0);
    work_data.push_back('0);
    work_length.push_back(bytes.size());
    foreach (bytes[i]) begin
      work_bytes.push_back(bytes[i]);
    end
    return next_ticket++;
  endfunction

  function automatic int post_frame(logic [95:0] frame, int kind, bit immediate = 1'b0);
    logic [7:0] bytes [$];
    for (int i = 0; i < FRAME_BYTES; i++) begin
      bytes.push_back(frame[8 * i +: 8]);
    end
    return post_run(bytes, kind, immediate);
  endfunction

  // a request addressed to this node, retried while refused when retry is set
  function automatic int post_access(bit write, logic [15:0] address, logic [63:0] data, bit retry, int kind = RETURNS);
    work_type.push_back(ACCESS);
    work_immediate.push_back(1'b0);
    work_ticket.push_back(next_ticket);
    work_kind.push_back(kind);
    work_write.push_back(write);
    work_retry.push_back(retry);
    work_address.push_back(address);
    work_data.push_back(write ? data : 64'hA5C3_0F96_5A3C_F069 ^ {48'd0, address});
    work_length.push_back(0);
    return next_ticket++;
  endfunction

  // blocking requests from the main flow, served by one process to keep the
  // inlined code at each call small
  bit call_write = 1'b0;
  logic [15:0] call_address = '0;
  logic [63:0] call_data = '0;
  bit call_retry = 1'b0;
  int call_kind = RETURNS;
  int call_state = PENDING;
  bit call_ack = 1'b0;
  logic [63:0] call_result = '0;
  int calls = 0;
  int calls_served = 0;

  task automatic call(bit write, logic [15:0] address, logic [63:0] data, bit retry, int kind);
    call_write = write;
    call_address = address;
    call_data = data;
    call_retry = retry;
    call_kind = kind;
    calls++;
    wait (calls_served == calls);
  endtask

  initial begin
    int ticket;
    forever begin
      wait (calls != calls_served);
      ticket = post_access(call_write, call_address, call_data, call_retry, call_kind);
      await(ticket);
      call_state = ticket_state[ticket];
      call_ack = ticket_ack[ticket];
      call_result = ticket_frame[ticket][95:32];
      forget(ticket);
      calls_served = calls;
    end
  end

  task automatic await(int ticket);
    while (!ticket_done.exists(ticket)) begin
      @(posedge ring_clk);
    end
  endtask

  function automatic void forget(int ticket);
    ticket_done.delete(ticket);
    ticket_state.delete(ticket);
    ticket_ack.delete(ticket);
    ticket_frame.delete(ticket);
  endfunction

  function automatic int pending_work();
    return work_type.size();
  endfunction

  function automatic int in_flight();
    return pending_id.size();
  endfunction

  // the sending process: the only driver of ring_in

  logic [7:0] send_buffer [$];

  // drive a run from this negedge on, after at least one idle cycle
  task automatic send_run(int kind, int ticket, bit immediate, output int id);
    longint start;

    while (last_valid_edge >= edge_count || (immediate ? (!in_reset && edge_count + 1 >= release_edge + EXIT_QUIET && edge_count + 1 < release_edge + EXIT_QUIET + 3) : (in_reset || !ring_rst_n || edge_count + 1 < release_edge + EXIT_QUIET + 3))) begin
      @(negedge ring_clk);
    end

    start = edge_count + 1;
    id = next_id++;
    if (ticket < 0) begin
      outcome[id] = PENDING;
    end
    if (send_buffer.size() != FRAME_BYTES || !ring_rst_n || in_reset || start < release_edge + EXIT_QUIET) begin
      kind = ABSENT;
    end
    pending_id.push_back(id);
    pending_ticket.push_back(ticket);
    pending_start.push_back(start);
    pending_frame.push_back('0);
    if (send_buffer.size() == FRAME_BYTES) begin
      for (int i = 0; i < FRAME_BYTES; i++) begin
        pending_frame[pending_frame.size() - 1][8 * i +: 8] = send_buffer[i];
      end
    end
    pending_kind.push_back(kind);
    frames_sent++;

    foreach (send_buffer[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data = send_buffer[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    last_valid_edge = start + send_buffer.size() - 1;
  endtask

  initial begin
    int type_now;
    bit immediate;
    int ticket;
    int kind;
    int length;
    int id;
    int tries;
    bit write;
    bit retry;
    logic [15:0] address;
    logic [63:0] data;
    logic [95:0] frame;

    forever begin
      @(negedge ring_clk);
      while (work_type.size() > 0) begin
        type_now = work_type.pop_front();
        immediate = work_immediate.pop_front();
        ticket = work_ticket.pop_front();
        kind = work_kind.pop_front();
        write = work_write.pop_front();
        retry = work_retry.pop_front();
        address = work_address.pop_front();
        data = work_data.pop_front();
        length = work_length.pop_front();

        if (type_now == RUN) begin
          send_buffer.delete();
          for (int i = 0; i < length; i++) begin
            send_buffer.push_back(work_bytes.pop_front());
          end
          send_run(kind, ticket, immediate, id);
        end else begin
          tries = 0;
          forever begin
            frame = make_frame(8'h00, write, address, data);
            send_buffer.delete();
            for (int i = 0; i < FRAME_BYTES; i++) begin
              send_buffer.push_back(frame[8 * i +: 8]);
            end
            send_run(kind, -1, 1'b0, id);
            tries++;
            while (outcome[id] == PENDING) begin
              @(negedge ring_clk);
            end
            if (!retry || outcome[id] != CAME_BACK || returned[id][15] || tries >= max_tries) begin
              break;
            end
            refusals++;
            repeat (6) @(negedge ring_clk);
          end
          if (retry && !(outcome[id] == CAME_BACK && returned[id][15])) begin
            fail($sformatf("%s of %h refused %0d times", write ? "write" : "read", address, tries));
          end
          ticket_state[ticket] = outcome[id];
          ticket_ack[ticket] = outcome[id] == CAME_BACK && returned[id][15];
          ticket_frame[ticket] = returned[id];
          ticket_done[ticket] = 1'b1;
          outcome.delete(id);
          returned.delete(id);
        end
      end
    end
  end

endmodule
