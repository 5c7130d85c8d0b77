.. ============================================================================
.. r20_square_outline.rst
.. Arrangement trials and first layout of spe_square
.. ============================================================================

===================================================
r20: arrangement trials and layout of ``spe_square``
===================================================

1. Runs
=======

The square derivative (design specification, section 8) was laid out from
the sources of 3.0.1 with the settings of ``flow/grade_spe_square.mk``.
Every layout ran on 8 threads with seed 17. The runs of this record were:

- trial A, one row of eight banks, to global route at ``a008d1c`` with the
  floorplan and slice scripts of 3.0.1 and the outline settings alone
  (``build/sq_one``, working folder);
- trial B, two rows of four, to global route with ``BANK_ROWS=2
  BANK_ROW_GAP=10.8`` on the command line (``build/sq_two``), before those
  settings were committed in ``1833e9f``;
- the floorplan and slice placement of ``spe`` and ``spe_1250`` with the
  changed scripts, for comparison with 3.0.1;
- the floorplan check on the derivative and on the 2:1 layout of ``spe``;
- ``make ci-grade`` and ``make signoff-grade`` for ``GRADE=spe_square`` in
  the working build at ``28e479a`` (``build/spe_square``), after the review
  of section 8 (design review, section 7);
- trial C, the layout and sign-off run of the derivative with the M7
  straps offset by 0.7 of their pitch (``build/m7_0.7``, section 6).

2. Outline
==========

440 rows give a die of 120.96 um a side, 14,631.3 um2, with a core of
118.80 um (2,200 sites). The floorplan report of trial B reads::

  die                         120.960 x 120.960 um
  rows                            440
  rows_from_area                  439
  core                        118.800 x 118.800 um at (1.080, 1.080)
  utilization                   53.80 %
  tile_pitch                   29.700 um

3. Arrangement trials
=====================

Trial A kept the floorplan script of 3.0.1, which puts the eight banks in
one FS row across the middle. The channels between banks were 4.33 um
between the halos. The slice script placed all 274 registers of each lane,
but at 75% row fill a channel row holds two of them, so each lane's slices
rose to a column 36.7 um tall (53.46 to 90.18 um) beside a 16.4 um span of
read pins, against 16.5 um in ``spe``. The adder tree and multiplier logic
found no room between the columns and went above the bank row. Placement
ended 54.7 ps short on the adder tree of lane 5::

  wns                   -54.7 ps
  tns                  -152.4 ps
  Startpoint: gen_lane[5].u_lane_datapath.product_stage2[40]$_SDFF_PP0_
  Endpoint: gen_lane[5].u_lane_datapath.tree_sum[16]$_SDFF_PP0_
       1    4.5  216.1  205.1  552.8 v _40598_/SN (FAx1_ASAP7_75t_R)

The repair behind the clock tree closed it, but the paths that span the
block kept little at global route.

Trial B put banks 0 to 3 in a south row (FS) and banks 4 to 7 in a north
row (N), with their read pins facing a 10.92 um band between them. The
channels were 19.18 um, and each lane's slices fit the rows beside its pins.
Placement met timing. The trials are compared in the following table, with
``spe`` (2:1, release layout of 3.0.1) at global route. Slack is setup at SS
and hold at FF. The crossbar figure is the half perimeter of the 256 nets
that the banks' ``rd_out`` pins drive (``make crossbar-wires``), which
reaches the first buffer or mux of each net.

=================================== =========== =========== ===========
Figure                              ``spe``     trial A     trial B
=================================== =========== =========== ===========
bank rows                           1 of 8      1 of 8      2 of 4
channel between halos (um)          10.6        4.33        19.18
placement, worst setup (ps)         met         -54.7       +18.6
global route, worst setup (ps)      +19.9       +26.9       +20.2
global route, worst hold (ps)       +0.1        +0.4        +0.4
stall, arbiter, bank pins (ps)      86.7, 145.1, 49.2, 76.6, 136.8, 159.7,
                                    70.3        87.0        106.7
clock gate enables (ps)             59.9        29.0        111.5
cells at global route               34,266      33,880      34,526
cell area at global route (um2)     5,832.2     5,786.1     5,852.9
gcell edges over adjusted capacity  17          6           2
crossbar half perimeter (um)        17,091.5    14,974.0    14,111.8
slice registers placed              100%        100%        100%
drop estimate at placement, mV      8.2, 5.1    8.1, 4.2    8.1, 6.0
(VDD, VSS)
=================================== =========== =========== ===========

Every over-capacity edge had free tracks, so none overflowed. Trial A kept
its worst path in the adder tree but had 20 to 88 ps less than trial B on
the global control paths, because the lane logic that the channels
could not hold spread out around the bank row. Trial B was chosen. Its
congestion lies in the band between the first three tile columns, as the
plan expected. The placed layouts are in
``doc/images/spe_square_trial_one_row.png`` and
``doc/images/spe_square_trial_two_rows.png``.

At placement the rows of trial B were filled as follows, from the cells
whose rows lie in each region (the slices and the cells of all units).

============== ========= =========
Region         Rows um2  Fill
============== ========= =========
south strip    1,475.5   53.6%
south row      3,359.2   59.3%
band           1,154.7   58.7%
north row      3,359.2   52.6%
north strip    1,218.9   31.9%
============== ========= =========

4. Scripts and the grades
=========================

The floorplan script gained ``BANK_ROWS`` and ``BANK_ROW_GAP`` (one row and
no gap by default), and the slice script finds a channel's west end from
the bank west of it in the same row. With the changed scripts, the
floorplan DEF of both grades and the slice placement DEF of ``spe`` came
out byte for byte as in the working build of 3.0.1 (sha256 ``9ff151cc`` and
``87943fee`` for the floorplans, ``3e38c5e4`` for the slices).

The floorplan check passed on the derivative, with::

  pass  outline                      die 120.960 x 120.960 um, 1.0000:1
  pass  die_area                     14631.3 um2, at most 14652
  pass  die_aspect                   width over height 1.0000, 0.99 to 1.01
  pass  bank_orientation             2 row(s), south row FS, others N
  pass  bank_row                     2 row(s) of 4, bottom edges at [14.04, 66.96] um

Run with the derivative's settings and limits on the floorplan and placed
DEF of ``spe``, it failed four items and exited with status 1::

  FAIL  outline                      die 171.180 x 85.590 um, 2.0000:1
  FAIL  die_aspect                   width over height 2.0000, 0.99 to 1.01
  FAIL  bank_orientation             4 wrong, first gen_bank[4].u_sram.u_ram FS, ...
  FAIL  bank_row                     bottom edges by row [[22.68], [22.68]]
  floorplan check: FAIL (4)

5. Layout and sign-off of trial B
=================================

The committed settings reproduced trial B: its global route DEF equalled
that of ``build/sq_two`` byte for byte. ``make ci-grade`` passed the placed
layout check, the equivalence of the placed netlist (EQUIVALENT), the early
sign-off run (5 checks) and the floorplan check. The layout then ran to GDS
with the routed stage's hold margin of 8.5 ps. The stages read as follows.

=========================== ========== ========== ========== =========
Stage                       Setup SS   Hold FF    Cells      DRC
=========================== ========== ========== ========== =========
global route                +20.2      +0.4       34,526     n/a
detailed route              +24.7      -3.0       34,526     0
routed block after repair   +24.7      +8.6       34,644     0
=========================== ========== ========== ========== =========

``make signoff-grade`` then ran every project check and the views check,
which passed (27 of 27), and the sign-off run, which passed 28 checks and
failed one::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for spe_square: run once with --record, and commit it
  SIGNOFF FAIL spe_square (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check fails until the derivative has a row in
``runs/signoff.csv``, which the release run of r21 writes. Its figures were
setup +30.3 ps at SS, hold +5.3 ps at FF, 77.04 mW (21.90 mW of logic
against the goal of 22.0), 5,861.6 um2 of cells against 5,900, 1,355 hold
buffers against 1,500 and SLVT 4.8%. Hold lost 3.3 ps from the routed
stage to sign-off, so 8.5 ps of margin left +5.3 ps, where 4.5 ps would have
left about +1 ps with the same loss.

The drop was 13.2 mV on VDD and 8.1 mV on VSS, within 18.9 mV. It was not
spread as in ``spe``. By bank, the largest VDD drop was 11.7 mV in bank 3
and 13.2 mV in bank 7, the two banks of the east column, against 4.4 to
6.3 mV in the other six and 5.5 to 6.9 mV in every bank of ``spe``. VSS
stayed at 4.6 to 5.9 mV in every bank. Section 8.6 of the specification
had expected a drop near that of ``spe``. Section 6 gives the cause and the
fix.

6. M7 strap offset
==================

The east banks' VDD drop was traced to the M7 straps. The grid script
places them at 10.88 um a net, VSS 5.44 um after VDD, from an offset of half
a pitch, which put the last VDD strap at x 109.84 um and the last VSS strap
at 115.28 um. Banks 3 and 7 span x 111.52 to 119.88 um, so only a VSS strap
crossed them, and their VDD current ran 2 to 10 um along the 0.288 um M6
straps to the one VDD strap west of them, since none stands east of them
inside the core. In ``spe`` every bank has a strap of each net across it
or within 2 um on both sides. The M7 positions of the derivative's grid, read from the power grid
DEF, were::

  offset 0.5   VDD  ... 88.080  98.960 109.840    VSS  ... 93.520 104.400 115.280
  offset 0.7   VDD  ... 90.256 101.136 112.016    VSS  ... 95.696 106.576 117.456

An offset of 0.7 of the pitch puts a strap of each net across every one of
the eight banks, the VDD strap of the third column overlapping its bank's
east edge by 0.2 um. The strap setting gained an optional offset, and the
layout ran to GDS with ``STRAPS_M7="0.544 10.8 0.7"`` on the command line
in ``build/m7_0.7`` (trial C), on ``a826a47`` with the change of
``flow/power_grid.tcl`` that was then committed unchanged, with the
setting, as ``9ee2ac6``, then through the sign-off run, which passed
every check but the record of the first layout. The figures against the
first layout of section 5 are given in the following table.

=========================== ============= =============
Figure                      offset 0.5    offset 0.7
=========================== ============= =============
drop VDD, banks 3 and 7     11.7, 13.2    8.5, 9.5
drop VDD, other banks       4.4 to 6.3    4.6 to 6.5
drop VSS, worst             8.1           7.2
setup, func, SS             +30.3         +31.9
hold, func, FF              +5.3          +6.7
setup, shift, SS            +143.5        +160.6
placed cells                34,644        34,584
hold buffers                1,355         1,419
``cell_area_um2``           5,861.6       5,835.5
``logic_power_mw``          21.90         21.77
wire length (um)            239,048       232,480
``clk_core`` at registers   241.7         223.5
register skew, SS           29.8          36.1
=========================== ============= =============

The drop of the east banks fell by 28%, and the VDD drop of every bank is
now below the worst drop of ``spe`` (10.2 mV). The grids of ``spe`` and
``spe_1250`` came out byte for byte as before with the changed script. The
layout changed with the grid beyond the straps: the tree's register skew at
SS rose from 29.8 to 36.1 ps, above the tree's target of 30 ps (design
specification, section 2.1), while setup, hold, power and area all
improved. The skew was not traced. The offset of 0.7 was adopted, and the
release of r21 uses it.

7. Not checked
==============

Trial A was not routed in detail, and no trial of the band's height or of
a keep-out for the M6 straps in the band was made. The first layout's
release figures in r21 and the first sign-off above were taken before the
grid fix of section 6. The arrangement with
the north row flipped, which would put all read pins on the north side of
their rows and make the crossbar span both rows, was not tried.
