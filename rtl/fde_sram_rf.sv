module fde_sram_rf #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  parameter int ADDR_WIDTH = $clog2(DEPTH),
  parameter bit SHARED_GATE = 1'b0
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_addr,
  output logic [WIDTH-1:0]      read_data,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_addr,
  input  logic [WIDTH-1:0]      write_data
);

  localparam logic [WIDTH-1:0] FULL_MASK = '1;

  // port clocks on accesses only
  // Each enable comes from a register, so a gate passes exactly the edges on which its port reads or writes.
  // The delay lines read and write on the same edges, so one gate on the read enable clocks both ports.
  logic read_clk;
  logic write_clk;

  if (SHARED_GATE) begin : g_shared_gate
    fde_clock_gate u_gate (
      .clk        (clk),
      .enable     (read_enable),
      .test_enable(test_enable),
      .gated_clk  (read_clk)
    );

    assign write_clk = read_clk;
  end else begin : g_port_gates
    fde_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_enable),
      .test_enable(test_enable),
      .gated_clk  (read_clk)
    );

    fde_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_enable),
      .test_enable(test_enable),
      .gated_clk  (write_clk)
    );
  end

  generate
    if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (FULL_MASK)
      );
    end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (FULL_MASK)
      );
    end else begin : g_32x46
      fakeregfile_32x46 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (FULL_MASK)
      );
    end
  endgenerate

endmodule
