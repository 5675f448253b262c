# Hand-off views of the routed block
.PHONY: views

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEWS_SDC := $(BUILD)/views_func.sdc
VIEW_MODELS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) $(VIEWS)/$(DESIGN).v \
	$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN).gds
export VIEWS_SDC

# Each view exists and is not empty, the LEF has a pin on its layer for every port of the netlist,
# and the models are read back at every corner.
views: $(VIEW_FILES)
	VIEW=check VIEW_FILES="$^" $(OPENROAD) flow/views.tcl > $(BUILD)/views_check.log 2>&1 \
		|| { grep -E "^(pass|FAIL)|[0-9]+ failed|Error" $(BUILD)/views_check.log; exit 1; }
	grep -E "^(pass|FAIL)|[0-9]+ failed" $(BUILD)/views_check.log

# ABSTRACT
$(BUILD)/views_abstract.stamp: FORCE | $(BUILD)/final.odb
	@$(call stamp,$(COMMON_VARS)) $(BUILD)/final.odb flow/views.tcl

$(VIEWS)/$(DESIGN).lef: $(BUILD)/views_abstract.stamp
	mkdir -p $(VIEWS)
	VIEW=abstract $(OPENROAD) flow/views.tcl > $(BUILD)/views_abstract.log 2>&1 || { tail -20 $(BUILD)/views_abstract.log; exit 1; }

# TIMING MODELS
# write_timing_model counts a port's driving cell into every arc from that port, the clock ports'
# too, so the models are written from the functional SDC without its driving cells.
$(VIEWS_SDC): $(FUNC_SDC)
	grep -v "^set_driving_cell" $< > $@
	! grep -n "set_driving_cell" $@

$(VIEW_CORNERS:%=$(BUILD)/views_%.stamp): $(BUILD)/views_%.stamp: FORCE | $(BUILD)/final.odb $(VIEWS_SDC)
	@$(call stamp,$(COMMON_VARS) STDCELL_TYPICAL_LIB ECO_RULES ECO_CAP_SCALE_SLOW ECO_CAP_SCALE_FAST) $(BUILD)/final.odb \
		$(VIEWS_SDC) flow/views.tcl

# Each corner in an OpenROAD session of its own, which also extracts and writes that corner's SPEF
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/views_%.stamp
	mkdir -p $(VIEWS)
	start=$$(date +%s); \
	VIEW=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || { tail -20 $(BUILD)/views_$*.log; exit 1; }; \
	grep -E "^corner" $(BUILD)/views_$*.log; \
	echo "views: $* corner in $$(( $$(date +%s) - start )) s"

# COPIES
$(VIEWS)/$(DESIGN).v: $(BUILD)/final.odb
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.sdc: flow/constraints/$(DESIGN)_%.sdc
	mkdir -p $(VIEWS)
	cp $< $@
