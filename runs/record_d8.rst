Record run of layout D8 from a clean checkout
=============================================

The record run rebuilt layout D8 of ``runs/slice_closure.rst`` from the RTL in an empty ``build/`` of a clean
checkout of commit d004110, on a new machine, and signed off both levels. Both ended in SIGNOFF PASS. It was started
as the run of release 1.0, before the clock trials of ``runs/slice_clock_balance.rst``::

   make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

The whole target took 4 hours 13 minutes, of which synthesis, layout and views of both levels took 11 (each flow on
4 threads). The rebuilt layouts equal D8: the top's final slack (+20.5 ps setup, +11.6 ps hold at the slow corner), cell area (17,233.7 um2),
instance count (221,772) and synthesis count (62,910 cells) are those of D8's build at commit ef5d680, and so are the
partition's. Checksums of the hand-off files, for comparison with a later build:

=====================================  ================================
File                                   MD5
=====================================  ================================
``rtr_port/final.def``                 cebb8a5c3b314008e19663619552108d
``rtr_port/final.v``                   9840aa1277cf1f595a10217bf1538dc1
``rtr_port/final.gds``                 d354ab92b3346fad8fad99742eeabc54
``rtr_port/views/rtr_port_slow.lib``   16de986e9daf35315191da93ef96be52
``rtr_port/views/rtr_port_fast.lib``   0f55337e3d252046aeca0fd4a514a5f2
``rtr_slice/final.def``                b625fc69ad302254745c826f384b0585
``rtr_slice/final.v``                  e9601f48b126c58a6328f4d53cc799a5
``rtr_slice/final.gds``                7ceb0dd0418ed8bc70698bdab0425508
=====================================  ================================

Partition
---------

``signoff run signoff/rtr_port.toml -j 11 --record`` took 28 minutes. Verdict line::

   SIGNOFF PASS rtr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

================  ==========================================================================================
Check             Result
================  ==========================================================================================
slack             33 of 33 scenes; setup +6.2 ps (output ``tx_sender_up``, func, SS), hold +2.6 ps (func, FF)
ir                VDD 0.29%, VSS 0.32% against 1%
power             14.88 mW on ``test=workload,seed=1`` at TT
bench             12 runs pass, in Verilator
gatesim           the 12 runs on the synthesized and the routed netlists, from four start states each
mutants           27 of 30 (90%, at least 85), 20 of 20 in control logic (at least 70)
coverage          100% of 411 lines and of 189 branches
equiv             11,323 registers and 874 outputs of the routed netlist proved equal to the synthesized one
drc, lvs          no violation, no short, no open among 35,959 nets
================  ==========================================================================================

Three mutants survived. Each was run against the twelve bench runs in the four-state simulator and in Verilator, with
a monitor that hashed every output of the four partitions at every change: every run passed and the hashes equalled
the clean design's, so no test at the slice's ports tells them apart. Model checks in a scratch session, which were not
committed, gave these results:

=====================================================  ===================================================================
Survivor                                               Why no output changes
=====================================================  ===================================================================
``rtr_port_rx_link.sv``: ``!ack_rx`` stuck at 1 in     ``settle`` is cleared while ``request`` or ``ack_rx`` is high, so
the condition that raises a new link request           it reads 3 only after ``ack_rx`` has been low for three cycles, and
                                                       the core's acknowledge cannot rise while the request is low. Proved
                                                       on the link module with its synchronizers, both clocks free (PDR)
``rtr_port_rx_fifo.sv``: ``head_hops`` reset to 1      the same branch clears ``head_valid``, both other branches load the
                                                       two together, and every reader of ``head_hops`` is qualified by
                                                       ``head_valid``. The first part proved by induction, the readers by
                                                       inspection
``rtr_port_tx_credit.sv``: ``free`` without its reset  ``link_ok`` is low whenever the reset is, so ``free`` is loaded from
                                                       the reset ``committed`` count on the second edge of the reset, and
                                                       nothing reads it between. Proved on the whole partition (PDR), which
                                                       holds only while the core and transmit-write reset synchronizers
                                                       stay identical
=====================================================  ===================================================================

The same runs showed one weakness of the bench: it does not check that the receive side waits three cycles at zero
before it raises a link request (a scratch copy that waited two passed every run).

Top
---

``signoff run signoff/rtr_slice.toml -j 11 --record`` took 185 minutes, of which the SDC audit of both modes took
all but the first hour. Verdict line::

   SIGNOFF PASS rtr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================  ==========================================================================================
Check             Result
================  ==========================================================================================
slack             39 of 39 scenes; setup +21.0 ps (output ``ypos_tx_sender_up``, func, SS), hold +5.0 ps
                  (func and shift, FF), 77,265 timed endpoints
ir                VDD 1.87% (13.1 mV at VN 3's odd side bank by the south edge), VSS 1.64% (11.5 mV at VN 2's
                  odd side bank by the north edge), against 2% (estimates)
power             150.7 mW on ``test=workload,seed=1`` at TT, the four partitions at 14.88 mW each (estimate)
bench             12 runs pass, in Verilator
gatesim           the 12 runs on the synthesized and the routed netlists, from four start states each
mutants           28 of 30 (93.3%), with one more proved equivalent and replaced, and 18 of 20 in control logic
coverage          99.8% of 1,222 lines and of 452 branches; not reached: ``rtr_event_pulse.sv`` lines 36 and 37
equiv, rtl        the routed netlist equal to the synthesized one, and the synthesized one to the RTL (125 of
                  73,831 compare points on 20,000 random cycles, at the SRAMs' write data)
sdc, clocks,      the SDC audit of both modes, run to its end: every port and endpoint constrained, every
constrained,      crossing timed or bounded, port registers within the clocks rule of the mean arrival
exceptions
drc, lvs          no violation, no short, no open
================  ==========================================================================================

The top's survivors of the mutant draw, and what became of each (the bench change of the last row is commit fde42f4,
after this run):

=====================================================  ===================================================================
Survivor                                               Outcome
=====================================================  ===================================================================
``rtr_regs.sv``: ``clear_seen[0]`` inverted            the counter clears a core cycle later. A read on the edge where the
                                                       clear takes effect sees the difference, which the interface allows,
                                                       since it promises the cleared value only to reads after the write
                                                       response; no test can tell them apart
``rtr_read_pipe.sv``: the check stage's valid missing  no output changes: the access stage two cycles before has already
from lane 1's ``busy``                                 held the gate open for those cycles. Proved on a cut with the read
                                                       pipe, the region gate and the ring-awake logic (PDR)
``rtr_port_rx_fifo.sv`` in ``ypos``: ``head_hops``     as the partition's survivor of the same line. Proved on the FIFO and
ignores the read side's reset                          two route stages (PDR)
``rtr_port_tx_credit.sv`` in ``xneg``, VN 2:           a straight flit and the top could both take the last downstream
``free > 1`` taken as ``free > 0``                     credit. No run had reached that state; ``last_credit``, run after
                                                       ``divert`` in run 11, now does, and the link sink's credit check
                                                       catches the extra flit in both simulators
=====================================================  ===================================================================

Project checks
--------------

``make signoff`` then ran the project's checks on the same build (28 minutes), and ended with the status of
their failures. Each gave the figures below, which the same checks had also given on a copy of the build:

=========================  ======  ==================================================================================
Check                      Result  Figures
=========================  ======  ==================================================================================
``check-reset``            pass    four states after every reset, RTL and synthesized netlists of both levels
``check-scan``             pass    40 chains, 67,300 stages: 1,414 a partition chain, 2,756 or 2,757 a top chain
``check-flat-timing``      fail    func SS setup -289.0 ps, hold -26.0 ps; shift hold -227.3 ps (SS), -145.7 ps (FF)
``check-ir``               pass    partition 0.25% (VDD) and 0.29% (VSS); top 1.68% and 1.58%; together 0.94% and 0.90%
``check-slvt``             pass    0.02% of the partition's cells, 0.19% of the top's
``check-utilization``      --      63.7% partition, 59.7% top
``check-clocks``           fail    ``core_clk`` insertion 688.7 ps, skew 121.9 ps; ``cfg_clk`` 651.3 ps; ``rx_clk``
                                   364.4 to 365.2 ps
``check-idle-power``       pass    idle standard-cell power 6.39% of the workload's (7.67 against 120.17 mW)
``check-floorplan-port``   pass    no faults
``check-floorplan-slice``  fail    outline 753.0 x 123.1 um, 6.12:1 against about 5:1
``check-crossings-slice``  pass    0.485 of the free horizontal tracks at x = 446.4 um, against 0.5
=========================  ======  ==================================================================================

The flat timing check failed on D8 through its own port references and a missing set of shift exceptions, not at the
partition boundary. Corrected, it passes on this build (``runs/flat_timing_reference.rst``).
