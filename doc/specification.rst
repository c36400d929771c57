Pelister-SR specification
=========================

Pelister-SR is the spike router of a neuromorphic sensor processor for automotive
cabin and body modules. It moves 32-bit spike events between four neuron clusters
and a chip link, keeps a presynaptic eligibility trace for each axon group, and
writes traces back to the clusters when a post-synaptic neuron fires. It is built
on IHP SG13G2 and runs at 117.6 MHz (8.5 ns) at the slow corner at end of life
(15 years at 125 C).

The router has two levels. The partition ``psr_part`` serves one cluster. It is
hardened once and placed four times (``u_part0`` to ``u_part3``), and partition
``c`` serves cluster ``c``. The top ``psr_top`` holds the crossbar, the timestep
sequencer, the chip-link port, the AHB-Lite bridge, configuration and BIST
distribution, and the four partitions. Ports, word formats and registers are
given in the interface document (Pelister-SR interface).

Timestep operation
------------------

The router works in timesteps. A step starts when the chip's controller makes a
transfer on ``ts_start_valid`` and ``ts_start_ready``, and runs three phases in
order: forward, reverse and scrub. At the end of the step, ``ts_done`` pulses,
``ts_step`` increments, ``ts_phase`` returns to 0 and ``ts_start_ready`` rises at
the same edge. The current step modulo 16 is the stamp that traces carry.

Forward phase
~~~~~~~~~~~~~

A cluster sends a spike with its source neuron (9 bits). The partition reads the
forward table entry of that neuron, which gives a destination mask over the four
partitions and the chip link, an axon group (10 bits) and a chip-link map index
(8 bits). The event is multicast through the crossbar. Each destination
partition sends a spike word to its cluster and increments the trace of that
axon group. The chip-link port translates the event through the outbound map.

Reverse phase
~~~~~~~~~~~~~

The cluster sends a post-synaptic spike for each neuron that fired. The
partition reads the reverse table entry, which gives a mask of the partitions
that hold the neuron's presynaptic traces, a base word and a length of 1 to 16
traces. Each destination partition sends its cluster a learning header on the
spike output, with a 4-bit tag from its own counter. The tag counter is 0 after
a router reset and adds one for each header, modulo 16. It then reads, decays and
writes back every word of the group, and sends the decayed values on its trace
write-back output, two traces per word, with the same tag.

Each spike reads the forward table once and each post-synaptic spike reads the
reverse table once, and no other cluster word reads a table. A spike or
post-synaptic spike whose entry has an empty mask is dropped in the lookup and
sends nothing to the crossbar.

Scrub phase
~~~~~~~~~~~

Each partition rewrites 64 trace words with both traces decayed to the current
stamp. The words are 64 b to 64 b + 63, where b is a 3-bit block counter that
advances after each scrub. Every word is therefore rewritten at least once every
8 steps, so the stamp difference of a stored trace is at most 8 and the 4-bit
stamp never aliases.

End markers
~~~~~~~~~~~

A cluster sends, in order, its spikes, an end-of-forward marker, its
post-synaptic spikes and an end-of-reverse marker. The cluster input accepts
spikes and end-of-forward only in the forward phase of the current step and
before that step's end-of-forward, and post-synaptic spikes and end-of-reverse
only in the reverse phase and before that step's end-of-reverse. Any other word
waits until its phase opens (the interface document gives the detail of the
registered ready). This cannot deadlock, because the marker that closes a phase
is always ahead of the words that wait for the next one.

An accepted marker travels down the lookup pipeline as an ordinary word with no
table read, so it leaves the partition behind every event accepted before it.
The crossbar writes a partition's marker to all five outputs and keeps order
within each input and output pair, so no event is behind a marker. A partition
reports a phase done when it holds one marker of that phase from each of the
five sources (four partitions and the chip link) and its own pipelines and
queues are empty. A repeated or wrong-phase marker is counted in ``MARKER_ERR``
and not counted toward done. The marker flags clear when the partition sees the
forward phase open.

The sequencer opens the reverse phase when every partition is done with the
forward phase and the chip-link output is done (below), and the scrub phase when
every partition is done with the reverse phase. It ends the step when every
partition has finished its scrub. Each partition reports done with the phase it
refers to, so a done level left from an earlier phase is never taken.

Each partition sends its cluster a step marker when it sees the forward phase
open (step start), the reverse phase open (forward done) and the scrub phase
open (reverse done). A cluster must accept its spike output and trace
write-back output whatever the state of its own input, or the crossbar can
block.

Chip link
~~~~~~~~~

The chip link carries forward events and end-of-forward markers only. The link
enable (``CTRL``) is taken into use when a step starts, so it changes only
between steps.

With the link enabled, the chip-link input is ready only while the local forward
phase is open and the remote chip's marker of this step has not been accepted.
After a router reset ``CTRL`` is 0 and the link is disabled. While a link
enable is written to ``CTRL`` but not yet in use, the input is closed, so words
that a remote chip sends before the first enabled step wait on the link. A
link that is disabled by a write during an enabled step keeps the enabled
rules until the next step start. An inbound event indexes the inbound map, which
gives a partition mask and an axon group, and is sent to those partitions as a
forward event from source 4. The remote marker travels down the inbound map
pipeline like an event and goes to the four partitions. After accepting it, the
input holds ready low until the next forward phase opens, so a remote chip that
runs ahead cannot close a local phase, and a marker that arrives before the
first local step waits on the link instead of being lost.

The chip-link output sends each forward event to the link through the outbound
map. It collects the end-of-forward markers of the four local partitions, then
sends exactly one end-of-forward marker to the remote chip, behind every local
event of the step. The chip-link output is done when the remote chip has
accepted that marker. In the reverse phase the chip-link port issues its own
reverse marker to the four partitions at once. Reverse markers that reach the
chip-link output are dropped.

With the link disabled, the port issues its forward and reverse markers at once,
drops every event sent to it, accepts and drops every word on its input, and is
done once it holds the four local forward markers. With the link disabled, the
input is ready whenever ``router_ready`` is high and no link enable waits to be
taken into use.

Traces
------

Each partition holds 1,024 traces in two banks of 256 words. A word holds two
traces, each a 12-bit value and a 4-bit stamp. Words interleave over the banks
by address bit 0. Each bank is a two-port SRAM, read on port A and written on
port B, so a read-modify-write can start every cycle on either bank.

Every update decays both traces of the word to the current step and writes both
stamps as the current stamp. With d equal to the current stamp minus the stored
stamp, modulo 16, the decayed value is the stored value when d is 0 and
``value * DECAY[d] >> 12`` otherwise. Entry 0 is unity and is not stored. The
multiplier is bypassed whenever d is 0, so the result of several updates in one
step never depends on their spacing. A forward event then adds ``TRACE_INC`` to
its half of the word, with saturation at 4095. Reverse and scrub words are decayed
only.

The result of a trace therefore depends on the order of the updates of its word,
because each update decays both halves. The reference model applies updates in
the order that the trace unit issues them.

Trace pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Command issued, bank address captured by port A
   * - 1
     - Read data registered
   * - 2
     - Decay registered
   * - 3
     - Add and saturate, written on port B and into the write-back register
   * - 4
     - Trace write-back output register

A command issued in cycle b to word w uses the newest result of a command to w
issued in cycle b - 1, b - 2 or b - 3. The command of cycle b - 3 writes port B
in the same cycle as the read of cycle b, which the SRAM does not resolve, so it
is matched too. Word addresses are compared at issue, and the add stage selects
between the decayed SRAM value and the forwarded result with a registered select.
A forwarded result already carries the current stamp, so its d is 0, and only
the 12-bit add and saturate follow the select. This path must close in one cycle
at the aged slow corner.

Each bank has its own read register beside its port A. It takes the word and,
for each of the word's two traces, the age d as a 4-bit value, formed there as
the current stamp minus the stored stamp. Both banks' registers load on every
read, and the bank that was not read loads zeros, so the decay stage takes the
OR of the two registers with no bank select.

The decay stage decodes each age to one select line per factor, selects the
factor, and multiplies the 12-bit trace by it in an array of twelve
non-negative partial products, which a carry-save tree reduces to two vectors in
five levels. Each trace is registered in that carry-save form: the upper 12 bits
of both vectors, and for the lower 12 bits the carry generates of two 6-bit
groups and the propagate of the upper group. The add stage completes the value
with the carry into bit 12 and adds the increment in the same adder, and a
forwarded result enters that adder with a zero carry vector. Since every partial
product is non-negative, the upper halves and that carry add to exactly
``value * DECAY[d] >> 12``. An age of 0 registers the stored value with zero
carries. The carry-propagate add of the product was moved from the decay stage
to the add stage because the stage lost 1.06 ns from placement to routing in
run ``part_final_5`` and closed there only with its registers clocked about
1.0 ns late. A radix-4 Booth array with its carry-propagate add in the stage was
built first and kept 0.39 ns at placement. Its negative partial products wrap, so
its carry-save vectors cannot be completed in the next stage from the upper
halves alone. The pipeline depth, the forwarding window and every result are
unchanged.

The 15 decay factor registers stand in the trace unit, and the configuration
unit writes them and reads them back there. A factor write is
registered beside the factors and takes effect one cycle after the
configuration unit takes it, which the order of a ``DECAY`` write against
updates in flight allows (Pelister-SR interface, section Where requests meet).

The group expander issues one word per cycle and issues the first word of the
next group in the cycle after the last word of the previous group, because the
throughput goal of two traces per cycle leaves no room for a bubble.

For an AHB access to a trace word, the trace unit stops issuing, lets its
pipeline empty, makes the access and resumes. The access sees every update
issued before it and none after it. No result from before the access is
forwarded to a command after it.

Init sweep
~~~~~~~~~~

After the partition leaves reset it writes zero to every word of both banks in
256 cycles, then raises ``seq_ready``. The cluster input is not ready until
then.

Latency and throughput
----------------------

Latency is counted in rising edges of ``clk_router``. The edge at which a word
is transferred at an input is edge 0, and a latency of N means that the output's
valid is first sampled high at edge N, with no contention.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Latency
     - Limit
   * - Forward, ``cluC_in`` to ``cluD_out``
     - cluster input, table address, table data, crossbar output, queue,
       crossbar output register, crossbar input, spike output
     - 8
     - 10
   * - Reverse, ``cluC_in`` to first ``cluD_tw``
     - as forward to the crossbar input (7), bank address, bank data, decay,
       add and write-back, write-back output
     - 12
     - 13

Each partition accepts one forward event per cycle, and completes one trace word
per cycle, which is two trace updates per cycle for reverse groups.

The lookup issues a word only while fewer than four of its words are on their
way to the crossbar, counting its output register and the queue of three behind
it. A dropped word leaves that count when its entry is read and never enters the
queue, so while one event waits at the output for a full crossbar queue, words
with an empty mask are still taken at one per cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - psr_part
     - ``psr_clu_rx``
     - Cluster input register, type decode, phase gating, counters
   * - psr_part
     - ``psr_lookup``
     - One pipeline for both tables, one word per cycle, crossbar output
   * - psr_part
     - ``psr_xbar_rx``
     - Crossbar input register, dispatch to spike output and trace unit, marker
       flags and done
   * - psr_part
     - ``psr_trace``
     - Trace pipeline, decay, increment, in-flight match and forward, group
       expander, scrub, init sweep
   * - psr_part
     - ``psr_clu_tx``
     - Spike output and trace write-back output queues
   * - psr_part
     - ``psr_part_cfg``
     - Configuration slave, table and bank access, registers, counters
   * - psr_part
     - ``psr_part_bist``
     - BIST bus register stage, memory select, read data register
   * - psr_top
     - ``psr_xbar``
     - Five-port crossbar with a queue of ``XBAR_DEPTH`` words for each of the
       24 input and output pairs, round-robin allocator per output
   * - psr_top
     - ``psr_seq``
     - Timestep sequencer, phases, step counter, ``router_ready``
   * - psr_top
     - ``psr_chiplink``
     - Chip-link input and output with the inbound and outbound maps
   * - psr_top
     - ``psr_ahb_slave``
     - AHB-Lite slave in the fabric domain, wait states, error response
   * - psr_top
     - ``psr_cdc_bridge``
     - Request and response handshake between the fabric and router domains
   * - psr_top
     - ``psr_cfg_master``
     - Top registers, address decode, configuration buses
   * - psr_top
     - ``psr_top_bist``
     - BIST bus decode, pipeline and read data multiplexer

SRAMs, clock gates and synchronizers sit behind the wrappers
``psr_sram_1p_512x32``, ``psr_sram_1p_256x32``, ``psr_sram_2p_256x32``,
``psr_clock_gate``, ``psr_sync`` and ``psr_reset_sync``.

The crossbar accepts a multicast word only when every destination queue has
room, and writes it to all of them at once. Every input and output pair has its
own queue. One busy output never blocks a source that has no word for it. A
source's words leave in order, so a word for a full queue holds back that
source's later words to other outputs.
``XBAR_DEPTH`` may be set from 6 to 12 and is 6, the depth that brings the
top nearest its planned size (see Size).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
   * - Forward table
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - 416.64 x 191.34
   * - Reverse table
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - 416.64 x 191.34
   * - Trace banks 0 and 1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 8
     - 702.83 x 136.97
   * - Inbound and outbound maps
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - 416.64 x 118.78

Every pin is on the bottom edge of the macro, and ``A_DLY`` and ``B_DLY`` are
tied to 1. The kit's slow Liberty gives a clock to ``A_DOUT`` delay of 6.38 to
6.60 ns for the 512x32 table, which is 6.96 to 7.19 ns with the aging derate of
1.09. Of the 8.25 ns left after setup uncertainty, about 1.0 ns remains for the
register setup and the wire, so the read data goes straight into a register
placed at the pins. The 256x32 macros read in 5.25 to 5.40 ns (5.7 to 5.9 ns
aged) and leave about 2.4 ns, which the design spends on nothing but a register.

The tables and maps are undefined after a router reset, because a reset asserted
during a write can corrupt any word. Software reloads them. The trace banks are
cleared by the init sweep.

A configuration access and a lookup that want a table's single port in the same
cycle are served configuration first, and the lookup waits a cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup, hold uncertainty
     - Domain
   * - ``clk_router``
     - ``clk_router``
     - 8.5 ns
     - 0.25, 0.05 ns
     - Partitions and most of the top
   * - ``clk_fabric``
     - ``clk_fabric``
     - 13.333 ns
     - 0.4, 0.05 ns
     - AHB-Lite slave and the fabric half of the bridge
   * - ``clk_scan``
     - ``clk_router`` and ``clk_fabric`` in mode ``shift``
     - 40 ns
     - 0.4, 0.05 ns
     - Every register

``clk_fabric`` is asynchronous to ``clk_router``. The only crossings are the
bridge's request and acknowledge levels, its held request and response fields,
``router_ready`` into the fabric domain and the router half's busy level. Every
control level crosses through a two-stage synchronizer.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are high and every clock gate is open. Scan chains stay within one
functional domain. The partition has four chains, the top three router chains
and one fabric chain, and the top brings each partition chain to its own scan
ports.

Resets
~~~~~~

Each domain has its own active-low reset, ``rst_router_n`` and ``rst_fabric_n``,
asserted asynchronously and released through a two-stage synchronizer at each
level. The partition synchronizes the top's router reset again. In
``test_mode`` the synchronizers are bypassed.

Each reset must stay asserted for at least 53.3 ns, which is four periods of
``clk_fabric``, the slower clock. This is long enough for the asynchronous clear
to reach every register and for both synchronizer stages of the other domain to
see the change of ``router_ready`` or the busy level.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Router alone
     - Every router-side register, the partitions and the router half of the
       bridge are cleared. ``router_ready`` falls at once. Every cluster,
       chip-link and timestep input is not ready. An access that the router half
       has not answered when the router reset comes ends with ERROR, and every
       later router-side access gets ERROR until ``router_ready`` rises again.
       After the reset the router half serves nothing until it has seen the
       fabric request low. The tables and maps are undefined, and the init sweep
       clears the traces.
   * - Fabric alone
     - The AHB slave and the fabric half of the bridge are cleared. A router-side
       access in progress is completed by the router half and its response is
       discarded. An access whose data phase is open when the reset comes, and
       one whose address phase the bus takes up to and including the edge at
       which the slave leaves its reset synchronizer, ends with ERROR once the
       slave leaves reset, so no access ends OKAY without effect. After the
       reset the fabric half holds new accesses in wait states until the
       router half's busy level, synchronized into the fabric domain and reset
       to busy, is low, so the old access's acknowledge can never complete a
       new access.
   * - Both
     - Both of the above. ``router_ready`` rises after the partitions' init
       sweeps.

``router_ready`` is a register in the top that is cleared asynchronously by the
router reset. It is set when the top and all four partitions are out of reset,
every init sweep is done and ``bist_mode`` is low. It is synchronized into the
fabric domain for the bridge and the ``STATUS`` register, and it is output on
``ts_ready``.

BIST
----

BIST runs on ``clk_router`` through the macros' own BIST pins. The static input
``bist_mode`` may change only while ``rst_router_n`` is asserted. While it is
high, every functional memory enable is low, the cluster, crossbar and chip-link
inputs are not ready, the init sweep and scrub are paused and ``router_ready``
is low. Because ``bist_mode`` falls only in reset, a full init sweep follows
every BIST session and no test pattern is left in a trace bank.

One bus from the south edge selects a memory with ``bist_mem`` and, for a trace
bank, a port with ``bist_port``. Both ports of the selected bank are in BIST.
Read data returns on ``bist_dout`` five cycles after the read is presented at
the top's ports, for every memory. Each stage of the bus is registered at each
level boundary. The macros allow no access in the cycle before and after a
change of a BIST enable, so the memory test controller must leave one idle
cycle around every change of ``bist_mem`` or ``bist_port``. The wrappers drive
``A_CLK`` and ``A_BIST_CLK`` from one net, so BIST reads are timed like
functional ones.

Corners and derates
-------------------

Every mode is timed at five corners: ``slow_1p08V_125C``, ``slow_1p08V_125C_eol``,
``typ_1p20V_25C``, ``fast_1p32V_m40C`` and ``fast_1p32V_m40C_eol``. All take 5%
OCV, early and late, on cells and nets. The ``_eol`` corners add the 4% aging
derate to the late cell derate (1.09), on standard cells and macros alike.
Late-only aging makes the ``_eol`` corners the worse ones for both setup and
hold. The SDC chooses the derate from the corner's name.

The grade set-up script builds the derate file, the transition limits (1.0 ns
on data, 0.5 ns on clock nets) and a double-width, double-spacing rule for clock
trunks on Metal5 and TopMetal1 from the installed kit into the build folder. It
only tightens, so the kit's DRC and LVS decks apply unchanged.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
   * - ``cluC_*``
     - ``clk_router``
     - 3.4 ns
   * - ``chiplink_*``, ``ts_*``, ``bist_*``
     - ``clk_router``
     - 4.25 ns
   * - ``ahb_*``
     - ``clk_fabric``
     - 6.0 ns

The budgets are the input and output delays, counted from the mean clock
arrival at the port registers. Drivers are ``sg13g2_buf_4`` and loads 20 fF.

Floorplan
---------

Partition
~~~~~~~~~

The four partition macros take 351,974 um2 (two 512x32 tables of 79,720 um2
and two trace banks of 96,266 um2). The core is sized as (cell area +
351,974 um2) / 0.54 from the first synthesis, which at the planned 16,000 cells
of about 13 um2 after scan gives about 1,037,000 um2, or about 960 x 1,085 um.
The tables sit side by side along the north edge with their pins facing south,
and the lookup and spike delivery logic lies below them. Trace bank 0 faces down
below that logic, and trace bank 1 sits on the south edge facing up, with the
trace pipeline between the two banks. The cluster link pins are on the outer
edge. The crossbar, configuration, sequencer, BIST, scan, clock and reset pins
are on the inner edge, each group in front of the unit that it serves. The
partition routes Metal1 to Metal5, and its supply pins are TopMetal1 straps.

Top
~~~

The partitions stand in two columns of two around a vertical spine. Partitions
0 and 2 are in the west column and 1 and 3 in the east. East copies are mirrored
about the y axis so that cluster links leave the outer west and east edges, and
south copies about the x axis. Channels between partitions, and between a
partition and the die edge, are at most 30 um.

The spine width is (top cell area + 98,976 um2 of maps) / 0.54 over the spine
height, and at least 500 um, so that each 416.64 um map stands unturned with a
40 um routing corridor on each side. With the planned 12,500 top cells the first
term gives about 215 um over a spine height of about 2,260 um, so the maps set
the width at 500 um. The die is then about 2 x 960 + 500 + 2 x 30 = 2,480 um
wide and 2 x 1,085 + 3 x 30 = 2,260 um high.

The chip link enters at the north end of the spine, where a strip of chip-link
logic runs along the north edge. The inbound map sits below the strip with its
pins facing north, and the outbound map below it with its pins facing south
toward the crossbar, with a halo in front of them. The crossbar sits at the die
centre. The crossbar pins of the north partitions are at the south end of their
inner edges and those of the south partitions at the north end, so the buses
leave the spine below the maps. The sequencer, bridge, configuration master,
BIST and reset logic sit at the south end, where the AHB-Lite, timestep, BIST,
scan, clock and reset ports leave. The west and east edge channels hold the
cluster-link port buffers.

Clock and power
---------------

The router clock enters at the south end of the spine. A double-width TopMetal1
trunk runs to the die centre and splits into equal branches north and south.
Each branch ends in double-width TopMetal1 legs that run across the spine to the
partitions' clock pins. The spine's TopMetal1 supply straps leave a gap at those
heights and are fed there from TopMetal2. The partition's clock pin is on Metal5
at its inner edge, and the leg lands on it through a via stack. In the
partition a double-width Metal5 trunk crosses the core and feeds the leaf tree,
whose leaves drive at most 8 sinks each. The built top does not have the
TopMetal1 legs yet: in run ``top_final_4`` they run straight across the spine
on Metal5 at the kit's width, and this is an open item.

The fabric clock's tree is delayed after the port to meet the router
clock's registers, because in shift mode both clock ports carry the scan
clock and the bridge's crossing words and the port registers of both clocks
are then timed against one another. No branch of the router clock is clocked
late for timing. Each SRAM's clock is delayed to 0.15 ns ahead of the earliest
register that takes its read data, and early leaves are delayed until every
leaf lies within 0.3 ns of the late end of the register arrivals.

The insertion delay to any sink is at most 5.1 ns, to balance with the clusters
on the same root, and the skew across both levels at most 0.7 ns. The estimate
is about 3 ns: about 1 ns for the top trunk and legs across 1.1 mm, about 1 ns
for the partition trunk across 1 mm and about 1 ns for three levels of leaf
buffers. The 0.5 ns clock transition limit sets the trunk repeater spacing.

Partitions have Metal1 rails, Metal5 straps and TopMetal1 straps, which are the
partition's supply pins. Over the logic the Metal5 straps are 1.6 um wide, with
a VDD and a VSS strap every 75.6 um. Over the SRAMs they are 3.0 um wide at 30 um
pitch and cross the SRAMs' Metal4 supply pins. Both kinds join TopMetal1. The top
adds TopMetal2 straps, which carry power only and join the partitions' TopMetal1
pins, TopMetal1 straps in the spine, Metal5 straps across the maps' Metal4
supply pins, and a TopMetal1 VDD and VSS pair down every channel that holds
cells. The static IR drop limit of 3% per rail is split as 1.5% in the
partition and 1.5% at the top, because the drops of the two levels add. Current
density in every grid segment stays within the kit's DC limits.

Size
----

The plan put the partition at 16,000 cells and four SRAMs and the top at
12,500 cells and two SRAMs, 76,500 cells in all. The first synthesis counted
both levels (ORFS synthesis, buffers and tie cells left out):

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - First synthesis
     - Corrected plan
   * - ``psr_part``
     - 16,000
     - 7,171 (1,407 flip-flops)
     - 7,200
   * - ``psr_top``, ``XBAR_DEPTH`` 8
     - 12,500
     - 17,390 (6,572 flip-flops)
     -
   * - ``psr_top``, ``XBAR_DEPTH`` 6
     - 12,500
     - 13,860
     - 13,900
   * - ``psr_top``, ``XBAR_DEPTH`` 12
     - 12,500
     - 23,998
     -

The partition's units need less than half of the planned logic, and its
planned size is corrected to 7,200 cells without adding logic. One step of
crossbar depth moves the top by about 1,700 cells, not 1,300, and depth 6 is
the nearest to the planned top. The router then has about 42,700 cells in all.
On the RTL frozen after the decay stage change (RTL freeze), the partition
synthesizes to 7,674 logic cells (1,503 flip-flops) and the top to 13,541
(5,028 flip-flops), 44,237 in all with four partitions (sign-off figures
``logic_cells`` and ``all_levels_cells`` of run ``release_1_4``, equal to those
of release 1.2's run ``release_1_2``). Before that change, the partition
had 7,230 cells (run ``part_final_5``).
The locked cell ceilings (32,000 for the partition and 25,000 for the top) are
unchanged. At 54% the partition die is 923.04 x 1,026.42 um (947,427 um2),
and the top die 2,440.32 x 2,113.02 um (5,156,445 um2) with a 554.2 um spine and
20 um channels (run ``release_1_4``; the floorplan has not changed since runs
``part_final_5`` and ``top_final_4``).

RTL freeze
----------

The RTL of both levels was frozen at commit ffb9c12. One change followed the
freeze, at commit 37e4159: the decay stage in carry-save form, the age formed
beside the banks and the registered factor write (Trace pipeline). Its reason
was the report of run ``part_final_5``, in which the decay stage met setup only
with its registers clocked about 1.0 ns late, which put the skew across both
levels over its limit. A second change, at commit d68ce92, makes the AHB slave
answer with ERROR a data phase that the bus gave it while it was in reset
(Resets). The RTL is frozen again at that commit. After the freeze, an RTL
change needs a reason from a report, a review finding or a failing test, and
its commit gives that reason. A miss that remains at sign-off is listed with
its cause in the pending list, which the sign-off command reads from
``tb/pending`` or ``signoff/pending``. The tree has neither file, because no
miss remains.

Model checking
--------------

The phase protocol and the trace pipeline were model-checked in Murphi before
their RTL was written (Protocol models, Results). You run them with ``make
model``. The phase model has two partitions, the chip-link port and a remote
chip that can run one step ahead, with crossbar queues and link FIFOs of depth
2. The trace model has two words, one in each bank, and follows the pipeline
cycle by cycle. Both pass, and each of four faulty variants (``make
model-faults``) is caught.

The models settled these points of this specification:

- The chip-link input is a register that opens when the forward phase opens
  and closes when the remote marker is taken, and it is closed at reset.
  With it open at reset, a remote event is delivered outside its step.
- The forward phase may close only once the remote chip has taken the link
  marker. Without that condition a step closes with no link marker sent.
- With the link disabled, the chip-link output is done once it holds all
  local end-of-forward markers. Reporting done when the forward phase opens
  leaves a stale marker in a queue that a later enabled step would count.
- The forwarding must cover the commands of the three cycles before a read.
  With two, a read captured at the edge of an older write sees the old word.
- A configuration access to a trace word must wait for the pipeline to
  drain, otherwise a read misses an update in flight and a write is
  overwritten by it. With exactly three cycles of forwarding, no result from
  before the access can reach a command after it.

The models leave out the scrub phase as a phase of its own (it is folded
into the end of the reverse phase), changes of the link enable between
steps, decay arithmetic (a trace is halved whenever its stamp is behind the
step), and values beyond 0 to 3. The bench covers each counterexample: an
early remote marker and a stalled link in ``chiplink``, increments three
cycles apart in ``same_trace``, and trace accesses during updates in
``ahb_load``.
