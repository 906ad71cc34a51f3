Runs 35 and 36: the committed flow on new machines, and the clock layers at global route
========================================================================================

Runs 35 and 36 build the committed RTL and flow (run 28's) from synthesis, each on a machine that had
none of the earlier build folders. Run 35 took about two hours to reach detailed routing, and its first
router pass was still running when the session ended, with 15,502 violations at 30 to 50% of the pass, so
it has no routed database. Run 36 ran on a faster machine, where synthesis to the end of the tree stage
took 30 minutes.

The two runs agree up to the tree stage (placed -36.0 ps, TNS -757.5 ns on both, as in run 28), and then
part by small amounts, as runs 19 and 20 did: run 35's tree reads -111.9 ps with 206 transition
violations, run 36's -112.2 ps with 209.

Clock layers at global route
----------------------------

Run 35's global route ended with no overflow. Run 36's first global route, on an almost equal tree, left
459 overflow on M6 and M7 after its 15 extra iterations, and the incremental route after the slew repair
stopped on it:

::

    M6              874641         91306           10.44%             3 /  1 / 187
    M7              888886        101288           11.39%             0 /  4 / 271
    [ERROR GRT-0116] Global routing finished with congestion.

Nearly all of it lies in two regions. One is the tap at the left end of branch 6, at (16.4, 223.4) um,
with its seven balance buffers, and the other holds the roots of the extraction's and the tracker's
clock gate trees near (142, 101) um. The nets above the leaf buffers may use only M6 and M7, and the
layer adjustment of 25%, meant for pin access on the lower layers, also cut those two layers, which were
11% used. Fifty extra iterations in place of 15 left 462 (11 min 40 s), so more iterations do not help.

The adjustment now applies to M2 to M5 only, and M6 and M7 keep their whole capacity
(``CLOCK_LAYER_ADJUSTMENT = 0``, commit ``b08b274``). With it, the first global route of run 36 ends with
no overflow, and the clock nets no longer detour, which shows in the setup before repair:

.. list-table::
   :header-rows: 1

   * - global route (SS, estimated from the routes)
     - run 35 (25% on M6 and M7)
     - run 36 (25%)
     - run 36 (M6 and M7 uncut)
   * - overflow after the first route
     - 0
     - 459 (M6 187, M7 271)
     - 0
   * - M6 and M7 demand
     - not read
     - 91,306 and 101,288
     - 102,498 and 119,600
   * - wire
     - not read
     - 1,672,606 um
     - 1,617,839 um
   * - setup before repair
     - -126.9 ps
     - -250.6 ps
     - -103.2 ps
   * - transition violations before and after the slew repair
     - 3,818 and 282
     - 4,771 and (stopped)
     - 3,221 and 94
   * - hold cells of the two rounds
     - 2,555
     - (stopped)
     - 559
   * - setup WNS and TNS after the repairs
     - -137.7 ps, -19.4 ns
     - (stopped)
     - -103.4 ps, -5.3 ns
   * - hold at SS and FF after the repairs
     - -28.1 and -38.1 ps
     - (stopped)
     - -22.5 and -26.1 ps

The worst setup paths still end on clock gate enables. On run 36's tree the worst path launches from
``u_extract.s2_valid_reg``, whose clock arrives at 484.9 ps, and ends at the enable of
``u_extract.u_s3_gate``, whose clock pin is reached at 224.1 ps.

Detailed route and final views
------------------------------

Run 36's router started at 14:24 with 14 threads and ended its single pass 29 minutes later, at a peak of
46.2 GB. Pin access took 6 minutes.

::

    [INFO DRT-0199]   Number of violations = 62714.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1   5804    252   2629     56    549     19    284      8    126     15    220
    eolKeepOut           0      0  18576      0   4148      0   2097      0    279      0    147      0    110
    Metal Spacing      150      0   1672      0   5008      0    486      0    236      0    334      0    351

Run 25's pass left 68,596. The report that the router writes holds 44,843 markers. We binned them by
position (``flow/route_density.py``, 10 um bins against the standard-cell area in each bin):

::

    cell density (%)  bins  violations  per bin
     50 to  60           63        6662    105.7
     60 to  70          185       21308    115.2
     70 to  80           84       13296    158.3
     80 to  90           13        1318    101.4

The crowded bins fare worse, but only by about half as much again, and every band has more than a hundred
markers a bin. The layout picture shows why. The markers form vertical lines every 4 um, and 53% of
them lie within 0.4 um of a multiple of 3.99 um in x (the expected share is 20%), against 34% in y. That
is the edge of the router's work regions, seven global-route cells of 0.57 um. In its first pass each
region is routed against the fixed wires of its neighbours, so much of what one pass leaves sits on those
edges, where the next passes, with shifted regions, are the router's means to repair it. One pass
therefore overstates what the floorplan costs, and the next step is a route with more passes.

``final.odb`` holds the fillers, the net names, extracted parasitics and the views. Setup at SS on the
extracted parasitics is -124.5 ps (TNS -15.5 ns). The worst paths all end on clock gate enables: the
tracker's carry and allocation gates and a context's element gate, from the extraction's ``front``
registers. On the worst, the launching register's clock arrives at 470.6 ps and the gate's at 309.1 ps.

Sign-off
--------

``signoff run signoff/bulkhead_ipf.toml --record -j 8 --out build/signoff/bulkhead_ipf`` started on
run 36's ``final.odb`` and GDS at 15:03. The checks that had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - check
     - run 36
     - run 25
   * - lock, design, bench (15 runs), coverage, mutants, gatesim (24 runs), size, structure, equiv,
       crossings, grid, placement, macros, power, ir, corners, parasitics, exceptions, constrained, sdc
     - pass
     - pass
   * - setup at SS (``slack``)
     - -124.5 ps, 628 of 52,829 endpoints, TNS -15.4 ns; output -41.2 ps (2)
     - -374.6 ps, 4,111 endpoints, TNS -346.5 ns; output -100.7 ps (3)
   * - hold at SS, TT and FF (``slack``)
     - -26.1 ps (5), -20.7 ps (6), -27.4 ps (13)
     - -30.6 ps (54), -23.8 ps (106), -32.1 ps (522)
   * - transitions over 100 ps (``electrical``), SS, TT and FF
     - 4,032, 43 and 38 pins, worst 349.4 ps
     - 7,187, 360 and 235 pins, worst 445.0 ps
   * - clock pin transition at TT (``clocks``, limit 60 ps)
     - 103.2 ps, 220 pins over
     - 155.6 ps, 173 pins over
   * - static IR drop (``ir``), VDD and VSS
     - 1.56% and 1.64%
     - 1.49% and 1.55%
   * - routing markers of sign-off's checker, on M2 and M3
     - 47,483, 40,727
     - 53,201, not read
   * - LVS shorts
     - 4,727
     - 4,906
   * - DRC (101 of 504 windows): failing items on rules that stock blocks do not break, other markers
     - 20 of 23, 50,570
     - 21 of 24, 52,985

The mutant check caught all but survivors 8 and 23, the two that runs/mutant_survivors.rst traced. The
worst transitions are on the scan enable pins of the filter queue's cloned clock gates
(``clone_1_u_filter.gen_bank[0].gen_queue[4].u_gate.u_icg/SE``), whose driver we have not yet traced.
The ``rtl`` check and the project checks (``goals``, ``faults``, ``levels`` and ``record``) had not
reported three hours after the start, when this record was written, so the run has no verdict line.

The ``rtl`` check wrote its ABC result 48 minutes in, at 15:51, with every point proved
(``abc.rest.aig`` has no AND node left, and ``abc.cases`` holds no counterexample). It then ran on
without a line in its log, and the sign-off process grew to 53 GB with swap within 25 minutes. This is
the sixth try with the same outcome, and the check is listed as a fault of the command in
``signoff/pending``. ``make rtl-equiv`` stands in for it (runs/rtl_equivalence.rst).

The project's own checks on the same ``final.odb`` (``make signoff``'s list):

::

    PASS xprop          FIGURE unknown_control_cycles 0
    PASS scan-shift     FIGURE scan_flops 25665, scan_chains_failing 0
    PASS vt-share       FIGURE slvt_percent 7.18
    PASS utilization    FIGURE start_utilization_percent 52.93
    FAIL clock-layers   FIGURE clock_trunk_off_layer_um 23363.5 (on 1644 of 3710 trunk nets),
                        clock_trunk_m6_m7_um 29563.0
    PASS rtl-equiv      FIGURE rtl_equiv_proved 53647 of 53647 points, 11 min 22 s

Not run: the hand-off views (``make handoff``), and a second router pass.
