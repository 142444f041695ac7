Run 34: the mutant survivors of both levels
===========================================

Sign-off's mutants check (``signoff run signoff/stash_cache.toml --only lock,design,bench,mutants
-j 4``, and the same on ``signoff/cache_slice.toml``) passed its bars at both levels with four
survivors, three at the top and one in the slice. Each was traced to the behaviour at the block's
ports that it changes. One changes the order of grants and now fails a new case of the ``review``
run. The other three change nothing that a port of ``stash_cache`` can see, and the reasons are
given below. The design and the draw were not changed.

.. list-table::
   :header-rows: 1
   :widths: 8 36 18 38

   * - Mutant
     - Change
     - Before, after
     - Reason
   * - top 10
     - ``rtl/top/bank_arbiter.sv``:60, ``~upper_mask[l]`` stuck at 0 in ``ahead[7][1]`` of bank 11's
       arbiter
     - survived, caught by ``review``
     - two grants at once when only cores 1 and 7 request and no lane lies above the last winner
   * - top 25
     - ``rtl/top/line_residues.sv``:24, ``line_padded[12]`` stuck at 0 in the compare with 3 of
       digit 6, stash port 1
     - survived, survived
     - equivalent: the hash is the same for every line address
   * - top 92
     - ``rtl/slice/request_queue.sv``:41, bit 3 of ``head + 1'b1`` inverted, stash queue of slice 3,
       bank 1
     - survived, survived
     - equivalent from reset: the head is read only at a rewind, which always finds it right
   * - slice 32
     - ``rtl/slice/response_queue.sv``:161, bit 2 of the constant that an invalid lookahead entry
       takes, bank 0
     - survived, survived
     - changes only the port field of an entry whose valid bit is clear, which the top never reads

New cases
---------

The ``review`` run now ends with two cases. In the first, two cores read one resident line of an
idle bank in the same cycle, one cycle after a single read of a third core or of one of the two, so
that the bank's arbiter holds that core as its last winner. The core that follows the last winner
more closely in core order must be answered first. Every pair of cores meets, where it exists, a
last winner below both, the lower core itself and core 7, in each of the 12 banks: 924 pairs. After
core 7 wins, no lane lies above the last winner, and the mutant then grants cores 1 and 7 together
in bank 11, so that the bank receives the OR of their two requests with core 7 as its port:

.. code-block:: text

   BENCH FAIL cycle 12313: core 7: response id 6 overtakes id 2 on line 001a007b
   BENCH FAIL cycle 12313: core 7: read id 6 of line 001a007b beat 1 accepted at 12309 returns {memory 0 #0 line 001a007b beat 3}, legal: {memory 0 #0 line 001a007b beat 1}
   BENCH FAIL cycle 12321: core 7: response with id 6 and no request

The mutants check gives ``10,all,caught,"test=review,seed=1"``, and the top now catches 29 of 30 and
19 of 20 in control logic (28 of 30 and 19 of 20 before). The slice catches 29 of 30 and 20 of 20,
as before.

In the second case, each stash port sends 62 lines: for each of the sixteen base-4 digits of the
line address, one line with the digit at each of its values (bit 30 alone for the top digit) and
the other bits at random, each line in a set of a bank of its own. Every beat is then read back,
and no read may leave ``fabric_out``. Until now no line address of the testbench had a bit above
bit 21 set, so digits 11 to 15 of every hash only ever saw 0. With digit 13 of stash port 1 forced
to 0 in a copy of the RTL, the case fails on the write-back of a line that went to the wrong
slice:

.. code-block:: text

   BENCH FAIL cycle 12581: fabric id 20 does not name the slice 2 and bank 0 of line 5a56845c

Mutants that no port can see
----------------------------

Top 25. ``residue_0[6]`` becomes 3 instead of 0 when digit 6 is 3, because the compare no longer
matches. Its only reader is ``add_mod_3(residue_0[6], residue_0[7])``, and ``add_mod_3(3, b)``
equals ``add_mod_3(0, b)`` for every ``b`` from 0 to 2, which is all that ``residue_0[7]`` can take.
A SAT proof of a miter of the two versions of ``line_residues`` (Yosys, ``sat -prove``) finds the
eight residue bits equal for all 2^31 line addresses. The same miter with the bit stuck at 1
instead finds a difference at line 0xe000, so the proof is not empty.

Top 92. After c commits since the last reset, the mutant's head equals the true head with bit 3
inverted when c is odd.
The head is read only at a rewind, which loads it into the read pointer. A stash rewind comes only
from a stash lookup that is rejected or takes a dirty victim, a lookup is issued only when the
stash writer's beat phase is 0, and every line that is written commits exactly four beats: the
accepted lookup and beats 1 to 3, or the four writes after a copy-out. A rejected lookup commits
none, and its speculative beat 1 is squashed. c is therefore a multiple of four at every rewind,
and the read pointer takes the same value as in the design. In a copy of the RTL with the mutant in
all 12 stash queues and the true head kept beside it, the 12 runs passed. They made 617 stash
rewinds, 287 of them with the head past the wrap (16 and 10 in the mutant's own queue of slice 3,
bank 1), and the two heads were equal at every one.

Slice 32. The mutant sets bit 2 of a lookahead entry's port field only when none of the branches
that make the entry valid is taken, so the valid bit stays clear. ``rsp_ahead`` is read only by the
top's response arbiters, whose entry match is ``rsp_ahead[12*b + 4*i + 3] && (port field ==
PORT)``. No port of ``stash_cache`` can see it. The slice's own output does change, but the
testbench reaches the slice only through the top. In a copy of the RTL with bit 2 set in every
invalid entry of every response queue, the 12 runs passed.

Testbench runs
--------------

The 12 runs pass in sign-off's Verilator bench (the bench item of each mutants run) and in the
four-state simulator (``make bench-four-state``, 12 of 12, 28 s in all). Both ECO test patches
still apply to the changed testbench, with offsets only, and the ECO revision's runs pass in the
four-state simulator with the new cases (``make eco2-bench``, 12 of 12). Times are Verilator's CPU time in the
bench items of the top's two mutants runs, on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Cycles
     - Before
     - After
   * - ``review``
     - 9,861 to 13,357
     - 1.80 s
     - 1.92 s
   * - the other 11 runs
     - unchanged
     - 37.8 s
     - 35.0 s
   * - all 12 (``rtl_simulation_s``)
     -
     - 39.6 s
     - 36.9 s

The other runs changed by load alone. The four-state simulator took 1.01 s for ``review`` before
and 1.10 s after.
