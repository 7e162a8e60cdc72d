# ----------------------------------------------------------------------
# equiv.mk  Equivalence of the last layout netlist to the RTL
# ----------------------------------------------------------------------

# eqcheck refuses inputs in its working folder and paths through a link,
# so each job runs in the real build folder with its inputs one level
# below. The scan outputs leave both sides, and scan_en and test_mode are
# held at 0, so the functional logic is compared.

EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach family,INVBUF SIMPLE AO OA,\
    $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib.gz))) \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

EQUIV_STAGE ?= place

.PHONY: equiv-slice equiv-top

# $(call equiv_job,LEVEL,BUILD,RTL,CLOCKS,EXTRA_REF,EXTRA_LIB,EXTRA_KEYS)
define equiv_job
	rm -rf $(2)/equiv
	mkdir -p $(2)/equiv/ref $(2)/equiv/net $(2)/equiv/hints
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS) $(6)) $(5) \
	    --remove-port scan_out -o $(2)/equiv/ref/ref.v $(3) > $(2)/equiv/ref.log 2>&1
	DATABASE=$(2)/$(EQUIV_STAGE).odb NETLIST_OUT=$(2)/equiv/net/full.v $(PNR) flow/common/netlist.tcl \
	    > $(2)/equiv/netlist.log 2>&1
	python3 tools/drop_port.py scan_out $(2)/equiv/net/full.v $(2)/equiv/net/net.v
	cp -r $(2)/stages/. $(2)/equiv/hints/
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS) $(6),'$(abspath $(lib))')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(4)]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['hints']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  $(7) } > $(2)/equiv/job.yaml
	cd $$(realpath $(2)/equiv) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -n 5 run.log; echo "equivalence of $(1) at $(EQUIV_STAGE): exit $$status"; exit $$status
endef

comma := ,

equiv-slice:
	$(call equiv_job,kmb_slice,$(SLICE_BUILD),$(SLICE_RTL),clk_core,,,)

equiv-top:
	$(call equiv_job,kmb_top,$(TOP_BUILD),$(TOP_RTL),clk_core$(comma) clk_fe,--blackbox kmb_slice,$(SLICE_LIB),echo "control_rule: off";)
