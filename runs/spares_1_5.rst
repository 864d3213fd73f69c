..
   ===========================================================================
   spares_1_5.rst : trial layouts of the spare cell groups
   ===========================================================================

=========================================
Trial layouts of the spare cell groups
=========================================

1. Scope
========

Release 1.5 puts spare cell groups into the base layers of both levels
(plan, Section 12; review rows S1 to S7). The plan put every group in after
the clock tree and its repair, into free sites, with each flop on the
nearest leaf of its clock that had a free sink, and estimated 68.3% for the
slot and 61.9% for the top against the utilization checks' 68.5% and 62.5%.
This record gives the trial layouts that decided where and when the groups
go in. The trials ran the whole flow of the changed level at the 166 MHz
constraints, both ECO rounds included, from uncommitted working copies
between ``26a4ff0`` and ``0415723``; figures are from ``make
utilization-LEVEL``, ``make spares-LEVEL`` and ``signoff run --only
slack,electrical,clocks`` at 166 MHz. The release 1.4 layout routed at
67.65% (slot) and 61.36% (top).

2. Trials
=========

Table 1 lists the trials. Reach is the largest distance from a logic cell to
the nearest spare of each type, the worst type named.

.. list-table:: Table 1. Trial layouts
   :header-rows: 1

   * - Trial
     - Groups go in
     - Groups
     - Utilization
     - Reach, worst type
     - Other findings
   * - 1, slot
     - after the tree, flop on the leaf whose driver is nearest
     - 20
     - 68.61% (fail)
     - not listed
     - repairs grew 1,510 um2 besides the spares' 4,282; flops 98 to 172 um
       from their leaf's nearest pin
   * - 1, top
     - after the tree, at the end of the pre-routing stage
     - 48
     - 62.14%
     - 1,292 um (every type: port strips)
     - port strip groups legalized next to the band, 1 mm from their
       strips; clock slew 169.77 ps at ``spare_g44_flop/CLK`` against
       150 ps, 182 um from its leaf; port strip flops on 1 mm clock wires
   * - 2, top
     - port strip groups before the tree, flop on the clock port; others
       after it
     - 48
     - 62.43%
     - 317 um (every type: gaps between banks)
     - the same slew miss; skew 0.621 ns at slow (limit 0.7)
   * - B, slot
     - before the tree, flop on the clock port
     - 20
     - 68.43%
     - 197.0 um (``sg13g2_mux2_1``), flop 194.5 um
     - setup +0.217 ns, hold +0.082 ns at 6.0 ns, ``clocks`` and
       ``electrical`` pass; taken for the slot
   * - B, top
     - before the tree, all groups
     - 54
     - 63.04% (fail)
     - 219 um (``sg13g2_xor2_1``)
     - clock tree and repair cells took 23,800 um2 more
   * - C, top
     - after the tree, flop on the nearest pin of a leaf within 120 um
     - 54
     - 62.23%
     - 1,029 um (port strips), 214 to 227 um at the SRAM column's edges
     - 13 groups with no leaf within reach, so no flop
   * - E, top
     - as C, groups ahead of the pre-routing buffers and diodes, branch
       nets as second choice
     - 54
     - 62.83% (fail)
     - 1,046 um (port strips)
     - 6 groups without a flop; pushed off their pins, the buffers and
       diodes brought 12,000 um2 more repair
   * - F, top
     - as C with branch nets, port strip groups before the tree with flop,
       150 um grid reach
     - 62
     - 62.75% (fail)
     - 250 um (flop), 201 to 212 um at the pin channels' ends
     - 5 groups without a flop
   * - G, top
     - as F, port strip groups without a flop, three groups a pin channel
       and gap
     - 69
     - 62.95% (fail)
     - 1,248 um (flop, port strips); every other type within 167 um
     - 8 groups without a flop; slack and electrical pass at 6.0 ns;
       taken for the top
   * - H, top
     - as G, flops only on tree nets of the clock's own edge (the release
       layout, CI trial of ``9abaec5``)
     - 69
     - 62.59% (fail)
     - 1,248 um (flop, port strips); every other type within 167.2 um
     - 8 groups without a flop; flat clock skew 0.482 / 0.152 ns over the
       functional flops (2.206 ns with the unused spare flops on branches)
   * - D, top
     - as C, tree clusters of 7 sinks
     - 62
     - not measured
     - not measured
     - the routed ECO's extraction stopped on 8 shorts (RCX-0577); not
       pursued

3. Diagnosis
============

In the slot, joined to leaves after the tree, each spare flop hung on the
wire of a leaf that had been built for other registers, and the repairs
that followed grew. Placed before the tree with their flops on the clock
port, the groups cost the slot only their own area, and the tree gives each
flop a leaf of its neighbourhood. The slot keeps that.

In the top, the tree built round the spare flops took 23,800 um2 more, so
the groups go in after it. Most leaves there are full (eight sinks), and
near the east column and the edge strips no tree net with a free sink lies
within 120 um of some groups; the nearest was up to 212 um away, and a
182 um wire broke the clock slew limit. Those groups have no flop. The
die-edge port strips hold only port buffers, 900 um from any tree net; by
global routing they are full, so their groups are placed before the tree,
and their flops are left out, since a tree branch to them cost 0.3 to 0.4
points of utilization in repair (trials 2 and F against 1 and C).

A first CI trial of trial G's configuration found spare flops on the
falling edge of ``core_clk``: a branch net after an odd number of
inverters had been taken, and the flat clock check stopped on them. The
stage and the listing now take only tree nets of the clock's own edge
(trial H). The flat clock check leaves unused spare flops out of its
figures, since a flop on a branch net arrives up to 1.9 ns before the
leaves.

The top's utilization is the miss that remains. Its spares take 14,800 um2
(0.70 points), and in every trial the layout's repairs grew by another 0.3
to 0.9 points over release 1.4, with the cluster's setup at 6.0 ns close to
its goal: the same configuration with 54 groups gave 62.23% and with 69
groups 62.95% and 62.59%, and the 54 groups left cells of the SRAM column 214 to 310 um
from any group. Both the utilization of the top and the reach of its port
strips to a spare flop stand in the open items.

4. Not run
==========

The trials ran no whole sign-off run, no ``drc`` or ``lvs``, and no power
check of the top.
