Run 6: the top's clock tree
===========================

The first clock tree of the top was built by the tree builder alone, on the placement of run 4
with the slice's routed views (commit 4d199cb). It gave the strip a tree that no repair could use:

.. code-block:: text

   latency 2,091.9 to 4,548.1 ps, skew 2,456.2 ps, 29 levels of tree, 29 clock nets whose
   slew (up to 3,322 ps) may not reach the rails within a pulse, 33,429 hold buffers

(the layout tool's own lines are in ``tools/logs/r06_top_clock.txt``)

Stronger buffers, a wider skew bound, a tree without insertion delay, one without timing and a
zero useful skew each left the latency between 1.3 and 5.3 ns, and ``ring_clk`` (106 registers) kept 1.1 ns
of skew; the trunk wires along the strip stayed unbuffered. The cause is the tree builder's trunk
over 2 mm of strip whose middle rows are covered by the slices.

The top's clock therefore runs in a spine that the project's script builds before the tree
builder runs (``flow/stash_cache/clock_spine.tcl``): a binary tree of BUFx16f repeaters along the
north band, 127 um a branch, eight repeaters from the pin to each of eight taps. The tree builder
then builds the leaves below each tap, and below each clock gate, whose nets must be named or it
leaves them unbuffered (a gate's 128 registers then saw 2.7 ns of slew).

Within one tap the builder did not balance a slice clock pin against the registers, so the slices'
registers, 390 to 440 ps behind their pin, came about 570 ps later than the top's. Each slice pin
now hangs on its tap through a buffer of its own, and the top's registers on a delay line behind
the tap. The line was first set from the placement estimate, which prices a spine stage at about
45 to 60 ps; routed and extracted, a stage takes 17 to 20 ps at the slow corner:

.. code-block:: text

   20.1   23.3 ^ clock_spine_root/Y (BUFx16f_ASAP7_75t_L)
   17.5   40.8 ^ clock_spine_h1_1/Y (BUFx16f_ASAP7_75t_L)
   ...
   18.1  146.0 ^ clock_spine_h1q1e0_1/Y (BUFx16f_ASAP7_75t_L)
   21.9  189.9 ^ clock_spine_slice_2/Y (BUFx16f_ASAP7_75t_L)
    0.0  189.9 ^ u_slice4/clk (cache_slice)

With four stages the top's registers met the clock at 413 ps on average, against 190 + 386 = 576 ps
in the slices, so the line now has 13 stages. Because the placement estimate misprices the spine by
a factor of three, hold is repaired at the top from the global routes on and not at the tree,
where it had taken 31,000 buffers.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency of the top's registers, slow corner
     - Skew
   * - tree builder alone
     - 2,092 to 4,548 ps
     - 2,456 ps
   * - spine, four delay stages, routed
     - 413 ps mean
     - slices 160 ps later than the top's registers
   * - spine, 13 delay stages
     - see Run 7
     -

Not checked in this run: the port skew and clock slew items of sign-off at the top, which need a
finished top (Run 7).
