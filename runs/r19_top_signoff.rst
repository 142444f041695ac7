Run 19: sign-off of Run 17's top in every check
================================================

Run 19 is sign-off's reading of the layout of record, Run 17, in every check and both modes, from
commit a9f8ac5 onward (the RTL of the freeze, the slice of Run 14). No whole run fits this machine
in one go: Run 12's was stopped by the memory limit, and with a 40 GB swap file the whole run of
this session judged 15 checks in 1 h 53 min (14 pass, placement open, three more not applicable)
and then spent its DRC step at 4 cores on 245 of 1,469 windows in 90 minutes, about nine hours
for the rest. It was stopped there, and the remaining checks
ran in two runs of their own on the same layout: DRC alone at 12 cores, and all others at 3 cores.

Whole run, stopped in DRC
-------------------------

``signoff run signoff/stash_cache.toml -j 4 --record``:

.. code-block:: text

   PASS  lock, size, design, structure, equiv (2,187 s), coverage, bench, rtl, crossings,
         gatesim, grid, macros, lvs, mutants
   N/A   frozen, rebuilt, antenna
   OPEN  placement   3 of 4 items passed
         error legal: check_placement gave no verdict [open: tool: ...]

The mutants check passed its bars: 27 of 30 caught, and 19 of 20 in control logic, with one more
control mutant found equivalent. The survivors are a slice response queue's stored port bit (``rtl/slice/response_queue.sv``:123),
a lane's ``ready_taken`` count (``rtl/top/request_lane.sv``:77), the first stage of the reset
synchronizer beside slice 3 (``rtl/common/reset_sync.sv``:11) and bit 3 of a stash queue's head
pointer (``rtl/slice/request_queue.sv``:41). LVS, for which the kit has no deck, traced the GDS's
metal and vias to the cells' pins.

The legality check's fault is understood now: the top's rows stop below and above the slices
(673 rows, none from y = 52.65 to 228.15 um), and the check of sign-off's own layout tool indexes a
row by its height, so it reads past the end of its row list (936 >= 675). On a copy of the database
with 649 rows added in one channel between slices, the same check gives its verdict and finds no
fault. The row stays a ``tool:`` row.

DRC alone
---------

``signoff run signoff/stash_cache.toml --only drc -j 12`` (1 h 44 min; a first try at 8 cores
stopped after 556 windows when the disk filled):

.. code-block:: text

   OPEN  drc  3 of 5 items passed
         fail rule/M4.S.2: 84 of 'Min. horizontal spacing between M4 : 40nm' at (408.07, 146.53) ...
         fail rule/M4.W.3: 13643 of 'M4 vertical width may not be an even integer multiple of its
              minimum width' at (1535.51, 58.92) ...
         note: the deck ran on 1469 of the die's 7344 windows
         note: 1073956 markers lie in 17 rules that stock blocks break too, and are not judged

Of the four rules that Run 12's 0.12 um M5 straps broke in the bands, M4.AUX.3, M4.S.1 and M5.AUX.3
are gone with the 0.216 um straps, and M4.W.3 falls from 140,384 markers to 13,643. All of those lie
inside the slices' rows (y = 55 to 225 um), along the whole strip, as do the 84 M4.S.2 markers
(Run 12: 94). The slice's own run drew 123 of its 612 windows and found neither rule. Of the 13,067
places of M4.W.3 markers, counted from each slice's origin, 571 recur in more than one slice, so it
is not yet known whether they lie in the slice's own layout, in windows that its run did not draw,
or where the top's grid meets the slices. The next step is a slice run with other draws of windows
(``--seed``) and a look at the markers in the layout.

The other checks
----------------

``signoff run signoff/stash_cache.toml --only routing,power,ir,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,levels,goals,faults,record -j 3 --record`` had judged these
when this record was written:

.. code-block:: text

   PASS  power        4 of 4     (each slice counted with the 201.2 mW of its own run)
   PASS  electrical  13 of 13
   PASS  parasitics   3 of 3
   OPEN  slack       38 of 42
         fail setup/func/SS: -0.35984 ns, gen_core[7].u_lane.out_payload[89] to
              gen_bank[0].u_bank_arbiter.core_data[89]; 5271 of 65562 endpoints miss, by 529.7 ns in all
         fail setup/func/TT: -0.096204 ns, gen_core[2].u_lane.out_payload[24] to
              gen_bank[11].u_bank_arbiter.core_data[24]; 530 endpoints miss, by 27.16 ns in all
         fail hold/func/FF: -0.024078 ns, stash1_addr[26] to gen_stash[1].u_stash_ingress.port_addr[26];
              160 endpoints miss, by 2.403 ns in all
         fail hold/shift/FF: the same 160 ends
   PASS  corners     11 of 11

Its constraint audit of the functional mode at the slow corner had run for an hour, and routing,
ir, clocks, sdc, constrained, exceptions, levels, goals, faults and record had not reported, when
this record was written; they are not judged on Run 17 yet. The ir check's analysis of ``VDD`` had finished:
with the M9 straps as the sources and 1.45 W in all, it read a worst drop of 53 mV, 7.57% of
0.7 V, against the top's 2.0%. The lowest nodes are the slices' supply connections
(``u_slice1`` at 0.647 V, ``u_slice0`` at 0.662 V), while the average drop is 0.6 mV. The flow's
own analysis of Run 8, with every strap of the top as a source, read 2.46%. This is not yet
diagnosed.

The top's clock report on Run 17 (``make clock-report-stash_cache``) gives a mean insertion delay
over the registers of 959.2 ps at the slow corner, 743.9 ps at the typical and 622.2 ps at the fast
one, for ``clk``, and 255.5, 202.8 and 172.5 ps for ``ring_clk``.

Testbench
---------

Four survivors of the mutants check led to new cases in the testbench, written from the
specification and each seen to fail on its mutant in a copy of the RTL: a stream of hits into an
idle bank beside one read of a neighbouring core must lose at most the two cycles of one refusal
(``review``), read bursts into idle banks must answer each read in 11 cycles (``banks``), and hit
streams beside replays for one port queue responses two deep behind an unsent head (``banks``).
They catch the lane's ``ready_taken`` mutant, the response queue's stored port bit and one reading of
the slice's ``ahead_next`` constant. Two cannot be caught at the ports: the first stage of the
reset synchronizer beside slice 3 stuck at 1 releases a region one cycle early, which the
specification allows and no port sees, and bit 3 of a stash queue's head pointer reaches the read
pointer only on a rewind, which always falls on a line boundary where the bit is right. The 12 runs
take about 25 s in Verilator (28 s before); ``signoff --only bench`` passes, 16 of 16. The mutants
check was not run again with the new cases, and the slice's whole run (Run 14) predates them.
