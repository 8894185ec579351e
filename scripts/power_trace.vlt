`verilator_config

// activity of the design only, none of the testbench's own signals
tracing_off -scope "hiz_cluster_tb" -levels 1
tracing_off -scope "hiz_cluster_tb.u_*"
tracing_off -scope "hiz_cluster_tb.unnamedblk*"
tracing_off -scope "hiz_cluster_tb.dut.*u_power_probe"
tracing_off -scope "*_pkg*"
