.. ============================================================================
.. r24_release_5_0.rst
.. Sign-off and release run of version 5.0
.. ============================================================================

============================================
r24: sign-off and release run of version 5.0
============================================

1. Runs
=======

Version 5.0 adds the parity-protected derivative ``spe_parity`` (design
specification, section 9) and keeps the netlists and layouts of ``spe``,
``spe_1250`` and ``spe_square``. Every layout ran on 8 threads. The runs of
this record were:

- a first ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
  ``40e6ff3``, which a full disk stopped in the third configuration
  (section 2);
- the release run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean
  checkout of ``1dd96f2`` with an empty build folder, then ``--release`` for
  each configuration at the release commit (sections 3 and 5);
- CI (``.ci/run``) on clean clones with an empty ``HOME`` and an empty build
  folder (section 6).

2. First sign-off run, stopped
==============================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``40e6ff3``
gave SIGNOFF PASS for ``spe`` and ``spe_1250`` (28 checks each, every
project check and the views check passing), and then stopped in the
sign-off of ``spe_square`` when the disk that holds the build folders was
full::

  error run: the RTL does not elaborate: %Error: Can't write file: .../spe_square/signoff/design/obj/Vspe.tree.meta.json
  OSError: [Errno 28] No space left on device: '.../spe_square/signoff/equiv'
  mkdir: cannot create directory 'build/spe_parity': No space left on device

The scratch builds of the earlier runs were removed, and the whole run was
made again from a new checkout and an empty build folder. No figure of this
record comes from the stopped run.

3. Sign-off run
===============

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``1dd96f2``
with an empty build folder built and signed off ``spe``, ``spe_1250``,
``spe_square`` and ``spe_parity`` in turn, from 12:26 to 13:15 (2,983 s).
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
  make signoff, spe_parity  SIGNOFF PASS spe_parity: 28 passed; not applicable:
                            frozen, antenna, rebuilt, levels, faults, record

The derivative's own checks read::

  scan build/spe_parity/final/spe.v: SCAN PASS: 16 chains shifted 841 cycles at 10.0 ns, ...
  GATES PASS: 7025 of 7129 registers gated by 165 clock gates (187 in the netlist), 104 ungated ...
  HOLD PASS: 1193 hold buffers, at most 1545
  slice placement final: 100.00% of 2400 lane registers, PASS

The record added the 19 rows of ``spe_parity`` to ``runs/signoff.csv`` and
left those of the other three as committed. The synthesized netlists of
the three released configurations keep the sha256 of 4.0 (``256909bc`` for
``spe`` and ``spe_square``, ``b22934ef`` for ``spe_1250``), and their final
DEFs and netlists equal those of 4.0 byte for byte (``802958b9`` and
``1efcfd90``, ``a806cad0`` and ``01ce7823``, ``cc7b6fd6`` and
``9608de03``). The derivative's final DEF and netlist (``19865040`` and
``25238e81``) equal those of the second sign-off run of r22, from which the
pictures in ``doc/images`` were drawn.

Sign-off's RTL comparison left 476 of 25,823 compare points of ``spe``, 66
of ``spe_1250`` and of ``spe_square``, and 498 of 27,045 of ``spe_parity``
to 20,000 random cycles. The set changes between runs of the same netlist
(66 for ``spe`` in r21).

4. The derivative against ``spe``
=================================

The figures of ``spe_parity`` against ``spe`` are given in the following
table. Slack is in ps, power in mW at TT with the workload, drop at TT in
mV, wire length in um.

=================================== ============ ============== ==========================================
Figure                              ``spe``      ``spe_parity`` Where and why it differs
=================================== ============ ============== ==========================================
synthesized cells                   30,012       31,427         +1,415: the parity logic (402 registers,
                                                                11 clock gates), and a synthesis that
                                                                closed the requantizer's paths otherwise
placed cells                        34,308       35,771         +1,463, the same logic with its buffers
registers                           8,470        8,872          38 a lane, 16 in the write stage, 14 in
                                                                the result path, 68 in the unit
``cell_area_um2`` (goal)            5,835.3      6,099.8        +264.6 um2 (goal 6,125, section 9.6)
                                    (5,900)      (6,125)
hold buffers (goal)                 1,195        1,193          the 8.5 ps margin against 4.5 ps, on a
                                    (1,500)      (1,545)        different tree and netlist
setup, func, SS                     +30.7        +29.4          requantizer stage 1 from the result chain
                                                                in both
setup, func, TT / FF                +190.8 /     +185.6 /
                                    +221.0       +218.4
hold, func, SS / TT / FF            +12.7 /      +22.3 /        the larger routed margin at FF
                                    +8.9 / +2.1  +12.7 / +6.5
setup, shift, SS                    +158.2       +146.4         the shift paths of a new placement
timed endpoints                     35,042       36,706         the new registers and ``result_data[24]``
wire length                         235,079      256,467        +9.1%: 6% more crossbar wires and the
                                                                word, bank and error buses of the lanes
power                               76.99        77.87
``logic_power_mw`` (goal)           21.82        22.64          the lane datapath's new registers and
                                    (22.0)       (22.8)         their clock (r22, section 5)
bank power (Liberty and 4 mW)       55.17        55.23          the 256x34 view's own figures
``clk_core`` at the registers, SS   216.3        220.2          402 more sinks
register skew, SS                   28.5         29.8           within the tree's target of 30 ps
drop, VDD / VSS                     8.0 / 10.2   10.1 / 8.5     the same grid; the largest VDD drop in
                                                                the channel west of bank 3 in both
``bench_cycles`` /                  16,471 /     16,471 /       the same cycles, held exactly by goals
``bench_cycles_loading``            16,598       16,598
=================================== ============ ============== ==========================================

Every target of the standard grade holds in the derivative. Its closest
figures are ``logic_power_mw`` at 22.64 against its goal of 22.8, and the
cell area at 6,099.8 against 6,125 um2.

5. Release runs
===============

The records and documents were committed as the release commit
``7bd1825``, which changes only the README and files under ``doc/`` and
``runs/`` against ``1dd96f2``. The folder of section 3 was moved to that
commit with ``git pull``, after its own copy of ``runs/signoff.csv``, which
the record had written with the same content, was set back. ``signoff run
SIGNOFF.toml -D build=build/GRADE --out build/GRADE/release --release``
then ran for each configuration in turn, with nothing else run in the
folder in between. The release commit is ``7bd1825``. The verdicts were::

  --release, spe            SIGNOFF PASS spe: 29 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults
  --release, spe_1250       SIGNOFF PASS spe_1250: 29 passed; not applicable:
                            frozen, antenna, rebuilt, levels, faults
  --release, spe_square     SIGNOFF PASS spe_square: 29 passed; not applicable:
                            frozen, antenna, rebuilt, levels, faults
  --release, spe_parity     SIGNOFF PASS spe_parity: 29 passed; not applicable:
                            frozen, antenna, rebuilt, levels, faults

They took 518 s, 440 s, 426 s and 506 s. Each passed the record check
(18 of 18 items for the grades, 19 of 19 for ``spe_square`` and 21 of 21
for ``spe_parity``), so every figure lay within 2% of the record.

6. CI
=====

CI passed in 1,016 s (16.9 minutes) on a clean clone of ``40e6ff3``, beside
the stopped sign-off run of section 2, and in 923 s (15.4 minutes) on the
release commit ``7bd1825``, beside its release runs, each with an empty
``HOME`` and an empty build folder. It ran the sign-off checks of CI for
the four configurations and, for each, the flow through placement with its
checks, the equivalence of the placed netlist, the early sign-off run and
the floorplan and spare cell checks. The derivative's mutants are not in CI
(run record r22, section 7).

7. Not run
==========

No view of any configuration was tried in a chip top, and no test patterns
were generated. The derivative was laid out at one seed and thread count.
