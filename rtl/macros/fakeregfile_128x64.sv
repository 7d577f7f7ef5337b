// Register file macro model, 128 words of 64 bits
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // write with bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read, registered output
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // The port clocks are one net in this design, so a read and a write of
  // one row on the same edge is a collision. The check starts once both
  // ports have been idle on an edge, which the design's reset brings about:
  // before its first reset the design's state, and so the ports, are
  // undefined (a netlist started with every register at 1 reads and writes
  // row 127 on the first edge).
  logic armed = 1'b0;
  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      armed <= 1'b1;
    end
    if (armed && ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in) begin
      $error("fakeregfile_128x64: read and write of row %0d on one edge", raddr_in);
    end
  end

endmodule
