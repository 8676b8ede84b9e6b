module tif_port_ready
  import tif_pkg::*;
(
  input  logic clk,
  input  logic rst_next,
  input  logic rst,
  input  logic [TILES-1:0] tile_ready,
  input  logic same_tile_pair,
  output logic port_ready
);

  // One register serves both inv_ready and fill_ready, because the drain cycle after a
  // same-tile pair must stop requests as well as fills. It clears one edge ahead of rst,
  // so that ready is already low at the first edge at which the intake and the router
  // are held in reset.
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= &tile_ready & ~same_tile_pair;
    end
  end

endmodule
