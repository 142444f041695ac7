Run 25: ECO 2, the policy register, on the routed top
=====================================================

ECO 2 adds ``policy[0]`` at ring address 0x03, which holds every follower set at MRU insertion
(Masan-SC interface, Replacement and set dueling). The RTL patch, ``eco/eco2/rtl.patch``, gives
``config_registers.sv`` the flop, its write decode and its read-back, gives ``duel_selector.sv`` the
term that clears each slice's follower register, and adds to ``stash_cache.sv`` one wire and the two
port connections that carry the bit. The request and response paths of the top are not touched.
``make eco2`` applies the patches to a copy of the tree, synthesizes it with the top's own
settings and edits Run 17's routed database (``flow/stash_cache/eco2.tcl``); the flow's finish,
extraction and GDS merge then run on the edited database as they did for the base.

Cones
-----

Synthesis of the patched tree gives 87,094 cells against the base's 87,603, and its gates and nets
differ from the base's all over the netlist, so only the cones of the ends that changed are taken.
``scripts/eco_cones.py`` simulates both netlists over 4,096 patterns from the same register and port
values and finds them:

.. code-block:: text

   eco_cones: changed reg u_config_registers.force_mru$_DFFE_PP_ D (new register)
   eco_cones: changed reg u_config_sync.response_data[0]$_DFFE_PP_ D (reads a new register)
   eco_cones: changed reg u_duel_selector.follower_rank5[0]$_DFF_P_ D (reads a new register)
   ...
   eco_cones: 8 changed ends, 1 new registers, 55 cells in their cones, 36950 ends compared over 4096 patterns

Each end gets its cone of its own, beside the register that it feeds, and each cone input takes the
nearest copy of its signal in the base's buffer trees. Seven cone inverters gave way to inverted
copies already there (the selector's line along the strip, the access decode). The 19 gates that
the old cones leave without a load are swept, and ``force_mru``'s line along the strip gets 12
repeaters at the base's long-wire step of 130 um. The repair of the new nets added 4 cells, with
every net and cell of the base held. The 65 new cells took 96 fill cells' room; no cell of the base
moved or changed size. The router rerouted 124 nets and ended with no violation. The edit takes
3 minutes and the finish 3 more at 3 threads, and a second run gave the same DEF bit for bit.

The new flop is clocked from ``clknet_leaf_76_clock_spine_h1q0e0_1_north_delay_13_net``, a leaf of
the free ``clk`` tree, and joins top chain 49 between
``gen_response[7].u_response_return.upper_held[2]`` and
``gen_response[6].u_response_return.grant_far[11]``, both on that leaf. The scan shift shows chain 49
at 10,046 flops, one more than the base's 10,045.

Trials
------

The first layouts missed setup on the follower registers, whose new cones reach from mid-strip to
the slices' ends. Slack is from the flow's extraction at the slow corner, on the worst changed end.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Worst changed end, setup
   * - 1
     - one cone for all ends, placed at the mean of its pins
     - -1,038.5 ps, ``follower_rank5[0]``, from the slice reset's flop over the strip
   * - 2
     - a cone per end beside its register, on the nearest buffered copy of each input
     - -3,506.3 ps: the selector's tree starts with an inverter, so no same-polarity copy was found
       and the cones read the flop's own net across the strip
   * - 3
     - cone inverters replaced by the nearest inverted copy
     - -296.8 ps, from ``force_mru``
   * - 4
     - repeaters every 130 um on ``force_mru``'s line, the flop's own loads kept on the flop
     - -98.0 ps
   * - 5
     - setup repair limited to the new cells
     - +2.1 ps
   * - 6 (record)
     - the clock leaf chosen among free leaves only
     - +14.7 ps

Layouts 1 to 5 clocked the new flop from a leaf behind ``u_send_track``'s clock gate, 45 ps later
than the free leaves near it: the script misread the port of the cone file's clock line and so
accepted any leaf. Equivalence found it (``u_slice0.
follower_rank5`` differed in frame 6, with the follower register named as the suspect), and layout 6
reads the port correctly. The changed ends of layout 6, on the flow's extraction at the slow corner:

.. code-block:: text

   u_config_sync.response_data[0]$_DFFE_PP_/D     setup   35.00 (MET)   hold 264.51 (MET)
   u_duel_selector.follower_rank5[0]$_DFF_P_/D    setup   14.68 (MET)   hold  76.06 (MET)
   u_duel_selector.follower_rank5[5]$_DFF_P_/D    setup   83.37 (MET)   hold 262.51 (MET)
   u_config_registers.force_mru$_DFFE_PP_/D       setup  293.78 (MET)

.. list-table:: The flow's final report, base and ECO
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 25
   * - setup WNS
     - -298.49 ps
     - -298.49 ps
   * - setup TNS
     - -411.54 ns
     - -411.70 ns
   * - setup ends missed
     - 5,139
     - 5,142
   * - hold ends missed
     - 1
     - 1
   * - router violations
     - 0
     - 0

The three ends that the ECO adds to the flow's setup misses are not ECO ends, and were not read
one by one.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco2-count`` against Run 17's DEF
     - 212 added (65 cells, 147 fill), 0 moved, 0 resized, 115 removed (19 cells, 96 fill); PASS
       at 300
   * - ``make eco2-count-fails``
     - fails as it should: 301 fill cells moved, 513 counted
   * - ``make eco2-equiv``
     - EQUIVALENT in 40 s, the slices as black boxes
   * - ``make eco2-equiv-fails``
     - NOT-EQUIVALENT with one ECO gate changed, as it should
   * - ``make eco2-scan-shift``
     - 52 of 52 chains shift, chain 49 one flop longer
   * - ``make eco2-bench``, four-state
     - 12 of 12 runs pass; ``make bench-four-state`` on the base, 12 of 12
   * - ``make eco2-bench-fails``
     - the replacement run fails on follower registers that ignore the bit
   * - sign-off ``lock,design,bench,frozen,placement,goals``
     - lock, design, bench (Verilator, 12 of 12), frozen (10 of 10) and goals (``eco_instances`` 65,
       beats 10,000, latency 11, die area) pass; placement gives no verdict, as on the base
       (``check_placement`` stops at 936 >= 675)
