// Dodger-LCR slice partition
module lcr_slice
  import lcr_pkg::*;
(
  // traversal pipeline, outer edge
  input  logic [STATUS_BITS*LANES-1:0] trav_in_status,
  input  logic [RECORD_BITS*LANES-1:0] trav_in_record,
  output logic [STATUS_BITS*LANES-1:0] trav_out_status,
  output logic [RECORD_BITS*LANES-1:0] trav_out_record,

  // fresh rays from the spine
  input  logic                         issue_in_valid,
  output logic                         issue_in_ready,
  input  logic [RECORD_BITS-1:0]       issue_in_record,

  // hit records to the spine
  output logic                         hit_out_valid,
  input  logic                         hit_out_ready,
  output logic [RECORD_BITS-1:0]       hit_out_record,

  // configuration ring
  input  logic [RING_BITS-1:0]         ring_in,
  output logic [RING_BITS-1:0]         ring_out,
  input  logic [1:0]                   slice_id,

  // clocks, resets and test
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic                                          main_reset;
  logic                                          ring_reset;
  logic                                          main_reset_ring;
  logic                                          ring_reset_main;

  logic                                          reg_write;
  logic [3:0]                                    reg_address;
  logic [RING_BITS-1:0]                          reg_write_data;
  logic [RING_BITS-1:0]                          reg_read_data;
  logic                                          refill_enable;
  logic                                          retire_enable;

  logic [LANES-1:0][STATUS_BITS-1:0]             in_status;
  logic [LANES-1:0][RECORD_BITS-1:0]             in_record;
  logic                                          in_flush;

  logic                                          pool_take;
  logic                                          pool_write;
  logic                                          pool_ready;
  logic [POOL_COUNT_BITS-1:0]                    pool_count;
  logic [REFILL_MAX:1]                           pool_available;
  logic [POOL_INDEX_BITS-1:0]                    pool_head;
  logic [POOL_ROW_BITS-1:0]                      pool_head_row_next;
  logic [REFILL_MAX-1:0][RECORD_BITS-1:0]        pool_record;

  logic                                          queue_taken;
  logic [QUEUE_COUNT_BITS-1:0]                   queue_count;
  logic [QUEUE_BANKS-1:0][LANES-1:0]             queue_select;
  logic [QUEUE_BANKS-1:0]                        queue_write_enable;
  logic [QUEUE_BANKS-1:0][QUEUE_ROW_BITS-1:0]    queue_write_row;
  logic [QUEUE_BANKS-1:0][RECORD_BITS-1:0]       queue_write_data;

  logic [LANES-1:0][STATUS_BITS-1:0]             lane_status;
  logic [LANES-1:0][RECORD_BITS-1:0]             lane_record;
  logic [LANES-1:0][LANES-1:0]                   lane_select;
  logic [LANES-1:0]                              survivor_mask;
  logic [LANE_COUNT_BITS-1:0]                    survivors;
  logic [REFILL_MAX:1]                           refill;
  logic [RETIRE_MAX:1]                           retire;
  logic                                          step_taken;
  logic [LANE_COUNT_BITS-1:0]                    drop_lanes;

  logic [LANES-1:0][STATUS_BITS-1:0]             packed_status;
  logic [LANES-1:0][RECORD_BITS-1:0]             packed_record;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // resets
  lcr_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .main_reset      (main_reset),
    .ring_reset      (ring_reset),
    .main_reset_ring (main_reset_ring),
    .ring_reset_main (ring_reset_main)
  );

  // ring station and registers
  lcr_ring_station u_ring_station (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .main_reset_ring (main_reset_ring),
    .clk             (clk),
    .main_reset      (main_reset),
    .ring_reset_main (ring_reset_main),
    .slice_id        (slice_id),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data)
  );

  lcr_slice_regs u_regs (
    .clk            (clk),
    .main_reset     (main_reset),
    .scan_en        (scan_en),
    .slice_id       (slice_id),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .refill_enable  (refill_enable),
    .retire_enable  (retire_enable),
    .pool_count     (pool_count),
    .queue_count    (queue_count),
    .step_taken     (step_taken),
    .drop_lanes     (drop_lanes),
    .refill         (refill),
    .retire         (retire)
  );

  // S0
  lcr_intake u_intake (
    .clk            (clk),
    .main_reset     (main_reset),
    .trav_in_status (trav_in_status),
    .trav_in_record (trav_in_record),
    .in_status      (in_status),
    .in_record      (in_record),
    .in_flush       (in_flush)
  );

  // S1 and S2
  lcr_prefix u_prefix (
    .clk                (clk),
    .main_reset         (main_reset),
    .scan_en            (scan_en),
    .in_status          (in_status),
    .in_record          (in_record),
    .in_flush           (in_flush),
    .refill_enable      (refill_enable),
    .retire_enable      (retire_enable),
    .pool_take          (pool_take),
    .pool_write         (pool_write),
    .pool_ready         (pool_ready),
    .pool_count         (pool_count),
    .pool_available     (pool_available),
    .pool_head          (pool_head),
    .pool_head_row_next (pool_head_row_next),
    .queue_taken        (queue_taken),
    .queue_select       (queue_select),
    .queue_write_enable (queue_write_enable),
    .queue_write_row    (queue_write_row),
    .lane_status        (lane_status),
    .lane_record        (lane_record),
    .lane_select        (lane_select),
    .survivor_mask      (survivor_mask),
    .survivors          (survivors),
    .refill             (refill),
    .retire             (retire),
    .step_taken         (step_taken),
    .drop_lanes         (drop_lanes)
  );

  // ray pool
  lcr_pool u_pool (
    .clk                (clk),
    .main_reset         (main_reset),
    .scan_en            (scan_en),
    .issue_in_valid     (issue_in_valid),
    .issue_in_ready     (issue_in_ready),
    .issue_in_record    (issue_in_record),
    .pool_ready         (pool_ready),
    .pool_take          (pool_take),
    .pool_write         (pool_write),
    .pool_head          (pool_head),
    .pool_head_row_next (pool_head_row_next),
    .pool_available     (pool_available),
    .refill             (refill),
    .pool_record        (pool_record)
  );

  // S3
  lcr_crossbar u_crossbar (
    .clk           (clk),
    .main_reset    (main_reset),
    .scan_en       (scan_en),
    .lane_status   (lane_status),
    .lane_record   (lane_record),
    .lane_select   (lane_select),
    .survivor_mask (survivor_mask),
    .packed_status (packed_status),
    .packed_record (packed_record)
  );

  lcr_retire u_retire (
    .lane_record      (lane_record),
    .queue_select     (queue_select),
    .queue_write_data (queue_write_data)
  );

  // result queue
  lcr_queue u_queue (
    .clk            (clk),
    .main_reset     (main_reset),
    .scan_en        (scan_en),
    .write_enable   (queue_write_enable),
    .write_row      (queue_write_row),
    .write_data     (queue_write_data),
    .retire         (retire),
    .hit_out_valid  (hit_out_valid),
    .hit_out_ready  (hit_out_ready),
    .hit_out_record (hit_out_record),
    .queue_taken    (queue_taken),
    .queue_count    (queue_count)
  );

  // S4
  lcr_refill_merge u_refill_merge (
    .clk             (clk),
    .main_reset      (main_reset),
    .survivor_mask   (survivor_mask),
    .survivors       (survivors),
    .refill          (refill),
    .packed_status   (packed_status),
    .packed_record   (packed_record),
    .pool_record     (pool_record),
    .trav_out_status (trav_out_status),
    .trav_out_record (trav_out_record)
  );

endmodule
