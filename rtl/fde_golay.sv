module fde_golay
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [23:0] pair_data,
  input  logic        pair_cef,
  output logic        cef_start,
  output logic        estimate_done,
  output logic        estimate_set,
  input  logic        tap_read_enable,
  input  logic        tap_read_set,
  input  logic [4:0]  tap_read_addr,
  output logic [63:0] tap_read_data
);

  localparam int CHIP = CHIP_WIDTH;
  localparam int CORRELATION = CHIP + 7;

  // sign of each 128-chip field of Gu512 and Gv512, 1 for negative
  localparam logic [7:0] FIELD_NEGATIVE = 8'b1101_1011;

  // last tap word: field 8, word 31, pair 543 after the first CEF pair
  localparam logic [9:0] LAST_PAIR = 10'd543;

  // sign of a last-stage term: the field's sign, and for Gb the first half enters negated
  function automatic logic term_negate(input logic [2:0] field_number, input logic first_half);
    logic [2:0] subfield;
    subfield = first_half ? field_number : field_number - 3'd1;
    return FIELD_NEGATIVE[subfield] ^ (first_half & ~subfield[0]);
  endfunction

  function automatic logic [TAP_WIDTH-1:0] saturate_tap(input logic [TAP_WIDTH:0] value);
    if (value[TAP_WIDTH] != value[TAP_WIDTH-1]) begin
      return {value[TAP_WIDTH], {(TAP_WIDTH-1){~value[TAP_WIDTH]}}};
    end
    return value[TAP_WIDTH-1:0];
  endfunction

  logic gated_clk;
  logic unit_enable;
  logic cef_seen;
  logic busy;
  logic read_enable_q;
  logic read_done_q;

  // clock gate
  assign cef_seen = pair_valid & pair_cef;
  assign unit_enable = busy | cef_seen | tap_read_enable | read_enable_q | read_done_q | estimate_done;

  fde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input register
  logic [7:0]  stage_valid;
  logic [3:0]  stage_first;
  logic [23:0] in_pair;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else if (cef_seen) begin
      // a new CEF drops every pair of the correlation in progress
      stage_valid <= 8'b0000_0001;
      stage_first <= 4'b0001;
    end else begin
      stage_valid <= {stage_valid[6:0], pair_valid & busy};
      stage_first <= {stage_first[2:0], 1'b0};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pair_valid) begin
      in_pair <= pair_data;
    end
  end

  // golay correlator, both lanes, up to the 64-chip stage
  // Every stage forms x + b and x - b of its delayed and direct inputs and never negates. The signs
  // of the Ga128 weights, and the -j that the pi/2 rotation puts on the one-chip delay, are carried
  // instead in the swap flags, the lane order of each half and the sign of the final term.
  logic [2*CHIP+1:0]  a1_even;
  logic [2*CHIP+1:0]  a1_odd;
  logic [2*CHIP+1:0]  b1_even;
  logic [2*CHIP+1:0]  b1_odd;
  logic [2*CHIP+3:0]  a2_even;
  logic [2*CHIP+3:0]  a2_odd;
  logic [2*CHIP+3:0]  b2_even;
  logic [2*CHIP+3:0]  b2_odd;
  logic [2*CHIP+5:0]  a3_even;
  logic [2*CHIP+5:0]  a3_odd;
  logic [2*CHIP+5:0]  b3_even;
  logic [2*CHIP+5:0]  b3_odd;
  logic [2*CHIP+7:0]  a4_even;
  logic [2*CHIP+7:0]  a4_odd;
  logic [2*CHIP+7:0]  b4_even;
  logic [2*CHIP+7:0]  b4_odd;
  logic [2*CHIP+9:0]  a5_even;
  logic [2*CHIP+9:0]  a5_odd;
  logic [2*CHIP+9:0]  b5_even;
  logic [2*CHIP+9:0]  b5_odd;
  logic [2*CHIP+11:0] a6_even;
  logic [2*CHIP+11:0] a6_odd;
  logic [2*CHIP+11:0] b6_even;
  logic [2*CHIP+11:0] b6_odd;

  fde_golay_stage #(.DELAY(1), .WIDTH(CHIP), .ROTATE(1'b1), .SWAP_RE(1'b1), .SWAP_IM(1'b0)) u_stage0 (
    .clk         (gated_clk),
    .in_valid    (stage_valid[0]),
    .a_even      (in_pair[11:0]),
    .a_odd       (in_pair[23:12]),
    .b_even      (in_pair[11:0]),
    .b_odd       (in_pair[23:12]),
    .next_a_even (a1_even),
    .next_a_odd  (a1_odd),
    .next_b_even (b1_even),
    .next_b_odd  (b1_odd)
  );

  fde_golay_stage #(.DELAY(8), .WIDTH(CHIP + 1), .ROTATE(1'b0), .SWAP_RE(1'b1), .SWAP_IM(1'b1)) u_stage1 (
    .clk         (gated_clk),
    .in_valid    (stage_valid[1]),
    .a_even      (a1_even),
    .a_odd       (a1_odd),
    .b_even      (b1_even),
    .b_odd       (b1_odd),
    .next_a_even (a2_even),
    .next_a_odd  (a2_odd),
    .next_b_even (b2_even),
    .next_b_odd  (b2_odd)
  );

  fde_golay_stage #(.DELAY(2), .WIDTH(CHIP + 2), .ROTATE(1'b0), .SWAP_RE(1'b0), .SWAP_IM(1'b0)) u_stage2 (
    .clk         (gated_clk),
    .in_valid    (stage_valid[2]),
    .a_even      (a2_even),
    .a_odd       (a2_odd),
    .b_even      (b2_even),
    .b_odd       (b2_odd),
    .next_a_even (a3_even),
    .next_a_odd  (a3_odd),
    .next_b_even (b3_even),
    .next_b_odd  (b3_odd)
  );

  fde_golay_stage #(.DELAY(4), .WIDTH(CHIP + 3), .ROTATE(1'b0), .SWAP_RE(1'b1), .SWAP_IM(1'b1)) u_stage3 (
    .clk         (gated_clk),
    .in_valid    (stage_valid[3]),
    .a_even      (a3_even),
    .a_odd       (a3_odd),
    .b_even      (b3_even),
    .b_odd       (b3_odd),
    .next_a_even (a4_even),
    .next_a_odd  (a4_odd),
    .next_b_even (b4_even),
    .next_b_odd  (b4_odd)
  );

  fde_golay_stage #(.DELAY(16), .WIDTH(CHIP + 4), .ROTATE(1'b0), .SWAP_RE(1'b0), .SWAP_IM(1'b0)) u_stage4 (
    .clk         (gated_clk),
    .in_valid    (stage_valid[4]),
    .a_even      (a4_even),
    .a_odd       (a4_odd),
    .b_even      (b4_even),
    .b_odd       (b4_odd),
    .next_a_even (a5_even),
    .next_a_odd  (a5_odd),
    .next_b_even (b5_even),
    .next_b_odd  (b5_odd)
  );

  fde_golay_stage #(.DELAY(32), .WIDTH(CHIP + 5), .ROTATE(1'b0), .SWAP_RE(1'b1), .SWAP_IM(1'b1)) u_stage5 (
    .clk         (gated_clk),
    .in_valid    (stage_valid[5]),
    .a_even      (a5_even),
    .a_odd       (a5_odd),
    .b_even      (b5_even),
    .b_odd       (b5_odd),
    .next_a_even (a6_even),
    .next_a_odd  (a6_odd),
    .next_b_even (b6_even),
    .next_b_odd  (b6_odd)
  );

  // pair count from the first CEF pair, at stage 4
  logic [9:0] pair_index;
  logic [9:0] pair_next;

  assign pair_next = pair_index + 10'd1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pair_index <= '0;
    end else if (stage_valid[3]) begin
      pair_index <= stage_first[3] ? '0 : pair_next;
    end
  end

  // tap word of this pair
  // The last stage has no delay line. Pairs 64i+32 to 64i+63 add the first 64 chips of field i's
  // correlation into the taps and pairs 64i+64 to 64i+95 the last 64, one word per pair.
  logic [3:0] field;
  logic       upper;
  logic       word_active;
  logic       word_first_term;
  logic       correlator_read;

  assign field = pair_index[9:6];
  assign upper = pair_index[5];
  assign word_active = stage_valid[4] & (upper ? field <= 4'd7 : field != 4'd0 && field <= 4'd8);
  assign word_first_term = upper & (field == 4'd0);
  assign correlator_read = word_active & ~word_first_term;

  logic [8:5] word_write;
  logic [7:5] word_first;
  logic [8:5] word_last;
  logic [4:0] word_addr [8:5];
  logic [6:5] use_b_even;
  logic [6:5] use_b_odd;
  logic [6:5] negate_even;
  logic [6:5] negate_odd;
  logic       fill_set;

  always_ff @(posedge gated_clk) begin
    if (rst || cef_seen) begin
      word_write <= '0;
      word_last <= '0;
    end else begin
      word_write <= {word_write[7:5], word_active};
      word_last <= {word_last[7:5], word_active & (pair_index == LAST_PAIR)};
    end
  end

  // the odd lane belongs to the tap word of the next pair
  always_ff @(posedge gated_clk) begin
    word_first <= {word_first[6:5], word_first_term};
    word_addr[5] <= pair_index[4:0];
    word_addr[6] <= word_addr[5];
    word_addr[7] <= word_addr[6];
    word_addr[8] <= word_addr[7];
    use_b_even <= {use_b_even[5], ~upper};
    use_b_odd <= {use_b_odd[5], ~pair_next[5]};
    negate_even <= {negate_even[5], term_negate(field[2:0], upper)};
    negate_odd <= {negate_odd[5], term_negate(pair_next[8:6], pair_next[5])};
  end

  // last stage terms
  logic [2*CORRELATION-1:0] term_even;
  logic [2*CORRELATION-1:0] term_odd;
  logic [2*CORRELATION-1:0] term_previous;

  fde_golay_term #(.WIDTH(CHIP + 6)) u_term (
    .clk         (gated_clk),
    .in_valid    (stage_valid[6]),
    .a_even      (a6_even),
    .a_odd       (a6_odd),
    .b_even      (b6_even),
    .b_odd       (b6_odd),
    .use_b_even  (use_b_even[6]),
    .use_b_odd   (use_b_odd[6]),
    .negate_even (negate_even[6]),
    .negate_odd  (negate_odd[6]),
    .term_even   (term_even),
    .term_odd    (term_odd)
  );

  always_ff @(posedge gated_clk) begin
    if (stage_valid[7]) begin
      term_previous <= term_odd;
    end
  end

  // read port, shared with the coefficient unit
  logic [5:0]  read_addr_q;
  logic [63:0] macro_read_data;
  logic [63:0] read_data_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_enable_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      read_enable_q <= correlator_read | tap_read_enable;
      read_done_q <= read_enable_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_addr_q <= correlator_read ? {fill_set, pair_index[4:0]} : {tap_read_set, tap_read_addr};
  end

  always_ff @(posedge gated_clk) begin
    if (read_done_q) begin
      read_data_q <= macro_read_data;
    end
  end

  assign tap_read_data = read_data_q;

  // accumulate: tap 2j from the odd lane of the previous pair, tap 2j+1 from the even lane
  logic [TAP_WIDTH:0] sum_low_re;
  logic [TAP_WIDTH:0] sum_low_im;
  logic [TAP_WIDTH:0] sum_high_re;
  logic [TAP_WIDTH:0] sum_high_im;

  fde_golay_accumulate u_accumulate_low_re (
    .clk   (gated_clk),
    .first (word_first[7]),
    .old   (read_data_q[31:16]),
    .term  (term_previous[2*CORRELATION-1:CORRELATION]),
    .sum   (sum_low_re)
  );

  fde_golay_accumulate u_accumulate_low_im (
    .clk   (gated_clk),
    .first (word_first[7]),
    .old   (read_data_q[15:0]),
    .term  (term_previous[CORRELATION-1:0]),
    .sum   (sum_low_im)
  );

  fde_golay_accumulate u_accumulate_high_re (
    .clk   (gated_clk),
    .first (word_first[7]),
    .old   (read_data_q[63:48]),
    .term  (term_even[2*CORRELATION-1:CORRELATION]),
    .sum   (sum_high_re)
  );

  fde_golay_accumulate u_accumulate_high_im (
    .clk   (gated_clk),
    .first (word_first[7]),
    .old   (read_data_q[47:32]),
    .term  (term_even[CORRELATION-1:0]),
    .sum   (sum_high_im)
  );

  // write port
  logic        write_enable_q;
  logic        write_last_q;
  logic [5:0]  write_addr_q;
  logic [63:0] write_data_q;

  always_ff @(posedge gated_clk) begin
    if (rst || cef_seen) begin
      write_enable_q <= 1'b0;
      write_last_q <= 1'b0;
    end else begin
      write_enable_q <= word_write[8];
      write_last_q <= word_last[8];
    end
  end

  always_ff @(posedge gated_clk) begin
    write_addr_q <= {fill_set, word_addr[8]};
    write_data_q[63:48] <= saturate_tap(sum_high_re);
    write_data_q[47:32] <= saturate_tap(sum_high_im);
    write_data_q[31:16] <= saturate_tap(sum_low_re);
    write_data_q[15:0] <= saturate_tap(sum_low_im);
  end

  fde_sram_rf #(.DEPTH(64), .WIDTH(64)) u_taps (
    .clk          (gated_clk),
    .test_enable  (scan_en),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (macro_read_data),
    .write_enable (write_enable_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q)
  );

  // control and outputs
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      fill_set <= 1'b0;
      estimate_set <= 1'b0;
      estimate_done <= 1'b0;
      cef_start <= 1'b0;
    end else begin
      cef_start <= cef_seen;
      estimate_done <= write_last_q & ~cef_seen;
      if (cef_seen) begin
        busy <= 1'b1;
      end else if (write_last_q) begin
        busy <= 1'b0;
        fill_set <= ~fill_set;
        estimate_set <= fill_set;
      end
    end
  end

endmodule
