RTL against the synthesized netlist
===================================

Sign-off's ``rtl`` check compares the final netlist with the RTL. In every full sign-off run so far it
proved its points within 48 minutes to 1 h 30 min and then ran on for hours, past 40 GB, without a
result, so it is listed in ``signoff/pending`` as a fault of the command. ``make rtl-equiv`` stands in for it and proves the synthesized netlist (``synth.v``)
equal to the RTL. Sign-off's ``equiv`` check already proves the final netlist equal to
``synth.v``, so the two together link the final netlist to the RTL.

Method
------

``flow/rtl_equiv.tcl`` reads both sides in Yosys and cuts them at the same named points. Every flop,
clock gate and SRAM becomes a set of ports named after its instance and pin, so both sides are
combinational logic between the same points:

.. list-table::
   :header-rows: 1

   * - point
     - netlist
     - RTL
   * - register
     - ``DFFHQNx1`` instance ``X_reg``, pins D, CLK and QN
     - each register bit, named ``X_reg`` after its wire as ``flow/synth.tcl`` names it, mapped to the
       same cell with an inverter on QN (``flow/equiv_flop.v``)
   * - clock gate
     - ``ICGx1_ASAP7_75t_R`` instance, pins CLK, ENA, SE and GCLK
     - the same instance in ``ipf_clock_gate``
   * - SRAM
     - ``fakeram7_*`` instance, all pins
     - the same instance in the SRAM wrappers
   * - logic
     - the kit's Liberty functions of the LVT cells
     - the RTL after ``prep``, with arithmetic mapped by Yosys

Both sides are written as AIGs, and ABC's ``cec`` proves every output of one equal to the output of the
same name in the other. The 53,647 outputs are the D and CLK pins of the 25,665 registers (51,330), the
input pins of the clock gates (942) and SRAMs (1,243), the block's outputs (96) and the 36 pins of
removed registers below. Comparing CLK shows that each register is clocked through the same clock gate
on both sides. ``scan_en`` reaches only the clock gates' SE pins, which are compared like the other
pins.

Synthesis recodes the two request ports' ``turn`` registers one-hot and drops the bit that nothing
reads. The script applies Yosys's FSM recoding to those two registers on the RTL side as well.

Synthesis also removed 30 register bits of the RTL. ``flow/equiv_match.py`` simulates both AIGs with
512 patterns and proposes a constant or a netlist partner for each. A register that takes a partner or
constant keeps its D (and CLK) output, compared against the partner's or the constant, so every choice
is proved by the same run. The other removed registers stay free inputs on both sides.

.. list-table::
   :header-rows: 1

   * - removed registers
     - bits
     - treatment
   * - ``u_detector`` first and second differences and candidates, bit 0 of shift 1 and bits 1 and 0
       of shift 2, copies of shift 3's
     - 9
     - partner
   * - ``u_extract.s3_target_base[5:0]``, copies of ``s3_base_next``
     - 6
     - partner
   * - ``u_tracker.match_hit[0]``, equal to ``match_winner[0]``
     - 1
     - partner
   * - ``u_extract.s2_position`` bits 48 to 50, ``u_context.upper[0]``
     - 4
     - constant 0
   * - ``u_observe_in.obs_addr_q`` bits 1 and 0 of the four ports, ``turn[1]`` of both request ports
     - 10
     - free, read by nothing

Run
---

We ran ``make rtl-equiv`` on the ``synth.v`` of the flow run on commit ee0dff1, which is also run 36's
(130,015 cells, 25,665 flops, 314 clock gates and 15 SRAMs), and
``make rtl-equiv-fails`` on a copy of it. ``scripts/rtl_equiv_break.py`` turns the first ``AND2x2`` in
the file that drives a flop's D pin into an ``OR2x2``. Yosys, ``flow/equiv_match.py`` and ABC run one
after another on one thread each.

.. list-table::
   :header-rows: 1

   * - figure
     - ``synth.v``
     - changed copy
   * - compared points
     - 53,647
     - 53,647
   * - proved
     - 53,647
     - not equal at 2 or more
   * - AIG, RTL side and netlist side
     - 460,842 and 205,439 AND nodes, 28,202 inputs
     - the same
   * - ABC ``cec``
     - equal, 210 s
     - not equal, 19 s
   * - whole target (wall clock)
     - 11 min 27 s
     - 8 min 1 s
   * - peak memory
     - 5.7 GB
     - 5.8 GB

::

    removed registers matched 20, left free 10
    FIGURE rtl_equiv_registers 25665
    FIGURE rtl_equiv_removed_registers_matched 20
    FIGURE rtl_equiv_removed_registers_free 10
    FIGURE rtl_equiv_points 53647
    FIGURE rtl_equiv_proved 53647
    FIGURE rtl_equiv_unproven 0
    PASS netlist equal to the RTL at 53647 of 53647 points

::

    _112439_ AND2x2 -> OR2x2 on u_context.gen_context[0].command_last_reg.D
    FIGURE rtl_equiv_unproven 2
    FAIL netlist differs from the RTL at 2 or more of 53647 points:
        u_context.gen_context[0].blocked_reg.D u_context.gen_context[0].command_last_reg.D

ABC stops at the first differences it finds, so a failing run gives a lower bound on the unproven
points and names some of them. Any result other than a proof, a time-out after ``EQUIV_SECONDS``
(1,800 s) included, fails the check.

The first attempts used Yosys's ``equiv_make`` and ``equiv_simple`` on the flat design. Building the
equivalence module took 10 to 15 GB. With the RTL kept word-level, ``equiv_simple`` was still running
after 56 minutes; with it split into gates, a fiftieth of the points was not done after 15 minutes. We
stopped both for the flow above.

What it does not cover
----------------------

- The final netlist. Sign-off's ``equiv`` check compares it with ``synth.v``, scan insertion and the
  layout's buffers, resizing and hold cells included. ``synth.v`` has no scan flops, and its scan
  ports are tied off as in the RTL.
- The recoding of the ``turn`` registers. Yosys's FSM pass recodes them on the RTL side as it does in
  synthesis, so that step itself is not proved.
- The RTL front end. The RTL side is read as synthesis reads it (``read_slang``, ``proc`` and Yosys's
  mapping of arithmetic), so a fault there would be in both the netlist and the reference.
- The inside of the flop, clock gate and SRAM cells. The flop's function, QN as the inverse of the
  stored D, is typed into ``flow/equiv_flop.v``; the clock gates and SRAMs are the same cells on both
  sides and are compared at their pins.
- Undefined bits. The RTL side takes an X or an undriven bit as 0, so the check may fail where a
  netlist legally chose 1, but it cannot pass a real difference.
- Start-up. The proof holds for every state in which the registers of both sides agree. A removed
  register with a constant input holds it from its first clock edge, ``u_context.upper[0]`` holds 0
  from its first load or reset, and a removed register with a partner agrees with it from its third
  clock edge on (the longest chain, through ``u_detector``'s differences and candidates).
