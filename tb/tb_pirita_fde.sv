module tb_pirita_fde;

  timeunit 1ns;
  timeprecision 1ps;

  // vector sizes
  localparam int AFE_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 14;
  localparam int EVENT_DEPTH = 256;
  localparam int CONFIG_DEPTH = 32;

  // config words
  localparam int CONFIG_AFE_WORDS = 0;
  localparam int CONFIG_EXPECT_ENTRIES = 1;
  localparam int CONFIG_EVENTS = 2;
  localparam int CONFIG_AFE_PERIOD_PS = 3;
  localparam int CONFIG_AFE_PHASE_PS = 4;
  localparam int CONFIG_CTRL = 5;
  localparam int CONFIG_NOISE_VAR = 6;
  localparam int CONFIG_FRAME_BITS = 7;
  localparam int CONFIG_WATCHDOG_US = 8;
  localparam int CONFIG_OPTIONS = 9;
  localparam int CONFIG_CORE_RESET_CYCLES = 10;
  localparam int CONFIG_AXI_RESET_CYCLES = 11;
  localparam int CONFIG_AFE_RESET_CYCLES = 12;
  localparam int CONFIG_BURST_PERIOD_PS = 13;
  localparam int CONFIG_SOFT_FLOOR = 14;

  // options
  localparam int OPTION_LATENCY_FIGURES = 0;
  localparam int OPTION_BLOCK_FIGURE = 1;
  localparam int OPTION_REGISTER_TESTS = 2;
  localparam int OPTION_BOTH_PHASES = 3;

  // expected entry kinds
  localparam logic [3:0] KIND_SOFT = 4'd0;
  localparam logic [3:0] KIND_ABORT = 4'd1;
  localparam logic [3:0] KIND_CUT = 4'd2;
  localparam logic [3:0] KIND_SKIP = 4'd3;
  localparam logic [3:0] KIND_BOUND = 4'd4;
  localparam logic [3:0] KIND_ANY = 4'd5;

  // soft entry flags above start and end
  localparam int FLAG_BOUND = 2;
  localparam int FLAG_NEGATIVE = 3;

  // actions
  localparam int ACTION_RESET_CORE = 1;
  localparam int ACTION_RESET_AXI = 2;
  localparam int ACTION_RESET_AFE = 3;
  localparam int ACTION_RESET_ALL = 4;
  localparam int ACTION_START = 5;
  localparam int ACTION_CLEAR = 6;
  localparam int ACTION_STATUS = 7;
  localparam int ACTION_FRAME_COUNT = 8;
  localparam int ACTION_BLOCK_COUNT = 9;
  localparam int ACTION_POLL_START = 10;
  localparam int ACTION_POLL_STOP = 11;
  localparam int ACTION_CONFIG = 12;
  localparam int ACTION_FRAME_BITS = 13;
  localparam int ACTION_ENABLE = 14;
  localparam int ACTION_DISABLE_PULSE = 15;

  // registers
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_NOISE_VAR = 8'h04;
  localparam logic [7:0] ADDRESS_FRAME_BITS = 8'h08;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h0C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_BLOCK_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h18;
  localparam logic [7:0] ADDRESS_ID = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h5F1D_E001;

  localparam int LATENCY_LIMIT = 1400;
  localparam int DRAIN_CYCLES = 2500;
  localparam longint DROP_GRACE_CYCLES = 64;
  localparam int SYMBOLS_PER_BLOCK = 14;

  logic clk_core;
  logic clk_axi;
  logic clk_afe;
  logic rst_core_n;
  logic rst_axi_n;
  logic rst_afe_n;

  logic [47:0] afe_data;
  logic        afe_valid;
  logic        afe_cef_start;

  logic [7:0] sb_soft;
  logic       sb_valid;
  logic       sb_frame_start;
  logic       sb_frame_end;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pirita_fde dut (
    .clk_afe       (clk_afe),
    .rst_afe_n     (rst_afe_n),
    .afe_data      (afe_data),
    .afe_valid     (afe_valid),
    .afe_cef_start (afe_cef_start),
    .sb_soft       (sb_soft),
    .sb_valid      (sb_valid),
    .sb_frame_start(sb_frame_start),
    .sb_frame_end  (sb_frame_end),
    .clk_axi       (clk_axi),
    .rst_axi_n     (rst_axi_n),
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
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tb_axi_master axi (
    .clk    (clk_axi),
    .rst_n  (rst_axi_n),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr (s_axi_awaddr),
    .wvalid (s_axi_wvalid),
    .wready (s_axi_wready),
    .wdata  (s_axi_wdata),
    .wstrb  (s_axi_wstrb),
    .bvalid (s_axi_bvalid),
    .bready (s_axi_bready),
    .bresp  (s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr (s_axi_araddr),
    .rvalid (s_axi_rvalid),
    .rready (s_axi_rready),
    .rdata  (s_axi_rdata),
    .rresp  (s_axi_rresp)
  );

  // vectors
  logic [50:0] afe_words [AFE_DEPTH];
  logic [39:0] expect_entries [EXPECT_DEPTH];
  logic [63:0] events [EVENT_DEPTH];
  logic [31:0] config_words [CONFIG_DEPTH];

  string test_name;
  real core_period;
  real afe_period;
  real afe_phase;
  real burst_period;
  bit afe_burst;
  int afe_word_count;
  int expect_count;
  int event_count;
  logic [31:0] options;

  int errors;
  logic [31:0] ctrl_value;
  logic [31:0] frame_bits_value;

  task automatic fail(input string message);
    errors++;
    $display("FAIL test=%s t=%0.3f ns core_cycle=%0d: %s", test_name, $realtime, core_cycle, message);
    $error("%s", message);
  endtask

  // clocks
  // clk_axi rises with every odd-numbered clk_core edge (core_cycle counts from 1)
  longint core_half_edges;

  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    core_half_edges = 0;
    wait (core_period > 0.0);
    forever begin
      core_half_edges++;
      #(core_half_edges * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
      if (clk_core) begin
        clk_axi = ~clk_axi;
      end
    end
  end

  // a line marked as burst runs its afe cycle at the burst period
  realtime afe_edge_time;

  initial begin
    clk_afe = 1'b0;
    afe_burst = 1'b0;
    wait (afe_period > 0.0);
    afe_edge_time = afe_phase;
    forever begin
      afe_edge_time += (afe_burst ? burst_period : afe_period) / 2.0;
      #(afe_edge_time - $realtime);
      clk_afe = ~clk_afe;
    end
  end

  // afe stream
  bit streaming;
  bit stream_done;
  int stream_index;
  int event_index;
  int valid_count;
  int action_queue [$];
  realtime afe_sample_time [AFE_DEPTH];
  longint afe_sample_edge [AFE_DEPTH];
  int mapped_count;
  int valid_since_core_reset;

  always @(posedge clk_afe) begin
    if (afe_valid) begin
      afe_sample_time[valid_count] = $realtime;
      valid_count++;
      valid_since_core_reset++;
    end
    if (streaming && stream_index < afe_word_count) begin
      afe_valid <= afe_words[stream_index][49];
      afe_cef_start <= afe_words[stream_index][48];
      afe_data <= afe_words[stream_index][47:0];
      afe_burst = afe_words[stream_index][50];
      while (event_index < event_count && int'(events[event_index][63:40]) == stream_index) begin
        action_queue.push_back(event_index);
        event_index++;
      end
      stream_index++;
    end else begin
      afe_valid <= 1'b0;
      afe_cef_start <= 1'b0;
      afe_burst = 1'b0;
      if (streaming) begin
        stream_done = 1'b1;
      end
    end
  end

  // east port monitor
  longint core_cycle;
  int expect_index;
  bit monitor_on;
  bit core_released;
  bit skipping;
  int skip_line;
  bit cut_open;
  int cut_minimum;
  bit cut_marker_required;
  bit cut_marker_forbidden;
  bit drop_armed;
  longint drop_deadline;
  bit marker_open;
  int frame_soft_bits;
  int soft_bit_count;
  int ignored_count;
  int frame_end_count;
  int latency_min;
  int latency_max;
  bit frame_end_phase_seen [2];
  bit frame_end_phase_pending [2];
  int core_reset_edges;
  longint block_start_cycle [$];
  real block_interval_sum;
  int block_interval_count;

  function automatic logic [3:0] entry_kind(input int index);
    return expect_entries[index][39:36];
  endfunction

  function automatic logic [3:0] entry_flags(input int index);
    return expect_entries[index][35:32];
  endfunction

  function automatic bit entry_is_soft(input int index);
    return entry_kind(index) == KIND_SOFT || entry_kind(index) == KIND_BOUND || entry_kind(index) == KIND_ANY;
  endfunction

  task automatic take_headers();
    while (expect_index < expect_count
           && (entry_kind(expect_index) == KIND_CUT || entry_kind(expect_index) == KIND_SKIP)) begin
      if (entry_kind(expect_index) == KIND_CUT) begin
        cut_open = 1'b1;
        cut_marker_required = entry_flags(expect_index)[0];
        cut_marker_forbidden = entry_flags(expect_index)[1];
        cut_minimum = int'(expect_entries[expect_index][23:0]);
        frame_soft_bits = 0;
      end else begin
        skipping = 1'b1;
        skip_line = int'(expect_entries[expect_index][23:0]);
      end
      expect_index++;
    end
  endtask

  // skips the rest of the frame that a cut ended early
  task automatic close_cut_frame();
    while (expect_index < expect_count && !(entry_is_soft(expect_index) && entry_flags(expect_index)[1])) begin
      expect_index++;
    end
    if (expect_index < expect_count) begin
      expect_index++;
    end
    cut_open = 1'b0;
    drop_armed = 1'b0;
  endtask

  task automatic check_soft_bit(input longint launch_cycle);
    logic [3:0] kind;
    logic [3:0] flags;
    logic [7:0] expected_value;
    int word;
    int latency;
    int floor;
    int bit_index;
    string text;

    take_headers();

    // a skip ends with the first frame start after the disturbing event
    if (skipping) begin
      if (!sb_frame_start || stream_index <= skip_line) begin
        ignored_count++;
        return;
      end
      skipping = 1'b0;
    end

    // an abort marker ends its frame, so only a frame start may follow it
    if (marker_open && !sb_frame_start) begin
      fail($sformatf("soft bit %0d after an abort marker, before the next frame start", $signed(sb_soft)));
      return;
    end

    // after a start command, a frame start belongs to the next frame
    if (cut_open && drop_armed && launch_cycle > drop_deadline) begin
      if (sb_frame_start) begin
        if (cut_marker_required) begin
          fail("a frame dropped by a start command after its first soft bit ended without an abort marker");
        end
        close_cut_frame();
        take_headers();
      end else begin
        fail($sformatf("soft bit %0d of a frame dropped by a start command at cycle %0d",
                       frame_soft_bits, drop_deadline - DROP_GRACE_CYCLES));
        return;
      end
    end
    if (cut_open && !cut_marker_required && sb_frame_start && frame_soft_bits >= cut_minimum
        && expect_index < expect_count && !entry_flags(expect_index)[0]) begin
      close_cut_frame();
      take_headers();
    end
    if (expect_index >= expect_count) begin
      fail($sformatf("soft bit %0d (start %0d end %0d) after the last expected entry",
                     $signed(sb_soft), sb_frame_start, sb_frame_end));
      return;
    end
    if (!entry_is_soft(expect_index)) begin
      fail($sformatf("entry %0d: expected an abort marker, got soft bit %0d",
                     expect_index, $signed(sb_soft)));
      expect_index++;
      return;
    end

    // bound entries need only the data bit's sign and the floor, any entries only the markers
    kind = entry_kind(expect_index);
    flags = entry_flags(expect_index);
    expected_value = expect_entries[expect_index][31:24];
    word = int'(expect_entries[expect_index][23:0]);
    bit_index = flags[0] ? 0 : frame_soft_bits;
    if ((kind == KIND_SOFT && sb_soft != expected_value)
        || sb_frame_start != flags[0] || sb_frame_end != flags[1]) begin
      text = $sformatf("entry %0d (frame bit %0d): expected soft %0d start %0d end %0d, got soft %0d start %0d end %0d",
                       expect_index, bit_index, $signed(expected_value), flags[0], flags[1],
                       $signed(sb_soft), sb_frame_start, sb_frame_end);
      fail(text);
    end
    floor = int'(config_words[CONFIG_SOFT_FLOOR]);
    if ((kind == KIND_BOUND || (kind == KIND_SOFT && flags[FLAG_BOUND]))
        && (flags[FLAG_NEGATIVE] ? int'($signed(sb_soft)) > -floor : int'($signed(sb_soft)) < floor)) begin
      fail($sformatf("entry %0d (frame bit %0d): soft %0d, the data bit needs at least %0d with sign %s",
                     expect_index, bit_index, $signed(sb_soft), floor, flags[FLAG_NEGATIVE] ? "-" : "+"));
    end

    // latency from the first core edge after the sampling afe edge
    if (word >= mapped_count) begin
      fail($sformatf("entry %0d released before afe word %0d was sampled", expect_index, word));
    end else begin
      latency = int'(launch_cycle - afe_sample_edge[word]);
      assert (latency <= LATENCY_LIMIT)
        else $error("entry %0d: latency %0d cycles over %0d", expect_index, latency, LATENCY_LIMIT);
      if (latency > LATENCY_LIMIT) begin
        errors++;
      end

      // words dropped before an any entry move its symbol, so it is held to the limit alone
      if (kind != KIND_ANY && latency < latency_min) begin
        latency_min = latency;
      end
      if (kind != KIND_ANY && latency > latency_max) begin
        latency_max = latency;
      end
    end

    if (flags[0]) begin
      frame_soft_bits = 0;
      block_start_cycle.delete();
    end

    // soft bit k comes from symbol k+1, so block w starts with soft bit 14w-1
    if ((frame_soft_bits + 1) % SYMBOLS_PER_BLOCK == 0) begin
      block_start_cycle.push_back(launch_cycle);
    end
    frame_soft_bits++;
    soft_bit_count++;

    if (flags[1]) begin
      if (cut_open && cut_marker_required) begin
        fail($sformatf("entry %0d: frame ended normally where an abort marker was required", expect_index));
      end
      cut_open = 1'b0;
      drop_armed = 1'b0;
      if (block_start_cycle.size() >= 2) begin
        block_interval_sum += real'(block_start_cycle[$] - block_start_cycle[0]);
        block_interval_count += block_start_cycle.size() - 1;
      end
      block_start_cycle.delete();
    end
    expect_index++;
  endtask

  task automatic check_abort_marker();
    take_headers();
    if (skipping) begin
      ignored_count++;
      return;
    end
    if (expect_index < expect_count && entry_kind(expect_index) == KIND_ABORT) begin
      expect_index++;
      return;
    end
    if (cut_open && cut_marker_forbidden) begin
      fail("abort marker for a frame dropped before its first soft bit left");
      close_cut_frame();
      return;
    end
    if (cut_open && frame_soft_bits >= cut_minimum) begin
      close_cut_frame();
      return;
    end
    fail($sformatf("unexpected abort marker at entry %0d after %0d soft bits of the frame", expect_index,
                   expect_index < expect_count && entry_is_soft(expect_index) && entry_flags(expect_index)[0]
                   ? 0 : frame_soft_bits));

    // carry on with the next frame, taking a marker after the first symbols of a frame as its abort
    if (cut_open || (expect_index < expect_count && !entry_flags(expect_index)[0])
        || (expect_index < expect_count && int'(expect_entries[expect_index][23:0]) < mapped_count)) begin
      close_cut_frame();
    end
  endtask

  always @(posedge clk_core) begin
    core_cycle++;

    while (mapped_count < valid_count && afe_sample_time[mapped_count] < $realtime) begin
      afe_sample_edge[mapped_count] = core_cycle;
      mapped_count++;
    end

    // outputs seen here were launched by the previous edge, and none before the power-on reset ends
    if (monitor_on && sb_valid) begin
      check_soft_bit(core_cycle - 1);
    end else if (monitor_on && sb_frame_end) begin
      check_abort_marker();
    end
    if (core_released && sb_valid && sb_soft == 8'h80) begin
      fail("soft bit 0x80 on the east port");
    end
    if (monitor_on && sb_frame_end) begin
      frame_end_count++;
      frame_end_phase_pending[int'((core_cycle - 1) % 2)] = 1'b1;
    end
    if (monitor_on && sb_valid && sb_frame_start) begin
      marker_open = 1'b0;
    end else if (monitor_on && !sb_valid && sb_frame_end) begin
      marker_open = 1'b1;
    end

    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 2 && (sb_valid || sb_frame_start || sb_frame_end)) begin
        fail("east port active during core reset");
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  // no axi handshake output while the axi domain is in reset
  always @(clk_axi) begin
    if (monitor_on && !rst_axi_n
        && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
      fail("axi ready or valid output high during axi reset");
    end
  end

  // axi tasks
  task automatic register_write(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input int address_lead = 0,
                                input int response_delay = 0, input bit immediate = 1'b0);
    logic [1:0] response;
    bit completed;
    axi.acquire();
    axi.write(address, data, strobe, address_lead, response_delay, immediate, response, completed);
    axi.release_bus();
    if (!completed) begin
      fail($sformatf("write of 0x%08h to 0x%02h did not complete", data, address));
    end else if (response != 2'b00) begin
      fail($sformatf("write to 0x%02h: response %0d, expected OKAY", address, response));
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data,
                               input int response_delay = 0, input bit immediate = 1'b0);
    logic [1:0] response;
    bit completed;
    axi.acquire();
    axi.read(address, response_delay, immediate, data, response, completed);
    axi.release_bus();
    if (!completed) begin
      fail($sformatf("read of 0x%02h did not complete", address));
    end else if (response != 2'b00) begin
      fail($sformatf("read of 0x%02h: response %0d, expected OKAY", address, response));
    end
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%02h %s: read 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, what, data, expected, mask));
    end
  endtask

  task automatic configure(input bit immediate);
    register_write(ADDRESS_NOISE_VAR, config_words[CONFIG_NOISE_VAR], 4'hF, 0, 0, immediate);
    ctrl_value = config_words[CONFIG_CTRL];
    register_write(ADDRESS_FRAME_BITS, frame_bits_value);
    register_write(ADDRESS_CTRL, ctrl_value);
    register_expect(ADDRESS_NOISE_VAR, config_words[CONFIG_NOISE_VAR], 32'h0000_FFFF, "after configuration");
    register_expect(ADDRESS_FRAME_BITS, frame_bits_value, 32'h0000_FFFF, "after configuration");
    register_expect(ADDRESS_CTRL, ctrl_value, 32'h0000_0003, "after configuration");
  endtask

  // background reads during the axi reset run
  bit polling;
  bit poll_hold;
  int poll_reads;

  task automatic poll_status();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    while (polling) begin
      wait (rst_axi_n && !poll_hold);
      axi.acquire();
      axi.read(ADDRESS_STATUS, 0, 1'b0, data, response, completed);
      axi.release_bus();
      if (completed) begin
        poll_reads++;
      end

      // leave the bus free for a cycle so other accesses get their turn
      @(posedge clk_axi);
    end
  endtask

  // resets
  task automatic hold_core_reset(input int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    valid_since_core_reset = 0;
  endtask

  task automatic hold_axi_reset(input int cycles);
    rst_axi_n = 1'b0;
    repeat (cycles) @(posedge clk_axi);
    @(negedge clk_axi);
    rst_axi_n = 1'b1;
  endtask

  task automatic hold_afe_reset(input int cycles);
    rst_afe_n = 1'b0;
    repeat (cycles) @(posedge clk_afe);
    @(negedge clk_afe);
    rst_afe_n = 1'b1;
  endtask

  // the first access goes out in the cycle the reset ends
  task automatic reset_axi_alone();
    logic [31:0] status_before;
    register_read(ADDRESS_STATUS, status_before);

    // assert the reset while a background read is outstanding
    poll_hold = 1'b0;
    wait (s_axi_arvalid);
    #(1.3 * core_period);
    rst_axi_n = 1'b0;
    poll_hold = 1'b1;
    repeat (config_words[CONFIG_AXI_RESET_CYCLES]) @(posedge clk_axi);
    @(negedge clk_axi);
    rst_axi_n = 1'b1;
    register_write(ADDRESS_FRAME_BITS, frame_bits_value, 4'hF, 0, 0, 1'b1);
    register_expect(ADDRESS_CTRL, 32'h0, 32'h0000_0003, "after axi reset");
    register_expect(ADDRESS_NOISE_VAR, 32'h0, 32'h0000_FFFF, "after axi reset");
    register_expect(ADDRESS_FRAME_BITS, frame_bits_value, 32'h0000_FFFF,
                    "written in the first cycle after axi reset");
    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "after axi reset");
    configure(1'b0);

    // a command toggle cleared by the reset must not become a clear in the core
    register_expect(ADDRESS_STATUS, status_before, status_before, "sticky bits kept through axi reset");
    poll_hold = 1'b0;
  endtask

  task automatic reset_core_alone();
    logic [31:0] blocks_before;
    logic [31:0] blocks_after;
    register_read(ADDRESS_BLOCK_COUNT, blocks_before);
    fork
      hold_core_reset(config_words[CONFIG_CORE_RESET_CYCLES]);
      begin
        // a command written during the core reset waits for its end
        @(negedge clk_axi);
        register_write(ADDRESS_COMMAND, 32'h1);
      end
    join
    register_read(ADDRESS_BLOCK_COUNT, blocks_after);
    if (blocks_before == 0 || blocks_after >= blocks_before) begin
      fail($sformatf("block count %0d before the core reset, %0d after it", blocks_before, blocks_after));
    end
    register_expect(ADDRESS_FRAME_COUNT, 32'h0, 32'h0000_FFFF, "after core reset");
    register_expect(ADDRESS_STATUS, 32'h0, 32'h0000_007F, "after core reset and a clear");
    register_expect(ADDRESS_CTRL, ctrl_value, 32'h0000_0003, "kept through core reset");
    register_expect(ADDRESS_FRAME_BITS, frame_bits_value, 32'h0000_FFFF, "kept through core reset");
  endtask

  task automatic reset_all(input int phase_ps);
    @(posedge clk_afe);
    #(real'(phase_ps) * 1ps);
    fork
      hold_core_reset(config_words[CONFIG_CORE_RESET_CYCLES]);
      hold_afe_reset(config_words[CONFIG_AFE_RESET_CYCLES]);
      begin
        hold_axi_reset(config_words[CONFIG_AXI_RESET_CYCLES]);
        register_write(ADDRESS_NOISE_VAR, config_words[CONFIG_NOISE_VAR], 4'hF, 0, 0, 1'b1);
      end
    join
    configure(1'b0);
    register_expect(ADDRESS_STATUS, 32'h0, 32'h0000_007F, "after all resets");
  endtask

  // status checks record which core phase the frame ends fell on
  task automatic check_status(input logic [31:0] argument);
    logic [7:0] expected;
    logic [7:0] mask;
    expected = argument[7:0];
    mask = argument[15:8];
    register_expect(ADDRESS_STATUS, {24'h0, expected}, {24'h0, mask}, "status");
    if (argument[17]) begin
      for (int phase = 0; phase < 2; phase++) begin
        if (frame_end_phase_pending[phase]) begin
          frame_end_phase_seen[phase] = 1'b1;
        end
      end
    end
    frame_end_phase_pending[0] = 1'b0;
    frame_end_phase_pending[1] = 1'b0;
    if (argument[16]) begin
      register_write(ADDRESS_COMMAND, 32'h1);
      register_expect(ADDRESS_STATUS, 32'h0, {24'h0, mask}, "after clear");
    end
  endtask

  task automatic run_action(input int index);
    int action;
    logic [31:0] argument;
    logic [31:0] data;
    int expected_blocks;
    action = int'(events[index][39:32]);
    argument = events[index][31:0];
    case (action)
      ACTION_RESET_CORE: begin
        #(real'(argument) * 1ps);
        reset_core_alone();
      end
      ACTION_RESET_AXI: begin
        #(real'(argument) * 1ps);
        reset_axi_alone();
      end
      ACTION_RESET_AFE: begin
        #(real'(argument[15:0]) * 1ps);
        if (argument[31:16] != 0) begin
          rst_afe_n = 1'b0;
          #(real'(argument[31:16]) * 1ps);
          rst_afe_n = 1'b1;
        end else begin
          hold_afe_reset(config_words[CONFIG_AFE_RESET_CYCLES]);
        end
      end
      ACTION_RESET_ALL: begin
        reset_all(int'(argument));
      end
      ACTION_START: begin
        register_write(ADDRESS_COMMAND, 32'h2);
        drop_deadline = core_cycle + DROP_GRACE_CYCLES;
        drop_armed = 1'b1;
      end
      ACTION_CLEAR: begin
        register_write(ADDRESS_COMMAND, 32'h1);
      end
      ACTION_STATUS: begin
        check_status(argument);
      end
      ACTION_FRAME_COUNT: begin
        register_read(ADDRESS_FRAME_COUNT, data);
        if (data[15:0] != 16'(frame_end_count)) begin
          fail($sformatf("frame count %0d, the east port showed %0d frame ends", data[15:0], frame_end_count));
        end
      end
      ACTION_BLOCK_COUNT: begin
        register_read(ADDRESS_BLOCK_COUNT, data);
        expected_blocks = valid_since_core_reset * 4 / 448;
        if (argument[31]) begin
          if (data != {1'b0, argument[30:0]}) begin
            fail($sformatf("block count %0d, expected exactly %0d", data, argument[30:0]));
          end
        end else if (int'(data) > expected_blocks + int'(argument)
                     || int'(data) + int'(argument) < expected_blocks) begin
          fail($sformatf("block count %0d, expected %0d within %0d from %0d words",
                         data, expected_blocks, argument, valid_since_core_reset));
        end
      end
      ACTION_POLL_START: begin
        polling = 1'b1;
        fork
          poll_status();
        join_none
      end
      ACTION_POLL_STOP: begin
        polling = 1'b0;
      end
      ACTION_CONFIG: begin
        register_write(ADDRESS_NOISE_VAR, {16'h0, argument[15:0]});
        ctrl_value = {30'h0, argument[16], 1'b1};
        register_write(ADDRESS_CTRL, ctrl_value);
      end
      ACTION_FRAME_BITS: begin
        frame_bits_value = {16'h0, argument[15:0]};
        register_write(ADDRESS_FRAME_BITS, frame_bits_value);
      end
      ACTION_ENABLE: begin
        ctrl_value[0] = argument[0];
        register_write(ADDRESS_CTRL, ctrl_value);
      end
      ACTION_DISABLE_PULSE: begin
        register_write(ADDRESS_CTRL, ctrl_value & ~32'h1);
        repeat (argument) @(posedge clk_axi);
        register_write(ADDRESS_CTRL, ctrl_value);
      end
      default: begin
        fail($sformatf("unknown action %0d", action));
      end
    endcase
  endtask

  bit actions_idle;

  initial begin
    actions_idle = 1'b1;
    forever begin
      wait (action_queue.size() > 0);
      actions_idle = 1'b0;
      run_action(action_queue.pop_front());
      if (action_queue.size() == 0) begin
        actions_idle = 1'b1;
      end
    end
  end

  // register tests before the stream
  task automatic check_rw_register(input logic [7:0] address, input logic [31:0] mask);
    register_expect(address, 32'h0, 32'hFFFF_FFFF, "reset value");
    register_write(address, 32'hFFFF_FFFF);
    register_expect(address, mask, 32'hFFFF_FFFF, "all ones written");
    register_write(address, 32'hA5A5_5A5A);
    register_expect(address, 32'hA5A5_5A5A & mask, 32'hFFFF_FFFF, "pattern written");
    register_write(address, 32'h0);
    register_expect(address, 32'h0, 32'hFFFF_FFFF, "zero written");

    // byte strobes
    register_write(address, 32'h1234_5678, 4'b0001);
    register_expect(address, 32'h0000_0078 & mask, 32'hFFFF_FFFF, "strobe 0001");
    register_write(address, 32'hABCD_EF9A, 4'b0010, 2, 0);
    register_expect(address, 32'h0000_EF78 & mask, 32'hFFFF_FFFF, "strobe 0010, data after address");
    register_write(address, 32'hFFFF_FFFF, 4'b0000, -2, 0);
    register_expect(address, 32'h0000_EF78 & mask, 32'hFFFF_FFFF, "strobe 0000, address after data");
    register_write(address, 32'hFFFF_FFFF, 4'b1100, 0, 3);
    register_expect(address, 32'h0000_EF78 & mask, 32'hFFFF_FFFF, "strobe 1100, late bready");
    register_write(address, 32'h0);
  endtask

  task automatic register_tests();
    logic [31:0] data;
    logic [7:0] unknown [6] = '{8'h20, 8'h24, 8'h40, 8'h80, 8'hC0, 8'hFC};

    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "identity");
    register_read(ADDRESS_ID, data, 4);
    if (data != ID_VALUE) begin
      fail("identity read with a late rready");
    end
    check_rw_register(ADDRESS_CTRL, 32'h0000_0003);
    check_rw_register(ADDRESS_NOISE_VAR, 32'h0000_FFFF);
    check_rw_register(ADDRESS_FRAME_BITS, 32'h0000_FFFF);

    // read-only and unknown addresses
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "after reset");
    register_expect(ADDRESS_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "after reset");
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_write(ADDRESS_BLOCK_COUNT, 32'hFFFF_FFFF);
    register_write(ADDRESS_FRAME_COUNT, 32'hFFFF_FFFF);
    register_write(ADDRESS_ID, 32'h0);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "written while read-only");
    register_expect(ADDRESS_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "written while read-only");
    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "written while read-only");
    foreach (unknown[i]) begin
      register_write(unknown[i], 32'hFFFF_FFFF);
      register_expect(unknown[i], 32'h0, 32'hFFFF_FFFF, "unknown address");
    end
    register_expect(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "after writes elsewhere");
    register_expect(ADDRESS_NOISE_VAR, 32'h0, 32'hFFFF_FFFF, "after writes elsewhere");
    register_expect(ADDRESS_FRAME_BITS, 32'h0, 32'hFFFF_FFFF, "after writes elsewhere");

    // a clear with nothing set, and back-to-back accesses
    register_write(ADDRESS_COMMAND, 32'h1);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "after a clear");
    for (int i = 0; i < 4; i++) begin
      register_write(ADDRESS_NOISE_VAR, 32'h0000_0101 * (i + 1));
      register_expect(ADDRESS_NOISE_VAR, 32'h0000_0101 * (i + 1), 32'hFFFF_FFFF, "back to back");
    end
  endtask

  // run
  string directory;
  realtime watchdog_time;

  initial begin
    errors = 0;
    core_cycle = 0;
    streaming = 1'b0;
    stream_done = 1'b0;
    stream_index = 0;
    event_index = 0;
    valid_count = 0;
    mapped_count = 0;
    valid_since_core_reset = 0;
    expect_index = 0;
    monitor_on = 1'b0;
    core_released = 1'b0;
    skipping = 1'b0;
    skip_line = 0;
    cut_open = 1'b0;
    cut_minimum = 0;
    cut_marker_required = 1'b0;
    cut_marker_forbidden = 1'b0;
    drop_armed = 1'b0;
    drop_deadline = 0;
    marker_open = 1'b0;
    frame_soft_bits = 0;
    soft_bit_count = 0;
    ignored_count = 0;
    frame_end_count = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    core_reset_edges = 0;
    block_interval_sum = 0.0;
    block_interval_count = 0;
    polling = 1'b0;
    poll_hold = 1'b0;
    poll_reads = 0;
    frame_end_phase_seen[0] = 1'b0;
    frame_end_phase_seen[1] = 1'b0;
    frame_end_phase_pending[0] = 1'b0;
    frame_end_phase_pending[1] = 1'b0;

    afe_data = '0;
    afe_valid = 1'b0;
    afe_cef_start = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_afe_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.909;
    end
    directory = {"tests/cases/vectors/", test_name, "/"};
    $readmemh({directory, "config.hex"}, config_words);
    $readmemh({directory, "afe.hex"}, afe_words);
    $readmemh({directory, "expect.hex"}, expect_entries);
    $readmemh({directory, "events.hex"}, events);
    afe_word_count = int'(config_words[CONFIG_AFE_WORDS]);
    expect_count = int'(config_words[CONFIG_EXPECT_ENTRIES]);
    event_count = int'(config_words[CONFIG_EVENTS]);
    options = config_words[CONFIG_OPTIONS];
    afe_phase = real'(config_words[CONFIG_AFE_PHASE_PS]) / 1000.0;
    burst_period = real'(config_words[CONFIG_BURST_PERIOD_PS]) / 1000.0;
    afe_period = real'(config_words[CONFIG_AFE_PERIOD_PS]) / 1000.0;
    frame_bits_value = config_words[CONFIG_FRAME_BITS];
    ctrl_value = config_words[CONFIG_CTRL];
    watchdog_time = real'(config_words[CONFIG_WATCHDOG_US]) * 1000.0;
    $display("test=%s core %0.3f ns afe %0.3f ns words %0d expected %0d events %0d",
             test_name, core_period, afe_period, afe_word_count, expect_count, event_count);

    fork
      begin
        #(watchdog_time);
        fail($sformatf("watchdog at %0.0f ns: %0d of %0d entries checked, stream at word %0d",
                       watchdog_time, expect_index, expect_count, stream_index));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-on reset, longer than every minimum
    repeat (24) @(posedge clk_afe);
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        @(negedge clk_axi);
        rst_axi_n = 1'b1;
      end
      begin
        @(negedge clk_afe);
        rst_afe_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk_axi);
    monitor_on = 1'b1;

    if (options[OPTION_REGISTER_TESTS]) begin
      register_tests();
    end
    configure(1'b0);
    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "identity");

    valid_since_core_reset = 0;
    streaming = 1'b1;
    wait (stream_done);
    wait (action_queue.size() == 0 && actions_idle);
    polling = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    finish_run();
  end

  task automatic finish_run();
    take_headers();
    if (cut_open && !cut_marker_required) begin
      close_cut_frame();
      take_headers();
    end
    if (cut_open) begin
      fail("a frame that had to be aborted ended without an abort marker");
    end
    if (expect_index != expect_count) begin
      fail($sformatf("only %0d of %0d expected entries seen", expect_index, expect_count));
    end
    if (axi.timeouts != 0) begin
      fail($sformatf("%0d axi handshakes timed out", axi.timeouts));
    end
    if (axi.unstable_reads != 0) begin
      fail($sformatf("%0d reads changed rdata while rvalid was waiting", axi.unstable_reads));
    end
    if (soft_bit_count > 0) begin
      if (latency_max - latency_min > 1) begin
        fail($sformatf("latency spread %0d cycles (from %0d to %0d)", latency_max - latency_min,
                       latency_min, latency_max));
      end
      $display("soft bits %0d, latency %0d..%0d cycles, ignored %0d", soft_bit_count,
               latency_min, latency_max, ignored_count);
    end
    if (options[OPTION_LATENCY_FIGURES]) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (options[OPTION_BLOCK_FIGURE]) begin
      if (block_interval_count < 8) begin
        fail($sformatf("only %0d block intervals measured", block_interval_count));
      end else begin
        $display("block interval %0.2f cycles over %0d blocks", block_interval_sum / block_interval_count,
                 block_interval_count);
        $display("FIGURE block_cycles %0d", int'(block_interval_sum / block_interval_count));
      end
    end
    if (options[OPTION_BOTH_PHASES] && !(frame_end_phase_seen[0] && frame_end_phase_seen[1])) begin
      fail("status was not checked after frame ends on both core phases");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
