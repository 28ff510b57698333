Top, third pass: ring stations beside the turn buffers
======================================================

The top's detailed routing did not close in the second pass at 52% starting utilization. Every pass had its ejection,
buffer and injection stages near the ends of the centre and the turn buffers between them, so every VN's write bus,
its read bus and both direct-ejection buses crossed the middle of the centre, and the cut-crossing check counts 3,543
nets at x = 436.4 um against 4,876 free horizontal tracks (0.727) on the second pass's placed database. The RTL was
changed at that cause (``doc/plan.rst``, RTL freeze): each lane now meets the request station, the host station and
the response station, each beside what it serves, and the floorplan stands the turn buffers in two columns by class.
The partition was not changed; its layout and its sign-off of the first full pass stand.

RTL and testbench
-----------------

All 18 runs of the main testbench and both runs of the coverage bench pass in the four-state simulator and in the
sign-off bench (``signoff run ... --only lock,design,bench,mutants,coverage``). Coverage is 99.5% of lines and 99.1% of
branches. The mutants check misses its bar: 23 of 30 caught against 26 (the control bar holds at 19 of 20). The
survivors are listed under Open below.

The first version inserted only into slots that reached a station empty. The request station of lane 0, first on its
lane, then found too few empty slots behind the west partitions' inbound traffic, and the workload gave 744 to 777
flits per 1,000 cycles. A station now also inserts into a slot that it empties into a write port. Six directed runs
were added for the cases of the change (``doc/design_review.rst``, rows 27 to 34); one of them, ``skip_host``, showed
that room permits granted regardless of demand refused every other direct ejection, and the permits now go to the
claims that were wanted.

=====================================  ===================  ===================  ===================
Workload, slowest port (flits/1000)    Seed 1               64 seeds, mean       Seeds below 888
=====================================  ===================  ===================  ===================
second pass, ejection passes            888.4                888.19               6
ring stations, commit 22c0610           888.0                888.27               4
lane 0 first, commit 4238724            888.4                888.25               6
=====================================  ===================  ===================  ===================

The sweep is ``tb/workload_seeds.sh`` over the seeds of ``tests/cases/workload_seeds.txt``, in Verilator; ``rx_ready``
was never low in any seed. Top synthesis gives 62,232 cells (commit 5f2d6b0), under the size check's 66,000; the
plan's Sizes section gives the count by unit.

Floorplan and placement
-----------------------

The request column (VN 0 above the band, VN 1 below) stands at the west end of the centre, the response column (VN 2
and 3) at the east end, and the host logic between them. The stations have guides in the band at the foot of their
columns for the first global placement. Every port that switches has a buffer beside its pin, the link ports' in four
rows under their partition, and ``scan_mode`` and ``scan_clk`` have buffer trees. The outline is 752.1 x 123.1 um
(92,596 um2 against the goal of 95,000), still 6.11:1 against about 5:1.

Trials of the floorplan were judged at placement and global route on the new netlist. Without the station guides the
placer's result moved with the seed (one seed left 2,471 gcell edges short); with guides held to the end the stations'
neighbours could not follow them (-414 ps); guides taken down after the first placement kept the stations in the band
with no overflow. The host injection pins stand over their own column's strip: from the middle, the injected words
added about 280 nets to the inner-bank cuts (0.61).

=========================================  ==========  =========  ==========  ===========  ========  ==========
Layout A (commit 5f2d6b0, flow 6b2eb17)    WNS (ps)    TNS (ns)   hold (ps)   utilization  overflow  violations
=========================================  ==========  =========  ==========  ===========  ========  ==========
placement, core_clk                        +17.6       0          --          52.6%        0         --
clock tree                                 -50.4       -1.6       +6.0        55.5%        --        --
global route, after repair                 -214.4      -176.3     +8.9        59.6%        0         --
detailed route                             --          --         --          --           --        0
routed ECO (extracted)                     -218.6      -162.6     +24.7       57.7%        --        30
=========================================  ==========  =========  ==========  ===========  ========  ==========

The cut-crossing check passes on the placed top: 0.484 of the free tracks at x = 446.4 um (1,133 nets, 2,342 tracks),
against 0.727 on the second pass. The router's first detailed route, without repair on the global routes, went from
10,558 violations to 59 in eight rounds and 80 seconds, where the second pass had stopped at 37,300 after an hour; 55
of the 59 lay at the link port buffers under the east partitions. With repair on the global routes detailed routing
ended with none. Extraction then found 25 link input nets of the end partitions open at their port buffers, which
had been laid over taps or stacked at a row's end, and the routed ECO's detailed route left them as 30 violations. The
buffers now take free sites in their rows (commit 23f1203).

Layout B
--------

Layout B is built from commit 23f1203, with the permits' claims a cycle later and the link port buffers on free
sites. Its written netlist held a cell and a net of one name for each buffer of the scan trees, which the sign-off's
netlist reader refused. Layout C (commit 446dd39) differs only in those names and has the same figures; the whole
sign-off of the top ran on it (below).

=========================================  ==========  =========  ==========  ===========  ========  ==========
Layout B (commit 23f1203)                  WNS (ps)    TNS (ns)   hold (ps)   utilization  overflow  violations
=========================================  ==========  =========  ==========  ===========  ========  ==========
placement, link inputs under ideal clocks  -238.4      -180.1     +14.7       53.3%        --        --
clock tree                                 -59.4       -0.2       +2.1        56.6%        --        --
global route, after repair                 -190.6      -115.5     +5.2        60.1%        0         --
detailed route                             --          --         --          --           --        0
routed ECO, extracted before repair        -137.0      -36.1      -52.3       60.1%        --        --
final                                      -182.3      -139.8     +19.6       57.7%        --        254
=========================================  ==========  =========  ==========  ===========  ========  ==========

Detailed routing again ended with no violation, but extraction at the start of the routed ECO found 100 link nets of
the end partitions open at their port buffers (57 of ``xneg``, 43 of ``yneg``), and the ECO's detailed route, after
the repair had resized 41,345 cells and added 2,141 hold buffers, reported 254 opens on them. The router's wires on
several of these nets run on M4 within 0.1 um of the die's south edge, under the port pins, which straddle the edge.
The cause has not been found. The repair stages again made setup worse: -137.0 ps on extracted wires before the
routed ECO, -182.3 ps after it. Hold buffers were added at every stage, 6,868 at the tree, 6,688 on the global routes
and 2,144 in the routed ECO.

Sign-off of layout C
--------------------

``signoff run signoff/rtr_slice.toml -j 10`` on layout C. Lock, placement, size (62,232 cells), design, structure,
grid, bench (25 items), coverage, crossings, equivalence of the routed netlist, electrical (every switching port now
has a buffer, and ``scan_mode`` and ``scan_clk`` have trees), macros, corners, gate-level simulation, power, the RTL
comparison and mutants pass, and DRC finds nothing that it judges on 198 windows (its pending row was then removed)::

    OPEN  parasitics   fail SS: 254 of 117089 loaded nets have no or partial parasitics: xneg_rx_flit[0] ...
    OPEN  slack        fail setup/func/SS: -0.1803 ns, u_port_ypos/ring_center_out[260] to u_host.read_ok[1];
                       2037 of 50452 endpoints miss
    OPEN  lvs          fail opens: 254 of 118252 nets open: xneg_rx_flit[0] (xneg_rx_flit_0__port_buffer/A on M1
                       at 11.627 1.278 um does not reach port xneg_rx_flit[0]) ...
    OPEN  ir           fail drop/VSS: 2.1637 % (at most 2), 15.1 mV at u_buffer.u_vn0.u_side_odd.u_macro
    OPEN  routing      fail opens: 254 of 118250 signal nets open (the same nets)

Hold passes in every scene. The 254 open nets are the link nets of the end partitions between their port and the
port buffer. The audit of the SDC (clocks, sdc, exceptions, constrained) ran 86 minutes in each mode and was stopped
before its time-out of 180 minutes, in its second pass over the 3,500 ports, so those four checks and goals, levels,
faults and the record have no result from this run. The project's checks on layout C:

==========================  =====================================================  ======
Check                       Result                                                 Status
==========================  =====================================================  ======
``make check-scan``         40 chains, 67,300 stages, every scan flop on a chain   pass
``make check-reset``        no control output unknown after any reset, at RTL and  pass
                            on the synthesized and layout netlists
``make check-slvt``         0.02% of the partition's cells, 0.14% of the top's     pass
``make check-utilization``  63.7% partition, 57.7% top, after routing              report
``make check-ir``           VDD 1.34%, VSS 1.20% at the top against 2%; 0.92% and  pass
                            0.88% with a partition against 3%
``make check-idle-power``   idle standard-cell power 6.4% of the workload's        pass
``make check-clocks``       ``core_clk`` insertion 811 ps against 595, skew 181;   fail
                            region skews 11 to 31 ps; link receive clocks 364 ps
``make check-flat-timing``  func: setup -289.0 ps (SS), hold -6.4 (FF); shift:     fail
                            hold -131.7 (SS) and -78.0 (FF)
``make check-crossings``    0.484 of the free tracks at the worst cut              pass
``make check-floorplan``    the partition passes; the top's outline is 6.11:1      fail
==========================  =====================================================  ======

The sign-off's drop (2.16% on VSS) and the project check's (1.20%) differ in their models of the grid and the
bumps; the project check was seen to fail at 2.22% on the second pass.

Timing
------

Two groups of paths miss at the slow corner, both from partition outputs:

- ``u_port_xpos`` and ``u_port_ypos`` to the room permits of ``u_host`` (-256.5 ps): the stations' take and decline
  decisions reached the permit registers in the same cycle. The permits now count the stations' claims a cycle later
  (commit 22c0610).
- ``u_port_ypos`` to ``u_response_station0.stage_q`` (-195.9 ps). The flit arrives from the partition at 487 ps after
  the partition's clock pin, and about 20 levels of logic follow in the top: the response station of lane 1 requests
  VN 2's or 3's write port, the port's arbiter weighs both lanes and the host, and the grant to lane 0 decides whether
  the response station of lane 0 inserts into the slot that it empties. Inserting only into empty slots at the last
  station of each lane removes the path but takes the workload to 886.9 on average (45 of 64 seeds below 888, 47
  cycles with ``rx_ready`` low), so it was not kept. The candidates are a write holding register at each station, so
  that the port's arbiter sees registers alone, or forming the two forms of the station's next slot ahead of the
  grant so that the grant only chooses between them.

The repair on global routes inserted 8,055 buffers on 3,385 long wires and took the global-route estimate from -117 ps
(without repair) to -214 ps. The routed ECO then removed 7,616 buffers and resized 28,816 cells, and left setup at
-218.6 ps while it brought hold from -55 ps to +24.7 ps with 1,953 hold buffers. The tree stage added 7,852 hold
buffers for 2,972 endpoints, more than the second pass's 5,462: the host input registers (873 endpoints), the header
copies and the SRAM inputs lead. ``core_clk`` insertion is 660 to 673 ps after balancing against 595 ps.

Open
----

- The cross-lane write path above, and the hold buffers of the tree stage.
- Mutant survivors: the request station of lane 1 without write requests and the request station of lane 0 without
  reservations (latency only), the room permits held at zero (latency only), the round robin of the response class's
  lane 1 insertion queue (fairness only), the read pipe's busy term (one cycle of gate hold), ``clear_seen`` in the
  register block and a bit of ``pending_zero`` that host station 0 never reads (both argued equivalent, not proved).
- The outline (6.11:1) and the top's sign-off.
