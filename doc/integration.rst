Integration of bulkhead_ipf
===========================

The chip carries 32 copies of bulkhead_ipf, one beside the L2 controller of each cluster. Each copy is one
flat hard block with its own clock, reset, fill, miss, observe, request and scan pins, and the copies share
nothing. Every signal pin sits on the left edge, which faces the L2 controller. What the block does at its
ports is in the Interface of bulkhead_ipf, and the plan behind it in the Specification of bulkhead_ipf.

The block is not signed off. The figures below that come from a run name it. Run 36 is the latest routed
run that went through sign-off, and it still had the earlier outline. Run 39, on the fixed outline, will
replace its layout figures.

Outline and placement
---------------------

The outline was fixed at RTL freeze (Specification of bulkhead_ipf, "Outline at RTL freeze") and does not
follow later netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 172.800 x 276.480 um (47,775.7 um2), standing on its long side
   * - core ring
     - 1.728 um at the left and right, 1.620 um at the bottom and top
   * - core
     - 169.344 x 273.240 um
   * - run 36, for comparison
     - die 174.528 x 276.750 um with a ring of 2.16 um on every side

The abstract obstructs every layer that the block uses over the whole outline, M1 to M9 (the LEF is written
with ``write_abstract_lef -bloat_occupied_layers``), so the top places and routes nothing inside it. The
pins are on horizontal layers (M4 and M6) along a vertical edge, so a copy must keep its long side vertical.
It may be mirrored about the vertical axis, which moves the pins to the right edge for an L2 controller on
that side. A mirror about the horizontal axis reverses the bit order from the bottom, and the L2 side must
then follow it.

Pins
----

All 1,217 signal pins are on the left edge, alternating between M6 and M4 from ``fill_data[0]`` on M6 at
the bottom. Each pin is 0.2 um long, into the block from the die edge, at the layer's minimum width, on a
routing track. ``flow/pin_order.txt`` lists every pin from the bottom with its layer. ``flow/pins.py``
writes it while it places the pins, so the L2 side can be routed from the same file. The other three edges
carry no pins.

The pins are spread evenly over each half of the edge, below and above ``clk``, skipping the bands kept
free for the clock trunk (see Clock). That leaves 266.8 um of the core's height for 1,216 pins, a pin every
0.219 um on average and every 0.439 um on each layer. The spans below are worked out from the pin script's
rule for the fixed outline, to about 0.1 um, and run 39's abstract gives the exact positions.

.. list-table::
   :header-rows: 1

   * - group, from the bottom
     - pins
     - y (um)
   * - fill channel: ``fill_data`` byte lanes 0 to 63, ``fill_valid``, ``fill_kind``, ``fill_addr``
     - 557
     - 1.7 to 126.3
   * - miss port
     - 51
     - 126.5 to 137.5
   * - ``clk`` (M6), ``rst_n`` (M4)
     - 2
     - 138.2 and 139.0
   * - observe ports, cores 0 to 3
     - 500
     - 139.2 to 250.6
   * - request port 0 with ``req0_credit``, then port 1 with ``req1_credit``
     - 90
     - 250.8 to 271.0
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - 271.2 to 274.8

Supply
------

The supply pins are the block's M9 straps, VDD and VSS. Both the M8 (horizontal) and the M9 (vertical)
mesh are set in ``flow/pdn.tcl``: straps 1.6 um wide in VDD and VSS pairs 1.6 um apart, a pair every
21.6 um, the first 5.4 um from the core's left edge. On the fixed outline that gives eight pairs across the
core. M6 and M7 carry no supply inside the block.

The M8 and M9 mesh covers the whole core, and M9 is the top layer of the platform's routing stack, so the
chip grid cannot pass over the block. The chip's M9 straps must stop at the block's bottom and top edges,
in line with the block's straps, and join them on M9. Whether the block's straps reach the die edge or end
at the core ring, which decides whether the joint needs a short M9 piece inside the outline, must be read
from run 39's abstract. This was not checked.

The static IR drop from the M9 pins to the cells is held within 2% of the supply on each rail (14 mV at
the typical 0.7 V), the block's share of the limit. Run 36 read 1.56% (11.0 mV) on VDD and 1.64% (11.5 mV)
on VSS at the workload's power. The drop of the chip grid up to the M9 pins adds to it, so the chip's
budget must leave the block its 2%. The chip's own limit is not known here.

Clock
-----

``clk`` is the only clock pin, an M6 pin at the middle of the left edge (138.2 um on the fixed outline).
It carries the 900 MHz cluster clock (``clk``, 1.111 ns) in the ``func`` mode and the tester's 100 MHz
shift clock (``scan_clk``, 10 ns) in the ``shift`` mode. There is no clock mux, no divided clock and no
other clock domain.

Port budgets count from the mean clock arrival at the block's port registers, which sign-off holds within
5% of the period (55.5 ps) of that mean. The chip tree must therefore balance the L2 controller's
registers against that arrival, that is, the pin's arrival plus the block's insertion delay.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - insertion delay at the port registers, SS aged and FF fresh
     - not recorded for run 36. Run 36's tree put the mean clock arrival of all registers at 435 ps at SS
       on estimated wires. The aged and fresh Liberty models carry the figure, and none was written for
       run 36
   * - spread of the port registers about their mean, run 36's tree
     - 25.5 ps at SS and 17.2 ps at FF, against 55.5 ps. Sign-off's port skew check passed on the routed
       block
   * - clock pin transition, run 44
     - 129.1 ps at TT against 60 ps, 154 of 26,068 pins over (open in sign-off); sign-off's port skew
       check passed on run 44's routed block

The block builds its own trunk from the pin on M6 to an M7 spine, with M6 ribs. To keep the trunk clear,
the pin script leaves nine M6 bands of the edge without pins of either layer. ``flow/clock_tracks.txt``
gives them as fractions of the core's height, and on the fixed outline they lie at:

.. list-table::
   :header-rows: 1

   * - band
     - y (um)
   * - entry, ``clk`` in its middle
     - 137.60 to 138.88
   * - branches
     - 18.38 to 19.02, 52.53 to 53.17, 86.69 to 87.33, 120.84 to 121.48, 155.00 to 155.64, 189.15 to
       189.79, 223.31 to 223.95, 257.46 to 258.10

The top's route to ``clk`` must arrive on M6 at the entry band. Inside, the clock wire above the leaf
buffers is to stay on M6 and M7. The clock-layer report measures it, and run 36 fails it with 23,363.5 um
of trunk wire off those layers.

Every register group with a common enable, and every SRAM, is clocked through a clock gate of the kit
(``ICGx1_ASAP7_75t_R`` in the RTL, sized in the flow), 314 of them in the synthesized netlist. Each gate's
SE pin is tied to ``scan_en``, so every gated clock runs while ``scan_en`` is high.

Port budgets
------------

The table gives what the top may take of each cycle outside the block, measured from the mean arrival at
the port registers. Minimum delays are 0. The block is timed with a ``BUFx4_ASAP7_75t_R`` driving every
input and 5 fF on every output, and the chip must not load the pins beyond that. The constraints are in
``constraints/bulkhead_ipf.sdc``.

.. list-table::
   :header-rows: 1

   * - pins
     - ``func`` (1.111 ns)
     - ``shift`` (10 ns)
     - worst slack in run 36 (SS, extracted)
   * - ``obsN_*``
     - 610 ps in
     - 3 ns in
     - not recorded by group
   * - ``miss_*``
     - 445 ps in
     - 3 ns in
     - not recorded by group
   * - ``fill_*``
     - 500 ps in
     - 3 ns in
     - not recorded by group
   * - ``reqN_credit``, ``rst_n``
     - 500 ps in
     - 3 ns in
     - not recorded by group
   * - ``reqN_valid``, ``reqN_addr``, ``reqN_data``
     - 555 ps out
     - 3 ns out
     - not recorded by group
   * - ``scan_en``, ``scan_in``
     - 555 ps in (``scan_en`` held low)
     - 3 ns in (``scan_en`` held high)
     - not recorded by group
   * - ``scan_out``
     - 555 ps out
     - 3 ns out
     - -41.2 ps on ``scan_out[0]`` from ``u_fill_in.data_q[135]``, the worst of the two failing output
       endpoints

Run 36 misses setup at SS by 124.5 ps inside the block (628 of 52,829 endpoints), and hold by up to
27.4 ps at FF. Its worst paths are internal. The slack at each input group was not recorded, so the
margin that the block leaves the top at its inputs is not known for any run. Run 39's sign-off report
gives it by port.

Reset
-----

``rst_n`` is synchronous and active low, driven by the cluster's reset controller and timed like the fill
inputs (500 ps). It may be asserted and released at any edge, for the whole cluster or for the block alone.

- At every edge at which ``rst_n`` is low, every input transfer is ignored, and ``reqN_valid`` is low from
  the first such edge. A request already in the output register at that edge is taken by the L2 as usual.
- One low edge resets the block. Inside, ``rst_n`` is registered once and the copy resets the units at the
  next edge, which the ports do not show.
- From the first edge at which ``rst_n`` is high, every input is taken, a configuration packet included.
- SRAM contents survive, but no row is read before it is written again. Descriptors, contexts and the
  control register are lost, so software writes its descriptors and arms its contexts again.

Each request port's credit counter is cleared by the reset. The L2 must keep to this rule whether or not
it is reset with the block:

- While ``rst_n`` is low it returns no credits. A credit pulse at a low edge is not counted.
- After the first edge at which it sees ``rst_n`` high, it grants one pulse for each entry of the port's
  queue that is free at that edge, and then one as each request that it held across the reset drains.
- It never lets the credits that it has granted and not yet seen used exceed 31. The counter has five
  bits, and a 32nd credit wraps it to zero.

Other obligations of the L2: an index-line request (``reqN_data`` high) is answered with the line on the
fill channel, kind 1 (a kind 0 demand fill of the same line also serves it), configuration packets come in
the order in which software wrote them, and the block may be given one fill channel transfer every cycle.
Observe, miss and fill transfers have no backpressure.

Scan
----

Full scan in eight chains, ``scan_in[k]`` to ``scan_out[k]``, on the one clock pin. ``scan_en`` is held
high for shift and low in functional operation. It reaches every scan flop and every clock gate through a
buffer tree from the pin.

- Shift runs at up to 100 MHz, with 3 ns of each 10 ns cycle outside the block at every pin.
- The flops are SDFH, which have only an inverted output, so every stage inverts. A bit arrives at
  ``scan_out`` true after an even number of stages and inverted after an odd number.
- Run 44 has 26,068 scan flops. ``flow/scan_stitch.py`` cuts them into eight chains of equal count, so
  chains 0, 2, 4 and 6 hold 3,258 flops and chains 1, 3, 5 and 7 hold 3,259. The chain file that
  ``flow/scan_stitch.py`` writes for the hand-off's run (``scan_chains.txt``) gives the lengths that the
  patterns must use.
- ``make scan-shift`` flushed every chain of run 44's routed netlist with no failing chain.

Estimates and what was not checked
----------------------------------

These figures rest on estimates:

- The SRAMs have only a typical timing view, derated 10% each way and 1.155 late at the slow corner.
  Every timing figure on a path through an SRAM, in the block and in its Liberty models, is an estimate.
- SRAM power is the requirement's 1.5 mW for a 128x64, 2.5 mW for the 64x256 and 1.0 mW for a 256x34 at
  full activity, 22.5 mW for the 15 macros, added to the macros' own Liberty power. The sum counts SRAM
  power twice, and the IR figures above rest on it.
- The block's total power was not recorded for run 36. The last recorded figure is run 17's 81.8 mW at
  900 MHz: 32.8 mW in the cells, 26.5 mW of SRAM Liberty power and the 22.5 mW of estimates.

Not run or not checked for the hand-off:

- The hand-off views (``make handoff``: GDS, LEF, Liberty, netlist, SPEF, SDC, pin order and clock-layer
  report) were not built from run 36, and none has been read into a chip-level run.
- Sign-off fails on run 36: setup and hold, transitions, clock pin transitions, routing after one router
  pass, DRC and LVS (4,727 shorts). Its ``rtl`` check has never given a verdict, and ``make rtl-equiv``
  stands in for it.
- The joint of the chip grid to the M9 pins, the chip grid's own drop, and the chip clock tree's
  balance against the block's insertion delay have not been analysed.
- Every layout figure above that names run 36 comes from the earlier outline. The pin, strap, band and
  chain figures of the fixed outline are worked out from the scripts, not read from a run.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block
   * - LEF abstract
     - outline, signal pins, the M9 supply pins, and obstructions on every layer that the block uses
   * - Liberty, aged
     - SS, 0.63 V, 100 C, with the long-life derate
   * - Liberty, fresh
     - FF, 0.77 V, 0 C
   * - netlist
     - the final Verilog netlist, scan included
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes
   * - pin order
     - ``flow/pin_order.txt``
   * - clock-layer report
     - ``clock_layers.txt`` from ``make clock-layers``: clock wire above the leaf buffers by layer, with
       pin-access wire and leaf wire listed apart

Each Liberty model is written by an OpenROAD run that loads only its own corner, because with several
corners loaded the fast model takes the slow clock-to-output and would hide hold at the chip level. Both
models are written without the input driver, which would otherwise be counted into every arc.
