Run 13: wide clock trunks, and hold mended on the routed top
===========================================================

Run 12's tree of the top (same placement, same balance) was taken from global routing to GDS with
the flow of commit e3222d6:

* ``flow/stash_cache/route_limits.tcl`` gives the clock nets above the leaves (3,008 nets: spine,
  lines and the tree's upper levels) a rule of twice the width and spacing on M4 to M7 before global
  routing;
* ``flow/stash_cache/route_repair.tcl`` follows the routed repair's two rounds with up to two
  passes of hold repair as an edit of the routed design: only the cells and nets that changed are
  placed, routed and extracted again.

Choices, each judged at global routing on Run 12's tree
------------------------------------------------------

.. code-block:: text

   global-route setup (repair's own)          WNS         TNS
   Run 12 (no rule)                          -475.3 ps   -793 ns
   wide clock trunks                         -459.9 ps   -692 ns    kept
   every net over 60 um held to 1.2 x spread -509.3 ps   -777 ns    left unset
   both                                      -563.7 ps   -812 ns
   wide trunks and widened late nets (4x)    -457.0 ps   -686 ns    left unset (3 ps)

The tree builder's repair of long clock nets was also tried at the tree (the top's own tree
arguments replace the flow's defaults, which carry it); it built the same tree, so it was not kept.
The layout tool's repair of standing clock trees, run on Run 12's routed layout, changed nothing on
``clk`` (it keeps a tree that is skewed on purpose), with or without a skew bound of 30 ps.

Hold
----

Within the routed repair's rounds, hold repair stopped at the input ports' paths into the core
ingress registers: -186.9 ps after both rounds, the same ends each round. Those registers are
clocked 38 ps after the mean and the port budgets count from an early mean pin, so with 5% derates
the ports' paths need about 150 ps of delay, and their setup slack is +381 ps. A plain hold repair
on the same routed layout closed every end in 52 passes (23,517 buffers). As an edit of the routed
design:

.. code-block:: text

   after the two rounds:   setup -325.6 ps, total -376.9 ns, hold -186.9 ps
   hold pass 1:            setup -329.6 ps, total -385.0 ns, hold   -3.5 ps; 0 router violations
   hold pass 2:            setup -329.7 ps, total -383.4 ns, hold   +0.9 ps; 0 router violations

(the layout tool's own lines are in ``tools/logs/r13_route_repair.txt``)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Global route
     - 11,617 tracks over, no edge short
     - 11,600 tracks over, no edge short
   * - Routed, own extraction, after the rounds
     - -341.1 ps setup, -167.0 ps hold
     - -325.6 ps setup, -186.9 ps hold; after the hold passes -329.7 ps and +0.9 ps
   * - Flow's final report
     - WNS -341.6 ps, TNS -442.8 ns, 4,035 setup and 1,323 hold ends
     - WNS -330.7 ps, TNS -372.1 ns, 3,960 setup and 0 hold ends; no slew or load miss
   * - Router violations
     - 0
     - 0
   * - Design area (flow)
     - 375,908 um2, 52%
     - 378,302 um2, 52%

Flat timing
-----------

``make flat-timing`` on this layout (both netlists; the top's and the slice's SPEF from the flow;
587 drivers of the top without parasitics, against 5,858 in Run 8):

.. code-block:: text

   func slow    setup -330.7 ps, 5,602 ends    hold +14.4 ps     (top alone -347.4 ps; slice alone +16.7 ps)
   func fast    setup   +2.1 ps                hold -12.3 ps, 73 ends (top alone -26.8 ps, 176 ends)
   shift slow   met: setup +606.7 ps, hold +14.4 ps
   shift fast   setup +828.9 ps                hold -12.3 ps, 73 ends
   inside the flat design the slices miss setup on paths from the top by 46.5 to 147.1 ps
   (u_slice5 to u_slice2), where alone they meet it (+16.7 ps), and meet hold (+28.7 ps)

The fast corner's hold misses are the core response outputs (``core5_rsp_data``, ``core1_rsp_data``),
whose output hold counts from the mean arrival with derates on both sides; the flow's final report,
which repairs hold against its own corners, lists none.
