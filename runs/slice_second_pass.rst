Top, second pass: ejection ring, halos and the link ports
==========================================================

The top was rebuilt from synthesis to GDS on the changes below and the whole sign-off was run on the result. The
partition's layout was not changed; its second whole run passed (``runs/port_first_pass.rst``). Figures are at the
slow corner in the functional mode unless a scene is named.

Host ejection queue
-------------------

The first pass's sign-off missed setup by 55 ps at the typical corner from ``host_out_req_ready`` to the clock gate of
an ejection entry, since a pop shifted every entry toward the port and the ready passed the queue's count arithmetic on
its way to each entry's gate and data select. The enables were first formed apart from the pop, with the ready only
choosing between two registered-count forms; Yosys's ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` proved that
module equal to the frozen one. The clock tree stage then missed the entries' data instead::

    host_out_req_ready -> u_host.g_class[0].room_q             -132.0 ps   func_SS
    host_out_req_ready -> u_host.g_class[0].g_eject[3].entry_q  -121.1 ps   (8 buffers in series, 265 ps)

The select of 272 bits in four entries fanned out over the whole queue. A version that formed the data select and the
count for a pop and for none had no fewer buffers and took synthesis to 60,111 cells, over the 60,000 that the size
check allows. The queue is now a ring of four entries with a head and a tail pointer: writes go to the tail, the port
reads the head, and the ready moves only the head, the count and the room flag. Synthesis gives 59,416 cells. Every run
of both testbenches passes in the four-state simulator and in the sign-off bench, and coverage and the mutant bars
hold (``signoff run ... --only lock,design,bench,mutants,coverage``, 14 minutes, all pass). At the next clock tree
stage no host path was among the failing ones.

Link ports
----------

The tree builder had put a root buffer on each link clock at the top, about 40 ps on its way to the one partition pin,
and ``rx_up`` reached its port through two repair buffers that also drove the STATUS synchronizer. The link clocks are
now held off the tree builder, and a partition output that also feeds the top's own logic gets a buffer for those loads
at the partition pin while the wire to the port is kept as it is (four nets, the ``rx_up`` of each partition). At the
clock tree stage the worst link input had +49.7 ps. ``scan_mode``, which had no buffer tree, gets one pass of repair
with its case analysis lifted. The functional bound on ``scan_in`` is 2 ns, since the top's chain inputs carry the hold
delay of shift (about 1.1 ns).

Floorplan trials
----------------

Each trial is the floorplan, placement and a global route of the placed top at four threads, on the netlist with the
ejection change. Overflow is the count of gcell edges short of tracks, with every track counted as free.

===========================================  ========  ==============================================
Trial                                        overflow  note
===========================================  ========  ==============================================
halos of 6.48 um (first pass)                609       hot spot at (409.3, 36.5) um
halos of 6.48 um, narrowest logic strip      737       wider gaps where a bank above meets one below
halos of 6.48 um, routability-driven         609       the same placement
halos of 8.64 um                             109
halos of 8.64 um, banks on the row grid      526       the band loses 2.4 um
halos of 12.96 um                            1         outline 793.6 um wide, see below
halos of 8.64 um, adjustment 0.25 on M2-M7   67,411    the same placement, tracks derated by a quarter
===========================================  ========  ==============================================

Halos of 8.64 um were taken, for an outline of 761.2 x 123.1 um; the flow's run at eight threads left 30 edges after
placement. Every trial still reported that 15 to 20% of the die asks for more than detailed routing can fill, and the
derated one shows how little room is left. The banks stand up to half an M4 pitch off the row grid, so that their pins
meet the M4 tracks; ``make check-floorplan-slice`` fails on that rule. Aligning them by whole rows costs 2.4 um of the
ring band and brought the overflow back to 526.

Two further trials placed each pass's injection registers beside the partition that they feed, and then also its
ejection registers beside the partition that feeds them. Each moved the long hop elsewhere: from ``xpos`` to pass 0's
ejection registers (-242.9 ps at placement, TNS -363.7 ns) and then from ``xpos`` to the host's ejection entries
(-355.7 ps, TNS -830.6 ns), against -216.7 ps and -153.7 ns without them. They were dropped.

Routing
-------

The repair on global routes stayed off: its incremental global route ran for over five minutes without output on a
die 180 gcell edges short, and was stopped. On the final netlist the clock tree stage added 6,648 cells, of which its hold
passes inserted 5,462 buffers for 1,602 endpoints, and the global route was 526 edges short. Detailed routing began with 101,223 violations and stopped after
nine rounds at 37,300. The router reported that the layout does not close, since the count fell too little from
its peak, and named more room as the cure: a lower density, more padding, a larger die or more layers (its lines are
in ``tools/router_excerpts.rst``).

Shorts (14,347) and end-of-line rules (16,912) make up most of them, on M6, M4 and M2, between x = 400 and 480 um
over the full height: the column where VN 3's even bank below the band meets VN 1's even bank above it, with the
upper middle's host and register logic beside it.

======================  =========  ==========  =========  ==========  ===========  ========  =======
Stage                   WNS (ps)   TNS (ps)    hold (ps)  area (um2)  utilization  overflow  DRC
======================  =========  ==========  =========  ==========  ===========  ========  =======
placement               -216.7     -153,733    -6.4       15,374.1    56.6%        30        --
clock tree              -116.3     -28,805     +0.9       16,590.6    61.1%        --        --
global route            -413.5     -208,144    -72.8      16,590.6    61.1%        526       --
final                   -306.1     -135,796    -30.6      16,590.6    61.1%        526       37,300
======================  =========  ==========  =========  ==========  ===========  ========  =======

The placement row is dominated by the link inputs, which ideal clocks time against the partition's whole insertion.
From the clock tree on, the worst paths run from pass 1's injection registers to ``xpos``'s ring inputs: pass 1 takes
flits from the east partitions and injects them into ``xpos``, and the placer put its whole pipeline east of the
middle (injection registers at x = 454 um median), so its last hop crosses about 270 um of the centre.

A trial at a starting utilization of 45% (16% more rows in the centre, same halos, outline 790.6 um wide) was taken
through the clock tree and into detailed routing at six threads beside the sign-off run. Its global route was 188
edges short and still reported a fifth of the die over what detailed routing can fill; detailed routing went from
91,669 violations through 28,421 and 24,255 to about 11,700 in its sixth round after 34 minutes, when it was stopped
to give the sign-off run the cores. It had not shown that it closes. Its worst path at the clock tree stage was inside
the output selector (-129.3 ps).

Project checks on the final layouts
-----------------------------------

==========================  =====================================================  ======
Check                       Result                                                 Status
==========================  =====================================================  ======
``make check-scan``         40 chains, 65,746 stages, every scan flop on a chain   pass
``make check-reset``        no control output unknown after any reset, at RTL and  pass
                            on the synthesized and layout netlists
``make check-slvt``         0.02% of the partition's cells, 0.12% of the top's     pass
``make check-utilization``  63.7% partition, 61.1% top, after routing              report
``make check-ir``           VDD 2.22%, VSS 2.15% at the top against 2%; 0.25%      fail
                            and 0.29% in the partition; 0.95% and 1.12% in all
``make check-idle-power``   idle standard-cell power 5.7% of the workload's        pass
``make check-clocks``       ``core_clk`` insertion 704 ps against 595, skew 127    fail
                            ps against 100; link clocks 281 to 342 ps against 350
``make check-flat-timing``  func: setup -304.9 ps (SS), hold -35.0 (SS) and -5.5   fail
                            (FF); shift: hold -66.4 (SS) and -59.3 (FF)
==========================  =====================================================  ======

The clock report's figures are late arrivals with the 5% derate; the note of tap latencies is ``doc/clock_taps.rst``.
The partitions' registers still come 40 to 125 ps before the top's. The top's hand-off views (LEF, Liberty at each
corner from a session of its own, SDC) were built by ``make views-slice``.

Port buffers
------------

Sign-off's electrical check wants a buffer at every port that switches, and 2,361 of the top's ports meet logic
directly: the link ports join partition pins, and the scan ports and some host and AXI ports lost or never had one.
A trial gave every port a buffer (the router's ``buffer_ports``, and ``insert_buffer`` for the link clocks,
``scan_clk`` and ``scan_mode``). Placed freely, the link port buffers went into the centre, 50 to 100 um from their
ports (link inputs -547.6 ps at placement, against -216.7 ps without them). Held at their ports, they were legalized
into the north channel, 110 um away, since the top has no rows between the die's south edge and the partitions
(-401.1 ps). The trial was dropped. Rows under the partitions mean moving the partitions up, a setting that both
levels share.

Sign-off
--------

The whole sign-off of the final top (``signoff run signoff/rtr_slice.toml --record -j 6``) ran to its end in 135
minutes, the DRC deck on 201 windows of 10 um taking most of it. It passed 16 checks, among them equivalence, the RTL
comparison, the bench and gate-level simulation, coverage, mutants, size (59,396 cells), placement, grid, power and
the macros' pins::

    FAIL  structure    fail unread_input: 21 unread inputs not listed under [[allow]] ...: axi_wdata[10] ...
    OPEN  crossings    fail other/scan_in: u_port_xpos.scan_out, ...: matches no crossing that an earlier entry has not taken
    OPEN  electrical   fail slew/func/SS: 35 pins over; worst scan_out_gate_32/B 1.06 ns (at most 0.32)
                       fail port_buffers: 2361 ports meet logic with no buffer or pad between
    FAIL  parasitics   fail SS: 1 of 110298 loaded nets have no or partial parasitics (unrouted or open?): net12206
    OPEN  slack        fail setup/func/SS: -0.2817 ns, g_pass[1].u_pass.inject_q[189] to u_port_xpos/ring_center_in[189]
                       fail output_setup/func/SS: -0.16554 ns, u_host.g_class[1].out_head[1] to host_out_rsp_data[246]
                       fail hold/func/SS: -0.016024 ns, u_port_ypos/ring_center_out[131] to g_pass[1].u_pass.eject_q[131]
                       fail hold/func/FF: -0.006939 ns, ...g_copy[23].stored[7] to u_buffer.u_read_pipe.access[54]/SI
    OPEN  lvs          fail shorts: 365 shorts; fail opens: 1 of 111476 nets open: net12206
    FAIL  ir           fail drop/VDD: 2.1311 % (at most 2); fail drop/VSS: 2.5209 % (at most 2)
    OPEN  routing      3 of 44 items passed (opens and spacing rules from the unfinished detailed route)
    OPEN  drc          3 of 12 items passed (M4.S.2 1,731, M6.S.2 622, M5.S.2 544, V5 353, V6 282 and more)
    ERROR sdc, exceptions, constrained, clocks
                       error run: openroad had not finished after 60 minutes; see timing/func/SS/audit.log
    SIGNOFF FAIL rtr_slice (not signed off): 16 passed; failed: structure, ir, parasitics, clocks, sdc,
    constrained, exceptions; open: crossings, routing, drc, lvs, slack, electrical

The structure and crossings failures came from the configuration: the list of ``axi_wdata[31:10]`` had lost its
closing brackets, and the scan entry named the partitions' ``scan_out`` pins, from which no crossing runs. Both were
mended after the run, and a run of those two checks alone on the same layout (``--only structure,crossings``)
found nothing but their two pending rows, which were then taken out. The audit of the SDC ran past its tools' time-out on the routed top, so the configuration now
sets ``patience = 3``; clocks, the SDC, exceptions and constrained endpoints have no result from this run. The DRC
markers and the routing rules lie in the columns that detailed routing left unfinished. The figures are in
``runs/signoff.csv``.

A last trial took halos of 12.96 um (outline 793.6 um wide) through the clock tree (-272.6 ps, hold -120.2 ps before
routing) and into detailed routing at six threads. Its global route was 95 edges short. Detailed routing fell to 5,322
violations in its seventh round and rose again to 17,803 by its eleventh, after 44 minutes, when it was stopped. Wider
halos alone do not close the top either.
