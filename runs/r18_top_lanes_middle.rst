Run 18: the request lanes beside the middle of the strip, repeaters every 200 um
================================================================================

Sign-off's setup misses of Run 17 at the slow corner fall into a few groups, all of them paths of
900 to 1,200 um between registers of the top (sign-off's SS extraction, 7,746 failing ends):

.. code-block:: text

   from                        to                          ends    worst      longest distance
   core lanes                  bank arbiters              1,763   -360.4 ps   1,181 um
   send tracker                response port registers      227   -253.2 ps     984 um
   bank arbiters (grants)      core lanes                 1,575   -229.4 ps   1,156 um
   response arbiters           response port registers      167   -225.7 ps   1,017 um
   slices (response lookahead) response arbiters             96   -193.1 ps   1,324 um
   stash lanes                 stash arbiters               836   -188.7 ps   1,019 um
   core ports                  core ingress registers     2,351   -124.7 ps   at the port

The worst path runs from the lane register of core 7 to the core data register of bank 0, 1,011 um
apart. Its lane stood at x = 1,128 um, since the lane boxes spread over 400 um in core order, and
the farthest bank of each lane is at one end of the strip. Of the 1,122 ps from the launch clock to
the data pin, the flop and the inverter beside it take 136 ps, two buffers of the repair 163 ps,
the seven planned repeaters with their wires 506 ps, two buffers and a pair of inverters that the
repair put between them 208 ps, and the arbiter's select 110 ps. The planned stages of 130 um on M6
took 56 to 87 ps, of which about 55 ps is the BUFx12f itself at the slow corner, so the spacing was
below the best. The launch clock arrives 135 ps after the capture clock: the two registers share
only the spine's root, and the 5% variation over about 1 ns of tree on each side is 98 ps of it.

Trials
------

Each trial ran from the floorplan of Run 17 to global routing. Placement figures are at ideal
clocks with the placement estimate, the others from the stage reports.

.. code-block:: text

                                         placed              tree        global route       overflow
                                         WNS     TNS         WNS         WNS      TNS       first / after repair
   Run 17 (lanes over 400 um, 130 um)   -136.8  -71.8 ns    -224.9 (a)  -505.4             9,133 /  6,873
   A  repeaters every 200 um            -126.9  -54.6 ns    -380.2      -531.1  -885.8 ns   7,108 /  4,792
   B  A, lanes within 100 um of middle  -113.1  -36.8 ns    -283.3      -354.6  -538.3 ns  15,429 / 13,664
   C  lanes within 100 um, 130 um       -94.1   -34.8 ns    -294.4      -475.6  -655.5 ns  18,078 / 16,429
   D  B, a repeater beside each driver  -129.3  -45.0 ns    -399.1      -414.0  -593.2 ns  18,488 / 16,885

   (a) the repair's own figure after the balance, not the stage report

B is kept: the lanes stand in two columns of 98 by 6.5 um boxes beside the middle, west cores in
the west column, and the repeaters are 200 um apart. Neither change alone gains at global routing
(A and C). A repeater beside each weak driver of a trunk (D) adds a stage that the repair's own
buffers already give, and loses 59 ps. With the lanes together, the middle of the north band carries
more of the local wiring, and global routing's overflow doubles there (x = 900 to 1,100 um); no
edge needs more than its real track count.

Run 18 through routing
----------------------

Run 18 took trial B (commit d962457) on through the tree, routing, the line trim, the repair rounds
and the hold passes, with the flow's own extraction:

.. code-block:: text

                                         Run 17                      Run 18
   after the routed line trim            setup -295.1 ps             setup -214.7 ps, 0 violations
   after the repair rounds               not recorded                setup -215.6 ps, hold -134.9 ps
   hold pass 1 (40 ps aim)               44,257 buffers              44,974 buffers: setup -216.8 ps,
                                                                     hold -78.8 ps, 81 violations
   hold pass 2                           16,360 buffers: setup       3,770 buffers: setup -218.5 ps,
                                         -298.0 ps, hold -0.9 ps,    hold -77.1 ps, 96 violations
                                         0 violations
   flow's final report                   WNS -298.5 ps               not written: extraction refuses
                                                                     the 124 shorts of the layout

Setup gained about 80 ps over Run 17. Hold did not close: in the second pass the repair found no
room in the rows for more hold cells beside the core ingress registers of core 1 (the worst end,
``stored_rest[92]`` of entry 0, stayed at -78.8 ps), and routing the passes' buffers left 96
violations where the router's count no longer fell. The layout was not taken further, and the flow
went back to Run 17's lane boxes and 130 um repeaters (commit e7022d2), so that the committed flow
builds the layout of record. The lanes at the middle need room for the hold cells of the core
ingress and less wiring in the middle of the north band before they can be used (Masan-SC design
review, row T1).

Sign-off's extraction and the flow's
------------------------------------

On Run 17 the flow's own final report read -298.5 ps where sign-off reads -359.8 ps. Both extract
with the kit's rules and give each net the same total resistance and capacitance within 4% (the
lane's repeater net ``long_wire_17766_net``: 2,488 against 2,497 ohm, 47.4 against 49.3 fF), but
sign-off's networks have about a quarter of the flow's resistor segments, and its long stages on M6
and M7 read 8 to 21 ps slower. The same holds for the clock's spine: with one fast-corner session,
sign-off's SPEF reads hold 19.6 ps short on stash port 1's address (150 ends) where the flow's SPEF
reads +1.1 ps, on the same database, libraries and constraints. A coarser extraction in the flow
(``-max_res 200``) did not reproduce sign-off's figure (+1.05 ps).

Not done
--------

Sign-off did not judge Run 18's layout, since its routing left violations. Trial D's change was not
kept.
