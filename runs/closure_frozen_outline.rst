..
   ===========================================================================
   closure_frozen_outline.rst : both levels laid out on the frozen outline
   ===========================================================================

=======================================================
Run record: closure on the outline fixed at RTL freeze
=======================================================

1. Outline
==========

Both levels were moved from the trial outline to the outline of the plan
(Section 7.2.1): the slot to 1,234 sites by 268 rows (592.32 x 1013.04 um)
and the cluster to 2,552 sites by 972 rows (1224.96 x 3674.16 um), with the
north slots on row 704. The slot's ports moved to the first 252 um of its
south edge, which face the narrower logic column. The slot routed with no
violation at the first try, at 68.4% utilization (``make report-slot``, flow
setup +0.649 ns slow, hold +0.076 ns fast).

The cluster needed the runs below. Each was judged on the flow's report,
then on ``signoff run --only slack,electrical,antenna``. Slack is at the
slow corner in nanoseconds, and global route overflow is counted against
the adjusted capacity (each run reported that every overfull edge still had
free tracks, and every run routed with no violation).

=====  ============================================================  ========  =========  ===============  ========
Run    Change                                                        Overflow  Flow WNS   Sign-off setup   Over
                                                                                          (endpoints)      limits
=====  ============================================================  ========  =========  ===============  ========
c1     frozen outline, trial settings                                654       -3.747     not run
c2     SRAM clocks fed from the free core clock tree only            352       +0.073     -0.164 (14)      1 cap
c3     technology LEF via resistance in the flow's extraction        843       +0.108     -0.147 (10)      8 caps
c4     diodes at the SRAM address pins, port buffers kept            271       -1.453     not run
c5     register reads through ``ACCESS_READ`` (RTL)                  52        +0.169     -0.087 (3)       6 caps
c6     port cells fixed in ten-row strips at the pins                508       +0.266     -0.212 (9)       9 caps
c8     SRAM column density cap removed before legalization,          138       +0.454     +0.027           none
       routed setup margin 0.45 ns
c8     routed ECO on the sign-off parasitics (``make eco-cluster``)  138       +0.454     +0.085           none
=====  ============================================================  ========  =========  ===============  ========

Hold was met in every sign-off run (+0.094 to +0.103 ns). The antenna check
failed once in c3 (one net at a ratio of 208.6 against 200) and passed from
c5 on.

2. Setup
========

2.1 SRAM clock feed
-------------------

Run c1 missed by 3.75 ns on paths from the address generators and the
cascade into the SRAM inputs of bank 3. The log of the clock tree step gave
the cause::

    [INFO FLW-0945] u_bank3: registers at 3.580 ns, SRAM feed clknet_18_0_0_ring_clk at 2.640 ns
    [INFO FLW-0945] u_bank1: registers at 3.595 ns, SRAM feed clknet_0__00802_ at 2.687 ns

The script that joins the SRAM clock pins to the tree took any clock net
with an arrival near its target. It chose a net of the ring clock's tree for
bank 3, so that core paths into that bank were timed as crossings to the
25 MHz clock, and for bank 1 the output of a clock gate in the result
collector, which would have stopped the bank whenever that gate was off.
The feed is now chosen among the nets of the core clock tree that the clock
port reaches through buffers and inverters alone. This is also the cause of
the 4.24 ns miss of the pipelined register read tried at the end of the
previous routing pass (``routing_first_pass.rst``), whose failing paths ran
from the address generators into the SRAM enables. With the buffer's stage
set to the 0.5 ns measured, the SRAM clocks lead the bank registers by 0.82
to 0.85 ns at the clock tree step (plan: 0.8 ns).

2.2 Via resistance
------------------

In c2 sign-off missed by 0.164 ns on the configuration read mux, which the
flow's report gave +0.33 ns. The same timer on the two SPEF files showed
the difference to lie in the parasitics (net ``_03400_``: 102 fF and 247 ohm
in the flow, 114 fF and 793 ohm in sign-off). The platform's RC settings
give every via a tenth of the resistance that the technology LEF gives for
one cut, and the flow's extraction reads the via resistance from there.
The flow now sources ``flow/scripts/layer_rc.tcl``, which keeps the
platform's wire values and gives each cut layer its LEF value (the same net
then read 787 ohm). The remaining difference is the 12% more wire
capacitance that sign-off reads at the slow corner, which the routed repair
now covers with 0.45 ns of setup margin.

2.3 Configuration register read
-------------------------------

The register read decoded the held address and selected one of nine 64-bit
words across the band in one cycle (``u_config.access_address`` and
``access_state`` to ``u_config.read_data``, 17 to 25 stages, up to -1.45 ns
in the flow's report of c4). A register read now waits in ``ACCESS_READ``
like a bank read, and the word select is registered from the held address.
The specification leaves the response time of a ring read free within 64
ring clock cycles, so the two added core cycles are not seen at the ports.
The cluster bench passed 13 of 13 on the change. The select registers alone
were added, not the 512 generator-word registers of the earlier attempt.

2.4 Routed ECO
--------------

``make eco-cluster`` runs the sign-off command's slack and electrical checks
on the final layout, reads its parasitics for each corner into the routed
database, repairs limits, setup and hold, routes the touched nets again and
rewrites the final stage. In c5 it made setup worse (-0.087 to -0.371 ns,
and recovery -0.243 ns), because the buffers that it added for the SRAM
output loads were legalized far from their pins (Section 3). On c8 it
resized two cells, added two hold buffers and routed nine nets again, and
sign-off slack rose from +0.027 to +0.085 ns.

3. Load limits
==============

3.1 SRAM outputs
----------------

Runs c2 to c6 left 1 to 9 SRAM outputs over their 64 fF limit (worst
``u_bank3.u_sram_hi`` ``A_DOUT[15]`` at 89.2 fF in c6). Each such net ran
from the pin to a cell at the edge of the SRAM column::

    u_bank2.u_sram_hi.u_macro/A_DOUT[8]  pin at x = 421.7 um  ->  sram_output16335 at x = 965.3 um
    u_bank1.u_sram_lo.u_macro/B_DOUT[15] pin at x = 528.6 um  ->  rebuffer18332   at x = 258.0 um

The pin channel of bank 3 held no cell at all, although it has 21 rows. The
density cap over the SRAM column, meant to steer global placement, is read
by the layout tool's legalization as a hard blockage, so every cell that
global placement, repair or the SRAM output buffering put into a channel was
thrown to the column's edges. The cap is now removed before legalization
(``flow/scripts/pre_dp_cluster.tcl``). The same channel then held 355 cells
(10% of its area), and no SRAM output was over its limit.

3.2 Cascade and ring outputs
----------------------------

In c5 the output cells of two south ring pins stood in the north strip and
drove 824 and 810 fF across the die. The row at the die edge is cut, and the
six-row strip was too small for 75 cells of up to 3.8 um, so legalization
moved the overflow to the nearest free rows, in the other strip. The port
cells now take one size (``sg13g2_buf_2``), are packed on legal sites in the
rows of a ten-row strip under their pins and fixed there.

3.3 Port buffers
----------------

In c3 sign-off's ``port_buffers`` item failed on ``casc_in_data[13]``, whose
port buffer a later repair had removed. The port cells are now kept from
repairs (``set_dont_touch``).

4. Antennas
===========

In c3 one net into ``u_bank1.u_sram_hi`` ``B_ADDR[3]`` reached a cumulative
ratio of 208.6 against 200 (Metal2 42.9 and Metal3 165.6), which the
router's own check, counting layer by layer, did not report. Each SRAM
address input now gets a diode beside its pin before global routing (128
diodes). No antenna violation was found from c5 on.

5. Final figures by mode and corner
===================================

The table gives the worst setup and hold slack of each level in nanoseconds,
from the whole sign-off runs of the release run (``make signoff``), where
both levels ended SIGNOFF PASS. Shift runs at 25 MHz, so its setup slack is
large; its hold paths are those of the scan chains.

=======  =====  =======  ===============  ===============
Level    Mode   Corner   Setup            Hold
=======  =====  =======  ===============  ===============
slot     func   slow     +0.490           +0.279
slot     func   fast     +3.898           +0.080
slot     shift  slow     +24.365          +0.279
slot     shift  fast     +26.401          +0.080
cluster  func   slow     +0.085           +0.304
cluster  func   fast     +2.545           +0.103
cluster  shift  slow     +4.565           +0.304
cluster  shift  fast     +5.466           +0.103
=======  =====  =======  ===============  ===============

The flat clock check (``make flat-clock``) gave 3.108 ns of insertion and
0.520 ns of skew at the slow corner, and 1.343 and 0.184 ns at the fast one,
against 4.6 and 0.7 ns. The SRAM clock pins lead their bank registers by
0.82 to 1.04 ns at the slow corner.

6. Not checked here
===================

The whole sign-off runs of both levels on c8 and the test top on its views
are recorded in ``runs/signoff/``, with their figures in
``runs/signoff.csv``. Global route overflow against the adjusted capacity
was not brought to zero in any run. The trial of a lower placement density
(0.58 against 0.65, from the same floorplan as c2) changed the overflow
little (822 against 823 tracks over capacity) and was not kept.
