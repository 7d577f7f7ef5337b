// Record clock gate checks

// A lane's record register must keep its value across every edge at which
// its lane is closed and scan_en is low. The closed lanes are worked out here
// from the lane status, never from the gate's own enable, so that a gate
// held open is caught.
module lcr_gate_hold_check
  import lcr_pkg::*;
#(
  parameter string RANK = "R1"
) (
  input logic                              clk,
  input logic                              scan_en,
  input logic [LANES-1:0]                  open_lane,
  input logic [LANES-1:0][RECORD_BITS-1:0] record
);

  logic [LANES-1:0]                  closed = '0;
  logic [LANES-1:0][RECORD_BITS-1:0] held;
  longint                            checked = 0;

  // compare with the value before the last closed edge
  always @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (closed[i]) begin
        checked++;
        if (record[i] !== held[i])
          $fatal(1, "%s lane %0d record changed from %h to %h at an edge with its lane closed (%m)",
                 RANK, i, held[i], record[i]);
      end
      closed[i] <= open_lane[i] === 1'b0 && scan_en === 1'b0;
      held[i] <= record[i];
    end
  end

  final $display("gate hold: %s, %0d closed lane edges checked (%m)", RANK, checked);

endmodule

// R1 and R2 open on the lane's status in the rank before them
module lcr_prefix_gate_checks
  import lcr_pkg::*;
(
  input logic                                clk,
  input logic                                scan_en,
  input logic [LANES-1:0][STATUS_BITS-1:0]   in_status,
  input logic [LANES-1:0][STATUS_BITS-1:0]   status_r1,
  input logic [LANES-1:0][RECORD_BITS-1:0]   record_r1,
  input logic [LANES-1:0][RECORD_BITS-1:0]   lane_record
);

  logic [LANES-1:0] r1_open;
  logic [LANES-1:0] r2_open;

  // a lane is open while it carries an ACTIVE or DONE ray
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      r1_open[i] = in_status[i] == STATUS_ACTIVE || in_status[i] == STATUS_DONE;
      r2_open[i] = status_r1[i] == STATUS_ACTIVE || status_r1[i] == STATUS_DONE;
    end
  end

  lcr_gate_hold_check #(.RANK("R1")) u_r1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .open_lane (r1_open),
    .record    (record_r1)
  );

  lcr_gate_hold_check #(.RANK("R2")) u_r2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .open_lane (r2_open),
    .record    (lane_record)
  );

endmodule

bind lcr_prefix lcr_prefix_gate_checks u_gate_checks (
  .clk         (clk),
  .scan_en     (scan_en),
  .in_status   (in_status),
  .status_r1   (status_r1),
  .record_r1   (record_r1),
  .lane_record (lane_record)
);

// R3 opens on the survivor mask of R2
bind lcr_crossbar lcr_gate_hold_check #(.RANK("R3")) u_r3_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .open_lane (survivor_mask),
  .record    (packed_record)
);
