module fde_coef #(
  parameter int TAP_READ_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // channel estimate
  input  logic        estimate_done,
  input  logic        estimate_set,
  input  logic        cef_start,
  output logic        tap_read_enable,
  output logic        tap_read_set,
  output logic [4:0]  tap_read_addr,
  input  logic [63:0] tap_read_data,

  // configuration and status
  input  logic        cfg_mmse,
  input  logic [15:0] cfg_noise_var,
  output logic        abort_event,

  // strongest path, for the kept part of each window
  output logic        path_valid,
  output logic [4:0]  path_shift,

  // weight banks towards the multiplier
  input  logic        chain_enable,
  output logic        weights_ready,
  output logic        weights_bank,
  input  logic        read_bank,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data
);

  localparam int WIDTH = fde_pkg::COEF_DATA_WIDTH;

  // the first 32 reads bound the taps; the eight passes read from PASS_START on
  localparam int TAP_TIME = TAP_READ_LATENCY + 2;
  localparam int PASS_START = 36;

  // element n of the passes is at each point below in cycle n + its time
  localparam int LANE_TIME = PASS_START + TAP_TIME;
  localparam int PRE_TIME = LANE_TIME - 1;
  localparam int STAGE1_TIME = LANE_TIME + 4;
  localparam int STAGE2_TIME = LANE_TIME + 21;
  localparam int EIGHTH1_TIME = LANE_TIME + 30;
  localparam int STAGE3_TIME = LANE_TIME + 32;
  localparam int MIDDLE_TIME = LANE_TIME + 34;
  localparam int STAGE4_TIME = LANE_TIME + 39;
  localparam int STAGE5_TIME = LANE_TIME + 42;
  localparam int EIGHTH2_TIME = LANE_TIME + 44;
  localparam int H_TIME = LANE_TIME + 47;
  localparam int WORD_TIME = H_TIME + 19;
  localparam int DONE_TIME = WORD_TIME + 255;

  // unit clock
  logic running;
  logic core_clk;

  fde_clock_gate u_gate (
    .clk        (clk),
    .enable     (running | estimate_done | abort_event | rst),
    .test_enable(scan_en),
    .gated_clk  (core_clk)
  );

  // sequence
  logic [9:0]  time_count;
  logic [1:0]  write_active;
  logic [15:0] noise;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      running <= 1'b0;
      time_count <= '0;
      write_active <= '0;
      weights_ready <= 1'b0;
      weights_bank <= 1'b0;
      abort_event <= 1'b0;
      tap_read_set <= 1'b0;
    end else begin
      abort_event <= cef_start & running;
      if (cef_start) begin
        running <= 1'b0;
        write_active <= '0;
      end else if (estimate_done) begin
        running <= 1'b1;
        time_count <= '0;
        weights_ready <= 1'b0;
        tap_read_set <= estimate_set;
      end else if (running) begin
        time_count <= time_count + 10'd1;
        if (time_count == '0) begin
          write_active <= read_bank ? 2'b01 : 2'b10;
        end
        if (time_count == 10'(DONE_TIME)) begin
          running <= 1'b0;
          write_active <= '0;
          weights_ready <= 1'b1;
          weights_bank <= write_active[1];
        end
      end
    end
  end

  // mode and noise variance, sampled once per estimate
  // The MMSE term added to |H|^2 is cfg_noise_var * 2^16 in tap units squared, so software writes
  // 16 times the noise variance per chip, E|n|^2 over I and Q, in chip LSBs squared.
  always_ff @(posedge core_clk) begin
    if (estimate_done) begin
      noise <= cfg_mmse ? cfg_noise_var : 16'd0;
    end
  end

  // tap reads: 32 words for the bound, then eight passes of 32 words
  logic       bound_read;
  logic       pass_read;
  logic [9:0] pass_count;

  assign bound_read = (time_count < 10'd32);
  assign pass_read = (time_count >= 10'(PASS_START)) && (time_count < 10'(PASS_START + 256));
  assign pass_count = time_count - 10'(PASS_START);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      tap_read_enable <= 1'b0;
    end else begin
      tap_read_enable <= running & ~cef_start & (bound_read | pass_read);
    end
  end

  always_ff @(posedge core_clk) begin
    tap_read_addr <= bound_read ? time_count[4:0] : pass_count[4:0];
  end

  logic [63:0] taps;

  always_ff @(posedge core_clk) begin
    taps <= tap_read_data;
  end

  // block scale of the taps
  logic       bound_load;
  logic       bound_add;
  logic [4:0] tap_shift;

  assign bound_load = (time_count == 10'(TAP_TIME + 2));
  assign bound_add = (time_count > 10'(TAP_TIME + 2)) && (time_count <= 10'(TAP_TIME + 33));

  logic [5:0] path_delay;

  fde_coef_bound u_bound (
    .clk       (core_clk),
    .taps      (taps),
    .load      (bound_load),
    .add       (bound_add),
    .tap_shift (tap_shift),
    .path_delay(path_delay)
  );

  // kept chips move two earlier for every two taps that the strongest path lies beyond tap 32
  always_ff @(posedge core_clk) begin
    if (rst) begin
      path_valid <= 1'b0;
    end else begin
      path_valid <= running & ~cef_start & (time_count == 10'(TAP_TIME + 34));
    end
  end

  always_ff @(posedge core_clk) begin
    if (path_delay > 6'd32) begin
      path_shift <= 5'((path_delay - 6'd31) >> 1);
    end else begin
      path_shift <= 5'd0;
    end
  end

  // element positions along the lanes, counted from the first pass element
  logic [7:0] pre_position;
  logic [4:0] stage1_position;
  logic [4:0] stage2_position;
  logic [4:0] eighth1_position;
  logic [4:0] stage3_position;
  logic [7:0] middle_position;
  logic [4:0] stage4_position;
  logic [4:0] stage5_position;
  logic [4:0] eighth2_position;

  always_ff @(posedge core_clk) begin
    if (estimate_done) begin
      pre_position <= 8'(-PRE_TIME);
      stage1_position <= 5'(-STAGE1_TIME);
      stage2_position <= 5'(-STAGE2_TIME);
      eighth1_position <= 5'(-EIGHTH1_TIME);
      stage3_position <= 5'(-STAGE3_TIME);
      middle_position <= 8'(-MIDDLE_TIME);
      stage4_position <= 5'(-STAGE4_TIME);
      stage5_position <= 5'(-STAGE5_TIME);
      eighth2_position <= 5'(-EIGHTH2_TIME);
    end else begin
      pre_position <= pre_position + 8'd1;
      stage1_position <= stage1_position + 5'd1;
      stage2_position <= stage2_position + 5'd1;
      eighth1_position <= eighth1_position + 5'd1;
      stage3_position <= stage3_position + 5'd1;
      middle_position <= middle_position + 8'd1;
      stage4_position <= stage4_position + 5'd1;
      stage5_position <= stage5_position + 5'd1;
      eighth2_position <= eighth2_position + 5'd1;
    end
  end

  logic [4:0] butterfly;
  logic [1:0] rotate_j;
  logic [1:0] eighth_odd;
  logic [1:0] eighth_turn;

  assign butterfly = {stage5_position[0], stage4_position[1], stage3_position[2],
                      stage2_position[3], stage1_position[4]};
  assign rotate_j = {stage5_position[1] & stage5_position[0], stage2_position[4] & stage2_position[3]};
  assign eighth_odd = {eighth2_position[1], eighth1_position[2] & eighth1_position[4]};
  assign eighth_turn = {eighth2_position[0], eighth1_position[2] & eighth1_position[3]};

  // twiddle indices: pre-rotation W64^(a r), a = j[4:2]; between the groups W512^(b (r + 8 f)),
  // b = 4 p[1] + 2 p[0] + lane, f = p[4] + 2 p[3] + 4 p[2]
  logic [8:0] pre_index;
  logic [8:0] middle_index [2];
  logic [5:0] middle_frequency;

  assign middle_frequency = {middle_position[2], middle_position[3], middle_position[4],
                             middle_position[7:5]};

  always_ff @(posedge core_clk) begin
    pre_index <= {6'(pre_position[4:2]) * 6'(pre_position[7:5]), 3'b0};
    middle_index[0] <= 9'({middle_position[1:0], 1'b0}) * 9'(middle_frequency);
    middle_index[1] <= 9'({middle_position[1:0], 1'b1}) * 9'(middle_frequency);
  end

  logic signed [11:0] pre_twiddle_re;
  logic signed [11:0] pre_twiddle_im;
  logic signed [11:0] middle_twiddle_re [2];
  logic signed [11:0] middle_twiddle_im [2];

  fde_coef_twiddle u_pre_twiddle (
    .clk       (core_clk),
    .index     (pre_index),
    .twiddle_re(pre_twiddle_re),
    .twiddle_im(pre_twiddle_im)
  );

  // lanes: even taps and odd taps
  logic signed [WIDTH-1:0] lane_re [2];
  logic signed [WIDTH-1:0] lane_im [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    fde_coef_twiddle u_middle_twiddle (
      .clk       (core_clk),
      .index     (middle_index[lane]),
      .twiddle_re(middle_twiddle_re[lane]),
      .twiddle_im(middle_twiddle_im[lane])
    );

    fde_coef_lane #(
      .WIDTH(WIDTH),
      .ODD  (lane == 1)
    ) u_lane (
      .clk              (core_clk),
      .tap_re           (taps[32*lane+31:32*lane+16]),
      .tap_im           (taps[32*lane+15:32*lane]),
      .tap_shift        (tap_shift),
      .pre_twiddle_re   (pre_twiddle_re),
      .pre_twiddle_im   (pre_twiddle_im),
      .middle_twiddle_re(middle_twiddle_re[lane]),
      .middle_twiddle_im(middle_twiddle_im[lane]),
      .butterfly        (butterfly),
      .rotate_j         (rotate_j),
      .eighth_odd       (eighth_odd),
      .eighth_turn      (eighth_turn),
      .out_re           (lane_re[lane]),
      .out_im           (lane_im[lane])
    );
  end

  // last butterfly across the lanes: bins k and k + 256
  logic signed [WIDTH-1:0] h_re [2];
  logic signed [WIDTH-1:0] h_im [2];

  always_ff @(posedge core_clk) begin
    h_re[0] <= lane_re[0] + lane_re[1];
    h_im[0] <= lane_im[0] + lane_im[1];
    h_re[1] <= lane_re[0] - lane_re[1];
    h_im[1] <= lane_im[0] - lane_im[1];
  end

  // weights, two bins per cycle
  logic [31:0] weight [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_weight
    fde_coef_weight #(
      .WIDTH(WIDTH)
    ) u_weight (
      .clk      (core_clk),
      .h_re     (h_re[lane]),
      .h_im     (h_im[lane]),
      .tap_shift(tap_shift),
      .noise    (noise),
      .weight   (weight[lane])
    );
  end

  // bank writes: request one cycle ahead of the word
  logic       write_valid;
  logic [7:0] write_addr;
  logic [9:0] write_position;

  assign write_position = time_count - 10'(WORD_TIME - 2);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= running & ~cef_start & (time_count >= 10'(WORD_TIME - 2))
                   & (write_position < 10'd256);
    end
  end

  always_ff @(posedge core_clk) begin
    write_addr <= {write_position[0], write_position[1], write_position[2], write_position[3],
                   write_position[4], write_position[7:5]};
  end

  // banks: each bank follows the chain enable while it may be read and the unit clock while it is written
  logic [63:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_clk;
    logic       bank_enable;
    logic       bank_write;
    logic [7:0] bank_addr;

    fde_clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (chain_enable | write_active[bank] | rst),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        bank_enable <= 1'b0;
        bank_write <= 1'b0;
      end else if (write_active[bank]) begin
        bank_enable <= write_valid;
        bank_write <= write_valid;
      end else begin
        bank_enable <= (read_bank == 1'(bank));
        bank_write <= 1'b0;
      end
    end

    always_ff @(posedge bank_clk) begin
      bank_addr <= write_active[bank] ? write_addr : read_addr;
    end

    fde_sram_sp #(
      .WIDTH(64)
    ) u_bank (
      .clk         (bank_clk),
      .test_enable (scan_en),
      .chip_enable (bank_enable),
      .write_enable(bank_write),
      .addr        (bank_addr),
      .write_data  ({weight[1], weight[0]}),
      .read_data   (bank_data[bank])
    );
  end

  // read side, on the chain enable
  logic        read_clk;
  logic [63:0] read_word [2];
  logic [2:0]  read_select;

  fde_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (chain_enable | rst),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word[0] <= bank_data[0];
    read_word[1] <= bank_data[1];
    read_select <= {read_select[1:0], read_bank};
  end

  assign read_data = read_select[2] ? read_word[1] : read_word[0];

endmodule
