# ----------------------------------------------------------------------
# sim.mk  Simulator command lines of the project's own checks
# ----------------------------------------------------------------------

# Gate netlists and the RTL's clock gate run on the kit's cell models,
# whose specify blocks are left out.
GATE_SIM = $(SIM) -nospecify --threads 4
RTL_SIM  = $(SIM) -nospecify

# $(call random_start,SEED,MODULE): registers of MODULE start from a
# random two-state value, the rest of the bench stays four-state.
random_start = --two-state=random:$(1) --two-state-module $(2)
