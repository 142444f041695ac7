Run 23: the top's IR drop with each slice's current spread over the slice
==========================================================================

Sign-off's IR analysis of the top gives each slice its own run's 201.2 mW as the power of one
instance and draws that current at the middle of every M6 supply strap of the slice (Run 20). It
reads 7.57% on ``VDD`` and 7.69% on ``VSS`` at ``u_slice1``, a point load that the layout does not
have. Run 23 measures the drop at the slices' pins with the current placed where the slice's cells
and memories draw it, finds the top's grid over its 2.0% share, and changes the grid.

Method
------

``scripts/ir_slices.py`` (``make ir-slices``) builds the resistor network of each supply net from
the top's DEF: the M1 and M2 rails, the via stacks to M5, the M5 to M9 straps and every via array,
and the slices' M6 pin shapes from the slice's LEF. Sheet and cut resistances are those of the kit's
RC file that the layout flow reads (``setRC.tcl``), the ohms per micron times the technology LEF's
minimum width. That file stops at M7 and V8, so M8 and M9 take M7's sheet resistance, as sign-off's
own table does. The values equal sign-off's table (M1 1.268, M7 0.401 ohm per square, V6 8.2 ohm
per cut). A via array counts as its cuts in parallel. The rails' M1 and M2 are joined by one via
along their whole length, so the script takes them as one conductor.

Each net is fed at its M9 pin shapes, held at the supply along their whole length, as sign-off
feeds it, since ``signoff/stash_cache.toml`` names no feed points. The top's cells draw their power
from sign-off's power report at 0.7 V, at their centre on the rail of the net. Each slice draws its
own run's power (its power report plus the locked memory powers, 201.2 mW), each cell at its centre
and each memory spread over its outline, gathered onto the nearest M5 to M6 via of the net in the
slice's DEF. That places the slice's current on its M6 pins where it leaves the slice's grid. The
network is solved directly (about 845,000 nodes a net, 48 s and 1.7 GB for both nets).

The script reports the worst drop at the slices' pins and at the top's cells, each against the
top's 2.0%, and the slice's own worst drop from its sign-off run (0.62%, Run 14) beside it. The sum
of the two worst drops bounds the drop at any slice cell, since the slice's own figure was read
with its pins held at the supply.

The placement of the slice's current was compared with the slice's own sign-off run. The current
that run sends through the slice's M5 to M6 vias, summed per strap in 20 um pieces (544 pieces),
correlates with the script's placement at 0.97. Both total 0.2874 A, and the largest piece is
4.47 mA against the run's 4.39 mA.

Figures on Run 17
-----------------

``make ir-slices`` on Run 17's layout, with sign-off's power reports of Runs 14 and 20:

.. code-block:: text

   ir_slices: VDD slice pins 22.4 mV 3.20% (limit 2.0%) worst u_slice1 at 548.580 159.657 FAIL
   ir_slices: VDD top cells 8.5 mV 1.22% (limit 2.0%) worst rebuffer1296637 at 1078.812 322.110 PASS
   ir_slices: VDD slice's own run 4.3 mV 0.62% (limit 1.0%); the two levels' worst drops add to 3.82%
   ir_slices: VSS slice pins 21.8 mV 3.12% (limit 2.0%) worst u_slice0 at 126.684 153.873 FAIL
   ir_slices: VSS top cells 8.2 mV 1.17% (limit 2.0%) worst load_slew953465 at 933.282 321.840 PASS
   ir_slices: VSS slice's own run 4.3 mV 0.62% (limit 1.0%); the two levels' worst drops add to 3.74%

All six slices read between 3.06% and 3.20%. The worst drop lies over the tag and recency memories
in each bank's logic channels. A tag memory draws 5.4 mA (its 0.8 mW and 2.96 mW of the workload)
in 88 um2, so a 20 by 20 um square there draws up to 14 mA against 2.0 mA for the slice's mean.
At the worst point of ``u_slice1`` the drop builds up as follows.

.. list-table::
   :header-rows: 1

   * - Path
     - Drop
   * - M8, 5.3 um from the M9 crossing to the M7 strap
     - 5.8 mV
   * - M7, 10.6 um from the M8 strap to the slice's M6 strap
     - 10.2 mV
   * - V6 and the slice's M6 strap, 4.8 um to the worst via
     - 5.9 mV

Cause and fix
-------------

The M8 pairs stand every 20 um and the M7 straps every 10.8 um, so the current of a memory cluster
runs up to 10 um along one 0.544 um M7 strap, and the slice's own 0.288 um M6 straps carry it up to
5.4 um to the nearest M7 strap. M8 carries no signal at the top, and the top's signals barely use
M7 over the slices (13.3 mm of Run 17's 810 mm of M7 wire lies over them). The grid therefore
gets M8 pairs every 10 um over the whole strip and, over the slices alone, M7 straps every 5.4 um
(``flow/stash_cache/pdn.tcl``, commit 2bebed3). The bands keep their M7 straps every 10.8 um.

The top's floorplan and grid were rebuilt from Run 17's tapped floorplan in this run's own build
folder (the flow's grid step alone, which rebuilds Run 17's grid bit for bit from the old script),
and each grid was solved with Run 17's placement and power. The layout was not routed.

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD`` slice pins
     - ``VSS`` slice pins
     - ``VDD`` top cells
     - ``VSS`` top cells
   * - Run 17
     - 3.20%
     - 3.12%
     - 1.22%
     - 1.17%
   * - M8 every 10 um
     - 1.95%
     - 1.92%
     - 1.01%
     - 0.99%
   * - M7 every 5.4 um over the slices
     - 1.90%
     - 1.90%
     - 1.22%
     - 1.17%
   * - both (commit 2bebed3)
     - 1.10%
     - 1.12%
     - 1.01%
     - 0.99%

With both changes the two levels' worst drops add to 1.72% and 1.74%, within the 3% of the
specification. Either change alone leaves less than 0.1% of margin on the top's share. The
router's checker (``drt::check_drc`` on the whole floorplan) finds no marker on M5 to M9 or their
vias with the new grid, and the same count as with Run 17's grid on the lower layers, where the
floorplan's cells are not yet placed.

Comparison with sign-off
------------------------

With ``IR_CURRENT=centre`` the script places each slice's current as sign-off does: at the middle
of every M6 strap, the middles joined as one node. On Run 17's grid it reads a little above
sign-off at every slice.

.. list-table::
   :header-rows: 1

   * - Slice
     - ``VDD`` script
     - ``VDD`` sign-off
     - ``VSS`` script
     - ``VSS`` sign-off
   * - ``u_slice0``
     - 6.09%
     - 5.42%
     - 5.47%
     - 5.00%
   * - ``u_slice1``
     - 8.04%
     - 7.57%
     - 8.16%
     - 7.69%
   * - ``u_slice2``
     - 6.81%
     - 6.22%
     - 6.48%
     - 5.88%
   * - ``u_slice3``
     - 7.80%
     - 7.30%
     - 7.80%
     - 7.33%
   * - ``u_slice4``
     - 7.34%
     - 6.76%
     - 7.24%
     - 6.57%
   * - ``u_slice5``
     - 7.41%
     - 6.91%
     - 7.29%
     - 6.81%

At the top's own cells the script reads 1.22% (``VDD``) and 1.17% (``VSS``) where ``make
ir-cells`` reads 0.89% and 1.12% from sign-off's voltage files. ``make ir-cells`` takes its worst
cell anywhere, and on ``VSS`` that is a filler beside ``u_slice5`` at 50.2 um, which the slices'
point loads pull down. Cell by cell, the script's drops at the 259,008 top cells that carry
current correlate with sign-off's at 0.997 (``VDD``) and 0.995 (``VSS``), and are 1.34 and 1.35
times as large (median).

Part of that difference lies in the rails. Sign-off's network joins M1 and M2 by resistors between
nodes 0.07 to 0.14 um apart, and those resistors also carry current along the row. On the
322.11 um ``VDD`` rail at x = 1,076.4 um its current file shows 15.2 uA in M1, 20.8 uA in M2 and
19.9 uA in one such link. The script takes M1 and M2 as one conductor with no such path. From the
cell beside the via stack (``long_wire_19574``) to the worst cell (``rebuffer1296637``) the rail
drops 1.70 mV in the script and 1.05 mV in sign-off. The beside-the-stack cell itself reads
6.84 mV against 5.12 mV, and that part of the difference, above the rail, was not traced. Both
comparisons leave the script above sign-off, not below.

The check failing
-----------------

``make ir-slices-fails`` solves a copy of Run 17's grid without the M7 to M6 vias from x = 1,400 to
1,600 um, which lie over ``u_slice4`` (``tests/cases/ir_slice_vias_removed.sed``, 2,394 vias). It
fails as it should:

.. code-block:: text

   ir_slices: VDD slice pins 603.2 mV 86.18% (limit 2.0%) worst u_slice4 at 1492.200 159.657 FAIL
   ir_slices: VSS slice pins 646.7 mV 92.39% (limit 2.0%) worst u_slice4 at 1491.912 164.673 FAIL

Not covered
-----------

- The new grid is not routed. Its effect on the top's routing, timing and the kit's DRC deck, and
  sign-off's own IR and grid checks on it, wait for the top's next layout.
- The slice's grid below M6 is not solved with the top. Its own drop comes from its sign-off run
  with ideal M6 pins and is added as a bound.
- Each memory's current is spread evenly over its outline, not over its supply pins.
- The M9 pins are held at the supply along their whole length. The bump sites are not given as
  feed points in the top's sign-off configuration, so the drop from a bump along M9 is in neither
  figure, nor is the chip's drop down to M9.
- The figures are static, at the typical corner's 0.7 V and the workload's power. Current density
  is not judged.
- The script was run on Run 17's layout and on rebuilt grids only; ``make signoff`` has not yet run
  it on a whole sign-off run of the top.
