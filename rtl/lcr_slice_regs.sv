// Slice registers
module lcr_slice_regs
  import lcr_pkg::*;
(
  input  logic                         clk,
  input  logic                         main_reset,
  input  logic                         scan_en,
  input  logic [1:0]                   slice_id,

  // register bus from the ring station
  input  logic                         reg_write,
  input  logic [3:0]                   reg_address,
  input  logic [RING_BITS-1:0]         reg_write_data,
  output logic [RING_BITS-1:0]         reg_read_data,

  // control
  output logic                         refill_enable,
  output logic                         retire_enable,

  // occupancies and events
  input  logic [POOL_COUNT_BITS-1:0]   pool_count,
  input  logic [QUEUE_COUNT_BITS-1:0]  queue_count,
  input  logic                         step_taken,
  input  logic [LANE_COUNT_BITS-1:0]   drop_lanes,
  input  logic [REFILL_MAX:1]          refill,
  input  logic [RETIRE_MAX:1]          retire
);

  localparam logic [3:0] ADDRESS_CONTROL = 4'd0;
  localparam logic [3:0] ADDRESS_POOL_COUNT = 4'd1;
  localparam logic [3:0] ADDRESS_QUEUE_COUNT = 4'd2;
  localparam logic [3:0] ADDRESS_STEP_COUNT = 4'd3;
  localparam logic [3:0] ADDRESS_REFILL_COUNT = 4'd4;
  localparam logic [3:0] ADDRESS_RETIRE_COUNT = 4'd5;
  localparam logic [3:0] ADDRESS_DROP_COUNT = 4'd6;
  localparam logic [3:0] ADDRESS_SLICE = 4'd7;

  logic                 control_load;
  logic                 control_clk;
  logic [1:0]           control;
  logic [RING_BITS-1:0] step_count;
  logic [RING_BITS-1:0] refill_count;
  logic [RING_BITS-1:0] retire_count;
  logic [RING_BITS-1:0] drop_count;
  logic [2:0]           refill_lanes;
  logic [2:0]           retire_lanes;
  logic                 step_event;
  logic [2:0]           refill_event;
  logic [2:0]           retire_event;
  logic [LANE_COUNT_BITS-1:0] drop_event;

  // control register, gated on write
  // The reset loads through the gate's enable.
  assign control_load = main_reset | (reg_write & (reg_address == ADDRESS_CONTROL));

  lcr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (main_reset) begin
      control <= 2'b11;
    end else begin
      control <= reg_write_data[1:0];
    end
  end

  assign refill_enable = control[0];
  assign retire_enable = control[1];

  // lanes per step
  assign refill_lanes = 3'(refill[1]) + 3'(refill[2]) + 3'(refill[3]) + 3'(refill[4]);
  assign retire_lanes = 3'(retire[1]) + 3'(retire[2]) + 3'(retire[3]) + 3'(retire[4]);

  // Register the events beside the counters, because the prefix-sum
  // registers that give them sit across the datapath field.
  always_ff @(posedge clk) begin
    if (main_reset) begin
      step_event <= 1'b0;
      refill_event <= '0;
      retire_event <= '0;
      drop_event <= '0;
    end else begin
      step_event <= step_taken;
      refill_event <= refill_lanes;
      retire_event <= retire_lanes;
      drop_event <= drop_lanes;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (main_reset) begin
      step_count <= '0;
      refill_count <= '0;
      retire_count <= '0;
      drop_count <= '0;
    end else begin
      step_count <= step_count + RING_BITS'(step_event);
      refill_count <= refill_count + RING_BITS'(refill_event);
      retire_count <= retire_count + RING_BITS'(retire_event);
      drop_count <= drop_count + RING_BITS'(drop_event);
    end
  end

  // read mux
  always_comb begin
    case (reg_address)
      ADDRESS_CONTROL:      reg_read_data = RING_BITS'(control);
      ADDRESS_POOL_COUNT:   reg_read_data = RING_BITS'(pool_count);
      ADDRESS_QUEUE_COUNT:  reg_read_data = RING_BITS'(queue_count);
      ADDRESS_STEP_COUNT:   reg_read_data = step_count;
      ADDRESS_REFILL_COUNT: reg_read_data = refill_count;
      ADDRESS_RETIRE_COUNT: reg_read_data = retire_count;
      ADDRESS_DROP_COUNT:   reg_read_data = drop_count;
      ADDRESS_SLICE:        reg_read_data = RING_BITS'(slice_id);
      default:              reg_read_data = '0;
    endcase
  end

endmodule
