Specification of bulkhead_ipf
=============================

bulkhead_ipf is the indirect-index prefetch engine that sits beside the L2 controller of one four-core
cluster. The server chip carries 32 instances, one for each cluster. The engine watches retired index loads
and L2 misses, learns or is told where indirect arrays live, runs ahead of the cores through the index
arrays, and asks the L2 for the lines that the indices point to. It is one flat level, closed on ASAP7 at
900 MHz (1.111 ns) to the long-life grade, with about 50,000 cells (estimate) and 15 SRAM macros.

What is seen at the ports, and the rules that the testbench checks, are in doc/interface.rst. This note is
the plan of the design behind those ports. We take three ideas from "Prodigy: Improving the Memory Latency
of Data-Indirect Irregular Workloads Using Hardware-Software Co-Design": the ranged indirection of its Data
Indirection Graph (Figure 5), the offset bitmap of its prefetch status handling registers (Figure 9), and
the look-ahead distance of its prefetch sequence (Figure 11).

Data flow
---------

A pattern reaches the engine in one of two ways. Software writes descriptors through configuration packets
on the fill channel, or the detector confirms a single-valued pattern from the traffic and writes a
descriptor itself. From there the flow is the same:

- A stream context is armed with a level-0 descriptor and a core. It follows the retired loads of the
  descriptor's PC hash on that core's observe port, keeps its demand element, and asks for the index lines
  from its next element up to the look-ahead distance ahead.
- Each index-line request takes an entry of the outstanding-prefetch tracker, which holds the line address,
  the descriptor, the level and a 16-bit offset bitmap, and goes out on a request port with ``reqN_data``
  high.
- The L2 returns the line on the fill channel. The tracker matches the fill address against all 16 entries
  in one cycle, and the line is captured in the line buffer.
- The extraction lanes take the words that the bitmap asks for, scale and add them to the target base, and
  check the bounds. A target is a leaf prefetch, or an index-line request of the next level, which goes
  back to the tracker. Ranged pairs feed a walk generator.
- Leaf prefetches pass the recent-prefetch filter of their port, and the request stage arbitrates between
  leaf and index-line requests, counts credits and drives the two request ports.

Bit 6 of the line address selects the port. Each port therefore carries about half of the traffic, and
each filter bank sees only the lines of its own port.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
     - memories
   * - ``ipf_observe_in``
     - input registers of the four observe ports and the miss port
     -
   * - ``ipf_fill_in``
     - fill input registers, kind decode, configuration packet decode
     -
   * - ``ipf_desc_table``
     - 64 descriptors of 256 bits, control register, access arbitration with configuration writes first
     - 1 x 64x256
   * - ``ipf_context``
     - 16 stream contexts, each bound to one core, level-0 index-line requests
     -
   * - ``ipf_detector``
     - window of the last 8 misses of each core, candidate bases for shifts 0 to 3, three-match
       confirmation, descriptor write and context arming
     - 4 x 128x64
   * - ``ipf_tracker``
     - 16 outstanding index-line requests, merge compare for new requests, fill compare for returns,
       timeout after 1024 cycles
     -
   * - ``ipf_line_buffer``
     - 128 line slots, slot reservation and allocation, queue of lines awaiting extraction
     - 8 x 128x64
   * - ``ipf_extract``
     - ``LANES`` extraction lanes, walk generator for ranged pairs
     -
   * - ``ipf_filter``
     - recent-prefetch filter, one bank for each port
     - 2 x 256x34
   * - ``ipf_request``
     - request queues, arbitration, credit counters, output registers
     -
   * - ``ipf_sram_128x64``, ``ipf_sram_64x256``, ``ipf_sram_256x34``, ``ipf_clock_gate``
     - wrappers around the ``fakeram7_*`` macros and the ICG cell
     -

Every SRAM row is guarded by a valid bit in a register, and no row is used before its valid bit is set. A
reset clears the valid bits in one cycle, and no content left in an SRAM from before the reset or from
power-up can reach an output.

Pipeline and the two fixed timings
----------------------------------

A fill that is registered at the input must produce its first dependent prefetch at the output register
within 10 cycles. We plan it in nine, as below, with one cycle spare. Edge 0 is the edge that samples the
fill.

.. list-table::
   :header-rows: 1

   * - edge
     - fill path
   * - 0
     - fill in the input registers
   * - 1
     - ``fill_addr`` compared with all 16 tracker entries, winner selected and registered. Line written to
       the line buffer and copied to the extraction register
   * - 2
     - lanes select their words from the copy. Descriptor fields taken from the winning entry
   * - 3
     - scale and add
   * - 4
     - bound check, leaf or next level
   * - 5
     - duplicates merged within the group and against the register window, carried toward the filter
   * - 6
     - filter read
   * - 7
     - filter compare, queue write
   * - 8
     - port arbitration and credit check
   * - 9
     - request output register

The bound has to hold under full load, with fills on consecutive cycles and full request queues. The first
lane group of every newly matched line (the head group) therefore takes the lanes in the cycle after the
match, ahead of the group of an older line, which loses that cycle. The head group's survivors go ahead of
queued work at the filter lookup and at port arbitration. The bound assumes a credit on the port, since
without one no request can leave.

The tracker match is the second fixed timing. It is one 42-bit equality compare for each of the 16
entries, a 16-way priority select and a register, in one cycle at SS with the aged derate. That is an XOR
and a three-level reduction for the compare, four levels for the select and an AND-OR selection of the
winner's fields, about 13 gate levels including the buffering of ``fill_addr`` to 672 compare inputs. The
fill address registers sit beside the tracker, and the tracker sits at the fill control pins, so none of
this path crosses the block.

A new index-line request is compared with the entries for a merge in the cycle in which it is offered,
and the result decides the allocation and the writes of the entry's registers. There are two such
compares. One takes the walk generator's output register, and the other takes the extraction request or,
when there is none, the context request. The extraction request's valid is registered in the tracker, so
the second compare's operand select starts from a local register, and the walk's valid only picks
between the two hit vectors. A single compare behind the full three-way select set the enables of the
allocation and carry clock gates, whose clock arrives about 160 ps ahead of the registers' clock
(runs/tracker_enables.rst).

Each tracker entry holds the descriptor fields that extraction needs, read from the table when the entry
is allocated: target base and bound, shift, element size, type, page fields and next level (109 bits). No
table read lies on the fill path, and a descriptor rewritten after allocation does not reach work in
flight, as the interface contract requires. An entry also holds a 64-bit carried value for a ranged pair
that straddles two lines.

A fill can hit several entries (the same line for other descriptors or levels). All of them are served
from one line-buffer slot, the lowest entry number first, and the head group comes from that entry.

Stream contexts
---------------

A context is armed with a level-0 descriptor and a core, and follows the loads of that core's observe port
only. Cores that run over one index array, such as the threads of a parallel loop, each get a context of
their own armed with the same descriptor, so that each keeps its own demand element and look-ahead.

The contexts work from a copy of each observe port, taken a cycle after the input registers and held while
the port is idle. The core does not change while a context runs, and it is kept as a one-hot port select,
so each context picks its port from the copy with an AND-OR select. The PC hash compare, the two 46-bit
compares against the index array's base and bound, and the decode of the element all work on that one
select. The decoded element is registered for every load of the context's PC hash, which keeps the range
compares off the enable of its clock gate, and the full match is registered beside it as ``update``. Every
use of the element waits for ``update``, so a load outside the array reloads the element registers and
changes nothing else. A load that arrives while its context is armed or disarmed is dropped. The detector reads the same one-hot select to tell whether a load
is held by a context of its own core.

Before the binding, every context compared all four ports, 128 range compares in all, and the lowest
port won. ``make synth DESIGN=ipf_context`` gave 58,897 cells (7,227 um2) for the contexts at 9fa139d,
43,531 cells (5,391 um2) at 8f4e9fd with the binding, and 41,240 cells (5,263 um2) at 7a2d107 with the
one-hot select.

Line buffer and extraction
--------------------------

The line buffer holds 128 lines in eight banks of 128x64. Bank k holds bytes 8k to 8k+7 of every line, so
a slot is one row across the eight banks. A fill is written in its match cycle to the next free slot, and
the slot is kept only if the match hits.

Every kept line belongs to served tracker entries, and an entry is freed only once its line has been
extracted, so at most 16 slots hold kept lines and a fill always finds a free slot. A slot is given back
when the last served entry that reads it has been extracted, or in the cycle after its write when the match
missed. While extraction waits on a port that has no credits, the served entries stay, and once the
tracker is full neither port fetches index lines.

Each bank has one port, and a fill's write takes all eight banks in its match cycle. The extraction
register holds two lines: the copy of the newest matched line, from which its head group is taken, and
the line that is being drained, read back from the buffer when it reaches the front of the queue. A line
that gives up its lane cycle to a head group resumes in the next cycle.

A head group needs room only in the head queues of the ports that its lanes use, and it knows those
ports when it is taken. Bit 6 of each word's target follows from the word's low seven bits and the low
seven bits of the target base, so it is found for all 16 words while the line waits in the head copy, and
again when a line arrives in the drain register. A lane is taken when the head queue of its port has room.
The first lane on each port goes to that port's head queue, and a further lane j needs j free leaf queue
entries on both ports. A lane that cannot be taken is owed. A port without credits and with a full head
queue therefore holds back only the head group's words on that port, and the others go at once.

The owed words stay a head group, with the guard and the port priority. Each tracker entry keeps a count
of its owed words and the ports that they use, and the next group of the line takes only those words. While
the line is still in the head stage, its rest is taken from there, in turns with the rest of the current
line when that line owes words too, the older first. A line that a newer head group has pushed out of the
head stage is read back from the buffer ahead of every other line once a head queue of its owed ports has
room, and then displaces a current line that owes nothing. A current line whose owed words cannot go gives
way to the other lines.

A ranged head group holds the pairs that start at the line's first ``LANES`` asked words, and a carried
pair ahead of them. It first sends their first lines. The lanes then take consecutive words from the lowest
pair whose first line has not gone (or from the carried value), each lane but the last starts a pair that
ends in the next lane, and each lane's leaf is kept only when its pair is open and its start lies within
the bounds. A next-level head group sends one first line a group, because it makes one index-line
request. The tracker entry marks each pair whose first line has gone. The rest of each marked pair (the
second line through lane 2 and the walk of the further lines) then goes as a head group of its own, lowest
pair first, once the walk slot is free and the second line's head queue has room, and a rest that waits
for its slot holds the pairs of other lines back from that slot. So an empty or falling pair, or one that
the bounds drop, delays neither the next pair's first line nor the group's first request. A next-level
head group that finds too few free tracker entries owes its word and goes as a head group once the
entries are there. The port of a value carried over from the previous line is kept in the tracker entry
with the value.

The lanes take the words that the entry's bitmap asks for, in ascending order, ``LANES`` at a time. Each
lane zero-extends a 32-bit index, shifts it by 0 to 3, adds the target base with a 49-bit sum and checks
the carry, the target bound and the page. A ranged descriptor uses adjacent words as a pair, and the walk
generator turns the pair's range into at most 16 target lines. A pair whose second word lies in the next
line is completed by requesting that line with the first value carried in its tracker entry.

A scaled index of 2^48 or more is always dropped. The carry out of the sum drops the target too, except
for a paged single-valued descriptor, whose sum is taken modulo 2^48. A learned base can lie below the
index array's offset when the physical pages are scattered, so its targets wrap, and the page bound and
floor then decide. Ranged and unpaged descriptors keep the carry rule.

Recent-prefetch filter
----------------------

The filter sees leaf prefetches only. Index-line requests merge in the tracker alone, so a line that is
needed again after its entry has been served is requested again.

The two ports send up to one request each a cycle, and each filter bank has a single port. At the goal
of 1,800 requests per kcycle, with one request in nine an index line (see below), each port carries about
0.8 leaf prefetches a cycle. Every leaf needs a lookup, which leaves about 0.2 of the bank's cycles for
inserts, so at least 75% of the inserts cannot be written. Writing every insert instead would take two
bank cycles a leaf and cap the leaves at 0.5 a port a cycle, about 1,000 requests per kcycle. The filter
therefore has two levels:

- The exact level compares each leaf with a register window of the last 16 leaf lines that left its port
  and with the lines waiting in the port's queue, after equal lines within one group have been merged. It
  works at full rate and gives the guarantee stated in the interface contract.
- The best-effort level is the SRAM history, 256 lines a port. Lookups always get the bank. Inserts wait
  in a write queue of four lines a port, which lookups search too, and take the cycles that no lookup
  needs. A full queue drops its oldest line.

A history row holds bits 47 to 15 of the line address (33 bits) and the parity of the 4096-cycle epoch in
which it was written, which makes up the 34 bits of the macro. Bits 14 to 7 select the row, and bit 6 has
already selected the bank. The row's valid bits, one for each epoch parity, live in registers. Those of
one parity are cleared when an epoch of that parity begins. An insert sets the row's bit of its own parity
and clears the other. A lookup hits only when the whole line address matches and the row is valid for its stored
parity, so a line that never left the port is never dropped, and a hit is always a line written in the
current or the last epoch.

Each port has a short queue ahead of its bank, because a group can give a port more than one leaf in a
cycle. The head group's leaves go ahead of that queue. At full load most inserts are dropped, so beyond the
register window a repeat can leave the port. The testbench prints the insert drop rate.

The history never drops the head group's first leaf on a port that passes the exact level. Without that
rule a head group whose leaves all hit the history would issue only its last leaf, after the lookups of
the others, and the fill could miss its bound of 10 cycles. The first leaf of a head group on a port goes through
the head queue and is marked as guarded. When the window drops a guarded leaf, the mark moves on to the
group's next leaf on that port:

- A head queue entry keeps the leaf queue position of its group's further leaves, which are written in
  front of the leaf queue in the same cycle.
- Each leaf queue entry carries a guard bit and a bit telling that the next entry belongs to the same
  group.
- The move is registered before it sets the guard bit, so the window compare drives one register more
  and none of the queue's guard logic. A leaf that is selected before its bit is written takes the move directly, in the port select
  or in the filter stage.
- A guard masks the history's row valid bits, which come from registers, so the late SRAM read data
  passes no extra gate.

Only leaves from the lanes are marked. The further lines of a ranged head group's walk come from the walk
generator and are not guarded, so when the lanes' leaf of such a group is dropped by the window, the
walk's next line on that port can still be dropped by the history.

The guard covers one leaf of a group on a port, the first that the window lets through. That leaf is
issued whatever the history holds, and the group's later leaves on the port are looked up in the history
as usual. Whether a first leaf is still in the window when its group arrives depends on the order in which
the earlier leaves left the port. A head group goes ahead of the queued leaves of older lines, so with
credits returned late its leaves can leave before those older leaves, which then push them out of the
window. A test that needs the window to drop a first leaf must therefore let the older lines drain first.

A leaf that the window drops has already taken its port cycle, because the drop is known only in the
cycle after the leaf took the port. When a head group's first leaves on a port are window repeats and
nothing of the group survives on the other port, each repeat delays its first surviving leaf by one
cycle. Behind two repeats that leaf reaches the output register at edge 10, the bound itself, and behind
three at edge 11, one past it. The three-repeat case is open.

Fills on consecutive cycles make this worse. A new head group goes ahead of the leaves that older head
groups left at the front of the leaf queue, so a group whose head leaf the window dropped waits behind
every later head group on its port and loses a port cycle to each of their leaves. The port select also
takes head leaves and the front of the leaf queue before a next-level head group's index-line request, so
that request waits behind the leaf head groups that follow it. The testbench measures up to 19 cycles for
the first case and 21 for the second, and both are open. A head group whose leaves on its port are all
window repeats has no surviving request, so the bound, as the interface states it, does not apply to its
fill.

Learning
--------

Learning samples the traffic and never holds a port back. A retired load of 4 or 8 bytes whose PC hash no
armed context of its own core holds is paired with the window of its core's last 8 misses. The window is
needed because an out-of-order core misses on the target before the index load retires. A pairing gives a
candidate base ``(m - (value << s))`` modulo 2^48 for each miss ``m`` and each shift ``s`` of 0 to 3, when
``value << s`` is below 2^48. The base can therefore lie below the index array's offset, and the target
rule of paged descriptors above takes care of the wrap.

The base table has one 128x64 bank for each shift. A pairing is one retired load against one miss of its
core's window, and it gives one candidate in each bank. The row is a 7-bit hash of the PC hash and the
candidate, so every candidate of a PC has a row of its own and the wrong candidates of a window do not
displace the right one, except by a hash collision. A row holds the full PC hash, the candidate base and a
2-bit count (60 bits used). In each pairing the detector reads the candidate's row in every bank, and then
writes it back:

- a row with the same PC hash and base raises its count, and the third sighting confirms the base
- any other row is replaced by the candidate with a count of one

Where several shifts confirm in one pairing, the lowest wins. The read and the write take each bank for two
cycles, so the detector handles one pairing every two cycles and a load with eight valid misses in its
window takes 16 cycles. A load that finds the detector busy is not paired, and a core's window keeps its
newest 8 misses. With the right base in every window, three loads of one PC confirm it.

A confirmed base becomes a single-valued descriptor. Physical contiguity is known only within a page, so
the index array is bounded by the page of the confirming load and the target by the page of the confirming
miss. The page size (4 KB or 2 MB) and the learned distance come from the control register. The detector
writes descriptors 60 to 63 and arms contexts 12 to 15 in turn, each with the core of the confirming load.

Reset
-----

``rst_n`` is registered once, and the registered copy (``reset``, active high) resets every unit, so the
reset net has a whole cycle to spread across the block. ``rst_n`` itself clears the input valid registers
and the request output registers, which ``reset`` also clears. Inputs are therefore ignored and
``reqN_valid`` is low from the first edge at which ``rst_n`` is low, and the one-cycle lag of the units is
not visible at the ports. Every reset is synchronous, because no scan flop has a reset pin.

Lanes and throughput
--------------------

The throughput workload (``+test=workload``) arms four contexts, one for each core, over index arrays of
2,304 32-bit elements with a shift of 2 and a look-ahead distance of 511 elements. Indices ``2j`` and
``2j+1`` point to two different words of one target line, no two pairs share a line, and each pair's line
falls on port 0 or port 1 at random, from a fixed seed. Each core loads every element in turn from element
0, 1,601 loads in all, at most one a cycle, and a load waits until an index line beyond its own has been
requested. Each port starts with 31 credits, and the L2 returns each credit 8 cycles after it takes the
request and the data of an index line 30 cycles after it. Misses of random lines arrive every third cycle,
from the cores in turn. The figure counts the requests on both ports over 1,000 cycles from 200 cycles
after the first request.

- A line holds sixteen 32-bit indices. Four lanes drain it in four cycles.
- A group of four words holds two pairs, so after the merge within the group it gives two leaf lines, one
  for each port on average.
- Each index line costs one index-line request for its eight leaf requests, so index lines are one request
  in nine (11%).
- The two ports carry at most 2,000 requests per kcycle, which is the ideal. At that rate 1,778 are leaves
  and 222 are index lines, and the lanes are busy for 889 cycles in every 1,000 (89%).
- The goal of 1,800 leaves 10% for the cycles in which both of a group's leaves fall on one port and for
  head groups that take the lanes.
- With about 35 cycles from allocation to match, 0.22 index lines a cycle keep about 8 of the 16 tracker
  entries busy (estimate).
- A group claims leaf queue entries for all its words on both ports when it is taken, and gives back the
  surplus once its lanes and then its ports are known, and the rest once its leaves are written. At one
  group a cycle the claims in flight hold about 14 entries a port, and an ordinary group's lane j needs
  j + 2 more, so each port's leaf queue has 24 entries. On eight scratch draws of the workload's ports
  (copies of the case with other seeds, not kept), 20 entries gave a mean of 1,746 requests per kcycle
  and 24 gave 1,853, the lowest 1,801. The committed draw gives 1,895.

With fewer lanes extraction sets the rate. Three lanes take six cycles a line and give at most 1,500
requests per kcycle, and two lanes give 1,125. Four lanes are therefore the fewest that meet the goal,
and five or six lanes reach only the ports' limit of 2,000. ``LANES`` accepts 2 to 6, and we plan 4.

The first synthesis runs gave 135,505 cells at ``LANES`` = 2, 142,560 at 4 and 151,114 at 6
(runs/placed_timing.rst). Two lanes come nearest the estimate of 50,000 cells, but the lane count moves the
size by only about 5% either way, and two lanes cannot reach the throughput goal, so ``LANES`` stays 4.
The size itself is an open item. Binding each context to one core removed most of the contexts' range
compares, and ``make synth`` went from 146,318 cells (flops 24,489) at 9fa139d to 129,566 cells (flops
24,723) at c9f66fb. The contexts alone still take 41,240 cells (``make synth DESIGN=ipf_context``).

Sizes and floorplan
-------------------

The SRAM sizes are those of the fakeram LEFs in the kit.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
     - use
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 361.2
     - 12
     - 4,333.8
     - base table (4), line buffer (8)
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1,556.1
     - 1
     - 1,556.1
     - descriptor table
   * - ``fakeram7_256x34``
     - 8.93 x 42.00
     - 375.1
     - 2
     - 750.1
     - filter
   * - total
     -
     -
     - 15
     - 6,640.0
     -

The cells are estimated at 7,500 um2, about 0.15 um2 for each of 50,000 cells. At the starting
utilization of 53% (cells and macros over the core), the core needs (7,500 + 6,640) / 0.53 = 26,680 um2.
A 1.6:1 rectangle of that area is 129.1 x 206.6 um. We stand it on its long side and round it to about
130 x 208 um (27,040 um2). The macros then take 25% of the core and the estimated cells 28%, which is 37%
of the area left beside the macros. Should the cells grow by a quarter through scan, repair and the clock
tree, utilization reaches 59%. The outline is recomputed from the first scan netlist and frozen at RTL
freeze.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The estimate above sized the first floorplans. The outline is now fixed from the frozen netlist, which
synthesizes to 17,904.4 um2 of cells (``floorplan.txt`` of runs 36 and 39). With the SRAMs' 6,640.0 um2 the
placed area at the start is 24,544.4 um2, so 53% starting utilization needs a core of 46,310 um2.

The die is exactly 1.6:1. Its width must be a whole number of 0.432 um steps (the site and the M5 track
period) and its height a whole number of 0.27 um rows. Both hold together only when the width is a
multiple of 25 steps (10.8 um), with the height at 64 rows (17.28 um) for each. The largest such die
within the die-area goal of 48,400 um2 has 16 of these units.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 172.800 x 276.480 um (400 steps by 1,024 rows), 47,775.7 um2, height over width 1.6000
   * - core ring
     - 1.296 um at the left and right (3 steps), 2.160 um at the bottom and top (8 rows)
   * - core
     - 170.208 x 272.160 um, 46,324.6 um2
   * - starting utilization
     - 24,544.4 / 46,324.6 = 52.98%

The SRAMs on the core's bottom edge have their M4 pins on the track grid only if that edge lies on a
whole number of 0.048 um M4 tracks as well as of rows, and 2.16 um is the first height that is both. The
sides then take what is left of the width. Run 36 had a ring of 2.16 um on every side and a die of
174.528 x 276.750 um (1.586:1), with the same core width. The outline is set in ``flow/config.mk`` and does not
follow later netlists. ``make check-floorplan`` holds the die to 1.6:1 and 48,400 um2 and reports a
starting utilization more than half a point off 53% as a failure, which is then recorded as a finding
rather than met by moving the outline. The tracker's second merge compare, added after freeze, raises the
cells to 18,108.2 um2 and the starting utilization to 53.42% on the same outline (runs/tracker_enables.rst).

Every pin sits on the left edge, in the L2 controller's bit order from the bottom, alternating between M4
and M6.

.. list-table::
   :header-rows: 1

   * - group (from the bottom)
     - pins
     - edge (um, spread evenly)
   * - fill (``fill_data`` byte lanes 0 to 63, ``fill_valid``, ``fill_kind``, ``fill_addr``)
     - 557
     - 0 to 95.2
   * - miss
     - 51
     - 95.2 to 103.9
   * - ``clk``, ``rst_n``
     - 2
     - 103.9 to 104.3
   * - observe, cores 0 to 3
     - 500
     - 104.3 to 189.8
   * - request ports 0 and 1
     - 88
     - 189.8 to 204.8
   * - credits
     - 2
     - 204.8 to 205.1
   * - scan
     - 17
     - 205.1 to 208
   * - total
     - 1,217
     -

The requirement estimated about 1,000 pins. The observe ports also carry the load's address and size,
which the contexts need to find the demand element, and that accounts for the rest. Spread over 208 um, the
pins stand 0.171 um apart, so each layer has a pin every 0.342 um, about seven M4 tracks (0.048 um pitch)
or five M6 tracks (0.064 um pitch). ``clk`` falls at 104 um, the middle of the edge, and must be an M6
pin. The pin script keeps the M6 tracks of the clock branches free of pins.

A byte lane takes 8 pins, or 1.37 um of edge, so the eight byte lanes of one bank take 10.9 um and those
of two banks 21.9 um, close to the macro's height of 21.6 um. Row r of the line buffer therefore holds
banks 2r and 2r+1, level with their own fill pins, and the fill data runs straight across.

.. list-table::
   :header-rows: 1

   * - region (from the bottom)
     - contents
   * - 0 to about 95 um
     - fill input registers at the edge. Line buffer in two columns of four, the left column mirrored, so
       that the pins of both columns face a common channel that holds the write data and the extraction
       register. Extraction lanes to the right
   * - about 90 to 110 um
     - tracker at the fill control pins, miss intake, clock entry
   * - right edge, middle
     - descriptor table beside the lanes, filter banks above it
   * - 110 to 190 um
     - stream contexts beside the observe pins, detector and the base table banks (2 x 2) toward the right
   * - top
     - request queues and output registers at the request pins, scan pins

Two columns of 16.72 um with a channel of about 20 um take about 54 um of the width, which leaves about
70 um for the lanes. A script finds the SRAMs by name and places them on the track grid, flush with a core
edge or at least 14 um from one, with halos, and with soft blockages over the channels between them.
Fakeram blocks M1 to M4, so M5 to M7 cross it. Its signal pins all lie on its left edge on M4 and need
about 50 ps of hold at every corner, so room is left beside them for hold buffers.

Port timing
-----------

Input and output delays count from the mean clock arrival at the port registers, which sign-off holds
within 5% of the period (56 ps) of that mean. The minimum delays are 0, the driver is
``BUFx4_ASAP7_75t_R`` and the load is 5 fF. The table gives what is left of the 1.111 ns period after the
outside delay and the 30 ps setup uncertainty, then after the worst port-register skew, and last as
SS library delay once the aged late derate of 1.1025 is divided out.

.. list-table::
   :header-rows: 1

   * - path
     - outside (ps)
     - left (ps)
     - after skew (ps)
     - SS library delay (ps)
   * - observe inputs
     - 610
     - 471
     - 415
     - 376
   * - miss inputs
     - 445
     - 636
     - 580
     - 526
   * - fill inputs, credits, ``rst_n``
     - 500
     - 581
     - 525
     - 476
   * - request outputs
     - 555
     - 526
     - 470
     - 426
   * - register to register
     -
     - 1,081
     -
     - 980

Every input and output is registered at the edge, so a port path is a buffer, the wire to the pin and the
register's own setup or clock-to-output. In shift the scan clock has a 10 ns period and every port has
3 ns outside.

Inside, a register-to-register path has about 980 ps of SS library delay. The SRAMs have only a typical
view, derated 1.155 late at the slow role, so their 218 ps clock-to-output counts as 252 ps and a path
from an SRAM output has about 752 ps left (estimate). The clock tree's late and early derates (1.1025 and
0.95) cost about 15% of the insertion delay below the point that launch and capture share, so we keep that
part short.

Clocking
--------

There is one clock port. ``clk`` is the 900 MHz cluster clock in the ``func`` mode, and in the ``shift``
mode the ATE drives the same port at 100 MHz (``scan_clk``, 10 ns), so there is no clock mux and no
asynchronous domain.

- The clock enters on M6 at the middle of the left edge.
- We build the trunk ourselves as a fishbone: an M6 run from the pin to an M7 spine at mid-width, and M6
  ribs to both sides with taps on them. The left arms of all ribs have the same length, so the port
  registers along the edge sit on branches balanced to each other.
- CTS builds only the leaf level under each tap.
- Everything above the leaf buffers is routed on M6 and M7 only, apart from the via stacks to pins. Our
  own script reports the clock wire by layer, and the report is a hand-off view.
- The SRAM clock pins are taken off before CTS and hung on the register tree after it, so the macros are
  clocked with their registers.
- Every register group with a common enable is gated by an ICG (``ipf_clock_gate``), and the SRAM clocks
  are gated by their enables. SE is tied to ``scan_en``, so every gated clock runs in shift.

Because the trunk and the pin escape share M6, the tracks of the entry run and of every rib that reaches
the edge are left free of M6 pins.

Insertion delay and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock is budgeted at SS with the aged late derate, where it costs most. Launch and capture see the
part of the tree below their common point at 1.1025 and 0.95, so every 100 ps there costs about 15 ps of
setup and as much of hold. The budget follows from the depth of the tree, with delays as the tree stage
estimates them on run 39's placement (runs/clock_budget.rst).

- The trunk has five buffers from the pin to a tap (entry, spine, spine half, branch, tap), each driving
  50 to 90 um of M6 or M7. Their outputs are reached at 33, 80, 127, 169 to 177 and 200 to 217 ps.
- About 7,450 sinks share the 45 taps: 4,522 free flops, 2,925 gates and gate copies, and 5 SRAMs. With
  leaves of 12 sinks, the 170 sinks of a tap need two levels of buffers, and CTS adds a root buffer for
  the flops' side of a tap that also has gates. Each level takes 35 to 37 ps.
- A gated flop has its gate in place of the last buffer (22 to 47 ps with 12 flops).

So a flop is clocked at about 210 + 3 x 37 = 320 ps. The budgets are:

.. list-table::
   :header-rows: 1

   * - figure at SS, aged
     - budget
     - reason
   * - mean register insertion delay
     - 320 ps
     - trunk and three levels below a tap
   * - spread of register arrivals (latest less earliest)
     - 75 ps
     - two buffer levels, one each side of the mean
   * - clock pin of a gate before the mean of its own flops
     - 50 ps
     - one cell, the gate with 12 flops and 20 um of wire
   * - clock pin transition, every corner
     - 60 ps
     - the SDC's limit on clock nets

The port registers are held separately to 5% of the period around their mean (see Port timing).
``make clock-budget`` checks these figures on a tree or global-route database and also reports the
number of hold cells. The depth above assumes that each gate sits one cell above its flops, as the gate
copies of the trials in runs/clock_budget.rst do. The committed tree does not yet meet the budget: on
run 39's tree the registers are clocked at 478.2 ps on average, spread over 91.3 ps, and a gate's clock
pin is reached up to 196.0 ps before the mean of its flops. The copies met every figure but the mean
(350.9 ps), and cost 45 ps of setup at global route, so they are not in the flow.

Long-life set-up and corners
----------------------------

The long-life grade is for a part that runs ten years continuously at up to 100 C. The SDC reads
``SIGNOFF_ROLE`` and applies it to the installed kit, and it only tightens the kit.

.. list-table::
   :header-rows: 1

   * - item
     - setting
   * - late cell derate at the slow role, clock and data
     - 1.05 end of life x 1.05 OCV = 1.1025
   * - late cell derate at the typical and fast roles
     - 1.05
   * - early cell derate
     - 0.95
   * - net derate, every corner
     - 5% each way
   * - SRAM cells (typical view only)
     - 10% each way, 1.155 late at the slow role
   * - maximum transition
     - 100 ps on data nets, 60 ps on clock nets
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - routing
     - signals on M1 to M7, power on M8 and M9, clock above the leaf on M6 and M7 only

.. list-table::
   :header-rows: 1

   * - corner
     - supply, temperature
     - role
     - checked
   * - SS
     - 0.63 V, 100 C, aged
     - slow
     - setup, hold
   * - TT
     - 0.70 V, 25 C
     - typical
     - power, IR drop
   * - FF
     - 0.77 V, 0 C, fresh
     - fast
     - hold

Logic, flops, ties and every clock buffer and clock gate are LVT, and fill takes its neighbours' flavour.
SLVT serves for timing repair, and must stay at or below 32% of the cells, as counted by our own script. If
the count is high after routing, a swap back to LVT or RVT on paths with slack follows. Hold is repaired
with chains of RVT ``BUFx2`` buffers, whose output stays within the 100 ps limit into an SRAM pin.

The first plan had RVT first. On the frozen RTL that missed setup by 315 ps after placement and put the
registers' clock at about 580 ps at the aged slow corner, where the 15% spread between late and early
derates made hold fail by up to 134 ps. LVT first gave -231 ps after placement and about 415 ps of clock
latency (run 11, ``runs/lvt_and_hold.rst``).

Power
-----

M1 and M2 carry the rails. M5 straps pick up the rails and the SRAMs' M4 supply stripes, and the mesh runs
on M8 (horizontal) and M9 (vertical). The supply pins are the M9 straps.

Static IR drop at the workload's power must stay within 2% on each rail, which is 14 mV at the typical
0.7 V. The SRAM share is an estimate:

- The requirement's figures are 1.5 mW for a 128x64, 2.5 mW for the 64x256 and 1.0 mW for a 256x34 at full
  activity, 22.5 mW for the 15 macros.
- Sign-off adds these to the macros' own Liberty power, which charges 1.345 pJ on each clock edge, or
  2.42 mW a macro clocked every cycle at 900 MHz (36.3 mW for 15).
- The sum, about 59 mW, counts SRAM power twice. We keep it as a pessimistic basis, never below the
  requirement's. Since every SRAM clock is gated by its enable, the Liberty share follows the workload's
  activity, and the IR record states both parts.

The power of the logic comes from the workload run on the routed netlist and is recorded with that run.

Scan
----

The block has full scan in eight chains of equal length on the one clock port. ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]`` stand in the RTL, with ``scan_out`` tied low, and are listed as
inserted in the sign-off configuration. An OpenDB script swaps every flop for SDFH after the floorplan,
and stitches the chains by location after global placement. Once the clock tree is built, each chain keeps
its flops but is reordered by leaf clock net, so that most shift paths join two flops of one leaf, which
seldom need hold buffers. In the functional mode ``scan_out`` carries an output delay like any other
output, so the last QN of a chain is a timed path to its pin. Every scan pin sits at the top of the pin
edge, and each chain therefore ends on a flop taken from beside its own ``scan_out`` pin, which the
reorder keeps last. The long link up the edge to that flop is then on the shift path. SDFH has only QN, so
the chains invert. A chain holds an eighth of the flops, and its length is recorded with the first scan
netlist. Our own shift simulation flushes every chain.

Verification
------------

The Python reference model (``model/ipf_model.py``) is written from this note and the interface contract
before the RTL. The testbench (``bulkhead_ipf_tb``) is written from the same documents by an author other
than the RTL's. It runs in Verilator and checks every request against the model, exactly where the
interface contract fixes the outcome and as a set where it leaves the order free. The twelve runs together
take under 40 s (about 6 s on the RTL).

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``+test=workload``
     - the throughput workload above. Prints ``FIGURE requests_per_kcycle`` over both ports in the steady
       window and the filter's insert drop rate, and gives the activity for power
   * - ``+test=single``
     - single-valued descriptors with 32- and 64-bit indices and shifts 0 to 3, look-ahead distance and
       context restart, tracker merge, two descriptors over one index array, four cores that share
       one index array, each with a context of its own, and the fields of a load that did not retire,
       driven on an observe port with its valid bit low
   * - ``+test=chain``
     - chains of two and three levels, consecutive rows that share a level-1 line, tracker timeout and a
       late fill
   * - ``+test=ranged``
     - ranged pairs, walks up to the 16-line limit, empty pairs, a pair that straddles two lines at a
       streamed and at a chained ranged level, and two walks of a chained ranged level that overlap by
       nine lines while the fills are held, where each shared line must be requested exactly once, and a
       walk of one line filled while the other port's L2 is stalled and its head queue full, as in
       ``+test=fills``, and a head group led by an empty pair while another line's 16-line walks hold the
       walk slot
   * - ``+test=bounds``
     - an index beyond the target bound, a -1 sentinel, a carry past bit 47, a learned target in another
       page, the index array bound, a paged descriptor whose base lies below its array's offset (the sum
       wraps into the page) beside its unpaged twin, and a scaled index of 2^48 or more
   * - ``+test=learn``
     - a miss that precedes the index load's retirement by more than 20 cycles, a burst of misses longer
       than the window, loads dropped while the detector is busy, learned descriptors and contexts in turn,
       a learned base below the array's offset, and a software chain in descriptors 0 and 1 that keeps its
       prefetches after the detector has wrapped around its own slots
   * - ``+test=reset``
     - reset in mid-traffic with credits outstanding, with and without a reset of the L2 model, a
       fill, a miss, an observe and a configuration packet in the first cycle after reset, and resets of
       one low edge 3, 8 and 20 edges after a context's first load, after which no request may leave. The L2 model's
       queue holds eight requests a port and fails the run if it overflows, and after a reset of the block
       alone it grants only its free room
   * - ``+test=fills``
     - back-to-back fills at full port load, one fill serving several entries, unmatched fills, one port
       without credits while the other keeps fetching index lines, and head groups on each port whose
       first two leaves the window drops, held to the fill bound. Timed and printed against the bound
       without failing the run, on each port: head groups behind three such leaves (edge 11), and fills
       on consecutive cycles whose head groups share the port. These are a group led by one repeat and
       passed by one or two groups of four fresh leaves (13 and 17), three groups of three repeats and a
       fresh leaf (19, 15 and 11), and a next-level head group after one leaf head group (11) and ahead
       of three (21). The last sets the run's ``FIGURE fill_to_prefetch_cycles``. Ten fills on consecutive
       cycles whose head groups meet a full leaf queue on one port are held to the bound, and a leaf of
       theirs that has left the window but is in the history must be issued. A head group of one leaf,
       filled while the other port's L2 is stalled with two requests and its head queue full, is held to the
       bound, with its leaf in the history or not and on either port, and a leaf in the history must be
       issued
   * - ``+test=filter``
     - a repeat-heavy leaf stream that holds the exact window guarantee, the merge within a group, the
       SRAM history across epochs, the insert drop rate, and head groups whose first three leaves are in
       the history but out of the window, one fill alone and four on consecutive cycles, each held to the
       fill bound, and head groups whose first leaf the window drops, piled up in the head queue, also
       between groups with a single leaf on the port
   * - ``+test=config``
     - every packet operation, packets on consecutive cycles, an unknown operation, arming from an invalid
       descriptor, a descriptor rewritten while in use, the control register, a demand fill of an index
       line on every cycle around its entry's allocation, fills at the last and the first late edge of
       an entry's timeout, a next level whose descriptor was invalidated, which must not be fetched, and a
       fill after its entry's timeout while packets hold the descriptor table, which must be ignored
   * - ``+test=mix +seed=1``
     - random descriptors and chains with few credits and L2 returns out of order
   * - ``+test=edges``
     - index arrays that cross 16 KB boundaries in all 16 contexts, loads just outside a context's bounds
       that differ only in high address bits, learned patterns with 4 KB pages above 256 MB, a leaf queue
       held full by late credits, history rows reused across two epochs, and loads of a context's PC hash
       outside its range in the cycles just before, between and after its hits

Every run that drives fills prints ``FIGURE fill_to_prefetch_cycles`` with the largest latency that it saw.
The goals are at least 1,800 requests per kcycle in the workload and at most 10 cycles in every run.
A bounded fill that misses the bound fails its run, except for the fills of ``+test=fills`` that are
printed against it (the head groups that meet a full leaf queue are bounded). Those are judged by the goal alone, because the mutant and gate-level checks need every
run to pass. Their figure of 21 fails the goal, and the miss is listed in ``signoff/pending``.

Mutants and coverage run in CI. Gate-level simulation repeats
every run on the synthesized and on the final netlist, from random starts and from all ones, which shows
that no SRAM content from before reset reaches an output. Our own scripts add the scan shift simulation
and a short four-state simulation in Icarus in which no control output is unknown after reset. Its
traffic after reset (packets, loads, misses, fills and credits) carries known payloads where a valid bit
is high and unknown ones elsewhere, and at least 8 index-line and 32 leaf requests must leave. It simulates the RTL as Yosys writes it, whose parallel-case
multiplexers return their default value rather than an unknown when the select is unknown, so it can miss
an unknown that a gate-level netlist would carry.

Estimates and measured figures
------------------------------

The cell area (7,500 um2) and count (50,000) above, the outline that follows from them, the SRAM timing
and power, and the tracker occupancy are the plan's estimates. The first full synthesis
(runs/first_synthesis.rst) gave 112,803 cells and 16,195 um2 of cell area, about twice the estimate, and
the floorplan was sized from it at 53% (164.16 x 262.71 um). Measured timing and the bench figures are in
the run table (runs/runs.rst) and the README, each with the run that made it. Power and IR drop are not
measured yet.
