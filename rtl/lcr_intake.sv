// Lane intake
module lcr_intake
  import lcr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  main_reset,
  input  logic [LANES-1:0][STATUS_BITS-1:0]     trav_in_status,
  input  logic [LANES-1:0][RECORD_BITS-1:0]     trav_in_record,
  output logic [LANES-1:0][STATUS_BITS-1:0]     in_status,
  output logic [LANES-1:0][RECORD_BITS-1:0]     in_record,
  output logic                                  in_flush
);

  // port registers
  // R_in takes the pins with no logic in front, so its status is not reset
  // here. A step captured while in reset is flushed by S1 through in_flush.
  always_ff @(posedge clk) begin
    in_status <= trav_in_status;
    in_record <= trav_in_record;
  end

  // mark a step captured in reset
  always_ff @(posedge clk) begin
    in_flush <= main_reset;
  end

endmodule
