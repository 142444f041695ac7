=============================
Masan-SC integration notes
=============================

Masan-SC is delivered as one hard block, ``stash_cache``, with the six ``cache_slice`` partitions
placed inside it. The chip places it once per cluster, between the core array to the north and the
packet I/O engines to the south. The ports, their protocols and the reset rules are specified in
Masan-SC interface; this note gives what the chip needs to place, connect, time and test the block.

Hand-off views
==============

The block ships in two revisions. The base is the design as frozen. The ECO revision adds the two
functional changes of Masan-SC interface (First functional change, in the slice, and the
``force_mru`` bit of the policy register, at the top) as edits of the base's routed layouts, so
both revisions share the outline, pins, supply grid, clock tree and every base cell's place.
``make handoff`` writes the views of both into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``base/stash_cache/stash_cache.gds``
     - the top's layout with the six slices' layout merged in
   * - ``base/stash_cache/stash_cache.v``
     - the top's final netlist, with the slices as instances of ``cache_slice``
   * - ``base/stash_cache/stash_cache_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the top's parasitics for each corner, as sign-off extracted them
   * - ``base/stash_cache/stash_cache_func.sdc``, ``_shift.sdc``
     - the constraints of the two modes
   * - ``base/cache_slice/cache_slice.gds``, ``.v``, ``_SS.spef`` to ``_FF.spef``, ``_func.sdc``,
       ``_shift.sdc``
     - the same for the slice
   * - ``base/cache_slice/cache_slice.lef``
     - the slice's abstract, used by the top
   * - ``base/cache_slice/cache_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the slice's timing views, each written in a session of its own corner
   * - ``eco/stash_cache/``, ``eco/cache_slice/``
     - the same views of the ECO revision; its top places the edited slice
   * - ``eco/scripts/``
     - the patches of both changes (RTL, testbench, and the slice's constraints) and the scripts
       that build the edits: ``eco1.tcl`` and ``eco2.tcl`` on the routed databases, and the
       scripts that find the changed cones and count the added and moved instances

The SPEF files are those of sign-off's own extraction of each corner that it times, so a chip
times the block on the parasitics that it was accepted on. The kit has one set of extraction
rules, so the three files are the same. ``make handoff`` copies them from the sign-off runs in
``build/signoff``, the tops' from their whole runs or, with ``HANDOFF_TOP_RUN=_func``, from the
function-mode runs of ``make signoff-modes``, and stops if one is missing or older than its layout.
The layout flow's extraction, which the flow's repair and reports use, is not handed over. It
reads long M6 and M7 stages 8 to 21 ps faster than sign-off (Run 18), and hold at stash port 1's
inputs at the fast corner 21 to 22 ps better (Runs 18 and 21).

The SRAMs are the kit's ``fakeram`` macros, which have no layout. The GDS holds them as empty cells
of the right size, and the chip must replace them with the real memories' layouts. Until then a
DRC run on the top's GDS flags the vias from the slices' M5 straps onto the memories' M4 supply
bars (M4.W.3) and the signal wires' ends beside them (M4.S.2), since the bars exist only in the
memories' LEF (Run 20). Their Liberty is
typical-only and is derated by 10% in every timing figure of the project, so the block's timing rests
on estimates until the real memories' views are used.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Level
     - Outline
   * - ``stash_cache``
     - 2,036.232 x 359.1 um (731,210 um2), signal routing on M1 to M7
   * - ``cache_slice``
     - 330.912 x 170.91 um, signal routing on M1 to M6

The signal pins of the top are on M4 and M5 at the die edge. Each core's port pins lie on the north
edge in one eighth of its length, core 0 at the west end. ``clk`` stands in the middle of the north
edge with ``rst_n`` beside it. The stash ports lie on the south edge at a quarter and three quarters
of the length and the fabric ports in its middle, ``scan_en`` beside them. Each slice's eight scan
chain pin pairs lie on the south edge below that slice. The ring ports and ``ring_clk`` lie on the
west edge beside the north band.

Supplies
========

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the M9 straps of the top's
grid: 1.6 um wide, VDD and VSS 2.4 um apart, a pair every 20 um along the whole strip. The chip's
bumps land on them. The grid runs down through M8 and M7 straps to the slices' M6 straps and to the
M5 and M6 straps and M1 and M2 rails of the bands.

The static IR drop is limited to 3% per rail for the block, split as 2.0% in the top and 1.0% in each
slice. The chip's own drop down to the M9 straps comes on top of the block's.

The top's share is read by ``make ir-slices``, which solves the top's grid with the M9 straps held
at the supply, the top's cells drawing their own current and each slice drawing its current at its
M6 pins, spread as the slice's cells and memories draw it. It gives the worst drop at the slices'
pins and at the top's cells, each against 2.0%, and the slice's own worst drop from the slice's
sign-off run beside them. A cell inside a slice sees the top's drop at the M6 pins nearest it plus
the slice's own drop, so the sum of the two worst figures bounds the drop at any slice cell. On the
routed top of Run 29, which Run 41 rebuilds exactly and which has M8 pairs every 10 um and M7 straps every
5.4 um over the slices, the slices' pins read 1.18% (``VDD``) and 1.14% (``VSS``), the top's cells
0.92% and 0.91%, and the sums with the slice's own 0.62% are 1.80% and 1.76%, within the block's 3%
(Run 35). Sign-off's own IR figure of the top (7.57% on ``VDD`` at Run 17) draws each slice's whole
current at the middle of the slice's M6 straps, and is not the drop that the layout has.

Clocks and port timing
======================

``clk`` (952 ps) and ``ring_clk`` (8 ns) are asynchronous to each other. Each enters at one pin and
is distributed inside the block; the chip delivers it at the pin with a sharp edge.

Every port's budget (core 430 ps, stash 475 ps, fabric 380 ps, ring 4 ns) is counted from the mean
clock arrival at the block's registers, not from the clock pin. The chip must therefore add the
block's insertion delay when it times paths to and from the ports. The delays below are those of
the base's layouts (the top of Run 41 and the slice of Run 22), read by ``make
clock-report-stash_cache`` and ``make clock-report-cache_slice``. The ECO revision keeps the tree,
and its new register hangs on an existing leaf.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean insertion delay
     - slow
     - typical
     - fast
   * - ``clk``, top registers
     - 1,009.9 ps
     - 786.7 ps
     - 660.1 ps
   * - ``ring_clk``
     - 235.0 ps
     - 185.5 ps
     - 157.0 ps
   * - ``clk`` inside a slice, from its pin
     - 386.2 ps
     - 281.5 ps
     - 222.2 ps

At the slow corner the top's register arrivals spread from 965.9 to 1,081.8 ps between the 5th and
95th percentiles, and the latest input port register of each port lies from -57.6 to +9.9 ps about
the register at the mean. Timing the block in the chip with the hand-off views needs the flat netlists and
parasitics of both levels, as ``make flat-timing`` does, or the slice's Liberty views one corner at
a time.

Resets
======

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through synchronizers inside
the block. Their minimum lengths, what each does alone, and the initialization that follows
``rst_n`` are given in Masan-SC interface, Resets. No port accepts a transfer until initialization
has ended. At power-up, ``ring_rst_n`` must be asserted before ``rst_n`` is released, with
``ring_clk`` running while it is low, because until then the ring side of the configuration
handshake can present an access from its power-up state, which the ``clk`` side then performs.

Test
====

All flops but the synchronizers' are scan flops on 52 chains, each on its own ``scan_in`` and
``scan_out`` pin (``[8k+7:8k]`` for slice k, ``[51:48]`` for the top). Chain 51 holds the
``ring_clk`` flops and is timed on that clock. In shift mode both clocks run at 100 MHz with
``scan_en`` high, and the tester drives and samples every port 2 ns from the clock edge.
``scan_en`` also enables every clock gate. The chains are ordered by location and clock leaf, so the
chip's pattern tool must read their order from the final netlist. In the base the top's chains 48
to 50 hold 11,649 flops each and chain 51 holds 102 (``make scan-shift``, Run 41).

The ECO revision
================

The ECO revision differs from the base in two rules, each specified in Masan-SC interface: a stash
line that hits a line still marked stash-unread keeps its rank (First functional change), and bit 0
of the policy register, ``force_mru``, written over the ring, holds every follower set at MRU
insertion while it is set (Replacement and set dueling). Its reset value is 0, which gives the
base's behaviour.

Both changes are edits of the routed base, so the revision has the base's outline, pins, supply
grid and clock tree, and every base cell stands where it stood. The slice gains 91 cells and 29 of
its cells change size (Run 31); the top gains 60 cells and one base buffer takes its LVT twin in
place, and the new flop hangs on an existing leaf of the ``clk`` tree and lengthens top chain 49 to
11,650 flops (Run 43). The chip integrates the
revision with the ``eco/`` views in place of the ``base/`` ones, all of them together: the ECO top's
timing and layout assume the edited slice.

State at hand-off
=================

The block is not signed off. The slice passes a whole sign-off run (Run 22), and so does the edited
slice of the ECO revision (Run 31). The top meets hold at every corner but misses setup at the slow
corner by 200.2 ps on the paths between its two steering hubs and at the fabric port, and its global
routing is over the router's capacity at the hubs' inner edges (Runs 30 and 33). Each miss, with
its figure and the run that gave it, stands in ``signoff/pending`` and in the README.
