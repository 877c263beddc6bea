module solver_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        ll_only,
  input  logic        abort,
  input  logic [3:0]  n,
  input  logic        readout_done,
  input  logic        r_ready,
  output logic        r_take,

  output logic        op_slot,
  output logic        op_valid,
  output logic [2:0]  op_kind,
  output logic [3:0]  op_row,
  output logic [3:0]  op_col,
  output logic        op_half,
  output logic        op_bottom,
  output logic        op_word_write,
  output logic        op_pivot,
  output logic        op_closing,
  output logic [32:0] op_a_select,
  output logic [22:0] op_b_select,
  output logic        read_req,
  output logic [6:0]  read_addr
);

  localparam logic [2:0] KIND_SCALE = 3'd0;
  localparam logic [2:0] KIND_NEXT = 3'd1;
  localparam logic [2:0] KIND_TRAIL = 3'd2;
  localparam logic [2:0] KIND_STEP = 3'd3;
  localparam logic [2:0] KIND_BACK = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    FACTOR,
    TRAIL,
    GAP,
    BACK
  } state_t;

  state_t     state;
  logic [3:0] pivot;
  logic [3:0] position;
  logic       half;
  logic [3:0] column;
  logic [2:0] pair;
  logic [3:0] count;
  logic       parity;
  logic       engaged;

  // words of a pivot start on even cycles, so SRAM reads and writes never meet
  logic go;

  assign go = (state == WAIT) && r_ready && readout_done && !parity;
  assign r_take = go;

  state_t     cur_state;
  logic [3:0] cur_position;
  logic       cur_half;

  always_comb begin
    cur_state = state;
    cur_position = position;
    cur_half = half;
    if (go) begin
      cur_state = FACTOR;
      cur_position = 4'd0;
      cur_half = 1'b0;
    end
  end

  // scaled and next-column words alternate in pairs, so a next-column word comes two words after
  // the word that scales its rows and finds them out of the multiplier
  logic [3:0] next_pivot;
  logic [3:0] words;
  logic [3:0] word_index;
  logic       word_is_next;
  logic       word_exists;
  logic [2:0] factor_pair;
  logic       factor_end;
  logic       last_pivot;

  assign next_pivot = pivot + 4'd1;
  assign words = {1'b0, n[3:1]} - {1'b0, next_pivot[3:1]} + 4'd1;
  assign word_index = {1'b0, cur_position[3:2], cur_position[0]};
  assign word_is_next = cur_position[1];
  assign word_exists = word_index < words;
  assign factor_pair = next_pivot[3:1] + word_index[2:0];
  assign last_pivot = (next_pivot == n);
  assign factor_end = last_pivot || (word_is_next && (word_index == words - 4'd1));

  // slot of the current word
  logic [2:0] slot_pair;
  logic [3:0] slot_row;
  logic [3:0] even_row;
  logic [3:0] odd_row;
  logic [3:0] low_row;

  assign slot_pair = (cur_state == TRAIL) ? pair : factor_pair;
  assign slot_row = {slot_pair, cur_half};
  assign even_row = {slot_pair, 1'b0};
  assign odd_row = {slot_pair, 1'b1};
  assign low_row = (cur_state == TRAIL) ? column : next_pivot;

  logic slot_in;
  logic word_in_sram;

  assign slot_in = (slot_row >= low_row) && (slot_row <= n);
  assign word_in_sram = ((even_row >= low_row) && (even_row < n)) || ((odd_row >= low_row) && (odd_row < n));

  // back substitution, step k taking max(9, k + 3) cycles
  logic [3:0] period_end;
  logic [3:0] back_index;

  assign period_end = (pivot >= 4'd7) ? pivot + 4'd2 : 4'd8;
  assign back_index = pivot + 4'd2 - count;

  // issue
  logic       slot_n;
  logic       valid_n;
  logic [2:0] kind_n;
  logic [3:0] row_n;
  logic [3:0] col_n;
  logic       word_write_n;
  logic       pivot_flag_n;
  logic       forward_a_n;
  logic       forward_b_n;
  logic       closing_n;
  logic       read_req_n;
  logic [6:0] read_addr_n;

  always_comb begin
    slot_n = 1'b0;
    valid_n = 1'b0;
    kind_n = KIND_SCALE;
    row_n = slot_row;
    col_n = pivot;
    word_write_n = 1'b0;
    pivot_flag_n = 1'b0;
    forward_a_n = 1'b0;
    forward_b_n = 1'b0;
    closing_n = 1'b0;
    read_req_n = 1'b0;
    read_addr_n = {pivot, slot_pair};

    case (cur_state)
      FACTOR: begin
        slot_n = 1'b1;
        if (!word_is_next) begin
          kind_n = KIND_SCALE;
          col_n = pivot;
          valid_n = word_exists && slot_in;
          word_write_n = word_exists && cur_half && word_in_sram;
        end else begin
          kind_n = KIND_NEXT;
          col_n = next_pivot;
          valid_n = slot_in;
          pivot_flag_n = (slot_row == next_pivot);
          read_req_n = !cur_half && word_in_sram;
          read_addr_n = {next_pivot, slot_pair};
        end
      end

      TRAIL: begin
        slot_n = 1'b1;
        kind_n = KIND_TRAIL;
        col_n = column;
        valid_n = slot_in;
        word_write_n = cur_half && word_in_sram;
        read_req_n = !cur_half && word_in_sram;
        read_addr_n = {column, slot_pair};
      end

      BACK: begin
        if (count == 4'd0) begin
          slot_n = 1'b1;
          valid_n = 1'b1;
          kind_n = KIND_STEP;
          row_n = pivot;
          col_n = pivot;
          forward_a_n = !last_pivot && (pivot <= 4'd5);
          closing_n = (pivot == 4'd0);
        end else if (count == 4'd3 && pivot != 4'd0) begin
          slot_n = 1'b1;
          valid_n = 1'b1;
          kind_n = KIND_BACK;
          row_n = pivot - 4'd1;
          col_n = pivot;
          forward_b_n = 1'b1;
        end else if (count >= 4'd4 && count <= pivot + 4'd2) begin
          slot_n = 1'b1;
          valid_n = 1'b1;
          kind_n = KIND_BACK;
          row_n = back_index;
          col_n = pivot;
        end

        // L[k][i] three cycles ahead of its multiply
        if (pivot != 4'd0 && count < pivot) begin
          read_req_n = 1'b1;
          read_addr_n = {pivot - 4'd1 - count, pivot[3:1]};
        end
      end

      default: begin
      end
    endcase
  end

  // one-hot operand selects, decoded here to keep the multiplier's first stage short
  logic [32:0] a_select_n;
  logic [22:0] b_select_n;

  always_comb begin
    a_select_n = '0;
    b_select_n = '0;
    if (valid_n) begin
      for (int i = 0; i < 10; i++) begin
        a_select_n[i] = (kind_n == KIND_SCALE) && (row_n == 4'(i + 1));
        a_select_n[10 + i] = (kind_n == KIND_NEXT || kind_n == KIND_TRAIL) && (row_n == 4'(i + 1));
        a_select_n[20 + i] = (kind_n == KIND_STEP) && !forward_a_n && (row_n == 4'(i));
        b_select_n[1 + i] = (kind_n == KIND_NEXT || kind_n == KIND_TRAIL) && (col_n == 4'(i + 1));
        b_select_n[11 + i] = (kind_n == KIND_STEP) && (row_n == 4'(i));
      end
      a_select_n[30] = (kind_n == KIND_STEP) && forward_a_n;
      a_select_n[31] = (kind_n == KIND_BACK) && !col_n[0];
      a_select_n[32] = (kind_n == KIND_BACK) && col_n[0];
      b_select_n[0] = (kind_n == KIND_SCALE);
      b_select_n[21] = (kind_n == KIND_BACK) && forward_b_n;
      b_select_n[22] = (kind_n == KIND_BACK) && !forward_b_n;
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      parity <= 1'b0;
    end else if (start) begin
      state <= ll_only ? IDLE : WAIT;
      parity <= 1'b1;
    end else if (abort) begin
      state <= IDLE;
      parity <= 1'b0;
    end else begin
      if (engaged)
        parity <= !parity;
      case (cur_state)
        FACTOR: begin
          if (cur_half) begin
            if (!factor_end)
              state <= FACTOR;
            else if (last_pivot)
              state <= GAP;
            else if (next_pivot + 4'd1 < n)
              state <= TRAIL;
            else
              state <= WAIT;
          end else begin
            state <= FACTOR;
          end
        end

        TRAIL: begin
          if (cur_half && pair == n[3:1] && column + 4'd1 == n)
            state <= WAIT;
        end

        GAP: begin
          if (count == 4'd0)
            state <= BACK;
        end

        BACK: begin
          if (count == 4'd0 && pivot == 4'd0)
            state <= IDLE;
        end

        default: begin
        end
      endcase
    end
  end

  logic state_clk;
  logic running;

  assign running = start || engaged;

  always_ff @(posedge clk) begin
    if (!rst_n)
      engaged <= 1'b0;
    else if (start)
      engaged <= !ll_only;
    else if (abort)
      engaged <= 1'b0;
    else if (cur_state == BACK && count == 4'd0 && pivot == 4'd0)
      engaged <= 1'b0;
  end

  cg_cell u_cg_state (.clk(clk), .en(running), .test_en(scan_en), .gclk(state_clk));

  always_ff @(posedge state_clk) begin
    if (start) begin
      pivot <= 4'd0;
      position <= 4'd0;
      half <= 1'b0;
    end else begin
      half <= !cur_half;
      case (cur_state)
        FACTOR: begin
          if (cur_half) begin
            position <= cur_position + 4'd1;
            if (factor_end) begin
              if (last_pivot) begin
                count <= 4'd1 + {3'd0, n[0]};
              end else if (next_pivot + 4'd1 < n) begin
                column <= next_pivot + 4'd1;
                pair <= 3'((next_pivot + 4'd1) >> 1);
              end else begin
                pivot <= next_pivot;
              end
            end
          end else begin
            position <= cur_position;
          end
        end

        TRAIL: begin
          if (cur_half) begin
            if (pair == n[3:1]) begin
              if (column + 4'd1 == n) begin
                pivot <= next_pivot;
              end else begin
                column <= column + 4'd1;
                pair <= 3'((column + 4'd1) >> 1);
              end
            end else begin
              pair <= pair + 3'd1;
            end
          end
        end

        GAP: begin
          if (count != 4'd0)
            count <= count - 4'd1;
        end

        BACK: begin
          if (count == period_end) begin
            count <= 4'd0;
            pivot <= pivot - 4'd1;
          end else begin
            count <= count + 4'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // registered issue
  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      op_slot <= 1'b0;
      op_valid <= 1'b0;
      read_req <= 1'b0;
    end else begin
      op_slot <= slot_n;
      op_valid <= valid_n;
      read_req <= read_req_n;
    end
  end

  logic issue_clk;

  cg_cell u_cg_issue (.clk(clk), .en(engaged), .test_en(scan_en), .gclk(issue_clk));

  always_ff @(posedge issue_clk) begin
    op_kind <= kind_n;
    op_row <= row_n;
    op_col <= col_n;
    op_half <= cur_half;
    op_bottom <= (row_n == n);
    op_word_write <= word_write_n;
    op_pivot <= pivot_flag_n;
    op_closing <= closing_n;
    op_a_select <= a_select_n;
    op_b_select <= b_select_n;
    read_addr <= read_addr_n;
  end

endmodule
