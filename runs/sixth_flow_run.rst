Sixth flow run (run 42)
=======================

Run 42 is the first full run of the RTL of ``c64d1ac`` (the tracker's own walk compare, adopted after run
41), from synthesis on, on the fixed outline. It also has the scan chain ends at their ``scan_out`` pins,
placement padding on flops, clock gates and clock buffers (runs/route_padding.rst), a first route of two
passes, and the ECO stage on the routed database (runs/eco_stage.rst). The flow ran at six threads and
the router at 12, with the swap files of earlier runs on as a guard.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ns)
     - hold slow / fast (ps)
     - run 39
   * - placement (ideal clocks)
     - -77.1
     - -17.2
     - 
     - -130.8
   * - tree, after SLVT swap and hold repair
     - -149.3
     - -3.5
     - +3.5 / -10.8
     - -202.7
   * - global route, after slew and hold repair
     - -149.3
     - -8.5
     - +8.9 / -11.9
     - -206.1
   * - first route, extracted (ECO stage's first line)
     - -188.9
     - -13.9
     - +5.7 / -6.1
     - -224.8

The worst paths on the tree and at global route end on context 4's and context 1's element gates (from
their address registers, through three runs of wire repeaters, 13 of them on the worst path) and on the
tracker's allocation gates (from ``u_tracker.xreq_valid``). The element gate's clock pin is reached at
311.7 ps against 508.9 ps at the launching register:

::

    u_context.gen_context[4].address[15]_reg  clone_1_u_context.gen_context[4].u_element_gate.u_icg  -149.3
    u_context.gen_context[1].address[14]_reg  u_context.gen_context[1].u_element_gate.u_icg          -142.7
    u_tracker.xreq_valid_reg                  u_tracker.gen_entry[10].u_alloc_gate.u_icg             -121.8
    u_extract.s2_head_reg                     u_extract.s3_queue[0]_reg                              -106.5

Clock tree
----------

``make clock-budget`` on run 42's tree, against run 39's:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - budget
     - run 39
     - run 42
   * - register insertion delay, mean
     - 320 ps
     - 478.2 ps
     - 475.3 ps
   * - register arrival spread
     - 75 ps
     - 91.3 ps
     - 67.3 ps (passes)
   * - largest gate to register offset
     - 50 ps
     - 196.0 ps
     - 198.1 ps (``u_extract.u_s3_gate``, 519 flops)
   * - clock pins over 60 ps
     - none
     - 296, worst 127.7 ps
     - 374, worst 189.6 ps at ``u_line_buffer.gen_slice[1].u_drain_gate``
   * - hold cells on the tree
     - 
     - 17,926
     - 16,596

The gate offsets and the clock pin transitions were not worked on in this run.

Scan chains
-----------

Each chain now ends on the flop nearest its own ``scan_out`` pin, 5.1 to 8.0 um away after the tree
stage's reordering (run 39: up to 237.6 um). Run 39's output setup miss at ``scan_out[0]`` came from a
chain end 237.6 um away.

Route and ECO
-------------

The first route stopped after two passes, which left 60,457 and 13,631 violations (runs/route_padding.rst).
The ECO stage then read the routed block's extraction and repaired it before its own route:

::

    routed         setup_slow_ps  -188.9 setup_tns_ns   -13.88 hold_slow_ps    5.7 hold_fast_ps   -6.1 slew_violations 4296
    after slew     setup_slow_ps  -188.9 setup_tns_ns   -16.90 hold_slow_ps    5.7 hold_fast_ps   -6.1 slew_violations  124
    after setup    setup_slow_ps  -129.3 setup_tns_ns    -1.22 hold_slow_ps    5.7 hold_fast_ps   -6.1 slew_violations  124
    after hold     setup_slow_ps  -129.3 setup_tns_ns    -1.22 hold_slow_ps   16.8 hold_fast_ps   11.0 slew_violations  124
    instances added 3060 resized 1498 moved 0; nets unrouted 4771; 1042 s

The transition repair put 2,944 buffers on 1,713 nets and resized 686 cells, the setup repair resized 983
cells (707 of them threshold swaps) and swapped pins on 66, and the hold repair added 116 buffers at a
5 ps margin. The worst endpoint after the edits is context 1's element gate enable.

The first attempt at the ECO's route wrote its database after the extraction, in one session, and the
router counted 2,592,939 violations after its first quarter of tiles. The extraction had dropped the
router's patch shapes (29,242 in the first 20,000 nets of ``5_route.odb``, none in the ECO's database), so
it was stopped 27 minutes in. The extraction now runs in a session of its own
(``flow/eco_extract.tcl``), and the second attempt's database keeps them (26,976 in the same nets, the rest
on unrouted nets). Its route counted 15,127 violations after its first quarter.

Stage times
-----------

Times come from the databases' write times, memory from a once-a-minute sample of the machine's used
memory, with the two helper simulations of the fill review beside the flow, and from the router's log.

.. list-table::
   :header-rows: 1

   * - stages
     - time
     - memory in use, most
   * - synthesis
     - 4 min
     - under 6 GB (machine)
   * - floorplan to scan swap, global placement, scan stitch, placement and repair
     - 11 min
     - under 6 GB (machine)
   * - trunk, tree, reorder, SLVT swap, hold repair (second attempt; the first stopped on the padding
       check of the fixed trunk cells)
     - 14 min
     - 13 GB (machine)
   * - global route with slew and hold repair
     - 12 min
     - 13 GB (machine)
   * - first route: pin access, two passes, fill
     - 1 h 17 min
     - 46.0 GB (router)
   * - ECO edits: extraction, repairs, legalisation, incremental global route
     - 20 min
     - about 10 GB (machine)
