Ninth flow run (run 48)
=======================

Run 48 lays out the RTL of commit ``87e0d65``, in which a ranged head group sends the first line of each of
its pairs before any walk (README, RTL freeze), together with the head-group mend of run 47. It is the
first run with the line buffer's strip widened from 21.6 to 30.24 um (``LINE_BUFFER_EDGE_UM``), the
cause of run 47's global route. It ran from synthesis with the flow of run 47 otherwise, at six threads.

The RTL change
--------------

The first-line change costs 3,877 cells at synthesis (139,703 against 135,826) and 281 flops (26,450):
the tracker's 16-bit mark of sent first lines in each entry (256 flops), two more 64-bit pair compares in
the lanes, the first-line lane select and the owed accounting of ranged head groups. The starting
utilization went from 54.55% to 55.47% (``make utilization`` on the macro-placed floorplan, listed).

The mark writes add 256 flops to the fanout of the take, which already reached the tracker's bitmaps.
On the placed database the take drives six stages of buffers (about 220 ps) before the tracker's write
selects, and the worst take path reads -105.1 ps into ``u_tracker.entry_room`` and -101.5 ps into
``u_tracker.first_sent`` (run 47: -43.0 ps into ``bitmap``, on the tree). A clock gate for each entry's
bitmap and marks, with the job's entry selected from registers, would take the take off every bit's
select. It was written and passed all twelve bench runs, but was not kept: the clock pins of this block's
gates arrive 73 to 193 ps ahead of their flops (``make clock-budget``), so the take would meet the gate's
enable about as late as it now meets the flops.

The strip
---------

At 21.6 um the placer had packed the strip between the die edge and banks 0 to 3 to 58% on average (83% in
the densest 5 um tile) with the fill input registers and the slices of banks 0 to 3, and run 47's global
route could not clear the corner. At 30.24 um the strip holds about the same share (60%, 78% in the
densest tile), but the slices of the left column's banks now sit in the channel beside their banks' pins,
and the strip takes the fill input registers, two slices of the right column, and detector and context
logic from above (an ad-hoc count on ``3_2_scan_chains.odb`` of runs 47 and 48).

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ns)
     - hold slow / fast (ps)
     - run 47
   * - placement (ideal clocks)
     - -148.1
     - -88.6 (1,705 endpoints)
     -
     - -62.4, -13.6 ns
   * - tree, after the SLVT swap
     - -117.3
     - -30.5
     -
     -
   * - tree, after hold repair
     - -117.1
     - -30.3 (751 endpoints)
     - +15.6 / +8.4
     - -65.4, -5.42 ns
   * - global route, before repair
     - -136.7
     -
     - -85.4 (slow role)
     - not reached

At placement the worst paths run from the extraction's S5 registers (``s5_line``, ``s5_head``,
``s5_valid``) through the request stage to the filter SRAMs' address and slot match registers (-148.1 ps,
544 um of path, 20 of its 34 cells buffers), run 47's worst family too (-62.4 ps there), and from
``u_extract.job_bitmap`` through the take to the tracker (above).

``make clock-budget`` on ``4_cts.odb``:

::

    FIGURE register_latency_slow_ps mean 466.0 min 439.1 max 552.1 spread 112.9 sigma 9.7 (26450 flops)
    FAIL register insertion delay at SS 466.0 ps against a budget of 320.0 ps
    FAIL register arrival spread at SS 112.9 ps against a budget of 75.0 ps
    FAIL largest gate to register offset at SS 192.7 ps against a budget of 50.0 ps
    FIGURE clock_pin_slew_ps 129.8 at u_filter.gen_bank[0].gen_queue[2].line_q[39]_reg/CLK (314 pins over 60 ps)
    FIGURE hold_cells 16431 on the tree, 0 at global route

The spread misses by more than run 47's (88.1 ps). Its latest flop is ``u_context.gen_context[1].pc_hash_q[0]``
at 552.1 ps. The wider strip drew part of contexts 0, 1 and 4 down from the observe pins: their cells now
span y = 18 to 224 um along the left edge (10th to 90th percentile, an ad-hoc count on ``4_cts.odb``),
where the other contexts span 100 to 130 um, so their leaf nets and gates are stretched.

A placement trial on run 48's netlist (a scratch copy of the flow, not committed) added a second blockage
with a density limit of 50% over the strip, from the core's left edge to the left column and up to its top,
removed after global placement like the pin edge's. The strip then held 32.9% (67% in the densest tile),
but contexts 0, 1 and 4 still reached down to y = 33 to 67 um, and placed setup read -166.0 ps (TNS
-116.2 ns, 2,487 endpoints) against run 48's -148.1 ps (TNS -88.6 ns). The limit is not taken.

Global route
------------

The global route converged: its extra iterations ended at the 13th of 15 with no overflow, so no
congestion report was written (run 47: no convergence after 1 h 25 min).

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              982421        477740           48.63%             0 /  0 /  0
    M3             1425343        952507           66.83%             0 /  0 /  0
    M4             1091430        334495           30.65%             0 /  0 /  0
    M5             1121281        432119           38.54%             0 /  0 /  0
    M6             1283840        134398           10.47%             0 /  0 /  0
    M7             1304284        153725           11.79%             0 /  0 /  0
    Total          7208599       2484984           34.47%             0 /  0 /  0
    Total wirelength: 1756036 um        (run 47's ad-hoc route: 1818208 um, run 46: 1709957 um)

The repair then started from 3,310 transition misses (run 46: 4,314), at -136.7 ps setup and -85.4 ps
hold under the slow role's derates. The stage took 1 h 34 min, most of it in the transition repair at the
20% margin:

::

    before repair: setup wns -136.7 ps, hold wns -85.4 ps (slow role), slew violations 3310
    after slew repair: setup wns -191.0 ps, hold wns -77.3 ps, slew violations 76
    after hold round 1: setup wns -191.6 ps, hold wns -6.3 ps (slow role), cells added 969
    after hold round 2: setup wns -192.1 ps, hold wns -6.3 ps (slow role), cells added 986

The stage's final report reads setup -192.1 ps at SS (TNS -89.4 ns), met at FF (+309.0 ps), and hold met
at both corners (+18.5 ps slow, +2.1 ps fast). The transition repair cost 54 ps of setup. The stage's
worst paths were not read while the router held the machine. After the route was stopped, an ad-hoc
timing session on ``5_1_grt.odb`` with global-route parasitics ranked the take's writes into
``u_tracker.first_sent`` first (25 of the 30 worst endpoints, from ``u_extract.job_bitmap``) and the
filter's slot match registers next. That session timed ideal clocks, so its slacks (-113.7 ps at worst)
are not the stage's, which times the built tree.

Detailed route
--------------

The route started from ``5_1_grt.odb`` at 12 threads under jemalloc. Its first pass took 1 h 12 min, peaked
at 47.0 GB (with 1.8 GB of swap), and left 73,320 violations (run 39's first pass: 63,118), mostly on M2
and M3:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1115      0    388      0     86      0    377      0
    EOL                  0   3774      0   1609      0    699      0    120      0     68      0     29
    Metal Spacing      225   1925      0   5822      0    695      0    306      0    460      0    416
    Recheck             26   6142      0   4634      0   1551      0    312      0     56      0     24
    Short                0   6605    358   3483     78    877     26    349      9    251     15    341
    eolKeepOut           0  20685      0   5088      0   3328      0    605      0    255      0    103
    Total wire length = 1480874 um.

The second pass shared the machine with a CI run on a clean clone and reached 20% in 31 min, at 47.7 GB
with 5.8 GB of swap. It would not have ended before these records had to be written, so it was stopped,
and the router wrote no database and no violation report. Where the first pass's violations lie was
therefore not read, and the ECO stage, the final views, the GDS and sign-off did not run on this RTL.
``5_1_grt.odb`` is kept, and the next route starts from it.

``runs/layout_run48_grt.png`` draws ``5_1_grt.odb`` (``flow/layout_image.py``): the line buffer's two
columns at the bottom left stand 8.64 um further right than in run 47's picture, with the left column's
slices (green) in the channel and contexts (teal) down the left edge.

Not run or not measured: the second and later router passes, the location of the router's violations,
the ECO stage, the final views, sign-off, and the project's scripts on a routed database. The stage's own
worst paths after the global route's repair (with the built tree) were not read.

CI (``.ci/run`` with an empty HOME) on a clean clone of ``772106f``, the strip's commit, passed 3 of 3 in
33 minutes while the router's second pass ran beside it (mutants 1,972 s).
