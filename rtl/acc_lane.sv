module acc_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             vec_valid,
  input  logic [4:0]       vec_slot,
  input  logic             vec_first,
  input  logic [3:0]       vec_n,
  input  logic [9:0][31:0] vec_j,
  input  logic [9:0][31:0] vec_w,
  input  logic [31:0]      vec_r,
  input  logic [31:0]      vec_term,
  input  logic             vec_soon,

  output logic             busy,
  input  logic             solve_start,
  input  logic             rd_active,
  input  logic             rd_en,
  input  logic [4:0]       rd_addr,
  output logic [31:0]      rd_data
);

  // operand codes: 0 to 9 pick W or J, 10 picks the term or r, 11 picks 1.0
  localparam logic [3:0] PICK_SCALAR = 4'd10;
  localparam logic [3:0] PICK_ONE = 4'd11;

  typedef struct packed {
    logic       exists;
    logic [3:0] first_operand;
    logic [3:0] second_operand;
  } slot_entry_t;

  function automatic slot_entry_t slot_entry(int n, int slot);
    slot_entry_t entry;
    int target;
    int number;
    entry = '0;
    target = slot * LANES + LANE;
    number = 0;
    for (int col = 0; col <= n; col++) begin
      for (int row = col; row <= n; row++) begin
        if (number == target) begin
          entry.exists = 1'b1;
          if (row < n) begin
            entry.first_operand = 4'(row);
            entry.second_operand = 4'(col);
          end else if (col < n) begin
            entry.first_operand = 4'(col);
            entry.second_operand = PICK_SCALAR;
          end else begin
            entry.first_operand = PICK_SCALAR;
            entry.second_operand = PICK_ONE;
          end
        end
        number++;
      end
    end
    return entry;
  endfunction

  function automatic int period(int n);
    int entries;
    int slots;
    entries = (n + 1) * (n + 2) / 2;
    slots = (entries + LANES - 1) / LANES;
    return (slots > 4) ? slots : 4;
  endfunction

  typedef slot_entry_t [2:0][31:0] slot_table_t;

  function automatic slot_table_t build_table();
    slot_table_t table_out;
    for (int size = 0; size < 3; size++) begin
      for (int slot = 0; slot < 32; slot++) begin
        table_out[size][slot] = slot_entry(4 + 3 * size, slot);
      end
    end
    return table_out;
  endfunction

  localparam slot_table_t SLOT_TABLE = build_table();

  // An entry that comes back four or five cycles after its add is read before its write lands, so its
  // sum is taken from the hold registers instead. These flags say which of them a pass needs.
  localparam logic [2:0] NEAR_FORWARD = {period(10) <= 5, period(7) <= 5, period(4) <= 5};
  localparam logic [2:0] FAR_FORWARD = {period(10) == 5, period(7) == 5, period(4) == 5};

  // entry of this slot
  logic [2:0]  size_select;
  slot_entry_t entry;

  assign size_select[0] = (vec_n == 4'd4);
  assign size_select[1] = (vec_n == 4'd7);
  assign size_select[2] = (vec_n == 4'd10);

  always_comb begin
    entry = '0;
    for (int size = 0; size < 3; size++) begin
      if (size_select[size])
        entry = SLOT_TABLE[size][vec_slot];
    end
  end

  logic [31:0] first_pick;
  logic [31:0] second_pick;

  always_comb begin
    first_pick = 32'd0;
    second_pick = 32'd0;
    for (int index = 0; index < 10; index++) begin
      if (entry.first_operand == 4'(index))
        first_pick = vec_w[index];
      if (entry.second_operand == 4'(index))
        second_pick = vec_j[index];
    end
    if (entry.first_operand == PICK_SCALAR)
      first_pick = vec_term;
    if (entry.second_operand == PICK_SCALAR)
      second_pick = vec_r;
    if (entry.second_operand == PICK_ONE)
      second_pick = fp_pkg::FP_ONE;
    if (!entry.exists) begin
      first_pick = 32'd0;
      second_pick = 32'd0;
    end
  end

  // valid chain
  logic        take;
  logic        op_valid;
  logic        op_first;
  logic [4:0]  op_addr;
  logic [31:0] op_a;
  logic [31:0] op_b;
  logic        mul_valid_1;
  logic        mul_valid_2;
  logic        mul_valid_3;
  logic        add_valid_1;
  logic        add_valid_2;
  logic        add_valid_3;
  logic        read_issue;
  logic        read_pending;
  logic        near_forward;
  logic        far_forward;
  logic        hold_1_load;
  logic        hold_2_load;
  logic [4:0]  add_addr_1;
  logic [4:0]  add_addr_2;

  assign take = vec_valid & entry.exists;

  // lane clock, open from the cycle before a vector or a read until the pipeline is empty
  logic unit_clk;

  unit_gate u_cg_unit (
    .clk     (clk),
    .rst_n   (rst_n),
    .wake    (vec_soon | vec_valid | solve_start | rd_active | rd_en | op_valid | mul_valid_1 | mul_valid_2
               | mul_valid_3 | add_valid_1 | add_valid_2 | add_valid_3 | hold_1_load | hold_2_load | read_issue
               | read_pending | busy),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // the register file is read only when the sum will not come from the hold registers
  logic near_next;
  logic far_next;

  assign near_next = add_valid_1 & near_forward & (add_addr_1 == op_addr);
  assign far_next = add_valid_2 & far_forward & (add_addr_2 == op_addr);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      mul_valid_1 <= 1'b0;
      mul_valid_2 <= 1'b0;
      mul_valid_3 <= 1'b0;
      add_valid_1 <= 1'b0;
      add_valid_2 <= 1'b0;
      add_valid_3 <= 1'b0;
      hold_1_load <= 1'b0;
      hold_2_load <= 1'b0;
      read_issue <= 1'b0;
      read_pending <= 1'b0;
      busy <= 1'b0;
    end else begin
      op_valid <= take;
      mul_valid_1 <= op_valid;
      mul_valid_2 <= mul_valid_1;
      mul_valid_3 <= mul_valid_2;
      add_valid_1 <= mul_valid_3;
      add_valid_2 <= add_valid_1;
      add_valid_3 <= add_valid_2;
      hold_1_load <= add_valid_2 & near_forward;
      hold_2_load <= hold_1_load & far_forward;
      read_issue <= op_valid & ~op_first & ~near_next & ~far_next;
      read_pending <= read_issue | rd_en;
      busy <= take | op_valid | mul_valid_1 | mul_valid_2 | mul_valid_3 | add_valid_1 | add_valid_2;
    end
  end

  // forwarding distance of this pass
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      near_forward <= 1'b0;
      far_forward <= 1'b0;
    end else if (vec_valid && vec_first) begin
      near_forward <= |(size_select & NEAR_FORWARD);
      far_forward <= |(size_select & FAR_FORWARD);
    end
  end

  // clock gates
  logic op_clk;
  logic mul_clk_1;
  logic mul_clk_2;
  logic mul_clk_3;
  logic add_clk_1;
  logic add_clk_2;
  logic add_clk_3;
  logic hold_1_clk;
  logic hold_2_clk;
  logic read_clk;

  cg_cell u_cg_op (.clk(unit_clk), .en(vec_valid), .test_en(scan_en), .gclk(op_clk));
  cg_cell u_cg_mul_1 (.clk(unit_clk), .en(op_valid), .test_en(scan_en), .gclk(mul_clk_1));
  cg_cell u_cg_mul_2 (.clk(unit_clk), .en(mul_valid_1), .test_en(scan_en), .gclk(mul_clk_2));
  cg_cell u_cg_mul_3 (.clk(unit_clk), .en(mul_valid_2), .test_en(scan_en), .gclk(mul_clk_3));
  cg_cell u_cg_add_1 (.clk(unit_clk), .en(mul_valid_3), .test_en(scan_en), .gclk(add_clk_1));
  cg_cell u_cg_add_2 (.clk(unit_clk), .en(add_valid_1), .test_en(scan_en), .gclk(add_clk_2));
  cg_cell u_cg_add_3 (.clk(unit_clk), .en(add_valid_2), .test_en(scan_en), .gclk(add_clk_3));
  cg_cell u_cg_hold_1 (.clk(unit_clk), .en(hold_1_load), .test_en(scan_en), .gclk(hold_1_clk));
  cg_cell u_cg_hold_2 (.clk(unit_clk), .en(hold_2_load), .test_en(scan_en), .gclk(hold_2_clk));
  cg_cell u_cg_read (.clk(unit_clk), .en(read_pending), .test_en(scan_en), .gclk(read_clk));

  // operand stage
  always_ff @(posedge op_clk) begin
    op_first <= vec_first;
    op_addr <= vec_slot;
    op_a <= first_pick;
    op_b <= second_pick;
  end

  // multiplier
  logic [31:0] product;

  fp_mul u_mul (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (op_valid),
    .a         (op_a),
    .b         (op_b),
    .out_valid (),
    .y         (product)
  );

  // address and start flag beside the multiplier
  logic [4:0] mul_addr_1;
  logic       mul_first_1;
  logic [4:0] mul_addr_2;
  logic       mul_first_2;
  logic [4:0] mul_addr_3;

  always_ff @(posedge mul_clk_1) begin
    mul_addr_1 <= op_addr;
    mul_first_1 <= op_first;
  end

  always_ff @(posedge mul_clk_2) begin
    mul_addr_2 <= mul_addr_1;
    mul_first_2 <= mul_first_1;
  end

  // sum source for the add, chosen a cycle ahead
  logic [4:0]  add_addr_3;
  logic [4:0]  hold_1_addr;
  logic        near_match;
  logic        far_match;
  logic        use_read;
  logic        use_hold_1;
  logic        use_hold_2;

  assign near_match = hold_1_load && (add_addr_3 == mul_addr_2);
  assign far_match = hold_2_load && (hold_1_addr == mul_addr_2);

  always_ff @(posedge mul_clk_3) begin
    mul_addr_3 <= mul_addr_2;
    use_hold_1 <= ~mul_first_2 & near_match;
    use_hold_2 <= ~mul_first_2 & ~near_match & far_match;
    use_read <= ~mul_first_2 & ~near_match & ~far_match;
  end

  // A sum that the next add of its entry takes from hold_1 is not written. The last sum of each entry in a
  // pass has no such add and is written, so the read-out still finds every total. The skip is decided a
  // cycle ahead, as near_match would be, so that the register file's enable comes from flops.
  logic write_skip;

  always_ff @(posedge unit_clk) begin
    if (!rst_n)
      write_skip <= 1'b0;
    else
      write_skip <= mul_valid_1 & ~mul_first_1 & add_valid_2 & near_forward & (add_addr_2 == mul_addr_1);
  end

  // register file
  logic [45:0] rf_rdata;
  logic [31:0] read_word;
  logic [31:0] sum;
  logic [31:0] partial;

  rf_32x46 u_rf (
    .clk       (unit_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .re        (read_issue | rd_en),
    .raddr     (read_issue ? mul_addr_1 : rd_addr),
    .rdata     (rf_rdata),
    .we        (add_valid_3 & ~write_skip),
    .waddr     (add_addr_3),
    .wdata     ({14'd0, sum})
  );

  always_ff @(posedge read_clk) begin
    read_word <= rf_rdata[31:0];
  end

  assign rd_data = read_word;

  // forwarding registers
  logic [31:0] hold_1;
  logic [31:0] hold_2;

  always_ff @(posedge hold_1_clk) begin
    hold_1 <= sum;
    hold_1_addr <= add_addr_3;
  end

  always_ff @(posedge hold_2_clk) begin
    hold_2 <= hold_1;
  end

  // the first pixel adds to +0, because no source is picked
  assign partial = ({32{use_read}} & read_word) | ({32{use_hold_1}} & hold_1) | ({32{use_hold_2}} & hold_2);

  // adder
  fp_add u_add (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (mul_valid_3),
    .a         (partial),
    .b         (product),
    .out_valid (),
    .y         (sum)
  );

  always_ff @(posedge add_clk_1) begin
    add_addr_1 <= mul_addr_3;
  end

  always_ff @(posedge add_clk_2) begin
    add_addr_2 <= add_addr_1;
  end

  always_ff @(posedge add_clk_3) begin
    add_addr_3 <= add_addr_2;
  end

endmodule
