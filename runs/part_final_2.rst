Partition with its SRAMs on the taps and a routed ECO
=====================================================

Run ``part_final_2`` rebuilt the partition from the synthesis of the new
trace unit, which registers each bank's read data at its own pins and
selects the bank in the decay stage. It answered the misses of
``part_final_1`` as follows.

The SRAM clocks were the cause of the setup miss. The tree builder had
balanced each SRAM clock pin against the registers with a chain of
``delaybuf`` cells, so that bank 1 was clocked at 1.79 ns and the register
taking its read data at 1.17 ns. The tree stage now takes the SRAM clock
pins off the clock net before the tree is built, and afterwards drives the
pins of each SRAM from its nearest trunk tap through one ``sg13g2_buf_8``
15 um in front of the pins. The SRAMs are now clocked at 0.28 to 0.50 ns,
ahead of every register (0.66 to 1.91 ns at placement).

Repair on global-route parasitics had stopped in its incremental route
(GRT-0232). The route stage now repairs on placement parasitics after the
nets are split beside the SRAMs, and a new ECO stage repairs slew,
capacitance, setup and hold at both aged corners on the routed, extracted
wires, then routes the change incrementally. Extraction runs in a session
of its own, because it rewrote the routed wires and the detailed router
then stopped on them:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(922.56, 39.48) end=(922.08, 39.9), layer Metal3 on net xbar_out_valid

The setup repair removed the split buffers and joined two nets across trace
bank 0 again, which left 38 cells of overflow over the bank. It now keeps
every buffer, and the split also covers clock nets, since one leaf net of
the bank 0 read gate crossed the bank. The trunk buffers' supplies are
connected before they are marked dont_touch, since global_connect skips
such cells, and a tree buffer with 16 loads is split among two buffers.

The remaining setup miss is in the decay stage. The bank select register
hangs on the deep tree of the free registers (1.72 ns), while the decay
registers hang on their own gate (1.32 ns), and part of the select logic
was placed above bank 0, so the path crosses the bank twice:

.. code-block:: text

   1.717 ^ u_trace.read_bank_q$_DFFE_PN0P_/CLK
   2.487 v crossing_buffer_437455/X (sg13g2_buf_16)
   4.521 v _09368_/Y (sg13g2_nand2_2)
   4.904 v crossing_buffer_77419/X (sg13g2_buf_8)
   9.485 v u_trace.decayed[20]$_DFF_P_/D
          -0.269   slack (VIOLATED)

The decay stage's outputs have at least 2.36 ns of setup slack, so the ECO
clocks its gate three buffers late. The flow then read -0.046 ns, and
sign-off read -0.556 ns, because the flow had timed nominal capacitance
against sign-off's 1.12 times. The detailed route of the ECO had also
ripped up the partition trunk beside a new cell and left it open:

.. code-block:: text

   fail opens: 1 of 12519 signal nets open: clock_trunk (clock_trunk_root/X on Metal1 at 898.980 746.555 um does not reach clock_tap_0/A)
   fail opens: 1 opens: clock_trunk is in 2 pieces, the smallest with clock_trunk_root/X (904.08, 746.55), clock_tap_4/A (695.76, 746.55) and 1 more

The run passed placement, antenna, design, equivalence, rtl, corners,
exceptions, constrained, clocks, sdc, drc, macros, and, with the bench now
building, bench, coverage, gatesim, power and drop (their pending rows were
removed). The next run reroutes the trunk nets in every ECO, times the slow
corner at 1.12 and the fast corner at 0.88 times the nominal capacitance,
as sign-off does, strengthens the drivers of SRAM pins over their slew
limit after the routed repair, and clocks the decay stage five buffers
late.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part_final_1``
     - ``part_final_2``
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - -1.222
     - -0.556
   * - Hold, worst corner (ns)
     - -0.145
     - 0.023
   * - Slew over the limit (pins)
     - 119
     - 13 (SRAM inputs)
   * - Capacitance over the limit (pins)
     - 1
     - 3 (forward table ``A_DOUT``)
   * - Clock pin slew at typical (ps)
     - 155.5
     - within 150
   * - Supply pins on no net
     - 14
     - 0
