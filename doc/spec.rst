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
ASAP7 block that closes at 1.0 GHz on ``clk_core``, and at 1.25 GHz in its
fast grade (section 7). Its registers are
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
spe_prefix_adder      LANES   accumulator adder (section 7.4)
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

All lanes advance in lockstep: the next beat is issued only after every lane
has issued its entry of the current beat. While one lane's entry waits
(interface specification, sections 5.2, 5.4 and 5.6), the other lanes of the
beat issue theirs, and the waiting lane requests no bank until it issues. A
bank serves one requester a cycle, and a lane that loses arbitration requests
again in the next cycle, while the lanes that won keep their reads. The lanes
are held in lockstep because a bank-balanced beat is free of conflicts only
while every lane is on the same beat. Lanes that drift apart by one beat
collide after every lost cycle.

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
registers do not share. The clock gates sit inside the ``clk_core`` tree, so
a gate's clock pin arrives one gate and one buffer stage ahead of its
registers. The upper half of the tree levels is routed at double spacing and
the leaf nets at the default rule. Until routing, clock wires are estimated
with the resistance and capacitance of M5.

The tree builder does not balance a gate's delay fully. Up to version 5.0 it
left the free (ungated) registers of ``clk_core`` about 14 ps ahead of the
gated ones below the same fourth-level buffer, because most gated branches
are one cell deeper, and it left a few gated leaves well ahead of or behind
the rest, so the gated registers alone spread 25 to 36 ps. The bank buffers
below add to the spread where they load a net above a gate. The registers
are therefore balanced leaf by leaf once the bank buffers hang on the tree.
A leaf is a buffer that drives register clock pins alone. The window of
14 ps at SS that holds the most leaf registers on the placement estimate is
the aim. Every leaf inside it first takes a buffer one size smaller where its
registers stay inside and their clock pin slew stays within 45 ps, which wins
back the power of the cells that the balance adds. Each leaf outside the
window, worst first, then tries sizes of its own buffer and of the buffers
above it, and an early leaf also a second buffer in front of its registers.
A step stays only if the registers lie less far outside the window in sum.
A configuration may also set a setup floor, below which no step may take
the worst setup slack of the paths between the leaf's registers and other
registers or banks on the placement estimate. Only ``spe_parity`` sets one,
of 50 ps, because without it the balance took the skew that the builder
had left in favour of the requantizer's product paths, whose slack the
estimate read about 14 ps better than sign-off (section 9.8). No step moves
a register to another gate, so the function is unchanged, and the free
registers are balanced like every other leaf. A delay on the free
registers alone would not have served, because the gated leaves spread
beyond the target on their own (run record r25).

The balance sizes no clock gate, so leaves right behind a slow gate set the
late end of the range. From version 6.1 the gates above the leaves that end
after the window then try other masters of the same function (ICGx2 and
ICGx1 to ICGx3 in LVT in place of the RVT ICGx1), latest first. Each keeps
the master that brings its registers furthest into the window, where the
worst setup slack at its enable and its registers stays at least 10 ps
above the block's worst register path on the placement estimate or does not
fall. The pass is kept as a whole only if the tree's register spread
narrows by more than 0.5 ps and the clock cell power rises by at most
0.05 mW (run record r27).

The bank clock pins are kept off the tree while it is built, because the tree
builder would balance them as a macro tree of their own. Each bank then gets a
buffer beside its clock pin, driven from the ungated part of the tree near the
bank, so that the bank clock arrives ahead of the mean register clock. The
buffer keeps the bank's pin load and wire off the tree. The first tap aims at
the mean that the balance will leave, foreseen as the mean of the register
clocks each held to the balance window, so that the balance sees the bank
buffers' loads where they stay. Once the leaves are balanced and the gates
sized, each bank whose clock lies more than 2 ps from the aimed lead tries
the buffer sizes from BUFx2 to BUFx12f on its present net, where its clock
pin slew stays within 45 ps; a bank clock still early then tries a delay
buffer (BUFx2 to BUFx4) in front of its buffer, and one still off the
nearest ungated nets within 40 um. A trial counts only if the register
spread of the tree stays within 1 ps of its spread before the taps, since
a tap that moves unloads one tree net and loads another. Routing moves a
bank clock by 2 to 8 ps against the registers, the most behind the largest
buffers, so the routed stage, ahead of its hold repair, sizes each bank
buffer that lies more than 2 ps off on the extracted wires again, places it
and routes its nets anew (run record r27). Port registers hang on balanced
branches of the tree, because the port budgets count from the mean clock
arrival at the registers (section 4.5).

The lead trades between the bank's three path classes, one ps for each ps
of lead: the read path from the bank clock through ``rd_out`` into the lane
capture registers gains setup and loses hold, and the address (with
``ce_in`` and ``we_in``) and write-data paths into the bank lose setup and
gain hold, against the bank's 50 ps input hold. The following table gives
the worst slack of each class over the eight banks in the 6.0 sign-off
(run record r27, section 1), in ps, with the lead of the banks.

=========================== ========= ========= ============ ============
Class                       ``spe``   1250      square       parity
=========================== ========= ========= ============ ============
bank lead at SS             25.2-38.4 29.0-45.3 26.4-41.2    30.4-37.6
read, setup SS              +435.1    +288.3    +506.7       +471.0
read, hold FF               +198.5    +190.4    +184.5       +190.9
address, setup SS           +126.8    +60.6     +113.9       +125.7
address, hold FF            +44.4     +36.6     +40.7        +34.3
write data, setup SS        +562.5    +390.9    +586.0       +580.8
write data, hold FF         +7.9      +7.4      +6.7         +8.4
hold buffers on bank inputs 219       62        376          98
=========================== ========= ========= ============ ============

Only the write-data hold needed repair: its slack is the repair margin,
and the 62 to 376 hold buffers on the bank inputs were the cost. Each ps of
lead takes one ps of that repair from each of the 256 write-data pins (272
in ``spe_parity``). Of the classes that lose with the lead, the address
setup of the fast grade is the only one within 100 ps: 60.6 ps, on banks
whose clock led by 45 ps. The lead is therefore set to 35 ps, within 30 to
40 ps for every bank. At 40 ps the fast grade's address setup keeps about
65 ps, more than 15 ps above the block's worst setup path (+46.7 ps in
6.0), so that no bank input path sets the block's setup figure; below
30 ps the write-data pins need more repair for no gain that the table
shows. The range also holds the few ps by which routing moves a bank clock
against the registers after the tree stage.

The trees are built to the targets in the following table.

=============================================== =================================
Item                                            Target
=============================================== =================================
register clock skew within one tree, SS         30 ps, gated and free registers
bank clock ahead of the mean register clock, SS 35 ps, each bank within 30 to 40 ps
register clock pin slew, SS                     60 ps
slew at every pin of a tree, TT                 60 ps, the sign-off limit
=============================================== =================================

The clock report of the final layout measures the register skew of each
tree at SS over all its registers, spare flip-flops included, and fails a
layout over 30 ps (``make clock-report``, part of ``make signoff``). It
also gives each bank's clock arrival and lead at SS, and fails a layout
with a bank outside 30 to 40 ps. The sign-off configuration of each grade
and derivative holds ``clock_skew_ns`` to the same 30 ps as a goal.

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
``rst_core_n`` pin                 (pin)      hclk       two-stage synchronizer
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
as an ordinary ``clk_core`` path. The ``rst_core_n`` pin also has a two-stage
synchronizer of its own on ``hclk``, so the AHB slave can answer with ERROR
while the core is in reset. The wire from each reset pin to its first
synchronizer stage is bounded to 1 ns. The minimum length of each reset and
what a reset of one domain alone does are given in section 7 of the interface
specification.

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
also land on the bank's M4 supply straps. The M6 straps (0.288 um wide,
alternating VDD and VSS every 2.75 um) cross the crossbar band as well, and
take about 6 of every 43 M6 tracks there.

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
loop. From version 3.0 both grades clear the operand ahead of the adder in
place of the mux, with the adder of section 7.4, which also gives the loop's
figures in the layout of 3.0.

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

From version 6.0 the routed block's margin is set by the hold reserve of
section 4.12, which raised it to 8.5 ps in the grades and the square and to
9.0 ps in ``spe_parity``.

4.12 Hold reserve
-----------------

A top that times the block flat reads the block's hold paths with its own
extraction and with its own clock arrivals at the block's pins, so the
block's own slack at FF is the only reserve that it has against the
difference. The block keeps a hold reserve of 5 ps at FF beyond the 8 ps
uncertainty, in every mode and configuration. That covers the largest loss
that two readings of the same routed block have shown, between the routed
stage's extraction and sign-off's, which was 4.17 ps in the correlation of
section 4.11, 3.38 and 2.41 ps in that of section 7.10 and 3.6 ps in that
of section 9.7. Each sign-off configuration holds ``hold_slack_func_FF_ns``
and ``hold_slack_shift_FF_ns`` to at least 0.005 ns as goals.

Each configuration's routed stage repairs to the reserve plus the largest
loss from that stage to sign-off that its own correlation found on the
balanced tree of section 2.1, among the endpoints that the stage read below
15 ps, rounded up to 0.5 ps. The correlations were read by a session of the
layout tool on the routed block after its repair at a margin of 8.5 ps,
against sign-off's slack check (run record r25). The following table gives
the margins.

============== ============= ========= ============ ===============
Configuration  Largest loss  Reserve   Margin       Hold buffers
                             plus loss               (goal)
============== ============= ========= ============ ===============
spe            3.49 ps       8.49 ps   8.5 ps       1,330 (1,500)
spe_1250       3.10 ps       8.10 ps   8.5 ps       952 (1,500)
spe_square     2.83 ps       7.83 ps   8.5 ps       1,346 (1,500)
spe_parity     3.66 ps       8.66 ps   9.0 ps       1,177 (1,545)
============== ============= ========= ============ ===============

The square keeps the 8.5 ps that it had since version 4.0, which covers its
own loss with 0.7 ps to spare. The goals on hold buffers, logic power and
cell area are unchanged.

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

7. Speed grades
===============

7.1 Grades
----------

From version 3.0 the block comes in two speed grades, built from the same
RTL, ports, outline and function. The standard grade ``spe`` closes
``clk_core`` at 1.0 GHz, as in sections 1 to 6. The fast grade ``spe_1250``
closes it at 1.25 GHz (0.8 ns). Each grade has its own sign-off
configuration, constraints and build folder (``build/spe`` and
``build/spe_1250``), and ``make signoff`` builds and signs off both. The
grades differ only in the items of the following table. Every other setting,
script and source is shared, and the standard grade is laid out and signed
off again from the sources of 3.0.

=================================== ============================== ==============================
Item                                Standard grade ``spe``         Fast grade ``spe_1250``
=================================== ============================== ==============================
``clk_core`` in ``func``            1.0 ns                         0.8 ns
port budgets outside the block      section 4.5                    section 7.2
bound on crossings and reset pins   1.0 ns                         0.8 ns
constraints                         ``spe_func.sdc``,              ``spe_1250_func.sdc``,
                                    ``spe_shift.sdc``              ``spe_1250_shift.sdc``
setup margin of layout repair       0 ps, 25 ps behind the tree    25 ps, 40 ps behind the tree (section 7.5)
bank power assumed at sign-off      4 mW a bank                    5 mW a bank
goals                               those of 2.0                   the table below
hand-off views                      ``build/spe/views``            ``build/spe_1250/views``
=================================== ============================== ==============================

Both grades' views describe a cell named ``spe``, and a chip uses one grade.

The goals of the fast grade follow from the standard grade's figures of
release 2.0, before the changes of 3.0, and are listed in the following
table. The standard grade keeps the goals of 2.0 on the sources of 3.0.

========================= ======================== ============== ==================================
Figure                    Standard grade (2.0)     Fast grade     Basis
========================= ======================== ============== ==================================
``logic_power_mw``        21.32 (goal 22.0)        at most 29.0   2.0 scaled by 1.25, and about 9%
                                                                  for faster cells and added stages
``cell_area_um2``         5,757.8 (goal 5,900)     at most 6,400  about 11% for upsized and faster
                                                                  cells and added registers
hold buffers              877 (goal 1,500)         at most 1,500  as 2.0
``bench_cycles_loading``  16,598 (goal 17,536)     at most 17,536 the same RTL
========================= ======================== ============== ==================================

7.2 Constraints at 0.8 ns
-------------------------

The fast grade's constraints differ from the standard grade's only in the
core period and the budgets that follow from it. ``clk_core`` has 800 ps in
``func``, with the same 30 ps setup and 8 ps hold uncertainty, because
jitter and margin do not scale with the period. ``hclk`` stays at 2.0 ns and
both clocks at 10 ns in ``shift``. The bound on the crossings of section 2.2
and on the reset pins is 0.8 ns. The port budgets outside the block keep
their share of the cycle, since the neighbours run on the same clock, as in
the following table.

=================================== ========= ======== ===========================
Path                                Outside   Inside   Share outside
=================================== ========= ======== ===========================
weight inputs and ``weight_ready``  520 ps    280 ps   65%
load port, in and out               360 ps    440 ps   45%
result port, in and out             320 ps    480 ps   40%
AHB-Lite, in and out (``hclk``)     1,000 ps  1,000 ps as in the standard grade
scan inputs and outputs             400 ps    400 ps   50%, as 500 ps of 1.0 ns
=================================== ========= ======== ===========================

In ``shift`` each grade keeps the port budgets of its own ``func`` mode, as
the standard grade does, although the shift clocks run at 10 ns. A
neighbour's scan path is thus held to the same budget in both modes.

Each grade's clock periods and port shares stand once, in
``constraints/grades.json``, and each mode's lines once, in
``constraints/func.sdc.in`` and ``constraints/shift.sdc.in``, which both
grades share. ``scripts/write_constraints.py`` (``make constraints``) writes
the four files ``constraints/<grade>_<mode>.sdc`` from them, with each
budget the grade's share of its period in whole ps. A share that gives a
fraction of a ps stops it. ``make constraints-check``, run by CI and by
``make signoff``, writes nothing and fails where a constraints file differs
from its template and grade, where a port budget of a grade's sign-off
configuration or a functional budget of its limits is not the grade's
share, or where a clock of the grade's design file has another period than
the table.

The scan budget is the project's own, since the specification's limits set
none, and is an assumption of the integration notes. A chain's clock is
chosen by the stitching, so every scan port carries a budget on both
clocks. In ``func`` the scan inputs carry no data, but a chain head of an
``hclk`` chain behind a ``clk_core`` budget is still timed under the
crossing bound of 0.8 ns. At 500 ps such paths missed it by up to 29 ps at
global route (run record r17, E2), so the budget is 400 ps, half the core
period as in the standard grade.

At 0.8 ns the crossings of section 2.2 keep their margins. The core samples
the bundled address and data at least two core cycles (1.6 ns) after the
request can first be seen, so data bounded to 0.8 ns has settled with at
least 0.8 ns to spare. The read data is sampled at least one ``hclk`` cycle
(2.0 ns) after the acknowledge can first be seen, which leaves 1.2 ns.

7.3 Trial at 0.8 ns
-------------------

The 2.0 RTL and flow were taken through global route at 0.8 ns before any
change (run record r17, T0). The 2.0 netlist was mapped for 1.0 ns, and its
sign-off timing would have failed about 1,000 endpoints at 0.8 ns. Mapped
again at 0.8 ns, the trial reached global route with a worst functional
slack of +10.1 ps and about 700 endpoints within 50 ps. The worst path of
each class and its cause were read from the trial's paths, as summarized in
the following table.

==================== ========= ===============================================================
Class                Worst     Cause
==================== ========= ===============================================================
requantizer stage 1  +10.1 ps  fanout and cells: the result collector's output register drives
                               15 loads and its inverter 12 (170 ps before the product), then a
                               chain of full adder cells
multiplier stage 1   +18.9 ps  cells: a chain of nine full adder cells of the 8 x 4 product, at
                               35 to 100 ps a cell
accumulator          +21.4 ps  logic depth and clock: the 32-bit sum ripples through ten full
                               adder carries, the first-vector select enters at the head of the
                               chain through 35 loads, and the launching register is clocked
                               later than the capturing one (30 ps of the path)
bank pins            +28.0 ps  wire and fanout: a lane's retry flag (17 loads, 160 ps from its
                               clock) through the arbitration of a bank across the die
bank arbiter         +30.0 ps  logic depth, from the same request and retry flags
lane stall flags     +31.1 ps  logic depth: the slot state passes 15 gates to the stall flags
adder tree           +32.3 ps  cells: a carry chain of full adder cells
weight capture       +62.5 ps  port budget: 280 ps inside the block from pin to capture
==================== ========= ===============================================================

The trial's repair still worked on a failing scan path at global route,
and the cells it upsized on the way raised many classes above what a
repair to 0 ps gives, so the trial shows the causes, and the grade's own
layouts give its figures (run record r17, E3). Each change below names the
class and the run that called for it.

7.4 Accumulator loop at 0.8 ns
------------------------------

The loop stays a single register, as section 4.3 and the architecture fix.
The trial showed the rippling carry as the cause of its class, so the adder
is built for its operands (``spe_prefix_adder``). The tree sum is 18 bits
and sign-extended, so its low 18 bits are added by a Sklansky prefix adder,
in which the carry into bit i is the group generate of bits 0 to i-1, formed
in five levels. Above bit 17 the addend is all sign bits, so the upper 14
bits of the sum are the operand's own, one more or one less. The increment
and decrement terms of bit i are chains of ANDs over the operand's upper
bits below it, and do not wait for the tree sum. The low carry and the sign
form one select (14 loads), which passes an AND and the sum XOR of each
upper bit. The first-vector select clears the operand ahead of the adder
through one gate, so it also reaches the AND chains. The adder is proved
equal to ``+`` of the sign-extended tree sum for every input (``make
formal``), and a reference that drops the sign extension is refuted by the
same proof. The change is shared by both grades.

Synthesis optimizes a hand-written adder as other logic, and where a path
has time it trades levels for area, so the mapped loop is deeper than the
written one. Held as written, the adder cost 900 cells and 55 um2 in the
fast grade for no gain in its worst slack (run record r17, E5), so it is
not held. A first form with a 32-bit prefix adder cost the standard grade
0.8 mW of logic power and its power goal (S1), which the present form
recovers (S2). With the repair margin of section 7.5, the 2.0 ``+``, built
by synthesis as a carry chain of eight LVT full adder cells, also closes
the loop at 0.8 ns. Its worst loop slack was +81.9 ps and its worst slack
into the loop +52.4 ps (run record r17, E8), against +119.1 and +68.9 ps
with the adder in the release layout (run record r18), and it had 528 more
cells than the adder's layout E7. The adder therefore gains 37 ps in the
loop and 16 ps into it, for fewer cells.

By the loop bound of section 4.3 the loop must fit one period of 800 ps.
The following table recomputes it from the loop's own cells in the fast
grade's final layout, for the lane with the least slack in the loop at SS,
beside the plan of section 4.3. The clock row is the late launch less the
early capture, after the credit for the common part of the tree.

====================================== ============= ==================
Element                                Plan of 4.3   Fast grade, SS
====================================== ============= ==================
clock to output                        60            85.1
operand gate and adder                 300           543.6 (20 cells)
setup                                  25            17.5
derate and clock                       20            4.8
clock uncertainty                      30            30
total                                  435           681.0
slack at 800 ps                        365           +119.1
====================================== ============= ==================

Every measured delay is derated by 5% and includes its wire. The plan
counted an adder of LVT cells built for depth. Synthesis builds the deepest
form that the period allows, and repair then moves its cells to SLVT and
LVT, so the loop takes more of the period than the plan and still keeps the
slack above.

The accumulator registers stand in the lane slice that the slice script
places (section 3.4), and global placement puts the adder's gates around
them. Launch and capture are the same gated branch of the tree, so their
clocks differ by the spread of that branch alone. ``make accumulator-loop``
reports, for each lane, the clock spread of the accumulator registers, the
clock of the tree-sum registers that feed the loop, the box of the loop's
registers and gates, and the worst slack in and into the loop. In the fast
grade's release layout the accumulator clocks of a lane lie within
1.1 ps of each other, the loops' boxes are about 6.5 um by 22 um, and
the worst slack is +119.1 ps in the loop and +68.9 ps into it (run record
r18).

7.5 Threshold voltage plan
--------------------------

Registers and clock buffers are LVT in both grades (section 2.1). The logic
takes its threshold voltage from the slack of its path, in two steps:

1. Synthesis maps with all three flavours and prices leakage, so that cells
   off the critical paths stay RVT.
2. Layout repair at placement, after the tree and at global route moves the
   cells of every path within its setup margin to LVT and, where that is
   not enough, to SLVT.

At a margin of 0 ps the fast grade reached global route with +8 ps on its
worst functional path, in RVT cells that LVT would speed up by a quarter
(run record r17, E3). At 25 ps the same netlist reached it with +33.3 ps
(E4). The fast grade therefore repairs to 25 ps and the standard grade to
0 ps at placement and global route.

From version 6.1 the repair behind the clock tree aims at 25 ps in the
standard grade and both derivatives and at 40 ps in the fast grade. At 0 ps
the standard grade's routed setup rested on whether the repair's last pass,
which sizes the cells of all paths together, was kept or taken back, and
that turned on differences far from the paths it sped up: with the balanced
tree of 6.1 it was taken back, and the adder tree paths of the lanes
reached the routed stage with +12.9 ps against +40.7 ps in 6.0 on clock
arrivals within 1 ps of those of 6.0 (run record r27). At 25 ps the
standard grade reached +64.1 ps at sign-off, the square +59.1 ps and the
parity derivative +81.8 ps, with logic power at most 0.03 mW above that of
6.0. The fast grade at its 25 ps ended 5.1 ps under its 6.0 figure on
the requantizer's input paths, and at 40 ps, 5% of its period, reached
+51.8 ps. The release layouts have the shares in the following table. SLVT
stays well below the limit of 35% of all cells, which the Vt check judges
on the final netlist, and leakage counts in the power figures at sign-off
(1.08 mW in the fast grade against 1.06 mW in the standard one, run record
r18).

=============== ======= ======= =======
Grade           LVT     RVT     SLVT
=============== ======= ======= =======
standard        20.3%   74.5%   5.3%
fast            21.4%   67.8%   10.9%
=============== ======= ======= =======

7.6 Full adder cell
-------------------

The kit's full adder cell comes in one drive only, and at SS its carry
output takes 35 to 45 ps and its sum output 65 to 100 ps. In the trial it
was on the worst path of the multiplier, adder tree and requantizer
classes (section 7.3), so the fast grade was tried with the cell barred from
synthesis. With the repair margin of section 7.5 in place, the grade closed
to the same routed slack with and without the cell (+39.0 and +39.1 ps),
and without the bar it had 2,452 fewer cells and 327 um2 less area (run
record r17, E6 and E7). Both grades therefore keep the cell.

7.7 Bank clock lead at 0.8 ns
-----------------------------

Up to version 6.0 the bank clock aimed at a lead of 25 ps at SS in both
grades; from version 6.1 it is 35 ps, within 30 to 40 ps, in every
configuration (section 2.1), where the fast grade's address setup is the
class that bounds the lead from above. At 0.8 ns the lead of 25 ps was derived again from the two paths that
it trades between. The read path from the bank clock to the lane capture
register had +277 ps at global route, and the address path from the
arbitration to the bank pins +89 ps (run record r17, E2). Both setup paths
stay positive for any lead from about -250 ps to +110 ps, so setup does
not decide the lead. The bank's inputs need 50 ps of hold at every corner,
and a later bank clock takes from that hold what it gives the address. The
lead therefore stays at 25 ps. In the release layouts it came to 30.1 ps at
SS in the fast grade and 30.8 ps in the standard one. The fast grade's
bank pins had +79.0 ps of address setup, +309.6 ps on the read path and
+2.9 ps of hold at FF after 81 hold buffers on bank inputs, and the
standard grade's +125.9 ps, +2.1 ps and 207 buffers (run record r18).

7.8 Stall and bank address paths
--------------------------------

The stall that reaches every lane and the weight port, and the bank address
and enable paths, are the architecture's known risk (section 1.3). In the
fast grade they are timed like every other path and close without an RTL
change. The stall is registered before it fans out (section 1.3), its flags
stand in each lane's control unit beside their loads, and the address and
enable are formed in the channel beside each bank from registered
requests. At sign-off of the fast grade the lane stall flags had +67.3 ps
at SS, the weight port's retry +66.8 ps, the bank pins +79.0 ps,
the arbiters +85.3 ps and the bank pointer gate's enable +142.5 ps (run
record r18).

7.9 Power grid and drop
-----------------------

Dynamic power rises with the clock, and each bank counts 5 mW in the fast
grade. The 2.0 grid dropped 2.33% at sign-off at 1.0 GHz, which would have
reached about 2.9% at 1.25 GHz against the limit of 3%. The drop map of 2.0
showed the drop spread over the whole core, 8 to 16 mV, and lowest under the
rows nearest an M8 strap. The supply is fed over the whole length of the M9
straps, so the path that bounds the drop is the descent from M9 to the
rails, and its longest leg is the distance to the nearest M8 strap. The M8
and M9 straps were therefore halved in pitch, to 10.8 um at 1.6 um width,
in both grades. The grid script snaps them to the M9 tracks, which gives a
pitch of 10.88 um in the layout. In the placement stage's estimate of the fast grade this
took the drop from 1.78% to 1.05%. Halving the M7 pitch as well gave 0.95%
and would take signal tracks on M7, so M7 stays at 10.8 um (run record r17,
G1 and G2). At sign-off the drop was 2.06% (14.4 mV) in the fast grade and
1.45% (10.2 mV) in the standard grade (run record r18).

7.10 Hold
---------

Hold is repaired as in section 4.11, with the same margins in both grades,
and met at FF in both modes. Every buffer of the repair counts against the
goal of 1,500. In the release layouts the fast grade had 837 hold buffers
and +2.9 ps of hold at FF, against +4.5 ps read by its routed stage, and the
standard grade 1,195 buffers and +2.1 ps, against +4.6 ps.

The correlation of section 4.11 was repeated on the fast grade's release
layout by ``make diagnosis GRADE=spe_1250`` (run record r19, section 4): a
session of the layout tool read each stage's database with that stage's
parasitics, and its hold slack at FF in ``func`` was set against sign-off's
on the 504 endpoints behind the 837 hold buffers, and on every endpoint that
the stage itself read below 15 ps. The following table gives sign-off slack
less stage slack, in ps.

======================================= ========= ====== ====== ====== ====== ======
Stage and parasitics                    Endpoints Mean   Std    Min    1%     5%
======================================= ========= ====== ====== ====== ====== ======
clock tree, placement estimate          504       +1.72  6.30   -7.90  -7.11  -6.02
global route, routing estimate          504       +2.25  5.86   -5.34  -4.92  -4.49
detailed route, extracted               504       +4.53  5.79   -2.31  -1.81  -0.24
routed block after its repair           504       +0.21  1.11   -2.31  -1.81  -1.52
routed block after its repair, all      816       -0.06  0.86   -2.41  -1.80  -1.46
endpoints it read below 15 ps
======================================= ========= ====== ====== ====== ====== ======

The margins hold on the fast grade. The clock tree and global route stages
read hold up to 7.9 and 5.3 ps better than sign-off and up to 19.7 and
20.3 ps worse, so a margin there would buy buffers that sign-off does not
need, as in the standard grade, and both repair only endpoints that miss. After the routed block's repair, no
endpoint that the stage read below 15 ps lost more than 2.41 ps to sign-off,
within the margin of 4.5 ps, which section 4.11 set to cover a loss of
4.17 ps. No endpoint missed hold at sign-off and none came within 2 ps of
it. The layout is therefore unchanged.

Hold stays thin for two reasons, which the diagnosis shows by endpoint pin.
The routed stage repairs to 4.5 ps and leaves every endpoint that it reads
above that, and the SRAM write data pins behind hold buffers read 1.37 ps
worse at sign-off than at the stage on average (0.60 to 2.31 ps). The lowest
endpoint, ``wd_in[22]`` of bank 1, read +4.90 ps at the stage, so it got no
buffer, and +2.91 ps at sign-off. The
register data pins behind hold buffers read 0.47 ps better at sign-off on
average. The same run on the standard grade's release layout (``make
diagnosis``, run record r19) found a loss of at most 3.38 ps after the
routed repair on the 812 endpoints that the stage read below 15 ps, again
at SRAM write data pins, of which those behind hold buffers read 1.89 ps
worse on average. That is within the margin as well, and leaves the
standard grade at +2.1 ps.

A larger margin at the routed stage would leave more room for a top that
times the block flat. A trial at 8.5 ps on copies of both release layouts
gave +6.3 ps with 1,300 hold buffers in the standard grade and +6.7 ps with
1,166 in the fast grade, with setup unchanged, under sign-off's slack check
alone (run record r19, section 5). Release 3.0 kept 4.5 ps. From version
6.0 both grades repair to 8.5 ps, the hold reserve of section 4.12 plus the
loss that each grade's own correlation found on the balanced tree.

7.11 Register test at 0.8 ns
----------------------------

The bench's set-at-clear sweep of ``+test=registers`` times a clipped row of
the last lane against a clearing write of ``STATUS`` and expects the flag to
stay set from a boundary offset on. Both sweeps start each offset at an
``hclk`` edge and offer their beats from the first ``clk_core`` edge after
it. The clearing write starts ``CLEAR_DELAY`` ``hclk`` cycles later in its
offset than the busy sweep's write, which is ``CLEAR_DELAY`` x
``hclk_period_ns`` / ``core_period_ns`` core cycles later (16 at 1.0 ns and
20 at 0.8 ns). The clipped row's final vector is accepted one edge after its
offset's beat and reaches the requantizer's last stage 14 edges later, while
the busy sweep's first rejected write acted 3 edges after its beat. The flag
therefore stays set from offset ``first_rejected`` + ``CLEAR_DELAY`` x
``hclk_period_ns`` / ``core_period_ns`` - 12 on.

That count holds only where the clearing write meets the core's
synchronizer as the busy sweep's write did. At 0.8 ns an ``hclk`` cycle
holds 2.5 core cycles, so ``hclk`` edges take two phases against
``clk_core``. Each offset of the sweep therefore starts at the first
``hclk`` edge whose next core edge follows it by the same time as in the
busy sweep's first rejected offset. The bench fails, and says which case was
missed, where ``clk_core`` is not the faster clock, where the count of core
cycles is not whole (0.9 ns gives 17.78), where none of eight ``hclk`` edges
has that phase, or where the boundary lies outside the sweep's offsets. The
test passes at 1.0 ns and at 0.8 ns, and fails at both with the boundary one
cycle off either way (run record r19).

7.12 Throughput
---------------

Both grades run the same cycles. In the release run ``bench_cycles`` was
16,471 and ``bench_cycles_loading`` 16,598 in both (run record r18), so the
projection of section 4.7 takes 16.47 us at 1.0 GHz and 13.18 us at
1.25 GHz.

8. Square-outline derivative
============================

8.1 Configuration
-----------------

From version 4.0 the standard grade also comes in a square outline of the
same area, ``spe_square``, for a die whose slots are 1:1. It is built from the
same RTL, top module ``spe``, ports, function, clocks, modes and constraints
as ``spe`` at 1.0 GHz, in the folder ``build/spe_square``, and
``make signoff`` builds and signs it off after both grades. Its limits
(``signoff/spe_square.limits.toml``) are those of ``spe`` with a square
outline in place of the 2:1 one, as the goals ``die_area_um2`` (at most
14,652 um2) and ``die_aspect`` (width over height from 0.99 to 1.01). It
differs from ``spe`` only in the items of the following table.

=================================== ============================== ==============================
Item                                ``spe``                        ``spe_square``
=================================== ============================== ==============================
outline                             171.18 x 85.59 um, 309 rows    120.96 x 120.96 um, 440 rows
bank rows                           one row of eight, FS           south row of four FS, north
                                                                   row of four unflipped
tile pitch                          21.13 um                       29.70 um
hold margin of the routed stage     4.5 ps (section 4.11)          8.5 ps (section 8.8)
offset of the M7 straps             0.5 of the pitch               0.7 of the pitch (section 8.6)
constraints                         ``spe_func.sdc``,              ``spe_square_func.sdc``,
                                    ``spe_shift.sdc``              ``spe_square_shift.sdc``,
                                                                   written from the same values
layout settings                     ``flow/settings.mk``           the same, then
                                                                   ``flow/grade_spe_square.mk``
=================================== ============================== ==============================

The pins keep their edges. The derivative's views describe a cell named
``spe``, like those of the grades, and a chip uses one of them.

8.2 Outline
-----------

The outline must be square within 1% and no larger than the 14,652 um2 of
the frozen 2:1 outline. With the 1.08 um margin of section 3.1 on every side,
a die of n rows of 0.27 um is 0.27 n + 2.16 um high. The floorplan script
makes the die as wide as it is high and fills the core width with whole
0.054 um sites. 440 rows give a die of 120.96 um a side (14,631.3 um2) with a
core of 118.80 um, exactly 2,200 sites, so the outline is square to the
site. 441 rows would give 14,696.7 um2, over the limit. The same cells and
banks take 53.80% of the core at the floorplan, as in ``spe`` (53.85%).

8.3 Arrangement
---------------

The arrangement keeps the tile of section 3.3, a bank at the east end of a
channel that holds the bank's arbiter and its lane's datapath, and chooses
between one row of eight tiles and two rows of four.

One row across the middle of the square gives a tile pitch of 14.85 um. The
channel west of a bank is then 6.49 um wide, 4.33 um between the halos, so a
row in it holds about three slice registers. A lane's 274 slice registers
then fill a column 37 um tall instead of 16 um beside the ``rd_out`` pins,
and the multiplier and adder-tree logic between the columns has no room in
the channel and moves above the bank row. At placement the adder tree of
lane 5 missed by 54.7 ps, and at global route the stall, arbiter and clock
gate enable paths, which span the block, kept only 29 to 77 ps (run record
r20, trial A).

Two rows of four give a tile pitch of 29.70 um and channels of 21.34 um,
19.18 um between the halos, nearly twice those of ``spe``. Banks 0 to 3 form
the south row, flipped (FS) as in ``spe``, with the read pins at their north
ends. Banks 4 to 7 form the north row, unflipped, with the read pins at their
south ends. Both rows' read pins therefore face one crossbar band between the
rows, and every lane's capture slices stand beside that band. Lane k stays in
the channel west of bank k, so lanes 0 to 3 are in the south row and lanes 4
to 7 in the north row. The arrangement is given in the following table, from
the south edge, in um.

=================== ================ ===== ===============================================
Region              Height           Rows  Contents
=================== ================ ===== ===============================================
south strip         1.08 to 13.50    46    weight capture registers, lane FIFOs
south bank row      14.04 to 56.04   160   banks 0 to 3 (FS), channels 0 to 3 with lane
                                           datapaths, lane control and arbiters
crossbar band       56.70 to 66.42   36    read data of all eight banks, select muxes
north bank row      66.96 to 108.96  160   banks 4 to 7 (N), channels 4 to 7 with lane
                                           datapaths, lane control and arbiters
north strip         109.62 to 119.88 38    requantizer and result port (north-east),
                                           AHB-Lite slave, bridge and registers
=================== ================ ===== ===============================================

The heights of the strips and the band are those of their rows, which stop
0.54 um short of a bank (``BANK_HALO_Y``). A bank row's height is that of its
banks, and its rows are those of its channels (13.50 to 56.70 um and 66.42
to 109.62 um). The band is 10.92 um between the banks' edges.

Each bank's bottom edge lies on the grid that puts its M4 pins on M4 tracks,
1.08 + 2.16 n um for a flipped bank and 2.16 n um for an unflipped one. The
south row is centred with the band in the core, and the north row stands at
least ``BANK_ROW_GAP`` (10.8 um) above it. Both rows lie on the same four
columns, so a channel of the north row stands above one of the south row.

The south strip is half as tall as that of ``spe`` and holds only the
capture registers and the FIFOs. Lane control and the arbiters are left to
global placement, which puts them in the channels, with room to spare there.
At placement the strip was 54% full,
the channels of the south and north rows 59% and 53%, the band 59% and the
north strip 32% (run record r20).

The north row's address and control pins lie at the north ends of its
banks, so the wires from a lane's request stage to an arbiter of the north
row, and the stall back to every lane and to the weight port, are longer
than in ``spe``. From lane 0 in the south strip to bank 7's address pins is
about 184 um against about 170 um in ``spe``, and from bank 7 to the weight
port's credit about 154 um against about 100 um. These paths are registered
as in section 4.6, and at global route the stall, arbiter and bank pin
paths kept 107 to 160 ps against 70 to 145 ps in ``spe`` (run record r20,
trial B). Sign-off times them at SS with the rest. Lanes 4 to 7 also stand
across the south bank row from the weight pins. Their entries leave the capture registers on the
south edge and reach their FIFOs within one cycle, and their request stage
reaches the north row's slices through the channels of the south row, whose
21.34 um hold about 590 M3, 440 M5 and 330 M7 tracks. The load port's write
bus also rises through those channels to the north row's ``wd_in`` pins.

8.4 Pins and port registers
---------------------------

The pins stay on their edges. On the south edge, the 29.70 um below a tile
column is shared by the two lanes whose tiles stand in it, the south row's
lane in its west half and the north row's lane in its east half. Lane k's 44
bits therefore lie on 14.85 um, about 0.34 um a pin against 0.48 um in
``spe``. The pin script keeps at least one free M5 track (0.048 um) between
pins, so neighbours stand six or seven tracks apart. ``weight_valid`` and
``weight_ready`` take free tracks at the centre, between lanes 5 and 2, and
the lanes' pins beside them move by a track or two. The capture registers (1.35 um each) stand in the first
rows under their pins, within 5.2 um of the edge for lanes 1 to 6 and within
12.7 um for the lanes at the corners, against 6.8 um in ``spe``. That keeps
the 350 ps of the weight port (section 4.5) for the pin buffer and a short
wire. The
``weight_ready`` flop drives only its pin, and its duplicate drives the
capture enables across 118.8 um, against 169 um in ``spe``.

The load pins stand on the west edge at the height of bank 0's ``wd_in``
pins, from 21.76 to 38.46 um against 30.40 to 47.10 um in ``spe``, on the
same 0.12 um steps. The result pins stand at the north-east corner of
the east edge, and the AHB-Lite and scan pins on the north edge, as in
section 3.5.

8.5 Crossbar band and capture slices
------------------------------------

The band between the rows is 10.92 um high, with 227 M4 and 170 M6 tracks.
Four M6 straps cross it and take about 24 of the M6 tracks. Each lane's
select muxes stand in the band beside its tile, so every boundary between
tile columns is crossed by the read data of the banks on either side of it,
at most 256 wires, which takes 69% of the 373 tracks left. The band spans the four tile columns, and the read pins of the
outer banks stand 89 um apart, against 148 um in ``spe``. Its congestion is
judged at global route.

The slice script of section 3.4 places each lane's registers in the channel
west of its bank, in the order of the bank's ``rd_out`` pins, which lie
along the band edge of the channel in both rows. The channel's rows are found
beside the bank within its own row, so a north-row channel ends at the west
bank of the north row and not at that of the south row. With 19.18 um of
rows, a lane's 274 slice registers fit beside the 16.4 um of pins at the fill
of 75% (``SLICE_ROW_FILL``) with room for the logic between the columns.

8.6 Power grid and drop
-----------------------

The grid of sections 3.6 and 7.9 is used with the same widths and
pitches: M5 and M6 straps at 5.4 um, M7, M8 and M9 at 10.8 um, and M5 at
2.16 um over each bank to reach its M4 supply straps. Only the M7 straps
start at another offset, so that a strap of each net crosses every bank. The bank grid follows each bank whatever its
orientation. The supply is fed over the whole length of the M9 straps, so
the drop is set by the descent from M9 to the rails (section 7.9), which the
outline does not change, and the same cells and banks draw the same current
over the same area. The drop is therefore expected near the 10.2 mV that
``spe`` read at sign-off (run record r18), against the limit of 3% of
0.63 V, 18.9 mV. The sign-off check states its percentages against 0.7 V,
so 10.2 mV reads there as 1.45%, and it is 1.62% of 0.63 V. The placement
stage's estimate was 8.1 mV on VDD and 6.0 mV on VSS, against 8.2 mV and
5.1 mV for ``spe``. With the M7 straps at the grades' offset of half a pitch,
sign-off read 8.1 mV on VSS but 13.2 mV on VDD, in banks 3 and 7 at the east
edge, against at most 6.3 mV in the other banks. The last VDD strap on M7
stood at x 109.84 um, west of those banks (x 111.52 to 119.88 um), and none
stood east of them, so their VDD current ran along the thin M6 straps to
that one strap. In ``spe`` every bank has a strap of each net across it or
within 2 um on both sides. The M7 straps of the derivative therefore start
0.7 of a pitch into the core, which puts a VDD and a VSS strap across each
of the eight banks. That took the drop of banks 3 and 7 to 8.5 and 9.5 mV
and the worst VSS drop to 7.2 mV (run record r20, section 6).

8.7 Clock tree
--------------

The trees are built by the script and settings of section 2.1. ``clk_core``
enters at the centre of the north edge, and its furthest register lies
about 180 um away along x and y, against about 170 um in ``spe``. Up to
version 5.0 the register skew was 36.1 ps at SS, above the target of 30 ps
of section 2.1 (run record r20, section 6). The earliest registers were
free registers, spare flops first, and the latest a register of lane 2
behind its lane's clock gate. The gated registers alone spanned 29.8 ps,
and the free registers arrived 6.3 ps ahead of the earliest gated one
(run record r23). The M7 strap offset of section 8.6 had changed the
routability-driven global placement, and with it the tree.

From version 6.0 the leaf balance of section 2.1 brings the register skew
to 23.1 ps at SS, with the free registers inside the range of the gated
ones. The insertion delay at the registers is 224.2 ps at SS, against
223.5 ps in 5.0 (run record r25). The south row's bank clock pins are at
the south ends of its banks, and the north row's at the north ends, and each
bank gets its own buffer from the ungated tree nearby with the lead of
section 2.1 (25 ps up to version 6.0, 35 ps from 6.1). In 6.1 the gate
sizing of section 2.1 brings the register skew to 20.1 ps at SS, and the
bank clocks lead the registers by 30.8 to 37.0 ps (run record r28).

8.8 Hold repair margin
----------------------

The routed stage repairs hold to 8.5 ps beyond the 8 ps uncertainty, against
4.5 ps in the grades (section 4.11). The largest loss from that stage to
sign-off after its repair was 4.17 ps in the correlation of section 4.11,
and 3.38 ps and 2.41 ps in that of section 7.10, and with 4.5 ps the
release layouts kept only +2.1 and +2.9 ps at FF. A top that times the block
flat reads the block's hold with its own clock arrivals and parasitics, so
the block's own slack is the top's only reserve. The margin of 8.5 ps is a
choice, which keeps at least 4.3 ps at FF after the largest loss seen and
5.1 ps after the standard grade's own. On the release layout of ``spe`` it
gave +6.3 ps with 1,300 hold buffers, within the goal of 1,500, and left
setup as it was (section 7.10). The derivative's own count is that of its
sign-off run.

9. Parity-protected derivative
==============================

9.1 Configuration
-----------------

From version 5.0 the standard grade also comes with parity-protected
activation banks, ``spe_parity``, for a die that must detect soft errors in
its activation store. Its function is given in section 8 of the interface
specification. It is built from the same sources as ``spe`` with the
define ``SPE_PARITY``, which its own design file (``designs/spe_parity.json``)
and its testbench set. Without the define the sources are those of ``spe``,
and the netlists of the grades and of ``spe_square`` do not change. The
derivative takes the standard grade's 2:1 slot, so its limits
(``signoff/spe_parity.limits.toml``) are those of ``spe`` with the bank
``fakeram7_256x34`` in place of ``fakeram7_256x32`` and the frozen outline as
a goal (at most 14,652 um2, width over height from 1.98 to 2.02). It differs
from ``spe`` in the items of the following table.

=================================== ============================== ==============================
Item                                ``spe``                        ``spe_parity``
=================================== ============================== ==============================
bank                                ``fakeram7_256x32``,           ``fakeram7_256x34``,
                                    8.36 x 42.0 um                 8.93 x 42.0 um
bank word                           32 bits                        32 bits and two parity bits
crossbar and capture register       32 bits a lane                 34 bits a lane
result bit 24                       0                              mark (interface 8.3)
registers                           0x000 to 0x010                 and 0x020 to 0x02C
``ID``                              0x53500108                     0x53508108
constraints                         ``spe_func.sdc``,              ``spe_parity_func.sdc``,
                                    ``spe_shift.sdc``              ``spe_parity_shift.sdc``,
                                                                   written from the same values
layout settings                     ``flow/settings.mk``           the same, then
                                                                   ``flow/grade_spe_parity.mk``
=================================== ============================== ==============================

The derivative's views describe a cell named ``spe``, like those of the
grades, and a chip uses one of them.

9.2 Write path
--------------

The load port's write stage (section 1.2) holds the slices of one beat for
four banks until each bank has taken its write. The parity bits are formed
there from the capture register, as the beat moves into the write stage, and
are held in 16 registers beside the data, two for each bank. The injection
setting inverts them on the way in. The banks' ``wd_in`` pins are therefore
driven from registers as in ``spe``, and the write data path gains no gate.
``PARITY_INJECT`` is quasi-static on that path, because software changes it
between tokens.

9.3 Read path and check
-----------------------

The bank read path is the SRAM's clock with its lead (section 7.7), the 218 ps
access, the lane's 8:1 crossbar select and the wire into the capture register
at E4 (section 4.6). The derivative widens the crossbar and the capture
register from 32 to 34 bits and adds nothing else to that path. The two
parity bits are read on the ``rd_out`` pins next to bit 31, so the two extra
capture slices stand at the end of the lane's column.

The check is one stage later. At E5, beside the first multiplier stage, the
check register takes the XOR of each captured half with its parity bit, an
XOR of 17 inputs in five levels, with the read's bank and word. It loads at
every vector that was captured, and a vector that reads nothing presents a
zero word with zero parity, which passes. The word travels
with the vector from the request stage through the issue and capture
registers, and the bank from the crossbar select through the capture
register, 19 registers a lane. The check register is clocked only at a captured read in error, or at a
captured read that clears an error that it holds, so error-free traffic
leaves its clock still, and it holds its last value between vectors. The error
that leaves the lane is therefore the check register qualified by the lane's
E5 valid bit, a one-cycle pulse of the valid chain, so a read is counted
once however long the lane then waits.

The error bit then follows its vector through the multiplier stages (E6)
and the adder tree (E7) beside the first and final flags. At E8 a row error
register beside the accumulator is loaded with the vector's error on the
row's first vector and ORs it in on the others, like the accumulator's own
operand select, and at E9 the finished-row register takes it with the sum.
The mark then passes with the row through the result chain, the four
requantizer stages, the result register and the skid register, and appears
as bit 24 of ``result_data``. Each of those registers gains one bit.

9.4 Parity registers
--------------------

The registers of interface section 8.4 form one unit,
``spe_parity_registers``, beside ``spe_registers`` on the same register
bus, which also drives ``PARITY_INJECT`` to the load port. The read data of
the two units are ORed. The eight lanes' check registers reach the unit
from the slices near the banks, a wire of up to 170 um, so the unit
registers the eight qualified error bits and the lowest lane's record at E6
and updates ``parity_error``, ``PARITY_COUNT`` and ``PARITY_FIRST`` one edge
later, at E7, the third edge after the capture. The count adds the number
of errors of the edge with saturation. The path from ``PARITY_INJECT`` to
the load port's write stage is timed like any other path of ``clk_core``,
with no exception.

Every new register has a synchronous reset and is scanned. The new
registers and their clocks are listed in the following table, which adds
to the tables of section 2.4.

=================================== ============================= ======================================
Registers                           Clock                         Reason
=================================== ============================= ======================================
lane issue word                     issue stage gate              loads with the issue register
lane capture word, bank, parity     capture stage gate            loads with the capture register
lane check register                 own gate                      loads at a read in error, or to clear
                                                                  an error that it holds
lane error bits of E6 and E7        gates of their stages         load with the products and tree sum
lane row error                      accumulator gate              loads with the accumulator
lane finished error                 finished-row gate             loads with the finished sum
load port write parity              write stage gate              loads with the write stage
result chain, requantizer mark      gates of their stages         load with the row
result and skid mark                ungated, as the words         load with the result word
unit error inputs                   ungated                       one-cycle pulses, loaded every cycle
unit record of the lowest lane      gated on any error            holds the record between errors
``PARITY_COUNT``, ``PARITY_FIRST``  gated on an error or a clear  hold data
``parity_error``                    ungated                       single bit, a gate costs more than its
                                                                  hold mux
``PARITY_INJECT``                   gated on its write            holds data
=================================== ============================= ======================================

9.5 Floorplan
-------------

The outline and arrangement are those of ``spe``: 171.18 x 85.59 um with
309 rows and one row of eight banks, flipped (FS), each with its channel to
the west (section 3.3). Each bank is 0.57 um wider, so every channel narrows
by 0.57 um at the same tile pitch, to 10.04 um between the halos. The 34
``rd_out`` pins span 17.5 um against 16.4 um, and each lane's capture slices
follow them, 34 a lane. The frozen rows hold the derivative's cells and
banks at 56.9% of the core at the floorplan, against 54.1% in ``spe``,
because the banks take 191.5 um2 more and the parity logic about 183 um2
more at synthesis. The floorplan check holds the derivative to 57% within
one point.

The slice script places the registers of section 3.4 in the order of the
pins, and in the derivative also the capture word and bank and the check
register, so that the check's XOR stands between the capture column and its
register. That is 300 slice registers a lane against 274. At the fill of 75%
a row of the narrower channel holds five, and the 64 rows beside the pins
hold 320. The slice figure counts all of them.

The crossbar band carries 272 read wires against 256. On the tracks of
section 3.4 that is about 75% against 70%, and 80% against 75% once the
M6 straps are taken out, which is judged at global route.

Bit 24 of ``result_data`` is driven from the result register, like bits 23
to 0, with the 400 ps output budget of the result port. Bits 31 to 25 stay
tied as in section 3.5.

9.6 Trial synthesis and goals
-----------------------------

The derivative was synthesized at SS with the script and constraints of
``spe`` and compared with the synthesis of ``spe`` from the same sources
without the define. The figures are given in the following table (run
record r22).

========================== ============ ============== ==============
Figure                     ``spe``      ``spe_parity`` parity logic
========================== ============ ============== ==============
cells                      30,020       30,936         916 (3.05%)
registers                  8,470        8,872          402
clock gates                176          179            3
cell area without banks    4,727.2 um2  4,909.7 um2    182.5 um2 (3.86%)
========================== ============ ============== ==============

The goals of ``spe`` on logic power, cell area and hold buffers were set
for its own logic, so the derivative's goals are those goals plus the
parity logic's own share, and no looser. Cell area grew from 4,727.2 um2 at
synthesis to 5,835.3 um2 at sign-off in ``spe`` (run record r21), a factor
of 1.234 for scan flops, buffers, hold buffers, ties and spare cells. The
parity logic's share of the area is therefore 182.5 x 1.234 = 225 um2. Its
registers load at every vector like the datapath's, so its share of logic
power is taken as its share of cell area, 3.86% of the 21.82 mW of ``spe``,
0.84 mW. Hold buffers are taken in proportion to cells. The goals are listed
in the following table.

================== ============ =============== ================
Goal               ``spe``      parity share    ``spe_parity``
================== ============ =============== ================
``logic_power_mw`` 22.0 mW      0.84 mW         22.8 mW
``cell_area_um2``  5,900 um2    225 um2         6,125 um2
hold buffers       1,500        45              1,545
================== ============ =============== ================

With no parity error the derivative runs the cycles of ``spe``, and its
configuration holds ``bench_cycles`` and ``bench_cycles_loading`` to 16,471
and 16,598 exactly.

9.7 Read path and hold margin at placement
------------------------------------------

The bank read path was judged at placement with the placement estimate at
SS, as the worst slack into each lane's capture register through a bank's
read pin (``make read-path``). In the trial layout the worst lane kept 438.8 ps
against 423.9 ps in ``spe``, and the lanes ranged from 438.8 to 508.7 ps
against 423.9 to 498.4 ps. The release layout's worst lane kept 430.5 ps.
The two extra bits and the wider banks therefore leave the path's class
where it was. At global route the setup slack was +17.6 ps at SS against
+19.9 ps in ``spe``, with 2 edges over the adjusted capacity, both with free
tracks (run record r22).

The routed stage repairs hold to 8.5 ps beyond the uncertainty, as in the
square (section 8.8). In a trial layout with the grades' 4.5 ps, sign-off
read +2.2 ps at FF, and the largest loss from the routed stage to sign-off
among endpoints within 15 ps of the limit was 3.6 ps, so 8.5 ps keeps about
5 ps at FF.

9.8 Clock tree and hold reserve
-------------------------------

The derivative's tree is balanced as in section 2.1, with a setup floor of
50 ps on the placement estimate. Without the floor the balance moved the
leaf of the requantizer's first-stage registers about 10 ps later at the
tree stage, which took from the product paths into the second stage the
skew that the builder had left in their favour. The repair after the tree
no longer saw those paths near its margin and left their launch register
and inverters in RVT and LVT, where the 5.0 layout had them in LVT and
SLVT. Sign-off then read +21.6 ps at SS on the path from
``stage1_partial_high[0]`` to ``stage2_product[23]``, which had +124.3 ps in
5.0, against +29.4 ps for the whole derivative in 5.0. With the floor,
setup at SS is +56.0 ps and the register skew 25.0 ps (run record r25).

The routed stage repairs hold to 9.0 ps, the reserve of section 4.12 plus the
largest loss of the derivative's own correlation on the balanced tree,
3.66 ps, rounded up. That gave +8.3 ps at FF with 1,177 hold buffers.

In 6.1 the gate sizing of section 2.1 was taken back in the derivative,
whose late end lies behind leaves that no gate size moves, and its register
skew is 27.7 ps at SS. With the repair margin behind the tree of section
7.5, setup at SS is +81.8 ps and hold at FF +6.4 ps with 1,213 hold buffers
(run record r28).
