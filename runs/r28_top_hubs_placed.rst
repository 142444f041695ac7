Run 28: the top's steering rebuilt around two hubs, placed and routed
=====================================================================

Run 28 is the first layout of the top's rebuilt steering (Masan-SC plan, Top units; design review
rows T1 and V1 to V19). Relays, core lanes, the bank arbitration, the response arbiters, the
captures and the port merges stand at two hubs, at x = 650 and 1,386 um, and the bank request stages
and response grants above each bank. The slice is that of Run 14. Six placements were made on the
way, each judged at the placement report (slow corner, placement parasitics), and each change below
answers the worst paths of the placement before it.

The synthesized top holds 106,067 cells, 35,103 of them registers, against 87,603 and 30,289 before
and the size bar of 109,500 (1.5 times the locked 73,000). The testbench passes all 16 items of
sign-off's bench check on the final RTL (``signoff run signoff/stash_cache.toml --only
lock,design,bench``): ``beats_per_kcycle`` 10,000 and ``hit_latency_cycles`` 12.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Try
     - Change
     - Setup WNS
     - TNS
     - Failing ends
   * - Run 17
     - lanes and response arbiters at mid-strip (the layout of record before)
     - -136.8 ps
     - -71.8 ns
     - 1,779
   * - a
     - hubs as planned, fill stages at the south hubs
     - -147.7 ps
     - -4.7 ns
     - 211
   * - b
     - a fill stage below each slice, and the long wires' segments held as planned through the
       placement repair
     - -328.7 ps
     - -91.9 ns
     - 1,211
   * - c
     - both of b undone; the stash ingress regions widened to 420 um
     - -289.2 ps
     - -36.7 ns
     - 1,333
   * - d
     - stash ingress regions back to 180 um
     - -109.0 ps
     - -12.0 ns
     - 698
   * - e
     - hash at the core's port; merge count a cycle ahead; ``rsp_send`` from one flop
     - -89.4 ps
     - -2.4 ns
     - 122
   * - f
     - hash split across the port's cycle and the next
     - -33.1 ps
     - -0.16 ns
     - 16

Try f meets the plan's bar for placed setup, within 5% of the period (-47.6 ps). Hold at placement
reads +17.4 ps, utilization 51.2% and SLVT 2.5% of the cells.

Causes and fixes
----------------

The first placement missed on the fill bus to slice 0 (-147.7 ps), on the port merges' stop
(-85.7 ps) and on the core relays (-55.4 ps). The fill stage at the hub stood 480 um from slice 0's
fill pins, and its path ran through the slice's 600 ps input budget. The merge's stop took 400 ps
of adders after the far half's grant wire arrived:

.. code-block:: text

   long_wire_9047/Y (BUFx12f_ASAP7_75t_L)                           564.2
   gen_core[4].u_response_merge._1894_/CON (FAx1_ASAP7_75t_L)         649.1
   ...
   gen_core[4].u_response_merge.stop[0]$_DFF_P_/D                    967.5   slack -85.7

The stop is now stepped for each number of this cycle's grants from registers alone, and the late
grants only pick the result. Try b moved each fill stage below its slice, which put 850 um between
mid-strip and slice 0's stage, and held the long wires' segments out of the placement repair; held,
stages of the planned trunks ran 170 to 452 ps, where branches to far loads left a repeater driving
up to 88 fF. Both were undone. The fill stages stand at the stash ports again, as in Run 17. Try
c's wider stash ingress regions spread the ingress's beat select 300 um from its entries, which
cost 289.2 ps, so the regions are back to 180 um.

Try d's worst paths were the core relays (-109.0 ps: the hash and the target decode in front of a
523 um wire from core 0 to the west hub), the merges' stop (-87.8 ps: four steps of adders from the
merge's own count) and ``rsp_send`` into slices 3 and 5 (-76.6 ps through the OR of eight grant
registers). Try e took the hash to the core's port and kept the route with the request, kept the
merge's count after the next two edges in a register, and registered the OR of the grants as
``rsp_send``. The port paths then missed by 70.5 ps, since the whole hash (about 420 ps, 15 gate
levels) followed the port's 430 ps input budget. Try f splits it: the port takes the line's four
partial residues modulo 3 and keeps them with the request, and the head finishes them.

Tree and routing
----------------

Try f went on through the tree and routing with the clock scripts of Run 17 and the slice of Run 14.
The tree first stopped: its legalization found no room for the tree's buffers and delay cells
around the dense hubs (DPL-0036, 3,491 sites short), because they join none of the placement
regions. The regions are now removed before the tree, and the placed cells stay where they stand.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner, flow's extraction
     - Run 17
     - Run 28
   * - Setup after the tree (repair's own)
     - -224.9 ps
     - -105.5 ps (slice 5's lookahead into an east response arbiter)
   * - Global route
     - 9,133 tracks over, no edge short
     - 33,133 tracks over on 30,982 gcell edges, no edge short
   * - Detailed routing
     - 0 violations
     - 0 violations after 20 iterations (182 at iteration 20 of the first pass)
   * - After the line trim
     - -295.1 ps
     - -198.8 ps, hold -169.3 ps
   * - After the hold passes
     - -298.0 ps setup, -0.9 ps hold
     - -200.3 ps setup, +0.4 ps hold
   * - Flow's final report
     - WNS -298.5 ps, TNS -411.5 ns, 5,139 ends, 1 hold end
     - WNS -202.4 ps, TNS -202.2 ns, 4,031 ends, no hold end; no slew, load or fanout miss
   * - Router violations
     - 0
     - 0
   * - Time of the routing step at 8 threads
     - about 13 minutes
     - 50 minutes

The global route's congestion sits at the inner edges of the two north hubs, x = 700 to 830 um and
1,206 to 1,300 um, almost all horizontal (the router's congestion report, 10,051 entries, 3,032 of
them between x = 700 and 800 um), where the relays' and response buses between the hubs meet the
hubs' own buses. The tightest gcell was inside the east hub, 114% of what detailed routing can
fill. Spread over 360 um and the band's height, the hubs gave 57,935 tracks over (a seventh try,
undone), with the congestion at the same inner edges.

What stays open
---------------

The routed top misses setup by 202.4 ps in the flow's report, on the paths between the hubs and on
the lookahead into the response arbiters, and global routing overflows. The wires along the strip
read about 1.1 to 1.4 ps a um in the placement estimate, twice the routed speed of Run 17's
repeaters (56 to 87 ps a stage of 130 um), because the placement repair hangs chains of weak buffers
between the planned repeaters. Sign-off, the clock rework of Run 26 and the slice of Run 22 were not
run on this layout; the next build takes all three.

``runs/stash_cache_place.png`` shows try f: the two hubs in the north band above slices 1 and 4,
the bank request stages above each bank, the stash ingress and hubs in the south band, and the
middle of the north band holding only the wires between the hubs.
