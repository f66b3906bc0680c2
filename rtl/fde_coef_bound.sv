module fde_coef_bound (
  input  logic        clk,
  input  logic [63:0] taps,
  input  logic        load,
  input  logic        add,
  output logic [4:0]  tap_shift,
  output logic [5:0]  path_delay
);

  // magnitude bound of each tap, max + min / 2 + 2 on the one's complement magnitudes
  logic [14:0] magnitude [4];
  logic [14:0] larger [2];
  logic [14:0] smaller [2];

  for (genvar part = 0; part < 4; part++) begin : g_part
    assign magnitude[part] = taps[16*part+15] ? ~taps[16*part+14:16*part] : taps[16*part+14:16*part];
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 2; tap++) begin
      if (magnitude[2*tap] > magnitude[2*tap+1]) begin
        larger[tap] <= magnitude[2*tap];
        smaller[tap] <= magnitude[2*tap+1];
      end else begin
        larger[tap] <= magnitude[2*tap+1];
        smaller[tap] <= magnitude[2*tap];
      end
    end
  end

  logic [16:0] pair;

  always_ff @(posedge clk) begin
    pair <= 17'(larger[0]) + 17'(smaller[0] >> 1) + 17'(larger[1]) + 17'(smaller[1] >> 1) + 17'd4;
  end

  // strongest tap of the word, the lower index on a tie
  logic [15:0] metric [2];
  logic [15:0] word_metric;
  logic        word_lane;

  for (genvar tap = 0; tap < 2; tap++) begin : g_metric
    assign metric[tap] = 16'(larger[tap]) + 16'(smaller[tap] >> 1);
  end

  always_ff @(posedge clk) begin
    if (metric[1] > metric[0]) begin
      word_metric <= metric[1];
      word_lane <= 1'b1;
    end else begin
      word_metric <= metric[0];
      word_lane <= 1'b0;
    end
  end

  // strongest tap of the estimate
  logic [4:0]  word_count;
  logic [15:0] best_metric;

  always_ff @(posedge clk) begin
    if (load) begin
      word_count <= 5'd1;
      best_metric <= word_metric;
      path_delay <= {5'd0, word_lane};
    end else if (add) begin
      word_count <= word_count + 5'd1;
      if (word_metric > best_metric) begin
        best_metric <= word_metric;
        path_delay <= {word_count, word_lane};
      end
    end
  end

  // total over the 32 words, plus an eighth for the rounding inside the transform
  logic [21:0] total;
  logic [21:0] bound;

  always_ff @(posedge clk) begin
    if (load) begin
      total <= 22'(pair);
    end else if (add) begin
      total <= total + 22'(pair);
    end
    bound <= total + (total >> 3);
  end

  // the lanes scale the taps by 2^(tap_shift + WIDTH - 22), which brings the bound below 2^WIDTH,
  // one guard bit above the transform width
  logic [4:0] length;

  always_comb begin
    length = 5'd1;
    for (int i = 1; i < 22; i++) begin
      if (bound[i]) begin
        length = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_shift <= 5'd22 - length;
  end

endmodule
