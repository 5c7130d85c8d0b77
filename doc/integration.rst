.. ============================================================================
.. integration.rst
.. Hand-off views and integration notes of spe
.. ============================================================================

============================================
Sparse projection engine: integration notes
============================================

1. Design
=========

The block ``spe`` computes rows of a Q, K or V projection with eight lanes
and eight 256x32 single-port banks. It is hardened as one flat ASAP7 block of
171.18 um by 85.59 um, which a die instantiates 64 times. Its data ports run
on ``clk_core``, and its registers are reached over AHB-Lite on ``hclk`` at
500 MHz, asynchronous to ``clk_core``. Signals are routed on M1 to M7, and
the supply mesh on M8 and M9 ends in M9 straps, which are the block's supply
pins.

Version 3.0 comes in two speed grades, built from the same RTL, ports, pins
and outline. The standard grade ``spe`` runs ``clk_core`` at 1.0 GHz, and the
fast grade ``spe_1250`` runs it at 1.25 GHz. Each grade has its own
constraints, layout and views, as listed in the following table with the
sign-off figures of each from run r28.

=================================== ================================ ================================
Item                                Standard grade                   Fast grade
=================================== ================================ ================================
name                                ``spe``                          ``spe_1250``
``clk_core`` period                 1.0 ns (1.0 GHz)                 0.8 ns (1.25 GHz)
views                               ``build/spe/views``              ``build/spe_1250/views``
constraints                         ``constraints/spe_func.sdc``,    ``constraints/spe_1250_func.sdc``,
                                    ``constraints/spe_shift.sdc``    ``constraints/spe_1250_shift.sdc``
bound on crossings and reset pins   1.0 ns                           0.8 ns
bank power assumed at sign-off      4 mW a bank                      5 mW a bank
sign-off verdict                    SIGNOFF PASS, 28 checks passed   SIGNOFF PASS, 28 checks passed
release verdict (``--release``)     SIGNOFF PASS, 29 checks passed   SIGNOFF PASS, 29 checks passed
worst setup slack at SS, functional +64.1 ps                         +51.8 ps
worst setup slack at SS, shift      +160.1 ps                        +61.3 ps
worst hold slack at FF, functional  +7.0 ps                          +6.6 ps
worst hold slack at FF, shift       +7.0 ps                          +6.6 ps
=================================== ================================ ================================

The views of both grades describe one cell named ``spe``, in libraries of
the same names, and the two abstracts ``spe.lef`` are identical. A chip uses
one grade and reads the views of that grade alone. From version 4.0 the
standard grade also comes in a square outline, ``spe_square``, whose
outline, pins and figures are given in section 11, and from version 5.0
with parity-protected banks, ``spe_parity``, given in section 12.

Both grades are signed off from version 3.0.1. In release 3.0 the fast
grade's sign-off had stayed open on one sweep of the bench's register test,
which assumed two ``clk_core`` cycles to each ``hclk`` cycle, where the fast
grade has 2.5. From 3.0.1 the bench derives that boundary from both periods
(design specification, section 7.11). In 3.0.1 the block, its layouts and
its views were those of 3.0.

Ports, data formats and reset behaviour are given in the interface
specification. Floorplan, clocking and the derivation of the port budgets
are given in the design specification, with the fast grade's differences in
its section 7. The figures of the layouts and views in these notes come
from run r28 (release 6.1), in which ``make signoff`` on a clean checkout
built all four configurations and ran the sign-off of each, and from the
views and reports written from their layouts. Run r29 (release 6.2) built
the same layouts to the bit.

Version 3.0 keeps the function, ports, pins and outline of 2.0. It replaces
the lane accumulator's adder by a prefix adder that is proved equal to it
(design specification, section 7.4), and it halves the pitch of the M8 and M9
supply straps in both grades. The abstract therefore has the outline and
signal pins of 2.0 but new supply pins (section 4.1). Both grades were laid
out afresh, so their cells, clock trees, clock latencies and port timing are
new.

Version 6.0 keeps the RTL, pins, outlines and abstracts of 5.0. The clock
tree of every configuration is balanced leaf by leaf behind the tree builder
(design specification, section 2.1), and the routed stage repairs hold to a
larger margin (design specification, section 4.12). All four layouts were
therefore made afresh, and their clock latencies, port timing and timing
models are new.

Version 6.1 keeps the RTL, pins, outlines and abstracts of 6.0. The bank
clock taps are adjusted after the leaf balance and the bank buffers sized
again at the routed stage, so that each bank leads the registers by 35 ps
at SS, and the clock gates above late leaves are sized (design
specification, section 2.1). The repair behind the clock tree has a setup
margin of its own (design specification, section 7.5). All four layouts
were made afresh, so their clock latencies, bank paths, port timing and
timing models are new (section 5.4).

Version 6.2 keeps the layouts of 6.1 to the bit. Its timing models read
every gate with one input switching at a time, as a top's sign-off does, so
an arc through a gate whose inputs carry one signal can be a few ps faster
than in the models of 6.1.

2. Hand-off views
=================

2.1 Files
---------

``make views`` writes the views in the following table from the final layout
into the grade's own folder, ``build/spe/views`` or, with
``GRADE=spe_1250``, ``build/spe_1250/views``. The two folders hold the same
file names. The rules are in ``tools/views.mk`` and the scripts in
``flow/views.tcl`` and ``flow/timing_model.tcl``. Every view is written again
when the final layout, the constraints or a script changes, and a run takes
about 25 s.

==================== =======================================================
File                 Contents
==================== =======================================================
``spe.gds``          layout, a copy of the final GDS
``spe.lef``          abstract: outline, signal pins, M9 supply pins and a
                     blockage of every layer from M1 to M9 over the die
``spe.v``            final netlist, without fill, tap and decap cells and
                     without supply ports
``spe_SS.lib``       functional timing model at SS, 0.63 V, 100 C (library
                     ``spe_SS``, cell ``spe``)
``spe_FF.lib``       functional timing model at FF, 0.77 V, 0 C (library
                     ``spe_FF``, cell ``spe``)
``spe_shift_SS.lib`` scan shift timing model at SS (library
                     ``spe_shift_SS``, cell ``spe``)
``spe_shift_FF.lib`` scan shift timing model at FF (library
                     ``spe_shift_FF``, cell ``spe``)
``spe.spef``         parasitics extracted from the final layout
``spe.sdc``          functional constraints as the layout was timed
``spe_shift.sdc``    scan shift constraints as the layout was timed
==================== =======================================================

The eight bank instances in ``spe.gds`` refer to an empty
``fakeram7_256x32`` cell, because the kit holds no layout of the macro. The
chip's stream must supply that cell.

2.2 How the views are made
--------------------------

The platform has one set of extraction rules, so one ``spe.spef`` serves
both corners. Each mode's constraints are read after the parasitics, so that
their port delays refer to the register at the mean clock arrival at SS. In
``spe.sdc`` and ``spe_shift.sdc`` every port delay therefore names a register
clock pin inside the block as its reference. The two files serve flat timing
of the block's own netlist with ``spe.spef``, not the timing of a top.

Each timing model is written in a session of its own, with only the
libraries of its corner loaded and parasitics from ``spe.spef``, and with
every arc taken from the Liberty tables one input at a time, as sign-off
times the block flat. The layout's repairs read a gate whose inputs carry
one signal as switching together, which is the more pessimistic reading. Each is
written from a copy of its mode's constraints without ``set_driving_cell``,
so every arc starts at the block's pin and carries no driver of the block's
own choice. The latency of each clock tree is in the models as clock-tree
arcs of the clock pin. The models leave out the exceptions between the two
clocks, which bound the crossings inside the block (design specification,
section 2.2).

The delays in the models carry no derate. A top applies its own 5% derates
of cell delay to the models' arcs, as it does to its own cells. With those
derates, the clock to output of the models agreed with flat timing of the
final netlist within 0.6 ps in both grades (section 10.1).

2.3 Models by mode
------------------

A top times each mode and corner with the model in the following table.

========== ====== ===================== =========================================
Mode       Corner Model                 Serves
========== ====== ===================== =========================================
functional SS     ``spe_SS.lib``        setup at the grade's ``clk_core`` period
                                        and at 500 MHz on ``hclk``, minimum
                                        period
functional FF     ``spe_FF.lib``        hold
shift      SS     ``spe_shift_SS.lib``  setup of shift and capture at 100 MHz
                                        on both clocks, setup of
                                        ``scan_enable``
shift      FF     ``spe_shift_FF.lib``  hold of shift and capture, hold of
                                        ``scan_enable``
========== ====== ===================== =========================================

The functional models are written with ``scan_enable`` at 0, so they hold no
arc on that pin. The shift models are written from a copy of the shift
constraints that also leaves out the case analysis of ``scan_enable``. Both
clocks run at 10 ns in them, and they hold the setup and hold arcs of
``scan_enable`` on both clocks, which a top needs to time the change between
shift and capture. These four arcs are the only arcs that the shift models
add to those of the functional models. A top that times shift alone holds
``scan_enable`` at 1 by case analysis, which leaves those arcs without an
arrival.

3. Outline, pins and layers
===========================

3.1 Outline
-----------

The die is 171.18 um by 85.59 um (14,651 um2) with its origin at the lower
left corner, in both grades. Every pin lies on the die edge, and the core
rows start 1.08 um inside it. The edges below hold for the block placed in
orientation N.

3.2 Pins
--------

The signal pins are listed by edge in the following table, the same in both
grades and as in 2.0. Each is a shape 0.024 um wide along the edge and
0.084 um deep, and the span gives the range of pin centres along the edge.

====== =============================================== ===== ===== ======================
Edge   Pins                                            Count Layer Span (um)
====== =============================================== ===== ===== ======================
south  ``weight_data``, ``weight_valid``,              354   M5    x 1.308 to 169.836
       ``weight_ready``
west   ``load_data``, ``load_valid``, ``load_ready``   130   M4    y 29.772 to 47.100
east   ``result_data``, ``result_valid``,              34    M4    y 74.748 to 84.348
       ``result_ready``
north  AHB-Lite (86), ``hclk``, ``hresetn``            88    M5    x 34.476 to 76.764
north  ``scan_enable``, ``clk_core``, ``rst_core_n``   3     M5    x 85.068 to 86.076
north  ``scan_in``, ``scan_out``                       32    M5    x 5.052 to 166.044
====== =============================================== ===== ===== ======================

Lane k's 44 bits of ``weight_data`` lie below tile k in bit order, with
``weight_valid`` and ``weight_ready`` at x 85.452 and 85.644 um. The AHB-Lite
pins stand above the slave, and the clock pins are at x 85.548 um
(``clk_core``) and 34.476 um (``hclk``). Bits 31 to 24 of ``result_data`` are
always 0.

3.3 Layers
----------

The abstract blocks M1 to M9 over the whole die, because the block's signal
routing fills M1 to M7 and its supply mesh M8 and M9. Only the Pad layer is
free above the block. A top must reach every signal pin from outside the
outline, on the pin's own layer.

4. Power
========

4.1 Supply pins
---------------

The supply pins are the M9 straps in the following table, the same in both
grades. Each runs from y 1.071 um to y 84.519 um.

====== ====== =========== ====================================
Net    Straps Width (um)  Centres (um)
====== ====== =========== ====================================
VDD    15     1.6         x = 9.236 + 10.88 k, k = 0 to 14
VSS    16     1.6         x = 3.796 + 10.88 k, k = 0 to 15
====== ====== =========== ====================================

The grid's settings give the M8 and M9 straps a pitch of 10.8 um, which the
grid script snaps to the M9 tracks as 10.88 um. The abstract of 2.0 had eight
straps of each net at a pitch of 21.6 um, so a top laid out against it must
be brought to these pins.

4.2 Connection at the top
-------------------------

The top joins the straps from above, with V9 vias from straps or bumps on the
Pad layer that cross them. A top whose grid ends on M9 can instead continue
the block's straps with its own, at the same x positions and width. Every
other M9 shape of the top must stay off the block, because the straps fill
the layer at a pitch of 5.44 um between nets, with 3.84 um between
neighbouring straps. The netlist has no supply ports, so the top connects
VDD and VSS of the block by its grid alone.

4.3 Drop and current
--------------------

The block is held to a static drop of 3% of 0.63 V (18.9 mV) per rail,
measured from its M9 straps (design specification, section 3.6). The drop of
the top's grid up to the straps adds to it, so the chip's budget for the
drop at the block's cells must be shared out between the two levels. Each
bank is assumed to draw 4 mW in the standard grade and 5 mW in the fast
grade, because the macro abstract gives no power. That figure is an
estimate.

The sign-off of run r28 measured the power and static drop in the following
table, at TT with the activity of the throughput workload at the grade's
clock and with parasitics extracted from the final layout. The bank power
counts the assumed figure together with the power of the bank's Liberty
view, most of which comes from its internal power tables.

======================================= ================ ================
Figure                                  Standard grade   Fast grade
======================================= ================ ================
block power                             77.03 mW         96.09 mW
logic power without the banks           21.85 mW         27.39 mW
bank power                              55.17 mW         68.70 mW
bank power assumed (eight banks)        32.00 mW         40.00 mW
bank power of the Liberty view          23.17 mW         28.70 mW
of which internal power tables          21.52 mW         26.90 mW
worst static drop on VDD                8.7 mV (1.24%)   14.5 mV (2.06%)
worst static drop on VSS                9.9 mV (1.41%)   11.8 mV (1.68%)
worst drop as a share of 0.63 V         1.6%             2.3%
======================================= ================ ================

The drop check ran at 0.7 V, which is the basis of the percentages in
parentheses. The worst drop of either grade is within the 18.9 mV above.
Every drop figure rests on the bank power and is an estimate.

5. Clocks
=========

5.1 Clock pins
--------------

Each clock pin drives one tree inside the block, and its load is the tree's
root buffer. The following table gives the pin capacitance from the models.

============ ====== ============== ==============
Pin          Corner Standard (fF)  Fast (fF)
============ ====== ============== ==============
``clk_core`` SS     1.28           1.34
``clk_core`` FF     1.51           1.57
``hclk``     SS     3.16           3.22
``hclk``     FF     3.39           3.45
============ ====== ============== ==============

The clock pins are pins of the top's clock tree, so the sign-off limit of
60 ps on clock slew at TT applies at them. Inside the block, the largest
slew at a pin of either tree (buffer, clock gate, bank or register) is given
in the following table, in ps, from the clock reports of the final layouts.

====== ============== ==============
Corner Standard grade Fast grade
====== ============== ==============
SS     60.1           50.8
TT     50.1           34.1
FF     47.0           32.7
====== ============== ==============

At TT the largest slew at a register clock pin was 31.4 ps in the standard
grade and 32.6 ps in the fast grade, and no pin of either tree was above
60 ps.

5.2 Latency
-----------

The clock arrivals inside the block are given in the following table, in ps,
as the clock report of each final layout measured them. Each figure is the
mean of early and late arrival, counted from a ``BUFx2_ASAP7_75t_R`` that
drives the pin, with the range over the sinks in parentheses. The registers
include the spare flip-flops of section 7.3, 42 on ``clk_core`` and 2 on
``hclk``.

======================== ===== ====== ====================== ======================
Sinks                    Count Corner Standard grade         Fast grade
======================== ===== ====== ====================== ======================
clk_core registers       8,415 SS     218.4 (207.9 to 227.8) 222.7 (209.9 to 230.6)
clk_core registers       8,415 TT     159.7 (150.9 to 168.3) 163.9 (153.6 to 170.6)
clk_core registers       8,415 FF     126.9 (118.4 to 136.4) 130.9 (121.9 to 138.2)
clk_core gated registers 8,029 SS     218.3 (207.9 to 227.8) 222.8 (209.9 to 230.6)
clk_core gated registers 8,029 TT     159.5 (150.9 to 167.4) 163.9 (153.6 to 169.9)
clk_core gated registers 8,029 FF     126.7 (118.4 to 134.3) 130.8 (121.9 to 136.5)
clk_core free registers  386   SS     219.9 (212.9 to 226.3) 220.4 (211.7 to 229.3)
clk_core free registers  386   TT     163.2 (154.6 to 168.3) 164.2 (157.2 to 170.6)
clk_core free registers  386   FF     131.5 (121.9 to 136.4) 132.6 (126.6 to 138.2)
clk_core banks           8     SS     185.3 (183.3 to 186.1) 188.8 (187.0 to 190.8)
clk_core banks           8     TT     136.6 (134.7 to 137.8) 140.0 (137.5 to 142.0)
clk_core banks           8     FF     109.4 (106.1 to 111.0) 112.6 (109.8 to 114.5)
clk_core clock gates     176   SS     142.6 (95.3 to 178.2)  146.4 (106.3 to 177.5)
clk_core clock gates     176   TT     106.3 (69.4 to 132.3)  110.1 (79.8 to 133.1)
clk_core clock gates     176   FF     86.3 (55.1 to 107.8)   90.0 (65.1 to 108.4)
hclk registers           99    SS     69.4 (68.8 to 70.0)    69.6 (69.0 to 70.2)
hclk registers           99    TT     49.0 (48.5 to 49.4)    49.6 (48.8 to 50.1)
hclk registers           99    FF     37.3 (36.6 to 37.8)    38.2 (37.2 to 38.6)
======================== ===== ====== ====================== ======================

The gated registers are those behind a clock gate, and the free registers
those without one. The skew of the ``clk_core`` registers, the width of their
range, is 19.9, 17.3 and 18.0 ps at SS, TT and FF in the standard grade, and
20.7, 17.0 and 16.3 ps in the fast grade. That is within the target of 30 ps
of the design specification (section 2.1), which the clock report checks at
SS. The ``hclk`` registers lie within 1.4 ps of each other in both grades.

From version 6.0 the free registers are balanced against the gated ones
(design specification, section 2.1), so the ranges of the two groups
overlap. At SS the mean of the free registers lies 1.6 ps after that of the
gated ones in the standard grade and 2.4 ps before it in the fast grade.

The banks are clocked ahead of the registers on purpose (design
specification, sections 2.1 and 7.7). From version 6.1 each bank clock aims
at 35 ps ahead of the mean register clock at SS and must lie within 30 to
40 ps of it, which the clock report of the final layout checks. The banks
lead by 32.3 to 35.1 ps at SS in the standard grade and by 31.9 to 35.6 ps
in the fast grade (section 5.4). The models count the latency from the pin
itself, without derates (section 2.2). At a pin transition of 20 ps their
clock-tree arcs give the range in the following table, in ps, for a rising
edge.

============ ====== ============== ==============
Pin          Corner Standard grade Fast grade
============ ====== ============== ==============
``clk_core`` SS     172.8 to 234.5 179.4 to 237.5
``clk_core`` FF     102.8 to 140.1 107.5 to 141.8
``hclk``     SS     54.2 to 59.9   54.1 to 60.3
``hclk``     FF     31.9 to 35.0   32.5 to 36.0
============ ====== ============== ==============

5.3 Balance at the top
----------------------

The port budgets count from the mean clock arrival at the block's registers.
The top must therefore bring each clock edge to the block's pin ahead of the
registers outside that talk to the block's ports, by about the register
latency of section 5.2. For ``clk_core`` that is 218.4 ps at SS and 126.9 ps
at FF in the standard grade, and 222.7 ps and 130.9 ps in the fast grade. For
``hclk`` it is 69.4 ps and 37.3 ps, and 69.6 ps and 38.2 ps. A timer that
reads the models sees this latency in their clock-tree arcs. A tree that
balances the block's clock pin like the clock pin of a register leaves the
block's registers late by the whole insertion delay.

5.4 Bank clocks and bank paths
------------------------------

Each bank takes its clock through a separate buffer from the ungated part
of the ``clk_core`` tree, so that it arrives ahead of the mean register
clock. The lead aims at 35 ps at SS, and every bank must lie within 30 to
40 ps (design specification, section 2.1). The clock report of the final
layout lists the arrival and lead of each bank and fails a layout with a
bank outside that range. The following table gives the bank clock arrivals
of each configuration in ps, as the mean over the eight banks with their
range in parentheses, and the range of the lead at SS (run record r28).

============== ====================== ====================== ====================== ============
Configuration  SS                     TT                     FF                     Lead, SS
============== ====================== ====================== ====================== ============
``spe``        185.3 (183.3 to 186.1) 136.6 (134.7 to 137.8) 109.4 (106.1 to 111.0) 32.3 to 35.1
``spe_1250``   188.8 (187.0 to 190.8) 140.0 (137.5 to 142.0) 112.6 (109.8 to 114.5) 31.9 to 35.6
``spe_square`` 189.4 (186.6 to 192.8) 140.9 (139.0 to 143.8) 113.6 (112.2 to 116.3) 30.8 to 37.0
``spe_parity`` 189.4 (186.9 to 190.6) 140.2 (137.6 to 141.3) 112.8 (110.1 to 113.8) 32.1 to 35.8
============== ====================== ====================== ====================== ============

The lead shrinks with the tree's insertion delay, to 19.9 to 26.4 ps at TT
and 13.8 to 21.1 ps at FF over the four configurations. It is checked at SS
only.

The bank paths fall into three classes. The read path runs from the bank
clock through ``rd_out`` into the lane capture registers, the address class
ends at ``addr_in``, ``ce_in`` and ``we_in``, and the write-data class at
``wd_in``. The following table gives the worst slack of each class over the
eight banks in ps, and the hold buffers that end at the bank inputs, from
the bank path tables of the final layouts (``make bank-paths``, run record
r28). The hold slack at a bank input includes the bank's own hold
requirement of 50 ps.

=========================== ========= ============ ============== ==============
Class                       ``spe``   ``spe_1250`` ``spe_square`` ``spe_parity``
=========================== ========= ============ ============== ==============
read, setup SS              +418.7    +250.6       +512.1         +472.7
read, hold FF               +196.7    +189.5       +185.3         +193.2
address, setup SS           +120.6    +72.6        +125.6         +145.6
address, hold FF            +43.9     +38.8        +38.9          +42.6
write data, setup SS        +556.5    +380.5       +492.9         +565.1
write data, hold FF         +7.0      +6.6         +7.5           +6.5
hold buffers on bank inputs 204       72           357            151
=========================== ========= ============ ============== ==============

In the shift mode the address and write-data hold at FF lie within 0.1 ps
of the functional figures.

The bank clocks are early on purpose and must stay so. A top that times the
block flat sees these paths inside the block, with its own extraction and
clock arrival at the block's pin. Each ps by which the top's timing moves a
bank clock later against the block's registers takes one ps from the read
setup and from the hold of the bank inputs, and gives one ps to the setup of
the bank inputs and to the read hold (design specification, section 2.1). An
earlier bank clock does the reverse. The least slack that a later bank clock
takes from is the write-data hold at FF, +6.5 to +7.5 ps. The least that an
earlier one takes from is the address setup at SS, +72.6 ps in the fast
grade and at least +120.6 ps in the other configurations. Every bank path
figure rests on the bank's typical-only timing view and is an estimate
(section 9).

6. Port timing
==============

6.1 Budgets and pin figures
---------------------------

The budgets outside the block, from the design specification (sections 4.5
and 7.2), are given in the following table in ps. The fast grade keeps each
port's share of the ``clk_core`` cycle.

=================================== ============== ==============
Ports                               Standard grade Fast grade
=================================== ============== ==============
weight inputs and ``weight_ready``  650            520
load port, in and out               450            360
result port, in and out             400            320
AHB-Lite, in and out (``hclk``)     1,000          1,000
scan inputs and outputs, shift      500            400
=================================== ============== ==============

The following two tables give the timing that the functional models describe
at each port, for inputs and for outputs. The pin figures were read with
OpenSTA at 20 ps input transition and 5 fF load, in ps from the rising edge
of the port's clock at the block's clock pin, and leave out clock
uncertainty and derates. Latest arrival counts from the capturing edge, and
a negative figure lies before it. Hold is the time after the edge for which
an input must stay stable. Where a row holds several bits, it gives the
worst of them.

==================================== ======== ======== ===== ======== ===== ======== ===== ======== =====
..                                   ..       Arrival SS     Arrival FF     Hold SS        Hold FF
------------------------------------ -------- -------------- -------------- -------------- --------------
Inputs                               Clock    Standard Fast  Standard Fast  Standard Fast  Standard Fast
==================================== ======== ======== ===== ======== ===== ======== ===== ======== =====
``weight_data``                      clk_core 32       43    35       39    152      157   98       101
``weight_valid``                     clk_core 41       55    35       46    137      145   87       95
``load_data``, ``load_valid``        clk_core -121     -90   -66      -36   159      167   100      104
``result_ready``                     clk_core -130     -59   -49      -31   141      147   94       100
AHB-Lite inputs                      hclk     -308     -292  -143     -136  1        9     7        10
==================================== ======== ======== ===== ======== ===== ======== ===== ======== =====

In the table of outputs below, clock to output is the late arrival at SS and
the early arrival at FF.

==================================== ======== ======== ===== ======== =====
..                                   ..       Output SS      Output FF
------------------------------------ -------- -------------- --------------
Outputs                              Clock    Standard Fast  Standard Fast
==================================== ======== ======== ===== ======== =====
``weight_ready``                     clk_core 363      339   183      184
``load_ready``                       clk_core 465      442   231      236
``result_valid``, ``result_data``    clk_core 386      406   193      195
AHB-Lite outputs                     hclk     224      239   87       101
==================================== ======== ======== ===== ======== =====

A top whose registers at these ports are clocked at the block's mean register
arrival (section 5.2), and whose paths outside take at most the budget and at
least 0 ps, meets every row in both grades at both corners with 30 ps of
setup and 8 ps of hold uncertainty. For example, a weight input of the
standard grade launched at 218 ps and arriving 650 ps later at SS comes
132 ps before the capturing edge, while the model and the setup uncertainty
let it come as late as 2 ps after that edge. In the fast grade the same
input, launched at 223 ps and arriving 520 ps later, comes 57 ps before the
edge at 800 ps and may come as late as 13 ps after it. The least margin is
in the hold of the load port's inputs at FF. In the standard grade they must
hold for 100 ps plus 8 ps of uncertainty, and the ``clk_core`` registers
outside are clocked at 126.9 ps, which leaves 19 ps. In the fast grade the
figures are 104 ps, 130.9 ps and 19 ps.

6.2 Scan ports
--------------

In shift mode both clocks run at 10 ns, and ``scan_in`` and ``scan_out``
have a budget outside of 500 ps in the standard grade and 400 ps in the fast
grade, on either clock. The functional models hold no arc on
``scan_enable``, because it is a constant in functional mode. The shift
models give the figures in the following two tables, read as in section 6.1.
Chain 5 runs on ``hclk`` and the other chains on ``clk_core`` in both grades,
and the ranges are taken over the bits of each group.

========================= ======== =========== =========== ========== ========== =========== =========== =========== ===========
..                        ..       Arrival SS              Arrival FF            Hold SS                 Hold FF
------------------------- -------- ----------------------- --------------------- ----------------------- -----------------------
Inputs                    Clock    Standard    Fast        Standard   Fast       Standard    Fast        Standard    Fast
========================= ======== =========== =========== ========== ========== =========== =========== =========== ===========
``scan_in``, 15 bits      clk_core -8 to 113   36 to 105   23 to 69   40 to 65   100 to 189  133 to 179  74 to 112   89 to 110
``scan_in[5]``            hclk     -39         -37         -17        -16        7           7           10          9
``scan_enable``           clk_core -981        -1,288      -462       -614       221         214         126         126
``scan_enable``           hclk     -964        -685        -464       -325       -472        -301        -234        -149
========================= ======== =========== =========== ========== ========== =========== =========== =========== ===========

The clock to output of ``scan_out`` is given in the following table.

========================= ======== =========== =========== =========== ===========
..                        ..       Output SS               Output FF
------------------------- -------- ----------------------- -----------------------
Outputs                   Clock    Standard    Fast        Standard    Fast
========================= ======== =========== =========== =========== ===========
``scan_out``, 15 bits     clk_core 370 to 483  369 to 438  185 to 238  201 to 224
``scan_out[5]``           hclk     216         205         102         98
========================= ======== =========== =========== =========== ===========

``scan_enable`` reaches every scan flop and clock gate through its buffer
tree, so it must settle 981 ps before a ``clk_core`` edge at SS in the
standard grade and 1,288 ps before it in the fast grade. A 10 ns shift clock
leaves room for that. One cycle of the functional clock does not, because a
register of the top that drives the pin is clocked about 218 ps (223 ps)
after the edge at the block's pin (section 5.3).

7. Reset, scan and spare cells
==============================

7.1 Resets
----------

``rst_core_n`` and ``hresetn`` are active low and asynchronous at the pins.
Each enters only two-stage synchronizers, ``rst_core_n`` one on each clock.
The top may assert and release them at any time, for at least 8 ns with both
clocks running, in either grade (interface specification, section 7.1). The
models hold an arc from each reset pin to its synchronizers, which a top must
not time as a synchronous input. The top times the pins as the block's own
constraints do, with a bound of 1.0 ns in the standard grade and 0.8 ns in
the fast grade and without a hold check. The reset pins reach only the first
synchronizer stages, so their level does not disturb a shift.

7.2 Scan chains
---------------

The block has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``.
``scan_enable`` selects the scan input of every scan flop and opens the test
enable of every clock gate. It is 0 in functional operation and 1 during
shift. The chains, traced from the final netlist of each grade, are listed
in the following table. Every one of the 8,470 functional registers is on a
chain, the ``saturated`` flag among them, and the banks are not scanned. The
44 spare flip-flops of section 7.3 are on no chain.

========== ========== ================ =========================== ===========================
Flops      Clock      Data at          Chains, standard grade      Chains, fast grade
                      ``scan_out``
========== ========== ================ =========================== ===========================
558 each   clk_core   as shifted in    0 to 4, 6, 9 to 13, 15      0 to 4, 6, 7, 9 to 13
559 each   clk_core   inverted         7, 8, 14                    8, 14, 15
97         hclk       inverted         5                           5
========== ========== ================ =========================== ===========================

A chain holds registers of one clock only, so chain 5 shifts on ``hclk`` and
the others on ``clk_core``. A load of 559 shift cycles fills every chain,
chain 5 with the last 97 bits shifted into it. The order within the chains
differs between the grades, so test patterns made for one grade do not
serve the other.

7.3 Spare cells
---------------

The block holds 352 spare cells for metal-only fixes, in eleven groups of 32
(interface specification and block specification, section 4.10). Each group
has four each of INVx2, NAND2x1, NOR2x1 and DFFHQNx1, three BUFx2, two each of
AND2x2, OR2x2, AOI22x1, OAI22x1, AO22x1 and XOR2x1, and one XNOR2x1, all LVT.
The inputs of every spare gate and the data input of every spare flip-flop
are tied low through the group's three TIELOx1 cells. The spare flip-flops
have no reset and take their clock from the tree, ``clk_core`` in every group
except ``registers``, where two are on ``hclk``. Instance names are
``spare_<group>_<cell>_<index>``, for example ``spare_tile3_ao22x1_1``, and
the tie cells are ``spare_<group>_tie_<index>``. The groups stand as listed in
the following table (final layouts, coordinates in um from the die's lower
left corner).

============= ==================================== ============= =========== ============= ===========
Group         Beside                               Standard x    Standard y  Fast x        Fast y
============= ==================================== ============= =========== ============= ===========
``tile0``     lane 0 control, bank 0 arbiter       10.42-17.23   20.79-22.68 9.67-17.17    19.71-21.06
``tile1``     lane 1 control, bank 1 arbiter       28.62-35.37   19.71-21.60 27.59-33.21   24.03-26.46
``tile2``     lane 2 control, bank 2 arbiter       51.57-60.48   20.25-22.95 50.65-58.16   17.55-19.17
``tile3``     lane 3 control, bank 3 arbiter       69.44-77.60   21.06-22.95 74.57-84.73   20.52-22.41
``tile4``     lane 4 control, bank 4 arbiter       95.63-105.30  20.79-22.14 92.72-100.98  20.79-22.95
``tile5``     lane 5 control, bank 5 arbiter       115.51-124.74 20.79-22.14 115.78-123.39 20.79-22.41
``tile6``     lane 6 control, bank 6 arbiter       136.03-143.26 20.25-22.14 134.57-141.91 21.33-24.03
``tile7``     lane 7 control, bank 7 arbiter       156.87-165.13 20.25-21.60 153.58-159.35 22.14-23.76
``capture``   weight port capture                  81.81-88.83   4.32-5.67   79.16-86.13   2.43-3.24
``result``    requantizer and result port          141.70-148.82 76.68-78.03 144.67-150.88 75.33-76.41
``registers`` AHB-Lite slave, bridge and registers 50.33-57.78   79.92-81.81 51.08-58.16   81.00-82.08
============= ==================================== ============= =========== ============= ===========

A tile's group stands near the south-west corner of its bank, where the
bank's address and control pins meet the arbiter's multiplexer and the lane
control below it. The netlist view ``spe.v`` holds every spare, so a
metal-only fix starts from it, in the netlist of the grade that the chip
uses. ``make`` checks the groups after placement, clock tree, routing and
fill, and fails on a spare that is missing, resized, unplaced, more than
12 um from its group or, while unused, not tied low. ``make doc-pictures``
draws them in the final layout of a grade, as
``doc/images/<grade>_spares.png``.

7.4 Free spares
---------------

Every one of the 352 spares is free in the layouts of both grades, in the
groups of section 7.3, and each is tied low as described there.

8. Rules for the top
====================

A top that instantiates the block must not do any of the following:

* read the views of both grades, or mix the views of one grade with those
  of the other, since both describe the cell ``spe`` in libraries of the
  same names (section 1)
* route or draw on M1 to M9 over the block, apart from M9 straps that
  continue the block's supply straps (section 4.2)
* balance the block's clock pins like register clock pins (section 5.3)
* let the slew at a clock pin of the block exceed 60 ps at TT
* check hold with ``spe_SS.lib`` alone, whose clock to output is nearly
  twice that of ``spe_FF.lib``
* time shift or capture at 100 MHz with the functional models, which hold no
  arc on ``scan_enable`` (section 2.3)
* time the models without its own OCV derates (section 2.2)
* raise ``scan_enable`` or leave it undriven in functional operation, or
  leave ``scan_in`` undriven
* time the reset pins as synchronous inputs, or assert a reset for less than
  8 ns
* count on a transfer accepted at or before the edge at which a reset takes
  effect, the third or fourth rising edge of its clock after the pin falls,
  whose effect is lost (interface specification, section 7.1)

9. Estimates
============

The bank macro has only a typical timing view, which the constraints derate
by 10% at every corner, and no power view. The following figures rest on it
and are estimates:

* the slack of every path into and out of the banks (section 5.4)
* the bank clock arrivals in sections 5.2 and 5.4
* the bank power of section 4.3 (4 mW a bank in the standard grade and 5 mW
  in the fast grade), and the static drop that follows from it
* the minimum period of ``clk_core`` in the models, 944.0 ps at SS in the
  standard grade and 763.1 ps in the fast grade. On flat timing of both
  final netlists the worst path runs from the result collector into the
  requantizer, and a bank path could be the worst in another layout

No data arc of the models passes through a bank, because every port meets a
register first. The port figures of section 6 therefore do not rest on the
bank view.

10. Checks of the views
=======================

10.1 Checks
-----------

``make views-check`` runs after ``make views`` and checks the views of a
grade against its final layout. It writes one line for each check to
``views_check.rpt`` in the grade's views folder, and it fails on any failed
check, on a missing input and on a report that it cannot read. It is part of
``make signoff``, which runs it for both grades.

The abstract, layout and netlist are compared with the final DEF and GDS.
Each of the four models is read by OpenSTA and by Yosys and must hold every
pin of the DEF, setup, hold, clock-to-output, clock-tree and minimum-period
arcs, and a minimum period within its mode's clock periods. The shift models
must also hold setup and hold arcs for every bit of ``scan_in`` and for
``scan_enable`` on both clocks, and a clock-to-output arc for every bit of
``scan_out``.

Each model is then placed in a small top, with the derates of its
constraints, and the clock to output at ``weight_ready`` (functional models)
and at every bit of ``scan_out`` (shift models) is compared with flat timing
of ``spe.v`` with ``spe.spef`` at the same corner and under the same
constraints, at 20 ps clock pin transition and 5 fF load. The two may differ
by at most 5 ps in early and in late arrival. The models of the two corners
differ at every timed bit by at least 94 ps in the standard grade and 89 ps
in the fast grade, so a model of the wrong corner or a changed arc fails.
The FF model must also be faster than the SS model at every timed bit.

The worst slack of each model session may differ by at most 5 ps from flat
timing under the same constraints, setup at SS and hold at FF, in both
modes. Flat timing of the final netlist under the functional constraints as
sign-off reads them, driving cells included, is held to the routed timing
summary within 5 ps as well. That summary is ``hold/hold.rpt`` of the hold
repair stage, whose database the final stage reads and only adds fill to.
The model sessions are not compared with it, since their inputs have no
driving cell. An ideal input edge reaches the capture registers at the ports
early at FF, by 16.2 ps in the standard grade and 10.0 ps in the fast grade,
so the model sessions read hold at FF that much below flat timing with
driving cells, and a top with real drivers does not see that loss.

All 27 checks passed on the layouts of both grades in run r28. The checks
and their results are listed in the following table.

=============================================== ============================================= =============================================
Check                                           Standard grade                                Fast grade
=============================================== ============================================= =============================================
``spe.lef`` against the final DEF               same outline of 171.18 um by 85.59 um, 641    as the standard grade, whose abstract is
                                                signal pins (164 on M4, 477 on M5) and 2      identical
                                                supply pins with 31 shapes, with equal names,
                                                directions, layers and shapes
``spe.gds`` against the final GDS               byte for byte equal, top cell ``spe`` of      byte for byte equal, top cell ``spe`` of
                                                171.18 um by 85.59 um                         171.18 um by 85.59 um
``spe.v`` linked with the SS cells and the bank 34,390 instances (34,382 cells and 8 banks)   34,119 instances (34,111 cells and 8 banks)
                                                and 641 ports, no missing cell, instances,    and 641 ports, no missing cell, instances,
                                                cells and ports equal to the final DEF        cells and ports equal to the final DEF
                                                without tap, fill and decap cells             without tap, fill and decap cells
Spare cells in ``spe.v``                        385 in 11 groups of 35, which are 352 spares  385 in 11 groups of 35, the same as in the
                                                and 33 tie cells, the same as in the final    final layout
                                                layout
Functional models read by OpenSTA and by Yosys  641 pins, no error or warning, with 553       as the standard grade
                                                setup, 550 hold, 154 clock-to-output, 2
                                                clock-tree and 2 minimum-period arcs
Shift models read by OpenSTA and by Yosys       641 pins, no error or warning, with 555       as the standard grade
                                                setup, 552 hold, 154 clock-to-output, 2
                                                clock-tree and 2 minimum-period arcs
Scan arcs in the shift models                   setup and hold on all 16 bits of ``scan_in``  as the standard grade
                                                and on ``scan_enable`` from both clocks,
                                                clock to output on all 16 bits of
                                                ``scan_out``
Minimum period in the functional models         ``clk_core`` 944.0 ps at SS and 538.8 ps at   ``clk_core`` 763.1 ps at SS and 460.1 ps at
                                                FF against 1,000 ps, ``hclk`` 525.3 ps and    FF against 800 ps, ``hclk`` 563.0 ps and
                                                262.1 ps against 2,000 ps                     287.6 ps against 2,000 ps
Minimum period in the shift models              the same figures against 10,000 ps on both    the same figures against 10,000 ps on both
                                                clocks                                        clocks
Clock to output of ``weight_ready`` against     largest difference 0.1 ps at SS and 0.0 ps    largest difference 0.1 ps at SS and 0.2 ps
flat timing                                     at FF                                         at FF
Clock to output of ``scan_out`` against flat    largest difference 0.5 ps at SS               largest difference 0.6 ps at SS
timing                                          (``scan_out[8]`` late) and 0.3 ps at FF       (``scan_out[7]`` late) and 0.2 ps at FF
                                                (``scan_out[2]`` late)                        (``scan_out[7]`` late)
Clock to output, FF against SS                  FF below SS at ``weight_ready``, late         FF below SS at ``weight_ready``, late
                                                203.2 ps against 380.6 ps, early 173.7 ps     203.9 ps against 355.9 ps, early 174.9 ps
                                                against 317.0 ps, and on all 16 bits of       against 300.5 ps, and on all 16 bits of
                                                ``scan_out``, late SS at least 1.81 times FF  ``scan_out``, late SS at least 1.73 times FF
                                                (20 ps, 5 fF, with the derates of the         (20 ps, 5 fF, with the derates of the
                                                constraints)                                  constraints)
Slack of the functional model sessions against  setup at SS 56.0 ps (flat 56.0 ps), hold at   setup at SS 36.9 ps (flat 41.0 ps), hold at
flat timing                                     FF -7.3 ps (flat -7.3 ps)                     FF -1.6 ps (flat -1.6 ps)
Slack of the shift model sessions against flat  setup at SS 188.3 ps (flat 187.6 ps), hold at setup at SS 84.4 ps (flat 84.3 ps), hold at
timing                                          FF -7.3 ps (flat -7.3 ps)                     FF -1.6 ps (flat -1.6 ps)
Flat timing under the sign-off constraints      setup at SS 56.0 ps (routing 56.2 ps), hold   setup at SS 41.0 ps (routing 37.5 ps), hold
against routing                                 at FF 8.9 ps (routing 8.6 ps)                 at FF 8.4 ps (routing 8.6 ps)
=============================================== ============================================= =============================================

10.2 Checks on faulty models
----------------------------

The check was shown to fail once, on faulty copies of the shift models. That
run was made on an earlier trial layout of the working sources, with an
outline of 170.64 um by 85.32 um, which is not a recorded run, and it was not
repeated on the layouts of run r16 or run r18. Without the setup arc of
``scan_in[3]``, ``spe_shift_SS.lib`` failed with "1 of 16 bits of scan_in
without setup and hold arcs on one set of clocks (scan_in[3])". With 30 ps
added to one clock-to-output table of ``scan_out[7]``, ``spe_shift_FF.lib``
failed with "largest difference 19.1 ps (scan_out[7] late) against 5 ps".
The other 25 checks passed in that run.

10.3 Not checked
----------------

The views of neither grade were tried in a top, since this repository holds
none. Flat timing of a top with ``spe.spef`` and antenna data in the
abstract were not made. The kit has no antenna rules. The row of spare cells
fails when a spare of the final layout is missing from the netlist or has
another cell there. The spare check of the layout stages (section 7.3) holds
each group to its cells.

11. Square-outline derivative
=============================

11.1 Outline and views
----------------------

From version 4.0 the standard grade also comes as ``spe_square``, a square
die of 120.96 um by 120.96 um (14,631 um2) for a slot of 1:1. It has the RTL,
ports, function, clocks, modes and port budgets of ``spe`` at 1.0 GHz, and
its own layout and views in ``build/spe_square/views``, with the files of
section 2.1. The views describe the same cell ``spe`` with the same pins,
arcs and modes, so a top changes only the views it reads and the block's
slot. The core rows start 1.08 um inside the die, as in ``spe``. The banks
stand in two rows of four, and the figures below are those of the
derivative's sign-off run of run record r28.

11.2 Pins
---------

The signal pins keep their edges and their order along each edge, at the
positions in the following table. Pin shapes and layers are those of
section 3.2.

====== =============================================== ===== ===== ======================
Edge   Pins                                            Count Layer Span (um)
====== =============================================== ===== ===== ======================
south  ``weight_data``, ``weight_valid``,              354   M5    x 1.212 to 119.676
       ``weight_ready``
west   ``load_data``, ``load_valid``, ``load_ready``   130   M4    y 21.132 to 38.460
east   ``result_data``, ``result_valid``,              34    M4    y 110.124 to 119.724
       ``result_ready``
north  AHB-Lite (86), ``hclk``, ``hresetn``            88    M5    x 24.348 to 54.252
north  ``scan_enable``, ``clk_core``, ``rst_core_n``   3     M5    x 59.964 to 60.972
north  ``scan_in``, ``scan_out``                       32    M5    x 3.516 to 117.420
====== =============================================== ===== ===== ======================

Lanes 0 to 3 have their 44 bits of ``weight_data`` in the west halves of
the four tile columns and lanes 4 to 7 in the east halves, each lane in bit
order, so lane k's bits lie on x 1.08 + 29.70 (k mod 4) + 14.85 (k div 4)
to 14.85 um east of that. ``weight_valid`` and ``weight_ready`` stand at
x 60.396 and 60.540 um, and the clock pins at x 60.444 um (``clk_core``)
and 24.348 um (``hclk``).

11.3 Supply pins
----------------

The supply pins are the M9 straps in the following table. Each runs from
y 1.071 um to y 119.889 um, and the connection at the top is that of
section 4.2.

====== ====== =========== ====================================
Net    Straps Width (um)  Centres (um)
====== ====== =========== ====================================
VDD    11     1.6         x = 9.236 + 10.88 k, k = 0 to 10
VSS    11     1.6         x = 3.796 + 10.88 k, k = 0 to 10
====== ====== =========== ====================================

11.4 Figures that differ from ``spe``
-------------------------------------

The following table gives the figures of the derivative that a top reads
differently from those of ``spe`` in sections 4 and 5, from the final
layouts and their sign-off runs (run record r28). The arrivals are means
over the sinks at each corner.

========================================= ================ ================
Figure                                    ``spe``          ``spe_square``
========================================= ================ ================
worst setup slack at SS, functional       +64.1 ps         +59.1 ps
worst hold slack at FF, functional        +7.0 ps          +7.5 ps
block power at TT, workload               77.03 mW         76.80 mW
logic power without the banks             21.85 mW         21.67 mW
worst static drop on VDD                  8.7 mV           9.5 mV
worst static drop on VSS                  9.9 mV           6.3 mV
``clk_core`` at the registers, SS         218.4 ps         223.6 ps
``clk_core`` at the registers, TT         159.7 ps         163.7 ps
``clk_core`` at the registers, FF         126.9 ps         130.0 ps
``clk_core`` at the gated registers, SS   218.3 ps         223.6 ps
``clk_core`` at the free registers, SS    219.9 ps         223.6 ps
``clk_core`` at the banks, SS             185.3 ps         189.4 ps
register skew of ``clk_core``, SS         19.9 ps          20.1 ps
``hclk`` at the registers, SS             69.4 ps          62.7 ps
largest clock pin slew, SS                60.1 ps          50.5 ps
hold buffers                              1,283            1,162
========================================= ================ ================

The ``clk_core`` tree reaches about 180 um from its pin against 170 um in
``spe``, and it is 5 ps later at SS. The routed stage of the derivative
repairs hold to 8.5 ps, as in ``spe`` (design specification, section 4.12).
A top that balances its own registers against the block must take the
derivative's arrivals from its views, not those of ``spe``. Every drop
figure rests on the assumed bank power and is an estimate. The largest VDD
drop lies in banks 3 and 7, the two banks at the east edge, and the
derivative's M7 straps start at 0.7 of their pitch against 0.5 in ``spe``
(run record r20, section 6).

12. Parity-protected derivative
===============================

12.1 Outline and views
----------------------

From version 5.0 the standard grade also comes as ``spe_parity``, with
parity-protected activation banks (``fakeram7_256x34``) for a die that must
detect soft errors in its activation store. It takes the slot of ``spe``:
the same outline of 171.18 um by 85.59 um, the same clocks, modes, port
budgets and pin edges, and its own layout and views in
``build/spe_parity/views`` with the files of section 2.1. The views describe
the same cell ``spe``. The figures below are those of the derivative's
sign-off run of run record r28.

12.2 What a top sees differently
--------------------------------

The derivative differs from ``spe`` at its boundary in the items of the
following table. Its function is given in the interface specification,
section 8.

=============================== ======================================================
Item                            ``spe_parity``
=============================== ======================================================
banks                           eight ``fakeram7_256x34``, 8.93 x 42.0 um, one FS row
``result_data[24]``             mark: set on a result whose row read a slice in error;
                                driven from the result register with the 400 ps
                                budget of the result port, where ``spe`` ties it low
``result_data[31:25]``          tied low, as in ``spe``
registers                       ``PARITY_STATUS``, ``PARITY_COUNT``, ``PARITY_FIRST``
                                and ``PARITY_INJECT`` at 0x020 to 0x02C
``ID``                          0x53508108 (bit 15 set), 0x53500108 in ``spe``
injection                       ``PARITY_INJECT`` inverts the chosen parity bits of
                                every word that the load port writes to the chosen
                                banks, 0 after the core reset
load pins                       0.336 um further south: ``load_data`` at y 30.060 to
                                46.764 um, ``load_valid`` at 29.628 um, ``load_ready``
                                at 29.436 um, in line with the wider banks' ``wd_in``
=============================== ======================================================

Every other signal pin and both supply pins have the positions of section
3.2 and 4.1. Software that must work on both tells them apart by bit 15 of
``ID``. A top that tests parity in the field sets ``PARITY_INJECT``
between tokens, loads a token, reads it back through a short projection and
checks ``PARITY_COUNT`` and the marks, then clears ``PARITY_INJECT`` and
reloads the token.

12.3 Figures that differ from ``spe``
-------------------------------------

The following table gives the figures of the derivative that a top reads
differently from those of ``spe`` in sections 4 and 5, from the final
layouts and their sign-off runs (run record r28). The arrivals are means
over the sinks at each corner.

========================================= ================ ================
Figure                                    ``spe``          ``spe_parity``
========================================= ================ ================
worst setup slack at SS, functional       +64.1 ps         +81.8 ps
worst hold slack at FF, functional        +7.0 ps          +6.4 ps
block power at TT, workload               77.03 mW         77.95 mW
logic power without the banks             21.85 mW         22.72 mW
worst static drop on VDD                  8.7 mV           10.2 mV
worst static drop on VSS                  9.9 mV           9.5 mV
``clk_core`` at the registers, SS         218.4 ps         222.7 ps
``clk_core`` at the registers, TT         159.7 ps         163.0 ps
``clk_core`` at the registers, FF         126.9 ps         129.6 ps
``clk_core`` at the gated registers, SS   218.3 ps         222.6 ps
``clk_core`` at the free registers, SS    219.9 ps         225.1 ps
``clk_core`` at the banks, SS             185.3 ps         189.4 ps
register skew of ``clk_core``, SS         19.9 ps          27.7 ps
``hclk`` at the registers, SS             69.4 ps          70.8 ps
largest clock pin slew, SS                60.1 ps          47.7 ps
hold buffers                              1,283            1,213
========================================= ================ ================

The routed stage of the derivative repairs hold to 9.0 ps, against 8.5 ps
in ``spe`` (design specification, section 4.12). Every drop and power figure
rests on the assumed bank power of 4 mW and the bank's placeholder view and
is an estimate.
