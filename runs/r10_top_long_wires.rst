Run 10: planned repeaters for the top's long nets, and a clock line for each band
=================================================================================

The top was taken again from its floorplan on the RTL of commit b874179 and the slice of Run 5,
with the flow of commit 84c44f6. Two causes of Run 8's miss were taken apart first, on Run 8's own
databases.

Long nets
---------

Run 8's worst path, the lane payload of core 3 into bank 11's arbiter, ran 930 to 1,607 um east,
back west to 1,015 um and east again to 1,908 um, through 33 cells: about 2,160 um of wire for 980
um of distance. The repair had built the lane's fan-out to twelve arbiters on the inverter pairs
that timing-driven placement leaves behind, and rebuilt it for the critical sink from the wrong
end. The inverter that each QN-only scan flop drives its loads through stood at one end of the
loads, up to 575 um from its flop.

``flow/common/long_wires.tcl`` now plans these nets before the placement repair. Every net whose
pins spread over 250 um along the strip gets a trunk each way from its driver, with a BUFx12f every
130 um, routed on M4 to M7, and the inverter behind a scan flop moves beside the flop. The placer
keeps none of its trial repairs (``GPL_KEEP_OVERFLOW = 0``). Three further faults were found on the
way, each in a trial to global routing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS
     - After global routing
     - Finding
   * - Run 8 flow
     - -654.8 ps
     - -889.5 ps once routed (Run 8)
     - zigzag fan-out
   * - trunks at the loads' height, repeaters resizable
     - -44.9 ps
     - -490.2 ps
     - the repair took repeaters down to BUFx6f, then buffered between them: 850 ps a mm
   * - nets and repeaters fixed, a repeater at each driver
     - -81.1 ps
     - -622.2 ps
     - the detailed router stopped at 302,508 violations, more nets than tracks in the rows above
       the bank arbiters where every lane trunk ran
   * - trunks spread over their band, repeaters resizable
     - -57.6 ps
     - -636.2 ps
     - router down to 1,608 violations by its fifth pass; repeaters taken down to BUFx4f (115 to
       160 ps a stage behind the tree)
   * - trunks spread, repeaters keep BUFx12f (this run)
     - -63.2 ps, TNS -12.2 ns, 442 ends
     - -526.0 ps
     -

Spread over their band, the trunks halved the global route's overflow over the adjusted capacity
(36,258 to 14,586 tracks; no edge is short of tracks in any trial).

Clock
-----

Sign-off's clock arrivals in Run 8 spread over 955 to 1,434 ps at the slow corner. Grouped by the
band of the register and of the root of its tap's tree, the spread had two causes:

.. code-block:: text

   gated  band  tree root   registers   mean arrival
   no     N     N              1,432     983 ps
   no     N     S              7,655   1,161 ps
   no     S     S              3,265   1,055 ps
   yes    N     S              6,440   1,286 ps
   yes    S     S              7,354   1,223 ps

The tree builder had rooted most taps' trees in the south band and crossed the slice back to the
north, and it balanced each tree behind a clock gate apart from the rest. Each tap now has a
register line in each band and a line of its own for the clock gates, which start early, and each
gate then gets delay cells until its registers meet the mean of the free ones in its band
(``flow/stash_cache/clock_gate_balance.tcl``). Estimated after the tree, the top's registers now
spread over 891 to 1,017 ps:

.. code-block:: text

   gated  band   registers   arrival, min / mean / max
   no     N         9,087     922 /  962 / 1,017 ps
   no     S         4,246     891 /  953 /   988 ps
   yes    N         7,104     928 /  936 /   946 ps
   yes    S         9,746     921 /  941 / 1,005 ps

What is left
------------

After global routing the worst paths are still the lanes into the far banks. Of a 1,000 um lane
path, about 530 ps is repeaters and 360 ps wire, 850 ps a mm against the 334 ps a mm that the
repair reckons for the best wires, and the capture clock reads 250 ps ahead of the launch clock,
about 90 ps of which is the 5% variation on two separate halves of a 1 ns tree:

.. code-block:: text

   gen_bank[11].u_bank_arbiter.core_data <- gen_core[2].u_lane.out_request[11]
     slack -546.3  skew -252.0  launch 94.0  logic 207.8  buffers 533.6  wire 359.2  (ps)
     distance 980 um, 864.8 ps a mm, best wires 334.5 ps a mm

Routing
-------

The detailed router came down from 185,784 violations after its first pass to 250, and then put
back the best wiring it had, with 165 shorts on M6 between trunks and the repair's nets in the
rows 290 to 320 um up, beside and below the lane boxes:

.. code-block:: text

   Violations left: 165 Short on M6, 30 Lef58EolKeepOut on M6, 10 Lef58SpacingEndOfLine on M6, ...
     11 at ( 1762.16 298.11 ) - ( 1762.26 298.34 ): more nets than tracks
      9 at ( 1427.32 291.07 ) - ( 1427.38 291.23 ): more nets than tracks
   9,561 nets missed the layers that the flow had asked of them

The routed repair's own extraction, which agreed with sign-off in Run 8, read the routed top as
follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 10
   * - Setup WNS, slow corner, as routed
     - -889.5 ps
     - -546.7 ps
   * - Hold WNS, slow corner, as routed
     - -352.3 ps
     - -190.1 ps
   * - After two rounds of routed repair
     - -890.8 ps, hold -314.1 ps
     - -513.6 ps, hold -174.8 ps (9,869 hold buffers)
   * - Router violations at the end
     - 0
     - 250, then 208 after the repair's rerouting

The flow's final report then refused to extract the layout ("282 faults of the layout; no
parasitics are kept"), so this run has no GDS and was not given to sign-off. The trunks are
therefore no longer held to M4 to M7 (Run 11). The ring clock still has a pin 889% over its slew
limit (``clkbuf_7_1_0_ring_clk/A``); the tree builder's 80 um bound between buffers did not
reach that wire.
