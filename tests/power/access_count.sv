module sram_access_count_sp (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  longint edges = 0;
  longint reads = 0;
  longint writes = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    reads <= reads + longint'(ce_in & ~we_in);
    writes <= writes + longint'(ce_in & we_in);
  end

  final $display("access %m sp %0d %0d %0d %0d", edges, edges, reads, writes);

endmodule

module sram_access_count_rf (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  longint read_edges = 0;
  longint write_edges = 0;
  longint reads = 0;
  longint writes = 0;

  always @(posedge rclk) begin
    read_edges <= read_edges + 1;
    reads <= reads + longint'(ren_in);
  end

  always @(posedge wclk) begin
    write_edges <= write_edges + 1;
    writes <= writes + longint'(wen_in);
  end

  final $display("access %m rf %0d %0d %0d %0d", read_edges, write_edges, reads, writes);

endmodule

module core_cycle_count (
  input logic clk_core
);

  longint cycles = 0;

  always @(posedge clk_core) begin
    cycles <= cycles + 1;
  end

  final $display("cycles %0d", cycles);

endmodule

bind fakeram7_256x32 sram_access_count_sp u_access_count (.clk, .ce_in, .we_in);
bind fakeram_256x64 sram_access_count_sp u_access_count (.clk, .ce_in, .we_in);
bind fakeregfile_128x64 sram_access_count_rf u_access_count (.rclk, .wclk, .ren_in, .wen_in);
bind fakeregfile_64x64 sram_access_count_rf u_access_count (.rclk, .wclk, .ren_in, .wen_in);
bind fakeregfile_32x46 sram_access_count_rf u_access_count (.rclk, .wclk, .ren_in, .wen_in);
bind pirita_fde core_cycle_count u_cycle_count (.clk_core);
