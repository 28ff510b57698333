Flat timing with the references that sign-off uses
==================================================

``make check-flat-timing`` times the slice flat, both netlists with their parasitics, so that paths across the
partition boundary are seen with the real clocks on both sides. It had failed on every layout, and on D8 it read
functional setup -289.0 ps and hold -26.0 ps at the slow corner and shift hold -227.3 ps (slow) and -145.7 ps (fast).
Reading the worst paths showed that none of them is a boundary fault. Each comes from the flat run timing the ports
or the partitions differently from the way the top is signed off.

Causes
------

- **Port references.** The top's SDC counts each port budget from the clock's mean register arrival
  (``at_mean_arrival``). Sign-off times the top through the partition's Liberty views, which hide the partitions'
  registers, so the mean is the top's own registers' and a link clock, which clocks none of them, counts from its edge
  at the port (plain ``-clock`` in sign-off's ``effective.sdc``). In the flat netlist the helper took the mean over
  every register, inside the partitions too. A link input then counted from the receive registers, 314 ps behind the
  port on D10, and ran through the partition's hold padding, which is sized to let data change at the clock's edge
  on the partition's pin (23 buffers, 747 ps): setup -267.1 ps on D10's ``xneg_rx_flit[258]``. The shift budgets
  counted from a partition register, which the top's scan clock reaches through chains of repair buffers, 280 ps
  later than the top's register nearest the mean on D10 (hold -132.7 ps at ``host_out_rsp_valid``).
- **The partitions' shift exceptions.** The top's shift SDC cuts the D pins of scan flops and the enables of clock
  gates, which capture nothing while ``scan_en`` is high, but its ``get_cells`` reaches only the top's own cells. In
  the flat run the partitions' scan flops were timed at D in shift: hold -210.9 ps on D10 at ``ypos_tx_up`` into
  ``u_port_ypos/u_tx_up_sync.meta``.

Fixes
-----

- ``scripts/flat_timing.tcl`` replaces the helper's ``at_mean_arrival`` once the SDC has sourced it, with the mean
  over the top's own registers, and the clock alone where the top has none. It prints each reference pin, and the run
  stops if the SDC never sourced the helper.
- ``constraints/rtr_slice.flat_shift.sdc`` applies the two shift exceptions to the scan flops and clock gates of every
  level, with the proofs that stand beside them in ``constraints/rtr_slice.shift.sdc``.

Results
-------

Worst slack in picoseconds. D10 is the trial layout of ``runs/slice_clock_balance.rst``, whose functional run with
the old references read setup -267.1 and hold +19.7 at the slow corner.

=================  =========  ============  ===============  ==================
Scene              D8 before  D8 after      D10, exceptions  D10 after
                                            only
=================  =========  ============  ===============  ==================
func SS setup      -289.0     +23.1         --               +45.7
func SS hold       -26.0      +11.7         --               +19.7
func FF setup      +149.5     +230.9        --               +241.9
func FF hold       +2.8       +2.8          --               +4.1
shift SS setup     +1961.5    +2022.1       +1992.1          +1992.1
shift SS hold      -227.3     +26.4         -132.7           +25.4
shift FF setup     +2175.7    +2175.7       +2161.6          +2161.6
shift FF hold      -145.7     +9.0          -80.6            +7.6
=================  =========  ============  ===============  ==================

D8's runs were made on the build of ``runs/record_d8.rst``. The check is seen to fail on ``tests/cases/flat_late_link``,
a copy of the top's functional SDC that gives the link inputs 700 ps of their period in place of 380
(``make check-flat-timing CONSTRAINTS=tests/cases/flat_late_link``) on D8's build, with::

   FAULT: func   SS    setup WNS   -273.2 ps  TNS -3173332.1 ps

The link budgets are now counted from the clock's edge at the port in the top's sign-off and here, which is what the
integration notes give the PHY. A PHY that timed its data against the receive registers' clock instead would see these
inputs miss setup, by 267 ps on D10.
