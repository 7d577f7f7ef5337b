// Configuration ring station
module lcr_ring_station
  import lcr_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_reset,
  input  logic                 main_reset_ring,
  input  logic                 clk,
  input  logic                 main_reset,
  input  logic                 ring_reset_main,
  input  logic [1:0]           slice_id,
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,
  output logic                 reg_write,
  output logic [3:0]           reg_address,
  output logic [RING_BITS-1:0] reg_write_data,
  input  logic [RING_BITS-1:0] reg_read_data
);

  // header fields
  localparam int START_BIT = 15;
  localparam int ACK_BIT = 7;
  localparam int BUSY_BIT = 6;
  localparam int ABORT_BIT = 5;
  localparam int DATA_BIT = 4;

  // header operations
  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_FETCH = 2'b11;

  // ring side
  logic                 following_header;
  logic                 write_armed;
  logic                 fetch_armed;
  logic                 req;
  logic                 ack_sync;
  logic                 in_flight;
  logic                 abort;
  logic                 read_valid;
  logic [RING_BITS-1:0] read_buffer;
  logic                 held_read;
  logic [3:0]           held_address;
  logic [RING_BITS-1:0] held_write_data;

  // clk side
  logic                 req_sync;
  logic                 ack;
  logic [RING_BITS-1:0] read_hold;

  logic                 is_header;
  logic [1:0]           op;
  logic                 addressed;
  logic                 station_reset;
  logic                 take_write;
  logic                 take_read;
  logic                 give_read;
  logic                 busy;
  logic                 launch_write;
  logic                 complete;
  logic                 write_done;
  logic                 free;
  logic [RING_BITS-1:0] header_word;
  logic [RING_BITS-1:0] next_word;
  logic                 serve;

  // Decode the word on the ring
  assign is_header = ring_in[START_BIT] && !following_header;
  assign op = ring_in[14:13];
  assign addressed = is_header && (ring_in[12:11] == slice_id);
  assign station_reset = ring_reset || main_reset_ring;

  // Decide on a command to this slice. A write sends its request with its
  // data word, one ring cycle after its header, so the station takes the
  // next command on the edge at which a write completes; after a read it
  // waits for the edge after completion. Either way a command whose header
  // comes four ring cycles after the last taken one is served.
  assign write_done = complete && !held_read;
  assign free = !in_flight || write_done;
  assign take_write = addressed && (op == OP_WRITE) && free && !station_reset;
  assign take_read = addressed && (op == OP_READ) && free && !station_reset;
  assign give_read = addressed && (op == OP_FETCH) && free && !station_reset && read_valid;
  assign busy = (op != OP_NONE) && (!free || main_reset_ring);

  // Start a write once its data word arrives
  assign launch_write = write_armed && !station_reset;

  // Complete once the acknowledge is back. A write still waiting for its
  // data word has not been sent, so it is excluded.
  assign complete = in_flight && !write_armed && (ack_sync == req) && !station_reset;

  // Build the outgoing word
  always_comb begin
    header_word = ring_in;
    header_word[ACK_BIT] = 1'b1;
    header_word[BUSY_BIT] = busy;
    header_word[ABORT_BIT] = abort;
    header_word[DATA_BIT] = give_read;
  end

  always_comb begin
    if (addressed) begin
      next_word = header_word;
    end else if (fetch_armed) begin
      next_word = read_buffer;
    end else begin
      next_word = ring_in;
    end
  end

  // Ring register and framing
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out <= '0;
      following_header <= 1'b0;
      write_armed <= 1'b0;
      fetch_armed <= 1'b0;
    end else begin
      ring_out <= next_word;
      following_header <= is_header;
      write_armed <= take_write;
      fetch_armed <= give_read;
    end
  end

  // Request toggle, which follows the acknowledge while either side is in reset
  always_ff @(posedge ring_clk) begin
    if (station_reset) begin
      req <= ack_sync;
    end else if (take_read || launch_write) begin
      req <= ~req;
    end
  end

  // Access in flight
  always_ff @(posedge ring_clk) begin
    if (station_reset) begin
      in_flight <= 1'b0;
    end else if (take_read || take_write) begin
      in_flight <= 1'b1;
    end else if (complete) begin
      in_flight <= 1'b0;
    end
  end

  // Record an access cut off by the main reset
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      abort <= 1'b0;
    end else if (main_reset_ring && in_flight) begin
      abort <= 1'b1;
    end else if (addressed) begin
      abort <= 1'b0;
    end
  end

  // Read buffer
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      read_valid <= 1'b0;
    end else if (take_read) begin
      read_valid <= 1'b0;
    end else if (complete && held_read) begin
      read_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      read_buffer <= '0;
    end else if (complete && held_read) begin
      read_buffer <= read_hold;
    end
  end

  // Hold the access stable while it is in flight
  always_ff @(posedge ring_clk) begin
    if (take_read || take_write) begin
      held_read <= (op == OP_READ);
      held_address <= ring_in[3:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch_write) begin
      held_write_data <= ring_in;
    end
  end

  // Cross the request and the acknowledge
  lcr_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  lcr_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Serve a new request on the clk side
  assign serve = (req_sync != ack) && !main_reset && !ring_reset_main;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      ack <= 1'b0;
    end else if (serve) begin
      ack <= req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (serve && held_read) begin
      read_hold <= reg_read_data;
    end
  end

  // Drive the register port
  assign reg_write = serve && !held_read;
  assign reg_address = held_address;
  assign reg_write_data = held_write_data;

endmodule
