module rop_axi_slave
  import rop_model_pkg::*;
  import rop_bench_pkg::*;
  import rop_scoreboard_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,        // ARESETn
  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [31:0]  axi_awaddr,
  input  wire [7:0]   axi_awlen,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [127:0] axi_wdata,
  input  wire         axi_wlast,
  output wire         axi_bvalid,
  input  wire         axi_bready,
  output wire [1:0]   axi_bresp
);

  bit         awready_drive;
  bit         wready_drive;
  bit         bvalid_drive;
  bit [1:0]   bresp_drive;

  // The slave leaves its handshakes the moment ARESETn falls
  assign axi_awready = awready_drive & rst_n;
  assign axi_wready  = wready_drive & rst_n;
  assign axi_bvalid  = bvalid_drive & rst_n;
  assign axi_bresp   = bresp_drive;

  bit          aw_fire;
  bit          w_fire;
  bit          b_fire;
  bit          b_taken;
  bit          aw_waiting;
  bit          w_waiting;
  bit [31:0]   aw_address;
  bit [7:0]    aw_length;
  bit [127:0]  w_data;
  bit          w_last;
  int unsigned w_bursts;      // bursts whose last beat has arrived
  int unsigned responses;     // responses started
  int unsigned b_wait;
  bit          was_in_reset;

  initial begin
    awready_drive = 0;
    wready_drive  = 0;
    bvalid_drive  = 0;
    bresp_drive   = 2'b00;
    aw_fire       = 0;
    w_fire        = 0;
    b_fire        = 0;
    b_taken       = 0;
    aw_waiting    = 0;
    w_waiting     = 0;
    aw_address    = '0;
    aw_length     = '0;
    w_data        = '0;
    w_last        = 0;
    w_bursts      = 0;
    responses     = 0;
    b_wait        = 0;
    was_in_reset  = 1;
  end

  // DRIVE AND SAMPLE AT THE FALLING EDGE
  always @(negedge clk) begin
    if (!rst_n) begin
      awready_drive = 0;
      wready_drive  = 0;
      bvalid_drive  = 0;
      aw_waiting    = 0;
      w_waiting     = 0;
      aw_fire       = 0;
      w_fire        = 0;
      b_fire        = 0;
      b_taken       = 0;
      w_bursts      = 0;
      responses     = 0;
      b_wait        = 0;
      was_in_reset  = 1;
    end else begin
      // Stable payload until the handshake
      if (aw_waiting && !was_in_reset) begin
        if (!axi_awvalid)
          fail("awvalid fell before awready");
        else if (axi_awaddr != aw_address || axi_awlen != aw_length)
          fail($sformatf("AW changed while waiting: 0x%08h/%0d to 0x%08h/%0d",
                         aw_address, aw_length, axi_awaddr, axi_awlen));
      end
      if (w_waiting && !was_in_reset) begin
        if (!axi_wvalid)
          fail("wvalid fell before wready");
        else if (axi_wdata != w_data || axi_wlast != w_last)
          fail("W changed while waiting for wready");
      end
      was_in_reset = 0;

      awready_drive = !aw_hold && random_chance(aw_ready_percent);
      wready_drive  = !w_hold && random_chance(w_ready_percent);

      // Responses in burst order, once address and last beat are both in
      if (b_taken) begin
        bvalid_drive = 0;
        b_taken      = 0;
      end
      if (!bvalid_drive && responses < aw_taken && responses < w_bursts) begin
        if (b_wait == 0) begin
          bvalid_drive = 1;
          bresp_drive  = 2'b00;
          if (b_error_percent != 0 && random_chance(b_error_percent))
            bresp_drive = 2'(random_range(1, 3));
          responses++;
          b_wait = random_range(0, b_delay_max);
        end else begin
          b_wait--;
        end
      end

      aw_fire    = axi_awvalid && awready_drive;
      w_fire     = axi_wvalid && wready_drive;
      b_fire     = bvalid_drive && axi_bready;
      aw_waiting = axi_awvalid && !awready_drive;
      w_waiting  = axi_wvalid && !wready_drive;
      aw_address = axi_awaddr;
      aw_length  = axi_awlen;
      w_data     = axi_wdata;
      w_last     = axi_wlast;
    end
  end

  // HANDSHAKES AT THE RISING EDGE
  always @(posedge clk) begin
    if (rst_n) begin
      if (aw_fire)
        take_address(aw_address, aw_length);
      if (w_fire)
        take_data(w_data, w_last);
      if (b_fire) begin
        take_response(bresp_drive);
        b_taken = 1;
      end
    end
    aw_fire = 0;
    w_fire  = 0;
    b_fire  = 0;
  end

  function automatic void take_address(bit [31:0] address, bit [7:0] length);
    burst_t expected;
    if (expected_bursts.size() == 0) begin
      fail($sformatf("unexpected AW 0x%08h len %0d", address, length));
      return;
    end
    expected = expected_bursts.pop_front();
    if (address != expected.address || length != expected.length)
      fail($sformatf("AW tile %0d row %0d: 0x%08h len %0d, expected 0x%08h len %0d",
                     expected.tile, expected.row, address, length, expected.address,
                     expected.length));
    bursts_in_flight.push_back(expected);
    aw_taken++;
  endfunction

  function automatic void take_data(bit [127:0] data, bit last);
    data_beat_t  expected;
    int unsigned cycles;
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected W beat 0x%032h", data));
      return;
    end
    expected = expected_beats.pop_front();
    w_beats_taken++;
    if (debug)
      $display("DEBUG %0.3f W tile %0d row %0d beat %0d 0x%032h", $realtime, expected.tile,
               expected.row, expected.index, data);
    if (data != expected.data)
      fail($sformatf("W tile %0d row %0d beat %0d: 0x%032h, expected 0x%032h",
                     expected.tile, expected.row, expected.index, data, expected.data));
    if (last != expected.last)
      fail($sformatf("W tile %0d row %0d beat %0d: wlast %0d, expected %0d",
                     expected.tile, expected.row, expected.index, last, expected.last));
    if (last)
      w_bursts++;
    if (expected.last && expected.row == TILE_ROWS - 1) begin
      tiles_written++;
      if (tile_format[expected.tile] != FORMAT_RGB565) begin
        cycles = $rtoi(($realtime - tile_end_time[expected.tile]) / clk_period + 0.5);
        writeout_tiles++;
        if (cycles > writeout_worst)
          writeout_worst = cycles;
      end
    end
  endfunction

  function automatic void take_response(bit [1:0] response);
    burst_t burst;
    if (bursts_in_flight.size() == 0) begin
      fail("bench gave a write response with no burst outstanding");
      return;
    end
    burst = bursts_in_flight.pop_front();
    if (response != 2'b00) begin
      error_expected = 1;
      b_error_count++;
    end
    if (burst.row == TILE_ROWS - 1) begin
      tiles_done++;
      if (tiles_pending > 0)
        tiles_pending--;
    end
  endfunction

endmodule
