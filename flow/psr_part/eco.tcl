# Partition ECO settings

# Clock the trace unit's decay stage six buffers late and the read-data registers of both banks two buffers late.
# The bank select comes from a register on the deeper tree of the free registers, 0.4 ns after the decay stage's
# own gate, and an SRAM read leaves its register little room. The decay stage's outputs have over 2 ns to spare.
set late_clock_gates {
    u_trace.u_stage3_gate.u_cell 6
    {u_trace.g_read\[0\].u_read_gate.u_cell} 2
    {u_trace.g_read\[1\].u_read_gate.u_cell} 2
}
