Run 30: what fills the hubs' inner edges, and a taller hub
==========================================================

Run 29's global route ends 29,126 tracks over the router's adjusted capacity. Almost all of it is
horizontal and lies in two columns of the north band, from the hubs' inner edges up to the core
ports: x = 680 to 770 um in the west and 1,250 to 1,400 um in the east, over the band's whole
height. The middle of the band between the hubs routes. Two short scripts read the global route
of Run 29 to find out why. ``scripts/congestion_nets.tcl`` takes every net that the router's
congestion report names in a window, follows it through buffers and inverters to the cells at its
ends, and weights each pair of units by the overflow of the gcells that it crosses.
``scripts/cut_count.tcl`` counts the nets with pins on both sides of a vertical cut through the band.
``make congestion-nets`` runs both on the windows and cuts below.

What crosses the hot gcells
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Units that the net joins (weight: tracks over, summed over the gcells it crosses)
     - West, x = 680 to 770 um
     - East, x = 1,250 to 1,400 um
   * - a core's relay and its lanes in both halves
     - 63,199
     - 58,945
   * - the half's captures and port selects, with the merges they feed
     - 41,535
     - 51,291
   * - the merges with their port registers and gates
     - 30,359
     - 31,487
   * - the core's ingress and its relay
     - 8,507
     - 6,520
   * - the lanes and the bank arbiters' payload selects
     - 2,301
     - 5,529
   * - other units and the repair's gates
     - 21,665
     - 25,958
   * - all nets in the window
     - 167,566
     - 179,730

The relays' heads are the largest share. Each relay's head drives its core's lane in both halves, so
four buses of 171 bits leave each hub towards the other and four arrive from it. The captured heads
of each half's banks go to the four ports of the other half through the port selects, and the
merges stand between both and the port registers at the core edge.

Nets at each cut
----------------

The band holds 3,605 tracks on M2, 2,704 on M4 and 2,028 on M6 between the slices' top edge and
the core edge (8,337 in all, 6,253 after the router's 25% adjustment). Inside the hubs M2 serves
the cells' pins, and M4 and M6 give 3,549 tracks after the adjustment.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cut
     - Nets, Run 29
     - Nets, taller hub
   * - x = 560 um (west hub, outer part)
     - 2,639
     - 1,719
   * - x = 650 um (west hub centre)
     - 4,040
     - 3,880
   * - x = 730 um (west hub, inner edge)
     - 4,434
     - 4,444
   * - x = 760 um
     - 3,585
     - 3,768
   * - x = 1,018 um (middle of the strip)
     - 2,588
     - 2,706
   * - x = 1,310 um (east hub, inner edge)
     - 4,315
     - 4,626
   * - x = 1,386 um (east hub centre)
     - 3,983
     - 4,030

The middle cut carries the buses between the hubs alone, 2,588 nets, and routes. At the hubs'
inner edges the same buses meet the hubs' own connections to their lanes, selects and merges, and
the count reaches 4,434, past the 3,549 tracks that M4 and M6 give there. Where the cut falls to
3,585 (x = 760 um) little overflow is left.

The taller hub
--------------

The north hubs were 220 um wide and 62 um tall inside a band of 130 um, so the try gave them the
band's height from above the bank request stages to below the core ports, 170 um wide and 80 um
tall, for the same area. The intent was to let the hub's own wiring run more on the vertical
layers, which are 10 to 12% used, and to give the buses a taller face to enter.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner
     - Run 29 (220 x 62 um)
     - Taller hub (170 x 80 um)
   * - Setup after the tree
     - -143.5 ps, 291 ends
     - -173.2 ps, 526 ends
   * - Global route, after its repair
     - 29,126 tracks over on 27,399 edges
     - 57,362 tracks over on 52,378 edges
   * - Setup at global route
     - -304.9 ps, 6,243 ends
     - -357.2 ps, 7,113 ends

The placer again drew the cells that talk to the other hub to the hub's inner edge, now narrower,
and the congestion column narrowed and deepened (``r30_top_congestion.png``: Run 29 above, the
taller hub below; orange to dark red for 1 to 20 tracks over in a tile of 2.28 um). The cut at the
inner edge kept its count, so the shape was undone. Run 29 stays the best routed top.

What follows
------------

The overflow is set by the number of nets at the hubs' inner edges, not by the hubs' shape. Three
attempts have now missed it: the hubs as planned (Run 28, 33,133 tracks), hubs spread over 360 um
(57,935) and the taller hub (57,362). The plan's fallback (design review, row V16) shares one
write-data bus each way between the halves, which takes about 768 nets off each inner edge (three
of the four 128-bit data fields) and would leave about 3,670 at x = 730 um, near the count at
which little overflow is left. It changes the architecture, so it needs the plan's review first,
and was not tried. The functional changes, the hand-off and the release go on from Run 29.
