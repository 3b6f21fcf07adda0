// Issue scheduler types

package isq_pkg;

  localparam int PORTS = 4;
  localparam int LANES = 4;
  localparam int SOURCES = 2;
  localparam int TAG_WIDTH = 8;
  localparam int WORD_WIDTH = 6;
  localparam int DATA_WIDTH = 64;
  localparam int PAYLOAD_WIDTH = 92;
  localparam int PAYLOAD_HALF = 46;
  localparam int SLOTS = 16;
  localparam int SLOT_WIDTH = 4;
  localparam int INDEX_WIDTH = 5;
  localparam int COUNT_WIDTH = 6;

  typedef logic [TAG_WIDTH-1:0] tag_t;
  typedef logic [WORD_WIDTH-1:0] word_t;
  typedef logic [SLOT_WIDTH-1:0] slot_t;
  typedef logic [2:0] age_t;
  typedef logic [DATA_WIDTH-1:0] data_t;
  typedef logic [PAYLOAD_WIDTH-1:0] payload_t;

  // Age counts
  // Age 0 marks a source that still waits for its producer.
  localparam age_t AGE_WAITING = 3'd0;
  localparam age_t AGE_FORWARD_1 = 3'd1;
  localparam age_t AGE_FORWARD_2 = 3'd2;
  localparam age_t AGE_WRITEBACK_X = 3'd3;
  localparam age_t AGE_WRITEBACK_R = 3'd4;
  localparam age_t AGE_WRITTEN = 3'd5;

  // Setting register numbers
  localparam logic [3:0] SETTING_STEERING = 4'd0;
  localparam logic [3:0] SETTING_PICK = 4'd1;
  localparam logic [3:0] SETTING_INSERTION = 4'd2;
  localparam logic [3:0] SETTING_REPLACEMENT = 4'd3;
  localparam logic [3:0] SETTING_HOLDOFF = 4'd4;
  localparam logic [3:0] SETTING_AGEOUT = 4'd5;

  // Insertion policies
  localparam logic [1:0] INSERT_ALL = 2'd0;
  localparam logic [1:0] INSERT_WAITING = 2'd2;

  // Source of a queue entry
  typedef struct packed {
    logic used;
    tag_t tag;
    age_t age;
    logic cached;
    slot_t slot;
  } source_t;

  // Entry written at D1
  typedef struct packed {
    source_t [SOURCES-1:0] source;
    tag_t dst_tag;
    logic dst_valid;
    logic long_op;
    logic same_bank;
  } entry_t;

  // Configuration settings
  typedef struct packed {
    logic steer_occupancy;
    logic pick_oldest;
    logic [1:0] insertion;
    logic replace_fifo;
    logic [3:0] holdoff;
    logic [3:0] ageout;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    steer_occupancy: 1'b0,
    pick_oldest: 1'b0,
    insertion: INSERT_ALL,
    replace_fifo: 1'b0,
    holdoff: 4'd2,
    ageout: 4'd8
  };

  // Selected op at the start of R
  typedef struct packed {
    logic valid;
    logic first_read;
    logic second_read;
    logic [INDEX_WIDTH-1:0] index;
    tag_t dst_tag;
    logic dst_valid;
    logic long_op;
    source_t [SOURCES-1:0] source;
    logic [SOURCES-1:0] bank_read;
  } selected_t;

endpackage
