// enabled-cycle count and path of every instance, read by the top-level testbench without a path into the design
package fakeram7_128x64_activity;
  string paths [$];
  longint unsigned enabled_cycles [$];
endpackage

// simulation model of the kit's 128x64 macro, for the project's own runs
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];

  // a read in the cycle of a write returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // enabled cycles
  int entry;

  initial begin
    entry = fakeram7_128x64_activity::paths.size();
    fakeram7_128x64_activity::paths.push_back($sformatf("%m"));
    fakeram7_128x64_activity::enabled_cycles.push_back(0);
  end

  always @(posedge clk) begin
    if (ce_in)
      fakeram7_128x64_activity::enabled_cycles[entry]++;
  end

endmodule
