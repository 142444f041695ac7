Run 38: the ECO revision's top on the top of Run 37
===================================================

Run 38 builds the ECO revision's top again, as ``make eco2`` does, on the top of record (Run 37),
placing the edited slice of Run 31 as rebuilt in Run 36. The edit is that of Run 32 with one change.

First build
-----------

The first build on Run 37 added 226 instances and passed its count, proof, bench and scan shift,
but sign-off read slice 5's follower register 44.2 ps short at the slow corner, on the new line
from ``force_mru`` (Run 32's miss of 0.5 ps was on the selector's line). The line's repeaters had
been placed as BUFx12f, and the edit's setup repair, timed on placement estimates, had sized four
of them down:

.. code-block:: text

   u_config_registers.force_mru$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)     128.7   1198.3 v
   eco2_repeater_8/Y (BUFx4f_ASAP7_75t_R)                              120.3   1427.3 v
   eco2_repeater_9/Y (BUFx5_ASAP7_75t_L)                               130.7   1558.0 v
   eco2_repeater_11/Y (BUFx4f_ASAP7_75t_R)                              86.8   1756.1 v
   eco2_repeater_12/Y (BUFx4f_ASAP7_75t_R)                              72.9   1829.1 v
   eco2_c52/Y (AO21x1_ASAP7_75t_R)                                      59.4   1888.5 v

The repair now leaves the repeaters at their planned size and sizes the new logic cells only
(``flow/stash_cache/eco2.tcl``).

The edit
--------

.. code-block:: text

   eco_cones: 8 changed ends, 1 new registers, 54 cells in their cones, 41908 ends compared over 4096 patterns
   [INFO FLW-0961] u_config_registers.force_mru$_DFFE_PP_ on clock leaf clknet_leaf_13_clock_spine_h0q1e1_1_north_delay_13_net, in the chain after u_init_control.drain_count\[7\]$_DFFE_PP_ ...
   [INFO FLW-0968] 12 repeaters on the new nets along the strip
   [INFO FLW-0963] 59 cells to place, 87 fill cells removed
   [INFO FLW-0964] 117 nets to route

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Instances against the base (``make eco2-count``)
     - 230 added (59 cells, 171 fill), 101 removed (14 cells, 87 fill), none moved or resized: 230
       of at most 300
   * - Edited netlist against the patched RTL (``make eco2-equiv``)
     - equivalent
   * - The ECO revision's testbench in the four-state simulator (``make eco2-bench``)
     - 12 of 12 runs pass
   * - Scan shift (``make eco2-scan-shift``)
     - 52 of 52 chains shift; chain 49 holds 11,650 flops
   * - Router
     - no violation; flow's final report WNS -190.8 ps, TNS -191.0 ns
   * - Sign-off's coverage of the revision's RTL (``--only coverage``)
     - 99.53% of lines, 99.16% of branches

Sign-off
--------

``signoff run signoff/stash_cache_eco2.toml --only parasitics,slack,clocks,electrical,corners,
frozen,placement -j 4`` was started on the rebuilt edit and had read four of its six timing sessions
when this record was written:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 1065 s
   PASS  frozen       10 of 10 items passed, 1174 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 14 changes

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off's tables, worst slack
     - Base, Run 37
     - ECO revision, Run 38
   * - Setup, function mode, SS
     - -214.6 ps, 7,189 ends, 311.8 ns
     - -216.1 ps, 7,252 ends, 319.4 ns
   * - Setup, function mode, TT
     - +0.8 ps
     - -0.4 ps, one end (``gen_core[0].u_response_merge.gen_entry[0].stored[109]``, a base path
       from the east half's send track)
   * - Setup, function mode, FF
     - +101.6 ps
     - +100.5 ps
   * - Hold, function mode SS, TT and FF, shift mode SS
     - +2.9 ps
     - +3.0 ps
   * - Slice 5's follower register, SS
     - +9.6 ps
     - -9.7 ps, through the selector's line and the new AO21 term

With the repeaters at their planned size the line from ``force_mru`` no longer decides the end; the
selector's line does, as in Run 32, and the new term costs 19.3 ps there. The other followers and
the new register keep at least 60.6 ps. Sizing the new term by the changed ends' own slack is the
next change to the edit. The TT miss lies on a base path that the edit does not touch and moves by
1.2 ps with the fill and coupling around the new cells. Shift mode at TT and FF, the electrical
check and the clock check had not reported; the clock tree is the base's with the new register on an
existing leaf, as the frozen check confirms.

Not run on this layout: sign-off's DRC, routing, antenna, grid, IR, power, the constraint audits,
gate-level simulation and mutants. CI does not build or check the ECO revision.
