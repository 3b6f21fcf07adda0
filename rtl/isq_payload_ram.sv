// Payload half of one queue

module isq_payload_ram
  import isq_pkg::*;
(
  input  logic clk,
  input  logic read_enable,
  input  logic [INDEX_WIDTH-1:0] read_address,
  output logic [PAYLOAD_HALF-1:0] read_data,
  input  logic write_enable,
  input  logic [INDEX_WIDTH-1:0] write_address,
  input  logic [PAYLOAD_HALF-1:0] write_data
);

  fakeregfile_32x46 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rclk(clk),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({PAYLOAD_HALF{1'b1}}),
    .wen_in(write_enable),
    .wclk(clk)
  );

endmodule
