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

``make signoff`` on a clean clone of ``cb4f38c`` (build folder empty),
with a trial layout of the same commit and its checks beside it for its
first 20 minutes: 67 minutes on 15 cores to the end of the
cluster's whole runs. The slot's whole runs passed at both grades. The
cluster's whole runs passed every check but ``record`` at both grades
(29 passed): the cell area (518,808 against the recorded 541,602 um2)
and the excepted endpoints (10,474 against 10,970) had moved with the
last two changes, whose trial had renewed the record only from an earlier
layout. The run was stopped before the test top. ``runs/signoff.csv`` was
renewed for those two figures from the release run's own layout
(``--only placement,exceptions --record``, commit ``86ced5f``), and on
the same build the cluster's whole runs at both grades and then the test
top's sign-off runs and own checks were run again (``make signoff-cluster
signoff-cluster_166`` and ``make pair-verdicts-late-grades``); both
cluster runs then passed.
The layouts are those of the release run; no flow step was run again.

.. table:: Table 1. Whole sign-off runs of the release

   ======================  ==============  ============  ============  ==============
   Configuration           Verdict         Setup         Hold          Power, workload
   ======================  ==============  ============  ============  ==============
   ``aplite_slot``         PASS, 28        +1.100        +0.071        19.1 mW
   ``aplite_slot_166``     PASS, 28        +0.434        +0.071        21.3 mW
   ``aplite_cluster``      PASS, 30        +0.785        +0.103        111.1 mW
   ``aplite_cluster_166``  PASS, 30        +0.119        +0.103        123.3 mW
   ======================  ==============  ============  ============  ==============

Slack is in nanoseconds, the worst over func, shift and capture at every
corner; each run's log is in ``runs/signoff/``. The goals passed: power
under 116.6 and 129.5 mW, setup at 6.0 ns at least +0.10 ns at both
levels. The slot's power moved from 19.21 to 19.13 mW on an unchanged
layout, since its inputs' activity comes from the top's workload. The
``lock`` check is not applicable in a clone outside the project's folder.
The slot caught 29 of 30 and 17 of 20 mutants, the cluster 27 of 30 and
17 of 20 (README, Open items, names the survivors).

The project's own checks passed in the release run: the floorplan and
scan targets, scan shift through all chains, the four-state reset, the
two-cluster reset bench, the flat clock (insertion 2.738 ns slow and
1.267 ns fast, skew 0.552 and 0.236 ns), utilization (slot 67.65%, top
61.36%) and the outline, and each check's bad inputs, the power
breakdown's among them. ``make equivalence`` proved both levels' final
netlists against their RTL on the release build.

The test top's own checks ran beside the slot's whole runs. ``make
pair-layout-drc`` and the hand-off passed. ``make pair-compare`` (150 MHz)
failed one item: the clock reaches the clusters' registers 56.4 ps (north)
and 55.2 ps (south) later at the slow corner than the constraints take
from the cluster's views, against the limit of 50 ps (35.9 to 42.2 ps in
release 1.3); at the fast corner 31.2 to 32.2 ps. The model's port paths
agree with the flat netlists within 8.0 ps at slow and 4.5 ps at fast. The
test top's sign-off run at 150 MHz then ended as in release 1.3: 17
checks pass, and parasitics, electrical and sdc stay open on the rows of
``signoff/pending`` whose reasons start with ``tool:``; its worst setup
is +0.742 ns and hold +0.087 ns. The 166 MHz run and its own checks had
not ended when this record was written.

3. Runs beside the release
==========================

* A first release run of ``95fd675`` was stopped after its slot runs
  failed ``gatesim`` (``runs/power_1_4.rst``, step 5), and one of
  ``d2e1864`` after its trial layout missed setup and recovery at 6.0 ns
  (step 6). Neither is counted.
* No CI trial was run on the release commit, for lack of time. Of
  ``make test``'s parts, the flow, the own checks and ``make equivalence``
  ran on that commit in the release run, and the bench, mutant and
  coverage checks inside its whole runs; the early checks of the placed
  DEFs were not run, and the routed checks ran only as part of the whole
  runs.
