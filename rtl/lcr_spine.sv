// Spine: issue split, hit merge and ring master
module lcr_spine
  import lcr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          test_mode,

  // ray issue port
  input  logic                          issue_valid,
  input  logic [SLICES*RECORD_BITS-1:0] issue_data,
  output logic                          issue_ready,

  // hit return port
  output logic                          hit_valid,
  output logic [SLICES*RECORD_BITS-1:0] hit_data,
  input  logic                          hit_ready,

  // streams to and from the slices
  output logic [SLICES-1:0]             slice_issue_valid,
  input  logic [SLICES-1:0]             slice_issue_ready,
  output logic [SLICES*RECORD_BITS-1:0] slice_issue_record,
  input  logic [SLICES-1:0]             slice_hit_valid,
  output logic [SLICES-1:0]             slice_hit_ready,
  input  logic [SLICES*RECORD_BITS-1:0] slice_hit_record,

  // configuration ring
  input  logic [RING_BITS-1:0]          ring_in,
  output logic [RING_BITS-1:0]          ring_out,
  output logic [RING_BITS-1:0]          ring_to_slices,
  input  logic [RING_BITS-1:0]          ring_from_slices
);

  logic                          main_sync_n;
  logic                          ring_sync_n;
  logic                          main_delay;
  logic                          ring_delay;
  logic                          main_reset;
  logic                          ring_reset;

  logic                          word_valid;
  logic                          word_advance;
  logic [SLICES*RECORD_BITS-1:0] word;
  logic [SLICES-1:0]             slot_used;

  logic [SLICES-1:0]             stream_in_valid;
  logic [SLICES-1:0]             stream_ready;
  logic [SLICES-1:0]             stream_valid;
  logic [SLICES-1:0]             stream_take;
  logic [RECORD_BITS-1:0]        stream_record [SLICES];

  logic [SLICES-1:0]             return_valid;
  logic [SLICES-1:0]             return_take;
  logic [RECORD_BITS-1:0]        return_record [SLICES];

  logic [1:0]                    entry_valid;
  logic [1:0]                    entry_valid_next;
  logic                          write_index;
  logic                          read_index;
  logic                          read_index_next;
  logic                          hit_space;
  logic                          hit_push;
  logic                          hit_pop;
  logic [1:0]                    slot_select [SLICES];
  logic [SLICES*RECORD_BITS-1:0] return_word [2];

  // Synchronize the resets of the spine
  lcr_reset_sync u_main_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (main_sync_n)
  );

  lcr_reset_sync u_ring_sync (
    .clk          (ring_clk),
    .reset_n      (ring_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (ring_sync_n)
  );

  // Delay by two plain flops so that assertion is synchronous too
  always_ff @(posedge clk) begin
    main_delay <= ~main_sync_n;
    main_reset <= main_delay;
  end

  always_ff @(posedge ring_clk) begin
    ring_delay <= ~ring_sync_n;
    ring_reset <= ring_delay;
  end

  // Issue port buffer of whole words
  lcr_skid_buffer #(
    .WIDTH (SLICES*RECORD_BITS)
  ) u_issue_buffer (
    .clk       (clk),
    .reset     (main_reset),
    .in_valid  (issue_valid),
    .in_ready  (issue_ready),
    .in_data   (issue_data),
    .out_valid (word_valid),
    .out_ready (word_advance),
    .out_data  (word)
  );

  // Find the slots that carry a ray
  for (genvar k = 0; k < SLICES; k++) begin : g_slot
    assign slot_used[k] = ~&word[k*RECORD_BITS+RECORD_BITS-1 -: RAY_ID_BITS];
  end

  // Move the head word on once every slice it carries a ray for has room
  assign word_advance = word_valid && (&(~slot_used | stream_ready));
  assign stream_in_valid = {SLICES{word_advance}} & slot_used;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice

    // Per-slice issue stream
    lcr_skid_buffer #(
      .WIDTH (RECORD_BITS)
    ) u_stream_buffer (
      .clk       (clk),
      .reset     (main_reset),
      .in_valid  (stream_in_valid[k]),
      .in_ready  (stream_ready[k]),
      .in_data   (word[k*RECORD_BITS +: RECORD_BITS]),
      .out_valid (stream_valid[k]),
      .out_ready (stream_take[k]),
      .out_data  (stream_record[k])
    );

    // Per-slice hit stream
    logic                   hit_in_valid;
    logic                   hit_in_ready;
    logic [RECORD_BITS-1:0] hit_in_record;

    lcr_skid_buffer #(
      .WIDTH (RECORD_BITS)
    ) u_hit_buffer (
      .clk       (clk),
      .reset     (main_reset),
      .in_valid  (hit_in_valid),
      .in_ready  (hit_in_ready),
      .in_data   (hit_in_record),
      .out_valid (return_valid[k]),
      .out_ready (return_take[k]),
      .out_data  (return_record[k])
    );

    if (k % 2 == 1) begin : g_south

      // Station on the issue stream to a south slice
      lcr_skid_buffer #(
        .WIDTH (RECORD_BITS)
      ) u_issue_station (
        .clk       (clk),
        .reset     (main_reset),
        .in_valid  (stream_valid[k]),
        .in_ready  (stream_take[k]),
        .in_data   (stream_record[k]),
        .out_valid (slice_issue_valid[k]),
        .out_ready (slice_issue_ready[k]),
        .out_data  (slice_issue_record[k*RECORD_BITS +: RECORD_BITS])
      );

      // Station on the hit stream from a south slice
      lcr_skid_buffer #(
        .WIDTH (RECORD_BITS)
      ) u_hit_station (
        .clk       (clk),
        .reset     (main_reset),
        .in_valid  (slice_hit_valid[k]),
        .in_ready  (slice_hit_ready[k]),
        .in_data   (slice_hit_record[k*RECORD_BITS +: RECORD_BITS]),
        .out_valid (hit_in_valid),
        .out_ready (hit_in_ready),
        .out_data  (hit_in_record)
      );

    end else begin : g_north

      // Connect a north slice straight to its buffers
      assign slice_issue_valid[k] = stream_valid[k];
      assign stream_take[k] = slice_issue_ready[k];
      assign slice_issue_record[k*RECORD_BITS +: RECORD_BITS] = stream_record[k];

      assign hit_in_valid = slice_hit_valid[k];
      assign slice_hit_ready[k] = hit_in_ready;
      assign hit_in_record = slice_hit_record[k*RECORD_BITS +: RECORD_BITS];

    end
  end

  // Return words in two entries
  // hit_ready reaches only the pointers and flags, and each slot of
  // hit_data is an AND-OR of the two entries on registered one-hot
  // selects. The late hit_ready input therefore drives a few flops, not the
  // enables of the words.
  assign hit_space = !entry_valid[write_index];
  assign hit_push = hit_space && (|return_valid);
  assign hit_pop = hit_valid && hit_ready;
  assign return_take = {SLICES{hit_space}};

  always_comb begin
    entry_valid_next = entry_valid;
    if (hit_pop) begin
      entry_valid_next[read_index] = 1'b0;
    end
    if (hit_push) begin
      entry_valid_next[write_index] = 1'b1;
    end
  end

  assign read_index_next = read_index ^ hit_pop;

  // Clear the flags from the stage ahead of main_reset, so that hit_valid
  // and hit_data are low from the first reset cycle with no gate on the port.
  always_ff @(posedge clk) begin
    if (main_delay) begin
      entry_valid <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_index <= write_index ^ hit_push;
      read_index <= read_index_next;
      hit_valid <= entry_valid_next[read_index_next];
    end
  end

  // Select registers, one pair for each slot
  for (genvar k = 0; k < SLICES; k++) begin : g_return_select
    always_ff @(posedge clk) begin
      if (main_delay) begin
        slot_select[k] <= '0;
      end else begin
        slot_select[k][0] <= entry_valid_next[0] && !read_index_next;
        slot_select[k][1] <= entry_valid_next[1] && read_index_next;
      end
    end
  end

  // Return word entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_return_entry
    for (genvar k = 0; k < SLICES; k++) begin : g_slot
      always_ff @(posedge clk) begin
        if (hit_push && write_index == entry) begin
          return_word[entry][k*RECORD_BITS +: RECORD_BITS] <= return_valid[k] ? return_record[k] : '0;
        end
      end
    end
  end

  // Drive hit_data from the selected entry
  for (genvar k = 0; k < SLICES; k++) begin : g_return_slot
    assign hit_data[k*RECORD_BITS +: RECORD_BITS] =
      ({RECORD_BITS{slot_select[k][0]}} & return_word[0][k*RECORD_BITS +: RECORD_BITS]) |
      ({RECORD_BITS{slot_select[k][1]}} & return_word[1][k*RECORD_BITS +: RECORD_BITS]);
  end

  // Ring master registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_to_slices <= '0;
      ring_out <= '0;
    end else begin
      ring_to_slices <= ring_in;
      ring_out <= ring_from_slices;
    end
  end

endmodule
