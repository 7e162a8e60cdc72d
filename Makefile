# ----------------------------------------------------------------------
# Makefile  Build of the Kirkbean-KMB slice and top
# ----------------------------------------------------------------------

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

SLICE_BUILD ?= build/kmb_slice
SLICE_RTL   ?= $(addprefix rtl/,kmb_slice.v kmb_scatter.v kmb_tile_buffer.v \
                 kmb_bank_ram.v kmb_query.v kmb_compactor.v kmb_clock_gate.v)
SLICE_SDC   := constraints/kmb_slice_func.sdc constraints/kmb_slice_shift.sdc
STAMPS      := $(SLICE_BUILD)/stamps
LOGS        := $(SLICE_BUILD)/logs

# A0 is synthesized, placed and repaired at B0's period and uncertainty.
FLOW_PERIOD_PS      := 714.3
FLOW_UNCERTAINTY_PS := 21.4
FLOW_ENV := CORE_PERIOD_PS=$(FLOW_PERIOD_PS) CORE_UNCERTAINTY_PS=$(FLOW_UNCERTAINTY_PS)
SLICE_ENV = $(FLOW_ENV) BUILD_DIR=$(SLICE_BUILD) SDC_FILE=constraints/kmb_slice_func.sdc

VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

.PHONY: all synth-slice floorplan-slice place-slice clock-slice route-slice views-slice clean-slice FORCE
all: views-slice

# ----------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------

# A stage runs again only when the content of its inputs or its settings
# changes. Each stamp holds their sums and is rewritten only on a change.
# $(call stamp,NAME,FILES,SETTINGS)
define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------
# Slice synthesis
# ----------------------------------------------------------------------

$(eval $(call stamp,synth,$(SLICE_RTL) tools/synth.tcl $(SLICE_SDC),$(FLOW_ENV)))

synth-slice: $(SLICE_BUILD)/synth.v

$(SLICE_BUILD)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(SYNTH) kmb_slice $(SLICE_BUILD) $(SLICE_RTL) > $(LOGS)/synth.log 2>&1

# ----------------------------------------------------------------------
# Slice floorplan, pins, grid and scan swap
# ----------------------------------------------------------------------

FLOORPLAN_SCRIPTS := flow/common/platform.tcl flow/common/scan.tcl \
    flow/kmb_slice/floorplan.tcl flow/kmb_slice/pins.tcl flow/kmb_slice/power.tcl
$(eval $(call stamp,floorplan,$(SLICE_BUILD)/synth.v $(FLOORPLAN_SCRIPTS) $(SLICE_SDC),$(FLOW_ENV)))

floorplan-slice: $(SLICE_BUILD)/floorplan.odb

$(SLICE_BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(SLICE_ENV) NETLIST=$(SLICE_BUILD)/synth.v $(PNR) flow/kmb_slice/floorplan.tcl > $(LOGS)/floorplan.log 2>&1

# ----------------------------------------------------------------------
# Slice placement, scan stitch and repair
# ----------------------------------------------------------------------

PLACE_SCRIPTS := flow/common/platform.tcl flow/common/open.tcl flow/common/scan.tcl \
    flow/kmb_slice/place.tcl
$(eval $(call stamp,place,$(SLICE_BUILD)/floorplan.odb $(PLACE_SCRIPTS) $(SLICE_SDC),$(FLOW_ENV)))

place-slice: $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/reports/place.timing.txt $(SLICE_BUILD)/place.png

$(SLICE_BUILD)/place.odb: $(STAMPS)/place.sum
	@mkdir -p $(LOGS)
	$(SLICE_ENV) $(PNR) flow/kmb_slice/place.tcl > $(LOGS)/place.log 2>&1

# ----------------------------------------------------------------------
# Slice clock tree and routing
# ----------------------------------------------------------------------

$(eval $(call stamp,clock,$(SLICE_BUILD)/place.odb flow/common/open.tcl flow/kmb_slice/clock.tcl $(SLICE_SDC),$(FLOW_ENV)))

clock-slice: $(SLICE_BUILD)/clock.odb $(SLICE_BUILD)/reports/clock.timing.txt

$(SLICE_BUILD)/clock.odb: $(STAMPS)/clock.sum
	@mkdir -p $(LOGS)
	$(SLICE_ENV) $(PNR) flow/kmb_slice/clock.tcl > $(LOGS)/clock.log 2>&1

$(eval $(call stamp,route,$(SLICE_BUILD)/clock.odb flow/common/open.tcl flow/kmb_slice/route.tcl $(SLICE_SDC),$(FLOW_ENV)))

route-slice: $(SLICE_BUILD)/route.odb $(SLICE_BUILD)/reports/route.timing.txt $(SLICE_BUILD)/route.png

$(SLICE_BUILD)/route.odb: $(STAMPS)/route.sum
	@mkdir -p $(LOGS) $(SLICE_BUILD)/reports
	$(SLICE_ENV) $(PNR) flow/kmb_slice/route.tcl > $(LOGS)/route.log 2>&1

# ----------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------

VIEW_CORNERS := SS TT FF
SLICE_LEF    := $(SLICE_BUILD)/views/kmb_slice.lef
# Extraction as sign-off's, for views, reports and the top's leaves
SIGNOFF_RC   := flow/common/parasitics.tcl flow/common/extract.tcl
SLICE_LIB    := $(SLICE_BUILD)/views/kmb_slice_SS.lib
export SLICE_LEF SLICE_LIB

views-slice: $(foreach corner,$(VIEW_CORNERS),$(SLICE_BUILD)/views/kmb_slice_$(corner).lib) $(SLICE_BUILD)/final.def

# Each corner's view is written in a session of its own, at the sign-off
# period and without the port drivers.
$(SLICE_BUILD)/views/kmb_slice_%.lib: $(SLICE_BUILD)/route.odb flow/kmb_slice/views.tcl $(SIGNOFF_RC)
	@mkdir -p $(LOGS)
	BUILD_DIR=$(SLICE_BUILD) SDC_FILE=constraints/kmb_slice_func.sdc KMB_NO_DRIVERS=1 LIB_CORNER=$* \
	    $(PNR) flow/kmb_slice/views.tcl > $(LOGS)/views_$*.log 2>&1

$(SLICE_LEF): $(SLICE_BUILD)/views/kmb_slice_SS.lib
$(SLICE_BUILD)/views/kmb_slice_%_insertion.tcl: $(SLICE_BUILD)/views/kmb_slice_%.lib ;

$(SLICE_BUILD)/final.def: $(SLICE_BUILD)/route.odb
	cp $(SLICE_BUILD)/route.def $@

# ----------------------------------------------------------------------
# Reports and pictures
# ----------------------------------------------------------------------

$(SLICE_BUILD)/reports/%.timing.txt: $(SLICE_BUILD)/%.odb flow/common/report.tcl flow/common/open.tcl
	@mkdir -p $(@D)
	$(SLICE_ENV) STEP=$* $(PNR) flow/common/report.tcl > $@ 2>&1

$(SLICE_BUILD)/%.png: $(SLICE_BUILD)/%.odb flow/common/picture.tcl
	DEF_FILE=$(SLICE_BUILD)/$*.def IMAGE_FILE=$(abspath $@) $(VIEWER) flow/common/picture.tcl > $(LOGS)/$*.picture.log 2>&1

clean-slice:
	rm -rf $(SLICE_BUILD)

# ----------------------------------------------------------------------
# Depth-8 slice
# ----------------------------------------------------------------------

include flow/kmb8_slice/rules.mk

# The depth-8 slice and top are generated from the released ones
.PHONY: rtl-d8
rtl-d8:
	python3 scripts/derive_rtl.py

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

include flow/kmb_top/rules.mk
include flow/gds.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/timing.mk

# ----------------------------------------------------------------------
# Bump feed points of the top's IR analysis
# ----------------------------------------------------------------------

signoff/kmb_top_bumps.toml: scripts/bump_sources.py
	python3 scripts/bump_sources.py --width 1496.448 --height 246.24 $@

# The depth-8 top's own outline, at the same pitch
signoff/kmb8_top_bumps.toml: scripts/bump_sources.py
	python3 scripts/bump_sources.py --width 1924.992 --height 311.04 $@
include flow/views.mk
include eco/eco.mk

# ----------------------------------------------------------------------
# Pictures of the README, scaled from the routed layouts' pictures
# ----------------------------------------------------------------------

doc-images: $(TOP_BUILD)/route_cells.png $(SLICE_BUILD)/route.png
	convert $(TOP_BUILD)/route_cells.png -resize 1200x doc/images/top_routed.png
	convert $(SLICE_BUILD)/route.png -resize 420x doc/images/slice_routed.png

# ----------------------------------------------------------------------
# Whole sign-off of both levels and the project's own checks
# ----------------------------------------------------------------------

# Each level and revision is signed off on its own routed GDS, the slice
# first, since the top's levels check reads the slice's run, and A0 ahead
# of B0, whose layouts are ECO rounds on A0's. A level that fails does not
# stop the others, and the target fails at the end if one did. All four
# are release runs, which compare their figures with runs/signoff.csv.
# The command writes that record only in a run of its own (--record,
# without --release).
SIGNOFF_ARGS ?= --release
signoff_run   = signoff run signoff/$(1).toml -j 8 --out build/signoff/$(1) $(SIGNOFF_ARGS)

.PHONY: signoff own-checks
signoff: gds-slice views-slice gds-top
	@status=0; \
	$(call signoff_run,kmb_slice) || status=1; \
	$(call signoff_run,kmb_top) || status=1; \
	$(MAKE) --no-print-directory eco-gds || status=1; \
	$(call signoff_run,kmb_slice_b0) || status=1; \
	$(call signoff_run,kmb_top_b0) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: scan-slice scan-top xprop bank-access timing-checks flat-timing-b0 eco-check eco-equiv views \
    $(SLICE_BUILD)/reports/route.timing.txt $(TOP_BUILD)/reports/route_timing_A0.txt
	python3 scripts/check_flow.py kmb_slice $(SLICE_BUILD)
	python3 scripts/check_flow.py kmb_top $(TOP_BUILD)
