`verilator_config
// Trace the top's own logic and engine 0, which stands for every engine
tracing_off -scope "*"
tracing_on -scope "workload_dump.bench.dut*"
tracing_off -scope "workload_dump.bench.dut.u_engine1*"
tracing_off -scope "workload_dump.bench.dut.u_engine2*"
tracing_off -scope "workload_dump.bench.dut.u_engine3*"
