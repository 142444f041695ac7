Run 35: the top's static drop on the routed grid, and the checks left on Run 29
================================================================================

Run 35 reads the drop of the routed top of Run 29, whose grid has the denser M8 pairs and M7 straps
over the slices that Run 23 put into the flow, and tries the remaining sign-off checks of the top on
that layout. No layout was changed.

Drop with the slices' current spread
------------------------------------

``make ir-slices`` solves the top's grid with each slice's current spread as its cells and
memories draw it, from sign-off's power of each level (``signoff run ... --only power`` on the top,
192.9 mW in its own cells, and ``--only power,ir`` on the slice, 200.8 mW a slice):

.. code-block:: text

   ir_slices: VDD slice pins 8.3 mV 1.18% (limit 2.0%) worst u_slice2 at 978.336 154.257 PASS
   ir_slices: VDD top cells 6.4 mV 0.92% (limit 2.0%) worst clock_spine_h0_3 at 637.308 276.210 PASS
   ir_slices: VDD slice's own run 4.3 mV 0.62% (limit 1.0%); the two levels' worst drops add to 1.80%
   ir_slices: VSS slice pins 8.0 mV 1.14% (limit 2.0%) worst u_slice0 at 37.584 148.473 PASS
   ir_slices: VSS top cells 6.4 mV 0.91% (limit 2.0%) worst gen_half[0].gen_core_lane[0]... PASS
   ir_slices: VSS slice's own run 4.3 mV 0.62% (limit 1.0%); the two levels' worst drops add to 1.76%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst drop at the slices' pins
     - Run 17's grid (Run 23)
     - Run 29, routed
   * - ``VDD``
     - 3.20%
     - 1.18%
   * - ``VSS``
     - 3.12%
     - 1.14%

The top's share is 2.0% and the block's 3%, so the pending row of this check was removed. ``make
ir-slices-fails`` still fails on a copy of the grid without the M7 to M6 vias over ``u_slice4``
(74.52% there).

Sign-off's own analysis
-----------------------

``signoff run signoff/stash_cache.toml --only ir -j 4`` on Run 29 passed both rails, but its
reading is not the layout's drop:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 5099 s
           drop/VDD: 0.63657 % (at most 2), 4.46 mV at clock_spine_h0_3 (637.308, 276.21)
           drop/VSS: 0.64786 % (at most 2), 4.54 mV at clock_spine_h0q1e0_1 (637.308, 275.4)

Sign-off counts each copy of a hardened block with the power of the block's own whole run under
``build/signoff``. This session's slice run there was only ``--only power,ir`` (for ``make
ir-slices``), so sign-off's power table gave every slice 0 mW and the slices drew no current; the
voltage file holds each slice at 0.700000 V. The 0.64% is the top's own cells on the denser grid.
The two IR ``tool:`` rows therefore stay, with this reading beside them, until a run with the
slice's whole sign-off run in place (about an hour) reads the slices' current again. ``make
ir-cells``, which reads the slices' worst node from sign-off's voltage files, cannot run on this
output and fails, as it should.

DRC
---

Sign-off's DRC of the top was started on Run 29 (``--only drc -j 6``) beside the other runs of this
session. After 50 minutes it had checked 284 of about 1,469 windows, which put its end past the
session, so it was stopped and its 15 GB of windows removed. The two DRC ``tool:`` rows therefore
still rest on the deck's run of Run 19, on the steering before the rebuild, and ``make
drc-macro-markers`` was not run on the new layout.

The slice's whole run
---------------------

So that a later reading of the top's drop finds the slices' power, the slice of Run 22 was signed
off whole again with the testbench as it now stands (``signoff run signoff/cache_slice.toml -j 10
--record``, 47 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1875 s
   figures: ... bench_hit_latency_cycles=12 ... power_mw=200.79 ... setup_slack_ns=0.015501 hold_slack_ns=0.012487
   SIGNOFF PASS cache_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replace the slice's in ``runs/signoff.csv``, whose bench figures still came from the
steering before the rebuild (a read hit in 11 cycles). The top's IR check was not run again after
it.
