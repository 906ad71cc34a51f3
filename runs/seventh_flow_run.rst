Seventh flow run (run 44)
=========================

Run 44 is the first run of the mended RTL (commit ``8a99369``): the context's work register cleared in
reset, the tracker's next-level validity check and timeout, head groups that keep their status at a full
queue, 24-entry leaf queues and the element gate on the PC hash match (README, RTL freeze). It ran from
synthesis with the flow of run 42 and the 20% transition margin at global route (``GRT_SLEW_MARGIN_PCT``),
at six threads and the router at 12, with a 40 GB swap file on as a guard. The placed design is listed
as 54.08% starting utilization (runs/leaf_queue_depth.rst).

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ns)
     - hold slow / fast (ps)
     - run 42
   * - placement (ideal clocks)
     - -98.1
     - -31.9
     -
     - -77.1
   * - tree, before the SLVT swap
     - -175.6
     - -138.5
     -
     - not recorded
   * - tree, after SLVT swap and hold repair
     - -61.2
     - -2.24
     - +22.5 / +12.7
     - -149.3
   * - global route, before repair
     - -69.4
     -
     - -10.3 (slow role)
     -
   * - global route, after transition repair at a 20% margin
     - -105.4
     -
     - -11.3 (slow role)
     -
   * - global route, after two hold rounds
     - -105.4
     - -20.9
     - +23.6 / +11.8
     - -149.3

The placed worst paths moved from the tracker and extraction's queue room to the filter's lookup
(``u_filter.gen_bank[0].u_sram.u_macro/addr_in[0]`` at -98.1 ps, its slot match registers at -70.9) and
the request stage's new leaf rows (``gen_row[0..5].line_q[45]`` at -55.4). On the tree the worst paths
run from ``u_extract.s5_valid`` to the filter SRAM's address (-61.2 ps) and from ``u_extract.s5_line`` to
the clock gates of the leaf rows (-54.2 ps). No path ends on a context's element gate or ``update``
register any more.

Element gate (design review E2)
-------------------------------

Slack of each context's ``update`` D pin and element gate enable at SS, read with
``find_timing_paths`` on the stage's database (estimated wires, ideal clocks on placement and propagated
on the tree):

.. list-table::
   :header-rows: 1

   * - context
     - update D, placed
     - enable, placed
     - update D, tree
     - enable, tree
   * - 1
     - +297.1
     - +558.8
     - +207.2
     - +359.5
   * - 2
     - +227.6
     - +699.8
     - +181.3
     - +448.8
   * - 4
     - +319.0
     - +620.5
     - +234.5
     - +422.2

Run 42's tree had its worst paths on these enables at -149.3 ps. ``update`` D meets with room on the
tree, so the registered range result that the review held in reserve is not needed.

Clock budget on the tree
------------------------

``make clock-budget`` on ``4_cts.odb``:

::

    FIGURE register_latency_slow_ps mean 453.9 min 432.1 max 487.6 spread 55.4 sigma 8.3 (26068 flops)
    FAIL register insertion delay at SS 453.9 ps against a budget of 320.0 ps
    PASS register arrival spread at SS 55.4 ps against a budget of 75.0 ps
    FIGURE gate_offset_slow_ps mean 99.7 min 73.1 max 192.5 (312 gates over 21480 flops, 312 over 50.0 ps)
        192.5 ps u_extract.u_s3_gate.u_icg (519 flops, clock pin at 270.0 ps)
    FIGURE clock_pin_slew_ps 115.0 at u_filter.gen_bank[1].gen_queue[4].line_q[26]_reg/CLK (229 pins over 60 ps)

Hold repair on the tree added 14,997 cells in three rounds (run 42: 16,596).

Global route
------------

No overflow (M3 at 65.3% of its resource, M2 at 47.2%). The transition repair at a 20% margin
(``GRT_SLEW_MARGIN_PCT``) took 3,261 misses to 20, and hold needed 484 cells in two rounds:

::

    before repair: setup wns -69.4 ps, hold wns -10.3 ps (slow role), slew violations 3261
    after slew repair: setup wns -105.4 ps, hold wns -11.3 ps, slew violations 20
    after hold round 2: setup wns -105.4 ps, hold wns 4.0 ps (slow role), cells added 484

The margin cost 36 ps of setup at this stage, on the filter's slot match registers from
``u_extract.s5_valid`` and on the tracker's ``bitmap`` registers from ``u_extract.front`` (-105.2 ps), a
D-pin path that the tracker's new descriptor check joins. The stage took 1 h 13 min (run 42: 12 min),
most of it in the single-threaded ``repair_design`` with the margin. Synthesis to placement took 14.5
min and the tree stage 20 min.

First route
-----------

Two passes, as in run 42, at 12 threads under jemalloc with the swap file on:

::

    [INFO DRT-0199]   Number of violations = 68709.
    [INFO DRT-0267] cpu time = 06:53:04, elapsed time = 00:36:41, memory = 4823.93 (MB), peak = 47257.71 (MB)
    [INFO DRT-0199]   Number of violations = 19474.
    [INFO DRT-0267] cpu time = 16:39:39, elapsed time = 01:28:11, memory = 4623.27 (MB), peak = 47397.56 (MB)

Run 42 left 60,457 and 13,631. Of the 19,474, 8,635 are end-of-line keep-out, 3,948 metal spacing and
2,894 shorts. 5,905 lie within 8 um of the pin edge (run 42: 1,769) and 1,961 in the line buffer's
channel (x = 50 to 57 um; run 42: 2,262). The pin edge is now the main cause: the band of red along the
left edge in ``runs/layout.png`` is the observe and fill input registers, whose density the placement
does not yet limit. The route's peak of 47.4 GB is above run 42's 46.0 GB.

ECO stage
---------

``5_2_eco.txt``, the first line read on the extracted routed database as sign-off reads it:

::

    routed         setup_slow_ps  -198.5 setup_tns_ns   -44.21 hold_slow_ps   17.5 hold_fast_ps    3.7 slew_violations 272 cap_violations 0
    after slew     setup_slow_ps  -155.0 setup_tns_ns   -51.64 hold_slow_ps   17.5 hold_fast_ps    3.7 slew_violations 37 cap_violations 0
    after setup    setup_slow_ps   -38.9 setup_tns_ns    -0.55 hold_slow_ps   17.5 hold_fast_ps    3.7 slew_violations 35 cap_violations 0
    after hold     setup_slow_ps   -38.9 setup_tns_ns    -0.55 hold_slow_ps   19.0 hold_fast_ps    9.0 slew_violations 35 cap_violations 0
    instances added 482 resized 1184 moved 0; nets unrouted 3096; 1351 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 42
     - run 44
   * - transition misses on the routed wires
     - 4,296
     - 272
   * - setup after the first route, extracted
     - -188.9 ps, TNS -13.9 ns
     - -198.5 ps, TNS -44.2 ns
   * - hold after the first route, SS and FF
     - +5.7 and -6.1 ps
     - +17.5 and +3.7 ps
   * - cells added by the ECO (transition, hold)
     - 3,060
     - 482 (354, 128)
   * - cells resized by the ECO
     - 1,498
     - 1,184 (918 of them threshold swaps in setup repair)
   * - setup after the ECO's edits
     - -129.3 ps, TNS -1.22 ns
     - -38.9 ps, TNS -0.55 ns
   * - nets unrouted for the ECO's route
     - 4,771
     - 3,096

The transition margin at global route did what it was for: the routed wires have 272 transition misses
instead of 4,296, and the ECO adds a sixth of run 42's cells. Setup after the edits is -38.9 ps, the best
figure of any run, with the edited nets still unextracted.

What was not run
----------------

The ECO's route (``make eco-route``) started at 02:47 and had not finished its first pass when this
record was written, so run 44 has no final views, no GDS and no sign-off run. ``make clock-budget`` was
run on the tree only, and the sign-off ``rtl`` check was not tried, because the router held the memory.
