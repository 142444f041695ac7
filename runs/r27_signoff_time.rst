Run 27: where the top's sign-off time goes
==========================================

Run 27 reads back where sign-off spent its time on the top's layout of record (Run 17), to find what
a whole run of the top needs and how much of it the design can change. No sign-off was run. The
sources are the tool logs that sign-off left in its output folders: Run 20's run of the remaining
checks at 8 cores (placement, routing, ir, clocks, sdc, constrained, exceptions), Run 19's DRC run
at 12 cores and its stopped run at 3 cores, the session log of Run 19's whole run at 4 cores, and
the slice's whole run (Run 14, 67 minutes). A tool's time is taken from the moment sign-off wrote
its command line to the last write of its log. The design was counted from Run 17's DEF and netlist
and from sign-off's own extraction and voltage files.

The top's runs start one tool at a time
---------------------------------------

In Run 20's run, 72 tool jobs ran from 18:47 to 00:52, and no two layout jobs overlapped, although
``-j 8`` was given. Each began within seconds of the previous one's end, and only the build and run
of the activity simulation went beside them. The jobs' times add up to 5 h 55 min of the run's 6 h 4
min. Run 19's stopped run at 3 cores did the same. The slice's whole run kept up to 23 jobs going at
once and put 14 h 45 min of tool time into its 67 minutes. The logs do not say why the top's jobs
were held back. In Run 19's whole run the grid check finished 608 s after the check before it, less
than its two jobs took in Run 20, so that run may have overlapped its jobs.

A check's time in ``report.json`` is therefore the time after the start at which it finished, and it
includes the jobs of other checks queued ahead of its own. The routing check's 6 h 4 min holds 79
minutes of its own tool time. The hours between its first strips in Run 20 were spent waiting behind
the audits, the power runs and the IR runs, while each strip itself took 80 to 121 s. The constraint
checks' 3 h 43 min hold 3 h 12 min of their own jobs, and the IR check's 4.8 h holds 1 h 23 min.

Tool steps, top against slice
-----------------------------

Threads are those on each tool's command line. No sign-off log records memory. The lower bounds in
the table were measured in an OpenROAD session of two threads on Run 17's exported database: reading
it took 13 s and 2.1 GB, and reading the slow libraries and the slow corner's extraction as well
took 118 s and 3.3 GB, of which 103 s went to the extraction. Other sessions shared the machine at
the time, so these times are approximate. The slice's jobs ran beside up to 22 others, so their
times are upper bounds.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 12 16 20

   * - Step
     - Top (Runs 19 and 20)
     - Threads
     - Memory
     - Slice (Run 14)
     - What sets the top's time
   * - Layout export
     - 48 s
     - all
     - not logged
     - 6 s
     - 1,531,989 instances
   * - Extraction, one run used at every corner
     - 279 s
     - 1
     - not logged
     - 23 s
     - 264,971 nets, 3.50 M resistors, 5.48 M coupling capacitors
   * - Timing, one job per mode and corner
     - 6 jobs of 459 to 518 s, 47 min
     - 1
     - at least 3.3 GB
     - 118 to 1,402 s each
     - two reads of the 679 MB extraction, the clock arrivals that the constraints ask for
   * - Constraint audit, ``func`` and ``shift``
     - 4,247 and 4,443 s
     - 1
     - at least 3.3 GB
     - 915 and 1,753 s
     - a path search from or to each of 3,279 ports, before and after the exceptions
   * - Routing check, two passes over 24 strips
     - 48 jobs of 80 to 121 s, 79 min
     - 4
     - at least 2.1 GB
     - 6 jobs of 72 to 1,832 s (3 strips)
     - each strip reads the whole database and its 288 MB of routed nets again
   * - Activity (build, compile, run)
     - 107, 439 and 3 s
     - 4 to compile
     - not logged
     - 507, 346 and 1,291 s
     - the flattened netlist
   * - Power (clock activity, then instance power)
     - 357 and 427 s
     - 1
     - at least 3.3 GB
     - 493 and 117 s
     - one row for each instance
   * - Grid connectivity, ``VDD`` and ``VSS``
     - 569 and 593 s
     - 1
     - at least 2.1 GB
     - 26 and 25 s
     - the rails of 673 rows
   * - IR solve, ``VDD`` and ``VSS``
     - 1,257 and 1,245 s
     - 1
     - at least 2.1 GB
     - 106 and 78 s
     - 13.17 M resistors, 1.53 M instance nodes
   * - DRC preparation (export, GDS against the database, window cutting)
     - 24 min
     - 1
     - not logged
     - 2 min
     - the 711 MB GDS
   * - DRC windows
     - 1,469 windows, median 38 s, 15.8 thread-hours, 80 min at 12
     - 1 each, 12 at once
     - not logged
     - 123 windows, median 33 s
     - a fifth of the die's 7,344 windows of 10 um
   * - Placement survey and legality
     - 39 and 14 s
     - 1
     - at least 2.1 GB
     - 4 and 1 s
     - instance rows

The checks that Run 19's whole run judged before its DRC left no step logs, since later runs emptied
that folder. Its session log gives the time at which each finished: ``equiv`` at 2,187 s, ``bench``
at 2,723 s, ``rtl`` at 3,323 s, ``gatesim`` at 3,741 s, ``lvs`` at 6,403 s and ``mutants`` at 6,809
s. In the slice's run the same checks finished at 57, 2,956, 1,873, 3,489, 145 and 4,034 s.

What the design puts into each step
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Top
     - Slice
     - Ratio
   * - Die area
     - 731,211 um2
     - 56,556 um2
     - 12.9
   * - Instances, fill included
     - 1,531,989
     - 140,980
     - 10.9
   * - Fill and decap cells
     - 1,244,210
     - 93,634
     - 13.3
   * - Placed cells, without fill and taps
     - 259,008
     - 40,070
     - 6.5
   * - Registers and clock gates
     - 30,414
     - 11,811
     - 2.6
   * - Hold buffers
     - 77,315
     - 5,004
     - 15.5
   * - Repeaters (long wire, slew, rebuffer)
     - 82,948
     - 5,122
     - 16.2
   * - Clock tree buffers
     - 4,782
     - 1,331
     - 3.6
   * - Signal ports
     - 3,279
     - 1,488
     - 2.2
   * - Timed endpoints
     - 133,884
     - 54,156
     - 2.5
   * - Wire length
     - 9.46 m
     - 0.80 m
     - 11.9
   * - Coupling capacitors extracted
     - 5.48 M
     - 0.90 M
     - 6.1
   * - IR resistors, ``VDD``
     - 13.17 M
     - 0.99 M
     - 13.3
   * - DRC windows drawn
     - 1,469
     - 123
     - 11.9
   * - Routing strips a pass
     - 24
     - 3
     - 8

Most of this scales with the die. The top's standard cells fill only 12% of the rows in the two
bands beside the slices (43,197 um2 of cells in 369,600 um2 of rows), so 81% of its instances are
fill and decap cells. The median 20 um bin of the bands holds 6.5% cells, and 21% of the bands' row
area holds under 2%. What the top's own design adds is buffering. Its clock skew of 545 ps (the
slice's is 55 ps) leaves 2.6 hold buffers a register, against 0.4 in the slice, and its long lanes
along the strip take 16 times the slice's repeaters.

DRC. Sign-off draws a fifth of the die's 10 um windows, so the count follows the die's area. Of the
1,469 drawn, 1,299 lie in the bands, where the rows are full of cells and decaps and a window takes
about 40 s. The 162 over the slices take about 20 s, and the 8 in the channels between slices, which
have no rows, take about 4 s. How sign-off picks the windows is not in the logs. In Run 19's whole
run at 4 cores the windows took about 88 s each, and why is not known.

Routing check. The strips are 62 to 111 um wide, which suggests that sign-off sizes them by what
they hold, so their count follows the routed content. A strip's time does not follow its raw
markers. Strips with none and with 163 took 80 and 99 s, and the second pass ran over every strip,
also the westmost one whose first pass had found nothing. The first pass's 976 raw markers lie
mostly in the congested middle (372 of them at x = 889 to 1,082 um), and the second pass confirmed
none.

Constraint audits. The audit script searches the paths of each port on its own, once before and once
after the exceptions, about 6,600 searches a mode, besides a few searches over every endpoint. After
the constraints are read (about 390 s), that leaves at most 0.6 s a search. The port count is the
specification's. To see what the buffers add, 61 ports spread over the port list were searched in
the same two-thread session, with ideal clocks, every port given 400 ps and no parasitics:

.. code-block:: text

   before ports 61 paths 150 seconds 12.902 per_port 0.21150819672131146
   [INFO RSZ-0026] Removed 149280 buffers.
   cells without fill 138499
   after ports 61 paths 150 seconds 10.744 per_port 0.1761311475409836

So even with every buffer gone, a search is only 17% faster. What the rest of its cost follows was
not measured, and the 30,289 scan registers and their endpoints are the likely part.

Timing, power and extraction. The six timing jobs, the two audits and the two power jobs read the
679 MB extraction 19 times between them, each read about 100 s. The extraction holds 6.1 times the
slice's nets and coupling capacitors, and it follows the wiring more than the buffers.

IR and grid. The solver (OpenROAD's static analysis, one thread) puts a node on every instance's
supply pin. Of the 13.17 M resistors, 94% lie in the M1 and M2 rails and the vias between them, so
the grid follows the filled rows. The solve takes 12 to 16 times the slice's, as its 13.3 times the
resistors would predict.

Memory. The records give only the run's whole size: 37 GB after 3 hours (Run 12), 40 GB at the DRC
step (Run 11) and 45 GB in the routing check (Run 17's first try), on a machine of 47 GB. A single
tool job of the top starts at 2.1 to 3.3 GB, so the rest lies in jobs side by side, in the timer's
own growth during analysis, or in sign-off's own process, which the logs cannot separate. Sign-off
reads back tables of one row an instance (1.79 M rows from the placement survey and 1.53 M from
power) and the IR's current files of 13.2 M rows, and fill makes 81% of the instance rows. Whether
it holds them in memory is not known.

What the design can change
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Change
     - Steps
     - Expected saving
     - Confidence
   * - Fewer buffers: the two-hub steering of the reworked plan shortens the lanes, and a smaller
       clock skew at the top needs fewer hold buffers
     - audits, timing
     - at most about 25 min of the audits' 2 h 25 min, and the timing update in that session
       did not get faster
     - low, measured without parasitics
   * - Rows only where the top places cells (21% of the bands' row area holds 588 um2 of cells)
     - IR, grid, routing strips, DRC windows there
     - about 12 min of the IR and grid's 61 min, and about 15 min of DRC at 12 threads if those
       windows fall to the channels' 4 s and are still drawn at the same rate
     - low, since the window draw is unknown and the rows also leave room for ECO and hold cells
   * - Less congestion in the middle of the strip
     - routing check
     - none seen
     - moderate, the second pass ran over every strip

Together these come to about an hour at best.

The command's own cost
----------------------

No design change inside the frozen outline and the specification's ports removes these:

* The DRC windows take 15.8 thread-hours and 24 minutes of preparation on one thread. They are a
  fifth of the die's 10 um windows, and the rows in them must be filled.
* The routing check runs two passes, in which every strip reads the whole layout again, and the
  strips run one after another (79 min).
* The audits search the paths of each port before and after the exceptions (2 h 25 min).
* The extraction is read 19 times (about 32 min).
* The top's jobs ran one at a time, which makes a run's time the sum of its tools' times.

Adding up Run 19's first 15 checks (1 h 53 min at 4 cores), Run 20's jobs (6.0 h with the activity
build) less the grid and placement jobs that both hold, and the DRC at 12 cores (1 h 44 min), a
whole run of the top takes about 9 h 20 min if its jobs run one at a time. That alone is far beyond
a ``make signoff`` of both levels and their flows in about five hours, and the design changes above
would leave it above 8 hours.

Not found out
-------------

* The memory of each step, which no log records.
* Why the top's jobs ran one at a time in Runs 19 and 20, and whether they overlap on an otherwise
  idle machine.
* The step times of Run 19's first 15 checks, whose logs were removed.
* How the DRC windows are drawn, and why they ran more than twice as slowly in the whole run.
* Whether the routing check skips its second pass when the first finds no raw marker.
* A search's cost with parasitics and propagated clocks, and what the hub version's netlist would
  give, since it is not yet built.
