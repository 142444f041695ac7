Run 9: a whole sign-off run of the slice
========================================

``signoff run signoff/cache_slice.toml`` ran whole on the slice's finished layout of commit 171fd76
(scan_out with a buffer of its own after the chain order), from a checkout of commit 176c4b9, whose
testbench did not yet inject parity errors. It took 59 minutes with 4 cores.

.. code-block:: text

   PASS  placement, size, structure, design, grid, crossings, lvs, equiv, parasitics, electrical,
         slack (42 of 42), corners, rtl, bench, coverage, power, ir, routing, macros, exceptions,
         clocks, constrained, sdc, gatesim (24 of 24), drc
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (5 others proved equivalent, 1 set aside)
   ERROR record       error run: runs/signoff.csv has no row for cache_slice
   figures: setup_slack_ns=0.017336 hold_slack_ns=0.009869 power_mw=201.2 synth_cells=26574
   SIGNOFF FAIL cache_slice (not signed off): 25 passed; failed: record; open: mutants

``lock`` read N/A there because that checkout had no locked files beside it; it passes in the
project's own checkout.

Both misses are closed since. The testbench of commit 9c8316e injects parity errors and catches 29
of 30 mutants and 20 of 20 in control logic (sign-off ``--only mutants`` on that bench), and its
mutant row left ``signoff/pending``. ``runs/signoff.csv`` was then written by ``signoff run
--record`` with ``--only lock,size,placement``, so it holds only the slice's areas and cell count;
a whole run with ``--record`` is still to be made.

Against Run 5 the layout was rebuilt once, with the chain order fixed, and its slack moved from
+20.4 to +17.3 ps for setup and from +0.5 to +9.9 ps for hold.
