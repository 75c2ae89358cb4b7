// Core status carried into the ring clock domain.
module rop_status_sync (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        status_idle,
  input  wire        status_error,
  input  wire [15:0] tiles_done,
  input  wire        ring_clk,
  input  wire        ring_rst_n,         // core reset synchronized to ring_clk
  output wire        ring_idle,
  output wire        ring_error,
  output wire [15:0] ring_tiles_done
);

  // CORE SIDE
  // Each crossing bit leaves a flip-flop. The count crosses in Gray code,
  // which is safe because it steps by one at most once in 32 core cycles (a
  // tile has a write response for each of its 32 rows), so no more than one
  // bit is changing at any ring clock edge.
  reg        idle_level;
  reg        error_level;
  reg [15:0] done_gray;

  always @(posedge clk) begin
    if (!rst_n) begin
      idle_level <= 1'b1;
      error_level <= 1'b0;
      done_gray <= 16'd0;
    end else begin
      idle_level <= status_idle;
      error_level <= status_error;
      done_gray <= tiles_done ^ {1'b0, tiles_done[15:1]};
    end
  end

  // SYNCHRONIZERS
  // The synchronizers take the core reset in the ring domain, so the jump of
  // the Gray count to zero in a core reset is never sampled.
  wire [15:0] done_gray_sync;

  rop_sync #(
    .RESET_VALUE(1'b1)
  ) u_idle_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (idle_level),
    .q    (ring_idle)
  );

  rop_sync #(
    .RESET_VALUE(1'b0)
  ) u_error_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (error_level),
    .q    (ring_error)
  );

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_done_sync
      rop_sync #(
        .RESET_VALUE(1'b0)
      ) u_done_sync (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .d    (done_gray[i]),
        .q    (done_gray_sync[i])
      );
    end

    // GRAY TO BINARY
    assign ring_tiles_done[15] = done_gray_sync[15];

    for (i = 0; i < 15; i = i + 1) begin : g_done_binary
      assign ring_tiles_done[i] = ring_tiles_done[i+1] ^ done_gray_sync[i];
    end
  endgenerate

endmodule
