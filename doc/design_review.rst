..
   ===========================================================================
   design_review.rst : review findings against the plan and their coverage
   ===========================================================================

===================================
Aplite-DSP cluster: design review
===================================

1. Scope
========

The plan was reviewed against the customer's requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the level boundary and the corners, the clock and power
plans, and the design's own hazards. Each finding below was shown with a
failing case. The plan was then changed, and every row names the test or run
that covers the change. Rows F1 to F4 come from a second reading of the plan
after the first review, rows F5 to F8 from the first routed sign-off runs
of the cluster, rows F9 to F12 from the plan's changes at RTL freeze,
worked through the same cases, rows F13 and F14 from the routed runs on
the frozen outline, rows F15 to F17 from reading release 1.1 as a
hand-off, rows G1 to G3 from the review of the 166 MHz grade's plan
(plan, Section 11.3) against its budgets and at its limits and mode
changes, rows P1 to P7 from the review of the power recovery's plan
(plan, Section 11.4) against the budgets and at limits and mode changes,
with the release 1.3 figures, rows S1 to S7 from the review of the spare
cells and the metal-only change stage (plan, Section 12) in ordinary
operation, at limits and mode changes and against the budgets, with the
release 1.4 figures, and rows F18 to F22 from reading release 1.5 at its
ports, its views and its flat timing.

2. Findings
===========

Table 1 lists the findings. Severity is serious where the block would give
wrong results or fail integration, and moderate where a budget or a layout
rule would be missed.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A 128-word sample area per bank held fewer samples than one output's
       window plus the block being filled, and splitting taps across slots
       left partial sums with no adder.
     - serious
     - Output-parallel mapping on output pairs, banks interleaved by word,
       an 896-word sample ring in seven blocks, coefficients stored once and
       read as broadcasts.
     - Bench run ``test=workload``: 24 outputs of both parities across
       three blocks, bit-exact, ``fir_cycles_per_output`` at most 64.
   * - R2
     - With the carry-save product inside the loop, the carries at bit 39
       were not the overflow of accumulator plus product, so 2^39-1 plus 0
       saturated and 2^39-1 plus 1 wrapped. The 20-bit lanes failed alike.
     - serious
     - The product is resolved in S4 and the loop adds two operands, taking
       overflow from the sign-bit carries. Narrowing rounds with one extra
       bit.
     - Bench run ``test=arith`` and the model's own tests: accumulators at
       +-2^39 and +-2^19 with products 0, +1 and -1, narrowing of 2^39-1 to
       +32767, rounding ties of both parities.
   * - R3
     - An early read returning the old value made results depend on
       backpressure, and two writes to one register could land in either
       order.
     - serious
     - Reads and rewrites within a write's latency are illegal and return
       unspecified values. The model reports them and the generators emit
       only legal programs. An issue scoreboard was not taken because the
       schedule is static.
     - Bench runs ``test=random,bp=0`` and ``test=random,bp=1`` against one
       expected stream; the model's test that rejects an early read and an
       early rewrite.
   * - R4
     - One pointer per generator cannot interleave a moving sample stream
       with a restarting coefficient stream.
     - serious
     - A sample set and a coefficient set per generator, chosen by the load,
       with post-increment and an origin that advances.
     - Bench runs ``test=workload`` and ``test=agu`` (wraps of both sets at
       lengths that are not powers of two).
   * - R5
     - An unframed ring parsed the tail of a packet cut by a ring reset as a
       new header.
     - serious
     - A first-byte flag on both ring ports. A node discards bytes up to the
       next first byte after a ring reset. Accesses to a core in reset are
       dropped and counted.
     - Bench run ``test=resets``: ring reset at each byte of a packet, then a
       packet in the first cycle after release; core reset during a ring
       access.
   * - R6
     - A core reset of one cluster cut the cascade for every cluster south
       of it, and its write pointer restarted out of phase.
     - serious
     - Cascade stages have no reset and keep forwarding. Capture stays idle
       after reset until ``CAPTURE`` restarts it at word 0.
     - Bench run ``test=resets`` with the cascade checked at ``casc_out``
       through a core reset; ``make check-pair-reset`` (in CI): two clusters
       wired as the test top, the north core reset for the minimum 320 ns in
       mid-traffic and traffic resumed in the first cycle after release,
       every cascade word, south result and south ring byte against the
       reference model.
   * - R7
     - A registered ``res_ready`` lost the word shown when it fell and
       repeated one when it rose.
     - serious
     - ``res_ready`` drives the load enable of the output register directly,
       and the FIFO refills that register through a registered path.
     - Bench run ``test=backpressure``: ``res_ready`` toggled every cycle and
       held low for long periods, every word checked once and in order.
   * - R8
     - Reset synchronizer and distribution flops on a scan chain reset every
       chain they feed when a 0 shifts through them.
     - moderate
     - In test mode a multiplexer at each reset root selects the raw pin.
     - ``make check-scan-cluster`` and ``make check-scan-slot`` (in CI):
       scan shift simulation of the final netlists through every chain, with
       the raw reset pin pulsed once and then held inactive, and random bits
       after a 0011 prefix, so that every reset synchronizer and
       distribution flop holds 0 and 1 while every chain is compared at
       ``scan_out``.
   * - R9
     - The center channel ends on the SRAM column, so the cascade and ring
       wires cannot run straight through the band.
     - moderate
     - Edge strips along the band, the wires through the west logic column,
       and the cascade middle stage placed there.
     - Placed and routed timing of the cascade paths at the slow corner.
   * - R10
     - A die height that is not a whole number of rows puts a stacked copy
       off the track grid.
     - moderate
     - Every outline edge on the row and site grid.
     - Floorplan check in CI; the test top's sign-off ``routing`` and
       ``drc`` on the two-cluster layout and ``make pair-layout-drc`` (the
       kit's deck on a window across the shared edge), in ``make signoff``.
   * - R11
     - The outline sized from synthesized area left the placed slot at about
       80% on Metal2 to Metal4.
     - serious
     - Outline sized from 1.18 times synthesized area and fixed at RTL freeze
       from a routed trial.
     - Utilization script on the routed trial and every later routed layout.
   * - R12
     - Metal5 is horizontal, so north-south Metal5 stripes in the slot could
       not be built.
     - moderate
     - Slot grid of Metal1 rails, Metal4 straps and east-west Metal5 stripes
       as pins, crossed by the top's north-south TopMetal1.
     - Sign-off ``grid`` and ``ir`` at both levels, ``macros`` at the top.
   * - R13
     - Unassigned die height put the facing slot rows of two stacked clusters
       more than 40 um apart.
     - moderate
     - Slots at most 20 um from the die's north and south edges.
     - Floorplan check in CI; two-cluster test top.
   * - R14
     - The tree builder balanced the SRAM and slot clock pins as one macro
       tree, leaving about 0.3 ns for the SRAM read.
     - serious
     - SRAM clock pins left off the tree and joined afterwards to a node
       about 0.8 ns early; collision forwarding moved to the read crossbar
       stage.
     - Slow-corner timing from the SRAM clock into the output registers and
       fast-corner hold into the SRAM inputs after the tree.
   * - F1
     - With 1,065 rows the rails alternate so that the north edge rail is
       VDD and the south edge rail VSS. Two unflipped clusters stacked for
       matching pin offsets put VSS on VDD. DRC, LVS and IR drop of one
       cluster all pass.
     - serious
     - The die has an even number of rows (972), so both edge rails carry
       the same supply. Slot outlines also have an even row count.
     - Floorplan check in CI (even row count, same supply on both edge
       rails); the test top's sign-off ``lvs`` on the merged two-cluster
       GDS, in ``make signoff``.
   * - F2
     - A ring reset in the core cycle that samples a ring write's held
       address and data clears them while the core captures them, and the
       core writes a mixture of old and cleared bits, possibly to another
       register.
     - serious
     - The crossing's address and data registers have no reset, and are not
       reloaded until the core has seen the request fall. The minimum reset
       length covers that handshake.
     - Bench run ``test=resets``: ring and core resets in each cycle of a
       ring-to-core write, with the target read back whole or unchanged.
   * - F3
     - The plan left open whether a bundle is taken while ``op_ready`` is 0.
       A queue built to one reading repeats a held bundle's accumulates, and
       one built to the other drops a bundle.
     - serious
     - A bundle transfers only on an edge where ``op_valid`` and
       ``op_ready`` are both 1 at the pins. The spare queue entries cover
       only the cluster's own input pipeline.
     - Bench runs ``test=random,bp=1`` and ``test=backpressure``, whose
       sender holds bundles over several cycles of ``op_ready`` = 0.
   * - F4
     - A MAC that must replace the old sum is not a dependent accumulate,
       and a readout in S1 came several bundles after the last accumulate,
       so the FIR needed at least 513 / 8 = 64.1 cycles an output against a
       limit of 64.
     - serious
     - A ``replace`` modifier on every MAC, and an accumulator readout field
       on every slot operation that reads at S5, before the same bundle's
       MAC. A readout is legal in the bundle right after the last
       accumulate.
     - Bench run ``test=workload`` (readout and replace in the same bundle,
       no gap), the model's tests of both.
   * - F5
     - The address crossbar's row compare fed the sticky ``conflict`` flag in
       the configuration unit, across the band, in the address cycle. The
       routed cluster missed setup by 4.28 ns on it at sign-off.
     - serious
     - The flag is registered in the load path and reaches the
       configuration unit a cycle later, which the ``CLEAR`` window of the
       interface allows.
     - Bench runs ``test=collide`` (conflict flag, ``CLEAR``), sign-off
       ``slack`` of the routed cluster.
   * - F6
     - The read crossbar forwarded the ring word straight from the
       configuration unit to the slot transport registers, a wire across
       the band in one cycle (-0.121 ns at sign-off).
     - moderate
     - The ring word is piped beside the cascade word, so the crossbar
       forwards the word of the very write that it replaces.
     - Bench runs ``test=collide`` and ``test=ring``, sign-off ``slack``.
   * - F7
     - The SRAM outputs' 64 fF limit was exceeded by up to 99 fF where
       global placement left the output registers far from the pins.
     - moderate
     - Buffers at the pins of outputs with far loads and a 40% load margin
       in repair. Six pins remain over, up to 73.8 fF. Not closed.
     - Sign-off ``electrical``; row in ``signoff/pending``.
   * - F8
     - The routed reports and the slot's timing views were written from an
       extraction that the timer never received, so they held no wire
       parasitics. The slot views gave 1.16 to 1.19 ns of clock latency
       against 1.38 ns in the slot's own sign-off.
     - serious
     - The extraction is written as SPEF and read back before any report or
       view is written. The slot's slow view now gives 1.27 ns (early) and
       1.44 ns (late) at the smallest input slew, and flat timing of the
       cluster 1.44 to 1.46 ns inside the slots.
     - ``make report-LEVEL`` against sign-off ``slack``; the views' latency
       against the slot's sign-off.
   * - F9
     - The first layouts, on a trial outline of 1342.08 x 4021.92 µm, left
       the routed slot at 49.9% and the top at 61.0%, against the 68% and
       62% that the specification fixes at RTL freeze. At the targets the
       die shrinks to 1224.96 x 3674.16 µm, the logic columns narrow from
       319.68 µm to 261.12 µm (west) and 261.01 µm (east), and the band
       grows from 400 to 436 rows.
     - moderate
     - Both levels move to the outline at RTL freeze (slot 1,234 sites by
       268 rows, die 2,552 by 972, north slots from row 704). The regions,
       pin offsets and long-wire budgets of the plan are derived again for
       it, and each long wire of the cascade and the load path keeps at
       least 2.3 ns of its time in hand (estimate).
     - ``make utilization-outline``; ``make utilization-slot`` and ``make
       utilization-cluster`` on the first routed layouts of this outline;
       ``make check-floorplan-slot`` and ``make check-floorplan-cluster``;
       signoff whole run at both levels (die area of the locked limits).
   * - F10
     - With the slot's ports over 8 to 312 µm from its outer corner, as on
       the trial outline, 32 of its 192 pins (x = 261.12 to 312 µm in slots
       0 and 2) face the SRAM column instead of a logic column. Their
       transport registers and wires crowd the edge strip that carries the
       cascade and ring wires west. The floorplan check passes them, because
       its logic column width is still the trial's 319.20 µm.
     - moderate
     - The slot's ports lie over 8 to 252 µm, which ends 9.12 µm (west) and
       8.53 µm (east) short of the SRAM column.
     - ``make check-floorplan-slot`` (pin sides) and ``make
       check-floorplan-cluster`` (each slot's pins over its logic column),
       once the check's logic column width is that of this outline (260.64
       µm).
   * - F11
     - On the two-cluster test top (cluster layout of commit ``900ae88``)
       the cluster's timing model differed from flat timing by 69.6 ps at
       the north cascade and ring inputs, against 50 ps. Because the center
       channels held no cells, the first gate behind each of those pins
       stood at the band edge, about 1.2 mm away (about 1 mm on the frozen
       outline). The model gives that wire as a lumped pin load (0.38 pF at
       ``casc_in_data[1]``), which its driver sees without the wire's
       resistance.
     - serious
     - A short strip at the die edge of each center channel holds the
       cascade and ring port buffers, so that each of those pins drives or
       loads one gate. This replaces the rule that the channels hold no
       cells. The rest of each channel still holds none, and the registers
       stay in the band's edge strips.
     - ``make pair-compare`` (north inputs within 50 ps at both corners)
       and the test top's sign-off ``slack``; signoff whole run at the
       cluster (port paths); the row in ``signoff/pending`` until the
       comparison passes.
   * - F12
     - The plan set ``NUM_SLOTS`` after the first synthesis to bring the
       cluster nearest 128,000 cells. At 22,528 cells a slot and 16,842 in
       the top that rule picks five slots (129,482 cells against 106,954).
       A fifth slot's load needs a fifth address generator, which the
       requirements do not give, and in the FIR its sample load falls four
       words after slot 0's, in the same bank one row further on, on every
       sample load. The crossbar then gives it slot 0's row and sets the
       ``conflict`` flag.
     - serious
     - ``NUM_SLOTS`` stays at 4, and the plan states why. The size table
       gives the synthesized counts (106,954 cells in all) beside the
       requirements' estimates (about 26,000 a slot and 24,000 in the top).
       The design is neither padded nor cut.
     - Bench runs ``test=workload`` (four slots, bit-exact, at most 64
       cycles an output) and ``test=collide`` (a bank conflict gives every
       slot on that bank the lowest-numbered slot's row); ``make
       check-floorplan-cluster`` (slot count); ``make synth-slot`` and
       ``make synth-cluster`` (cell counts).
   * - F13
     - A register read decoded the held address and selected one of nine
       64-bit words (STATUS and the eight generator words) across the band
       in the same core cycle. On routed layouts of the frozen outline the
       path missed setup at the slow corner by 0.15 to 1.9 ns, through
       17 to 25 stages and long wires from both logic columns.
     - moderate
     - A register read waits in ``ACCESS_READ`` as a bank read does, and
       the word select is registered from the held address. The response
       time that the specification leaves free (within 64 ``ring_clk``
       cycles of the read's last byte) holds, since two core cycles are a
       third of a ring cycle.
     - Bench runs ``test=ring`` and ``test=resets`` (register reads and
       reads at the core reset release); signoff ``slack`` at the cluster;
       ``runs/closure_frozen_outline.rst``.
   * - F14
     - The clock plan joins each bank's SRAM clock pins to the core clock
       tree ahead of the bank registers, but names no rule for which net
       feeds them. On the frozen outline the join took a net of the ring
       clock's tree for bank 3 and the output of a result collector clock
       gate for bank 1. Bank 1 would then stop whenever that gate was off,
       and core paths into bank 3 were timed against the ring clock (-3.75
       ns).
     - serious
     - The feed of each bank is one of the nets that the core clock port
       reaches through buffers and inverters alone, never a gated branch
       or another clock's tree.
     - ``make flat-clock`` (SRAM clock arrivals); signoff ``clocks`` and
       ``slack`` at the cluster; the clock tree step's log (``FLW-0945``).
   * - F15
     - Scan capture (``scan_en`` 0, ``test_mode`` 1) was timed by neither
       sign-off mode, and the flow's merged mode held ``test_mode`` at 0 at
       the cluster, so no step repaired hold with every reset root on its raw
       pin. Timed in capture, the removal of ``ring_rst_n`` at the ring reset
       synchronizer, which the pin reaches through its input buffer alone,
       missed by 11 ps at the fast corner on the release 1.1 layout.
     - serious
     - A third mode, ``capture``, in each level's constraints and sign-off
       configuration and in the test top's; the reset pins are timed in it as
       inputs on their own clocks. The cluster's flow repairs hold in capture
       after merged, after the clock tree and in the routed ECO; the views
       keep the test-mode arcs; ``make handoff`` writes the capture
       constraints.
     - Signoff ``slack`` in capture at every corner at slot, cluster and test
       top level; the ECO log's capture report (``make eco-cluster``).
   * - F16
     - The test top was timed and checked for DRC by the project's own
       scripts, beside a sign-off configuration that ran only ``lvs``; its
       antenna check was a hand run of an edited copy of a kit deck that the
       repository cannot rebuild; its summary counted 26 untimed ports that
       no document named.
     - moderate
     - The sign-off command runs every check that applies to the test top in
       every mode and corner; own checks stay only for flat timing against
       the model, the kit deck across the shared edge inside the clusters,
       and the abutted nets. The 26 ports are bits 207 to 219 of each
       ``op_bundle``, which the cluster never reads; the comparison fails on
       any other port without a path.
     - ``make pair-signoff`` in ``make signoff``; ``make check-negative-pair``
       (bad inputs of the own checks).
   * - F17
     - The interface did not say what the slot does with ``ld_valid`` and no
       load operation, or with a load operation and no ``ld_valid``, nor when
       ``res_data`` may change, so no bench could tell the slot's
       ``l_valid`` or ``s1_load`` stuck at 1 from the design; both survived
       the mutant runs, beside two clock gate enables stuck at 1.
     - moderate
     - The interface (Section 2.6) gives the slot port's rules; the bench's
       ``collide`` run ends with a slot of its own driven through them, with
       an assertion that ``res_data`` holds while ``res_valid`` is 0. The
       gate enables stay as they are: no port shows them, and the sign-off
       command fails a bench that reaches inside the design.
     - Bench run ``test=collide``; sign-off ``mutants`` at the slot (``l_valid``
       stuck at 1 caught); the survivors in the README.
   * - F18
     - A core reset 8 ring cycles after a read of two registers: the node
       has fetched word 0 and sends the header, the fetch of word 1 is
       dropped, and the response stops after 2 of its 20 bytes. The
       ring's source waits for bytes that never come, and nodes south of
       it see a cut packet.
     - serious
     - A node begins a response only with word 0 read, and once the header
       is out it always sends the whole response. A word that the core
       drops, and every later one, goes out as 0 and is not fetched, and
       the read counts once in ``dropped`` (interface, Section 7.3).
     - Bench run ``test=responses`` (reads across a core reset at each
       ring cycle from 0 to 15 and 10 to 70 after the read, and reads
       from ``RING`` onward in a core reset), with the ring monitor
       failing any response shorter than its count; it fails on release
       1.5.
   * - F19
     - The plan's FIR with the cascade paced four blocks ahead of each
       mark: a readout round reads 131 words below its newest word, so
       with that word among the first three of block B its slots 0 to 2
       read block B-2, three blocks below the mark. The writer enters
       that block's place at ``blocks - mark`` = 4, where the flag was not
       set, and pair 31's outputs in slots 0 and 1 came out wrong with
       ``overrun`` at 0.
     - serious
     - ``overrun`` is set when a block completes with ``blocks - mark`` at
       4 or more, ``blocks`` counted after the completion (interface,
       Section 6.4), in the RTL, the model and the generators.
     - Bench run ``test=overrun`` (case ``tests/cases/overrun``, STATUS
       at each pace point and 0x408f5 at the end); run ``test=collide``
       checks the flag clear after three blocks and set after four.
   * - F20
     - A core reset asserting near a clock edge while a ring or cascade
       write reaches port B: the enables, row and data registers clear
       asynchronously at unrelated times inside the macro's window, so
       the macro can write a part-cleared word into a coefficient row.
     - serious
     - The port-B enables clear in step with ``core_clk``, and the row,
       bank, data and write pointer behind port B have no reset, so port
       B changes only at clock edges through a core reset (interface,
       Section 8.1).
     - ``make check-reset-macros``: a timing search with clear arcs on
       finds no path from ``core_rst_n`` or ``ring_rst_n`` to a port-B
       pin (release 1.5: 344 pins through 151 registers), with its bad
       inputs (``make check-negative-reset-macros``). Bench run
       ``test=reset_windows`` moves a ring write's last byte from seven
       ring cycles before to two after the assertion, and from two before
       to six after the release, at two clock phases, and checks the
       outcomes of interface Section 8.1 with no word written in part; its
       bad input (a narrower window) is in ``make check-negative-bench``.
   * - F21
     - The cluster's views were written with the test-mode case analysis
       removed, so ``core_rst_n`` reached every register through the
       reset roots in func. The test top then asked 5.215 ns at the south
       cluster's ``core_rst_n`` and missed its 6.0 ns bound at 166 MHz,
       and a chip bounding the pin at one period would see the same
       false requirement.
     - moderate
     - The functional views are written with ``test_mode`` held at 0, and
       their reset arcs with the synchronizers' clock ideal, since every
       level bounds the reset pins with the clock latency ignored. Views
       of their own (``aplite_cluster_test_CORNER.lib``) carry the arcs
       through the reset roots for shift and capture (integration notes,
       Section 2).
     - ``make pair-compare`` compares ``core_rst_n`` and ``ring_rst_n``
       in func on the functional views and in capture on the test-mode
       views, and fails where either is missing; on release 1.5's views it
       fails by 2,769.5 ps. The test top's sign-off ``slack`` at 166 MHz.
   * - F22
     - The test top's flat run recorded its worst setup and hold slack but
       judged neither, so the paths between the cluster's top and its
       slots were timed only through the slot's view.
     - moderate
     - The flat run takes the cluster's crossing bounds and removed hold
       checks on each cluster instance, and ``make pair-flat`` fails on its
       worst setup or hold slack in func, shift and capture at the slow and
       fast corners of each grade.
     - ``make pair-flat`` in each grade's test-top sign-off steps, and its
       bad inputs in ``make check-negative-pair`` (negative setup, negative
       hold, no exceptions, a missing mode).
   * - F23
     - The routed ECO met its setup margin on the paths from the access
       address and word selects to ``u_config.read_data`` only by inserting
       1,029 to 1,222 buffers on the trial layouts of release 1.7, which
       took the top's utilization to 63.10% against 62.5%. Those paths have
       three cycles in the RTL.
     - moderate
     - In func the constraints time them as three-cycle paths with the hold
       check at the launch edge, and the test top's flat run takes them
       too. A formal proof shows that the access address, access space and
       word selects hold for the two cycles before every load of the read
       word.
     - ``make prove-read-select`` in the own checks (k-induction from
       reset), with its bad input (the read word loaded right after
       ``ACCESS_EXECUTE``) in ``make check-negative``; sign-off
       ``exceptions`` and ``record`` of the cluster.
   * - F24
     - The die-edge port strips' spare groups had no flop, so their port
       buffers stood 1,066 um from the nearest spare flop against the
       200 um reach, and seven more groups had none.
     - moderate
     - Every spare flop that no tree net with a free sink reaches within
       120 um gets a clock branch of its own in the first routed ECO round,
       with no branch buffer farther from a group than 200 um.
     - ``make spares-cluster`` (largest distance per spare type, the clock
       of every spare flop), sign-off ``clocks`` and ``electrical`` of the
       cluster.
   * - G1
     - The cascade's neighbour is another cluster. With the cascade budgets
       of 2.4 ns kept at 6.0 ns, each of two abutted clusters could use
       3.4 ns of its own on the hop, 6.8 ns in all against 5.8 ns, before
       any clock difference between the two. On the release 1.2 layout, timed
       with 3.3 ns outside, the cascade input missed by 0.906 ns: 2.5 ns of
       wire and buffers from the pin to its register, and 0.6 ns of setup
       at the slow slew there.
     - serious
     - In the 166 MHz grade the cascade's input and output delays are
       3.3 ns: each cluster's share is at most 2.5 ns, and 0.8 ns is left
       for the clock difference between clusters (plan, Section 11.3). The
       flow closes the layout at those constraints.
     - Sign-off ``sdc`` and ``slack`` of ``aplite_cluster_166`` (whole run
       of ``make signoff``); the test top's sign-off ``slack`` in the
       166 MHz grade at slow and fast, across the shared edge
       (``runs/pair_signoff_166.txt``).
   * - G2
     - More SRAM clock lead for the read is taken from the paths into the
       SRAM in the cycle before the access (the address crossbar from the
       four generators, the port-B cascade and ring writes): 0.3 ns more
       lead and the grade's 0.666 ns cut their window by about 0.97 ns. The
       hold check that tightens with an earlier SRAM clock is the SRAM
       output into the bank registers at the fast corner.
     - serious
     - The lead stays at 0.8 ns (``SRAM_CLOCK_LEAD``): the flow closed the
       SRAM read into the bank registers at 6.0 ns without more lead, so
       the paths into the SRAM keep their window (``runs/grade_166.rst``).
     - Sign-off ``slack`` of ``aplite_cluster_166`` at slow (paths into the
       SRAM) and fast (SRAM outputs into the bank registers), listed by
       family in ``runs/grade_166.rst``.
   * - G3
     - The expected path families came from each report's single worst
       path. The test top's worst func setup at 150 MHz, +0.675 ns on a port
       or shared-edge path, was estimated at about +0.009 ns at 6.0 ns and
       to belong to none of them.
     - serious
     - Every family within 0.1 ns of failing was listed from every endpoint
       of the sign-off runs on the release 1.2 layouts at 6.0 ns, before
       any change (``scripts/path_families.py``). At the test top the worst
       was -0.647 ns at ``casc_out_data[62]`` (output setup through
       ``u_south``), since the grade's cascade budget rose by 0.9 ns as well
       as the period fell; the cascade input at ``u_north`` missed by
       0.519 ns.
     - The listing of ``runs/grade_166/`` (step 2 of ``runs/grade_166.rst``).
   * - P1
     - The ALU, shifter and shuffle read the operand registers ``s2_a``
       and ``s2_b`` behind the multiplier's gate, so holding the registers
       on MAC bundles stops the FIR, and a second operand set (about
       8,100 um2) takes the slot from 67.65% to 69.0% against the 68.5% of
       its utilization check.
     - serious
     - Isolation by AND gates from registered selects (``s2_alu_write``,
       and a new ``s2_a_used``), off the multiplier's inputs, was built and
       measured: it keeps the bench and mutants, and with the ALU and
       readout fields behind their own gates it gains 0.69 mW a slot.
       Every such netlist, isolation alone included, routed at 69.00 to
       69.10% in the slot, because the clock tree builder clustered the
       changed netlist differently (clock wire 117 to 127 mm against
       77.6 mm, 190 more tree cells). The slot stays release 1.3's, and the
       budget is met at the top (``runs/power_1_4.rst``, step 3).
     - ``make utilization-slot`` on the trial layouts; the slot's whole
       sign-off runs of the release.
   * - P2
     - The kit has no flip-flop with an enable, so a register hold is a
       multiplexer a bit: on the four 64-bit transport registers 4,645 um2
       against about 3,800 um2 left in the top, and +0.167 ns on the path
       from the bank output into the transport register at 6.0 ns.
     - serious
     - Every new hold is a clock gate on its register group, whose
       registers load on every gated edge, with no logic in the data path.
       Groups that were multiplexer holds lost their multiplexers: top
       synthesis came down by about 1,100 cells.
     - ``make utilization-cluster``; sign-off ``slack`` at 6.0 ns
       (``aplite_cluster_166``).
   * - P3
     - A gate at the root of its group's branch sees the clock earlier than
       its registers by its own delay (0.47 to 0.97 ns at slow for 65 to
       180 fF). The cascade's north stage could only be gated by
       ``casc_in_valid``, which arrives with the 3.3 ns budget, and the
       transport registers' enable would travel 1.5 mm.
     - serious
     - The port stages stay ungated (cascade in and out, west operation
       input, east result output). A distant group's enable is computed a
       cycle early and registered beside its gate (load path, bank outputs,
       transport registers, generator settings, collector capture, one gate
       a slot's word). The configuration unit's read word was gated and
       then returned to an every-cycle load, since its gated branch came
       0.27 ns before the select register's and the read mux missed setup
       at 6.0 ns by 0.215 ns.
     - Sign-off ``slack`` (clock gating checks among the setup and hold
       checks) at 6.0 ns and the family listing of ``runs/power_1_4.rst``.
   * - P4
     - Removing buffers by timing alone removes those that hold slew and
       capacitance on long nets and the slot-input buffers of the antenna
       fix; the routed ECO's estimate ran 0.07 ns optimistic on rerouted
       nets, and the slot's ECO aimed at 0.05 ns.
     - serious
     - No buffer is removed and no cell is downsized for power: the ECO's
       power recovery, tried on the release 1.3 layout at a 0.17 ns aim,
       resized 1,447 cells for 0.5% of the top's power, which is not worth
       the rerouting. The ECO aims setup at 0.20 ns at the cluster and
       0.10 ns at the slot (whose flow runs no routed ECO), and weighs area
       less against slack, since its repair had stopped 0.15 ns short on a
       cascade port buffer.
     - Sign-off ``electrical``, ``antenna`` and ``slack`` of both levels at
       both grades; the setup goals of ``aplite_slot_166`` and
       ``aplite_cluster_166``.
   * - P5
     - Each macro port is already enabled only in a cycle that uses it.
       The macros were estimated at about 10.2 mW over the FIR window, so
       13.0 mW had to come from the other 119 mW.
     - minor
     - The breakdown measures the SRAMs at 4.86 mW (5,152 reads and 767
       port-B accesses, 12.8 pJ an access as the command reads the kit's
       view), 3.8% of the cluster; the rest carries the saving.
     - ``scripts/power_breakdown.py`` on the release 1.3 run
       (``runs/power/``), with its bad-input cases in
       ``make check-negative-power``.
   * - P6
     - A tree change moves the SRAM clock lead (0.787 to 1.098 ns): at
       6.0 ns it can fall by only 0.08 ns or rise by 0.15 ns before the
       0.10 ns margin goes, and two fast-corner hold endpoints had +0.092
       and +0.095 ns.
     - minor
     - Each tree is judged by the SRAM lead, fast-corner hold and the port
       registers' arrival against the mean, not by skew alone. The gated
       branches came later at global routing than once routed, so that
       stage repairs only hold misses beyond -0.5 ns, and the routed ECO
       repairs the rest on sign-off parasitics in two rounds. The
       collector's capture words lost their reset, which reached them
       beside the four slots and missed recovery on one layout. The
       clock input buffer added for the test top's arrival left the SRAM
       lead (0.694 to 0.904 ns), hold (+0.103 ns) and the port registers'
       arrival (0.268 ns) as they were.
     - ``make flat-clock``; sign-off ``clocks`` and ``slack`` at both
       corners; ``make pair-compare``.
   * - P7
     - New enables on registers that load every cycle are compared with
       release 1.3 by no equivalence check, and a gated output register
       changes the port's value on invalid cycles, so a mutant that holds
       its enable open survives.
     - minor
     - New enables are named as such (``capture_enable``,
       ``a_capture_enable`` and so on) and rest on the locked bench;
       registers that drive output ports stay ungated. The cascade's
       output word now holds its last valid word while
       ``casc_out_valid`` is 0, a value that the interface leaves
       unspecified (interface, Section 2.4). Each netlist is proved against
       its own RTL. The generators' setting gates also open in reset, since
       from a random start state a simulator left those registers unreset
       behind a shut gate and two gate-level runs failed.
     - Sign-off ``bench``, ``mutants``, ``gatesim`` and ``equiv`` of both
       levels.
   * - S1
     - The equivalence proof of the slot pairs registers and refuses one
       without a partner, and the spare flops have none in the RTL (the
       cluster's register-by-register proof likewise).
     - serious
     - The proof's copy of the netlist drops the instances of the spare
       prefix once it has checked that none drives a net that another
       cell, a port or an assignment reads. A metal-only variant is proved
       by the sign-off command's ``equiv``.
     - ``make equivalence`` of both levels in CI, with its bad copy (a
       spare buffer's output joined to ``scan_en``) refused; the spare
       listing's bad input with a connected spare.
   * - S2
     - A reach of 200 um from every logic cell fails at the top unless
       groups stand in the die-edge port strips of the center channels and
       in each bank's pin channel.
     - serious
     - One group in each die-edge port strip and groups in each bank's pin
       channel. The trial layouts showed cells in the gaps between banks
       310 um from any group, and cells at the channels' ends 212 um from
       groups at one and two thirds of the width, so each pin channel and
       each gap between banks gets three groups, at one, three and five
       sixths. No tree net lies within 900 um of the port strips, so their
       flops, and those of seven groups with no tree net in reach, get
       clock branches of their own in the first routed ECO round; every
       logic cell then stands within 200 um of a spare flop.
     - The spare listing's largest distance per spare type at both levels
       (``make spares-slot``, ``make spares-cluster``).
   * - S3
     - New slot views re-place the cluster and rebuild its tree; the
       cluster has +0.034 ns over its setup goal.
     - serious
     - The cluster is placed and its tree built again and closed by its
       two-round routed ECO. In the slot the groups go in before the
       tree: joined to leaves after it, the flops stood up to 172 um from
       a leaf with a free sink and the slot's repairs grew until it routed
       at 68.61%. In the cluster they go in after the tree, since the tree
       built round them took 23,800 um2 more (63.04%). The top's
       utilization stays over its 62.5% with its 69 groups (open item).
     - Sign-off ``slack`` and the setup goals at 6.0 ns, fast-corner hold
       and ``make utilization-slot`` and ``utilization-cluster`` on the
       trial layouts (``runs/spares_1_5.rst``) and the release run.
   * - S4
     - Incremental routing of the touched nets also moves neighbouring
       nets and clock trunks, which a metal-only change cannot mend.
     - serious
     - Only the touched nets are routed: every other net is held as special
       wiring in a session read from the DEF, and the new wiring is spliced
       into the patched layout. The stage's report compares every untouched
       net's wiring with the released one.
     - Sign-off ``frozen`` (its rerouted net count) and ``slack`` of the
       change's configurations at both grades; ``check-negative-change``
       (one moved net fails the report).
   * - S5
     - A used spare flop would leave a functional register off scan.
     - minor
     - The stage joins its scan enable to the nearest ``scan_en`` net with
       a free load and stitches it into the nearest chain of its clock.
       The scan items leave unused spare flops out by their prefix.
     - ``make check-scan-change-slot`` and ``check-scan-change-cluster``:
       scan shift through every chain and the scan enable, coverage and
       chain items on the changed netlist.
   * - S6
     - One configuration for the change cannot hold both grades' limits.
     - minor
     - One configuration for each level and grade, each with that grade's
       locked limits and the frozen section.
     - The change's four sign-off runs.
   * - S7
     - Every spare flop on the core tree leaves no ring-clock register
       within reach of the ring node and the ring registers.
     - minor
     - Each flop takes the clock of its nearest functional register.
     - The spare listing's clock net and port per spare flop, against the
       port of its nearest register.
