Run 36: the levels rebuilt from the checkout, the checks that CI had weakened, and the port clocks
==================================================================================================

Run 36 rebuilt every level from the committed flow on a new machine and restored four checks that
were weaker than the requirements or the README said: the scan chain walk, the top's coverage, the
equivalence job's keys and the parasitics of the hand-off. It also took the top through the route
stage with a first change to the routed clock trim, which still left the stash ports' registers
outside sign-off's clock bound; Run 37 replaced it.

Rebuild
-------

The slice, its views and the first functional change were rebuilt with ``make final-cache_slice
abstract-cache_slice eco1`` and read again by sign-off (``--only parasitics,slack``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reading
     - Recorded run
     - Run 36
   * - Slice setup and hold at sign-off
     - +15.5 ps, +12.5 ps (Run 22)
     - +15.5 ps, +12.5 ps
   * - Edited slice setup and hold at sign-off
     - +14.2 ps, +12.5 ps (Run 31)
     - +14.0 ps, +12.5 ps
   * - Edited slice count and proof
     - 120, equivalent (Run 31)
     - 120, equivalent

Coverage
--------

CI ran ``lock,design,bench,mutants`` at both levels and never ``coverage``, so the top's last reading
was Run 19's, on the steering that Run 28 replaced. ``scripts/ci.sh`` now adds ``coverage`` at both
levels. Sign-off's coverage check on the present RTL (``--only coverage``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Configuration
     - Lines
     - Branches
     - Time
   * - ``cache_slice``
     - 99.37% (630 of 634)
     - 98.79% (245 of 248)
     - 969 s
   * - ``stash_cache``
     - 99.53% (1,265 of 1,271)
     - 99.15% (467 of 471)
     - 889 s
   * - ``stash_cache_eco2`` (both changes)
     - 99.53%
     - 99.16%
     - 1,288 s

The lines left are in the miss-status table's fill path for a way that the masks reserve
(``rtl/slice/mshr_table.sv`` lines 108 to 113) and one branch of the configuration registers
(``rtl/top/config_registers.sv`` line 149).

Scan chain walk
---------------

``scripts/check_floorplan.tcl`` walked the chains only when ``SCAN_EXPECTED`` was set, and nothing set
it. It now follows every chain at both levels, through buffers and inverters, from each flop's
``QN`` to the next ``SI``, and at the top from a slice's ``scan_in`` pin on from the same slice's
``scan_out`` pin. On the placed layouts:

.. code-block:: text

   cache_slice: scan_chains  PASS  8 chains (8 scan_in ports), 11735 flops, 0 slice passes, none broken
   stash_cache: scan_chains  PASS  52 chains (52 scan_in ports), 35049 flops, 48 slice passes, none broken

``make check-floorplan-scan-fails`` cuts one chain at each level (``tests/cases/scan_chain_cut_*.sed``):

.. code-block:: text

   scan chain 0 stops after g_bank\[0\].u_bank.u_fabric_request.fabric_kind\[0\]$_DFF_P_/QN, whose net reaches no scan input
   scan chain 29 stops at u_slice3/scan_out[5], which has no net

The walk does not count inverters, so a chain of odd polarity passes it; the scan shift simulation
catches that. The top's three ``clk`` chains hold 11,649 flops each against 1,467 in a slice chain,
so the top's chains set the shift time, about eight times that of the slices' own.

Equivalence keys
----------------

The two-clock jobs (the top and the ECO revision's top) carried ``control_rule: off`` with no
reason. The guard was tried on the top's synthesized and routed netlists:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Job (guard on)
     - Exit
     - Verdict
   * - as the project's job
     - 2
     - the golden has several clocks: pair the registers or say ``crossings: best_effort``
   * - ``crossings: best_effort``
     - 2
     - ``u_config_sync.access_data[0]`` has no partner of its own in the golden
   * - ``registers: paired``
     - 2
     - unmatched registers: bits of the fabric egress stages that synthesis drops
   * - ``registers: paired``, ``polarity: either``, ``controls: plain``
     - 2
     - the same six bits (their reads are tied to 0 in the RTL)
   * - the same, with the six reads folded by hand in a copy of the RTL
     - 0 on the synthesized netlist, 2 on the routed one
     - routed: a data pin of a scan flop "may pulse where the golden's cannot", though ``scan_en`` is
       held at 0; with every scan input tied off in a copy, 0

A free register cannot take a partner that holds its complement, and the kit's DFFHQN, SDFH and
DFFASRHQN hold the complement of D, so the guard needs paired registers. Pairing then fails on the
frozen RTL's six dropped bits, and on the routed netlist on the scan inputs that layout stitches.
The job keeps ``control_rule: off`` and ``tools/eq.mk`` now gives the reason for it and for each
other key that lets something off. Pulses on clocks, clears and at the crossing are not judged by
the proof; sign-off's crossings check judges the crossing (Run 37).

Hand-off parasitics
-------------------

``make handoff`` copied the flow's one extraction as the SPEF of every corner. It now copies the
SPEF that sign-off extracted for each corner (``build/signoff/<name>/parasitics/SS.spef``,
``TT.spef``, ``FF.spef``) and stops when a file is missing or older than its layout. The kit has
one set of rules, so the three files of a level are alike; they differ from the flow's SPEF, which
reads hold at stash port 1's inputs 21 to 22 ps better (Runs 18 and 21).

The top with the first trim change
----------------------------------

Sign-off's clock check holds the registers at the ports within 5% of the period (47.6 ps) of the
mean arrival at every corner; Run 29's clock report had put the latest input port register of a
group up to 57.6 ps ahead of the reference. The routed trim kept each port branch's latest register
10 ps ahead of the free lines' mean, rounded down by whole stages. Run 36 changed it to hold the
latest register 10 ps ahead of the mean of all registers, to the nearest stage. The trim read the
six port branches 82.5 to 97.5 ps ahead of their target and added 4 or 5 stages to each, but the
trim itself moved the mean by 13 ps, and a branch's offset differs between the corners, so the
flow's clock report (``make clock-report-stash_cache``) still read:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Port registers against the reference
     - SS
     - TT
     - FF
   * - core groups, earliest and latest
     - -42.7 to +8.7 ps
     - -44.2 to +6.3 ps
     - -44.9 to +5.6 ps
   * - stash groups, earliest and latest
     - -72.6 to -52.2 ps
     - -38.2 to -24.1 ps
     - -24.7 to -5.6 ps

The stash registers lay outside the bound at SS. The flow's final report read setup -191.8 ps on
3,869 ends, hold -0.62 ps on 4 ends and no router violation. The top's sign-off timing was started
on this layout and stopped after three of its six sessions, when Run 37 replaced it; its figures
were not taken. ECO 2 was built on it (226 instances) and rebuilt on Run 37.
