// Dodger-LCR unit top level
module lcr_top
  import lcr_pkg::*;
(
  // clocks, resets and test, south edge
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]          scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]          scan_out,

  // ray issue, north edge
  input  logic                                issue_valid,
  input  logic [SLICES*RECORD_BITS-1:0]       issue_data,
  output logic                                issue_ready,

  // hit return, north edge
  output logic                                hit_valid,
  output logic [SLICES*RECORD_BITS-1:0]       hit_data,
  input  logic                                hit_ready,

  // configuration ring, south edge
  input  logic [RING_BITS-1:0]                ring_in,
  output logic [RING_BITS-1:0]                ring_out,

  // traversal pipelines, west (slices 0 and 1) and east (2 and 3)
  input  logic [STATUS_BITS*LANES-1:0] trav0_in_status,
  input  logic [RECORD_BITS*LANES-1:0] trav0_in_record,
  output logic [STATUS_BITS*LANES-1:0] trav0_out_status,
  output logic [RECORD_BITS*LANES-1:0] trav0_out_record,

  input  logic [STATUS_BITS*LANES-1:0] trav1_in_status,
  input  logic [RECORD_BITS*LANES-1:0] trav1_in_record,
  output logic [STATUS_BITS*LANES-1:0] trav1_out_status,
  output logic [RECORD_BITS*LANES-1:0] trav1_out_record,

  input  logic [STATUS_BITS*LANES-1:0] trav2_in_status,
  input  logic [RECORD_BITS*LANES-1:0] trav2_in_record,
  output logic [STATUS_BITS*LANES-1:0] trav2_out_status,
  output logic [RECORD_BITS*LANES-1:0] trav2_out_record,

  input  logic [STATUS_BITS*LANES-1:0] trav3_in_status,
  input  logic [RECORD_BITS*LANES-1:0] trav3_in_record,
  output logic [STATUS_BITS*LANES-1:0] trav3_out_status,
  output logic [RECORD_BITS*LANES-1:0] trav3_out_record
);

  logic [SLICES-1:0]             slice_issue_valid;
  logic [SLICES-1:0]             slice_issue_ready;
  logic [SLICES*RECORD_BITS-1:0] slice_issue_record;
  logic [SLICES-1:0]             slice_hit_valid;
  logic [SLICES-1:0]             slice_hit_ready;
  logic [SLICES*RECORD_BITS-1:0] slice_hit_record;

  // ring links: spine, slice 1, 0, 2, 3, spine
  logic [RING_BITS-1:0]          ring_to_sw;
  logic [RING_BITS-1:0]          ring_sw_to_nw;
  logic [RING_BITS-1:0]          ring_nw_to_ne;
  logic [RING_BITS-1:0]          ring_ne_to_se;
  logic [RING_BITS-1:0]          ring_from_se;

  // Spine
  lcr_spine u_spine (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .issue_valid        (issue_valid),
    .issue_data         (issue_data),
    .issue_ready        (issue_ready),
    .hit_valid          (hit_valid),
    .hit_data           (hit_data),
    .hit_ready          (hit_ready),
    .slice_issue_valid  (slice_issue_valid),
    .slice_issue_ready  (slice_issue_ready),
    .slice_issue_record (slice_issue_record),
    .slice_hit_valid    (slice_hit_valid),
    .slice_hit_ready    (slice_hit_ready),
    .slice_hit_record   (slice_hit_record),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .ring_to_slices     (ring_to_sw),
    .ring_from_slices   (ring_from_se)
  );

  // Slice 0, north-west
  lcr_slice u_slice_nw (
    .trav_in_status  (trav0_in_status),
    .trav_in_record  (trav0_in_record),
    .trav_out_status (trav0_out_status),
    .trav_out_record (trav0_out_record),
    .issue_in_valid  (slice_issue_valid[0]),
    .issue_in_ready  (slice_issue_ready[0]),
    .issue_in_record (slice_issue_record[0*RECORD_BITS +: RECORD_BITS]),
    .hit_out_valid   (slice_hit_valid[0]),
    .hit_out_ready   (slice_hit_ready[0]),
    .hit_out_record  (slice_hit_record[0*RECORD_BITS +: RECORD_BITS]),
    .ring_in         (ring_sw_to_nw),
    .ring_out        (ring_nw_to_ne),
    .slice_id        (2'd0),
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // Slice 1, south-west
  lcr_slice u_slice_sw (
    .trav_in_status  (trav1_in_status),
    .trav_in_record  (trav1_in_record),
    .trav_out_status (trav1_out_status),
    .trav_out_record (trav1_out_record),
    .issue_in_valid  (slice_issue_valid[1]),
    .issue_in_ready  (slice_issue_ready[1]),
    .issue_in_record (slice_issue_record[1*RECORD_BITS +: RECORD_BITS]),
    .hit_out_valid   (slice_hit_valid[1]),
    .hit_out_ready   (slice_hit_ready[1]),
    .hit_out_record  (slice_hit_record[1*RECORD_BITS +: RECORD_BITS]),
    .ring_in         (ring_to_sw),
    .ring_out        (ring_sw_to_nw),
    .slice_id        (2'd1),
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // Slice 2, north-east
  lcr_slice u_slice_ne (
    .trav_in_status  (trav2_in_status),
    .trav_in_record  (trav2_in_record),
    .trav_out_status (trav2_out_status),
    .trav_out_record (trav2_out_record),
    .issue_in_valid  (slice_issue_valid[2]),
    .issue_in_ready  (slice_issue_ready[2]),
    .issue_in_record (slice_issue_record[2*RECORD_BITS +: RECORD_BITS]),
    .hit_out_valid   (slice_hit_valid[2]),
    .hit_out_ready   (slice_hit_ready[2]),
    .hit_out_record  (slice_hit_record[2*RECORD_BITS +: RECORD_BITS]),
    .ring_in         (ring_nw_to_ne),
    .ring_out        (ring_ne_to_se),
    .slice_id        (2'd2),
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // Slice 3, south-east
  lcr_slice u_slice_se (
    .trav_in_status  (trav3_in_status),
    .trav_in_record  (trav3_in_record),
    .trav_out_status (trav3_out_status),
    .trav_out_record (trav3_out_record),
    .issue_in_valid  (slice_issue_valid[3]),
    .issue_in_ready  (slice_issue_ready[3]),
    .issue_in_record (slice_issue_record[3*RECORD_BITS +: RECORD_BITS]),
    .hit_out_valid   (slice_hit_valid[3]),
    .hit_out_ready   (slice_hit_ready[3]),
    .hit_out_record  (slice_hit_record[3*RECORD_BITS +: RECORD_BITS]),
    .ring_in         (ring_ne_to_se),
    .ring_out        (ring_from_se),
    .slice_id        (2'd3),
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // Tie the spine's own chains low until they are stitched in the layout
  assign scan_out[TOP_SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule
