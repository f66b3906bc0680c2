module fde_axi_regs (
  input  logic        clk_axi,
  input  logic        axi_rst,
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        scan_en,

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

  output logic        cfg_enable,
  output logic        cfg_mmse,
  output logic [15:0] cfg_noise_var,
  output logic [15:0] cfg_frame_bits,
  output logic        cmd_clear,
  output logic        cmd_start,

  input  logic [6:0]  status_event,
  input  logic        block_started,
  input  logic        frame_ended
);

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] NOISE_VAR = 6'h01;
  localparam logic [5:0] FRAME_BITS = 6'h02;
  localparam logic [5:0] COMMAND = 6'h03;
  localparam logic [5:0] STATUS = 6'h04;
  localparam logic [5:0] BLOCK_COUNT = 6'h05;
  localparam logic [5:0] FRAME_COUNT = 6'h06;
  localparam logic [5:0] ID = 6'h07;
  localparam logic [31:0] ID_VALUE = 32'h5F1D_E001;

  // write channel
  logic       write_ready;
  logic       write_valid;
  logic       write_fire;
  logic       write_stalled;
  logic       response_valid;
  logic [5:0] write_word;
  logic       clear_toggle;
  logic       start_toggle;

  assign write_word = s_axi_awaddr[7:2];
  assign write_valid = s_axi_awvalid & s_axi_wvalid;
  assign write_fire = write_ready & write_valid;

  // a command written while the core is in reset would be lost, so it waits
  assign write_stalled = write_word == COMMAND && core_rst;

  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      write_ready <= ~write_ready & write_valid & ~response_valid & ~write_stalled;
      if (write_fire) begin
        response_valid <= 1'b1;
      end else if (s_axi_bready) begin
        response_valid <= 1'b0;
      end
    end
  end

  // configuration and command registers
  // clocked by an accepted write, and through the reset so that a closed gate cannot keep old values
  logic config_clk;

  fde_clock_gate u_gate (
    .clk        (clk_axi),
    .enable     (write_fire | axi_rst),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (axi_rst) begin
      cfg_enable <= 1'b0;
      cfg_mmse <= 1'b0;
      cfg_noise_var <= '0;
      cfg_frame_bits <= '0;
      clear_toggle <= 1'b0;
      start_toggle <= 1'b0;
    end else begin
      case (write_word)
        CTRL: begin
          if (s_axi_wstrb[0]) begin
            cfg_enable <= s_axi_wdata[0];
            cfg_mmse <= s_axi_wdata[1];
          end
        end
        NOISE_VAR: begin
          if (s_axi_wstrb[0]) begin
            cfg_noise_var[7:0] <= s_axi_wdata[7:0];
          end
          if (s_axi_wstrb[1]) begin
            cfg_noise_var[15:8] <= s_axi_wdata[15:8];
          end
        end
        FRAME_BITS: begin
          if (s_axi_wstrb[0]) begin
            cfg_frame_bits[7:0] <= s_axi_wdata[7:0];
          end
          if (s_axi_wstrb[1]) begin
            cfg_frame_bits[15:8] <= s_axi_wdata[15:8];
          end
        end
        COMMAND: begin
          if (s_axi_wstrb[0]) begin
            clear_toggle <= clear_toggle ^ s_axi_wdata[0];
            start_toggle <= start_toggle ^ s_axi_wdata[1];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // read channel
  logic        read_ready;
  logic        read_fire;
  logic        data_valid;
  logic [31:0] read_word;
  logic [6:0]  status;
  logic [15:0] block_count_low;
  logic [15:0] block_count_high;
  logic [15:0] frame_count;

  assign read_fire = read_ready & s_axi_arvalid;

  // status and counters are clk_core registers read here as single-cycle paths
  always_comb begin
    case (s_axi_araddr[7:2])
      CTRL: read_word = {30'b0, cfg_mmse, cfg_enable};
      NOISE_VAR: read_word = {16'b0, cfg_noise_var};
      FRAME_BITS: read_word = {16'b0, cfg_frame_bits};
      STATUS: read_word = {25'b0, status};
      BLOCK_COUNT: read_word = {block_count_high, block_count_low};
      FRAME_COUNT: read_word = {16'b0, frame_count};
      ID: read_word = ID_VALUE;
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      read_ready <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_ready <= ~read_ready & s_axi_arvalid & ~data_valid;
      if (read_fire) begin
        data_valid <= 1'b1;
      end else if (s_axi_rready) begin
        data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_fire) begin
      s_axi_rdata <= read_word;
    end
  end

  // ready and valid are forced low from the moment the reset is asserted, before the first clk_axi edge clears them
  assign s_axi_awready = write_ready & ~axi_rst;
  assign s_axi_wready = write_ready & ~axi_rst;
  assign s_axi_bvalid = response_valid & ~axi_rst;
  assign s_axi_arready = read_ready & ~axi_rst;
  assign s_axi_rvalid = data_valid & ~axi_rst;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // commands into the core
  logic axi_rst_delayed;
  logic command_follow;
  logic clear_copy;
  logic start_copy;

  always_ff @(posedge clk_core) begin
    axi_rst_delayed <= axi_rst;
  end

  // the copies track the toggles without a pulse while either side is in reset, so a reset never issues a command
  assign command_follow = core_rst | axi_rst | axi_rst_delayed;

  always_ff @(posedge clk_core) begin
    clear_copy <= clear_toggle;
    start_copy <= start_toggle;
  end

  always_ff @(posedge clk_core) begin
    if (command_follow) begin
      cmd_clear <= 1'b0;
      cmd_start <= 1'b0;
    end else begin
      cmd_clear <= clear_toggle ^ clear_copy;
      cmd_start <= start_toggle ^ start_copy;
    end
  end

  // sticky status, an event in the clearing cycle is kept
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      status <= '0;
    end else if (cmd_clear) begin
      status <= status_event;
    end else begin
      status <= status | status_event;
    end
  end

  // block count as two halves with a registered carry
  logic low_at_max;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      block_count_low <= '0;
      block_count_high <= '0;
      low_at_max <= 1'b0;
      frame_count <= '0;
    end else begin
      if (block_started) begin
        block_count_low <= block_count_low + 1'b1;
        low_at_max <= block_count_low == 16'hFFFE;
      end else begin
        low_at_max <= block_count_low == 16'hFFFF;
      end
      if (block_started && low_at_max) begin
        block_count_high <= block_count_high + 1'b1;
      end
      if (frame_ended) begin
        frame_count <= frame_count + 1'b1;
      end
    end
  end

endmodule
