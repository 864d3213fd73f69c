..
   ===========================================================================
   interface.rst : ports, operations and registers of the Aplite-DSP cluster
   ===========================================================================

=================================
Aplite-DSP cluster: interface
=================================

1. Overview
===========

The Aplite-DSP cluster (``aplite_cluster``) executes one bundle of decoded
operations per ``core_clk`` cycle on ``NUM_SLOTS`` identical slots
(``aplite_slot``, instances ``u_slot0`` to ``u_slot3``). This document gives
everything that can be seen at the cluster's ports and registers: the port
protocols, the operation and bundle formats, the latencies in bundles, the
bank map and address generators, the configuration ring with its register
map, and the behaviour under reset. A testbench written from this document
alone must be able to predict every result word bit for bit. The reference
model (``model/``) implements this document and is the arbiter where a
sentence here is read two ways.

Numbers are decimal unless written with a ``0x`` prefix. Bit 0 is the least
significant bit. A lane of width ``W`` in a 64-bit word holds bits
``W*i+W-1`` down to ``W*i`` for lane ``i``. All arithmetic is two's
complement unless stated otherwise.

2. Ports
========

2.1 Cluster ports
-----------------

Table 1 lists the ports of ``aplite_cluster`` with ``NUM_SLOTS`` = 4. The
bundle width is ``48*NUM_SLOTS+32`` bits.

.. table:: Table 1. Cluster ports

   ======================  ===  ====  =========  ========================================
   Port                    Dir  Bits  Clock      Function
   ======================  ===  ====  =========  ========================================
   ``core_clk``            in   1                core clock, 150 MHz
   ``core_rst_n``          in   1                core reset, active low, asynchronous
   ``ring_clk``            in   1                ring clock, 25 MHz, asynchronous to core
   ``ring_rst_n``          in   1                ring reset, active low, asynchronous
   ``op_valid``            in   1     core       a bundle is offered
   ``op_bundle``           in   224   core       the bundle (Section 4)
   ``op_ready``            out  1     core       the cluster can take a bundle
   ``res_valid``           out  1     core       a result word is offered
   ``res_data``            out  64    core       the result word
   ``res_ready``           in   1     core       the receiver takes the word
   ``casc_in_valid``       in   1     core       sample word from the north
   ``casc_in_data``        in   64    core
   ``casc_out_valid``      out  1     core       sample word to the south
   ``casc_out_data``       out  64    core
   ``ring_in_valid``       in   1     ring       ring byte from the north
   ``ring_in_first``       in   1     ring       first byte of a packet
   ``ring_in_data``        in   8     ring
   ``ring_out_valid``      out  1     ring       ring byte to the south
   ``ring_out_first``      out  1     ring
   ``ring_out_data``       out  8     ring
   ``scan_en``             in   1                scan shift enable
   ``test_mode``           in   1                test mode (reset and clock gate bypass)
   ``scan_in``             in   21               scan chain inputs
   ``scan_out``            out  21               scan chain outputs
   ======================  ===  ====  =========  ========================================

In functional operation ``scan_en`` and ``test_mode`` are 0, and the value
of ``scan_out`` is not specified.

2.2 Operation port
------------------

A bundle transfers on a rising edge of ``core_clk`` at which ``op_valid``
and ``op_ready`` are both 1. A bundle offered while ``op_ready`` is 0 is not
taken, and the sender holds it (or offers another; the port does not require
the bundle to be held). ``op_ready`` leaves a register, and it is 0 while
the core is in reset and for the cycles that follow until the dispatch queue
accepts bundles.

2.3 Result port
---------------

A result word transfers on a rising edge at which ``res_valid`` and
``res_ready`` are both 1. ``res_ready`` acts in the cycle in which it is
sampled: any pattern of ``res_ready``, including a change every cycle, gives
every word exactly once and in order. ``res_valid`` may rise while
``res_ready`` is 0, and once it is 1 the word does not change until it
transfers. ``res_valid`` is 0 while the core is in reset.

Result words leave in bundle order and, within one bundle, in slot order
(slot 0 first). A bundle gives at most one word per slot (Section 5.5).

2.4 Sample cascade
------------------

The cascade carries 64-bit sample words from north to south with no
handshake. A word offered at ``casc_in`` with ``casc_in_valid`` = 1 in cycle
``c`` appears at ``casc_out`` with ``casc_out_valid`` = 1 in cycle ``c+3``,
unchanged. Every valid word is forwarded, whatever the state of the core
reset (Section 8). While ``casc_out_valid`` is 0, the value of
``casc_out_data`` is not specified. A word holds two complex samples:
sample ``2w`` in bits 31:0 and sample ``2w+1`` in bits 63:32, each with I
in the low 16 bits and Q in the high 16 bits.

2.5 Configuration ring
----------------------

The ring carries bytes from north to south, one byte per ``ring_clk`` cycle
when ``ring_*_valid`` is 1. ``ring_*_first`` is 1 on the first byte of each
packet. Packets are defined in Section 7.

2.6 Slot ports
--------------

Table 2 lists the ports of ``aplite_slot``. Every input is captured by a
register in the slot, and every output leaves a register.

.. table:: Table 2. Slot ports

   =================  ===  ====  ==================================================
   Port               Dir  Bits  Function
   =================  ===  ====  ==================================================
   ``clk``            in   1     core clock
   ``rst_n``          in   1     core reset, synchronized by the top
   ``op_valid``       in   1     an operation is issued (0: bubble)
   ``op_word``        in   48    the slot operation (Section 5)
   ``ld_valid``       in   1     load data for this slot
   ``ld_data``        in   64    load data
   ``res_valid``      out  1     a result word
   ``res_data``       out  64    the result word
   ``sat_flag``       out  1     a saturation occurred (Section 5.7)
   ``scan_en``        in   1     scan shift enable
   ``test_mode``      in   1     test mode
   ``scan_in``        in   4     scan chain inputs
   ``scan_out``       out  4     scan chain outputs
   =================  ===  ====  ==================================================

An operation presented at ``op_valid`` and ``op_word`` in cycle ``t`` takes
its load data from ``ld_valid`` and ``ld_data`` in cycle ``t+3``. The slot
writes ``ld_data`` into register ``ld_rd`` only when the operation carries a
load (``ld_en`` = 1) and ``ld_valid`` is 1 in that cycle, with the latency of
Table 3. A ``ld_valid`` of 1 in any other cycle, such as three cycles after a
bubble or after an operation without a load, writes no register and changes
no result. A load operation that finds ``ld_valid`` at 0 writes no register,
and ``ld_rd`` keeps its value. While ``op_valid`` is 0 the slot ignores
``op_word``. In the cluster the top raises ``ld_valid`` in cycle ``t+3`` of
every load operation that it issues to the slot and in no other cycle.

While ``res_valid`` is 0, ``res_data`` keeps the last result word (0 after
reset).

3. Execution model
==================

3.1 Issue
---------

Bundles pass through a dispatch queue of four entries into the issue
register. In the cycle in which a bundle is in the issue register and is not
stalled, it issues: its slot operations go to the slots, its loads go to the
address generators, and its cluster operation acts. This cycle is the
bundle's issue cycle ``I``. A bundle transferred at the pins at the end of
cycle ``t`` issues in cycle ``t+2`` when the queue is empty and nothing
stalls.

A bundle stalls in the issue register, whole, when:

* its cluster operation is ``WAIT`` and the block condition does not hold
  (Section 6.5), or
* any of its slot operations sends a result word and the result collector
  has fewer than ``NUM_SLOTS`` free places for words not yet issued.

While a bundle stalls, and while the queue is empty, the slots receive
bubbles. A stall or a bubble changes no result: it only delays later
bundles.

3.2 Latencies and the legality rule
-----------------------------------

There are no interlocks. Every operation class writes its destination a
fixed number of bundles after it issues, and a program must leave that
distance. Table 3 gives the distance ``L``: a bundle issued ``L`` or more
bundles after the producer sees the new value.

.. table:: Table 3. Latencies in bundles

   ===============================  =====================  ===
   Producer                         Destination            L
   ===============================  =====================  ===
   ALU operation (Section 5.3)      register ``rd``        2
   Load (Section 5.4)               register ``ld_rd``     2
   MAC operation (Section 5.2)      accumulators           1
   ===============================  =====================  ===

A program is legal only if no bundle reads or writes a register while an
earlier write to that register is within its latency. With ``L`` = 2 this
means that the bundle right after a producer (distance 1) must neither read
nor write the producer's destination register. One slot operation must not
write the same register through ``rd`` and ``ld_rd``. A register read in the
same bundle as a write to it returns the old value. The value that an illegal
read returns, and the register contents after an illegal write, are not
specified. The reference model reports every illegal read and write.

Accumulators have no hazard: a MAC operation reads the accumulators as left
by the bundle before it, so dependent accumulates may issue in every bundle,
and an accumulator readout (Section 5.5) in any bundle sees every MAC of the
bundles before it and none of its own bundle.

Bubbles and stalls only add distance, so a legal program stays legal and
gives the same results under any pattern of stalls and ``res_ready``.

4. Bundle format
================

Table 4 gives the fields of ``op_bundle``.

.. table:: Table 4. Bundle fields

   ==================================  ==========================================
   Bits                                Field
   ==================================  ==========================================
   ``48*k+47 : 48*k``                  slot operation of slot ``k`` (Section 5)
   ``48*NUM_SLOTS+31 : 48*NUM_SLOTS``  cluster operation (Section 6.5)
   ==================================  ==========================================

An all-zero slot operation does nothing. An all-zero cluster operation is
``NOP``.

5. Slot operations
==================

5.1 Format
----------

Table 5 gives the fields of the 48-bit slot operation. Each slot operation
holds one arithmetic operation, an optional load and an optional result.

.. table:: Table 5. Slot operation fields

   =========  =============  ==================================================
   Bits       Field          Meaning
   =========  =============  ==================================================
   47         ``ld_en``      1: the operation carries a load
   46         ``ld_set``     pointer set: 0 sample, 1 coefficient
   45:44      ``ld_upd``     pointer update after the load (Section 6.3)
   43:40      ``ld_rd``      destination register of the load
   39:38      ``res_kind``   0 none, 1 register ``ra``, 2 accumulators, 3 none
   37         ``res_w8``     accumulators read as eight 20-bit lanes
   36         ``res_half``   with ``res_w8``: 0 lanes 0 to 3, 1 lanes 4 to 7
   35:31      ``res_shift``  narrowing shift, 0 to 31
   30         reserved       0
   29:24      ``opcode``     Table 6
   23:20      ``rd``         destination register
   19:16      ``ra``         first source register (or pair, Section 5.3)
   15:12      ``rb``         second source register
   11:0       ``fn``         modifiers, or with ``rb`` a 16-bit immediate
   =========  =============  ==================================================

Fields that an opcode does not use are ignored. Table 6 lists the opcodes.
An opcode that is not listed does no arithmetic and writes nothing, like
``NOP``, while the load and result fields of its operation still act.

.. table:: Table 6. Opcodes

   ==========  ===========  ======  ==============================================
   Opcode      Name         Class   Operation
   ==========  ===========  ======  ==============================================
   0x00        ``NOP``              nothing
   0x01        ``ADD``      ALU     lane-wise ``a + b``, wrapping
   0x02        ``SUB``      ALU     lane-wise ``a - b``, wrapping
   0x03        ``ADDS``     ALU     lane-wise ``a + b``, saturating
   0x04        ``SUBS``     ALU     lane-wise ``a - b``, saturating
   0x05        ``CMPEQ``    ALU     lane all ones if ``a == b``, else 0
   0x06        ``CMPGT``    ALU     lane all ones if ``a > b`` (signed), else 0
   0x07        ``SLL``      ALU     lane-wise shift left logical by ``amount``
   0x08        ``SRL``      ALU     lane-wise shift right logical by ``amount``
   0x09        ``SRA``      ALU     lane-wise shift right arithmetic by ``amount``
   0x0A        ``SAT``      ALU     lane-wise clamp to ``amount+1`` signed bits
   0x0B        ``SHUF``     ALU     byte lane shuffle of a register pair
   0x0C        ``AND``      ALU     bitwise ``a & b``
   0x0D        ``OR``       ALU     bitwise ``a | b``
   0x0E        ``XOR``      ALU     bitwise ``a ^ b``
   0x10-0x13   ``MOVI``     ALU     ``a`` with 16-bit lane ``opcode-0x10`` replaced
   0x20        ``MAC16``    MAC     four 16 x 16 multiply-accumulates
   0x21        ``MAC8``     MAC     eight 8 x 8 multiply-accumulates
   0x22        ``CMAC``     MAC     one 16-bit complex multiply-accumulate
   ==========  ===========  ======  ==============================================

``a`` is the value of register ``ra`` and ``b`` that of ``rb``, both as read
by the operation (Section 3.2).

5.2 MAC operations
------------------

Each slot has four 40-bit accumulators ``acc0`` to ``acc3``. In 8-bit mode
each is two 20-bit accumulators: ``acc20[2i]`` is ``acc_i`` bits 19:0 and
``acc20[2i+1]`` is ``acc_i`` bits 39:20. The modifiers in ``fn`` are:

.. table:: Table 7. MAC modifiers

   ======  ===========  ========================================================
   Bit     Name         Meaning
   ======  ===========  ========================================================
   0       ``replace``  the accumulator takes the product and its old value is
                        dropped (``acc = +-p``)
   1       ``negate``   the product is subtracted (``acc = acc - p``)
   2       ``pair``     ``CMAC`` only: 0 writes ``acc0`` (real) and ``acc1``
                        (imaginary), 1 writes ``acc2`` and ``acc3``
   3       ``a_high``   ``CMAC`` only: ``a`` is bits 63:32 of ``ra``, else 31:0
   4       ``b_high``   ``CMAC`` only: ``c`` is bits 63:32 of ``rb``, else 31:0
   5       ``conj``     ``CMAC`` only: multiply by the conjugate of ``c``
   ======  ===========  ========================================================

Products are exact: 16 x 16 gives 32 bits and 8 x 8 gives 16 bits.

* ``MAC16``: for each lane ``i`` of 0 to 3, ``acc_i`` is updated with
  ``p = a.h[i] * b.h[i]``, where ``.h[i]`` is 16-bit lane ``i``.
* ``MAC8``: for each lane ``m`` of 0 to 7, ``acc20[m]`` is updated with
  ``p = a.b[m] * b.b[m]``, where ``.b[m]`` is 8-bit lane ``m``.
* ``CMAC``: with ``a = ar + j*ai`` (``ar`` in the low 16 bits of the selected
  half) and ``c = cr + j*ci`` likewise, the real accumulator is updated with
  ``pr = ar*cr - ai*ci`` and the imaginary one with ``pi = ar*ci + ai*cr``.
  With ``conj`` they are ``pr = ar*cr + ai*ci`` and ``pi = ai*cr - ar*ci``.
  The other pair of accumulators is unchanged.

The update of an accumulator of width ``W`` (40, or 20 in ``MAC8``) with
product ``p`` computes ``s = acc + p`` (``acc - p`` with ``negate``;
``+p`` or ``-p`` with ``replace``) exactly, and stores ``s`` if it lies in
``[-2^(W-1), 2^(W-1)-1]``. Otherwise it stores ``2^(W-1)-1`` if ``s`` is
positive and ``-2^(W-1)`` if it is negative, which is the saturation that
the carries into and out of the sign bit detect.

5.3 ALU operations
------------------

ALU operations write register ``rd``. The modifiers are ``fn[0]`` (``w8``:
8-bit lanes, else 16-bit lanes) and ``fn[7:4]`` (``amount``).

* ``ADDS`` and ``SUBS`` clamp each signed lane result to the lane's range.
* ``SLL`` and ``SRL`` give 0 in a lane when ``amount`` is at least the lane
  width; ``SRA`` gives the lane's sign in every bit then.
* ``SAT`` clamps each signed lane to ``[-2^amount, 2^amount-1]``; an
  ``amount`` at or above the lane width leaves the lane unchanged.
* ``SHUF`` reads the pair formed by registers ``2*(ra>>1)`` (bytes 0 to 7)
  and ``2*(ra>>1)+1`` (bytes 8 to 15). Byte ``i`` of the result is 0 if bit 7
  of byte ``i`` of ``b`` is 1, and otherwise pair byte number ``b.b[i] & 15``.
  ``SHUF`` is a read of both registers of the pair.
* ``AND``, ``OR`` and ``XOR`` ignore ``w8``.
* ``MOVI`` copies ``a`` and replaces 16-bit lane ``opcode - 0x10`` with the
  immediate ``op_word[15:0]``.

5.4 Loads
---------

A slot operation with ``ld_en`` = 1 reads one 64-bit word from the banks at
the address that the slot's address generator gives from pointer set
``ld_set`` (Section 6.3), and writes it into register ``ld_rd``, with the
latency of Table 3. The load of slot ``k`` always uses address generator
``k``.

5.5 Results
-----------

``res_kind`` = 1 sends the value of register ``ra`` as the operation reads it
(for ``SHUF`` the even register of the pair). ``res_kind`` = 2 sends the
accumulators, narrowed to 16 bits each, as they stand before this bundle's
own MAC (Section 3.2):

* ``res_w8`` = 0: lane ``i`` (bits ``16i+15:16i``) is ``acc_i`` narrowed,
  for ``i`` of 0 to 3.
* ``res_w8`` = 1: lane ``i`` is ``acc20[4*res_half+i]`` narrowed.

Narrowing of an accumulator value ``x`` by ``res_shift`` = ``s`` divides
``x`` by ``2^s``, rounds to the nearest integer with ties to the even
integer, and then clamps to ``[-32768, 32767]``. The division and rounding are
exact, so the largest accumulator narrows to 32767 and never wraps.

5.6 Reset state
---------------

The core reset clears every register, every accumulator and every flag of
the slots and the top. Bank contents are not cleared.

5.7 Saturation flags
--------------------

A slot raises ``sat_flag`` for a bundle in which an accumulator update
saturated, a narrowing clamped, or an ``ADDS``, ``SUBS`` or ``SAT`` lane
clamped. The top keeps one sticky bit per slot (register ``STATUS``,
Section 7.4).

6. Banks, address generators and sample capture
===============================================

6.1 Bank map
------------

The banks form one space of 1,024 64-bit words. Word ``w`` lies in bank
``w mod 4`` at row ``w div 4``. Each bank is a pair of 256 x 32 two-port
SRAMs holding bits 31:0 and 63:32. Table 8 gives the regions.

.. table:: Table 8. Bank regions

   ============  ======================================================
   Words         Use
   ============  ======================================================
   0 to 895      sample ring, seven blocks of 128 words, filled by the
                 cascade (Section 6.4)
   896 to 1023   coefficients: word ``896+v`` holds complex coefficients
                 ``2v`` (bits 31:0) and ``2v+1`` (bits 63:32)
   ============  ======================================================

Any word may be loaded and written over the ring. The regions only say what
the cascade writes.

6.2 Load path and conflicts
---------------------------

The loads of one bundle reach the banks in the cycle ``I+1``. For each bank,
the slots that load from it in one bundle are served as follows:

* all of them load the same word: one read serves them all (broadcast);
* they load different rows: every one of them receives the row that the
  lowest-numbered of them loads, and the sticky ``conflict`` flag is set.

A load and a bank write (from the cascade or the ring) of the same word that
reach the bank in the same cycle return the new word. A write in an earlier
cycle is seen, a write in a later cycle is not.

6.3 Address generators
----------------------

Each slot ``k`` has address generator ``k`` with two pointer sets, sample
(``ld_set`` = 0) and coefficient (``ld_set`` = 1). A set holds ``base``
(10 bits), ``length`` (11 bits, 1 to 1024), ``stride`` and ``advance`` (10
bits each, below ``length``), ``pointer`` and ``origin`` (10 bits each, below
``length``). A load reads word ``(base + pointer) mod 1024``. After the load
the set is updated by ``ld_upd``:

.. table:: Table 9. Pointer updates

   ==========  =======================================================
   ``ld_upd``  Update
   ==========  =======================================================
   0           none
   1           ``pointer = (pointer + stride) mod length``
   2           ``origin = (origin + advance) mod length``, and
               ``pointer`` takes the new ``origin``
   3           none
   ==========  =======================================================

The update acts before the next bundle's loads. The other set is unchanged.
Settings outside the stated ranges give unspecified addresses. After reset
every set has ``base`` 0, ``length`` 1024, ``stride`` 1, ``advance`` 0,
``pointer`` 0 and ``origin`` 0.

6.4 Sample capture
------------------

Sample capture is idle after reset. The cluster operation ``CAPTURE``
starts it: the first valid cascade word after the issue of the ``CAPTURE``
bundle (a word at ``casc_in`` in cycle ``I+1`` or later) is written to word
0, and each following valid word to the next word of the sample ring,
wrapping from 895 to 0. A word at ``casc_in`` in cycle ``c`` is written to
its bank at the end of cycle ``c+3``, which is when a load issued in cycle
``c+2`` reaches the bank (Section 6.2). Each 128th word completes a block and
increments the 8-bit counter ``blocks`` once it has been written, so a
``WAIT`` that the new count satisfies issues after the block's last word is
in the bank and its own loads see it. ``CAPTURE`` also clears ``blocks``
and the wait mark. ``HALT`` issued in cycle ``I`` stops capture after the
word at ``casc_in`` in cycle ``I``, and words from cycle ``I+1`` on are not
written.

The wait mark is the operand of the last ``WAIT`` that issued. When a block
completes and ``blocks - mark`` (8 bits, as an unsigned number) is 4 or more,
where ``blocks`` is the count after that completion, the sticky ``overrun``
flag is set. The writer then enters block ``blocks``, which takes the place of
block ``blocks - 7`` in the sample ring, and a reader at the mark may still
need that block. The FIR of the plan (Section 2.2) reads up to three blocks
below the mark, because one output pair reads 129 words and the four slots of
a readout round read one word apart, so a round reads 131 words below its
newest word.

6.5 Cluster operations
----------------------

Table 10 gives the cluster operation, which acts in the bundle's issue
cycle.

.. table:: Table 10. Cluster operations

   ===========  ===========  ===================================================
   ``[31:28]``  Name         Action
   ===========  ===========  ===================================================
   0            ``NOP``      nothing
   1            ``WAIT``     the bundle stalls until ``blocks - [7:0]``, taken
                             as a signed 8-bit number, is 0 or more; then it
                             issues and the mark takes ``[7:0]``
   2            ``CAPTURE``  restarts sample capture at word 0 (Section 6.4)
   3            ``HALT``     stops sample capture
   4            ``SETPTR``   for each generator ``k`` with bit ``k`` of
                             ``[3:0]`` set (with ``NUM_SLOTS`` = 5, generator 4
                             with bit 15), the set ``[4]`` gets ``pointer`` and
                             ``origin`` equal to ``[14:5]``, acting from the next
                             bundle's loads (it wins over the update of this
                             bundle's own load)
   5            ``CLEAR``    clears the sticky flags ``overrun``, ``conflict``
                             and the slots' saturation bits (see below)
   ===========  ===========  ===================================================

Other values behave as ``NOP``. Bits 27 to 15 are reserved and ignored
(bits 27 to 16 with ``NUM_SLOTS`` = 5).

A saturation or conflict is raised several cycles after its bundle issues.
The saturation of a bundle issued in cycle ``I`` is in ``STATUS`` from cycle
``I+11``, and its conflict from cycle ``I+3``. ``CLEAR`` therefore clears every flag raised by bundles issued 12 or more
bundles before it, keeps every flag raised by its own bundle and later ones,
and may or may not clear a flag raised in the 11 bundles before it. A ring
write to ``CLEAR`` acts between two issue cycles in the same way.

7. Configuration ring
=====================

7.1 Packets
-----------

A packet is a sequence of bytes on the ring, the first marked by
``ring_*_first``. Table 11 gives its bytes.

.. table:: Table 11. Packet format

   ========  ===============================================================
   Byte      Content
   ========  ===============================================================
   0         hop count
   1         command: ``[7:6]`` kind (0 write, 1 read, 3 response, 2 none),
             ``[5]`` space (0 registers, 1 banks), ``[4:0]`` word count - 1
   2, 3      first word address, low byte first
   4 ...     data: 8 bytes a word, low byte first (writes and responses)
   ========  ===============================================================

A write packet has ``4 + 8*count`` bytes, a read packet 4 bytes, and a
response ``4 + 8*count``. The words of a packet have consecutive addresses.
Kind 2 packets have 4 bytes. Bytes of one packet may have gaps
(``ring_in_valid`` = 0) between them.

7.2 Forwarding and addressing
-----------------------------

Every node forwards every byte it accepts, two ``ring_clk`` cycles later,
and replaces byte 0 with the hop count less one (modulo 256). A node that
receives hop count 0 in a write or read packet is addressed and performs the
packet. A response is never performed. Clusters in a column are thus
addressed by their distance from the ring's source, and need no identity.

After a ring reset, a node discards the bytes it receives until the next
byte marked first, so the tail of a packet cut by the reset is neither
forwarded nor performed. Each discarded tail increments the counter
``discarded``.

7.3 Accesses
------------

A write performs its words in order, and packets to one node take effect in
the order in which they arrive. A read, once it has been forwarded, makes the
node send a response packet with the words read, with byte 0 set to 255,
byte 1 of kind 3 with the space and count of the read, and the address of the
read. The node sends the response as soon as no packet is passing through it.
The ring's source must not send the next packet until the response has passed
(the node sends it within 64 ``ring_clk`` cycles of the read's last byte).
Bytes that arrive while a node sends a response are discarded, and each run
of discarded bytes, up to the next first byte that the node accepts, counts
once in ``discarded``.

A register or bank access goes to the core over a request and acknowledge
handshake that holds the address and data. A bank write uses port B of the
bank when the cascade leaves it free, so it waits one core cycle at most. A
ring read or write and a cascade write of the same bank word take effect in
either order, each word whole. The order between ring accesses and bundles is
free. A ring write takes effect between two issue cycles, and the bundles it
falls between are not specified.

``RING`` is held in the node and never reaches the core. A read of ``RING``
alone is answered and a write to it is ignored, whatever the state of the
core reset, and neither counts in ``dropped``. Every other word of an access
that arrives while the core is in reset, or is in flight when the core reset
asserts, is dropped. ``dropped`` counts each word of a dropped write and each
dropped read once. A write word dropped in flight may or may not have been
performed, but never in part (Section 8.1).

A node never begins a response that it cannot finish. It reads word 0 of a
read before it sends the header, and a read whose word 0 is dropped sends no
response and counts once in ``dropped``. Once the header has gone out, the
response is sent whole (``4 + 8*count`` bytes). If a later word is dropped,
that word and every word after it read as 0, and the read counts once in
``dropped``. A read that starts at ``RING`` and goes on into core registers
while the core is in reset therefore sends the word of ``RING``, then 0 for
every later word, and counts once in ``dropped``.

7.4 Register map
----------------

Table 12 gives the registers, each a 64-bit word. Bits not listed read 0 and
ignore writes. A write to ``STATUS`` or ``RING`` is ignored.

.. table:: Table 12. Registers

   =============  ===========  ====  ===============================================
   Address        Name         Acc.  Bits
   =============  ===========  ====  ===============================================
   0x00           ``STATUS``   R     [0] ``overrun``, [1] ``conflict``, [2] capture
                                     running, [7:4] saturation bit of slot 0 to 3,
                                     [15:8] ``blocks``, [23:16] wait mark
   0x01           ``CLEAR``    W     writing 1 to bit 0, 1 or 4 to 7 clears that
                                     bit of ``STATUS``
   0x02           ``RING``     R     [15:0] ``dropped``, [31:16] ``discarded``;
                                     held in the ring domain, readable while the
                                     core is in reset; cleared by the ring reset
   0x10 + 2k + s  ``AG_k_s``   R/W   generator ``k``, set ``s``: [9:0] ``base``,
                                     [20:10] ``length``, [30:21] ``stride``,
                                     [40:31] ``advance``, [50:41] ``pointer``,
                                     [60:51] ``origin``; a write sets both
                                     ``pointer`` and ``origin`` to bits [50:41]
   =============  ===========  ====  ===============================================

The counters ``dropped`` and ``discarded`` stop at 65535. A read of an
address that Table 12 does not list, or of ``CLEAR``, returns 0, and a write
to it is ignored. A bank packet whose words run past word 1023 wraps to word
0.

With ``NUM_SLOTS`` below 4, the ``AG_k_s`` of absent generators and the
saturation bits of absent slots read 0 and ignore writes. With ``NUM_SLOTS``
= 5, the saturation bit of slot 4 is ``STATUS`` bit 3, and it is cleared by
writing 1 to bit 3 of ``CLEAR``.

8. Resets
=========

8.1 Core reset
--------------

``core_rst_n`` asserts asynchronously and releases through a reset
synchronizer on ``core_clk``, then through distribution registers of equal
depth, so every unit of the top and every slot leaves reset in the same
cycle. It must stay low for at least 320 ns (48 ``core_clk`` periods and 8
``ring_clk`` periods) with both clocks running. During a core reset and until
the core has left it:

* ``op_ready`` and ``res_valid`` are 0, and bundles in the queue and the
  pipeline are lost;
* the cascade keeps forwarding, and capture is idle until the next
  ``CAPTURE``;
* ring accesses to the core of this cluster are dropped and counted
  (Section 7.3), and bytes keep being forwarded;
* bank contents are kept.

A ring or cascade write that reaches the banks in the ``core_clk`` cycle in
which ``core_rst_n`` asserts is performed whole or not at all, and no other
bank word changes.

A ring write whose last byte arrives less than five ``ring_clk`` cycles
before ``core_rst_n`` asserts, or less than three after it releases, may be
dropped or performed. One that arrives earlier is performed, and one that
arrives between those windows is dropped. A read takes each word from the
core when it fetches it, up to the end of its response, so the same windows
apply to each word's fetch and Section 7.3 gives what the response then
holds.

The first bundle after the core reset is taken in the first cycle in which
``op_ready`` is 1.

8.2 Ring reset
--------------

``ring_rst_n`` asserts asynchronously and releases through a reset
synchronizer on ``ring_clk``. It must stay low for at least 320 ns. During a
ring reset the ring node forwards nothing, ``ring_out_valid`` is 0 and
``RING`` is cleared. The core keeps running. A ring access that is in flight
when the ring reset asserts is either performed whole, before any access that
follows the release, or not at all. The held address and data are not reset
and are not reloaded until the core has seen the request fall, so the core
never performs a write with a mixture of old and new address or data.

After release the node discards bytes up to the next first byte
(Section 7.2). A first byte sampled at the second rising edge of ``ring_clk``
after ``ring_rst_n`` rises, or later, is accepted, and bytes sampled at the
first edge are ignored. A release within the recovery or removal time of the
synchronizer at an edge counts from that edge or from the next one.

8.3 Both resets
---------------

Both resets together return the cluster to its reset state. They may
assert and release in any order.

8.4 Test mode
-------------

With ``test_mode`` = 1 every reset root selects the raw reset pin, so a
reset synchronizer or distribution register that a scan chain shifts does not
reset the logic behind it, and every clock gate is enabled.

9. Timing at the pins
=====================

In functional mode ``core_clk`` runs at 150 MHz and ``ring_clk`` at 25 MHz.
Input and output delays are counted from the mean clock arrival at the port
registers. Table 13 gives the budgets in nanoseconds.

.. table:: Table 13. Port budgets

   ==========================  ============  ============
   Ports                       Input delay   Output delay
   ==========================  ============  ============
   ``op_*``                    3.0           3.0
   ``res_*``                   2.7           2.7
   ``casc_*``                  2.4           2.4
   ``ring_*``                  20            20
   ==========================  ============  ============
