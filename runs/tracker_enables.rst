Tracker merge compare split from its source select
==================================================

Cause
-----

In every sign-off and tree report since run 25 the worst setup paths run from the extraction's walk
output (``u_extract.front[*]``, ``front_valid``) through about 25 cells to the enables of the tracker's
carry and allocation clock gates, and to the D pins of ``u_tracker.st_head`` and ``bitmap``. Run 36
read -124.5 ps with extracted parasitics, and run 39 -202.7 ps on the tree:

::

    476.3  clock network delay (propagated)     u_extract.front[41]_reg/CLK
   1015.2  v _201853_/Y (BUFx4f_ASAP7_75t_SL)   request line, buffered to the compares
   1544.8  v u_tracker.gen_entry[6].u_carry_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
    285.0  clock network delay (propagated)     capture at the gate's CLK
   -202.7  slack (VIOLATED)

The tracker picked one of three requests (extraction, walk output, context) with a priority select and
compared the result with the 16 entries. The select waited for the walk output's valid, which is formed
in extraction and crosses to the tracker, and then drove 50 select bits and their fanout to 800 compare
inputs. In run 39's placement that put the compare inputs at 527 ps of the 1,111 ps cycle, and the merge
result then fans out to every entry's allocation, carry and state registers.

Change
------

- The walk output gets a merge compare of its own, straight from its registers. The extraction and
  context requests share the second compare, selected on the extraction request's valid alone. The walk
  output's valid only picks one of the two hit vectors (16 AND-OR cells).
- The extraction request's valid register moves from extraction (``s5_request``) into the tracker
  (``xreq_valid``). Extraction sends the register's input as ``xreq_valid_next``, so the select of the
  shared compare starts from a register beside its 50 loads instead of crossing the block in the cycle of
  the compare.

Every register takes the same value in the same cycle as before, so the block's ports behave exactly as
before. A Yosys equivalence check (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``) proved the
new tracker equal to the old one with the valid register added to it, at all 10,170 points, and failed
as expected on a copy with the walk's hit vector removed. The extraction side was read, not proven. The
register's input is the expression that it had in extraction, with the same reset. A check of the whole
block with Yosys stopped on an internal assertion in ``equiv_make`` and gave no result.

The walk output's compare is new logic that the bench hardly reached. With a counter in a copy of the
tracker, the twelve runs made one walk merge in all (``chain``), against 161 extraction and 337 context
merges. A copy with the walk's hit vector forced to zero passed all twelve runs, because a phase check
allows one request for every ask of a line, so a request sent again instead of merged stays within it.
``ranged`` phase 5 is added for this (``model/ipf_cases.py``, cases regenerated with ``make cases``):
two walks of a chained ranged level overlap by nine lines while their fills are held 400 cycles, and
each shared line is allowed one request. The committed RTL passes it with eight walk merges and one
extraction merge, and the forced copy fails it:

::

    BENCH FAIL edge 4313 phase 5: index line 01000f000080 requested 2 times, at most 1 expected

Sign-off's function checks pass with the new phase, with the figures of run 36's sign-off run:

::

    signoff run signoff/bulkhead_ipf.toml --only lock,design,bench,coverage,mutants --out build/signoff/func -j 4
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 1076 s
    figures: bench_requests_per_kcycle=1897 bench_fill_to_prefetch_cycles=8 bench_cycles=2779 ...

The mutant check caught 28 of 30 over all modules and 20 of 20 in control logic, with the two survivors
of earlier runs (runs/mutant_survivors.rst). None of its draws fell on the new compare lines. The same
checks passed before the new phase too (1,052 s for the mutants).

A third compare for the context request was synthesized too: 18,294.4 um2 of cells, 53.83% starting
utilization, over the 53.5% that ``make check-floorplan`` accepts. It was not placed.

Result
------

The change was taken through the committed flow to placement and repair in its own build folder, at
four threads, and compared with run 39's placement of the frozen RTL (same flow and outline). The
endpoint figures come from ``3_place_timing.txt``, the gate enables from ``report_checks`` on each
``3_place.odb`` with ideal clocks and the flow's 25 ps clock margin.

.. list-table::
   :header-rows: 1

   * - figure
     - run 39 (frozen RTL)
     - two compares, select from extraction's valid
     - two compares, valid registered in the tracker
   * - cells after synthesis
     - 130,015
     - 131,272
     - 131,346
   * - cell area after synthesis (um2)
     - 17,904.4
     - 18,097.5
     - 18,108.2
   * - starting utilization
     - 52.98%
     - 53.40%
     - 53.42%
   * - placed setup at SS, WNS and TNS
     - -130.8 ps, -58.6 ns
     - -101.8 ps, -51.0 ns
     - -84.7 ps, -19.9 ns
   * - failing endpoints, placed
     - 1,481
     - 1,197
     - 1,029
   * - placed cells
     - 159,966
     - 162,058
     - 161,565
   * - worst tracker endpoint
     - -122.2 ps (``st_head[8]``)
     - -96.0 ps (``bitmap[25]``)
     - -67.0 ps (``age[102]``)
   * - ``st_head`` and ``bitmap`` D, worst
     - -122.2 and -117.8 ps
     - -94.7 and -96.0 ps
     - -56.9 and -55.9 ps
   * - allocation and carry gate ENA, worst
     - -88.6 and -94.6 ps
     - -77.3 and -87.4 ps
     - -59.5 and -14.7 ps
   * - context element gate ENA and ``update`` D, worst
     - -26.6 and -130.8 ps
     - -12.6 and 0.0 ps
     - -13.8 and -11.6 ps

On the placed change, ``make check-constraints`` and ``make check-floorplan`` (starting utilization
0.5342) pass, and ``make early`` passes sign-off's placement, exception, constraint and SDC checks.
``check-floorplan-fails`` was not run.

The first form moved the worst tracker path to the extraction request's valid (``u_extract.s5_request``),
which crossed the block and then drove the shared compare's 50 selects, and gained 26 ps. With the
valid registered in the tracker the compare inputs settle at 442 ps (run 39: 527 ps), and the worst
tracker paths start at ``u_tracker.xreq_valid_reg``. That register is still placed about 120 ps of wire
from its loads, toward its input from extraction. The worst placed paths are now in other units:

::

    -84.7 16 15 560 u_extract.front[24]_reg/CLK u_filter.gen_bank[1].slot_match_q[6]_reg/D
    -79.6 10 21 633 u_context.gen_context[2].blocked_reg/CLK u_context.formed_end[4]_reg/D
    -67.0 12 18 359 u_tracker.xreq_valid_reg/CLK u_tracker.age[102]_reg/D

The context paths move between contexts from run to run (context 4's ``update`` in run 39, context 2's
request forming here), with 11 to 21 wire buffers on each, and are not touched by this change.

Not checked
-----------

- No clock tree, global route or sign-off timing was run on the change. On run 39's tree the gate clock
  pins were about 110 ps earlier, relative to the placed figures, than with ideal clocks. At that offset
  the allocation gates would read about -170 ps and the carry gates about -125 ps (estimates, not
  measured), so the enables still miss on the tree.
- The contexts' element gates (``u_context.gen_context[*].u_element_gate``) are not changed. Their enable
  waits for the 46-bit base and bound compares of the observe copy, and is the next item.
- The placed figures carry the flow's spread between runs, which was 1.6 ps at global route for equal
  placements (runs 19 and 20) and is larger for different netlists. The detector's and filter's worst
  endpoints moved by 5 to 54 ps without a change there.
- The allocation gates could take an early enable (a request, and the entry that it would take) if the
  line, number and level of a free entry are never read. That looks so from the RTL but was not shown,
  and it would change register values, so it was not tried.
