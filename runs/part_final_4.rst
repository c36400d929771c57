Partition without the bank select
=================================

Run ``part_final_4`` rebuilt the partition from synthesis on the RTL of
commit c4e550a, in which the trace read registers of both banks load on
every read and the decay stage takes the OR of the two, with no bank select.
The ECO buffers SRAM pins over their own limits at the pin, holds unchanged
cells in place while it legalizes, and clocks the decay stage nine buffers
late. Placement read +0.273 ns at ``slow_1p08V_125C_eol``, against -0.035 ns
for ``part_place_2``.

The ECO's own lines:

.. code-block:: text

   eco: routed WNS -0.833 ns, TNS -12.530 ns, hold 0.057 ns
   eco: 17 SRAM pins buffered
   eco: 10946 unchanged cells held in place
   eco: 480 nets rerouted
   eco: WNS -0.159 ns, TNS -0.309 ns, hold 0.079 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol

The whole sign-off run (``signoff run signoff/psr_part.toml -j 4 --record
--out build/signoff/psr_part``) gave ``SIGNOFF FAIL`` with 25 checks
passed. DRC, LVS, antennas, grid, IR drop (0.122%), power (6.09 mW),
equivalence, gate-level simulation, coverage (100% of lines, 99.5% of
branches) and mutants (29 of 30, control 20 of 20) pass. The misses:

.. code-block:: text

   setup/func/slow_1p08V_125C_eol -0.49026 ns, u_trace.g_read[0].even_age_q[10] to u_trace.decayed[10]; 16 of 3710 endpoints
   port_skew/func/slow_1p08V_125C_eol/clk_router 0.62434 ns (at most 0.5); 165 of 511 port registers over
   slew/func/typ_1p20V_25C 157.53 ps (at most 150), u_clu_rx.reverse_closed/CLK; 4 of 1508 pins over
   slew/func/slow_1p08V_125C_eol 26 pins over; worst u_trace.u_bank0.u_macro/A_BIST_DIN[27] 1.359 ns (at most 0.5952)
   record: nothing fails under the pending row psr_part:record

Hold passes at every corner (0.022 ns at ``fast_1p32V_m40C_eol``).

Two causes were found in the reports. First, the flow read -0.159 ns on
the decay stage where sign-off read -0.490 ns. The grade's run-time cell
libraries were tightened copies of the flow platform's libraries, revision
0.1.3, while sign-off reads the kit's own, revision 0.1.4, so every flow
stage optimized against older delays. Second, the decay path still crosses
bank 0 twice. The 180 decay factor registers were placed above bank 0
(y 616 to 809 um) beside the configuration unit that holds them, while the
read registers and the decay registers sit between the banks (median y
about 400 um), so the factor select was placed above the bank:

.. code-block:: text

   u_trace.g_read[0].even_age_q[10]/Q   0.3999   2.5778
   _07218_/Y (sg13g2_nor2_2)            0.7714   3.3492   139.5 fF, slew 0.905 ns
   crossing_buffer_195568/X             0.4673   3.8165
   ...
   _08581_/Y (sg13g2_nand2_2)           0.5565  10.7331   128.2 fF
   crossing_buffer_565605/X             0.3786  11.1117
   u_trace.decayed[10]/D                        11.1835

A placement region that kept the factor registers between the banks was
tried on a scratch copy and stopped in global routing with an overflow of
863 (592 on Metal4), since all their write nets then crossed bank 0. The
fix went into the RTL instead: the factors now stand in the trace unit, and
the configuration unit writes them and reads them back there (commit
ffb9c12). The grade now copies the kit's libraries.

The SRAM pin slews rose after the ECO, because the pin check ran on nets
whose new hold buffers had no parasitics yet. The ECO now estimates the
parasitics before that check, and buffers a clock gate's loads, or
strengthens a clock buffer, in front of a clock pin over 0.2 ns.
