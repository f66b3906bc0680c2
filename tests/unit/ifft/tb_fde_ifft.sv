module tb_fde_ifft;

  localparam int WIDTH = fde_pkg::FFT_WIDTH;
  localparam int SAMPLE_WIDTH = 2 * WIDTH;
  localparam int LATENCY = fde_pkg::IFFT_LATENCY;
  localparam int MAX_STEPS = 1 << 16;
  localparam int MAX_WINDOWS = 64;

  logic clk;
  logic rst = 1'b1;
  logic enable = 1'b0;
  logic in_first = 1'b0;
  logic in_keep = 1'b0;
  logic [SAMPLE_WIDTH-1:0] in0 = '0;
  logic [SAMPLE_WIDTH-1:0] in1 = '0;
  logic [SAMPLE_WIDTH-1:0] out0;
  logic [SAMPLE_WIDTH-1:0] out1;
  logic out_first;

  fde_ifft u_dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .enable   (enable),
    .in_first (in_first),
    .in_keep  (in_keep),
    .in0      (in0),
    .in1      (in1),
    .out0     (out0),
    .out1     (out1),
    .out_first(out_first)
  );

  initial begin
    clk = 1'b0;
    forever #454 clk = ~clk;
  end

  // stimulus: {in_keep, in_first, in1, in0} per enabled cycle, expected {check, out1, out0} per output step
  logic [2*SAMPLE_WIDTH+1:0] stimulus [MAX_STEPS];
  logic [2*SAMPLE_WIDTH:0] expected [MAX_STEPS];
  logic enable_pattern [MAX_STEPS * 2];
  int steps;
  int cycles;
  int windows;
  int starts;
  int window_start [MAX_WINDOWS];
  string directory;

  logic [2*SAMPLE_WIDTH:0] held;
  int step = 0;
  int checked = 0;
  int checked_windows = 0;
  int marked = 0;
  int passed = 0;
  int failed = 0;
  int reported = 0;

  // macro clock edges of the gated delay lines after the first reset, per lane stage 6 to 8 {lane 0 read,
  // lane 0 write, lane 1 read, lane 1 write}
  logic counting = 1'b0;
  int line_edges [6:8][4];

  for (genvar s = 6; s <= 8; s++) begin : g_line_edges
    initial begin
      for (int i = 0; i < 4; i++) begin
        line_edges[s][i] = 0;
      end
    end

    always @(posedge u_dut.u_lane0.g_stage[s-1].g_macro.u_delay.u_macro.read_clk) begin
      line_edges[s][0] += int'(counting);
    end

    always @(posedge u_dut.u_lane0.g_stage[s-1].g_macro.u_delay.u_macro.write_clk) begin
      line_edges[s][1] += int'(counting);
    end

    always @(posedge u_dut.u_lane1.g_stage[s-1].g_macro.u_delay.u_macro.read_clk) begin
      line_edges[s][2] += int'(counting);
    end

    always @(posedge u_dut.u_lane1.g_stage[s-1].g_macro.u_delay.u_macro.write_clk) begin
      line_edges[s][3] += int'(counting);
    end
  end

  task automatic fail(string message);
    failed++;
    if (reported < 10) begin
      $display("FAIL step %0d: %s", step, message);
      reported++;
    end
  endtask

  function automatic bit first_output(int at);
    for (int w = 0; w < starts; w++) begin
      if (at == window_start[w] + LATENCY) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // output step of enabled cycle `at`, -1 outside the checked windows
  function automatic int output_index(int at);
    for (int w = 0; w < windows; w++) begin
      if (at >= window_start[w] + LATENCY && at < window_start[w] + LATENCY + 256) begin
        return w * 256 + at - window_start[w] - LATENCY;
      end
    end
    return -1;
  endfunction

  initial begin
    int file;
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    file = $fopen({directory, "/sizes.txt"}, "r");
    void'($fscanf(file, "%d %d %d %d", steps, cycles, windows, starts));
    for (int w = 0; w < starts; w++) begin
      void'($fscanf(file, "%d", window_start[w]));
    end
    $fclose(file);
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemb({directory, "/enable.txt"}, enable_pattern);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    counting = 1'b1;

    for (int cycle = 0; cycle < cycles && step < steps; cycle++) begin
      held = {out_first, out1, out0};
      @(negedge clk);
      if (!enable && {out_first, out1, out0} !== held) begin
        fail("outputs changed on an edge with enable low");
      end
      enable = enable_pattern[cycle];
      if (enable) begin
        int index;
        index = output_index(step);
        // outputs of dropped windows carry no check bit
        if (index >= 0 && expected[index][2*SAMPLE_WIDTH]) begin
          checked++;
          if (index % 256 == 0) begin
            checked_windows++;
          end
          if ({out1, out0} === expected[index][2*SAMPLE_WIDTH-1:0]) begin
            passed++;
          end else begin
            fail($sformatf("output %0d (window %0d) got %h expected %h", index, index / 256, {out1, out0},
                           expected[index][2*SAMPLE_WIDTH-1:0]));
          end
        end
        if (out_first !== first_output(step)) begin
          fail($sformatf("out_first %b", out_first));
        end
        {in_keep, in_first, in1, in0} = stimulus[step];
        step++;
      end else begin
        in_first = 1'($urandom);
        in_keep = 1'($urandom);
        in0 = SAMPLE_WIDTH'($urandom);
        in1 = SAMPLE_WIDTH'($urandom);
      end
    end

    if (step < steps) begin
      fail("enable pattern ended before the stimulus");
    end
    for (int i = 0; i < windows * 256; i++) begin
      marked += int'(expected[i][2*SAMPLE_WIDTH]);
    end
    if (checked != marked) begin
      fail($sformatf("%0d outputs checked, %0d expected", checked, marked));
    end
    for (int s = 6; s <= 8; s++) begin
      $display("LINE %0d %0d %0d %0d %0d", s, line_edges[s][0], line_edges[s][1], line_edges[s][2],
               line_edges[s][3]);
    end
    $display("COMPARED %0d %0d", checked, checked_windows);
    $display("RESULT %0d %0d", passed, failed);
    $finish;
  end

endmodule
