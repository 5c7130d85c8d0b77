.. ============================================================================
.. r21_release_4_0.rst
.. Sign-off and release run of version 4.0
.. ============================================================================

============================================
r21: sign-off and release run of version 4.0
============================================

1. Runs
=======

Version 4.0 adds the square-outline derivative ``spe_square`` (design
specification, section 8) and keeps the RTL, bench, tests and layouts of
both grades. Every layout ran on 8 threads. The runs of this record were:

- a first ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
  ``9f04735``, its release commit ``c218311`` and the start of its release
  runs, superseded by the grid fix of run record r20, section 6 (section 2);
- the release run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean
  checkout of ``9ee2ac6`` with an empty build folder, then ``--release``
  for each configuration at the release commit (sections 3 and 5);
- CI (``.ci/run``) on clean clones of ``9f04735`` and ``9ee2ac6`` with an
  empty ``HOME`` and an empty build folder, beside the sign-off runs
  (section 6).

2. First sign-off run, superseded
=================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``9f04735``
gave SIGNOFF PASS for ``spe``, ``spe_1250`` and ``spe_square`` (28 checks
each) in 38 minutes, with every project check and the views check passing.
The final DEF and netlist of ``spe`` and ``spe_1250`` equalled those of
3.0.1, and those of ``spe_square`` those of the first layout of r20. The
records were committed as ``c218311``, and ``--release`` of ``spe`` had
passed 22 checks, none failing, when the east banks' VDD drop (13.2 mV) was
traced to the M7 straps. The release runs were stopped there, and the grid fix of r20,
section 6, was committed as ``9ee2ac6``. Commit ``c218311`` is not a
release. The figures of the first layout are those of r20, section 5.

3. Sign-off run
===============

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``9ee2ac6``
with an empty build folder built and signed off ``spe``, ``spe_1250`` and
``spe_square`` in turn, from 07:00 to 07:38 (38 minutes). Every project
check passed in each: the constraints check, the four-state reset
simulation on the RTL and the synthesized netlist, the scan shift
simulation, the SLVT share, the clock gates, the hold buffers and the
routing layers, and the views check (27 of 27). The verdicts were::

  make signoff, spe         SIGNOFF PASS spe: 28 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults, record
  make signoff, spe_1250    SIGNOFF PASS spe_1250: 28 passed; not applicable:
                            frozen, antenna, rebuilt, levels, faults, record
  make signoff, spe_square  SIGNOFF PASS spe_square: 28 passed; not applicable:
                            frozen, antenna, rebuilt, levels, faults, record

The record rewrote six rows of ``spe_square`` in ``runs/signoff.csv``
against the first run (cell area, hold and setup slack, power, logic power
and wire length) and left the rows of both grades as committed. The final
DEF and netlist of ``spe`` and ``spe_1250`` equal, byte for byte, those of
the working build of 3.0.1 (sha256 ``802958b9`` and ``1efcfd90`` for
``spe``, ``a806cad0`` and ``01ce7823`` for ``spe_1250``), and those of
``spe_square`` equal those of trial C of r20 (``cc7b6fd6`` and
``9608de03``), from which the pictures in ``doc/images`` were drawn.

Sign-off's RTL comparison left 66 of 25,823 compare points of ``spe`` and
of ``spe_square``, and 624 of ``spe_1250``, to 20,000 random cycles.

4. The derivative against ``spe``
=================================

The figures of ``spe_square`` against ``spe`` (the same as in r18 and r19)
are given in the following table. Slack is in ps, power in mW at TT with the
workload, drop at TT in mV, wire length in um.

=================================== ============ ============== ==========================================
Figure                              ``spe``      ``spe_square`` Where and why it differs
=================================== ============ ============== ==========================================
die                                 171.18 x     120.96 x       the square outline of the derivative's
                                    85.59        120.96         limits, 20 um2 smaller on the row grid
synthesized cells                   30,012       30,012         the same netlist from synthesis
placed cells                        34,308       34,584         +276, of which 224 more hold buffers
hold buffers                        1,195        1,419          the routed stage's 8.5 ps margin against
                                                                4.5 ps
``cell_area_um2``                   5,835.3      5,835.5        hold buffers, offset by smaller repair
setup, func, SS                     +30.7        +31.9          the requantizer's first stage in both
setup, func, TT / FF                +190.8 /     +187.8 /
                                    +221.0       +220.4
hold, func, SS / TT / FF            +12.7 /      +19.6 /        the larger margin at FF
                                    +8.9 / +2.1  +13.9 / +6.7
setup, shift, SS                    +158.2       +160.6         ``scan_in[5]`` to an AHB slave register
                                                                in both
wire length                         235,079      232,480        -1.1%: M3, M5 and M7 +14,507, M2, M4 and
                                                                M6 -17,106 in the taller die
power                               76.99        76.91
``logic_power_mw``                  21.82        21.77          clock power 4.22 against 4.13, from the
                                                                longer tree, and less wire
``clk_core`` at the registers, SS   216.3        223.5          the tree reaches 180 um against 170 um
register skew, SS                   28.5         36.1           above the tree's target of 30 ps (r20,
                                                                section 6)
drop, VDD / VSS                     8.0 / 10.2   9.5 / 7.2      VDD highest in banks 3 and 7 at the east
                                                                edge (r20, section 6)
``bench_cycles`` /                  16,471 /     16,471 /       the same RTL
``bench_cycles_loading``            16,598       16,598
=================================== ============ ============== ==========================================

Every target of the standard grade holds in the derivative. Its closest
figures are ``logic_power_mw`` at 21.77 against the goal of 22.0, and hold
buffers at 1,419 against 1,500.

5. Release runs
===============

The records and documents were committed as the release commit
``888c08a``, which changes only files under ``doc/`` and ``runs/`` and the
README against ``9ee2ac6``. The folder of section 3 was moved to that
commit with ``git pull``, and ``signoff run SIGNOFF.toml -D
build=build/GRADE --out build/GRADE/release --release`` ran for each
configuration in turn, with nothing else run in the folder in between.
The release commit is ``888c08a``. The verdicts were::

  --release, spe            SIGNOFF PASS spe: 29 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults
  --release, spe_1250       SIGNOFF PASS spe_1250: 29 passed; not applicable:
                            frozen, antenna, rebuilt, levels, faults
  --release, spe_square     SIGNOFF PASS spe_square: 29 passed; not applicable:
                            frozen, antenna, rebuilt, levels, faults

They took about 415 s, 353 s and 367 s. Each passed the record check (18 of
18 items for the grades, 19 of 19 for the derivative), so every figure lay
within 2% of the record.

6. CI
=====

CI passed in 634 s (10.6 minutes) on a clean clone of ``9f04735`` and in
615 s (10.3 minutes) on ``9ee2ac6``, each with an empty ``HOME`` and an empty build
folder while a sign-off run used the machine. It ran the sign-off checks of
CI for the three configurations and, for each, the flow through placement
with its checks, the equivalence of the placed netlist and the early
sign-off run.

7. Not run
==========

No view of any configuration was tried in a chip top. The rise of the
derivative's register skew with the grid fix (r20, section 6) was not
traced.
