..
   ===========================================================================
   power_1_4.rst : power recovery at the FIR workload
   ===========================================================================

=========================================
Power recovery at the FIR workload
=========================================

1. Scope
========

Release 1.4 brings the cluster's power at the FIR workload to at most
116.6 mW at 150 MHz and 129.5 mW at 166 MHz, 10% below release 1.3, on the
same outline, pins and testbench, with setup at 6.0 ns at least +0.10 ns at
each level (plan, Section 13; review rows P1 to P7). Power is the sign-off
command's ``power`` check: the final netlist with its typical-corner
parasitics, the activity of the locked testbench's FIR window, and each
slot at its own run's figure. This record gives each step in order.

2. Breakdown of release 1.3
===========================

``scripts/power_breakdown.py`` reads a whole sign-off run (the power
check's per-instance table, the final netlist, the activity and the
figures) and sorts every cell into one group. The clock network is traced
back from every clock pin through buffers, inverters and clock gates. The
switching power of the clock nets is split into the part that charges the
clock pins of registers, gates and macros (from the pins' Liberty
capacitance and the nets' toggle rates) and the rest, which is wire and the
tree's own inputs. A cell of a flattened module takes the unit of the
nearest register or macro that it feeds. The groups must add up to the
run's figure within 0.1%, or the script stops (``make
check-negative-power`` shows it failing on a missing row, an activity line
that does not parse, an unknown cell and a total that disagrees).

The breakdown was run on the release run of ``959e4fb`` at 150 MHz
(``runs/power/breakdown_1_3_cluster.txt``, ``breakdown_1_3_slot.txt``).
The 166 MHz run gives the same shares within 0.1 point. The top's own
52.77 mW and one slot's 19.21 mW divide as follows (mW).

=================================  =======  ======
Group                              Top      Slot
=================================  =======  ======
Clock tree cells                   4.878    0.991
Clock tree wire and cell inputs    4.165    1.515
Register clock pins                2.150    0.661
Clock gates                        0.034    0.117
Registers                          25.787   10.170
Combinational logic                2.907    4.565
Repair and hold buffers            7.335    1.116
Port buffers                       0.650    0.074
SRAMs                              4.862    0.000
=================================  =======  ======

What the breakdown shows:

- At the top, 1,318 registers in 59 groups are clocked every cycle and do
  not change in the FIR window (8.41 mW): the bank output registers of
  port B and the collector's capture registers, the generators' base,
  length, stride, origin and advance, the configuration access registers
  and the load path's ring stages. The bank output registers of port A
  change on 8% of cycles.
- The cascade's middle and write stages and the load path's cascade stages
  follow the cascade data at 0.5 toggles per bit and cycle, while
  ``casc_in_valid`` is high on 16% of cycles. With the repeaters of those
  long nets they make most of the top's 7.3 mW of repair buffers' switching
  (``u_cascade`` 6.40 mW, ``g_port`` 7.71 mW with the transport registers
  towards the slots).
- The SRAMs take 4.86 mW for 5,152 reads and 767 port-B accesses, 12.8 pJ
  an access by the kit's typical view as the command reads it, 3.8% of the
  cluster's figure. That is half the plan's estimate of 10.2 mW (review row
  P5), so more than the 13.0 mW must come from the rest.
- In the slot, the MAC does the FIR's work (10.92 mW, its pipeline clocked
  on 87% of cycles at 0.22 to 0.43 toggles per bit). The cells in front of
  the write-back register (``w_data``, where the ALU, shifter and shuffle
  end) draw 0.67 mW, and 92 control registers idle but clocked every cycle
  0.61 mW.

The work follows from this: clock gates on the idle and the cascade-following
groups at the top first, then the slot's operand isolation, then sizing.

3. The slot
===========

The slot's lever was isolating the ALU, shifter and shuffle from the
operand registers ``s2_a`` and ``s2_b``, which the multiplier reads on
every MAC bundle. The breakdown had given the cells in front of the
write-back register 0.67 mW of the slot's 19.21 mW. Two RTL versions were
built to the routed layout and measured by the command's ``power`` and
``slack`` (``--only``) and by ``make utilization-slot``.

======================================================  =========  ========  ===========  ===============
Slot netlist                                            Power,     Setup at  Utilization  Clock tree wire
                                                        150 MHz    6.0 ns                 (mm)
======================================================  =========  ========  ===========  ===============
Release 1.3                                             19.21 mW   +0.434    67.65%       77.6
Isolation, ALU and readout fields behind seven gates    18.52 mW   +0.444    69.01%       127.3
The same without the five readout gates                 not run    not run   69.10%       not read
Isolation alone (AND gates, one new select register)    not run    not run   69.00%       117.4
======================================================  =========  ========  ===========  ===============

The isolation works (the bench, mutants and the equivalence of the
synthesized netlist pass, and the power falls by 0.69 mW a slot), but
every changed netlist routed above the slot's 68.5%. The release 1.3 RTL
run through the same flow again gives 67.65% and 77.6 mm of clock wire,
so the flow repeats exactly; with any of the changes the tree builder
grouped the 3,018 registers differently (464 leaf buffers against 420,
more of them driving fewer than eight pins) and the tree took 3,200 to
4,500 um2 more. Synthesis added 2,700 um2 with all changes. The slot
therefore stays release 1.3's, RTL and layout, and P1 is left open: the
budget is met at the top. Recovering the slot's tree area, for instance by
clustering limits in the tree builder, is the way to take the 0.69 mW.

4. The top
==========

Each change below was built to the routed layout of the cluster (slots
of release 1.3) and measured with the command's ``power`` at both grades
and ``slack`` and ``electrical`` at 6.0 ns, each in its own ``--out``.

=====================================================  =========  =========  ========  ===========
Trial                                                  150 MHz    166 MHz    Setup at  Top
                                                                             6.0 ns    utilization
=====================================================  =========  =========  ========  ===========
Release 1.3                                            129.61 mW  143.94 mW  +0.161    62.32%
Cascade, load path, bank outputs, transport words      117.48 mW  130.45 mW  +0.106    62.28%
All gates (generators, configuration, collector)       not run    not run    -0.48 *   63.08%
Hold repair at global routing limited, capture split   112.34 mW  124.75 mW  -0.215    62.02%
Configuration words ungated again                      112.69 mW  125.14 mW  +0.098    61.74%
Routed ECO without downsizing                          112.87 mW  125.33 mW  +0.148    62.45%
Generator gates open in reset (step 5)                 not run    not run    -0.021    not read
Capture words without reset, two ECO rounds (step 6)   111.36 mW  123.66 mW  +0.119    61.36%
=====================================================  =========  =========  ========  ===========

On the generator change's layout the recovery into the capture words read
-0.245 ns as well; that run was stopped (step 6).

(*) before the routed ECO; that layout failed utilization and was not
taken further.

- With every gate in, global routing's repair added 2,283 hold buffers
  (278 in release 1.3), 31,000 um2, and the top routed at 63.08%. Its
  estimate put the gated branches up to 0.47 ns later at the fast corner
  than the routed layout had them: the collector's capture gate drove one
  branch to registers beside all four slots (2.5 mm) and came 0.95 ns
  after the gate against 0.51 ns once routed. Sign-off then read 0.58 to
  0.86 ns of hold slack on paths with two of those buffers. The capture
  now has a gate and an enable register for each slot's word, and global
  routing repairs only hold misses beyond -0.5 ns; the tree stage and the
  routed ECO repair hold as before.
- Behind its gate the configuration read word's branch came 0.27 ns
  before the select register's clock, and the read mux missed setup at
  6.0 ns by 0.215 ns. The configuration unit's access and read words load
  every cycle again, which cost 0.35 mW between the two trials.
- The routed ECO's setup repair had taken the cascade input's second
  buffer from buf_4 to buf_2 on the estimate of rerouted nets, and
  sign-off read that port path at +0.098 ns, under the 0.10 ns goal. The
  ECO now sizes cells up only; the same layout then reads +0.148 ns.
- The ECO's own power recovery, tried on the release 1.3 layout at a
  0.17 ns aim, resized 1,447 cells and took the top from 38.6 to 38.4 mW
  in the flow's estimate at slow: 0.5%, not worth the rerouting. No cell
  is downsized and no buffer removed for power.
- Weighing area less against slack in the ECO (``set_opt_config
  -area_per_period 20``) made its setup repair stop earlier (-0.056 ns by
  its own estimate) and was dropped.

5. Gate-level runs from random start states
===========================================

The first release run of the gated top (commit ``95fd675``, stopped
after the slot's whole runs) failed the slot's ``gatesim`` check in the
runs ``ring`` and ``collide`` from one of the three random start states,
at both grades (14 of 18 items). The slot's gate-level runs simulate the
top as RTL, so the cause lay in the top. Runs of the RTL testbench in the
same simulator from the same start (seed 3) failed alike, and opening one
unit's new gates at a time showed the cause: the generators' settings,
now behind a gate that a ring write opens, kept their start state through
reset, because a simulator applies an asynchronous reset only on an edge
of the reset or the clock, and the gate stayed shut from power-up. The
``ring`` run read those settings back, and ``collide`` used a generator
whose settings the test leaves at their reset values. In silicon the
reset acts without a clock. The generators' gates now also open while
their unit is in reset (``config_enable[set] | !rst_n``); with that
change all nine testbench runs pass from each of three random starts in
that simulator. Read from the RTL, every other gated group is loaded
before any port or later stage uses it, so its start state is never seen;
the release run's gate-level runs of both levels check that.

6. The last trial
=================

The generators' change of step 5, one OR gate on eight enables, moved the
layout as much as any larger change had: after the routed ECO, sign-off
read the cascade input at -0.021 ns and the reset release into the
collector's capture words at -0.245 ns (recovery), where the layout
before had +0.148 and +0.587 ns. The capture words sit beside the four
slots, at the far ends of the collector's reset tree, and are read only
after a capture, so they lost their reset. The routed ECO now runs two
rounds: the second repairs on the sign-off extraction of the nets that
the first rerouted and could only estimate. That layout (the RTL and flow
of the release commit) reads:

==========================================  ==========  ==========
Sign-off (``--only``), cluster              150 MHz     166 MHz
==========================================  ==========  ==========
Power at the workload                       111.36 mW   123.66 mW
Setup, func, slow                                       +0.119 ns
Hold, func, fast                                        +0.103 ns
Recovery, func, slow                                    +0.406 ns
``gatesim`` (18 runs)                       pass
``electrical``, ``clocks``                              pass
==========================================  ==========  ==========

The top's own power fell from 52.77 to 34.52 mW at 150 MHz, and its
registers from 25.79 to 15.27 mW. The release run follows in
``runs/release_1_4.rst``.
