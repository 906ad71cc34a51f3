# PROJECT CHECKS
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
XPROP := build/xprop

.PHONY: ci function xprop xprop-fails vt-share vt-share-fails
ci:
	scripts/ci.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j 4

xprop:
	scripts/xprop.sh $(XPROP)

# The same traffic must fail without a reset, and with fill_valid left unknown between transfers.
xprop-fails: xprop
	vvp -n $(XPROP)/xprop.vvp +skip_reset > $(XPROP)/fails.log
	grep -q '^XPROP FAIL$$' $(XPROP)/fails.log
	vvp -n $(XPROP)/xprop.vvp +unknown_valid > $(XPROP)/unknown_valid.log
	grep -q '^XPROP FAIL$$' $(XPROP)/unknown_valid.log

VT_DATABASE ?= $(OUT)/3_place.odb
vt-share: $(VT_DATABASE)
	$(OPENROAD_PYTHON) scripts/vt_share.py $< 32

# A limit below the placed share must fail.
vt-share-fails: $(OUT)/3_place.odb
	if $(OPENROAD_PYTHON) scripts/vt_share.py $< 1 > $(LOGS)/vt_share_fails.log; then exit 1; fi
	grep -q 'FAIL SLVT share' $(LOGS)/vt_share_fails.log

# LATER STAGES
# Sign-off builds on these names. The stages behind them follow 3_place.odb with the same digest scheme.
.PHONY: cts route final
cts: $(OUT)/4_cts.odb
route: $(OUT)/5_route.odb
final: $(OUT)/final.odb $(OUT)/final.gds

# SCAN SHIFT
# The netlist is written from a stitched database, final.odb unless SCAN_DATABASE names another, and
# checked against the chain order traced on the reordered database, before hold repair.
SCAN := build/scan
SCAN_DATABASE ?= $(OUT)/final.odb
SCAN_CHAINS ?= $(SCAN)/chains.txt

$(SCAN)/chains.txt: $(OUT)/4_2_reorder.odb scripts/scan_order.py
	@mkdir -p $(SCAN)
	$(OPENROAD_PYTHON) scripts/scan_order.py $< $@ > $(SCAN)/order.log

.PHONY: scan-shift scan-shift-fails
scan-shift: $(SCAN_DATABASE) $(SCAN_CHAINS)
	@mkdir -p $(SCAN)
	$(OPENROAD_PYTHON) scripts/scan_netlist.py $< $(SCAN_CHAINS) $(SCAN)/netlist.v > $(SCAN)/netlist.log
	$(PYTHON) scripts/scan_shift.py $(SCAN)/netlist.v $(SCAN_CHAINS) $(SCAN)/shift

# A netlist with chain 0 cut open and two neighbours swapped in chain 1 must fail on exactly those chains.
scan-shift-fails: $(SCAN_DATABASE) $(SCAN_CHAINS)
	@mkdir -p $(SCAN)
	$(OPENROAD_PYTHON) scripts/scan_netlist.py $< $(SCAN_CHAINS) $(SCAN)/faults.v faults > $(SCAN)/faults.log
	if $(PYTHON) scripts/scan_shift.py $(SCAN)/faults.v $(SCAN_CHAINS) $(SCAN)/faults >> $(SCAN)/faults.log; then \
		echo "scan_shift.py passed a cut and a swapped chain"; exit 1; fi
	grep "^FAIL chain" $(SCAN)/faults.log
	test "$$(grep -c '^FAIL chain [01]:' $(SCAN)/faults.log)" = 2
	test "$$(grep -c '^ok   chain' $(SCAN)/faults.log)" = 6

# UTILIZATION
FLOORPLAN := $(OUT)/2_3_macros.odb

.PHONY: utilization utilization-fails
utilization: $(FLOORPLAN)
	$(OPENROAD_PYTHON) scripts/utilization.py $< 53

# The same floorplan with twice the cell area must fail.
utilization-fails: $(FLOORPLAN)
	@mkdir -p build/utilization
	$(OPENROAD_PYTHON) scripts/utilization_break.py $< build/utilization/crowded.odb > build/utilization/crowded.log
	if $(OPENROAD_PYTHON) scripts/utilization.py build/utilization/crowded.odb 53 >> build/utilization/crowded.log; then \
		echo "utilization.py passed a crowded floorplan"; exit 1; fi
	grep "^FAIL utilization" build/utilization/crowded.log

# CLOCK LAYERS
# The report is part of the hand-off.
ROUTED ?= $(OUT)/final.odb
CLOCK_REPORT := $(OUT)/clock_layers.txt

.PHONY: clock-layers clock-layers-fails
clock-layers: $(ROUTED)
	@mkdir -p $(dir $(CLOCK_REPORT))
	$(OPENROAD_PYTHON) scripts/clock_layers.py $< $(CLOCK_REPORT)

# The routed database with an M3 segment on the clock port's net must fail.
clock-layers-fails: $(ROUTED)
	@mkdir -p build/clock_layers
	$(OPENROAD_PYTHON) scripts/clock_layers_break.py $< build/clock_layers/low_trunk.odb > build/clock_layers/low_trunk.log
	if $(OPENROAD_PYTHON) scripts/clock_layers.py build/clock_layers/low_trunk.odb build/clock_layers/report.txt \
		>> build/clock_layers/low_trunk.log; then echo "clock_layers.py passed a trunk on M3"; exit 1; fi
	grep "^FAIL trunk wire off M6 and M7" build/clock_layers/low_trunk.log

# CLOCK BUDGET
# Register insertion delay and spread, each clock gate's offset from its registers, clock pin transition
# and hold cells, on a tree or global-route database.
CLOCK_DATABASE ?= $(OUT)/4_cts.odb
CLOCK_BUDGET_REPORT ?= $(basename $(CLOCK_DATABASE))_clock_budget.txt
CLOCK_BUDGET_ENV = CLOCK_LATENCY_BUDGET_PS=$(CLOCK_LATENCY_BUDGET_PS) CLOCK_SPREAD_BUDGET_PS=$(CLOCK_SPREAD_BUDGET_PS) \
	CLOCK_GATE_OFFSET_BUDGET_PS=$(CLOCK_GATE_OFFSET_BUDGET_PS)

.PHONY: clock-budget clock-budget-fails
clock-budget: $(CLOCK_DATABASE) scripts/clock_budget.tcl $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p $(LOGS)
	rm -f $(CLOCK_BUDGET_REPORT)
	$(CLOCK_BUDGET_ENV) CLOCK_DATABASE=$< CLOCK_REPORT=$(CLOCK_BUDGET_REPORT) \
		$(OPENROAD) -log $(LOGS)/clock_budget.log scripts/clock_budget.tcl > /dev/null || { cat $(CLOCK_BUDGET_REPORT); exit 1; }
	cat $(CLOCK_BUDGET_REPORT)

# The same database against an insertion delay budget of 1 ps must fail on it.
clock-budget-fails: $(CLOCK_DATABASE) scripts/clock_budget.tcl $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p build/clock_budget
	rm -f build/clock_budget/report.txt
	if $(CLOCK_BUDGET_ENV) CLOCK_LATENCY_BUDGET_PS=1 CLOCK_DATABASE=$< CLOCK_REPORT=build/clock_budget/report.txt \
		$(OPENROAD) -log build/clock_budget/fails.log scripts/clock_budget.tcl > /dev/null; then \
		echo "clock_budget.tcl passed a budget of 1 ps"; exit 1; fi
	grep "^FAIL register insertion delay" build/clock_budget/report.txt

# RTL EQUIVALENCE
# The synthesized netlist against the RTL. Sign-off's own equivalence check covers the final netlist
# against this one.
EQUIV := build/equiv
EQUIV_SECONDS := 1800

.PHONY: rtl-equiv rtl-equiv-fails
rtl-equiv: $(OUT)/synth.v flow/rtl_equiv.tcl flow/equiv_flop.v flow/equiv_match.py
	@mkdir -p $(EQUIV)/synth
	EQUIV_NETLIST=$< EQUIV_OUT=$(EQUIV)/synth EQUIV_SECONDS=$(EQUIV_SECONDS) \
		yosys -q -l $(EQUIV)/synth/yosys.log -c flow/rtl_equiv.tcl | tee $(EQUIV)/synth/result.txt

# A copy of the netlist with one AND2 on a register input turned into an OR2 must fail with a difference.
rtl-equiv-fails: $(OUT)/synth.v flow/rtl_equiv.tcl flow/equiv_flop.v flow/equiv_match.py scripts/rtl_equiv_break.py
	@mkdir -p $(EQUIV)/broken
	$(PYTHON) scripts/rtl_equiv_break.py $< $(EQUIV)/broken/synth.v | tee $(EQUIV)/broken/change.txt
	if EQUIV_NETLIST=$(EQUIV)/broken/synth.v EQUIV_OUT=$(EQUIV)/broken EQUIV_SECONDS=$(EQUIV_SECONDS) \
		yosys -q -l $(EQUIV)/broken/yosys.log -c flow/rtl_equiv.tcl > $(EQUIV)/broken/result.txt 2>&1; then \
		echo "rtl_equiv.tcl passed a netlist with an OR2 in place of an AND2"; exit 1; fi
	grep "^FAIL netlist differs" $(EQUIV)/broken/result.txt

# SIGN-OFF
# In a clean checkout this builds the block to GDS, then runs the command and the project's own checks.
# Tracked files must match HEAD, so that the result belongs to one commit. Every check runs even after a
# failure, and the target fails if any did.
SIGNOFF_CHECKS := xprop scan-shift vt-share utilization clock-layers rtl-equiv

.PHONY: signoff committed
signoff: committed final
	@mkdir -p build/signoff
	@git rev-parse HEAD | tee build/signoff/commit.txt
	failed=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(DESIGN) -j 4 > build/signoff/command.log 2>&1 || failed=1; \
	tail -1 build/signoff/command.log; \
	for check in $(SIGNOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$check VT_DATABASE=$(OUT)/final.odb > build/signoff/$$check.log 2>&1; then \
			echo "PASS $$check"; \
		else echo "FAIL $$check (build/signoff/$$check.log)"; failed=1; fi; \
		grep "^FIGURE" build/signoff/$$check.log || true; \
	done; \
	exit $$failed

committed:
	@git diff --quiet HEAD -- || { echo "tracked files differ from HEAD: commit them before sign-off"; exit 1; }

# PIN ORDER
# The hand-off pin order against the pin positions of the hand-off abstract.
PIN_ORDER := $(HANDOFF)/bulkhead_ipf_pins.txt
ABSTRACT := $(HANDOFF)/bulkhead_ipf.lef

.PHONY: pin-order pin-order-fails
pin-order: $(PIN_ORDER) $(ABSTRACT)
	$(PYTHON) scripts/pin_order_lef.py $(PIN_ORDER) $(ABSTRACT)

# The same file with two neighbouring pins swapped must fail.
pin-order-fails: $(PIN_ORDER) $(ABSTRACT)
	@mkdir -p build/pin_order
	awk 'NR == 6 { held = $$0; next } NR == 7 { print; print held; next } { print }' $(PIN_ORDER) > build/pin_order/swapped.txt
	if $(PYTHON) scripts/pin_order_lef.py build/pin_order/swapped.txt $(ABSTRACT) > build/pin_order/check.log 2>&1; then \
		echo "pin_order_lef.py passed a swapped pin pair"; exit 1; fi
	grep "^FAIL pin order" build/pin_order/check.log
