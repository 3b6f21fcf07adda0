// Register status table

module isq_status
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Lookups at D1
  input  tag_t [2*LANES-1:0] lookup_tag,
  output logic [2*LANES-1:0] lookup_ready,

  // Set at W1 and clear at D1, one of each per bank
  input  logic [PORTS-1:0] set_valid,
  input  word_t [PORTS-1:0] set_word,
  input  logic [PORTS-1:0] clear_valid,
  input  word_t [PORTS-1:0] clear_word
);

  localparam int WORDS = 1 << WORD_WIDTH;

  logic [PORTS-1:0][WORDS-1:0] ready;

  // Read the bit of each source
  always_comb begin
    for (int s = 0; s < 2 * LANES; s++) begin
      lookup_ready[s] = ready[lookup_tag[s][7:6]][lookup_tag[s][5:0]];
    end
  end

  // Clear on dispatch ahead of a set on writeback
  always_ff @(posedge clk) begin
    for (int b = 0; b < PORTS; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (!rst_n) begin
          ready[b][w] <= 1'b1;
        end else if (clear_valid[b] && clear_word[b] == word_t'(w)) begin
          ready[b][w] <= 1'b0;
        end else if (set_valid[b] && set_word[b] == word_t'(w)) begin
          ready[b][w] <= 1'b1;
        end
      end
    end
  end

endmodule
