SIM_4STATE = poppy sim --threads 4 --top hiz_xcheck_tb

# gate-level scan shift: zero delay, the kit's cell models read as libraries
SIM_SCAN_SHIFT = poppy sim --threads 4 --build-threads 4 -nospecify --top hiz_scan_shift_tb
SIM_LIBRARY = -v
SIM_INCLUDE = +incdir+
