.. ============================================================================
.. r23_square_register_skew.rst
.. Trace of the register clock skew of spe_square
.. ============================================================================

==============================================
r23: register clock skew of ``spe_square``
==============================================

1. Runs
=======

This record traces the register skew of ``clk_core`` at SS in the release
layout of ``spe_square``, which rose from 29.8 to 36.1 ps with the M7 strap
offset of 0.7 of the pitch (run record r20, section 6), against the tree's
target of 30 ps (design specification, section 2.1). No layout, tree or
sign-off step was run, and nothing in the repository or in the builds was
changed. What was read and run:

- the build folder of the release run of 4.0 (r21), for ``spe_square``
  (offset 0.7) and for comparison ``spe``, and that of the superseded first
  sign-off run of r21, section 2 (offset 0.5, whose clock report gives the
  29.8 ps): the clock reports, ``cts/cts.log``,
  ``cts/cts_tree.rpt``, ``cts/bank_clocks.rpt``, the sign-off facts
  ``signoff/timing/func/SS/sta.tsv`` and the final DEF;
- a script that follows ``clk_core`` from its port through the buffers and
  gates of the final DEF to every register, with each cell's place and each
  clock net's wire by layer;
- ``openroad`` (26Q2) on the final DEF with the platform LEFs, the
  sign-off's SS libraries and its SS SPEF, clocks propagated, the 5%
  derates and the BUFx2 driver on the clock ports as in the sign-off's
  ``effective.sdc``, for the arrival at every pin of the tree. The
  midpoint of early and late arrival is the sign-off's figure: it gave
  204.000 and 240.138 ps for the earliest and latest registers, as
  ``sta.tsv``;
- the layout tool on ``cts/spe.odb`` of both square builds with the
  placement estimate (``set_wire_rc -clock -layer M5``, as ``flow/cts.tcl``),
  for the arrivals of the tree stage.

2. Where the spread lies
========================

Sign-off's ``clock_skew_ns`` (0.036138) is the latest register clock
arrival less the earliest, over the 8,415 registers of ``clk_core``. The 8
bank pins and the 176 gate pins are not counted. The final clock report
reads::

  clk_core   registers    8415     204.0     223.5     240.1      36.1       37.6
  clk_core   banks           8     183.7     192.1     197.9      14.2       43.8
  clk_core   gates         176      96.7     148.0     186.0      89.3       46.2

The earliest register is a spare flop, ``spare_tile1_dffhqnx1_0`` at
(38.66, 16.47) um in the channel of lane 1 of the south row, at 204.0 ps.
All ten earliest registers are spare flops. The earliest that is not a
spare flop is ``u_weight_port.capture_valid`` at (63.88, 22.14) um, at
206.2 ps. The latest is ``gen_lane[2].u_lane_datapath.finished_scale[1]``
at (60.37, 11.61) um in the south strip, at 240.1 ps, with the other
``finished_*`` registers of lane 2 behind the same leaf. Both ends stand in
the south half, 22 um apart in x. The north row spans 210.2 to 238.5 ps and
the north strip 211.2 to 238.1 ps, inside the range, so the far sinks of
the north row do not set it. Neither do the bank taps, which are not
counted.

Both paths share the root buffer ``clkbuf_0_clk_core`` (BUFx6f, at the
north edge) and the BUFx24 ``clkbuf_1_0__f_clk_core`` at (59.24, 63.18) um,
which takes the trunk down 56 um of M7 to the band. They part at the third
level. Arrival at the input of each cell, in ps:

=== =========================== ============== =========================== ==================
Lvl Earliest (spare flop)       Cell, input at Latest (lane 2)             Cell, input at
=== =========================== ============== =========================== ==================
1   ``clkbuf_0_clk_core``       BUFx6f, 4.6    ``clkbuf_0_clk_core``       BUFx6f, 4.6
2   ``clkbuf_1_0__f_clk_core``  BUFx24, 32.4   ``clkbuf_1_0__f_clk_core``  BUFx24, 32.4
3   ``clkbuf_leaf_4_clk_core``  BUFx16f, 72.2  ``clkbuf_leaf_3_clk_core``  BUFx16f, 71.4
4   ``clkbuf_leaf_29_clk_core`` BUFx12f, 108.8 ``clkbuf_leaf_21_clk_core`` BUFx6f, 111.3
5   ``clkbuf_leaf_44_clk_core`` BUFx6f, 138.1  ``u_meta_gate.u_icg``       ICGx1 (RVT), 149.0
6   ``clkbuf_leaf_72_clk_core`` BUFx8, 169.3   ``clkbuf_0__08786_``        BUFx6f, 178.2
7   register                    204.0          ``clkbuf_leaf_1__08786_``   BUFx8, 202.4
8                                              register                    240.1
=== =========================== ============== =========================== ==================

The spare flop is ungated and six buffers deep. The lane 2 register is
behind its lane's meta gate
(``gen_lane[2].u_lane_datapath.u_meta_gate.u_icg``), with the gate and the two buffers of the tree
behind it (the root cell heads the tree behind every gate), seven cells
deep. The spread is set by that difference, between the free (ungated)
registers and the gated ones, and not by one branch. The 8,029 gated
registers alone span 210.3 to 240.1 ps, 29.8 ps. The 386 free registers,
of which 42 are spare flops, span 204.0 to 226.6 ps, and 60 of them (29
spare flops) arrive before the earliest gated register
(``gen_lane[3].u_lane_control.request_entry[2]``, 210.3 ps). Without the
spare flops the spread would be 34.0 ps.

The free registers are early in every layout read. Under the same
fourth-level buffer, their mean arrival is ahead of that of the gated
registers by 14.1 ps in ``spe_square`` at 0.7, 13.5 ps at 0.5 and 14.6 ps
in ``spe``. The free registers sit one cell less deep than most gated ones:
at 0.7 the 344 free registers other than spare flops have 6 cells (mean
217.0 ps), the gated ones 6 cells (1,140, mean 218.4 ps) or 7 (6,889, mean
224.8 ps). The tree stage already shows it: on the placement estimate the lead under the same
fourth-level buffer is 13.7 ps at 0.7 and 12.7 ps at 0.5. The spare flops
are balanced as the other free registers (14.5 ps ahead of the gated ones
under the same buffer, against 13.8 ps for the other free registers). They are
not balanced against a target of their own.

3. Why it rose with the strap offset
====================================

The offset did not change the tree's settings. It changed the placement
on which the tree was built. The component places of the two square builds are
identical in the power grid, scan swap and slice placement DEFs (33,072 of
33,072), but in the global placement DEF only 5,256 of 34,518 keep their
place. Global placement is routability driven
(``flow/global_place.tcl``), and its input differed from the other build
only in the straps. The tree was then built anew:

=================================== ============== ============== ===========
Figure                              offset 0.5     offset 0.7     ``spe``
=================================== ============== ============== ===========
clk_core buffers at the tree        707            699            653
path depth (tree report)            7 - 8          6 - 7          6 - 7
second-level buffer                 BUFx12f at     BUFx24 at      BUFx16f
                                    (61.67, 50.22) (59.24, 63.18)
branches under it                   2              5              n/a
tree's own skew, ps                 29.6           32.6           27.4
register skew, tree stage, ps (1)   30.6           37.0           not read
register skew, sign-off SS, ps      29.8           36.1           28.5
register mean, sign-off SS, ps      241.7          223.5          216.3
gated registers only, SS, ps        29.7           29.8           25.0
free registers, SS, ps              225.3 - 239.3  204.0 - 226.6  200.3 - 212.2
earliest gated register, SS, ps     225.2          210.3          203.8
free lead, same 4th-level buffer    13.5           14.1           14.6
clk_core tree wire, um (2)          19,110         18,862         n/a
of which M7, um                     3,313          3,077          n/a
=================================== ============== ============== ===========

(1) Re-timed here with the layout tool on ``cts/spe.odb`` and the placement
estimate. (2) Summed from the routes of the final DEF.

At 0.5 the earliest free register (``spare_tile3_dffhqnx1_0``, 225.3 ps)
fell beside the earliest gated one (225.2 ps), and the latest register was
in the far west of the north row
(``gen_lane[4].u_lane_datapath.product_stage2[57]``, at (5.13, 81.54) um,
254.9 ps). At 0.7 the free registers stand 6.3 ps ahead of the earliest
gated register, and that is the rise: 29.8 ps of gated registers plus
6.3 ps.

Routing did not add it. From the tree stage to sign-off every register
moved by -7.4 ps on average with a spread of 1.8 ps (r = 0.954), at 0.5 by
-8.3 ps and 1.6 ps. The earliest and latest registers both moved by
-9.3 ps. The tree builder's own report at the tree stage was already over
the target, with a tree skew of 32.6 ps, latencies of 219.4 to 251.9 ps and
a largest register slew of 37.6 ps.

What this record cannot show is why the builder left the free registers
6.3 ps clear of the gated ones on this placement and not on the other, or
whether another seed at 0.5 would also exceed 30 ps. That needs layout
runs, and none was made.

4. The flow and its settings
============================

No setting was found that causes the spread. The tree has no setting per
bank row. Its ends are not at the north row, and the bank taps and gate
pins are not counted. Neither end is a sink balanced against a target of
its own. The free registers' lead over the gated ones comes from the tree
builder's balance of gated branches, and it is the same in ``spe`` (14.6
ps), where it leaves the grade at 28.5 ps. It is a property of the tree as
built on a given placement, which the strap offset changed.

The flow also holds no step to the target of 30 ps. ``CTS_SKEW`` reaches
the builder as its skew limit, which the builder reads as a limit on all
skew, a reserve for routing included. Its log gives a reserve of 44 ps,
which exceeds the limit, so it balanced as well as it could and accepted a
tree of 32.6 ps.


The grades kept under 30 ps without being held to it (27.4 and 29.1 ps at
the tree stage). Sign-off records ``clock_skew_ns`` but has no limit on it,
and passed the derivative at 36.1 ps.

No change to the flow is justified by this trace, and the square's layout
is kept. The layout tool has a step that evens out a built tree against a
skew limit, but it is not among OpenROAD's commands, to which the layout
scripts keep, and it was not tried. Balancing the free registers against
the gated ones would be a change of the tree's structure for every grade,
and it is left open. Setup and hold are met at 36.1 ps (setup +31.9 ps,
hold +6.7 ps at sign-off, r21).

5. Not run
==========

No layout, tree or sign-off step was run, and no trial of seeds or of a
step that evens out the tree. The routed stage (hold
stage SPEF) was not re-timed. The clock routes near the two end registers
were compared only by their wire per layer, since routing moved all
registers alike.
