module tif_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_next,
  output logic rst
);

  logic rst_n_sync;

  // The synchronizer is not reset itself, because its first samples of a low rst_n
  // are what assert reset after power-up.
  tif_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(rst_n),
    .sync_out(rst_n_sync)
  );

  // rst_next is the value that rst takes at the next edge
  assign rst_next = ~rst_n_sync;

  always_ff @(posedge clk) begin
    rst <= rst_next;
  end

endmodule
