..
   ===========================================================================
   release_1_7.rst : spare flop branches and the read word's multicycle paths
   ===========================================================================

=====================================================================
Release 1.7: spare flop branches and the read word's multicycle paths
=====================================================================

1. Scope
========

Release 1.6 left one target open: the die-edge port strips of the top had
spare groups without a flop, 1,066 um from the nearest spare flop against
the 200 um reach, and seven more groups had no flop. Release 1.7 gives
every spare flop a clock (review row F24) and, to keep the routed ECO from
padding one group of paths with a thousand buffers, times the read word of
a ring access as the three-cycle path it is in the RTL (row F23). The
RTL, pins, outline and the slot's layout are those of release 1.6. The
bench gains run ``test=reset_windows`` and a step of ``test=collide``, and
four repeated pieces of the checks, the model and the bench were folded.

2. Trial layouts
================

The trials ran the cluster's flow at 166 MHz with both routed ECO rounds,
T1 to T4 from the clock tree of release 1.6's layout (their ``4_cts.odb``
byte-equal to it) and T5 from synthesis. Table 1 lists them. Reach is the
largest distance from a logic cell to the nearest spare of any type.

.. table:: Table 1. Trial layouts of the top

   =====  ==============================================  ===========  =================  ========================================
   Trial  Branches                                        Utilization  Reach              Finding
   =====  ==============================================  ===========  =================  ========================================
   T1     port strips, before global routing, six         not run      464 um             buffers in the middle of the channel
          ``buf_8`` every 200 um                                                          stand 430 to 460 um from any group
   T2     port strips, before global routing, tap and     63.10%       302.5 um (flop)    the second ECO round put 1,222 buffers
          150 um from each end                                                            on the read word's paths
   T3     port strips, in the first ECO round             62.36%       300.9 um (flop)    the seven groups without a flop stay
                                                                                          out of reach
   T4     every flop out of reach, in the first ECO       63.10%       185.6 um           the first ECO round put 1,029 buffers
          round                                                                           on the read word's paths
   X2     T4's layout before the ECO, with the read       not run      not run            the first ECO round sized 52 cells and
          word's multicycle paths in the constraints                                      added no buffer
   T5     as T4, with the multicycle paths from           62.36%       176.5 um           setup +0.112 ns, hold +0.093 ns; the
          synthesis on                                                                    release layout
   =====  ==============================================  ===========  =================  ========================================

A branch buffer in the middle of a center channel stands about 440 um from
the nearest group, and the plan keeps groups out of the channels, so the
branch's buffers stand at the tap and 150 um from each end of the path,
with a ``buf_16`` driving the 730 um between. Built before global routing
(T2), the branches moved the routes and repairs that followed, and the
second ECO round then kept its 0.20 ns margin on the read word's paths,
from ``u_config.access_address`` into ``u_config.read_data``, only by
buffering them:

::

   4b |       0 |      17 |     1222 |      0 |     0 |    +0.5% |    0.309 |        0.0 |      0 | u_dispatch.credits\[2\]$_DFF_PN1_/D
   [INFO RSZ-0040] Inserted 1222 buffers.

With the branches built in the first ECO round from the release 1.6
layout, the strips alone (T3) kept utilization, but seven groups still had
no flop. Branches for all nine (T4) brought the same buffering into the
first round (1,029 buffers, utilization 63.10%). In the RTL the read word
loads in the third cycle of ``ACCESS_READ``, and the access address, space
and word selects hold from ``ACCESS_EXECUTE`` on, so the constraints now
time those paths as three-cycle paths in func, with the hold check at the
launch edge (``d1c2dd2``), and ``make prove-read-select`` proves the hold
from the RTL (``2230f61``). On T4's layout before the ECO, that alone let
the first round close with sizing only (X2). T5 is the release layout:
its ECO rounds sized 110 and 0 cells and added none.

T5 first stopped in its ECO: no free site lay within 20 um of one tap at
the crowded north edge of the band (``FLW-0935``), so the search reaches
60 um (``510bdd4``). The sign-off record took the new exceptions and
excepted endpoints from T5 (``81b1da3``).

3. Release run
==============

``make signoff`` on a clean clone of ``81b1da3`` (build folder empty). The
cluster's layout before the routed ECO was byte-equal to T5's. The four
whole runs of the levels passed, each in one pass on one layout.

.. table:: Table 2. Whole sign-off runs of the levels

   ======================  ==============  ============  ============  ==============
   Configuration           Verdict         Setup         Hold          Power, workload
   ======================  ==============  ============  ============  ==============
   ``aplite_slot``         PASS, 28        +0.883        +0.082        19.6 mW
   ``aplite_slot_166``     PASS, 28        +0.217        +0.082        21.8 mW
   ``aplite_cluster``      PASS, 30        +0.778        +0.093        115.8 mW
   ``aplite_cluster_166``  PASS, 30        +0.112        +0.093        128.7 mW
   ======================  ==============  ============  ============  ==============

Slack is in nanoseconds, the worst over func, shift and capture at every
corner; each run's log is in ``runs/signoff/``. The goals passed: power
under 116.6 and 129.5 mW, setup at 6.0 ns at least +0.10 ns at both levels.
The cluster's worst setup at 166 MHz is the cascade input
``casc_in_data[38]`` into ``u_cascade.north_data[38]`` at the slow corner,
a millimetre from the north pin behind the input delay of 3.3 ns. The ``record`` check of every run passed. Table 3 compares the
cluster's main figures with release 1.6's.

.. table:: Table 3. The cluster against release 1.6, 166 MHz

   ============================  =================  =================
   Figure                        Release 1.6        Release 1.7
   ============================  =================  =================
   Top's cells at synthesis      15,974             15,753
   Setup, worst                  +0.200 ns          +0.112 ns
   Hold, worst                   +0.057 ns          +0.093 ns
   Utilization, routed           62.26%             62.36%
   Global-route overflow         219 tracks         101 tracks
   Power at the workload         128.0 mW           128.7 mW
   IR drop, worse rail           0.267%             0.257%
   Exceptions                    18                 20
   Timed / excepted endpoints    49,172 / 10,122    49,172 / 10,252
   Spare flops, farthest reach   60, 1,066 um       69, 176.5 um
   ============================  =================  =================

The project's own checks passed in the same run: floorplan and scan
targets, scan shift through all chains, the four-state reset, the
two-cluster reset bench with its bad inputs, the flat clock (insertion
3.185 ns slow and 1.377 ns fast, skew 0.340 and 0.131 ns over the
functional flops, SRAM lead 0.848 to 0.971 ns at slow), utilization (slot
68.43%, top 62.36%), the outline, the spare listing of each level (slot
reach at most 197.0 um, top 176.5 um, every flop on an ungated tree net or
branch of its clock's own edge), the reset path search into port B, the
read word proof and each check's bad inputs. The bench runs passed in both
grades at both levels; run ``test=reset_windows`` found every outcome
inside the windows of interface Section 8.1.

4. Trial change
===============

The slot's layout is release 1.6's, so its trial change ran as before:
``aplite_slot_change`` and ``aplite_slot_change_166`` passed their whole
runs (29 checks each; setup +0.897 and +0.231 ns, hold +0.080 ns). The cluster's trial list names cells of release
1.5's netlist and was not run (``eco/README.rst``).

5. Test top
===========

The test top was laid out again from the release 1.7 views. ``make
pair-layout-drc`` (no marker in the shared-edge window), the hand-off (36
files) and ``make pair-abutment`` passed at both grades. Each grade's
sign-off run ended with 17 checks passing and ``parasitics``,
``electrical`` and ``sdc`` open under their ``tool:`` rows, as in release
1.6; the sign-off command is the same version (1.6d), so these runs are the
rows' test again.

.. table:: Table 4. Test top timing

   ======================================  ==============  ==============
   Item                                    150 MHz         166 MHz
   ======================================  ==============  ==============
   Sign-off setup, worst, every mode       +0.829 ns       +0.193 ns
   Sign-off hold, worst, every mode        +0.156 ns       +0.156 ns
   Flat setup, worst, every mode           +0.799 ns       +0.133 ns
   Flat hold, worst, every mode            +0.106 ns       +0.106 ns
   Model against flat, worst group         6.6 ps          6.6 ps
   Model against flat, reset pins          1.8 ps          1.8 ps
   Clock at the clusters' registers        13.2 ps         13.2 ps
   ======================================  ==============  ==============

The flat figures come from ``make pair-flat`` (func, shift and capture at
the slow and fast corners, with 20 cluster exceptions in func and 16 in
shift and capture, the read word's multicycle paths among the func ones);
the worst setup is in func at the slow corner, from port B of an SRAM of
the north cluster's bank 3 into its ``b_data`` register, and the worst hold
a scan path inside ``u_load_path`` at the fast corner.

6. Not run
==========

The kit's LVS deck was not run on any level, as in earlier releases. The
cluster's trial change was not run. Reads across a core reset edge are
swept only by run ``test=resets``, not by ``test=reset_windows``. The
port strips' spare flops were not used in a trial change, so their
branches are timed only by sign-off's ``clocks`` and ``electrical``.

7. CI trial
===========

``.ci/run`` on a clean clone of ``81b1da3`` with an empty home passed in
40.5 minutes, with the release run going beside it for the whole time.
Each routed ECO round of T5, whose layout the release run and the trial
repeat, took one detailed route call. A second trial, of ``647dce9`` (the
release with later documents and the sign-off excerpts' header), passed in
31 minutes with the machine to itself.
