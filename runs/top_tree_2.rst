top_tree_2
==========

Run ``top_tree_1`` with the top's slew margin of 35% taken from the
placement repair to every design repair of the top: the tree stage's, the
route stage's two and the routed ECO's (``repair_slew_margin``). The branches
were still delayed by copies of their drivers, as in ``top_tree_1``, so the
run was taken only to the final database, for its slews, and not to
sign-off.

What was run
------------

The top's stages from ``3_pdn`` to ``6_final`` in a build folder of its own,
on the partition of ``release_1_3``, and ``scripts/slew_report.tcl`` on the
routed and the final databases with the flow's own extraction
(``6_route_max.spef`` and ``6_final_slow_1p08V_125C_eol.spef``). In
``release_1_3`` the flow's extraction of the final database gave the same
worst pin as sign-off's, 0.998 ns.

Result
------

Worst data pins at ``slow_1p08V_125C_eol`` on the routed wires, before the
ECO::

    top_tree_1  slew: place11482/A                                                 0.975 ns  driver sg13g2_sdfrbpq_1
    top_tree_2  slew: place11482/A                                                 0.951 ns  driver sg13g2_sdfrbpq_1
                slew: u_chiplink.link_errors[4]$_DFFE_PN0P_/SCD                    0.951 ns  driver sg13g2_sdfrbpq_1
                slew: sram_pin_driver_10613046/A                                   0.951 ns  driver sg13g2_sdfrbpq_1

No pin was over 1 ns before the ECO. The ECO's first round then rerouted
2,138 nets, after which nine pins were over 1 ns on two nets that its own
repair had made (``fanout16145`` and ``wire17036``), and its second round
took their drivers a size up by the rule for pins over 0.95 ns::

    eco: round 1, 0 router markers: slew 9, load 0, fanout 0, setup 0, hold 0, sram 1, clock 0, skew 0; WNS 0.192 ns, hold 0.099 ns
    eco: fanout16145 from sg13g2_buf_2 to sg13g2_buf_4 for u_xbar.g_source[1].g_target[1].g_queue.u_queue.g_slot[1].value[13]$_DFF_P_/D at 0.280 ns
    eco: wire17036 from sg13g2_buf_1 to sg13g2_buf_2 for place11854/A at 0.066 ns
    eco: kept round 2 with 0 router markers, slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0, skew 0

Ten worst data pins of the final database::

    slew: crossing_buffer_5915606/A                                    0.663 ns  driver sg13g2_sdfrbpq_1
    slew: _16175_/B                                                    0.662 ns  driver sg13g2_sdfrbpq_1
    slew: _18269_/A1                                                   0.662 ns  driver sg13g2_sdfrbpq_1
    slew: _16163_/A                                                    0.662 ns  driver sg13g2_sdfrbpq_1
    slew: u_chiplink.in_rdata[3]$_DFFE_PN0P_/Q                         0.662 ns  driver sg13g2_sdfrbpq_1
    slew: crossing_buffer_1615563/A                                    0.649 ns  driver sg13g2_dlygate4sd3_1
    slew: antenna_block_302/A                                          0.649 ns  driver sg13g2_buf_1
    slew: u_part0/scan_in[3]                                           0.649 ns  driver sg13g2_buf_1
    slew: crossing_buffer_6615613/A                                    0.648 ns  driver sg13g2_sdfrbpq_1
    slew: place12220/X                                                 0.648 ns  driver sg13g2_buf_1

The flow's final report gave WNS +0.244 ns and hold +0.315 ns at
``slow_1p08V_125C_eol``. The routed database's own worst pin, 0.951 ns,
still sits just over the 0.95 ns aim before the ECO, on register outputs
that drive long nets in the chip-link strip; the ECO's repair at the 35%
margin takes them down, and its pin rule acted only on its own two nets.
