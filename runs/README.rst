Runs
====

Each row is one placement or sign-off run that decided something; its record holds the report
lines, the diagnosis and the fix that followed. Setup figures are at the slow corner with placement
parasitics until a level is routed, and from sign-off's extraction once it is. Overflow is global
routing's count of tracks over its adjusted capacity, the capacity less the share that it keeps for
detailed routing. The specification asks for none, which the slice reaches in Run 22.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - `r01 <r01_trial_placement.rst>`_
     - ``cache_slice``
     - placement
     - +56.8 ps
     - 0
     - not run
     - not run
     - not run
     - 6,546 um2
   * - `r01 <r01_trial_placement.rst>`_
     - ``stash_cache``
     - placement
     - -1,021.1 ps
     - -2,397 ns
     - not run
     - not run
     - not run
     - 26,488 um2
   * - `r04 <r04_reworked_placement.rst>`_
     - ``cache_slice``
     - placement
     - +44.0 ps (loop bound)
     - 0
     - not run
     - not run
     - not run
     - 6,497 um2
   * - `r04 <r04_reworked_placement.rst>`_
     - ``stash_cache``
     - placement
     - -262.3 ps
     - -397 ns
     - not run
     - not run
     - not run
     - 26,920 um2

   * - `r05 <r05_slice_routed.rst>`_
     - ``cache_slice``
     - GDS, sign-off of layout and timing
     - +20.4 ps
     - 0
     - +0.5 ps (FF)
     - none (all edges with free tracks)
     - 0
     - 7,677 um2

   * - `r07 <r07_top_routed.rst>`_
     - ``stash_cache``
     - GDS (flow), no sign-off
     - -227.2 ps (extracted)
     - -1,032 ns (flow's report)
     - -132.0 ps (extracted, slow)
     - over the adjusted capacity, figure not recorded; none short of tracks
     - 120
     - 38,538 um2

   * - `r08 <r08_top_routed_repair.rst>`_
     - ``stash_cache``
     - GDS (flow), sign-off of layout and timing
     - -1,009.8 ps (sign-off, SS)
     - -952.7 ns (flow's SPEF)
     - -354.3 ps (sign-off, SS), -260.1 ps (FF)
     - over the adjusted capacity, figure not recorded; none short of tracks
     - 0
     - 33,048 um2 at global routing

   * - `r09 <r09_slice_signoff.rst>`_
     - ``cache_slice``
     - whole sign-off run
     - +17.3 ps
     - 0
     - +9.9 ps
     - over the adjusted capacity, figure not recorded; none short of tracks
     - 0
     - 7,180 um2

   * - `r10 <r10_top_long_wires.rst>`_
     - ``stash_cache``
     - detailed routing; final report refused 282 shorts
     - -513.6 ps (flow's extraction, SS)
     - -511 ns (flow's extraction)
     - -174.8 ps (flow's extraction, SS)
     - over the adjusted capacity, figure not recorded; none short of tracks
     - 250
     - not reported

   * - `r11 <r11_top_routed.rst>`_
     - ``stash_cache``
     - GDS (flow), sign-off of timing
     - -432.6 ps (sign-off, SS)
     - -374.7 ns (flow's report)
     - -153.1 ps (sign-off, SS), -125.6 ps (FF)
     - 13,569 tracks over the adjusted capacity, none short of tracks
     - 0
     - 33,685 um2 at global routing

   * - `r12 <r12_top_clock_balance.rst>`_
     - ``stash_cache``
     - GDS (flow); whole sign-off run stopped by the memory limit after 18 checks
     - -386.8 ps (sign-off, SS)
     - -442.8 ns (flow's report)
     - -132.8 ps (sign-off, SS), -97.8 ps (FF)
     - 11,617 tracks over the adjusted capacity, none short of tracks
     - 0 (router); the kit's deck fails 4 rules at the M5 straps
     - 375,908 um2 design area (flow)

   * - `r13 <r13_top_clock_trunks.rst>`_
     - ``stash_cache``
     - GDS (flow), flat timing
     - -330.7 ps (flow's report and flat, SS)
     - -372.1 ns (flow's report)
     - 0 ends (flow); flat +14.4 ps (SS), -12.3 ps (FF)
     - 11,600 tracks over the adjusted capacity, none short of tracks
     - 0
     - 378,302 um2 design area (flow)

   * - `r14 <r14_slice_signoff.rst>`_
     - ``cache_slice``
     - whole sign-off run, SIGNOFF PASS
     - +17.3 ps
     - 0
     - +9.9 ps
     - 1,307 tracks over the adjusted capacity, 1,473 after its repairs (Run 11's slice); none short of tracks
     - 0
     - 7,180 um2

   * - `r15 <r15_top_line_trim.rst>`_
     - ``stash_cache``
     - GDS (flow), sign-off of timing
     - -321.5 ps (sign-off, SS)
     - -315.5 ns (flow's report)
     - +11.4 ps (sign-off, SS), -30.6 ps (FF)
     - 11,600 tracks over the adjusted capacity (Run 13's global route), none short of tracks
     - 0
     - not reported

   * - `r16 <r16_top_hold_margin.rst>`_
     - ``stash_cache``
     - GDS (flow)
     - -295.4 ps (flow's report)
     - -315.6 ns (flow's report)
     - 0 ends (flow)
     - 11,600 tracks over the adjusted capacity (Run 13's global route), none short of tracks
     - 0
     - not reported

   * - `r17 <r17_top_supply_straps.rst>`_
     - ``stash_cache``
     - GDS (flow), sign-off of timing and DRC
     - -359.8 ps (sign-off, SS)
     - -411.5 ns (flow's report)
     - +11.1 ps (sign-off, SS), -24.1 ps (FF)
     - 9,133 tracks over the adjusted capacity, 6,873 after its repairs; none short of tracks
     - 0 (router); not judged by the deck
     - 383,373 um2 design area (flow)

   * - `r18 <r18_top_lanes_middle.rst>`_
     - ``stash_cache``
     - detailed routing, left with router violations
     - -218.5 ps (flow's extraction)
     - -224.8 ns (flow's extraction)
     - -77.1 ps (flow)
     - 15,429 tracks over the adjusted capacity, 13,664 after its repairs; none short of tracks
     - 96 (router)
     - not reported

   * - `r19 <r19_top_signoff.rst>`_
     - ``stash_cache``
     - sign-off of Run 17 in three runs; ten checks not reported
     - -359.8 ps (sign-off, SS), -96.2 ps (TT)
     - -529.7 ns (sign-off, SS)
     - +11.1 ps (SS), -24.1 ps (FF, 160 ends, both modes)
     - as Run 17
     - deck: M4.W.3 13,643 and M4.S.2 84 markers, inside the slices' rows
     - as Run 17

   * - `r20 <r20_top_drc_ir.rst>`_
     - ``stash_cache``
     - sign-off of Run 17, the checks that Run 19 left; DRC and IR misses read
     - as Run 19
     - as Run 19
     - as Run 19
     - as Run 17
     - every M4.W.3 and M4.S.2 marker on the kit memories' pins inside the slices
     - as Run 17

   * - `r21 <r21_top_hold_edit.rst>`_
     - ``stash_cache``
     - hold edit of Run 17's routed database, four trials; not adopted
     - -359.6 ps (sign-off, SS, trial 4)
     - -532.2 ns (sign-off, SS, trial 4)
     - -7.2 ps (FF, 103 ends, trial 4)
     - not read
     - 0 (router); not judged by the deck
     - Run 17 and 3,300 hold buffers (trial 4)

   * - `r22 <r22_slice_overflow.rst>`_
     - ``cache_slice``
     - whole sign-off run, SIGNOFF PASS
     - +15.5 ps
     - 0
     - +12.5 ps
     - none, after the first routing and after every update of the repairs
     - 0
     - 7,285 um2

   * - `r23 <r23_top_ir_spread.rst>`_
     - ``stash_cache``
     - IR of Run 17's grid with each slice's current spread (3.20%, 3.12%), and of a denser grid on a
       rebuilt floorplan (1.10%, 1.12%); not routed
     - as Run 19
     - as Run 19
     - as Run 19
     - as Run 17
     - as Run 17; new grid not judged
     - as Run 17

   * - `r24 <r24_eco1_slice.rst>`_
     - ``cache_slice``, first functional change
     - edit of Run 14's routed slice; whole sign-off, SIGNOFF PASS
     - +17.2 ps
     - 0
     - +9.9 ps
     - not run
     - 0
     - 7,192 um2

   * - `r25 <r25_eco2_top.rst>`_
     - ``stash_cache``, second functional change
     - edit of Run 17's routed top; count, equivalence, scan shift, testbench, part of sign-off
     - -360.0 ps (sign-off, SS)
     - -529.9 ns (sign-off, SS)
     - -23.7 ps (sign-off, FF, 159 ends)
     - as Run 17
     - 0 (router)
     - as Run 17 and 72 cells

   * - `r26 <r26_top_clock_rework.rst>`_
     - ``stash_cache``
     - clock rework (routed gate trim, early port registers) on the steering before the rebuild
     - -438.5 ps (sign-off, SS)
     - not read
     - -11.6 ps (FF, 11 ends)
     - 11,447 tracks over
     - 0 (router)
     - as Run 17

   * - `r27 <r27_signoff_time.rst>`_
     - ``stash_cache``
     - where sign-off's time goes, read from Runs 14, 19 and 20 on Run 17's layout; no new run
     - as Run 19
     - as Run 19
     - as Run 19
     - as Run 17
     - as Run 20
     - as Run 17

   * - `r28 <r28_top_hubs_placed.rst>`_
     - ``stash_cache``
     - the rebuilt steering (two hubs): placed in six tries, then routed to GDS (flow)
     - -33.1 ps placed; -202.4 ps routed (flow's report)
     - -0.16 ns placed; -202.2 ns routed (4,031 ends)
     - +17.4 ps placed; no hold end routed
     - 33,133 tracks over on 30,982 gcell edges, at the hubs' inner edges
     - 0 (router)
     - 31,321 um2 (placed)

   * - `r29 <r29_top_rebuilt_routed.rst>`_
     - ``stash_cache``
     - the rebuilt steering on the slice of Run 22 with the reworked clock, to GDS (flow)
     - -101.1 ps placed; -189.4 ps routed (flow's report)
     - -181.7 ns (3,816 ends)
     - no hold end
     - 29,126 tracks over on 27,399 gcell edges
     - 0 (router)
     - as Run 28

   * - `r30 <r30_top_congestion.rst>`_
     - ``stash_cache``
     - what fills the hubs' inner edges (Run 29's global route), and a taller north hub to global route
     - -357.2 ps at global route (Run 29: -304.9 ps)
     - 7,113 ends at global route
     - -131.2 ps before the hold passes
     - 57,362 tracks over on 52,378 gcell edges (undone)
     - not routed
     - as Run 29

   * - `r31 <r31_eco1_final_slice.rst>`_
     - ``cache_slice``, first functional change
     - edit of Run 22's routed slice; whole sign-off (SIGNOFF PASS)
     - +14.2 ps (sign-off, SS); loop +37.7 ps against the clock
     - 0
     - +12.5 ps
     - none (as Run 22)
     - 0 (router and the kit's deck)
     - as Run 22 and 91 cells

   * - `r32 <r32_eco2_final_top.rst>`_
     - ``stash_cache``, ECO revision
     - edit of Run 29's routed top placing Run 31's slice; count, equivalence, testbench, scan shift,
       part of sign-off
     - -202.4 ps (sign-off, SS); TT and FF met
     - -290.8 ns (7,185 of 75,264 ends)
     - met at every corner, +3.5 ps
     - as Run 29
     - 0 (router)
     - as Run 29 and 61 cells

   * - `r33 <r33_top_signoff_slack.rst>`_
     - ``stash_cache``
     - sign-off's timing, electrical, extraction and placement checks, flat timing, clock report and
       scan shift on Run 29
     - -200.2 ps (sign-off, SS); TT and FF met
     - -295.1 ns (7,188 of 75,262 ends)
     - met at every corner, +3.5 ps
     - as Run 29
     - 0 (router); sign-off's DRC not run
     - as Run 29

   * - `r35 <r35_top_ir_drc.rst>`_
     - ``stash_cache``
     - static drop on Run 29 (the project's spread-current check and sign-off's ir); sign-off's DRC
       started and stopped
     - as Run 33
     - as Run 33
     - as Run 33
     - as Run 29
     - not read (DRC stopped)
     - as Run 29

   * - `r36 <r36_rebuild_checks.rst>`_
     - ``stash_cache``
     - every level rebuilt on a new machine; the top routed with the port registers held 10 ps
       ahead of the mean; coverage, chain walk, equivalence keys and hand-off parasitics restored
     - -191.8 ps (flow's final report)
     - -181.8 ns (3,869 ends, flow)
     - -0.6 ps (4 ends, flow)
     - 29,126 tracks
     - 0 (router)
     - not recorded

   * - `r37 <r37_top_port_clocks.rst>`_
     - ``stash_cache``
     - route stage again with the input port registers centred on the mean arrival; sign-off's
       timing, electrical, extraction, corners, crossings and placement checks
     - -214.6 ps (sign-off, SS); TT and FF met
     - -311.8 ns (7,189 of 75,262 ends)
     - met at every corner, +2.9 ps
     - 29,126 tracks
     - 0 (router); sign-off's DRC not run
     - 47,116 um2

   * - `r38 <r38_eco2_top_r37.rst>`_
     - ``stash_cache``, ECO revision
     - edit of Run 37's routed top placing Run 31's slice, with the planned repeaters kept at size;
       count, equivalence, testbench, scan shift, part of sign-off
     - -216.1 ps (sign-off, SS); -0.4 ps at TT, FF met
     - -319.4 ns (7,252 ends)
     - met at every corner read, +3.0 ps
     - as Run 37
     - 0 (router)
     - as Run 37 and 59 cells

   * - `r39 <r39_signoff_clocks_ir.rst>`_
     - ``cache_slice``, ``stash_cache``
     - sign-off only: the slice's whole run (SIGNOFF PASS), the top's power and drop with the
       slices' current, the clock check of Runs 37 and 38 (no verdict at landing)
     - as Runs 22 and 37
     - as Runs 22 and 37
     - as Runs 22 and 37
     - as Runs 22 and 37
     - slice 0 (sign-off); top not run
     - as Runs 22 and 37

   * - `r40 <r40_eco2_lvt_twin.rst>`_
     - ``stash_cache``, ECO revision
     - edit of Run 37's routed top with the changed ends' cells on LVT; count, equivalence, scan
       shift, part of sign-off
     - -212.9 ps (sign-off's SS table); changed ends met, the least +12.6 ps
     - -310.3 ns (7,187 ends)
     - not read at landing
     - as Run 37
     - 0 (router)
     - as Run 37 and 59 cells

   * - `r41 <r41_top_port_branches_early.rst>`_
     - ``stash_cache``
     - route stage again with the port branches ahead of the mean (Run 29's layout); sign-off's
       timing, electrical, extraction, corners, clock and placement checks, one mode a run
     - -200.15 ps (sign-off, SS); TT and FF met
     - -295.1 ns (7,188 of 75,262 ends)
     - met at every corner, +3.5 ps
     - 29,126 tracks
     - 0 (router); sign-off's DRC not run
     - as Run 29

   * - `r42 <r43_eco2_spine_clearance.rst>`_
     - ``stash_cache``, ECO revision
     - edit of Run 41's routed top; the trunk of the new nets beside the clock spine
     - -202.7 ps (sign-off's SS table); -0.07 ps at TT
     - -295.8 ns (7,200 ends)
     - met at SS and TT (+6.7 ps); FF not read
     - as Run 41
     - 0 (router)
     - as Run 41 and 59 cells

   * - `r43 <r43_eco2_spine_clearance.rst>`_
     - ``stash_cache``, ECO revision
     - edit of Run 41's routed top with the trunk 6 um clear of the spine; count, equivalence, scan
       shift; sign-off's timing, electrical, extraction, corners and clock checks, one mode a run
     - -200.16 ps (sign-off, SS); TT and FF met
     - -293.7 ns (7,181 of 75,264 ends)
     - met at every corner, +3.5 ps
     - as Run 41
     - 0 (router)
     - as Run 41 and 60 cells

   * - `r44 <r44_signoff_readings.rst>`_
     - ``stash_cache``, both revisions
     - sign-off's clock check of Run 43 (one mode a run), IR and power of Run 41, DRC of Run 41
       (stopped), hand-off
     - as Runs 41 and 43
     - as Runs 41 and 43
     - as Runs 41 and 43
     - as Run 41
     - not read (stopped at 302 of 1,469 windows)
     - as Runs 41 and 43

   * - `r45 <r45_top_drc_grid_crossings.rst>`_
     - ``stash_cache``
     - sign-off's DRC, grid, crossings and antenna checks of Run 41; grid, crossings and antenna of
       Run 43
     - as Run 41
     - as Run 41
     - as Run 41
     - as Run 41
     - deck: 17,478 M4.W.3 and 100 M4.S.2, all on memory pins (``tool:`` rows)
     - as Run 41

   * - `r46 <r46_top_gatesim_lvs_routing.rst>`_
     - ``stash_cache``
     - sign-off's gate-level simulation (24 of 24), LVS (7 of 7) and routing check (5 of 5) of Run 41
     - as Run 41
     - as Run 41
     - as Run 41
     - as Run 41
     - routing check: 0 violations, opens or shorts
     - as Run 41

   * - `r47 <r47_clean_rebuild.rst>`_
     - both levels, both revisions
     - every level rebuilt from a clean checkout on a new machine; whole sign-off runs of the
       slice and the edited slice (SIGNOFF PASS); gate-level simulation of Run 43 (24 of 24)
     - as Runs 22 and 41 (slice +15.5 ps at sign-off; top's flow -189.35 ps)
     - as Runs 22 and 41
     - as Runs 22 and 41
     - as Runs 22 and 41 (top 29,126 tracks)
     - slice's deck: pass; top not run
     - as Runs 22, 31, 41 and 43

Other records: `r02 <r02_protocol_models.rst>`_ (protocol models),
`r03 <r03_owner_rule.rst>`_ (the owner rule found by the first mutant run),
`r06 <r06_top_clock.rst>`_ (the top's clock spine) and `r34 <r34_mutant_survivors.rst>`_ (the
mutant survivors of both levels). Of the pictures, ``cache_slice_place.png`` is of
run r04, ``stash_cache_place.png`` of run r28, ``cache_slice_final.png`` of run r05,
``stash_cache_final.png`` of run r41 and ``r30_top_congestion.png`` of runs r29 and r30.
