.. ============================================================================
.. spec.rst
.. Design, clocking, floorplan and budgets of spe
.. ============================================================================

==============================================
Sparse projection engine: design specification
==============================================

1. Design
=========

The block ``spe`` computes output rows of the Q, K or V projection of one
4,096-element INT8 token. The weight matrix is pruned to a fixed number of
nonzero 1x4 INT8 vectors per row (VPR), and each vector carries the 11-bit
index of the activation slice that it multiplies. It is hardened as one flat
ASAP7 block that closes at 1.0 GHz on ``clk_core``. Its registers are
reached over AHB-Lite on ``hclk``, a 500 MHz clock that is asynchronous to
``clk_core``. Ports, entry formats, arithmetic, registers and reset behaviour
are specified in the interface specification (``interface.rst``) and are not
repeated here.

1.1 Data flow
-------------

The block contains ``LANES`` lanes. The build has 8, and the architecture
accepts 6 to 8. Each lane owns one output row at a time. In every cycle a lane
takes its 44-bit entry of the weight beat and reads the addressed 32-bit slice
from one of eight single-port 256x32 banks through an 8x8 crossbar. It
multiplies the four INT8 elements of the slice by the entry's four weights and
adds the sum of the products to a 32-bit accumulator. After VPR vectors the
row is finished. It passes along a result chain to one shared requantizer,
which scales, rounds and saturates it to INT8 and sends it out with its row
index.

The banks hold two token slots, so one token can be loaded through the
128-bit load port while rows read the other. With a bank-balanced weight
stream every lane retires one vector per cycle, which gives 32 MACs per cycle.

1.2 Units
---------

The block is built from the units in the following table.

===================== ======= ==================================================
Unit                  Count   Function
===================== ======= ==================================================
spe_weight_port       1       capture at the south pins, credit, registered
                              ``weight_ready``
spe_lane_fifo         LANES   4-entry FIFO of weight entries
spe_lane_control      LANES   entry decode, vector count, slot wait, request
                              stage
spe_bank_arbiter      8       round-robin over the lanes and the load port,
                              address and write-data mux
spe_lane_datapath     LANES   crossbar select and capture, four multipliers,
                              adder tree, accumulator, finished-row register
spe_load_port         1       capture at the west pins, beat count, bank write
                              requests
spe_slot_control      1       slot ready flags, load pointer, token parity and
                              slot release
spe_result_collector  1       chain from lane 0 to lane LANES-1 into the
                              requantizer
spe_requantizer       1       scale, shift with round-half-to-even, INT8
                              saturation, four stages
spe_result_port       1       output register and skid buffer at the east pins
spe_ahb_slave         1       AHB-Lite slave on ``hclk``
spe_register_bridge   1       four-phase handshake between ``hclk`` and
                              ``clk_core``
spe_registers         1       register map on ``clk_core``
spe_sram              8       wrapper of the ``fakeram7_256x32`` macro
spe_clock_gate        as used wrapper of the integrated clock gate cell
spe_synchronizer      as used two-stage synchronizer
===================== ======= ==================================================

1.3 Pipeline
------------

The stage edges of a beat are listed in section 5.7 of the interface
specification. A beat is captured at the south pins (E0) and written into the
lane FIFOs one cycle later (E1). The FIFO head moves into the lane request
stage (E2), which holds the entry's bank, word and weights. Arbitration in the
channel beside each bank latches the bank address and registers the lane's
crossbar select (E3). The read data passes through the crossbar into the lane
capture register (E4). Two multiplier stages (E5, E6), the adder tree (E7) and
the accumulator (E8) follow. The final vector of a row also writes the lane's
finished-row register (E9), from which the result chain, the four requantizer
stages and the result register take the row to the east pins.

All lanes issue the entries of one beat together. A bank serves one requester
a cycle, and a lane that loses arbitration requests again in the next cycle,
while the lanes that won keep their reads. The next beat issues only when every
lane has been served. The lanes are held in lockstep because a bank-balanced
beat is free of conflicts only while every lane is on the same beat. Lanes that
drift apart by one beat collide after every lost cycle.

The loss of a cycle is registered before it reaches the lanes and the weight
port. The combinational path from a lane's request through the farthest
arbiter and back to every lane is about 850 ps in LVT and 1,050 ps in RVT.
That leaves too little of the 970 ps available after uncertainty once the
stall fans out to every request stage and to the credit. Each cycle with a lost
arbitration costs the stream one cycle.

A lane reserves its finished-row register when it issues the final vector of a
row. Short rows and a stopped result port therefore hold the weight stream
instead of overwriting rows that are still in the pipeline (interface
specification, section 5.6).

2. Clocking and reset
=====================

2.1 Clocks
----------

The block has the two clocks listed below. They are asynchronous to each
other, and the only paths between them are the crossings of section 2.2.

========== ======== ======== ====================================================
Clock      func     shift    Registers
========== ======== ======== ====================================================
clk_core   1.0 ns   10 ns    lanes, banks, arbiters, load and result ports,
                             requantizer, registers, core half of the bridge
hclk       2.0 ns   10 ns    AHB-Lite slave, ``hclk`` half of the bridge
========== ======== ======== ====================================================

Setup is timed at SS, 0.63 V and 100 C, and hold also at FF, with 5% OCV
derates on cells and nets, early and late. Clock uncertainty is 30 ps for
setup and 8 ps for hold. The bank macro has only a typical timing view, so its
delays are derated by 10% at every corner, and every figure that rests on it is
an estimate.

Each clock has one tree, rooted at its pin on the north edge. ``clk_core``
enters at the die centre and ``hclk`` above the AHB-Lite slave. The trees are
built from LVT buffers, which keeps the insertion delay of ``clk_core`` about
230 ps at SS and with it the cost of the 5% derate on the branches that two
registers do not share. The clock gates sit inside the ``clk_core`` tree, and
every gated branch is balanced against the free registers, so a gate's clock
pin arrives one gate and one buffer stage ahead of its registers. The upper
half of the tree levels is routed at double spacing and the leaf nets at the
default rule. Until routing, clock wires are estimated with the resistance and
capacitance of M5.

The bank clock pins are kept off the tree while it is built, because the tree
builder would balance them as a macro tree of their own. Each bank then gets a
buffer beside its clock pin, driven from the ungated part of the tree near the
bank, so that the bank clock arrives ahead of the mean register clock. The
buffer keeps the bank's pin load and wire off the tree. An early bank clock
gives the read path more time and the banks' 50 ps input hold more margin. The
address and write-data paths lose the same amount, which they can afford
because their registers stand beside the bank pins. Port registers hang on
balanced branches of the tree, because the port budgets count from the mean
clock arrival at the registers (section 4.5).

The trees are built to the targets in the following table.

=============================================== =================================
Item                                            Target
=============================================== =================================
register clock skew within one tree, SS         30 ps
bank clock ahead of the mean register clock, SS 25 ps
register clock pin slew, SS                     60 ps
slew at every pin of a tree, TT                 60 ps, the sign-off limit
=============================================== =================================

2.2 Crossings
-------------

The register bridge carries each AHB access into ``clk_core`` with a
four-phase request and acknowledge. The signals that cross between the clocks
are listed in the following table.

================================== ========== ========== =========================================
Signal                             From       To         Transfer
================================== ========== ========== =========================================
request                            hclk       clk_core   two-stage synchronizer
acknowledge                        clk_core   hclk       two-stage synchronizer
address, write flag, write data    hclk       clk_core   held from request rise to acknowledge,
                                                         sampled after the synchronized request
read data                          clk_core   hclk       held from acknowledge rise until the
                                                         request falls, sampled after the
                                                         synchronized acknowledge
core reset                         clk_core   hclk       two-stage synchronizer
``rst_core_n`` pin                 (pin)      clk_core   two-stage synchronizer
``hresetn`` pin                    (pin)      hclk       two-stage synchronizer
================================== ========== ========== =========================================

Every crossing is bounded to 1 ns without clock latency and has no hold
check. The core samples the bundled address and data at least two core cycles
after the request can first be seen, so data bounded to 1 ns has settled with
at least 1 ns to spare. The read data is sampled at least one ``hclk`` cycle
after the acknowledge can first be seen, with the same 1 ns to spare. A new
request starts only while the acknowledge is low, so the handshake recovers
from a reset of either side.

2.3 Resets
----------

Both resets are asynchronous at their pins and enter the logic only through
two-stage synchronizers. Every other register has a synchronous reset, which
full scan needs. The exceptions are the synchronizer stages and the bridge's
bundled address, write-data and read-data registers. The bundled registers
carry no reset because clearing them while the other side samples them would
complete an access with wrong data.

The synchronized core reset is distributed through a buffered tree and timed
as an ordinary ``clk_core`` path. It is also synchronized into ``hclk``, so the
AHB slave can answer with ERROR while the core is in reset. The wire from each
reset pin to its first synchronizer stage is bounded to 1 ns. The minimum
length of each reset and what a reset of one domain alone does are given in
section 7 of the interface specification.

2.4 Clock gates
---------------

The registers in the following table are clock-gated. Every gate is an
integrated clock gate cell behind ``spe_clock_gate``.

========================= ========================= ===============================================
Registers                 Gates                     Functional enable
========================= ========================= ===============================================
weight capture            one per lane slice        registered ready, duplicate copy
lane FIFO                 one per entry and lane    write of that entry
lane FIFO pointers        one per lane              push or pop
lane request stage        one per lane              pop of the FIFO head
lane retry buffer         one per lane              valid request stage without a retry
lane row header fields    one per lane              pop of a header
lane vector count         one per lane              pop of a header, or of a vector in an open row
lane datapath             one per stage and lane    valid data entering the stage
lane valid chain          one per lane              any stage valid, or a row taken
bank round-robin pointer  one per bank              any request to the bank
load port capture         one                       registered ready
load port write stage     one per half              beat moving into the half
result chain              one per lane              row moving into the stage
requantizer valid chain   one                       advance of the requantizer
requantizer               one per stage             row entering the stage
========================= ========================= ===============================================

The row header fields are the row index, scale, shift and last flag that a
header loads and the row's vectors carry into the request stage. The vector
count loads at every vector of a row, so its gate is open in almost every cycle
of a projection and closes only at idle entries, stalls, an empty FIFO and a
vector that arrives with no row open.

Each enable includes the synchronized reset of its domain, so gated registers
receive their synchronous reset even when their functional enable is low or
unknown. The test enable of every gate is ``scan_enable``, which opens all
gates during shift. An enable is timed against the gate's own clock pin, which
sits earlier on the tree than the registers it drives, so the functional part
of an enable is launched from registers near its gate. The reset part comes
from the reset tree of the domain and is timed against the same early pin. The
lane control enables are formed from the lane's retry, ``request_valid`` and
``row_open`` registers and the head and count of its own FIFO, which stands
beside it. The bank pointer gate is the exception. Its enable is the bank
enable or the reset, and the bank enable is formed from the requests of lanes
across the die. Its setup at SS is judged by sign-off timing like every other
gate enable, against the gate's clock pin.

Every register of the lane datapaths, the lane FIFOs, the lane control units,
the bank arbiters and the requantizer is gated, except those in the following
table. They are named by their RTL register, and each stands for its copy in
every lane or bank. The
clock gate check reads this table, so a register added to these units without
a gate must be listed here with its reason.

============================================== ===============================================
Ungated register                               Reason
============================================== ===============================================
``gen_lane[*].u_lane_control.retry``           registered stall, which loads in every cycle
``gen_lane[*].u_lane_control.served``          served bit of the beat, which loads in every
                                               cycle
``gen_lane[*].u_lane_control.lane_retry``      issue flag, which loads in every cycle
``gen_lane[*].u_lane_control.lane_fresh``      issue flag, which loads in every cycle
``gen_lane[*].u_lane_control.request_valid``   single bit, loaded in every cycle without a
                                               retry, for which a gate costs more than its
                                               hold mux
``gen_lane[*].u_lane_control.token_mark``      one-cycle pulse, which loads in every cycle
``gen_lane[*].u_lane_control.error_header``    one-cycle pulse, which loads in every cycle
``gen_lane[*].u_lane_control.error_vector``    one-cycle pulse, which loads in every cycle
``gen_lane[*].u_lane_control.error_slot``      one-cycle pulse, which loads in every cycle
``gen_lane[*].u_lane_control.row_open``        single bit, loaded by a header and a row's
                                               final vector, for which a gate costs more than
                                               its hold mux
``gen_lane[*].u_lane_control.row_slot``        single bit, loaded by a row's first vector, for
                                               which a gate costs more than its hold mux
``gen_lane[*].u_lane_control.reserved``        single bit, set at the issue of a final vector
                                               and cleared when the row is taken, for which a
                                               gate costs more than its hold mux
``gen_bank[*].u_bank_arbiter.conflict``        registered conflict flag, which loads in every
                                               cycle
============================================== ===============================================

2.5 Scan
--------

In shift mode ``scan_enable`` is 1 and both clocks run at 10 ns (100 MHz). In
functional mode ``scan_enable`` is 0. Scan flops replace the registers after
the floorplan, and the 16 chains are stitched by location after the first
global placement. A chain holds registers of one clock only. The few ``hclk``
registers form chains of their own, and the ``clk_core`` registers are
balanced over the rest. The bank macros are not scanned.

Once the clock tree is built, the chains are stitched again in the order of
the tree. The flops of each clock are grouped by the leaf net that clocks
them, the leaves are ordered by a short path over their centres, and the flops
of a leaf by a short path over their places. Each clock's sequence is then cut
into stretches of equal length, given to that clock's chains from west to
east. A hop between two flops of one leaf sees almost no skew, so few hops
need hold buffers in shift. A hop from one leaf to the next can still fail
hold at the fast corner, so hold repair covers the shift mode as well.

3. Floorplan
============

3.1 Outline
-----------

The outline is a 2:1 rectangle sized for 54% starting utilization, and it is
fixed at RTL freeze from the synthesized cell area. The plan area is derived in
the following table.

=================================== ============
Item                                Area (um2)
=================================== ============
standard cells, about 50,000        5,600
banks, 8 x 8.36 um x 42.0 um        2,809
total                               8,409
core at 54% utilization             15,572
=================================== ============

A 2:1 rectangle of that area is 176.5 um by 88.2 um, so the plan outline is
176 um by 88 um, at 54.3%. The floorplan script derives the outline of the
implemented block from the synthesized cell area in the same way, and section
5 gives the result at RTL freeze. The other dimensions in this section are
plan values.

3.2 Regions
-----------

The die is divided into horizontal regions that follow the data flow, listed
below from the south edge to the north edge. The heights are plan values.

=============== ======== ===========================================================
Region          Height   Contents
=============== ======== ===========================================================
south strip     24 um    weight capture registers, lane FIFOs and lane control,
                         lane k below tile k
bank row        42 um    tiles 0 to 7, each a bank and the channel west of it
crossbar band   10 um    crossbar wires on M4 and M6, lane select muxes
north strip     12 um    requantizer and result port (north-east), AHB-Lite
                         slave, bridge and registers
=============== ======== ===========================================================

3.3 Bank row and tiles
----------------------

The eight banks stand in one row across the middle of the die, with their pins
to the west. Eight tiles must fit the core width inside the 176 um die, so the
pitch is just under 22 um. A bank's pins lie along its west edge, with
``rd_out`` (bits 0 to 31 on a 0.528 um pitch) at one end and the address and
control pins at the other. The banks are flipped (FS), which puts ``rd_out`` at
the north end toward the crossbar band, and the address and control pins at the
south end facing the request logic in the south strip.

Bank k and the channel west of it, about 13 um wide, form tile k. The channel
holds bank k's arbiter, address mux and write-data register beside their pins
at the south end, the load port's write bus at the height of the ``wd_in``
pins, and lane k's datapath at the height of the ``rd_out`` pins. The load
port's 128-bit write bus enters at the west edge and runs east through the
tiles. The row segments in a channel are short, and each ends in a tap cell
placed as an end cap, which keeps the channel rows tapped.

3.4 Crossbar band and capture slices
------------------------------------

Each bank's 32 read-data bits must reach all eight lanes, so the crossbar has
256 wires that run east and west along the bank row. They cannot cross the
banks. The banks block M1 to M4, which leaves M6 as the only horizontal signal
layer over them, with 264 tracks in the height of the ``rd_out`` pins. The
wires therefore run in a macro-free band of about 10 um north of the bank row,
on M4 and M6, which gives 208 M4 and 156 M6 tracks. Every boundary between
tiles is crossed by all 256 wires, which takes 70% of the band's tracks before
power vias. The band is judged at global route on the congestion map.

Lane k's datapath registers are placed by script as bit-ordered slices in the
channel of tile k, at the height of bank k's ``rd_out`` pins. The capture
register takes one bit per pin pitch, which is about two rows of 0.27 um, and
the multiplier, adder-tree and accumulator registers follow beside it in bit
order. The 32 bits span 16.4 um, which a 10 um band could not hold in pin
order. The band therefore keeps only the wires and each lane's 32 8:1 select
muxes above its own tile. Bank k's read data rises through channel k into the
band, and lane k's mux outputs come down to its capture slices. Global
placement fills in the logic around the slices.

At least 90% of the lane datapath registers must be placed by script and stay
within one row of their assigned site after legalization and after every later
stage. The placement check measures this at each stage, and the figure is
recorded in the run log.

3.5 Pins
--------

The pins are placed on the edges shown in the following table.

====== ================================================ ====== =================================
Edge   Pins                                             Count  Placement
====== ================================================ ====== =================================
south  ``weight_data``, ``weight_valid``,               354    lane k's 44 bits below tile k in
       ``weight_ready``                                        bit order, about 0.5 um apart,
                                                               valid and ready at the centre
west   ``load_data``, ``load_valid``, ``load_ready``    130    at the height of the banks'
                                                               ``wd_in`` pins
east   ``result_data``, ``result_valid``,               34     beside the requantizer in the
       ``result_ready``                                        north-east corner
north  AHB-Lite (86), scan (33), ``clk_core``,          123    AHB-Lite pins above the slave,
       ``hclk``, ``rst_core_n``, ``hresetn``                   clocks near the centre
====== ================================================ ====== =================================

Every input and output pin has a buffer of its own next to the pin, except in
two cases. An output with a constant value (``result_data[31:24]``) is driven
by a tie cell at the pin, and an input that no logic reads (``ahb_trans[0]``)
has no buffer.

3.6 Layers and power grid
-------------------------

Signals use M1 to M7. M8 and M9 carry the VDD and VSS mesh over the whole die.
The standard-cell rails on M1 and M2 follow the rows, and the mesh reaches
them through intermediate straps and stacked vias. Over each bank the straps
also land on the bank's M4 supply straps. No intermediate strap runs along
the crossbar band, which needs its horizontal tracks for the crossbar.

Static IR drop must stay within 3% of 0.63 V, which is 18.9 mV per rail. Each
bank is assumed to draw 4 mW, an estimate, because the macro abstract gives no
power. Strap widths and pitches are set in the power-grid script, and the drop
is measured at sign-off.

4. Sizes and margins
====================

The figures in this section are plan values until the runs in ``runs/``
measure them.

4.1 Weight port credit
----------------------

The weight port must accept one beat a cycle with a registered
``weight_ready``. The ready value for cycle n+1 is decided at the end of
cycle n, before the block knows whether its request stage will take an entry in
cycle n+1. If the stream stalls at that point, the lane FIFOs must hold the
following beats.

1. The entry at the FIFO head, which the stall keeps.
2. The beat in the capture register.
3. The beat that the current ready admits at the end of cycle n.
4. The beat that a high ready admits at the end of cycle n+1.

Four entries cover all of them, so ready stays high in a stream without stalls
and no FIFO can overflow after one. Because the lanes move in lockstep, one
credit count serves every lane FIFO. Every further register between capture
and FIFO adds one more beat in flight. With a distribution register the count
is five against four entries, ready is high four cycles in five, and the
16,448-cycle projection of section 4.7 stretches to about 20,560 cycles. The
capture register therefore writes the FIFO directly. When a registered stall
shows at the start of a cycle that the head leaves in that cycle, the count may
leave the head out, which gives one entry of margin.

``weight_valid`` drives one register only, never the 44 x LANES capture
enables. The ready register that drives the pin drives nothing else, and a
duplicate enables the capture clock gates.

4.2 Pipeline depth
------------------

Acceptance to accumulator update takes 8 cycles (E0 to E8) against the limit
of 11, so three stages are spare. They may only be added after the request
stage, because the credit of section 4.1 allows exactly one register between
capture and FIFO. The spare stages are kept for timing closure of the bank
read path (section 4.6) and the multipliers.

4.3 Accumulator loop
--------------------

The accumulator update is a loop with a single register. By the loop bound in
the overview of high-speed recursive digital filters (section 1.1, Maximal
Sample Frequency), a loop with N delay elements and a total latency T_op runs
at most at N / T_op. With N = 1 the whole latency of the loop must fit one
period of 1,000 ps. The loop's allocation is shown in the following table, for
LVT cells at the slow corner.

============================================================ ==========
Element                                                      Plan (ps)
============================================================ ==========
clock to output of the accumulator register                  60
32-bit adder, with the 18-bit tree sum sign-extended         270
mux that holds the sum or clears it for a row's first vector 30
setup                                                        25
5% OCV on the path                                           20
clock uncertainty                                            30
total                                                        435
============================================================ ==========

This leaves about 565 ps. Pipelining the adder cannot buy more, because a
second register in the loop would make N = 2 and split the row into two
interleaved partial sums. No retiming may move a register into or out of the
loop.

4.4 Datapath widths
-------------------

The widths follow from the value ranges in the following table.

======================================= ====================================== =========
Quantity                                Range                                  Width
======================================= ====================================== =========
product of a weight and an element      -16,256 to 16,384                      16 bits
adder-tree sum of four products         -65,024 to 65,536                      18 bits
row sum for VPR at most 1,024           -66,584,576 to 67,108,864              28 bits
requantizer product, INT32 x u16        magnitude below 2^47                   48 bits
======================================= ====================================== =========

The row sum needs 28 bits and is kept in the 32-bit accumulator, because the
requantizer is specified on INT32 and is bit-exact against the reference model
for every 32-bit input. The 48-bit product is exact for any INT32 sum and any
16-bit scale, so the shift and rounding see every bit.

4.5 Port budgets
----------------

Each port's external delay leaves the time inside the block shown below.
Budgets count from the mean clock arrival at the block's registers, so the
tree's insertion delay does not enter them. The overheads are plan values for
LVT registers at the slow corner, 25 ps of setup at an input and 60 ps of
clock to output at an output, plus 30 ps of uncertainty. For a port with both
directions the table gives the output, which is the tighter.

================================= ========= ======== =========== ======= =================================
Path                              Outside   Inside   Overheads   Left    Placement
================================= ========= ======== =========== ======= =================================
weight inputs to capture          650 ps    350 ps   55 ps       295 ps  capture registers within about
                                                                         20 um of their pins
``weight_ready`` to pin           650 ps    350 ps   90 ps       260 ps  dedicated register at the pin
load port, in and out             450 ps    550 ps   90 ps       460 ps  registers at the west pins
result port, in and out           400 ps    600 ps   90 ps       510 ps  output register and skid buffer
                                                                         at the east pins
AHB-Lite, in and out (``hclk``)   1,000 ps  1,000 ps 90 ps       910 ps  registers near the north pins
================================= ========= ======== =========== ======= =================================

Only 350 ps of each weight-port cycle belongs to the block, because the
neighbour drives the weight data from its buffer without a register and takes
``weight_ready`` without one. The 352 captured bits then have a full cycle to
reach the eight lane FIFOs spread across the south strip.

4.6 Bank read and arbitration
-----------------------------

The bank read path starts at the bank clock (E3) and ends at the lane capture
register (E4). Its allocation is shown in the following table.

======================================================== ==========
Element                                                  Plan (ps)
======================================================== ==========
bank clock to ``rd_out``, 218 ps plus the 10% derate     240
wire to and along the band, up to about 180 um, repeated 190
8:1 select mux                                           50
wire down to the capture slice, and setup                35
5% OCV on logic and wire                                 25
total                                                    540
======================================================== ==========

Of the 970 ps left after uncertainty this leaves about 430 ps, plus what the
early bank clock gives. The bank figure is an estimate, because it rests on a
typical-only view.

The forward arbitration path runs from a lane's request register in the south
strip to the address pins of a bank up to about 170 um away. It passes through
the round-robin choice among LANES + 1 requesters and the address mux, and must
meet the bank's 50 ps address setup against the early bank clock. The loss
returns to the lanes and the weight port only through a register
(section 1.3).

4.7 Throughput
--------------

The throughput goal is measured on a 512-row projection of 256 vectors a row,
with a bank-balanced stream, the token loaded beforehand and the result port
always ready. It is counted from the first accepted weight beat to the last
accepted result. The bench run ``+test=workload`` prints it as
``FIGURE cycles``, which gives the figure ``bench_cycles``.

Each lane has 512 / 8 = 64 rows of 257 beats, a header and 256 vectors, so the
stream takes at least 16,448 cycles at one beat a cycle. After the last beat,
lane 0's last row shows ``result_valid`` 22 cycles later (interface
specification, section 5.7) and is accepted at the next edge. The plan figure
is therefore about 16,471 cycles against the goal of 16,512, which leaves about
40 cycles. Results of earlier rows drain while later rows run, since eight rows
every 257 cycles take only eight requantizer cycles. If LANES is set below 8,
the goal becomes ceil(512 / LANES) x 257 + 64 cycles.

4.8 Projection with a token loading
-----------------------------------

When the next token loads during the projection, each bank also takes 128
writes, 1,024 for the token. Every bank then needs 16,384 reads and 128 writes,
16,512 bank cycles before any fill, so this case has a bound of its own,
``cycles_loading``, printed by ``+test=loading``.

A write that takes a bank from a lane makes that lane request again in the
next cycle, and the beat waits one cycle. The round-robin pointer then puts the
load port behind every lane, so the lane is served on its retry. Writes that
win in the same cycle cost that cycle once, and a write to a bank that no lane
wants costs nothing. Each of the 1,024 writes therefore costs the weight stream
at most one retry cycle, and ``cycles_loading`` must be at most
16,512 + 1,024 = 17,536 cycles.

4.9 Cell budget
---------------

The first estimate was about 50,000 placed cells. LANES is set after the first
synthesis to come nearest the estimate. The first synthesis gave 29,925 cells
at eight lanes, so LANES is set to its maximum of 8, and no logic was added to
reach the estimate. At RTL freeze the planned size was corrected to about
35,000 placed cells, and the limit is twice that, 70,000. SLVT cells may make
up at most 35% of all cells, and LVT cells are unrestricted.

4.10 Spare cells
----------------

A metal-only fix needs gates already in the layout, near the logic that a late
fix is most likely to touch. About 1% of the placed cells is set aside for
this. With about 35,000 placed cells that is 350 cells, in eleven groups of 32:
one in each of the eight tiles, beside lane k's control and bank k's arbiter,
and one each beside the weight port capture, the requantizer and result port,
and the AHB-Lite registers and bridge.

Every group holds the same kinds, chosen for the fixes that these units would
need: inversion and buffering of a control bit, a gated or forced enable, a
changed compare or parity, a selection between two sources and a retimed bit.
The kit has no two-input multiplexer, so AO22 with one of the group's inverters
serves as one. The following table lists one group.

=========== ======= ==========================================
Cell        Count   Typical use
=========== ======= ==========================================
INVx2       4       inversion, multiplexer select
BUFx2       3       buffering, delay on a hold path
NAND2x1     4       enables and gating
NOR2x1      4       enables and gating
AND2x2      2       enables
OR2x2       2       forced conditions
AOI22x1     2       two-term conditions
OAI22x1     2       two-term conditions
AO22x1      2       two-input multiplexer
XOR2x1      2       compare, parity
XNOR2x1     1       compare
DFFHQNx1    4       retimed or added state bit
=========== ======= ==========================================

The spares are LVT, which is the flavor of the registers. Their inputs are
tied low through TIELOx1 cells, each serving at most 24 pins. The gates and tie
cells are marked so that repair neither removes nor resizes them. The spare
flip-flops are clocked by ``clk_core``, except that two of the four in the
register group are on ``hclk``. They have no reset and are not on a scan
chain, because a fix that uses one will restitch nothing. The tree builder
balances them with the other registers.

4.11 Hold repair margins
------------------------

Hold is repaired in three stages of the layout flow, and each stage adds only
what its own parasitics show to be missing. The hold uncertainty of 8 ps
stays in the constraints, so every margin below comes on top of it. The
margins are derived from the correlation of each stage's hold slack with
sign-off on the 2,842 endpoints behind a hold buffer of the release 1.1
layout (run record r14, section 4), which is quoted in the following table
(sign-off slack less stage slack, in ps).

================================ ====== ====== ====== ====== ======
Stage and parasitics             Mean   Std    Min    1%     5%
================================ ====== ====== ====== ====== ======
clock tree, placement estimate   +4.35  5.96   -10.45 -4.24  -2.17
global route, routing estimate   +0.27  2.25   -8.20  -5.20  -3.50
detailed route, extracted        -0.77  0.62   -4.17  -2.47  -1.80
================================ ====== ====== ====== ====== ======

The clock tree stage reads hold 4.35 ps worse than sign-off on average, and
the global route stage tracks it only to a spread of 2.25 ps. A margin at
either stage would buy buffers that sign-off does not need, so both repair
only endpoints that miss, at a margin of 0 ps, and pad no endpoint that
meets it. The stage on the routed and extracted database tracks sign-off
within 4.17 ps on every endpoint, and within 2.47 ps on 99% of them. It
repairs to a margin of 4.5 ps, which covers the largest loss seen. This
last stage inserts its buffers on the routed block and routes them in an
incremental round. The margins are set in the following table.

==================================== ========== ====================================
Stage                                Margin     Endpoints repaired
==================================== ========== ====================================
clock tree, placement estimate       0 ps       missing hold only
global route, routing estimate       0 ps       missing hold only
routed block, extracted              4.5 ps     below the margin
==================================== ========== ====================================

5. RTL freeze
=============

The RTL of version 1.0 was frozen at commit ``c1d3579``. At the floorplan of
the frozen RTL, 4,824 um2 of standard cells and
2,809 um2 of SRAM at 54% starting utilization (54.1% after snapping to
the placement grid) give a 2:1 die of
171.18 x 85.59 um (14,651 um2) with 309 rows. This outline is frozen, and the
limits hold it as the goal ``die_area_um2`` of at most 14,652 um2. From version
2.0 the floorplan takes the frozen row count from the settings and reports the
count that the cell area alone would give beside it, so that a smaller netlist
leaves the outline as it is. Version 2.0 adds the
saturation flag of section 6 to the RTL and keeps this outline.

6. Saturation flag
==================

The ``saturated`` flag of ``STATUS`` bit 12 and the revision field of ``ID``
(interface specification, section 6.2) came with version 1.1, which made them
as a metal-only change on spare cells of the 1.0 layout (release notes,
section 1.1.2). From version 2.0 they are part of the RTL. The requantizer
flags a row whose rounded quotient lies outside -128 to 127 as the row moves
into its last stage, and ``spe_registers`` holds the flag in the register
``u_registers.saturated``. That register is built like the other registers of
the map. Synthesis maps it, the scan swap replaces it by a scan flop, the
stitching puts it on a ``clk_core`` chain, and the clock tree clocks it, so
neither the scan check nor the equivalence check treats it apart. The layout
of 2.0 is made afresh from the RTL and keeps its own 352 spare cells
(section 4.10).
