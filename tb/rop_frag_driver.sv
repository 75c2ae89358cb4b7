module rop_frag_driver
  import rop_model_pkg::*;
  import rop_bench_pkg::*;
  import rop_scoreboard_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,
  output reg          frag_valid,
  output reg  [159:0] frag_data,
  input  wire         frag_ready
);

  bit         taking;      // the beat on the port is taken at the coming edge
  bit [159:0] current;

  initial begin
    frag_valid = 1'b0;
    frag_data  = '0;
    taking     = 0;
    current    = '0;
  end

  function automatic bit [159:0] junk_word();
    return {random_word(), random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Reserved bits carry noise, which the unit must ignore
  function automatic bit [159:0] with_junk(bit [159:0] beat);
    bit [159:0] junk;
    if (!frag_junk)
      return beat;
    junk = junk_word();
    case (beat[159:158])
      BEAT_QUAD:       beat[157:155] = junk[157:155];
      BEAT_TILE_START: beat[157:2]   = junk[157:2];
      default:         beat[157:0]   = junk[157:0];
    endcase
    return beat;
  endfunction

  // DRIVE AND SAMPLE AT THE FALLING EDGE
  always @(negedge clk) begin
    frag_entry_t entry;
    if (!frag_driving && frag_queue.size() > 0) begin
      if (frag_gap_percent != 0 && random_chance(frag_gap_percent)) begin
        // gap of one cycle
      end else begin
        entry = frag_queue.pop_front();
        if (entry.valid) begin
          current      = with_junk(entry.beat);
          frag_driving = 1;
        end
      end
    end
    if (frag_driving) begin
      frag_valid = 1'b1;
      frag_data  = current;
    end else begin
      frag_valid = 1'b0;
      frag_data  = junk_word();
    end
    taking = frag_driving && frag_ready;
  end

  // ACCEPTANCE AT THE RISING EDGE
  always @(posedge clk) begin
    if (taking && frag_driving) begin
      frag_driving = 0;
      if (rst_n)
        accept_beat(current, $realtime);
    end
    taking = 0;
  end

endmodule
