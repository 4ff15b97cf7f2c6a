`ifndef CORRELATOR_LAGS
`define CORRELATOR_LAGS 16
`endif

package correlator_pkg;

  // pass geometry
  localparam int PASS_CYCLES = 32;
  localparam int SUB_BLOCKS = 8;
  localparam int WINDOW_WORDS = 256;
  localparam int BEAMS = 4;
  localparam int CELLS = 2;

  // tracking pass placement
  localparam int TRACK_LAG_BASE = 1512;
  localparam int PROMPT_LAG = 6;
  localparam int WINDOW_LEAD = TRACK_LAG_BASE + PROMPT_LAG;
  localparam int PROMPT_BIN = 4;

  // confirmation limits
  localparam int CONFIRM_ROWS = 64;
  localparam int CONFIRM_BASE_MAX = 1440;

  // result records
  localparam int RESULT_FIFO_WORDS = 32;
  localparam logic [3:0] RECORD_SEARCH = 4'd1;
  localparam logic [3:0] RECORD_CONFIRM = 4'd2;
  localparam logic [3:0] RECORD_TRACK = 4'd3;
  localparam logic [3:0] RECORD_PEAKS = 4'd4;
  localparam logic [3:0] RECORD_UPDATE = 4'd5;

  typedef enum logic [1:0] {
    PASS_SEARCH = 2'd0,
    PASS_CONFIRM = 2'd1,
    PASS_TRACK = 2'd2
  } pass_kind_t;

  typedef struct packed {
    pass_kind_t kind;
    logic [1:0] beam;
    logic [2:0] slot;
    logic [10:0] lag_base;
    logic cell_index;
    logic fresh;
    logic signed [7:0] row_offset;
    logic [1:0] replica_index;
    logic search_last;
    logic [31:0] start_cycle;
  } pass_desc_t;

  // register ring
  localparam int FRAME_BYTES = 7;
  localparam logic [1:0] RING_OP_WRITE = 2'd1;
  localparam logic [1:0] RING_OP_READ = 2'd2;
  localparam logic [1:0] RING_STATUS_OK = 2'd0;
  localparam logic [1:0] RING_STATUS_BUSY = 2'd1;
  localparam logic [1:0] RING_STATUS_ERROR = 2'd2;
  localparam logic [1:0] RING_STATUS_BAD = 2'd3;

  // capture window states
  typedef enum logic [1:0] {
    WINDOW_EMPTY = 2'd0,
    WINDOW_FILLING = 2'd1,
    WINDOW_COMPLETE = 2'd2
  } window_state_t;

endpackage
