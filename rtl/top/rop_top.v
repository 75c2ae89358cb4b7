// Velar-ROP top: fragment input, distributor, eight slices, write-out and the register ring.
module rop_top (
  input  wire         clk,
  input  wire         ring_clk,
  input  wire         rst_n,
  input  wire         ring_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         frag_valid,
  output wire         frag_ready,
  input  wire [159:0] frag_data,
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [31:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [127:0] axi_wdata,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [1:0]   axi_bresp,
  input  wire         ring_in_valid,
  input  wire [47:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [47:0]  ring_out_data,
  input  wire [35:0]  scan_in,
  output wire [35:0]  scan_out
);

  // RESETS
  wire          core_rst_n;           // core reset in clk
  wire          core_rst_n_ring;      // core reset in ring_clk
  wire          ring_rst_n_ring;      // ring reset in ring_clk
  wire          ring_rst_n_core;      // ring reset in clk

  // REGISTER RING
  wire [511:0]  blend_words;
  wire [15:0]   blend_pending;
  wire [15:0]   blend_sent;
  wire [127:0]  tile_base;
  wire [63:0]   tile_pitch;
  wire [7:0]    tile_format;
  wire [127:0]  tile_clear;
  wire          configured;
  wire          error_clear;
  reg           status_idle;
  wire          status_error;
  wire [15:0]   tiles_done;

  // FRAGMENT INPUT AND DISTRIBUTOR
  wire          head_valid;
  wire [1:0]    head_type;
  wire [7:0]    head_owner;
  wire [154:0]  head_payload;
  wire          head_pop;
  wire          input_holding;
  wire          config_busy;
  wire          credits_home;
  wire [7:0]    link_send;
  wire [156:0]  link_beat;

  // DESCRIPTOR QUEUE
  wire          start_waiting;
  wire [24:0]   start_base;
  wire [8:0]    start_pitch;
  wire [1:0]    start_format;
  wire          queue_push;
  wire          queue_close;
  wire          queue_full;
  wire          queue_empty;
  wire [2:0]    push_pointer;
  wire [1:0]    free_index;
  wire [3:0]    closed;
  wire [99:0]   entry_base;
  wire [35:0]   entry_pitch;
  wire [7:0]    entry_format;

  // LINKS AND SLICES
  wire [7:0]    q_valid;
  wire [1279:0] q_data;               // slice s at [160*s +: 160]
  wire [7:0]    q_credit;
  wire [7:0]    credit_return;
  wire [7:0]    slice_rst_n;
  wire [7:0]    slice_clk;
  wire [7:0]    gate_enable;
  wire [7:0]    busy;
  wire [7:0]    r_valid;
  wire [511:0]  r_data;               // slice s at [64*s +: 64]
  wire [7:0]    r_ready;

  // WRITE-OUT
  wire [7:0]    fifo_pop;
  wire [511:0]  fifo_data;
  wire [7:0]    fifo_nonempty;
  wire          address_ready;
  wire          burst_done;
  wire          tile_free;
  wire          beat_valid;
  wire [127:0]  beat_data;
  wire          beat_last;
  wire          beat_ready;
  wire          write_idle;

  rop_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  rop_reset_sync u_core_reset_sync_ring (
    .clk      (ring_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_ring)
  );

  rop_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n_ring)
  );

  rop_reset_sync u_ring_reset_sync_core (
    .clk      (clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n_core)
  );

  // REGISTER RING NODE AND CORE COPY
  rop_register_ring u_register_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_ring),
    .core_rst_n_ring(core_rst_n_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_rst_n_core(ring_rst_n_core),
    .test_mode      (test_mode),
    .blend_words    (blend_words),
    .blend_pending  (blend_pending),
    .blend_sent     (blend_sent),
    .tile_base      (tile_base),
    .tile_pitch     (tile_pitch),
    .tile_format    (tile_format),
    .tile_clear     (tile_clear),
    .configured     (configured),
    .error_clear    (error_clear),
    .status_idle    (status_idle),
    .status_error   (status_error),
    .tiles_done     (tiles_done)
  );

  // FRAGMENT INPUT
  rop_fragment_input u_fragment_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .configured  (configured),
    .frag_valid  (frag_valid),
    .frag_ready  (frag_ready),
    .frag_data   (frag_data),
    .head_pop    (head_pop),
    .head_valid  (head_valid),
    .head_type   (head_type),
    .head_owner  (head_owner),
    .head_payload(head_payload),
    .holding     (input_holding)
  );

  // DISTRIBUTOR
  rop_distributor u_distributor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .configured   (configured),
    .head_valid   (head_valid),
    .head_type    (head_type),
    .head_owner   (head_owner),
    .head_payload (head_payload),
    .head_pop     (head_pop),
    .blend_words  (blend_words),
    .blend_pending(blend_pending),
    .blend_sent   (blend_sent),
    .tile_base    (tile_base),
    .tile_pitch   (tile_pitch),
    .tile_format  (tile_format),
    .tile_clear   (tile_clear),
    .queue_full   (queue_full),
    .queue_push   (queue_push),
    .queue_close  (queue_close),
    .start_waiting(start_waiting),
    .start_base   (start_base),
    .start_pitch  (start_pitch),
    .start_format (start_format),
    .credit_return(credit_return),
    .link_send    (link_send),
    .link_beat    (link_beat),
    .config_busy  (config_busy),
    .credits_home (credits_home)
  );

  // DESCRIPTOR QUEUE
  rop_descriptor_queue u_descriptor_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .start_waiting(start_waiting),
    .start_base   (start_base),
    .start_pitch  (start_pitch),
    .start_format (start_format),
    .push         (queue_push),
    .close        (queue_close),
    .free         (tile_free),
    .full         (queue_full),
    .empty        (queue_empty),
    .push_pointer (push_pointer),
    .free_index   (free_index),
    .closed       (closed),
    .entry_base   (entry_base),
    .entry_pitch  (entry_pitch),
    .entry_format (entry_format)
  );

  // SLICE 0
  rop_link_stage u_link0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .send         (link_send[0]),
    .beat         (link_beat),
    .q_valid      (q_valid[0]),
    .q_data       (q_data[159:0]),
    .q_credit     (q_credit[0]),
    .busy         (busy[0]),
    .slice_rst_n  (slice_rst_n[0]),
    .credit_return(credit_return[0]),
    .gate_enable  (gate_enable[0])
  );

  rop_clock_gate u_slice_gate0 (
    .clk        (clk),
    .enable     (gate_enable[0]),
    .test_enable(test_mode),
    .gclk       (slice_clk[0])
  );

  rop_slice u_slice0 (
    .clk      (slice_clk[0]),
    .rst_n    (slice_rst_n[0]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:0]),
    .scan_out (scan_out[3:0]),
    .q_valid  (q_valid[0]),
    .q_data   (q_data[159:0]),
    .q_credit (q_credit[0]),
    .r_valid  (r_valid[0]),
    .r_data   (r_data[63:0]),
    .r_ready  (r_ready[0]),
    .busy     (busy[0])
  );

  rop_receive_fifo u_receive0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .r_valid  (r_valid[0]),
    .r_data   (r_data[63:0]),
    .r_ready  (r_ready[0]),
    .pop      (fifo_pop[0]),
    .head_data(fifo_data[63:0]),
    .nonempty (fifo_nonempty[0])
  );

  // SLICE 1
  rop_link_stage u_link1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .send         (link_send[1]),
    .beat         (link_beat),
    .q_valid      (q_valid[1]),
    .q_data       (q_data[319:160]),
    .q_credit     (q_credit[1]),
    .busy         (busy[1]),
    .slice_rst_n  (slice_rst_n[1]),
    .credit_return(credit_return[1]),
    .gate_enable  (gate_enable[1])
  );

  rop_clock_gate u_slice_gate1 (
    .clk        (clk),
    .enable     (gate_enable[1]),
    .test_enable(test_mode),
    .gclk       (slice_clk[1])
  );

  rop_slice u_slice1 (
    .clk      (slice_clk[1]),
    .rst_n    (slice_rst_n[1]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:4]),
    .scan_out (scan_out[7:4]),
    .q_valid  (q_valid[1]),
    .q_data   (q_data[319:160]),
    .q_credit (q_credit[1]),
    .r_valid  (r_valid[1]),
    .r_data   (r_data[127:64]),
    .r_ready  (r_ready[1]),
    .busy     (busy[1])
  );

  rop_receive_fifo u_receive1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .r_valid  (r_valid[1]),
    .r_data   (r_data[127:64]),
    .r_ready  (r_ready[1]),
    .pop      (fifo_pop[1]),
    .head_data(fifo_data[127:64]),
    .nonempty (fifo_nonempty[1])
  );

  // SLICE 2
  rop_link_stage u_link2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .send         (link_send[2]),
    .beat         (link_beat),
    .q_valid      (q_valid[2]),
    .q_data       (q_data[479:320]),
    .q_credit     (q_credit[2]),
    .busy         (busy[2]),
    .slice_rst_n  (slice_rst_n[2]),
    .credit_return(credit_return[2]),
    .gate_enable  (gate_enable[2])
  );

  rop_clock_gate u_slice_gate2 (
    .clk        (clk),
    .enable     (gate_enable[2]),
    .test_enable(test_mode),
    .gclk       (slice_clk[2])
  );

  rop_slice u_slice2 (
    .clk      (slice_clk[2]),
    .rst_n    (slice_rst_n[2]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[11:8]),
    .scan_out (scan_out[11:8]),
    .q_valid  (q_valid[2]),
    .q_data   (q_data[479:320]),
    .q_credit (q_credit[2]),
    .r_valid  (r_valid[2]),
    .r_data   (r_data[191:128]),
    .r_ready  (r_ready[2]),
    .busy     (busy[2])
  );

  rop_receive_fifo u_receive2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .r_valid  (r_valid[2]),
    .r_data   (r_data[191:128]),
    .r_ready  (r_ready[2]),
    .pop      (fifo_pop[2]),
    .head_data(fifo_data[191:128]),
    .nonempty (fifo_nonempty[2])
  );

  // SLICE 3
  rop_link_stage u_link3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .send         (link_send[3]),
    .beat         (link_beat),
    .q_valid      (q_valid[3]),
    .q_data       (q_data[639:480]),
    .q_credit     (q_credit[3]),
    .busy         (busy[3]),
    .slice_rst_n  (slice_rst_n[3]),
    .credit_return(credit_return[3]),
    .gate_enable  (gate_enable[3])
  );

  rop_clock_gate u_slice_gate3 (
    .clk        (clk),
    .enable     (gate_enable[3]),
    .test_enable(test_mode),
    .gclk       (slice_clk[3])
  );

  rop_slice u_slice3 (
    .clk      (slice_clk[3]),
    .rst_n    (slice_rst_n[3]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[15:12]),
    .scan_out (scan_out[15:12]),
    .q_valid  (q_valid[3]),
    .q_data   (q_data[639:480]),
    .q_credit (q_credit[3]),
    .r_valid  (r_valid[3]),
    .r_data   (r_data[255:192]),
    .r_ready  (r_ready[3]),
    .busy     (busy[3])
  );

  rop_receive_fifo u_receive3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .r_valid  (r_valid[3]),
    .r_data   (r_data[255:192]),
    .r_ready  (r_ready[3]),
    .pop      (fifo_pop[3]),
    .head_data(fifo_data[255:192]),
    .nonempty (fifo_nonempty[3])
  );

  // SLICE 4
  rop_link_stage u_link4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .send         (link_send[4]),
    .beat         (link_beat),
    .q_valid      (q_valid[4]),
    .q_data       (q_data[799:640]),
    .q_credit     (q_credit[4]),
    .busy         (busy[4]),
    .slice_rst_n  (slice_rst_n[4]),
    .credit_return(credit_return[4]),
    .gate_enable  (gate_enable[4])
  );

  rop_clock_gate u_slice_gate4 (
    .clk        (clk),
    .enable     (gate_enable[4]),
    .test_enable(test_mode),
    .gclk       (slice_clk[4])
  );

  rop_slice u_slice4 (
    .clk      (slice_clk[4]),
    .rst_n    (slice_rst_n[4]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[19:16]),
    .scan_out (scan_out[19:16]),
    .q_valid  (q_valid[4]),
    .q_data   (q_data[799:640]),
    .q_credit (q_credit[4]),
    .r_valid  (r_valid[4]),
    .r_data   (r_data[319:256]),
    .r_ready  (r_ready[4]),
    .busy     (busy[4])
  );

  rop_receive_fifo u_receive4 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .r_valid  (r_valid[4]),
    .r_data   (r_data[319:256]),
    .r_ready  (r_ready[4]),
    .pop      (fifo_pop[4]),
    .head_data(fifo_data[319:256]),
    .nonempty (fifo_nonempty[4])
  );

  // SLICE 5
  rop_link_stage u_link5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .send         (link_send[5]),
    .beat         (link_beat),
    .q_valid      (q_valid[5]),
    .q_data       (q_data[959:800]),
    .q_credit     (q_credit[5]),
    .busy         (busy[5]),
    .slice_rst_n  (slice_rst_n[5]),
    .credit_return(credit_return[5]),
    .gate_enable  (gate_enable[5])
  );

  rop_clock_gate u_slice_gate5 (
    .clk        (clk),
    .enable     (gate_enable[5]),
    .test_enable(test_mode),
    .gclk       (slice_clk[5])
  );

  rop_slice u_slice5 (
    .clk      (slice_clk[5]),
    .rst_n    (slice_rst_n[5]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[23:20]),
    .scan_out (scan_out[23:20]),
    .q_valid  (q_valid[5]),
    .q_data   (q_data[959:800]),
    .q_credit (q_credit[5]),
    .r_valid  (r_valid[5]),
    .r_data   (r_data[383:320]),
    .r_ready  (r_ready[5]),
    .busy     (busy[5])
  );

  rop_receive_fifo u_receive5 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .r_valid  (r_valid[5]),
    .r_data   (r_data[383:320]),
    .r_ready  (r_ready[5]),
    .pop      (fifo_pop[5]),
    .head_data(fifo_data[383:320]),
    .nonempty (fifo_nonempty[5])
  );

  // SLICE 6
  rop_link_stage u_link6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .send         (link_send[6]),
    .beat         (link_beat),
    .q_valid      (q_valid[6]),
    .q_data       (q_data[1119:960]),
    .q_credit     (q_credit[6]),
    .busy         (busy[6]),
    .slice_rst_n  (slice_rst_n[6]),
    .credit_return(credit_return[6]),
    .gate_enable  (gate_enable[6])
  );

  rop_clock_gate u_slice_gate6 (
    .clk        (clk),
    .enable     (gate_enable[6]),
    .test_enable(test_mode),
    .gclk       (slice_clk[6])
  );

  rop_slice u_slice6 (
    .clk      (slice_clk[6]),
    .rst_n    (slice_rst_n[6]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[27:24]),
    .scan_out (scan_out[27:24]),
    .q_valid  (q_valid[6]),
    .q_data   (q_data[1119:960]),
    .q_credit (q_credit[6]),
    .r_valid  (r_valid[6]),
    .r_data   (r_data[447:384]),
    .r_ready  (r_ready[6]),
    .busy     (busy[6])
  );

  rop_receive_fifo u_receive6 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .r_valid  (r_valid[6]),
    .r_data   (r_data[447:384]),
    .r_ready  (r_ready[6]),
    .pop      (fifo_pop[6]),
    .head_data(fifo_data[447:384]),
    .nonempty (fifo_nonempty[6])
  );

  // SLICE 7
  rop_link_stage u_link7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .send         (link_send[7]),
    .beat         (link_beat),
    .q_valid      (q_valid[7]),
    .q_data       (q_data[1279:1120]),
    .q_credit     (q_credit[7]),
    .busy         (busy[7]),
    .slice_rst_n  (slice_rst_n[7]),
    .credit_return(credit_return[7]),
    .gate_enable  (gate_enable[7])
  );

  rop_clock_gate u_slice_gate7 (
    .clk        (clk),
    .enable     (gate_enable[7]),
    .test_enable(test_mode),
    .gclk       (slice_clk[7])
  );

  rop_slice u_slice7 (
    .clk      (slice_clk[7]),
    .rst_n    (slice_rst_n[7]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in[31:28]),
    .scan_out (scan_out[31:28]),
    .q_valid  (q_valid[7]),
    .q_data   (q_data[1279:1120]),
    .q_credit (q_credit[7]),
    .r_valid  (r_valid[7]),
    .r_data   (r_data[511:448]),
    .r_ready  (r_ready[7]),
    .busy     (busy[7])
  );

  rop_receive_fifo u_receive7 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .r_valid  (r_valid[7]),
    .r_data   (r_data[511:448]),
    .r_ready  (r_ready[7]),
    .pop      (fifo_pop[7]),
    .head_data(fifo_data[511:448]),
    .nonempty (fifo_nonempty[7])
  );

  // WRITE-OUT MERGE
  rop_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .fifo_data    (fifo_data),
    .fifo_nonempty(fifo_nonempty),
    .fifo_pop     (fifo_pop),
    .free_index   (free_index),
    .entry_format (entry_format),
    .address_ready(address_ready),
    .burst_done   (burst_done),
    .tile_free    (tile_free),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_ready   (beat_ready)
  );

  // AXI WRITE MASTER
  rop_axi_master u_axi_master (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .push_pointer (push_pointer),
    .closed       (closed),
    .entry_base   (entry_base),
    .entry_pitch  (entry_pitch),
    .entry_format (entry_format),
    .address_ready(address_ready),
    .burst_done   (burst_done),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_ready   (beat_ready),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .error_clear  (error_clear),
    .status_error (status_error),
    .tiles_done   (tiles_done),
    .write_idle   (write_idle)
  );

  // IDLE STATUS
  always @(posedge clk) begin
    if (!core_rst_n)
      status_idle <= 1'b1;
    else
      status_idle <= !input_holding & !config_busy & credits_home & (busy == 8'd0) & queue_empty & write_idle;
  end

  // TOP SCAN CHAINS, STITCHED BY THE FLOW
  wire unused_scan = ^scan_in[35:32];

  assign scan_out[35:32] = 4'd0;

endmodule
