// Refill merge
module lcr_refill_merge
  import lcr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   main_reset,

  // S2 results
  input  logic [LANES-1:0]                       survivor_mask,
  input  logic [LANE_COUNT_BITS-1:0]             survivors,
  input  logic [REFILL_MAX:1]                    refill,

  // R3
  input  logic [LANES-1:0][STATUS_BITS-1:0]      packed_status,
  input  logic [LANES-1:0][RECORD_BITS-1:0]      packed_record,
  input  logic [REFILL_MAX-1:0][RECORD_BITS-1:0] pool_record,

  // R_out
  output logic [LANES-1:0][STATUS_BITS-1:0]      trav_out_status,
  output logic [LANES-1:0][RECORD_BITS-1:0]      trav_out_record
);

  logic [LANES-1:0]                  keep_s3;
  logic [LANES-1:0][REFILL_MAX-1:0]  fill_s3;
  logic [LANES-1:0]                  keep;
  logic [LANES-1:0][REFILL_MAX-1:0]  fill;
  logic [LANES-1:0][STATUS_BITS-1:0] status_s4;
  logic [LANES-1:0][RECORD_BITS-1:0] record_s4;

  // lane j takes refill slot k when j = survivors + k
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      keep_s3[j] = survivor_mask[j];
      for (int k = 0; k < REFILL_MAX; k++) begin
        fill_s3[j][k] = refill[k+1] & ({1'b0, survivors} + (LANE_COUNT_BITS+1)'(k) == (LANE_COUNT_BITS+1)'(j));
      end
    end
  end

  // merge selects
  always_ff @(posedge clk) begin
    if (main_reset) begin
      keep <= '0;
      fill <= '0;
    end else begin
      keep <= keep_s3;
      fill <= fill_s3;
    end
  end

  // merge survivors, refills and EMPTY lanes
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      status_s4[j] = packed_status[j] | {1'b0, |fill[j]};
      record_s4[j] = {RECORD_BITS{keep[j]}} & packed_record[j];
      for (int k = 0; k < REFILL_MAX; k++) begin
        record_s4[j] = record_s4[j] | ({RECORD_BITS{fill[j][k]}} & pool_record[k]);
      end
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (main_reset) begin
      trav_out_status <= '0;
    end else begin
      trav_out_status <= status_s4;
    end
  end

  always_ff @(posedge clk) begin
    trav_out_record <= record_s4;
  end

endmodule
