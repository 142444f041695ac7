Run 12: the top's registers balanced to one clock arrival
=========================================================

Run 11's placement of the top (commit 12d6033's flow, deterministic) was taken from the clock
tree to GDS again with the flow of commit 35af1ba, whose
``flow/stash_cache/clock_gate_balance.tcl`` balances every register of the top toward one target
arrival after the tree builder: each tap's register line gets stages added or taken out until the
80th percentile of its registers meets the target, each clock gate gets delay cells until its
registers' mean meets it, each leaf still early by more than half a step gets delay cells in front
of it, and the tree's nets above the leaves keep to M4 to M7.

Why
---

Sign-off's worst path of Run 11 (the lane of core 3 into bank 11's arbiter, -432.6 ps) had its
capture clock 267 ps ahead of its launch clock: 5% derates over about 0.9 ns of tree that the two
registers do not share, and 165 ps of real skew. Run 11's registers, grouped by the tap line above
them, read at the slow corner (``ana`` scripts of this run, placement estimate and sign-off's
extraction):

.. code-block:: text

   tap line                      registers   estimate    routed     (about the mean, ps)
   h0q0e0 north                        694      -20.8     -26.5
   h0q0e0 south                        305      -47.9     -67.6
   h0q1e0 north                        688      +67.4     +63.3
   h0q1e1 north                      2,430      +32.2     +81.7
   h1q1e1 south                        316       -4.0     -45.8
   all registers: 903 to 1,082 ps, mean 977 ps (routed)

The taps' trees differ in size, so a line of equal length left their means 115 ps apart in the
estimate, and h0q1e1 north's first tree net ran 216 um, 33 um of it on M2, for a stage of 142 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Estimated leaf arrivals after the balance (slow)
     - register means 115 ps apart
     - 955.6 to 1,002.5 ps, mean 965.3 ps (target 966.6 ps); 11 line stages added, 12 taken out,
       528 delay cells before 125 gates, 1,318 before 1,238 leaves
   * - Setup after the tree (repair's own)
     - -293.4 ps, 4,725 ends
     - -236.6 ps, 4,739 ends
   * - Setup after global routing
     - -544.8 ps
     - -475.3 ps; overflow 11,617 tracks (13,569), no edge short
   * - Routed repair, own extraction
     - -362.9 ps setup, -180.9 ps hold
     - -341.1 ps setup, -167.0 ps hold
   * - Flow's final report
     - WNS -363.3 ps, TNS -374.7 ns, 3,588 setup and 1,226 hold ends
     - WNS -341.6 ps, TNS -442.8 ns, 4,035 setup and 1,323 hold ends
   * - Router violations
     - 0
     - 0

Once routed, the registers spread over 160 ps again (flow's extraction, slow corner): the estimate
had every tap within 8 ps of the mean, but h0q1e1 north came 83 ps late, its first tree net now
taking 173 ps over 239 um of M4 to M7, and the south taps 20 to 34 ps early. The lanes launched
from that tap carry the worst setup paths and its core ingress registers the worst hold paths. The
extraction reads that net's slew as 317 ps (in the tree repair's check of this layout), where the
tree's aim is 60 ps. Sign-off's reading of this layout is in the whole run below.

A whole sign-off run, stopped by the machine's memory
----------------------------------------------------

``signoff run signoff/stash_cache.toml`` (8 cores) was started whole on this layout from a clean
checkout of commit 35af1ba. After 3 hours its own process had grown to 37 GB, and with a second
sign-off run of timing alone and the layout flow beside it, the machine's memory limit (47 GB)
killed it. What it had judged by then:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, coverage, bench (16 of 16), rtl, gatesim (24 of 24),
         mutants, electrical (13 of 13), parasitics, corners, power, grid, crossings (6 of 6)
   N/A   rebuilt, frozen, antenna
   FAIL  slack  33 of 42
         setup func SS  -386.8 ps  core 0's lane payload into bank 11's arbiter, 5,172 ends
         hold  func SS  -132.8 ps  core3_req_data into core 3's ingress entries, 1,322 ends
         setup func TT  -148.9 ps, 755 ends       hold func TT -105.4 ps, 1,323 ends
         setup func FF   -28.8 ps, 13 ends        hold func FF  -97.8 ps, 1,625 ends
         hold in shift mode as in function
   FAIL  drc    3 of 8 (the deck on 1,469 of the die's 7,344 windows)
         M5.AUX.3 'M5 may not bend'           350,727
         M4.W.3   'M4 vertical width ...'     140,384
         M4.AUX.3 'M4 may not bend'            96,035
         M4.S.1   'Min. vertical spacing'      95,748
         M4.S.2   'Min. horizontal spacing'        94
         1,133,900 markers in 18 rules that stock blocks break too, not judged
   not reached: placement, macros, routing, lvs, ir, clocks, sdc, constrained, exceptions, levels,
   goals, faults, record

The mutants check passed its bars with four survivors, which stand as testbench weaknesses: bit 2
of ``stored_port`` stuck at 1 in a slice's response queue (``rtl/slice/response_queue.sv``:123),
``in_ready`` inverted in a lane's ``ready_taken`` count (``rtl/top/request_lane.sv``:77), the first
stage of a slice's north reset synchronizer stuck at 1 (``rtl/common/reset_sync.sv``:11), and bit 3
of a stash queue's head increment inverted (``rtl/slice/request_queue.sv``:41).

The four judged DRC rules that fail, apart from M4.S.2, lie at the top's M5 supply straps: every
marker's x falls 1.32 to 1.63 um past a multiple of 5.4 um, the VDD and VSS straps of 0.12 um, on
the rows where the M1 and M2 rails meet them through stacked vias. The slice, whose M5 straps are
0.216 um wide on the same rails and vias, passes the deck (Run 14). The 94 M4.S.2 markers lie in
11 windows inside the slices' outlines (x = 0 to 760 um, y = 80 to 200 um). The slice's own run drew
123 of its 612 windows, so they may lie in the slice's own layout; they are not yet explained.
