Run 2: protocol models of the bank
==================================

``make model`` ran both Murphi models (``protocol/``) with rumur 2025.02.02, C built with
``-O2 -mcx16``, 4 threads. Each check was also seen to fail on a broken rule (13 mutants of the
models, all caught).

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
   * - ``miss_protocol`` (with liveness)
     - 985,594
     - 34 s
   * - ``bank_pipeline_one_way`` (with liveness)
     - 281,073
     - 57 s
   * - ``bank_pipeline_two_ways``
     - 1,443,407
     - 20 s
   * - ``bank_pipeline_stash_way``
     - 1,328,215
     - 19 s
   * - ``bank_pipeline_split_ways``
     - 273,461
     - 4 s

With the first written rules the models found two faults.

* A stash line that takes a dirty victim was accepted rather than rejected, so the follow-on beat
  issued behind it went into the victim way before the copy-out read it. The write-back then
  carried another line's data. The rule now rewinds the stash queue to beat 0, squashes the
  follow-on beat and writes all four beats again after the copy-out.
* A queue whose head was rejected waited for a later release, and lost a release that happened in
  the cycle of the reject (the last write-back beat accepted by the fabric). The bank then never
  issued again. A release in the cycle of the reject now counts.

The RTL already followed both corrected rules. The models also fixed the points that the rules
left open (a stash lookup waits for all four beats, one tag bypass register is enough, the
recency bypass takes only accepted updates, lowest-numbered free entries, the fill bound counts
only cycles with ``fabric_in_ready`` high), and the specification states them.

Not covered: the initialization walk, parity, set dueling, more than one set or bank, reset inside
the pipeline model, the ring and the top's lanes and arbiters. The liveness proof of a run with four
core requests and two stash lines did not finish in five minutes, so the runs stop at three core
requests and one stash line.
