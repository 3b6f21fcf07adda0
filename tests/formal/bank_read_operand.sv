// Bank data taken by the operand stage

module bank_read_operand
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  selected_t [PORTS-1:0] selected,
  input  logic [2*PORTS-1:0] read_hit,
  input  data_t [2*PORTS-1:0] read_data,
  input  data_t [PORTS-1:0] bank_read_data,
  input  payload_t [PORTS-1:0] payload_data,
  input  data_t [PORTS-1:0] result_data
);

  logic [PORTS-1:0] cancel;
  logic [PORTS-1:0][SOURCES-1:0] cache_miss;
  logic [PORTS-1:0] kill_valid;
  logic [2*PORTS-1:0] read_enable;
  slot_t [2*PORTS-1:0] read_slot;
  tag_t [2*PORTS-1:0] read_tag;
  logic [PORTS-1:0] bank_read_enable;
  word_t [PORTS-1:0] bank_read_address;
  logic [PORTS-1:0] iss_valid;
  logic [PORTS*TAG_WIDTH-1:0] iss_dst_tag;
  logic [PORTS-1:0] iss_dst_valid;
  logic [PORTS*PAYLOAD_WIDTH-1:0] iss_payload;
  logic [PORTS*DATA_WIDTH-1:0] iss_src0_data;
  logic [PORTS*DATA_WIDTH-1:0] iss_src1_data;
  logic [PORTS-1:0] iss_src0_fwd;
  logic [PORTS-1:0] iss_src1_fwd;

  isq_operand u_operand (
    .clk, .rst_n, .rst_n_pin, .scan_en(1'b0),
    .selected, .cancel, .cache_miss, .kill_valid,
    .read_enable, .read_slot, .read_tag, .read_hit, .read_data,
    .bank_read_enable, .bank_read_address, .bank_read_data,
    .payload_data, .result_data,
    .iss_valid, .iss_dst_tag, .iss_dst_valid, .iss_payload,
    .iss_src0_data, .iss_src1_data, .iss_src0_fwd, .iss_src1_fwd
  );

  // Take the bank reads that every queue is proved to ask for
  // The bad input leaves this out, so that a queue may forget a read.
`ifndef FORGETFUL_QUEUES
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < SOURCES; n++) begin
        if (selected[p].valid && selected[p].source[n].used && !(n == 0 && selected[p].second_read)
            && selected[p].source[n].age == AGE_WRITTEN && !selected[p].source[n].cached) begin
          assume (selected[p].bank_read[n]);
        end
      end
      if (selected[p].first_read) begin
        assume (selected[p].bank_read[0]);
      end
    end
  end
`endif

  // Remember the banks read in the last cycle
  logic [PORTS-1:0] read_before = '0;

  always_ff @(posedge clk) begin
    read_before <= bank_read_enable;
  end

  // Take bank data into an issue or first-operand register only after a read
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < SOURCES; n++) begin
        if (u_operand.x_valid[p] && u_operand.x_bank[p][n]) begin
          assert (read_before[u_operand.x_port[p][n]]);
        end
      end
      if (u_operand.capture_first[p]) begin
        assert (read_before[u_operand.capture_bank[p]]);
      end
    end
  end

endmodule
