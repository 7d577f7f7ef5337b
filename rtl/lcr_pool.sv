// Ray pool
module lcr_pool
  import lcr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   main_reset,
  input  logic                                   scan_en,

  // fresh rays from the spine
  input  logic                                   issue_in_valid,
  output logic                                   issue_in_ready,
  input  logic [RECORD_BITS-1:0]                 issue_in_record,

  // pointers from the prefix unit
  input  logic                                   pool_ready,
  output logic                                   pool_take,
  output logic                                   pool_write,
  input  logic [POOL_INDEX_BITS-1:0]             pool_head,
  input  logic [POOL_ROW_BITS-1:0]               pool_head_row_next,
  input  logic [REFILL_MAX:1]                    pool_available,
  input  logic [REFILL_MAX:1]                    refill,

  // records for the merge, oldest first
  output logic [REFILL_MAX-1:0][RECORD_BITS-1:0] pool_record
);

  logic                                      take;
  logic                                      idle;
  logic                                      issue_clk;
  logic [RECORD_BITS-1:0]                    issue_record;
  logic [POOL_INDEX_BITS-1:0]                write_pointer;
  logic [POOL_BANKS-1:0]                     write_enable;
  logic [POOL_BANKS-1:0]                     read_enable;
  logic [POOL_BANKS-1:0][POOL_ROW_BITS-1:0]  read_row;
  logic [POOL_BANKS-1:0][RECORD_BITS-1:0]    read_data;
  logic [REFILL_MAX-1:0][POOL_BANKS-1:0]     read_select;

  // issue handshake
  // The internal take leaves out main_reset, whose tree arrives late at the
  // gate enable. In reset it can only load the issue register, which is data,
  // since pool_write is reset.
  assign issue_in_ready = pool_ready & ~main_reset;
  assign take = issue_in_valid & pool_ready;
  assign idle = &issue_in_record[RECORD_BITS-1:RECORD_BITS-RAY_ID_BITS];

  // issue record register
  lcr_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_record <= issue_in_record;
  end

  // A record with the idle ray_id completes its transfer and is dropped.
  assign pool_take = take & ~idle;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      pool_write <= 1'b0;
    end else begin
      pool_write <= pool_take;
    end
  end

  // write pointer
  always_ff @(posedge clk) begin
    if (main_reset) begin
      write_pointer <= '0;
    end else if (pool_write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Bank b is read only when it holds one of the next available records, at
  // offset (b - head) mod 4. The row being written is then never read, since
  // the record written next lies at offset available.
  always_comb begin
    for (int b = 0; b < POOL_BANKS; b++) begin
      logic [1:0] offset;
      offset = 2'(b) - pool_head[1:0];
      write_enable[b] = pool_write & (write_pointer[1:0] == 2'(b));
      read_enable[b] = pool_available[32'(offset) + 1];
      read_row[b] = pool_head[POOL_INDEX_BITS-1:2];
      if (2'(b) < pool_head[1:0]) begin
        read_row[b] = pool_head_row_next;
      end
    end
  end

  // banks
  for (genvar b = 0; b < POOL_BANKS; b++) begin : g_bank
    lcr_pool_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable[b]),
      .read_row     (read_row[b]),
      .read_data    (read_data[b]),
      .write_enable (write_enable[b]),
      .write_row    (write_pointer[POOL_INDEX_BITS-1:2]),
      .write_data   (issue_record)
    );
  end

  // keep the rotation of the read, one-hot per slot to spread its fan-out
  always_ff @(posedge clk) begin
    for (int k = 0; k < REFILL_MAX; k++) begin
      for (int b = 0; b < POOL_BANKS; b++) begin
        if (main_reset) begin
          read_select[k][b] <= 1'b0;
        end else begin
          read_select[k][b] <= pool_head[1:0] + 2'(k) == 2'(b);
        end
      end
    end
  end

  // rotate read data into refill order, one gated register per slot
  for (genvar k = 0; k < REFILL_MAX; k++) begin : g_slot
    logic slot_clk;
    logic [RECORD_BITS-1:0] chosen;
    logic [RECORD_BITS-1:0] record;

    always_comb begin
      chosen = '0;
      for (int b = 0; b < POOL_BANKS; b++) begin
        chosen = chosen | ({RECORD_BITS{read_select[k][b]}} & read_data[b]);
      end
    end

    lcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (refill[k+1]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record <= chosen;
    end

    assign pool_record[k] = record;
  end

endmodule
