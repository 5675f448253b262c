# Own checks on the scan netlist, the clock tree and the power
.PHONY: checks scan-shift utilization power-ratio clock-slew

# Every check reads the final database unless CHECKS_ODB names another. The database is built first
# only when it is the default.
FINAL_ODB := $(BUILD)/final.odb
CHECKS_ODB ?= $(FINAL_ODB)
UTILIZATION_FLOORPLAN_ODB ?= $(BUILD)/floorplan.odb
SCAN_CHAIN_REPORT ?= $(BUILD)/reports/scan_chains.txt
checked_database = $(if $(filter $(FINAL_ODB),$(CHECKS_ODB)),$(FINAL_ODB))
export CHECKS_ODB UTILIZATION_FLOORPLAN_ODB SCAN_CHAIN_REPORT

checks: scan-shift utilization power-ratio clock-slew

scan-shift: $(checked_database)
	mkdir -p $(BUILD)/reports
	SCAN_SHIFT_REPORT=$(BUILD)/reports/scan_shift.txt bash scripts/scan_shift.sh

utilization: $(checked_database)
	mkdir -p $(BUILD)/reports
	UTILIZATION_REPORT=$(BUILD)/reports/utilization.txt $(OPENROAD) scripts/utilization.tcl

power-ratio: $(checked_database)
	mkdir -p $(BUILD)/reports
	POWER_RATIO_REPORT=$(BUILD)/reports/power_ratio.txt bash scripts/power_ratio.sh

# Both modes, each at the slow, typical and fast corners
clock-slew: $(checked_database)
	mkdir -p $(BUILD)/reports
	rm -f $(BUILD)/reports/clock_slew.txt
	status=0; \
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		for corner in slow typ fast; do \
			part=$(BUILD)/reports/clock_slew_$$(basename $$sdc .sdc)_$$corner.txt; \
			CLOCK_SLEW_SDC=$$sdc CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_REPORT=$$part \
				$(OPENROAD) scripts/clock_slew.tcl > $$part.log 2>&1 || status=1; \
			cat $$part >> $(BUILD)/reports/clock_slew.txt || { tail -5 $$part.log; status=1; }; \
		done; \
	done; \
	cat $(BUILD)/reports/clock_slew.txt; \
	exit $$status
