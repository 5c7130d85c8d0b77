.. ============================================================================
.. r21_release_4_0.rst
.. Sign-off and release run of version 4.0
.. ============================================================================

==========================================
r21: sign-off and release run of version 4.0
==========================================

1. Runs
=======

Version 4.0 adds the square-outline derivative ``spe_square`` (design
specification, section 8) and keeps the RTL, bench, tests and layouts of
both grades. Every layout ran on 8 threads. The runs of this record were:

- the release run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean
  checkout of ``9f04735`` with an empty build folder, then ``--release``
  for each configuration at the release commit (sections 2 and 4);
- CI (``.ci/run``) on a clean clone of ``9f04735`` with an empty ``HOME``
  and an empty build folder, beside the release run (section 5).

2. Sign-off run
===============

``make signoff SIGNOFF_FLAGS=--record`` built and signed off ``spe``,
``spe_1250`` and ``spe_square`` in turn, from 06:00 to 06:39 (38 minutes).
Every project check passed in each: the constraints check, the four-state
reset simulation on the RTL and the synthesized netlist, the scan shift
simulation, the SLVT share, the clock gates, the hold buffers and the
routing layers, and the views check (27 of 27). The verdicts were::

  make signoff, spe         SIGNOFF PASS spe: 28 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults, record
  make signoff, spe_1250    SIGNOFF PASS spe_1250: 28 passed; not applicable:
                            frozen, antenna, rebuilt, levels, faults, record
  make signoff, spe_square  SIGNOFF PASS spe_square: 28 passed; not applicable:
                            frozen, antenna, rebuilt, levels, faults, record

The record wrote the 17 rows of ``spe_square`` into ``runs/signoff.csv`` and
left the rows of both grades as committed. The final DEF and netlist of
``spe`` and ``spe_1250`` equal, byte for byte, those of the working build of
3.0.1 (sha256 ``802958b9`` and ``1efcfd90`` for ``spe``, ``a806cad0`` and
``01ce7823`` for ``spe_1250``), and those of ``spe_square`` equal those of
the working build of r20 (``c796eb0e`` and ``6fbc2332``). The pictures in
``doc/images`` were drawn from that working build.

Sign-off's RTL comparison left 476 of 25,823 compare points of ``spe``, and
66 of ``spe_1250`` and of ``spe_square``, to 20,000 random cycles.

3. The derivative against ``spe``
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
placed cells                        34,308       34,644         +336, of which 160 more hold buffers
hold buffers                        1,195        1,355          the routed stage's 8.5 ps margin against
                                                                4.5 ps
``cell_area_um2``                   5,835.3      5,861.6        hold buffers and repair
setup, func, SS                     +30.7        +30.3          the requantizer's first stage in
                                                                ``spe``, lane 4's adder tree here
setup, func, TT / FF                +190.8 /     +183.9 /
                                    +221.0       +217.0
hold, func, SS / TT / FF            +12.7 /      +18.5 /        the larger margin at FF
                                    +8.9 / +2.1  +13.4 / +5.3
setup, shift, SS                    +158.2       +143.5         ``scan_in[5]`` to an AHB slave register
                                                                in both
wire length                         235,079      239,048        +1.7%, more vertical wiring in the
                                                                taller die: M3, M5 and M7 +19,088,
                                                                M2, M4 and M6 -15,120
power                               76.99        77.04
``logic_power_mw``                  21.82        21.90          clock power 4.29 against 4.13, from the
                                                                longer tree
``clk_core`` at the registers, SS   216.3        241.7          the tree reaches 180 um against 170 um
drop, VDD / VSS                     8.0 / 10.2   13.2 / 8.1     VDD in banks 3 and 7 at the east edge
                                                                (r20, section 5)
``bench_cycles`` /                  16,471 /     16,471 /       the same RTL
``bench_cycles_loading``            16,598       16,598
=================================== ============ ============== ==========================================

Every target of the standard grade holds in the derivative, with
``logic_power_mw`` at 21.90 against the goal of 22.0 and ``cell_area_um2``
at 5,861.6 against 5,900 as its closest figures.

4. Release runs
===============

The records and documents were committed as the release commit (tag
``v4.0``), which changes only files under ``doc/`` and ``runs/`` and the
README against ``9f04735``. The folder of section 2 was moved to that
commit with ``git pull``, and ``signoff run SIGNOFF.toml -D
build=build/GRADE --out build/GRADE/release --release`` ran for each
configuration in turn, with nothing else run in the folder in between.

5. CI
=====

CI passed in 634 s (10.6 minutes) on a clean clone of ``9f04735`` with an
empty ``HOME`` and an empty build folder, while the sign-off run of section
2 used the machine. It ran the sign-off checks of CI for the three
configurations and the flow through placement with its checks, the
equivalence of the placed netlist and the early sign-off run for each.

6. Not run
==========

No view of any configuration was tried in a chip top. The cause of the
derivative's VDD drop in its east banks was not traced.
