Cowbridge-RTR slice specification
=================================

Cowbridge-RTR is one slice of a torus switch chip. It routes 272-bit flits between four link ports and a host port
at 1.125 GHz in ASAP7. The chip carries four slices, one per network plane, and each slice sits in a strip between the
chip's PHY adapters and its host interface. The slice is a top level, ``rtr_slice``, that holds four copies of one
hardened port partition, ``rtr_port``, and 16 SRAM macros. Flits that change direction or leave for the host cross a
ring of registers into turn buffers at the top. The ring of buffers follows the "Cellular Router" thesis, Chapter 6
(sections 6.2.1 and 6.2.2 for the ring, 6.4.4 and 6.4.5 for deadlock in the ring and adaptive routing).

Ports, protocols and registers are specified in ``doc/interface.rst``. The review of this plan and the tests that cover
it are listed in ``doc/design_review.rst``.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells at synthesis
   * - top
     - ``rtr_slice``
     - one
     - 62,403 of its own, partitions as black boxes
   * - port partition
     - ``rtr_port``
     - ``u_port_xpos``, ``u_port_xneg``, ``u_port_ypos``, ``u_port_yneg``
     - 21,199 each

The slice synthesizes to 147,199 cells in all, against 112,000 in the first estimate (see Sizes and margins). A
partition serves one direction of travel. For example ``u_port_xpos`` receives flits that travel in +X from the -X
neighbour and sends them on to the +X neighbour. Ports are numbered as follows, so that bit 1 of the index selects the
Y dimension and bit 0 the negative direction.

.. list-table::
   :header-rows: 1

   * - Index
     - Port
   * - 0
     - ``xpos``
   * - 1
     - ``xneg``
   * - 2
     - ``ypos``
   * - 3
     - ``yneg``

The host is not a port index and has signals of its own. The partition has one parameter, ``STAGING_DEPTH`` (2 to 6),
whose default in the RTL is 6. The top never overrides it. Every figure below that depends on it names it.

Flit
----

Every flit is a whole packet of 272 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 271:270
     - type
     - 0 data, 1 poisoned, 2 and 3 reserved (carried unchanged)
   * - 269:268
     - virtual network (VN)
     - 0 request adaptive, 1 request escape, 2 response adaptive, 3 response escape
   * - 267
     - X direction
     - 1 is +X
   * - 266:262
     - X hops
     - hops left in X
   * - 261
     - Y direction
     - 1 is +Y
   * - 260:256
     - Y hops
     - hops left in Y
   * - 255:0
     - data
     -

Bits 271:256 are the sideband, and bits 267:256 are the routing header. Bit 269 of the flit is the class (request or
response) and bit 268 marks the escape VN.

The host writes the direction bits and hop counts at injection, and no router changes a direction bit. A flit with hops
left in a dimension travels in that dimension in the direction of its bit. Its X output is ``xpos`` when the X direction
bit is 1 and ``xneg`` otherwise, and likewise for Y. A partition decrements the hop count of its own dimension when it
loads a flit into its output register, so a flit that leaves port *p* carries one hop fewer in *p*'s dimension than
when it was routed. A flit whose two counts are zero ejects to the host. The top never addresses a flit to a partition
whose dimension count is zero, so a partition never sends one.

Port partition
--------------

A flit crosses the partition by one of two paths. A flit that continues in the partition's dimension normally goes
straight from the receive FIFO to the output register. Every other flit is ring-bound. It is inserted into the ring and
reaches the top, and flits for this port come back from the ring into the staging queue, which shares the output
register with the straight path.

.. list-table:: Fixed latencies
   :header-rows: 1

   * - Step
     - Latency
   * - straight path, receive FIFO read to transmit FIFO write
     - at most 4 core cycles
   * - output register booking ahead of its load
     - 2 core cycles
   * - one ring hop
     - 1 core cycle
   * - clock-domain synchronizer
     - 2 flops
   * - closed regional gate, from the core side's synchronized write pointer showing a flit to the gated registers'
       first edge
     - 2 core cycles (the enable register, then the clock gate)
   * - first staging grant after the partition's synchronized core reset is released
     - 5 core cycles, then one grant a cycle

Receive FIFO
^^^^^^^^^^^^

The receive FIFO holds 16 flits. It is written on ``rx_clk``, each entry behind its own clock gate, and read on the
core clock. Its pointers are Gray coded and cross through two-flop synchronizers. ``rx_ready`` is registered and is high
only while at least 3 entries are free, the link is up and neither side is in reset. A registered ready that falls at
that level can never let a flit in without room.

Route stage
^^^^^^^^^^^

The route stage looks at the FIFO head. Let *v* be its VN and *h* its hop count in the partition's own dimension.

* *h* is not zero, no diverted flit of *v* is outstanding (``divert_out[v]`` is zero) and an uncommitted downstream
  credit of *v* is free (``cnt[v]`` at least 1). The flit goes straight. It consumes one credit of ``cnt[v]`` and its
  upstream credit is returned at once. The FIFO is read only once the output register has been booked for it. When the
  booking is not available the head waits. Output contention never diverts a flit.
* *h* is not zero and ``cnt[v]`` is zero or ``divert_out[v]`` is not zero. The flit is diverted onto the ring with the
  diverted mark and ``divert_out[v]`` is incremented. It keeps its output, which is the port it came in on.
* *h* is zero. The flit is ring-bound (turning or ejecting) without the diverted mark.

A ring-bound or diverted flit is read from the FIFO only when the insertion queue has a free entry. It is given the next
entry of this input's turn-buffer queue for its VN, ``tail[v]`` (0 to 23, wrapping), and ``tail[v]`` is incremented.
The link credit that the upstream spent on the flit guarantees that the entry is free.

``divert_out[v]`` is decremented when a flit with the diverted mark leaves the output register, and on a
``divert_clear[v]`` pulse from the top (see Adaptive-to-escape move).

Insertion queue and inbound station
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The insertion queue holds 4 ring-bound flits with their entry and diverted mark, so a wait for a ring slot does not
stop straight traffic. The inbound station takes the slot arriving from the far side. It inserts the queue head when
that slot is empty, insertion is allowed (see Ring-awake) and no hold from the nearer station is asserted. The inserted
slot is valid, inbound, carries this port as source, the entry and the diverted mark.

Outbound station and staging queue
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The outbound station takes the slot arriving from the centre side. A valid outbound slot addressed to this port is
removed into the staging queue and leaves the station empty. Every other slot passes unchanged. The staging queue is a
FIFO of ``STAGING_DEPTH`` entries. The top sends a flit only against a staging grant, so the queue never overflows.

Output register and transmit FIFO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The output register takes at most one flit a cycle, from the straight path or from the staging head, and each cycle is
booked two cycles ahead. The two sides take turns, and the turn passes only when both wanted the cycle, so a side that
books a cycle alone keeps its turn. The straight path has the first turn after reset. In its own turn the staging head
still yields while a ring-bound flit is one of the two receive FIFO entries behind the straight head. That flit frees a
cycle for the staging head within two cycles, whereas a cycle taken from the straight head is lost to the route stage
for good. Plain alternation held the workload to about 858 flits per 1,000 cycles.

A cycle is booked only when the transmit FIFO has room, counting the flits booked or in the output register and not
yet written. The room follows the read pointer as synchronized in this cycle, because one more cycle on that loop
empties the FIFO at line rate. Each staging entry freed by the output register sends one ``stage_grant`` pulse to the
top.

The transmit FIFO holds 8 flits. It is written on the core clock with a clock gate per entry and read on ``tx_clk``
with Gray pointers. The transmit output register (``tx_valid``, ``tx_flit``) is on ``tx_clk`` and is clock-gated by its
load. A flit stays on ``tx_flit`` with ``tx_valid`` high until ``tx_ready`` takes it.

Ring
----

The ring is one cycle of 14 registers. Each partition holds two stations, an outbound station on the lane that runs
away from the centre and an inbound station on the lane that runs back. At the end partitions (``xneg`` and ``yneg``)
the outbound lane loops back into the inbound lane at the top level. The top holds two lanes of three stations each,
one register per station. A slot moves one register a cycle, in this order:

#. top lane 0 (west to east): request station, host station, response station
#. ``ypos`` outbound station
#. ``yneg`` outbound station, then the loop
#. ``yneg`` inbound station
#. ``ypos`` inbound station
#. top lane 1 (east to west): response station, host station, request station
#. ``xpos`` outbound station
#. ``xneg`` outbound station, then the loop
#. ``xneg`` inbound station
#. ``xpos`` inbound station, then back to the request station of lane 0

Lane 0 brings the inbound flits of the west partitions (``xpos``, ``xneg``) into the top and carries outbound flits to
the east partitions (``ypos``, ``yneg``). Lane 1 brings the east partitions' flits and carries flits to the west ones. A
VN station writes an inbound flit of its VNs from any source, since a flit that one station of its VN could not write
goes on round the ring to the other lane. An outbound slot addressed to a partition passes the top stations after the
one that inserted it unchanged and is removed at its destination, so it never returns to the top. An outbound slot for
the host is removed by the host station, one hop after the station that inserts it.

An inbound flit is host-bound when both its hop counts are zero. Every other inbound flit, turning or diverted, is
called turning below.

.. list-table:: Ring slot, 283 bits (``rtr_pkg::slot_t``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 282
     - valid
     - the slot holds a flit
   * - 281
     - outbound
     - 1 inserted by the top (for a partition's staging queue, or a read for the host station), 0 travelling to the
       top
   * - 280:279
     - port
     - inbound: source port. Outbound: destination port, or for a read for the host the input port of the queue it
       was read from (0 for the host queue)
   * - 278:274
     - entry
     - inbound: the flit's entry (0 to 23) in its source's queue of its VN. Outbound for the host: bit 276 is set for
       a read from an input queue and bits 275:274 hold the VN it was read from
   * - 273
     - diverted
     - inbound turning: a straight flit diverted for lack of credit. Inbound host-bound: the retry mark. Outbound:
       the diverted mark from the turn buffer
   * - 272
     - declined
     - inbound turning: the retry mark. Inbound host-bound: declined once by the station that decides it. Outbound:
       a read for the host
   * - 271:0
     - flit
     -

An outbound slot for a partition carries zeros in entry and declined, and one for the host zeros in entry bits 278:277.
The partitions' ring pins have no spare bit, so the retry mark of a flit that lost its VN's write port (see Turn
buffers) rides in the flag that its kind leaves unused. A turning flit is never declined, and a host-bound flit is
never diverted.

Stations that insert on one lane compete for its empty slots, and the station upstream sees each slot first. To avoid
starving a station downstream, a station whose insertion queue head has waited 4 cycles or more raises
``ring_hold_out`` (registered) and keeps it high while the head waits. It drives ``ring_hold_in`` of the station
upstream on the same lane, which then leaves every empty slot alone while its ``ring_hold_in`` is high. The top's VN
stations take part in the same way. On each lane the last VN station holds the first, and both hold the two partitions
that feed the lane (``xpos`` and ``xneg`` for lane 0, ``ypos`` and ``yneg`` for lane 1). The near partition's
``ring_hold_in`` is the OR of the two stations' holds, taken a cycle later from a register between the lane's two
partitions, and the end partition's is that register with the near partition's own ``ring_hold_out``, so an idle near
partition does not leave the end partition free to fill every slot. A lane's last station stands at the far end of the
centre from the partitions that feed the lane, some 300 um from the near partition's pin and 450 um from the end
partition's, and the wire did not reach them in one cycle; the hold only spreads empty slots, so the cycle of delay
costs a waiting head at most one slot each time the hold rises. The end partitions' ``ring_hold_out`` is unused. The host stations never insert, so they neither raise nor obey a hold.

Top
---

The top's six stations stand in the ring band beside what they serve. A VN station serves the two VNs of one class and
stands at the foot of their turn buffers, and the host station stands under the host logic in the middle.

.. list-table:: Top stations in lane order
   :header-rows: 1

   * - Lane
     - Instance
     - Serves
     - Place on the lane
   * - 0
     - ``u_request_station0``
     - VN 0 and 1
     - ahead of the host station
   * - 0
     - ``u_host_station0``
     - host
     -
   * - 0
     - ``u_response_station0``
     - VN 2 and 3
     - after the host station
   * - 1
     - ``u_response_station1``
     - VN 2 and 3
     - ahead of the host station
   * - 1
     - ``u_host_station1``
     - host
     -
   * - 1
     - ``u_request_station1``
     - VN 0 and 1
     - after the host station

The host logic (``u_host``) holds the host input registers, the ejection queues, one room arbiter per class and the
pending counts. The buffer (``u_buffer``) holds the four turn buffers, the selector and one read pipeline per class.

A host-bound flit is decided once, at the first station on its lane that decides for its class. That is the VN station
ahead of the host station for that station's class, and the host station for the other class. On lane 0 a request flit
from the west is decided at the request station and a response flit at the host station. On lane 1 a response flit
from the east is decided at the response station and a request flit at the host station. A flit declined there is
written into the turn buffer like a turning flit, and ``pending_host[src][vn]`` of its input and VN counts it until
its read reaches the host station (Host port).

VN stations
^^^^^^^^^^^

A VN station acts on the slot that reaches it as follows. Its VNs are the two VNs of its class.

.. list-table::
   :header-rows: 1

   * - Slot
     - Action
   * - inbound turning flit of its VNs
     - requests the VN's write port for the entry named in the slot
   * - inbound host-bound flit of its VNs, declined
     - requests the VN's write port
   * - inbound host-bound flit of its VNs, not declined (reaches only the station ahead of the host station)
     - passes it on when the reservation permit of its class is set and ``pending_host[src][vn]`` is zero, which
       makes the reservation. Otherwise declines it (``pending_host[src][vn]`` + 1) and requests the write port.
   * - any other slot
     - passes it on unchanged

The station ahead of the host station requests the write port for every inbound flit of its VNs, and when it passes a
host-bound flit on it cancels the request late in the cycle. The port then stays idle in that cycle. The request thus
reaches the port before the reservation is decided, so the other lane's station does not wait for it through the
shared port. A written flit leaves the slot empty. A flit that the write port refuses goes on round the ring with the
retry mark,
which is the declined flag of a turning flit and the diverted flag of a host-bound one (whose declined flag is set as
well). The host station takes a flit passed on with a reservation in the next cycle.

Each VN station has an insertion queue of 4 entries, filled by the corrected reads of its two VNs for its lane (see
Read pipeline). The station inserts when all of the following hold:

* the slot reaching it is empty, or holds a flit that the station writes in this cycle
* ring-awake has been high for the last 8 consecutive cycles (see Ring-awake)
* its ``ring_hold_in`` is low
* its queue holds a read, or a read reaches the station in this cycle

It inserts the queue head, or with the queue empty the read that arrives in this cycle, so that a read can go from the
decoder straight into the slot. A read for a port becomes a valid outbound slot addressed to that port, with the
diverted mark of the read. A read for the host becomes an outbound slot with declined set, the read's input port in
port and the read's source in entry (see Ring). Only the class's station ahead of the host station carries reads for
the host, and the host station removes them one hop later. Every insertion returns one credit of the queue to the
selector.

Host station
^^^^^^^^^^^^

The host station acts on the slot that reaches it as follows. The class ahead is the class whose VN station stands
ahead of the host station on this lane (request on lane 0, response on lane 1).

.. list-table::
   :header-rows: 1

   * - Slot
     - Action
   * - outbound with declined set (a read for the host)
     - removes it into the ejection queue of its class, whose room was claimed when the read was selected. A read from
       an input queue decrements ``pending_host`` of its input port and VN.
   * - inbound host-bound flit of the class ahead, not declined
     - removes it into the ejection queue, whose room the VN station ahead reserved in the cycle before
   * - inbound host-bound flit of the other class, not declined
     - removes it when the direct permit of its class is set and ``pending_host[src][vn]`` is zero. Otherwise declines
       it (``pending_host[src][vn]`` + 1), and the flit goes on to its VN station.
   * - any other slot
     - passes it on unchanged

A flit removed from an inbound slot never enters the turn buffer. The host station registers its input port, VN and
entry, and in the next cycle the VN's turn buffer marks that entry SKIPPED. The link credit returns when the queue
head passes the entry (see Turn buffers).

Turn buffers
^^^^^^^^^^^^

Each VN has one turn buffer of 128 entries in four single-port SRAMs: two 64x256 data banks (even and odd) and two
64x28 side banks. Entry *n* is in bank *n* mod 2 at address *n* / 2. The side word holds the sideband in bits 15:0, the
10 check bits in bits 25:16 and zeros in bits 27:26. The check bits are a Hsiao (272, 10) SEC-DED code over all 272
flit bits, computed by one encoder per VN from its write register as the SRAM is written.

A turn buffer holds five FIFO queues in fixed regions.

.. list-table::
   :header-rows: 1

   * - Queue
     - Entries
   * - input port *p*
     - 24 *p* to 24 *p* + 23
   * - host injection
     - 96 to 127

A queue per source keeps one input's flits in order and stops a flit that waits for one output from blocking another
input. The partition is the only writer of its queues, so it assigns the entry of each of its ring-bound flits.

Three sources request a VN's write port: its station on lane 0, its station on lane 1 and the host input register of
its class. A station's flit with the retry mark wins over an unmarked flit and over the host register. When the flits
of both lanes are marked, lane 0's wins. A refused flit meets its VN's station on the other lane next, so a marked flit
is written by its next visit to lane 0's station at the latest, unless the write register is held or the host is
owed the port. Without a mark the port goes round robin, the last winner lowest, in the order lane 0,
lane 1, host after reset, and the round robin moves only on a write without a mark. A host head that has lost the port
for 8 cycles in a row wins it in the next, ahead of marked flits, so that a VN whose ring flits keep the port busy
cannot hold off host injection of its class without bound. The two stations of a VN are an
odd number of hops apart on the ring, so a priority that alternated by cycle, or by a toggle between two marked flits,
could refuse the same flit every time.
The source assigned the entry, so a late write cannot reorder a queue.

The write port winner is registered into the VN's write register, which writes the SRAM in the next cycle. When the read
of that cycle uses the same bank, the read goes first. The write then waits one cycle in the write register (holding),
and the read side avoids that bank in the following cycle. While the write register is full and holding, the VN accepts
no new write, and a station's flit refused for that reason goes on with the retry mark like any other. The entry
becomes WRITTEN in the cycle the SRAM write happens, and the control copy of its header (12 routing bits, the diverted
mark and a parity bit) is written with it. The diverted mark is stored only for a turning flit, since the diverted
flag of a host-bound flit is its retry mark.

Each entry of the input queues is EMPTY, WRITTEN or SKIPPED. Each queue has a head pointer, which advances by at most
one entry a cycle. A SKIPPED head advances and sends one ``release_credit`` pulse for its input and VN. A WRITTEN head
advances when the selector reads it, with a ``release_credit`` pulse for an input queue or a freed host entry for the
host queue. A queue's head is read only once its entry is WRITTEN.

Output selection
^^^^^^^^^^^^^^^^

The selector fills the four insertion queues of the VN stations. A VN's reads go to the stations of its class: reads
for ``ypos`` and ``yneg`` to its station on lane 0, and reads for ``xpos`` and ``xneg`` to its station on lane 1.
Reads for the host go to the station on the lane toward the host station, which is lane 0 for the request class and
lane 1 for the response class. Each cycle the selector reads at most one head per VN, fills each insertion queue at
most once and picks at most once for each output port. A VN whose write register is holding blocks only reads of the
held bank.

A head's wanted output and its allowance need follow from its state, and the first row that matches applies.

.. list-table::
   :header-rows: 1

   * - Head
     - Output
     - Allowance needed
   * - both hop counts zero
     - the host, with the read permit of its class (see Host port)
     - none
   * - diverted, not moved
     - its source port (it continues)
     - 1
   * - escape VN, or adaptive and moved
     - dimension order, X before Y
     - 2, since it enters a dimension
   * - adaptive, not moved
     - any productive output (X if X hops are left, Y if Y hops are left)
     - 1

Port *p* is eligible when the top holds a staging grant of *p*, enough allowance credits of *p* for the VN the flit
leaves on, and room in the insertion queue of the head's class on *p*'s lane. The host is eligible with room in the
queue of the class's station on the lane toward the host station, and it is read only with the read permit of the class
in the cycle of the read. The room of a queue is a credit count of 4, spent at selection and returned when the station
inserts, so it counts reads in flight. The pick a cycle ahead takes an offer for the queue standing in this cycle as
granted, but does not count an entry freed in this cycle, which the station decides late (see Insertion queue depth). An adaptive head with
two eligible outputs takes the one with more grants, and X on a tie. A selection for a port spends one grant of *p* and
one allowance credit of *p*, and sends an ``allow_spend`` pulse to *p* for the VN the flit leaves on. A selection for
the host is the read claim of its class.

A head is offered in the cycle before it is read. For each of its class's two insertion queues, each VN picks one
eligible head by round robin over its five queues, starting after the queue it read last. It offers the pick for its
preferred queue when it has one, and otherwise the pick for the other queue. The preference alternates every cycle,
and the two VNs of a class start on different lanes, so they seldom offer the same queue. The source queue on offer in
the current cycle is left out, since it is read now or has missed its turn. Each insertion queue then takes one of the two
VNs that offer to it, by round robin, and checks the exact grant, allowance, room and read permit as it does.

Both stations of a lane spend the staging grants of the same two ports, so each port has a turn that belongs to one
class. A class may be granted a read for port *p* when it holds *p*'s turn, or when no offer of the other class
standing in this cycle wants *p*. After each read for *p* the turn passes to the other class. The request class holds
every turn after reset.

Read pipeline
^^^^^^^^^^^^^

A read takes 4 cycles from selection.

#. The selection is registered.
#. The SRAM is accessed.
#. The even or odd bank of the VN is selected in its logic strip, its syndrome is computed, and word and syndrome are
   registered, one of each per VN.
#. Beside the stations of the class, the decoder of each lane selects its VN's word and syndrome and corrects it. The
   result is written into the station's insertion queue, or into the station's slot when the queue is empty and the
   station inserts in this cycle.

Each class has one read pipeline with two decoders, one per station, so the top has four. The outgoing flit takes its
data and type from the corrected word, its VN from the selection (the escape VN of its class after a move) and its
routing header from the control copy. A read for a port carries its destination and its diverted mark, and a read for
the host carries the input port and VN of the queue it was read from, with a flag for an input queue. An uncorrectable
word leaves with type poisoned and that header, and returns the credit it used. A corrected error and an uncorrectable
one are each counted, and the last uncorrectable one is logged with its VN, entry and syndrome. A parity error in the
control copy drops the flit. Its head advances and returns its credit, the error is counted, and a dropped flit with
the diverted mark sends its ``divert_clear`` pulse.

Host port
^^^^^^^^^

Host injection has a channel per class, each with a two-entry input register. The register head is written into the host
queue of its VN (entry 96 plus the host tail) when that queue has a free entry and the head wins the VN's write port.
The input registers are clocked on the ungated branch, so their readies follow their room alone and never wait for the
host region's gate. The injected flit's class bit is forced to the channel's class and its escape bit is kept.

Host ejection has one queue of four entries per class, so a host that holds off requests still takes responses. The host
must take responses within bounded time, and the router assumes nothing else of it. Each queue is a head register,
which drives the class's output pins, and a ring of three entries behind it. A class receives at most one flit a cycle
from each lane's host station. Arrivals are written into the ring, lane 0's first when both come, and the head register
loads from the ring whenever it is empty or the host takes its flit. The host's ready reaches only the head register's
clock gate and the counts. A flit that the host station removes reaches the pins two cycles later when the queue is
empty.

Up to three claims on a class's queue can be made in one cycle, and a room arbiter per class keeps them within its
free entries.

.. list-table:: Claims on the ejection queue of class *c*
   :header-rows: 1

   * - Claim
     - Made by
     - Arrives
   * - read
     - the selector, selecting a host-bound head of class *c*
     - at the host station, one hop after its station inserts it
   * - reservation
     - the VN station of class *c* ahead of the host station, passing a host-bound flit on
     - at the host station in the next cycle
   * - direct
     - the host station of the other lane, removing a host-bound flit of class *c*
     - in the same cycle

The arbiter counts ``free = 4 - held - in_flight`` as it will stand after the cycle, where ``held`` counts the flits in
the ring and the head register, and ``in_flight`` the reads and reservations made and not yet arrived. The host's take
in the cycle is left out of it, since the host's ready arrives late, so a taken entry counts as free a cycle later. At the end of
each cycle it grants the permits of the next cycle (``read_ok``, ``reserve_ok``, ``direct_ok``), each a register that
sets one entry aside, as many as ``free`` allows. Claims come in runs, so the permits go first to the claims that were
wanted in the cycle (a host-bound offer standing in the selector, a removal or decline of a host-bound flit of the
class at the VN station ahead of the host station, or at the host station of the other lane), in an order that rotates
every cycle over read, reservation and direct, and then to the others as far as entries are left. The selector offers
a host-bound head without waiting for a permit, and reads it only with one. A claim without its permit is not made: the selector reads
no host-bound head of the class, the VN station declines the flit and the host station declines it. The queue can
therefore never overfill.

The claims of the cycle come late: a reservation and a direct ejection are decided on slots that come from the
partitions, and a read on the selector's choice. In ``free``, a claimed arrival counts once in ``held`` and once less in
``in_flight`` and cancels, so ``free`` is the count of free entries at the start of the cycle less the read, the
reservation and the direct arrival made in it. The arbiter forms the permits for each of the four counts of these
claims, zero to three, from the registered counts, and the count picks one set.

``pending_host[src][vn]`` counts, for each input and VN, the host-bound flits that were declined and have not yet
reached the host station. It is incremented at the one station that decides the flits of that input and VN, and
decremented when a read from that input's queue of that VN reaches the host station. The flag that it is zero is a
register, so a flit declined in one cycle is seen by the next flit of its input and VN. A read returns its link credit
at selection and leaves the count only when it reaches the host station, so the count can exceed the 24 link credits
by the reads in flight, at most 4.

Flow control
------------

.. list-table:: Credit loops
   :header-rows: 1

   * - Loop
     - Counted at
     - Resource
     - Returned when
   * - link credit, per VN
     - upstream transmitter
     - the 24-entry turn-buffer queue of this input and VN
     - the flit goes straight, or its queue head passes its entry (read or SKIPPED)
   * - staging grant, one pool per port
     - top (``grant[p]``, 0 to 7)
     - one staging entry
     - the flit leaves the staging queue for the output register
   * - credit allowance, per port and VN
     - top (``allowance[p][v]``, 0 to 2)
     - a downstream credit set aside by the partition
     - spent when the top selects a flit for that port
   * - receive ready
     - PHY adapter
     - receive FIFO space
     - every cycle (``rx_ready``)

Link credits
^^^^^^^^^^^^

The upstream sends a flit of VN *v* only with a credit of *v*, except the flits committed before a link fell (see Link
handshake). The receiving partition keeps, per VN, ``held[v]`` (flits read from the receive FIFO whose credit is not yet
returned) and ``owed[v]`` (credits to send). A straight decision and a ``release_credit[v]`` pulse from the top each
return one credit, and both can fall in one cycle. Each return moves one count from ``held`` to ``owed``. A Gray-coded
running count per VN advances by at most one step a core cycle while ``owed[v]`` is not zero and the link is up, and
crosses to ``rx_clk``. The receive side compares it with the count it has sent and pulses ``rx_credit[v]`` once an
``rx_clk`` cycle until they are equal. A return that falls in a busy cycle is kept in ``owed[v]`` and goes out a cycle
later.

A flit that the host station removes from an inbound slot returns no credit by itself. Its entry is marked SKIPPED,
and the credit returns when the queue head passes the entry, so entries are always freed in queue order.

On the transmit side, ``tx_credit`` pulses are counted on ``tx_clk`` as a Gray-coded running count per VN, which crosses
to the core clock and adds to ``cnt[v]``, the uncommitted credits.

Allowances and the bubble rule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The partition sets aside up to two downstream credits per VN for the top (``given[v]``). Each cycle in which ``cnt[v]``
is at least 1, ``given[v]`` is below 2 and no straight decision takes the last credit, the partition sends an
``allow_give[v]`` pulse and moves one credit from ``cnt[v]`` to ``given[v]``. Straight decisions come first. An
``allow_spend[v]`` pulse decrements ``given[v]``, since that credit now belongs to a flit on its way to staging.
``credit_count`` reports ``cnt[v] + given[v]`` per VN.

Escape VNs use bubble flow control on each torus ring. A flit that enters a dimension on an escape VN (a turn, an
injection or a move from adaptive) needs two free downstream credits, and a flit that continues needs one. The top
applies the rule to its allowance, which is a subset of the downstream's free credits. The rule keeps a free buffer
in each torus cycle, the condition of the "Cellular Router" thesis, section 6.4.3. A straight flit always continues in
its dimension, so the straight path needs one credit. Adaptive VNs need one credit in every case.

At a busy port, continuing heads would spend each allowance credit as it arrives, so an entering head would never see
two. While an entering head waits for port *p* and VN *v*, the top counts the cycles, and from the eighth on it spends
the allowance of *p* and *v* on no continuing head for 24 of every 32 cycles. The count restarts when an entering head
is selected for *p* and *v* or none waits. Continuing heads keep 8 of every 32 cycles, so they still move when the
downstream stays full, which the bubble rule relies on.

Staging grants
^^^^^^^^^^^^^^

Staging grants are one pool per port, not per VN, so an idle VN parks no staging entry. After its reset the partition
sends ``STAGING_DEPTH`` grants, one a cycle, starting 5 cycles after the release of its synchronized core reset, so the
top is surely out of reset. Then every freed staging entry sends one grant. The top's ``grant[p]`` and
``allowance[p][v]`` are clocked on the ungated branch, because the buffer region may be closed when the pulses arrive.

Adaptive-to-escape move
^^^^^^^^^^^^^^^^^^^^^^^

Each adaptive queue head counts the cycles in which it is WRITTEN and not selected. When the count is at or above
``ADAPTIVE_TIMEOUT`` (reset value 64) the head is moved, so 0 moves a WRITTEN head at once. The mark stays until the head leaves. A moved head leaves on
the escape VN of its class by dimension order and needs the escape allowances of an entering flit. A host-bound head
moves too, and is then ejected on the escape VN of its class. Flits never move from escape to adaptive. When a moved
head carries the diverted mark, dimension order overrides its kept output, and the top sends a ``divert_clear`` pulse
for its source and original VN as it leaves, so that the source partition clears its ``divert_out`` count. Each move is
counted.

Link handshake
^^^^^^^^^^^^^^

Credits are initialized by the receiver. A four-phase handshake between the receive domain and the core domain of the
receiving partition brings the link up.

.. list-table:: Receive domain
   :header-rows: 1

   * - State
     - Outputs
     - Next
   * - DOWN
     - ``rx_up`` low, sent counts at 0, write pointer cleared once the acknowledge (synchronized) is low
     - REQ when the acknowledge is low, ``rx_sender_up`` (synchronized) is high, the port is enabled and the write
       pointer has been at zero for 3 cycles
   * - REQ
     - request high
     - UP when the acknowledge is high, DOWN when ``rx_sender_up`` falls or the port is disabled
   * - UP
     - ``rx_up`` high
     - DOWN when the acknowledge falls, ``rx_sender_up`` falls or the port is disabled

.. list-table:: Core domain
   :header-rows: 1

   * - State
     - Outputs
     - Next
   * - WAIT (after a core or receive reset)
     - acknowledge low
     - IDLE when the request (synchronized) is low
   * - IDLE
     - acknowledge low, read pointer and running counts at 0, ``owed[v] = 24 - held[v]``
     - UP when the request is high
   * - UP
     - acknowledge high, credits returned
     - IDLE when the request falls

A reset of the receive domain or of the core forces DOWN. ``rx_ready``, ``rx_up`` and ``rx_credit`` are registers ANDed
with the receive side's synchronized reset, which also carries the core reset, so they fall as soon as either reset is
asserted. The write pointer is cleared only once the acknowledge is low, so that the core never sees it jump back to
zero while it still reads. The receive FIFO is flushed whenever the link goes down. Flits past the FIFO (route stage and
beyond) are kept and delivered, and their credits are folded into the next initialization, since ``owed[v]`` restarts
at ``24 - held[v]``. Once up, the receiver returns one credit for every free entry.

``rx_credit`` pulses are sent only while ``rx_up`` is high, and the first comes in the fifth ``rx_clk`` cycle of
``rx_up`` high at the earliest. The transmitter ignores credits while its synchronized ``tx_up`` is low. The delay makes
sure the transmitter's synchronizer has seen ``tx_up`` before the first credit can reach its counters.

The transmitter drives ``tx_sender_up``, which is high when its transmit and core sides are out of reset and its port is
enabled. It reaches the downstream receiver as ``rx_sender_up``, so a reset of the transmitter alone takes the link down
and brings it back with fresh credits. ``tx_sender_up`` and ``tx_valid`` are registers ANDed with the transmit side's
synchronized reset, so they fall as soon as a transmit or core reset is asserted.

A transmitter's side of the link is down while its synchronized ``tx_up`` is low and during its transmit or core reset.
One cycle after the synchronized ``tx_up`` falls, ``tx_valid`` drops and the transmit FIFO starts to drain. Flits that
the transmitter committed before the link went down must not reach the downstream outside the credits of the next
session, so the following rules apply while it is down.

* The transmit side discards the flits in the transmit FIFO and the transmit output register. They are lost.
* Up to 3 flits booked before the core saw the link fall still load the output register and enter the transmit FIFO.
  They are discarded there, and their commitment is released.
* The output register books nothing more, so the other committed flits wait in the partition.
* ``cnt[v]`` is held at minus the credits committed to flits not yet written into the transmit FIFO. These are booked
  straight flits, staging flits, flits on their way from the top and allowance credits the top still holds. They take
  the first credits of the next session.
* ``given[v]`` is kept, because it mirrors the top's ``allowance[p][v]``. Only a core reset clears both.

A new session starts only once the transmit side sees ``tx_up``, the core has answered the last session and stopped
writing, and the transmit FIFO is empty. The transmit side raises a session flag as each session starts and clears it
when the core's answer arrives. The core raises its answer on seeing the flag and holds it while it writes, so a session
too short for the core to see still holds back the next one until every flit booked in it has entered the FIFO and been
discarded. Credits that arrive in that window are held and passed on when the core side comes up, not dropped. The core
side counts the link as up only after the transmit side does, so a flit written into the transmit FIFO in the new
session is never discarded. After a core reset nothing is committed, and ``cnt[v]`` starts at zero.

Order
^^^^^

Flits of one VN (the VN they arrived on) from one input to one output leave in arrival order. This holds because output
contention never diverts a flit, later straight flits of a VN follow a diverted one onto the ring until it has left, the
source assigns the turn-buffer entry, every read of a VN for one output passes the same station's insertion queue, and a
host-bound flit goes to the host without the turn buffer only when no earlier host-bound flit of its input and VN waits
there. The same holds from one input and VN to the host, and from one host channel and VN to each output. A flit that
moves to escape is exempt, because straight flits of its old VN may overtake it once its ``divert_clear`` pulse has
retired it.

Protocol models
---------------

Two Murphi models (``make model``, ``model/README.rst``) check the rules above at the smallest size at which requests
collide. The link model holds one link with two VNs and two credits over four clock domains in any interleaving, with
resets of each domain alone. Its upstream spends its credits directly and has no transmit FIFO, so the transmit side's
session rules are checked by the testbench alone. The pipeline model runs the ring of the top's stations (three per
lane, both classes' columns, the room arbiter, skips a cycle after the ejection, the ring holds), the turn buffers and
the staging of two ports cycle by cycle with at most two flits inside. It runs once with liveness, and once with
contenders at one VN's write port, standing for inputs outside the model, for safety and for a bound on refusals. Both
models pass, and each was seen to fail on a seeded fault: two Gray steps in one cycle, a credit returned at direct
ejection, two picks of one port on a lane with one grant, a claim left out of the room arbiter's count, and write
priority alternating by cycle.

Writing them settled these rules, which the sections above state:

- The first credit pulse comes some cycles after ``rx_up`` rises, or an upstream that has not yet seen ``tx_up`` drops
  it and the link comes up with no credit.
- A core reset and a receive reset each reset the receive link logic on both sides, or a stale acknowledge restarts
  the handshake and false credits follow.
- A request is withdrawn only after its acknowledge. Leaving REQ when the sender-up signal falls broke the four-phase
  handshake in the model; the RTL was changed to match.
- The receive write pointer is cleared only once the acknowledge is low, so the core never reads a flushed entry.
- The host gate opens on the ring-awake hold, and the ring gate on reads in flight and non-empty insertion queues, or a
  flit lands in a closed region. A hold of 2 cycles lost a flit, and 3 did not; the design uses 8.
- A moved diverted flit loses its mark and sends ``divert_clear`` when selected, so it is retired once.
- ``divert_out`` can exceed the 24 link credits, since it counts diverted flits up to the output register.
- A host-bound flit's retry mark rides in its diverted flag, so it is written with the flag clear, or a move of its head
  sends a ``divert_clear`` for a flit that was never diverted.
- The room arbiters and the ``pending_host`` counts run on the ungated branch: in the host region a read was claimed
  while the region was closed.
- The arbiter counts every claim granted in the cycle, the reservation included, or a reserved flit and a direct
  ejection land together in a full queue.
- Of two marked flits at one write port, lane 0's wins. A toggle between them, with contenders that were refused before,
  refused one flit at lane 0, lane 1 and lane 0 again without end, since a refused flit meets the two stations in turn.

The models leave out PHY latency, port enables, the allowance split, the FIFO depths, host injection, the far
partitions, the response class's host traffic, SEC-DED and parity, and cannot reach a held write register meeting a new
write, which needs three flits inside.

Resets
------

Every clock domain has its own active-low reset (``core_rst_n``, ``cfg_rst_n``, each ``rx_rst_n`` and each
``tx_rst_n``), asserted asynchronously and released through a two-flop synchronizer in each level that uses it. The
partition's receive and transmit sides, on the link clock and on the core clock, are released through four flops,
because their data synchronizers have no reset. Each side then starts only when every synchronizer it reads holds a
value from after the other side's reset, which holds while neither clock of a pair is slower than two periods of the
other. All other registers reset synchronously, because ASAP7 scan flops have no reset pin. No port accepts a transfer while the
logic behind it is in reset, and an asynchronous FIFO whose one side is in reset holds the other side empty and not
ready.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - Flits lost
   * - ``core_rst_n``
     - Resets the top's core domain and every partition's. The turn buffers' entries become EMPTY, and error counters,
       log, grants and allowances clear. Every ``rx_up`` falls and every ``tx_sender_up`` falls, so every neighbour's
       link goes down. Host readies and valids are low. The configuration registers keep their values. After release
       each link comes back up by the handshake with 24 credits per VN.
     - every flit in the slice: receive and transmit FIFOs, partition pipelines, insertion and staging queues, ring,
       turn buffers, read pipelines, host input registers and ejection queues, and the flits that each upstream had
       not yet transferred from its transmit FIFO
   * - ``cfg_rst_n``
     - Resets the AXI4-Lite slave and the configuration registers (``PORT_ENABLE`` to 0xF, ``ADAPTIVE_TIMEOUT`` to
       64). An access in progress gets no response. Counters and status are in the core domain and are kept. Traffic
       continues, except that a port disabled by software is enabled again.
     - none
   * - ``P_rx_rst_n``
     - The receive side of port *P* goes DOWN, ``rx_up`` and ``rx_ready`` fall and the receive FIFO is flushed. Flits
       past the FIFO are delivered. The upstream transmitter sees ``tx_up`` fall and clears its credits. After
       release the link comes back up, and the receiver returns ``24 - held[v]`` credits per VN.
     - flits in port *P*'s receive FIFO, and flits that the upstream had not yet transferred from its transmit FIFO
   * - ``P_tx_rst_n``
     - The transmit FIFO of port *P* is flushed, and ``tx_valid`` and ``tx_sender_up`` fall. The downstream receiver
       goes DOWN and flushes its receive FIFO. Flits committed to the port and not yet booked for its output register
       wait and use the first credits after release, when the link comes back up with the downstream's free entries
       as credits.
     - flits in port *P*'s transmit FIFO and transmit output register, up to 3 flits booked for it, and those in the
       downstream's receive FIFO

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and entry
     - Targets
   * - ``core_clk``
     - 0.8889 ns
     - chip PLL, mid north edge of the central region
     - insertion 595 ps, skew 100 ps overall and 80 ps within a region
   * - ``cfg_clk``
     - 1.7778 ns
     - divided from ``core_clk`` outside the slice, rising edges aligned, north edge
     - balanced with ``core_clk``, timed with it as one synchronous 1:2 system
   * - ``P_rx_clk``
     - 1.0 ns
     - recovered by each PHY, south edge under its partition
     - insertion 350 ps, skew 80 ps
   * - ``P_tx_clk``
     - 1.0 ns
     - PHY transmit PLL, south edge
     - insertion 350 ps, skew 80 ps
   * - ``scan_clk``
     - 5.0 ns
     - tester, north edge
     - shift mode, or every domain at once with ``scan_mode`` high

The link ports' budgets, 380 ps in and out, count from the link clock's edge at the slice's pin; the host and register
ports' count from the clock's mean arrival at the registers.

Link clocks are asynchronous to the core clock and to each other. Every control crossing uses ``rtr_sync`` (two flops)
on a Gray-coded count, a Gray pointer or a level. ``cfg_clk`` and ``core_clk`` are synchronous, so configuration,
status, counters and clear pulses cross between them as ordinary timed paths.

The ``core_clk`` trunk runs along the north channel from the entry to one tap per partition and one per top region. Each
tap feeds one regional clock gate (``rtr_clock_gate``). The top regions are ring (the slot registers and insertion
queues of the top's stations), buffer (turn-buffer control, selector, read pipelines and the SRAM clock gates) and host
(ejection queues). Taps are balanced to the far partitions, which therefore spend most of the 595 ps above their gates.
The SRAM clocks are balanced with the registers around the macros, to keep hold buffers off the wide data paths.

An ungated branch at each tap clocks the reset and domain-crossing synchronizers, the link handshake, every credit,
grant and allowance counter, the input registers of pulses from other blocks, the host input registers, the ring-awake
logic and the gate's enable register. Registers that must see a pulse from another block while the region is closed are
on this branch. The branch is delayed so that its registers arrive with the gated leaves of the region, within the 80 ps
region skew, and only the gate itself sits at the tap. The gate enable is a register on the ungated branch beside the
gate.

.. list-table:: Gate enables
   :header-rows: 1

   * - Region
     - Enable
   * - partition
     - ring-awake hold, or receive FIFO not empty or its head valid, or a valid in the gated pipeline, or staging or
       insertion queue not empty, or a transmit write pending
   * - ring (top)
     - ring-awake hold, or the buffer's busy flag (see Ring-awake), or an insertion queue of a top station not empty
   * - buffer (top)
     - a queue not empty, a write request from a station or a host input register, a write register full, a skip, a
       read in flight, an error or move pulse pending, or ring-awake hold
   * - host (top)
     - ring-awake hold, a host valid in, a host input register or ejection queue not empty, a read or reservation in
       flight, or an arrival from a host station
   * - each SRAM
     - an access to that macro in the cycle

Storage registers are clock-gated rather than enabled through multiplexers, since ASAP7 has no enable flop. That covers
every receive FIFO entry (on ``rx_clk``), every transmit FIFO entry (on the core clock) and the transmit output
register (on ``tx_clk``).

Ring-awake
^^^^^^^^^^

The ring crosses five gated regions, so a closed region must never hold a station that a flit reaches. Every
partition reports ``ring_busy``, the registered OR of its station valids and a non-empty insertion queue. The buffer
reports its busy flag, registered, which is high while a turn buffer holds an entry, a write register is full or a read
is in a turn buffer or a read pipeline. The top forms ring-awake in one register from every ``ring_busy``, the slot
register valid of each of its six stations, every non-empty insertion queue of a VN station and the buffer's busy flag,
and distributes it registered, so a partition sees it one cycle later than the top. The distributing register has
three copies with the same input: one for the top's own use and one for the partitions of each side, which stand up to
360 um from the middle.

A partition loads a counter with 8 whenever ring-awake is high and counts it down otherwise. Its ring-awake hold is
ring-awake or the counter not zero, and its gate stays open while the hold is high. The top's ring region uses the same
hold. A partition's inbound station or a top VN station inserts only when ring-awake has been high for the last 8
consecutive cycles. The hold covers a flit inserted just as ring-awake falls, since it keeps every gate open longer than
the collection and distribution delay. A turn buffer that holds an entry keeps ring-awake high, so every gate is open
before a read of it can be inserted. With ports quiet, ring-awake is low and every gate can close.

Clock trees as built
^^^^^^^^^^^^^^^^^^^^

In a partition each clock mux stands at its clock pin and the regional gate beside the core clock's mux. The core
and receive clocks meet one BUFx6f beside their mux, which is their port buffer, and their trees are built on clocks
of their own at the muxes' outputs, so that nothing is added ahead of the mux; both muxes are taken to LVT, since the
tree builder sizes only the cells of the trees it builds. The transmit tree is built from its port, whose two tree
buffers ahead of the mux serve as its port buffer: built from its mux, it brought the transmit clock's few free
registers through nine levels of small buffers to the output gate's leaves, 65 ps later. The router builds the
trees on LVT buffers of x6 and up, with the gated branches balanced against the free ones and a skew bound of 30 ps.
``scan_clk`` reaches the three muxes through a buffer beside each. The partition's mean register latencies are
written by its final stage (``build/rtr_port/final.latency``), and the top reads the core clock's. The run record
``runs/slice_clock_balance.rst`` gives the trials that led here.

At the top the core clock enters one root buffer under the mid north edge. Repeaters run west and east along the north
channel up to 100 um apart, and each partition's tap buffer stands in the channel over the partition's clock pin. The
centre's tap buffer feeds the top's clock mux, beside which stand the regional gates of the ring, the turn buffers and
the host. The tree below the mux is built as one, so that its free branches (synchronizers, counters, enable registers)
arrive with the gated leaves. The groups (each partition as its tap arrival plus its own insertion, the centre, and
``cfg_clk``) are then brought to the latest one with delay buffers between a tap and its load, in rounds that stop
short of the target. The groups are measured with every wire at M6's resistance and capacitance, since the trunk's
long runs are routed on M6 and M7 and the platform's average signal resistance, which the estimate otherwise takes
for every wire, put a far partition's pin about 80 ps later than it routed. The top's core and ``cfg_clk`` muxes
are taken to LVT as the partition's are. The SRAM clock pins hang from their gates inside the centre's tree. Every
cell of the clock network is kept from repair afterwards.

Timing exceptions
^^^^^^^^^^^^^^^^^

Every exception stands in the SDC with its reason. Those inside one clock rest on these arguments.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Why it holds
   * - false paths to the D pin of every scan flop
     - shift
     - ``scan_en`` is held high, and the kit's scan flop stores SI when SE is high (its next state is SE and SI, or
       not SE and D), so D is never captured
   * - false paths to the enable of every clock gate
     - shift
     - ``scan_en`` drives SE of every ``ICGx1``, whose latch passes the clock when ENA or SE is high, so ENA is never
       read
   * - ``port_id`` bounded by one period, no hold check
     - func
     - the top ties each copy's ``port_id`` to constants (``rtr_slice.sv``), so no transition ever starts on it
   * - ``scan_in`` bounded by 2 ns, no hold check
     - func
     - ``scan_en`` is low, so SI is never captured outside shift. The bound is longer than a period because the top's
       chain inputs carry the hold delay that shift needs (about 1.1 ns at the slow corner)

Resets are held released for the whole of shift by case analysis in that mode alone. ``scan_out`` is gated by
``scan_mode`` in the layout, so it is constant outside test.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are high, and each domain's clock mux (``rtr_clock_mux``) selects
``scan_clk``. With ``scan_mode`` high and ``scan_en`` low the design works as in functional mode with every domain on
``scan_clk``, provided the functional clocks are stopped low before ``scan_mode`` changes, and the testbench runs
traffic so. ``scan_en`` is the test enable of every clock gate. Each partition has 8 chains and the top 8 more, 40 in
all. Partition *k* uses ``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]`` (``xpos`` 0, ``xneg`` 1, ``ypos`` 2, ``yneg``
3), and the top's own chains are 32 to 39. Every chain stays inside one clock tree or has a lockup latch where it
changes tree. ``scan_out`` is tied low in the RTL, and chains are stitched in the layout. Clock gates, muxes,
synchronizers and SRAMs are instantiated through the wrappers ``rtr_clock_gate``, ``rtr_clock_mux``, ``rtr_sync``,
``rtr_reset_sync``, ``rtr_sram_64x256`` and ``rtr_sram_64x28``.

Floorplan
---------

The outline was planned at about 620 by 122 um, close to 5:1, with its height set by the two neighbouring blocks; at
52% starting utilization the top's cells make it 752.1 by 123.1 um (6.11:1, ``runs/slice_ring_stations.rst``). From west to east
it holds ``xneg``, ``xpos``, the central region, ``ypos`` and ``yneg``, with channels of 12 um at most between them. The
east pair is mirrored about the Y axis, so every partition's ring-centre edge faces the central region. A north channel
of up to 12 um over the partition row carries the trunk and the control buses to the far partitions. M7 is vertical, so
the top has no layer for long horizontal wires over a partition, and every horizontal signal between the centre and a
far partition passes through the north channel or through the near partition's ring lanes.

Each partition is about 86 by 100 um. Its link pins lie on its south edge over the die's link ports, receive and
transmit in separate halves. Ring pins lie on its east and west edges (centre lane pins on the centre side), and clock,
control, grant and scan pins on its north edge.

The central region holds the 16 SRAMs in two columns by class, with the middle between them. The request column at
its west end holds VN 0's banks above the ring band and VN 1's below it, and the response column at its east end holds
VN 2 above and VN 3 below. SRAM pins are all on one side edge (M4), so each VN's odd data bank mirrors its even bank
across the column's logic strip, and each 64x28 bank stands on the outer end of its data bank. The two ring lanes cross
the region in a horizontal band at mid height that no macro blocks. Each VN station stands in the band at the foot of
its column's strips, and the host stations, the host's queues and input registers, the selector and the register
block stand in the middle, so that what crosses the middle is the two lanes and control. The ``core_clk`` entry and
the host ejection and AXI pins are on the middle's north edge, the request channel's ejection pins toward the request
column and the response channel's toward the response column. Each class's host injection pins stand on the north
edge over its own column's strip, since from the middle the injected words crossed the inner banks. The rows keep
8.64 um from a bank's pin edge and 4.32 um from its back edge, and every row beside a macro is at least 14 um long or
empty, because shorter rows get no tap cells. Macros sit on the 1 nm manufacturing grid, and each bank moves by up to
half an M4 pitch (24 nm) off the rows so that its pins stand on the M4 tracks, since a row is no whole number of M4
pitches. The link ports' buffers stand in four rows under their partition, each beside its pin.

At every vertical cut of the centre, 10 um apart, the signal nets whose pins' bounding box spans the cut (clocks and
supplies left out) must stay under half of the free M2, M4 and M6 tracks across the core height, after the supply
straps and the macros' obstructions (``make check-crossings-slice`` on the placed top). The outline is held to 5:1
within 10% (4.5 to 5.5) by ``make check-floorplan-slice``.

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power. A partition's supply pins are
M6 straps, which the top reaches from M7. Power enters at M9 bumps, whose positions the top flow names as sign-off's
power sources.

RTL freeze
----------

The RTL is frozen at commit 76be3c2, the last change to ``rtl/`` and ``models/``. The first routed runs of both levels
and their sign-off were made on it. Coverage of lines and branches is checked on every landing from here on. A later
change to the RTL needs a reason from a report, a review or a failing test, and is recorded with it in ``runs/``.

Four changes have been made since the freeze. In the first, the host's ``out_ready`` reached the ejection queue's clock
gates and the select of all its 272-bit entries, since a pop shifted every entry toward the port. The top's sign-off
missed setup at a gate's enable by 55 ps at the typical corner, and with the enables formed apart from the pop, the
clock tree stage still missed the entries' data by 121 ps at the slow corner. The queue became a ring of four entries
with a head and a tail pointer. Writes went to the tail and the port read the head, so the ready moved only the head,
the count and the queue's room flag. Every run of both testbenches passed on it (``runs/slice_second_pass.rst``).

The second change restructured the top's ring after the first full pass, because the top did not route. The stages of
both passes stood at the ends of the centre with the turn buffers between them, so every turn buffer's write bus, every
VN's read bus and the direct ejection buses crossed the middle of the centre, and the top's detailed routing did not
close in any floorplan trial (``runs/slice_second_pass.rst``). Each lane's stations now stand beside the turn buffers
and the host that they serve (see Ring and Top), and the two lanes are the main crossing. The host ejection queue became
a head register with a ring of three entries behind it, so that the host's ready reaches only the head register's clock
gate and the counts.

The fourth change, with the same record, takes the partitions' ring holds from the stations a cycle later, from a
register between each lane's two partitions (see Ring), since a lane's last station stands 300 to 450 um from their
pins: layouts D2 and D3 missed setup at the end partitions by 75 to 95 ps, and D6 at a near partition by 56 ps once
the end partitions had their register. The ring-awake level that goes to the partitions also comes from two copies of its
register, one for each side, which change nothing in function.

The third change only restructures the room arbiter (see Host port). The top's layout C missed setup at the slow corner
by 182 ps from the partitions' ring outputs through a station's reservation into the arbiter's in-flight count, free
count and permits. The permits are now formed for each count of the cycle's late claims and the count selects one set.
The function is unchanged: Yosys's ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` proved the new ``rtr_host``
equal to the old one, and failed on a copy with the free count off by one. The layout record is
``runs/slice_closure.rst``.

Sizes and margins
-----------------

Figures in this section are estimates from the kit's slow-corner tables, except those marked as synthesis figures,
which come from synthesis at the slow corner. Records of placement are kept in ``runs/``.

Outline
^^^^^^^

A partition's standard cells take about 4,500 um2, which at 52% starting utilization fills about 86 by 100 um. The
central region sets the height. It holds two rows of macros, each a 64x256 bank (46.8 um high) with its 64x28 bank (6.0
um) next to it in the same column, and the ring band of about 16 um between the rows, which gives 122 um. Each row holds
two VNs, and a VN's even and odd banks (2 x 33.25 um) with the logic strip between them take about 112 um, so the region
is about 225 um wide. Beside the 13,150 um2 of macros it leaves about 14,000 um2 for the top's 4,200 to 5,000 um2 of
cells, enough at 52% with room for halos and the ring band's wiring. Four partitions, the central region and four
channels give 4 x 86 + 225 + 4 x 12 = 617 um, or about 620 um.

At its first synthesis the top's cells took 9,780 um2, about twice this estimate, and at 52% its centre is 308 um wide
(``runs/slice_place.rst``), so this outline does not yet hold for the top.

Line rate
^^^^^^^^^

A link carries 8 lanes at 34 Gb/s, or 272 Gb/s, which is one 272-bit flit per ``rx_clk`` cycle at 1.0 GHz. The core
clock runs at 1.125 GHz, so line rate is 1.0 / 1.125 = 8/9 flits per core cycle, or 888.9 flits per 1,000 core cycles.
The workload target is 888 for the slowest port under uniform traffic, with up to a third of flits turning or ejecting
and the turning flits of both classes in about equal numbers. The workload run sends two turning flits and one
ejected flit in every nine from each input, each on a VN picked at random among those with a credit (Y-to-X turns on
the adaptive VNs only). When every turning flit is of one class, the line rate is not specified.

Receive FIFO depth
^^^^^^^^^^^^^^^^^^

An entry is busy from its write until the receive side sees it freed. That takes the write pointer's crossing to the
core (2 to 3 core cycles), the read, the read pointer's crossing back (2 to 3 ``rx_clk`` cycles) and the ready register,
about 4.7 ns at best and 7 ns at worst. At one flit a nanosecond, 5 to 7 entries are busy from the round trip alone.
Two more are the ready margin. With 16 entries, 7 to 9 remain, so the route stage can stall for about 7 core cycles
before ``rx_ready`` falls. An 8-entry FIFO would drop ``rx_ready`` on a 2-cycle stall.

Staging depth (depends on ``STAGING_DEPTH``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A staging entry goes round a loop from the cycle in which the output register takes it to the cycle in which the
output register takes the flit that the top sent against its grant. The loop depends on the column that the flit is
read from. The near column of a lane is the one whose station stands last before the partitions (the response column
for ``ypos`` and ``yneg``, the request column for ``xpos`` and ``xneg``). A read from the far column passes the host
station and the near column's station as well.

.. list-table:: Staging loop in core cycles
   :header-rows: 1

   * - Segment
     - Near column
     - Far column
   * - grant issue: the freed entry's ``stage_grant`` pulse is registered
     - 1
     - 1
   * - to the top: grant count and flags, then the pick a cycle ahead of selection
     - 2
     - 2
   * - selection and read: selection, SRAM access, bank select, correction into the station's slot
     - 4
     - 4
   * - insertion and ring hops: to the outbound station of the near or the far partition, plus up to 2 cycles of
       waiting for a free slot
     - 1 to 4
     - 3 to 6
   * - wait for the output: the booking, and more while the straight path holds the turn
     - 1 to 3
     - 1 to 3
   * - loop
     - 9 to 14
     - 11 to 16

A port that sends a third of its line rate from the ring needs 8/27 = 0.296 flits a cycle through staging. By Little's
law a 14-cycle loop keeps 4.1 entries in flight and a 16-cycle loop 4.7, and 1 or 2 more wait for the output register.
A port fed from the near column therefore needs ``STAGING_DEPTH`` of 5 or 6, and one fed only from the far column needs
5.7 to 6.7 entries at its longest loop, at or over the largest accepted depth of 6. Line rate at depth 6 is measured
again for that reason, and if the workload misses it, the loop is shortened elsewhere, for example by returning the
staging grant when the output register books the staging head. A depth of 4 carries at most 4/14 = 0.29 flits a cycle
with a 14-cycle loop, just short. The depth also sets the partition's cell count and the top's ``grant[p]`` range (0 to
7 covers a depth of 6).

The workload run (``test=workload``) gave these rates on its slowest port, in flits per 1,000 core cycles, with the
testbench's seed (1) and over 64 seeds. The rows by depth were measured before the top's ring was restructured (see
RTL freeze), and the last two rows on the ring stations at depth 6, with ``tb/workload_seeds.sh`` over the seeds
of ``tests/cases/workload_seeds.txt`` (commits 4238724 and 9b549d5).

.. list-table::
   :header-rows: 1

   * - ``STAGING_DEPTH``
     - Seed 1
     - Mean of 64 seeds
     - Seeds below 888
   * - 2
     - 448.4
     - 481.2
     - not counted
   * - 3
     - 736.9
     - 715.2
     - not counted
   * - 4
     - 882.7
     - 881.8
     - not counted
   * - 5
     - 888.4
     - 888.06
     - 13 of 64
   * - 6
     - 888.4
     - 888.19
     - 6 of 64
   * - 6, ring stations
     - 888.4
     - 888.25
     - 6 of 64, the least 887.6
   * - 6, holds a cycle later
     - 888.4
     - 888.28
     - 4 of 64, the least 887.1

The last row is the RTL as built, with both partitions of a lane taking the stations' holds a cycle later (commit
9b549d5). The smallest depth that reaches 888 with seed 1 is 5. The depth is 6, for margin over seeds, although 4 of
64 seeds still fall below 888 there, and ``rx_ready`` is never low in any of them.

Insertion queue depth
^^^^^^^^^^^^^^^^^^^^^

Each VN station's insertion queue is a credit loop of its own. The selector spends one of its 4 credits when it selects
a read for the queue (cycle 0). SRAM access, bank select and correction follow in cycles 1 to 3, and a read that finds
the queue empty and the slot free is inserted in cycle 3. A station learns late in the cycle whether it inserts, after
its VN's write port has decided, so the credit is registered at the station and reaches the selector in cycle 4. The
pick of cycle 5 offers against it, and it is spent again in cycle 6. The loop is therefore 6 cycles plus the time that
the read waits in the queue for a free slot.

A lane feeds two ports, each of which takes up to 8/27 = 0.296 flits a cycle from the ring. When the ring traffic of
both ports is of one class, one station carries all of it, 16/27 = 0.593 flits a cycle, and the class's station ahead of
the host station carries the class's reads for the host on top. By Little's law a 6-cycle loop keeps 0.593 x 6 = 3.6
credits out. Four entries carry 0.593 flits a cycle up to a loop of 4 / 0.593 = 6.7 cycles, which leaves 0.7 cycles on
average for the wait for a free slot. Three entries do not carry the rate even without a wait. The margin is small,
and the workload's rate over 64 seeds is the measure of it (Staging depth). A station finds a free slot whenever the slot reaching it is empty or holds a flit that it writes, and when
through traffic fills the lane, its hold (see Ring) takes slots from the stations upstream.

Cell count (synthesis figures)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The partition's counts at depths 2 and 4 come from an early sweep. The top is synthesized with the partitions as black
boxes, so its count does not depend on the depth.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - ``STAGING_DEPTH``
     - Cells
   * - ``rtr_port``
     - early sweep
     - 2
     - 19,272
   * - ``rtr_port``
     - early sweep
     - 4
     - 20,109
   * - ``rtr_port``
     - first
     - 5
     - 20,239
   * - ``rtr_port``
     - later
     - 5
     - 20,518
   * - ``rtr_port``
     - current
     - 6
     - 21,199
   * - ``rtr_slice``
     - first
     -
     - 58,782
   * - ``rtr_slice``
     - before the ring stations
     -
     - 59,965
   * - ``rtr_slice``
     - current, ring stations
     -
     - 62,403

With depth 6 the slice has 4 x 21,199 + 62,403 = 147,199 cells, against the 112,000 planned. The planned size is
corrected to this figure, and nothing was padded or cut to meet the old one. The top stays under the size check's
66,000 cells.

The requirements estimated 20,000 cells of the top's own. The table gives the top by unit, from a synthesis that keeps
each unit's border (64,123 cells in all, 3% above the flat netlist, since no logic is shared across the borders). Three
quarters of the top is storage that the plan fixes: the control copies of the turn buffers' headers, the insertion
queues and the host's registers.

.. list-table:: The top's cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - What sets the size
   * - turn-buffer control, 4 VNs (``rtr_queue_ctrl``)
     - 20,116
     - 8,982
     - a 14-bit parity-protected header copy and a status bit per entry (4 x 128 entries, one clock gate each), the five
       queue heads and their candidate registers
   * - VN stations, 4 (``rtr_vn_station``)
     - 12,443
     - 5,640
     - four insertion entries of 279 bits and the slot register of each station, and the insertion and slot select
   * - turn-buffer datapath, 4 VNs (``rtr_turn_buffer``)
     - 11,295
     - 2,268
     - the write register, the SEC-DED encoder, the bank select, syndrome and read word register of each VN
   * - host (``rtr_host``)
     - 9,143
     - 3,395
     - two input entries and four ejection entries of 272 bits for each class, room arbiters and pending counts
   * - read pipes, 2 (``rtr_read_pipe``)
     - 4,496
     - 464
     - the four decoders (syndrome decode and correction of 272 bits) and the VN select
   * - selector (``rtr_selector``)
     - 3,808
     - 372
     - the candidate picks, consumer arbiters and grant, allowance and credit counters
   * - host stations, 2 (``rtr_host_station``)
     - 1,231
     - 586
     - the slot register and the removal select
   * - register block (``rtr_regs``)
     - 946
     - 202
     - AXI slave, counters, log and the configuration crossing
   * - rest of the top
     - 645
     - 137
     - ring-awake, regional gates and reset synchronizers

The 20,000 lies below the storage that the plan itself sets. The header copies alone hold 8,982 registers and take about
11,000 cells more to write, read and clear, and every entry of the insertion queues and the host's queues is a whole
272-bit flit with its select logic.

Link credit count
^^^^^^^^^^^^^^^^^

The credit loop of a flit that goes straight at the downstream runs from the upstream's decision to the credit's
arrival back in its ``cnt[v]``. Inside the two slices it takes about 13 core cycles (output pipeline, route decision,
credit return and two crossings into the core) and 10 link-clock cycles (two crossings, output and credit registers),
about 22 ns. With 24 credits, one VN alone sustains line rate while the PHY adapters add less than 2 ns both ways.
Traffic spread over two or more VNs has 48 credits or more. A turning flit holds its credit while it waits in the turn
buffer, which is the queue's purpose.

Turn-buffer sizes
^^^^^^^^^^^^^^^^^

Each input has one queue of 24 entries per VN, equal to its link credits, and the host has 32. Four inputs and the host
fill 4 x 24 + 32 = 128 entries, which is two banks of 64 words. The data banks are 256 bits wide and the side banks 28
(16 sideband, 10 check and 2 spare bits). Alternating entries between banks lets one write and one read proceed each
cycle on single-port macros, and they collide only when both use one bank. The 16 macros take 13,150 um2.

Ring hop
^^^^^^^^

.. list-table:: One ring hop at the slow corner
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 888.9
   * - setup uncertainty (3%)
     - -26.7
   * - late derate (5% of the path)
     - -40
   * - clock to output (DFFHQNx1)
     - -95
   * - destination compare and insert or remove select
     - -175
   * - select fan-out to 283 bits
     - -100
   * - about 200 um of M4 or M5 wire with one buffer
     - -150
   * - setup
     - -25
   * - margin
     - about 280

The margin covers detours through the 12 um channels. The ring is the path most exposed to channel congestion, since
each partition edge carries two lanes of 283 bits.

At a VN station the insert select also waits for the write port's decision, since the station inserts into a slot whose
flit it writes in the same cycle. That path runs from the slot register through the write-port arbiter of the VN and
back, and the same insertion returns a credit to the selector's pick in the cycle.

Regional gate enable
^^^^^^^^^^^^^^^^^^^^

The enable register sits on the ungated branch, which arrives with the gated leaves, so it launches one gate insertion
(about 240 ps) after the gate at the tap is clocked. The enable therefore has about one period less that insertion,
about 650 ps, to reach the gate. Uncertainty, clock to output and the gate's setup leave about 500 ps for a wire of a
few micrometres. The logic that decides the enable from idle state runs in the cycle before, into the enable register.

SRAM read and check
^^^^^^^^^^^^^^^^^^^

A read has a full cycle for the 218 ps access, plus 10% derate on the typical-only macro model, and the wire to the VN's
output register in its strip, and the syndrome (an XOR tree about nine levels deep) fits in the same cycle. The VN
selection, the wire from the strip to the station's decoder and the correction fit one cycle from that register.
Selecting the bank once per VN keeps one 282-bit bus per VN leaving its strip, where a selection per consumer crossed
three times as many nets over the inner banks (runs/slice_read_select.rst). With the syndrome computed at the consumer,
the wire from the strip and the XOR tree together missed the clock by 131.7 ps at placement
(runs/slice_syndrome_in_strip.rst).

IR drop
^^^^^^^

The limit is 3% per rail for the whole slice. A partition's current flows through the top's grid (M9 to M7) to its M6
straps, so the two drops add. The top carries the whole slice current and the SRAMs' 40 mW (4 mW per 64x256 and 1 mW
per 64x28 macro) and gets 2% (12.6 mV at 0.63 V). A partition is small, with short paths to its straps, and gets 1%
(6.3 mV).

Other targets
^^^^^^^^^^^^^

SLVT cells are at most 32% at each level. Idle standard-cell power, with ports quiet and regional gates closed, is at
most 15% of the sustained workload's.
