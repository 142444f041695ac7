===================
Masan-SC interface
===================

Masan-SC is reached through eight core ports, two stash ports from the packet DMA, one fabric port
pair and a configuration ring, besides its clocks, resets and scan pins. All ports except the ring
belong to the ``clk`` domain and are sampled and driven on the rising edge of ``clk``. The ring
belongs to the ``ring_clk`` domain. The address split, the slice hash and the inside of the block
are described in Masan-SC plan.

Handshakes are valid and ready, and a transfer takes place on an edge at which both are high. A
sender keeps its fields steady while valid is high and ready is low, and does not withdraw valid
before the transfer. The exception is reset. While ``rst_n`` is low, a valid may fall without a
transfer, on the block's outputs and on its inputs alike. An output marked "register" below comes
straight from a flip-flop, apart from the reset gating described in Resets.

Cycle counts use the following convention. Edge k is the k-th rising edge of ``clk`` after a
reference edge 0, and cycle k lies between edges k and k + 1, so a transfer in cycle k takes place
at edge k + 1.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - 1.05 GHz (952 ps)
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - 125 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk`` domain reset, active low, asserted asynchronously

Core ports
==========

Each of the eight cores has one port with the prefix ``coreN_`` (N = 0 to 7).

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - register, the block accepts the request
   * - ``req_addr``
     - in
     - 37
     - byte address, ``addr[5:4]`` selects the beat and ``addr[3:0]`` is ignored
   * - ``req_write``
     - in
     - 1
     - 1 writes ``req_data`` to the beat, 0 reads the beat
   * - ``req_data``
     - in
     - 128
     - write data, always a whole beat
   * - ``req_id``
     - in
     - 4
     - returned with the response
   * - ``rsp_valid``
     - out
     - 1
     - register, one response in this cycle
   * - ``rsp_data``
     - out
     - 128
     - read data, no information in the response to a write
   * - ``rsp_id``
     - out
     - 4
     - the id of the request

A core has at most 16 requests outstanding, one for each id, and does not reuse an id before its
response has arrived. Every request, a write included, gets exactly one response. The response
channel has no ready, because the core holds a slot for each id and takes a response in any cycle. A
port carries at most one response a cycle.

Responses may return out of order across lines. Two requests of one core to one line are performed
in the order in which they were accepted, and their responses return in that order.

A read that hits, without contention, is answered in 12 cycles. If the request is presented in
cycle 0 and transferred at edge 1, ``rsp_valid`` is high in cycle 12. Without contention means that
no other request is queued or in flight for the same bank, and no other response is waiting for the
same port or reaches the port's merge in the same cycle. The requirement is at most 12 cycles.

``req_ready`` is low from reset until initialization ends (see Resets). After that it is low only
while the port's two-entry input buffer is full, because the core's relay or half-lanes are taking
requests more slowly than the core sends them.

Stash ports
===========

Each of the two stash ports has the prefix ``stashS_`` (S = 0 or 1).

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``valid``
     - in
     - 1
     - one beat of a stash line
   * - ``addr``
     - in
     - 31
     - line address ``addr[36:6]``, sampled with the first beat and ignored on the others
   * - ``data``
     - in
     - 128
     - beat data
   * - ``last``
     - in
     - 1
     - high on the fourth beat
   * - ``credit``
     - out
     - 1
     - register, a one-cycle pulse returns one line credit

A stash line is four beats, beat 0 first and ``last`` on beat 3. The beats may come on consecutive
or non-consecutive cycles, and the lines of one port never interleave. The port has no ready. Each
beat with ``valid`` high is taken, and the DMA's flow control is the credits.

Credits count lines. After initialization ends, the block returns 6 credits on each port as six
pulses on consecutive cycles (see Resets). The DMA starts a line only while it holds a credit and
spends one credit at the first beat of each line, so it never holds more than 6. Beats sent without
a credit are not detected and overwrite the port's line buffer. A credit is returned only when the
four beats of its line are written in the bank. Any core read accepted at any core port after the
credit pulse returns the new data or newer data. The DMA may publish a descriptor only after the
credits of all the lines that the descriptor depends on are back.

The bank looks a line up only when all four of its beats have arrived, so a line's credit always
comes after its last beat. For a line whose beats come on consecutive cycles, whose bank is idle and
which hits or replaces a clean or invalid way, the credit pulse comes 19 cycles after the cycle of
the first beat. This is less than the 24 beats that six credits cover, so a port can send a beat in
every cycle. When several credits are owed to one port, their pulses come one a cycle.

A stash line writes a whole line. It hits a resident line in any way, or allocates a victim among
the ways of the stash way mask. It does not read from the fabric. The line becomes dirty and the
stash-unread bit of its way is set. For core accesses to the same line a stash line is atomic, so a
core read returns the beat from before the whole line was written or from after it.

Fabric ports
============

``fabric_out`` carries reads and write-backs to the fabric, and ``fabric_in`` brings fills back.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``fabric_out_valid``
     - out
     - 1
     - register
   * - ``fabric_out_ready``
     - in
     - 1
     -
   * - ``fabric_out_kind``
     - out
     - 3
     - ``[0]`` 0 read, 1 write-back, ``[2:1]`` owner of a written-back line (00 for reads)
   * - ``fabric_out_addr``
     - out
     - 31
     - line address
   * - ``fabric_out_id``
     - out
     - 6
     - ``{slice[2:0], bank, entry[1:0]}``
   * - ``fabric_out_data``
     - out
     - 128
     - write-back beat, zero for reads
   * - ``fabric_out_last``
     - out
     - 1
     - always 1 for a read, 1 on the fourth beat of a write-back
   * - ``fabric_in_valid``
     - in
     - 1
     - one fill beat
   * - ``fabric_in_ready``
     - out
     - 1
     - register, low only in reset
   * - ``fabric_in_kind``
     - in
     - 3
     - ignored
   * - ``fabric_in_addr``
     - in
     - 31
     - ignored, the id routes the fill
   * - ``fabric_in_id``
     - in
     - 6
     - id of the read that the fill answers
   * - ``fabric_in_data``
     - in
     - 128
     - fill beat
   * - ``fabric_in_last``
     - in
     - 1
     - fourth beat of the fill, for information only since the bank counts beats

The entry field of the id is the miss-status entry for a read and the eviction buffer entry for a
write-back. A bank always takes the lowest-numbered free entry of each kind. Owner codes are 00 for
a line filled by a core miss, 01 for stash port 0 and 10 for stash port 1. The owner of a line is
set as follows, and a write-back carries the owner that the line has when it is chosen as a victim.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Owner afterwards
   * - core miss, read or write, allocating the line
     - 00
   * - stash line allocating the line
     - the stash port
   * - stash line over a resident clean line
     - the stash port
   * - stash line over a resident dirty line
     - unchanged
   * - core write that hits, or the replay of a write miss
     - unchanged

A read is one transfer with kind 000, data zero and ``last`` high. The fabric answers each read with
four fill beats on ``fabric_in``, beat 0 first, each carrying the read's id. Fills of different
reads may interleave beat by beat. The fabric delivers all beats of a fill within 200 cycles of
accepting the read, counting only cycles in which ``fabric_in_ready`` is high.

A write-back is four transfers with the same address and id, ``kind[0]`` high and ``kind[2:1]`` the
owner, and ``last`` on the fourth. No other transfer comes between them. The fabric performs a
write-back only when its fourth beat is accepted, so a write-back cut short by a reset leaves the
fabric's copy of the line as it was. The fabric completes an accepted write-back before any later
read of the same line, so a read of a line that is accepted after the write-back of that line
returns the written-back data.

``fabric_in_ready`` is high in all cycles outside reset. Accepting a fill does not depend on
``fabric_out``, because a miss sends its read only after its dirty victim has been copied into the
eviction buffer. From the cycle a miss or a stash line chooses a dirty victim until the bank has
passed the last beat of the victim's write-back to the fabric egress, all requests to the victim's
line wait. The egress keeps each bank's order, so a later read of that line leaves ``fabric_out``
after the write-back. A stash line or a core write may then give the line newer data in the bank,
and be credited or answered, while the older write-back still waits for ``fabric_out``. The fabric's
copy is then older than the bank's dirty copy, as for any dirty line.

The transfers of one bank leave ``fabric_out`` in the order in which the bank issued them. A bank
issues the next beat of a write-back in progress first, then the first beat of a write-back whose
victim has been copied out, then the read of its lowest-numbered miss-status entry that is ready to
send. The order between banks is free.

Configuration ring
==================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``ring_in_valid``
     - in
     - 1
     - frame valid
   * - ``ring_in_data``
     - in
     - 32
     - frame
   * - ``ring_out_valid``
     - out
     - 1
     - register
   * - ``ring_out_data``
     - out
     - 32
     - register

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Frame bits
     - Field
   * - ``[31:29]``
     - hop count
   * - ``[28]``
     - response
   * - ``[27]``
     - write
   * - ``[26]``
     - busy
   * - ``[25:24]``
     - zero
   * - ``[23:16]``
     - register address
   * - ``[15:0]``
     - data

The node registers each frame for one ``ring_clk`` cycle and forwards it, so ``ring_out`` follows
``ring_in`` by one cycle. The node treats a frame as follows.

* A frame with response 0 and a hop count above 0 is forwarded with the hop count less one.
* A frame with response 1 is forwarded unchanged.
* A frame with response 0 and hop count 0 is for this node. It is taken off the ring, which leaves
  the output slot idle, and the node performs the access in the ``clk`` domain. When the access is
  complete, the node sends the frame back with response 1, busy 0 and as data the register's value
  after the access. For a read this is the read data, and for a write the value now held, which is
  the old value if the write was ignored.
* While an access is in progress, from taking its frame off the ring until sending its response and
  until the handshake into ``clk`` has returned to idle, at most one ``ring_clk`` cycle after the
  response leaves, another frame for this node is forwarded at once with response 1 and busy 1 and
  is not performed. The ring master retries it.

The response is ready at most 10 ``ring_clk`` cycles after the edge that takes the frame, and leaves
in the first ring cycle after that in which no frame is forwarded. An access that meets a reset of
``rst_n`` completes at least 64 ``clk`` cycles after the release (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Register
     - Access
     - Reset
     - Function
   * - 0x00
     - ``status``
     - RO
     -
     - ``[0]`` initialization done, ``[15:8]`` design version 0x01
   * - 0x01
     - ``core_way_mask``
     - RW
     - 0x00FC
     - ``[7:0]`` ways that core misses may allocate
   * - 0x02
     - ``stash_way_mask``
     - RW
     - 0x0003
     - ``[7:0]`` ways that stash lines may allocate
   * - 0x03
     - ``policy``
     - RW
     - 0x0000
     - ``[0]`` ``force_mru``, in the ECO 2 revision: 1 makes every follower set insert stash lines
       at rank 0 (see Replacement and set dueling). The base revision has no flop behind it, so
       there writes are ignored and it reads 0.
   * - 0x04
     - ``duel_selector``
     - RO
     - 0x0200
     - ``[9:0]`` set-dueling selector
   * - 0x05
     - ``parity_errors``
     - RW
     - 0x0000
     - ``[15:0]`` recency parity errors seen, saturating. Any write clears it, except for errors
       counted in the cycle of the write, which are kept.
   * - others
     -
     -
     -
     - read 0, writes ignored

Bits not named in the table read 0, and writes to read-only registers are ignored. A write that
would make a way mask zero is ignored and the register keeps its value. The masks may overlap. A new
mask is used by every allocation decided in a bank from the third cycle after the edge that writes
the register. This is long before the write's response leaves ``ring_out``, so every request
accepted at a core or stash port after that response allocates under the new mask. Whether a
request in flight at the time of the write sees the old or the new mask is free. A request that
waits because no allowed way is free tries again when a mask changes. A miss that is already
allocated keeps its recorded way, and its fill is written to that way whatever the masks hold by
then. Hits do not depend on the masks.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 52
     - one bit per chain, ``[8k+7:8k]`` for slice k and ``[51:48]`` for the top
   * - ``scan_out``
     - out
     - 52
     - the same chains, driven by the chains once they are stitched and tied to 0 in the RTL

Replacement and set dueling
===========================

Each set keeps ranks 0 to 7, rank 0 being the most recently used way.

* The victim of an allocation is the way with the highest rank among the ways that the requester's
  class mask allows and that are not reserved. An invalid way is not preferred over a valid one. A
  way is reserved while a miss-status entry of the set records it, while a stash line of the set is
  being written to it, or while an eviction of the set is being copied out of it. If no way is
  allowed and unreserved, the request waits.
* An access moves way w from rank r to rank n. If n is below r, every way ranked n to r - 1 has its
  rank raised by one. If n is above r, every way ranked r + 1 to n has its rank lowered by one. Way
  w then takes rank n.
* A core read or write that hits, including the replay of a miss, moves the way to rank 0 and clears
  its stash-unread bit.
* A stash line, hit or allocation, moves the way to the insertion rank and sets its stash-unread
  bit.
* A core miss changes no rank when it allocates. Its way is reserved and its replay moves it to rank
  0. Fills, copy-outs and write-backs change no rank.

The insertion rank is 0 in sets 0 and 32 of each bank (MRU leaders) and 5 in sets 16 and 48 (rank-5
leaders). All other sets follow the selector. They insert at 5 when ``selector[9]`` is 1 and at 0
otherwise.

In the ECO 2 revision the follower sets insert at 0 while ``policy[0]`` is 1, whatever
``selector[9]`` holds. The leader sets keep their ranks, their primary misses still move the
selector, and ``duel_selector`` reads as before, so the followers take the selector's choice again
as soon as the bit is cleared. A new value of the bit is used by every stash lookup that a bank
issues from the second cycle after the edge that writes the register. This is long before the
write's response leaves ``ring_out``, so every stash line accepted at a stash port after that
response inserts under the new value. Whether a line in flight at the time of the write inserts
under the old or the new value is free. ``rst_n`` clears the bit with the other configuration
registers, and ``ring_rst_n`` alone leaves it as it is.

The selector is 10 bits wide with a reset value of 512. Each core miss that allocates (a primary
miss) adds 1 in an MRU-leader set and subtracts 1 in a rank-5 leader set. The events of all 12 banks
in one cycle are summed, and the selector saturates at 0 and 1023. Each slice receives
``selector[9]`` through a register of its own, in the ECO 2 revision ``selector[9]`` and not
``policy[0]``.

A recency word is checked when a lookup reads it from the macro. A lookup that takes the word from
one of the two previous updates of its set does not read the macro and sees no error. On bad
parity the lookup chooses its victim and moves the ranks as if the set held the initial word (way w
at rank w, unread bits clear), and writes the result back with good parity. A lookup that changes
no rank (a core miss, or a lookup that must wait) writes the initial word back. Since every lookup
writes its set back, a bad word is counted once in ``parity_errors``, whatever kind of lookup reads
it. A word that the initialization walk rewrites before any lookup reads it is not counted.

First functional change
-----------------------

The slice ships in two revisions. The base follows the rules above. The revision with the first
functional change differs in one rule: a stash line that hits a line whose stash-unread bit is set
keeps that way's rank, and the bit stays set. All other accesses, the initialization walk and the
selector are as in the base.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Base
     - First functional change
   * - Stash line that hits a line with its unread bit set
     - insertion rank, unread bit set
     - rank kept, unread bit set
   * - Stash line that hits a line with its unread bit clear
     - insertion rank, unread bit set
     - insertion rank, unread bit set
   * - Stash line that allocates a way
     - insertion rank, unread bit set
     - insertion rank, unread bit set
   * - Core read or write that hits, replay of a miss
     - rank 0, unread bit cleared
     - rank 0, unread bit cleared

A line's unread bit is clear when no stash line has written it since a core last read or wrote it,
so a stash line that follows a core access to its line takes the insertion rank. The rule holds in
the leader sets as in the followers: a stash line that keeps its rank in a leader set moves no way
there. The selector still counts only the core misses that allocate in the leader sets, and a kept
rank can change which way such a miss evicts.

A lookup that reads a word with bad parity starts from the initial word, in which every unread bit
is clear, so a stash line that hits then takes the insertion rank, as in the base.

A lookup of the same set in the next two cycles takes the word through the recency bypass and sees
it as the stash line left it, with the kept rank and the unread bit still set. A core read of
another line of the set that follows such a stash line back to back therefore moves its way from
the rank it held before the stash line, and a stash line that keeps its rank and a core access to
another line of the set give the same ranks in either order. Which of a stash line and a core
access to one set a bank takes first is free, as in the base.

Ordering and collisions
=======================

The block is coherent per beat. All accesses to one line are performed in one serial order, a stash
line counting as one write of all four beats. Each read returns the data of the latest earlier write
to its beat in that order. Accesses of different requesters to one line are ordered as their bank
admits them, which is free. The accesses of one requester to one line keep the order in which they
were accepted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two core ports access one line
     - The order is free. Each read returns the latest earlier write in the bank's order, and each
       core's own order is kept.
   * - A core and a stash line access one line
     - The order is free. A core read sees the whole line from before the stash line or from after
       it. Any core read accepted after the line's credit pulse returns the stash data or newer.
   * - Both stash ports write one line
     - The order is free. Each line is atomic and the later one in the bank's order remains.
   * - A request meets a line with a miss outstanding
     - The request waits until the miss's replay has been performed and is performed after it. The
       requests behind it in the same bank queue wait with it.
   * - A request meets a line chosen as a dirty victim
     - The request waits until the bank has passed the last beat of the write-back to the egress.
       If it then misses, its read leaves ``fabric_out`` after the write-back and returns the
       written-back data.
   * - An eviction and a fill of one line
     - They cannot overlap. A fill of the line needs a read, which waits until the line's write-back
       has left the bank. A fill into a way comes only after that way's dirty victim has been copied
       out.
   * - A way mask is written while misses are in flight
     - Allocations chosen after the new mask reaches the bank use it, and whether a given request in
       flight sees the old or the new mask is free. Allocated misses keep their recorded ways, and
       resident lines outside the new mask stay until they are replaced.
   * - Misses to one set find no allowed unreserved way
     - The request waits until a reservation of the set is released.
   * - Several cores send requests to one bank
     - Round robin among the core lanes of the bank's half, moving past each winner, one request a
       cycle in all. A waiting lane is served within seven grants of the bank, and the order of one
       core's requests to one bank is kept.
   * - A core lookup and a stash lookup are ready in one bank
     - Round robin between the core queue and the stash queue.
   * - Several banks hold responses for one core port
     - One response a cycle goes to the port and the others wait in their banks or in the port's
       merge. None is lost, and the order between banks is free. When both halves hold responses
       for the port, the port takes one a cycle and the halves take turns.
   * - ``fabric_out_ready`` stays low
     - Reads and write-backs wait in each bank's order, and fills are still accepted in each cycle.
       A bank whose queue head needs an eviction entry or a miss-status entry stops at that head,
       and the requests behind it wait. Hits in other banks go on, except those queued behind a
       core's own request to the stopped bank. A request that finds that bank's miss-status entries,
       core queue and request stage full waits at the head of its core's lane to that half, and the
       core's later requests to that half wait behind it. The lane holds two requests, and a third
       request of the core to that half waits at the head of the core's relay, where it holds back
       every later request of the core.
   * - Fill beats of several reads interleave
     - Accepted in any interleaving.
   * - A stash port has no credit left
     - The DMA waits. One credit returns for each line that becomes visible, including lines that
       waited for a miss or an eviction of the same line.
   * - A ring frame reaches the node during an access
     - It is returned busy and not performed.
   * - A ring access meets ``rst_n``
     - The access waits and completes at least 64 ``clk`` cycles after ``rst_n`` is released, on
       the reset values.

Resets
======

Each reset is asserted asynchronously and released on a clock edge of its domain. No port accepts a
transfer while the logic behind it is in reset. While ``rst_n`` is low, ``coreN_req_ready``,
``coreN_rsp_valid``, ``stashS_credit``, ``fabric_out_valid`` and ``fabric_in_ready`` are low, and
they fall as soon as ``rst_n`` falls, each gated by the reset synchronizer of its own region. While
``ring_rst_n`` is low, and at the first two ``ring_clk`` edges that sample it high, frames on
``ring_in`` are ignored. ``ring_out_valid`` is low from the first ``ring_clk`` edge after
``ring_rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The state of the ``clk`` domain is lost. The cache contents become invalid, dirty data
       included, the queues and miss-status and eviction entries are emptied, and the configuration
       registers and the selector return to their reset values. Requests accepted before the reset
       get no response, and the cores, which share ``rst_n``, free their ids. Stash beats sent
       during the reset are ignored, and the DMA holds no credit after it and starts again at a line
       boundary once credits return. Reads accepted before the reset are still answered by the
       fabric, and their fill beats are accepted and dropped during the drain window. A write-back
       whose last beat was accepted before the reset is complete. One cut short by the reset is not
       performed (see Fabric ports). After the reset the order of accesses starts again from the
       fabric's memory. The ring node keeps running.
   * - ``ring_rst_n`` alone
     - The ring node and the ring side of the handshake into ``clk`` are reset, and frames inside
       the node are lost. The ``clk`` domain and its registers are not touched and its traffic goes
       on. A ring write in flight is either fully performed or not performed, and its response is
       lost. After the release the ring side starts a new access only once the ``clk`` side's
       acknowledge is low again.
   * - both
     - Each domain behaves as for its reset alone. Once both have been applied at power-up as
       described below, the two may be asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 4 ``clk`` cycles, with ``clk`` running
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with ``ring_clk`` running

Four cycles give one edge that clears the synchronously reset state, two edges that flush the
synchronizer stages, which have no reset, and one edge of margin.

At power-up, ``ring_rst_n`` must be asserted before ``rst_n`` is released, with ``ring_clk``
running while it is low, because until then the ring side of the configuration handshake can
present an access from its power-up state, which the ``clk`` side then performs.

After ``rst_n`` is released, each bank walks its 64 sets, and the fabric side accepts and drops all
fill beats for a drain window of 256 cycles after the top's synchronized reset ends. The window
covers the fabric's 200-cycle fill bound, which counts only cycles with ``fabric_in_ready`` high, so
every fill of a read accepted before the reset arrives inside it. Initialization ends when the walk
and the window are both done. Only then does ``req_ready`` rise, and the stash credits of both ports
are returned.

The release is edge 0, the first rising edge of ``clk`` that samples ``rst_n`` high. The table gives
the cycles in which each port changes, counted from the release.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - ``fabric_in_ready`` is high
     - from 2
   * - fill beats are accepted and dropped
     - 2 to 256
   * - fill beats are accepted and written
     - from 257
   * - ``coreN_req_ready`` is first high
     - 259
   * - ``stashS_credit`` pulses, six on each port
     - 259 to 264

A request presented in cycle 259 is accepted at edge 260, so the first request is accepted, and the
first credit is seen, 260 cycles after the release. The ``clk`` side of the configuration handshake
takes no request for 64 cycles after the release, and a ring access that waited for the reset is
performed after that. When ``rst_n`` rises close to a clock edge, the reset synchronizers of
different regions can release one cycle apart, and each count above can then be one cycle later.

Slice interface
===============

``cache_slice`` has no parameters and takes ``BANKS`` from ``masan_pkg``. Its vectors are flat, and
the field of bank b occupies ``[b*W +: W]``, where W is the field's width. In the table B stands for
``BANKS``. Outputs are registers unless noted.

.. list-table::
   :header-rows: 1
   :widths: 18 7 10 65

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - the raw top-level ``rst_n``, synchronized inside the slice
   * - ``slice_id``
     - in
     - 3
     - tied at the top to the instance number, 0 to 5
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``
     - in
     - 8
     -
   * - ``scan_out``
     - out
     - 8
     - tied to 0 in the RTL
   * - ``core_valid``
     - in
     - B
     - request from the bank arbiter register (edge 4 of a read hit)
   * - ``core_addr``
     - in
     - B x 30
     - ``{tag, set}``
   * - ``core_beat``
     - in
     - B x 2
     -
   * - ``core_write``
     - in
     - B
     -
   * - ``core_data``
     - in
     - B x 128
     -
   * - ``core_id``
     - in
     - B x 4
     -
   * - ``core_port``
     - in
     - B x 3
     - requesting core
   * - ``core_free``
     - out
     - B
     - one pulse for each core queue entry freed, a credit with an initial count of 4
   * - ``stash_valid``
     - in
     - B
     - one stash beat from the stash arbiter register
   * - ``stash_addr``
     - in
     - B x 30
     - ``{tag, set}``, valid on each beat
   * - ``stash_port``
     - in
     - B
     - stash port of the line
   * - ``stash_data``
     - in
     - B x 128
     -
   * - ``stash_last``
     - in
     - B
     - not used, since a line is always four beats
   * - ``stash_free``
     - out
     - B
     - one pulse for each stash queue beat freed, a credit with an initial count of 8
   * - ``stash_done``
     - out
     - B x 2
     - bit ``[b*2+s]`` pulses when a line of stash port s is written in bank b and visible
   * - ``fill_valid``
     - in
     - 1
     - fill beat broadcast from the fabric ingress
   * - ``fill_id``
     - in
     - 6
     - the slice takes beats with ``fill_id[5:3]`` equal to ``slice_id``, and ``fill_id[2]`` is the
       bank. Beats for an entry that is not waiting for a fill, or after the fourth, are dropped.
   * - ``fill_data``
     - in
     - 128
     -
   * - ``fabric_valid``
     - out
     - B
     - the bank's fabric request, a read or one write-back beat
   * - ``fabric_ready``
     - in
     - B
     - from the egress chain
   * - ``fabric_kind``
     - out
     - B x 3
     - as ``fabric_out_kind``
   * - ``fabric_addr``
     - out
     - B x 31
     - full line address
   * - ``fabric_id``
     - out
     - B x 6
     - as ``fabric_out_id``
   * - ``fabric_data``
     - out
     - B x 128
     -
   * - ``fabric_last``
     - out
     - B
     -
   * - ``rsp_valid``
     - out
     - B
     - the response queue head is valid in this cycle
   * - ``rsp_id``
     - out
     - B x 4
     - the head's request id
   * - ``rsp_port``
     - out
     - B x 3
     - the head's core
   * - ``rsp_data``
     - out
     - B x 128
     - the head's data
   * - ``rsp_send``
     - in
     - B
     - the top sends the head in this cycle, and it is removed at the edge
   * - ``rsp_ahead``
     - out
     - B x 12
     - the bank's next three heads, described below
   * - ``core_way_mask``
     - in
     - 8
     - from the configuration registers, registered at the input and again in each bank
   * - ``stash_way_mask``
     - in
     - 8
     - the same
   * - ``follower_rank5``
     - in
     - 1
     - ``selector[9]`` (in the ECO 2 revision ``selector[9]`` and not ``policy[0]``), from the duel
       selector, registered in each bank
   * - ``duel_mru_miss``
     - out
     - B
     - pulse, a primary core miss in an MRU-leader set
   * - ``duel_alt_miss``
     - out
     - B
     - pulse, a primary core miss in a rank-5 leader set
   * - ``parity_error``
     - out
     - B
     - pulse, a recency word read with bad parity
   * - ``init_done``
     - out
     - 1
     - every bank of the slice has finished its initialization walk

The slice's own cycle counts are given below for an idle bank. Cycle 0 is the cycle in which the
named input or output is high.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - From cycle 0 to
     - Cycle
   * - ``core_valid`` of a read hit, to the response at the head of the queue (``rsp_valid``)
     - 4
   * - ``core_valid`` of a miss whose victim is clean or invalid, to ``fabric_valid`` of its read
     - 3
   * - ``fill_valid`` of the fourth fill beat, to the response at the head of the queue
     - 6
   * - ``stash_valid`` of beat 3, for a line that hits or replaces a clean or invalid way, to
       ``stash_done``
     - 7
   * - a new value on ``core_way_mask`` or ``stash_way_mask``, to the first allocation decided with
       it
     - 2
   * - the release of ``rst_n`` (edge 0), to ``init_done`` high
     - 67

Each bank's ``rsp_ahead`` holds three entries of ``{valid, port[2:0]}``, entry 0 in bits ``[3:0]``.
The value registered at edge k lists, oldest first, the first three responses that the bank will
hold in cycle k + 1. It counts each removal by ``rsp_send`` up to and including cycle k - 1 but none
from cycle k on, and each arrival from B4 up to edge k + 1. The operation in B3 during cycle k - 1
is such an arrival. The top's response arbiter knows its own grants for cycles k and k + 1, and from
them picks the entry that will be the head in cycle k + 2.

The top sends a bank a core request only against a ``core_free`` credit and a stash beat only
against a ``stash_free`` credit. The bank issues a core lookup or a replay only when an entry of its
six-entry response queue is reserved for it, so the queue cannot overflow and ``rsp_send`` needs no
flow control.
