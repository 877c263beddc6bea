`timescale 1ns / 1ps

// Counts between +sram_from_ns and +sram_to_ns go to the span columns, and every count goes to the run
// columns. Without both plusargs the span columns stay zero.
package tb_sram_span;
  bit  known = 1'b0;
  bit  given = 1'b0;
  real from_ns = 0.0;
  real to_ns = 0.0;

  function automatic bit counting(realtime now);
    if (!known) begin
      given = $value$plusargs("sram_from_ns=%f", from_ns) && $value$plusargs("sram_to_ns=%f", to_ns);
      known = 1'b1;
    end
    return given && now >= from_ns && now < to_ns;
  endfunction

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".")
        return path.substr(0, i - 1);
    end
    return path;
  endfunction
endpackage

// rising edges at one clock pin of a macro, by the accesses that the edge meets
module tb_sram_clock #(
  parameter string CELL = "macro",
  parameter string PIN = "clk",
  parameter string SERVES = "read,write"
) (
  input logic clock,
  input logic read,
  input logic write
);

  // none, read only, write only, both
  longint unsigned run [4] = '{0, 0, 0, 0};
  longint unsigned span [4] = '{0, 0, 0, 0};

  // The model takes its enables at the same edge, so the count sees exactly the accesses that the model makes.
  always @(posedge clock) begin
    int kind;
    kind = (read === 1'b1 ? 1 : 0) + (write === 1'b1 ? 2 : 0);
    run[kind]++;
    if (tb_sram_span::counting($realtime))
      span[kind]++;
  end

  final begin
    $display("sram clock %s %s %s serves=%s run %0d %0d %0d %0d span %0d %0d %0d %0d",
             tb_sram_span::parent($sformatf("%m")), CELL, PIN, SERVES, run[0], run[1], run[2], run[3], span[0], span[1],
             span[2], span[3]);
  end

endmodule

// toggles of one input pin or bus of a macro, sampled once a cycle of the free clock
module tb_sram_toggles #(
  parameter string CELL = "macro",
  parameter string PIN = "pin",
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] last;
  bit               started = 1'b0;
  longint unsigned  run = 0;
  longint unsigned  span = 0;

  always @(posedge fennel_lfe_tb.clk) begin
    int changed;
    changed = started ? $countones(value ^ last) : 0;
    run += changed;
    if (tb_sram_span::counting($realtime))
      span += changed;
    last = value;
    started = 1'b1;
  end

  final begin
    $display("sram toggles %s %s %s width=%0d run %0d span %0d", tb_sram_span::parent($sformatf("%m")), CELL, PIN,
             WIDTH, run, span);
  end

endmodule

// Writes of an accumulator lane whose sum the adder takes back through the hold registers before any read of
// the word, by the size of the pass. All inputs are sampled while clk is low and describe the next edge.
module tb_sram_forwarding #(
  parameter int ADD = 4,
  parameter int DEPTH = 7
) (
  input logic       rst_n,
  input logic       take,
  input logic       first,
  input logic [3:0] size,
  input logic       write,
  input logic       store,
  input logic [4:0] write_address,
  input logic       read,
  input logic [4:0] read_address,
  input logic       add,
  input logic [4:0] add_address,
  input logic       from_read,
  input logic       from_near,
  input logic       from_far
);

  // sizes 4, 7 and 10, then writes that follow no vector
  longint unsigned run_writes [4] = '{0, 0, 0, 0};
  longint unsigned run_forwarded [4] = '{0, 0, 0, 0};
  longint unsigned span_writes [4] = '{0, 0, 0, 0};
  longint unsigned span_forwarded [4] = '{0, 0, 0, 0};
  longint unsigned overwritten = 0;
  longint unsigned mismatches = 0;

  bit       pending [32];
  int       pending_size [32];
  bit       taken [DEPTH];
  bit       taken_first [DEPTH];
  int       taken_size [DEPTH];

  function automatic int size_index(int n);
    return n == 4 ? 0 : (n == 7 ? 1 : (n == 10 ? 2 : 3));
  endfunction

  initial begin
    foreach (pending[i])
      pending[i] = 1'b0;
    foreach (taken[i]) begin
      taken[i] = 1'b0;
      taken_first[i] = 1'b0;
    end
  end

  always @(negedge fennel_lfe_tb.clk) begin
    bit counted;
    bit due;
    int due_size;
    counted = tb_sram_span::counting($realtime);

    // a write is due from the vector taken DEPTH cycles before
    due = taken[DEPTH-1];
    due_size = taken_size[DEPTH-1];
    for (int i = DEPTH - 1; i > 0; i--) begin
      taken[i] = taken[i-1];
      taken_first[i] = taken_first[i-1];
      taken_size[i] = taken_size[i-1];
    end
    taken[0] = rst_n === 1'b1 && take === 1'b1;
    taken_first[0] = first === 1'b1;
    taken_size[0] = int'(size);

    // Every add but a pass's first takes its partial sum from exactly one source. A source signal that the
    // design lost would read as a constant low, so this also guards the connections.
    if (rst_n === 1'b1) begin
      if ((add === 1'b1) != taken[ADD])
        mismatches++;
      if (taken[ADD] && int'(from_read === 1'b1) + int'(from_near === 1'b1) + int'(from_far === 1'b1)
                        != (taken_first[ADD] ? 0 : 1))
        mismatches++;
    end

    // reads and the adder's forwarded sums see the words written at earlier edges
    if (read === 1'b1)
      pending[read_address] = 1'b0;
    if (add === 1'b1 && (from_near === 1'b1 || from_far === 1'b1) && pending[add_address]) begin
      run_forwarded[size_index(pending_size[add_address])]++;
      if (counted)
        span_forwarded[size_index(pending_size[add_address])]++;
      pending[add_address] = 1'b0;
    end

    // The lane resets on its own clock, so a sum can come before the reset does. Every sum is due, and
    // only a stored sum is a write of the register file.
    if (rst_n === 1'b1 && (write === 1'b1) != due)
      mismatches++;
    if (store === 1'b1 && write !== 1'b1)
      mismatches++;
    if (store === 1'b1) begin
      if (pending[write_address])
        overwritten++;
      pending[write_address] = 1'b1;
      pending_size[write_address] = due ? due_size : 0;
      run_writes[size_index(pending_size[write_address])]++;
      if (counted)
        span_writes[size_index(pending_size[write_address])]++;
    end
  end

  final begin
    $write("sram forwarding %s run writes %0d %0d %0d %0d forwarded %0d %0d %0d %0d",
           tb_sram_span::parent($sformatf("%m")), run_writes[0], run_writes[1], run_writes[2], run_writes[3],
           run_forwarded[0], run_forwarded[1], run_forwarded[2], run_forwarded[3]);
    $display(" span writes %0d %0d %0d %0d forwarded %0d %0d %0d %0d overwritten %0d mismatches %0d", span_writes[0],
             span_writes[1], span_writes[2], span_writes[3], span_forwarded[0], span_forwarded[1], span_forwarded[2],
             span_forwarded[3], overwritten, mismatches);
  end

endmodule

module tb_sram_monitor;

  // clock pins
  bind fakeregfile_32x46 tb_sram_clock #(.CELL("fakeregfile_32x46"), .PIN("rclk"), .SERVES("read")) u_rclk_count (
    .clock (rclk),
    .read  (ren_in),
    .write (wen_in)
  );

  bind fakeregfile_32x46 tb_sram_clock #(.CELL("fakeregfile_32x46"), .PIN("wclk"), .SERVES("write")) u_wclk_count (
    .clock (wclk),
    .read  (ren_in),
    .write (wen_in)
  );

  bind fakeram_256x64 tb_sram_clock #(.CELL("fakeram_256x64"), .PIN("clk"), .SERVES("read,write")) u_clk_count (
    .clock (clk),
    .read  (ce_in & ~we_in),
    .write (ce_in & we_in)
  );

  bind fakeram7_128x64 tb_sram_clock #(.CELL("fakeram7_128x64"), .PIN("clk"), .SERVES("read,write")) u_clk_count (
    .clock (clk),
    .read  (ce_in & ~we_in),
    .write (ce_in & we_in)
  );

  // other input pins
  bind fakeregfile_32x46 tb_sram_toggles #(.CELL("fakeregfile_32x46"), .PIN("ren_in"), .WIDTH(1))
    u_ren_toggles (.value(ren_in));
  bind fakeregfile_32x46 tb_sram_toggles #(.CELL("fakeregfile_32x46"), .PIN("raddr_in"), .WIDTH(5))
    u_raddr_toggles (.value(raddr_in));
  bind fakeregfile_32x46 tb_sram_toggles #(.CELL("fakeregfile_32x46"), .PIN("wen_in"), .WIDTH(1))
    u_wen_toggles (.value(wen_in));
  bind fakeregfile_32x46 tb_sram_toggles #(.CELL("fakeregfile_32x46"), .PIN("waddr_in"), .WIDTH(5))
    u_waddr_toggles (.value(waddr_in));
  bind fakeregfile_32x46 tb_sram_toggles #(.CELL("fakeregfile_32x46"), .PIN("wdata_in"), .WIDTH(46))
    u_wdata_toggles (.value(wdata_in));
  bind fakeregfile_32x46 tb_sram_toggles #(.CELL("fakeregfile_32x46"), .PIN("wmask_in"), .WIDTH(46))
    u_wmask_toggles (.value(wmask_in));

  bind fakeram_256x64 tb_sram_toggles #(.CELL("fakeram_256x64"), .PIN("ce_in"), .WIDTH(1))
    u_ce_toggles (.value(ce_in));
  bind fakeram_256x64 tb_sram_toggles #(.CELL("fakeram_256x64"), .PIN("we_in"), .WIDTH(1))
    u_we_toggles (.value(we_in));
  bind fakeram_256x64 tb_sram_toggles #(.CELL("fakeram_256x64"), .PIN("addr_in"), .WIDTH(8))
    u_addr_toggles (.value(addr_in));
  bind fakeram_256x64 tb_sram_toggles #(.CELL("fakeram_256x64"), .PIN("wd_in"), .WIDTH(64))
    u_wd_toggles (.value(wd_in));

  bind fakeram7_128x64 tb_sram_toggles #(.CELL("fakeram7_128x64"), .PIN("ce_in"), .WIDTH(1))
    u_ce_toggles (.value(ce_in));
  bind fakeram7_128x64 tb_sram_toggles #(.CELL("fakeram7_128x64"), .PIN("we_in"), .WIDTH(1))
    u_we_toggles (.value(we_in));
  bind fakeram7_128x64 tb_sram_toggles #(.CELL("fakeram7_128x64"), .PIN("addr_in"), .WIDTH(7))
    u_addr_toggles (.value(addr_in));
  bind fakeram7_128x64 tb_sram_toggles #(.CELL("fakeram7_128x64"), .PIN("wd_in"), .WIDTH(64))
    u_wd_toggles (.value(wd_in));

  // the register file seen from its lane
  bind acc_lane tb_sram_forwarding u_forwarding_count (
    .rst_n         (rst_n),
    .take          (take),
    .first         (vec_first),
    .size          (vec_n),
    .write         (add_valid_3 & ~test_mode),
    .store         (u_rf.we & ~test_mode),
    .write_address (add_addr_3),
    .read          ((read_issue | rd_en) & ~test_mode),
    .read_address  (read_issue ? mul_addr_1 : rd_addr),
    .add           (mul_valid_3),
    .add_address   (mul_addr_3),
    .from_read     (use_read),
    .from_near     (use_hold_1),
    .from_far      (use_hold_2)
  );

  // the models' own enabled-cycle counts, for a cross-check
  final begin
    foreach (fakeregfile_32x46_activity::paths[i])
      $display("sram model %s enabled %0d", fakeregfile_32x46_activity::paths[i],
               fakeregfile_32x46_activity::enabled_cycles[i]);
    foreach (fakeram_256x64_activity::paths[i])
      $display("sram model %s enabled %0d", fakeram_256x64_activity::paths[i],
               fakeram_256x64_activity::enabled_cycles[i]);
    foreach (fakeram7_128x64_activity::paths[i])
      $display("sram model %s enabled %0d", fakeram7_128x64_activity::paths[i],
               fakeram7_128x64_activity::enabled_cycles[i]);
  end

endmodule
