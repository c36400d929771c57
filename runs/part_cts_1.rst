Partition clock tree and its skew
=================================

The partition trunk is built by the flow: a ``sg13g2_buf_16`` root beside the
Metal5 clock pin at the inner edge, a horizontal trunk net at the pin's height
across the core (``clock_trunk``, on the double-width rule), and six
``sg13g2_buf_16`` taps fixed on one row under it.

Run ``part_cts_1`` hung each sink on its nearest tap and built leaf trees
with ``clock_tree_synthesis -clk_nets`` on the tap nets and on every clock
gate's output. The tool stopped first on the gate nets' names, which carry
brackets (CTS-0056), and they are now passed as a plain string. The trees
were then built, but the gates' branches were not balanced against the free
registers:

.. code-block:: text

   0.35    2.00 latency
           1.66 skew
   clkbuf_0_u_bist.bus_clk/X                 8     16     -8 (VIOLATED)

Run ``part_cts_2`` builds the stock tree from the port instead, which inserts
its own delay buffers on the free branches, and then grafts the trunk onto it:
the tree is walked down from the port to the first level with at least one
branch for each tap, each branch is hung on its nearest tap, and the upper
levels are removed. Its first try counted only ``clkbuf`` instances and found
no such level. With the tool's ``delaybuf`` instances counted too, six
branches were grafted below 17 upper buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf trees
     - Latency (ns)
     - Skew (ns)
     - WNS, hold after repair (ns)
   * - ``part_cts_1``
     - on tap and gate nets
     - 0.35 to 2.00
     - 1.66
     - 0.067, 0.024
   * - ``part_cts_2``
     - stock tree, trunk grafted
     - 0.64 to 1.87
     - 1.22
     - 0.004, 0.030

The figures are the tool's ``report_clock_skew`` and
``report_clock_latency`` at ``slow_1p08V_125C_eol`` on placement parasitics.
The earliest sinks are registers hung directly on the upper levels, and the
latest are SRAM clock pins. The 0.7 ns skew target is not met.
