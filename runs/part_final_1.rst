Partition to GDS and its first sign-off run
===========================================

Run ``part_final_1`` took the partition from placement to GDS with the
trunk grafted onto the stock tree (``part_cts_2``), the crossing nets split
beside the SRAMs (``part_route_5``), and no repair on global-route parasitics.
The detailed router converged in its ninth pass, and the antenna repair after
it failed once on a full row (DPL-0036) until the fill is taken out around
each repair:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   final: 0 router markers, 0 antenna violations
   final: WNS 0.512 ns, TNS 0.000 ns, hold -0.614 ns at slow_1p08V_125C_eol

The trunk report gives six Metal5 segments of ``clock_trunk`` at 0.400 um,
810.2 um in all, and passes. The registers' latencies after extraction span
0.97 to 1.37 ns at ``slow_1p08V_125C_eol``.

The sign-off run (``signoff run signoff/psr_part.toml -j 8``) passed lock,
size, placement, antenna, equivalence, design, parasitics, corners, macros,
constrained, exceptions, sdc, routing, rtl, lvs and drc (kit deck, no marker).
Its verdict was ``SIGNOFF FAIL``, on these:

.. code-block:: text

   fail setup/func/slow_1p08V_125C_eol: -1.2218 ns (at least 0), u_trace.u_bank1.u_macro/A_DOUT[15] to u_trace.even_age[7]$_DFF_P_/D
   fail hold/func/fast_1p32V_m40C_eol: -0.10908 ns (at least 0), bist_mem[1] to u_bist.memory[1]$_DFF_PN0_/D
   fail slew/func/slow_1p08V_125C: 119 pins over; worst crossing_buffer_285235/A 1.499 ns (at most 1)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_bist.bus_clk/X 16 (at most 8)
   fail pins: 14 supply pins are on no net of their kind: clock_trunk_root/VDD, clock_tap_0/VDD ...
   fail slew/func/typ_1p20V_25C: 155.54 ps (at most 150), u_lookup.fwd_read$_DFF_PN0_/CLK

The slew and capacitance misses come from the 182 split nets, which were
never repaired, and the setup and hold misses from skipping the repair on
global-route parasitics, which the incremental route of ``part_route_3``
had stopped. The global route now has no overflow, so the flow repairs
there again, repairs the split nets before routing, connects the supplies
of the trunk buffers and splits the tree buffer that drives 16 loads. The
bench, coverage, mutants, gate simulation, power and drop checks did not
run, since the partition's bench did not build without an entry for the
map SRAM, which the configuration now has. Structure and crossings need
entries that the design owner must justify (constant ``xbar_out_data[1:0]``,
24 unread cluster inputs) and the reset synchronizer's crossing, which is
now listed. The check ``record`` wants a row in the run log, which a run with
``--record`` writes.
