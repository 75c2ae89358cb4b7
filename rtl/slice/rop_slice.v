// Hardened slice partition: link input, blend lanes, two tile buffers and resolve.
module rop_slice #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  input  wire         q_valid,
  input  wire [159:0] q_data,
  output wire         q_credit,
  output wire         r_valid,
  output wire [63:0]  r_data,
  input  wire         r_ready,
  output wire         busy
);

  // Chains are stitched by the flow, and q_data[157:155] is reserved
  wire unused_inputs = ^{scan_en, scan_in, q_data[157:155]};

  assign scan_out = 4'd0;

  // INPUT BUFFER

  wire [627:0]       entries;
  wire [2:0]         write_pointer;
  wire [1:0]         tail_type;
  wire [35:0]        tail_payload;
  wire               input_occupied;
  wire [3*LANES-1:0] read_pointers;
  wire [LANES-1:0]   lane_advance;

  rop_input_buffer #(
    .LANES(LANES)
  ) u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .beat_valid   (q_valid),
    .beat         ({q_data[159:158], q_data[154:0]}),
    .read_pointers(read_pointers),
    .lane_advance (lane_advance),
    .entries      (entries),
    .write_pointer(write_pointer),
    .tail_type    (tail_type),
    .tail_payload (tail_payload),
    .credit       (q_credit),
    .occupied     (input_occupied)
  );

  // TILE CONTROL

  wire [LANES-1:0]   lane_at_control;
  wire [LANES-1:0]   lane_drained;
  wire               control_advance;
  wire               blend_buffer;
  wire [1:0]         valid_clear;
  wire               table_write;
  wire [3:0]         table_address;
  wire [31:0]        table_data;
  wire               resolve_start;
  wire               resolve_active;
  wire               resolve_buffer;
  wire [3:0]         formats;
  wire [63:0]        clear_colours;

  rop_tile_control #(
    .LANES(LANES)
  ) u_tile_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .lane_at_control(lane_at_control),
    .lane_drained   (lane_drained),
    .tail_type      (tail_type),
    .tail_payload   (tail_payload),
    .resolve_active (resolve_active),
    .resolve_buffer (resolve_buffer),
    .control_advance(control_advance),
    .blend_buffer   (blend_buffer),
    .valid_clear    (valid_clear),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data),
    .resolve_start  (resolve_start),
    .formats        (formats),
    .clear_colours  (clear_colours)
  );

  // BLEND STATES

  wire [471:0] blend_states;

  rop_blend_table u_blend_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write        (table_write),
    .write_address(table_address),
    .write_data   (table_data),
    .states       (blend_states)
  );

  // VALID BITS

  wire [511:0]       valid_bits;
  wire [LANES-1:0]   valid_set;
  wire [LANES-1:0]   valid_set_buffer;
  wire [7*LANES-1:0] valid_set_address;

  rop_valid_bits #(
    .LANES(LANES)
  ) u_valid_bits (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clear      (valid_clear),
    .set        (valid_set),
    .set_buffer (valid_set_buffer),
    .set_address(valid_set_address),
    .valid      (valid_bits)
  );

  // LANES

  wire [LANES-1:0]    lane_active;
  wire [2*LANES-1:0]  lane_ce;               // lane w, buffer b at bit 2w + b
  wire [2*LANES-1:0]  lane_we;
  wire [7*LANES-1:0]  lane_address;
  wire [64*LANES-1:0] lane_wdata;
  wire [255:0]        bank_rdata;            // bank 2b + w at [64*(2b+w) +: 64]

  genvar lane;
  genvar slot;
  genvar pixel;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      wire [595:0] lane_entries;

      // Each lane sees only its own word's coverage
      for (slot = 0; slot < 4; slot = slot + 1) begin : slots
        wire [7:0] word_coverage;

        for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : pixels
          assign word_coverage[2*pixel +: 2] = entries[157*slot+128+4*pixel+2*lane +: 2];
        end

        assign lane_entries[149*slot +: 149] = {entries[157*slot+144 +: 13], word_coverage,
                                                entries[157*slot +: 128]};
      end

      rop_lane u_lane (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .entries          (lane_entries),
        .write_pointer    (write_pointer),
        .control_advance  (control_advance),
        .read_pointer     (read_pointers[3*lane +: 3]),
        .advance          (lane_advance[lane]),
        .at_control       (lane_at_control[lane]),
        .drained          (lane_drained[lane]),
        .active           (lane_active[lane]),
        .blend_buffer     (blend_buffer),
        .valid_bits       ({valid_bits[128*(2+lane) +: 128], valid_bits[128*lane +: 128]}),
        .clear_colours    (clear_colours),
        .blend_states     (blend_states),
        .valid_set        (valid_set[lane]),
        .valid_set_buffer (valid_set_buffer[lane]),
        .valid_set_address(valid_set_address[7*lane +: 7]),
        .bank_ce          (lane_ce[2*lane +: 2]),
        .bank_we          (lane_we[2*lane +: 2]),
        .bank_address     (lane_address[7*lane +: 7]),
        .bank_wdata       (lane_wdata[64*lane +: 64]),
        .bank_rdata       ({bank_rdata[64*(2+lane) +: 64], bank_rdata[64*lane +: 64]})
      );
    end
  endgenerate

  // RESOLVE

  wire        resolve_read;
  wire [6:0]  resolve_address;
  wire        resolve_push;
  wire [63:0] resolve_data;
  wire        resolve_busy;
  wire        output_pop;

  rop_resolve u_resolve (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (resolve_start),
    .start_buffer (blend_buffer),
    .formats      (formats),
    .clear_colours(clear_colours),
    .valid_bits   (valid_bits),
    .bank_rdata   (bank_rdata),
    .pop          (output_pop),
    .active       (resolve_active),
    .buffer       (resolve_buffer),
    .read         (resolve_read),
    .address      (resolve_address),
    .push         (resolve_push),
    .push_data    (resolve_data),
    .pipeline_busy(resolve_busy)
  );

  rop_output_fifo u_output_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (resolve_push),
    .push_data(resolve_data),
    .r_ready  (r_ready),
    .r_valid  (r_valid),
    .r_data   (r_data),
    .pop      (output_pop)
  );

  // TILE BUFFER BANKS

  // The resolving buffer's banks belong to resolve, every other bank to its lane
  genvar buffer;
  generate
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : buffers
      wire resolve_owns = resolve_active & (resolve_buffer == buffer);

      for (lane = 0; lane < LANES; lane = lane + 1) begin : words
        wire bank_ce = resolve_owns ? resolve_read : lane_ce[2*lane+buffer];
        wire bank_we = ~resolve_owns & lane_we[2*lane+buffer];
        wire [6:0] bank_address = resolve_owns ? resolve_address : lane_address[7*lane +: 7];

        rop_bank u_bank (
          .clk  (clk),
          .ce   (bank_ce),
          .we   (bank_we),
          .addr (bank_address),
          .wdata(lane_wdata[64*lane +: 64]),
          .rdata(bank_rdata[64*(2*buffer+lane) +: 64])
        );
      end
    end
  endgenerate

  // BUSY

  assign busy = input_occupied | q_credit | (|lane_active) | resolve_busy | r_valid;

endmodule
