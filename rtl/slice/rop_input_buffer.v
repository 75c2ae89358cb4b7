// Four-beat link input buffer, walked by every lane with its own read pointer.
module rop_input_buffer #(
  parameter LANES = 2
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               test_mode,
  input  wire               beat_valid,
  input  wire [156:0]       beat,           // {type, q_data[154:0]}
  input  wire [3*LANES-1:0] read_pointers,
  input  wire [LANES-1:0]   lane_advance,
  output wire [627:0]       entries,        // slot i at [157*i +: 157]
  output wire [2:0]         write_pointer,
  output wire [1:0]         tail_type,
  output wire [35:0]        tail_payload,
  output wire               credit,
  output wire               occupied
);

  // POINTERS

  reg  [2:0] write_slot;
  reg  [2:0] tail_slot;
  reg  [3:0] slot_full;
  reg        credit_pulse;

  // The oldest beat leaves once every lane has passed it or passes it now
  wire [LANES-1:0] lane_past;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : past
      assign lane_past[lane] = (read_pointers[3*lane +: 3] != tail_slot) | lane_advance[lane];
    end
  endgenerate

  wire freed = &lane_past;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      tail_slot <= 3'd0;
      credit_pulse <= 1'b0;
    end else begin
      if (beat_valid)
        write_slot <= write_slot + 3'd1;
      if (freed)
        tail_slot <= tail_slot + 3'd1;
      credit_pulse <= freed;
    end
  end

  // ENTRIES

  wire [151:0] control_fields;   // type and payload of slot i at [38*i +: 38]

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : entry
      wire write_here = beat_valid & (write_slot[1:0] == slot);
      wire entry_clock;
      reg  [156:0] data;

      rop_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_here),
        .test_enable(test_mode),
        .gclk       (entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= beat;
      end

      always @(posedge clk) begin
        if (!rst_n)
          slot_full[slot] <= 1'b0;
        else if (write_here)
          slot_full[slot] <= 1'b1;
        else if (freed & (tail_slot[1:0] == slot))
          slot_full[slot] <= 1'b0;
      end

      assign entries[157*slot +: 157] = data;
      assign control_fields[38*slot +: 38] = {data[156:155], data[35:0]};
    end
  endgenerate

  // OLDEST BEAT FOR TILE CONTROL

  wire [37:0] tail_fields = control_fields[38*tail_slot[1:0] +: 38];

  assign tail_type = tail_fields[37:36];
  assign tail_payload = tail_fields[35:0];

  assign write_pointer = write_slot;
  assign credit = credit_pulse;
  assign occupied = |slot_full;

endmodule
