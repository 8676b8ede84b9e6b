`timescale 1ns / 1ps

package tif_tb_pkg;

  import tif_pkg::*;

  // fixed timing of the ports
  localparam int LATENCY = 9;
  localparam int RING_LATENCY = TILES + 2;

  // a reset pin passes two synchronizer flops and the west-end register, so the top's registers take the
  // reset at the fourth edge after the pin falls and leave it at the third edge after the pin rises
  localparam int RESET_REACH = 4;
  localparam int RELEASE_REACH = 3;

  // Counted from edge r, the first clk edge that samples rst_n low. The intake and the fill router
  // are held in reset from edge r + 3, so ready must already be low there.
  localparam int READY_REACH = 3;

  // tile register map
  localparam logic [6:0] ADDR_FORCE_LO = 7'h00;
  localparam logic [6:0] ADDR_FORCE_HI = 7'h01;
  localparam logic [6:0] ADDR_CONTROL = 7'h02;
  localparam logic [6:0] ADDR_EXT_LIMIT = 7'h03;
  localparam logic [6:0] ADDR_STATUS_LO = 7'h04;
  localparam logic [6:0] ADDR_STATUS_HI = 7'h05;
  localparam int EXT_LIMIT_DEFAULT = 9;

  // merge outcomes, also used as counter indices
  localparam int RULE_COVERED = 1;
  localparam int RULE_WIDEN = 2;
  localparam int RULE_INSERT = 3;
  localparam int RULE_REPLACE = 4;
  localparam int EVENT_WIDEN_TIE = 5;
  localparam int EVENT_REPLACE_SAME = 6;
  localparam int EVENT_REPLACE_ANY = 7;
  localparam int EVENT_REPLACE_TIE = 8;
  localparam int EVENT_FLUSH = 9;
  localparam int EVENT_DROPPED = 10;
  localparam int EVENT_SIZE_CLAMP = 11;
  localparam int EVENT_GRANULE_RAISE = 12;
  localparam int EVENT_GLOBAL = 13;
  localparam int EVENT_COUNT = 14;

  typedef logic [CORES-1:0] core_set_t;
  typedef entry_t [ENTRIES-1:0] core_table_t;
  typedef logic [CORES_PER_TILE-1:0] tile_set_t;

  function automatic logic [PAGE_BITS-1:0] size_mask(int unsigned size);
    logic [63:0] mask;
    mask = (64'd1 << size) - 64'd1;
    return mask[PAGE_BITS-1:0];
  endfunction

  function automatic logic [PAGE_BITS-1:0] region_last(entry_t e);
    return e.base_page | size_mask(e.log2_size);
  endfunction

  function automatic int unsigned tile_of(logic [6:0] core);
    return core / CORES_PER_TILE;
  endfunction

  function automatic entry_t reset_entry();
    entry_t e;
    e.valid = 1'b1;
    e.all_contexts = 1'b1;
    e.context_id = ALL_CONTEXTS;
    e.base_page = '0;
    e.log2_size = SIZE_BITS'(MAX_SIZE);
    e.granule = 2'd3;
    return e;
  endfunction

  function automatic entry_t empty_entry();
    entry_t e;
    e = '0;
    return e;
  endfunction

  // size clamp, granule raise, alignment and the global context
  function automatic entry_t normalize(fill_t f);
    entry_t e;
    int unsigned size;
    size = f.log2_size;
    if (size > MAX_SIZE) size = MAX_SIZE;
    if (f.granule == 2'd1 && size < 2) size = 2;
    if (f.granule >= 2'd2 && size < 4) size = 4;
    e.valid = 1'b1;
    e.all_contexts = (f.context_id == ALL_CONTEXTS);
    e.context_id = f.context_id;
    e.log2_size = SIZE_BITS'(size);
    e.base_page = f.base_page & ~size_mask(size);
    e.granule = f.granule;
    return e;
  endfunction

  function automatic bit same_context(entry_t a, entry_t b);
    return (a.all_contexts == b.all_contexts) && (a.all_contexts || a.context_id == b.context_id);
  endfunction

  function automatic bit covers(entry_t e, entry_t f);
    if (!e.valid) return 1'b0;
    if (!(e.all_contexts || same_context(e, f))) return 1'b0;
    if (!(e.granule == 2'd3 || e.granule == f.granule)) return 1'b0;
    return (e.base_page <= f.base_page) && (region_last(f) <= region_last(e));
  endfunction

  // smallest aligned region holding both, keeping the other fields of a
  function automatic entry_t widen(entry_t a, entry_t b);
    entry_t w;
    logic [PAGE_BITS-1:0] diff;
    int unsigned size;
    w = a;
    diff = a.base_page ^ b.base_page;
    size = (a.log2_size > b.log2_size) ? a.log2_size : b.log2_size;
    for (int position = PAGE_BITS - 1; position >= 0; position--) begin
      if (diff[position]) begin
        if (position + 1 > size) size = position + 1;
        break;
      end
    end
    w.log2_size = SIZE_BITS'(size);
    w.base_page = a.base_page & ~size_mask(size);
    return w;
  endfunction

  function automatic bit entry_matches(entry_t e, req_t r);
    if (!e.valid) return 1'b0;
    if (!(e.all_contexts || e.context_id == r.context_id || r.context_id == ALL_CONTEXTS)) return 1'b0;
    if (!(e.granule == r.granule || e.granule == 2'd3 || r.granule == 2'd3)) return 1'b0;
    return (r.start_page <= region_last(e)) && (r.end_page >= e.base_page);
  endfunction

  function automatic req_t request_of(inv_t inv);
    req_t r;
    r.granule = inv.granule;
    r.end_page = inv.end_page;
    r.start_page = inv.start_page;
    r.context_id = inv.context_id;
    return r;
  endfunction

  function automatic bit core_hit(core_table_t entries, req_t r);
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_matches(entries[index], r)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit core_full(core_table_t entries);
    for (int index = 0; index < ENTRIES; index++) begin
      if (!entries[index].valid) return 1'b0;
    end
    return 1'b1;
  endfunction

  // merge of one normalized fill into one core, with the outcome flags in events
  function automatic core_table_t merge(core_table_t entries, entry_t f, int unsigned ext_limit,
                                        inout bit [EVENT_COUNT-1:0] events);
    core_table_t result;
    int unsigned limit;
    int chosen;
    int unsigned best_size;
    bit any_same;
    entry_t grown;

    result = entries;
    limit = (ext_limit > MAX_SIZE) ? MAX_SIZE : ext_limit;

    // rule 1
    for (int index = 0; index < ENTRIES; index++) begin
      if (covers(entries[index], f)) begin
        events[RULE_COVERED] = 1'b1;
        return result;
      end
    end

    // rule 2
    chosen = -1;
    best_size = 0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entries[index].valid && same_context(entries[index], f) && entries[index].granule == f.granule) begin
        grown = widen(entries[index], f);
        if (grown.log2_size <= limit) begin
          if (chosen < 0 || grown.log2_size < best_size) begin
            chosen = index;
            best_size = grown.log2_size;
          end else if (grown.log2_size == best_size) begin
            events[EVENT_WIDEN_TIE] = 1'b1;
          end
        end
      end
    end
    if (chosen >= 0) begin
      result[chosen] = widen(entries[chosen], f);
      events[RULE_WIDEN] = 1'b1;
      return result;
    end

    // rule 3
    for (int index = 0; index < ENTRIES; index++) begin
      if (!entries[index].valid) begin
        result[index] = f;
        events[RULE_INSERT] = 1'b1;
        return result;
      end
    end

    // rule 4
    any_same = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (same_context(entries[index], f)) any_same = 1'b1;
    end
    chosen = -1;
    best_size = 0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (!any_same || same_context(entries[index], f)) begin
        grown = widen(entries[index], f);
        if (chosen < 0 || grown.log2_size < best_size) begin
          chosen = index;
          best_size = grown.log2_size;
        end else if (grown.log2_size == best_size) begin
          events[EVENT_REPLACE_TIE] = 1'b1;
        end
      end
    end
    grown = widen(entries[chosen], f);
    if (!same_context(entries[chosen], f)) grown.all_contexts = 1'b1;
    if (entries[chosen].granule != f.granule) grown.granule = 2'd3;
    result[chosen] = grown;
    events[RULE_REPLACE] = 1'b1;
    events[any_same ? EVENT_REPLACE_SAME : EVENT_REPLACE_ANY] = 1'b1;
    return result;
  endfunction

  function automatic string rule_name(int index);
    case (index)
      RULE_COVERED: return "rule 1 covered";
      RULE_WIDEN: return "rule 2 widen";
      RULE_INSERT: return "rule 3 insert";
      RULE_REPLACE: return "rule 4 replace";
      EVENT_WIDEN_TIE: return "rule 2 tie";
      EVENT_REPLACE_SAME: return "rule 4 same context";
      EVENT_REPLACE_ANY: return "rule 4 any context";
      EVENT_REPLACE_TIE: return "rule 4 tie";
      EVENT_FLUSH: return "flush";
      EVENT_DROPPED: return "core above 95";
      EVENT_SIZE_CLAMP: return "size above 36";
      EVENT_GRANULE_RAISE: return "granule raise";
      EVENT_GLOBAL: return "global fill";
      default: return "unused";
    endcase
  endfunction

  // readable register value of one node, with status from the caller
  function automatic logic [7:0] register_read(logic [6:0] address, tile_set_t force_bits, bit disable_bit,
                                               logic [5:0] ext_limit, tile_set_t status);
    case (address)
      ADDR_FORCE_LO: return force_bits[7:0];
      ADDR_FORCE_HI: return {4'd0, force_bits[11:8]};
      ADDR_CONTROL: return {7'd0, disable_bit};
      ADDR_EXT_LIMIT: return {2'd0, ext_limit};
      ADDR_STATUS_LO: return status[7:0];
      ADDR_STATUS_HI: return {4'd0, status[11:8]};
      default: return 8'd0;
    endcase
  endfunction

  typedef struct {
    bit req_valid;
    inv_t req;
    bit [1:0] fill_valid;
    fill_t lane0;
    fill_t lane1;
    bit once;
    core_set_t hand_mask;
    core_set_t hand_value;
  } stimulus_t;

  typedef struct {
    bit frame;
    logic [7:0] data;
    bit judge;
  } ring_byte_t;

  function automatic stimulus_t idle_stimulus();
    stimulus_t s;
    s.req_valid = 1'b0;
    s.req = '0;
    s.fill_valid = 2'b00;
    s.lane0 = '0;
    s.lane1 = '0;
    s.once = 1'b0;
    s.hand_mask = '0;
    s.hand_value = '0;
    return s;
  endfunction

  function automatic core_set_t core_bit(int core);
    core_set_t bits;
    bits = '0;
    bits[core] = 1'b1;
    return bits;
  endfunction

  // tables and registers as the rules leave them, clk side and ring side kept apart
  class reference_model;
    core_table_t entries [CORES];
    tile_set_t force_bits [TILES];
    bit disable_bits [TILES];
    int unsigned ext_limit [TILES];
    tile_set_t force_alternative [TILES];
    bit disable_alternative [TILES];
    tile_set_t ring_force [TILES];
    bit ring_disable [TILES];
    logic [5:0] ring_ext_limit [TILES];
    int unsigned event_count [EVENT_COUNT];

    function new();
      for (int index = 0; index < EVENT_COUNT; index++) event_count[index] = 0;
      ring_defaults();
      load_config();
      reset_tables();
      clear_alternative();
    endfunction

    function void reset_tables();
      for (int core = 0; core < CORES; core++) begin
        for (int index = 0; index < ENTRIES; index++) entries[core][index] = empty_entry();
        entries[core][0] = reset_entry();
      end
    endfunction

    function void ring_defaults();
      for (int tile = 0; tile < TILES; tile++) begin
        ring_force[tile] = '0;
        ring_disable[tile] = 1'b0;
        ring_ext_limit[tile] = 6'(EXT_LIMIT_DEFAULT);
      end
    endfunction

    function void load_tile(int tile);
      force_bits[tile] = ring_force[tile];
      disable_bits[tile] = ring_disable[tile];
      ext_limit[tile] = ring_ext_limit[tile];
    endfunction

    function void load_config();
      for (int tile = 0; tile < TILES; tile++) load_tile(tile);
    endfunction

    function void clear_alternative();
      for (int tile = 0; tile < TILES; tile++) begin
        force_alternative[tile] = '0;
        disable_alternative[tile] = 1'b0;
      end
    endfunction

    function core_set_t table_hits(inv_t inv);
      core_set_t hits;
      req_t request;
      request = request_of(inv);
      if (request.start_page > request.end_page) return '1;
      for (int core = 0; core < CORES; core++) hits[core] = core_hit(entries[core], request);
      return hits;
    endfunction

    function core_set_t config_hits(bit alternative);
      core_set_t hits;
      for (int tile = 0; tile < TILES; tile++) begin
        if (alternative) begin
          hits[tile*CORES_PER_TILE +: CORES_PER_TILE] = disable_alternative[tile] ? '1 : force_alternative[tile];
        end else begin
          hits[tile*CORES_PER_TILE +: CORES_PER_TILE] = disable_bits[tile] ? '1 : force_bits[tile];
        end
      end
      return hits;
    endfunction

    function core_set_t lookup(inv_t inv, bit alternative);
      return table_hits(inv) | config_hits(alternative);
    endfunction

    function void fill(fill_t f);
      bit [EVENT_COUNT-1:0] events;
      entry_t entry;
      int unsigned core;
      events = '0;
      core = f.core;
      if (core >= CORES) begin
        events[EVENT_DROPPED] = 1'b1;
      end else begin
        if (f.flush) begin
          for (int index = 0; index < ENTRIES; index++) entries[core][index] = empty_entry();
          events[EVENT_FLUSH] = 1'b1;
        end else begin
          entry = normalize(f);
          if (f.log2_size > MAX_SIZE) events[EVENT_SIZE_CLAMP] = 1'b1;
          if (entry.log2_size > f.log2_size) events[EVENT_GRANULE_RAISE] = 1'b1;
          if (entry.all_contexts) events[EVENT_GLOBAL] = 1'b1;
          entries[core] = merge(entries[core], entry, ext_limit[core / CORES_PER_TILE], events);
        end
      end
      for (int index = 0; index < EVENT_COUNT; index++) begin
        if (events[index]) event_count[index]++;
      end
    endfunction

    function tile_set_t status(int tile);
      tile_set_t full;
      for (int local_core = 0; local_core < CORES_PER_TILE; local_core++) begin
        full[local_core] = core_full(entries[tile * CORES_PER_TILE + local_core]);
      end
      return full;
    endfunction

    function void ring_write(int tile, logic [6:0] address, logic [7:0] data);
      case (address)
        ADDR_FORCE_LO: ring_force[tile][7:0] = data;
        ADDR_FORCE_HI: ring_force[tile][11:8] = data[3:0];
        ADDR_CONTROL: ring_disable[tile] = data[0];
        ADDR_EXT_LIMIT: ring_ext_limit[tile] = data[5:0];
        default: ;
      endcase
    endfunction

    function logic [7:0] ring_read(int tile, logic [6:0] address);
      return register_read(address, ring_force[tile], ring_disable[tile], ring_ext_limit[tile], status(tile));
    endfunction
  endclass

  // random traffic from small pools, so that hits and widening are common
  class random_source;
    logic [63:0] state;
    int unsigned request_percent;
    int unsigned fill_percent;
    int unsigned flush_percent;
    int unsigned tile0_percent;
    int unsigned pair_percent;

    function new(int unsigned seed, string name);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
      for (int index = 0; index < name.len(); index++) state = state ^ (64'(name[index]) << (index % 56));
      if (state == '0) state = 64'h1;
      for (int index = 0; index < 4; index++) void'(word());
      request_percent = 70;
      fill_percent = 60;
      flush_percent = 4;
      tile0_percent = 35;
      pair_percent = 10;
    endfunction

    function logic [31:0] word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      return word() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [PAGE_BITS-1:0] page();
      case (below(20))
        0: return 36'hf_ffff_ff00 + PAGE_BITS'(below(256));
        1: return PAGE_BITS'(below(64));
        default: return 36'h0_0004_0000 + PAGE_BITS'(below(2048));
      endcase
    endfunction

    function logic [CONTEXT_BITS-1:0] pick_context(bit for_request);
      case (below(for_request ? 7 : 6))
        0: return 12'd1;
        1: return 12'd2;
        2: return 12'd3;
        3: return 12'd5;
        4: return chance(50) ? ALL_CONTEXTS : 12'd1;
        5: return chance(50) ? 12'd2 : 12'd3;
        default: return 12'd6;
      endcase
    endfunction

    function inv_t request();
      inv_t r;
      logic [PAGE_BITS-1:0] start;
      logic [PAGE_BITS-1:0] span;
      logic [31:0] bits;
      bits = word();
      r.tag = bits[TAG_BITS-1:0];
      r.context_id = pick_context(1'b1);
      r.granule = bits[17:16];
      start = page();
      case (below(100)) inside
        [0:69]: span = PAGE_BITS'(below(4));
        [70:91]: span = PAGE_BITS'(below(128));
        [92:96]: span = PAGE_BITS'(below(1 << 16));
        default: span = '1;
      endcase
      r.start_page = start;
      if (span == '1) begin
        r.end_page = start - PAGE_BITS'(1 + below(8));
      end else begin
        r.end_page = start + span;
        if (r.end_page < start) r.end_page = '1;
      end
      return r;
    endfunction

    function logic [6:0] core();
      if (chance(3)) return 7'(CORES + below(128 - CORES));
      if (chance(tile0_percent)) return 7'(below(CORES_PER_TILE));
      return 7'(below(CORES));
    endfunction

    function logic [6:0] core_in_tile(int tile);
      return 7'(tile * CORES_PER_TILE + below(CORES_PER_TILE));
    endfunction

    function fill_t fill(logic [6:0] core_number);
      fill_t f;
      logic [31:0] bits;
      bits = word();
      f.core = core_number;
      f.flush = chance(flush_percent);
      f.context_id = pick_context(1'b0);
      f.granule = (bits[3:0] < 8) ? 2'd0 : bits[5:4];
      case (below(100)) inside
        [0:69]: f.log2_size = 6'(below(4));
        [70:89]: f.log2_size = 6'(4 + below(6));
        [90:96]: f.log2_size = 6'(10 + below(11));
        default: f.log2_size = 6'(36 + below(28));
      endcase
      f.base_page = page();
      return f;
    endfunction

    function stimulus_t stimulus();
      stimulus_t s;
      logic [6:0] first_core;
      s = idle_stimulus();
      s.req_valid = chance(request_percent);
      s.req = request();
      s.fill_valid[0] = chance(fill_percent);
      s.fill_valid[1] = chance(fill_percent);
      first_core = core();
      s.lane0 = fill(first_core);
      if (chance(pair_percent) && first_core < CORES) s.lane1 = fill(core_in_tile(first_core / CORES_PER_TILE));
      else s.lane1 = fill(core());
      return s;
    endfunction

    function fill_t virus_fill(int tile);
      fill_t f;
      logic [31:0] bits;
      bits = word();
      f.core = core_in_tile(tile);
      f.flush = 1'b0;
      f.context_id = CONTEXT_BITS'(1 + below(8));
      f.granule = bits[1:0];
      f.log2_size = 6'(bits[5:4]);
      f.base_page = 36'h0_0100_0000 + PAGE_BITS'(below(1 << 16));
      return f;
    endfunction

    // the two lanes go to different tiles so that no cycle drains
    function stimulus_t virus_stimulus();
      stimulus_t s;
      int first_tile;
      int second_tile;
      logic [31:0] bits;
      s = idle_stimulus();
      bits = word();
      s.req_valid = 1'b1;
      s.req.tag = bits[TAG_BITS-1:0];
      s.req.context_id = chance(10) ? ALL_CONTEXTS : CONTEXT_BITS'(1 + below(8));
      s.req.granule = bits[13:12];
      s.req.start_page = 36'h0_0100_0000 + PAGE_BITS'(below(1 << 16));
      s.req.end_page = s.req.start_page + PAGE_BITS'(chance(80) ? below(8) : below(1024));
      first_tile = below(TILES);
      second_tile = (first_tile + 1 + below(TILES - 1)) % TILES;
      s.fill_valid = 2'b11;
      s.lane0 = virus_fill(first_tile);
      s.lane1 = virus_fill(second_tile);
      return s;
    endfunction
  endclass

  // cycles to offer, one item a cycle, each held until its parts are accepted unless marked once
  class stimulus_script;
    stimulus_t items [$];
    logic [TAG_BITS-1:0] next_tag;
    random_source source;

    function new(random_source random);
      source = random;
      next_tag = '0;
    endfunction

    function inv_t make_request(logic [CONTEXT_BITS-1:0] context_id, logic [1:0] granule,
                                logic [PAGE_BITS-1:0] start_page, logic [PAGE_BITS-1:0] end_page);
      inv_t r;
      r.tag = next_tag;
      next_tag = next_tag + 1'b1;
      r.context_id = context_id;
      r.granule = granule;
      r.start_page = start_page;
      r.end_page = end_page;
      return r;
    endfunction

    function fill_t make_fill(int core, logic [CONTEXT_BITS-1:0] context_id, logic [1:0] granule,
                              int unsigned log2_size, logic [PAGE_BITS-1:0] base_page);
      fill_t f;
      f.core = 7'(core);
      f.flush = 1'b0;
      f.context_id = context_id;
      f.granule = granule;
      f.log2_size = 6'(log2_size);
      f.base_page = base_page;
      return f;
    endfunction

    // the other fields of a flush carry random values, which the filter must ignore
    function fill_t make_flush(int core);
      fill_t f;
      f = source.fill(7'(core));
      f.flush = 1'b1;
      return f;
    endfunction

    function void push(stimulus_t s);
      items.push_back(s);
    endfunction

    function void request(inv_t r);
      stimulus_t s;
      s = idle_stimulus();
      s.req_valid = 1'b1;
      s.req = r;
      items.push_back(s);
    endfunction

    function void expect_request(inv_t r, core_set_t mask, core_set_t value);
      stimulus_t s;
      s = idle_stimulus();
      s.req_valid = 1'b1;
      s.req = r;
      s.hand_mask = mask;
      s.hand_value = value;
      items.push_back(s);
    endfunction

    // one page of one context, with the core targeted or not
    function void expect_core(int core, logic [CONTEXT_BITS-1:0] context_id, logic [1:0] granule,
                              logic [PAGE_BITS-1:0] page, bit hit);
      expect_request(make_request(context_id, granule, page, page), core_bit(core), hit ? core_bit(core) : '0);
    endfunction

    function void fill(fill_t f);
      stimulus_t s;
      s = idle_stimulus();
      s.fill_valid = 2'b01;
      s.lane0 = f;
      items.push_back(s);
    endfunction

    function void pair(fill_t first, fill_t second);
      stimulus_t s;
      s = idle_stimulus();
      s.fill_valid = 2'b11;
      s.lane0 = first;
      s.lane1 = second;
      items.push_back(s);
    endfunction

    // a new request and fills for two different tiles, offered at one edge only
    function stimulus_t full_load();
      stimulus_t s;
      int first_tile;
      int second_tile;
      s = idle_stimulus();
      s.once = 1'b1;
      s.req_valid = 1'b1;
      s.req = source.request();
      s.req.tag = next_tag;
      next_tag = next_tag + 1'b1;
      first_tile = source.below(TILES);
      second_tile = (first_tile + 1 + source.below(TILES - 1)) % TILES;
      s.fill_valid = 2'b11;
      s.lane0 = source.fill(source.core_in_tile(first_tile));
      s.lane1 = source.fill(source.core_in_tile(second_tile));
      return s;
    endfunction

    function void idle(int unsigned count);
      repeat (count) items.push_back(idle_stimulus());
    endfunction

    function void flush_all();
      for (int core = 0; core < CORES / 2; core++) pair(make_flush(core), make_flush(core + CORES / 2));
    endfunction

    function void flush_tile(int tile);
      for (int local_core = 0; local_core < CORES_PER_TILE; local_core++) fill(make_flush(tile * CORES_PER_TILE + local_core));
    endfunction

    // requests on the edges of every entry that the model holds for one core
    function void probe_core(reference_model model, int core);
      entry_t e;
      logic [PAGE_BITS-1:0] pages [4];
      logic [CONTEXT_BITS-1:0] context_id;
      for (int index = 0; index < ENTRIES; index++) begin
        e = model.entries[core][index];
        if (e.valid) begin
          pages[0] = e.base_page - 1;
          pages[1] = e.base_page;
          pages[2] = region_last(e);
          pages[3] = region_last(e) + 1;
          context_id = e.all_contexts ? 12'd3 : e.context_id;
          for (int which = 0; which < 4; which++) begin
            request(make_request(context_id, e.granule, pages[which], pages[which]));
            request(make_request(context_id + 12'd1, e.granule, pages[which], pages[which]));
            request(make_request(context_id, e.granule + 2'd1, pages[which], pages[which]));
          end
        end
      end
    endfunction
  endclass

  class ring_script;
    ring_byte_t bytes [$];

    function void raw(bit frame, logic [7:0] data);
      ring_byte_t b;
      b.frame = frame;
      b.data = data;
      b.judge = frame;
      bytes.push_back(b);
    endfunction

    function void frame(logic [7:0] hop, bit write, logic [6:0] address, logic [7:0] data);
      raw(1'b1, hop);
      raw(1'b1, {write, address});
      raw(1'b1, data);
    endfunction

    function void gap(int unsigned count);
      repeat (count) raw(1'b0, 8'd0);
    endfunction

    function void read_all(int tile);
      for (int address = 0; address < 6; address++) frame(8'(tile), 1'b0, 7'(address), 8'h5a);
      gap(1);
    endfunction
  endclass

endpackage
