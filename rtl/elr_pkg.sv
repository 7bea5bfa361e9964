// Sizes and shared types of the eLoran receiver.
package elr_pkg;

  // MAIN SIZES
  localparam int LANES = 16;
  localparam int STATIONS = 8;
  localparam int OFFSETS = 96;
  localparam int WINDOW = 256;
  localparam int TAPS = 256;
  localparam int NOTCH_SECTIONS = 4;
  localparam int INTERFERERS = 2;

  // DERIVED SIZES
  localparam int OFFSET_GROUPS = OFFSETS / LANES;
  localparam int CENTRE_OFFSET = 48;
  localparam int REPLICA_SPAN = 2048;  // samples, eight per replica entry
  localparam int CARRIER_PERIOD = 50;  // samples per 100 kHz cycle
  localparam int RECORD_BITS = 96;
  localparam int FIFO_DEPTH = 8;
  localparam int SCAN_CHAINS = 16;

  // WORD WIDTHS
  localparam int SAMPLE_BITS = 16;
  localparam int SUM_BITS = 32;
  localparam int SCALED_BITS = 24;
  localparam int TAP_BITS = 16;
  localparam int ACC_BITS = 40;
  localparam int TB_INT_BITS = 19;
  localparam int TB_FRAC_BITS = 32;

  // SETTINGS TAKEN AT A COMMIT
  typedef struct packed {
    logic [18:0] gri;
    logic [18:0] spacing;
    logic [7:0]  code_a;
    logic [7:0]  code_b;
    logic        parity;
    logic [12:0] depth;
    logic [31:0] rate;
    logic [18:0] start;
    logic [4:0]  scale;
    logic [4:0]  kp;
    logic [4:0]  ki;
    logic [4:0]  kpe;
    logic [4:0]  kie;
    logic [4:0]  err_shift;
  } station_settings_t;

  typedef struct packed {
    logic        enable;
    logic        subtract;
    logic        ninth;
    logic        parity;
    logic [18:0] gri;
    logic [18:0] spacing;
    logic [8:0]  code_a;
    logic [8:0]  code_b;
    logic [31:0] rate;
    logic [18:0] start;
  } interferer_settings_t;

  // STATION STATES
  typedef enum logic [2:0] {
    STATION_DISABLED = 3'd0,
    STATION_WAITING  = 3'd1,
    STATION_STACKING = 3'd2,
    STATION_PENDING  = 3'd3,
    STATION_UPDATING = 3'd4
  } station_state_t;

endpackage
