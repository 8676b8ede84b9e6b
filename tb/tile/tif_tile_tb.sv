`timescale 1ns / 1ps

module tif_tile_tb;

  import tif_pkg::*;

  localparam real SCAN_PERIOD = 5.0;
  localparam int HIT_LATENCY = 4;
  localparam int HISTORY = 16;
  localparam int ERROR_LIMIT = 40;

  // tile register map
  localparam logic [6:0] ADDR_FORCE_LO = 7'h00;
  localparam logic [6:0] ADDR_FORCE_HI = 7'h01;
  localparam logic [6:0] ADDR_CONTROL = 7'h02;
  localparam logic [6:0] ADDR_EXT_LIMIT = 7'h03;
  localparam logic [6:0] ADDR_STATUS_LO = 7'h04;
  localparam logic [6:0] ADDR_STATUS_HI = 7'h05;
  localparam logic [5:0] EXT_LIMIT_DEFAULT = 6'd9;

  // The tile stands where tile 0 would, behind the top's ring register, two request registers and the
  // reset synchronizers. The timing rules of the top are moved to the tile's own ports by these offsets.
  localparam int REQUEST_REACH = 2;
  localparam int RESET_RELEASE_REACH = 3;
  localparam int READY_CYCLES = 40;
  localparam int READY_RING_PERIODS = 10;
  localparam int WRITE_RING_PERIODS = 4;
  localparam int STATUS_WINDOW = 64;

  // a fill reaches the full bits a few edges after its transfer
  localparam int FULL_SLACK = 4;

  // pins
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst = 1'b1;
  logic ring_rst = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic req_valid = 1'b0;
  req_t req_data = '0;
  logic fill_valid = 1'b0;
  tile_fill_t fill_data = '0;
  logic [CORES_PER_TILE-1:0] hit_cores;
  logic ready;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  tif_tile dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .rst(rst),
    .ring_rst(ring_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_data(req_data),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .hit_cores(hit_cores),
    .ready(ready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period = 0.888889;
  real ring_period = 4.0;
  real ring_ratio = 0.0;
  int ring_half_cycles = 0;
  bit clk_running = 1'b1;
  bit ring_running = 1'b1;
  bit scan_running = 1'b0;

  // Every delay is rounded to the picosecond, so clk runs at 0.888 ns and not at 0.888889 ns. The
  // periods are kept on that grid so that the windows below use the clocks that actually run. At
  // 0.888 ns the default 4 ns ring_clk is 4 ps a period slower than 4.5 clk periods and drifts.
  function automatic real on_grid(real period);
    return 2.0 * $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  // A ring_ratio whose half period is whole clk cycles (6) counts clk edges. Any other ratio runs
  // ring_clk free on the same grid, which locks only if its half period is whole picoseconds. The 9:2
  // lock (4.5) is therefore at 3.996 ns, 4 ps faster than the specified 4 ns and never slower.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("ring_ratio=%f", ring_ratio));
    clk_period = on_grid(clk_period);
    if (ring_ratio > 0.0) begin
      ring_period = ring_ratio * clk_period;
      if (ring_ratio / 2.0 == $floor(ring_ratio / 2.0)) ring_half_cycles = int'(ring_ratio / 2.0);
      else if ((on_grid(ring_period) - ring_period) ** 2 > 1.0e-12) begin
        fail($sformatf("ring_ratio %0.3f gives a ring_clk of %0.6f ns, off the picosecond grid", ring_ratio, ring_period));
      end
    end
    ring_period = on_grid(ring_period);
    fork
      forever begin
        #(clk_period / 2.0);
        clk = clk_running ? ~clk : 1'b0;
      end

      // ring_clk starts off the clk grid, as it is asynchronous
      if (ring_half_cycles == 0) begin
        #0.3;
        forever begin
          #(ring_period / 2.0);
          ring_clk = ring_running ? ~ring_clk : 1'b0;
        end
      end
    join
  end

  // An exact ratio keeps the phase between the clocks fixed, so a toggle that flipped on every clk
  // edge would look constant from the ring side.
  int unsigned ratio_count = 0;

  always @(posedge clk) begin
    if (ring_half_cycles > 0) begin
      ratio_count = ratio_count + 1;
      if (ratio_count == ring_half_cycles) begin
        ratio_count = 0;
        #0.3;
        ring_clk = ring_running ? ~ring_clk : 1'b0;
      end
    end
  end

  // phases of the ring_clk rises after a clk rise
  realtime clk_rise_time = -1.0;
  bit ring_phases [int];

  always @(posedge clk) clk_rise_time = $realtime;

  always @(posedge ring_clk) begin
    if (clk_running && clk_rise_time >= 0.0) begin
      ring_phases[int'(($realtime - clk_rise_time) * 1000.0) % int'(clk_period * 1000.0)] = 1'b1;
    end
  end

  function automatic int widest_phase_gap();
    int period_ps;
    int first;
    int phase;
    int previous;
    int gap;
    period_ps = int'(clk_period * 1000.0);
    if (!ring_phases.first(first)) return period_ps;
    phase = first;
    previous = first;
    gap = 0;
    while (ring_phases.next(phase)) begin
      if (phase - previous > gap) gap = phase - previous;
      previous = phase;
    end
    if (first + period_ps - previous > gap) gap = first + period_ps - previous;
    return gap;
  endfunction

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end
  end

  // reporting
  string test_name = "requests";
  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL at %0.3f ns, cycle %0d, ring cycle %0d: %s", $realtime, cycle, ring_cycle, message);
    end
  endfunction

  // table model
  entry_t table_model [CORES_PER_TILE][ENTRIES];

  function automatic logic [PAGE_BITS-1:0] low_mask(int unsigned size);
    logic [63:0] mask;
    mask = (64'd1 << size) - 64'd1;
    return mask[PAGE_BITS-1:0];
  endfunction

  function automatic logic [PAGE_BITS-1:0] last_page(entry_t entry);
    return entry.base_page | low_mask(entry.log2_size);
  endfunction

  function automatic entry_t fill_region(tile_fill_t fill);
    entry_t region;
    int unsigned size;
    size = fill.log2_size;
    region.valid = 1'b1;
    region.all_contexts = fill.context_id == ALL_CONTEXTS;
    region.context_id = fill.context_id;
    region.base_page = fill.base_page & ~low_mask(size);
    region.log2_size = SIZE_BITS'(size);
    region.granule = fill.granule;
    return region;
  endfunction

  function automatic bit same_context(entry_t entry, entry_t region);
    return entry.all_contexts == region.all_contexts &&
           (entry.all_contexts || entry.context_id == region.context_id);
  endfunction

  function automatic bit covers(entry_t entry, entry_t region);
    return entry.valid && (entry.all_contexts || same_context(entry, region)) &&
           (entry.granule == 2'd3 || entry.granule == region.granule) &&
           entry.base_page <= region.base_page && last_page(entry) >= last_page(region);
  endfunction

  function automatic int unsigned widened_size(entry_t entry, entry_t region);
    int unsigned size;
    logic [PAGE_BITS-1:0] difference;
    size = entry.log2_size > region.log2_size ? entry.log2_size : region.log2_size;
    difference = entry.base_page ^ region.base_page;
    for (int bit_index = 0; bit_index < PAGE_BITS; bit_index++) begin
      if (difference[bit_index] && bit_index + 1 > size) size = bit_index + 1;
    end
    return size;
  endfunction

  function automatic entry_t widen(entry_t entry, int unsigned size);
    entry.log2_size = SIZE_BITS'(size);
    entry.base_page = entry.base_page & ~low_mask(size);
    return entry;
  endfunction

  function automatic void reset_table();
    for (int core = 0; core < CORES_PER_TILE; core++) begin
      for (int index = 0; index < ENTRIES; index++) table_model[core][index] = '0;
      table_model[core][0].valid = 1'b1;
      table_model[core][0].all_contexts = 1'b1;
      table_model[core][0].context_id = ALL_CONTEXTS;
      table_model[core][0].log2_size = SIZE_BITS'(MAX_SIZE);
      table_model[core][0].granule = 2'd3;
    end
  endfunction

  function automatic void apply_fill(tile_fill_t fill, int unsigned limit);
    entry_t region;
    int unsigned core;
    int chosen;
    int unsigned chosen_size;
    bit any_same;
    core = fill.core;
    if (core >= CORES_PER_TILE) begin
      fail($sformatf("the bench sent local core %0d", core));
      return;
    end
    if (fill.flush) begin
      for (int index = 0; index < ENTRIES; index++) table_model[core][index] = '0;
      return;
    end
    region = fill_region(fill);
    if (limit > MAX_SIZE) limit = MAX_SIZE;

    // rule 1
    for (int index = 0; index < ENTRIES; index++) begin
      if (covers(table_model[core][index], region)) return;
    end

    // rule 2
    chosen = -1;
    chosen_size = 0;
    for (int index = 0; index < ENTRIES; index++) begin
      entry_t entry;
      int unsigned size;
      entry = table_model[core][index];
      size = widened_size(entry, region);
      if (entry.valid && same_context(entry, region) && entry.granule == region.granule && size <= limit &&
          (chosen < 0 || size < chosen_size)) begin
        chosen = index;
        chosen_size = size;
      end
    end
    if (chosen >= 0) begin
      table_model[core][chosen] = widen(table_model[core][chosen], chosen_size);
      return;
    end

    // rule 3
    for (int index = 0; index < ENTRIES; index++) begin
      if (!table_model[core][index].valid) begin
        table_model[core][index] = region;
        return;
      end
    end

    // rule 4
    any_same = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (same_context(table_model[core][index], region)) any_same = 1'b1;
    end
    chosen = -1;
    for (int index = 0; index < ENTRIES; index++) begin
      int unsigned size;
      size = widened_size(table_model[core][index], region);
      if ((!any_same || same_context(table_model[core][index], region)) && (chosen < 0 || size < chosen_size)) begin
        chosen = index;
        chosen_size = size;
      end
    end
    begin
      entry_t entry;
      entry = table_model[core][chosen];
      if (!same_context(entry, region)) entry.all_contexts = 1'b1;
      if (entry.granule != region.granule) entry.granule = 2'd3;
      table_model[core][chosen] = widen(entry, chosen_size);
    end
  endfunction

  function automatic bit entry_matches(entry_t entry, req_t request);
    return entry.valid &&
           (entry.context_id == request.context_id || entry.all_contexts || request.context_id == ALL_CONTEXTS) &&
           (entry.granule == request.granule || entry.granule == 2'd3 || request.granule == 2'd3) &&
           request.start_page <= last_page(entry) && request.end_page >= entry.base_page;
  endfunction

  function automatic logic [CORES_PER_TILE-1:0] table_hits(req_t request);
    logic [CORES_PER_TILE-1:0] hits;
    if (request.start_page > request.end_page) return '1;
    hits = '0;
    for (int core = 0; core < CORES_PER_TILE; core++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (entry_matches(table_model[core][index], request)) hits[core] = 1'b1;
      end
    end
    return hits;
  endfunction

  function automatic logic [CORES_PER_TILE-1:0] full_model();
    logic [CORES_PER_TILE-1:0] full;
    for (int core = 0; core < CORES_PER_TILE; core++) begin
      full[core] = 1'b1;
      for (int index = 0; index < ENTRIES; index++) full[core] &= table_model[core][index].valid;
    end
    return full;
  endfunction

  // ring register model and the windows in which a change reaches the clk side
  typedef struct packed {
    logic [CORES_PER_TILE-1:0] force_cores;
    logic disable_filter;
    logic [5:0] ext_limit;
  } config_t;

  typedef struct {
    realtime from_time;
    realtime until_time;
    config_t value;
  } config_change_t;

  localparam config_t CONFIG_DEFAULT = '{force_cores: '0, disable_filter: 1'b0, ext_limit: EXT_LIMIT_DEFAULT};

  config_t ring_registers = CONFIG_DEFAULT;
  config_change_t changes [$];
  realtime open_ended = 1.0e15;

  // bits that may be 1 and bits that may be 0 for a request at the tile's port at time t
  function automatic void config_at(realtime t, output config_t may_one, output config_t may_zero);
    config_t settled;
    settled = CONFIG_DEFAULT;
    may_one = settled;
    may_zero = ~settled;
    foreach (changes[index]) begin
      if (t >= changes[index].until_time) begin
        settled = changes[index].value;
        may_one = settled;
        may_zero = ~settled;
      end else if (t >= changes[index].from_time) begin
        may_one |= changes[index].value;
        may_zero |= ~changes[index].value;
      end
    end
  endfunction

  function automatic bit config_settled(realtime t);
    config_t may_one;
    config_t may_zero;
    config_at(t, may_one, may_zero);
    return (may_one & may_zero) == '0;
  endfunction

  function automatic logic [7:0] register_value(logic [6:0] address);
    case (address)
      ADDR_FORCE_LO: return ring_registers.force_cores[7:0];
      ADDR_FORCE_HI: return {4'd0, ring_registers.force_cores[11:8]};
      ADDR_CONTROL: return {7'd0, ring_registers.disable_filter};
      ADDR_EXT_LIMIT: return {2'd0, ring_registers.ext_limit};
      default: return 8'd0;
    endcase
  endfunction

  function automatic void write_register(logic [6:0] address, logic [7:0] data);
    case (address)
      ADDR_FORCE_LO: ring_registers.force_cores[7:0] = data;
      ADDR_FORCE_HI: ring_registers.force_cores[11:8] = data[3:0];
      ADDR_CONTROL: ring_registers.disable_filter = data[0];
      ADDR_EXT_LIMIT: ring_registers.ext_limit = data[5:0];
      default: ;
    endcase
  endfunction

  bit ring_reset_active = 1'b1;
  realtime ring_reset_end = 0;
  bit both_resets = 1'b0;
  realtime first_ready_time = 0;

  function automatic realtime ring_deadline();
    return ring_reset_end + (READY_RING_PERIODS - RESET_RELEASE_REACH) * ring_period - clk_period;
  endfunction

  // clk side monitor
  bit judge_hits = 1'b0;
  bit hit_slot_request [HISTORY];
  logic [CORES_PER_TILE-1:0] hit_slot_table [HISTORY];
  realtime hit_slot_time [HISTORY];
  logic [CORES_PER_TILE-1:0] hit_seen;
  logic ready_seen;
  logic [3:0] rst_history = 4'b1111;
  bit ready_judged = 1'b0;
  bit ready_was_high = 1'b0;
  bit awaiting_ready = 1'b0;
  int unsigned ready_deadline_cycle = 0;
  realtime ready_deadline_time = 0;
  realtime clk_reset_end = 0;
  int unsigned requests_judged = 0;
  int unsigned idle_judged = 0;
  int unsigned fills_sent = 0;
  int unsigned ready_rises = 0;
  int unsigned ready_wait_max = 0;
  int unsigned release_cycle = 0;

  // full bits by clk edge, for judging STATUS reads
  typedef struct {
    int unsigned at_cycle;
    logic [CORES_PER_TILE-1:0] full;
  } full_change_t;

  full_change_t full_changes [$];

  function automatic void record_full(int unsigned at_cycle);
    full_change_t change;
    change.at_cycle = at_cycle;
    change.full = full_model();
    if (full_changes.size() == 0 || full_changes[full_changes.size() - 1].full !== change.full) begin
      full_changes.push_back(change);
    end
  endfunction

  function automatic bit full_held(int core, logic value, int unsigned first, int unsigned last);
    for (int index = 0; index < full_changes.size(); index++) begin
      int unsigned stop;
      stop = index + 1 < full_changes.size() ? full_changes[index + 1].at_cycle : 32'hffff_ffff;
      if (full_changes[index].full[core] === value && full_changes[index].at_cycle <= last && stop > first) return 1'b1;
    end
    return 1'b0;
  endfunction

  // outputs move only after a rising edge, so the value at an edge is the one seen half a period before
  always @(negedge clk) begin
    hit_seen <= hit_cores;
    ready_seen <= ready;
  end

  always @(posedge clk) begin
    int unsigned slot;
    int unsigned judged_slot;
    config_t may_one;
    config_t may_zero;
    logic [CORES_PER_TILE-1:0] must;
    logic [CORES_PER_TILE-1:0] may;
    cycle <= cycle + 1;
    slot = (cycle + 1) % HISTORY;
    judged_slot = (cycle + 1 - HIT_LATENCY) % HISTORY;
    rst_history = {rst_history[2:0], rst};

    // Hits of the request four edges back, or none. The configuration is judged now rather than at
    // the request, since a write whose window opens before the request can reach the node after it.
    if (judge_hits) begin
      if (hit_slot_request[judged_slot]) begin
        requests_judged++;
        config_at(hit_slot_time[judged_slot], may_one, may_zero);
        must = hit_slot_table[judged_slot] | (may_one.force_cores & ~may_zero.force_cores);
        may = hit_slot_table[judged_slot] | may_one.force_cores;
        if (may_one.disable_filter && !may_zero.disable_filter) must = '1;
        if (may_one.disable_filter) may = '1;
        if ((hit_seen & must) != must || (hit_seen & ~may) != '0) begin
          fail($sformatf("hit_cores %03h, expected at least %03h and at most %03h", hit_seen, must, may));
        end
      end else begin
        idle_judged++;
        if (hit_seen !== '0) fail($sformatf("hit_cores %03h with no request at the hit stage", hit_seen));
      end
    end

    // with both resets asserted, ready waits for the ring reset to end
    if (rst_history[0] && ring_reset_active) begin
      both_resets = 1'b1;
      first_ready_time = open_ended;
    end
    if (both_resets && ready_seen === 1'b1 && first_ready_time == open_ended) first_ready_time = $realtime;

    // ready follows the reset and rises within its bound
    if (ready_judged) begin
      if (rst_history[2] && ready_seen !== 1'b0) fail("ready high during rst");
      if (ready_was_high && ready_seen !== 1'b1 && !rst_history[2]) fail("ready fell without rst");
      if (awaiting_ready && ready_seen === 1'b1) begin
        awaiting_ready = 1'b0;
        ready_rises++;
        if (cycle + 1 - release_cycle > ready_wait_max) ready_wait_max = cycle + 1 - release_cycle;
      end
      if (awaiting_ready && cycle + 1 > ready_deadline_cycle && $realtime > ready_deadline_time) begin
        fail($sformatf("ready still low %0d cycles after rst fell", cycle + 1 - release_cycle));
        awaiting_ready = 1'b0;
      end
      ready_was_high = ready_seen === 1'b1;
    end

    // the clk reset clears the tables, and its end starts the reload
    if (rst_history[0]) begin
      reset_table();
      record_full(cycle + 1);
    end
    if (!rst_history[0] && rst_history[1]) begin
      release_cycle = cycle + 1;
      clk_reset_end = $realtime - RESET_RELEASE_REACH * clk_period;
      awaiting_ready = 1'b1;
      ready_deadline_cycle = cycle + 1 + READY_CYCLES - RESET_RELEASE_REACH - 1;
      ready_deadline_time = ring_reset_active ? open_ended : ring_deadline();
    end

    // requests are older than the fills of their edge
    if (req_valid && !rst) begin
      hit_slot_request[slot] = 1'b1;
      hit_slot_table[slot] = table_hits(req_data);
      hit_slot_time[slot] = $realtime;
    end else begin
      hit_slot_request[slot] = 1'b0;
    end

    if (fill_valid && !rst) begin
      config_at($realtime, may_one, may_zero);
      if (may_one.ext_limit & may_zero.ext_limit) fail("the bench sent a fill while EXT_LIMIT was crossing");
      apply_fill(fill_data, may_one.ext_limit);
      record_full(cycle + 1);
    end
  end

  // the ring reset bound on ready, once that reset has ended
  always @(posedge ring_clk) begin
    if (!ring_reset_active && awaiting_ready && ready_deadline_time == open_ended) begin
      ready_deadline_time = ring_deadline();
    end
  end

  // ring monitor
  bit judge_ring = 1'b0;
  logic [7:0] ring_out_data_seen;
  logic ring_out_frame_seen;
  logic ring_rst_previous = 1'b1;
  bit node_synced = 1'b0;
  bit previous_frame = 1'b0;
  int unsigned byte_index = 0;
  logic [7:0] frame_hop;
  logic [7:0] frame_command;
  bit expect_set = 1'b0;
  logic expect_frame;
  bit expect_data_judged;
  logic [7:0] expect_data;
  bit expect_status = 1'b0;
  bit [7:0] status_may_one;
  bit [7:0] status_may_zero;
  int unsigned ring_bytes_judged = 0;
  int unsigned reads_judged = 0;
  int unsigned status_reads = 0;
  int unsigned writes_seen = 0;

  always @(negedge ring_clk) begin
    ring_out_data_seen <= ring_out_data;
    ring_out_frame_seen <= ring_out_frame;
  end

  function automatic void status_expect(bit high_half, realtime node_time);
    int unsigned last;
    int unsigned first;
    bit zero_allowed;
    last = cycle;
    first = last > STATUS_WINDOW + FULL_SLACK ? last - STATUS_WINDOW - FULL_SLACK : 0;
    zero_allowed = node_time <= clk_reset_end + STATUS_WINDOW * clk_period ||
                   node_time <= ring_reset_end - RESET_RELEASE_REACH * ring_period + STATUS_WINDOW * clk_period;
    status_may_one = '0;
    status_may_zero = '1;
    for (int position = 0; position < 8; position++) begin
      int core;
      core = high_half ? position + 8 : position;
      if (core < CORES_PER_TILE) begin
        status_may_one[position] = full_held(core, 1'b1, first, last);
        status_may_zero[position] = full_held(core, 1'b0, first, last) || zero_allowed;
      end
    end
    expect_status = 1'b1;
  endfunction

  always @(posedge ring_clk) begin
    logic in_frame;
    logic [7:0] in_data;
    in_frame = ring_in_frame;
    in_data = ring_in_data;
    ring_cycle <= ring_cycle + 1;

    // the byte that left at this edge
    if (judge_ring && expect_set) begin
      ring_bytes_judged++;
      if (ring_out_frame_seen !== expect_frame) begin
        fail($sformatf("ring_out_frame %b, expected %b", ring_out_frame_seen, expect_frame));
      end else if (expect_frame && expect_status) begin
        status_reads++;
        if (((ring_out_data_seen & ~status_may_one) | (~ring_out_data_seen & ~status_may_zero)) != 8'd0) begin
          fail($sformatf("STATUS read %02h, bits may be 1 in %02h and 0 in %02h", ring_out_data_seen,
                         status_may_one, status_may_zero));
        end
      end else if (expect_frame && expect_data_judged && ring_out_data_seen !== expect_data) begin
        fail($sformatf("ring_out_data %02h, expected %02h", ring_out_data_seen, expect_data));
      end
    end
    expect_set = 1'b1;
    expect_status = 1'b0;
    expect_data_judged = 1'b0;

    // the node takes ring_rst one edge late
    if (ring_rst_previous) begin
      expect_frame = 1'b0;
      node_synced = 1'b0;
      previous_frame = 1'b0;
      ring_registers = CONFIG_DEFAULT;
    end else if (!node_synced) begin
      expect_frame = 1'b0;
      node_synced = !in_frame;
      previous_frame = 1'b0;
    end else begin
      expect_frame = in_frame;
      if (in_frame) begin
        byte_index = previous_frame ? (byte_index == 2 ? 0 : byte_index + 1) : 0;
        case (byte_index)
          0: begin
            frame_hop = in_data;
            expect_data = in_data - 8'd1;
            expect_data_judged = 1'b1;
          end
          1: begin
            frame_command = in_data;
            expect_data = in_data;
            expect_data_judged = 1'b1;
          end
          default: begin
            if (frame_hop != 8'd0) begin
              expect_data = in_data;
              expect_data_judged = 1'b1;
            end else if (frame_command[7]) begin
              config_change_t change;
              write_register(frame_command[6:0], in_data);
              writes_seen++;
              change.from_time = $realtime - ring_period + REQUEST_REACH * clk_period;
              change.until_time = $realtime + (WRITE_RING_PERIODS - 1) * ring_period + REQUEST_REACH * clk_period;
              change.value = ring_registers;
              changes.push_back(change);
            end else if (frame_command[6:0] == ADDR_STATUS_LO || frame_command[6:0] == ADDR_STATUS_HI) begin
              status_expect(frame_command[6:0] == ADDR_STATUS_HI, $realtime);
            end else begin
              reads_judged++;
              expect_data = register_value(frame_command[6:0]);
              expect_data_judged = 1'b1;
            end
          end
        endcase
      end
      previous_frame = in_frame;
    end

    // ring reset: the registers return to their defaults, and requests in between may see either
    if (ring_rst && !ring_rst_previous) begin
      config_change_t change;
      ring_reset_active = 1'b1;
      change.from_time = $realtime - RESET_RELEASE_REACH * ring_period + REQUEST_REACH * clk_period;
      change.until_time = open_ended;
      change.value = CONFIG_DEFAULT;
      changes.push_back(change);
    end
    if (!ring_rst && ring_rst_previous) begin
      ring_reset_active = 1'b0;
      ring_reset_end = $realtime;
      if (both_resets && ready_judged &&
          first_ready_time < $realtime - RESET_RELEASE_REACH * ring_period - clk_period) begin
        fail($sformatf("ready rose at %0.3f ns, before the ring reset ended", first_ready_time));
      end
      both_resets = 1'b0;
      if (changes.size() > 0 && changes[$].until_time == open_ended) begin
        changes[$].until_time = $realtime + (READY_RING_PERIODS - RESET_RELEASE_REACH) * ring_period +
                                REQUEST_REACH * clk_period;
      end
    end
    ring_rst_previous = ring_rst;
  end

  // ring stimulus: a queue of bytes, with noise on the data while the frame bit is low
  logic [8:0] ring_queue [$];

  always @(negedge ring_clk) begin
    if (ring_queue.size() > 0) begin
      {ring_in_frame, ring_in_data} <= ring_queue.pop_front();
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'($urandom);
    end
  end

  task automatic ring_frame(logic [7:0] hop, bit write, logic [6:0] address, logic [7:0] data, int gap = 1);
    ring_queue.push_back({1'b1, hop});
    ring_queue.push_back({1'b1, write, address});
    ring_queue.push_back({1'b1, data});
    repeat (gap) ring_queue.push_back({1'b0, 8'($urandom)});
  endtask

  task automatic ring_write(logic [6:0] address, logic [7:0] data, int gap = 1);
    ring_frame(8'd0, 1'b1, address, data, gap);
  endtask

  task automatic ring_read(logic [6:0] address, int gap = 1);
    ring_frame(8'd0, 1'b0, address, 8'($urandom), gap);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic read_all();
    for (int address = 0; address < 8; address++) ring_read(7'(address));
    ring_read(7'h7f);
  endtask

  // clk side stimulus, with noise on the data of every idle input
  function automatic req_t noise_request();
    logic [95:0] noise;
    noise = {$urandom, $urandom, $urandom};
    return req_t'(noise[REQ_BITS-1:0]);
  endfunction

  function automatic tile_fill_t noise_fill();
    logic [63:0] noise;
    noise = {$urandom, $urandom};
    return tile_fill_t'(noise[TILE_FILL_BITS-1:0]);
  endfunction

  task automatic idle_cycle();
    @(negedge clk);
    req_valid = 1'b0;
    req_data = noise_request();
    fill_valid = 1'b0;
    fill_data = noise_fill();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) idle_cycle();
  endtask

  task automatic drive(bit send_request, req_t request, bit send_fill, tile_fill_t fill);
    @(negedge clk);
    req_valid = send_request;
    req_data = send_request ? request : noise_request();
    fill_valid = send_fill;
    fill_data = send_fill ? fill : noise_fill();
    if (send_fill) fills_sent++;
  endtask

  task automatic send_request(req_t request);
    drive(1'b1, request, 1'b0, '0);
  endtask

  task automatic send_fill(tile_fill_t fill);
    drive(1'b0, '0, 1'b1, fill);
  endtask

  function automatic req_t make_request(logic [CONTEXT_BITS-1:0] context_id, logic [1:0] granule,
                                        logic [PAGE_BITS-1:0] start_page, logic [PAGE_BITS-1:0] end_page);
    req_t request;
    request.context_id = context_id;
    request.granule = granule;
    request.start_page = start_page;
    request.end_page = end_page;
    return request;
  endfunction

  // the top limits and raises the size before a tile sees the fill
  function automatic tile_fill_t make_fill(int core, logic [CONTEXT_BITS-1:0] context_id, logic [1:0] granule,
                                           int size, logic [PAGE_BITS-1:0] base_page);
    tile_fill_t fill;
    if (size > MAX_SIZE) size = MAX_SIZE;
    if (granule == 2'd1 && size < 2) size = 2;
    if (granule >= 2'd2 && size < 4) size = 4;
    fill.core = 4'(core);
    fill.flush = 1'b0;
    fill.context_id = context_id;
    fill.granule = granule;
    fill.log2_size = SIZE_BITS'(size);
    fill.base_page = base_page;
    return fill;
  endfunction

  function automatic tile_fill_t make_flush(int core);
    tile_fill_t fill;
    fill = noise_fill();
    fill.core = 4'(core);
    fill.flush = 1'b1;
    return fill;
  endfunction

  function automatic logic [PAGE_BITS-1:0] random_page();
    return PAGE_BITS'({$urandom, $urandom});
  endfunction

  function automatic req_t random_request();
    logic [PAGE_BITS-1:0] start_page;
    start_page = 36'h0_0100_0000 + PAGE_BITS'($urandom_range(0, 4095));
    return make_request(12'($urandom_range(1, 6)), 2'($urandom_range(0, 3)), start_page,
                        start_page + PAGE_BITS'($urandom_range(0, 64)));
  endfunction

  // resets, changed away from the edges of their clocks
  task automatic clk_reset(int cycles);
    @(negedge clk);
    rst = 1'b1;
    req_valid = 1'b0;
    fill_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst = 1'b1;
    repeat (cycles) @(negedge ring_clk);
    ring_rst = 1'b0;
  endtask

  task automatic wait_ready();
    do @(negedge clk); while (ready !== 1'b1);
  endtask

  task automatic wait_settled();
    ring_drain();
    do @(negedge clk); while (!config_settled($realtime + clk_period));
  endtask

  // both resets as at power-up, the clk reset held until the ring reset has had its 8 ring cycles
  task automatic power_up();
    rst = 1'b1;
    ring_rst = 1'b1;
    repeat (10) @(negedge ring_clk);
    ring_rst = 1'b0;
    repeat (2) @(negedge ring_clk);
    @(negedge clk);
    judge_hits = 1'b1;
    ready_judged = 1'b1;
    judge_ring = 1'b1;
    rst = 1'b0;
    wait_ready();
  endtask

  task automatic flush_all();
    for (int core = 0; core < CORES_PER_TILE; core++) send_fill(make_flush(core));
    idle(2);
  endtask

  // fills ENTRIES regions of distinct contexts into each core of the mask, so those cores are full
  task automatic fill_cores(logic [CORES_PER_TILE-1:0] mask);
    for (int core = 0; core < CORES_PER_TILE; core++) begin
      send_fill(make_flush(core));
      if (mask[core]) begin
        for (int index = 0; index < ENTRIES; index++) begin
          send_fill(make_fill(core, 12'(16 + index), 2'd0, 0, 36'h0_0200_0000 + 36'(core * 64 + index * 8)));
        end
      end else begin
        send_fill(make_fill(core, 12'd16, 2'd0, 0, 36'h0_0200_0000 + 36'(core * 64)));
      end
    end
    idle(2);
  endtask

  // Fills and requests gather around a few pages spread over the whole page number, with offsets
  // of every width, so that the merge rules meet and every bit of the compares is used.
  logic [PAGE_BITS-1:0] clusters [4];
  logic [CONTEXT_BITS-1:0] contexts [4] = '{12'h001, 12'h002, 12'h0a5, 12'h75a};

  function automatic void pick_clusters();
    foreach (clusters[index]) clusters[index] = random_page();
  endfunction

  function automatic logic [PAGE_BITS-1:0] cluster_page();
    int unsigned width;
    width = $urandom_range(99) < 70 ? $urandom_range(0, 12) : $urandom_range(0, PAGE_BITS);
    return clusters[$urandom_range(0, 3)] ^ (random_page() & low_mask(width));
  endfunction

  function automatic int unsigned random_size();
    return $urandom_range(99) < 75 ? $urandom_range(0, 8) : $urandom_range(0, MAX_SIZE);
  endfunction

  function automatic tile_fill_t random_fill();
    tile_fill_t fill;
    if ($urandom_range(99) < 4) return make_flush($urandom_range(0, CORES_PER_TILE - 1));
    fill = make_fill($urandom_range(0, CORES_PER_TILE - 1), contexts[$urandom_range(0, 3)], 2'($urandom_range(0, 3)),
                     random_size(), cluster_page());
    if ($urandom_range(99) < 5) fill.context_id = ALL_CONTEXTS;
    return fill;
  endfunction

  function automatic req_t traffic_request();
    logic [PAGE_BITS-1:0] start_page;
    logic [PAGE_BITS-1:0] end_page;
    start_page = cluster_page();
    end_page = start_page + (random_page() & low_mask(random_size()));
    if (end_page < start_page || $urandom_range(99) < 2) end_page = cluster_page();
    return make_request($urandom_range(99) < 5 ? ALL_CONTEXTS : contexts[$urandom_range(0, 3)],
                        2'($urandom_range(0, 3)), start_page, end_page);
  endfunction

  task automatic traffic(int cycles, int request_percent, int fill_percent);
    pick_clusters();
    repeat (cycles) begin
      bit send_request;
      bit send_fill;
      send_request = $urandom_range(99) < request_percent;
      send_fill = $urandom_range(99) < fill_percent;
      drive(send_request, traffic_request(), send_fill, random_fill());
    end
  endtask

  // requests at random edges with noise between them
  task automatic request_stream(int cycles, int percent);
    repeat (cycles) begin
      if ($urandom_range(99) < percent) send_request(random_request());
      else idle_cycle();
    end
  endtask

  // tests
  task automatic test_requests();
    logic [PAGE_BITS-1:0] page;
    power_up();

    // entry 0 after the reset matches every request, and the idle edges around it show nothing
    send_request(make_request(12'd3, 2'd0, 36'h0_0000_1000, 36'h0_0000_1000));
    idle(12);
    repeat (6) begin
      send_request(random_request());
      idle($urandom_range(1, 6));
    end

    // flushed cores match nothing but a request whose start is above its end
    flush_all();
    request_stream(40, 50);
    send_request(make_request(12'd3, 2'd0, 36'h0_0000_2000, 36'h0_0000_1fff));
    idle(8);

    // regions in several cores, then random requests against them
    send_fill(make_fill(0, 12'd1, 2'd0, 0, 36'h0_0100_0010));
    send_fill(make_fill(2, 12'd2, 2'd1, 3, 36'h0_0100_0100));
    send_fill(make_fill(5, 12'd3, 2'd2, 0, 36'h0_0100_0200));
    send_fill(make_fill(7, ALL_CONTEXTS, 2'd0, 6, 36'h0_0100_0400));
    send_fill(make_fill(9, 12'd4, 2'd3, 9, 36'h0_0100_0800));
    send_fill(make_fill(11, 12'd5, 2'd0, 40, 36'h0_0100_0000));
    send_fill(make_fill(11, 12'd5, 2'd0, 2, 36'h0_0100_0c00));
    idle(1);
    request_stream(300, 40);

    // same edge and next edge of a fill, and a flush beside a request
    page = 36'h0_0300_0040;
    drive(1'b1, make_request(12'd6, 2'd0, page, page), 1'b1, make_fill(4, 12'd6, 2'd0, 0, page));
    send_request(make_request(12'd6, 2'd0, page, page));
    idle(3);
    drive(1'b1, make_request(12'd6, 2'd0, page, page), 1'b1, make_flush(4));
    send_request(make_request(12'd6, 2'd0, page, page));
    idle(3);

    // fills of one core at consecutive edges, merged under the default limit
    drive(1'b0, '0, 1'b1, make_fill(3, 12'd8, 2'd0, 0, page));
    drive(1'b0, '0, 1'b1, make_fill(3, 12'd8, 2'd0, 0, page + 36'd5));
    drive(1'b1, make_request(12'd8, 2'd0, page + 36'd2, page + 36'd2), 1'b1, make_fill(3, 12'd9, 2'd0, 0, page + 36'd64));
    for (int index = 0; index < 4; index++) begin
      drive(1'b1, make_request(12'd9, 2'd0, page + 36'd64, page + 36'd64), 1'b1, make_fill(6, 12'(9 + index), 2'd0, 0,
            page + 36'(index * 4096)));
    end
    request_stream(100, 70);

    // random fills and requests, from flushed cores and then from the reset state
    flush_all();
    traffic(1500, 60, 60);
    idle(6);
    clk_reset(8);
    wait_ready();
    traffic(500, 60, 60);
    idle(8);
  endtask

  task automatic test_config();
    logic [PAGE_BITS-1:0] page;
    power_up();
    flush_all();
    send_fill(make_fill(1, 12'd1, 2'd0, 12, 36'h0_0100_0000));
    idle(2);

    // defaults, and a sweep of requests at every edge across each write
    read_all();
    ring_drain();
    fork
      request_stream(500, 100);
      begin
        ring_write(ADDR_FORCE_LO, 8'h5a, 8);
        ring_read(ADDR_FORCE_LO, 6);
        ring_write(ADDR_FORCE_HI, 8'hff, 8);
        ring_read(ADDR_FORCE_HI, 6);
        ring_write(ADDR_CONTROL, 8'h01, 10);
        ring_write(ADDR_CONTROL, 8'hfe, 10);
        ring_read(ADDR_CONTROL, 6);
        ring_write(ADDR_FORCE_LO, 8'h00, 0);
        ring_write(ADDR_FORCE_HI, 8'h04, 0);
        ring_read(ADDR_FORCE_HI, 0);
        ring_read(ADDR_FORCE_LO, 8);
        ring_drain();
      end
    join
    wait_settled();
    request_stream(40, 100);

    // frames to other nodes pass with their hop count less one and write nothing
    ring_frame(8'd1, 1'b1, ADDR_FORCE_LO, 8'hff, 0);
    ring_frame(8'd7, 1'b1, ADDR_CONTROL, 8'h01, 0);
    ring_frame(8'hff, 1'b0, ADDR_FORCE_LO, 8'h33, 0);
    ring_frame(8'd8, 1'b1, ADDR_EXT_LIMIT, 8'h01, 2);

    // read-only and unused addresses
    ring_write(ADDR_STATUS_LO, 8'hff);
    ring_write(ADDR_STATUS_HI, 8'hff);
    ring_write(7'h06, 8'hff);
    ring_write(7'h7f, 8'hff);
    read_all();
    ring_drain();
    request_stream(40, 100);

    // EXT_LIMIT reads back as written and decides whether two near fills share an entry
    page = 36'h0_0400_0000;
    ring_write(ADDR_EXT_LIMIT, 8'hff);
    ring_read(ADDR_EXT_LIMIT);
    ring_write(ADDR_EXT_LIMIT, 8'd2);
    ring_read(ADDR_EXT_LIMIT);
    wait_settled();
    send_fill(make_fill(8, 12'd20, 2'd0, 0, page));
    send_fill(make_fill(8, 12'd20, 2'd0, 0, page + 36'd4));
    idle(1);
    for (int offset = 0; offset < 8; offset++) send_request(make_request(12'd20, 2'd0, page + 36'(offset), page + 36'(offset)));
    ring_write(ADDR_EXT_LIMIT, 8'd9);
    wait_settled();
    send_fill(make_fill(9, 12'd20, 2'd0, 0, page));
    send_fill(make_fill(9, 12'd20, 2'd0, 0, page + 36'd4));
    idle(1);
    for (int offset = 0; offset < 8; offset++) send_request(make_request(12'd20, 2'd0, page + 36'(offset), page + 36'(offset)));
    ring_write(ADDR_EXT_LIMIT, 8'd40);
    ring_read(ADDR_EXT_LIMIT);
    wait_settled();
    send_fill(make_fill(10, 12'd21, 2'd0, 0, 36'h0_0000_0000));
    send_fill(make_fill(10, 12'd21, 2'd0, 0, 36'h8_0000_0000));
    idle(1);
    send_request(make_request(12'd21, 2'd0, 36'h4_0000_0000, 36'h4_0000_0000));
    idle(6);

    // STATUS follows the full bits within its window
    fill_cores(12'h929);
    idle(STATUS_WINDOW + 20);
    ring_read(ADDR_STATUS_LO);
    ring_read(ADDR_STATUS_HI);
    ring_drain();
    fork
      fill_cores(12'h5b6);
      begin
        repeat (6) begin
          ring_read(ADDR_STATUS_LO, 2);
          ring_read(ADDR_STATUS_HI, 2);
        end
      end
    join
    ring_drain();
    idle(STATUS_WINDOW + 20);
    ring_read(ADDR_STATUS_LO);
    ring_read(ADDR_STATUS_HI);
    ring_drain();
    idle(8);
  endtask

  task automatic test_resets();
    power_up();
    flush_all();
    ring_write(ADDR_FORCE_LO, 8'h81);
    wait_settled();
    request_stream(30, 100);

    // a clk reset alone after none to three writes
    for (int writes = 0; writes < 4; writes++) begin
      for (int index = 0; index < writes; index++) ring_write(ADDR_FORCE_HI, 8'(index + writes), 0);
      wait_settled();
      idle(6);
      clk_reset(10);
      wait_ready();
      request_stream(20, 100);
      flush_all();
      request_stream(30, 100);
    end

    // writes while rst is high reach the clk side through the reload alone
    for (int writes = 1; writes < 3; writes++) begin
      idle(6);
      fork
        clk_reset(60);
        for (int index = 0; index < writes; index++) ring_write(ADDR_FORCE_LO, 8'(8'h30 + index), 0);
      join
      wait_ready();
      flush_all();
      request_stream(30, 100);
    end
    ring_write(ADDR_CONTROL, 8'h01);
    wait_settled();
    request_stream(20, 100);
    ring_write(ADDR_CONTROL, 8'h00);
    wait_settled();

    // a ring reset alone leaves ready high, drops a frame offered during it and restores the defaults
    fork
      request_stream(120, 100);
      ring_reset(12);
      begin
        repeat (3) @(negedge ring_clk);
        ring_write(ADDR_FORCE_LO, 8'hff, 6);
      end
    join
    repeat (6) @(negedge ring_clk);
    read_all();
    ring_drain();
    request_stream(30, 100);

    // both resets, the ring reset ending last
    ring_write(ADDR_FORCE_HI, 8'h0c);
    wait_settled();
    idle(6);
    fork
      clk_reset(12);
      ring_reset(16);
    join
    wait_ready();
    request_stream(40, 100);
    read_all();
    ring_drain();
    idle(8);
  endtask

  // In shift mode the scan clock drives both domains, so the registered outputs move on its rising
  // edges alone. Their values are not defined there. The ring stage must still move, since its input
  // changes on every shift whether it takes ring_in or chain data.
  realtime scan_rise_time = 0;
  bit shift_judged = 1'b0;
  int unsigned ring_moves = 0;
  int unsigned hit_moves = 0;

  always @(posedge scan_clk) scan_rise_time = $realtime;

  always @(ring_out_data or ring_out_frame) begin
    if (shift_judged) begin
      ring_moves++;
      if ($realtime != scan_rise_time) fail("ring_out moved away from a scan_clk edge in shift mode");
    end
  end

  always @(hit_cores or ready) begin
    if (shift_judged) begin
      hit_moves++;
      if ($realtime != scan_rise_time) fail("hit_cores or ready moved away from a scan_clk edge in shift mode");
    end
  end

  task automatic test_shift();
    power_up();
    send_request(random_request());
    idle(8);

    // functional clocks stop low before the mode changes
    judge_hits = 1'b0;
    ready_judged = 1'b0;
    judge_ring = 1'b0;
    @(negedge clk);
    clk_running = 1'b0;
    ring_running = 1'b0;
    #20;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #10;
    shift_judged = 1'b1;
    scan_running = 1'b1;
    for (int shift = 0; shift < 300; shift++) begin
      @(negedge scan_clk);
      scan_in = {TILE_SCAN_CHAINS/2{shift[0], ~shift[0]}};
      req_valid = shift[1];
      req_data = random_request();
      fill_valid = 1'b0;
      ring_in_frame = shift % 4 != 3;
      ring_in_data = 8'($urandom);
    end
    @(negedge scan_clk);
    scan_running = 1'b0;
    #10;
    shift_judged = 1'b0;
    if (ring_moves == 0) fail("ring_out never moved in shift mode");
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_in_frame = 1'b0;
    req_valid = 1'b0;
    #10;

    // both resets before any transfer
    rst = 1'b1;
    ring_rst = 1'b1;
    ring_rst_previous = 1'b1;
    expect_set = 1'b0;
    changes.delete();
    ring_registers = CONFIG_DEFAULT;
    rst_history = 4'b1111;
    clk_running = 1'b1;
    ring_running = 1'b1;
    power_up();
    send_request(random_request());
    read_all();
    ring_drain();
    idle(8);
  endtask

  // a hang ends the run well inside the time budget
  initial begin
    #200000;
    fail($sformatf("watchdog in test %s", test_name));
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_table();
    case (test_name)
      "requests": test_requests();
      "config": test_config();
      "resets": test_resets();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (awaiting_ready) fail("ready never rose");
    if (requests_judged == 0) fail("no request was judged");
    $display("requests %0d idle edges %0d fills %0d ring bytes %0d reads %0d status reads %0d writes %0d",
             requests_judged, idle_judged, fills_sent, ring_bytes_judged, reads_judged, status_reads, writes_seen);
    $display("ready rose %0d times, at most %0d cycles after rst fell; shift moves ring %0d clk %0d",
             ready_rises, ready_wait_max, ring_moves, hit_moves);
    $display("ring_clk %0.3f ns, clk %0.3f ns, ring_clk rises at %0d phases of clk, widest gap %0d ps",
             ring_period, clk_period, ring_phases.size(), widest_phase_gap());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
