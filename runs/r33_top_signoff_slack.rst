Run 33: sign-off's reading of the rebuilt top (Run 29)
======================================================

Run 33 reads the top of Run 29, with the slice of Run 22, by sign-off's timing, electrical,
extraction and placement checks, by the project's flat timing and clock report, and by the scan
shift. No layout was changed. The checks ran in two runs of their own (``signoff run
signoff/stash_cache.toml --only slack,electrical,parasitics,corners`` and ``--only placement``);
the timing run took 89 minutes at 4 cores beside other work.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sign-off, function mode
     - Run 17 (steering before the rebuild)
     - Run 29
   * - Setup, slow corner
     - -359.8 ps, 5,271 ends, 529.7 ns
     - -200.2 ps, 7,188 of 75,262 ends, 295.1 ns
   * - Setup, typical corner
     - -96.2 ps, 530 ends
     - met
   * - Setup, fast corner
     - met
     - met
   * - Hold, worst of every corner and both modes
     - -24.1 ps at FF, 160 ends on stash port 1's inputs
     - met, +3.5 ps

Hold now meets at every corner in both modes, without a hold edit. Run 26's clock rework, which
hangs the input port registers on an early branch of their line, is in this layout, and the port
registers read 32 to 43 ps ahead of the reference register at FF (``make clock-report-stash_cache``).
The pending row for sign-off's hold was removed.

The worst setup paths are those that the plan has as the tightest, between the hubs and at the
fabric port:

.. code-block:: text

   -0.2001  gen_core[5].u_relay.head_entry[171]  ->  gen_half[0].gen_core_lane[5].u_lane.u_next_gate.u_icg
   -0.1962  fabric_out_ready (input port)        ->  u_fabric_egress.u_middle.home[0]
   -0.1825  gen_half[0].u_send_track.gen_capture[3].stored[23]  ->  gen_core[6].u_response_merge.gen_entry[2].stored[23]
   -0.1806  gen_core[7].u_relay.head_entry[171]  ->  gen_half[0].gen_core_lane[7].u_lane.in_ready

The relays' heads and the captured heads cross 736 um between the hubs, the segments that the
plan's wire reach table puts at 598 and 628 ps (Masan-SC design review, rows V16 and V18). The core
ports' inputs miss by 88 to 176 ps at their residue registers in the flow's own constraints, where
the port's 430 ps budget and the line's partial residues meet.

Flat timing (``make flat-timing``, the slices' netlists and parasitics in place of their views)
agrees: function mode misses setup at the slow corner by 189.4 ps on 4,907 ends, 38.2 ps of it
inside ``u_slice1`` on paths from the top, and meets hold (+4.8 ps slow, +0.4 ps fast). Shift mode
meets both at both corners. In Run 17 the fast corner missed hold by 18.5 ps on 336 ends.

Clock
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``make clock-report-stash_cache``
     - slow
     - typical
     - fast
   * - ``clk`` mean insertion at the top's registers
     - 1,009.9 ps
     - 786.7 ps
     - 660.1 ps
   * - Register arrivals, 5th to 95th percentile
     - 965.9 to 1,081.8 ps
     - 747.4 to 836.2 ps
     - 620.4 to 698.6 ps
   * - Launch minus capture, mean and largest over the 20 worst paths with a register at each end
     - 33.1 and 62.3 ps (10 paths)
     - 23.9 and 40.1 ps (17 paths)
     - 20.8 and 39.5 ps (9 paths)

The spread at the slow corner is 115.9 ps, against 35.7 ps in Run 26 on the steering before the
rebuild, with the same clock scripts. Read register by register on the flow's extraction
(``make clock-arrivals``, which counts from the clock port and so reads about 50 ps above the
report) and grouped by unit, the late registers are those of the north hubs:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Units, slow corner
     - Registers
     - Mean arrival
     - Later than 1,050 ps
   * - core lanes
     - 5,504
     - 1,127.3 ps
     - 5,456
   * - relays
     - 2,776
     - 1,117.7 ps
     - 2,765
   * - captures of the send tracks
     - 1,788
     - 1,112.4 ps
     - 1,628
   * - response merges
     - 4,384
     - 1,094.2 ps
     - 3,473
   * - core ingress, bank request stages, stash ingress, stash arbiters, fabric stages
     - 16,258
     - 1,037.4 to 1,056.9 ps
     - 7,961

The hubs' registers stand on the dense leaves inside the hub regions and are clocked 50 to 80 ps
after the rest, up to 1,260 ps in the east hub. Paths from a hub to a bank's request stage or to a
port launch late, while paths into a hub gain the same. The tree of the hubs is the next clock
change: balancing its leaves to the rest, or the useful part of the lateness kept where paths enter
the hubs.

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - Sign-off's electrical check
     - fails at SS in both modes: 2 pins over the slew limit by 1 ps, the A2 and A3 inputs of
       ``gen_bank[6].u_stash_arbiter._0359_`` at 0.321 ns against 0.32 ns; the flow's own report has
       no slew miss; listed in ``signoff/pending``
   * - Sign-off's extraction and corners checks
     - pass
   * - Sign-off's placement check
     - passes, 4 of 4 items, and says that nothing fails under the legality ``tool:`` row. The fault
       of Runs 8, 11, 17 and 20 (an index past the 675 rows) does not occur on this layout, which
       has the same 673 rows, so the row was removed; so was the ECO revision's, whose layout passes
       too
   * - Scan shift of both levels' final netlists (``make scan-shift SCAN_STAGE=6_final``)
     - 52 of 52 chains shift; the top's chains 48 to 50 hold 11,649 flops each and chain 51 102

Not run on this layout: sign-off's DRC, routing, antenna, grid, IR, the constraint audits, gate-level
simulation and the checks of the RTL and netlist, which CI and the earlier runs cover on the same
RTL only in part. No whole sign-off run of the top has been made.
