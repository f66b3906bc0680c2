module coef_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // inputs change shortly after the edge, as register outputs do
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // unit under test
  logic        estimate_done = 1'b0;
  logic        estimate_set = 1'b0;
  logic        cef_start = 1'b0;
  logic        tap_read_enable;
  logic        tap_read_set;
  logic [4:0]  tap_read_addr;
  logic [63:0] tap_read_data;
  logic        cfg_mmse = 1'b0;
  logic [15:0] cfg_noise_var = '0;
  logic        abort_event;
  logic        chain_enable = 1'b0;
  logic        weights_ready;
  logic        weights_bank;
  logic        read_bank = 1'b0;
  logic [7:0]  read_addr = '0;
  logic [63:0] read_data;
  logic        path_valid;
  logic [4:0]  path_shift;
  int          path_count;
  int          path_seen;

  // strongest path reports
  always @(posedge clk) begin
    if (path_valid) begin
      path_count++;
      path_seen = int'(path_shift);
    end
  end

  fde_coef #(
    .TAP_READ_LATENCY(fde_pkg::TAP_READ_LATENCY)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .estimate_done  (estimate_done),
    .estimate_set   (estimate_set),
    .cef_start      (cef_start),
    .tap_read_enable(tap_read_enable),
    .tap_read_set   (tap_read_set),
    .tap_read_addr  (tap_read_addr),
    .tap_read_data  (tap_read_data),
    .cfg_mmse       (cfg_mmse),
    .cfg_noise_var  (cfg_noise_var),
    .abort_event    (abort_event),
    .path_valid     (path_valid),
    .path_shift     (path_shift),
    .chain_enable   (chain_enable),
    .weights_ready  (weights_ready),
    .weights_bank   (weights_bank),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .read_data      (read_data)
  );

  // tap regfile and its read port: macro edge, then the golay output register
  logic [63:0] taps [2][32];
  logic [63:0] tap_pipe [fde_pkg::TAP_READ_LATENCY];

  assign tap_read_data = tap_pipe[fde_pkg::TAP_READ_LATENCY-1];

  logic        correlating = 1'b0;
  int          failures = 0;
  int          checks = 0;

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
    if (correlating && tap_read_enable) begin
      failures++;
      $display("FAIL tap read while the correlator runs");
    end
  end

  // chain activity unrelated to the computation
  always @(posedge clk) begin
    chain_enable <= #1 ($urandom_range(0, 3) != 0);
    read_addr <= #1 8'($urandom);
  end

  logic [63:0] expected [256];

  function automatic logic [63:0] bank_word(input int bank, input int addr);
    if (bank == 0) begin
      return dut.g_bank[0].u_bank.g_256x64.u_macro.u_model.mem[addr];
    end
    return dut.g_bank[1].u_bank.g_256x64.u_macro.u_model.mem[addr];
  endfunction

  initial begin
    int file;
    int runs;
    int set;
    int mmse;
    int noise;
    int abort_at;
    int shift;
    int cycles;
    int target;
    bit aborted;

    file = $fopen("stimulus.txt", "r");
    void'($fscanf(file, "%d", runs));
    repeat (4) tick();
    rst = 1'b0;
    repeat (4) tick();

    for (int run = 0; run < runs; run++) begin
      void'($fscanf(file, "%d %d %d %d %d", set, mmse, noise, abort_at, shift));
      for (int j = 0; j < 32; j++) begin
        void'($fscanf(file, "%h", taps[set][j]));
      end
      for (int k = 0; k < 256; k++) begin
        void'($fscanf(file, "%h", expected[k]));
      end

      // correlator busy, then the estimate
      correlating = 1'b1;
      repeat (20) tick();
      correlating = 1'b0;
      cfg_mmse = 1'(mmse);
      cfg_noise_var = 16'(noise);
      estimate_set = 1'(set);
      path_count = 0;
      estimate_done = 1'b1;
      tick();
      estimate_done = 1'b0;
      cfg_mmse = ~cfg_mmse;
      cfg_noise_var = 16'($urandom);
      target = 1 - int'(read_bank);

      cycles = 1;
      aborted = 1'b0;
      while (!weights_ready) begin
        if (cycles > 2000) begin
          failures++;
          $display("FAIL run %0d: no weights after %0d cycles", run, cycles);
          break;
        end
        if (cycles == abort_at) begin
          cef_start = 1'b1;
          tick();
          cef_start = 1'b0;
          correlating = 1'b1;
          checks++;
          if (!abort_event) begin
            failures++;
            $display("FAIL run %0d: no abort event", run);
          end
          tick();
          checks++;
          if (abort_event) begin
            failures++;
            $display("FAIL run %0d: abort event longer than one cycle", run);
          end
          repeat (400) tick();
          checks++;
          if (weights_ready || dut.running) begin
            failures++;
            $display("FAIL run %0d: computation continued after the abort", run);
          end
          aborted = 1'b1;
          break;
        end
        tick();
        cycles++;
      end
      if (aborted) begin
        $display("run %0d aborted at cycle %0d", run, abort_at);
        continue;
      end
      $display("run %0d: weights ready %0d cycles after estimate_done, shift %0d", run, cycles, path_seen);

      checks++;
      if (path_count != 1 || path_seen != shift) begin
        failures++;
        $display("FAIL run %0d: %0d path reports, shift %0d, expected one of %0d", run, path_count, path_seen, shift);
      end

      checks++;
      if (int'(weights_bank) != target) begin
        failures++;
        $display("FAIL run %0d: weights in bank %0d, expected %0d", run, weights_bank, target);
      end
      for (int k = 0; k < 256; k++) begin
        checks++;
        if (bank_word(target, k) !== expected[k]) begin
          failures++;
          if (failures < 20) begin
            $display("FAIL run %0d word %0d: %h expected %h", run, k, bank_word(target, k), expected[k]);
          end
        end
      end

      // the multiplier takes the new bank at a window boundary
      repeat (5) tick();
      read_bank = weights_bank;
      repeat (5) tick();
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
