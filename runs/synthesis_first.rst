=====================
1. First synthesis
=====================

1.1 Cell counts
===============

Each level was synthesized alone at the slow corner (1.08 V, 125 C) with
registers kept by name and polarity, flops restricted to the ones that have
a scan twin, and the cluster with ``aplite_slot`` as a black box. The first
synthesis of the RTL as it landed, and the synthesis of the RTL used for the
first placement, gave the counts below. Cell counts include registers, clock
gates, ties and, for the cluster, the eight SRAMs and four slot instances;
the cluster area includes the SRAMs (770,133 um2).

=======  ===========  ======  =========  ===========  =============================
Level    RTL commit   Cells   Registers  Area (um2)   Synthesis slack estimate
=======  ===========  ======  =========  ===========  =============================
slot     7710f57      22,719  3,017      335,414      met by 0.03 ns
cluster  502a123      24,219  5,178      1,195,600    met by 0.04 ns
slot     1350dc5      22,528  3,017      332,278      met by 0.03 ns
cluster  1350dc5      16,809  5,196      1,132,606    met by 0.08 ns
=======  ===========  ======  =========  ===========  =============================

The plan's estimates are 26,000 cells and 0.47 mm2 for the slot and 24,000
cells and 0.43 mm2 of the top's own cells. Both levels come out smaller: the
slot by 29% in area, the top's own cells (362,473 um2 at 1350dc5) by 16%.

1.2 What was not checked
========================

The netlists were not yet proved equal to the RTL, and no gate simulation
was run on them.
