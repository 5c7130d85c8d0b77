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
on ``clk_core`` at 1.0 GHz, and its registers are reached over AHB-Lite on
``hclk`` at 500 MHz, asynchronous to ``clk_core``. Signals are routed on M1
to M7, and the supply mesh on M8 and M9 ends in M9 straps, which are the
block's supply pins.

Ports, data formats and reset behaviour are given in the interface
specification. Floorplan, clocking and the derivation of the port budgets
are given in the design specification. The figures in these notes come from
the final layout of run r16, in which ``make signoff`` on a clean checkout of
commit ``14829f8`` ended in SIGNOFF PASS, and from the views and reports
written from that layout.

Version 2.0 takes the function of 1.1 (the ``saturated`` flag and the
revision field of ``ID``) into the RTL and lays the block out afresh with the
floorplan, pins and supply grid of 1.0. Its abstract ``spe.lef`` therefore
has the outline, pin positions and supply pins of 1.0 and 1.1, while its
cells, clock tree, clock latencies and port timing are new.

2. Hand-off views
=================

2.1 Files
---------

``make views`` writes the views in the following table to
``build/spe/views`` from the final layout. The rules are in
``tools/views.mk`` and the scripts in ``flow/views.tcl`` and
``flow/timing_model.tcl``. Every view is written again when the final layout,
the constraints or a script changes, and a run takes about 25 s.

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
libraries of its corner loaded and parasitics from ``spe.spef``. Each is
written from a copy of its mode's constraints without ``set_driving_cell``,
so every arc starts at the block's pin and carries no driver of the block's
own choice. The latency of each clock tree is in the models as clock-tree
arcs of the clock pin. The models leave out the exceptions between the two
clocks, which bound the crossings inside the block (design specification,
section 2.2).

The delays in the models carry no derate. A top applies its own 5% derates
of cell delay to the models' arcs, as it does to its own cells. With those
derates, the clock to output of the models agreed with flat timing of the
final netlist within 0.6 ps (section 10.1).

2.3 Models by mode
------------------

A top times each mode and corner with the model in the following table.

========== ====== ===================== =========================================
Mode       Corner Model                 Serves
========== ====== ===================== =========================================
functional SS     ``spe_SS.lib``        setup at 1.0 GHz on ``clk_core`` and
                                        500 MHz on ``hclk``, minimum period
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
left corner. Every pin lies on the die edge, and the core rows start 1.08 um
inside it. The edges below hold for the block placed in orientation N.

3.2 Pins
--------

The signal pins are listed by edge in the following table. Each is a shape
0.024 um wide along the edge and 0.084 um deep, and the span gives the range
of pin centres along the edge.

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

The supply pins are the M9 straps in the following table. Each runs from
y 1.071 um to y 84.519 um.

====== ====== =========== ====================================
Net    Straps Width (um)  Centres (um)
====== ====== =========== ====================================
VDD    8      1.6         x = 17.316 + 21.6 k, k = 0 to 7
VSS    8      1.6         x = 6.516 + 21.6 k, k = 0 to 7
====== ====== =========== ====================================

4.2 Connection at the top
-------------------------

The top joins the straps from above, with V9 vias from straps or bumps on the
Pad layer that cross them. A top whose grid ends on M9 can instead continue
the block's straps with its own, at the same x positions and width. Every
other M9 shape of the top must stay off the block, because the straps fill
the layer at a pitch of 10.8 um between nets. The netlist has no supply
ports, so the top connects VDD and VSS of the block by its grid alone.

4.3 Drop and current
--------------------

The block is held to a static drop of 3% of 0.63 V (18.9 mV) per rail,
measured from its M9 straps (design specification, section 3.6). The drop of
the top's grid up to the straps adds to it, so the chip's budget for the
drop at the block's cells must be shared out between the two levels. Each
bank is assumed to draw 4 mW, 32 mW for the eight, because the macro abstract
gives no power. That figure is an estimate.

The sign-off of run r16 measured 76.48 mW for the block at TT, with the
activity of the throughput workload and with parasitics extracted from the
final layout. The figure counts 55.16 mW in the banks, the assumed 32 mW
together with 23.16 mW from the bank's Liberty view, of which 21.52 mW comes
from its internal power tables. The same run found a worst static drop of
16.3 mV on VDD and 12.9 mV on VSS. The check ran at 0.7 V and reports the
drops as 2.33% and 1.85%. The VDD drop is 2.6% of 0.63 V and within the
18.9 mV above. Both figures rest on the bank power and are estimates.

5. Clocks
=========

5.1 Clock pins
--------------

Each clock pin drives one tree inside the block, and its load is the tree's
root buffer. The following table gives the pin capacitance from the models.

============ ======== ========
Pin          SS (fF)  FF (fF)
============ ======== ========
``clk_core`` 1.28     1.51
``hclk``     3.00     3.23
============ ======== ========

The clock pins are pins of the top's clock tree, so the sign-off limit of
60 ps on clock slew at TT applies at them.

5.2 Latency
-----------

The clock arrivals inside the block are given in the following table, in ps,
as the clock report of the final layout measured them. Each figure is the
mean of early and late arrival, counted from a ``BUFx2_ASAP7_75t_R`` that
drives the pin, with the range over the sinks in parentheses. The registers
include the spare flip-flops of section 7.3, 42 on ``clk_core`` and 2 on
``hclk``.

==================== ===== ====================== ====================== ======================
Sinks                Count SS                     TT                     FF
==================== ===== ====================== ====================== ======================
clk_core registers   8,415 217.0 (199.3 to 231.6) 158.6 (146.5 to 169.1) 125.8 (114.6 to 134.6)
clk_core banks       8     187.3 (178.8 to 193.2) 138.1 (130.8 to 143.4) 110.6 (103.9 to 115.7)
clk_core clock gates 176   141.7 (96.8 to 176.0)  105.7 (72.0 to 130.3)  85.6 (58.1 to 105.0)
hclk registers       99    68.1 (67.6 to 68.8)    48.2 (47.6 to 49.0)    36.8 (36.0 to 37.7)
==================== ===== ====================== ====================== ======================

The banks are clocked ahead of the registers on purpose (design
specification, section 2.1). The models count the latency from the pin
itself, without derates (section 2.2). At a pin transition of 20 ps their
clock-tree arcs give the range in the following table, in ps, for a rising
edge.

============ ================ ================
Pin          SS early to late FF early to late
============ ================ ================
``clk_core`` 170.1 to 237.9   100.4 to 139.2
``hclk``     53.9 to 59.6     31.7 to 35.3
============ ================ ================

5.3 Balance at the top
----------------------

The port budgets count from the mean clock arrival at the block's registers.
The top must therefore bring each clock edge to the block's pin ahead of the
registers outside that talk to the block's ports, by about the register
latency of section 5.2. That is 217 ps at SS and 126 ps at FF for
``clk_core``, and 68 ps and 37 ps for ``hclk``. A timer that reads the models
sees this latency in their clock-tree arcs. A tree that balances the block's
clock pin like the clock pin of a register leaves the block's registers late
by the whole insertion delay.

6. Port timing
==============

6.1 Budgets and pin figures
---------------------------

The following table gives, for each group of ports, the budget outside the
block from the design specification (section 4.5) and the timing that the
models describe. The pin figures were read with OpenSTA at 20 ps input
transition and 5 fF load, in ps from the rising edge of the port's clock at
the block's clock pin, and leave out clock uncertainty and derates. Latest arrival counts
from the capturing edge, and a negative figure lies before it. Hold is the
time after the edge for which an input must stay stable. Clock to output is
the late arrival at SS and the early arrival at FF. Where a row holds several
bits, it gives the worst of them.

==================================== ======== ====== ========== ========== ======= ======= ========= =========
Ports                                Clock    Budget Arrival SS Arrival FF Hold SS Hold FF Output SS Output FF
==================================== ======== ====== ========== ========== ======= ======= ========= =========
``weight_data``                      clk_core 650    51         41         153     98
``weight_valid``                     clk_core 650    52         44         144     94
``weight_ready``                     clk_core 650                                          353       181
``load_data``, ``load_valid``        clk_core 450    -165       -79        167     101
``load_ready``                       clk_core 450                                          481       237
``result_ready``                     clk_core 400    -182       -77        155     97
``result_valid``, ``result_data``    clk_core 400                                          396       189
AHB-Lite inputs                      hclk     1,000  -265       -124       18      13
AHB-Lite outputs                     hclk     1,000                                        254       91
==================================== ======== ====== ========== ========== ======= ======= ========= =========

A top whose registers at these ports are clocked at the block's mean register
arrival (section 5.2), and whose paths outside take at most the budget and at
least 0 ps, meets every row at both corners with 30 ps of setup and 8 ps of
hold uncertainty. For example, a weight input launched at 217 ps and arriving
650 ps later at SS comes 133 ps before the capturing edge, while the model
and the setup uncertainty let it come as late as 21 ps after that edge. The
least margin is in the hold of the AHB-Lite inputs at FF. They must hold for
13 ps plus 8 ps of uncertainty, and the ``hclk`` registers outside are
clocked at 36.8 ps, which leaves 16 ps.

6.2 Scan ports
--------------

In shift mode both clocks run at 10 ns, and ``scan_in`` and ``scan_out``
have a budget of 500 ps outside on either clock. The functional models hold
no arc on ``scan_enable``, because it is a constant in functional mode. The
shift models give the figures in the following table, read as in section 6.1.
Chain 5 runs on ``hclk`` and the other chains on ``clk_core``, and the ranges
are taken over the bits of each group.

========================= ======== ============ ========== ========== ========= ========== =========
Ports                     Clock    Arrival SS   Arrival FF Hold SS    Hold FF   Output SS  Output FF
========================= ======== ============ ========== ========== ========= ========== =========
``scan_in``, 15 bits      clk_core 8 to 108     24 to 67   107 to 178 72 to 107
``scan_in[5]``            hclk     -40          -18        6          9
``scan_enable``           clk_core -892         -421       204        115
``scan_enable``           hclk     -451         -220       -141       -65
``scan_out``, 15 bits     clk_core                                              385 to 444 198 to 220
``scan_out[5]``           hclk                                                  223        106
========================= ======== ============ ========== ========== ========= ========== =========

``scan_enable`` reaches every scan flop and clock gate through its buffer
tree, so it must settle 892 ps before a ``clk_core`` edge at SS. A 10 ns
shift clock leaves room for that. One cycle of the 1.0 GHz functional clock
does not, because a register of the top that drives the pin is clocked about
217 ps after the edge at the block's pin (section 5.3).

7. Reset, scan and spare cells
==============================

7.1 Resets
----------

``rst_core_n`` and ``hresetn`` are active low and asynchronous at the pins.
Each enters only two-stage synchronizers, ``rst_core_n`` one on each clock.
The top may assert and release them at any time, for at least 8 ns with both
clocks running (interface specification, section 7.1). The models hold an arc
from each reset pin to its synchronizers, which a top must not time as a
synchronous input. The top times the pins as the block's own constraints do,
with a bound and without a hold check. The reset pins reach only the first
synchronizer stages, so their level does not disturb a shift.

7.2 Scan chains
---------------

The block has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``.
``scan_enable`` selects the scan input of every scan flop and opens the test
enable of every clock gate. It is 0 in functional operation and 1 during
shift. The chains, traced from the final netlist, are listed in the following
table. Every one of the 8,470 functional registers is on a chain, the
``saturated`` flag among them, and the banks are not scanned. The 44 spare
flip-flops of section 7.3 are on no chain.

============================ ========== ========== =====================
Chains                       Clock      Flops      Data at ``scan_out``
============================ ========== ========== =====================
0 to 3, 6 to 8, 10 to 13, 15 clk_core   558 each   as shifted in
4, 9, 14                     clk_core   559 each   inverted
5                            hclk       97         inverted
============================ ========== ========== =====================

A chain holds registers of one clock only, so chain 5 shifts on ``hclk`` and
the others on ``clk_core``. A load of 559 shift cycles fills every chain,
chain 5 with the last 97 bits shifted into it.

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
the following table (final layout, coordinates in um from the die's lower
left corner).

============= ==================================== ============= ===========
Group         Beside                               x range       y range
============= ==================================== ============= ===========
``tile0``     lane 0 control, bank 0 arbiter       9.23-17.77    20.25-21.60
``tile1``     lane 1 control, bank 1 arbiter       29.92-36.99   19.44-20.79
``tile2``     lane 2 control, bank 2 arbiter       51.73-60.10   17.82-19.71
``tile3``     lane 3 control, bank 3 arbiter       69.88-75.71   25.11-27.54
``tile4``     lane 4 control, bank 4 arbiter       92.07-101.47  20.25-22.14
``tile5``     lane 5 control, bank 5 arbiter       114.97-123.07 20.79-22.95
``tile6``     lane 6 control, bank 6 arbiter       136.51-144.18 20.79-22.68
``tile7``     lane 7 control, bank 7 arbiter       154.33-161.89 21.60-23.76
``capture``   weight port capture                  77.06-84.83   2.43-3.51
``result``    requantizer and result port          144.88-152.12 76.14-77.49
``registers`` AHB-Lite slave, bridge and registers 51.52-59.29   81.00-82.08
============= ==================================== ============= ===========

A tile's group stands at the south-west corner of its bank, where the bank's
address and control pins meet the arbiter's multiplexer and the lane control
below it. The netlist view ``spe.v`` holds every spare, so a metal-only fix
starts from it. ``make`` checks the groups after placement, clock tree,
routing and fill, and fails on a spare that is missing, resized, unplaced,
more than 12 um from its group or, while unused, not tied low. The picture
``doc/images/spe_spares.png`` shows them in the final layout.

7.4 Free spares
---------------

Every one of the 352 spares is free in this layout, in the groups of
section 7.3, and each is tied low as described there.

8. Rules for the top
====================

A top that instantiates the block must not do any of the following:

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
* count on a transfer accepted in the first three cycles after a reset pin
  falls, whose effect may be lost (interface specification, section 7.1)

9. Estimates
============

The bank macro has only a typical timing view, which the constraints derate
by 10% at every corner, and no power view. The following figures rest on it
and are estimates:

* the slack of every path into and out of the banks
* the bank clock arrivals in section 5.2
* the 4 mW per bank in section 4.3, and the static drop that follows from it
* the minimum period of ``clk_core`` in the models, 981.1 ps at SS, which a
  path from the result collector into the requantizer sets on this layout and
  a bank path could set on another

No data arc of the models passes through a bank, because every port meets a
register first. The port figures of section 6 therefore do not rest on the
bank view.

10. Checks of the views
=======================

10.1 Checks
-----------

``make views-check`` runs after ``make views`` and checks the views against
the final layout. It writes one line for each check to
``views/views_check.rpt``, and it fails on any failed check, on a missing
input and on a report that it cannot read. It is part of ``make signoff``.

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
differ by 99 ps or more at every timed bit, so a model of the wrong corner or
a changed arc fails. The FF model must also be faster than the SS model at
every timed bit.

The worst slack of each model session may differ by at most 5 ps from flat
timing under the same constraints, setup at SS and hold at FF, in both
modes. Flat timing of the final netlist under the functional constraints as
sign-off reads them, driving cells included, is held to the routed timing
summary within 5 ps as well. That summary is ``hold/hold.rpt`` of the hold
repair stage, whose database the final stage reads and only adds fill to.
The model sessions are not compared with it, since their inputs have no
driving cell. An ideal input edge reaches the capture registers at the ports
about 10 ps early at FF, so the model sessions read hold at FF that much
below the routed summary, and a top with real drivers does not see that loss.

All 27 checks passed on the layout of run r16. The checks and their results
are listed in the following table.

================================================ =======================================================
Check                                            Result
================================================ =======================================================
``spe.lef`` against the final DEF                same outline of 171.18 um by 85.59 um, 641 signal pins
                                                 (164 on M4, 477 on M5) and 2 supply pins with 16
                                                 shapes, with equal names, directions, layers and
                                                 shapes
``spe.gds`` against the final GDS                byte for byte equal, top cell ``spe`` of 171.18 um by
                                                 85.59 um
``spe.v`` linked with the SS cells and the bank  33,297 instances (33,289 cells and 8 banks) and
                                                 641 ports, no missing cell, instances, cells and
                                                 ports equal to the final DEF without tap, fill and
                                                 decap cells
Spare cells in ``spe.v``                         385 in 11 groups of 35, which are 352 spares and 33
                                                 tie cells, the same as in the final layout
Functional models read by OpenSTA and by Yosys   641 pins, no error or warning, with 553 setup, 550
                                                 hold, 154 clock-to-output, 2 clock-tree and 2
                                                 minimum-period arcs
Shift models read by OpenSTA and by Yosys        641 pins, no error or warning, with 555 setup, 552
                                                 hold, 154 clock-to-output, 2 clock-tree and 2
                                                 minimum-period arcs
Scan arcs in the shift models                    setup and hold on all 16 bits of ``scan_in`` and on
                                                 ``scan_enable`` from both clocks, clock to output on
                                                 all 16 bits of ``scan_out``
Minimum period in the functional models          ``clk_core`` 981.1 ps at SS and 544.4 ps at FF against
                                                 1,000 ps, ``hclk`` 478.5 ps and 246.5 ps against
                                                 2,000 ps
Minimum period in the shift models               the same figures against 10,000 ps on both clocks
Clock to output of ``weight_ready`` against      largest difference 0.2 ps at SS and 0.1 ps at FF
flat timing
Clock to output of ``scan_out`` against flat     largest difference 0.6 ps at SS (``scan_out[10]``
timing                                           late) and 0.3 ps at FF (``scan_out[14]`` late)
Clock to output, FF against SS                   FF below SS at ``weight_ready``, late 201.5 ps against
                                                 370.9 ps, early 172.0 ps against 309.4 ps, and on
                                                 all 16 bits of ``scan_out``, late SS at least 1.84
                                                 times FF (20 ps, 5 fF, with the derates of the
                                                 constraints)
Slack of the functional model sessions against   setup at SS 18.9 ps (flat 19.0 ps), hold at FF
flat timing                                      -5.2 ps (flat -5.4 ps)
Slack of the shift model sessions against flat   setup at SS 189.1 ps (flat 186.9 ps), hold at FF
timing                                           -5.2 ps (flat -5.4 ps)
Flat timing under the sign-off constraints       setup at SS 19.0 ps (routing 19.1 ps), hold at FF
against routing                                  4.1 ps (routing 4.6 ps)
================================================ =======================================================

10.2 Checks on faulty models
----------------------------

The check was shown to fail once, on faulty copies of the shift models. That
run was made on an earlier trial layout of the working sources, with an
outline of 170.64 um by 85.32 um, which is not a recorded run, and it was not
repeated on the layout of run r16. Without the setup arc of ``scan_in[3]``,
``spe_shift_SS.lib`` failed with "1 of 16 bits of scan_in without setup and
hold arcs on one set of clocks (scan_in[3])". With 30 ps added to one
clock-to-output table of ``scan_out[7]``, ``spe_shift_FF.lib`` failed with
"largest difference 19.1 ps (scan_out[7] late) against 5 ps". The other 25
checks passed in that run.

10.3 Not checked
----------------

The views were not tried in a top, since this repository holds none. Flat
timing of a top with ``spe.spef`` and antenna data in the abstract were not
made. The kit has no antenna rules. The row of spare cells fails when a
spare of the final layout is missing from the netlist or has another cell
there. The spare check of the layout stages (section 7.3) holds each group
to its cells.
