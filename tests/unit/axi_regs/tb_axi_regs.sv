module tb_axi_regs;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PERIOD = 909;

  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_axi_n = 1'b1;
  logic        core_rst;
  logic        axi_rst;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        cfg_enable;
  logic        cfg_mmse;
  logic [15:0] cfg_noise_var;
  logic [15:0] cfg_frame_bits;
  logic        cmd_clear;
  logic        cmd_start;
  logic [6:0]  status_event = '0;
  logic        block_started = 1'b0;
  logic        frame_ended = 1'b0;

  int          errors = 0;
  int          checks = 0;
  int          clear_pulses = 0;
  int          start_pulses = 0;
  bit          axi_phase = 1'b0;

  fde_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .scan_mode(1'b0),
    .rst      (core_rst)
  );

  fde_reset_sync u_axi_reset (
    .clk      (clk_axi),
    .rst_n    (rst_axi_n),
    .scan_mode(1'b0),
    .rst      (axi_rst)
  );

  fde_axi_regs dut (
    .clk_axi       (clk_axi),
    .axi_rst       (axi_rst),
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .scan_en       (1'b0),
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

  // clk_axi rises with every second clk_core edge, in the same time step
  initial begin
    #100;
    forever begin
      clk_core = 1'b1;
      axi_phase = ~axi_phase;
      if (axi_phase) begin
        clk_axi = 1'b1;
      end else begin
        clk_axi = 1'b0;
      end
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("error at %0t: %s", $time, message);
    end
  endtask

  // command pulses
  always @(posedge clk_core) begin
    if (cmd_clear) begin
      clear_pulses++;
    end
    if (cmd_start) begin
      start_pulses++;
    end
  end

  // no handshake while either side is in reset
  always @(posedge clk_axi) begin
    if (axi_rst || !rst_axi_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        errors++;
        $display("error at %0t: ready or valid high in axi reset", $time);
      end
    end
    if (core_rst && s_axi_awready && s_axi_awaddr[7:2] == 6'h03 && s_axi_awvalid) begin
      errors++;
      $display("error at %0t: command accepted in core reset", $time);
    end
  end

  // bus master, inputs change half a core cycle after the clk_axi edge
  //   lead: 0 address and data together, >0 data that many cycles after the address, <0 the reverse
  //   delay: cycles with bready or rready low once the response is due
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int lead, input int delay);
    int  cycle;
    bit  address_done;
    bit  data_done;
    bit  done;
    address_done = 1'b0;
    data_done = 1'b0;
    cycle = 0;
    @(posedge clk_axi);
    #(CORE_PERIOD / 2);
    while (!(address_done && data_done)) begin
      if (!address_done && cycle == (lead < 0 ? -lead : 0)) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (!data_done && cycle == (lead > 0 ? lead : 0)) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      @(posedge clk_axi);
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      check(address_done == data_done, "address and data taken in different cycles");
      #(CORE_PERIOD / 2);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      cycle++;
    end
    cycle = 0;
    done = 1'b0;
    while (!done) begin
      s_axi_bready = cycle >= delay;
      @(posedge clk_axi);
      if (s_axi_bready && s_axi_bvalid) begin
        check(s_axi_bresp == 2'b00, "write response not okay");
        done = 1'b1;
      end
      #(CORE_PERIOD / 2);
      cycle++;
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, input int delay, output logic [31:0] data);
    int cycle;
    bit have_data;
    bit done;
    @(posedge clk_axi);
    #(CORE_PERIOD / 2);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(posedge clk_axi);
    end while (!s_axi_arready);
    #(CORE_PERIOD / 2);
    s_axi_arvalid = 1'b0;
    cycle = 0;
    have_data = 1'b0;
    done = 1'b0;
    while (!done) begin
      s_axi_rready = cycle >= delay;
      @(posedge clk_axi);
      if (s_axi_rvalid) begin
        if (have_data) begin
          check(s_axi_rdata == data, "read data changed while waiting for rready");
        end
        data = s_axi_rdata;
        have_data = 1'b1;
        check(s_axi_rresp == 2'b00, "read response not okay");
        done = s_axi_rready;
      end
      #(CORE_PERIOD / 2);
      cycle++;
    end
    s_axi_rready = 1'b0;
  endtask

  // core pulses on a chosen phase of clk_axi: 0 with an axi edge, 1 between
  task automatic core_phase(input int phase);
    @(posedge clk_axi);
    if (phase == 1) begin
      @(posedge clk_core);
    end
    #(CORE_PERIOD / 4);
  endtask

  task automatic pulse_event(input logic [6:0] bits, input int phase);
    core_phase(phase);
    status_event = bits;
    @(posedge clk_core);
    #(CORE_PERIOD / 4);
    status_event = '0;
  endtask

  task automatic pulse_counter(input bit frame, input int count, input int gap);
    core_phase(0);
    for (int i = 0; i < count; i++) begin
      if (frame) begin
        frame_ended = 1'b1;
      end else begin
        block_started = 1'b1;
      end
      @(posedge clk_core);
      #(CORE_PERIOD / 4);
      block_started = 1'b0;
      frame_ended = 1'b0;
      repeat (gap) begin
        @(posedge clk_core);
        #(CORE_PERIOD / 4);
      end
    end
  endtask

  task automatic apply_reset(input string which, input int length, input int phase);
    @(posedge clk_core);
    #(phase);
    if (which != "core") begin
      rst_axi_n = 1'b0;
    end
    if (which != "axi") begin
      rst_core_n = 1'b0;
    end
    #(length);
    rst_axi_n = 1'b1;
    rst_core_n = 1'b1;
  endtask

  // a command written in core reset waits without a handshake and completes once the core is out of reset
  task automatic command_in_core_reset(input logic [31:0] data, input int length);
    bit finished;
    @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b0;
    finished = 1'b0;
    fork
      begin
        axi_write(8'h0C, data, 4'hF, 0, 0);
        finished = 1'b1;
      end
      begin
        #(length);
        rst_core_n = 1'b1;
      end
    join_none
    #(length);
    check(!finished, "command write finished in core reset");
    wait (finished);
    check(!core_rst, "command write finished before the core left reset");
  endtask

  // an event raised in the cycle of the clear survives it
  task automatic event_on_clear(input logic [6:0] bits);
    fork
      axi_write(8'h0C, 32'h1, 4'h1, 0, 0);
      begin
        @(posedge cmd_clear);
        #(CORE_PERIOD / 4);
        status_event = bits;
        @(posedge clk_core);
        #(CORE_PERIOD / 4);
        status_event = '0;
      end
    join
  endtask

  // read in flight when the axi reset arrives, then a clean read in the first cycle after
  task automatic reset_during_read(input int length);
    @(posedge clk_axi);
    #(CORE_PERIOD / 2);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 8'h1C;
    s_axi_rready = 1'b0;
    repeat (3) @(posedge clk_axi);
    #(CORE_PERIOD / 4);
    rst_axi_n = 1'b0;
    s_axi_arvalid = 1'b0;
    #(length);
    rst_axi_n = 1'b1;
    s_axi_rready = 1'b1;
    @(posedge clk_axi);
    check(!s_axi_rvalid, "read response survived the axi reset");
  endtask

  // a protocol hang ends the run
  initial begin
    #(2000000 * CORE_PERIOD);
    $display("error: timeout");
    $display("%0d checks, %0d errors", checks, errors + 1);
    $finish;
  end

  // script
  initial begin
    string       script_file;
    int          handle;
    int          count;
    string       operation;
    int          first;
    int          second;
    int          third;
    int          fourth;
    int          fifth;
    logic [31:0] data;
    string       which;
    if (!$value$plusargs("script=%s", script_file)) begin
      script_file = "script.txt";
    end
    handle = $fopen(script_file, "r");
    count = $fscanf(handle, "%s", operation);
    while (count == 1) begin
      if (operation == "write") begin
        count = $fscanf(handle, "%h %h %h %d %d\n", first, second, third, fourth, fifth);
        axi_write(8'(first), 32'(second), 4'(third), fourth, fifth);
      end else if (operation == "read") begin
        count = $fscanf(handle, "%h %h %h %d\n", first, second, third, fourth);
        axi_read(8'(first), fourth, data);
        check((data & 32'(third)) == 32'(second), $sformatf("read %02x gave %08x, expected %08x mask %08x", first, data, second, third));
      end else if (operation == "cfg") begin
        count = $fscanf(handle, "%h %h %h %h\n", first, second, third, fourth);
        check(cfg_enable == first[0] && cfg_mmse == second[0] && cfg_noise_var == 16'(third) && cfg_frame_bits == 16'(fourth),
              $sformatf("configuration %0d %0d %04x %04x", cfg_enable, cfg_mmse, cfg_noise_var, cfg_frame_bits));
      end else if (operation == "event") begin
        count = $fscanf(handle, "%h %d\n", first, second);
        pulse_event(7'(first), second);
      end else if (operation == "block" || operation == "frame") begin
        count = $fscanf(handle, "%d %d\n", first, second);
        pulse_counter(operation == "frame", first, second);
      end else if (operation == "pulses") begin
        count = $fscanf(handle, "%d %d\n", first, second);
        repeat (8) @(posedge clk_core);
        check(clear_pulses == first && start_pulses == second, $sformatf("%0d clear and %0d start pulses, expected %0d and %0d", clear_pulses, start_pulses, first, second));
        clear_pulses = 0;
        start_pulses = 0;
      end else if (operation == "reset") begin
        count = $fscanf(handle, "%s %d %d\n", which, first, second);
        apply_reset(which, first, second);
      end else if (operation == "command_in_core_reset") begin
        count = $fscanf(handle, "%h %d\n", first, second);
        command_in_core_reset(32'(first), second);
      end else if (operation == "event_on_clear") begin
        count = $fscanf(handle, "%h\n", first);
        event_on_clear(7'(first));
      end else if (operation == "reset_during_read") begin
        count = $fscanf(handle, "%d\n", first);
        reset_during_read(first);
      end else if (operation == "idle") begin
        count = $fscanf(handle, "%d\n", first);
        repeat (first) @(posedge clk_core);
      end else begin
        errors++;
        $display("error: unknown operation %s", operation);
      end
      count = $fscanf(handle, "%s", operation);
    end
    $fclose(handle);
    repeat (4) @(posedge clk_core);
    $display("%0d checks, %0d errors", checks, errors);
    $finish;
  end

endmodule
