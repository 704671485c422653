// Timing recovery bank constants

package trb_pkg;

  // correlator size
  localparam int LAGS = 8;
  localparam int ACQ_PASSES = 14;
  localparam int WINDOW = 256;
  localparam int PERIOD = 4096;

  // derived sums
  localparam int TRACK_LENGTH = WINDOW - LAGS / 2;
  localparam int ACQ_LENGTH = WINDOW - ACQ_PASSES * LAGS / 2;
  localparam int ACQ_STEP = ACQ_PASSES * LAGS / 2;

  // field widths
  localparam int LAG_W = 9;
  localparam int FRAC_W = 7;
  localparam int PEAK_W = 16;
  localparam int LENGTH_W = 8;
  localparam int PHASE_W = 8;
  localparam int INDEX_W = 12;
  localparam int ACC_W = 17;
  localparam int SEED_W = 10;

  // configuration addresses
  localparam logic [7:0] REG_ENABLE = 8'h00;
  localparam logic [7:0] REG_ACQ_START = 8'h01;
  localparam logic [7:0] REG_DESKEW = 8'h02;
  localparam logic [7:0] REG_STATIC_OFFSET = 8'h03;
  localparam logic [7:0] REG_SEED = 8'h04;
  localparam logic [7:0] REG_LOOP_GAIN = 8'h10;
  localparam logic [7:0] REG_TUNE_BASE = 8'h11;
  localparam logic [7:0] REG_ACQ_THRESHOLD = 8'h12;
  localparam logic [7:0] REG_TRK_THRESHOLD = 8'h13;
  localparam logic [7:0] REG_SEQUENCE = 8'h14;

  // reset values
  localparam logic [9:0] SEED_X_RESET = 10'h155;
  localparam logic [9:0] SEED_Y_RESET = 10'h2aa;
  localparam logic [7:0] PHASE_RESET = 8'd128;
  localparam logic [10:0] LOOP_GAIN_RESET = 11'h402;
  localparam logic [23:0] TUNE_BASE_RESET = 24'h800000;
  localparam logic [15:0] ACQ_THRESHOLD_RESET = 16'd512;
  localparam logic [15:0] TRK_THRESHOLD_RESET = 16'd256;
  localparam logic [7:0] SEQUENCE_RESET = 8'h32;

  // subcarrier states
  localparam logic [1:0] ST_ACQUIRE = 2'd0;
  localparam logic [1:0] ST_CONFIRM = 2'd1;
  localparam logic [1:0] ST_TRACK = 2'd2;
  localparam logic [1:0] ST_IDLE = 2'd3;

endpackage
