Record run of layout D13 from a clean checkout
==============================================

Layout D13 is the first layout of two repairs in the partition (commit b3c427c). A transmit session too short for the
core to see now holds back the next session until the core has answered it, and the regional gate's request includes
the receive FIFO's head, which can still be read in the cycle the receive link falls. The record run rebuilt both
levels from the RTL in an empty ``build/`` of a clean checkout of commit bd27a2f and signed them off against the locked
limits::

   make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

The whole target took 1 hour 30 minutes on 15 cores: synthesis, layout and views of both levels 8 minutes (each flow
on 4 threads), the partition's sign-off 11, the top's 62 and the project checks 10.

The layout was built by the flow alone. No ECO or metal change outside the flow was made for D11, D12 or D13, so no
such script or patch stands in the tree. A trial build of commit b3c427c, which holds the same RTL without the two new
runs of the bench, gave the same DEF and routed netlist at both levels. Its sign-off was stopped partway and is not
counted here.

A first start of this record run at commit 72c4e50 was stopped after the partition's sign-off. The sign-off builds
the bench with long processes split, and that build lost the join of the forks in ``short_session`` and
``link_drop`` and did not compile. The bench, coverage, mutant, gate-level, power and IR checks therefore failed.
Commit bd27a2f counts the forked processes instead of joining them, and all 25 runs pass in a build with the same
split.

Checksums of the hand-off files, for comparison with a later build:

=======================================  ================================
File                                     MD5
=======================================  ================================
``rtr_port/final.def``                   ee099d936e710cb42c3e0e8edb08ece8
``rtr_port/final.v``                     c90c5f23caebe8df4ef4c3780d61a9d9
``rtr_port/final.gds``                   0c4f65d54feffaa672fe3f85ae516d89
``rtr_port/views/rtr_port_slow.lib``     6a0dc38b6058ea8345bd463c9044bcbe
``rtr_port/views/rtr_port_fast.lib``     f0f84e53d8453d623458575b619fcfcf
``rtr_port/views/rtr_port_typical.lib``  10394dd7d36e8113485701c968d9e3ef
``rtr_port/views/rtr_port.lef``          e43d9536a8a5080d30a5e53559f2a0be
``rtr_slice/final.def``                  c4d88648d1cb1f0ad67bafcb64027ce5
``rtr_slice/final.v``                    a077d1e867cd11026d32de60701362c2
``rtr_slice/final.gds``                  9a987d62b49bd11b212a1bbd12fb1a5c
=======================================  ================================

The run's figures are in ``runs/signoff.csv``, which it wrote. The run table (``runs/runs.csv``) takes the flow's
own final figures of both levels. The global route's overflow after its last reroute is not printed in the flow's log
and is left blank there.

The repairs, before and after
-----------------------------

Both runs are in the sign-off's bench. "Before" is the RTL of commit 3e4c437 (layout D12) with the bench of commit
bd27a2f, in Verilator built as the sign-off builds it. "After" is this record run's bench.

===================  ============================================  ============================================
Run                  Before (3e4c437)                              After (this run)
===================  ============================================  ============================================
``short_session``    the first round leaves a port holding 25      pass: 40 one-cycle sessions, every port
(seed 27)            credits of a VN: ``ypos holds downstream      reads 24 of every VN after each round; also
                     credits 19181818 ... expected 18181818`` at   passes at core periods of 0.6 and 1.9 ns
                     268.0 ns; seeds 1, 2 and 3 fail the same      (seeds 1 and 27) and in the four-state
                     way, and so does the four-state simulator     simulator
``link_drop``        the gate assertion of ``rtr_port`` fails at   pass: 142 enable clears and 158 upstream
(seed 28)            492.0 ns in ``u_port_ypos``; it fails on      drops, 49 of the 300 falls of ``rx_up`` at
                     all of seeds 1 to 20 and 28, and in the       an edge that took a flit; 195 flits lost,
                     four-state simulator                          within the flushed FIFOs
===================  ============================================  ============================================

The 64-seed workload sweep (``tb/workload_seeds.sh``) gives the same rate on every seed as at commit bc40016.

Partition
---------

``signoff run signoff/rtr_port.toml -j 11 --record`` took 11 minutes. Verdict line::

   SIGNOFF PASS rtr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

================  ==========================================================================================
Check             Result
================  ==========================================================================================
slack             33 of 33 items; setup +13.4 ps (``rx_flit[19]`` to a receive FIFO entry, func, SS), hold
                  +2.7 ps (a ring output register into a staging entry's scan input, func and shift, FF)
ir                VDD 0.29%, VSS 0.28% against 1%
power             14.44 mW on ``test=workload,seed=1`` at TT
mutants           27 of 30 (90%, at least 85), 20 of 20 in control logic (at least 70), by the design's own runs
coverage          100% of 413 lines and 99.5% of 189 branches (99.5% and 98.9% by the design's own bench alone)
equiv             11,334 registers and 874 outputs of the routed netlist proved equal to the synthesized one
routing, lvs      no violation, no short, no open among 34,278 signal nets
sdc audit         clocks, sdc, constrained and exceptions pass
================  ==========================================================================================

The three surviving mutants are those of D8's draw (``runs/record_d8.rst`` gives why none changes an output).

Top
---

``signoff run signoff/rtr_slice.toml -j 11 --record`` took 62 minutes. Verdict line::

   SIGNOFF PASS rtr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================  ==========================================================================================
Check             Result
================  ==========================================================================================
slack             39 of 39 items over 77,517 endpoints; setup +32.6 ps (``u_port_xpos/ring_center_out[256]``
                  to a request station's staging register, func, SS), hold +5.2 ps (a turn buffer's write
                  register into a read word's scan input, func and shift, FF); link outputs +50.3 ps
                  (``ypos_rx_up``, func, SS); estimates, since the SRAMs have a typical view only
ir                VDD 1.95% (13.6 mV at VN 3's odd side bank by the south edge), VSS 1.62% (11.3 mV at VN 0's
                  even side bank by the north edge), against 2%; estimates
power             149.4 mW on ``test=workload,seed=1`` at TT (estimate)
bench             the 12 runs of the design description pass; the 13 further runs of the main bench
                  (``short_session`` and ``link_drop`` among them) and the 2 of the cover bench pass in the
                  coverage and mutant checks, 27 runs in all
mutants           28 of 30 (93.3%, one other proved equivalent), 19 of 20 in control logic (95%), by the
                  design's own runs
coverage          99.8% of 1,244 lines and 99.6% of 456 branches (99.5% and 99.1% by the design's own bench alone)
equiv             22,158 registers, 1,709 outputs and 5,936 macro inputs proved equal to the synthesized netlist
routing, lvs      no violation, no short, no open among 126,844 signal nets
sdc audit         clocks, sdc, constrained and exceptions pass
levels            the partition's own whole run of this build passes
================  ==========================================================================================

The survivors are the three of D8's draw that ``runs/record_d8.rst`` gives (``clear_seen``, the read pipeline's busy
term, ``head_hops`` behind ``read_rst_n``).

Project checks
--------------

The target ran every project check. It ended in error because ``check-floorplan-slice`` failed, which stands in
``signoff/pending``.

=========================  ======  ==================================================================================
Check                      Result  Figures
=========================  ======  ==================================================================================
``check-reset``            pass    four states after every reset, RTL and synthesized netlists of both levels
``check-scan``             pass    40 chains, 67,396 stages: 1,414 or 1,415 a partition chain, 2,767 a top chain
``check-flat-timing``      pass    func SS setup +34.7 ps, hold +9.8 ps; func FF hold +2.3 ps; shift hold +31.6 ps
                                   (SS), +9.2 ps (FF); link ports at SS setup +46.7 ps in and +53.0 ps out, at FF
                                   hold +58.4 ps in and +210.8 ps out
``check-ir``               pass    partition 0.22% (VDD) and 0.24% (VSS); top 1.76% and 1.60%; together 0.89% and 0.92%
``check-slvt``             pass    0.01% of the partition's cells, 0.12% of the top's
``check-utilization``      --      62.4% partition, 60.2% top
``check-clocks``           pass    ``core_clk`` insertion 571.6 ps, skew 50.9 ps; ``cfg_clk`` 563.3 ps; link receive
                                   clocks 343.2 to 343.4 ps, transmit clocks 331.0 to 331.1 ps; skew in the top's
                                   regions 22.8 to 32.3 ps, in each partition 35.0 ps
``check-idle-power``       pass    idle standard-cell power 6.64% of the workload's (7.88 against 118.71 mW)
``check-floorplan-port``   pass    no faults
``check-floorplan-slice``  fail    outline 756.9 x 123.1 um, 6.15:1 against about 5:1
``check-crossings-slice``  pass    1,157 nets at x = 316.5 um, 0.494 of the 2,342 free horizontal tracks, against 0.5
=========================  ======  ==================================================================================

The cut at 316.5 um, over the column of VN 0's and VN 1's odd data banks, read 0.501 on D12 and reads 0.494 on D13.
The change comes from a new placement of the same floorplan, not from a fix aimed at the cut, so the margin is thin.

The link receive clocks reach 343.4 ps of the 350 ps allowed, where D12 read 326.6 ps. The partition's own receive
tree takes 316.4 ps from its pin (D12 299.7 ps), and its transmit tree 303.3 ps (D12 280.1 ps).

The repairs added 12,901 hold cells at the top (10,578 at the clock tree stage, 2,323 on global routes, none in the
ECO) and 2,659 in the partition (1,638 at the clock tree stage, 2 at placement, 1,006 on global routes and 13 in the
ECO), against a few hundred, as counted from the flow's logs.
