`verilator_config
tracing_off -scope "*"
tracing_on -scope "mlse_cluster_tb.dut.u_slice3*"
