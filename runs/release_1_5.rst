..
   ===========================================================================
   release_1_5.rst : spare cells and the metal-only change stage
   ===========================================================================

==========================================================
Release 1.5: spare cells and the metal-only change stage
==========================================================

1. Scope
========

Release 1.5 puts spare cell groups into the base layers of both levels and
adds the scripted metal-only change stage, proved on each level with a
trial change that keeps the function (plan, Section 12; review rows S1 to
S7). ``runs/spares_1_5.rst`` gives the trial layouts that decided where and
when the groups go in. This record gives the release run and what else was
run for the release.

2. Release run
==============

``make signoff`` on a clean clone of ``30834bf`` (build folder empty), with
nothing else running. The four whole runs of the levels passed, each in one
pass on one layout, 50 minutes after the start. The sign-off record had
been written beforehand from the same layouts (a CI trial of ``9abaec5``
built them, bit for bit the same flow), and each whole run's ``record``
check passed against it.

.. table:: Table 1. Whole sign-off runs of the levels

   ======================  ==============  ============  ============  ==============
   Configuration           Verdict         Setup         Hold          Power, workload
   ======================  ==============  ============  ============  ==============
   ``aplite_slot``         PASS, 28        +0.883        +0.082        19.6 mW
   ``aplite_slot_166``     PASS, 28        +0.217        +0.082        21.8 mW
   ``aplite_cluster``      PASS, 30        +0.813        +0.092        115.1 mW
   ``aplite_cluster_166``  PASS, 30        +0.147        +0.092        127.8 mW
   ======================  ==============  ============  ============  ==============

Slack is in nanoseconds, the worst over func, shift and capture at every
corner; each run's log is in ``runs/signoff/``. The goals passed: power
under 116.6 and 129.5 mW, setup at 6.0 ns at least +0.10 ns at both levels.
The ``lock`` check is not applicable in a clone outside the project's
folder. Mutants: slot 29 of 30 and 17 of 20, cluster 27 of 30 and 17 of 20,
the survivors of release 1.4 but one: the cluster's draw put a clock gate's
test enable stuck at 0 on generator 0's setting gate, where release 1.4's
put it on a bank's port-B gate.

The project's own checks passed in the same run, or ended OPEN on a row of
``signoff/pending``: floorplan and scan targets, scan shift through all
chains, the four-state reset, the two-cluster reset bench, the flat clock
(insertion 2.979 ns slow and 1.267 ns fast, skew 0.482 and 0.152 ns over
the functional flops, SRAM lead 0.890 to 1.080 ns at slow), the equivalence
proof's spare handling in CI, utilization (slot 68.43%, top 62.59%, OPEN),
the outline, the spare listing of each level (slot PASS, reach at most
197.0 um; top OPEN on the flop reach of the port strips, 1,248 um, every
other type within 167.2 um) and each check's bad inputs.

3. Trial change
===============

The trial change of each level (``eco/trial_slot.changes``,
``eco/trial_cluster.changes``) clones one register onto a spare flop, which
takes two of the register's four functional loads, and puts a spare
inverter pair ahead of one load of a net: in the slot ``s2_immediate[13]``
onto ``spare_g06_flop`` and the pair of group 16, in the top
``u_ring.dropped_count[10]`` (on ``ring_clk``) onto ``spare_g16_flop`` and
the pair of group 10. The lists were picked on the layout of the CI trial
of ``9abaec5``, which the release run rebuilt bit for bit.

In the release run the stage patched and routed both levels, but the
flow's report and GDS steps of a change ran side by side under the parallel
make, the GDS merge found no DEF, and no GDS was written; the slot change's
first whole run failed ``drc`` and ``lvs`` on the missing file. The change
runs were stopped, the stage was made to run those steps in turn
(``bc00e36``), and ``make signoff-changes`` was run again on the same build,
beside the test top's late steps. Each level's stage rerouted 12 nets and
left every other net's wiring as released (26,132 nets in the slot, 26,182
in the top), moved no cell, refused the resizing list
(``eco/refused_resize.changes``, slot), and its changed netlist passed scan
shift through every chain with every register on a chain (3,018 in the slot,
5,365 in the top). The report's bad copy with one moved net failed as it
must on both levels.

.. table:: Table 2. Whole sign-off runs of the trial change

   ==============================  ==============  ============  ============  ==========================
   Configuration                   Verdict         Setup         Hold          Frozen figures
   ==============================  ==============  ============  ============  ==========================
   ``aplite_slot_change``          PASS, 29        +0.897        +0.080        12 nets rerouted, 0 cells
   ``aplite_slot_change_166``      PASS, 29        +0.231        +0.080        12 nets rerouted, 0 cells
   ``aplite_cluster_change``       PASS, 31        +0.813        +0.092        12 nets rerouted, 0 cells
   ``aplite_cluster_change_166``   PASS, 31        +0.147        +0.092        12 nets rerouted, 0 cells
   ==============================  ==============  ============  ============  ==========================

"0 cells" is the frozen check's count of cells added, removed, resized and
moved. The ``record`` check of each run passed against the rows written
from the CI trial's layouts. The change takes 0.002 ns of the slot's hold
and leaves the top's figures as they were.

4. Test top
===========

The test top was laid out from the release 1.5 views. ``make
pair-layout-drc``, the hand-off (33 files) and ``make pair-abutment`` passed
at both grades. The 150 MHz sign-off run ended as in release 1.4: 17
checks pass and ``parasitics``, ``electrical`` and ``sdc`` stay open under
their ``tool:`` rows, setup +0.555 ns and hold +0.141 ns. The 166 MHz run
failed ``slack`` on one path, the reset ``core_rst_n`` into the south
cluster's pin under its 6.0 ns bound, -0.111 ns: the cluster's view now
asks 5.215 ns at that pin at slow, where release 1.4's asked 4.929 ns (the
raw reset's arc through the test-mode reset root), and the test top's
buffered wire takes 0.896 ns. That miss is now listed in
``signoff/pending``; the run was not repeated.

``make pair-compare`` failed in the release run at both grades on 3,576
drivers without parasitics in the flat run, the open outputs of the spare
cells. The script now leaves out drivers on no net (``bc00e36``), and then
the ties of the spare groups without a flop, whose nets have no load
(``7758765``); run again on the same build, it passed at both grades: model
against flat within 5.4 ps in every group, the clock at the clusters'
registers within 24.3 ps of the views' figure at slow and 17.8 ps at fast.
The summaries in ``runs/pair_signoff.txt`` and ``runs/pair_signoff_166.txt``
were written again from the steps' results after that.

5. Not run
==========

The kit's LVS deck was not run on any level, as in
earlier releases. No power breakdown of the spares was run.

6. CI trials
============

``.ci/run`` on a clean clone of ``0415723`` with an empty home stopped in
the flat clock check: spare flops of the top had taken a branch net after
an odd number of inverters, on the falling edge of ``core_clk``. After the
fix (``9abaec5``), a CI trial on a clean clone stopped in the same check on
the skew, 2.206 ns, which the unused spare flops on branch nets set. The
check now leaves unused spare flops out (``3c7a02f``); on that trial's build
the flat clock check and the remaining own checks (utilization, outline,
spare listings) were run by hand and passed or ended OPEN on their rows;
every step before them had passed in the trial.

A CI trial on a clean clone of ``ee56277`` (the release commit with its
records) with an empty home passed in 24 minutes 47 seconds.
