// Fragment input stage with a two-entry skid buffer at the pins and the owner decode.
module rop_fragment_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         configured,
  input  wire         frag_valid,
  output wire         frag_ready,
  input  wire [159:0] frag_data,
  input  wire         head_pop,
  output reg          head_valid,
  output reg  [1:0]   head_type,
  output reg  [7:0]   head_owner,     // one-hot slice index
  output reg  [154:0] head_payload,
  output wire         holding
);

  localparam TYPE_RESERVED = 2'd3;

  // Bits 157:155 are reserved in every beat
  wire unused_reserved = ^frag_data[157:155];

  reg          skid_valid;
  reg          ready_flag;
  reg  [1:0]   skid_type;
  reg  [154:0] skid_payload;

  wire         head_clk;
  wire         skid_clk;

  // ACCEPT
  wire accept = frag_valid & frag_ready;
  wire incoming = accept & (frag_data[159:158] != TYPE_RESERVED);
  wire head_free = !head_valid | head_pop;
  wire skid_next = !head_free & (skid_valid | incoming);

  // NEXT HEAD AND OWNER DECODE
  wire [1:0]   source_type = skid_valid ? skid_type : frag_data[159:158];
  wire [154:0] source_payload = skid_valid ? skid_payload : frag_data[154:0];
  wire [2:0]   source_owner = source_payload[146:144] ^ {source_payload[148], source_payload[149], source_payload[150]};

  // ENTRY GATES
  wire head_load = head_free & (skid_valid | accept);
  wire skid_load = accept & head_valid;

  rop_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(test_mode),
    .gclk       (head_clk)
  );

  rop_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(test_mode),
    .gclk       (skid_clk)
  );

  // ENTRIES
  always @(posedge head_clk) begin
    head_type <= source_type;
    head_owner <= 8'd1 << source_owner;
    head_payload <= source_payload;
  end

  always @(posedge skid_clk) begin
    skid_type <= frag_data[159:158];
    skid_payload <= frag_data[154:0];
  end

  // VALID BITS AND READY
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_flag <= 1'b0;
    end else begin
      head_valid <= !head_free | skid_valid | incoming;
      skid_valid <= skid_next;
      ready_flag <= configured & !skid_next;
    end
  end

  // The synchronizer's output falls as soon as rst_n is asserted, so no beat
  // is taken at the first clk edge of a reset, nor before the first one.
  assign frag_ready = ready_flag & rst_n;

  assign holding = head_valid | skid_valid;

endmodule
