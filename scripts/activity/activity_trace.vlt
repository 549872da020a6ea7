// ----------------------------------------------------------------------
// activity_trace.vlt          Trace scope of the top activity dump
// ----------------------------------------------------------------------

`verilator_config

// The top's nets and the pins of its cells, since power is annotated by
// pin. The banks' insides stay out.
tracing_off -scope "*"
tracing_on  -scope "llc_slice_tb.dut.*"
tracing_off -scope "llc_slice_tb.dut.u_bank_*"
