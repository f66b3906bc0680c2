module fde_ifft_lane #(
  parameter int WIDTH = 10
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [2:0]          line_active,
  input  logic [7:0]          phase,
  input  logic [3:0]          rotate,
  input  logic [2:0][WIDTH:0] twiddle_re,
  input  logic [2:0][WIDTH:0] twiddle_im,
  input  logic [2*WIDTH-1:0]  data_in,
  output logic [2*WIDTH-1:0]  data_out
);

  localparam int SAMPLE_WIDTH = 2 * WIDTH;

  logic [SAMPLE_WIDTH-1:0] stage_in [8];
  logic [SAMPLE_WIDTH-1:0] stage_out [8];
  logic [SAMPLE_WIDTH-1:0] feedback [8];
  logic [SAMPLE_WIDTH-1:0] delayed [8];

  assign stage_in[0] = data_in;

  // stages 1 to 8, feedback delays 1 to 128
  for (genvar s = 0; s < 8; s++) begin : g_stage
    // Stages 3, 5 and 7 (4, 6 and 8 of the transform, after the cross-lane stage) keep the full
    // sum and saturate, the others halve: the inverse gain is 1/64, not 1/512.
    fde_ifft_stage #(
      .WIDTH   (WIDTH),
      .FULL_SUM(s == 2 || s == 4 || s == 6)
    ) u_stage (
      .clk     (clk),
      .phase   (phase[s]),
      .rotate  (s % 2 == 1 ? rotate[s/2] : 1'b0),
      .data_in (stage_in[s]),
      .delayed (delayed[s]),
      .feedback(feedback[s]),
      .data_out(stage_out[s])
    );

    if (s < 5) begin : g_flops
      fde_ifft_delay_reg #(
        .DEPTH(1 << s),
        .WIDTH(SAMPLE_WIDTH)
      ) u_delay (
        .clk     (clk),
        .data_in (feedback[s]),
        .data_out(delayed[s])
      );
    end else begin : g_macro
      fde_ifft_delay_ram #(
        .DEPTH      (1 << s),
        .WIDTH      (SAMPLE_WIDTH),
        .MACRO_WIDTH(s == 5 ? 46 : 64)
      ) u_delay (
        .clk        (clk),
        .rst        (rst),
        .test_enable(scan_en),
        .active     (line_active[s-5]),
        .data_in    (feedback[s]),
        .data_out   (delayed[s])
      );
    end

    // twiddle multiply after stages 2, 4 and 6
    if (s == 1 || s == 3 || s == 5) begin : g_twiddle
      logic signed [WIDTH-1:0] product_re;
      logic signed [WIDTH-1:0] product_im;

      fde_cmult #(
        .A_WIDTH  (WIDTH),
        .B_WIDTH  (WIDTH + 1),
        .OUT_WIDTH(WIDTH),
        .SHIFT    (WIDTH - 1)
      ) u_cmult (
        .clk (clk),
        .a_re(stage_out[s][SAMPLE_WIDTH-1:WIDTH]),
        .a_im(stage_out[s][WIDTH-1:0]),
        .b_re(twiddle_re[s/2]),
        .b_im(twiddle_im[s/2]),
        .p_re(product_re),
        .p_im(product_im)
      );

      assign stage_in[s+1] = {product_re, product_im};
    end else if (s < 7) begin : g_direct
      assign stage_in[s+1] = stage_out[s];
    end
  end

  assign data_out = stage_out[7];

endmodule
