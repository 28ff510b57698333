Top from placement to GDS
=========================

The top was taken from its placement through the trunk and the centre's tree, routing, the routed ECO stage,
extraction, its views and the GDS merge (``make gds-slice views-slice``), on the partition's views from
``runs/port_first_pass.rst``, and the whole sign-off was run on the result.

Trunk and balancing
-------------------

The first balancing read register latencies with both corners' libraries loaded and no scenes, so the top's groups
came in at fast-corner delays (a delay buffer seemed to add 12.7 ps where it adds 25) against the partition's
slow-corner insertion. The top's registers were then clocked 250 ps to 440 ps after the partitions' and the ring's
injection registers missed the partitions' ring inputs by 300 ps. Repair had also resized the centre's tree, which
was built on a clock of its own, down and to RVT. In a session with both modes defined, pin arrivals did not follow
the delay buffers at all. The stage now builds and balances the trunk with the slow corner's libraries alone, keeps
every cell of the clock network from repair, gives the centre a tap buffer of its own ahead of the mux, and balances
in rounds that stop short of the target:

==============  ==================  =============  ====================
Group           before (ps)         after (ps)     delay buffers added
==============  ==================  =============  ====================
``xneg``        669.8               669.1          0
``xpos``        577.8               657.4          3
``yneg``        663.6               663.0          0
``ypos``        573.4               653.0          3
centre          489.7               673.8          7
``cfg_clk``     336.6               666.5          12
==============  ==================  =============  ====================

Each partition's figure is its tap's arrival plus the partition's own mean insertion (360 ps), and the centre's is
the mean over the top's registers. The groups end within 21 ps of each other in the run that this table comes from, and within 16 ps in the run that
reached GDS. The insertion of about 670 ps is over the target of 595 ps, since the partition's own tree takes 360 ps
of it.

Routing
-------

The first detailed route stopped at once: 4,088 SRAM pins had no access point, since a row is no whole number of M4
pitches and the banks' side-edge pins fell between tracks. Each bank now moves by up to half a pitch onto the tracks.
Global routing still overflows, as it did at placement, in a column at the west edge of VN 2's odd bank above the
lower banks and in the ring band. The router found 20% of the die asking for more than detailed routing can fill,
up to 169% near (323.8, 70.7) um, and 559 gcell edges short of free tracks (its lines are in
``tools/router_excerpts.rst``).

The incremental repair on global routes ran for over half an hour without an end on this die, so the top now goes to
detailed routing as the clock tree stage left it, with congestion allowed and 25 minutes for each detailed route.
Detailed routing stopped at that limit with 11,885 violations, and extraction needed ``-allow_connection_faults``
(4,830 faults). The ECO stage is skipped at the top for the same reason.

==========================  =========  ============  =========  ==========  ========
Stage                       WNS (ps)   TNS (ps)      hold (ps)  area (um2)  overflow
==========================  =========  ============  =========  ==========  ========
placement (ideal clocks)    -216.7     -152,767      -6.5       15,692.6    --
clock tree (four scenes)    -197.0     -125,206      -28.6      16,955.2    --
global route                -408.3     -336,800      -127.0     16,955.2    559
final, slow corner, func    -281.6     -225,405      -42.5      16,955.2    559
==========================  =========  ============  =========  ==========  ========

The placement figure is dominated by the link ports, which ideal clocks time against the partition's whole
insertion; the tree stage and later count the real arrival at the partition's pins.

Project checks on the final layouts
-----------------------------------

==========================  ====================================================  ======
Check                       Result                                                Status
==========================  ====================================================  ======
``make check-scan``         40 chains, 65,738 stages, every scan flop on a chain  pass
``make check-reset``        no control output unknown after any reset, at RTL,    pass
                            on the synthesized and on the layout netlists
``make check-slvt``         0.02% of the partition's cells, 0.18% of the top's    pass
``make check-utilization``  63.7% partition, 61.5% top, after routing             report
``make check-ir``           VDD 1.91%, VSS 2.01% at the top against 2%; 0.29%     fail
                            in the partition against 1%; 0.94% and 0.87% in all
``make check-idle-power``   idle standard-cell power 6.0% of the workload's       pass
``make check-clocks``       core_clk insertion 727 ps against 595, skew 145 ps    fail
                            against 100; link clocks 330 to 418 ps against 350
``make check-flat-timing``  func: setup -273.1 ps (SS), hold -37.4 (SS) and       fail
                            -13.6 (FF); shift: hold -141.9 (SS), -117.2 (FF)
==========================  ====================================================  ======

The clock report's figures are late arrivals with the 5% derate. In the routed top the partitions' registers come
about 80 ps before the top's, so the balance that the clock stage measured on estimated wires did not hold after
routing; the note of tap latencies and enable slacks is ``doc/clock_taps.rst``.

Sign-off
--------

The whole sign-off of the final top (``signoff run signoff/rtr_slice.toml --record -j 4``) was stopped after 75
minutes, while its DRC deck had finished 25 of 195 windows. By then it had reported::

    PASS  lock, placement, size, grid, design, equiv, rtl, coverage, parasitics, corners, bench, macros, power
    FAIL  structure    fail unread_input: 34 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  crossings    fail unlisted/func: 100 crossings with no [[crossing]] entry
    FAIL  lvs          fail shorts: 275 shorts
    FAIL  electrical   fail slew/func/SS: 46 pins over; worst scan_out_gate_39/B 1.354 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.24448 ns, scan_in[39] to u_host.g_class[1].g_eject[3].entry_q[178]$_DFF_P_/SI
                       fail output_setup/func/SS: -0.094044 ns, u_port_yneg/rx_up to yneg_rx_up
                       fail hold/func/SS: -0.027955 ns, u_port_ypos/ring_center_out[269] to g_pass[1].u_pass.eject_q[269]$_DFF_P_/D
                       fail setup/func/TT: -0.05506 ns, host_out_req_ready to u_host.g_class[0].g_eject[2].u_gate.u_icg/ENA
                       fail hold/func/FF: -0.012853 ns, u_buffer.u_vn3.u_write_arbiter.upper[0]$_SDFFE_PP1P_/QN to g_pass[0].u_pass.buffer_q[263]$_DFF_P_/SI

DRC, gate-level simulation, IR drop, clocks, the SDC and exception checks and the routing check had not reported. A
second run of clocks, sdc, exceptions, ir, routing and constrained alone had not reported either when it was
stopped, so those checks are open without a figure. The electrical failure is ``scan_mode``, which reaches the four
partitions and the top's scan-out gates with no buffer tree. After this run the top's functional SDC dropped the
output delay on ``scan_out``, which the early sign-off of the netlist had failed in its sdc check. The run's figures
are not in ``runs/signoff.csv``, since it did not end.
