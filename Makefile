DESIGN := brg_vcore
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

B := $(abspath $(BUILD_DIR))

include tools/tools.mk

# kit views; the layout reads the platform LEFs that sign-off reads
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(MACRO).lef
LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT)/sg13g2_sram/lib/$(MACRO)_slow_1p08V_125C.lib
LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(KIT)/sg13g2_sram/lib/$(MACRO)_fast_1p32V_m55C.lib
LIB_TYPICAL := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(KIT)/sg13g2_sram/lib/$(MACRO)_typ_1p20V_25C.lib
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(MACRO).gds
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# the SRAM layout holds empty placeholder cells
GDS_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_.*
CLOCK_GATE_CELL := sg13g2_slgcp_1

# cells that the kit or the flow bars; the clock gate stays with its wrapper
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
# scan flops come in after the floorplan
SYNTH_DONT_USE := $(DONT_USE_CELLS) sg13g2_sdfrbp_* sg13g2_sdfrbpq_*

# design inputs; STAGE_BYTES empty keeps the RTL's default
STAGE_BYTES ?=
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/brg_pkg.sv $(filter-out $(RTL_DIR)/brg_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FUNC ?= constraints/brg_vcore_func.sdc
SDC_FLOW ?= $(SDC_FUNC)
SDC_SHIFT ?= constraints/brg_vcore_shift.sdc
SDC_FILES ?= $(sort $(wildcard constraints/*.sdc) $(SDC_FUNC) $(SDC_FLOW) $(SDC_SHIFT))
SIGNOFF_DIR ?= /opt/signoff
OUTLINE ?= flow/outline.tcl

# the flow's Python scripts leave no byte code in the checkout
export PYTHONDONTWRITEBYTECODE := 1
export BUILD_DIR := $(B)
export THREADS PYTHON PLATFORM_DIR TECH_LEF CELL_LEFS LIB_SLOW LIB_FAST LIB_TYPICAL DONT_USE_CELLS CLOCK_GATE_CELL
export RCX_RULES
export SDC_FLOW := $(abspath $(SDC_FLOW))
export SDC_SHIFT := $(abspath $(SDC_SHIFT))
export OUTLINE := $(abspath $(OUTLINE))
export SYNTH_NETLIST := $(B)/1_synth.v

STAMP = $(PYTHON) flow/stamp.py
FLOW_INPUTS := flow/common.tcl flow/settings.tcl $(SDC_FILES) $(LAYOUT_INPUTS)

# run a layout stage: script, input database, output database; then draw the output
define layout
	@mkdir -p $(B)/logs
	@echo "$(3): flow/$(1).tcl"
	@STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) $(LAYOUT) -log $(B)/logs/$(3).log flow/$(1).tcl \
	  > $(B)/logs/$(3).out 2>&1 || { tail -n 30 $(B)/logs/$(3).out; exit 1; }
	@DEF_FILE=$(B)/$(3).def IMAGE_FILE=$(B)/$(3).png SHOW_GRID=$(if $(filter %_pdn,$(3)),1,0) \
	  $(PICTURE) flow/picture.tcl \
	  > $(B)/logs/$(3).picture.log 2>&1 || { tail -n 30 $(B)/logs/$(3).picture.log; exit 1; }
endef

.PHONY: synth outline floorplan scan pdn global-place place ci-flow cts route final gds views
synth: $(B)/1_synth.v
floorplan: $(B)/2_1_floorplan.odb
scan: $(B)/2_2_scan.odb
pdn: $(B)/2_3_pdn.odb
global-place: $(B)/3_1_global_place.odb
place: $(B)/3_2_place.odb
ci-flow: $(B)/3_1_global_place.odb
cts: $(B)/4_cts.odb
route: $(B)/5_route.odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds

# synthesis
$(B)/stamps/1_synth.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILES) $(SYNTH_INPUTS) --text "$(RTL_FILES)" --text "$(SYNTH_DONT_USE)" \
	  --text "STAGE_BYTES=$(STAGE_BYTES)"

$(B)/1_synth.v: $(B)/stamps/1_synth.sha
	@mkdir -p $(B)/synth $(B)/logs
	@echo "1_synth: $(SYNTH_SCRIPT)"
	@DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(B)/synth RTL_DIR=$(RTL_DIR) RTL_FILES="$(RTL_FILES)" \
	  SYNTH_SDC=$(SDC_FUNC) SDC_READ_DIR=$(SIGNOFF_DIR) DONT_USE="$(SYNTH_DONT_USE)" STAGE_BYTES=$(STAGE_BYTES) \
	  LIB_FILES="$(LIB_SLOW)" $(SYNTH) > $(B)/logs/1_synth.log 2>&1 || { tail -n 30 $(B)/logs/1_synth.log; exit 1; }
	cp $(B)/synth/synth.v $@
	$(PYTHON) flow/outline.py $(B)/synth/cells.tsv

# the outline is fixed at RTL freeze, so it is written into the settings only on request
outline: $(B)/1_synth.v
	$(PYTHON) flow/outline.py $(B)/synth/cells.tsv --write --output $(OUTLINE)

# floorplan: outline, macros, pins
$(B)/stamps/2_1_floorplan.sha: $(B)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/check_macros.tcl $(OUTLINE) flow/outline.py \
	  flow/macros.py flow/pins.py $(FLOW_INPUTS)

$(B)/2_1_floorplan.odb: $(B)/stamps/2_1_floorplan.sha
	$(call layout,floorplan,,2_1_floorplan)

# scan flops in place of plain ones, before the grid
$(B)/stamps/2_2_scan.sha: $(B)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl $(FLOW_INPUTS)

$(B)/2_2_scan.odb: $(B)/stamps/2_2_scan.sha
	$(call layout,scan_swap,2_1_floorplan,2_2_scan)

# power grid
$(B)/stamps/2_3_pdn.sha: $(B)/2_2_scan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl flow/check_supplies.tcl $(FLOW_INPUTS)

$(B)/2_3_pdn.odb: $(B)/stamps/2_3_pdn.sha
	$(call layout,pdn,2_2_scan,2_3_pdn)

# global placement and scan stitching by location
# PLACE_SEED draws another global placement; empty keeps the placer's default draw. On the current
# netlist all three draws route with 0 tracks over, and draw 2 has the most setup slack after routing
PLACE_SEED ?= 2
export PLACE_SEED

$(B)/stamps/3_1_global_place.sha: $(B)/2_3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/global_place.tcl flow/scan_stitch.tcl flow/scan_chains.py flow/outline.py \
	  flow/check_macros.tcl flow/check_supplies.tcl $(FLOW_INPUTS) --text "PLACE_SEED=$(PLACE_SEED)"

$(B)/3_1_global_place.odb: $(B)/stamps/3_1_global_place.sha
	$(call layout,global_place,2_3_pdn,3_1_global_place)

# scan_en tree, detailed placement, electrical repair and the placed timing report
$(B)/stamps/3_2_place.sha: $(B)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/scan_enable.tcl flow/scan_enable_report.tcl flow/timing_report.tcl \
	  $(FLOW_INPUTS)

$(B)/3_2_place.odb: $(B)/stamps/3_2_place.sha
	$(call layout,place,3_1_global_place,3_2_place)

# clock tree, setup and hold repair at both corners, then hold in shift
$(B)/stamps/4_cts.sha: $(B)/3_2_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/clock_report.tcl flow/timing_report.tcl flow/check_supplies.tcl $(FLOW_INPUTS)

$(B)/4_cts.odb: $(B)/stamps/4_cts.sha
	$(call layout,cts,3_2_place,4_cts)

# global and detailed routing, antennas and fillers
$(B)/stamps/5_route.sha: $(B)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/route_overflow.py flow/trunk_ends.tcl flow/trunk_tapers.tcl flow/timing_report.tcl \
	  flow/check_supplies.tcl $(FLOW_INPUTS)

$(B)/5_route.odb: $(B)/stamps/5_route.sha
	$(call layout,route,4_cts,5_route)

# congestion of the last global route before detailed routing, over the macros
CONGESTION_MAP ?= $(B)/5_route_congestion.png
.PHONY: congestion-map
congestion-map: $(B)/5_route.odb
	$(PYTHON) flow/congestion_map.py $(B)/4_cts.def $(B)/reports/5_route_congestion_global.rpt $(CONGESTION_MAP) \
	  --lef $(KIT)/sg13g2_sram/lef/$(MACRO).lef

# sign-off database, DEF, netlist, constraints, abstract and parasitics
$(B)/stamps/6_final.sha: $(B)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl flow/clock_trunks.py flow/clock_report.tcl flow/timing_report.tcl \
	  flow/scan_enable_report.tcl flow/check_supplies.tcl $(RCX_RULES) $(FLOW_INPUTS)

$(B)/6_final.odb: $(B)/stamps/6_final.sha
	$(call layout,final,5_route,6_final)

# GDS, merged with the cells' and the SRAM's layouts
$(B)/stamps/6_final_gds.sha: $(B)/6_final.odb FORCE
	@$(STAMP) $@ $(B)/6_final.def flow/gds.py $(GDS_FILES) $(LAYER_MAP)

$(B)/6_final.gds: $(B)/stamps/6_final_gds.sha
	$(KLAYOUT_PYTHON) flow/gds.py $(B)/6_final.def $@ $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) \
	  $(addprefix --gds ,$(GDS_FILES)) --map $(LAYER_MAP) --allow-empty '$(GDS_EMPTY_CELLS)'

# hand-off views from the final database, each in a layout session of its own
VIEWS := $(B)/views
VIEW_CORNERS := slow typical fast
VIEW_RC := rcmax rcnom rcmin
VIEW_MODES := func shift
PHY_VIEWS := $(foreach phy,dphy_rx edp_tx,$(addprefix $(VIEWS)/$(phy),.v .lef $(VIEW_CORNERS:%=_%.lib)))
# timing views take the Liberty that sign-off times with, the platform's standard cells and the kit's SRAM;
# the layout stages read the kit's own standard-cell copy, which is slower on some arcs
VIEW_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(lastword $(LIB_SLOW))
VIEW_LIB_TYPICAL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(lastword $(LIB_TYPICAL))
VIEW_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(lastword $(LIB_FAST))
VIEW_LIBS := LIB_SLOW="$(VIEW_LIB_SLOW)" LIB_TYPICAL="$(VIEW_LIB_TYPICAL)" LIB_FAST="$(VIEW_LIB_FAST)"
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .v _fill.v .lef $(VIEW_CORNERS:%=_%.lib) $(VIEW_RC:%=_%.spef) \
  $(VIEW_MODES:%=_%.sdc)) $(PHY_VIEWS) $(VIEWS)/pin_order.txt
views: $(VIEW_FILES)

# run a view step: log name, step, then variables of the step
define view_step
	@mkdir -p $(VIEWS) $(B)/logs
	@echo "views: $(1)"
	@VIEW_STEP=$(2) $(3) $(VIEW_LIBS) STAGE_INPUT=6_final $(LAYOUT) -log $(B)/logs/views_$(1).log flow/views.tcl \
	  > $(B)/logs/views_$(1).out 2>&1 || { tail -n 30 $(B)/logs/views_$(1).out; exit 1; }
endef

$(B)/stamps/6_final_views.sha: $(B)/6_final.odb FORCE
	@$(STAMP) $@ $(B)/6_final.odb flow/views.tcl $(RCX_RULES) $(VIEW_LIB_SLOW) $(VIEW_LIB_TYPICAL) $(VIEW_LIB_FAST) \
	  $(FLOW_INPUTS)

$(addprefix $(VIEWS)/$(DESIGN),.v _fill.v .lef) &: $(B)/stamps/6_final_views.sha
	$(call view_step,abstract,abstract)

$(VIEW_RC:%=$(VIEWS)/$(DESIGN)_%.spef) &: $(B)/stamps/6_final_views.sha
	$(call view_step,parasitics,parasitics)

$(VIEWS)/$(DESIGN)_func.sdc: $(B)/stamps/6_final_views.sha $(VIEW_RC:%=$(VIEWS)/$(DESIGN)_%.spef)
	$(call view_step,func,constraints,VIEW_MODE=func VIEW_SDC=$(abspath $(SDC_FUNC)))

$(VIEWS)/$(DESIGN)_shift.sdc: $(B)/stamps/6_final_views.sha $(VIEW_RC:%=$(VIEWS)/$(DESIGN)_%.spef)
	$(call view_step,shift,constraints,VIEW_MODE=shift VIEW_SDC=$(SDC_SHIFT))

$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib): $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_func.sdc
	$(call view_step,$*,liberty,VIEW_CORNER=$*)

$(VIEWS)/$(DESIGN).gds: $(B)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(PHY_VIEWS): $(VIEWS)/%: views/%
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pin_order.txt: $(B)/6_final.odb $(VIEWS)/dphy_rx.lef $(VIEWS)/edp_tx.lef scripts/check_pin_order.py
	$(PYTHON) scripts/check_pin_order.py $(B)/6_final.def --dphy $(VIEWS)/dphy_rx.lef --edp $(VIEWS)/edp_tx.lef | tee $@.tmp
	@mv $@.tmp $@

# read the views back; every broken copy of the folder must fail
.PHONY: check-views
check-views: views
	$(KLAYOUT_PYTHON) scripts/check_views.py $(VIEWS) --outline $(OUTLINE) --liberty "$(VIEW_LIB_SLOW)" --map $(LAYER_MAP)
	$(KLAYOUT_PYTHON) tests/cases/views_variants.py $(VIEWS) $(B)/checks/views --outline $(OUTLINE) \
	  --liberty "$(VIEW_LIB_SLOW)" --map $(LAYER_MAP)

# port slack of a views folder against the port budgets and the PHY views, one timing session a corner
PORT_SLACK_VIEWS ?= $(VIEWS)

# run the port slack of one corner: corner, its Liberty
define port_slack
	@VIEWS_DIR=$(PORT_SLACK_VIEWS) CORNER=$(1) CORNER_LIBS="$(2)" \
	  sta -no_splash -exit -threads $(THREADS) scripts/port_slack.tcl > $(B)/logs/port_slack_$(1).log 2>&1 \
	  || { tail -n 20 $(B)/logs/port_slack_$(1).log; exit 1; }
	@grep -q '^port slack: done' $(B)/logs/port_slack_$(1).log || { echo "port slack: FAIL, no $(1) table in the log"; exit 1; }
	@sed -n '/^port slack at/,/^port slack: done/{/^port slack: done/d;p}' $(B)/logs/port_slack_$(1).log \
	  | tee -a $(B)/reports/port_slack.txt
endef

.PHONY: port-slack
port-slack: $(if $(filter $(VIEWS),$(PORT_SLACK_VIEWS)),views)
	@mkdir -p $(B)/reports $(B)/logs
	@rm -f $(B)/reports/port_slack.txt
	$(call port_slack,slow,$(VIEW_LIB_SLOW))
	$(call port_slack,typical,$(VIEW_LIB_TYPICAL))
	$(call port_slack,fast,$(VIEW_LIB_FAST))

# checks of the placed design and of the checks themselves
SIGNOFF_CONFIG := signoff/brg_vcore.toml
CHECK_DIR := $(B)/checks

.PHONY: check-placed check-variants
check-placed: $(B)/3_2_place.odb
	$(PYTHON) scripts/check_floorplan.py --stage floorplan --settings flow/settings.tcl --pending signoff/pending \
	  $(B)/2_1_floorplan.def
	$(PYTHON) scripts/check_floorplan.py --stage placed --settings flow/settings.tcl --pending signoff/pending \
	  --chains $(B)/scan_chains.tsv $(B)/3_2_place.def
	$(PYTHON) scripts/check_pin_order.py $(B)/3_2_place.def

# every rule of the layout checks must fail on its faulty variant
check-variants: $(B)/3_2_place.odb
	@rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	$(PYTHON) tests/cases/layout_variants.py $(B)/3_2_place.def $(B)/scan_chains.tsv $(CHECK_DIR)/layout
	$(PYTHON) tests/cases/trunk_variants.py tests/cases/trunks_small.def $(CHECK_DIR)/trunks
	$(PYTHON) tests/cases/clock_trunks_variants.py $(CHECK_DIR)/clock_trunks

# the clock report on the routed block and on its faulty copies
.PHONY: clock-report-variants
clock-report-variants: $(B)/6_final.odb
	$(PYTHON) tests/cases/clock_report_variants.py $(B)/6_final.def $(B)/6_final.spef $(CHECK_DIR)/clock_report

# the routing stage's overflow check on a clean, a congested and unreadable marker files
.PHONY: check-overflow-variants
check-overflow-variants:
	bash tests/cases/overflow_variants.sh

# share of registers behind a clock gate, per unit, and its faulty copies
GATING_NETLIST ?= $(B)/6_final.v

.PHONY: gating-report gating-variants
gating-report:
	@mkdir -p $(B)/reports
	$(PYTHON) scripts/gating_report.py $(GATING_NETLIST) --liberty $(firstword $(LIB_SLOW)) \
	  --output $(B)/reports/gating.rst

gating-variants:
	$(PYTHON) tests/cases/gating_variants.py $(GATING_NETLIST) $(firstword $(LIB_SLOW)) $(CHECK_DIR)/gating

# continuous integration, the README's test command: the sign-off command's
# function checks as three runs of their own beside the layout part, each
# with its own folder and a fixed thread count
.PHONY: ci ci-bench ci-mutants ci-coverage ci-early ci-gating ci-layout
CI_BENCH_THREADS ?= 2
CI_MUTANT_THREADS ?= 4
CI_COVERAGE_THREADS ?= 2
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_BENCH_THREADS) --out build/signoff/ci_bench

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CI_MUTANT_THREADS) --out build/signoff/ci_mutants

ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(CI_COVERAGE_THREADS) --out build/signoff/ci_coverage

ci-early: $(B)/3_2_place.odb
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --early $(B)/3_2_place.def -j $(THREADS) \
	  --out build/signoff/ci_early

ci-gating: $(B)/1_synth.v
	$(MAKE) gating-report gating-variants GATING_NETLIST=$(B)/1_synth.v

ci-layout:
	$(MAKE) -j 1 ci-flow place check-placed check-variants check-overflow-variants ci-gating ci-early equivalence

ci:
	$(MAKE) -j 4 --output-sync=target ci-bench ci-mutants ci-coverage ci-layout

# bench runs outside the sign-off command: the meet run, whose probes into the
# RTL no netlist has, with the faults it must catch, the read budget measured
# by such probes, with its faulty copy, one full frame, and the faulty designs
# that the polarity, rst_dsi, errors, one_lane and discard runs must fail on, and the memory test against
# the faulty macro model
.PHONY: bench-meet read-budget full-frame polarity-faults reset-faults count-faults hold-faults idle-faults \
  skip-faults mbist-faults mbist-faults-wrong
bench-meet:
	bash tests/regress/run_meet.sh --faults

polarity-faults:
	bash tests/regress/run_polarity_faults.sh

reset-faults:
	bash tests/regress/run_bench_faults.sh rst_dsi tests/cases/reset_faults

count-faults:
	bash tests/regress/run_bench_faults.sh errors tests/cases/count_faults

hold-faults:
	bash tests/regress/run_bench_faults.sh one_lane tests/cases/hold_faults

idle-faults:
	bash tests/regress/run_bench_faults.sh one_lane tests/cases/idle_faults

skip-faults:
	bash tests/regress/run_bench_faults.sh discard tests/cases/skip_faults

read-budget:
	bash tests/regress/run_read_budget.sh --faults

full-frame:
	bash tests/regress/run_full_frame.sh

mbist-faults:
	bash tests/regress/run_mbist_faults.sh

# must end in a wrong outcome (exit 1), since one row of it is wrong
mbist-faults-wrong:
	bash tests/regress/run_mbist_faults.sh tests/cases/sram_faults/expected_wrong.txt; test $$? -eq 1

# the gated units against their ungated forms from reset, pkt_parse against its copy with the
# loop_keep mutant, and their faulty copies; tu_pack at STAGE_BYTES, by default the RTL's
.PHONY: gate-equivalence
gate-equivalence:
	STAGE_BYTES=$(STAGE_BYTES) bash tests/regress/run_gate_equivalence.sh $(RTL_DIR) $(B)/gate_equivalence

# feed points of the IR drop analysis, regenerated when the outline or grid changes:
# the sign-off feed every 200 um and the coarser chip feeds of ir-feed
FEED_PITCHES ?= 400 800

.PHONY: power-sources ir-feed
power-sources: $(B)/6_final.odb
	$(PYTHON) flow/power_sources.py $(B)/6_final.def signoff/brg_vcore.power.toml --pitch 200 --offset 100
	for pitch in $(FEED_PITCHES); do \
	  $(PYTHON) flow/power_sources.py $(B)/6_final.def signoff/brg_vcore.power$$pitch.toml --pitch $$pitch \
	    --offset $$(( pitch / 2 )) || exit 1; done

# static IR drop of a routed build at each coarser feed, one sign-off run each
ir-feed:
	for pitch in $(FEED_PITCHES); do \
	  signoff run signoff/brg_vcore_feed.toml -D build=$(BUILD_DIR) -D pitch=$$pitch --only ir -j $(THREADS) \
	    --out build/signoff/feed$$pitch || exit 1; done

# power and static IR drop while the memory self-test runs, from the first test of the wuxga2 run
.PHONY: bist-power
bist-power: $(B)/6_final.odb
	signoff run signoff/brg_vcore_bist.toml -D build=$(BUILD_DIR) --only power,ir -j $(THREADS) --out build/signoff/bist

# small picture of the routed block for the README
doc/images/brg_vcore.png: $(B)/6_final.odb
	@mkdir -p doc/images
	DEF_FILE=$(B)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=640 SHOW_GRID=0 $(PICTURE) flow/picture.tcl > $(B)/logs/readme_picture.log 2>&1

include tools/checks.mk

# the project's own checks of the routed block: insertion delay and clock-pin slew, clock trunks, scan shift,
# the four-state reset run, the share of gated registers, the floorplan and scan targets with the pin order,
# the requests that meet in one clock, the read budget and the gate equivalence, and the last global route's
# overflow with the faulty files of its check
.PHONY: signoff signoff-own
signoff-own: $(B)/6_final.odb
	@mkdir -p $(B)/reports
	DEF_FILE=$(B)/6_final.def SPEF_SLOW=$(B)/6_final.spef SPEF_TYP=$(B)/6_final.spef \
	  openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl | tee $(B)/reports/clock_report.txt
	$(PYTHON) scripts/check_trunks.py $(B)/6_final.def | tee $(B)/reports/trunks.txt
	$(PYTHON) flow/route_overflow.py $(B)/reports/5_route_overflow.tsv
	$(MAKE) -j 1 scan-shift fourstate gating-report check-placed bench-meet read-budget gate-equivalence polarity-faults \
	  reset-faults count-faults hold-faults idle-faults skip-faults mbist-faults mbist-faults-wrong check-overflow-variants \
	  clock-report-variants

# the layout and its views, then the project's checks beside the sign-off run, since both only read the
# routed build; SIGNOFF_RECORD=--record renews the run's figures in runs/signoff.csv
.PHONY: signoff-run
SIGNOFF_RECORD ?=
SIGNOFF_THREADS ?= $(THREADS)
signoff:
	$(MAKE) gds views check-views
	$(MAKE) -j 2 --output-sync=target signoff-own signoff-run

signoff-run: $(B)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/brg_vcore
