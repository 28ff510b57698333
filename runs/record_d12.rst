Record run of layout D12 from a clean checkout
==============================================

Layout D12 is the first layout of the RTL repairs of commit 26f7c8f (the host port closed in a core reset, entering
escape heads no longer starved at a busy port, link sides released four edges after a reset) and of the top's
limits with the link port budgets counted from the link clock's edge at the slice's pin (commit b13e301). The record
run rebuilt it from the RTL in an empty ``build/`` of a clean checkout of commit bc40016, on a new machine, and
signed off both levels against the locked limits::

   make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

The whole target took 1 hour 36 minutes on 15 cores: synthesis, layout and views of both levels 8 minutes (each
flow on 4 threads), the partition's sign-off 12, the top's 67 and the project checks 9.

The layout was built by the flow alone. No ECO or metal change outside the flow was made for D11 or D12, so no
such script or patch stands in the tree.

The rebuilt layouts equal the trial build of D12 made at commit 26f7c8f before the documents and tests that followed:
the DEF and netlist checksums of both levels below are those of that build, and so are the flow's final figures (top
+15.4 ps setup, +27.2 ps hold at the slow corner, 17,697.6 um2, 228,046 instances; partition +14.1 ps, +16.1 ps,
6,233.0 um2). The GDS checksums differ from that build's, whose GDS files were not kept for a comparison of their
contents. Checksums of the hand-off files, for comparison with a later build:

=====================================  ================================
File                                   MD5
=====================================  ================================
``rtr_port/final.def``                 fadc11d7d36865f76faf3ce6a5980336
``rtr_port/final.v``                   0f359ad8c11b9140471400e57110c9c5
``rtr_port/final.gds``                 5b667eb63840603cd59b296510a383f1
``rtr_port/views/rtr_port_slow.lib``   b4be8ee70ae306936dbbee93a3eb1095
``rtr_port/views/rtr_port_fast.lib``   d9b6d663d2e45a1c4d100e373397daaf
``rtr_slice/final.def``                e5687808a8c8e0814dca48aada4c46fe
``rtr_slice/final.v``                  307299aa224e7e2fa067298ef5170140
``rtr_slice/final.gds``                d3c76918af7b90dc7e51823d4d92043f
=====================================  ================================

The run's figures are in ``runs/signoff.csv``, which it wrote. The run table (``runs/runs.csv``) takes the flow's
own final figures of both levels; the global route's overflow after its last reroute is not printed in the flow's
log and is left blank there.

The RTL repairs, before and after
---------------------------------

Each run below is in the sign-off's bench. "Before" is the RTL of commit 9b3bc4d (layout D11) with the run added, as
the commits that added the runs give; "after" is this record run's bench, in Verilator.

=================  ============================================  ============================================
Run                Before (9b3bc4d)                              After (this run)
=================  ============================================  ============================================
``host_reset``     every one of the 10 resets finds the host     pass: readies and ejection valids low 10 ps
(seed 23)          readies and ejection valids high 10 ps        after each fall and at every edge of the
                   after ``core_rst_n`` falls; the host inputs   reset, and every injected flit delivered
                   take 13 to 20 flits at edges inside the
                   resets (seeds 1, 23, 24, 25)
``escape_entry``   3 of 37 host flits taken leave ``xpos``       pass: 604 of 606 host flits taken leave
(seed 26)          (seed 1), 2 of 36 (seed 26); the others       during the 12,000 cycles of through traffic
                   wait to the end of the through traffic, and   (the other two in the drain), the longest
                   ``host_in_req_ready`` stays low for over      wait 52 cycles; ``host_in_req_ready`` never
                   11,000 cycles                                 low while the host offers; 2,803 through
                                                                 flits leave ``xpos``
``reset_pulse``    the first core pulse fails the assertion      pass: 40 core pulses and 100 transmit pulses,
(seed 24)          ``!link_ok || difference <= 3`` of            then the credit balance, staging places and
                   ``rtr_port_tx_credit`` at 331.1 ns in three   credit counts on every port
                   partitions (seeds 1, 23, 24, 25); where the
                   run goes on, transmit pulses fail the
                   ``rtr_port_tx_fifo`` assertion (seeds 1, 23)
=================  ============================================  ============================================

Partition
---------

``signoff run signoff/rtr_port.toml -j 11 --record`` took 12 minutes. Verdict line::

   SIGNOFF PASS rtr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

================  ==========================================================================================
Check             Result
================  ==========================================================================================
slack             33 of 33 items; setup +23.0 ps (``ring_hold_in`` to ``u_ring.ring_center_out[13]``, func,
                  SS), hold +3.6 ps (a ring entry's scan input, func and shift, FF)
ir                VDD 0.30%, VSS 0.29% against 1%
power             14.57 mW on ``test=workload,seed=1`` at TT
mutants           27 of 30 (90%, at least 85), 20 of 20 in control logic (at least 70), by the design's own runs
coverage          100% of 411 lines and 99.5% of 189 branches (99.5% and 98.9% by the design's own bench alone)
equiv             11,331 registers and 874 outputs of the routed netlist proved equal to the synthesized one
routing, lvs      no violation, no short, no open among 34,329 signal nets
sdc audit         clocks, sdc, constrained and exceptions pass
================  ==========================================================================================

The three surviving mutants are those of D8's draw (``runs/record_d8.rst`` gives why none changes an output).

Top
---

``signoff run signoff/rtr_slice.toml -j 11 --record`` took 67 minutes. Verdict line::

   SIGNOFF PASS rtr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passes with ``signoff/rtr_slice.limits.toml`` as copied from the locked limits, whose link port entry
counts the 380 ps budgets from the link clock's edge at the slice's pin.

================  ==========================================================================================
Check             Result
================  ==========================================================================================
slack             39 of 39 items over 77,517 endpoints; setup +15.2 ps (``u_port_xpos/ring_center_out[264]``
                  to a request station's staging register, func, SS), hold +7.1 ps (a request station's
                  staging register into a host ejection entry's scan input, func and shift, FF); link
                  outputs +49.5 ps (``xneg_rx_credit[1]``, func, SS); estimates, since the SRAMs have a typical
                  view only
ir                VDD 1.95% (13.6 mV at VN 3's odd side bank by the south edge), VSS 1.62% (11.3 mV at VN 0's
                  even side bank by the north edge), against 2%; estimates
power             149.6 mW on ``test=workload,seed=1`` at TT, the four partitions at 14.57 mW each (estimate)
bench             25 of 25 runs, ``host_reset``, ``escape_entry`` and ``reset_pulse`` among them
mutants           28 of 30 (93.3%, one other proved equivalent), 19 of 20 in control logic (95%), by the
                  design's own runs
coverage          99.8% of 1,242 lines and 99.6% of 456 branches (99.5% and 99.1% by the design's own bench alone)
equiv             22,158 registers, 1,709 outputs and 5,936 macro inputs proved equal to the synthesized netlist
routing, lvs      no violation, no short, no open among 126,819 signal nets
sdc audit         clocks, sdc, constrained and exceptions pass
levels            the partition's own whole run of this build passes
================  ==========================================================================================

The survivors are the three of D8's draw that ``runs/record_d8.rst`` gives (``clear_seen``, the read pipeline's busy
term, ``head_hops`` behind ``read_rst_n``).

Project checks
--------------

The target ran every project check; it ended in error because ``check-floorplan-slice`` and
``check-crossings-slice`` failed, each now in ``signoff/pending``.

=========================  ======  ==================================================================================
Check                      Result  Figures
=========================  ======  ==================================================================================
``check-reset``            pass    four states after every reset, RTL and synthesized netlists of both levels
``check-scan``             pass    40 chains, 67,384 stages: 1,414 a partition chain, 2,767 a top chain
``check-flat-timing``      pass    func SS setup +19.0 ps, hold +16.0 ps; func FF hold +4.6 ps; shift hold +31.4 ps
                                   (SS), +10.3 ps (FF); link ports at SS setup +69.8 ps in and +52.7 ps out, at FF
                                   hold +65.9 ps in and +197.7 ps out
``check-ir``               pass    partition 0.23% (VDD) and 0.27% (VSS); top 1.72% and 1.96%; together 0.91% and 0.97%
``check-slvt``             pass    0.01% of the partition's cells, 0.12% of the top's
``check-utilization``      --      62.7% partition, 60.3% top
``check-clocks``           pass    ``core_clk`` insertion 570.2 ps, skew 59.3 ps; ``cfg_clk`` 554.8 ps; link receive
                                   clocks 325.7 to 326.6 ps, transmit clocks 308.2 to 308.5 ps; skew in the top's
                                   regions 18.2 to 24.1 ps, in each partition 40.3 ps
``check-idle-power``       pass    idle standard-cell power 6.46% of the workload's (7.69 against 119.07 mW)
``check-floorplan-port``   pass    no faults
``check-floorplan-slice``  fail    outline 756.9 x 123.1 um, 6.15:1 against about 5:1
``check-crossings-slice``  fail    1,174 nets at x = 316.5 um, 0.501 of the 2,342 free horizontal tracks, against 0.5
=========================  ======  ==================================================================================

The crossing miss is new in D12: D11 read 0.482 at x = 446.4 um. The cut at 316.5 um crosses the column of VN 0's and
VN 1's odd data banks (64x256, x = 305.2 to 338.5 um), where M2 and M4 keep 372 and 339 free tracks, against up to 660 and
591 at the cuts beside the columns. The top routes with no overflow and no violation. No placement change that
takes the cut under 0.5 has been tried.

The repairs added 15,692 hold cells at the top (9,520 at the clock tree stage, 6,172 on global routes, none in the
ECO) and 2,677 in the partition (1,759, 3 at placement, 903 on global routes and 12 in the ECO), against a few
hundred, as counted from the flow's logs; ``runs/slice_scan_order.rst`` finds where they go.
