// Self-checking unit testbench of the register ring across both clocks and resets.
`timescale 1ps/100fs

module rop_register_ring_tb;

  // CLOCKS
  // The ring clock starts at a seed-dependent offset. With 943 ps against
  // 5000 ps the phase between the clocks moves by 285 ps every ring cycle.
  integer seed;
  integer ring_offset;
  real    clk_half;
  reg     clk;
  reg     ring_clk;

  initial begin
    clk = 1'b0;
    clk_half = 471.5;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ring_offset = 700 + (seed * 613) % 4000;
    #(ring_offset);
    forever #2500 ring_clk = ~ring_clk;
  end

  // RESETS
  reg  rst_n_pin;
  reg  ring_rst_n_pin;
  wire rst_n_clk;
  wire rst_n_ring;
  wire ring_rst_n_ring;
  wire ring_rst_n_clk;

  rop_reset_sync u_core_clk_sync (
    .clk      (clk),
    .rst_n_in (rst_n_pin),
    .test_mode(1'b0),
    .rst_n_out(rst_n_clk)
  );

  rop_reset_sync u_core_ring_sync (
    .clk      (ring_clk),
    .rst_n_in (rst_n_pin),
    .test_mode(1'b0),
    .rst_n_out(rst_n_ring)
  );

  rop_reset_sync u_ring_ring_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n_pin),
    .test_mode(1'b0),
    .rst_n_out(ring_rst_n_ring)
  );

  rop_reset_sync u_ring_clk_sync (
    .clk      (clk),
    .rst_n_in (ring_rst_n_pin),
    .test_mode(1'b0),
    .rst_n_out(ring_rst_n_clk)
  );

  // DEVICE UNDER TEST
  reg          ring_in_valid;
  reg  [47:0]  ring_in_data;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  wire [511:0] blend_words;
  wire [15:0]  blend_pending;
  reg  [15:0]  blend_sent;
  wire [127:0] tile_base;
  wire [63:0]  tile_pitch;
  wire [7:0]   tile_format;
  wire [127:0] tile_clear;
  wire         configured;
  wire         error_clear;
  reg          status_idle;
  reg          status_error;
  reg  [15:0]  tiles_done;

  rop_register_ring dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_ring),
    .core_rst_n_ring(rst_n_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n_clk),
    .ring_rst_n_core(ring_rst_n_clk),
    .test_mode      (1'b0),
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

  // RESULT COUNTS
  integer errors;
  integer passed;
  integer failed;
  integer test_errors;
  string  test_name;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors - test_errors <= 5)
      $display("ERROR %0t ps [%s] %s", $time, test_name, message);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = errors;
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      passed = passed + 1;
      $display("PASS %s at %0.1f us", test_name, $realtime / 1.0e6);
    end else begin
      failed = failed + 1;
      $display("FAIL %s (%0d errors)", test_name, errors - test_errors);
    end
  endtask

  // REGISTER MAP
  function automatic [31:0] stored_mask(input [9:0] address);
    if (address >= 10'h020)
      stored_mask = 32'h0000_0000;
    else if (address < 10'h010)
      stored_mask = address[0] ? 32'hFFFF_FFFF : 32'h07FF_FFFF;
    else if (address[1:0] == 2'd0)
      stored_mask = 32'hFFFF_FF80;
    else if (address[1:0] == 2'd1)
      stored_mask = 32'h0003_FF80;
    else if (address[1:0] == 2'd2)
      stored_mask = 32'hFFFF_FFFF;
    else
      stored_mask = 32'h0000_0000;
  endfunction

  function automatic [31:0] reset_word(input [9:0] address);
    reset_word = (address < 10'h010 && !address[0]) ? 32'h03C0_0101 : 32'h0000_0000;
  endfunction

  function automatic forwarded(input [9:0] address, input clear_bit);
    forwarded = (stored_mask(address) != 32'd0) || (address == 10'h020 && clear_bit);
  endfunction

  // RING MODEL
  // The model serves flits as the specification's table says and checks
  // every output flit, every FIFO push and every refresh word.
  logic [31:0] ring_model [0:31];
  logic        expect_known;
  logic        expect_valid;
  logic [47:0] expect_data;
  logic        expect_status;
  logic [37:0] fifo_queue [$];
  integer      host_pushes;
  integer      refresh_pushes;
  integer      full_pushes;

  // status history for STATUS reads
  logic [31:0] status_now;
  logic [31:0] status_prev;
  realtime     status_changed;
  realtime     reset_seen;

  assign status_now = {tiles_done, 14'd0, status_error, status_idle};

  task automatic set_status(input logic idle, input logic error, input logic [15:0] done);
    status_prev = status_now;
    status_changed = $realtime;
    status_idle = idle;
    status_error = error;
    tiles_done = done;
  endtask

  function automatic status_field_ok(input [31:0] value, input [31:0] field);
    logic [31:0] reset_status;
    logic        ok;
    reset_status = 32'h0000_0001;
    ok = ((value & field) == (status_now & field));
    if ($realtime - status_changed < 40000.0)
      ok = ok || ((value & field) == (status_prev & field));
    if ($realtime - reset_seen < 80000.0)
      ok = ok || ((value & field) == (reset_status & field));
    status_field_ok = ok;
  endfunction

  always @(posedge ring_clk) begin : flit_model
    logic        in_valid;
    logic        in_write;
    logic        in_ack;
    logic [3:0]  in_hop;
    logic [9:0]  in_address;
    logic [31:0] in_data;
    logic        node_in_reset;
    logic        write_side;
    logic        served;
    logic        decrement;
    logic        host;
    logic [47:0] next_flit;
    logic [5:0]  push_address;
    logic [31:0] push_word;
    integer      a;

    // flit of the previous cycle
    if (expect_known) begin
      if (ring_out_valid !== expect_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
      else if (expect_status) begin
        if (ring_out_data[47:32] !== expect_data[47:32])
          fail($sformatf("STATUS flit header %h, expected %h", ring_out_data[47:32], expect_data[47:32]));
        if (!status_field_ok(ring_out_data[31:0], 32'h0000_0001) ||
            !status_field_ok(ring_out_data[31:0], 32'h0000_0002) ||
            !status_field_ok(ring_out_data[31:0], 32'hFFFF_0000) ||
            ring_out_data[15:2] !== 14'd0)
          fail($sformatf("STATUS read %h, now %h", ring_out_data[31:0], status_now));
      end else if (ring_out_data !== expect_data)
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expect_data));
    end

    in_valid = ring_in_valid;
    {in_write, in_ack, in_hop, in_address, in_data} = ring_in_data;
    node_in_reset = !ring_rst_n_ring;
    write_side = ring_rst_n_ring && rst_n_ring;
    served = in_valid && !in_ack && (in_hop == 4'd0) && !node_in_reset;
    decrement = in_valid && !in_ack && !served;

    next_flit = ring_in_data;
    expect_status = 1'b0;
    if (served)
      next_flit[46] = 1'b1;
    if (decrement)
      next_flit[45:42] = in_hop - 4'd1;
    if (served && !in_write) begin
      if (in_address < 10'h020)
        next_flit[31:0] = ring_model[in_address[4:0]];
      else if (in_address == 10'h021)
        expect_status = 1'b1;
      else
        next_flit[31:0] = 32'd0;
    end

    // crossing FIFO push
    host = served && in_write && write_side && forwarded(in_address, in_data[0]);
    push_address = dut.u_fifo.push_data[37:32];
    push_word = dut.u_fifo.push_data[31:0];
    if (host) begin
      if (dut.u_fifo.push !== 1'b1 || dut.u_fifo.push_data !== {in_address[5:0], in_data})
        fail($sformatf("host write %h <= %h not pushed", in_address, in_data));
      if (dut.u_fifo.full)
        full_pushes = full_pushes + 1;
      host_pushes = host_pushes + 1;
    end else if (dut.u_fifo.push === 1'b1) begin
      if (served)
        fail("refresh pushed in a cycle with a served flit");
      if (!write_side)
        fail("push while the write side is in reset");
      if (push_address == 6'h21)
        refresh_pushes = refresh_pushes + 1;
      else if (stored_mask({4'd0, push_address}) == 32'd0)
        fail($sformatf("refresh pushed address %h", push_address));
      else if (push_word !== ring_model[push_address[4:0]])
        fail($sformatf("refresh word %h = %h, register holds %h", push_address, push_word, ring_model[push_address[4:0]]));
      else
        refresh_pushes = refresh_pushes + 1;
    end
    if (dut.u_fifo.push === 1'b1 && dut.u_fifo.full === 1'b1)
      fail("push into a full FIFO");
    if (write_side && dut.u_fifo.push === 1'b1 && dut.u_fifo.full === 1'b0)
      fifo_queue.push_back(dut.u_fifo.push_data);

    // ring-side registers
    if (node_in_reset) begin
      for (a = 0; a < 32; a = a + 1)
        ring_model[a] = reset_word(a[9:0]);
    end else if (served && in_write && in_address < 10'h020)
      ring_model[in_address[4:0]] = in_data & stored_mask(in_address);

    expect_valid = in_valid;
    expect_data = next_flit;
    expect_known = 1'b1;
  end

  // CORE MODEL
  // The core copy is modelled from the entries that leave the FIFO, one edge
  // for the capture and one for the load, and compared at every core edge.
  logic [31:0] core_model [0:31];
  logic [15:0] pending_model;
  logic        configured_model;
  logic        error_clear_model;
  logic        core_known;
  logic        popped_valid_model;
  logic [37:0] popped_model;
  logic [31:0] refresh_seen;
  integer      garbage;
  integer      error_clears;

  function automatic [511:0] model_blend_words();
    integer w;
    for (w = 0; w < 16; w = w + 1)
      model_blend_words[32*w +: 32] = core_model[w];
  endfunction

  always @(posedge clk) begin : core_monitor
    logic        read_side;
    logic [5:0]  address;
    logic [15:0] load;
    integer      a;
    integer      d;

    read_side = rst_n_clk && ring_rst_n_clk;

    // outputs against the model
    if (core_known) begin
      if (blend_words !== model_blend_words())
        fail("blend_words differ from the entries popped");
      for (d = 0; d < 4; d = d + 1) begin
        if (tile_base[32*d +: 32] !== core_model[16+4*d])
          fail($sformatf("tile_base[%0d] %h, expected %h", d, tile_base[32*d +: 32], core_model[16+4*d]));
        if (tile_pitch[16*d +: 16] !== core_model[17+4*d][15:0])
          fail($sformatf("tile_pitch[%0d] %h, expected %h", d, tile_pitch[16*d +: 16], core_model[17+4*d][15:0]));
        if (tile_format[2*d +: 2] !== core_model[17+4*d][17:16])
          fail($sformatf("tile_format[%0d] %h, expected %h", d, tile_format[2*d +: 2], core_model[17+4*d][17:16]));
        if (tile_clear[32*d +: 32] !== core_model[18+4*d])
          fail($sformatf("tile_clear[%0d] %h, expected %h", d, tile_clear[32*d +: 32], core_model[18+4*d]));
        if (tile_base[32*d +: 7] !== 7'd0 || tile_pitch[16*d +: 7] !== 7'd0)
          fail("descriptor bits 6:0 are not zero");
      end
      if (blend_pending !== pending_model)
        fail($sformatf("blend_pending %h, expected %h", blend_pending, pending_model));
      if (configured !== configured_model)
        fail($sformatf("configured %b, expected %b", configured, configured_model));
      if (error_clear !== error_clear_model)
        fail($sformatf("error_clear %b, expected %b", error_clear, error_clear_model));
    end

    // the load of the entry captured at the previous edge
    load = 16'd0;
    if (popped_valid_model && popped_model[37:36] == 2'b00)
      load[popped_model[35:32]] = 1'b1;
    if (!rst_n_clk) begin
      for (a = 0; a < 32; a = a + 1)
        core_model[a] = reset_word(a[9:0]);
      pending_model = 16'd0;
      error_clear_model = 1'b0;
    end else begin
      if (popped_valid_model && popped_model[37:32] < 6'h20)
        core_model[popped_model[36:32]] = popped_model[31:0] & stored_mask({5'd0, popped_model[36:32]});
      pending_model = load | (pending_model & ~blend_sent);
      error_clear_model = popped_valid_model && popped_model[37:32] == 6'h20;
      if (error_clear_model)
        error_clears = error_clears + 1;
    end
    if (!read_side)
      configured_model = 1'b0;
    else if (popped_valid_model && popped_model[37:32] == 6'h21)
      configured_model = 1'b1;
    if (!read_side)
      refresh_seen = 32'd0;

    // the entry taken at this edge
    popped_valid_model = read_side && dut.u_fifo.read_valid === 1'b1;
    if (popped_valid_model) begin
      popped_model = dut.u_fifo.read_data;
      address = popped_model[37:32];
      if (dut.u_fifo.pop !== 1'b1)
        fail("entry seen but not popped");
      if (fifo_queue.size() == 0) begin
        garbage = garbage + 1;
        fail($sformatf("garbage entry %h popped from an empty FIFO", popped_model));
      end else begin
        if (fifo_queue[0] !== popped_model) begin
          garbage = garbage + 1;
          fail($sformatf("entry %h popped, %h pushed", popped_model, fifo_queue[0]));
        end
        void'(fifo_queue.pop_front());
      end
      if (address < 6'h20)
        refresh_seen[address[4:0]] = 1'b1;
      if (address == 6'h21 && (refresh_seen | 32'h8888_0000) !== 32'hFFFF_FFFF)
        fail($sformatf("refresh marker after words %h only", refresh_seen));
    end
    if (!rst_n_clk)
      core_known = 1'b1;
  end

  // GRAY STEPS
  // A crossing Gray word may move by more than one bit only while the
  // synchronizers that sample it are held in reset.
  logic [3:0]  write_gray_last;
  logic [3:0]  read_gray_last;
  logic [15:0] done_gray_last;
  integer      max_fill;
  integer      full_cycles;
  logic        slow_core;

  function automatic integer bit_count(input logic [15:0] value);
    integer k;
    bit_count = 0;
    for (k = 0; k < 16; k = k + 1)
      bit_count = bit_count + value[k];
  endfunction

  function automatic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    gray_to_binary[2] = gray[3] ^ gray[2];
    gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
    gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  always @(posedge ring_clk) begin : ring_gray_monitor
    logic [3:0] fill;
    #1;
    if (bit_count({12'd0, dut.u_fifo.write_gray ^ write_gray_last}) > 1 && dut.u_fifo.read_rst_n !== 1'b0)
      fail($sformatf("write pointer stepped %h to %h while the read side runs", write_gray_last, dut.u_fifo.write_gray));
    write_gray_last = dut.u_fifo.write_gray;
    fill = dut.u_fifo.write_binary - gray_to_binary(dut.u_fifo.read_gray_sync);
    if (!slow_core && {28'd0, fill} > max_fill)
      max_fill = {28'd0, fill};
    if (dut.u_fifo.full === 1'b1)
      full_cycles = full_cycles + 1;
  end

  always @(posedge clk) begin : core_gray_monitor
    #1;
    if (bit_count({12'd0, dut.u_fifo.read_gray ^ read_gray_last}) > 1 && dut.u_fifo.write_rst_n !== 1'b0)
      fail($sformatf("read pointer stepped %h to %h while the write side runs", read_gray_last, dut.u_fifo.read_gray));
    read_gray_last = dut.u_fifo.read_gray;
    if (bit_count(dut.u_status.done_gray ^ done_gray_last) > 1 && dut.u_status.ring_rst_n !== 1'b0)
      fail($sformatf("tiles done Gray stepped %h to %h", done_gray_last, dut.u_status.done_gray));
    done_gray_last = dut.u_status.done_gray;
  end

  // STIMULUS
  task automatic idle_cycle();
    @(posedge ring_clk);
    #1000;
    ring_in_valid = 1'b0;
    ring_in_data = {16'($urandom), $urandom};
  endtask

  task automatic drive(input logic write, input logic ack, input logic [3:0] hop,
                       input logic [9:0] address, input logic [31:0] data);
    @(posedge ring_clk);
    #1000;
    ring_in_valid = 1'b1;
    ring_in_data = {write, ack, hop, address, data};
  endtask

  // One flit, then its output flit
  task automatic transact(input logic write, input logic ack, input logic [3:0] hop,
                          input logic [9:0] address, input logic [31:0] data,
                          output logic [47:0] result);
    drive(write, ack, hop, address, data);
    @(posedge ring_clk);
    #1;
    result = ring_out_data;
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] data);
    logic [47:0] result;
    transact(1'b1, 1'b0, 4'd0, address, data, result);
    if (result !== {1'b1, 1'b1, 4'd0, address, data})
      fail($sformatf("write flit returned %h", result));
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [31:0] value);
    logic [47:0] result;
    transact(1'b0, 1'b0, 4'd0, address, 32'hDEAD_BEEF, result);
    if (result[47:32] !== {1'b0, 1'b1, 4'd0, address})
      fail($sformatf("read flit header %h", result[47:32]));
    value = result[31:0];
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("read %h returned %h, expected %h", address, value, expected));
  endtask

  task automatic wait_ring(input integer cycles);
    repeat (cycles) idle_cycle();
  endtask

  // Traffic of one flit per ring cycle, mostly served writes
  logic   traffic_on;

  function automatic [9:0] random_forwarded_address();
    logic [9:0] address;
    address = 10'($urandom_range(0, 31));
    if (address[4] && address[1:0] == 2'b11)
      address = 10'h020;
    random_forwarded_address = address;
  endfunction

  initial begin : traffic
    integer choice;
    traffic_on = 1'b0;
    forever begin
      @(posedge ring_clk);
      if (traffic_on) begin
        #1000;
        choice = $urandom_range(0, 99);
        ring_in_valid = 1'b1;
        if (choice < 80)
          ring_in_data = {1'b1, 1'b0, 4'd0, random_forwarded_address(), $urandom};
        else if (choice < 90)
          ring_in_data = {1'b0, 1'b0, 4'd0, 10'($urandom_range(0, 33)), 32'd0};
        else if (choice < 94)
          ring_in_data = {1'($urandom_range(0, 1)), 1'b0, 4'($urandom_range(1, 15)), 10'($urandom), $urandom};
        else if (choice < 97)
          ring_in_data = {1'($urandom_range(0, 1)), 1'b1, 4'($urandom), 10'($urandom), $urandom};
        else
          ring_in_valid = 1'b0;
      end
    end
  end

  // Drain the FIFO and compare the core copy with the ring registers
  task automatic check_core_matches_ring();
    integer a;
    wait_ring(20);
    if (fifo_queue.size() != 0)
      fail($sformatf("%0d entries left in the FIFO", fifo_queue.size()));
    for (a = 0; a < 32; a = a + 1)
      if (core_model[a] !== ring_model[a])
        fail($sformatf("core copy %h = %h, ring holds %h", a, core_model[a], ring_model[a]));
  endtask

  task automatic wait_configured(input real limit_ps);
    realtime start;
    start = $realtime;
    while (configured !== 1'b1 && $realtime - start < limit_ps)
      @(posedge clk);
    if (configured !== 1'b1)
      fail("configured never rose after the reset");
  endtask

  task automatic clear_pending();
    @(posedge clk);
    #100;
    blend_sent = 16'hFFFF;
    @(posedge clk);
    #100;
    blend_sent = 16'h0000;
  endtask

  // kind 0 core, 1 ring, 2 both
  task automatic pulse_reset(input integer kind, input real length_ps);
    fifo_queue.delete();
    reset_seen = $realtime + length_ps + 30000.0;
    if (kind != 1)
      rst_n_pin = 1'b0;
    if (kind != 0)
      ring_rst_n_pin = 1'b0;
    #(length_ps);
    rst_n_pin = 1'b1;
    ring_rst_n_pin = 1'b1;
  endtask

  // Wait for the ring clock edge after which the write side runs again
  task automatic wait_write_side();
    do begin
      @(posedge ring_clk);
      #1;
    end while (!(ring_rst_n_ring && rst_n_ring));
  endtask

  // SWEEP
  // One reset per phase, started at a growing offset after a ring edge that
  // pushes, under a write in nearly every ring cycle.
  task automatic sweep(input integer kind, input real length_ps, input integer phases);
    integer      phase;
    string       kinds [0:2];
    kinds[0] = "core";
    kinds[1] = "ring";
    kinds[2] = "both";
    for (phase = 0; phase < phases; phase = phase + 1) begin
      begin_test($sformatf("sweep %s reset %0.1f ns phase %0d", kinds[kind], length_ps / 1000.0, phase));
      traffic_on = 1'b1;
      repeat (6) @(posedge ring_clk);
      #(phase * 413.3 + 0.3);
      pulse_reset(kind, length_ps);
      if (configured !== 1'b0)
        fail("configured high at the end of the reset");
      wait_configured(8000000.0);
      repeat (8) @(posedge ring_clk);
      traffic_on = 1'b0;
      wait_ring(1);
      check_core_matches_ring();
      if (blend_pending !== 16'hFFFF)
        fail($sformatf("blend_pending %h after the refresh", blend_pending));
      clear_pending();
      end_test();
    end
  endtask

  // TESTS
  logic [31:0] value;
  logic [47:0] result;
  logic [31:0] snapshot [0:31];
  logic [511:0] blend_snapshot;
  logic [127:0] clear_snapshot;
  integer       a;
  integer       i;
  integer       count;
  logic [15:0]  last_done;
  real          reset_ps;

  initial begin
    errors = 0;
    max_fill = 0;
    full_cycles = 0;
    slow_core = 1'b0;
    write_gray_last = 4'd0;
    read_gray_last = 4'd0;
    done_gray_last = 16'd0;
    passed = 0;
    failed = 0;
    garbage = 0;
    host_pushes = 0;
    refresh_pushes = 0;
    full_pushes = 0;
    error_clears = 0;
    expect_known = 1'b0;
    core_known = 1'b0;
    popped_valid_model = 1'b0;
    popped_model = 38'd0;
    refresh_seen = 32'd0;
    configured_model = 1'b0;
    pending_model = 16'd0;
    error_clear_model = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 48'd0;
    blend_sent = 16'd0;
    status_idle = 1'b1;
    status_error = 1'b0;
    tiles_done = 16'hFFF0;
    status_prev = 32'hFFF0_0001;
    status_changed = 0.0;
    reset_seen = 0.0;
    rst_n_pin = 1'b1;
    ring_rst_n_pin = 1'b1;
    if (!$value$plusargs("reset_ps=%f", reset_ps))
      reset_ps = 10000.0;
    for (a = 0; a < 32; a = a + 1) begin
      ring_model[a] = reset_word(a[9:0]);
      core_model[a] = reset_word(a[9:0]);
    end

    // power-up with both resets
    begin_test("power-up refresh");
    #100.3;
    pulse_reset(2, 40000.0);
    wait_configured(3000000.0);
    wait_ring(4);
    for (a = 0; a < 32; a = a + 1)
      if (core_model[a] !== reset_word(a[9:0]))
        fail($sformatf("core copy %h = %h after power-up", a, core_model[a]));
    if (blend_words[31:0] !== 32'h03C0_0101 || blend_words[63:32] !== 32'd0)
      fail("blend state 0 not at its reset value");
    if (blend_pending !== 16'hFFFF)
      fail("refresh did not set every pending bit");
    if (refresh_pushes != 29)
      fail($sformatf("%0d refresh pushes, expected 29", refresh_pushes));
    end_test();

    begin_test("hop 0 reads of every address");
    for (a = 0; a < 34; a = a + 1)
      expect_read(a[9:0], a == 33 ? status_now : reset_word(a[9:0]) & stored_mask(a[9:0]));
    expect_read(10'h040, 32'd0);
    expect_read(10'h3FF, 32'd0);
    end_test();

    begin_test("hop 1 flits pass unserved");
    transact(1'b1, 1'b0, 4'd1, 10'h001, 32'h1234_5678, result);
    if (result !== {1'b1, 1'b0, 4'd0, 10'h001, 32'h1234_5678})
      fail($sformatf("hop 1 write returned %h", result));
    transact(1'b0, 1'b0, 4'd1, 10'h000, 32'hCAFE_0000, result);
    if (result !== {1'b0, 1'b0, 4'd0, 10'h000, 32'hCAFE_0000})
      fail($sformatf("hop 1 read returned %h", result));
    transact(1'b1, 1'b0, 4'd9, 10'h012, 32'h5555_5555, result);
    if (result !== {1'b1, 1'b0, 4'd8, 10'h012, 32'h5555_5555})
      fail($sformatf("hop 9 write returned %h", result));
    expect_read(10'h001, 32'd0);
    expect_read(10'h012, 32'd0);
    end_test();

    begin_test("acknowledged flits pass unchanged");
    transact(1'b1, 1'b1, 4'd0, 10'h003, 32'hAAAA_0001, result);
    if (result !== {1'b1, 1'b1, 4'd0, 10'h003, 32'hAAAA_0001})
      fail($sformatf("acknowledged write returned %h", result));
    transact(1'b0, 1'b1, 4'd0, 10'h002, 32'hAAAA_0002, result);
    if (result !== {1'b0, 1'b1, 4'd0, 10'h002, 32'hAAAA_0002})
      fail($sformatf("acknowledged read returned %h", result));
    transact(1'b1, 1'b1, 4'd6, 10'h010, 32'hAAAA_0003, result);
    if (result !== {1'b1, 1'b1, 4'd6, 10'h010, 32'hAAAA_0003})
      fail($sformatf("acknowledged hop 6 write returned %h", result));
    expect_read(10'h003, 32'd0);
    expect_read(10'h002, 32'h03C0_0101);
    expect_read(10'h010, 32'd0);
    end_test();

    begin_test("reads after writes");
    ring_write(10'h000, 32'hFFFF_FFFF);
    ring_write(10'h001, 32'h8765_4321);
    ring_write(10'h010, 32'hFFFF_FFFF);
    ring_write(10'h011, 32'hFFFF_FFFF);
    ring_write(10'h012, 32'h1122_3344);
    ring_write(10'h013, 32'hFFFF_FFFF);
    ring_write(10'h020, 32'hFFFF_FFFE);
    ring_write(10'h021, 32'hFFFF_FFFF);
    ring_write(10'h040, 32'h0BAD_0BAD);
    ring_write(10'h201, 32'h0BAD_0BAD);
    expect_read(10'h000, 32'h07FF_FFFF);
    expect_read(10'h001, 32'h8765_4321);
    expect_read(10'h010, 32'hFFFF_FF80);
    expect_read(10'h011, 32'h0003_FF80);
    expect_read(10'h012, 32'h1122_3344);
    expect_read(10'h013, 32'h0000_0000);
    expect_read(10'h020, 32'h0000_0000);
    expect_read(10'h021, status_now);
    expect_read(10'h040, 32'h0000_0000);
    for (i = 0; i < 200; i = i + 1) begin
      a = $urandom_range(0, 40);
      if ($urandom_range(0, 1) == 1)
        ring_write(a[9:0], $urandom);
      else
        ring_read(a[9:0], value);
    end
    for (a = 0; a < 32; a = a + 1) begin
      value = $urandom;
      ring_write(a[9:0], value);
      expect_read(a[9:0], value & stored_mask(a[9:0]));
    end
    end_test();

    begin_test("core copy and descriptor fields");
    ring_write(10'h014, 32'h0000_0FFF);
    ring_write(10'h015, 32'h0002_A5FF);
    ring_write(10'h01A, 32'hC0C0_C0C0);
    ring_write(10'h00B, 32'h0101_0101);
    check_core_matches_ring();
    if (tile_base[63:32] !== 32'h0000_0F80)
      fail($sformatf("tile_base[1] %h", tile_base[63:32]));
    if (tile_pitch[31:16] !== 16'hA580 || tile_format[3:2] !== 2'd2)
      fail($sformatf("tile 1 pitch %h format %h", tile_pitch[31:16], tile_format[3:2]));
    if (tile_clear[95:64] !== 32'hC0C0_C0C0)
      fail($sformatf("tile_clear[2] %h", tile_clear[95:64]));
    if (blend_words[383:352] !== 32'h0101_0101 || blend_pending[11] !== 1'b1)
      fail("blend word 11 or its pending bit");
    end_test();

    begin_test("pending bits");
    clear_pending();
    wait_ring(1);
    if (blend_pending !== 16'h0000)
      fail("blend_sent did not clear pending");
    ring_write(10'h003, 32'h3333_3333);
    wait_ring(3);
    if (blend_pending !== 16'h0008)
      fail($sformatf("pending %h after a write of word 3", blend_pending));
    #100;
    blend_sent = 16'h0020;
    ring_write(10'h005, 32'h5555_5555);
    count = 0;
    repeat (40) begin
      @(posedge clk);
      if (blend_pending[5])
        count = count + 1;
    end
    if (count != 1)
      fail($sformatf("pending[5] high for %0d cycles with blend_sent[5] held", count));
    if (blend_pending !== 16'h0008)
      fail($sformatf("pending %h", blend_pending));
    blend_sent = 16'h0000;
    clear_pending();
    end_test();

    begin_test("CONTROL clears the error once");
    count = error_clears;
    ring_write(10'h020, 32'h0000_0001);
    ring_write(10'h020, 32'h0000_0002);
    ring_write(10'h020, 32'hFFFF_FFFF);
    wait_ring(4);
    if (error_clears - count != 2)
      fail($sformatf("%0d error_clear pulses for two clearing writes", error_clears - count));
    expect_read(10'h020, 32'd0);
    end_test();

    begin_test("STATUS through the synchronizers");
    set_status(1'b0, 1'b0, 16'hFFF0);
    wait_ring(6);
    expect_read(10'h021, {16'hFFF0, 14'd0, 1'b0, 1'b0});
    set_status(1'b0, 1'b1, 16'hFFF0);
    wait_ring(6);
    expect_read(10'h021, {16'hFFF0, 14'd0, 1'b1, 1'b0});
    last_done = 16'hFFF0;
    // count steps every 256 core cycles, read back in every other ring cycle
    fork
      begin
        repeat (40) begin
          repeat (256) @(posedge clk);
          #200;
          set_status(1'b0, 1'b1, tiles_done + 16'd1);
        end
      end
      begin
        repeat (1000) begin
          ring_read(10'h021, value);
          if (value[31:16] != last_done && value[31:16] != last_done + 16'd1)
            fail($sformatf("tiles done read %h after %h", value[31:16], last_done));
          last_done = value[31:16];
        end
      end
    join
    set_status(1'b1, 1'b0, tiles_done);
    end_test();

    begin_test("burst of one write per ring cycle");
    count = host_pushes;
    for (i = 0; i < 400; i = i + 1)
      drive(1'b1, 1'b0, 4'd0, random_forwarded_address(), $urandom | 32'd1);
    wait_ring(1);
    if (host_pushes - count != 400)
      fail($sformatf("%0d pushes for 400 writes", host_pushes - count));
    if (full_pushes != 0)
      fail($sformatf("%0d host writes met a full FIFO", full_pushes));
    check_core_matches_ring();
    clear_pending();
    end_test();

    begin_test("core reset alone");
    for (a = 0; a < 32; a = a + 1)
      snapshot[a] = ring_model[a];
    count = refresh_pushes;
    pulse_reset(0, 40000.0);
    wait_configured(3000000.0);
    for (a = 0; a < 32; a = a + 1)
      if (ring_model[a] !== snapshot[a])
        fail("ring model changed by a core reset");
    for (a = 0; a < 32; a = a + 1)
      expect_read(a[9:0], snapshot[a]);
    check_core_matches_ring();
    if (refresh_pushes - count != 29)
      fail($sformatf("%0d refresh pushes after a core reset", refresh_pushes - count));
    if (blend_pending !== 16'hFFFF)
      fail("pending bits after a core reset");
    clear_pending();
    end_test();

    begin_test("ring reset alone, node in reset");
    blend_snapshot = blend_words;
    clear_snapshot = tile_clear;
    count = refresh_pushes;
    fork
      pulse_reset(1, 80000.0);
      begin
        #2000;
        transact(1'b1, 1'b0, 4'd0, 10'h001, 32'h7777_7777, result);
        if (result !== {1'b1, 1'b0, 4'd15, 10'h001, 32'h7777_7777})
          fail($sformatf("hop 0 write in reset returned %h", result));
        transact(1'b0, 1'b0, 4'd0, 10'h012, 32'h1357_9BDF, result);
        if (result !== {1'b0, 1'b0, 4'd15, 10'h012, 32'h1357_9BDF})
          fail($sformatf("hop 0 read in reset returned %h", result));
        transact(1'b1, 1'b0, 4'd3, 10'h001, 32'h7777_7777, result);
        if (result !== {1'b1, 1'b0, 4'd2, 10'h001, 32'h7777_7777})
          fail($sformatf("hop 3 write in reset returned %h", result));
        transact(1'b1, 1'b1, 4'd0, 10'h001, 32'h7777_7777, result);
        if (result !== {1'b1, 1'b1, 4'd0, 10'h001, 32'h7777_7777})
          fail($sformatf("acknowledged write in reset returned %h", result));
        if (blend_words !== blend_snapshot || tile_clear !== clear_snapshot)
          fail("core copy changed during a ring reset");
        if (configured !== 1'b0)
          fail("configured high during a ring reset");
      end
    join
    // an access in the first ring cycle after the reset
    wait_write_side();
    #999;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, 4'd0, 10'h01E, 32'h2468_ACE0};
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    if (ring_out_data !== {1'b1, 1'b1, 4'd0, 10'h01E, 32'h2468_ACE0})
      fail($sformatf("first write after the ring reset returned %h", ring_out_data));
    wait_configured(3000000.0);
    check_core_matches_ring();
    for (a = 0; a < 32; a = a + 1)
      if (core_model[a] !== (a == 30 ? 32'h2468_ACE0 : reset_word(a[9:0])))
        fail($sformatf("core copy %h = %h after a ring reset", a, core_model[a]));
    expect_read(10'h001, 32'd0);
    if (refresh_pushes - count != 29)
      fail($sformatf("%0d refresh pushes after a ring reset", refresh_pushes - count));
    clear_pending();
    end_test();

    begin_test("both resets together");
    for (a = 0; a < 32; a = a + 1)
      ring_write(a[9:0], $urandom);
    pulse_reset(2, 40000.0);
    wait_configured(3000000.0);
    check_core_matches_ring();
    for (a = 0; a < 32; a = a + 1)
      if (core_model[a] !== reset_word(a[9:0]))
        fail($sformatf("core copy %h = %h after both resets", a, core_model[a]));
    clear_pending();
    end_test();

    begin_test("host writes through the refresh");
    count = refresh_pushes;
    pulse_reset(0, 40000.0);
    wait_write_side();
    #999;
    for (i = 0; i < 40; i = i + 1) begin
      ring_in_valid = 1'b1;
      ring_in_data = {1'b1, 1'b0, 4'd0, random_forwarded_address(), $urandom};
      @(posedge ring_clk);
      #1000;
      ring_in_valid = 1'b0;
      @(posedge ring_clk);
      #1000;
    end
    wait_configured(3000000.0);
    check_core_matches_ring();
    if (refresh_pushes - count != 29)
      fail($sformatf("%0d refresh pushes with host writes", refresh_pushes - count));
    clear_pending();
    end_test();

    begin_test("refresh held while the FIFO is full");
    slow_core = 1'b1;
    count = full_cycles;
    @(posedge clk);
    clk_half = 20000.0;
    pulse_reset(1, 200000.0);
    wait_configured(20000000.0);
    if (full_cycles == count)
      fail("the FIFO never filled with a slow core clock");
    @(posedge clk);
    clk_half = 471.5;
    check_core_matches_ring();
    if (blend_pending !== 16'hFFFF)
      fail("pending bits after the held refresh");
    clear_pending();
    slow_core = 1'b0;
    end_test();

    // resets at every offset of a transfer
    for (i = 0; i < 3; i = i + 1)
      sweep(i, 40000.0, 48);
    for (i = 0; i < 3; i = i + 1)
      sweep(i, reset_ps, 48);

    begin_test("no garbage entry and no full FIFO overall");
    if (garbage != 0)
      fail($sformatf("%0d garbage entries", garbage));
    if (full_pushes != 0)
      fail($sformatf("%0d host writes met a full FIFO", full_pushes));
    end_test();

    $display("%0d host pushes, %0d refresh pushes, largest fill seen by the ring side %0d of 8", host_pushes, refresh_pushes, max_fill);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
