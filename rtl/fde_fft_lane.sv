module fde_fft_lane
  import fde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [2:0]             line_active,
  input  logic [7:0]             butterfly,
  input  logic [3:0]             rotate,
  input  logic [2*FFT_WIDTH-1:0] twiddle [3],
  input  logic [2*FFT_WIDTH-1:0] x,
  output logic [2*FFT_WIDTH-1:0] y
);

  localparam int W = FFT_WIDTH;

  logic [2*W-1:0] stage_input [1:9];

  assign stage_input[1] = x;

  for (genvar s = 1; s <= 8; s++) begin : g_stage
    localparam int DELAY = 256 >> s;

    logic [2*W-1:0] delayed;
    logic [2*W-1:0] feedback;
    logic [2*W-1:0] sum;
    logic [2*W-1:0] difference;
    logic [2*W-1:0] result;
    logic           rotate_now;

    // the -j of stages 2, 4, 6 and 8 is taken into the differences of stages 1, 3, 5 and 7
    if (s % 2 == 1) begin : g_rotate
      assign rotate_now = rotate[(s-1)/2];
    end else begin : g_plain
      assign rotate_now = 1'b0;
    end

    // butterfly
    fde_fft_butterfly #(
      .SCALED(s > W - 6)
    ) u_butterfly (
      .a         (delayed),
      .b         (stage_input[s]),
      .rotate    (rotate_now),
      .sum       (sum),
      .difference(difference)
    );

    assign feedback = butterfly[s-1] ? difference : stage_input[s];

    always_ff @(posedge clk) begin
      result <= butterfly[s-1] ? sum : delayed;
    end

    // feedback delay
    if (DELAY >= 32) begin : g_ram
      fde_fft_delay_ram #(
        .DEPTH(DELAY)
      ) u_delay (
        .clk        (clk),
        .rst        (rst),
        .test_enable(scan_en),
        .active     (line_active[s-1]),
        .feedback   (feedback),
        .delayed    (delayed)
      );
    end else begin : g_flops
      logic [2*W-1:0] line [DELAY];

      always_ff @(posedge clk) begin
        line[0] <= feedback;
        for (int i = 1; i < DELAY; i++) begin
          line[i] <= line[i-1];
        end
      end

      assign delayed = line[DELAY-1];
    end

    // twiddle multiply
    if (s % 2 == 0 && s < 8) begin : g_twiddle
      logic signed [W-1:0] product_re;
      logic signed [W-1:0] product_im;

      fde_cmult #(
        .A_WIDTH(W),
        .B_WIDTH(W),
        .OUT_WIDTH(W),
        .SHIFT(W - 2)
      ) u_multiply (
        .clk (clk),
        .a_re(result[2*W-1:W]),
        .a_im(result[W-1:0]),
        .b_re(twiddle[s/2-1][2*W-1:W]),
        .b_im(twiddle[s/2-1][W-1:0]),
        .p_re(product_re),
        .p_im(product_im)
      );

      assign stage_input[s+1] = {product_re, product_im};
    end else begin : g_direct
      assign stage_input[s+1] = result;
    end
  end

  assign y = stage_input[9];

endmodule
