.. ============================================================================
.. release.rst
.. Release notes of spe 6.2 to 1.0
.. ============================================================================

=============================================
Sparse projection engine: release notes
=============================================

A release is known by its commit, since the repository carries no tags.
Each release is rebuilt from a clean clone checked out at its commit, with
an empty build folder, by ``make signoff``.

Release 6.2
===========

6.2.1 What changed
------------------

Version 6.2 changes how the routed stage's final timing and the timing
models read a gate whose inputs carry one signal, and adds a bench and two
planted faults for a core reset in mid-traffic. It changes no RTL, no
locked bench or test case, no constraint and no layout. In 6.1 the views
check of ``spe_parity`` failed two items, so ``make signoff`` ended with
status 2: the layout tool timed two inputs of one ``OA332x1`` gate on the
worst path as switching together and gave it 12.5 ps more than sign-off
and flat timing give (run record r29, section 2). The routed stage's final
timing and the timing model sessions now read such inputs one at a time,
as sign-off does, and the repairs keep the tool's more pessimistic reading,
so the layouts of all four are those of 6.1 to the bit. Reading every
session that way changed every layout, and the clock reports of
``spe_square`` and ``spe_parity`` then failed, so that was taken back.

The bench ``tb/spe_restart_tb.sv`` pulls the core reset in mid-traffic and
offers both ports noise with valid high up to and including the edge at
which the reset ends, then loads a token and checks one row a lane. A
capture-side ready register left out of the core reset, in the load port or
in the weight port, passed all runs of ``tb/spe_tb.sv``; both are now
planted by the faults check of every configuration and fail this bench
(r29, section 3). It runs as an extra bench of all four and as ``make
restart-check``, and CI runs the faults check.

6.2.2 Figures
-------------

On a clean checkout of ``dbc71dc`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for all four, 29 checks
each with the faults check, every project check passed, the views check 27
of 27 in each, and the run ended with status 0 (run record r29,
``runs/r29_release_6_2.rst``). The final DEF and netlist of each equal
those of 6.1, so every figure of 6.1 holds. Release 6.2 is commit
``f1037d9``, which differs from ``dbc71dc`` only in records and documents.
``signoff run`` with ``--release`` ran for each configuration on the same
build at the release commit and gave SIGNOFF PASS for all four, 30 checks
each.

6.2.3 Open and not run
----------------------

The layout's repairs time inputs of a gate that carry one signal as
switching together, and sign-off and the views time each input alone, so
no figure of the hand-off shows that effect. The derivative's register
skew is 27.7 ps, the fast grade's read path loss of 6.1 was not traced, no
view was tried in a chip top and no test patterns were generated. The bank
paths' slack, the power and the drop rest on the bank's typical-only view
and placeholder power and are estimates.

Release 6.1
===========

6.1.1 What changed
------------------

Version 6.1 changes the bank clocks, the clock gates at the late end of
each tree and the repair behind the tree in all four configurations, and
no RTL, bench or test case. In 6.0 the bank buffers were hung before the
leaf balance, which then moved the mean register clock, so the banks led
it by 25.2 to 45.3 ps at SS against the aim of 25 ps, and nothing checked
the lead. The lead is now set from the bank paths of the 6.0 sign-off: the
write-data hold at FF is the only bank class that needed repair, and the
fast grade's address setup the only class that loses with the lead and
lies within 100 ps, so the aim is 35 ps, each bank within 30 to 40 ps
(design specification, section 2.1, run record r27). The first taps aim at
the mean that the balance will leave, the taps are set again against the
balanced tree, and the routed stage sizes the bank buffers once more on its
extracted wires. The clock report fails a bank outside the range, and
``make bank-paths`` tables each bank's paths beside its lead.

The clock gates above the latest leaves try other sizes and LVT, kept as a
whole where the register spread narrows, and the repair behind the tree
aims at 25 ps of setup (40 ps in the fast grade), since at 0 ps the
standard grade's routed setup rested on whether the repair's last pass was
kept (section 7.5). Run record r26 is corrected: its CI section now quotes
a CI run on a clean clone of the 6.0 release commit whose log names the
commit (671 s).

6.1.2 Figures
-------------

On a clean checkout of ``7476508`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for all four, with every
project check passing, the clock report's skew and bank lead checks
included (run record r28, ``runs/r28_release_6_1.rst``). The views check
passed in ``spe``, ``spe_1250`` and ``spe_square`` and failed two of its 27
items in ``spe_parity`` (section 6.1.3), so the make run ended with status
2. Release 6.1 is commit ``09ca0f7``, which differs from ``7476508`` only
in records and documents. ``signoff run`` with ``--release`` ran for each
configuration on the same build at the release commit and gave SIGNOFF
PASS for all four, 29 checks each. The figures of
6.1 are given below, with those of 6.0 in parentheses.

=========================== ================ ================ ================ ================
Figure                      ``spe``          ``spe_1250``     ``spe_square``   ``spe_parity``
=========================== ================ ================ ================ ================
Bank clock lead, SS         32.3-35.1 ps     31.9-35.6 ps     30.8-37.0 ps     32.1-35.8 ps
                            (25.2-38.4)      (29.0-45.3)      (26.4-41.2)      (30.4-37.6)
Register skew, SS           19.9 (23.1) ps   20.7 (21.1) ps   20.1 (23.1) ps   27.7 (25.0) ps
Insertion delay, SS         218.4 (218.4) ps 222.7 (223.8) ps 223.6 (224.2) ps 222.7 (221.3) ps
Setup slack, SS, functional +64.1 (+50.9) ps +51.8 (+46.7) ps +59.1 (+31.0) ps +81.8 (+56.0) ps
Hold slack, FF, both modes  +7.0 (+7.4) ps   +6.6 (+7.2) ps   +7.5 (+6.7) ps   +6.4 (+8.3) ps
Read path setup, SS         +418.7 (+435.1)  +250.6 (+288.3)  +512.1 (+506.7)  +472.7 (+471.0)
Hold buffers                1,283 (1,330)    984 (952)        1,162 (1,346)    1,213 (1,177)
Clock power                 4.15 (4.16) mW   5.16 (5.16) mW   4.20 (4.18) mW   4.28 (4.26) mW
``logic_power_mw``          21.85 (21.85) mW 27.39 (27.34) mW 21.67 (21.78) mW 22.72 (22.70) mW
``cell_area_um2``           5,829.8 um2      5,828.0 um2      5,817.8 um2      6,107.0 um2
Placed cells                34,382           34,111           34,383           35,858
=========================== ================ ================ ================ ================

Every other figure of the README's tables holds as in 6.0: the cycle counts,
the mutants and coverage, the outline, the SLVT share within its limit, and
no router, DRC or LVS violation.

6.1.3 Open and not run
----------------------

The views check of ``spe_parity`` fails two items, the comparison of the
router's worst setup slack with flat timing in OpenSTA, by 5.3 and 5.6 ps
against a tolerance of 5 ps. On the worst path the router's timer adds
12.5 ps to one ``OA332x1`` gate for inputs that switch together, which
OpenSTA and sign-off do not model (run record r28, section 2). The
derivative's register skew is 27.7 ps, within the target but 2.7 ps wider
than in 6.0. No view was tried in a chip top, and no test patterns were
generated. The bank paths' slack, the power and the drop rest on the bank's
typical-only view and placeholder power and are estimates.

Release 6.0
===========

6.0.1 What changed
------------------

Version 6.0 changes the clock tree and the routed hold margin of all four
configurations, and no RTL. The tree builder left the free registers of
``clk_core`` about 14 ps ahead of the gated ones below the same buffer, and
some gated leaves well ahead of or behind the rest, so the register skew at
SS was 28.5, 34.9, 36.1 and 29.8 ps in ``spe``, ``spe_1250``,
``spe_square`` and ``spe_parity``, two of them above the target of 30 ps.
A leaf balance behind the builder now sizes each leaf of the tree, or gives
an early leaf a second buffer in front of its registers, until the register
clocks lie in the window of 14 ps that holds most of them at the tree stage.
A first pass gives the leaves inside smaller buffers, which keeps the clock
power where it was. The clock report fails a skew over 30 ps at SS, and each
sign-off configuration holds ``clock_skew_ns`` to 30 ps as a goal (design
specification, section 2.1). ``spe_parity`` also keeps a setup floor in the
balance, which holds the skew that its requantizer paths need (section 9.8).

The block keeps a hold reserve of 5 ps at FF in every mode for a top that
times it flat, as a goal of each configuration (section 4.12). Each routed
stage repairs to the reserve plus the largest loss that its own hold
correlation found on the new tree: 8.5 ps in the grades and the square and
9.0 ps in the derivative, against 4.5 ps in the grades before.

The derivative's bench adds two tests under its define: a ``PARITY_INJECT``
write inside a token's load, checked beat by beat, and a clear swept across
the recording edges of reads that lost arbitration. Interface specification
section 8.4 now says that each read in error is recorded on its own. CI runs
in three lanes side by side and includes the derivative's mutants.

6.0.2 Figures
-------------

On a clean checkout of ``e96de40`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for all four, with every
project check, the clock report's skew check and the views check passing
(run record r26, ``runs/r26_release_6_0.rst``). Release 6.0 is commit
``b9a3d76``, which differs from ``e96de40`` only in records
and documents. ``signoff run`` with ``--release`` ran for each configuration
on the same build at the release commit and gave SIGNOFF PASS for all four,
29 checks each. The figures of 6.0 are given below, with those
of 5.0 in parentheses.

=========================== ================ ================ ================ ================
Figure                      ``spe``          ``spe_1250``     ``spe_square``   ``spe_parity``
=========================== ================ ================ ================ ================
Register skew, SS           23.1 (28.5) ps   21.1 (34.9) ps   23.1 (36.1) ps   25.0 (29.8) ps
Insertion delay, SS         218.4 (216.3) ps 223.8 (222.9) ps 224.2 (223.5) ps 221.3 (220.2) ps
Setup slack, SS, functional +50.9 (+30.7) ps +46.7 (+46.9) ps +31.0 (+31.9) ps +56.0 (+29.4) ps
Hold slack, FF, both modes  +7.4 (+2.1) ps   +7.2 (+2.9) ps   +6.7 (+6.7) ps   +8.3 (+6.5) ps
Routed hold margin          8.5 (4.5) ps     8.5 (4.5) ps     8.5 (8.5) ps     9.0 (8.5) ps
Hold buffers                1,330 (1,195)    952 (837)        1,346 (1,419)    1,177 (1,193)
Clock power                 4.16 (4.13) mW   5.16 (5.17) mW   4.18 (4.22) mW   4.26 (4.26) mW
``logic_power_mw``          21.85 (21.82) mW 27.34 (27.39) mW 21.78 (21.77) mW 22.70 (22.64) mW
``cell_area_um2``           5,835.0 um2      5,834.5 um2      5,837.8 um2      6,099.8 um2
Placed cells                34,449           34,092           34,536           35,818
Static IR drop              10.3 mV          14.5 mV          9.5 mV           10.1 mV
=========================== ================ ================ ================ ================

Every other figure of the README's tables holds as in 5.0: the cycle counts,
the mutants and coverage, the outline, the SLVT share within its limit, and
no router, DRC or LVS violation.

6.0.3 Open and not run
----------------------

Leaves right behind a slow clock gate set the late end of every tree, and
no size of the cells around them makes them earlier. The bank clocks lead
the mean register clock by 32.3 to 34.8 ps at SS against the aim of 25 ps,
2 to 5 ps more than in 5.0, because the balance lifts the early registers
after the bank buffers are hung. No view was tried in a
chip top, and no test patterns were generated. The bank paths' slack, the
power and the drop rest on the bank's typical-only view and placeholder
power and are estimates.

Release 5.0
===========

5.0.1 What changed
------------------

Version 5.0 adds the parity-protected derivative ``spe_parity``: the
standard grade at 1.0 GHz in its 2:1 slot with eight ``fakeram7_256x34``
banks, for a die that must detect soft errors in its activation store. Each
bank word holds the slice and an even parity bit over each 16-bit half. The
load port writes both bits with every word, and every read that feeds a
lane is checked one stage after the crossbar capture. A read in error marks
the result of its row at ``result_data[24]``, with the value sent as usual,
and is counted and recorded in the registers ``PARITY_STATUS``,
``PARITY_COUNT`` and ``PARITY_FIRST``. ``PARITY_INJECT`` makes the load
port write wrong parity, for tests in simulation and in the field. ``ID``
reads 0x53508108 (interface specification, section 8, and design
specification, section 9).

The derivative is built from the same sources with the define
``SPE_PARITY`` of its own design file (``designs/spe_parity.json``), its
own limits, configuration, constraints and settings, and ``make signoff``
builds and signs off all four configurations. Without the define the
sources synthesize to the netlists of 4.0, and the layouts of ``spe``,
``spe_1250`` and ``spe_square`` are those of 4.0 byte for byte. The bench
adds the derivative's tests under the define inside its twelve runs, the
reference model gains a parity option and a parity case, and the grades'
runs print the same lines as before. The floorplan check holds the placed
banks to the limits' macro, and synthesis, equivalence and the simulations
take the grade's bank and defines. The square's register skew of 36.1 ps
was traced to the ungated registers arriving ahead of the gated ones
(run record r23), and its layout is kept.

5.0.2 Figures
-------------

On a clean checkout of ``1dd96f2`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for all four, with every
project check and the views check passing (run record r24,
``runs/r24_release_5_0.rst``). Release 5.0 is commit ``7bd1825``, which differs from ``1dd96f2`` only in records and documents.
``signoff run`` with ``--release`` ran for each configuration on the same
build at the release commit and gave SIGNOFF PASS for all four, 29 checks
each. The derivative's figures are given below beside those of ``spe``.

============================== ======================== ======================== ========================
Figure                         Limit or goal            ``spe``                  ``spe_parity``
============================== ======================== ======================== ========================
Sign-off, ``make signoff``     SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS
Sign-off, ``--release``        SIGNOFF PASS             SIGNOFF PASS, 29 checks  SIGNOFF PASS, 29 checks
Banks                          as the limits            ``fakeram7_256x32``      ``fakeram7_256x34``
Setup slack, SS, functional    at least 0               +30.7 ps                 +29.4 ps
Hold slack, FF                 at least 0               +2.1 ps                  +6.5 ps
Setup slack, SS, shift         at least 0 at 10 ns      +158.2 ps                +146.4 ps
Placed cells                   at most 70,000           34,308                   35,771
Hold buffers                   1,500, 1,545             1,195                    1,193
``cell_area_um2``              5,900, 6,125             5,835.3 um2              6,099.8 um2
``logic_power_mw``             22.0, 22.8               21.82 mW                 22.64 mW
Static IR drop                 at most 3%               10.2 mV                  10.1 mV
``bench_cycles_loading``       at most 17,536           16,598 (16.60 us)        16,598 (16.60 us)
Slice placement                at least 90%             100% of 2,192            100% of 2,400
Mutants, coverage              85% / 70%, 90%           100%, 100%               100%, 100%
Router violations, DRC, LVS    none                     none                     none
============================== ======================== ======================== ========================

5.0.3 Open and not run
----------------------

Hold at FF stays +2.1 ps and +2.9 ps in the grades, whose layouts are
those of 3.0. The square's register skew stays 36.1 ps at SS, above the
tree's target of 30 ps, with setup and hold met. The derivative's mutants
run in ``make signoff``, not in CI. No view was tried in a chip top, and
no test patterns were generated. The bank paths' slack, the power and the
drop rest on the bank's typical-only view and placeholder power and are
estimates.

Release 4.0
===========

4.0.1 What changed
------------------

Version 4.0 adds the square-outline derivative ``spe_square``: the standard
grade at 1.0 GHz in a square die of 120.96 um a side (14,631 um2), for a
die whose slots are 1:1. It has the RTL, ports, pin edges, function,
clocks, modes and constraints of ``spe``, its own locked limits with the
square outline as goals, and its own layout, views and build folder.
``make signoff`` builds and signs off ``spe``, ``spe_1250`` and
``spe_square`` in turn (design specification, section 8).

The derivative's banks stand in two rows of four, the south row flipped
and the north row unflipped, so that the read pins of all eight face one
crossbar band between the rows. One row of eight, the first arrangement,
left channels of 4.33 um that could not hold a lane's slices beside its
read pins, and failed placement by 54.7 ps (run record r20). The routed
stage repairs hold to 8.5 ps in the derivative, against 4.5 ps in the
grades, and its M7 straps start at 0.7 of their pitch so that a strap of
each net crosses every bank, which took the VDD drop of its east banks from
13.2 to 9.5 mV. The floorplan and slice scripts take the bank rows from settings,
and with the defaults lay out ``spe`` and ``spe_1250`` byte for byte as in
3.0.1. The floorplan check also holds each configuration's outline to the
goals of its limits. No RTL, bench or test changed.

4.0.2 Figures
-------------

On a clean checkout of ``9ee2ac6`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for all three, with every
project check and the views check passing (run record r21,
``runs/r21_release_4_0.rst``). A first record at ``9f04735`` and its commit
``c218311`` were superseded by the grid fix. The final DEF and netlist of ``spe`` and
``spe_1250`` are those of 3.0.1. Release 4.0 is commit ``888c08a``, which differs from ``9ee2ac6`` only in records and documents.
``signoff run`` with ``--release`` ran for each configuration on the same
build at the release commit and gave SIGNOFF PASS for all three, 29 checks
each. The derivative's figures are given below beside those of ``spe``.

============================== ======================== ======================== ========================
Figure                         Limit                    ``spe``                  ``spe_square``
============================== ======================== ======================== ========================
Sign-off, ``make signoff``     SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS
Sign-off, ``--release``        SIGNOFF PASS             SIGNOFF PASS, 29 checks  SIGNOFF PASS, 29 checks
Outline                        square within 1%         171.18 x 85.59 um        120.96 x 120.96 um
                               (derivative)
Setup slack, SS, functional    at least 0               +30.7 ps                 +31.9 ps
Hold slack, FF                 at least 0               +2.1 ps                  +6.7 ps
Setup slack, SS, shift         at least 0 at 10 ns      +158.2 ps                +160.6 ps
Placed cells                   at most 70,000           34,308                   34,584
Hold buffers                   at most 1,500            1,195                    1,419
``cell_area_um2``              5,900                    5,835.3 um2              5,835.5 um2
``logic_power_mw``             22.0                     21.82 mW                 21.77 mW
Static IR drop                 at most 3%               10.2 mV                  9.5 mV
``bench_cycles_loading``       at most 17,536           16,598 (16.60 us)        16,598 (16.60 us)
Mutants, coverage              85% / 70%, 90%           100%, 100%               100%, 100%
Router violations, DRC, LVS    none                     none                     none
============================== ======================== ======================== ========================

4.0.3 Open and not run
----------------------

Hold at FF stays +2.1 ps and +2.9 ps in the grades, whose layouts are
those of 3.0. The derivative's register skew is 36.1 ps at SS, above the
tree's target of 30 ps, with setup and hold met. No view was
tried in a chip top, and no test patterns were generated. The bank paths'
slack, the power and the drop rest on the bank's typical-only view and
placeholder power and are estimates.

4.0.4 Rebuilding
----------------

A clean checkout of the release commit with an empty build folder, then
``make signoff``, rebuilds the layouts of all three, their checks and
views, and signs them off.

Release 3.0.1
=============

3.0.1.1 What changed
--------------------

Version 3.0.1 signs off both grades. It changes no RTL, flow or setting,
and rebuilds the layouts and views of 3.0 unchanged.

The bench's set-at-clear sweep of ``+test=registers`` now takes its boundary
from both clock periods, ``CLEAR_DELAY`` x ``hclk_period_ns`` /
``core_period_ns`` core cycles behind the busy sweep's, where 3.0 assumed
two core cycles to each ``hclk`` cycle. Each offset starts at an ``hclk``
edge with the busy sweep's phase against ``clk_core``. The sweep fails,
saying why, on a pair of periods that puts the boundary between core edges
or outside the cases that its derivation covers (design specification,
section 7.11). The fast
grade's bench, gate-level runs, coverage and mutants therefore pass at
0.8 ns, the five pending items of 3.0 are gone, and so is ``make
ratio-check``. CI runs the bench of both grades.

Each grade's clock periods and port shares stand once, in
``constraints/grades.json``, and each mode's lines once, in a template that
both grades share. ``make constraints`` writes the four constraint files
from them with the commands of 3.0, and ``make constraints-check`` fails
where a file, a sign-off port budget, a limit's functional share or a
design file's clock differs from the table (design specification, section
7.2).

The hold margin correlation of section 4.11 of the design specification was
repeated on the fast grade. Its margins hold, so the layout is unchanged
(section 7.10).

3.0.1.2 Figures
---------------

On a clean checkout of ``bbabfa3`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for both grades, with
every project check and the views check passing, and every figure equal to
release 3.0 (run record r19, ``runs/r19_release_3_0_1.rst``). The final DEF
and netlist of both grades are those of 3.0. Release 3.0.1 is commit
``9ab9318``, which differs from ``bbabfa3`` only in
records and documents. ``signoff run`` with
``--release`` ran for each grade on the same build at the release commit
and gave SIGNOFF PASS for both, 29 checks each.

============================== ======================== ======================== ========================
Figure                         Limit                    ``spe``                  ``spe_1250``
============================== ======================== ======================== ========================
Sign-off, ``make signoff``     SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS
Sign-off, ``--release``        SIGNOFF PASS             SIGNOFF PASS, 29 checks  SIGNOFF PASS, 29 checks
Setup slack, SS, functional    at least 0               +30.7 ps at 1.0 ns       +46.9 ps at 0.8 ns
Hold slack, FF                 at least 0               +2.1 ps                  +2.9 ps
Setup slack, SS, shift         at least 0 at 10 ns      +158.2 ps                +61.7 ps
Placed cells                   at most 70,000           34,308                   33,961
Hold buffers                   at most 1,500            1,195                    837
``cell_area_um2``              5,900 / 6,400            5,835.3 um2              5,819.4 um2
``logic_power_mw``             22.0 / 29.0              21.82 mW                 27.39 mW
Static IR drop                 at most 3%               1.45% (10.2 mV)          2.06% (14.4 mV)
``bench_cycles_loading``       at most 17,536           16,598 (16.60 us)        16,598 (13.28 us)
Mutants, coverage              85% / 70%, 90%           100%, 100%               100%, 100% at 0.8 ns
Router violations, DRC, LVS    none                     none                     none
============================== ======================== ======================== ========================

3.0.1.3 Open and not run
------------------------

Hold at FF is +2.1 ps and +2.9 ps, within the repair margins but thin for a
top that times the block flat. The views were not tried in a chip top, and
no test patterns were generated. The bank macro keeps its typical-only
timing view and placeholder power, so the bank paths' slack, the power and
the drop are estimates.

3.0.1.4 Rebuilding
------------------

A clean checkout of the release commit with an empty build folder, then
``make signoff``, rebuilds the layouts of both grades, their checks and
views, and signs them off.

Release 3.0
===========

3.0.1 What changed
------------------

Version 3.0 adds a fast speed grade, ``spe_1250``, which closes ``clk_core``
at 1.25 GHz (0.8 ns), beside the standard grade ``spe`` at 1.0 GHz. Both are
built from the same RTL, ports, outline and function, each with its own
constraints, sign-off configuration and build folder, and ``make signoff``
builds and signs off both (design specification, section 7). The fast
grade's port budgets keep their share of the shorter cycle, and its layout
repair keeps a setup margin of 25 ps. Nothing changed at the ports or
registers.

The lane accumulator adds the 18-bit tree sum with a Sklansky prefix adder
and forms the upper 14 bits as the accumulator, one more or one less, in
place of ``+``. The first-vector select clears the operand ahead of the
adder. The adder is proved equal to ``+`` for every input. In the fast
grade it gains 37 ps in the loop against ``+`` (run record r17, E8). The M8
and M9 supply straps are at 10.8 um in both grades, against 21.6 um in 2.0,
which took the drop of the standard grade from 2.33% to 1.45%.

3.0.2 Views
-----------

Each grade has its own set of views in ``build/spe/views`` or
``build/spe_1250/views``, with the same files and the cell name ``spe``. A
chip uses one grade. The integration notes give the figures of both.

3.0.3 Figures
-------------

Release 3.0 is commit ``2c54d7f``. On a clean checkout of ``2b9be56``, which
differs from it only in records and documents, ``make signoff`` recorded
both grades, and ``signoff run`` with ``--release`` ran for each on the same
build at the release commit (release run r18, ``runs/r18_release_3_0.rst``).
The main figures are given in the following table.

============================== ======================== ======================== ========================
Figure                         Limit                    ``spe``                  ``spe_1250``
============================== ======================== ======================== ========================
Sign-off, ``make signoff``     SIGNOFF PASS             SIGNOFF PASS             SIGNOFF OPEN (pending)
Sign-off, ``--release``        SIGNOFF PASS             SIGNOFF PASS, 29 checks          SIGNOFF FAIL (pending)
Setup slack, SS, functional    at least 0               +30.7 ps at 1.0 ns       +46.9 ps at 0.8 ns
Hold slack, FF                 at least 0               +2.1 ps                  +2.9 ps
Setup slack, SS, shift         at least 0 at 10 ns      +158.2 ps                +61.7 ps
Placed cells                   at most 70,000           34,308                   33,961
Hold buffers                   at most 1,500            1,195                    837
``cell_area_um2``              5,900 / 6,400            5,835.3 um2              5,819.4 um2
``logic_power_mw``             22.0 / 29.0              21.82 mW                 27.39 mW
Power, TT, workload            none                     76.99 mW                 96.08 mW
Static IR drop                 at most 3%               1.45% (10.2 mV)          2.06% (14.4 mV)
``die_area_um2``               at most 14,652           14,651                   14,651
``bench_cycles_loading``       at most 17,536           16,598                   16,598
Router violations, DRC, LVS    none                     none                     none
============================== ======================== ======================== ========================

3.0.4 Open and not run
----------------------

The locked bench's set-at-clear sweep of ``+test=registers`` assumes two
core cycles per ``hclk`` cycle and fails the fast grade at 0.8 ns, where
there are 2.5. With it the fast grade's gate-level runs, coverage and
mutants stand open in ``signoff/pending``, its sign-off ends OPEN and its
release bar is not met. ``make ratio-check`` runs the same test with the
boundary taken from both periods, and passes in both grades (design
specification, section 7.11). The views were not tried in a chip top, and no
test patterns were generated. The bank macro keeps its typical-only timing
view and placeholder power, so the bank paths' slack, the power and the
drop are estimates.

3.0.5 Rebuilding
----------------

A clean checkout of the release commit with an empty build folder, then
``make signoff``, rebuilds the layouts of both grades, their checks and
views, and signs them off.

Release 2.0
===========

2.0.1 What changed
------------------

Version 2.0 has the function of 1.1 at the same ports and registers. The
saturation flag and the revision field of ``ID`` are part of the RTL, with the
flag register on a scan chain, and review case C6 is fixed (design review,
section 2). Lane control's row header fields and vector count and the bank
arbiters' round-robin pointer are clock-gated (design specification, section
2.4), which leaves 441 registers clocked straight from the tree.

The block is laid out afresh from these sources in the frozen outline of
171.18 x 85.59 um. The scan chains are stitched again once the clock tree is
built, in the order of its leaves, hold is repaired last on the routed
block's extracted wires, constant outputs are tied at their pins and the
clock tree's root cell is a BUFx6f (run record r15). The hold buffers fell
from 3,682 to 877 against the fresh layout of the 1.1 sources (r13), the
cell area from 6,068.9 to 5,757.8 um2 and the power at the workload from
78.0 to 76.5 mW.

2.0.2 Views
-----------

The views gain timing models of the shift mode at SS and FF
(``spe_shift_SS.lib``, ``spe_shift_FF.lib``), which hold the setup and hold
of every scan input and of ``scan_enable`` on both clocks and the clock to
output of every scan output. The integration notes (section 2.3) say which
model serves which mode and corner. Every model is written without the
driving cells of the constraints, and carries no derate.

2.0.3 Figures
-------------

Release 2.0 is commit ``e3d70aa``. On a clean checkout of ``14829f8``, which
differs from it only in records and documents, ``make signoff`` printed
SIGNOFF PASS and recorded its figures, and ``signoff run signoff/spe.toml
--release`` on the same build at ``e3d70aa`` printed SIGNOFF PASS with the
lock compared, every goal met and the figures within 2% of the record
(release run r16, ``runs/r16_release_2_0.rst``). The main figures are given
in the following table.

============================== ============================ ==================
Figure                         Limit                        Result
============================== ============================ ==================
Setup slack, SS, functional    at least 0 at 1.0 ns         +31.6 ps
Hold slack, FF                 at least 0                   +2.6 ps
Setup slack, SS, shift         at least 0 at 10 ns          +161.8 ps
Placed cells                   at most 70,000               33,289
Hold buffers                   at most 1,500                877
``cell_area_um2``              at most 5,900                5,757.8 um2
``logic_power_mw``             at most 22.0                 21.32 mW
Power, TT, workload            none                         76.48 mW
Static IR drop, VDD            at most 3%                   2.33% (16.3 mV)
``die_area_um2``               at most 14,652               14,651
``bench_cycles_loading``       at most 17,536               16,598
Mutants                        26 of 30, 14 of 20           30 of 30, 20 of 20
Router violations, DRC, LVS    none                         none
============================== ============================ ==================

2.0.4 Not run
-------------

The views were not tried in a chip top, and no test patterns were generated.
The bank macro keeps its typical-only timing view and placeholder power, so
the bank paths' slack, the power and the drop are estimates as in 1.0.

2.0.5 Rebuilding
----------------

A clean checkout of ``e3d70aa`` with an empty build folder, then ``make
signoff``, rebuilds the layout, its checks and views and signs it off.

Release 1.1
===========

1.1.1 What changed
------------------

Version 1.1 adds two register changes (interface specification, section 6.2).
``STATUS`` bit 12, ``saturated``, is a sticky W1C flag that a row sets when its
rounded quotient lies outside -128 to 127. ``ID`` carries the revision in bits
15:8 and reads 0x53500108, against 0x53500008 in 1.0. Nothing else at the
ports or registers changed.

1.1.2 Scope of the change
-------------------------

The change is metal-only. ``make`` rebuilt the 1.0 layout from the released
RTL and scripts and checked its routed and final DEF against the release's
hashes. The ECO script then rewired 34 spares of the register and result
groups and rerouted the 70 nets that it touched on M1 to M6. The sign-off
configuration of the change held the 1.0 layout frozen: no cell was added,
removed, moved or resized, pins, outline, placement, base layers and clock
tree were unchanged, M7 and the supply layers were unchanged, and 71 nets were
rerouted against a bound of 80. The 1.1 RTL, bench and model were a patch,
and the RTL was synthesized only as the reference for equivalence.

1.1.3 Logic and spares
----------------------

The script found every register by its RTL name, every spare by its group and
cell, and the core reset by tracing its buffer tree. The registers entered
the change through their QN pins, because the scan flops have no Q, which
relies on synthesis keeping every register at its RTL polarity. The address
decode, the read data terms and the clear were built in the register group,
beside the bridge. The clip detection and the flag were built in the result
group, beside the requantizer's stage 3 registers. A quotient ``q`` was taken
as clipped when it lay outside the 9-bit range or when its bits 8 and 7
differed, except where rounding added one to a quotient whose low seven bits
were all ones, which takes 127 out of range and brings -129 back to -128. The
flag was set when the stage 4 clock gate's enable was high, which is the
cycle in which a row moves into stage 4, and its reset came from the core
reset tree.

The flag register was a spare DFFHQNx1 of the result group, off the scan
chains, since stitching it would have changed a chain and every pattern of
it for one register. About 20 of the new cells were observed only through
it and need two capture pulses. The two nets between the groups were held to
M4 to M6, so that M7 and the grid above kept their 1.0 masks. The change took
18 spares of the register group and 16 of the result group, and 318 of the
352 spares stayed free. The worst new setup path, the core reset into the
flag, had about 290 ps of slack at SS, and the worst new hold path about
43 ps at FF.

1.1.4 Figures
-------------

Release 1.1 is commit ``655afe1``. On a clean checkout of it, ``make
signoff`` printed SIGNOFF PASS for the 1.0 layout and for the 1.1 change, and
``signoff run signoff/spe_eco1.toml --release`` (a configuration of that
commit) printed SIGNOFF PASS with the
lock compared, every goal met and the figures within 2% of the recorded run
r11 (release run r12, ``runs/r12_release_1_1.rst``). The main figures are
given in the following table.

============================== ============================ ==================
Figure                         Limit                        Result
============================== ============================ ==================
Setup slack, SS, functional    at least 0 at 1.0 ns         +34.4 ps
Hold slack, FF                 at least 0                   +8.4 ps
Worst new path, setup, SS      at least 0                   +293.9 ps
Worst new path, hold, FF       at least 0                   +43.1 ps
Cells added, removed, moved,   0 each                       0 each
resized
Nets rerouted                  at most 80                   71
Placed cells                   at most 70,000               36,415
Static IR drop, VDD            at most 3%                   2.35% (16.4 mV)
Power, TT, workload            none                         78.4 mW
``bench_cycles_loading``       at most 17,536               16,598
Mutants                        26 of 30, 14 of 20           30 of 30, 20 of 20
Router violations, DRC, LVS    none                         none
============================== ============================ ==================

1.1.5 Not run
-------------

The flag register is off the scan chains, and no pattern set was generated
for the new cells, which need two capture pulses. The views of 1.1 were not
tried in a chip top, as for 1.0. Review case C6 is not changed by the patch.

1.1.6 Rebuilding
----------------

Main no longer builds the 1.0 database, so the 1.1 change is rebuilt from its
own commit. A clean checkout of ``655afe1`` with an empty build folder, then
``make signoff``, rebuilds the 1.0 layout, makes the change and signs off
both.

Release 1.0
===========

1.0.1 Design
------------

``spe`` computes rows of a Q, K or V projection of an attention layer. Eight
lanes multiply pruned INT8 weight vectors against a 4,096-element INT8 token
held in eight 256x32 SRAM banks, accumulate in 32 bits and return each row
through a shared requantizer as INT8 with its row index. The block runs at
1.0 GHz on ``clk_core``, with an AHB-Lite register port on ``hclk`` at
500 MHz, asynchronous to ``clk_core``. It is hardened as one flat ASAP7 block
of 171.18 um by 85.59 um, with full scan in 16 chains, clock-gated lanes and
352 spare cells for metal-only fixes.

Release 1.0 is commit ``5c310f7``, with the RTL frozen at commit
``c1d3579``. The figures in this note come from its release run r09
(``runs/r09_release.rst``): ``make signoff`` and then ``signoff run
signoff/spe.toml --release`` on a clean checkout with an empty build folder.
They equal those of the recorded run r08 (``runs/signoff.csv``), whose
routed layout is byte for byte the same.

1.0.2 Views
-----------

``make views`` writes the hand-off views to ``build/spe/views`` from the final
layout, and ``make views-check`` checks them against it. The views are listed
in the following table. Their use at the chip top is described in the
integration notes.

================= ==========================================================
File              Contents
================= ==========================================================
``spe.gds``       layout, with an empty ``fakeram7_256x32`` cell
``spe.lef``       abstract with the outline, 641 signal pins and the M9
                  supply pins
``spe.v``         final netlist, spare cells included
``spe_SS.lib``    timing model at SS, 0.63 V, 100 C
``spe_FF.lib``    timing model at FF, 0.77 V, 0 C
``spe.spef``      parasitics of the final layout
``spe.sdc``       functional constraints
``spe_shift.sdc`` scan shift constraints
================= ==========================================================

A clean checkout builds every view and the whole sign-off with the installed
tools by one command, ``make signoff``, in about 22 minutes on 15 cores. The
tools and their versions are listed in ``tools/README.rst``.

1.0.3 Sign-off
--------------

The sign-off command of the project judged the layout SIGNOFF PASS in both
modes (functional and scan shift) at SS, TT and FF, once in ``make signoff``
and once under the release bars, each with 29 checks passed, the locked
limits compared and every goal met. The main figures are given in the
following table.

============================== ============================ ==================
Figure                         Limit                        Result
============================== ============================ ==================
Setup slack, SS, functional    at least 0 at 1.0 ns         +34.4 ps
Hold slack, FF                 at least 0                   +8.4 ps
Placed cells                   at most 70,000               36,415
``die_area_um2``               at most 14,652               14,651
Static IR drop, VDD            at most 3%                   2.35% (16.4 mV)
Power, TT, workload            none                         78.4 mW
``bench_cycles``               at most 16,512               16,471
``bench_cycles_loading``       at most 17,536               16,598
Clock slew at TT               at most 60 ps                27.1 ps
SLVT share                     at most 35%                  4.7%
Router violations, DRC, LVS    none                         none
============================== ============================ ==================

1.0.4 Known limits
------------------

The bank macro has a typical timing view only and no layout or power view in
the kit. Paths into and out of the banks are timed with that view derated by
10% at every corner, and the bank power is the view's tables plus 4 mW for
each bank, so the slack of those paths, the power and the static drop are
estimates. The kit has no antenna rules and no LVS deck, so the sign-off
traced the GDS's metal to the cells' pins and extracted no devices. The views
were not tried in a chip top, and no timing models of the shift mode were
made. Review case C6 (design review, section 2) was open in 1.0 and 1.1. It
concerns a simulation assertion only and is fixed in the sources after 1.1.

1.0.5 Rebuilding
----------------

A clean checkout of ``5c310f7`` with an empty build folder, then ``make
signoff``, rebuilds the 1.0 layout and signs it off.
