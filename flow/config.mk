# DESIGN
DESIGN = bulkhead_ipf
MACROS = fakeram7_128x64 fakeram7_64x256 fakeram7_256x34
NUM_THREADS = 6

# SYNTHESIS
CLOCK_PERIOD_PS = 1111
SYNTH_VT = L
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ABC_DRIVER = BUFx2_ASAP7_75t_$(SYNTH_VT)
ABC_LOAD_FF = 3.898
TIEHI = TIEHIx1_ASAP7_75t_$(SYNTH_VT) H
TIELO = TIELOx1_ASAP7_75t_$(SYNTH_VT) L

# FLOORPLAN
# The outline is fixed at RTL freeze (doc/specification.rst, "Outline at RTL freeze"): a die of exactly
# 1.6:1, 400 steps of 0.432 um by 1,024 rows of 0.27 um, and a core ring of three 0.432 um steps at the
# sides and 2.16 um at the bottom and top, which gives 52.98% starting utilization to the frozen netlist
# and its SRAMs. The SRAMs that stand on the core's bottom edge need it on the M4 track grid as well as
# on a row, and 2.16 um is the first height that is both. A later netlist does not move it; scripts/check_floorplan.py reports a
# starting utilization more than half a point off 53%.
DIE_WIDTH_UM = 172.800
DIE_HEIGHT_UM = 276.480
CORE_MARGIN_X_UM = 1.296
CORE_MARGIN_Y_UM = 2.160
SITE = asap7sc7p5t

# PINS
PIN_LAYERS = M6 M4
PIN_LENGTH_UM = 0.2

# MACROS
MACRO_HALO_UM = 2.16
MACRO_EDGE_MIN_UM = 14
# The strip at the edge holds the fill input registers and the line buffer's slices. At 16.2 um, with gaps
# between the SRAM rows, hold repair could not legalize its bottom corner (run 18); run 19 at 21.6 um could
# (runs/line_buffer_gaps.rst). At 21.6 um the placer packed the strip beside banks 0 to 3 to 70 to 80%
# before repair, and run 47's global route could not clear it (runs/eighth_flow_run.rst).
LINE_BUFFER_EDGE_UM = 30.24
LINE_BUFFER_CHANNEL_UM = 21.6
LINE_BUFFER_ROW_GAP_UM = 4.32
BASE_TABLE_CHANNEL_UM = 15.12
FILTER_CHANNEL_UM = 15.12

# TAPS
TAPCELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE_UM = 25

# POWER GRID
SUPPLY_PIN_LAYER = M9

# PLACEMENT
PLACE_DENSITY = 0.62
VT_REPAIR = L SL
# Legalisation keeps PLACE_PAD_SITES free sites on each side of flops, clock gates and clock buffers
# (flow/padding.tcl).
PLACE_PAD_MASTERS = SDFH* ICG* BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
PLACE_PAD_SITES = 1
# Global placement keeps the cells to at most PIN_EDGE_MAX_DENSITY_PCT of the area of PIN_EDGE_REGION_UM
# (x0 y0 x1 y1 in um), the strip of the pin edge beside the observe ports. Run 44's router left 14,330 of
# its 15,468 violations there, where the placer had packed the observe input registers, their hold
# buffers and the detector's registers against the pins (runs/seventh_flow_run.rst, pin edge trial).
PIN_EDGE_REGION_UM = 1.296 130.0 16.0 256.0
PIN_EDGE_MAX_DENSITY_PCT = 45
CLOCK_SKEW_MARGIN_PS = 25

# CLOCK TREE
CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
CLOCK_TAPS_PER_BRANCH = 6
CLOCK_TAP_MIN_SINKS = 40
CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable \
	-sink_clustering_size 12 -sink_clustering_max_diameter 25 -repair_clock_nets
CTS_BUFFER = BUFx12_ASAP7_75t_L
# A tree buffer whose net takes the gates and buffers of a register net below it is sized up to this cell
# when one of its loads sees a transition over CTS_SPLIT_SLEW_PS (flow/cts.tcl).
CTS_SPLIT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_SPLIT_SLEW_PS = 60
CTS_BALANCE_STEPS_PS = 25 20
# Timing repair on the built tree. Hold is repaired by flow/hold_fix.tcl with chains of HOLD_CELL,
# whose delays at the two corners (slow, fast) size the chains. Setup repair (add "setup") works only on
# the worst endpoint and took about 55 minutes in runs 11 and 13 (-437.0 to -285.5 ps); it is left out
# while the routing stages are brought up, so that a run reaches detailed routing sooner.
CTS_REPAIR = hold
HOLD_CELL = BUFx2_ASAP7_75t_R
HOLD_CELL_DELAYS_PS = 36 15
CTS_SETUP_TNS_PCT = 0
# Threshold swap on the built tree (flow/vt_swap.tcl): cells on paths with less setup slack than the
# margin take their SLVT twins, in up to this many rounds, while SLVT stays under the budget's share of
# the standard cells. The target allows 32%; the margin covers the loss from the tree's estimated wires
# to global route (run 25: -341.2 to -366.3 ps).
VT_SWAP_MARGIN_PS = 30
VT_SWAP_BUDGET_PCT = 25
VT_SWAP_ROUNDS = 3
CTS_HOLD_MARGIN_PS = 15
# Budgets of the built tree at SS, aged, derived in the specification ("Insertion delay and skew budget")
# and checked by scripts/clock_budget.tcl (make clock-budget).
CLOCK_LATENCY_BUDGET_PS = 320
CLOCK_SPREAD_BUDGET_PS = 75
CLOCK_GATE_OFFSET_BUDGET_PS = 50

# ROUTING
# Global-route capacity is cut by ROUTE_ADJUSTMENT on M2 to M5, for pin access, and by
# CLOCK_LAYER_ADJUSTMENT on M6 and M7. The nets above the leaf buffers may use only M6 and M7, and in run
# 36 they overflowed them in two places under the 25% cut, while the two layers were 11% used.
ROUTE_ADJUSTMENT = 0.25
CLOCK_LAYER_ADJUSTMENT = 0.0
GRT_CONGESTION_ITERATIONS = 15
# Repairs on global-route parasitics (flow/route.tcl), each followed by an incremental global route:
# slew (repair_design) and hold (buffer chains, GRT_HOLD_ROUNDS rounds).
GRT_REPAIR = slew hold
# Transitions and capacitance are repaired at global route to this margin under the limits.
GRT_SLEW_MARGIN_PCT = 20
GRT_HOLD_ROUNDS = 2
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
SUPPLY_LAYERS = M8 M9
# The router's threads. It routes its tiles in checkerboard batches and keeps a batch's results until the
# batch ends, so its memory follows the batch, not the thread count. Under glibc's allocator the memory of
# an ended batch was not returned, and run 36's first pass reached 46 GB. Under jemalloc it is returned at
# each batch's end: on run 36's global route at four threads the first quarter of the first pass peaked
# at 28.8 GB and fell to 6.9 GB when the batch ended (runs/router_memory.rst). Three cores are left for
# other work.
ROUTE_THREADS = 12
ROUTE_ALLOCATOR = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
# Passes of the router, counted from 0. The first three passes reroute every net of a tile. Run 39's took
# 39, 53 and 39 minutes and left 63,118, 15,901 and 13,965 violations, so the third gained little: the
# route stops after two, and the passes that repair violations only (the fourth on) run in the ECO's
# route (ECO_DRT_END_ITER), after the timing edits.
DRT_END_ITER = 1

# ECO ON THE ROUTED DATABASE (flow/eco.tcl, then flow/detail_route.tcl as stage 5_3_eco_route)
# Repairs on the routed wires' extraction: transitions and capacitance with this margin, setup by sizing
# and threshold swaps on this share of the failing endpoints in at most this many passes, and hold
# under the slow role's derates to this margin. The router then takes ECO_DRT_END_ITER + 1 more passes:
# on a routed database its first three only route the unrouted nets, and the rest repair violations.
ECO_REPAIR = slew setup hold
ECO_SLEW_MARGIN_PCT = 10
ECO_SETUP_TNS_PCT = 20
ECO_SETUP_PASSES = 3
ECO_HOLD_MARGIN_PS = 5
ECO_DRT_END_ITER = 4
