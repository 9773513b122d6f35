// GPU read-return bus and sideband registered once on their way across the block
module gpu_feedthrough (
  input  logic         clk,
  input  logic [255:0] gpu_rd_in,
  input  logic [31:0]  gpu_sb_in,
  output logic [255:0] gpu_rd_out,
  output logic [31:0]  gpu_sb_out
);

  // No reset, so a reset of this slice never interrupts the bus passing through.
  always_ff @(posedge clk) begin
    gpu_rd_out <= gpu_rd_in;
    gpu_sb_out <= gpu_sb_in;
  end

endmodule
