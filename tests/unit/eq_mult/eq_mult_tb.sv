module eq_mult_tb;

  localparam int WIDTH = fde_pkg::FFT_WIDTH;
  localparam int LATENCY = fde_pkg::EQ_LATENCY;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // inputs change shortly after the edge, as register outputs do
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // coefficient unit and multiplier
  logic               estimate_done = 1'b0;
  logic               estimate_set = 1'b0;
  logic               tap_read_enable;
  logic               tap_read_set;
  logic [4:0]         tap_read_addr;
  logic [63:0]        tap_read_data;
  logic               cfg_mmse = 1'b0;
  logic [15:0]        cfg_noise_var = '0;
  logic               abort_event;
  logic               enable = 1'b0;
  logic               in_first = 1'b0;
  logic               in_keep = 1'b0;
  logic [2*WIDTH-1:0] in0 = '0;
  logic [2*WIDTH-1:0] in1 = '0;
  logic [2*WIDTH-1:0] out0;
  logic [2*WIDTH-1:0] out1;
  logic               out_first;
  logic               out_keep;
  logic               weights_ready;
  logic               weights_bank;
  logic               read_bank;
  logic [7:0]         read_addr;
  logic [63:0]        read_data;

  fde_coef #(
    .TAP_READ_LATENCY(fde_pkg::TAP_READ_LATENCY)
  ) u_coef (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .estimate_done  (estimate_done),
    .estimate_set   (estimate_set),
    .cef_start      (1'b0),
    .tap_read_enable(tap_read_enable),
    .tap_read_set   (tap_read_set),
    .tap_read_addr  (tap_read_addr),
    .tap_read_data  (tap_read_data),
    .cfg_mmse       (cfg_mmse),
    .cfg_noise_var  (cfg_noise_var),
    .abort_event    (abort_event),
    .chain_enable   (enable),
    .weights_ready  (weights_ready),
    .weights_bank   (weights_bank),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .read_data      (read_data)
  );

  fde_eq_mult u_mult (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .enable        (enable),
    .in_first      (in_first),
    .in_keep       (in_keep),
    .in0           (in0),
    .in1           (in1),
    .out0          (out0),
    .out1          (out1),
    .out_first     (out_first),
    .out_keep      (out_keep),
    .weights_ready (weights_ready),
    .weights_bank  (weights_bank),
    .coef_read_bank(read_bank),
    .coef_read_addr(read_addr),
    .coef_read_data(read_data)
  );

  // tap regfile read port
  logic [63:0] taps [2][32];
  logic [63:0] tap_pipe [fde_pkg::TAP_READ_LATENCY];

  assign tap_read_data = tap_pipe[fde_pkg::TAP_READ_LATENCY-1];

  always @(posedge clk) begin
    logic       request;
    logic [5:0] request_addr;

    request = tap_read_enable;
    request_addr = {tap_read_set, tap_read_addr};
    #1;
    for (int i = fde_pkg::TAP_READ_LATENCY - 1; i > 0; i--) begin
      tap_pipe[i] = tap_pipe[i-1];
    end
    if (request) begin
      tap_pipe[0] = taps[request_addr[5]][request_addr[4:0]];
    end
  end

  // stimulus
  int          windows;
  int          hole_percent;
  int          keep [16];
  int          gap [16];
  logic [63:0] input_word [16][256];
  logic [63:0] expected [16][256];
  int          failures = 0;
  int          checks = 0;
  bit          inputs_done = 1'b0;

  // outputs as the next unit samples them: at enabled edges
  int output_window = -1;
  int output_index = 0;

  always @(posedge clk) begin
    if (enable && !rst) begin
      if (out_first) begin
        checks++;
        if (output_window >= 0 && output_index != 256) begin
          failures++;
          $display("FAIL window %0d ended after %0d words", output_window, output_index);
        end
        output_window++;
        output_index = 0;
      end

      // keep flag of the window that starts here
      if (out_first) begin
        checks++;
      end
      if (out_keep !== (out_first && output_window < windows && keep[output_window] != 0)) begin
        failures++;
        if (failures < 20) begin
          $display("FAIL out_keep %b with out_first %b in window %0d", out_keep, out_first, output_window);
        end
      end
      if (output_window >= 0 && output_window < windows && output_index < 256) begin
        checks++;
        if ({out1, out0} !== (2 * 2 * WIDTH)'(expected[output_window][output_index])) begin
          failures++;
          if (failures < 20) begin
            $display("FAIL window %0d word %0d: %h %h expected %h", output_window, output_index,
                     out1, out0, expected[output_window][output_index]);
          end
        end
        output_index++;
      end
    end
  end

  task automatic enabled_cycle(input logic first, input logic keep_bit, input logic [63:0] word);
    while ($urandom_range(0, 99) < hole_percent) begin
      enable = 1'b0;
      in_first = 1'($urandom);
      in_keep = 1'($urandom);
      in0 = (2 * WIDTH)'($urandom);
      in1 = (2 * WIDTH)'($urandom);
      tick();
    end
    enable = 1'b1;
    in_first = first;
    in_keep = keep_bit;
    in0 = word[2*WIDTH-1:0];
    in1 = word[32+2*WIDTH-1:32];
    tick();
  endtask

  initial begin
    int file;
    int mmse;
    int noise;
    int set;
    logic [63:0] word;

    file = $fopen("stimulus.txt", "r");
    void'($fscanf(file, "%d %d %d %d %d", windows, hole_percent, mmse, noise, set));
    for (int j = 0; j < 32; j++) begin
      void'($fscanf(file, "%h", taps[set][j]));
    end
    for (int k = 0; k < 256; k++) begin
      void'($fscanf(file, "%h", word));
      u_coef.g_bank[0].u_bank.g_256x64.u_macro.u_model.mem[k] = word;
    end
    for (int w = 0; w < windows; w++) begin
      void'($fscanf(file, "%d %d", keep[w], gap[w]));
      for (int j = 0; j < 256; j++) begin
        void'($fscanf(file, "%h", input_word[w][j]));
      end
      for (int j = 0; j < 256; j++) begin
        void'($fscanf(file, "%h", expected[w][j]));
      end
    end

    repeat (4) tick();
    rst = 1'b0;
    repeat (4) tick();

    // new estimate while the first windows run
    cfg_mmse = 1'(mmse);
    cfg_noise_var = 16'(noise);
    estimate_set = 1'(set);
    estimate_done = 1'b1;
    tick();
    estimate_done = 1'b0;

    for (int w = 0; w < windows; w++) begin
      enable = 1'b0;
      repeat (gap[w]) tick();
      checks++;
      if (w == 1 && weights_ready) begin
        failures++;
        $display("FAIL window 1 starts after the weights are ready; the schedule needs a longer computation");
      end
      if (w == 2 && !weights_ready) begin
        failures++;
        $display("FAIL window 2 starts before the weights are ready");
      end
      for (int j = 0; j < 256; j++) begin
        enabled_cycle(j == 0, 1'(keep[w]), input_word[w][j]);
      end
    end

    // flush the pipeline
    for (int j = 0; j < LATENCY + 2; j++) begin
      enabled_cycle(1'b0, 1'b0, '0);
    end
    enable = 1'b0;
    repeat (4) tick();

    checks++;
    if (output_window != windows - 1 || output_index != 256) begin
      failures++;
      $display("FAIL saw %0d windows, last with %0d words", output_window + 1, output_index);
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
