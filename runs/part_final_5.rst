Partition on the kit's cell libraries
=====================================

Run ``part_final_5`` rebuilt the partition from synthesis on the frozen RTL
(commit ffb9c12, decay factors in the trace unit), with every flow stage
timed on the kit's own cell libraries, as sign-off times them. The clock
tree stage now delays early leaves toward the mean, and the ECO estimates
parasitics before it checks the SRAM pins and the register clock pins.

.. code-block:: text

   place: WNS 0.278 ns, TNS 0.000 ns at slow_1p08V_125C_eol
   cts: clk_router round 0, mean 1.370 ns, 35 of 334 leaves delayed
   cts: clk_router round 3, mean 1.388 ns, 0 of 334 leaves delayed
   cts: WNS 0.095 ns, TNS 0.000 ns, hold 0.029 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
   route: global route WNS -0.771 ns, TNS -9.804 ns, hold -0.049 ns
   eco: routed WNS -0.700 ns, TNS -11.956 ns, hold -0.104 ns
   eco: 16 SRAM pins buffered
   eco: WNS 0.042 ns, TNS 0.000 ns, hold 0.068 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
   final: mean register clock arrival 1.525 ns

Global routing ended without overflow (Metal2 42%, Metal3 46%, Metal4 18%,
Metal5 25% of their resources).

The whole sign-off run (``signoff run signoff/psr_part.toml -j 4 --record``)
gave ``SIGNOFF OPEN`` with 26 checks passed and closed timing at every corner and mode: setup
+0.138 ns and hold +0.068 ns at their worst corners, and the flow's last
figure (+0.042 ns) now lies within 0.1 ns of sign-off's. The port
registers' skew is 0.497 ns (at most 0.5 ns). DRC, LVS, antennas, grid, IR drop,
power, equivalence, gate-level simulation, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part_final_4``
     - ``part_final_5``
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - -0.490
     - +0.138
   * - Hold, worst corner (ns)
     - +0.022
     - +0.068
   * - Port register skew (ns, at most 0.5)
     - 0.624
     - 0.497
   * - Clock pin slew at typical (ps, at most 150)
     - 157.5
     - 166.4
   * - Cells at synthesis
     - 7,846
     - 7,664
   * - Power (mW)
     - 6.09
     - 6.15

What stays open, with its cause:

.. code-block:: text

   slew/func/slow_1p08V_125C_eol 22 pins over; worst place4306/A 1.306 ns (at most 1), macro_pin_buffer_106651/A 1.306 ns
   capacitance/func/slow_1p08V_125C_eol 5 pins over; worst u_lookup.u_fwd_table.u_macro/A_DOUT[22] 68.47 fF (at most 64)
   slew/func/typ_1p20V_25C 166.38 ps (at most 150), u_trace.g_read[1].data_q[8]/CLK; 7 of 1508 pins over

The SRAM pin buffers now stand at their pins, but each is reached by a long
wire from a single-strength driver, which the ECO does not strengthen. The
ECO judges the SRAM output loads on placement estimates, which read lower
than the extraction. The read-data registers' clock leaf crosses its bank
through a split buffer that is already the strongest clock buffer, and the
ECO leaves it as it is. Each needs one more ECO rule, which this run does
not have.

The decay factor registers still stand above bank 0 (y 643 to 805 um, median
741 um), as they did in the configuration unit, and the read registers too
(median y about 600 um). The decay stage closes on the corrected libraries
and the late clock of its registers, not on a shorter path. The clock tree
check across both levels therefore reads the late decay stage as skew.
