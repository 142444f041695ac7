Run 21: hold edit of the routed top on sign-off's extraction
=============================================================

Run 19 left the top 24.1 ps short of hold at the fast corner, in both modes, on 160 ends: stash
port 1's inputs into its port registers. The flow's own extraction reads the same ends met, and its
hold passes after routing had aimed at 40 ps. Run 21 tries a hold edit of Run 17's routed database
that judges the ends on sign-off's parasitics instead (``flow/stash_cache/eco_hold.tcl``, ``make
eco-hold``). Each trial below started from Run 17's final database and sign-off's extraction of it
(Run 20's parasitics folder), padded the ends below the margin, and placed and routed only what the
repair changed. Each result was then read by ``signoff run --only slack``. None of them is the
layout of record yet.

The flow's extraction
---------------------

A first trial judged the ends on the flow's own extraction. It read hold at the fast corner as
-1.7 ps on one end and setup at the slow corner as -298.5 ps, the flow's final figures, against
sign-off's -24.1 ps and -359.8 ps on the same layout. With sign-off's SPEF read into the same
session, the figures become -16.4 ps (146 ends) and -360.4 ps. The gap therefore lies in the
extraction, not in the timer's setup. Setting the cut layers' resistance in the database, as
sign-off does before its extraction, changed nothing in the flow's extraction, so the cause is not
the vias alone. The flow's extraction is kept for the flow's own repairs, and the edit reads
sign-off's.

Trials on sign-off's extraction
-------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Corners loaded, margin
     - Ends padded, buffers
     - Sign-off hold, FF
     - Sign-off setup, SS
     - Other new misses
   * - Run 17, no edit
     - 
     - 
     - -24.1 ps, 160 ends
     - -359.8 ps, 5,271 ends, 529.7 ns
     - 
   * - 2
     - slow and fast, 10 ps
     - 216, 1,627
     - -8.7 ps, 141 ends
     - -359.8 ps, 5,326 ends, 531.3 ns
     - none
   * - 3
     - fast alone, 15 ps
     - 326, 5,307
     - +15.0 ps
     - -357.3 ps, 6,327 ends, 635.5 ns
     - output setup at SS, ``scan_out[3]`` -93.3 ps (24 ends)
   * - 4
     - slow and fast, 25 ps
     - 686, 3,300
     - -7.2 ps, 103 ends
     - -359.6 ps, 5,603 ends, 532.2 ns
     - none

Trial 2 left stash port 0's inputs short (-8.7 ps at ``stash0_data[19]``), ends that its session
had read at -2.0 ps and not padded. The port budgets count from the register whose clock arrives
nearest the mean arrival (``at_mean_arrival``). With two corners loaded, as in the edit's session,
that is the register nearest the mean at both corners together. On Run 17 the session took one
whose clock arrives at 622.9 ps at the fast corner, and on trial 2's layout sign-off, one corner a
session, took one at 614.1 ps, so that every port input lost 8.8 ps of hold between the two
readings.

Trial 3 loaded the fast corner alone and met hold everywhere (+15.0 ps). Nothing guarded the slow
corner, though: the buffers cost setup at SS on 1,056 more ends, and on the scan outputs, whose
functional budget at SS they broke by 93.3 ps.

Trial 4 loaded both corners again with a 25 ps margin. It padded 686 ends and took hold from
-24.1 ps on 160 ends to -7.2 ps on 103, at a cost of 332 more setup ends at SS (2.5 ns of TNS). The
ends that are left could not be padded, because their paths already miss setup at SS: in a
session set up as the edit's, on Run 17, ``stash0_data[19]`` reads -7.1 ps of setup at SS and -2.0 ps of hold at FF, and
``core2_req_valid`` into ``gen_core[2].u_core_ingress.held_any`` reads -75 ps of setup and +1.3 ps
of hold. The input budgets (475 ps for the stash ports, 430 ps for the core ports) leave such a
path a window between the two corners that the capture register's clock narrows. At the fast corner, on
sign-off's extraction of Run 17, the top's 30,183 registers are clocked from 611 to 705 ps, with a
mean of 657.4 ps. Stash port 1's address registers come at 703.9 ps and core 2's ``held_any`` at
693.4 ps, and the 5% variation on the clock paths that they do not share with the reference
register adds about 85 ps to that in the hold check.

Every trial routed with no violation, and the netlist of trial 3 was proved equal to the RTL
(23 s).

Outcome
-------

The edit is kept as ``make eco-hold`` with trial 4's settings. It is not applied to the layout of
record, because it leaves hold open and adds setup misses, and a layout that sign-off reads after
it needs every check again. Hold at the port inputs needs the input port registers clocked at or
before the mean, from earlier stages of their delay lines in the clock script (Masan-SC design
review, row T2); the edit can then mend what is left. Trial figures are sign-off's slack check on
each trial's DEF; no other check was run on them.
