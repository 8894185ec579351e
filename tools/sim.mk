SIM_4STATE = poppy sim --threads 4 --top hiz_xcheck_tb

# gate-level scan shift: zero delay, the kit's cell models read as libraries
SIM_SCAN_SHIFT = poppy sim --threads 4 --build-threads 4 -nospecify --top hiz_scan_shift_tb
SIM_LIBRARY = -v
SIM_INCLUDE = +incdir+

# the testbench on the routed netlists for the power ratios, built from Verilator's
# command line: Verilator 5.046 stopped with an internal error (V3Localize, "AstVarRef
# not under function") on the top whose fill-queue entries have gates of their own
POWER_SIM_TOOL = poppy verilate
