Run 14: a whole sign-off run of the slice, passed
================================================

``signoff run signoff/cache_slice.toml --record`` ran whole, with 4 cores, from a clean checkout of
commit 12d6033, on the slice layout that the flow of commit 3a1a472 built for Run 11 (the RTL of
the freeze, 9c8316e). It took 67 minutes and signed the slice off:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, crossings, lvs, macros,
         parasitics, electrical, slack (42 of 42), corners, rtl, power, bench, coverage, ir,
         routing, exceptions, clocks, constrained, sdc, gatesim (24 of 24), drc, mutants
   N/A   rebuilt, frozen, antenna, levels, goals, faults, record
   figures: bench_beats_per_kcycle=10000 bench_hit_latency_cycles=11 synth_cells=26574
            die_area_um2=56556 core_area_um2=49071 cell_area_um2=7180.3 power_mw=201.2
            period_ns=0.952 setup_slack_ns=0.017336 hold_slack_ns=0.009869 timed_endpoints=54156
   SIGNOFF PASS cache_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

``record`` wrote the run's 19 figures to ``runs/signoff.csv`` and compared nothing; later runs with
``--record`` compare against them. ``antenna`` does not apply, since the kit has no antenna rules.

What the run states as its limits, from its notes:

* ``drc`` ran the deck on 123 of the die's 612 windows (``--seed`` draws others), and left 92,854
  markers in 15 rules that stock blocks break too unjudged;
* ``lvs``: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and
  no device was extracted; the memories are black boxes taken as their LEF pins;
* ``slack``: paths that touch the memories are estimates, since the memories' timing views are
  typical only; one set of RC rules serves the slow and the fast corner;
* ``power`` and ``ir``: activity from a run without cell delays (no glitch power), memory power only
  as Liberty states it, supplies ideal at the 32 M6 pin shapes of each rail;
* ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 only, and not the scan outputs;
* ``mutants``: the bar is met, and one mutant survives, which stands as a testbench weakness until
  a test catches it: bit 2 of the constant in ``ahead_next`` of ``rtl/slice/response_queue.sv``,
  line 161, in bank 0's response queue. 15 mutants were set aside by the tool's rule (memory idle
  pins, unused reads, word order, scan mode).

The slice's setup and hold slack equal those of Run 9 (+17.3 ps and +9.9 ps), the layout of Run 11
being the same flow on the same RTL.
