// Lane prefix sums and pointer recurrences
module lcr_prefix
  import lcr_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             main_reset,
  input  logic                                             scan_en,

  // step from the intake
  input  logic [LANES-1:0][STATUS_BITS-1:0]                in_status,
  input  logic [LANES-1:0][RECORD_BITS-1:0]                in_record,
  input  logic                                             in_flush,

  // control register
  input  logic                                             refill_enable,
  input  logic                                             retire_enable,

  // ray pool
  input  logic                                             pool_take,
  input  logic                                             pool_write,
  output logic                                             pool_ready,
  output logic [POOL_COUNT_BITS-1:0]                       pool_count,
  output logic [REFILL_MAX:1]                              pool_available,
  output logic [POOL_INDEX_BITS-1:0]                       pool_head,
  output logic [POOL_ROW_BITS-1:0]                         pool_head_row_next,

  // result queue
  input  logic                                             queue_taken,
  output logic [QUEUE_BANKS-1:0][LANES-1:0]                queue_select,
  output logic [QUEUE_BANKS-1:0]                           queue_write_enable,
  output logic [QUEUE_BANKS-1:0][QUEUE_ROW_BITS-1:0]       queue_write_row,

  // S2 results
  output logic [LANES-1:0][STATUS_BITS-1:0]                lane_status,
  output logic [LANES-1:0][RECORD_BITS-1:0]                lane_record,
  output logic [LANES-1:0][LANES-1:0]                      lane_select,
  output logic [LANES-1:0]                                 survivor_mask,
  output logic [LANE_COUNT_BITS-1:0]                       survivors,
  output logic [REFILL_MAX:1]                              refill,
  output logic [RETIRE_MAX:1]                              retire,

  // counter events of S1
  output logic                                             step_taken,
  output logic [LANE_COUNT_BITS-1:0]                       drop_lanes
);

  localparam int LB = LANE_BITS;
  localparam int CB = LANE_COUNT_BITS;

  // Thermometer counts below are saturated at four: bit k is set when the
  // count is at least k.
  function automatic logic [RETIRE_MAX:1] add_saturated(
    input logic [RETIRE_MAX:1] a,
    input logic [RETIRE_MAX:1] b
  );
    logic [RETIRE_MAX:0] a_ge;
    logic [RETIRE_MAX:0] b_ge;
    logic [RETIRE_MAX:1] sum_ge;
    a_ge = {a, 1'b1};
    b_ge = {b, 1'b1};
    for (int k = 1; k <= RETIRE_MAX; k++) begin
      sum_ge[k] = 1'b0;
      for (int x = 0; x <= k; x++) begin
        sum_ge[k] = sum_ge[k] | (a_ge[x] & b_ge[k-x]);
      end
    end
    return sum_ge;
  endfunction

  // S1 masks and prefix sums

  logic                                    flush;
  logic [LANES-1:0][STATUS_BITS-1:0]       status_s1;
  logic [LANES-1:0]                        done_s1;
  logic [LANES-1:0]                        drop_s1;
  logic [LANES-1:0]                        kept_s1;
  logic [LANES-1:0][CB-1:0]                kept_through;
  logic [LANES-1:0][RETIRE_MAX:1]          done_through;
  logic [LANES-1:0][RETIRE_MAX:1]          unkept_through;
  logic [LANES-1:0][LB-1:0]                kept_before_s1;
  logic [LANES-1:0][RETIRE_MAX:1]          done_before_s1;
  logic [CB-1:0]                           kept_total;
  logic [RETIRE_MAX:0][REFILL_MAX:1]       free_s1;
  logic [CB-1:0]                           drop_total;

  // discard steps captured in reset
  // The prefix sums are taken from the unflushed status to keep the flush off
  // their path. Only the status and the step totals are flushed, and the
  // per-lane results of an EMPTY lane are never used.
  assign flush = main_reset | in_flush;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      status_s1[i] = flush ? STATUS_EMPTY : in_status[i];
      done_s1[i] = in_status[i] == STATUS_DONE;
      drop_s1[i] = in_status[i] == STATUS_DROP;
      kept_s1[i] = in_status[i][0] ^ in_status[i][1];
    end
  end

  // count kept lanes, as a parallel prefix
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      kept_through[i] = CB'(kept_s1[i]);
    end
    for (int distance = 1; distance < LANES; distance = distance * 2) begin
      for (int i = LANES - 1; i >= distance; i--) begin
        kept_through[i] = kept_through[i] + kept_through[i-distance];
      end
    end
  end

  // rank DONE lanes up to four, as a parallel prefix
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      done_through[i] = {{(RETIRE_MAX-1){1'b0}}, done_s1[i]};
    end
    for (int distance = 1; distance < LANES; distance = distance * 2) begin
      for (int i = LANES - 1; i >= distance; i--) begin
        done_through[i] = add_saturated(done_through[i], done_through[i-distance]);
      end
    end
  end

  // count free lanes up to four
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      unkept_through[i] = {{(RETIRE_MAX-1){1'b0}}, ~kept_s1[i]};
    end
    for (int distance = 1; distance < LANES; distance = distance * 2) begin
      for (int i = LANES - 1; i >= distance; i--) begin
        unkept_through[i] = add_saturated(unkept_through[i], unkept_through[i-distance]);
      end
    end
  end

  // shift to counts of the lanes below
  always_comb begin
    kept_before_s1[0] = '0;
    done_before_s1[0] = '0;
    for (int i = 1; i < LANES; i++) begin
      kept_before_s1[i] = LB'(kept_through[i-1]);
      done_before_s1[i] = done_through[i-1];
    end
  end

  // free lanes for each cap on retire
  // The cap is the queue's room, up to four, known in S2. Retire is then
  // min(cap, DONE lanes), so indexing by the cap keeps the retire count and
  // its fan-out off the pool recurrence. A step has at least k free lanes
  // after retiring m when its unkept lanes number at least k - m.
  assign kept_total = kept_through[LANES-1];

  always_comb begin
    for (int c = 0; c <= RETIRE_MAX; c++) begin
      for (int k = 1; k <= REFILL_MAX; k++) begin
        free_s1[c][k] = flush;
        for (int m = 0; m <= c; m++) begin
          logic done_reach;
          logic unkept_reach;
          done_reach = (m == 0) ? 1'b1 : done_through[LANES-1][m];
          unkept_reach = (k <= m) ? 1'b1 : unkept_through[LANES-1][k-m];
          free_s1[c][k] = free_s1[c][k] | (done_reach & unkept_reach);
        end
      end
    end
  end

  // count DROP lanes
  always_comb begin
    drop_total = '0;
    for (int i = 0; i < LANES; i++) begin
      drop_total = drop_total + CB'(drop_s1[i]);
    end
  end

  // R1

  logic [LANES-1:0][STATUS_BITS-1:0]       status_r1;
  logic [LANES-1:0][RECORD_BITS-1:0]       record_r1;
  logic [LANES-1:0][RETIRE_MAX:1]          done_before_r1;
  logic [LANES-1:0][LB-1:0]                kept_before_r1;
  logic [RETIRE_MAX:1]                     done_total_r1;
  logic [CB-1:0]                           kept_total_r1;
  logic [RETIRE_MAX:0][REFILL_MAX:1]       free_r1;

  // capture S1 results
  // The status and totals load flushed values, so they take their reset
  // values while main_reset is high.
  always_ff @(posedge clk) begin
    status_r1 <= status_s1;
    done_before_r1 <= done_before_s1;
    kept_before_r1 <= kept_before_s1;
    done_total_r1 <= flush ? '0 : done_through[LANES-1];
    kept_total_r1 <= flush ? '0 : kept_total;
    free_r1 <= free_s1;
    step_taken <= flush ? 1'b0 : |in_status;
    drop_lanes <= flush ? '0 : drop_total;
  end

  // R1 records, gated per lane
  for (genvar i = 0; i < LANES; i++) begin : g_record_r1
    logic lane_clk;
    logic [RECORD_BITS-1:0] record;

    lcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_status[i][0] ^ in_status[i][1]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      record <= in_record[i];
    end

    assign record_r1[i] = record;
  end

  // S2 counts and selects

  logic [RETIRE_MAX:1]                     room_available;
  logic [QUEUE_COUNT_BITS-1:0]             room;
  logic [QUEUE_INDEX_BITS-1:0]             queue_tail;
  logic [RETIRE_MAX:1]                     retire_s2;
  logic [RETIRE_MAX:0]                     retire_one_hot;
  logic [REFILL_MAX:1]                     free_s2;
  logic [REFILL_MAX:1]                     refill_s2;
  logic [REFILL_MAX:0]                     refill_one_hot;
  logic [CB-1:0]                           survivors_s2;
  logic [LANES-1:0]                        survivor_mask_s2;
  logic [LANES-1:0][LANES-1:0]             lane_select_s2;
  logic [QUEUE_BANKS-1:0][LANES-1:0]       queue_select_s2;
  logic [QUEUE_BANKS-1:0]                  queue_write_enable_s2;
  logic [QUEUE_BANKS-1:0][QUEUE_ROW_BITS-1:0] queue_write_row_s2;

  // retire count, min(4, DONE lanes, queue room)
  always_comb begin
    for (int k = 1; k <= RETIRE_MAX; k++) begin
      retire_s2[k] = retire_enable & done_total_r1[k] & room_available[k];
    end
    retire_one_hot[0] = ~retire_s2[1];
    for (int r = 1; r < RETIRE_MAX; r++) begin
      retire_one_hot[r] = retire_s2[r] & ~retire_s2[r+1];
    end
    retire_one_hot[RETIRE_MAX] = retire_s2[RETIRE_MAX];
  end

  // survivors and free lanes after retire
  // The survivor count is formed here from the kept total, beside the retire
  // count, because the 16-lane sum leaves no time for it in S1. Free lane
  // flags only rise with the cap, so they are taken from the room flags.
  always_comb begin
    survivors_s2 = '0;
    free_s2 = free_r1[0];
    for (int r = 0; r <= RETIRE_MAX; r++) begin
      survivors_s2 = survivors_s2 | ({CB{retire_one_hot[r]}} & (kept_total_r1 - CB'(r)));
    end
    for (int c = 1; c <= RETIRE_MAX; c++) begin
      free_s2 = free_s2 | ({REFILL_MAX{retire_enable & room_available[c]}} & free_r1[c]);
    end
  end

  // refill count, min(4, free lanes, pool records)
  always_comb begin
    for (int k = 1; k <= REFILL_MAX; k++) begin
      refill_s2[k] = refill_enable & free_s2[k] & pool_available[k];
    end
    refill_one_hot[0] = ~refill_s2[1];
    for (int k = 1; k < REFILL_MAX; k++) begin
      refill_one_hot[k] = refill_s2[k] & ~refill_s2[k+1];
    end
    refill_one_hot[REFILL_MAX] = refill_s2[REFILL_MAX];
  end

  // crossbar selects, target lane j from source lane i
  always_comb begin
    lane_select_s2 = '0;
    for (int i = 0; i < LANES; i++) begin
      logic kept;
      logic retired;
      logic [LB-1:0] position;
      logic [RETIRE_MAX+1:0] rank_ge;
      logic [RETIRE_MAX+1:0] retire_ge;
      kept = status_r1[i][0] ^ status_r1[i][1];
      retired = 1'b0;
      for (int k = 1; k <= RETIRE_MAX; k++) begin
        retired = retired | (retire_s2[k] & ~done_before_r1[i][k]);
      end
      retired = retired & (status_r1[i] == STATUS_DONE);
      // A survivor moves to the count of kept lanes below it less the
      // retired lanes below it, min(retire, DONE lanes below). Every
      // candidate is formed from R1 beside the retire count, which then
      // only selects.
      rank_ge = {1'b0, done_before_r1[i], 1'b1};
      retire_ge = {1'b0, retire_s2, 1'b1};
      position = '0;
      for (int m = 0; m <= RETIRE_MAX; m++) begin
        logic below;
        below = rank_ge[m] & retire_ge[m] & ~(rank_ge[m+1] & retire_ge[m+1]);
        position = position | ({LB{below}} & (kept_before_r1[i] - LB'(m)));
      end
      for (int j = 0; j <= i; j++) begin
        lane_select_s2[j][i] = kept & ~retired & (position == LB'(j));
      end
    end
  end

  // survivor lanes
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      survivor_mask_s2[j] = survivors_s2 > CB'(j);
    end
  end

  // queue bank writes
  // Bank b takes the retired lane of DONE rank (b - tail) mod 4, at row
  // tail/4 when b is at or above the tail's bank, else at the next row.
  always_comb begin
    for (int b = 0; b < QUEUE_BANKS; b++) begin
      logic [1:0] slot;
      logic slot_used;
      slot = 2'(b) - queue_tail[1:0];
      slot_used = 1'b0;
      for (int k = 1; k <= RETIRE_MAX; k++) begin
        slot_used = slot_used | ((32'(slot) + 1 == k) & retire_s2[k]);
      end
      queue_write_enable_s2[b] = slot_used;
      queue_write_row_s2[b] = queue_tail[QUEUE_INDEX_BITS-1:2];
      if (2'(b) < queue_tail[1:0]) begin
        queue_write_row_s2[b] = queue_tail[QUEUE_INDEX_BITS-1:2] + 1'b1;
      end
      for (int i = 0; i < LANES; i++) begin
        logic [RETIRE_MAX+1:0] rank_ge;
        logic rank_match;
        rank_ge = {1'b0, done_before_r1[i], 1'b1};
        rank_match = 1'b0;
        for (int m = 0; m < RETIRE_MAX; m++) begin
          rank_match = rank_match | ((32'(slot) == m) & rank_ge[m] & ~rank_ge[m+1]);
        end
        queue_select_s2[b][i] = slot_used & rank_match & (status_r1[i] == STATUS_DONE);
      end
    end
  end

  // R2

  // capture S2 results
  always_ff @(posedge clk) begin
    if (main_reset) begin
      lane_status <= '0;
      lane_select <= '0;
      survivor_mask <= '0;
      survivors <= '0;
      refill <= '0;
      retire <= '0;
      queue_select <= '0;
      queue_write_enable <= '0;
      queue_write_row <= '0;
    end else begin
      lane_status <= status_r1;
      lane_select <= lane_select_s2;
      survivor_mask <= survivor_mask_s2;
      survivors <= survivors_s2;
      refill <= refill_s2;
      retire <= retire_s2;
      queue_select <= queue_select_s2;
      queue_write_enable <= queue_write_enable_s2;
      queue_write_row <= queue_write_row_s2;
    end
  end

  // R2 records, gated per lane
  for (genvar i = 0; i < LANES; i++) begin : g_record_r2
    logic lane_clk;
    logic [RECORD_BITS-1:0] record;

    lcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (status_r1[i][0] ^ status_r1[i][1]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      record <= record_r1[i];
    end

    assign lane_record[i] = record;
  end

  // pool head and count

  // Every candidate of the next head and count is formed from registers, so
  // the refill count only drives the final select.
  logic [POOL_ROW_BITS-1:0]                  head_row_after_next;
  logic [REFILL_MAX:0][POOL_INDEX_BITS-1:0]  head_next;
  logic [REFILL_MAX:0][POOL_ROW_BITS-1:0]    head_row_next_next;
  logic [REFILL_MAX:0][POOL_COUNT_BITS-1:0]  count_next;
  logic [REFILL_MAX:0][REFILL_MAX:1]         available_next;
  logic [1:0][REFILL_MAX:0]                  ready_next;
  logic [POOL_INDEX_BITS-1:0]                head_chosen;
  logic [POOL_ROW_BITS-1:0]                  head_row_next_chosen;
  logic [POOL_COUNT_BITS-1:0]                count_chosen;
  logic [REFILL_MAX:1]                       available_chosen;
  logic [1:0]                                ready_chosen;

  // candidates for refill 0 to 4
  // The flags compare the present count with constants rather than the new
  // count, to keep the adder off their path.
  // The head moves at most one row, so both rows come from registers.
  assign head_row_after_next = pool_head_row_next + 1'b1;

  always_comb begin
    for (int k = 0; k <= REFILL_MAX; k++) begin
      logic [2:0] moved;
      moved = {1'b0, pool_head[1:0]} + 3'(k);
      head_next[k] = {moved[2] ? pool_head_row_next : pool_head[POOL_INDEX_BITS-1:2], moved[1:0]};
      head_row_next_next[k] = moved[2] ? head_row_after_next : pool_head_row_next;
      count_next[k] = pool_count + POOL_COUNT_BITS'(pool_write) - POOL_COUNT_BITS'(k);
      for (int a = 1; a <= REFILL_MAX; a++) begin
        available_next[k][a] = pool_write ? (pool_count >= POOL_COUNT_BITS'(a + k - 1)) : (pool_count >= POOL_COUNT_BITS'(a + k));
      end
      for (int t = 0; t < 2; t++) begin
        ready_next[t][k] = pool_write ? (pool_count <= POOL_COUNT_BITS'(POOL_RECORDS - 2 - t + k)) : (pool_count <= POOL_COUNT_BITS'(POOL_RECORDS - 1 - t + k));
      end
    end
  end

  // select by refill
  always_comb begin
    head_chosen = '0;
    head_row_next_chosen = '0;
    count_chosen = '0;
    available_chosen = '0;
    ready_chosen = '0;
    for (int k = 0; k <= REFILL_MAX; k++) begin
      head_chosen = head_chosen | ({POOL_INDEX_BITS{refill_one_hot[k]}} & head_next[k]);
      head_row_next_chosen = head_row_next_chosen | ({POOL_ROW_BITS{refill_one_hot[k]}} & head_row_next_next[k]);
      count_chosen = count_chosen | ({POOL_COUNT_BITS{refill_one_hot[k]}} & count_next[k]);
      available_chosen = available_chosen | ({REFILL_MAX{refill_one_hot[k]}} & available_next[k]);
      for (int t = 0; t < 2; t++) begin
        ready_chosen[t] = ready_chosen[t] | (refill_one_hot[k] & ready_next[t][k]);
      end
    end
  end

  // Ready rises while the pool has an entry for one more record beside the
  // records in it and the one taken at this edge, which is written at the
  // next. That take comes from the issue pins, so it selects last.
  always_ff @(posedge clk) begin
    if (main_reset) begin
      pool_head <= '0;
      pool_head_row_next <= POOL_ROW_BITS'(1);
      pool_count <= '0;
      pool_available <= '0;
      pool_ready <= 1'b0;
    end else begin
      pool_head <= head_chosen;
      pool_head_row_next <= head_row_next_chosen;
      pool_count <= count_chosen;
      pool_available <= available_chosen;
      pool_ready <= ready_chosen[pool_take];
    end
  end

  // queue tail and room

  logic [RETIRE_MAX:0][QUEUE_INDEX_BITS-1:0] tail_next;
  logic [RETIRE_MAX:0][QUEUE_COUNT_BITS-1:0] room_next;
  logic [RETIRE_MAX:0][RETIRE_MAX:1]         room_available_next;
  logic [QUEUE_INDEX_BITS-1:0]               tail_chosen;
  logic [QUEUE_COUNT_BITS-1:0]               room_chosen;
  logic [RETIRE_MAX:1]                       room_available_chosen;

  // candidates for retire 0 to 4
  // A record taken by the spine returns to the room one edge after the take,
  // to keep hit_out_ready off this path.
  always_comb begin
    for (int r = 0; r <= RETIRE_MAX; r++) begin
      tail_next[r] = queue_tail + QUEUE_INDEX_BITS'(r);
      room_next[r] = room + QUEUE_COUNT_BITS'(queue_taken) - QUEUE_COUNT_BITS'(r);
      for (int a = 1; a <= RETIRE_MAX; a++) begin
        room_available_next[r][a] = queue_taken ? (room >= QUEUE_COUNT_BITS'(a + r - 1)) : (room >= QUEUE_COUNT_BITS'(a + r));
      end
    end
  end

  // select by retire
  always_comb begin
    tail_chosen = '0;
    room_chosen = '0;
    room_available_chosen = '0;
    for (int r = 0; r <= RETIRE_MAX; r++) begin
      tail_chosen = tail_chosen | ({QUEUE_INDEX_BITS{retire_one_hot[r]}} & tail_next[r]);
      room_chosen = room_chosen | ({QUEUE_COUNT_BITS{retire_one_hot[r]}} & room_next[r]);
      room_available_chosen = room_available_chosen | ({RETIRE_MAX{retire_one_hot[r]}} & room_available_next[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (main_reset) begin
      queue_tail <= '0;
      room <= QUEUE_COUNT_BITS'(QUEUE_RECORDS);
      room_available <= '1;
    end else begin
      queue_tail <= tail_chosen;
      room <= room_chosen;
      room_available <= room_available_chosen;
    end
  end

endmodule
