Pelister-SR interface
=====================

This document gives every port, word format and register of the router, with the
outcome wherever two requests can meet on one address or resource. Behaviour is
described in the specification. All multi-bit fields are unsigned, and bit 0 is
the least significant bit.

Handshakes
----------

Every stream port uses a valid and ready pair. A word is transferred in a cycle
in which valid and ready are both high at the rising edge of ``clk_router``.
Once valid is high, the sender must hold valid and data until the transfer.
Ready may rise and fall at any time. While ``rst_router_n`` is asserted, a
sender may lower valid. No input is ready while the logic behind it is in reset
or while ``router_ready`` is low. Every output of both levels leaves from a
register.

Top ports
---------

All ports except the AHB-Lite group are timed on ``clk_router``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_router``
     - in
     - 1
     - Router clock, 8.5 ns
   * - ``clk_fabric``
     - in
     - 1
     - Fabric clock for AHB-Lite, 13.333 ns, asynchronous to ``clk_router``
   * - ``rst_router_n``
     - in
     - 1
     - Router reset, active low, asserted asynchronously
   * - ``rst_fabric_n``
     - in
     - 1
     - Fabric reset, active low, asserted asynchronously
   * - ``cluC_in_valid``, ``cluC_in_ready``, ``cluC_in_data``
     - in, out, in
     - 1, 1, 32
     - Cluster input of cluster C (C = 0 to 3)
   * - ``cluC_out_valid``, ``cluC_out_ready``, ``cluC_out_data``
     - out, in, out
     - 1, 1, 32
     - Spike output to cluster C
   * - ``cluC_tw_valid``, ``cluC_tw_ready``, ``cluC_tw_data``
     - out, in, out
     - 1, 1, 32
     - Trace write-back output to cluster C
   * - ``chiplink_in_valid``, ``chiplink_in_ready``, ``chiplink_in_data``
     - in, out, in
     - 1, 1, 32
     - Chip link from the remote chip
   * - ``chiplink_out_valid``, ``chiplink_out_ready``, ``chiplink_out_data``
     - out, in, out
     - 1, 1, 32
     - Chip link to the remote chip
   * - ``ahb_hsel``
     - in
     - 1
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 32
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size, only 2 (word) is supported
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready (HREADY)
   * - ``ahb_hreadyout``
     - out
     - 1
     - Slave ready (HREADYOUT)
   * - ``ahb_hresp``
     - out
     - 1
     - Response, 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``ts_start_valid``, ``ts_start_ready``
     - in, out
     - 1, 1
     - Timestep start request and acceptance
   * - ``ts_phase``
     - out
     - 2
     - Current phase: 0 idle, 1 forward, 2 reverse, 3 scrub
   * - ``ts_step``
     - out
     - 16
     - Step counter, the number of the current or next step
   * - ``ts_done``
     - out
     - 1
     - High for one cycle when a step ends
   * - ``ts_ready``
     - out
     - 1
     - ``router_ready``
   * - ``bist_mode``
     - in
     - 1
     - Memory test mode, static, changes only while ``rst_router_n`` is asserted
   * - ``bist_mem``
     - in
     - 5
     - Memory select, see BIST
   * - ``bist_port``
     - in
     - 1
     - Port of a trace bank, 0 for A and 1 for B
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - Memory enable, write enable and read enable of the selected port
   * - ``bist_addr``
     - in
     - 9
     - Word address (bit 8 is unused on 256-word memories)
   * - ``bist_din``, ``bist_bm``
     - in
     - 32 each
     - Write data and bit mask. A 1 in ``bist_bm`` writes that bit.
   * - ``bist_dout``
     - out
     - 32
     - Read data
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Scan test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - Scan chains: bit 4p+k is chain k of partition p, bits 16 to 18 are the
       top's router chains and bit 19 the top's fabric chain

Partition ports
---------------

The partition ``psr_part`` has no parameter. Its copies differ only in the tied
``part_id`` input.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_router``, ``rst_router_n``
     - in
     - 1 each
     - Clock and the top's synchronized router reset, synchronized again inside
   * - ``part_id``
     - in
     - 2
     - Partition index, tied at the top
   * - ``clu_in_*``, ``clu_out_*``, ``clu_tw_*``
     - as top
     - 1, 1, 32
     - Cluster streams, joined to ``cluC_*`` of the top with buffers only
   * - ``xbar_out_valid``, ``xbar_out_ready``, ``xbar_out_data``
     - out, in, out
     - 1, 1, 32
     - Crossbar words toward the top
   * - ``xbar_in_valid``, ``xbar_in_ready``, ``xbar_in_data``
     - in, out, in
     - 1, 1, 32
     - Crossbar words from the top
   * - ``cfg_req``
     - in
     - 1
     - Configuration request, high for one cycle
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 12, 32
     - Request fields, valid with ``cfg_req`` and held until ``cfg_ack``
   * - ``cfg_ack``
     - out
     - 1
     - Request done, high for one cycle
   * - ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 32
     - Error flag and read data, valid with ``cfg_ack``
   * - ``seq_phase``, ``seq_step``
     - in
     - 2, 4
     - Phase from the sequencer and the current step modulo 16 (the stamp)
   * - ``seq_ready``
     - out
     - 1
     - The partition is out of reset and its init sweep is done
   * - ``seq_done``, ``seq_done_phase``
     - out
     - 1, 2
     - The phase given by ``seq_done_phase`` is done in this partition
   * - ``bist_mode``, ``bist_sel``, ``bist_mem``, ``bist_port``
     - in
     - 1, 1, 2, 1
     - BIST mode, this partition selected, memory within it, bank port
   * - ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``, ``bist_bm``
     - in
     - 1, 1, 1, 9, 32, 32
     - BIST access, as at the top
   * - ``bist_dout``
     - out
     - 32
     - BIST read data of the selected memory
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - The partition's four scan chains

Word formats
------------

On every link except the trace write-back, bits 31:30 give the word type. Bits
that no row names are sent as 0 and ignored on receipt.

Cluster input (``clu_in``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type (31:30)
     - Word
     - Fields
   * - 0
     - Spike
     - 8:0 source neuron
   * - 1
     - Post-synaptic spike
     - 8:0 neuron
   * - 2
     - End marker
     - 29 phase (0 end of forward, 1 end of reverse)
   * - 3
     - Malformed
     - Taken while the input is open, dropped and counted in ``WORD_ERR``

The partition's ready is a register, so it cannot depend on the type of the
word that waits. The input is open in the forward phase of the current step
until this cluster's end-of-forward marker is taken, and in the reverse phase
until its end-of-reverse marker is taken. The marker closes the input at the
edge at which it is taken, so a cluster that sends its words in the specified
order never has a word of the next phase taken early. A word that arrives out
of order while the input is open (a post-synaptic spike in the forward phase,
say) is taken into the two-word input buffer and waits there until its phase
opens, and the words behind it wait too. A malformed word is taken, dropped and
counted only while the input is open. A word out of order also holds back this
cluster's own end marker, so the phase cannot close, and only a router reset
clears the partition. A cluster must therefore send its words in the
specified order.

Spike output (``clu_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type (31:30)
     - Word
     - Fields
   * - 0
     - Spike
     - 26:24 source (0 to 3 partition, 4 chip link), 9:0 axon group
   * - 1
     - Learning header
     - 29:28 source partition, 27:19 neuron, 18:10 base word, 9:6 length minus
       one, 3:0 tag
   * - 2
     - Step marker
     - 29:28 kind (0 step start, 1 forward done, 2 reverse done), 3:0 step
       modulo 16

The partition sends a step start when it sees the forward phase open, a forward
done when it sees the reverse phase open, and a reverse done when it sees the
scrub phase open. Each step gives, in order: step start, its spikes, forward
done, its learning headers, reverse done.

Trace write-back (``clu_tw``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - Tag of the learning header that opened the group
   * - 27:25
     - Pair index, 0 for the base word
   * - 24
     - Last word of the group
   * - 23:12
     - Odd trace of the word (trace 2i+1 of the group)
   * - 11:0
     - Even trace of the word (trace 2i of the group)

For an odd length, the odd trace of the group's last word lies outside the group
and carries that word's decayed odd trace.

Crossbar (``xbar_out``, ``xbar_in``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type (31:30)
     - Word
     - Fields
   * - 0
     - Forward event
     - 29:25 destination mask (bit p partition p, bit 4 chip link), 24:22 source
       (0 to 3 partition, 4 chip link), 21:12 axon group, 11:4 chip-link index
   * - 1
     - Reverse event
     - 29:26 destination mask (partitions), 25:24 source partition, 23:15
       neuron, 14:6 base word, 5:2 length minus one
   * - 2
     - End marker
     - 29 phase, 26:24 source (0 to 3 partition, 4 chip link)

An end marker from a partition is written to all five outputs. An end marker
from the chip link is written to the four partitions.

Chip link
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - Type (31:30)
     - Word
   * - Out
     - 0
     - Forward event: bits 29:0 of the outbound map entry
   * - Out
     - 2
     - End-of-forward marker, all other bits 0
   * - In
     - 0
     - Forward event: bits 7:0 index the inbound map
   * - In
     - 2
     - End-of-forward marker of the remote chip
   * - In
     - 1, 3
     - Malformed: accepted, dropped and counted in ``LINK_ERR``

Table and memory entries
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Entry
   * - Forward table (by source neuron)
     - 4:0 destination mask, 14:5 axon group, 22:15 chip-link index
   * - Reverse table (by neuron)
     - 3:0 partition mask, 12:4 base word, 16:13 length minus one (1 to 16
       traces)
   * - Inbound map (by link index)
     - 3:0 partition mask, 13:4 axon group
   * - Outbound map (by chip-link index)
     - 29:0 sent on the link
   * - Trace word
     - 11:0 even trace value, 15:12 its stamp, 27:16 odd trace value, 31:28 its
       stamp

Every entry holds and reads back all 32 bits as written.

Axon group g addresses trace word g[9:1], which lies in bank g[1] at row g[9:2],
and the half g[0] of that word (0 even, 1 odd). A reverse group of length L starts
at its base word b and covers words b to b + ceil(L/2) - 1, modulo 512. Word w
lies in bank w[0] at row w[8:1].

AHB-Lite
--------

The slave supports single word transfers. A transfer starts when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a
zero-wait OKAY. A transfer with ``ahb_hsize`` other than 2, with
``ahb_haddr[1:0]`` other than 0, or to an unmapped address gets ERROR. An ERROR
response takes two cycles (``ahb_hresp`` high with ``ahb_hreadyout`` low, then
both high). An ERROR response can follow wait states. A size, alignment or
top-map decode error has none. An unlisted partition offset, and a router-side
access while ``router_ready`` is low, are refused after wait states. Every other
access is held in wait states until the router side has done it, so writes are
not posted and an OKAY write has taken effect.

Every mapped access, ``STATUS`` included, has at least one wait state. At idle,
with the rated clocks, the data phase of a router-side access has 7 to 9 wait
states for the top registers, 8 to 9 for the partition registers, and 9 to 11
for tables, maps and trace words. It has more while lookups or the trace unit
hold the port.

``ahb_hready`` must come from the bus interconnect, high while no data phase is
open. The slave notes the data phase that the bus gives it at every
``clk_fabric`` edge at which ``ahb_hready`` is high, also while it is in reset,
so ``ahb_hready`` must be high at one edge or more after power-up before
``rst_fabric_n`` is released. Tied to ``ahb_hreadyout`` alone, it stays low
through the first fabric reset, and the first response after it is undefined.

``ahb_hreadyout`` is low while the fabric reset is asserted and until the slave
leaves its reset synchronizer, at the second ``clk_fabric`` edge after
``rst_fabric_n`` rises. The bus can still take an address phase to the slave in
that time, up to and including that edge. Such an access, and an access whose
data phase is open when the fabric reset comes, ends with ERROR once the slave
leaves reset. An access taken in reset is not made, and a write that was in
progress when the reset came may or may not have taken effect. No access ends
OKAY without effect.

Bits 31:20 of ``ahb_haddr`` are not decoded.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Target
     - Domain
   * - 0x00000
     - ``STATUS``
     - fabric
   * - 0x00100 to 0x00108
     - Top registers
     - router
   * - 0x01000 to 0x013FC
     - Inbound map, entry (address - 0x01000) / 4
     - router
   * - 0x01400 to 0x017FC
     - Outbound map
     - router
   * - 0x40000 + 0x10000 p
     - Partition p space, offsets below
     - router

While ``router_ready`` is low, every router-side access gets ERROR. An access
that the router half has not answered when the router reset comes ends with
ERROR.

Partition space
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Target
   * - 0x0000 to 0x07FC
     - Forward table, entry offset / 4
   * - 0x0800 to 0x0FFC
     - Reverse table
   * - 0x1000 to 0x17FC
     - Trace word (offset - 0x1000) / 4, read and written raw
   * - 0x2000 to 0x2050
     - Partition registers

The configuration bus carries the offset bits 13:2 as ``cfg_addr``. Offsets with
bits 15:14 set, or inside the space but not listed, get ERROR.

Registers
---------

Writes to read-only bits are ignored. A counter saturates at its largest value,
and any write to it clears it.

Every register changes only at a rising edge of ``clk_router``. ``FWD_COUNT``,
``REV_COUNT`` and ``WORD_ERR`` count a word at the edge after the cluster input
takes it, when no word waits ahead of it (edge 1 of the latency count,
Pelister-SR specification, section Latency and throughput). A read returns the
value that the register holds after the edge at which the partition takes
``cfg_req``.

.. list-table:: Fabric and top registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00000
     - ``STATUS``
     - 0
     - 0
     - ``router_ready`` as seen in the fabric domain, read only
   * - 0x00100
     - ``CTRL``
     - 0
     - 0
     - Link enable, taken into use when the next step starts
   * - 0x00104
     - ``STEP``
     - 15:0, 17:16
     - 0
     - Step counter and current phase, read only
   * - 0x00108
     - ``LINK_ERR``
     - 15:0
     - 0
     - Malformed words received on the enabled chip link

.. list-table:: Partition registers (offsets)
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - 0x2000
     - ``TRACE_INC``
     - 11:0
     - 0x100
     - Added to a trace on each forward event, with saturation at 4095
   * - 0x2004 + 4 (d - 1)
     - ``DECAY[d]``, d = 1 to 15
     - 11:0
     - 4096 - 256 d
     - Decay factor for a stamp difference of d, in units of 1/4096
   * - 0x2040
     - ``MARKER_ERR``
     - 15:0
     - 0
     - Repeated or wrong-phase crossbar end markers
   * - 0x2044
     - ``WORD_ERR``
     - 15:0
     - 0
     - Malformed cluster input words
   * - 0x2048
     - ``FWD_COUNT``
     - 31:0
     - 0
     - Spikes accepted from the cluster
   * - 0x204C
     - ``REV_COUNT``
     - 31:0
     - 0
     - Post-synaptic spikes accepted from the cluster
   * - 0x2050
     - ``PART_STATUS``
     - 0, 3:2, 7:4, 10:8
     - 0
     - Init sweep done (0), phase seen (3:2), the step modulo 16 as ``ts_step``
       shows it, the current step or the next one between steps (7:4), next
       scrub block (10:8). Read only.

Configuration bus
-----------------

The top's configuration master sends at most one request at a time to a
partition. ``cfg_req`` is high for one cycle with its fields, and the fields stay
unchanged until ``cfg_ack``. The partition answers with ``cfg_ack`` high for one
cycle, with ``cfg_err`` and, for a read, ``cfg_rdata``. ``cfg_addr`` bits 11:9
select the target (0 forward table, 1 reverse table, 2 trace words, 4 registers)
and bits 8:0 the entry. The configuration master takes the same number of
cycles to reach each partition.

Sequencer signals
-----------------

``seq_phase`` and ``seq_step`` reach all four partitions through the same number
of register stages. A partition raises ``seq_done`` with ``seq_done_phase`` equal
to the phase that it sees once that phase is done, and lowers it when it sees
the next phase. The sequencer moves on only when every partition shows
``seq_done`` with ``seq_done_phase`` equal to the current phase, so a done level
left over from an earlier phase is never taken.

BIST
----

``bist_mem`` selects one of the 18 memories.

.. list-table::
   :header-rows: 1

   * - ``bist_mem``
     - Memory
   * - 4p + 0
     - Forward table of partition p
   * - 4p + 1
     - Reverse table of partition p
   * - 4p + 2
     - Trace bank 0 of partition p (port by ``bist_port``)
   * - 4p + 3
     - Trace bank 1 of partition p
   * - 16
     - Inbound map
   * - 17
     - Outbound map

While ``bist_mode`` is high, the selected memory has its BIST enable high, and a
trace bank has the BIST enables of both ports high, with the unselected port's
BIST memory enable low. Read data of a BIST read presented on the top's ports in
cycle n is on ``bist_dout`` in cycle n + 5, for every memory. Every change of
``bist_mem`` or ``bist_port`` must have one idle cycle (``bist_men`` low) before
and after it at the top's ports.

Outside BIST mode ``bist_dout`` still follows ``bist_mem`` with the same delay.
For a partition's forward or reverse table it then shows the table's read
register, which holds the entry of the last lookup or configuration read of that
table.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two updates of one trace word at any spacing
     - Applied in arrival order. The second sees the result of the first, at
       every spacing from 1 cycle on.
   * - A table write and a lookup of the same entry
     - Ordered at the table's port. In a cycle in which both want the port, the
       configuration access goes first, and the lookup reads the new entry in a
       later cycle.
   * - An AHB access to a trace word during traffic or scrub
     - The trace unit stops issuing, lets its pipeline empty, makes the access
       and resumes. The access sees every update issued before it and none after
       it.
   * - An AHB access to a map while the chip link uses it
     - As for a table: the configuration access takes the port first.
   * - BIST against functional access
     - ``bist_mode`` can change only while ``rst_router_n`` is asserted, and
       ``router_ready`` stays low while it is high, so no functional access or
       AHB access to a router-side address is made during BIST.
   * - ``ts_start_valid`` while a step is running
     - ``ts_start_ready`` stays low until the step has ended, and the request
       waits.
   * - A cluster word of the wrong phase
     - It waits, at the input or in the input buffer, until its phase opens.
   * - A ``TRACE_INC`` or ``DECAY`` write while trace updates are in flight
     - The order is free. An update issued around the write may use the old or
       the new value.
   * - A malformed cluster or link word
     - Accepted, dropped and counted.
   * - A repeated or wrong-phase crossbar end marker
     - Counted in ``MARKER_ERR`` and not counted toward done.
   * - A ``CTRL`` write during a step
     - The new link enable is taken into use at the next step start.
   * - A write to a counter in the cycle in which it counts
     - The write wins and the counter reads 0.
   * - A learning header and its group's write-back words
     - They are on independent outputs, and the write-back words can leave
       before the header.
   * - A fabric reset during a router-side access
     - The access ends with ERROR once the slave leaves reset. A write may or
       may not have taken effect. Every later access waits until the router
       half is idle.
   * - An address phase that the bus takes while the slave is in reset, up to
       and including the edge at which it leaves its reset synchronizer
     - The access ends with ERROR once the slave leaves reset and is not made.
   * - Two crossbar inputs that want one output in one cycle
     - Round-robin between the inputs of that output. Order is kept within
       each input and output pair, and between pairs it is free.
