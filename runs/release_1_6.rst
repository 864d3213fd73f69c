..
   ===========================================================================
   release_1_6.rst : port and view mends, flat timing of the test top
   ===========================================================================

=============================================================
Release 1.6: port and view mends, flat timing of the test top
=============================================================

1. Scope
========

Release 1.6 mends four faults that release 1.5 showed at its ports and
views (review rows F18 to F21) and judges the test top's flat timing (row
F22). The ring node sends a response whole once its header is out, the
``overrun`` flag is set at four blocks past the mark, a core reset never
changes the SRAMs' port-B inputs between clock edges, and the cluster's
functional views carry only the functional reset arcs. The slot's RTL,
layout and views are those of release 1.5. This record gives the trial
layouts that shaped the routed ECO, the release run and what else was run
for the release.

2. Tests on release 1.5
=======================

Each mend's test was run on the RTL or layout of release 1.5 (``a98c341``)
and failed there. Table 1 gives the failures.

.. table:: Table 1. The new tests on release 1.5

   ==============================  ==================================================================
   Test                            Release 1.5
   ==============================  ==================================================================
   Bench run ``test=responses``    ``ring_out response cut after 2 of 20 bytes: no byte for 64 ring
                                   cycles``; reads from ``RING`` onward in a core reset cut after the
                                   header
   Bench run ``test=overrun``      ``register 0x00 reads 00000000000408f4, expected
                                   00000000000408f5``
   ``make check-reset-macros``     ``core_rst_n`` reaches 344 of 1,216 port-B pins through 151
                                   registers (1,712 paths)
   ``make pair-compare``           reset pin ``core_rst_n``, func, slow: model -0.092 ns against
                                   flat +2.678 ns (FAIL, 2,769.5 ps)
   ``make pair-flat``              passes on release 1.5's layouts with the cluster's exceptions;
                                   with one exception a cluster it fails (-0.616 ns setup)
   ==============================  ==================================================================

The bench runs fail in both grades; the ring monitor also fails every
response cut short in the bench run's sweep. The last row is the flat
check's own bad input, not a fault of release 1.5.

3. Trial layouts
================

The first layout of the mended RTL (``77b4cf1``, with the slot of release
1.5) placed and routed the cluster with 219 tracks of global-route overflow
(release 1.5: 360). Its first routed ECO round failed. The layout tool's
hold repair padded 326 shift-mode ends that met the margin at 0.057 to
0.09 ns at the fast corner, with 365 buffers, and the detailed route of the
944 touched nets left 8 shorts over the SRAM column ("more nets than
tracks"), so the final extraction refused the layout:

::

   [INFO RSZ-9495] 326 endpoints meet hold too narrowly for coupling and variation. They are padded ...
   [INFO RSZ-0032] Inserted 365 hold buffers.
   Violations left: 7 Short on Metal5, 1 Metal Spacing on Metal2.
   [ERROR RCX-0577] 11 faults of the layout; no parasitics are kept.

The ECO now repairs hold only at ends that miss its margin (``9e72919``,
``863f6f8``). Restarted from the layout before the ECO, the trial routed
and signed off ``slack`` at 166 MHz with +0.201 ns setup and +0.057 ns
hold, and the top's utilization came to 62.26%, under the check's 62.5%,
so that open item of release 1.5 is closed.

A clean build of ``4bef459`` then showed that one detailed route call of
the first ECO round, over 209 touched nets, leaves 12 shorts on Metal5 in
the middle of the SRAM column (y 1,817 to 1,857 um). The router's own
diagnosis is that a further call, starting from those wires, may close the
route: three calls left 12, 3 and 1 violations. The ECO now calls it up to
six times and writes no layout with violations left (``4bef459``,
``3cf602d``); on the same build the round then closed, and sign-off gave
+0.200 ns setup and +0.057 ns hold at 166 MHz, utilization 62.26%.

The cluster's timed and excepted endpoints fell by 528 and 352, since the
registers behind port B lost their asynchronous reset; the sign-off record
was renewed for those two figures from the trial layout (``fe5d4e1``).

4. Release run
==============

``make signoff`` on a clean clone of ``3cf602d`` (build folder empty). A
first release run, of ``fe5d4e1``, was stopped in the cluster's first
routed ECO round, which would have ended on the one short that three
detailed route calls leave. In the release run that round needed four
calls (12, 3, 1 and 0 violations), and the second round routed its 29
touched nets in one. Both layouts were done 41 minutes after the start, and
the four whole runs of the levels passed, each in one pass on one layout,
88 minutes after it.

.. table:: Table 2. Whole sign-off runs of the levels

   ======================  ==============  ============  ============  ==============
   Configuration           Verdict         Setup         Hold          Power, workload
   ======================  ==============  ============  ============  ==============
   ``aplite_slot``         PASS, 28        +0.883        +0.082        19.6 mW
   ``aplite_slot_166``     PASS, 28        +0.217        +0.082        21.8 mW
   ``aplite_cluster``      PASS, 30        +0.866        +0.057        115.2 mW
   ``aplite_cluster_166``  PASS, 30        +0.200        +0.057        128.0 mW
   ======================  ==============  ============  ============  ==============

Slack is in nanoseconds, the worst over func, shift and capture at every
corner; each run's log is in ``runs/signoff/``. The goals passed: power
under 116.6 and 129.5 mW, setup at 6.0 ns at least +0.10 ns at both levels.
The cluster's worst hold is a shift path at the fast corner (+0.057 ns,
release 1.5: +0.092 ns), which the routed ECO now leaves unpadded. The
``record`` check of every run passed. Table 3 compares the cluster's main
figures with release 1.5's.

.. table:: Table 3. The cluster against release 1.5, 166 MHz

   ============================  =================  =================
   Figure                        Release 1.5        Release 1.6
   ============================  =================  =================
   Top's cells at synthesis      15,952             15,974
   Setup, worst                  +0.147 ns          +0.200 ns
   Hold, worst                   +0.092 ns          +0.057 ns
   Utilization, routed           62.59%             62.26%
   Global-route overflow         360 tracks         219 tracks
   Power at the workload         127.8 mW           128.0 mW
   IR drop, worse rail           0.355%             0.267%
   Timed / excepted endpoints    49,700 / 10,474    49,172 / 10,122
   ============================  =================  =================

The project's own checks passed in the same run, or ended OPEN on a row of
``signoff/pending``: floorplan and scan targets, scan shift through all
chains, the four-state reset, the two-cluster reset bench with its five bad
inputs, the flat clock (insertion 3.016 ns slow and 1.330 ns fast, skew
0.447 and 0.190 ns over the functional flops, SRAM lead 0.913 to 1.051 ns at
slow), utilization (slot 68.43%, top 62.26%), the outline, the spare
listing of each level (slot PASS, reach at most 197.0 um; top OPEN on the
flop reach of the port strips, 1,066 um, every other type within 166.0 um),
the reset path search into port B (no path from either reset pin) and each
check's bad inputs.

5. Trial change
===============

The slot's trial change (``eco/trial_slot.changes``) fits the slot's layout,
which release 1.6 keeps. Its stage rerouted 12 nets, moved no cell, refused
the resizing list and passed the scan checks of the changed netlist, and its
whole runs passed (``aplite_slot_change`` PASS, 29 checks, setup +0.897 ns,
hold +0.080 ns; ``aplite_slot_change_166`` PASS, +0.231 ns), with 0 cells
added, removed, resized or moved. The cluster's list names cells of release
1.5's netlist and was not run (``eco/README.rst``).

6. Test top
===========

The test top was laid out again from the release 1.6 views. ``make
pair-layout-drc`` (no marker in the shared-edge window), the hand-off (36
files, with the test-mode views) and ``make pair-abutment`` passed at both
grades. Each grade's sign-off run ended with 17 checks passing and
``parasitics``, ``electrical`` and ``sdc`` open under their ``tool:`` rows,
as in release 1.5 at 150 MHz. The 166 MHz reset miss of release 1.5 is gone:
on the functional views the reset path from ``core_rst_n`` has 4.294 ns of
slack at the slow corner under its 6.0 ns bound.

.. table:: Table 4. Test top timing

   ======================================  ==============  ==============
   Item                                    150 MHz         166 MHz
   ======================================  ==============  ==============
   Sign-off setup, worst, every mode       +0.890 ns       +0.224 ns
   Sign-off hold, worst, every mode        +0.108 ns       +0.108 ns
   Flat setup, worst, every mode           +0.893 ns       +0.227 ns
   Flat hold, worst, every mode            +0.048 ns       +0.048 ns
   Model against flat, worst group         5.5 ps          5.5 ps
   Model against flat, reset pins          1.7 ps          1.7 ps
   Clock at the clusters' registers        19.8 ps         19.8 ps
   ======================================  ==============  ==============

The flat figures come from ``make pair-flat`` (func, shift and capture at
the slow and fast corners, with the cluster's 8 crossing exceptions on each
instance); the worst setup is in func at the slow corner, from the port
``res_ready_north`` into the north cluster's dispatch credits, and the worst
hold a scan path inside a cluster at the fast corner. The model comparison
is ``make pair-compare`` in func on the functional views and in capture on
the test-mode views; removal at the reset pins in capture is timed in the
flat run only (+1.408 ns slow, +0.528 ns fast at ``core_rst_n``).

7. Not run
==========

The kit's LVS deck was not run on any level, as in earlier releases. The
cluster's trial change was not run. No simulation with delays of a core
reset inside the SRAMs' window was run; the reset path search stands for
it.

8. CI trials
============

``.ci/run`` on a clean clone of ``3cf602d`` with an empty home passed in
56 minutes, with the test top's sign-off runs of the release run still
going beside it. The cluster's first routed ECO round took four detailed
route calls there too, which makes most of the rise from release 1.5's 25
minutes.
