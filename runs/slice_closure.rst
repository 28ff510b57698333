Top, closure: clock nets, routed-design repair, end-partition holds and side-bank straps
========================================================================================

Layout C of the ring stations (``runs/slice_ring_stations.rst``) routed with no violation, but its sign-off missed
setup by 180 ps at the slow corner, found 254 link nets of the end partitions open, and read 2.16% of VSS drop. This
record follows the five layouts, D1 to D5, that took the top from there. Each was built by ``make final-slice`` with
the router at four threads; D3 and D4 were built in scratch copies of the repository, and D5 in ``build/`` from commit
bf9bec5, where it reproduced the scratch copy's final DEF byte for byte. The partition did not change; its layout and
sign-off of ``runs/port_first_pass.rst`` stand.

Causes found on layout C
------------------------

- **Clock.** The worst path ran from ``u_port_ypos/ring_center_out`` to ``u_host.read_ok`` with the partition's
  leaves about 150 ps later than the top's. The clock tree stage had balanced the groups within 20 ps, but the repair
  on global routes took the trunk's 100 um runs for long wires and put BUFx2 repeaters into them (``load_slew*`` cells
  between ``clk_trunk_root`` and the partitions' taps). The trunk's cells were ``dont_touch``, its nets were not.
- **Open nets.** ``route.odb`` had every link net of the end partitions wired. The ECO's incremental global route
  removed the wires of some 30,000 nets whose pins it changed, and its detailed route left 231 to 254 of them open,
  where it found more nets than tracks among the 174 port buffers that stand in four rows at each end of the die
  (``tools/router_excerpts.rst``). The same ECO
  timed the top on wires estimated from the placement once its global routes were opened again: it took out 6,793
  repair buffers and made setup worse (layout C: -137 ps before it, -182 ps after).
- **IR.** Cells near the north edge read about 7 mV of VSS drop and the 64x28 side banks there 15 mV: the drop is
  between the grid and the banks' pins, which the core's M5 straps cross only two or three times on a 14.6 um bank.

Layouts
-------

=========================================  ==========  =========  ==========  ==========  ===============================
Layout (stage final unless named)          WNS (ps)    TNS (ns)   hold (ps)   area (um2)  change
=========================================  ==========  =========  ==========  ==========  ===============================
C (commit 446dd39)                         -182.3      -139.8     +19.6       16,580      before this record
D1, global route                           -6.8        -0.01      +10.9       17,210      clock nets ``dont_touch``
D1, partition's incremental ECO            -37.0       -0.27      +14.3       16,503      (231 nets open)
D1, router's routed-design repair (trial)  -2.3        -0.003     +6.8        17,416      no net open
D2                                         -75.6       -0.21      +6.2        16,906      room arbiter forms, new ECO
D3 (trial, not kept)                       -60.4       -0.09      +19.3       16,878      hold registers at their loads
D4                                         +7.3        0          +22.5       17,440      end-partition holds
D5 (commit bf9bec5)                        +4.0        0          +11.6       17,107      side-bank straps
D6 (trial)                                 -56.3       -0.06      +19.3       16,984      north M8 straps
D7 (commit 705e856)                        +11.7       0          +22.4       17,362      near-partition holds too
D8 (commit ef5d680)                        +20.5       0          +11.6       17,234      views with the scan arcs
=========================================  ==========  =========  ==========  ==========  ===============================

Figures are the flow's own reports at the slow corner on extracted wires (``final.figures``), over both modes.

- **D1.** The clock network's nets are ``dont_touch`` with its cells (``flow/rtr_slice/cts.tcl``). The global-route
  stage went from -190.6 ps on layout C to -6.8 ps. The partition's incremental ECO then made it -37 ps with 231 nets
  open. On a copy of D1's routed database, the router's own repair of routed designs, which times on extracted wires,
  routes and extracts after each round and takes back a round that loses, reached -2.3 ps and +6.8 ps of hold, and
  its clean-up left no marker. The top's ECO stage became ``flow/rtr_slice/eco.tcl``, which runs that repair through
  a hook in ``tools/`` and otherwise falls back to the partition's incremental repair.
- **D2.** The room arbiter forms its permits for each count of the cycle's late claims (``doc/plan.rst``, RTL
  freeze), proved equal to the previous arbiter. The paths into the permits left the worst list. The worst path was now
  ``u_response_station0.hold_out`` to ``u_port_xneg/ring_hold_in``: the register stood 111 um further east than on D1,
  about 270 um from the pin, and its wire, with a dozen cells on it, took 311 ps. A partial sign-off of D2
  (``--only lvs,routing,parasitics,ir``) passed LVS, routing and parasitics: no net is open. IR read 2.19% on VSS.
- **D3.** A trial placed the stations' hold registers at the centre of their loads after global placement. The
  centre of a lane's last station's hold lies by its own lane's first station, which reads it in 300 registers, so
  the far pin stayed as far: -94.5 ps at global route, -60.4 ps after the ECO. Not kept.
- **D4.** The end partitions take the stations' holds a cycle later from a register of their own, and ring-awake
  reaches each side's partitions from a copy of its register (``doc/plan.rst``, RTL freeze and Ring; review row 44).
  All 22 bench runs pass in the four-state simulator and the 64-seed sweep is unchanged (888.4 on seed 1, mean
  888.27, 6 seeds below 888, ``rx_ready`` never low). Setup met at every stage from the clock tree on.
- **D5.** The 64x28 side banks get a macro grid of their own, with M5 straps at a fifth of the core's pitch joined to
  M4 and M6 (``flow/rtr_slice/pdn.tcl``): 128 vias over a side bank where there were 20. The placement moved with the
  grid (95,688 cells placed against D4's 96,961) and setup still met at every stage. The straps did not help: sign-off
  reads 15.9 mV (2.27%) at the same bank, against 15.4 mV on D2, while the cells beside the bank read 5.8 mV. The drop
  lies between the grid and the node at which sign-off's analysis draws the bank's current, and more vias into the
  bank's M4 pins do not reach it. The straps stay in D5, whose sign-off is recorded below.

- **D6.** Sign-off of D5 traced the north side banks' VSS current along one M6 strap and two M7 straps 9 um down to
  the last M8 VSS strap, where the south banks, 1.4 um from one, read 9 mV. A pair of M8 straps now runs along the
  north edge over the banks (``flow/rtr_slice/pdn.tcl``). The placement moved with the grid, and the worst path was
  now ``u_request_station1.hold_out`` into ``u_port_ypos/ring_hold_in``, a near partition 300 um from the lane's last
  station (-56.3 ps after the ECO).
- **D7.** Both partitions of a lane take the stations' holds a cycle later from one register between them
  (``doc/plan.rst``, RTL freeze; review row 44). All 22 bench runs pass in the four-state simulator, and the 64-seed
  sweep gives 888.4 on seed 1, mean 888.28, 4 seeds below 888 (887.1 at least), ``rx_ready`` never low. Setup met
  at every stage from the clock tree on. D7 was built in a scratch copy at commit 705e856. Sign-off's ``ir`` check
  alone (``--only ir``, 23 minutes) read it at 1.84% on VDD (12.9 mV at VN 3's even side bank by the south edge) and
  1.68% on VSS (11.8 mV at VN 2's even side bank by the north edge), against 2%: the north M8 pair took the north
  banks' VSS drop from 15.9 mV to under 11.8 mV.
- **D8.** The partition's Liberty views carry the scan ports' arcs from ``scan_clk``, taken from a view of each corner
  written from the shift SDC (``scripts/scan_view_arcs.py``; the functional arcs are byte for byte D7's), and the
  top's functional SDC holds the partitions' ``scan_out`` pins low by case analysis, as their AND gates with
  ``scan_mode`` do. The SDC change reran synthesis, which gave 62,910 cells against 62,686. The flow's shift scenes
  now time the 32 scan inputs into the partitions for hold. The tree stage added 7,294 hold cells (D7: 9,851), the
  repair on global routes 6,613 (D7: 5,955). An early sign-off run on D8's placed database
  (``--early build/rtr_slice/place.def``, 11 minutes) passed ``constrained`` (19 of 19 items, 77,265 timed endpoints
  against D5's 77,201), ``sdc`` and ``exceptions``. D8 was built in ``build/`` at commit ef5d680, the release run's
  commit.

Clock and hold cells of D5
--------------------------

``make check-clocks`` on D5: ``core_clk`` insertion 671.6 ps against 595, skew 100.4 ps against 100, each region's
skew 17 to 30 ps, ``cfg_clk`` insertion 656.8 ps, ``rx_clk`` insertion 364.4 to 364.6 ps against 350, ``tx_clk``
314.7 to 314.9 ps. The partition's own trees take 373.5 ps (``core_clk``) and 335.6 ps (``rx_clk``) from its pins, so
the top has 221 ps and 14 ps left of the two limits; its trunk takes about 300 ps to the far taps, and the link
clocks' port buffers and wires about 29 ps. After routing, the top's leaves stand up to 100 ps later than the
partitions' earliest, where the tree stage had them within 20 ps on estimated wires; that difference is slack for the
paths from the partitions into the top, which were the worst on layout C.

Hold cells added by the repairs: 6,362 at the clock tree stage, 6,976 on global routes and 1 in the ECO. At the tree
stage 2,509 endpoints missed hold by up to 109 ps (74.6 ns in all), led by the register block's outputs
(``axi_bresp``) and the host input registers, whose port delays count from the mean arrival; on global routes 792
endpoints missed by up to 24.5 ps, scan-shift paths into SI pins (``u_host_station0.stage_q``) and the register
block's write strobes, and took 6,872 cells. This is far from the few hundred that the specification expects; the
port registers' clock arrival against the mean and the shift paths between regions stay open.

Project checks of D5
--------------------

Run on D5 in ``build/`` at commit bf9bec5 (``make check-*``):

=========================  ======  ==================================================================================
Check                      Result  Figures
=========================  ======  ==================================================================================
``check-scan``             pass    40 chains, 67,300 stages, 1,414 a partition chain and 2,756 or 2,757 a top chain
``check-reset``            pass    four-state reset of the RTL and synthesized netlists of both levels
``check-idle-power``       pass    idle standard-cell power 6.44% of the workload's (7.75 against 120.40 mW)
``check-slvt``             pass    0.02% of the partition's cells, 0.13% of the top's
``check-utilization``      --      63.7% partition, 59.3% top
``check-clocks``           fail    see above
``check-flat-timing``      fail    func SS setup -288.9 ps, hold -28.4 ps; shift hold -120.1 ps (SS) and -70.1 ps (FF)
``check-ir``               fail    top 3.09% (VDD) and 3.93% (VSS) against 2%, at the cells between VN 0's side banks
                                   by both edges (x = 250 to 260 um); partition pins and inside 0.95% and 0.90%
``check-floorplan-slice``  fail    outline 753.0 x 123.1 um, 6.12:1 against about 5:1
``check-crossings-slice``  fail    0.502 of the free horizontal tracks at x = 446.4 um, against 0.5; 1 of 35 cuts
=========================  ======  ==================================================================================

The flat timing's worst setup path is a link input of ``xneg`` into its receive FIFO: the top's SDC counts the link
budget of 380 ps from the receive registers' mean clock arrival (335.8 ps behind the port in the flat netlist), the
partition's own from the clock at its pin, and the partition's hold padding (21 buffers, 600 ps) was sized for the
latter. Timed through the partition's Liberty view, as sign-off does, the same path passes. The two budgets disagree by
the partition's receive-clock insertion; which one the link's PHY meets is a question for the plan.

The project's IR check draws every cell's power at an input activity of 0.1 (148.6 mW), where sign-off uses its own
power figures (91.3 mW), and its worst cells lie in a cluster of repeaters and hold cells between VN 0's side banks by
both edges; on layout C it read 1.34% and 1.20%. Sign-off reads those cells at about 6 mV, and VDD at 1.96%.

Sign-off of D5
--------------

``signoff run signoff/rtr_slice.toml -j 11 --record`` on D5 at commit bf9bec5 took 185 minutes, and the SDC audit ran
to its end in both modes for the first time (``patience = 4``). Verdict lines::

   SIGNOFF FAIL rtr_slice (not signed off): 26 passed; failed: ir, constrained, levels; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, placement, structure, grid, design, crossings, bench (25 items), equiv, macros, coverage (99.8% of
lines, 99.8% of branches), gatesim, parasitics, electrical, slack, corners, power, routing, lvs, rtl, mutants (28 of 30
with one equivalent, 18 of 20 in control logic), drc, exceptions, clocks, sdc and goals. Slack: setup +5.9 ps at the
slow corner in functional mode, hold +3.0 ps at the fast corner; 77,201 timed endpoints.

Failed:

- ``ir``: VSS 2.27% (15.9 mV at VN 0's odd side bank, 310.6, 119.1 um) against 2%; VDD 1.96% passes. See D5 and D6
  above for the cause and the north M8 straps of commit 705e856, which sign-off has not yet read.
- ``constrained``: the partitions' 32 scan outputs ``scan_out[31:0]`` have no timing arc in the partition's Liberty
  views, which are written from its functional SDC, where ``scan_mode`` holds them low. The top cannot time them in
  either mode: no output delay reaches them in functional mode, and they are unconstrained endpoints in both. A view
  that keeps the scan arcs is the fix.
- ``levels``: the partition's whole sign-off of its GDS ran in an earlier session and this build holds no report of
  it. ``make signoff`` runs the partition's whole sign-off ahead of the top's.

Each stands in ``signoff/pending`` with its cause, with the project checks that fail on D5.

Where ``core_clk``'s insertion goes on D8
-----------------------------------------

A probe of D8's routed database at the slow corner (parasitics from ``final.spef``) gives the trunk's arrivals: the
root buffer's output at 37.6 ps, each BUFx24 repeater stage 40 to 50 ps of which 30 to 37 ps is the cell, the far taps'
outputs at 223 to 230 ps and the far partitions' clock pins at 224 to 230 ps. With the partition's own 359.9 ps, a far
partition's registers sit near 590 ps. The near partitions' pins stand at 239 to 243 ps behind their balancing delay,
and the centre tap's input at 256 ps behind about 200 ps of delay cells. The top's own tree below the centre tap takes
about 414 ps to its latest leaves, so the top's registers end near 690 ps, which ``check-clocks`` reads as the
insertion (688.7 ps) and as most of the skew (121.9 ps). At the tree stage the balance counted the far partitions at
672.7 ps and the centre at 472 ps before its delay: the estimate, with every clock wire on M5, put the trunk some 80 ps
slower than it routed, so the centre was delayed to a target that the routed partitions do not reach. Bringing the
centre back to the partitions' 590 ps would take out the skew that the paths from the partitions into the top now use
for setup (the worst paths of layout C), so insertion and skew call for a faster partition tree and the centre's delay
set from routed figures together, not for the delay alone.

Inside the partition the latest ``core_clk`` register is reached through two buffers ahead of the clock mux (48 ps),
the mux itself (``OA222x2``, 48 ps), two buffers to the regional gate (57 ps), the regional gate, two buffers, an
entry's clock gate (43 ps) and two more buffers: 365 ps in all. A trial in a scratch copy (not kept) built the
partition's trees from the muxes' outputs on clocks of their own, so that the tree builder no longer buffers each port
up to its mux: the mean register latencies went from 359.9 to 328.2 ps (``core_clk``), 316.2 to 296.1 ps (``rx_clk``)
and 277.8 to 318.6 ps (``tx_clk``, later), and the flow's final slack from -3.1 to +10.6 ps with hold +20.6 ps. The mux,
now driven from the port, took 74 ps as an RVT cell. A change of the partition's tree needs the partition's whole
sign-off again and a new top, and was left for after the release run.
