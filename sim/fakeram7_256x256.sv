`timescale 1ns/1ps

module fakeram7_256x256 (
  rd_out,
  wd_in,
  addr_in,
  we_in,
  ce_in,
  clk
);

  output reg [255:0] rd_out;
  input [255:0] wd_in;
  input [7:0] addr_in;
  input we_in;
  input ce_in;
  input clk;

  reg [255:0] memory [0:255];

  // a write replaces the word, and rd_out takes the word from before the edge, as on a read.
  // an edge with ce_in low makes rd_out unknown, so a clock gate that lets an idle edge through
  // is seen by the bench
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        memory[addr_in] <= 256'bx;
    end else begin
      rd_out <= 256'bx;
    end
  end

endmodule
