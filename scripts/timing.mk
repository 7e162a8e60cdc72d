# ----------------------------------------------------------------------
# timing.mk  SLVT share, clock tree, flat timing and latency checks
# ----------------------------------------------------------------------

include tools/timing.mk

.PHONY: timing-checks vt-share vt-share-slice vt-share-top clock-tree clock-tree-slice south-window south-paths south-paths-slice \
    clock-tree-top flat-timing flat-timing-b0 latency

TIMING_BUILD ?= build/timing

timing-checks: vt-share clock-tree flat-timing latency

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

# A0 leaves 4 points of the specification's 35% to the ECO's Vt swaps.
# VT_BAD=1 counts every cell as SLVT, and the check must fail.
VT_SLICE_NETLIST ?= $(SLICE_BUILD)/views/kmb_slice.v
VT_TOP_NETLIST   ?= $(TOP_BUILD)/route.v
VT_LIMIT         ?= 31
VT_BAD           ?=
VT_OPTIONS        = --limit $(VT_LIMIT) $(if $(VT_BAD),--bad)

vt-share: vt-share-slice vt-share-top

vt-share-slice:
	@python3 scripts/vt_share.py --level kmb_slice --netlist $(VT_SLICE_NETLIST) $(VT_OPTIONS)

vt-share-top:
	@python3 scripts/vt_share.py --level kmb_top --netlist $(VT_TOP_NETLIST) $(VT_OPTIONS)

# ----------------------------------------------------------------------
# Parasitics of the routed levels
# ----------------------------------------------------------------------

# The databases are read as they stand and never rebuilt from here, so
# each check extracts its level afresh, into files of its own, since
# make may run the checks side by side.
TIMING_SLICE_DB ?= $(SLICE_BUILD)/route.odb
TIMING_TOP_DB   ?= $(TOP_BUILD)/route.odb

# $(call write_spef,DATABASE,LEVEL)
define write_spef
	@mkdir -p $(TIMING_BUILD)
	@DATABASE=$(1) SPEF_OUT=$(TIMING_BUILD)/$(2).spef $(PNR) scripts/write_spef.tcl \
	    > $(TIMING_BUILD)/$(2)_spef.log 2>&1 || { echo "FAIL $(2) extraction, see $(TIMING_BUILD)/$(2)_spef.log"; exit 1; }
endef

# $(call timing_verdict,COMMAND,REPORT,LOG,NAME): runs a check, prints
# the last line of its report, and fails if the check or its report does.
define timing_verdict
rm -f $(2); $(1) > $(3) 2>&1 || status=1; \
if [ -s $(2) ]; then tail -n 1 $(2); else echo "FAIL $(4): no report, see $(3)"; status=1; fi
endef

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# One corner a session. The top's resets are bounded by set_max_delay
# alone, so their registers are no port registers. CLOCK_BAD=1 moves one
# port register onto the clock root net, and the check must fail.
CLOCK_CORNERS ?= SS FF
CLOCK_BAD     ?=
TOP_ASYNC     ?= rst_core_n rst_fe_n
CLOCK_ENV      = $(if $(CLOCK_BAD),CLOCK_BAD=1)

clock-tree: clock-tree-slice clock-tree-top

clock-tree-slice:
	$(call write_spef,$(TIMING_SLICE_DB),clock_kmb_slice)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    $(call timing_verdict,LEVEL=kmb_slice LIB_CORNER=$$corner DATABASE=$(TIMING_SLICE_DB) \
	        SDC_FILE=constraints/kmb_slice_func.sdc SPEF_FILE=$(TIMING_BUILD)/clock_kmb_slice.spef $(CLOCK_ENV) \
	        CLOCK_REPORT=$(TIMING_BUILD)/clock_kmb_slice_$$corner.txt $(PNR) scripts/clock_tree.tcl,$\
	        $(TIMING_BUILD)/clock_kmb_slice_$$corner.txt,$(TIMING_BUILD)/clock_kmb_slice_$$corner.log,clock_tree kmb_slice $$corner); \
	done; exit $$status

clock-tree-top:
	$(call write_spef,$(TIMING_TOP_DB),clock_kmb_top)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    $(call timing_verdict,LEVEL=kmb_top LIB_CORNER=$$corner DATABASE=$(TIMING_TOP_DB) \
	        SDC_FILE=constraints/kmb_top_func.sdc SPEF_FILE=$(TIMING_BUILD)/clock_kmb_top.spef $(CLOCK_ENV) ASYNC_PORTS="$(TOP_ASYNC)" \
	        SLICE_CORNER_LIB=$(SLICE_BUILD)/views/kmb_slice_$$corner.lib \
	        CLOCK_REPORT=$(TIMING_BUILD)/clock_kmb_top_$$corner.txt $(PNR) scripts/clock_tree.tcl,$\
	        $(TIMING_BUILD)/clock_kmb_top_$$corner.txt,$(TIMING_BUILD)/clock_kmb_top_$$corner.log,clock_tree kmb_top $$corner); \
	done; exit $$status

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# The slice's own sign-off netlist and SPEF are used when that run read
# the same DEF as the slice build, and this build's extraction otherwise.
# FLAT_BAD=1 clocks u_slice_0 from the clock pin, FLAT_BAD=parasitics
# leaves it without its SPEF, and the run must fail on either.
#
# The constraints are the revision's hand-off SDC, whose port delays count
# from the top's own reference register, as at sign-off, where the slices
# are macros. Read flat, the source constraints would take the mean over
# the slices' registers too, about 12 ps earlier at SS than the top's.
FLAT_TOP_NETLIST    ?= $(TOP_BUILD)/route.v
FLAT_SLICE_NETLIST  ?= $(SLICE_BUILD)/views/kmb_slice.v
FLAT_SLICE_DEF      ?= $(SLICE_BUILD)/final.def
FLAT_SIGNOFF        ?= build/signoff/kmb_slice
FLAT_RUNS           ?= func:SS shift:SS func:FF shift:FF
FLAT_B0_TOP_DB      ?= build/kmb_top_b0/route.odb
FLAT_B0_TOP_NETLIST ?= build/kmb_top_b0/route.v
FLAT_B0_SLICE_DEF   ?= build/kmb_slice_b0/final.def
FLAT_B0_SLICE_LEF   ?= build/kmb_slice_b0/views/kmb_slice.lef
FLAT_BAD            ?=

# $(call flat_runs,RUNS,REVISION,TOP_NETLIST,TOP_SPEF,SLICE_SPEF)
define flat_runs
	@status=0; for run in $(1); do \
	    mode=$${run%%:*}; corner=$${run##*:}; name=flat_$${mode}_$${corner}$(if $(filter b0,$(2)),_b0); \
	    if [ -f $(FLAT_SIGNOFF)/parasitics/$$corner.spef ] && cmp -s $(FLAT_SIGNOFF)/layout/final.def $(FLAT_SLICE_DEF); then \
	        slice_netlist=$(FLAT_SIGNOFF)/layout/final.v; slice_spef=$(FLAT_SIGNOFF)/parasitics/$$corner.spef; \
	    else \
	        slice_netlist=$(FLAT_SLICE_NETLIST); slice_spef=$(5); \
	    fi; \
	    $(call timing_verdict,FLAT_MODE=$$mode LIB_CORNER=$$corner $(if $(FLAT_BAD),FLAT_BAD=$(if $(filter parasitics,$(FLAT_BAD)),parasitics,clock)) \
	        TOP_NETLIST=$(3) TOP_SPEF=$(4) \
	        SLICE_NETLIST=$$slice_netlist SLICE_SPEF=$$slice_spef SDC_FILE=$(VIEW_ROOT)/$(2)/kmb_top_$$mode.sdc \
	        FLAT_REPORT=$(TIMING_BUILD)/$$name.txt $(PNR) scripts/flat_timing.tcl,$\
	        $(TIMING_BUILD)/$$name.txt,$(TIMING_BUILD)/$$name.log,flat_timing $$mode $$corner); \
	done; exit $$status
endef

# Only the SDC files are made here, which read the layouts as they stand.
flat_sdc = $(MAKE) --no-print-directory VIEW_REV=$(1) $(foreach mode,$(2),$(VIEW_ROOT)/$(1)/kmb_top_$(mode).sdc)

flat-timing:
	$(call flat_sdc,a0,func shift)
	$(call write_spef,$(TIMING_TOP_DB),flat_kmb_top)
	$(call write_spef,$(TIMING_SLICE_DB),flat_kmb_slice)
	$(call flat_runs,$(FLAT_RUNS),a0,$(FLAT_TOP_NETLIST),$(TIMING_BUILD)/flat_kmb_top.spef,$(TIMING_BUILD)/flat_kmb_slice.spef)

# B0's period, setup in functional mode at the slow corner. The slice is
# read from A0, so the run stops if a B0 round has changed its layout or
# its abstract.
flat-timing-b0:
	@cmp -s $(FLAT_SLICE_DEF) $(FLAT_B0_SLICE_DEF) || \
	    { echo "FAIL flat_timing b0: $(FLAT_B0_SLICE_DEF) differs from $(FLAT_SLICE_DEF), whose slice this check reads"; exit 1; }
	@cmp -s $(SLICE_LEF) $(FLAT_B0_SLICE_LEF) || \
	    { echo "FAIL flat_timing b0: $(FLAT_B0_SLICE_LEF) differs from $(SLICE_LEF), with which this check extracts"; exit 1; }
	$(call flat_sdc,b0,func)
	$(call write_spef,$(FLAT_B0_TOP_DB),flat_kmb_top_b0)
	$(call write_spef,$(TIMING_SLICE_DB),flat_b0_kmb_slice)
	$(call flat_runs,func:SS,b0,$(FLAT_B0_TOP_NETLIST),$(TIMING_BUILD)/flat_kmb_top_b0.spef,$(TIMING_BUILD)/flat_b0_kmb_slice.spef)

# ----------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------

# The runs that load the pair ports, and those of them that withhold
# credits, in which the top's check must see credits used. LATENCY_BAD=1
# runs the first run on a copy of the RTL whose pair outputs are one
# register late, and LATENCY_BAD=late_credit runs the first credit run on
# a copy patched with tests/cases/late_credit.patch. Each must fail.
LATENCY_RUNS        ?= dense credits stall workload backpressure
LATENCY_CREDIT_RUNS ?= credits stall backpressure
LATENCY_BENCH       ?= build/signoff/kmb_slice/bench
LATENCY_BAD         ?=
LATENCY_BAD_CASE     = $(if $(filter 1,$(LATENCY_BAD)),pairs,$(LATENCY_BAD))
LATENCY_BAD_RUN      = $(firstword $(if $(filter pairs,$(LATENCY_BAD_CASE)),$(LATENCY_RUNS),$(LATENCY_CREDIT_RUNS)))
LATENCY_FILES        = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    models/fakeram_256x64.v $(sort $(SLICE_RTL) $(TOP_RTL)) tests/latency_checks.sv \
    tests/top_latency_checks.sv tb/kmb_tb.sv

latency:
	@SIM="$(LATENCY_SIM)" ASSERT_MESSAGE="$(LATENCY_ASSERT_MESSAGE)" python3 scripts/latency.py \
	    --runs $(LATENCY_RUNS) --credit-runs $(LATENCY_CREDIT_RUNS) --files $(LATENCY_FILES) \
	    --work $(TIMING_BUILD)/latency --signoff-bench $(LATENCY_BENCH) \
	    $(if $(LATENCY_BAD),--bad $(LATENCY_BAD_CASE) --bad-run $(LATENCY_BAD_RUN))

# ----------------------------------------------------------------------
# South window
# ----------------------------------------------------------------------

# A report of where each slice clock sits in the south window, on the
# route stage's parasitics, at B0's period and sign-off uncertainty,
# which bind the window. Sign-off judges the slack; this only shows the
# four slacks of each slice side by side.
south-window:
	@mkdir -p $(TIMING_BUILD)
	@rm -f $(TIMING_BUILD)/south_window.txt
	@CORE_PERIOD_PS=714.3 CORE_UNCERTAINTY_PS=22.3 $(TOP_ENV) WINDOW_REPORT=$(TIMING_BUILD)/south_window.txt \
	    $(PNR) scripts/south_window.tcl > $(TIMING_BUILD)/south_window.log 2>&1 && [ -s $(TIMING_BUILD)/south_window.txt ] || \
	    { echo "FAIL south_window: no report, see $(TIMING_BUILD)/south_window.log"; exit 1; }
	@cat $(TIMING_BUILD)/south_window.txt

# The south-port paths of one slice in full (SOUTH_SLICE, default 1), for
# tracing what moved a bound of the south window. A report, not a check.
SOUTH_SLICE ?= 1
south-paths:
	@mkdir -p $(TIMING_BUILD)
	@CORE_PERIOD_PS=714.3 CORE_UNCERTAINTY_PS=22.3 SOUTH_SLICE=$(SOUTH_SLICE) $(TOP_ENV) \
	    $(PNR) scripts/south_paths.tcl > $(TIMING_BUILD)/south_paths_$(SOUTH_SLICE).txt 2>&1 && \
	    grep -q "slack (" $(TIMING_BUILD)/south_paths_$(SOUTH_SLICE).txt || \
	    { echo "FAIL south_paths: no path, see $(TIMING_BUILD)/south_paths_$(SOUTH_SLICE).txt"; exit 1; }
	@grep -E "^====|library (setup|hold) time|clock network delay|external delay|reconvergence|clk_core \(kmb_slice\)|slack \(" \
	    $(TIMING_BUILD)/south_paths_$(SOUTH_SLICE).txt

# The slice's pair outputs against its own south share, on sign-off's
# extraction of the routed slice. A report, not a check.
south-paths-slice:
	@mkdir -p $(TIMING_BUILD)/south_work
	@CORE_PERIOD_PS=714.3 CORE_UNCERTAINTY_PS=22.3 LIB_CORNER=SS BUILD_DIR=$(SLICE_BUILD) \
	    SDC_FILE=constraints/kmb_slice_func.sdc SOUTH_WORK=$(TIMING_BUILD)/south_work \
	    $(PNR) scripts/south_paths_slice.tcl > $(TIMING_BUILD)/south_paths_slice.txt 2>&1 && \
	    grep -q "slack (" $(TIMING_BUILD)/south_paths_slice.txt || \
	    { echo "FAIL south_paths_slice: no path, see $(TIMING_BUILD)/south_paths_slice.txt"; exit 1; }
	@sed -n '/^==== pair outputs/,/slack (/p' $(TIMING_BUILD)/south_paths_slice.txt
