Scan order against shift hold (trial)
=====================================

Layout D11 meets the clock targets but its repairs add 15,703 hold cells at the top (10,528 at the clock tree stage,
5,175 on global routes) against a few hundred. This record finds where they go and tries two fixes, a chain order by
clock arrival after the trees stand and a stitch that keeps gated and free flops apart. None of it is in the flow:
the trials ran in a scratch copy of commit 70364f5 from D11's floorplan on, and the layout of record stays D11.

Where the hold cells go
-----------------------

Counted in the final netlist of D11 (cells named by the hold repair, by the pin that the last of each chain drives):

=====================================  ========
Load of a hold chain                   Chains
=====================================  ========
scan input (SI) of a scan flop         7,056
data input (D) of a flop               824
other cells                            about 1,250
=====================================  ========

So shift paths, a flop's output straight into the next flop's scan input, take most of them. The kit's scan flop has a
negative hold time on SI (about -5 ps at the fast corner) and 35 ps from clock to QN, so a scan link needs delay only
where the next flop's clock comes more than about 25 ps after its own. A probe of the padded links on the tree stage's
database of the first trial below (fast corner, shift mode, placement estimates) found the capturing flop's clock 35
to 55 ps after the launching flop's in 3,814 of 3,892 links, and the pattern is one: the launching flop sits behind a clock gate (a queue
entry, a staging register) and the capturing one on the free branch (``inject_allowed``, ``ring_gate_q``,
``part_hold_q``, ``awake_hold_count``). The trees are balanced at the slow corner, and at the fast one the gated
leaves arrive about 40 ps before the free ones. The chains, stitched by place before the trees stand, pass between the
two at random.

Trial: order each window of a chain by falling arrival
------------------------------------------------------

After the trees stand and before repair, each chain segment (between a port, a lockup latch or a buffer on the scan
wire, and the segment's last run, which stays) was cut into windows of 16 runs, and each window reordered by falling
clock arrival, so that inside a window each scan input is launched by a flop whose clock comes no earlier. Runs of a
synchronizer stay whole. Results from the flow's own logs:

==============================================  ==============  ===============  ===============
Figure                                          D11             by slow arrival  by fast arrival
==============================================  ==============  ===============  ===============
top hold cells, tree stage                      10,528          8,016            6,127
top hold cells, global routes                   5,175           not run          6,147
hold chains into a scan input, final            7,056           not run          5,252
partition hold cells, tree stage                1,576           1,481            1,294
top final slack, setup / hold (flow, SS)        +19.1 / +15.6   not run          +5.2 / +24.7 ps
==============================================  ==============  ===============  ===============

The first order took the arrival property of each clock pin, which is the worst over every scene and so the slow
corner's; the second read each pin's late arrival in the fast shift scene. The second cut the tree stage's hold cells by
42% but the global route stage added more, and the top's total fell by 22% only (12,274); setup lost 14 ps at the
slow corner. A probe of its final layout still found 6,604 padded scan links, nearly all with the capture 35 to 45 ps
late: the segments were short (1,253 at the top, cut wherever repair had put a buffer on a long scan wire), and each
window boundary and each segment's fixed last run is a gated-to-free step again. Two further trials that followed the
scan links through those buffers made it worse (7,571 at the tree stage when the buffers moved with their flop, and a
wrong chain structure when shared buffers were passed), and were stopped.

Trial: gated and free flops as scan domains of their own
--------------------------------------------------------

The stitch at placement took the number of clock gates above a flop into its scan domain, so that the top's chains
run through the free flops, the flops behind one gate and those behind two as separate stretches, with a lockup latch
between (3 at the top; 567, 5,372 and 16,000 flops). From D11's floorplan on:

==============================================  ==============  ===============
Figure                                          D11             gated apart
==============================================  ==============  ===============
top hold cells, tree stage + global routes      10,528 + 5,175  6,197 + 6,321
hold chains into a scan input, final            7,056           5,777
partition hold cells, tree stage + GR           1,576 + 751     1,297 + 985
top final slack, setup / hold (flow, SS)        +19.1 / +15.6   +16.7 / +32.1 ps
==============================================  ==============  ===============

It gives about what the arrival order gave (12,518 at the top), without its loss of setup. Where the 5,777 scan links
that still need delay lie was not measured; the stretch behind two gates holds three quarters of the top's flops, and
its leaves hang from many entry gates.

Next
----

A scan link needs no delay where both flops hang from one leaf buffer. Stitching each chain after the trees stand,
leaf cluster by leaf cluster in place order, with the clusters in falling arrival where they meet, would leave only the
steps between clusters; the stitch now runs at placement, and the chains' lengths and ends would have to stay as they
are for the partition's views and the scan check. The hold cells stay in ``signoff/pending``.
