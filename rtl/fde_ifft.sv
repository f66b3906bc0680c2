module fde_ifft (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                enable,
  input  logic                                in_first,
  input  logic                                in_keep,
  input  logic [2*fde_pkg::FFT_WIDTH-1:0]     in0,
  input  logic [2*fde_pkg::FFT_WIDTH-1:0]     in1,
  output logic [2*fde_pkg::FFT_WIDTH-1:0]     out0,
  output logic [2*fde_pkg::FFT_WIDTH-1:0]     out1,
  output logic                                out_first
);

  localparam int WIDTH = fde_pkg::FFT_WIDTH;
  localparam int SAMPLE_WIDTH = 2 * WIDTH;

  // steps from the input register to the input register of lane stage s (1..8)
  function automatic int stage_input(int stage);
    int steps;
    steps = 4;
    for (int s = 1; s < stage; s++) begin
      steps += 1 + (1 << (s - 1));
      if (s % 2 == 0) begin
        steps += 3;
      end
    end
    return steps;
  endfunction

  // steps from the input register to the output register of stage 2, 4 or 6
  function automatic int pair_output(int pair);
    return stage_input(2 * pair) + 1 + (1 << (2 * pair - 1));
  endfunction

  localparam int OUTPUT_STEPS = stage_input(8) + 1 + 128;

  // in_first at the port in step t0 is in the input register in step t0 + 1
  localparam int LATENCY = OUTPUT_STEPS + 1;

  function automatic logic [7:0] bit_reverse(logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7-i];
    end
    return result;
  endfunction

  // W512 exponent of the twiddle after stage 2 * pair
  function automatic logic [8:0] pair_exponent(int pair, logic [7:0] position);
    logic [7:0] reversed;
    logic [7:0] rest;
    logic [1:0] select;
    reversed = bit_reverse(position);
    rest = reversed & 8'((1 << (8 - 2 * pair)) - 1);
    select = position[2*pair-2 +: 2];
    return (9'(rest) * 9'(select)) << (2 * pair - 1);
  endfunction

  // unit clock
  logic gated_clk;

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable | rst),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // input registers and window position
  logic [SAMPLE_WIDTH-1:0] in0_q;
  logic [SAMPLE_WIDTH-1:0] in1_q;
  logic [7:0] index_q;
  logic started_q;
  logic armed_q;

  always_ff @(posedge gated_clk) begin
    in0_q <= in0;
    in1_q <= in1;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      index_q <= '0;
    end else if (in_first) begin
      index_q <= '0;
    end else begin
      index_q <= index_q + 1'b1;
    end
  end

  // out_first waits for the first window to reach the output
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      started_q <= 1'b0;
      armed_q <= 1'b0;
      out_first <= 1'b0;
    end else begin
      started_q <= started_q | in_first;
      armed_q <= armed_q | (started_q & (index_q == 8'hff));
      out_first <= armed_q & (index_q == 8'(LATENCY - 2));
    end
  end

  // stage controls, registered one step ahead
  logic [7:0] stage_position [8];
  logic [7:0] phase_q;
  logic [3:0] rotate_q;

  for (genvar s = 0; s < 8; s++) begin : g_stage_position
    assign stage_position[s] = index_q + 8'(1 - stage_input(s + 1));
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase_q <= '0;
      rotate_q <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        phase_q[s] <= stage_position[s][s];
      end
      for (int p = 0; p < 4; p++) begin
        rotate_q[p] <= stage_position[2*p+1][2*p];
      end
    end
  end

  // twiddles of stages 2, 4 and 6: position, exponent and table registers run ahead of the data
  logic [7:0] twiddle_position_q [3];
  logic [8:0] twiddle_exponent_q [3];
  logic [2:0][WIDTH:0] twiddle_re;
  logic [2:0][WIDTH:0] twiddle_im;

  for (genvar p = 0; p < 3; p++) begin : g_pair_twiddle
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        twiddle_position_q[p] <= '0;
        twiddle_exponent_q[p] <= '0;
      end else begin
        twiddle_position_q[p] <= index_q + 8'(3 - pair_output(p + 1));
        twiddle_exponent_q[p] <= pair_exponent(p + 1, twiddle_position_q[p]);
      end
    end

    fde_ifft_twiddle #(
      .WIDTH(WIDTH)
    ) u_twiddle (
      .clk       (gated_clk),
      .exponent  (twiddle_exponent_q[p]),
      .twiddle_re(twiddle_re[p]),
      .twiddle_im(twiddle_im[p])
    );
  end

  // cross-lane butterfly
  logic [SAMPLE_WIDTH-1:0] total;
  logic [SAMPLE_WIDTH-1:0] difference;
  logic [SAMPLE_WIDTH-1:0] total_q;
  logic [SAMPLE_WIDTH-1:0] difference_q;

  fde_ifft_butterfly #(
    .WIDTH(WIDTH)
  ) u_butterfly (
    .early     (in0_q),
    .late      (in1_q),
    .rotate    (1'b0),
    .total     (total),
    .difference(difference)
  );

  always_ff @(posedge gated_clk) begin
    total_q <= total;
    difference_q <= difference;
  end

  // lane 1 twiddle W512^-k, lane 0 delayed to match
  logic signed [WIDTH:0] cross_twiddle_re;
  logic signed [WIDTH:0] cross_twiddle_im;
  logic signed [WIDTH-1:0] cross_product_re;
  logic signed [WIDTH-1:0] cross_product_im;
  logic [SAMPLE_WIDTH-1:0] lane0_in;
  logic [SAMPLE_WIDTH-1:0] lane1_in;

  fde_ifft_twiddle #(
    .WIDTH(WIDTH)
  ) u_cross_twiddle (
    .clk       (gated_clk),
    .exponent  ({1'b0, bit_reverse(index_q)}),
    .twiddle_re(cross_twiddle_re),
    .twiddle_im(cross_twiddle_im)
  );

  fde_cmult #(
    .A_WIDTH  (WIDTH),
    .B_WIDTH  (WIDTH + 1),
    .OUT_WIDTH(WIDTH),
    .SHIFT    (WIDTH - 1)
  ) u_cross_cmult (
    .clk (gated_clk),
    .a_re(difference_q[SAMPLE_WIDTH-1:WIDTH]),
    .a_im(difference_q[WIDTH-1:0]),
    .b_re(cross_twiddle_re),
    .b_im(cross_twiddle_im),
    .p_re(cross_product_re),
    .p_im(cross_product_im)
  );

  assign lane1_in = {cross_product_re, cross_product_im};

  fde_ifft_delay_reg #(
    .DEPTH(3),
    .WIDTH(SAMPLE_WIDTH)
  ) u_lane0_align (
    .clk     (gated_clk),
    .data_in (total_q),
    .data_out(lane0_in)
  );

  // delay-line clocks only while a kept window needs them
  // A window's first word reaches the input register of lane stage s on edge stage_input(s) + 1 after in_first.
  // Its delay line is written from the next edge on and read for the last time D + 253 edges after that word.
  // The gate opens two edges early and closes three edges late.
  logic [2:0] line_active;

  for (genvar s = 6; s <= 8; s++) begin : g_line_active
    fde_keep_window #(
      .START(stage_input(s)),
      .LIMIT(stage_input(s) + (1 << (s - 1)) + 258)
    ) u_keep (
      .clk       (gated_clk),
      .rst       (rst),
      .kept_first(in_first & in_keep),
      .active    (line_active[s-6])
    );
  end

  // lanes
  fde_ifft_lane #(
    .WIDTH(WIDTH)
  ) u_lane0 (
    .clk        (gated_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .line_active(line_active),
    .phase     (phase_q),
    .rotate    (rotate_q),
    .twiddle_re(twiddle_re),
    .twiddle_im(twiddle_im),
    .data_in   (lane0_in),
    .data_out  (out0)
  );

  fde_ifft_lane #(
    .WIDTH(WIDTH)
  ) u_lane1 (
    .clk        (gated_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .line_active(line_active),
    .phase     (phase_q),
    .rotate    (rotate_q),
    .twiddle_re(twiddle_re),
    .twiddle_im(twiddle_im),
    .data_in   (lane1_in),
    .data_out  (out1)
  );

endmodule
