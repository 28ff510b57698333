Record run of layout D11 from a clean checkout
==============================================

The record run rebuilt layout D11 of ``runs/slice_clock_balance.rst`` from the RTL in an empty ``build/`` of a clean
checkout of commit 70364f5 and signed off both levels. Both ended in SIGNOFF PASS::

   make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

The whole target took 4 hours 1 minute: synthesis, layout and views of both levels about 18 minutes, the partition's
sign-off 25, the top's 2 hours 42 (most of it the SDC audit) and the project checks 32. The rebuilt layouts equal the trial build of D11: the
top's final slack in the flow (+19.1 ps setup, +15.6 ps hold at the slow corner), cell area (17,520.9 um2) and
instance count (225,687), and the partition's (+7.7 ps, +12.3 ps, 6,183.8 um2). Checksums of the hand-off files, for
comparison with a later build:

=====================================  ================================
File                                   MD5
=====================================  ================================
``rtr_port/final.def``                 55db8eb230a32c879f1ad23834c0edf7
``rtr_port/final.v``                   6c38239f93cb76fe8ae95aa9fdc9b980
``rtr_port/final.gds``                 39b6b5932e14b53e63eb97d0c4a9d758
``rtr_port/views/rtr_port_slow.lib``   2f5d60a297eddc6c3891d32b8c4155d9
``rtr_port/views/rtr_port_fast.lib``   b7d07853b98bcfe3ba351af4eb4a58ee
``rtr_slice/final.def``                4b27eafa4e0a7a0c58122b049f6c0330
``rtr_slice/final.v``                  c49101ae96f548f146e9139ab88c34f4
``rtr_slice/final.gds``                bfa3a49aac97bdaa311572e82e8f9339
=====================================  ================================

The run's figures are in ``runs/signoff.csv``, which it wrote.

Partition
---------

Verdict line::

   SIGNOFF PASS rtr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

================  ==========================================================================================
Check             Result
================  ==========================================================================================
slack             33 of 33 items; setup +17.0 ps (``rx_flit[2]`` to a receive FIFO entry, func, SS), hold +4.6 ps
                  (a receive FIFO entry's scan input, func and shift, FF)
electrical        13 of 13 items, ``port_buffers`` among them: every clock port meets its buffer
ir                VDD 0.29%, VSS 0.30% against 1%
power             14.30 mW on ``test=workload,seed=1`` at TT
mutants           27 of 30 (90%, at least 85), 20 of 20 in control logic (at least 70), by the design's own runs
coverage          100% of 411 lines and of 189 branches (99.5% and 98.9% by the design's own runs)
equiv             11,323 registers and 874 outputs of the routed netlist proved equal to the synthesized one
drc, lvs          no violation, no short, no open among 33,986 nets
sdc audit         clocks, sdc, constrained and exceptions pass
================  ==========================================================================================

The three surviving mutants are those of D8's draw (``runs/record_d8.rst`` gives why none changes an output).

Top
---

Verdict line::

   SIGNOFF PASS rtr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================  ==========================================================================================
Check             Result
================  ==========================================================================================
slack             39 of 39 items over 77,265 endpoints; setup +20.6 ps (``u_port_ypos/ring_center_out[263]`` to a
                  response station's staging register, func, SS), hold +4.3 ps (a turn buffer's write register
                  into its SRAM, func and shift, FF); estimates, since the SRAMs have a typical view only
ir                VDD 1.88%, VSS 1.64% against 2% (at the 64x28 side banks), an estimate
power             148.5 mW on ``test=workload,seed=1`` at TT, an estimate
mutants           28 of 30 (93.3%, one other proved equivalent), 19 of 20 in control logic (95%), by the
                  design's own runs
coverage          99.8% of 1,222 lines and of 452 branches (99.5% and 99.1% by the design's own runs)
equiv             22,074 registers, 1,709 outputs and 5,936 macro inputs proved equal to the synthesized netlist
routing, lvs      no violation, no short, no open among 126,236 signal nets
sdc audit         clocks, sdc, constrained and exceptions pass
levels            the partition's own whole run of this build passes
================  ==========================================================================================

The survivors are the three of D8's draw that ``runs/record_d8.rst`` gives (``clear_seen``, the read pipeline's busy
term, ``head_hops`` behind ``read_rst_n``); the fourth of D8, in the control draw, is now caught by the
``last_credit`` test.

Project checks
--------------

The target ran every project check; it ended in error only because ``check-floorplan-slice`` failed on the outline,
which stands in ``signoff/pending``.

=========================  ======  ==================================================================================
Check                      Result  Figures
=========================  ======  ==================================================================================
``check-reset``            pass    four states after every reset, RTL and synthesized netlists of both levels
``check-scan``             pass    40 chains, 67,300 stages: 1,414 a partition chain, 2,756 or 2,757 a top chain
``check-flat-timing``      pass    func SS setup +22.7 ps, hold +12.3 ps; func FF hold +4.4 ps; shift hold +28.9 ps
                                   (SS), +9.6 ps (FF)
``check-ir``               pass    partition 0.24% (VDD) and 0.27% (VSS); top 1.64% and 1.77%; together 0.92% and 0.86%
``check-slvt``             pass    0.01% of the partition's cells, 0.15% of the top's
``check-utilization``      --      62.2% partition, 60.7% top
``check-clocks``           pass    ``core_clk`` insertion 562.0 ps, skew 53.3 ps; ``cfg_clk`` 551.4 ps; link clocks
                                   320.0 to 326.1 ps; region skew at most 31.9 ps
``check-idle-power``       pass    idle standard-cell power 6.44% of the workload's (7.57 against 117.52 mW)
``check-floorplan-port``   pass    no faults
``check-floorplan-slice``  fail    outline 753.0 x 123.1 um, 6.12:1 against about 5:1
``check-crossings-slice``  pass    0.482 of the free horizontal tracks at x = 446.4 um, against 0.5
=========================  ======  ==================================================================================

The repairs added 15,703 hold cells at the top (10,528 at the clock tree stage, 5,175 on global routes, none in the
ECO) and 2,330 in the partition (1,576, 751 and 3), against a few hundred; ``runs/slice_scan_order.rst`` finds where
they go.
