# Hand-off views of the routed block
.PHONY: views views-check views-negative views-table

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEWS_SDC := $(BUILD)/views_func.sdc
VIEW_MODELS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)
VIEW_PARASITICS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_$(mode)_%.sdc))
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_PARASITICS) $(VIEWS)/$(DESIGN).v $(VIEW_CONSTRAINTS) \
	$(VIEWS)/$(DESIGN).gds
export VIEWS_SDC VIEWS

# Every check runs, and the target fails if any of them failed or could not run. The damaged copies
# must fail after that.
VIEW_CHECK := OPENROAD="$(OPENROAD)" VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" VIEW_FILES="$(VIEW_FILES)" \
	bash scripts/views_check.sh

views: $(VIEW_FILES)
	$(VIEW_CHECK) all

# Read-back of every view
views-check: $(VIEW_FILES)
	$(VIEW_CHECK) check

# Port slacks through the models against the block's own, for the integration notes
views-table: $(VIEW_FILES)
	$(VIEW_CHECK) table

# Read-back of damaged copies
views-negative: $(VIEW_FILES)
	$(VIEW_CHECK) negative

# ABSTRACT
$(BUILD)/views_abstract.stamp: FORCE | $(BUILD)/final.odb
	@$(call stamp,$(COMMON_VARS)) $(BUILD)/final.odb flow/views.tcl

$(VIEWS)/$(DESIGN).lef: $(BUILD)/views_abstract.stamp
	mkdir -p $(VIEWS)
	VIEW=abstract $(OPENROAD) flow/views.tcl > $(BUILD)/views_abstract.log 2>&1 || { tail -20 $(BUILD)/views_abstract.log; exit 1; }
	grep -E "^abstract" $(BUILD)/views_abstract.log

# TIMING MODELS
# write_timing_model counts a port's driving cell into every arc from that port, the clock ports'
# too, so the models are written from the functional SDC without its driving cells.
$(VIEWS_SDC): $(FUNC_SDC)
	grep -v "^set_driving_cell" $< > $@
	! grep -n "set_driving_cell" $@

$(VIEW_CORNERS:%=$(BUILD)/views_%.stamp): $(BUILD)/views_%.stamp: FORCE | $(BUILD)/final.odb $(VIEWS_SDC)
	@$(call stamp,$(COMMON_VARS) STDCELL_TYPICAL_LIB ECO_RULES ECO_CAP_SCALE_SLOW ECO_CAP_SCALE_FAST) $(BUILD)/final.odb \
		$(VIEWS_SDC) $(FUNC_SDC) flow/views.tcl

# Each corner in an OpenROAD session of its own, which also extracts and writes that corner's SPEF.
# The model as write_timing_model wrote it stays in the build folder for the damaged-copy check.
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef $(BUILD)/views_%_raw.lib: $(BUILD)/views_%.stamp
	mkdir -p $(VIEWS)
	start=$$(date +%s); \
	VIEW=model VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || { tail -20 $(BUILD)/views_$*.log; exit 1; }; \
	grep -E "^(corner|model)" $(BUILD)/views_$*.log; \
	echo "views: $* corner in $$(( $$(date +%s) - start )) s"

# HAND-OFF CONSTRAINTS
# The flow's SDC of each mode on the final database and that corner's parasitics, with the port
# budgets written out as plain figures
define view_constraints
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(VIEWS)/$(DESIGN)_$(2).spef $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC)) flow/views.tcl
	VIEW=sdc VIEW_MODE=$(1) VIEW_CORNER=$(2) $(OPENROAD) flow/views.tcl > $(BUILD)/views_sdc_$(1)_$(2)_write.log 2>&1 \
		|| { tail -20 $(BUILD)/views_sdc_$(1)_$(2)_write.log; exit 1; }
	grep -E "^sdc" $(BUILD)/views_sdc_$(1)_$(2)_write.log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,$(mode),$(corner)))))

# COPIES
$(VIEWS)/$(DESIGN).v: $(BUILD)/final.odb
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@
