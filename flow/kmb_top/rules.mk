# ----------------------------------------------------------------------
# rules.mk  Make rules of the top level
# ----------------------------------------------------------------------

TOP_BUILD  ?= build/kmb_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS   := $(TOP_BUILD)/logs
TOP_RTL    ?= $(addprefix rtl/,kmb_top.v kmb_ingress.v kmb_config.v kmb_distributor.v \
                kmb_events.v kmb_sync.v kmb_reset_sync.v kmb_clock_gate.v kmb_slice.v)
TOP_SDC    := constraints/kmb_top_func.sdc constraints/kmb_top_shift.sdc
TOP_VIEWS   = $(SLICE_LEF) $(SLICE_LIB) $(foreach corner,SS FF,$(dir $(SLICE_LIB))kmb_slice_$(corner)_insertion.tcl)
SLICE_FAST_LIB ?= $(SLICE_BUILD)/views/kmb_slice_FF.lib
TOP_CORNER_VIEWS = $(TOP_VIEWS) $(SLICE_FAST_LIB)

# A0 is synthesized, placed and repaired at B0's period and uncertainty,
# and reported at both.
TOP_PERIOD_PS      ?= 714.3
TOP_UNCERTAINTY_PS ?= 21.4
TOP_FLOW_ENV = CORE_PERIOD_PS=$(TOP_PERIOD_PS) CORE_UNCERTAINTY_PS=$(TOP_UNCERTAINTY_PS)
TOP_ENV      = TOP_BUILD=$(TOP_BUILD) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) \
               TOP_HOOKS=$(TOP_HOOKS)

TOP_VIEWER ?= $(VIEWER)

.PHONY: synth-top floorplan-top place-top clock-top route-top clean-top FORCE

# ----------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------

# A stage runs again only when the content of its inputs or its settings
# changes. Each sum file is rewritten only on such a change, and the
# stage's outputs depend on it alone.
# $(call top_stamp,NAME,FILES,SETTINGS)
define top_stamp
$(TOP_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Synthesis keeps the slice a black box and reads its timing view once
# the slice has one, so the view counts among the inputs only then.
$(eval $(call top_stamp,synth,$(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(wildcard $(SLICE_LIB)),$(TOP_FLOW_ENV) $(SYNTH)))

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth.sum
	@mkdir -p $(TOP_LOGS)
	$(TOP_FLOW_ENV) SLICE_LIB=$(SLICE_LIB) $(SYNTH) kmb_top $(TOP_BUILD) $(TOP_RTL) > $(TOP_LOGS)/synth.log 2>&1

# ----------------------------------------------------------------------
# Floorplan, pins, grid and scan swap
# ----------------------------------------------------------------------

TOP_FLOORPLAN := $(addprefix flow/kmb_top/,setup.tcl floorplan.tcl pins.tcl pdn.tcl scan.tcl)
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/synth.v $(TOP_FLOORPLAN) $(TOP_VIEWS),$(PNR)))

floorplan-top: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan_grid.png

$(TOP_BUILD)/floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(PNR) flow/kmb_top/floorplan.tcl > $(TOP_LOGS)/floorplan.log 2>&1

# ----------------------------------------------------------------------
# Repeaters, placement, scan stitch and repair
# ----------------------------------------------------------------------

TOP_PLACE := $(addprefix flow/kmb_top/,setup.tcl place.tcl scan.tcl)
$(eval $(call top_stamp,place,$(TOP_BUILD)/floorplan.odb $(TOP_PLACE) $(TOP_SDC) $(TOP_VIEWS),$(TOP_FLOW_ENV) $(PNR)))

place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place_grid.png \
    $(TOP_BUILD)/reports/place_timing_A0.txt $(TOP_BUILD)/reports/place_timing_B0.txt

$(TOP_BUILD)/place.odb: $(TOP_STAMPS)/place.sum
	@mkdir -p $(TOP_LOGS)
	$(TOP_FLOW_ENV) $(TOP_ENV) $(PNR) flow/kmb_top/place.tcl > $(TOP_LOGS)/place.log 2>&1

# ----------------------------------------------------------------------
# Clock trees and repair at both corners
# ----------------------------------------------------------------------

TOP_CLOCK := $(addprefix flow/kmb_top/,setup.tcl clock.tcl trunk.tcl port_clocks.tcl) $(TOP_HOOKS)
$(eval $(call top_stamp,clock,$(TOP_BUILD)/place.odb $(TOP_CLOCK) $(TOP_SDC) $(TOP_CORNER_VIEWS),$(TOP_FLOW_ENV) $(PNR)))

clock-top: $(TOP_BUILD)/clock.odb \
    $(TOP_BUILD)/reports/clock_timing_A0.txt $(TOP_BUILD)/reports/clock_timing_B0.txt

$(TOP_BUILD)/clock.odb: $(TOP_STAMPS)/clock.sum
	@mkdir -p $(TOP_LOGS)
	$(TOP_FLOW_ENV) $(TOP_ENV) $(PNR) flow/kmb_top/clock.tcl > $(TOP_LOGS)/clock.log 2>&1

# ----------------------------------------------------------------------
# Routing, repair on extracted wires and fill
# ----------------------------------------------------------------------

TOP_ROUTE := $(addprefix flow/kmb_top/,setup.tcl route.tcl port_clocks.tcl) $(TOP_HOOKS) $(SIGNOFF_RC)
$(eval $(call top_stamp,route,$(TOP_BUILD)/clock.odb $(TOP_ROUTE) $(TOP_SDC) $(TOP_CORNER_VIEWS),$(TOP_FLOW_ENV) $(PNR)))

route-top: $(TOP_BUILD)/route.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/route_grid.png \
    $(TOP_BUILD)/reports/route_timing_A0.txt $(TOP_BUILD)/reports/route_timing_B0.txt

$(TOP_BUILD)/route.odb: $(TOP_STAMPS)/route.sum
	@mkdir -p $(TOP_LOGS)
	$(TOP_FLOW_ENV) $(TOP_ENV) $(PNR) flow/kmb_top/route.tcl > $(TOP_LOGS)/route.log 2>&1

# Sign-off reads the routed layout as final.def, and route.v is its netlist.
$(TOP_BUILD)/final.def: $(TOP_BUILD)/route.odb
	cp $(TOP_BUILD)/route.def $@

# ----------------------------------------------------------------------
# Reports and pictures
# ----------------------------------------------------------------------

$(eval $(call top_stamp,report,flow/kmb_top/setup.tcl flow/kmb_top/report.tcl flow/kmb_top/image.tcl $(TOP_SDC) $(SIGNOFF_RC),$(TOP_FLOW_ENV) $(PNR)))

# Timing at A0 (sign-off) and at B0 (the period that the flow repairs to)
$(TOP_BUILD)/reports/%_timing_A0.txt: $(TOP_BUILD)/%.odb $(TOP_STAMPS)/report.sum
	$(TOP_ENV) REPORT_STAGE=$* REPORT_TAG=A0 $(PNR) flow/kmb_top/report.tcl > $(TOP_LOGS)/$*_report_A0.log 2>&1

$(TOP_BUILD)/reports/%_timing_B0.txt: $(TOP_BUILD)/%.odb $(TOP_STAMPS)/report.sum
	$(TOP_FLOW_ENV) $(TOP_ENV) REPORT_STAGE=$* REPORT_TAG=B0 $(PNR) flow/kmb_top/report.tcl > $(TOP_LOGS)/$*_report_B0.log 2>&1

# The viewer reads DEF, since it can't read the layout tool's database.
$(TOP_BUILD)/%_grid.png: $(TOP_BUILD)/%.odb $(TOP_STAMPS)/report.sum
	SLICE_LEF=$(SLICE_LEF) IMAGE_DEF=$(TOP_BUILD)/$*.def IMAGE_PREFIX=$(TOP_BUILD)/$* \
	    $(TOP_VIEWER) flow/kmb_top/image.tcl > $(TOP_LOGS)/$*_image.log 2>&1

# The same run draws the cells alone and the north centre.
$(TOP_BUILD)/%_cells.png $(TOP_BUILD)/%_centre.png: $(TOP_BUILD)/%_grid.png ;

clean-top:
	rm -rf $(TOP_BUILD)
