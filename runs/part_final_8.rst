Partition signed off
====================

Run ``part_final_8`` is the first partition run to give ``SIGNOFF PASS``. It
differs from ``part_final_7`` in the tree stage and the routed ECO:

- The tree stage splits a leaf whose registers lie on two sides of an SRAM
  as before, but the group across the SRAM from the leaf's driver gets its
  buffer in the open column beside the SRAM, where the route stage would put
  its crossing buffer. The leaf net then no longer crosses, the route stage
  adds no buffer, and every group sits behind one buffer. In
  ``part_final_7`` the far group's buffer stood at the group's centre behind
  the route stage's crossing buffer.
- The routed ECO treats each clock driver once a round. In the first try of
  this run, its first round strengthened a column buffer for one register
  and then split it for a second register on the same leaf, which put a
  second buffer in front of ``u_lookup.fwd_read`` again; that try was
  stopped and the ECO rerun with the fix.
- The ECO judges each round on the detailed router's markers first and on
  the other misses after. The partition's rounds had no marker.

The flow's lines (``build/psr_part/logs``):

.. code-block:: text

   cts: 19 side buffers, 8 of them in a crossing column
   cts: clk_router round 3, mean 1.536 ns, late end 1.693 ns, 0 of 334 leaves delayed
   route: 191 nets split beside the SRAMs
   route: global route WNS -0.373 ns, TNS -0.381 ns, hold -0.150 ns
   eco: routed, 0 router markers: slew 70, load 0, fanout 5, setup 5, hold 13, sram 0, clock 10; WNS -1.134 ns, hold -0.091 ns
   eco: round 1, 0 router markers: slew 27, load 1, fanout 1, setup 0, hold 0, sram 0, clock 0; WNS 0.083 ns, hold 0.094 ns
   eco: round 2, 0 router markers: slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0; WNS 0.095 ns, hold 0.100 ns
   final: mean register clock arrival 1.620 ns

The decay stage at ``slow_1p08V_125C_eol`` (``scripts/stage_paths.tcl``):
+1.210 ns placed with ideal clocks, +1.064 ns after the tree with propagated
clocks, -1.134 ns routed on extracted wires, +0.095 ns after the routed ECO.
No branch is clocked late. The loss from the tree to routing is the stage's
split across bank 0, which the routed ECO repairs.

The first whole sign-off run gave ``SIGNOFF FAIL`` with every check passed
and one failure: the pending row of the port register skew had nothing
under it. With that row removed, the second whole run
(``signoff run signoff/psr_part.toml -j 6 --record``, commit 112d2e0, same
database) gave:

.. code-block:: text

   PASS  clocks       ... port_skew/func/slow_1p08V_125C_eol/clk_router 0.42773 ns (at most 0.5),
                          u_trace.decayed_carry[9]$_SDFF_PP0_/CLK at 2.048, mean 1.62
   PASS  slack        setup/func/slow_1p08V_125C_eol 0.095082 ns,
                      u_trace.g_read[0].even_age_q[0]$_SDFF_PN0_/Q to u_trace.decayed_sum[3]$_DFF_P_/D
   PASS  routing      rules 0 violations
   SIGNOFF PASS psr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part_final_7``
     - ``part_final_8``
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.073
     - +0.095
   * - Hold, worst corner (ns)
     - +0.045
     - +0.091
   * - Port register skew (ns, at most 0.5)
     - 0.604
     - 0.428
   * - Clock pin slew at typical (ps, at most 150)
     - 129.7
     - 126.3
   * - Power (mW)
     - 5.93
     - 5.88
   * - Static IR drop (%)
     - 0.136
     - 0.091
   * - Lines and branches covered (%)
     - 100 / 99.5
     - 100 / 99.5
   * - Mutants caught
     - 29 of 30
     - 29 of 30
   * - Die area (um2, goal at most 960,000)
     - 947,427
     - 947,427

The surviving mutant (sign-off's mutant 9) inverts the clock at the pin CLK
of ``u_cfg.u_rev_gate.u_cell`` (``rtl/psr_clock_gate.sv`` line 9); the
design's own bench does not catch it.

The flow changes after commit 112d2e0 (top settings, the route stage's
buffers at block outputs and its second slew repair) are off for the
partition. To show that, the partition was rebuilt with ``make
abstract-part`` from a fresh checkout of commit 0114f6e in an empty build
folder. Its
synthesized netlist, placed, clock-tree, routed and final databases, final
netlist, DEF, LEF and Liberty views have the same SHA-256 as the signed-off
ones; the GDS files differ only in bytes that ``strmcmp`` does not count
(it reports no difference), which are the stream's dates.
