# ----------------------------------------------------------------------
# views.mk  Hand-off views of the routed top and slice
# ----------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
VIEW_REV  ?= a0
VIEW_ROOT ?= build/views
VIEW_DIR  := $(VIEW_ROOT)/$(VIEW_REV)
VIEW_WORK := $(VIEW_ROOT)/work/$(VIEW_REV)
VIEW_STAMPS := $(VIEW_WORK)/stamps
VIEW_LOGS   := $(VIEW_WORK)/logs

# ----------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------

view_period_a0      := 740.7
view_uncertainty_a0 := 22.3
view_slice_a0       := build/kmb_slice
view_top_a0         := build/kmb_top

view_period_b0      := 714.3
view_uncertainty_b0 := 22.3
view_slice_b0       := build/kmb_slice_b0
view_top_b0         := build/kmb_top_b0

ifeq ($(view_period_$(VIEW_REV)),)
$(error views: VIEW_REV is a0 or b0, not '$(VIEW_REV)')
endif

# The revision names its layouts, unless SLICE_BUILD or TOP_BUILD is
# given on the command line or in the environment.
view_given = $(filter command line environment override,$(origin $(1)))
VIEW_SLICE := $(if $(call view_given,SLICE_BUILD),$(SLICE_BUILD),$(view_slice_$(VIEW_REV)))
VIEW_TOP   := $(if $(call view_given,TOP_BUILD),$(TOP_BUILD),$(view_top_$(VIEW_REV)))

VIEW_NAME := $(shell echo $(VIEW_REV) | tr a-z A-Z)
VIEW_ENV  := CORE_PERIOD_PS=$(view_period_$(VIEW_REV)) CORE_UNCERTAINTY_PS=$(view_uncertainty_$(VIEW_REV))

VIEW_LEVELS  := kmb_slice kmb_top
VIEW_LIB_CORNERS := ss tt ff
VIEW_MODES   := func shift
view_corner   = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEW_DIR)/$(level),.gds .lef .v .spef \
                $(foreach corner,$(VIEW_LIB_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc)))
VIEW_MANIFEST := $(VIEW_DIR)/manifest.txt

.PHONY: views views-a0 views-b0 views-check views-check-a0 views-check-b0 \
    view-files view-check clean-views FORCE

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Every session takes four threads, so one revision is written at a time
# and its sessions one after another.
view_make = $(MAKE) --no-print-directory -j1 VIEW_REV=$(1)

# The layouts of each revision are made first, by their own rules.
views: views-a0 views-b0

views-a0: gds-slice gds-top views-slice
views-b0: eco-gds eco-slice-views

views-a0 views-b0: views-%:
	$(call view_make,$*) view-files

views-check:
	$(call view_make,a0) view-check
	$(call view_make,b0) view-check

views-check-a0 views-check-b0: views-check-%:
	$(call view_make,$*) view-check

view-files: $(VIEW_MANIFEST)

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
# Slice views of the layout flow
# ----------------------------------------------------------------------

# $(call view_copy,VIEW,SOURCE)
define view_copy
$(eval $(call view_stamp,copy_$(1),$(2),))
$(VIEW_DIR)/$(1): $(VIEW_STAMPS)/copy_$(1).sum
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(eval $(call view_copy,kmb_slice.gds,$(VIEW_SLICE)/final.gds))
$(eval $(call view_copy,kmb_slice.lef,$(VIEW_SLICE)/views/kmb_slice.lef))
$(eval $(call view_copy,kmb_slice.v,$(VIEW_SLICE)/views/kmb_slice.v))
$(foreach corner,$(VIEW_LIB_CORNERS),$(eval $(call view_copy,kmb_slice_$(corner).lib,\
    $(VIEW_SLICE)/views/kmb_slice_$(call view_corner,$(corner)).lib)))

# ----------------------------------------------------------------------
# Top layout, abstract and netlist
# ----------------------------------------------------------------------

$(eval $(call view_copy,kmb_top.gds,$(VIEW_TOP)/final.gds))

TOP_ABSTRACT := flow/kmb_top/abstract.tcl scripts/port_nets.tcl
$(eval $(call view_stamp,abstract,$(VIEW_TOP)/route.odb $(TOP_ABSTRACT),$(PNR)))

$(VIEW_DIR)/kmb_top.lef $(VIEW_WORK)/kmb_top.v &: $(VIEW_STAMPS)/abstract.sum
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	$(call view_run,$(VIEW_LOGS)/abstract.log,$\
	    TOP_BUILD=$(VIEW_TOP) VIEW_LEF=$(VIEW_DIR)/kmb_top.lef VIEW_NETLIST=$(VIEW_WORK)/kmb_top.v $\
	    $(PNR) flow/kmb_top/abstract.tcl,$(VIEW_DIR)/kmb_top.lef $(VIEW_WORK)/kmb_top.v)

# One file holds the top, then the slice that it instantiates eight times.
$(eval $(call view_stamp,netlist,$(VIEW_WORK)/kmb_top.v $(VIEW_DIR)/kmb_slice.v,))
$(VIEW_STAMPS)/netlist.sum: $(VIEW_WORK)/kmb_top.v $(VIEW_DIR)/kmb_slice.v

$(VIEW_DIR)/kmb_top.v: $(VIEW_STAMPS)/netlist.sum
	cat $(VIEW_WORK)/kmb_top.v $(VIEW_DIR)/kmb_slice.v > $@

# ----------------------------------------------------------------------
# Top timing models, mode func
# ----------------------------------------------------------------------

# Each corner is written in a session of its own at the revision's
# period, with the slice's view of the same corner and without the port
# drivers.
TOP_VIEW_SCRIPTS := flow/kmb_top/views.tcl flow/common/platform.tcl constraints/kmb_top_func.sdc /opt/signoff/sdc.tcl \
    flow/common/parasitics.tcl flow/common/extract.tcl
$(foreach corner,$(VIEW_LIB_CORNERS),$(eval $(call view_stamp,lib_$(corner),\
    $(VIEW_TOP)/route.odb $(VIEW_DIR)/kmb_slice_$(corner).lib $(VIEW_DIR)/kmb_slice.lef $(TOP_VIEW_SCRIPTS),$(PNR) $(VIEW_ENV))))
$(foreach corner,$(VIEW_LIB_CORNERS),$(eval $(VIEW_STAMPS)/lib_$(corner).sum: $(VIEW_DIR)/kmb_slice_$(corner).lib $(VIEW_DIR)/kmb_slice.lef))

$(VIEW_DIR)/kmb_top_%.lib: $(VIEW_STAMPS)/lib_%.sum
	@mkdir -p $(@D) $(VIEW_LOGS)
	$(call view_run,$(VIEW_LOGS)/lib_$*.log,$\
	    $(VIEW_ENV) TOP_BUILD=$(VIEW_TOP) LIB_CORNER=$(call view_corner,$*) KMB_NO_DRIVERS=1 $\
	    SLICE_CORNER_LIB=$(VIEW_DIR)/kmb_slice_$*.lib VIEW_LIB=$@ $\
	    SLICE_LEF=$(VIEW_DIR)/kmb_slice.lef VIEW_SPEF_WORK=$(VIEW_WORK) $\
	    $(PNR) flow/kmb_top/views.tcl,$@)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Sign-off times every ASAP7 corner on the kit's one extraction rule set,
# so one SPEF a level serves SS, TT and FF. The top's file is read with
# the slice's for each u_slice_s instance (read_spef -path).
VIEW_SPEF := scripts/write_spef.tcl scripts/port_nets.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
    flow/common/parasitics.tcl flow/common/extract.tcl
$(eval $(call view_stamp,kmb_top_spef,$(VIEW_TOP)/route.odb $(VIEW_DIR)/kmb_slice.lef $(VIEW_SPEF),$(PNR)))
$(eval $(call view_stamp,kmb_slice_spef,$(VIEW_SLICE)/route.odb $(VIEW_SPEF),$(PNR)))
$(VIEW_STAMPS)/kmb_top_spef.sum: $(VIEW_DIR)/kmb_slice.lef

view_database = $(if $(filter kmb_top%,$(1)),$(VIEW_TOP),$(VIEW_SLICE))/route.odb

$(VIEW_DIR)/%.spef: $(VIEW_STAMPS)/%_spef.sum
	@mkdir -p $(@D) $(VIEW_LOGS)
	$(call view_run,$(VIEW_LOGS)/$*_spef.log,$\
	    DATABASE=$(call view_database,$*) SPEF_OUT=$@ SPEF_WORK=$(VIEW_WORK) SLICE_LEF=$(VIEW_DIR)/kmb_slice.lef $\
	    $(PNR) scripts/write_spef.tcl,$@)

# ----------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------

# The SDC of each mode is read at SS on the netlist and SPEF of the views
# at the revision's period, and written out with every value resolved.
# The drivers stay in, and the top is timed on the slice's slow view, as
# at sign-off. The budgets are resolved by sta, the sign-off's timer. The
# layout tool's timer picks another register at the mean arrival, whose
# early and late arrivals differ, and its SDC missed the source's worst
# slacks in sta by about 1 ps.
VIEW_STA         ?= sta -no_splash -threads 4 -exit
VIEW_SDC_SCRIPTS := flow/common/standalone_sdc.tcl flow/common/view_design.tcl /opt/signoff/sdc.tcl
VIEW_SDC_DIR     := $(VIEW_WORK)/sdc

# Sign-off times with copies of the kit's sequential cells whose clock
# gates lose the condition on their falling arc. With scan_en at 1 in
# shift mode that arc would displace the plain one, and no rising clock
# would pass a gate. The sessions here read copies made alike.
VIEW_SEQ_DIR  := $(VIEW_WORK)/liberty
VIEW_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(VIEW_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(VIEW_SEQ_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@
	@if cmp -s $< $@; then rm $@; echo "views: no clock-gate condition found in $<"; exit 1; fi

view_level     = $(if $(filter kmb_top%,$(1)),kmb_top,kmb_slice)
view_netlist   = $(if $(filter kmb_top%,$(1)),$(VIEW_WORK)/kmb_top.v,$(VIEW_DIR)/kmb_slice.v)
view_slice_lib = $(if $(filter kmb_top%,$(1)),$(VIEW_DIR)/kmb_slice_ss.lib)
view_timed     = $(call view_netlist,$(1)) $(VIEW_DIR)/$(call view_level,$(1)).spef $(call view_slice_lib,$(1)) $(VIEW_SEQ_LIBS)
view_sta_env   = $(VIEW_ENV) LIB_CORNER=SS SEQ_LIB_DIR=$(VIEW_SEQ_DIR) LEVEL=$(call view_level,$(1)) NETLIST=$(call view_netlist,$(1)) $\
    SPEF_FILE=$(VIEW_DIR)/$(call view_level,$(1)).spef $\
    $(if $(call view_slice_lib,$(1)),SLICE_CORNER_LIB=$(call view_slice_lib,$(1)))

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_stamp,$(level)_$(mode)_sdc,\
    $(call view_timed,$(level)) constraints/$(level)_$(mode).sdc $(VIEW_SDC_SCRIPTS),$(VIEW_STA) $(VIEW_ENV)))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),\
    $(eval $(VIEW_STAMPS)/$(level)_$(mode)_sdc.sum: $(call view_timed,$(level)))))

$(VIEW_DIR)/%.sdc: $(VIEW_STAMPS)/%_sdc.sum
	@mkdir -p $(@D) $(VIEW_SDC_DIR)
	$(call view_run,$(VIEW_SDC_DIR)/$*.log,$\
	    $(call view_sta_env,$*) REVISION=$(VIEW_NAME) SDC_FILE=constraints/$*.sdc SDC_OUT=$@ $\
	    SLACK_REPORT=$(VIEW_SDC_DIR)/$*.slack $(VIEW_STA) flow/common/standalone_sdc.tcl,$\
	    $@ $(VIEW_SDC_DIR)/$*.slack)

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

$(VIEW_MANIFEST): $(VIEW_FILES)
	@{ echo "Kirkbean-KMB hand-off views, revision $(VIEW_NAME)"; \
	  echo "clk_core $(view_period_$(VIEW_REV)) ps, setup uncertainty $(view_uncertainty_$(VIEW_REV)) ps"; \
	  echo "layouts $(VIEW_SLICE) and $(VIEW_TOP)"; \
	  echo; \
	  echo "Each level has its layout (gds), abstract (lef) and netlist (v). kmb_top.v"; \
	  echo "holds the top, then the slice module. The timing models (lib) are of"; \
	  echo "mode func, one corner a file, written without port drivers. One SPEF a"; \
	  echo "level serves every corner, as the kit has one extraction rule set. The"; \
	  echo "SDC of each mode stands alone, and its head names the reference pins"; \
	  echo "that its port delays count from. Sign-off reads the kit's sequential"; \
	  echo "cells without the condition on the clock gates' falling arc, which in"; \
	  echo "shift mode would keep the rising clock from passing a gate."; \
	  echo; \
	  cd $(VIEW_DIR) && sha256sum $(notdir $(VIEW_FILES)); } > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------
# Standalone constraints against their source
# ----------------------------------------------------------------------

# Each standalone SDC is read by sta in a session of its own, as its
# source was when it was written, and must give exactly the source's
# worst slacks. VIEW_CHECK_BAD=1 drops its reference pins, and the check
# must fail.
VIEW_CHECK_BAD ?=
VIEW_CHECK_DIR := $(VIEW_WORK)/check
VIEW_CHECKS    := $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(VIEW_CHECK_DIR)/$(level)_$(mode).txt))
VIEW_CHECK_SCRIPTS := flow/common/sdc_slack.tcl flow/common/view_design.tcl

$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_stamp,check_$(level)_$(mode),\
    $(call view_timed,$(level)) $(VIEW_DIR)/$(level)_$(mode).sdc $(VIEW_SDC_DIR)/$(level)_$(mode).slack $(VIEW_CHECK_SCRIPTS),\
    $(VIEW_STA) $(VIEW_ENV) $(VIEW_CHECK_BAD)))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),\
    $(eval $(VIEW_STAMPS)/check_$(level)_$(mode).sum: $(call view_timed,$(level)) $(VIEW_DIR)/$(level)_$(mode).sdc)))

$(VIEW_CHECK_DIR)/%.txt: $(VIEW_STAMPS)/check_%.sum
	@mkdir -p $(@D)
	$(call view_run,$(VIEW_CHECK_DIR)/$*.log,$\
	    $(call view_sta_env,$*) SDC_FILE=$(VIEW_DIR)/$*.sdc SOURCE_REPORT=$(VIEW_SDC_DIR)/$*.slack $\
	    SLACK_REPORT=$@ $(if $(VIEW_CHECK_BAD),SDC_BAD=1) $(VIEW_STA) flow/common/sdc_slack.tcl,$@)

view-check: $(VIEW_CHECKS)
	@echo "Standalone SDC of $(VIEW_NAME) against its source, sta at SS, worst slacks in ps"
	@printf '%-4s %-16s %21s   %21s\n' "" "" source standalone
	@printf '%-4s %-16s %10s %10s   %10s %10s\n' "" "" setup hold setup hold
	@cat $(VIEW_CHECKS)

clean-views:
	rm -rf $(foreach rev,a0 b0,$(VIEW_ROOT)/$(rev) $(VIEW_ROOT)/work/$(rev))
