`timescale 1ns / 1ps

module tif_tb;

  import tif_pkg::*;
  import tif_tb_pkg::*;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_VIRUS = 2;
  localparam int TRAFFIC_FULL = 3;

  localparam int READY_UNKNOWN = 0;
  localparam int READY_STEADY = 1;
  localparam int READY_RESET = 2;

  localparam int READY_CYCLES = 40;
  localparam int READY_RING_PERIODS = 10;
  localparam real ALWAYS = 1.0e12;
  localparam int ERROR_LIMIT = 40;
  localparam int NEVER = 32'h7fff_ffff;
  localparam real SCAN_PERIOD = 5.0;

  // status reads are judged against the full bits of a window of clk cycles before the node edge
  localparam int STATUS_WINDOW = 64;

  // a fill changes the full bits five edges after its transfer, and lane 1 of a same-tile pair one
  // edge later, so seven edges leave a margin
  localparam int FULL_DELAY = 7;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] scan_clk = 4'd0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic inv_valid = 1'b0;
  logic inv_ready;
  inv_t inv_data = '0;
  logic [1:0] fill_valid = 2'b00;
  logic fill_ready;
  logic [2*FILL_BITS-1:0] fill_data = '0;
  logic target_valid;
  logic [CORES-1:0] target_cores;
  logic [TAG_BITS-1:0] target_tag;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;

  tif_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_data(inv_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .target_valid(target_valid),
    .target_cores(target_cores),
    .target_tag(target_tag),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // clocks
  real clk_period = 0.888889;
  bit clk_running = 1'b1;
  bit ring_running = 1'b1;
  bit scan_running = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = clk_running ? ~clk : 1'b0;
    end
  end

  // ring_clk starts off the clk grid, as it is asynchronous
  real ring_period = 4.0;
  int unsigned ring_ratio = 0;

  initial begin
    #0.3;
    forever begin
      #(ring_period / 2.0);
      if (ring_ratio == 0) ring_clk = ring_running ? ~ring_clk : 1'b0;
    end
  end

  // With ring_clk at an even number of clk periods the phase between the clocks stays fixed, so a toggle
  // that flips on every clk edge looks constant from the ring side.
  int unsigned ratio_count = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (ring_ratio != 0) begin
        ratio_count++;
        if (ratio_count == ring_ratio / 2) begin
          ratio_count = 0;
          #0.3;
          ring_clk = ring_running ? ~ring_clk : 1'b0;
        end
      end
    end
  end

  for (genvar phase = 0; phase < 4; phase++) begin : g_scan_clock
    initial begin
      #(phase * SCAN_PERIOD / 4.0);
      forever begin
        scan_clk[phase] = scan_running;
        #(SCAN_PERIOD / 2.0);
        scan_clk[phase] = 1'b0;
        #(SCAN_PERIOD / 2.0);
      end
    end
  end

  // reference, stimulus and reporting
  string test_name = "random";
  int unsigned seed = 1;
  reference_model model = new();
  random_source source = new(1, "");
  stimulus_script script = new(source);
  ring_script frames = new();
  int unsigned cycle = 0;
  int unsigned errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL error limit reached");
      $finish;
    end
  endfunction

  // clk side engine
  typedef struct {
    int unsigned accept_cycle;
    logic [TAG_BITS-1:0] tag;
    core_set_t cores;
    core_set_t alternative;
    bit has_alternative;
    core_set_t hand_mask;
    core_set_t hand_value;
  } expect_t;

  event clk_tick;
  event ring_tick;
  int traffic = TRAFFIC_IDLE;
  stimulus_t current;
  bit have_current = 1'b0;
  expect_t pending [$];
  realtime alternative_from = 0;
  realtime alternative_until = 0;

  int ready_phase = READY_UNKNOWN;
  bit reset_pending = 1'b1;
  bit rst_low = 1'b1;
  bit clk_discard = 1'b1;
  realtime ring_rise_time = 0;
  int unsigned ready_rise_cycle = 0;
  int unsigned judge_from = RESET_REACH;
  int unsigned ready_judge_from = READY_REACH;

  // edges r and s of the last clk reset, each as the cycle whose offer the edge takes
  int unsigned reset_edge_cycle = NEVER;
  int unsigned release_edge_cycle = NEVER;
  realtime release_edge_time = 0;
  bit rst_n_at_edge = 1'b1;
  realtime clk_rise_time = -1.0;
  realtime rst_n_change_time = -1.0;
  bit [2:0] offered_after_reset [1:READY_REACH];
  bit [2:0] taken_after_reset [1:READY_REACH];
  int unsigned clk_release_at = NEVER;
  bit pair_previous = 1'b0;

  int unsigned accepted_requests = 0;
  int unsigned accepted_fills = 0;
  int unsigned outputs_checked = 0;
  int unsigned partial_hits = 0;
  int unsigned drain_cycles = 0;
  int unsigned same_tile_pairs = 0;
  int unsigned max_latency = 0;
  int unsigned first_accept_after_ready = NEVER;

  // status changes and resets, for judging STATUS reads
  realtime status_changed_at [TILES];
  realtime clk_status_quiet = ALWAYS;
  realtime ring_status_quiet = ALWAYS;
  int unsigned status_reads_judged = 0;

  // ring resets that had reached every node when rst_n rose
  realtime ring_fall_time = 0;
  bit ring_held_at_release = 1'b0;

  // configuration writes crossing to clk, judged per request in the write timing sweep
  bit timed_writes = 1'b0;
  bit write_open [TILES];
  realtime write_edge [TILES];
  int unsigned requests_before_write = 0;

  initial begin
    for (int tile = 0; tile < TILES; tile++) begin
      status_changed_at[tile] = 0;
      write_open[tile] = 1'b0;
      write_edge[tile] = 0;
    end
  end

  function automatic void fill_model(fill_t f, realtime transfer_time);
    int tile;
    tile_set_t previous;
    if (f.core >= CORES) begin
      model.fill(f);
      return;
    end
    tile = tile_of(f.core);
    previous = model.status(tile);
    model.fill(f);
    if (model.status(tile) != previous) status_changed_at[tile] = transfer_time + FULL_DELAY * clk_period;
  endfunction

  function automatic bit status_judged(int tile, realtime node_time);
    if (node_time <= clk_status_quiet || node_time <= ring_status_quiet) return 1'b0;
    return node_time - STATUS_WINDOW * clk_period > status_changed_at[tile];
  endfunction

  function automatic realtime write_window_end(int tile);
    return write_edge[tile] + (tile + 4) * ring_period;
  endfunction

  // a write whose window has passed is loaded at the clk side of the model
  function automatic void close_writes(realtime now_time);
    for (int tile = 0; tile < TILES; tile++) begin
      if (write_open[tile] && now_time >= write_window_end(tile)) begin
        model.load_tile(tile);
        write_open[tile] = 1'b0;
      end
    end
  endfunction

  function automatic void open_write(int tile, realtime edge_time);
    close_writes(edge_time);
    if (write_open[tile]) fail($sformatf("bench: writes to tile %0d closer than their crossing window", tile));
    write_open[tile] = 1'b1;
    write_edge[tile] = edge_time;
  endfunction

  // between edge p and the end of the window each bit may show either value
  function automatic void write_alternatives(inv_t request, realtime transfer_time, inout expect_t x);
    core_set_t table_part;
    tile_set_t ring_part;
    table_part = model.table_hits(request);
    for (int tile = 0; tile < TILES; tile++) begin
      if (write_open[tile] && transfer_time >= write_edge[tile]) begin
        ring_part = model.ring_disable[tile] ? '1 : model.ring_force[tile];
        x.alternative[tile*CORES_PER_TILE +: CORES_PER_TILE] = table_part[tile*CORES_PER_TILE +: CORES_PER_TILE] | ring_part;
        x.has_alternative = 1'b1;
      end else if (write_open[tile] && tile == 0 && transfer_time > write_edge[tile] - clk_period) begin
        requests_before_write++;
      end
    end
  endfunction

  function automatic void push_expectation(stimulus_t offer);
    expect_t x;
    realtime transfer_time;
    x.accept_cycle = cycle;
    x.tag = offer.req.tag;
    x.cores = model.lookup(offer.req, 1'b0);
    transfer_time = $realtime + clk_period / 2.0;
    if (timed_writes) begin
      close_writes(transfer_time);
      x.cores = model.lookup(offer.req, 1'b0);
    end
    x.has_alternative = transfer_time >= alternative_from && transfer_time < alternative_until;
    x.alternative = x.has_alternative ? model.lookup(offer.req, 1'b1) : x.cores;

    // between the ring reset pin and edge g the old configuration still holds
    if (transfer_time < alternative_from) x.cores = model.lookup(offer.req, 1'b1);
    if (timed_writes) write_alternatives(offer.req, transfer_time, x);
    x.hand_mask = offer.hand_mask;
    x.hand_value = offer.hand_value;
    if (((x.cores ^ x.hand_value) & x.hand_mask) != '0) begin
      fail($sformatf("reference model gives %024x for tag %0d (context %0d granule %0d pages %09x to %09x), directed case expects %024x under mask %024x",
                     x.cores, x.tag, offer.req.context_id, offer.req.granule, offer.req.start_page, offer.req.end_page,
                     x.hand_value, x.hand_mask));
    end
    pending.push_back(x);
  endfunction

  function automatic void clk_account(stimulus_t offer, bit request_taken, bit [1:0] fills_taken);
    int unsigned after_reset;
    if (ready_phase == READY_RESET && (request_taken || fills_taken != 2'b00)) begin
      fail($sformatf("transfer at edge r + %0d of the clk reset (request %b, fills %b), expected none from edge r + %0d until ready rises",
                     cycle - reset_edge_cycle, request_taken, fills_taken, READY_REACH));
    end
    if (reset_edge_cycle != NEVER && cycle > reset_edge_cycle && cycle <= reset_edge_cycle + READY_REACH) begin
      after_reset = cycle - reset_edge_cycle;
      offered_after_reset[after_reset] = {offer.req_valid, offer.fill_valid};
      taken_after_reset[after_reset] = {request_taken, fills_taken};
    end

    if (request_taken) begin
      accepted_requests++;
      if (!clk_discard) begin
        push_expectation(offer);
        if (first_accept_after_ready == NEVER) first_accept_after_ready = cycle;
      end
    end
    if (fills_taken[0]) begin
      accepted_fills++;
      if (!clk_discard) fill_model(offer.lane0, $realtime + clk_period / 2.0);
    end
    if (fills_taken[1]) begin
      accepted_fills++;
      if (!clk_discard) fill_model(offer.lane1, $realtime + clk_period / 2.0);
    end

    // a lane with a core above 95 never forms a pair
    pair_previous = 1'b0;
    if (fills_taken == 2'b11 && offer.lane0.core < CORES && offer.lane1.core < CORES
        && tile_of(offer.lane0.core) == tile_of(offer.lane1.core)) begin
      pair_previous = 1'b1;
      same_tile_pairs++;
    end
  endfunction

  // edge s + 40, or 10 ring_clk periods after edge h when the ring reset ends later
  function automatic realtime ready_deadline();
    realtime clk_bound;
    realtime ring_bound;
    clk_bound = release_edge_time + READY_CYCLES * clk_period;
    ring_bound = ring_rise_time + ring_period / 2.0 + READY_RING_PERIODS * ring_period;
    return (clk_bound > ring_bound) ? clk_bound : ring_bound;
  endfunction

  function automatic void check_ready();
    bit expected;
    if (reset_pending && cycle >= reset_edge_cycle + READY_REACH) begin
      ready_phase = READY_RESET;
      reset_pending = 1'b0;
    end
    if (inv_ready !== fill_ready) fail($sformatf("inv_ready %b and fill_ready %b differ", inv_ready, fill_ready));
    case (ready_phase)
      READY_STEADY: begin
        expected = !pair_previous;
        if (inv_ready !== expected || fill_ready !== expected) begin
          fail($sformatf("ready inv %b fill %b, expected %b (%s%s)", inv_ready, fill_ready, expected,
                         pair_previous ? "drain after a same-tile pair" : "no same-tile pair accepted",
                         reset_pending ? $sformatf(", edge r + %0d of the clk reset", cycle - reset_edge_cycle) : ""));
        end
        if (!expected) drain_cycles++;
      end
      READY_RESET: begin
        if (release_edge_cycle == NEVER || cycle <= release_edge_cycle + RELEASE_REACH) begin
          if (inv_ready !== 1'b0 || fill_ready !== 1'b0) begin
            fail($sformatf("ready inv %b fill %b at edge r + %0d, expected 0 from edge r + %0d until ready rises after the clk reset",
                           inv_ready, fill_ready, cycle - reset_edge_cycle, READY_REACH));
          end
        end else if (inv_ready === 1'b1 && fill_ready === 1'b1) begin
          if (ring_held_at_release && (ring_in_reset || $realtime - clk_period / 2.0 < ring_rise_time + ring_period / 2.0)) begin
            fail("ready rose before the ring reset that held through the clk reset ended");
          end
          ready_phase = READY_STEADY;
          ready_rise_cycle = cycle;
          clk_discard = 1'b0;
          first_accept_after_ready = NEVER;
          model.reset_tables();
          model.load_config();
          for (int tile = 0; tile < TILES; tile++) status_changed_at[tile] = $realtime;
          clk_status_quiet = $realtime + STATUS_WINDOW * clk_period;
        end else if (!ring_in_reset && $realtime > ready_deadline()) begin
          fail($sformatf("ready still low at edge s + %0d of the clk reset", cycle - release_edge_cycle));
          $finish;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void check_target();
    expect_t x;
    int unsigned latency;
    tile_set_t got;
    tile_set_t expected;
    tile_set_t alternative;
    if (target_valid === 1'b1) begin
      if (pending.size() == 0) begin
        fail($sformatf("target_valid with no request in flight (tag %0d)", target_tag));
        return;
      end
      x = pending.pop_front();
      outputs_checked++;
      latency = cycle - x.accept_cycle;
      if (latency > max_latency) max_latency = latency;
      if (latency != LATENCY) fail($sformatf("tag %0d took %0d cycles, expected %0d", x.tag, latency, LATENCY));
      if (target_tag !== x.tag) fail($sformatf("target_tag %0d, expected %0d", target_tag, x.tag));
      for (int tile = 0; tile < TILES; tile++) begin
        got = target_cores[tile*CORES_PER_TILE +: CORES_PER_TILE];
        expected = x.cores[tile*CORES_PER_TILE +: CORES_PER_TILE];
        alternative = x.alternative[tile*CORES_PER_TILE +: CORES_PER_TILE];
        if (got !== expected && !(x.has_alternative && ((got ^ expected) & (got ^ alternative)) === '0)) begin
          fail($sformatf("tag %0d tile %0d cores %03x, expected %03x", x.tag, tile, got, expected));
        end
      end
      if (((target_cores ^ x.hand_value) & x.hand_mask) !== '0) begin
        fail($sformatf("tag %0d cores %024x, directed case expects %024x under mask %024x", x.tag,
                       target_cores, x.hand_value, x.hand_mask));
      end
      if (x.cores != '0 && x.cores != '1) partial_hits++;
    end else begin
      if (target_valid !== 1'b0) fail("target_valid unknown");
      else if (target_cores !== '0 || target_tag !== '0) fail("target_cores or target_tag nonzero while target_valid is low");
      while (pending.size() > 0 && cycle > pending[0].accept_cycle + LATENCY + 2) begin
        fail($sformatf("no output for tag %0d accepted in cycle %0d", pending[0].tag, pending[0].accept_cycle));
        void'(pending.pop_front());
      end
    end
  endfunction

  function automatic void clk_drive();
    stimulus_t offer;
    bit request_taken;
    bit [1:0] fills_taken;
    if (!have_current) begin
      if (script.items.size() > 0) begin
        current = script.items.pop_front();
        have_current = 1'b1;
      end else if (traffic == TRAFFIC_RANDOM) begin
        current = source.stimulus();
        have_current = 1'b1;
      end else if (traffic == TRAFFIC_VIRUS) begin
        current = source.virus_stimulus();
        have_current = 1'b1;
      end else if (traffic == TRAFFIC_FULL) begin
        current = script.full_load();
        have_current = 1'b1;
      end
    end
    offer = have_current ? current : idle_stimulus();
    inv_valid = offer.req_valid;
    inv_data = offer.req;
    fill_valid = offer.fill_valid;
    fill_data = {offer.lane1, offer.lane0};
    request_taken = offer.req_valid && inv_ready === 1'b1;
    fills_taken = (fill_ready === 1'b1) ? offer.fill_valid : 2'b00;
    clk_account(offer, request_taken, fills_taken);
    if (have_current) begin
      if (request_taken) current.req_valid = 1'b0;
      current.fill_valid = current.fill_valid & ~fills_taken;
      if (current.once || (!current.req_valid && current.fill_valid == 2'b00)) have_current = 1'b0;
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      cycle++;
      if (cycle >= ready_judge_from) check_ready();
      if (cycle >= judge_from) check_target();
      clk_drive();
      if (cycle == clk_release_at) begin
        clk_release();
        clk_release_at = NEVER;
      end
      ->clk_tick;
    end
  end

  // ring engine
  typedef struct {
    int unsigned offered;
    bit frame;
    logic [7:0] data;
    bit judge;
    bit status_read;
    int unsigned tile;
    realtime node_time;
  } ring_expect_t;

  ring_expect_t ring_expected [16];
  int unsigned ring_cycle = 0;
  int unsigned ring_judge_from = RESET_REACH;
  bit ring_in_reset = 1'b1;
  int unsigned ring_void_until = 0;
  bit ring_seen_low = 1'b0;
  int unsigned ring_position = 0;
  logic [7:0] ring_hop = 8'd0;
  logic [7:0] ring_command = 8'd0;
  int unsigned ring_fall_cycle = 0;
  int unsigned ring_release_at = NEVER;
  realtime byte2_time = 0;
  int unsigned byte2_cycle = 0;
  int unsigned ring_writes = 0;
  int unsigned ring_reads = 0;
  int unsigned ring_bytes_checked = 0;

  function automatic ring_expect_t ring_model_step(ring_byte_t offered);
    ring_expect_t e;
    int unsigned node;
    e.offered = ring_cycle;
    e.frame = 1'b0;
    e.data = 8'd0;
    e.judge = 1'b0;
    e.status_read = 1'b0;
    e.tile = 0;
    e.node_time = 0;
    if (ring_in_reset || ring_cycle <= ring_void_until) begin
      ring_position = 0;
      ring_seen_low = 1'b0;
      return e;
    end
    if (!ring_seen_low || !offered.frame) begin
      ring_seen_low = ring_seen_low || !offered.frame;
      ring_position = 0;
      return e;
    end
    e.frame = 1'b1;
    e.judge = 1'b1;
    e.data = offered.data;
    case (ring_position)
      0: begin
        ring_hop = offered.data;
        e.data = offered.data - 8'(TILES);
        ring_position = 1;
      end
      1: begin
        ring_command = offered.data;
        ring_position = 2;
      end
      default: begin
        byte2_time = $realtime;
        byte2_cycle = ring_cycle;
        node = ring_hop;
        if (node < TILES) begin
          if (ring_command[7]) begin
            if (timed_writes) open_write(node, $realtime + ring_period / 2.0);
            model.ring_write(node, ring_command[6:0], offered.data);
            ring_writes++;
          end else begin
            e.data = model.ring_read(node, ring_command[6:0]);

            // whether a status read counts is decided at ring_out, once every change before the node edge is known
            if (ring_command[6:0] == ADDR_STATUS_LO || ring_command[6:0] == ADDR_STATUS_HI) begin
              e.status_read = 1'b1;
              e.tile = node;
              e.node_time = $realtime + ring_period / 2.0 + (node + 1) * ring_period;
            end
            ring_reads++;
          end
        end
        ring_position = 0;
      end
    endcase
    return e;
  endfunction

  function automatic void ring_check();
    ring_expect_t e;
    if (ring_cycle < ring_judge_from || ring_cycle < RING_LATENCY) return;
    e = ring_expected[(ring_cycle - RING_LATENCY) % 16];
    if (e.offered != ring_cycle - RING_LATENCY) return;
    if (e.status_read) begin
      e.judge = e.judge && status_judged(e.tile, e.node_time);
      if (e.judge) status_reads_judged++;
    end
    if (ring_out_frame !== e.frame) begin
      fail($sformatf("ring_out_frame %b in ring cycle %0d, expected %b", ring_out_frame, ring_cycle, e.frame));
    end else if (e.frame && e.judge && ring_out_data !== e.data) begin
      fail($sformatf("ring_out_data %02x in ring cycle %0d, expected %02x", ring_out_data, ring_cycle, e.data));
    end else begin
      ring_bytes_checked++;
    end
  endfunction

  initial begin
    ring_byte_t offered;
    for (int slot = 0; slot < 16; slot++) begin
      ring_expected[slot].offered = NEVER;
      ring_expected[slot].frame = 1'b0;
      ring_expected[slot].data = 8'd0;
      ring_expected[slot].judge = 1'b0;
      ring_expected[slot].status_read = 1'b0;
    end
    forever begin
      @(negedge ring_clk);
      ring_cycle++;
      ring_check();
      if (frames.bytes.size() > 0) begin
        offered = frames.bytes.pop_front();
      end else begin
        offered.frame = 1'b0;
        offered.data = 8'd0;
        offered.judge = 1'b0;
      end
      ring_in_frame = offered.frame;
      ring_in_data = offered.data;
      ring_expected[ring_cycle % 16] = ring_model_step(offered);
      if (ring_cycle == ring_release_at) begin
        ring_release();
        ring_release_at = NEVER;
      end
      ->ring_tick;
    end
  end

  // Edges r and s are taken where the top samples rst_n, at the rising edge of clk, so that the
  // checks hold whenever in the cycle the bench moves the pin.
  always @(rst_n) begin
    rst_n_change_time = $realtime;
    if ($realtime == clk_rise_time) fail("rst_n changed at a rising edge of clk");
  end

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    if (rst_n_change_time == $realtime) fail("rst_n changed at a rising edge of clk");

    // edge r
    if (rst_n_at_edge && rst_n === 1'b0) begin
      reset_edge_cycle = cycle;
      release_edge_cycle = NEVER;
      reset_pending = 1'b1;
      for (int after = 1; after <= READY_REACH; after++) begin
        offered_after_reset[after] = '0;
        taken_after_reset[after] = '0;
      end
      if (ready_judge_from > cycle + READY_REACH) ready_judge_from = cycle + READY_REACH;
      if (judge_from > cycle + RESET_REACH) judge_from = cycle + RESET_REACH;
      while (pending.size() > 0 && pending[pending.size()-1].accept_cycle + LATENCY >= cycle + RESET_REACH) begin
        void'(pending.pop_back());
      end
    end

    // edge s
    if (!rst_n_at_edge && rst_n === 1'b1) begin
      release_edge_cycle = cycle;
      release_edge_time = $realtime;
    end
    rst_n_at_edge = (rst_n !== 1'b0);
  end

  // reset control, called right after a tick of the clock concerned unless a delay is given
  function automatic void clk_assert();
    rst_n = 1'b0;
    rst_low = 1'b1;
    clk_discard = 1'b1;
    clk_status_quiet = ALWAYS;
  endfunction

  function automatic void clk_release();
    rst_n = 1'b1;
    rst_low = 1'b0;
    ring_held_at_release = ring_in_reset && $realtime - ring_fall_time >= 8 * ring_period;
  endfunction

  // bytes offered from six cycles before the pin falls never reach ring_out, and from edge g a request
  // may see the old or the default value of each configuration bit
  function automatic void ring_assert();
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_fall_cycle = ring_cycle;
    ring_fall_time = $realtime;
    ring_status_quiet = ALWAYS;
    if (ring_judge_from > ring_cycle + RESET_REACH) ring_judge_from = ring_cycle + RESET_REACH;
    for (int slot = 0; slot < 16; slot++) begin
      if (ring_expected[slot].offered != NEVER && ring_expected[slot].offered + RING_LATENCY >= ring_cycle + RESET_REACH) begin
        ring_expected[slot].frame = 1'b0;
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      model.force_alternative[tile] = model.force_bits[tile];
      model.disable_alternative[tile] = model.disable_bits[tile];
    end
    model.ring_defaults();
    model.load_config();
    alternative_from = $realtime + ring_period / 2.0;
    alternative_until = ALWAYS;
  endfunction

  // the node takes a frame only after it has seen frame low once out of reset
  function automatic void ring_release();
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_rise_time = $realtime;
    ring_status_quiet = $realtime + ring_period / 2.0 + STATUS_WINDOW * clk_period;
    ring_void_until = ring_cycle + RELEASE_REACH - 1;
    alternative_until = $realtime + ring_period / 2.0 + READY_RING_PERIODS * ring_period;
  endfunction

  // waiting
  task automatic wait_clk(int unsigned count);
    repeat (count) @(clk_tick);
  endtask

  task automatic wait_ring(int unsigned count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_ready();
    while (ready_phase != READY_STEADY || reset_pending) @(clk_tick);
  endtask

  task automatic wait_script();
    while (script.items.size() > 0 || have_current) @(clk_tick);
  endtask

  task automatic quiesce();
    traffic = TRAFFIC_IDLE;
    wait_script();
    while (pending.size() > 0) @(clk_tick);
    wait_clk(6);
  endtask

  // the engines release the pins, so that both resets can run at once
  task automatic clk_reset_start(int unsigned length);
    @(clk_tick);
    clk_assert();
    clk_release_at = cycle + length;
  endtask

  task automatic ring_reset_start(int unsigned length);
    @(ring_tick);
    ring_assert();
    ring_release_at = ring_cycle + length;
  endtask

  task automatic clk_reset(int unsigned length);
    clk_reset_start(length);
    while (rst_low) @(clk_tick);
  endtask

  task automatic ring_reset(int unsigned length);
    ring_reset_start(length);
    while (ring_in_reset) @(ring_tick);
  endtask

  function automatic void note(string step);
    $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, step);
  endfunction

  task automatic flush_all();
    script.flush_all();
    quiesce();
  endtask

  task automatic flush_tile(int tile);
    script.flush_tile(tile);
    quiesce();
  endtask

  // offers a request every cycle until the first one after ready is accepted, which must target every core
  task automatic first_request_after_reset();
    stimulus_t s;
    traffic = TRAFFIC_IDLE;
    script.items.delete();
    have_current = 1'b0;
    while (clk_discard || first_accept_after_ready == NEVER) begin
      s = idle_stimulus();
      s.once = 1'b1;
      s.req_valid = 1'b1;
      s.req = script.make_request(source.pick_context(1'b1), 2'(source.below(4)), source.page(), '0);
      s.req.end_page = s.req.start_page + PAGE_BITS'(source.below(4));
      s.hand_mask = '1;
      s.hand_value = '1;
      s.fill_valid = 2'b11;
      s.lane0 = script.make_flush(source.core_in_tile(source.below(TILES / 2)));
      s.lane1 = script.make_flush(source.core_in_tile(TILES / 2 + source.below(TILES / 2)));
      script.push(s);
      @(clk_tick);
    end
    wait_script();
    if (first_accept_after_ready != ready_rise_cycle) begin
      fail($sformatf("first request after reset accepted in cycle %0d, ready rose in cycle %0d",
                     first_accept_after_ready, ready_rise_cycle));
    end
  endtask

  // a request that no table entry matches, so that only force and disable show
  task automatic expect_config_only();
    inv_t request;
    quiesce();
    request = script.make_request(12'd4000, 2'd0, 36'h8_7654_3210, 36'h8_7654_3210);
    script.expect_request(request, ~model.table_hits(request), model.config_hits(1'b0));
    quiesce();
  endtask

  task automatic ring_wait();
    while (frames.bytes.size() > 0) @(ring_tick);
    wait_ring(RING_LATENCY + 1);
  endtask

  task automatic ring_write(int tile, logic [6:0] address, logic [7:0] data);
    frames.frame(8'(tile), 1'b1, address, data);
    frames.gap(1);
    ring_wait();
  endtask

  task automatic ring_read_all(int tile);
    frames.read_all(tile);
    ring_wait();
  endtask

  // a write has crossed to clk once the frame is out, three ring cycles and a few clk cycles later
  task automatic config_settled();
    ring_wait();
    wait_ring(3);
    wait_clk(12);
    model.load_config();
  endtask

  task automatic status_settle();
    wait_clk(STATUS_WINDOW + FULL_DELAY);
  endtask

  // clk cycles that cover a ring reset of the given length, for the two resets asserted together
  function automatic int unsigned cycles_for_ring(int unsigned ring_cycles);
    return int'($ceil(ring_cycles * ring_period / clk_period)) + 2;
  endfunction

  task automatic bring_up();
    ring_release_at = 10;
    clk_release_at = cycles_for_ring(10);
    wait_ready();
    wait_clk(2);
  endtask

  // tests
  // a new extension limit, force and disable at a few tiles, written while traffic is stopped
  task automatic random_config();
    int unsigned limits [6] = '{0, 4, 9, 12, 36, 63};
    quiesce();
    for (int tile = 0; tile < TILES; tile++) begin
      frames.frame(8'(tile), 1'b1, ADDR_EXT_LIMIT, 8'(limits[source.below(6)]));
    end
    for (int count = 0; count < 3; count++) begin
      frames.frame(8'(source.below(TILES)), 1'b1, ADDR_FORCE_LO, 8'(1 << source.below(8)));
      frames.frame(8'(source.below(TILES)), 1'b1, ADDR_FORCE_HI, 8'(1 << source.below(4)));
      frames.frame(8'(source.below(TILES)), 1'b1, ADDR_FORCE_LO, 8'h00);
    end
    frames.frame(8'(source.below(TILES)), 1'b1, ADDR_CONTROL, 8'(source.chance(30)));
    frames.gap(1);
    config_settled();
  endtask

  task automatic test_random();
    bring_up();
    flush_all();
    if (seed != 1) random_config();

    traffic = TRAFFIC_RANDOM;
    wait_clk(8000);

    // saturated offers on both ports
    if (seed != 1) random_config();
    source.request_percent = 100;
    source.fill_percent = 100;
    source.pair_percent = 25;
    traffic = TRAFFIC_RANDOM;
    wait_clk(4000);

    // sparse traffic with frequent flushes
    if (seed != 1) random_config();
    source.request_percent = 30;
    source.fill_percent = 30;
    source.flush_percent = 20;
    traffic = TRAFFIC_RANDOM;
    wait_clk(3000);
    quiesce();

    if (partial_hits < 500) fail($sformatf("only %0d requests had a partial core set", partial_hits));
    if (same_tile_pairs < 100) fail($sformatf("only %0d same-tile pairs", same_tile_pairs));
  endtask

  // other contexts hold the entries below the index, so that the next fill lands at it
  task automatic fill_below(int core, logic [PAGE_BITS-1:0] page, int index);
    for (int below = 0; below < index; below++) begin
      script.fill(script.make_fill(core, 12'(50 + below), 2'd0, 0, page + 36'h800 + 36'(below * 16)));
    end
  endtask

  // the second fill widens the entry at the index, and the third meets the widened entry through the
  // bypass one cycle later
  task automatic widen_then_granule(int core, logic [PAGE_BITS-1:0] page, int index, logic [1:0] kept, logic [1:0] other);
    script.fill(script.make_flush(core));
    fill_below(core, page, index);
    script.fill(script.make_fill(core, 12'd1, kept, 4, page));
    script.idle(2);
    script.fill(script.make_fill(core, 12'd1, kept, 4, page + 36'h10));
    script.fill(script.make_fill(core, 12'd1, other, 0, page + 36'h18));
    script.expect_core(core, 12'd1, other, page + 36'h18, 1'b1);
    script.expect_core(core, 12'd1, kept, page + 36'h4, 1'b1);
    script.expect_core(core, 12'd1, other, page + 36'h4, index == ENTRIES - 1);
  endtask

  // the widened granule 3 entry covers the last fill, so the nearby entry of that fill's granule must stay as it is
  task automatic widen_then_covered(int core, logic [PAGE_BITS-1:0] page, int index, logic [1:0] granule);
    script.fill(script.make_flush(core));
    if (index == 0) begin
      script.fill(script.make_fill(core, 12'd1, 2'd3, 4, page));
      script.fill(script.make_fill(core, 12'd1, granule, 0, page + 36'h100));
    end else begin
      fill_below(core, page, index - 1);
      script.fill(script.make_fill(core, 12'd1, granule, 0, page + 36'h100));
      script.fill(script.make_fill(core, 12'd1, 2'd3, 4, page));
    end
    script.idle(2);
    script.fill(script.make_fill(core, 12'd1, 2'd3, 4, page + 36'h10));
    script.fill(script.make_fill(core, 12'd1, granule, 0, page + 36'h18));
    script.expect_core(core, 12'd1, granule, page + 36'h80, 1'b0);
    script.expect_core(core, 12'd1, granule, page + 36'h1c, 1'b1);
    script.expect_core(core, 12'd1, granule, page + 36'h100, 1'b1);
  endtask

  // the last fill differs from the widened entry in one far page bit, so that rule 2 or 4 merges it
  // there and the merged size comes from the bypass view
  task automatic widen_then_far(int core, logic [PAGE_BITS-1:0] page, int index, int position);
    logic [PAGE_BITS-1:0] far;
    logic [PAGE_BITS-1:0] base;
    logic [PAGE_BITS-1:0] last;
    far = page ^ (PAGE_BITS'(1) << position);
    base = page & ~size_mask(position + 1);
    last = base | size_mask(position + 1);
    script.fill(script.make_flush(core));
    fill_below(core, page, index);
    script.fill(script.make_fill(core, 12'd1, 2'd0, 4, page));
    for (int above = index + 1; above < ENTRIES; above++) begin
      script.fill(script.make_fill(core, 12'(50 + above), 2'd0, 0, page + 36'h800 + 36'(above * 16)));
    end
    script.idle(2);
    script.fill(script.make_fill(core, 12'd1, 2'd0, 4, page + 36'h10));
    script.fill(script.make_fill(core, 12'd1, 2'd0, 0, far));
    script.expect_core(core, 12'd1, 2'd0, far, 1'b1);
    if (base != '0) script.expect_core(core, 12'd1, 2'd0, base - 1, 1'b0);
    if (last != '1) script.expect_core(core, 12'd1, 2'd0, last + 1, 1'b0);
  endtask

  task automatic test_ordering();
    stimulus_t s;
    int unsigned pairs_before;
    int unsigned drains_before;
    int unsigned requests_before;
    int unsigned fills_before;
    logic [PAGE_BITS-1:0] page;

    bring_up();
    flush_all();

    // request and fill of one page, same cycle and next cycle
    page = 36'h0_0000_5000;
    s = idle_stimulus();
    s.req_valid = 1'b1;
    s.req = script.make_request(12'd1, 2'd0, page, page);
    s.hand_mask = core_bit(13);
    s.fill_valid = 2'b01;
    s.lane0 = script.make_fill(13, 12'd1, 2'd0, 0, page);
    script.push(s);
    script.expect_core(13, 12'd1, 2'd0, page, 1'b1);
    s = idle_stimulus();
    s.req_valid = 1'b1;
    s.req = script.make_request(12'd1, 2'd0, page + 36'h100, page + 36'h100);
    s.hand_mask = core_bit(14);
    s.fill_valid = 2'b11;
    s.lane0 = script.make_fill(40, 12'd1, 2'd0, 0, page + 36'h4000);
    s.lane1 = script.make_fill(14, 12'd1, 2'd0, 0, page + 36'h100);
    script.push(s);
    script.expect_core(14, 12'd1, 2'd0, page + 36'h100, 1'b1);
    quiesce();

    // request and flush in one cycle: the request still sees the entry
    script.fill(script.make_fill(15, 12'd1, 2'd0, 0, page + 36'h200));
    s = idle_stimulus();
    s.req_valid = 1'b1;
    s.req = script.make_request(12'd1, 2'd0, page + 36'h200, page + 36'h200);
    s.hand_mask = core_bit(15);
    s.hand_value = core_bit(15);
    s.fill_valid = 2'b01;
    s.lane0 = script.make_flush(15);
    script.push(s);
    script.expect_core(15, 12'd1, 2'd0, page + 36'h200, 1'b0);
    quiesce();

    // back-to-back fills to one core, through the bypass
    page = 36'h0_0000_6000;
    script.fill(script.make_fill(16, 12'd2, 2'd0, 0, page));
    script.fill(script.make_fill(16, 12'd2, 2'd0, 0, page + 1));
    script.fill(script.make_fill(16, 12'd2, 2'd0, 0, page + 3));
    script.fill(script.make_fill(16, 12'd3, 2'd0, 0, page + 36'h1000));
    script.expect_core(16, 12'd2, 2'd0, page, 1'b1);
    script.expect_core(16, 12'd2, 2'd0, page + 2, 1'b1);
    script.expect_core(16, 12'd3, 2'd0, page + 36'h1000, 1'b1);
    script.expect_core(16, 12'd2, 2'd0, page + 4, 1'b0);
    for (int step = 0; step < 10; step++) begin
      script.fill(script.make_fill(0, 12'(step % 6 + 1), 2'(step % 3), step % 4, page + 36'(step * 37)));
    end
    script.probe_core(model, 0);
    script.probe_core(model, 16);
    quiesce();

    // a fill right behind one that widened an entry of the same core
    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        logic [1:0] kept [6] = '{2'd1, 2'd0, 2'd2, 2'd0, 2'd1, 2'd2};
        logic [1:0] other [6] = '{2'd0, 2'd1, 2'd0, 2'd2, 2'd2, 2'd1};
        int core;
        logic [PAGE_BITS-1:0] region;
        core = tile * CORES_PER_TILE + index;
        region = 36'h0_0200_0000 + 36'(tile) * 36'h10_0000 + 36'(index) * 36'h1_0000;
        foreach (kept[which]) widen_then_granule(core, region + 36'(which) * 36'h1000, index, kept[which], other[which]);
        for (int granule = 0; granule < 3; granule++) begin
          widen_then_covered(core + ENTRIES, region + 36'h8000 + 36'(granule) * 36'h1000, index, 2'(granule));
        end
      end
    end
    wait_script();
    for (int core = 0; core < CORES; core++) script.probe_core(model, core);
    quiesce();

    // every far bit on tile 0, and a share of them on each other tile
    for (int index = 0; index < ENTRIES; index++) begin
      for (int position = 5; position < PAGE_BITS; position++) widen_then_far(index, 36'h0_0500_0000, index, position);
      for (int tile = 1; tile < TILES; tile++) begin
        for (int step = 0; step < 8; step++) begin
          widen_then_far(tile * CORES_PER_TILE + index, 36'h0_0500_0000, index, 5 + (tile * 8 + step + index * 5) % (PAGE_BITS - 5));
        end
      end
    end
    quiesce();

    // both lanes to one core
    script.pair(script.make_fill(17, 12'd2, 2'd0, 0, page + 36'h300), script.make_fill(17, 12'd2, 2'd0, 0, page + 36'h301));
    script.pair(script.make_fill(17, 12'd4, 2'd0, 0, page + 36'h380), script.make_fill(17, 12'd5, 2'd0, 0, page + 36'h390));
    script.pair(script.make_fill(17, 12'd6, 2'd0, 0, page + 36'h3a0), script.make_fill(17, 12'd7, 2'd0, 0, page + 36'h3b0));
    script.expect_core(17, 12'd2, 2'd0, page + 36'h300, 1'b1);
    script.expect_core(17, 12'd2, 2'd0, page + 36'h301, 1'b1);
    script.probe_core(model, 17);
    quiesce();

    // flush then fill, fill then flush, in consecutive cycles
    script.fill(script.make_fill(18, 12'd1, 2'd0, 0, page + 36'h400));
    script.fill(script.make_fill(19, 12'd1, 2'd0, 0, page + 36'h500));
    script.idle(8);
    script.fill(script.make_flush(18));
    script.fill(script.make_fill(18, 12'd1, 2'd0, 0, page + 36'h410));
    script.fill(script.make_fill(19, 12'd1, 2'd0, 0, page + 36'h510));
    script.fill(script.make_flush(19));
    script.expect_core(18, 12'd1, 2'd0, page + 36'h400, 1'b0);
    script.expect_core(18, 12'd1, 2'd0, page + 36'h410, 1'b1);
    script.expect_core(19, 12'd1, 2'd0, page + 36'h500, 1'b0);
    script.expect_core(19, 12'd1, 2'd0, page + 36'h510, 1'b0);
    quiesce();

    // flush and fill of one core in one pair
    script.fill(script.make_fill(20, 12'd1, 2'd0, 0, page + 36'h600));
    script.fill(script.make_fill(21, 12'd1, 2'd0, 0, page + 36'h700));
    script.idle(8);
    script.pair(script.make_flush(20), script.make_fill(20, 12'd1, 2'd0, 0, page + 36'h610));
    script.pair(script.make_fill(21, 12'd1, 2'd0, 0, page + 36'h710), script.make_flush(21));
    script.expect_core(20, 12'd1, 2'd0, page + 36'h600, 1'b0);
    script.expect_core(20, 12'd1, 2'd0, page + 36'h610, 1'b1);
    script.expect_core(21, 12'd1, 2'd0, page + 36'h700, 1'b0);
    script.expect_core(21, 12'd1, 2'd0, page + 36'h710, 1'b0);
    quiesce();

    // same-tile pair, then a request and a flush offered in the drain cycle
    page = 36'h0_0000_8000;
    script.fill(script.make_fill(30, 12'd1, 2'd0, 0, page));
    script.fill(script.make_fill(27, 12'd1, 2'd0, 0, page + 36'hb00));
    script.idle(8);
    script.pair(script.make_fill(24, 12'd1, 2'd0, 0, page + 36'h800), script.make_fill(25, 12'd1, 2'd0, 0, page + 36'h900));
    s = idle_stimulus();
    s.req_valid = 1'b1;
    s.req = script.make_request(12'd1, 2'd0, page, page + 36'h900);
    s.hand_mask = core_bit(30) | core_bit(25) | core_bit(24);
    s.hand_value = s.hand_mask;
    s.fill_valid = 2'b01;
    s.lane0 = script.make_flush(30);
    script.push(s);
    script.expect_core(30, 12'd1, 2'd0, page, 1'b0);
    script.pair(script.make_fill(26, 12'd1, 2'd0, 0, page + 36'ha00), script.make_flush(27));
    script.expect_core(27, 12'd1, 2'd0, page + 36'hb00, 1'b0);
    script.expect_core(26, 12'd1, 2'd0, page + 36'ha00, 1'b1);
    quiesce();

    // requests every cycle with a same-tile pair at every opportunity
    pairs_before = same_tile_pairs;
    drains_before = drain_cycles;
    for (int step = 0; step < 80; step++) begin
      int tile;
      tile = (step % 3 == 0) ? 0 : source.below(TILES);
      s = idle_stimulus();
      s.req_valid = 1'b1;
      s.req = source.request();
      s.fill_valid = 2'b11;
      s.lane0 = source.fill(source.core_in_tile(tile));
      s.lane1 = source.fill(source.core_in_tile(tile));
      script.push(s);
    end
    quiesce();
    if (same_tile_pairs - pairs_before != 80) fail($sformatf("%0d same-tile pairs accepted, expected 80", same_tile_pairs - pairs_before));
    if (drain_cycles - drains_before != 80) fail($sformatf("%0d drain cycles, expected 80", drain_cycles - drains_before));

    // a burst of same-tile pairs on tile 3, then rated traffic on distinct tiles
    for (int step = 0; step < 10; step++) begin
      s = idle_stimulus();
      s.req_valid = 1'b1;
      s.req = source.request();
      s.fill_valid = 2'b11;
      s.lane0 = source.fill(source.core_in_tile(3));
      s.lane1 = source.fill(source.core_in_tile(3));
      script.push(s);
    end
    wait_script();
    wait_clk(1);
    requests_before = accepted_requests;
    fills_before = accepted_fills;
    traffic = TRAFFIC_VIRUS;
    wait_clk(300);
    traffic = TRAFFIC_IDLE;
    if (accepted_requests - requests_before != 300 || accepted_fills - fills_before != 600) begin
      fail($sformatf("after the burst %0d requests and %0d fills were accepted in 300 cycles",
                     accepted_requests - requests_before, accepted_fills - fills_before));
    end
    quiesce();

    // random traffic weighted to same-tile pairs
    source.pair_percent = 60;
    source.request_percent = 90;
    source.fill_percent = 90;
    traffic = TRAFFIC_RANDOM;
    wait_clk(1500);
    quiesce();
  endtask

  // entries from the given index up take far-away regions of other contexts, so that the table is full
  // whatever ENTRIES is
  task automatic fill_rest(int core, logic [PAGE_BITS-1:0] page, int first);
    for (int index = first; index < ENTRIES; index++) begin
      script.fill(script.make_fill(core, 12'(40 + index), 2'd0, 0, page + 36'h4000 + 36'(index) * 36'h1000));
    end
  endtask

  task automatic test_directed_scenarios(int core, logic [PAGE_BITS-1:0] page, int scenario);
    case (scenario)
      // rule 3 until full, then rule 4 over any context
      0: begin
        for (int index = 0; index < ENTRIES; index++) script.fill(script.make_fill(core, 12'(10 + index), 2'd0, 0, page + 36'(16 * index)));
        script.fill(script.make_fill(core, 12'd20, 2'd0, 0, page + 36'h41));
        for (int index = 0; index < ENTRIES; index++) script.expect_core(core, 12'(10 + index), 2'd0, page + 36'(16 * index), 1'b1);
        script.expect_core(core, 12'd21, 2'd0, page + 36'h41, 1'b1);
      end

      // rule 1 through size, granule 3 and a global entry
      1: begin
        script.fill(script.make_fill(core, 12'd1, 2'd0, 4, page));
        script.fill(script.make_fill(core, 12'd1, 2'd0, 0, page + 3));
        script.fill(script.make_fill(core, 12'd1, 2'd3, 8, page + 36'h100));
        script.fill(script.make_fill(core, 12'd1, 2'd1, 2, page + 36'h104));
        script.fill(script.make_fill(core, ALL_CONTEXTS, 2'd0, 6, page + 36'h200));
        script.fill(script.make_fill(core, 12'd7, 2'd0, 0, page + 36'h201));
        script.expect_core(core, 12'd9, 2'd0, page + 3, 1'b0);
        script.expect_core(core, 12'd9, 2'd0, page + 36'h201, 1'b1);
        script.expect_core(core, 12'd1, 2'd2, page + 36'h1ff, 1'b1);
      end

      // rule 2 up to the default limit of 9
      2: begin
        script.fill(script.make_fill(core, 12'd2, 2'd0, 0, page));
        script.fill(script.make_fill(core, 12'd2, 2'd0, 0, page + 1));
        script.fill(script.make_fill(core, 12'd2, 2'd0, 0, page + 36'h1ff));
        script.fill(script.make_fill(core, 12'd2, 2'd0, 0, page + 36'h200));
        script.fill(script.make_fill(core, 12'd2, 2'd1, 0, page + 2));
        script.expect_core(core, 12'd2, 2'd0, page + 36'h100, 1'b1);
        script.expect_core(core, 12'd2, 2'd0, page + 36'h201, 1'b0);
        script.expect_core(core, 12'd3, 2'd0, page + 36'h100, 1'b0);
      end

      // rule 4 prefers entries of the fill's context, and a granule change gives granule 3
      3: begin
        script.fill(script.make_fill(core, 12'd1, 2'd0, 0, page + 36'h100));
        script.fill(script.make_fill(core, 12'd3, 2'd0, 0, page + 36'h300));
        script.fill(script.make_fill(core, 12'd1, 2'd1, 0, page + 36'h800));
        fill_rest(core, page, 3);
        script.expect_core(core, 12'd1, 2'd2, page + 36'h801, 1'b0);
        script.fill(script.make_fill(core, 12'd1, 2'd0, 0, page + 36'h301));
        script.expect_core(core, 12'd3, 2'd0, page + 36'h302, 1'b0);
        script.expect_core(core, 12'd1, 2'd0, page + 36'h302, 1'b1);
        script.expect_core(core, 12'd3, 2'd0, page + 36'h300, 1'b1);
        script.fill(script.make_fill(core, 12'd1, 2'd0, 0, page + 36'h804));
        script.expect_core(core, 12'd1, 2'd2, page + 36'h806, 1'b1);
      end

      // rule 4 tie between two other contexts goes to the lower entry
      4: begin
        script.fill(script.make_fill(core, 12'd1, 2'd0, 0, page + 36'h100));
        script.fill(script.make_fill(core, 12'd2, 2'd0, 0, page + 36'h101));
        script.fill(script.make_fill(core, 12'd3, 2'd0, 0, page + 36'h800));
        fill_rest(core, page, 3);
        script.fill(script.make_fill(core, 12'd9, 2'd0, 0, page + 36'h102));
        script.expect_core(core, 12'd9, 2'd0, page + 36'h103, 1'b1);
        script.fill(script.make_fill(core, 12'd2, 2'd0, 0, page + 36'h104));
        script.expect_core(core, 12'd1, 2'd0, page + 36'h105, 1'b0);
        script.expect_core(core, 12'd2, 2'd0, page + 36'h105, 1'b1);
      end

      // sizes raised to the granule's page
      5: begin
        script.fill(script.make_fill(core, 12'd1, 2'd2, 0, page + 36'h10));
        script.fill(script.make_fill(core, 12'd1, 2'd1, 0, page + 36'h40));
        script.fill(script.make_fill(core, 12'd1, 2'd3, 1, page + 36'h85));
        script.expect_core(core, 12'd1, 2'd2, page + 36'h13, 1'b1);
        script.expect_core(core, 12'd1, 2'd0, page + 36'h13, 1'b0);
        script.expect_core(core, 12'd1, 2'd3, page + 36'h1f, 1'b1);
        script.expect_core(core, 12'd1, 2'd2, page + 36'h20, 1'b0);
        script.expect_core(core, 12'd1, 2'd2, page + 36'h0f, 1'b0);
        script.expect_core(core, 12'd1, 2'd1, page + 36'h43, 1'b1);
        script.expect_core(core, 12'd1, 2'd1, page + 36'h44, 1'b0);
        script.expect_core(core, 12'd1, 2'd0, page + 36'h8f, 1'b1);
      end

      // global fill against any context, and a context 4095 request against one context
      6: begin
        script.fill(script.make_fill(core, ALL_CONTEXTS, 2'd0, 0, page + 36'h500));
        script.fill(script.make_fill(core, 12'd5, 2'd0, 0, page + 36'h600));
        script.expect_core(core, 12'd77, 2'd0, page + 36'h500, 1'b1);
        script.expect_core(core, ALL_CONTEXTS, 2'd0, page + 36'h500, 1'b1);
        script.expect_core(core, ALL_CONTEXTS, 2'd0, page + 36'h600, 1'b1);
        script.expect_core(core, 12'd5, 2'd0, page + 36'h600, 1'b1);
        script.expect_core(core, 12'd6, 2'd0, page + 36'h600, 1'b0);
        script.fill(script.make_fill(core, ALL_CONTEXTS, 2'd0, 0, page + 36'h603));
        script.expect_core(core, 12'd77, 2'd0, page + 36'h603, 1'b1);
        script.expect_core(core, 12'd77, 2'd0, page + 36'h602, 1'b0);
      end

      // sizes above 36
      7: begin
        script.fill(script.make_fill(core, 12'd8, 2'd0, 40, page + 36'h123));
        script.fill(script.make_fill(core, 12'd11, 2'd1, 63, page + 36'h77));
        script.expect_core(core, 12'd8, 2'd0, 36'h0, 1'b1);
        script.expect_core(core, 12'd8, 2'd0, '1, 1'b1);
        script.expect_core(core, 12'd9, 2'd0, page, 1'b0);
        script.expect_core(core, 12'd11, 2'd1, 36'h7_0000_0000, 1'b1);
        script.expect_core(core, 12'd11, 2'd0, 36'h7_0000_0000, 1'b0);
      end

      // interval edges and the top of the page space
      8: begin
        script.fill(script.make_fill(core, 12'd1, 2'd0, 4, page + 36'h713));
        script.fill(script.make_fill(core, 12'd1, 2'd0, 8, 36'hf_ffff_ff37));
        script.expect_request(script.make_request(12'd1, 2'd0, page + 36'h700, page + 36'h70f), core_bit(core), '0);
        script.expect_request(script.make_request(12'd1, 2'd0, page + 36'h700, page + 36'h710), core_bit(core), core_bit(core));
        script.expect_request(script.make_request(12'd1, 2'd0, page + 36'h71f, page + 36'h730), core_bit(core), core_bit(core));
        script.expect_request(script.make_request(12'd1, 2'd0, page + 36'h720, page + 36'h730), core_bit(core), '0);
        script.expect_request(script.make_request(12'd1, 2'd0, 36'h0, '1), core_bit(core), core_bit(core));
        script.expect_core(core, 12'd1, 2'd0, '1, 1'b1);
        script.expect_core(core, 12'd1, 2'd0, 36'hf_ffff_feff, 1'b0);
        script.expect_core(core, 12'd1, 2'd0, 36'hf_ffff_ff00, 1'b1);
      end

      default: begin
        for (int step = 0; step < 12; step++) begin
          script.fill(script.make_fill(core, 12'(1 + step % 3), 2'(step % 4), step % 5, page + 36'(step * 29)));
        end
        script.probe_core(model, core);
      end
    endcase
  endtask

  // size, granule, context and base of one entry index in one round of the field sweep
  function automatic void sweep_entry(int round, int index, output int unsigned size, output logic [1:0] granule,
                                      output logic [CONTEXT_BITS-1:0] context_id, output logic [PAGE_BITS-1:0] base);
    int unsigned position;
    size = (round + 13 * index) % (MAX_SIZE + 1);
    if (size < 2) granule = 2'd0;
    else if (size < 4) granule = 2'(round % 2);
    else granule = 2'((round + index) % 4);
    position = (round / 2 + 4 * index) % CONTEXT_BITS;
    context_id = (round % 2 == 0) ? CONTEXT_BITS'(1) << position : ALL_CONTEXTS ^ (CONTEXT_BITS'(1) << position);
    base = (PAGE_BITS'(1) << (round % 2 == 0 ? 34 : 35)) & ~size_mask(size);
  endfunction

  // every size at every entry index of every core, probed on each page bit above the region
  task automatic field_sweep();
    int unsigned size;
    logic [1:0] granule;
    logic [CONTEXT_BITS-1:0] context_id;
    logic [CONTEXT_BITS-1:0] other_context;
    logic [PAGE_BITS-1:0] base;
    logic [PAGE_BITS-1:0] last;
    logic [PAGE_BITS-1:0] probe;
    for (int round = 0; round <= MAX_SIZE; round++) begin
      flush_all();
      for (int index = 0; index < ENTRIES; index++) begin
        sweep_entry(round, index, size, granule, context_id, base);
        for (int core = 0; core < CORES / 2; core++) begin
          script.pair(script.make_fill(core, context_id, granule, size, base),
                      script.make_fill(core + CORES / 2, context_id, granule, size, base));
        end
      end
      for (int index = 0; index < ENTRIES; index++) begin
        sweep_entry(round, index, size, granule, context_id, base);
        last = base | size_mask(size);
        if (base != '0) script.request(script.make_request(context_id, granule, base - 1, base - 1));
        script.request(script.make_request(context_id, granule, base, base));
        script.request(script.make_request(context_id, granule, last, last));
        if (last != '1) script.request(script.make_request(context_id, granule, last + 1, last + 1));
        for (int position = size + 1; position < PAGE_BITS; position++) begin
          probe = base | (PAGE_BITS'(1) << position);
          if (!base[position]) script.request(script.make_request(context_id, granule, probe, probe));
        end
        other_context = context_id ^ (CONTEXT_BITS'(1) << ((round + 4 * index + 2) % CONTEXT_BITS));
        script.request(script.make_request(other_context, granule, base, last));
      end
    end
    quiesce();
  endtask

  task automatic test_directed();
    logic [PAGE_BITS-1:0] page;
    int partner;

    bring_up();

    // every core targeted after reset, until its own flush
    for (int step = 0; step < 16; step++) script.expect_request(source.request(), '1, '1);
    script.pair(script.make_flush(5), script.make_flush(5 + 6 * CORES_PER_TILE));
    script.fill(script.make_flush(88));
    for (int step = 0; step < 8; step++) begin
      page = source.page();
      script.expect_request(script.make_request(source.pick_context(1'b1), 2'(step % 4), page, page + 36'(step)), '1,
                     ~(core_bit(5) | core_bit(5 + 6 * CORES_PER_TILE) | core_bit(88)));
    end
    quiesce();
    flush_all();

    // scenarios on tile 0 and on one other tile each
    for (int scenario = 0; scenario < 12; scenario++) begin
      page = 36'h0_0010_0000 + 36'(scenario) * 36'h1_0000;
      partner = (1 + scenario % (TILES - 1)) * CORES_PER_TILE + (scenario * 5) % CORES_PER_TILE;
      test_directed_scenarios(scenario, page, scenario);
      test_directed_scenarios(partner, page + 36'h8000, scenario);
      quiesce();
    end
    for (int core = 0; core < CORES; core++) script.probe_core(model, core);
    quiesce();
    field_sweep();

    // rule 2 tie, set up with a limit of 0 so that two close entries stay apart
    flush_tile(0);
    page = 36'h0_0030_0000;
    ring_write(0, ADDR_EXT_LIMIT, 8'd0);
    config_settled();
    script.fill(script.make_fill(2, 12'd1, 2'd0, 0, page + 36'h104));
    script.fill(script.make_fill(2, 12'd1, 2'd0, 0, page + 36'h106));
    quiesce();
    ring_write(0, ADDR_EXT_LIMIT, 8'd9);
    config_settled();
    script.fill(script.make_fill(2, 12'd1, 2'd0, 0, page + 36'h100));
    script.fill(script.make_fill(2, 12'd7, 2'd0, 0, page + 36'h900));
    fill_rest(2, page, 3);
    script.fill(script.make_fill(2, 12'd9, 2'd0, 0, page + 36'h106));
    script.expect_core(2, 12'd9, 2'd0, page + 36'h105, 1'b0);
    script.expect_core(2, 12'd9, 2'd0, page + 36'h106, 1'b1);
    script.expect_core(2, 12'd1, 2'd0, page + 36'h101, 1'b1);
    script.probe_core(model, 2);
    quiesce();

    // cores above 95 reach no tile
    flush_all();
    page = 36'h0_0040_0000;
    for (int core = 0; core < 32; core++) script.fill(script.make_fill(core, 12'd1, 2'd0, 0, page + 36'(core)));
    for (int core = CORES; core < 128; core++) begin
      script.pair(script.make_fill(core, 12'd1, 2'd0, 0, page + 36'h100 + 36'(core)), script.make_flush(core));
    end
    script.expect_request(script.make_request(12'd1, 2'd0, page + 36'h100, page + 36'h1ff), '1, '0);
    for (int core = 0; core < 32; core++) script.expect_core(core, 12'd1, 2'd0, page + 36'(core), 1'b1);
    quiesce();

    // a 64 KB page reported with size 0 at base 0x10 still covers page 0x13
    script.fill(script.make_fill(60, 12'd1, 2'd2, 0, 36'h10));
    script.fill(script.make_fill(1, 12'd1, 2'd1, 0, 36'h10));
    script.expect_core(60, 12'd1, 2'd2, 36'h13, 1'b1);
    script.expect_core(60, 12'd1, 2'd2, 36'h1f, 1'b1);
    script.expect_core(1, 12'd1, 2'd1, 36'h13, 1'b1);
    script.expect_core(1, 12'd1, 2'd1, 36'h14, 1'b0);
    quiesce();

    // start above end targets every core
    script.expect_request(script.make_request(12'd1, 2'd0, 36'h5, 36'h4), '1, '1);
    script.expect_request(script.make_request(12'd999, 2'd2, '1, 36'h0), '1, '1);
    script.expect_request(script.make_request(ALL_CONTEXTS, 2'd3, 36'h8_0000_0001, 36'h8_0000_0000), '1, '1);
    quiesce();

    // random fills at tile 0 against probes
    for (int step = 0; step < 300; step++) script.fill(source.fill(7'(source.below(CORES_PER_TILE))));
    for (int core = 0; core < CORES_PER_TILE; core++) script.probe_core(model, core);
    quiesce();

    for (int index = RULE_COVERED; index < EVENT_COUNT; index++) begin
      if (model.event_count[index] == 0) fail($sformatf("directed cases never reached %s", rule_name(index)));
    end
  endtask

  task automatic test_ring();
    logic [PAGE_BITS-1:0] page;
    int unsigned limits [6] = '{0, 2, 9, 12, 36, 63};
    int unsigned effective;
    int unsigned distances [3] = '{2, 8, 20};
    logic [7:0] far_hops [6] = '{8'd8, 8'd9, 8'd16, 8'd100, 8'd200, 8'd254};
    int unsigned judged_before;
    int unsigned counted_before;
    int unsigned ring_cycles;

    bring_up();
    flush_all();

    // defaults at every node, then writes and reads back to back
    for (int tile = 0; tile < TILES; tile++) ring_read_all(tile);
    for (int tile = 0; tile < TILES; tile++) begin
      frames.frame(8'(tile), 1'b1, ADDR_FORCE_LO, 8'h11 * 8'(tile) + 8'h01);
      frames.frame(8'(tile), 1'b1, ADDR_FORCE_HI, 8'hf0 | 8'(tile));
      frames.frame(8'(tile), 1'b1, ADDR_EXT_LIMIT, 8'(9 + tile));
    end
    for (int tile = 0; tile < TILES; tile++) begin
      for (int address = 0; address < 4; address++) frames.frame(8'(tile), 1'b0, 7'(address), 8'ha5);
      frames.frame(8'(tile), 1'b0, 7'h06, 8'h3c);
      frames.frame(8'(tile), 1'b0, 7'h7f, 8'h3c);
    end
    frames.gap(2);
    config_settled();
    expect_config_only();

    // hop counts past the last node address nobody
    foreach (far_hops[index]) begin
      frames.frame(far_hops[index], 1'b1, ADDR_FORCE_LO, 8'hff);
      frames.frame(far_hops[index], 1'b0, ADDR_FORCE_LO, 8'h77);
    end
    frames.frame(8'hff, 1'b1, ADDR_CONTROL, 8'h01);
    frames.gap(1);
    for (int tile = 0; tile < TILES; tile++) ring_read_all(tile);
    config_settled();
    expect_config_only();

    // unused bits and addresses
    frames.frame(8'd3, 1'b1, ADDR_FORCE_HI, 8'hff);
    frames.frame(8'd3, 1'b1, ADDR_CONTROL, 8'hfe);
    frames.frame(8'd3, 1'b1, ADDR_EXT_LIMIT, 8'hc5);
    frames.frame(8'd3, 1'b1, ADDR_STATUS_LO, 8'hff);
    frames.frame(8'd3, 1'b1, ADDR_STATUS_HI, 8'hff);
    frames.frame(8'd3, 1'b1, 7'h06, 8'hff);
    frames.frame(8'd3, 1'b1, 7'h45, 8'hff);
    frames.frame(8'd3, 1'b1, 7'h7f, 8'hff);
    frames.gap(1);
    ring_read_all(3);
    for (int address = 6; address < 128; address += 17) frames.frame(8'd3, 1'b0, 7'(address), 8'h99);
    frames.gap(1);
    config_settled();
    expect_config_only();

    // force bits of every tile, then the disable bit
    for (int tile = 0; tile < TILES; tile++) begin
      frames.frame(8'(tile), 1'b1, ADDR_FORCE_LO, 8'(source.below(256)));
      frames.frame(8'(tile), 1'b1, ADDR_FORCE_HI, 8'(source.below(16)));
    end
    frames.gap(1);
    config_settled();
    expect_config_only();
    traffic = TRAFFIC_RANDOM;
    wait_clk(400);
    quiesce();
    ring_write(6, ADDR_CONTROL, 8'h01);
    ring_write(0, ADDR_CONTROL, 8'h01);
    config_settled();
    expect_config_only();
    traffic = TRAFFIC_RANDOM;
    wait_clk(200);
    quiesce();
    for (int tile = 0; tile < TILES; tile++) begin
      frames.frame(8'(tile), 1'b1, ADDR_FORCE_LO, 8'h00);
      frames.frame(8'(tile), 1'b1, ADDR_FORCE_HI, 8'h00);
      frames.frame(8'(tile), 1'b1, ADDR_CONTROL, 8'h00);
    end
    frames.gap(1);
    config_settled();
    expect_config_only();

    // extension limit at tiles 0 and 4
    page = 36'h0_0080_0000;
    foreach (limits[index]) begin
      frames.frame(8'd0, 1'b1, ADDR_EXT_LIMIT, 8'(limits[index]));
      frames.frame(8'd4, 1'b1, ADDR_EXT_LIMIT, 8'(limits[(index + 3) % 6]));
      frames.gap(1);
      config_settled();
      flush_all();
      foreach (distances[which]) begin
        for (int tile = 0; tile < TILES; tile += 4) begin
          int core;
          core = tile * CORES_PER_TILE + which;
          effective = limits[(index + 3 * (tile / 4)) % 6];
          if (effective > MAX_SIZE) effective = MAX_SIZE;
          script.fill(script.make_fill(core, 12'd1, 2'd0, 0, page));
          script.fill(script.make_fill(core, 12'd1, 2'd0, 0, page + (36'd1 << distances[which])));
          script.expect_core(core, 12'd1, 2'd0, page + 36'd1, effective >= distances[which] + 1);
          script.probe_core(model, core);
        end
      end
      quiesce();
    end
    frames.frame(8'd0, 1'b1, ADDR_EXT_LIMIT, 8'd9);
    frames.frame(8'd4, 1'b1, ADDR_EXT_LIMIT, 8'd9);
    frames.gap(1);
    config_settled();

    // frames cut short, alone and after a whole frame
    frames.raw(1'b1, 8'd2);
    frames.gap(1);
    frames.raw(1'b1, 8'd2);
    frames.raw(1'b1, {1'b1, ADDR_FORCE_LO});
    frames.gap(1);
    frames.frame(8'd1, 1'b1, ADDR_FORCE_HI, 8'h03);
    frames.raw(1'b1, 8'd2);
    frames.raw(1'b1, {1'b1, ADDR_FORCE_LO});
    frames.gap(1);
    frames.frame(8'd2, 1'b0, ADDR_FORCE_LO, 8'h00);
    frames.gap(1);
    ring_read_all(1);
    ring_read_all(2);
    config_settled();
    expect_config_only();

    // status after filling a few cores to the last entry
    page = 36'h0_0060_0000;
    foreach (distances[which]) begin
      int core;
      core = (which == 0) ? 3 : (which == 1) ? 4 * CORES_PER_TILE + 5 : 7 * CORES_PER_TILE + 11;
      for (int index = 0; index < ENTRIES; index++) script.fill(script.make_fill(core, 12'(20 + index), 2'd0, 0, page + 36'(index * 64)));
    end
    for (int local_core = 0; local_core < CORES_PER_TILE; local_core += 3) begin
      for (int index = 0; index < ENTRIES; index++) script.fill(script.make_fill(local_core + 8, 12'(20 + index), 2'd0, 0, page + 36'(index * 64)));
    end
    quiesce();
    status_settle();
    for (int tile = 0; tile < TILES; tile++) ring_read_all(tile);
    script.fill(script.make_flush(3));
    quiesce();
    status_settle();
    ring_read_all(0);
    ring_read_all(4);

    // status read soon after a core fills up or is flushed
    flush_all();
    judged_before = status_reads_judged;
    page = 36'h0_0068_0000;
    for (int round = 0; round < 24; round++) begin
      int tile;
      int core;
      tile_set_t full;
      tile = (round % 2 == 0) ? 0 : 1 + source.below(TILES - 1);
      core = tile * CORES_PER_TILE + source.below(CORES_PER_TILE);
      full = model.status(tile);
      if (full[core % CORES_PER_TILE]) begin
        script.fill(script.make_flush(core));
      end else begin
        for (int index = 0; index < ENTRIES; index++) script.fill(script.make_fill(core, 12'(20 + index), 2'd0, 0, page + 36'(index * 64)));
      end
      wait_script();
      wait_clk(STATUS_WINDOW - 4 + source.below(40));
      frames.frame(8'(tile), 1'b0, ADDR_STATUS_LO, 8'h00);
      frames.frame(8'(tile), 1'b0, ADDR_STATUS_HI, 8'h00);
      frames.gap(1);
      ring_wait();
    end
    if (status_reads_judged - judged_before < 40) fail($sformatf("only %0d status reads judged", status_reads_judged - judged_before));

    // writes crossing to clk under a request in every cycle
    flush_all();
    timed_writes = 1'b1;
    counted_before = requests_before_write;
    ring_cycles = 0;
    for (int write = 0; write < 64; write++) begin
      int tile;
      int unsigned gap;
      tile = (write % 4 == 3) ? 1 + source.below(TILES - 1) : 0;
      case (write % 3)
        0: frames.frame(8'(tile), 1'b1, ADDR_FORCE_LO, 8'(source.below(256)));
        1: frames.frame(8'(tile), 1'b1, ADDR_FORCE_HI, 8'(source.below(16)));
        default: frames.frame(8'(tile), 1'b1, ADDR_CONTROL, 8'(source.chance(40)));
      endcase
      gap = tile + 2 + source.below(3);
      frames.gap(gap);
      ring_cycles += 3 + gap;
    end
    for (int step = 0; step < int'(ring_cycles * ring_period / clk_period) + 40; step++) begin
      script.request(script.make_request(12'd4000, 2'(step % 4), 36'h8_7654_3210, 36'h8_7654_3210));
    end
    quiesce();
    ring_wait();
    timed_writes = 1'b0;
    config_settled();
    expect_config_only();
    if (requests_before_write - counted_before < 30) begin
      fail($sformatf("only %0d requests in the cycle before a write to tile 0", requests_before_write - counted_before));
    end
    for (int tile = 0; tile < TILES; tile++) begin
      frames.frame(8'(tile), 1'b1, ADDR_FORCE_LO, 8'h00);
      frames.frame(8'(tile), 1'b1, ADDR_FORCE_HI, 8'h00);
      frames.frame(8'(tile), 1'b1, ADDR_CONTROL, 8'h00);
    end
    frames.gap(1);
    config_settled();
    expect_config_only();

    if (ring_reads < 100 || ring_writes < 40) fail($sformatf("only %0d reads and %0d writes on the ring", ring_reads, ring_writes));
  endtask

  // sweeps a clk reset across the crossing of one write
  task automatic clk_reset_across_write(int tile, logic [7:0] value, int offset);
    realtime node_time;
    int unsigned previous_byte2;
    quiesce();
    previous_byte2 = byte2_cycle;
    frames.frame(8'(tile), 1'b1, ADDR_FORCE_LO, value);
    frames.gap(1);
    while (byte2_cycle == previous_byte2) @(ring_tick);
    node_time = byte2_time + ring_period / 2.0 + (tile + 1) * ring_period;
    do @(clk_tick); while ($realtime < node_time + offset * clk_period - clk_period / 2.0);
    clk_assert();
    wait_clk(8);
    clk_release();
    first_request_after_reset();
    config_settled();
    flush_tile(tile);
    expect_config_only();
    ring_read_all(tile);
  endtask

  // the frame is queued into an idle ring, so byte 2 is offered three ring cycles later
  task automatic ring_reset_across_write(int tile, logic [7:0] value, int offset);
    int unsigned node_cycle;
    quiesce();
    ring_wait();
    frames.frame(8'(tile), 1'b1, ADDR_FORCE_LO, value);
    frames.gap(1);
    node_cycle = ring_cycle + 3 + 2 + tile;
    do @(ring_tick); while (ring_cycle + RESET_REACH + 1 < node_cycle + offset);
    ring_assert();
    wait_ring(8);
    ring_release();
    frames.bytes.delete();
    frames.gap(3);
    ring_read_all(tile);
    config_settled();
    flush_tile(tile);
    expect_config_only();
  endtask

  task automatic traffic_with_ring_reset(bit with_clk_reset);
    traffic = TRAFFIC_RANDOM;
    wait_clk(300);
    ring_reset_start(8);
    if (with_clk_reset) clk_reset_start(cycles_for_ring(8));
    frames.bytes.delete();
    wait_ring(1);

    // frames offered during the reset are dropped whole
    for (int tile = 0; tile < 2; tile++) frames.frame(8'(tile), 1'b1, ADDR_FORCE_LO, 8'hc3);
    if (with_clk_reset) first_request_after_reset();
    while (ring_in_reset) @(ring_tick);
    frames.bytes.delete();
    frames.gap(3);
    for (int tile = 0; tile < TILES; tile++) frames.frame(8'(tile), 1'b0, ADDR_FORCE_LO, 8'h00);
    frames.gap(1);
    traffic = TRAFFIC_RANDOM;
    wait_clk(300);
    quiesce();
    ring_wait();
    expect_config_only();
  endtask

  // the switch is made while ring_clk is low, after which ring_clk follows the rising edges of clk
  task automatic fixed_ring_ratio(int unsigned ratio);
    quiesce();
    ring_wait();
    @(ring_tick);
    ratio_count = 0;
    ring_ratio = ratio;
    ring_period = ratio * clk_period;
  endtask

  task automatic clk_reset_at_phase(int unsigned phase);
    @(ring_tick);
    wait_clk(phase + 1);
    clk_assert();
    clk_release_at = cycle + 8;
    while (rst_low) @(clk_tick);
    first_request_after_reset();
  endtask

  task automatic set_forces();
    quiesce();
    for (int tile = 0; tile < TILES; tile++) begin
      frames.frame(8'(tile), 1'b1, ADDR_FORCE_LO, 8'(source.below(256)));
      frames.frame(8'(tile), 1'b1, ADDR_FORCE_HI, 8'(source.below(16)));
    end
    frames.frame(8'd7, 1'b1, ADDR_CONTROL, 8'h01);
    frames.gap(1);
    config_settled();
  endtask

  task automatic test_resets();
    bring_up();
    flush_all();
    set_forces();

    note("clk reset alone in mid-traffic");
    traffic = TRAFFIC_RANDOM;
    wait_clk(500);
    clk_reset(8);
    first_request_after_reset();
    flush_all();
    expect_config_only();
    traffic = TRAFFIC_RANDOM;
    wait_clk(300);

    note("ring reset alone, then both together, in mid-traffic");
    set_forces();
    traffic_with_ring_reset(1'b0);
    flush_all();
    set_forces();
    traffic_with_ring_reset(1'b1);
    flush_all();
    expect_config_only();

    note("both in the other order, overlapping");
    set_forces();
    traffic = TRAFFIC_RANDOM;
    wait_clk(200);
    clk_reset(8);
    ring_reset_start(8);
    first_request_after_reset();
    while (ring_in_reset) @(ring_tick);
    config_settled();
    flush_all();
    expect_config_only();

    // ready must wait for the ring side, whose toggles are held by its reset
    note("rst_n rises while a long ring reset is still held");
    set_forces();
    quiesce();
    ring_reset_start(40);
    clk_reset_start(cycles_for_ring(10));
    first_request_after_reset();
    while (ring_in_reset) @(ring_tick);
    config_settled();
    flush_all();
    expect_config_only();

    note("traffic kept running through a clk reset and a ring reset after it");
    set_forces();
    traffic = TRAFFIC_RANDOM;
    wait_clk(200);
    clk_reset(8);
    ring_reset(8);
    wait_clk(200);
    quiesce();
    config_settled();
    flush_all();
    expect_config_only();

    note("a clk reset in each cycle of a write crossing to clk");
    for (int offset = -8; offset <= 10; offset++) begin
      clk_reset_across_write((offset + 8) % TILES, 8'(8'h81 + offset * 7), offset);
    end

    note("a ring reset in each ring cycle around a write");
    for (int offset = -7; offset <= 3; offset++) ring_reset_across_write(7, 8'h3c, offset);
    for (int offset = -2; offset <= 3; offset++) ring_reset_across_write(2, 8'hc3, offset);

    note("one, two and three writes, then a clk reset");
    for (int writes = 1; writes <= 3; writes++) begin
      quiesce();
      for (int count = 0; count < writes; count++) ring_write(2, ADDR_FORCE_LO, 8'(8'h10 * writes + count + 1));
      config_settled();
      clk_reset(8);
      first_request_after_reset();
      config_settled();
      flush_tile(2);
      expect_config_only();
    end

    // the toggle parity at a ring reset depends on the writes and on the clk resets before it
    note("one to four writes, then a ring reset, before and after a clk reset");
    for (int round = 0; round < 2; round++) begin
      for (int writes = 1; writes <= 4; writes++) begin
        quiesce();
        for (int count = 0; count < writes; count++) ring_write(5, ADDR_FORCE_HI, 8'(writes + count));
        config_settled();
        ring_reset(8);
        frames.gap(3);
        ring_read_all(5);
        config_settled();
        flush_tile(5);
        expect_config_only();
      end
      clk_reset(8);
      first_request_after_reset();
      config_settled();
    end

    note("frames across the end of a ring reset");
    quiesce();
    ring_wait();
    ring_reset_start(8);
    for (int count = 0; count < 8; count++) frames.frame(8'(count % 4), 1'b1, ADDR_FORCE_LO, 8'hee);
    frames.gap(2);
    while (ring_in_reset) @(ring_tick);
    ring_wait();
    for (int tile = 0; tile < 4; tile++) ring_read_all(tile);
    ring_reset(8);
    frames.gap(2);
    frames.frame(8'd1, 1'b1, ADDR_FORCE_LO, 8'h5b);
    frames.frame(8'd2, 1'b1, ADDR_FORCE_LO, 8'h5c);
    frames.gap(1);
    frames.frame(8'd3, 1'b1, ADDR_FORCE_LO, 8'h5d);
    frames.gap(1);
    ring_read_all(1);
    ring_read_all(2);
    ring_read_all(3);
    config_settled();
    flush_all();
    expect_config_only();

    note("writes to tile 5 just before, during and just after a clk reset change tile 5 alone");
    set_forces();
    flush_all();
    quiesce();
    frames.frame(8'd5, 1'b1, ADDR_FORCE_LO, 8'h35);
    while (frames.bytes.size() > 1) @(ring_tick);
    @(clk_tick);
    clk_assert();
    frames.gap(2);
    frames.frame(8'd5, 1'b1, ADDR_FORCE_HI, 8'h0a);
    frames.frame(8'd5, 1'b1, ADDR_EXT_LIMIT, 8'h0c);
    while (frames.bytes.size() > 1) @(ring_tick);
    @(clk_tick);
    clk_release();
    first_request_after_reset();
    config_settled();
    for (int tile = 0; tile < TILES; tile++) ring_read_all(tile);
    flush_all();
    expect_config_only();
    traffic = TRAFFIC_RANDOM;
    wait_clk(300);
    quiesce();

    // A reload request that flips on every clk edge is seen by the ring side only while the clocks drift,
    // so the last part runs ring_clk at exactly six clk periods. The even phases come first and then the
    // odd ones, so that each parity of the release edge is met twice in a row.
    note("ring_clk at six clk periods, both resets, then a clk reset at each clk edge of a ring period");
    fixed_ring_ratio(6);
    ring_reset_start(12);
    clk_reset_start(cycles_for_ring(8));
    first_request_after_reset();
    while (ring_in_reset) @(ring_tick);
    config_settled();
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step < 6; step++) clk_reset_at_phase(2 * step % 6 + step / 3);

      // a write to every tile changes the parity of its configuration toggle
      for (int tile = 0; tile < TILES; tile++) frames.frame(8'(tile), 1'b1, ADDR_FORCE_LO, 8'(8'h11 * (round + 1) + tile));
      frames.gap(1);
      config_settled();
    end
    flush_all();
    expect_config_only();
  endtask

  // rst_n falls and rises the same time after a falling edge of clk, so that s is r + length
  task automatic clk_reset_after(int unsigned length, realtime delay);
    @(clk_tick);
    if (delay > 0) #(delay);
    clk_assert();
    repeat (length) @(clk_tick);
    if (delay > 0) #(delay);
    clk_release();
  endtask

  // A request and two fills for different tiles are offered at every edge, so that ready alone
  // decides what transfers around edge r.
  task automatic test_reset_load();
    int unsigned lengths [5] = '{8, 8, 8, 13, 24};
    real phases [5] = '{0.0, 0.4, 0.65, 0.95, 0.25};
    int unsigned leads [5] = '{40, 4, 33, 9, 50};
    bit [2:0] expected;

    bring_up();
    flush_all();
    set_forces();
    for (int round = 0; round < 5; round++) begin
      traffic = TRAFFIC_FULL;
      wait_clk(leads[round]);
      note($sformatf("clk reset of %0d cycles under full load, rst_n moved %0.3f ns after a falling edge of clk",
                     lengths[round], phases[round] * clk_period));
      clk_reset_after(lengths[round], phases[round] * clk_period);
      while (clk_discard) @(clk_tick);

      // request, lane 1 and lane 0 at edges r + 1 to r + 3
      for (int after = 1; after <= READY_REACH; after++) begin
        expected = (after < READY_REACH) ? 3'b111 : 3'b000;
        if (offered_after_reset[after] != 3'b111) fail($sformatf("offers %03b at edge r + %0d, expected 111", offered_after_reset[after], after));
        if (taken_after_reset[after] != expected) begin
          fail($sformatf("transfers %03b at edge r + %0d, expected %03b", taken_after_reset[after], after, expected));
        end
      end
      if (first_accept_after_ready != ready_rise_cycle) begin
        fail($sformatf("first request after reset accepted in cycle %0d, ready rose in cycle %0d",
                       first_accept_after_ready, ready_rise_cycle));
      end
      note($sformatf("r in cycle %0d, s at r + %0d, ready rose at r + %0d", reset_edge_cycle,
                     release_edge_cycle - reset_edge_cycle, ready_rise_cycle - reset_edge_cycle));
    end
    wait_clk(40);
    quiesce();
    flush_all();
    expect_config_only();
  endtask

  task automatic test_virus();
    int unsigned window = 3000;
    int unsigned requests_before;
    int unsigned fills_before;
    realtime window_start;

    bring_up();
    flush_all();
    for (int core = 0; core < CORES / 2; core++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        script.pair(script.make_fill(core, 12'(1 + index), 2'd0, 0, 36'h0_0100_0000 + 36'(index * 4096 + core * 16)),
                  script.make_fill(core + CORES / 2, 12'(1 + index), 2'd0, 0, 36'h0_0100_8000 + 36'(index * 4096 + core * 16)));
      end
    end
    quiesce();
    for (int tile = 0; tile < TILES; tile++) begin
      if (model.status(tile) != '1) fail($sformatf("tile %0d not full after the fill-up phase", tile));
    end

    traffic = TRAFFIC_VIRUS;
    wait_clk(20);
    requests_before = accepted_requests;
    fills_before = accepted_fills;
    window_start = $realtime;
    wait_clk(window);
    $display("FIGURE window_start_ns %0d", longint'(window_start));
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    $display("FIGURE inv_per_kcycle %0d", (accepted_requests - requests_before) * 1000 / window);
    $display("FIGURE fills_per_kcycle %0d", (accepted_fills - fills_before) * 1000 / window);
    traffic = TRAFFIC_IDLE;
    quiesce();
    $display("FIGURE latency_cycles %0d", max_latency);
    for (int tile = 0; tile < TILES; tile++) begin
      if (model.status(tile) != '1) fail($sformatf("tile %0d lost a full table during the workload", tile));
    end
  endtask

  // alternating data on every chain, each phase's bits changing on its own falling edge
  bit shift_active = 1'b0;
  bit [3:0] shift_parity = 4'd0;
  int unsigned shift_cycles = 0;

  function automatic int unsigned chain_phase(int chain);
    if (chain >= TILES * TILE_SCAN_CHAINS) return 0;
    return (chain / TILE_SCAN_CHAINS) / 2;
  endfunction

  for (genvar phase = 0; phase < 4; phase++) begin : g_scan_data
    always @(negedge scan_clk[phase]) begin
      if (shift_active) begin
        shift_parity[phase] <= ~shift_parity[phase];
        if (phase == 0) shift_cycles <= shift_cycles + 1;
      end
    end
  end

  // Outside shift, scan_in carries noise, which no flop may take while scan_en is low. The
  // functional constraints check scan_in's setup a cycle late on that ground.
  logic [SCAN_CHAINS-1:0] scan_noise = '0;

  always @(negedge clk) begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_noise[chain] <= 1'($urandom_range(1));
    end
  end

  always_comb begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_in[chain] = test_mode ? chain[0] ^ shift_parity[chain_phase(chain)] : scan_noise[chain];
    end
  end

  task automatic test_shift();
    logic [PAGE_BITS-1:0] page;
    realtime shift_start;
    bring_up();
    flush_all();

    // functional clocks stop before the mode changes
    @(clk_tick);
    judge_from = NEVER;
    ready_judge_from = NEVER;
    ring_judge_from = NEVER;
    ready_phase = READY_UNKNOWN;
    clk_running = 1'b0;
    ring_running = 1'b0;
    #20;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #5;
    scan_running = 1'b1;
    shift_active = 1'b1;
    // the power window opens once every chain (at most 300 flops) holds alternating data
    shift_start = $realtime;
    #(SCAN_PERIOD * 400);
    $display("FIGURE shift_start_ns %0d", longint'(shift_start + SCAN_PERIOD * 300));
    $display("FIGURE shift_end_ns %0d", longint'($realtime));
    shift_active = 1'b0;
    scan_running = 1'b0;
    #10;
    if (shift_cycles < 399) fail($sformatf("only %0d shift cycles", shift_cycles));
    scan_en = 1'b0;
    test_mode = 1'b0;
    #10;
    pending.delete();
    script.items.delete();
    have_current = 1'b0;
    clk_running = 1'b1;
    ring_running = 1'b1;

    // both resets, then one request, fill and frame
    ring_reset_start(8);
    clk_reset_start(cycles_for_ring(8));
    first_request_after_reset();
    while (ring_in_reset) @(ring_tick);
    page = 36'h0_0070_0000;
    script.fill(script.make_flush(7));
    script.fill(script.make_fill(7, 12'd3, 2'd0, 0, page));
    script.expect_core(7, 12'd3, 2'd0, page, 1'b1);
    script.expect_core(7, 12'd3, 2'd0, page + 1, 1'b0);
    quiesce();
    frames.gap(2);
    ring_write(0, ADDR_FORCE_LO, 8'h80);
    ring_read_all(0);
    config_settled();
    flush_tile(0);
    expect_config_only();
  endtask

  function automatic void finish_bench();
    if (pending.size() != 0) fail($sformatf("%0d requests still in flight at the end", pending.size()));
    if (outputs_checked == 0) fail("no output was checked");
    $display("requests %0d fills %0d outputs %0d partial %0d drains %0d ring bytes %0d reads %0d writes %0d status %0d",
             accepted_requests, accepted_fills, outputs_checked, partial_hits, drain_cycles,
             ring_bytes_checked, ring_reads, ring_writes, status_reads_judged);
    for (int index = RULE_COVERED; index < EVENT_COUNT; index++) $display("merge %s %0d", rule_name(index), model.event_count[index]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // a hang ends the run well inside the time budget
  initial begin
    real watchdog_ns;
    watchdog_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source = new(seed, test_name);
    script.source = source;

    case (test_name)
      "random": test_random();
      "ordering": test_ordering();
      "directed": test_directed();
      "ring": test_ring();
      "resets": test_resets();
      "reset_load": test_reset_load();
      "virus": test_virus();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    quiesce();
    ring_wait();
    finish_bench();
  end

endmodule
