// Dodger-LCR reference model

package lcr_model;
  import lcr_pkg::*;

  typedef logic [RECORD_BITS-1:0] record_t;
  typedef logic [STATUS_BITS-1:0] status_t;
  typedef status_t [LANES-1:0] lane_status_t;
  typedef record_t [LANES-1:0] lane_record_t;
  typedef logic [RAY_ID_BITS-1:0] ray_id_t;
  typedef logic [RING_BITS-1:0] ring_word_t;
  typedef logic [SLICES*RECORD_BITS-1:0] port_word_t;

  // interface timing, in edges of the clock of each side
  localparam int STEP_LATENCY = 5;
  localparam int POOL_READ_EDGE = 2;
  localparam int RESET_ASSERT_EDGE = 2;
  localparam int RESET_RELEASE_EDGE = 4;
  localparam int RING_LATENCY = 6;
  localparam int RING_ACCESS_CYCLES = 4;
  localparam int RING_VIEW_CYCLES = 4;

  // The interface leaves the spine's delays free. These bound how many records
  // of one slice the spine and the slice's port stages may hold on each path,
  // and how far the stage that samples control may lie from the pool read.
  localparam int SPINE_ISSUE_HOLD = 12;
  localparam int SPINE_RETURN_HOLD = 12;
  localparam int CONTROL_STAGE_SLACK = 3;

  // per-edge history kept for register reads
  localparam int HISTORY_EDGES = 8192;

  // ring header
  localparam logic [1:0] OP_NOP = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_FETCH = 2'b11;

  // slice registers
  localparam int REG_CONTROL = 0;
  localparam int REG_POOL_COUNT = 1;
  localparam int REG_QUEUE_COUNT = 2;
  localparam int REG_STEP_COUNT = 3;
  localparam int REG_REFILL_COUNT = 4;
  localparam int REG_RETIRE_COUNT = 5;
  localparam int REG_DROP_COUNT = 6;
  localparam int REG_SLICE = 7;
  localparam logic [15:0] CONTROL_RESET = 16'h0003;

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint lmax(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // record fields

  function automatic ray_id_t ray_id(record_t record);
    return record[127:104];
  endfunction

  function automatic bit has_hit(record_t record);
    return record[31:0] != 32'hffff_ffff;
  endfunction

  function automatic record_t hit_record(record_t trav);
    record_t hit;
    hit[127] = 1'b1;
    hit[126] = has_hit(trav);
    hit[125:120] = 6'd0;
    hit[119:96] = trav[127:104];
    hit[95:0] = trav[95:0];
    return hit;
  endfunction

  function automatic bit hit_record_well_formed(record_t hit);
    return hit[127] === 1'b1 && hit[125:120] === 6'd0 && hit[126] === (hit[31:0] != 32'hffff_ffff);
  endfunction

  function automatic ray_id_t hit_ray_id(record_t hit);
    return hit[119:96];
  endfunction

  function automatic string status_name(status_t status);
    case (status)
      STATUS_EMPTY: return "EMPTY";
      STATUS_ACTIVE: return "ACTIVE";
      STATUS_DONE: return "DONE";
      STATUS_DROP: return "DROP";
      default: return "X";
    endcase
  endfunction

  // slice step

  // Retire the first DONE lanes, compact the survivors and refill behind them.
  function automatic void compact_and_refill(
      input lane_status_t in_status, input lane_record_t in_record,
      input int retire, input int refill, input record_t fresh [REFILL_MAX],
      output lane_status_t out_status, output lane_record_t out_record,
      output record_t retired [RETIRE_MAX]);
    int lane;
    int retired_lanes;
    out_status = '0;
    out_record = '0;
    lane = 0;
    retired_lanes = 0;
    for (int i = 0; i < RETIRE_MAX; i++) retired[i] = '0;

    // retire and compact
    for (int j = 0; j < LANES; j++) begin
      if (in_status[j] == STATUS_DONE && retired_lanes < retire) begin
        retired[retired_lanes] = hit_record(in_record[j]);
        retired_lanes++;
      end else if (in_status[j] == STATUS_ACTIVE || in_status[j] == STATUS_DONE) begin
        out_status[lane] = in_status[j];
        out_record[lane] = in_record[j];
        lane++;
      end
    end

    // refill
    for (int i = 0; i < refill && lane < LANES; i++) begin
      out_status[lane] = STATUS_ACTIVE;
      out_record[lane] = fresh[i];
      lane++;
    end
  endfunction

  // ring

  function automatic ring_word_t ring_header(logic [1:0] op, int slice, logic [2:0] reserved, int address);
    ring_word_t header;
    header[15] = 1'b1;
    header[14:13] = op;
    header[12:11] = slice[1:0];
    header[10:8] = reserved;
    header[7:4] = 4'b0000;
    header[3:0] = address[3:0];
    return header;
  endfunction

  // Ring edges from the edge at which ring_in is sampled to the edge at
  // which the slice's station register takes the word.
  function automatic int station_position(int slice);
    case (slice)
      1: return 1;
      0: return 2;
      2: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_WRITE: return "write";
      OP_READ: return "read";
      OP_FETCH: return "fetch";
      default: return "nop";
    endcase
  endfunction

  function automatic string flag_text(logic [3:0] flags);
    return $sformatf("ack %b busy %b abort %b data %b", flags[3], flags[2], flags[1], flags[0]);
  endfunction

  // one slice, as seen from the unit's pins

  class slice_model;
    int index;
    longint epoch;
    longint processed_edge;

    // pool contents in issue order, with the edge at which the top took each record
    record_t pool_record [$];
    longint pool_edge [$];

    // hit records retired and not yet returned, and returns seen ahead of their step
    record_t hit_expected [$];
    record_t hit_early [$];
    longint hit_early_edge [$];

    // totals since the last rst_n
    longint accepted;
    longint returned;
    longint consumed;
    longint retired;
    longint steps;
    longint refills;
    longint retires;
    longint drops;
    longint last_accept_edge;

    // totals by port edge
    longint accepted_at [HISTORY_EDGES];
    longint returned_at [HISTORY_EDGES];

    // totals by capture edge
    longint consumed_at [HISTORY_EDGES];
    longint retired_at [HISTORY_EDGES];
    longint steps_at [HISTORY_EDGES];
    longint refills_at [HISTORY_EDGES];
    longint retires_at [HISTORY_EDGES];
    longint drops_at [HISTORY_EDGES];

    // control values in use, as masks over the four values
    bit [3:0] control_before;
    bit [3:0] control_after;
    longint control_from;
    longint control_to;

    // what the last step moved
    record_t last_refilled [$];
    record_t last_retired [$];
    record_t last_early [$];
    int last_refill;
    int last_retire;
    int last_active_out;

    function new(int slice_index);
      index = slice_index;
      clear(0);
    endfunction

    // Clear everything that rst_n clears. The records inside are lost.
    function void clear(longint clk_edge);
      pool_record.delete();
      pool_edge.delete();
      hit_expected.delete();
      hit_early.delete();
      hit_early_edge.delete();
      last_refilled.delete();
      last_retired.delete();
      last_early.delete();
      accepted = 0;
      returned = 0;
      consumed = 0;
      retired = 0;
      steps = 0;
      refills = 0;
      retires = 0;
      drops = 0;
      last_accept_edge = -1000000;
      last_refill = 0;
      last_retire = 0;
      last_active_out = 0;
      control_before = 4'b0001 << CONTROL_RESET[1:0];
      control_after = control_before;
      control_from = -1;
      control_to = -1;
      epoch = clk_edge;
    endfunction

    // port events

    function void note_issue(record_t record, longint clk_edge);
      pool_record.push_back(record);
      pool_edge.push_back(clk_edge);
      accepted++;
      last_accept_edge = clk_edge;
    endfunction

    function string note_return(record_t record, longint clk_edge);
      string problem;
      returned++;
      if (hit_expected.size() == 0) begin
        hit_early.push_back(record);
        hit_early_edge.push_back(clk_edge);
        return "";
      end
      problem = "";
      if (record !== hit_expected[0])
        problem = $sformatf("slice %0d hit return at edge %0d: expected %h, seen %h",
                            index, clk_edge, hit_expected[0], record);
      void'(hit_expected.pop_front());
      return problem;
    endfunction

    // A return that no retired step explains within a few edges is an error.
    function string stale_returns(longint clk_edge);
      if (hit_early.size() > 0 && hit_early_edge[0] < clk_edge - 2 * STEP_LATENCY)
        return $sformatf("slice %0d returned %h at edge %0d, which no step retired",
                         index, hit_early[0], hit_early_edge[0]);
      return "";
    endfunction

    function void note_port_edge(longint clk_edge);
      accepted_at[clk_edge % HISTORY_EDGES] = accepted;
      returned_at[clk_edge % HISTORY_EDGES] = returned;
    endfunction

    function longint accepted_by(longint clk_edge);
      if (clk_edge < epoch) return 0;
      return accepted_at[clk_edge % HISTORY_EDGES];
    endfunction

    function longint returned_by(longint clk_edge);
      if (clk_edge < epoch) return 0;
      return returned_at[clk_edge % HISTORY_EDGES];
    endfunction

    function longint history(int kind, longint clk_edge);
      int slot;
      if (clk_edge < epoch) return 0;
      slot = clk_edge % HISTORY_EDGES;
      case (kind)
        REG_POOL_COUNT: return consumed_at[slot];
        REG_QUEUE_COUNT: return retired_at[slot];
        REG_STEP_COUNT: return steps_at[slot];
        REG_REFILL_COUNT: return refills_at[slot];
        REG_RETIRE_COUNT: return retires_at[slot];
        default: return drops_at[slot];
      endcase
    endfunction

    // Pool records taken at the top at or before an edge, counted up to a limit.
    function int pool_ready_by(longint clk_edge, int limit);
      int count;
      count = 0;
      while (count < limit && count < pool_edge.size() && pool_edge[count] <= clk_edge) count++;
      return count;
    endfunction

    function longint pool_occupancy();
      return pool_record.size();
    endfunction

    function longint queue_occupancy();
      return retired - returned;
    endfunction

    function bit quiet();
      return pool_record.size() == 0 && hit_expected.size() == 0 && hit_early.size() == 0;
    endfunction

    // control

    function bit [3:0] control_over(longint first_edge, longint last_edge);
      bit [3:0] mask;
      mask = '0;
      if (first_edge < control_from) mask |= control_before;
      if (last_edge >= control_from && first_edge <= control_to) mask |= control_before | control_after;
      if (last_edge > control_to) mask |= control_after;
      return mask;
    endfunction

    // A write of control is carried out at some edge of the window.
    function void control_change(longint first_edge, longint last_edge, logic [1:0] value);
      if (first_edge <= control_to) control_before = control_before | control_after;
      else control_before = control_after;
      control_after = 4'b0001 << value;
      control_from = first_edge;
      control_to = last_edge;
    endfunction

    function void control_cancel();
      control_after = control_before;
    endfunction

    // The write may or may not have been carried out.
    function void control_unsure();
      control_after = control_after | control_before;
    endfunction

    // The outcome of the last write is known after all.
    function void control_settle(logic [1:0] value);
      control_after = 4'b0001 << value;
    endfunction

    // step

    function void record_history(longint capture_edge);
      int slot;
      slot = capture_edge % HISTORY_EDGES;
      consumed_at[slot] = consumed;
      retired_at[slot] = retired;
      steps_at[slot] = steps;
      refills_at[slot] = refills;
      retires_at[slot] = retires;
      drops_at[slot] = drops;
      processed_edge = capture_edge;
    endfunction

    // A step that rst_n discarded leaves the totals as they are.
    function void skip_step(longint capture_edge);
      last_refilled.delete();
      last_retired.delete();
      last_early.delete();
      last_refill = 0;
      last_retire = 0;
      last_active_out = 0;
      record_history(capture_edge);
    endfunction

    // Check one step against its refilled packet and move the model on.
    // Returns an empty string when the packet is one the interface allows.
    function string check_step(longint capture_edge,
                               lane_status_t in_status, lane_record_t in_record,
                               lane_status_t out_status, lane_record_t out_record);
      int active;
      int done;
      int drop;
      int done_out;
      int nonempty_out;
      int retire;
      int refill;
      int survivors;
      int cap_retire;
      int cap_refill;
      longint occupancy_high;
      longint occupancy_low;
      int room_low;
      int room_high;
      int available_low;
      int available_high;
      longint pool_read;
      bit [3:0] candidates;
      bit [3:0] consistent;
      record_t fresh [REFILL_MAX];
      record_t retired_records [RETIRE_MAX];
      lane_status_t expect_status;
      lane_record_t expect_record;
      string problem;

      pool_read = capture_edge + POOL_READ_EDGE;
      last_refilled.delete();
      last_retired.delete();
      last_early.delete();
      problem = "";

      // census of the step result
      active = 0;
      done = 0;
      drop = 0;
      for (int j = 0; j < LANES; j++) begin
        if (in_status[j] == STATUS_ACTIVE) active++;
        if (in_status[j] == STATUS_DONE) done++;
        if (in_status[j] == STATUS_DROP) drop++;
      end

      // census of the refilled packet
      done_out = 0;
      nonempty_out = 0;
      last_active_out = 0;
      for (int j = 0; j < LANES; j++) begin
        if (out_status[j] === STATUS_DONE) done_out++;
        if (out_status[j] !== STATUS_EMPTY) nonempty_out++;
        if (out_status[j] === STATUS_ACTIVE) last_active_out++;
      end

      // counts that the packet shows
      retire = done - done_out;
      survivors = active + done - retire;
      refill = nonempty_out - survivors;

      // queue room at the pool read
      cap_retire = min2(RETIRE_MAX, done);
      occupancy_high = retired - returned_by(capture_edge);
      occupancy_low = retired - returned_by(pool_read) - SPINE_RETURN_HOLD;
      room_low = max2(0, min2(QUEUE_RECORDS, int'(QUEUE_RECORDS - occupancy_high)));
      room_high = max2(0, min2(QUEUE_RECORDS, int'(QUEUE_RECORDS - occupancy_low)));

      // pool records at the pool read
      available_high = pool_ready_by(capture_edge - 1, REFILL_MAX + SPINE_ISSUE_HOLD);
      available_low = max2(0, available_high - SPINE_ISSUE_HOLD);

      // counts that some control value allows
      candidates = control_over(pool_read - CONTROL_STAGE_SLACK, pool_read + CONTROL_STAGE_SLACK);
      consistent = '0;
      cap_refill = min2(REFILL_MAX, LANES - survivors);
      if (retire >= 0 && retire <= cap_retire && refill >= 0 && survivors <= LANES) begin
        for (int c = 0; c < 4; c++) begin
          bit retire_ok;
          bit refill_ok;
          if (!candidates[c]) continue;
          if (c[1]) retire_ok = retire >= min2(cap_retire, room_low) && retire <= min2(cap_retire, room_high);
          else retire_ok = (retire == 0);
          if (c[0]) refill_ok = refill >= min2(cap_refill, available_low) && refill <= min2(cap_refill, available_high);
          else refill_ok = (refill == 0);
          consistent[c] = retire_ok && refill_ok;
        end
      end

      if (consistent == '0) begin
        problem = {$sformatf("slice %0d step captured at edge %0d: packet shows retire %0d, refill %0d; ",
                              index, capture_edge, retire, refill),
                   $sformatf("allowed retire %0d..%0d (DONE %0d, queue room %0d..%0d), ",
                              min2(cap_retire, room_low), min2(cap_retire, room_high), done, room_low, room_high),
                   $sformatf("refill %0d..%0d (free lanes %0d, pool %0d..%0d), control values %b",
                              min2(cap_refill, available_low), min2(cap_refill, available_high),
                              LANES - survivors, available_low, available_high, candidates)};

        // carry on with the nearest allowed counts so that later steps stay comparable
        retire = ((candidates & 4'b1100) != 0) ? min2(cap_retire, room_low) : 0;
        survivors = active + done - retire;
        cap_refill = min2(REFILL_MAX, LANES - survivors);
        refill = ((candidates & 4'b1010) != 0) ? min2(cap_refill, available_high) : 0;
      end else if (pool_read - CONTROL_STAGE_SLACK > control_to) begin
        control_after &= consistent;
      end

      // expected packet
      if (refill > pool_record.size()) refill = pool_record.size();
      for (int i = 0; i < REFILL_MAX; i++) fresh[i] = (i < pool_record.size()) ? pool_record[i] : '0;
      compact_and_refill(in_status, in_record, retire, refill, fresh, expect_status, expect_record, retired_records);
      if (problem == "" && (expect_status !== out_status || expect_record !== out_record)) begin
        for (int j = 0; j < LANES; j++) begin
          if (expect_status[j] !== out_status[j] || expect_record[j] !== out_record[j]) begin
            problem = {$sformatf("slice %0d step captured at edge %0d, lane %0d: ", index, capture_edge, j),
                       $sformatf("expected %s %h, ", status_name(expect_status[j]), expect_record[j]),
                       $sformatf("seen %s %h (retire %0d, refill %0d)", status_name(out_status[j]), out_record[j],
                                 retire, refill)};
            break;
          end
        end
      end

      // move the pool
      for (int i = 0; i < refill; i++) begin
        last_refilled.push_back(pool_record.pop_front());
        void'(pool_edge.pop_front());
      end
      consumed += refill;

      // move the queue, matching returns that arrived first
      for (int i = 0; i < retire; i++) begin
        last_retired.push_back(retired_records[i]);
        if (hit_early.size() > 0) begin
          if (hit_early[0] !== retired_records[i] && problem == "")
            problem = $sformatf("slice %0d hit return at edge %0d: expected %h, seen %h",
                                index, hit_early_edge[0], retired_records[i], hit_early[0]);
          last_early.push_back(hit_early[0]);
          void'(hit_early.pop_front());
          void'(hit_early_edge.pop_front());
        end else begin
          hit_expected.push_back(retired_records[i]);
        end
      end
      retired += retire;
      last_refill = refill;
      last_retire = retire;

      // counters
      if (active + done + drop > 0) steps++;
      refills += refill;
      retires += retire;
      drops += drop;
      record_history(capture_edge);
      return problem;
    endfunction

    // register reads

    function bit counter_in_window(logic [15:0] value, longint low, longint high);
      logic [15:0] offset;
      offset = value - low[15:0];
      return offset <= (high - low);
    endfunction

    // Check a value read over the ring, served at some clk edge from first_edge
    // to last_edge. The pool count is exact once issue has been quiet for a
    // while and no pool was near full, so that the spine holds no record.
    function string check_register(int address, logic [15:0] value, longint first_edge, longint last_edge,
                                   longint crowded_edge);
      longint low;
      longint high;
      longint hold;
      bit [3:0] mask;

      if (address == REG_CONTROL) begin
        mask = control_over(first_edge, last_edge);
        if (value[15:2] != 0 || !mask[value[1:0]])
          return $sformatf("slice %0d control read %h, allowed values %b", index, value, mask);
        if (first_edge > control_to) control_after = 4'b0001 << value[1:0];
        return "";
      end
      if (address == REG_SLICE) begin
        if (value !== 16'(index)) return $sformatf("slice %0d slice register read %h", index, value);
        return "";
      end
      if (address > REG_SLICE) begin
        if (value !== 16'h0000) return $sformatf("slice %0d unused address %0d read %h", index, address, value);
        return "";
      end

      // counters and occupancies need a window inside the current epoch
      if (first_edge - 2 * STEP_LATENCY <= epoch) return "";
      if (last_edge > processed_edge)
        return $sformatf("slice %0d register %0d checked before edge %0d was processed", index, address, last_edge);
      case (address)
        REG_POOL_COUNT: begin
          hold = (last_accept_edge < first_edge - 64 && crowded_edge < first_edge - 64) ? 0 : SPINE_ISSUE_HOLD;
          low = accepted_by(first_edge) - hold - history(REG_POOL_COUNT, last_edge - 2);
          high = accepted_by(last_edge) - history(REG_POOL_COUNT, first_edge - STEP_LATENCY - 1);
          if (low < 0) low = 0;
          if (high > POOL_RECORDS) high = POOL_RECORDS;
        end
        REG_QUEUE_COUNT: begin
          low = history(REG_QUEUE_COUNT, first_edge - STEP_LATENCY - 1) - returned_by(last_edge) - SPINE_RETURN_HOLD;
          high = history(REG_QUEUE_COUNT, last_edge) - returned_by(first_edge);
          if (low < 0) low = 0;
          if (high > QUEUE_RECORDS) high = QUEUE_RECORDS;
        end
        REG_STEP_COUNT: begin
          low = history(REG_STEP_COUNT, first_edge - STEP_LATENCY - 1);
          high = history(REG_STEP_COUNT, last_edge);
        end
        REG_REFILL_COUNT: begin
          low = history(REG_REFILL_COUNT, first_edge - STEP_LATENCY - 1);
          high = history(REG_REFILL_COUNT, last_edge);
        end
        REG_RETIRE_COUNT: begin
          low = history(REG_RETIRE_COUNT, first_edge - STEP_LATENCY - 1);
          high = history(REG_RETIRE_COUNT, last_edge);
        end
        default: begin
          low = history(REG_DROP_COUNT, first_edge - STEP_LATENCY - 1);
          high = history(REG_DROP_COUNT, last_edge);
        end
      endcase
      if (address == REG_POOL_COUNT || address == REG_QUEUE_COUNT) begin
        if (value > high || value < low)
          return $sformatf("slice %0d register %0d read %0d, allowed %0d..%0d", index, address, value, low, high);
      end else if (!counter_in_window(value, low, high)) begin
        return $sformatf("slice %0d register %0d read %0d, allowed %0d..%0d modulo 2^16",
                         index, address, value, low[15:0], high[15:0]);
      end
      return "";
    endfunction
  endclass

  // one ring station, as seen from the ring host

  localparam int BUFFER_NONE = 0;
  localparam int BUFFER_READ = 1;
  localparam int BUFFER_CUT = 2;
  localparam int BUFFER_EITHER = 3;
  localparam int BUFFER_CLEARED = 4;

  localparam int ABORT_NONE = 0;
  localparam int ABORT_MAYBE = 1;
  localparam int ABORT_SURE = 2;

  // station's view of rst_n when a header reaches it
  localparam int VIEW_RELEASED = 0;
  localparam int VIEW_ASSERTED = 1;
  localparam int VIEW_UNSURE = 2;

  class station_model;
    int index;
    longint ring_ps;
    longint clk_ps;

    // access taken and possibly still in flight
    bit open;
    logic [1:0] open_op;
    int open_address;
    longint open_ps;
    longint open_first_edge;
    longint open_last_edge;

    // read buffer
    int buffer;
    int buffer_address;
    longint buffer_first_edge;
    longint buffer_last_edge;

    // abort owed to a later command
    int abort;
    longint abort_from_ps;

    // answers seen
    int commands;
    int busy_answers;
    int aborts;
    int required_aborts;
    int data_answers;

    function new(int station, longint ring_period_ps, longint clk_period_ps);
      index = station;
      ring_ps = ring_period_ps;
      clk_ps = clk_period_ps;
      open = 0;
      buffer = BUFFER_NONE;
      abort = ABORT_NONE;
      abort_from_ps = 0;
      commands = 0;
      busy_answers = 0;
      aborts = 0;
      required_aborts = 0;
      data_answers = 0;
    endfunction

    function void complete_open();
      if (open && open_op == OP_READ) begin
        buffer = BUFFER_READ;
        buffer_address = open_address;
        buffer_first_edge = open_first_edge;
        buffer_last_edge = open_last_edge;
      end
      open = 0;
    endfunction

    function bit in_flight_sure(longint now_ps);
      return open && now_ps - open_ps < 2 * ring_ps + 4 * clk_ps;
    endfunction

    function bit in_flight_maybe(longint now_ps);
      return open && now_ps - open_ps < RING_ACCESS_CYCLES * ring_ps;
    endfunction

    function bit idle(longint now_ps);
      return !in_flight_maybe(now_ps);
    endfunction

    // ring_rst_n drops the access with no report and clears the flags.
    function void ring_reset();
      open = 0;
      buffer = BUFFER_CLEARED;
      abort = ABORT_NONE;
    endfunction

    // rst_n falls: an access that cannot have completed is cut off and
    // reported. One taken at least two clk cycles after the fall is surely cut.
    function void main_reset(longint fall_ps);
      longint age;
      if (!open) return;
      age = fall_ps - open_ps;
      if (age >= RING_ACCESS_CYCLES * ring_ps + clk_ps) begin
        complete_open();
        return;
      end
      if (age <= -2 * clk_ps) begin
        abort = ABORT_SURE;
        if (open_op == OP_READ) buffer = BUFFER_CUT;
      end else begin
        if (abort != ABORT_SURE) abort = ABORT_MAYBE;
        if (open_op == OP_READ) begin
          buffer = BUFFER_EITHER;
          buffer_address = open_address;
          buffer_first_edge = open_first_edge;
          buffer_last_edge = open_last_edge;
        end
      end
      abort_from_ps = fall_ps + (RING_VIEW_CYCLES + 1) * ring_ps;
      open = 0;
    endfunction

    // Check the flags and data word of one command as they left ring_out and
    // move the station on. first_edge and last_edge bound the clk edge that
    // serves the access if it is taken. fall_ps is the last fall of rst_n so
    // far, which cuts an access taken up to a reset length after it.
    function string check_command(logic [1:0] op, int address, longint arrival_ps, longint fall_ps, int view,
                                  logic [3:0] flags, ring_word_t data_sent, ring_word_t data_seen,
                                  longint first_edge, longint last_edge,
                                  slice_model slice, longint crowded_edge);
      bit busy_required;
      bit busy_allowed;
      bit ack;
      bit busy;
      bit aborted;
      bit data;
      string name;
      string problem;

      ack = flags[3];
      busy = flags[2];
      aborted = flags[1];
      data = flags[0];
      name = $sformatf("slice %0d %s of address %0d", index, op_name(op), address);
      problem = "";
      commands++;
      if (busy) busy_answers++;
      if (aborted) aborts++;
      if (aborted && abort == ABORT_SURE) required_aborts++;
      if (data) data_answers++;

      // an access old enough has completed
      if (open && !in_flight_maybe(arrival_ps)) complete_open();

      // abort owed by an earlier cut-off
      if (abort == ABORT_NONE) begin
        if (aborted) problem = {name, ": abort set with no access cut off by rst_n"};
      end else if (aborted) begin
        if (buffer == BUFFER_EITHER) buffer = BUFFER_CUT;
        abort = ABORT_NONE;
      end else if (arrival_ps >= abort_from_ps) begin
        if (abort == ABORT_SURE) problem = {name, ": abort missing after an access cut off by rst_n"};
        if (buffer == BUFFER_EITHER) buffer = BUFFER_READ;
        abort = ABORT_NONE;
      end

      // ack
      if (op != OP_NOP && !ack && problem == "") problem = {name, ": no ack"};

      case (op)
        OP_WRITE, OP_READ: begin
          busy_required = in_flight_sure(arrival_ps) || view == VIEW_ASSERTED;
          busy_allowed = in_flight_maybe(arrival_ps) || view != VIEW_RELEASED;
          if (problem == "" && busy && !busy_allowed) problem = {name, ": busy with no access in flight"};
          if (problem == "" && !busy && busy_required)
            problem = {name, (view == VIEW_ASSERTED) ? ": taken while rst_n is asserted" : ": taken while an access is in flight"};
          if (problem == "" && data) problem = {name, ": data flag set"};
          if (problem == "" && data_seen !== data_sent)
            problem = $sformatf("%s: data word changed from %h to %h", name, data_sent, data_seen);
          if (!busy) begin
            if (open) complete_open();
            open = 1;
            open_op = op;
            open_address = address;
            open_ps = arrival_ps;
            open_first_edge = first_edge;
            open_last_edge = last_edge;
            if (fall_ps >= 0 && fall_ps >= arrival_ps - (RING_VIEW_CYCLES + 1) * ring_ps) main_reset(fall_ps);
          end
        end
        OP_FETCH: begin
          busy_required = in_flight_sure(arrival_ps);
          busy_allowed = in_flight_maybe(arrival_ps);
          if (problem == "" && busy && !busy_allowed) problem = {name, ": busy with no access in flight"};
          if (problem == "" && !busy && busy_required) problem = {name, ": not busy while an access is in flight"};
          if (busy) begin
            if (problem == "" && (data || data_seen !== data_sent))
              problem = $sformatf("%s: busy fetch gave data flag %b and word %h", name, data, data_seen);
          end else begin
            if (open) complete_open();
            case (buffer)
              BUFFER_READ: begin
                if (problem == "" && !data) problem = {name, ": no data after a completed read"};
                if (problem == "" && data)
                  problem = slice.check_register(buffer_address, data_seen, buffer_first_edge, buffer_last_edge,
                                                 crowded_edge);
              end
              BUFFER_EITHER: begin
                if (problem == "" && data)
                  problem = slice.check_register(buffer_address, data_seen, buffer_first_edge, buffer_last_edge,
                                                 crowded_edge);
              end
              BUFFER_CLEARED: begin
                if (problem == "" && data && data_seen !== 16'h0000)
                  problem = $sformatf("%s: read buffer gave %h after ring_rst_n", name, data_seen);
                if (problem == "" && !data && data_seen !== data_sent)
                  problem = $sformatf("%s: data word changed from %h to %h", name, data_sent, data_seen);
              end
              default: begin
                if (problem == "" && data)
                  problem = $sformatf("%s: data %h with no completed read", name, data_seen);
                if (problem == "" && data_seen !== data_sent)
                  problem = $sformatf("%s: data word changed from %h to %h", name, data_sent, data_seen);
              end
            endcase
          end
        end
        default: begin
          if (problem == "" && (busy || data || data_seen !== data_sent))
            problem = $sformatf("%s: flags %b and word %h", name, flags, data_seen);
        end
      endcase
      return problem;
    endfunction
  endclass

endpackage
