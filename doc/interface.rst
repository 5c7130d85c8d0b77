.. ============================================================================
.. interface.rst
.. Ports, registers and observable behaviour of spe
.. ============================================================================

======================================================
Sparse projection engine: interface specification
======================================================

1. Overview
===========

The block ``spe`` computes rows of a Q, K or V projection. Each of ``LANES``
lanes (8 in this build) owns one output row at a time and multiplies pruned
weight vectors against a 4,096-element INT8 token held in an on-chip
activation store. Finished rows are requantized to INT8 and returned with their
row index. This document specifies everything that is visible at the ports and
registers. A testbench can be written from it alone.

All data ports are valid/ready interfaces on ``clk_core``. A transfer takes
place at a rising edge of ``clk_core`` at which both valid and ready are high.
Data is sampled only at such an edge, so a producer may change data or drop
valid in any cycle in which no transfer takes place. The block keeps
``result_valid`` and ``result_data`` stable until the result is taken.

2. Ports
========

The ports of the block are listed in the following table. ``L`` is ``LANES``.

=================== ===== ======== ========= ===========================================
Port                Dir   Width    Clock     Function
=================== ===== ======== ========= ===========================================
clk_core            in    1        (clock)   core clock, 1.0 GHz (1.25 GHz grade: 1.25 GHz)
rst_core_n          in    1        async     core reset, active low
hclk                in    1        (clock)   fabric clock, 500 MHz, asynchronous
hresetn             in    1        async     fabric reset, active low
weight_valid        in    1        clk_core  weight beat valid
weight_data         in    44*L     clk_core  one 44-bit entry per lane
weight_ready        out   1        clk_core  weight beat ready (registered)
load_valid          in    1        clk_core  activation load beat valid
load_data           in    128      clk_core  four 32-bit slices
load_ready          out   1        clk_core  activation load ready (registered)
result_valid        out   1        clk_core  result valid (registered)
result_data         out   32       clk_core  {8'h00, row[15:0], value[7:0]}
result_ready        in    1        clk_core  result ready
ahb_sel             in    1        hclk      HSEL
ahb_addr            in    12       hclk      HADDR
ahb_trans           in    2        hclk      HTRANS
ahb_write           in    1        hclk      HWRITE
ahb_size            in    3        hclk      HSIZE
ahb_wdata           in    32       hclk      HWDATA
ahb_ready           in    1        hclk      HREADY
ahb_readyout        out   1        hclk      HREADYOUT
ahb_rdata           out   32       hclk      HRDATA
ahb_resp            out   1        hclk      HRESP
scan_enable         in    1        static    scan shift enable, 0 in functional mode
scan_in             in    16       scan      scan chain inputs
scan_out            out   16       scan      scan chain outputs
=================== ===== ======== ========= ===========================================

``scan_enable`` must be held at 0 in functional operation. The scan chains
exist only in the netlist after scan stitching, and the RTL ties ``scan_out``
low.

3. Data formats
===============

3.1 Weight entries
------------------

A weight beat carries one 44-bit entry for each lane, lane ``k`` in bits
``[44k+43:44k]``. Bit 43 selects the entry type as shown below.

====== ========= ============= =================================
Entry  Bit 43    Bits 42:32    Bits 31:0
====== ========= ============= =================================
Vector 0         slice index   weights w3..w0, w0 in bits 7:0
Header 1         header fields (see below)
====== ========= ============= =================================

The header fields are given in the next table. Reserved bits should be zero and
are ignored.

========= ======= ===================================================================
Field     Bits    Meaning
========= ======= ===================================================================
row       42:27   output row index, returned with the result
scale     26:11   unsigned requantization scale
shift     10:5    arithmetic right shift, 0 to 63
last      4       token end mark of this lane (section 5.4)
idle      3       idle entry: no row is opened and no result is produced
reserved  2:0     ignored
========= ======= ===================================================================

Weights and activations are signed two's complement INT8 values. Weight
``w_e`` (bits ``[8e+7:8e]`` of the entry) multiplies element ``e`` of the
addressed slice.

3.2 Activation store
--------------------

The store holds 2,048 slices of four INT8 elements, two token slots of 1,024
slices each. Slice index bits 2:0 select the bank, bits 10:3 the word within
the bank. Bit 10 is therefore the slot. Element ``e`` of a slice is bits
``[8e+7:8e]`` of the stored word, and element ``e`` of slice ``s`` in a slot is
element ``4(s mod 1024) + e`` of that slot's token.

A token is loaded as 256 beats of 128 bits. Beat ``k`` (0 to 255) of the token
writes slices ``4k`` to ``4k+3`` of the slot being loaded. Slice ``4k+j`` is
``load_data[32j+31:32j]``.

3.3 Result word
---------------

A result is ``{8'h00, row[15:0], value[7:0]}``, where ``row`` is the header's
row field and ``value`` the requantized INT8 result.

4. Arithmetic
=============

For each row, the accumulator starts at zero and adds, for each vector of the
row, the sum over ``e`` of ``w_e * a_e``, where ``a_e`` is element ``e`` of the
addressed slice. The sum is kept in 32 bits. It cannot overflow for a VPR of at
most 1,024, because one vector adds at most 4 x 16,384 in magnitude.

The requantizer turns the 32-bit sum ``x`` into an INT8 value as follows.

1. ``p = x * scale`` with ``scale`` unsigned, exact in 48 bits, signed.
2. If ``shift`` is 0, ``q = p``. Otherwise ``q = floor(p / 2^shift)`` and the
   remainder ``r = p - q * 2^shift`` is compared with ``h = 2^(shift-1)``:
   ``q`` is incremented if ``r > h``, or if ``r = h`` and ``q`` is odd
   (round half to even).
3. The value is ``q`` saturated to the range -128 to 127.

Any shift of 48 or more gives 0.

5. Operation
============

5.1 Rows and vectors
--------------------

Every lane interprets its own entries in order. A header (bit 43 set, idle
clear) opens a row with its row, scale, shift and last fields and clears the
row's vector count. The row is complete after VPR vectors, where VPR is the
register of that name (1 to 1,024). The VPR-th vector is the row's final
vector. Once a row is complete its result is produced, and the lane has no open
row until the next header.

An idle entry (bit 43 and bit 3 set) is legal anywhere, also inside an open
row. It leaves the open row and its vector count unchanged, reads no slice,
produces no result and sets no error flag. Its row, scale and shift fields are
ignored. Its last bit is a token end mark (section 5.4).

Every entry, vector, header or idle, occupies one beat. All lanes advance in
lockstep: the next beat is issued only after every lane has issued its entry
of the current beat. While one lane's entry waits (sections 5.2, 5.4, 5.6),
the other lanes of the beat issue theirs, and the waiting lane requests no
bank until it issues.

5.2 Slot of a row
-----------------

A row's slot is bit 10 of its first vector's slice index. The first vector
waits while that slot is not ready (section 5.4), and also while its own lane
has recorded a token end mark for that slot that has not yet released it,
because the slot then still holds the finished token. Every later beat waits
with it. Later vectors of the row are not checked against slot readiness.

A later vector of the row whose index names the other slot sets the
``err_slot`` flag, reads nothing and adds zero to the accumulator. It still
counts as one of the row's VPR vectors.

5.3 Errors in the weight stream
-------------------------------

The outcome of each malformed entry is specified below. Each sets a sticky flag
in ``STATUS`` and the stream continues.

=========================================== ============== =====================================================
Case                                        Flag           Outcome
=========================================== ============== =====================================================
Header while a row is open                  err_header     the open row is abandoned (no result); the header
                                                           opens a new row. A last mark of the abandoned row
                                                           counts at this point (section 5.4)
Vector while no row is open                 err_vector     the vector is dropped and reads nothing
Later vector naming the other slot          err_slot       reads nothing, adds zero, counts toward VPR
=========================================== ============== =====================================================

5.4 Slots, loading and release
------------------------------

After reset both slots are empty and the loader fills slot 0 first. The loader
writes 256 beats into the slot that it points to. When every bank write of the
256th beat has been done, that slot becomes ready and the loader points to the
other slot. ``load_ready`` is low while the slot that the loader points to is
ready, and while the core is in reset. It may also be low for up to ``LANES``
cycles at a time while bank writes of earlier beats are pending, and it is low
from the 256th beat of a token until the cycle after that slot becomes ready.

Each lane keeps a token parity bit, 0 after reset. A token end mark is either
the completion of a row whose header had ``last`` set, or the issue of an idle
entry with ``last`` set. A mark records that the lane has finished with the
slot that its parity names, and toggles the parity. When every lane has
recorded a mark for a slot and the slot is ready, the slot becomes empty, the
marks for it are cleared and the loader may fill it. Marks recorded for a slot
that is still loading are kept until its load completes.
A producer therefore gives each lane exactly one mark per token: the last row
of the lane in that token has ``last`` set, and a lane that has no row in a
token gets an idle entry with ``last`` set. Tokens alternate between the slots.
A token end mark waits, like a first vector, while the lane's previous mark on
the same slot is not yet released. Because the lanes advance in lockstep, a
stream in which one lane starts a row of token ``t+2`` before every lane has
given its mark for token ``t`` waits forever, and a producer must not send
one.

A row completes for this purpose when its final vector has read its slice, so
the slot is released as soon as the last read is done and before the row's
result leaves the block. A lane must not read a slot after its mark for that
slot: a later vector of an open row that does so reads whatever the slot holds
at that time. The release of one slot and the completion of a load
of the other can happen at the same edge, and both take effect.

5.5 Bank access
---------------

Each of the eight banks is single-ported. In every cycle each bank serves at
most one of the lanes and the load port, chosen by a round-robin pointer of
its own over the ``LANES + 1`` requesters. A lane whose entry lost arbitration
retries it in the next cycle, while the lanes that won keep their reads. The
order in which requesters of one bank are served is free: it changes only
timing, since a stream that follows section 5.4 never reads the slot that is
being loaded. In the parity-protected derivative it also decides which
read in error is recorded first (section 8.4). The beat is
complete when every lane has issued its entry.

A requester that keeps requesting a bank is granted before any other
requester of that bank is granted twice, so a lane or the load port waits at
most ``LANES`` cycles (8) for its grant. The ``CONFLICTS`` register counts the
cycles in which at least one lane lost arbitration.

5.6 Results
-----------

Each lane has one finished-row register, reserved when the lane issues a row's
final vector and freed when the result collector takes the row. A lane whose
finished-row register is still reserved holds its next final vector, and with
it every later beat (section 5.1). Short rows and a stopped result port
therefore stall the weight port and lose no result.

Results of one lane leave in the order of its rows. The order between results
of different lanes is free. A checker must match results to expected rows by
lane order and row index, not by position in the whole stream.

The ``RESULTS`` register counts results transferred on the result port.

5.7 Latency and throughput
--------------------------

With no bank conflict, no slot wait and no held final vector, the stages of a
beat accepted at edge E0 are given below.

====== ======================================================
Edge   Stage
====== ======================================================
E0     weight capture register
E1     lane FIFO
E2     lane request stage
E3     bank arbitration, SRAM address, crossbar select
E4     crossbar capture register
E5     multiplier stage 1
E6     multiplier stage 2
E7     adder tree
E8     accumulator update
E9     finished-row register (final vector only)
====== ======================================================

Acceptance to accumulator update is 8 cycles, within the limit of 11.

From the finished-row register, a row of lane ``k`` passes through collector
stages ``k`` to ``LANES-1`` (one edge each), four requantizer stages and the
result register. With the result path empty and ``result_ready`` high, a row
whose final vector was accepted at edge E0 on lane ``k`` therefore shows
``result_valid`` after edge ``E0 + 15 + (LANES - 1 - k)``. The tail from the
accumulator update to that edge is ``7 + (LANES - 1 - k)`` cycles, so a
measured acceptance-to-result latency of at most ``18 + (LANES - 1 - k)``
cycles shows that acceptance to accumulator update is within 11 cycles.

``weight_ready`` is driven from a credit count over the lane FIFOs. It is high
in every cycle of a stream without stalls, so the block accepts one beat per
cycle and each lane retires one vector per cycle (32 MACs per cycle).

A 512-row projection at 256 vectors per row, bank-balanced, with the token
loaded beforehand and the result port always ready, takes at most 16,512
cycles from the first accepted weight beat to the last accepted result
(``bench_cycles``). While the next token loads during the projection, each of
its 1,024 bank writes costs the weight stream at most one retry cycle, so the
same projection takes at most 16,512 + 1,024 = 17,536 cycles
(``cycles_loading``).

6. Registers
============

6.1 Access
----------

The registers are reached over AHB-Lite on ``hclk``. A transfer starts at an
edge at which ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high. Only
32-bit accesses (``ahb_size`` = 2) to word-aligned addresses are supported.
IDLE and BUSY transfers get a zero-wait OKAY response. Each access is carried
into the ``clk_core`` domain by a four-phase handshake, so it takes several
wait states, during which ``ahb_readyout`` is low. The number of wait states is
not fixed. It depends on the phase between the clocks and, for an access whose
address phase comes less than three ``hclk`` cycles after the previous access
completes, also on that gap, but never on the address or on the direction.

An access completes with a two-cycle ERROR response in the following cases:
the size is not 32 bits, the address is not word-aligned, or the core domain is
in reset as seen from ``hclk`` (section 7). An ERROR access has no effect.
Addresses outside the map read as zero and ignore writes, with an OKAY
response.

6.2 Map
-------

The register map is given below. All registers are in the ``clk_core``
domain.

======= ========== ====== ============ ==================================================
Offset  Name       Access Reset        Contents
======= ========== ====== ============ ==================================================
0x000   ID         RO     0x53500108   identification (below)
0x004   VPR        RW     256          bits 10:0, vectors per row, 1 to 1,024
0x008   STATUS     mixed  0            state and sticky error flags (below)
0x00C   RESULTS    RO     0            results sent on the result port, wraps at 2^32
0x010   CONFLICTS  RO     0            cycles with a lost arbitration, wraps at 2^32
======= ========== ====== ============ ==================================================

``ID`` holds 0x5350 in bits 31:16, the revision in bits 15:8 and LANES in bits
7:0. The revision counts revisions of the register interface, not of the
layout. It is 0x00 in version 1.0, which reads 0x53500008, and 0x01 from
version 1.1 on, which reads 0x53500108. Version 2.0 has the registers of 1.1,
so its revision stays 0x01. Bit 15 is 0 in every grade and set in the
parity-protected derivative (section 8.4).

The ``STATUS`` bits are listed in the next table. Unlisted bits read 0.

===== ============ ====== ====================================================
Bit   Name         Access Meaning
===== ============ ====== ====================================================
0     busy         RO     an entry is in the weight path or a row is open
1     slot0_ready  RO     slot 0 holds a ready token
2     slot1_ready  RO     slot 1 holds a ready token
3     load_slot    RO     slot that the loader fills next
8     err_header   W1C    header while a row was open
9     err_vector   W1C    vector while no row was open
10    err_slot     W1C    later vector of a row named the other slot
11    err_config   W1C    a VPR write was rejected
12    saturated    W1C    a row's value was clipped (from version 1.1)
===== ============ ====== ====================================================

A write to ``VPR`` takes effect only while ``busy`` is 0 and the whole 32-bit
value is 1 to 1,024. Otherwise the register keeps its value and ``err_config`` is set.
Writing 1 to a sticky flag clears it. If the flag is set again in the same
cycle as the write that clears it, the flag stays set. Writes to read-only
registers and bits are ignored.

``saturated`` is set by a row whose quotient ``q`` after rounding (section 4,
step 2) lies outside -128 to 127. Only the rounded quotient counts. A ``q`` of
exactly 127 or -128 does not set it, so a quotient of -129 that rounds up to
-128 does not, while a quotient of 127 that rounds up to 128 does. The flag is
set at the ``clk_core`` edge at which the row's value enters the requantizer's
last stage. That is at least two edges before the edge at which the row's
result is transferred on the result port, and so before ``RESULTS`` counts it.
While ``result_ready`` is low, the result path holds at most two results at
the port (the result register and one skid register) and at most one row in
each of the four requantizer stages, and rows that arrive with gaps keep them.
A row that waits in the third stage or earlier has not set the flag.
A ``STATUS`` read that is taken in the ``clk_core`` domain after a
``RESULTS`` read that showed ``n`` results therefore covers the first ``n``
rows. A row that is in the requantizer when the core reset begins is dropped,
and the reset clears the flag (section 7.2). In version 1.0, bit 12 reads 0.

The weight path for ``busy`` consists of the capture register, the lane FIFOs
and the request stage. The producer must not change VPR in the middle of a
projection. A VPR write that is accepted while rows are about to start applies
to every row opened after it.

7. Reset
========

7.1 Assertion and length
------------------------

Both resets are active low and asynchronous at the pins. Each is taken through
a two-stage synchronizer into the logic that it clears, and every register
inside has a synchronous reset. Because the pin is asynchronous, a reset
takes effect at the third or fourth rising edge of its clock after the pin
falls, the first edge that clears the logic, and ends at the third or fourth
rising edge after the pin rises, the first edge that does not. A transfer at
or before the edge at which the reset takes effect may be accepted, and its
effect is lost, except that an AHB write may still take effect in the core
(section 7.3). ``weight_ready`` and ``load_ready`` rise at the edge at which
the core reset ends.

The minimum length of each reset is 8 ns with both clocks running, which is 8
cycles of ``clk_core`` (10 in the 1.25 GHz grade) and 4 of ``hclk``. That covers the synchronizer and one
clearing edge in the reset's own domain, and the two-stage synchronizer that
carries the core reset into the ``hclk`` domain.

7.2 Core reset alone
--------------------

``rst_core_n`` clears the weight path, lanes, arbiters, load port, slot state
(both slots empty, loader at slot 0), result path, and all registers (VPR back
to 256, flags and counters cleared). The SRAM contents are kept but are no
longer ready, so a token must be loaded again. While the core is in reset,
``weight_ready`` and ``load_ready`` are low, ``result_valid`` is low, and AHB
accesses seen after the core reset has reached the ``hclk`` domain complete
with ERROR. ``result_data`` is 0 from the core reset until the first result
after it. An access that was in flight when the core reset began completes
either with OKAY and correct read data or with ERROR. A write in flight may or
may not have been performed before the reset cleared the registers.

The ``hclk`` side learns of the core reset through its own two-stage
synchronizer of ``rst_core_n``. It sees the reset begin at the second or third
rising edge of ``hclk`` after the pin falls, and end at the second or third
after the pin rises. An access whose address phase is at or after the first of
these edges and before the second completes with ERROR. One whose address
phase is at or after the second completes normally.

7.3 Fabric reset alone
----------------------

``hresetn`` clears the AHB slave and the ``hclk`` half of the register bridge.
The core domain, its registers and all data traffic are unaffected. During the
reset ``ahb_readyout`` is high and ``ahb_resp`` is OKAY. An access in flight,
or one whose address phase falls in the first three ``hclk`` cycles after the
pin falls, is abandoned: a write may or may not take effect in the core, with
the data that was on ``ahb_wdata`` in its data phase. The first access
after the reset completes normally, possibly after extra wait states while the
core side of the bridge finishes the abandoned handshake.

7.4 Both resets
---------------

Both resets together clear the whole block. They may be asserted in any order
and at any time, also in the middle of a transfer between the clocks.

8. Parity-protected derivative
==============================

8.1 Scope
---------

``spe_parity`` is the standard grade at 1.0 GHz with parity-protected
activation banks. Its ports, entry formats, arithmetic, registers, resets,
result values and cycle counts are those of sections 1 to 7, except for bit
24 of the result word (section 8.3) and the value of ``ID`` (section 8.4).
This section gives what it adds. A parity error changes no result value, stalls nothing
and drops nothing.

8.2 Bank words
--------------

Each bank word holds one slice and two even parity bits, as listed in the
following table.

====== ===================================================================
Bits   Contents
====== ===================================================================
31:0   the slice, as in section 3.2
32     parity of half 0: the XOR of bits 15:0
33     parity of half 1: the XOR of bits 31:16
====== ===================================================================

The load port writes both parity bits with every word that it writes, from
the slice's data and the injection setting of section 8.5. The SRAM contents
after power-up are unknown, so a slot must be loaded before it is read, as in
``spe``.

8.3 Check and result mark
-------------------------

Every read whose slice feeds a lane is checked. These are the reads of the
vectors of open rows, and not the vectors that read nothing (section 5.3).
A half is in error when the XOR of its 16 data bits and its parity bit is 1.
A read is in error when either half is.

A read in error marks the result of the row that made it. A marked result has
bit 24 set, which is 0 in ``spe``:

====== ===================================================================
Bits   Contents
====== ===================================================================
31:25  zero
24     mark: at least one read of the row was in error
23:8   row
7:0    value
====== ===================================================================

A row is marked exactly when one of its reads was in error, in whatever lane,
slot or order the rows finish. The row's value is computed from the data bits
as read, and the result is sent as usual. A row that is abandoned by a header
(section 5.3) produces no result, so its errors mark nothing, but they are
still counted and recorded (section 8.4).

8.4 Registers
-------------

The derivative adds the registers in the following table, at offsets that
``spe`` leaves unmapped. All are in the ``clk_core`` domain, reset by the core
reset alone, and reached like the others (section 6.1).

======= ============== ====== ========== ===========================================
Offset  Name           Access Reset      Contents
======= ============== ====== ========== ===========================================
0x020   PARITY_STATUS  mixed  0          bit 0 ``parity_error``, W1C, sticky
0x024   PARITY_COUNT   RO     0          bits 15:0, reads in error, saturating at
                                         65,535
0x028   PARITY_FIRST   RO     0          the first read in error since the last
                                         clear (below)
0x02C   PARITY_INJECT  RW     0          error injection (section 8.5)
======= ============== ====== ========== ===========================================

``ID`` reads 0x53508108 in the derivative. Bit 15 is set to mark parity
banks and the registers of this section, and the revision in bits 14:8 is
0x01 as in ``spe``. No other register changes its meaning, reset value or
address. Unlisted bits read 0.

The fields of ``PARITY_FIRST`` are listed below.

====== ======== =============================================================
Bits   Field    Meaning
====== ======== =============================================================
7:0    word     bank word of the read (slice index bits 10:3, bit 7 is the
                slot)
10:8   bank     bank of the read (slice index bits 2:0)
12     half0    half 0 of the read was in error
13     half1    half 1 of the read was in error
18:16  lane     lane that made the read
31     valid    a read in error has been recorded
====== ======== =============================================================

A read in error sets ``parity_error``, adds one to ``PARITY_COUNT`` unless it
is at 65,535, and is recorded in ``PARITY_FIRST`` if ``valid`` is 0. When
several reads in error are recorded at the same edge, ``PARITY_COUNT`` adds
all of them and ``PARITY_FIRST`` takes the one of the lowest lane. A read's
error is recorded at the third ``clk_core`` edge after its own data is
captured, so each read is recorded on its own. For a vector accepted at E0
whose beat had no lost arbitration and no wait, that is E7 of section 5.7. A
read that waits for its bank is captured one edge later for each retry cycle
of its own, and is recorded that much later, so the reads of one beat that
lost arbitration are recorded at different edges. The row that made the read
reaches the result register at E15 or later, so a result that is taken with
bit 24 set is always preceded by the recording of its read.

When a lane of a beat lost arbitration, the reads of that beat are made in
the free order of section 5.5, so ``PARITY_FIRST`` may hold any read in error
of that beat. For a beat in which no lane lost arbitration or waited, it holds
the one of the lowest lane.

Writing 1 to bit 0 of ``PARITY_STATUS`` clears ``parity_error``,
``PARITY_COUNT`` and ``PARITY_FIRST`` together. Reads in error that are
recorded at the same edge as the clear are kept: the flag stays set, the count
becomes the number of those reads, and ``PARITY_FIRST`` holds the one of the
lowest lane. This is the set-and-clear rule of ``STATUS``. Writes to
``PARITY_COUNT`` and ``PARITY_FIRST`` are ignored.

8.5 Error injection
-------------------

``PARITY_INJECT`` makes the load port write wrong parity, so that detection
can be tested through the ports. Its fields are listed below.

====== ========== ==========================================================
Bits   Field      Meaning
====== ========== ==========================================================
0      half0      invert the half-0 parity bit
1      half1      invert the half-1 parity bit
15:8   banks      bank ``b`` is affected when bit ``8+b`` is set
====== ========== ==========================================================

While a half bit is set, every word that the load port writes to an affected
bank is written with that parity bit inverted. Every read of such a word is
then in error in that half. Beats accepted on the load port after the write
to ``PARITY_INJECT`` has completed on AHB are written with the new setting.
Beats accepted earlier may be written with either, so software changes the
setting between tokens to make it apply to whole tokens. The register is 0
after the core reset.

8.6 Reset
---------

The core reset clears the registers of this section. Rows in flight are
dropped with their marks, as in section 7.2, and the SRAM words keep their
parity bits. The fabric reset leaves them unchanged.
