Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below was shown
with a concrete failing case worked through the plan, and each fix is now part of doc/specification.rst.
A later change to the architecture is reviewed the same way and gets a row here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two index lines answered on consecutive cycles put the second line's first lane group behind the
       first line's four lane cycles. Its first request reaches the output register at edge 12, and
       standing port queues delay it further, so the 10-cycle fill-to-prefetch bound fails under load.
     - serious
     - The head group of every new line takes the lanes in the cycle after its match, and its survivors
       go ahead of queued requests at the filter and at port arbitration. The bound is stated for a port
       that has a credit, and a head group waits only for the queues of the ports that its elements use.
     - ``+test=fills`` (back-to-back fills at full port load, and phases 27, 29 and 31 with the other
       port's L2 stalled), ``+test=ranged`` phases 7, 9 and 11 (the same for a ranged walk),
       ``FIGURE fill_to_prefetch_cycles`` in every run that drives fills, placed and routed timing of the
       head path in the flow run records under runs/
   * - R2
     - A single-port filter bank cannot both look up and record every leaf at full rate. At 1,800 requests
       per kcycle a bank needs about 0.8 reads and 0.8 writes a cycle, so at least three inserts in four
       are lost, or, with every insert written, the request rate falls to about 1,000 per kcycle.
     - serious
     - Two filter levels. A register window of the last 16 leaf lines of each port removes repeats exactly
       at full rate. The SRAM history is best effort, with lookups first and inserts through a searched
       write queue that drops its oldest entry.
     - ``+test=filter`` holds the window guarantee in a repeat-heavy stream and prints the insert drop
       rate. ``+test=workload`` meets its throughput goal
   * - R3
     - A ranged pair whose first index is word 15 of a line and whose second is word 0 of the next line is
       never formed. One row in 16 gets no walk, and a chained ranged level never asks for the second line.
     - serious
     - The next line is requested as well, with the first value carried in its tracker entry, and the
       walk starts when that line returns.
     - ``+test=ranged``, with the straddling pair at a streamed and at a chained ranged level
   * - R4
     - A learned base holds only inside one physical page of the target array. With 4 KB frames scattered,
       nearly every prefetch goes to a wrong line and no bound stops it. A -1 sentinel at shift 3 and a sum
       that carries past bit 47 escape as well.
     - serious
     - Every descriptor carries a target bound. A learned descriptor is bounded to the page of the
       confirming load and the page of the confirming miss, with a page-size register (4 KB or 2 MB). A
       sum that carries past bit 47 is dropped.
     - ``+test=bounds``, with an index past the target bound, a -1 sentinel, a carry past bit 47 and a
       learned target in another page, none of which may give a request
   * - R5
     - Pairing each miss with the core's last retired index value never confirms a pattern on an
       out-of-order core, because the target miss comes before the index load retires.
     - serious
     - Each retired index value is paired with a window of its core's last 8 misses.
     - ``+test=learn``, with the miss more than 20 cycles ahead of the load's retirement and the pattern
       confirmed after three pairings
   * - R6
     - A reset of the block alone in mid-traffic corrupts the credit count. A counter reset to full overruns
       the L2, and one reset to zero with nothing outstanding stalls the port for good. A request left in
       the output register is still presented during reset.
     - serious
     - Credit counters reset to zero, and the L2 grants initial credits once it sees ``rst_n`` high and
       keeps returning credits for the requests that it still holds. ``reqN_valid`` is low in reset, and
       configuration packets are ignored then.
     - ``+test=reset``, in mid-traffic with credits outstanding, with and without a reset of the L2 model,
       and with a fill, a miss, an observe and a configuration packet in the first cycle after reset
   * - R7
     - Index-line requests of the next level passed the recent-prefetch filter. In a CSR walk the next row
       needs a level-1 line fetched about 60 cycles earlier, the filter drops it, and its remaining words
       are never extracted.
     - serious
     - Index-line requests bypass the filter and merge only in the tracker, so a line needed again is
       requested again.
     - ``+test=chain``, with consecutive rows that share a level-1 line and every expected leaf request
       present
   * - R8
     - A fill served only the winning tracker entry. With two descriptors over one index array
       (``A[idx[i]]`` and ``B[idx[i]]``) the entries either merged, losing B, or one of them waited out its
       timeout.
     - serious
     - Entries merge only on the same line, descriptor and level. A fill serves every entry that it hits
       from one line-buffer slot, the winner first.
     - ``+test=single``, with two descriptors on one index array and both target streams present
   * - R9
     - The base table's read and update in single-port banks allow one pairing every two cycles, and a
       burst of misses overflows the detector's queue.
     - minor
     - The rate and the drop policy are stated. Learning samples the traffic and never holds a port back.
     - ``+test=learn``, with a burst of misses longer than the window, confirmation still reached and no
       port held
   * - R10
     - The IR basis counts SRAM power twice. The fakeram Liberty charges every clock edge (about 2.4 mW a
       macro at 900 MHz), and sign-off adds the requirement's estimates, about 59 mW against the
       requirement's 22.5 mW.
     - minor
     - Kept as a pessimistic basis, never below the requirement's. Each SRAM clock is gated by its enable,
       so the Liberty share follows activity, and the IR record gives both parts.
     - sign-off ``ir`` and ``power`` on the routed block, with the split in the run record. Run 17:
       81.8 mW in all, of which 26.5 mW is the SRAMs' own Liberty power, 22.5 mW the estimates and
       32.8 mW the cells; drop 1.49% on VDD and 2.34% on VSS (``runs/full_signoff_run.rst``). The VSS
       figure came from one rail left without vias at the SRAM grid's halo, fixed in the flow since
       (run 21, ``runs/power_grid_halo.rst``). Run 25's sign-off reads 1.49% on VDD and 1.55% on VSS with it
       (``runs/second_signoff_run.rst``)

Second review
-------------

A second reading of the plan and the requirements gave five more cases. Each was turned into a directed
test and run on the design as it stood before any fix (commit 9fa139d with the bench of c0216d8), and
again after the fixes (the merge at de69c96).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Port 0's L2 queue holds eight requests, five of them when the block alone is reset. The block's
       counter restarts at zero, and an L2 that grants its eight initial credits and then one for each
       held request puts 13 credits in circulation for eight entries.
     - serious
     - The contract now has the L2 grant one credit for each entry free when it sees ``rst_n`` high, and
       one as each held request drains. The block itself needed no change.
     - ``+test=reset``: the L2 model has an eight-entry queue a port, fails the run on an overflow, and holds
       7 and 6 requests across the reset. Passed before and after. The old grant rule
       (``+l2_full_grant``, run by hand, not among the twelve runs) overflows with 9 requests held
   * - S2
     - A head group gives four port-0 leaves A, B, C and D. A, B and C are in the SRAM history but out of
       the register window, so three lookups drop them one after the other and D, the first prefetch,
       reaches the output register at edge 12 against the bound of 10.
     - serious
     - The head group's first leaf on each port that passes the exact part is never dropped by the
       history. If the window drops it, the guard moves to the group's next leaf on that port.
     - ``+test=filter``, five such head groups, one fill alone and four back to back, each held to the
       bound. Failed before the fix (edges 11, 15 and 23), passes after it
   * - S3
     - A learned base lies below its array's offset (miss 0x40000040, index 0x10000000, shift 3), so the
       candidate is negative. The old detector formed no candidate, and the old carry rule would have
       dropped every target of such a descriptor.
     - serious
     - Candidates and the targets of paged single-valued descriptors are taken modulo 2^48, and the page
       bound decides. A scaled index of 2^48 or more is still dropped. Unpaged and ranged descriptors keep
       the carry rule.
     - ``+test=bounds`` (a paged descriptor that wraps beside its unpaged twin, and the 2^48 drop) and
       ``+test=learn`` (the learned case above). Failed before, pass after
   * - S4
     - Four cores run one parallel loop over a shared array. A context that follows every observe port
       sees four demand positions at once, so it follows one core, or its look-ahead restarts at each
       observation.
     - serious
     - The arm packet names a core, and a context follows only that core's observe port. Cores that share
       an array each get a context. The detector arms its context with the confirming load's core. The
       change also removed 96 of the contexts' 128 range compares.
     - ``+test=single`` and ``+test=config``, four contexts on one descriptor, one for each core. Failed
       before (cores 1 to 3 got nothing), pass after
   * - S5
     - Software and the detector share descriptor slots with no ownership rule, so the detector could
       overwrite a software chain, or run out of free slots.
     - none (already handled)
     - The plan's detector writes only descriptors 60 to 63 and arms only contexts 12 to 15, in turn, and
       software that uses learning keeps to the others. The contract now states that the detector writes
       nothing else.
     - ``+test=learn``: a software chain in descriptors 0 and 1 keeps its prefetches after the detector
       has wrapped around its slots. Passed before and after. Two mutated copies of the RTL (learned
       descriptors written to slots 0 to 3, learned contexts armed in 0 to 3) fail it; they were run by
       hand and not kept

Found while fixing S2, and still open: a leaf that the window drops has already taken its port's cycle,
because the drop is known only in the cycle after the leaf took the port. A head group whose first two
leaves on a port are window repeats, with nothing surviving on the other port, was put at edge 11 from
the RTL. ``+test=fills`` times this case behind two and behind three repeats, one fill alone for each port:

- Behind two repeats both fills give their first request at edge 10. They are held to the bound and pass
  with no cycle spare.
- Behind three repeats both give edge 11, one past the bound. The testbench prints them against the bound
  without failing the run, because the mutant and gate-level checks need every run to pass. The run's
  ``FIGURE fill_to_prefetch_cycles`` is 11, so sign-off's goal ``bench_max_fill_to_prefetch_cycles`` fails
  on it, and the miss is listed in ``signoff/pending`` under that goal.

Copies of the case with zero and one repeat, run by hand and not kept, gave edges 8 and 9, so each repeat
costs one cycle. A ranged head group's further walk lines carry no guard from the history either.

Fills on consecutive cycles, added to ``+test=fills`` later and printed against the bound in the same way,
miss it further. A head group led by a repeat is passed by the head groups of later fills on its port and
by their further leaves (up to edge 19), and a next-level head group's index-line request waits behind the
leaf head groups that follow it (edge 21). The run's figure is now 21.

Fill bound change
-----------------

A change to the filter was proposed to close the fill-to-prefetch bound and was reviewed before any RTL
was written, by reading the proposal against the requirements, the specification and the RTL, and by
probe cases on the unchanged RTL. The probes were run by hand and are not kept. The change was not made.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Back-to-back fills on one port, which no bench run drove. A repeat followed by a fresh group gives
       its first request at edge 13, and with a second fresh group 17. Three groups of three repeats and
       a fresh lane in a row give 19, 15 and 11, because new head leaves go ahead of an older group whose
       head was dropped late.
     - serious
     - Proposed: lanes 0 to 2 of every head group compared with their port's window, the leaf in the
       filter stage and the group ahead, one stage before the request stage, with 172 copy registers.
       Not taken, because it needs about 1,110 um2 where the fixed outline leaves about 230 um2 before the
       starting utilization moves half a point, and the die cannot grow within the die-area goal.
     - open. ``+test=fills`` phases 8 to 12 and 16 to 20, printed against the bound and counted into
       ``FIGURE fill_to_prefetch_cycles`` (``signoff/pending``)
   * - F2
     - A next-level head group behind newer leaf head groups on its port. The port select ranks ready
       heads, then head fronts, then index heads, so a next-level group after one leaf group gives edge
       11, and after three leaf groups edge 21. Alone it gives 9, and with its index line on the other
       port 9. The proposed change leaves this logic as it is.
     - serious
     - None yet. The port's head order has to let an older head group of any kind go first.
     - open. ``+test=fills`` phases 13, 14, 21 and 22, as F1
   * - F3
     - A head group in which every lane on a port is a window repeat has no surviving leaf, so no
       request can be traced back to its fill. The interface does not bound that case.
     - minor
     - None yet. The interface should state that such a fill gives no request.
     - not shown by a bench run

Port select change
------------------

A third structure was proposed for the fill bound: each request port serves its head groups by age, a
dropped repeat's next leaf is promoted to the port in the verdict cycle, newer head-group fronts are
written at the queue's tail while a guarded leaf is pending, and an index-line request is ranked by an
age count against the leaf heads. It adds 12 flops to the request stage. It was reviewed before any RTL
was written by reading the proposal against the requirements, the interface, the specification and the
request, filter and tracker RTL, and by running a copy written from the proposal in the bench with extra
fill sequences, at two and three credits, and with module synthesis and timing. The copy is not kept.
The change was not made.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F4
     - Three head groups in a row, each led by three window repeats on one port. A port has one select
       and one window check a cycle, a port's window holds only its own lines, and the queue is read in
       lane order from its front two entries, so a group with k leading repeats needs k + 1 selects. The
       three groups need 12 selects from the first group's cycle 6, so the last gives its first request at
       edge 17 under any select order. Only repeats found before the port, or a second window check on
       each port, remove those cycles. With one credit every select costs two cycles.
     - serious
     - None within the fixed outline: the two structures that find repeats earlier cost placed timing
       (run 38) or about 1,110 um2 (F1), and a second window check a port is larger still. The bound stays
       open at 21 cycles, with 17 as the floor of any port select order.
     - ``+test=fills`` phases 12 and 20
   * - F5
     - Under the proposed order a newer fill led by a repeat has its further leaves written at the tail,
       so its first survivor waits behind the whole leaf queue: ffff then rf gives 12 (now 9), ffff,
       ffff, rf 15 (now 9), rf behind two 16-leaf lines 18 (now 9), and ffff, ffff, rf at three credits
       24 (now 10). A repeat-led group followed by a next-level group (rrf, N) gives 11 (now 10).
     - serious
     - Not taken. The proposal only moves the miss from the older fill to the newer one.
     - reading and the copy's runs only
   * - F6
     - The continuation compare steers the request stage's select mux: in the copy, ``leaf_valid`` to
       ``lookup_line`` grows by 57.5 ps and any path to the first stage's gate enable by 91.9 ps at SS
       with ideal clocks and no wires, against an allowance of 10 ps. ``lookup_line`` feeds the filter's
       window compares and the history SRAM's address.
     - serious
     - Not taken.
     - module synthesis of the copy only

Element gate enable change
--------------------------

Run 42's worst setup paths end on the stream contexts' element gate enables, whose clock pins are reached
about 200 ps before the copy registers that launch into them. The enable is the full hit: the context is
armed, a load is valid, its PC hash matches, and two 46-bit range compares of the observe copy's address
pass. A change was proposed that opens the element gate on the candidate term (armed, load valid, PC hash
match) and leaves the range compares on ``update`` alone, because every reader of the element registers
is qualified by ``update``, which needs a hit in the cycle before. It was reviewed before any RTL change on
main, by reading the context RTL and the specification, by running the bench and the four-state reset
check on a copy with the change, and by a k-induction equivalence proof (SymbiYosys) of the context module
with and without it, over every port and every register but the element registers. The copies and the
proof are scratch and are not kept. The verdict was to go with the changes in the table. The change is
made in commit ``80949d1``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - No bench run puts a load of the context's PC hash out of range within a cycle of a hit, so a copy
       that reads the element registers a cycle late passes all twelve runs with the change.
     - minor
     - A phase with out-of-range loads of the same PC just before, just after and between hits, landed
       with the change. It fails on the late-read copy and passes on today's RTL and on the change.
     - ``+test=edges`` phase 7, which fails on a scratch copy with the change and a late read of the
       element registers, and passes on the RTL with the change
   * - E2
     - The gain on ``update`` D is estimated. Module synthesis gives 85.8 ps, so with run 42's drift of
       27 ps from the tree to global route context 4 would keep about +28 ps. That path is mostly wire
       repeaters (12 cells, about 370 of 971 ps), which the change does not touch.
     - minor
     - Take the change through placement and the tree in a build of its own and record the enable and
       ``update`` D slacks of contexts 1, 2 and 4. If ``update`` D still misses, register the range result
       beside the compare (16 flops, about 6 um2).
     - run 44's placement and tree (runs/seventh_flow_run.rst)
   * - E3
     - The equivalence proof runs on hand-edited copies with the clock gates written as enables.
     - minor
     - Keep it only as a scratch proof in the record, or generate the copies from ``rtl/`` by a committed
       script with a target that fails on a broken copy.
     - not done: the proof stays scratch, and the change is judged by the bench and sign-off's ``equiv``
       and ``gatesim``
   * - E4
     - The specification's sentence that the match and the decoded element are registered together becomes
       false, and the change comes after RTL freeze.
     - minor
     - Specification, README list of changes after freeze and the run table follow the change.
     - the specification's context section, the README and run 44's row
   * - E5
     - An out-of-range load of the context's PC hash now clocks the gate and 62 flops. The workload has
       none, and the twelve bench runs have 84, so the power figures do not show the cost.
     - note
     - None.
     - not measured

Vt plan change
--------------

The Vt plan changed from RVT first to LVT first, with hold repaired by chains of a delay cell (run 11,
``runs/lvt_and_hold.rst``). The change was reviewed against the requirements and the plan in the same way,
with run 11's tree-stage reports and the kit's Liberty tables as evidence.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A hold cell at an SRAM input breaks the 100 ps data transition limit at SS with no wire at all. Every
       SRAM input pin is 5 fF, and ``HB4xp67`` reaches 100 ps at 3.9 fF (121.6 ps at 5 fF). Run 11 has
       2,507 transition violations after repair, 1,033 of them on hold cells (up to 163.3 ps) and 1,016 on
       SRAM inputs.
     - serious
     - The hold cell is ``BUFx2`` (RVT), which reaches 100 ps only at 13.4 fF.
     - run 13's tree stage: 502 transition violations against 2,507 (``runs/lvt_and_hold.rst``); run 15's:
       207 (``runs/first_routed_run.rst``); sign-off ``electrical`` on run 17's routed block: 8,069 pins
       over at SS, none of them an SRAM input and half within 6.5 ps of the limit, the worst (900 ps) on
       nets that cross the line buffer's SRAM columns (``runs/full_signoff_run.rst``)
   * - V2
     - ``HB4xp67`` falls much slower than it rises at SS (102.1 against 78.3 ps at 0.72 fF), so a chain costs
       112 to 123 ps of aged setup a cell, while the chain sizing allowed 82.7 ps. An endpoint given three
       cells can end about 90 ps short of setup.
     - serious
     - As V1. The chain sizing takes 36 ps (slow) and 15 ps (fast) a ``BUFx2``, rounded against the repair
       (more setup cost, less hold gain).
     - run 13's tree stage: setup -285.1 ps after hold repair, against -285.5 ps with the old chains
   * - V3
     - ``HB4xp67`` costs about 2.9 ps of aged setup for each ps of fast hold it fixes, against 2.2 for
       ``BUFx2``. Run 11 left 377 endpoints capped by setup and hold at -13.4 ps (fast) and -4.1 ps (slow).
     - serious
     - As V1.
     - run 13's tree stage: 114 capped endpoints against 377, hold -13.4 ps fast on 6 endpoints; run 15's
       (fast corner under its own derates): 58 capped, hold -4.6 ps fast on 1 endpoint; run 17's tree:
       56 to 59 capped, the same hold figures, and -133.2 ps at FF on 751 endpoints once routed and
       extracted
   * - V4
     - LVT flops have less clock-to-Q (32.6 against 41.1 ps at FF) and more hold time (5.6 against 1.3 ps),
       so a direct scan hop keeps 16.3 ps before skew against 23.2 ps in RVT, and more short paths need a
       hold cell. No case was found that repair cannot mend.
     - minor
     - None. The count of hold endpoints is recorded with each run.
     - the hold repair report of each run (run 15: 19,658 endpoints in the first round, 32,267 cells;
       run 17: 19,634 endpoints, 31,829 cells)

Leakage was checked and found harmless: LVT leaks about 9.6 times RVT at TT, which adds about 0.24 mW to
the block, about 1% of the SRAM estimates alone, so static drop grows by at most about 0.15 mV against the
14 mV limit. The SLVT share (4.0%), the port registers' spread (-13.1 to +14.8 ps) and the derates were
also checked and gave no case. Not checked at the time: the absolute IR figure, hold in the shift mode,
and routed parasitics. Run 17 has since measured all three on its routed block (runs/full_signoff_run.rst).
