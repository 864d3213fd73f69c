..
   ===========================================================================
   release_1_3.rst : the 166 MHz speed grade, released beside the 150 MHz one
   ===========================================================================

==========================================
Release 1.3: the 166 MHz speed grade
==========================================

1. Scope
========

Release 1.3 adds the 166 MHz speed grade as a drop-in part: the outline,
pins, abstract and cycle behaviour of release 1.2, and one layout that both
grades sign off. ``runs/grade_166.rst`` gives the work that led to the
layout: the listing of the release 1.2 layouts at 6.0 ns, the flow aimed at
the grade's constraints, and the antenna miss that a whole run found. This
record gives the release run and what else was run for the release.

2. Release run
==============

``make signoff`` on a clean clone of ``959e4fb`` (build folder empty),
with nothing else on the machine: 79 minutes on 15 cores, exit 0. The
layouts are bit-identical to those of the sign-off record (SHA-256 of
``6_final.odb``: slot ``c47e5943``, cluster ``4c57698e``, test top
``c42ed95d``).

.. table:: Table 1. Whole sign-off runs of the release run

   ======================  ==============  ============  ============  ==============
   Configuration           Verdict         Setup         Hold          Power, workload
   ======================  ==============  ============  ============  ==============
   ``aplite_slot``         PASS, 29        +1.100        +0.071        19.2 mW
   ``aplite_slot_166``     PASS, 29        +0.434        +0.071        21.3 mW
   ``aplite_cluster``      PASS, 31        +0.827        +0.092        129.6 mW
   ``aplite_cluster_166``  PASS, 31        +0.161        +0.092        143.9 mW
   ======================  ==============  ============  ============  ==============

Slack is in nanoseconds, the worst over func, shift and capture at every
corner; each run's log is in ``runs/signoff/``. The record check compared
each run with ``runs/signoff.csv`` and passed. The mutant draws were the
same at both grades of a level: the slot caught 29 of 30 and 17 of 20, the
cluster 28 of 30 and 17 of 20 (README, Open items, names the survivors).

The project's own checks passed in the same run: the floorplan and scan
targets, scan shift through all 21 chains, the four-state reset, the
two-cluster reset bench, the flat clock (insertion 2.788 ns slow and
1.186 ns fast, skew 0.362 and 0.123 ns, SRAM clock lead 0.787 to 1.098 ns),
utilization (slot 67.65%, top 62.32%) and the outline, and each check's bad
inputs.

The test top passed its sign-off run and own checks at both grades
(``runs/pair_signoff.txt``, ``runs/pair_signoff_166.txt``): 17 checks of the
sign-off command pass in each grade, and parasitics, electrical and sdc stay
open on the rows of ``signoff/pending`` whose reasons start with ``tool:``.
Its worst func setup / hold is +1.091 / +0.115 ns at 150 MHz and
+0.412 / +0.115 ns at 166 MHz; the cascade across the shared edge has
+2.970 and +2.304 ns of setup at the slow corner and +0.523 ns of hold at
the fast corner. The model agrees with the flat netlists within 8.1 ps in
every group, with the same figures in both grades, and the clock reaches the
clusters' registers 35.9 to 42.2 ps later at the slow corner than the
constraints take from the views (limit 50 ps). The kit's deck finds no
marker in the shared-edge window. ``make handoff`` wrote 33 files: the
cluster's and slot's layout, abstract, Liberty views, netlist and
parasitics, and the constraints of each grade and mode, with
``MANIFEST.txt``.

``make pictures`` drew the routed levels from the release run's GDS
(``runs/pictures/``).

3. Runs beside the release
==========================

* A first release run of ``959e4fb`` was started beside a CI trial of the
  same commit. The machine ran out of memory, and the kernel stopped the
  166 MHz cluster's whole run during its checks (``Killed``, exit 137); the
  run was stopped and started again from a clean clone with nothing beside
  it. It is not counted.
* CI trial (``.ci/run`` on a clean clone of ``959e4fb``, empty home): passed
  in 43 minutes on 15 cores, beside that first release run; an earlier
  trial of ``b7f88bb`` passed in 36 minutes beside two whole sign-off runs.
  The bench, early and routed checks of the four configurations run four at
  a time (``CHECK_JOBS``).
* Whole sign-off runs with ``--record`` on the layout of ``79beb1e``
  (``runs/grade_166.rst``, Table 3) renewed ``runs/signoff.csv`` for the four
  configurations, and the test top's sign-off run and own checks passed at
  both grades on that layout before the release run.

4. The sign-off command's 'tool:' rows, tried again
===================================================

The test top's four rows of ``signoff/pending`` (parasitics of the nets
joined by abutment, a port buffer at the ports on cluster pins, and the
input and output delays of ``sdc``) were tried again on this layout, in both
grades: each item still fails for the cause its row gives, and the 166 MHz
configuration has rows of its own for the same items. The cluster's timing
views are written one corner a session (``make views-cluster``), as before.
