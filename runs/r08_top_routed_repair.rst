Run 8: the top routed again, hold repaired on the routed design
===============================================================

The top was taken again from its floorplan to GDS with the M8 and M9 straps 2.4 um apart, hold
left alone before detailed routing, and the routed repair of ``flow/stash_cache/route_repair.tcl``
(flow of commit 0b243b7, RTL of commit b874179, the slice of Run 5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Cells after global routing
     - 246,376
     - 200,093
   * - Router DRC
     - 120 (M8 and M9 straps)
     - 0
   * - Setup WNS, own extraction, slow corner
     - -227.2 ps
     - -241.6 ps
   * - Hold WNS, own extraction, slow corner
     - -132.0 ps
     - -139.8 ps
   * - Setup and hold ends, the flow's final report
     - 6,905 and 5,914
     - 5,699 and 2,327
   * - Static drop, the flow's own analysis
     - 2.67%
     - 2.46%
   * - Mean clock arrival of the top's registers, slow corner
     - 569 ps
     - 577 ps (slices 576 ps)

The routed repair started from setup -889.5 ps and hold -352.3 ps as its own extraction read them,
and kept two rounds that left setup where it was and hold at -314 ps:

.. code-block:: text

   routed:           setup -889.5 ps, total -928.5 ns, hold -352.3 ps
   round 1, kept:    setup -890.7 ps, total -964.7 ns, hold -314.0 ps
   round 2, kept:    setup -890.8 ps, total -979.5 ns, hold -314.1 ps

(the layout tool's own lines are in ``tools/logs/r08_route_repair.txt``)

Sign-off's own extraction agrees with the repair's: in function at the slow corner setup misses by
1,009.8 ps on the lane payload from cores 2 and 3 into bank 11's arbiter, whose global routes go
round the crowded north band through some 30 repeaters, and hold misses by 354.3 ps (260.1 ps at
the fast corner) on core input ports into the gated core ingress registers:

.. code-block:: text

   func SS  setup -1.0098  gen_core[3].u_lane.out_payload[59] -> gen_bank[11].u_bank_arbiter.core_data[59]
   func SS  hold  -0.3543
   func FF  hold  -0.2601  core6_req_data[117] -> gen_core[6].u_core_ingress.gen_entry[0].stored_rest[117]

A session of the project's own with the slow corner alone read -241.6 ps; it priced the spine and
the long lanes lower than sign-off does, and its figure is not used. Its worst ends were the
response ports of core 7: each port register feeds 16 hold buffers before its
output buffer, because the output's hold check counts the port's clock against the mean arrival of
all registers with 5% derates on both, over about 580 ps of clock tree at the slow corner. The
flow's final report and the flat timing, which read the flow's SPEF, give -891.5 ps on a lane
payload path, where they price a spine stage at 40 to 48 ps against 17 to 20 in the other
extraction.

Checks on this layout:

* equivalence of the final netlist with the RTL (``make equiv-stash_cache``): equivalent, 21 s;
* scan shift (``make scan-shift SCAN_STAGE=6_final``): 52 of 52 chains shift, the top's chains of
  10,043 to 10,045 flops and the ring chain of 102;
* flat timing (``make flat-timing``): func slow -891.5 ps setup, 5,546 ends, hold -354.3 ps; func
  fast -394.6 ps setup, hold -260.9 ps; the slices inside the flat design miss setup by up to
  443.9 ps on their input paths, where alone they meet it, and meet hold (+28.7 ps); the flow's top
  SPEF leaves 5,858 drivers unannotated, so these figures are estimates.

Sign-off on this layout (``--only`` placement, size, structure, crossings, macros, grid, routing,
sdc, constrained, exceptions, parasitics, corners, slack, clocks, electrical, power and ir, 4
cores):

.. code-block:: text

   PASS   size, grid (53 minutes), parasitics, corners
   FAIL   structure    67 unread inputs not listed (core address byte offsets, fill kind,
                       address and last; listed since)
   FAIL   crossings    the ring handshake and the raw reset into the slices not listed (listed
                       since, not yet judged again)
   FAIL   electrical   slew 2.7 ns at clkbuf_5_1_0_ring_clk/A (limit 0.32 ns); the tree now puts a
                       buffer every 80 um
   FAIL   slack        26 of 42; setup -1.0098 ns func SS, hold -0.3543 ns func SS,
                       output hold -0.086 ns on core 7's response ports
   ERROR  placement    legal: check_placement gave no verdict
                       (vector::_M_range_check: __n (which is 864) >= this->size() (which is 675))

The legality check failed inside the tool, not on the layout; the layout flow's own
``check_placement`` on the same final database reports no fault. This stands in
``signoff/pending`` as a tool fault.
