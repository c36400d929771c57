Partition clock tree balanced on the routed wires
=================================================

Run ``part_final_11`` changes the partition's tree stage and routed ECO so
that its registers and SRAM clock pins fit the skew limit across both
levels (0.7 ns), which the project's clock-tree check measures. Runs
``part_final_10`` and ``part_trial_1`` to ``part_trial_4`` found the causes.
The register clock arrivals below are late arrivals at
``slow_1p08V_125C_eol`` from a probe session on each database, with
placement estimates after the tree stage and extracted wires after routing;
the flow's own lines give the mean of the early and late arrival instead.

Runs that found the causes
--------------------------

``part_final_10`` is the flow of ``part_final_8`` rebuilt on this machine
(commit 6867a9a); its ECO ended as ``part_final_8``'s did (setup +0.095 ns,
hold +0.100 ns, mean register clock arrival 1.620 ns). It was not signed
off again.

.. list-table::
   :header-rows: 1

   * - ``part_final_10``
     - Registers (ns)
     - SRAM clock pins from (ns)
   * - Tree stage, placement estimate
     - 1.510 to 2.054
     - 1.350
   * - Routed, extracted
     - 1.416 to 2.282
     - 1.245
   * - Final, extracted
     - 1.418 to 2.216
     - 1.248

The spread grew by 0.33 ns from the tree stage to the routed wires. Two
causes stood out:

- The route stage split four clock nets that crossed the upper trace bank
  (its crossing buffer in the open column east of the banks), among them the
  net of trunk tap 2, which fed every branch below that bank. The tree
  stage's balance never saw those buffers or their detours, and the
  registers behind them came up to 0.48 ns later than the tree stage had
  them (the factor registers of decay group 9: 1.648 ns estimated, 2.125 ns
  routed).
- A leaf split across a bank got a buffer for each side behind its driver,
  so the whole leaf sat one buffer deeper, and the far side also took the
  detour through the column. The decay stage's registers beyond bank 0 came
  0.13 to 0.23 ns after the arrival that 98% of the registers reach already
  in the tree stage, and up to 0.13 ns after it routed.

Trial runs, each on ``part_final_10``'s placed database in a separate build
folder:

- ``part_trial_1`` (tree stage only): the side buffers fed from above the
  leaf driver, and the clock nets that cross an SRAM split in the tree
  stage ahead of the balance. The balance then had to delay the whole
  partition to the branches behind tap 2's crossing: the late end rose from
  1.69 to 2.02 ns and 725 delay buffers went in over five rounds. Not kept
  as it stood.
- ``part_trial_2`` (tree stage and routing): the rows below the upper trace
  bank get a tap of their own on the trunk line above the east column
  (``clock_tap_net_6``), and each SRAM's clock buffer takes its tap from
  where the buffer stands. Registers 1.473 to 1.972 ns estimated; routed
  1.360 to 2.044 ns. The route stage still split two clock nets, whose
  buffers the tree builder had left over bank 0 and legalization then put
  on the other side; their registers came up to 0.35 ns later routed.
- ``part_trial_3``: legalization before tree buffers and clock gates across
  an SRAM are hung on a tap, and a far side's column buffer fed from two
  levels above its leaf. Registers 1.514 to 1.888 ns estimated, 1.374 to
  2.026 ns routed. The routed wires put leaves up to 0.18 ns earlier and up
  to 0.40 ns later than the estimate. The late ones hung on the trace
  increment's clock gate, whose output had taken two side buffers and
  reached 0.91 ns of slew (limit 0.5 ns).
- ``part_trial_4``: no side buffer on a net that a clock gate drives, and the
  routed ECO delays the leaves that come more than 0.2 ns before the late
  end and the SRAM clocks that lead their read registers by too much.
  Registers 1.376 to 1.775 ns routed before the ECO; after it, on the final
  extracted wires, 1.533 to 1.779 ns, with the SRAM clock pins from
  1.396 ns. The ECO's rounds took the early leaves from 57 to 2 to 0, and
  ended at setup +0.097 ns and hold +0.100 ns.

The top of ``top_final_10`` (below its ECO, see that record) clocked 98% of
its registers by 2.621 ns, and its legs reached the partitions' clock pins
at 0.61 to 0.64 ns, so ``part_trial_4``'s registers would reach their late
end 0.26 ns before the top's. ``part_final_11`` adds one buffer in front of
the partition's root for that.

This run
--------

Flow commits d146788 and ed1b31e (the second changes only which loads a
delay buffer takes, and the partition has no leaf where that differs). The
flow's lines (``build/psr_part/logs``):

.. code-block:: text

   cts: clock_tap_net_6 at 728 um for the rows beyond the SRAM at y 446 to 583 um
   cts: 1 delay buffers in front of the root
   cts: 10 side buffers, 8 of them in a crossing column, 10 fed from above the driver, 7 of them two levels up
   cts: 3 tree buffers and clock gates across an SRAM moved to a tap
   cts: 0 clock nets split beside the SRAMs
   cts: clk_router round 3, mean 1.650 ns, late end 1.791 ns, 0 of 334 leaves delayed
   route: 187 nets split beside the SRAMs
   route: WNS 0.024 ns, TNS 0.000 ns, hold -0.276 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
   eco: routed, 0 router markers: slew 63, load 0, fanout 3, setup 5, hold 29, sram 0, clock 22, skew 58; WNS -0.620 ns, hold -0.156 ns
   eco: round 1, 57 early leaves delayed, 69 delay buffers
   eco: round 1, 0 router markers: slew 5, load 0, fanout 0, setup 0, hold 0, sram 0, clock 4, skew 1; WNS 0.026 ns, hold 0.062 ns
   eco: round 2, 0 router markers: slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 5, skew 0; WNS 0.088 ns, hold 0.100 ns
   eco: round 3, 0 router markers: slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0, skew 0; WNS 0.086 ns, hold 0.100 ns
   final: mean register clock arrival 1.608 ns
   final: 98% of the registers clocked by 1.709 ns, written to build/psr_part/clock_late_end.tcl

No clock gate stood across an SRAM from the centre of its registers, so the
tree stage moved none. The decay stage at ``slow_1p08V_125C_eol``
(``scripts/stage_paths.tcl``): +1.210 ns placed with ideal clocks, +1.098 ns
after the tree with propagated clocks, -0.620 ns routed on extracted wires
(-1.134 ns in ``part_final_10``), +0.087 ns after the routed ECO.

On the final extracted wires the registers span 1.648 to 1.963 ns and the
SRAM clock pins start at 1.493 ns (bank 1). The latest registers are two of
the decay stage's carry registers that the ECO put behind a new buffer in
its second round for clock pin slew (``clock_pin_net_2_06776``); the rest
end at 1.909 ns.

Sign-off
--------

``signoff run signoff/psr_part.toml -j 6 --out build/signoff/psr_part
--record`` on this database (flow commits d146788 and ed1b31e):

.. code-block:: text

   PASS  clocks       port_skew/func/slow_1p08V_125C_eol/clk_router 0.15407 ns (at most 0.5),
                      u_cfg.access_wdata[21]$_DFF_P_/CLK at 1.763, mean 1.608; 0 of 512 port registers over
   PASS  slack        setup/func/slow_1p08V_125C_eol 0.08651 ns (at least 0),
                      u_trace.g_read[0].even_age_q[3]$_SDFF_PN0_/Q to u_trace.decayed_sum[3]$_DFF_P_/D
   PASS  slack        hold/func/fast_1p32V_m40C_eol 0.099689 ns (at least 0),
                      u_trace.stage3_word[6]$_DFF_P_/Q to u_trace.stage3_word[3]$_DFF_P_/SCD
   PASS  routing      rules 0 violations
   PASS  ir           drop/VSS 0.095 % (at most 1.5), 1.14 mV
   SIGNOFF PASS psr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part_final_8``
     - ``part_final_11``
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.095
     - +0.087
   * - Hold, worst corner (ns)
     - +0.091
     - +0.100
   * - Port register skew (ns, at most 0.5)
     - 0.428
     - 0.154
   * - Clock pin slew at typical (ps, at most 150)
     - 126.3
     - 124.7
   * - Power (mW)
     - 5.88
     - 5.68
   * - Static IR drop (%)
     - 0.091
     - 0.095
   * - Registers on the final extracted wires (ns, probe)
     - 1.418 to 2.216 (rebuilt as ``part_final_10``)
     - 1.648 to 1.963
   * - Earliest SRAM clock pin (ns, probe)
     - 1.248 (``part_final_10``)
     - 1.493
   * - Lines and branches covered (%)
     - 100 / 99.5
     - 100 / 99.5
   * - Mutants caught
     - 29 of 30
     - 29 of 30

A second whole sign-off of the same database on commit 30168ed, after the
top's runs, to a folder of its own (``signoff run signoff/psr_part.toml -j 8
--out build/signoff/psr_part_head``), gave ``SIGNOFF PASS psr_part: 30
passed; not applicable: frozen, rebuilt, levels, faults``, its ``record``
check comparing the 20 recorded figures of this run and passing.
