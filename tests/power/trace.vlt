`verilator_config
// Only the design is dumped. The bench's real variables would otherwise
// reach the VCD, and OpenSTA cannot read a real whose code starts with '#'.
tracing_off -scope "power_tb" -levels 1
tracing_off -scope "power_tb.bench" -levels 1
