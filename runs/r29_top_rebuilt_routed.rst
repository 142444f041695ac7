Run 29: the rebuilt top on the slice of Run 22 with the reworked clock
======================================================================

Run 29 builds the whole tree of the project as it lands: the slice from its committed files (the
floorplan of Run 22, which reproduced Run 22's layout exactly: no global-route overflow, no router
violation and no setup or hold end in the flow's final report), then the top with the rebuilt
steering of Run 28 and the clock rework of Run 26, from synthesis to GDS at 8 threads. The top
synthesizes to 105,978 cells. Placed on the slice of Run 22, whose pins moved with its new floorplan,
it reads setup -101.1 ps, TNS -2.6 ns on 71 ends at the slow corner, against -33.1 ps on Run 14's
slice (Run 28), so the 5% bar of the plan is met only on the old slice. Its tree put the 3,018 port registers ahead of the mean (the latest
17.0 ps from the port target at its worst corner), and the routed trim moved 47 line stages and the
delay cells of 190 of the 197 clock gates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner, flow's extraction
     - Run 28 (Run 17's clock, Run 14's slice)
     - Run 29
   * - Global route
     - 33,133 tracks over on 30,982 gcell edges
     - 29,126 tracks over on 27,399 gcell edges
   * - After the hold passes
     - -200.3 ps setup, +0.4 ps hold
     - -189.2 ps setup, 0.0 ps hold
   * - Flow's final report
     - WNS -202.4 ps, TNS -202.2 ns, 4,031 ends, no hold end
     - WNS -189.4 ps, TNS -181.7 ns, 3,816 ends, no hold end; no slew, load or fanout miss
   * - Router violations
     - 0
     - 0
   * - Routing step
     - 50 minutes
     - 29 minutes

The top of Run 29 is the layout that the next sign-off reads. Its routed netlist is proved equal to the RTL (``make equiv-stash_cache``), as is the slice's of Run 22. Its
sign-off and the scan shift were not run when this record was written. Global routing still overflows at the hubs' inner edges, and setup misses on
the paths between the hubs and on the slices' lookahead (Masan-SC design review, rows V16 and V18).
