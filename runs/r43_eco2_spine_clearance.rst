Runs 42 and 43: the ECO revision's top on Run 41, and its trunk kept clear of the clock spine
==============================================================================================

Run 42 built the ECO revision's top on the rebuilt base (Run 41) with the edit of Run 40. Sign-off's
slow table read -202.7 ps against the base's -200.1 ps, past the revision's earlier -202.4 ps
(Run 32), and -0.07 ps at TT on one base path. Run 43 keeps the edit's new trunk clear of the clock
spine and is the ECO revision of record.

Cause
-----

The worst path is a base path between the hubs, from core 5's relay into the west hub's lane, and
the edit touches none of its cells. Its launch clock came 3.2 ps later. The spine's wires were the
same in both layouts, but sign-off's extraction loaded the spine's root net by 1.2 fF more and the
east half's first nets by 0.3 to 0.5 fF:

.. code-block:: text

                                          Run 41   Run 42   (load fF, arrival ns)
   clock_spine_root/Y                     53.21    54.38
   clock_spine_h1q0_1/Y                   32.15    32.65
   gen_core[5].u_relay.head_entry[171]/CLK 1.1262  1.1294

The edit places the repeaters of a new net that spans the strip at its driver's row. The force_mru
register stands at the spine's row, so its trunk (``eco2_repeater_1_net`` to ``_11_net``) ran at y =
276 to 279 um beside the spine's wires from x = 848 to 1,758 um. The router's extraction showed the
same loss: the edited top's final report read -191.4 ps on 3,882 ends and 9 hold ends, where the
base reads -189.35 ps on 3,816 ends and none.

Fix
---

``flow/stash_cache/eco2.tcl`` now places a trunk whose driver stands within 6 um of the spine's row
6 um north of it. Nothing else in the edit changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run 42
     - Run 43
   * - Instances against the base (``make eco2-count``)
     - 236 (59 cells, 176 fill, one base buffer resized), none moved
     - 233 (60 cells, 172 fill, one base buffer resized), none moved
   * - Flow's final report
     - -191.4 ps, 3,882 ends; 9 hold ends, -1.7 ps
     - -189.35 ps, 3,814 ends; no hold end
   * - Slice 5's follower register, router's extraction
     - not read
     - +51.3 ps
   * - Edited netlist against the patched RTL (``make eco2-equiv``)
     - equivalent
     - equivalent (59 s)
   * - Scan shift (``make eco2-scan-shift``)
     - 52 of 52 chains
     - 52 of 52 chains
   * - Sign-off setup, function mode, SS
     - -202.7 ps, 7,200 ends, 295.8 ns (sign-off's table)
     - -200.16 ps, 7,181 ends, 293.7 ns
   * - Sign-off setup, function mode, TT
     - -0.07 ps on one end (sign-off's table)
     - +2.3 ps

The four-state testbench of the revision passed 12 of 12 runs on Run 42's build (``make
eco2-bench``); it runs on the RTL, which did not change.

Sign-off
--------

``make signoff-modes`` read the edited top one mode a run, as for the base (runs/r41): the
function run and the shift run of ``build/modes/stash_cache_eco2_*.toml``.

.. code-block:: text

   OPEN  slack        20 of 21 items passed, 4144 s
           fail setup/func/SS: -0.20016 ns (at least 0), gen_core[5].u_relay.head_entry[171]$_DFF_P_/QN to
           gen_half[0].gen_core_lane[5].u_lane.u_next_gate.u_icg/ENA; 7181 of 75264 endpoints miss, by 293.7 ns in all
           pass setup/func/TT: 0.002337 ns ... pass setup/func/FF: 0.10297 ns
           pass hold/func/FF: 0.003487 ns (the least hold slack of any corner)
   OPEN  electrical   6 of 7 items passed, 4099 s
           fail slew/func/SS: 2 pins over; worst gen_bank[6].u_stash_arbiter._0359_/A3 0.321 ns (at most 0.32)
   PASS  corners      8 of 8 items passed, 4145 s
   PASS  parasitics   3 of 3 items passed, 4140 s

The frozen and placement checks ran in a run of the whole configuration (``signoff run
signoff/stash_cache_eco2.toml --only frozen,placement``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 782 s
   PASS  frozen       10 of 10 items passed, 1194 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 15 changes
   figures: cells_added=60 cells_removed=15 cells_resized=1 cells_moved=0 nets_rerouted=315

The shift run's items all meet but for the split's own ``pending/setup/*`` item and the same two
slew pins. In sign-off's slow table every changed end meets, the least slice 5's follower register
at +24.1 ps (Run 40 on Run 37: +12.6 ps). The clock check's two audits were stopped after about 30 minutes, at 710 of the
3,209 ports of their first pass, since at that rate they would have ended about three hours later,
after this landing. Run 44 read it to its verdict.

Run 42's sign-off runs were stopped once the cause was found, after their slow and typical sessions.
Not run on Run 43: sign-off's DRC, routing, antenna, grid, IR, power,
crossings, the constraint audits, gate-level simulation, coverage and mutants.
