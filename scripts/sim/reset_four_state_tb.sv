`timescale 1ns/1ps
module reset_four_state_tb;

  localparam real CLK_PERIOD   = 0.943;
  localparam real RING_PERIOD  = 5.0;
  localparam real RESET_LENGTH = 40.0;  // the shortest reset, 8 ring_clk cycles
  localparam int  CHECK_CYCLES = 400;   // clk cycles watched after the release

  // Registers and memories start unknown; only the inputs are driven
  reg clk;
  reg ring_clk;
  reg rst_n;
  reg ring_rst_n;

  wire [35:0]  scan_out;
  wire         frag_ready;
  wire         axi_awvalid;
  wire [31:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire         axi_wvalid;
  wire [127:0] axi_wdata;
  wire         axi_wlast;
  wire         axi_bready;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // The AXI slave stays idle and never ready, so no handshake clears an unknown valid
  rop_top dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (36'h0),
    .scan_out      (scan_out),
    .frag_valid    (1'b0),
    .frag_ready    (frag_ready),
    .frag_data     (160'h0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b0),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b0),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bresp     (2'b00),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // SLICE OUTPUTS
  wire [7:0] slice_busy = {dut.u_slice7.busy, dut.u_slice6.busy, dut.u_slice5.busy,
                           dut.u_slice4.busy, dut.u_slice3.busy, dut.u_slice2.busy,
                           dut.u_slice1.busy, dut.u_slice0.busy};
  wire [7:0] slice_credit = {dut.u_slice7.q_credit, dut.u_slice6.q_credit, dut.u_slice5.q_credit,
                             dut.u_slice4.q_credit, dut.u_slice3.q_credit, dut.u_slice2.q_credit,
                             dut.u_slice1.q_credit, dut.u_slice0.q_credit};
  wire [7:0] slice_r_valid = {dut.u_slice7.r_valid, dut.u_slice6.r_valid, dut.u_slice5.r_valid,
                              dut.u_slice4.r_valid, dut.u_slice3.r_valid, dut.u_slice2.r_valid,
                              dut.u_slice1.r_valid, dut.u_slice0.r_valid};

  // CHECKS
  int    address_unknown = 0;  // cycles with an unknown payload under a low valid
  int    data_unknown = 0;
  int    failures = 0;
  int    checks = 0;
  string phase;

  // The parity of a signal is unknown as soon as one bit is
  task automatic known(string name, logic parity);
    checks++;
    if (parity === 1'bx) begin
      failures++;
      if (failures <= 40)
        $display("RESET FAIL %s unknown at %0.3f ns (%s)", name, $realtime, phase);
    end
  endtask

  task automatic check_outputs();
    known("frag_ready", ^frag_ready);
    known("axi_awvalid", ^axi_awvalid);
    known("axi_wvalid", ^axi_wvalid);
    known("axi_wlast", ^axi_wlast);
    known("axi_bready", ^axi_bready);
    known("ring_out_valid", ^ring_out_valid);
    known("ring_out_data", ^ring_out_data);
    known("scan_out", ^scan_out);
    known("axi_awaddr[6:0]", ^axi_awaddr[6:0]);
    known("u_slice<s>.busy", ^slice_busy);
    known("u_slice<s>.q_credit", ^slice_credit);
    known("u_slice<s>.r_valid", ^slice_r_valid);

    // Payload is judged only while its valid is high
    if (axi_awvalid === 1'b1) begin
      known("axi_awaddr", ^axi_awaddr);
      known("axi_awlen", ^axi_awlen);
    end else if ((^{axi_awaddr, axi_awlen}) === 1'bx)
      address_unknown++;
    if (axi_wvalid === 1'b1)
      known("axi_wdata", ^axi_wdata);
    else if ((^axi_wdata) === 1'bx)
      data_unknown++;
  endtask

  // RESET AND RELEASE
  localparam real ASSERT_TIME  = 2.0;
  localparam real RELEASE_TIME = ASSERT_TIME + RESET_LENGTH;

  int      cycles_after = 0;
  realtime ready_time = 0.0;

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(ASSERT_TIME);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // Outputs are judged from the last ring_clk cycle of the reset on
  initial begin
    phase = "";
    forever begin
      @(negedge clk);
      if ($realtime > RELEASE_TIME) begin
        phase = "after reset";
        cycles_after++;
      end else if ($realtime > RELEASE_TIME - RING_PERIOD)
        phase = "in reset";
      if (phase != "")
        check_outputs();
      if (frag_ready === 1'b1 && ready_time == 0.0)
        ready_time = $realtime;

      if (cycles_after == CHECK_CYCLES) begin
        if (ready_time > 0.0)
          $display("RESET frag_ready rose %0.1f ns after the release", ready_time - RELEASE_TIME);
        else
          $display("RESET frag_ready still low %0d cycles after the release", CHECK_CYCLES);
        $display("RESET axi_awaddr or axi_awlen unknown in %0d cycles with axi_awvalid low", address_unknown);
        $display("RESET axi_wdata unknown in %0d cycles with axi_wvalid low", data_unknown);
        if (failures == 0)
          $display("RESET PASS %0d checks of the control outputs over %0d cycles", checks, CHECK_CYCLES);
        else
          $display("RESET FAIL %0d unknown values", failures);
        $finish;
      end
    end
  end

endmodule
