Top signed off
==============

Run ``top_final_8`` is the first top run to give ``SIGNOFF PASS``. It ran on
the partition of ``part_final_8`` (its report says PASS) and differs from
``top_final_6`` in three places:

- The trunk has four taps, so that the centre buffer drives the four taps
  and the four half-leg buffers, eight inputs (IHP's fanout limit). With six
  taps it drove ten.
- The level's global-route adjustments are Metal2 0.5 and Metal4 0.1, from
  0.65 and 0.15, for more upright tracks in the channels beside the maps.
  The overflow fell from 156 to 0 and the total wire length from 2.97 to
  2.84 million um at global route, and no net went round a partition.
- The route stage repairs slews again after its hold repair (a hold buffer
  in front of a long wire drove 0.83 pF in ``top_final_6``), and buffers a
  partition output at its pin when it has more than four gates. No output
  had more than four gates here, so that step added no buffer.

The flow's lines (``build/psr_top/logs``):

.. code-block:: text

   cts: clock_tap_net_3 at 1846 um feeds 0 branches and sinks
   cts: 6 tree buffers across an SRAM moved to a tap
   cts: clk_router round 5, mean 2.564 ns, late end 2.798 ns, 6 of 1125 leaves delayed
   tree: clock_trunk_branch 1580.04 um on TopMetal1 at x 974.94 um to 8 inputs
   route: 221 nets split beside the SRAMs
   route: global route WNS -0.473 ns, TNS -3.052 ns, hold -0.192 ns   (overflow 0)
   route: WNS -0.602 ns, TNS -3.363 ns, hold -0.652 ns   (0 router markers)
   eco: routed, 0 router markers: slew 7, load 0, fanout 1, setup 7, hold 70, sram 0, clock 0; WNS -0.303 ns, hold -0.176 ns
   eco: round 1, 0 router markers: slew 22, load 0, fanout 1, setup 0, hold 0, sram 0, clock 0; WNS 0.009 ns, hold 0.097 ns
   eco: round 2, 0 router markers: slew 0, load 0, fanout 0, setup 0, hold 0, sram 0, clock 0; WNS 0.056 ns, hold 0.099 ns
   final: mean register clock arrival 2.287 ns

The first round's new slews were on nets that its own antenna repair and
hold buffers had loaded (a fanout buffer with three new diodes drove nine
pins); the second round repaired them.

The whole sign-off run (``signoff run signoff/psr_top.toml -j 12 --record``,
commit d93a9af):

.. code-block:: text

   PASS  electrical   31 of 31 items passed   worst slew ANTENNA_86/A 0.948 ns (at most 1)
   PASS  slack        setup/func/slow_1p08V_125C_eol 0.03894 ns, chiplink_out_ready to u_chiplink.chiplink_out_data[29]$_DFFE_PN0P_/D
                      hold/func/fast_1p32V_m40C_eol 0.095544 ns
   PASS  clocks       port_skew/func/slow_1p08V_125C_eol/clk_router 0.49952 ns (at most 0.5),
                      u_chiplink.out_buffer_data[11]$_DFFE_PN0P_/CLK at 1.827, mean 2.326
   PASS  routing      rules 0 violations, shorts 0
   PASS  lvs          compared 80896 instances, 26165 nets and 767 ports; 0 faults at psr_part's edge
   PASS  drc          862 KLayout rules
   PASS  levels       psr_part build/signoff/psr_part/report.json says PASS
   SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_final_5``
     - ``top_final_8``
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.078
     - +0.039
   * - Hold, worst corner (ns)
     - +0.081
     - +0.096
   * - Port register skew (ns, at most 0.5)
     - 0.975
     - 0.4995
   * - Clock pin slew at typical (ps, at most 150)
     - 88.5
     - 80.3
   * - Worst data slew (ns, at most 1)
     - 3.915 (66 pins over)
     - 0.948
   * - Router markers, DRC markers
     - 68, 11
     - 0, 0
   * - Power (mW)
     - 41.14
     - 41.80
   * - Static IR drop (%, at most 1.5)
     - 0.231
     - 0.411 (VSS, 4.94 mV at clkload88)
   * - Die area (um2, goal at most 5,220,000)
     - 5,156,445
     - 5,156,445
   * - Mutants caught
     - 27 of 30
     - 27 of 30

Weak margins that the figures show: the port register skew is 0.5 ps
inside its limit, on the chip-link strip's registers that the tree hangs
on a tap (they come early, 1.827 ns against a mean of 2.326 ns); the setup
slack is 39 ps. The static IR drop rose from 0.231% to 0.411% (VSS), at a
clock load cell in the north-east corner of the spine; it was not analysed.
The three surviving mutants are sign-off's 5, 23 and 29 (a BIST port
register never reset, a lookup type compare stuck at 1, a configuration
write stuck at 0 in the marker clear).

Grid current on this run's sign-off data (``grid-current``): every segment
and via array within the kit's DC limits, the worst a top VSS Metal1
segment at 39.7% of its limit (0.397 mA/um) at (1517.06, 2105.46) um, on
the north edge where the IR drop is worst too. The half-legs of a row are
not balanced against each other beyond their own buffers: the east
half-legs run 510 and 657 um against 13 um for the west ones, and this run
did not measure the difference at the partitions' clock pins (a trial route
of the drawn legs read the east half-legs 19 to 26 ps later).

The trunk report passes on this database: every trunk, branch and leg
segment on TopMetal1 at double width (3.28 um), with 25.3 um of pin access
on the branch and 6.3 um on each half-leg.
