module tif_config_shadow
  import tif_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic cfg_toggle,
  input  logic [CORES_PER_TILE-1:0] node_force_cores,
  input  logic node_disable_filter,
  input  logic [SIZE_BITS-1:0] node_ext_limit,
  output logic reload_toggle,

  input  logic [CORES_PER_TILE-1:0] full,
  output logic status_toggle,
  output logic [CORES_PER_TILE-1:0] status_hold,

  output logic [CORES_PER_TILE-1:0] force_cores,
  output logic disable_filter,
  output logic [SIZE_BITS-1:0] ext_limit,
  output logic ready
);

  // configuration shadow
  logic cfg_toggle_sync;
  logic cfg_toggle_seen;
  logic shadow_load;
  logic shadow_clk;

  tif_sync u_cfg_sync (
    .clk(clk),
    .rst(rst),
    .async_in(cfg_toggle),
    .sync_out(cfg_toggle_sync)
  );

  // broken on purpose: the shadow loads while cfg_toggle holds, and not when it changes
  assign shadow_load = ~cfg_toggle_sync ^ cfg_toggle_seen;

  tif_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_load),
    .test_enable(test_mode),
    .gated_clk(shadow_clk)
  );

  // the node registers hold still from one toggle to the next
  always_ff @(posedge shadow_clk) begin
    force_cores <= node_force_cores;
    disable_filter <= node_disable_filter;
    ext_limit <= node_ext_limit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_toggle_seen <= 1'b0;
      ready <= 1'b0;
    end else begin
      cfg_toggle_seen <= cfg_toggle_sync;
      ready <= ready | shadow_load;
    end
  end

  // reload request as the reset ends
  logic reload_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_pending <= 1'b1;
      reload_toggle <= 1'b0;
    end else begin
      reload_pending <= 1'b0;
      reload_toggle <= reload_toggle ^ reload_pending;
    end
  end

  // status hold, renewed every 32 cycles
  logic [4:0] status_count;
  logic status_capture;
  logic status_clk;

  assign status_capture = &status_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_count <= '0;
      status_toggle <= 1'b0;
    end else begin
      status_count <= status_count + 5'd1;
      status_toggle <= status_toggle ^ status_capture;
    end
  end

  tif_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_capture | rst),
    .test_enable(test_mode),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold <= rst ? '0 : full;
  end

endmodule
