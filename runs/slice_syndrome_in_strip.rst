Read syndrome in the strip
==========================

The line-rate changes to the selector and the injection stage took the top to 60,325 cells. Placed with the flow's
seed on the floorplan of ``runs/slice_congestion.rst``, that netlist missed the core clock by 131.7 ps at the slow
corner. The worst path ran from a VN's read register in its strip across the centre into consumer 1's VN selection,
the 282-input syndrome tree and the correction, through two long buffered wires.

Fix
---

The syndrome is now computed from the bank-selected word in the capture cycle, in the VN's strip, and registered in
place of the check bits. The capture cycle had over 300 ps of slack (``runs/slice_read_select.rst``). Each consumer
selects a VN's word and syndrome and only corrects. Latency is unchanged, and all twelve bench runs pass with the
workload at 888.4 flits per 1000 cycles.

Result
------

Both runs are ``make place-slice`` with the flow's seed, 8 threads, on the same floorplan; the second at commit d6bbe66.

=================================  ================  ================
Figure                             syndrome at use   syndrome in strip
=================================  ================  ================
core_clk WNS at SS (ideal clock)   -131.7 ps         -9.8 ps
core_clk TNS                       -78,958 ps        -161 ps
gcell edges short of tracks        2,442             615
cell area                          16,318 um2        15,701 um2
=================================  ================  ================

The worst core_clk path is now a queue head's candidate register into the selector's registered offer (-9.8 ps, 17
cells, three buffers of wire from the VN 3 strip). Other clock groups meet: the nearest is ``yneg_rx_clk`` at +1.6 ps,
the far partition's ``rx_up`` into the register block's synchronizer under its 888.9 ps bound.

Not checked
-----------

Clock tree, hold after it, detailed routing and the early sign-off of this placement were not run. The global route
reports 615 gcell edges short, about half a track a crowded gcell, beside the middle banks.
