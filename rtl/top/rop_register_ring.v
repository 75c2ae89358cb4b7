// Register ring of the top: ring node, crossing FIFO, core copy and status return.
module rop_register_ring (
  input  wire         ring_clk,
  input  wire         ring_rst_n,        // ring reset synchronized to ring_clk
  input  wire         core_rst_n_ring,   // core reset synchronized to ring_clk
  input  wire         ring_in_valid,
  input  wire [47:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [47:0]  ring_out_data,
  input  wire         clk,
  input  wire         rst_n,             // core reset synchronized to clk
  input  wire         ring_rst_n_core,   // ring reset synchronized to clk
  input  wire         test_mode,
  output wire [511:0] blend_words,
  output wire [15:0]  blend_pending,
  input  wire [15:0]  blend_sent,
  output wire [127:0] tile_base,
  output wire [63:0]  tile_pitch,
  output wire [7:0]   tile_format,
  output wire [127:0] tile_clear,
  output wire         configured,
  output wire         error_clear,
  input  wire         status_idle,
  input  wire         status_error,
  input  wire [15:0]  tiles_done
);

  // CROSSING RESETS
  // Either reset clears both ends of the FIFO, each end through its own
  // domain's copy of the other reset.
  wire write_rst_n;
  wire read_rst_n;

  assign write_rst_n = ring_rst_n & core_rst_n_ring;
  assign read_rst_n = rst_n & ring_rst_n_core;

  // RING NODE
  wire        push;
  wire [37:0] push_data;
  wire        full;
  wire        ring_idle;
  wire        ring_error;
  wire [15:0] ring_tiles_done;

  rop_ring_node u_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .write_rst_n      (write_rst_n),
    .test_mode        (test_mode),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .push             (push),
    .push_data        (push_data),
    .full             (full),
    .status_idle      (ring_idle),
    .status_error     (ring_error),
    .status_tiles_done(ring_tiles_done)
  );

  // CROSSING FIFO
  wire        entry_valid;
  wire [37:0] entry_data;
  wire        entry_pop;

  rop_async_fifo #(
    .WIDTH(38)
  ) u_fifo (
    .write_clk  (ring_clk),
    .write_rst_n(write_rst_n),
    .test_mode  (test_mode),
    .push       (push),
    .push_data  (push_data),
    .full       (full),
    .read_clk   (clk),
    .read_rst_n (read_rst_n),
    .read_valid (entry_valid),
    .read_data  (entry_data),
    .pop        (entry_pop)
  );

  // CORE COPY
  rop_core_registers u_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_rst_n   (read_rst_n),
    .test_mode    (test_mode),
    .entry_valid  (entry_valid),
    .entry_data   (entry_data),
    .entry_pop    (entry_pop),
    .blend_words  (blend_words),
    .blend_pending(blend_pending),
    .blend_sent   (blend_sent),
    .tile_base    (tile_base),
    .tile_pitch   (tile_pitch),
    .tile_format  (tile_format),
    .tile_clear   (tile_clear),
    .configured   (configured),
    .error_clear  (error_clear)
  );

  // STATUS RETURN
  rop_status_sync u_status (
    .clk            (clk),
    .rst_n          (rst_n),
    .status_idle    (status_idle),
    .status_error   (status_error),
    .tiles_done     (tiles_done),
    .ring_clk       (ring_clk),
    .ring_rst_n     (core_rst_n_ring),
    .ring_idle      (ring_idle),
    .ring_error     (ring_error),
    .ring_tiles_done(ring_tiles_done)
  );

endmodule
