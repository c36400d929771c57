Pelister-SR design review
=========================

The plan was reviewed before design work against the customer's requirements,
by working concrete cases through it. Each finding below was shown with a
failing case and has been fixed in the specification. A second reading of the
plan gave findings S1 to S5. The last column names the testbench run
(``+test=NAME`` of ``psr_top_tb``), model or flow run that covers the finding,
and the state of that item.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Phase gating held only post-synaptic spikes. A cluster with an empty
       reverse phase sends end-of-forward and end-of-reverse back to back, the
       second marker counts in the forward phase, and another partition closes
       the phase while this cluster is still sending. Next-step spikes sent
       right after end-of-reverse are looked up during the reverse phase.
     - high
     - Each of the four cluster word types is accepted only in its own phase of
       the current step, before that step's marker of the phase. Markers carry a
       phase bit, and a repeated or wrong-phase marker is counted in
       ``MARKER_ERR``.
     - ``phase_errors``, the phase model
   * - R2
     - Chip-link end markers either deadlock (each chip waits for the other's
       marker) or circulate. A round-robin merge lets one partition's marker
       reach the remote chip ahead of another partition's events, and a remote
       chip one phase ahead closes the local phase.
     - high
     - The chip-link output sends one marker after all four local markers.
       Remote markers go to the partitions only, and the input closes after one
       until the next forward phase. The link carries forward traffic only. A
       disabled link issues its markers at once and drops what it is sent. The
       enable is taken into use at step start.
     - ``chiplink``, the phase model
   * - R3
     - A marker issued when end-of-forward is accepted overtakes a spike still
       in the table read, and a destination reports done with the spike behind
       the marker.
     - medium
     - The marker travels down the lookup pipeline, and down the inbound map
       pipeline, as an ordinary word.
     - ``latency``, ``phase_errors``, the phase model
   * - R4
     - At d = 0 the SRAM path multiplies by a 12-bit factor below 1.0 while the
       forwarded path does not, so two increments one cycle apart give 2 and
       five cycles apart give 1.
     - medium
     - The multiplier is bypassed whenever d = 0 on both paths. Entry 0 is unity
       and is not stored.
     - ``same_trace``, the trace model
   * - R5
     - After a router reset, ERROR stops while the partitions are still in reset
       or in their init sweep, so an AHB write to a trace word is answered OKAY
       and then cleared. Timestep and chip-link inputs accept words before the
       partitions leave reset. No minimum reset length was given.
     - high
     - ``router_ready`` gates the bridge (ERROR while low, a waiting access ends
       in ERROR) and the cluster, chip-link and timestep inputs. The minimum
       reset length is four periods of the slower clock.
     - ``reset``
   * - R6
     - Selecting a table for BIST while spikes flow switches the BIST enable
       with the functional enable high, BIST on a bank during the init sweep
       fails a good bank, and a separate BIST clock net leaves BIST reads
       untimed.
     - medium
     - Static ``bist_mode`` stops functional access, inputs, sweep and scrub.
       BIST enables are decoded only under ``bist_mode``, with one idle cycle
       around a select change, both ports of a bank together, and one clock net
       for ``A_CLK`` and ``A_BIST_CLK``.
     - ``bist``, timing of the BIST paths in ``func``
   * - R7
     - A router reset asserted just before an edge during a table write moves
       the macro's address and enables inside its hold window, so the write can
       land on another word.
     - medium
     - The tables are undefined after a router reset and software reloads them.
     - ``reset`` (reset during a table load, reload, traffic)
   * - R8
     - The listed units came to 31,000 to 39,000 cells against 76,500, and a
       per-input queue made ``XBAR_DEPTH`` move only 1,900 cells over its range.
     - high
     - A queue for each of the 24 input and output pairs makes depth 8 about
       10,000 cells and one step about 1,300. The partition is counted at its
       first synthesis and its planned size corrected without added logic.
     - first synthesis counts in the specification's Size section
   * - R9
     - The top's clock spurs to the partitions ran on Metal5, breaking the rule
       of TopMetal1 trunks at the top.
     - medium
     - Double-width TopMetal1 legs with gaps in the spine's TopMetal1 straps,
       fed from TopMetal2, and a via stack onto the partition's Metal5 clock
       pin.
     - trunk segment report on the routed top: closed in run ``top_final_8``.
       The legs are drawn in the tree stage as west and east half-legs on
       TopMetal1 at double width (3.28 um), each with its own buffer beside
       the trunk, the spine's TopMetal1 straps are cut at each leg and
       bridged on Metal5, and every trunk, branch and leg segment passes the
       report (6.3 um of pin access on each half-leg). The top's sign-off
       run of ``top_final_8`` passes, DRC and LVS included. In run
       ``top_final_4`` the legs ran on Metal5 at the kit's width.
   * - R10
     - Port buffers in the edge channels sit on Metal1 rails that no vertical
       supply layer reaches, so the grid check fails.
     - medium
     - A TopMetal1 VDD and VSS pair runs down every channel that holds cells.
     - grid and ir of the top pass in the sign-off run of ``top_final_4``
   * - R11
     - Turned maps in a 320 um spine left an 82 um strip for 370 map pins and
       204 bus signals, and their turned supply pins ran parallel to Metal5.
     - high
     - The crossbar queues make the spine about 500 um, so the maps stand
       unturned at its north end with 40 um corridors, and Metal5 straps cross
       their supply pins.
     - global route of ``top_final_4`` with no overflow, and the grid and macros
       checks of its sign-off run
   * - R12
     - The trace write-back word needs 34 bits with a type field.
     - medium
     - The write-back output carries one kind of word and has no type field.
     - interface document, every run that checks ``clu_tw``
   * - S1
     - A slow remote chip stalls the link while every local partition holds all
       five forward markers, the sequencer runs reverse and scrub and opens the
       next step, and a next-step event leaves on the link ahead of this step's
       events and link marker.
     - high
     - The forward phase closes only when the chip-link output has also sent
       its marker and the remote chip has accepted it, or the link is disabled.
     - ``chiplink``, the phase model
   * - S2
     - A remote marker that arrives before the first local forward phase is
       taken while no partition is in a forward phase, counted as an error and
       lost, so the chips hang or slip a step.
     - high
     - With the link enabled, the chip-link input is ready only while the local
       forward phase is open and its remote marker has not been accepted. It
       starts closed after reset.
     - ``chiplink``, the phase model
   * - S3
     - BIST leaves test patterns in the trace banks, which traffic then uses,
       and an AHB table write during BIST is answered OKAY but never reaches
       the SRAM.
     - medium
     - ``bist_mode`` may change only while ``rst_router_n`` is asserted, and
       ``router_ready`` is low while it is high, so a full init sweep follows
       every BIST session and AHB accesses get ERROR during it.
     - ``bist``
   * - S4
     - After a fabric reset alone, the old access's response completes a new
       AHB access.
     - high
     - After its reset the fabric half issues no request until the router
       half's synchronized busy level, reset to busy, is low.
     - ``reset``
   * - S5
     - An AHB write to a trace word is lost when an update of that word is in
       flight, because the write lands between the update's read and write.
     - medium
     - For a trace access the trace unit stops issuing, drains its pipeline,
       makes the access and resumes without forwarding older results.
     - ``ahb_load``, the trace model

Closure plan review
-------------------

The plan's closure changes for the decay stage, the top clock legs, the skew
and the electrical misses were read against the requirements before they were
built. Three serious and two minor faults were shown and fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the clock gates' clock pins counted in the skew, the skew is at
       least one gate's delay, because a gate's clock pin always leads its own
       registers. With the 0.58 ns spread measured at the gates, the skew reads
       1.0 to 1.2 ns whatever the tree does.
     - high
     - Skew is measured over registers and SRAM clock pins. Clock gates count
       for insertion and transition only.
     - ``make clock-tree`` on the final data of both levels, and
       ``make clock-tree-skew-bad``, which must fail
   * - C2
     - Read as a new register in front of the SRAM inputs, the rule that puts
       SRAM drivers at the pins moves the port B write one cycle later, outside
       the three-cycle forwarding window, and a read that meets the write at one
       edge takes stale data.
     - high
     - No register is added. The existing drivers stand at the outer edge of
       the halo in front of their pins, and the trace pipeline that writes port
       B is placed between the banks.
     - ``same_trace`` (spacings 1 to 8) and the trace model on the changed RTL
   * - C3
     - Judged at placement with ideal clocks, the new decay stage hides its
       launch-to-capture skew and the clock-path derates, so a stage with
       0.1 ns at placement can end about 0.6 ns short when routed.
     - high
     - The stage is judged after the clock tree with propagated clocks, and at
       placement it must keep the 1.06 ns that run ``part_final_5`` lost on it
       from placement to routing.
     - placed, post-tree and routed slack of the decay stage in the run record
   * - C4
     - Drivers placed at the outbound map's pin edge stand inside its halo,
       which is a keep-out.
     - low
     - Drivers stand at the outer edge of each macro's halo.
     - the floorplan and keep-out check in CI
   * - C5
     - The 512x32 read takes 6.69 x 1.09 = 7.29 ns with the full late derate,
       not about 7.0 ns, so the read leaves about 0.86 ns, not 1.2 ns.
     - low
     - The margin is restated, and an SRAM's clock must not arrive after the
       clock of the registers that take its read data.
     - sign-off setup of the SRAM read paths at ``slow_1p08V_125C_eol`` and
       the SRAM read capture rule of ``make clock-tree``

Mutants that no port can show
-----------------------------

Four mutants of the release 1.3 draws survive the top testbench because they
change nothing that a port or a readable register of the top can show in any
operation that the specification allows. The argument for each is worked
through from the RTL below. No formal tool has proved them, and sign-off's own
equivalence analysis leaves them as survivors, so they stay listed as open in
the README. Two of them change the partition's own ports, and
the partition testbench ``psr_part_tb`` catches those, but it does not count at
a release.

.. list-table::
   :header-rows: 1
   :widths: 12 22 48 18

   * - Mutant
     - Change
     - Why no port or register differs
     - Covered by
   * - ``psr_part`` 0
     - ``cfg_ack`` of ``psr_part_cfg`` is never reset
     - ``cfg_ack`` then loads ``ack_next`` at every edge, also in reset.
       ``ack_next`` is the OR of the partition's ``request`` register and the
       ``cfg_done`` registers of the lookup and the trace unit, which the
       partition reset clears, so ``cfg_ack`` is 0 from the first edge in reset
       on. It differs only between the assertion of the reset and that edge,
       where it keeps its old value instead of falling at once. The top takes
       a partition's ``cfg_ack`` only through ``part_target_q`` of the
       configuration master, which the same reset clears at the same moment,
       and the bridge sends no request until ``router_ready`` has risen after
       the partitions' reset.
     - ``psr_part_tb`` run ``cfg``: every output is low 1 ns after a reset
       asserted in the cycle of an acknowledge
   * - ``psr_part`` 22
     - The OR that sets a reverse marker flag inverts the chip link's flag
     - Every accepted reverse marker then toggles the chip link's flag, and
       the link's own marker sets it. The chip-link port issues its reverse
       marker in the first cycle of the reverse phase, and it reaches every
       partition at the sixth edge. A partition sees the phase one edge late
       and its cluster ready is a register, so an end-of-reverse is taken at
       the third edge at the earliest and reaches another partition six edges
       later. The link's marker is therefore always first and sets the flag,
       and the four partition markers toggle it back to 1 with the last of
       them, the only moment at which the other four flags are all set. Done,
       ``MARKER_ERR`` and every output keep their timing and values.
     - ``psr_part_tb`` runs ``markers``, ``cfg`` and ``bist``, whose
       partition markers arrive ahead of the link's reverse marker, which is
       then refused
   * - ``psr_top`` 5
     - ``port`` of ``u_part1.u_bist`` is never reset
     - ``port`` then loads the top's registered ``bist_port`` at every edge.
       The top's BIST bus register leaves reset two edges before the
       partition, so ``port`` can differ only in the last cycle of the
       partition's reset, and between the assertion of a reset and the next
       edge. It reaches the macros only through ``bank_a_bist_men`` and
       ``bank_b_bist_men``, which ``bist_active`` holds low in both cases. Its
       delayed copy selects the bank read register, whose one load with the
       early value, at the second edge after the reset, is replaced at the
       third, and ``memory_data`` selects that register for ``bist_dout`` from
       the third edge on.
     - ``bist``, which enters BIST mode in a router reset and reads both ports
       of every bank
   * - ``psr_top`` 29
     - A write to ``MARKER_ERR`` no longer clears it in partition 0
     - ``MARKER_ERR`` stays 0 in the router. A partition's end markers come
       from its cluster input, which takes one end-of-forward and one
       end-of-reverse per step, each only in its own phase. The chip link
       sends one forward marker per step (its own, or the remote chip's, after
       which its input stays closed until the next forward phase) and one
       reverse marker. A phase ends only when every partition holds every
       marker of it, and the flags clear when the forward phase opens, before
       a marker of the new step can arrive. No marker is repeated or of the
       wrong phase, so a cleared and an uncleared count both read 0. Only
       ``bist_mode`` changed outside a reset, or ``scan_en`` raised in mode
       ``func``, could make a marker error, and both break the specification.
     - ``psr_part_tb`` run ``markers``, which counts markers at the partition's
       crossbar port and clears the count by a write
