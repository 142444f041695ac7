Run 32: the ECO revision's top on the top of Run 29
===================================================

Run 32 builds the ECO revision's top: the second functional change (``policy[0]``,
``force_mru``, Masan-SC interface, Replacement and set dueling) as an edit of the routed top of Run
29, placing the edited slice of Run 31. The copy of the tree that ``make eco2`` patches now takes
the first change's RTL and testbench patches as well as the second's, so the revision is simulated
and proved as it ships, and its design file is written from the base's. The edit
(``flow/stash_cache/eco2.tcl``) is that of Run 25, which made the same change on the top of Run 17.

Its sweep of the gates that the new cones leave without a load stopped on this base: a net reached
the sweep's list twice, through two gates that it fed, and was read after it had been destroyed.
The sweep now notes the nets it destroys.

The edit
--------

Synthesis of the patched tree gives 106,076 cells against the base's 105,978. Simulated side by
side with the base's netlist over 4,096 patterns, it changes eight ends: the new register, the
ring read-back bit and the six slices' follower registers.

.. code-block:: text

   eco_cones: 8 changed ends, 1 new registers, 56 cells in their cones, 41908 ends compared over 4096 patterns
   [INFO FLW-0959] 15 cells swept
   [INFO FLW-0967] 9 new inverters replaced by inverted copies of their input
   [INFO FLW-0968] 12 repeaters on the new nets along the strip
   [INFO FLW-0963] 61 cells to place, 86 fill cells removed
   [INFO FLW-0964] 119 nets to route

The new flop is clocked from ``clknet_leaf_13_clock_spine_h0q1e1_1_north_delay_13_net``, a leaf of
the free ``clk`` tree, and joins top chain 49 between ``u_init_control.drain_count[7]`` and
``u_config_registers.gathered_parity[5][1]``. The router ended with no violation. Two runs of the
edit from the same inputs gave the same count and the same final report.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Instances against the base (``make eco2-count``)
     - 241 added (61 cells, 180 fill), 101 removed (15 cells, 86 fill), none moved or resized:
       241 of at most 300
   * - The count seen to fail (``make eco2-count-fails``)
     - 542 against the limit of 300 on a copy with 301 cells moved one site
   * - Edited netlist against the patched RTL, slices as black boxes (``make eco2-equiv``)
     - equivalent, in 44 s; NOT-EQUIVALENT on a copy with one gate of a cone changed (``make
       eco2-equiv-fails``, at ``u_slice0.follower_rank5``)
   * - The ECO revision's testbench in the four-state simulator (``make eco2-bench``)
     - 12 of 12 runs pass, on the RTL with both changes; the replacement run fails on a copy whose
       followers ignore the policy register (``make eco2-bench-fails``)
   * - Scan shift of the edited top and the edited slice (``make eco2-scan-shift``)
     - 52 of 52 chains shift; chain 49 holds 11,650 flops
   * - Flow's final report, slow corner
     - WNS -191.2 ps, TNS -183.7 ns, 3,988 setup ends (base: -189.4 ps, 3,816 ends); 2 hold ends,
       the worst -0.4 ps on ``core4_req_addr[7]`` (base: none)

Sign-off
--------

``signoff run signoff/stash_cache_eco2.toml --only lock,design,bench,frozen,equiv,goals,slack,
electrical,parasitics,corners -j 4`` ran on the edited top in 93 minutes, and ``--only placement`` in
a run of its own:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 788 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 15 changes
   PASS  equiv        6 of 6 items passed, 912 s
   PASS  bench        16 of 16 items passed, 923 s
   FAIL  electrical   11 of 13 items passed, 5546 s
   FAIL  slack        41 of 43 items passed, 5571 s
           fail setup/func/SS: -0.20238 ns (at least 0), gen_core[5].u_relay.head_entry[171]$_DFF_P_/QN to
           gen_half[0].gen_core_lane[5].u_lane.u_next_gate.u_icg/ENA; 7185 of 75264 endpoints miss, by 290.8 ns in all
   ERROR goals        3 of 4 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2
   figures: ... bench_hit_latency_cycles=12 ... setup_slack_ns=-0.20238 hold_slack_ns=0.003498 eco_instances=61

The bench ran 16 of 16 items on the RTL with both changes, and the frozen check found the base's
clock tree, placement, pins, outline and grid above M7 kept, with the new register and the 15
swept gates as the only exceptions. Setup and hold read as on the base: setup misses at the slow
corner on the base's paths between the hubs (-202.4 ps against -200.2 ps), TT and FF meet, and
hold meets at every corner (+3.5 ps), so the flow's two hold ends of -0.4 ps are not seen at
sign-off. The electrical check finds the base's two pins 1 ps over the slew limit. The goals
check wanted the outline's area, which only the placement check measures, and placement ran in a
run of its own, where it passed.

One end that the change touches misses. Slice 5's follower register, the farthest, takes the
selector through the new term of ``force_mru`` and reads -0.5 ps at the slow corner, against
+15.6 ps on the base; the other changed ends keep 63 to 582 ps. The term is one AO21x1 of the
regular threshold, copied from synthesis, which takes 41.3 ps at the end of the selector's
line along the strip:

.. code-block:: text

   long_wire_4194/Y (BUFx12f_ASAP7_75t_L)       35.5   1790.4 v
   eco2_c54/A2 (AO21x1_ASAP7_75t_R)             14.0   1804.4 v
   eco2_c54/Y (AO21x1_ASAP7_75t_R)              41.3   1845.7 v
   u_duel_selector.follower_rank5[5]$_DFF_P_/D         1845.8 v    slack -0.7

This reading, made with the layout tool's timer on sign-off's SPEF, gives -0.7 ps against the
-0.5 ps of sign-off's own check. The edit's repair had met the end on the flow's estimate. A second build with the repair aimed 25 ps above the clock changed no cell,
because the repair stops at the base's failing ends before it reaches this one, so that setting was
dropped. The end is listed in ``signoff/pending``; sizing the new term's cells by the changed ends'
own slack (an AO21x2 of the low threshold there) is the next change to the edit.

Not run on this layout: sign-off's DRC, routing, antenna, grid, IR, power, the constraint audits,
gate-level simulation, coverage and mutants. CI does not build or check the ECO revision.
