=============================
Masan-SC integration notes
=============================

Masan-SC is delivered as one hard block, ``stash_cache``, with the six ``cache_slice`` partitions
placed inside it. The chip places it once per cluster, between the core array to the north and the
packet I/O engines to the south. The ports, their protocols and the reset rules are specified in
Masan-SC interface; this note gives what the chip needs to place, connect, time and test the block.

Hand-off views
==============

``make handoff`` writes the views of both levels from the finished layouts into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``stash_cache/stash_cache.gds``
     - the top's layout with the six slices' layout merged in
   * - ``stash_cache/stash_cache.v``
     - the top's final netlist, with the slices as instances of ``cache_slice``
   * - ``stash_cache/stash_cache.spef``
     - the top's parasitics from the layout flow's extraction
   * - ``stash_cache/stash_cache_func.sdc``, ``stash_cache_shift.sdc``
     - the constraints of the two modes
   * - ``cache_slice/cache_slice.gds``, ``.v``, ``.spef``, ``_func.sdc``, ``_shift.sdc``
     - the same for the slice
   * - ``cache_slice/cache_slice.lef``
     - the slice's abstract, used by the top
   * - ``cache_slice/cache_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the slice's timing views, each written in a session of its own corner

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

The top's share is read by ``make ir-slices``, which solves the top's grid with the M9 straps held at
the supply, the top's cells drawing their own current and each slice drawing its current at its M6
pins, spread as the slice's cells and memories draw it. It gives the worst drop at the slices' pins
and at the top's cells, each against 2.0%, and the slice's own worst drop from the slice's sign-off
run beside them. A cell inside a slice sees the top's drop at the M6 pins nearest it plus the
slice's own drop, so the sum of the two worst figures bounds the drop at any slice cell. On Run 17's
grid the slices' pins read 3.20% (``VDD``) and 3.12% (``VSS``), over the share, at the tag and
recency memories. The grid of commit 2bebed3, with M8 pairs every 10 um and M7 straps every 5.4 um
over the slices, reads 1.10% and 1.12%, and 1.72% and 1.74% with the slice's 0.62% added (Run 23,
on the rebuilt floorplan, not yet routed). Sign-off's own IR figure of the top (7.57% on ``VDD``)
draws each slice's whole current at the middle of the slice's M6 straps, and is not the drop that the
layout has.

Clocks and port timing
======================

``clk`` (952 ps) and ``ring_clk`` (8 ns) are asynchronous to each other. Each enters at one pin and
is distributed inside the block; the chip delivers it at the pin with a sharp edge.

Every port's budget (core 430 ps, stash 475 ps, fabric 380 ps, ring 4 ns) is counted from the mean
clock arrival at the block's registers, not from the clock pin. The chip must therefore add the
block's insertion delay when it times paths to and from the ports. The insertion delays below are
those of Run 17, read by ``make clock-report-stash_cache``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mean insertion delay
     - slow
     - typical
     - fast
   * - ``clk``, top registers
     - 959.2 ps
     - 743.9 ps
     - 622.2 ps
   * - ``ring_clk``
     - 255.5 ps
     - 202.8 ps
     - 172.5 ps
   * - ``clk`` inside a slice, from its pin
     - 386.0 ps
     -
     -

The figure inside a slice is that of the slice's own run (Run 5). Timing the block in the chip with
the hand-off views needs the flat netlists and parasitics of both levels, as ``make flat-timing``
does, or the slice's Liberty views one corner at a time.

Resets
======

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through synchronizers inside
the block. Their minimum lengths, what each does alone, and the initialization that follows
``rst_n`` are given in Masan-SC interface, Resets. No port accepts a transfer until initialization
has ended.

Test
====

All flops but the synchronizers' are scan flops on 52 chains, each on its own ``scan_in`` and
``scan_out`` pin (``[8k+7:8k]`` for slice k, ``[51:48]`` for the top). Chain 51 holds the
``ring_clk`` flops and is timed on that clock. In shift mode both clocks run at 100 MHz with
``scan_en`` high, and the tester drives and samples every port 2 ns from the clock edge.
``scan_en`` also enables every clock gate. The chains are ordered by location and clock leaf, so the
chip's pattern tool must read their order from the final netlist.

State at hand-off
=================

The block is not signed off. The slice passes a whole sign-off run (Run 14). The top misses setup at
the slow corner on its long paths along the strip, misses hold at the fast corner on some port
inputs, and its global routing is over the router's capacity in the middle of the north band. Each
miss, with its figure and the run that gave it, stands in ``signoff/pending`` and in the README.
