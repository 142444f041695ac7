Run 44: sign-off's clock check of the ECO revision's top, and the top's drop and DRC tried again
================================================================================================

Run 44 changes no layout. It reads the layouts of record with the sign-off checks that they still
lacked: the clock check of the ECO revision's top (Run 43) to its verdict, the static drop of the
base top (Run 41) with the slice's whole run in place, and the base top's DRC. It also writes the
hand-off of both revisions.

Clock check of the ECO revision
-------------------------------

``make -j2 signoff-mode-stash_cache_eco2-func signoff-mode-stash_cache_eco2-shift`` read each mode in
a run of its own. The function run took 17,610 s and the shift run 17,496 s:

.. code-block:: text

   OPEN  clocks       5 of 8 items passed, 17610 s
           fail port_skew/func/SS/clk: 0.065275 ns (at most 0.0476), gen_stash[0].u_stash_ingress.port_addr[2]$_DFF_P_/CLK
           at 0.9633, mean 1.029; 607 of 4544 port registers over
           fail port_skew/func/TT/clk: 0.054067 ns (at most 0.0476) ... 387 of 4544 port registers over
           fail port_skew/func/FF/clk: 0.054926 ns (at most 0.0476) ... 387 of 4544 port registers over
           pass port_skew/func/FF/ring_clk: 0.22448 ns (at most 0.4) ... 0 of 68 port registers over
   FAIL  clocks       8 of 9 items passed, 17496 s    (shift run)
           fail pending/*: nothing fails under the pending row stash_cache_eco2:clocks:*: remove the row

The ECO revision reads as the base (Run 41: 65.3, 54.2 and 54.9 ps, the same registers over), since
the edit keeps the base's tree and puts its one new register on an existing leaf. Every clock item
of the shift mode passes. Its one failed item is the split's own: the function mode's pending row
matches nothing in a configuration that holds only the shift mode. The same runs repeat Run 43's
setup (SS -200.16 ps on 7,181 ends, TT +2.3 ps, FF +103.0 ps, hold +3.5 ps at FF) and the two slew
pins 1 ps over.

Drop of the base top
--------------------

``signoff run signoff/stash_cache.toml --only ir,levels,power`` on Run 41, with the slice's whole
run of Run 39 in place, gives the figures of Run 37 to the last digit, since the two share the grid
and the currents:

.. code-block:: text

   PASS  power        4 of 4 items passed, 2551 s
   OPEN  ir           0 of 2 items passed, 9237 s
           fail drop/VDD: 2.8903 % (at most 2), 20.2 mV at u_slice0 (166.56, 140.757)
           fail drop/VSS: 3.5617 % (at most 2), 24.9 mV at u_slice5 (1869.7, 140.373)
   PASS  levels       1 of 1 items passed, 0 s

The worst nodes are still on the slices' centre lines, where sign-off draws each slice's current,
so the two rows stay ``tool:`` rows with the project's analysis of Run 39 beside them.

DRC of the base top
-------------------

``signoff run signoff/stash_cache.toml --only drc`` was started on Run 41 beside the two clock
runs, at a lower priority than they. It drew 302 of its 1,469 windows in two hours, about five a
minute, which would have ended after this landing, so it was stopped to give the drop check the
cores. The DRC ``tool:`` rows still rest on Run 19.

Hand-off
--------

``make handoff HANDOFF_TOP_RUN=_func`` wrote both revisions into ``build/handoff`` with the tops'
SPEF from the function-mode runs (Run 41's for the base, this run's for the ECO revision). Sign-off
writes one extraction for all three corners, so the three files of each level are the same.

Not run on Runs 41 and 43: sign-off's DRC to its verdict, routing, antenna, grid, crossings, the
constraint audits, gate-level simulation, coverage and mutants; IR and power on Run 43.
