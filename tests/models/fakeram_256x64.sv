// enabled-cycle count and path of every instance, read by the top-level testbench without a path into the design
package fakeram_256x64_activity;
  string paths [$];
  longint unsigned enabled_cycles [$];
endpackage

// simulation model of the kit's 256x64 macro, in which a write replaces the word where the kit's model ORs it in
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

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
    entry = fakeram_256x64_activity::paths.size();
    fakeram_256x64_activity::paths.push_back($sformatf("%m"));
    fakeram_256x64_activity::enabled_cycles.push_back(0);
  end

  always @(posedge clk) begin
    if (ce_in)
      fakeram_256x64_activity::enabled_cycles[entry]++;
  end

endmodule
