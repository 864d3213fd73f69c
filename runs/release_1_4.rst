..
   ===========================================================================
   release_1_4.rst : power recovery at the workload, released at both grades
   ===========================================================================

==================================================
Release 1.4: power recovery at the FIR workload
==================================================

1. Scope
========

Release 1.4 brings the cluster's power at the FIR workload under its
budget at both grades on the outline, pins, abstract and testbench of
release 1.3. ``runs/power_1_4.rst`` gives the work that led to the
layout. This record gives the release run and what else was run for the
release.

2. Release run
==============

``make signoff`` on a clean clone of ``24f94eb`` (build folder empty), with
nothing else running: 58 minutes on 15 cores to the end of the cluster's
whole runs, and the test top's late steps after them. All four whole runs
passed, each in one pass on one layout.

.. table:: Table 1. Whole sign-off runs of the release

   ======================  ==============  ============  ============  ==============
   Configuration           Verdict         Setup         Hold          Power, workload
   ======================  ==============  ============  ============  ==============
   ``aplite_slot``         PASS, 28        +1.100        +0.071        19.1 mW
   ``aplite_slot_166``     PASS, 28        +0.434        +0.071        21.3 mW
   ``aplite_cluster``      PASS, 30        +0.800        +0.103        111.1 mW
   ``aplite_cluster_166``  PASS, 30        +0.134        +0.103        123.4 mW
   ======================  ==============  ============  ============  ==============

Slack is in nanoseconds, the worst over func, shift and capture at every
corner; each run's log is in ``runs/signoff/``. The goals passed: power
under 116.6 and 129.5 mW, setup at 6.0 ns at least +0.10 ns at both
levels. The ``lock`` check is not applicable in a clone outside the
project's folder. The slot caught 29 of 30 and 17 of 20 mutants, the
cluster 27 of 30 and 17 of 20 (README, Open items, names the survivors).

The ``record`` check passed in each whole run against ``runs/signoff.csv``
as it stood. After the run the record was renewed from the release run's
own layouts and build (``--only bench,size,placement,routing,power,
slack,constrained,exceptions --record`` for each configuration), so that
it holds this run's figures (cluster power 111.105 and 123.378 mW, setup
+0.799901 and +0.1339 ns).

The project's own checks passed in the release run: the floorplan and
scan targets, scan shift through all chains, the four-state reset, the
two-cluster reset bench, the flat clock (insertion 2.705 ns slow and
1.273 ns fast, skew 0.551 and 0.235 ns, SRAM lead 0.694 to 0.904 ns at
slow), utilization (slot 67.65%, top 61.36%) and the outline, and each
check's bad inputs, the power breakdown's among them.

The test top's own checks and sign-off runs passed at both grades, as in
release 1.3. ``make pair-layout-drc`` and the hand-off passed. ``make
pair-compare`` passed at both grades: the model's port paths agree with
the flat netlists within 5.1 ps, and the clock reaches the clusters'
registers within 13.5 ps (core_clk) and 16.6 ps (ring_clk) of the figure
that the constraints take from the cluster's views at the slow corner,
14.3 ps at the fast one (limit 50 ps). Each sign-off run of the test top
passes 17 checks, and parasitics, electrical and sdc stay open on the rows
of ``signoff/pending`` whose reasons start with ``tool:``, which were tried
again in this run; worst setup +0.817 ns at 150 MHz, hold +0.138 ns.
``make pair-abutment`` passed at both grades. The summaries are
``runs/pair_signoff.txt`` and ``runs/pair_signoff_166.txt``.

3. Clock arrival at the test top
================================

The first release run of release 1.4 (``cb4f38c``) failed one item of
``make pair-compare``: the clock reached the clusters' registers 56.4 ps
(north) and 55.2 ps (south) later at the slow corner than the constraints
took from the views (36 to 42 ps in release 1.3). A flat timing session of
that layout put the same +56.3 ps on each of the 5,009 registers, so the
cause lay ahead of the tree's first branch. The tree's root buffer
(``sg13g2_buf_16``) stood 861 um east of the ``core_clk`` pin, on 898 um
of wire. The views' figure was taken with an ideal edge at the pin, where
the wire alone gave the root 44 ps and a slew of 85 ps. Driven by the test
top's ``sg13g2_inv_16``, the wire gave 70 ps and 150 ps, and the root's
output came 59 ps later. The ring clock's root stands at its pin, and its
43 ps came from the pin's slew alone.

.. table:: Table 2. Root of the core clock tree, slow corner, release 1.4 before the fix

   ===========================  ===================  ====================
   Item                         Views (ideal edge)   Test top, flat
   ===========================  ===================  ====================
   Pin to root input            44 ps, slew 85 ps    70 ps, slew 150 ps
   Pin to root output           226 ps               285 ps
   Mean arrival at registers    2.165 ns             2.222 ns
   ===========================  ===================  ====================

Two changes fix it. The first round of the routed ECO places an
``sg13g2_buf_16`` beside the ``core_clk`` pin, which drives the wire to
the root, so the chip's driver meets one buffer input. The insertion
figures of the views are now measured with each clock pin driven by the
``sg13g2_buf_4`` that the cluster's constraints put on every input, which
is the drive under which the cluster's own port budgets are counted. The
cluster's timing moved by under 0.02 ns (setup +0.800 and +0.134 ns, hold
+0.103 ns), power by 0.05 mW, flat insertion from 2.738 to 2.705 ns at
slow, and the SRAM lead not at all. A sweep of the pins' input slew on the
release layout (slow corner, 0 to 150 ps) moves the mean arrival by 0.58
ps per ps on ``core_clk`` and 0.61 ps per ps on ``ring_clk``, so a chip
driver with a much slower edge than the test top's still moves the figure.

4. Runs beside the release
==========================

* A CI trial, ``.ci/run`` on a clean clone of ``e6e0959`` (the release
  commit with its records) with an empty home and nothing else running,
  passed in 26 minutes 13 seconds. An earlier trial started with a cleared
  environment stopped at its first flow step, since the flow's folder is
  named by the machine's environment; it is not counted.
* A run of ``cb4f38c`` (the record renewed in ``86ced5f``) gave SIGNOFF
  PASS at both levels and both grades (cluster setup +0.785 and +0.119 ns,
  power 111.06 and 123.33 mW) after the cluster's whole runs were run again
  on the same build for the record, and failed ``make pair-compare`` as
  described in Section 3.
* A first release run of ``95fd675`` was stopped after its slot runs
  failed ``gatesim`` (``runs/power_1_4.rst``, step 5), and one of
  ``d2e1864`` after its trial layout missed setup and recovery at 6.0 ns
  (step 6). Neither is counted.
* The fix of Section 3 was tried on a copy of the ``cb4f38c`` layout
  routed again from its routed stage (the two ECO rounds and the views and
  test top again): the same figures as the release run.
