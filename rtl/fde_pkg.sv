package fde_pkg;

  // fft and ifft internal word width, per component
  parameter int FFT_WIDTH = 9;

  // chips as they arrive: 6-bit I above 6-bit Q
  parameter int CHIP_WIDTH = 6;

  // equalized chips in the reorder buffer: 8-bit I above 8-bit Q
  parameter int EQ_CHIP_WIDTH = 8;

  // channel taps: 16-bit I above 16-bit Q
  parameter int TAP_WIDTH = 16;

  // tap read: request in cycle t, tap_read_data in cycle t + TAP_READ_LATENCY
  parameter int TAP_READ_LATENCY = 3;

  // despreader: word_last in cycle t, sb_valid in cycle t + DESPREAD_LATENCY
  parameter int DESPREAD_LATENCY = 8;

  // window tag carried from the block buffer to the reorder buffer
  typedef struct packed {
    logic [1:0] frame;
    logic [7:0] block;
    logic       keep;
    logic [4:0] shift;
  } window_tag_t;

  parameter int FFT_LATENCY = 277;

  parameter int IFFT_LATENCY = 277;

  parameter int EQ_LATENCY = 10;

  // equalized bins are 64 * 2^-COEF_GAIN_SHIFT times the spectrum of the transmitted chips
  parameter int COEF_GAIN_SHIFT = 3;

  // coefficient transform: bits per component
  parameter int COEF_DATA_WIDTH = 15;

  // core cycles from the crossing fifo output of a symbol's last pair to its first word at the despreader,
  // the slowest steady-state ready time of a symbol (chain latency + 379) plus 160 cycles of margin
  parameter int RELEASE_DELAY = FFT_LATENCY + EQ_LATENCY + IFFT_LATENCY + 539;

endpackage
