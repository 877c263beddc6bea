`timescale 1ns / 1ps

// asserted enables and loads seen by the checkers, kept in a package so that the monitor can report them
package tb_gate_tally;
  longint unsigned asserted;
endpackage

// At every edge of clk an asserted enable or register load needs an edge of the clock it sits on. The
// enable is sampled while clk is low, as the gate's latch takes it, and the clock's edges are counted
// between falling edges of clk, so that no check depends on the order of events within a time step.
module tb_clock_check #(
  parameter string WHAT = "enable of"
) (
  input logic gated_clk,
  input logic enable
);

  string           path;
  bit              ring_side;
  bit              armed = 1'b0;
  bit              asserted = 1'b0;
  longint unsigned edges = 0;
  longint unsigned edges_before = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // the checked instance is the one the checker is bound into; gates on ring_clk have no coarse gate above
  // them and are not checked
  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
    ring_side = contains(path, ".u_ring_node.") || contains(path, ".u_cg_held") || contains(path, ".u_cg_copy");
  end

  always @(posedge gated_clk)
    edges++;

  always @(negedge fennel_lfe_tb.clk) begin
    if (!ring_side) begin
      if (asserted && edges == edges_before) begin
        $display("BENCH FAIL gate monitor at %0t: %s %s asserted while its clock is stopped", $realtime, WHAT, path);
        $finish;
      end
      if (asserted)
        tb_gate_tally::asserted++;
      asserted = armed && enable === 1'b1;
      edges_before = edges;
      if (fennel_lfe_tb.dut.core_rst_n === 1'b0)
        armed = 1'b1;
    end
  end

endmodule

module tb_gate_monitor;

  // clock gates, the SRAM gates among them
  bind cg_cell tb_clock_check #(.WHAT("enable of")) u_gate_check (
    .gated_clk (clk),
    .enable    (en | test_en)
  );

  // registers on a unit clock without a gate of their own
  bind fp_add tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (clk),
    .enable    (in_valid | valid_1 | valid_2 | valid_3)
  );

  bind fp_mul tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (clk),
    .enable    (in_valid | valid_1 | valid_2 | valid_3)
  );

  bind rcp_log tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (clk),
    .enable    (in_valid | (|valid))
  );

  bind fp_divsqrt tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (clk),
    .enable    (start | busy | prepare | running | finish | done)
  );

  bind psf_eval tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (unit_clk),
    .enable    (pass_start | start | (control_en != (pass_start | start | running)) | table_ce | tbl_en
                | value_capture | slope_capture)
  );

  bind psf_factor tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (control_gclk),
    .enable    (start | (stage != '0) | (pending != '0) | first_add_load | first_add_valid | first_mul_load
                | first_mul_valid | second_add_load | second_add_valid | second_mul_b_load | second_mul_valid
                | address_load | table_ce | (load_gx != '0) | (load_hx != '0) | (load_cx != '0) | (load_gy != '0)
                | (load_cy != '0))
  );

  bind acc_lane tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (unit_clk),
    .enable    (vec_valid | rd_en | op_valid | mul_valid_1 | mul_valid_2 | mul_valid_3 | add_valid_1 | add_valid_2
                | add_valid_3 | hold_1_load | hold_2_load | read_issue | read_pending | busy)
  );

  bind solver tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (unit_clk),
    .enable    (start | running | done | (slot != '0) | live_2 | live_5 | pre_valid | (column_l_en != '0)
                | (column_next_en != '0) | (pending_en != '0) | (pending_from_mul != '0) | (param_en != '0)
                | pivot_en | delta_en | conv_check | drop_check | clamp_position | done_event | write_low_en
                | write_high_en | write_req | corner_en | from_lane | add_valid | root_start | root_sqrt | root_done
                | (root_phase != ROOT_IDLE) | (inverse_en != '0) | r_take | sram_ce | sram_we | read_back | sram_req)
  );

  bind solver_readout tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (clk),
    .enable    (start | active | detour | (lane_rd_en != '0) | issue_valid | pre_valid | data_valid)
  );

  bind solver_sequencer tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (clk),
    .enable    (start | (abort & parity) | engaged | (state != IDLE) | op_slot | op_valid | read_req)
  );

  bind fit_seq tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (unit_clk),
    .enable    (~state[S_IDLE] | (next != state) | pass_done | pass_start | solve_start | solve_ll_only | mul_go
                | add_go | res_valid | win_release | pass_soon | solve_soon | settings_load | par_load | kept_load
                | status_load)
  );

  bind fit_seq tb_clock_check #(.WHAT("register load on step_clk in")) u_step_check (
    .gated_clk (step_clk),
    .enable    ((next != state) | pass_start | solve_start | mul_go | add_go | win_release)
  );

  bind win_buf tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (read_side_clk),
    .enable    (pix_rd_en | read_any_q | (read_pend_q != '0))
  );

  bind res_out tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (unit_clk),
    .enable    (res_valid | notice_q | have_q | out_valid_q | skid_valid_q | (ready_q == have_n))
  );

  bind cfg_regs tb_clock_check #(.WHAT("register load in")) u_load_check (
    .gated_clk (unit_clk),
    .enable    ((ack_q != (state_n == DONE)) | (state_q == TABLE) | (wait_q != '0)
                | (tbl_en_q != ((state_q == EXEC) && table_access && table_free)) | (tbl_we_q != write_q))
  );

  final begin
    $display("gate monitor: %0d asserted enables and register loads, each with its clock", tb_gate_tally::asserted);
  end

endmodule
