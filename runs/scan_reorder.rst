Run 26: scan chains reordered by leaf clock net after the tree
==============================================================

Hold repair in run 25 added 34,118 cells, 17% of the 199,667 cells on the tree. Of the 19,752 pins at the
end of a hold chain in its ``4_cts.odb``, 15,411 are scan inputs (``SDFHx1`` SI), 3,353 data inputs and
988 SRAM inputs.

Cause
-----

``flow/scan_stitch.py`` stitches the chains by location after global placement, before the clock tree
exists. Consecutive flops of a chain then often hang on different leaf clock nets. Two leaves that are
balanced at the slow corner can differ by tens of picoseconds at the fast one, and a shift path has only
the flop's clock-to-QN (about 35 ps) against it, so most shift paths failed the 15 ps hold margin. Of the
25,415 SI links, 6,262 joined two flops of one leaf.

Change
------

On a trial branch, a new stage, ``4_2_reorder`` (``flow/scan_reorder.py``), runs on ``4_2_tree.odb``. Each chain keeps its
flops, its length and its ports. Within a chain the flops are grouped by the net on their clock pin; a
group takes the place of its first member in the old order, and its members keep the old order. A chain
still never ends on an output register. Only SI pins and the inputs of the ``scan_out`` port buffers move,
and 110 placement buffers whose only load was a moved SI pin are removed. ``4_3_setup`` reads the
reordered database, and ``make scan-shift`` traces its expected chains on it, following buffers on a scan
path.

::

    chains 8, lengths 3177 to 3178, 25423 flops, same-clock SI links 6262 before and 22154 after of
    25415, 19010 pins moved, 110 buffers and 110 nets removed, scan wire 80276 to 99480 um

Result
------

Run 26 is run 25's ``4_2_tree.odb`` with the new stage, then the tree's repair stages and global route,
in a separate build folder.

.. list-table::
   :header-rows: 1

   * - figure (``4_cts.odb``, estimated wires)
     - run 25
     - run 26
   * - hold endpoints, rounds 1, 2 and 3
     - 19,706, 1,293 and 51
     - 7,143, 825 and 42
   * - hold cells
     - 34,118
     - 14,247
   * - hold-chain endpoints on SI, D and SRAM pins
     - 15,411, 3,353 and 988
     - 2,833, 3,329 and 991
   * - cells
     - 199,667
     - 180,168
   * - setup at SS, WNS and TNS
     - -341.2 ps, -151.8 ns
     - -340.9 ps, -159.3 ns
   * - hold after repair, slow and fast
     - -10.6 and -16.0 ps
     - -16.7 and -18.7 ps
   * - transition violations
     - 210
     - 143
   * - port register spread, slow and fast
     - 49.1 and 34.2 ps
     - 49.1 and 34.2 ps

The hold misses left after repair are the same ``u_context`` data paths as before, capped by their setup
slack. Of the 2,833 SI pins that still end a hold chain, 2,425 follow a flop on another leaf.

Setup TNS is 5.4 ns worse already on ``4_2_reorder.odb``, before any repair (WNS -332.0 ps on both). A
moved SI pin joins its predecessor's QN net wherever that net runs, and on a few high-fanout registers the
extra wire is long: the flop after ``u_extract.s2_head_reg`` is now 21.0 um away, against 3.2 um.
``repair_design`` in ``4_3_setup`` put 607 buffers on 256 nets, against 125 on 63. Hanging such an SI pin
on a leaf of the QN net's buffer tree, or ordering the groups to keep scan wire short, was not tried.

At global route, setup improves and hold does not:

.. list-table::
   :header-rows: 1

   * - figure (``5_1_grt.odb``, global-route parasitics)
     - run 25
     - run 26
   * - setup at SS, WNS and TNS
     - -366.3 ps, -295 ns
     - -350.4 ps, -261 ns
   * - hold at SS, WNS and TNS
     - -32.9 ps, -0.7 ns
     - -120.4 ps, -24.3 ns
   * - hold at FF, WNS and TNS
     - -36.8 ps, -7.1 ns
     - -133.1 ps, -50.8 ns
   * - overflow, wire
     - 0, 1,711,761 um
     - 0, 1,655,769 um

The worst hold misses of run 26 at global route are the write data of the line buffer's SRAMs and
the line buffer's slice registers. The SRAM's clock reads 443.7 ps at FF against 256.8 ps at the launching
``u_fill_in`` register, where run 25's worst capture clock read 340.9 ps. On the tree's estimated wires the
same run read -18.7 ps, so the line buffer's clock grows by about 100 ps at global route. Why it grows in
run 26 and not in run 25 was not traced. The reorder is therefore not adopted, and stays on its branch
until that is understood; the flow has no repair after global route that would absorb it.

Checks
------

``make scan-shift`` on a copy of run 26's ``4_cts.odb``, with nets renamed as ``flow/final.tcl`` does,
passed all eight chains with no wrong bit. The same netlist against the chain order traced on
``3_2_scan_chains.odb`` fails all eight chains (3,167 to 3,176 flops a chain hold the wrong bit), so
the check sees the reorder. ``scripts/scan_order.py`` now follows buffers on a scan path, and writes the
same listing as before on ``3_2_scan_chains.odb``.

Not run: detailed routing and sign-off of this flow, ``make scan-shift-fails``, and a path-by-path
reading of the line buffer's clock at global route.

Later
-----

The line buffer's clock at global route was traced on run 26's database with the global route run again:
the level-1 net ``clknet_1_0_0_clock_gate_tap_0_0`` below a clock gate tap, whose loads span 213 um from
y = 11.6 to 224.6 um, had 500 um of route guides on M5 to M7 in run 26 against 294 um in run 25 (87.2 fF,
with 490 ps of slew at its far end). The extra scan wire round it is the likely reason for the detour;
that was not shown. The reorder is adopted in run
28's flow, together with slew and hold repair on global-route parasitics, which reach such nets before
detailed routing (runs/third_flow_run.rst).

Chain ends at the scan_out pins
-------------------------------

Run 36's sign-off read output setup of -41.2 ps at SS on ``scan_out[0]``, from
``u_fill_in.data_q[135]_reg``. In the functional mode every ``scan_out`` port carries the 555 ps output
delay, and the chain's last flop drives it from its QN. All eight scan pins sit at the top of the pin edge
(y = 272.7 to 274.2 um), while the stitch cuts the flops into eight horizontal bands from the bottom of
the die up. Each chain therefore ended at the top-left corner of its own band, up to 246 um below its
pin, and the reorder kept a flop of that band last.

Ordering within a chain cannot cure this, because a chain below the top band holds no flop near the pins.
We ran the reorder alone, choosing each chain's last flop as its free flop nearest the pin, on a copy of
run 39's ``4_2_tree.odb``. Chain 0 then ends 236.5 um from its pin, against 237.6 um in run 39.

Change
~~~~~~

``flow/scan_stitch.py`` now takes the eight free flops nearest the scan pins first, one for each chain,
nearest its own ``scan_out``, and cuts the other flops into bands as before. Each chain runs through its
band and ends on its reserved flop. The one long link up the edge is then a shift path from the band's
last QN to that flop's SI. ``flow/scan_reorder.py`` ends each chain on its free flop nearest the pin and
moves that flop's leaf group to the end, so no group is split and the stitch's choice is kept. Output
registers are never chosen, as before. The reorder prints each chain's last-flop distance to its pin.

Result
~~~~~~

We ran the new stitch on a copy of run 39's ``3_1_global_place.odb``, and then ``3_place``,
``4_1_trunk``, ``4_2_tree`` and ``4_2_reorder`` of the same commit, in a separate build folder. The eight
chains now end on ``u_context.gen_context[3].base[20]`` to ``[27]``, about 4 um right of the pins.
Distances are Manhattan, from the flop's centre to the pin's centre, on ``4_2_reorder.odb``.

.. list-table::
   :header-rows: 1

   * - chain
     - run 39, last flop
     - distance (um)
     - new stitch and reorder
     - distance (um)
   * - 0
     - ``u_fill_in.data_q[155]``
     - 237.6
     - ``base[21]``
     - 4.8
   * - 1
     - ``u_fill_in.data_q[310]``
     - 204.6
     - ``base[24]``
     - 3.8
   * - 2
     - ``u_fill_in.data_q[486]``
     - 165.6
     - ``base[25]``
     - 4.5
   * - 3
     - ``u_observe_in.obs_addr_q[11]``
     - 128.3
     - ``base[27]``
     - 4.3
   * - 4
     - ``u_observe_in.obs_value_q[11]``
     - 105.6
     - ``base[26]``
     - 4.4
   * - 5
     - ``u_observe_in.obs_value_q[144]``
     - 69.3
     - ``base[23]``
     - 5.1
   * - 6
     - ``u_observe_in.obs_value_q[218]``
     - 34.5
     - ``base[22]``
     - 5.8
   * - 7
     - ``u_context.gen_context[1].demand[18]``
     - 9.3
     - ``base[20]``
     - 5.8

The reorder's summary is close to run 39's:

::

    run 39: chains 8, lengths 3208 to 3209, 25665 flops, same-clock SI links 6216 before and 22414 after
    of 25657, 19299 pins moved, 115 buffers and 115 nets removed, scan wire 80323 to 101481 um
    new:    chains 8, lengths 3208 to 3209, 25665 flops, same-clock SI links 6221 before and 22408 after
    of 25657, 19284 pins moved, 107 buffers and 107 nets removed, scan wire 81331 to 102293 um

Placement is unchanged in effect (``3_place_timing.txt``: WNS -130.8 ps on both, TNS -58.51 against
-58.59 ns, 159,967 cells against 159,966), and so is the tree's latency balance (mean 464.2 ps, target
474.9 ps, 183 cells inserted on both).

Output setup to ``scan_out`` at SS, aged, on ``4_2_reorder.odb`` with placement-estimated wires and
before any repair, read with ``report_checks -to`` in a session loaded as ``flow/clock_load.tcl`` does:

.. list-table::
   :header-rows: 1

   * - port
     - run 39, arrival and slack (ps)
     - new, arrival and slack (ps)
   * - ``scan_out[0]``
     - 963.9, 32.5
     - 593.3, 403.1
   * - ``scan_out[1]``
     - 924.1, 72.3
     - 599.2, 397.2
   * - ``scan_out[2]``
     - 843.4, 153.0
     - 599.6, 396.8
   * - ``scan_out[3]`` to ``[7]``
     - 608.6 to 773.6, 222.8 to 387.8
     - 592.3 to 602.0, 394.4 to 404.2

In run 39 the flop's QN drives the long wire to ``scan_out[0]`` (44.0 fF, 264.5 ps, 551.7 ps of slew),
and the port buffer takes another 210.4 ps from that slew. Run 36's -41.2 ps was read on extracted parasitics after
repair, so the two figures are not comparable one to one.

Checks
~~~~~~

- ``scripts/scan_order.py`` traces all eight chains on the new ``4_2_reorder.odb`` from ``scan_in`` to
  ``scan_out``, with the same lengths, first and last flops as the reorder's own list. On run 39's
  ``4_2_tree.odb`` with the reorder alone it does the same.
- ``scripts/check_floorplan.py`` on the new ``3_2_scan_chains.odb`` meets every target, with chain
  balance 3,208 to 3,209 flops and all 25,665 flops on chains.
- A trace of each chain's last QN net through buffers finds no port other than ``scan_out``, on both
  databases.

- Each long link hangs on the QN net of the flop that ends its band, which also drives functional
  logic. On the same estimated wires, the worst setup path through each of those eight QN pins has
  349.6 ps of slack or more (the least on ``u_context.gen_context[3].base[19]``, which ends chain 7's
  band, to its context's element gate).

Not checked: ``4_3_setup`` was started twice after the reorder and stopped both times within five minutes,
because the machine's available memory had fallen to 0.2 and 1.3 GB beside a detailed route, so there is
no figure after slew, setup and hold repair. Timing with extracted parasitics, shift-mode hold on the new
links, ``make scan-shift`` and sign-off will come from the next full run.
