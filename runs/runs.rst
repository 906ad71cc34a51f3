Runs
====

Each row is one run of the flow on the whole block at the slow corner (SS, 0.63 V, 100 C, aged late
derate 1.1025, 5% OCV, 30 ps setup uncertainty plus 25 ps for the clock tree still to come, ideal clocks,
wires estimated from placement). Hold, routing overflow and DRC are not measured before the clock tree and
detailed routing. Records of the runs that decided something are beside this table.

The RTL is frozen at commit 78c355a, and run 10 is the first run on it. Runs 28 and on add one change
after freeze, in the filter (commits 7bf78aa and d0e4cb3), whose reason is run 25's sign-off setup report
(filter_spare_slots.rst). Runs 8 and on also give hold and
the tree's figures where the clock stage ran, with estimated wires. From run 15 on, the fast corner's hold
is read under the fast role's derates. Run 17 is the first with extracted parasitics, read by sign-off at
SS, TT and FF.

Runs 19 and 20 ran the same flow on the same netlist: their placed databases are equal byte for byte, but
the tree stage's hold repair already differs by one endpoint in its second round (1,295 against 1,294 with
six threads), and at global route setup read -358.4 and -356.8 ps and fast-corner hold -44.9 and
-92.0 ps. Differences of that size between later runs are the flow's own spread, not the change made.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells (synthesis)
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - 179c14d with c69184f
     - placement and repair
     - 112,803
     - -1,356.7
     - -4,489
     - not measured
     - not measured
     - not measured
     - 16,195 (synthesis)
     - first_synthesis.rst, carry_chains.rst
   * - 2
     - 07e09ea
     - global placement, three attempts stopped
     - 112,803
     -
     -
     - not measured
     - not measured
     - not measured
     -
     - global_placement_mode.rst
   * - 3
     - 07e09ea
     - placement and repair
     - 114,614
     - -1,172.1
     - -4,637
     - not measured
     - not measured
     - not measured
     -
     - carry_chains.rst
   * - 4
     - 07e09ea
     - placement and repair
     - 117,634
     - -649.4
     - -2,630
     - not measured
     - not measured
     - not measured
     -
     - carry_chains.rst
   * - 5
     - 5554f61, flow 293d8e3
     - placement and repair
     - 142,560
     - -912.2
     - -2,358
     - not measured
     - 0.20% of tiles (global placement estimate)
     - not measured
     - 19,041 (synthesis), 63% after repair
     - placed_timing.rst
   * - 6
     - 2e3bbe7, flow ac25f0c
     - placement and repair
     - 144,570
     - -510.8
     - -1,517
     - not measured
     - 0.17% of tiles (global placement estimate)
     - not measured
     - 19,146 (synthesis), 64% after repair
     - placed_timing.rst, scan_enable_tree.rst
   * - 7
     - 2e3bbe7, flow f2b0cf3 with the filter banks moved
     - placement and repair
     - 144,570
     - -414.0
     - -1,402
     - not measured
     - 0.20% of tiles (global placement estimate)
     - not measured
     - 19,146 (synthesis), 64% after repair
     - filter_placement.rst
   * - 8
     - b161674, flow 5d38855
     - placement and repair
     - 146,318
     - -142.2
     - -267
     - not measured
     - 0.14% of tiles (global placement estimate)
     - not measured
     - 31,743 after repair (65%), 188,049 cells
     - this table
   * - 8, clock stage
     - 9fa139d, flow bf3faa7
     - clock tree and latency balance (timing repair stopped unfinished)
     - 193,494 after the tree
     - -433.9 (clock gate enables)
     - -645
     - -127.6 ps slow, -89.0 ps fast, before repair
     - none in a global route of the tree
     - not measured
     - not measured
     - clock_tree.rst
   * - 9
     - de69c96 (contexts bound to a core)
     - placement and repair
     - 129,566
     - -290.6
     - -1,000
     - not measured
     - not measured
     - not measured
     - 29,509 after repair (65%), 167,671 cells
     - context_copy.rst
   * - 10
     - 78c355a (frozen), flow e9aa9d2, route stage 2860499
     - detailed route (running at the stop of the second day)
     - 129,784
     - -315.0 placed; -601.4 on the tree, no repair; -637.9 at global route
     - -933 placed; -1,335 on the tree; -1,588 at global route
     - -133.7 ps slow, -108.0 ps fast, on the tree, no repair; -141.2 ps at global route
     - 272 (at most 4 a gcell) after 15 extra iterations
     - not measured
     - 29,632 after placement repair (64%), 172,711 cells on the tree
     - full_run.rst, context_copy.rst
   * - 11
     - 78c355a (frozen), flow 2abed78 (LVT first, own hold repair)
     - clock tree with setup and hold repair; global route stopped to free memory for run 10's router
     - 129,751
     - -231.3 placed; -437.0 on the tree, -285.5 after repair of the worst endpoint
     - -523 placed; -749 on the tree, -253 after repair
     - -4.1 ps slow, -13.4 ps fast, 10 endpoints, after hold repair (estimated wires)
     - not measured
     - not measured
     - 189,584 cells on the tree, 24,298 of them hold cells
     - lvt_and_hold.rst
   * - 12
     - 78c355a (frozen), flow 2abed78 with a region for the filter's registers
     - placement and repair
     - 129,751
     - -231.3
     - -523
     - not measured
     - not measured
     - not measured
     - 159,476 cells after placement
     - filter_region.rst
   * - 13
     - 78c355a (frozen), flow fb49134 (BUFx2 hold chains), run 11's placement and tree
     - clock tree with setup and hold repair, then global route
     - 129,751
     - -285.1 after repair of the worst endpoint; -350.5 at global route
     - -257 after repair; -381 at global route
     - +0.3 ps slow, -13.4 ps fast, 6 endpoints (estimated wires); -25.2 ps at global route
     - 485 (at most 6 a gcell, 458 of it on M6 and M7)
     - not measured
     - 209,368 cells on the tree, 44,082 of them hold cells
     - lvt_and_hold.rst
   * - 14
     - 78c355a (frozen), flow fb49134 with the filter's registers in a placement group
     - global placement (stopped before repair)
     - 129,751
     - -1,614 before any buffering (run 11: -801 at the same point)
     - -2,417 before any buffering
     - not measured
     - not measured
     - not measured
     -
     - filter_region.rst
   * - 15
     - 78c355a (frozen), flow 65e2310 and d46f878 (fast-corner derates in hold repair, no setup repair
       on the tree, router without the timer)
     - detailed route, stopped at the start of pass 3 with 11,475 violations
     - 129,751
     - -231.3 placed; -438.4 on the tree; -479.5 at global route
     - -523 placed; -752 on the tree; -910 at global route
     - +0.3 ps slow, -4.6 ps fast, 1 endpoint (estimated wires); -121.1 ps slow, -126.5 ps fast at
       global route (127 endpoints slow)
     - 412 (at most 4 a gcell, 403 of it on M6 and M7)
     - 11,475 router violations after pass 2 (not a sign-off figure)
     - 197,553 cells on the tree, 32,267 of them hold cells
     - first_routed_run.rst
   * - 16
     - 78c355a (frozen), flow fbbf636 (router stopped after its first pass), run 15's global route
     - detailed route, stopped 5 minutes into pass 1 (the setting ran two passes, not one)
     - 129,751
     - as run 15
     - as run 15
     - as run 15
     - as run 15
     - 59,801 router violations after pass 0, the same as run 15's
     - as run 15
     - first_routed_run.rst
   * - 17
     - 78c355a (frozen), flow 3fb362d (SRAM clocks fixed, one router pass) and 1e857f9 (supply pins of
       the trunk's buffers), run 15's placement
     - GDS and the full sign-off run
     - 129,751
     - -438.4 on the tree; -666.9 at global route; -682.3 extracted (SS), -168.2 (TT)
     - -751 on the tree; -938 at global route; -1,040 extracted (SS)
     - +0.3 ps slow, -4.6 ps fast on the tree; extracted -128.0 ps SS (215 endpoints), -133.2 ps FF
       (751 endpoints)
     - 381 (at most 5 a gcell, 367 of it on M6 and M7)
     - 60,463 router violations after pass 0; sign-off routing, DRC and LVS fail (4,260 shorts)
     - 25,837 routed (197,115 cells, 31,829 of them hold cells)
     - full_signoff_run.rst
   * - 18
     - 78c355a (frozen), flow 1e857f9 with 4.32 um between the line buffer's SRAM rows and the tree
       stage's dummy-load fix (197aed0)
     - hold repair, stopped: legalization failed on 150 cells
     - 129,751
     - -123.4 placed; -303.7 on the tree after slew repair
     - -81 placed; -196 on the tree after slew repair
     - not measured
     - not measured
     - not measured
     - 22,342 placed (159,612 cells)
     - line_buffer_gaps.rst
   * - 19
     - 78c355a (frozen), flow 0eee163 (run 18's gaps, columns 21.6 um from the edge)
     - global route
     - 129,751
     - -91.5 placed; -341.2 on the tree; -358.4 at global route
     - -24 placed; -152 on the tree; -304 at global route
     - -10.7 ps slow, -16.0 ps fast on the tree (estimated wires); -45.2 ps slow, -44.9 ps fast at
       global route
     - 0
     - not measured
     - 199,668 cells on the tree, 34,119 of them hold cells
     - line_buffer_gaps.rst
   * - 20
     - 78c355a (frozen), flow 0eee163 as committed (run 19's floorplan)
     - global route; detailed route stopped five minutes into its first pass, beside the sign-off run
       (memory)
     - 129,751
     - -91.5 placed; -341.2 on the tree; -356.8 at global route
     - -24 placed; -152 on the tree; -253 at global route
     - -10.7 ps slow, -16.0 ps fast on the tree (estimated wires); -56.2 ps slow, -92.0 ps fast at
       global route
     - 0
     - not measured
     - 199,669 cells on the tree
     - power_grid_halo.rst, clock_gate_enables.rst
   * - 21
     - 78c355a (frozen), run 20's flow with the SRAM grid's halo half a row inside the placement halo
     - global route
     - 129,751
     - -91.5 placed; -341.2 on the tree; -370.7 at global route
     - -24 placed; -152 on the tree; -267 at global route
     - -10.6 ps slow, -16.0 ps fast on the tree (estimated wires); -30.8 ps slow, -69.8 ps fast at
       global route
     - 0
     - not measured
     - 199,667 cells on the tree
     - power_grid_halo.rst
   * - 22
     - trial on a branch: the filter's slot clock gates opened by ``issue_open``, not adopted
     - global route
     - 131,926
     - -254.0 placed; -311.0 on the tree; -354.4 at global route
     - -614 placed; -893 on the tree; -1,040 at global route
     - -9.2 ps slow, -15.7 ps fast on the tree (estimated wires); -37.0 ps slow, -48.5 ps fast at
       global route
     - 0
     - not measured
     - 205,742 cells on the tree
     - clock_gate_enables.rst
   * - 23
     - 78c355a (frozen), trial on a branch: run 21's flow with one ``BUFx16f`` under each clock gate of
       at most 64 registers instead of a tree, not adopted
     - global route
     - 129,751
     - -91.5 placed (run 21's placement); -219.2 on the tree; -248.9 at global route
     - -24 placed; -114 on the tree; -201 at global route
     - -58.4 ps slow, -40.5 ps fast on the tree after repair (estimated wires); -80.4 ps slow, -61.9 ps
       fast at global route
     - 0
     - not measured
     - 198,612 cells on the tree (2,267 transition violations)
     - clock_gate_enables.rst
   * - 24
     - 78c355a (frozen), trial on a branch: as run 23, with each small gate's registers split into
       parts of at most 16 within 30 um, one ``BUFx12f`` a part, not adopted
     - global route
     - 129,751
     - -91.5 placed (run 21's placement); -235.8 on the tree; -244.1 at global route
     - -24 placed; -131 on the tree; -208 at global route
     - -60.7 ps slow, -40.3 ps fast on the tree after repair (estimated wires); -90.5 ps slow, -69.2 ps
       fast at global route
     - 0
     - not measured
     - 198,698 cells on the tree (838 transition violations)
     - clock_gate_enables.rst
   * - 25
     - 78c355a (frozen), flow 86cea28 as committed (run 21's flow), from synthesis on a new machine
     - GDS and the full sign-off run (six checks, ``rtl`` among them, had not ended at the time of the
       record)
     - 129,751
     - -91.5 placed; -341.2 on the tree; -366.3 at global route; -374.6 extracted (SS), met at TT
     - -24 placed; -152 on the tree; -295 at global route; -347 extracted (SS)
     - -10.6 ps slow, -16.0 ps fast on the tree (estimated wires); extracted -30.6 ps SS (54 endpoints),
       -23.8 ps TT (106), -32.1 ps FF (522)
     - 0
     - 68,596 router violations after pass 0; sign-off routing, DRC and LVS fail (4,906 shorts)
     - 32,726 on the tree with the SRAMs, 71% of the core (199,667 cells, 34,118 of them hold cells)
     - second_signoff_run.rst
   * - 26
     - 78c355a (frozen), trial on a branch: run 25's tree with the scan chains reordered by leaf clock
       net, not adopted
     - global route
     - 129,751
     - -340.9 on the tree; -350.4 at global route
     - -159 on the tree; -261 at global route
     - -16.7 ps slow, -18.7 ps fast on the tree (estimated wires); -120.4 ps slow, -133.1 ps fast at
       global route
     - 0
     - not measured
     - 180,168 cells on the tree, 14,247 of them hold cells
     - scan_reorder.rst
   * - 27
     - 78c355a (frozen), trial: run 25's tree with the SLVT swap of the tree's setup stage (margin 0 ps,
       four rounds), then the committed hold repair and global route
     - global route
     - 129,751
     - -257.5 on the tree after the swap (-257.8 after hold repair); -294.1 at global route
     - -8.2 on the tree after the swap (-9.2 after hold repair); -34.3 at global route
     - +2.9 ps slow, -1.0 ps fast on the tree (estimated wires); -35.9 ps slow, -45.8 ps fast at global
       route
     - 359 (171 on M6, 187 on M7)
     - not measured
     - 202,204 cells on the tree, 36,655 of them hold cells, 7.9% SLVT
     - vt_swap.rst
   * - 28
     - 7bf78aa and d0e4cb3 (the filter change after freeze, runs/filter_spare_slots.rst), flow d0e4cb3:
       scan reorder after the tree, SLVT swap (margin 30 ps, three rounds), slew and hold repair at
       global route
     - detailed route, first pass stopped at 80% when memory and swap ran out beside a sign-off run
     - 130,015
     - -36.0 placed; -164.5 on the tree before repair, -106.9 after the swap, -111.9 after hold
       repair; -152.2 at global route before its repairs, -175.9 after them
     - -0.8 placed; -1.8 after the swap, -1.9 after hold repair; -45.3 at global route
     - -24.0 ps slow, -26.3 ps fast on the tree (estimated wires); -22.9 ps slow, -39.0 ps fast at global
       route after two rounds of hold chains there (2,847 cells)
     - 0
     - 43,091 router violations at 80% of the first pass
     - 24,915 on the tree with 6,640 of SRAMs, 68.0% of the core (181,501 cells, 15,432 of them hold
       cells, 6.1% SLVT)
     - third_flow_run.rst
   * - 29
     - as run 28; trial on a branch: run 28's placement with each clock gate split into parts of at most
       16 registers, not adopted yet
     - global route
     - 130,015
     - -133.7 at global route before its repairs, -146.2 after them; -110.0 on the tree after hold repair
     - -5.4 on the tree; -15.0 at global route
     - +24.9 ps slow, +14.7 ps fast on the tree (estimated wires); +27.6 ps slow, +15.0 ps fast at global
       route
     - 0
     - not measured
     - 24,609 on the tree with 6,640 of SRAMs, 67.4% of the core (174,937 cells, 9,821 of them hold
       cells); 1,704 transition violations at global route
     - gate_clone.rst
   * - 30
     - as run 28; trial on a branch: run 28's placement with each clock gate split into parts of at most
       12 registers within 20 um, not adopted
     - global route, stopped in its repairs when the session ended
     - 130,015
     - -141.5 on the tree after hold repair; -172.3 at global route before its repairs
     - -9.5 on the tree
     - +23.0 ps slow, +14.1 ps fast on the tree (estimated wires)
     - not measured
     - not measured
     - 25,027 on the tree with 6,640 of SRAMs, 68.2% of the core (176,664 cells, 10,086 of them hold
       cells); 1,798 transition violations on the tree
     - gate_clone.rst
   * - 31
     - run 28's with a trial on a branch: the tracker's allocation and carry gates and the contexts'
       element gates take the early part of their write condition, the full condition selects the data;
       not adopted
     - global route, stopped in its repairs
     - 136,099
     - -192.7 placed; -160.8 on the tree after the swap; -191.9 at global route before its repairs
     - -372.3 placed; -161.0 after the swap
     - -3.8 ps slow, +2.5 ps fast on the tree (estimated wires), 19,545 hold cells
     - not measured
     - not measured
     - 25,790 on the tree with 6,640 of SRAMs, 69.9% of the core (192,577 cells, 12.9% SLVT)
     - clock_gate_data_select.rst
   * - 32
     - as run 28; trial on a branch from run 28's trunk: the registers of each clock net that also drives
       tree cells move to a buffer of their own; not adopted
     - global route
     - 130,015
     - -136.4 on the tree after hold repair; -151.9 at global route before its repairs, -160.7 after them
     - -1.9 on the tree; -29.6 at global route
     - +11.9 ps slow, -2.1 ps fast on the tree (estimated wires); -50.8 ps slow, -57.5 ps fast at global
       route
     - 0
     - not measured
     - 25,373 on the tree with 6,640 of SRAMs, 69.0% of the core (184,479 cells, 16,901 of them hold
       cells); port register spread 64.2 ps on the tree
     - clock_net_split.rst
   * - 33
     - as run 28; trial on a branch from run 28's trunk: the tree loads of each clock net that also drives
       registers move up to the input net of its driver; not adopted yet
     - global route, stopped by the router on congestion after the slew repair
     - 130,015
     - -118.6 on the tree after hold repair; -144.0 at global route before its repairs
     - -1.6 on the tree
     - -2.6 ps slow, +1.2 ps fast on the tree (estimated wires)
     - 391 (M6 and M7) at the first global route
     - not measured
     - 25,026 on the tree with 6,640 of SRAMs, 68.2% of the core (183,067 cells, 17,013 of them hold
       cells); 483 transition violations on the tree
     - clock_net_split.rst
   * - 35
     - as run 28 (the committed flow and RTL), from synthesis on a new machine
     - detailed route, in its first pass when the session ended
     - 130,015
     - -36.0 placed; -106.9 on the tree after the swap, -111.9 after hold repair; -126.9 at global
       route before its repairs, -137.7 after them
     - -0.8 placed; -1.9 on the tree; -19.4 at global route
     - -24.0 ps slow, -26.3 ps fast on the tree (estimated wires); -28.1 ps slow, -38.1 ps fast at
       global route after its hold rounds (2,555 cells)
     - 0
     - 15,502 router violations at 30 to 50% of the first pass
     - 181,501 cells on the tree, as run 28; 282 transition violations at global route after its slew
       repair (3,818 before)
     - fourth_flow_run.rst
   * - 36
     - as run 35, then flow ``b08b274`` (M6 and M7 uncut at global route) from the tree stage's database
     - GDS and the full sign-off run (``rtl`` without a result, runs/fourth_flow_run.rst)
     - 130,015
     - -36.0 placed; -106.9 on the tree after the swap, -112.2 after hold repair; -103.2 at global route
       before its repairs, -103.4 after them; -124.5 extracted (SS), met at TT and FF
     - -0.8 placed; -1.9 on the tree; -5.3 at global route; -15.4 extracted (SS)
     - -24.0 ps slow, -26.3 ps fast on the tree (estimated wires); -22.5 ps slow, -26.1 ps fast at
       global route (559 cells); extracted -26.1 ps SS (5 endpoints), -20.7 ps TT (6), -27.4 ps FF (13)
     - 0 (459 on M6 and M7 with the 25% cut on them, which stopped the first try)
     - 62,714 router violations after pass 0; sign-off DRC and LVS fail (4,727 shorts)
     - 181,501 cells on the tree; 7.18% SLVT in ``final.odb``; 94 transition violations at global
       route after its slew repair
     - fourth_flow_run.rst
   * - 37
     - as run 36; trial on a branch from run 36's placement: the tree builder's dummy loads on register
       clock nets removed after the tree, other tree loads there moved up a level; not adopted yet
     - detailed route with three passes, stopped 7 minutes into the second when swap reached 77 GB
       beside run 36's sign-off run
     - 130,015
     - -110.6 on the tree after hold repair; -99.9 at global route before its repairs, -104.0 after them
     - -1.8 on the tree; -6.6 at global route
     - -24.4 ps slow, -26.5 ps fast on the tree (estimated wires); -27.2 ps slow, -30.6 ps fast at
       global route (472 cells)
     - 0
     - 63,842 router violations after pass 0 (run 36: 62,714)
     - 179,894 cells on the tree; 1,491 dummy loads removed; port register spread 28.5 ps (run 36:
       25.5 ps); off-layer clock guides 2,147 um on 58 nets at global route (run 36: 35,197 um on 1,534)
     - clock_net_split.rst
   * - 38
     - ``85b7379`` (the filter change and the merge of the lanes with the recent window), flow of
       ``ee0dff1``, four threads; trial on a branch, not adopted
     - placement and repair
     - 135,682
     - -114.4 placed
     - -29.0 placed
     - not measured
     - not measured
     - not measured
     - 165,721 placed, 4.2% SLVT, core 172.800 x 276.480 um; the RTL of ``ee0dff1`` through the same
       flow gave run 28's -36.0 ps, -0.8 ns and 159,560 cells
     - fill_repeat_trial.rst
   * - 39
     - run 36's RTL, flow of ``6a5106d`` with three router passes (``bbb0ab2``): the fixed die of
       172.800 x 276.480 um, run 37's clock net split, scan enable nets repaired, router under jemalloc
     - GDS and a sign-off run of every check but ``rtl``
     - 130,015
     - -130.8 placed; -202.7 on the tree; -206.1 at global route after its repairs; -224.8 extracted (SS), met at TT and FF
     - -58.6 placed; -33.2 on the tree; -46.8 at global route; -51.9 extracted (SS)
     - -6.5 ps slow, -13.0 ps fast on the tree; -11.9 ps slow, -20.4 ps fast at global route (800
       cells); extracted -2.3 ps SS (1 endpoint), -2.8 ps TT (1), -11.6 ps FF (12)
     - 0
     - 13,965 router violations after three passes (63,118 and 15,901 after the first two); sign-off DRC fails 15 of 18 items, LVS 870 shorts
     - 159,966 placed; 17,926 hold cells on the tree; starting utilization 52.98%; 182,992 cells on the tree; 10.17% SLVT in ``final.odb``
     - fifth_flow_run.rst, router_memory.rst
   * - 40
     - as run 39; trial on a branch from run 39's placement: clock gates copied to parts of at most 12
       flops within 20 um, hung on the register taps (trial E); not adopted
     - global route
     - 130,015
     - -247.3 on the tree; -251.4 at global route
     - -49.4 on the tree; -65.1 at global route
     - +21.3 ps slow, +15.0 ps fast on the tree; +22.8 ps slow, +14.7 ps fast at global route
     - 0
     - not measured
     - 2,611 gate copies; 11,933 hold cells on the tree and 277 at global route; register insertion
       delay 350.9 ps at SS (run 39: 478.2 ps), gate offsets up to 47.1 ps (run 39: 196.0 ps), no clock
       pin over 60 ps (run 39: 296)
     - clock_budget.rst
   * - 41
     - ``c64d1ac`` (the tracker's own walk compare and the extraction request's valid register in the
       tracker), flow of ``6a5106d``, four threads; adopted on main
     - placement and repair
     - 131,346
     - -84.7 placed
     - -19.9 placed
     - not measured
     - not measured
     - not measured
     - 161,565 placed; starting utilization 53.42%
     - tracker_enables.rst
   * - 43
     - as run 39; trial of the ECO stage's timing edits (``flow/eco.tcl``) on run 39's routed database, with
       a hold margin of 15 ps and no padding; not routed
     - ECO edits (``5_2_eco.odb``)
     - 130,015
     - -224.8 routed (extracted, as sign-off); -243.9 after transition repair; -157.3 after setup repair
     - -52.0 routed; -76.9 after transition repair; -4.65 after setup repair
     - +22.8 ps slow, +15.0 ps fast after hold repair (4,925 buffers at the 15 ps margin)
     - 0
     - not routed
     - 7,897 cells added and 1,829 resized; 9,408 nets unrouted; transition misses 3,985 to 112
     - eco_stage.rst
   * - 42
     - ``c64d1ac``, flow of ``06d3e34`` and ``43ac8e7``: placement padding on flops, clock gates and clock
       buffers, scan chains ending at their pins, a first route of two passes, the ECO stage
     - ECO edits; the ECO's route had not ended when this row was written
     - 131,346
     - -77.1 placed; -149.3 on the tree; -149.3 at global route; -188.9 extracted after the first route (SS);
       -129.3 after the ECO's setup repair, before its route
     - -17.2 placed; -3.5 on the tree; -8.5 at global route; -13.9 extracted; -1.22 after the ECO's edits
     - +3.5 ps slow, -10.8 ps fast on the tree; +8.9 ps slow, -11.9 ps fast at global route; extracted
       +5.7 ps slow, -6.1 ps fast; +16.8 and +11.0 ps after the ECO's 116 hold buffers
     - 0
     - 60,457 and 13,631 router violations after the first route's two passes; 45,731, 18,474 and 16,753
       after the ECO route's first three passes
     - 161,569 placed; 16,596 hold cells on the tree; starting utilization 53.42%; ECO added 3,060 cells
       and resized 1,498; transition misses 4,296 to 124
     - sixth_flow_run.rst, route_padding.rst, eco_stage.rst
   * - 44
     - ``8a99369`` (fault mends, 24-entry leaf queues, element gate on the PC hash match), flow of run 42
       with the 20% transition margin at global route
     - GDS and sign-off (every check but ``rtl``)
     - 133,861
     - -98.1 placed; -61.2 on the tree; -105.4 at global route; -198.5 extracted after the first route (SS);
       -38.9 after the ECO's setup repair, before its route; -308.5 at sign-off after the ECO's route
     - -31.9 placed; -2.24 on the tree; -20.9 at global route; -44.2 extracted; -0.55 after the ECO's edits;
       -28.71 at sign-off
     - +22.5 ps slow, +12.7 ps fast on the tree; +23.6 and +11.8 ps at global route; extracted +17.5 and
       +3.7 ps; +19.0 and +9.0 ps after the ECO's 128 hold buffers; sign-off +19.5 ps SS, +19.6 ps TT,
       +9.1 ps FF, met in both modes
     - 0
     - 68,709 and 19,474 router violations after the first route's two passes, 15,468 after the ECO
       route's five; sign-off DRC fails 17 of 20 items, LVS 229 shorts
     - 162,299 placed; 14,997 hold cells on the tree; starting utilization 54.08%; ECO added 482 cells and
       resized 1,184; transition misses 272 to 35
     - seventh_flow_run.rst, leaf_queue_depth.rst
   * - 45
     - ``8a99369``, flow of run 44 with the density cap on the pin edge beside the observe ports
       (``PIN_EDGE_REGION_UM``), from run 44's synthesis, floorplan and scan flops
     - placement and repair
     - 133,861
     - -69.6 placed
     - -9.71 placed (561 endpoints)
     - not measured
     - not measured
     - not measured
     - 162,822 placed; the strip at 28 to 42% density (run 44: 53 to 80%)
     - seventh_flow_run.rst
   * - 46
     - ``f79e248`` (a head group waits only for the queues of its own ports), flow of run 44 with the pin
       edge cap and, from the tree on, the hold rounds' wider legalisation (``4f14fe7``)
     - global route, stopped in its repair
     - 135,956
     - -59.6 placed; -64.9 on the tree; -104.9 at global route before repair
     - -5.98 placed; -0.31 on the tree
     - +5.3 ps slow, +1.2 ps fast on the tree
     - 116, all beside line buffer bank 0
     - not measured
     - starting utilization 54.60%; 15,294 hold cells on the tree
     - eighth_flow_run.rst
   * - 47
     - ``269c5e2`` (the word ports found in the line buffer's slices), flow of ``4f14fe7``
     - tree; global route stopped after 1 h 25 min without converging
     - 135,826
     - -62.4 placed; -65.4 on the tree
     - -13.6 placed; -5.42 on the tree
     - +18.9 ps slow, +3.2 ps fast on the tree
     - 3,486 in an ad-hoc global route, 1,072 of 1,107 regions around line buffer banks 0 and 2
     - not measured
     - starting utilization 54.55%; 15,400 hold cells on the tree
     - eighth_flow_run.rst
   * - 48
     - ``87e0d65`` (the first lines of ranged head groups), flow of ``772106f`` (the line buffer's strip at
       30.24 um)
     - detailed route, stopped in its second pass at 20%
     - 139,703
     - -148.1 placed; -117.1 on the tree; -192.1 at global route after repair
     - -88.6 placed; -30.3 on the tree; -89.4 at global route
     - +15.6 ps slow, +8.4 ps fast on the tree; +18.5 and +2.1 at global route
     - none (converged at the 13th extra iteration)
     - 73,320 router violations after the first pass (not a sign-off figure)
     - starting utilization 55.47%; 16,431 hold cells on the tree, 986 more at global route
     - ninth_flow_run.rst
