`verilator_config
// the top's own nets and the slices' ports; the slices' rtl inside is left out
tracing_off -scope "*"
tracing_on -scope "mlse_cluster_tb.dut*"
tracing_off -scope "mlse_cluster_tb.dut.u_slice?.*.*"
