package tb_sram_pkg;

  localparam int MAX_CYCLES = 1 << 16;

  typedef struct packed {
    logic        read;
    logic        write;
    logic [7:0]  read_addr;
    logic [7:0]  write_addr;
    logic [63:0] write_data;
  } access_t;

endpackage

module sram_check #(
  parameter string NAME = "sp32",
  parameter int DEPTH = 256,
  parameter int WIDTH = 32,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  input logic                  clk,
  input logic                  test_enable,
  input logic                  read_enable,
  input logic [ADDR_WIDTH-1:0] read_addr,
  input logic                  write_enable,
  input logic [ADDR_WIDTH-1:0] write_addr,
  input logic [WIDTH-1:0]      write_data,
  input logic [WIDTH-1:0]      read_data,
  input logic                  read_clock_enable,
  input logic                  write_clock_enable,
  input logic                  read_clk,
  input logic                  write_clk,
  input int                    access_cycle
);

  // reference on the ungated clock
  // Words never written are left out of the comparison, because the macro models start undefined.
  logic [WIDTH-1:0] reference [DEPTH];
  logic [DEPTH-1:0] known = '0;
  logic [WIDTH-1:0] expected = '0;
  logic             expected_known = 1'b0;
  logic             was_read = 1'b0;
  logic             was_write = 1'b0;
  logic             was_same = 1'b0;
  int               checked_cycle = 0;

  always_ff @(posedge clk) begin
    checked_cycle <= access_cycle;
    was_read <= read_enable;
    was_write <= write_enable;
    was_same <= read_enable & write_enable & (read_addr == write_addr);
    if (read_enable) begin
      expected <= reference[read_addr];
      expected_known <= known[read_addr];
    end
    if (write_enable) begin
      reference[write_addr] <= write_data;
      known[write_addr] <= 1'b1;
    end
  end

  // macro clock edges against the gate rule
  // The macro models ignore an edge with their enable low, so only these counts see a gate that opens too often.
  int read_edges = 0;
  int write_edges = 0;
  int expected_read_edges = 0;
  int expected_write_edges = 0;

  always @(posedge clk) begin
    expected_read_edges += int'(read_clock_enable | test_enable);
    expected_write_edges += int'(write_clock_enable | test_enable);
  end

  always @(posedge read_clk) begin
    read_edges++;
  end

  always @(posedge write_clk) begin
    write_edges++;
  end

  // compare
  int reads = 0;
  int holds = 0;
  int same = 0;
  int mismatches = 0;

  always @(negedge clk) begin
    string access;
    if (expected_known) begin
      if (was_read) begin
        reads++;
        same += int'(was_same);
      end else begin
        holds++;
      end
      if (read_data !== expected) begin
        mismatches++;
        if (was_same) begin
          access = "read_beside_write";
        end else if (was_read) begin
          access = "read";
        end else if (was_write) begin
          access = "write";
        end else begin
          access = "hold";
        end
        if (mismatches <= 4) begin
          $display("mismatch %s cycle %0d %s read_data %h expected %h", NAME, checked_cycle, access, read_data,
                   expected);
        end
      end
    end
  end

  final begin
    $display("result %s reads %0d holds %0d same %0d mismatches %0d read_edges %0d expected_read_edges %0d",
             NAME, reads, holds, same, mismatches, read_edges, expected_read_edges,
             " write_edges %0d expected_write_edges %0d", write_edges, expected_write_edges);
  end

endmodule

module sram_sp_bench #(
  parameter string NAME = "sp32",
  parameter int WIDTH = 32
) (
  input logic clk,
  input logic test_enable,
  input logic running,
  input int   cycle
);

  import tb_sram_pkg::*;

  localparam int DEPTH = 256;

  access_t          stimulus [MAX_CYCLES];
  logic             chip_enable = 1'b0;
  logic             write_enable = 1'b0;
  logic [7:0]       addr = '0;
  logic [WIDTH-1:0] write_data = '0;
  logic [WIDTH-1:0] read_data;
  int               access_cycle = 0;
  string            folder;

  fde_sram_sp #(.WIDTH(WIDTH)) u_dut (.*);

  initial begin
    if (!$value$plusargs("stimulus=%s", folder)) begin
      $fatal(1, "no stimulus folder");
    end
    $readmemh({folder, "/", NAME, ".hex"}, stimulus);
  end

  // stimulus registers
  always_ff @(posedge clk) begin
    access_cycle <= cycle;
    if (running) begin
      chip_enable <= stimulus[cycle].read | stimulus[cycle].write;
      write_enable <= stimulus[cycle].write;
      addr <= stimulus[cycle].write ? stimulus[cycle].write_addr : stimulus[cycle].read_addr;
      write_data <= stimulus[cycle].write_data[WIDTH-1:0];
    end else begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end
  end

  sram_check #(.NAME(NAME), .DEPTH(DEPTH), .WIDTH(WIDTH)) u_check (
    .clk               (clk),
    .test_enable       (test_enable),
    .read_enable       (chip_enable & ~write_enable),
    .read_addr         (addr),
    .write_enable      (chip_enable & write_enable),
    .write_addr        (addr),
    .write_data        (write_data),
    .read_data         (read_data),
    .read_clock_enable (chip_enable),
    .write_clock_enable(chip_enable),
    .read_clk          (u_dut.macro_clk),
    .write_clk         (u_dut.macro_clk),
    .access_cycle      (access_cycle)
  );

endmodule

module sram_rf_bench #(
  parameter string NAME = "rf128x64",
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  parameter bit SHARED_GATE = 1'b0
) (
  input logic clk,
  input logic test_enable,
  input logic running,
  input int   cycle
);

  import tb_sram_pkg::*;

  localparam int ADDR_WIDTH = $clog2(DEPTH);

  access_t               stimulus [MAX_CYCLES];
  logic                  read_enable = 1'b0;
  logic [ADDR_WIDTH-1:0] read_addr = '0;
  logic [WIDTH-1:0]      read_data;
  logic                  write_enable = 1'b0;
  logic [ADDR_WIDTH-1:0] write_addr = '0;
  logic [WIDTH-1:0]      write_data = '0;
  int                    access_cycle = 0;
  string                 folder;

  fde_sram_rf #(.DEPTH(DEPTH), .WIDTH(WIDTH), .SHARED_GATE(SHARED_GATE)) u_dut (.*);

  initial begin
    if (!$value$plusargs("stimulus=%s", folder)) begin
      $fatal(1, "no stimulus folder");
    end
    $readmemh({folder, "/", NAME, ".hex"}, stimulus);
  end

  // stimulus registers
  always_ff @(posedge clk) begin
    access_cycle <= cycle;
    if (running) begin
      read_enable <= stimulus[cycle].read;
      read_addr <= stimulus[cycle].read_addr[ADDR_WIDTH-1:0];
      write_enable <= stimulus[cycle].write;
      write_addr <= stimulus[cycle].write_addr[ADDR_WIDTH-1:0];
      write_data <= stimulus[cycle].write_data[WIDTH-1:0];
    end else begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end
  end

  // a shared gate needs equal enables
  always @(posedge clk) begin
    if (SHARED_GATE && read_enable !== write_enable) begin
      $fatal(1, "%s read and write enables differ at cycle %0d", NAME, access_cycle);
    end
  end

  sram_check #(.NAME(NAME), .DEPTH(DEPTH), .WIDTH(WIDTH)) u_check (
    .clk               (clk),
    .test_enable       (test_enable),
    .read_enable       (read_enable),
    .read_addr         (read_addr),
    .write_enable      (write_enable),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .read_data         (read_data),
    .read_clock_enable (read_enable),
    .write_clock_enable(write_enable),
    .read_clk          (u_dut.read_clk),
    .write_clk         (u_dut.write_clk),
    .access_cycle      (access_cycle)
  );

endmodule

module tb_sram;

  import tb_sram_pkg::*;

  logic clk = 1'b0;
  logic test_enable = 1'b0;
  logic test_enable_stimulus [MAX_CYCLES];
  int   cycle_count = 0;
  int   cycle = 0;
  logic running;
  string folder;

  always #1 clk = ~clk;

  assign running = cycle < cycle_count;

  initial begin
    if (!$value$plusargs("stimulus=%s", folder)) begin
      $fatal(1, "no stimulus folder");
    end
    $readmemh({folder, "/test_enable.hex"}, test_enable_stimulus);
    if (!$value$plusargs("cycles=%d", cycle_count)) begin
      $fatal(1, "no cycle count");
    end
    if (cycle_count > MAX_CYCLES) begin
      $fatal(1, "stimulus of %0d cycles, at most %0d", cycle_count, MAX_CYCLES);
    end
    repeat (cycle_count + 4) @(posedge clk);
    $finish;
  end

  always_ff @(posedge clk) begin
    test_enable <= running ? test_enable_stimulus[cycle] : 1'b0;
    if (running) begin
      cycle <= cycle + 1;
    end
  end

  sram_sp_bench #(.NAME("sp32"), .WIDTH(32)) u_sp32 (.*);
  sram_sp_bench #(.NAME("sp64"), .WIDTH(64)) u_sp64 (.*);
  sram_rf_bench #(.NAME("rf128x64"), .DEPTH(128), .WIDTH(64)) u_rf128x64 (.*);
  sram_rf_bench #(.NAME("rf64x64"), .DEPTH(64), .WIDTH(64)) u_rf64x64 (.*);
  sram_rf_bench #(.NAME("rf32x46"), .DEPTH(32), .WIDTH(46)) u_rf32x46 (.*);

  // delay-line use: every enabled cycle reads and writes
  sram_rf_bench #(.NAME("rf128x64_shared"), .DEPTH(128), .WIDTH(64), .SHARED_GATE(1'b1)) u_rf128x64_shared (.*);
  sram_rf_bench #(.NAME("rf64x64_shared"), .DEPTH(64), .WIDTH(64), .SHARED_GATE(1'b1)) u_rf64x64_shared (.*);
  sram_rf_bench #(.NAME("rf32x46_shared"), .DEPTH(32), .WIDTH(46), .SHARED_GATE(1'b1)) u_rf32x46_shared (.*);

endmodule
