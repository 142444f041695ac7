Run 37: the input port registers centred on the mean clock arrival
===================================================================

Run 37 is the top of Run 29's steering and placement with the routed clock trim changed a second
time, and it is the layout of record. Run 36 had left the stash ports' registers 52 to 73 ps ahead
of the reference register at the slow corner, because the trim measured the mean before its own
edits moved it and held each branch's latest register ahead at its worst corner, while a branch's
offset differs between the corners by up to 50 ps.

Change
------

``flow/stash_cache/clock_line_trim.tcl`` now works in two steps on extracted wires. The lines and
the clock gates are trimmed first, as before. The design is then extracted again, and each port
branch and each gate of port registers is moved by whole stages or delay cells until the middle of
its registers' arrivals lies on the mean of all the top's registers, averaged over the slow and fast
corners. The route stage was run again from the global route of Run 36, which is that of Run 29
(29,126 tracks over on 27,399 gcell edges); nothing before it changed.

.. code-block:: text

   [INFO FLW-0987] clock line trim: target 984.3 ps, 26 stages added and 10 taken out on 14 lines; 181 delay cells added and 89 taken out on 174 gates ...
   [INFO FLW-0984] clock line trim: ports against the mean of all registers, 1006.3 ps, 38 stages added and 0 taken out on 10 branches; 61 delay cells added and 2 taken out on 16 gates ...
   [INFO FLW-0980] hold pass 2 on the routed design: overflow 474.0 edges 458 violations 0 setup -189.70 hold -0.74

Seven branches lay 102.6 to 116.4 ps ahead of the mean and took five or six stages each. The
repair rounds and the two hold passes then inserted 106,559 hold buffers, about as many as in Run
36 (105,090), and left 121,005 timing repair buffers among 311,694 standard cells.

Results
-------

The flow's clock report (``make clock-report-stash_cache``) gives the input port registers against
the reference register of the port budgets:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Earliest to latest, flow's extraction
     - SS
     - TT
     - FF
   * - Run 36, core groups
     - -42.7 to +8.7 ps
     - -44.2 to +6.3 ps
     - -44.9 to +5.6 ps
   * - Run 36, stash groups
     - -72.6 to -52.2 ps
     - -38.2 to -24.1 ps
     - -24.7 to -5.6 ps
   * - Run 37, core groups
     - -21.9 to +21.4 ps
     - -21.2 to +13.3 ps
     - -27.0 to +9.9 ps
   * - Run 37, stash groups
     - -44.0 to -16.4 ps
     - -24.1 to +2.5 ps
     - -12.7 to +16.1 ps

Sign-off
--------

``signoff run signoff/stash_cache.toml --only parasitics,slack,clocks,electrical,corners,
crossings,placement -j 6`` read the layout in about two hours beside the ECO revision's run:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 7628 s
           fail setup/func/SS: -0.21456 ns (at least 0), core5_req_valid to gen_core[5].u_core_ingress.gen_entry[1].u_gate.u_icg/ENA; 7189 of 75262 endpoints miss, by 311.8 ns in all
   OPEN  electrical   11 of 13 items passed, 7591 s
           fail slew/func/SS: 2 pins over; worst gen_bank[6].u_stash_arbiter._0359_/A3 0.321 ns (at most 0.32) ...
   PASS  corners      11 of 11 items passed, 7631 s
   PASS  parasitics   3 of 3 items passed, 7619 s
   PASS  placement    4 of 4 items passed, 3098 s
   PASS  crossings    6 of 6 items passed, 3197 s

The clock check had not reported when this record was written: it runs after an audit of each
mode and corner, which took about 2.5 hours on earlier layouts, and it stays listed in
``signoff/pending`` with the flow's clock report as the only reading of the port registers.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sign-off, worst slack
     - Run 29 (Run 33)
     - Run 37
   * - Setup, function mode, SS
     - -200.2 ps, 7,188 ends, 295.1 ns
     - -214.6 ps, 7,189 ends, 311.8 ns
   * - Setup, function mode, TT and FF
     - met
     - +0.8 ps and +101.6 ps
   * - Hold, worst of every corner and both modes
     - +3.5 ps
     - +2.9 ps (function and shift at FF)
   * - Slew at SS
     - 2 pins 1 ps over
     - the same 2 pins 1 ps over

The port groups at the slow corner, from sign-off's tables (``make port-budgets``):

.. code-block:: text

   group           in setup     in hold   out setup    out hold
   core0             -119.2        34.6       233.7       100.6
   core1              -91.1        24.5       126.4       157.4
   core2             -203.3        84.0       198.7       192.1
   core3             -198.6        67.4       129.6       143.9
   core4             -156.0        63.3       139.2       174.7
   core5             -214.6        99.9       155.6       224.7
   core6              -91.1        34.5       148.0       239.6
   core7              -90.8        38.9       142.8       226.5
   stash0             -61.4        98.3       133.8       209.8
   stash1             -64.9       126.5       170.4       220.1
   fabric_out        -125.2       139.5       135.9       197.7
   fabric_in          -16.4       166.1       175.7       200.0
   ring              3106.1       103.3      3754.0       129.6

Every group meets at TT and FF, and hold is met at every group (at least +12.2 ps, stash port 1
at FF). The worst setup paths now start at the core ports' valid inputs. The port gates and
registers are clocked about 100 ps later than in Run 29, so the hold passes put hold buffers on the
inputs, and those buffers lie on the paths to the core ingress's gates as well (sign-off's setup
report, each chain of hold buffers on one line):

.. code-block:: text

   core5_req_valid (in)                                   1.5304 v
   hold1552454/Y (BUFx8_ASAP7_75t_R)          0.0387      1.5691 v
   input1169114/Y (BUFx4f_ASAP7_75t_R)        0.0312      1.6003 v
   hold1648052/Y ... hold1648056/Y (5 x BUFx5) 0.1760     1.7760 v
   gen_core[5].u_core_ingress._0975_/Y (NAND2x1)         1.8149 ^
   gen_core[5].u_core_ingress.gen_entry[1].u_gate._02_/Y  1.8356 v
   hold1569871/Y ... hold1569873/Y (3 x BUFx5) 0.1095     1.9451 v
   gen_core[5].u_core_ingress.gen_entry[1].u_gate.u_icg/ENA   slack -214.6 ps

The fabric port's ready input improved from -196.2 to -125.2 ps, and the paths between the hubs
read as before (-200.6 ps). The flow's final report has 2 hold ends at -0.5 ps on its own
extraction that sign-off does not see; they stand in ``signoff/pending``.

The routed netlist is proved equal to the RTL (``make equiv-stash_cache``, 63 s), the scan shift
passes on all 52 chains (``make scan-shift SCAN_STAGE=6_final``), and the floorplan check walks
every chain. Not run on this layout: sign-off's DRC (started and stopped for memory beside the two
timing runs), routing, antenna, grid, IR, power, the constraint audits, gate-level simulation and
mutants.
