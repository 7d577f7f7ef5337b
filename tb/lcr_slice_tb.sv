// Dodger-LCR slice testbench

`timescale 1ns/1ps

module lcr_slice_tb;
  import lcr_pkg::*;
  import lcr_model::*;
  import lcr_bench_pkg::*;

  localparam longint RING_PERIOD_PS = 10000;
  localparam int RESET_EDGES = 64;
  localparam int ERROR_LIMIT = 12;
  localparam int FIRST_LOOP_RAY = 24'h40_0000;

  // settings
  string test_name = "idle_slot";
  int seed = 1;
  real clk_period_ns = 0.833;
  longint clk_period_ps = 833;
  longint watchdog_edges = 6000;
  bit settings_ready = 0;

  // pins
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  lane_status_t trav_in_status = '0;
  lane_record_t trav_in_record = '0;
  lane_status_t trav_out_status;
  lane_record_t trav_out_record;
  logic issue_in_valid = 1'b0;
  logic issue_in_ready;
  record_t issue_in_record = '0;
  logic hit_out_valid;
  logic hit_out_ready = 1'b1;
  record_t hit_out_record;
  ring_word_t ring_in = '0;
  ring_word_t ring_out;

  lcr_slice dut (
    .trav_in_status  (trav_in_status),
    .trav_in_record  (trav_in_record),
    .trav_out_status (trav_out_status),
    .trav_out_record (trav_out_record),
    .issue_in_valid  (issue_in_valid),
    .issue_in_ready  (issue_in_ready),
    .issue_in_record (issue_in_record),
    .hit_out_valid   (hit_out_valid),
    .hit_out_ready   (hit_out_ready),
    .hit_out_record  (hit_out_record),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .slice_id        (2'd0),
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks
  initial begin
    wait (settings_ready);
    forever begin
      #((clk_period_ps - clk_period_ps / 2) / 1000.0) clk = 1'b1;
      #((clk_period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    wait (settings_ready);
    #(($urandom % RING_PERIOD_PS) / 1000.0);
    forever begin
      #((RING_PERIOD_PS / 2) / 1000.0) ring_clk = 1'b1;
      #((RING_PERIOD_PS / 2) / 1000.0) ring_clk = 1'b0;
    end
  end

  // progress and errors
  longint clk_edge = 0;
  longint ring_edge = 0;
  int errors = 0;
  bit finished = 0;
  event clk_tick;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("[%0t] ERROR edge %0d: %s", $realtime, clk_edge, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] edge %0d: %s: %s", $realtime, clk_edge, test_name, message);
  endfunction

  // phases of the run
  localparam int PHASE_RESET = 0;
  localparam int PHASE_MIXED = 1;
  localparam int PHASE_FILL = 2;
  localparam int PHASE_DRAIN = 3;
  longint checks_from = 64'h7fff_ffff_ffff_ffff;

  // The test's settings sit in an object. Verilator 5.046 dropped a write to
  // a module variable in a task when the task wrote it again after a wait,
  // so the clk process never saw the first value.
  class slice_traffic;
    int phase = PHASE_RESET;
    int issue_percent = 0;
    int idle_percent = 0;
    bit fresh_allowed = 1;
    bit fresh_next = 0;
  endclass

  slice_traffic traffic = new();

  // issue source
  bit offer_pending = 0;
  record_t offer_record = '0;
  int next_ray = 1;
  int next_loop_ray = FIRST_LOOP_RAY;
  longint fresh_taken = 0;
  longint idle_taken = 0;
  longint idle_offered_edges = 0;

  // Pool as the interface defines it: a record taken at edge e refills the
  // step captured at edge e or later, oldest first.
  record_t pool [$];
  longint refilled_through = 0;
  longint refill_capture [$];
  int refill_count [$];
  longint refilled_lanes = 0;

  // expected packets by capture edge
  longint expect_capture [$];
  lane_status_t expect_status [$];
  lane_record_t expect_record [$];
  longint checked_packets = 0;

  // Records the pool holds after edge k, counting the one taken at k
  function automatic longint pool_occupancy(longint edge_number);
    while (refill_capture.size() > 0 && refill_capture[0] <= edge_number - POOL_READ_EDGE) begin
      void'(refill_capture.pop_front());
      refilled_through += refill_count.pop_front();
    end
    return fresh_taken - refilled_through;
  endfunction

  // Build the step for the given capture edge and the packet it must give.
  function automatic void next_step(longint capture_edge, output lane_status_t status, output lane_record_t record);
    lane_status_t packet_status;
    lane_record_t packet_record;
    int active;
    int survivors;
    int refill;

    // choose the lanes
    active = 0;
    case (traffic.phase)
      PHASE_MIXED: active = chance(50) ? $urandom % 6 : $urandom % (LANES + 1);
      PHASE_FILL: active = LANES;
      default: active = 0;
    endcase
    for (int j = 0; j < LANES; j++) begin
      if (j < active) begin
        status[j] = STATUS_ACTIVE;
        record[j] = fresh_record(next_loop_ray[23:0]);
        next_loop_ray++;
      end else begin
        status[j] = (traffic.phase == PHASE_MIXED && chance(20)) ? STATUS_DROP : STATUS_EMPTY;
        record[j] = {random_word(), random_word(), random_word(), random_word()};
      end
    end

    // scatter the lanes
    for (int j = LANES - 1; j > 0; j--) begin
      int other;
      status_t swap_status;
      record_t swap_record;
      other = $urandom % (j + 1);
      swap_status = status[j];
      swap_record = record[j];
      status[j] = status[other];
      record[j] = record[other];
      status[other] = swap_status;
      record[other] = swap_record;
    end

    // survivors in lane order, then the refill, then EMPTY lanes
    packet_status = '0;
    packet_record = '0;
    survivors = 0;
    for (int j = 0; j < LANES; j++) begin
      if (status[j] == STATUS_ACTIVE) begin
        packet_status[survivors] = STATUS_ACTIVE;
        packet_record[survivors] = record[j];
        survivors++;
      end
    end
    refill = min2(REFILL_MAX, min2(LANES - survivors, pool.size()));
    for (int i = 0; i < refill; i++) begin
      packet_status[survivors + i] = STATUS_ACTIVE;
      packet_record[survivors + i] = pool.pop_front();
    end
    refill_capture.push_back(capture_edge);
    refill_count.push_back(refill);
    refilled_lanes += refill;

    expect_capture.push_back(capture_edge);
    expect_status.push_back(packet_status);
    expect_record.push_back(packet_record);
  endfunction

  function automatic void check_packet(longint capture_edge, lane_status_t status, lane_record_t record);
    lane_status_t want_status;
    lane_record_t want_record;
    while (expect_capture.size() > 0 && expect_capture[0] < capture_edge) begin
      void'(expect_capture.pop_front());
      void'(expect_status.pop_front());
      void'(expect_record.pop_front());
    end
    if (expect_capture.size() == 0 || expect_capture[0] != capture_edge) return;
    void'(expect_capture.pop_front());
    want_status = expect_status.pop_front();
    want_record = expect_record.pop_front();
    checked_packets++;
    for (int j = 0; j < LANES; j++) begin
      if (status[j] === STATUS_ACTIVE && ray_id(record[j]) === IDLE_RAY) begin
        fail($sformatf("step at edge %0d: lane %0d left ACTIVE with the idle ray_id, record %h", capture_edge, j, record[j]));
        return;
      end
      if (status[j] !== want_status[j] || record[j] !== want_record[j]) begin
        fail($sformatf("step at edge %0d: lane %0d is %s %h, expected %s %h", capture_edge, j,
                       status_name(status[j]), record[j], status_name(want_status[j]), want_record[j]));
        return;
      end
    end
  endfunction

  task automatic clk_step();
    lane_status_t out_status;
    lane_record_t out_record;
    lane_status_t in_status;
    lane_record_t in_record;
    logic ready;
    longint occupancy;
    bit checking;

    clk_edge++;
    ready = issue_in_ready;
    out_status = trav_out_status;
    out_record = trav_out_record;
    checking = clk_edge >= checks_from;

    // outputs after this edge
    if (checking) begin
      if ($isunknown(ready)) fail("issue_in_ready unknown");
      if (hit_out_valid !== 1'b0 || hit_out_record !== '0)
        fail($sformatf("hit_out_valid %b, record %h with no DONE lane given", hit_out_valid, hit_out_record));
      check_packet(clk_edge - STEP_LATENCY + 1, out_status, out_record);
      occupancy = pool_occupancy(clk_edge);
      if (ready !== (occupancy < POOL_RECORDS))
        fail($sformatf("issue_in_ready %b with %0d records in the pool", ready, occupancy));
    end

    // issue port, transfer at the next edge
    if (!offer_pending && checking && (traffic.fresh_next || chance(traffic.issue_percent))) begin
      if (!traffic.fresh_next && (!traffic.fresh_allowed || chance(traffic.idle_percent))) begin
        offer_record = idle_record();
      end else begin
        offer_record = fresh_record(next_ray[23:0]);
        next_ray++;
      end
      traffic.fresh_next = 0;
      offer_pending = 1;
    end
    issue_in_valid = offer_pending;
    issue_in_record = offer_pending ? offer_record : idle_record();
    if (offer_pending && ray_id(offer_record) == IDLE_RAY) idle_offered_edges++;
    if (offer_pending && ready === 1'b1) begin
      offer_pending = 0;
      if (ray_id(offer_record) == IDLE_RAY) begin
        idle_taken++;
      end else begin
        fresh_taken++;
        pool.push_back(offer_record);
      end
    end

    // traversal step captured at the next edge
    if (checking) begin
      next_step(clk_edge + 1, in_status, in_record);
    end else begin
      in_status = '0;
      in_record = '0;
    end
    trav_in_status = in_status;
    trav_in_record = in_record;

    if (clk_edge == watchdog_edges) fail($sformatf("watchdog: %s still running after %0d edges", test_name, clk_edge));
    if (errors >= ERROR_LIMIT || clk_edge >= watchdog_edges) finish_run();
    -> clk_tick;
  endtask

  initial begin
    wait (settings_ready);
    forever begin
      @(negedge clk);
      clk_step();
    end
  end

  // Words of all zeros pass every station unchanged.
  initial begin
    wait (settings_ready);
    forever begin
      @(negedge ring_clk);
      ring_edge++;
      if (ring_rst_n && ring_edge > 16 && ring_out !== '0) fail($sformatf("ring_out %h with only zero words sent", ring_out));
    end
  end

  task automatic wait_edges(longint count);
    repeat (count) begin
      if (finished) break;
      @(clk_tick);
    end
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("[%0t] %s: %0d fresh and %0d idle records taken, %0d lanes refilled, %0d packets checked",
               $realtime, test_name, fresh_taken, idle_taken, refilled_lanes, checked_packets);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // idle issue slots at the slice's own pins
  task automatic run_idle_slot();
    longint taken_at_start;

    note("mixed steps, idle and fresh records offered at the issue pins");
    traffic.phase = PHASE_MIXED;
    traffic.issue_percent = 70;
    traffic.idle_percent = 40;
    wait_edges(800);
    if (idle_taken == 0 || fresh_taken == 0) fail($sformatf("bench: %0d idle and %0d fresh records taken", idle_taken, fresh_taken));

    // Every lane ACTIVE leaves no lane for a refill, so the pool fills.
    note("every lane ACTIVE, pool filled to one record short");
    traffic.phase = PHASE_FILL;
    traffic.idle_percent = 0;
    traffic.issue_percent = 100;
    while (!finished && pool.size() + (offer_pending && ray_id(offer_record) != IDLE_RAY ? 1 : 0) < POOL_RECORDS - 1)
      @(clk_tick);
    traffic.fresh_allowed = 0;
    while (!finished && offer_pending && ray_id(offer_record) != IDLE_RAY) @(clk_tick);
    taken_at_start = idle_taken;
    wait_edges(64);
    if (idle_taken - taken_at_start < 60)
      fail($sformatf("only %0d idle records taken in 64 edges with room for one record", idle_taken - taken_at_start));
    note($sformatf("%0d idle records taken with room for one record", idle_taken - taken_at_start));

    note("one more fresh record fills the pool, idle records then wait");
    traffic.issue_percent = 0;
    while (!finished && offer_pending) @(clk_tick);
    traffic.fresh_next = 1;
    while (!finished && (traffic.fresh_next || offer_pending)) @(clk_tick);
    traffic.issue_percent = 100;
    taken_at_start = idle_taken;
    wait_edges(64);
    if (idle_taken != taken_at_start) fail($sformatf("%0d idle records taken with the pool full", idle_taken - taken_at_start));
    if (pool.size() != POOL_RECORDS) fail($sformatf("bench: %0d records in the pool, not %0d", pool.size(), POOL_RECORDS));

    note("lanes freed, pool drained");
    traffic.phase = PHASE_DRAIN;
    traffic.issue_percent = 50;
    wait_edges(200);
    traffic.issue_percent = 0;
    while (!finished && pool.size() > 0) @(clk_tick);
    wait_edges(2 * STEP_LATENCY);
    if (pool.size() != 0) fail($sformatf("%0d fresh records never refilled", pool.size()));
    note($sformatf("%0d idle records taken in %0d edges that offered one, none refilled", idle_taken, idle_offered_edges));
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "idle_slot";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.833;
    void'($urandom(seed));
    clk_period_ps = longint'(clk_period_ns * 1000.0);
    $display("[%0t] %s: seed %0d, clk %0d ps, ring_clk %0d ps", $realtime, test_name, seed, clk_period_ps, RING_PERIOD_PS);
    settings_ready = 1;

    // Hold both resets together for at least four ring cycles.
    wait_edges(RESET_EDGES);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checks_from = clk_edge + RESET_RELEASE_EDGE + 2 * STEP_LATENCY;
    wait_edges(RESET_RELEASE_EDGE + 2 * STEP_LATENCY);
    note("out of reset");

    case (test_name)
      "idle_slot": run_idle_slot();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
