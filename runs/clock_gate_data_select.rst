Run 31: late write conditions on the data instead of the clock gates, not adopted
=================================================================================

Cause
-----

Run 28's global-route setup report ends its 17 worst paths on the enables of the tracker's allocation
and carry clock gates (-175.9 ps at SS), and the next on a context's element gate (-129.3 ps). On each
path the enable waits for a compare: the merge compare of the request line against the 16 entries in
the tracker, the base and bound compares in a context. The gate's clock pin is reached 140 to 170 ps
before the launching register's, because the gate sits above the tree that it drives.

::

    496.5  clock network delay (propagated)     u_extract.front[24]_reg/CLK
   1561.7  v u_tracker.gen_entry[6].u_carry_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
    329.0  clock network delay (propagated)     capture at the gate's CLK
   -175.9  slack (VIOLATED)

Change
------

On a trial branch, each of the three gates took only the early part of its write condition, and the full
condition selected the registers' data:

- tracker allocation gate: a request and an entry that is free first or named for reuse, with
  ``alloc[e]`` selecting ``line_q``, ``number_q`` and ``level_q``
- tracker carry gate: a request with a carry and an entry that is free first, named for reuse or waiting,
  with ``alloc[e] || merge_hit[e]`` selecting ``carry_q``
- context element gate: the context armed, a load copied and its PC hash equal, with ``hit`` selecting
  ``element_q`` and the five registers beside it

The registers take the same values in the same cycles as before. Sign-off's design, bench and coverage
checks passed with the same figures (1,897 requests per kcycle, 8 cycles, 184 repeats issued, 1,110
drops), and its mutant check caught 28 of 30 and 20 of 20, with the two survivors of earlier runs.

Result
------

Run 31 took the change from synthesis through the current flow (run 28's) in its own build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
     - run 31
   * - cells after synthesis
     - 130,015
     - 136,099
   * - placed setup at SS, WNS and TNS (ideal clocks)
     - -36.0 ps, -0.8 ns
     - -192.7 ps, -372.3 ns
   * - failing endpoints, placed
     - 98
     - 5,299
   * - tree, after the SLVT swap, WNS and TNS
     - -106.9 ps, -1.8 ns
     - -160.8 ps, -161.0 ns
   * - hold cells on the tree
     - 15,432
     - 19,545
   * - cells on the tree, SLVT share
     - 181,501, 6.1%
     - 192,577, 12.9%
   * - global route, setup at SS before its repairs
     - -152.2 ps
     - -191.9 ps

The clock gates' enables were one pin a gate. The data select reaches 50 registers an entry for the
allocation and 64 for the carry, so each select became a buffer tree of about ten cells (300 ps at SS)
behind the merge compare. The worst placed paths run from ``u_extract.front[46]`` to
``u_tracker.gen_entry[15].line_q[23]`` (-192.7 ps), and on the tree from ``u_extract.s5_request`` to
``gen_entry[10].line_q[30]`` (-155.4 ps). The registers behind the gate are still clocked 90 ps before
the launching register (391.3 against 483.8 ps), so the gate's early clock is only partly recovered.

Run 31 was stopped during the repairs at global route, since every stage had read worse than run 28's.
The change is not adopted, and the RTL stays as in run 28. The enables need an earlier compare or a gate
that sits lower in the tree, not a wider select.
