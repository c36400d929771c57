Pelister-SR release 1.0
=======================

Release 1.0 is built from commit a489a28 by one run of ``make -j2 signoff
CORES=6`` from a clean clone with an empty build folder, followed by ``make
handoff``. The partition is run ``part_final_7`` and the top run
``top_final_5``. The design is not signed off: neither level's sign-off ends in
SIGNOFF PASS, and the open items below stand in ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psr_part``
     - ``psr_top``
   * - Sign-off verdict
     - OPEN, 27 checks passed, clocks open
     - FAIL, 23 checks passed; routing, DRC, LVS and clocks failed; electrical and levels open
   * - Setup at ``slow_1p08V_125C_eol`` (ns)
     - +0.073
     - +0.078
   * - Hold, worst corner and mode (ns)
     - +0.045
     - +0.081
   * - Port register skew (ns, at most 0.5)
     - 0.604
     - 0.975
   * - Clock pin slew at typical (ps, at most 150)
     - 129.7
     - 88.5
   * - Static IR drop (%, at most 1.5 each)
     - 0.136
     - 0.231
   * - Power (mW)
     - 5.93
     - 41.14
   * - Die (um)
     - 923.0 x 1,026.4
     - 2,440.3 x 2,113.0

The project's own checks on the release data: scan shift through all 20 chains,
the four-state reset simulation on the RTL and the netlists, grid current, the
floorplan and scan targets and the grade check pass. Flat timing fails, the
clock-tree check fails (skew 2.473 ns against 0.7 ns, clock transition 2.099 ns
at a crossing buffer, one SRAM clock 0.029 ns after its read registers), and the
trunk report fails (top legs on Metal5). ``make handoff`` was not run on the
release data before this commit.

Open items
----------

Each open item stands in ``signoff/pending`` with its figure and cause: the
partition's port register skew; the top's routing, DRC and LVS misses left by
its routed ECO; the top's slews and loads at the BIST inputs of the maps; the
top's port register skew; the clock skew and transition across both levels;
the top's clock legs on Metal5 in the release; flat timing.

Known weaknesses
----------------

- Three mutants of the top's draw survive (a BIST port register never reset,
  a lookup enable term stuck at 1, a marker-counter clear stuck at 0); the
  partition's draw has one survivor.
- The four-state reset simulation does not apply a fabric reset on its own
  during an access, so the bridge's reset-to-busy hold-off is untested, and its
  netlist mode does not check ``scan_out``.
- The bench's reverse-group spacings are not seen at the ports; they follow
  from the group expander's rule.
- The routed ECO counts slew, load, fanout, setup, hold and the SRAM and clock
  pin thresholds, not router markers, so it can keep a round with markers left.
- The decay stage loses about 2 ns from the tree to routing, because its
  multiplier lies on both sides of trace bank 0 and its nets detour beside the
  bank; the routed ECO recovers it.
- Synthesis, the flow and sign-off read the kit's cell libraries at every
  corner; the timing of the partition's abstract at the top rests on its
  Liberty models, which are estimates against flat timing.

Tool notes
----------

- A second ``extract_parasitics`` in one OpenROAD session read the decay stage
  0.85 ns slower than the same database extracted alone; the ECO extracts each
  round in a session of its own.
- ``repair_antennas`` destroyed the fixed wires of regular nets, so the top's
  drawn clock wires are special nets with routing obstructions.
- ``repair_timing`` stopped once with RSZ-0074 in a third ECO round; the ECO
  now keeps its best round when a repair fails.
