Run 3: owner of a dirty line under a stash hit
==============================================

The first sign-off mutant run (``--only mutants`` on ``stash_cache``) starts with a run of the
testbench on the RTL as Yosys reads it, and the replacement run failed there:

.. code-block:: text

   BENCH FAIL cycle 5400: core 2 read of 00080c20: unexpected write-back of 00080920 (owner mask 010)
   BENCH FAIL cycle 5400: core 2 read of 00080c20: no write-back of 00080920 (owner mask 001)

The two readings of the RTL were compared with one testbench and gave the same port trace on every
cycle, so no construct is read differently. The cause was the rule itself: the RTL rewrote the tag
when a stash line hit a dirty line of another owner, so the owner became the stash port, while the
interface specification and both protocol models keep the owner of a dirty line. The RTL now
writes no tag on a stash hit to a dirty line (commit 7ad3844), which also saves the lookup slot of
that tag write. All seven testbench runs pass again on the plain RTL.
