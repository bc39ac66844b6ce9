// ============================================================================
// iloilo_pkg.sv : shared sizes and types of the equalizer
// ============================================================================

package iloilo_pkg;

  // sizing
  localparam int FEEDBACK_TAPS     = 96;
  localparam int WINDOWS           = 4;
  localparam int WINDOW_TAPS       = FEEDBACK_TAPS / WINDOWS;
  localparam int WINDOW_LANES      = 4;
  localparam int WINDOW_SLOTS      = WINDOW_TAPS / WINDOW_LANES;
  localparam int SPAN              = 1024;

  // symbol schedule
  localparam int SLOTS             = 10;
  localparam int LMS_DELAY         = 2;
  localparam int MAIN_TAP_DELAY    = 1;

  // samples and feedforward filter
  localparam int SAMPLE_WIDTH      = 10;
  localparam int FF_TAPS           = 32;
  localparam int FF_LANES          = 4;
  localparam int FF_SLOTS          = FF_TAPS / FF_LANES;
  localparam int FF_HISTORY        = FF_TAPS + 2 * LMS_DELAY;
  localparam int FF_SHIFT          = 7;
  localparam int FF_SUM_WIDTH      = 24;
  localparam int FF_MAIN_TAP       = 2;

  // coefficients and sums
  localparam int COEF_WIDTH        = 16;
  localparam int WORD_WIDTH        = 4 * COEF_WIDTH;
  localparam int PRODUCT_WIDTH     = 19;
  localparam int WINDOW_SUM_WIDTH  = PRODUCT_WIDTH + $clog2(WINDOW_TAPS);
  localparam int Y_WIDTH           = 27;
  localparam int LEVEL_SHIFT       = 11;
  localparam int SOFT_SHIFT        = 8;

  // decisions
  localparam int DECISION_WIDTH    = 3;
  localparam int DELAY_WIDTH       = 10;

  // training estimator
  localparam int SEGMENT_SYMBOLS   = 832;
  localparam int PN_LENGTH         = 511;
  localparam int PN_FIRST_SYMBOL   = 4;
  localparam int CAPTURE_PAIRS     = 1024;
  localparam int LAGS              = 1024;
  localparam int CORR_LANES        = 16;
  localparam int LAG_WIDTH         = 10;
  localparam int MAGNITUDE_WIDTH   = 16;

  // preload images
  localparam int IMAGE_WORDS       = 64;
  localparam int IMAGE_FF_BASE     = 0;
  localparam int IMAGE_FB_BASE     = FF_SLOTS;
  localparam int IMAGE_HEADER      = IMAGE_WORDS - 1;

endpackage
