# ----------------------------------------------------------------------
# tools.mk  Tool names and command lines for the Makefile
# ----------------------------------------------------------------------

# Synthesis: $(SYNTH) LEVEL OUTDIR RTL_FILES...
SYNTH = gatesyn tools/synth.tcl

# Layout: $(PNR) SCRIPT.tcl, one stage a session, and the top's steps
# that only laypnr has
PNR       = laypnr -exit
TOP_HOOKS = tools/top_hooks.tcl

# Steps of the layout tool's own, sourced by every layout script
export FLOW_HOOKS = tools/flow_hooks.tcl

# Simulation: $(SIM) -f FILES.f --top TB --seed N
SIM   = poppy sim

# Equivalence: $(EQUIV) JOB.yaml, run in the job's own folder
EQUIV = eqcheck --config
