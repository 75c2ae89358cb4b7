// Tile buffer ownership, tile contexts and execution of tile and configuration beats.
module rop_tile_control #(
  parameter LANES = 2
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_mode,
  input  wire [LANES-1:0] lane_at_control,
  input  wire [LANES-1:0] lane_drained,
  input  wire [1:0]       tail_type,
  input  wire [35:0]      tail_payload,
  input  wire             resolve_active,
  input  wire             resolve_buffer,
  output wire             control_advance,
  output wire             blend_buffer,
  output wire [1:0]       valid_clear,
  output wire             table_write,
  output wire [3:0]       table_address,
  output wire [31:0]      table_data,
  output wire             resolve_start,
  output wire [3:0]       formats,         // buffer b at [2*b +: 2]
  output wire [63:0]      clear_colours    // buffer b at [32*b +: 32]
);

  localparam [1:0] TILE_START = 2'd1;
  localparam [1:0] TILE_END = 2'd2;
  localparam [1:0] CONFIGURATION = 2'd3;

  reg blend_open;
  reg blend_select;

  // BEAT EXECUTION

  // Every lane stops at a control beat, so all of them waiting means it is the oldest beat
  wire ready = (&lane_at_control) & (&lane_drained);

  wire free_a = ~(blend_open & ~blend_select) & ~(resolve_active & ~resolve_buffer);
  wire free_b = ~(blend_open & blend_select) & ~(resolve_active & resolve_buffer);
  wire start_buffer = ~free_a;

  wire start_execute = ready & (tail_type == TILE_START) & (free_a | free_b);
  wire end_execute = ready & (tail_type == TILE_END) & ~resolve_active;
  wire configuration_execute = ready & (tail_type == CONFIGURATION);

  always @(posedge clk) begin
    if (!rst_n) begin
      blend_open <= 1'b0;
      blend_select <= 1'b0;
    end else if (start_execute) begin
      blend_open <= 1'b1;
      blend_select <= start_buffer;
    end else if (end_execute) begin
      blend_open <= 1'b0;
    end
  end

  // TILE CONTEXTS

  genvar buffer;
  generate
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : contexts
      wire        context_clock;
      reg  [1:0]  format;
      reg  [31:0] clear_colour;

      rop_clock_gate u_gate (
        .clk        (clk),
        .enable     (start_execute & (start_buffer == buffer)),
        .test_enable(test_mode),
        .gclk       (context_clock)
      );

      always @(posedge context_clock) begin
        format <= tail_payload[33:32];
        clear_colour <= tail_payload[31:0];
      end

      assign valid_clear[buffer] = start_execute & (start_buffer == buffer);
      assign formats[2*buffer +: 2] = format;
      assign clear_colours[32*buffer +: 32] = clear_colour;
    end
  endgenerate

  // OUTPUTS

  assign control_advance = start_execute | end_execute | configuration_execute;
  assign blend_buffer = blend_select;
  assign table_write = configuration_execute;
  assign table_address = tail_payload[35:32];
  assign table_data = tail_payload[31:0];
  assign resolve_start = end_execute;

endmodule
