module pirita_fde (
  input  logic        clk_afe,
  input  logic        rst_afe_n,
  input  logic [47:0] afe_data,
  input  logic        afe_valid,
  input  logic        afe_cef_start,

  output logic [7:0]  sb_soft,
  output logic        sb_valid,
  output logic        sb_frame_start,
  output logic        sb_frame_end,

  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int W = fde_pkg::FFT_WIDTH;

  // resets
  logic core_rst;
  logic axi_rst;

  fde_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .scan_mode(scan_mode),
    .rst      (core_rst)
  );

  fde_reset_sync u_axi_reset (
    .clk      (clk_axi),
    .rst_n    (rst_axi_n),
    .scan_mode(scan_mode),
    .rst      (axi_rst)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // configuration and status
  logic        cfg_enable;
  logic        cfg_mmse;
  logic [15:0] cfg_noise_var;
  logic [15:0] cfg_frame_bits;
  logic        cmd_clear;
  logic        cmd_start;
  logic [6:0]  status_event;
  logic        block_started;
  logic        frame_ended;

  // pair stream
  logic        pair_valid;
  logic [23:0] pair_data;
  logic        pair_cef;
  logic        fifo_ready;
  logic        overflow_event;

  // chain
  logic                 chain_enable;
  logic                 chain_first;
  logic [11:0]          chain_even;
  logic [11:0]          chain_odd;
  fde_pkg::window_tag_t window_tag;
  logic                 fft_first;
  logic                 fft_keep;
  logic [2*W-1:0]       spectrum0;
  logic [2*W-1:0]       spectrum1;
  logic                 equalized_first;
  logic                 equalized_keep;
  logic [2*W-1:0]       equalized0;
  logic [2*W-1:0]       equalized1;
  logic                 ifft_first;
  logic [2*W-1:0]       ifft_out0;
  logic [2*W-1:0]       ifft_out1;

  // frame timing
  logic        symbol_valid;
  logic [1:0]  symbol_frame;
  logic        symbol_reference;
  logic        symbol_last;
  logic        cut_valid;
  logic [1:0]  cut_frame;
  logic [12:0] cut_blocks;
  logic        break_valid;
  logic [1:0]  break_frame;
  logic        gap_event;
  logic        release_abort_event;
  logic        frame_done;

  // channel estimate and weights
  logic        cef_start;
  logic        estimate_done;
  logic        estimate_set;
  logic        tap_read_enable;
  logic        tap_read_set;
  logic [4:0]  tap_read_addr;
  logic [63:0] tap_read_data;
  logic        coef_abort_event;
  logic        path_valid;
  logic [4:0]  path_shift;
  logic        weights_ready;
  logic        weights_bank;
  logic        coef_read_bank;
  logic [7:0]  coef_read_addr;
  logic [63:0] coef_read_data;

  // despreader input
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic        emit;
  logic        mark_start;
  logic        mark_end;
  logic        abort;
  logic        saturation_event;

  assign status_event = {estimate_done, frame_done, saturation_event, coef_abort_event, release_abort_event, gap_event, overflow_event};

  fde_afe_fifo u_afe_fifo (
    .clk_afe       (clk_afe),
    .clk_core      (clk_core),
    .rst_afe_n     (rst_afe_n),
    .rst_core_n    (rst_core_n),
    .scan_mode     (scan_mode),
    .afe_data      (afe_data),
    .afe_valid     (afe_valid),
    .afe_cef_start (afe_cef_start),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_cef      (pair_cef),
    .fifo_ready    (fifo_ready),
    .overflow_event(overflow_event)
  );

  fde_block_buffer u_block_buffer (
    .clk             (clk_core),
    .rst             (core_rst),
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

  // the correlator sees only the pairs that the enabled receiver takes
  logic golay_valid;

  assign golay_valid = pair_valid & cfg_enable;

  fde_golay u_golay (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pair_valid     (golay_valid),
    .pair_data      (pair_data),
    .pair_cef       (pair_cef),
    .cef_start      (cef_start),
    .estimate_done  (estimate_done),
    .estimate_set   (estimate_set),
    .tap_read_enable(tap_read_enable),
    .tap_read_set   (tap_read_set),
    .tap_read_addr  (tap_read_addr),
    .tap_read_data  (tap_read_data)
  );

  fde_coef #(
    .TAP_READ_LATENCY(fde_pkg::TAP_READ_LATENCY)
  ) u_coef (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .estimate_done  (estimate_done),
    .estimate_set   (estimate_set),
    .cef_start      (cef_start),
    .tap_read_enable(tap_read_enable),
    .tap_read_set   (tap_read_set),
    .tap_read_addr  (tap_read_addr),
    .tap_read_data  (tap_read_data),
    .cfg_mmse       (cfg_mmse),
    .cfg_noise_var  (cfg_noise_var),
    .abort_event    (coef_abort_event),
    .path_valid     (path_valid),
    .path_shift     (path_shift),
    .chain_enable   (chain_enable),
    .weights_ready  (weights_ready),
    .weights_bank   (weights_bank),
    .read_bank      (coef_read_bank),
    .read_addr      (coef_read_addr),
    .read_data      (coef_read_data)
  );

  fde_fft u_fft (
    .clk      (clk_core),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .enable   (chain_enable),
    .in_first (chain_first),
    .in_keep  (window_tag.keep),
    .in0      (chain_even),
    .in1      (chain_odd),
    .out_first(fft_first),
    .out0     (spectrum0),
    .out1     (spectrum1)
  );

  fde_eq_mult u_eq_mult (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .enable        (chain_enable),
    .in_first      (fft_first),
    .in_keep       (fft_keep),
    .in0           (spectrum0),
    .in1           (spectrum1),
    .out0          (equalized0),
    .out1          (equalized1),
    .out_first     (equalized_first),
    .out_keep      (equalized_keep),
    .weights_ready (weights_ready),
    .weights_bank  (weights_bank),
    .coef_read_bank(coef_read_bank),
    .coef_read_addr(coef_read_addr),
    .coef_read_data(coef_read_data)
  );

  fde_ifft u_ifft (
    .clk      (clk_core),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .enable   (chain_enable),
    .in_first (equalized_first),
    .in_keep  (equalized_keep),
    .in0      (equalized0),
    .in1      (equalized1),
    .out0     (ifft_out0),
    .out1     (ifft_out1),
    .out_first(ifft_first)
  );

  fde_reorder u_reorder (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cmd_start       (cmd_start),
    .chain_enable    (chain_enable),
    .chain_first     (chain_first),
    .window_tag      (window_tag),
    .fft_first       (fft_first),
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
    .break_valid     (break_valid),
    .break_frame     (break_frame),
    .word_valid      (word_valid),
    .word            (word),
    .word_last       (word_last),
    .emit            (emit),
    .mark_start      (mark_start),
    .mark_end        (mark_end),
    .abort           (abort),
    .abort_event     (release_abort_event),
    .frame_done      (frame_done),
    .frame_ended     (frame_ended)
  );

  fde_despread u_despread (
    .clk             (clk_core),
    .rst             (core_rst),
    .word_valid      (word_valid),
    .word            (word),
    .word_last       (word_last),
    .emit            (emit),
    .mark_start      (mark_start),
    .mark_end        (mark_end),
    .abort           (abort),
    .sb_soft         (sb_soft),
    .sb_valid        (sb_valid),
    .sb_frame_start  (sb_frame_start),
    .sb_frame_end    (sb_frame_end),
    .saturation_event(saturation_event)
  );

  fde_axi_regs u_axi_regs (
    .clk_axi       (clk_axi),
    .axi_rst       (axi_rst),
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .cfg_enable    (cfg_enable),
    .cfg_mmse      (cfg_mmse),
    .cfg_noise_var (cfg_noise_var),
    .cfg_frame_bits(cfg_frame_bits),
    .cmd_clear     (cmd_clear),
    .cmd_start     (cmd_start),
    .status_event  (status_event),
    .block_started (block_started),
    .frame_ended   (frame_ended)
  );

endmodule
