module tif_top
  import tif_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_clk0,
  input  logic scan_clk1,
  input  logic scan_clk2,
  input  logic scan_clk3,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic inv_valid,
  output logic inv_ready,
  input  logic [INV_BITS-1:0] inv_data,

  input  logic [1:0] fill_valid,
  output logic fill_ready,
  input  logic [2*FILL_BITS-1:0] fill_data,

  output logic target_valid,
  output logic [CORES-1:0] target_cores,
  output logic [TAG_BITS-1:0] target_tag,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame
);

  logic clk_top;
  logic ring_clk_top;
  logic rst_next;
  logic rst;
  logic ring_rst;
  logic port_ready;
  logic same_tile_pair;
  logic [TILES-1:0] tile_ready;

  logic intake_valid;
  req_t intake_request;
  logic [TAG_BITS-1:0] intake_tag;
  logic [1:0] route_valid;
  logic [1:0][2:0] route_tile;
  tile_fill_t [1:0] route_fill;

  logic request_valid;
  req_t request;
  logic [1:0][TILES-1:0] lane_target;
  tile_fill_t [1:0] lane_fill;
  logic [TILES-1:0] tile_fill_valid;
  tile_fill_t [TILES-1:0] tile_fill;

  logic [TILES-1:0][CORES_PER_TILE-1:0] tile_hits;
  logic [CORES-1:0] return_hits;
  logic hit_valid;
  logic collect_valid;
  logic [TAG_BITS-1:0] collect_tag;

  logic [TILES:0][7:0] ring_data;
  logic [TILES:0] ring_frame;

  // clocks
  tif_clock_mux u_clk_mux (
    .func_clk(clk),
    .scan_clk(scan_clk0),
    .test_mode(test_mode),
    .clk_out(clk_top)
  );

  tif_clock_mux u_ring_clk_mux (
    .func_clk(ring_clk),
    .scan_clk(scan_clk0),
    .test_mode(test_mode),
    .clk_out(ring_clk_top)
  );

  // resets
  tif_reset_sync u_reset_sync (
    .clk(clk_top),
    .rst_n(rst_n),
    .rst_next(rst_next),
    .rst(rst)
  );

  tif_reset_sync u_ring_reset_sync (
    .clk(ring_clk_top),
    .rst_n(ring_rst_n),
    .rst_next(),
    .rst(ring_rst)
  );

  // port handshakes
  tif_port_ready u_port_ready (
    .clk(clk_top),
    .rst_next(rst_next),
    .rst(rst),
    .tile_ready(tile_ready),
    .same_tile_pair(same_tile_pair),
    .port_ready(port_ready)
  );

  assign inv_ready = port_ready;
  assign fill_ready = port_ready;

  // intake and fill router
  tif_intake u_intake (
    .clk(clk_top),
    .rst(rst),
    .test_mode(test_mode),
    .inv_valid(inv_valid),
    .inv_ready(port_ready),
    .inv_data(inv_data),
    .intake_valid(intake_valid),
    .intake_request(intake_request),
    .intake_tag(intake_tag)
  );

  tif_fill_router u_fill_router (
    .clk(clk_top),
    .rst(rst),
    .test_mode(test_mode),
    .fill_valid(fill_valid),
    .fill_ready(port_ready),
    .fill_data(fill_data),
    .same_tile_pair(same_tile_pair),
    .route_valid(route_valid),
    .route_tile(route_tile),
    .route_fill(route_fill)
  );

  // forward spine
  tif_forward_spine u_forward_spine (
    .clk(clk_top),
    .rst(rst),
    .test_mode(test_mode),
    .intake_valid(intake_valid),
    .intake_request(intake_request),
    .route_valid(route_valid),
    .route_tile(route_tile),
    .route_fill(route_fill),
    .request_valid(request_valid),
    .request(request),
    .lane_target(lane_target),
    .lane_fill(lane_fill)
  );

  // lane select beside each tile
  tif_lane_select #(
    .TILE(0)
  ) u_lane_select_0 (
    .lane_target(lane_target),
    .lane_fill(lane_fill),
    .fill_valid(tile_fill_valid[0]),
    .fill_data(tile_fill[0])
  );

  tif_lane_select #(
    .TILE(1)
  ) u_lane_select_1 (
    .lane_target(lane_target),
    .lane_fill(lane_fill),
    .fill_valid(tile_fill_valid[1]),
    .fill_data(tile_fill[1])
  );

  tif_lane_select #(
    .TILE(2)
  ) u_lane_select_2 (
    .lane_target(lane_target),
    .lane_fill(lane_fill),
    .fill_valid(tile_fill_valid[2]),
    .fill_data(tile_fill[2])
  );

  tif_lane_select #(
    .TILE(3)
  ) u_lane_select_3 (
    .lane_target(lane_target),
    .lane_fill(lane_fill),
    .fill_valid(tile_fill_valid[3]),
    .fill_data(tile_fill[3])
  );

  tif_lane_select #(
    .TILE(4)
  ) u_lane_select_4 (
    .lane_target(lane_target),
    .lane_fill(lane_fill),
    .fill_valid(tile_fill_valid[4]),
    .fill_data(tile_fill[4])
  );

  tif_lane_select #(
    .TILE(5)
  ) u_lane_select_5 (
    .lane_target(lane_target),
    .lane_fill(lane_fill),
    .fill_valid(tile_fill_valid[5]),
    .fill_data(tile_fill[5])
  );

  tif_lane_select #(
    .TILE(6)
  ) u_lane_select_6 (
    .lane_target(lane_target),
    .lane_fill(lane_fill),
    .fill_valid(tile_fill_valid[6]),
    .fill_data(tile_fill[6])
  );

  tif_lane_select #(
    .TILE(7)
  ) u_lane_select_7 (
    .lane_target(lane_target),
    .lane_fill(lane_fill),
    .fill_valid(tile_fill_valid[7]),
    .fill_data(tile_fill[7])
  );

  // return spine and collector
  tif_tag_delay u_tag_delay (
    .clk(clk_top),
    .rst(rst),
    .intake_valid(intake_valid),
    .intake_tag(intake_tag),
    .hit_valid(hit_valid),
    .collect_valid(collect_valid),
    .collect_tag(collect_tag)
  );

  tif_return_spine u_return_spine (
    .clk(clk_top),
    .test_mode(test_mode),
    .hit_valid(hit_valid),
    .tile_hits(tile_hits),
    .return_hits(return_hits)
  );

  tif_collector u_collector (
    .clk(clk_top),
    .rst(rst),
    .test_mode(test_mode),
    .collect_valid(collect_valid),
    .collect_tag(collect_tag),
    .return_hits(return_hits),
    .target_valid(target_valid),
    .target_cores(target_cores),
    .target_tag(target_tag)
  );

  // ring pass-through
  tif_ring_stage u_ring_input (
    .clk(ring_clk_top),
    .rst(ring_rst),
    .data_in(ring_in_data),
    .frame_in(ring_in_frame),
    .data_out(ring_data[0]),
    .frame_out(ring_frame[0])
  );

  tif_ring_stage u_ring_output (
    .clk(ring_clk_top),
    .rst(ring_rst),
    .data_in(ring_data[TILES]),
    .frame_in(ring_frame[TILES]),
    .data_out(ring_out_data),
    .frame_out(ring_out_frame)
  );

  // The flow stitches the top's own chains, so their scan_in bits have no load
  // in RTL and their scan_out bits are tied low here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // tiles
  tif_tile u_tile_0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk0),
    .rst(rst),
    .ring_rst(ring_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(request_valid),
    .req_data(request),
    .fill_valid(tile_fill_valid[0]),
    .fill_data(tile_fill[0]),
    .hit_cores(tile_hits[0]),
    .ready(tile_ready[0]),
    .ring_in_data(ring_data[0]),
    .ring_in_frame(ring_frame[0]),
    .ring_out_data(ring_data[1]),
    .ring_out_frame(ring_frame[1]),
    .scan_in(scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tif_tile u_tile_1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk0),
    .rst(rst),
    .ring_rst(ring_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(request_valid),
    .req_data(request),
    .fill_valid(tile_fill_valid[1]),
    .fill_data(tile_fill[1]),
    .hit_cores(tile_hits[1]),
    .ready(tile_ready[1]),
    .ring_in_data(ring_data[1]),
    .ring_in_frame(ring_frame[1]),
    .ring_out_data(ring_data[2]),
    .ring_out_frame(ring_frame[2]),
    .scan_in(scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tif_tile u_tile_2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk1),
    .rst(rst),
    .ring_rst(ring_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(request_valid),
    .req_data(request),
    .fill_valid(tile_fill_valid[2]),
    .fill_data(tile_fill[2]),
    .hit_cores(tile_hits[2]),
    .ready(tile_ready[2]),
    .ring_in_data(ring_data[2]),
    .ring_in_frame(ring_frame[2]),
    .ring_out_data(ring_data[3]),
    .ring_out_frame(ring_frame[3]),
    .scan_in(scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tif_tile u_tile_3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk1),
    .rst(rst),
    .ring_rst(ring_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(request_valid),
    .req_data(request),
    .fill_valid(tile_fill_valid[3]),
    .fill_data(tile_fill[3]),
    .hit_cores(tile_hits[3]),
    .ready(tile_ready[3]),
    .ring_in_data(ring_data[3]),
    .ring_in_frame(ring_frame[3]),
    .ring_out_data(ring_data[4]),
    .ring_out_frame(ring_frame[4]),
    .scan_in(scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tif_tile u_tile_4 (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk2),
    .rst(rst),
    .ring_rst(ring_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(request_valid),
    .req_data(request),
    .fill_valid(tile_fill_valid[4]),
    .fill_data(tile_fill[4]),
    .hit_cores(tile_hits[4]),
    .ready(tile_ready[4]),
    .ring_in_data(ring_data[4]),
    .ring_in_frame(ring_frame[4]),
    .ring_out_data(ring_data[5]),
    .ring_out_frame(ring_frame[5]),
    .scan_in(scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tif_tile u_tile_5 (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk2),
    .rst(rst),
    .ring_rst(ring_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(request_valid),
    .req_data(request),
    .fill_valid(tile_fill_valid[5]),
    .fill_data(tile_fill[5]),
    .hit_cores(tile_hits[5]),
    .ready(tile_ready[5]),
    .ring_in_data(ring_data[5]),
    .ring_in_frame(ring_frame[5]),
    .ring_out_data(ring_data[6]),
    .ring_out_frame(ring_frame[6]),
    .scan_in(scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tif_tile u_tile_6 (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk3),
    .rst(rst),
    .ring_rst(ring_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(request_valid),
    .req_data(request),
    .fill_valid(tile_fill_valid[6]),
    .fill_data(tile_fill[6]),
    .hit_cores(tile_hits[6]),
    .ready(tile_ready[6]),
    .ring_in_data(ring_data[6]),
    .ring_in_frame(ring_frame[6]),
    .ring_out_data(ring_data[7]),
    .ring_out_frame(ring_frame[7]),
    .scan_in(scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tif_tile u_tile_7 (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk3),
    .rst(rst),
    .ring_rst(ring_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(request_valid),
    .req_data(request),
    .fill_valid(tile_fill_valid[7]),
    .fill_data(tile_fill[7]),
    .hit_cores(tile_hits[7]),
    .ready(tile_ready[7]),
    .ring_in_data(ring_data[7]),
    .ring_in_frame(ring_frame[7]),
    .ring_out_data(ring_data[8]),
    .ring_out_frame(ring_frame[8]),
    .scan_in(scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

endmodule
