Cowbridge-RTR interfaces
========================

This document gives what is seen at the ports and registers of ``rtr_slice`` and of its partition ``rtr_port``. The
function behind them is specified in ``doc/plan.rst``, which also states what a reset of each clock domain does and
which flits it loses.

In the tables, "rx" and "tx" name the port's own ``rx_clk`` and ``tx_clk``, "core" is ``core_clk``, "cfg" is
``cfg_clk`` and "async" marks an input that is synchronized inside. Every output is registered, and a few are also
ANDed with a synchronized reset, as stated below.

Slice ports
-----------

``rtr_slice`` has no parameters.

.. list-table:: Clocks and resets
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, for the top and every partition
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, ``core_clk`` divided by two, rising edges aligned
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low

Each link port *P* (``xpos``, ``xneg``, ``ypos``, ``yneg``) has the following ports, prefixed with *P* and an
underscore (for example ``ypos_rx_flit``).

.. list-table:: Link ports, for each P
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``P_rx_clk``
     - in
     - 1
     -
     - receive clock, 1.0 GHz, recovered by the PHY
   * - ``P_rx_rst_n``
     - in
     - 1
     - async
     - receive reset, active low
   * - ``P_rx_valid``
     - in
     - 1
     - rx
     - a flit is on ``P_rx_flit``
   * - ``P_rx_flit``
     - in
     - 272
     - rx
     - received flit
   * - ``P_rx_ready``
     - out
     - 1
     - rx
     - the receive FIFO takes a flit this cycle
   * - ``P_rx_credit``
     - out
     - 4
     - rx
     - one pulse returns one credit of VN *v* (bit *v*)
   * - ``P_rx_up``
     - out
     - 1
     - rx
     - receive side up
   * - ``P_rx_sender_up``
     - in
     - 1
     - async
     - the upstream transmitter's ``tx_sender_up``
   * - ``P_tx_clk``
     - in
     - 1
     -
     - transmit clock, 1.0 GHz, from the PHY transmit PLL
   * - ``P_tx_rst_n``
     - in
     - 1
     - async
     - transmit reset, active low
   * - ``P_tx_valid``
     - out
     - 1
     - tx
     - a flit is on ``P_tx_flit``
   * - ``P_tx_flit``
     - out
     - 272
     - tx
     - transmitted flit
   * - ``P_tx_ready``
     - in
     - 1
     - tx
     - the downstream takes the flit this cycle
   * - ``P_tx_credit``
     - in
     - 4
     - tx
     - one pulse brings one credit of VN *v* (bit *v*)
   * - ``P_tx_up``
     - in
     - 1
     - async
     - the downstream receiver's ``rx_up``
   * - ``P_tx_sender_up``
     - out
     - 1
     - tx
     - this transmitter is up, to the downstream's ``rx_sender_up``

Each host channel *C* (``host_in_req``, ``host_in_rsp``, ``host_out_req``, ``host_out_rsp``) has four ports, all on
``core_clk``.

.. list-table:: Host ports, for each C
   :header-rows: 1

   * - Port
     - Dir (in / out channels)
     - Width
     - Meaning
   * - ``C_valid``
     - in / out
     - 1
     - a flit is offered
   * - ``C_ready``
     - out / in
     - 1
     - the flit is taken this cycle
   * - ``C_data``
     - in / out
     - 256
     - flit bits 255:0
   * - ``C_sideband``
     - in / out
     - 16
     - flit bits 271:256

.. list-table:: Register port, all on ``cfg_clk``
   :header-rows: 1

   * - Channel
     - Ports, in
     - Ports, out
   * - write address
     - ``axi_awvalid``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``
     - ``axi_awready``
   * - write data
     - ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - ``axi_wready``
   * - write response
     - ``axi_bready``
     - ``axi_bvalid``, ``axi_bresp[1:0]``
   * - read address
     - ``axi_arvalid``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``
     - ``axi_arready``
   * - read data
     - ``axi_rready``
     - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``

.. list-table:: Scan ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_clk``
     - in
     - 1
     - shift clock, 200 MHz
   * - ``scan_mode``
     - in
     - 1
     - every clock mux selects ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 40
     - chain inputs, partition *k* on bits 8k+7:8k (``xpos`` 0, ``xneg`` 1, ``ypos`` 2, ``yneg`` 3), the top on 39:32
   * - ``scan_out``
     - out
     - 40
     - chain outputs, same order, low in the RTL

Partition ports
---------------

``rtr_port`` has one parameter, ``STAGING_DEPTH`` (2 to 6), whose default is the project's value. Ring ports carry a
slot of ``rtr_pkg::slot_t`` (283 bits, see the ring in ``doc/plan.rst``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock from the top's trunk tap, ungated
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, released through the partition's own synchronizer
   * - ``port_id``
     - in
     - 2
     - static
     - this copy's port index, tied at the top
   * - ``rx_clk``
     - in
     - 1
     -
     - receive clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - receive reset
   * - ``rx_valid``
     - in
     - 1
     - rx
     - a flit is on ``rx_flit``
   * - ``rx_flit``
     - in
     - 272
     - rx
     - received flit
   * - ``rx_ready``
     - out
     - 1
     - rx
     - high only with at least 3 entries free, ``rx_up`` high and neither side in reset
   * - ``rx_credit``
     - out
     - 4
     - rx
     - one pulse per VN returns one credit, at most one per VN a cycle
   * - ``rx_up``
     - out
     - 1
     - rx
     - receive side up
   * - ``rx_sender_up``
     - in
     - 1
     - async
     - the upstream transmitter's ``tx_sender_up``
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - transmit reset
   * - ``tx_valid``
     - out
     - 1
     - tx
     - a flit is on ``tx_flit``
   * - ``tx_flit``
     - out
     - 272
     - tx
     - from the clock-gated transmit output register
   * - ``tx_ready``
     - in
     - 1
     - tx
     - the flit is taken in a cycle with ``tx_valid`` and ``tx_ready`` high
   * - ``tx_credit``
     - in
     - 4
     - tx
     - one pulse per VN brings one credit from downstream
   * - ``tx_up``
     - in
     - 1
     - async
     - the downstream's ``rx_up``
   * - ``tx_sender_up``
     - out
     - 1
     - tx
     - high when the transmit and core sides are out of reset and the port is enabled
   * - ``port_enable``
     - in
     - 1
     - core
     - from ``PORT_ENABLE``, quasi-static. Low holds the link down in both directions
   * - ``ring_center_in``
     - in
     - 283
     - ring
     - outbound lane slot from the centre side
   * - ``ring_far_out``
     - out
     - 283
     - ring
     - outbound lane slot toward the far side, from the outbound station register
   * - ``ring_far_in``
     - in
     - 283
     - ring
     - inbound lane slot from the far side
   * - ``ring_center_out``
     - out
     - 283
     - ring
     - inbound lane slot toward the centre, from the inbound station register
   * - ``ring_hold_in``
     - in
     - 1
     - core
     - hold from the stations downstream on the lane: the top's two VN stations of the lane, a cycle later through a
       register of the top, and at an end partition also the near partition's
   * - ``ring_hold_out``
     - out
     - 1
     - core
     - hold to the farther partition (unused at the end partitions)
   * - ``ring_awake``
     - in
     - 1
     - core
     - slice-wide ring-awake from the top
   * - ``ring_busy``
     - out
     - 1
     - core
     - OR of the station valids and a non-empty insertion queue
   * - ``stage_grant``
     - out
     - 1
     - core
     - one pulse grants one staging entry to the top
   * - ``allow_give``
     - out
     - 4
     - core
     - one pulse per VN sets aside one downstream credit for the top
   * - ``allow_spend``
     - in
     - 4
     - core
     - one pulse per VN: the top spent one allowance credit of this port
   * - ``release_credit``
     - in
     - 4
     - core
     - one pulse per VN: one entry of this input's queue was freed in the turn buffer
   * - ``divert_clear``
     - in
     - 4
     - core
     - one pulse per VN: a diverted flit of this input was moved to escape and has left
   * - ``credit_count``
     - out
     - 20
     - core
     - downstream credits held per VN (``cnt + given``, 5 bits each, VN 0 in 4:0), saturating
   * - ``busy``
     - out
     - 1
     - core
     - the partition's regional gate is open
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - selects ``scan_clk`` in the three clock muxes
   * - ``scan_in``
     - in
     - 8
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan
     - chain outputs, low in the RTL

``rx_ready``, ``rx_up`` and ``rx_credit`` are ANDed with the receive side's synchronized reset, and ``tx_valid`` and
``tx_sender_up`` with the transmit side's. Each side's reset also carries the core reset, so these outputs fall as soon
as a reset of their side or a core reset is asserted. The first ``stage_grant`` pulse comes 5 cycles after the
partition's synchronized core reset is released.

A ring input passes through the station logic into the station register, whose output is the ring output, so every hop
takes one core cycle. The pulse inputs (``allow_spend``, ``release_credit``, ``divert_clear``) are registered on the
partition's ungated branch, so they are taken even while its regional gate is closed.

Link protocol
-------------

A flit is transferred on a rising edge of the link clock at which valid and ready are both high. The sender keeps valid
and the flit unchanged until the transfer. ``rx_ready`` is registered and does not depend on ``rx_valid``. It is low
while ``rx_up`` is low, and it falls as soon as a receive or core reset is asserted.

Credits are counted per VN. The upstream transmitter starts with no credits and sends a flit of VN *v* only while it
holds a credit of *v*, except the flits committed before a link fell (see below). Each ``rx_credit[v]`` pulse returns
one credit. Several VNs can pulse in one cycle, and one VN pulses at most once a cycle. Pulses come only while ``rx_up``
is high, and the first comes in the fifth ``rx_clk`` cycle of ``rx_up`` high at the earliest. A transmitter holds no
credits while its synchronized view of the downstream's ``rx_up`` is low and ignores credit pulses then.

The link comes up by the handshake in ``doc/plan.rst``. The receive side raises ``rx_up`` once the upstream's
``tx_sender_up`` (seen at ``rx_sender_up``) is high, the port is enabled and the core side has acknowledged. It then
returns one credit for every free entry of each VN, 24 when its queues are empty. ``rx_up`` falls, and the receive FIFO
is flushed, when ``rx_sender_up`` falls, the port is disabled or either side is reset.

The transmit side is the mirror image. ``tx_sender_up`` is high while the transmit and core sides are out of reset and
``port_enable`` is high. A flit on ``tx_flit`` stays there with ``tx_valid`` high until ``tx_ready`` takes it, as long
as ``tx_up`` is high. One cycle after its synchronized ``tx_up`` falls, the transmitter drops ``tx_valid`` and discards
the flits it has not yet transferred from its transmit FIFO, together with up to 3 flits already booked for that FIFO.
The other flits it had committed use the first credits of the next session (see Link handshake in ``doc/plan.rst``).
Flits committed before the link fell are sent as soon as the next session starts, ahead of its first credit, and take
the first credits that arrive. A new session starts once the transmitter sees ``tx_up`` high, its core has answered the
last session, however short, and its transmit FIFO has drained, and credits that arrive before then are held and
counted, not dropped. An upstream that drives a slice's receive port follows the same rules.

``rx_sender_up`` and ``tx_up`` are levels from another clock domain and are synchronized by two flops. Once ``tx_up``
falls, it stays low for at least 4 ``tx_clk`` cycles. It can be high for as little as one cycle. A link is up when both
ends agree, and either end can take it down.

An upstream never holds more than 24 credits of a VN, and once the traffic has drained it holds 24 of every VN
again.

Host protocol
-------------

A transfer happens on a ``core_clk`` edge at which valid and ready are both high. The source keeps valid and its data
until the transfer. The slice's readies are registered and never depend on valid in the same cycle. Host readies and
valids fall as soon as ``core_rst_n`` is asserted and stay low during the reset, and the input readies rise within
three ``core_clk`` cycles after ``core_rst_n`` is released. The input readies do not depend on the host region's clock gate.

An injected flit is ``{C_sideband, C_data}``, with sideband bit 13 (the class bit of the VN) replaced by the channel's
class, 0 for ``host_in_req`` and 1 for ``host_in_rsp``. Bit 12 (escape) and every other field are kept. The host sets
the direction bits and the hop count of each dimension to the number of links to cross. A flit with both counts zero
returns to the host ejection channel of its class. ``host_in_C_ready`` is high while the channel's two-entry input
register has room.

An ejected flit of class *c* is offered on ``host_out_req`` (class 0) or ``host_out_rsp`` (class 1), with both hop
counts zero, its type, and the VN it arrived on (the escape VN of its class after a move). ``host_out_C_valid`` is high
while the channel's four-entry ejection queue is not empty. The host may hold off requests for any time but must take
responses within bounded time.

Flits of one VN from one input leave to the host in arrival order, and flits of one host channel and VN leave to each
output in injection order. The order rules for the link ports are given in ``doc/plan.rst`` (Order).

Register port
-------------

The register port is an AXI4-Lite slave on ``cfg_clk`` with 12-bit byte addresses and 32-bit registers. Address bits
1:0 and the protection inputs are ignored. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are registered. Each
channel holds one access at a time, so ``axi_awready`` and ``axi_wready`` stay low from their handshake until the
``axi_bvalid`` handshake, and ``axi_arready`` stays low from its handshake until the ``axi_rvalid`` handshake. Write
address and write data are taken in either order or together.

A read returns the register's value at the edge one ``cfg_clk`` cycle after its address handshake, and ``axi_rvalid``
rises at that edge. A write takes effect at the edge one cycle after the later of its two handshakes, and
``axi_bvalid`` rises at that edge. A read whose address handshake falls on the same edge as the later handshake of a
write to that register returns the value before the write.

Byte strobes apply to read-write registers. A write to a write-clear register with at least one strobe set clears it
whatever its data. Reserved bits read 0 and ignore writes.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Outcome
     - Response
   * - read of a mapped register
     - value
     - OKAY (0)
   * - write to a read-write register
     - written under the strobes
     - OKAY
   * - write to a read-only register
     - ignored
     - OKAY
   * - write to a write-clear register
     - cleared if a strobe is set, otherwise ignored
     - OKAY
   * - read of an unmapped address
     - 0
     - SLVERR (2)
   * - write to an unmapped address
     - ignored
     - SLVERR

The configuration registers are in the ``cfg_clk`` domain and drive the core directly. Counters, the error log, status
and credits are in the core domain and are sampled directly, because ``cfg_clk`` is synchronous at half rate. A clear
reaches the core within one ``cfg_clk`` cycle, so a read after the write response no longer sees the cleared events. All
ready and valid outputs of the port fall as soon as ``cfg_rst_n`` is asserted and stay low during the reset, and the
readies rise within three ``cfg_clk`` cycles after ``cfg_rst_n`` is released. A master that raises valid in the first
cycle after the release keeps it until the handshake.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read-only
     - 0x5254_5201
     - 31:0 identifier
   * - 0x004
     - ``PORT_ENABLE``
     - read-write
     - 0x0000_000F
     - 3:0 enable of port *p* in bit *p*
   * - 0x008
     - ``ADAPTIVE_TIMEOUT``
     - read-write
     - 0x0000_0040
     - 9:0 cycles a WRITTEN adaptive head waits before it moves to escape
   * - 0x00C
     - ``STATUS``
     - read-only
     - 0
     - see below
   * - 0x010
     - ``ECC_CORRECTED``
     - read-only, write clears
     - 0
     - 15:0 corrected turn-buffer words, saturating
   * - 0x014
     - ``ECC_UNCORRECTABLE``
     - read-only, write clears
     - 0
     - 15:0 uncorrectable turn-buffer words, saturating
   * - 0x018
     - ``ECC_LOG``
     - read-only, write clears
     - 0
     - 31 valid, 25:24 VN, 22:16 entry, 9:0 syndrome of the last uncorrectable word
   * - 0x01C
     - ``PARITY_ERRORS``
     - read-only, write clears
     - 0
     - 15:0 header-copy parity errors (flits dropped), saturating
   * - 0x020
     - ``MOVES``
     - read-only, write clears
     - 0
     - 15:0 adaptive-to-escape moves, saturating, counted when a moved flit is read
   * - 0x030 + 4 *p*
     - ``CREDITS_p``
     - read-only
     - 0
     - downstream credits of port *p* (``credit_count``), VN *v* in bits 8v+4:8v

Addresses 0x024 to 0x02C and 0x040 to 0xFFC are unmapped.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Meaning
   * - 3:0
     - ``rx_up`` of port *p* in bit *p*
   * - 7:4
     - ``tx_up`` (synchronized) of port *p* in bit 4 + *p*
   * - 8
     - ring-awake
   * - 12:9
     - regional gate of partition *p* open, in bit 9 + *p*
   * - 13
     - ring region gate open
   * - 14
     - buffer region gate open
   * - 15
     - host region gate open

``ECC_LOG`` is overwritten by every uncorrectable word, and its entry field is the entry (0 to 127) in the turn buffer
of that VN.

Concurrent requests
-------------------

The table gives the outcome wherever requests meet on one address or resource in one cycle. Where it says the order is
free, a test must accept either outcome.

.. list-table::
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
   * - two inbound stations of one lane, both with a flit waiting
     - an empty slot
     - The farther station inserts first. A nearer station whose head has waited 4 cycles raises its hold, and while it
       is high the farther station leaves every empty slot alone.
   * - a top VN station and the partitions feeding its lane, both with a flit waiting
     - an empty slot
     - The partitions insert first. A top station whose head has waited 4 cycles raises its hold, and while it is high
       the lane's other VN station leaves every empty slot alone. Both partitions of the lane see the hold one cycle
       later and keep it one cycle longer.
   * - the VN's stations on lane 0 and lane 1 and the host input register
     - one VN's write port
     - A flit with the retry mark wins over an unmarked flit and the host, and of two marked flits lane 0's wins.
       Otherwise round robin, the last winner lowest, in the order lane 0, lane 1,
       host after reset. A host head that has lost for 8 cycles in a row wins next. A refused flit stays on the ring
       with the retry mark and meets the VN's station on the other lane. A losing host head stays in its input
       register.
   * - a read and a write of one VN
     - one SRAM bank
     - The read goes first. The write waits one cycle in the write register, the next cycle's read avoids that bank,
       and the VN takes no new write while the write register holds.
   * - a straight return and a release of one input and VN
     - the upstream credit count
     - Both count. The Gray count steps once a core cycle, so two ``rx_credit`` pulses follow on separate cycles.
   * - two releases of one input and VN
     - the release pulse
     - Cannot happen. A queue head advances by one entry a cycle at most.
   * - a straight flit and a staging flit
     - one output register
     - Round robin, and the turn passes only when both wanted the cycle. The straight flit has the first turn after
       reset. The staging flit yields even in its turn while a ring-bound flit is one of the two receive FIFO entries
       behind the straight head. The straight flit keeps its 4-cycle bound because the FIFO is read only once its slot
       is booked.
   * - a read selected for the host, a reservation at the VN station ahead of the host station and a direct ejection
       at the host station of the other lane, one class
     - the class's ejection queue
     - Each needs a permit granted in the cycle before, one free entry each: the read first, then reservation and
       direct by turns. A flit without its permit is declined and goes to the turn buffer, a read without it is not
       selected.
   * - arrivals at the host stations of both lanes, one class
     - the class's ejection queue
     - Both are written, lane 0's first.
   * - a host input register head whose VN's host queue is full
     - the host queue
     - The head waits. When the two-entry register is full, ready falls. A flit of the same class behind the head waits
       too, even if its own VN has room. The other class is not affected.
   * - selections of several heads
     - one VN's read port, one insertion queue, one output port
     - At most one read per VN, one per insertion queue and one per output port each cycle. Between the two classes of
       a lane, a port's turn passes after each read for it. The choice among eligible heads is free.
   * - a grant pulse and a selection for one port
     - ``grant[p]``
     - Both apply.
   * - an allowance pulse and a selection for one port and VN
     - ``allowance[p][v]``
     - Both apply.
   * - a decline and a turn-buffer result for one input and VN
     - ``pending_host``
     - Both apply.
   * - a ``divert_clear`` pulse and a diverted flit leaving the output register, one VN
     - ``divert_out[v]``
     - Both apply.
   * - an AXI read and write of one register
     - the register
     - The read returns the value before the write.
   * - a write-clear and a counted event
     - a counter or the log
     - The order is free. The register reads 0 or 1 (or the new event's log) afterwards.
   * - errors at two or more of the four decoders
     - the error counters and log
     - Every event is counted. Which one the log keeps is free.

Macro models and fault injection
--------------------------------

The SRAM macros are simulated with the project's models ``models/fakeram7_64x256.sv`` and ``models/fakeram7_64x28.sv``.
Each is a synchronous single-port memory with pins ``clk``, ``ce_in``, ``we_in``, ``addr_in[5:0]``, ``wd_in`` and
``rd_out``. A rising edge with ``ce_in`` and ``we_in`` writes the word. A rising edge with ``ce_in`` and not ``we_in``
loads ``rd_out`` with the word, which holds otherwise. A word that was never written reads as unknown.

Instance names are part of this interface. Inside ``u_buffer`` of ``rtr_slice``, the turn buffer of VN *v* is a
generate block or instance whose hierarchical name contains ``vn<v>`` (``vn0`` to ``vn3``). It holds four wrappers
named ``u_data_even``, ``u_data_odd``, ``u_side_even`` and ``u_side_odd``, and each wrapper holds its macro as
``u_macro``.

The testbench package ``rtr_fault_pkg`` (``tb/rtr_fault_pkg.sv``) corrupts one turn-buffer word at a time.

.. list-table::
   :header-rows: 1

   * - Variable
     - Type
     - Set by
     - Meaning
   * - ``key``
     - ``logic [31:0]``
     - testbench
     - data bits 31:0 of the flit to corrupt
   * - ``key_armed``
     - ``bit``
     - testbench, cleared by the model
     - arms one corruption
   * - ``data_flip``
     - ``logic [255:0]``
     - testbench
     - XORed into the stored data word
   * - ``side_flip``
     - ``logic [27:0]``
     - testbench
     - XORed into the side word when it is read (sideband in 15:0, check bits in 25:16)
   * - ``side_path``
     - ``string``
     - data model
     - the sibling side macro's instance path
   * - ``side_addr``
     - ``int``
     - data model
     - the address of the corrupted word
   * - ``injected``
     - ``int unsigned``
     - data model
     - corruptions done

A 64x256 model that writes a word with ``key_armed`` set and ``wd_in[31:0]`` equal to ``key`` stores ``wd_in ^
data_flip``. It sets ``side_path`` to its own path with ``u_data_`` replaced by ``u_side_``, ``side_addr`` to the
address, clears ``key_armed`` and increments ``injected``. The 64x28 model whose path equals ``side_path`` returns
``stored ^ side_flip`` on its next read of ``side_addr`` and then clears ``side_path``. Keys must be unique per flit in
a test. Sideband bits of ``side_flip`` map to the flit as bit *i* to flit bit 256 + *i* (type 15:14, VN 13:12, X
direction 11, X hops 10:6, Y direction 5, Y hops 4:0).

.. list-table:: Expected outcome of a corrupted word
   :header-rows: 1

   * - Corruption
     - Flit delivered
     - Registers
   * - one bit in data, sideband or check bits
     - unchanged, apart from the normal hop decrement
     - ``ECC_CORRECTED`` plus 1
   * - two bits anywhere in the word
     - type poisoned, routing header and VN as if uncorrupted (from the control copy), data unspecified
     - ``ECC_UNCORRECTABLE`` plus 1, ``ECC_LOG`` valid with the VN, entry and the decoder's syndrome

A poisoned flit is routed and delivered like any other and returns its credit. Header-copy parity errors cannot be
injected through the models, so the flit drop on a parity error is not covered by this interface.
