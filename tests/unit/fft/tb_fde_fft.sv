module tb_fde_fft;

  import fde_pkg::*;

  localparam int W = FFT_WIDTH;
  localparam int MAX_CYCLES = 1 << 14;
  localparam int MAX_PAIRS = 1 << 13;

  logic           clk;
  logic           rst;
  logic           scan_en;
  logic           enable;
  logic           in_first;
  logic           in_keep;
  logic [11:0]    in0;
  logic [11:0]    in1;
  logic           out_first;
  logic [2*W-1:0] out0;
  logic [2*W-1:0] out1;

  fde_fft dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // {in_keep, rst, enable, in_first, in0, in1} per cycle and {check, out0, out1} per output pair
  logic [27:0]    stimulus [MAX_CYCLES];
  logic [4*W:0]   expected [MAX_PAIRS];
  logic           first_seen [MAX_CYCLES];

  int cycles;
  int pairs;
  int passed;
  int failed;
  int marker_errors;
  int enabled_count;
  int pair_index;
  int compared_pairs;
  int compared_windows;
  int resets;
  int resets_seen;
  string directory;

  // macro clock edges of the gated delay lines after the first reset, per stage {even read, even write,
  // odd read, odd write}
  logic counting = 1'b0;
  int   line_edges [1:3][4];

  for (genvar s = 1; s <= 3; s++) begin : g_line_edges
    initial begin
      for (int i = 0; i < 4; i++) begin
        line_edges[s][i] = 0;
      end
    end

    always @(posedge dut.u_lane_even.g_stage[s].g_ram.u_delay.u_ram.read_clk) begin
      line_edges[s][0] += int'(counting);
    end

    always @(posedge dut.u_lane_even.g_stage[s].g_ram.u_delay.u_ram.write_clk) begin
      line_edges[s][1] += int'(counting);
    end

    always @(posedge dut.u_lane_odd.g_stage[s].g_ram.u_delay.u_ram.read_clk) begin
      line_edges[s][2] += int'(counting);
    end

    always @(posedge dut.u_lane_odd.g_stage[s].g_ram.u_delay.u_ram.write_clk) begin
      line_edges[s][3] += int'(counting);
    end
  end

  task automatic check_outputs();
    logic expected_first;
    expected_first = enabled_count >= FFT_LATENCY && first_seen[enabled_count - FFT_LATENCY];
    if (out_first !== expected_first) begin
      marker_errors++;
      if (marker_errors <= 5) begin
        $display("out_first %b, expected %b, at enabled cycle %0d", out_first, expected_first,
                 enabled_count);
      end
    end
    if (out_first === 1'b1 && pair_index < 0 && resets_seen >= resets) begin
      pair_index = 0;
    end
    // pairs of dropped windows carry no check bit
    if (pair_index >= 0 && pair_index < pairs && expected[pair_index][4*W]) begin
      compared_pairs++;
      if (pair_index % 256 == 0) begin
        compared_windows++;
      end
      if (out0 === expected[pair_index][4*W-1:2*W]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("pair %0d (window %0d) out0 %h, expected %h", pair_index, pair_index / 256,
                   out0, expected[pair_index][4*W-1:2*W]);
        end
      end
      if (out1 === expected[pair_index][2*W-1:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("pair %0d (window %0d) out1 %h, expected %h", pair_index, pair_index / 256,
                   out1, expected[pair_index][2*W-1:0]);
        end
      end
    end
    if (pair_index >= 0) begin
      pair_index++;
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "missing +dir");
    end
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("pairs=%d", pairs));
    resets = 0;
    void'($value$plusargs("resets=%d", resets));
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);

    passed = 0;
    failed = 0;
    marker_errors = 0;
    enabled_count = 0;
    pair_index = -1;
    compared_pairs = 0;
    compared_windows = 0;
    resets_seen = 0;
    scan_en = 1'b0;
    rst = 1'b1;
    enable = 1'b0;
    in_first = 1'b0;
    in_keep = 1'b0;
    in0 = '0;
    in1 = '0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    counting = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      {in_keep, rst, enable, in_first, in0, in1} = stimulus[cycle];
      @(negedge clk);

      // a reset restarts the count, and only windows sent after the last one are checked
      if (rst) begin
        resets_seen += enabled_count > 0 ? 1 : 0;
        enabled_count = 0;
        pair_index = -1;
      end else if (enable) begin
        first_seen[enabled_count] = in_first;
        check_outputs();
        enabled_count++;
      end
      @(posedge clk);
      #1;
    end

    if (pair_index < pairs) begin
      $display("only %0d of %0d output pairs seen", pair_index < 0 ? 0 : pair_index, pairs);
      failed += 2 * (pairs - (pair_index < 0 ? 0 : pair_index));
    end
    if (marker_errors > 0) begin
      failed++;
    end
    for (int s = 1; s <= 3; s++) begin
      $display("line %0d clock edges %0d %0d %0d %0d", s, line_edges[s][0], line_edges[s][1],
               line_edges[s][2], line_edges[s][3]);
    end
    $display("compared %0d pairs in %0d windows", compared_pairs, compared_windows);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
