Run 20: the top's DRC and IR misses read, and the checks that Run 19 left unreported
====================================================================================

Run 20 reads two of Run 19's misses on the layout of record (Run 17) back to their cause. Both
come from the way sign-off reads a hardened block inside the top, not from the layout, so they now
stand as ``tool:`` rows, each with a small check of the project's own in its place.

DRC inside the slices
---------------------

Run 19's deck flagged M4.W.3 (13,643 markers) and M4.S.2 (84) inside the slices' rows, and the
slice's own run had found neither. Every marker lies inside the outline of one of the kit's
memories, and on one of the memory's M4 pins:

.. code-block:: text

   $ make drc-macro-markers DRC_RUN=build/signoff/top17_drc
   drc_macro_markers: M4.W.3       13643 on memory pins       0 elsewhere PASS
   drc_macro_markers: M4.S.2          84 on memory pins       0 elsewhere PASS

At (1535.4, 58.9) um, the first M4.W.3 place, the GDS holds one via from the slice's M5 strap down
to M4, ``VIA_via4_5_216_96_2_1_250_58``, whose M4 enclosure is 216 by 96 nm and touches no other M4
shape. It lands on a data memory's ``VDD`` bar, which the memory's LEF draws on M4 across its
width, but the kit's memories have no layout, so the bar is not in any GDS. At the slice's level,
sign-off draws each macro that has no layout as its LEF pins and leaves out markers among those
pins, and the deck passes. At the top, the slice is a macro with a GDS, and the memories inside it
are drawn as nothing, so each via's enclosure stands alone with vertical edges of 96 nm, an even
multiple of the minimum width. The M4.S.2 markers lie between a signal wire's end on a memory's
24 nm pin and the supply via's enclosure on the bar 24 nm beside it, which is the spacing of the
memory's own abstract.

The layout is therefore as the slice's passing run judged it, and both rules stand as ``tool:``
rows. ``make drc-macro-markers`` stands in for them: it fails if any marker of the two rules lies
off the memories' pins, and it was seen to fail on a copy of the markers with one moved 241 um up
(``make drc-macro-markers-fails``). It covers only the windows that the deck drew (1,469 of 7,344).

IR drop at the slices
---------------------

Run 19's analysis of ``VDD`` read 53.0 mV (7.57%) against the top's share of 2.0%, lowest at
``u_slice1``. Sign-off gives each slice the 201.2 mW of its own run as the power of one instance,
and the analysis reports that instance as a single node at the slice's centre (507.168, 140.757 um
for ``u_slice1``). Its current, about 0.29 A, enters the slice's M6 supply straps at the nodes on
the slice's vertical centre line. The current file shows this in the M6 to M7 vias over
``u_slice1``, counted in strips of 33 um from the slice's west edge:

.. list-table::
   :header-rows: 1

   * - Strip from the west edge
     - 0 to 132 um
     - 132 to 165 um
     - 165 to 198 um
     - 198 to 330 um
   * - Current through the M6 to M7 vias
     - 0.029 A
     - 0.122 A
     - 0.173 A
     - 0.029 A

The slice's cells draw that current over the whole outline, through its own grid (0.62% drop in its
own run, Run 14), so the 7.57% is the drop of a point load that the layout does not have. The same
analysis reads the top's own cells at most 6.3 mV below the supply (0.89%, at
``load_slew953729``, 917.1 322.7 um). The ``drop/VDD`` item stands as a ``tool:`` row, and
``make ir-cells`` stands in for it: it reads sign-off's voltage files and fails where one of the
top's cells drops more than the top's share. It was seen to fail on a copy in which one cell's
``VDD`` pin reads 0.680 V (``make ir-cells-fails``). The drop that the slices' pins see with the
current spread over the slice is not measured by any check.

Run 20's own analysis of both nets read the same way:

.. code-block:: text

   FAIL  ir  0 of 2 items passed
         fail drop/VDD: 7.5669 % (at most 2), 53 mV at u_slice1 (507.168, 140.757)
         fail drop/VSS: 7.6919 % (at most 2), 53.8 mV at u_slice1 (507.168, 140.373)
         note: static, with ideal supplies: VDD over its 102 pin shapes on M9; VSS over its 102 pin shapes on M9

   $ make ir-cells IR_RUN=build/signoff/top17_rest2
   ir_cells: VDD top cells 6.3 mV 0.89% (limit 2.0%) worst load_slew953729 at 917.1360 322.6500 PASS
   ir_cells: VDD slice nodes 53.0 mV 7.57% worst u_slice1 (not judged)
   ir_cells: VSS top cells 7.8 mV 1.12% (limit 2.0%) worst FILLER_182_34601 at 1870.1280 50.2200 PASS
   ir_cells: VSS slice nodes 53.8 mV 7.69% worst u_slice1 (not judged)

The check failed rather than stood open because the run read ``signoff/pending`` before the two
rows were written.

The slice's testbench checks again
----------------------------------

The slice's whole run (Run 14) predates the contended-timing cases of the testbench, so its
testbench checks ran again on the present testbench
(``signoff run signoff/cache_slice.toml --only bench,coverage,mutants -j 4``):

.. code-block:: text

   PASS  bench      15 of 15 items passed
   PASS  coverage   lines 99.369 % (630 of 634), branches 98.79 % (245 of 248)
   PASS  mutants    all: 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent, 1 set aside)
                    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
         note: survivor 32 (all): rtl/slice/response_queue.sv:161: bit 2 of a constant inverted ...
               in the logic of g_bank[0].u_bank.u_response_queue.ahead_next

The survivor sets bit 2 of a lookahead entry's port field while the entry's valid bit is 0. The
top's response return (``rtl/top/response_return.sv``) compares an entry's port only together with
its valid bit, and nothing else reads ``rsp_ahead``, so no port of the top can show the change, and
the slice is tested only through the top. The uncovered lines are the same four of
``rtl/slice/mshr_table.sv`` as before.

The checks that Run 19 left
---------------------------

``signoff run signoff/stash_cache.toml --only routing,ir,clocks,sdc,constrained,exceptions,levels,
goals,faults,record,placement -j 8 --record`` ran on Run 17's layout and commit 4833782's
configuration, from 18:48 on. The constraint checks took 3 h 43 min, mostly the audit of each
mode's constraints:

.. code-block:: text

   PASS  exceptions    3 of 3 items passed
   PASS  constrained  19 of 19 items passed
         note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   OPEN  placement     3 of 4 items passed
         error legal: check_placement gave no verdict [open: tool: ...]

The legality check, tried again with sign-off 1.6d, stops at the same index fault (936 >= 675).
The IR check is given above.

The routing check passed after 6 h 4 min:

.. code-block:: text

   PASS  routing  5 of 5 items passed
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

It runs the router's checker in strips about 100 um wide across the die, one at a time, first with
tiles of 17 um and then again with tiles of 21 um. The first pass over 24 strips ran from 18:56 to
00:10: the first four strips took 60 to 85 minutes each while the other checks ran beside them, the
others about 4 minutes. It reported 976 raw markers (492 end-of-line keep-out, 235 minimum width, 90
end-of-line spacing, 86 metal spacing, 73 corner spacing), which the second pass did not confirm,
and the check's list of violations is empty. In an 18 by 17 um box at (359, 314) um the same
checker on Run 17's DEF finds the first pass's 5 markers there with its gcells of 2.428 um, and none
with the routing's own grid of 0.57 um, which the DEF carries.

The project checks ran on their own. The goals need the testbench's figures in the same run, and
the record check needs rows of the top in ``runs/signoff.csv``, which no top run had written yet,
since Run 19's whole run was stopped. A run of the testbench with ``--record`` wrote its six
figures, and a run without it then compared them:

.. code-block:: text

   PASS  levels   1 of 1 items passed
   N/A   faults   no [[fault]] is listed for this run
   PASS  bench   16 of 16 items passed
   PASS  goals    2 of 2 items passed
   N/A   record   6 figures were written to runs/signoff.csv, not compared
   PASS  record   7 of 7 items passed                  (the run after it)


The run of the remaining checks, itself with ``--record``, then added its eight figures (areas,
wire length, timed and excepted endpoints, exceptions and the largest maximum delay) to
``runs/signoff.csv``. With Run 19, every check of the top has now given its verdict on Run 17:
26 pass, 4 are not applicable, slack is open, and DRC, IR and placement legality stand as
``tool:`` rows.
