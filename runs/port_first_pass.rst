Partition from placement to GDS
===============================

The partition was taken from its placement through the clock trees, routing, a routed ECO stage, extraction, its
timing views and the GDS merge (``make views-port gds-port``), and the whole sign-off was run on the result. Figures
are at the slow corner unless a scene is named; the flow's stages from the clock tree on time both modes at the slow
and the fast corner.

First route
-----------

The first routed database was built with the slow corner and the functional mode alone. The sign-off of that layout
failed on hold in the other scenes::

    fail hold/func/FF: -0.008809 ns (at least 0), u_rx_fifo.g_entry[8].data[24]$_DFF_P_/QN to u_rx_fifo.g_entry[3].data[24]$_DFF_P_/SI; 126 of 22584 endpoints miss
    fail hold/shift/SS: -0.097436 ns (at least 0), port_enable to u_rx_link.u_status_sync.meta[1]$_DFF_P_/D; 3206 of 22667 endpoints miss
    fail removal/shift/SS: -0.032097 ns (at least 0), core_rst_n to u_core_reset.u_first/RESETN
    fail slew/shift/SS: 4 pins over; worst _21294_/A1 0.5133 ns (at most 0.32)

In shift the three domains run from ``scan_clk`` through their own muxes and trees, whose insertions differ, so the
functional crossings became synchronous paths with hold checks, and ``scan_clk`` reached the three muxes on one
unbuffered net. The stages after the clock tree now define four scenes (both modes at both corners), the shift SDC
holds the resets released and takes out the D pins of scan flops and the enables of clock gates (the argument is in
``doc/plan.rst``, Timing exceptions), and ``scan_clk`` gets a buffer beside each mux.

Link inputs
-----------

At the top no register sits on a link clock, so the top's link budgets count from the clock's edge at the die's pin
and the partition's clock insertion falls inside them. With budgets against the mean arrival the partition met its
own constraints while the top missed ``tx_flit`` by 120 to 170 ps at the clock tree stage. The link ports now count
from the edge at the partition's pin (``against = "pin"``), outputs at 450 ps and inputs at 420 ps, with a minimum
of -60 ps for the top's clock path to the pin.

The receive FIFO's registers then need about the tree's insertion as hold delay behind every ``rx_flit`` bit. Repair
padded each register and left hold at -350 ps. A chain in front of each port's input buffer serves all its loads:
with the kit's hold cells, which are about three times slower at the slow corner than at the fast one, seven of them
broke setup by 110 ps, and chains of plain buffers met both. ``rx_valid`` and ``tx_ready`` also set clock gate
enables and are left to repair.

Other findings
--------------

- Repair had resized regional gates to the ``DC`` variants, whose enable setup (96 ps) is three times the plain
  gate's; staging gate enables then missed by 200 ps. The ``DC`` gates are barred.
- ``port_id`` is tied at the top; it first had a false path, which sign-off's constrained check rejects for an input
  cut in every mode, and now keeps a bound of one period.
- ``scan_out`` is gated by ``scan_mode`` in the layout, so that the port is low outside test, as in the RTL. The
  four-state reset check on the layout netlists had found it unknown in functional mode.
- Repair had removed the port buffer of ``core_rst_n`` (sign-off's port_buffers item). The ECO stage puts a buffer back
  on every input that lost it.

Results
-------

===========================  ========  ========  =========  ==========  ===========
Stage                        WNS (ps)  TNS (ps)  hold (ps)  area (um2)  utilization
===========================  ========  ========  =========  ==========  ===========
placement (ideal clocks)     +43.4     0         -7.9       5,486.6     55.2%
clock tree (four scenes)     +1.6      0         +6.0       6,258.4     63.0%
global route                 +5.9      0         +4.0       6,362.8     64.0%
routed, extracted            -41.5     -4,198    -28.9      6,362.8     64.0%
after the routed ECO         +6.0      0         +3.9       6,329.8     63.7%
final, slow corner, func     -3.1      -3.1      +13.9      6,329.8     63.7%
===========================  ========  ========  =========  ==========  ===========

The routed and ECO rows are the worst over the four scenes, the last row is the slow functional scene alone, where the
final stage differs by one endpoint (``tx_sender_up``). Detailed routing and the ECO's reroute ended with no
violations. Mean register latencies are 360 ps for ``core_clk``, 316 ps for ``rx_clk`` and 278 ps for ``tx_clk``.

Sign-off
--------

The whole sign-off of the final layout (``signoff run signoff/rtr_port.toml --record``, 37 minutes at ``-j 6``)
passed 25 checks and failed one::

    PASS  crossings    8 of 8 items passed
    PASS  slack        33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  bench        17 of 18 items passed
            fail clock/scan_clk: period_ns is null; the runs applied 5.0 ns
    figures: ... setup_slack_ns=0.00618 hold_slack_ns=0.00259 power_mw=14.861 cell_area_um2=6329.8 ...

The bench had just gained a phase in which ``scan_clk`` clocks the design in place of the functional clocks, to
catch a mutant of the clock mux, while the design descriptions still named no period for ``scan_clk``. They now
name 5.0 ns. The mutant check caught 27 of 30 (90%) on that bench; the two runs before it, on the older bench, caught 24
and 25 of 30. Figures from this run are in ``runs/signoff.csv``.

A second whole run on the same layout, after the design descriptions gained the period of ``scan_clk``, passed every
check (``signoff run signoff/rtr_port.toml --record -j 4``, 54 minutes)::

    PASS  slack        33 of 33 items passed, 744 s
    PASS  bench        18 of 18 items passed, 2351 s
    PASS  drc          3 of 3 items passed, 2830 s
    PASS  mutants      2 of 2 items passed, 3028 s
    SIGNOFF PASS rtr_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of the first run in ``runs/signoff.csv``.
