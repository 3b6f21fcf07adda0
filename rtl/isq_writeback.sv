// Writeback registers and broadcast

module isq_writeback
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,

  // East pins
  input  logic [PORTS-1:0] wb_valid,
  input  logic [PORTS*TAG_WIDTH-1:0] wb_tag,
  input  logic [PORTS*DATA_WIDTH-1:0] wb_data,
  input  logic [PORTS-1:0] wb_reserve,

  // W0 registers, broadcast in W1 and read by the operand stages
  output logic [PORTS-1:0] result_valid,
  output tag_t [PORTS-1:0] result_tag,
  output data_t [PORTS-1:0] result_data,
  output logic [PORTS-1:0] reserve,

  // Copies of the W0 valid bits and words, one set for each queue
  output logic [PORTS-1:0][PORTS-1:0] queue_result_valid,
  output word_t [PORTS-1:0][PORTS-1:0] queue_result_word,

  // Bank writes
  output logic [PORTS-1:0] bank_write_enable,
  output word_t [PORTS-1:0] bank_write_address,
  output data_t [PORTS-1:0] bank_write_data
);

  // Capture the east pins
  // Valid and reserve take the reset pin itself, so a writeback or reservation in the first cycle after reset is kept.
  always_ff @(posedge clk) begin
    result_valid <= wb_valid & {PORTS{rst_n_pin}};
    reserve <= wb_reserve & {PORTS{rst_n_pin}};
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      result_tag[p] <= wb_tag[p*TAG_WIDTH +: TAG_WIDTH];
      result_data[p] <= wb_data[p*DATA_WIDTH +: DATA_WIDTH];
    end
  end

  // Capture a copy for each queue
  // Every source of a queue compares against these words, so each queue gets
  // its own flops, which are placed beside it instead of driving all four
  // queues from the east edge.
  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      queue_result_valid[q] <= wb_valid & {PORTS{rst_n_pin}};
      for (int p = 0; p < PORTS; p++) begin
        queue_result_word[q][p] <= wb_tag[p*TAG_WIDTH +: WORD_WIDTH];
      end
    end
  end

  // Write bank p in W1
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      bank_write_enable[p] = result_valid[p];
      bank_write_address[p] = result_tag[p][5:0];
      bank_write_data[p] = result_data[p];
    end
  end

  // Check that each result belongs to its port's bank
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !rst_n_pin) result_valid[p] |-> result_tag[p][7:6] == 2'(p));
  end

endmodule
