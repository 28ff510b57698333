Cowbridge-RTR design review
===========================

The plan was reviewed before design work by working concrete cases through it, and a second review of the plan
followed. Rows 1 to 11 are the first review's findings and rows 12 to 17 the second review's cases. Rows 18 to 21 were
found while the specification was written, and rows 22 to 26 in the RTL by the testbench and by placement. After the
first full pass the top's ring was restructured: rows 27 to 34 are the cases found by reading that change, and rows 35 to
43 those found by a second reading of the changed plan, case by case, and by its testbench runs. Row 44 was
found in layout timing, rows 45 to 47 after layout D11, with reset pulses and entering flits at a busy port, and rows
48 and 49 after layout D12, by probes of short link sessions and of links that fall in traffic. Each fix is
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
   * - 27
     - The host station takes a host-bound flit from its slot while earlier entries of the same input's queue of its VN
       are still unread. If its link credit returned at once, the upstream would spend it on a 25th flit, whose entry
       wraps onto the unread head and overwrites it.
     - serious
     - A flit that the host station removes from an inbound slot, directly or on a reservation, returns no credit. The
       host station registers its input port, VN and entry, the VN's turn buffer marks the entry SKIPPED a cycle
       later, and the credit returns when the queue head steps over it, so entries are freed in queue order. The skip
       register of ``rtr_host_station`` (``skip_valid``, ``skip_entry``) and the SKIPPED flags and head advance of
       ``rtr_queue_ctrl`` carry it.
     - ``test=skip_host``, a turning flit held at its queue head while later host-bound flits of its input
       and VN leave at the host station of each lane, directly and on a reservation, and the credit balance at the end
       of the run
   * - 28
     - The request and response stations of a lane feed the same two ports from the same staging grants. With one grant
       of ``ypos`` left, a read of VN 0 for the request station and a read of VN 2 for the response station are
       selected in one cycle, the grant count wraps, and the staging queue overflows.
     - serious
     - A port takes at most one read a cycle across both classes of its lane. Each port has a turn that names a class,
       the other class may take the port only while no standing offer of the turn's class wants it, and the turn
       passes after each read for the port. ``port_turn`` and ``port_open`` in ``rtr_selector``, with the assertions
       ``one_pick_per_port`` and ``grant_no_underflow``.
     - ``test=grant_share``, a stopped and then slow ``ypos`` with VN 0 and VN 2 turning to it, never more than 15 flits
       between the turn buffers and the link
   * - 29
     - A host that holds off requests leaves one entry free in the request queue. In one cycle the selector reads a
       request head for the host, the request station of lane 0 passes a host-bound request on, and the host station of
       lane 1 takes a request flit directly, and the queue overfills.
     - serious
     - One room arbiter per class grants at the end of each cycle the next cycle's permits for its three claims (read,
       reservation, direct), one free entry each, in an order that rotates every cycle. Free entries count the flits
       held and the reads and reservations not yet arrived. A claim without its permit is not made, and the flit is
       declined. The permit registers ``read_ok``, ``reserve_ok`` and ``direct_ok`` of ``rtr_host``, with the
       assertions ``eject_no_overflow`` and ``claims_have_permits``.
     - ``test=host_claims``, a host that refuses requests while host-bound flits of both classes arrive on
       both lanes
   * - 30
     - VN 2 flits from the west turn at line rate on lane 0. They fill every slot that reaches the request station, the
       response station writes them and reuses each slot it empties, and the request station never finds one empty.
       Request reads for the east ports and for the host wait without bound.
     - serious
     - A VN station whose insertion head has waited 4 cycles raises a registered hold. The last VN station of a lane
       holds the first, and both hold the near partition that feeds the lane, whose inbound station then leaves empty
       slots alone and holds the far partition once its own head waits. ``head_wait`` and ``hold_out`` in
       ``rtr_vn_station``, the hold wiring of the lanes in ``rtr_slice``, and ``ring_hold_in`` of ``rtr_port_ring``.
     - ``test=station_starve``, one class turning or ejecting at line rate while the other waits, with a bound on the
       delay of the waiting head
   * - 31
     - The two stations of a VN are an odd number of hops apart on the ring. With write priority that alternates by
       cycle, a flit refused at one station meets the other in a cycle that it loses again, and it circulates for as
       long as both lanes stay busy.
     - serious
     - A refused flit goes on with a retry mark in the flag that its kind leaves unused, declined for a turning flit
       and diverted for a host-bound one. A marked flit wins the write port over unmarked flits and the host register,
       of two marked flits lane 0's wins (row 38), and otherwise the port goes round robin. ``slot_marked`` in
       ``rtr_buffer_pkg``, the flags of a refused slot in ``rtr_vn_station``, and ``write_grant`` in
       ``rtr_turn_buffer``, with the assertion ``marked_wins``.
     - ``test=write_retry``, one VN turning from both sides at line rate, with a bound on the revolutions of each
       flit
   * - 32
     - A read from the far column passes the host station and the near column's station before it leaves the top, so
       its staging loop is up to 16 cycles where the near column's is 14. At 0.296 flits a cycle a port fed only from
       the far column needs 5.7 to 6.7 staging entries, at or over the largest accepted depth.
     - serious
     - ``STAGING_DEPTH`` stays 6, and line rate is measured again on the restructured top. If it misses, the loop is
       shortened elsewhere, for example by returning the staging grant when the output register books the staging
       head. The loop's segments follow the station order of the lanes in ``rtr_slice`` and the grant pulse of
       ``rtr_port_staging`` (Sizes and margins, Staging depth).
     - ``test=workload`` (888.4 on seed 1) and the sweep over 64 seeds (``tb/workload_seeds.sh``, commit 4238724: all
       pass, mean 888.25, 6 seeds below 888, the least 887.6, ``rx_ready`` never low)
   * - 33
     - A staging grant returned when its flit enters the staging queue lets the top send a flit for an entry that
       still holds one waiting for the output register. With reads of both columns on their way to one port and the
       transmit side stalled, the staging queue overflows.
     - minor
     - A staging grant returns only when its flit leaves the staging queue for the output register. The partition
       sends one ``stage_grant`` pulse for each flit that the output register takes, so the top's count bounds every
       flit selected for the port and not yet taken. ``stage_grant`` from the pop in ``rtr_port_staging`` with its
       check that no flit is pushed into a full queue, and ``grant_no_overflow`` in ``rtr_selector``.
     - ``test=grant_return``, with ``tx_ready`` held low
   * - 34
     - The stations' four insertion queues (16 entries of 279 bits, where the old design had 8) and a fourth decoder
       add registers to a top that already stood near its size check.
     - serious
     - The insertion queue depth is derived from the read loop: 4 cycles of credit loop, and 0.593 flits a cycle when
       a lane's ring traffic is all one class, keep 2.4 entries busy, and 4 entries leave 2.7 cycles for the wait for
       a free slot where 3 would leave 1.1. The check bits stay one encoder per VN at its write register. The top is
       recounted at synthesis before layout, and its planned size is corrected to the count. ``QUEUE_DEPTH`` of
       ``rtr_vn_station`` with its assertion ``queue_no_overflow``, and the insertion credits of ``rtr_selector``
       with ``credit_no_underflow`` and ``credit_no_overflow``.
     - the top's cells by unit at synthesis, 62,403 in all (``doc/plan.rst``, Cell count)
   * - 35
     - A parity error in a head's control copy drops the flit. If the flit was a declined host-bound one, its
       ``pending_host`` count never returns to zero, and the ``divert_clear`` of a dropped flit is decided by a mark
       that lies under the failed parity.
     - minor
     - The parity is checked at the head before the head is offered, so a dropped flit makes no claim (grant,
       allowance, insertion credit or host room). A count left above zero sends every later host-bound flit of that
       input and VN through the turn buffer until a core reset, in order and without loss. A single parity bit cannot
       tell which bit failed, so the mark is taken as read.
     - none: only a register upset reaches it, and the control copy has no fault hook
   * - 36
     - A host input register pops its head in the first cycle after idle, before the turn buffers' region gate has
       passed an edge, and the flit is lost.
     - question
     - The write port takes a write only while the buffer region's registered enable is set, so the head stays in its
       register until the region runs.
     - ``test=gates``, one host flit to each port after every gate has closed
   * - 37
     - The host's room arbiters run on the host region's gated clock, so a read claimed while that region is closed
       is never counted, and the class's free count wraps when the read arrives.
     - question
     - The room arbiters, their permits and the pending counts hang on the ungated branch.
     - ``test=gates`` and ``test=host_claims``
   * - 38
     - With a marked flit of one VN at both of its stations every cycle, the toggle between two marked flits moves
       every cycle. A flit meets its stations 9 and 5 cycles apart, so it can lose every contest for as long as the
       overload lasts.
     - serious
     - Of two marked flits lane 0's wins. A refused flit meets its VN's station on the other lane next, so a marked
       flit is written by its next visit to lane 0's station, unless the write register is held or the host is owed
       the port. The toggle was taken out.
     - ``make model``: the pipeline model's run with unmarked contenders bounds refusals at two. A variant with marked
       contenders, run once outside ``make model``, showed the toggle refusing one flit without end and the fixed
       priority holding the bound at two (``model/README.rst``). ``test=write_retry`` measures the extra latency with
       bursts.
   * - 39
     - A VN whose ring flits keep its write port busy holds off the host input register of its class, since a marked
       flit wins over the host, and the other VN of the class waits behind it.
     - serious
     - A host head that has lost the port for 8 cycles in a row wins it in the next, ahead of marked flits.
       ``host_wait`` and ``host_urgent`` in ``rtr_turn_buffer``.
     - no directed run (planned): host injection on a VN whose write port is overloaded from both lanes
   * - 40
     - Both host stations remove flits of one VN in one cycle, and the VN's turn buffer takes only one skip.
     - question
     - The queue control takes one skip from each host station in every cycle.
     - no run makes both lanes skip one VN in one cycle (planned)
   * - 41
     - The selector picks a host read a cycle before it reads it, against the room permit of the later cycle. With
       permits that rotate over the three claims regardless of demand, host-bound reads miss their permit, and a run of
       direct ejections is refused every other cycle, after which every later flit of that input and VN is declined.
     - serious
     - Permits go first to the claims that were wanted in the cycle before (a host-bound offer standing, a station's
       removal or decline of a host-bound flit), in an order that rotates every cycle, and the others share what is
       left. The pick no longer waits for a permit. ``wanted`` and ``permit_next`` in ``rtr_host``.
     - ``test=skip_host``, whose direct-ejection check saw 2 of 23 flits ejected directly before the fix and passes
       after it
   * - 42
     - A near partition with nothing to insert never raises its hold, so the end partition fills the lane's slots
       while the top's stations hold only the near one.
     - serious
     - The end partition's ``ring_hold_in`` also takes the holds of the lane's two VN stations.
     - ``test=station_starve``
   * - 43
     - The interface still named the passes, their round robin and the three decoders, and said that the near
       partitions' hold is tied low.
     - minor
     - ``doc/interface.rst`` gives the write-port priority, the room permits, the per-port turn and the holds of the
       stations.
     - reading of ``doc/interface.rst`` against this table
   * - 44
     - Layout timing: a lane's last station's hold register could not reach the partitions' ``ring_hold_in`` in one
       cycle (300 to 450 um, 56 to 95 ps short at the slow corner). The partitions now take the stations' holds a
       cycle later from a register between each lane's two partitions. The pipeline Murphi model gives the stations'
       hold to its partitions in the same cycle and does not see the extra one.
     - minor
     - The hold only spreads empty slots: a cycle's delay lets a partition fill at most one more slot each time a
       hold rises. ``station_starve`` and ``vn_fair`` still pass, and the 64-seed workload sweep gives 888.4 on seed
       1, mean 888.28, 4 seeds below 888.
     - all 22 runs of both benches in the four-state simulator; ``tb/workload_seeds.sh``
   * - 45
     - The host input readies and ejection valids came from registers with a synchronous reset, so they stayed high
       until the first ``core_clk`` edge of a core reset, and the host could transfer a flit into logic in reset.
     - minor
     - Both are ANDed with the top's synchronized core reset in ``rtr_host``, so they fall as soon as ``core_rst_n``
       is asserted.
     - ``test=host_reset``, which saw all four high 10 ps after ``core_rst_n`` fell before the fix
   * - 46
     - An escape head that enters a dimension needs two allowance credits, but at a busy port continuing heads spent
       each credit as it arrived, so host injections, X-to-Y escape turns and moved heads could wait without bound.
     - serious
     - From the eighth cycle in which an entering head waits for a port and VN, the selector holds continuing heads
       off that allowance for 24 of every 32 cycles, until an entering head is selected (``enter_wait`` in
       ``rtr_selector``).
     - ``test=escape_entry``, in which 2 to 4 of 36 to 38 host flits left during the through traffic before the fix
   * - 47
     - The data synchronizers have no reset, so after a reset pulse shorter than a cycle a side left reset reading
       values from before it: the transmit credit logic saw ``link_ok`` with a stale received count, and the transmit
       FIFO stale pointers. The RTL's own assertions fired.
     - minor
     - The partition's four link-side reset synchronizers release four edges after the reset (``rtr_reset_sync`` with
       ``STAGES`` of 4), when every synchronizer they read has sampled the other side in reset.
     - ``test=reset_pulse``, whose first core pulse failed the credit assertion before the fix
   * - 48
     - A transmit session of one ``tx_clk`` cycle ended before the transmit side could see the core start writing for
       it, so the next session opened while a flit booked in the short one was still crossing. The core had counted
       that flit as written while down, the transmitter sent it without a credit, and it then held 25 credits of the
       VN.
     - serious
     - The transmit side raises a session flag as each session starts and clears it when the core's answer arrives.
       The core's answer includes the synchronized flag, and a new session waits for the flag to clear and the answer
       to fall. The flag is a level, so the core answers even a session whose ``tx_live`` it never saw.
     - ``test=short_session``, in which a port held 25 credits of a VN after the first round on every seed before
       the fix
   * - 49
     - In the cycle a partition's receive link falls, ``read_clear`` masks the receive FIFO's term of the gate
       request while the head is still valid and the route stage may read it. The gate then closed with a valid route
       stage, and the gate assertion failed. The route stage only held its flit a cycle longer.
     - minor
     - The gate request includes ``head_valid``.
     - ``test=link_drop``, which failed the assertion on all of seeds 1 to 20 and 28 before the fix

Testbench runs
--------------

Each run below simulates the slice with models of its four link neighbours and the host, at the specified clock
periods. Every run checks delivery, order per input, VN and output, routes and hop counts, data, the credit rules of
each link, the reset behaviour of every port, X on the outputs, and at the end the credit balance and the error and
move counters. All 25 runs pass on the RTL of this revision. The first 12 stand in the design description and the
13 after them in the sign-off configuration as a further bench, which coverage and mutants run.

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
     - all four inputs turn on one VN; then, on the drained slice, the body of ``lone_latency`` (run 19)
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
     - diverted adaptive flits that time out, then the straight path again; then, on the drained slice, the body of
       ``last_credit``: rounds in which ``xneg`` (VN 2) and then ``xpos`` (VN 0) get no downstream credit back while
       straight flits and host flits for the same port and VN use up the last ones, with the host flits a cycle
       later in each round
     - pass
   * - ``starve``
     - 12
     - every VN of every port without downstream credits for a while, slow downstreams, and rounds in which ``xneg``
       runs out of VN 2 credits; then, on the drained slice, the body of ``vn_fair`` (run 20)
     - pass
   * - ``skip_host``
     - 13
     - a turning head held on each lane with 23 host-bound flits of its input and VN behind it, then a 25th
     - pass
   * - ``grant_share``
     - 14
     - ``ypos`` stopped and then slow while VN 0 and VN 2 turn into it from the west
     - pass
   * - ``host_claims``
     - 15
     - light request traffic, then long refusals of requests, full acceptance and short bursts, with responses bounded
     - pass
   * - ``station_starve``
     - 16
     - VN 0 host flits for ``ypos`` waiting while VN 2 from the west fills lane 0, turning and then ejecting
     - pass
   * - ``write_retry``
     - 17
     - VN 0 turning from ``xpos`` and ``ypos``, single flits at every offset and bursts at line rate, with a bound on
       the extra latency of two revolutions
     - pass
   * - ``grant_return``
     - 18
     - ``xpos`` stopped with turning, straight and host traffic behind it, then stop and go
     - pass
   * - ``lone_latency``
     - 19
     - single flits on an idle slice, with host flits on the other lane keeping the ring awake: host-bound flits of
       both classes from each input, and VN 0 and VN 2 flits turning from each input into each output of the other
       dimension, at every phase of the link clocks. Each must arrive within a bound summed from its pipeline stages,
       which a flit written one station late or ejected through the turn buffer exceeds.
     - pass, host-bound 8.1 to 9.8 ns, turning 20.5 to 22.5 ns
   * - ``vn_fair``
     - 20
     - VN 2 flits turning from ``ypos`` and ``yneg`` into ``xpos`` and ``xneg`` at line rate, against VN 3 host flits
       for the same ports, so that both VNs wait for the response station's insertion queue on lane 1. Each VN must
       take a quarter of the flits that leave in every window of 150 cycles.
     - pass, VN 3 takes 45 to 47% of each window
   * - ``escape_entry``
     - 26
     - VN 1 through traffic at line rate on ``xpos`` with one downstream credit in three cycles, so that it continues
       over the ring, against VN 1 host flits entering X at the same port. Each host flit must leave within 2,000
       cycles and ``host_in_req_ready`` must never stay low longer.
     - pass, longest wait 44 cycles (four-state simulator, seed 1)
   * - ``host_reset``
     - 23
     - 10 core resets that fall and rise inside a cycle while both host inputs offer and the ejection queues hold
       flits. The readies and valids must be low 10 ps after ``core_rst_n`` falls and at every edge of the reset.
     - pass
   * - ``reset_pulse``
     - 24
     - 40 core pulses of 50 to 180 ps and 100 transmit pulses of 50 to 250 ps in traffic, each between clock edges,
       then drains, credit balance and staging and credit counts on every port
     - pass
   * - ``short_session``
     - 27
     - 10 rounds in which every port, with flits committed behind a slow downstream, sees ``tx_up`` low for 4 to 20
       cycles, high for one cycle, low for 4 and then high for good. After each round the ``CREDITS`` register must
       read 24 of every VN once drained, and a downstream that keeps every flit must get exactly 24 of each.
     - pass, also at core periods of 0.6 and 1.9 ns (seeds 1 and 27)
   * - ``link_drop``
     - 28
     - 300 ``PORT_ENABLE`` clears and upstream drops in straight traffic on every port, each timed from a flit that
       the port takes so that ``rx_up`` often falls as a flit reaches the head of the receive FIFO; the links must
       fall and come back, with the flits lost bounded by the flushed FIFOs
     - pass, 49 of 300 falls at an edge that took a flit, 195 flits lost
