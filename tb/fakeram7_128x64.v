// Simulation model of the 128x64 single-port SRAM.
module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:127];

  // A write leaves the read port holding its last value. Every edge, read and
  // write is reported to the bench.
  always @(posedge clk) begin
    rop_bench_pkg::note_bank_clock();
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rop_bench_pkg::note_bank_write();
      end else begin
        rd_out <= mem[addr_in];
        rop_bench_pkg::note_bank_read();
      end
    end
  end

endmodule
