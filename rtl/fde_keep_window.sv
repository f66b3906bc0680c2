module fde_keep_window #(
  parameter int START = 0,
  parameter int LIMIT = 384
) (
  input  logic clk,
  input  logic rst,
  input  logic kept_first,
  output logic active
);

  // Edges count from the edge that takes in_first of a kept window. Its delay line needs the edges from START
  // up to LIMIT, and from the first edge on while an older kept window still needs the line. The register is
  // set one edge ahead, so active is high in the cycle whose closing edge is needed.
  localparam int BITS = $clog2(LIMIT + 3);

  logic [BITS-1:0] since;
  logic            fresh;
  logic            older;

  assign older = since + BITS'(2) < BITS'(LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      since <= BITS'(LIMIT);
      fresh <= 1'b1;
      active <= 1'b0;
    end else if (kept_first) begin
      since <= '0;
      fresh <= ~older;
      active <= 1'b1;
    end else begin
      if (older) begin
        since <= since + 1'b1;
      end
      active <= older & (~fresh | (since + BITS'(2) >= BITS'(START)));
    end
  end

endmodule
