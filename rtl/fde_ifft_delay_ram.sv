module fde_ifft_delay_ram #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 20,
  parameter int MACRO_WIDTH = 46,
  parameter int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             active,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] write_data_q;
  logic [ADDRESS_WIDTH-1:0] write_address_q;
  logic [ADDRESS_WIDTH-1:0] read_address_q;
  logic [MACRO_WIDTH-1:0] read_data;
  logic [WIDTH-1:0] read_data_q;

  // the read address runs three ahead of the write address, so that with the write and
  // read registers a word takes exactly DEPTH steps from data_in to data_out
  always_ff @(posedge clk) begin
    if (rst) begin
      write_address_q <= '0;
      read_address_q <= ADDRESS_WIDTH'(3);
    end else begin
      write_address_q <= write_address_q + 1'b1;
      read_address_q <= read_address_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    write_data_q <= data_in;
  end

  fde_sram_rf #(
    .DEPTH(DEPTH),
    .WIDTH(MACRO_WIDTH),
    .SHARED_GATE(1'b1)
  ) u_macro (
    .clk         (clk),
    .test_enable (test_enable),
    .read_enable (active),
    .read_addr   (read_address_q),
    .read_data   (read_data),
    .write_enable(active),
    .write_addr  (write_address_q),
    .write_data  (MACRO_WIDTH'(write_data_q))
  );

  always_ff @(posedge clk) begin
    read_data_q <= read_data[WIDTH-1:0];
  end

  assign data_out = read_data_q;

endmodule
