// Dispatch, steering and settings

module isq_dispatch
  import isq_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,

  // West pins
  input  logic [LANES-1:0] disp_valid,
  output logic disp_ready,
  input  logic [LANES-1:0] disp_kind,
  input  logic [LANES*TAG_WIDTH-1:0] disp_src0_tag,
  input  logic [LANES*TAG_WIDTH-1:0] disp_src1_tag,
  input  logic [LANES-1:0] disp_src0_valid,
  input  logic [LANES-1:0] disp_src1_valid,
  input  logic [LANES*TAG_WIDTH-1:0] disp_dst_tag,
  input  logic [LANES-1:0] disp_dst_valid,
  input  logic [LANES-1:0] disp_long,
  input  logic [LANES*PAYLOAD_WIDTH-1:0] disp_payload,

  // Queues
  input  logic [PORTS-1:0][COUNT_WIDTH-1:0] occupancy,
  output logic [PORTS-1:0] alloc,
  output entry_t [PORTS-1:0] alloc_entry,
  output payload_t [PORTS-1:0] alloc_payload,
  output settings_t settings,

  // Status and cache lookups, two per lane
  output tag_t [2*LANES-1:0] lookup_tag,
  input  logic [2*LANES-1:0] status_ready,
  input  logic [2*LANES-1:0] cache_hit,
  input  slot_t [2*LANES-1:0] cache_slot,

  // Broadcasts of this cycle
  input  logic [PORTS-1:0] select_valid,
  input  tag_t [PORTS-1:0] select_tag,
  input  logic [PORTS-1:0] kill_valid,
  input  logic [PORTS-1:0] result_valid,
  input  tag_t [PORTS-1:0] result_tag,
  input  logic [PORTS-1:0] inserted,
  input  slot_t [PORTS-1:0] inserted_slot
);

  localparam int HISTORY = 4;

  // Capture the west pins
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_kind;
  tag_t [LANES-1:0][SOURCES-1:0] lane_src_tag;
  logic [LANES-1:0][SOURCES-1:0] lane_src_used;
  tag_t [LANES-1:0] lane_dst_tag;
  logic [LANES-1:0] lane_dst_valid;
  logic [LANES-1:0] lane_long;
  payload_t [LANES-1:0] lane_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= disp_valid & {LANES{disp_ready}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_kind[k] <= disp_kind[k];
      lane_src_tag[k][0] <= disp_src0_tag[k*TAG_WIDTH +: TAG_WIDTH];
      lane_src_tag[k][1] <= disp_src1_tag[k*TAG_WIDTH +: TAG_WIDTH];
      lane_src_used[k][0] <= disp_src0_valid[k];
      lane_src_used[k][1] <= disp_src1_valid[k];
      lane_dst_tag[k] <= disp_dst_tag[k*TAG_WIDTH +: TAG_WIDTH];
      lane_dst_valid[k] <= disp_dst_valid[k];
      lane_long[k] <= disp_long[k];
      lane_payload[k] <= disp_payload[k*PAYLOAD_WIDTH +: PAYLOAD_WIDTH];
    end
  end

  // Offer the next group while every queue has three free entries
  logic room;

  always_comb begin
    room = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      room = room && occupancy[p] <= COUNT_WIDTH'(QUEUE_DEPTH - 3);
    end
  end

  always_ff @(posedge clk) begin
    disp_ready <= rst_n_pin && room;
  end

  // Split the group into ops and packets
  logic [LANES-1:0] lane_op;
  logic [LANES-1:0] lane_packet;

  assign lane_op = lane_valid & ~lane_kind;
  assign lane_packet = lane_valid & lane_kind;

  // Order the ports for ops without a destination
  // ahead[p][q] is set when port q is taken ahead of port p.
  logic [PORTS-1:0][PORTS-1:0] ahead;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (settings.steer_occupancy) begin
          ahead[p][q] = occupancy[q] < occupancy[p] || (occupancy[q] == occupancy[p] && q < p);
        end else begin
          ahead[p][q] = q < p;
        end
      end
    end
  end

  // Steer each op to a port
  logic [LANES-1:0][PORTS-1:0] lane_port;
  logic [PORTS-1:0] taken_by_dst;

  always_comb begin
    logic [PORTS-1:0] taken;
    taken_by_dst = '0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_op[k] && lane_dst_valid[k]) begin
        taken_by_dst[lane_dst_tag[k][7:6]] = 1'b1;
      end
    end
    taken = taken_by_dst;
    for (int k = 0; k < LANES; k++) begin
      lane_port[k] = '0;
      if (lane_op[k] && lane_dst_valid[k]) begin
        lane_port[k][lane_dst_tag[k][7:6]] = 1'b1;
      end else if (lane_op[k]) begin
        for (int p = 0; p < PORTS; p++) begin
          lane_port[k][p] = !taken[p] && !(|(~taken & ahead[p]));
        end
        taken = taken | lane_port[k];
      end
    end
  end

  // Look up every source of every lane
  logic [HISTORY-1:0][PORTS-1:0] history_valid;
  word_t [HISTORY-1:0][PORTS-1:0] history_word;
  source_t [LANES-1:0][SOURCES-1:0] lane_source;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int n = 0; n < SOURCES; n++) begin
        tag_t tag;
        logic [1:0] wake;
        logic in_group;
        logic w1_hit;
        logic select_hit;
        logic [HISTORY-1:0] history_hit;
        tag = lane_src_tag[k][n];
        wake = tag[7:6];
        in_group = 1'b0;
        for (int j = 0; j < k; j++) begin
          in_group = in_group || (lane_op[j] && lane_dst_valid[j] && lane_dst_tag[j] == tag);
        end
        w1_hit = result_valid[wake] && result_tag[wake][5:0] == tag[5:0];
        select_hit = select_valid[wake] && select_tag[wake][5:0] == tag[5:0];
        for (int h = 0; h < HISTORY; h++) begin
          history_hit[h] = history_valid[h][wake] && history_word[h][wake] == tag[5:0];
        end
        history_hit[0] = history_hit[0] && !kill_valid[wake];
        lane_source[k][n].used = lane_src_used[k][n];
        lane_source[k][n].tag = tag;
        lane_source[k][n].age = AGE_WRITTEN;
        lane_source[k][n].cached = 1'b0;
        lane_source[k][n].slot = cache_slot[2*k+n];
        if (!lane_src_used[k][n]) begin
          lane_source[k][n].age = AGE_WRITTEN;
        end else if (in_group) begin
          lane_source[k][n].age = AGE_WAITING;
        end else if (w1_hit) begin
          lane_source[k][n].cached = inserted[wake];
          lane_source[k][n].slot = inserted_slot[wake];
        end else if (select_hit) begin
          lane_source[k][n].age = AGE_FORWARD_1;
        end else if (history_hit[0]) begin
          lane_source[k][n].age = AGE_FORWARD_2;
        end else if (history_hit[1]) begin
          lane_source[k][n].age = AGE_WRITEBACK_X;
        end else if (history_hit[2]) begin
          lane_source[k][n].age = AGE_WRITEBACK_R;
        end else if (history_hit[3]) begin
          lane_source[k][n].age = AGE_WRITTEN;
        end else if (status_ready[2*k+n]) begin
          lane_source[k][n].cached = cache_hit[2*k+n];
        end else begin
          lane_source[k][n].age = AGE_WAITING;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int n = 0; n < SOURCES; n++) begin
        lookup_tag[2*k+n] = lane_src_tag[k][n];
      end
    end
  end

  // Keep four cycles of unkilled selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid[0] <= select_valid;
      history_valid[1] <= history_valid[0] & ~kill_valid;
      history_valid[2] <= history_valid[1];
      history_valid[3] <= history_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      history_word[0][p] <= select_tag[p][5:0];
    end
    history_word[3:1] <= history_word[2:0];
  end

  // Build the entry of each port
  logic [LANES-1:0] lane_same_bank;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_same_bank[k] = lane_src_used[k][0] && lane_src_used[k][1] && lane_src_tag[k][0][7:6] == lane_src_tag[k][1][7:6] && lane_src_tag[k][0] != lane_src_tag[k][1];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      alloc[p] = 1'b0;
      alloc_entry[p] = '0;
      alloc_payload[p] = '0;
      for (int k = 0; k < LANES; k++) begin
        entry_t lane_entry;
        lane_entry.source = lane_source[k];
        lane_entry.dst_tag = lane_dst_tag[k];
        lane_entry.dst_valid = lane_dst_valid[k];
        lane_entry.long_op = lane_long[k];
        lane_entry.same_bank = lane_same_bank[k];
        alloc[p] = alloc[p] || lane_port[k][p];
        alloc_entry[p] = alloc_entry[p] | (lane_port[k][p] ? lane_entry : '0);
        alloc_payload[p] = alloc_payload[p] | (lane_port[k][p] ? lane_payload[k] : '0);
      end
    end
  end

  // Apply configuration packets in lane order
  settings_t settings_next;

  always_comb begin
    settings_next = settings;
    for (int k = 0; k < LANES; k++) begin
      if (lane_packet[k]) begin
        case (lane_payload[k][3:0])
          SETTING_STEERING: settings_next.steer_occupancy = lane_payload[k][4];
          SETTING_PICK: settings_next.pick_oldest = lane_payload[k][4];
          SETTING_INSERTION: settings_next.insertion = lane_payload[k][5:4];
          SETTING_REPLACEMENT: settings_next.replace_fifo = lane_payload[k][4];
          SETTING_HOLDOFF: settings_next.holdoff = lane_payload[k][7:4];
          SETTING_AGEOUT: settings_next.ageout = lane_payload[k][7:4];
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings <= SETTINGS_RESET;
    end else begin
      settings <= settings_next;
    end
  end

  // Check one destination per bank and group
  for (genvar k = 0; k < LANES; k++) begin : g_check
    for (genvar j = 0; j < k; j++) begin : g_earlier
      assert property (@(posedge clk) disable iff (!rst_n || !rst_n_pin) lane_op[j] && lane_op[k] && lane_dst_valid[j] && lane_dst_valid[k] |-> lane_dst_tag[j][7:6] != lane_dst_tag[k][7:6]);
    end
  end

endmodule
