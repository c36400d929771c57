Partition of release 1.0
========================

Run ``part_final_7`` is the partition of the release run: ``make -j2 signoff
CORES=6`` from a clean clone of commit a489a28 with an empty build folder. It
differs from ``part_final_6`` in the tree stage only, which no longer hangs a
buffer among a leaf's registers that all lie across a macro from the leaf's
driver.

.. code-block:: text

   route: global route WNS -0.394 ns, TNS -0.807 ns, hold -0.151 ns
   eco: routed: slew 91, load 0, fanout 2, setup 8, hold 13, sram 0, clock 0; WNS -1.119 ns, hold -0.079 ns
   eco: round 1: slew 10, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0; WNS 0.039 ns, hold 0.081 ns
   eco: round 2: slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0; WNS 0.073 ns, hold 0.057 ns
   final: mean register clock arrival 1.622 ns

The decay stage at ``slow_1p08V_125C_eol`` (``scripts/stage_paths.tcl``):
+1.210 ns placed with ideal clocks, +1.063 ns after the tree with propagated
clocks, -1.119 ns routed on extracted wires, +0.073 ns after the routed ECO. No
branch is clocked late.

The whole sign-off run (``signoff run signoff/psr_part.toml -j 6 --record``)
gave ``SIGNOFF OPEN``, 27 checks passed, with the clock group open:

.. code-block:: text

   OPEN  clocks       12 of 14 items passed
           fail port_skew/func/slow_1p08V_125C_eol/clk_router: 0.60437 ns (at most 0.5),
           u_lookup.fwd_read$_DFF_PN0_/CLK at 2.227, mean 1.622; 6 of 512 port registers over

The six late port registers hang on the far side's buffer of a leaf that the
tree stage split across a macro, and that buffer stands behind the crossing
buffer that the route stage puts beside the bank:

.. code-block:: text

   clkbuf_5_6__f_clk_router_regs/X    10.08
   crossing_buffer_1766317/X          10.34
   clock_side_05611/X                 10.56
   u_lookup.fwd_read$_DFF_PN0_/CLK    10.56

Leaving the far group on the leaf's net, so that only the crossing buffer
stands in front of it, and buffering the near group instead, would take about
0.2 ns off these registers. That rule was not built in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part_final_6``
     - ``part_final_7``
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.136
     - +0.073
   * - Hold, worst corner (ns)
     - +0.076
     - +0.045
   * - Port register skew (ns, at most 0.5)
     - 0.659
     - 0.604
   * - Clock pin slew at typical (ps, at most 150)
     - 91.6
     - 129.7
   * - Data slew, SRAM pin limits, loads
     - met
     - met
   * - Power (mW)
     - 5.92
     - 5.93
   * - Static IR drop (%)
     - 0.146
     - 0.136
   * - Lines and branches covered (%)
     - 100 / 99.5
     - 100 / 99.5
   * - Mutants caught
     - 29 of 30
     - 29 of 30

DRC, LVS, antennas, equivalence, gate-level simulation, the bench, coverage,
mutants, grid, IR drop, power and the die-area goal (947,427 of 960,000 um2)
pass.
