# ----------------------------------------------------------------------
# eco.mk  B0 timing ECO on the routed A0 layouts
# ----------------------------------------------------------------------

B0_SLICE_BUILD ?= build/kmb_slice_b0
B0_TOP_BUILD   ?= build/kmb_top_b0
B0_SLICE_LEF    = $(B0_SLICE_BUILD)/views/kmb_slice.lef
B0_SLICE_LIB    = $(B0_SLICE_BUILD)/views/kmb_slice_SS.lib
B0_SLICE_FAST   = $(B0_SLICE_BUILD)/views/kmb_slice_FF.lib
ECO_HOOKS      ?= tools/eco_hooks.tcl

# The locked limits hold every clk_core configuration to a setup
# uncertainty of at least 22.3 ps, so B0 is repaired and signed off with
# it rather than the 21.4 ps of its target.
B0_PERIOD_PS      := 714.3
B0_UNCERTAINTY_PS := 22.3
B0_ENV := CORE_PERIOD_PS=$(B0_PERIOD_PS) CORE_UNCERTAINTY_PS=$(B0_UNCERTAINTY_PS)

# Rounds run in the order of their names, each on the result of the one
# before, the first on the copy of the routed A0 layout.
B0_SLICE_ROUNDS := $(sort $(wildcard eco/kmb_slice_r*.tcl))
B0_TOP_ROUNDS   := $(sort $(wildcard eco/kmb_top_r*.tcl))

# The B0 folders take the A0 rules of views, GDS and equivalence, which
# must not remake the routed layouts from stages that B0 does not have.
# In that make the B0 folders are the A0 ones, so the rules below are
# left out there (ECO_INNER).
B0_MAKE = $(B0_ENV) $(MAKE) --no-print-directory -o $(B0_SLICE_BUILD)/route.odb -o $(B0_TOP_BUILD)/route.odb \
    SLICE_BUILD=$(B0_SLICE_BUILD) TOP_BUILD=$(B0_TOP_BUILD) ECO_INNER=1

ifeq ($(ECO_INNER),)

.PHONY: eco-slice eco-slice-views eco-top eco-gds eco-views eco-equiv eco-check

# ----------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------

# As for the layout stages, a round runs again only when the content of
# its inputs or its settings changes. The A0 layouts are read as they
# stand and never rebuilt from here, so they are summed in the recipe
# and are no prerequisites, as for the hand-off views.
# $(call eco_stamp,SUM_FILE,FILES,SETTINGS,PREREQUISITES)
define eco_stamp
$(1): $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) || echo missing; echo '$(3)'; } > $$@.new
	@if grep -qx missing $$@.new; then rm $$@.new; echo "eco: an input of $(1) is missing"; exit 1; fi
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Each round writes into a folder of its own under rounds/, and the last
# one's layout and netlist are copied up. A failed round prints the end
# of its log. The views, DEF and GDS of an earlier B0 go first, since
# the A0 rules that make them never look at route.odb here.
# $(call eco_rounds,BUILD,ROUNDS,ENVIRONMENT)
define eco_rounds
	rm -rf $(1)/rounds $(1)/views $(1)/final.def $(1)/final.gds
	mkdir -p $(1)/logs
	start=$(1)/a0_start.odb; \
	for round in $(2); do \
	    name=$$(basename $$round .tcl); out=$(1)/rounds/$$name; mkdir -p $$out; \
	    echo "$$name on $$start"; \
	    $(B0_ENV) $(3) ECO_START=$$start ECO_OUT=$$out ECO_ROUND=$$name ECO_HOOKS=$(ECO_HOOKS) \
	        $(PNR) $$round > $(1)/logs/$$name.log 2>&1 || { tail -n 25 $(1)/logs/$$name.log; exit 1; }; \
	    grep -E '^(before|after) ' $(1)/logs/$$name.log; \
	    start=$$out/route.odb; \
	done; \
	cp $$(dirname $$start)/route.odb $$(dirname $$start)/route.def $$(dirname $$start)/route.v $(1)/
endef

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

# The start and the synthesized netlist are copied first, so that the B0
# sign-off compares with what B0 was made from, whatever A0 becomes
# later. Equivalence takes its hints from A0's synthesis, as no round
# changes the logic.
B0_SLICE_INPUTS := $(SLICE_BUILD)/route.odb $(SLICE_BUILD)/route.def $(SLICE_BUILD)/synth.v $(B0_SLICE_ROUNDS) eco/eco_setup.tcl $(SIGNOFF_RC) \
    flow/common/platform.tcl $(ECO_HOOKS) tools/flow_hooks.tcl $(SLICE_SDC)
$(eval $(call eco_stamp,$(B0_SLICE_BUILD)/stamps/eco.sum,$(B0_SLICE_INPUTS),$(B0_ENV) $(PNR),))

eco-slice: $(B0_SLICE_BUILD)/route.odb

$(B0_SLICE_BUILD)/route.odb: $(B0_SLICE_BUILD)/stamps/eco.sum
	@test -n "$(B0_SLICE_ROUNDS)" || { echo "eco: no round eco/kmb_slice_r*.tcl"; exit 1; }
	mkdir -p $(B0_SLICE_BUILD)
	cp $(SLICE_BUILD)/route.odb $(B0_SLICE_BUILD)/a0_start.odb
	cp $(SLICE_BUILD)/route.def $(B0_SLICE_BUILD)/a0_start.def
	cp $(SLICE_BUILD)/synth.v $(B0_SLICE_BUILD)/synth.v
	rm -rf $(B0_SLICE_BUILD)/stages
	cp -r $(SLICE_BUILD)/stages $(B0_SLICE_BUILD)/stages
	$(call eco_rounds,$(B0_SLICE_BUILD),$(B0_SLICE_ROUNDS),)

# Views at B0's period, each corner in a session of its own
eco-slice-views: $(B0_SLICE_LEF) $(B0_SLICE_LIB) $(B0_SLICE_FAST)

$(B0_SLICE_LEF) $(B0_SLICE_LIB) $(B0_SLICE_FAST) &: $(B0_SLICE_BUILD)/route.odb flow/kmb_slice/views.tcl $(SIGNOFF_RC)
	rm -rf $(B0_SLICE_BUILD)/views
	$(B0_MAKE) views-slice

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

# The top's layout holds the slice abstract that A0 was placed with. The
# round times the slice by its B0 Liberty, and its abstract must be the
# same as A0's, since the outline and pins are frozen.
B0_TOP_VIEWS  := $(B0_SLICE_LEF) $(B0_SLICE_LIB) $(B0_SLICE_FAST)
B0_TOP_INPUTS := $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.def $(TOP_BUILD)/synth.v $(B0_TOP_ROUNDS) eco/eco_setup.tcl $(SIGNOFF_RC) \
    flow/kmb_top/setup.tcl $(ECO_HOOKS) $(TOP_HOOKS) tools/flow_hooks.tcl $(TOP_SDC) $(B0_TOP_VIEWS)
$(eval $(call eco_stamp,$(B0_TOP_BUILD)/stamps/eco.sum,$(B0_TOP_INPUTS),$(B0_ENV) $(PNR),$(B0_TOP_VIEWS)))

eco-top: $(B0_TOP_BUILD)/route.odb

$(B0_TOP_BUILD)/route.odb: $(B0_TOP_BUILD)/stamps/eco.sum
	@test -n "$(B0_TOP_ROUNDS)" || { echo "eco: no round eco/kmb_top_r*.tcl"; exit 1; }
	@cmp -s $(SLICE_LEF) $(B0_SLICE_LEF) || { echo "eco: $(B0_SLICE_LEF) differs from $(SLICE_LEF)"; exit 1; }
	mkdir -p $(B0_TOP_BUILD)
	cp $(TOP_BUILD)/route.odb $(B0_TOP_BUILD)/a0_start.odb
	cp $(TOP_BUILD)/route.def $(B0_TOP_BUILD)/a0_start.def
	cp $(TOP_BUILD)/synth.v $(B0_TOP_BUILD)/synth.v
	rm -rf $(B0_TOP_BUILD)/stages
	cp -r $(TOP_BUILD)/stages $(B0_TOP_BUILD)/stages
	$(call eco_rounds,$(B0_TOP_BUILD),$(B0_TOP_ROUNDS),TOP_BUILD=$$out SLICE_LEF=$(B0_SLICE_LEF) \
	    SLICE_LIB=$(B0_SLICE_LIB) SLICE_FAST_LIB=$(B0_SLICE_FAST) TOP_HOOKS=$(TOP_HOOKS))

# ----------------------------------------------------------------------
# GDS, hand-off views and equivalence of B0
# ----------------------------------------------------------------------

eco-gds: $(B0_SLICE_BUILD)/route.odb $(B0_TOP_BUILD)/route.odb
	$(B0_MAKE) gds-slice gds-top

eco-views: eco-gds
	$(B0_MAKE) VIEW_REV=b0 views

# Each routed B0 netlist against the frozen RTL
eco-equiv: $(B0_SLICE_BUILD)/route.odb $(B0_TOP_BUILD)/route.odb
	$(B0_MAKE) EQUIV_STAGE=route equiv-slice
	$(B0_MAKE) EQUIV_STAGE=route equiv-top

# ----------------------------------------------------------------------
# Touched instances, SLVT share, macros and power grid
# ----------------------------------------------------------------------

# ECO_BAD=1 moves a macro, resizes every twentieth cell, drops a grid
# shape, counts every cell as SLVT and changes the last byte of each file
# compared with A0's, and each level must fail.
ECO_TOUCH_PCT ?= 4
ECO_SLVT_PCT  ?= 35
ECO_BAD       ?=

# The slice's round changes nothing, so its routed DEF and GDS, which the
# B0 slice is signed off on, must also equal A0's byte for byte.
# $(call eco_check,LEVEL,BUILD,EXTRA)
eco_check = python3 scripts/eco_check.py --level $(1) --a0-def $(2)/a0_start.def --b0-def $(2)/route.def \
    --netlist $(2)/route.v --touch-limit $(ECO_TOUCH_PCT) --slvt-limit $(ECO_SLVT_PCT) $(if $(ECO_BAD),--bad) $(3)
B0_SLICE_SAME = --same $(SLICE_BUILD)/final.def $(B0_SLICE_BUILD)/final.def \
    --same $(SLICE_BUILD)/final.gds $(B0_SLICE_BUILD)/final.gds

eco-check:
	@status=0; \
	$(call eco_check,kmb_slice,$(B0_SLICE_BUILD),$(B0_SLICE_SAME)) || status=1; \
	$(call eco_check,kmb_top,$(B0_TOP_BUILD)) || status=1; \
	exit $$status

endif
