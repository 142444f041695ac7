Run 17: the top rebuilt with 0.216 um M5 straps (the layout of record)
======================================================================

The top was taken from its synthesized netlist (that of Run 11, RTL of the freeze) to GDS with the
flow of commit 4e91cd4: the supply grid's M5 straps at 0.216 um as in the slice (sign-off's deck
failed the 0.12 um straps of Run 12), and everything of Runs 12 to 16: the clock balance after the
tree, wide clock trunks, the routed line trim, the repair rounds, and two hold passes aiming at
40 ps. The slice is that of Run 14. This layout is the one in ``build/`` that the project's checks
and sign-off's runs below read.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 15 (0.12 um straps)
     - Run 17
   * - Placed setup (placement report, placement parasitics)
     - -129.8 ps, TNS -62.8 ns, 1,736 ends (Run 11's placement)
     - -136.8 ps, TNS -71.8 ns, 1,779 ends; hold +20.3 ps; SLVT 3.8%, utilization 51.2%
   * - After the tree and its balance (repair's own)
     - -236.6 ps (Run 12's tree)
     - -224.9 ps; leaves estimated at 947.1 to 988.7 ps
   * - Global route
     - 11,600 tracks over, no edge short; setup -459.9 ps
     - 9,133 tracks over, no edge short; setup -505.4 ps
   * - Routed line trim
     - 15 stages added, 4 taken out; -342.6 -> -287.9 ps
     - 16 stages added, 4 taken out; setup -295.1 ps after it
   * - After the repair rounds and hold passes
     - -288.1 ps setup, +0.4 ps hold
     - -298.0 ps setup, -0.9 ps hold
   * - Flow's final report
     - WNS -293.6 ps, TNS -315.5 ns, 4,710 setup ends, 0 hold ends
     - WNS -298.5 ps, TNS -411.5 ns, 5,139 setup ends, 1 hold end (-0.9 ps); no slew or load miss
   * - Router violations
     - 0
     - 0
   * - Design area (flow)
     - 378,302 um2
     - 383,373 um2, 53%

The hold passes at 40 ps put in 44,257 and 16,360 buffers, where Run 15's one pass at 10 ps put in
13,623: the margin pads every end under 40 ps at both of the flow's corners to mend 167 ends that
sign-off's fast corner reads short. A repair at the fast corner alone, on sign-off's own reading,
would cost far less; that is open.

Checks on this layout
---------------------

* equivalence of the final netlist with the RTL (``make equiv-stash_cache``): equivalent, 23 s;
* scan shift (``make scan-shift SCAN_STAGE=6_final``): 52 of 52 chains shift;
* flat timing (``make flat-timing``; both netlists, the flow's SPEF of each level, 587 drivers of
  the top without parasitics):

  .. code-block:: text

     func slow    setup -298.5 ps, 5,328 ends     hold  +9.4 ps
     func fast    setup  +19.6 ps                 hold -18.5 ps, 336 ends (top alone -0.2 ps)
     shift slow   met: setup +684.2 ps, hold +9.4 ps
     shift fast   setup +830.7 ps                 hold -18.5 ps, 336 ends
     slow corner, inside the flat design: the slices miss setup on paths from the top by 33.0 to
     131.4 ps (u_slice5 to u_slice0), where alone they meet it (+16.7 ps); hold +28.7 ps
     fast corner: the worst hold ends are core 3's ingress write index and stash port 1's address
     registers (-18.5 and -17.3 ps)

  Flat timing reads the top's setup as the top alone does (-298.5 ps), and hold at the fast corner
  18.3 ps worse than the top alone, where the slices' views meet the top's ports.
* ``make handoff`` wrote the hand-off views of both levels from this layout and the slice of Run 14.

Sign-off on this layout
-----------------------

``signoff run signoff/stash_cache.toml --only slack,electrical,parasitics,corners`` (3 cores) read:

.. code-block:: text

   func SS  setup -359.8 ps  gen_core[6].u_lane.out_request[0] -> gen_bank[0].u_bank_arbiter.core_data[64]
            hold  +11.1 ps
   func TT  setup  -96.2 ps   hold +7.1 ps
   shift SS setup +7,381.6 ps hold +11.1 ps
   func FF  setup  +14.9 ps   hold -24.1 ps  stash1_addr[26] -> gen_stash[1].u_stash_ingress.port_addr[26]
   shift FF not yet read when this record was written

Against Run 15 (0.12 um straps, sign-off -321.5 ps at SS) the wider straps cost 38 ps of setup at
the slow corner; sign-off now reads 61 ps more setup miss than the flow's own final report. An
earlier try that also took the routing, clocks and DRC checks was stopped when its own process
reached 45 GB in the routing check, on a machine of 47 GB; the deck has not judged this layout.
Sign-off's legality check, tried again, stopped inside the check as before (936 >= 675).
