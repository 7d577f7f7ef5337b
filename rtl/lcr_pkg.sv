// Dodger-LCR shared parameters
package lcr_pkg;

  // sizing
  parameter int LANES = 16;
  parameter int SLICES = 4;
  parameter int LANE_BITS = $clog2(LANES);
  parameter int LANE_COUNT_BITS = $clog2(LANES + 1);

  // records
  parameter int RECORD_BITS = 128;
  parameter int STATUS_BITS = 2;
  parameter int RAY_ID_BITS = 24;

  // lane status codes
  parameter logic [1:0] STATUS_EMPTY = 2'b00;
  parameter logic [1:0] STATUS_ACTIVE = 2'b01;
  parameter logic [1:0] STATUS_DONE = 2'b10;
  parameter logic [1:0] STATUS_DROP = 2'b11;

  // refill and retire per step
  parameter int REFILL_MAX = 4;
  parameter int RETIRE_MAX = 4;

  // ray pool: four banks of 128 records
  parameter int POOL_BANKS = 4;
  parameter int POOL_ROWS = 128;
  parameter int POOL_RECORDS = POOL_BANKS * POOL_ROWS;
  parameter int POOL_ROW_BITS = $clog2(POOL_ROWS);
  parameter int POOL_INDEX_BITS = $clog2(POOL_RECORDS);
  parameter int POOL_COUNT_BITS = $clog2(POOL_RECORDS + 1);

  // result queue: four banks of 64 hit records
  parameter int QUEUE_BANKS = 4;
  parameter int QUEUE_ROWS = 64;
  parameter int QUEUE_RECORDS = QUEUE_BANKS * QUEUE_ROWS;
  parameter int QUEUE_ROW_BITS = $clog2(QUEUE_ROWS);
  parameter int QUEUE_INDEX_BITS = $clog2(QUEUE_RECORDS);
  parameter int QUEUE_COUNT_BITS = $clog2(QUEUE_RECORDS + 1);

  // configuration ring
  parameter int RING_BITS = 16;

  // scan chains
  parameter int SLICE_CLK_CHAINS = 16;
  parameter int SLICE_SCAN_CHAINS = SLICE_CLK_CHAINS + 1;
  parameter int TOP_OWN_SCAN_CHAINS = 5;
  parameter int TOP_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

endpackage
