Run 11: the top routed with planned repeaters and band clock lines
==================================================================

The top was taken from synthesis to GDS with the flow of commit 3a1a472: the repeaters of Run 10,
spread over their band and kept at BUFx12f, but with their layers left to the router, and the
ring clock on a line of spine repeaters. The RTL is that of commit b874179 and the slice that of
Run 5, rebuilt by the same flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 11
   * - Placed setup WNS, slow corner
     - -654.8 ps
     - -129.8 ps, TNS -62.8 ns, 1,736 ends (this run's placement report; the first version of
       this record gave -63.2 ps, the figure of Run 10's last trial, whose trunks were held to M4
       to M7)
   * - Cells after global routing
     - 200,093
     - 180,528; SLVT 7.4%
   * - Global route
     - no edge short of tracks
     - no edge short of tracks; 13,569 tracks over the adjusted capacity on 12,434 edges
   * - Setup WNS after global routing
     - not recorded
     - -544.8 ps, 4,820 ends
   * - Router violations
     - 0
     - 0 (149 at the fifth pass), 0 after each repair round
   * - Setup and hold, routed, own extraction
     - -889.5 ps, -352.3 ps
     - -362.8 ps, -216.6 ps
   * - After two rounds of routed repair
     - -890.8 ps, -314.1 ps
     - -362.9 ps, -180.9 ps, with 22,491 hold buffers; no pin over a slew or load limit
   * - Flow's final report
     - 5,699 setup and 2,327 hold ends
     - WNS -363.3 ps, TNS -374.7 ns; 3,588 setup and 1,226 hold ends

The repair rounds found no gain in setup:

.. code-block:: text

   routed:           setup -362.8 ps, total -370.2 ns, hold -216.6 ps, no pin over a limit
   round 1, kept:    setup -362.9 ps, total -370.1 ns, hold -180.8 ps
   round 2, kept:    setup -362.9 ps, total -373.0 ns, hold -180.9 ps

(the layout tool's own lines are in ``tools/logs/r11_route_repair.txt``)

Sign-off (``--only slack,electrical,clocks,crossings,sdc``, 6 cores) read the function mode as
follows, Run 8's figures beside:

.. code-block:: text

   func FF  setup -0.0158 ns  gen_core[0].u_lane.out_payload[75] -> gen_bank[11].u_bank_arbiter.core_data[75]
            hold  -0.1256 ns  stash1_data[51] -> gen_stash[1].u_stash_ingress.port_data[51]
            88 setup and 1,410 hold ends            (Run 8: setup -0.510, hold -0.260 ns)
   func TT  setup -0.1645 ns  gen_core[3].u_lane.out_request[11] -> gen_bank[11].u_bank_arbiter.core_data[29]
            hold  -0.1378 ns  stash1_data[51] -> gen_stash[1].u_stash_ingress.port_data[51]
            767 setup and 1,217 hold ends           (Run 8: setup -0.690 ns)
   PASS  crossings    6 of 6 items passed

At the slow corner, the corner that the specification's clock is set at:

.. code-block:: text

   func SS  setup -0.4326 ns  gen_core[3].u_lane.out_request[11] -> gen_bank[11].u_bank_arbiter.core_data[45]
            hold  -0.1531 ns  stash1_data[51] -> gen_stash[1].u_stash_ingress.port_data[51]
            4,594 setup and 1,221 hold ends         (Run 8: setup -1.0098, hold -0.3543 ns)

   setup ends by unit:  bank arbiters 1,812 (worst -0.433), response return 591 (-0.268),
                        core ingress 284 (-0.264), stash arbiters 806 (-0.179), slices 15 (-0.173),
                        stash ingress 291 (-0.083), lanes 407 (-0.080), stash lanes 247 (-0.067)

Sign-off reads 70 ps more setup miss than the routed repair's own extraction (-362.9 ps), where
Run 8 had agreed with it; the worst paths are the same. In shift mode only hold fails, on the same
stash port paths and by the same amounts. The electrical check passes (13 of 13), where Run 8
failed on the ring clock's 2.7 ns slew:

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        33 of 42 items passed

The stash port registers sit behind clock gates in the south band, which the balance brought to
within 30 ps of their band's free registers in the estimate, but the input delays count from the
mean arrival of all the top's registers, and the routed tree clocks these registers 120 to 180 ps
after it. The routed repair added 22,491 hold buffers and could not pad the port paths further
without breaking their setup budget.

Checks on this layout:

* equivalence of the final netlist with the RTL (``make equiv-stash_cache``): equivalent, 21 s;
* scan shift (``make scan-shift SCAN_STAGE=6_final``): 52 of 52 chains shift;
* the flow's ``check_placement`` on the final database: no fault. Sign-off's legality check,
  tried again, stopped inside the check once more (``vector::_M_range_check: __n (which is 935) >=
  this->size() (which is 675)``), so its ``tool:`` row stays;
* ``make check-floorplan-stash_cache``: 29 checks, none failed.

Not run on this layout: flat timing and a whole sign-off run. A whole run
started on Run 8's layout for the full report was killed by the machine's memory limit after 50
minutes, at its DRC step (40 GB), after lock, size, design, structure, equivalence, bench,
coverage and gatesim had passed.
