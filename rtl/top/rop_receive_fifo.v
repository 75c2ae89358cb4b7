// Two-entry receive FIFO for one slice's resolve words.
module rop_receive_fifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        r_valid,
  input  wire [63:0] r_data,
  output reg         r_ready,
  input  wire        pop,
  output wire [63:0] head_data,
  output reg         nonempty
);

  reg  [63:0] entry0;
  reg  [63:0] entry1;
  reg         write_pointer;
  reg         read_pointer;
  reg  [1:0]  count;

  wire        entry0_clk;
  wire        entry1_clk;

  wire        push = r_valid & r_ready;
  wire [1:0]  count_next = count + {1'b0, push} - {1'b0, pop};

  // ENTRIES
  rop_clock_gate u_entry0_gate (
    .clk        (clk),
    .enable     (push & !write_pointer),
    .test_enable(test_mode),
    .gclk       (entry0_clk)
  );

  rop_clock_gate u_entry1_gate (
    .clk        (clk),
    .enable     (push & write_pointer),
    .test_enable(test_mode),
    .gclk       (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= r_data;
  end

  always @(posedge entry1_clk) begin
    entry1 <= r_data;
  end

  assign head_data = read_pointer ? entry1 : entry0;

  // POINTERS AND FLAGS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      r_ready <= 1'b0;
      nonempty <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      r_ready <= count_next != 2'd2;
      nonempty <= count_next != 2'd0;
    end
  end

endmodule
