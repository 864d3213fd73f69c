=========================
Metal-only change lists
=========================

A metal-only change alters the wiring of a level's released layout and keeps
every cell, with its master, place and orientation. This folder holds the
change lists that the change stage applies.

1. Files
========

The folder contains the files below.

==========================  ===================================================
File                        Content
==========================  ===================================================
``trial_slot.changes``      Trial change of the slot that keeps the function
``trial_cluster.changes``   Trial change of the cluster that keeps the function
``refused_resize.changes``  A list with a resize, which the stage must refuse
==========================  ===================================================

Each trial clones one register onto a spare flip-flop, which takes a share of
the register's loads, and puts a spare inverter pair ahead of one load of a
net. A list names the cells of the released layout that it was written for,
so a new release needs its lists checked again. The slot's list fits the
current slot layout and runs in ``make signoff``. The cluster's list names
cells of the release 1.5 layout and runs at commit ``a98c341`` only; it is
kept here but not run, since the current cluster netlist names its cells
otherwise.

2. List format
==============

A list holds one change a line, and ``#`` starts a comment. Pins are named as
``INSTANCE/PIN`` with the layout's instance names.

=================================  ============================================
Line                               Meaning
=================================  ============================================
``net NAME``                       A new net
``connect INSTANCE/PIN NET``       The pin leaves its net and joins ``NET``,
                                   a new net or ``INSTANCE/PIN`` for the net
                                   that pin has in the released layout
``disconnect INSTANCE/PIN``        The pin is left open
=================================  ============================================

A list that adds, removes, moves or resizes a cell, names an unknown pin or
gives a net two drivers is refused before anything is written. A spare
flip-flop whose data, output or reset the list connects is joined to the
nearest scan enable net and stitched into the nearest chain of its clock by
the stage itself.

3. Running a change
===================

``make change-LEVEL CHANGE=eco/NAME.changes CHANGE_VARIANT=NAME`` applies the
list to the released layout in ``build/LEVEL/results/ihp-sg13g2/LEVEL/base``
and writes the variant ``NAME`` beside it, with its database, DEF, GDS,
netlist and report (``metal_change.txt``). Without ``CHANGE`` the level's
trial list is run as the variant ``trial_change``. Only the touched nets are
routed again, and every other net's wiring must come out identical. The
report gives the touched nets, the router's and the antenna check's
violations, and the slack of both grades before and after the change.

Note that the router may not find a way into a spare pin that the held wiring
covers (``spare_g03_inv_0/Y`` of the cluster, for example). The stage then
stops before the variant's layout is written, and the list must take the cells
of another group.

The table lists the other targets of a change.

=================================  ============================================
Target                             Check
=================================  ============================================
``change-refused-LEVEL``           ``refused_resize.changes`` is refused
``check-scan-change-LEVEL``        Scan shift through every chain of the
                                   variant's netlist
``check-negative-change-LEVEL``    The report fails on a moved untouched net
=================================  ============================================
