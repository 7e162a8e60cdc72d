# ----------------------------------------------------------------------
# checks.mk  Scan shift, unknown-output and bank access checks
# ----------------------------------------------------------------------

include tools/sim.mk

.PHONY: scan-slice scan-top xprop bank-access

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# The routed databases are flushed, so that the clock gates, repairs and
# hold buffers of the last stage sit in the chains. Any database from
# placement on will do.
# SCAN_BAD=N bypasses one register of chain N, and the run must fail.
SCAN_BUILD         ?= build/scan
SCAN_SLICE_DB      ?= $(SLICE_BUILD)/route.odb
SCAN_TOP_DB        ?= $(TOP_BUILD)/route.odb
SCAN_SLICE_NETLIST ?= $(SCAN_BUILD)/kmb_slice.v
SCAN_TOP_NETLIST   ?= $(SCAN_BUILD)/kmb_top.v
SCAN_SLICE_CHAINS  ?= $(SLICE_BUILD)/scan_chains.txt
SCAN_TOP_CHAINS    ?= $(TOP_BUILD)/reports/scan_chains.txt
SCAN_BAD           ?=
SCAN_OPTIONS        = $(if $(SCAN_BAD),--bad --bad-chain $(SCAN_BAD))

$(SCAN_BUILD)/kmb_slice.v: $(SCAN_SLICE_DB) flow/common/netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$(SCAN_SLICE_DB) NETLIST_OUT=$@ $(PNR) flow/common/netlist.tcl > $(SCAN_BUILD)/kmb_slice_netlist.log 2>&1

$(SCAN_BUILD)/kmb_top.v: $(SCAN_TOP_DB) $(SLICE_LEF) flow/common/netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$(SCAN_TOP_DB) EXTRA_LEF=$(SLICE_LEF) NETLIST_OUT=$@ $(PNR) flow/common/netlist.tcl > $(SCAN_BUILD)/kmb_top_netlist.log 2>&1

scan-slice: $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)
	SIM="$(GATE_SIM)" python3 scripts/scan_shift.py --level kmb_slice \
	    --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	    --work $(SCAN_BUILD)/kmb_slice $(SCAN_OPTIONS)

# The top runs with the slice netlist in every slice instance.
scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)
	SIM="$(GATE_SIM)" python3 scripts/scan_shift.py --level kmb_top \
	    --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	    --slice-netlist $(SCAN_SLICE_NETLIST) --slice-chains $(SCAN_SLICE_CHAINS) \
	    --work $(SCAN_BUILD)/kmb_top $(SCAN_OPTIONS)

# ----------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------

# One four-state run from unknown registers, then one a seed from a
# random two-state start. XPROP_BAD=1 holds the pair credits unknown for
# two cycles, and the four-state run must fail.
XPROP_BUILD ?= build/xprop
XPROP_SEEDS ?= 1 2 3 4
XPROP_BAD   ?=
XPROP_FILES  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    models/fakeram_256x64.v $(sort $(SLICE_RTL) $(TOP_RTL)) tests/xprop_tb.sv

xprop:
	@mkdir -p $(XPROP_BUILD)
	@$(RTL_SIM) $(XPROP_FILES) --top xprop_tb $(if $(XPROP_BAD),+bad) > $(XPROP_BUILD)/four_state.log 2>&1; \
	    status=$$?; grep -E "UNKNOWN|XPROP" $(XPROP_BUILD)/four_state.log; \
	    echo "xprop four-state: exit $$status"; exit $$status
	@for seed in $(XPROP_SEEDS); do \
	    $(RTL_SIM) $(call random_start,$$seed,kmb_top) $(XPROP_FILES) --top xprop_tb \
	        > $(XPROP_BUILD)/random_$$seed.log 2>&1; \
	    status=$$?; grep -E "UNKNOWN|XPROP" $(XPROP_BUILD)/random_$$seed.log; \
	    echo "xprop random start $$seed: exit $$status"; \
	    if [ $$status -ne 0 ]; then exit $$status; fi; \
	done

# ----------------------------------------------------------------------
# Bank access
# ----------------------------------------------------------------------

# The tile buffer alone, with every bank macro's enable and clock checked
# against the bench's own writes and reads. A run passes only with the
# bench's PASS line. BANK_ACCESS_BAD=1 runs it on a copy of the RTL with
# the enables held high, BANK_ACCESS_BAD=reset on one whose enables lost
# their reset term, and the bench must fail on each. BANK_ACCESS_DEPTH=8
# runs it on the depth-8 banks (make bank-access-d8).
BANK_ACCESS_BUILD ?= build/bank_access
BANK_ACCESS_BAD   ?=
BANK_ACCESS_DEPTH ?= 4
BANK_ACCESS_MACRO  = $(if $(filter 8,$(BANK_ACCESS_DEPTH)),fakeram_256x128,fakeram_256x64)
BANK_ACCESS_DEFINES = $(if $(filter 8,$(BANK_ACCESS_DEPTH)),-D KMB_DEPTH=8 -D KMB_BANK_BRANCH=g_wide)
BANK_ACCESS_PATCH  = tests/cases/$(if $(filter reset,$(BANK_ACCESS_BAD)),bank_enable_no_reset,bank_enable_stuck).patch
BANK_ACCESS_RTL    = rtl/kmb_tile_buffer.v rtl/kmb_bank_ram.v rtl/kmb_clock_gate.v
BANK_ACCESS_RUN    = $(if $(BANK_ACCESS_BAD),bad_$(BANK_ACCESS_BAD),good)
BANK_ACCESS_FILES  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    models/$(BANK_ACCESS_MACRO).v $(addprefix $(if $(BANK_ACCESS_BAD),$(BANK_ACCESS_BUILD)/),$(BANK_ACCESS_RTL)) \
    tests/tile_buffer_access_tb.sv

bank-access:
	@mkdir -p $(BANK_ACCESS_BUILD)
	@if [ -n "$(BANK_ACCESS_BAD)" ]; then \
	    rm -rf $(BANK_ACCESS_BUILD)/rtl && mkdir -p $(BANK_ACCESS_BUILD)/rtl && \
	    cp $(BANK_ACCESS_RTL) $(BANK_ACCESS_BUILD)/rtl/ && \
	    patch -p1 --batch --forward -d $(BANK_ACCESS_BUILD) -i $(CURDIR)/$(BANK_ACCESS_PATCH) || exit 1; \
	fi
	@$(RTL_SIM) $(BANK_ACCESS_DEFINES) $(BANK_ACCESS_FILES) --top tile_buffer_access_tb > $(BANK_ACCESS_BUILD)/$(BANK_ACCESS_RUN).log 2>&1; \
	    status=$$?; grep -E "ENABLE|TILE BUFFER ACCESS" $(BANK_ACCESS_BUILD)/$(BANK_ACCESS_RUN).log; \
	    grep -qx "TILE BUFFER ACCESS PASS" $(BANK_ACCESS_BUILD)/$(BANK_ACCESS_RUN).log || status=1; \
	    echo "bank-access $(BANK_ACCESS_RUN) RTL: exit $$status"; exit $$status

.PHONY: bank-access-d8
bank-access-d8:
	@$(MAKE) --no-print-directory bank-access BANK_ACCESS_DEPTH=8 BANK_ACCESS_BUILD=build/bank_access_d8
