Partition placement
===================

The first synthesis of ``rtr_port`` (20,239 cells, 4,195 um2) was floorplanned and placed with ``make place-port`` at
the slow corner against ``constraints/rtr_port.func.sdc``. The figures under "now" come from the current synthesis
(20,518 cells, 11,044 flops, 4,227 um2).

Supply pins left open
---------------------

The first placed database failed the layout check of ``make check-port``::

   FAULT: core_sending_late$_SDFF_PP1_/VSS has no supply
   FAULT: 22044 more supply pins have no supply

The scan swap creates every scan flop anew after the grid has joined the supply pins, and repair, the port buffers and the
lockup latches add cells later still. None of them was on VDD or VSS. The floorplan now runs ``global_connect`` after
the swap, and placement runs it again after the last legalization. The same check then reported 0 faults in both modes
and on the layout.

Result
------

The partition is 91.18 by 108.54 um. Its cells take 52.0% of the core after the scan swap and 55.0% after placement,
with port buffers and repair. Eight chains of 1,379 or 1,380 flops cross the three clock trees (core, receive and
transmit) with two lockup latches. A global route of the placed partition (``make congestion-port``) found no overflow,
with 26% of the tracks in use.

==================  ===========  ==========
Figure              first run    now
==================  ===========  ==========
WNS at SS           +30.5 ps     +34.3 ps
TNS                 0            0
hold (ideal clock)  +21.3 ps     +30.1 ps
cell area           5,290 um2    5,325 um2
supply pins open    22,064       0
==================  ===========  ==========

The worst path is a ring output, whose budget leaves 202 ps from the clock edge::

   u_ring.ring_center_out[282]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)   104.2
   _20044_/Y (INVx3_ASAP7_75t_L)                                     130.7
   output2854/Y (BUFx3_ASAP7_75t_L)                                  167.2
   ring_center_out[282] (out)                                        167.9   slack 34.3

Clocks are ideal here, so hold and the enable paths of the regional gates are not judged yet. The early sign-off run on
``build/rtr_port/place.def`` passed lock, taps, constraints and exceptions.
