// Dodger-LCR top-level testbench

`timescale 1ns/1ps

module lcr_top_tb;
  import lcr_pkg::*;
  import lcr_model::*;
  import lcr_bench_pkg::*;

  // traversal loop outside the unit, from output pins back to input pins
  localparam int LOOP_LATENCY = 3;

  // The ring clock runs 0.5% slow, within the 1% that its 10 ns allows, so
  // that its phase against clk moves by about 54 ps a ring cycle and the
  // reset sweeps meet every phase.
  localparam longint RING_PERIOD_PS = 10050;

  localparam int ERROR_LIMIT = 12;
  localparam int ISSUE_STALL_EDGES = 200;
  localparam int RETURN_STALL_EDGES = 200;

  // hit_ready patterns
  localparam int HIT_ALWAYS = 0;
  localparam int HIT_RANDOM = 1;
  localparam int HIT_BURSTS = 2;
  localparam int HIT_NEVER = 3;
  localparam int HIT_COUNTED = 4;

  // The spine may take hit records from any slice for a while after a
  // return word, even one with the slice's slot empty, so the queue room is
  // followed from the pins only in steps at least this long after one.
  localparam int QUIET_EDGES = 32;

  // kinds of word sent on the ring
  localparam byte WORD_IDLE = 0;
  localparam byte WORD_HEADER = 1;
  localparam byte WORD_DATA = 2;

  // settings
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 0.833;
  longint clk_period_ps = 833;
  longint clk_high_ps = 416;
  longint clk_low_ps = 417;
  longint ring_high_ps = RING_PERIOD_PS / 2;
  longint ring_low_ps = RING_PERIOD_PS - RING_PERIOD_PS / 2;
  longint ring_start_ps = 0;
  longint watchdog_edges = 100000;
  bit settings_ready = 0;

  // pins
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic issue_valid = 1'b0;
  port_word_t issue_data = '0;
  logic issue_ready;
  logic hit_valid;
  port_word_t hit_data;
  logic hit_ready = 1'b0;
  ring_word_t ring_in = '0;
  ring_word_t ring_out;
  lane_status_t trav_in_status [SLICES];
  lane_record_t trav_in_record [SLICES];
  lane_status_t trav_out_status [SLICES];
  lane_record_t trav_out_record [SLICES];

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      trav_in_status[k] = '0;
      trav_in_record[k] = '0;
    end
  end

  lcr_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .issue_valid      (issue_valid),
    .issue_data       (issue_data),
    .issue_ready      (issue_ready),
    .hit_valid        (hit_valid),
    .hit_data         (hit_data),
    .hit_ready        (hit_ready),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .trav0_in_status  (trav_in_status[0]),
    .trav0_in_record  (trav_in_record[0]),
    .trav0_out_status (trav_out_status[0]),
    .trav0_out_record (trav_out_record[0]),
    .trav1_in_status  (trav_in_status[1]),
    .trav1_in_record  (trav_in_record[1]),
    .trav1_out_status (trav_out_status[1]),
    .trav1_out_record (trav_out_record[1]),
    .trav2_in_status  (trav_in_status[2]),
    .trav2_in_record  (trav_in_record[2]),
    .trav2_out_status (trav_out_status[2]),
    .trav2_out_record (trav_out_record[2]),
    .trav3_in_status  (trav_in_status[3]),
    .trav3_in_record  (trav_in_record[3]),
    .trav3_out_status (trav_out_status[3]),
    .trav3_out_record (trav_out_record[3])
  );

  // clocks
  initial begin
    wait (settings_ready);
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    wait (settings_ready);
    #(ring_start_ps / 1000.0);
    forever begin
      #(ring_low_ps / 1000.0) ring_clk = 1'b1;
      #(ring_high_ps / 1000.0) ring_clk = 1'b0;
    end
  end

  // agents and models
  slice_model slice [SLICES];
  station_model station [SLICES];
  trav_loop loop [SLICES];
  issue_source source;
  ray_ledger ledger;
  int next_ray = 1;
  int next_injected = FIRST_INJECTED_RAY;

  // errors and progress
  longint clk_edge = 0;
  longint ring_edge = 0;
  int errors = 0;
  bit finished = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("[%0t] ERROR edge %0d ring %0d: %s", $realtime, clk_edge, ring_edge, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] edge %0d: %s: %s", $realtime, clk_edge, test_name, message);
  endfunction

  // edge arithmetic; clk rises at clk_low_ps + (k - 1) * period for edge k
  function automatic longint clk_edge_at(longint time_ps);
    longint offset;
    offset = time_ps - clk_low_ps;
    if (offset <= 0) return 1;
    return (offset + clk_period_ps - 1) / clk_period_ps + 1;
  endfunction

  function automatic longint ring_edge_ps(longint edge_number);
    return ring_start_ps + ring_low_ps + (edge_number - 1) * RING_PERIOD_PS;
  endfunction

  function automatic longint ring_edge_after(longint time_ps);
    longint offset;
    offset = time_ps - ring_start_ps - ring_low_ps;
    if (offset < 0) return 1;
    return offset / RING_PERIOD_PS + 2;
  endfunction

  // clk side state
  bit rst_n_target = 1'b1;
  bit main_started = 0;
  longint main_checks_from = 64'h7fff_ffff_ffff_ffff;
  longint main_fall_edge = -1000;
  longint main_rise_edge = -1000;
  longint main_fall_ps [$];
  longint main_rise_ps [$];
  longint main_rise_q1 [$];
  bit main_rise_unsure [$];
  event clk_tick;

  // traffic settings
  bit issue_enable = 0;
  int hit_mode = HIT_ALWAYS;
  int hit_percent = 100;
  int hit_on_max = 40;
  int hit_off_max = 40;
  int hit_burst_left = 0;
  bit hit_burst_on = 1'b1;
  int hit_takes_left = 0;

  // issue port
  bit issue_pending = 0;
  port_word_t issue_word = '0;
  bit [SLICES-1:0] issue_slots = '0;
  longint issue_offer_edge = 0;
  longint issue_words = 0;
  longint crowded_edge = -1000000;

  // return port
  bit last_hit_valid = 0;
  bit last_hit_taken = 1;
  port_word_t last_hit_data = '0;
  longint hit_words = 0;
  longint hit_ready_waiting = 0;

  // step results by capture edge
  lane_status_t step_status [SLICES][16];
  lane_record_t step_record [SLICES][16];

  // figures
  bit measuring = 0;
  longint measure_cycles = 0;
  longint measure_active = 0;
  longint checked_packets = 0;
  int max_latency = 0;

  // queue room followed from the pins, and the steps seen at each room
  bit following_room = 0;
  int room [SLICES];
  bit room_known [SLICES];
  int room_pending [SLICES][$];
  longint last_take_edge [SLICES];
  int room_mismatches = 0;
  int room_steps [SLICES][RETIRE_MAX + 1][RETIRE_MAX + 2];

  function automatic bit main_in_reset(longint edge_number);
    return main_started && edge_number >= main_fall_edge + RESET_ASSERT_EDGE &&
           (main_rise_edge < main_fall_edge || edge_number <= main_rise_edge + RESET_RELEASE_EDGE - 1);
  endfunction

  // R_out drives the pins directly, so its reset shows one edge after the
  // internal reset asserts, when ready and valid are already low. From then
  // until the first step captured after the reset, packets come through a
  // cleared pipeline.
  function automatic bit main_affected(longint edge_number);
    return main_started && edge_number >= main_fall_edge + RESET_ASSERT_EDGE + 1 &&
           (main_rise_edge < main_fall_edge ||
            edge_number <= main_rise_edge + RESET_RELEASE_EDGE - 1 + STEP_LATENCY);
  endfunction

  // The station's view of rst_n when a header reaches it. The station takes
  // the header one edge after arrival as numbered here, while main_rise_q1 is
  // already the first edge after the rise, so the view is asserted up to
  // arrival q1 + 1 (station edge 3 after the rise) and released from q1 + 3.
  function automatic int main_view(longint arrival_edge, longint arrival_ps);
    bit asserted;
    bit unsure;
    asserted = 0;
    unsure = 0;
    for (int i = 0; i < main_fall_ps.size(); i++) begin
      if (arrival_ps < main_fall_ps[i]) continue;
      if (arrival_ps < main_fall_ps[i] + (RING_VIEW_CYCLES + 1) * RING_PERIOD_PS) unsure = 1;
      else if (main_rise_ps[i] < 0 || arrival_edge <= main_rise_q1[i] + RING_VIEW_CYCLES - 3) asserted = 1;
      else if (arrival_edge == main_rise_q1[i] + RING_VIEW_CYCLES - 2) unsure = 1;
      else if (main_rise_unsure[i] && arrival_edge == main_rise_q1[i] + RING_VIEW_CYCLES - 1) unsure = 1;
    end
    if (asserted) return VIEW_ASSERTED;
    if (unsure) return VIEW_UNSURE;
    return VIEW_RELEASED;
  endfunction

  function automatic void apply_main_reset();
    longint time_ps;
    int last;
    time_ps = now_ps();
    rst_n = rst_n_target;
    if (trace) $display("[%0t] rst_n %b before edge %0d, ring edge %0d", $realtime, rst_n, clk_edge, ring_edge);
    if (!rst_n_target) begin
      main_fall_edge = clk_edge;
      if (!main_started) main_checks_from = clk_edge + RESET_ASSERT_EDGE + 1;
      main_started = 1;
      main_fall_ps.push_back(time_ps);
      main_rise_ps.push_back(-1);
      main_rise_q1.push_back(0);
      main_rise_unsure.push_back(0);
      if (main_fall_ps.size() > 4) begin
        void'(main_fall_ps.pop_front());
        void'(main_rise_ps.pop_front());
        void'(main_rise_q1.pop_front());
        void'(main_rise_unsure.pop_front());
      end
      for (int k = 0; k < SLICES; k++) station[k].main_reset(time_ps);
    end else begin
      main_rise_edge = clk_edge;
      last = main_rise_ps.size() - 1;
      main_rise_ps[last] = time_ps;
      main_rise_q1[last] = ring_edge_after(time_ps);
      main_rise_unsure[last] = ring_edge_ps(main_rise_q1[last]) - time_ps < 30 ||
                               time_ps - ring_edge_ps(main_rise_q1[last] - 1) < 30;
    end
  endfunction

  function automatic bit choose_hit_ready();
    case (hit_mode)
      HIT_ALWAYS: return 1'b1;
      HIT_RANDOM: return chance(hit_percent);
      HIT_COUNTED: return hit_takes_left > 0;
      HIT_BURSTS: begin
        if (hit_burst_left == 0) begin
          hit_burst_on = !hit_burst_on;
          hit_burst_left = 1 + $urandom % (hit_burst_on ? hit_on_max : hit_off_max);
        end
        hit_burst_left--;
        return hit_burst_on;
      end
      default: return 1'b0;
    endcase
  endfunction

  // return word rules that hold at every edge
  function automatic void check_hit_word(logic valid, port_word_t data, bit in_reset);
    record_t slot;
    bit any;
    if (valid !== 1'b1) begin
      if (data !== '0) fail($sformatf("hit_data %h while hit_valid is %b", data, valid));
    end else begin
      any = 0;
      for (int k = 0; k < SLICES; k++) begin
        slot = data[RECORD_BITS*k +: RECORD_BITS];
        if (slot === '0) continue;
        any = 1;
        if (!hit_record_well_formed(slot))
          fail($sformatf("hit_data slot %0d holds a malformed hit record %h", k, slot));
        else if (slice[k].hit_expected.size() > 0 && slot !== slice[k].hit_expected[0])
          fail($sformatf("hit_data slot %0d offers %h, the oldest hit record of slice %0d is %h",
                         k, slot, k, slice[k].hit_expected[0]));
      end
      if (!any) fail("hit_valid high with every slot of hit_data empty");
    end
    if (last_hit_valid && !last_hit_taken && !in_reset && (valid !== 1'b1 || data !== last_hit_data))
      fail($sformatf("return word changed before it was taken: was %h, now valid %b data %h",
                     last_hit_data, valid, data));
  endfunction

  // A packet from a pipeline that rst_n cleared is EMPTY with zero records,
  // except that the records of the first edge of reset are not defined.
  function automatic void check_reset_packet(int k, lane_status_t status, lane_record_t record, bit first_edge);
    for (int j = 0; j < LANES; j++) begin
      if (status[j] !== STATUS_EMPTY) begin
        fail($sformatf("slice %0d lane %0d is %s in a packet cleared by rst_n", k, j, status_name(status[j])));
        break;
      end
      if (!first_edge && record[j] !== '0) begin
        fail($sformatf("slice %0d lane %0d record %h in a packet cleared by rst_n", k, j, record[j]));
        break;
      end
    end
  endfunction

  // Rays in a step that rst_n discarded are lost.
  function automatic void discard_step(int k, longint capture_edge);
    int slot;
    slot = capture_edge % 16;
    for (int j = 0; j < LANES; j++)
      if (step_status[k][slot][j] != STATUS_EMPTY) ledger.lose(ray_id(step_record[k][slot][j]));
    slice[k].skip_step(capture_edge);
  endfunction

  function automatic void check_packet(int k, longint capture_edge, lane_status_t status, lane_record_t record);
    string problem;
    int slot;
    int active;
    slot = capture_edge % 16;
    problem = slice[k].check_step(capture_edge, step_status[k][slot], step_record[k][slot], status, record);
    checked_packets++;
    if (problem != "") begin
      fail(problem);
      return;
    end

    // follow every ray through the step
    for (int i = 0; i < slice[k].last_refilled.size(); i++) begin
      problem = ledger.refill(ray_id(slice[k].last_refilled[i]));
      if (problem != "") fail($sformatf("slice %0d: %s", k, problem));
    end
    for (int i = 0; i < slice[k].last_retired.size(); i++) begin
      problem = ledger.retire(hit_ray_id(slice[k].last_retired[i]));
      if (problem != "") fail($sformatf("slice %0d: %s", k, problem));
    end
    for (int i = 0; i < slice[k].last_early.size(); i++) begin
      problem = ledger.hit_return(hit_ray_id(slice[k].last_early[i]));
      if (problem != "") fail($sformatf("slice %0d: %s", k, problem));
    end
    for (int j = 0; j < LANES; j++) begin
      if (step_status[k][slot][j] == STATUS_DROP && ledger.state.exists(ray_id(step_record[k][slot][j]))) begin
        problem = ledger.drop(ray_id(step_record[k][slot][j]));
        if (problem != "") fail($sformatf("slice %0d: %s", k, problem));
      end
    end
    active = 0;
    for (int j = 0; j < LANES; j++) begin
      if (status[j] == STATUS_ACTIVE || status[j] == STATUS_DONE) begin
        problem = ledger.in_packet(ray_id(record[j]));
        if (problem != "") fail($sformatf("slice %0d lane %0d: %s", k, j, problem));
      end
      if (status[j] == STATUS_ACTIVE) begin
        active++;
        if (record[j][103]) max_latency = max2(max_latency, int'(((clk_edge - record[j][102:96]) % 128 + 128) % 128));
      end
    end
    if (measuring) measure_active += active;
    if (following_room) follow_room(k, capture_edge, step_status[k][slot]);
  endfunction

  // Follow the queue room of a slice from the pins. A step that retires
  // fewer than four of its DONE lanes shows its room exactly. While no return
  // word is taken, the room changes only by the records retired, so the
  // steps before and after that step are known too.
  function automatic void follow_room(int k, longint capture_edge, lane_status_t step);
    int done;
    int freed;
    int retire;
    int entry;
    int at;
    bit counted;
    bit pool_full;

    // count the step's lanes
    done = 0;
    freed = 0;
    for (int j = 0; j < LANES; j++) begin
      if (step[j] == STATUS_DONE) done++;
      if (step[j] == STATUS_DROP || step[j] == STATUS_EMPTY) freed++;
    end
    retire = slice[k].last_retire;
    pool_full = slice[k].pool_ready_by(capture_edge - 1, REFILL_MAX + SPINE_ISSUE_HOLD) == REFILL_MAX + SPINE_ISSUE_HOLD;
    entry = done + 256 * retire + ((freed > 0 && pool_full) ? 65536 : 0);
    if (capture_edge <= last_take_edge[k] + QUIET_EDGES) begin
      room_known[k] = 0;
      room_pending[k].delete();
      return;
    end

    // check a known room
    counted = 0;
    if (room_known[k]) begin
      if (retire != min2(RETIRE_MAX, min2(done, room[k]))) begin
        room_mismatches++;
        note($sformatf("slice %0d step at edge %0d retired %0d of %0d DONE lanes with queue room taken as %0d",
                       k, capture_edge, retire, done, room[k]));
        room_known[k] = 0;
      end else begin
        count_room(k, room[k], entry);
        counted = 1;
      end
    end

    // anchor on a capped step and work back through the steps before it
    if (retire < min2(RETIRE_MAX, done)) begin
      at = retire;
      if (!counted) count_room(k, at, entry);
      for (int i = room_pending[k].size() - 1; i >= 0; i--) begin
        at += room_pending[k][i] / 256 % 256;
        count_room(k, at, room_pending[k][i]);
      end
      room_pending[k].delete();
      room[k] = retire;
      room_known[k] = 1;
    end else if (!room_known[k]) begin
      room_pending[k].push_back(entry);
    end
    room[k] -= retire;
  endfunction

  function automatic void count_room(int k, int at, int entry);
    int done;
    done = entry % 256;
    if (done >= 1 && done <= RETIRE_MAX + 1 && at <= RETIRE_MAX && entry >= 65536) room_steps[k][at][done]++;
  endfunction

  task automatic clk_step();
    lane_status_t out_status [SLICES];
    lane_record_t out_record [SLICES];
    lane_status_t in_status;
    lane_record_t in_record;
    logic ready;
    logic valid;
    port_word_t data;
    bit checking;
    bit in_reset;
    bit take_hit;
    bit next_hit_ready;
    bit waiting;
    string problem;

    clk_edge++;
    if (rst_n !== rst_n_target) apply_main_reset();

    // sample the outputs for this edge
    ready = issue_ready;
    valid = hit_valid;
    data = hit_data;
    for (int k = 0; k < SLICES; k++) begin
      out_status[k] = trav_out_status[k];
      out_record[k] = trav_out_record[k];
    end
    checking = clk_edge >= main_checks_from;
    in_reset = main_in_reset(clk_edge);

    // control outputs and the return word
    if (checking) begin
      if ($isunknown(ready) || $isunknown(valid))
        fail($sformatf("issue_ready %b or hit_valid %b unknown", ready, valid));
      for (int k = 0; k < SLICES; k++)
        if ($isunknown(out_status[k])) fail($sformatf("trav%0d_out_status unknown: %b", k, out_status[k]));
      if (in_reset && ready !== 1'b0) fail("issue_ready high while the clk side is in reset");
      if (in_reset && valid !== 1'b0) fail("hit_valid high while the clk side is in reset");
      check_hit_word(valid, data, in_reset);
    end

    // refilled packets
    for (int k = 0; k < SLICES; k++) begin
      if (!checking) begin
        out_status[k] = '0;
        out_record[k] = '0;
      end else if (main_affected(clk_edge)) begin
        check_reset_packet(k, out_status[k], out_record[k], clk_edge == main_fall_edge + RESET_ASSERT_EDGE + 1);
        discard_step(k, clk_edge - STEP_LATENCY);
      end else begin
        check_packet(k, clk_edge - STEP_LATENCY, out_status[k], out_record[k]);
      end
    end
    if (measuring) measure_cycles++;

    // hit sink
    next_hit_ready = choose_hit_ready();
    take_hit = checking && valid === 1'b1 && next_hit_ready;
    if (take_hit) begin
      hit_words++;
      hit_ready_waiting = 0;
      for (int k = 0; k < SLICES; k++) begin
        record_t slot;
        int early;
        slot = data[RECORD_BITS*k +: RECORD_BITS];
        last_take_edge[k] = clk_edge;
        if (slot === '0) continue;
        early = slice[k].hit_early.size();
        problem = slice[k].note_return(slot, clk_edge);
        if (problem != "") fail(problem);
        else if (slice[k].hit_early.size() == early) begin
          problem = ledger.hit_return(hit_ray_id(slot));
          if (problem != "") fail($sformatf("slice %0d: %s", k, problem));
        end
      end
    end
    if (take_hit && hit_mode == HIT_COUNTED) hit_takes_left--;
    last_hit_valid = valid === 1'b1;
    last_hit_taken = take_hit;
    last_hit_data = data;

    // stalled returns
    waiting = 0;
    for (int k = 0; k < SLICES; k++) if (slice[k].hit_expected.size() > 0) waiting = 1;
    if (waiting && next_hit_ready && !take_hit && !in_reset) hit_ready_waiting++;
    else if (!waiting) hit_ready_waiting = 0;
    if (hit_ready_waiting == RETURN_STALL_EDGES)
      fail($sformatf("no return word in %0d edges with hit_ready high and hit records retired", RETURN_STALL_EDGES));

    // issue source
    if (!issue_pending && issue_enable && checking) begin
      if (source.offer(next_ray, issue_word, issue_slots)) begin
        issue_pending = 1;
        issue_offer_edge = clk_edge;
      end
    end
    issue_valid = issue_pending;
    issue_data = issue_word;
    if (checking && issue_pending && ready === 1'b1) begin
      for (int k = 0; k < SLICES; k++) begin
        if (!issue_slots[k]) continue;
        slice[k].note_issue(issue_word[RECORD_BITS*k +: RECORD_BITS], clk_edge);
        problem = ledger.issue(ray_id(issue_word[RECORD_BITS*k +: RECORD_BITS]));
        if (problem != "") fail(problem);
      end
      issue_pending = 0;
      issue_words++;
    end

    // pool bounds and stalled issue
    for (int k = 0; k < SLICES; k++) begin
      if (slice[k].pool_occupancy() >= POOL_RECORDS - 2 * SPINE_ISSUE_HOLD) crowded_edge = clk_edge;
      if (slice[k].pool_occupancy() > POOL_RECORDS + SPINE_ISSUE_HOLD)
        fail($sformatf("slice %0d: %0d records issued and not refilled, more than the pool and spine hold",
                       k, slice[k].pool_occupancy()));
      if (slice[k].queue_occupancy() > QUEUE_RECORDS + SPINE_RETURN_HOLD)
        fail($sformatf("slice %0d: %0d hit records retired and not returned, more than the queue and spine hold",
                       k, slice[k].queue_occupancy()));
    end
    if (issue_pending && !in_reset && clk_edge - issue_offer_edge == ISSUE_STALL_EDGES &&
        crowded_edge < issue_offer_edge && clk_edge > main_rise_edge + 2 * RESET_RELEASE_EDGE)
      fail($sformatf("issue word offered for %0d edges with every pool far from full", ISSUE_STALL_EDGES));

    // clear the models once the internal reset is in effect
    if (main_started && clk_edge == main_fall_edge + RESET_ASSERT_EDGE) begin
      for (int k = 0; k < SLICES; k++) slice[k].clear(clk_edge);
      ledger.lose_all();
    end

    // traversal pipelines
    for (int k = 0; k < SLICES; k++) begin
      loop[k].step(clk_edge, out_status[k], out_record[k], ledger, next_injected, in_status, in_record);
      step_status[k][clk_edge % 16] = in_status;
      step_record[k][clk_edge % 16] = in_record;
      trav_in_status[k] = in_status;
      trav_in_record[k] = in_record;
    end
    hit_ready = next_hit_ready;

    // histories and limits
    for (int k = 0; k < SLICES; k++) begin
      slice[k].note_port_edge(clk_edge);
      problem = slice[k].stale_returns(clk_edge);
      if (problem != "") fail(problem);
    end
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

  // ring side state
  bit ring_rst_n_target = 1'b1;
  bit ring_pulls_main = 0;
  bit ring_started = 0;
  longint ring_checks_from = 64'h7fff_ffff_ffff_ffff;
  longint ring_fall_edge = -1000;
  longint ring_fall_ps = -1000000;
  longint ring_rise_edge = -1000;
  bit ring_junk = 0;
  bit trace = 0;
  event ring_tick;

  // words waiting for ring_in, and words sent by ring edge
  ring_word_t tx_word [$];
  byte tx_kind [$];
  ring_command tx_command [$];
  ring_word_t sent_word [64];
  byte sent_kind [64];
  ring_command sent_command [64];
  ring_command header_seen;
  longint ring_commands = 0;
  longint lost_commands = 0;

  // Words that were in the ring while ring_rst_n was in effect leave as 0.
  // A word whose last register edge is the one before the reset takes
  // effect may leave either way.
  function automatic int ring_word_lost(longint entry_edge);
    longint first_clear;
    longint last_clear;
    if (!ring_started) return 0;
    first_clear = ring_fall_edge + RESET_ASSERT_EDGE;
    last_clear = (ring_rise_edge > ring_fall_edge) ? ring_rise_edge + RESET_RELEASE_EDGE - 1 : 64'h7fff_ffff_ffff_ffff;
    if (entry_edge <= last_clear && entry_edge + RING_LATENCY - 1 >= first_clear) return 1;
    if (entry_edge + RING_LATENCY - 1 == first_clear - 1) return 2;
    return 0;
  endfunction

  function automatic longint command_arrival(ring_command command);
    return command.header_edge + station_position(command.slice);
  endfunction

  // A write of control is carried out at some edge from its arrival at the
  // station until its flags are back at the host.
  function automatic void note_command_sent(ring_command command);
    longint arrival_ps;
    if (command.op != OP_WRITE || command.address != REG_CONTROL) return;
    arrival_ps = ring_edge_ps(command_arrival(command));
    slice[command.slice].control_change(clk_edge_at(arrival_ps) - 2,
                                        clk_edge_at(ring_edge_ps(command.header_edge + RING_LATENCY + 1)) + 2,
                                        command.data_sent[1:0]);
  endfunction

  function automatic void finish_command(ring_command command);
    longint arrival;
    longint arrival_ps;
    longint first_edge;
    longint last_edge;
    string problem;
    arrival = command_arrival(command);
    arrival_ps = ring_edge_ps(arrival);
    first_edge = clk_edge_at(arrival_ps) - 1;
    last_edge = clk_edge_at(arrival_ps + RING_ACCESS_CYCLES * RING_PERIOD_PS) + 1;
    problem = station[command.slice].check_command(command.op, command.address, arrival_ps,
                                                   (main_fall_ps.size() > 0) ? main_fall_ps[$] : -1,
                                                   main_view(arrival, arrival_ps), command.flags,
                                                   command.data_sent, command.data_seen, first_edge, last_edge,
                                                   slice[command.slice], crowded_edge);
    if (problem != "") begin
      command.problem = problem;
      fail($sformatf("%s (%s, %s)", problem, command.text(), flag_text(command.flags)));
    end
    if (command.op == OP_WRITE && command.address == REG_CONTROL && command.flags[2])
      slice[command.slice].control_cancel();

    // A write that rst_n cut is either undone by the reset of control or never
    // carried out. Before the models are cleared, steps may still use it.
    if (command.op == OP_WRITE && command.address == REG_CONTROL && main_fall_ps.size() > 0 &&
        main_fall_ps[$] >= arrival_ps - (RING_VIEW_CYCLES + 1) * RING_PERIOD_PS &&
        clk_edge >= main_fall_edge + RESET_ASSERT_EDGE)
      slice[command.slice].control_cancel();

    // A ring reset that fell after the header passed the station dropped the
    // access and cleared the station all the same.
    if (ring_started && ring_fall_edge + RESET_ASSERT_EDGE > arrival) begin
      if (!command.flags[2] && command.op == OP_WRITE && command.address == REG_CONTROL &&
          ring_fall_edge - arrival < RING_ACCESS_CYCLES)
        slice[command.slice].control_unsure();
      station[command.slice].ring_reset();
    end
    command.done = 1;
  endfunction

  function automatic void lose_command(ring_command command);
    if (command.lost || command.done) return;
    command.lost = 1;
    lost_commands++;
    if (command.op == OP_WRITE && command.address == REG_CONTROL) slice[command.slice].control_unsure();
  endfunction

  // Check the word that entered ring_in six edges before this one.
  function automatic void check_ring_word(longint entry_edge, ring_word_t seen);
    int slot;
    int lost;
    ring_word_t word;
    ring_command command;
    slot = entry_edge % 64;
    word = sent_word[slot];
    command = sent_command[slot];
    lost = ring_word_lost(entry_edge);
    if (trace)
      $display("[%0t] ring edge %0d: in %h (%0d) at ring edge %0d, out %h", $realtime, ring_edge, word,
               sent_kind[slot], entry_edge, seen);
    if (lost == 2) lost = (seen === 16'h0000 && word !== 16'h0000) ? 1 : 0;
    if (lost == 1 && seen !== 16'h0000)
      fail($sformatf("ring_out %h for a word cleared by ring_rst_n (entered at ring edge %0d)", seen, entry_edge));
    case (sent_kind[slot])
      WORD_HEADER: begin
        header_seen = null;
        if (lost == 1) begin
          lose_command(command);
        end else begin
          if ({seen[15:8], seen[3:0]} !== {word[15:8], word[3:0]})
            fail($sformatf("header %h left the ring as %h (%s)", word, seen, command.text()));
          command.flags = seen[7:4];
          command.header_seen = seen;
          header_seen = command;
        end
      end
      WORD_DATA: begin
        if (lost == 1 || header_seen != command) begin
          lose_command(command);
        end else begin
          command.data_seen = seen;
          finish_command(command);
        end
        header_seen = null;
      end
      default: begin
        if (lost == 0 && seen !== word)
          fail($sformatf("ring word %h entered at ring edge %0d left as %h", word, entry_edge, seen));
      end
    endcase
  endfunction

  function automatic void apply_ring_reset();
    ring_rst_n = ring_rst_n_target;
    if (trace) $display("[%0t] ring_rst_n %b before ring edge %0d, edge %0d", $realtime, ring_rst_n, ring_edge, clk_edge);
    if (!ring_rst_n_target) begin
      ring_fall_edge = ring_edge;
      ring_fall_ps = now_ps();
      if (!ring_started) ring_checks_from = ring_edge + RESET_ASSERT_EDGE + 1;
      ring_started = 1;

      // a write of control still in flight may or may not be carried out
      for (int k = 0; k < SLICES; k++) begin
        if (station[k].open && station[k].open_op == OP_WRITE && station[k].open_address == REG_CONTROL &&
            station[k].in_flight_maybe(now_ps()))
          slice[k].control_unsure();
        station[k].ring_reset();
      end
      if (ring_pulls_main) rst_n_target = 1'b0;
    end else begin
      ring_rise_edge = ring_edge;
    end
  endfunction

  task automatic ring_step();
    ring_word_t seen;
    ring_word_t word;
    byte kind;
    ring_command command;
    int slot;

    ring_edge++;
    if (ring_rst_n !== ring_rst_n_target) apply_ring_reset();

    // sample ring_out for this edge
    seen = ring_out;
    if (ring_edge >= ring_checks_from) begin
      if ($isunknown(seen)) fail($sformatf("ring_out unknown: %b", seen));
      if (ring_edge - RING_LATENCY >= ring_checks_from) check_ring_word(ring_edge - RING_LATENCY, seen);
    end

    // next word for ring_in
    command = null;
    if (tx_word.size() > 0) begin
      word = tx_word.pop_front();
      kind = tx_kind.pop_front();
      command = tx_command.pop_front();
      if (kind == WORD_HEADER) begin
        command.header_edge = ring_edge;
        command.sent = 1;
        ring_commands++;
        note_command_sent(command);
      end
    end else if (ring_junk && !ring_rst_n) begin
      word = $urandom;
      kind = WORD_IDLE;
    end else begin
      word = $urandom % 32768;
      kind = WORD_IDLE;
    end
    slot = ring_edge % 64;
    sent_word[slot] = word;
    sent_kind[slot] = kind;
    sent_command[slot] = command;
    ring_in = word;
    -> ring_tick;
  endtask

  initial begin
    wait (settings_ready);
    forever begin
      @(negedge ring_clk);
      ring_step();
    end
  end

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("[%0t] %s: %0d rays issued, %0d injected, %0d returned, %0d dropped, %0d lost to resets",
               $realtime, test_name, ledger.issued, ledger.injected, ledger.returned, ledger.dropped, ledger.lost);
      $display("[%0t] %s: %0d packets checked, %0d issue words, %0d return words", $realtime, test_name,
               checked_packets, issue_words, hit_words);
      $display("[%0t] %s: %0d ring commands, %0d busy, %0d aborts (%0d required), %0d data, %0d lost to ring_rst_n",
               $realtime, test_name, ring_commands, ring_answers(0), ring_answers(1), ring_answers(2),
               ring_answers(3), lost_commands);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  function automatic int ring_answers(int kind);
    int total;
    total = 0;
    for (int k = 0; k < SLICES; k++) begin
      case (kind)
        0: total += station[k].busy_answers;
        1: total += station[k].aborts;
        2: total += station[k].required_aborts;
        default: total += station[k].data_answers;
      endcase
    end
    return total;
  endfunction

  // ring access

  function automatic ring_command new_command(int target, logic [1:0] op, int address, ring_word_t data);
    ring_command command;
    logic [2:0] reserved;
    reserved = $urandom;
    command = new(target, op, address, data, reserved);
    return command;
  endfunction

  function automatic void ring_send(ring_command command);
    tx_word.push_back(command.header);
    tx_kind.push_back(WORD_HEADER);
    tx_command.push_back(command);
    tx_word.push_back(command.data_sent);
    tx_kind.push_back(WORD_DATA);
    tx_command.push_back(command);
  endfunction

  // Queue a command so that its header enters ring_in at the given edge or,
  // when that has passed, as soon as the words ahead of it allow.
  task automatic ring_send_at(ring_command command, longint header_edge);
    while (ring_edge + 1 + tx_word.size() < header_edge && !finished) @(ring_tick);
    ring_send(command);
  endtask

  task automatic ring_wait(ring_command command);
    while (!command.done && !command.lost && !finished) @(ring_tick);
  endtask

  task automatic ring_wait_sent(ring_command command);
    while (!command.sent && !finished) @(ring_tick);
  endtask

  task automatic ring_write(int target, int address, ring_word_t data);
    ring_command command;
    command = new_command(target, OP_WRITE, address, data);
    ring_send(command);
    ring_wait(command);
  endtask

  // Read a register and fetch the result. The station model checks the value.
  task automatic ring_read(int target, int address, output ring_word_t value, output bit valid);
    ring_command read;
    ring_command fetch;
    read = new_command(target, OP_READ, address, random_ring_word());
    ring_send(read);
    ring_wait_sent(read);
    fetch = new_command(target, OP_FETCH, 0, random_ring_word());
    ring_send_at(fetch, read.header_edge + RING_ACCESS_CYCLES);
    ring_wait(fetch);
    value = fetch.data_seen;
    valid = fetch.done && fetch.flags[0];
  endtask

  // Read registers of every slice, four reads then four fetches for each address.
  task automatic check_registers(string label, int first_address, int last_address);
    ring_command read [SLICES];
    ring_command fetch [SLICES];
    for (int address = first_address; address <= last_address; address++) begin
      for (int k = 0; k < SLICES; k++) begin
        read[k] = new_command(k, OP_READ, address, random_ring_word());
        ring_send(read[k]);
      end
      for (int k = 0; k < SLICES; k++) begin
        fetch[k] = new_command(k, OP_FETCH, 0, random_ring_word());
        ring_send(fetch[k]);
      end
      for (int k = 0; k < SLICES; k++) begin
        ring_wait(fetch[k]);
        if (fetch[k].done && !fetch[k].flags[0] && fetch[k].problem == "")
          fail($sformatf("%s: fetch of slice %0d address %0d gave no data", label, k, address));
      end
    end
    note($sformatf("%s: registers %0d to %0d of every slice read", label, first_address, last_address));
  endtask

  // resets

  function automatic longint min_reset_edges();
    return (RING_VIEW_CYCLES * RING_PERIOD_PS + clk_period_ps - 1) / clk_period_ps;
  endfunction

  task automatic main_reset(longint hold_edges);
    rst_n_target = 1'b0;
    while (rst_n !== 1'b0) @(clk_tick);
    while (clk_edge < main_fall_edge + hold_edges) @(clk_tick);
    rst_n_target = 1'b1;
    while (rst_n !== 1'b1) @(clk_tick);
  endtask

  task automatic ring_reset(int hold_cycles);
    ring_rst_n_target = 1'b0;
    while (ring_rst_n !== 1'b0) @(ring_tick);
    while (ring_edge < ring_fall_edge + hold_cycles) @(ring_tick);
    ring_rst_n_target = 1'b1;
    while (ring_rst_n !== 1'b1) @(ring_tick);
  endtask

  // Assert ring_rst_n at a ring_clk fall and rst_n at the next clk fall, and
  // release both once each has been held for its minimum.
  task automatic both_reset(int hold_cycles);
    ring_pulls_main = 1;
    ring_rst_n_target = 1'b0;
    while (ring_rst_n !== 1'b0 || rst_n !== 1'b0) @(clk_tick);
    ring_pulls_main = 0;
    while (ring_edge < ring_fall_edge + hold_cycles || clk_edge < main_fall_edge + min_reset_edges()) @(clk_tick);
    ring_rst_n_target = 1'b1;
    rst_n_target = 1'b1;
    while (ring_rst_n !== 1'b1 || rst_n !== 1'b1) @(clk_tick);
  endtask

  // first ring edge at which a header reaches a station out of every reset
  function automatic longint ring_ready_edge();
    longint ready;
    ready = ring_rise_edge + RESET_RELEASE_EDGE;
    if (main_rise_q1.size() > 0 && main_rise_ps[main_rise_q1.size() - 1] >= 0)
      ready = lmax(ready, main_rise_q1[main_rise_q1.size() - 1] + RING_VIEW_CYCLES - 1 +
                         (main_rise_unsure[main_rise_q1.size() - 1] ? 1 : 0));
    return ready;
  endfunction

  task automatic wait_resets_done();
    while ((clk_edge <= main_rise_edge + RESET_RELEASE_EDGE + STEP_LATENCY ||
            ring_edge + 1 < ring_ready_edge()) && !finished) @(clk_tick);
  endtask

  task automatic power_up();
    both_reset(RING_VIEW_CYCLES + $urandom % 3);
    wait_resets_done();
    note("out of reset");
  endtask

  // traffic

  function automatic void set_loops(int finish_percent, int finish_max, int drop_percent, int inject_percent,
                                    bit scatter, bit junk_empty);
    for (int k = 0; k < SLICES; k++) begin
      loop[k].finish_percent = finish_percent;
      loop[k].finish_max = finish_max;
      loop[k].drop_percent = drop_percent;
      loop[k].inject_percent = inject_percent;
      loop[k].scatter = scatter;
      loop[k].junk_empty = junk_empty;
    end
  endfunction

  function automatic void set_issue(int rate_percent, int slot_percent, bit [SLICES-1:0] slot_mask);
    source.rate_percent = rate_percent;
    source.slot_percent = slot_percent;
    source.slot_mask = slot_mask;
    source.batch_max = 0;
    issue_enable = rate_percent > 0;
  endfunction

  function automatic void set_hits(int mode, int percent);
    hit_mode = mode;
    hit_percent = percent;
  endfunction

  task automatic wait_edges(longint count);
    repeat (count) begin
      if (finished) break;
      @(clk_tick);
    end
  endtask

  function automatic bit all_quiet();
    if (issue_pending || ledger.live_count() != 0) return 0;
    for (int k = 0; k < SLICES; k++) if (!slice[k].quiet()) return 0;
    return 1;
  endfunction

  // Stop issue, finish every ray and take every return. Every ray issued or
  // injected since the last rst_n must then have left exactly once.
  task automatic drain(longint limit_edges);
    longint start;
    start = clk_edge;
    issue_enable = 0;
    set_loops(100, RETIRE_MAX, 0, 0, 0, 0);
    set_hits(HIT_ALWAYS, 100);
    while (!all_quiet() && !finished) begin
      @(clk_tick);
      if (clk_edge - start > limit_edges) begin
        fail($sformatf("drain: %0d rays still live after %0d edges (pools %0d %0d %0d %0d, queues %0d %0d %0d %0d)",
                       ledger.live_count(), limit_edges,
                       slice[0].pool_occupancy(), slice[1].pool_occupancy(),
                       slice[2].pool_occupancy(), slice[3].pool_occupancy(),
                       slice[0].queue_occupancy(), slice[1].queue_occupancy(),
                       slice[2].queue_occupancy(), slice[3].queue_occupancy()));
        break;
      end
    end
    wait_edges(2 * (STEP_LATENCY + LOOP_LATENCY) + 64);
    note($sformatf("drained in %0d edges: %0d rays issued, %0d returned, %0d dropped",
                   clk_edge - start, ledger.issued, ledger.returned, ledger.dropped));
  endtask

  // workload

  task automatic run_workload();
    real start_ns;
    real end_ns;
    note("warm-up: full issue words, no finishes until every pool holds 192 records");
    set_hits(HIT_RANDOM, 95);
    set_issue(100, 100, '1);
    set_loops(0, RETIRE_MAX, 10, 0, 0, 0);
    while (!finished && (slice[0].pool_occupancy() < 192 || slice[1].pool_occupancy() < 192 ||
                         slice[2].pool_occupancy() < 192 || slice[3].pool_occupancy() < 192)) @(clk_tick);

    note("steady traffic: about 0.8 finishes per slice and cycle, at most four per step");
    set_loops(5, RETIRE_MAX, 10, 0, 0, 0);
    wait_edges(256);
    start_ns = $realtime;
    measuring = 1;
    wait_edges(4096);
    measuring = 0;
    end_ns = $realtime;
    note($sformatf("measured %0d cycles from %0.1f ns to %0.1f ns, pools %0d %0d %0d %0d",
                   measure_cycles, start_ns, end_ns, slice[0].pool_occupancy(), slice[1].pool_occupancy(),
                   slice[2].pool_occupancy(), slice[3].pool_occupancy()));
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE ray_steps_per_cycle %0.2f", real'(measure_active) / real'(measure_cycles));
    $display("FIGURE step_latency_cycles %0d", max_latency);

    drain(6000);
    check_registers("after drain", 0, 15);
  endtask

  // R1 and R3: pool and queue near empty, DROP and EMPTY lanes

  task automatic run_starve();
    note("pool near empty: issue below refill demand, DROP lanes, junk in EMPTY lanes, lanes scattered");
    set_hits(HIT_RANDOM, 50);
    set_issue(60, 60, '1);
    set_loops(10, LANES, 30, 4, 1, 1);
    wait_edges(5000);
    note("hit_ready in short bursts");
    hit_on_max = 6;
    hit_off_max = 6;
    set_hits(HIT_BURSTS, 0);
    wait_edges(2000);
    check_registers("in traffic", 1, 6);
    drain(4000);
    check_registers("after drain", 0, 7);
  endtask

  // R5: batches that end with a partial word

  task automatic run_partial();
    note("batches of 1 to 23 rays, idle slots in the last word, some words with every slot idle");
    set_hits(HIT_RANDOM, 80);
    set_loops(8, RETIRE_MAX, 10, 0, 0, 0);
    source.batch_min = 1;
    source.batch_max = 23;
    source.gap_max = 24;
    source.empty_percent = 20;
    issue_enable = 1;
    wait_edges(6000);
    drain(4000);
    check_registers("after drain", 0, 7);
  endtask

  // case 8: more than four DONE lanes, DROP lanes, full queues

  task automatic run_backpressure();
    longint survivors;
    note("hit_ready low: queues fill, DONE lanes past the fourth and past the queue room stay in the packet");
    set_hits(HIT_NEVER, 0);
    set_issue(50, 100, '1);
    set_loops(30, LANES, 20, 10, 1, 0);
    for (int k = 0; k < SLICES; k++) loop[k].inject_done_percent = 60;
    while (!finished && (slice[0].queue_occupancy() < QUEUE_RECORDS || slice[1].queue_occupancy() < QUEUE_RECORDS ||
                         slice[2].queue_occupancy() < QUEUE_RECORDS || slice[3].queue_occupancy() < QUEUE_RECORDS))
      @(clk_tick);
    note("every queue full");
    count_done_survivors(600, survivors);
    if (survivors == 0) fail("no DONE lane left a slice while the queues were full");
    note($sformatf("%0d DONE lanes left the slices as survivors", survivors));
    check_registers("queues full", 1, 6);
    sweep_queue_room();

    note("hit_ready in bursts");
    hit_on_max = 30;
    hit_off_max = 60;
    set_hits(HIT_BURSTS, 0);
    wait_edges(3000);
    drain(8000);
    check_registers("after drain", 0, 7);
  endtask

  task automatic take_words(int count);
    hit_takes_left = count;
    while (hit_takes_left > 0 && !finished) @(clk_tick);
  endtask

  // Count the DONE lanes that circle through each slice, over one trip
  // round the traversal loop.
  task automatic count_circling(output int circling [SLICES]);
    for (int k = 0; k < SLICES; k++) circling[k] = 0;
    repeat (STEP_LATENCY + LOOP_LATENCY) begin
      if (finished) break;
      @(clk_tick);
      for (int k = 0; k < SLICES; k++)
        for (int j = 0; j < LANES; j++)
          if (trav_out_status[k][j] == STATUS_DONE) circling[k]++;
    end
  endtask

  task automatic settle(output int circling [SLICES]);
    wait_edges(STEP_LATENCY + LOOP_LATENCY + 2);
    count_circling(circling);
  endtask

  task automatic wait_plans();
    while (!finished && (loop[0].planning() || loop[1].planning() || loop[2].planning() || loop[3].planning()))
      @(clk_tick);
  endtask

  // Bring every queue to a known room of 0 with no DONE lane in the loops.
  // DONE lanes that circle are dropped, which leaves the queues as they are.
  // A slice whose room is not known gets steps of five DONE lanes until one
  // of them is capped, and a known room is filled by steps that retire all
  // of their DONE lanes.
  task automatic fill_queues();
    int circling [SLICES];
    int left;
    int done;
    bit full;
    for (int attempt = 0; attempt < 16 && !finished; attempt++) begin
      settle(circling);
      if (circling[0] + circling[1] + circling[2] + circling[3] > 0) begin
        for (int k = 0; k < SLICES; k++) loop[k].drop_done = 1;
        wait_edges(STEP_LATENCY + LOOP_LATENCY);
        for (int k = 0; k < SLICES; k++) loop[k].drop_done = 0;
        continue;
      end
      full = 1;
      for (int k = 0; k < SLICES; k++) if (!room_known[k] || room[k] != 0) full = 0;
      if (full) return;
      for (int k = 0; k < SLICES; k++) begin
        if (!room_known[k]) begin
          repeat (4) loop[k].plan(RETIRE_MAX + 1, 0);
          continue;
        end
        left = max2(0, room[k]);
        while (left > 0) begin
          done = 1 + $urandom % min2(RETIRE_MAX, left);
          loop[k].plan(done, $urandom % 3);
          left -= done;
        end
      end
      wait_plans();
    end
    fail("bench: queues not brought to a known full state in sixteen attempts");
  endtask

  // One round: open every queue by some records, then give each slice a step
  // with the chosen DONE lanes, DROP lanes and a full pool, followed by a
  // step of five DONE lanes that shows the room.
  task automatic room_round(int opened, int done [SLICES]);
    fill_queues();
    take_words(opened);
    wait_edges(QUIET_EDGES + 2);
    for (int k = 0; k < SLICES; k++) begin
      loop[k].plan(done[k], 1 + $urandom % 3);
      loop[k].plan(RETIRE_MAX + 1, $urandom % 2);
    end
    wait_plans();
    wait_edges(STEP_LATENCY + 2);
  endtask

  // Drive every slice's queue to each room from 0 to 4 with steps of 1 to 5
  // DONE lanes. Rows past the retired records then hold hit records not yet
  // taken, which the drain checks.
  task automatic sweep_queue_room();
    int done [SLICES];
    int pairs;
    int missing_slice;
    int missing_room;
    note("queue room sweep: queues and pools full, no random finishes");
    set_issue(100, 100, '1);
    set_loops(0, LANES, 0, 0, 1, 1);
    hit_takes_left = 0;
    set_hits(HIT_COUNTED, 0);
    for (int k = 0; k < SLICES; k++) begin
      room_known[k] = 0;
      room_pending[k].delete();
      last_take_edge[k] = clk_edge;
    end
    following_room = 1;
    while (!finished && (slice[0].pool_occupancy() < 64 || slice[1].pool_occupancy() < 64 ||
                         slice[2].pool_occupancy() < 64 || slice[3].pool_occupancy() < 64)) @(clk_tick);

    // every room with every count in turn
    for (int round = 0; round < (RETIRE_MAX + 1) * (RETIRE_MAX + 1) && !finished; round++) begin
      for (int k = 0; k < SLICES; k++) done[k] = 1 + (round + k) % (RETIRE_MAX + 1);
      room_round(round / (RETIRE_MAX + 1), done);
      if (round % (RETIRE_MAX + 1) == RETIRE_MAX)
        note($sformatf("queue room sweep: %0d records opened in five rounds", round / (RETIRE_MAX + 1)));
    end

    // repeat the pairs that the spine's timing made miss
    for (int extra = 0; extra < 40 && !finished; extra++) begin
      missing_slice = -1;
      for (int k = SLICES - 1; k >= 0; k--)
        for (int r = RETIRE_MAX; r >= 0; r--)
          for (int d = 1; d <= RETIRE_MAX + 1; d++)
            if (room_steps[k][r][d] == 0) begin
              missing_slice = k;
              missing_room = r;
            end
      if (missing_slice < 0) break;
      for (int k = 0; k < SLICES; k++) begin
        done[k] = 1 + $urandom % (RETIRE_MAX + 1);
        for (int d = RETIRE_MAX + 1; d >= 1; d--) if (room_steps[k][missing_room][d] == 0) done[k] = d;
      end
      room_round(missing_room, done);
    end
    fill_queues();
    following_room = 0;

    // Open the full queues one to four records at a time while DONE lanes
    // keep coming, so that retires meet every phase of the queue's reads.
    note("queue room sweep: return words in short runs against DONE lanes in every step");
    set_loops(3, RETIRE_MAX + 1, 30, 0, 1, 1);
    for (int run = 0; run < 300 && !finished; run++) begin
      take_words(1 + $urandom % RETIRE_MAX);
      wait_edges(1 + $urandom % 12);
    end

    // every room with every count of DONE lanes, in every slice
    pairs = 0;
    for (int k = 0; k < SLICES; k++)
      for (int r = 0; r <= RETIRE_MAX; r++)
        for (int d = 1; d <= RETIRE_MAX + 1; d++) begin
          if (room_steps[k][r][d] > 0) pairs++;
          else fail($sformatf("bench: slice %0d had no step with queue room %0d, %0d DONE lanes, a freed lane and a full pool",
                              k, r, d));
        end
    note($sformatf("queue room sweep: %0d of %0d pairs of room and DONE lanes reached, %0d steps retired against the room followed",
                   pairs, SLICES * (RETIRE_MAX + 1) * (RETIRE_MAX + 1), room_mismatches));
  endtask

  task automatic count_done_survivors(longint edges, output longint survivors);
    survivors = 0;
    repeat (edges) begin
      if (finished) break;
      @(clk_tick);
      for (int k = 0; k < SLICES; k++)
        for (int j = 0; j < LANES; j++)
          if (trav_out_status[k][j] == STATUS_DONE) survivors++;
    end
  endtask

  // case 9: refill disabled in slice 2 with its pool and buffers full

  task automatic run_refill_off();
    ring_word_t value;
    bit valid;
    longint words;
    longint refills [SLICES];

    set_hits(HIT_RANDOM, 90);
    set_issue(100, 100, '1);
    set_loops(6, RETIRE_MAX, 10, 0, 0, 0);
    wait_edges(400);

    note("refill disabled in slice 2");
    ring_write(2, REG_CONTROL, 16'h0002);
    wait_edges(16);
    loop[0].finish_percent = 20;
    source.budget[2] = POOL_RECORDS - slice[2].pool_occupancy() - (issue_pending && issue_slots[2] ? 1 : 0);
    while (!finished && !(source.budget[2] == 0 && !(issue_pending && issue_slots[2]))) @(clk_tick);
    wait_edges(64);
    if (slice[2].pool_occupancy() != POOL_RECORDS)
      fail($sformatf("bench: slice 2 holds %0d records, not %0d", slice[2].pool_occupancy(), POOL_RECORDS));
    ring_read(2, REG_POOL_COUNT, value, valid);
    if (!valid || value != POOL_RECORDS)
      fail($sformatf("slice 2 pool_count %0d after %0d records with refill disabled", value, POOL_RECORDS));
    note("slice 2 pool full");

    // Two more records for slice 2 fill its two-entry stream buffer. Words
    // that carry no record for slice 2 must still be accepted.
    for (int probe = 0; probe < 2; probe++) begin
      source.slot_mask = '1;
      source.budget[2] = 1;
      while (!finished && (source.budget[2] != 0 || issue_pending && issue_slots[2])) @(clk_tick);
      source.slot_mask = 4'b0001;
      words = issue_words;
      wait_edges(32);
      if (issue_words - words < 16)
        fail($sformatf("%0d words with only slot 0 valid accepted in 32 edges after %0d records beyond the full pool of slice 2",
                       issue_words - words, probe + 1));
    end
    note("slice 2 pool and stream buffer full; words with only slot 0 valid");
    for (int k = 0; k < SLICES; k++) refills[k] = slice[k].refills;
    words = issue_words;
    wait_edges(300);
    if (issue_words - words < 250)
      fail($sformatf("only %0d words with slot 0 valid accepted in 300 edges while slice 2 is full", issue_words - words));
    note("words for slices 0, 1 and 3");
    source.slot_mask = 4'b1011;
    words = issue_words;
    wait_edges(300);
    if (issue_words - words < 150)
      fail($sformatf("only %0d words for slices 0, 1 and 3 accepted in 300 edges while slice 2 is full",
                     issue_words - words));
    for (int k = 0; k < SLICES; k++)
      if (k != 2 && slice[k].refills == refills[k]) fail($sformatf("slice %0d stopped refilling while slice 2 is full", k));
    if (slice[2].refills != refills[2]) fail("slice 2 refilled while refill is disabled");

    note("refill enabled again in slice 2");
    source.budget[2] = -1;
    ring_write(2, REG_CONTROL, 16'h0003);
    drain(6000);
    check_registers("after drain", 0, 7);
  endtask

  // case 10: ring registers

  task automatic run_ring();
    ring_command first;
    ring_command second;
    ring_command fetch;
    ring_word_t value;
    bit valid;

    set_hits(HIT_RANDOM, 90);
    set_issue(40, 100, '1);
    set_loops(8, RETIRE_MAX, 20, 0, 0, 0);
    wait_edges(300);
    check_registers("reset values in traffic", 0, 15);

    note("control values in turn, each slice on its own value");
    for (int round = 0; round < 5; round++) begin
      for (int k = 0; k < SLICES; k++) begin
        value = (round == 0) ? 16'hffff : (random_ring_word() & 16'hfffc) | ring_word_t'((k + round) % 4);
        ring_write(k, REG_CONTROL, value);
      end
      wait_edges(160);
      check_registers($sformatf("control round %0d", round), 0, 0);
    end
    for (int k = 0; k < SLICES; k++) ring_write(k, REG_CONTROL, 16'h8003);

    note("writes to read-only and unused addresses");
    for (int address = 1; address < 16; address++)
      for (int k = 0; k < SLICES; k++) ring_write(k, address, random_ring_word());
    check_registers("after writes elsewhere", 0, 15);

    note("busy: a second read, and a fetch, two ring cycles after a read");
    for (int k = 0; k < SLICES; k++) begin
      first = new_command(k, OP_READ, REG_SLICE, random_ring_word());
      second = new_command(k, OP_READ, REG_CONTROL, random_ring_word());
      ring_send(first);
      ring_send(second);
      ring_wait(second);
      if (!second.flags[2]) fail($sformatf("slice %0d read two ring cycles after a read was not busy", k));
      first = new_command(k, OP_READ, REG_SLICE, random_ring_word());
      fetch = new_command(k, OP_FETCH, 0, random_ring_word());
      second = new_command(k, OP_FETCH, 0, random_ring_word());
      ring_send(first);
      ring_send(fetch);
      ring_send(second);
      ring_wait(second);
      if (!fetch.flags[2]) fail($sformatf("slice %0d fetch two ring cycles after its read was not busy", k));
      if (second.flags[2] || !second.flags[0] || second.data_seen !== ring_word_t'(k))
        fail($sformatf("slice %0d fetch four ring cycles after its read gave %s, word %h",
                       k, flag_text(second.flags), second.data_seen));
    end

    note("two writes in a row: the second is busy and leaves control as the first set it");
    for (int k = 0; k < SLICES; k++) begin
      first = new_command(k, OP_WRITE, REG_CONTROL, 16'h0001);
      second = new_command(k, OP_WRITE, REG_CONTROL, 16'h0002);
      ring_send(first);
      ring_send(second);
      ring_wait(second);
      if (!second.flags[2]) fail($sformatf("slice %0d write two ring cycles after a write was not busy", k));
      wait_edges(16);
      ring_read(k, REG_CONTROL, value, valid);
      if (!valid || value !== 16'h0001) fail($sformatf("slice %0d control %h after a busy second write", k, value));
      ring_write(k, REG_CONTROL, 16'h0003);
    end

    note("no-operation headers pass with no effect");
    for (int k = 0; k < SLICES; k++) begin
      first = new_command(k, OP_NOP, REG_CONTROL, 16'h0000);
      ring_send(first);
      ring_wait(first);
    end
    check_registers("after no-operation headers", 0, 0);

    note("counters after a known pattern");
    drain(4000);
    check_registers("after drain", 0, 7);
    for (int k = 0; k < SLICES; k++) ring_write(k, REG_CONTROL, 16'h0002);
    source.rate_percent = 100;
    source.slot_mask = '1;
    for (int k = 0; k < SLICES; k++) source.budget[k] = 40 + 8 * k;
    issue_enable = 1;
    while (!finished && (issue_pending || source.budget[0] + source.budget[1] + source.budget[2] + source.budget[3] != 0))
      @(clk_tick);
    issue_enable = 0;
    wait_edges(100);
    check_registers("pools loaded with refill disabled", 1, 2);
    set_hits(HIT_NEVER, 0);
    set_loops(100, RETIRE_MAX, 25, 0, 0, 0);
    for (int k = 0; k < SLICES; k++) ring_write(k, REG_CONTROL, 16'h0003);
    wait_edges(400);
    check_registers("queues holding every hit record", 1, 6);
    for (int k = 0; k < SLICES; k++) source.budget[k] = -1;
    drain(4000);
    check_registers("after drain", 0, 7);
  endtask

  // resets

  localparam int RESET_MAIN = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  function automatic string reset_name(int kind);
    case (kind)
      RESET_MAIN: return "rst_n alone";
      RESET_RING: return "ring_rst_n alone";
      default: return "both resets";
    endcase
  endfunction

  // Put rays into the EMPTY lanes of the first step captured after rst_n ends.
  task automatic inject_after_main_reset();
    while (clk_edge < main_rise_edge + RESET_RELEASE_EDGE - 1 && !finished) @(clk_tick);
    for (int k = 0; k < SLICES; k++) loop[k].inject_now = 4;
  endtask

  task automatic apply_reset(int kind, longint main_hold_edges, int ring_hold_cycles);
    case (kind)
      RESET_MAIN: begin
        main_reset(main_hold_edges);
        inject_after_main_reset();
      end
      RESET_RING: ring_reset(ring_hold_cycles);
      default: begin
        both_reset(ring_hold_cycles);
        inject_after_main_reset();
      end
    endcase
  endtask

  // One access to control with a reset that starts at a chosen offset: in clk
  // cycles from two ring cycles before the header reaches the station for
  // rst_n alone, in ring cycles from the one before the header enters the
  // ring for the others. The first command after the reset reaches the
  // station in the first cycle that the interface allows.
  task automatic reset_trial(int kind, logic [1:0] op, int target, int offset);
    ring_command access;
    ring_command first;
    ring_command fetch;
    ring_word_t value;
    bit valid;
    longint header_edge;
    longint arrival;
    longint fall_edge;
    logic [1:0] new_value;

    wait_resets_done();
    while (!station[target].idle(now_ps()) && !finished) @(ring_tick);
    new_value = 1 + $urandom % 2;
    access = new_command(target, op, REG_CONTROL,
                         (op == OP_WRITE) ? {random_ring_word() & 16'hfffc} | ring_word_t'(new_value) : random_ring_word());
    header_edge = ring_edge + 1 + tx_word.size() + 4;
    arrival = header_edge + station_position(target);
    ring_send_at(access, header_edge);

    if (kind == RESET_MAIN) begin
      fall_edge = clk_edge_at(ring_edge_ps(arrival) - 2 * RING_PERIOD_PS) + offset;
      while (clk_edge < fall_edge - 1 && !finished) @(clk_tick);
      apply_reset(kind, min_reset_edges(), RING_VIEW_CYCLES);
    end else begin
      fall_edge = header_edge - 1 + offset;
      while (ring_edge < fall_edge - 1 && !finished) @(ring_tick);
      apply_reset(kind, min_reset_edges(), RING_VIEW_CYCLES);
    end
    ring_wait(access);

    // A write cut by ring_rst_n is known to be dropped when its header was
    // cleared before the station, and known to be done when it had time to
    // complete before the reset. The write's request cannot leave the
    // station before the station register takes the data word, at ring edge
    // arrival + 2 as numbered here, and the clk side stops taking requests
    // within three clk cycles of the fall. A fall four clk cycles before that
    // edge therefore drops the write too.
    if (kind == RESET_RING && op == OP_WRITE && access.lost) begin
      if (arrival >= ring_fall_edge + RESET_ASSERT_EDGE) slice[target].control_cancel();
      else if (ring_fall_ps + 4 * clk_period_ps <= ring_edge_ps(arrival + 2)) slice[target].control_cancel();
      else if (arrival + RING_ACCESS_CYCLES <= ring_fall_edge) slice[target].control_settle(new_value);
    end

    // first command after the reset
    wait_resets_done();
    first = new_command(target, (op == OP_READ) ? OP_FETCH : OP_READ, REG_CONTROL, random_ring_word());
    ring_send_at(first, ring_ready_edge() - station_position(target));
    ring_wait(first);
    if (first.lost) fail($sformatf("first command after %s was lost", reset_name(kind)));
    if (first.op == OP_READ) begin
      fetch = new_command(target, OP_FETCH, 0, random_ring_word());
      ring_send_at(fetch, first.header_edge + RING_ACCESS_CYCLES);
      ring_wait(fetch);
    end else begin
      ring_read(target, REG_CONTROL, value, valid);
    end

    // A late or replayed write would show in a second read-back.
    if (kind == RESET_RING) begin
      wait_edges(64);
      ring_read(target, REG_CONTROL, value, valid);
      ring_write(target, REG_CONTROL, 16'h0003);
    end
  endtask

  // A read of control whose header the station takes at ring edge
  // edge_after of the release of rst_n, edge 1 being the first rising edge
  // after the rise and edge 0 the last one before it. The view of rst_n lasts
  // until edge 4, so the read must be busy up to edge 3 and taken from edge 5.
  task automatic release_trial(int target, int edge_after, output bit busy);
    ring_command read;
    ring_command fetch;
    longint last_before;
    longint station_edge;
    longint seen_after;

    wait_resets_done();
    while ((!station[target].idle(now_ps()) || tx_word.size() > 0) && !finished) @(ring_tick);
    rst_n_target = 1'b0;
    while (rst_n !== 1'b0 && !finished) @(clk_tick);

    // Raise rst_n at the first clk fall after a ring_clk fall, half a ring
    // cycle from either rising edge, so that the edge count is exact.
    last_before = ring_edge + 8;
    read = new_command(target, OP_READ, REG_CONTROL, random_ring_word());
    fork
      begin
        while (ring_edge < last_before && !finished) @(ring_tick);
        rst_n_target = 1'b1;
        while (rst_n !== 1'b1 && !finished) @(clk_tick);
      end
      ring_send_at(read, last_before + edge_after - 1 - station_position(target));
    join
    ring_wait(read);
    busy = read.flags[2];
    if (finished) return;

    // check the edge reached and the answer
    station_edge = read.header_edge + 1 + station_position(target);
    seen_after = station_edge - main_rise_q1[$] + 1;
    if (read.lost) begin
      fail($sformatf("slice %0d read at ring edge %0d after the rise of rst_n was lost", target, edge_after));
    end else if (seen_after != edge_after || main_rise_unsure[$]) begin
      fail($sformatf("slice %0d read reached its station at ring edge %0d after the rise of rst_n, not %0d",
                     target, seen_after, edge_after));
    end else if (edge_after <= RING_VIEW_CYCLES - 1 && !read.flags[2]) begin
      fail($sformatf("slice %0d read taken at ring edge %0d after the rise of rst_n (%s)",
                     target, edge_after, flag_text(read.flags)));
    end else if (edge_after >= RING_VIEW_CYCLES + 1 && read.flags[2]) begin
      fail($sformatf("slice %0d read busy at ring edge %0d after the rise of rst_n (%s)",
                     target, edge_after, flag_text(read.flags)));
    end

    // fetch what a taken read found
    if (!read.flags[2]) begin
      fetch = new_command(target, OP_FETCH, 0, random_ring_word());
      ring_send_at(fetch, read.header_edge + RING_ACCESS_CYCLES);
      ring_wait(fetch);
    end
  endtask

  task automatic sweep_main_release();
    string answers [SLICES];
    bit busy;
    note("reads reaching each station at ring edges 0 to 6 after rst_n rises");
    for (int edge_after = 0; edge_after <= 6; edge_after++) begin
      for (int k = 0; k < SLICES; k++) begin
        release_trial(k, edge_after, busy);
        answers[k] = {answers[k], busy ? " busy" : " taken"};
      end
    end
    for (int k = 0; k < SLICES; k++) note($sformatf("slice %0d at ring edges 0 to 6:%s", k, answers[k]));
  endtask

  task automatic run_reset_sweep(int kind);
    int offsets;
    int repeats;
    int trials;
    set_hits(HIT_RANDOM, 80);
    set_issue(100, 40, '1);
    set_loops(10, 8, 20, 2, 1, 1);
    ring_junk = 1;
    wait_edges(200);
    if (kind == RESET_MAIN) begin
      offsets = int'((RING_ACCESS_CYCLES + 3) * RING_PERIOD_PS / clk_period_ps);
      repeats = 1;
    end else begin
      offsets = 11;
      repeats = 2;
    end
    note($sformatf("%s at %0d offsets of a write and a read, %0d times each", reset_name(kind), offsets, repeats));
    trials = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      for (int round = 0; round < repeats; round++) begin
        reset_trial(kind, OP_WRITE, (offset + round) % SLICES, offset);
        reset_trial(kind, OP_READ, (offset + round + 2) % SLICES, offset);
        trials += 2;
      end
      if (offset % 12 == 11 || offset == offsets - 1) note($sformatf("%0d trials done", trials));
    end
    if (kind == RESET_MAIN && ring_answers(2) == 0) fail("no access was surely cut off by rst_n in the sweep");
    if (kind == RESET_MAIN) sweep_main_release();
    drain(4000);
    check_registers("after drain", 0, 7);
  endtask

  // Resets of every kind in full traffic, with a write of control in flight.
  task automatic run_reset_traffic();
    ring_command access;
    ring_word_t value;
    int kind;
    int target;
    longint hold_edges;
    int hold_cycles;
    set_hits(HIT_RANDOM, 80);
    set_issue(100, 100, '1);
    set_loops(10, LANES, 20, 3, 1, 1);
    ring_junk = 1;
    for (int round = 0; round < 6; round++) begin
      kind = round % 3;
      wait_edges(200 + $urandom % 400);
      target = $urandom % SLICES;
      value = 1 + $urandom % 2;
      access = new_command(target, OP_WRITE, REG_CONTROL, value);
      ring_send(access);
      repeat ($urandom % 7) @(ring_tick);
      hold_edges = min_reset_edges() + ((round < 3) ? 0 : $urandom % 120);
      hold_cycles = RING_VIEW_CYCLES + ((round < 3) ? 0 : $urandom % 10);
      note($sformatf("%s for %0d clk or %0d ring cycles", reset_name(kind), hold_edges, hold_cycles));
      apply_reset(kind, hold_edges, hold_cycles);
      ring_wait(access);
      wait_resets_done();
      check_registers($sformatf("after %s", reset_name(kind)), 0, 3);
      if (kind == RESET_RING) ring_write(target, REG_CONTROL, 16'h0003);
    end
    drain(6000);
    check_registers("after drain", 0, 7);
  endtask

  // Four-state check of the control outputs after reset.
  task automatic run_xcheck();
    set_hits(HIT_RANDOM, 70);
    set_issue(70, 80, '1);
    set_loops(10, 8, 20, 5, 1, 0);
    wait_edges(1500);
    note("rst_n alone");
    apply_reset(RESET_MAIN, min_reset_edges(), RING_VIEW_CYCLES);
    wait_resets_done();
    wait_edges(300);
    note("ring_rst_n alone");
    apply_reset(RESET_RING, min_reset_edges(), RING_VIEW_CYCLES);
    wait_resets_done();
    check_registers("after the resets", 0, 3);
    drain(4000);
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.833;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    clk_period_ps = longint'(clk_period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    ring_start_ps = $urandom % RING_PERIOD_PS;
    case (test_name)
      "workload": watchdog_edges = 20000;
      "reset_sweep_main": watchdog_edges = 110000;
      "reset_sweep_ring", "reset_sweep_both": watchdog_edges = 70000;
      default: watchdog_edges = 40000;
    endcase

    ledger = new();
    source = new();
    for (int k = 0; k < SLICES; k++) begin
      slice[k] = new(k);
      station[k] = new(k, RING_PERIOD_PS, clk_period_ps);
      loop[k] = new(k, LOOP_LATENCY);
    end
    $display("[%0t] %s: seed %0d, clk %0d ps, ring_clk %0d ps from %0d ps", $realtime, test_name, seed,
             clk_period_ps, RING_PERIOD_PS, ring_start_ps);
    settings_ready = 1;

    power_up();
    case (test_name)
      "workload": run_workload();
      "starve": run_starve();
      "partial": run_partial();
      "backpressure": run_backpressure();
      "refill_off": run_refill_off();
      "ring": run_ring();
      "reset_traffic": run_reset_traffic();
      "reset_sweep_main": run_reset_sweep(RESET_MAIN);
      "reset_sweep_ring": run_reset_sweep(RESET_RING);
      "reset_sweep_both": run_reset_sweep(RESET_BOTH);
      "xcheck": run_xcheck();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
