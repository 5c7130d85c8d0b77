.. ============================================================================
.. r15_hold_and_clock_recovery.rst
.. Hold and clock power recovery of version 2.0
.. ============================================================================

==================================================
r15: hold and clock power recovery of version 2.0
==================================================

This record covers the layouts that decided the recovery of version 2.0, on
the RTL of commit ``68c1b67`` (lane control and arbiter clock gates) and the
flow of commit ``e0722b6``. Each layout ran ``make layout`` in a build folder
of its own on 8 threads, and the trials changed one setting on the make
command line. The chosen layout then ran ``make signoff`` and ``make
diagnosis`` in its working build folder. The release run on a clean checkout
is r16.

1. Measures
===========

The measures of run record r14, section 6, went in as follows.

* Lane control's row header fields and vector count and the arbiters' pointer
  are clock-gated (design specification, section 2.4). Synthesis gave 29,669
  cells against 30,087 and 176 clock gates against 152.
* The chains are stitched again after the clock tree by leaf and place
  (design specification, section 2.5).
* The clock tree and global route stages repair only hold that misses on
  their own parasitics, and a new stage on the routed database repairs to
  4.5 ps on extracted wires (design specification, section 4.11).
* Constant outputs are tied at their pins and the unread ``ahb_trans[0]``
  has no buffer (design specification, section 3.5). The first sign-off
  trial failed ``electrical`` on four ``scan_out`` ports, because the new
  chain order ended them on flops without a port buffer. The tree and global
  route stages now give every bare output a buffer as they do for inputs.
* The floorplan holds the frozen outline of 309 rows. The first layout of the
  gated RTL came out one row lower (170.64 x 85.32 um), since the outline
  followed the smaller cell area.

2. Clock tree trials
====================

The stock tree had 519 leaf buffers at a depth of 7, and 160 of its BUFx24
cells sat right behind ICGx1 gates: the root cell heads every gated sub-tree
as well as the port. Eight layouts were judged on the routed database, and
the promising ones by sign-off's slack, power and clock checks
(``signoff run --only``). Clock arrival is the mean at the registers and its
spread, from the routed summary. Hold buffers count the final netlist.

========================== ====== ===== ============= ============= ===== ======== ======= ===========
Trial                      Leaf   Depth Clock SS (ps) Clock FF (ps) Hold  Area     Setup   Sign-off
                           bufs                                     bufs  (um2)    SS (ps) power (mW)
========================== ====== ===== ============= ============= ===== ======== ======= ===========
stock, BUFx24 root (a)     519    7     220.4 / 21.6  127.5 / 15.3  1,016 5,801.6  +22.1   not run
clusters of 40, 60 um (a)  572    6-8   224.6 / 29.9  128.7 / 21.6  1,055 5,816.4  +34.1   not run
leaf slew 55 ps (a)        583    7-8   216.6 / 30.2  126.8 / 20.3  1,041 5,805.6  +32.7   not run
BUFx8 to BUFx24 only (a)   604    6-8   249.8 / 19.9  147.8 / 18.3  1,057 5,873.5  +14.5   not run
tree margin -4 ps (a)      519    7     220.5 / 20.3  127.6 / 14.9  994   5,800.9  +13.5   not run
stock, BUFx24 root         519    7     220.4 / 19.6  127.8 / 14.5  1,023 5,802.6  +14.7   77.45
BUFx12f root               708    7-9   237.5 / 18.9  136.3 / 19.0  803   5,804.9  +24.1   77.35
BUFx6f root (kept)         475    6-7   198.4 / 33.9  114.7 / 20.0  877   5,757.8  +19.1   76.48
BUFx4 root                 495    6-8   236.3 / 36.1  132.9 / 21.9  860   5,762.0  +30.6   76.50
========================== ====== ===== ============= ============= ===== ======== ======= ===========

The rows marked (a) ran before bare outputs got their buffers, and the
stock row was repeated once they had them. Larger clusters, a looser leaf
slew and a list of strong buffers each gave more leaves, a deeper tree and
more spread, so none lowered the insertion delay. A hold margin of -4 ps at
the tree stage, where r14 finds the stage 4.4 ps pessimistic, saved 22
buffers against its stock run and read 8.6 ps less setup at SS after
routing, so the tree stage keeps 0 ps. The root cell decided the clock power.
BUFx6f cut the clock group from 4.89 mW to 4.03 mW, the insertion at the
registers by 22 ps at SS and 13 ps at FF, and the hold buffers by 146. Its
skew at the registers rose from 20 to 34 ps at SS, and sign-off's clock
check passed with a skew of 32.3 ps and a port skew of 17.7 ps. BUFx4 gave
the same power with 38 ps more insertion, so BUFx6f was kept
(``CTS_ROOT_BUFFER``).

3. Before and after
===================

The following table compares the chosen layout with r13. Slack is sign-off's
worst, in ps.

================================== ================= =================
Figure                             r13               r15
================================== ================= =================
Placed cells                       36,630            33,289
Cell area                          6,068.9 um2       5,757.8 um2
Hold buffers                       3,682             877
  scan input                       2,141             40
  register data                    1,299             749
  SRAM input                       218               88
  scan and data or SRAM            24                0
Hold buffers by stage              tree, global      tree 729, global
                                   route             route 110, routed
                                                     38
Scan hops across leaves (r14)      3,224 of 8,454    250 of 8,454
Register clock, SS (mean)          not recorded      217.4 ps
Register clock, FF (mean)          115 to 145 ps     125.6 ps
Setup, func, SS                    +30.9             +31.6
Hold, func, FF                     +7.5              +2.6
Setup, shift, SS                   +171.8            +161.8
Hold, shift, FF                    +7.5              +2.6
Hold, func and shift, SS           +23.9             +16.5
Power, TT, workload                78.02 mW          76.48 mW
Logic power (less the banks)       22.86 mW          21.32 mW
Clock group                        4.70 mW           4.03 mW
Static drop, VDD                   2.49%             2.33%
Slice placement                    100% every stage  100% every stage
Spare cells                        352, all free     352, all free
Global-route overflow, final       2 edges           1 edge, one track
Router violations                  0                 0
CI (``.ci/run``), clean clone      7.4 min           5.2 min (r16)
================================== ================= =================

The scan class fell from 2,141 to 40 buffers, 31 of them at the scan inputs,
so the chain order did what r14 estimated and more. The register data class
fell from 1,299 to 749, of which 645 serve the weight port's and 104 the load
port's capture registers behind input ports with a minimum delay of 0 ps.
Hold at FF is lower than in r13, 2.6 ps against 7.5 ps, because the margins
now stop at what sign-off needs. 24 endpoints of 17,516 are below 5 ps, all
of them bank data inputs. The logic power fell by 1.54 mW: 0.65 mW in the
clock tree buffers, 0.63 mW in the registers clocked from the tree, which
are now gated, 0.52 mW in hold buffers and 0.10 mW in other repair buffers,
against 0.37 mW more in the gated registers, which now include lane control's.

4. Hold correlation on the new layout
=====================================

``make diagnosis`` timed each stage's database as r14 did, with the new stage
(e). The sessions matched their stages' own reports within 0.08 ps on
register paths, but a global route session read ``clk_core`` input port
paths with a spread of 0.30 ps, over the 0.25 ps that the diagnosis allows
by default. It was run again with ``HOLD_STATE_TOLERANCE=0.35``. The
following table gives sign-off's slack less each stage's for the 526
endpoints behind a hold buffer (ps).

============================== ====== ====== ====== ====== ====== ======
Sign-off less                  Mean   Std    Min    1%     5%     Max
============================== ====== ====== ====== ====== ====== ======
Clock tree stage, after repair +2.09  5.71   -10.71 -4.79  -1.93  +23.13
Global route, after repair     +4.85  2.65   -1.22  -0.65  +1.36  +14.75
Detailed route, extracted      +1.04  3.16   -1.99  -1.76  -1.45  +14.10
Hold stage, extracted          +0.17  0.60   -1.99  -1.76  -1.50  +1.27
============================== ====== ====== ====== ====== ====== ======

The hold stage tracks sign-off within 2.0 ps on every buffered endpoint, so
the margin of 4.5 ps that section 4.11 of the specification derives from r14
holds with 2.5 ps to spare. Over all 17,516 endpoints the same difference
ranges from -7.06 to +16.70 ps (1% at -3.05 ps), so an endpoint that the
stage sees above the margin can still lose up to 7 ps at sign-off. Bank data
inputs lose 1.5 ps on average from the stage to sign-off, and they hold the
lowest slacks.

5. Power by kind
================

Sign-off measured 76.48 mW, of which the banks take 55.16 mW as in r13. The
logic part is split by kind in the following table.

================================ ====== ======== =====
Kind                             Cells  mW       Share
================================ ====== ======== =====
Registers behind a clock gate    8,029  10.46    49.1%
Other logic                      20,993 5.58     26.2%
Clock tree buffers               640    3.81     17.8%
Repair buffers                   1,748  0.47     2.2%
Registers clocked from the tree  441    0.48     2.2%
Hold buffers                     877    0.25     1.2%
Clock gates                      176    0.22     1.0%
Spare cells                      385    0.05     0.2%
================================ ====== ======== =====

6. Checks seen to fail
======================

The new and widened project checks were each run once on a bad input. For
the gate check, a copy of the chosen layout's final netlist had the buffer
behind lane 3's header gate fed from the gate's own leaf net, as if the gate
were removed. ``make gate-check`` on that copy printed::

  not gated and not listed: gen_lane[3].u_lane_control.row_index (16 flops)
  not gated and not listed: gen_lane[3].u_lane_control.row_last (1 flop)
  not gated and not listed: gen_lane[3].u_lane_control.row_scale (16 flops)
  not gated and not listed: gen_lane[3].u_lane_control.row_shift (6 flops)
  GATES FAIL: 6678 of 6821 registers gated by 156 clock gates (176 in the netlist), 104 ungated
  as listed in doc/spec.rst, 39 flops ungated without a listed reason

On the netlist of the RTL before the change it failed on the 400 row and
count flops of the lanes, and it failed too with the ``retry`` row deleted
from the specification's table and with a gated register listed there. The
hold count, given a limit of 800 on the same netlist, printed ``HOLD FAIL:
877 hold buffers, more than 800``. The arbiter proof failed its new
reference pointer assertion with the pointer gate's enable tied high.

7. Not checked
==============

The trials were judged on one seed at 8 threads, and only four of them by
sign-off. The tree margin trial and the clustering trials were not signed
off. The clock arrivals of r13 at SS were not recorded, so the insertion
is compared at FF only, against the range that r14 gives.
