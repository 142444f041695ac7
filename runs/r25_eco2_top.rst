Run 25: ECO 2, the policy register, on the routed top
=====================================================

ECO 2 adds ``policy[0]`` at ring address 0x03, which holds every follower set at MRU insertion
(Masan-SC interface, Replacement and set dueling). The RTL patch, ``eco/eco2/rtl.patch``, gives
``config_registers.sv`` the flop, its write decode and its read-back, gives ``duel_selector.sv`` the
term that clears each slice's follower register, and adds to ``stash_cache.sv`` one wire and the two
port connections that carry the bit. The request and response paths of the top are not touched.
``make eco2`` applies the patches to a copy of the tree, synthesizes it with the top's own
settings and edits Run 17's routed database (``flow/stash_cache/eco2.tcl``). The flow's finish,
extraction and GDS merge then run on the edited database as they did for the base. The top places
the base's slice views, since the slice ECO is not built yet.

Cones
-----

Synthesis of the patched tree gives 87,094 cells against the base's 87,603, and its gates and nets
differ from the base's all over the netlist, so only the cones of the ends that changed are taken.
``scripts/eco2_cones.py`` simulates both netlists over 4,096 patterns from the same register and port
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
repeaters at the base's long-wire step of 130 um. The repairs that follow may change only the new
cells and the base's nets that feed them; they added 11 cells. The 72 new cells took 100 fill cells'
room, and no cell of the base moved or changed size. The router rerouted 131 nets and ended with no
violation. The edit takes 3 minutes and the finish 3 more at 3 threads, and a second run of the
same scripts gave the same DEF bit for bit.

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
     - -3,506.3 ps: the selector's tree starts with an inverter, so no copy of the same polarity
       was found and the cones read the flop's own net across the strip
   * - 3
     - cone inverters replaced by the nearest inverted copy
     - -296.8 ps, from ``force_mru``
   * - 4
     - repeaters every 130 um on ``force_mru``'s line, the flop's near loads left on the flop
     - -98.0 ps
   * - 5
     - setup repair limited to the new cells
     - +2.1 ps
   * - 6
     - the clock leaf chosen among free leaves only
     - +14.7 ps, but 8 slew misses
   * - 7 (record)
     - the base's nets that feed new cells open to the repair
     - +12.6 ps, no slew miss

Layouts 1 to 5 clocked the new flop from a leaf behind ``u_send_track``'s clock gate, 45 ps later
than the free leaves near it: the script misread the port of the cone file's clock line and so
accepted any leaf. Equivalence found it (``u_slice0.follower_rank5`` differed in frame 6, with the
follower register named as the suspect), and layout 6 reads the port correctly. In layout 6 the two
new inverters on ``u_config_sync.clk_state[2]``'s output took its slew to 505 ps against the limit of
320 ps, because the repair held every net of the base. Layout 7 lets it buffer those nets.

The changed ends of Run 25, on the flow's extraction at the slow corner:

.. code-block:: text

   u_config_sync.response_data[0]$_DFFE_PP_/D     setup  104.53 (MET)   hold 266.07 (MET)
   u_duel_selector.follower_rank5[0]$_DFF_P_/D    setup   12.60 (MET)   hold  76.11 (MET)
   u_duel_selector.follower_rank5[5]$_DFF_P_/D    setup  122.69 (MET)   hold 262.55 (MET)
   u_config_registers.force_mru$_DFFE_PP_/D       setup  357.03 (MET)

.. list-table:: The flow's final report, base and ECO
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 25
   * - setup WNS
     - -298.49 ps
     - -298.50 ps
   * - setup TNS
     - -411.54 ns
     - -411.42 ns
   * - setup ends missed
     - 5,139
     - 5,120
   * - hold ends missed
     - 1
     - 1
   * - slew, load and fanout misses
     - 0
     - 0
   * - router violations
     - 0
     - 0

No ECO end is among the missed ends, since all eight meet setup and hold. The 19 ends fewer were
not read one by one.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco2-count`` against Run 17's DEF
     - 229 added (72 cells, 157 fill), 0 moved, 0 resized, 119 removed (19 cells, 100 fill); PASS
       at 300
   * - ``make eco2-count-fails``
     - fails as it should: 301 fill cells moved, 530 counted
   * - ``make eco2-equiv``
     - EQUIVALENT in 46 s, the slices as black boxes
   * - ``make eco2-equiv-fails``
     - NOT-EQUIVALENT with one ECO gate changed, as it should
   * - ``make equiv-stash_cache`` on Run 17
     - the base's netlist is still EQUIVALENT to the base's RTL (40 s)
   * - ``make eco2-scan-shift``
     - 52 of 52 chains shift, chain 49 one flop longer
   * - ``make eco2-bench``, four-state
     - 12 of 12 runs pass; ``make bench-four-state`` on the base, 12 of 12
   * - ``make eco2-bench-fails``
     - the replacement run fails on follower registers that ignore the bit
   * - ``make eco2-reset-x``
     - PASS, the same control outputs from an unknown start and four random starts
   * - sign-off ``lock,design,bench,frozen,placement,goals,equiv,rtl,structure,crossings``
     - 9 checks pass: bench in Verilator 12 of 12, frozen 10 of 10 (the new flop and the 19 swept
       gates excepted), goals 4 of 4 (``eco_instances`` 72, 10,000 beats per 1,000 cycles, read-hit
       latency 11 cycles, die area), equiv and rtl with every register, output and slice input
       proved, structure 7 of 7, crossings 6 of 6 (91 crossings). Placement gives no verdict on
       legality, as on the base (``check_placement`` stops at 936 >= 675), and its other 3 items pass

Sign-off reads 72 cells added, 19 removed, none moved or resized and 557 nets rerouted. Its count
leaves fill cells out, which ``make eco2-count`` counts as well.

Timing
------

``signoff run signoff/stash_cache_eco2.toml --only parasitics,slack,corners,clocks,electrical,sdc,
constrained,exceptions -j 3`` extracted the ECO's layout and timed both modes at the three corners
(4 h 40 min in all, the constraint audit of both modes most of it). Parasitics, corners,
electrical (the worst slew a base repeater's, 300.4 ps of 320), clocks, sdc, constrained and
exceptions pass. Slack keeps the base's misses and adds none of its own:

.. code-block:: text

   fail setup/func/SS: -0.35998 ns, gen_core[7].u_lane.out_payload[89] to gen_bank[0].u_bank_arbiter.core_data[89];
        5289 of 65564 endpoints miss, by 529.9 ns in all
   fail setup/func/TT: -0.096256 ns; 530 of 65564 endpoints miss, by 27.19 ns in all
   fail hold/func/FF: -0.023736 ns, stash1_addr[26] to gen_stash[1].u_stash_ingress.port_addr[26];
        159 of 65556 endpoints miss, by 2.347 ns in all

.. list-table:: Sign-off's slack, base and ECO
   :header-rows: 1

   * - Figure
     - Run 17 (Run 19)
     - Run 25
   * - setup, SS
     - -359.8 ps, 5,271 ends, 529.7 ns
     - -360.0 ps, 5,289 ends, 529.9 ns
   * - setup, TT
     - -96.2 ps, 530 ends
     - -96.3 ps, 530 ends
   * - hold, FF (both modes)
     - -24.1 ps, 160 ends
     - -23.7 ps, 159 ends

The ECO's own ends, timed in a session of their own on sign-off's extraction with the same
constraints, all meet setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - End
     - Setup, SS
     - Hold, FF
   * - ``u_config_registers.force_mru``
     - +378.2 ps
     - +65.4 ps
   * - ``u_config_sync.response_data[0]``
     - +125.7 ps
     - +89.7 ps
   * - ``u_duel_selector.follower_rank5[0]`` to ``[5]``
     - +29.6, +164.2, +313.3, +584.3, +300.5, +145.1 ps
     - +31.5, +214.9, +75.9, +97.3, +38.0, +129.3 ps

The 18 more setup misses at SS are not ECO ends, and they were not read one by one.

Not run
-------

Of sign-off's checks, coverage, mutants, gatesim, size, macros, grid, routing, antenna, power, ir,
drc, lvs, rebuilt, levels, faults and record were not run on the ECO revision. The routing check
took about 28 hours on the base, and drc and ir need more memory and disk than this run had. The
flat timing across both levels (``make flat-timing``) and the clock report were not run on the ECO
revision either, and the slice views are still the base's. That a new value of ``policy[0]`` reaches
the banks in the second cycle after the edge that writes it is read from the RTL. The testbench
checks only that a stash line accepted after the write's response uses it.
