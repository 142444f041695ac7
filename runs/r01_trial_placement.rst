Run 1: trial netlist placed at both levels
==========================================

The first full-size synthesis and placement of both levels, on the RTL of commit 7ad3844 and the
flow of commit 440f47a, at the slow corner with scan flops, clock gates, 5% derates, the macros'
10% derate and 30 ps of setup uncertainty. Placement parasitics only; no clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Cells placed
     - Utilization
     - Setup WNS
     - Setup TNS
     - Failing ends
   * - ``cache_slice``
     - 26,580
     - 33,106
     - 56.1%
     - +56.8 ps
     - 0
     - 0
   * - ``stash_cache``
     - 77,491
     - 197,515
     - 50.5%
     - -1,021.1 ps
     - -2,397 ns
     - 7,010

The slice meets the clock. Its recency loop has 61.7 ps of slack, short of the 100 ps that the
plan keeps for the first ECO, and the way-mask inputs reach the scheduler's wait flags with 57 ps.

The top misses by a full period. The worst paths, from ``build/stash_cache/reports/3_place_summary.txt``:

.. code-block:: text

   Startpoint: gen_response[2].u_response_return.grant_far[2]$_DFF_P_
   Endpoint: gen_response[1].u_response_return.round_robin[1]$_DFFE_PP_
     1    0.7   22.7   54.4   54.4 ^ ...grant_far[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...  (23 repeaters between mid-strip and the bank and back)
                             1914.1   data arrival time
                            -1033.1   slack (VIOLATED)

* Response arbitration. Each port's arbiter reads every other port's grant through the shared OR
  that also drives the bank's send, so the path runs from mid-strip to the bank and back.
* One reset synchronizer gates every port and resets units along the whole 2 mm strip
  (-500 to -805 ps).
* Lane payload into the far bank arbiter (-890 ps) and the grant back to the lane (-659 ps).
* Gathers across the strip in one cycle: stash credits, set-dueling events, initialization done,
  parity errors (-290 to -513 ps), and the fill broadcast to the end slices (-490 ps).
* Repair buffered the long wires at 1.1 to 1.6 ps/um and stopped early, which added 113,000
  buffers to the top.

Top synthesis gave 77,491 cells against the plan's 33,000. The stash ingress line buffers
(6 credits of 4 beats on each port, 7,334 flops), the request lanes' replay buffers and the twelve
8:1 bank arbiter muxes of 165 bits account for most of it. The slice gave 26,580 cells against the
plan's 50,000. Both are within the sign-off size bar (1.5 times the locked cell counts).

Fixes that followed: the top RTL keeps every register-to-register path within half the strip
(mid-strip copies of the response grants, a reset synchronizer per region, one-hot lane
destinations, pipelined gathers and fill bus); the slice registers the way masks at its inputs and
shortens the recency loop; the flow prices long nets on the layers that carry them.
