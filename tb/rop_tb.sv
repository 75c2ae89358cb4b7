module rop_tb;

  import rop_model_pkg::*;
  import rop_bench_pkg::*;
  import rop_scoreboard_pkg::*;

  // CLOCKS AND RESETS
  realtime period_ns;
  realtime clk_low;
  realtime clk_high;
  realtime ring_phase = 1.7;  // ring_clk edges sit at 1.7 ns + 2.5 ns k

  reg clk        = 1'b0;
  reg ring_clk   = 1'b0;
  reg rst_n      = 1'b1;
  reg ring_rst_n = 1'b1;
  reg test_mode  = 1'b0;
  reg scan_en    = 1'b0;
  reg [35:0] scan_in = 36'h0;

  wire [35:0]  scan_out;
  wire         frag_valid;
  wire         frag_ready;
  wire [159:0] frag_data;
  wire         axi_awvalid;
  wire         axi_awready;
  wire [31:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire         axi_wvalid;
  wire         axi_wready;
  wire [127:0] axi_wdata;
  wire         axi_wlast;
  wire         axi_bvalid;
  wire         axi_bready;
  wire [1:0]   axi_bresp;
  wire         ring_in_valid;
  wire [47:0]  ring_in_data;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;

  // Both resets fall at time zero, as a pin that powers up unknown and is driven low does. A pin
  // that starts low gives no edge, so the asynchronous reset of the synchronizers would act only
  // at their first clock edge.
  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    int unsigned period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps  = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high   = (period_ps / 2) / 1000.0;
    clk_low    = (period_ps - period_ps / 2) / 1000.0;
    clk_period = period_ps / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(2.5);
      ring_clk = 1'b0;
      #(2.5);
    end
  end

  // DESIGN UNDER TEST
  rop_top dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // BENCH COMPONENTS
  rop_frag_driver u_frag (
    .clk       (clk),
    .rst_n     (rst_n),
    .frag_valid(frag_valid),
    .frag_data (frag_data),
    .frag_ready(frag_ready)
  );

  rop_axi_slave u_axi (
    .clk        (clk),
    .rst_n      (rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_awlen  (axi_awlen),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wlast  (axi_wlast),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp)
  );

  rop_ring_host u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // PORTS IN RESET
  int unsigned core_reset_edges = 0;  // clk edges seen with rst_n low
  int unsigned ring_reset_edges = 0;  // clk edges seen with ring_rst_n low
  bit          monitor_on       = 0;

  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
  end

  // The handshakes are read at the rising edge itself, as the flop that takes them sees them, so
  // the first edge of every core reset is judged, and so are those of power-up. One report is
  // made for each reset.
  int unsigned handshake_edge       = 0;  // edge of the present core reset, 1 at the first
  int unsigned handshake_edges      = 0;  // edges judged in core reset
  int unsigned power_up_edges       = 0;  // of which before the first release
  bit          handshake_failed     = 0;
  bit          core_reset_released  = 0;

  always @(posedge clk) begin
    string high;
    string reset_name;
    if (rst_n) begin
      handshake_edge      = 0;
      handshake_failed    = 0;
      core_reset_released = 1;
    end else begin
      handshake_edge++;
      handshake_edges++;
      if (!core_reset_released)
        power_up_edges++;
      high = "";
      if (frag_ready !== 1'b0)
        high = {high, ", frag_ready"};
      if (axi_awvalid !== 1'b0)
        high = {high, ", axi_awvalid"};
      if (axi_wvalid !== 1'b0)
        high = {high, ", axi_wvalid"};
      if (axi_bready !== 1'b0)
        high = {high, ", axi_bready"};
      if (high != "" && !handshake_failed) begin
        reset_name = core_reset_released ? "a core reset" : "the power-up reset";
        fail($sformatf("%s high at clk edge %0d of %s", high.substr(2, high.len() - 1),
                       handshake_edge, reset_name));
        handshake_failed = 1;
      end
    end
  end

  always @(negedge clk) begin
    if (monitor_on) begin
      if (!ring_rst_n && ring_reset_edges >= 2 && frag_ready)
        fail($sformatf("frag_ready high %0d cycles into a ring reset", ring_reset_edges));
    end
    if (refresh_applying && rst_n && ring_rst_n && frag_ready) begin
      refresh_applying     = 0;
      refresh_applied_time = $realtime;
    end
    note_status($realtime);
  end

  // TEST CONTROLS
  // The flow cuts every path from scan_en and test_mode, which is safe only while both stay low in
  // operation. test_mode rises once, in reset_both, on an idle unit and falls with both resets
  // held, so no port may transfer while it is high. Checked on every change and at every edge.
  bit test_mode_window   = 0;  // the idle test-mode step of reset_both
  bit scan_en_failed     = 0;
  bit test_mode_failed   = 0;
  bit test_mode_transfer = 0;

  always @(negedge clk or scan_en or test_mode) begin
    assert (scan_en === 1'b0 || scan_en_failed)
    else begin
      fail("scan_en high in a functional run");
      scan_en_failed = 1;
    end
    assert (test_mode === 1'b0 || test_mode_window || test_mode_failed)
    else begin
      fail("test_mode high in functional operation");
      test_mode_failed = 1;
    end
    assert (test_mode === 1'b0 || test_mode_transfer
            || !(frag_valid && frag_ready || axi_awvalid && axi_awready || axi_wvalid && axi_wready
                 || axi_bvalid && axi_bready || ring_in_valid))
    else begin
      fail("port transfer with test_mode high");
      test_mode_transfer = 1;
    end
  end

  // ACCEPTANCE EDGES
  int unsigned core_edges          = 0;
  int unsigned beats_seen          = 0;
  bit          acceptance_recording = 0;
  int unsigned acceptance_edges [$];

  always @(posedge clk)
    core_edges <= core_edges + 1;

  always @(negedge clk) begin
    if (acceptance_recording && beats_accepted != beats_seen)
      acceptance_edges.push_back(core_edges);
    beats_seen = beats_accepted;
  end

  // BANKS WITHOUT WORK
  longint unsigned bank_accesses_seen = 0;
  longint unsigned bank_clocks_seen   = 0;
  bit              bank_idle_before   = 0;
  bit              bank_reset_failed  = 0;
  bit              bank_idle_failed   = 0;
  bit              bank_count_failed  = 0;

  always @(negedge clk) begin
    longint unsigned accesses;
    bit              idle_now;
    accesses = bank_read_count + longint'(bank_write_count);
    idle_now = !test_mode && definitely_idle($realtime);
    if (monitor_on) begin
      // A slice in reset has no job and no resolve
      if (!rst_n && core_reset_edges >= 4 && accesses != bank_accesses_seen && !bank_reset_failed) begin
        fail("bank read or written in core reset");
        bank_reset_failed = 1;
      end
      // With every tile written out, every slice gate is closed
      if (idle_now && bank_idle_before && bank_clock_count != bank_clocks_seen
          && !bank_idle_failed) begin
        fail("bank clocked with no work in the unit");
        bank_idle_failed = 1;
      end
      if (bank_counting && !bank_count_failed
          && (bank_reads() > bank_reads_allowed || bank_writes() > bank_jobs)) begin
        fail($sformatf("%0d bank reads and %0d writes, at most %0d and %0d expected",
                       bank_reads(), bank_writes(), bank_reads_allowed, bank_jobs));
        bank_count_failed = 1;
      end
    end
    bank_accesses_seen = accesses;
    bank_clocks_seen   = bank_clock_count;
    bank_idle_before   = idle_now;
  end

  // TIMES AWAY FROM EVERY CLOCK EDGE
  function automatic realtime edge_distance(realtime t);
    realtime phase;
    realtime best;
    realtime d;
    phase = t - clk_period * $floor(t / clk_period);
    best  = phase;
    if (clk_period - phase < best)
      best = clk_period - phase;
    d = (phase > clk_low) ? phase - clk_low : clk_low - phase;
    if (d < best)
      best = d;
    phase = (t - ring_phase) - 2.5 * $floor((t - ring_phase) / 2.5);
    if (phase < best)
      best = phase;
    if (2.5 - phase < best)
      best = 2.5 - phase;
    return best;
  endfunction

  function automatic realtime safe_time(realtime t);
    while (edge_distance(t) < 0.06)
      t = t + 0.021;
    return t;
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic cycles(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int unsigned count);
    repeat (count) @(negedge ring_clk);
  endtask

  // RESET CONTROL
  task automatic assert_resets(bit core, bit ring);
    wait_until(safe_time($realtime));
    if (core) begin
      rst_n         = 1'b0;
      core_in_reset = 1;
      core_reset();
    end
    if (ring) begin
      ring_rst_n           = 1'b0;
      ring_in_reset        = 1;
      // The distributor holds every later beat until the refresh has been applied
      core_copy.reset();
    end
  endtask

  task automatic release_resets(bit core, bit ring);
    wait_until(safe_time($realtime));
    if (core) begin
      rst_n         = 1'b1;
      core_in_reset = 0;
    end
    if (ring) begin
      ring_rst_n    = 1'b1;
      ring_in_reset = 0;
    end
    last_reset_release_time = $realtime;
    refresh_pending         = 1;
    refresh_applying        = 1;
    if (core)
      start_bank_count();
  endtask

  task automatic pulse_resets(bit core, bit ring, realtime length);
    realtime start;
    assert_resets(core, ring);
    start = $realtime;
    wait_until(start + length);
    release_resets(core, ring);
  endtask

  // RING ACCESS
  task automatic ring_wait(int unsigned tag, output ring_result_t result);
    int unsigned waited;
    waited = 0;
    while (!ring_results.exists(tag)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 4000) begin
        fail("ring flit never came back");
        result.served = 0;
        return;
      end
    end
    result = ring_results[tag];
    ring_results.delete(tag);
  endtask

  // Repeats the access until the unit serves it, as a host does after a reset
  task automatic ring_access(bit is_write, bit [9:0] address, bit [31:0] data_in,
                             output bit [31:0] data_out);
    ring_result_t result;
    int unsigned  tag;
    for (int attempt = 0; attempt < 64; attempt++) begin
      tag = ring_post(make_flit(is_write, 1'b0, 4'd0, address, data_in), 1, 0);
      ring_wait(tag, result);
      if (result.served) begin
        data_out = result.dut_output[31:0];
        return;
      end
    end
    fail($sformatf("ring access to 0x%03h never served", address));
    data_out = 32'h0;
  endtask

  task automatic ring_write(bit [9:0] address, bit [31:0] data);
    bit [31:0] ignored;
    ring_access(1, address, data, ignored);
  endtask

  task automatic ring_read(bit [9:0] address, output bit [31:0] data);
    ring_access(0, address, 32'h0, data);
  endtask

  task automatic ring_post_write(bit [9:0] address, bit [31:0] data);
    void'(ring_post(make_flit(1'b1, 1'b0, 4'd0, address, data), 0, 1));
  endtask

  task automatic ring_post_read(bit [9:0] address);
    void'(ring_post(make_flit(1'b0, 1'b0, 4'd0, address, 32'h0), 0, 1));
  endtask

  task automatic ring_drain();
    int unsigned waited;
    waited = 0;
    while (ring_requests.size() != 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 4000) begin
        fail("ring requests never drained");
        return;
      end
    end
    ring_cycles(3);
  endtask

  // Waits until every served write has reached the core copy
  task automatic settle();
    ring_drain();
    cycles(40);
    core_copy.copy_from(ring_registers);
  endtask

  task automatic set_descriptor(bit [1:0] descriptor, bit [31:0] base, bit [15:0] pitch,
                                bit [1:0] format, bit [31:0] clear);
    bit [31:0] noise;
    noise = random_word();
    ring_post_write(ADDR_TILE + 10'(4 * descriptor), base | {25'h0, noise[6:0]});
    ring_post_write(ADDR_TILE + 10'(4 * descriptor + 1), {14'h0, format, pitch[15:7], noise[13:7]});
    ring_post_write(ADDR_TILE + 10'(4 * descriptor + 2), clear);
  endtask

  task automatic set_blend(bit [2:0] state, bit [31:0] control, bit [31:0] constant);
    ring_post_write(ADDR_BLEND + 10'(2 * state), control);
    ring_post_write(ADDR_BLEND + 10'(2 * state + 1), constant);
  endtask

  // FRAGMENT STREAM
  task automatic send(bit [159:0] beat);
    frag_entry_t entry;
    entry.valid = 1;
    entry.beat  = beat;
    frag_queue.push_back(entry);
  endtask

  task automatic pause(int unsigned count);
    frag_entry_t entry;
    entry.valid = 0;
    entry.beat  = '0;
    repeat (count) frag_queue.push_back(entry);
  endtask

  task automatic send_tile(bit [1:0] descriptor, bit [159:0] quads [$]);
    send(tile_start_beat(descriptor));
    foreach (quads[i])
      send(quads[i]);
    send(tile_end_beat());
  endtask

  task automatic wait_frag_empty(int unsigned limit = 40000);
    int unsigned waited;
    waited = 0;
    while (frag_queue.size() != 0 || frag_driving) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("fragment port stuck with %0d beats queued", frag_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int unsigned limit = 40000);
    int unsigned waited;
    wait_frag_empty(limit);
    waited = 0;
    while (expected_bursts.size() != 0 || expected_beats.size() != 0 || tiles_pending != 0
           || bursts_in_flight.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("write-out stuck: %0d bursts, %0d beats, %0d responses, %0d tiles outstanding",
                       expected_bursts.size(), expected_beats.size(), bursts_in_flight.size(),
                       tiles_pending));
        return;
      end
    end
  endtask

  // Waits until rows of a tile have been checked, which also shows that its
  // tile end has passed the distributor
  task automatic wait_rows_checked(int unsigned tile, int unsigned rows, int unsigned limit = 40000);
    int unsigned waited;
    waited = 0;
    while (expected_beats.size() != 0 && (expected_beats[0].tile < tile
           || (expected_beats[0].tile == tile && expected_beats[0].row < rows))) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tile %0d rows never written", tile));
        return;
      end
    end
  endtask

  task automatic wait_tile_started(int unsigned tile, int unsigned limit = 40000);
    int unsigned waited;
    waited = 0;
    while (tiles_started <= tile) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tile %0d never started", tile));
        return;
      end
    end
  endtask

  task automatic wait_last_tile_leaving();
    wait_frag_empty();
    if (tiles_started > 0)
      wait_rows_checked(tiles_started - 1, 1);
  endtask

  // RANDOM CONTENT
  function automatic bit [31:0] random_colour();
    return rop_stimulus::colour();
  endfunction

  function automatic bit [127:0] random_colours();
    return rop_stimulus::colours();
  endfunction

  function automatic bit [15:0] random_coverage(int unsigned full_percent);
    return rop_stimulus::coverage(full_percent);
  endfunction

  function automatic bit [159:0] random_quad(bit [3:0] qx, bit [3:0] qy, bit [2:0] state,
                                             int unsigned full_percent);
    return rop_stimulus::quad(qx, qy, state, full_percent);
  endfunction

  function automatic bit [31:0] blend_control(bit [3:0] colour_source, bit [3:0] colour_destination,
                                              bit [3:0] alpha_source, bit [3:0] alpha_destination,
                                              bit [2:0] colour_equation, bit [2:0] alpha_equation,
                                              bit [3:0] mask, bit enable);
    return rop_stimulus::blend_control(colour_source, colour_destination, alpha_source,
                                       alpha_destination, colour_equation, alpha_equation, mask,
                                       enable);
  endfunction

  function automatic bit [31:0] random_control();
    return rop_stimulus::control();
  endfunction

  // Any eight quads in raster order meet eight different slices
  function automatic void raster_quads(ref bit [159:0] quads [$], input int unsigned full_percent,
                                       input bit [7:0] states);
    for (int qy = 0; qy < 16; qy++)
      for (int qx = 0; qx < 16; qx++)
        quads.push_back(random_quad(4'(qx), 4'(qy), pick_state(states), full_percent));
  endfunction

  function automatic bit [2:0] pick_state(bit [7:0] states);
    return rop_stimulus::pick_state(states);
  endfunction

  // START-UP
  task automatic program_descriptors();
    set_descriptor(2'd0, 32'h1000_0000, 16'd4096, FORMAT_RGBA8, 32'hFF20_4060);
    set_descriptor(2'd1, 32'h2000_0080, 16'd2176, FORMAT_RGB10A2, 32'h4080_C0FF);
    set_descriptor(2'd2, 32'h3000_0F00, 16'd1024, FORMAT_RGB565, 32'h00FF_7F01);
    set_descriptor(2'd3, 32'h0000_4000, 16'd8192, FORMAT_RGBA8, 32'h8001_02FE);
  endtask

  task automatic program_random_states();
    for (int s = 0; s < 8; s++)
      set_blend(3'(s), random_control(), random_word());
  endtask

  // Both resets are held from time 0 while the clocks run from a random state
  task automatic start_unit(realtime reset_length = 60.0);
    cycles(3);
    monitor_on = 1;
    wait_until(safe_time(reset_length));
    release_resets(1, 1);
    ring_cycles(4);
  endtask

  // END OF A RUN
  task automatic check_quiet_unit();
    bit [31:0] status;
    wait_quiet();
    cycles(120);
    ring_read(ADDR_STATUS, status);
    if (status != status_word(1'b1, error_expected, tiles_done[15:0]))
      fail($sformatf("final STATUS 0x%08h, expected 0x%08h", status,
                     status_word(1'b1, error_expected, tiles_done[15:0])));
    if (bank_counting && bank_writes() != bank_jobs)
      fail($sformatf("%0d bank writes for %0d word jobs", bank_writes(), bank_jobs));
    if (bank_counting && bank_reads() > bank_reads_allowed)
      fail($sformatf("%0d bank reads, at most %0d expected", bank_reads(), bank_reads_allowed));
    $display("NOTE banks since the last core reset: %0d writes for %0d word jobs, %0d reads of at most %0d",
             bank_writes(), bank_jobs, bank_reads(), bank_reads_allowed);
    if (link_beats_open != 0)
      fail($sformatf("%0d beats on the links never returned their credit", link_beats_open));
    cycles(20);
    if (!frag_ready)
      fail("frag_ready low at the end of the run");
    if (frag_queue.size() != 0 || ring_requests.size() != 0)
      fail("bench queues not empty at the end of the run");
  endtask

  task automatic finish_test();
    int unsigned monitors_expected;
    check_quiet_unit();
    if (link_monitors == 0)
      $display("NOTE slice credit edges not checked: no link monitor in this build");
    else
      $display("NOTE credit edges: %0d link monitors, %0d beats judged", link_monitors,
               link_beats_judged);
    if ($value$plusargs("link_monitors=%d", monitors_expected) && link_monitors != monitors_expected)
      fail($sformatf("%0d link monitors attached, %0d expected", link_monitors, monitors_expected));
    $display("NOTE %0d beats, %0d quads, %0d samples accepted; %0d tiles written; %0d flits checked; %0d of %0d STATUS reads judged",
             beats_accepted, quads_accepted, samples_accepted, tiles_written, ring_flits_checked,
             status_reads_judged, status_reads_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", failures);
    $finish;
  endtask

  // RUN SELECTION
  string       test_name;
  int unsigned seed;
  realtime     watchdog_ns;

  initial begin
    initialize();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed ^ test_name.len() * 7919);
    watchdog_ns = 60000.0;  // about four times the longest run
    debug = $test$plusargs("debug");
    bank_debug = debug;
    $display("NOTE run %s, seed %0d", test_name, seed);
    case (test_name)
      "blend":      test_blend();
      "same_pixel": test_same_pixel();
      "formats":    test_formats();
      "one_slice":  test_one_slice();
      "ring":       test_ring();
      "axi":        test_axi();
      "reset_core": test_reset(1, 0);
      "reset_ring": test_reset(0, 1);
      "reset_both": test_reset(1, 1);
      "latency":    test_latency();
      "workload":   test_workload();
      "random":     test_random();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  initial begin
    #(1.0);
    wait_until(watchdog_ns);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // SHARED PIECES OF THE RUNS
  function automatic bit [31:0] soft_colour();
    return rop_stimulus::soft_colour();
  endfunction

  function automatic bit [127:0] soft_colours();
    return rop_stimulus::soft_colours();
  endfunction

  function automatic void slice_quads(ref bit [159:0] quads [$], input bit [2:0] slice,
                                      input bit owned, input bit [2:0] state,
                                      input int unsigned full_percent);
    for (int qy = 0; qy < 16; qy++)
      for (int qx = 0; qx < 16; qx++)
        if ((owner(4'(qx), 4'(qy)) == slice) == owned)
          quads.push_back(random_quad(4'(qx), 4'(qy), state, full_percent));
  endfunction

  function automatic void random_quads(ref bit [159:0] quads [$], input int unsigned count,
                                       input int unsigned full_percent, input bit [7:0] states);
    for (int q = 0; q < count; q++)
      quads.push_back(random_quad(4'(random_range(0, 15)), 4'(random_range(0, 15)),
                                  pick_state(states), full_percent));
  endfunction

  bit background_ring = 0;

  // Reads and writes of registers that the run does not use, one every few ring cycles
  task automatic ring_background();
    bit [9:0] address;
    while (background_ring) begin
      if (ring_requests.size() < 2) begin
        case (random_range(0, 4))
          0: void'(ring_post(make_flit(1'b0, 1'b0, 4'd0, 10'(random_range(0, 15)), 32'h0), 0, 0));
          1: void'(ring_post(make_flit(1'b0, 1'b0, 4'd0, ADDR_TILE + 10'(random_range(0, 15)),
                                       32'h0), 0, 0));
          2: void'(ring_post(make_flit(1'b1, 1'b0, 4'd0, ADDR_TILE + 10'd14, random_word()), 0, 0));
          3: void'(ring_post(make_flit(1'b0, 1'b0, 4'd0, ADDR_STATUS, 32'h0), 0, 0));
          default: begin
            address = 10'(random_range(10'h022, 10'h3FF));
            void'(ring_post(make_flit(1'b1, 1'b0, 4'(random_range(0, 2)), address, random_word()),
                            0, 0));
          end
        endcase
      end
      ring_cycles(random_range(1, 3));
    end
  endtask

  // BLEND: EVERY FACTOR AND EQUATION
  task automatic test_blend();
    bit [159:0]  quads [$];
    bit [31:0]   control;
    int unsigned k;
    bit [1:0]    descriptor;
    start_unit();
    program_descriptors();
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 8; s++) begin
        k = round * 8 + s;
        control = blend_control(4'(k % 16), 4'((k + 5) % 16), 4'((k + 10) % 16), 4'((k + 3) % 16),
                                3'(k % 8), 3'((k + 3) % 8),
                                random_chance(70) ? 4'hF : 4'(random_range(0, 15)),
                                !(s == 7 && round % 2 == 0) && random_chance(94));
        control[31:27] = 5'(random_word());
        set_blend(3'(s), control, random_colour());
      end
      if (round == 0)
        for (int w = 0; w < 16; w++)
          ring_post_read(10'(w));
      settle();
      descriptor = (round < 4) ? 2'd1 : ((round == 4) ? 2'd0 : 2'd3);
      quads.delete();
      for (int q = 0; q < 128; q++)
        quads.push_back(random_quad(4'(random_range(0, 7)), 4'(random_range(0, 3)),
                                    3'(random_range(0, 7)), 30));
      send_tile(descriptor, quads);
      wait_last_tile_leaving();
    end
    finish_test();
  endtask

  // SAME PIXEL BACK TO BACK
  task automatic test_same_pixel();
    bit [3:0] qx;
    bit [3:0] qy;
    start_unit();
    program_descriptors();
    set_descriptor(2'd2, 32'h3000_0000, 16'd4096, FORMAT_RGB10A2, 32'h1020_3040);
    set_blend(3'd0, blend_control(4'd1, 4'd1, 4'd1, 4'd1, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    set_blend(3'd1, blend_control(4'd6, 4'd7, 4'd1, 4'd7, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    set_blend(3'd2, blend_control(4'd1, 4'd4, 4'd1, 4'd8, 3'd1, 3'd1, 4'hF, 1'b1), 32'h0);
    set_blend(3'd3, blend_control(4'd10, 4'd1, 4'd12, 4'd1, 3'd2, 3'd2, 4'hF, 1'b1), 32'h4030_2010);
    set_blend(3'd4, blend_control(4'd0, 4'd0, 4'd0, 4'd0, 3'd3, 3'd4, 4'hF, 1'b1), 32'h0);
    set_blend(3'd5, blend_control(4'd0, 4'd0, 4'd0, 4'd0, 3'd4, 3'd3, 4'hF, 1'b1), 32'h0);
    set_blend(3'd6, blend_control(4'd1, 4'd0, 4'd1, 4'd0, 3'd0, 3'd0, 4'b0101, 1'b0), 32'h0);
    set_blend(3'd7, blend_control(4'd9, 4'd4, 4'd14, 4'd8, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    settle();

    send(tile_start_beat(2'd1));
    // three in a row on every sample, in six slices
    for (int p = 0; p < 6; p++) begin
      qx = 4'(p);
      send(quad_beat(qx, 4'd0, 3'd1, soft_colours(), 16'hFFFF));
      send(quad_beat(qx, 4'd0, 3'd0, soft_colours(), 16'hFFFF));
      send(quad_beat(qx, 4'd0, 3'd7, soft_colours(), 16'hFFFF));
    end
    // other sample of the same word, then the other word
    for (int p = 0; p < 4; p++) begin
      qx = 4'(p);
      send(quad_beat(qx, 4'd1, 3'd0, soft_colours(), 16'h1111));
      send(quad_beat(qx, 4'd1, 3'd0, soft_colours(), 16'h2222));
      send(quad_beat(qx, 4'd1, 3'd1, soft_colours(), 16'h4444));
      send(quad_beat(qx, 4'd1, 3'd2, soft_colours(), 16'h3333));
      send(quad_beat(qx, 4'd1, 3'd3, soft_colours(), 16'hCCCC));
      send(quad_beat(qx, 4'd1, 3'd0, soft_colours(), 16'h8421));
    end
    // two quads of one slice alternating, so hits land two jobs apart
    for (int h = 0; h < 3; h++) begin
      send(quad_beat(4'd0, 4'd2, 3'd1, soft_colours(), 16'hFFFF));
      send(quad_beat(4'd8, 4'd2, 3'd0, soft_colours(), 16'hFFFF));
    end
    // one to three idle cycles between hits
    for (int gap = 1; gap <= 3; gap++) begin
      send(quad_beat(4'd3, 4'd2, 3'd7, soft_colours(), 16'hFFFF));
      pause(gap);
      send(quad_beat(4'd3, 4'd2, 3'd1, soft_colours(), random_coverage(50)));
      pause(gap);
      send(quad_beat(4'd3, 4'd2, 3'd0, soft_colours(), 16'hFFFF));
    end
    // many hits on few quads, random samples and states
    for (int q = 0; q < 120; q++) begin
      case (random_range(0, 3))
        0: begin qx = 4'd0; qy = 4'd3; end
        1: begin qx = 4'd8; qy = 4'd3; end
        2: begin qx = 4'd1; qy = 4'd3; end
        default: begin qx = 4'd0; qy = 4'd4; end
      endcase
      send(quad_beat(qx, qy, 3'(random_range(0, 7)), soft_colours(), random_coverage(30)));
      if (random_chance(10))
        pause(random_range(1, 2));
    end
    // the same pixel at the end of one tile and the start of the next
    for (int t = 0; t < 3; t++) begin
      send(quad_beat(4'd5, 4'd5, 3'd0, soft_colours(), 16'hFFFF));
      send(quad_beat(4'd5, 4'd5, 3'd1, soft_colours(), 16'hFFFF));
      send(quad_beat(4'd5, 4'd5, 3'd7, soft_colours(), 16'hFFFF));
      send(tile_end_beat());
      send(tile_start_beat((t % 2 == 0) ? 2'd2 : 2'd1));
      send(quad_beat(4'd5, 4'd5, 3'd0, soft_colours(), 16'h1248));
      send(quad_beat(4'd5, 4'd5, 3'd1, soft_colours(), 16'h0001));
      send(quad_beat(4'd5, 4'd6, 3'd0, soft_colours(), 16'hFFFF));
    end
    send(tile_end_beat());

    // Hits in slice 0 spread over two long tiles, so that one of them blends in
    // buffer B after buffer A has finished its resolve
    for (int t = 0; t < 2; t++) begin
      send(tile_start_beat(2'd1));
      for (int q = 0; q < 64; q++) begin
        send(quad_beat((q % 2 == 0) ? 4'd0 : 4'd8, 4'd0, 3'(random_range(0, 7)), soft_colours(),
                       random_coverage(50)));
        pause(8);
      end
      send(tile_end_beat());
    end
    finish_test();
  endtask

  // TILE FORMATS AND CLEAR COLOUR
  task automatic test_formats();
    bit [159:0] quads [$];
    start_unit();
    set_descriptor(2'd0, 32'h1000_0000, 16'd4096, FORMAT_RGBA8, 32'hFF20_4060);
    set_descriptor(2'd1, 32'h2000_0080, 16'd2176, FORMAT_RGB10A2, 32'h4080_C0FF);
    set_descriptor(2'd2, 32'h3000_0F00, 16'd1024, FORMAT_RGB565, 32'h00FF_7F01);
    set_descriptor(2'd3, 32'h0070_4000, 16'd65408, FORMAT_RESERVED, 32'h8001_02FE);
    set_blend(3'd1, blend_control(4'd6, 4'd7, 4'd1, 4'd7, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    set_blend(3'd2, blend_control(4'd1, 4'd1, 4'd1, 4'd1, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    settle();

    // full RGBA8, then mixed samples on top
    quads.delete();
    raster_quads(quads, 100, 8'h01);
    random_quads(quads, 64, 0, 8'h06);
    send_tile(2'd0, quads);

    // RGB10A2 full scale, mid scale and a mix
    quads.delete();
    for (int qy = 0; qy < 16; qy++)
      for (int qx = 0; qx < 16; qx++)
        quads.push_back(quad_beat(4'(qx), 4'(qy), 3'd0,
                                  (qy < 6) ? {4{32'hFFFF_FFFF}} :
                                  (qy < 12) ? {4{32'h8080_8080}} : random_colours(), 16'hFFFF));
    for (int q = 0; q < 48; q++)
      quads.push_back(quad_beat(4'(random_range(0, 15)), 4'(random_range(0, 11)), 3'd0,
                                (q % 2 == 0) ? {4{32'hFFFF_FFFF}} : {4{32'h7F80_817F}},
                                random_coverage(0)));
    send_tile(2'd1, quads);

    // RGB565
    quads.delete();
    raster_quads(quads, 90, 8'h07);
    send_tile(2'd2, quads);

    // partial coverage into the buffer that held a full tile
    quads.delete();
    for (int qy = 0; qy < 16; qy++)
      for (int qx = 0; qx < 16; qx++)
        if (random_chance(50))
          quads.push_back(random_quad(4'(qx), 4'(qy), 3'd0, 0));
    send_tile(2'd0, quads);

    // no quads for slice 5
    quads.delete();
    slice_quads(quads, 3'd5, 0, 3'd1, 70);
    send_tile(2'd1, quads);

    // empty tile in the reserved format
    quads.delete();
    send_tile(2'd3, quads);

    // RGB565 partial, slices 0 and 7 left out
    quads.delete();
    for (int qy = 0; qy < 16; qy++)
      for (int qx = 0; qx < 16; qx++)
        if (owner(4'(qx), 4'(qy)) != 3'd0 && owner(4'(qx), 4'(qy)) != 3'd7)
          quads.push_back(random_quad(4'(qx), 4'(qy), 3'(random_range(0, 2)), 40));
    send_tile(2'd2, quads);

    // RGB10A2 random coverage
    quads.delete();
    random_quads(quads, 200, 30, 8'h07);
    send_tile(2'd1, quads);
    wait_last_tile_leaving();

    // descriptor 0 rewritten between tiles
    set_descriptor(2'd0, 32'hFFFF_0000, 16'd2048, FORMAT_RGB10A2, 32'h0102_0304);
    settle();
    quads.delete();
    random_quads(quads, 100, 60, 8'h07);
    send_tile(2'd0, quads);
    quads.delete();
    random_quads(quads, 40, 60, 8'h07);
    send_tile(2'd3, quads);
    finish_test();
  endtask

  // The same quads for each slice and lane in turn, back to back from an idle unit. A credit edge
  // depends only on the jobs in each lane, alike for every slice and lane, and every link is
  // handled alike, so every stream must be taken at the fragment port on the same edges. Once
  // the credits and the skid buffer are used up, each quad is taken a fixed time after the credit
  // of the quad six places earlier, and a busy lane passes each quad two edges a job after the
  // one before.
  task automatic owner_streams();
    int unsigned jobs [12] = '{4, 4, 1, 4, 2, 4, 3, 1, 4, 4, 2, 4};
    int unsigned reference [$];
    int unsigned offsets [$];
    bit [3:0]    qy;
    bit [15:0]   coverage;
    string       name;
    for (int slice = 0; slice < 8; slice++) begin
      for (int lane = 0; lane < 2; lane++) begin
        name = $sformatf("stream for slice %0d lane %0d", slice, lane);
        wait_frag_empty();
        cycles(120);
        acceptance_edges.delete();
        acceptance_recording = 1;
        for (int q = 0; q < 12; q++) begin
          qy = 4'(q);
          coverage = '0;
          for (int p = 0; p < jobs[q]; p++)
            coverage[4*p + 2*lane +: 2] = (p % 2 == 0) ? 2'b11 : 2'b10;
          send(quad_beat({1'(q % 2), 3'(slice) ^ {qy[0], qy[1], qy[2]}}, qy, 3'd2, random_colours(),
                         coverage));
        end
        wait_frag_empty();
        cycles(2);
        acceptance_recording = 0;
        if (acceptance_edges.size() != 12) begin
          fail($sformatf("%s: %0d quads of 12 taken", name, acceptance_edges.size()));
          continue;
        end

        offsets.delete();
        foreach (acceptance_edges[q])
          offsets.push_back(acceptance_edges[q] - acceptance_edges[0]);
        for (int q = 7; q < 12; q++)
          if (offsets[q] - offsets[q - 1] != 2 * jobs[q - 6])
            fail($sformatf("%s: quads %0d and %0d taken %0d edges apart, %0d expected", name, q - 1, q,
                           offsets[q] - offsets[q - 1], 2 * jobs[q - 6]));
        if (reference.size() == 0) begin
          reference = offsets;
        end else begin
          foreach (offsets[q])
            if (offsets[q] != reference[q]) begin
              fail($sformatf("%s: quad %0d taken %0d edges after the first, %0d in the first stream",
                             name, q, offsets[q], reference[q]));
              break;
            end
        end
      end
    end
    $write("NOTE stream acceptance edges, each slice and lane:");
    foreach (reference[q])
      $write(" %0d", reference[q]);
    $display("");
  endtask

  // ONE SLICE, LONE BEATS AND FULL QUEUES
  task automatic test_one_slice();
    bit [159:0]  quads [$];
    bit [31:0]   status;
    int unsigned tile;
    start_unit();
    program_descriptors();
    program_random_states();
    settle();

    // the last quads of a tile all go to slice 3
    quads.delete();
    slice_quads(quads, 3'd3, 0, 3'd0, 100);
    slice_quads(quads, 3'd3, 1, 3'd1, 100);
    send_tile(2'd0, quads);
    wait_quiet();
    $display("NOTE write-out of a tile ending on one slice: %0d cycles", writeout_worst);

    // lone beats into idle slices
    cycles(200);
    send(tile_start_beat(2'd1));
    wait_frag_empty();
    cycles(150);
    set_blend(3'd2, blend_control(4'd6, 4'd7, 4'd1, 4'd7, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    settle();
    cycles(150);
    send(quad_beat(4'd6, 4'd9, 3'd2, random_colours(), 16'hFFFF));
    wait_frag_empty();
    cycles(150);
    send({BEAT_RESERVED, 158'h0});
    wait_frag_empty();
    cycles(150);
    send(tile_end_beat());
    wait_quiet();
    cycles(150);
    send(tile_start_beat(2'd2));
    wait_frag_empty();
    cycles(100);
    send(tile_end_beat());
    wait_quiet();

    // one owner and one lane at a time
    send(tile_start_beat(2'd0));
    owner_streams();
    send(tile_end_beat());
    wait_quiet();

    // tile ends held behind a resolve that the write-out stalls
    aw_hold = 1;
    w_hold  = 1;
    quads.delete();
    random_quads(quads, 64, 70, 8'hFF);
    send_tile(2'd0, quads);
    quads.delete();
    random_quads(quads, 64, 70, 8'hFF);
    send_tile(2'd1, quads);
    quads.delete();
    random_quads(quads, 64, 70, 8'hFF);
    send_tile(2'd3, quads);
    cycles(400);
    if (frag_queue.size() == 0)
      fail("fragment port never stalled behind a held write-out");
    ring_read(ADDR_STATUS, status);
    if (status[0])
      fail("STATUS idle high with the write-out held");
    aw_hold = 0;
    w_hold  = 0;
    wait_quiet();

    // four tiles in the descriptor queue, then descriptor 0 rewritten
    aw_hold = 1;
    w_hold  = 1;
    tile = tiles_started;
    quads.delete();
    random_quads(quads, 32, 70, 8'hFF);
    send_tile(2'd0, quads);
    quads.delete();
    random_quads(quads, 32, 70, 8'hFF);
    send_tile(2'd1, quads);
    quads.delete();
    send_tile(2'd2, quads);
    send_tile(2'd3, quads);
    random_quads(quads, 32, 70, 8'hFF);
    send_tile(2'd3, quads);
    quads.delete();
    random_quads(quads, 16, 70, 8'hFF);
    send_tile(2'd0, quads);
    cycles(400);
    if (tiles_started > tile + 5)
      fail($sformatf("%0d tile starts taken with the write-out held", tiles_started - tile));
    set_descriptor(2'd0, 32'h5555_5500, 16'd1280, FORMAT_RGB565, 32'hCAFE_F00D);
    settle();
    aw_hold = 0;
    w_hold  = 0;
    wait_quiet();
    finish_test();
  endtask

  // REGISTER RING
  function automatic bit [47:0] random_flit();
    return rop_stimulus::flit();
  endfunction

  task automatic test_ring();
    bit [159:0] quads [$];
    bit [31:0]  value;
    bit [9:0]   address;
    bit [2:0]   slice;
    int unsigned found;
    bit [3:0]   positions_x [4];
    bit [3:0]   positions_y [4];
    start_unit();
    program_descriptors();
    program_random_states();
    settle();

    // flits of every hop, served by this unit, the next one or neither
    ring_gap_percent = 25;
    for (int f = 0; f < 120; f++)
      void'(ring_post(random_flit(), 0, 0));
    ring_drain();
    second_unit_in_reset = 1;
    for (int f = 0; f < 50; f++)
      void'(ring_post(random_flit(), 0, 0));
    ring_drain();
    second_unit_in_reset = 0;
    ring_gap_percent = 0;
    for (int f = 0; f < 60; f++)
      void'(ring_post(random_flit(), 0, 0));
    ring_drain();

    // one register read and written back to back
    address = ADDR_BLEND + 10'd5;
    void'(ring_post(make_flit(1'b1, 1'b0, 4'd0, address, 32'h1111_1111), 0, 1));
    ring_post_read(address);
    void'(ring_post(make_flit(1'b1, 1'b0, 4'd0, address, 32'h2222_2222), 0, 1));
    ring_post_read(address);
    ring_post_read(address);
    void'(ring_post(make_flit(1'b1, 1'b0, 4'd0, address, 32'h3333_3333), 0, 1));
    void'(ring_post(make_flit(1'b1, 1'b0, 4'd0, ADDR_TILE + 10'd5, 32'hFFFF_FFFF), 0, 1));
    ring_post_read(ADDR_TILE + 10'd5);
    ring_post_read(address);
    void'(ring_post(make_flit(1'b1, 1'b0, 4'd0, ADDR_TILE + 10'd2, 32'h0BAD_CAFE), 0, 1));
    void'(ring_post(make_flit(1'b0, 1'b0, 4'd0, ADDR_TILE + 10'd2, 32'h0), 0, 1));
    ring_drain();

    // every register read back, then tiles under whatever the ring wrote
    for (int a = 0; a < 10'h24; a++)
      ring_post_read(10'(a));
    ring_post_read(10'h3FF);
    settle();
    program_descriptors();
    settle();
    for (int d = 0; d < 4; d++) begin
      quads.delete();
      random_quads(quads, 40, 50, 8'hFF);
      send_tile(2'(d), quads);
    end
    wait_quiet();

    // a blend-state write lands while quads naming it are still in their slice
    set_blend(3'd2, blend_control(4'd6, 4'd7, 4'd1, 4'd7, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    settle();
    send(tile_start_beat(2'd1));
    for (int i = 0; i < 6; i++) begin
      slice = 3'(i);
      found = 0;
      for (int qy = 2 * i; qy < 2 * i + 2; qy++)
        for (int qx = 0; qx < 16; qx++)
          if (owner(4'(qx), 4'(qy)) == slice && found < 4) begin
            positions_x[found] = 4'(qx);
            positions_y[found] = 4'(qy);
            found++;
          end
      for (int q = 0; q < 4; q++)
        send(quad_beat(positions_x[q], positions_y[q], 3'd2, random_colours(), 16'hFFFF));
      wait_frag_empty();
      value = random_control();
      value[26] = 1'b1;
      if (i % 2 == 0)
        ring_post_write(ADDR_BLEND + 10'd4, value);
      else
        ring_post_write(ADDR_BLEND + 10'd5, random_word());
      settle();
      for (int q = 0; q < 4; q++)
        send(quad_beat(positions_x[q], positions_y[q], 3'd2, random_colours(), 16'hFFFF));
      wait_frag_empty();
    end
    send(tile_end_beat());
    wait_quiet();

    // blend-state writes while the write-out is held and the slices back up
    aw_hold = 1;
    w_hold  = 1;
    quads.delete();
    raster_quads(quads, 90, 8'h0F);
    send_tile(2'd0, quads);
    quads.delete();
    raster_quads(quads, 90, 8'h0F);
    send_tile(2'd1, quads);
    quads.delete();
    random_quads(quads, 64, 90, 8'h0F);
    send_tile(2'd2, quads);
    cycles(300);
    if (frag_queue.size() == 0)
      fail("fragment port never stalled behind a held write-out");
    for (int w = 0; w < 48; w++)
      ring_post_write(ADDR_BLEND + 10'(8 + (w % 8)), (w % 2 == 0) ? random_control() : random_word());
    set_descriptor(2'd3, 32'h7700_0000, 16'd512, FORMAT_RGBA8, 32'h1357_9BDF);
    ring_read(ADDR_STATUS, value);
    if (value[0])
      fail("STATUS idle high with the write-out held");
    for (int w = 8; w < 16; w++)
      ring_post_read(10'(w));
    settle();
    aw_hold = 0;
    w_hold  = 0;
    wait_quiet();
    quads.delete();
    random_quads(quads, 160, 40, 8'hF0);
    send_tile(2'd3, quads);
    finish_test();
  endtask

  // AXI BACK-PRESSURE, ERRORS AND A RESET IN MID-BURST
  task automatic test_axi();
    bit [159:0]  quads [$];
    bit [31:0]   status;
    int unsigned beats_before;
    int unsigned waited;
    start_unit();
    program_descriptors();
    program_random_states();
    settle();

    // random back-pressure
    aw_ready_percent = 30;
    w_ready_percent  = 50;
    b_delay_max      = 12;
    for (int d = 0; d < 3; d++) begin
      quads.delete();
      random_quads(quads, 96, 60, 8'hFF);
      send_tile((d == 1) ? 2'd2 : 2'(d), quads);
    end
    wait_quiet();

    // long stalls on W, then on AW
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    b_delay_max      = 3;
    for (int d = 0; d < 2; d++) begin
      quads.delete();
      random_quads(quads, 96, 60, 8'hFF);
      send_tile(2'(d), quads);
    end
    beats_before = w_beats_taken;
    waited = 0;
    while (w_beats_taken < beats_before + 20 && waited < 20000) begin
      cycles(1);
      waited++;
    end
    w_hold = 1;
    cycles(500);
    w_hold = 0;
    cycles(60);
    aw_hold = 1;
    cycles(400);
    aw_hold = 0;
    wait_quiet();

    // error responses set the sticky error, which only a CONTROL write clears
    b_error_percent = 25;
    quads.delete();
    random_quads(quads, 64, 60, 8'hFF);
    send_tile(2'd2, quads);
    wait_quiet();
    b_error_percent = 0;
    if (b_error_count == 0)
      fail("bench gave no error response");
    cycles(60);
    ring_read(ADDR_STATUS, status);
    if (!status[1])
      fail("STATUS error clear after an error response");
    ring_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    cycles(60);
    ring_read(ADDR_STATUS, status);
    if (!status[1])
      fail("STATUS error cleared by a CONTROL write with bit 0 low");
    ring_read(ADDR_CONTROL, status);
    ring_write(ADDR_CONTROL, 32'h0000_0001);
    cycles(60);
    ring_read(ADDR_STATUS, status);
    if (status[1])
      fail("STATUS error still set after CONTROL cleared it");
    quads.delete();
    random_quads(quads, 32, 60, 8'hFF);
    send_tile(2'd0, quads);
    wait_quiet();

    // core reset with a burst half written
    quads.delete();
    random_quads(quads, 64, 60, 8'hFF);
    send_tile(2'd0, quads);
    beats_before = w_beats_taken;
    waited = 0;
    while (w_beats_taken < beats_before + 3 && waited < 20000) begin
      cycles(1);
      waited++;
    end
    w_hold = 1;
    cycles(12);
    assert_resets(1, 0);
    w_hold = 0;
    quads.delete();
    random_quads(quads, 64, 60, 8'hFF);
    send_tile(2'd1, quads);
    wait_until($realtime + 40.0);
    release_resets(1, 0);
    wait_quiet();
    aw_ready_percent = 70;
    w_ready_percent  = 70;
    quads.delete();
    random_quads(quads, 64, 60, 8'hFF);
    send_tile(2'd3, quads);
    finish_test();
  endtask

  // RESETS
  task automatic sweep_crossing(bit core, bit ring);
    bit [9:0]    target;
    bit [31:0]   first_value;
    bit [31:0]   second_value;
    realtime     edge_time;
    realtime     offset;
    realtime     start;
    int unsigned tile;
    int unsigned offsets;
    // A held write-out leaves words in every resolve pipeline when a core reset comes
    if (core)
      w_ready_percent = 35;
    // From before the first write is served to well after the second has crossed
    offsets = 24;
    for (int i = 0; i < offsets; i++) begin
      offset = -6.0 + 16.0 * i / offsets;
      // A ring reset alone leaves each tile to finish its write-out, so those
      // tiles are RGB565 to keep the run short
      if (ring || i == 0) begin
        set_descriptor(2'd1, random_word() & TILE_BASE_MASK, 16'(random_range(1, 511) * 128),
                       (ring && !core) ? FORMAT_RGB565 : 2'(random_range(0, 2)), random_word());
        set_blend(3'd1, random_control(), random_word());
        settle();
      end
      case (i % 4)
        0:       target = ADDR_BLEND + 10'd2;
        1:       target = ADDR_BLEND + 10'd3;
        2:       target = ADDR_TILE + 10'd6;
        default: target = ADDR_TILE + 10'd4;
      endcase
      first_value  = random_word();
      second_value = random_word();
      if (i % 4 == 0) begin
        first_value[26]  = 1'b1;
        second_value[26] = 1'b1;
      end

      // two writes of one register, served 5 ns apart at known ring edges
      @(negedge ring_clk);
      edge_time = $realtime;
      #(0.1);
      void'(ring_post(make_flit(1'b1, 1'b0, 4'd0, target, first_value), 0, !ring));
      void'(ring_post(make_flit(1'b1, 1'b0, 4'd0, target, second_value), 0, !ring));
      wait_until(edge_time + 12.5 + offset);
      assert_resets(core, ring);
      start = $realtime;
      cycles(4);
      tile = tiles_started;
      send(tile_start_beat(2'd1));
      for (int qx = 0; qx < 4; qx++)
        send(quad_beat(4'(qx), 4'd0, 3'd1, random_colours(), random_coverage(40)));
      send(tile_end_beat());
      wait_until(start + 40.0 - 11.0);
      for (int f = 0; f < 4; f++)
        void'(ring_post(make_flit(1'b0, 1'b0, 4'd0, target, 32'h0), 0, 0));
      wait_until(start + 40.0);
      release_resets(core, ring);
      wait_tile_started(tile);
      if (i == 0)
        $display("NOTE first beat taken %0.1f ns after the reset ended",
                 last_accept_time - last_reset_release_time);
      ring_drain();
      wait_rows_checked(tile, 2);
      ring_post_read(target);
    end
    w_ready_percent = 100;
    wait_quiet();
  endtask

  // Test mode opens every clock gate and takes both resets straight from their pins.
  // Every gated register then loads at every edge, so the unit is reset before
  // it returns to functional mode.
  task automatic test_mode_resets();
    bit [159:0]      quads [$];
    longint unsigned accesses;
    wait_quiet();
    ring_drain();
    cycles(40);

    // idle with the gates open
    wait_until(safe_time($realtime));
    test_mode_window = 1;
    test_mode        = 1'b1;
    accesses         = bank_read_count + longint'(bank_write_count);
    cycles(24);
    if (bank_read_count + longint'(bank_write_count) != accesses)
      fail("bank read or written by an idle unit in test mode");

    // both resets from the pins, and functional mode again while they are held
    assert_resets(1, 1);
    wait_until($realtime + 40.0);
    wait_until(safe_time($realtime));
    test_mode        = 1'b0;
    test_mode_window = 0;
    wait_until($realtime + 40.0);
    release_resets(1, 1);
    ring_cycles(4);
    program_descriptors();
    program_random_states();
    settle();
    quads.delete();
    random_quads(quads, 48, 60, 8'hFF);
    send_tile(2'd1, quads);
  endtask

  task automatic test_reset(bit core, bit ring);
    bit [159:0]  quads [$];
    int unsigned beats_before;
    int unsigned waited;
    realtime     start;
    start_unit(40.0);
    program_descriptors();
    program_random_states();
    settle();

    // in mid-traffic, with ring flits going on
    background_ring = 1;
    fork
      ring_background();
    join_none
    aw_ready_percent = 60;
    w_ready_percent  = 70;
    b_delay_max      = 6;
    quads.delete();
    raster_quads(quads, 80, 8'hFF);
    send_tile(2'd0, quads);
    // Half rate in raster order, so no beat waits ahead of the distributor when the
    // reset comes and its blend state is known
    send(tile_start_beat(2'd1));
    quads.delete();
    raster_quads(quads, 60, 8'hFF);
    foreach (quads[i]) begin
      send(quads[i]);
      pause(1);
    end
    beats_before = w_beats_taken;
    waited = 0;
    while (w_beats_taken < beats_before + 40 && waited < 20000) begin
      cycles(1);
      waited++;
    end
    assert_resets(core, ring);
    start = $realtime;
    if (core) begin
      // new work waits on the port from the first cycle after the reset
      send(tile_start_beat(2'd2));
      quads.delete();
      random_quads(quads, 48, 60, 8'hFF);
      foreach (quads[i])
        send(quads[i]);
    end
    // flits that meet the first ring cycles after the reset
    wait_until(start + 40.0 - 11.0);
    for (int f = 0; f < 4; f++)
      void'(ring_post(make_flit(1'b0, 1'b0, 4'd0, ADDR_BLEND + 10'(f), 32'h0), 0, 0));
    wait_until(start + 40.0);
    release_resets(core, ring);
    send(tile_end_beat());
    wait_quiet();
    if (ring) begin
      program_descriptors();
      program_random_states();
      settle();
    end

    // a second reset during write-out alone
    quads.delete();
    random_quads(quads, 96, 60, 8'hFF);
    send_tile(2'd2, quads);
    wait_frag_empty();
    beats_before = w_beats_taken;
    waited = 0;
    while (w_beats_taken < beats_before + 30 && waited < 20000) begin
      cycles(1);
      waited++;
    end
    pulse_resets(core, ring, 40.0);
    quads.delete();
    random_quads(quads, 48, 60, 8'hFF);
    send_tile(2'd0, quads);
    wait_quiet();
    background_ring = 0;
    ring_drain();
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    if (ring) begin
      program_descriptors();
      program_random_states();
      settle();
    end

    // the reset in every cycle of a ring write's crossing
    sweep_crossing(core, ring);
    if (core && ring) begin
      // both, overlapping but not together
      assert_resets(1, 0);
      wait_until($realtime + 13.0);
      assert_resets(0, 1);
      wait_until($realtime + 40.0);
      release_resets(1, 0);
      wait_until($realtime + 9.0);
      release_resets(0, 1);
      ring_cycles(4);
      program_descriptors();
      program_random_states();
      settle();
      quads.delete();
      random_quads(quads, 48, 60, 8'hFF);
      send_tile(2'd0, quads);
      test_mode_resets();
    end

    check_quiet_unit();

    // STATUS through the refresh after the same reset
    b_delay_max = 0;  // start-up value
    idle_after_reset(core, ring);

    // core resets against the handshakes
    if (core && !ring)
      resets_in_handshakes();
    finish_test();
  endtask

  // STATUS THROUGH THE REFRESH AFTER A RESET
  // The reads come at every ring cycle, so the refresh may still be under way at all of them.
  // No tile is open or owed and no slice is busy, and the words that the refresh loads count only
  // once it has been applied, so every read must show idle.
  task automatic idle_after_reset(bit core, bit ring);
    bit [159:0]   quads [$];
    bit [31:0]    status;
    int unsigned  tags [$];
    ring_result_t result;
    int unsigned  idle_reads;
    bit           reported;
    realtime      reads_end;
    realtime      deadline;
    string        kind;
    kind = core ? (ring ? "both resets" : "a core reset") : "a ring reset";
    program_descriptors();
    program_random_states();
    settle();
    quads.delete();
    random_quads(quads, 64, 60, 8'hFF);
    send_tile(2'd0, quads);
    wait_quiet();
    ring_drain();
    cycles(200);
    ring_read(ADDR_STATUS, status);
    if (!status[0])
      fail("STATUS idle low on a settled unit before the reset");

    // shortest reset, then a read at every ring edge from the eighth after the release
    pulse_resets(core, ring, 40.0);
    repeat (7) @(posedge ring_clk);
    for (int r = 0; r < 200; r++)
      tags.push_back(ring_post(make_flit(1'b0, 1'b0, 4'd0, ADDR_STATUS, 32'h0), 1, 1));
    idle_reads = 0;
    reported   = 0;
    reads_end  = $realtime;
    foreach (tags[r]) begin
      ring_wait(tags[r], result);
      reads_end = result.served_time;
      if (!result.served)
        continue;
      if (result.dut_output[0]) begin
        idle_reads++;
      end else if (!reported) begin
        fail($sformatf("STATUS read at ring edge %0d after %s returned idle 0 with no work in the unit",
                       r + 8, kind));
        reported = 1;
      end
    end
    $display("NOTE %0d of 200 STATUS reads after %s returned idle 1", idle_reads, kind);

    // 100 ring cycles are ample for the refresh of every register
    deadline = reads_end + 100 * ring_period;
    while (!frag_ready && $realtime < deadline)
      cycles(1);
    if (!frag_ready)
      fail($sformatf("frag_ready still low 100 ring cycles after the last STATUS read, after %s",
                     kind));
    else
      $display("NOTE frag_ready high %0.1f ns after the last STATUS read", $realtime - reads_end);

    // the unit takes a tile again
    if (ring) begin
      program_descriptors();
      program_random_states();
      settle();
    end
    quads.delete();
    random_quads(quads, 64, 60, 8'hFF);
    send_tile(2'd1, quads);
    wait_quiet();
  endtask

  // CORE RESETS AGAINST THE HANDSHAKES
  // A tile writes out while the next one streams in, with every AXI ready high and a beat always
  // on the fragment port, and rst_n falls at a random point of a clk cycle. The port monitor
  // judges every edge of each reset.
  task automatic resets_in_handshakes();
    bit [159:0]  quads [$];
    int unsigned resets;
    int unsigned target;
    int unsigned beats_before;
    int unsigned waited;
    realtime     start;
    program_descriptors();
    program_random_states();
    settle();
    resets = 8;
    for (int r = 0; r < resets; r++) begin
      quads.delete();
      raster_quads(quads, 80, 8'hFF);
      send_tile(2'(r % 3), quads);
      quads.delete();
      raster_quads(quads, 80, 8'hFF);
      send_tile(2'((r + 1) % 3), quads);

      // W beats and fragment beats both moving
      target = w_beats_taken + random_range(1, 160);
      beats_before = w_beats_taken;
      waited = 0;
      cycles(1);
      while (!(w_beats_taken >= target && w_beats_taken != beats_before
               && frag_queue.size() != 0)) begin
        if (waited > 20000) begin
          fail("no W beat and fragment beat in flight together");
          break;
        end
        beats_before = w_beats_taken;
        cycles(1);
        waited++;
      end
      wait_until($realtime + clk_period * random_range(0, 999) / 1000.0);
      assert_resets(1, 0);
      start = $realtime;

      // the sender keeps a beat on the port through the reset
      send(tile_start_beat(2'd3));
      quads.delete();
      random_quads(quads, 32, 60, 8'hFF);
      foreach (quads[i])
        send(quads[i]);
      wait_until(start + 40.0);
      release_resets(1, 0);
      send(tile_end_beat());
    end
    wait_quiet();
    $display("NOTE %0d core resets in traffic; handshakes judged at %0d clk edges in core reset, %0d of them at power-up",
             resets, handshake_edges, power_up_edges);
  endtask

  // LATENCY WITHOUT CONTENTION
  task automatic latency_case(string name, bit [159:0] leading [$], int unsigned gap,
                              bit [159:0] quad, inout int unsigned worst);
    int unsigned count_before;
    int unsigned latency;
    cycles(60);
    count_before = bank_write_count;
    foreach (leading[i])
      send(leading[i]);
    pause(gap);
    send(quad);
    wait_frag_empty();
    cycles(40);
    if (bank_write_count == count_before || bank_write_time < last_quad_accept_time) begin
      fail($sformatf("latency %s: no bank write seen after the quad (SRAM model probe missing?)",
                     name));
      return;
    end
    latency = $rtoi((bank_write_time - last_quad_accept_time) / clk_period + 0.5);
    $display("NOTE latency %s: %0d cycles", name, latency);
    if (latency > worst)
      worst = latency;
  endtask

  task automatic test_latency();
    bit [159:0]  none [$];
    bit [159:0]  start [$];
    int unsigned worst;
    int unsigned configuration;
    worst = 0;
    start_unit();
    program_descriptors();
    set_blend(3'd0, blend_control(4'd6, 4'd7, 4'd1, 4'd7, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    settle();
    start.push_back(tile_start_beat(2'd2));

    // behind configuration beats, which is contention and not counted
    for (int repeat_case = 0; repeat_case < 2; repeat_case++) begin
      set_blend(3'd0, blend_control(4'd6, 4'd7, 4'd1, 4'd7, 3'd0, 3'd0, 4'hF, 1'b1),
                32'(repeat_case));
      settle();
      configuration = 0;
      latency_case(repeat_case == 0 ? "first quad after the refresh, all sixteen words pending"
                                    : "tile start then quad behind one configuration beat", start, 0,
                   quad_beat(4'd0, 4'd3, 3'd0, random_colours(), 16'hFFFF), configuration);
      send(tile_end_beat());
      wait_quiet();
    end

    for (int gap = 0; gap < 4; gap++) begin
      latency_case($sformatf("tile start then quad %0d cycles later", gap + 1), start, gap,
                   quad_beat(4'(gap), 4'(gap + 3), 3'd0, random_colours(), 16'hFFFF), worst);
      latency_case("lone quad", none, 0,
                   quad_beat(4'(gap + 8), 4'(gap), 3'd0, random_colours(), 16'hFFFF), worst);
      none.push_back(quad_beat(4'(gap + 4), 4'd12, 3'd0, random_colours(), 16'hFFFF));
      latency_case("quad behind a quad of another slice", none, 0,
                   quad_beat(4'(gap + 5), 4'd12, 3'd0, random_colours(), 16'hFFFF), worst);
      none.delete();
      send(tile_end_beat());
      wait_quiet();
    end
    $display("FIGURE latency_cycles %0d", worst);
    finish_test();
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    bit [159:0]      quads [$];
    bit [159:0]      tail [$];
    int unsigned     first;
    int unsigned     last;
    int unsigned     tiles;
    realtime         window_start;
    realtime         window_end;
    realtime         idle_start;
    realtime         window_cycles;
    longint unsigned samples;
    start_unit();
    set_descriptor(2'd0, 32'h1000_0000, 16'd4096, FORMAT_RGBA8, 32'h0000_0000);
    set_descriptor(2'd1, 32'h1800_0000, 16'd4096, FORMAT_RGB10A2, 32'h3F20_1008);
    set_blend(3'd0, blend_control(4'd6, 4'd7, 4'd1, 4'd7, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    set_blend(3'd1, blend_control(4'd1, 4'd1, 4'd1, 4'd1, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    set_blend(3'd2, blend_control(4'd1, 4'd0, 4'd1, 4'd0, 3'd0, 3'd0, 4'hF, 1'b0), 32'h0);
    set_blend(3'd3, blend_control(4'd4, 4'd0, 4'd8, 4'd0, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    set_blend(3'd4, blend_control(4'd1, 4'd7, 4'd1, 4'd7, 3'd0, 3'd0, 4'hF, 1'b1), 32'h0);
    set_blend(3'd5, blend_control(4'd10, 4'd11, 4'd12, 4'd13, 3'd0, 3'd0, 4'hF, 1'b1), 32'h8040_C020);
    set_blend(3'd6, blend_control(4'd0, 4'd0, 4'd0, 4'd0, 3'd3, 3'd3, 4'b0111, 1'b1), 32'h0);
    set_blend(3'd7, blend_control(4'd1, 4'd1, 4'd1, 4'd1, 3'd4, 3'd4, 4'hF, 1'b1), 32'h0);
    settle();

    tiles = 6;
    first = tiles_started;
    for (int t = 0; t < tiles; t++) begin
      quads.delete();
      tail.delete();
      raster_quads(quads, 90, 8'hFF);
      for (int q = 0; q < 32; q++)
        quads.push_back(random_quad(4'(q % 16), 4'(6 + q / 16), pick_state(8'hFF), 90));
      // one tile ends on six quads of a single slice, the worst case for write-out
      if (t == 3) begin
        for (int q = quads.size() - 1; q >= 0 && tail.size() < 6; q--)
          if (owner(quads[q][147:144], quads[q][151:148]) == 3'd2 && quads[q][151:148] > 4'd8) begin
            tail.push_front(quads[q]);
            quads.delete(q);
          end
        foreach (tail[i])
          quads.push_back(tail[i]);
      end
      send_tile(2'(t % 2), quads);
    end
    last = first + tiles - 1;
    wait_quiet();

    window_start  = tile_end_time[first];
    window_end    = tile_end_time[last];
    window_cycles = (window_end - window_start) / clk_period;
    samples       = tile_end_samples[last] - tile_end_samples[first];
    cycles(40);
    idle_start = $realtime;
    cycles(500);
    $display("FIGURE sustained_start_ns %0d", $rtoi(window_start));
    $display("FIGURE sustained_end_ns %0d", $rtoi(window_end));
    $display("FIGURE samples_per_cycle %0.2f", samples / window_cycles);
    $display("FIGURE writeout_cycles %0d", writeout_worst);
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    if (writeout_tiles != tiles)
      fail($sformatf("write-out measured on %0d tiles of %0d", writeout_tiles, tiles));
    finish_test();
  endtask

  // RANDOM MIX
  task automatic test_random();
    bit [159:0] quads [$];
    start_unit();
    for (int d = 0; d < 4; d++)
      set_descriptor(2'(d), random_word() & TILE_BASE_MASK, 16'(random_range(0, 511) * 128),
                     2'(random_range(0, 3)), random_colour());
    program_random_states();
    settle();
    aw_ready_percent = random_range(40, 100);
    w_ready_percent  = random_range(40, 100);
    b_delay_max      = random_range(0, 8);
    b_error_percent  = 3;
    frag_gap_percent = 8;
    background_ring  = 1;
    fork
      ring_background();
    join_none
    for (int t = 0; t < 8; t++) begin
      quads.delete();
      random_quads(quads, random_range(0, 300), random_range(0, 100), 8'hFF);
      for (int i = 0; i < quads.size(); i++) begin
        if (random_chance(3))
          quads.insert(i, {BEAT_RESERVED, 158'h0});
        else if (random_chance(2))
          quads.insert(i, quad_beat(4'(random_range(0, 15)), 4'(random_range(0, 15)),
                                    3'(random_range(0, 7)), random_colours(), 16'h0000));
      end
      send_tile(2'(random_range(0, 2)), quads);
      if (random_chance(40)) begin
        wait_last_tile_leaving();
        background_ring = 0;
        ring_drain();
        set_blend(3'(random_range(0, 7)), random_control(), random_word());
        if (random_chance(50))
          set_descriptor(2'(random_range(0, 3)), random_word() & TILE_BASE_MASK,
                         16'(random_range(0, 511) * 128), 2'(random_range(0, 3)), random_colour());
        settle();
        background_ring = 1;
        fork
          ring_background();
        join_none
      end
    end
    wait_quiet();
    background_ring = 0;
    ring_drain();
    b_error_percent = 0;
    frag_gap_percent = 0;
    if (error_expected) begin
      cycles(60);
      ring_write(ADDR_CONTROL, 32'h1);
    end
    finish_test();
  endtask

endmodule
