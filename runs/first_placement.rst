..
   ===========================================================================
   first_placement.rst : first synthesis and placement of both levels
   ===========================================================================

==========================================
Run record: first synthesis and placement
==========================================

1. Cell counts
==============

The first synthesis of both levels (commit ``6256ea1``, medium effort,
registers kept, slow corner) gave 22,719 cells for the slot, 3,017 of them
registers, and 24,219 for the top with the slots as black boxes (the SRAMs
and slot boxes counted). After the top's RTL replaced its result FIFO by
row registers and gated its queue (commit ``54dcda2``), the CI trial at
``7447c87`` gave 22,528 and 16,809.

Table 1 gives the totals for each slot count at these figures.

.. table:: Table 1. Cells by slot count

   ==========  ======================  ======================
   Slots       ``6256ea1`` counts      ``7447c87`` counts
   ==========  ======================  ======================
   4           115,095                 106,921
   5           about 138,000           about 130,000
   ==========  ======================  ======================

The plan's rule takes the count nearest 128,000, which is 5 slots at both
sets of figures. A timing-driven synthesis of the slot alone gave 25,804
cells, which makes the 4-slot total about 120,000 and nearest. The slot
count therefore stays at 4 until the synthesis setting that closes timing at
both levels is fixed. A change to 5 slots would move the floorplan, the
bundle width and the bank schedule of the FIR, and would need its own review.

The counts were not padded or cut. The slot's area per cell is 14.8 um2
against the plan's 18 um2, with 3,017 registers. The top fell from 24,219 to
16,809 cells when its result FIFO became row registers behind clock gates.
Why the slot lies 13% under its estimate has not been analysed further.

2. Placement
============

Both levels were placed in the CI trial of ``7447c87``. The slot met timing
with +0.379 ns at the slow corner. The cluster missed by 2.527 ns. These are
the worst endpoints of the cluster's slow-corner report:

::

   slack stages  start                                   end
  -2.527     19  u_config.access_state[2]$_DFFE_PN0P_/Q  u_config.read_data[22]$_DFFE_PP_/D
  -1.644     15  test_mode                               g_slot3.u_slot3/rst_n
  -1.333     14  test_mode                               u_slot1/rst_n
  -1.011     30  test_mode                               u_collector.capture_data[138]$_DFF_PN0_/RESET_B
  -0.877      9  u_bank0.b_data[14]$_DFF_PN0_/Q          u_config.read_data[14]$_DFFE_PP_/D

The register read multiplexer of the configuration block gathers every
readable register of the top in one cycle, from the generators in both logic
columns and from the banks' port B, so its paths cross the band. The
``test_mode`` paths are timed because the flow runs the merged mode, in which
``test_mode`` is free, and the reset-root multiplexers then carry it across
the die to the slots.

3. Slot order and flop size
===========================

The floorplan check (``make check-floorplan-cluster``) failed on the trial of
``7447c87`` on two counts. The macro script sorted the slot instances by name,
so ``g_slot2.u_slot2`` and ``g_slot3.u_slot3`` came ahead of ``u_slot0`` and
the two pairs of slots were placed in each other's quadrants. Placement
repair had also upsized 43 slot flops and 151 top flops to
``sg13g2_sdfrbpq_2``, against the plan's single scan flop. Commit ``614e230``
sorts the slots by number and bars the larger flop.

The trial of ``efa4de0`` then passed the floorplan check at both levels, but
the cluster's placed slack fell from -2.527 to -3.306 ns. With slots 0 and 1
now north of the band, as the plan has them, the worst paths are:

::

   slack stages  start                                          end
  -3.306     26  test_mode                                      u_slot1/rst_n
  -2.744     36  core_rst_n                                     u_slot1/rst_n
  -2.112     20  test_mode                                      u_slot1/test_mode
  -1.690     10  u_load_path.cascade_hit_output[1]$_DFF_PN0_/Q  g_port[0].u_port.slot_ld_data[16]$_DFF_PN0_/D

The first three exist only in the flow's merged mode, in which ``test_mode``
is free and the reset-root multiplexers pass the raw reset pin to the slots.
The fourth is a functional path, from the read crossbar's register to the
transport register next to slot 0, across about 1.5 mm. Both figures are
before timing repair, which the flow runs after the clock tree.

4. test_mode in the flow's mode
===============================

Commit ``f812c59`` holds ``test_mode`` at 0 in the flow's merged mode, since
its paths belong to shift mode at 25 MHz, which sign-off times. The trial of
``f812c59`` placed the cluster at -1.943 ns (TNS -64.46 ns, from -328.36):

::

   slack stages  start                                          end
  -1.943     13  u_load_path.cascade_hit_output[3]$_DFF_PN0_/Q  g_port[3].u_port.slot_ld_data[42]$_DFF_PN0_/D
  -1.749     18  u_cascade.write_bank[0]$_DFF_PN0_/Q            u_bank3.u_sram_hi.u_macro/B_DIN[31]
  -1.675     11  u_load_path.cascade_hit_output[2]$_DFF_PN0_/Q  g_port[3].u_port.slot_ld_data[13]$_DFF_PN0_/D

The forwarding select of the read crossbar is registered, and the data
multiplexer behind it sits in the transport cycle, so that cycle carries
logic and 1.5 mm of wire. The cascade capture drives the port-B data of all
four banks from one register.

5. Next
=======

The read crossbar's data multiplexer moves into the crossbar stage, so that
the transport cycle carries wire only, and the cascade capture gets a port-B
register per bank pair. Neither has been run yet.
