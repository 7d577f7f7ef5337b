// Dodger-LCR testbench agents

package lcr_bench_pkg;
  import lcr_pkg::*;
  import lcr_model::*;

  localparam ray_id_t IDLE_RAY = '1;
  localparam int FIRST_INJECTED_RAY = 24'h80_0000;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  // Keep size casts of $urandom out of argument lists. Verilator 5.046 passed
  // all 32 bits of 3'($urandom) into a 3-bit constructor argument.
  function automatic ring_word_t random_ring_word();
    ring_word_t value;
    value = $urandom;
    return value;
  endfunction

  function automatic logic [31:0] random_hit_id();
    logic [31:0] value;
    value = $urandom;
    if (value == 32'hffff_ffff) value = 32'h0;
    return value;
  endfunction

  // A traversal record with a fresh ray. Bit 7 of stack_ptr stays clear
  // until the first step, when the traversal loop stamps the capture edge.
  function automatic record_t fresh_record(ray_id_t id);
    record_t record;
    record[127:104] = id;
    record[103:96] = $urandom % 128;
    record[95:64] = random_word();
    record[63:32] = random_word();
    record[31:0] = chance(70) ? 32'hffff_ffff : random_hit_id();
    return record;
  endfunction

  function automatic record_t idle_record();
    record_t record;
    record = {random_word(), random_word(), random_word(), random_word()};
    record[127:104] = IDLE_RAY;
    return record;
  endfunction

  // ray ledger

  typedef enum byte {RAY_POOL, RAY_LOOP, RAY_QUEUE, RAY_RETURNED, RAY_DROPPED, RAY_LOST} ray_state_t;

  class ray_ledger;
    ray_state_t state [int];
    byte live [int];
    int issued;
    int injected;
    int returned;
    int dropped;
    int lost;

    function new();
      issued = 0;
      injected = 0;
      returned = 0;
      dropped = 0;
      lost = 0;
    endfunction

    function string state_name(int id);
      if (!state.exists(id)) return "never issued";
      case (state[id])
        RAY_POOL: return "in the pool";
        RAY_LOOP: return "in a packet";
        RAY_QUEUE: return "retired";
        RAY_RETURNED: return "returned";
        RAY_DROPPED: return "dropped";
        default: return "lost to a reset";
      endcase
    endfunction

    function string move(int id, ray_state_t from, ray_state_t to, string what);
      if (!state.exists(id) || state[id] != from)
        return $sformatf("ray %h %s while %s", id, what, state_name(id));
      state[id] = to;
      if (to == RAY_RETURNED || to == RAY_DROPPED || to == RAY_LOST) live.delete(id);
      return "";
    endfunction

    function string issue(int id);
      if (state.exists(id)) return $sformatf("ray %h issued twice", id);
      state[id] = RAY_POOL;
      live[id] = 1;
      issued++;
      return "";
    endfunction

    function void inject(int id);
      state[id] = RAY_LOOP;
      live[id] = 1;
      injected++;
    endfunction

    function string refill(int id);
      return move(id, RAY_POOL, RAY_LOOP, "refilled");
    endfunction

    function string retire(int id);
      return move(id, RAY_LOOP, RAY_QUEUE, "retired");
    endfunction

    function string hit_return(int id);
      returned++;
      return move(id, RAY_QUEUE, RAY_RETURNED, "returned");
    endfunction

    function string drop(int id);
      dropped++;
      return move(id, RAY_LOOP, RAY_DROPPED, "dropped");
    endfunction

    // A ray that leaves a slice in a packet must still be travelling.
    function string in_packet(int id);
      if (state.exists(id) && state[id] == RAY_LOOP) return "";
      return $sformatf("ray %h left a slice again while %s", id, state_name(id));
    endfunction

    function void lose(int id);
      if (!live.exists(id)) return;
      state[id] = RAY_LOST;
      live.delete(id);
      lost++;
    endfunction

    function void lose_all();
      int id;
      if (live.first(id)) begin
        do begin
          state[id] = RAY_LOST;
          lost++;
        end while (live.next(id));
      end
      live.delete();
    endfunction

    function int live_count();
      return live.num();
    endfunction
  endclass

  // traversal pipeline of one slice, closed from its outputs to its inputs

  class trav_loop;
    int index;
    int latency;

    // step results, from the packets that left the slice
    lane_status_t line_status [$];
    lane_record_t line_record [$];

    // traffic settings
    int finish_percent;
    int finish_max;
    int drop_percent;
    int hit_percent;
    int inject_percent;
    int inject_done_percent;
    int inject_now;
    bit scatter;
    bit junk_empty;
    bit drop_done;

    // planned finishes, one entry per step
    int planned_done [$];
    int planned_drop [$];

    function new(int slice, int loop_latency);
      index = slice;
      latency = loop_latency;
      finish_percent = 0;
      finish_max = RETIRE_MAX;
      drop_percent = 0;
      hit_percent = 50;
      inject_percent = 0;
      inject_done_percent = 30;
      inject_now = 0;
      scatter = 0;
      junk_empty = 0;
      drop_done = 0;
      for (int i = 0; i < loop_latency; i++) begin
        line_status.push_back('0);
        line_record.push_back('0);
      end
    endfunction

    function void plan(int done, int drop);
      planned_done.push_back(done);
      planned_drop.push_back(drop);
    endfunction

    function bit planning();
      return planned_done.size() > 0;
    endfunction

    function record_t finished(record_t record);
      if (chance(hit_percent)) begin
        record[31:0] = random_hit_id();
        record[63:32] = random_word();
      end else begin
        record[31:0] = 32'hffff_ffff;
      end
      return record;
    endfunction

    // Take the packet that left the slice at this edge, and give the step
    // result that enters it at this edge.
    function void step(longint capture_edge, lane_status_t out_status, lane_record_t out_record,
                       ray_ledger ledger, ref int next_injected,
                       output lane_status_t in_status, output lane_record_t in_record);
      lane_status_t status;
      lane_record_t record;
      int done;
      int finishes;
      int done_left;
      int drop_left;
      int order [LANES];

      line_status.push_back(out_status);
      line_record.push_back(out_record);
      status = line_status.pop_front();
      record = line_record.pop_front();

      // lanes that are DONE already count against the finish limit
      done = 0;
      for (int j = 0; j < LANES; j++) if (status[j] == STATUS_DONE) done++;
      finishes = done;

      // take this step's planned finishes, which the finish limit does not cap
      done_left = 0;
      drop_left = 0;
      if (planning()) begin
        done_left = planned_done.pop_front();
        drop_left = planned_drop.pop_front();
      end

      for (int j = 0; j < LANES; j++) begin
        case (status[j])
          STATUS_ACTIVE: begin
            if (done_left > 0) begin
              done_left--;
              status[j] = STATUS_DONE;
              record[j] = finished(record[j]);
            end else if (drop_left > 0) begin
              drop_left--;
              status[j] = STATUS_DROP;
            end else if (finishes < finish_max && chance(finish_percent)) begin
              finishes++;
              if (chance(drop_percent)) begin
                status[j] = STATUS_DROP;
              end else begin
                status[j] = STATUS_DONE;
                record[j] = finished(record[j]);
              end
            end else begin
              record[j][103:96] = 128 + capture_edge % 128;
              record[j][95:64] = random_word();
              if (chance(10)) record[j][31:0] = random_hit_id();
            end
          end
          STATUS_DONE: if (drop_done) status[j] = STATUS_DROP;
          default: begin
            if (inject_now > 0 || chance(inject_percent)) begin
              if (inject_now > 0) inject_now--;
              record[j] = fresh_record(next_injected[23:0]);
              ledger.inject(next_injected);
              next_injected++;
              if (chance(inject_done_percent) && finishes < finish_max) begin
                status[j] = chance(drop_percent) ? STATUS_DROP : STATUS_DONE;
                finishes++;
              end else begin
                status[j] = STATUS_ACTIVE;
              end
            end else begin
              status[j] = STATUS_EMPTY;
              record[j] = junk_empty ? {random_word(), random_word(), random_word(), random_word()} : '0;
            end
          end
        endcase
      end

      // scatter the lanes so that holes and DONE lanes sit anywhere
      for (int j = 0; j < LANES; j++) order[j] = j;
      if (scatter) begin
        for (int j = LANES - 1; j > 0; j--) begin
          int other;
          int swap;
          other = $urandom % (j + 1);
          swap = order[j];
          order[j] = order[other];
          order[other] = swap;
        end
      end
      for (int j = 0; j < LANES; j++) begin
        in_status[j] = status[order[j]];
        in_record[j] = record[order[j]];
      end
    endfunction
  endclass

  // issue source

  class issue_source;
    int rate_percent;
    int slot_percent;
    bit [SLICES-1:0] slot_mask;
    int batch_min;
    int batch_max;
    int gap_max;
    int batch_left;
    int gap_left;
    int empty_percent;
    int budget [SLICES];

    function new();
      rate_percent = 0;
      slot_percent = 100;
      slot_mask = '1;
      batch_min = 0;
      batch_max = 0;
      gap_max = 0;
      batch_left = 0;
      gap_left = 0;
      empty_percent = 0;
      for (int k = 0; k < SLICES; k++) budget[k] = -1;
    endfunction

    function bit batches();
      return batch_max > 0;
    endfunction

    // Decide whether to offer a word at this edge and build it. Batches fill
    // slots in order, so the last word of a batch is partial. A slice with a
    // budget gets records until the budget is spent.
    function bit offer(ref int next_ray, output port_word_t word, output bit [SLICES-1:0] slots);
      word = '0;
      slots = '0;
      if (batches()) begin
        if (batch_left == 0) begin
          if (gap_left > 0) begin
            gap_left--;
            if (!chance(empty_percent)) return 0;
            for (int k = 0; k < SLICES; k++) word[RECORD_BITS*k +: RECORD_BITS] = idle_record();
            return 1;
          end
          batch_left = batch_min + $urandom % (batch_max - batch_min + 1);
          gap_left = (gap_max > 0) ? $urandom % (gap_max + 1) : 0;
        end
        for (int k = 0; k < SLICES; k++) begin
          if (batch_left > 0) begin
            slots[k] = 1'b1;
            batch_left--;
          end
        end
      end else begin
        if (!chance(rate_percent)) return 0;
        for (int k = 0; k < SLICES; k++) slots[k] = slot_mask[k] && budget[k] != 0 && chance(slot_percent);
        if (chance(empty_percent)) slots = '0;
      end
      for (int k = 0; k < SLICES; k++) if (slots[k] && budget[k] > 0) budget[k]--;
      for (int k = 0; k < SLICES; k++) begin
        if (slots[k]) begin
          word[RECORD_BITS*k +: RECORD_BITS] = fresh_record(next_ray[23:0]);
          next_ray++;
        end else begin
          word[RECORD_BITS*k +: RECORD_BITS] = idle_record();
        end
      end
      return 1;
    endfunction
  endclass

  // ring command

  class ring_command;
    int slice;
    logic [1:0] op;
    int address;
    ring_word_t header;
    ring_word_t data_sent;
    longint header_edge;
    bit sent;
    bit done;
    bit lost;
    logic [3:0] flags;
    ring_word_t header_seen;
    ring_word_t data_seen;
    string problem;

    function new(int target, logic [1:0] operation, int register_address, ring_word_t data, logic [2:0] reserved);
      slice = target;
      op = operation;
      address = register_address;
      header = ring_header(operation, target, reserved, register_address);
      data_sent = data;
      header_edge = 0;
      sent = 0;
      done = 0;
      lost = 0;
      flags = '0;
      problem = "";
    endfunction

    function string text();
      return $sformatf("slice %0d %s of address %0d (header %h at ring edge %0d)",
                       slice, op_name(op), address, header, header_edge);
    endfunction
  endclass

endpackage
