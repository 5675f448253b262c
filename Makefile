include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(DESIGN_JSON))
PLACED_ODB := $(BUILD)/place.odb
SIGNOFF_CONFIG := signoff/jd_solver.toml
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := TMPDIR=/tmp yosys
MUTANTS ?= 1
comma := ,

export RTL_FILES

settings = $(foreach name,$(1),$(name)=$($(name)))
stamp = scripts/stamp.sh $@ "$(call settings,$(1))"

.PHONY: all synth unit-count floorplan scan pdn global_place place place-report sources ci-flow early check-floorplan ci signoff xprop-reset clean-flow FORCE
all: place

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.stamp: FORCE
	@$(call stamp,$(COMMON_VARS) $(SYNTH_VARS) RTL_FILES) $(RTL_FILES) flow/synth.tcl scripts/cell_count.py

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	mkdir -p $(BUILD)
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	python3 scripts/cell_count.py $(BUILD)/synth.json $(BUILD)/synth_units.txt $(STDCELL_SLOW_LIB) \
		$(BUILD)/synth_cells.txt --total $(BUILD)/CELLCOUNT.txt

# CELLS BY UNIT
# The flat synthesis's count split by unit, beside a synthesis that keeps each unit as a module
unit-count: $(BUILD)/synth.v
	$(YOSYS) -c scripts/unit_count.tcl > $(BUILD)/unit_count.log 2>&1 || { tail -20 $(BUILD)/unit_count.log; exit 1; }
	python3 scripts/unit_count.py $(BUILD)/synth.json $(BUILD)/CELLCOUNT.txt $(BUILD)/units/elaborated.json \
		$(BUILD)/units/hierarchical.json $(BUILD)/units/unit_count.rst --instances $(BUILD)/units/unit_count.txt

# FLOORPLAN
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.stamp: FORCE | $(BUILD)/synth.v
	@$(call stamp,$(COMMON_VARS) $(FLOORPLAN_VARS)) $(BUILD)/synth.v $(FUNC_SDC) flow/floorplan.tcl scripts/libraries.tcl

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }

# SCAN INSERTION
scan: $(BUILD)/scan.odb

$(BUILD)/scan.stamp: FORCE | $(BUILD)/floorplan.odb
	@$(call stamp,$(COMMON_VARS) $(SCAN_VARS)) $(BUILD)/floorplan.odb $(FUNC_SDC) flow/scan.tcl scripts/libraries.tcl

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(OPENROAD) flow/scan.tcl > $(BUILD)/scan.log 2>&1 || { tail -20 $(BUILD)/scan.log; exit 1; }

# POWER GRID
pdn: $(BUILD)/pdn.odb

$(BUILD)/pdn.stamp: FORCE | $(BUILD)/scan.odb
	@$(call stamp,$(COMMON_VARS) $(PDN_VARS)) $(BUILD)/scan.odb flow/pdn.tcl scripts/libraries.tcl

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn.log; exit 1; }

# PLACEMENT
# Global placement with the scan chains stitched by it, then port buffers, repair and legal placement.
global_place: $(BUILD)/global_place.odb

$(BUILD)/global_place.stamp: FORCE | $(BUILD)/pdn.odb
	@$(call stamp,$(COMMON_VARS) $(PLACE_VARS) $(SCAN_VARS)) $(BUILD)/pdn.odb $(FUNC_SDC) flow/global_place.tcl \
		flow/stitch.tcl scripts/libraries.tcl

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	mkdir -p $(BUILD)/reports
	$(OPENROAD) flow/global_place.tcl > $(BUILD)/global_place.log 2>&1 || { tail -20 $(BUILD)/global_place.log; exit 1; }

place: $(PLACED_ODB) $(BUILD)/place.png signoff/jd_solver.sources.toml

$(BUILD)/place.stamp: FORCE | $(BUILD)/global_place.odb
	@$(call stamp,$(COMMON_VARS) $(PLACE_VARS)) $(BUILD)/global_place.odb $(FUNC_SDC) flow/place.tcl scripts/libraries.tcl

$(PLACED_ODB): $(BUILD)/place.stamp
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }

# Congestion at global route, timing and pictures of the placed design
place-report: $(BUILD)/place.png

$(BUILD)/place.png: $(PLACED_ODB) scripts/place_report.tcl flow/settings.mk
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/place_report.tcl > $(BUILD)/place_report.log 2>&1 \
		|| { tail -20 $(BUILD)/place_report.log; exit 1; }
	grep -A10 "GRT-0096" $(BUILD)/place_report.log
	grep -A2 "parasitics" $(BUILD)/place_report.log

# LATER STAGES
# Clock tree, routing, fill and GDS, and the project's own checks on the results
include flow/backend.mk
include flow/checks.mk
include flow/views.mk

# SUPPLY FEEDS
# The static drop is fed where the block's TopMetal1 straps cross the chip's TopMetal2 grid.
sources: signoff/jd_solver.sources.toml

signoff/jd_solver.sources.toml: $(BUILD)/pdn.odb scripts/power_sources.tcl
	SOURCES_ODB=$< SOURCES_TOML=$@ $(OPENROAD) scripts/power_sources.tcl > $(BUILD)/sources.log 2>&1 || { cat $(BUILD)/sources.log; exit 1; }

# CHECKS
CHECKED_ODB ?= $(PLACED_ODB)
export CHECKED_ODB

ci-flow: $(BUILD)/global_place.odb
	python3 scripts/check_reset_domains.py $(BUILD)/synth.json > $(BUILD)/check_reset_domains.log 2>&1 \
		|| { cat $(BUILD)/check_reset_domains.log; exit 1; }
	grep -E "^(pass|FAIL)" $(BUILD)/check_reset_domains.log
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		CHECKED_ODB=$(BUILD)/global_place.odb CHECKED_SDC=$$sdc $(OPENROAD) scripts/check_flow.tcl > $(BUILD)/check_flow_$$(basename $$sdc .sdc).log 2>&1 \
			|| { grep -E "^(pass|FAIL)|failed|Error" $(BUILD)/check_flow_$$(basename $$sdc .sdc).log; exit 1; }; \
		grep -E "^FAIL|failed$$" $(BUILD)/check_flow_$$(basename $$sdc .sdc).log; \
	done

check-floorplan: $(if $(filter $(PLACED_ODB),$(CHECKED_ODB)),$(PLACED_ODB))
	$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 || { grep -E "^(pass|FAIL| )|failed|Error" $(BUILD)/check_floorplan.log; exit 1; }
	@grep -E "^(pass|FAIL)|failed" $(BUILD)/check_floorplan.log

EARLY_ODB ?= $(BUILD)/global_place.odb
early: $(EARLY_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_ODB)

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan
	for test in scripts/run_lanes.sh scripts/run_checkers.sh scripts/xprop_reset.sh scripts/test_reset_domains.sh \
		scripts/clock_periods.sh; do bash $$test; done

# SIGN-OFF
# From a clean checkout to GDS, the hand-off views, the own checks on the final database and the whole signoff run. The own
# checks run one after another beside the signoff run, at CHECK_THREADS threads, and their output is printed when both have
# ended. Every step runs, and the target fails if any of them failed.
# SIGNOFF_JOBS pins the cores of the signoff run; SIGNOFF_ARGS takes e.g. --record.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
CHECK_THREADS ?= 4
signoff: gds
	status=0; \
	( checks=0; \
	  for check in views insertion-delay checks check-floorplan xprop-reset; do \
	  	$(MAKE) THREADS=$(CHECK_THREADS) $$check || { echo "own check $$check: FAIL"; checks=1; }; \
	  done; exit $$checks ) > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	echo "own checks (output of $(BUILD)/own_checks.log):"; cat $(BUILD)/own_checks.log; \
	exit $$status

# Four-state reset simulation of the RTL
xprop-reset:
	bash scripts/xprop_reset.sh

clean-flow:
	rm -rf $(BUILD)
