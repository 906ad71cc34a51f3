Runs 32 and 33: one kind of load on each clock net
==================================================

Cause
-----

The clock-layer script found 25,740.6 um of trunk wire off M6 and M7 on 1,631 of 3,768 trunk nets in run
25's routed database. The global router holds a net marked as a clock to M6 and M7 only while it drives
no register clock pin, and the tree builder hangs the clock gates below the tap trees beside registers.
It also adds dummy loads there. A net that drives a gate, a tree buffer or a dummy load as well as
registers therefore counts as trunk in the script but is routed on every layer like a leaf net. Run 28's
global route has 1,493 such nets, and 37,241 um of their guides lie off M6 and M7 (boxes longer than
1.5 um, so that pin-access stacks are left out).

Change
------

After the tree is built and the SRAMs are hung, each clock net that drives both kinds of load is split.

- Run 32 moves the registers of such a net to a new ``BUFx12`` at their centre, so the net keeps only
  tree loads.
- Run 33 moves the tree loads up to the input net of the tree builder's buffer that drives the net, and
  keeps the register side as it was. The latency balance then delays a moved gate again ahead of its
  gate, as it does for every early gated group. A net driven by a tap or a gate would still have its
  registers split off as in run 32. In run 33 every one of the 1,493 nets had a tree buffer as its
  driver, and 1,519 loads moved.

Both runs start from run 28's trunk (``4_1_trunk.odb``) with run 28's flow otherwise.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
     - run 32 (registers split off)
     - run 33 (tree loads moved up)
   * - tree, setup at SS after hold repair, WNS and TNS
     - -111.9 ps, -1.9 ns
     - -136.4 ps, -1.9 ns
     - -118.6 ps, -1.6 ns
   * - failing setup endpoints on the tree
     - 65
     - 59
     - 50
   * - hold at SS and FF on the tree
     - -24.0 and -26.3 ps
     - +11.9 and -2.1 ps
     - -2.6 and +1.2 ps
   * - hold cells on the tree
     - 15,432
     - 16,901
     - 17,013
   * - port register spread at SS (limit 55.5 ps)
     - 25.5 ps
     - 64.2 ps
     - 20.5 ps
   * - transition violations on the tree
     - 213
     - 221
     - 483
   * - cells, and area with the SRAMs
     - 181,501, 31,555 um2
     - 184,479, 32,013 um2
     - 183,067, 31,666 um2
   * - global route before its repairs, setup and hold at SS
     - -152.2 and -89.7 ps
     - -151.9 and -67.3 ps
     - -144.0 and -51.4 ps
   * - global route overflow (M6 and M7)
     - 0
     - 0
     - 391 (170 and 220)
   * - global route after its repairs, setup WNS and TNS at SS
     - -175.9 ps, -45.3 ns
     - -160.7 ps, -29.6 ns
     - none, stopped
   * - global route after its repairs, hold at SS and FF
     - -22.9 and -39.0 ps
     - -50.8 and -57.5 ps
     - none, stopped
   * - trunk nets with register loads at global route
     - 1,493
     - 0
     - not read
   * - trunk guides off M6 and M7 (boxes over 1.5 um)
     - 37,241 um on 1,610 nets
     - 5,264 um on 237 nets
     - not read

The global-route figures come from ``flow/route.tcl``'s own reports and, for the layers, from the global
routes stored in each ``5_1_grt.odb``.

- Run 32 takes the clock gates' and tree buffers' nets off the lower layers: the guides off M6 and M7 fall
  from 37,241 to 5,264 um. What is left runs on the designed trunk's spine nets (``clock_spine``,
  ``clock_spine_low``), on the balance's delay buffers and on short pieces near tree buffers. But the
  registers of a split net arrive one buffer later than the other registers of their group, which the
  latency balance cannot see, so the port registers' spread breaks its limit (64.2 ps against 55.5 ps),
  and hold at global route is worse than run 28's.
- Run 33 keeps the registers where they were, and the tree reads close to run 28's with a lower port
  spread. Its first global route ended with 391 overflow on M6 and M7 (at most 5 over on one edge), and
  the incremental route after the slew repair stopped on it (``GRT-0116``). Almost all of it lies in one
  global-route cell of the line buffer, on the root nets of two clock gates' trees
  (``clknet_0_u_line_buffer.gen_slice[2].stage_clk`` and ``gen_slice[3].fill_clk``), while the whole of
  M6 and M7 is only 11 to 12% used. We have not yet looked at which moved loads these nets took.

  ::

      violation type: Horizontal congestion
        srcs: net:clknet_0_u_line_buffer.gen_slice\[2\].stage_clk net:clknet_0_u_line_buffer.gen_slice\[3\].fill_clk
        comment: capacity:19 usage:202 overflow:183
        bbox = (18.2400, 29.6400) - (18.8100, 30.2100) on Layer -

  The moved loads also left 123 tree buffer inputs over the 100 ps transition limit at SS
  (up to 117.2 ps) on the estimated wires of the tree, against 0 in run 28. The clock pins over 60 ps
  stayed as they were (296 against 299).

Neither way is adopted yet, and the flow stays as in run 28. The next step is run 33's way with a
stronger driver for the nets that took loads, and a look at the overflowing cell. Run 34, which upsizes
those drivers from ``BUFx12`` to ``BUFx16f`` (549 of them), was stopped in its setup repair on the tree
to give the router and the sign-off run the machine's memory, so it has no result.

Run 37: dummy loads removed
---------------------------

Run 37 starts from run 36's placement, which is run 28's, and runs the tree with run 33's way of moving
loads. Its split report (``4_cts_split.txt``) shows what the mixed nets carry besides registers. On
1,491 of the 1,493 nets it is a dummy load of the tree builder, a ``BUFx12``, ``INVx*`` or ``CKINVDCx*``
with no output, so nearly all of run 33's 1,519 moved loads were dummies. Moved up, they loaded the nets
above, which gave run 33 its transition violations on the tree. A dummy only slows its own net towards
its neighbours, so it is now removed. Of the rest, the clock buffers of the descriptor table's and the
detector's SRAMs move up (they sat on nets with registers), and two registers move down to a leaf net.

::

    dummy_loads_removed 1491 registers_down 2 loads_up 5 registers_split 0 drivers_upsized 0

No net needed its registers split off a tap or a gate, and no receiving net came near the 60 ps limit
(55.7 ps at worst), so nothing was upsized. No trunk net drives a register after the tree stage. The
five SRAMs see their clock at 491 to 500 ps at SS, against 527 to 536 ps in run 36.

A first global route with the flow of ``ee0dff1`` overflowed M6 and M7 (390) as run 36 did (459), and
stopped on it after the slew repair. In the guides every cell edge over capacity on M6 or M7 is used by
clock nets alone: the root nets of clustered gate trees, such as the tracker's carry and descriptor gates
of 16 entries, the request's row gates and the filter's windows, with the balance's delay buffers
beside them. A second attempt with 10% of M6 and M7 held back and the tree's spacing rule taken off routed
with no overflow. The run recorded here instead uses the committed global route of ``b08b274``, which
cuts nothing on M6 and M7 and keeps the spacing rule, so that it differs from run 36 only in the tree.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - run 36
     - run 37
   * - tree after hold repair, setup WNS and TNS, failing endpoints
     - -112.2 ps, -1.9 ns, 65
     - -110.6 ps, -1.8 ns, 62
   * - hold at SS and FF on the tree
     - -24.0 and -26.3 ps
     - -24.4 and -26.5 ps
   * - port register spread on the tree, SS and FF (limit 55.5 ps)
     - 25.5 and 17.2 ps
     - 28.5 and 19.0 ps
   * - transition violations on the tree
     - 209
     - 224
   * - clock pins over 60 ps (over 100 ps), worst
     - 307 (113), 124.2 ps
     - 304 (115), 124.2 ps
   * - cells and clock tree cells
     - 181,501 and 6,007
     - 179,894 and 4,510
   * - trunk nets with register loads
     - 1,493
     - 0
   * - global route overflow
     - 0
     - 0
   * - global route before its repairs: setup, hold (slow role), transition violations
     - -103.2 ps, -35.2 ps, 3,221
     - -99.9 ps, -39.7 ps, 3,229
   * - global route after its repairs: setup WNS and TNS
     - -103.4 ps, -5.3 ns
     - -104.0 ps, -6.6 ns
   * - global route after its repairs: hold at SS and FF, hold cells
     - -22.5 and -26.1 ps, 559
     - -27.2 and -30.6 ps, 472
   * - transition violations after the slew repair at global route
     - 94
     - 78
   * - trunk guides off M6 and M7 at global route (boxes over 1.5 um)
     - 35,197 um on 1,534 nets, 33,322 um of it on nets with register loads
     - 2,147 um on 58 nets, none with register loads

Clock pin slews are counted on the tree's estimated wires. The extra transition violations on the tree
are data pins of the repair's own choosing. The guides are read from each ``5_1_grt.odb`` as in run 32.

The split does what runs 32 and 33 aimed at. No clock net above the leaf buffers drives a register, the
tree's timing, hold and port spread stay close to run 36's, and the off-layer trunk guides fall from
35,197 to 2,147 um. What is left lies on M4 and M5, on trunk nets that drive no register, most of it on
the trees of the extraction stages (``u_extract.s3_clk`` to ``s5_clk``). We have not found why the
router leaves the clock layers on them.

The detailed route of run 37 was started with three passes (``DRT_END_ITER=2`` on the command line,
12 threads) beside run 36's sign-off run. Its first pass ended after 58 minutes, slowed by swap, with
63,842 violations (run 36: 62,714). Seven minutes into the second pass swap reached 77 GB, and a
watchdog stopped the router so that the sign-off run kept its memory. Run 37 therefore has no routed
database, and the clock-layer script has no figure on its wires.

Not run or not checked:

- the clock-layer script on routed wire, and a routed pass after the first;
- the port register spread and clock pin slews at global route, which were read on the tree only;
- the upsizing and the split off a tap or a gate, which did not act in this run.

The split is kept on a branch for now. It goes into the flow with the next routed run, so that the
clock-layer figure and the sign-off run come from the same database.
