`timescale 1ns/1ps

// H1: the release strobe falls only in a cycle that picks, and the released
// ring is ready then, so that revision B0 can use the strobe alone as the
// priority select
module release_rule_check #(
  parameter int RINGS = 48,
  parameter int RING_BITS = 6
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   strobe,
  input logic                   withheld,
  input logic [RINGS - 1:0]     ready,
  input logic [RING_BITS - 1:0] ring
);
  always @(posedge clk)
    if (rst_n && strobe) begin
      h1_not_withheld: assert (!withheld)
        else $error("H1: release strobe for ring %0d in a withheld cycle", ring);
      h1_ring_ready: assert (ready[ring])
        else $error("H1: release strobe for ring %0d, which is not ready", ring);
    end
endmodule

bind scheduler release_rule_check #(.RINGS(RINGS), .RING_BITS(RING_BITS)) release_rule (
  .clk(clk),
  .rst_n(rst_n),
  .strobe(dma_translator.released_strobe),
  .withheld(withhold),
  .ready(slice_ready),
  .ring(released_ring)
);
