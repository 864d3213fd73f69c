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
