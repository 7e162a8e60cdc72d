# ----------------------------------------------------------------------
# gds.mk  GDS merge of the slice and the top
# ----------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
SLICE_BUILD ?= build/kmb_slice
TOP_BUILD   ?= build/kmb_top
SLICE_LEF   ?= $(SLICE_BUILD)/views/kmb_slice.lef

STREAM_PYTHON   ?= $(or $(PYTHON_EXE),python3)
STREAM          := $(STREAM_PYTHON) flow/common/stream.py
STREAM_PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_KIT      := $(STREAM_PLATFORM)/KLayout/asap7.lyt \
                   $(STREAM_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(STREAM_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach vt,R L SL,$(STREAM_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                   $(STREAM_PLATFORM)/lef/fakeram_256x64.lef \
                   $(STREAM_PLATFORM)/lef/fakeram_256x128.lef

.PHONY: gds-slice gds-top FORCE

# ----------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------

# As for the layout stages, a GDS is streamed again only when the content
# of its inputs or the interpreter changes.
# $(call gds_stamp,SUM_FILE,FILES,SETTINGS)
define gds_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A failed merge prints the end of its log, since make shows only the
# exit code.
# $(call gds_run,LOG,COMMAND)
gds_run = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1 || { tail -n 25 $(1); exit 1; }; }

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

SLICE_GDS_INPUTS := $(SLICE_BUILD)/final.def flow/common/stream.py $(STREAM_KIT)
$(eval $(call gds_stamp,$(SLICE_BUILD)/stamps/gds.sum,$(SLICE_GDS_INPUTS),$(STREAM_PYTHON)))

gds-slice: $(SLICE_BUILD)/final.gds

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/stamps/gds.sum
	$(call gds_run,$(SLICE_BUILD)/logs/gds.log,$(STREAM) $(SLICE_BUILD)/final.def $@)

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

# The slice's abstract names its pins for the DEF reader, and its merged
# GDS gives the cell that the top places eight times.
TOP_GDS_INPUTS := $(TOP_BUILD)/final.def $(SLICE_LEF) $(SLICE_BUILD)/final.gds flow/common/stream.py $(STREAM_KIT)
$(eval $(call gds_stamp,$(TOP_BUILD)/stamps/gds.sum,$(TOP_GDS_INPUTS),$(STREAM_PYTHON)))

gds-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds.sum
	$(call gds_run,$(TOP_BUILD)/logs/gds.log,$(STREAM) $(TOP_BUILD)/final.def $@ --lef $(SLICE_LEF) --gds $(SLICE_BUILD)/final.gds)
