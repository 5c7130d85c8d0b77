.. ============================================================================
.. r22_parity_derivative.rst
.. Trial synthesis, layouts and sign-off runs of spe_parity
.. ============================================================================

====================================================
r22: trial synthesis and layouts of ``spe_parity``
====================================================

1. Runs
=======

The parity derivative (design specification, section 9) was synthesized
and laid out from the sources with the define ``SPE_PARITY`` and the
settings of ``flow/grade_spe_parity.mk``. Every layout ran on 8 threads with
seed 17, each in a build folder of its own. The runs of this record were:

- the trial synthesis of the derivative and of ``spe`` from the RTL of
  ``777e8b1`` (section 2);
- the synthesis of ``spe``, ``spe_1250`` and ``spe_square`` without the
  define after each RTL change, against the netlists of 4.0 (section 3);
- a trial layout from the same RTL with the grades' hold margin of 4.5 ps,
  judged at placement and global route, then routed and signed off for the
  layout and timing checks alone, and read by ``make diagnosis`` for the hold
  correlation (section 4);
- ``make signoff-grade`` for ``GRADE=spe_parity`` at ``f973280`` and, after
  the check register's gate, at ``59a5124`` (section 5);
- the derivative's lock, design, bench, coverage and mutant checks at each
  RTL change, and the bench of both grades before and after the bench's
  changes (section 6);
- the floorplan check on a wrong bank master and CI at ``f973280``
  (section 7).

2. Trial synthesis
==================

The derivative was synthesized with the script and constraints of ``spe``.
Its figures against those of ``spe`` are given in the following table. They
set the derivative's goals (design specification, section 9.6).

========================== ============ ============== ==============
Figure                     ``spe``      ``spe_parity`` difference
========================== ============ ============== ==============
cells                      30,020       30,936         +916 (3.05%)
registers                  8,470        8,872          +402
clock gates                176          179            +3
area, banks included       7,536.2 um2  7,910.3 um2    +374.1 um2
area without banks         4,727.2 um2  4,909.7 um2    +182.5 um2
========================== ============ ============== ==============

The 402 registers are 38 in each lane (the issue, capture and check
registers' word and bank, the two parity bits of the capture register, the
check bits and the error bits of E6 to E9), 16 parity bits in the load
port's write stage, 14 marks in the result path and 68 in the parity
registers. The synthesis estimate's worst paths stayed those of ``spe``,
requantizer stage 1 from the result chain, with no new register among the
50 worst endpoints.

3. Netlists of the grades
=========================

After every RTL change the three configurations were synthesized without
the define. Their netlists kept the sha256 of 4.0 (``256909bc...`` for
``spe`` and ``spe_square``, ``b22934ef...`` for ``spe_1250``). A layout of
all three from ``7ec900b``, with the changed synthesis, slice check and
floorplan check scripts, gave final DEFs and netlists byte for byte those of
4.0 (``802958b9``, ``1efcfd90``, ``a806cad0``, ``01ce7823``, ``cc7b6fd6``,
``9608de03``). The release run checks them again (run record r24).

4. Trial layout
===============

The banks are 8.93 um wide, so the floorplan put them 21.13 um apart as in
``spe`` with channels of 10.04 um between the halos. The slice script placed
all 300 registers of every lane::

  lane 0  channel 1.080 to 12.198 um  placed 300  missed 0
  lane 7  channel 150.053 to 160.090 um  placed 300  missed 0

The figures at placement and global route are given in the following table
beside those of the release layout of ``spe``. ``make read-path`` gives the
worst slack into each lane's capture register through a bank's read pin at
placement, with ideal clocks and the placement estimate.

=================================== ============== ==============
Figure                              ``spe``        trial
=================================== ============== ==============
placement, worst setup              +61.0 ps       +22.5 ps
read path, worst lane               +423.9 ps      +438.8 ps
read path, lanes                    423.9 - 498.4  438.8 - 508.7
global route, setup SS              +19.9 ps       +17.6 ps
global route, hold FF               +0.1 ps        +0.5 ps
global route, edges over capacity   1              2
cells at global route               34,266         35,086
=================================== ============== ==============

The placement's worst path was the adder tree of lane 5 in both, whose
ripple of full adders the trial synthesis had built longer. It fell in line
at global route. The read path kept its class: the two extra bits leave the
worst lane 15 ps better, within the spread of the lanes. The edges over
the adjusted capacity had free tracks, and none was short of tracks. The
read data of the eight banks spans 19,777 um of half perimeter in the
release layout against 17,092 um in ``spe`` (``make crossbar-wires``), 16%
more for 6% more wires. The tile pitch is that of ``spe``, so the rest comes
from where global placement put the lanes' select muxes, which was not
traced further. The read path kept its slack with it.

The trial was routed and signed off for the layout and timing checks
alone (17 passed, antenna not applicable). Setup was +34.1 ps at SS and hold
+2.2 ps at FF. The hold correlation of ``make diagnosis`` read::

  (d)-(e) sign-off - hold               602   -0.28    1.05   -3.00   -2.74   -2.17    6.70
  all, (e) < 15 ps: (d)-(e)             824   -0.22    0.89   -3.57   -2.62   -1.69    7.36

The largest loss from the routed stage to sign-off among endpoints within
15 ps of the limit was 3.57 ps, so the derivative's routed stage repairs to
8.5 ps as the square's does, which keeps about 5 ps at FF.

5. Sign-off runs
================

The first whole run, at ``f973280`` with the 8.5 ps margin, passed every
check but two::

  FAIL  goals        10 of 11 items passed, 0 s
          fail logic_power_mw: 22.919 (at most 22.8)
  ERROR record       0 of 1 items passed, 0 s

The record check needs the derivative's row in ``runs/signoff.csv``, which
the release run writes. The power tables of ``make diagnosis`` put the
derivative's 1.09 mW over ``spe`` in the lane datapaths (11.61 to 12.77
mW), of which 0.64 mW in gated registers and 0.26 mW in the clock tree's
buffers. The new lane registers were clocked at every vector. The word and
bank of the check register are needed only with an error, so the check
register was given a gate of its own that opens at a read in error or to
clear an error that it holds (``59a5124``). The second run then passed
every check but the record:

=================================== ============== ============== ==============
Figure                              ``spe`` (r21)  ``f973280``    ``59a5124``
=================================== ============== ============== ==============
setup slack, SS                     +30.7 ps       +34.1 ps       +29.4 ps
hold slack, FF                      +2.1 ps        +7.3 ps        +6.5 ps
synthesized cells                   30,012         30,928         31,427
cell area                           5,835.3 um2    6,055.0 um2    6,099.8 um2
``logic_power_mw`` (goal)           21.82 (22.0)   22.92 (22.8)   22.64 (22.8)
hold buffers (goal)                 1,195 (1,500)  1,159 (1,545)  1,193 (1,545)
static drop                         10.2 mV        9.9 mV         10.1 mV
register skew, SS                   28.5 ps        29.5 ps        29.8 ps
=================================== ============== ============== ==============

The gate changed the synthesis beyond the check register: the netlist has
499 cells more and its estimate of the worst path moved from -67.2 to -28.6
ps, so the cell area rose by 45 um2, within the goal of 6,125 um2.

6. Function
===========

The derivative's lock, design, bench, coverage and mutant checks passed at
each RTL change. At ``59a5124`` the twelve runs took 5.2 s of simulation,
coverage was 100% of lines and branches, and every mutant of both draws
was caught.

The grades' benches were run at 4.0 (``v4.0``) and at ``f973280``, at
1.0 ns with ``signoff/spe.toml`` and at 0.8 ns with
``signoff/spe_1250.toml``. Every line that the bench prints was the same in
all 24 run logs. Each log differs only in the four lines that the
simulator adds at the end, which give the line of the bench's ``$finish``
and the run's wall time::

  b10 run.test=workload.log bench_lines=15 same; simulator_lines=4
  b08 run.test=requant.log bench_lines=26 same; simulator_lines=4

7. Checks of the checks
=======================

The floorplan check gained a ``bank_master`` item, which holds the placed
banks to the macro that the limits give power for. On the placed layout of
``spe`` against the derivative's limits it failed::

  FAIL  bank_master                  settings fakeram7_256x32, placed fakeram7_256x32, limits fakeram7_256x34
  floorplan check: FAIL (1)

In CI at ``f973280`` the same check failed the derivative on utilization,
56.64% of the core against the 54% of ``spe``, since the frozen rows hold
the wider banks and the parity logic. The derivative's settings now hold it
to 57% (design specification, section 9.5). That CI run took 1,254 s beside
two sign-off runs, with the derivative's mutants in it. They moved to ``make
signoff``.

8. Not run
==========

The derivative's own layout was not tried at another seed or thread count,
and its register skew (29.8 ps) was not traced. The 8.5 ps margin rests on
one trial's correlation. Bank power and drop rest on the bank's placeholder
view and the specification's 4 mW and are estimates.
