module fde_reorder
  import fde_pkg::FFT_WIDTH;
  import fde_pkg::RELEASE_DELAY;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       cfg_enable,
  input  logic                       cmd_start,
  input  logic                       chain_enable,
  input  logic                       chain_first,
  input  fde_pkg::window_tag_t       window_tag,
  input  logic                       fft_first,
  output logic                       fft_keep,
  input  logic                       ifft_first,
  input  logic [2*FFT_WIDTH-1:0]     ifft_out0,
  input  logic [2*FFT_WIDTH-1:0]     ifft_out1,
  input  logic                       symbol_valid,
  input  logic [1:0]                 symbol_frame,
  input  logic                       symbol_reference,
  input  logic                       symbol_last,
  input  logic                       cut_valid,
  input  logic [1:0]                 cut_frame,
  input  logic [12:0]                cut_blocks,
  input  logic                       break_valid,
  input  logic [1:0]                 break_frame,
  output logic                       word_valid,
  output logic [31:0]                word,
  output logic                       word_last,
  output logic                       emit,
  output logic                       mark_start,
  output logic                       mark_end,
  output logic                       abort,
  output logic                       abort_event,
  output logic                       frame_done,
  output logic                       frame_ended
);

  localparam int W = FFT_WIDTH;
  localparam int TAG_DEPTH = 4;
  localparam int TIMESTAMP_DEPTH = RELEASE_DELAY / 16 + 2;
  localparam int TIMESTAMP_POINTER = $clog2(TIMESTAMP_DEPTH);
  localparam int BLOCKS = 8;
  localparam int FIRST_KEPT = 16;
  localparam int LAST_KEPT = 239;
  localparam int SYMBOL_WORDS = 16;
  localparam int SYMBOLS_PER_BLOCK = 14;

  // the release stage sees a symbol event two cycles after the crossing fifo put out its last pair,
  // and its first word leaves eight cycles after the release
  localparam int DUE_OFFSET = RELEASE_DELAY - 10;

  function automatic logic [7:0] saturate8(input logic signed [W-1:0] value);
    if (value > W'(127)) begin
      return 8'sd127;
    end else if (value < -W'(128)) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  function automatic logic [9:0] block_base(input logic [4:0] block);
    return {block[1:0], 8'd0} - {block[4:0], 5'd0};
  endfunction

  // unit clock
  logic unit_clk;
  logic busy;

  fde_clock_gate u_gate (
    .clk        (clk),
    .enable     (cfg_enable | chain_enable | busy | rst),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  logic drop;
  logic enable_q;

  assign drop = cmd_start;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  // window tags in flight through the chain
  fde_pkg::window_tag_t tag_memory [TAG_DEPTH];
  logic [1:0] tag_write;
  logic [1:0] tag_read;
  logic [2:0] tag_count;
  logic       tag_push;
  logic       tag_pop;

  assign tag_push = chain_enable & chain_first;
  assign tag_pop = chain_enable & ifft_first;

  always_ff @(posedge unit_clk) begin
    if (tag_push) begin
      tag_memory[tag_write] <= window_tag;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      tag_write <= 2'd0;
      tag_read <= 2'd0;
      tag_count <= 3'd0;
    end else begin
      if (tag_push) begin
        tag_write <= tag_write + 2'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 2'd1;
      end
      tag_count <= tag_count + 3'(tag_push) - 3'(tag_pop);
    end
  end

  assert property (@(posedge unit_clk) disable iff (rst) !(tag_pop && tag_count == 3'd0));
  assert property (@(posedge unit_clk) disable iff (rst) !(tag_push && tag_count == 3'(TAG_DEPTH) && !tag_pop));

  // keep flag of the window leaving the fft, for the weight bank choice
  logic [1:0] spectrum_read;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      spectrum_read <= 2'd0;
    end else if (chain_enable && fft_first) begin
      spectrum_read <= spectrum_read + 2'd1;
    end
  end

  assign fft_keep = tag_memory[spectrum_read].keep;

  // ifft output index and window tag
  // The tag of the window that leaves the ifft next is registered ahead of its first word, because a
  // shifted window keeps words from index 0 on.
  logic       upcoming_keep;
  logic [1:0] upcoming_frame;
  logic [7:0] upcoming_block;
  logic [9:0] upcoming_base;
  logic [7:0] upcoming_first;
  logic [7:0] upcoming_last;
  logic       current_keep;
  logic [1:0] current_frame;
  logic [7:0] current_block;
  logic [9:0] current_base;
  logic [7:0] current_first;
  logic [7:0] current_last;
  logic       window_keep;
  logic [1:0] window_frame;
  logic [7:0] window_block;
  logic [9:0] window_base;
  logic [7:0] window_first;
  logic [7:0] window_last;
  logic [7:0] next_index;
  logic [7:0] index;
  logic       kept;

  always_ff @(posedge unit_clk) begin
    upcoming_keep <= tag_memory[tag_read].keep;
    upcoming_frame <= tag_memory[tag_read].frame;
    upcoming_block <= tag_memory[tag_read].block;
    upcoming_base <= block_base(tag_memory[tag_read].block[4:0]) - 10'(FIRST_KEPT) + 10'(tag_memory[tag_read].shift);
    upcoming_first <= 8'(FIRST_KEPT) - 8'(tag_memory[tag_read].shift);
    upcoming_last <= 8'(LAST_KEPT) - 8'(tag_memory[tag_read].shift);
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      current_keep <= 1'b0;
    end else if (tag_pop) begin
      current_keep <= upcoming_keep;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (tag_pop) begin
      current_frame <= upcoming_frame;
      current_block <= upcoming_block;
      current_base <= upcoming_base;
      current_first <= upcoming_first;
      current_last <= upcoming_last;
    end
    if (chain_enable) begin
      next_index <= index + 8'd1;
    end
  end

  assign window_keep = ifft_first ? upcoming_keep : current_keep;
  assign window_frame = ifft_first ? upcoming_frame : current_frame;
  assign window_block = ifft_first ? upcoming_block : current_block;
  assign window_base = ifft_first ? upcoming_base : current_base;
  assign window_first = ifft_first ? upcoming_first : current_first;
  assign window_last = ifft_first ? upcoming_last : current_last;
  assign index = ifft_first ? 8'd0 : next_index;
  assign kept = chain_enable & window_keep & (index >= window_first) & (index <= window_last);

  // join the lanes, two saturated chips a word
  logic        join_valid;
  logic [31:0] join_word;
  logic [9:0]  join_address;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= kept;
    end
  end

  always_ff @(posedge unit_clk) begin
    join_word[31:24] <= saturate8(ifft_out1[2*W-1:W]);
    join_word[23:16] <= saturate8(ifft_out1[W-1:0]);
    join_word[15:8] <= saturate8(ifft_out0[2*W-1:W]);
    join_word[7:0] <= saturate8(ifft_out0[W-1:0]);
    join_address <= window_base + 10'(index);
  end

  // write progress per block
  logic        block_valid [BLOCKS];
  logic [1:0]  block_frame [BLOCKS];
  logic [7:0]  block_number [BLOCKS];
  logic [7:0]  block_words [BLOCKS];
  logic [2:0]  slot;
  logic        block_opening;

  assign slot = window_block[2:0];
  assign block_opening = kept & (index == window_first);

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < BLOCKS; i++) begin
      if (rst) begin
        block_valid[i] <= 1'b0;
      end else if (block_opening && 3'(i) == slot) begin
        block_valid[i] <= 1'b1;
      end else if (block_opening && (3'(i) == slot + 3'd3 || 3'(i) == slot + 3'd4)) begin
        block_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (kept) begin
      if (block_opening) begin
        block_frame[slot] <= window_frame;
        block_number[slot] <= window_block;
        block_words[slot] <= 8'd1;
      end else begin
        block_words[slot] <= block_words[slot] + 8'd1;
      end
    end
  end

  // write holding register per macro, so a write waits out one read
  logic        holding_valid [4];
  logic [7:0]  holding_row [4];
  logic [31:0] holding_word [4];
  logic        read_request;
  logic [9:0]  read_address;
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [7:0]  macro_address [4];
  logic [31:0] macro_write_data [4];
  logic [31:0] macro_read_data [4];
  logic [3:0]  read_select;
  logic [3:0]  write_select;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_select[i] = read_request & (read_address[1:0] == 2'(i));
      write_select[i] = holding_valid[i] & ~read_select[i];
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        holding_valid[i] <= 1'b0;
      end else if (join_valid && join_address[1:0] == 2'(i)) begin
        holding_valid[i] <= 1'b1;
      end else if (write_select[i]) begin
        holding_valid[i] <= 1'b0;
      end
    end
  end

  assert property (@(posedge unit_clk) disable iff (rst) !(join_valid && holding_valid[join_address[1:0]] && !write_select[join_address[1:0]]));

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (join_valid && join_address[1:0] == 2'(i)) begin
        holding_row[i] <= join_address[9:2];
        holding_word[i] <= join_word;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      macro_enable <= 4'd0;
      macro_write <= 4'd0;
    end else begin
      macro_enable <= read_select | write_select;
      macro_write <= write_select;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (read_select[i]) begin
        macro_address[i] <= read_address[9:2];
      end else begin
        macro_address[i] <= holding_row[i];
      end
      macro_write_data[i] <= holding_word[i];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_macro
    fde_sram_sp #(.WIDTH(32)) u_sram (
      .clk         (unit_clk),
      .test_enable (scan_en),
      .chip_enable (macro_enable[i]),
      .write_enable(macro_write[i]),
      .addr        (macro_address[i]),
      .write_data  (macro_write_data[i]),
      .read_data   (macro_read_data[i])
    );
  end

  // symbol complete timestamps
  logic [11:0] now;
  logic [11:0] due_memory [TIMESTAMP_DEPTH];
  logic [1:0]  frame_memory [TIMESTAMP_DEPTH];
  logic        reference_memory [TIMESTAMP_DEPTH];
  logic        last_memory [TIMESTAMP_DEPTH];
  logic        break_memory [TIMESTAMP_DEPTH];
  logic [TIMESTAMP_POINTER-1:0] stamp_write;
  logic [TIMESTAMP_POINTER-1:0] stamp_read;
  logic [TIMESTAMP_POINTER:0]   stamp_count;
  logic        head_ready;
  logic [11:0] head_due;
  logic [11:0] head_age;
  logic [1:0]  head_frame;
  logic        head_reference;
  logic        head_last;
  logic        head_break;
  logic        release_now;
  logic        stamp_push;

  // An entry leaves once its due time is reached, so one that falls due in the cycle after a release
  // leaves a cycle late instead of waiting for the time to wrap.
  assign stamp_push = (symbol_valid | break_valid) & ~drop;
  assign head_age = now - head_due;
  assign release_now = head_ready & ~head_age[11] & ~drop;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      now <= 12'd0;
    end else begin
      now <= now + 12'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stamp_push) begin
      due_memory[stamp_write] <= now + 12'(DUE_OFFSET);
      frame_memory[stamp_write] <= break_valid ? break_frame : symbol_frame;
      reference_memory[stamp_write] <= symbol_reference & ~break_valid;
      last_memory[stamp_write] <= symbol_last;
      break_memory[stamp_write] <= break_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || drop) begin
      stamp_write <= '0;
      stamp_read <= '0;
      stamp_count <= '0;
      head_ready <= 1'b0;
    end else begin
      if (stamp_push) begin
        stamp_write <= (stamp_write == TIMESTAMP_POINTER'(TIMESTAMP_DEPTH - 1)) ? '0 : stamp_write + 1'b1;
      end
      if (release_now) begin
        stamp_read <= (stamp_read == TIMESTAMP_POINTER'(TIMESTAMP_DEPTH - 1)) ? '0 : stamp_read + 1'b1;
      end
      stamp_count <= stamp_count + (TIMESTAMP_POINTER + 1)'(stamp_push) - (TIMESTAMP_POINTER + 1)'(release_now);
      head_ready <= (stamp_count != '0) & ~release_now;
    end
  end

  assert property (@(posedge unit_clk) disable iff (rst) !(stamp_push && stamp_count == (TIMESTAMP_POINTER + 1)'(TIMESTAMP_DEPTH)));
  assert property (@(posedge unit_clk) disable iff (rst) !(symbol_valid && break_valid));

  always_ff @(posedge unit_clk) begin
    head_due <= due_memory[stamp_read];
    head_frame <= frame_memory[stamp_read];
    head_reference <= reference_memory[stamp_read];
    head_last <= last_memory[stamp_read];
    head_break <= break_memory[stamp_read];
  end

  // cut frames: blocks that completed before the next cef start
  logic        cut_known [4];
  logic [12:0] cut_limit [4];

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        cut_known[i] <= 1'b0;
      end else if (cut_valid && cut_frame == 2'(i)) begin
        cut_known[i] <= 1'b1;
      end else if (stamp_push && symbol_reference && symbol_frame == 2'(i)) begin
        cut_known[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cut_valid) begin
      cut_limit[cut_frame] <= cut_blocks;
    end
  end

  // symbol position of the released entry
  logic [1:0]  release_frame;
  logic        release_last;
  logic [15:0] release_symbol;
  logic [12:0] release_block;
  logic [3:0]  release_offset;
  logic [9:0]  release_base;
  logic        check_valid;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= release_now;
    end
  end

  logic release_break;
  logic release_break_match;

  always_ff @(posedge unit_clk) begin
    release_break <= head_break;
    release_break_match <= head_frame == release_frame;
  end

  // a break entry closes the frame it belongs to and leaves the symbol position as it is
  always_ff @(posedge unit_clk) begin
    if (release_now && !head_break) begin
      release_frame <= head_frame;
      release_last <= head_last;
      if (head_reference) begin
        release_symbol <= 16'd0;
        release_block <= 13'd0;
        release_offset <= 4'd0;
        release_base <= 10'd0;
      end else begin
        release_symbol <= release_symbol + 16'd1;
        release_base <= release_base + 10'(SYMBOL_WORDS);
        if (release_offset == 4'(SYMBOLS_PER_BLOCK - 1)) begin
          release_offset <= 4'd0;
          release_block <= release_block + 13'd1;
        end else begin
          release_offset <= release_offset + 4'd1;
        end
      end
    end
  end

  // look up the block and the cut
  logic        lookup_valid;
  logic        lookup_block_valid;
  logic [1:0]  lookup_block_frame;
  logic [7:0]  lookup_block_number;
  logic [7:0]  lookup_block_words;
  logic [7:0]  lookup_needed;
  logic        lookup_cut;
  logic [12:0] lookup_cut_limit;
  logic        lookup_block_last;
  logic        lookup_break;
  logic        lookup_break_match;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= check_valid & ~drop;
    end
  end

  always_ff @(posedge unit_clk) begin
    lookup_block_valid <= block_valid[release_block[2:0]];
    lookup_block_frame <= block_frame[release_block[2:0]];
    lookup_block_number <= block_number[release_block[2:0]];
    lookup_block_words <= block_words[release_block[2:0]];
    lookup_needed <= {release_offset, 4'd0} + 8'(SYMBOL_WORDS);
    lookup_cut <= cut_known[release_frame];
    lookup_cut_limit <= cut_limit[release_frame];
    lookup_block_last <= release_offset == 4'(SYMBOLS_PER_BLOCK - 1);
    lookup_break <= release_break;
    lookup_break_match <= release_break_match;
  end

  // decide: send, drop quietly, or abort
  logic decide_valid;
  logic decide_present;
  logic decide_beyond_cut;
  logic decide_cut_end;
  logic decide_reference;
  logic decide_first;
  logic decide_last;
  logic decide_break;
  logic decide_break_match;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= lookup_valid & ~drop;
    end
  end

  always_ff @(posedge unit_clk) begin
    decide_present <= lookup_block_valid & (lookup_block_frame == release_frame) & (lookup_block_number == release_block[7:0]) & (lookup_block_words >= lookup_needed);
    decide_beyond_cut <= lookup_cut & (release_block >= lookup_cut_limit);
    decide_cut_end <= lookup_cut & (release_block + 13'd1 == lookup_cut_limit) & lookup_block_last;
    decide_reference <= release_symbol == 16'd0;
    decide_first <= release_symbol == 16'd1;
    decide_last <= release_last;
    decide_break <= lookup_break;
    decide_break_match <= lookup_break_match;
  end

  // frame state at the east port
  logic frame_dead;
  logic frame_open;
  logic send;
  logic send_abort;
  logic send_end;
  logic rearm_abort;

  assign send = decide_valid & ~drop & ~frame_dead & ~decide_break & ~decide_beyond_cut & decide_present;
  assign send_abort = decide_valid & ~drop & ~frame_dead & (decide_break ? decide_break_match : ~decide_beyond_cut & ~decide_present);
  assign send_end = decide_last | decide_cut_end;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      frame_dead <= 1'b1;
    end else if (drop) begin
      frame_dead <= 1'b1;
    end else if (release_now && head_reference) begin
      frame_dead <= 1'b0;
    end else if (send_abort || (send && send_end)) begin
      frame_dead <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      frame_open <= 1'b0;
    end else if (send_abort || (send && send_end) || rearm_abort) begin
      frame_open <= 1'b0;
    end else if (send && decide_first) begin
      frame_open <= 1'b1;
    end
  end

  // a re-arm closes an open frame with an abort marker once the burst in flight has left
  logic rearm_pending;
  logic burst_active;
  logic data_active;

  assign rearm_abort = rearm_pending & frame_open & ~burst_active & ~decide_valid;

  // a release abort also waits for the burst in flight, so the marker follows every soft bit sent
  logic release_abort;
  logic release_abort_pending;

  assign release_abort = (send_abort | release_abort_pending) & ~data_active;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      release_abort_pending <= 1'b0;
    end else begin
      release_abort_pending <= (send_abort | release_abort_pending) & data_active;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      rearm_pending <= 1'b0;
    end else if (rearm_abort || !frame_open) begin
      rearm_pending <= 1'b0;
    end else if (drop) begin
      rearm_pending <= 1'b1;
    end
  end

  // read burst of sixteen words
  logic [3:0] burst_count;
  logic       burst_emit;
  logic       burst_start;
  logic       burst_end;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_request <= 1'b0;
    end else if (send) begin
      read_request <= 1'b1;
    end else if (burst_count == 4'd15) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (send) begin
      burst_count <= 4'd0;
      read_address <= release_base;
      burst_emit <= ~decide_reference;
      burst_start <= decide_first;
      burst_end <= send_end;
    end else begin
      burst_count <= burst_count + 4'd1;
      read_address <= read_address + 10'd1;
    end
  end

  // read pipeline to the despreader
  logic       abort_request;
  logic       stage1_valid;
  logic       stage1_last;
  logic [2:0] stage1_flags;
  logic [2:0] stage2_flags;
  logic [2:0] stage3_flags;
  logic [1:0] stage1_select;
  logic       stage1_abort;
  logic       stage2_valid;
  logic       stage2_last;
  logic [1:0] stage2_select;
  logic       stage2_abort;
  logic       stage3_valid;
  logic       stage3_last;
  logic [1:0] stage3_select;
  logic       stage3_abort;
  logic [31:0] read_word [4];

  assign data_active = read_request | stage1_valid | stage2_valid | stage3_valid;
  assign burst_active = data_active | abort_request | stage1_abort | stage2_abort | stage3_abort;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      abort_request <= 1'b0;
      stage1_abort <= 1'b0;
      stage2_abort <= 1'b0;
      stage3_abort <= 1'b0;
      word_valid <= 1'b0;
      abort <= 1'b0;
    end else begin
      stage1_valid <= read_request;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      word_valid <= stage3_valid;
      abort_request <= release_abort | rearm_abort;
      stage1_abort <= abort_request;
      stage2_abort <= stage1_abort;
      stage3_abort <= stage2_abort;
      abort <= stage3_abort;
    end
  end

  always_ff @(posedge unit_clk) begin
    stage1_last <= read_request & (burst_count == 4'd15);
    stage1_flags <= {burst_emit, burst_start, burst_end};
    stage2_flags <= stage1_flags;
    stage3_flags <= stage2_flags;
    stage1_select <= read_address[1:0];
    stage2_last <= stage1_last;
    stage2_select <= stage1_select;
    stage3_last <= stage2_last;
    stage3_select <= stage2_select;
    for (int i = 0; i < 4; i++) begin
      read_word[i] <= macro_read_data[i];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      word_last <= 1'b0;
    end else begin
      word_last <= stage3_valid & stage3_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    word <= read_word[stage3_select];
    emit <= stage3_flags[2];
    mark_start <= stage3_flags[1];
    mark_end <= stage3_flags[0];
  end

  // status
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      abort_event <= 1'b0;
      frame_done <= 1'b0;
      frame_ended <= 1'b0;
    end else begin
      abort_event <= send_abort | rearm_abort;
      frame_done <= send & send_end;
      frame_ended <= send_abort | (send & send_end) | rearm_abort;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      busy <= 1'b1;
    end else begin
      busy <= enable_q | (stamp_count != '0) | (tag_count != 3'd0) | join_valid | (macro_enable != 4'd0) | check_valid | lookup_valid | decide_valid | rearm_pending | release_abort_pending | burst_active | word_valid | abort;
    end
  end

endmodule
