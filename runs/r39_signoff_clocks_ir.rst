Run 39: sign-off's clock check and the top's drop with the slices' current
==========================================================================

Run 39 changes no layout. It runs the sign-off checks that the top of record (Run 37) and the ECO
revision's top (Run 38) still lacked: the clock check at both, and, with a whole sign-off run of the
slice in place, the top's power and static drop with each slice drawing its own run's current.

The slice's whole run
---------------------

``signoff run signoff/cache_slice.toml`` on the slice of record (Run 22, rebuilt from the checkout in
Run 36) passes again in 49 minutes, with the figures of Run 35 (setup +15.5 ps, hold +12.5 ps,
0.62% drop, 200.8 mW):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 2407 s
   PASS  drc          3 of 3 items passed, 2511 s
   PASS  ir           2 of 2 items passed, 2934 s
   SIGNOFF PASS cache_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's drop
--------------

``signoff run signoff/stash_cache.toml --only ir,levels,power`` on Run 37 now counts each slice
with the slice run's 200.8 mW, 1,399 mW in all (1,204.8 mW of it in the memories):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 7792 s
           fail drop/VDD: 2.8903 % (at most 2), 20.2 mV at u_slice0 (166.56, 140.757)
           fail drop/VSS: 3.5617 % (at most 2), 24.9 mV at u_slice5 (1869.7, 140.373)
   PASS  levels       1 of 1 items passed, 0 s

Both worst nodes lie on the vertical centre line of a slice, where sign-off draws the slice's whole
current. The project's own analysis of the same grid and currents (``make ir-cells`` on this run's
voltages, ``make ir-slices`` with the slice's current spread and with it on the centre line) places
the cause there:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Reading
     - ``VDD``
     - ``VSS``
   * - Sign-off, slice current on the centre line
     - 2.89%
     - 3.56%
   * - ``make ir-slices``, current on the centre line
     - 3.26%
     - 3.88%
   * - ``make ir-slices``, current spread as the slice draws it
     - 1.18%
     - 1.14%
   * - Top's own cells, sign-off's voltages (``make ir-cells``)
     - 0.66%
     - 0.65%
   * - Spread reading and the slice's own 0.62%, added
     - 1.80%
     - 1.76%

The top's share is 2.0% and the block's 3%, so the drop is met on the project's analysis. The two
sign-off rows stay ``tool:`` rows in ``signoff/pending`` with this run's figures (Run 17 read 7.57%
and 7.69% the same way).

The clock check
---------------

``signoff run ... --only clocks`` was started on Run 37 and on Run 38 at the start of the session.
Each ran its six timing sessions (about 20 minutes each, one at a time) and then an audit of the
registers at every port, which wrote 3,209 port registers and their arrivals and finished after
3 hours 48 minutes. Neither run had given its verdict when this was written, about 5 hours 40
minutes after the start, so the clock rows in ``signoff/pending`` keep the project's own reading of
Run 37 (input port registers from -44.0 to +21.4 ps about the reference at SS).

Not run
-------

Sign-off's DRC of the top was not tried again: it needs about 17 GB and two hours beside the clock
checks' audits, which held about 12 GB until late in the session. The DRC rows rest on Run 19.
