Protocol models
===============

Two Murphi models check the protocol of the filter before its RTL is trusted. The message model
(``model/murphi/tif_message.m``) follows the messages between cores, page walkers, the operating system,
the filter and the shootdown dispatcher, and checks that the rules of the
:ref:`interface-system-contract` leave no stale translation behind a completed shootdown. The pipeline
model (``model/murphi/tif_pipeline.m``) steps the intake, router, spine, tile and merge registers one clk
cycle at a time and checks that the three ordering mechanisms of the plan keep the ordering rules given
under :ref:`interface-filter-function`.

``make model`` runs ``make -C model/murphi``, which generates each verifier with rumur, compiles it with
``gcc -O2 -mcx16`` and runs it in ``build/model/``. Every switch of a contract clause or ordering mechanism
is a constant of the model. The Makefile runs each model as written, where no error may be found, and once
for each switch turned off, where the named property must fail. The make fails if a run that must pass
finds an error, if a run that must fail does not fail on its property, or if a run exceeds five minutes.
The models are outside CI. The whole of ``make model`` took 538 s at commit 0cc4185, on a machine shared
with a layout run, and the times below are from a run of the same models at commit 6153e51.

Message model
-------------

Contents
~~~~~~~~

The page space has two 4 KB pages. The page table is either one block leaf that maps both pages or a table
descriptor that points to two page leaves, and every leaf is global or not. The operating system thread
writes a leaf, writes the block, splits the block into a table or collapses the table into a block, and
then sends one range invalidation through the filter. It makes any number of such changes, one at a time.

Both cores run context 0. Each core has a TLB of two slots (a page leaf in the slot of its page, a block
in slot 0) and one page walker. Core 0 also has a walk cache that holds the table descriptor. A core may
evict any entry at any time. The filter keeps one table of ``ENTRIES`` entries for each core and applies
the merge rules of the :ref:`interface-merge-rules` section, with contexts 0, 1 and 4095 and an extension
limit of one (both pages). A run starts from every shape of the page table with empty TLBs and the filter
in its reset state, in which entry 0 of every core matches every request.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Message
     - Path and order
   * - fill, flush
     - core to fill port, in any order
   * - fill accepted, flush accepted
     - fill port to core, in any order
   * - shootdown
     - dispatcher to every targeted core
   * - shootdown done
     - core to dispatcher, which reports completion to the operating system when every targeted core has
       answered

The filter takes each fill, flush and request whole, one at a time. A message that its receiver does not
expect in its state (an acceptance with nothing outstanding, a second shootdown to a core, a completion
that the dispatcher is not waiting for) is an error.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Meaning
   * - no stale translation outside a shootdown
     - A TLB entry that a page-table write replaced exists only while that write's shootdown is in flight.
   * - no stale walk cache entry outside a shootdown
     - The same for the walk cache.
   * - shootdown completes (liveness)
     - From every state a state without a shootdown in flight can be reached.
   * - covers
     - A shootdown reaches a core with a walk in flight, a corrected fill is on its way, and a stale
       translation waits for its shootdown.

Decisions
~~~~~~~~~

- A translation is marked stale when the operating system writes the entry that it came from, instead of
  carrying a version number. The number of page-table changes is then unbounded and the state space stays
  finite.
- The operating system invalidates a non-global leaf under context 0 or 4095, a global leaf under any
  context, and a changed table descriptor under 4095 over both pages. A block is invalidated through either
  of its pages, because an invalidation of any page of a block removes it from a TLB.
- A core removes every TLB entry that overlaps the shootdown's range and matches its context, and clears its
  walk cache. A walk result that the core has read but not yet cached is dropped and the walk repeated. This
  is the core's own duty and is assumed, not checked.
- A core learns that its fill or flush was accepted from a message of the fill port, since only then may it
  walk (clause 1) or send a fill after a flush (clause 6).
- A walk that will fill the walk cache reports the walk cache entry's span (both pages) before it reads the
  descriptor. The walk cache counts as a TLB for the flush rule.
- The walk cache entry spans the whole page space, so every table change is invalidated over a range that
  meets any report of core 0. Clause 3 is therefore seen through the flush rule only. With the report
  removed but the walk cache still counted for the flush, the model passes.

Size and cost
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - States
     - Rules fired
     - Time
   * - ``message_entries_1``
     - 2,345,859
     - 11,294,615
     - 27 s
   * - ``message_entries_2``
     - 7,937,178
     - 38,730,662
     - 102 s

Each pass runs on four threads, and about three quarters of its time is the liveness check. The runs with a
clause removed take one to five seconds each on one thread.

Left out
~~~~~~~~

Granules, fill normalization, core numbers above 95, the force and disable bits, both resets, requests
whose start is above their end, a second operating system thread and the two fill lanes are left out. Both
cores run one context, so context 1 appears only in requests. The order of the lanes and the cycle timing
are the pipeline model's part.

Counterexamples
~~~~~~~~~~~~~~~

Each clause of the :ref:`interface-system-contract` was removed in turn (clause numbers are those of its
list), and the search (breadth first, one thread) gave the shortest trace below. Every trace starts from
the reset state, and a flush of a core there first removes its reset entry. Each ends with a request that targets no core, so the shootdown
completes at once and a stale TLB entry remains (for clause 3, a stale walk cache entry). The bench case in
the last column is the filter's share of the failure, checked at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Clause removed
     - Trace
     - Bench case
   * - 1, fill accepted before the walk reads (``message_fill_after_walk``)
     - Both cores flush. Core 0 reports the walk cache span for page 0 and walks before the fill is
       accepted, caching page 0. Leaf 0 is written and the request for page 0 finds no entry of core 0,
       whose fill is still on its way.
     - A fill accepted in the cycle before a request is seen by it. A fill accepted in the request's own
       cycle is not seen.
   * - 2, flush only with empty TLBs (``message_flush_with_tlb_entries``)
     - Core 0 walks page 0 and caches it, and core 1 flushes. Leaf 0 is written. Core 0 flushes with the
       entry still in its TLB, and the flush is accepted before the request for page 0.
     - A fill of core c for page p, then a flush of core c. A request for page p does not target c.
   * - 2, flush only with no walk in flight (``message_flush_during_walk``)
     - Core 0 has its fill for page 0 accepted and flushes while the walk is in flight, and core 1 flushes.
       The walk then caches page 0, leaf 0 is written and the request misses core 0.
     - The same sequence with the flush one cycle after the fill, and the first flush of a core removing
       its reset entry.
   * - 3, walk caches report fills (``message_walk_cache_unreported``)
     - Core 0 reports only page 0, walks and keeps the table descriptor, and core 1 flushes. The table is
       collapsed. Core 0 evicts its TLB entry and flushes, which clause 3 forbids while the walk cache holds
       an entry. The request for both pages misses core 0.
     - A fill whose size covers a walk cache span (log2 size 9, one 2 MB table descriptor) makes a request
       for any page of that span target the core.
   * - 4, global translations use context 4095 (``message_global_own_context``)
     - Both cores flush. Core 0 walks the global leaf of page 1 and reports it under context 0. The leaf is
       written and invalidated under context 1, which misses the context 0 entry.
     - A fill with context 4095 is hit by a request of any context. A fill with context 5 is missed by a
       request with context 9 and hit by a request with context 4095.
   * - 5, corrected fill for a larger leaf (``message_no_corrected_fill``)
     - Both cores flush. Core 1 reports page 0 as one page, walks, finds the block and caches it. The block
       is written and invalidated through page 1, which no entry of core 1 covers.
     - A fill of one page followed by a fill of the same base with a larger size. A request for another page
       of the larger region targets the core only after the second fill.
   * - 5, repeated walk after the corrected fill (``message_no_repeated_walk``)
     - Both cores flush. Core 0 walks page 1, finds a global leaf and sends a corrected fill with context
       4095. The leaf is written and its request (context 1) is compared before the corrected fill is
       accepted. Core 0 then caches the result of its first walk.
     - A corrected fill accepted in the same cycle as a request under another context is not seen by it,
       and is seen by a request one cycle later.
   * - 6, no fill until the flush is accepted (``message_fill_behind_flush``)
     - Core 0 flushes. Core 1 sends a flush and then a fill for page 0. The fill arrives first and is
       accepted, the late flush erases it, and the walk caches page 0. Leaf 0 is written and the request
       misses core 1.
     - A fill and a flush of one core in one pair: lane 0 fill with lane 1 flush leaves the core empty, lane
       0 flush with lane 1 fill leaves only the fill. The same two orders in consecutive cycles.

Pipeline model
--------------

Contents
~~~~~~~~

The model has two tiles with one core each and a table of one entry for every core. Each cycle the port
offers any request and fill pair that the registered ready bits allow. A fill is a flush or a fill of
page 0, lane 1 is used only with lane 0, and a request carries no data, because the order checks need
none. The registers follow the pipeline of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Request
     - Fill
   * - 1
     - intake register
     - fill register and router (in order, one fill a tile and two lanes a cycle)
   * - 2
     - spine register
     - spine fill register
   * - 3
     - tile request register
     - tile fill register, M1 reads the table or takes M2's write data for the same core
   * - 4
     - distribution register, the compare reads the table
     - M1 register, M2 merges and writes the table at the end of the cycle
   * - 5 to 9
     - fixed delay to ``target_valid``, counted as latency
     - table holds the result

Every fill and request carries its age, the number of cycles since its transfer. The ready bits are
registered. Under the contract's rule both are low in the cycle after a pair whose lanes name one tile.
The plan's earlier rules are modeled with an intake queue of two and a fill queue of four in front of the
router, and ready bits taken from the free room.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Constant
     - Values
   * - ``DRAIN_RULE``
     - ``DRAIN_BOTH`` (the contract), ``DRAIN_FILL_ONLY`` (only ``fill_ready`` low), ``DRAIN_NONE``
   * - ``REQUEST_FIRST``
     - A fill leaves the router only after every request of its own or an earlier cycle has left the
       intake. A request always waits for every older fill.
   * - ``BYPASS``
     - M1 takes M2's write data for the same core.
   * - ``SPINE_FILL_STAGES``
     - Registers on the spine fill path, 1 in the plan.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Meaning
   * - request sees every fill accepted before it
     - At the compare, no fill from an earlier cycle is still in a register ahead of the table.
   * - request sees no fill of its own cycle or later
     - No fill from the request's own or a later cycle is written before the request reads.
   * - table differs from the fills in acceptance order (error)
     - At every M2 write with no younger fill of that core in flight, the core's entries equal a reference
       table that applies the fills in transfer order, lane 0 first.
   * - latency within the limit
     - ``target_valid`` rises at most 10 cycles after the transfer.
   * - at most one leftover fill
     - The router holds at most one fill from an earlier cycle.
   * - requests never wait under the drain rule
     - Under ``DRAIN_BOTH`` every request leaves the intake in the cycle after its transfer.
   * - ports stall only in the drain cycle
     - Under ``DRAIN_BOTH`` a ready bit is low only in the cycle after a same-tile pair.
   * - covers
     - Fill to fill and flush to fill through the bypass, and a held fill beside a request and a flush
       accepted together in the first cycle after the drain cycle.

Every register after the router and the intake advances in every cycle. With the waits bounded as above,
every transfer completes and neither port stalls for two cycles, which is the model's check of deadlock
freedom. A rumur liveness property does the same at a cost beyond the five-minute budget.

Size and cost
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - States
     - Rules fired
     - Time
   * - ``pipeline``
     - 2,120,976
     - 59,865,408
     - 180 s

The runs with a switch changed search on one thread. Except for ``pipeline_no_bypass``, they offer
flushes only (``ONLY_FLUSHES``), because their properties depend on ages and not on table data.

Left out
~~~~~~~~

There is one page, so a fill is either covered already (merge rule 1) or takes the free entry (rule 3),
and one entry a core holds every outcome. Merge rules 2 and 4, contexts and granules are the message
model's part. With one core a tile, M1's same-core test cannot be told from a same-tile test. The tag
delay line, the collector, the resets and the configuration ring are left out. With two pages and two
entries a core (``PAGES`` 2, ``ENTRIES`` 2) the search had reached 14.8 million states after five minutes
without finishing.

Counterexamples
~~~~~~~~~~~~~~~

Cycle n below is the n-th cycle of the trace, and every fill in it is for core 1.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Change and failure
     - Trace
     - Bench case
   * - ``DRAIN_FILL_ONLY`` (``pipeline_fill_ready_only``), at most one leftover fill
     - Cycle 1: a pair. Cycle 2: a request, which then waits a cycle behind the held lane 1. Cycle 3: a
       request and a second pair, whose fills wait behind the second request. Cycle 4: two fills are left
       over.
     - A same-tile pair in cycle t. ``inv_ready`` and ``fill_ready`` are both low at t + 1 and both high at
       t + 2.
   * - ``DRAIN_FILL_ONLY`` with the leftover check off (``pipeline_fill_ready_only_latency``), latency within
       the limit
     - Pairs in cycles 1 and 4, a single fill in cycle 3, requests in cycles 2, 3 and 5. The requests of
       cycles 2 and 3 take 10 cycles. The request of cycle 5 waits behind both fills of cycle 4 and takes
       at least 11.
     - Continuous requests with a same-tile pair at every opportunity for 200 cycles. Every request reaches
       ``target_valid`` exactly 9 cycles after its transfer with the right cores.
   * - ``DRAIN_FILL_ONLY`` and ``REQUEST_FIRST`` false (``pipeline_fills_pass_held_request``), request sees
       no fill of its own cycle or later
     - Cycle 1: a pair. Cycle 2: a request, held. Cycle 3: a request and a flush. The flush leaves the
       router ahead of the second request, which waits behind the first, and is written before that request
       reads the table.
     - A same-tile pair in cycle t, then at t + 2 a request and a flush of a core that the request hits. The
       request still targets that core and sees the leftover fill.
   * - ``DRAIN_NONE`` (``pipeline_no_drain``), at most one leftover fill
     - Pairs in cycles 1 and 2. Two fills are left over in cycle 3.
     - Bursts of ten same-tile pairs followed by rated two-lane traffic. ``fill_ready`` is never low two
       cycles running, latency stays 9 and the throughput figures are unchanged.
   * - ``BYPASS`` false (``pipeline_no_bypass``), table differs from the fills in acceptance order
     - Cycle 1: a flush. Cycle 2: a fill. M1 reads the table before the flush is written, so the fill finds
       the reset entry, changes nothing and writes the reset entry back over the flush.
     - A flush of core c and a fill of core c in consecutive cycles, then a request that only the fill
       matches. Two fills of core c for different pages in consecutive cycles, then a request for each page.
       Two fills for different cores of one tile in consecutive cycles.
   * - ``SPINE_FILL_STAGES`` 2 (``pipeline_extra_fill_stage``), request sees every fill accepted before it
     - Cycle 1: a flush. Cycle 2: a request, which reads the table before the flush is written.
     - A fill in cycle t and a request in cycle t + 1 for its page. The request targets the core.
