module fde_eq_mult (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               enable,
  input  logic                               in_first,
  input  logic                               in_keep,
  input  logic [2*fde_pkg::FFT_WIDTH-1:0]    in0,
  input  logic [2*fde_pkg::FFT_WIDTH-1:0]    in1,
  output logic [2*fde_pkg::FFT_WIDTH-1:0]    out0,
  output logic [2*fde_pkg::FFT_WIDTH-1:0]    out1,
  output logic                               out_first,
  output logic                               out_keep,

  // weight banks
  input  logic                               weights_ready,
  input  logic                               weights_bank,
  output logic                               coef_read_bank,
  output logic [7:0]                         coef_read_addr,
  input  logic [63:0]                        coef_read_data
);

  localparam int WIDTH = fde_pkg::FFT_WIDTH;
  localparam int PRODUCT_WIDTH = WIDTH + 13;
  localparam int SHIFTED_WIDTH = WIDTH + 14;
  localparam logic signed [PRODUCT_WIDTH-1:0] OUT_MAX = PRODUCT_WIDTH'(2 ** (WIDTH - 1) - 1);
  localparam logic signed [PRODUCT_WIDTH-1:0] OUT_MIN = -OUT_MAX - 1;

  // unit clock
  logic unit_clk;

  fde_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable | rst),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // bin count and bank choice at the window boundary
  logic [7:0] count;
  logic [7:0] bin;

  assign bin = in_first ? 8'd0 : count;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      count <= '0;
      coef_read_bank <= 1'b0;
    end else begin
      count <= bin + 8'd1;
      if (in_first && in_keep && weights_ready) begin
        coef_read_bank <= weights_bank;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    coef_read_addr <= {bin[0], bin[1], bin[2], bin[3], bin[4], bin[5], bin[6], bin[7]};
  end

  // bins wait for their weights
  localparam int WAIT = 4;

  logic [2*WIDTH-1:0] wait0 [WAIT];
  logic [2*WIDTH-1:0] wait1 [WAIT];

  always_ff @(posedge unit_clk) begin
    wait0[0] <= in0;
    wait1[0] <= in1;
    for (int i = 1; i < WAIT; i++) begin
      wait0[i] <= wait0[i-1];
      wait1[i] <= wait1[i-1];
    end
  end

  // first-word marker and its keep flag
  localparam int LATENCY = fde_pkg::EQ_LATENCY;

  logic [LATENCY-1:0] first;
  logic [LATENCY-1:0] kept;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      first <= '0;
      kept <= '0;
    end else begin
      first <= {first[LATENCY-2:0], in_first};
      kept <= {kept[LATENCY-2:0], in_first & in_keep};
    end
  end

  assign out_first = first[LATENCY-1];
  assign out_keep = kept[LATENCY-1];

  // two lanes: bin k and bin k + 256
  logic [2*WIDTH-1:0] lane_in [2];
  logic [2*WIDTH-1:0] lane_out [2];

  assign lane_in[0] = wait0[WAIT-1];
  assign lane_in[1] = wait1[WAIT-1];
  assign out0 = lane_out[0];
  assign out1 = lane_out[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // weight word: exponent e in [28:24], mantissa m in [23:12] and [11:0]; factor m * 2^(e - 31)
    logic [31:0] weight;

    assign weight = coef_read_data[32*lane+31:32*lane];

    // product, exact: the mantissa enters doubled and the multiplier halves
    logic signed [PRODUCT_WIDTH-1:0] product_re;
    logic signed [PRODUCT_WIDTH-1:0] product_im;

    fde_cmult #(
      .A_WIDTH  (WIDTH),
      .B_WIDTH  (13),
      .OUT_WIDTH(PRODUCT_WIDTH),
      .SHIFT    (1)
    ) u_mult (
      .clk (unit_clk),
      .a_re(lane_in[lane][2*WIDTH-1:WIDTH]),
      .a_im(lane_in[lane][WIDTH-1:0]),
      .b_re({weight[23:12], 1'b0}),
      .b_im({weight[11:0], 1'b0}),
      .p_re(product_re),
      .p_im(product_im)
    );

    logic [4:0] exponent [3];

    always_ff @(posedge unit_clk) begin
      exponent[0] <= weight[28:24];
      exponent[1] <= exponent[0];
      exponent[2] <= exponent[1];
    end

    // scale by the exponent, keeping one bit for rounding
    logic signed [SHIFTED_WIDTH-1:0] shifted_re;
    logic signed [SHIFTED_WIDTH-1:0] shifted_im;

    always_ff @(posedge unit_clk) begin
      shifted_re <= signed'({product_re, 1'b0}) >>> (5'd31 - exponent[2]);
      shifted_im <= signed'({product_im, 1'b0}) >>> (5'd31 - exponent[2]);
    end

    logic signed [PRODUCT_WIDTH-1:0] rounded_re;
    logic signed [PRODUCT_WIDTH-1:0] rounded_im;

    always_ff @(posedge unit_clk) begin
      rounded_re <= PRODUCT_WIDTH'((shifted_re + SHIFTED_WIDTH'(1)) >>> 1);
      rounded_im <= PRODUCT_WIDTH'((shifted_im + SHIFTED_WIDTH'(1)) >>> 1);
    end

    // saturation to the transform width
    logic signed [WIDTH-1:0] y_re;
    logic signed [WIDTH-1:0] y_im;

    always_ff @(posedge unit_clk) begin
      if (rounded_re > OUT_MAX) begin
        y_re <= OUT_MAX[WIDTH-1:0];
      end else if (rounded_re < OUT_MIN) begin
        y_re <= OUT_MIN[WIDTH-1:0];
      end else begin
        y_re <= rounded_re[WIDTH-1:0];
      end
      if (rounded_im > OUT_MAX) begin
        y_im <= OUT_MAX[WIDTH-1:0];
      end else if (rounded_im < OUT_MIN) begin
        y_im <= OUT_MIN[WIDTH-1:0];
      end else begin
        y_im <= rounded_im[WIDTH-1:0];
      end
    end

    assign lane_out[lane] = {y_re, y_im};
  end

endmodule
