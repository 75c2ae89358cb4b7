// Distributor: link credits, configuration beats, tile descriptors and the link beat bus.
module rop_distributor (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         configured,
  input  wire         head_valid,
  input  wire [1:0]   head_type,
  input  wire [7:0]   head_owner,
  input  wire [154:0] head_payload,
  output wire         head_pop,
  input  wire [511:0] blend_words,
  input  wire [15:0]  blend_pending,
  output wire [15:0]  blend_sent,
  input  wire [127:0] tile_base,
  input  wire [63:0]  tile_pitch,
  input  wire [7:0]   tile_format,
  input  wire [127:0] tile_clear,
  input  wire         queue_full,
  output wire         queue_push,
  output wire         queue_close,
  output wire         start_waiting,
  output wire [24:0]  start_base,     // address bits 31:7
  output wire [8:0]   start_pitch,    // pitch bits 15:7
  output wire [1:0]   start_format,
  input  wire [7:0]   credit_return,
  output wire [7:0]   link_send,
  output wire [156:0] link_beat,      // type and bits 154:0 of the link beat
  output wire         config_busy,
  output wire         credits_home
);

  localparam TYPE_QUAD   = 2'd0;
  localparam TYPE_START  = 2'd1;
  localparam TYPE_END    = 2'd2;
  localparam TYPE_CONFIG = 2'd3;

  reg  [23:0] credit_count;           // 3 bits a link
  reg  [7:0]  has_credit;
  reg         all_credit;

  reg         config_valid;
  reg  [3:0]  config_address;
  reg  [31:0] config_word;

  reg  [3:0]  pending_index;
  integer     index;

  wire        config_clk;

  // SEND DECISION
  wire head_quad = head_type == TYPE_QUAD;
  wire head_start = head_type == TYPE_START;
  wire head_end = head_type == TYPE_END;
  wire pending_any = |blend_pending;
  wire head_blocked = config_valid | pending_any | !configured;

  wire quad_go = head_valid & head_quad & (|(head_owner & has_credit));
  wire broadcast_go = head_valid & (head_end | head_start & !queue_full) & all_credit;
  wire config_send = config_valid & configured & all_credit;
  wire broadcast_send = config_send | !head_blocked & broadcast_go;
  wire [7:0] quad_send = {8{!head_blocked & head_valid & head_quad}} & head_owner & has_credit;

  assign head_pop = !head_blocked & (quad_go | broadcast_go);
  assign link_send = {8{broadcast_send}} | quad_send;
  assign queue_push = head_pop & head_start;
  assign queue_close = head_pop & head_end;
  assign start_waiting = head_valid & head_start;

  // CREDITS
  genvar link;
  wire [23:0] credit_count_next;
  wire [7:0]  has_credit_next;

  generate
    for (link = 0; link < 8; link = link + 1) begin : g_credit
      assign credit_count_next[3*link +: 3] = credit_count[3*link +: 3] + {2'b00, credit_return[link]} - {2'b00, link_send[link]};
      assign has_credit_next[link] = |credit_count_next[3*link +: 3];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= {8{3'd4}};
      has_credit <= 8'hff;
      all_credit <= 1'b1;
    end else begin
      credit_count <= credit_count_next;
      has_credit <= has_credit_next;
      all_credit <= &has_credit_next;
    end
  end

  assign credits_home = credit_count == {8{3'd4}};

  // CONFIGURATION BEAT
  // The pending bit is cleared at the edge that captures the word, so a
  // rewrite after the capture sets it again and is sent as a later beat. The
  // next word is captured at the edge that sends the present one.
  always @(*) begin
    pending_index = 4'd0;
    for (index = 15; index >= 0; index = index - 1) begin
      if (blend_pending[index])
        pending_index = index[3:0];
    end
  end

  wire config_load = pending_any & (!config_valid | config_send);

  assign blend_sent = {16{config_load}} & (16'd1 << pending_index);

  rop_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_load),
    .test_enable(test_mode),
    .gclk       (config_clk)
  );

  always @(posedge config_clk) begin
    config_address <= pending_index;
    config_word <= blend_words[32*pending_index +: 32];
  end

  always @(posedge clk) begin
    if (!rst_n)
      config_valid <= 1'b0;
    else
      config_valid <= config_load | config_valid & !config_send;
  end

  // Words that a refresh has loaded wait for it to be applied, and are no
  // work of the unit's until then
  assign config_busy = configured & (config_valid | pending_any);

  // TILE DESCRIPTOR OF A WAITING TILE START
  wire [1:0]  start_descriptor = head_payload[1:0];
  wire [31:0] start_clear = tile_clear[32*start_descriptor +: 32];

  assign start_format = tile_format[2*start_descriptor +: 2];
  assign start_base = tile_base[32*start_descriptor+7 +: 25];
  assign start_pitch = tile_pitch[16*start_descriptor+7 +: 9];

  // LINK BEAT
  wire select_config = config_valid;
  wire select_quad = !config_valid & head_quad;
  wire select_start = !config_valid & head_start;

  assign link_beat[156:155] = select_config ? TYPE_CONFIG : head_type;
  assign link_beat[154:36] = {119{select_quad}} & head_payload[154:36];
  assign link_beat[35:34] = {2{select_config}} & config_address[3:2] | {2{select_quad}} & head_payload[35:34];
  assign link_beat[33:32] = {2{select_config}} & config_address[1:0] | {2{select_quad}} & head_payload[33:32] | {2{select_start}} & start_format;
  assign link_beat[31:0] = {32{select_config}} & config_word | {32{select_quad}} & head_payload[31:0] | {32{select_start}} & start_clear;

endmodule
