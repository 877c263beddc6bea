module solver_readout #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          start,
  input  logic                          ll_only,
  input  logic [3:0]                    n,

  output logic                          active,
  output logic [LANES-1:0]              lane_rd_en,
  output logic [LANES-1:0][4:0]         lane_rd_addr,

  output logic                          pre_valid,
  output logic [3:0]                    pre_col,
  output logic [2:0]                    pre_pair,
  output logic                          pre_even_ok,
  output logic                          pre_odd_ok,
  output logic [$clog2(LANES)-1:0]      data_lane_even,
  output logic [$clog2(LANES)-1:0]      data_lane_odd,
  output logic                          finished,
  output logic                          busy
);

  localparam int LANE_BITS = $clog2(LANES);

  // lane and address of the corner entry, number E - 1
  function automatic int corner_entry(input logic [3:0] size);
    return (int'(size) + 1) * (int'(size) + 2) / 2 - 1;
  endfunction

  function automatic logic [LANE_BITS-1:0] corner_lane(input logic [3:0] size);
    return LANE_BITS'(corner_entry(size) % LANES);
  endfunction

  function automatic logic [4:0] corner_addr(input logic [3:0] size);
    return 5'(corner_entry(size) / LANES);
  endfunction

  // word iterator
  // the corner follows word 0 of column 0, so LL is in place when the first pivot fails
  logic                 detour;
  logic [3:0]           col;
  logic [2:0]           pair;
  logic [LANE_BITS-1:0] lane;
  logic [4:0]           addr;

  logic                 cur_active;
  logic [3:0]           cur_col;
  logic [2:0]           cur_pair;
  logic [LANE_BITS-1:0] cur_lane;
  logic [4:0]           cur_addr;

  always_comb begin
    cur_active = active;
    cur_col = col;
    cur_pair = pair;
    cur_lane = lane;
    cur_addr = addr;
    if (start) begin
      cur_active = 1'b1;
      if (ll_only) begin
        cur_col = n;
        cur_pair = n[3:1];
        cur_lane = corner_lane(n);
        cur_addr = corner_addr(n);
      end else begin
        cur_col = 4'd0;
        cur_pair = 3'd0;
        cur_lane = '0;
        cur_addr = 5'd0;
      end
    end
  end

  logic [3:0]           even_row;
  logic [3:0]           odd_row;
  logic                 even_ok;
  logic                 odd_ok;
  logic [LANE_BITS-1:0] lane_plus_one;
  logic [4:0]           addr_plus_one;
  logic [LANE_BITS-1:0] lane_plus_two;
  logic [4:0]           addr_plus_two;
  logic [LANE_BITS-1:0] lane_even;
  logic [LANE_BITS-1:0] lane_odd;
  logic [4:0]           addr_even;
  logic [4:0]           addr_odd;
  logic                 last_word;
  logic                 column_end;

  assign even_row = {cur_pair, 1'b0};
  assign odd_row = {cur_pair, 1'b1};
  assign even_ok = (even_row >= cur_col) && (even_row <= n);
  assign odd_ok = (odd_row >= cur_col) && (odd_row <= n);

  always_comb begin
    if (int'(cur_lane) == LANES - 1) begin
      lane_plus_one = '0;
      addr_plus_one = cur_addr + 5'd1;
    end else begin
      lane_plus_one = cur_lane + LANE_BITS'(1);
      addr_plus_one = cur_addr;
    end
    if (int'(cur_lane) + 2 >= LANES) begin
      lane_plus_two = LANE_BITS'(int'(cur_lane) + 2 - LANES);
      addr_plus_two = cur_addr + 5'd1;
    end else begin
      lane_plus_two = cur_lane + LANE_BITS'(2);
      addr_plus_two = cur_addr;
    end
  end

  assign lane_even = cur_lane;
  assign addr_even = cur_addr;
  assign lane_odd = even_ok ? lane_plus_one : cur_lane;
  assign addr_odd = even_ok ? addr_plus_one : cur_addr;
  assign column_end = (cur_pair == n[3:1]);
  assign last_word = ll_only || (cur_col + 4'd1 == n && column_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      detour <= 1'b0;
    end else begin
      active <= cur_active && !last_word;
      detour <= start && !ll_only;
    end
  end

  logic walk_clk;

  cg_cell u_cg_walk (.clk(clk), .en(cur_active), .test_en(scan_en), .gclk(walk_clk));

  always_ff @(posedge walk_clk) begin
    if (start) begin
      col <= n;
      pair <= n[3:1];
      lane <= corner_lane(n);
      addr <= corner_addr(n);
    end else if (detour) begin
      col <= 4'd0;
      pair <= 3'd1;
      lane <= LANE_BITS'(2 % LANES);
      addr <= 5'(2 / LANES);
    end else begin
      if (column_end) begin
        col <= cur_col + 4'd1;
        pair <= 3'((cur_col + 4'd1) >> 1);
      end else begin
        col <= cur_col;
        pair <= cur_pair + 3'd1;
      end
      if (even_ok && odd_ok) begin
        lane <= lane_plus_two;
        addr <= addr_plus_two;
      end else begin
        lane <= lane_plus_one;
        addr <= addr_plus_one;
      end
    end
  end

  // lane reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_rd_en <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_rd_en[l] <= cur_active && ((even_ok && int'(lane_even) == l) || (odd_ok && int'(lane_odd) == l));
      end
    end
  end

  always_ff @(posedge walk_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (odd_ok && int'(lane_odd) == l)
        lane_rd_addr[l] <= addr_odd;
      else
        lane_rd_addr[l] <= addr_even;
    end
  end

  // word descriptor, two cycles to the data
  logic                 issue_valid;
  logic                 issue_last;
  logic [3:0]           issue_col;
  logic [2:0]           issue_pair;
  logic                 issue_even_ok;
  logic                 issue_odd_ok;
  logic [LANE_BITS-1:0] issue_lane_even;
  logic [LANE_BITS-1:0] issue_lane_odd;
  logic                 pre_last;
  logic [LANE_BITS-1:0] pre_lane_even;
  logic [LANE_BITS-1:0] pre_lane_odd;
  logic                 data_valid;
  logic                 data_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      pre_valid <= 1'b0;
      data_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      issue_valid <= cur_active;
      pre_valid <= issue_valid && !start;
      data_valid <= pre_valid && !start;
      if (start)
        finished <= 1'b0;
      else if (data_valid && data_last)
        finished <= 1'b1;
    end
  end

  assign busy = active || issue_valid || pre_valid || data_valid;

  logic pre_clk;
  logic data_clk;

  cg_cell u_cg_pre (.clk(clk), .en(issue_valid), .test_en(scan_en), .gclk(pre_clk));
  cg_cell u_cg_data (.clk(clk), .en(pre_valid), .test_en(scan_en), .gclk(data_clk));

  always_ff @(posedge walk_clk) begin
    issue_last <= last_word;
    issue_col <= cur_col;
    issue_pair <= cur_pair;
    issue_even_ok <= even_ok;
    issue_odd_ok <= odd_ok;
    issue_lane_even <= lane_even;
    issue_lane_odd <= lane_odd;
  end

  always_ff @(posedge pre_clk) begin
    pre_last <= issue_last;
    pre_col <= issue_col;
    pre_pair <= issue_pair;
    pre_even_ok <= issue_even_ok;
    pre_odd_ok <= issue_odd_ok;
    pre_lane_even <= issue_lane_even;
    pre_lane_odd <= issue_lane_odd;
  end

  always_ff @(posedge data_clk) begin
    data_last <= pre_last;
    data_lane_even <= pre_lane_even;
    data_lane_odd <= pre_lane_odd;
  end

endmodule
