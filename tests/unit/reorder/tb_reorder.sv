module tb_reorder;

  localparam int MAX_CYCLES = 400000;
  localparam int W = fde_pkg::FFT_WIDTH;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        fft_keep;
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
  logic        break_valid;
  logic [1:0]  break_frame;
  logic        gap_event;
  logic        block_started;
  logic        ifft_first;
  logic [2*W-1:0] ifft_out0;
  logic [2*W-1:0] ifft_out1;
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic        emit;
  logic        mark_start;
  logic        mark_end;
  logic        abort;
  logic        abort_event;
  logic        frame_done;
  logic        frame_ended;
  int          latency;
  logic        extra_break = 1'b0;
  logic        path_valid = 1'b0;
  logic [4:0]  path_shift = 5'd0;

  fde_block_buffer u_block_buffer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cmd_start       (cmd_start),
    .cfg_frame_bits  (cfg_frame_bits),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_cef        (pair_cef),
    .fifo_ready      (fifo_ready),
    .overflow_event  (overflow_event),
    .path_valid      (path_valid),
    .path_shift      (path_shift),
    .chain_enable    (chain_enable),
    .chain_first     (chain_first),
    .chain_even      (chain_even),
    .chain_odd       (chain_odd),
    .window_tag      (window_tag),
    .symbol_valid    (symbol_valid),
    .symbol_frame    (symbol_frame),
    .symbol_reference(symbol_reference),
    .symbol_last     (symbol_last),
    .cut_valid       (cut_valid),
    .cut_frame       (cut_frame),
    .cut_blocks      (cut_blocks),
    .break_valid     (break_valid),
    .break_frame     (break_frame),
    .gap_event       (gap_event),
    .block_started   (block_started)
  );

  chain_stub #(.LATENCY(`CHAIN_LATENCY), .W(W)) u_chain (
    .clk      (clk),
    .enable   (chain_enable),
    .in_first (chain_first),
    .in0      (chain_even),
    .in1      (chain_odd),
    .out_first(ifft_first),
    .out0     (ifft_out0),
    .out1     (ifft_out1)
  );

  fde_reorder u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cmd_start       (cmd_start),
    .chain_enable    (chain_enable),
    .chain_first     (chain_first),
    .window_tag      (window_tag),
    .fft_first       (1'b0),
    .fft_keep        (fft_keep),
    .ifft_first      (ifft_first),
    .ifft_out0       (ifft_out0),
    .ifft_out1       (ifft_out1),
    .symbol_valid    (symbol_valid),
    .symbol_frame    (symbol_frame),
    .symbol_reference(symbol_reference),
    .symbol_last     (symbol_last),
    .cut_valid       (cut_valid),
    .cut_frame       (cut_frame),
    .cut_blocks      (cut_blocks),
    .break_valid     (break_valid | extra_break),
    .break_frame     (break_frame),
    .word_valid      (word_valid),
    .word            (word),
    .word_last       (word_last),
    .emit            (emit),
    .mark_start      (mark_start),
    .mark_end        (mark_end),
    .abort           (abort),
    .abort_event     (abort_event),
    .frame_done      (frame_done),
    .frame_ended     (frame_ended)
  );

  logic [36:0] stimulus [MAX_CYCLES];
  int          cycle_count;
  int          cycle;
  int          log_file;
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
    if (!$value$plusargs("frame_bits=%d", cfg_frame_bits)) begin
      cfg_frame_bits = 16'd100;
    end
    if (!$value$plusargs("log=%s", path)) begin
      $fatal(1, "no log");
    end
    log_file = $fopen(path, "w");
    for (cycle = 0; cycle < cycle_count; cycle++) begin
      @(negedge clk);
      if (word_valid) begin
        $fwrite(log_file, "word %0d %08x %0d %0d %0d %0d\n", cycle, word, word_last, emit, mark_start, mark_end);
      end
      if (abort) begin
        $fwrite(log_file, "abort %0d\n", cycle);
      end
      if (abort_event || frame_done || frame_ended || gap_event) begin
        $fwrite(log_file, "status %0d %0d %0d %0d %0d\n", cycle, abort_event, frame_done, frame_ended, gap_event);
      end
      if (u_dut.join_valid) begin
        $fwrite(log_file, "join %0d %0d\n", cycle, u_dut.join_address);
      end
      path_shift = stimulus[cycle][36:32];
      path_valid = stimulus[cycle][31];
      extra_break = stimulus[cycle][30];
      fifo_ready = ~stimulus[cycle][29];
      rst = stimulus[cycle][28];
      cfg_enable = stimulus[cycle][27];
      cmd_start = stimulus[cycle][26];
      pair_valid = stimulus[cycle][25];
      pair_cef = stimulus[cycle][25] & stimulus[cycle][24];
      pair_data = stimulus[cycle][23:0];
    end
    $fclose(log_file);
    $finish;
  end

endmodule
