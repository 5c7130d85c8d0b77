.. ============================================================================
.. r14_hold_and_power.rst
.. Where the hold buffers and the power of r13 go
.. ============================================================================

=====================================================
r14: where the hold buffers and the power of r13 go
=====================================================

This record measures the layout of r13 and changes nothing. ``make
diagnosis BUILD_DIR=...`` was run on the build folder of r13 (clean checkout
of ``66e90db``). It reads the final netlist, the views' parasitics, the
stage databases and the sign-off run in that folder, and writes the tables
quoted below to ``diagnosis/``. Clock arrivals and hold slack are taken in
the functional mode at FF with propagated clocks, the 5% derates and the
8 ps hold uncertainty of the constraints. Power is sign-off's, at TT on the
workload. A repeat of the target gave the same tables.

1. Hold buffers by class
========================

The r13 netlist holds 3,682 hold buffers (``hold*``), 9.9% of its 36,630
cells. Each is classed by the endpoints that its signal reaches, through
buffers and inverters and, for 67 of them, through a logic cell's fan-out
cone. The classes are listed in the following table.

===================== ======== ====== ====== ========== =========
Class                 Buffers  BUFx2  BUFx4  Area (um2) Power (mW)
===================== ======== ====== ====== ========== =========
Scan input            2,141    1,887  254    163.5      0.323
Register data input   1,299    896    403    106.4      0.448
Clock gate enable     0        0      0      0          0
SRAM input            218      117    101    18.8       0.001
Scan and data or SRAM 24       24     0      1.8        0.000
Total                 3,682    2,924  758    290.5      0.772
===================== ======== ====== ====== ========== =========

The same script on the 1.1 netlist gave 1,855 scan, 1,332 data, 230 SRAM
and 9 mixed, against the count of 1,849 scan and 1,568 functional that was
made when 1.1 was released. The buffers of each unit, by the unit of their
endpoints, are listed in the following table (lanes summed).

================= ===== ===== ===== ======= ========== ==========
Unit              Scan  Data  SRAM  Several Buffers    Area (um2)
================= ===== ===== ===== ======= ========== ==========
lane_datapath     973   86    0     0       1,059      79.2
weight_port       15    831   0     0       846        70.1
lane_control      487   20    0     16      523        39.6
lane_fifo         376   0     0     0       376        29.7
load_port         86    282   0     0       368        30.7
sram (bank pins)  0     0     218   0       218        18.8
result_collector  130   72    0     1       203        15.4
requantizer       36    0     0     0       36         2.9
other units       38    2     0     0       40         3.1
several units     0     6     0     7       13         0.9
================= ===== ===== ===== ======= ========== ==========

2. Scan class
=============

The 16 chains have 8,454 hops between two registers. For each hop the
launching and capturing register's clock arrival at FF and the clock tree
leaf of each (the nearest clock buffer above the highest clock gate) are in
``diagnosis/hold/scan_hops.tsv``. Two hops, as examples::

  launch   gen_lane[0].u_lane_datapath.tree_first        129.78 ps  clkbuf_leaf_34_clk_core
  capture  gen_lane[0].u_lane_datapath.product_stage2[0] 127.08 ps  clkbuf_leaf_11_clk_core  slack 10.5, no buffer
  launch   gen_lane[0].u_lane_datapath.product_stage2[0] 127.08 ps  clkbuf_leaf_11_clk_core
  capture  gen_lane[0].u_lane_datapath.product_stage1[2] 129.58 ps  clkbuf_leaf_11_clk_core  slack 26.4, 1 buffer, 9.1 without

The mean skew between the two registers of a hop is near zero. What the
check sees is the late capture arrival against the early launch arrival:
the 5% derates on 115 to 145 ps of insertion open about 21 ps between them.
Common-path pessimism removal gives most of that back when both registers
hang on one leaf, and only a few picoseconds when the hop crosses leaves.
The following table splits the hops by leaf (means in ps; the margin is the
8 ps uncertainty less the pessimism removed).

=================== ====== ============ ======= ======= ========== ======
Registers on        Hops   With buffers Buffers Per hop Check skew Margin
=================== ====== ============ ======= ======= ========== ======
One leaf            5,230  365          365     0.07    21.7       -10.3
Different leaves    3,224  1,637        1,761   0.55    21.1       +0.9
=================== ====== ============ ======= ======= ========== ======

A hop across leaves carries eight times the buffers of a hop on one leaf.
The chains are stitched by location after the first global placement, before
the tree exists, so 38% of the hops cross leaves. The 85 leaves that feed
chain registers appear in 217 pairs of chain and leaf, so a chain order that
keeps each leaf's registers together needs about 200 crossings.

Most of the scan buffers are not needed at sign-off. Taking out the cell
delay of the buffers on each buffered hop, the following table counts the
hops whose slack would fall below a margin. It leaves the wire and load
changes out, so it is an estimate.

====== ======================= =======================
Margin Buffered hops below it  Their buffers now
====== ======================= =======================
0 ps   211                     325
2 ps   379                     501
4 ps   638                     762
10 ps  1,696                   1,820
====== ======================= =======================

Of the 211 hops below 0 ps, 189 cross leaves.

3. Functional class
===================

The timer found a path through a hold buffer to each of the 824 functional
endpoints. They fall into three groups, listed in the following table
(means in ps). Need is the required time less the launch clock, bare the
data delay without the buffers' cell delays.

===================== ===== ======= ======== ===== ===== ===== ========== ==========
Paths                 Count Buffers Inserted Need  Bare  Slack Bare slack Bare < 0
===================== ===== ======= ======== ===== ===== ===== ========== ==========
From input ports      483   1,115   30.8     37.7  26.1  19.3  -11.6      469
Register to register  211   211     13.8     36.2  49.5  27.2  +13.4      0
Register to SRAM      130   222     26.4     59.9  55.4  21.8  -4.5       111
===================== ===== ======= ======== ===== ===== ===== ========== ==========

The worst endpoints are the weight port's capture registers, with four
buffers each. The script gives the reason from the numbers::

  u_weight_port.gen_capture[0].capture_slice[42]/D  from weight_data[42], 4 buffers, 49.9 ps inserted,
    slack 29.2 ps: input port with 0 ps min input delay, capture clock 30 ps after its reference
    on a path through 1 logic cell of 24 ps, short by 21 ps without buffers

Every input port has a minimum input delay of 0 ps in the constraints, and
the capture registers at the south and west pins are clocked about 30 ps
after the mean arrival that the port delays refer to. Those paths do need
delay, about 12 ps on average, but received 31 ps and end with 19 ps of
slack. An SRAM input has a hold time of 50 ps in the bank's view, and the
banks are clocked ahead of the registers on purpose (design specification,
section 2.1), so the write data and address need delay as well, and also end
with about 22 ps. None of the 211 register-to-register paths needs its
buffer at sign-off. Only 3 fall below 4 ps without it.

4. Hold slack predicted by the flow and measured by sign-off
============================================================

The flow repairs hold twice, in the clock tree stage on placement parasitics
and in the global route stage on global-route parasitics, each with the
10 ps repair margin (``HOLD_MARGIN``) beyond the 8 ps uncertainty. A session
on each stage's database reproduced its own hold report within 0.13 ps on
register paths. For the 2,842 endpoints behind a hold buffer, the following
table compares each stage's slack with sign-off's (in ps).

============================== ====== ====== ====== ====== ====== ======
Sign-off less                  Mean   Std    Min    1%     5%     Max
============================== ====== ====== ====== ====== ====== ======
Clock tree stage, after repair +4.35  5.96   -10.45 -4.24  -2.17  +23.12
Global route, after repair     +0.27  2.25   -8.20  -5.20  -3.50  +11.25
Detailed route, extracted      -0.77  0.62   -4.17  -2.47  -1.80  +6.90
============================== ====== ====== ====== ====== ====== ======

At sign-off these endpoints have 22.2 ps of slack on average and 10.8 ps at
least, and none of the 17,500 endpoints is below 5 ps. The clock tree stage
sees 4.4 ps less than sign-off on average, so its repair, which inserts most
of the buffers, works on a pessimistic view. The detailed route stage's own
extraction tracks sign-off within 4.2 ps on every buffered endpoint, and
within 2.5 ps on 99% of them. SRAM pins lose the most (2.1 ps on average
from the detailed route stage), then data inputs (0.8 ps) and scan inputs
(0.7 ps).

5. Power
========

Sign-off measured 78.02 mW at TT on the workload, in the groups of the
following table.

============= ====== ======== ========= ======= ==========
Group         Cells  Internal Switching Leakage Total (mW)
============= ====== ======== ========= ======= ==========
Macro         8      21.52    0.61      1.03    55.16
Clock         699    2.15     2.56      0.00    4.70
Sequential    8,514  9.57     1.68      0.01    11.26
Combinational 66,146 3.08     3.81      0.01    6.90
============= ====== ======== ========= ======= ==========

The macro total holds 32.00 mW that sign-off adds as the specification's
4 mW for each bank, on top of 23.16 mW from the bank view's tables. Of those,
21.52 mW is the clock pin's internal energy (1.345 pJ on each edge, the same
at every slew), 1.03 mW leakage and 0.61 mW the switching of the read data
nets. The view's tables are placeholders and the 4 mW is an assumption, so
the macro figure, 71% of the total, is an estimate. Each bank counts as
6.9 mW. The specification assumes 4 mW for a bank in all, so the static drop
is judged at about 23 mW more than that assumption.

The logic part, 22.86 mW, is split by cell kind in the following table.

================================ ====== ======== =====
Kind                             Cells  mW       Share
================================ ====== ======== =====
Registers behind a clock gate    7,557  10.09    44.2%
Other logic                      21,376 5.56     24.3%
Clock tree buffers               547    4.46     19.5%
Registers clocked from the tree  913    1.11     4.9%
Hold buffers                     3,682  0.77     3.4%
Other repair buffers             2,018  0.57     2.5%
Clock gates                      152    0.25     1.1%
Spare cells                      385    0.05     0.2%
================================ ====== ======== =====

By unit, the lane datapaths take 12.12 mW, lane control 4.57, the lane FIFOs
1.64, the weight port 1.46 and the load port 0.89. The rest is below 0.4 mW
each, and 1.13 mW (mostly the upper clock tree) serves several units. Gated
registers draw about 1.3 uW each and ungated ones 1.2 uW, so on this workload
the gates are mostly open. Of the 913 registers clocked straight from the
tree, lane control's ``row_index``, ``row_scale``, ``row_shift`` and
``vector_count`` (392 flops, 0.48 mW) and the arbiters' ``upper_mask`` (72
flops, 0.14 mW) take the most. They load only at a row header or a grant,
and their data pins hardly switch.

6. What could remove each class
===============================

Every estimate below holds every target of 1.1 and rests on the tables
above, so each is an upper bound to be confirmed by a layout.

Scan hops across leaves. Stitching the chains again after the clock tree,
in the order of leaf and then place within each leaf, cuts the crossings
from 3,224 to about 200. Hops on one leaf carry 0.07 buffers each and hops
across leaves 0.55. With the repair as it is, the scan class would fall from
2,141 to about 700 buffers (1,450 cells, 110 um2 and 0.22 mW fewer). Chain
lengths stay as they are, and the shift must be simulated again.

Repair margin and stage. The clock tree stage's repair over-delivers by
4.4 ps on average, and the 10 ps margin on top of the 8 ps uncertainty is
more than the spread of any later stage needs. A hold repair on the
extracted wires of the routed database, as a scripted stage with a margin of
about 4.5 ps (the largest loss from the detailed route stage to sign-off),
with the earlier repairs kept to real violations, would leave 638 scan
hops, 3 register-to-register paths and the input and SRAM paths to repair.
With the chain order as well, 1.5% of the hops on one leaf and 17% of those
across leaves fall below 4 ps, about 155 hops. The hold buffers would then
fall from 3,682 to about 1,100 (2,600 cells, 205 um2 and 0.5 mW fewer, with
the input and SRAM savings below). Buffers inserted after detailed routing
must be routed in an ECO round.

Input ports. 1,115 buffers serve the capture registers at the weight and
load pins, because the constraints give every input a minimum delay of
0 ps. A repair to the margin above removes about one buffer of the 2.3 on
each path (about 450 cells, 0.2 mW). A minimum input delay from the
neighbouring block's clock-to-output would remove most of the rest, but the
specification gives none, so it stays at 0 ps.

SRAM inputs. The 218 buffers follow from the view's 50 ps hold time and the
banks' early clock. They are needed, and the repair margin above removes
about one in five (40 cells). A smaller bank lead would cost read-path setup
slack.

Clock gating. Gating lane control's row and count registers and the
arbiters' masks (464 flops, 0.62 mW of their own) with about 24 clock gates
would save about 0.5 mW with the tree leaves that feed them, and replace the
hold multiplexers in front of them. It is an RTL change, outside a
layout-only recovery.

In all, the layout measures above could remove about 2,600 cells (205 um2)
and 0.5 mW, and clock gating about 0.5 mW more. The logic part of the power
is 22.9 mW, so the recovery is worth about 5% of it and 1.4% of the block's
total, which the placeholder bank power dominates.

7. Not measured
===============

The bare slacks remove only the buffers' cell delays, not their wire and
load, and the chain reorder was not tried, so the counts in section 6 are
estimates. Only the functional mode at FF was measured for the hold classes.
The shift mode shares its hold checks at FF, and the SS corner was not
looked at. Glitch power is left out, since the activity comes from a run
without cell delays. The clock tree's power was not shared out to the
registers that it feeds.

Two small findings of the netlist were noted and left as they are, since
this step changes nothing. The port buffer of ``ahb_trans[0]``
(``port_buffer5355``), an input that the slave does not read, drives no
load. The eight constant bits ``result_data[31:24]`` are driven by eight
buffers from one tie cell.
