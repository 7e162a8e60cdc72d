# ----------------------------------------------------------------------
# views.mk  Hand-off views of the routed top and slice
# ----------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
SLICE_BUILD ?= build/kmb_slice
TOP_BUILD   ?= build/kmb_top
VIEW_REV    ?= a0
VIEW_DIR    := build/views/$(VIEW_REV)
VIEW_WORK   := build/views/work/$(VIEW_REV)
VIEW_STAMPS := $(VIEW_WORK)/stamps
VIEW_LOGS   := $(VIEW_WORK)/logs

VIEW_LIB_CORNERS := ss tt ff
view_corner       = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
VIEW_FILES := $(addprefix $(VIEW_DIR)/,kmb_top.gds kmb_top.lef kmb_top.v \
                $(foreach corner,$(VIEW_LIB_CORNERS),kmb_top_$(corner).lib) \
                kmb_top.spef kmb_slice.spef kmb_top_func.sdc kmb_top_shift.sdc)

.PHONY: views clean-views FORCE

views: $(VIEW_FILES)

# ----------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------

# The routed databases are read as they stand and never rebuilt from
# here, so the inputs are summed in the recipe and are no prerequisites.
# A view is written again only when its sum file changes.
# $(call view_stamp,NAME,FILES,SETTINGS)
define view_stamp
$(VIEW_STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) || echo missing; echo '$(3)'; } > $$@.new
	@if grep -qx missing $$@.new; then rm $$@.new; echo "views: an input of $(1) is missing"; exit 1; fi
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A failed session removes its view and prints the end of its log.
# $(call view_run,LOG,COMMAND,OUTPUTS)
view_run = { $(2) > $(1) 2>&1 || { rm -f $(3); tail -n 25 $(1); exit 1; }; }

# ----------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------

$(eval $(call view_stamp,gds,$(TOP_BUILD)/final.gds,))

$(VIEW_DIR)/kmb_top.gds: $(VIEW_STAMPS)/gds.sum
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final.gds $@

$(eval $(call view_stamp,func_sdc,constraints/kmb_top_func.sdc,))
$(eval $(call view_stamp,shift_sdc,constraints/kmb_top_shift.sdc,))

$(VIEW_DIR)/kmb_top_%.sdc: $(VIEW_STAMPS)/%_sdc.sum
	@mkdir -p $(@D)
	cp constraints/kmb_top_$*.sdc $@

# ----------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------

TOP_ABSTRACT := flow/kmb_top/abstract.tcl scripts/port_nets.tcl
$(eval $(call view_stamp,abstract,$(TOP_BUILD)/route.odb $(TOP_ABSTRACT),$(PNR)))

$(VIEW_DIR)/kmb_top.lef $(VIEW_WORK)/kmb_top.v &: $(VIEW_STAMPS)/abstract.sum
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	$(call view_run,$(VIEW_LOGS)/abstract.log,$\
	    TOP_BUILD=$(TOP_BUILD) VIEW_LEF=$(VIEW_DIR)/kmb_top.lef VIEW_NETLIST=$(VIEW_WORK)/kmb_top.v $\
	    $(PNR) flow/kmb_top/abstract.tcl,$(VIEW_DIR)/kmb_top.lef $(VIEW_WORK)/kmb_top.v)

# One file holds the top, then the slice that it instantiates eight times.
$(eval $(call view_stamp,netlist,$(VIEW_WORK)/kmb_top.v $(SLICE_BUILD)/views/kmb_slice.v,))
$(VIEW_STAMPS)/netlist.sum: $(VIEW_WORK)/kmb_top.v

$(VIEW_DIR)/kmb_top.v: $(VIEW_STAMPS)/netlist.sum
	cat $(VIEW_WORK)/kmb_top.v $(SLICE_BUILD)/views/kmb_slice.v > $@

# ----------------------------------------------------------------------
# Timing models, mode func
# ----------------------------------------------------------------------

# Each corner is written in a session of its own at the sign-off period,
# with the slice's view of the same corner and without the port drivers.
TOP_VIEW_SCRIPTS := flow/kmb_top/views.tcl flow/common/platform.tcl constraints/kmb_top_func.sdc
$(foreach corner,$(VIEW_LIB_CORNERS),$(eval $(call view_stamp,lib_$(corner),\
    $(TOP_BUILD)/route.odb $(SLICE_BUILD)/views/kmb_slice_$(call view_corner,$(corner)).lib $(TOP_VIEW_SCRIPTS),$(PNR))))

$(VIEW_DIR)/kmb_top_%.lib: $(VIEW_STAMPS)/lib_%.sum
	@mkdir -p $(@D) $(VIEW_LOGS)
	$(call view_run,$(VIEW_LOGS)/lib_$*.log,$\
	    TOP_BUILD=$(TOP_BUILD) LIB_CORNER=$(call view_corner,$*) KMB_NO_DRIVERS=1 $\
	    SLICE_CORNER_LIB=$(SLICE_BUILD)/views/kmb_slice_$(call view_corner,$*).lib VIEW_LIB=$@ $\
	    $(PNR) flow/kmb_top/views.tcl,$@)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The kit has one extraction set, so one SPEF serves every corner. The
# slice's file is read for each u_slice_s instance (read_spef -path).
VIEW_SPEF := scripts/write_spef.tcl scripts/port_nets.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
$(eval $(call view_stamp,top_spef,$(TOP_BUILD)/route.odb $(VIEW_SPEF),$(PNR)))
$(eval $(call view_stamp,slice_spef,$(SLICE_BUILD)/route.odb $(VIEW_SPEF),$(PNR)))

$(VIEW_DIR)/kmb_top.spef: $(VIEW_STAMPS)/top_spef.sum
	@mkdir -p $(@D) $(VIEW_LOGS)
	$(call view_run,$(VIEW_LOGS)/top_spef.log,DATABASE=$(TOP_BUILD)/route.odb SPEF_OUT=$@ $(PNR) scripts/write_spef.tcl,$@)

$(VIEW_DIR)/kmb_slice.spef: $(VIEW_STAMPS)/slice_spef.sum
	@mkdir -p $(@D) $(VIEW_LOGS)
	$(call view_run,$(VIEW_LOGS)/slice_spef.log,DATABASE=$(SLICE_BUILD)/route.odb SPEF_OUT=$@ $(PNR) scripts/write_spef.tcl,$@)

clean-views:
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
