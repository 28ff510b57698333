Clock balance on the trunk's own wires
======================================

Layout D8 missed ``core_clk`` insertion (688.7 ps against 595 ps) and skew (121.9 ps against 100 ps), and the link
receive clocks' insertion (364.4 to 365.2 ps against 350 ps), because the top's leaves were balanced to far
partitions that the estimate put about 80 ps later than they routed (``runs/slice_closure.rst``). This record finds
why the estimate was late, and gives two trial layouts built on it: D9 with the top's balance alone and D10 with the
partition's trees as well. Both were built from D8's placed databases in a scratch copy of commit d004110 with these
changes alone, and neither is kept (see the end).

Cause
-----

The flow sets clock wires to M5's resistance (``set_kit_parasitics`` in ``flow/common.tcl``), but the estimate does
not use that setting. A probe of D8's tree-stage database gave the same arrivals with the clock setting at M5, M6 or
M2, and moved only when every wire was set to M6:

==============================  ==================  ==================  ================  =====================
Wire setting                    ``xneg`` clock pin  ``xpos`` clock pin  centre tap input  top registers, mean
==============================  ==================  ==================  ================  =====================
clock wires M5 (as set)         311.6 ps            299.3 ps            256.1 ps          686.4 ps
clock wires M6 or M2            311.6 ps            299.3 ps            256.1 ps          686.4 ps
every wire M6                   243.0 ps            250.9 ps            262.3 ps          692.9 ps
D8 routed                       224 to 230 ps       239 to 243 ps       256 ps            about 690 ps
==============================  ==================  ==================  ================  =====================

Every wire is therefore estimated at the platform's average signal resistance, about 32 ohm/um, where the trunk's 100 um
runs are routed on M6 and M7 (12 ohm/um). The top's own tree is made of short wires, and its estimate is close
either way.

Fixes
-----

- **D9.** The balance at the top measures its groups with every wire at M6's resistance and capacitance, and the
  kit's setting is restored for repair (``flow/rtr_slice/cts.tcl``). The centre then takes about 125 ps of delay where
  it took 210.
- **D10.** As D9, and the partition builds each tree from its clock mux's output, on a clock of its own
  (``flow/rtr_port/cts.tcl``). From the port the tree builder had buffered each clock up to its mux and balanced those
  buffers as part of the tree (two BUFx16f, 48 ps ahead of the core clock's mux). The mux now takes the port's wire
  alone.

Results
-------

The partition's mean register latencies (``final.latency``) and the top's balance, both estimated at the tree stage:

============================  =========  =========  =========
Figure                        D8         D9         D10
============================  =========  =========  =========
partition ``core_clk``        359.9 ps   359.9 ps   328.2 ps
partition ``rx_clk``          316.2 ps   316.2 ps   296.1 ps
partition ``tx_clk``          277.8 ps   277.8 ps   318.6 ps
far partition, balanced       671.7 ps   602.4 ps   570.0 ps
centre, balanced              682.1 ps   613.7 ps   563.4 ps
============================  =========  =========  =========

Flow and ``make check-clocks`` on the routed layouts:

=====================================  =================  =================  =================
Figure                                 D8                 D9                 D10
=====================================  =================  =================  =================
partition final slack, setup / hold    -3.1 / +13.9 ps    as D8              +10.6 / +20.6 ps
top slack at global route              +14.8 / +5.2 ps    +19.2 / +11.8 ps   +40.2 / +4.5 ps
top final slack, setup / hold          +20.5 / +11.6 ps   +17.8 / +27.3 ps   +41.5 / +19.8 ps
top cell area                          17,233.7 um2       17,414.7 um2       17,129.8 um2
``core_clk`` insertion (595 ps)        688.7 ps           610.1 ps           570.5 ps
``core_clk`` skew (100 ps)             121.9 ps           49.2 ps            53.7 ps
``cfg_clk`` insertion (595 ps)         651.3 ps           578.3 ps           567.7 ps
``rx_clk`` insertion (350 ps)          364.4 to 365.2 ps  364.4 to 365.2 ps  331.8 to 332.5 ps
``tx_clk`` insertion (350 ps)          314.7 to 315.0 ps  as D8              347.4 to 348.2 ps
region skew, worst (80 ps)             31.6 ps            29.6 ps            37.5 ps
hold cells, tree stage + global route  7,294 + 6,613      9,530 + 5,352      9,771 + 1,861
=====================================  =================  =================  =================

D10 meets every clock target of ``make check-clocks``. The transmit clocks keep 1.8 ps of the 350 ps, since the mux
now drives the tree's root from the port and the transmit tree is later by 41 ps. D10 still adds 11,632 hold cells.
The flow's final slack is its own report at the slow corner, not sign-off's.

The project's other checks on D10: scan shift through all 40 chains, the four-state reset check, SLVT share (0.14% at
the top), idle power (6.27%), the partition's floorplan and the cut crossings (0.488) pass, and the outline fails as
before. ``make check-ir`` fails at the top on VSS by a hair, 2.02% against 2% (14.1 mV at the repeaters by the north
edge at x = 258 um, where D8 read 1.58%), and passes at the partition (0.27%) and in total (0.87%).

The partition's whole sign-off of D10 (``signoff run signoff/rtr_port.toml -j 11``, 29 minutes) failed one item::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: core_clk, rx_clk, tx_clk
   SIGNOFF FAIL rtr_port (not signed off): 26 passed; failed: electrical

The clock ports now reach their muxes with no buffer between, which the sign-off rule on port buffers forbids; slack
(+17.2 ps setup, +3.9 ps hold), DRC, LVS, IR, mutants and the rest passed. A buffer at each clock pin adds its delay
to every tree of the partition, and the transmit clocks have 1.8 ps left, so the transmit tree must first get back
what it lost against D8. Neither change is kept in the flow: D8 remains the signed-off layout, and the next layout
takes both with the port buffers.

A third trial put a BUFx12f at each of the partition's clock pins ahead of its mux, with the rest of D10 unchanged.
The partition's mean register latencies rose past D8's: ``core_clk`` 377.7 ps, ``rx_clk`` 335.8 ps and ``tx_clk``
307.4 ps, with the flow's final slack at -12.4 ps. The one buffer cost more than the two that the tree builder had
put there and balanced with the tree, so the port buffer rule and D10's latencies are not yet met together. The
top was not rebuilt on this trial.

Layout D11
----------

The third trial's buffer did not cost the delay: the partition's muxes stood outside the trees, so nothing sized
them, and they stayed at the RVT cell that synthesis had picked (``OA222x2``, 67 to 71 ps behind the port against 48 ps
at LVT in D8). In D10 they were RVT as well. A probe of the partition's tree stage (``estimate_parasitics
-placement``, slow corner, late arrivals from the port, SDC without driving cells) traced each clock's latest
register:

================================  ==================  ==================  ==================
Trial                             ``core_clk`` mean   ``rx_clk`` mean     ``tx_clk`` mean
                                  / latest            / latest            / latest
================================  ==================  ==================  ==================
D8                                345.6 / 359.1 ps    301.9 / 319.9 ps    262.1 / 267.3 ps
from the muxes, BUFx16f at ports  336.5 / 350.2 ps    306.3 / 316.1 ps    331.3 / 337.0 ps
from the muxes, BUFx6f at ports   332.1 / 344.5 ps    303.8 / 313.3 ps    329.1 / 334.6 ps
as above, LVT muxes, tx as D8     310.0 / 323.4 ps    283.7 / 296.3 ps    273.0 / 280.7 ps
as above, no BUFx4 in the trees   308.8 / 319.8 ps    280.1 / 288.8 ps    272.0 / 277.0 ps
================================  ==================  ==================  ==================

Built from the transmit mux, the tree balanced the transmit clock's few free registers (the write synchronizer)
against the output gate's leaves through nine levels of small buffers, 65 ps later than D8; so the transmit tree
stays on its port, where the tree builder's two buffers ahead of the mux meet the port buffer rule. The BUFx4 was the
slowest stage of D8's receive path (53 ps as a leaf behind a BUFx6f).

D11 is the last row, with D9's balance at the top and the top's two clock muxes taken to LVT as well
(``flow/rtr_port/cts.tcl``, ``flow/rtr_slice/cts.tcl``). Built in a scratch copy of commit 776367e with these changes,
from the partition's floorplan on:

=======================================  ========================  ========================
Figure                                   D8                        D11
=======================================  ========================  ========================
partition mean latency, core / rx / tx   359.9 / 316.2 / 277.8 ps  318.7 / 291.4 / 283.9 ps
partition final slack, setup / hold      -3.1 / +13.9 ps           +7.7 / +12.3 ps
top final slack, setup / hold            +20.5 / +11.6 ps          +19.1 / +15.6 ps
top cell area                            17,233.7 um2              17,520.9 um2
``core_clk`` insertion (595 ps)          688.7 ps                  562.0 ps
``core_clk`` skew (100 ps)               121.9 ps                  53.3 ps
``cfg_clk`` insertion (595 ps)           651.3 ps                  551.4 ps
``rx_clk`` insertion (350 ps)            364.4 to 365.2 ps         325.7 to 326.1 ps
``tx_clk`` insertion (350 ps)            314.7 to 315.0 ps         320.0 to 325.1 ps
region skew, worst (80 ps)               31.6 ps                   31.9 ps
hold cells at the top, tree + GR         7,294 + 6,613             10,528 + 5,175
hold cells in the partition, all stages  2,566 + 982 + 22          1,576 + 751 + 3
=======================================  ========================  ========================

``make check-clocks`` passes every target on D11, and ``make check-ir`` passes (partition 0.24%/0.27%, top VDD 1.64%
and VSS 1.77%, both together 0.92%/0.86%). The partition's sign-off of ``electrical`` and ``slack`` alone passed
(``port_buffers`` among the 13 items; setup +17.0 ps, hold +4.6 ps). The top adds more hold cells than D8 did, so that
row stays open.

