Run 40: the ECO revision's top with the changed ends' cells on LVT
===================================================================

Run 40 builds the ECO revision's top again on the top of record (Run 37), as ``make eco2`` does,
with one change to the edit. In Run 38 slice 5's follower register, a changed end, missed setup by
9.7 ps at sign-off through the new AO21 term on the selector's line (base +9.6 ps).

Cause
-----

The edit's setup repair judges by the whole top's slack, which the base's paths set at about
-190 ps, so it saw no gain in a changed end that read +69.3 ps on its placement estimates and left
it alone. Those estimates read the selector's lines far faster than sign-off does: slice 5's end
+69.3 ps against -9.7 ps, and slice 0's +200.1 ps against +60.6 ps. Sign-off's path of Run 38:

.. code-block:: text

   u_duel_selector.selector[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)    100.5   1169.8 ^
   rebuffer1304191/Y (INVx5_ASAP7_75t_L)                            32.1   1202.1 v
   rebuffer1212820/Y (BUFx5_ASAP7_75t_R)                            64.6   1272.1 v
   ...  nine BUFx12f repeaters along the strip
   long_wire_4194/Y (BUFx12f_ASAP7_75t_L)                           35.4   1799.7 v
   eco2_c52/Y (AO21x1_ASAP7_75t_R)                                  41.2   1854.8 v
   slack (VIOLATED)                                                          -9.7

Trials in a timing session on Run 38's routed edit, with the router's extraction, gave the end these
slacks: the AO21 as placed +20.7 ps, as AO21x2 +15.1 ps, with its inputs swapped +19.1 ps, as its
LVT twin +31.4 ps; on placement estimates two NAND2 gates in its place read 9.1 ps worse than the
LVT AO21.

Fix
---

A changed end that reads under 100 ps on the edit's placement estimates now takes the LVT twin of
each RVT logic cell on its worst path, registers and the planned repeaters apart
(``flow/stash_cache/eco2.tcl``). A twin has the cell's footprint and pins, so nothing moves and no
wire changes. Only slice 5's end is under the margin:

.. code-block:: text

   [INFO FLW-0972] u_duel_selector.follower_rank5[5]$_DFF_P_ reads 69.3 ps on placement estimates
   [INFO FLW-0970] rebuffer1212820 from BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_L for ...follower_rank5[5]
   [INFO FLW-0970] eco2_c52 from AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L for ...follower_rank5[5]
   [INFO FLW-0971] 2 cells on changed ends under the margin take their LVT twin

The first build also listed the swapped base buffer among the frozen check's exceptions. Sign-off's
frozen check counts places, not masters, so the buffer is no change there and the listed name
failed the check's ``listed`` item. The exceptions are again the new register and the gates swept.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run 38
     - Run 40
   * - Instances against the base (``make eco2-count``)
     - 230 (59 cells, 171 fill), none moved or resized
     - 231 (59 cells, 171 fill, one base buffer resized), none moved
   * - Edited netlist against the patched RTL (``make eco2-equiv``)
     - equivalent
     - equivalent
   * - Scan shift (``make eco2-scan-shift``)
     - 52 of 52 chains
     - 52 of 52 chains
   * - Four-state testbench of the revision (``make eco2-bench``)
     - 12 of 12 runs
     - 12 of 12 runs (the RTL is unchanged)
   * - Router violations; flow's final report
     - 0; WNS -190.8 ps
     - 0; WNS -191.2 ps, 4,172 ends
   * - Slice 5's follower register, router's extraction
     - +20.7 ps
     - +38.1 ps
   * - Slice 5's follower register, sign-off, SS
     - -9.7 ps
     - +12.6 ps

Sign-off
--------

``signoff run signoff/stash_cache_eco2.toml --only parasitics,slack,corners,electrical,frozen,
placement -j 2`` had passed placement and written its SS, TT and FF function tables when this was
written; its slack, electrical and corners items had not reported. The frozen check failed only
its ``listed`` item, on the exception that the next commit removes; its ports, pins, outline,
clock tree, placement and upper-grid items pass with no change. The check was not run again.
Read from sign-off's SS table: the worst end -212.9 ps, 7,187 of 75,297 ends short, 310.3 ns in
all, on the base's paths; every changed end meets, the least slice 5's follower at +12.6 ps and
slice 0's at +71.8 ps. At TT one base end reads -0.8 ps
(``gen_core[0].u_response_merge.gen_entry[0].stored[109]``), as in Run 38.

Not run on this layout: sign-off's clock check (the tree is the base's; see Run 39), DRC, routing,
antenna, grid, IR, power, the constraint audits, gate-level simulation and mutants.
