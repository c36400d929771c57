Top on the partition of part_final_5
====================================

Run ``top_final_3`` took the top from synthesis to GDS on the abstract of
``part_final_5`` (partition latency 1.525 ns), with the flow timed on the
kit's cell libraries. The flow gives every crossing word a 1.4 ns minimum
delay, so that its hold repair covers shift mode. The centre buffer drives
six taps and two legs, the legs route at the kit's width, and the router
clock pin is 0.2 um wide.

.. code-block:: text

   tree: clk_fabric registers at 2.219 ns, aimed at 2.189 ns
   route: global route WNS -0.375 ns, TNS -6.425 ns, hold -0.006 ns
   eco: routed WNS -0.620 ns, TNS -1.620 ns, hold -0.034 ns
   eco: WNS 0.088 ns, TNS 0.000 ns, hold 0.098 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
   final: 0 router markers, 0 antenna violations

(The tree stage printed the aim as the router registers' arrival in this
run; the line above gives it as it now prints.) The Metal5 short at
u_part3's clock pin is gone. The trunk report reads the branch at
1,799.1 of 1,805.5 um on TopMetal1 at double width and the root trunk at
1,048.1 of 1,219.6 um; the legs run straight across the spine on Metal5.

A sign-off run (``signoff run signoff/psr_top.toml -j 6 --out
build/signoff/psr_top.try1``) was stopped during DRC, after 40 minutes, to
free the cores for the next run, so it has no verdict and DRC was not read.
Every other check had reported. Setup and hold passed at every corner in
both modes, the shift-mode hold at the crossings included, and so did LVS
(apart from an error while the partition's own sign-off was being rerun in
parallel), routing, antennas, grid, IR drop, power, equivalence, gate-level
simulation, coverage and mutants. The misses:

.. code-block:: text

   slew/func/typ_1p20V_25C 196.27 ps (at most 150), u_chiplink.out_buffer_valid[0]/CLK; 1 of 5028 pins over
   slew/func/slow_1p08V_125C_eol 2 pins over; worst u_chiplink.u_outbound_map.u_macro/A_DIN[17] 0.7584 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C_eol 4 pins over; worst u_chiplink.u_inbound_map.u_macro/A_DOUT[7] 84.44 fF (at most 64)

The register at 196 ps hangs on an inner net of the tree, between the leaf
buffers that the net feeds, behind the strongest buffer; the next run
buffers such a pin beside its register in the tree stage. The ECO had
buffered no map pin, because placement estimates read 0.31 ns and 42 fF
where sign-off read 0.758 ns and 84.4 fF; the next run uses lower bars at
the top (0.35 ns and 40 fF).
