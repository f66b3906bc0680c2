module fde_sram_sp #(
  parameter int WIDTH = 32,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  chip_enable,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [WIDTH-1:0]      write_data,
  output logic [WIDTH-1:0]      read_data
);

  // macro clock on accesses only
  // The chip enable comes from a register, so the gate passes exactly the edges on which the macro reads or
  // writes. An edge with the chip enable low leaves the macro unchanged.
  logic macro_clk;

  fde_clock_gate u_gate (
    .clk        (clk),
    .enable     (chip_enable),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  generate
    if (WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk    (macro_clk),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(addr),
        .wd_in  (write_data),
        .rd_out (read_data)
      );
    end else begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk    (macro_clk),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(addr),
        .wd_in  (write_data),
        .rd_out (read_data)
      );
    end
  endgenerate

endmodule
