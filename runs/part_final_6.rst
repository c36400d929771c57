Partition with the carry-save decay stage
=========================================

Run ``part_final_6`` rebuilt the partition from synthesis on the changed trace
unit (decay stage in carry-save form, age formed beside the banks, registered
factor write) with the flow of commit f7ebe03: synthesis on the kit's cell
libraries, SRAM input drivers at the halo edge, a 1.3 ns setup margin at
placement, SRAM clocks delayed to 0.15 ns ahead of their read registers, early
leaves delayed to within 0.3 ns of the late end, and the routed ECO in rounds.
No branch is clocked late.

.. code-block:: text

   place: 164 SRAM pin drivers moved to the halo edge, 345 SRAM pin groups buffered there
   cts: clk_router round 3, mean 1.531 ns, late end 1.689 ns, 0 of 334 leaves delayed
   cts: u_trace.u_bank1.u_macro clocked at 1.210 ns after 4 delay buffers, its earliest read register at 1.435 ns
   cts: u_lookup.u_fwd_table.u_macro clocked at 1.465 ns after 8 delay buffers, its earliest read register at 1.622 ns
   route: global route WNS -0.392 ns, TNS -0.724 ns, hold -0.150 ns
   eco: routed: slew 75, load 0, fanout 3, setup 12, hold 11, sram 0, clock 0; WNS -0.973 ns, hold -0.070 ns
   eco: round 1: slew 5, load 0, fanout 1, setup 0, hold 0, sram 0, clock 0; WNS 0.146 ns, hold 0.100 ns
   eco: round 2: slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0; WNS 0.146 ns, hold 0.088 ns

Global routing ended without overflow (Metal2 43%, Metal3 47%, Metal4 19%,
Metal5 25%). The decay stage's slack at ``slow_1p08V_125C_eol``, from
``scripts/stage_paths.tcl``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clocks, wires
     - Decay stage (ns)
     - SRAM read (ns)
   * - placement
     - ideal, estimate
     - +1.210
     - +0.914
   * - clock tree
     - propagated, estimate
     - +1.063
     - +0.935
   * - routed
     - propagated, extracted
     - -0.973
     - +0.944
   * - after the routed ECO
     - propagated, extracted
     - +0.146
     - +0.931

The stage still loses 2.0 ns from the tree to routing. Its multiplier is split
across bank 0, so its nets detour through the open column east of the bank
(``crossing_buffer_*`` on the worst path, 0.6 to 0.8 ns each), and the routed
repair buffers them. The first version of the ECO loop extracted each round in
its own session only from its second version on: a second extraction in one
session read the decay stage 0.85 ns slower than the same database extracted
alone, and made the second round look worse than the first.

The whole sign-off run (``signoff run signoff/psr_part.toml -j 6 --record``)
gave ``SIGNOFF FAIL``, only because the pending row of the electrical group had
nothing left under it, and the clock group open:

.. code-block:: text

   FAIL  electrical   31 of 32 items passed
           fail pending/*: nothing fails under the pending row psr_part:electrical: remove the row
   OPEN  clocks       12 of 14 items passed
           fail port_skew/func/slow_1p08V_125C_eol/clk_router: 0.65942 ns (at most 0.5),
           u_trace.decayed_carry[9]$_SDFF_PP0_/CLK at 2.266, mean 1.607; 7 of 512 port registers over

The 7 late registers hang on a buffer that the tree stage put among them, all
across bank 0 from their leaf's driver; the route stage split that crossing net
beside the bank too. The tree stage now leaves such a leaf whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part_final_5``
     - ``part_final_6``
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.138
     - +0.136
   * - Hold, worst corner (ns)
     - +0.068
     - +0.076
   * - Data slew over 1.0 ns, pins
     - 22
     - 0
   * - SRAM output loads over 64 fF
     - 5
     - 0
   * - Clock pin slew at typical (ps, at most 150)
     - 166.4
     - 91.6
   * - Port register skew (ns, at most 0.5)
     - 0.497
     - 0.659
   * - Late clock buffers in the ECO
     - 13
     - 0
   * - Cells at synthesis
     - 7,664
     - 8,183
   * - Power (mW)
     - 6.15
     - 5.92
   * - Static IR drop (%)
     - 0.122
     - 0.146

Every other check passed, the die-area goal included (947,427 of 960,000 um2).
