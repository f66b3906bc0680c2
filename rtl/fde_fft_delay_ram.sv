module fde_fft_delay_ram
  import fde_pkg::*;
#(
  parameter int DEPTH = 128
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   active,
  input  logic [2*FFT_WIDTH-1:0] feedback,
  output logic [2*FFT_WIDTH-1:0] delayed
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int MACRO_WIDTH = (DEPTH == 32) ? 46 : 64;

  // the read address runs three ahead of the write address, because the input register, the
  // macro's read and the output register take three of the DEPTH edges of the delay
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
      read_address <= ADDRESS_WIDTH'(3);
    end else begin
      write_address <= write_address + 1'b1;
      read_address <= read_address + 1'b1;
    end
  end

  // delay
  logic [2*FFT_WIDTH-1:0] write_data;
  logic [MACRO_WIDTH-1:0] read_data;

  always_ff @(posedge clk) begin
    write_data <= feedback;
  end

  fde_sram_rf #(
    .DEPTH(DEPTH),
    .WIDTH(MACRO_WIDTH),
    .SHARED_GATE(1'b1)
  ) u_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .read_enable (active),
    .read_addr   (read_address),
    .read_data   (read_data),
    .write_enable(active),
    .write_addr  (write_address),
    .write_data  (MACRO_WIDTH'(write_data))
  );

  always_ff @(posedge clk) begin
    delayed <= read_data[2*FFT_WIDTH-1:0];
  end

endmodule
