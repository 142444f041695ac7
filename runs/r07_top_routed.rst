Run 7: the top's first routed pass
==================================

The top was taken from synthesis to GDS on the RTL of commit b874179 (arbiter order from
registers, late grant on the last select) with the flow of commit 0e2012b, the clock spine of
Run 6 with 13 delay stages, and the slice of Run 5 with its chains ordered by clock leaf.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cells at synthesis
     - 87,603 (30,289 registers), within the bar of 99,000
     - synthesis report
   * - Placed setup WNS, slow corner
     - -103.7 ps, TNS -39.2 ns, 821 ends
     - placement of the same RTL before the clock tree
   * - Cells after global routing
     - 246,376, of which about 45,000 hold buffers; SLVT 9.1%
     - stage report
   * - Global routing
     - no edge short of tracks; 24,879 edges over the adjusted capacity, all with free tracks;
       horizontal use 38% on M2, 50% on M4, 61% on M6, over the whole die
     - router log
   * - Router DRC
     - 120 metal spacing faults, all between VDD and VSS straps on M8 (18) and M9 (102)
     - detailed router
   * - Setup and hold, extracted, slow corner
     - setup WNS -227.2 ps, hold WNS -132.0 ps
     - own session: ``extract_parasitics`` with the kit's rules, slow libraries only
   * - Setup and hold, the flow's final report
     - setup WNS -744.9 ps (6,905 ends), 5,914 hold ends, 173 slew ends
     - ``6_finish.rpt``, both corners
   * - Static drop
     - 2.67% (VDD), 2.64% (VSS), with every top strap as a source
     - the flow's final report, not sign-off's
   * - Mean clock arrival of the top's registers
     - 569 ps, against 190 + 386 = 576 ps in the slices
     - own session, slow corner

The worst extracted setup paths are the slices' response data into the mid-strip capture
registers, each behind a chain of hold buffers:

.. code-block:: text

   565.0  754.9 v u_slice3/rsp_data[111] (cache_slice)
    43.2  798.1 v hold511249/Y (BUFx5_ASAP7_75t_R)
   ... 27 hold buffers ...
    37.1 1693.8 v hold522444/Y (BUFx8_ASAP7_75t_R)
          -227.2   slack (VIOLATED)

Hold had been repaired on global-route estimates. These price a spine stage at about 60 ps, where
the extracted spine takes 17 to 20 ps, so the estimate saw the top's registers about 300 ps later
than the slices and padded the slices' outputs against a hold miss that the routed design does not
have. Hold is now repaired once the design is routed, on extracted wires (commit 2c2e45c). The
strap spacing on M8 and M9 goes from 0.8 um to 2.4 um, which clears the router's 120 faults.

The next worst ends are the scan outputs in the functional mode (-170 to -188 ps, the slices' last
chain flops to the top's pins) and the fenced stash ingress registers on hold (-128 to -132 ps).

Not run on this pass: sign-off at the top, and the flow's GDS merge, which stopped on the missing
slice and memory cells (fixed in commit 2c2e45c; a second merge gave a GDS of 732 MB).
