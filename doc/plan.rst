..
   ===========================================================================
   plan.rst : architecture, floorplan and clocking of the cluster
   ===========================================================================

=============================
Aplite-DSP cluster: plan
=============================

1. Overview
===========

The Aplite-DSP cluster is a partitioned-SIMD VLIW execution block for the
baseband DSP of a LEO terminal modem. It is hardened on IHP SG13G2 as a macro
that runs at 150 MHz at the slow corner (1.08 V, 125 °C) and abuts copies of
itself on its north and south edges. The modem places two clusters in one
column between its digital front end on the west and its LDPC decoder on the
east, and a later part places three.

The design has two levels. The slot (``aplite_slot``) is a hardened partition
that is placed four times, as ``u_slot0`` to ``u_slot3``. The top
(``aplite_cluster``) contains its own logic, eight SRAM macros and the four
slots. Each level is signed off under its module name against the
specification's limits for that level. The slot count is the parameter
``NUM_SLOTS``. The requirements plan it at 4 and accept 2 to 5, and it is 4,
for the reason given in Section 11.1.

The behaviour at the ports and registers (formats, latencies, the bank map,
the register map and the resets) is specified in "Aplite-DSP cluster:
interface". Sizes, delays and areas in this document are estimates from the
kit's libraries and the floorplan of Section 7 unless a line gives another
source. Measured figures are kept in the run records.

2. Operation
============

2.1 Data flow
-------------

The chip's sequencer sends one bundle per cycle over the operation port on the
west edge. A bundle holds four 48-bit slot operations and one 32-bit cluster
operation. It transfers only on a rising edge at which ``op_valid`` and
``op_ready`` are both 1, waits in the dispatch queue, and issues to all four
slots in the same cycle. Slot ``k`` executes its operation on its own register
file and accumulators. The operation may carry one 64-bit load, which address
generator ``k`` resolves in the banks, and one 64-bit result, which joins the
result stream to the east pins.

The slots have no interlocks. Every operation class has a fixed latency in
bundles, and the sequencer schedules around it under the legality rule of the
interface (Section 3.2). Issue stalls when the result credits run out or a
``WAIT`` is not yet satisfied. A stall delays later bundles and changes no
result.

Sample words enter from the north on the 64-bit cascade and leave south three
cycles later. Each word is also written once into the sample ring of the
banks. Coefficients and settings arrive over the configuration ring, which
runs on its own 25 MHz clock. Ring packets are framed by a first-byte flag and
address a cluster by hop count. Identical clusters in a column therefore need
no identity strap.

2.2 FIR mapping and throughput
------------------------------

The workload that sizes the design is a 256-tap complex FIR, computed
output-parallel. Slot ``k`` computes the output pair ``y[n+2k]`` and
``y[n+2k+1]`` on its two accumulator pairs with one complex MAC per cycle,
alternating between the two outputs. One pair takes 2 x 256 = 512 cycles.

A 64-bit word holds two complex samples or two complex coefficients. One pair
needs the 256 coefficients (128 words) and the 257 samples ``x[n+2k-255]`` to
``x[n+2k+1]``, which span 129 words for either parity of ``n``. That is 257
loads in 512 cycles, about half of the one load that each bundle can carry.
All four slots load the same coefficient word in the same bundle, which the
crossbar serves as one broadcast read. Their sample loads fall on four
consecutive words, which the interleaving places in four different banks, and
the workload has no bank conflicts.

One pair follows the next without a gap. The first MAC of a new pair carries
the ``replace`` modifier and needs no cycle to clear the accumulator. The
readout of the finished pair travels in that same bundle, because a readout
takes the accumulators in S5 as they stand before the bundle's own MAC. All
four slots read out in one bundle, a readout round, and their four words leave
in slot order. The four slots therefore deliver eight outputs every 512
cycles, one output every 64 cycles, which is the specification's rate with no
margin.

The workload testbench prints ``FIGURE fir_cycles_per_output N``. ``N`` is the
number of cycles from the first result word of the first readout round to the
first result word of the last round, divided by the number of outputs of the
rounds before the last. A run covers at least 16 such outputs of both parities
and at least three sample blocks, and ``N`` must not exceed 64.

3. Levels and partitions
========================

3.1 Slot
--------

The slot executes one 48-bit operation per cycle. Table 1 lists its units.

.. table:: Table 1. Slot units

   ==============  ==========================================================
   Unit            Contents
   ==============  ==========================================================
   Register file   16 x 64-bit flip-flops, two read ports (each one register
                   or an even/odd pair), an execute write port and a load
                   write port, one clock gate per register
   Multipliers     four 16 x 16 radix-4 Booth multipliers, each splittable
                   into two 8 x 8, carry-save trees, complex combine, product
                   carry-propagate adders
   Accumulators    four 40-bit accumulators with 8 guard bits, split into
                   eight 20-bit accumulators in 8-bit mode
   ALU             packed add, subtract and compare in 16-bit or 8-bit lanes,
                   shifts, saturation, byte lane shuffle
   Narrowing       accumulator to 16 bits with round-half-even, then
                   saturation
   Control         decode, writeback arbitration, clock gate enables
   ==============  ==========================================================

Every slot input is captured by a register in the slot, and every output
leaves a register. The top drives each slot input from a transport register
placed next to the slot's pins. The 192 pins lie on the slot's inner edge,
which faces the bank band, from 8 to 252 µm from the slot's outer corner, so
that all of them lie over the adjacent logic column (Section 7.3).

3.2 Top
-------

Table 2 lists the top's units.

.. table:: Table 2. Top units

   ==================  ======================================================
   Unit                Contents
   ==================  ======================================================
   Dispatch queue      input register at the west pins, four-entry queue,
                       registered ``op_ready``, result credit counter, issue
                       register
   Operation path      per slot a transport register next to the slot's
                       pins (Section 4.1)
   Address generators  four modulo generators, each with a sample pointer set
                       and a coefficient pointer set
   Banks               four 64-bit banks, each two SRAM wrappers with input
                       registers and a register at the macro output pins
   Crossbars           address crossbar with broadcast and conflict
                       detection, 4 x 4 64-bit read crossbar with collision
                       forwarding
   Cascade             three register stages, sample write pointer, block
                       counter, overrun flag
   Ring node           framed packet logic on ``ring_clk``, registers at the
                       north and south pins, handshake to the configuration
                       registers, status counters
   Result collector    merge in slot order, 16 x 64-bit FIFO, output register
                       at the east pins, credit return
   Reset and test      reset synchronizers with test bypass, distribution
                       registers
   ==================  ======================================================

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers (``aplite_sram_2p``, ``aplite_clock_gate``, ``aplite_sync`` and
``aplite_reset_sync``).

``op_ready`` leaves a register. It falls while the queue, the bundle in the
input register and the bundle transferring in the same cycle would leave no
place for one more. The spare entries thus cover only the cluster's input
pipeline. ``res_ready`` drives the load enable of the output register at the
east pins directly, and the FIFO refills that register through a registered
path. No word is then lost or repeated when ``res_ready`` changes.

3.3 Banks
---------

Each bank is two RM_IHPSG13_2P_256x32_c2_bm_bist macros, which hold bits 31:0
and 63:32 of its 256 rows. Word ``w`` lies in bank ``w mod 4`` at row ``w div
4``, and the regions are given in the interface (Section 6.1). Port A serves
slot loads. Port B takes cascade writes first and ring writes when the cascade
leaves it free, so a ring write waits one cycle at most. ``A_DLY`` and
``B_DLY`` are tied to 1 and the BIST inputs are tied off, as the macro's
datasheet requires.

The macro has no conflict handling, and the crossbars produce the outcomes
that the interface specifies (Section 6.2). The address crossbar detects a
broadcast (every slot of a bank on one word) and a conflict (different rows of
one bank). In a conflict every slot on that bank receives the row of the
lowest-numbered one, and the sticky ``conflict`` flag is set. A port A read
and a port B write of one row in the same cycle give undefined read data, so
the read crossbar stage replaces the data with the write data, which is held
until then.

4. Pipeline
===========

Cycles count from the issue cycle ``I``, in which a bundle sits in the issue
register and does not stall. The cycle given for a stage is the cycle in which
its logic works, and its result is loaded into the next register at the end of
that cycle.

4.1 Top and load path
---------------------

Table 3 gives the path of one bundle through the top and of its loads.

.. table:: Table 3. Top pipeline

   =======  ==========================================  ==============================================
   Cycle    Operation                                   Load
   =======  ==========================================  ==============================================
   I-2      input register at the west pins
   I-1      dispatch queue, issue register
   I        issue, cluster operation                    address generation, pointer update
   I+1      transport register at the slot's pins       address crossbar, macro clock edge at the end
   I+2      slot operation register (S0), decode        macro access into the register at its pins
   I+3      S1 register read and bypass                 read crossbar, collision forwarding
   I+4      S2                                          transport register at the slot's pins
   I+5      S3, register file write at the end          slot load register, register file write at the end
   =======  ==========================================  ==============================================

The loads of a bundle reach the banks at the end of ``I+1``, which is the
cycle that the interface relates to cascade writes (Section 6.4). The load
data sits in the slot load register in ``I+5`` for every slot and bank, and is
written into the register file at the end of that cycle, within the
specification's bound of five cycles from issue.

At the slot's pins the load data thus arrives three cycles after its
operation. The slot reads its registers (S1) in ``I+3``, so a bundle issued two
cycles after a load reads in the cycle in which that load sits in the slot
load register, and the bypass from that register gives loads the latency of 2
bundles that the interface states (Section 3.2). ALU results are written at
the end of S3 together with the loads of the same bundle, and the bypass from
the S3 result register gives ALU operations the same latency.

Results leave each slot's output register in ``I+10`` and reach the result
collector, which merges them in slot order into the FIFO. Issue takes one
credit for each result word of a bundle, and each word that leaves the FIFO
returns one.

4.2 Slot
--------

Table 4 gives the slot's stages.

.. table:: Table 4. Slot pipeline

   ======  =====  ===================================================  ===============================
   Stage   Cycle  MAC path                                             ALU and result path
   ======  =====  ===================================================  ===============================
   S0      I+2    operation register, decode                           operation register, decode
   S1      I+3    register read and bypass                             register read and bypass
   S2      I+4    Booth recoding, partial products, first compression  execute
   S3      I+5    compression to carry-save, complex combine           writeback
   S4      I+6    product carry-propagate add                          register result carried along
   S5      I+7    accumulate loop, accumulator readout                 register result carried along
   S6      I+8    narrowing shift and rounding                         register result carried along
   S7      I+9    narrowing saturation                                 result select
   Output  I+10   result word and ``sat_flag`` at the slot's pins
   ======  =====  ===================================================  ===============================

In complex mode the four multipliers form the four products of one 16-bit
complex pair, and S3 merges them into two carry-save terms (real and
imaginary) for an accumulator pair. In 16-bit mode each multiplier feeds its
own accumulator, and in 8-bit mode each forms two 8 x 8 products for two
20-bit accumulators. S4 resolves each carry-save term into a two's-complement
product, because the carries of a carry-save sum do not show the overflow of
accumulator plus product. An accumulator of 2^39-1 plus a zero product held as
all ones plus one would otherwise saturate falsely.

The accumulate loop in S5 is the critical path of the design. In one cycle it
adds the accumulator and the product at 40 bits with a parallel prefix adder,
takes overflow from the carries into and out of the sign bit (bit 39, or bits
19 and 39 with the carry cut at bit 20 in 8-bit mode), and selects the
saturated value. Dependent saturating accumulates can therefore issue every
cycle. Narrowing works with one bit above the accumulator width and narrows
the largest accumulator to +32767 without wrapping. A register result
(``res_kind`` = 1) is read in S1 and carried beside the MAC path. All results
then leave the slot at the same stage and in bundle order. The arithmetic
structures follow the reference documents of Section 13.

4.3 Accumulate loop budget
--------------------------

Table 5 derives the time that the accumulate loop has for logic and wire at
the slow corner.

.. table:: Table 5. Accumulate loop budget

   ==========================================  ==========  ===========================
   Item                                        Time (ns)   Source
   ==========================================  ==========  ===========================
   Period                                       6.666      specification
   Setup uncertainty                           -0.20       specification
   Clock-to-output of the accumulator flop     -0.60       slow library, estimate
   Setup of the accumulator flop               -0.40       slow library, estimate
   Left before derate                           5.47
   Left after the 5% late derate (/ 1.05)       5.2
   ==========================================  ==========  ===========================

The 5.2 ns must cover the 40-bit prefix add (about eight logic levels), the
overflow detection and the saturation select with its fanout to 40 bits. That
is about eleven levels, or about 0.47 ns a level (estimate).

4.4 SRAM read budget
--------------------

The macro's clock-to-output is 5.32 ns at the slow corner, most of the 6.666
ns period. The SRAM clock pins are therefore left off the tree during clock
tree synthesis and joined afterwards to a node about 0.8 ns ahead of the leaf
buffers of the output registers. That node is a net of the free core clock
tree, which the clock port reaches through buffers and inverters alone,
never a branch behind a clock gate or a net of the ring clock's tree.
Table 6 derives what remains.

.. table:: Table 6. SRAM read budget

   ==================================================  ==========  ===========================
   Item                                                Time (ns)   Source
   ==================================================  ==========  ===========================
   Period                                               6.666      specification
   SRAM clock ahead of the output registers' clock     +0.80       estimate
   Setup uncertainty                                   -0.20       specification
   Clock-to-output at the slow corner                  -5.32       macro library
   Rise with clock slew and load, to the table's end   -0.25       macro library
   5% late derate on the clock-to-output               -0.28
   Setup of the output register                        -0.33       slow library, estimate
   Left for the wire from the macro pins               about 1.1
   ==================================================  ==========  ===========================

The output register therefore sits at the macro's output pins with no logic
ahead of it, and the read crossbar has a cycle of its own. The early SRAM
clock takes its 0.8 ns from the address crossbar stage into the macro. The
macro's input hold times are several hundred picoseconds, and hold into the
macro is checked at the fast corner once its clock pins are joined.

5. Clocks and modes
===================

Table 7 lists the clocks. SDC clock names equal the clock port names
(``core_clk`` and ``ring_clk`` in the top, ``clk`` in the slot).

.. table:: Table 7. Clocks

   ============  ================  ===========  ==============================
   Clock         Mode              Period (ns)  Setup / hold uncertainty (ns)
   ============  ================  ===========  ==============================
   ``core_clk``  func, 150 MHz      6.666       0.20 / 0.05
   ``core_clk``  func, 166 MHz      6.0         0.20 / 0.05
   ``core_clk``  shift, capture    40.0         0.20 / 0.05
   ``ring_clk``  all               40.0         1.00 / 0.05
   ============  ================  ===========  ==============================

The block has two speed grades on one layout: 150 MHz (6.666 ns) and
166 MHz (6.0 ns) in ``func``; Section 11.3 gives what the faster grade
changes. Both grades run scan shift and capture at 25 MHz.

The mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. The mode ``shift``
holds both at 1 and runs both clocks at 25 MHz. All timing carries 5% OCV
derates, early and late, on cells and nets.

The two clocks are asynchronous and are constrained as such. Every crossing
uses the synchronizer wrapper or a request and acknowledge handshake with held
data. The handshake carries ring accesses to the registers and banks and their
read data back, and the synchronizer carries the core's reset state to the
ring node, which drops and counts accesses to the core while it is in reset.

6. Resets
=========

Each reset is asserted asynchronously and released through a reset
synchronizer in its own domain. The core reset then passes through
distribution registers of equal depth to the top's units and to each slot,
where the slot captures it in a register, so that every unit leaves reset in
the same cycle. In ``test_mode`` a multiplexer at each reset root (the
synchronizer outputs, the distribution registers and the slot's reset capture)
selects the raw reset pin. A shift then never resets a chain, and the tester
controls reset.

A reset of one domain alone returns that domain and its half of every crossing
to idle. The other domain keeps running and sees the crossing as not ready
until the reset domain has left reset. The address and data registers of the
ring-to-core handshake have no reset and are not reloaded until the core has
seen the request fall, and the core therefore cannot perform a write that
mixes old and new values. No port accepts a transfer while the logic behind it
is in reset.

The three cascade stages have no reset and keep forwarding through a core
reset of their cluster to the clusters south of it. Their valid bits are known
three cycles after ``casc_in_valid`` is. Sample capture is held idle in reset
and stays idle until a ``CAPTURE`` restarts it at word 0.

The interface gives each reset a minimum length of 320 ns (Section 8). For the
core reset that is 48 ``core_clk`` and 8 ``ring_clk`` periods. It covers the
synchronizer, the distribution registers, the cascade flush and twice the four
ring periods that the ring side of the handshake needs to see the request
fall.

7. Floorplan
============

7.1 Arrangement
---------------

The floorplan follows the data flow. The banks sit in a band across the middle
of the die, and each slot touches that band. Slots 0 and 1 lie north of the
band and slots 2 and 3 south of it, side by side, with a channel between the
two columns. Slot 1 is mirrored about the y axis, slot 2 about the x axis, and
slot 3 is rotated by 180°, so that every slot's pin edge faces the band and a
logic column. Banks 0 and 1 are the northern pair and banks 2 and 3 the
southern pair.

7.2 Outline
-----------

The outline is sized from the routed cell areas of both levels over the
utilization targets of 68% in the slots and 62% in the top. Every edge lies
on the row (3.78 µm) and site (0.48 µm) grid, and each outline, the die's and
every slot's, has an even number of rows. The rails on the north and south
edges then carry the same supply (VSS, with the first row unflipped). A copy
stacked directly on another puts its edge rail on a rail of the same net, and
a slot keeps its rail order when it is mirrored about the x axis. An odd count
such as 973 rows would put VDD against VSS where two unflipped copies abut.

7.2.1 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``33e7f42``, and the outline was fixed then from
the routed areas of that RTL (layouts of commit ``900ae88``, ``make
utilization-outline``). Those first layouts were made on a larger trial
outline, and the run records keep their figures. The outline is derived in
these steps:

#. Slot area. The slot's 407,393 µm² of routed cells need 599,107 µm² at
   68%. The slot is 1,234 sites by 268 rows (592.32 x 1013.04 µm), which give
   600,044 µm² and a utilization of 67.9%. No smaller even row count keeps
   the slot at or under 68% at this width.
#. Width. Two slot columns of 1,234 sites, a channel of 83 sites (39.84 µm,
   within the specification's 40 µm) and one spare site at the east edge make
   2,552 sites, 1224.96 µm.
#. Height. Three times the width is 3674.88 µm or 972.2 rows. The even count
   below it is 972 rows, 3674.16 µm, which keeps the aspect just under 3.0
   (2.999) with the long axis north-south.
#. Band. The slots lie against the north and south edges. 972 rows less two
   slots (536 rows) leave 436 rows, 1648.08 µm. The band holds two edge
   strips of 30.24 µm and four banks of 2 x 136.97 + 86 = 359.94 µm, 1500.24
   µm in all. The banks are placed at a pitch of (1648.08 - 2 x 30.24) / 4 =
   396.90 µm (105 rows), which leaves 36.96 µm between two banks and about 18
   µm between an outer bank and its edge strip. The pin channel inside a bank
   is 86 µm, widened from the first 60 µm because the read crossbar's wires
   overflowed it (see the run record of the first routing).
#. Top. The die less the four slot outlines leaves 4.501 - 2.400 = 2.101 mm²
   for the top. Its 528,266 µm² of routed cells and the eight macros (8 x
   702.83 x 136.97 µm = 0.770 mm²), 1,298,399 µm² together, fill 61.8% of it,
   under the 62% target, which would need 2.094 mm².
#. Die. 1224.96 x 3674.16 µm = 4.50 mm², within the specification's 7 mm².

The slot width is the smallest that keeps the top at or under its target. One
site less (1,233) gives a die of 970 rows and 62.1% in the top. Table 7a
gives the result.

.. table:: Table 7a. Outline at RTL freeze

   ========  ======  =====  =============  ===========  ===========
   Region    Sites   Rows   Width (µm)     Height (µm)  Utilization
   ========  ======  =====  =============  ===========  ===========
   Slot      1,234   268    592.32         1013.04      67.9%
   Die       2,552   972    1224.96        3674.16      (4.50 mm²)
   Top                                                  61.8%
   ========  ======  =====  =============  ===========  ===========

The north slots start on row 704 (y = 2661.12 µm) and the south slots on row
0. Both are even, so the slots' rails continue the phase of the top's rows and
their outer rails lie on the die's VSS edge rails. The slots of two stacked
clusters therefore abut on a shared VSS rail with no channel between them.

7.3 Regions
-----------

Table 8 gives the regions. Coordinates are in µm from the die's southwest
corner.

.. table:: Table 8. Floorplan regions

   ==================  ======================  =================================================
   Region              Size (µm)               Position and contents
   ==================  ======================  =================================================
   Die                 1224.96 x 3674.16       2,552 sites by 972 rows, 4.50 mm²
   Slots 0 and 1       592.32 x 1013.04 each   1,234 sites by 268 rows, at x = 0 and 632.16,
                                               y = 2661.12 to 3674.16
   Slots 2 and 3       592.32 x 1013.04 each   at x = 0 and 632.16, y = 0 to 1013.04
   Center channels     39.84 wide              x = 592.32 to 632.16, between the slot
                                               columns north and south of the band: cascade
                                               and ring wires, and a short strip at the die
                                               edge with the port buffers of the north or
                                               south pins
   Bank band           1224.96 x 1648.08       y = 1013.04 to 2661.12
   Edge strips         1224.96 x 30.24 each    along the band's north and south edges, where
                                               the cascade and ring wires turn west and the
                                               cascade and ring registers of the north and
                                               south pins stand
   SRAM column         702.83 wide             x = 261.12 to 963.95: four banks north to
                                               south at a pitch of 396.90 µm, each two
                                               macros whose pin edges face an 86 µm pin
                                               channel
   West logic column   261.12 wide             dispatch queue, address generators 0 and 2,
                                               read crossbar outputs for slots 0 and 2,
                                               cascade middle stage, ring node, reset and
                                               test
   East logic column   261.01 wide             result collector, address generators 1 and 3,
                                               read crossbar outputs for slots 1 and 3
   ==================  ======================  =================================================

The spare site lies between the east slots and the die's east edge. The
lower macro of bank 0 (MX) lies at y = 2252.88 µm and its upper macro (R0) at
y = 2475.85 µm, and each bank to the south lies 396.90 µm lower. The SRAM
column is centered on the die and snapped to the site grid.

The slot pins lie from 8 to 252 µm from the slot's corner at the die's west
or east edge, which is x = 8 to 252 µm for slots 0 and 2 and x = 972.48 to
1216.48 µm for slots 1 and 3. The 192 pins end 9.12 µm (west) and 8.53 µm
(east) short of the SRAM column, so each transport register stands next to
its pin in a logic column.

Each center channel carries the cascade and ring wires between the die edge
and the band on Metal2 and Metal4. A short strip at the die edge holds the
port buffers of that edge's 75 pins, the input buffers at the north edge and
the output buffers at the south edge. Each north pin then loads one gate and
each south pin is driven by one, and the cluster's timing model sees a gate
at the pin in place of about 1 mm of channel wire. The rest of each channel holds no cells, because
cells there would take the tracks of those wires. The strip's depth is set in
the flow's settings.

Because the SRAMs block Metal1 to Metal4, signals that cross the band between
the logic columns run in the pin channels. The operation, clock, reset and
test pins lie on the west edge and the result pins on the east edge, both
within the band's height. The cascade and ring pins lie on the north and south
edges within the center channel, on Metal4 at x = 593.76 to 629.28 µm, each
south pin at the x offset of its north counterpart. Each of those edges has 75
pins, which take 75 of the channel's 83 Metal4 tracks. The pin sides and
layers are listed in "Aplite-DSP cluster: integration notes" (Section 4).

7.4 Long wires
--------------

The cascade and the load path cross the die on wires that take a large part
of a cycle. A buffered wire is taken at 0.7 ns a millimetre at the slow
corner: a sg13g2_buf_4 every 0.5 mm drives about 0.09 pF of Metal2 to Metal4
wire in about 0.30 ns, and the wire adds about 0.05 ns (estimates from the
kit's slow library and the flow's wire resistance and capacitance). Lengths
are Manhattan distances on the floorplan of Table 8 (estimates).

The time that a register-to-register path has for logic and wire is the 5.2
ns of Table 5. A cascade input has the 4.07 ns that the port budget leaves
inside the cluster (Section 11.2), less 0.40 ns of setup, and an output the
same 4.07 ns less 0.60 ns of clock-to-output, each divided by 1.05 for the
late derate. The ring pins use the same wires with 19.0 ns inside the
cluster. The address path into a macro loses the 0.8 ns by which the SRAM
clock runs early (Section 4.4) and up to 0.5 ns of setup at the macro's
enable pins. Table 8a compares these times with the wire delays.

.. table:: Table 8a. Long wires

   ==========================  ======  ==========================================  ===========  =========  ==========
   Path                        Cycle   From and to                                 Length (mm)  Time (ns)  Wire (ns)
   ==========================  ======  ==========================================  ===========  =========  ==========
   Cascade inputs              c       north pin, port buffer, north edge strip     1.03         3.5        1.0
                                       register
   Cascade north to middle     c+1     north edge strip to the west logic column    1.2          5.2        0.8
                                       at the band's mid-height
   Cascade middle to south     c+2     west logic column to the south edge strip    1.2          5.2        0.8
   Cascade outputs             c+3     south edge strip register, port buffer,      1.03         3.3        1.0
                                       south pin
   Load address                I+1     generator at the band's mid-height to the    1.0          4.3        0.7
                                       address pins of bank 0 or 3
   Load data                   I+3,    bank 3 output register to the transport      2.2          10.4       1.5
                               I+4     register at slot 0's pins, through the
                                       read crossbar register
   ==========================  ======  ==========================================  ===========  =========  ==========

The input and output rows include the port buffer (0.3 ns). The three
cascade stages stand in the north edge strip, in the west logic column at the
band's mid-height (y = 1837.08 µm), and in the south edge strip. The center
channel ends on the SRAM column, so the wires turn west in the edge strips
and pass through the west logic column. A word at the north pins in cycle
``c`` is in the north stage at the end of ``c``, in the middle stage at the
end of ``c+1`` and in the south stage at the end of ``c+2``, and leaves the
south pins in ``c+3``. That is the specification's limit of three cycles from
north to south, and the two segments between the stages spend about 0.8 of
their 5.2 ns on wire. The bank write for the sample ring is taken from the
middle stage.

The load path keeps the five cycles of Table 3. The slots farthest from a
bank have their pins 1.38 to 1.46 mm from that bank's pin channel (slot 0
from bank 3 and slot 2 from bank 0). The longest load data path, from the
east end of bank 3's output pins (x = 944.8 µm) to slot 0's pins, is about
0.1 mm longer than on the first layouts because the band is 36 rows taller.
It spans the read crossbar cycle and the transport cycle, and its wire takes
about 1.5 of their 10.4 ns wherever the read crossbar register stands between
them (estimate).

8. Power grid
=============

Table 9 gives the grid of both levels and the chip layer above it.

.. table:: Table 9. Power grid

   ======  ===========  ============  =========================================
   Level   Layer        Direction     Use
   ======  ===========  ============  =========================================
   Slot    Metal1       east-west     cell rails
   Slot    Metal4       north-south   narrow straps joining the rails
   Slot    Metal5       east-west     stripes, which are the slot's supply pins
   Top     Metal1       east-west     cell rails
   Top     Metal5       east-west     stripes over the SRAM column, crossing
                                      the macros' Metal4 supply pins
   Top     TopMetal1    north-south   stripes over the whole cluster, crossing
                                      the slots' Metal5 pins, which are the
                                      cluster's supply pins
   Chip    TopMetal2    east-west     straps crossing the cluster's TopMetal1
                                      pins
   ======  ===========  ============  =========================================

Metal5 is a horizontal layer in the kit, so the slot's stripes run east-west
and the top's TopMetal1 crosses them. The top's rails in the logic columns and
channels connect to TopMetal1 directly. Slots route signals on Metal1 to
Metal4 and the top on Metal1 to Metal5. TopMetal2 is left to the chip. Static
IR drop is at most 3% of the supply per rail in total, shared as 1.5% inside
the slot from its Metal5 pins and 1.5% in the top from its TopMetal1 pins,
because the drops of the two levels add.

9. Clock tree
=============

The core clock pin sits on the west edge at the middle of the band (y =
1837.08 µm). One tree serves both levels. Insertion delay from ``core_clk`` to
any flip-flop is targeted at 3.5 ns, against the specification's limit of 4.6
ns, and the skew between any two flip-flops of the cluster, slots included, is
at most 0.7 ns. The farthest flip-flops lie in the outer corners of slots 1
and 3, about 3.06 mm from the pin (Manhattan).

The tree's root buffer stands near the centre of its sinks, about 0.86 mm
east of the pin. A buffer beside the pin (``sg13g2_buf_16``) drives that
wire, so that the arrival inside does not follow the strength of the chip's
driver or the slew it gives. It is placed on the routed layout, in the first
round of the routed ECO, since the tree builder places the root buffer by
its sinks.

Each slot builds a tree from its clock pin. The top delivers the clock to each
slot pin at the target less the latency in the slot's timing view, so that the
leaves of the slots and the top arrive together. Insertion and skew are
measured flat across both levels by a script of the project. The SRAM clock
pins take the 0.8 ns lead of Section 4.4 and are not part of the skew figure.
``ring_clk`` has a separate tree for the ring node and the ring registers at
the north and south edges, and it has no target beyond its timing.

10. Test structure
==================

All flip-flops are scan flip-flops (sg13g2_sdfrbpq_1). Table 10 gives the
chains and the bits of ``scan_in`` and ``scan_out`` that serve them.

.. table:: Table 10. Scan chains

   ==========  ==========  ============  ==========================
   Chains      Level       Clock         ``scan_in``, ``scan_out``
   ==========  ==========  ============  ==========================
   4           slot ``k``  ``core_clk``  bits 4k to 4k+3
   4           top         ``core_clk``  bits 16 to 19
   1           top         ``ring_clk``  bit 20
   ==========  ==========  ============  ==========================

The cluster exposes all 21 chains. No chain mixes clocks, and none needs a
lockup latch. Clock gates are the wrapper around sg13g2_slgcp_1, whose test
enable is driven by ``scan_en`` or ``test_mode``. The SRAMs are not on the
chains and their BIST inputs are tied off. The banks are tested over the
configuration ring, which reads and writes any word.

11. Budgets
===========

11.1 Cells and area
-------------------

Table 11 summarizes the budgets that the design is built to. Cell counts are
those of synthesis, and areas those of the routed layouts from which the
outline was fixed (Section 7.2.1).

.. table:: Table 11. Budgets

   =====================  ==================  ==================  ==================================
   Item                   Slot                Top                 Source
   =====================  ==================  ==================  ==================================
   Cells                  22,374              15,952              synthesis (``make synth-slot``,
                                                                  ``make synth-cluster``),
                                                                  release 1.4
   Cells, estimate        about 26,000        about 24,000        requirements
   Cell ceiling           52,000              48,000              specification
   Routed cell area       0.407 mm²           0.528 mm²           routed layouts of commit
                                                                  ``900ae88``
   Macros                 none                0.770 mm²           eight macros of 96,267 µm²
   Level area             0.600 mm²           2.101 mm²           outline, top less slot outlines
   Utilization            67.9% (target 68%)  61.8% (target 62%)  routed cells and macros over
                                                                  level area
   Routing layers         Metal1 to Metal4    Metal1 to Metal5    specification
   Supply pins            Metal5              TopMetal1           specification
   Static IR drop         1.5%                1.5%                specification, 3% together
   =====================  ==================  ==================  ==================================

The cluster comes to 4 x 22,374 + 15,952 = 105,448 cells at synthesis
(release 1.4, at the 166 MHz constraints), against about 128,000
(4 x 26,000 + 24,000) in the requirements' estimates. At RTL freeze it
came to 4 x 22,528 + 16,842 = 106,954 cells.
It holds 2.16 mm² of routed cells and 0.77 mm² of SRAM on a 4.50 mm² die. The
design is neither padded nor cut toward the estimate. The top's clock
gates of release 1.4 took out the multiplexers of the registers that they
hold, about 1,000 cells.

``NUM_SLOTS`` stays at 4. The specification gives the load of slot ``k`` its
own address generator ``k`` ("Aplite-DSP cluster: interface", Sections 5.4
and 6.3), and the requirements give the top four generators. The banks are
interleaved by word, so word ``w`` lies in bank ``w mod 4``. In the FIR of
Section 2.2 the sample loads of slots 0 to 3 fall on four consecutive words,
one in each bank. A fifth slot's sample load would fall four words after
slot 0's, in the same bank one row further on, on every sample load of the
FIR, and the address crossbar would give it slot 0's row and set the
``conflict`` flag (Section 3.3). Five slots would come nearer to 128,000
cells (5 x 22,374 + 15,952 = 127,822) but could not run the workload that
sizes the design, and three slots (83,072 cells) would fall further from it.

11.2 Port budgets
-----------------

The port budgets of the interface (Section 9) are counted from the mean clock
arrival at the port registers, with a minimum delay of 0. The operation,
result and slot port groups are registered next to their pins, and the path
inside the cluster is one flip-flop and a short wire. Each cascade and ring pin
has a port buffer at the pin, and its register stands in the band's edge
strip about 1 mm away (Section 7.4). Table 12 compares the time that each budget leaves inside
the cluster (period less budget less setup uncertainty) with an estimate of
that path. The slot's ports have a budget of 2.0 ns on both sides.

.. table:: Table 12. Port margins

   ==============================  ===========  ===========  ==========================================
   Ports                           Budget (ns)  Inside (ns)  Inside path (ns, estimate)
   ==============================  ===========  ===========  ==========================================
   ``op_valid``, ``op_bundle``     3.0           3.47        0.6 (wire 0.2, setup 0.4)
   ``op_ready``                    3.0           3.47        0.8 (clock-to-output 0.6, wire 0.2)
   ``res_valid``, ``res_data``     2.7           3.77        0.8
   ``res_ready``                   2.7           3.77        1.1 (buffers to 65 load enables, setup)
   ``casc_*``                      2.4           4.07        1.4 in (port buffer 0.3, 1.03 mm of wire
                                                             0.7, setup 0.4), 1.6 out (clock-to-output
                                                             0.6, wire 0.7, port buffer 0.3)
   ``ring_*``                      20           19.0         1.4 in, 1.6 out, as ``casc_*``
   slot ports                      2.0           4.47        0.8 top side, 0.6 slot side
   ==============================  ===========  ===========  ==========================================

Where two clusters abut, the cascade output path of one (1.6 ns) meets the
input path of the other (1.4 ns), and only the two port buffers' short wires
lie between them. Each stays within the 2.4 ns that the other cluster's budget
allows, which leaves at least 0.8 ns for the difference in clock arrival
between the two clusters at setup (estimate). The
hold side of that difference is set by the chip's clock balance and is checked
on the two-cluster test top.

11.3 The 166 MHz speed grade
----------------------------

The 166 MHz grade is a drop-in part: the same outline at both levels, the
same pins and abstract, the same cycle behaviour at every port and one
layout for both grades. The specification's limits for it are those of the
150 MHz grade with these changes:

* core clock (``core_clk``, the slot's ``clk``) 6.0 ns in ``func``; 40 ns
  in shift and capture, and ``ring_clk`` 40 ns, as before; uncertainty
  0.20 ns setup and 0.05 ns hold on the core clock, 1.0 ns setup on the
  ring clock;
* west operations 3.0 ns, east results 2.7 ns and ring 20 ns, as before;
  the cascade 3.3 ns in place of 2.4 ns;
* the 30% port floor, 1.5% IR drop a level, routing layers, cell ceilings,
  64 cycles per output and the frozen outline, as before.

The cascade's neighbour is another cluster. One cluster's output share,
the next cluster's input share and the difference in clock arrival between
the two must fit in one period less the setup uncertainty, 6.0 - 0.2 =
5.8 ns. With 0.8 ns kept for that difference, which the integration notes
promise the chip, each share is at most (5.8 - 0.8) / 2 = 2.5 ns, so the
delay outside one cluster is at least 6.0 - 0.2 - 2.5 = 3.3 ns on both
the input and the output side. At 150 MHz the 2.4 ns budgets left each
share 4.07 ns, and two shares together could exceed the period.

Table 12a gives the inside time of each port group in the 166 MHz grade
(period less budget less setup uncertainty). The estimates of the inside
paths are those of Table 12.

.. table:: Table 12a. Port margins, 166 MHz grade

   ==============================  ===========  ===========
   Ports                           Budget (ns)  Inside (ns)
   ==============================  ===========  ===========
   ``op_valid``, ``op_bundle``     3.0           2.8
   ``op_ready``                    3.0           2.8
   ``res_valid``, ``res_data``     2.7           3.1
   ``res_ready``                   2.7           3.1
   ``casc_*``                      3.3           2.5
   ``ring_*``                      20           19.0
   slot ports                      2.0           3.8
   ==============================  ===========  ===========

What the grade changes in the constraints, beside the period and the
cascade budget: the bound on each clock-domain crossing, chosen below one
core period so that a request and its held word land within one core cycle
of each other, is 6.0 ns at 150 MHz and 5.4 ns at 166 MHz, each
10% below the period; the reset pins' bound in ``func`` is one core period
in both grades. Every other exception is on the ring clock or in shift and
capture, which the grade does not change. One SDC a level serves both
grades, selected by the variable ``APLITE_GRADE`` (150 or 166).

The flow closes the one layout at the 166 MHz constraints, and each grade
signs it off with its own: ``signoff/aplite_slot.toml`` and
``signoff/aplite_cluster.toml`` at 150 MHz, ``signoff/aplite_slot_166.toml``
and ``signoff/aplite_cluster_166.toml`` at 166 MHz, each including its
grade's limits. The RTL, the testbench and the bench's cycle counts are the
same in both grades; the bench runs with the core clock at 6.0 ns in the
166 MHz configurations.

11.4 Power at the workload
--------------------------

The power budget of the cluster at the FIR workload is 116.6 mW at
150 MHz and 129.5 mW at 166 MHz, 10% below release 1.3, on the outline,
pins, abstract, testbench and timing margins of release 1.3: setup at
6.0 ns at least +0.10 ns at each level and hold positive in every mode
and corner. Power is that of the sign-off command's ``power`` check (the
final netlist with its typical-corner parasitics, the activity of the
locked testbench's FIR window, each slot counted at its own run's
figure). Leakage is a few microwatts, so the figure is dynamic and scales
with the clock.

Table 12b gives the breakdown at 150 MHz of release 1.3 and of the
release run of release 1.4 (commit ``cb4f38c``), from
``scripts/power_breakdown.py`` (``runs/power_1_4.rst``). The top's
registers and the clock tree that drives them were most of the top's own
power, and 1,318 of the top's registers were clocked every cycle without
changing in the window. That run measured 111.1 mW at 150 MHz and 123.3
mW at 166 MHz for the cluster, and the release run of ``24f94eb``, which
adds the clock input buffer of Section 9, 111.1 and 123.4 mW, 14.3% below
release 1.3 at both grades; the slot is unchanged.

.. table:: Table 12b. Power at the workload by group, 150 MHz, mW

   =================================  ===========  ===========  ===========
   Group                              Top, 1.3     Top, 1.4     Slot
   =================================  ===========  ===========  ===========
   Clock tree cells                   4.878        2.315        0.991
   Clock tree wire and cell inputs    4.165        3.286        1.515
   Register clock pins                2.150        1.205        0.661
   Clock gates                        0.034        0.144        0.117
   Registers                          25.787       15.266       10.170
   Combinational logic                2.907        2.551        4.565
   Repair and hold buffers            7.335        4.221        1.116
   Port buffers                       0.650        0.672        0.074
   SRAMs                              4.862        4.862        0.000
   Level's own total                  52.768       34.522       19.209
   =================================  ===========  ===========  ===========

The saving comes from clock gates at the top. Every hold is a gate on its
register group, the existing wrapper with the test enable driven as the
other gates', and the group's registers load on every gated edge, so no
multiplexer stands in a data path. The gate sits at the root of its
group's branch and sees the clock earlier than the registers, so a
distant group's enable is computed a cycle early and registered beside
the gate. Table 12c lists the groups.

.. table:: Table 12c. Gated register groups of the top

   ==========================================  =========  ==========================================
   Group                                       Registers  Enable
   ==========================================  =========  ==========================================
   Cascade write word, row and bank            74         accepted sample, two local registers
   Cascade middle stage                        64         north stage's valid
   Load path cascade and ring stages           256        registered from the accept, a stage apart
   Bank output registers, ports A and B        512        registered read of the macro port
   Slot transport words (``ld_data``)          256        registered load valid of the port
   Slot operation words                        192        registered ``bundle_waiting``
   Generator settings, per pointer set         328        registered ring write strobe
   Collector capture, one gate a slot          256        issue plus ten cycles, a register a slot
   ==========================================  =========  ==========================================

The port stages stay ungated: the cascade's north and south stages, the
west operation input and the east result output. The configuration
unit's access and read words were gated and returned to an every-cycle
load, because the read word's gated branch came 0.27 ns before its select
register and the read mux missed setup at 6.0 ns. The generators'
``pointer`` and ``origin`` registers load on the issue in the same cycle
with 0.3 to 0.5 ns to spare at 6.0 ns, which a gate's lead would take, so
they keep their multiplexers. The cascade's output word now holds its
last valid word while ``casc_out_valid`` is 0 (interface, Section 2.4).

The slot is that of release 1.3. Isolating its ALU, shifter and shuffle
from the operand registers, by AND gates opened from registered selects
and off the multiplier's inputs, gained 0.69 mW a slot together with
gates on the ALU and readout fields. Every such netlist, isolation alone
included, routed at 69.0 to 69.1% against the slot's 68.5%, because the
clock tree builder clustered the changed netlist's registers differently
(clock wire 117 to 127 mm against 77.6 mm). The SRAMs take 4.9 mW, 12.8 pJ
an access, and are fixed by the workload. Downsizing after the routed ECO
gained 0.5% of the top on the release 1.3 layout and is not used.

The gated branches change the layout flow in three places. Global
routing's estimate put the gated branches up to 0.47 ns later at the fast
corner than the routed layout has them, so that stage repairs only hold
misses beyond -0.5 ns, and hold is repaired after the clock tree and in
the routed ECO. The routed ECO sizes cells up only, and runs two rounds,
the second on the extraction of the nets that the first rerouted. The
collector's capture words, read only after a capture, have no reset, so
that the collector's reset tree does not reach the four slot corners.
The generators' setting gates also open while their unit is in reset, so
that a simulation from any start state takes the reset values.

12. Spare Cells and Metal-Only Changes
======================================

12.1 Spare groups
-----------------

Both levels hold spare cell groups in their base layers, so that a
functional fix after a mask set exists changes only metal and via layers.
Table 12d gives a group's cells. Every logic input is tied low, and the
flop's data, scan input and scan enable low and its reset high, through
tie cells of at most eight loads, the library's fanout limit. Outputs are
open. The flop is not on a scan chain. Every spare instance is named
``spare_gNN_ROLE``, is fixed, and no repair may resize, move, remove or use
it.

.. table:: Table 12d. Cells of a spare group

   ====================  =====  =========================================
   Cell                  Count  Inputs
   ====================  =====  =========================================
   ``sg13g2_sdfrbpq_1``  1      D, SCD, SCE low; RESET_B high; CLK on a tree net
   ``sg13g2_nand2_1``    2      low
   ``sg13g2_nor2_1``     2      low
   ``sg13g2_inv_2``      2      low
   ``sg13g2_mux2_1``     1      low
   ``sg13g2_xor2_1``     1      low
   ``sg13g2_a21oi_1``    1      low
   ``sg13g2_o21ai_1``    1      low
   ``sg13g2_buf_4``      1      low
   ``sg13g2_antennanp``  1      open
   ``sg13g2_tielo``      4      (25 low inputs)
   ``sg13g2_tiehi``      1      (the flop's reset)
   ====================  =====  =========================================

A group takes 214 um2. Its flop must have a clock, since an unclocked
register fails the timing checks. It takes the clock of the nearest
functional register, so that groups beside the ring registers are on the
ring clock.

The slot has 20 groups on a 4 by 5 grid (148 by 203 um cells), which keeps
every cell within 176 um of a group's point. They go in before the clock
tree, with each flop on the clock port, and the tree gives each flop a leaf
of its neighbourhood; the slot's placement stays. Joined to the tree's
leaves after it instead, the flops stood up to 172 um from the nearest
leaf with a free sink, and the slot's repairs grew until it routed at 68.61%
against 68.5%.

The top has 69 groups (14,800 um2 with their ties, 0.70 points of its
utilization). They stand on grids over the west and east logic columns and
the band's edge strips, which keep every place within 150 um of a group's
point, since the legalizer moved a group's cells up to 50 um from it in the
logic columns. Three groups stand in each bank's pin channel and in each
gap between banks, at one, three and five sixths of the SRAM column's
width, and one in the die-edge port strip of each center channel. The
top's groups go in after the clock tree, before global routing: built round
54 groups' flops, the tree took 23,800 um2 more and the top routed at
63.04% against 62.5%. A flop then joins the nearest tree net of its clock's
own edge with a free sink, leaves first, within 120 um; a longer wire gave
a clock slew of 170 ps against 150 ps. The port strips are full of port
buffers and diodes by then, so their groups are placed before the tree; no
tree net stands within 900 um of them, and a tree branch to a flop there
cost 0.3 to 0.4 points of utilization in repair. A flop with no tree net in
reach, those of the port strips among them, gets a clock branch of its own
in the first routed ECO round: a buffer at the nearest tree pin with a free
sink and one 150 um from each end of the path, with a ``buf_16`` over the
730 um of blocked center channel between the port strip's two. The tree
does not balance these branches, since an unused spare flop has no timed
path. Built before global routing, the branches moved the routes and the
repairs after them. ``runs/spares_1_5.rst`` and ``runs/release_1_7.rst``
give the trial layouts behind these choices.

``make spares-slot`` and ``make spares-cluster`` list the spares of each
final layout (count by cell, groups, the clock net of each flop, the largest
distance from a logic cell to each spare type) and fail on a missing, moved,
resized, unrecorded or connected spare, a bad spare clock or a distance over
200 um. The equivalence proof drops unused spares from its copy of the
netlist after checking that none drives a net that anything else reads.

12.2 Metal-only changes
-----------------------

A metal-only change is a script on a level's released final layout: the
released RTL and scripts stay as they are, and any RTL or test change of a
fix is a patch in ``eco/`` that make applies to a copy. The change stage
(``make change-LEVEL CHANGE=eco/NAME.changes``) reads a list that only
connects and disconnects pins of existing and spare cells, and refuses a
list that adds, removes, moves or resizes a cell. A used spare flop gets its
scan enable from the nearest ``scan_en`` net and joins the nearest chain of
its clock. Only the touched nets are routed: every other net is held as
special wiring in a session read from the DEF, and the new wiring is
spliced into the patched layout, so that no neighbour or clock trunk moves.
Antennas on the touched nets are repaired by a change of layer or by the
group's diode. The stage writes a flow variant with its report, GDS and
netlist.

Each change has four sign-off configurations, one for each level and grade
(``signoff/aplite_LEVEL_change.toml`` and ``_change_166.toml``), each with
that grade's locked limits and a frozen section that starts from the
released layout and keeps base layers, pins, pin order and outline. Release
1.5 runs the stage on each level with a list that keeps the function, one
register cloned onto a spare flop that takes part of its loads and a spare
inverter pair put ahead of one load of a net, and signs the result off.
That layout is not handed off.

13. References
==============

The arithmetic follows these documents:

* "1-bit full adder: truth table, equations, and a five-gate check", for the
  full adder of the carry-save trees.
* "Arithmetic Components" (Section 2.1, ParallelPrefixAdder and AddSub), for
  the prefix adder and the overflow of a signed add.
* "Datapath Logic Cells" (Section 2.6), for carry-save adders, radix-4 Booth
  recoding and overflow from the two most significant carries.
