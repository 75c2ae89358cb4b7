module rop_ring_host
  import rop_model_pkg::*;
  import rop_bench_pkg::*;
  import rop_scoreboard_pkg::*;
(
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  output reg         ring_in_valid,
  output reg  [47:0] ring_in_data,
  input  wire        ring_out_valid,
  input  wire [47:0] ring_out_data
);

  bit [2:0]    reset_history;   // ring_rst_n at the last three edges, newest in bit 0
  bit          driven_valid;
  bit [47:0]   driven_flit;
  int unsigned driven_tag;
  bit          driven_must_serve;
  int unsigned cycle;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    reset_history = 3'b000;
    driven_valid  = 0;
    driven_flit   = '0;
    driven_tag    = 0;
    driven_must_serve = 0;
    cycle         = 0;
  end

  always @(posedge ring_clk)
    reset_history = {reset_history[1:0], ring_rst_n};

  // The node is held in reset until its two-flop synchronizer has seen the pin high
  function automatic bit node_in_reset();
    return !(&reset_history);
  endfunction

  // CHECK THE UNIT'S OUTPUT, THEN DRIVE THE NEXT FLIT
  always @(negedge ring_clk) begin
    bit [47:0]     expected;
    bit [47:0]     returned;
    bit            served;
    bit            error_clear;
    bit            second_served;
    bit            second_clear;
    bit            in_reset;
    bit            status_read;
    ring_result_t  result;
    ring_request_t request;
    cycle++;
    in_reset = node_in_reset();
    if (cycle > 3) begin
      if (ring_out_valid !== driven_valid)
        fail($sformatf("ring_out_valid %0d, expected %0d", ring_out_valid, driven_valid));
      if (driven_valid) begin
        expected = ring_registers.pass(driven_flit, in_reset, 32'h0, served, error_clear);
        status_read = served && !driven_flit[47] && driven_flit[41:32] == ADDR_STATUS;
        ring_flits_checked++;
        if (status_read) begin
          if (ring_out_data[47:32] !== expected[47:32])
            fail($sformatf("ring flit 0x%012h left as 0x%012h, expected 0x%012h",
                           driven_flit, ring_out_data, expected));
          else
            check_status(ring_out_data[31:0], $realtime);
        end else if (ring_out_data !== expected) begin
          fail($sformatf("ring flit 0x%012h left as 0x%012h, expected 0x%012h%s",
                         driven_flit, ring_out_data, expected,
                         in_reset ? " (node in reset)" : ""));
        end
        if (debug)
          $display("DEBUG %0.3f flit 0x%012h out 0x%012h%s", $realtime, driven_flit, ring_out_data,
                   in_reset ? " in reset" : "");
        if (driven_must_serve && !served)
          fail($sformatf("ring flit 0x%012h was not served", driven_flit));
        if (served && driven_flit[47])
          last_ring_write_time = $realtime;
        if (error_clear)
          error_expected = 0;
        returned = second_unit.pass(ring_out_data, second_unit_in_reset, 32'h0, second_served,
                                    second_clear);
        if (driven_tag != 0) begin
          result.returned    = returned;
          result.dut_output  = ring_out_data;
          result.served      = served;
          result.served_time = $realtime - ring_period / 2.0;
          ring_results[driven_tag] = result;
        end
      end
    end
    if (in_reset)
      ring_registers.reset();

    if (ring_requests.size() > 0 && !(ring_gap_percent != 0 && random_chance(ring_gap_percent))) begin
      request      = ring_requests.pop_front();
      driven_valid = 1;
      driven_flit  = request.flit;
      driven_tag   = request.tag;
      driven_must_serve = request.must_serve;
    end else begin
      driven_valid = 0;
      driven_flit  = 48'({random_word(), random_word()});
      driven_tag   = 0;
      driven_must_serve = 0;
    end
    ring_in_valid = driven_valid;
    ring_in_data  = driven_flit;
  end

endmodule
