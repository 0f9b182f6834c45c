# hand-off views of the final layout
VIEWS := $(BUILD)/views
VIEWS_SDC := $(BUILD)/views_model.sdc
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef _ss.lib _ff.lib .gds .v .spef) \
  $(VIEWS)/$(notdir $(FUNC_SDC)) $(VIEWS)/$(notdir $(SHIFT_SDC))

views: $(VIEW_FILES)
	$(call run_pnr,flow/views_check.tcl,$(BUILD)/views_check.log)
	grep '^views:' $(BUILD)/views_check.log

# abstract
$(VIEWS)/$(DESIGN).lef: $(FINAL).def flow/views_lef.tcl
	mkdir -p $(VIEWS)
	$(call run_pnr,flow/views_lef.tcl,$(BUILD)/views_lef.log)

# timing models at SS and FF
# set_driving_cell comes out of the constraints, because write_timing_model can count the input driver into every arc.
# Each corner has a session of its own, since with both loaded the fast model can take the slow clock-to-output.
$(VIEWS_SDC): $(FUNC_SDC)
	grep -vE '^\s*set_driving_cell\b' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(FINAL).def $(VIEWS_SDC) flow/views_liberty.tcl $(LAYOUT_COMMON)
	mkdir -p $(VIEWS)
	FUNC_SDC=$(VIEWS_SDC) VIEW_CORNER=$* $(call run_pnr,flow/views_liberty.tcl,$(BUILD)/views_$*.log)

# layout, netlist, parasitics and constraints as they are
$(VIEWS)/$(DESIGN).gds: $(FINAL).gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef: $(FINAL).def
	mkdir -p $(VIEWS)
	cp $(FINAL)$(suffix $@) $@

$(VIEWS)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)
	cp $< $@
