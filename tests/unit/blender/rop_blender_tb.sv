`timescale 1ns / 1ps

module rop_blender_tb;

  localparam int RANDOM_VECTORS = 1000000;

  logic        clk;
  logic        test_mode = 1'b0;
  logic        load = 1'b0;
  logic [31:0] source = '0;
  logic [31:0] destination = '0;
  logic        covered = 1'b0;
  logic [26:0] control = '0;
  logic [31:0] constant = '0;
  wire  [31:0] result;

  rop_blender dut (
    .clk        (clk),
    .test_mode  (test_mode),
    .load       (load),
    .source     (source),
    .destination(destination),
    .covered    (covered),
    .control    (control),
    .constant   (constant),
    .result     (result)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // REFERENCE, WRITTEN FROM THE BLEND SECTION OF THE INTERFACE

  function automatic int factor_value(int code, bit alpha, int sc, int sa, int dc, int da, int cc, int ca);
    case (code)
      0:  return 0;
      1:  return 255;
      2:  return alpha ? sa : sc;
      3:  return alpha ? 255 - sa : 255 - sc;
      4:  return alpha ? da : dc;
      5:  return alpha ? 255 - da : 255 - dc;
      6:  return sa;
      7:  return 255 - sa;
      8:  return da;
      9:  return 255 - da;
      10: return alpha ? ca : cc;
      11: return alpha ? 255 - ca : 255 - cc;
      12: return ca;
      13: return 255 - ca;
      14: return alpha ? 255 : ((sa < 255 - da) ? sa : 255 - da);
      default: return 0;
    endcase
  endfunction

  function automatic int rounded(int x, int f);
    int p;
    p = x * f;
    return (p + 128 + ((p + 128) >> 8)) >> 8;
  endfunction

  function automatic logic [31:0] reference(logic [31:0] s, logic [31:0] d, logic cov, logic [26:0] ctrl,
                                            logic [31:0] k);
    logic [31:0] r;
    int sa;
    int da;
    int ca;
    sa = int'(s[31:24]);
    da = int'(d[31:24]);
    ca = int'(k[31:24]);
    if (!cov)
      return d;
    for (int c = 0; c < 4; c++) begin
      bit alpha;
      int sc;
      int dc;
      int cc;
      int fs;
      int fd;
      int eq;
      int st;
      int dt;
      logic [7:0] v;
      alpha = (c == 3);
      sc = int'(s[8*c +: 8]);
      dc = int'(d[8*c +: 8]);
      cc = int'(k[8*c +: 8]);
      fs = factor_value(alpha ? int'(ctrl[11:8]) : int'(ctrl[3:0]), alpha, sc, sa, dc, da, cc, ca);
      fd = factor_value(alpha ? int'(ctrl[15:12]) : int'(ctrl[7:4]), alpha, sc, sa, dc, da, cc, ca);
      eq = alpha ? int'(ctrl[21:19]) : int'(ctrl[18:16]);
      st = rounded(sc, fs);
      dt = rounded(dc, fd);
      case (eq)
        1: v = 8'((st - dt < 0) ? 0 : st - dt);
        2: v = 8'((dt - st < 0) ? 0 : dt - st);
        3: v = 8'((sc < dc) ? sc : dc);
        4: v = 8'((sc > dc) ? sc : dc);
        default: v = 8'((st + dt > 255) ? 255 : st + dt);
      endcase
      if (!ctrl[26])
        v = 8'(sc);
      if (!ctrl[22 + c])
        v = 8'(dc);
      r[8*c +: 8] = v;
    end
    return r;
  endfunction

  // DRIVER AND CHECKER

  int unsigned passed = 0;
  int unsigned failed = 0;
  logic [31:0] expected;
  bit          primed = 1'b0;

  task automatic apply(logic [31:0] s, logic [31:0] d, logic cov, logic [26:0] ctrl, logic [31:0] k,
                       logic ld, logic tm);
    @(negedge clk);
    source = s;
    destination = d;
    covered = cov;
    control = ctrl;
    constant = k;
    load = ld;
    test_mode = tm;
    @(posedge clk);
    if (ld | tm) begin
      expected = reference(s, d, cov, ctrl, k);
      primed = 1'b1;
    end
    #0.1;
    if (primed) begin
      if (result === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20)
          $display("MISMATCH S=%08h D=%08h covered=%0d control=%07h constant=%08h: result %08h, expected %08h",
                   s, d, cov, ctrl, k, result, expected);
      end
    end
  endtask

  function automatic logic [26:0] pack(int enable, int mask, int aeq, int ceq, int adst, int asrc, int cdst,
                                       int csrc);
    return 27'(csrc + (cdst << 4) + (asrc << 8) + (adst << 12) + (ceq << 16) + (aeq << 19) + (mask << 22)
               + (enable << 26));
  endfunction

  function automatic logic [7:0] channel_value();
    case ($urandom_range(7))
      0: return 8'h00;
      1: return 8'hFF;
      2: return 8'(2 ** $urandom_range(7));
      3: return 8'(8'hFF - $urandom_range(2));
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] colour_value();
    return {channel_value(), channel_value(), channel_value(), channel_value()};
  endfunction

  initial begin
    int unsigned loaded;

    // Every factor and equation code, colour and alpha, on corner and random channels
    for (int code = 0; code < 2048; code++) begin
      int csrc;
      int cdst;
      int ceq;
      csrc = code & 15;
      cdst = (code >> 4) & 15;
      ceq = code >> 8;
      for (int pattern = 0; pattern < 8; pattern++) begin
        logic [31:0] s;
        logic [31:0] d;
        logic [31:0] k;
        case (pattern)
          0: begin s = '0; d = '0; k = '0; end
          1: begin s = '1; d = '1; k = '1; end
          2: begin s = '1; d = '0; k = 32'hFF00FF00; end
          3: begin s = '0; d = '1; k = 32'h00FF00FF; end
          default: begin s = colour_value(); d = colour_value(); k = colour_value(); end
        endcase
        apply(s, d, 1'b1, pack(1, 15, 7 - ceq, ceq, csrc, cdst, cdst, csrc), k, 1'b1, 1'b0);
        apply(s, d, 1'b1, pack(1, 15, ceq, ceq, cdst, csrc, $urandom_range(15), $urandom_range(15)), k,
              1'b1, 1'b0);
      end
    end

    // Every write mask with blend enable and covered both ways
    for (int mask = 0; mask < 16; mask++)
      for (int enable = 0; enable < 2; enable++)
        for (int cov = 0; cov < 2; cov++)
          for (int n = 0; n < 64; n++)
            apply(colour_value(), colour_value(), cov[0],
                  pack(enable, mask, $urandom_range(7), $urandom_range(7), $urandom_range(15),
                       $urandom_range(15), $urandom_range(15), $urandom_range(15)),
                  colour_value(), 1'b1, 1'b0);

    // Every product through each term, added and then subtracted from 255
    for (int x = 0; x < 256; x++)
      for (int f = 0; f < 256; f++) begin
        apply({4{x[7:0]}}, colour_value(), 1'b1, pack(1, 15, 0, 0, 0, 10, 0, 10), {4{f[7:0]}}, 1'b1, 1'b0);
        apply(colour_value(), {4{x[7:0]}}, 1'b1, pack(1, 15, 0, 0, 10, 0, 10, 0), {4{f[7:0]}}, 1'b1, 1'b0);
        apply({4{x[7:0]}}, '1, 1'b1, pack(1, 15, 2, 2, 1, 10, 1, 10), {4{f[7:0]}}, 1'b1, 1'b0);
        apply('1, {4{x[7:0]}}, 1'b1, pack(1, 15, 1, 1, 10, 1, 10, 1), {4{f[7:0]}}, 1'b1, 1'b0);
      end

    // Random vectors, with hold cycles in between and test_mode holding the gate open
    loaded = 0;
    while (loaded < RANDOM_VECTORS) begin
      logic ld;
      logic tm;
      ld = ($urandom_range(7) != 0);
      tm = ($urandom_range(63) == 0);
      if (ld | tm)
        loaded++;
      apply(colour_value(), colour_value(), ($urandom_range(15) != 0),
            pack(int'($urandom_range(15) != 0), ($urandom_range(3) == 0) ? $urandom_range(15) : 15,
                 $urandom_range(7), $urandom_range(7), $urandom_range(15), $urandom_range(15),
                 $urandom_range(15), $urandom_range(15)),
            colour_value(), ld, tm);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
