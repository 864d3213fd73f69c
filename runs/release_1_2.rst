..
   ===========================================================================
   release_1_2.rst : scan capture, the test top by sign-off, and the gaps
                     found reading release 1.1
   ===========================================================================

==========================================
Release 1.2: capture mode and the test top
==========================================

1. Scope
========

Release 1.1 (``ed3444d``) passed sign-off at slot and cluster level and every
test top check. Read as a hand-off it left these gaps: scan capture was timed
by neither sign-off mode; the test top was timed and checked for DRC by the
project's own scripts, beside a sign-off configuration that ran only ``lvs``;
review rows R6, R8, R10 and F1 named tests that were "not built yet";
mutant survivors had no test; and the README's pictures could not be read.
This record gives what was run for each and what it showed. The outline and
the RTL are those of release 1.1; the bench, the constraints and the flow's
hold repair changed. Review rows F15 to F17 give the findings.

2. Capture mode
===============

The locked limits name a third mode, ``capture``: ``scan_en`` 0,
``test_mode`` 1, ``core_clk`` and ``ring_clk`` at 40 ns, and the cluster's
port floor. Each level's constraints got the mode and the tester's drive at
each test pin; at the cluster the reset pins are timed in capture as inputs
on their own clock, so that recovery and removal are timed through the reset
roots. Each sign-off configuration got a ``[[mode]]`` for it.

Sign-off's ``slack`` on the release 1.1 layouts in all three modes (run
``capture-check`` of the run table, ``--only sdc,constrained,exceptions,
slack,clocks``): the slot passed every item; the cluster failed one,
removal in capture at the fast corner, -0.011 ns, from ``ring_rst_n`` to the
two flops of the ring reset synchronizer (``u_ring_reset_sync.stage1`` and
``stage2``). The pin reaches them through its input buffer alone, 0.98 ns
after the clock edge, while the ring clock reaches them at 1.06 ns less the
removal time. In func and shift that path has no hold check (the reset is
asserted asynchronously there), and the flow's merged mode holds
``test_mode`` at 0, so no step of the flow had repaired it.

The cause is that the flow repaired hold in one mode that does not contain
capture. ``flow/scripts/level_mode.tcl`` now reads one mode over the loaded
constraints, and the cluster repairs hold in capture after merged, both after
the clock tree (2 hold buffers on that net, margin 0.1 ns) and in the routed
ECO (none needed; every capture endpoint at +0.104 ns or more). The slot's
merged mode leaves ``test_mode`` free, so its repair covers capture already.
The views step drops the case analysis on ``test_mode`` from the views' SDC,
so that the cluster's Liberty keeps the reset pins' arcs through the reset
roots (``core_rst_n`` now has a 3.39 ns setup arc to ``core_clk`` at slow,
the raw pin reaching every register, where it had -2.11 ns to the
synchronizer alone); the views carry no removal arc for the reset pins.

On the new cluster layout (commit ``dbbda88``, run ``capture-repair``), sign-off
``slack``, ``clocks``, ``constrained``, ``exceptions``, ``sdc`` and
``electrical`` pass in all three modes at every corner: setup +0.126 ns
(func, slow), hold +0.104 ns (fast; capture the same), capture setup
+4.536 ns. The func setup slack moved from +0.367 ns to +0.126 ns with the
new layout: the whole layout was rebuilt from the floorplan, and the worst
path is a register path of the result collector, from ``read_row[0]`` into
the output register ``res_data[46]``, not a path of the capture repair.

3. The test top by the sign-off command
=======================================

``signoff/aplite_pair.toml`` now runs every check that applies to the test
top (integration notes, Section 10). On the release 1.1 layouts it ended
with 17 checks passing and three open under ``tool:`` rows: the parasitics
of the 225 nets joined by abutment, which carry no wire; the port buffer
rule at the 150 ports that lie on cluster pins; and the port delays of
``sdc``, which the command counts from the clock at the reference pin in a
top that has no registers of its own. Its ``drc`` took 1063 s and notes
``black boxes, not checked inside: aplite_cluster``; its deck reads only the
clusters' metal and well shapes near the rest of the layout, so the kit deck
window across the shared edge (``make pair-layout-drc``) stays. The worst
slack of that run was func +0.717 / +0.146 ns (setup slow, hold fast), shift
and capture +14.905 / +0.146 ns.

The 26 untimed ports of the test top's summary are bits 207 to 219 of
``op_bundle_north`` and ``op_bundle_south``: each reaches, through its port
buffer, a cluster pin that no cluster operation reads, which the cluster's
views give a capacitance and no arc. ``make pair-compare`` now fails on any
port without a path whose cluster pin the cluster's configuration does not
list as unread.

4. Tests
========

* Review row R6: ``make check-pair-reset`` simulates two clusters wired as the
  test top, with a core reset each, and resets the north cluster for the
  specification's minimum of 320 ns in mid-traffic (87 north bundles unsent,
  the south program 114 of 528 words in, the cascade at word 255 of 384, a
  south ring write on the pins), with traffic resumed in the first cycle
  after release. 37 cascade words crossed the shared edge during the reset;
  every cascade word, south result and south ring byte agreed with the
  reference model's case. ``make check-negative-pair-reset`` fails it on four
  bad inputs. Both run in CI, in about 5 s together.
* Review rows R8, R10 and F1 name the runs that cover them now: the scan
  shift simulation of the final netlists, and the test top's sign-off
  ``routing``, ``drc`` and ``lvs``.
* Mutant survivors: the interface specification (Section 2.6) now gives the
  slot port's rules for a lone ``ld_valid``, a load operation without it,
  and a result word without ``res_valid``; the ``collide`` run ends with a
  phase that drives a slot of the bench's own through them. In the sign-off
  command's mutant runs with ``--out build/mut-slot`` and
  ``build/mut-cluster`` the slot's ``l_valid`` stuck at 1 was caught (slot
  control 17 of 20). A bench assertion on the gated register groups inside
  the slot was tried in a scratch copy and failed the command's design check
  (``bench/inside``), so the two gate enable survivors stay; the README
  gives each survivor's reason.

5. Pictures
===========

``make pictures`` draws each level's final GDS with KLayout's Python module,
with the macros, the logic-cell density, the supply stripes and the pins in
colours of their own.

6. Release run
==============

``make signoff`` on a clean checkout of ``86c9b1d`` (empty home, 15 cores,
71 minutes; a trial of CI ran beside it) gave:

* slot: SIGNOFF PASS, 29 checks, in func, shift and capture; setup +0.657
  ns, hold +0.067 ns, capture setup +24.105 ns; mutants 29 of 30 and 17 of
  20 control;
* cluster: SIGNOFF PASS, 31 checks, in the three modes; setup +0.126 ns,
  hold +0.104 ns, capture setup +4.536 ns and hold +0.104 ns; port
  registers within 0.132 ns of the mean in func and 0.210 ns in capture;
  mutants 28 of 30 and 18 of 20 control, with survivors 23, 29, 91 and 105
  (the ``s1_operands`` term was not drawn this time); power 130.32 mW;
  worse IR drop 0.326%;
* the own checks (floorplan, scan shift, four-state reset, two-cluster
  reset, flat clock 3.177 / 1.391 ns insertion and 0.390 / 0.124 ns skew,
  utilization 67.73% and 62.11%, outline, bad inputs) all pass;
* test top: the sign-off run passes 17 checks and leaves parasitics,
  electrical and sdc open on the ``tool:`` rows only; func +0.675 / +0.147
  ns, shift and capture +14.858 / +0.147 ns (worst setup at slow, worst
  hold at fast); model against flat within 6.7 ps; the kit deck finds no
  marker in the shared-edge window; ``make handoff`` wrote 27 files.

The cluster layout of the release run is the one built in the working tree
(same final netlist), and the figures of ``runs/signoff.csv`` recorded from
it before the run held within 2% (``record`` passes at both levels).
