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
