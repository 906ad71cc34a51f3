include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(NUM_THREADS) -exit
YOSYS := yosys -q

OUT := build/flow/$(DESIGN)
LOGS := $(OUT)/logs
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/$(DESIGN).sdc

# KIT VIEWS
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := build/flow/lib
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
MAKE_TRACKS := $(PLATFORM)/openRoad/make_tracks.tcl
SET_RC := $(PLATFORM)/setRC.tcl
ABC_SCRIPT := flow/abc_delay.script

# Liberty files of one corner (SS, TT, FF) in the given threshold flavours, decompressed under build/.
libs = $(foreach vt,$(2),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
	AO_$(vt)VT_$(1)_nldm_211120.lib INVBUF_$(vt)VT_$(1)_nldm_220122.lib OA_$(vt)VT_$(1)_nldm_211120.lib \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib SEQ_$(vt)VT_$(1)_nldm_220123.lib))
SYNTH_LIBS := $(call libs,SS,$(SYNTH_VT))
SEQ_LIB := $(filter %SEQ_$(SYNTH_VT)VT_SS_nldm_220123.lib,$(SYNTH_LIBS))
# The clock gate wrapper instantiates the kit's RVT gate, so synthesis reads that library whatever flavour
# it maps the logic to.
GATE_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SLOW_LIBS := $(call libs,SS,R $(VT_REPAIR))
FAST_LIBS := $(call libs,FF,R $(VT_REPAIR))

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

export DESIGN OUT SDC RTL_FILES TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS MAKE_TRACKS SET_RC
export SYNTH_LIBS SEQ_LIB GATE_LIB SLOW_LIBS FAST_LIBS MACROS ABC_SCRIPT
export CLOCK_PERIOD_PS DONT_USE ABC_DRIVER ABC_LOAD_FF TIEHI TIELO
export DIE_WIDTH_UM DIE_HEIGHT_UM CORE_MARGIN_X_UM CORE_MARGIN_Y_UM SITE PIN_LAYERS PIN_LENGTH_UM
export MACRO_HALO_UM MACRO_EDGE_MIN_UM LINE_BUFFER_EDGE_UM LINE_BUFFER_CHANNEL_UM LINE_BUFFER_ROW_GAP_UM BASE_TABLE_CHANNEL_UM FILTER_CHANNEL_UM
export TAPCELL TAP_DISTANCE_UM SUPPLY_PIN_LAYER PLACE_DENSITY CLOCK_SKEW_MARGIN_PS PLACE_PAD_MASTERS PLACE_PAD_SITES
export PIN_EDGE_REGION_UM PIN_EDGE_MAX_DENSITY_PCT
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_LAYERS ROUTE_ADJUSTMENT CLOCK_LAYER_ADJUSTMENT GRT_CONGESTION_ITERATIONS GRT_REPAIR GRT_SLEW_MARGIN_PCT GRT_HOLD_ROUNDS
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules

# STAGE DIGESTS
# Every stage keeps a digest of its inputs and its settings, and reruns only when that digest changes,
# so a fresh checkout or a touched file with the same content rebuilds nothing.
define digest
@mkdir -p $(@D) $(LOGS)
@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan pins macros tapcell pdn scan global_place scan_chains place
synth: $(OUT)/synth.v
floorplan: $(OUT)/2_1_floorplan.odb
pins: $(OUT)/2_2_pins.odb
macros: $(OUT)/2_3_macros.odb
tapcell: $(OUT)/2_4_tapcell.odb
pdn: $(OUT)/2_5_pdn.odb
scan: $(OUT)/2_6_scan.odb
global_place: $(OUT)/3_1_global_place.odb
scan_chains: $(OUT)/3_2_scan_chains.odb
place: $(OUT)/3_place.odb

# SYNTHESIS
$(OUT)/1_synth.digest: $(RTL_FILES) flow/synth.tcl $(SYNTH_LIBS) $(GATE_LIB) $(MACRO_LIBS) $(ABC_SCRIPT) FORCE
	$(call digest,$(CLOCK_PERIOD_PS) $(SYNTH_VT) $(DONT_USE) $(ABC_DRIVER) $(ABC_LOAD_FF) $(TIEHI) $(TIELO))

$(OUT)/synth.v: $(OUT)/1_synth.digest
	$(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null
	cat $(OUT)/synth_report.txt

# FLOORPLAN
$(OUT)/2_1_floorplan.digest: $(OUT)/synth.v flow/floorplan.tcl $(SYNTH_LIBS) FORCE
	$(call digest,$(DIE_WIDTH_UM) $(DIE_HEIGHT_UM) $(CORE_MARGIN_X_UM) $(CORE_MARGIN_Y_UM) $(SITE))

$(OUT)/2_1_floorplan.odb: $(OUT)/2_1_floorplan.digest
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl > /dev/null
	cat $(OUT)/floorplan.txt

# PINS
$(OUT)/2_2_pins.digest: $(OUT)/2_1_floorplan.odb flow/pins.py flow/clock_tracks.txt FORCE
	$(call digest,$(PIN_LAYERS) $(PIN_LENGTH_UM))

$(OUT)/2_2_pins.odb: $(OUT)/2_2_pins.digest
	$(OPENROAD_PYTHON) flow/pins.py $(OUT)/2_1_floorplan.odb $@ flow/pin_order.txt > $(LOGS)/2_2_pins.log

# MACROS
$(OUT)/2_3_macros.digest: $(OUT)/2_2_pins.odb flow/macros.py FORCE
	$(call digest,$(MACRO_HALO_UM) $(MACRO_EDGE_MIN_UM) $(LINE_BUFFER_EDGE_UM) $(LINE_BUFFER_CHANNEL_UM) $(LINE_BUFFER_ROW_GAP_UM) \
		$(BASE_TABLE_CHANNEL_UM) $(FILTER_CHANNEL_UM))

$(OUT)/2_3_macros.odb: $(OUT)/2_3_macros.digest
	$(OPENROAD_PYTHON) flow/macros.py $(OUT)/2_2_pins.odb $@ > $(LOGS)/2_3_macros.log
	cat $(LOGS)/2_3_macros.log

# TAPS
$(OUT)/2_4_tapcell.digest: $(OUT)/2_3_macros.odb flow/tapcell.tcl FORCE
	$(call digest,$(TAPCELL) $(TAP_DISTANCE_UM) $(MACRO_HALO_UM))

$(OUT)/2_4_tapcell.odb: $(OUT)/2_4_tapcell.digest
	$(OPENROAD) -log $(LOGS)/2_4_tapcell.log flow/tapcell.tcl > /dev/null

# POWER GRID
$(OUT)/2_5_pdn.digest: $(OUT)/2_4_tapcell.odb flow/pdn.tcl FORCE
	$(call digest,$(SUPPLY_PIN_LAYER))

$(OUT)/2_5_pdn.odb: $(OUT)/2_5_pdn.digest
	$(OPENROAD) -log $(LOGS)/2_5_pdn.log flow/pdn.tcl > /dev/null

# SCAN FLOPS
$(OUT)/2_6_scan.digest: $(OUT)/2_5_pdn.odb flow/scan_swap.py FORCE
	$(call digest,)

$(OUT)/2_6_scan.odb: $(OUT)/2_6_scan.digest
	$(OPENROAD_PYTHON) flow/scan_swap.py $(OUT)/2_5_pdn.odb $@ > $(LOGS)/2_6_scan.log
	cat $(LOGS)/2_6_scan.log

# GLOBAL PLACEMENT
$(OUT)/3_1_global_place.digest: $(OUT)/2_6_scan.odb flow/global_place.tcl flow/load.tcl flow/padding.tcl $(SDC) $(SLOW_LIBS) FORCE
	$(call digest,$(PLACE_DENSITY) $(PLACE_PAD_MASTERS) $(PLACE_PAD_SITES) $(CLOCK_SKEW_MARGIN_PS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE) $(PIN_EDGE_REGION_UM) $(PIN_EDGE_MAX_DENSITY_PCT))

$(OUT)/3_1_global_place.odb: $(OUT)/3_1_global_place.digest
	$(OPENROAD) -log $(LOGS)/3_1_global_place.log flow/global_place.tcl > /dev/null

# SCAN CHAINS
$(OUT)/3_2_scan_chains.digest: $(OUT)/3_1_global_place.odb flow/scan_stitch.py FORCE
	$(call digest,)

$(OUT)/3_2_scan_chains.odb: $(OUT)/3_2_scan_chains.digest
	$(OPENROAD_PYTHON) flow/scan_stitch.py $(OUT)/3_1_global_place.odb $@ $(OUT)/scan_chains.txt > $(LOGS)/3_2_scan_chains.log
	cat $(LOGS)/3_2_scan_chains.log

# PLACEMENT AND REPAIR
$(OUT)/3_place.digest: $(OUT)/3_2_scan_chains.odb flow/place.tcl flow/load.tcl flow/padding.tcl $(SDC) $(SLOW_LIBS) FORCE
	$(call digest,$(VT_REPAIR) $(PLACE_PAD_MASTERS) $(PLACE_PAD_SITES) $(CLOCK_SKEW_MARGIN_PS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE))

$(OUT)/3_place.odb: $(OUT)/3_place.digest
	$(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl > /dev/null
	cat $(OUT)/3_place_timing.txt

# CHECKS
PLACED := $(OUT)/3_2_scan_chains.odb

.PHONY: ci-flow check-constraints check-floorplan check-floorplan-fails early
ci-flow: check-constraints check-floorplan check-floorplan-fails early

check-constraints: $(PLACED)
	$(OPENROAD) -log $(LOGS)/check_constraints.log flow/ci_checks.tcl > /dev/null

check-floorplan: $(PLACED)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PLACED) flow/config.mk flow/pin_order.txt

# The check must fail on a setting that breaks the targets: a pin order with two neighbours swapped.
check-floorplan-fails: $(PLACED)
	@mkdir -p build/flow/broken
	awk 'NR == 4 { held = $$0; next } NR == 5 { print; print held; next } { print }' flow/pin_order.txt > build/flow/broken/pin_order.txt
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(PLACED) flow/config.mk build/flow/broken/pin_order.txt \
		> build/flow/broken/check.log 2>&1; then echo "check_floorplan.py passed a swapped pin order"; exit 1; fi
	grep "FAIL pin order" build/flow/broken/check.log

early: $(PLACED)
	signoff run signoff/$(DESIGN).toml --early $< --out build/flow/early

# LAYOUT PICTURE
# runs/layout.png is drawn from the latest placed database and committed with its generator.
.PHONY: layout-image
# LAYOUT_DRC may name the detailed router's DRC report, whose violations are then marked in red.
LAYOUT_DATABASE ?= $(OUT)/3_place.odb
LAYOUT_DRC ?=
layout-image: $(LAYOUT_DATABASE)
	$(OPENROAD_PYTHON) flow/layout_image.py $< runs/layout.png $(LAYOUT_DRC)

# CLOCK TRUNK, TREE AND REPAIR
export ROUTE_THREADS DRT_END_ITER ROUTE_ALLOCATOR
export CLOCK_TRUNK_BUFFER CLOCK_TAP_BUFFER CLOCK_TAPS_PER_BRANCH CLOCK_TAP_MIN_SINKS CLOCK_GATE_CELL CTS_ARGS CTS_BUFFER CTS_SPLIT_BUFFER CTS_SPLIT_SLEW_PS CTS_BALANCE_STEPS_PS CTS_SETUP_TNS_PCT VT_SWAP_MARGIN_PS VT_SWAP_BUDGET_PCT VT_SWAP_ROUNDS CTS_HOLD_MARGIN_PS CTS_REPAIR HOLD_CELL HOLD_CELL_DELAYS_PS

.PHONY: trunk tree reorder cts
trunk: $(OUT)/4_1_trunk.odb
tree: $(OUT)/4_2_tree.odb
reorder: $(OUT)/4_2_reorder.odb
cts: $(OUT)/4_cts.odb

$(OUT)/4_1_trunk.digest: $(OUT)/3_place.odb flow/clock_trunk.py flow/clock_tracks.txt FORCE
	$(call digest,$(CLOCK_TRUNK_BUFFER) $(CLOCK_TAP_BUFFER) $(CLOCK_TAPS_PER_BRANCH) $(CLOCK_TAP_MIN_SINKS) $(CLOCK_GATE_CELL))

$(OUT)/4_1_trunk.odb: $(OUT)/4_1_trunk.digest
	$(OPENROAD_PYTHON) flow/clock_trunk.py $(OUT)/3_place.odb $@ $(OUT)/4_1_trunk.txt > $(LOGS)/4_1_trunk.log
	cat $(LOGS)/4_1_trunk.log

# CLOCK TREE AND LATENCY BALANCE
$(OUT)/4_2_tree.digest: $(OUT)/4_1_trunk.odb flow/cts.tcl flow/clock_load.tcl flow/padding.tcl flow/clock_layers.tcl $(SDC) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call digest,$(CTS_ARGS) $(CTS_BUFFER) $(CTS_SPLIT_BUFFER) $(CTS_SPLIT_SLEW_PS) $(CTS_BALANCE_STEPS_PS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE))

$(OUT)/4_2_tree.odb: $(OUT)/4_2_tree.digest
	$(OPENROAD) -log $(LOGS)/4_2_tree.log flow/cts.tcl > /dev/null
	tail -1 $(OUT)/4_cts_split.txt
	cat $(OUT)/4_cts_balance.txt | grep -v '^ '

# SCAN CHAINS BY LEAF CLOCK NET
# The chains were stitched by location before the tree existed. Each chain keeps its flops, which are
# grouped here by leaf clock net, so that most shift paths join two flops of one leaf and see no skew.
$(OUT)/4_2_reorder.digest: $(OUT)/4_2_tree.odb flow/scan_reorder.py FORCE
	$(call digest,)

$(OUT)/4_2_reorder.odb: $(OUT)/4_2_reorder.digest
	$(OPENROAD_PYTHON) flow/scan_reorder.py $(OUT)/4_2_tree.odb $@ $(OUT)/scan_chains_reordered.txt > $(LOGS)/4_2_reorder.log
	cat $(LOGS)/4_2_reorder.log

# SLEW AND SETUP REPAIR ON THE BUILT TREE
$(OUT)/4_3_setup.digest: $(OUT)/4_2_reorder.odb flow/cts_setup.tcl flow/vt_swap.tcl flow/clock_load.tcl flow/padding.tcl flow/clock_layers.tcl $(SDC) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call digest,$(CTS_REPAIR) $(CTS_SETUP_TNS_PCT) $(VT_SWAP_MARGIN_PS) $(VT_SWAP_BUDGET_PCT) $(VT_SWAP_ROUNDS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE))

$(OUT)/4_3_setup.odb: $(OUT)/4_3_setup.digest
	$(OPENROAD) -log $(LOGS)/4_3_setup.log flow/cts_setup.tcl > /dev/null
	cat $(OUT)/4_3_setup.txt

# HOLD REPAIR AND THE TREE STAGE'S REPORTS
$(OUT)/4_cts.digest: $(OUT)/4_3_setup.odb flow/cts_repair.tcl flow/hold_fix.tcl flow/clock_load.tcl flow/padding.tcl flow/clock_layers.tcl $(SDC) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call digest,$(CTS_REPAIR) $(CTS_HOLD_MARGIN_PS) $(HOLD_CELL) $(HOLD_CELL_DELAYS_PS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE))

$(OUT)/4_cts.odb: $(OUT)/4_cts.digest
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/cts_repair.tcl > /dev/null
	cat $(OUT)/4_cts_timing.txt $(OUT)/4_cts_ports.txt

# GLOBAL ROUTE AND REPAIR
$(OUT)/5_1_grt.digest: $(OUT)/4_cts.odb flow/route.tcl flow/hold_fix.tcl flow/clock_load.tcl flow/padding.tcl flow/clock_layers.tcl $(SDC) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call digest,$(GRT_CONGESTION_ITERATIONS) $(GRT_REPAIR) $(GRT_SLEW_MARGIN_PCT) $(GRT_HOLD_ROUNDS) $(HOLD_CELL) $(HOLD_CELL_DELAYS_PS) $(CTS_HOLD_MARGIN_PS) $(ROUTE_ADJUSTMENT) $(CLOCK_LAYER_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE))

$(OUT)/5_1_grt.odb: $(OUT)/5_1_grt.digest
	$(OPENROAD) -log $(LOGS)/5_1_grt.log flow/route.tcl > /dev/null
	cat $(OUT)/5_1_grt_timing.txt

# FILL AND DETAILED ROUTE
# The router's log goes to standard output, which the logger flushes line by line, so that its progress
# and memory can be read while it runs; a -log file is written in 4 kB blocks.
$(OUT)/5_route.digest: $(OUT)/5_1_grt.odb flow/detail_route.tcl flow/clock_load.tcl flow/padding.tcl flow/clock_layers.tcl FORCE
	$(call digest,$(ROUTE_THREADS) $(DRT_END_ITER) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ALLOCATOR))

# The router runs under jemalloc, which returns each batch's memory when the batch ends (make setup
# installs it). The log gives each pass's memory and peak.
$(OUT)/5_route.odb: $(OUT)/5_route.digest
	@test -f $(ROUTE_ALLOCATOR) || { echo "$(ROUTE_ALLOCATOR) is missing: run make setup"; exit 1; }
	ROUTE_STAGE=5_route LD_PRELOAD=$(ROUTE_ALLOCATOR) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl > $(LOGS)/5_route.log 2>&1
	cat $(OUT)/5_route_summary.txt

# ECO ON THE ROUTED DATABASE
# flow/eco.tcl repairs transitions, setup and hold on the routed wires' extraction (ECO_REPAIR) and
# unroutes the nets that its edits touch; the router then routes them, keeping the other wires, and
# repairs the violations left by the first route in ECO_DRT_END_ITER more passes.
export ECO_REPAIR ECO_SLEW_MARGIN_PCT ECO_SETUP_TNS_PCT ECO_SETUP_PASSES ECO_HOLD_MARGIN_PS
.PHONY: eco eco-route
eco: $(OUT)/5_2_eco.odb
eco-route: $(OUT)/5_3_eco_route.odb

$(OUT)/5_2_eco.digest: $(OUT)/5_route.odb flow/eco_extract.tcl flow/eco.tcl flow/net_names.tcl flow/clock_load.tcl flow/padding.tcl flow/clock_layers.tcl $(SDC) $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call digest,$(ECO_REPAIR) $(ECO_SLEW_MARGIN_PCT) $(ECO_SETUP_TNS_PCT) $(ECO_SETUP_PASSES) $(ECO_HOLD_MARGIN_PS) $(DONT_USE))

$(OUT)/5_2_eco.odb: $(OUT)/5_2_eco.digest
	$(OPENROAD) -log $(LOGS)/5_2_eco_extract.log flow/eco_extract.tcl > /dev/null
	$(OPENROAD) -log $(LOGS)/5_2_eco.log flow/eco.tcl > /dev/null
	cat $(OUT)/5_2_eco.txt

$(OUT)/5_3_eco_route.digest: $(OUT)/5_2_eco.odb flow/detail_route.tcl FORCE
	$(call digest,$(ROUTE_THREADS) $(ECO_DRT_END_ITER) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ALLOCATOR))

$(OUT)/5_3_eco_route.odb: $(OUT)/5_3_eco_route.digest
	@test -f $(ROUTE_ALLOCATOR) || { echo "$(ROUTE_ALLOCATOR) is missing: run make setup"; exit 1; }
	ROUTE_STAGE=5_3_eco_route DRT_END_ITER=$(ECO_DRT_END_ITER) LD_PRELOAD=$(ROUTE_ALLOCATOR) \
		openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl > $(LOGS)/5_3_eco_route.log 2>&1
	cat $(OUT)/5_3_eco_route_summary.txt

# FINAL VIEWS
$(OUT)/final.digest: $(OUT)/5_3_eco_route.odb flow/final.tcl flow/net_names.tcl $(SDC) FORCE
	$(call digest,)

$(OUT)/final.odb: $(OUT)/final.digest
	$(OPENROAD) -log $(LOGS)/final.log flow/final.tcl > /dev/null
	cat $(OUT)/final_timing.txt

# GDS
# The layer file lists the LEFs relative to the DEF's folder, so it is written beside final.def. The
# SRAM macros have no layout in the kit and stay empty cells.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(OUT)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(OUT)

$(OUT)/final.gds: $(OUT)/final.odb $(OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/final_gds.log 2>&1

# HAND-OFF VIEWS
# Every view is taken from the routed database and its extraction. Each timing model is written in an
# openroad session that holds its own corner only. RUN names the run of the database in the manifest
# and the models' headers: make handoff RUN=39.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_DATABASE := $(OUT)/final.odb
HANDOFF_SPEF := $(OUT)/final.spef
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
HANDOFF_PYTHON := openroad -python -no_splash -threads 4 -exit
TYPICAL_LIBS := $(call libs,TT,R $(VT_REPAIR))
MODEL_VIEWS := SS_aged TT_fresh FF_fresh
MODEL_LIBS_SS_aged := $(SLOW_LIBS)
MODEL_LIBS_TT_fresh := $(TYPICAL_LIBS)
MODEL_LIBS_FF_fresh := $(FAST_LIBS)
MODEL_ROLE_SS_aged := slow
MODEL_ROLE_TT_fresh := typical
MODEL_ROLE_FF_fresh := fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/bulkhead_ipf,.gds .lef .v _lvs.v _func.sdc _shift.sdc _pins.txt \
	$(foreach corner,SS TT FF,_$(corner).spef) $(foreach view,$(MODEL_VIEWS),_$(view).lib _$(view)_early.lib))
HANDOFF_REPORTS := $(HANDOFF)/pin_order_check.txt $(HANDOFF)/clock_layers.txt \
	$(foreach view,$(MODEL_VIEWS),$(HANDOFF)/model_check_$(view).txt)

export HANDOFF HANDOFF_DATABASE HANDOFF_SPEF

$(HANDOFF)/provenance.txt: FORCE
	@test -n "$(RUN)" || { echo "name the run of $(HANDOFF_DATABASE): make handoff RUN=N"; exit 1; }
	@mkdir -p $(@D)
	@echo "run $(RUN), commit $$(git describe --always --dirty --abbrev=7)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# LAYOUT, ABSTRACT AND PARASITICS
# The kit has one set of extraction rules, so the three corners' SPEF files are the same extraction.
$(HANDOFF)/bulkhead_ipf.gds: $(OUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bulkhead_ipf.lef: $(HANDOFF_DATABASE)
	@mkdir -p $(@D)
	cp $(OUT)/final.lef $@

$(HANDOFF)/bulkhead_ipf_SS.spef: $(HANDOFF_DATABASE) $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $(HANDOFF_SPEF) $@

$(HANDOFF)/bulkhead_ipf_TT.spef $(HANDOFF)/bulkhead_ipf_FF.spef: $(HANDOFF)/bulkhead_ipf_SS.spef
	ln -f $< $@

# CONSTRAINTS AND NETLISTS
$(HANDOFF)/bulkhead_ipf_func.sdc $(HANDOFF)/bulkhead_ipf.v $(HANDOFF)/bulkhead_ipf_lvs.v &: $(HANDOFF_DATABASE) \
		$(HANDOFF_SPEF) flow/handoff_views.tcl $(SDC) $(SLOW_LIBS)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_MODE=func $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/views_func.log flow/handoff_views.tcl > /dev/null

$(HANDOFF)/bulkhead_ipf_shift.sdc: $(HANDOFF_DATABASE) $(HANDOFF_SPEF) flow/handoff_views.tcl $(SDC) $(SLOW_LIBS)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_MODE=shift $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/views_shift.log flow/handoff_views.tcl > /dev/null

# TIMING MODELS
# write_timing_model leaves the derates out, so its values are replaced by the derated figures of the
# same session (flow/timing_model.tcl). The late view times setup and the early view hold.
$(HANDOFF_WORK)/tool_%.lib $(HANDOFF_WORK)/figures_%.tsv $(HANDOFF_WORK)/latency_%.txt: $(HANDOFF_DATABASE) $(HANDOFF_SPEF) \
		flow/timing_model.tcl $(SDC) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@mkdir -p $(HANDOFF_WORK)
	MODEL_CORNER=$* MODEL_ROLE=$(MODEL_ROLE_$*) MODEL_LIBS="$(MODEL_LIBS_$*)" MODEL_DIR=$(HANDOFF_WORK) \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/model_$*.log flow/timing_model.tcl > /dev/null

# Each model is read back by OpenSTA in a wrapper, with the flat arrivals and required times on its
# ports (flow/model_check.tcl). openroad links no netlist without a technology.
$(HANDOFF_WORK)/check_tool_%.tsv: $(HANDOFF_WORK)/tool_%.lib flow/model_wrapper.py flow/model_check.tcl
	$(PYTHON) flow/model_wrapper.py $< $(HANDOFF_WORK)/wrapper_tool_$*.v
	CHECK_MODEL=$< CHECK_WRAPPER=$(HANDOFF_WORK)/wrapper_tool_$*.v CHECK_FIGURES=$(HANDOFF_WORK)/figures_$*.tsv \
		CHECK_OUT=$@ sta -no_init -no_splash -exit flow/model_check.tcl > $(HANDOFF_WORK)/check_tool_$*.log

MODEL_INPUTS = $(addprefix $(HANDOFF_WORK)/,tool_$*.lib figures_$*.tsv check_tool_$*.tsv latency_$*.txt)
.PRECIOUS: $(HANDOFF_WORK)/tool_%.lib $(HANDOFF_WORK)/figures_%.tsv $(HANDOFF_WORK)/latency_%.txt $(HANDOFF_WORK)/check_tool_%.tsv

$(HANDOFF)/bulkhead_ipf_%.lib: $(HANDOFF_WORK)/check_tool_%.tsv flow/timing_model_derate.py $(HANDOFF)/provenance.txt
	$(PYTHON) flow/timing_model_derate.py $(MODEL_INPUTS) $@ --library bulkhead_ipf_$* \
		--comment "$$(cat $(HANDOFF)/provenance.txt), $* late view, flow/timing_model.tcl"

$(HANDOFF)/bulkhead_ipf_%_early.lib: $(HANDOFF_WORK)/check_tool_%.tsv flow/timing_model_derate.py $(HANDOFF)/provenance.txt
	$(PYTHON) flow/timing_model_derate.py $(MODEL_INPUTS) $@ --library bulkhead_ipf_$*_early --early \
		--comment "$$(cat $(HANDOFF)/provenance.txt), $* early view, flow/timing_model.tcl"

$(HANDOFF)/model_check_%.txt: $(HANDOFF)/bulkhead_ipf_%.lib $(HANDOFF)/bulkhead_ipf_%_early.lib flow/model_wrapper.py \
		flow/model_check.tcl scripts/model_check.py
	$(PYTHON) flow/model_wrapper.py $< $(HANDOFF_WORK)/wrapper_$*.v
	CHECK_MODEL=$< CHECK_EARLY_MODEL=$(HANDOFF)/bulkhead_ipf_$*_early.lib CHECK_WRAPPER=$(HANDOFF_WORK)/wrapper_$*.v \
		CHECK_FIGURES=$(HANDOFF_WORK)/figures_$*.tsv CHECK_OUT=$(HANDOFF_WORK)/check_$*.tsv \
		sta -no_init -no_splash -exit flow/model_check.tcl > $(HANDOFF_WORK)/check_$*.log
	$(PYTHON) scripts/model_check.py $(HANDOFF_WORK)/figures_$*.tsv $(HANDOFF_WORK)/check_$*.tsv \
		$(HANDOFF_WORK)/check_tool_$*.tsv $@ --corner $* > /dev/null

# PIN ORDER AND CLOCK LAYERS
$(HANDOFF)/bulkhead_ipf_pins.txt: $(HANDOFF_DATABASE) flow/pin_order.py flow/pin_order.txt
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) flow/pin_order.py $< flow/pin_order.txt $@

$(HANDOFF)/pin_order_check.txt: $(HANDOFF)/bulkhead_ipf_pins.txt $(HANDOFF)/bulkhead_ipf.lef scripts/pin_order_lef.py
	$(PYTHON) scripts/pin_order_lef.py $(HANDOFF)/bulkhead_ipf_pins.txt $(HANDOFF)/bulkhead_ipf.lef > $@.new
	mv $@.new $@

# The report goes with the views whatever its verdict, which the manifest repeats. A run that ends
# without a verdict line stops the hand-off.
$(HANDOFF)/clock_layers.txt: $(HANDOFF_DATABASE) scripts/clock_layers.py
	@mkdir -p $(HANDOFF_WORK)
	status=0; $(HANDOFF_PYTHON) scripts/clock_layers.py $< $@ > $(HANDOFF_WORK)/clock_layers.log 2>&1 || status=$$?; \
	if [ $$status = 0 ]; then grep -q "^PASS" $@; else grep -q "^FAIL" $@; fi

# MANIFEST
$(HANDOFF)/MANIFEST: $(HANDOFF)/provenance.txt $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF)/provenance.txt $(HANDOFF_DATABASE) > $@.new
	mv $@.new $@

.PHONY: gds handoff
gds: $(OUT)/final.gds

handoff: $(HANDOFF)/MANIFEST
	cat $<

.PHONY: setup
setup:
	@test -f $(ROUTE_ALLOCATOR) || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq libjemalloc2; }
	@test -f $(ROUTE_ALLOCATOR)

.PHONY: clean-flow
clean-flow:
	rm -rf $(OUT)

include tests/cases.mk
include scripts/checks.mk
