Read selection per VN
=====================

Each turn buffer now picks the bank of its read and registers the word in its own macro output register, beside its
SRAMs. The consumers then pick one of the four VN registers, decode and register. A read still takes four cycles from
selection, and every output of ``rtr_buffer`` keeps its cycle.

Cause
-----

The global route of the placed top overflowed in the two columns over the inner data banks (x 280 to 320 um and 380
to 420 um). Each bank's read bits fed a multiplexer of each of the three consumers, whose registers and decoders lie in
the middle of the centre, so about 2,300 read nets with three loads each crossed those banks.

Fix
---

The capture and check cycles of the read are split differently between the turn buffer and the read pipeline.

=======  ==========================================  ===================================================
Cycle    before                                      now
=======  ==========================================  ===================================================
access   SRAM read                                   SRAM read
capture  each consumer picks one of 8 banks into     each VN picks its bank into its own register
         its own register (3 x 282 bits)             (4 x 282 bits)
check    syndrome, correction, output register       each consumer picks one of 4 VN registers, then
                                                     syndrome, correction, output register
=======  ==========================================  ===================================================

A VN is read at most once a cycle, which the read pipeline asserts, so one register per VN serves all three
consumers. The VN register has a clock gate of its own, enabled by the read in its capture cycle. The consumer's VN
select is a one-hot register loaded in the capture cycle, as the bank select was loaded in the access cycle before.
The word is 282 bits (256 data, 16 sideband and 10 check bits). The two top bits of the side word are always zero and
were never read, so they are not registered. Each VN now sends one 282-bit bus out of its strip. In the placed top
every used read pin of a macro drives exactly one cell, a bank multiplexer in the VN's strip.

The 11 bench runs pass with the same figures as before (817.3 flits per 1,000 cycles), and so do the partition's bench
and the four-state runs of ecc, workload, gates and reset_core. The outputs of ``rtr_buffer`` were also traced every
cycle in all 11 runs, with the old and the new RTL, and the traces are identical. A version whose VN register loads one
cycle early gives a different trace and fails the ecc run.

Result
------

=========================================  =========================  =========================
Figure                                     before                     now
=========================================  =========================  =========================
cells after synthesis                      59,138                     59,867
registers                                  20,259                     20,537
WNS at placement (SS, ideal clocks)        +1.6 ps                    +12.2 ps
TNS                                        0                          0
hold (ideal clocks)                        -6.2 ps                    -6.4 ps
cell area at placement                     15,190 um2                 15,292 um2
utilization at placement                   56.6%                      56.7%
gcell edges short of tracks                56,445                     19,077
share of the die over capacity             17%                        15%
worst gcell                                386%                       268%
overflow on M2, M4, M6                     21,942 / 24,400 / 21,093   7,171 / 7,640 / 4,775
=========================================  =========================  =========================

The synthesis estimate now misses the clock by 3 ps, on the partitions' ``rx_up`` outputs, where synthesis has no
timing for the partition and guesses its output at 0.4 of the period. At placement, with the partition's views, those
paths have +124.8 ps. The decoder path is the worst of the read at placement (+23.6 ps)::

   u_buffer.u_vn3.read_word[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)            72.3
   rebuffer5463/Y (BUFx6f_ASAP7_75t_L)                                      212.0
   _086260_/Y (OA331x2_ASAP7_75t_L)                                         285.5
   _100020_/Y (INVx2_ASAP7_75t_L)                                           611.8
   _102714_/Y (AO332x1_ASAP7_75t_R)                                         804.3
   u_buffer.u_read_pipe.g_consumer[0].out_flit[204]$_DFF_P_/D              804.4   slack 23.6

The select of the VN registers (+23.6 ps) takes the same time, through four buffers. The SRAM to the VN register has
+322.6 ps. The worst path of the top is a queue head of VN 0 into its ``cand_valid`` (+12.2 ps).

Still open
----------

The top still does not route. The overflow stands in the same two columns, and it comes now mostly from where the
placement puts the logic of the middle. The output registers of consumers 1 and 2 stand at x 265 and 281 um (median),
in the west strip, so the read words of VN 1 and 3 cross the west column as well. The write
registers of VN 1 and 3 stand in the west strip (median x 258 um), beside their sources in the ring and host logic, so
their write data crosses both columns. Placement guides for the consumers and for the write registers, and a smaller
top, are the next steps.

Not checked: the clock tree, hold after it, detailed routing, equivalence of the netlist with the RTL, and the early
sign-off of this placement.
