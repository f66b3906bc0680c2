module fde_block_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic        cmd_start,
  input  logic [15:0] cfg_frame_bits,
  input  logic        pair_valid,
  input  logic [23:0] pair_data,
  input  logic        pair_cef,
  input  logic        fifo_ready,
  input  logic        overflow_event,
  input  logic        path_valid,
  input  logic [4:0]  path_shift,
  output logic        chain_enable,
  output logic        chain_first,
  output logic [11:0] chain_even,
  output logic [11:0] chain_odd,
  output fde_pkg::window_tag_t window_tag,
  output logic        symbol_valid,
  output logic [1:0]  symbol_frame,
  output logic        symbol_reference,
  output logic        symbol_last,
  output logic        cut_valid,
  output logic [1:0]  cut_frame,
  output logic [12:0] cut_blocks,
  output logic        break_valid,
  output logic [1:0]  break_frame,
  output logic        gap_event,
  output logic        block_started
);

  localparam int BLOCK_PAIRS = 224;
  localparam int SYMBOL_PAIRS = 16;
  localparam int SYMBOLS_PER_BLOCK = 14;
  localparam int FIRST_WINDOW_PAIRS = 368;
  localparam int FIRST_SYMBOL_PAIRS = 592;
  localparam int QUEUE_DEPTH = 4;
  localparam int PENDING_DEPTH = 4;
  localparam int GAP_CYCLES = 8;
  localparam int OVERRUN_PAIRS = 224;
  localparam int EARLY_WINDOW_LIMIT = 32;
  localparam int IDLE_PUSH = 16;
  localparam int DUMMY_IDLE = 64;
  localparam int CHAIN_LATENCY = fde_pkg::FFT_LATENCY + fde_pkg::EQ_LATENCY + fde_pkg::IFFT_LATENCY;
  localparam int HISTORY = (CHAIN_LATENCY + 240 + 255) / 256 - 1;

  // unit clock
  logic unit_clk;
  logic busy;

  fde_clock_gate u_gate (
    .clk        (clk),
    .enable     (cfg_enable | busy | rst),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // input register
  logic        in_valid;
  logic [23:0] in_data;
  logic        in_cef;
  logic        in_lost;
  logic        enable_q;
  logic        drop;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_lost <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      in_valid <= pair_valid & cfg_enable;
      in_lost <= ~fifo_ready | overflow_event;
      enable_q <= cfg_enable;
    end
  end

  always_ff @(posedge unit_clk) begin
    in_data <= pair_data;
    in_cef <= pair_cef;
  end

  assign drop = cmd_start;

  // frame state at the arrival side
  logic        grid_active;
  logic [8:0]  grid_remaining;
  logic [1:0]  grid_lead;
  logic [12:0] grid_block;
  logic [16:0] grid_first_symbol;
  logic [1:0]  frame_number;
  logic [15:0] frame_bits;
  logic        frame_live;
  logic [9:0]  symbol_remaining;
  logic [15:0] symbol_index;
  logic [4:0]  grid_shift;
  logic        grid_keep;
  logic        grid_end;
  logic        cef_arrival;
  logic        symbol_valid_next;
  logic        reference_done;
  logic        frame_numbered;
  logic        frame_finished;
  logic        shift_accept;
  logic        early_push;
  logic        cef_push;
  logic        next_keep;
  logic [4:0]  idle_count;

  logic        progress_active;
  logic [8:0]  progress_remaining;
  fde_pkg::window_tag_t progress_tag;
  logic        progress_end;
  logic        progress_busy;
  logic        progress_early;
  logic        progress_capture;

  assign cef_arrival = in_valid & in_cef;
  assign reference_done = symbol_valid_next & ~in_lost & ~drop & (symbol_index == 16'd0);
  assign grid_keep = (grid_lead == 2'd0) & (grid_first_symbol <= {1'b0, frame_bits});
  assign next_keep = (grid_lead == 2'd0) & (grid_first_symbol + 17'(SYMBOLS_PER_BLOCK) <= {1'b0, frame_bits});
  assign grid_end = in_valid & grid_active & (grid_remaining == 9'd1);
  assign shift_accept = path_valid & grid_active & ~cef_arrival
                      & ((grid_lead != 2'd0) | ((grid_block == 13'd0) & ~grid_end & ~early_push));
  assign progress_end = (in_valid & progress_active & (progress_remaining == 9'd1)) | progress_early;
  assign progress_busy = progress_active & ~progress_end;

  // When the shift has held the grid back so that the frame's last symbol lies in the next block, a cef
  // start after that symbol ends the kept window in progress at once, and the next block runs as the
  // progress window. Otherwise the window in progress becomes the progress window, kept when its frame
  // has ended.
  assign cef_push = cef_arrival & frame_finished & grid_active & grid_keep & next_keep;
  assign progress_capture = cef_arrival & ~progress_busy;

  always_ff @(posedge unit_clk) begin
    if (rst || drop) begin
      grid_active <= 1'b0;
      progress_active <= 1'b0;
      frame_live <= 1'b0;
    end else if (cef_arrival) begin
      grid_active <= 1'b1;
      frame_live <= ~in_lost;
      progress_active <= progress_busy | (progress_capture & grid_active & (cef_push | ~grid_end));
    end else begin
      if (progress_end) begin
        progress_active <= 1'b0;
      end
      if (in_lost || (symbol_valid_next && symbol_index == frame_bits)) begin
        frame_live <= 1'b0;
      end
    end
  end

  // pairs lost in the crossing fifo: every window not yet complete carries no data, and the
  // grid keeps running so that complete blocks still leave the chain
  logic broken;

  always_ff @(posedge unit_clk) begin
    if (rst || drop) begin
      broken <= 1'b0;
    end else if (cef_arrival) begin
      broken <= in_lost;
    end else if (in_lost) begin
      broken <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      break_valid <= 1'b0;
    end else begin
      break_valid <= in_lost & frame_live & frame_numbered & ~cef_arrival & ~drop;
    end
  end

  always_ff @(posedge unit_clk) begin
    break_frame <= frame_number;
  end

  assign symbol_valid_next = in_valid & frame_live & ~in_cef & (symbol_remaining == 10'd1);

  // frame numbers
  // A frame takes its number when its reference symbol completes, so cef starts that never reach it
  // take none and cannot alias a frame whose soft bits still wait.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      frame_number <= 2'd0;
    end else if (reference_done) begin
      frame_number <= frame_number + 2'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || drop || cef_arrival) begin
      frame_numbered <= 1'b0;
    end else if (reference_done) begin
      frame_numbered <= 1'b1;
    end
  end

  // all symbols of the frame arrived
  always_ff @(posedge unit_clk) begin
    if (rst || drop || cef_arrival) begin
      frame_finished <= 1'b0;
    end else if (symbol_valid_next && !in_lost && symbol_index == frame_bits) begin
      frame_finished <= 1'b1;
    end
  end

  // pairs stopped
  always_ff @(posedge unit_clk) begin
    if (rst || in_valid) begin
      idle_count <= 5'd0;
    end else if (idle_count != 5'(IDLE_PUSH)) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  // start the new grid one window earlier when the old window in progress is about to end
  logic early_window;

  assign early_window = grid_active & ~progress_busy & ~cef_push & (grid_remaining <= 9'(EARLY_WINDOW_LIMIT));

  // The shift of the strongest path delays the window of block 0 and every later one. An early push ends
  // the window in progress without its last pairs, which only a finished frame allows, and keeps the grid.
  logic [4:0] shift_pending;
  logic [8:0] shift_pairs;

  always_comb begin
    if (grid_lead == 2'd0) begin
      shift_pairs = shift_accept ? 9'(path_shift) : 9'd0;
    end else if (grid_end && grid_lead == 2'd1) begin
      shift_pairs = shift_accept ? 9'(path_shift) : 9'(shift_pending);
    end else begin
      shift_pairs = 9'd0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cef_arrival) begin
      shift_pending <= 5'd0;
    end else if (shift_accept) begin
      shift_pending <= path_shift;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cef_arrival) begin
      if (early_window) begin
        grid_remaining <= 9'(FIRST_WINDOW_PAIRS - BLOCK_PAIRS - 1);
        grid_lead <= 2'd3;
      end else begin
        grid_remaining <= 9'(FIRST_WINDOW_PAIRS - 1);
        grid_lead <= 2'd2;
      end
      grid_block <= 13'd0;
      grid_first_symbol <= 17'd0;
      grid_shift <= 5'd0;
      frame_bits <= cfg_frame_bits;
    end else if (grid_active) begin
      if (early_push) begin
        grid_remaining <= grid_remaining + 9'(BLOCK_PAIRS);
        grid_block <= grid_block + 13'd1;
        grid_first_symbol <= grid_first_symbol + 17'(SYMBOLS_PER_BLOCK);
      end else if (grid_end) begin
        grid_remaining <= 9'(BLOCK_PAIRS) + shift_pairs;
        if (grid_lead != 2'd0) begin
          grid_lead <= grid_lead - 2'd1;
        end else begin
          grid_block <= grid_block + 13'd1;
          grid_first_symbol <= grid_first_symbol + 17'(SYMBOLS_PER_BLOCK);
        end
      end else if (in_valid) begin
        grid_remaining <= grid_remaining - 9'd1 + shift_pairs;
      end else begin
        grid_remaining <= grid_remaining + shift_pairs;
      end
      if (shift_accept) begin
        grid_shift <= path_shift;
      end
    end
  end

  // old-grid window in progress at a cef start
  always_ff @(posedge unit_clk) begin
    if (progress_capture && cef_push) begin
      progress_remaining <= grid_remaining - 9'd1 + 9'(BLOCK_PAIRS);
      progress_tag.frame <= frame_number;
      progress_tag.block <= grid_block[7:0] + 8'd1;
      progress_tag.keep <= ~broken;
      progress_tag.shift <= grid_shift;
    end else if (progress_capture) begin
      progress_remaining <= grid_remaining - 9'd1;
      progress_tag.frame <= frame_number;
      progress_tag.block <= grid_block[7:0];
      progress_tag.keep <= grid_keep & ~frame_live & ~broken;
      progress_tag.shift <= grid_shift;
    end else if (in_valid && progress_active) begin
      progress_remaining <= progress_remaining - 9'd1;
    end
  end

  // cut frame
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= cef_arrival & frame_live & frame_numbered & ~drop;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cef_arrival) begin
      cut_frame <= frame_number;
      if (grid_lead == 2'd0) begin
        cut_blocks <= grid_block;
      end else begin
        cut_blocks <= 13'd0;
      end
    end
  end

  // symbol complete events
  always_ff @(posedge unit_clk) begin
    if (cef_arrival) begin
      symbol_remaining <= 10'(FIRST_SYMBOL_PAIRS - 1);
      symbol_index <= 16'd0;
    end else if (in_valid && frame_live) begin
      if (symbol_remaining == 10'd1) begin
        symbol_remaining <= 10'(SYMBOL_PAIRS);
        symbol_index <= symbol_index + 16'd1;
      end else begin
        symbol_remaining <= symbol_remaining - 10'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= symbol_valid_next & ~in_lost & ~drop;
    end
  end

  always_ff @(posedge unit_clk) begin
    symbol_frame <= reference_done ? frame_number + 2'd1 : frame_number;
    symbol_reference <= symbol_index == 16'd0;
    symbol_last <= symbol_index == frame_bits;
  end

  // afe gap inside a frame
  logic [3:0] idle_cycles;

  always_ff @(posedge unit_clk) begin
    if (rst || in_valid || !frame_live) begin
      idle_cycles <= 4'd0;
      gap_event <= 1'b0;
    end else begin
      if (idle_cycles != 4'(GAP_CYCLES)) begin
        idle_cycles <= idle_cycles + 4'd1;
      end
      gap_event <= idle_cycles == 4'(GAP_CYCLES - 1);
    end
  end

  // window records, pushed with the window's last pair
  logic [8:0]  arrival_address;
  logic        window_push;
  fde_pkg::window_tag_t push_tag;
  logic [8:0]  push_start;

  // the frame's last kept windows leave without the pairs that follow the frame once the pairs stop
  logic queue_empty;

  logic pairs_stopped;

  assign pairs_stopped = ~in_valid & (idle_count == 5'(IDLE_PUSH)) & queue_empty;
  assign progress_early = progress_active & progress_tag.keep & pairs_stopped;
  assign early_push = frame_finished & grid_active & grid_keep & pairs_stopped & ~progress_early;
  assign window_push = grid_end | progress_end | early_push | cef_push;
  assign push_start = arrival_address + (progress_end ? progress_remaining : grid_remaining) - 9'd256;

  always_comb begin
    if (progress_end) begin
      push_tag.frame = progress_tag.frame;
      push_tag.block = progress_tag.block;
      push_tag.keep = progress_tag.keep & ~broken & ~in_lost;
      push_tag.shift = progress_tag.shift;
    end else begin
      push_tag.frame = frame_number;
      push_tag.block = grid_block[7:0];
      push_tag.keep = grid_keep & ~(cef_arrival & frame_live) & ~broken & ~in_lost;
      push_tag.shift = grid_shift;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      arrival_address <= 9'd0;
    end else if (in_valid) begin
      arrival_address <= arrival_address + 9'd1;
    end
  end

  logic [8:0]  pending_start [PENDING_DEPTH];
  fde_pkg::window_tag_t pending_tag [PENDING_DEPTH];
  logic [1:0]  pending_write;
  logic [1:0]  pending_read;
  logic [2:0]  pending_count;
  logic [2:0]  windows_ready;
  logic        window_take;
  logic        window_skip;
  logic        window_start;
  logic        window_done;
  logic [HISTORY-1:0] keep_history;

  always_ff @(posedge unit_clk) begin
    if (window_push) begin
      pending_start[pending_write] <= push_start;
      pending_tag[pending_write] <= push_tag;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || drop) begin
      pending_write <= 2'd0;
      pending_read <= 2'd0;
      pending_count <= 3'd0;
    end else begin
      if (window_push) begin
        pending_write <= pending_write + 2'd1;
      end
      if (window_take) begin
        pending_read <= pending_read + 2'd1;
      end
      pending_count <= pending_count + 3'(window_push) - 3'(window_take);
    end
  end

  // write queue
  logic [23:0] queue_data [QUEUE_DEPTH];
  logic        queue_end [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [8:0]  write_address;
  logic        write_grant;
  logic        read_request;
  logic [8:0]  read_address;

  assign write_grant = (queue_count != 3'd0) & ~(read_request & (read_address[0] == write_address[0]));
  assign queue_empty = queue_count == 3'd0;

  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      queue_data[queue_write] <= in_data;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || drop) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_end[i] <= 1'b0;
      end
    end else if (in_valid) begin
      queue_end[queue_write] <= window_push;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      write_address <= 9'd0;
    end else begin
      if (in_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (write_grant) begin
        queue_read <= queue_read + 2'd1;
        write_address <= write_address + 9'd1;
      end
      queue_count <= queue_count + 3'(in_valid) - 3'(write_grant);
    end
  end

  assert property (@(posedge unit_clk) disable iff (rst) !(in_valid && queue_count == 3'(QUEUE_DEPTH) && !write_grant));
  assert property (@(posedge unit_clk) disable iff (rst) !(window_push && pending_count == 3'(PENDING_DEPTH) && !window_take));

  always_ff @(posedge unit_clk) begin
    if (rst || drop) begin
      windows_ready <= 3'd0;
    end else begin
      windows_ready <= windows_ready + 3'(write_grant & queue_end[queue_read]) + 3'(early_push | progress_early) - 3'(window_take);
    end
  end

  // window read, one word a cycle
  logic [7:0]  read_count;
  logic        read_first;
  fde_pkg::window_tag_t read_tag;
  logic [8:0]  overrun_pairs;

  // A drop window is skipped when none of the windows that the chain still holds carries kept data,
  // because then nothing needs it to move on, and when a dummy window has already taken its place.
  logic [1:0] dummy_credit;

  assign window_done = ~read_request | (read_count == 8'd255);
  assign window_take = (windows_ready != 3'd0) & window_done;
  assign window_skip = ~pending_tag[pending_read].keep & ((keep_history == '0) | (dummy_credit != 2'd0));
  assign window_start = window_take & ~window_skip;

  // Dummy windows carry the last kept windows out of the chain when no window comes in time, once the
  // arrival side has no kept window to come and no pushed window waits for its last write: at once when
  // the pairs have stopped, else after DUMMY_IDLE free cycles of the chain.
  logic [7:0] free_cycles;
  logic       dummy_start;
  logic       kept_to_come;

  assign kept_to_come = (frame_live & (grid_lead == 2'd0)) | (frame_finished & grid_active & grid_keep)
                      | (progress_active & progress_tag.keep);
  assign dummy_start = (keep_history != '0) & window_done & (pending_count == 3'd0) & ~kept_to_come
                     & ((idle_count == 5'(IDLE_PUSH)) | (free_cycles == 8'(DUMMY_IDLE)));

  always_ff @(posedge unit_clk) begin
    if (rst || drop || (window_start && pending_tag[pending_read].keep)) begin
      dummy_credit <= 2'd0;
    end else if (dummy_start && dummy_credit != 2'd3) begin
      dummy_credit <= dummy_credit + 2'd1;
    end else if (window_take && window_skip && dummy_credit != 2'd0) begin
      dummy_credit <= dummy_credit - 2'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || window_start || dummy_start || read_request) begin
      free_cycles <= 8'd0;
    end else if (free_cycles != 8'(DUMMY_IDLE)) begin
      free_cycles <= free_cycles + 8'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || drop) begin
      keep_history <= '0;
    end else if (window_start) begin
      keep_history <= {keep_history[HISTORY-2:0], pending_tag[pending_read].keep};
    end else if (dummy_start) begin
      keep_history <= {keep_history[HISTORY-2:0], 1'b0};
    end
  end
  assign overrun_pairs = arrival_address - pending_start[pending_read];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_request <= 1'b0;
    end else if (window_start || dummy_start) begin
      read_request <= 1'b1;
    end else if (window_done) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (window_start) begin
      read_count <= 8'd0;
      read_address <= pending_start[pending_read];
      read_tag.frame <= pending_tag[pending_read].frame;
      read_tag.block <= pending_tag[pending_read].block;
      read_tag.keep <= pending_tag[pending_read].keep & (overrun_pairs < 9'(256 + OVERRUN_PAIRS));
      read_tag.shift <= pending_tag[pending_read].shift;
    end else if (dummy_start) begin
      read_count <= 8'd0;
      read_tag.frame <= frame_number;
      read_tag.block <= 8'd0;
      read_tag.keep <= 1'b0;
      read_tag.shift <= 5'd0;
    end else begin
      read_count <= read_count + 8'd1;
      read_address <= read_address + 9'd1;
    end
  end

  assign read_first = read_count == 8'd0;

  // macro ports, read first, then the queued write
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [7:0]  macro_address [2];
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data [2];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      macro_enable <= 2'b00;
      macro_write <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        macro_enable[i] <= (read_request & (read_address[0] == i[0])) | (write_grant & (write_address[0] == i[0]));
        macro_write[i] <= ~(read_request & (read_address[0] == i[0]));
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (read_request && read_address[0] == i[0]) begin
        macro_address[i] <= read_address[8:1];
      end else begin
        macro_address[i] <= write_address[8:1];
      end
    end
    macro_write_data <= {8'd0, queue_data[queue_read]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_macro
    fde_sram_sp #(.WIDTH(32)) u_sram (
      .clk         (unit_clk),
      .test_enable (scan_en),
      .chip_enable (macro_enable[i]),
      .write_enable(macro_write[i]),
      .addr        (macro_address[i]),
      .write_data  (macro_write_data),
      .read_data   (macro_read_data[i])
    );
  end

  // read pipeline to the chain
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_select;
  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_select;
  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_select;
  logic [23:0] read_word [2];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      chain_enable <= 1'b0;
    end else begin
      stage1_valid <= read_request;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      chain_enable <= stage3_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    stage1_first <= read_request & read_first;
    stage1_select <= read_address[0];
    stage2_first <= stage1_first;
    stage2_select <= stage1_select;
    stage3_first <= stage2_first;
    stage3_select <= stage2_select;
    read_word[0] <= macro_read_data[0][23:0];
    read_word[1] <= macro_read_data[1][23:0];
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      chain_first <= 1'b0;
    end else begin
      chain_first <= stage3_valid & stage3_first;
    end
  end

  always_ff @(posedge unit_clk) begin
    chain_even <= read_word[stage3_select][11:0];
    chain_odd <= read_word[stage3_select][23:12];
    if (stage3_first) begin
      window_tag <= read_tag;
    end
  end

  assign block_started = chain_first;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      busy <= 1'b1;
    end else begin
      busy <= enable_q | read_request | stage1_valid | stage2_valid | stage3_valid | chain_enable | (queue_count != 3'd0)
            | (keep_history != '0) | kept_to_come | frame_live;
    end
  end

endmodule
