Mutant survivors of b161674
===========================

The mutant check of the sign-off command, run on the RTL of ``b161674`` with the bench of that commit,
caught 25 of 30 mutants over all modules and 16 of 20 in control logic, against bars of 26 and 14, as its
``mutants.csv`` lists them. Nine mutants survived. For each one we worked out what it changes at the ports,
and then either added a bench phase that fails with it or wrote down why no test that keeps to the interface
can see it.

Every phase was checked by hand. We put the mutant into a copy of the RTL outside the repository, built
the bench with the Verilator command of the sign-off bench check, and ran all twelve runs. The RTL was that
of ``8af46fa``, and the unmutated copy passed every run.

Survivors and the runs that catch them
--------------------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - effect at the ports
     - caught by
   * - 0
     - tracker: ``first_done`` written as 0
     - a ranged head group that found its walk slot busy sends the first line of its pair again later
     - ``chain`` phase 0 (an edge line asked for twice) and ``ranged`` phase 2 (a leaf twice), already in
       the bench
   * - 7
     - extraction: ``fresh_last_group`` stuck at 1
     - none, see below
     - equivalent
   * - 8
     - filter bank 0: bit 1 of the write row stuck at 0 in the compare of one history row
     - history records of one row of port 0 are lost, see below
     - outside the interface
   * - 9
     - extraction: bit 27 of the line increment of the level-1 walk slot inverted
     - the third and later lines of a level-1 walk jump by 8 GB, past the bound, and the walk stops
     - ``chain`` phase 3, rows of 40 to 300 edges (177 of 336 expected lines missing)
   * - 29
     - filter bank 1: one bit of the row valid update stuck at 0
     - history records of row 171 of port 1 are lost, see below
     - outside the interface
   * - 90
     - tracker entry 13: ``paged`` read as 0
     - targets of a paged descriptor below the page floor leave from entry 13
     - ``chain`` phase 4, a paged level walked across the tracker (12 unexpected leaves)
   * - 97
     - tracker entry 7: bit 2 of the age stuck at 1
     - entry 7 times out after about 512 cycles instead of 1024, and its late fill is ignored
     - ``config`` phase 8, twelve entries filled after 900 cycles (16 of 201 expected lines missing)
   * - 103
     - extraction: one node of the pair compare reads bits 21 and 20 as equal
     - a pair whose start is above its end only in bits 21 and 20 is walked
     - ``ranged`` phase 4, pairs that differ in bits 21 and 20 (20 unexpected leaves, the bench stops at
       20 errors)
   * - 109
     - extraction: ``candidate_loaded`` stuck at 1
     - a head group starts on an entry whose descriptor read is still held back by packets, and uses the
       fields of the descriptor that the entry held before
     - ``config`` phase 7, packets on every cycle from the request to the fill (all 3 leaves of the
       delayed line missing)

The same phase of ``config`` also holds two next-level lines for 900 cycles in entries 12 and 13, which no
context request can reach. With bit 9 of the age stuck at 1 in either entry, the run misses one leaf.

Equivalent and unseen mutants
-----------------------------

Mutant 7 only changes when the next job is read ahead from the line buffer. ``job_last_group`` asks for
that read during a job's last group. With the mutant a newly loaded job claims to be in its last group, so
the read may also be made one or more groups early. The drain register takes read data only in state
``DRAIN_READ_ISSUED``, which follows either its own read or a read-ahead granted in the cycle in which the
current job ends, so an early read is never taken. A read never holds off a fill write either. The
read-ahead entry also replaces the current entry as the source of the next job, but a job that is running
loads that source only when it ends, which is in its true last group. The request trace of every run,
cycle by cycle, was the same with and without the mutant.

Mutants 8 and 29 only remove valid bits of the filter history, so that a recorded line is not found again:

- Mutant 29 clears the valid bit of row 171 of bank 1 for odd epochs at one step of the row update.
- Mutant 8 sits in the compare of one row of bank 0. For a row with bit 1 clear it would also set that
  row's valid bit on each record written to the row two above, and a stale line would be found again. The
  ``edges`` run catches that in every such row, so the drawn row has bit 1 set. Its valid bits are then
  never set.

Neither mutant can make the history drop a line that did not leave the port. The interface keeps the
history best effort: a leaf "may" be dropped, and records are lost when their queue is full. A test that
required the drop would go beyond the interface, and the model does not predict it, so neither mutant can
be caught until the interface states when a recorded line must be dropped. Stuck versions of both (row 171
on each port) passed all twelve runs, with request traces equal to the unmutated ones.

Mutant check on 39a9ea3
-----------------------

We then ran the whole check once on ``39a9ea3`` (the RTL of ``8af46fa`` with the phases above):

::

    signoff run signoff/bulkhead_ipf.toml --only design,bench,mutants --out build/signoff/mut -j 4

    FAIL  mutants      1 of 2 items passed, 2097 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Control logic passed with 20 of 20. The draw over all modules kept mutants 7, 8 and 28 (mutant 29 above,
renumbered) and had three more survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what followed
   * - 0
     - ``first_done`` written as 0 in tracker entry 13 only, so the phases that catch it in every entry
       miss it
     - ``chain`` phase 5 holds eleven lines for 900 cycles, so that a chained line takes entry 11 and its two
       ranged lines entries 12 and 13, and the one in entry 13 finds the walk slot busy. It fails with the
       mutant (its first edge line asked for twice) and passes without it.
   * - 1
     - context 10: bit 23 of the element word read as set in one leaf of the demand compare, which matters
       only where that bit of the demand is set
     - ``single`` phase 6 arms context 10 on an array with address bit 25 set and sends a load inside the
       window. It fails with the mutant (index lines asked for twice) and passes without it.
   * - 27
     - port 0: bit 0 of the head queue's first pointer stuck at 0 where it selects the rest flag of a head
       group, so the guard may not move on from a first leaf that the window drops
     - ``filter`` phases 6 and 7 pile six such head groups up in the head queue. Phase 7 as first written
       failed on the unmutated RTL because of its own construction, see below.

These were checked with the mutated bench of that run (``mutants/bench0``, ``+signoff_mutant=N``) on the
cases of ``27dd10e``. The whole check, run again on a clean copy of ``27dd10e`` with the same command,
passed:

::

    PASS  mutants      2 of 2 items passed, 1993 s

It caught 26 of 30 over all modules (survivors 7, 8, 27 and 28) and 20 of 20 in control logic. From
``6a8f442`` on, phase 7 of ``filter`` failed on the unmutated RTL until its construction was corrected
(below), so the mutant check failed there too. The check has not been run again since the correction, and
mutant 27 has not been run against the corrected phase.

Weaknesses found
----------------

- In the ``config`` run on ``8af46fa`` (traced with ``+trace``), the fill of phase 7 gave its first request
  12 cycles after the fill, because the packets held back the entry's descriptor read until the fill came.
  The fill-to-prefetch bound of the interface (10 cycles) does not say whether it holds in that case, so the
  phase leaves that fill untimed.
- Phase 7 of ``filter`` as written in ``6a8f442`` failed on the RTL of ``8af46fa``, with three of the six
  head groups losing their second leaf to the history. The fault was in the construction, not in the
  design. The phase means to start with the six first leaves among the last 16 leaf lines of port 0, so
  the recent line (descriptor 10) was loaded last, right after the filler line of 47 leaves. With port 0's
  two credits returned late, the filler leaves were still queued when the recent line was filled, and its
  head group went ahead of them. In the bench trace (``+trace``) the recent line is filled at edge 11816,
  its first leaf leaves at 11825, the last filler leaf at 13148, the sixth first leaf at 13160, and the
  load of phase 7 is observed at 13310:

  ::

      TRACE 11816 fill kind 1 010013000000
      TRACE 11825 request port 0 leaf 01000c07f080
      TRACE 13148 request port 0 leaf 01000c00aa80
      TRACE 13160 request port 0 leaf 01000c01ba00
      TRACE 13310 observe port 0 pc 1ac size 2 addr 01001400003c value 0000000000000000

  Only the sixth first leaf was still in the window when phase 7 started. The other five passed the
  window, were guarded and left again, so their second leaves had no guard, and the history was free to
  drop them. The bench still required those second leaves, which the interface lets the history drop.

- The phase now drains the bench after the filler line and before the recent line, so that every filler
  leaf has left before the recent line is filled. Its checks are unchanged: every first leaf is a window
  repeat, which the bench holds to the exact part, and every second leaf must leave again. The expected
  results were written again with ``make cases``, and only ``tests/cases/filter/script.hex`` changed.
  All twelve runs pass on the unchanged RTL, and the row of the ``filter`` run is gone from
  ``signoff/pending``:

  ::

      signoff run signoff/bulkhead_ipf.toml --only design,bench --out build/signoff/b -j 4

      PASS  design       14 of 14 items passed, 12 s
      PASS  bench        15 of 15 items passed, 56 s

  .. list-table::
     :header-rows: 1

     * - ``filter`` phase 7
       - recent line filled
       - last filler leaf
       - first leaves in the window at the start
       - second leaves issued
       - run
     * - ``6a8f442``
       - edge 11816
       - edge 13148
       - 1 of 6
       - 3 of 6
       - BENCH FAIL 3 errors
     * - drained
       - edge 13162
       - edge 12959
       - 6 of 6
       - 6 of 6
       - BENCH PASS

- To see that the corrected phase still catches a guard that does not move, we held ``guard_moved`` of
  ``ipf_request`` at 0 in a copy of the RTL outside the repository and ran the bench check on it. The
  ``filter`` run failed with four of the six second leaves missing in phase 7, and the other eleven runs
  passed:

  ::

      BENCH FAIL edge 13730 phase 7: leaf 01000c02cb80 requested 0 times in phase 7, at least 1 expected
      phase 7 checked: 18 expected lines, 4 missing, 10 allowed repeats not issued

Survivors of the default draw on 78c355a
----------------------------------------

The sign-off run on the frozen RTL (``78c355a``) with the default seed caught 27 of 30 mutants over all
modules and 19 of 20 in control logic, which clears both bars. Its survivors were mutants 7 and 8, the
same changes as mutants 7 and 8 above, and two new ones:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - effect at the ports
     - caught by
   * - 29
     - port 0: bit 0 of ``head_first`` stuck at 0 where it selects ``head_rest`` for ``select_more``
     - a head group read from an odd head queue entry takes the rest flag of the entry below it. Where
       that flag is clear, a guard that the window drops does not move on, and the group's second leaf
       can be dropped by the history
     - ``filter`` phase 9 (all three second leaves missing)
   * - 106
     - context 0: ``select_valid`` stuck at 1
     - the context takes its core's load fields in every cycle as a load, valid or not
     - ``single`` phase 7 (index lines of the unretired elements requested)

We did not look at mutants 7 and 8 again in this draw.

Mutant 29
~~~~~~~~~

This is mutant 27 of the earlier draw. Phase 7 of ``filter`` still piles its six paired head groups up
in the head queue, but every group there has a second leaf on port 0, so every entry's rest flag is set
and the entry below an odd one gives the same value. We put a probe into a copy of ``ipf_request`` outside
the repository that prints each head queue write and read of port 0 with the flag that the mutant would
read (``neighbour``). On the cases of ``1e857f9`` the odd entries read in phase 7 were:

::

    PROBE read pos 5 rest 1 neighbour 1 line 01000c07f080
    PROBE read pos 1 rest 1 neighbour 1 line 01000c02d700
    PROBE read pos 3 rest 1 neighbour 1 line 01000c03a480

Phases 8 and 9 repeat the test after a reset, with head groups of one leaf on port 0 (rest flag clear)
between the paired ones:

- In the setup, every head group's four elements are out of the target bound, so no leaf enters the head
  queue. The paired lines then fill it from entry 0 on and take entries 1, 3 and 5, each above a group
  of one leaf.
- A later setup leaf must not take the history row (address bits 14 to 7) of a recorded line. In our first
  version a filler line shared row 222 with a recorded line and replaced its record, and the mutant lost
  only one of the three second leaves. The lines are now picked to avoid those rows.

The probe shows the intended order on the unchanged RTL:

::

    PROBE read pos 0 rest 0 neighbour 0 line 01000c022a00
    PROBE read pos 1 rest 1 neighbour 0 line 01000c00f180
    PROBE read pos 2 rest 0 neighbour 0 line 01000c06ad00
    PROBE read pos 3 rest 1 neighbour 0 line 01000c01b500
    PROBE read pos 4 rest 0 neighbour 0 line 01000c061880
    PROBE read pos 5 rest 1 neighbour 0 line 01000c037a00

With the mutant:

::

    BENCH FAIL edge 16196 phase 9: leaf 01000c020080 requested 0 times in phase 9, at least 1 expected
    BENCH FAIL edge 16196 phase 9: leaf 01000c03fc00 requested 0 times in phase 9, at least 1 expected
    BENCH FAIL edge 16196 phase 9: leaf 01000c07e000 requested 0 times in phase 9, at least 1 expected
    phase 9 checked: 15 expected lines, 3 missing, 6 allowed repeats not issued

Mutant 106
~~~~~~~~~~

The observe input registers take the load fields at every edge, and each context copies its core's fields
while ``select_valid`` is high. With the mutant, context 0 copies them in every cycle and matches them as a
load. The bench drove zeros or pseudo-random noise in cycles without a load, which never matched a
context's PC hash and array, so the mutant changed nothing that the bench could see. The interface of
bulkhead_ipf (section Ports) takes a transfer only when its valid bit is high, so fields without it are
legal stimulus that the block must ignore.

The bench now has a script operation that drives a port's load fields with the valid bit low. Phase 7 of
``single`` arms all sixteen contexts, each on its own array and on core ``c mod 4``, with learning off. After
one load at element 0 and the requests for its window, each core drives the fields of a load at element
``160 + c`` of each of its contexts, one a cycle, without valid. The model ignores them. With the mutant,
context 0 restarts at element 160 and asks for lines that the model never gives:

::

    BENCH FAIL edge 4454 phase 7: unexpected index line request 01002e000280 on port 0
    BENCH FAIL edge 4469 phase 7: unexpected index line request 01002e0002c0 on port 1
    BENCH FAIL edge 4493 phase 7: unexpected leaf request 01003e029c00 on port 0

The first version of the phase armed context 0 only. Because the draw could as well have taken any other
context, we also held ``select_valid`` at 1 in each context in turn in a copy of the RTL outside the
repository. The ``single`` run failed in phase 7 for each of the sixteen, and passed with none held.

How it was checked
~~~~~~~~~~~~~~~~~~

The bench changed, so we rebuilt the mutated bench from the run's ``mutated.v`` with the Verilator command
of its ``bench0/build.log.cmd``, pointed at the bench and RTL of this branch and at a build folder of our
own, and ran all twelve runs with no mutant and with each of the two mutants:

::

    bench +verilator+seed+1 +test=filter +period_ns=1.111 +signoff_mutant=29
    bench +verilator+seed+1 +test=single +period_ns=1.111 +signoff_mutant=106

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - cases of ``1e857f9``
     - cases of this change
   * - none
     - all twelve
     - BENCH PASS
     - BENCH PASS
   * - 29
     - ``filter``
     - BENCH PASS, phase 7 with 0 missing
     - BENCH FAIL 3 errors, phase 9 with 3 missing
   * - 106
     - ``single``
     - BENCH PASS
     - BENCH FAIL, 21 errors (the bench stops at 20)

With the cases of ``1e857f9`` both mutants passed all twelve runs. With the new cases the other eleven
runs passed with each mutant. The bench check of the sign-off command passes on the
unchanged RTL:

::

    signoff run signoff/bulkhead_ipf.toml --only design,bench --out build/signoff/bench -j 4

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 42 s

We then ran the whole check once on ``22cfbe9``, the commit that holds both phases. It drew the same
mutants as the run on ``78c355a`` and caught both survivors:

::

    signoff run signoff/bulkhead_ipf.toml --only design,bench,mutants --out build/signoff/mut -j 4

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 1203 s
            note: survivor 7 (all): rtl/ipf_extract.sv:846: u_extract.fresh_last_group stuck at 1
            note: survivor 8 (all): rtl/ipf_filter.sv:162: u_filter.gen_bank[0].write_row[1] stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - cases
     - all modules (bar 26)
     - control logic (bar 14)
     - survivors
   * - ``78c355a``
     - 27 of 30
     - 19 of 20
     - 7, 8, 29, 106
   * - ``22cfbe9``
     - 28 of 30
     - 20 of 20
     - 7, 8

Its ``mutants.csv`` gives mutant 29 as caught by ``test=filter`` and mutant 106 by ``test=single``.

Weaknesses and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Phase 9 places its groups by the order of the head queue's entries after a reset, which the ports do
  not show. A change to the queue's depth or to when a head leaf passes it by would need
  the probe again. The sixth paired line comes later than the other five, once port 0 has a credit, and
  would pass the queue by if it found it empty with a credit free.
- Phase 7 picks its lines without regard to history rows. In its setup two of the six recorded lines
  (rows 97 and 238) have their records replaced by later leaves, so those two second leaves leave
  whatever the guard does. This is why a guard that never moves costs four second leaves there and not
  six. The phase still catches that fault, and we left it as it is.
- Coverage, gate-level simulation and ``make ci`` were not run for this change.

Survivors of the check on 084946e
---------------------------------

The function check on the RTL of ``084946e`` passed with two survivors:

::

    signoff run signoff/bulkhead_ipf.toml --only lock,design,bench,mutants,coverage ...

    survivor 8 (all): rtl/ipf_extract.sv:948: u_extract.fresh_last_group stuck at 1
    survivor 23 (all): rtl/ipf_filter.sv:214: u_filter.gen_bank[0].write_row[1] stuck at 0 in
        'write_row == 8'(r)', in the logic of u_filter.gen_bank[0].row_valid

They are mutants 7 and 8 of the earlier draws. The extraction has changed a lot since mutant 7 was judged
equivalent. A head group cut short by a full queue now keeps its owed lanes, lines that owe head words are
picked first for the read-ahead, and such a line can displace the current line. We therefore checked
mutant 8 again on this RTL.

Mutant 8
~~~~~~~~

With the mutant, every job loaded from the tracker claims to be in its last group. ``job_last_group``
reaches only the read-ahead request (``prefetch``), the source of the next job (``other_select``) and its
own kept value, so the mutant can make two things happen early:

- The read-ahead of ``pf_slot`` may be granted one or more groups before the job ends. The drain state moves
  on a grant only in ``DRAIN_READ_NEEDED``, which the read-ahead never uses because it needs
  ``drain_ready``, or through ``cur_finished && prefetch_granted``. ``cur_finished`` needs ``done``, and a
  job that is done is always in its true last group, so that read is made in the same cycle with and
  without the mutant. The SRAM output is registered and is taken only by ``drain_load``, one cycle after
  the grant that moved the state to ``DRAIN_READ_ISSUED``. A read never holds off a fill write.
- ``other_select`` may point at the read-ahead entry while a job is still running. The job register loads
  from it with the job valid only through ``job_load_other``. Its first term needs ``cur_finished``, where
  both selects agree. Its second needs ``!cur_change && !job_continue``, and for a job that is not fresh
  ``job_continue`` falls only when the job is done or ``switch_to_pick`` is set, both of which change the
  current job. A job read through the early select, owed head lanes included (``fresh_rest``), is
  therefore never made valid. The rest of a head group is loaded from the head stage, not from this select.

The new paths do not read ``job_last_group``. The owing-first pick, ``preempt``, ``cur_owes`` and
``switch_to_pick`` depend on the pool, the owed counts, ``job_head`` and ``take``, which the mutant leaves
alone. A displacement after an early read-ahead sets ``DRAIN_READ_NEEDED`` and reads the picked slot
again, so the early data is never loaded. An early read-ahead thus cannot be taken, and it cannot change
which line is drained next.

To check this we put the mutant into a copy of the RTL outside the repository, built both copies with the
Verilator command of the sign-off bench check, and ran all twelve runs with ``+trace`` from the project root.
In the mutant copy line 948 reads ``fresh_last_group = 1'b1;``.

::

    verilator --timing --timescale 1ns/1ps ... --top-module bulkhead_ipf_tb -o bench ...
    obj/bench +verilator+seed+1 +test=NAME +trace +period_ns=1.111

Every ``TRACE`` line (requests, fills, packets, observe and miss inputs) was the same in every run, cycle by
cycle, and all runs passed with both copies. The mutated bench of the sign-off run
(``mutants/bench0``, ``+signoff_mutant=8`` against ``+signoff_mutant=150``) gave the same traces again.
A third copy carried counters beside the mutant, compared with the last-group value computed from the
job's own word count. They show that the bench reaches the changed logic and that nothing of it gets through:

.. list-table::
   :header-rows: 1

   * - run
     - requests
     - cycles with a wrong last group
     - early read-aheads granted
     - cycles with another select
     - jobs made valid from it
     - early select on an owing line
   * - ``workload``
     - 4772
     - 235
     - 36
     - 61
     - 0
     - 0
   * - ``single``
     - 3945
     - 190
     - 59
     - 132
     - 0
     - 8
   * - ``chain``
     - 2913
     - 237
     - 80
     - 152
     - 0
     - 10
   * - ``ranged``
     - 1707
     - 288
     - 47
     - 280
     - 0
     - 0
   * - ``bounds``
     - 410
     - 32
     - 14
     - 22
     - 0
     - 0
   * - ``learn``
     - 742
     - 10
     - 0
     - 6
     - 0
     - 0
   * - ``reset``
     - 597
     - 102
     - 11
     - 96
     - 0
     - 4
   * - ``fills``
     - 2271
     - 148
     - 26
     - 104
     - 0
     - 14
   * - ``filter``
     - 704
     - 169
     - 32
     - 134
     - 0
     - 2
   * - ``config``
     - 1437
     - 91
     - 26
     - 61
     - 0
     - 2
   * - ``mix`` (seed 1)
     - 1540
     - 699
     - 76
     - 682
     - 0
     - 0
   * - ``edges``
     - 1986
     - 428
     - 22
     - 241
     - 0
     - 0

Nine early read-aheads were of a line that owes head words, and eleven were granted in a cycle in which
the current line was switched. No early read-ahead came with a displacement (``preempt``) in these runs,
so that case rests on the reasoning above. In the unmutated copy a job that is done was never outside its
last group. We keep mutant 8 as equivalent at the ports.

Mutant 23
~~~~~~~~~

The mutated netlist compares ``{write_row[7:2], 1'b0, write_row[0]}`` with 15, so the valid bits of row 15
of port 0 are never set, as the analysis of mutant 8 above expects for a row with bit 1 set. The row-valid
block of ``rtl/ipf_filter.sv`` is the same as in ``b161674``, and everything from it to the end of the file
is the same as in ``22cfbe9``. The two later changes to the file (``7bf78aa`` and ``d0e4cb3``) touch only the
window compare and the slots of the window and the write queue above it. The line moved from 162 to 214
for that reason. The mutant still only loses history records, so it stays outside the interface.

Its effect is now visible, however. With ``+signoff_mutant=23`` the ``chain`` run passes, but its trace
differs. Line ``010006000780`` (row 15) leaves port 0 again at edges 1430 and 1579, and the repeat of
``010006005680`` at edge 1654 is dropped by the history instead of leaving. Both are allowed by the
best-effort part of the filter (Interface of bulkhead_ipf, section Extraction, filter and ordering), so the statement above that the stuck versions leave the
traces unchanged no longer holds for this RTL. The other eleven traces were unchanged.

Not run
~~~~~~~

The whole mutant check was not run again for this note. The bench check passed on the unchanged RTL
(``--only bench``, 15 of 15 items, 1895 requests per 1,000 cycles). Mutant 8 is equivalent by the reasoning
and the twelve runs, not by a proof, since the sign-off command left it a survivor.

Mutant 105 of the first-line marks
----------------------------------

The RTL in which a ranged head group sends the first line of each of its pairs before any walk added a
16-bit mark of sent first lines to each tracker entry, written beside ``first_done`` in one block. The mutant check on that RTL (``--only
lock,design,bench,mutants,coverage``, 1,893 s) passed with 2 of 2 items, and kept the two survivors above
(now numbered 8 and 22) and one more:

::

    note: survivor 105 (control): rtl/ipf_tracker.sv:478: u_tracker.alloc[2] stuck at 0 as the condition
    of 'end else if (alloc[e]) begin', in the logic of u_tracker.first_done

The mutant keeps entry 2's ``first_done`` and ``first_sent`` at an allocation instead of clearing them.
Both are written only by the extraction's writeback, which reaches a served entry, and a served entry is
freed only by a writeback with ``done``. That writeback writes ``first_sent`` as the marks left on the
words that remain, and ``done`` means that no word remains. It writes ``first_done`` as the carried
pair's mark, and ``done`` needs no carried value left, which is cleared by the carried pair's rest in the
same writeback that clears its mark. A straddling pair, which holds its entry for the next line, goes only
when it is the last word and no carried value is pending. So both are zero whenever an entry is freed,
reset clears them too, and the clear at allocation never changes a value. We keep mutant 105 as equivalent.

The mutant was put into a copy of the RTL and all twelve runs were built with the sign-off bench check's
Verilator command and run with ``+trace``: every run passed, and every request trace was the same, line for
line, as that of the unmutated copy.
