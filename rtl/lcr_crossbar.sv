// Survivor compaction crossbar
module lcr_crossbar
  import lcr_pkg::*;
(
  input  logic                              clk,
  input  logic                              main_reset,
  input  logic                              scan_en,
  input  logic [LANES-1:0][STATUS_BITS-1:0] lane_status,
  input  logic [LANES-1:0][RECORD_BITS-1:0] lane_record,
  input  logic [LANES-1:0][LANES-1:0]       lane_select,
  input  logic [LANES-1:0]                  survivor_mask,
  output logic [LANES-1:0][STATUS_BITS-1:0] packed_status,
  output logic [LANES-1:0][RECORD_BITS-1:0] packed_record
);

  logic [LANES-1:0][STATUS_BITS-1:0] status_s3;
  logic [LANES-1:0][RECORD_BITS-1:0] record_s3;

  // move each survivor down to its position
  // Target lane j can only take source lanes j and above.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      status_s3[j] = '0;
      record_s3[j] = '0;
      for (int i = j; i < LANES; i++) begin
        status_s3[j] = status_s3[j] | ({STATUS_BITS{lane_select[j][i]}} & lane_status[i]);
        record_s3[j] = record_s3[j] | ({RECORD_BITS{lane_select[j][i]}} & lane_record[i]);
      end
    end
  end

  // R3 status, EMPTY above the survivors
  always_ff @(posedge clk) begin
    if (main_reset) begin
      packed_status <= '0;
    end else begin
      packed_status <= status_s3;
    end
  end

  // R3 records, gated per lane on the survivor mask
  for (genvar j = 0; j < LANES; j++) begin : g_record_r3
    logic lane_clk;
    logic [RECORD_BITS-1:0] record;

    lcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (survivor_mask[j]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      record <= record_s3[j];
    end

    assign packed_record[j] = record;
  end

endmodule
