Run 11: the top routed with planned repeaters and band clock lines
==================================================================

The top was taken from synthesis to GDS with the flow of commit 3a1a472: the repeaters of Run 10,
spread over their band and kept at BUFx12f, but with their layers left to the router, and the
ring clock on a line of spine repeaters. The RTL is that of commit b874179 and the slice that of
Run 5, rebuilt by the same flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 11
   * - Placed setup WNS, slow corner
     - -654.8 ps
     - -63.2 ps, TNS -12.2 ns, 442 ends
   * - Cells after global routing
     - 200,093
     - 180,528; SLVT 7.4%
   * - Global route
     - no edge short of tracks
     - no edge short of tracks; 13,569 tracks over the adjusted capacity on 12,434 edges
   * - Setup WNS after global routing
     - not recorded
     - -544.8 ps, 4,820 ends
   * - Router violations
     - 0
     - 0 (149 at the fifth pass), 0 after each repair round
   * - Setup and hold, routed, own extraction
     - -889.5 ps, -352.3 ps
     - -362.8 ps, -216.6 ps
   * - After two rounds of routed repair
     - -890.8 ps, -314.1 ps
     - -362.9 ps, -180.9 ps, with 22,491 hold buffers; no pin over a slew or load limit
   * - Flow's final report
     - 5,699 setup and 2,327 hold ends
     - WNS -363.3 ps, TNS -374.7 ns; 3,588 setup and 1,226 hold ends

The repair rounds found no gain in setup:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -362.787, total -370199.919, hold slack -216.575, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack -362.860, total -370097.488, hold slack -180.801, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack -362.860, total -373037.348, hold slack -180.937, pins at or over limits 0.

Checks on this layout: the final netlist is equivalent to the RTL (``make eqcheck-stash_cache``,
21 s). Not run on this layout: sign-off, the scan shift and flat timing.
