Eighth flow run (runs 46 and 47)
================================

Run 46 lays out the RTL of commit ``f79e248``, in which a head group waits only for the queues of the
ports that its elements use and a ranged or next-level head group keeps its head status when a queue is
full (README, RTL freeze). It is also the first full run with the density cap on the pin edge beside
the observe ports (``PIN_EDGE_REGION_UM``), which run 45 tried on placement alone. It ran from synthesis
with the flow of run 44 at six threads and the router at 12, with the 40 GB swap file on as a guard.

The mend costs 2,110 cells at synthesis (135,956 against 133,846) and 101 flops (26,169): the word ports
of the head copy, the head stage and the drain register, the ports kept with the owed words, the port
of a carried value in each tracker entry, and the per-port lane room. The starting utilization went
from 54.08% to 54.60% (``make utilization``, listed).

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ns)
     - hold slow / fast (ps)
     - run 44
   * - placement (ideal clocks)
     - -59.6
     - -5.98 (509 endpoints)
     -
     - -98.1, -31.9 ns
   * - tree, before repair
     - -110.1
     - -81.6
     -
     - -175.6
   * - tree, after the SLVT swap and hold repair
     - -64.9
     - -0.31 (13 endpoints)
     - +5.3 / +1.2
     - -61.2, -2.24 ns
   * - global route, before repair
     - -104.9
     -
     - -16.0 (slow role)
     - -69.4

At placement no path ends in the extraction's take logic. The worst run through long wires into the
contexts' range registers (``u_context.formed_end[3]`` at -59.6 ps), the request stage's leaf rows of
port 1 from ``u_extract.s5_keep`` (-40.7 ps) and the filter's slot match registers (-35.3 ps). On the tree
the tracker's allocation gates from ``u_tracker.xreq_valid`` lead (-64.9 ps, run 44's path too). The new
select of the word ports shows on the tree in ``u_extract.drain_state`` to ``u_tracker.entry_room``
(-17.4 ps).

The pin edge
------------

Run 44's worst paths and 14,330 of its 15,468 router violations lay in the patch at x < 20 um, y 160 to
240 um, beside observe ports 1 to 3. With the cap, placed setup improved by 38.5 ps and TNS from -31.9 to
-5.98 ns, and the tree's TNS from -2.24 to -0.31 ns. The observe input registers no longer lead at any
stage before global route.

Tree stage
----------

The first try of the stage stopped in the first hold round with DPL-0036 on three slice flops of line
buffer bank 0 (``gen_slice[0].head_slice[2]``, ``[34]`` and ``stage_slice[1]``). The round lands 14,590
chain cells on their pins, and an ad-hoc copy of the stage measured the strip between the die edge and
bank 0 at 74.5% occupied before legalisation (80.0% beside bank 2, 51 to 52% in the other channels).
The legaliser's default search of 500 sites by 100 rows found no site for the three. Commit ``4f14fe7``
gives the chain rounds a search of 1000 by 200 um. In the ad-hoc copy every cell was legalised, and
the three flops kept their places. The stage then took three rounds (14,590, 702 and 2 cells).

``make clock-budget`` on ``4_cts.odb`` (run through the same script with the stage's environment):

::

    FIGURE register_latency_slow_ps mean 441.7 min 419.7 max 492.5 spread 72.8 sigma 8.2 (26169 flops)
    FAIL register insertion delay at SS 441.7 ps against a budget of 320.0 ps
    PASS register arrival spread at SS 72.8 ps against a budget of 75.0 ps
    FIGURE gate_offset_slow_ps mean 98.5 min 72.9 max 171.1 (312 gates over 21499 flops, 312 over 50.0 ps)
    FAIL largest gate to register offset at SS 171.1 ps against a budget of 50.0 ps
    FIGURE clock_pin_slew_ps 123.0 at u_filter.gen_bank[1].gen_queue[2].line_q[45]_reg/CLK (325 pins over 60 ps)

The tree left 617 transition misses (run 44: 202), which the global route's repair takes on.

Global route of run 46
----------------------

The router ended its extra iterations with an overflow of 116 (run 44: none), and the repair started
from 4,314 transition misses (run 44: 3,261):

::

    M2   45.12%   1 /  0 /   2
    M4   33.90%   1 /  0 /   7
    M6   10.51%   3 /  1 /  98
    M7   10.15%   0 /  3 /   9
    Total 33.68%  5 /  4 / 116
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_line_buffer.gen_slice\[2\].fill_clk

All 27 regions of the congestion report lie in the strip between the die edge and line buffer bank 0
(x 11 to 23 um, y 2 to 16 um), on the slices' own nets, the head stage's ``head_line`` and the new
``fill_line`` nets, for instance:

::

    srcs: net:_054237_ net:fill_line\[69\] net:head_line\[208\] net:head_line\[63\] ...
    comment: capacity:9 usage:10 overflow:1
    bbox = (22.8000, 13.6800) - (23.3700, 14.2500)

The extraction took the low seven bits of all 16 words of the fill register and of the SRAM read, 224
nets from the eight slices, to find the word ports in one place, and they crossed the strip that the
hold chains had already packed to 75%. The run was stopped in the global route's repair, before any
detailed route. Commit ``269c5e2`` moves the port sums into the slices, which get the base and shift of
the matched and of the current entry from the extraction and send 32 port bits back. Run 47 lays out
that RTL from synthesis with the same flow.

Run 47
------

Run 47 lays out the RTL of ``269c5e2`` from synthesis with the flow of ``4f14fe7``. Synthesis gives
135,826 cells, 130 fewer than run 46, and the starting utilization reads 54.55% (``make utilization``,
listed).

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ns)
     - hold slow / fast (ps)
     - run 46
   * - placement (ideal clocks)
     - -62.4
     - -13.6 (542 endpoints)
     -
     - -59.6, -5.98 ns
   * - tree, after the SLVT swap and hold repair
     - -65.4
     - -5.42 (280 endpoints)
     - +18.9 / +3.2
     - -64.9, -0.31 ns

At placement the worst paths are the filter SRAM's address from ``u_extract.s5_valid`` (-62.4 ps) and the
tracker's ``bitmap`` registers from ``u_tracker.xreq_valid`` (-55.7 ps), both paths of run 44. On the tree
the tracker's allocation gates lead again (-65.4 ps), and the mend's own path follows: from
``u_extract.head_port[10]`` through the lane ports, the lane room and the take to the tracker's
``bitmap`` writeback (-43.0 ps on ``bitmap[110]``, 16 of the worst 20 paths). Run 46 had the word ports
in the same registers but did not show this path among its worst, so its slack moves with placement. It
is the first candidate for the ECO stage and, failing that, for a lane port register a cycle ahead of the
take.

Hold repair on the tree added 15,400 cells in three rounds (14,637, 758 and 5). ``make clock-budget`` on
``4_cts.odb``:

::

    FIGURE register_latency_slow_ps mean 458.9 min 436.5 max 524.6 spread 88.1 sigma 9.3 (26169 flops)
    FAIL register insertion delay at SS 458.9 ps against a budget of 320.0 ps
    FAIL register arrival spread at SS 88.1 ps against a budget of 75.0 ps
    FAIL largest gate to register offset at SS 190.1 ps against a budget of 50.0 ps
    FIGURE clock_pin_slew_ps 119.2 at u_filter.gen_bank[1].gen_queue[4].line_q[43]_reg/CLK (256 pins over 60 ps)

The spread, met by run 44 (55.4 ps) and run 46 (72.8 ps), misses here. The tree left 1,571 transition
misses for the global route's repair.

Global route of run 47
----------------------

The stage's global route had not finished its extra iterations after 1 h 25 min (180 started, with the
non-default rule dropped on 12 clock nets), where run 46's took 14 minutes, so it was stopped. An ad-hoc
global route of ``4_cts.odb`` with the stage's layer adjustments and 5 extra iterations a round, run beside
it, ended with:

::

    M2   45.07%   7 /  1 /  188
    M3   65.27%   1 /  8 /  631
    M4   34.02%   9 /  1 /  353
    M5   42.07%   1 /  6 /  543
    M6   13.15%  12 /  1 / 1301
    M7   14.18%   1 /  5 /  470
    Total 35.65% 31 / 22 / 3486
    Total wirelength: 1818208 um        (run 46: 1709957 um)

Of its 1,107 congested regions, 1,072 lie in the corner x < 40 um, y < 40 um, around line buffer banks 0
and 2 and the strip beside them, and their nets are mostly the slices' own, the ``fill_data`` inputs,
``head_line`` and ``cfg_data``. Run 46 had its 27 regions in the same corner. Moving the port sums into
the slices took 224 nets out of that corner, yet the corner got worse: the base and shift of the
matched entry now run from the extraction to every slice and back as port bits within the match cycle,
and the tree left 1,571 transition misses to repair (run 46: 617). The corner, with the fill inputs, the
slices, the head and drain registers and the SRAM pins' hold chains, is the open cause of this layout.
No detailed route ran, so the pin edge cap's effect on the router is still unmeasured.

``runs/layout_run47_tree.png`` draws run 47's ``4_cts.odb`` (``flow/layout_image.py``), with the eight line
buffer banks at the bottom left.

Not run or not measured: detailed route, the ECO stage, the final views, sign-off and the project's
scripts on a routed database, and ``make check-floorplan`` (``make utilization`` was run on the
macro-placed floorplan of each run).
