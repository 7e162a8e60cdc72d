# ----------------------------------------------------------------------
# timing.mk  Simulator settings of the latency check
# ----------------------------------------------------------------------

# The latency runs simulate the RTL under the top testbench, with the
# kit's cell models for the clock gate, on four threads.
LATENCY_SIM = $(SIM) -nospecify --threads 4 --build-threads 4 --top kmb_tb

# The simulator's message for a failed concurrent assertion
LATENCY_ASSERT_MESSAGE = ProcAssertFail
