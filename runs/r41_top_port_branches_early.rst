Run 41: the top with the port branches ahead of the mean again
===============================================================

Run 41 is the top of record. It runs the route stage of the top again from the global route of
Runs 29 and 37, with the routed clock trim of Run 29, which keeps the input port registers' branches
ahead of the mean clock arrival. Run 37 had centred those branches on the mean, and sign-off's setup
at the slow corner fell from -200.2 ps to -214.6 ps.

Cause
-----

With the port registers clocked about 100 ps later, the hold passes put chains of hold buffers on
the core and stash inputs (106,559 hold buffers in all). The core ports' valid and address inputs
also feed the core ingress's clock gate enables, so the same buffers lie on those setup paths. Run
37's worst path runs from ``core5_req_valid`` through nine hold buffers (a BUFx8 and eight BUFx5) to
``gen_core[5].u_core_ingress.gen_entry[1].u_gate.u_icg/ENA`` at -214.6 ps. Splitting each input
so that its hold delay reaches only the port registers would need a net split at every port bit,
and the early branches of Run 29 meet hold without any, so those were restored and the clock
check's miss is listed.

Change
------

``flow/stash_cache/clock_line_trim.tcl`` and ``flow/stash_cache/config.mk`` return to their state
before commit 9eecbbb. The centring trim is kept in ``flow/stash_cache/retired/`` and runs at that
commit. Only the route stage and the finish ran again (53 minutes at 8 threads):

.. code-block:: text

   [INFO FLW-0987] clock line trim: target 984.3 ps, 47 stages added and 18 taken out on 25 lines; 210 delay cells added and 98 taken out on 190 of 197 gates ...
   [INFO FLW-0980] hold pass 2 on the routed design: overflow 352.0 edges 347 violations 0 setup -189.25 hold -0.03

The layout is that of Run 29 again: the flow's final report and the clock report give Run 29's
figures to the last digit, and sign-off reads the same ends and total.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reading
     - Run 29
     - Run 37
     - Run 41
   * - Flow's final report, setup
     - -189.4 ps, 3,816 ends
     - -189.8 ps, 4,106 ends
     - -189.35 ps, 3,816 ends, TNS -181.7 ns
   * - Flow's final report, hold
     - no end
     - 2 ends, -0.5 ps
     - no end
   * - Router violations
     - 0
     - 0
     - 0
   * - Input port registers against the reference, SS (``make clock-report-stash_cache``)
     - -57.6 to +9.9 ps
     - -44.0 to +21.4 ps
     - -57.6 to +9.9 ps
   * - Sign-off setup, function mode, SS
     - -200.2 ps, 7,188 ends, 295.1 ns
     - -214.6 ps, 7,189 ends, 311.8 ns
     - -200.15 ps, 7,188 ends, 295.1 ns

The routed netlist is proved equal to the RTL (``make equiv-stash_cache``, 59 s) and the scan shift
passes on all 52 chains (``make scan-shift SCAN_STAGE=6_final``).

Sign-off
--------

Within one sign-off run the top's timing sessions and constraint audits go one at a time, and the
clock check's audit takes about three hours for each mode, so a whole run of the clock check takes
about eight hours. Each mode was therefore read in a run of its own, on a copy of the configuration
that keeps that mode alone, the two revisions' four runs side by side. The runs were those of
``make signoff-modes`` with their own output folders (``signoff run
build/modes/stash_cache_func.toml --only parasitics,slack,clocks,electrical,corners -j 2 --out
build/so_r41_stash_cache_func``, and the same for ``_shift``).
Placement was read by a run of the whole configuration, which was stopped after that check when
the mode runs began:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 1006 s

Sign-off's items, function run first, then the shift run:

.. code-block:: text

   OPEN  slack        20 of 21 items passed, 3964 s
           fail setup/func/SS: -0.20015 ns (at least 0), gen_core[5].u_relay.head_entry[171]$_DFF_P_/QN to
           gen_half[0].gen_core_lane[5].u_lane.u_next_gate.u_icg/ENA; 7188 of 75262 endpoints miss, by 295.1 ns in all
           pass setup/func/TT: 0.002347 ns ... pass setup/func/FF: 0.10298 ns
           pass hold/func/FF: 0.003495 ns (the least hold slack of any corner)
   OPEN  electrical   6 of 7 items passed, 3928 s
           fail slew/func/SS: 2 pins over; worst gen_bank[6].u_stash_arbiter._0359_/A3 0.321 ns (at most 0.32)
   PASS  corners      8 of 8 items passed, 3965 s
   PASS  parasitics   3 of 3 items passed, 3961 s
   FAIL  slack        21 of 22 items passed, 3957 s
           fail pending/setup/*: nothing fails under the pending row stash_cache:slack:setup/*: remove the row
   OPEN  electrical   6 of 7 items passed, 3920 s    (slew/shift/SS, the same 2 pins)

The shift run's one failed slack item is the split's own: its configuration holds no function
mode, so the function mode's pending row matches nothing there. Every shift item meets (setup
+670.9 ps at SS, hold +3.5 ps at FF).

The port groups at the slow corner, from the function run's tables (``make port-budgets
PORT_SIGNOFF=build/so_r41_stash_cache_func``); every group meets at TT and FF, and hold is met at
every group (at least +11.1 ps):

.. code-block:: text

   group           in setup     in hold   out setup    out hold
   core0              -91.4        22.5       237.5       102.0
   core1              -39.4        20.1       123.9       162.3
   core2             -133.4        76.5       187.7       190.5
   core3             -116.5        54.9       132.6       144.3
   core4             -111.5        45.8       142.1       187.9
   core5             -148.9        99.3       157.5       223.1
   core6              -67.7        32.0       147.8       245.8
   core7              -90.9        33.3       136.2       242.6
   stash0             -34.3       115.8       138.6       209.6
   stash1             -36.6       120.5       167.6       225.6
   fabric_out        -196.2       124.1       120.3       198.7
   fabric_in          -14.4       164.0       153.4       204.5
   ring              3106.0       103.3      3754.0       129.6

The clock check reported after 15,373 s:

.. code-block:: text

   OPEN  clocks       5 of 8 items passed, 15373 s
           fail port_skew/func/SS/clk: 0.065269 ns (at most 0.0476), gen_stash[0].u_stash_ingress.port_addr[2]$_DFF_P_/CLK
           at 0.9633, mean 1.029; 607 of 4544 port registers over
           fail port_skew/func/TT/clk: 0.054227 ns (at most 0.0476) ... 387 of 4544 port registers over
           fail port_skew/func/FF/clk: 0.054936 ns (at most 0.0476) ... 387 of 4544 port registers over

In shift mode every clock item passes; its one failed item is the split's own pending row.

Not run on this layout: sign-off's DRC, routing, antenna, grid, IR, power, crossings, the
constraint audits, gate-level simulation, coverage and mutants. Run 29 is the same layout, so the
readings of Runs 33 and 35 on it stand.
