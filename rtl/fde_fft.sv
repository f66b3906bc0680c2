module fde_fft
  import fde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   in_first,
  input  logic                   in_keep,
  input  logic [11:0]            in0,
  input  logic [11:0]            in1,
  output logic                   out_first,
  output logic [2*FFT_WIDTH-1:0] out0,
  output logic [2*FFT_WIDTH-1:0] out1
);

  localparam int W = FFT_WIDTH;

  // depth of each stage input in enabled edges after the input registers, where a stage of
  // delay D adds D and its output register and a twiddle multiplier adds three (stage 9 is
  // the cross-lane butterfly, after the odd lane's W512 multiplier)
  function automatic int input_depth(int stage);
    int depth;
    depth = 0;
    for (int s = 1; s < stage; s++) begin
      depth = depth + (256 >> s) + 1;
      if (s % 2 == 0) begin
        depth = depth + 3;
      end
    end
    return depth;
  endfunction

  localparam int CROSS_DEPTH = input_depth(9);

  // unit clock
  logic gated_clk;

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable | rst),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // input registers
  logic [11:0] even_chip;
  logic [11:0] odd_chip;

  always_ff @(posedge gated_clk) begin
    even_chip <= in0;
    odd_chip <= in1;
  end

  // stream positions, each loaded on in_first so that it holds the window position of the
  // word at its point of the pipeline
  logic [7:0] butterfly;
  logic [3:0] rotate;
  logic [7:0] input_position;

  for (genvar s = 1; s <= 8; s++) begin : g_stage_control
    localparam int BITS = 9 - s;
    localparam logic [BITS-1:0] START = BITS'(-input_depth(s));

    logic [BITS-1:0] position;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        position <= '0;
      end else if (in_first) begin
        position <= START;
      end else begin
        position <= position + 1'b1;
      end
    end

    assign butterfly[s-1] = position[BITS-1];

    if (s % 2 == 1) begin : g_rotate
      assign rotate[(s-1)/2] = position[BITS-2];
    end
  end

  assign input_position = g_stage_control[1].position;

  // twiddle tables, shared by the lanes and read one edge ahead of the multiplier operands
  logic [2*W-1:0] lane_twiddle [3];
  logic [2*W-1:0] cross_twiddle;

  for (genvar t = 0; t < 4; t++) begin : g_twiddle
    localparam int STAGE = 2 * t + 2;
    localparam int BITS = (STAGE == 8) ? 8 : 10 - STAGE;
    localparam logic [BITS-1:0] START = BITS'(4 - input_depth(STAGE + 1));

    logic [BITS-1:0] position;
    logic [2*W-1:0] value;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        position <= '0;
      end else if (in_first) begin
        position <= START;
      end else begin
        position <= position + 1'b1;
      end
    end

    fde_fft_twiddle #(
      .STAGE(STAGE)
    ) u_table (
      .clk  (gated_clk),
      .index(position),
      .value(value)
    );

    if (STAGE == 8) begin : g_cross
      assign cross_twiddle = value;
    end else begin : g_lane
      assign lane_twiddle[t] = value;
    end
  end

  // delay-line clocks only while a kept window needs them
  // A window's first word reaches stage s on edge input_depth(s) + 1 after in_first. Its delay line is written
  // from the next edge on and read for the last time D + 253 edges after that word. The gate opens two edges
  // early and closes three edges late.
  logic [2:0] line_active;

  for (genvar s = 1; s <= 3; s++) begin : g_line_active
    fde_keep_window #(
      .START(input_depth(s)),
      .LIMIT(input_depth(s) + (256 >> s) + 258)
    ) u_keep (
      .clk       (gated_clk),
      .rst       (rst),
      .kept_first(in_first & in_keep),
      .active    (line_active[s-1])
    );
  end

  // lanes
  logic [2*W-1:0] even_input;
  logic [2*W-1:0] odd_input;
  logic [2*W-1:0] even_output;
  logic [2*W-1:0] odd_output;

  assign even_input = {W'(signed'(even_chip[11:6])), W'(signed'(even_chip[5:0]))};
  assign odd_input = {W'(signed'(odd_chip[11:6])), W'(signed'(odd_chip[5:0]))};

  fde_fft_lane u_lane_even (
    .clk        (gated_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .line_active(line_active),
    .butterfly(butterfly),
    .rotate   (rotate),
    .twiddle  (lane_twiddle),
    .x        (even_input),
    .y        (even_output)
  );

  fde_fft_lane u_lane_odd (
    .clk        (gated_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .line_active(line_active),
    .butterfly(butterfly),
    .rotate   (rotate),
    .twiddle  (lane_twiddle),
    .x        (odd_input),
    .y        (odd_output)
  );

  // W512 twiddle on the odd lane, matching delay on the even lane
  logic signed [W-1:0] odd_product_re;
  logic signed [W-1:0] odd_product_im;
  logic [2*W-1:0] even_aligned [3];

  fde_cmult #(
    .A_WIDTH(W),
    .B_WIDTH(W),
    .OUT_WIDTH(W),
    .SHIFT(W - 2)
  ) u_cross_multiply (
    .clk (gated_clk),
    .a_re(odd_output[2*W-1:W]),
    .a_im(odd_output[W-1:0]),
    .b_re(cross_twiddle[2*W-1:W]),
    .b_im(cross_twiddle[W-1:0]),
    .p_re(odd_product_re),
    .p_im(odd_product_im)
  );

  always_ff @(posedge gated_clk) begin
    even_aligned[0] <= even_output;
    even_aligned[1] <= even_aligned[0];
    even_aligned[2] <= even_aligned[1];
  end

  // cross-lane butterfly
  logic [2*W-1:0] low_bin;
  logic [2*W-1:0] high_bin;

  fde_fft_butterfly #(
    .SCALED(9 > W - 6)
  ) u_cross_butterfly (
    .a         (even_aligned[2]),
    .b         ({odd_product_re, odd_product_im}),
    .rotate    (1'b0),
    .sum       (low_bin),
    .difference(high_bin)
  );

  always_ff @(posedge gated_clk) begin
    out0 <= low_bin;
    out1 <= high_bin;
  end

  // out_first waits for a second window to enter, because the decode before that marks the
  // tail of a window that was never sent
  logic [1:0] windows_entered;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      windows_entered <= '0;
    end else if (in_first && windows_entered != 2'd2) begin
      windows_entered <= windows_entered + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_first <= 1'b0;
    end else begin
      out_first <= windows_entered == 2'd2 && input_position == 8'(CROSS_DEPTH);
    end
  end

endmodule
