Partition ECO at sign-off's parasitic corners
=============================================

Run ``part_final_3`` kept the routed partition of ``part_final_2`` and
reran the ECO stage with the fixes that run called for. Extraction now
writes the slow corner's SPEF at 1.12 times the nominal capacitance and the
fast corner's at 0.88 times, so the routed repair sees what sign-off sees,
and the partition's timing views are written the same way. Every trunk net
is rerouted in the ECO, and the trunk report passes again (five Metal5
segments of 0.400 um, 809.8 um in all). The drivers of SRAM pins over the
SRAM's own slew limit are strengthened after the routed repair. The decay
stage is clocked six buffers late and the read-data registers of both
banks two buffers late, since those registers feed the decay stage.

The ECO's own lines:

.. code-block:: text

   eco: routed WNS -0.706 ns, TNS -12.199 ns, hold 0.015 ns
   eco: u_trace.u_stage3_gate.u_cell clocked 6 buffers late
   eco: WNS 0.039 ns, TNS 0.000 ns, hold -0.010 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol

Bank 1 is now clocked at 1.00 ns and the register that takes its read data
at 1.74 ns, and that path has 0.18 ns to spare at
``slow_1p08V_125C_eol``. Sign-off (``signoff run signoff/psr_part.toml -j 8
--out build/signoff/psr_part``) passed lock, size, structure, antenna,
placement, design, grid, crossings, equivalence, parasitics, corners, rtl,
routing, exceptions, clocks, constrained, sdc, lvs, drc, bench, coverage,
macros, power, ir, gatesim and mutants. Its verdict was ``SIGNOFF OPEN``
(26 passed), with slack and electrical open and ``record`` waiting for a
run with ``--record``. The registers' mean clock latency is 1.51 ns, their
skew 1.12 ns (the late gates included), the worst clock pin slew at typical
146 ps, the static drop 0.076% (0.91 mV) and the workload's power 5.69 mW.
Slack and electrical stay open:

.. code-block:: text

   fail setup/func/slow_1p08V_125C_eol: -0.2362 ns (at least 0), u_trace.read_bank_q$_DFFE_PN0P_/Q to u_trace.decayed[20]$_DFF_P_/D; 8 of 3712 endpoints miss, by 0.7328 ns in all
   fail output_setup/func/slow_1p08V_125C_eol: -0.016062 ns (at least 0), u_bist.memory_data[0]$_DFF_PN0_/Q to bist_dout[24]
   fail hold/func/fast_1p32V_m40C_eol: -0.039638 ns (at least 0), u_trace.g_read[1].data_q[21]$_DFF_P_/Q to u_trace.stage3_pair[0]$_DFF_P_/SCD
   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_lookup.u_fwd_table.u_macro/A_BIST_ADDR[0] 0.8371 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_lookup.u_fwd_table.u_macro/A_DOUT[18] 72.29 fF (at most 64)

The flow and sign-off still disagree on the decay path. Timed in a flow
session with sign-off's own SPEF, ``u_trace.decayed[20]`` has +0.04 ns,
where sign-off reads -0.236 ns, so the difference lies in the timing
session (libraries or constraints as read), not in the parasitics. The
SRAM pin slews and the table's ``A_DOUT`` loads remain because the
repair does not read the SRAM pins' own limits and only the drivers from a
short list are strengthened. Both are the next fixes. The decay path itself
is a placement fault: part of the bank select logic lies above bank 0,
so the path crosses the bank twice through split buffers.

.. list-table::
   :header-rows: 1

   * - Corner (func)
     - Setup (ns)
     - Hold (ns)
   * - ``slow_1p08V_125C``
     - 0.171
     - 0.162
   * - ``slow_1p08V_125C_eol``
     - -0.236 (TNS -0.733)
     - 0.038
   * - ``typ_1p20V_25C``
     - 1.696
     - 0.081
   * - ``fast_1p32V_m40C``
     - 2.550
     - 0.027
   * - ``fast_1p32V_m40C_eol``
     - 2.472
     - -0.040
