Top congestion: staggered banks and wider halos
===============================================

The turn buffers of VN 0 and 1 now stand above the band at the two ends of the centre, and those of VN 2 and 3 below
it, back to back in the middle. No column of the centre has a data bank both above and below the band. The host,
register and common scan pins take the north edge of the upper middle, between the inner banks of VN 0 and 1, and the
rows keep 6.48 um from the sides of every macro. On the netlist of the earlier runs the global route of the placed top
leaves 760 gcell edges short of tracks, against 19,077 before, and ``make check-floorplan-slice`` passes at both
stages.

Cause
-----

In the old floorplan the inner banks of both halves stood in one column (x 288 to 322 um in the west, 381 to 414 um in
the east). Over a bank only M6 runs horizontally, so such a column offers about 1,500 M6 tracks over the two banks and
about 900 in the band, some 2,400 in all. At placement 2,906 nets crossed the middle of the west column and 2,392 the
east one. Along the whole height of the west column the gcells beside the bank's pins were over capacity.

The placement made it worse. Pin placement had put the host data pins over the strip of VN 0 and 2 (x 232 to 348 um),
so the host queues went there too, and with them the write registers of VN 1 and 3, which take the host words. Their
write buses then crossed both columns to reach their own banks.

=========================================  ================  ================
median x of the registers (um)             old floorplan     new floorplan
=========================================  ================  ================
host ejection queues                       245               401 to 436
host input registers                       260 to 262        366 to 371
write registers of VN 1                    260               455 (its strip)
write registers of VN 3                    258               417 (its strip)
=========================================  ================  ================

With the banks staggered and the pins moved, 3,294 edges were left, and they lay along the pin edges of the inner
banks. Every M4 track beside a bank's read and write pins carries a pin (256 of them in 12.2 um), and the wires that
cross over a bank must come down beside it. With halos of 2.16 um the cells beside the pins left those wires no room.

Fixes
-----

The floorplan (``flow/rtr_slice/floorplan.tcl``) changes in three ways:

* The lower VN pairs stand back to back about the middle of the centre, and the upper pairs at its ends. The strip is
  taken halfway between the narrowest that keeps a lower even bank clear of the upper odd bank and the widest that
  keeps a lower odd bank under the upper middle. Every column then has a bank in one half at most, and the other half
  and the band give it about 4,800 horizontal tracks. The rules of the floorplan still hold: the pins of every bank face
  its strip, each odd bank mirrors its even bank across the strip, each 64x28 bank stands on the outer end of its data bank
  with its pins on the same line, and the band is clear at mid height.
* The host, register, reset and common scan pins are constrained to the north edge of the upper middle.
* The halo beside each macro is 6.48 um. The utilization rule gives the rows back in width, so on the earlier
  synthesis the centre is 341.3 um wide and the outline 734.4 by 123.1 um (5.97:1).

``scripts/check_floorplan.tcl`` gains a rule that no upper data bank shares a column with a lower one. On the old
placed database it reports four faults, such as ``the odd data bank of VN 0 and the odd data bank of VN 2 share a
column``. The outline rule now asks for a core of about 122 um and an outline no narrower than 4.5:1, because the
width follows the starting utilization of 52%, which the floorplan stage checks.

Trials
------

Fences (``odb`` regions with groups, each a set of registers and the logic that feeds them alone) were tried for the
host and decoders in the middle, for each VN's read and write registers beside its pins, for the ring stages at the
ends, and for the queue control of VN 0 and 2 in the west and of VN 1 and 3 in the east. Placement keeps every other
cell out of a fence, and kept the buffers of a fenced net out as well (-633.7 ps), so the fences were taken down before
repair. None beat the unfenced placement. The first five rows ran on an earlier stagger with narrower strips and
halos of 2.16 um, where the unfenced placement left 4,919 edges at -53.8 ps.

=================================================  ==========  ===========  ===================================
fences                                             edges       WNS          note
=================================================  ==========  ===========  ===================================
host and decoders in the middle                    34,489      -11.7 ps     ring and write logic move west
all groups                                         87,271      -13.9 ps     the band fills to 100%
read and write registers beside the pins           13,981      -35.9 ps
host and decoders, and the registers beside pins   7,619       +7.4 ps      ring stages land in the strips
queue control split west and east                  3,231       -80.7 ps     10,886 with halfway strips
final floorplan, host and decoders, then freed     18,004      -93.0 ps
final floorplan, queue control split               5,741       -93.4 ps
=================================================  ==========  ===========  ===================================

Halos of 4.32, 6.48, 8.64 and 10.8 um left 1,504, 760, 207 and 291 edges. A second seed of the placer gave 583 at 6.48
um and 403 at 8.64 um, but -98.9 ps at 8.64 um against -35.0 ps at 6.48 um, so the halo stays at 6.48 um.

Result
------

The first columns are on the synthesis of the previous run (59,867 cells), the last two on the synthesis of commit
05c54d4, which changed the selector, the ring pass and the partition while this work ran (60,325 cells at the top,
partition 93.6 um wide). Both placements of each pair ran with the flow's own seed. Overflow counts gcell edges short
of tracks in ``make congestion-slice``.

=========================================  =============  =============  =============  =============
Figure                                     old, 59,867    new, 59,867    old, 60,325    new, 60,325
=========================================  =============  =============  =============  =============
outline (um)                               702.9 x 123.1  734.4 x 123.1  713.2 x 123.1  744.8 x 123.1
WNS at placement, all groups               +12.2 ps       -43.0 ps       -135.1 ps      -131.7 ps
WNS of core_clk                            +12.2 ps       -29.7 ps       -51.6 ps       -131.7 ps
TNS                                        0              -2,389.5 ps    -5,438.8 ps    -78,958.1 ps
hold (ideal clocks)                        -6.4 ps        -6.4 ps        -6.4 ps        -6.4 ps
cell area at placement (um2)               15,291.5       15,820.3       15,660.5       16,317.8
gcell edges short of tracks                19,077         760            14,247         2,442
overflow on M2, M4, M6                     7,171 / 7,640  91 / 382       4,288 / 5,221  264 / 1,231
                                           / 4,775        / 272          / 5,102        / 912
worst gcell                                268%           189%           278%           197%
share of the die above capacity            14.8%          18.8%          14.5%          21.7%
global route wire length (um)              1,722,315      1,994,270      1,739,913      2,149,574
=========================================  =============  =============  =============  =============

The overflow falls to a few hundred edges, in short stretches beside the inner banks, instead of two full-height
columns. More of the die is moderately full, because the wires are longer in the wider outline. Rows of the
congestion report of the final run::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4             1338273        639072           47.75%             3 /  0 / 1231
   M6             1175771        600671           51.09%             2 /  0 / 912
   Total          9424523       3168538           33.62%            10 /  6 / 2485

On the newer synthesis the placer's seed moves the result far. Two more seeds of the new floorplan gave 689 and 489
edges with -9.9 ps on core_clk in both, and a second seed of the old floorplan gave 16,376 edges at +11.1 ps. The
flow's own seed is the outlier of the new floorplan.

Worst paths
-----------

In the final run the worst path is a decode of consumer 1 (-131.7 ps). That placement put consumer 1 in the west, near
the injection queue of pass 1, and stretched its VN selection and syndrome logic towards the VN registers of the east,
so the bit passes two long wires of five and eight buffers::

   u_buffer.u_vn0.read_word[46]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)                 79.4
   load_slew42759/Y (BUFx12f_ASAP7_75t_L)                                     242.0
   _088170_/Y (OA331x2_ASAP7_75t_L)                                           310.6
   rebuffer17568/Y (BUFx12f_ASAP7_75t_L)                                      502.0
   remap57708/Y (XOR2x2_ASAP7_75t_L)                                          765.2
   _104097_/Y (AO332x1_ASAP7_75t_L)                                           919.3
   u_buffer.u_read_pipe.g_consumer[1].out_flit[219]$_DFF_P_/D                 956.8   slack -131.7

Next come a selector register into the host's room register (-125.9 ps) and the 888.9 ps limit on the ``rx_up`` of
the far partitions into the register block's synchronizer (-101.6 ps from ``u_port_yneg``). On the earlier
synthesis the worst core_clk path of the new floorplan is the host ejection ready into its queue (-29.7 ps), through
seven buffers of the ready's fanout after its decode::

   host_out_rsp_ready (in)                                                    412.5
   _090464_/Y (INVx3_ASAP7_75t_L)                                             548.5
   rebuffer29591/Y (BUFx12f_ASAP7_75t_L)                                      804.6
   u_host.g_class[1].g_eject[2].entry_q[152]$_DFF_P_/D                        859.6   slack -29.7

Still open
----------

The remaining overflow lies beside the inner banks where the upper middle meets them, and in the run of the flow's
seed also beside the lower middle banks. Whether the decoders end in the middle or near their injection queues depends
on the seed, and a decoder far from two of the four VN registers misses by up to 130 ps. The decode path of the
consumers has the least slack at the top, while the SRAM to VN register path before it had 322.6 ps in the previous
run. The outline is 6.05:1 on the current synthesis, wider than the planned 5:1, because the halos take rows that the
utilization rule gives back.

Not checked: detailed routing, the clock tree and hold after it, the early sign-off of this placement and equivalence
of the netlist with the RTL.
