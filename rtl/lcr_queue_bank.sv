// Result queue bank
module lcr_queue_bank
  import lcr_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      read_enable,
  input  logic [QUEUE_ROW_BITS-1:0] read_row,
  output logic [RECORD_BITS-1:0]    read_data,
  input  logic                      write_enable,
  input  logic [QUEUE_ROW_BITS-1:0] write_row,
  input  logic [RECORD_BITS-1:0]    write_data
);

  logic macro_read;
  logic macro_write;

  // keep both ports idle during scan shift
  assign macro_read = read_enable & ~scan_en;
  assign macro_write = write_enable & ~scan_en;

  // bits 63:0
  fakeregfile_64x64 u_low (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (read_row),
    .rdata_out (read_data[63:0]),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (write_row),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  // bits 127:64
  fakeregfile_64x64 u_high (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (read_row),
    .rdata_out (read_data[127:64]),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (write_row),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
