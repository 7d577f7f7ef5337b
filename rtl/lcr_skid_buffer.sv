// Two-entry stream buffer
module lcr_skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             pop;
  logic             head_free;

  // Block both sides from the first cycle of reset
  assign in_ready = !tail_valid && !reset;
  assign out_valid = head_valid && !reset;
  assign out_data = head_data;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign head_free = !head_valid || pop;

  // Entry flags
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= tail_valid || push || !head_free;
      tail_valid <= (tail_valid && !pop) || (push && !head_free);
    end
  end

  // Head entry, refilled from the tail first to keep the order
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= tail_valid ? tail_data : in_data;
    end
  end

  // Tail entry
  // The tail loads whenever it is empty and the head is held, without
  // waiting for in_valid, so the late valid input drives only the flags.
  always_ff @(posedge clk) begin
    if (!tail_valid && !head_free) begin
      tail_data <= in_data;
    end
  end

endmodule
