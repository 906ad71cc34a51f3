Clock budget: gate copies among their flops
===========================================

Cause
-----

Run 36's worst setup paths at sign-off (-124.5 ps at SS on 628 endpoints) end on the enables of the
tracker's carry and allocation gates and of a context's element gate. Each gate sat above a tree of its
own, so its clock pin was reached 160 ps before the flops that launch into its enable (309.1 against
470.6 ps). The flops were clocked at about 450 ps at SS, partly because the latency balance raised every
group to the latest ones, and 220 clock pins were over the 60 ps transition limit at TT.

We measured run 39 (commit ``6a5106d``, the fixed outline) with the new
``make clock-budget`` (``scripts/clock_budget.tcl``) on its ``4_cts.odb`` and ``5_1_grt.odb``:

::

    FIGURE register_latency_slow_ps mean 478.2 min 446.3 max 537.6 spread 91.3 sigma 9.6 (25665 flops)
    FIGURE gate_offset_slow_ps mean 101.3 min 72.9 max 196.0 (308 gates over 21143 flops, 308 over 50.0 ps)
        196.0 ps u_extract.u_s3_gate.u_icg (519 flops, clock pin at 268.1 ps)
    FIGURE clock_pin_slew_ps 127.7 at u_filter.gen_bank[0].gen_queue[1].line_q[44]_reg/CLK (296 pins over 60 ps)

The slow clock pins sit below gates that hang on the gate taps. The tree builder clusters those gates as
macro sinks, four within 102 um, so a gate tap's leaf net reaches gates far apart
(``clknet_1_0_0_clock_gate_tap_7_3``: 11 gates over 38.5 x 152.3 um), and the slow edge carries on
through the gate and its own tree.

Change
------

- ``flow/clock_trunk.py`` cuts each gate's flops into parts of at most 12 within 20 um and gives every
  part after the first a copy of the gate, with the same enable and test enable, at the part's centre.
  The 314 gates became 2,925 (2,611 copies, all ``ICGx5``). The gate taps are gone. Gates, flops and
  SRAMs share the register taps, and the tree below each tap takes the gates as sinks.
- ``flow/cts.tcl`` builds no tree below a gate. The tree builder still puts the gates (its macro sinks)
  on a tree of their own beside the flops' tree under each tap, now clustered 6 within 25 um instead of
  4 within 102 um.
- A new step delays the early side of each tap (gates or flops) by buffers ahead of it, so that gated
  and free flops of one tap arrive together. The latency balance counts a gate's flops with its tap.
- A tree buffer whose clock pins see more than 50 ps is sized up to ``BUFx16f``.

Trials
------

Every trial starts from run 39's ``3_place.odb``, whose stage digests match those of run 39's build,
and runs the tree stage with ``make build/flow/bulkhead_ipf/4_cts.odb NUM_THREADS=4``. The clock
figures come from ``make clock-budget``, the timing from the stage's own reports.

- A: the copies, with gates counted in their tap's balance group.
- B: A with the tap sides balanced and the gates clustered within 25 um.
- C: parts of at most 48 within 40 um (768 copies), each cut into leaves of 12 with a ``BUFx12`` each,
  so that a gate sits one buffer above its flops. Stopped after the setup stage.
- D: B with every gate's flops balanced as a group of their own, ahead of the gate. Stopped during the
  SLVT swap.
- E: B with the transition upsizing. This is the committed flow. The leaf buffers of C were taken out of
  the script afterwards, and the trunk that it writes on run 39's placement stayed the same (2,611
  copies on 45 taps).
- F: E with every gate moved, after the tree, from the tree builder's gate tree to the input net of the
  nearest leaf buffer of flops, so that the gates are clocked with the flops' tree. Stopped after the
  tree step (below).
- G: E with every gate's flops as a balance group of their own and a single balance step of 25 ps.
  Stopped in hold repair.

Figures at SS are late arrivals with the aged derate, on the tree's estimated wires. Hold cells are
those of the tree stage's repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 39
     - A
     - B
     - C
     - D
     - E (committed)
   * - gates and copies, balance buffers
     - 314, 1,065
     - 2,925, 31
     - 2,925, 16
     - 1,082 with 2,567 leaf buffers, 15
     - 2,925, 3,151
     - 2,925, 16
   * - mean register clock at SS
     - 478.2 ps
     - 357.6 ps
     - 351.0 ps (before repair)
     - 377.3 ps (before repair)
     - not measured
     - 350.9 ps
   * - spread of register arrivals at SS
     - 91.3 ps
     - 101.3 ps
     - 70.7 ps
     - 106.3 ps
     - not measured
     - 70.6 ps
   * - largest gate to flop offset at SS
     - 196.0 ps
     - 47.1 ps
     - 47.1 ps
     - 105.2 ps
     - not measured
     - 47.1 ps
   * - worst clock pin transition (pins over 60 ps)
     - 127.7 ps (296)
     - 60.3 ps (8)
     - 60.3 ps (8)
     - 52.6 ps (0)
     - not measured
     - 49.5 ps (0)
   * - port registers around their mean at SS (limit 55.5 ps)
     - -9.4 to 11.4 ps
     - -51.7 to 13.0 ps
     - -14.1 to 10.7 ps
     - not measured
     - not measured
     - -13.9 to 10.8 ps
   * - setup after the SLVT swap, WNS and TNS
     - -202.7 ps, -32.8 ns
     - -216.9 ps, -48.0 ns
     - -237.5 ps, -48.5 ns
     - -262.3 ps, -36.7 ns
     - -254.5 ps, -64.4 ns (second of three rounds)
     - -237.5 ps, -49.0 ns
   * - setup after hold repair, WNS, TNS and endpoints
     - -202.7 ps, -33.2 ns, 620
     - -222.3 ps, -46.8 ns, 783
     - -247.9 ps, -48.9 ns, 761
     - stopped
     - stopped
     - -247.3 ps, -49.4 ns, 761
   * - hold at SS and FF after repair
     - -6.5 and -13.0 ps
     - +0.4 and +2.8 ps
     - +21.3 and +15.0 ps
     - stopped
     - stopped
     - +21.3 and +15.0 ps
   * - hold cells on the tree
     - 17,926
     - 10,940
     - 11,699
     - stopped
     - stopped
     - 11,933
   * - cells
     - 182,992
     - 176,124
     - 176,734
     - stopped
     - stopped
     - 176,968

The clock figures of B and C were read on ``4_2_tree.odb`` (before the setup and hold stages, which
touch no clock net). C and D were stopped to make room for E, so neither has a figure after hold
repair. Each trial's tree stage took about 18 minutes on four threads, and E's global route 15.

F moved 2,925 gates onto the inputs of the leaf buffers that drive free flops, at 2.1 fF of clock pin
each, and took out 580 cells of the gates' own tree. The number of gates on each net was not limited,
and those nets slowed (44 tree buffers were sized up for transition afterwards). The mean register
clock rose from 345 to 458 ps before the balance, and the balance raised its target to 597 and then
665 ps:

::

    registers 25680 mean_ps 457.5 target_ps 596.7 groups 46
    inserted 285
    registers 25680 mean_ps 606.3 target_ps 665.0 groups 46

A version that spreads the gates over the leaf-buffer inputs by load was not tried.

G balanced every gate's flops as a group of their own, as D did, but with one step of 25 ps, so that
the target stayed at 350 ps (773 buffers). After the SLVT swap it read -238.8 ps and TNS -48.8 ns,
the same as E (-237.5 ps, -49.0 ns), and it was stopped in hold repair.

Global route
------------

E went on to global route with ``make -o build/flow/bulkhead_ipf/4_cts.odb
build/flow/bulkhead_ipf/5_1_grt.odb NUM_THREADS=4``, since comments in the tree scripts had been
edited after E's tree stage. Figures are the stage's own (``5_1_grt_repair.txt``,
``5_1_grt_timing.txt``) and ``make clock-budget`` on ``5_1_grt.odb``, which times the stored global
routes.

::

    before repair: setup wns -251.7 ps, hold wns -3.9 ps (slow role), slew violations 3123
    after slew repair: setup wns -252.4 ps, hold wns -3.4 ps, slew violations 55
    after hold round 2: setup wns -251.4 ps, hold wns 7.6 ps (slow role), cells added 277

.. list-table::
   :header-rows: 1

   * - figure at global route
     - run 39
     - E
   * - overflow, M6 and M7 demand
     - 0, 104,241 and 120,841
     - 0, 87,188 and 79,870
   * - setup before repair
     - -219.9 ps
     - -251.7 ps
   * - transition violations before and after the slew repair
     - 3,263 and 145
     - 3,123 and 55
   * - setup after the repairs, WNS and TNS
     - -206.1 ps, -46.8 ns
     - -251.4 ps, -65.1 ns
   * - hold at SS and FF after the repairs
     - -11.9 and -20.4 ps
     - +22.8 and +14.7 ps
   * - hold cells added at global route
     - 800
     - 277
   * - mean register clock at SS, spread
     - 481.8 ps, 95.1 ps
     - 352.7 ps, 72.6 ps
   * - largest gate to flop offset at SS
     - 202.0 ps
     - 48.6 ps
   * - worst clock pin transition (pins over 60 ps)
     - 125.7 ps (286)
     - 51.7 ps (0)
   * - clock nets that drive both tree cells and registers
     - 0 of 4,765
     - 0 of 4,182

E meets the clock budgets except the mean insertion delay, meets hold at both corners with a third of
the hold cells, and keeps the port registers and clock pins within the limits that sign-off checks, but
it loses 45 ps of setup and 18 ns of TNS at global route. The enable paths of widely spread gates need a
change of placement or RTL either way: with one gate they lose the depth of the gate's tree, and with
copies they carry the span of the flops as data.

Checks
------

``make clock-budget`` on E's ``4_cts.odb`` and ``5_1_grt.odb`` fails on the mean insertion delay alone
and passes the spread, the gate offsets, the clock pin transition and the trunk nets. On run 39's
databases it fails on all four budgets. ``make clock-budget-fails`` on E's ``4_cts.odb`` passes: the
script stops with ``FAIL register insertion delay at SS 350.9 ps against a budget of 1.0 ps``.

What failed or was not checked
------------------------------

- Setup is worse than run 39's on the tree (-247.3 against -202.7 ps, TNS -49.4 against -33.2 ns) and
  at global route (-251.4 against -206.1 ps, TNS -65.1 against -46.8 ns). The gates no longer lose a
  tree's depth, but each enable now has to reach copies spread over the span of the gate's flops, and
  repair_design buffers those nets for transition and length, not for timing. On the worst path the
  element gate of context 4 has 62 flops over 243 um and six copies. Its launching flop is clocked
  121 ps earlier than in run 39 (349.5 against 470.7 ps) and the gate 15 ps earlier (257.9 against
  272.6 ps), but the path from ``address[5]`` to the enable takes 1,199 ps against 1,048 ps. The
  tracker's carry copies read down to -208.5 ps from ``u_extract.front[46]``, with the copy clocked at
  257.6 ps and the launching flop at 360.0 ps. The tree builder keeps the gates on a tree of their own
  below each tap, and the side balance aligns the mean of each side, not each copy. Balancing every copy
  on its own (D) raised the block's mean and lost more. Runs 29 and 30 saw the same trade.
- The insertion delay budget of 320 ps is missed. E reads 350.9 ps on the tree and 352.7 ps at global
  route. Most flops (22,555) have four cells below their tap, not three, because the tree builder gives
  the flops' side of a tap its own root buffer and the larger taps need a third level.
- Clock pin transition was read at SS and FF, on estimated wires and on global-route parasitics, not at
  TT, where sign-off's clocks check reads it, and not on extracted parasitics.
- Not run: detailed routing, extraction, sign-off, the clock-layer script on routed wire, the scan shift
  simulation and the equivalence checks on a netlist with 2,611 gate copies.
- The copies' enable and test enable nets were buffered by the flow's own repair_design, and the
  transition violations on the tree (116 against 251 in run 39) were not traced one by one.
- C and D were stopped before hold repair, and their clock figures were read before the setup stage
  or not at all.
