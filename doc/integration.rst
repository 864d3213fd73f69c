..
   ===========================================================================
   integration.rst : placing and connecting the cluster in a chip
   ===========================================================================

=========================================
Aplite-DSP cluster: integration notes
=========================================

1. Block
========

The Aplite-DSP cluster (``aplite_cluster``) is a hard macro of 1224.96 x
3674.16 µm (4.50 mm², 2,552 sites by 972 rows) on IHP SG13G2 in two speed
grades on one layout: 150 MHz and 166 MHz at the slow corner (Section 11). It
is placed in a column between the digital front end on the west and the LDPC
decoder on the east, and copies abut on their north and south edges. Its ports
and registers are specified in "Aplite-DSP cluster: interface", and its
architecture, floorplan and clocking in "Aplite-DSP cluster: plan". The outline
was fixed at RTL freeze from the routed areas of both levels (plan, Section
7.2.1).

2. Deliverables
===============

Table 1 lists the views that the chip team receives. They are to be built by
the Makefile from a checkout of the repository.

.. table:: Table 1. Views

   =========  ==================================================================
   View       Contents
   =========  ==================================================================
   GDS        layout of the cluster with its slots and SRAM macros merged
   LEF        abstract with the outline, the pins, obstructions on Metal1 to
              TopMetal1, and the supply pins on TopMetal1
   Liberty    functional and test-mode timing models at the slow (1.08 V,
              125 °C), typical (1.20 V, 25 °C) and fast (1.32 V, -40 °C)
              corners
   Netlist    routed gate-level Verilog of the cluster and its slots
   SPEF       parasitics of the routed cluster
   SDC        the cluster's constraints of each speed grade in the ``func``,
              ``shift`` and ``capture`` modes
   Insertion  the mean ``core_clk`` and ``ring_clk`` arrival at the cluster's
              own registers at each corner, which the port budgets count from,
              with each clock pin driven by an ``sg13g2_buf_4`` as the
              cluster's constraints drive it
   =========  ==================================================================

The kit models the SRAM macro at the fast corner only at -55 °C, so the fast
view combines cells at -40 °C with the macro at -55 °C.

The functional models (``aplite_cluster_CORNER.lib``) hold ``test_mode`` at
0 and serve func. In them ``core_rst_n`` and ``ring_rst_n`` reach only the
clears of the two reset synchronizers. Every level bounds these pins with
the clock latency ignored (Section 9), so their setup arcs are written with
the synchronizers' clock ideal. Each arc is then the delay from the pin to
the synchronizer plus its recovery time, and a bound of one period reads
the same slack on the model as on the netlist. The test-mode models
(``aplite_cluster_test_CORNER.lib``) hold ``test_mode`` at 1 and serve shift
and capture. In them both pins reach every register through the reset
roots, and their arcs count from the clock at the cluster's pin, as in
capture, where the pins are timed as data. The two sets differ only in the
arcs of the reset pins, which the following list gives at the smallest
slews:

* ``core_rst_n``: 0.680 ns slow, 0.422 ns typical and 0.283 ns fast in the
  functional models, and 6.259, 3.869 and 2.512 ns in the test-mode models;
* ``ring_rst_n``: 0.672, 0.418 and 0.281 ns in the functional models, and
  1.242, 0.768 and 0.473 ns in the test-mode models.

Neither set carries a removal arc for the reset pins, so removal rests on
the cluster's own run. A chip that times func, shift and capture on one set
of models takes the functional one, and its shift and capture then see the
reset pins reach only the synchronizers.

3. Placement in a column
========================

Copies are stacked in the same orientation (R0), each directly on the one
south of it with no space between the outlines. The following properties of
the outline make that possible:

* The outline lies on the row (3.78 µm) and site (0.48 µm) grid, so a copy
  stays on the track grid of the one below it.
* The die has 972 rows, an even number. Its north and south edges carry the
  same rail (VSS), so the Metal1 rails of two copies meet on the same net at
  the shared edge. A column of ``n`` copies is ``n`` x 3674.16 µm tall, and
  its shared edges lie at whole multiples of 3674.16 µm from its south edge.
* Every north pin has its south counterpart at the same x offset and on the
  same layer (Metal4). The cascade and ring outputs of one copy meet the
  inputs of the copy south of it by abutment, and no routing crosses the
  shared edge.
* The slots lie against the north and south edges and have an even number of
  rows (268), from row 0 and from row 704. Their outer rails are the die's
  VSS edge rails, and the slots of two copies abut with no channel between
  them.
* Inside the cluster each north and south pin meets one port buffer at the
  die edge, so the net across a shared edge joins two buffers with a short
  wire. Each west and east pin, except the clocks, ``scan_en``,
  ``test_mode`` and the unread operation bits, meets one port buffer in the
  row nearest the pin, within 20 µm of the edge.

A flipped copy is not supported, because it would exchange the north and south
pins. The chip drives ``casc_in_*`` and ``ring_in_*`` of the northmost cluster
from the sample source and the ring's source. It receives ``casc_out_*`` and
``ring_out_*`` of the southmost cluster, and ring responses leave the column
there.

4. Pins
=======

Table 2 gives the pin rows by edge. Within a row the pins are spaced evenly
in the order listed, bits in ascending order, from the south end of a west or
east row and from the west end of a north or south row. West and east rows
alternate between Metal3 and Metal5, beginning with Metal3. Offsets are in µm
from the die's southwest corner and are nominal. The LEF of the hand-off gives
each pin's exact shape.

.. table:: Table 2. Pin rows

   ===========  ====================================================  =====  ====================  ==========  ==================
   Row          Pins, in order                                        Count  Span (µm)             Pitch (µm)  Layer
   ===========  ====================================================  =====  ====================  ==========  ==================
   West, lower  ``scan_in[20:0]``, ``scan_en``, ``test_mode``,        140    y = 1043.28 to        5.639       Metal3 and Metal5
                ``ring_clk``, ``ring_rst_n``, ``core_rst_n``,                1827.08
                ``op_valid``, ``op_ready``, ``op_bundle[111:0]``
   West, clock  ``core_clk``                                          1      y = 1837.08                       Metal3
   West, upper  ``op_bundle[223:112]``, ``scan_out[20:0]``            133    y = 1847.08 to        5.938       Metal3 and Metal5
                                                                             2630.88
   East         ``res_ready``, ``res_valid``, ``res_data[63:0]``      66     y = 1637.08 to        6.154       Metal3 and Metal5
                                                                             2037.08
   North        ``casc_in_valid``, ``casc_in_data[63:0]``,            75     x = 593.76 to         0.48        Metal4
                ``ring_in_valid``, ``ring_in_first``,                        629.28
                ``ring_in_data[7:0]``
   South        ``casc_out_valid``, ``casc_out_data[63:0]``,          75     as north, same        0.48        Metal4
                ``ring_out_valid``, ``ring_out_first``,                      offsets
                ``ring_out_data[7:0]``
   ===========  ====================================================  =====  ====================  ==========  ==================

``core_clk`` lies at the middle of the west edge, which is the middle of the
band between the slots. The other west pins keep clear of the band's 30.24 µm
edge strips and 10 µm clear of ``core_clk``, and the east pins are centered
on the same height over 400 µm. The north and south pins lie in the center
channel between the slot columns (x = 592.32 to 632.16 µm) at the Metal4
track pitch, so pin ``i`` of either row lies at x = 593.76 + 0.48 ``i`` µm.

5. Supply
=========

The cluster's supply pins (VDD and VSS) are its TopMetal1 stripes, which run
north-south over the whole cluster. The chip's TopMetal2 straps run east-west
across them and connect at the crossings. TopMetal2 is free for the chip over
the whole cluster, and Metal1 to TopMetal1 are obstructed in the LEF. The
cluster's static IR drop is budgeted at 3% per rail from its TopMetal1 pins,
1.5% in the top and 1.5% in the slots. The drop in the chip's grid up to those
pins is not part of that budget.

6. Clocks
=========

``core_clk`` runs at 150 MHz or, in the 166 MHz grade, at 166 MHz in functional
mode. Its insertion delay inside the cluster is targeted at 3.5 ns against the
specification's limit of 4.6 ns, and the Liberty models carry the measured
value. The chip balances its tree against that delay, both with its other sinks
on ``core_clk`` and between the clusters of a column. A difference in clock
arrival between two abutted clusters is taken from the cascade's margins, of
which at least 0.8 ns remain at setup (estimate, plan Sections 11.2 and 11.3;
measured in Section 11). The difference allowed at hold is found on the
two-cluster test top (Section 10).

Each clock pin meets one buffer beside it (``sg13g2_buf_16`` on ``core_clk``,
the root of the ring tree on ``ring_clk``), so the chip's driver sees a
short wire and one buffer input. The insertion figures of the hand-off are
measured with an ``sg13g2_buf_4`` driving the pin. On the two-cluster test
top, whose tree drives each pin through an ``sg13g2_inv_16``, the mean
arrival at the cluster's registers came within 13.2 ps of that figure at
both corners (``make pair-compare``).

``ring_clk`` runs at 25 MHz and is asynchronous to ``core_clk``. The cluster
generates and divides no clock.

7. Port timing
==============

The port budgets are given in the interface (Section 9). They are counted from
the mean clock arrival at the cluster's port registers, not from the clock
pin, so the chip's timing adds the insertion delay of the Liberty model. Every
budget has a minimum of 0 ns. The operation and result port groups are
registered inside the cluster, and ``res_ready`` acts in the cycle in which
it is sampled. Each of these pins meets one port buffer beside it at the die
edge, and the wire from that buffer to the register is the cluster's. Each
cascade and ring pin meets one port buffer at the die edge too, and its
register stands about 1 mm inside, at the edge of the bank band (plan,
Section 7.4). Ports without a named budget, the test ports among them, are
timed at the specification's floor of 30% of the period on each side (2.0 ns in
``func`` mode and 12 ns in ``shift`` mode).

The cluster's constraints hold one group of multicycle paths inside the
block. In ``func`` the access address, access space and word select
registers of ``u_config`` reach ``u_config.read_data`` in three cycles, with
the hold check at the launch edge, since the read word loads only in the
third cycle of a ring read and those registers hold for that time (formal
proof by ``make prove-read-select``). A chip-level timing run of the flat
netlist takes these paths from the handed-off SDC.

The views are accepted when a test top of two abutted clusters, built from the
LEF and the Liberty models, routes with no DRC across the shared edge and
meets each grade's frequency at the slow and fast corners, and when its port
timing from the models agrees with the timing of the full netlists within
50 ps.

8. Resets
=========

Table 3 gives the reset requirements from the interface (Section 8).

.. table:: Table 3. Resets

   ==============  ================================  ====================================
   Pin             Assertion and release             Minimum length
   ==============  ================================  ====================================
   ``core_rst_n``  asynchronous, active low,         320 ns with both clocks running
                   released through a synchronizer
                   inside
   ``ring_rst_n``  asynchronous, active low,         320 ns with both clocks running
                   released through a synchronizer
                   inside
   ==============  ================================  ====================================

The two resets may be asserted and released in any order, and either may be
used alone while the other domain runs. The cascade keeps forwarding through a
core reset, so one cluster of a column can be reset without interrupting the
clusters south of it. The cascade stages have no reset. From release 1.4 the
middle stage loads only with a valid word, so ``casc_out_data`` holds the
last valid word while ``casc_out_valid`` is 0, and is unknown from power-up
until the first valid word has passed; only valid words carry meaning
(interface, Section 2.4). The chip must drive
``casc_in_valid`` of the northmost cluster to a known value (0 when idle) from
power-up with ``core_clk`` running, and the valid bits of a column are known
three cycles per cluster later. Bank contents survive a core reset and are
unknown after power-up.

9. Test
=======

The block has three modes, which Table 4 gives. In functional mode the chip
holds ``scan_en`` and ``test_mode`` at 0. In shift mode both are 1 and both
clocks run at 25 MHz. In capture mode ``scan_en`` is 0 and ``test_mode`` is 1,
and both clocks run at 25 MHz. The 21 chains are served by ``scan_in`` and
``scan_out`` as Table 5 gives.

.. table:: Table 4. Modes

   ========  ===========  =============  =============  =============================================
   Mode      ``scan_en``  ``test_mode``  Clocks         Resets
   ========  ===========  =============  =============  =============================================
   func      0            0              150 or 166 /   asynchronous, released through a synchronizer
                                         25 MHz
   shift     1            1              25 / 25 MHz    raw pin at every register, held inactive
   capture   0            1              25 / 25 MHz    raw pin at every register, driven as data
   ========  ===========  =============  =============  =============================================

Each level's constraints (``constraints/aplite_slot.sdc`` and
``constraints/aplite_cluster.sdc``) hold the three modes, chosen by
``SIGNOFF_MODE``, and say what the tester drives at each test pin. In capture
every clock gate is open and every reset root passes its raw pin on, so
``core_rst_n`` and ``ring_rst_n`` are timed like any other input on their own
domain's clock, 30% of the period before the mean clock arrival: the
registers time their release (recovery) and the end of their assertion
(removal) through the reset-root multiplexers. In func and shift the reset
pins are bounded to one period of their clock with no hold check, since they
are asserted asynchronously there (Section 8).

The layout flow repairs setup in func and hold in a merged mode that keeps the
func clocks and leaves ``scan_en`` free, so that the shift paths are repaired
too; at the cluster the merged mode holds ``test_mode`` at 0, and hold is
repaired once more in capture after the clock tree and in the routed ECO. The
sign-off of each level times setup, hold, recovery and removal in all three
modes at the slow, typical and fast corners. ``make handoff`` writes the
constraints of each mode as the final layout resolves them (Table 9).

.. table:: Table 5. Scan chains

   ===============  ============  ==============================  ==================
   Bits             Clock         Chains                          Flops a chain
   ===============  ============  ==============================  ==================
   4k to 4k+3       ``core_clk``  slot ``k`` (``k`` = 0 to 3)     754 or 755
   16 to 19         ``core_clk``  top core logic                  1,240
   20               ``ring_clk``  ring node                       371
   ===============  ============  ==============================  ==================

With ``test_mode`` = 1 every reset root takes the raw reset pin and every
clock gate is enabled, so the tester controls reset directly. The SRAMs are
not on the chains and their BIST inputs are tied off. The chip tests the banks
by writing and reading them over the configuration ring (interface, Section
7).

10. Two-cluster test top
========================

The test top ``aplite_pair`` stacks two clusters as the modem does. The
cluster ``u_north`` lies directly on ``u_south``, both in orientation R0, on a
die of 1305.60 x 7348.32 µm that is exactly two outlines tall. The cascade
and ring outputs of ``u_north`` meet the inputs of ``u_south`` by abutment at
y = 3674.16 µm, and the 75 nets there carry no cell and no wire of the test
top. Each cluster has operation ports of its own on the west edge and result
ports on the east edge, each at the height and on the layer of the cluster
pin that it serves. The clocks, the resets, ``scan_en`` and ``test_mode`` are
shared and enter the west edge at the height of the shared edge, halfway
between the two ``core_clk`` pins. The 21 scan chains of each cluster are
brought out on ports of their own (``scan_in_north``, ``scan_out_south`` and
so on), so that a tester can reach either cluster alone.

Strips of 84 sites (40.32 µm) west and east of the clusters hold the port
buffers and the clock trees. The test top's straps are on TopMetal2, east-west
at a 100.8 µm pitch, and join the clusters' TopMetal1 supply pins where they
cross, as the chip's straps will. The test top is synthesized with the cluster
as a black box and laid out from the LEF abstract, the Liberty models and the
GDS of the hand-off (Table 9), with the clusters as fixed macros.

The port budgets are those of Section 7, counted from the mean clock arrival
at the cluster's own registers. The Liberty models cannot carry that arrival,
so the views include it for each corner (2.377 ns slow, 1.524 ns typical and
1.041 ns fast for ``core_clk``, and 2.432, 1.556 and 1.069 ns for
``ring_clk``, on the layout of the release run of release 1.3).
Once the tree is built, the test top's constraints add it to the clock at the
cluster's ``core_clk`` or ``ring_clk`` pin. The two clock trees of the test
top reach both clusters' pins with 767 to 768 ps (``core_clk``) and 1378 ps
(``ring_clk``) of insertion, as the tree builder reports them. The flow
repairs no timing after the tree, because one set of
constraints for both corners can hold only one of these arrivals. Each corner
is judged in a session of its own instead.

The checks of the exit criterion are run by ``make pair-signoff``, which
``make signoff`` calls, for each grade, and summarized in
``runs/pair_signoff.txt`` (150 MHz) and ``runs/pair_signoff_166.txt``
(166 MHz). The sign-off command judges the test top
(``signoff/aplite_pair.toml`` and ``signoff/aplite_pair_166.toml``, run by
``make pair-signoff-run`` after the cluster's whole run of the same grade): placement, macros,
supply grid, routing, antennas, DRC and LVS of the merged GDS; setup, hold,
recovery and removal in func, shift and capture at the slow, typical and fast
corners on the cluster's Liberty views, with clocks, electrical limits,
constraints, constrained paths and exceptions; the crossings at its ports;
its netlist against the synthesized netlist and the RTL; and the level check,
which needs the cluster's own whole run to have passed on the same GDS. The
function, power and record checks do not apply: the test top has no bench,
workload or locked limits of its own.

Three items of that run stay open under rows of ``signoff/pending`` whose
reason starts with ``tool:``, because the command cannot see into the cluster
views: the 225 nets that the test top joins by abutment carry no wire, so its
extraction writes no parasitics for them; 150 of them are ports that lie on
cluster pins, whose port buffers are inside the cluster, where the command
looks for a buffer at the port; and, since the test top has no registers of
its own, the command counts each port delay from the clock at its reference
pin and reads the mean arrival inside the cluster, which the constraints add
from the views, as part of the budget. The project's own checks stand in for
these and cover what the command does not do:

* ``make pair-abutment``: the nets joined by abutment, read from the test
  top's layout, against the sign-off run's counts of nets without
  parasitics and ports without a buffer;
* ``make pair-layout-drc``: the command's DRC takes each cluster as a black
  box that its own run passed (it notes ``black boxes, not checked inside:
  aplite_cluster``), and the layout its deck reads holds only the clusters'
  metal and well shapes near the rest of the layout. This check runs the
  kit's DRC deck, less density and the deck's extra rules, on a window of
  ±30 µm about the shared edge of the merged GDS, with the clusters, slots
  and SRAMs inside;
* ``make pair-compare``: the model run against a flat run of the same netlist
  with the final netlist of the cluster on both instances and of the slot on
  all eight, each with the parasitics from which its views were written at
  that corner, at the slow and fast corners, in func on the functional
  models and in capture on the test-mode models. The reset pins are
  compared with the other ports. Removal at the reset pins is timed in the
  flat run only, since the models carry no removal arc, and is listed as
  skipped. It also compares the clock arrival at each cluster's own
  registers, from which the port budgets count, with the figure that the
  constraints take from the views, and checks that every port without a
  timed path ends at a cluster input that the cluster's configuration lists
  as unread. The 26 bits 207 to 219 of each ``op_bundle`` are such ports:
  no cluster operation reads them, so the cluster's views give their pins a
  capacitance and no arc. Paths that end where a case-analysis constant
  stops the arcs (the test-mode input of a reset root in func) meet no
  check and are left out of the compared rows;
* ``make pair-flat``: the worst setup and hold slack of the flat run over
  all its paths, in func, shift and capture at the slow and fast corners of
  the grade, which must not be negative. The flat run takes the cluster's
  own crossing bounds, the hold checks that they remove and, in func, its
  multicycle paths from the cluster's constraints (20 exceptions on the two
  instances in func, 16 in shift and capture). It times the
  paths between each cluster's top and its slots, which the sign-off run
  sees only through the views, and the reset pins through the reset roots
  in shift and capture.

The sign-off command takes one set of cluster models for all three modes,
so the test top's sign-off run times func, shift and capture on the
functional models. The test-mode reset arcs are judged at the test top by
the capture comparison and by the flat run.

The layout checks below come from the release run of release 1.7
(``81b1da3``), whose test top checks are summarized in
``runs/pair_signoff.txt`` and ``runs/pair_signoff_166.txt``. The sign-off
run of each grade passes ``routing``, ``drc``, ``antenna`` and ``lvs`` on
the merged GDS, and the kit's deck finds no marker in the shared-edge window
(it lists 9 markers within 5 µm of the window's cut edges, which the check
does not judge).
``make pair-abutment`` finds the 225 abutted nets that the sign-off run
counts.

The timing figures of Tables 6 to 8 come from the release run of release
1.7 (``81b1da3``): the test top's whole sign-off run of each grade, and
``make pair-compare`` and ``make pair-flat`` of each grade. Table 6 gives the slack of the test top
from the sign-off run of each grade, on the functional models.

.. table:: Table 6. Test top slack, sign-off run of each grade

   ==================================  ===========  ===========  ===========  =======
   Item                                Slow         Typical      Fast         Limit
   ==================================  ===========  ===========  ===========  =======
   150 MHz, worst setup, func          +0.829 ns    +1.901 ns    +2.493 ns    0
   150 MHz, worst hold, func           +0.472 ns    +0.272 ns    +0.156 ns    0
   150 MHz, worst setup, shift         +15.954 ns   +16.909 ns   +17.484 ns   0
   150 MHz, worst hold, shift          +0.472 ns    +0.272 ns    +0.156 ns    0
   150 MHz, worst setup, capture       +15.954 ns   +16.909 ns   +17.484 ns   0
   150 MHz, worst hold, capture        +0.472 ns    +0.272 ns    +0.156 ns    0
   166 MHz, worst setup, func          +0.193 ns    +0.900 ns    +1.183 ns    0
   166 MHz, worst hold, func           +0.472 ns    +0.272 ns    +0.156 ns    0
   166 MHz, worst setup, shift         +15.954 ns   +16.909 ns   +17.484 ns   0
   166 MHz, worst hold, shift          +0.472 ns    +0.272 ns    +0.156 ns    0
   166 MHz, worst setup, capture       +15.954 ns   +16.909 ns   +17.484 ns   0
   166 MHz, worst hold, capture        +0.472 ns    +0.272 ns    +0.156 ns    0
   ==================================  ===========  ===========  ===========  =======

The test top meets 150 MHz and 166 MHz at every corner, and 25 MHz in shift
and capture. In func, where ``test_mode`` is 0 and the reset pins reach only
the synchronizers, the reset path from ``core_rst_n`` into the clusters has
2.528 ns of slack at the slow corner under its 6.0 ns bound at 166 MHz.

Table 7 compares the slack of the model run with that of the flat run. Each
row gives the worst difference (model less flat) over the paths of its group.
The differences are those of the views and do not depend on the grade: the
comparison of each grade (``make pair-compare`` with ``PAIR_GRADE`` 150 and
166) gave the same figures. In capture every group but the reset pins gives
the figures of func within 0.1 ps.

.. table:: Table 7. Model against flat timing, worst difference in ps

   ======================================  =====  ===========  ==========  ===========  ==========
   Paths                                   Count  Slow setup   Slow hold   Fast setup   Fast hold
   ======================================  =====  ===========  ==========  ===========  ==========
   Across the shared edge                  75     -6.6         +1.2        -2.4         +0.6
   West operation and east result ports    558    -3.6         -1.5        -0.7         -0.6
   South cascade and ring outputs          75     -6.2         -1.3        -1.5         -1.5
   North cascade and ring inputs           75     -1.4         +1.6        -1.2         +1.5
   Reset pins, func                        2      +0.2         none        +0.0         none
   Reset pins, capture                     2      +1.8         skipped     +0.7         skipped
   ======================================  =====  ===========  ==========  ===========  ==========

Every group agrees within the limit of 50 ps, and every driver of both runs
has parasitics. The reset pins have no hold check in func. In capture their
removal is timed in the flat run only (+1.360 ns slow and +0.532 ns fast at
``core_rst_n``), since the models carry no removal arc. The clock reaches the
clusters' own registers from 13.2 ps earlier to 5.5 ps later at the slow
corner, and 3.6 to 10.5 ps later at the fast corner, than the constraints
take from the views; the limit is 50 ps. The 26 operation bits that the
cluster does not read (bits 207 to 219 of each ``op_bundle``) have no timed
path in either run.

The functional reset arcs are written with the synchronizers' clock ideal
(Section 2). A bound that ignores clock latency removes the clock insertion
at the synchronizers from the flat path but not from a setup arc counted
from the propagated clock, which would read about 2.5 ns (slow) and 1.1 ns
(fast) more slack in the model than in the flat run.

Table 8 gives the worst slack of the flat run over all its paths, which
``make pair-flat`` judges. The flat run carries the cluster's crossing bounds
(5.4 ns at 166 MHz and 6.0 ns at 150 MHz), the hold checks that they
remove and, in func, the read word's multicycle paths.

.. table:: Table 8. Flat timing of the test top, worst slack over all paths

   ==============================  ===========  ==========  ===========  ==========
   Grade and mode                  Slow setup   Slow hold   Fast setup   Fast hold
   ==============================  ===========  ==========  ===========  ==========
   150 MHz, func                   +0.799 ns    +0.306 ns   +2.487 ns    +0.106 ns
   150 MHz, shift                  +4.304 ns    +0.307 ns   +5.323 ns    +0.106 ns
   150 MHz, capture                +4.304 ns    +0.306 ns   +5.323 ns    +0.106 ns
   166 MHz, func                   +0.133 ns    +0.306 ns   +1.194 ns    +0.106 ns
   166 MHz, shift                  +3.704 ns    +0.307 ns   +4.723 ns    +0.106 ns
   166 MHz, capture                +3.704 ns    +0.306 ns   +4.723 ns    +0.106 ns
   ==============================  ===========  ==========  ===========  ==========

The worst setup path in func at the slow corner runs from port B of an SRAM
of the north cluster's bank 3 into its ``b_data`` register, and in shift
and capture it is the bounded crossing from ``u_ring.held_address`` to
``u_config.access_address`` at the slow corner. The worst hold path is a
scan path inside a cluster (within ``u_collector`` at the slow corner,
within ``u_load_path`` at the fast corner). The flat run takes the cluster's
crossing exceptions because it times both clusters as one flat netlist, and
without them it would judge the crossing from ``u_config.read_data`` to
``u_ring.word_data`` against one period of a clock that the cluster treats as
unrelated, and the synchronizer ``u_config.u_sync_request.stage1`` against a
hold check that the cluster removes.

Table 9 lists the files that ``make handoff`` copies into ``build/handoff``,
with a SHA-256 manifest of all of them (``MANIFEST.sha256``) and one that
gives each file's grade (``MANIFEST.txt``). The slot's files
are in ``build/handoff/slot``, although the cluster GDS already holds the
slot.

.. table:: Table 9. Hand-off files

   ===========================================  ===================================================
   File                                         Contents
   ===========================================  ===================================================
   ``aplite_cluster.gds``                       final layout with the slots and SRAM macros merged
   ``aplite_cluster.lef``                       abstract with real shapes within 10 µm of the
                                                outline
   ``aplite_cluster_slow.lib``, ``_typ.lib``,   functional timing models, one corner each
   ``_fast.lib``
   ``aplite_cluster_test_slow.lib``,            test-mode timing models, one corner each
   ``_typ.lib``, ``_fast.lib``
   ``aplite_cluster_insertion_slow.txt``,       mean clock arrival at the cluster's own registers
   ``_typ.txt``, ``_fast.txt``
   ``aplite_cluster.v``                         final netlist with the antenna diodes, without
                                                fill
   ``aplite_cluster_slow.spef``,                parasitics of the final layout, one corner each
   ``_typ.spef``, ``_fast.spef``
   ``aplite_cluster_GRADE_func.sdc``,           constraints of each grade (150, 166) and mode,
   ``aplite_cluster_GRADE_shift.sdc``,          resolved on the final layout
   ``aplite_cluster_GRADE_capture.sdc``
   ``MANIFEST.txt``                             each file's SHA-256, grade (150, 166 or both)
                                                and the grade's core period
   ``slot/aplite_slot.*``                       the same files of the slot, without the test-mode
                                                models and the insertion figures
   ===========================================  ===================================================

The SDC files of the hand-off hold the constraints of each grade and mode as
the final layout resolves them, from the level's constraints of the
interface.

11. Speed grades
================

Table 10 gives the two grades. They share the GDS, the LEF, the Liberty
models, the netlist, the parasitics and the insertion figures; only the
constraints differ. The layout is closed at the 166 MHz constraints and
signed off by each grade's own.

.. table:: Table 10. Speed grades

   ============================  =================================  =====================================
   Item                          150 MHz                            166 MHz
   ============================  =================================  =====================================
   ``core_clk`` in ``func``      6.666 ns                           6.0 ns
   Cascade budget, in and out    2.4 ns                             3.3 ns
   West, east, ring budgets      3.0, 2.7, 20 ns                    3.0, 2.7, 20 ns
   Slot port budgets             2.0 ns                             2.0 ns
   Crossing bound                6.0 ns                             5.4 ns
   Shift and capture             25 MHz, both clocks                25 MHz, both clocks
   Constraints (hand-off)        ``aplite_cluster_150_MODE.sdc``    ``aplite_cluster_166_MODE.sdc``
   Sign-off configuration        ``signoff/aplite_cluster.toml``    ``signoff/aplite_cluster_166.toml``
   ============================  =================================  =====================================

The chip uses the constraints of its grade and mode; ``MANIFEST.txt`` of the
hand-off gives each file's grade. The project's constraints select the grade
by ``APLITE_GRADE`` (150 or 166), as the sign-off configurations do, and
stop when it is not set.

In the 166 MHz grade each cluster takes at most 2.5 ns of the cascade hop on
its side (3.3 ns outside), and the plan keeps 0.8 ns of the 5.8 ns for the
difference in clock arrival between two abutted clusters (plan, Section
11.3). On the test top of the release run, whose tree reaches both clusters'
clock pins within a few picoseconds, the 65 cascade paths across the shared
edge have these margins in func (the model run of ``make pair-compare``,
which the flat run matches within 6.6 ps):

.. table:: Table 11. Cascade across the shared edge, worst slack

   ==================================  ==========  ==========
   Item                                150 MHz     166 MHz
   ==================================  ==========  ==========
   Setup, slow corner                  +2.512 ns   +1.846 ns
   Hold, fast corner                   +0.720 ns   +0.720 ns
   ==================================  ==========  ==========

So at 166 MHz the clock of the southern cluster may arrive up to 1.84 ns
before that of the northern one at the slow corner before the hop misses
setup, and up to 0.72 ns after it at the fast corner before it misses hold;
the plan's 0.8 ns at setup is kept. The chip's own balance between the
clusters of a column is to stay within those figures, less its own
uncertainty.

Table 12 gives the power at the FIR workload of the bench (sign-off
``power`` in the release run of ``81b1da3``, slots included, each slot at
its own run's figure). The figure
is that of the typical corner (1.20 V, 25 C), with activity from a
simulation without cell delays, so glitches are left out; leakage is a few
microwatts, and the figure scales with the clock. The SRAMs' share is
fixed by the workload's accesses.

.. table:: Table 12. Power at the FIR workload, release 1.7

   ==============================  ==========  ==========
   Item                            150 MHz     166 MHz
   ==============================  ==========  ==========
   Cluster, slots included         115.8 mW    128.7 mW
   Budget                          116.6 mW    129.5 mW
   Each slot                       19.6 mW     21.8 mW
   The top's own cells             37.3 mW     41.3 mW
   ==============================  ==========  ==========

The top's clock gates (plan, Section 11.4) bring the figure under the
budget. The spare groups of Section 12 and the layouts rebuilt round them
take about 4 mW at each grade; no breakdown of that share was run.

12. Spare cells and metal-only fixes
====================================

The base layers of both levels hold spare cell groups for fixes after a
mask set exists (plan, Section 12). Each group has one scan flop with reset
on a clock tree net, two NAND2, two NOR2, two inverters, a MUX2, an XOR2, an
A21OI, an O21AI, a BUF4 and an antenna diode, with inputs tied low and
outputs open. The slot holds 20 groups and the top 69. In the top, the
flops of the two groups of the die-edge port strips and of seven others,
where no tree net of their clock with a free sink lies within 120 um, hang
on clock branches of their own (``clkbuf_branch_gNN_K`` buffers and
``clknet_branch_gNN`` nets), which the tree does not balance. The branch of
each port strip runs about 1 mm up its center channel with one buffer near
each end. At the slow corner the port strips' flops see the clock 0.65 ns
after the mean arrival at the functional registers, and flops on branch
nets of the tree up to 1.68 ns before it (one timing run of the release
layout of release 1.7), so a fix that uses a spare flop
times its paths like any other (the change stage reports slack at the
touched nets). Spare instances are named
``spare_gNN_ROLE`` and appear in the hand-off netlist, LEF and GDS like any
cell. They are fixed; a chip-level
flow must not remove, resize or move them. ``make spares-slot`` and
``make spares-cluster`` list them on a final layout.

A fix is made as follows. The fix's RTL and testbench changes go as patches
in ``eco/`` that make applies to a copy, which is simulated and
resynthesized to find the logic to change. The change is then written as a
list of pin connections of existing and spare cells (``eco/README.rst``)
and applied by ``make change-LEVEL CHANGE=eco/NAME.changes
CHANGE_VARIANT=NAME`` to the released layout. The stage refuses a list that
adds, removes, moves or resizes a cell, routes only the touched nets, and
writes the variant's GDS, netlist and report. The variant is signed off by
its own configurations in both grades, whose frozen section keeps base
layers, pins, pin order and outline, and its netlist gets the scan checks
(``make check-scan-change-LEVEL``). A changed slot needs new slot views, and
the cluster's abstract and timing views are then written again; the
cluster's own base layers do not change.

13. Open items
==============

These items are open on the layouts of the release run:

* The test top's LVS is the sign-off command's lvs check, with the cluster
  taken as right from its own whole run (Section 10). The kit's LVS deck did
  not finish on the merged two-cluster GDS within 113 minutes and is not
  run.
* The test top's router gets no wide-metal obstructions at the cluster
  edges, as the cluster's router does at the slot edges; the kit's deck
  finds no marker in the test top's windows. A chip that routes in the
  cluster's 10 µm edge band is to keep the kit's wide-metal spacing from the
  shapes of the abstract itself.
* The test top carries no antenna diodes at the cluster pins. The abstract
  gives no antenna figures for the wire inside the cluster, so the sign-off
  command's antenna check on the test top, which passes, sees each such net
  only up to the cluster pin.
* The pitch of the chip's TopMetal2 straps that the IR-drop analysis assumes
  is to be agreed with the chip team.

14. Status
==========

Both levels are laid out on the outline of Section 1. Release 1.7
(``81b1da3``, README) keeps the pins, abstract, RTL and the slot's layout of
release 1.6. Every spare group of the top has its flop, the far ones on
clock branches of their own (Section 12), and the constraints time the read
word of a ring access as three-cycle paths in func (Section 7). Its release
run gives the verdicts that the README lists. The pin offsets of Section 4
are those that the floorplan check reads from the placed cluster. A measured
figure of these notes names the release run that it comes from where that
is not release 1.7's. Every other figure is a target or an estimate from the
plan.
