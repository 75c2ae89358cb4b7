// Blend lane for one word of every pixel, with bank read-modify-write and same-word forward.
module rop_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire [595:0] entries,            // slot i at [149*i +: 149]: {type, state, qy, qx, word coverage, colours}
  input  wire [2:0]   write_pointer,
  input  wire         control_advance,
  output wire [2:0]   read_pointer,
  output wire         advance,
  output wire         at_control,
  output wire         drained,
  output wire         active,

  input  wire         blend_buffer,
  input  wire [255:0] valid_bits,         // buffer b at [128*b +: 128]
  input  wire [63:0]  clear_colours,      // buffer b at [32*b +: 32]
  input  wire [471:0] blend_states,       // state s at [59*s +: 59]: {constant, control}
  output wire         valid_set,
  output wire         valid_set_buffer,
  output wire [6:0]   valid_set_address,

  output wire [1:0]   bank_ce,            // bank of buffer b at bit b
  output wire [1:0]   bank_we,
  output wire [6:0]   bank_address,
  output wire [63:0]  bank_wdata,
  input  wire [127:0] bank_rdata          // buffer b at [64*b +: 64]
);

  // LANE STATE

  reg  [2:0] pointer;
  reg  [3:0] done;             // pixels of the head quad already issued
  reg        read_valid;       // a job was read at the last edge
  reg        stage1_valid;
  reg        stage2_valid;     // its write lands at the next edge

  // HEAD OF THE BUFFER

  wire [148:0] head = entries[149*pointer[1:0] +: 149];
  wire [127:0] head_colours = head[127:0];
  wire [7:0]   head_coverage = head[135:128];
  wire [3:0]   head_qx = head[139:136];
  wire [3:0]   head_qy = head[143:140];
  wire [2:0]   head_state = head[146:144];
  wire [1:0]   head_type = head[148:147];

  wire has_entry = (pointer != write_pointer);
  wire head_quad = has_entry & (head_type == 2'd0);

  assign at_control = has_entry & (head_type != 2'd0);

  // JOB PICK

  wire [3:0] word_covered;

  genvar pixel_index;
  generate
    for (pixel_index = 0; pixel_index < 4; pixel_index = pixel_index + 1) begin : coverage
      assign word_covered[pixel_index] = head_coverage[2*pixel_index] | head_coverage[2*pixel_index+1];
    end
  endgenerate

  wire [3:0] pending = word_covered & ~done;
  wire [3:0] select;

  assign select[0] = pending[0];
  assign select[1] = pending[1] & ~pending[0];
  assign select[2] = pending[2] & ~pending[1] & ~pending[0];
  assign select[3] = pending[3] & ~pending[2] & ~pending[1] & ~pending[0];

  wire [1:0] pixel = {select[3] | select[2], select[3] | select[1]};
  wire       last_job = ((pending & ~select) == 4'd0);

  // No read one edge after a read, nor on the write edge of the job read three edges before
  wire phase_free = ~read_valid & ~stage2_valid;
  wire issue = head_quad & (pending != 4'd0) & phase_free;
  wire quad_passed = head_quad & ((pending == 4'd0) | (issue & last_job));

  assign advance = quad_passed | control_advance;

  wire [6:0]  pick_address = {head_qy, head_qx[3], pixel};

  wire [31:0] pick_colour = ({32{select[0]}} & head_colours[31:0])
                          | ({32{select[1]}} & head_colours[63:32])
                          | ({32{select[2]}} & head_colours[95:64])
                          | ({32{select[3]}} & head_colours[127:96]);

  wire [1:0]  pick_covered = ({2{select[0]}} & head_coverage[1:0])
                           | ({2{select[1]}} & head_coverage[3:2])
                           | ({2{select[2]}} & head_coverage[5:4])
                           | ({2{select[3]}} & head_coverage[7:6]);

  // Quad-wide valid lookup first, so the late pixel pick only meets a 4:1 select
  wire [127:0] buffer_valid = blend_buffer ? valid_bits[255:128] : valid_bits[127:0];
  wire [3:0]   quad_valid = buffer_valid[{head_qy, head_qx[3], 2'b00} +: 4];
  wire         word_valid = ((quad_valid & select) != 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
      done <= 4'd0;
      read_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (advance)
        pointer <= pointer + 3'd1;
      if (advance)
        done <= 4'd0;
      else if (issue)
        done <= done | select;
      read_valid <= issue;
      stage1_valid <= read_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // ISSUE REGISTER

  // Jobs are two edges apart at least, so this register also serves stage 1
  wire        issue_clock;
  reg  [6:0]  issue_address;
  reg  [2:0]  issue_qx;
  reg         issue_buffer;
  reg  [31:0] issue_colour;
  reg  [1:0]  issue_covered;
  reg  [2:0]  issue_state;
  reg         issue_forward;
  reg         issue_invalid;

  reg  [6:0]  write_address;
  reg         write_buffer;

  // Previous job read two edges ago on the same tile pixel and buffer
  wire same_word = stage1_valid
                 & (issue_address == pick_address)
                 & (issue_qx == head_qx[2:0])
                 & (issue_buffer == blend_buffer);

  rop_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(test_mode),
    .gclk       (issue_clock)
  );

  always @(posedge issue_clock) begin
    issue_address <= pick_address;
    issue_qx <= head_qx[2:0];
    issue_buffer <= blend_buffer;
    issue_colour <= pick_colour;
    issue_covered <= pick_covered;
    issue_state <= head_state;
    issue_forward <= same_word;
    issue_invalid <= ~word_valid;
  end

  // BANK PORTS

  // A word that no job has written skips its read and takes the clear colour
  wire read_enable = issue & word_valid;

  assign bank_ce[0] = (read_enable & ~blend_buffer) | (stage2_valid & ~write_buffer);
  assign bank_ce[1] = (read_enable & blend_buffer) | (stage2_valid & write_buffer);
  assign bank_we[0] = stage2_valid & ~write_buffer;
  assign bank_we[1] = stage2_valid & write_buffer;
  assign bank_address = stage2_valid ? write_address : pick_address;

  assign valid_set = read_valid;
  assign valid_set_buffer = issue_buffer;
  assign valid_set_address = issue_address;

  // DESTINATION AND STATE REGISTERS

  // A forwarded job takes the previous job's result at its write edge, straight into this
  // register, so stage 1 starts from flops and the blender sees no destination mux.
  wire        data_clock;
  reg  [63:0] destination_word;
  reg  [26:0] state_control;
  reg  [31:0] state_constant;

  wire [31:0] clear_colour = issue_buffer ? clear_colours[63:32] : clear_colours[31:0];
  wire [63:0] read_word = issue_buffer ? bank_rdata[127:64] : bank_rdata[63:0];
  wire [58:0] job_state = blend_states[59*issue_state +: 59];

  rop_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(test_mode),
    .gclk       (data_clock)
  );

  always @(posedge data_clock) begin
    if (issue_forward)
      destination_word <= bank_wdata;
    else if (issue_invalid)
      destination_word <= {clear_colour, clear_colour};
    else
      destination_word <= read_word;
    state_control <= job_state[26:0];
    state_constant <= job_state[58:27];
  end

  // STAGE 1 AND 2

  wire write_clock;

  rop_blender u_blender0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .load       (stage1_valid),
    .source     (issue_colour),
    .destination(destination_word[31:0]),
    .covered    (issue_covered[0]),
    .control    (state_control),
    .constant   (state_constant),
    .result     (bank_wdata[31:0])
  );

  rop_blender u_blender1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .load       (stage1_valid),
    .source     (issue_colour),
    .destination(destination_word[63:32]),
    .covered    (issue_covered[1]),
    .control    (state_control),
    .constant   (state_constant),
    .result     (bank_wdata[63:32])
  );

  rop_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(test_mode),
    .gclk       (write_clock)
  );

  always @(posedge write_clock) begin
    write_address <= issue_address;
    write_buffer <= issue_buffer;
  end

  // STATUS

  assign read_pointer = pointer;
  assign drained = ~read_valid & ~stage1_valid;
  assign active = read_valid | stage1_valid | stage2_valid;

endmodule
