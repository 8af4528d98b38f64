// Shared widths, reset values and settings layout
package tiadc_pkg;

  // Branch FIR length, set after trial synthesis
  localparam int FIR_TAPS = 6;

  // Sample and entry formats
  localparam int SAMPLE_W = 12;
  localparam int RAW_W = 13;
  localparam int COUNT_W = 4;
  localparam int ENTRY_W = 2 * RAW_W + COUNT_W + 1;
  localparam int FRAME_RAW_W = 4 * RAW_W;
  localparam logic [RAW_W-1:0] MARKER = 13'h1000;

  // FIFO
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_ADDR_W = 3;
  localparam int FIFO_PTR_W = 4;
  localparam int START_LEVEL = 3;
  localparam int OVERFLOW_LEVEL = 7;

  // Correction arithmetic
  localparam int COEFF_W = 12;
  localparam int BRANCH_W = 21;
  localparam int HORNER_W = 22;
  localparam int DELAY_W = 10;
  localparam int GAIN_W = 16;
  localparam int OFFSET_W = 12;
  localparam int OUT_W = 16;
  localparam logic [GAIN_W-1:0] GAIN_ONE = 16'h8000;

  // Snapshot and statistics
  localparam int SNAP_WORDS = 2048;
  localparam int SNAP_ADDR_W = 11;
  localparam int SNAP_MACROS = 8;
  localparam int STAT_SLOTS = 16;
  localparam int STAT_COUNT = 12;
  localparam int TOTAL_W = 48;

  // Static settings, carried from the register block to the core
  typedef struct packed {
    logic [15:0] irq_enable;
    logic [4:0] delay_shift;
    logic [4:0] gain_shift;
    logic [3:0] blocks_minus1;
    logic [3:0] offset_step_min;
    logic [3:0] offset_step_max;
    logic [3:0] gain_step_min;
    logic [3:0] gain_step_max;
    logic [3:0] delay_step_min;
    logic [3:0] delay_step_max;
    logic snap_hold;
    logic est_enable;
  } settings_t;

  localparam int SETTINGS_W = $bits(settings_t);

  // Event bits, as in the EVENTS register
  localparam int EV_ALIGN_LOST = 0;
  localparam int EV_OVERFLOW = 1;
  localparam int EV_UNDERFLOW = 5;
  localparam int EV_OVR_SEEN = 9;
  localparam int EV_BLOCK_DONE = 13;
  localparam int EV_SNAP_DONE = 14;
  localparam int EV_BLOCK_DISCARD = 15;

endpackage
