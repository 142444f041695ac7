Run 15: register lines trimmed on the routed top
================================================

Run 13's global routes (same placement, tree and wide clock trunks) were taken through detailed
routing to GDS with the flow of commit d2e0ae3. Before the routed repair,
``flow/stash_cache/clock_line_trim.tcl`` extracts the routed wires, reads the mean arrival of each
register line's registers at the slow corner, and moves each line's end by whole stages (about
19 ps each) until that mean meets the mean of all the lines' registers; only the lines' stages
change, and they are routed and extracted again as an edit of the routed design.

What the trim read and did (target 973.9 ps):

.. code-block:: text

   line                     offset     stages        line                     offset     stages
   h0q0e0 north            -10.6 ps      +1          h1q0e0 north            +12.4 ps      -1
   h0q0e0 south            -21.0 ps      +1          h1q0e0 south            -23.5 ps      +1
   h0q0e1 north            -19.2 ps      +1          h1q0e1 south            -36.4 ps      +2
   h0q0e1 south            -39.1 ps      +2          h1q1e0 north            -19.9 ps      +1
   h0q1e0 south            -12.6 ps      +1          h1q1e0 south            -40.2 ps      +2
   h0q1e1 north            +55.1 ps      -3          h1q1e1 south            -42.2 ps      +2
   h0q1e1 south            -23.6 ps      +1
   15 stages added, 4 taken out on 13 lines; no router violation after the edit

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 13
     - Run 15
   * - Routed, own extraction, before the repair
     - setup -342.6 ps
     - -342.6 ps before the trim, -287.9 ps after it
   * - After the repair rounds and hold passes
     - -329.7 ps setup, +0.9 ps hold
     - -288.1 ps setup, +0.4 ps hold (one hold pass)
   * - Flow's final report
     - WNS -330.7 ps, TNS -372.1 ns, 3,960 setup ends, 0 hold ends
     - WNS -293.6 ps, TNS -315.5 ns, 4,710 setup ends, 0 hold ends; no slew or load miss
   * - Router violations
     - 0
     - 0

The worst paths are still the lanes into the far bank arbiters. On the worst of this run (core 4's
lane payload into bank 0's arbiter), the repeaters' nets run partly on M2 (28 um and 65 um of two
consecutive 130 um segments, with 120 um of M4 and M5 beside the second), the repeaters' input
slews are 211 to 283 ps, and each segment takes 70 to 94 ps of wire.
