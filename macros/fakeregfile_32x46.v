// Register file macro fakeregfile_32x46, simulation model

module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0] raddr_in,
  input               ren_in,
  input               rclk,
  input      [4:0] waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in,
  input               wen_in,
  input               wclk
);

  reg [45:0] mem [0:31];

  // read on the rising edge; a write on the same edge is seen from the next read
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // write the bits that the mask selects
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
