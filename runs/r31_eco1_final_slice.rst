Run 31: first functional change on the slice of Run 22
======================================================

Run 31 applies the first functional change (Masan-SC interface, First functional change) to the
slice of Run 22, the slice that the top of Run 29 places and the base of the hand-off. The patches
in ``eco/eco1`` and the edit (``flow/cache_slice/eco1.tcl``) are those of Run 24, which made the
same change on the slice of Run 14. ``make eco1`` synthesizes the patched copy of the tree, finds
the changed cones against the routed base (``scripts/eco_cones.py``) and edits the routed database.

The patch, and a wrong match
----------------------------

The update and write registers of both recency units change, 128 ends, and nothing else. As in Run
24, each changed register takes a mux in front of its old data, whose other input is a base net
that equals the new data where the select is high. The patch finder matches nets by their values
over random patterns. The first build used the default 8,192 patterns in each of two draws, and on
this base it took a wrong net for bit 8 of bank 1's rank word. Sign-off's equivalence check of
that layout failed on two registers, and the equivalence check of the flow gave no answer after
12 minutes:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1728 s
           fail registers: 2 of 11737 registers' next states differ from the synthesised netlist:
           g_bank[1].u_bank.u_recency.update_word[8], g_bank[1].u_bank.u_recency.write_word[8]

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Over 65,536 patterns the finder takes for that bit the net that bank 0 takes for its own, and the
selects of both banks come from the new netlist's condition, as in Run 24. The make rule now asks
for 65,536 patterns (3 minutes), and the proof stands for the match, as before.

.. code-block:: text

   g_bank[1].u_bank.u_recency.update_word[8]$_DFF_P_/D: !net11700 where selected, else ..._0370_   (8,192)
   g_bank[1].u_bank.u_recency.update_word[8]$_DFF_P_/D: net8923 where selected, else ..._0370_     (65,536)

The edit
--------

The patch adds 91 cells, 64 of them muxes. The edit placed them, let repair size the patch and the
base cells where they stood, and gave 12 base cells that repair or the legalizer had moved their
old cell and place. It legalized 120 new and resized cells and routed 308 nets again; the router
ended with no violation. In the flow's extraction the loop's worst end went from +10.8 ps against
the base's 852 ps bound to -67.3 ps against that bound, which the edited slice's constraints no
longer apply (Masan-SC plan, Recency loop).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Cells against the base (``make eco1-count``)
     - 91 added, 0 removed, 29 resized, 0 moved: 120 of at most 300; supply grid unchanged
   * - The count seen to fail (``make eco1-count-fails``)
     - fails on a copy with bank 0's stash queue moved and on one with a strap of the grid moved
   * - Edited netlist against the patched RTL (``make equiv-eco1``)
     - equivalent, in 13 s
   * - Base netlist against the base RTL (``make equiv-cache_slice``, Run 29)
     - equivalent
   * - Whole sign-off of the edited slice
     - SIGNOFF PASS, 29 checks passed, 5 not applicable

Sign-off
--------

The first whole run, on the layout with the wrong match, failed the equivalence check as shown
above and was stopped. ``signoff run signoff/cache_slice_eco1.toml -j 8 --record`` on the rebuilt
edit passed in 57 minutes, and its figures replace Run 24's in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 197 s
   PASS  slack        42 of 42 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 3412 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... bench_hit_latency_cycles=12 ... setup_slack_ns=0.014165 hold_slack_ns=0.012487 ... eco_cells=120
   SIGNOFF PASS cache_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench ran through the top with both functional changes: 10,000 beats per 1,000 cycles and a
read hit in 12 cycles. The mutants check kept Run 22's one survivor, the lookahead port bit with its
valid bit clear, which no port of the top reads (runs/r20_top_drc_ir.rst).

Recency loop
------------

``make eco1-loop`` reads the loop at SS on sign-off's extraction of each revision.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Recency loop, setup at SS
     - Base, Run 22
     - Edited slice, Run 31
   * - Bank 0, against the 852 ps bound
     - +15.6 ps
     - not bounded
   * - Bank 0, against the clock
     - +115.6 ps
     - +37.7 ps
   * - Bank 1, against the 852 ps bound
     - +15.5 ps
     - not bounded
   * - Bank 1, against the clock
     - +115.5 ps
     - +64.5 ps

The change takes 78 ps of bank 0's loop and 51 ps of bank 1's, within the 100 ps that the base
kept for it. Bank 0's worst path now starts at a tag macro's output, through the tag compare that
feeds the select.

Not checked
-----------

The simulation that picks the patch's nets proves nothing on its own, as this run showed; the
equivalence proof stands for it. CI does not build or check the ECO revision.
