module fde_despread
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        word_last,
  input  logic        emit,
  input  logic        mark_start,
  input  logic        mark_end,
  input  logic        abort,
  output logic [7:0]  sb_soft,
  output logic        sb_valid,
  output logic        sb_frame_start,
  output logic        sb_frame_end,
  output logic        saturation_event
);

  localparam int CHIP = EQ_CHIP_WIDTH;
  localparam int TERM = CHIP + 1;
  localparam int SYMBOL = CHIP + 6;

  // Ga32 chips, bit i set where chip i is -1
  localparam logic [31:0] GA32_NEGATIVE = 32'hAF6C_63A0;

  // input registers
  logic        in_valid;
  logic        in_last;
  logic        in_emit;
  logic        in_start;
  logic        in_end;
  logic        in_abort;
  logic [31:0] in_word;
  logic [3:0]  word_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_valid <= word_valid;
      in_last <= word_valid & word_last;
      in_abort <= abort;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= word;
    in_emit <= emit;
    in_start <= mark_start;
    in_end <= mark_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= '0;
    end else if (in_valid) begin
      word_index <= in_last ? '0 : word_index + 4'd1;
    end
  end

  // chip pair term
  // Turning chip 2w by j^-2w and chip 2w+1 by j^-(2w+1) makes word w add
  // s * (I0 + g * Q1, Q0 - g * I1), with g the product of its two Ga32 chips and s = +-1.
  logic signed [CHIP-1:0] even_re;
  logic signed [CHIP-1:0] even_im;
  logic signed [CHIP-1:0] odd_re;
  logic signed [CHIP-1:0] odd_im;
  logic                   even_negative;
  logic                   same_sign;

  assign even_re = in_word[15:8];
  assign even_im = in_word[7:0];
  assign odd_re = in_word[31:24];
  assign odd_im = in_word[23:16];
  assign even_negative = GA32_NEGATIVE[{word_index, 1'b0}];
  assign same_sign = GA32_NEGATIVE[{word_index, 1'b0}] == GA32_NEGATIVE[{word_index, 1'b1}];

  logic signed [TERM-1:0] term_re;
  logic signed [TERM-1:0] term_im;
  logic                   term_negate;
  logic                   term_first;
  logic                   term_valid;
  logic                   term_last;
  logic                   term_abort;
  logic [2:0]             term_marks;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
      term_abort <= 1'b0;
    end else begin
      term_valid <= in_valid;
      term_last <= in_last;
      term_abort <= in_abort;
    end
  end

  always_ff @(posedge clk) begin
    term_re <= same_sign ? TERM'(even_re) + TERM'(odd_im) : TERM'(even_re) - TERM'(odd_im);
    term_im <= same_sign ? TERM'(even_im) - TERM'(odd_re) : TERM'(even_im) + TERM'(odd_re);
    term_negate <= even_negative ^ word_index[0];
    term_first <= word_index == 4'd0;
    term_marks <= {in_emit, in_start, in_end};
  end

  // symbol sum
  logic signed [SYMBOL-1:0] symbol_re;
  logic signed [SYMBOL-1:0] symbol_im;
  logic signed [SYMBOL-1:0] base_re;
  logic signed [SYMBOL-1:0] base_im;
  logic                     symbol_done;
  logic                     symbol_abort;
  logic [2:0]               symbol_marks;

  assign base_re = term_first ? '0 : symbol_re;
  assign base_im = term_first ? '0 : symbol_im;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      symbol_re <= term_negate ? base_re - SYMBOL'(term_re) : base_re + SYMBOL'(term_re);
      symbol_im <= term_negate ? base_im - SYMBOL'(term_im) : base_im + SYMBOL'(term_im);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_done <= 1'b0;
      symbol_abort <= 1'b0;
    end else begin
      symbol_done <= term_valid & term_last;
      symbol_abort <= term_abort;
    end
  end

  always_ff @(posedge clk) begin
    symbol_marks <= term_marks;
  end

  // differential detection
  fde_despread_detect #(.WIDTH(SYMBOL)) u_detect (
    .clk              (clk),
    .rst              (rst),
    .symbol_done      (symbol_done),
    .symbol_re        (symbol_re),
    .symbol_im        (symbol_im),
    .emit             (symbol_marks[2]),
    .mark_start       (symbol_marks[1]),
    .mark_end         (symbol_marks[0]),
    .abort            (symbol_abort),
    .sb_soft          (sb_soft),
    .sb_valid         (sb_valid),
    .sb_frame_start   (sb_frame_start),
    .sb_frame_end     (sb_frame_end),
    .saturation_event (saturation_event)
  );

endmodule
