module tb_block_buffer;

  localparam int MAX_CYCLES = 1 << 20;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        cfg_enable = 1'b0;
  logic        cmd_start = 1'b0;
  logic [15:0] cfg_frame_bits = 16'd0;
  logic        pair_valid = 1'b0;
  logic [23:0] pair_data = 24'd0;
  logic        pair_cef = 1'b0;
  logic        chain_enable;
  logic        chain_first;
  logic [11:0] chain_even;
  logic [11:0] chain_odd;
  fde_pkg::window_tag_t window_tag;
  logic        symbol_valid;
  logic [1:0]  symbol_frame;
  logic        symbol_reference;
  logic        symbol_last;
  logic        cut_valid;
  logic [1:0]  cut_frame;
  logic [12:0] cut_blocks;
  logic        fifo_ready = 1'b1;
  logic        overflow_event = 1'b0;
  logic        path_valid = 1'b0;
  logic [4:0]  path_shift = 5'd0;
  logic        break_valid;
  logic [1:0]  break_frame;
  logic        gap_event;
  logic        block_started;

  fde_block_buffer u_dut (.*);

  logic [33:0] stimulus [MAX_CYCLES];
  int          cycle_count;
  int          cycle;
  int          log_file;
  int          queue_peak;
  string       path;

  always #1 clk = ~clk;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "no stimulus");
    end
    $readmemh(path, stimulus);
    if (!$value$plusargs("cycles=%d", cycle_count)) begin
      $fatal(1, "no cycle count");
    end
    if (cycle_count > MAX_CYCLES) begin
      $fatal(1, "stimulus of %0d cycles, at most %0d", cycle_count, MAX_CYCLES);
    end
    if (!$value$plusargs("frame_bits=%d", cfg_frame_bits)) begin
      cfg_frame_bits = 16'd100;
    end
    if (!$value$plusargs("log=%s", path)) begin
      $fatal(1, "no log");
    end
    log_file = $fopen(path, "w");
    queue_peak = 0;
    for (cycle = 0; cycle < cycle_count; cycle++) begin
      @(negedge clk);
      if (chain_enable) begin
        $fwrite(log_file, "chain %0d %0d %03x %03x %0d %0d %0d %0d\n", cycle, chain_first, chain_even, chain_odd,
                window_tag.frame, window_tag.block, window_tag.keep, window_tag.shift);
      end
      if (symbol_valid) begin
        $fwrite(log_file, "symbol %0d %0d %0d %0d\n", cycle, symbol_frame, symbol_reference, symbol_last);
      end
      if (cut_valid) begin
        $fwrite(log_file, "cut %0d %0d %0d\n", cycle, cut_frame, cut_blocks);
      end
      if (gap_event) begin
        $fwrite(log_file, "gap %0d\n", cycle);
      end
      if (int'(u_dut.queue_count) > queue_peak) begin
        queue_peak = int'(u_dut.queue_count);
      end
      path_shift = stimulus[cycle][33:29];
      path_valid = stimulus[cycle][28];
      rst = stimulus[cycle][27];
      cfg_enable = stimulus[cycle][26];
      cmd_start = stimulus[cycle][25];
      pair_valid = stimulus[cycle][24];
      pair_cef = stimulus[cycle][24] & stimulus[cycle][23];
      pair_data = {1'b0, stimulus[cycle][22:0]};
    end
    $fwrite(log_file, "queue_peak %0d\n", queue_peak);
    $fclose(log_file);
    $finish;
  end

endmodule
