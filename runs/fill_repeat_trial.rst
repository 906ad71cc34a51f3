Run 38: the window merge, function checks and placement
=======================================================

Commit ``85b7379`` compares the lines of every lane but the last with both ports' filter windows in the
cycle before the group reaches the request stage, so that a window repeat at the front of a head group no
longer takes a port cycle. Before it, the head groups behind three window repeats in ``+test=fills`` gave
their first request at edge 11 against the bound of 10. We ran sign-off's function checks on it and took
it through placement with the committed flow, in a build folder of its own, at four threads:

::

    signoff run signoff/bulkhead_ipf.toml --only lock,design,bench,coverage,mutants,goals --out build/signoff/func -j 4
    make build/flow/bulkhead_ipf/3_place.odb NUM_THREADS=4

``NUM_THREADS`` set on the command line overrides the value in ``flow/config.mk``, and no stage's digest
includes it.

Function checks
---------------

Every run of the bench passes, and all four repeat fills of ``+test=fills`` give edge 8:

::

    PASS  bench        15 of 15 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 903 s
            note: survivor 8 (all): rtl/ipf_extract.sv:847: u_extract.fresh_last_group stuck at 1
            note: survivor 23 (all): rtl/ipf_filter.sv:238: u_filter.gen_bank[0].write_row[1] stuck at 0 ...
    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/bench_max_fill_to_prefetch_cycles: nothing fails under the pending row ...

The mutant check caught 28 of 30 over all modules and 20 of 20 in control logic. The two survivors are
the changes that runs/mutant_survivors.rst found equivalent and outside the interface. The lock check
had nothing to compare from this worktree.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ee0dff1``
     - ``85b7379``
   * - requests per kcycle (workload)
     - 1,897
     - 1,873
   * - fill to first prefetch, largest over the runs
     - 11
     - 8
   * - ``+test=filter``: repeats issued, leaf drops
     - 184, 1,110
     - 172, 1,122
   * - workload cycles
     - 2,779
     - 2,805

The goal failed only on the stale pending row, and ``45a869a`` removes it. No drawn mutant touched the new
logic, and with the merge held off every run still passed, because the three-repeat fills were only
printed against the bound. ``45a869a`` holds them to the bound again and adds a replay of the last leaves
after a reset to ``+test=reset``. We checked both by hand on copies of the RTL in the build folder. With the
lane verdicts forced low the fills run fails at edge 11, and with the compare's valid bits left out the
reset run loses the three merged lanes. All twelve runs pass on ``85b7379`` and on the RTL of ``ee0dff1``.

The throughput loss is not only repeats. The workload issues the same 4,224 distinct leaf lines on both
commits (26 repeats before, 20 after), but its last request comes at edge 2,655 instead of 2,629, and
both ports stand idle more often, waiting for fills. A copy that applies the verdicts to head groups alone
gave 1,897 requests per kcycle and 8 cycles in every run. It was not adopted, since the RTL is frozen.

Placement
---------

``flow/floorplan.tcl`` sizes the core from the netlist's cell area at 53%, so the larger netlist also
gets a larger core. To tell the change from the flow's spread, we ran the RTL of ``ee0dff1`` through the
same flow at four threads in another build folder. It gave exactly run 28's placement.

.. list-table::
   :header-rows: 1

   * - stage
     - ``ee0dff1``
     - ``85b7379``
   * - synthesis
     - 130,015 cells
     - 135,682 cells
   * - core
     - 170.208 x 272.430 um, 52.93%
     - 172.800 x 276.480 um, 53.05%
   * - placement and repair: WNS, TNS, failing endpoints
     - -36.0 ps, -757.5 ps, 98
     - -114.4 ps, -29,045.8 ps, 1,315
   * - cells placed, SLVT share
     - 159,560, 4.2%
     - 165,721, 4.2%

The placed goal of -55 ps (runs/third_flow_run.rst) is missed. The worst paths (``3_place_depth.txt``):

::

    slack_ps logic buffers length_um startpoint endpoint
    -114.4 16 17 712 u_extract.s5_leaf_reg/CLK u_filter.gen_bank[1].u_sram.u_macro/addr_in[7]
    -96.2 20 15 579 u_extract.s5_leaf_reg/CLK u_filter.gen_bank[1].slot_match_q[9]_reg/D
    -78.9 17 8 191 u_filter.merge_repeat[2]_reg/CLK u_request.gen_port[0].row_read[4]_reg/D
    -76.0 17 8 187 u_filter.merge_repeat[2]_reg/CLK u_request.gen_port[0].row_read[3]_reg/D

The compare itself is not among them. From ``s4_sum`` to ``merge_repeat`` the worst path has 44.7 ps of
slack, although about 600 ps of it are buffers on the sum's new loads. The cost is in the request stage,
where each lane's verdict joins the lane select ahead of the head select, the leaf queue's banks and the
lookup line. On ``ee0dff1`` the path from ``s5_leaf`` to ``slot_match_q[9]`` of bank 0 reads -13.8 ps
through 13 logic cells and 14 buffers over 335 um. Here it reads -68.9 ps through 19 and 14 over 480 um,
and -96.2 ps into bank 1. The verdict registers start two of the worst 20 paths (numbers 12 and 14), and 869 of
the 1,315 failing endpoints have a failing path from one of them. The leaf queue's line registers make
134 of the 200 worst endpoints, and none of them fail on ``ee0dff1``.

Not run
-------

- The mutant check on ``45a869a``. Its draw comes from the RTL, which did not change.
- Gate-level simulation, equivalence and every check after placement. The clock tree, routing and
  extracted timing were not run.
- The head-group-only copy was not synthesized or placed.
