==============
Masan-SC plan
==============

Design
======

Masan-SC is the stash cache of one network processor cluster. It lies in a strip between the core
array to the north and the packet I/O engines to the south. Eight cores and two packet DMA stash
ports share six slices. Each slice holds two set-interleaved banks, and each bank holds 8 ways by 64
sets of 64-byte lines, which gives 768 KB in all. The block is built in ASAP7 for 1.05 GHz at the
slow corner (SS, 0.63 V, 100 C). It is closed hierarchically, with one hardened slice placed six
times under a top level that holds the steering logic.

The top steers each request to one bank by a hash of its line address. Each bank does one lookup and
one beat of data a cycle. Misses and dirty evictions leave on a 128-bit fabric port, and fills come
back on its partner port. Ways are split between core fills and stash lines by masks that are
written over a configuration ring, and set dueling chooses the rank at which stash lines are
inserted. The ports, their rules and the outcome of each collision are specified in Masan-SC
interface.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Name
   * - top level (module and sign-off configuration)
     - ``stash_cache``
   * - slice partition, instances ``u_slice0`` to ``u_slice5``
     - ``cache_slice``
   * - functional clock, 1.05 GHz (952 ps)
     - ``clk``
   * - configuration ring clock, 125 MHz, asynchronous to ``clk``
     - ``ring_clk``
   * - resets, active low
     - ``rst_n`` (``clk`` domain), ``ring_rst_n`` (``ring_clk`` domain)
   * - modes
     - ``func``, and ``shift`` (scan shift, both clocks at 100 MHz, ``scan_en`` high)

The sizing parameter is ``BANKS`` in ``masan_pkg`` (1 or 2, planned 2). Two banks give 204 macros.
One bank removes 102 macros and halves the throughput of each slice. The design is built with two
banks, the top of the range. The slice takes ``BANKS`` from the package, but the steering at the top
is written for two banks a slice, so a build with one bank would need changes at the top.

Two functional changes are planned after netlist freeze, each as a script on the routed database.
The first keeps the rank of a stash write that hits a line still marked stash-unread, which adds
about 40 gates a bank to the recency loop and no flops. The second adds a ring-writable bit at the
top that forces follower sets to MRU insertion, with one flop and about 15 gates. The base reserves
setup slack on the recency loop and the register bit for them (see Budgets and sizes).

Address mapping
===============

A 37-bit byte address holds the line address ``L = addr[36:6]``, the beat ``addr[5:4]`` and a byte
offset ``addr[3:0]``, which is ignored. Within a slice the line address is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Field
     - Bits
     - Use
   * - bank
     - ``L[0]``
     - one of the two banks of the slice
   * - set
     - ``L[6:1]``
     - one of 64 sets
   * - tag
     - ``L[30:7]``
     - 24 bits, held in the tag macro

A bank needs only ``{tag, set}``, a 30-bit bank address. The data macro of a way is addressed by
``{set, beat}``, 256 words of 128 bits.

The slice number is ``slice = 2 * (L mod 3) + (L[0] ^ L[7])``, a value from 0 to 5, where ``L mod
3`` is taken over all 31 bits. Because 4 is 1 modulo 3, ``L mod 3`` is the sum of the sixteen 2-bit
digits of ``L`` modulo 3, a small adder tree that fits in the hash cycle. Mixing ``L[7]`` into the
low bit lets each slice reach both banks and all 64 sets. A plain ``L mod 6`` would fix ``L[0]`` for
each slice, which would then use one bank only. The hash has the following properties.

* Any run of 768 consecutive lines covers each (slice, bank, set) exactly once.
* Six consecutive lines inside one aligned block of 128 lines go to six different slices. A run of
  six that crosses a multiple of 128 can reach as few as three slices.
* Power-of-two strides up to 128 lines reach all six slices. Power-of-two strides of 256 lines or
  more reach three slices (0, 2 and 4), and any stride that is a multiple of three reaches two.

Traffic that must spread over all slices, such as the throughput workload, is laid out with these
properties in mind.

The tag macro word is 28 bits and the recency macro word 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Word
     - Bits
     - Field
   * - tag
     - ``[23:0]``
     - tag
   * -
     - ``[24]``
     - valid
   * -
     - ``[25]``
     - dirty
   * -
     - ``[27:26]``
     - owner (00 core fill, 01 stash port 0, 10 stash port 1)
   * - recency
     - ``[23:0]``
     - rank of way w in ``[3w+2:3w]``
   * -
     - ``[31:24]``
     - stash-unread bit of each way
   * -
     - ``[32]``
     - parity, the XOR of ``[31:0]``
   * -
     - ``[63:33]``
     - zero

Top units
=========

The top holds the port logic, the long buses along the strip and the arbiters of each bank. Its
units are listed below in the order a request meets them. The strip is split into a west half
(slices 0 to 2, banks 0 to 5) and an east half (slices 3 to 5, banks 6 to 11). Each half has a hub
in each band, at x = 650 um (west) and 1,386 um (east), where the units that serve all six banks of
the half stand together with the relays and merges of the half's own four cores (cores 0 to 3 in
the west, 4 to 7 in the east) and its own stash port. Every unit is placed where its registers meet
their neighbours, so that each register-to-register path along the strip stays within the reach of
one cycle (see Wire reach).

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Function and place
   * - ``core_ingress``
     - 8
     - At each core's pins on the north edge. The port register is the first entry of a two-entry
       buffer, and ``req_ready`` is a register that is high after initialization while the buffer is
       not full. The slice and bank hash is formed at the port and kept with the request, as its
       half and its one-hot bank within the half, so the head goes to the core's relay through a
       2:1 select alone. The clock gates of the buffer entries are enabled from the port side
       only.
   * - ``stash_ingress``
     - 2
     - South edge, at each stash port. Port register, a line buffer of 24 beats and 6 line entries
       (six credits of four beats) with one-hot pointers, the hash of each line from its first beat,
       and the credit counter. The head beat and its hash go to the port's relay.
   * - ``request_relay``
     - 10
     - One per requester, at the hub of the requester's own half (north for cores, south for stash
       ports). A two-entry buffer with a registered ready towards the requester. Each entry holds
       the half of the strip, the one-hot bank within that half and the payload. The head goes to
       the requester's half-lane in that half when the half-lane's registered ready is high.
   * - ``core_lane``
     - 16
     - One per core and half, at the half's north hub. A two-entry buffer with a registered ready
       towards the relay. Its head is offered to the bank arbiter of its target bank and leaves in
       the cycle it is granted.
   * - ``bank_arbiter``
     - 12
     - Round robin among the heads of the eight core lanes of the bank's half that target the bank,
       granted only against a credit of the bank's request path. Its arbitration and payload
       select stand at the half's north hub, beside the lanes, and send the winner on one bus to
       the bank's request stage.
   * - ``bank_request_stage``
     - 12
     - North band above each bank. The register that drives the slice's core request pins. It
       holds a request while the slice's core queue is full and presents it when an entry frees.
   * - ``request_lane``
     - 4
     - One per stash port and half, at the half's south hub. A one-entry input buffer with a
       registered ready, the lane register and a replay register (see Requests along the strip).
   * - ``stash_arbiter``
     - 12
     - South band below each bank. Between the two stash half-lanes of the bank's half, held on
       one lane from the first beat of a line to its last.
   * - ``response_arbiter``
     - 16
     - One per core port and half, at the half's north hub. Each picks one of the half's six banks
       a cycle whose head will be for its port, unless the port's merge has stopped it. The grant
       is registered at the hub.
   * - ``response_send``
     - 12
     - North band above each bank. The OR of the eight ports' grants for the bank, registered
       again, drives ``rsp_send`` from a flop.
   * - ``send_track``
     - 2
     - One per half, at its north hub. It ORs the half's grants into the set of the half's banks
       that send in the next cycle, registers it as the set that sends in this cycle, and captures,
       in one register per bank, the head that each bank sends. For each port it selects the
       captured head of the bank granted to the port.
   * - ``response_merge``
     - 8
     - One per core port, at the north hub of the core's own half. It takes the head selected for
       its port in each half, keeps up to three in arrival order, and passes one a cycle to the
       port register, which stands at the core. It stops a half's response arbiter before its queue
       can overflow (see Responses along the strip).
   * - ``fabric_egress``
     - 1
     - A chain stage below each slice merges its two banks with the chain from the west or east end.
       The two chains meet at mid-strip south in a last stage whose output register drives
       ``fabric_out``. Every stage has an output register and a skid register, and offers its slot
       to one source a cycle from a register.
   * - ``fabric_ingress``
     - 1
     - Mid-strip south. The ``fabric_in`` register, with the drain window after reset.
   * - ``fill_stage``
     - 2
     - At each stash port. The fill bus registered again, one stage for slices 0 to 2 and one for
       slices 3 to 5. At the south hubs, 150 um further from the outer slices, the fill to slice 0
       missed by 147.7 ps at placement (Run 28).
   * - ``stash_done_gather``
     - 1
     - The ``stash_done`` pulses registered beside each slice and again at mid-strip south, then
       counted there for the two credit counters.
   * - ``duel_selector``
     - 1
     - Mid-strip north. The 10-bit set-dueling selector, moved by the leader-set events of all 12
       banks, which are registered beside each slice and again at mid-strip, then summed into a
       register. One registered copy of the follower policy bit goes to each slice.
   * - ``init_control``
     - 1
     - Mid-strip north. The slices' ``init_done`` flags, registered beside each slice and combined
       at mid-strip, and the count of the drain window.
   * - ``config_registers``, ``config_sync``
     - 1 each
     - Mid-strip north. The registers held in ``clk`` flops, a copy of the way masks beside each
       slice, the parity error counts gathered like the duel events, and the ``clk`` side of the
       four-phase handshake.
   * - ``ring_node``
     - 1
     - West edge, at the ring pins. The ring protocol and the ring side of the handshake in
       ``ring_clk``.

Five small units hold the selects behind the long wires and are kept whole by synthesis, which
would otherwise rebuild them for area and put the late signal 8 to 11 gates deep, or move them to
the far end of a wire: ``ordered_winner`` (the winner of a set of requests from a registered
order), ``one_hot_select`` (a two-level AND-OR select), ``late_select`` (a 2:1 select whose select
arrives late), ``masked_any`` (a two-level OR of masked requests) and ``slice_hash``. Keeping the
first four whole cost about 10,000 cells at synthesis (87,127 against 76,966). Left free, synthesis
moved the ingress head selects and the hash into the relays, which would have run every buffer
entry along the strip to the hub.

Wire reach
----------

The routed top of Run 17 gives the speed of a long wire at the slow corner. A planned repeater stage
of 130 um (a BUFx12f driving M4 or M6) takes 56 to 87 ps, so a repeated wire is taken at 650 ps a
mm. Of the 952 ps period, a path between two top registers also pays the clock's uncertainty (30 ps),
a clock-to-output of up to 100 ps where a flop drives a wide fan-out, the setup time (30 ps) and the
5% variation on the part of the clock tree that launch and capture do not share, about 60 to 80 ps.
About 710 ps are left for wire and logic, and each segment must meet

   0.65 ps/um x L + G <= 710 ps,

for a wire of L um along the strip and logic G on the path. A bare wire between registers therefore
reaches about 1,000 um, a wire behind a 6:1 select (G about 150 ps) about 860 um, and a segment that
carries an arbitration and its payload select (G about 300 ps) about 630 um. Run 17's failing paths
broke this: the lane at mid-strip reached the arbiter of bank 0 over 1,011 um with the arbitration
at the end, and the launch clock came 135 ps after the capture clock (design review, row T1).

The positions below are along the core, which starts at 1.08 um. Slice s starts at
1.08 + 340.632 s um, so bank b stands at about 83.8, 249.3, 424.4, 589.9, 765.0, 930.5, 1,105.7,
1,271.2, 1,446.3, 1,611.8, 1,786.9 and 1,952.4 um for b = 0 to 11. Core n's pins are centred at
about 127 + 254.5 n um, and the stash ports at about 509 and 1,527 um. The hubs stand at 650 and
1,386 um. The reach of the arbitration to bank 0 and 11 sets the hub at most 630 um from them
(x <= 714 um in the west), and the reach of a half's response bus to the other hub's merges sets
the hubs at most 860 um apart (x >= 588 um), so 650 um leaves room on both sides.

.. list-table::
   :header-rows: 1
   :widths: 40 14 26 20

   * - Segment
     - Longest L
     - Logic G
     - 0.65 L + G
   * - core port buffer to its relay at the hub (core 0 or 7)
     - 523 um
     - head select, hash, one-hot target: 250 ps
     - 590 ps
   * - relay ready to the core's buffer state
     - 523 um
     - send and pointer logic: 150 ps
     - 490 ps
   * - relay head to the other hub's core lane
     - 736 um
     - head select, lane input select: 120 ps
     - 598 ps
   * - core lane ready to the other hub's relay
     - 736 um
     - send logic: 120 ps
     - 598 ps
   * - core lane head through the arbitration to the request stage (bank 0 or 11)
     - 566 um
     - round robin, credit, 8:1 payload select: 300 ps
     - 668 ps
   * - slice ``core_free`` to the credit register at the hub
     - 566 um
     - none
     - 368 ps
   * - stash half-lane to stash arbiter (south band)
     - 566 um
     - winner, 2:1 payload select: 200 ps
     - 568 ps
   * - stash arbiter grant to stash half-lane
     - 566 um
     - late select: 100 ps
     - 468 ps
   * - bank lookahead (slice pin) to response arbiter
     - 566 um
     - entry match, 3:1 select, 6-way round robin, stop: 220 ps
     - 588 ps
   * - response grant to ``response_send`` above the bank
     - 566 um
     - none
     - 368 ps
   * - bank head (slice pin) to the hub's capture
     - 566 um
     - none
     - 368 ps
   * - captured head to the other hub's merge
     - 736 um
     - 6:1 select, merge input select: 150 ps
     - 628 ps
   * - merge head to the core's port register
     - 523 um
     - 3:1 head select: 60 ps
     - 400 ps
   * - response grant to the other hub's merge
     - 736 um
     - projection and stop: 100 ps
     - 578 ps
   * - merge stop to the other hub's response arbiter
     - 736 um
     - last AND of the grant: 40 ps
     - 518 ps

The bank request stages, ``response_send`` and the stash arbiters stay within about 100 um of the
slice edge, as the bank arbiters and response grants did, so the slice's own pin budgets (Masan-SC
interface, Slice interface) are unchanged. The lookahead and the bank head run up to 566 um to the
hub, against 935 um to mid-strip in Run 17. The slice's timing view of Run 14 drives ``rsp_ahead``
about 130 to 210 ps after the mean clock of its registers, so the lookahead's path to the response
arbiter takes about 210 + 588 + 60 ps of the 952, before the clock's variation. This is the tightest
path at the hub. The slice's 600 ps budget for its far outputs would let it launch ``rsp_ahead`` up
to about 320 ps after its clock, which the path cannot take. An output delay of 720 ps on
``rsp_ahead`` in the slice's constraints was tried: it moved the slice's layout so that the flow's
report of the routed slice missed setup on 32 fill inputs by up to 14.4 ps, so the slice keeps its
600 ps and the path rests on the slice's present output time.

Requests along the strip
------------------------

A core request crosses the strip in three hops. The core's buffer hands its head, with the hash
already formed, to the core's relay at the hub of the core's own half. The relay passes it on to
one of the core's two lanes, the one at the hub of the half that holds the target bank. There the
lane offers it to the bank's arbiter, which stands beside the lanes, and the granted request runs on
the bank's bus to the bank's request stage above the bank.

The buffer, the relay and the lane hand requests on with valid and a registered ready, and each
holder keeps a request until the next one has taken it. Each of them has two entries, and its ready
is high while it holds at most one request after the edge, so a stream moves one request a cycle.
The sender sees the ready at the start of the cycle and sends only to a ready receiver, so no
request is on a wire when a ready falls. A head that waits for its lane holds back the relay's later
requests, also those for the other half, because one requester's requests leave the relay in the
order they arrived.

A bank arbiter grants one request a cycle, in round robin among the lanes of its hub whose head
targets the bank, and only while it holds a credit. The granted lane drops its head at the edge, so
the refusal of the other lanes costs them nothing but the wait, and all requests of one lane to one
bank leave in order. With eight cores streaming to one bank, the bank takes one request a cycle and
each core one in eight.

The arbiter holds five credits for the bank: the four entries of the slice's core queue and the
request stage. A grant takes one, and a ``core_free`` pulse of the slice returns one, one cycle after
the pulse leaves the slice, because it is registered at the hub 566 um away. The registered pulse
counts in the grant of the cycle in which it is seen. The request stage keeps its own count of the
core queue's free entries, takes each ``core_free`` pulse in the cycle it arrives, one cycle before
the hub does, presents a request with ``core_valid`` when an entry is free, and holds it otherwise.
At the edge at which a held request leaves, the stage may load the next grant. The round robin moves
past each winner. A request takes five cycles from its
grant to the return of its credit (grant at edge 4, ``core_free`` registered in the slice at edge
7 and at the hub at edge 8), so five credits let a bank take one request every cycle.

All requests of one requester to one line go to one bank, and therefore through one relay, one lane
and one arbiter, in the order the port accepted them. Requests of one requester to the two halves
may reach their banks in either order.

A stash line takes the same path from the stash port's line buffer through the port's relay at its
south hub, but the stash lanes and arbiters are those of Run 17, moved. The two stash half-lanes of a
half stand at its south hub and the stash arbiters stay below their banks, up to 566 um away. A
refusal cannot stop a stash lane within the cycle, so the lane keeps the request that it presented
in the last cycle and the one from the cycle before, and learns the outcome of each one cycle later,
as the OR of its six registered grant bits. A refused request is presented again at once, and the
arbiter that refused a lane also refuses the request that the lane presents in the next cycle, so
the requests of one lane to one bank keep their order. This forced refusal overrides the arbiter's
priority, and it causes no refusal of its own. The stash arbiter locks onto a lane from the first
beat of a line to its last. When it is free, a lane that waited has the first claim on the next
line.

Responses along the strip
-------------------------

Each bank's response queue offers its head on the slice's response pins and lists the ports of its
next three heads in the registered lookahead ``rsp_ahead`` (Masan-SC interface, Slice interface). A
core port takes at most one response a cycle and has no ready, so for each port at most one bank in
the strip may be granted for each cycle. A single arbiter per port cannot see all twelve lookaheads
within a cycle, because the banks lie up to 935 um from mid-strip and the pick needs about 220 ps
after they arrive. Each half therefore has its own response arbiter for each port, at its hub, and
the two halves' heads for one port meet in the port's merge, which absorbs the cycles in which both
halves send to one port.

A response arbiter works as the single arbiter of Run 17 did, over the six banks of its half. It
picks the head that the bank will hold two cycles later, from ``rsp_ahead`` and the sends of this
cycle and the next that its half's ``send_track`` derives from the grant registers at the hub. After
the lookahead arrives it needs an AND of four terms for each entry, a 3:1 select, a 6-way round robin
and a last AND with the merge's stop. The grant is registered at the hub (edge 8), and again above
the bank in ``response_send`` (edge 9), where the OR of the eight ports' copies drives ``rsp_send``.
The bank sends its head in that cycle, and the half's ``send_track`` captures it at edge 10. In the
same cycle each port's 6:1 select picks, in each half, the captured head of the bank granted to the
port two cycles before, and drives it to the port's merge.

The merge keeps at most three responses, M entries after each edge. At each edge it passes its
oldest response to the port register and appends what arrives from the two halves, the west one
first when both arrive together. A response arrives at the merge three edges after its grant is
registered at the hub: a grant at edge g arrives at edge g + 3. Each half's grant bit for the port
also runs straight to the merge, and the merge registers it twice, so in the cycle before edge e it
knows the grants of edges e - 1, e - 2 and e - 3, that is every arrival up to edge e + 2. The grants
of edge e are not known yet: a half can make one unless the merge stopped it at edge e - 1.

The merge's stop for each half is a register, low after reset. Stop at edge e forbids the half's
grant at edge e + 1, whose response would arrive at edge e + 4. In the cycle before edge e the merge
takes its count M after edge e - 1 and steps it through edges e, e + 1, e + 2 and e + 3: at each edge
it takes one response out when any is held and then adds that edge's arrivals, the known ones for
edges e to e + 2 and, for edge e + 3, one for each half that it did not stop at edge e - 1. This gives
the most it can hold after edge e + 3, P. At edge e + 4 it takes one out again, so it leaves both
halves running if max(P - 1, 0) + 2 <= 3, stops one half if only max(P - 1, 0) + 1 <= 3 holds, and
stops both otherwise. When it stops one half, it stops the one granted last, by a state bit that the
grant copies keep, and the west one if both were granted at the same edge. An arrival always passes
through a merge entry, so the merge adds no path from a half's bus straight to the port register.
With this rule the merge never holds more than three. A port fed from one half is never stopped, so
a stream of responses from one bank keeps one a cycle. When both halves send to one port every
cycle, the port still takes one a cycle and the halves take turns.

The order of one port's responses is that of the merge's arrivals. Two requests of one core to one
line go to one bank and are answered in order by that bank's queue, so they stay in order. Responses
from different banks may come in either order.

The response queue of a bank has six entries. The scheduler takes an entry when it issues a core
request (in B1) and the entry is freed when the bank sends, so a bank that answers one request a
cycle keeps all six in use. No register may be added between a response grant and ``rsp_send``.

Bank pipeline
=============

Each bank has three input queues, eight tag macros, eight data macros (one way each), one recency
macro, four miss-status entries, a two-line eviction buffer and a response queue. Each request makes
one lookup, and each data access is one beat on one data macro. Tags are read first and only the hit
or victim way's data macro is accessed. A parallel read of all ways would collide with the writes of
fills and stash lines on the same macros.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - B0
     - Input queues, written from the arbiter registers and bypassed when empty.
   * - B1
     - The scheduler issues one operation. Tag and recency macros capture their address.
   * - B2
     - Eight tag compares with the tag bypass, hit way, victim, the lookup decision and the recency
       loop.
   * - B3
     - One data macro access, read or write, of the hit or victim way. The response request is
       registered.
   * - B4
     - Way mux (8 buses of 128 bits) into the response queue.

The way masks arrive late from mid-strip, so they are registered at the slice's inputs and again in
each bank before any compare. The follower policy bit is registered in each bank as well.

Queues
------

The core queue holds 4 requests, the stash queue 8 beats and the fill queue 4 beats. An entry that
arrives at edge 4 can be issued in cycle 4 when its queue is empty. The scheduler issues
speculatively with a read pointer and frees an entry only when its operation is accepted in B2. A
rejected operation rewinds the read pointer to itself, and the one younger operation of the same
queue that was already issued is squashed in B2 the next cycle.

A queue whose head was rejected waits until a miss-status entry, an eviction entry or a stash line
is released, or a way mask changes, and then issues again. A release in the cycle of the rejection
counts as well. The last beat of a write-back can leave the bank in exactly the cycle in which a
lookup of its line is rejected, and a queue that waited only for later releases would then wait for
ever.

The stash scheduler issues a lookup only when all four beats of the line are in the stash queue.
The DMA may pause inside a line, and a lookup started on beat 0 alone would hold every core lookup
of the bank for as long as the pause lasts. With eight beats of queue the stash rate is not
reduced.

The core queue and the stash queue return one credit to their arbiters for each entry freed. The
response queue holds 6 responses, the B4 register counting as its first entry when the queue is
empty. The bank issues a core lookup or a replay only when a response queue entry is reserved for
it, so B4 never stalls. A core miss gives up its reservation when it is accepted, and its replay
reserves an entry again before it is issued.

Scheduler
---------

In each cycle the B1 scheduler issues at most one operation. An operation uses the tag port for a
lookup, for a tag write or not at all, and the data port for one beat or not at all. A lookup is
never issued in a cycle that writes a tag. The priorities are as follows.

1. The initialization walk, after reset only.
2. A pending tag write from a B2 decision. It takes the tag port and can share the cycle with any
   operation of priority 3 to 5, since those need only the data port.
3. A fill beat from the fill queue, written into the recorded way and set of its miss-status entry.
   A fill beat is issued in every cycle that one is present, so the fill queue holds at most two
   beats outside initialization.
4. The beats of the stash line being written. After a lookup that hits or takes a clean or invalid
   way these are beats 1 to 3, and after the copy-out of a dirty victim all four beats. No lookup
   comes between them.
5. Copy-out reads of an eviction, beat by beat into the eviction buffer.
6. The replay of a miss-status entry whose four fill beats are written. It is a lookup that hits.
7. Lookups from the core queue and the stash queue, round robin between the two.

Tag port and tag bypass
-----------------------

The tag macros have one read-write port and each lookup reads all eight. A tag write is needed for
an allocation and for the first write to a clean line, which sets dirty. It takes the lookup slot of
one cycle, which is the only throughput cost of a tag write. Until a tag write has landed in the
macro, the lookups of that set compare against the new value through a tag bypass in B2. Without the
bypass, a lookup right behind a replacement would read the old tag and hit the line that was just
replaced. The bypass is one register, holding the tag write decided in the previous B2, which is
written in the current cycle. A second entry is not needed, because no lookup is issued in a cycle
that writes a tag.

Lookup decisions
----------------

B2 takes one of the following decisions for a lookup.

* Block. The line matches a valid miss-status entry other than the replaying one, an eviction entry
  whose last write-back beat has not yet left the bank, or the stash line being written. A lookup
  also blocks when a miss needs a resource that is not free (a miss-status entry for a core miss, an
  eviction entry for a dirty victim, or an allowed way that is not reserved). The lookup is rejected
  and waits in its queue.
* Core hit. The beat is read or written in B3 and the response goes through B4. A write to a clean
  line schedules a tag write that sets dirty and keeps the owner. The way's rank becomes 0 and its
  stash-unread bit is cleared.
* Core miss. See Miss handling.
* Stash lookup. See Stash lines.

The victim of an allocation is chosen by rank alone, as the allowed and unreserved way of highest
rank. An invalid way is not preferred.

Recency loop
------------

The recency loop updates the rank stack of a set in one cycle, so that back-to-back accesses to one
set see each other's update. Every lookup writes its set's word back at the next edge. The word
changes only when the lookup is accepted and moves a way, and a rejected, squashed or blocked lookup
writes it back unchanged. The recency macro returns the old word when it is read on the edge of a
write to the same word, so the two lookups that follow a lookup of the same set take the word from a
bypass rather than from the macro. The select between the previous lookup's word, the one before it
and the macro output is decided in B1 and registered, which keeps it off the loop.

In B2 the loop compares the eight ranks pairwise, picks the victim as the highest allowed rank, and
builds the move of the hit way and the move of the victim side by side. The victim's move compares
each way with all allowed ways at once instead of waiting for the victim to be known. Both moves are
also built from the initial word, and the parity of the macro word chooses between the two results
just before the update register. The insertion rank of a stash line is decided in B1 and reaches B2
as a one-bit flag. The macro's write port has its own registers (word, set and enable), which keeps
the hold repair on its pins off the bypass and the set compare.

The longest path into the update register starts at the tag macro output. The first estimate below
rests on the typical-only Liberty of the macros and on about 25 ps for a simple gate at the slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Estimate (ps)
   * - tag macro clock-to-output, 218 ps with the 10% derate
     - 240
   * - wire from the tag macro to the compare logic in its channel
     - 40
   * - 24-bit compare with valid, hit of each way
     - 150
   * - rank of the hit way, eight-way one-hot select
     - 75
   * - eight rank compares
     - 75
   * - rank adjust and setup of the update register
     - 100
   * - uncertainty (30 ps) and 5% derate on the path
     - 60
   * - total
     - 740

The first functional change adds about 40 gates a bank to this loop, for which the base keeps 100 ps
of setup slack. Synthesis and repair size every path down until it meets the clock, and at the first
placement the loop kept only about 60 ps (Run 1: trial netlist placed at both levels). The slice
constraints therefore bound the loop's endpoints, the update register and the write-port register,
at 852 ps, 100 ps inside the period. The bound is tighter than the clock and relaxes no path. With
it the placed loop keeps more than 140 ps against the period.

The rank rules, the leader sets and the selector are specified in Masan-SC interface, Replacement
and set dueling. A recency word read from the macro with bad parity is replaced by the initial word
for that lookup and written back corrected, and the error is counted once.

Miss handling
=============

A core miss allocates the lowest-numbered free miss-status entry, which records the line, the victim
way and the whole request. The tag write of the new line (valid, clean, owner core) is scheduled at
once, for a write miss as well, and the replay of a write sets dirty later. The victim way stays
reserved until the entry is freed, so that no other allocation can choose it. A fill is always
written into the recorded way, whatever the way masks hold by then. A miss in a leader set sends a
leader-set event to the top. A core miss changes no rank and sends no response at allocation.

If the victim is valid and dirty, the lowest-numbered free eviction entry is allocated in the same
cycle with the victim's line, way and owner, and the victim is copied out beat by beat into the
eviction buffer. The copy-out is complete when its fourth beat is in the buffer, and only then does
the miss send its read to the fabric. Otherwise the read is sent at once. From the cycle a dirty
victim is chosen until the bank has passed its last write-back beat to the fabric egress, all
requests to the victim's line are blocked. The egress keeps each bank's order to ``fabric_out``, and
the fabric completes an accepted write-back before any later read of the same line, so a read issued
after that point returns the written-back data. The bank does not wait for ``fabric_out`` itself,
which would need an acknowledge from mid-strip for each bank.

These rules prevent two failures. A fill does not wait for an eviction, because its way was emptied
before the read left. Accepting fills therefore does not depend on ``fabric_out``. A read of the
victim line cannot reach the fabric ahead of the victim's write-back, because it is blocked until
the write-back has left the bank, and the egress keeps it behind.

Fill beats are written into the recorded way as they arrive. Only the initialization walk comes
before them, because a pending tag write shares the cycle with a fill beat. The fill bus brings at
most one beat a cycle and a bank writes one a cycle, so the four-beat fill queue cannot overflow and
the block does not have to refuse a fill. A beat for an entry that is not waiting for a fill, or a
beat after the fourth, is dropped. After the fourth beat the entry replays its request as a lookup
that hits. The replay reads or writes its beat, sends the response, moves the way to rank 0 and, for
a write, sets dirty by a tag write. The entry is freed when the replay is accepted in B2.

Each eviction entry sends its four beats without a break once its copy-out is complete, and is freed
when the egress takes its fourth beat. A bank has one fabric request register with valid and ready.
It loads, in this order of priority, the next beat of a write-back in progress, the first beat of an
eviction entry whose copy-out is complete, and the read of the lowest-numbered miss-status entry
that is ready to send. Write-backs therefore leave the bank ahead of reads, and each of the two
streams keeps its own order.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Resource of each bank
     - Entries
     - Fabric id field
   * - miss-status entries
     - 4
     - ``id[1:0]`` of a read
   * - eviction buffer, whole lines
     - 2
     - ``id[1:0]`` of a write-back

Stash lines
===========

A stash line is a whole-line write of four beats. Its lookup carries beat 0 and is issued from the
stash queue like any other lookup, once all four beats are queued.

* On a hit, or on a miss whose victim is clean or invalid, beat 0 is written in B3 and beats 1 to 3
  follow in the next slots. The follow-on beats are issued speculatively and are squashed if the
  lookup is rejected. A tag write (valid, dirty, owner the stash port) follows if the line was new
  or clean. A hit on a dirty line writes no tag and keeps the line's owner. The way takes the
  insertion rank and its stash-unread bit is set.
* On a miss with a dirty victim, the lookup is accepted. The eviction entry and the tag write are
  made at once, the way takes the insertion rank and its stash-unread bit is set, and the line is
  marked as allocated to that way. No beat is written and no stash queue entry is freed. The read
  pointer goes back to beat 0 and the speculative beat 1 is squashed. After the copy-out the line is
  issued again as four writes at the priority of follow-on beats, without a lookup, and each queue
  entry is freed when its beat is accepted.

A stash line takes its place in the bank's order of accesses at its accepted lookup. From then until
its last beat is accepted in B2, all lookups of the same line are blocked, so core reads see the
whole line either before or after it. The bank pulses ``stash_done`` with the data write of beat 3
in B3, and the top returns the port's credit from that pulse, so a credit cannot return before the
line is visible at all core ports. A stash line does not read from the fabric.

Set dueling
===========

In each bank two leader sets insert stash lines at MRU and two at rank 5. Core misses that allocate
in leader sets move a 10-bit saturating selector at the top, and the follower sets of all banks
insert at the rank that the selector favours. The events of each slice are registered beside it and
the 12 banks' events of one cycle are summed at mid-strip. The policy bit reaches each slice through
a register of its own. The sets, the selector's reset value and its rule are specified in Masan-SC
interface, Replacement and set dueling.

Initialization
==============

After its reset ends, each bank walks sets 0 to 63, one set a cycle, writing an invalid word into
all eight tag macros and the initial recency word (way w at rank w, unread bits clear, correct
parity). The walk takes 64 cycles, and writes the recency word of set s into the macro at edge
s + 3 after the release of ``rst_n`` (edge 0), the same edge in every bank. The slice raises ``init_done`` when both banks are done, which
takes the two synchronizer edges, the walk, the bank's flag and the slice's register. The top
registers each slice's flag beside the slice and ends initialization when all six are set and the
drain window of ``fabric_ingress`` is over. The window is the longer of the two and sets the time
from the release to the first accepted request, which Masan-SC interface, Resets gives. Only then do
the core ports become ready and the stash credits return.

Latency
=======

A core read hit passes the registers below. Cycle 0 is the cycle of the transfer at the port, and
edge k ends cycle k - 1, so the response is valid in cycle 12.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Register
     - Place
   * - 1
     - core ingress port register
     - north edge, at the core
   * - 2
     - relay, with the hash formed before it
     - hub of the core's half
   * - 3
     - core lane
     - hub of the bank's half
   * - 4
     - bank request stage, after the arbitration at the hub
     - above the bank
   * - 5
     - B1, tag and recency macros capture the address
     - slice
   * - 6
     - B2, hit way and recency loop
     - slice
   * - 7
     - B3, data macro captures the address, response request, ``rsp_ahead``
     - slice
   * - 8
     - B4, way mux into the response queue; response grant at the hub
     - slice, hub of the bank's half
   * - 9
     - response grant again (``response_send``), ``rsp_send``
     - above the bank
   * - 10
     - sent head captured (``send_track``)
     - hub of the bank's half
   * - 11
     - port's merge
     - hub of the core's half
   * - 12
     - core response port register
     - north edge, at the core

The read hit therefore answers in 12 cycles, the most the requirements allow, for every pair of core
and bank. Run 17 answered in 11 with one register fewer on the response side, but its segments of
900 to 1,000 um with logic on them took about 970 ps (Masan-SC design review, row T1). The request
side keeps its four registers. The relay takes the place of the lane driver register, which stood at
the core, and stands at the hub, so the hash and the first stretch of wire share the cycle after the
port register.

The repeaters of these long nets are planned, not left to the repair. Every net whose pins spread
over more than 250 um along the strip gets a trunk each way from its driver, at a height of its
own in its band, with a BUFx12f every 130 um, and each load hangs on the last repeater before it.
The router chooses the trunks' layers, and most of their length runs on M4 and M6. Routed, a stage
of 130 um takes 56 to 87 ps at the slow corner (Run 17). An inverter that a QN-only scan flop
drives a long net through is moved beside its flop first. Left to the repair, the lane payload
zigzagged over twice its span and placed setup missed by 655 ps; planned, it missed by 45 ps on
the same netlist.

The response arbitration needs two cycles. The response request, registered in B3, travels up to
566 um to the response arbiters at the hub, and the grant travels the same distance back to the
bank. The grant is therefore registered at the hub (edge 8) and again above the bank (edge 9), where
it drives ``rsp_send``. To hide the extra cycle, each bank sends the arbiters a
registered list of its next three heads (``rsp_ahead``), and each arbiter picks the head that the
bank will hold two cycles later (see Responses along the strip).

The other paths through the top add the registers below when they are free. A stash line's beats
keep their counts, because the stash relay takes the place of the stash lane driver and the stash
half-lane that of the stash lane. The slice's own
cycle counts are given in Masan-SC interface, Slice interface.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Registers or cycles
   * - bank ``fabric_valid`` to ``fabric_out``
     - one register for each chain stage passed and one at mid-strip, so 2 for slices 2 and 3, 3 for
       slices 1 and 4 and 4 for slices 0 and 5, and one cycle more where a stage offers its slot to
       another source
   * - ``fabric_in`` to the slice's ``fill_valid``
     - 2 registers
   * - slice ``stash_done`` to ``stashS_credit``
     - 4 cycles
   * - leader-set event of a bank to the selector
     - 4 cycles
   * - parity error of a bank to ``parity_errors``
     - 3 cycles

Throughput
==========

A bank sustains one lookup and one beat a cycle. Ten requesters that each stream hits to a bank of
their own therefore move ten beats a cycle at the ports, or 10,000 beats per 1,000 cycles. This
includes core reads, core writes to dirty lines and stash lines that hit resident dirty lines. The
throughput goal is at least 9,500 beats per 1,000 cycles in that workload.

The rate falls in the following cases.

* Each tag write takes one lookup slot. A stream of writes to clean lines costs one slot per line.
* A stash line that replaces a dirty line needs four copy-out reads and four writes on the bank's
  single data port, so such a bank moves at most half a beat a cycle.
* Write-backs share ``fabric_out``, which carries one beat a cycle for the whole block. When all
  stash lines replace dirty lines, the two stash ports together move at most one beat a cycle, about
  half a beat a port, and less when core misses also use ``fabric_out``.
* Eight cores streaming to one bank share it in round robin, one request a cycle in all. A refused
  stash request costs its half-lane two cycles.
* A stash port sustains one beat a cycle only while the time from a line's first beat at the port to
  its credit pulse stays under 24 cycles (6 credits of 4 beats). Without contention it stays well
  under that (Masan-SC interface, Stash ports).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 10 10 32

   * - Role
     - Macro
     - Per bank
     - Per slice
     - In all
     - Size (um)
   * - tag
     - ``fakeram7_64x28``
     - 8
     - 16
     - 96
     - 14.63 x 6.0
   * - data
     - ``fakeram_256x128``
     - 8
     - 16
     - 96
     - 16.72 x 84.0
   * - recency
     - ``fakeregfile_64x64``
     - 1
     - 2
     - 12
     - 8.36 x 28.0

All signal pins of these macros lie on the left edge on M4, so each macro is placed R0 or MY with
that edge facing logic. They block M1 to M4. The PDK ships only typical Liberty for them, with a
clock-to-output of 218 ps and a setup and hold of 50 ps, so both corners carry a 10% derate on the
macros, and all figures that rest on their timing are estimates. Each macro is used through a
wrapper with a behavioural model, because the PDK's models are missing or have other ports.

Floorplan
=========

Slice
-----

A slice is laid out by its data flow. Core requests enter and responses leave on the north edge, and
stash lines, fills and fabric requests use the south edge. Bank 0 fills the west half and bank 1 the
east half. Each bank's eight data macros stand in four stacks of two, forming two facing pairs with
a logic channel between the stacks of each pair. All pins of a pair face its channel, and the tag
and recency macros of the bank sit in those channels beside the compare logic. The slice has four
channels, and each bank gathers its data buses from two of them.

The height is set by the data macros. A stack of two is 2 x 84.0 um with a gap of 0.54 um, 168.54
um, which fits in 625 rows of 0.27 um, a core height of 168.75 um. The die adds 1.08 um at each
edge.

The width is set by the 55% starting utilization (cells, taps and macros over the core area). The
macros of a slice cover 16 x 16.72 x 84.0 + 16 x 14.63 x 6.0 + 2 x 8.36 x 28.0 = 24,344 um2. The
first synthesis with scan flops gave 5,954 um2 of cells, and the taps take 211 um2.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - core area at 55%, (24,344 + 5,954 + 211) / 0.55
     - 55,470 um2
   * - core width, 55,470 / 168.75, on the site grid
     - 328.752 um
   * - four channels, (328.752 - 8 x 16.72 - 4 x 0.432) / 4
     - 48.32 um each
   * - die
     - 330.912 x 170.91 um
   * - utilization at floorplan
     - 55.0%
   * - density in the channels, (5,954 + 211 + 1,873) / (4 x 48.32 x 168.75)
     - about 24%

Neighbouring pairs stand back to back with a gap of 0.432 um, because the edge shapes of two
touching data macros stand 20 nm apart on M4, under the spacing rule. The last line counts the
cells, the taps and the tag and recency macros against the area of the channels. The channels are lightly filled on purpose. Each bank gathers eight 128-bit data buses and
eight tag buses into one way mux beside three input queues, so the slice runs out of wiring before
it runs out of placement room. The outline is fixed from here on.

Inside the outline the memories and the placement follow the wiring (Run 22). Synthesis builds each
bit of a bank's way mux from gates over ways 0 to 2, 3 to 5 and 6 to 7, so ways 0 to 2 stand in the
bank's outer channel, 3 to 5 in its inner one, and 6 and 7 in the upper macros on either side of
the bank's middle. One gate output and one way then cross between the two channels of a bank,
where only M6 passes over the stacks. Tags 0 to 3 and the recency macro stand in the outer channel
and tags 4 to 7 in the inner one, and bank 1 mirrors bank 0. The outer columns stand 8 um from the
outer stack, the inner ones in the middle of their channel, and the 0.54 um slit between the two
macros of a stack is closed to routing on M2 to M4. Placement holds the channels to 25% (inner)
and 30% (outer) of cells over the columns' height and to 40% elsewhere, and no pin stands over a
data stack. Global routing then ends with no edge over its adjusted capacity, with a quarter of
every layer's tracks left to detailed routing.

Strip
-----

The six slices stand in one row through the middle of the strip, west to east, flush with the west
and east edges of the core and 9.72 um apart. The core is 6 x 330.912 + 5 x 9.72 = 2,034.07 um
long. A north band above the slices holds the core ingress, the two north hubs (relays, core lanes, bank
arbitration, response arbiters, captures and merges), the bank request stages and the response
grants above each bank. A south band below holds the stash ingress, the two south hubs (stash relays
and half-lanes), the stash arbiters, the fabric units and the fill bus. The
slices route only on M1 to M6 and M7 is vertical, so all wires along the strip run in the bands, on
the horizontal layers.

The bands carry every wire along the strip, and they are checked at cuts across them. The counts
below are those of the RTL's widths and the units' places (Top units), for the north band of the
west half; the east half mirrors it. Each core sends a bus of 172 wires from its port to its relay
and receives one of 133 from its merge, each hub sends 169 wires to each of its banks and receives
136 from each, and the crossing traffic between the hubs is one relay bus and one response bus for
each core.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Cut (x)
     - Core buses
     - Bank buses and heads
     - Between hubs
     - Control
     - Total
   * - 300 um
     - 305
     - 610
     -
     - 90
     - 1,005
   * - 600 um
     - 610
     - 1,220
     -
     - 180
     - 2,010
   * - 700 um
     - 305
     - 610
     - 2,472
     - 138
     - 3,525
   * - 800 um
     - 305
     - 305
     - 2,472
     - 141
     - 3,223
   * - 1,018 um
     -
     -
     - 2,472
     - about 100
     - about 2,570

The heaviest cuts lie just inside each hub (x = 650 to 765 um and 1,271 to 1,386 um), where the
crossing traffic meets the buses of the two banks on the inner side of the hub. Counted on M4 and
M6, with 20.8 and 15.6 horizontal tracks per um, 36.4 together, and 60% of them taken as free for
long wires, the 132.03 um north band (489 rows) holds 2,884 wires. The heaviest cuts need 3,525,
which is 73% of all M4 and M6 tracks there, so the short nets of the hubs must also use M2, which
adds 27.8 tracks per um. Run 17 carried about 3,700 wires across x = 800 um with the lanes and
response arbiters at mid-strip and ended global routing 6,873 tracks over the router's adjusted
capacity there, so the hubs are judged at global routing before the layout goes on, and the
congestion picture of that run decides whether a bus must be narrowed. The first bus to narrow is
the write data between the halves: one shared 128-bit write-data bus each way instead of four would
take the cut to about 2,760 wires, for one write beat a cycle from each half to the other.

The south band carries the stash relays' buses to the other hub (166 wires each), the two stash
half-lanes' buses from each hub to its six stash arbiters (332 on each side of the hub), the fabric
egress chain (170 wires at any cut) and the fill bus (135, from mid-strip to each stash port's fill
stage and from there to the half's slices, so it runs both ways between the port and the hub). Its
heaviest cut, between a stash port and its hub, carries about 1,100 wires with control, and its
54 um hold 1,179 at the same rule. It is set at 54 um (200 rows) by its cells, mainly the two stash
line buffers.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - core height, 132.03 + 170.91 + 54.0
     - 356.94 um
   * - die
     - 2,036.232 x 359.1 um
   * - ratio of length to height
     - 5.7 to one
   * - utilization at floorplan
     - 48.9%

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Place
   * - core ports
     - north edge, in the core array's order, core 0 at the west end
   * - ``clk``, ``rst_n``
     - north edge, middle
   * - stash ports
     - south edge, at about one quarter and three quarters of the length
   * - fabric ports
     - south edge, middle
   * - ring, ``ring_clk``, ``ring_rst_n``
     - west edge
   * - scan pins of a slice's chains
     - south edge, below that slice
   * - slice ``clk``
     - middle of the slice's north edge
   * - slice core and response pins
     - slice north edge
   * - slice stash, fill, fabric and scan pins
     - slice south edge

Clocking
========

``clk`` enters at the middle of the north edge. ``ring_clk`` enters on the west edge and clocks
only the ring node and the ring side of the configuration handshake.

The slice's tree is built at the slow corner to a slew of 60 ps at the registers, the limit that
sign-off sets at the typical corner, with its skew bounded to 30 ps. The memories are taken off the
clock while the tree is built, because the tree builder would give them a tree of their own,
clocked well ahead of the registers, and every memory output would then need hold buffers. Each
memory clock pin then gets a leaf buffer of its own, fed from the net that feeds the nearest
ungated register leaf and placed halfway to it, so that it sees the registers' insertion delay and
its large pin load stays off their leaves. The mean insertion delay of the slice's registers is
386 ps at the slow corner, 283 ps at the typical and 226 ps at the fast one (Run 5).

The top's clock runs in a balanced spine. From the pin, a binary tree of repeaters along the north
band splits the strip into halves, quarters and eighths. Every branch is 1/16 of the core's width
(127 um), routed on M6 and M7, so each of the eight taps is eight repeaters from the pin over equal
wire. A slice clock pin hangs on the nearest tap through a buffer of its own. The slice's registers
sit about 390 ps (slow corner) behind that pin, and the slice's port budgets assume that the top's
registers at its ports are clocked at the same mean time. The top's registers of each tap therefore
hang on delay lines behind the tap, and the tree builder builds their leaves below them and below
the clock gates. A routed stage of a line takes 17 to 20 ps at the slow corner, which sets the north
line at 13 stages.

Each tap has one line for the registers of the north band and one for those of the south band, so
that no tree below a tap spans the slice between the bands. The south line starts with a buffer in
the south band, fed over the slice on M7, and has two stages fewer for that 250 um drop. With one
line for both bands, the tree builder rooted most taps' trees in one band and reached the other
150 ps later (Run 8).

The tree builder balances the tree behind a clock gate apart from the rest, so gated registers came
130 to 170 ps after the free ones in Run 8. Clock gates therefore take lines of their own, seven
stages shorter in the north and eleven in the south, where one gate can hold 400 registers.

Once the trees stand, ``flow/stash_cache/clock_gate_balance.tcl`` brings every register of the top
toward one target arrival at the slow corner: the mean of the free registers as the tree builder
left them, which the port budgets and the slices' latency count from. Each tap's register line gets
stages added or taken out until the 80th percentile of its registers meets the target; each clock
gate gets delay cells before its clock pin until its registers' mean meets it; and each leaf
buffer still early by more than half a step gets delay cells in front of it. The tree's nets above
the leaves then keep to M4 to M7. Balanced by band alone (Run 11), the taps' register means had
spread from -48 to +67 ps about the mean in the estimate, and the router had put one tap's first
net partly on M2, which made that tap 80 ps late once routed; the lane registers of that tap were
read 165 ps after the bank arbiters that they feed. With the balance (Run 12), the estimated leaf
arrivals spread over 47 ps (955.6 to 1,002.5 ps).

Routed wires do not keep to that estimate: in Run 12 the tap with the largest tree (2,430
registers) came 83 ps late and the south lines 20 to 34 ps early. The tree's nets above the leaves
therefore take a rule of twice the width and spacing (Run 13), and once the top is routed,
``flow/stash_cache/clock_line_trim.tcl`` reads each register line's mean arrival on extracted
wires and moves the line's end by whole stages until it meets the mean of all lines, as an edit
of the routed design (Run 15: 15 stages added and 4 taken out on 13 lines, whose means had lain
from -42.2 to +55.1 ps about the mean).

In Run 17 sign-off's timing clocked the launch of the worst lane path 135 ps after its capture, and
that of the worst response path 148 ps after. Most of that is the 5% variation, applied late to the
launch and early to the capture, over the roughly 1,000 ps of tree that two registers far apart on
the strip do not share: about 100 ps. The mean arrivals themselves differ little: the project's
clock report on Run 17 reads launch minus capture of 20.1 ps on average and 29.0 ps at most over the
20 worst setup paths at the slow corner (register arrivals from 916.0 to 1,010.9 ps, 5% to 95% from
928.8 to 989.5 ps). The variation falls with the tree that two registers do not share, so the hubs
are placed to share it, and the spine itself stays. A slice's clock pin and the top registers
beside it share the spine down to their tap, which keeps the variation at the slice boundaries to
about 40 ps. A delay shared behind the pin by the top's registers alone would cut the variation
between the hubs by about 25 ps but double it at every slice boundary, and the clock gates' short
lines leave almost no delay common to all of the top's registers. The clock work is therefore the
following.

* Each hub stands within one tap of the spine (tap 2 in the west, tap 5 in the east), so the
  registers of a hub share their tap's line and differ only by their leaf trees. The paths between
  the two hubs still split at the pin, about 90 ps of variation, which the reach of 736 um leaves
  room for, and those between a hub and its far banks split at the half's branch, about 65 ps.
* The routed line trim moves each clock gate's delay cells as well as the register lines, on
  extracted wires, so that gated registers meet the mean like the free ones.
* The input port registers of each core and stash port hang on a branch that leaves their tap's
  line four stages before its end, and the balance and the routed trim keep the branch's latest
  register ahead of the mean, so that they are clocked no later than the reference register of
  the port budgets. The inputs then meet hold without delay cells on the input paths, which also
  feed the core ingress's clock gate enables. This leaves the stash ports' registers up to 76 ps
  ahead of the mean at the slow corner, outside sign-off's bound for registers at the ports (5% of
  the period, 47.6 ps), which stays a listed miss (``signoff/pending``). A trim that centred each
  branch on the mean (Run 37) brought the input port registers within 44.0 ps of the reference,
  but clocked them about 100 ps later, and the hold buffers that the inputs then needed cost 14.4
  ps of setup at the slow corner.

The project's clock report (``make clock-report-stash_cache``, and ``make
clock-report-cts-stash_cache`` on the tree stage) gives, at each corner, the mean insertion delay,
the spread of the register arrivals and the launch-to-capture difference on the top's 20 worst setup
paths. At the slow corner it read as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Slow corner
     - Run 17 (before)
     - Run 26 (rework, old steering)
     - Runs 29 and 41 (rework, rebuilt steering)
   * - ``clk`` mean insertion at the top's registers
     - 959.2 ps
     - 971.2 ps
     - 1,009.9 ps
   * - Register arrivals, 5% to 95%
     - 928.8 to 989.5 ps
     - 952.3 to 988.0 ps
     - 965.9 to 1,081.8 ps
   * - Launch minus capture, mean and largest, worst setup paths
     - 20.1 and 29.0 ps
     - 3.1 and 17.0 ps
     - 33.1 and 62.3 ps
   * - Latest input port register against the reference
     - up to +20.4 ps
     - -5.7 ps at most
     - -57.6 to +9.9 ps (core 5 the latest)

At the typical and fast corners the mean insertion is 786.7 and 660.1 ps. With the port registers
early, sign-off meets hold at every corner, although core 5's latest port register comes 9.9 ps
after the reference. The rebuilt steering's hubs, whose registers stand on dense leaves inside the
hub regions, are clocked 50 to 80 ps after the other units, which is most of the spread
(runs/r33_top_signoff_slack.rst); balancing the hubs' leaves is the next clock change.

Scan chains are stitched by location before the tree exists (see Scan), and ordered again once it
stands.

The two clocks are asynchronous. The only crossing is the four-phase request and acknowledge
handshake between the ring node and the configuration registers. Request and acknowledge each pass a
two-flop synchronizer, and the sender holds the data steady from before the request until the
acknowledge, so the data paths are bounded only by a maximum delay and have no hold check. The
``clk`` side copies the held request into its own flops when the access starts, so that the
crossing paths end on flops with no logic in front of them.

Reset
=====

Each reset is asserted asynchronously and released synchronously through a reset synchronizer, which
releases on the second clock edge. All state resets synchronously from the synchronizer outputs,
because the scan flops of ASAP7 have no asynchronous reset. A single synchronizer for the whole top
would drive a reset net along the 2 mm strip, which missed the clock by up to 805 ps at the first
placement. The raw ``rst_n`` therefore reaches one synchronizer for each region.

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Synchronizer
     - Count
     - Resets
   * - ``u_reset_sync_core``
     - 8
     - a core's ingress and response port register
   * - ``u_reset_sync_stash``
     - 2
     - a stash port's ingress
   * - ``u_reset_sync_north``
     - 6
     - the registers beside a slice in the north band (bank request stages, response grants, masks,
       gathers), and those of the north hub above slice 1 or 4 (relays, core lanes, bank
       arbitration, response arbiters, captures, merges)
   * - ``u_reset_sync_south``
     - 6
     - the registers beside a slice in the south band (stash arbiters, chain stage, gathers), and
       those of the south hub and the stash port below slice 1 or 4 (stash relays and half-lanes,
       fill stages)
   * - ``u_reset_sync_north_middle``
     - 1
     - configuration, selector, initialization
   * - ``u_reset_sync_south_middle``
     - 1
     - fabric ingress, the mid-strip egress stage, the credit gather
   * - ``u_reset_sync_ring``
     - 1
     - the ring node and the ring side of the handshake, in ``ring_clk``
   * - ``u_reset_sync`` in each slice
     - 6
     - the slice

The handshake outputs of each port are gated by the synchronizer of their own region, so that they
fall at once. When ``rst_n`` rises close to a clock edge, the synchronizers can release one cycle
apart. This is harmless because no region sends a request, stash beat or fill to another before
initialization ends, and the count of initialization runs from the mid-strip north synchronizer.

After its reset the ``clk`` side of the configuration handshake waits 64 cycles before it takes a
request. Without the wait, a reset in the middle of a handshake can make the ``clk`` side repeat the
access while the ring side is still reading the response data.

What each reset alone does, the minimum lengths, the drain window and the cycle counts after the
release are specified in Masan-SC interface, Resets.

Scan
====

All flops except the synchronizer flops are scan flops. Each slice has 8 scan chains and the top 4,
each on a pin pair of the top level, 52 in all. Chains are stitched by location after global
placement, separately for the ``clk`` and ``ring_clk`` domains. Once the clock tree stands, each
chain keeps its flops and pins but is ordered again so that the flops of one clock leaf follow one
another, because a shift path between two leaves sees their skew and needs hold buffers. In the
slice this took the hold buffers from about 10,300 to 5,100 (Run 5). In shift mode both clocks run at 100
MHz with ``scan_en`` high, and ``scan_en`` also drives the test enable of all clock gates so that
all flops shift.

Clock gating
============

Each storage array with a write enable is clocked through the clock gate wrapper: queue and buffer
entries, miss-status entries, eviction buffer entries, response queue entries and the configuration
registers. There is one gate per entry or per enable, not per bit. Plain pipeline registers run
free. A gated register that has a synchronous reset must see its clock during reset, so its gate is
enabled by the write enable or the reset. Payload registers without reset (data and addresses) are
the main gating targets.

Power grid
==========

The slice grid has M1 and M2 rails with M5 and M6 straps, and the slice's supply pins are its M6
straps. The M5 straps also feed the memories' M4 supply bars, so they are 0.216 um wide every
2.7 um. With straps of 0.12 um every 5.4 um, a tag macro's 1.1 mA ran along one strap to the
nearest M6 strap and dropped 1.67%, over the slice's share. The top's bands have the same M1 and M2
rails under M5 straps of 0.216 um every 5.4 um and M6 straps, and the top adds M7, M8 and M9 straps
over the whole strip that meet the slices' M6 pins. Its M8 pairs stand every 10 um, and over the
slices its M7 straps stand every 5.4 um, twice the bands' density, because a cluster of tag and
recency memories draws up to 14 mA in 20 by 20 um of a slice (Run 23). The top's M5 straps were
0.12 um wide until Run 12, whose layout failed the kit's deck at every meeting of those straps with
the rails' stacked vias (M4.W.3, M4.AUX.3, M4.S.1, M5.AUX.3); the slice's 0.216 um straps pass it.
The top is fed from the chip's bump sites on M9, which are given to sign-off as the power sources.

Static IR drop is limited to 3% of the supply per rail and split as 1.0% in each slice and 2.0% in
the top, because the drops of the two levels add. The top carries the current of all six slices and
of its own cells from the bumps down to the slices' pins, while a slice carries only its own current
over short straps. The macros are taken at 4.0 mW a data macro, 0.8 mW a tag macro and 1.5 mW a
recency macro. This is 16 x 4.0 + 16 x 0.8 + 2 x 1.5 = 79.8 mW a slice and 479 mW for the six slices
before cell power, which sign-off adds from the activity of each level.

Budgets and sizes
=================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Budget
   * - clock period
     - 952 ps, with 30 ps setup and 8 ps hold uncertainty, 5% OCV, and 10% more on the macros
   * - input and output delay
     - core 430 ps, stash 475 ps, fabric 380 ps, ring 4 ns, so each port meets a register in its
       band
   * - cells in synthesis
     - planned at about 50,000 a slice and 33,000 at the top, corrected below to the first
       synthesis, with repeaters added in placement counted apart
   * - SLVT
     - at most 25% of the cells at each level
   * - utilization
     - 55% in the slice at the start, channels between slices at most 10 um
   * - routing layers
     - M1 to M6 in the slice, M1 to M7 at the top
   * - placed timing at the trial netlist
     - within 5% of the period at the slow corner, with scan, clock gates, OCV and uncertainty
   * - hit latency
     - 12 cycles, 12 allowed
   * - throughput
     - at least 9,500 beats per 1,000 cycles in the ten-requester hit workload
   * - IR drop
     - 1.0% in the slice, 2.0% at the top
   * - room for the functional changes
     - 100 ps of setup slack on the recency loop, kept by the 852 ps bound, one reserved register
       bit, and at most 300 added or moved instances a level for each change

The planned cell counts were estimates made before the RTL. The first synthesis gave the counts
below. The design is neither padded nor cut to meet the plan, and ``BANKS`` is already at the top of
its range, so the planned sizes are corrected here instead. The locked cell counts now follow the first
synthesis (53,000 for the slice, 73,000 for the top), and the sign-off size bar allows 1.5 times
them: 79,500 cells for the slice and 109,500 for the top. The rebuilt steering of the top (see Top
units) adds about 6,000 registers (relays 1,340 net of the lane drivers they replace, stash
half-lanes 1,180, merges 3,190, and core lanes about the size of the old core lanes without their
replay registers), so the top is expected near 100,000 cells, under its bar.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 20 22

   * - Level
     - Planned cells
     - First synthesis, cells
     - First synthesis, registers
     - Registers after the timing rework
   * - ``cache_slice``
     - 50,000
     - 26,580
     - 11,716
     - 11,737
   * - ``stash_cache``
     - 33,000
     - 77,491
     - 28,147
     - 29,239

The slice is about half of its plan. The plan's count of registers was close (about 12,800), but it
took about 37,000 other cells where the banks need far fewer. Each bank is about 12,800 cells and
5,800 registers. Its largest units are the response queue (about 1,540 cells), the stash queue
(1,340), the eviction buffer (1,290), the recency unit (880), the miss-status entries (860), the
fabric request register (820), the core queue (720) and the fill queue (560). The rest is the
scheduler, the tag compares, the lookup decision and the way mux.

The top is more than twice its plan. The plan did not count the storage that the reviews added (the
replay and input buffers of the lanes and the stash line buffers) or the width of the arbiters'
payload muxes. Its units at the first synthesis are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 12 46

   * - Unit
     - Count
     - Cells
     - Registers
     - Main contributor
   * - ``request_lane``
     - 10
     - 14,455
     - 6,922
     - input buffers and replay registers of 165 or 159 bits
   * - ``bank_arbiter``
     - 12
     - 12,666
     - 2,436
     - twelve 8:1 payload muxes of 165 bits
   * - ``stash_ingress``
     - 2
     - 11,383
     - 7,334
     - line buffers for six credits of four beats on each port
   * - ``response_return``
     - 8
     - 9,904
     - 2,448
     - eight 12:1 response buses
   * - ``core_ingress``
     - 8
     - 8,979
     - 4,040
     - two-entry buffers and lane drivers
   * - ``fabric_egress``
     - 1
     - 6,857
     - 2,415
     - seven chain stages with output and skid registers
   * - ``stash_arbiter``
     - 12
     - 4,503
     - 2,088
     - 2:1 payload muxes
   * - other units
     -
     - 1,031
     - 464
     - ring, configuration, selector, fabric ingress, initialization
   * - between the units
     -
     - 7,713
     - 0
     - logic of the top module itself
   * - total
     -
     - 77,491
     - 28,147
     -

Repeaters are counted apart. At the first placement, before the timing rework, the repair added
about 113,000 buffers on the long wires of the top (Run 1: trial netlist placed at both levels).

RTL freeze
==========

The RTL is frozen as of commit 9c8316e, the last to change ``rtl/`` or the memory models. The
outline of each level is fixed with it and does not grow.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Die
     - Core
     - Die area
   * - ``cache_slice``
     - 330.912 x 170.91 um
     - 328.752 x 168.75 um
     - 56,556 um2
   * - ``stash_cache``
     - 2,036.232 x 359.1 um
     - 2,034.072 x 356.94 um
     - 731,211 um2

The freeze was reopened once, for the top's steering alone. Sign-off's slack check of Run 17
(Run 19) found 5,271 setup ends missing by up to 359.8 ps at the slow corner, all on paths of 900 to
1,200 um between the lanes, the response arbiters at mid-strip and the banks and cores at the ends of
the strip, which one cycle cannot cross at the wire speed seen (Masan-SC design review, row T1). The
top's request, grant and response paths were therefore rebuilt around the two halves of the strip
(see Top units), which spends the spare cycle of the read-hit latency. The slice, the ports, the
outline and the hash are unchanged. Later RTL changes need a reason from a report, a review or a
failing test, and the two functional changes come as scripts on the routed database.

Verification
============

The specification and a transaction-level reference model come before the RTL. The self-checking
top-level testbench is written from Masan-SC interface apart from the RTL, and checks each response,
fabric transfer and credit against the model. Its runs are listed below. The slice is tested where
it stands, through the top's testbench.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Traffic
   * - ``workload``
     - Ten requesters streaming hits to a bank each. It measures the beats moved per 1,000 cycles
       and the longest uncontended read-hit latency, and gives the activity for power.
   * - ``random``
     - Random traffic of all ports, ring accesses and fabric delays, with several seeds.
   * - ``one_set``
     - Back-to-back accesses to one set, for the tag and recency bypasses.
   * - ``collisions``
     - Requests of several ports to one line, a line with a miss outstanding or a write-back
       waiting, a mask write in flight, back-pressure on ``fabric_out`` and credit exhaustion.
   * - ``resets``
     - Each reset alone and both together in mid-traffic, at their minimum lengths, in each cycle
       of a ring access crossing into ``clk``, and an access in the first cycle after each reset.
   * - ``review``
     - The failing cases of Masan-SC design review, then two reads in one cycle at each bank
       arbiter after each kind of last winner, and stash lines over every digit of the address.
   * - ``replacement``
     - The rank rules in the leader and follower sets, and the selector driven to both ends.
   * - ``protocol``
     - The counterexamples of the protocol models, each from a fresh reset.

The ``replacement`` run also injects recency parity errors. The behavioural model of the recency
macro sets bit (address mod 33) of every stored word at the clock edges that ``+recency_fault``
lists. The first fault falls in the initialization walk after a timed reset, the second on
resident lines, and the reference model predicts every error, the repaired victim and rank order,
and the count in ``parity_errors``. The ``banks`` run sends every requester to banks of every
slice at once.

Protocol models
===============

Two Murphi models in ``protocol/`` check the bank's miss, fill, eviction and stash protocol at the
smallest size at which requests to one line collide. ``make model`` runs both outside CI, with 4
threads and a limit of 300 s a run, and then runs 12 mutants of the models, each of which must end
with an error trace. A time-out, a crash or a missing summary fails the run. The state counts and
run times are recorded in Run 2: protocol models of the bank.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Model
     - Covers
     - Leaves out
   * - ``miss_protocol``
     - Messages, each rule one atomic step. Two cores with two ids each, two lines of one set, two
       ways, two miss-status entries, one eviction entry, a core queue of two, one stash port with
       one line credit, fills of two beats, the fabric with its memory, and one reset with its drain
       window in each run. All nine pairs of way masks are start states. The victim is any allowed
       and unreserved way.
     - Ranks, the pipeline, write-back beats (a write-back is one transfer), a write-back cut by a
       reset, more than one stash line at a time, the ring.
   * - ``bank_pipeline``
     - Cycle by cycle. The three queues with speculative issue, acceptance in B2, rewind and squash,
       the B1 scheduler, the B2 decisions with the tag bypass and the two-deep recency bypass, B3,
       B4 and the response queue credit, the miss-status entries, the eviction buffer with its
       copy-out, the stash line with its dirty-victim path, the fabric request register and the
       fabric. Two lines, two ways, two beats a line, two miss-status entries, one eviction entry,
       queues of two, one stash credit, at most three core requests and one stash line a run, in
       four way-mask configurations.
     - The initialization walk, parity, set dueling, more than one set or bank, reset, the ring and
       the top. The response queue drains every cycle, a source that becomes ready loads the fabric
       request register one cycle early, and a copy-out beat is captured at B3.

Both models check ownership (one way for each line, the latest data of a line in exactly one place,
copy-outs and write-backs that carry their own line, replays that hit, the owner of a write-back),
data (each read returns the latest write to its beat, and stash lines are atomic), order (the
requests of one core to one line are performed and answered in the order accepted) and deadlock.
A message that a state does not expect is an error, for example a fill for an idle entry, a
duplicate fabric id, a credit beyond the count or a read between the beats of a write-back. The
liveness proof that every request is answered runs on ``miss_protocol`` and on the one-way
configuration of ``bank_pipeline``. The three other configurations detect deadlock as stuttering
states only, because the proof did not fit in the time limit there. A run with four core requests
and two stash lines explored 1.8 million states without an error, but its liveness proof did not
finish in five minutes, so it is not part of ``make model``.

The models found two faults in the rules as first written. Both are corrected in Bank pipeline and
Stash lines, and two mutants of ``bank_pipeline`` keep the first rules.

* A stash line that took a dirty victim was accepted together with its speculative follow-on beats,
  so beat 1 was written into the victim way before the copy-out read it. The write-back then carried
  another line's data.
* A queue whose head was rejected waited for a later release. A release in the cycle of the
  rejection, the last write-back beat leaving the bank, was lost, and the bank never issued again.

The models also fixed the points that the rules had left open, and Bank pipeline, Miss handling and
Stash lines state them. Each counterexample is a case of the testbench's ``protocol`` run.
