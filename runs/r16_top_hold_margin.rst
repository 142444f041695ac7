Run 16: the routed hold passes aim 40 ps over hold
=================================================

Sign-off read Run 15 at the fast corner 30.6 ps short of hold on 167 ends, on paths inside the core
ingress (stored entries into the lane payload register), where the flow's own final report, timed
at its own fast corner, found no hold end. Run 16 is Run 15 with the routed hold passes aiming at
40 ps (``ROUTED_HOLD_PASS_MARGIN``, commit of this run); the repair rounds keep their 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure, flow's own extraction
     - Run 15
     - Run 16
   * - After the hold passes, slow corner
     - setup -288.1 ps, hold +0.4 ps (one pass)
     - setup -290.0 ps, hold +1.0 ps (two passes, the first leaving -13.2 ps)
   * - Flow's final report
     - WNS -293.6 ps, TNS -315.5 ns, 4,710 setup ends, 0 hold ends
     - WNS -295.4 ps, TNS -315.6 ns, 5,140 setup ends, 0 hold ends
   * - Router violations
     - 0
     - 0

Sign-off's reading of this layout was started (``--only slack``) and stopped unfinished to leave
the machine's memory to the layout of Run 17, which carries the same setting.
