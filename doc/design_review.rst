=======================
Masan-SC design review
=======================

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Each finding below comes with the case that fails. Findings R1 to R13 were raised against
the first plan and S1 to S5 in a second review of the revised plan. Rows A1 to A5 record the changes
made to the architecture since the plan was first written, each with the case that fails without it.
Rows T1 and T2 record budgets of the plan that the routed top has shown to be wrong. Rows V1 to V19
come from a third review, of the plan as changed for row T1 (the top's steering rebuilt around the
two halves of the strip), held the same way by three reviewers who had only the requirements and
the changed plan: one worked ordinary operation through it, one its limits, resets and mode changes,
and one its budgets. The plan they reviewed put the lanes and response units at each half's centre
and the relays and merges between the core and the middle, and gave the top two clock spines. The
plan was then changed to the two hubs, and a fourth reviewer, with the same two documents, reviewed
that version (rows V15 to V19). The fixes below are those of the plan as it now stands.
The fixes are described in Masan-SC plan and the resulting rules in Masan-SC interface.

The last two columns name the runs that cover each row and whether they have been run. Testbench
runs are named by their test: ``workload``, ``random`` (seeds 1 to 3), ``one_set``, ``collisions``,
``resets`` (seeds 1 and 2), ``review``, ``replacement`` and ``protocol``. The protocol model runs
are those of ``make model`` (Masan-SC plan, Protocol models). Placement and cell counts are those of
Run 1: trial netlist placed at both levels. Static IR drop, the global route and routing have not
been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 17 11

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - Core 0 loses bank arbitration at bank 0 for one cycle, so its reads to bank 0 and bank 1 of
       one slice leave B4 in the same cycle. The response port has no ready, and one of the two
       responses is lost.
     - serious
     - A six-entry response queue after B4 in each bank, with an entry reserved before a core lookup
       or replay is issued. The response return sends one bank a cycle to each port.
     - testbench ``review``, ``workload``, ``random``
     - run, passes
   * - R2
     - The tag macros have one port and each lookup reads all eight. Each write to a clean line
       needs a tag write to set dirty, which collides with the next lookup. A lookup right behind a
       replacement reads the old tag from the macro and hits the line that was replaced.
     - serious
     - A tag write takes the lookup slot of one cycle, and a tag bypass in B2 serves the set's
       lookups until the write has landed. Dirty stays in the tag macro.
     - testbench ``one_set``, ``review``, ``bank_pipeline``
     - run, passes
   * - R3
     - Stash lines that replace dirty lines need eight data macro cycles for four beats and saturate
       ``fabric_out``, so the ports move about 9 beats a cycle instead of 10.
     - moderate
     - None in the design. The throughput workload streams hits, with stash lines over a resident
       buffer ring, and the plan states the bound for dirty replacement.
     - testbench ``workload``
     - run, passes
   * - R4
     - A dirty line is evicted and waits for ``fabric_out``. A core reads the line, misses, and its
       read reaches the fabric before the write-back, so the fill returns stale data.
     - serious
     - A read of a line whose write-back has not left the bank waits for it, the egress keeps each
       bank's order, and the fabric completes an accepted write-back before a later read of the
       same line. S3 widens the rule and A5 moves its end to the egress.
     - ``miss_protocol``, testbench ``collisions``, ``review``
     - run, passes
   * - R5
     - The spare latency cycle covers one direction only. A second request-lane stage between core 0
       and slice 5 would need a second response stage as well, which gives 13 cycles.
     - moderate
     - All lane and response registers stand near mid-strip, so no segment is longer than about
       1,000 um and all pairs have the same count. No fallback stage is planned. The response path
       later took a second cycle (A1).
     - testbench ``workload`` (latency), placed and routed timing of the top in Runs 1, 4, 8, 10,
       11 and 17
     - latency passes, top timing misses (placed -136.8 ps, routed -359.8 ps at SS, Run 17)
   * - R6
     - The SRAMs are never initialized. From an all-ones start each tag is valid and dirty, and the
       first miss writes back a line that was never written.
     - serious
     - Each bank walks its 64 sets after reset, and no core port is ready and no credit is returned
       until all banks are done.
     - testbench ``resets``, ``review``
     - run, passes
   * - R7
     - A reset of ``clk`` alone lets stale fills and credits through. A fill for a miss issued
       before the reset lands in the miss-status entry reused after it, and the DMA's credit count
       no longer matches the block's.
     - serious
     - The cores and the DMA share ``rst_n``. The DMA starts again at a line boundary with full
       credit after initialization, and fills of earlier reads are dropped. The plan's epoch bit for
       this was replaced by a drain window (S5).
     - testbench ``resets``, ``review``, ``miss_protocol``
     - run, passes
   * - R8
     - With no stash way, a stash miss has no victim and blocks its lane. With one core way, two
       misses to one set choose the same victim and the second fill overwrites a dirty line.
     - serious
     - Each miss-status entry records and reserves its victim way, later lookups skip reserved ways
       and wait when none is left, and a fill writes its recorded way. A mask write that would leave
       a class without a way is ignored.
     - testbench ``collisions``, ``random``, ``review``, ``replacement``, ``bank_pipeline``
     - run, passes
   * - R9
     - The locked cell limits are twice the estimates.
     - none
     - Not changed. The limit is a ceiling at twice each level's estimate, because synthesis
       settings alone move the count by half. The first synthesis gave 26,580 cells a slice and
       77,491 at the top, and the plan's sizes are corrected to them (Masan-SC plan, Budgets and
       sizes).
     - cell counts of Run 1
     - run, within the bar
   * - R10
     - The top's limits carry no macro power, so the top's IR drop would be judged on the top's
       cells only.
     - none
     - Not changed. Sign-off loads each hardened slice at the top with the power of its own run,
       which includes the macro powers.
     - sign-off IR drop of the top
     - not run yet
   * - R11
     - With each response return unit tapping the buses of all 12 banks, the north band needs about
       3,330 wires and 173 um, and the strip no longer keeps its ratio.
     - serious
     - One response bus per core port, driven by the granted bank. Stash arbitration moves to the
       south band and the fabric egress is chained toward the middle. The band heights are derived
       from the RTL's widths, about 2,750 wires in the north band and 850 in the south band, and the
       strip is 5.7 to one.
     - global route of the top in Runs 7, 11 and 17
     - run, overflow not yet zero: no edge short of tracks, horizontal use of the whole die 38% on
       M2, 50% on M4, 61% on M6 (Run 7); trunks held to M4 to M7 left 250 shorts in the north band
       (Run 10); 6,873 tracks over the adjusted capacity after the repairs, almost all in the middle
       of the north band, and no router violation in Run 17; 13,664 with the lanes at the middle
       (Run 18)
   * - R12
     - An even split of the 3% IR drop leaves the top too little. The top carries 479 mW of macro
       power from the bumps to the slices' pins, which alone reads about 1.1 to 2.3%.
     - moderate
     - 1.0% in each slice and 2.0% in the top, with the bump sites given to sign-off as the power
       sources.
     - sign-off IR drop at both levels
     - slice 0.62% (sign-off, Run 5; sign-off's ir check passes again in Run 14); top 2.67% in the
       flow's own analysis (Run 7); sign-off's analysis of the top's ``VDD`` reads 7.57% at the
       slices, where it draws each slice's current at the middle of its straps (Runs 19 and 20);
       with the current spread as the slices draw it the top reads 3.20% at the slices' pins on
       Run 17's grid and 1.10% with M8 pairs every 10 um and M7 straps every 5.4 um over the slices
       (``make ir-slices``, Run 23, grid not yet routed)
   * - R13
     - The top needs more than 33,000 cells once response storage and lane repeaters are counted.
     - moderate
     - Response storage is in the banks (R1), and repeaters added in placement are counted apart
       from the synthesized cells. The replay buffers (S1), the stash line buffers and the arbiters'
       payload muxes brought the top to 77,491 cells at the first synthesis, within the sign-off
       size bar of 99,000. The design is not cut to meet the plan, and the plan's size is corrected.
       The selects kept whole behind the long wires brought it to 87,603 (Run 7).
     - cell counts of Runs 1 and 7
     - run, over the plan, within the bar
   * - S1
     - Two cores stream to one bank. The arbiter grants one lane, and the other lane's request,
       already at the arbiter, has nowhere to wait. Holding it in the lane would need the refusal to
       cross about 1,000 um and stop the lane in the same cycle, and storing refused requests at the
       arbiters costs about 16,400 flops.
     - serious
     - A replay buffer at each lane register and a registered grant. The arbiter also refuses the
       lane's next request, so a lane's requests to one bank keep their order.
     - testbench ``collisions``, ``review``
     - run, passes
   * - S2
     - A miss with a dirty victim sends its read at once. The eviction buffer is full and the fabric
       stalls ``fabric_out`` until it has delivered its fills. The fill cannot be written because
       its way still holds the victim, so ``fabric_in`` stops as well and the two ports wait on each
       other.
     - serious
     - A miss sends its read only after its dirty victim is in the eviction buffer, and accepting a
       fill never depends on ``fabric_out``.
     - ``miss_protocol``, testbench ``random``, ``review``
     - run, passes
   * - S3
     - A miss chooses a dirty victim and replaces the tag at once. Before the victim has been copied
       out, a read of the victim's line misses, its read overtakes the write-back at the fabric, and
       it returns the old memory data.
     - serious
     - At allocation the tag is replaced and the victim's address entered in the eviction buffer in
       the same cycle. All requests to that line wait until the bank has passed the last beat of its
       write-back to the egress, which keeps the bank's order to ``fabric_out`` (A5).
     - ``miss_protocol``, ``bank_pipeline``, testbench ``collisions``, ``review``
     - run, passes
   * - S4
     - A credit returns when the stash ingress takes the line. The DMA publishes its descriptor, a
       core reads the descriptor and then a packet line, and that read reaches the bank before the
       line's beats are written, so it returns old data.
     - serious
     - A credit returns only when the line is written and visible at all core ports. The DMA
       publishes a descriptor only after the credits of its lines are back.
     - testbench ``collisions``, ``review``
     - run, passes
   * - S5
     - The one-bit epoch in the fabric id toggles at each reset. After two resets within the
       fabric's read time, a fill of a read from before the first reset carries the current epoch
       again and is written into a reused miss-status entry. The bit must also survive the reset
       that toggles it, so it has no defined reset value.
     - serious
     - No epoch bit. After each reset, fills are accepted and dropped for a drain window that is
       longer than the fabric's maximum read time.
     - ``miss_protocol``, testbench ``resets``, ``review``
     - run, passes
   * - A1
     - Hit latency of 11 cycles. In the plan's count of 10, the response request registered in B3
       must reach the arbiter at mid-strip and its grant must return to the bank within one cycle,
       about 800 ps of wire plus the pick among 12 banks against a period of 952 ps.
     - serious
     - The grant is registered at mid-strip and again near the bank, and each bank reports its next
       three heads so that the arbiter picks two cycles ahead. A read hit takes 11 cycles against 12
       allowed, with one cycle to spare. The first placement found a path from each arbiter to the
       bank and back through the shared send signal, so the arbiters now learn which banks send
       from a tracker at mid-strip that uses only the mid-strip grants.
     - testbench ``workload`` (latency), placed and routed timing of the top in Runs 1, 4, 8, 10,
       11 and 17
     - latency passes, top timing misses (placed -136.8 ps, routed -359.8 ps at SS, Run 17)
   * - A2
     - Request-lane replay. A lane's request to bank 0 is refused and its next request, also to bank
       0 and already sent, is granted, so two requests of one core to one line are performed out of
       order. A lane refused in each cycle by a busy bank would also starve.
     - serious
     - The arbiter refuses the lane's next request as well, so the lane replays both in order. A
       refused lane has priority at that arbiter the next time.
     - testbench ``collisions``, ``review``
     - run, passes
   * - A3
     - Credits on visibility. If the time from a line's first beat to its credit exceeds the 24
       beats that six credits cover, a stash port can no longer move one beat a cycle and the
       throughput workload falls below its goal.
     - moderate
     - The round trip is kept under 24 cycles (Masan-SC plan, Throughput), and is 19 cycles from a
       line's first beat without contention (Masan-SC interface, Stash ports). A line that waits for a miss or eviction of the same line holds only its own
       credit.
     - testbench ``workload``
     - run, passes
   * - A4
     - Drain window instead of an epoch bit. A fill of a read from before the reset is taken by a
       reused miss-status entry if it arrives after the window, or if new misses can start during
       the window. The first happens when a long reset holds ``fabric_in_ready`` low while the
       fabric's bound keeps running.
     - serious
     - The window is 256 cycles from the top's synchronized release, and the fabric's 200-cycle
       bound counts only cycles with ``fabric_in_ready`` high. Initialization, and with it the first
       accepted request, ends only after the window.
     - testbench ``resets``, ``protocol``, ``miss_protocol``
     - run, passes
   * - A5
     - Dirty-victim hold at the egress. The requests to a dirty victim's line are held until the
       bank has passed the last write-back beat to the egress, not until ``fabric_out`` accepts it.
       A stash line of that line can then be written and credited, or a core write answered, while
       the older write-back still waits for ``fabric_out``.
     - none
     - Not changed, because it is legal. The egress keeps each bank's order, so a later read of the
       line leaves ``fabric_out`` after the write-back and returns the written-back data. The
       fabric's copy is older than the bank's dirty copy, as for any dirty line. Holding until
       ``fabric_out`` accepts would need an acknowledge from mid-strip for each bank.
     - testbench ``protocol``, ``collisions``, ``random``
     - run, passes
   * - V1
     - Two lanes contend for one bank and one is refused. The plan said both that a waiting lane
       wins
       whenever it presents a request and that the refused lane's next request is refused, so a
       read of line Z behind a refused write of Z could win first and read the old data.
     - serious
     - The core lanes have no refusals any more: their arbiters stand beside them at the hub and a
       lane drops its head only when granted. For the stash lanes, which keep the refusal, the plan
       states that the forced refusal of the next cycle's request overrides the priority, as the
       arbiter already does.
     - testbench ``collisions``, ``review``, ``protocol``
     - run on the rebuilt RTL, passes (Run 28)
   * - V2
     - The north band was sized at mid-strip only. With each half-lane's 165-bit payload running to
       all six arbiters of its half, about 4,200 to 5,100 wires cross x = 600 to 800 um, against
       2,884 at the plan's rule and 4,806 on all of M4 and M6.
     - serious
     - The arbitration and payload select stand at the hub beside the lanes, and each bank gets one
       bus from its hub, so the lane buses stay inside the hub. The relays and merges of a half's own
       cores stand at its hub. The plan now counts every cut: at most 3,525 wires, just inside each
       hub, against about 3,700 at x = 800 um in Run 17.
     - global route of the first placement of the rebuilt top
     - run: 33,133 tracks over (Run 28) and 29,126 (Run 29), where 4,434 nets cross at a hub's inner
       edge (Run 30); open
   * - V3
     - The plan's freeze section still said that no RTL change was called for, that the read hit
       takes 11 of 12 cycles, and that the size bar is 99,000 cells.
     - minor
     - Rewritten: the freeze is reopened for the top's steering with its reason, the read hit takes
       12 cycles, and the bar is 109,500 cells from the locked 73,000.
     - the plan
     - done
   * - V4
     - The merge's rule said it knows every arrival of the next three edges except those of the
       coming edge's grants. Those arrive at the fourth edge, and a merge built on a three-edge
       window overflows (two held, both halves sending at two edges in a row gives four).
     - serious
     - The rule is restated edge by edge: a grant at edge g arrives at g + 3, the merge knows the
       grants up to the last edge, and projects the most it can hold after edge e + 3 before it
       decides the stop that forbids the grants of edge e + 1.
     - testbench assertion that a merge never holds more than three, and a case of both halves
       streaming to one port
     - written: the merge's check of its count in the RTL and the two-halves cases of the testbench;
       pass (Run 28)
   * - V5
     - The plan did not say whether ``rsp_send`` is driven from the second grant register directly
       or registered again in the slice, which would make the read hit take 13 cycles.
     - moderate
     - The latency table states that the grant registered above the bank at edge 9 drives
       ``rsp_send`` in cycle 9, and the plan forbids any register between the grant and
       ``rsp_send``, since the six-entry response queue has no margin for one.
     - testbench ``hit_latency_cycles``, ``workload``
     - run on the rebuilt RTL, passes: read hit in 12 cycles (Run 28)
   * - V6
     - The lookahead's path to a response arbiter at the half's centre needs 275 ps of wire and
       220 ps of logic after the slice's output, more than the 600 ps that the slice leaves outside
       once the clock's variation is counted.
     - serious
     - The path is the tightest of the hub and is stated with the slice's own output time from its
       timing view (130 to 210 ps after its registers' clock): about 860 ps of the 952. The two-spine
       clock, which would have added about 50 ps of variation on it, is dropped (row V7).
     - placed and routed timing of the rebuilt top
     - run: in sign-off's timing of Run 29 the lookahead paths miss by up to 33.2 ps at SS (slice 0
       to the west arbiters), and the worst paths are those between the hubs (Run 33); open
   * - V7
     - The two clock spines, with a delay shared by the top's registers alone, leave a top register
       and the slice beside it sharing only the clock pin: about 80 to 96 ps of variation at every
       slice boundary instead of about 40, and about twice the hold variation at the fast corner.
     - serious
     - Dropped. The spine stays shared by slices and top down to each tap. The clock work is the
       routed trim of the clock gates' delay cells and the early clock of the input port registers
       (Masan-SC plan, Clocking).
     - the clock report before and after (launch against capture on the 20 worst paths)
     - run: the clock report of Run 29 (launch minus capture 33.1 ps mean on the worst paths at SS,
       Run 33)
   * - V8
     - A delay shared by all top registers can be no longer than the shortest line below a tap, 0 to
       2 stages for the gates of the south band, and a shared line of 390 ps would clock the top's
       registers about 150 ps after the slices' registers.
     - serious
     - Dropped with row V7.
     - the plan
     - done
   * - V9
     - A half's captured head reached a merge at x = 700 um from the other half's centre over
       829 um with 150 ps of select, 21 ps inside the rule before any height in the band.
     - serious
     - The merges stand at the hub of their core's half, and the hubs are 736 um apart: 628 ps of
       the rule's 710.
     - placed timing of the rebuilt top
     - run: the captured heads' paths to the other hub's merges miss by up to 182.5 ps at SS (Run
       33); open
   * - V10
     - The response queue's six entries exactly cover the loop from a core lookup's issue to its
       send, so any register added on ``rsp_send`` or on the free cuts a bank to 6 of 7 cycles.
     - minor
     - No such register is added (row V5). The core queue's credit loop grows by the register of
       ``core_free`` at the hub, and the request stage above the bank is the fifth credit that
       covers it.
     - testbench ``workload`` (``beats_per_kcycle``)
     - run on the rebuilt RTL, passes: 10,000 beats per 1,000 cycles (Run 28)
   * - V11
     - The first changed plan added about 7,600 registers and about 20,000 cells, which brings the
       top
       to 106,000 to 111,000 cells against the bar of 109,500.
     - serious
     - The core lanes lose their replay registers with the arbitration beside them, and the lane
       payloads no longer need a select for every arbiter in the half. The plan's estimate is now
       about 6,000 registers and a top near 100,000 cells, and the first synthesis of the rebuilt
       top records the count.
     - synthesis of the rebuilt top
     - run: 106,067 cells (Run 28) and 105,978 (Run 29) against the bar of 109,500
   * - V12
     - ``rst_n`` reaches the region synchronizers over up to 1,270 um, so in the cycle in which it
       falls one region can be in reset while another still accepts a transfer.
     - minor
     - Not changed. The synchronizers assert without a clock, so the regions enter reset within the
       raw net's delay, and a transfer accepted in that cycle is lost with the reset, as a request
       accepted before a reset is. The release may be a cycle apart, as the specification states.
     - testbench ``resets``
     - run on Run 17's RTL, passes
   * - V13
     - A stash line whose DMA pauses after its second beat holds its bank's stash arbiter, and the
       other port's lines for that bank wait. Behind them in the relay, that port's lines for the
       other half wait too.
     - moderate
     - Not changed. The lock is the rule of Run 17 and the pause is bounded by the DMA, which the
       specification lets send a line's beats in non-consecutive cycles. The relay adds the wait of
       the other half's lines.
     - not covered by a test yet
     - open
   * - V14
     - The top's synthesized flops (about 38,000) stand on its four scan chains, about 9,500 to a
       chain against about 1,470 in a slice chain.
     - minor
     - Not changed. The shift takes about 95 us at 100 MHz, and the chain count is the plan's.
     - ``make scan-shift``
     - run: the top's chains 48 to 50 hold 11,649 flops each and shift (Run 33)
   * - V15
     - The merge's stop rule as written took no response out at edge e + 3, so it overstated the
       count by one and stopped a single stream every third cycle: a core fed by one bank got two
       responses in three, and the workload would fall to about 7,300 beats per 1,000 cycles.
     - serious
     - The rule takes one out at each of edges e to e + 4. A stream from one half is then never
       stopped, and the merge holds at most three.
     - testbench ``workload`` (``beats_per_kcycle``) and the merge assertion (row V4)
     - run on the rebuilt RTL, passes: 10,000 beats per 1,000 cycles (Run 28)
   * - V16
     - The heaviest cut of the north band, just inside each hub, carries 3,525 wires against 2,884
       at
       the plan's rule, 95% of Run 17's count at x = 800 um where global routing overflowed.
     - moderate
     - Judged at global routing of the first placement, with the congestion picture. The plan names
       the fallback: one shared write-data bus each way between the halves (about 2,760 wires at
       that cut).
     - global route of the rebuilt top
     - run: 29,126 tracks over at the hubs' inner edges (Run 29), three attempts missed (Run 30);
       open
   * - V17
     - The south band's count left out the stash half-lanes' buses to the stash arbiters and counted
       the fill bus once where it runs both ways beside a stash port: about 1,100 wires at x = 690 um.
     - moderate
     - The band is recounted (about 970 wires at its heaviest cut with the fill stages at the hubs,
       against 1,179). The fill stages were moved to the hubs, but the fill to slice 0 then missed
       by 147.7 ps at placement, so they stand at the stash ports again and the fill bus's 135
       wires run both ways there (about 1,100 at x = 690 um).
     - global route of the rebuilt top
     - run: the south band has little overflow in Run 29's global route (Run 30)
   * - V18
     - The lookahead path to a response arbiter closes only on the slice's present output time:
       the slice's 600 ps far-output budget lets it launch ``rsp_ahead`` about 320 ps after its
       clock, and the path then needs about 1,040 ps.
     - moderate
     - An output delay of 720 ps on ``rsp_ahead`` was tried in the slice's constraints; the routed
       slice then missed setup on 32 fill inputs by up to 14.4 ps in the flow's report, so it was
       not kept. The path rests on the slice's present output time (130 to 210 ps) and is judged in
       the rebuilt top's timing: after the tree of Run 28 it was the worst path, -105.5 ps from
       slice 5's lookahead to an east response arbiter.
     - flat timing of the rebuilt top
     - run: up to 33.2 ps short at SS in sign-off's timing of Run 29 (Run 33); open
   * - V19
     - Five timing details of the hub were open to two readings: whether the registered
       ``core_free`` counts in the same cycle's grant (if not, a bank takes five requests in six
       cycles), whether the request stage sees ``core_free`` before the hub, how the merge knows
       which half was granted last, the merge's reset and bypass, and how the round robin moves.
     - moderate
     - The plan states each: the registered pulse counts in that cycle's grant, the stage takes the
       pulse one cycle before the hub and loads a new grant as its held one leaves, a state bit
       records the half granted last, the stops reset low and no arrival bypasses the merge, and
       the round robin moves past each winner.
     - testbench ``workload``, ``collisions``, ``resets``
     - run on the rebuilt RTL, passes (Run 28)
   * - T1
     - Wire reach of one cycle. Core 7's request to bank 0 crosses about 1,800 um in two register
       segments, with the lane at mid-strip, so each segment is 900 to 1,000 um. The plan priced
       1,000 um of repeated wire at 400 ps at the slow corner. Routed, sign-off reads 970 ps from
       the lane register of core 7 to the core data register of bank 0, 1,011 um apart: about
       650 ps a mm for the planned repeaters on M6 and M7 and 300 ps for the buffers and
       inverters that the repairs put between them. The launch clock also arrives 135 ps after the
       capture clock, mostly the 5% variation over about 1 ns of tree that the two registers do
       not share. The grant that returns over the same distance and the response paths between
       the banks, the mid-strip arbiters and the core ports fail the same way.
     - serious
     - Open. Within the present stages, lanes within 100 um of the middle and repeaters 200 um
       apart took the routed setup from -295 to -215 ps in the flow, but the hold passes then found
       no room near the core ingress and left 96 router violations (Run 18), so the top keeps the
       layout of Run 17. At the wire speed seen, a pair more than about 1,400 um
       apart needs three register segments each way. With the present count that gives 13 cycles
       for the farthest pairs. Twelve can be kept by moving the hash into the port register's
       cycle, so that the second register becomes a repeater stage between the core and a lane for
       its half of the strip (two half-lanes a core, each near the middle of its six banks), and by
       capturing responses in each half before the mid-strip arbiters. Not done, since it changes
       the lanes, the arbiters and the response return after the RTL freeze.
     - routed timing of the top, Runs 17 and 18
     - open, setup -359.8 ps at SS (Run 17)
   * - T2
     - Hold window of the port inputs. The port budgets count from the register whose clock
       arrives nearest the mean of the top's registers (657.4 ps at the fast corner on Run 17,
       30,183 registers from 611 to 705 ps). Stash port 1's address registers come at 703.9 ps,
       at the late end, and the 5% variation on the clock paths that they do not share with the
       reference register adds about 85 ps more, so a stash input needs about 130 ps of delay at
       the fast corner for hold. The same buffers, slower at the slow corner, overrun its 475 ps
       budget there. On Run 17, ``stash0_data[19]`` reads -7.1 ps of setup at SS and -2.0 ps of
       hold at FF on sign-off's extraction, and the core ingress's ``held_any`` of core 2, clocked
       at 693.4 ps, reads -75 ps and +1.3 ps.
     - moderate
     - A hold edit on sign-off's extraction took hold at the fast corner from -24.1 ps on 160
       ends to -7.2 ps on 103 (Run 21) and stopped at the ends that already missed setup. The
       input port registers were then clocked early from a branch of their line (Run 26), which
       met hold (Run 33) but left them up to 73 ps ahead of the mean, outside sign-off's clock
       bound of 47.6 ps (Run 36). A trim that centred each branch on the mean (Run 37) needed
       hold buffers on the core inputs, which also feed the core ingress's clock gate enables, and
       took setup at SS from -200.2 to -214.6 ps, so the branches stay early (Run 41) and the
       clock check's miss is listed.
     - sign-off slack and clock check of Runs 19, 21, 33, 37, 41 and 44
     - hold met at every corner (Run 41); port registers outside the clock bound (listed)
