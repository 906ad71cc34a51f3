Runs 22 to 24: the clock gate enables (three trials, none adopted)
==================================================================

On the trees of runs 19 to 21 the worst setup endpoints are the enables of the filter's clock gates: in
run 20 at global route, ``u_request.gen_port[1].f1_line[39]`` to
``u_filter.gen_bank[1].gen_window[10].u_gate.u_icg/ENA`` at -356.8 ps. The path is the window compare
(XNOR, OR4 and three OR5), the hit, the issue decision (``issue_valid``) and the slot decode, 1,219 ps of
logic and wire at SS. The gate's clock pin is also 195 ps earlier than the registers' (297.1 ps against
491.9 ps), since the gate sits above the leaf buffers of its registers.

Grouped by module on run 20's global-route database (placement parasitics, slow corner; 3,303 endpoints
miss), the worst endpoint of each group:

.. list-table::
   :header-rows: 1

   * - group
     - worst (ps)
   * - filter clock gate enables
     - -341.2
   * - request clock gate enables (``f1`` stage)
     - -212.1
   * - filter registers, from the request stage's ``f1_line``
     - -170.3
   * - tracker, context and extract clock gate enables
     - -156.7, -153.6, -112.7
   * - request registers (output valid and credits)
     - -139.3
   * - tracker registers, from ``u_extract.s5_request`` and ``s5_line`` (fanout to the bitmap)
     - -81.8
   * - context and extract registers
     - -81.1, -63.9

Run 22: the enable from registers, the issue on the data
--------------------------------------------------------

In a separate branch and build folder (run 21's flow with the power grid change, from synthesis on), the
window's 16 slots and the write queue's four slots of each port were gated by an enable known from
registers, ``issue_open = f1_valid && !f1_index`` (which ``issue_valid`` implies), and ``issue_valid``
then only chose between the slot's old value and the new line. The bench passed all runs with the same
figures (1,897 requests per kcycle, 8 cycles from fill to first prefetch).

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 22 (trial)
   * - cells after synthesis
     - 129,751
     - 131,926
   * - setup after placement and repair
     - -91.5 ps, TNS -24 ns, 1,161 endpoints
     - -254.0 ps, TNS -614 ns, 5,345 endpoints
   * - setup on the tree
     - -341.2 ps, TNS -152 ns
     - -311.0 ps, TNS -893 ns, 5,719 endpoints
   * - setup at global route
     - -370.7 ps, TNS -267 ns
     - -354.4 ps, TNS -1,040 ns

The late signal moved from 20 clock gate enables a port to 820 data selects a port (41 bits in each of
20 slots). Its buffer tree alone takes about 350 ps after the compare, and the worst placed path now ends
on the slots' data (``u_filter.gen_bank[1].gen_queue[2].line_q[42]``). The worst endpoint improved by 30 ps
on the tree and by 16 ps at global route, but the total grew six times on the tree and four times at
global route. The trial is not adopted, and the RTL stays at its frozen commit.

A change that keeps the enable off the compare altogether is to write the window one cycle later, from the
output registers that already hold the issued line and its valid bit, with one extra compare of the
next leaf against that registered line, so the window still covers the leaf issued in the cycle before.
It is not tried yet; the write queue would then fill a cycle later, which changes which leaves reach the
history when the queue is full, so it needs the bench's verdict first.

Run 23: one buffer under each small gate
----------------------------------------

The other half of the loss is the clock: the gate's clock pin is 195 ps ahead of its registers because
the tree builder gives every gate a tree of its own, two buffer levels deep for a window slot's 41
registers. In a separate branch (run 21's flow, from the tree on), a gate with at most 64 registers got
no tree: ``flow/cts.tcl`` put one ``BUFx16f`` at the centre of its registers instead (244 of the 310
gates), so that the latency balance hangs the gate later. Run 21's placement and trunk were reused
unchanged.

.. list-table::
   :header-rows: 1

   * - figure (estimated wires on the tree, global routes after it)
     - run 21
     - run 23 (trial)
   * - setup, slow corner
     - -341.2 ps, TNS -152 ns, 3,303 endpoints
     - -219.2 ps, TNS -114 ns, 2,992 endpoints
   * - setup at global route
     - -370.7 ps, TNS -267 ns
     - -248.9 ps, TNS -201 ns (no overflow)
   * - hold at global route (slow, fast)
     - -30.8 ps, -69.8 ps
     - -80.4 ps, -61.9 ps
   * - worst endpoint
     - ``u_filter.gen_bank[1].gen_window[10].u_gate.u_icg/ENA``
     - ``u_filter.gen_bank[1].gen_queue[3].u_gate.u_icg/ENA``
   * - hold after repair (slow, fast)
     - -10.6 ps, -16.0 ps (4 and 8 endpoints)
     - -58.4 ps, -40.5 ps (34 and 54 endpoints)
   * - transition violations
     - 210
     - 2,267
   * - port registers' spread
     - 49.1 ps
     - 33.2 ps
   * - clock tree cells
     - 6,009
     - 3,853

The enables gained 122 ps, but a gated group's registers are not compact: read from the database, the
groups behind those 244 buffers span 44 um (half perimeter of their pins) at the median and up to 154 um
(a filter window slot, 41 registers). One buffer cannot drive that within the transition limit. The
window slot's registers then arrive at 555.5 ps, 322 ps after their gate's clock pin (233.4 ps), which
is worse than with the tree, and hold repair stopped at more setup-capped endpoints (95 to 99 a round,
against 31 to 34). The trial is not adopted.

Run 24: compact parts under each small gate
-------------------------------------------

Run 24 split each of those 244 groups in halves across its longer side until every part had at most 16
registers within 30 um, and put one ``BUFx12f`` at each part's centre (1,158 buffers):

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 24 (trial)
   * - setup on the tree
     - -219.2 ps, TNS -114 ns
     - -235.8 ps, TNS -131 ns
   * - transition violations on the tree
     - 2,267
     - 838
   * - port registers' spread on the tree
     - 33.2 ps
     - 54.0 ps (limit 55.5 ps)
   * - setup at global route
     - -248.9 ps, TNS -201 ns
     - -244.1 ps, TNS -208 ns
   * - hold at global route (slow, fast)
     - -80.4 ps, -61.9 ps
     - -90.5 ps, -69.2 ps

The window slot's registers still arrive 323 ps after their gate (556.8 against 233.4 ps): the gate sits
where placement put it, and its output now runs to parts up to 150 um apart. The transition violations
fell but stay four times run 21's, and the hold misses at global route are deeper than run 21's. Not
adopted.

What the three trials leave: the enable path needs either a registered enable (the one-cycle-late window
write above) or gates near their registers (one gate a placed cluster of its registers, or the
registers of a slot kept together), so that a gate can sit one buffer above its registers. Runs 23
and 24 show the size of the prize: 100 to 120 ps on every gate enable, with the worst path at about
-245 ps at global route against -357 to -371 ps.
