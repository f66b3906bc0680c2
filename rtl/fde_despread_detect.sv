module fde_despread_detect #(
  parameter int WIDTH = 14
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             symbol_done,
  input  logic [WIDTH-1:0] symbol_re,
  input  logic [WIDTH-1:0] symbol_im,
  input  logic             emit,
  input  logic             mark_start,
  input  logic             mark_end,
  input  logic             abort,
  output logic [7:0]       sb_soft,
  output logic             sb_valid,
  output logic             sb_frame_start,
  output logic             sb_frame_end,
  output logic             saturation_event
);

  localparam int LOW = 7;
  localparam int PARTIAL = WIDTH + LOW + 1;
  localparam int TOTAL = 2 * WIDTH + 1;
  localparam int SHIFT = 16;
  localparam int SHIFTED = TOTAL - SHIFT;

  // control, one slot per stage: valid, start, end, abort
  logic [3:0] control_operand;
  logic [3:0] control_product;
  logic [3:0] control_partial;
  logic [3:0] control_total;
  logic       emitted;

  assign emitted = symbol_done & emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_operand <= '0;
      control_product <= '0;
      control_partial <= '0;
      control_total <= '0;
    end else begin
      control_operand <= {emitted, emitted & mark_start, emitted & mark_end, abort};
      control_product <= control_operand;
      control_partial <= control_product;
      control_total <= control_partial;
    end
  end

  // operands: this symbol and the previous one
  logic signed [WIDTH-1:0] now_re;
  logic signed [WIDTH-1:0] now_im;
  logic signed [WIDTH-1:0] previous_re;
  logic signed [WIDTH-1:0] previous_im;
  logic signed [WIDTH-1:0] stored_re;
  logic signed [WIDTH-1:0] stored_im;

  always_ff @(posedge clk) begin
    if (symbol_done) begin
      now_re <= symbol_re;
      now_im <= symbol_im;
      previous_re <= stored_re;
      previous_im <= stored_im;
      stored_re <= symbol_re;
      stored_im <= symbol_im;
    end
  end

  // partial products: the previous symbol is split at bit 7 to keep each multiply near 14x7
  logic signed [PARTIAL-1:0] product_re_high;
  logic signed [PARTIAL-1:0] product_re_low;
  logic signed [PARTIAL-1:0] product_im_high;
  logic signed [PARTIAL-1:0] product_im_low;

  always_ff @(posedge clk) begin
    product_re_high <= PARTIAL'(now_re * $signed(previous_re[WIDTH-1:LOW]));
    product_re_low <= PARTIAL'(now_re * $signed({1'b0, previous_re[LOW-1:0]}));
    product_im_high <= PARTIAL'(now_im * $signed(previous_im[WIDTH-1:LOW]));
    product_im_low <= PARTIAL'(now_im * $signed({1'b0, previous_im[LOW-1:0]}));
  end

  // sums of the real part
  logic signed [PARTIAL:0] partial_high;
  logic signed [PARTIAL:0] partial_low;

  always_ff @(posedge clk) begin
    partial_high <= (PARTIAL+1)'(product_re_high) + (PARTIAL+1)'(product_im_high);
    partial_low <= (PARTIAL+1)'(product_re_low) + (PARTIAL+1)'(product_im_low);
  end

  logic signed [SHIFTED-1:0] shifted;

  always_ff @(posedge clk) begin
    shifted <= SHIFTED'(((TOTAL'(partial_high) <<< LOW) + TOTAL'(partial_low)) >>> SHIFT);
  end

  // floor shift and symmetric saturation
  // -128 is clipped too, so that the soft bits are symmetric about zero and 0x80 never leaves.
  logic clipped;

  assign clipped = shifted > SHIFTED'(127) || shifted < -SHIFTED'(127);

  always_ff @(posedge clk) begin
    if (clipped) begin
      sb_soft <= shifted[SHIFTED-1] ? 8'h81 : 8'h7f;
    end else begin
      sb_soft <= shifted[7:0];
    end
  end

  // east port markers
  always_ff @(posedge clk) begin
    if (rst) begin
      sb_valid <= 1'b0;
      sb_frame_start <= 1'b0;
      sb_frame_end <= 1'b0;
      saturation_event <= 1'b0;
    end else begin
      sb_valid <= control_total[3];
      sb_frame_start <= control_total[2];
      sb_frame_end <= control_total[1] | control_total[0];
      saturation_event <= control_total[3] & clipped;
    end
  end

endmodule
