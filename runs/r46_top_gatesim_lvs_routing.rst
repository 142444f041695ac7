Run 46: gate-level simulation, LVS and the routing check of the top of record
=============================================================================

Run 46 changes no layout. It reads the top of record (Run 41, built from commit d461c40) with three
sign-off checks that had not given their verdict since the steering was rebuilt: the testbench on
the synthesized and final netlists, LVS and the routing check. Each ran with its own output folder.

Gate-level simulation
---------------------

``signoff run signoff/stash_cache.toml --only gatesim,lvs -j 4``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2418 s

Each of the testbench's twelve runs (banks, collisions, one_set, protocol, random with three seeds,
replacement with the recency fault, resets with two seeds, review and workload) passes on the
synthesized and on the final netlist, from three random start states and from all ones. The
replacement run's parity errors after its injected recency fault are the ones the test expects.

Memory of the layout checks
---------------------------

The same run was then stopped by the kernel's out-of-memory handler in its LVS step, whose process
held 42.6 GB, because the routing check's process (27 GB) ran beside it and was stopped the same
way. Started again alone, the LVS step was stopped again at 49.0 GB, past the machine's 47 GB. With a
40 GB swap file added for the run, it reached its verdict beside the routing check and the
constraint audits. The machine then held up to 44 GB in memory and up to 33 GB in swap. The swap
file was removed after the run. Each of these steps needs the machine nearly to itself, so ``make signoff`` must not
run the top's layout checks side by side.

LVS
---

``signoff run signoff/stash_cache.toml --only lvs -j 4``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 3618 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: cache_slice

No wire, via or pin of the database is missing from the GDS, no cell differs, none of the 3,283
ports lacks its label, and none of the 288,222 nets is open or shorted. The slices are traced to
their pins only. Their insides pass the same check in the slice's whole run (Runs 22 and 31).

Routing
-------

``signoff run signoff/stash_cache.toml --only routing -j 4``, two passes over 26 strips of the die:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 11161 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=8.5776e+06

None of the 288,220 signal nets is open, no two nets short, the technology LEF's rules hold, and no
net runs above M7 or outside the die. The strips took about 3 minutes each, one at a time; most of
the 11,161 s went to the LVS step and the audits running beside it, which held the machine's memory.

Not run
-------

The constraint audits (``--only sdc,constrained,exceptions -j 4``) ran beside these checks. Their timing tables of both modes at the three corners were written, and
the audit of the function mode at SS had run 80 minutes without a verdict when this record was
written. The audits have given no verdict on the rebuilt top.
Sign-off's DRC has not been run on Run 43, the ECO revision's top; its run was started and stopped
to give the LVS step the memory. Gate-level simulation, LVS and the routing check were not run on
Run 43.
