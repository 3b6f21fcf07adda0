// Operand read and issue registers

module isq_operand
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic scan_en,

  // Selected ops in R
  input  selected_t [PORTS-1:0] selected,
  output logic [PORTS-1:0] cancel,
  output logic [PORTS-1:0][SOURCES-1:0] cache_miss,
  output logic [PORTS-1:0] kill_valid,

  // Cache reads
  output logic [2*PORTS-1:0] read_enable,
  output slot_t [2*PORTS-1:0] read_slot,
  output tag_t [2*PORTS-1:0] read_tag,
  input  logic [2*PORTS-1:0] read_hit,
  input  data_t [2*PORTS-1:0] read_data,

  // Bank reads
  output logic [PORTS-1:0] bank_read_enable,
  output word_t [PORTS-1:0] bank_read_address,
  input  data_t [PORTS-1:0] bank_read_data,

  // Payload and W0 registers in X
  input  payload_t [PORTS-1:0] payload_data,
  input  data_t [PORTS-1:0] result_data,

  // East pins
  output logic [PORTS-1:0] iss_valid,
  output logic [PORTS*TAG_WIDTH-1:0] iss_dst_tag,
  output logic [PORTS-1:0] iss_dst_valid,
  output logic [PORTS*PAYLOAD_WIDTH-1:0] iss_payload,
  output logic [PORTS*DATA_WIDTH-1:0] iss_src0_data,
  output logic [PORTS*DATA_WIDTH-1:0] iss_src1_data,
  output logic [PORTS-1:0] iss_src0_fwd,
  output logic [PORTS-1:0] iss_src1_fwd
);

  // Register the kills of each port
  logic [PORTS-1:0] previous_kill_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_kill_valid <= '0;
    end else begin
      previous_kill_valid <= kill_valid;
    end
  end

  // Read cached sources by slot
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < SOURCES; n++) begin
        read_enable[2*p+n] = selected[p].valid && selected[p].source[n].used && selected[p].source[n].age == AGE_WRITTEN && selected[p].source[n].cached;
        read_slot[2*p+n] = selected[p].source[n].slot;
        read_tag[2*p+n] = selected[p].source[n].tag;
      end
    end
  end

  // Decide cancellation and the operand path
  // A source at age 1 was woken by the op that its wake port kills now, so the kill needs no tag compare.
  logic [PORTS-1:0][SOURCES-1:0] use_forward;
  logic [PORTS-1:0][SOURCES-1:0] use_result;
  logic [PORTS-1:0][SOURCES-1:0] use_early;
  logic [PORTS-1:0][SOURCES-1:0] use_bank;
  logic [PORTS-1:0][SOURCES-1:0] load_early;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [SOURCES-1:0] kill_hit;
      for (int n = 0; n < SOURCES; n++) begin
        logic used;
        age_t age;
        logic cached;
        logic [1:0] wake;
        logic held_first;
        used = selected[p].source[n].used;
        age = selected[p].source[n].age;
        cached = selected[p].source[n].cached;
        wake = selected[p].source[n].tag[7:6];
        held_first = n == 0 && selected[p].second_read;
        cache_miss[p][n] = read_enable[2*p+n] && !read_hit[2*p+n];
        kill_hit[n] = selected[p].valid && used && age == AGE_FORWARD_1 && previous_kill_valid[wake];
        use_forward[p][n] = used && (age == AGE_FORWARD_1 || age == AGE_FORWARD_2);
        use_result[p][n] = used && age == AGE_WRITEBACK_X;
        load_early[p][n] = used && !held_first && (age == AGE_WRITEBACK_R || (age == AGE_WRITTEN && cached));
        use_early[p][n] = load_early[p][n] || held_first;
        use_bank[p][n] = used && !held_first && age == AGE_WRITTEN && !cached;
      end
      cancel[p] = (|cache_miss[p]) || (|kill_hit);
      kill_valid[p] = cancel[p] && selected[p].dst_valid && !selected[p].long_op;
    end
  end

  // Drive the bank read addresses
  always_comb begin
    for (int b = 0; b < PORTS; b++) begin
      logic [2*PORTS-1:0] reader;
      logic [WORD_WIDTH-1:0][2*PORTS-1:0] word_bits;
      for (int p = 0; p < PORTS; p++) begin
        for (int n = 0; n < SOURCES; n++) begin
          reader[2*p+n] = (selected[p].valid || selected[p].first_read) && selected[p].bank_read[n] && selected[p].source[n].tag[7:6] == 2'(b);
          for (int w = 0; w < WORD_WIDTH; w++) begin
            word_bits[w][2*p+n] = selected[p].source[n].tag[w];
          end
        end
      end
      bank_read_enable[b] = |reader;
      for (int w = 0; w < WORD_WIDTH; w++) begin
        bank_read_address[b][w] = |(reader & word_bits[w]);
      end
    end
  end

  // Hold cached and late writeback operands for X
  // The first read of a same-bank pair is captured here too and kept until its op issues.
  logic [PORTS-1:0] capture_first;
  logic [PORTS-1:0][1:0] capture_bank;
  data_t [PORTS-1:0][SOURCES-1:0] early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_first <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        capture_first[p] <= selected[p].first_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      capture_bank[p] <= selected[p].source[0].tag[7:6];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_early
    for (genvar n = 0; n < SOURCES; n++) begin : g_source
      logic early_clk;
      logic capture;
      data_t early_q;

      assign capture = n == 0 && capture_first[p];

      isq_clock_gate u_early_gate (
        .clk(clk),
        .enable((selected[p].valid && load_early[p][n]) || capture),
        .scan_en(scan_en),
        .gated_clk(early_clk)
      );

      always_ff @(posedge early_clk) begin
        if (capture) begin
          early_q <= bank_read_data[capture_bank[p]];
        end else if (selected[p].source[n].age == AGE_WRITEBACK_R) begin
          early_q <= result_data[selected[p].source[n].tag[7:6]];
        end else begin
          early_q <= read_data[2*p+n];
        end
      end

      assign early[p][n] = early_q;
    end
  end

  // Register the X stage
  logic [PORTS-1:0] x_valid;
  tag_t [PORTS-1:0] x_dst_tag;
  logic [PORTS-1:0] x_dst_valid;
  logic [PORTS-1:0][SOURCES-1:0] x_forward;
  logic [PORTS-1:0][SOURCES-1:0] x_result;
  logic [PORTS-1:0][SOURCES-1:0] x_early;
  logic [PORTS-1:0][SOURCES-1:0] x_bank;
  logic [PORTS-1:0][SOURCES-1:0] x_second;
  logic [PORTS-1:0][SOURCES-1:0][1:0] x_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        x_valid[p] <= selected[p].valid && !cancel[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      x_dst_tag[p] <= selected[p].dst_tag;
      x_dst_valid[p] <= selected[p].dst_valid;
      for (int n = 0; n < SOURCES; n++) begin
        x_forward[p][n] <= use_forward[p][n];
        x_result[p][n] <= use_result[p][n];
        x_early[p][n] <= use_early[p][n];
        x_bank[p][n] <= use_bank[p][n];
        x_second[p][n] <= selected[p].source[n].age == AGE_FORWARD_2;
        x_port[p][n] <= selected[p].source[n].tag[7:6];
      end
    end
  end

  // Select each operand
  data_t [PORTS-1:0][SOURCES-1:0] operand;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < SOURCES; n++) begin
        data_t bypass_code;
        bypass_code = {61'd0, x_second[p][n], x_port[p][n]};
        operand[p][n] = (x_forward[p][n] ? bypass_code : '0)
                      | (x_result[p][n] ? result_data[x_port[p][n]] : '0)
                      | (x_early[p][n] ? early[p][n] : '0)
                      | (x_bank[p][n] ? bank_read_data[x_port[p][n]] : '0);
      end
    end
  end

  // Load the issue registers only when an op issues
  always_ff @(posedge clk) begin
    iss_valid <= x_valid & {PORTS{rst_n_pin}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_dst_valid <= '0;
      iss_src0_fwd <= '0;
      iss_src1_fwd <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (x_valid[p]) begin
          iss_dst_valid[p] <= x_dst_valid[p];
          iss_src0_fwd[p] <= x_forward[p][0];
          iss_src1_fwd[p] <= x_forward[p][1];
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_issue
    logic issue_clk;
    tag_t dst_tag_q;
    payload_t payload_q;
    data_t src0_q;
    data_t src1_q;

    isq_clock_gate u_issue_gate (
      .clk(clk),
      .enable(x_valid[p]),
      .scan_en(scan_en),
      .gated_clk(issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      dst_tag_q <= x_dst_tag[p];
      payload_q <= payload_data[p];
      src0_q <= operand[p][0];
      src1_q <= operand[p][1];
    end

    assign iss_dst_tag[p*TAG_WIDTH +: TAG_WIDTH] = dst_tag_q;
    assign iss_payload[p*PAYLOAD_WIDTH +: PAYLOAD_WIDTH] = payload_q;
    assign iss_src0_data[p*DATA_WIDTH +: DATA_WIDTH] = src0_q;
    assign iss_src1_data[p*DATA_WIDTH +: DATA_WIDTH] = src1_q;
  end

endmodule
