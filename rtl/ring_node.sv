module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        rq_valid,
  output logic        rq_write,
  output logic [15:0] rq_addr,
  output logic [63:0] rq_wdata,
  input  logic        rq_busy,
  input  logic        rs_valid,
  input  logic        rs_ok,
  input  logic [63:0] rs_rdata
);

  // every byte spends 23 cycles in the line and one in the output register. A run is checked when its
  // first byte reaches HEAD, the first cycle in which its length is known.
  localparam int STAGES = 23;
  localparam int TAIL = STAGES - 1;
  localparam int HEAD = 12;

  // line
  logic                   armed_q;
  logic                   busy_q;
  logic                   line_clk;
  logic                   first_valid_q;
  logic [TAIL:1]          moved_valid_q;
  logic [7:0]             first_data_q;
  logic [TAIL:0]          valid_q;
  logic [TAIL:0][7:0]     data_q;
  logic [TAIL:HEAD+1]     start_q;
  logic                   accept;
  logic                   found;

  assign accept = ring_in_valid & armed_q;
  assign found = ~valid_q[HEAD+1] & (&valid_q[HEAD:1]) & ~valid_q[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      armed_q <= 1'b0;
      busy_q <= 1'b1;
      first_valid_q <= 1'b0;
    end else begin
      armed_q <= armed_q | ~ring_in_valid;
      busy_q <= accept | (|valid_q[TAIL-1:0]);
      first_valid_q <= accept;
    end
  end

  always_ff @(posedge ring_clk)
    first_data_q <= ring_in_data;

  assign valid_q = {moved_valid_q, first_valid_q};
  assign data_q[0] = first_data_q;

  // busy_q covers every set valid or start bit, so the line's control stops only when it is empty
  cg_cell u_cg_line (
    .clk     (ring_clk),
    .en      (busy_q),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!ring_rst_n) begin
      moved_valid_q <= '0;
      start_q <= '0;
    end else begin
      moved_valid_q <= valid_q[TAIL-1:0];
      start_q <= {start_q[TAIL-1:HEAD+1], found};
    end
  end

  for (genvar s = 1; s < STAGES; s++) begin : gen_stage
    logic       stage_clk;
    logic [7:0] byte_q;

    cg_cell u_cg_stage (
      .clk     (ring_clk),
      .en      (valid_q[s-1]),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk)
      byte_q <= data_q[s-1];

    assign data_q[s] = byte_q;
  end

  // request, one cycle after the check while the frame sits one stage further on
  logic target;
  logic rq_valid_q;

  assign target = found & (data_q[HEAD] == 8'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      rq_valid_q <= 1'b0;
    else
      rq_valid_q <= target & ~rq_busy;
  end

  assign rq_valid = rq_valid_q;
  assign rq_write = data_q[HEAD][0];
  assign rq_addr = {data_q[HEAD-2], data_q[HEAD-1]};

  always_comb begin
    for (int b = 0; b < 8; b++)
      rq_wdata[8 * b +: 8] = data_q[HEAD-3-b];
  end

  // answer, taken until the frame's first byte leaves the line
  logic        wait_q;
  logic        target_q;
  logic        taken_q;
  logic        read_q;
  logic        answer_clk;
  logic [63:0] answer_q;
  logic        answer_now;

  assign answer_now = wait_q & rs_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      wait_q <= 1'b0;
      target_q <= 1'b0;
      taken_q <= 1'b0;
      read_q <= 1'b0;
    end else if (found) begin
      wait_q <= target & ~rq_busy;
      target_q <= target;
      taken_q <= 1'b0;
      read_q <= ~data_q[HEAD-1][0];
    end else if (answer_now) begin
      wait_q <= 1'b0;
      taken_q <= rs_ok;
    end else if (start_q[TAIL]) begin
      wait_q <= 1'b0;
    end
  end

  cg_cell u_cg_answer (
    .clk     (ring_clk),
    .en      (wait_q),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk)
    if (rs_valid)
      answer_q <= rs_rdata;

  // outgoing frame
  logic        out_valid_q;
  logic [7:0]  out_data_q;
  logic [3:0]  pos_q;
  logic        frame_clk;
  logic        out_clk;
  logic        edit_target_q;
  logic        edit_taken_q;
  logic        edit_read_q;
  logic [63:0] edit_data_q;
  logic [7:0]  head_byte;
  logic [7:0]  body_byte;
  logic [7:0]  hop;
  logic [2:0]  field;

  assign hop = data_q[TAIL];
  assign field = 3'(pos_q - 4'd4);

  always_comb begin
    if (hop == 8'd0)
      head_byte = 8'hFF;
    else if (hop[7])
      head_byte = hop;
    else
      head_byte = hop - 8'd1;
  end

  always_comb begin
    body_byte = data_q[TAIL];
    if (edit_target_q && pos_q == 4'd1)
      body_byte[7] = edit_taken_q;
    if (edit_target_q && edit_taken_q && edit_read_q && pos_q >= 4'd4)
      body_byte = edit_data_q[8 * field +: 8];
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      pos_q <= 4'd0;
    end else if (start_q[TAIL]) begin
      out_valid_q <= 1'b1;
      pos_q <= 4'd1;
    end else if (pos_q != 4'd0) begin
      out_valid_q <= 1'b1;
      pos_q <= (pos_q == 4'd11) ? 4'd0 : pos_q + 4'd1;
    end else begin
      out_valid_q <= 1'b0;
    end
  end

  cg_cell u_cg_frame (
    .clk     (ring_clk),
    .en      (start_q[TAIL]),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    edit_target_q <= target_q;
    edit_taken_q <= taken_q | (answer_now & rs_ok);
    edit_read_q <= read_q;
    edit_data_q <= answer_now ? rs_rdata : answer_q;
  end

  cg_cell u_cg_out (
    .clk     (ring_clk),
    .en      (valid_q[TAIL]),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk)
    out_data_q <= start_q[TAIL] ? head_byte : body_byte;

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

endmodule
