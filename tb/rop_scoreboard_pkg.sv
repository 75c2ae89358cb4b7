package rop_scoreboard_pkg;

  import rop_model_pkg::*;
  import rop_bench_pkg::*;

  // CLOCKS
  realtime clk_period = 0.943;
  realtime ring_period = 5.0;

  bit debug = 0;  // +debug prints every beat, flit and burst

  // REGISTER MODELS
  rop_ring_node ring_registers;  // architectural copy in the unit's ring node
  rop_ring_node core_copy;       // what the distributor hands to quads and tile starts
  rop_ring_node second_unit;     // the next unit on the ring, modelled by the bench
  bit           second_unit_in_reset = 0;

  // FRAGMENT STREAM
  typedef struct {
    bit         valid;
    bit [159:0] beat;
  } frag_entry_t;

  frag_entry_t frag_queue [$];
  int unsigned frag_gap_percent = 0;
  bit          frag_junk        = 1;  // random values in reserved bits
  bit          frag_driving     = 0;  // a beat stands on the port, not yet taken
  bit          refresh_pending  = 0;  // next acceptance follows a refresh of the core copy

  rop_tile     open_tile;
  bit          tile_open        = 0;
  int unsigned tiles_started    = 0;  // tile identifiers, never reset
  int unsigned tiles_pending    = 0;  // ended, last response not yet seen
  int unsigned tiles_done       = 0;  // as STATUS counts them
  int unsigned tiles_written    = 0;  // tiles whose last W beat was seen
  realtime     tile_end_time [int unsigned];
  longint unsigned tile_end_samples [int unsigned];
  bit [1:0]    tile_format [int unsigned];
  int unsigned writeout_worst   = 0;  // cycles, 32-bit tiles
  int unsigned writeout_tiles   = 0;

  int unsigned beats_accepted   = 0;
  int unsigned quads_accepted   = 0;
  longint unsigned samples_accepted = 0;
  realtime     last_accept_time = 0.0;
  realtime     last_quad_accept_time = 0.0;
  realtime     last_reset_release_time = 0.0;
  bit          refresh_applying = 0;  // a reset has ended and frag_ready has not yet risen
  realtime     refresh_applied_time = 0.0;
  bit          core_in_reset    = 1;
  bit          ring_in_reset    = 1;

  // BANK TRAFFIC
  // Counted from the last release of the core reset. Every word job writes once
  // and reads only a word that an earlier job of its tile wrote, and every
  // tile end adds one resolve.
  bit              bank_counting      = 0;
  longint unsigned bank_jobs          = 0;
  longint unsigned bank_reads_allowed = 0;
  longint unsigned bank_reads_start   = 0;
  int unsigned     bank_writes_start  = 0;

  function automatic void start_bank_count();
    bank_counting      = 1;
    bank_jobs          = 0;
    bank_reads_allowed = 0;
    bank_reads_start   = bank_read_count;
    bank_writes_start  = bank_write_count;
  endfunction

  function automatic longint unsigned bank_reads();
    return bank_read_count - bank_reads_start;
  endfunction

  function automatic longint unsigned bank_writes();
    int unsigned writes;
    writes = bank_write_count - bank_writes_start;
    return 64'(writes);
  endfunction

  // EXPECTED AXI TRAFFIC
  typedef struct {
    bit [31:0]   address;
    bit [7:0]    length;
    int unsigned tile;
    int unsigned row;
  } burst_t;

  typedef struct {
    bit [127:0]  data;
    bit          last;
    int unsigned tile;
    int unsigned row;
    int unsigned index;
  } data_beat_t;

  burst_t      expected_bursts [$];
  data_beat_t  expected_beats [$];
  burst_t      bursts_in_flight [$];   // address taken, response outstanding

  // AXI slave behaviour
  int unsigned aw_ready_percent = 100;
  int unsigned w_ready_percent  = 100;
  bit          aw_hold          = 0;    // awready held low
  bit          w_hold           = 0;    // wready held low
  int unsigned b_delay_max      = 0;
  int unsigned b_error_percent  = 0;
  int unsigned b_error_count    = 0;    // error responses given
  int unsigned aw_taken         = 0;    // since the last core reset
  int unsigned w_beats_taken    = 0;
  bit          error_expected   = 0;

  // RING REQUESTS
  typedef struct {
    bit [47:0]   flit;
    int unsigned tag;         // 0: no result is kept
    bit          must_serve;  // the unit must serve it
  } ring_request_t;

  typedef struct {
    bit [47:0] returned;    // as it came back round the ring
    bit [47:0] dut_output;  // as it left the unit
    bit        served;      // served by the unit
    realtime   served_time;
  } ring_result_t;

  ring_request_t ring_requests [$];
  ring_result_t  ring_results [int unsigned];
  int unsigned   ring_next_tag       = 1;
  int unsigned   ring_gap_percent    = 0;
  realtime       last_ring_write_time = -1000.0;
  int unsigned   ring_flits_checked  = 0;
  int unsigned   status_reads_checked = 0;
  int unsigned   status_reads_judged  = 0;  // read in a window with a known state

  // STATUS HISTORY
  // One entry per core cycle; a STATUS read is judged against the window
  // before it, since the value crosses through synchronizers.
  typedef struct {
    realtime     time_ns;
    int unsigned tiles_done;
    bit          error;
    bit          must_idle;
    bit          must_busy;
    bit          unknown;
  } status_entry_t;

  status_entry_t status_history [$];
  realtime       status_window = 40.0;

  // SET-UP
  function automatic void initialize();
    ring_registers = new();
    core_copy      = new();
    second_unit    = new();
    frag_queue.delete();
    expected_bursts.delete();
    expected_beats.delete();
    bursts_in_flight.delete();
    ring_requests.delete();
    status_history.delete();
  endfunction

  // FRAGMENT ACCEPTANCE
  function automatic void accept_beat(bit [159:0] beat, realtime now);
    bit [1:0]    kind;
    bit [2:0]    state;
    bit [1:0]    descriptor;
    int unsigned jobs;
    int unsigned repeats;
    kind = beat[159:158];
    if (refresh_pending) begin
      core_copy.copy_from(ring_registers);
      refresh_pending = 0;
    end
    beats_accepted++;
    last_accept_time = now;
    if (debug)
      $display("DEBUG %0.3f beat %0d type %0d: 0x%040h", now, beats_accepted, kind, beat);
    case (kind)
      BEAT_QUAD: begin
        if (!tile_open) begin
          fail("bench sent a quad outside a tile");
          return;
        end
        state   = beat[154:152];
        jobs    = open_tile.word_jobs;
        repeats = open_tile.repeat_jobs;
        open_tile.blend_quad(beat, core_copy.blend_word[2*state], core_copy.blend_word[2*state + 1]);
        bank_jobs          += 64'(open_tile.word_jobs - jobs);
        bank_reads_allowed += 64'(open_tile.repeat_jobs - repeats);
        quads_accepted++;
        samples_accepted += 64'(covered_samples(beat));
        last_quad_accept_time = now;
      end
      BEAT_TILE_START: begin
        if (tile_open) begin
          fail("bench sent a tile start inside an open tile");
          return;
        end
        descriptor = beat[1:0];
        open_tile = new(tiles_started, core_copy.descriptor_base(descriptor),
                        core_copy.descriptor_pitch(descriptor),
                        core_copy.descriptor_format(descriptor),
                        core_copy.descriptor_clear(descriptor));
        if (debug)
          $display("DEBUG tile %0d descriptor %0d base 0x%08h pitch %0d format %0d clear 0x%08h",
                   open_tile.id, descriptor, open_tile.base, open_tile.pitch, open_tile.format,
                   open_tile.clear);
        tiles_started++;
        tile_open = 1;
      end
      BEAT_TILE_END: begin
        if (!tile_open) begin
          fail("bench sent a tile end outside a tile");
          return;
        end
        close_tile(now);
      end
      default: ;
    endcase
  endfunction

  function automatic void close_tile(realtime now);
    burst_t     burst;
    data_beat_t data_beat;
    int unsigned beats;
    beats = open_tile.row_beats();
    for (int unsigned y = 0; y < TILE_ROWS; y++) begin
      burst.address = open_tile.row_address(y);
      burst.length  = 8'(beats - 1);
      burst.tile    = open_tile.id;
      burst.row     = y;
      expected_bursts.push_back(burst);
      for (int unsigned b = 0; b < beats; b++) begin
        data_beat.data  = open_tile.row_beat(y, b);
        data_beat.last  = (b == beats - 1);
        data_beat.tile  = open_tile.id;
        data_beat.row   = y;
        data_beat.index = b;
        expected_beats.push_back(data_beat);
      end
    end
    bank_reads_allowed += 64'(RESOLVE_READS);
    tile_end_time[open_tile.id] = now;
    tile_end_samples[open_tile.id] = samples_accepted;
    tile_format[open_tile.id]   = open_tile.format;
    tiles_pending++;
    tile_open = 0;
  endfunction

  // CORE RESET
  // Everything in flight on the core side is lost, the AXI slave with it
  function automatic void core_reset();
    bank_counting  = 0;
    tile_open      = 0;
    tiles_pending  = 0;
    tiles_done     = 0;
    error_expected = 0;
    frag_driving   = 0;
    frag_queue.delete();
    expected_bursts.delete();
    expected_beats.delete();
    bursts_in_flight.delete();
    aw_taken      = 0;
    w_beats_taken = 0;
  endfunction

  // STATUS
  function automatic bit definitely_idle(realtime now);
    if (core_in_reset || ring_in_reset || tile_open || tiles_pending != 0)
      return 0;
    if (frag_queue.size() != 0 || frag_driving)
      return 0;
    if (now - last_accept_time < 80.0 || now - last_ring_write_time < 80.0)
      return 0;
    if (now - last_reset_release_time < 400.0)
      return 0;
    // The configuration beats of the refresh follow frag_ready by a few cycles
    if (refresh_applying || now - refresh_applied_time < 80.0)
      return 0;
    return 1;
  endfunction

  function automatic void note_status(realtime now);
    status_entry_t entry;
    entry.time_ns    = now;
    entry.tiles_done = tiles_done;
    entry.error      = error_expected;
    entry.must_idle  = definitely_idle(now);
    entry.must_busy  = !core_in_reset && tiles_pending != 0;
    entry.unknown    = core_in_reset || ring_in_reset || (now - last_reset_release_time < 400.0);
    status_history.push_back(entry);
    while (status_history.size() > 0 && status_history[0].time_ns < now - 2.0 * status_window)
      void'(status_history.pop_front());
  endfunction

  function automatic void check_status(bit [31:0] value, realtime now);
    int unsigned lowest;
    int unsigned highest;
    bit          seen_error;
    bit          seen_clear;
    bit          all_idle;
    bit          all_busy;
    int unsigned entries;
    lowest     = 32'hFFFF_FFFF;
    highest    = 0;
    seen_error = 0;
    seen_clear = 0;
    all_idle   = 1;
    all_busy   = 1;
    entries    = 0;
    status_reads_checked++;
    if (value[15:2] != 0)
      fail($sformatf("STATUS read 0x%08h has reserved bits set", value));
    foreach (status_history[i]) begin
      if (status_history[i].time_ns >= now - status_window && status_history[i].time_ns <= now) begin
        if (status_history[i].unknown)
          return;
        entries++;
        if (status_history[i].tiles_done < lowest)
          lowest = status_history[i].tiles_done;
        if (status_history[i].tiles_done > highest)
          highest = status_history[i].tiles_done;
        if (status_history[i].error)
          seen_error = 1;
        else
          seen_clear = 1;
        if (!status_history[i].must_idle)
          all_idle = 0;
        if (!status_history[i].must_busy)
          all_busy = 0;
      end
    end
    if (entries == 0)
      return;
    status_reads_judged++;
    if ((value[31:16] < lowest[15:0] || value[31:16] > highest[15:0]) && highest < 65536)
      fail($sformatf("STATUS tiles done %0d, expected %0d to %0d", value[31:16], lowest, highest));
    if (seen_error && !seen_clear && !value[1])
      fail("STATUS error clear, expected set");
    if (seen_clear && !seen_error && value[1])
      fail("STATUS error set, expected clear");
    if (all_idle && !value[0])
      fail("STATUS idle low with no work in the unit");
    if (all_busy && value[0])
      fail("STATUS idle high with a tile waiting for write-out");
  endfunction

  // RING REQUESTS
  function automatic int unsigned ring_post(bit [47:0] flit, bit keep_result, bit must_serve);
    ring_request_t request;
    request.flit       = flit;
    request.tag        = keep_result ? ring_next_tag : 0;
    request.must_serve = must_serve;
    if (keep_result)
      ring_next_tag++;
    ring_requests.push_back(request);
    return request.tag;
  endfunction

  // STIMULUS
  // One copy of each generator, whatever the number of callers
  class rop_stimulus;
    static function bit [31:0] colour();
      case (random_range(0, 11))
        0:       return 32'h0000_0000;
        1:       return 32'hFFFF_FFFF;
        2:       return 32'h8080_8080;
        3:       return {8'(random_range(0, 255)), 24'(random_word())};
        default: return random_word();
      endcase
    endfunction

    static function bit [127:0] colours();
      return {colour(), colour(), colour(), colour()};
    endfunction

    static function bit [15:0] coverage(int unsigned full_percent);
      bit [31:0] value;
      if (random_chance(full_percent))
        return 16'hFFFF;
      value = random_word();
      return value[15:0];
    endfunction

    static function bit [159:0] quad(bit [3:0] qx, bit [3:0] qy, bit [2:0] state,
                                     int unsigned full_percent);
      return quad_beat(qx, qy, state, colours(), coverage(full_percent));
    endfunction

    static function bit [31:0] blend_control(bit [3:0] colour_source,
                                             bit [3:0] colour_destination,
                                             bit [3:0] alpha_source, bit [3:0] alpha_destination,
                                             bit [2:0] colour_equation, bit [2:0] alpha_equation,
                                             bit [3:0] mask, bit enable);
      return {5'h0, enable, mask, alpha_equation, colour_equation, alpha_destination, alpha_source,
              colour_destination, colour_source};
    endfunction

    // Reserved bits 31:27 carry noise, which must read back as zero
    static function bit [31:0] control();
      bit [31:0] value;
      value = random_word();
      if (random_chance(60))
        value[25:22] = 4'hF;
      value[26] = random_chance(85);
      return value;
    endfunction

    static function bit [2:0] pick_state(bit [7:0] states);
      bit [2:0] state;
      do state = 3'(random_range(0, 7)); while (!states[state]);
      return state;
    endfunction

    static function bit [31:0] soft_colour();
      bit [31:0] value;
      value = random_word();
      return {2'b01, value[29:24], 2'b00, value[21:16], 2'b00, value[13:8], 2'b00, value[5:0]};
    endfunction

    static function bit [127:0] soft_colours();
      return {soft_colour(), soft_colour(), soft_colour(), soft_colour()};
    endfunction

    static function bit [47:0] flit();
      bit [9:0]  address;
      bit [3:0]  hop;
      bit [31:0] data;
      case (random_range(0, 19))
        0, 1, 2, 3, 4, 5, 6, 7: address = 10'(random_range(0, 15));
        8, 9, 10, 11, 12:       address = ADDR_TILE + 10'(random_range(0, 15));
        13:                     address = ADDR_CONTROL;
        14, 15:                 address = ADDR_STATUS;
        default:                address = 10'(random_range(0, 1023));
      endcase
      case (random_range(0, 7))
        0, 1, 2, 3: hop = 4'd0;
        4, 5:       hop = 4'd1;
        default:    hop = 4'(random_range(2, 15));
      endcase
      data = random_word();
      if (address == ADDR_CONTROL)
        data[0] = 1'b0;
      return make_flit(random_chance(50), random_chance(15), hop, address, data);
    endfunction

  endclass

endpackage
