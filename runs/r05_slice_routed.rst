Run 5: the slice through clock tree, routing and GDS
====================================================

The slice was taken from its run 4 placement through the clock tree, global and detailed routing,
fill and GDS, and its timing views were written from the finished layout, one corner a session.
Flow of commits 31454cc to c831134, RTL unchanged since run 4 (slice commit 5d1d933). Sign-off ran
on the finished layout with ``--only`` on the 21 layout, timing and logic checks; the function
checks (bench, coverage, mutants, gate-level runs) waited for the testbench work of the same day.

Four problems were found and fixed on the way.

The detailed router left six M4 spacing faults, each between the backs of two data stacks of
neighbouring pairs, which the macro script had placed touching (20 nm between their edge shapes).
The stacks now keep a 0.432 um gap and the channel is 48.32 um.

With the memories on the tree builder's own macro tree, and then hung directly on register
leaves, the large memory clock pin slowed the leaf to 410 ps of slew and pushed 200 ps of skew
into the recency loop and the output ports:

.. code-block:: text

   g_bank[0].u_bank.parity_error$_DFF_P_/CLK    slew 410.6   clock network delay 603.3
   slack (VIOLATED)                              -99.2

Each memory now gets a leaf buffer of its own, fed beside the nearest register leaf, and sees the
registers' insertion delay. The stitch by location left shift paths between flops of different
leaves, which took 10,300 hold buffers; ordering each chain by clock leaf once the tree stands
took that to 5,100.

Sign-off's static drop was 1.67% at a tag macro against the slice's 1% share:

.. code-block:: text

   fail drop/VDD: 1.6723 % (at most 1), 11.7 mV at g_bank[0].u_bank.g_way[2].u_tag_ram.u_macro

The tag macro's current ran along one 0.12 um M5 strap to the nearest M6 strap. The M5 straps are
now 0.216 um every 2.7 um, and the drop is 0.62%. A hold margin of 5 ps left one data macro input
3.8 ps short at the fast corner after routing; the margin is now 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed passes
     - Run 5
   * - Setup slack, SS
     - met (sign-off's setup items passed)
     - +20.4 ps
   * - Hold slack, FF
     - -3.8 ps
     - +0.5 ps
   * - Static drop, VDD
     - 1.67%
     - 0.62%
   * - Router DRC
     - 6
     - 0
   * - Hold buffers
     - about 10,300
     - about 5,100
   * - Placed cells
     - not recorded
     - 46,744
   * - Clock latency, skew, port skew, slew
     - not recorded
     - 383 ps, 47.8 ps, 24.4 ps, 40.7 ps

The sign-off lines of run 5 (``signoff run signoff/cache_slice.toml --only placement,size,
structure,equiv,rtl,crossings,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions``):

.. code-block:: text

   PASS  placement, size, structure, grid, equiv, lvs, crossings, rtl, electrical, parasitics,
         corners, slack (42 of 42), routing, macros, power, ir, drc, exceptions, clocks,
         constrained, sdc
   figures: setup_slack_ns=0.020369 hold_slack_ns=0.000494 ir_drop_pct=0.619 power_mw=200.83
            clock_latency_ns=0.383 clock_skew_ns=0.0478 port_skew_ns=0.0244 clock_slew_ps=40.7
   SIGNOFF PARTIAL cache_slice (not signed off): 21 passed

The project's clock report (``make clock-report-cache_slice``) gives a mean insertion delay of
386 ps at the slow corner, 283 ps at the typical and 226 ps at the fast one. Its largest slew on
any pin of the tree, 85 ps at the typical corner, is at the input of a memory leaf buffer; sign-off
holds clock pins to 60 ps and measured 40.7 ps there.

Not run here: the function checks of sign-off on this layout, and a whole sign-off run.
