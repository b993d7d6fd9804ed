THREADS ?= 4
RTL_DIR ?= rtl
export THREADS RTL_DIR FLOW

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
CELLS := build/cells
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys

RTL := $(sort $(wildcard $(RTL_DIR)/*.v))
KIT_LIBERTY := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)
CELL_VIEWS := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,$(CELLS)/sg13g2_stdcell_$(corner).lib)
SRAM_VIEWS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(KIT)/sg13g2_sram/lib/$(SRAM)_$(corner).lib)
KIT_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
SDC := constraints/harmonium_func.sdc constraints/harmonium_shift.sdc /opt/signoff/sdc.tcl
PHYSICAL := flow/common.tcl flow/config/design.tcl $(CELL_VIEWS) $(SRAM_VIEWS) $(KIT_LEF) $(SDC) $(RC)

# Each stage reruns when the content of its inputs changes. The stamp holds
# their hashes and the tool's version, and is rewritten only when that text
# changes, so make's date test follows content and not touch times.
define stamp
	@mkdir -p $(STAMPS)
	@{ $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $(@F)"; fi
endef

.PHONY: all cells synth synth-units floorplan grid global-place detail-place place \
	ci-flow check-flow check-floorplan check-placed check-cells check-cells-bad check-floorplan-bad check-flow-bad early clean FORCE

all: place

# cell list
cells: $(CELLS)/allowed.txt

$(STAMPS)/cells: FORCE
	$(call stamp,scripts/cell_list.py $(KIT_LIBERTY),python3 --version)

$(CELLS)/allowed.txt $(CELL_VIEWS) &: $(STAMPS)/cells
	python3 scripts/cell_list.py --out $(CELLS) --report runs/cell_list.rst

# synthesis
synth: $(FLOW)/synth.v

$(STAMPS)/synth: $(CELLS)/allowed.txt FORCE
	$(call stamp,flow/synth.tcl flow/config/design.tcl flow/config/synth.tcl flow/abc_delay.script $(RTL) $(CELL_VIEWS) $(SRAM_VIEWS),$(YOSYS) -V)

$(FLOW)/synth.v $(FLOW)/synchronizers.txt &: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	grep -E "cells$$" $(FLOW)/reports/synth_stat.txt $(FLOW)/reports/synth_stat_logic.txt

synth-units: $(FLOW)/synth_units.v

$(STAMPS)/synth-units: $(CELLS)/allowed.txt FORCE
	$(call stamp,flow/synth.tcl flow/config/design.tcl flow/config/synth.tcl flow/abc_delay.script $(RTL) $(CELL_VIEWS) $(SRAM_VIEWS),$(YOSYS) -V)

$(FLOW)/synth_units.v: $(STAMPS)/synth-units
	@mkdir -p $(LOGS)
	HIERARCHICAL=1 $(YOSYS) -c flow/synth.tcl > $(LOGS)/synth_units.log 2>&1 || { tail -20 $(LOGS)/synth_units.log; exit 1; }
	grep -E "^=== |cells$$" $(FLOW)/reports/synth_units_logic.txt | paste - -

# physical stages, one database each
floorplan: $(FLOW)/01_floorplan.odb
grid: $(FLOW)/02_grid.odb
global-place: $(FLOW)/03_global_place.odb
detail-place: $(FLOW)/04_detail_place.odb
place: detail-place

$(STAMPS)/floorplan: $(FLOW)/synth.v FORCE
	$(call stamp,flow/floorplan.tcl flow/config/floorplan.tcl $(PHYSICAL) $(FLOW)/synth.v,openroad -version)

$(STAMPS)/grid: $(FLOW)/01_floorplan.odb FORCE
	$(call stamp,flow/grid.tcl flow/config/grid.tcl $(PHYSICAL) $(FLOW)/01_floorplan.odb,openroad -version)

$(STAMPS)/global_place: $(FLOW)/02_grid.odb $(FLOW)/synchronizers.txt FORCE
	$(call stamp,flow/global_place.tcl flow/scan_stitch.tcl flow/config/place.tcl $(PHYSICAL) $(FLOW)/02_grid.odb $(FLOW)/synchronizers.txt,openroad -version)

$(STAMPS)/detail_place: $(FLOW)/03_global_place.odb FORCE
	$(call stamp,flow/detail_place.tcl flow/config/place.tcl $(PHYSICAL) $(FLOW)/03_global_place.odb,openroad -version)

$(FLOW)/01_floorplan.odb: $(STAMPS)/floorplan
$(FLOW)/02_grid.odb: $(STAMPS)/grid
$(FLOW)/03_global_place.odb: $(STAMPS)/global_place
$(FLOW)/04_detail_place.odb: $(STAMPS)/detail_place

$(FLOW)/%.odb:
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/$(subst $(firstword $(subst _, ,$*))_,,$*).tcl > $(LOGS)/$*.log 2>&1 || { tail -20 $(LOGS)/$*.log; exit 1; }
	grep -E "^($(subst $(firstword $(subst _, ,$*))_,,$*)|scan|chain): " $(LOGS)/$*.log

# checks on the placed design
check-flow: $(FLOW)/03_global_place.odb
	CHECK_MODE=func $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow_func.log | grep check_flow
	CHECK_MODE=shift $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow_shift.log | grep check_flow

check-floorplan: $(FLOW)/03_global_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep check_floorplan

check-placed: $(FLOW)/04_detail_place.odb
	CHECK_DB=$(FLOW)/04_detail_place.odb CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(LOGS)/check_placed.log | grep check_floorplan
	CHECK_DB=$(FLOW)/04_detail_place.odb CHECK_MODE=func $(OPENROAD) flow/check_flow.tcl 2>&1 \
		| tee $(LOGS)/check_placed_func.log | grep check_flow
	CHECK_DB=$(FLOW)/04_detail_place.odb CHECK_MODE=shift $(OPENROAD) flow/check_flow.tcl 2>&1 \
		| tee $(LOGS)/check_placed_shift.log | grep check_flow

check-cells: $(FLOW)/synth.v
	python3 scripts/check_cells.py --cells $(CELLS) $(FLOW)/synth.v

# The checkers must be seen to fail. These targets pass only when the check
# rejects a known bad input.
check-cells-bad: $(CELLS)/allowed.txt
	@mkdir -p $(LOGS)
	@if python3 scripts/check_cells.py --cells $(CELLS) tests/cases/banned_cell.v tests/cases/banned_cell.gds \
		> $(LOGS)/check_cells_bad.log 2>&1; then cat $(LOGS)/check_cells_bad.log; echo "check_cells passed a banned cell"; exit 1; fi
	grep FAIL $(LOGS)/check_cells_bad.log
	@echo "check-cells-bad: rejected as expected"

check-floorplan-bad: $(FLOW)/03_global_place.odb
	$(OPENROAD) tests/cases/bad_floorplan.tcl > $(LOGS)/bad_floorplan.log 2>&1 || { tail -20 $(LOGS)/bad_floorplan.log; exit 1; }
	@if CHECK_DB=build/flow-bad/03_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_bad.log 2>&1; then echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep "check_floorplan: FAIL" $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: rejected as expected"

check-flow-bad: $(FLOW)/03_global_place.odb
	$(OPENROAD) tests/cases/bad_flow.tcl > $(LOGS)/bad_flow.log 2>&1 || { tail -20 $(LOGS)/bad_flow.log; exit 1; }
	@if CHECK_DB=build/flow-bad/03_flow.odb $(OPENROAD) flow/check_flow.tcl \
		> $(LOGS)/check_flow_bad.log 2>&1; then echo "check_flow passed a damaged design"; exit 1; fi
	grep "check_flow: FAIL" $(LOGS)/check_flow_bad.log
	@echo "check-flow-bad: rejected as expected"

ci-flow: check-cells-bad check-cells check-flow check-floorplan check-floorplan-bad check-flow-bad check-antennas-bad

early: $(FLOW)/03_global_place.odb
	signoff run signoff/harmonium.toml --early $(FLOW)/03_global_place.odb

# reference model, cases and bench
.PHONY: model model-schedule cases bench xsim ci
model:
	python3 -m unittest discover -s model -t .

model-schedule:
	python3 -m model.schedule --output runs/schedule_model.rst

cases:
	python3 -m model.reference
	python3 -m model.l_table rtl/l_table.v
	python3 tests/gen_cases.py --lanes 6

bench:
	signoff run signoff/harmonium.toml --only lock,design,bench --out build/signoff-bench

xsim:
	scripts/xsim.sh

# Proofs that two mutants of the filter bank change no output of the feature store, outside the
# landing checks because each takes minutes. The self-test must refute a visible change first.
.PHONY: equivalence
equivalence:
	python3 tests/equivalence/prove.py --self-test
	python3 tests/equivalence/prove.py

# The bench's hang bound must be seen to fail: a copy of the RTL that closes the workload's
# 480x288 level late must fail the workload run on that check.
.PHONY: hang-check
hang-check:
	tests/mutant.sh --expect "no closing record within" tests/mutants/level_stall.patch test=workload

# queue_order at LANES = 10. The bench reads its case files from tests/cases under its working
# folder, so a copy of the bench's files in the build folder holds the RTL at 10 lanes and the
# case files written for them, and the bench scripts run in that copy.
LANES10 := $(or $(TESTS_BUILD),build/tests)/lanes10

.PHONY: lanes10 bench-lanes10 order-check
lanes10:
	rm -rf $(LANES10)
	mkdir -p $(LANES10)/tests
	cp -r rtl tb design.json $(LANES10)
	cp -r tests/bench.sh tests/mutant.sh tests/mutants $(LANES10)/tests
	sed -i -E 's/(parameter LANES = )[0-9]+/\110/' $(LANES10)/rtl/harmonium.v
	grep -q "parameter LANES = 10$$" $(LANES10)/rtl/harmonium.v
	python3 tests/gen_cases.py --lanes 10 --out $(LANES10)/tests/cases queue_order

bench-lanes10: lanes10
	cd $(LANES10) && tests/bench.sh --out build/bench test=queue_order

# The order rule for parser records must be seen to fail: with the tree engine served first again,
# queue_order must fail on that rule at 6 and at 10 lanes.
order-check: lanes10
	tests/mutant.sh --expect "ahead of entry" tests/mutants/parser_after_engine.patch test=queue_order
	cd $(LANES10) && TESTS_BUILD=build tests/mutant.sh --expect "ahead of entry" tests/mutants/parser_after_engine.patch test=queue_order

# A level start must wait while both level places of the feature store are taken: with the start
# accepted once the level being scored has ended, whatever the second place holds, backpressure
# must fail on the lost closing record of the level cut with no pixel.
.PHONY: start-check
start-check:
	tests/mutant.sh --expect "expected entry 161, level error 8" tests/mutants/start_ready.patch test=backpressure

# the landing checks
ci: model
	signoff run signoff/harmonium.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci
	$(MAKE) bench-lanes10
	$(MAKE) start-check
	$(MAKE) xsim
	$(MAKE) ci-flow
	$(MAKE) early

include flow/checks.mk

clean:
	rm -rf $(FLOW) $(CELLS) build/flow-bad

FORCE:

# clock tree, repair, routing and hand-off views
RCX := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS := $(FLOW)/views
MODELS := func:slow func:typ func:fast shift:slow
VIEW_FILES := $(foreach model,$(MODELS),$(VIEWS)/harmonium_$(subst :,_,$(model)).lib) $(VIEWS)/harmonium.lef \
	$(VIEWS)/harmonium_func.sdc $(VIEWS)/harmonium_shift.sdc \
	$(VIEWS)/harmonium.gds $(VIEWS)/harmonium.v $(VIEWS)/harmonium_pg.v \
	$(foreach corner,slow typ fast,$(VIEWS)/harmonium_$(corner).spef)

.PHONY: cts repair global-route route eco fill final gds views compare-views picture signoff check-final-cells

cts: $(FLOW)/05_cts.odb
repair: $(FLOW)/06_repair.odb
global-route: $(FLOW)/07_global_route.odb
route: $(FLOW)/08_detail_route.odb
eco: $(FLOW)/08_eco.odb
fill: $(FLOW)/09_fill.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds
views: $(VIEW_FILES)
picture: runs/layout.png

$(STAMPS)/cts: $(FLOW)/04_detail_place.odb FORCE
	$(call stamp,flow/cts.tcl flow/clock_tree.tcl flow/extraction.tcl flow/config/cts.tcl flow/config/floorplan.tcl flow/config/place.tcl $(PHYSICAL) $(FLOW)/04_detail_place.odb,openroad -version)

$(STAMPS)/repair: $(FLOW)/05_cts.odb FORCE
	$(call stamp,flow/repair.tcl flow/extraction.tcl flow/config/repair.tcl flow/config/place.tcl flow/config/cts.tcl $(PHYSICAL) $(FLOW)/05_cts.odb,openroad -version)

$(STAMPS)/global_route: $(FLOW)/06_repair.odb FORCE
	$(call stamp,flow/global_route.tcl flow/routing.tcl flow/extraction.tcl flow/config/floorplan.tcl flow/config/route.tcl flow/config/repair.tcl flow/config/cts.tcl $(PHYSICAL) $(FLOW)/06_repair.odb,openroad -version)

$(STAMPS)/detail_route: $(FLOW)/07_global_route.odb FORCE
	$(call stamp,flow/detail_route.tcl flow/extraction.tcl flow/routing.tcl flow/config/route.tcl flow/config/cts.tcl $(PHYSICAL) $(FLOW)/07_global_route.odb,openroad -version)

$(STAMPS)/eco: $(FLOW)/08_detail_route.odb FORCE
	$(call stamp,flow/eco_rounds.sh flow/eco.tcl flow/eco_check.tcl flow/clock_tree.tcl flow/extract.tcl flow/extraction.tcl flow/routing.tcl flow/config/floorplan.tcl flow/config/route.tcl flow/config/cts.tcl flow/config/repair.tcl $(PHYSICAL) $(RCX) $(FLOW)/08_detail_route.odb,openroad -version)

$(STAMPS)/fill: $(FLOW)/08_eco.odb FORCE
	$(call stamp,flow/fill.tcl flow/config/route.tcl $(PHYSICAL) $(FLOW)/08_eco.odb,openroad -version)

$(STAMPS)/final: $(FLOW)/09_fill.odb FORCE
	$(call stamp,flow/final.tcl flow/extraction.tcl flow/config/route.tcl $(PHYSICAL) $(RCX) $(FLOW)/09_fill.odb,openroad -version)

$(FLOW)/05_cts.odb: $(STAMPS)/cts
$(FLOW)/07_global_route.odb: $(STAMPS)/global_route
$(FLOW)/08_detail_route.odb: $(STAMPS)/detail_route
$(FLOW)/09_fill.odb: $(STAMPS)/fill

# The ECO repairs on wires extracted in a session of their own. Three rounds
# balance the clock on its extracted wires, the two skew rounds padding only
# the registers that the rounds before left too early. Functional rounds
# follow, at least two and at most four, each mending what the new wires of
# the one before changed, until the extracted timing meets setup and hold. The
# last round repairs hold in shift mode. Both modes are then timed on the
# result's own extraction, and the stage fails on any setup or hold miss.
$(FLOW)/08_eco.odb: $(STAMPS)/eco
	FLOW=$(FLOW) flow/eco_rounds.sh "$(OPENROAD)"

# Repair takes one session a mode, functional first.
$(FLOW)/06_repair.odb: $(STAMPS)/repair
	@mkdir -p $(LOGS)
	for mode in func shift; do \
		REPAIR_MODE=$$mode $(OPENROAD) flow/repair.tcl > $(LOGS)/06_repair_$$mode.log 2>&1 \
			|| { tail -20 $(LOGS)/06_repair_$$mode.log; exit 1; }; \
		grep -E "^repair: " $(LOGS)/06_repair_$$mode.log; \
	done

$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final_pg.v $(FLOW)/final.spef $(FLOW)/final_slow.spef $(FLOW)/final_fast.spef &: $(STAMPS)/final
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/final.tcl > $(LOGS)/10_final.log 2>&1 || { tail -20 $(LOGS)/10_final.log; exit 1; }
	grep -E "^final: " $(LOGS)/10_final.log

$(STAMPS)/gds: $(FLOW)/final.def FORCE
	$(call stamp,flow/gds.py $(FLOW)/final.def $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds $(KIT_LEF),klayout -v)

$(FLOW)/final.gds: $(STAMPS)/gds
	python3 flow/gds.py --def $(FLOW)/final.def --top harmonium --macro $(SRAM) --out $@ > $(LOGS)/11_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/11_gds.log; exit 1; }
	grep -E "^gds: " $(LOGS)/11_gds.log

# One session a corner and mode for the timing models, and one a mode at the
# slow corner for the SDC. The GDS holds the kit's SRAM layouts (flow/gds.py
# copies them in), so the SoC streams it in as it is, with nothing to merge.
$(VIEW_FILES) &: $(FLOW)/final.odb $(FLOW)/final.spef $(FLOW)/final_slow.spef $(FLOW)/final_fast.spef $(FLOW)/final.gds $(FLOW)/final.v $(FLOW)/final_pg.v flow/views.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	for view in $(MODELS) sdc:func sdc:shift; do \
		case $$view in \
			sdc:*) settings="VIEW_SDC=1 VIEW_MODE=$${view#sdc:} VIEW_CORNER=slow" ;; \
			*) settings="VIEW_MODE=$${view%%:*} VIEW_CORNER=$${view##*:}" ;; \
		esac; \
		env $$settings $(OPENROAD) flow/views.tcl > $(LOGS)/12_views_$${view/:/_}.log 2>&1 \
			|| { tail -20 $(LOGS)/12_views_$${view/:/_}.log; exit 1; }; \
		grep -E "^views: " $(LOGS)/12_views_$${view/:/_}.log; \
	done
	cp $(FLOW)/final.gds $(VIEWS)/harmonium.gds
	cp $(FLOW)/final.v $(VIEWS)/harmonium.v
	cp $(FLOW)/final_pg.v $(VIEWS)/harmonium_pg.v
	cp $(FLOW)/final_slow.spef $(VIEWS)/harmonium_slow.spef
	cp $(FLOW)/final.spef $(VIEWS)/harmonium_typ.spef
	cp $(FLOW)/final_fast.spef $(VIEWS)/harmonium_fast.spef

# The comparison names the run that built the database: give it as
# VIEWS_RUN, or the checkout's commit stands for it.
VIEWS_RUN ?= scripts of $(shell git rev-parse --short HEAD)

compare-views: $(VIEW_FILES) scripts/compare_views.tcl
	@mkdir -p $(LOGS)
	for view in $(MODELS); do \
		VIEW_MODE=$${view%%:*} VIEW_CORNER=$${view##*:} $(OPENROAD) scripts/compare_views.tcl > $(LOGS)/13_compare_$${view/:/_}.log 2>&1 \
			|| { tail -20 $(LOGS)/13_compare_$${view/:/_}.log; exit 1; }; \
	done
	VIEWS_RUN="$(VIEWS_RUN)" tclsh scripts/compare_views.tcl

runs/layout.png: $(FLOW)/final.def flow/picture.py
	python3 flow/picture.py $(FLOW)/final.def $@

check-final-cells: $(FLOW)/final.v $(FLOW)/final.gds
	python3 scripts/check_cells.py --cells $(CELLS) $(FLOW)/final.v $(FLOW)/final.gds

# The full build, sign-off and the project's own checks. Every check runs, and
# the target fails if any of them fails. The antenna check runs beside sign-off.
signoff: $(FLOW)/final.gds views
	@mkdir -p build/checks
	@status=0; \
	$(MAKE) --no-print-directory check-antennas > build/checks/check_antennas.out 2>&1 & antennas=$$!; \
	signoff run signoff/harmonium.toml -j $(THREADS) --record || status=1; \
	for check in check-final-cells check-outline check-hold-buffers check-skew check-clock-slew scan-shift; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	wait $$antennas || status=1; \
	cat build/checks/check_antennas.out; \
	exit $$status

# pin table for the integration notes
# The abstract is deliberately no prerequisite, so that this target never
# starts the physical flow. It reads the views that make views last wrote.
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py $(VIEWS)/harmonium.lef --output doc/pins.rst
