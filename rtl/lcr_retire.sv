// Retire crossbar into the queue banks
module lcr_retire
  import lcr_pkg::*;
(
  input  logic [LANES-1:0][RECORD_BITS-1:0]       lane_record,
  input  logic [QUEUE_BANKS-1:0][LANES-1:0]       queue_select,
  output logic [QUEUE_BANKS-1:0][RECORD_BITS-1:0] queue_write_data
);

  // ray_id, node_ptr, tmax and hit_id
  localparam int FIELD_BITS = RECORD_BITS - 8;

  always_comb begin
    for (int b = 0; b < QUEUE_BANKS; b++) begin
      logic [FIELD_BITS-1:0] fields;

      // pick the retired lane of each bank
      fields = '0;
      for (int i = 0; i < LANES; i++) begin
        fields = fields | ({FIELD_BITS{queue_select[b][i]}} & {lane_record[i][127:104], lane_record[i][95:0]});
      end

      // build the hit record
      queue_write_data[b][127] = 1'b1;
      queue_write_data[b][126] = ~&fields[31:0];
      queue_write_data[b][125:120] = '0;
      queue_write_data[b][119:0] = fields;
    end
  end

endmodule
