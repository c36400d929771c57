Pelister-SR integration notes
=============================

``psr_top`` is a hard block of 2,440.32 x 2,113.02 um (run ``release_1_4``)
that you place as one block in the neuromorphic sensor processor. It holds the
crossbar, the timestep sequencer, the chip-link port with its two map SRAMs, the
AHB-Lite bridge and four copies of the hardened partition ``psr_part``, which is
923.04 x 1,026.42 um with four SRAMs (run ``release_1_4``). The router's
behaviour is given in the Pelister-SR specification, and its ports, word
formats and registers in the Pelister-SR interface.

Every figure in these notes names the run that made it. Release 1.4 comes from
run ``release_1_4``, a clean clone built with an empty build folder. The
repaired design, with the AHB slave's reset handling and the partition's
Metal5 straps, comes from run ``repair_1``, in which both levels were rebuilt
from an empty build folder. The interface timing, the timing across the
levels, the clock skew and the IR drop below name ``repair_1``. Other figures
that name ``release_1_4`` are those of release 1.4, and figures that name
earlier runs are history and say so.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/psr_top/``
and ``build/handoff/psr_part/``. It copies and converts the final databases in
``build/psr_part`` and ``build/psr_top`` and the sign-off results in
``build/signoff/psr_part`` and ``build/signoff/psr_top``, and it needs
``build/grade`` (see Grade set-up). It runs neither the flow nor sign-off. It
stops if a sign-off report does not record the checksums of the database,
stream and synthesized netlist that it copies, so these are the files that
sign-off read. In the table, LEVEL stands for ``psr_top`` or ``psr_part``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File in ``build/handoff/LEVEL/``
     - Made from
   * - Layout
     - ``LEVEL.gds``
     - The final stream. The top's stream holds ``psr_part`` as the
       partition's own stream has it.
   * - Abstract
     - ``LEVEL.lef``
     - For ``psr_part``, the flow's abstract that the top's sign-off read. For
       ``psr_top``, written from the final database.
   * - Timing models, mode ``func``
     - ``lib/LEVEL_CORNER.lib``
     - For ``psr_part``, the flow's models that the top's sign-off read. For
       ``psr_top``, written from the final database with the sign-off
       parasitics. Scan enable and test mode are held at 0.
   * - Timing models, mode ``shift``
     - ``lib/LEVEL_shift_CORNER.lib``
     - Written from the final database with the sign-off parasitics and the
       shift constraints (``clk_scan`` at 40 ns on ``clk_router``, scan enable
       and test mode held at 1). The top's shift models read the partition's.
   * - Netlist
     - ``LEVEL.v``
     - The final database, without supply pins
   * - Netlist with supplies
     - ``LEVEL.pg.v``
     - The final database, with ``VDD`` and ``VSS``
   * - Synthesized netlist
     - ``LEVEL.synth.v``
     - The synthesis output
   * - Parasitics
     - ``spef/LEVEL_CORNER.spef``
     - The sign-off extraction at each corner
   * - Constraints
     - ``sdc/LEVEL_MODE_CORNER.sdc``
     - The effective SDC that sign-off timed, one per mode and corner
   * - Trunk report
     - ``LEVEL.trunk.rpt``
     - The layer and width of the clock trunk segments
   * - Logs
     - ``logs/``
     - Logs of the hand-off's sessions

``build/handoff/MANIFEST.txt`` gives the commit and whether the working tree was
clean, the sign-off run and verdict of each level, the trunk report verdicts,
what the hand-off does not check, and the SHA-256 and size of each file.

The corners are ``slow_1p08V_125C``, ``slow_1p08V_125C_eol``, ``typ_1p20V_25C``,
``fast_1p32V_m40C`` and ``fast_1p32V_m40C_eol``, and the modes are ``func`` and
``shift``. Each effective SDC holds its corner's derates, transition limits,
drivers and loads and the register that its port budgets count from, so it
needs no other file. Use these files in your tools. The source constraints
``flow/psr_top.sdc`` need the grade files and the sign-off command's port
budget procedures.

To time the router flat, link ``psr_top.v`` with ``psr_part.v`` and read
``psr_top_CORNER.spef`` for the top and ``psr_part_CORNER.spef`` into each of
``u_part0`` to ``u_part3``, as the flat-timing check does (see Timing across
the levels). Each model is written in an OpenROAD session that loads one corner
and one mode only, so that no model takes another corner's delays. The effective
SDC files give capacitance in fF (``set_load -pin_load 20.000000`` is 20 fF) and
carry no ``set_units`` line: read them with the command units set to fF, as in
``set_cmd_units -capacitance fF`` in OpenROAD, or a tool that assumes the
Liberty's pF loads every output with 20 pF. Neither LEF carries
antenna data, so your antenna check cannot see the gates behind the router's
pins. The top's sign-off left the partition's inputs unchecked for the same
reason.

Sign-off corners and modes
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Check
     - Corners
     - Modes
   * - Setup, hold, recovery, removal, pulse width
     - All five
     - ``func``, ``shift``
   * - Port register skew
     - All five
     - ``func``, ``shift``
   * - Clock pin slew
     - ``typ_1p20V_25C``
     - ``func``, ``shift``
   * - Slew, capacitance, fanout
     - All five
     - ``func``, ``shift``
   * - Power and static IR drop
     - ``typ_1p20V_25C``, bench test ``workload``
     - ``func``
   * - Clock-domain crossings (structural)
     - None
     - ``func``
   * - Flat timing across the levels (``make flat-timing``)
     - All five
     - ``func``, ``shift``
   * - Clock tree across the levels (``make clock-tree``)
     - ``slow_1p08V_125C_eol``
     - ``func``

The slow corners take maximum RC and the fast corners minimum RC. The kit has
no aged libraries, so the ``_eol`` corners read the kit's cell Liberty with the
aging derate of the grade set-up. At the three fresh corners sign-off reads the
cell Liberty of the ORFS platform, an older revision than the kit's. The SRAMs
are timed with the kit's ``fast_1p32V_m55C`` libraries at the fast corners.

Grade set-up
------------

The long-life grade is a set of files that the flow and the source
constraints read. You build it with ``make grade`` into ``build/grade``, or
into a folder of your choice with ``tclsh scripts/grade_setup.tcl DIR``. The
script needs ``PDK_ROOT`` and ``FLOW_HOME`` and prints each file as it writes
it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - File
     - Contents
     - Source
   * - ``derate.tcl``
     - OCV of 0.95 early and 1.05 late on cell and net delays, with a late
       cell derate of 1.09 at the ``_eol`` corners. It takes the corner from
       ``psr_corner`` or ``SIGNOFF_CORNER`` and stops on a corner it does not
       know.
     - The specification's 5% OCV and 4% aging derate
   * - ``transition.tcl``
     - Maximum transition 1.0 ns on the design and 0.5 ns on clock paths
     - The specification's limits. The script stops if they exceed the
       ``default_max_transition`` of the kit's cell Liberty.
   * - ``clock_trunk_ndr.tcl``
     - Rule ``clock_trunk`` at twice the minimum width and spacing, Metal5
       0.40 um wide at 0.42 um spacing and TopMetal1 3.28 um at 3.28 um
     - The minimum width and spacing in the ORFS platform's technology LEF
       (``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``)
   * - ``lib/``
     - Copies of the kit's cell Liberty at ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` and of the three SRAM
       macros' Liberty at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m55C``, with every ``max_transition`` above 1.0 ns lowered
       to 1.0 ns
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`` and
       ``sg13g2_sram/lib``

The flow and the ``psr_top`` models read the ``lib/`` copies. Sign-off reads
Liberty files as its corners name them (see Sign-off corners and modes), with
the derates and limits coming in through the constraints. The grade only
tightens, so the kit's DRC and LVS decks apply unchanged.

``make check-grade`` rebuilds ``build/grade`` and runs ``tclsh
scripts/check_grade.tcl build/grade``. The check runs each grade file in a safe
Tcl interpreter that records the timing commands instead of applying them, and
it holds each value at least as tight as the kit's:

- late derates are at least 1 and early derates at most 1, at each
  corner that ``derate.tcl`` names
- each transition limit is at most the tightest ``default_max_transition`` of
  the kit files behind the ``lib/`` copies
- each ``lib/`` copy has the lines of its kit file, and only transition limits
  differ, and only downward
- each trunk width is at least the layer's minimum, and each spacing at least
  the layer's minimum and the spacing that the layer's table requires at that
  width, in the stricter of the platform's and the kit's technology LEF

It prints one line per value and ends in ``grade: PASS``, or in ``grade: FAIL``
with the number of failed values. A missing file, a grade file that does not
run or sets nothing, and a copy with no original in the kit fail too. ``make
check-grade-bad`` loosens a grade and passes only if the check fails on all ten
loosened values.

Pins
----

.. generated pins begin

``psr_top``, 2,440.32 x 2,113.02 um, 765 signal pins. Table generated by ``scripts/lef_tables.py`` from the hand-off LEF of run ``repair_1``.

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 16

   * - Edge
     - Ports
     - Layer
     - Pins
   * - West
     - ``clu0_*``, ``clu2_*``
     - Metal3
     - 204
   * - East
     - ``clu1_*``, ``clu3_*``
     - Metal3
     - 204
   * - North
     - ``chiplink_*``
     - Metal2
     - 68
   * - South
     - ``ahb_*``, ``bist_*``, ``clk_*``, ``rst_*``, ``scan_*``, ``test_mode``, ``ts_*``
     - Metal2
     - 289

Clock pins: ``clk_fabric`` at x = 1,264.80 um, y = 0.36 um on Metal2; ``clk_router`` at x = 953.28 um, y = 1.00 um on Metal2.

``psr_part``, 923.04 x 1,026.42 um, 387 signal pins. Table generated by ``scripts/lef_tables.py`` from the hand-off LEF of run ``repair_1``.

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 16

   * - Edge
     - Ports
     - Layer
     - Pins
   * - West
     - ``clu_*``
     - Metal3
     - 102
   * - East
     - ``bist_*``, ``cfg_*``, ``clk_router``, ``part_id``, ``rst_router_n``, ``scan_*``, ``seq_*``, ``test_mode``, ``xbar_*``
     - Metal3, Metal5
     - 285

Clock pins: ``clk_router`` at x = 922.04 um, y = 742.56 um on Metal5.

.. generated pins end

Partitions 0 and 1 are the north pair and 0 and 2 the west column, and each
group of cluster pins stands in front of its partition. ``clk_router`` is on
the south edge at the south end of the spine. The supply pins are the TopMetal2 straps
(see Supply). The LEF obstructs all layers from Metal1 to TopMetal2 over the
whole block, so no chip routing can cross the router.

Inside the top, each partition has its cluster pins on its outer edge and its
other signal pins on its inner edge, all on Metal3, with its clock pin on Metal5
at the inner edge and its supply pins on TopMetal1.

Port budgets
------------

Input and output delays are counted from the clock at the level's mean
register arrival. Each effective SDC names the register nearest that mean at
its corner as the reference (``-reference_pin``), and the top's mean leaves the
partitions out. In run ``release_1_4`` the mean arrival at
``slow_1p08V_125C_eol`` is 2.271 ns after the ``clk_router`` port and 2.254 ns
after the ``clk_fabric`` port at the top, and 1.619 ns after the partition's
``clk_router`` pin (sign-off figures ``clock_arrival_*``; see Clocks). The external delay is the part of
the period that lies outside the router. An input arrives that long after the
reference clock edge, and the outside needs that long before the next edge to
capture an output.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Ports
     - Clock
     - External delay, maximum
   * - ``cluC_*``
     - ``clk_router``
     - 3.4 ns
   * - ``chiplink_*``
     - ``clk_router``
     - 4.25 ns
   * - ``ts_*``, ``bist_*``, ``scan_out[18:0]``
     - ``clk_router``
     - 4.25 ns
   * - ``ahb_*``
     - ``clk_fabric``
     - 6.0 ns
   * - ``scan_out[19]``
     - ``clk_fabric``
     - 4.25 ns
   * - ``rst_router_n``, ``rst_fabric_n``
     - None
     - Path from the port at most 4.25 ns
   * - Every port in mode ``shift``
     - ``clk_scan``
     - 10.0 ns, resets at most 20 ns

The minimum delays are 0 ns. All inputs, the clock ports included, are driven
by an ``sg13g2_buf_4``, and all outputs are loaded with 20 fF. In mode ``func``,
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0, and in mode ``shift``,
``scan_en`` and ``test_mode`` are held at 1.

Inside the top, the partition is signed off with 4.0 ns on its cluster links,
which is the top's 3.4 ns plus 0.6 ns for the top's port buffers and at most
30 um of channel, and 4.25 ns on its other ports, since those face registers
in the spine. In mode ``shift`` the partition ports have 10 ns.

The port registers' skew is 0.086 ns at the top and 0.122 ns in the partition
(run ``repair_1``), against 0.5 ns.

.. generated budgets begin

Worst paths of each interface in mode ``func``, from the sign-off database, parasitics and effective constraints of run ``repair_1``; generated by ``scripts/port_budget.sh`` and ``scripts/budget_table.py``. Setup at ``slow_1p08V_125C_eol``, hold at ``fast_1p32V_m40C_eol``. Times in ns from the launching clock edge at the clock port; an input's arrival includes its external delay, an output's required time subtracts it.

``psr_top``:

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 12 10 34

   * - Interface
     - Ports
     - Check
     - Arrival
     - Required
     - Slack
     - Worst path
   * - clu0 in
     - 35
     - setup
     - 5.968
     - 7.403
     - 1.435
     - ``clu0_in_valid`` to ``u_part0/clu_in_valid``
   * - clu0 out
     - 67
     - setup
     - 3.347
     - 7.279
     - 3.932
     - ``u_part0/clk_router`` to ``clu0_tw_valid``
   * - clu1 in
     - 35
     - setup
     - 5.968
     - 7.432
     - 1.464
     - ``clu1_in_valid`` to ``u_part1/clu_in_valid``
   * - clu1 out
     - 67
     - setup
     - 3.366
     - 7.279
     - 3.913
     - ``u_part1/clk_router`` to ``clu1_tw_valid``
   * - clu2 in
     - 35
     - setup
     - 5.969
     - 7.403
     - 1.434
     - ``clu2_in_valid`` to ``u_part2/clu_in_valid``
   * - clu2 out
     - 67
     - setup
     - 3.349
     - 7.279
     - 3.930
     - ``u_part2/clk_router`` to ``clu2_tw_valid``
   * - clu3 in
     - 35
     - setup
     - 5.969
     - 7.424
     - 1.455
     - ``clu3_in_valid`` to ``u_part3/clu_in_valid``
   * - clu3 out
     - 67
     - setup
     - 3.358
     - 7.279
     - 3.920
     - ``u_part3/clk_router`` to ``clu3_tw_valid``
   * - chiplink in
     - 34
     - setup
     - 9.860
     - 10.028
     - 0.167
     - ``chiplink_out_ready`` to ``u_chiplink.out_buffer_data[42]$_DFFE_PN0P_/D``
   * - chiplink out
     - 34
     - setup
     - 3.655
     - 6.429
     - 2.773
     - ``u_chiplink.out_buffer_valid[0]$_DFFE_PN0P_/CLK`` to ``chiplink_out_valid``
   * - timestep in
     - 1
     - setup
     - 9.274
     - 10.000
     - 0.725
     - ``ts_start_valid`` to ``u_seq.ts_start_ready$_DFF_PN0_/D``
   * - timestep out
     - 21
     - setup
     - 6.138
     - 6.429
     - 0.290
     - ``u_seq.router_ready$_DFF_PN0_/CLK`` to ``ts_ready``
   * - ahb in
     - 72
     - setup
     - 12.125
     - 14.531
     - 2.406
     - ``ahb_haddr[13]`` to ``u_ahb_slave.state[1]$_DFF_PN0_/D``
   * - ahb out
     - 34
     - setup
     - 3.084
     - 9.250
     - 6.166
     - ``u_ahb_slave.ahb_hrdata[22]$_DFF_PN0_/CLK`` to ``ahb_hrdata[22]``
   * - bist in
     - 83
     - setup
     - 9.351
     - 9.913
     - 0.562
     - ``bist_mem[4]`` to ``u_top_bist.map_selected$_DFF_PN0_/D``
   * - bist out
     - 32
     - setup
     - 3.640
     - 6.429
     - 2.789
     - ``u_top_bist.bist_dout[20]$_DFF_PN0_/CLK`` to ``bist_dout[20]``
   * - scan in
     - 22
     - setup
     - -
     - -
     - -
     - no constrained path in mode func
   * - scan out
     - 20
     - setup
     - 3.940
     - 6.429
     - 2.488
     - ``u_xbar.g_source[1].g_target[4].g_queue.u_queue.tail[2]$_DFFE_PN0P_/CLK`` to ``scan_out[17]``
   * - reset in
     - 2
     - setup
     - 2.596
     - 4.039
     - 1.443
     - ``rst_router_n`` to ``u_router_reset_sync.stage1$_DFF_PN0_/RESET_B``
   * - whole level
     - 
     - setup
     - 
     - 
     - 0.167
     - every path of the level, for comparison with sign-off
   * - clu0 in
     - 35
     - hold
     - 0.916
     - 0.473
     - 0.442
     - ``clu0_in_data[1]`` to ``u_part0/clu_in_data[1]``
   * - clu0 out
     - 67
     - hold
     - 1.113
     - 0.924
     - 0.189
     - ``u_part0/clk_router`` to ``clu0_out_data[12]``
   * - clu1 in
     - 35
     - hold
     - 0.916
     - 0.487
     - 0.429
     - ``clu1_in_data[1]`` to ``u_part1/clu_in_data[1]``
   * - clu1 out
     - 67
     - hold
     - 1.123
     - 0.924
     - 0.199
     - ``u_part1/clk_router`` to ``clu1_out_data[4]``
   * - clu2 in
     - 35
     - hold
     - 0.916
     - 0.473
     - 0.443
     - ``clu2_in_data[5]`` to ``u_part2/clu_in_data[5]``
   * - clu2 out
     - 67
     - hold
     - 1.113
     - 0.924
     - 0.189
     - ``u_part2/clk_router`` to ``clu2_out_data[4]``
   * - clu3 in
     - 35
     - hold
     - 0.916
     - 0.483
     - 0.433
     - ``clu3_in_data[7]`` to ``u_part3/clu_in_data[7]``
   * - clu3 out
     - 67
     - hold
     - 1.120
     - 0.924
     - 0.196
     - ``u_part3/clk_router`` to ``clu3_out_data[18]``
   * - chiplink in
     - 34
     - hold
     - 1.146
     - 1.000
     - 0.147
     - ``chiplink_out_ready`` to ``u_chiplink.out_buffer_valid[1]$_DFFE_PN0P_/D``
   * - chiplink out
     - 34
     - hold
     - 1.074
     - 0.924
     - 0.150
     - ``u_chiplink.chiplink_out_data[6]$_DFFE_PN0P_/CLK`` to ``chiplink_out_data[6]``
   * - timestep in
     - 1
     - hold
     - 1.322
     - 1.007
     - 0.315
     - ``ts_start_valid`` to ``u_seq.link_enable$_DFFE_PN0P_/D``
   * - timestep out
     - 21
     - hold
     - 1.117
     - 0.924
     - 0.193
     - ``u_seq.ts_step[8]$_DFFE_PN0P_/CLK`` to ``ts_step[8]``
   * - ahb in
     - 72
     - hold
     - 1.052
     - 0.927
     - 0.125
     - ``ahb_hsize[1]`` to ``u_ahb_slave.ahb_hresp$_DFFE_PN0P_/D``
   * - ahb out
     - 34
     - hold
     - 1.025
     - 0.888
     - 0.137
     - ``u_ahb_slave.ahb_hrdata[15]$_DFF_PN0_/CLK`` to ``ahb_hrdata[15]``
   * - bist in
     - 83
     - hold
     - 1.162
     - 1.025
     - 0.137
     - ``bist_bm[3]`` to ``u_top_bist.part_bist_bm[3]$_DFF_PN0_/D``
   * - bist out
     - 32
     - hold
     - 1.070
     - 0.924
     - 0.146
     - ``u_top_bist.bist_dout[9]$_DFF_PN0_/CLK`` to ``bist_dout[9]``
   * - scan in
     - 22
     - hold
     - -
     - -
     - -
     - no constrained path in mode func
   * - scan out
     - 20
     - hold
     - 1.048
     - 0.924
     - 0.124
     - ``u_part3/clk_router`` to ``scan_out[14]``
   * - reset in
     - 2
     - hold
     - -
     - -
     - -
     - no constrained path in mode func
   * - whole level
     - 
     - hold
     - 
     - 
     - 0.095
     - every path of the level, for comparison with sign-off

``psr_part``:

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 12 10 34

   * - Interface
     - Ports
     - Check
     - Arrival
     - Required
     - Slack
     - Worst path
   * - cluster in
     - 35
     - setup
     - 8.357
     - 8.878
     - 0.521
     - ``clu_tw_ready`` to ``u_clu_tx.g_tw_ring[2].u_entry_gate.u_cell/GATE``
   * - cluster out
     - 67
     - setup
     - 3.496
     - 6.001
     - 2.504
     - ``u_clu_rx.clu_in_ready$_DFF_PN0_/CLK`` to ``clu_in_ready``
   * - crossbar in
     - 34
     - setup
     - 8.231
     - 8.579
     - 0.348
     - ``xbar_out_ready`` to ``u_lookup.g_ring[0].u_entry_gate.u_cell/GATE``
   * - crossbar out
     - 34
     - setup
     - 3.203
     - 5.751
     - 2.547
     - ``u_lookup.xbar_out_data[19]$_DFF_PN0_/CLK`` to ``xbar_out_data[19]``
   * - configuration in
     - 46
     - setup
     - 6.872
     - 8.793
     - 1.922
     - ``cfg_req`` to ``u_cfg.u_request_gate.u_cell/GATE``
   * - configuration out
     - 34
     - setup
     - 3.412
     - 5.751
     - 2.339
     - ``u_cfg.cfg_rdata[15]$_DFF_PN0_/CLK`` to ``cfg_rdata[15]``
   * - sequencer in
     - 6
     - setup
     - 8.600
     - 9.433
     - 0.833
     - ``seq_phase[0]`` to ``u_xbar_rx.step_kind[1]$_DFFE_PN0P_/D``
   * - sequencer out
     - 4
     - setup
     - 4.289
     - 5.751
     - 1.461
     - ``u_trace.sweep_done$_DFFE_PN0P_/CLK`` to ``seq_ready``
   * - bist in
     - 81
     - setup
     - 6.864
     - 8.643
     - 1.780
     - ``bist_mode`` to ``u_bist.u_bus_gate.u_cell/GATE``
   * - bist out
     - 32
     - setup
     - 5.056
     - 5.751
     - 0.695
     - ``u_bist.memory_data[1]$_DFF_PN0_/CLK`` to ``bist_dout[16]``
   * - scan in
     - 6
     - setup
     - -
     - -
     - -
     - no constrained path in mode func
   * - scan out
     - 4
     - setup
     - 4.114
     - 5.751
     - 1.636
     - ``u_trace.decayed_carry[9]$_SDFF_PP0_/CLK`` to ``scan_out[1]``
   * - reset in
     - 1
     - setup
     - 1.907
     - 4.046
     - 2.139
     - ``rst_router_n`` to ``u_reset_sync.stage1$_DFF_PN0_/RESET_B``
   * - identity in
     - 2
     - setup
     - 7.785
     - 9.237
     - 1.452
     - ``part_id[1]`` to ``u_lookup.xbar_out_data[25]$_DFF_PN0_/D``
   * - whole level
     - 
     - setup
     - 
     - 
     - 0.174
     - every path of the level, for comparison with sign-off
   * - cluster in
     - 35
     - hold
     - 1.070
     - 0.837
     - 0.233
     - ``clu_in_valid`` to ``u_clu_rx.head_valid$_DFF_PN0_/D``
   * - cluster out
     - 67
     - hold
     - 0.841
     - 0.711
     - 0.130
     - ``u_clu_tx.clu_out_data[19]$_DFF_PN0_/CLK`` to ``clu_out_data[19]``
   * - crossbar in
     - 34
     - hold
     - 0.948
     - 0.711
     - 0.236
     - ``xbar_in_data[23]`` to ``u_xbar_rx.skid_word[23]$_DFF_P_/D``
   * - crossbar out
     - 34
     - hold
     - 0.865
     - 0.711
     - 0.153
     - ``u_lookup.xbar_out_data[13]$_DFF_PN0_/CLK`` to ``xbar_out_data[13]``
   * - configuration in
     - 46
     - hold
     - 0.971
     - 0.793
     - 0.178
     - ``cfg_req`` to ``u_cfg.request$_DFF_PN0_/D``
   * - configuration out
     - 34
     - hold
     - 0.968
     - 0.711
     - 0.257
     - ``u_cfg.cfg_ack$_DFF_PN0_/CLK`` to ``cfg_ack``
   * - sequencer in
     - 6
     - hold
     - 0.964
     - 0.792
     - 0.172
     - ``seq_step[0]`` to ``u_xbar_rx.seen_step[0]$_DFF_PN0_/D``
   * - sequencer out
     - 4
     - hold
     - 0.954
     - 0.711
     - 0.243
     - ``u_xbar_rx.seen_phase[1]$_DFF_PN0_/CLK`` to ``seq_done_phase[1]``
   * - bist in
     - 81
     - hold
     - 0.964
     - 0.794
     - 0.170
     - ``bist_port`` to ``u_bist.port$_DFF_PN0_/D``
   * - bist out
     - 32
     - hold
     - 1.014
     - 0.711
     - 0.303
     - ``u_lookup.rev_pin_data[20]$_DFF_P_/CLK`` to ``bist_dout[20]``
   * - scan in
     - 6
     - hold
     - -
     - -
     - -
     - no constrained path in mode func
   * - scan out
     - 4
     - hold
     - 0.918
     - 0.711
     - 0.207
     - ``u_xbar_rx.skid_word[20]$_DFF_P_/CLK`` to ``scan_out[0]``
   * - reset in
     - 1
     - hold
     - -
     - -
     - -
     - no constrained path in mode func
   * - identity in
     - 2
     - hold
     - 1.042
     - 0.746
     - 0.296
     - ``part_id[0]`` to ``u_lookup.g_ring[1].entry[24]$_DFF_P_/D``
   * - whole level
     - 
     - hold
     - 
     - 
     - 0.099
     - every path of the level, for comparison with sign-off

.. generated budgets end

Clocks
------

``clk_router`` (8.5 ns) is the root of the router clock. A double-width
TopMetal1 trunk runs from the port to the die centre and splits into branches
north and south, and each branch ends in a leg across the spine to the
partitions' clock pins. In each partition a double-width Metal5 trunk feeds the
leaf tree. Each leg is a west and an east half-leg drawn on double-width
TopMetal1, each from its own buffer beside the trunk, with a via stack onto
the partition's Metal5 clock pin. In run ``release_1_4`` the trunk report
passes: the root trunk is 1,046.4 um and the branch 1,599.7 um on TopMetal1
at double width (3.28 um), the east half-legs 513.5 and 656.9 um and the west
ones 13.0 um each, with 6.3 um of pin access on each half-leg. ``clk_fabric`` (13.333 ns) is asynchronous to ``clk_router``
and clocks the AHB-Lite slave and the fabric half of the bridge.

The router clock shares its root with the clusters. Its insertion delay to any
sink is at most 5.1 ns, so you can balance the clusters to it. The clock-tree
check (``make clock-tree``) measures all sinks of ``clk_router`` across both
levels at ``slow_1p08V_125C_eol`` in mode ``func``, on the sign-off netlists and
parasitics of run ``release_1_4``. The arrivals are in
ns from the ``clk_router`` port.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Clock gates
     - SRAM clock pins
   * - Top
     - 4,928 at 2.375 to 2.552
     - 146 at 1.714 to 1.974
     - 4 at 2.199 to 2.208
   * - ``u_part0``
     - 1,503 at 2.243 to 2.510
     - 56 at 1.240 to 1.844
     - 12 at 2.072 to 2.176
   * - ``u_part1``
     - 1,503 at 2.292 to 2.559
     - 56 at 1.289 to 1.893
     - 12 at 2.121 to 2.225
   * - ``u_part2``
     - 1,503 at 2.243 to 2.510
     - 56 at 1.240 to 1.844
     - 12 at 2.072 to 2.176
   * - ``u_part3``
     - 1,503 at 2.278 to 2.546
     - 56 at 1.275 to 1.880
     - 12 at 2.107 to 2.211

The clock reaches the partitions' clock pins at 0.653 ns (``u_part2``),
0.654 ns (``u_part0``), 0.677 ns (``u_part3``) and 0.686 ns (``u_part1``) after
the ``clk_router`` port at ``slow_1p08V_125C_eol``, and at 0.225 to 0.237 ns at
``fast_1p32V_m40C_eol`` (``scripts/port_budget.sh`` on the top's sign-off data,
run ``release_1_4``). So the top sees each partition's registers 1.59 to 1.87
ns after that partition's clock pin (the table less the pin's arrival), its
SRAM clock pins 1.42 to 1.54 ns after it, and its clock gates 0.59 to 1.21 ns
after it. The partition's Liberty models carry that latency inside their arcs:
the clock-to-output and setup times of each model are counted from the
partition's ``clk_router`` pin.

The largest insertion delay is 2.559 ns, at a decay register of ``u_part1``
(``u_trace.g_decay[7].factor[5]``), against 5.1 ns. The worst transition on
the tree is 0.269 ns, at the input of an SRAM clock delay buffer of
``u_part1``, against 0.5 ns. Each SRAM clock pin whose read data is captured
arrives at least 0.171 ns before the earliest register that captures it; the
read port of trace bank 1 is the closest, in each partition (run
``release_1_4``). Four antenna diodes on the partitions' clock nets are
listed apart; they take no clock.

Each level's tree stage balances its leaves on placement estimates, and its
routed ECO delays every leaf that comes more than 0.2 ns before the level's
late end on the extracted wires, together with each SRAM clock that leads its
earliest read register by more than 0.15 ns and a delay buffer. The
partition's final stage writes the arrival that 98% of its registers reach
after its clock pin (``build/psr_part/clock_late_end.tcl``, 1.738 ns in run
``release_1_4``, the mean of early and late arrival at
``slow_1p08V_125C_eol``). The top's late end is the later of its own and each
partition's, which is the leg's arrival at that partition's clock pin plus
that figure. The partition has one buffer between its clock pin and its
trunk's root. The top's tree stage aims its own registers at the top's late
end already: after one buffer behind every trunk tap, it delays whole
branches with chains of small buffers ahead of their drivers and then single
leaves, timing its clock nets with Metal4's wire model, so that the ECO is
left with a trim (one delay buffer, on the inbound map's clock, in run ``release_1_4``). If you rebuild the partition, the top takes its
new figure. The mean register arrivals at each corner, from the
sign-off of each run, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top, ``clk_router`` (ns)
     - Top, ``clk_fabric`` (ns)
     - Partition, from its pin (ns)
   * - ``slow_1p08V_125C``
     - 2.229
     - 2.210
     - 1.590
   * - ``slow_1p08V_125C_eol``
     - 2.271
     - 2.254
     - 1.619
   * - ``typ_1p20V_25C``
     - 1.412
     - 1.385
     - 1.029
   * - ``fast_1p32V_m40C``
     - 0.957
     - 0.938
     - 0.712
   * - ``fast_1p32V_m40C_eol``
     - 0.974
     - 0.956
     - 0.724

.. list-table::
   :header-rows: 1

   * - Skew
     - Measured
     - Limit
     - Run
   * - Across both levels, registers and SRAM clock pins
     - 0.513 ns (2.048 to 2.561 ns)
     - 0.7 ns
     - ``clock-tree`` on ``repair_1``
   * - Across both levels, registers alone
     - 0.315 ns (2.246 to 2.561 ns)
     - 0.7 ns
     - ``clock-tree`` on ``repair_1``
   * - Top registers, within the top
     - 0.198 ns
     - None
     - ``clock-tree`` on ``repair_1``
   * - Partition registers, within each copy
     - 0.267 ns
     - None
     - ``clock-tree`` on ``repair_1``

The skew across the levels meets its limit with 0.187 ns to spare. The
earliest sink is the inbound map's clock pin at 2.048 ns, which leads its
earliest read register as every SRAM clock does; the latest is a decay
register of ``u_part1`` at 2.561 ns. The top's own registers lie inside the
partitions' range, 2.334 to 2.532 ns. No branch is clocked
late on purpose: the decay stage closes with a balanced clock (Pelister-SR
specification, section Trace pipeline). If you rebuild either level, run the
clock-tree check again; the skew is not a sign-off check of either level
alone.

In mode ``shift`` both clock ports carry ``clk_scan`` (40 ns). The constraints
give both ports one clock edge, so bring the scan clock to ``clk_router`` and
``clk_fabric`` together. How far apart they may arrive is not given. The fabric
tree is delayed after its port to meet the router clock's registers, because
in this mode the bridge's crossing words and the port registers of both clocks
are timed against one another.

Supply
------

The router has one supply pair, ``VDD`` and ``VSS``, at 1.08 to 1.32 V over the
corners. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to
``VDD`` and ``VSS`` inside.

.. generated straps begin

Supply straps of the hand-off LEF of run ``repair_1``, generated by ``scripts/lef_tables.py``. A strap counts where it runs across at least half the block.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 12 8 10 10 24

   * - Level
     - Net
     - Layer
     - Direction
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap centre
   * - ``psr_top``
     - ``VDD``
     - TopMetal2
     - horizontal
     - 28
     - 5
     - 75.6
     - y = 60.48 um
   * - ``psr_top``
     - ``VSS``
     - TopMetal2
     - horizontal
     - 28
     - 5
     - 75.6
     - y = 22.68 um
   * - ``psr_part``
     - ``VDD``
     - TopMetal1
     - vertical
     - 12
     - 2.2
     - 75.6
     - x = 56.20 um
   * - ``psr_part``
     - ``VSS``
     - TopMetal1
     - vertical
     - 12
     - 2.2
     - 75.6
     - x = 18.40 um

.. generated straps end

The partition's TopMetal1 straps are joined to the top's TopMetal2 straps above
them. Below them, Metal5 straps 1.6 um wide, a VDD and a VSS strap every
75.6 um, cross the logic and join TopMetal1. The SRAMs have ``VDD!``,
``VDDARRAY!`` and ``VSS!`` on Metal4, crossed by Metal5 straps 3.0 um wide at
30 um pitch that join TopMetal1 (the power grid settings of the flow). TopMetal2
carries power only.

Join your grid to the top's TopMetal2 straps, which reach the west and east
edges of the block.

The static IR-drop limit is 3% per rail across both levels. Because the drops
of the two levels add, it is split as 1.5% in the partition and 1.5% at the
top. Each level's figure takes ideal supplies at the level's supply pins and the
power of the bench test ``workload`` at ``typ_1p20V_25C``, which is 4.560 mW
per partition and 36.026 mW for the router with its four partitions (sign-off
of run ``repair_1``). Sign-off reports the worse rail of each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Worse rail
     - Limit
     - Run
   * - ``psr_part``
     - 0.087% (1.04 mV)
     - 1.5%
     - Sign-off of ``repair_1``
   * - ``psr_top``
     - 0.159% (1.90 mV)
     - 1.5%
     - Sign-off of ``repair_1``

The two levels together drop at most 0.246%, the sum of the two worse rails.
The drop in your grid up to the top's TopMetal2 straps is in neither figure.
The grid-current check (``make grid-current``) finds the densest segment at
25.8% of its DC limit, on the top's ``VSS`` Metal1 rail at (1,147.4, 2,074.9) um
beside the north branch delay buffers, and the partition's at 15.6% (``VDD``
Metal1), in run ``repair_1``. In ``release_1_4`` the densest was at 40.4%, on
the top row's ``VSS`` rail over the north-east partition at
(1,470.1, 2,105.5) um. In ``repair_1`` no segment there reaches 19.5%, the
tenth densest, and why it fell was not traced.

That rail, in ``release_1_3``, had no supply via for 998 um east of the spine's last strap
at x = 1,441.4 um. The east channel's ``VSS`` strap ended at the rail below,
so the 41 cells east of the segment, five clock leaf buffers among them,
returned their 0.117 mA along the rail to that strap, 28.8 um away. Sign-off's
IR analysis carries the current through the cells' ``VSS`` pin fingers, and
the check judges the 0.26 um finger of the inverter there, where the rail's
0.44 um width would give 26.5%. Release 1.4 adds the east channel strap,
which feeds the rail at its east end, but the load lies 30 to 260 um east of
the spine and 770 um or more from that strap, so most of it still returns to
the spine (40.0% in run ``top_tree_1``, 40.4% in ``release_1_4``). Supply
straps in the north channel over the east partitions would feed it where it
lies; they were not tried.

Power
~~~~~

Sign-off's power of the bench test ``workload`` at ``typ_1p20V_25C``, run
``release_1_4``, in mW. The top's figure counts each partition with its own
run's 4.552 mW, so the partitions are the top's macro power together with the
top's two SRAMs.

.. list-table::
   :header-rows: 1

   * - Group
     - ``psr_part``
     - ``psr_top``
   * - Clock network
     - 2.588
     - 11.180
   * - Registers
     - 1.328
     - 6.398
   * - Combinational logic
     - 0.274
     - 0.291
   * - Macros (SRAMs; at the top also the four partitions)
     - 0.362
     - 18.219
   * - Leakage (inside the groups above)
     - 0.004
     - 0.009
   * - Total
     - 4.552
     - 36.087

Resets
------

``rst_router_n`` and ``rst_fabric_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in the top, and
the partitions synchronize the router reset again. You can drive each from any
clock and release them in either order. Each must stay asserted for at least
53.3 ns, which is four periods of ``clk_fabric``. In ``test_mode`` the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - Router alone
     - Every router-side register, the partitions and the router half of the
       bridge are cleared. ``router_ready`` (``ts_ready``) falls at once, and
       every cluster, chip-link and timestep input is not ready. An access that
       the router half has not answered when the router reset comes ends with
       ERROR, and every later router-side access gets ERROR until
       ``router_ready`` rises.
     - Each partition writes zero to its trace banks in a 256-cycle init
       sweep, and ``router_ready`` then rises if ``bist_mode`` is low. The
       router half serves nothing until it has seen the fabric request low.
       The tables and maps are undefined.
   * - Fabric alone
     - The AHB slave and the fabric half of the bridge are cleared, and
       ``ahb_hreadyout`` is low. A router-side access in progress is completed
       by the router half and its response is discarded, so a write may or may
       not take effect. The router side keeps running.
     - ``ahb_hreadyout`` stays low until the slave leaves its synchronizer.
       An access in progress when the reset came, and any access that the bus
       gave the slave before it left its synchronizer, then ends with ERROR.
       New accesses wait until the router half is idle. Tables, maps and traces
       are kept.
   * - Both
     - Both of the above
     - ``router_ready`` rises after the partitions' init sweeps.

The number of cycles from the release of the router reset to ``router_ready``
is not given, so wait for ``ts_ready`` or ``STATUS`` bit 0 instead of counting.

Software start-up
-----------------

After a router reset, software must wait for ``STATUS`` bit 0, load the forward
and reverse tables of every partition and both chip-link maps, program
``TRACE_INC`` and the decay factors if their reset values do not suit, and
write ``CTRL`` to enable the chip link. The tables and maps are undefined after
a router reset. Traces start at zero. After a fabric reset alone, software
repeats any access that ended with ERROR around the reset.

The slave notes the data phase that the bus gives it from ``ahb_hready``, also
while it is in reset. Drive ``ahb_hready`` from the bus interconnect, which holds
it high while no data phase is open, so that it is high at one ``clk_fabric``
edge or more after power-up before ``rst_fabric_n`` is released. The slave
leaves its reset synchronizer at the second ``clk_fabric`` edge after
``rst_fabric_n`` rises, and an access whose address phase comes at that edge
or earlier ends with ERROR. A master that the same reset releases should start
its first transfer after that edge, as one with its own two-stage reset
synchronizer does.

``test_mode`` is a static strap, low in functional operation.

Clusters
--------

A cluster must accept its spike output and trace write-back output whatever
the state of its own input, and must send its words in the order of the
specification, or its partition cannot close a phase until a router reset.

BIST
----

BIST runs on ``clk_router`` through the SRAMs' BIST pins, and reaches all
18 SRAMs from the south edge (Pelister-SR interface, section BIST, gives the
memory numbers). The memory test controller runs this sequence:

1. Assert ``rst_router_n`` and raise ``bist_mode`` while it is asserted.
2. Release ``rst_router_n``. ``router_ready`` stays low, the functional
   memory enables are low, the cluster, crossbar and chip-link inputs are not
   ready, and the init sweep and scrub wait.
3. Select a memory with ``bist_mem``, and for a trace bank a port with
   ``bist_port``. Leave one idle cycle (``bist_men`` low) before and after each
   change of either.
4. Drive ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``
   and ``bist_bm``. The data of a read presented at the top's ports in cycle n
   is on ``bist_dout`` in cycle n + 5, for every memory.
5. Assert ``rst_router_n``, lower ``bist_mode`` and release the reset. The init
   sweep clears the trace banks, and software then loads the tables and maps
   as after any router reset.

The ``bist_*`` ports have the 4.25 ns budget on ``clk_router``. The SRAM
wrappers drive ``A_CLK`` and ``A_BIST_CLK`` from one net, so BIST reads are
timed like functional ones.

Timing across the levels
------------------------

The top's sign-off times ``psr_top`` with each partition as its Liberty model,
the files that the hand-off copies to ``psr_part/lib/``. The flat-timing check
(``make flat-timing``, which runs ``scripts/flat_timing.sh``) times the same
data flat. It links the sign-off netlist of the top with that of the partition
in all four instances, reads the sign-off parasitics of each level into place,
reads the kit's Liberty and ``flow/psr_top.sdc``, and reports the worst setup
and hold slack at all five corners in both modes into
``build/checks/slack/MODE_CORNER.log``, with the worst paths beside it. It
fails on a negative slack and on a loaded driver without parasitics. On run
``release_1_4`` it passed.

.. generated levels begin

Worst slack in ns of the top's sign-off, the partition's sign-off and the flat check on both, and the flat figure minus the top's, all of run ``repair_1``; generated by ``scripts/levels_table.py``.

.. list-table:: Setup and recovery
   :header-rows: 1

   * - Mode
     - Corner
     - Top sign-off
     - Partition sign-off
     - Flat
     - Flat minus top
   * - ``func``
     - ``slow_1p08V_125C``
     - 0.365
     - 0.475
     - 0.384
     - +0.019
   * - ``func``
     - ``slow_1p08V_125C_eol``
     - 0.167
     - 0.174
     - 0.174
     - +0.007
   * - ``func``
     - ``typ_1p20V_25C``
     - 1.781
     - 1.834
     - 1.792
     - +0.011
   * - ``func``
     - ``fast_1p32V_m40C``
     - 2.579
     - 2.593
     - 2.577
     - -0.002
   * - ``func``
     - ``fast_1p32V_m40C_eol``
     - 2.501
     - 2.538
     - 2.500
     - -0.001
   * - ``shift``
     - ``slow_1p08V_125C``
     - 13.241
     - 14.183
     - 10.242
     - -2.999
   * - ``shift``
     - ``slow_1p08V_125C_eol``
     - 13.020
     - 13.980
     - 9.883
     - -3.137
   * - ``shift``
     - ``typ_1p20V_25C``
     - 15.801
     - 16.431
     - 13.996
     - -1.805
   * - ``shift``
     - ``fast_1p32V_m40C``
     - 17.247
     - 17.699
     - 16.127
     - -1.120
   * - ``shift``
     - ``fast_1p32V_m40C_eol``
     - 17.157
     - 17.624
     - 15.993
     - -1.164

.. list-table:: Hold and removal
   :header-rows: 1

   * - Mode
     - Corner
     - Top sign-off
     - Partition sign-off
     - Flat
     - Flat minus top
   * - ``func``
     - ``slow_1p08V_125C``
     - 0.326
     - 0.347
     - 0.326
     - +0.000
   * - ``func``
     - ``slow_1p08V_125C_eol``
     - 0.254
     - 0.316
     - 0.254
     - -0.000
   * - ``func``
     - ``typ_1p20V_25C``
     - 0.199
     - 0.208
     - 0.199
     - +0.000
   * - ``func``
     - ``fast_1p32V_m40C``
     - 0.111
     - 0.116
     - 0.111
     - -0.000
   * - ``func``
     - ``fast_1p32V_m40C_eol``
     - 0.095
     - 0.099
     - 0.095
     - -0.000
   * - ``shift``
     - ``slow_1p08V_125C``
     - 0.326
     - 0.347
     - 0.326
     - +0.000
   * - ``shift``
     - ``slow_1p08V_125C_eol``
     - 0.254
     - 0.316
     - 0.254
     - -0.000
   * - ``shift``
     - ``typ_1p20V_25C``
     - 0.171
     - 0.208
     - 0.170
     - -0.001
   * - ``shift``
     - ``fast_1p32V_m40C``
     - 0.101
     - 0.116
     - 0.097
     - -0.004
   * - ``shift``
     - ``fast_1p32V_m40C_eol``
     - 0.095
     - 0.099
     - 0.095
     - -0.000

.. generated levels end

In mode ``func`` at ``slow_1p08V_125C_eol`` the top's sign-off finds its worst
setup path from ``chiplink_out_ready`` into
``u_chiplink.out_buffer_data[90]`` (+0.126 ns, see Port budgets). The flat
check's worst setup path is +0.139 ns, the partition's own sign-off figure, into
``u_trace.decayed_sum[3]`` of each partition, so the flat worst lies inside a
partition; the flat check reads the chip-link path at +0.15 ns. The port budget's reference is taken
over the top's registers alone in the top's sign-off and over the partitions'
registers as well in the flat session, which moves an input's arrival; that
difference has not been split from the others. Both analyses read the kit's
cell Liberty at every corner. The flat check found 611 drivers without
parasitics in run ``release_1_4``, none with a load.

In mode ``shift`` the flat check finds paths that the top's sign-off does not
have. With ``test_mode`` high, ``rst_router_n`` passes the bypassed
synchronizers to all registers, and in run ``top_final_8`` the flat worst
shift path ran from the port into a partition (``u_part1/u_cfg.u_inc_gate``).
The top's sign-off reads the partition's Liberty model of mode ``func``,
where the reset reaches only the partition's synchronizer, so it cannot see
that path; this is the cause of the shift-mode setup differences in the table,
and the flat check is the only timing of that path across the levels in the
project's runs. The hand-off now also holds models of mode ``shift``
(``lib/LEVEL_shift_CORNER.lib``), which a chip-level shift timing can read in
place of the flat netlists; the project's own sign-off of the top does not
read them.

Estimated figures
-----------------

These figures rest on an estimate, a single corner or a model, and you should
read them as such.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Figure
     - What it rests on
     - Run
   * - Clock pin slew, 122.3 ps in the partition and 80.8 ps at the top
     - ``typ_1p20V_25C`` only. The other corners are not checked.
     - ``repair_1``
   * - Power, 4.560 mW per partition and 36.026 mW in all
     - ``typ_1p20V_25C`` only, with activity from a simulation without cell
       delays, so glitch power is left out. The top counts each partition
       with the power from the partition's run.
     - ``repair_1``
   * - Static IR drop of both levels
     - That power, with ideal supplies at each level's pins
     - ``repair_1``
   * - Top sign-off setup and hold
     - The partition as its Liberty model of mode ``func``, in both modes.
       The flat check covers what the model leaves out (see Timing across
       the levels).
     - ``repair_1``
   * - Parasitics at the slow and fast corners
     - The kit's nominal extraction rules, with capacitance scaled by 1.12
       for maximum RC and 0.88 for minimum RC
     - ``release_1_4``
   * - The partition's late end, 1.729 ns after its clock pin
     - ``slow_1p08V_125C_eol`` only, the mean of early and late arrival on
       the flow's own extraction. The top's ECO aims its registers at it at
       that corner.
     - ``repair_1``
   * - The top's tree balance against the partitions' late end
     - Metal4's wire model for the top's clock nets below the trunk, which
       read the routed tree of ``release_1_3`` within 0.014 ns on the mean
     - ``top_tree_1``
   * - Partition cluster budget of 4.0 ns
     - An allowance of 0.6 ns for the top's wiring, which the top's sign-off
       and the flat check then verify
     - ``release_1_4``
   * - Timing models in the hand-off
     - Written with the grade's Liberty copies, which sign-off does not
       record, one corner and one mode a session. The shift models are not
       read by any sign-off run of the project.
     - ``release_1_4``
