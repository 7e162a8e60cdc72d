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
SLICE8_ENV       = $(SLICE8_FLOW_ENV) BUILD_DIR=$(SLICE8_BUILD) SDC_FILE=constraints/kmb8_slice_func.sdc

.PHONY: synth-slice-d8 floorplan-slice-d8 place-slice-d8 clean-slice-d8 FORCE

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
# Reports and pictures
# ----------------------------------------------------------------------

$(SLICE8_BUILD)/reports/%.timing.txt: $(SLICE8_BUILD)/%.odb flow/common/report.tcl flow/common/open.tcl
	@mkdir -p $(@D)
	$(SLICE8_ENV) STEP=$* $(PNR) flow/common/report.tcl > $@ 2>&1

# Worst paths by group, and the placed read wires from the banks
$(SLICE8_BUILD)/reports/%.paths.txt: $(SLICE8_BUILD)/%.odb flow/kmb8_slice/paths.tcl flow/common/open.tcl
	@mkdir -p $(@D)
	$(SLICE8_ENV) STEP=$* $(PNR) flow/kmb8_slice/paths.tcl > $@ 2>&1

$(SLICE8_BUILD)/reports/%.congestion.txt: $(SLICE8_BUILD)/%.odb flow/kmb8_slice/congestion.tcl flow/common/open.tcl
	@mkdir -p $(@D)
	$(SLICE8_ENV) STEP=$* $(PNR) flow/kmb8_slice/congestion.tcl > $@ 2>&1

$(SLICE8_BUILD)/%.png: $(SLICE8_BUILD)/%.odb flow/common/picture.tcl
	DEF_FILE=$(SLICE8_BUILD)/$*.def IMAGE_FILE=$(abspath $@) $(VIEWER) flow/common/picture.tcl > $(SLICE8_LOGS)/$*.picture.log 2>&1

clean-slice-d8:
	rm -rf $(SLICE8_BUILD)
