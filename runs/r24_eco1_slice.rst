Run 24: first functional change on the routed slice
===================================================

The first functional change keeps the rank of a stash line that hits a line still marked
stash-unread (Masan-SC interface, First functional change). The RTL, testbench and constraint
changes are patches in ``eco/eco1``, which ``make eco1`` applies to a copy of the tree. The edit
starts from the routed base slice of Run 14, whose database, RTL and scripts are unchanged.

The patch
---------

The patched copy was synthesized with the project's settings. Both netlists were then simulated
side by side, with the registers, memory outputs and ports as free inputs matched by name
(``scripts/eco_cones.py``). The update and write-port registers of both recency units changed, 128
of them, and nothing else. Copying their new cones back to the nets that the base already has gave
363 and 478 cells for two forms of the RTL change, because synthesis spreads the new condition
through the whole rank adjust. The patch instead puts a mux in front of each changed register's old
data. Where its select is high it passes a base net that equals the new data there (the current
word, as read through the bypass), and elsewhere the old data. The select is copied from the new
netlist back to nets that the base already has. It is the condition of the change, with a parity
error and the initialization walk left out. Registers that share their old data share a mux, so
each bank takes 44 cells: 32 muxes, 7 or 8 gates of copied select logic, 3 gates that give the
select in both polarities, and one or two inverters. No base gate became dead.

.. code-block:: text

   changed endpoints: 128
   g_bank[0].u_bank.u_recency: select new g_bank[0].u_bank.u_recency._0279_
   g_bank[1].u_bank.u_recency: select new g_bank[1].u_bank.u_recency._0217_
   added cells: 88

The edit (``flow/cache_slice/eco1.tcl``) placed each new cell between the cells that drive it and
those it drives, let repair size the patch and the base cells where they stood, and legalized only
new and resized cells. Twelve base cells that repair or the legalizer had moved took back their old
cell and place. Only the 299 touched nets were routed again, with no router violation.

Timing of the recency loop
--------------------------

The select is late, because it waits for the tag compares and the parity of the word read, and it
fans out to 64 mux pins. A first version with one select and an inverter behind it lost 360 ps on
the loop at the flow's extraction. Copies of the select's last gate with their twins, each on 16 muxes, a placement that
weighs only drivers and loads, and upsized copies brought it to the figures below. The base kept
100 ps of the period for this change through an 852 ps bound on the loop's ends. The change takes
that room, so the edited slice's constraints time the loop against the clock, and
``make eco1-loop`` reads both revisions on sign-off's extraction at SS (Masan-SC plan, Recency loop).

.. list-table::
   :header-rows: 1

   * - Recency loop, setup at SS
     - Base, Run 14
     - Edited slice, Run 24
   * - Bank 0, against the 852 ps bound
     - +28.9 ps
     - not bounded
   * - Bank 0, against the clock
     - +128.9 ps
     - +45.6 ps
   * - Bank 1, against the 852 ps bound
     - +22.4 ps
     - not bounded
   * - Bank 1, against the clock
     - +122.4 ps
     - +63.5 ps
   * - Flow's extraction, worst bank, against the bound
     - +18.2 ps
     - -63.6 ps

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Cells against the base (``make eco1-count``)
     - 88 added, 0 removed, 17 resized, 0 moved: 105 of at most 300; supply grid unchanged
   * - The count seen to fail (``make eco1-count-fails``)
     - 1,435 on a copy with bank 0's stash queue moved, and the grid changed on a copy with one
       strap moved
   * - Edited netlist against the patched RTL (``make equiv-eco1``)
     - equivalent, in 13 s
   * - Base netlist against the base RTL (``make equiv-cache_slice``)
     - equivalent, in 35 s
   * - Replacement run of the patched testbench on the patched RTL
     - BENCH PASS; on the base RTL 24 errors, all in the new cases
   * - Whole sign-off of the edited slice, second run
     - SIGNOFF PASS, 29 checks passed, 5 not applicable

The new cases sit in the replacement run, because the design file allows twelve runs and has them.
In each bank they fill a leader set of each kind and a follower set, take a stash line onto a read
line, push it down with reads and send it nine more stash lines while unread, each followed 0 to 9
cycles later by a core read of the same set. Misses then write the lines back in rank order. Whether
a given read lands in the cycle right behind its stash line is not observed at the ports. The
offsets cover the cycles around the lookup, and a stash line that keeps its rank and a read of
another line give the same ranks in either order.

Sign-off
--------

The first whole run (``signoff run signoff/cache_slice_eco1.toml -j 4``) passed 25 checks. Its
timing audit of the shift mode at SS ended after 24 minutes with no output, which failed clocks,
sdc, constrained and exceptions, and the record check wanted a first run with ``--record``:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 4277 s
           error run: openroad exited with 1: no output; see .../timing/shift/SS/audit.log
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cache_slice_eco1: run once with --record
   SIGNOFF FAIL cache_slice_eco1 (not signed off): 25 passed

The machine had no memory fault in its kernel log at that time, and the same four checks passed on
the same files in a run of their own (``--only sdc,exceptions,clocks,constrained``), so the cause of
the first failure is not known. The second whole run, with ``--record``, passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 179 s
   PASS  slack        42 of 42 items passed, 1306 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... setup_slack_ns=0.017191 hold_slack_ns=0.009869 ... eco_cells=105
   SIGNOFF PASS cache_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen figures are 88 cells added, 17 resized, none moved or removed, and 830 nets rerouted: the
router moved neighbours of the 299 nets that the edit rerouted. Worst setup and hold are those of
the base (+17.2 ps at ``fill_data[71]``, +9.9 ps at FF), the loop being off the worst paths. The
slice's figures in ``runs/signoff.csv`` are that run's.

Not checked
-----------

The frozen table keeps the clock tree, every base cell in place, the pins and the outline. It cannot
freeze the supply grid, because every new cell adds first-metal vias, so the project's count compares
the special nets of both layouts instead. The simulation that picks the patch's nets proves nothing
on its own; the equivalence proof stands for it. CI does not yet build or check the edited slice,
and the top has not been rebuilt or timed with the edited slice's views.
