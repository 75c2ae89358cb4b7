// Register ring node holding the architectural registers and refreshing the core copy.
module rop_ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        write_rst_n,        // ring and core reset both released
  input  wire        test_mode,
  input  wire        ring_in_valid,
  input  wire [47:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [47:0] ring_out_data,
  output wire        push,
  output wire [37:0] push_data,       // word address [37:32], data [31:0]
  input  wire        full,
  input  wire        status_idle,
  input  wire        status_error,
  input  wire [15:0] status_tiles_done
);

  // FLIT FIELDS
  wire        flit_write;
  wire        flit_acknowledge;
  wire [3:0]  flit_hop;
  wire [9:0]  flit_address;
  wire [31:0] flit_data;

  assign flit_write = ring_in_data[47];
  assign flit_acknowledge = ring_in_data[46];
  assign flit_hop = ring_in_data[45:42];
  assign flit_address = ring_in_data[41:32];
  assign flit_data = ring_in_data[31:0];

  // SERVE AND HOP
  // A node in reset serves nothing, so hop 0 wraps to 15 and the flit comes
  // back to its sender unacknowledged.
  wire serve;
  wire decrement;
  wire serve_write;

  assign serve = ring_in_valid & ~flit_acknowledge & (flit_hop == 4'd0) & ring_rst_n;
  assign decrement = ring_in_valid & ~flit_acknowledge & ~serve;
  assign serve_write = serve & flit_write;

  // REFRESH SEQUENCER
  // The refresh walks the word addresses and ends with a marker at the STATUS
  // address, which no write forwards. Host flits have priority: the refresh
  // takes only cycles in which no flit is served, since a read needs the read
  // mux and a write may need the FIFO. Each refresh word reads its register in
  // the cycle it is pushed, so the core copy ends with the latest value
  // whichever of the two entries goes first.
  reg        refresh_active;
  reg  [5:0] refresh_address;
  wire       refresh_skip;
  wire       refresh_slot;
  wire       refresh_advance;
  wire       refresh_push;

  assign refresh_skip = (refresh_address[4] & (refresh_address[1:0] == 2'b11)) | (refresh_address == 6'h20);
  assign refresh_slot = refresh_active & ~serve & write_rst_n;
  assign refresh_advance = refresh_slot & (refresh_skip | ~full);
  assign refresh_push = refresh_slot & ~refresh_skip & ~full;

  always @(posedge ring_clk) begin
    if (!write_rst_n) begin
      refresh_active <= 1'b1;
      refresh_address <= 6'd0;
    end else if (refresh_advance) begin
      refresh_active <= (refresh_address != 6'h21);
      refresh_address <= refresh_address + 6'd1;
    end
  end

  // ADDRESS DECODE
  wire [9:0] select_address;
  wire       file_range;
  wire       blend_range;
  wire       tile_range;
  wire       control_hit;
  wire       status_hit;

  assign select_address = serve ? flit_address : {4'd0, refresh_address};
  assign file_range = (select_address[9:5] == 5'd0);
  assign blend_range = file_range & ~select_address[4];
  assign tile_range = file_range & select_address[4];
  assign control_hit = (select_address == 10'h020);
  assign status_hit = (select_address == 10'h021);

  // BLEND STATES
  wire [1023:0] register_file;       // word address a at [32*a +: 32]

  genvar s;
  genvar d;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_blend
      localparam [3:0] CONTROL_INDEX = 2 * s;
      localparam [3:0] CONSTANT_INDEX = 2 * s + 1;

      wire [26:0] control;
      wire [31:0] constant;

      rop_ring_register #(
        .WIDTH      (27),
        .RESET_VALUE(27'h3C00101)
      ) u_control (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .test_mode(test_mode),
        .load     (serve_write & blend_range & (select_address[3:0] == CONTROL_INDEX)),
        .d        (flit_data[26:0]),
        .q        (control)
      );

      rop_ring_register #(
        .WIDTH      (32),
        .RESET_VALUE(32'd0)
      ) u_constant (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .test_mode(test_mode),
        .load     (serve_write & blend_range & (select_address[3:0] == CONSTANT_INDEX)),
        .d        (flit_data),
        .q        (constant)
      );

      assign register_file[64*s +: 32] = {5'd0, control};
      assign register_file[64*s+32 +: 32] = constant;
    end

    // TILE DESCRIPTORS
    for (d = 0; d < 4; d = d + 1) begin : g_tile
      localparam [1:0] TILE_INDEX = d;

      wire        tile_hit;
      wire [24:0] base;
      wire [10:0] pitch_format;
      wire [31:0] clear;

      assign tile_hit = serve_write & tile_range & (select_address[3:2] == TILE_INDEX);

      rop_ring_register #(
        .WIDTH      (25),
        .RESET_VALUE(25'd0)
      ) u_base (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .test_mode(test_mode),
        .load     (tile_hit & (select_address[1:0] == 2'd0)),
        .d        (flit_data[31:7]),
        .q        (base)
      );

      rop_ring_register #(
        .WIDTH      (11),
        .RESET_VALUE(11'd0)
      ) u_pitch (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .test_mode(test_mode),
        .load     (tile_hit & (select_address[1:0] == 2'd1)),
        .d        (flit_data[17:7]),
        .q        (pitch_format)
      );

      rop_ring_register #(
        .WIDTH      (32),
        .RESET_VALUE(32'd0)
      ) u_clear (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .test_mode(test_mode),
        .load     (tile_hit & (select_address[1:0] == 2'd2)),
        .d        (flit_data),
        .q        (clear)
      );

      assign register_file[512+128*d +: 32] = {base, 7'd0};
      assign register_file[544+128*d +: 32] = {14'd0, pitch_format, 7'd0};
      assign register_file[576+128*d +: 32] = clear;
      assign register_file[608+128*d +: 32] = 32'd0;
    end
  endgenerate

  // READ MUX
  wire [31:0] status_value;
  wire [31:0] file_value;
  wire [31:0] read_value;

  assign status_value = {status_tiles_done, 14'd0, status_error, status_idle};
  assign file_value = register_file[{select_address[4:0], 5'd0} +: 32];
  assign read_value = file_range ? file_value : (status_hit ? status_value : 32'd0);

  // CROSSING FIFO PUSH
  // Only words that the core copy holds are forwarded, and CONTROL only when
  // it clears the error. A host write does not look at full: the core side
  // takes an entry within four core cycles and its read pointer is back within
  // three ring cycles, so at one write per ring cycle at most three entries
  // are seen in use.
  wire forwarded;
  wire host_push;

  assign forwarded = blend_range | (tile_range & (select_address[1:0] != 2'b11)) | (control_hit & flit_data[0]);
  assign host_push = serve_write & forwarded & write_rst_n;
  assign push = host_push | refresh_push;
  assign push_data = {select_address[5:0], serve ? flit_data : read_value};

  // PASS-THROUGH STAGE
  // No reset, so flits keep moving while the node is in reset
  wire        out_acknowledge;
  wire [3:0]  out_hop;
  wire [31:0] out_payload;
  reg         out_valid;
  reg  [47:0] out_data;

  assign out_acknowledge = flit_acknowledge | serve;
  assign out_hop = decrement ? flit_hop - 4'd1 : flit_hop;
  assign out_payload = (serve & ~flit_write) ? read_value : flit_data;

  always @(posedge ring_clk) begin
    out_valid <= ring_in_valid;
    out_data <= {flit_write, out_acknowledge, out_hop, flit_address, out_payload};
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

endmodule
