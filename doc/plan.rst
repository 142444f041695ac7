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
One bank removes 102 macros and halves the throughput of each slice.

Two functional changes are planned after netlist freeze, each as a script on the routed database.
The first keeps the rank of a stash write that hits a line still marked stash-unread, which adds
about 40 gates a bank to the recency loop and no flops. The second adds a ring-writable bit at the
top that forces follower sets to MRU insertion, with one flop and about 15 gates. The base reserves
setup slack on the recency loop and the register bit for them (see Budgets).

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

The top holds the port logic, the long buses along the strip and the arbiters that sit next to each
bank. Its units are listed below in the order a request meets them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Function and place
   * - ``core_ingress``
     - 8
     - At each core's pins on the north edge. Port register, skid buffer, slice and bank hash, lane
       driver register. ``req_ready`` is a register.
   * - ``stash_ingress``
     - 2
     - South edge, at each stash port. Port register, a line buffer that holds all the beats that
       the port's credits allow, the hash of each line from its first beat, the lane driver, and the
       credit counter.
   * - ``request_lane``
     - 10
     - One per requester, with its register near mid-strip so that no segment is longer than about
       1,000 um. The register holds a replay buffer (see Request lanes and arbitration).
   * - ``bank_arbiter``
     - 12
     - North band above each bank. Round robin among the eight core lanes, granting only against a
       core queue credit of the bank.
   * - ``stash_arbiter``
     - 12
     - South band below each bank. The same between the two stash lanes, held on one lane from the
       first beat of a line to its last.
   * - ``response_return``
     - 8
     - One per core port, side by side near mid-strip. Each picks one bank a cycle whose next head
       is for its port and carries the response on one 136-bit bus per port.
   * - ``fabric_egress``
     - 1
     - A chain stage below each slice merges its two banks with the chain from the west or east end.
       The two chains meet at mid-strip, where an arbiter feeds the ``fabric_out`` register.
   * - ``fabric_ingress``
     - 1
     - The ``fabric_in`` register and the fill broadcast to all slices, with the drain window after
       reset.
   * - ``duel_selector``
     - 1
     - The 10-bit set-dueling selector, moved by the leader-set events of all 12 banks, with one
       registered copy of the follower policy bit for each slice.
   * - ``ring_node``, ``config_sync``, ``config_registers``
     - 1 each
     - West end. The ring protocol in ``ring_clk``, a four-phase handshake into ``clk``, and the
       registers held in ``clk`` flops.

Request lanes and arbitration
-----------------------------

A request that loses bank arbitration cannot be held by its lane in the same cycle, because the
refusal would have to travel about 1,000 um back to the lane register and stop it within one period.
Holding refused requests at the arbiters instead would cost about 16,400 flops (12 arbiters by 8
lanes by 171 bits). The lane register therefore keeps a replay buffer. Each request that it sends
learns its outcome one cycle later from the arbiter's registered grant, and refused requests are
sent again, oldest first. An arbiter that refuses a lane also refuses that lane's next request,
which is already on its way behind the first, so the requests of one lane to one bank keep their
order. A lane that was refused gets priority at that arbiter the next time, so no lane starves.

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

Queues
------

The core queue holds 4 requests, the stash queue 8 beats and the fill queue 4 beats. An entry that
arrives at edge 4 can be issued in cycle 4 when its queue is empty. The scheduler issues
speculatively with a read pointer and frees an entry only when its operation is accepted in B2. A
rejected operation rewinds the read pointer to itself, and the one younger operation of the same
queue that was already issued is squashed in B2 the next cycle. A queue whose head was rejected
waits until a miss-status entry, an eviction entry or a stash line is released, and then issues
again.

The core queue and the stash queue return one credit to their arbiters for each entry freed. The
response queue holds 6 responses, the B4 register counting as its first entry when the queue is
empty. The bank issues a core lookup or a replay only when a response queue entry is reserved for
it, so B4 never stalls.

Scheduler
---------

In each cycle the B1 scheduler issues at most one operation. An operation uses the tag port for a
lookup, for a tag write or not at all, and the data port for one beat or not at all. A lookup is
never issued in a cycle that writes a tag. The priorities are as follows.

1. The initialization walk, after reset only.
2. A pending tag write from a B2 decision. It takes the tag port and can share the cycle with any
   operation of priority 3 to 5, since those need only the data port.
3. A fill beat from the fill queue, written into the recorded way and set of its miss-status entry.
4. The follow-on beats 1 to 3 of the stash line being written. No lookup comes between them.
5. Copy-out reads of an eviction, beat by beat into the eviction buffer.
6. The replay of a miss-status entry whose four fill beats are written. It is a lookup that hits.
7. Lookups from the core queue and the stash queue, round robin between the two.

Tag port and tag bypass
-----------------------

The tag macros have one read-write port and each lookup reads all eight. A tag write is needed for
an allocation and for the first write to a clean line, which sets dirty. It takes the lookup slot of
one cycle, which is the only throughput cost of a tag write. Until a tag write has landed in the
macro, the lookups of that set compare against the pending or in-flight value through a tag bypass
in B2. Without the bypass, a lookup right behind a replacement would read the old tag and hit the
line that was just replaced.

Lookup decisions
----------------

B2 takes one of the following decisions for a lookup.

* Block. The line matches a valid miss-status entry other than the replaying one, an eviction entry
  whose write-back ``fabric_out`` has not yet accepted in full, or the stash line being written. A
  lookup also blocks when a miss needs a resource that is not free (a miss-status entry for a core
  miss, an eviction entry for a dirty victim, or an allowed way that is not reserved). The lookup is
  rejected and waits in its queue.
* Core hit. The beat is read or written in B3 and the response goes through B4. A write to a clean
  line schedules a tag write that sets dirty. The way's rank becomes 0 and its stash-unread bit is
  cleared.
* Core miss. See Miss handling.
* Stash lookup. See Stash lines.

Recency loop
------------

The recency loop updates the rank stack of a set in one cycle, so that back-to-back accesses to one
set see each other's update. It is the bypass select, the rank of the hit or victim way, eight rank
compares and the rank adjust, ending in the update register that writes the macro on the next edge.
The recency macro returns the old word when it is read on the edge of a write to the same word, so
the two accesses that follow an update take it from a bypass rather than from the macro. The select
between the previous update, the one before it and the macro output is therefore precomputed in B1
and registered, which keeps it off the loop.

The longest path into the update register starts at the tag macro output. The estimate below rests
on the typical-only Liberty of the macros and on about 25 ps for a simple gate at the slow corner.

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

This leaves about 210 ps against the 100 ps that the first functional change needs. The victim path
(recency word through the bypass, highest allowed rank, victim's rank, compares and adjust) is of
similar length.

The rank rules, the leader sets and the selector are specified in Masan-SC interface, Replacement
and set dueling. A recency word read with bad parity is replaced by the initial word for that
access, and the error is counted.

Miss handling
=============

A core miss allocates a miss-status entry, which records the line, the victim way and the whole
request. The tag write of the new line (valid, clean, owner core) is scheduled at once, and the
victim way stays reserved until the entry is freed, so that no other allocation can choose it. A
fill is always written into the recorded way, whatever the way masks hold by then. A miss in a
leader set sends a leader-set event to the top. A core miss changes no rank and sends no response at
allocation.

If the victim is valid and dirty, an eviction entry is allocated in the same cycle with the victim's
line, way and owner, and the victim is copied out beat by beat into the eviction buffer. The miss
sends its read to the fabric only after the copy-out has finished. Otherwise the read is sent at
once. From the cycle a dirty victim is chosen until the bank has passed its last write-back beat to
the fabric egress, all requests to the victim's line are blocked. The egress keeps each bank's
order to ``fabric_out``, and the fabric completes an accepted write-back before any later read of
the same line, so a read issued after that point returns the written-back data. The bank does not
wait for ``fabric_out`` itself, which would need an acknowledge from mid-strip for each bank.

These rules prevent two failures. A fill does not wait for an eviction, because its way was emptied
before the read left. Accepting fills therefore does not depend on ``fabric_out``. A read of the
victim line cannot reach the fabric ahead of the victim's write-back, because it is blocked until
the write-back has been accepted.

Fill beats are written into the recorded way as they arrive. Only the initialization walk comes
before them, because a pending tag write shares the cycle with a fill beat. The fill bus brings at
most one beat a cycle and a bank writes one a cycle, so the four-beat fill queue cannot overflow and
the block does not have to refuse a fill. After the fourth beat the entry replays its request as a
lookup that hits. The replay reads or writes its beat, sends the response, moves the way to rank 0
and, for a write, sets dirty by a tag write. The entry is freed when the replay is accepted in B2.

Each eviction entry sends its four beats to ``fabric_out`` without a break once its copy-out is
complete, and is freed when the fourth beat is accepted. A bank has one fabric request register with
valid and ready, and its reads and write-backs leave in the order the bank issues them.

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
stash queue like any other lookup.

* On a hit, or on a miss whose victim is clean or invalid, beat 0 is written in B3 and beats 1 to 3
  follow in the next slots. The follow-on beats are issued speculatively and are squashed if the
  lookup is rejected. A tag write follows if the line was clean or new. The way takes the insertion
  rank and its stash-unread bit is set.
* On a miss with a dirty victim, the eviction entry and the tag write are made at once, the line is
  marked as allocated to that way, and beat 0 is not written. After the copy-out the line is issued
  again as four writes without a lookup.

A stash line does not read from the fabric. While a stash line is being written, all lookups of the
same line are blocked, so core reads see the whole line either before or after it. The bank pulses
``stash_done`` after beat 3 is written, and the top returns the port's credit from that pulse, so a
credit cannot return before the line is visible at all core ports.

Set dueling
===========

In each bank two leader sets insert stash lines at MRU and two at rank 5. Core misses that allocate
in leader sets move a 10-bit saturating selector at the top, and the follower sets of all banks
insert at the rank that the selector favours. The 12 banks' events of one cycle are summed, and the
policy bit reaches each slice through a register of its own. The sets, the selector's reset value
and its rule are specified in Masan-SC interface, Replacement and set dueling.

Initialization
==============

After its reset ends, each bank walks sets 0 to 63, one set a cycle, writing an invalid word into
all eight tag macros and the initial recency word (way w at rank w, unread bits clear, correct
parity). The walk takes 64 cycles. The slice raises ``init_done`` when both banks are done. The top
ends initialization when all six slices are done and the drain window of ``fabric_ingress`` is over.
Only then do the core ports become ready and the stash credits return.

Latency
=======

A core read hit passes the registers below. Cycle 0 is the cycle of the transfer at the port, and
edge k ends cycle k - 1, so the response is valid in cycle 11.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Register
     - Place
   * - 1
     - core ingress port register
     - north edge, at the core
   * - 2
     - hash and lane driver
     - north band, at the core
   * - 3
     - request lane
     - near mid-strip
   * - 4
     - bank arbiter
     - above the bank
   * - 5
     - B1, tag and recency macros capture the address
     - slice
   * - 6
     - B2, hit way and recency loop
     - slice
   * - 7
     - B3, data macro captures the address, response request
     - slice
   * - 8
     - B4, way mux into the response queue
     - slice
   * - 9
     - response grant, registered again near the bank
     - above the bank
   * - 10
     - response bus
     - near mid-strip
   * - 11
     - core response port register
     - north edge, at the core

The read hit therefore answers in 11 cycles, against 12 allowed. The count holds for the farthest
pair (core 0 and slice 5 bank 1, about 1,900 um apart), because all lane and response registers
stand near mid-strip and no segment is longer than about 1,000 um. Such a segment takes about 400 ps
with repeaters on M4 or M6 at the slow corner.

The response arbitration needs two cycles. The response request, registered in B3, travels up to
1,000 um to the arbiters at mid-strip, and the grant travels the same distance back to the bank. In
one cycle this would be about 400 ps of wire each way plus the pick among 12 banks (about 150 ps),
clock-to-output, setup and uncertainty, which is more than 952 ps. The grant is therefore registered
at mid-strip (edge 8) and again near the bank (edge 9). To hide the extra cycle, each bank sends the
arbiter a registered list of its next three heads (``rsp_ahead``), and the arbiter picks the head
that the bank will hold two cycles later. The one spare cycle of the 12 is not planned for any
stage.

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
* A stash port sustains one beat a cycle only while the time from a line's first beat at the port to
  its credit pulse stays under 24 cycles (6 credits of 4 beats).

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

The height is set by the data macros. A stack of two is 2 x 84.0 = 168 um, and 2 um at the north and
south edges for boundary rows and pin access give 172 um.

The width is set by the 55% starting utilization (cells, taps and macros over the core area). The
macros of a slice cover 16 x 16.72 x 84.0 + 16 x 14.63 x 6.0 + 2 x 8.36 x 28.0 = 24,340 um2. The
cells are estimated from the planned 50,000. About 12,800 of them are flip-flops (about 6,300 a
bank, of which 5,100 hold the queues, miss-status entries, eviction buffer and response queue), at
0.36 um2 for a scan flop, and 37,000 are other cells at about 0.07 um2. This gives about 7,300 um2
of cells and 150 um2 of taps.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - area at 55%, (24,340 + 7,300 + 150) / 0.55
     - 57,800 um2
   * - width, 57,800 / 172
     - about 335 um
   * - four channels, (335 - 8 x 16.72) / 4
     - about 50 um each
   * - cell density in the channels, (7,300 + 1,870) / (4 x 50 x 172)
     - about 27%

The channels are lightly filled on purpose. Each bank gathers eight 128-bit data buses and eight tag
buses into one way mux beside three input queues, so the slice runs out of wiring before it runs out
of placement room. The outline is derived again from the area of the first synthesis, keeping the
height at 172 um.

Strip
-----

The six slices stand in one row through the middle of the strip, west to east, with 10 um channels
between them and 10 um at each end. The strip is 6 x 335 + 5 x 10 + 2 x 10 = 2,080 um long. A north
band above the slices holds the core ingress, request lanes, bank arbiters and response return. A
south band below holds the stash ingress, the fabric units and the fill bus. The slices route only
on M1 to M6 and M7 is vertical, so all wires along the strip run in the bands, on the horizontal
layers M2, M4 and M6.

Both bands are sized by the wires that cross them at the busiest point, which lies beside the lane
and response registers near mid-strip. On either side of those registers the north band carries all
eight request lanes leaving them and the lanes of the four cores on that side arriving, and likewise
twelve response buses.

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - North band, beside the mid-strip registers
     - Bits
     - Wires
   * - request lanes, 8 leaving the registers and 4 arriving
     - 171
     - 2,050
   * - response buses, 8 arriving at the registers and 4 leaving
     - 136
     - 1,630
   * - bank grants, response requests and grants, duel events, masks
     -
     - 250
   * - total
     -
     - 3,930

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - South band, between a stash port and mid-strip
     - Bits
     - Wires
   * - stash lanes, 2 leaving the registers and 1 arriving
     - 164
     - 490
   * - fabric egress chain from one end
     - 171
     - 171
   * - fill broadcast
     - 135
     - 135
   * - stash arbiter grants and credit returns
     -
     - 50
   * - total
     -
     - 850

The horizontal tracks are 25.9 per um on M2 (seven per 0.27 um row), 20.8 per um on M4 and 15.6 per
um on M6, 62.3 per um together. The band cells cover only a few percent of the band's area, so most
of M2 is free for long wires. Taking 55% of the tracks for signals, the north band needs 3,930 /
(0.55 x 62.3) = 115 um, set at 120 um. M4 and M6 alone would need 90% of their tracks at that
height, so the north band's buses use M2 as well. The south band needs 850 / (0.55 x 62.3) = 25 um
for wires, and is set at 50 um by its cells, mainly the two stash line buffers (about 1,400 um2
each) and the fabric units.

The strip is then 2,080 x (120 + 172 + 50) = 2,080 x 342 um, a ratio of 6.1 to one. The north band
can grow to about 156 um before the ratio falls below 5.5, and the band heights are checked against
the first global route of the top.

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

``clk`` enters at the middle of the north edge. The top builds a balanced spine along the strip to
each slice's clock pin and to the top's registers, which are balanced to the insertion delay that
the slice's timing view gives. ``ring_clk`` enters on the west edge and clocks only the ring node
and the ring side of the configuration handshake.

The two clocks are asynchronous. The only crossing is the four-phase request and acknowledge
handshake between the ring node and the configuration registers. Request and acknowledge each pass a
two-flop synchronizer, and the sender holds the data steady from before the request until the
acknowledge, so the data paths are bounded only by a maximum delay and have no hold check.

Reset
=====

Each reset is asserted asynchronously and released synchronously through a reset synchronizer, which
releases on the second clock edge. The top has one for ``clk`` and one for ``ring_clk``, and each
slice has its own for ``clk``, fed by the raw ``rst_n``. All state resets synchronously from the
synchronizer outputs, because the scan flops of ASAP7 have no asynchronous reset. The handshake
outputs of the ports are gated by the synchronized reset so that they fall at once.

When ``rst_n`` rises close to a clock edge, the synchronizers of the top and the slices can release
one cycle apart. This is harmless because the top sends no request, stash beat or fill to a slice
before all slices report ``init_done`` and the drain window is over.

What each reset alone does, the minimum lengths and the drain window are specified in Masan-SC
interface, Resets.

Scan
====

All flops except the synchronizer flops are scan flops. Each slice has 8 scan chains and the top 4,
each on a pin pair of the top level, 52 in all. Chains are stitched by location after global
placement, separately for the ``clk`` and ``ring_clk`` domains. In shift mode both clocks run at 100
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
straps. The top adds M7, M8 and M9 straps over the whole strip and meets the slices' M6 pins. It is
fed from the chip's bump sites on M9, which are given to sign-off as the power sources.

Static IR drop is limited to 3% of the supply per rail and split as 1.0% in each slice and 2.0% in
the top, because the drops of the two levels add. The top carries the current of all six slices and
of its own cells from the bumps down to the slices' pins, while a slice carries only its own current
over short straps. The macros are taken at 4.0 mW a data macro, 0.8 mW a tag macro and 1.5 mW a
recency macro. This is 16 x 4.0 + 16 x 0.8 + 2 x 1.5 = 79.8 mW a slice and 479 mW for the six slices
before cell power, which sign-off adds from the activity of each level.

Budgets
=======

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
   * - cells
     - about 50,000 a slice and 33,000 at the top in synthesis, lane repeaters counted apart
   * - SLVT
     - at most 25% of the cells at each level
   * - utilization
     - 55% in the slice at the start, channels between slices at most 10 um
   * - routing layers
     - M1 to M6 in the slice, M1 to M7 at the top
   * - placed timing at the trial netlist
     - within 5% of the period at the slow corner, with scan, clock gates, OCV and uncertainty
   * - hit latency
     - 11 cycles, 12 allowed
   * - throughput
     - at least 9,500 beats per 1,000 cycles in the ten-requester hit workload
   * - IR drop
     - 1.0% in the slice, 2.0% at the top
   * - room for the functional changes
     - 100 ps of setup slack on the recency loop, one reserved register bit, and at most 300 added
       or moved instances a level for each change

Verification
============

The specification and a transaction-level reference model come before the RTL. The self-checking
top-level testbench is written from Masan-SC interface apart from the RTL, and checks each response,
fabric transfer and credit against the model. Its workload run measures the beats moved per 1,000
cycles and the longest uncontended read-hit latency, and gives the activity for power. Two small
Murphi models check the miss, fill and eviction protocol and the bank pipeline cycle by cycle, at
the smallest size at which requests to one line collide. The slice is tested where it stands,
through the top's testbench.
