LVT logic and clock, and hold repair by delay chains
===================================================

Run 10 missed setup by 315 ps after placement, and on its built tree the registers arrived at about
580 ps at the slow corner. The aged slow corner derates late cells by 1.1025 and early ones by 0.95, so
below the point where two registers' clock paths part, every 100 ps of latency costs about 15 ps of hold.
Its worst hold paths show it:

::

    Startpoint: u_context.gen_context[5].number_q[5]_reg   (clock gate tap 4_2, arrives 466 ps)
    Endpoint:   u_context.gen_context[4].number_q[5]_reg   (clock gate tap 1_0, arrives 669 ps)
    -16.7  659.7   clock reconvergence pessimism
           -123.8  slack (VIOLATED)

Run 11 keeps the frozen RTL and changes three things in the flow (commits ``d4e1ae0`` and ``2abed78``):

- Logic, flops, ties and every clock cell map to LVT, with SLVT still kept for repair. The clock gate
  wrapper still names the RVT gate, and the trunk script sizes every gate to ``ICGx4`` in LVT.
- The latency balance puts a gated group's buffers ahead of its clock gate rather than after it, so that
  the gate is clocked later with its registers, and the leaf clusters are smaller (12 sinks within 25 um
  in place of 20 within 40).
- Hold is repaired by ``flow/hold_fix.tcl``. It reads every endpoint's hold slack at both corners, sizes a
  chain of ``HB4xp67`` delay cells for each (75 ps slow, 38 ps fast a cell, with the derates), caps the
  chain by the endpoint's setup slack, puts the cells in the database beside the endpoint's pin, and
  legalises once a round. The resizer's hold repair had run over 35 minutes on run 10 without finishing.
  Its first version used ``insert_buffer``, which refreshed the parasitics after every cell, and had not
  finished its first round of about 21,000 cells after 30 minutes. A second version scaled slacks that were
  already in ps by 10^12, asked for about 10^14 cells and was stopped by the kernel at 40 GB.

Tried on run 10's built tree first (4_cts.odb, no other repair), two rounds took 270 s and 21,246 cells:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold WNS, slow / fast
     - -133.7 / -108.0 ps
     - -14.8 / -18.1 ps
   * - hold violations
     - 8,749
     - 89 (504 endpoints had their chain capped by setup slack in the second round)
   * - setup WNS
     - -601.4 ps
     - -605.5 ps

Run 11 stage by stage
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (RVT)
     - run 11 (LVT)
   * - cells after synthesis
     - 129,784
     - 129,751
   * - core
     - 168.9 x 270.3 um, 53.12%
     - 169.8 x 271.6 um, 52.88%
   * - setup after placement and repair
     - -315.0 ps, -933 ns, 6,044 endpoints
     - -231.3 ps, -523 ns, 4,094 endpoints
   * - register mean arrival after the balance, slow corner
     - about 600 ps
     - 450 ps (target), 414.9 ps measured after repair
   * - setup on the tree before repair
     - -601.4 ps
     - -437.0 ps, -749 ns
   * - setup after repair of the worst endpoint
     - not run
     - -285.5 ps, -253 ns, 3,476 endpoints
   * - hold after repair, slow / fast
     - -133.7 / -108.0 ps (no repair)
     - -4.1 / -13.4 ps, 10 endpoints
   * - port registers from the mean, slow corner
     - -12.3 to +28.0 ps
     - -13.1 to +14.8 ps (limit 55.5 ps)
   * - worst clock pin transition
     - 129.7 ps
     - 135.7 ps
   * - cells on the tree
     - 172,711
     - 189,584 (24,298 hold cells)
   * - Vt mix on the tree (R / L / SL)
     - 81.3 / 14.1 / 4.5%
     - 19.1 / 76.9 / 4.0%

Hold repair in the run took three rounds: 22,193 endpoints within 15 ps of a hold miss (12,175 at the slow
corner, 22,193 at the fast), 24,262 cells, then 35 and 1 more; 377 endpoints were left where setup capped
the chain. Setup repair was still ``repair_timing -setup -repair_tns 0``, which works only on the worst
endpoint (``Repairing 1 out of 4319``) and took about 55 minutes.

What the run showed
-------------------

- The setup misses moved from the lanes' deep logic to the lanes' long paths into the filter and to the
  clock gates of the filter's window (``u_request.gen_port[1].f1_line[39]_reg`` to
  ``u_filter.gen_bank[1].gen_window[*].u_gate.u_icg/ENA``, -285.5 ps). See ``runs/filter_region.rst``.
- The tree has 2,507 transition violations after repair, against 136 in run 10. The worst are the D pins
  of the filter window's registers (``gen_window[*].line_q[39]`` at 211 to 381 ps) and the SE pins of
  clock gates that the setup repair cloned (up to 236 ps), whose cause was not read yet. Many others are
  the hold cells' own outputs at about 163 ps: in its Liberty table ``HB4xp67`` crosses 100 ps at about
  4 fF of load, so the hold cell or the placement of its chains has to change.
- The clock pin transition did not improve with smaller clusters. The worst pin (135.7 ps) hangs on a leaf
  buffer of the filter window's gated clock whose other pins see 45 to 99 ps, which points to one far
  register of a group that the placer spread out rather than to the cluster size.
- The detector's SRAM clocks arrive 330 ps after the earliest clock gate (``report_clock_skew``). Their
  buffers hang at the ends of leaf nets (``4_cts_sram_clocks.txt``), which is the likely cause.

After the run
-------------

A review of the Vt change (``doc/design_review.rst``, rows V1 to V4) showed that ``HB4xp67`` cannot drive an
SRAM input (5 fF) within the 100 ps data transition limit even without wire, that its slow falling edge
made the chain sizing undercount the setup cost by 30 to 40 ps a cell, and that it costs more setup for
each ps of hold than a plain buffer. The hold cell is now ``BUFx2`` in RVT, sized at 36 ps (slow) and 15 ps
(fast) a cell.

The new cell was tried on run 11's repaired tree: the 24,298 ``HB4xp67`` cells were taken out of
``4_cts.odb`` and ``flow/hold_fix.tcl`` ran again with ``BUFx2`` (a scratch session, estimated wires):

.. list-table::
   :header-rows: 1

   * - figure
     - ``HB4xp67`` chains (run 11)
     - no hold cells
     - ``BUFx2`` chains
   * - hold WNS, slow / fast
     - -4.1 / -13.4 ps
     - -141.8 / -114.3 ps
     - +0.5 / -13.2 ps
   * - hold violations
     - 10
     - 12,149
     - 7
   * - hold cells
     - 24,298
     - 0
     - 43,568 in three rounds (41,607, 1,882 and 79)
   * - endpoints left where setup capped the chain
     - 377
     -
     - 126
   * - setup WNS
     - -285.5 ps
     - -285.4 ps
     - -285.5 ps
   * - transition violations
     - 2,507
     - 352
     - 561

The remaining transition misses are mostly the filter window's data and clock gate pins, which were
there without hold cells too (134 of the 561 on ``u_filter.gen_bank`` pins, up to 381 ps). ``BUFx2`` costs
about 19,000 more cells than ``HB4xp67``.

Run 13 repeated run 11's repair stage on the same tree with the committed ``BUFx2`` setting
(``make cts`` of commit ``fb49134``; placement and tree are run 11's):

::

    setup_slow_wns_ps -285.1      setup_slow_tns_ps -256772
    hold_slow_wns_ps 0.3          hold_fast_wns_ps -13.4     hold_violations 6
    max_slew_violations 502       cells 209368               cells_SLvt_pct 3.6

Hold repair took three rounds (42,324, 1,705 and 53 cells) and left 114 endpoints where setup capped the
chain, 6 of them still failing at the fast corner. The port registers stayed at -13.1 to +14.8 ps (slow)
and -9.0 to +11.4 ps (fast) from the mean, and the worst clock pin at 135.7 ps.

Run 13's global route (``flow/route.tcl``, 15 extra iterations, 40 minutes) left a total overflow of 485,
at most 6 in a gcell, 220 of it on M6 and 238 on M7, where the nets above the leaf buffers are held.
On global-route parasitics setup read -350.5 ps (TNS -381 ns) and hold -25.2 ps (TNS -1.8 ns), against
-285.1 and -13.4 ps on the tree stage's estimates. Detailed routing was not started, because run 10's
router held the machine's memory.

The scan shift simulation passed on run 13's tree with its hold chains (``make scan-shift`` on a copy of
``4_cts.odb`` whose nets were renamed apart from the trunk's instances as ``flow/final.tcl`` does): eight
chains of 3,177 and 3,178 flops, no wrong bit at ``scan_out`` or in any flop.
