// enabled-cycle count and path of every instance, read by the top-level testbench without a path into the design
package fakeregfile_32x46_activity;
  string paths [$];
  longint unsigned enabled_cycles [$];
endpackage

// simulation model of the kit's 32x46 register file, for the project's own runs
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] mem [32];

  // both ports update on their edges, so a read beside a write of the same word sees the old word
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // enabled cycles
  // Each port counts the edges of its own clock, so a cycle with a read and a write counts twice.
  int entry;

  initial begin
    entry = fakeregfile_32x46_activity::paths.size();
    fakeregfile_32x46_activity::paths.push_back($sformatf("%m"));
    fakeregfile_32x46_activity::enabled_cycles.push_back(0);
  end

  always @(posedge rclk) begin
    if (ren_in)
      fakeregfile_32x46_activity::enabled_cycles[entry]++;
  end

  always @(posedge wclk) begin
    if (wen_in)
      fakeregfile_32x46_activity::enabled_cycles[entry]++;
  end

endmodule
