Interface specification
=======================

Inverurie-TIF takes range invalidations (requests) and summaries of the translations that the 96 cores
cache (fills), and returns for every request the set of cores that may hold a translation that the request
invalidates. The top level ``tif_top`` holds eight instances of the tile ``tif_tile``, and tile k serves
cores 12k to 12k + 11. This document specifies what is seen at the ports of both levels and in the tile
registers, and it is written to be verified from. Names in capitals, such as ``ENTRIES`` and
``TILE_SCAN_CHAINS``, are parameters of the package ``tif_pkg``.

.. _interface-conventions:

Conventions
-----------

Signals of the clk domain are described at the rising edges of ``clk``, which are numbered in order.
A transfer at edge n means that valid and ready are both high when edge n samples them. The value of a
signal at edge n is the value that edge n samples, so a register output at edge n was set by edge n - 1.
The ring is described in the same way at the rising edges of ``ring_clk``. A page is the 4 KB page number
of a 48-bit virtual address, 36 bits wide, and an interval of pages includes both of its ends.

.. _interface-clocks:

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 40

   * - Clock
     - Period
     - Mode
     - Notes
   * - ``clk``
     - 888.889 ps (1.125 GHz)
     - functional
     - requests, fills, tables and results
   * - ``ring_clk``
     - 4 ns
     - functional
     - configuration ring, asynchronous to ``clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 5 ns
     - shift
     - ``scan_clk<n>`` rises at n x 1.25 ns within the period

The clocks of the other mode are stopped and held low: ``scan_clk0`` to ``scan_clk3`` in functional
mode, ``clk`` and ``ring_clk`` in shift mode. The clock muxes are plain and-or cells with no glitch
protection, so ``test_mode`` may change only while the clocks on both sides of each mux are low. A mode
change stops the running clocks low, sets ``test_mode`` and ``scan_en``, and starts the other mode's clocks
no earlier than 5 ns after both inputs have changed.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - functional
     - 0
     - 0
     - normal operation, clock gates active
   * - shift
     - 1
     - 1
     - scan shift, every flop clocked by its scan clock

Both inputs are static within a mode. Other combinations are not used.

.. _interface-top-ports:

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the clk domain, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - reset of the ring domain, active low
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     - shift clocks, one per phase
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - mode select
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - scan
     - one bit per chain, see :ref:`interface-scan-ports`
   * - ``inv_valid``
     - in
     - 1
     - clk
     - a request is offered
   * - ``inv_ready``
     - out
     - 1
     - clk
     - registered, equal to ``fill_ready``
   * - ``inv_data``
     - in
     - 96
     - clk
     - request, see :ref:`interface-request-format`
   * - ``fill_valid``
     - in
     - 2
     - clk
     - bit i offers a fill on lane i
   * - ``fill_ready``
     - out
     - 1
     - clk
     - registered, one ready for both lanes
   * - ``fill_data``
     - in
     - 128
     - clk
     - lane 0 in [63:0], lane 1 in [127:64], see :ref:`interface-fill-format`
   * - ``target_valid``
     - out
     - 1
     - clk
     - registered, a result is present
   * - ``target_cores``
     - out
     - 96
     - clk
     - registered, bit c is core c
   * - ``target_tag``
     - out
     - 10
     - clk
     - registered, the request's tag
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - ring input
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - registered ring output

Transfers and results
---------------------

A request transfers at an edge where ``inv_valid`` and ``inv_ready`` are both high. A fill transfers on
lane i at an edge where ``fill_valid[i]`` and ``fill_ready`` are both high, and the two lanes transfer
independently of each other. Nothing is taken at any other edge, so a sender may change valid and data
freely while ready is low. Lane 0 is older than lane 1 at the same edge, and a request is older than the
fills of its own edge.

``inv_ready`` and ``fill_ready`` are register outputs with the same value at every edge. Neither depends
on a valid input of the same cycle. Ready at edge n + 1 is high if all three of these hold, and low
otherwise:

- every tile has loaded its configuration since its last clk reset (see :ref:`interface-resets`),
- the clk domain is out of reset, which it is not from edge r + 3 of a clk reset until edge s,
- no same-tile pair transferred at edge n.

At edges r + 1 and r + 2 of a clk reset, ready therefore still follows these rules as before the reset.

A same-tile pair is two fills or flushes transferred at one edge whose cores are both 95 or below and
lie in one tile (the same value of core / 12 in integer division). A lane whose core is above 95 never
forms a pair.
Outside resets the filter therefore takes one request and two fills at every edge except the edge after a
same-tile pair.

For a request transferred at edge m, ``target_valid`` is high at edge m + 9 with the request's core set
on ``target_cores`` and its tag on ``target_tag``. Every transferred request gives exactly one result
unless a clk reset drops it, and results come out in the order of the requests. At every edge without a
result ``target_valid`` is low and ``target_cores`` and ``target_tag`` are zero. The output has no ready,
so the consumer must take every result in its cycle.

.. _interface-request-format:

Request format
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - ``context_id``
     - context of the translations to invalidate, 4095 for every context
   * - [47:12]
     - ``start_page``
     - first page of the interval
   * - [83:48]
     - ``end_page``
     - last page of the interval
   * - [85:84]
     - ``granule``
     - 0 for 4 KB, 1 for 16 KB, 2 for 64 KB, 3 for every granule
   * - [95:86]
     - ``tag``
     - returned on ``target_tag``, not interpreted

.. _interface-fill-format:

Fill format
-----------

Each lane of ``fill_data`` has the layout below (``tif_pkg::fill_t``).

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [6:0]
     - ``core``
     - core 0 to 95, other values are dropped
   * - [7]
     - ``flush``
     - 1 clears every entry of the core, and the fields above bit 7 are then ignored
   * - [19:8]
     - ``context_id``
     - context of the translation, 4095 for a global translation
   * - [55:20]
     - ``base_page``
     - a page inside the region
   * - [61:56]
     - ``log2_size``
     - the region holds 2^log2_size pages
   * - [63:62]
     - ``granule``
     - page granule as in a request

.. _interface-filter-function:

Filter function
---------------

Summary tables
~~~~~~~~~~~~~~

Every core has ``ENTRIES`` entries (3 in this design, and the RTL supports 3 to 6). An entry
(``tif_pkg::entry_t``) holds a valid bit, an all-contexts flag, ``context_id`` (12 bits), ``base_page``
(36), ``log2_size`` (6, from 0 to 36) and ``granule`` (2). Its region runs from the base to the last page
base | (2^size - 1), and the base is always aligned to the size.

A clk reset leaves every entry invalid except entry 0 of every core, which becomes valid, all-contexts,
context 4095, granule 3, size 36 and base 0. That entry matches every request and covers every fill, so
every core is targeted until its next flush.

Fill normalization
~~~~~~~~~~~~~~~~~~

The top changes each fill as follows before any tile sees it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Treatment
   * - core above 95
     - The lane is dropped. No tile sees it and it takes part in no same-tile pair.
   * - ``log2_size`` above 36
     - The size is taken as 36.
   * - granule 1 with a size below 2
     - The size is raised to 2.
   * - granule 2 or 3 with a size below 4
     - The size is raised to 4.
   * - ``context_id`` 4095
     - The entry gets the all-contexts flag.
   * - flush
     - Every field but ``core`` is ignored.

The base of the region F is then the fill's base with the low size bits cleared.

Matching
~~~~~~~~

An entry matches a request when all four of these hold:

- the entry is valid,
- the contexts are equal, or the entry is all-contexts, or the request's context is 4095,
- the granules are equal, or either of them is 3,
- the request's start page is at most the entry's last page and its end page is at least the entry's base.

Bit c of ``target_cores`` is set when any entry of core c matches, when force bit c mod 12 of tile c / 12
is set, or when that tile's disable bit is set (see :ref:`interface-registers`). A request whose start page is
above its end page targets all 96 cores.

.. _interface-merge-rules:

Merge rules
~~~~~~~~~~~

A fill that is not a flush gives a region F with context c_F, all-contexts flag a_F, granule g_F,
size s_F and base b_F. The terms below compare an entry X with F.

- X has the same context as F when a_X equals a_F and, in addition, a_X is 1 or c_X equals c_F.
- X covers F when X is valid, a_X is 1 or X has the same context as F, g_X is 3 or equals g_F, and the
  region of X contains the region of F.
- The widened region W(X, F) is the smallest aligned region that contains both. Its size is the largest
  of s_X, s_F and h + 1, where h is the highest bit in which b_X and b_F differ (h + 1 counts as 0 when
  the bases are equal). Its base is b_X with the low size bits cleared.
- The extension limit L is the tile's ``EXT_LIMIT`` register, with values above 36 taken as 36.

The core's table then takes the first rule that applies. Where a rule chooses among several entries,
the one with the smallest widened size is chosen, and a tie goes to the lowest entry index.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Rule
     - Applies when
     - Result
   * - 1
     - A valid entry covers F.
     - No change.
   * - 2
     - A valid entry X has the same context as F, g_X equals g_F, and W(X, F) has a size of at most L.
     - The chosen entry among these becomes W(X, F). Its context, flag and granule stay.
   * - 3
     - An entry is invalid.
     - The lowest invalid entry takes F.
   * - 4
     - Every entry is valid.
     - The candidates are the entries with the same context as F, or every entry when there is none.
       The chosen candidate becomes W(X, F). Its all-contexts flag is set unless it had the same context
       as F, and its granule becomes 3 unless it equalled g_F. L does not apply.

``context_id`` of an entry never changes when rule 2 or 4 widens it, and it has no effect once the entry
is all-contexts. A flush makes every entry of its core invalid, entry 0's reset state included. Until
the core's next flush, every request in a fill's context and granule that overlaps the fill's region
targets the core.

Ordering
~~~~~~~~

A request sees every fill and flush transferred at an earlier edge and none transferred at its own edge
or later. Fills and flushes of one core take effect in transfer order, lane 0 before lane 1 at the same
edge. The table below gives the outcome wherever two operations meet on one page, core or tile.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A fill and a request for the same page at the same edge.
     - The request does not see the fill.
   * - A fill at edge n and a request for its page at edge n + 1.
     - The request sees the fill.
   * - A flush and a request at the same edge.
     - The request sees the core's entries as they were before the flush.
   * - Two fills to one core at consecutive edges.
     - The second is merged into the table that already holds the first.
   * - Both lanes name cores of one tile (a same-tile pair) at edge n.
     - Both fills take effect. Ready is low at edge n + 1, and a request at edge n + 2 sees both fills.
   * - Lane 0 fills core c and lane 1 flushes core c at one edge.
     - Core c is left with no valid entry.
   * - Lane 0 flushes core c and lane 1 fills core c at one edge.
     - Core c holds only the fill.
   * - A flush of core c at edge n and a fill of core c at edge n + 1.
     - The fill goes into the empty table.
   * - A fill of core c at edge n and a flush of core c at edge n + 1.
     - Core c is left with no valid entry.
   * - Two fills to cores of different tiles at one edge.
     - Both take effect, and the edge after is not blocked.
   * - A lane with core above 95 beside a valid lane.
     - The valid lane takes effect alone, and the edge after is not blocked.
   * - A ring write and a request.
     - See :ref:`interface-ring-timing`.

Malformed inputs
~~~~~~~~~~~~~~~~

Each input value has a defined outcome, and none is an error. A request whose start page is above its
end page targets every core, whatever its other fields and the tables hold. A fill whose core is above 95,
whose size is above 36 or whose size is below its granule's page is treated as given under fill
normalization, and the other fields of a flush are ignored.

.. _interface-system-contract:

System contract
---------------

The filter can only target a core for the translations that the core has reported. Every core, and the
software that manages translations, must keep the rules below. The message model among the protocol
models is written to test that each rule is needed, by removing it.

1. A core has its fill accepted at the fill port before its page walk reads the page table.
2. A core sends a flush only when its TLBs are empty and no page walk of the core is in flight.
3. Every structure that caches translations reports its entries as fills, walk caches included.
4. A global translation is reported with context 4095.
5. If the leaf that a walk returns is larger than the region the core reported, or is global, the core
   sends a corrected fill (the true size, and context 4095 for a global leaf). Once that fill is accepted
   the core repeats the walk before it caches the translation.
6. After sending a flush, a core sends no fill until that flush has been accepted.

A request with context 4095 invalidates the translations of every context. With these rules kept,
``target_cores`` contains every core that may hold a translation that the request invalidates.

The rules rest on the usual duties of cores and software, which the message model assumes rather than
checks:

- On a shootdown a core drops a walk result that it has read but not yet cached, and walks again.
- A global translation may be invalidated under any context. A change to a table descriptor is
  invalidated under context 4095 over the whole span that the descriptor maps.
- A walk that fills a walk cache reports the walk cache entry's span before it reads the descriptor, and
  the walk cache counts as a TLB for rule 2.
- A core learns that a fill or flush was accepted from the fill port's handshake.

.. _interface-ring:

Configuration ring
------------------

The ring carries 8 data bits and a frame bit on ``ring_clk``. It runs from ``ring_in_*`` through a top
register, the nodes of tiles 0 to 7 in order and a second top register to ``ring_out_*``. Every node adds
one register stage, so a frame byte at ``ring_in`` at edge p appears at ``ring_out`` at edge p + 10.
``ring_out_data`` is undefined while ``ring_out_frame`` is low.

Frame format
~~~~~~~~~~~~

A frame is three consecutive bytes with ``ring_in_frame`` high on each.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Byte
     - Content
     - Handling at a node
   * - 0
     - hop count
     - The node is addressed when it receives 0. It forwards the count less one, modulo 256.
   * - 1
     - write in bit 7, address in [6:0]
     - Forwarded unchanged.
   * - 2
     - data
     - The addressed node writes it to the address on a write. On a read it forwards the register's value
       in its place. Other nodes forward it unchanged.

Tile k is therefore addressed by hop count k, and a frame leaves the ring with its hop count less 8.
A hop count of 8 or more addresses no tile. Frames may follow back to back, and after byte 2 the next byte
with the frame bit high is byte 0 of a new frame. A frame whose frame bit falls before byte 2 writes
nothing, and every node forwards its bytes as those of a whole frame. Frames take effect in the order
they pass a node.

.. _interface-registers:

Tile registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 16 10 36

   * - Address
     - Name
     - Access
     - Bits
     - Default
     - Function
   * - 0x00
     - FORCE_LO
     - read, write
     - [7:0] force[7:0]
     - 0
     - force bit i targets local core i in every request
   * - 0x01
     - FORCE_HI
     - read, write
     - [3:0] force[11:8]
     - 0
     - as FORCE_LO
   * - 0x02
     - CONTROL
     - read, write
     - [0] disable
     - 0
     - targets all 12 cores of the tile in every request
   * - 0x03
     - EXT_LIMIT
     - read, write
     - [5:0]
     - 9
     - extension limit of merge rule 2, values above 36 act as 36
   * - 0x04
     - STATUS_LO
     - read
     - [7:0] full[7:0]
     - 0
     - bit i is set when every entry of local core i is valid
   * - 0x05
     - STATUS_HI
     - read
     - [3:0] full[11:8]
     - 0
     - as STATUS_LO

Unused bits read 0 and ignore writes. Other addresses read 0 and ignore writes, and writes to STATUS_LO
and STATUS_HI are ignored. EXT_LIMIT reads back the value written, including values above 36.

.. _interface-ring-timing:

Ring timing
~~~~~~~~~~~

In the rules below p is the ring edge at which byte 2 of a frame to tile k is at ``ring_in``. The node
of tile k acts on it at edge p + k + 1.

- A read returns the register's value at edge p + k + 1.
- A write acts on no request transferred before the time of edge p, and on every request transferred
  at least k + 4 ``ring_clk`` periods after it. A request in between may see either value of each bit.
- A write of EXT_LIMIT applies in the same way to fills. A fill transferred in between may be merged
  under either value, so its outcome is that of the merge rules under one of the two values.
- Each STATUS bit reads the full state of its core at some clk edge in the 64 ``clk`` cycles before edge
  p + k + 1. After a same-tile pair at edge n, the state at edge n + 1 may be that after lane 0 alone.
  For 64 ``clk`` cycles after a ring reset ends, STATUS may also read 0. From edge r of a clk reset until
  64 ``clk`` cycles after edge s, a STATUS bit may also read 0 or the full state of its core at some clk
  edge in the 64 ``clk`` cycles before r.

.. _interface-resets:

Resets
------

Both resets are asynchronous at the pins and synchronized inside the top. Either may be asserted alone,
or both together in any order and overlap. Each clock must run while its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 46

   * - Reset
     - Domain
     - Minimum low time
     - Clears
   * - ``rst_n``
     - clk
     - 8 ``clk`` cycles
     - requests and fills in flight, tables to the reset state, ready
   * - ``ring_rst_n``
     - ring
     - 8 ``ring_clk`` cycles
     - frames in the ring, every tile register to its default

When both resets are asserted together, as at power-up, ``rst_n`` must stay low until ``ring_rst_n``
has been low for at least 8 ``ring_clk`` cycles (32 ns). The clk side of a tile learns that its
configuration is current only from the ring side, whose toggles are undefined until the ring reset has
reached them, so a clk reset that ends earlier could let ready rise on a configuration that the ring side
has not yet reset.

The clk reset never touches the ring, and the ring reset never touches the clk domain. The outcomes below
are given relative to r, the first ``clk`` edge at which ``rst_n`` is low, and s, the first edge at which
it is high again, so s is at least r + 8. For the ring reset g and h are the corresponding ``ring_clk``
edges for ``ring_rst_n``. A testbench should change a reset away from the edges of its clock, because the
first stage of the synchronizer may resolve an edge either way.

Reset of the clk domain
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - Request transferred at edge r - 6 or earlier.
     - Its result appears normally.
   * - Request transferred at edges r - 5 to r + 2.
     - No result.
   * - Fill or flush transferred at edge r + 2 or earlier.
     - Acts normally on the requests whose results appear. After the reset the tables are in the reset
       state, whatever came before.
   * - Edges r + 3 until ready rises.
     - ``inv_ready`` and ``fill_ready`` are low, so nothing is transferred.
   * - ``target_valid``.
     - Low from edge r + 4 until the first result of a request transferred after the reset.
   * - Ready rises.
     - At an edge no later than s + 40, or no later than 10 ``ring_clk`` periods after edge h when a ring
       reset ends later. Both readies rise together and then stay high apart from the edges after
       same-tile pairs and later resets. ``ring_clk`` must run for ready to rise, because the reload
       passes through the ring side of every tile.
   * - Request at the first edge with ready high.
     - Targets every core, because entry 0 of every core is in its reset state.
   * - Fill at the first edge with ready high.
     - Covered by entry 0 (rule 1), so it changes nothing until the core's flush.
   * - Flush at the first edge with ready high.
     - Clears the core, and the core is targeted only by its later fills from then on.
   * - Tile registers and frames.
     - Unaffected. Requests after ready rises see every write acted on before edge s, and later writes as
       given under Ring timing.

Reset of the ring domain
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - Bytes at ``ring_out`` up to edge g + 3.
     - Forwarded normally, so a frame may leave the ring cut short.
   * - ``ring_out_frame``.
     - Low from edge g + 4 until the first frame accepted after the reset arrives.
   * - Tile registers.
     - A frame whose node acts on it at edge g + 3 or earlier (p + k + 1 <= g + 3) is handled normally, and
       its write is lost with the others. Every register holds its default from edge g + 5.
   * - Other frames offered before edge h + 4.
     - Dropped whole. They leave no write behind and do not appear at ``ring_out``.
   * - First frame after the reset.
     - Acted on when its byte 0 is at ``ring_in`` at edge h + 4 or later and ``ring_in_frame`` was low at
       some edge from h + 3 up to the edge before that byte. Later frames follow the normal rules.
   * - Configuration seen by requests.
     - A request transferred from the time of edge g until 10 ``ring_clk`` periods after edge h may see,
       in each bit, any value that the ring registers held in that time. Later requests see the defaults
       until the next write.
   * - ``inv_ready``, ``fill_ready`` and the tables.
     - Unaffected.

When both resets are asserted, each domain behaves as described for it alone, and ready rises only after
both have ended, within the bound given above.

Test modes
----------

In shift mode the scan clocks replace ``clk`` and ``ring_clk`` in both partitions, and the functional
ports have no defined behaviour. Tile pair n (tiles 2n and 2n + 1) shifts on ``scan_clk<n>`` and the top
on ``scan_clk0``. After shift mode both resets must be applied, at their minimum lengths, before any
transfer.

.. _interface-scan-ports:

Scan ports
~~~~~~~~~~

Bits ``[k*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]`` of ``scan_in`` and ``scan_out`` are the chains of
tile k, and the ``TOP_SCAN_CHAINS`` bits above ``8*TILE_SCAN_CHAINS`` are the top's own chains. The
chains exist only in the netlists after scan insertion. In the RTL ``scan_out`` is held low.

.. _interface-tile-ports:

Tile ports
----------

The tile is verified where it stands, inside the top. Its ports are listed here for its own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``ring_clk``, ``scan_clk``
     - in
     - 1 each
     -
     - ``scan_clk`` is ``scan_clk<n>`` of the tile's pair
   * - ``rst``
     - in
     - 1
     - clk
     - synchronous reset from the top, active high
   * - ``ring_rst``
     - in
     - 1
     - ring_clk
     - synchronous reset from the top, active high
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - as at the top
   * - ``req_valid``
     - in
     - 1
     - clk
     - a request is present
   * - ``req_data``
     - in
     - 86
     - clk
     - bits [85:0] of the request format (``tif_pkg::req_t``), without the tag
   * - ``fill_valid``
     - in
     - 1
     - clk
     - a fill or flush is present
   * - ``fill_data``
     - in
     - 61
     - clk
     - ``tif_pkg::tile_fill_t``, see below
   * - ``hit_cores``
     - out
     - 12
     - clk
     - registered, bit i is local core i, zero when no request is at the hit stage
   * - ``ready``
     - out
     - 1
     - clk
     - registered, high once the configuration has been loaded after the last ``rst``
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - from the previous node or the top
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - registered, the node's ring stage
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_SCAN_CHAINS``
     - scan
     - ``scan_out`` is held low in the RTL

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - ``core``
     - local core 0 to 11
   * - [4]
     - ``flush``
     - as at the top
   * - [16:5]
     - ``context_id``
     - as at the top, 4095 for a global translation
   * - [52:17]
     - ``base_page``
     - as at the top, the tile clears the low size bits
   * - [58:53]
     - ``log2_size``
     - already limited and raised by the top
   * - [60:59]
     - ``granule``
     - as at the top

A request on ``req_*`` at edge a gives its hits on ``hit_cores`` at edge a + 4. A fill on ``fill_*`` at
edge b is in the table for requests at edge b + 1 and later. The top sends a tile at most one fill per edge.
The tile registers ``rst`` and ``ring_rst`` once more before use, so the tile enters and leaves each reset
one edge after the top.

Port timing
-----------

The budgets below are the external share of the clock period at each port, counted from the mean clock
arrival at the port registers. Ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input
     - Output
     - Clock
   * - ``inv_*``
     - 400 ps
     - 400 ps
     - ``clk``
   * - ``fill_*``
     - 355 ps
     - 355 ps
     - ``clk``
   * - ``target_*``
     -
     - 445 ps
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 1.8 ns
     - 1.8 ns
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 2.5 ns
     - 2.5 ns
     - scan clocks
   * - tile ``req_*``, ``fill_*``, ``hit_cores``, ``ready``, ``rst``
     - 444 ps
     - 444 ps
     - ``clk``
   * - tile ``ring_rst``
     - 2 ns
     -
     - ``ring_clk``
   * - tile ``ring_*``
     - 2 ns
     - 2 ns
     - ``ring_clk``
   * - tile ``scan_in``, ``scan_out``
     - 2.5 ns
     - 2.5 ns
     - ``scan_clk``
