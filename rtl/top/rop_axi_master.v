// AXI4 write master: one burst per tile row, write data stage and write responses.
module rop_axi_master (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire [2:0]   push_pointer,
  input  wire [3:0]   closed,
  input  wire [99:0]  entry_base,
  input  wire [35:0]  entry_pitch,
  input  wire [7:0]   entry_format,
  output wire         address_ready,
  input  wire         burst_done,
  input  wire         beat_valid,
  input  wire [127:0] beat_data,
  input  wire         beat_last,
  output wire         beat_ready,
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [31:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output reg  [127:0] axi_wdata,
  output reg          axi_wlast,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [1:0]   axi_bresp,
  input  wire         error_clear,
  output reg          status_error,
  output reg  [15:0]  tiles_done,
  output wire         write_idle
);

  localparam FORMAT_RGB565 = 2'd2;
  // At most two tiles of bursts wait for a response, which bounds the counter
  localparam OUTSTANDING_LIMIT = 7'd64;

  reg  [2:0]   address_pointer;       // tile whose rows are being addressed
  reg  [4:0]   address_row;
  reg  [24:0]  row_address;           // bits 31:7 of the next row's burst
  reg  [1:0]   bursts_addressed;      // addressed bursts not yet merged
  reg  [6:0]   bursts_outstanding;    // addressed bursts without a response
  reg          address_valid;
  reg  [24:0]  burst_address;
  reg          burst_long;

  reg          write_valid;
  reg          skid_valid;
  reg          merge_ready;           // copy of the empty skid register for the merge
  reg  [127:0] skid_data;
  reg          skid_last;

  reg          response_ready;
  reg          response_taken;
  reg          response_error;
  reg  [4:0]   response_row;

  wire         address_clk;
  wire         output_clk;
  wire         skid_clk;

  // BURST ADDRESSES
  // A row is addressed once its tile has ended, at most two bursts ahead of
  // the merge, so that an address never waits long for its data.
  wire [1:0]  address_tile = address_pointer[1:0];
  wire        tile_ready = (address_pointer != push_pointer) & closed[address_tile];
  wire        address_load = !address_valid & tile_ready & (bursts_addressed != 2'd2) & (bursts_outstanding != OUTSTANDING_LIMIT);
  wire [24:0] tile_base = entry_base[25*address_tile +: 25];
  wire [8:0]  tile_pitch = entry_pitch[9*address_tile +: 9];
  wire        tile_long = entry_format[2*address_tile +: 2] != FORMAT_RGB565;
  wire [24:0] next_address = (address_row == 5'd0) ? tile_base : row_address;

  rop_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (address_load | !rst_n),
    .test_enable(test_mode),
    .gclk       (address_clk)
  );

  always @(posedge address_clk) begin
    if (!rst_n) begin
      burst_address <= 25'd0;
      burst_long <= 1'b0;
    end else begin
      burst_address <= next_address;
      burst_long <= tile_long;
      row_address <= next_address + {16'd0, tile_pitch};
    end
  end

  assign axi_awaddr = {burst_address, 7'd0};
  assign axi_awlen = {5'd0, burst_long, 2'b11};

  always @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_pointer <= 3'd0;
      address_row <= 5'd0;
      bursts_addressed <= 2'd0;
      bursts_outstanding <= 7'd0;
    end else begin
      address_valid <= address_load | address_valid & !axi_awready;
      if (address_load) begin
        address_row <= address_row + 5'd1;
        if (address_row == 5'd31)
          address_pointer <= address_pointer + 3'd1;
      end
      bursts_addressed <= bursts_addressed + {1'b0, address_load} - {1'b0, burst_done};
      bursts_outstanding <= bursts_outstanding + {6'd0, address_load} - {6'd0, response_taken};
    end
  end

  assign address_ready = bursts_addressed != 2'd0;

  // WRITE DATA STAGE
  // The output register and a skid register sit at the pins. Ready to the
  // merge is a copy of the empty skid register, so axi_wready only reaches
  // local flops and the long path to the merge starts at a lightly loaded flop.
  wire take = beat_valid & !skid_valid;
  wire output_free = !write_valid | axi_wready;

  assign beat_ready = merge_ready;

  rop_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_free & (skid_valid | beat_valid)),
    .test_enable(test_mode),
    .gclk       (output_clk)
  );

  rop_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (beat_valid & !skid_valid & write_valid),
    .test_enable(test_mode),
    .gclk       (skid_clk)
  );

  always @(posedge output_clk) begin
    axi_wdata <= skid_valid ? skid_data : beat_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_last <= beat_last;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      axi_wlast <= 1'b0;
      skid_valid <= 1'b0;
      merge_ready <= 1'b0;
    end else begin
      write_valid <= !output_free | skid_valid | take;
      skid_valid <= !output_free & (skid_valid | take);
      merge_ready <= output_free | !(skid_valid | take);
      if (output_free & (skid_valid | beat_valid))
        axi_wlast <= skid_valid ? skid_last : beat_last;
    end
  end

  // WRITE RESPONSES
  always @(posedge clk) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
      response_taken <= 1'b0;
      response_error <= 1'b0;
      response_row <= 5'd0;
      tiles_done <= 16'd0;
      status_error <= 1'b0;
    end else begin
      response_ready <= 1'b1;
      response_taken <= axi_bvalid & response_ready;
      response_error <= axi_bresp != 2'b00;
      if (response_taken) begin
        response_row <= response_row + 5'd1;
        if (response_row == 5'd31)
          tiles_done <= tiles_done + 16'd1;
      end
      if (response_taken & response_error)
        status_error <= 1'b1;
      else if (error_clear)
        status_error <= 1'b0;
    end
  end

  assign write_idle = bursts_outstanding == 7'd0;

  // HANDSHAKE OUTPUTS
  // The synchronizer's output falls as soon as rst_n is asserted, so no
  // transfer is made at the first clk edge of a reset, nor before the first one.
  assign axi_awvalid = address_valid & rst_n;
  assign axi_wvalid = write_valid & rst_n;
  assign axi_bready = response_ready & rst_n;

endmodule
