power_1_2
=========

Where the power of release 1.2 goes, 2026-12-24, before any change for power.
Made by ``scripts/power_breakdown.py`` on the sign-off folders of run
``release_1_2`` (whose databases equal those of ``part_final_11`` and
``top_final_12``): sign-off's ``power/instances.tsv`` (each instance's power
at ``typ_1p20V_25C`` on the bench test ``workload``), its ``power/clocks.log``
(an instance whose output carries a clock is in the clock network, and
sign-off's register group), its ``activity/activity.tcl`` (each pin's toggle
density and duty on that test) and the total of ``report.json``. The groups
add up to sign-off's total, which the script checks. The top counts each
partition at its own run's 5.682 mW, as sign-off does.

What the figures do not split: a register's clock-pin power from its data
power (the Liberty gives one internal power per cell); trunk wires from legs
(a wire's switching power falls to the buffer that drives it, and the trunk,
tap and leg buffers are one group); the accesses of each SRAM whose read data
is used (the activity gives only how often each port is enabled; telling
used from unused reads needs a bench monitor, which is not written yet).

Partition (``scripts/power_breakdown.py build/signoff/psr_part``)::

    power: psr_part 5.682 mW at the power corner on the workload run (sign-off figure power_mw)
    power: group                                                  cells       mW  share
    power: clock: tree buffers                                      470    2.765  48.7%
    power: registers (clock pin and data together)                 1503    1.331  23.4%
    power: clock: delay buffers, tree stage                         331    0.499   8.8%
    power: SRAMs                                                      4    0.362   6.4%
    power: clock: trunk, taps and legs                                8    0.283   5.0%
    power: other combinational logic                              37548    0.265   4.7%
    power: clock: clock gates                                        56    0.117   2.1%
    power: clock: delay buffers, routed ECO                          70    0.034   0.6%
    power: clock: dummy loads of the tree builder                    46    0.013   0.2%
    power: hold delay cells                                         549    0.013   0.2%
    power: leakage, inside the groups above                                0.004   0.1%
    power: macro u_lookup.u_fwd_table.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist 0.055 mW
    power: macro u_lookup.u_rev_table.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist 0.001 mW
    power: macro u_trace.u_bank0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist 0.156 mW
    power: macro u_trace.u_bank1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist 0.148 mW
    power: clock clk_router toggles 2.353e+08 per s, 1.176e+08 cycles per s
    power: registers behind a clock gate 1378 of 1503 (91.7%)
    power: clock gates 56, enabled share of edges min 0.000, median 0.001, max 0.238
    power: clock gates by enabled share 0.0-0.1: 38, 0.1-0.2: 10, 0.2-0.3: 8
    power: SRAM u_lookup.u_fwd_table.u_macro port A enabled in 0.1087 of the time, write enable high in 0.0077, clock 2.353e+08 toggles per s, 0.055 mW for the macro
    power: SRAM u_lookup.u_rev_table.u_macro port A enabled in 0.0061 of the time, write enable high in 0.0022, clock 2.353e+08 toggles per s, 0.001 mW for the macro
    power: SRAM u_trace.u_bank0.u_macro port A enabled in 0.1211 of the time, write enable high in 0.0000, clock 2.353e+08 toggles per s, 0.156 mW for the macro
    power: SRAM u_trace.u_bank0.u_macro port B enabled in 0.1388 of the time, write enable high in 0.1388, clock 2.353e+08 toggles per s, 0.156 mW for the macro
    power: SRAM u_trace.u_bank1.u_macro port A enabled in 0.1169 of the time, write enable high in 0.0000, clock 2.353e+08 toggles per s, 0.148 mW for the macro
    power: SRAM u_trace.u_bank1.u_macro port B enabled in 0.1346 of the time, write enable high in 0.1346, clock 2.353e+08 toggles per s, 0.148 mW for the macro
    power: done

Top (``scripts/power_breakdown.py build/signoff/psr_top``)::

    power: psr_top 40.980 mW at the power corner on the workload run (sign-off figure power_mw)
    power: group                                                  cells       mW  share
    power: partitions, each at its own run's power                    4   22.728  55.5%
    power: clock: tree buffers                                     1460    7.904  19.3%
    power: registers (clock pin and data together)                 5028    6.353  15.5%
    power: clock: delay buffers, routed ECO                         218    1.700   4.1%
    power: clock: delay buffers, tree stage                         344    1.039   2.5%
    power: clock: dummy loads of the tree builder                   365    0.397   1.0%
    power: clock: trunk, taps and legs                               10    0.290   0.7%
    power: clock: clock gates                                       149    0.272   0.7%
    power: other combinational logic                              71037    0.253   0.6%
    power: hold delay cells                                        2482    0.031   0.1%
    power: SRAMs                                                      2    0.012   0.0%
    power: leakage, inside the groups above                                0.009   0.0%
    power: macro u_chiplink.u_inbound_map.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist 0.003 mW
    power: macro u_chiplink.u_outbound_map.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist 0.008 mW
    power: macro u_part0 psr_part 5.682 mW
    power: macro u_part1 psr_part 5.682 mW
    power: macro u_part2 psr_part 5.682 mW
    power: macro u_part3 psr_part 5.682 mW
    power: clock clk_router toggles 2.353e+08 per s, 1.176e+08 cycles per s
    power: clock clk_fabric toggles 1.5e+08 per s, 7.499e+07 cycles per s
    power: registers behind a clock gate 3791 of 5028 (75.4%)
    power: clock gates 149, enabled share of edges min 0.001, median 0.001, max 0.056
    power: clock gates by enabled share 0.0-0.1: 149
    power: SRAM u_chiplink.u_inbound_map.u_macro port A enabled in 0.0106 of the time, write enable high in 0.0022, clock 2.353e+08 toggles per s, 0.003 mW for the macro
    power: SRAM u_chiplink.u_outbound_map.u_macro port A enabled in 0.0327 of the time, write enable high in 0.0059, clock 2.353e+08 toggles per s, 0.008 mW for the macro
    power: done

Clock buffers by cell, counted from the same ``instances.tsv`` and
``clocks.log``::

    psr_part clock buffers by cell: sg13g2_buf_16 483 (3.309 mW), sg13g2_buf_2 44 (0.087 mW), sg13g2_buf_4 359 (0.088 mW), sg13g2_buf_8 14 (0.110 mW)
    psr_top clock buffers by cell: sg13g2_buf_16 1504 (8.917 mW), sg13g2_buf_2 11 (0.033 mW), sg13g2_buf_4 520 (1.982 mW), sg13g2_buf_8 24 (0.356 mW)

Reading
-------

- The clock network is the largest part at both levels: 3.71 of 5.68 mW in
  the partition (65%) and 11.60 mW of the top's own 18.25 mW. Across the
  router, the tree buffers alone are 7.90 + 4 x 2.77 = 18.96 mW, 46% of
  40.98 mW. Nearly all of it is in ``sg13g2_buf_16``: the tree builder picks
  the largest cell of the flow's buffer list for almost every tree buffer
  (483 of 900 clock buffers in the partition, 1,504 of 2,059 at the top,
  the delay buffers in ``sg13g2_buf_4`` apart). This is the first place to
  look for the 4.1 mW that the power goal asks.
- Registers: 1.33 mW in the partition and 6.35 mW at the top. 91.7% of the
  partition's registers and 75.4% of the top's are behind a clock gate, and
  the gates pass at most 24% (partition) and 6% (top) of the clock's edges,
  so the registers' power lies mostly in the 125 partition and 1,237 top
  registers that run free, and in the clock pins of the gated ones on the
  few enabled edges.
- Delay buffers that balance the tree: 0.53 mW in the partition (tree stage
  0.50, ECO 0.03) and 2.74 mW at the top (tree stage 1.04, ECO 1.70), with
  0.40 mW more in the tree builder's dummy loads at the top.
- The SRAMs draw little on this workload: 0.36 mW in the partition and
  0.01 mW at the top, with ports enabled in 1% to 14% of the time. Hold
  delay cells draw 0.013 mW in the partition and 0.031 mW at the top, and
  the rest of the logic 0.27 and 0.25 mW. Leakage is 0.004 and 0.009 mW.
- So SRAM accesses, hold delay cells and logic sizing together cannot give
  the 10%; the clock tree's cell sizes, its delay buffers and the
  free-running registers can.

Tree-stage trial ``part_power_trial_1``
---------------------------------------

One partition tree stage from the placed database of ``release_1_2``, in a
separate work tree and build folder, with two settings changed in the
partition's flow settings: the clock buffer list without ``sg13g2_buf_16``
(``sg13g2_buf_2``, ``_4`` and ``_8``), and a leaf cluster size of 16 in place of
8. The tree builder's buffer counts came out the same as in the release run
(the same ``CTS-0018`` lines), so the cluster size had no effect and the
difference comes from the buffer list. The clock network's power was
estimated on the tree stage's database at ``typ_1p20V_25C`` with placement
parasitics and OpenROAD's default activity, which lets every gated clock
toggle, so only the ratio of the two figures means anything::

    release_1_2 5_cts:        probe: clock network 910 cells (479 sg13g2_buf_16), 7.669 mW
    part_power_trial_1 5_cts: probe: clock network 958 cells (9 sg13g2_buf_16), 5.482 mW
    release_1_2:        cts: clk_router round 3, mean 1.650 ns, late end 1.791 ns, 0 of 334 leaves delayed
    part_power_trial_1: cts: clk_router round 4, mean 1.669 ns, late end 1.854 ns, 0 of 334 leaves delayed
    release_1_2:        cts: WNS 0.735 ns, TNS 0.000 ns, hold 0.014 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
    part_power_trial_1: cts: WNS 0.803 ns, TNS 0.000 ns, hold -0.001 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol

The estimate falls by 29% with the late end 0.06 ns later. The trial was then
routed with the release flow's route stage::

    release_1_2:        route: WNS 0.024 ns, TNS 0.000 ns, hold -0.276 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
    part_power_trial_1: route: WNS -0.115 ns, TNS -0.210 ns, hold -0.380 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol

so the smaller tree buffers cost setup and hold at the route stage. The routed
ECO and final stage then ran too (same probe, placement parasitics, default
activity, on each final database)::

    release_1_2 6_final:        probe: clock network 981 cells (483 sg13g2_buf_16), 7.891 mW
    part_power_trial_1 6_final: probe: clock network 1654 cells (9 sg13g2_buf_16), 6.896 mW
    release_1_2:        final: 98% of the registers clocked by 1.709 ns, WNS 0.087 ns, hold 0.222 ns
    part_power_trial_1: final: 98% of the registers clocked by 1.998 ns, WNS 0.005 ns, hold 0.282 ns

The ECO added about 670 clock cells to the trial, and the estimate's saving
fell from 29% at the tree stage to 13%. The registers came 0.29 ns later,
which would move the top's late end, and the setup slack fell to 5 ps, under
the power goal's floor of 0.05 ns. The buffer list alone is therefore not the
change to make. The next attempt should size the tree's upper levels and
leaves apart, and hold the latency that the top expects. No sign-off, skew or
power figure of the trial exists.
