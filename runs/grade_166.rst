..
   ===========================================================================
   grade_166.rst : the 166 MHz speed grade on the release 1.2 outline
   ===========================================================================

============================================
The 166 MHz speed grade: listing and closure
============================================

1. Scope
========

The 166 MHz grade runs the core clock at 6.0 ns on the outline, pins and
abstract of the 150 MHz grade, with the cascade budget at 3.3 ns (plan,
Section 11.3; review rows G1 to G3). One layout serves both grades. This
record gives what was run for each step of the work, in order, and what it
showed. Slack is the sign-off command's, at the slow corner for setup and
recovery and at the fast corner for hold and removal, in nanoseconds.

2. Constraints and configurations
=================================

Each level's SDC and the test top's read the grade from ``APLITE_GRADE``
(150 or 166) and stop when it is missing (commit ``7276d9b``). The grade
sets the core period in ``func`` and the flow's ``merged`` mode, the cascade
budget (2.4 or 3.3 ns) and the bound on each clock-domain crossing (6.0 or
5.4 ns, each 10% below the period; the argument is in the cluster's SDC).
The reset pins' bound in ``func`` is one core period in both grades. The
sign-off configurations are split into a shared file and one per grade;
``aplite_slot_166.toml`` and ``aplite_cluster_166.toml`` include the locked
limits of the grade and a design description with the core clock at 6.0 ns,
written by ``scripts/grade_designs.py``. The test top's 166 MHz
configuration has limits of its own (not locked) with the cascade at 3.3 ns.

With the new files, the release 1.2 cluster layout timed at 150 MHz exactly
as in the release run (setup +0.126, hold +0.104, ``signoff --only slack``),
so the split changed nothing for the released grade.

3. Listing on the release 1.2 layouts, before any change
========================================================

The release 1.2 layouts (release run of ``86c9b1d``) were timed with the
166 MHz configurations (``signoff run ... --only slack``, each with its own
``--out``). ``scripts/path_families.py`` read every endpoint's worst path
from those runs and grouped them into families (start and end names with
bus indices and instance numbers taken out). The listings, with every family
within 0.1 ns of failing, its count and worst slack in each mode at slow and
fast, are in ``runs/grade_166/release_1_2_*.txt``.

.. table:: Table 1. Release 1.2 layouts at 6.0 ns, worst per level

   ==========  ======  ======  =======================================================
   Level       Setup   Hold    Families under +0.1 ns (func, slow)
   ==========  ======  ======  =======================================================
   slot        -0.009  +0.067  10, all in the execute stage: ``s2_immediate`` to
                               ``w_data`` (3 endpoints, -0.009), ``s2_a`` and ``s2_b``
                               into the multiplier's ``s3_product_*`` (+0.002 to
                               +0.038), the ALU's select and subtract into ``w_data``
   cluster     -0.906  +0.104  43; the worst: cascade input (29, -0.906) and output
                               (5, -0.745), ``read_row`` into ``res_data`` (44,
                               -0.540), SRAM outputs into the bank registers (4
                               families, 152 endpoints, -0.451 to -0.322), the load
                               path into the slot ports (39, -0.446 and -0.364),
                               reset release into the slot ports and the collector's
                               capture register (recovery, 42, -0.336), the
                               cascade's and generators' writes and addresses into
                               the SRAMs (-0.344 to -0.161)
   test top    -0.647  +0.147  2: ``u_south`` to ``casc_out_data`` (output setup, 5,
                               -0.647) and ``casc_in_data`` into ``u_north`` (17,
                               -0.519); and the cluster view's minimum period,
                               -0.376 at ``u_north/core_clk``
   ==========  ======  ======  =======================================================

No family is within 0.1 ns at the fast corner in setup, nor in shift or
capture; hold is the same as at 150 MHz, since the grade moves no clock
edge in hold. The test top's worst path is the output setup from
``u_south/casc_out_data[62]`` to the port ``casc_out_data[62]``, -0.647 ns:
review row G3 estimated the test top's worst at about +0.009 ns from the
period alone, but the grade raises the cascade's outside delay from 2.4 to
3.3 ns as well, which the cascade ports take in full.

Read paths, not single reports: the worst ``read_row`` to ``res_data`` path
(``signoff``'s parasitics, slow) spends 2.4 ns in the select's buffer tree
and then 1.3 ns in one ``nand3_1`` that drives 113 fF of wire into the
output register's or-tree; the cascade input's 0.906 ns miss is a port
buffer and one repair buffer driving 388 and 358 fF to a register 1.5 mm
inside, with a 1.37 ns slew at the register (0.61 ns of setup). Both are
paths that the flow had no cause to repair at 6.666 ns: it stops once the
margin at the flow's own target is met.

4. Closure: the flow at the grade's constraints
===============================================

Since each family's cause was a path that the flow repairs when asked
(weak drivers on long wires, buffer chains) or a budget that the grade
changed, the first change was the flow's target alone: the flow closes the
layout at the 166 MHz constraints (``FLOW_GRADE`` = 166, exported as
``APLITE_GRADE`` to synthesis, placement, the clock tree, hold repair in
merged and capture, routing and the routed ECO), with no RTL change and no
change of the flow's settings. ``make flow-checks`` rebuilt both levels
from synthesis to the routed ECO in 9 minutes (commit ``4595376``).

4.1 The first layout
--------------------

The routed ECO started at -0.524 ns (31 endpoints, load path into the slot
ports) on the sign-off parasitics and ended at +0.167 ns in func by the
flow's estimate: 56 cells resized and 511 buffers inserted on setup, 45 hold
buffers in merged mode and 10 in capture. Sign-off on that layout
(``--only slack,electrical,clocks,sdc,constrained,exceptions``) passed
every item at both levels in both grades:

.. table:: Table 2. First layout closed at 6.0 ns (commit ``4595376``)

   ==================  ============  ============
   Level and grade     Setup         Hold
   ==================  ============  ============
   slot, 166 MHz       +0.434        +0.071
   slot, 150 MHz       +1.100        +0.071
   cluster, 166 MHz    +0.087        +0.096
   cluster, 150 MHz    +0.753        +0.096
   test top, 166 MHz   +0.289        +0.133
   test top, 150 MHz   +0.955        +0.133
   ==================  ============  ============

4.2 An antenna miss, and the layout of the record
-------------------------------------------------

The whole sign-off runs of that first layout (``signoff run --record``)
passed every check but ``antenna`` at the cluster, in both grades: one net,
``u_slot0/scan_in[2]``, with a Metal2 ratio of 238 against 200. The scan
inputs, ``scan_en`` and ``test_mode`` ran from repair buffers near the west
pins up to 1.6 mm straight to the slot pin (18 slot inputs farther than
150 um from their driver), and the diode beside the pin joined the net only
on Metal3. The flow's own ``check_antennas`` on the same layout found no
violation, so the flow could not have repaired it. Two changes (commit
``79beb1e``):

* every slot input driven from farther than 150 um (``SLOT_INPUT_REACH``)
  gets a buffer just outside the slot at its pin before global routing, so
  that the long wire ends at a cell that the flow's antenna repair knows
  (18 buffers);
* the routed ECO adds a diode where a repair left a slot pin's net without
  one within 100 um (3 on this layout). A first try with 20 um added 342,
  since legalization leaves the first diodes 10 to 70 um from their pins.

With the ECO's setup aim at 0.05 ns the new routing left the configuration
read mux (``u_config.access_space`` to ``u_config.read_data[30]``) at
-0.019 ns at 6.0 ns: three ``*_1`` gates driving 50 to 57 fF each took
2.5 ns, and the rerouted nets came out 0.07 ns worse than the ECO had
estimated. With the aim at 0.10 ns (``ECO_SETUP_MARGIN``) the layout passes.
Its whole sign-off runs (commit ``959e4fb``, which records them in
``runs/signoff.csv``) give SIGNOFF PASS for all four configurations:

.. table:: Table 3. Layout of the sign-off record (commit ``79beb1e``)

   ======================  ============  ============  ===============
   Configuration           Setup         Hold          Power, workload
   ======================  ============  ============  ===============
   ``aplite_slot``         +1.100        +0.071        19.2 mW
   ``aplite_slot_166``     +0.434        +0.071        21.3 mW
   ``aplite_cluster``      +0.827        +0.092        129.6 mW
   ``aplite_cluster_166``  +0.161        +0.092        143.9 mW
   ======================  ============  ============  ===============

``runs/grade_166/closed_*.txt`` (``path_families.py --before``) gives each
family of the release 1.2 listing with its worst slack on this layout, from
the whole runs (the test top's from its sign-off run in the release run: the
cascade output at +0.412 and input at +0.713 ns). No family is within 0.1 ns
of failing in setup at 6.0 ns;
every one that missed passes with at least 0.16 ns: cascade input +0.453
and output +0.441, ``read_row`` to ``res_data`` +0.161, the SRAM outputs
into the bank registers +0.181 to +0.217, the load path into the slot ports
+0.193 and +0.367, the reset release into the slot ports +0.485 and into
the collector's capture register +0.451 (recovery), and the writes and
addresses into the SRAMs +0.248 to +0.688. At the fast corner two hold
endpoints are within 0.1 ns (+0.092 at the ring reset synchronizer's scan
input, +0.095 in the load path), as at 150 MHz, since hold does not depend
on the period.

4.3 What was not changed
------------------------

The changes that the plan expected (the accumulate loop's prefix
structure, more SRAM clock lead, a pipelined ``res_data`` select, reset
release registered by region) were not made, and the RTL is that of
release 1.2: no listed family needed them once the flow was aimed at the
grade. The slot's accumulate loop was not among the slot's families at
6.0 ns on the release 1.2 layout; the slot's worst there were the execute
stage's ALU and multiplier paths. The SRAM clock lead stays at 0.8 ns
(review row G2): at 6.0 ns the paths into the SRAM keep +0.248 ns at the
slow corner (the cascade's bank select into port B) and the SRAM outputs
into the bank registers have +1.366 ns of hold at the fast corner.

The 150 MHz grade signs off the same GDS with its own constraints. Its
setup at both levels is better than release 1.2's (slot +1.100 against
+0.657, cluster +0.827 against +0.126); its hold is +0.071 and +0.092
against +0.067 and +0.104. The cluster's 12 ps less hold is within the flow's
aim (0.1 ns after the tree, 0.03 ns in the routed ECO) and above zero at
every corner.

5. Whole runs and release
=========================

The whole sign-off runs of both levels in both grades and the test top's
checks are recorded in ``runs/release_1_3.rst``.
