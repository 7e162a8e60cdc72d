// ----------------------------------------------------------------------
// kmb8_tb.sv  Testbench of the depth-8 derivative
// ----------------------------------------------------------------------

`define KMB_DUT   kmb8_top
`define KMB_CASES "tests/cases/d8/"

`include "kmb_tb.sv"
