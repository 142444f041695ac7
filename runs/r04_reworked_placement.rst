Run 4: placement after the timing rework
========================================

Both levels placed again at full size on the reworked RTL (slice commit 5d1d933, top commit
49b4d72) with the flow of commits 4461bf1 and 721a84a, at the slow corner with placement
parasitics, scan flops, clock gates, derates and uncertainty. No clock tree yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Cells placed
     - SLVT
     - Utilization
     - Setup WNS
     - Setup TNS
     - Failing ends
   * - ``cache_slice``
     - 26,574
     - 33,000
     - 1.5%
     - 56.0%
     - +44.0 ps (loop bound 852 ps)
     - 0
     - 0
   * - ``stash_cache``
     - 76,966
     - 137,933
     - 5.0%
     - 50.6%
     - -262.3 ps
     - -397 ns
     - 4,500

The slice's worst path is now the recency loop against its 852 ps bound, so the loop keeps
144 ps against the clock, over the 100 ps kept for the first ECO (run 1: 61.7 ps).

The top improved from -1,021 ps to -262.3 ps. Per-region reset synchronizers, mid-strip send
tracking, pipelined gathers and fill stages removed every path of run 1 that crossed more than half
the strip. Pricing long nets on M4 and M5, clearing the placer's trial buffers before repair and
allowing strong SLVT buffers brought long lanes to about 0.56 ps/um and the placed cell count down
by 60,000. The misses left are one kind of path, the lane request into the far bank arbiter:

.. code-block:: text

   gen_bank[0].u_bank_arbiter.core_data[113]$_DFF_P_/D  888.58 1150.88 -262.30 (VIOLATED)
   gen_bank[2].u_bank_arbiter.core_data[62]$_DFF_P_/D   888.95 1150.48 -261.53 (VIOLATED)

The example from core 7's lane to bank 0 runs 1,070 um through 8 repeaters (648 ps) and then
11 gates and 416 ps inside the arbiter (request select, round robin and the 8:1 payload mux). The
bank grant back to the lane (-184 ps), the slice response data to the response bus register
(-159 ps) and the response lookahead into the arbiters (-141 to -151 ps) follow.

Next: the arbiter's cone behind the long wire has to become a register or two gates deep. Options
under study are a registered request decode at the arbiter's input with the 8:1 select taken from
the previous cycle's grant, or moving each lane's mid-strip register toward the banks it serves so
that no lane wire exceeds a third of the strip. Either must keep the 11-cycle read hit or state why
it takes 12.

Checks on this placement: early sign-off passes at both levels (SIGNOFF PARTIAL, no failure), and
the floorplan target check passes (16 of 16 on the slice, 29 of 29 on the top).
