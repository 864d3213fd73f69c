..
   ===========================================================================
   routing_first_pass.rst : first clock trees, routing and sign-off
   ===========================================================================

===================================================
Run record: first clock trees, routing and sign-off
===================================================

1. Slot
=======

The slot went from the placed trial netlist through its clock tree, timing
and hold repair at both corners, global and detailed routing, antenna repair,
fill and GDS in about two and a half minutes on eight threads. Its LEF
abstract and its Liberty views at the slow, typical and fast corners were
then written from the routed layout, each corner in a session of its own and
from an SDC without the driving-cell lines (``make views-slot``).

The whole sign-off run of the slot (``signoff run signoff/aplite_slot.toml
--record``) passed on the first routed layout. It was repeated on a rebuilt
machine from the same commits and gave the same figures to the last digit,
so the flow repeats exactly with pinned thread counts.

The table gives the slot's routed figures from that run.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Setup slack, worst mode and corner     +0.569 ns
Hold slack, worst mode and corner      +0.070 ns
Timed endpoints                        18,305
Power, workload activity               20.0 mW
Cells at synthesis                     22,528
Standard-cell area                     407,393 um2
Utilization, routed                    49.9 %
Clock insertion, slow corner           1.47 to 1.54 ns
Clock skew, slow corner                77 ps
=====================================  ==============

The short report is ``signoff/aplite_slot.txt`` in this folder.

2. Cluster routing
==================

2.1 Congestion
--------------

The first global route of the cluster overflowed 44,607 tracks. Each fix
below was found from the router's congestion report (gcells binned by
100 um), the layout picture and the nets listed in the crowded gcells, and
the next run took every fix that could be justified at that point.

The table lists the runs in order.

====  ==================================================================  =========
Run   Change                                                              Overflow
====  ==================================================================  =========
1     first route, stock layer adjustments                                44,607
2     adjustments of 0.2, 0.1, 0.05 and 0.05 on Metal2 to Metal5          7,499
3     SRAM tie cells shared, eight inputs a cell, beside the pins         7,044
4     tie cells kept from resizing and moving                             6,735
5     pin channels between the two macros of a bank 60 to 86 um           3,005
6     density in the SRAM column capped at 40 %                           2,511
7     transport registers fixed at the slot pins                          1,573
8     no cells in the centre channels between the slot columns            83
====  ==================================================================  =========

In run 1 each SRAM input that the RTL ties had a tie cell of its own (2,125
in all). Legalization pushed them out of the full pin channels, and their
wires then crossed the channels. They now come in groups of eight, kept
beside the pins. In runs 4 and 5 the read crossbar, which serves every bank,
settled in the middle channels, and its wires crossed the macros on Metal4
alone (the macros' supply straps take Metal5). Wider channels and a density
cap over the whole column keep only the banks' own logic there. In run 6 the
picture showed many transport registers (``g_port[k]``) on the wrong side of
the band, with their wires crossing into the slot columns. They are now
placed in rows at the slot pins, in pin order, and fixed before the scan
chains are stitched. In run 7 the cascade and ring wires to the north and
south pins met buffers and repair cells in the centre channels, which now
hold no cells.

Run 8 routed with no violation after detailed routing, at 60.1 %
utilization.

2.2 Sign-off of run 8
---------------------

``signoff run signoff/aplite_cluster.toml --only
slack,electrical,clocks,routing,antenna`` passed routing, antennas and
clocks, and failed slack and electrical::

    FAIL  slack       setup -0.749 ns func slow, u_config.access_state[2] -> u_config.read_data[43], 16 endpoints
    FAIL  electrical  capacitance: 27 SRAM outputs over 64 fF, worst u_bank3.u_sram_hi A_DOUT[13] at 99 fF

The failing setup paths run from the configuration registers over long
wires driven by the smallest inverters and buffers, with about 200 fF each.
The flow's own report met timing on them, with the nominal extraction rules,
whereas sign-off reads the maximum RC corner (12 % more capacitance) and its
own extraction. The SRAM outputs drove long wires to their output registers,
which global placement had left up to 300 um away, so the read path and the
pin's capacitance limit both depended on placement.

Three fixes followed:

* the SRAM output registers are fixed in rows at the macro's output pins,
  like the transport registers at the slot pins (``pin_registers.tcl``);
* placement repair keeps 0.3 ns of setup margin for the larger sign-off
  capacitance;
* after detailed routing, timing and limits are repaired on extracted
  parasitics with 0.25 ns of setup and 0.05 ns of hold margin, and the
  changed nets are routed again.

2.3 Density cap and fixed rows
------------------------------

The detailed placer refuses fixed cells under any blockage, a density cap
included (DPL-0033, 512 output registers under the column's cap). The cap is
therefore cut into pieces that leave out the rows of fixed registers. The
first version cut the cap over the full row height of every group of fixed
rows, and so also lifted it from the strips between the slots and the end
macros of the column, where the slot transport registers stand only beside
the column. Global route then overflowed by 2,469 tracks, nearly all in those
two strips (631 nets across a 43 um strip under ``u_bank3.u_sram_lo``, with
466 tracks). The cap is now cut only where a fixed register lies inside it.

The table gives global route of the variants that decided this, from the
same netlist.

===============================================  ========  =========
Variant                                          Margin    Overflow
===============================================  ========  =========
cap cut over every band, output registers fixed  0.3 ns    2,469
the same                                         0 ns      3,194
cap cut over every band, no output registers     0.3 ns    2,042
cap cut only under fixed registers               0.3 ns    441
the same                                         0 ns      468
===============================================  ========  =========

The setup margin changes little, and the remaining overflow lies at the
channel mouths on both sides of the column, where the output registers'
wires leave the channels.

2.4 Timing on the routed cluster
--------------------------------

With the output registers fixed at the SRAM pins (global route 441), sign-off
of the routed cluster missed setup by 4.28 ns and recovery by 3.25 ns::

    FAIL  slack  setup    -4.280 ns  g_generator[1].u_generator.bank_address[1] -> u_config.conflict
    FAIL  slack  recovery -3.252 ns  u_reset_bank.released -> u_bank0.a_data[53]/RESET_B, 449 endpoints

The first path is the address crossbar's row compare, 25 logic levels that
end across the band in the configuration unit. The flag is now registered in
the load path (RTL commit ``bbf3fbc``). The second is a chain of 62 buffers
that repair built on the bank reset after the clock tree, to reach the output
registers spread along the channels. The flow's own routed report had shown
-0.751 ns on these layouts, because the routed extraction never reached the
timer: nets of 1.2 mm showed no wire capacitance. The reports and the slot's
views now take the extraction through a SPEF, which gave 0.224 pF on the net
where sign-off reads 0.225 pF.

The table gives sign-off of the routed variants that followed (``signoff run
--only slack,electrical``).

=======================================================  ==========  ======  ===============
Variant                                                  Setup (ns)  Hold    Loads over
=======================================================  ==========  ======  ===============
output registers at the pins, RTL before ``bbf3fbc``     -4.280      +0.069  1 (a register)
free registers, 40% load margin, RTL ``bbf3fbc``         -0.121      +0.073  11 SRAM outputs
ring word piped (RTL ``33e7f42``), buffers at the pins   -0.082      +0.070  7 SRAM outputs
buffers kept from repair, routed repair for any gain     -0.416      +0.066  10 SRAM outputs
no buffers at the pins, routed repair for any gain       -0.245      +0.083  20 SRAM outputs
buffers at the pins, 15% routed limit margin             -0.124      +0.071  6 SRAM outputs
the same, routed repair counting 12% more wire load      -0.108      +0.071  12 SRAM outputs, 2 slews
=======================================================  ==========  ======  ===============

The variant with output registers at the pins and the new RTL reached -0.5 ns
in the flow's own routed repair and was not taken further. The row before
the last is the committed flow (commit ``900ae88``), on which the whole
sign-off run was made. The last row asked the routed repair to count 12%
more wire load, as sign-off's maximum RC does; it gained 16 ps of setup and
broke more load and slew limits, and was not kept.

3. Cluster whole sign-off
=========================

The whole run (``signoff run signoff/aplite_cluster.toml --record``) on the
layout of commit ``900ae88`` passed every check but five. The short report of
the second run is ``signoff/aplite_cluster.txt`` in this folder.

* ``structure``: the 13 bits 27 to 15 of the cluster operation are unread.
  They are reserved, and are now listed under ``[[allow]]`` with that reason.
* ``slack``: setup -0.124 ns at 8 endpoints, from ``u_config.access_address``
  through the configuration read mux into ``u_config.read_data``, on cells of
  drive 1 with 50 to 60 fF of wire.
* ``electrical``: six SRAM outputs over 64 fF, worst 73.8 fF.
* ``antenna``: one net into an SRAM address input at a ratio of 210.8
  against 200.

The last three stand in ``signoff/pending``. The first run also failed
``levels``, because the slot is tested through the cluster's bench and its
whole run predated the load path changes. The slot's whole run was made
again (SIGNOFF PASS, the same figures), and a second whole run of the cluster
on the same layout ended SIGNOFF OPEN: 27 checks pass, and antenna, slack and
electrical fail only on their pending rows.

4. Open
=======

Both levels are still on the trial outline. The SRAM clock lead measures
0.64 to 0.75 ns at the slow corner in flat timing, short of the 0.8 ns of
the plan. The flow's routed repair ends short of its 0.25 ns setup target,
and the flow and sign-off extractions still differ by up to 0.4 ns on the
long configuration wires.

A register read through a pipelined configuration read mux (generator words
registered in the configuration unit, the read waiting in ``ACCESS_READ``
like a bank read) passed the cluster bench, 13 of 13, but its routed layout
missed setup by 4.24 ns at sign-off on new paths from the address generators
into the SRAM enables, and 23 SRAM outputs were over their load limit. The
change was not kept, and the RTL stays as frozen; the cause of the new paths
was not looked into.
