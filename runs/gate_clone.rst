Run 29: clock gates split by location, not adopted yet
======================================================

Cause
-----

After the filter change and the SLVT swap (run 28), the worst setup paths on the tree end on the enables
of the tracker's carry and allocation clock gates and of the contexts' element gates (-85.7 to -111.9 ps
at SS on estimated wires). Each gate's clock pin is reached 150 ps or more before the registers that
launch into it, because the tree below a gate (the tree builder's buffers for up to 64 registers spread
over the block) adds that much.

Change
------

On a trial branch, ``flow/gate_clone.py`` runs on run 28's ``3_place.odb``. It splits the registers of
each clock gate, by halving the longer side of their bounding box, into parts of at most 16 registers
within 25 um in x and y. Each part gets a copy of its gate, with the same clock, enable and test enable,
at the part's centre, and ``flow/cts.tcl`` builds no tree below a gate with at most 16 loads. The gates
that drive an SRAM are kept.

::

    gates 314, kept 10, split 287, copies added 1941, gates moved to their part 304

Result
------

Run 29 is run 28's placement with the split, then run 28's flow (trunk, tree, scan reorder, SLVT swap,
hold repair, global route with repair) in a separate build folder.

.. list-table::
   :header-rows: 1

   * - figure (``4_cts.odb``, estimated wires)
     - run 28
     - run 29
   * - setup at SS, WNS and TNS
     - -111.9 ps, -1.9 ns
     - -110.0 ps, -5.4 ns
   * - failing setup endpoints
     - 65
     - 148
   * - hold at SS and FF after repair
     - -24.0 and -26.3 ps
     - +24.9 and +14.7 ps
   * - hold cells
     - 15,432
     - 9,821
   * - clock tree cells, and mean register clock arrival at SS
     - 6,007; 435.7 ps
     - 2,760; 320.6 ps
   * - cells
     - 181,501
     - 174,937
   * - transition violations
     - 213
     - 1,238
   * - port register spread at SS (limit 55.5 ps)
     - 25.5 ps
     - 50.2 ps

At global route, with the repairs of run 28's flow (slew, then two rounds of hold):

.. list-table::
   :header-rows: 1

   * - figure (``5_1_grt.odb``, global-route parasitics)
     - run 28
     - run 29
   * - setup at SS before the repairs
     - -152.2 ps
     - -133.7 ps
   * - transition violations before and after slew repair
     - 3,835 and 258
     - 5,377 and 1,704
   * - setup at SS, WNS and TNS
     - -175.9 ps, -45.3 ns
     - -146.2 ps, -15.0 ns
   * - hold at SS and FF
     - -22.9 and -39.0 ps
     - +27.6 and +15.0 ps
   * - hold cells added at global route
     - 2,847
     - 668
   * - wire and routed nets
     - 1,653,298 um, 175,505
     - 1,606,784 um, 170,062

On the tree the split gave shorter latencies and met hold with a third fewer hold cells, but setup was
no better; at global route it reads 30 ps better, with TNS a third of run 28's and hold met. On the worst
path, from the extraction's ``front[33]`` to the tracker's carry gate, the launching register is itself
behind a split gate: it is clocked at 354.3 ps, one gate delay (56 ps, with 16 loads and 60 ps of slew)
after its gate, while the capturing gate's clock pin, on the same level of the tree, reads 234.6 ps with the
early derates. The enable still has one gate delay and the derates' difference less, and the enable nets
now reach up to 57 gates, which repair buffers, so the data path grew. The gates at their slew limit
(16 loads on ``ICGx4``) give the transition violations.

The gates' loads are at the clock transition limit: the worst clock pin reads 64.6 ps on the tree
(limit 60 ps; run 28: 124.2 ps at a filter queue register), and 1,704 pins stay over a limit after the
slew repair at global route, which does not touch clock nets. The port registers' spread, 50.2 ps on the
tree, is near its 55.5 ps limit. The split is therefore not adopted in this form: smaller parts or a
stronger gate for the larger parts, and the port registers' balance, come first. Run 28 was routed;
run 29 stopped at global route.

Run 30: parts of at most 12 within 20 um
----------------------------------------

Run 30 repeated the split on run 28's placement with parts of at most 12 registers within 20 um, for
less load on each copy. It added 2,634 copies (run 29: 1,941).

.. list-table::
   :header-rows: 1

   * - figure (``4_cts.odb``, estimated wires)
     - run 28
     - run 29
     - run 30
   * - setup at SS, WNS and TNS
     - -111.9 ps, -1.9 ns
     - -110.0 ps, -5.4 ns
     - -141.5 ps, -9.5 ns
   * - failing setup endpoints
     - 65
     - 148
     - 217
   * - hold at SS and FF after repair
     - -24.0 and -26.3 ps
     - +24.9 and +14.7 ps
     - +23.0 and +14.1 ps
   * - hold cells
     - 15,432
     - 9,821
     - 10,086
   * - cells
     - 181,501
     - 174,937
     - 176,664
   * - transition violations
     - 213
     - 1,238
     - 1,798
   * - port register spread at SS (limit 55.5 ps)
     - 25.5 ps
     - 50.2 ps
     - 47.4 ps

Smaller parts did not lower the transition violations, and setup read 30 ps worse than run 29, since the
enable nets reach more copies. At global route, before its repairs, run 30 read -172.3 ps with 5,915
transition violations (run 29: -133.7 ps and 5,377). The session ended during its repairs, so run 30 has
no figure after them. The split stays unadopted.
