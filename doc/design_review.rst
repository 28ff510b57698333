Cowbridge-RTR design review
===========================

The plan was reviewed before design work by working concrete cases through it, and a second review of the plan
followed. Rows 1 to 11 are the first review's findings and rows 12 to 17 the second review's cases. Rows 18 to 21 were
found while the specification was written, and rows 22 to 26 in the RTL by the testbench and by placement. Each fix is
stated in ``doc/plan.rst`` and ``doc/interface.rst``. Test names are runs of the testbench (``+test=NAME``), listed
with their results under Testbench runs, and records of synthesis and placement are kept in ``runs/``. A cover marked
planned does not exist yet or has not been run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Staging grants per VN park entries for idle VNs. With the wait for the output register the staging loop is 12 to
       14 cycles, so 4 entries carry 0.17 to 0.29 flits a cycle against the 0.296 that a third of line rate needs.
     - serious
     - One grant pool per port. Downstream credits reach the top as an allowance of up to two per VN, and the top
       applies the bubble rule to it. ``STAGING_DEPTH`` is set from the loop budget and the workload run, and is 6.
     - ``test=workload``, 888.4 flits per 1,000 cycles on the slowest port at depth 6. Workload rates at depths 2 to
       6 over 64 seeds and cell counts per depth are in ``doc/plan.rst`` (Sizes and margins).
   * - 2
     - A turning flit at ``xpos`` waits for an empty inbound slot on a busy lane while the receive FIFO is not read,
       so the route stage falls behind. An 8-entry receive FIFO also has 5 entries busy from the pointer round trip
       alone, and ``rx_ready`` falls on a 2-cycle stall.
     - serious
     - A 4-entry insertion queue between the route stage and the inbound station. A 16-entry receive FIFO.
     - ``test=workload``, with ``rx_ready`` never low while up, and ``test=turn_one_vn``
   * - 3
     - Flits of one input, VN and output leave out of order when a flit diverted for a busy output is overtaken by
       the next straight flit, when a flit that lost the write port circulates while the next one is written, or when
       a directly ejected flit overtakes one in the turn buffer.
     - serious
     - Output contention holds the FIFO read and never diverts. A flit diverted for lack of credit keeps its output,
       and later straight flits of its VN follow it onto the ring until it has left. The source assigns turn-buffer
       entries. Direct ejection waits for earlier host-bound flits of its input and VN.
     - order check in every testbench run, ``test=skip``. ``make model`` (pipeline model, order) passes.
   * - 4
     - A quiet partition closes its gate while other ports run. A flit that must pass its ring stations is lost, or a
       held one is duplicated.
     - serious
     - A slice-wide ring-awake opens every region that holds ring stations, and a station inserts only after
       ring-awake has reached every gate.
     - ``test=gates``, and the idle window of ``test=workload`` with every gate closed
   * - 5
     - A flit taken by an ejection stage never enters or leaves the turn buffer, so its link credit is never
       returned. At 10% ejection on one VN the upstream runs out of credits after about 540 cycles.
     - serious
     - The ejected flit's entry is marked SKIPPED, and the credit returns when the queue head passes it (see row 12,
       which replaced the plan's first fix of a counted release bus).
     - credit balance at the end of every testbench run, ``test=skip``. ``make model`` (pipeline model) passes.
   * - 6
     - A double error in the header bits of a turn-buffer word sends the flit on with a wrong VN or hop count. It
       overruns another VN's queue downstream, skews the credits for good, and can turn an escape flit against
       dimension order.
     - serious
     - The outgoing header comes from the control path's parity-protected copy of the queue head. Data and type come
       from the corrected read, and an uncorrectable word leaves poisoned and returns its credit.
     - ``test=ecc``, single and double errors in data, each sideband field and the check bits, and a single-error
       sweep through each decoder
   * - 7
     - A reset of one clock domain alone leaves the link credits out of step. Counters reset to 24 overrun the
       receiver, and counters reset to 0 lose credits for good, which below two credits stops escape turns.
     - serious
     - Credits are initialized by the receiver with the ``rx_up`` and ``tx_up`` handshake. A transmitter's counters
       are zero after its own reset and while ``tx_up`` is low. Counts cross as Gray-coded running counts. The
       specification lists the flits each reset loses.
     - ``test=reset_core``, ``test=reset_rx``, ``test=reset_tx``, and the cfg reset in ``test=axi``. ``make model`` (link credit model) passes.
   * - 8
     - One ejection queue serves both classes. A host that holds off requests lets requests fill it, and a response
       that the host waits for can never leave.
     - serious
     - One ejection queue per class, with a valid and a ready per class at the host port.
     - ``test=host_refuse``
   * - 9
     - The top's registers, SEC-DED and SRAM hold buffers come near 24,000 cells before any multiplexer or control,
       above the 20,000-cell estimate, and do not fit a 190 um central region at 52%.
     - serious
     - The central region is about 225 um wide and the outline about 620 by 122 um. Three decoders follow VN
       selection, each write source has one encoder, and the SRAM clock is balanced to cut hold buffers. The planned
       size is corrected from the first synthesis if the top stays above its estimate.
     - ``runs/port_place.rst`` and ``runs/slice_place.rst``. The top came to 58,782 cells at first synthesis and
       needs a centre 308 um wide at 52%, so the outline does not hold yet. The planned size is corrected to 144,761
       cells.
   * - 10
     - The ungated branch at each tap clocks its registers 110 to 170 ps before the gated leaves, which breaks the
       80 ps region skew, and the plan's 215 ps enable window was wrong.
     - serious
     - The ungated branch is delayed to arrive with the gated leaves, and only the gate sits at the tap. The enable
       has about 650 ps.
     - clock tree record per region with tap latencies and enable slacks (planned)
   * - 11
     - With ports quiet, ``rx_clk`` still clocks 8,704 receive FIFO flops whose write enable is a multiplexer, so idle
       power stays near 15 to 20% of the workload's.
     - serious
     - Every storage register is clock-gated. Each receive FIFO entry has its own gate on ``rx_clk``, and the transmit
       output register is gated by its load.
     - idle window of ``test=workload``, 400 cycles with every gate closed. The power run against the workload is
       planned.
   * - 12
     - A direct ejection returns its credit while its entry is still inside the queue. With the head waiting, the
       upstream's new flits wrap onto the waiting flit's entry and overwrite it, or the queue stops because its next
       head entry is never written.
     - serious
     - The ejection stage marks the entry SKIPPED. The head steps over it and returns the credit then, so entries
       are freed in queue order.
     - ``test=skip``. ``make model`` (pipeline model) passes.
   * - 13
     - Two hosts send requests to each other and each stops taking requests while it has a response to send. Requests
       fill the single two-entry input register, and the responses behind them can never enter.
     - serious
     - Host injection has a channel, an input register and a ready per class.
     - ``test=host_refuse``
   * - 14
     - After a reset of the transmitter alone, the receiver's ``rx_up`` stays high and it sends no new credits, so
       the transmitter has none and the link never recovers.
     - serious
     - The transmitter drives ``tx_sender_up`` to the receiver's ``rx_sender_up``. When it falls the receiver drops
       ``rx_up`` and flushes, and when it rises the receiver returns its credits again.
     - ``test=reset_tx``, including a transmitter reset on an idle link that holds every credit. ``make model`` (link credit model) passes.
   * - 15
     - A straight return and a release of one input and VN in one cycle step the Gray-coded credit count by two. An
       ``rx_clk`` edge between the two bit changes reads a wrong count, and the receive side sends false credits.
     - serious
     - Returns collect in a pending count, and the Gray count steps at most once a core cycle.
     - check in every testbench run that no upstream holds more than 24 credits of a VN. ``make model`` (link credit model) passes.
   * - 16
     - A station inserts a flit just as ring-awake falls. The low value reaches a gate later and closes a region for a
       cycle while the flit moves into it, and the flit and its credit are lost.
     - serious
     - Every ring region's gate stays open 8 cycles after ring-awake falls, longer than its collection and
       distribution. A station inserts only after ring-awake has been high for 8 consecutive cycles.
     - ``test=gates``, with turning flits at every offset from the last ring activity. ``make model`` (pipeline model) passes.
   * - 17
     - A diverted adaptive flit times out into escape. If it keeps its output it turns from Y to X on escape and can
       close a deadlock cycle. If it leaves by dimension order, its source partition waits for it forever and diverts
       every later straight flit of the VN.
     - serious
     - Dimension order overrides the kept output on a move, and the top sends a ``divert_clear`` pulse with the
       original VN to the source partition, which retires the flit.
     - ``test=divert``, ``test=starve``. ``make model`` (pipeline model) passes.
   * - 18
     - Router A sends VN 0 to router B at line rate, and B's receive domain is reset. Flits that A had already
       committed wait in its transmit FIFO and staging queue, and the top may hold allowance credits for the port. B
       comes back up and returns ``24 - held`` credits, and A sends 24 new flits after the old ones, more than B's
       queue holds. The same follows a reset of A's transmitter alone.
     - serious
     - While a transmitter's link is down it discards the flits in its transmit FIFO and output register. Its
       uncommitted credits are held at minus the credits committed to flits not yet in the transmit FIFO, so those
       flits take the first credits of the next session. The core side counts the link as up only after the transmit
       side does.
     - ``test=reset_rx``, ``test=reset_tx``. ``make model`` (link credit model) passes.
   * - 19
     - The receive side raises ``rx_up`` and sends its first credit in the same cycle. The transmitter's synchronizer
       sees the credit before ``tx_up``, drops it, and the link is left one credit short for good.
     - serious
     - ``rx_credit`` pulses only while ``rx_up`` is high, the first no earlier than the fourth ``rx_clk`` cycle after
       it rises. The transmitter ignores credits while its synchronized ``tx_up`` is low.
     - check in every testbench run that ``rx_credit`` never pulses in the first three cycles of ``rx_up``,
       ``test=reset_rx``. ``make model`` (link credit model) passes.
   * - 20
     - The transmitter clears its set-aside credits when its link goes down, while the top keeps its allowance. The
       top's next spend underflows the partition's count, and new allowances overflow the top's counter.
     - serious
     - The set-aside credits (``given``) are kept while the link is down and count among the committed credits of row
       18. Only a core reset clears them, together with the top's allowances.
     - ``test=reset_tx``
   * - 21
     - A diverted flit on X that moves to escape leaves by dimension order through its own port again. With the
       diverted mark it decrements the partition's diversion count of the escape VN, while ``divert_clear``
       decrements the adaptive one.
     - serious
     - A moved flit leaves the top without the diverted mark, and its ``divert_clear`` pulse alone retires it.
     - ``test=divert``. ``make model`` (pipeline model) passes.
   * - 22
     - A host that refuses requests holds host-bound adaptive heads in the turn buffer. The RTL left host-bound heads
       out of the timeout, so they stayed on the adaptive VN for good and ``MOVES`` missed them (no move after about
       1,800 cycles at a timeout of 64 in ``test=host_refuse``).
     - minor
     - Every adaptive head counts toward the timeout, host-bound ones included, and a moved host-bound head is ejected
       on the escape VN of its class.
     - ``test=host_refuse``
   * - 23
     - The AXI readies and valids were high during a cfg reset. A transfer offered in the first cycles after the
       release was taken while the register block was still in reset and never answered (``test=axi``).
     - serious
     - Every AXI ready and valid resets low and is ANDed with the synchronized cfg reset, and the readies rise after
       the release.
     - ``test=axi``, with an access in the first cycle after a cfg reset, and the AXI reset check in every testbench
       run
   * - 24
     - The host input readies waited for the host region's gate and rose about 20 cycles after a core reset, against
       the three cycles of the interface.
     - minor
     - The host input registers hang on the ungated branch, so ready follows the register's room alone.
     - host port reset check in every testbench run
   * - 25
     - Each data bank's read bits fed a multiplexer of each of the three consumers, which stand in the middle of the
       centre. About 2,300 read nets with three loads each crossed the inner banks, and the global route of the
       placed top overflowed there, with 56,445 gcell edges short of tracks.
     - serious
     - Each VN selects its read bank and registers the word in its own strip, and each consumer selects one of the
       four VN registers. One 282-bit bus per VN leaves its strip, and a read still takes four cycles.
     - ``runs/slice_read_select.rst``, with 19,077 gcell edges short after the change and identical ``rtr_buffer``
       output traces in the 11 testbench runs that existed then. The top does not route yet.
   * - 26
     - Plain alternation at the output register let the staging head take cycles from the straight head, each lost to
       the route stage for good, and the injection credit loop was too long for four entries. The workload gave 817
       flits per 1,000 cycles on the slowest port, with ``rx_ready`` low for 656 cycles (``test=workload``).
     - serious
     - The output register's turn passes only when both sides wanted the cycle, and the staging head yields while a
       ring-bound flit is close behind the straight head. Transmit FIFO room follows this cycle's synchronized read
       pointer. The selector counts the injection entry freed in the cycle and rotates each VN's preferred consumer,
       and a read result goes straight into a free slot. ``STAGING_DEPTH`` is 6.
     - ``test=workload``, 888.4 with ``rx_ready`` never low while up. Over 64 seeds, 6 fall below 888.

Testbench runs
--------------

Each run below simulates the slice with models of its four link neighbours and the host, at the specified clock
periods. Every run checks delivery, order per input, VN and output, routes and hop counts, data, the credit rules of
each link, the reset behaviour of every port, X on the outputs, and at the end the credit balance and the error and
move counters. All 12 runs pass on the RTL of this revision.

.. list-table::
   :header-rows: 1
   :widths: 14 6 60 20

   * - Run
     - Seed
     - Exercises
     - Result
   * - ``workload``
     - 1
     - every input at line rate over a window of 2,250 core cycles, then a drain and 400 cycles with every regional
       gate closed
     - pass, 888.4 flits per 1,000 cycles on the slowest port, ``rx_ready`` never low while up
   * - ``reset_core``
     - 2
     - two core resets in traffic, with host transfers offered from the first cycle after each
     - pass
   * - ``reset_rx``
     - 3
     - each receive side reset alone in traffic, then the ``xneg`` upstream transmitter going down and up
     - pass
   * - ``reset_tx``
     - 4
     - each transmit side reset alone in traffic, then a transmitter reset and a core reset on idle links
     - pass
   * - ``axi``
     - 5
     - reset values, writes to every kind of register, unmapped addresses, a read and a write of one register in one
       cycle, a port disabled, and a cfg reset in traffic
     - pass
   * - ``host_refuse``
     - 6
     - the host refuses requests while it injects and takes responses, then takes the request heads held past the
       timeout
     - pass
   * - ``gates``
     - 7
     - single flits of each kind after every gate has closed, and turning flits at every offset from the last ring
       activity
     - pass
   * - ``turn_one_vn``
     - 8
     - all four inputs turn on one VN
     - pass
   * - ``ecc``
     - 9
     - 24 single and double errors through the SRAM models, and a single-error sweep through each decoder
     - pass
   * - ``skip``
     - 10
     - a turning flit held at its queue head while later host-bound flits of its queue eject
     - pass
   * - ``divert``
     - 11
     - diverted adaptive flits that time out, then the straight path again
     - pass
   * - ``starve``
     - 12
     - every VN of every port without downstream credits for a while, slow downstreams, and rounds in which ``xneg``
       runs out of VN 2 credits
     - pass
