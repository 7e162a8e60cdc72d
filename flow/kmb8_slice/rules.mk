# ----------------------------------------------------------------------
# rules.mk  Make rules of the depth-8 slice
# ----------------------------------------------------------------------

SLICE8_BUILD  ?= build/kmb8_slice
SLICE8_RTL    ?= $(addprefix rtl/,kmb8_slice.v kmb_scatter.v kmb_tile_buffer.v \
                   kmb_bank_ram.v kmb_query.v kmb_compactor.v kmb_clock_gate.v)
SLICE8_SDC    := constraints/kmb8_slice_func.sdc constraints/kmb8_slice_shift.sdc
SLICE8_STAMPS := $(SLICE8_BUILD)/stamps
SLICE8_LOGS   := $(SLICE8_BUILD)/logs

# The depth-8 slice has no B0 revision and is built at A0.
SLICE8_FLOW_ENV := CORE_PERIOD_PS=740.7 CORE_UNCERTAINTY_PS=22.3
SLICE8_ENV       = $(SLICE8_FLOW_ENV) BUILD_DIR=$(SLICE8_BUILD) SDC_FILE=constraints/kmb8_slice_func.sdc \
                   SLICE_SDC=constraints/kmb8_slice

.PHONY: synth-slice-d8 floorplan-slice-d8 place-slice-d8 clock-slice-d8 route-slice-d8 views-slice-d8 \
    gds-slice-d8 clean-slice-d8 FORCE

# ----------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------

# As for the released slice, a stage runs again only when the content of
# its inputs or its settings changes.
# $(call slice8_stamp,NAME,FILES,SETTINGS)
define slice8_stamp
$(SLICE8_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(eval $(call slice8_stamp,synth,$(SLICE8_RTL) tools/synth.tcl $(SLICE8_SDC),$(SLICE8_FLOW_ENV) $(SYNTH)))

synth-slice-d8: $(SLICE8_BUILD)/synth.v

$(SLICE8_BUILD)/synth.v: $(SLICE8_STAMPS)/synth.sum
	@mkdir -p $(SLICE8_LOGS)
	$(SLICE8_FLOW_ENV) $(SYNTH) kmb8_slice $(SLICE8_BUILD) $(SLICE8_RTL) > $(SLICE8_LOGS)/synth.log 2>&1

# ----------------------------------------------------------------------
# Floorplan, pins, grid and scan swap
# ----------------------------------------------------------------------

SLICE8_FLOORPLAN := flow/common/platform.tcl flow/common/scan.tcl flow/kmb8_slice/floorplan.tcl \
    flow/kmb_slice/pins.tcl flow/kmb_slice/power.tcl
$(eval $(call slice8_stamp,floorplan,$(SLICE8_BUILD)/synth.v $(SLICE8_FLOORPLAN) $(SLICE8_SDC),$(SLICE8_FLOW_ENV) $(PNR)))

floorplan-slice-d8: $(SLICE8_BUILD)/floorplan.odb $(SLICE8_BUILD)/floorplan.png

$(SLICE8_BUILD)/floorplan.odb: $(SLICE8_STAMPS)/floorplan.sum
	@mkdir -p $(SLICE8_LOGS)
	$(SLICE8_ENV) NETLIST=$(SLICE8_BUILD)/synth.v $(PNR) flow/kmb8_slice/floorplan.tcl > $(SLICE8_LOGS)/floorplan.log 2>&1

# ----------------------------------------------------------------------
# Placement, scan stitch and repair
# ----------------------------------------------------------------------

# The released slice's placement script serves unchanged.
SLICE8_PLACE := flow/common/platform.tcl flow/common/open.tcl flow/common/scan.tcl flow/kmb_slice/place.tcl
$(eval $(call slice8_stamp,place,$(SLICE8_BUILD)/floorplan.odb $(SLICE8_PLACE) $(SLICE8_SDC),$(SLICE8_FLOW_ENV) $(PNR)))

place-slice-d8: $(SLICE8_BUILD)/place.odb $(SLICE8_BUILD)/reports/place.timing.txt \
    $(SLICE8_BUILD)/reports/place.paths.txt $(SLICE8_BUILD)/reports/place.congestion.txt $(SLICE8_BUILD)/place.png

$(SLICE8_BUILD)/place.odb: $(SLICE8_STAMPS)/place.sum
	@mkdir -p $(SLICE8_LOGS)
	$(SLICE8_ENV) $(PNR) flow/kmb_slice/place.tcl > $(SLICE8_LOGS)/place.log 2>&1

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

# The slice's own clock script keeps the released bank lead of 54 ps,
# since the 256x128 bank has the 256x64 bank's clock-to-output, setup
# and hold, but feeds the bank clock gates from the tree after it is built.
# SLICE_SDC points its scenes at this slice's modes.
SLICE8_CLOCK := flow/common/platform.tcl flow/common/open.tcl flow/common/scenes.tcl $(FLOW_HOOKS) \
    flow/kmb8_slice/clock.tcl
$(eval $(call slice8_stamp,clock,$(SLICE8_BUILD)/place.odb $(SLICE8_CLOCK) $(SLICE8_SDC),$(SLICE8_FLOW_ENV) $(PNR)))

clock-slice-d8: $(SLICE8_BUILD)/clock.odb $(SLICE8_BUILD)/reports/clock.timing.txt \
    $(foreach corner,SS FF,$(SLICE8_BUILD)/reports/clock.tree_$(corner).txt)

$(SLICE8_BUILD)/clock.odb: $(SLICE8_STAMPS)/clock.sum
	@mkdir -p $(SLICE8_LOGS)
	$(SLICE8_ENV) $(PNR) flow/kmb8_slice/clock.tcl > $(SLICE8_LOGS)/clock.log 2>&1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# As the released slice's routing, with 5 ps of setup margin, a hold
# buffer in front of the credit cone where its window allows, a check of
# overflow and slack between global and detailed routing, and the bank
# clock gates trimmed by threshold voltage on sign-off's extraction
SLICE8_ROUTE := flow/common/platform.tcl flow/common/open.tcl flow/common/scenes.tcl $(FLOW_HOOKS) \
    $(SIGNOFF_RC) flow/kmb8_slice/route.tcl
$(eval $(call slice8_stamp,route,$(SLICE8_BUILD)/clock.odb $(SLICE8_ROUTE) $(SLICE8_SDC),$(SLICE8_FLOW_ENV) $(PNR)))

route-slice-d8: $(SLICE8_BUILD)/route.odb $(SLICE8_BUILD)/reports/route.timing.txt $(SLICE8_BUILD)/reports/route.paths.txt \
    $(foreach corner,SS FF,$(SLICE8_BUILD)/reports/route.tree_$(corner).txt) $(SLICE8_BUILD)/route.png

$(SLICE8_BUILD)/route.odb: $(SLICE8_STAMPS)/route.sum
	@mkdir -p $(SLICE8_LOGS) $(SLICE8_BUILD)/reports
	$(SLICE8_ENV) $(PNR) flow/kmb8_slice/route.tcl > $(SLICE8_LOGS)/route.log 2>&1

# Routed wires as sign-off extracts them, under the netlist's names
SLICE8_SPEF := $(SLICE8_BUILD)/reports/work/route.spef

$(SLICE8_SPEF): $(SLICE8_BUILD)/route.odb scripts/write_spef.tcl scripts/port_nets.tcl $(SIGNOFF_RC)
	@mkdir -p $(@D) $(SLICE8_LOGS)
	DATABASE=$< SPEF_OUT=$@ SPEF_WORK=$(@D) $(PNR) scripts/write_spef.tcl > $(SLICE8_LOGS)/route_spef.log 2>&1

# ----------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------

# The released slice's view script writes kmb8_slice names (SLICE_VIEW),
# each corner in a session of its own, at the sign-off period and
# without the port drivers.
SLICE8_VIEWS := $(SLICE8_BUILD)/views
SLICE8_LEF   := $(SLICE8_VIEWS)/kmb8_slice.lef

views-slice-d8: $(foreach corner,$(VIEW_CORNERS),$(SLICE8_VIEWS)/kmb8_slice_$(corner).lib) $(SLICE8_BUILD)/final.def

$(SLICE8_VIEWS)/kmb8_slice_%.lib: $(SLICE8_BUILD)/route.odb flow/kmb_slice/views.tcl $(SIGNOFF_RC)
	@mkdir -p $(SLICE8_LOGS)
	BUILD_DIR=$(SLICE8_BUILD) SDC_FILE=constraints/kmb8_slice_func.sdc KMB_NO_DRIVERS=1 LIB_CORNER=$* \
	    SLICE_VIEW=kmb8_slice $(PNR) flow/kmb_slice/views.tcl > $(SLICE8_LOGS)/views_$*.log 2>&1

$(SLICE8_LEF) $(SLICE8_VIEWS)/kmb8_slice.v: $(SLICE8_VIEWS)/kmb8_slice_SS.lib ;
$(SLICE8_VIEWS)/kmb8_slice_%_insertion.tcl: $(SLICE8_VIEWS)/kmb8_slice_%.lib ;

$(SLICE8_BUILD)/final.def: $(SLICE8_BUILD)/route.odb
	cp $(SLICE8_BUILD)/route.def $@

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The released merge, with fakeram_256x128 among the kit's banks. gds.mk,
# which names the kit and the merge, is read after this file, so the kit
# is summed in the stamp's recipe alone.
$(eval $(call slice8_stamp,gds,$(SLICE8_BUILD)/final.def flow/common/stream.py $$(STREAM_KIT),$$(STREAM_PYTHON)))

gds-slice-d8: $(SLICE8_BUILD)/final.gds

$(SLICE8_BUILD)/final.gds: $(SLICE8_STAMPS)/gds.sum
	$(call gds_run,$(SLICE8_LOGS)/gds.log,$(STREAM) $(SLICE8_BUILD)/final.def $@)

# ----------------------------------------------------------------------
# Reports and pictures
# ----------------------------------------------------------------------

$(SLICE8_BUILD)/reports/%.timing.txt: $(SLICE8_BUILD)/%.odb flow/common/report.tcl flow/common/open.tcl
	@mkdir -p $(@D)
	$(SLICE8_ENV) STEP=$* $(PNR) flow/common/report.tcl > $@ 2>&1

# Worst paths by group, and the placed read wires from the banks. The
# routed step is timed on sign-off's extraction.
$(SLICE8_BUILD)/reports/%.paths.txt: $(SLICE8_BUILD)/%.odb flow/kmb8_slice/paths.tcl flow/common/open.tcl
	@mkdir -p $(@D)
	$(SLICE8_ENV) STEP=$* $(PNR) flow/kmb8_slice/paths.tcl > $@ 2>&1

$(SLICE8_BUILD)/reports/route.paths.txt: $(SLICE8_BUILD)/route.odb $(SLICE8_SPEF) flow/kmb8_slice/paths.tcl flow/common/open.tcl
	@mkdir -p $(@D)
	$(SLICE8_ENV) STEP=route SPEF_FILE=$(SLICE8_SPEF) $(PNR) flow/kmb8_slice/paths.tcl > $@.new 2>&1
	mv $@.new $@

$(SLICE8_BUILD)/reports/%.congestion.txt: $(SLICE8_BUILD)/%.odb flow/kmb8_slice/congestion.tcl flow/common/open.tcl
	@mkdir -p $(@D)
	$(SLICE8_ENV) STEP=$* $(PNR) flow/kmb8_slice/congestion.tcl > $@ 2>&1

# Bank clock lead, register insertion and slack in both modes, one corner
# a session
SLICE8_TREE_REPORT := flow/kmb8_slice/clock_report.tcl flow/common/open.tcl flow/common/platform.tcl

$(SLICE8_BUILD)/reports/clock.tree_%.txt: $(SLICE8_BUILD)/clock.odb $(SLICE8_TREE_REPORT)
	@mkdir -p $(@D)
	$(SLICE8_ENV) STEP=clock LIB_CORNER=$* $(PNR) flow/kmb8_slice/clock_report.tcl > $@.new 2>&1
	mv $@.new $@

$(SLICE8_BUILD)/reports/route.tree_%.txt: $(SLICE8_BUILD)/route.odb $(SLICE8_SPEF) $(SLICE8_TREE_REPORT)
	@mkdir -p $(@D)
	$(SLICE8_ENV) STEP=route LIB_CORNER=$* SPEF_FILE=$(SLICE8_SPEF) $(PNR) flow/kmb8_slice/clock_report.tcl > $@.new 2>&1
	mv $@.new $@

$(SLICE8_BUILD)/%.png: $(SLICE8_BUILD)/%.odb flow/common/picture.tcl
	DEF_FILE=$(SLICE8_BUILD)/$*.def IMAGE_FILE=$(abspath $@) $(VIEWER) flow/common/picture.tcl > $(SLICE8_LOGS)/$*.picture.log 2>&1

clean-slice-d8:
	rm -rf $(SLICE8_BUILD)
