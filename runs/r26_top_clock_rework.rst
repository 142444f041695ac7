Run 26: clock gates trimmed on routed wires, port registers clocked early
==========================================================================

On Run 17's routed layout sign-off read the worst lane path launched 135 ps after its capture, with
the clock's 5% variation (Masan-SC design review, row T1). The flow's own extraction shows the
cause. The routed trim had moved only the register lines, and the gated registers' means lay from
-43.4 to +39.1 ps about the mean at the slow corner: the lanes' gates and ``send_track``'s capture
gates late, the fabric egress gates early. Each of those gates had been given its delay cells on the
tree stage's estimate (three to six cells, 17.6 ps each once routed), and the routed tree did not
keep it. The input port registers were late as well. At the fast corner stash port 1's registers
came 28.2 ps after the reference register of the port budgets, so each stash input needed about 130
ps of hold delay, which its setup budget at SS could not give (Masan-SC design review, row T2).

Run 26 is the top of the present RTL (the placement of Run 17) built again from its placement
through the tree, routing and the finish with commit 6530328, at 4 threads. Three changes were made.

* The registers that a core or stash input reaches through at most two logic cells (data, address,
  valid, last and the core write index, 2,986 in all) hang on a branch that leaves their tap's
  register line four stages before its end. The gated ones (the core ingress entries) keep their
  gate line. The balance after the tree sets each branch, and the delay cells of each gate of port
  registers, so that the latest port register lies 10 ps ahead of the free registers' mean at the
  slow corner and in proportion at the fast one.
* The balance judges port registers at both corners. A first tree judged at the slow corner alone
  put the stash registers 18 ps ahead at SS but 6 ps after the reference at FF, because the south
  lines, with their drop over the slice, scale less between the corners than the mean does.
* After detailed routing the trim reads every clock gate as well as the lines, on extracted wires.
  It takes out or adds delay cells until each gate's registers meet the mean, and a gate that is
  still late by more than a cell with no cells left climbs one level up its tree. Port branches
  and port gates are trimmed by their latest register, rounding down.

What the routed trim read and did:

.. code-block:: text

   clock line trim: clock_spine_h0q1e1_1_north_delay at +35.0 ps, -2 stages of 20.4 ps
   clock line trim: clock_spine_h1q1e0_1_south_ports at -43.2 ps, 2 stages of 19.9 ps
   clock line trim: gen_stash\[0\].u_stash_ingress.gen_beat\[12\].u_gate.u_icg at +37.3 ps, +0 cells, climbed 38.6 ps
   clock line trim: target 971.0 ps, 23 stages added and 4 taken out on 20 lines; 66 delay cells
   added and 72 taken out on 98 of 125 gates (cell 17.6 ps), 5 climbed, 3 still late:
   overflow 1.0 edges 1 violations 0 setup -384.3 hold -99.8

Results
-------

Arrivals are midway between the early and the late edge, from ``make clock-report-stash_cache`` on
each layout (flow's own extraction, one corner a session). Run 17's spread and path figures are its
clock reports with the present report script; its port figures were read by the port section of
that script alone on the same database and SPEF. The launch minus capture column is over the 20
worst setup paths. Port figures are the latest port register's arrival minus the reference
register's, and the worst slack on paths from the inputs, over the eight core and two stash ports.

.. list-table::
   :header-rows: 1

   * - Corner, run
     - Mean insertion
     - Arrival min, 5%, median, 95%, max
     - Launch minus capture, mean and largest
     - Port registers against the reference (core, stash)
     - Hold from the inputs (core, stash)
     - Setup from the inputs (core, stash)
   * - SS, Run 17
     - 959.2 ps
     - 916.0, 928.8, 959.3, 989.5, 1,010.9
     - 20.1, 29.0
     - -8.3 to +20.4, +11.1 and +20.3
     - +69.8 to +105.3, +102.0 and +93.8
     - -124.4 to -10.0, -35.0 and -39.0
   * - SS, Run 26
     - 971.2 ps
     - 927.4, 952.3, 972.1, 988.0, 1,001.7
     - 3.1, 17.0
     - -22.2 to -5.7, -22.0 and -33.1
     - +20.6 to +60.0, +75.5 and +75.6
     - -61.3 to +14.0, +23.2 and +13.8
   * - TT, Run 17
     - 743.9 ps
     - 711.5, 717.5, 745.2, 764.3, 783.3
     - 15.2, 30.5
     - -7.8 to +29.0, +20.2 and +22.9
     - +13.7 to +30.5, +28.3 and +25.1
     - +94.5 to +150.0, +148.6 and +141.6
   * - TT, Run 26
     - 754.1 ps
     - 722.5, 731.0, 755.6, 772.6, 783.7
     - 14.9, 28.4
     - -22.1 to -9.3, -11.8 and -14.8
     - +13.6 to +29.4, +44.1 and +41.3
     - +107.0 to +145.4, +147.0 and +141.3
   * - FF, Run 17
     - 622.2 ps
     - 589.2, 597.3, 622.2, 645.3, 657.2
     - 21.9, 34.3
     - -7.4 to +33.0, +24.8 and +28.2
     - +5.9 to +26.9, +7.9 and +7.2
     - +168.1 to +206.2, +217.9 and +194.6
   * - FF, Run 26
     - 631.3 ps
     - 596.5, 604.6, 632.7, 651.4, 666.7
     - 18.8, 33.6
     - -18.6 to -9.1, -5.6 and -4.1
     - -3.2 to +13.0, +9.0 and +7.7
     - +193.6 to +227.5, +225.6 and +219.8

Every port's latest register is now clocked ahead of the reference at every corner, by 4.1 to
33.1 ps. The earliest lies 43.8 ps ahead of the mean at SS, within the 47.6 ps that sign-off allows.
The stash inputs gained 53 and 58 ps of setup at SS and kept their hold at FF. The core ports miss
setup at SS at the handshake counter ``held`` (down to -61.3 ps on core 2) and at one entry gate's
enable (core 5, -3.1 ps), which is clocked earlier with its registers. The counters lie three or
more logic cells from the pin and were left on their lines. At FF the hold passes left six core
ports 0.8 to 3.2 ps short of hold, five of them at the counters (``held``, ``held_any``,
``ready_reg``) and core 0 at its write index.

The gates no longer set the spread at the slow corner. The 109 gates of other registers lay from
-43.4 to +39.1 ps about the mean on Run 17 (66 of them more than a cell off) and from -6.8 to
+26.9 ps on Run 26 (8 more than a cell off), read by the same script on each final database. The
register arrivals between 5% and 95% spread over 35.7 ps at SS, against 60.7 ps, and the worst
lanes are launched at most 17.0 ps after their capture, against 29.0 ps.

The tree stage, on placement parasitics, read the same way before routing (Run 17's tree was rebuilt
unchanged from this placement as the reference):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run 17's tree
     - Run 26's tree
   * - Arrival 5% to 95%, SS
     - 949.1 to 966.7 ps
     - 936.0 to 967.3 ps (port registers from 915.7 ps)
   * - Launch minus capture, SS, mean and largest
     - 9.6, 11.9 ps
     - 1.4, 5.6 ps
   * - Stash registers against the reference, FF
     - +22.4 and +28.3 ps
     - -1.3 and -6.5 ps
   * - Hold from the inputs, FF (no hold repair yet)
     - core -76.7 to -99.8 ps, stash -122.8 and -129.4 ps
     - core -34.4 to -50.3 ps, stash -60.5 and -54.7 ps
   * - Setup WNS, SS
     - -224.9 ps
     - -236.3 ps

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 26
   * - Global route
     - 9,133 tracks over, setup -505.4 ps
     - 11,447 tracks over, setup -483.7 ps
   * - After the routed trim
     - setup -295.1 ps
     - setup -384.3 ps
   * - Hold buffers of the two routed hold passes
     - 44,257 and 16,360
     - 41,779 and 23,546
   * - Flow's final report
     - WNS -298.5 ps, TNS -411.5 ns, 5,139 setup ends, 1 hold end
     - WNS -394.0 ps, TNS -384.0 ns, 4,136 setup ends, 0 hold ends
   * - Router violations
     - 0
     - 0
   * - Design area
     - 383,373 um2
     - 383,458 um2

Setup at SS is 95.5 ps worse than on Run 17, and the fast corner now misses setup on the same lanes
(-49.5 ps, against +19.6 ps). The loss lies in the lanes' data paths and not in the clock. The
worst path, core 0's lane into bank 11's arbiter, takes 1,034 ps from the launch register's output
to the capture pin, with repeater segments of up to 92 ps of wire, while its launch clock comes
9.7 ps before its capture. Detailed routing started from more overflow than Run 17's (11,447 tracks
against 9,133). Whether the extra clock cells in the north
band's spine row add to that (the core write index branches, which have no tree below them, took
10 to 13 stages of their own) was not tested, and neither was a second route of the same tree.

Sign-off
--------

``signoff run signoff/stash_cache.toml --only parasitics,slack -j 4`` on this layout (81 min at 4 cores):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        37 of 42 items passed
         fail setup/func/SS: -0.43846 ns ... 4574 of 65562 endpoints miss, by 518.9 ns in all
         fail setup/func/TT: -0.21967 ns ... 741 of 65562 endpoints miss, by 57.53 ns in all
         fail setup/func/FF: -0.091079 ns ... 95 of 65562 endpoints miss, by 1.962 ns in all
         fail hold/func/FF: -0.011627 ns, core1_req_valid to gen_core[1].u_core_ingress.held[1]$_DFF_P_/D;
              11 of 65554 endpoints miss, by 0.06511 ns in all
         fail hold/shift/FF: the same 11 ends

.. list-table::
   :header-rows: 1

   * - Sign-off, function
     - Run 17
     - Run 26
   * - Setup, SS
     - -359.8 ps, 5,271 ends, 529.7 ns
     - -438.5 ps, 4,574 ends, 518.9 ns
   * - Setup, TT
     - -96.2 ps, 530 ends
     - -219.7 ps, 741 ends
   * - Setup, FF
     - +14.9 ps
     - -91.1 ps, 95 ends
   * - Hold, SS and TT
     - +11.1 and +7.1 ps
     - +28.7 and +2.8 ps
   * - Hold, FF
     - -24.1 ps, 160 ends, stash port 1's inputs
     - -11.6 ps, 11 ends, 65 ps in all

The five worst hold ends at FF are core 1's and core 3's handshake counters (``held``, ``held_any``,
``ready_reg``, -11.6 to -6.5 ps), whose setup from the inputs at SS is short as well in the flow's
reading. One more is a ring input (``ring_in_data[3]``, -3.7 ps), whose clock these scripts do not
change. The report names the five worst ends of each clock only, so the other five ends, between
-6.5 ps and 0, are not known by name. The setup misses are the lanes' data paths given above.

Open and unchecked
------------------

* The trim balances gates at the slow corner only. At the fast corner the spread between 5% and 95%
  stays at 46.8 ps (48.0 ps on Run 17), and launch minus capture on the worst paths at 33.6 ps.
* The trim runs once. A gate that climbs loads the net above it and delays the gates left below
  that net. The stash port 0 beat gates ended up to 26.9 ps late, where the trim had left them
  within 12.1 ps.
* No scan shift, equivalence or flat-timing check was run on this layout.
