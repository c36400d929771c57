Top registers aimed at the partitions' on the routed wires
==========================================================

Run ``top_final_12`` builds the top on the partition of ``part_final_11``
with the tree stage and ECO of commits d146788 and ed1b31e and one buffer
behind every trunk tap. Runs ``top_final_10`` and ``top_final_11`` found the
causes. The register clock arrivals below are late
arrivals at ``slow_1p08V_125C_eol`` from a probe session on each database;
the flow's own lines give the mean of the early and late arrival instead.

Runs that found the causes
--------------------------

``top_final_10`` is the flow of ``top_final_8`` rebuilt on this machine on
the partition of ``part_final_10`` (commit 6867a9a). It was stopped in the
second round of its ECO once the partition flow had changed, and was not
signed off. Its tree stage:

.. code-block:: text

   cts: clk_router round 0, mean 2.388 ns, late end 2.578 ns, 84 of 1125 leaves delayed
   cts: clk_router round 1, mean 2.401 ns, late end 2.696 ns, 706 of 1125 leaves delayed
   cts: clk_router round 2, mean 2.494 ns, late end 2.798 ns, 506 of 1125 leaves delayed
   cts: top registers at 2.565 ns, partition registers at 2.660 ns
   cts: top registers at 2.694 ns, partition registers at 2.660 ns

- The leaf balance raised its own late end by 0.22 ns in two rounds and
  put in 1,296 delay buffers, since a delay buffer took every load of its net, tree
  buffers that pass the clock on included.
- Its last step delayed every top register once more to meet the
  partitions' registers, which it put at the legs' estimated arrival and the
  partition's mean latency. On the routed wires the legs reached the
  partitions' clock pins at 0.611 to 0.638 ns, 0.43 ns before the estimate
  (1.05 ns), so the partitions' registers (mean 0.62 + 1.62 ns) came 0.24 ns
  before the top's (mean 2.47 ns).
- Routed, the top's registers spread from 2.316 ns (2% of them earlier) to
  2.696 ns; the earliest were the chip-link registers whose branch hangs on
  trunk tap 3, at 1.927 ns, and the inbound map's clock pin came at
  1.563 ns.

``top_final_11`` is the flow of commit ed1b31e on the partition of
``part_final_11``: the tree stage no longer delays the top's registers
toward the partitions', and the leaf balance's buffers take only the loads
that end on a leaf. Its tree stage:

.. code-block:: text

   cts: 6 tree buffers and clock gates across an SRAM moved to a tap
   cts: 3 clock nets split beside the SRAMs
   cts: clk_router round 0, mean 2.385 ns, late end 2.648 ns, 262 of 1116 leaves delayed
   cts: clk_router round 1, mean 2.414 ns, late end 2.648 ns, 6 of 1116 leaves delayed
   cts: clk_router round 5, mean 2.419 ns, late end 2.648 ns, 6 of 1116 leaves delayed

The late end held, and 292 delay buffers went in. Routed, the top's
registers spread from 2.077 ns (2% earlier, the chip-link registers on tap 3
from 1.741 ns) to 2.429 ns, with 98% clocked by 2.309 ns. The legs reached
the partitions' clock pins at 0.613 to 0.640 ns, and the partition of
``part_final_11`` clocks 98% of its registers 1.852 ns after its pin, so
the partitions' late end lay at about 2.49 ns, 0.18 ns after the top's. On
the flow's own measure (the mean of early and late arrival), the top's
registers reached 2.138 ns at 98% and 2.019 ns at half, against the
partitions' late end of 2.302 ns (pins at 0.567 to 0.593 ns and 1.709 ns
after them), and the first round of the ECO found 1,067 of the top's 1,116
leaves more than 0.2 ns early and put in 1,522 delay buffers:

.. code-block:: text

   eco: routed, 0 router markers: slew 4, load 0, fanout 3, setup 4, hold 7, sram 0, clock 0, skew 1069; WNS -0.150 ns, hold -0.019 ns
   eco: sram_clock_0 led its earliest read register by 0.598 ns, 3 buffers more
   eco: sram_clock_1 led its earliest read register by 0.732 ns, 3 buffers more
   eco: round 1, 1067 early leaves delayed, 1522 delay buffers

The run was stopped there, and the tree stage now puts one buffer behind
every trunk tap (one gave 0.13 ns in the tree stage of ``top_final_10``);
the ECO aims at the rest.

This run
--------

Flow commits 91f328a and c4b0e0f on the partition of ``part_final_11``, and
the trim stage of commit 93e1d93. The flow's lines
(``build/psr_top/logs``):

.. code-block:: text

   cts: 6 tree buffers and clock gates across an SRAM moved to a tap
   cts: 3 clock nets split beside the SRAMs
   cts: clk_router round 0, mean 2.385 ns, late end 2.648 ns, 262 of 1116 leaves delayed
   cts: clk_router registers at 2.549 ns with 1 buffers behind every tap
   cts: WNS 0.008 ns, TNS 0.000 ns, hold -0.473 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
   route: 223 nets split beside the SRAMs
   route: placement repair WNS 0.064 ns, TNS 0.000 ns, hold 0.031 ns
   route: WNS -0.666 ns, TNS -1.498 ns, hold -0.462 ns at slow_1p08V_125C_eol and fast_1p32V_m40C_eol
   eco: routed, 0 router markers: slew 2, load 0, fanout 3, setup 12, hold 34, sram 0, clock 0, skew 198; WNS -0.373 ns, hold -0.091 ns
   eco: sram_clock_0 led its earliest read register by 0.414 ns, 2 buffers more
   eco: sram_clock_1 led its earliest read register by 0.728 ns, 3 buffers more
   eco: round 1, 197 early leaves delayed, 214 delay buffers
   eco: round 1, 0 router markers: slew 0, load 0, fanout 0, setup 1, hold 0, sram 0, clock 0, skew 3; WNS -0.044 ns, hold 0.051 ns
   eco: round 2, 0 router markers: slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0, skew 0; WNS 0.048 ns, hold 0.089 ns
   trim: 8 delay cells shortened; WNS 0.157 ns, hold 0.089 ns before routing
   trim: 0 router markers, 0 antenna violations after routing
   final: mean register clock arrival 2.187 ns
   final: WNS 0.157 ns, TNS 0.000 ns, hold 0.262 ns at slow_1p08V_125C_eol

The tree stage's hold repair left -0.473 ns on the bridge's crossing words
into ``u_cfg_master`` (a minimum delay of 1.4 ns on each; the repair stopped
with RSZ-0064 after one buffer); the route stage's repair met them
(+0.031 ns).

The first whole sign-off of this database, before the trim stage existed,
failed on one item, with every check run up to the rules deck passing (it
was stopped in the DRC):

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C_eol: -0.025931 ns (at least 0), chiplink_out_ready to
                      u_chiplink.out_buffer_data[61]$_DFFE_PN0P_/D; 1 of 11153 endpoints miss, by 0.02593 ns in all

The ECO, which times both aged corners in one session, had read that path at
+0.048 ns; the final stage, one corner alone, at -0.021 ns. Its data passed
two hold delay cells of 0.75 and 0.68 ns from the flow's hold repairs. The trim stage (``flow/trim.tcl``) shortened them
and six more on the four next paths within 0.1 ns of a miss, each
``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd1_1``, while every hold path
through each kept at least 0.238 ns, and routed the eight cells' nets again.

On the final extracted wires the top's registers span 2.267 to 2.532 ns,
the outbound map's clock pin comes at 2.174 ns, and the legs reach the
partitions' clock pins at 0.612 to 0.639 ns.

Sign-off
--------

``signoff run signoff/psr_top.toml -j 12 --out build/signoff/psr_top
--record`` on the trimmed database and the report of ``part_final_11``:

.. code-block:: text

   PASS  slack        setup/func/slow_1p08V_125C_eol 0.15277 ns (at least 0),
                      chiplink_out_ready to u_chiplink.out_buffer_data[93]$_DFFE_PN0P_/D
   PASS  slack        hold/func/fast_1p32V_m40C_eol 0.091758 ns (at least 0),
                      u_top_bist.map_bist_ren$_DFF_PN0_/Q to u_chiplink.u_outbound_map.u_macro/A_BIST_REN
   PASS  clocks       port_skew/func/slow_1p08V_125C_eol/clk_router 0.15851 ns (at most 0.5),
                      u_chiplink.out_buffer_data[9]$_DFFE_PN0P_/CLK at 2.385, mean 2.227; 0 of 298 port registers over
   PASS  electrical   slew/func/slow_1p08V_125C_eol 0 pins over; worst u_part1/cfg_wdata[7] 0.8674 ns (at most 1)
   PASS  ir           drop/VSS 0.26375 % (at most 1.5), 3.17 mV
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_final_8``
     - ``top_final_12``
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.039
     - +0.153
   * - Hold, worst corner (ns)
     - +0.096
     - +0.092
   * - Port register skew (ns, at most 0.5)
     - 0.4995
     - 0.159
   * - Clock pin slew at typical (ps, at most 150)
     - 80.3
     - 76.8
   * - Worst data slew (ns, at most 1.0)
     - 0.948
     - 0.867
   * - Power (mW)
     - 41.80
     - 40.98
   * - Static IR drop, VSS (%)
     - 0.411
     - 0.264
   * - Lines and branches covered (%)
     - 100 / 99.3
     - 100 / 99.3
   * - Mutants caught
     - 27 of 30
     - 27 of 30

The project's own checks on this data and that of ``part_final_11``
(commit 93e1d93):

.. code-block:: text

   clock: insertion 2.628 ns at u_part1/u_trace.decayed_carry[10]$_SDFF_PP0_/CLK against 5.100 ns: met
   clock: earliest 2.109 ns at u_part2/u_trace.u_bank1.u_macro/A_CLK (SRAM clock pins)
   clock: latest 2.628 ns at u_part1/u_trace.decayed_carry[10]$_SDFF_PP0_/CLK (registers)
   clock: skew 0.519 ns against 0.700 ns: met
   clock: transition 0.306 ns at u_part3/sram_clock_delay_0_05914/A against 0.500 ns: met
   clock: SRAM read capture over 26 SRAM clock pins with read data, worst margin 0.077 ns against 0.000 ns: met
   flat: func/slow_1p08V_125C_eol          0.087       0.000       0.222       0.000
   flat: shift/fast_1p32V_m40C             16.085       0.000       0.083       0.000
   flat: PASS
   grid:     24.8%  psr_top VSS Metal1 0.248 mA/um on 0.44 um against 1 mA/um at (1470.910, 2105.460) to (1473.600, 2105.460)
   grid: all 549333 segments and via arrays within their DC limits
   scan: PASS on psr_part psr_top
   reset_sim: passed
   trunk: 1 nets passed
   trunk: 6 nets passed

The skew across both levels, 1.279 ns in ``top_final_8``, is 0.519 ns
against its limit of 0.7 ns. The registers alone span 0.365 ns (2.263 to
2.628 ns), the top's 0.266 ns and each partition copy's 0.315 ns. The scan
shift, the reset simulation of the netlists and the trunk report ran first
on the database before the trim and again on the trimmed one; the lines
above are the second runs. The reset simulation on the RTL (``reset_sim``
on the RTL, then on the netlists) passed too.
