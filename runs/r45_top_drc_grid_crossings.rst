Run 45: sign-off's DRC, grid, crossings and antenna checks of the top of record
================================================================================

Run 45 changes no layout. It reads the top of record (Run 41, built from commit d461c40) with the
sign-off checks that had not yet given their verdict on it: the kit's DRC deck, the supply grid,
the clock-domain crossings and the antenna check. Each ran with its own output folder, the DRC at
14 workers and the other three at two beside it.

DRC
---

``signoff run signoff/stash_cache.toml --only drc -j 14`` ran to its verdict in 11,708 s, with the
machine to itself for the deck's windows:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 11708 s
           fail rule/M4.S.2: 100 of 'Min. horizontal spacing between M4 : 40nm' at (1089.34, 57.40) ...
           fail rule/M4.W.3: 17478 of 'M4 vertical width may not be an even integer multiple of its
                minimum width' at (1535.51, 58.92) ...
           note: the deck ran on 1469 of the die's 7344 windows; --seed draws others
           note: 1359443 markers lie in 17 rules that stock blocks break too, and are not judged

The two failing rules are the ones that Run 19 found on Run 17 (13,643 and 84 markers, with the
slice of Run 14 in place). Every marker of both still lies on an M4 pin of the kit's memories
inside the slices:

.. code-block:: text

   $ make drc-macro-markers DRC_RUN=build/so_r41_drc
   drc_macro_markers: M4.W.3       17478 on memory pins       0 elsewhere PASS
   drc_macro_markers: M4.S.2         100 on memory pins       0 elsewhere PASS

``make drc-macro-markers-fails DRC_RUN=build/so_r41_drc`` fails the check as intended on a copy of
these markers with one moved off the pins (17,477 on memory pins, 1 elsewhere). The cause is the
one in ``signoff/pending``: the memories have no layout, and sign-off draws them as their LEF pins
only at the level that places them, so at the top the vias from the slice's M5 straps onto the
memories' M4 supply bars stand alone. The two rows stay ``tool:`` rows and now cite this run. The
deck covers only the windows that it drew (1,469 of 7,344), and the project's check covers the same
ones.

Grid, crossings and antenna
---------------------------

``signoff run signoff/stash_cache.toml --only antenna,grid,crossings -j 2``:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 1357 s
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 2289 s

Both supply nets of the top are in one piece and reach every supply pin, and every crossing between
``clk`` and ``ring_clk`` has its listed scheme in the final netlist.

The same checks of the ECO revision's top (Run 43), ``signoff run signoff/stash_cache_eco2.toml
--only antenna,grid,crossings -j 2``, give the same verdicts: grid 7 of 7 (2,268 s), crossings 6 of
6 (459 s), antenna N/A. The new ``force_mru`` register sits in the ``clk`` domain behind the
configuration block's existing crossing.

Not run
-------

The constraint audits (``--only sdc,constrained,exceptions -j 1``) were started on Run 41 beside
the DRC. Their timing tables of both modes at all three corners were written, but the audit of the
function mode at SS had run an hour without a verdict when the run was stopped for the landing.

Sign-off's routing check, gate-level simulation, LVS and the constraint audits have not given their
verdict on the rebuilt top (Runs 29 and 41). They were last read on Run 17, before the steering was
rebuilt (Runs 19 and 20). The testbench, coverage and mutant checks run on the present RTL at every
landing. Sign-off's DRC has not been run on Run 43, the ECO revision's top.
