// Result queue
module lcr_queue
  import lcr_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        main_reset,
  input  logic                                        scan_en,

  // retire writes
  input  logic [QUEUE_BANKS-1:0]                      write_enable,
  input  logic [QUEUE_BANKS-1:0][QUEUE_ROW_BITS-1:0]  write_row,
  input  logic [QUEUE_BANKS-1:0][RECORD_BITS-1:0]     write_data,
  input  logic [RETIRE_MAX:1]                         retire,

  // hit records to the spine
  output logic                                        hit_out_valid,
  input  logic                                        hit_out_ready,
  output logic [RECORD_BITS-1:0]                      hit_out_record,

  // occupancy
  output logic                                        queue_taken,
  output logic [QUEUE_COUNT_BITS-1:0]                 queue_count
);

  logic [QUEUE_INDEX_BITS:0]                read_pointer;
  logic [QUEUE_INDEX_BITS:0]                write_pointer;
  logic [3:0][1:0]                          read_bank;
  logic [QUEUE_BANKS-1:0]                   read_enable;
  logic [QUEUE_BANKS-1:0][RECORD_BITS-1:0]  read_data;
  logic [RECORD_BITS-1:0]                   incoming;
  logic [QUEUE_COUNT_BITS-1:0]              written;
  logic                                     in_flight;
  logic [QUEUE_INDEX_BITS:0]                read_pointer_next;
  logic [QUEUE_INDEX_BITS:0]                taken_pointer;
  logic [QUEUE_INDEX_BITS:0]                taken_pointer_next;
  logic                                     read_now;
  logic                                     take;
  logic [1:0]                               held;
  logic                                     head_valid;
  logic                                     tail_valid;
  logic                                     head_load;
  logic                                     tail_load;
  logic                                     head_clk;
  logic                                     tail_clk;
  logic [RECORD_BITS-1:0]                   head_record;
  logic [RECORD_BITS-1:0]                   tail_record;

  // banks
  for (genvar b = 0; b < QUEUE_BANKS; b++) begin : g_bank
    lcr_queue_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable[b]),
      .read_row     (read_pointer[QUEUE_INDEX_BITS-1:2]),
      .read_data    (read_data[b]),
      .write_enable (write_enable[b]),
      .write_row    (write_row[b]),
      .write_data   (write_data[b])
    );
  end

  // records written at this edge
  assign written = QUEUE_COUNT_BITS'(retire[1]) + QUEUE_COUNT_BITS'(retire[2])
                 + QUEUE_COUNT_BITS'(retire[3]) + QUEUE_COUNT_BITS'(retire[4]);

  // Read one record a cycle while the output buffer will have room for it.
  // The write pointer counts records written and rises only at the write
  // edge, so a row is never read in the cycle of its write. The reader takes
  // the transfer without main_reset, whose tree arrives late. In reset this
  // can only move data and read a bank, and every control register that it
  // feeds is reset.
  assign take = head_valid & hit_out_ready;
  assign held = {1'b0, head_valid} + {1'b0, tail_valid};
  assign read_now = (write_pointer != read_pointer) & ({1'b0, held} + {2'b0, in_flight} <= {2'b0, take} + 3'd1);

  always_comb begin
    for (int b = 0; b < QUEUE_BANKS; b++) begin
      read_enable[b] = read_now & (read_pointer[1:0] == 2'(b));
    end
  end

  // Both outcomes of the read are formed ahead of read_now, which arrives late
  // from hit_out_ready.
  assign read_pointer_next = read_pointer + 1'b1;

  // reader pointers and count
  always_ff @(posedge clk) begin
    if (main_reset) begin
      read_pointer <= '0;
      read_bank <= '0;
      write_pointer <= '0;
      in_flight <= 1'b0;
    end else begin
      read_pointer <= read_now ? read_pointer_next : read_pointer;
      read_bank <= {4{read_pointer[1:0]}};
      write_pointer <= write_pointer + (QUEUE_INDEX_BITS+1)'(written);
      in_flight <= read_now;
    end
  end

  // A record leaves the queue when the spine takes it, so the count of
  // records in the queue holds the output buffer and the read in flight.
  assign taken_pointer_next = taken_pointer + 1'b1;
  assign queue_count = write_pointer - taken_pointer;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      queue_taken <= 1'b0;
      taken_pointer <= '0;
    end else begin
      queue_taken <= take;
      taken_pointer <= take ? taken_pointer_next : taken_pointer;
    end
  end

  // two-entry output buffer
  // Select the bank with one copy of the bank number for each quarter of
  // the record, to split the fan-out over the slice's height.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      incoming[quarter*32 +: 32] = read_data[read_bank[quarter]][quarter*32 +: 32];
    end
  end
  assign head_load = (~head_valid | take) & (tail_valid | in_flight);
  assign tail_load = in_flight & ((head_valid & ~tail_valid & ~take) | (tail_valid & take));

  always_ff @(posedge clk) begin
    if (main_reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~take) | tail_valid | in_flight;
      tail_valid <= (head_valid & ~take & (tail_valid | in_flight)) | (tail_valid & take & in_flight);
    end
  end

  lcr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  lcr_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= tail_valid ? tail_record : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail_record <= incoming;
  end

  // outputs, low and zero in reset
  assign hit_out_valid = head_valid & ~main_reset;
  assign hit_out_record = head_record & {RECORD_BITS{hit_out_valid}};

endmodule
