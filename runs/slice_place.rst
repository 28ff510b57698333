Top placement and its congestion
================================

The first synthesis of ``rtr_slice`` has 58,782 cells (20,259 flops) and 9,780 um2 of standard cells besides the 16
SRAMs. That is about twice the plan's area and three times its cell count, and above the 40,000 cells of the limits. At
52% starting utilization the centre is 308 um wide and the outline 701.1 by 123.1 um, which is 5.7:1 against the target
of about 5:1. ``make check-floorplan-slice`` reports that, and nothing else.

Timing at placement is met at the slow corner with ideal clocks, but a global route of the placed top (``make
congestion-slice``) leaves 17% of the die above what detailed routing can fill, up to 424% near (299.8, 118.6) um,
with 54,369 gcell edges short of free tracks (the router's lines are in ``tools/router_excerpts.rst``).

Cause
-----

The overflow is horizontal, on M2, M4 and M6, and lies in two columns over the full height of the core: over the odd
data bank of the west VN pair (x 280 to 320 um) and over the even data bank of the east pair (x 380 to 420 um). These
are the inner banks of each pair, which stand between a VN's logic strip and the middle of the centre. Over a bank only
M6 runs horizontally, and the band between the SRAM rows is 16 um high.

What crosses them is the read data. Each bank's 284 read bits drive a multiplexer cell of each of the three consumers
(AO32 in the netlist), and the consumers' selection, decoders and output registers lie in the middle. Of the loads on the
read pins of the odd bank of VN 0, 253 stand east of the bank and 401 in the strip. About 2,300 read nets with three
loads each thus cross the centre, more than the M6 tracks over a bank and the band can carry.

Trials
------

The trials ran on a synthesis of the same RTL that was made before the top's constraints existed, with clock-only
constraints, so their slacks are not comparable with the last row. The overflow column counts gcell edges short of
tracks.

=======================================  =========  ==========  ==========================================
Floorplan                                WNS        overflow    note
=======================================  =========  ==========  ==========================================
VN strips 19.4 um wide                   +22.3 ps   46,768      VN logic spills into the middle
strips and middle a third each (57 um)   +7.7 ps    51,785      same columns, kept for the VN logic
outline 131 um high, band 25 um          -9.2 ps    25,221      15% of the die still over; height is fixed
VN logic fenced into its strip           -922.8 ps  142,330     the rest packed to 85%; rejected
=======================================  =========  ==========  ==========================================

None of the floorplans routes. Away from the two columns the centre, the channels and the north channel have no overflow,
and the partitions' ring lanes run straight between facing pins. The early sign-off run on
``build/rtr_slice/place.def`` passed lock, taps, constraints and exceptions.

Remedy
------

The crossing follows from the read architecture, not from the floorplan. Selecting the even or odd bank once per VN
inside its strip, before the consumers' VN selection, leaves 284 read nets per VN (1,136 in all) with one load each,
which the M6 tracks over a bank can carry. The top also has to shrink toward its cell limit, which brings the outline
back to about 5:1 at the fixed height. Until then the top does not route.

Worst path
----------

The worst setup path at placement is the host ejection ready into the ejection queue (+32.9 ps)::

   host_out_rsp_ready (in)                                       413.1
   _067945_/Y (INVx4_ASAP7_75t_L)                                576.1
   _091291_/Y (AO332x1_ASAP7_75t_L)                              786.8
   u_host.g_class[1].g_eject[1].entry_q[14]$_DFF_P_/D            786.9   slack 32.9

A later synthesis of the top (59,138 cells) placed at +1.6 ps on the same kind of path, from ``host_out_req_ready``
through 417 ps of logic and buffers to ``u_host.g_class[0].g_eject[1].entry_q[127]``, and left 56,445 gcell edges short
in the same two columns. The ready input reaches the ejection queue entries through a tree of six buffers.

In one of the trials the consumer 2 decoder missed by 69.9 ps, from ``u_buffer.u_read_pipe.g_consumer[2].stored[217]``
through 20 levels of syndrome and error logic to ``uncorrectable_seen``. That path is close to the period in every run.
