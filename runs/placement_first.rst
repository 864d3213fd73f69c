=====================
2. First placement
=====================

2.1 Runs
========

Both levels were placed from the RTL at commit 1350dc5: the slot first, then
the cluster with the slot's LEF and Liberty views written from the repaired
slot placement (one corner a session). The layout ran with both corners
(slow and fast) and the constraints in mode ``merged``; the figures were then
read in mode ``func`` at each corner with placement parasitics and ideal
clocks (``make report-LEVEL``).

Scan was inserted as planned: every flop became ``sg13g2_sdfrbpq_1`` after the
floorplan, and the chains were stitched by location after a first global
placement. The slot has four chains of 754 to 755 flops, the cluster four
core chains of 1,206 to 1,207 flops and one ring chain of 371 flops, with
five synchronizers kept in stage order.

2.2 Results
===========

The stock placement steps end with ``repair_design`` only. At that point the
cluster missed the clock by 1.94 ns on long wires across the band, so the
flow's timing repair after placement (stage ``3_6_place_repair_timing``) was
added to ``make place-LEVEL``. The table gives both.

=======  ==================  ===============  ===========  ==========  ==========  ==========  ======
Level    Stage               Slow worst (ns)  Slow TNS     Slow hold   Fast worst  Fast hold   Util %
=======  ==================  ===============  ===========  ==========  ==========  ==========  ======
slot     3_place             +0.598           0.000        +0.159      n/a         n/a         47.7
slot     3_6 repaired        +1.128           0.000        +0.154      +3.815      +0.031      47.6
cluster  3_place             -1.943           -63.176      -0.372      n/a         n/a         59.1
cluster  3_6 repaired        +0.272           0.000        +0.117      +2.297      +0.078      59.0
=======  ==================  ===============  ===========  ==========  ==========  ==========  ======

Before repair the cluster's worst paths were the read crossbar outputs to the
slot transport registers and the cascade write data into bank 3::

    -1.943  13 stages  u_load_path.cascade_hit_output[3] -> g_port[3].u_port.slot_ld_data[42]
    -1.749  18 stages  u_cascade.write_bank[0]            -> u_bank3.u_sram_hi.u_macro/B_DIN[31]
    -1.675  11 stages  u_load_path.cascade_hit_output[2] -> g_port[3].u_port.slot_ld_data[13]

After repair the worst paths are reset releases and SRAM reads::

    +0.272  15 stages  g_port[0].u_port.u_reset.released -> u_slot0/rst_n
    +0.299  26 stages  u_reset_bank.released             -> u_bank0.a_data[63]/RESET_B
    +0.353   2 stages  u_bank1.u_sram_lo.u_macro/B_DOUT[3] -> u_bank1.b_data[3]

The slot's worst path is the accumulate loop, as planned::

    +0.598  27 stages  u_mac.g_accumulator[2].u_accumulator.value[1] -> value[38]

2.3 Open
========

Utilization is 47.6% in the slot and 59.0% in the top, against 68% and 62%
planned; the outlines are as in the plan. Slack rests on ideal clocks: the
SRAM read paths will lose their margin until the SRAM clock pins are joined
early after the clock tree. Mode ``shift`` was not reported, and no level was
routed.
