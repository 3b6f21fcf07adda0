// Main file bank

module isq_bank_ram
  import isq_pkg::*;
(
  input  logic clk,
  input  logic read_enable,
  input  word_t read_address,
  output data_t read_data,
  input  logic write_enable,
  input  word_t write_address,
  input  data_t write_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rclk(clk),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({DATA_WIDTH{1'b1}}),
    .wen_in(write_enable),
    .wclk(clk)
  );

endmodule
