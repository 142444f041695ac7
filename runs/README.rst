Runs
====

Each row is one placement or sign-off run that decided something; its record holds the report
lines, the diagnosis and the fix that followed. Setup figures are at the slow corner with placement
parasitics until a level is routed, and from sign-off's extraction once it is.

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
     - none short of tracks
     - 120
     - 38,538 um2

   * - `r08 <r08_top_routed_repair.rst>`_
     - ``stash_cache``
     - GDS (flow), sign-off of layout and timing
     - -1,009.8 ps (sign-off, SS)
     - -952.7 ns (flow's SPEF)
     - -354.3 ps (sign-off, SS), -260.1 ps (FF)
     - none short of tracks
     - 0
     - 33,048 um2 at global routing

   * - `r09 <r09_slice_signoff.rst>`_
     - ``cache_slice``
     - whole sign-off run
     - +17.3 ps
     - 0
     - +9.9 ps
     - none short of tracks
     - 0
     - 7,180 um2

   * - `r10 <r10_top_long_wires.rst>`_
     - ``stash_cache``
     - detailed routing; final report refused 282 shorts
     - -513.6 ps (flow's extraction, SS)
     - -511 ns (flow's extraction)
     - -174.8 ps (flow's extraction, SS)
     - none short of tracks
     - 250
     - not reported

   * - `r11 <r11_top_routed.rst>`_
     - ``stash_cache``
     - GDS (flow), sign-off of timing
     - -432.6 ps (sign-off, SS)
     - -374.7 ns (flow's report)
     - -153.1 ps (sign-off, SS), -125.6 ps (FF)
     - none short of tracks
     - 0
     - 33,685 um2 at global routing

Other records: `r02 <r02_protocol_models.rst>`_ (protocol models),
`r03 <r03_owner_rule.rst>`_ (the owner rule found by the first mutant run) and
`r06 <r06_top_clock.rst>`_ (the top's clock spine). The pictures ``cache_slice_place.png`` and
``stash_cache_place.png`` are of run r04, ``cache_slice_final.png`` of run r05 and
``stash_cache_final.png`` of run r11.
