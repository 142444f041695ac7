Run 47: every level rebuilt from a clean checkout on a new machine
====================================================================

Run 47 changes no layout. The machine was replaced, so every level was built again from the
committed files of commit 7da7a9a with ``make THREADS=8 final-stash_cache``, ``make THREADS=4 eco1``
and ``make THREADS=4 eco2``, and the databases were read with the project's scripts and parts of
sign-off. The builds give the recorded layouts again, and the slice signs off whole from this
checkout.

Build
-----

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Reading
     - Recorded run
     - Run 47
   * - Slice, synthesis to GDS and the three timing views
     - Run 22
     - 2.5 minutes
   * - First change (``make eco1``), count and proof
     - 120 of 300, equivalent (Run 31)
     - 120 of 300 (91 added, 29 resized, none moved), equivalent (9 s)
   * - Top, synthesis to GDS
     - 53 minutes for the route stage alone (Run 41)
     - 43 minutes in all (placement and tree 15, global route 3, routing and finish 25)
   * - Top, global-route overflow
     - 29,126 tracks on 27,399 gcell edges (Runs 29 and 41)
     - 29,126 tracks on 27,399 gcell edges
   * - Top, flow's final report at SS
     - WNS -189.35 ps, TNS -181.7 ns (Run 41)
     - WNS -189.35 ps, TNS -181.67 ns
   * - Top, hold passes on the routed design
     - pass 2: setup -189.25 ps, hold -0.03 ps (Run 41)
     - pass 2: setup -189.25 ps, hold -0.03 ps
   * - Second change (``make eco2``), count
     - 233 of 300 (Run 43)
     - 233 of 300 (61 cells and 171 fill added, one buffer resized, none moved)

The flow's own clock report (``make clock-report-cache_slice clock-report-stash_cache``) gives the
insertion delays of the integration notes exactly: the slice 386.2, 281.5 and 222.2 ps at SS, TT
and FF, the top's ``clk`` 1,009.9, 786.7 and 660.1 ps.

Checks of the project
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make equiv-cache_slice equiv-stash_cache``
     - both equivalent (10 s and 35 s)
   * - ``make eco2-equiv``
     - equivalent (33 s)
   * - ``make scan-shift SCAN_STAGE=6_final``, ``make eco2-scan-shift``
     - 52 of 52 chains shift on each revision
   * - ``make eco2-bench``
     - 12 of 12 runs pass
   * - ``make flat-timing``
     - function mode at SS missed (-189.4 ps on 4,907 ends, hold met), function mode at FF and
       shift mode met, as on Run 41; the target fails, as it must while the top misses setup
   * - ``make reset-x``, ``make eco2-reset-x``
     - failed at first, passed after the testbench change below

Reset check
-----------

The four random start states of ``make reset-x`` stopped at the first clock edge:

.. code-block:: text

   ERROR: rtl/top/response_merge.sv:121: response merge holds 6 responses
          Time: 476  Scope: reset_x_tb.dut.gen_core[4].u_response_merge
   reset_x: start state 1 did not run

The response merge's count check entered the RTL with commit ac503a8, and no landing's checks ran
the reset check after it, so the fault went unseen. In a random start the merge's count and the
reset synchronizer's output are both random, so at the first edge, while ``rst_n`` is low but
before the synchronizers have asserted their outputs, the check reads the start state. The
testbench now switches the design's assertions on at the release of ``rst_n``. A copy of the merge
whose check fails on every count stops the run 6.2 ns in, right after the synchronizers release,
and none before, so the checks are on for the whole window of the test. ``make reset-x`` and
``make eco2-reset-x`` pass from the unknown start and the four random ones, and ``make
reset-x-fails`` still fails on the RTL without the core ingress's reset. CI now runs both targets.

Sign-off
--------

``signoff run signoff/cache_slice.toml -j 4`` on this checkout, beside the top's build:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2819 s
   PASS  drc          3 of 3 items passed, 5192 s
   PASS  mutants      2 of 2 items passed, 5330 s
           note: survivor 32 (all): rtl/slice/response_queue.sv:161: bit 2 of a constant inverted ...
   figures: ... setup_slack_ns=0.015501 hold_slack_ns=0.012487 ... power_mw=200.79
   SIGNOFF PASS cache_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's setup (+15.5 ps) and hold (+12.5 ps) are Run 22's. The mutant survivor is the one that
Run 20 traced to a field that no port reads.

``signoff run signoff/cache_slice_eco1.toml -j 4``, the edited slice of this build:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 163 s
   PASS  mutants      2 of 2 items passed, 5239 s
   figures: ... setup_slack_ns=0.014165 hold_slack_ns=0.012487 ... power_mw=200.8
   SIGNOFF PASS cache_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its setup (+14.2 ps) and hold (+12.5 ps) are Run 31's, and ``make eco1-loop`` reads the recency
loop on sign-off's extraction as Run 31 did: +37.7 and +64.5 ps against the clock in banks 0 and 1
(base +115.6 and +115.5 ps).

The ECO revision's top (the rebuilt Run 43) passes sign-off's gate-level simulation for the first
time, ``signoff run signoff/stash_cache_eco2.toml --only gatesim -j 4``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1809 s

Each of the testbench's twelve runs, with both changes' test patches, passes on the synthesized and
the final netlist of the revision, from three random start states and from all ones.

The worst path
--------------

The flow's final report of the rebuilt top gives Run 41's worst path, with these lines at SS on the
flow's extraction:

.. code-block:: text

   1117.71 ^ gen_core[5].u_relay.head_entry[171]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     39.20   long_wire_12285/Y (BUFx12f_ASAP7_75t_L)  ... five stages of 31.7 to 39.2 ps
   1814.46 ^ gen_half[0].gen_core_lane[5].u_lane.u_next_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
   1717.93 ^ gen_half[0].gen_core_lane[5].u_lane.u_next_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)
    -73.07   library setup time
   -189.35   slack (VIOLATED)

The relay's register is clocked 107.8 ps after the mean register arrival (1,009.9 ps), through its
own clock gate and a tree of three levels below it, and the lane's clock gate, which sits above its
own tree, 244.0 ps before the mean. The data path takes 696.8 ps and the gate's setup
73.1 ps, so the path would meet with 190 ps less of the 351.8 ps between its two clocks. The same
crossing into the lane's registers, which are not gated at their capture, misses by less, since
those registers are clocked near the mean (design review, rows V16 and V18).
