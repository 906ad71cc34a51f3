Interface of bulkhead_ipf
=========================

bulkhead_ipf watches retired index loads and L2 misses of one four-core cluster, learns or is told where
indirect arrays live, and asks the L2 controller for the lines that the indices point to. This note gives
what is seen at the ports and what the block does with each transfer, fully enough to write a testbench
from. The plan of the design is in the Specification of bulkhead_ipf.

All ports are synchronous to the rising edge of ``clk``. Addresses are 48-bit physical byte addresses.
A line is 64 bytes, and a line address is bits 47 to 6 of a byte address. A word is 32 bits, so a line
holds words 0 to 15, and word ``w`` holds bytes ``4w`` to ``4w+3``. Multi-byte values are little-endian:
the index at byte offset ``b`` of a line is ``fill_data[8b +: 32]`` (or ``+: 64``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - cluster clock, 900 MHz. The 100 MHz scan clock arrives on the same port in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``fill_valid``
     - in
     - 1
     - a fill channel transfer this cycle
   * - ``fill_kind``
     - in
     - 2
     - 0 demand fill, 1 prefetch data return, 2 configuration packet, 3 reserved (ignored)
   * - ``fill_addr``
     - in
     - 42
     - line address of a fill (bits 47 to 6). Not read for a configuration packet
   * - ``fill_data``
     - in
     - 512
     - the line (byte ``b`` in bits ``8b+7`` to ``8b``), or the configuration packet
   * - ``miss_valid``
     - in
     - 1
     - an L2 demand miss this cycle
   * - ``miss_core``
     - in
     - 2
     - core that missed
   * - ``miss_addr``
     - in
     - 48
     - byte address of the demand access
   * - ``obsN_valid``
     - in
     - 1
     - core N retired a load this cycle (N = 0 to 3)
   * - ``obsN_pc_hash``
     - in
     - 10
     - hash of the load's PC
   * - ``obsN_size``
     - in
     - 2
     - log2 of the load's size in bytes (2 is a 32-bit load, 3 a 64-bit load)
   * - ``obsN_addr``
     - in
     - 48
     - byte address of the load
   * - ``obsN_value``
     - in
     - 64
     - value loaded, zero-extended
   * - ``reqN_valid``
     - out
     - 1
     - a prefetch request on port N (N = 0, 1)
   * - ``reqN_addr``
     - out
     - 42
     - line address requested
   * - ``reqN_data``
     - out
     - 1
     - 1 asks the L2 to return the line on the fill channel (index lines), 0 for a leaf prefetch
   * - ``reqN_credit``
     - in
     - 1
     - the L2 returns one request credit of port N
   * - ``scan_en``
     - in
     - 1
     - scan shift enable. Held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains 0 to 7

Observe, miss and fill inputs have no backpressure. Each is sampled into an input register at every
rising edge, and a transfer is taken whenever its valid bit is high at that edge.

Reset
-----

``rst_n`` is synchronous and there is one clock domain, so a reset of the block always resets all of it.
At every edge at which ``rst_n`` is low:

- every input transfer is ignored, configuration packets included
- the descriptor table, the contexts, the tracker, the line buffer, the base table and the filter's window
  and history are emptied, and the control register returns to its reset value
- both credit counters are cleared to zero
- ``reqN_valid`` is driven low from that edge on

A request that was already in the output register when ``rst_n`` went low is seen by the L2 at the first
edge at which ``rst_n`` is low, and counts as an ordinary request. From the first edge at which ``rst_n``
is high again, every input is taken. A fill, a miss, an observe or a configuration packet presented in the
first cycle after reset is therefore handled as at any other time. SRAM contents survive reset, but no row
is used before it is written again, so no value from before reset reaches an output.

The block's credit counters restart from zero, so the L2 must hand out its free room again, and no more.
A credit pulse at an edge at which ``rst_n`` is low is not counted.
While ``rst_n`` is low the L2 returns no credits. At the first edge at which it sees ``rst_n`` high, it
grants one credit for each entry of the port's queue that is free at that edge, and after that one credit
as each request that it held across the reset drains. The credits in circulation then never exceed the
queue, whether or not the L2 was reset together with the block. A request that was in the output register
when ``rst_n`` went low is one that the L2 holds.

Request ports and credits
-------------------------

A request is transferred at every rising edge at which ``reqN_valid`` is high. Each port has its own credit
counter, which is cleared in reset, incremented by each edge at which ``reqN_credit`` is high, and
decremented by each request. The block never issues a request on a port whose counter is zero, and issues
at most one request a cycle on each port. A credit sampled at edge E can admit a request whose
``reqN_valid`` is high from edge E+2. The counter holds up to 31 credits, and the L2 must not grant more
than that.

The port is chosen by the line address: a request for a line with address bit 6 clear leaves on port 0, one
with bit 6 set on port 1. This follows the L2's bank interleave, and keeps the two filter banks apart.

There are two kinds of request:

- index-line requests (``reqN_data`` high) ask for a line of an index array, which the L2 returns on the
  fill channel
- leaf prefetches (``reqN_data`` low) ask the L2 to fetch a target line, and nothing comes back

Configuration packets
---------------------

A fill channel transfer with ``fill_kind`` = 2 is a configuration packet. ``fill_addr`` is ignored. The
operation is in ``fill_data[7:0]``, and an unknown operation is ignored.

.. list-table::
   :header-rows: 1

   * - operation
     - code
     - fields
     - effect
   * - write descriptor
     - 1
     - ``[13:8]`` descriptor number, ``[271:16]`` descriptor
     - writes the descriptor and marks it valid
   * - invalidate descriptor
     - 2
     - ``[13:8]`` descriptor number
     - marks the descriptor invalid
   * - arm context
     - 3
     - ``[11:8]`` context number, ``[21:16]`` descriptor number, ``[25:24]`` core
     - loads the context from a valid descriptor, binds it to the core's observe port and starts it. An
       invalid descriptor disarms the context
   * - disarm context
     - 4
     - ``[11:8]`` context number
     - stops the context
   * - write control
     - 5
     - ``[16]`` learning enable, ``[17]`` 2 MB pages, ``[27:18]`` learned distance
     - sets the control register

Packets take effect in the order in which they arrive. A packet is complete, as seen by every later
transfer, within 4 cycles of the edge that samples it. A packet is never lost, even when it arrives on
consecutive cycles with others.

The control register resets to learning enabled, 2 MB pages and a learned distance of 64 elements.

Descriptors
-----------

The table holds 64 descriptors of 256 bits. Bits of the descriptor, as written by a packet:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:0
     - ``index_base``
     - byte address of element 0 of the index array
   * - 95:48
     - ``index_bound``
     - byte address just past the index array
   * - 143:96
     - ``target_base``
     - byte address that indices are scaled and added to
   * - 191:144
     - ``target_bound``
     - byte address just past the target array
   * - 193:192
     - ``shift``
     - the index is shifted left by 0 to 3
   * - 194
     - ``elem64``
     - 0 for 32-bit indices, 1 for 64-bit indices
   * - 195
     - ``ranged``
     - 0 single-valued, 1 ranged
   * - 196
     - ``paged``
     - the target must also lie in the page that ends at ``target_bound``
   * - 197
     - ``page_2mb``
     - page size of a paged descriptor: 0 is 4 KB, 1 is 2 MB
   * - 207:198
     - ``pc_hash``
     - trigger PC hash of a level-0 descriptor
   * - 217:208
     - ``distance``
     - look-ahead distance in elements, 1 to 1023
   * - 218
     - ``next_valid``
     - the targets are index lines of the next level
   * - 224:219
     - ``next``
     - descriptor number of the next level
   * - 255:225
     - reserved
     - written as zero and ignored

``index_base`` and ``index_bound`` are multiples of the element size. Their bits 1 to 0 are ignored, and
bit 2 as well for 64-bit elements.

An index is unsigned: a 32-bit index is zero-extended. For an index ``i`` read at a level with descriptor
``D``, the scaled index is ``S = i << D.shift`` and the target byte address is ``T = D.target_base + S``.
For a single-valued descriptor with ``paged`` set, ``T`` is taken modulo 2^48, because a learned base can
lie below the array's offset when physical pages are scattered, and the page bound then decides. For every
other descriptor ``T`` is computed without truncation. The target is dropped when any of these holds:

- ``S`` is 2^48 or more
- ``T`` is 2^48 or more (the sum carries past bit 47, which also drops a ``-1`` sentinel at any shift)
- ``T >= D.target_bound``
- ``D.paged`` is set and ``T < D.target_bound - page``, with ``page`` 4096 or 2^21 from ``D.page_2mb``

A target that is kept is:

- a leaf prefetch of line ``T[47:6]`` when ``D.next_valid`` is clear, or at level 2
- an index-line request for line ``T[47:6]`` with descriptor ``D.next`` at the next level, asking for the
  element at ``T``, when ``D.next_valid`` is set and the level is 0 or 1

Levels are 0 (the context's own array), 1 and 2, so a chain has at most three levels. At level 2 the
``next`` field is not read.

A ranged descriptor uses a pair of adjacent elements ``a[k]`` and ``a[k+1]`` for each element ``k`` that is
asked for. The pair bounds a walk of the target array over the byte range from
``D.target_base + (a[k] << D.shift)`` to ``D.target_base + (a[k+1] << D.shift)``, end excluded. Each line
that the range touches is a target as above, with the same drop rules for each line's first byte in the
range. The walk covers at most 16 lines from its start; the rest of a longer range is not requested. A pair
with ``a[k+1] <= a[k]`` gives nothing. Where a line of the next level is asked for, every element of the
range in that line is asked for.

When element ``k`` is the last one of its line, ``a[k+1]`` is element 0 of the next line. The block then
asks for that next line at the same level and descriptor, carries ``a[k]`` with it, and walks the pair when
it returns. This holds for a context's own ranged array and for a chained ranged level alike.

A descriptor read for a tracker entry in the cycle of a packet's write to that descriptor returns the
written descriptor.

A packet that rewrites a descriptor in use does not change work that has already started. A context keeps
the index-array fields (``index_base``, ``index_bound``, ``elem64``, ``pc_hash``, ``distance``) that it
read when it was armed. Every tracker entry reads the rest of its descriptor, and ``elem64`` again, in the
first cycle after its allocation in which no packet and no detector write holds the table, the context's
own level-0 lines included, and keeps those fields until it is served. A rewrite therefore applies to every
index line asked for after it, and to every later arming. A line asked for in the few cycles before the
packet, or while packets arrive on consecutive cycles, can take either version. A line is extracted with
the element size that its entry read, so a rewrite that changes ``elem64`` under a running context needs
the context armed again. An invalidated descriptor is no
longer armed or followed to a next level, but a context that is already running on it goes on, since its
row is unchanged. Software that changes a context's index array arms the context again.

Contexts
--------

There are 16 stream contexts. An armed context holds a level-0 descriptor and a core. It follows every
retired load on that core's observe port whose ``pc_hash`` equals the descriptor's and whose address lies
in ``[index_base, index_bound)``. The element number of such a load is
``e = (obs_addr - index_base) >> (elem64 ? 3 : 2)``. Cores that share one index array, such as the four
threads of a parallel loop over one array, each need a context of their own, armed with the same
descriptor, so that each keeps its own demand element and look-ahead.

A context keeps its demand element ``d`` and ``next``, the first element that it has not asked for yet. A
matching load with element ``e`` updates them:

- on the first match after arming, or when ``e < d`` or ``e >= next``, ``next`` becomes ``e + 1``
- otherwise ``next`` is kept
- ``d`` becomes ``e``

The context asks for the elements from ``next`` to ``d + distance``, never past the last element before
``index_bound``, one line at a time in ascending order. After each request ``next`` is the element after
the last one asked for, so the rest of a line is asked for in a later request once ``d + distance`` has
passed it. Elements of one line go in one index-line request at level 0, whose bitmap has a bit for each element
asked for. A context whose request finds the tracker busy or full waits, and loses nothing. A restart
overrides the request that the context makes in the same cycle, which still leaves, so elements after ``e``
in that request's line can be asked for twice.

Count the edge that samples an arm or disarm packet as edge 0. The context handles a load sampled at edge 0
or earlier as it stood before the packet, drops the loads sampled at edges 1 and 2, and takes the loads
sampled from edge 3 on under the new arming, or not at all after a disarm. The packet also cancels every
ask that the context has not made yet, so a load sampled at edge -1 or 0, and the later lines of an earlier
load, may give no request. A learned arming drops its context's loads in the same way, around the cycle
of the detector's write, which the ports do not show.

Tracker and fills
-----------------

The tracker has 16 entries for outstanding index-line requests. Each entry holds the line address, the
descriptor, the level, a 16-bit bitmap with one bit for each word asked for, and a carried value for a
ranged pair that straddles two lines. A 64-bit element is asked for by the bit of its lower word.

A new index-line request for a line, descriptor and level that an entry already holds is merged into that
entry (its bitmap bits are added) and sends nothing. Otherwise it takes a free entry, and its request goes
to the port. A context's request takes an entry only while at least four entries are free and not reserved
for extraction, and a next-level request from a level-0 line only while two are. This keeps entries for the
deeper levels, so that extraction can always finish a line, and context requests hold at most 13 entries
at a time. A request that may not take an entry waits. Counting the edge at which the L2 takes the request as
edge 0, a fill sampled up to edge 1,021 serves the entry. At edge 1,022 the entry is freed, so a later
fill finds no entry and is ignored.

An entry waits for its fill from its allocation on, which comes before its request reaches the port. A
fill of kind 0 or 1 is compared with every waiting entry in the cycle after it is sampled. Every entry with
the same line address is served by that fill. A served entry is freed once its line has been extracted, and
the line is kept in the line buffer until then. An ordinary group waits while either port's leaf queue
has no room for it, and the served entries stay meanwhile. A port without credits can therefore leave the
tracker full, and then no index line is fetched on either port until that port has credits again.
Head groups wait only for their own ports, as given below. Entries with the same
line but other descriptors or levels are each served, so two descriptors over one index array both see the
line. The entry with the lowest number is served first. A fill that matches no entry is ignored, so a
second fill of the same line after the first has served its entries does nothing.

Extraction, filter and ordering
-------------------------------

Each served entry gives the elements that its bitmap asks for, in ascending order, ``LANES`` at a time.
The first group of each newly filled line, the head group, takes the lanes in the cycle after the fill is
matched, ahead of older lines. Its leaf prefetches and index-line requests go ahead of queued requests at
the filter and at the port.

The head group of a ranged line is the pairs that start at its first ``LANES`` asked elements, and a
carried pair ahead of them. It sends the first line of each of these pairs before any walk, and then the
second line and the walk of each pair, lowest pair first. So a pair that gives no line (empty, falling,
or dropped by the bounds) holds back neither the next pair nor the group's first request, and no first
line waits for a walk slot. A next-level head group sends one pair's first line a cycle.

A head group never waits for the queues of a port that none of its elements uses. Where the head queue of
a port is full, or a leaf queue lacks room, the head group sends the elements whose ports have room and
keeps the others. A next-level head group that lacks a free tracker entry keeps its element. The rest of a
ranged pair waits for its walk slot and for the head queue of its second line's port. The kept elements
stay part of the head group. They go as soon as their port's queue has room, ahead of the groups of other
lines, with the head group's priority at the port, and the guard below holds for them. A ranged line's
kept rests also take their walk slot ahead of the pairs of other lines.

Leaf prefetches pass a recent-prefetch filter on their port:

- Exact part. A leaf prefetch is dropped if its line is among the last 16 leaf lines that left its port,
  or is already waiting to leave it. Equal lines within one group are merged first. So a leaf line never
  leaves a port while it is among the last 16 leaf lines that left that port.
- Best-effort part. A leaf prefetch may also be dropped if its line left the same port earlier within the
  current and the last epoch of 4096 cycles, as recorded in an SRAM history of 256 lines a port. The epoch
  turns at edges R + 4,096k + 1 (k = 1, 2, ...), where R is the last edge at which ``rst_n`` is low. Records
  are written only in cycles that no lookup needs, and are lost when their queue is full, so the history
  misses some lines. A line that never left the port is never dropped. The head group's first leaf on each
  port that passes the exact part is never dropped by the history, so that the head group's first prefetch
  does not wait behind history lookups of its own group.

Index-line requests never pass the filter. They merge only in the tracker, so a line that is needed
again once its entry has been served is requested again.

Apart from the head group's priority, the order of requests is free: between ports, between index-line
and leaf requests, and between lines. A testbench compares the requests that it sees as a set with those
that the model gives, and holds the exact filter rule and the latency below as ordered checks.

Apart from the filter, no request is lost. When a port's queue is full, the groups that need it wait.

Fill to first prefetch
----------------------

Count the rising edge that samples a fill as edge 0. Its head group's first request that survives the
filter is in the output register, with ``reqN_valid`` high, by edge 10 at the latest (edge 9 in the
plan), provided that its port has a credit. The bound holds with fills on consecutive cycles and with full
request queues. It covers the leaf prefetches and the next-level index-line requests of single-valued
elements and of ranged pairs within the line, and for an index-line request it assumes a free tracker
entry. The first line of a ranged walk is held to it too. A pair completed by a carried value counts from
the fill of its second line.

Learning
--------

With learning enabled, a retired load of 4 or 8 bytes on observe port N whose PC hash no armed context of
core N holds is paired with each of the last 8 misses of core N (``miss_core`` = N). A pairing is one load
against one miss. For each shift ``s`` of 0 to 3 the candidate base is ``(m - (value << s))`` modulo 2^48, if
``value << s`` is less than 2^48. Each shift has a table of 128 rows. The row of a candidate is the XOR of the eight 7-bit fields
of ``{pc_hash, base[47:2]}``. A row that holds the same PC hash and base raises its count, and the third
sighting confirms the candidate. Any other candidate replaces the row with a count of one. A row that has
confirmed keeps its count and does not confirm again until another candidate replaces it, so a pattern seen
on several cores is learned once, for the core of the confirming load. A window is
paired from its oldest miss to its newest, and a miss sampled in the same cycle as the load is not yet in
the window. The detector then writes a
single-valued descriptor:

- index array: the page of the load (``index_base`` the page start, ``index_bound`` the page end)
- target: ``target_base`` the candidate, ``target_bound`` the end of the page of the confirming miss,
  ``paged`` set, ``page_2mb`` from the control register
- ``elem64`` from the load's size, ``pc_hash`` the load's, ``distance`` the learned distance, no next level

It writes descriptors 60 to 63 and arms contexts 12 to 15 in turn, from descriptor 60 and context 12 after
reset, each context with core N, and never
writes another descriptor or arms another context. Where several shifts confirm in one pairing, the lowest wins. Learning samples the traffic: it takes one pairing every two cycles, so a load
with ``n`` misses in its window keeps it busy for at most ``2n`` cycles, a load with an empty window does
not make it busy, a load that arrives while the detector is busy is not paired, and it never holds any port
back. Where loads of several cores qualify in one cycle, the lowest port's load is paired and the others are
not. A pairing uses the page size and the learned distance that the control register holds when its load
is taken. The learned context is armed within 8 cycles of the confirming pairing, one cycle later for each
configuration packet that arrives in that time (two for an arm or disarm). Software that
uses learning keeps to descriptors 0 to 59 and contexts 0 to 11.

Meeting points
--------------

The table gives the outcome wherever two transfers, or two units acting for them, meet on one line, entry,
descriptor, context, port or counter, or says that their order is free. Edges are counted as in the
sections above. The last column names the bench run (``+test=...``), the phase as the bench prints it
(``phase N checked``) and the check in ``tb/bulkhead_ipf_tb.sv`` that shows the outcome. The phase check
compares the requests of a phase with the model's: every expected line at least its minimum number of
times, none beyond its maximum, and no request that the model does not give. Where no phase sets the
meeting up, the entry says so, and the miss is listed under the open points.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - meeting point
     - outcome
     - bench
   * - a fill compared in the cycle in which an entry for its line is allocated
     - The fill does not serve the new entry, which waits for a later fill. A fill sampled after the
       allocation serves the entry even when its request has not left yet. The request is sent all the
       same, and the L2's return of it finds no entry and is ignored
     - ``config`` phase 9 (a demand fill of one index line at each of the 14 edges from its load on),
       phase check: every leaf of the line exactly once
   * - one fill and several entries of its line
     - Every entry of the line (other descriptors or levels) is served from one line-buffer slot, the
       lowest entry first, and that entry gives the head group
     - ``config`` phase 3 (three descriptors and two levels on one line), ``chain`` phase 2,
       ``edges`` phase 3 (other fills on the next cycles), phase check
   * - a request merged into an entry in the cycle in which the entry's fill is compared
     - The merged bitmap bits are served by that fill with the rest
     - none
   * - a fill at the timeout of its entry
     - A fill sampled at edge 1,021 after the L2 took the request, the entry's last cycle, serves it. One
       sampled at edge 1,022 finds no entry and is ignored
     - ``config`` phase 10 (fills held to edges 1,021 and 1,022), phase check: the first line's leaves
       are expected and any leaf of the second is unexpected. ``config`` phase 4 (sixteen timeouts)
   * - a request for the line, descriptor and level of an entry in that entry's last cycle
     - The entry takes no merge, so the request takes a new entry and is sent again
     - none
   * - a fill while its entry's descriptor read is held back
     - The entry is served and the line kept. Extraction starts when the read lands, and the fill bound
       does not hold for it
     - ``config`` phase 7 (a fill during 60 packets on consecutive cycles), phase check
   * - two index-line requests for one line, descriptor and level
     - They share one entry and one request while the entry waits. Once it is served, a new request takes
       a new entry and is sent again
     - ``ranged`` phase 5 (two walks that overlap by nine lines, fills held): the check allows one request
       for each shared line, so it shows the merge of eight walk requests and one extraction request.
       ``single`` phase 5 (the rest of a line asked for while the line is out), ``chain`` phase 1 (an
       edge line shared by two rows), phase check. These allow one request for each ask, so they show
       that nothing is lost, not that the two merged
   * - context, extraction and walk requests for the tracker in one cycle
     - The extraction's request is taken first, then the walk's. The context's waits, and nothing is lost
     - ``chain`` phases 0 to 5, ``mix_1`` phase 0, phase check
   * - a new line's head group and an older line at the lanes
     - The head group takes the lanes, and the older line resumes in the next cycle
     - ``fills`` phases 2, 3, 5 and 6 and ``filter`` phases 4 and 5, each fill timed against edge 10
   * - a head group and a full head queue of the other port
     - The head group does not wait for the other port. Where its own port has a credit, its first request
       meets the fill bound, and its first leaf on the port that passes the window is not dropped by the
       history, for single-valued elements and ranged walks alike. Its elements on the full port go when
       that port's head queue has room
     - ``fills`` phases 27, 29 and 31 and ``ranged`` phases 7, 9 and 11 (the other port's L2 stalled with
       two requests and eight head group leaves waiting, the new head group one leaf, in the history or not,
       on either port), each fill timed against edge 10, phase check
   * - a ranged head group led by a pair that gives no line, while another line's walk holds the slot
     - The head group's first lines do not wait for the walk slot, so the first line of its first pair
       that gives one meets the fill bound. A ranged line filled two cycles later does not delay it
     - ``ranged`` phases 12 and 13 (an empty first pair and a one-line second pair behind 16-line walks,
       with and without a third line's fill two cycles later), each fill timed against edge 10, phase check
   * - a line-buffer write and a drain read in one cycle
     - The fill's write takes all eight banks and the read waits a cycle. A fill is written only to a free
       slot and read only from a slot that a served entry holds, and a slot given back is free from the
       next edge, so a write and a read never meet on one row
     - ``workload`` phase 0 and ``fills`` phase 0 (fills on consecutive cycles while lines drain), phase
       check: a wrong row gives unexpected requests
   * - two request ports and one line
     - Bit 6 of the line address picks the port, so a line always leaves on the same port and the ports
       never ask for one line
     - every run: the port of each request against its bit 6
   * - an index-line request and a leaf prefetch of one line
     - Both leave on the line's port, in either order. The filter holds only leaves, so neither drops the
       other
     - none
   * - two leaf prefetches of one line at a port
     - Equal lines in one group are merged. A leaf is judged against the window as it stands in the cycle
       after its lookup, which holds the leaf issued just before it, so of two equal leaves on consecutive
       cycles the second is dropped
     - ``filter`` phase 0 (a repeat-heavy stream), and in every run the window check: no leaf leaves a
       port while among its last 16 leaf lines
   * - a history insert and a lookup on one filter bank
     - The lookup takes the bank. The insert waits in the queue of four and takes a cycle without a
       lookup, and a full queue drops its oldest line. The queue holds the port's newest issues, which the
       window also holds, so a lookup need not search it
     - ``filter`` phases 0 to 2, the window check, and ``FIGURE filter_leaf_drops`` and
       ``filter_repeats_issued``
   * - an epoch turn and a history access in one cycle
     - The row bits of the parity that begins are cleared at the turn's edge, before a lookup of that
       cycle is judged, so such a row no longer hits. An insert in an epoch's last cycle is recorded in
       that epoch, and can hit through the next
     - ``filter`` phases 1 and 2 and ``edges`` phases 5 and 6 show the history across epochs. No phase
       puts an access at the turn's edge
   * - a packet and a tracker read of one descriptor
     - The packet takes the table first and the read waits, so the packet reaches an entry whose read had
       not landed, even when the entry was allocated first. Seen from the ports the order is free for
       lines asked for in the few cycles before the packet
     - ``config`` phase 1 (a rewrite 10 edges after the request does not reach it), ``config`` phase 6
       (rewrites under running contexts), phase check. No phase holds back the read of the descriptor
       being rewritten
   * - packets on consecutive cycles
     - They take effect in the order in which they arrive. An arm in the cycle after a write of its
       descriptor arms from the written descriptor
     - ``config`` phase 0, ``config`` phase 6 (a write of descriptor 18 and an arm from it on the next
       cycle), phase check
   * - a packet and a detector write to one descriptor (60 to 63) or one context (12 to 15)
     - The packet goes first. The detector holds its write and arming while a packet is in the table stage
       or an arm or disarm is under way, so its write lands after every packet that arrived before it and
       its version stays. A later packet overwrites it
     - none
   * - an arm or disarm packet and a load on the context's core
     - As given under Contexts: edges 0 and before the old state, edges 1 and 2 dropped, edge 3 on the new
       arming
     - none. The model keeps loads of the old and the new PC hash at least five edges after such a packet
   * - a control packet and a load for the detector
     - A load is judged against the control register as it stands when the load is taken, within the 4
       cycles of the packet rule
     - none at the packet's edge. ``learn`` phase 2 changes the register between pairings
   * - loads of several cores for the detector in one cycle
     - The lowest port's load is paired, the others are not
     - none. The model rejects such stimulus
   * - a miss and a load of one core in one cycle
     - The miss is not in that load's window
     - none. The model keeps each miss three edges ahead of the load
   * - a miss and a fill of one line
     - They do not meet. Misses go only to the detector's windows, and the tracker and the line buffer see
       only fills
     - ``config`` phase 9 (a miss of the index line with each demand fill, learning off), phase check
   * - a credit and a request at one edge
     - The counter is raised by the credit and lowered by the request at the same edge, and keeps its value
     - ``workload`` phase 0 and ``mix_1`` phase 0 (three credits a port), and in every run the credit
       check (no request without a credit by the bench's own count) and the L2 queue check
   * - a credit and a reset edge
     - A credit at an edge at which ``rst_n`` is low is not counted. One at the first edge at which
       ``rst_n`` is high is counted
     - ``reset`` phases 1, 3 and 4, whose L2 grants from the second edge at which ``rst_n`` is high. No
       phase returns a credit at the first
   * - a reset in mid-traffic
     - As given under Reset. A request in the output register at the first low edge is taken, everything
       sampled at a low edge is ignored, and work in flight is dropped
     - ``reset`` phases 0 to 4: ``reqN_valid`` low after a reset edge, the L2 queue check, and the phase
       checks of phases 1, 3 and 4, each with inputs in the first cycle after the reset

Open points
-----------

These meeting points have no bench phase: a merge in the cycle of its entry's fill, a request for an entry
in its last cycle, an index-line request and a leaf of one line, an access at an epoch turn, a held-back
read of the descriptor that a packet rewrites, a packet and a detector write to one descriptor or context,
an arm or disarm packet against a load of its context, a control packet against a load, loads of several
cores for the detector in one cycle, a miss and a load in one cycle, and a credit at the first edge after
a reset. Their outcomes above come from the RTL.

Weaknesses of the RTL as it stands:

- Packets on every cycle hold back the tracker's descriptor reads and the detector's writes with no limit.
  Lines served meanwhile wait, the fill bound does not hold for them, and learning stops.
- A next-level request that its port takes in the cycle in which the entry's descriptor read finds the
  descriptor invalid still leaves, and its return is ignored.
- A straddle request that merges into an entry already holding a carried value clocks the entry's carry
  register and overwrites that value. This was found by reading the tracker and no bench phase shows it.
- A fill that serves an entry before its request leaves does not stop the request, so the L2 fetches the
  line again and its return is ignored. A demand fill in the cycle of the allocation is not used, and the
  entry waits for its own return.
- The rest of a ranged head group's pair waits for the walk slot and for the head queue of its second
  line's port, also when the pair turns out to give one line or none, so the line keeps its tracker entry
  meanwhile, and a port without credits holds the entries of such lines on the other port too. This
  follows from reading the extraction and no bench phase measures it.
- When the window drops every first line of a ranged head group, its next request is the second line or a
  walk line of its lowest pair, which waits for the walk slot, so the fill bound does not hold for such a
  line while another line's walk holds the slot. This follows from reading the extraction. The RTL before
  the first-line change waited for the slot in the same way, and no bench phase measures it.
- At ``LANES`` = 6 the head groups of ``fills`` phase 23 (single-valued groups cut short by a full queue)
  give their first requests at edges 22 to 32. This was seen in a bench build with ``LANES`` = 6, which
  the committed runs do not use, and it is the same with the RTL before the ranged head group change.
