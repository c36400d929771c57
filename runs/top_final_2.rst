Top on the partition of part_final_4
====================================

Run ``top_final_2`` took the top from synthesis to GDS on the abstract of
``part_final_4`` (partition latency 1.679 ns). The leg buffers now stand in
the spine's rows; in ``top_final_1`` they had gone into the west channel's
rows at x 5.8 um, which made legs of 2,000 um. The fabric clock is delayed
to the router clock's registers after the tree, 16 buffers of 0.124 ns at
the tree's estimates:

.. code-block:: text

   tree: clk_fabric registers at 0.852 ns, clk_router registers at 2.664 ns
   tree: clk_fabric registers at 2.838 ns, clk_router registers at 2.804 ns
   cts: top registers at 2.804 ns, partition registers at 2.823 ns
   route: global route WNS -0.459 ns, TNS -5.296 ns, hold -0.062 ns
   eco: routed WNS -0.605 ns, TNS -3.070 ns, hold -0.086 ns
   eco: WNS 0.051 ns, TNS 0.000 ns, hold 0.097 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol

Global routing ended without overflow. It dropped the double-width rule on
both legs (GRT-0273), and the legs run on Metal5, so the plan's TopMetal1
legs are still not built.

The whole sign-off run (``signoff run signoff/psr_top.toml -j 8 --record
--out build/signoff/psr_top``) gave ``SIGNOFF FAIL`` with 24 checks passed.
LVS, antennas, grid, IR drop (0.290%), power (41.5 mW), equivalence,
gate-level simulation, coverage (100% of lines, 99.3% of branches) and
mutants (90%, control 100%) pass. The clocks check passes apart from its
stale pending row: the register clock pins' worst slew at typical is
100 ps, the top's own skew 0.680 ns and the port registers' 0.516 ns. The
misses:

.. code-block:: text

   setup/func/slow_1p08V_125C_eol -0.096072 ns, chiplink_out_ready to u_chiplink.link_done; 5 endpoints
   hold/shift/slow_1p08V_125C_eol -0.29252 ns, u_cdc_bridge.fabric_rdata[21] to u_ahb_slave.ahb_hrdata[21]; 76 endpoints
   hold/shift/fast_1p32V_m40C_eol -0.1542 ns, u_cdc_bridge.fabric_rdata[18] to u_ahb_slave.ahb_hrdata[18]; 91 endpoints
   fanout/func/slow_1p08V_125C clock_trunk_centre/X 10 (at most 8)
   slew/func/slow_1p08V_125C_eol antenna_block_143/A 1.024 ns (at most 1)
   rules/Short/Metal5 clock_trunk_leg_0 and inst:u_part3 at 1497.460 304.740 um
   rule/M2.b 1 at (953.57, 0.41)
   levels: build/signoff/psr_part/report.json says FAIL

The shift-mode hold misses are crossing words from the router's response
register to the fabric's read register. In shift mode both clock ports carry
``clk_scan``, and the fabric tree, balanced on the tree's estimates, came out
0.5 ns later than the router tree on the routed wires (2.91 ns against
2.41 ns at ``slow_1p08V_125C_eol``). The estimates give every clock wire one
layer's RC and so read the router's TopMetal1 trunk slow. The next run aims
the fabric registers 0.45 ns below the router registers and gives every
crossing word a 1.4 ns minimum delay in the flow, so that the flow's hold
repair covers shift mode. The centre buffer drove eight taps and two legs,
and the next run has six taps. The Metal5 short is the
double-width leg at the edge of u_part3's clock pin, and the next run routes
the legs at the kit's width. The M2.b marker lies between the 0.4 um router
clock pin and the pin that the pin placer put on the next Metal2 track
(``ahb_haddr[27]``, 0.18 um apart); the next run draws the clock pin at
0.2 um.

The function group ran with the layout checks for the first time: bench,
coverage, mutants and the gate-level simulation of the synthesized netlist
pass.
