.. ============================================================================
.. r18_release_3_0.rst
.. Sign-off and release run of version 3.0
.. ============================================================================

============================================
r18: sign-off and release run of version 3.0
============================================

1. Runs
=======

Commit ``2b9be56`` was cloned into a new folder, whose build link pointed
to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there
on 8 threads. It built, checked and signed off the standard grade and then
the fast grade, and wrote both grades' rows of ``runs/signoff.csv``, in 28
minutes. The record and the documents were committed as ``2c54d7f``. The
same folder was moved to that commit, which changes only records and
documents, and ``signoff run`` with ``--release`` ran for each grade on the
recorded build, with nothing else run in the folder in between but one
release run stopped after a few seconds, when ``git pull`` had not yet
moved the folder to ``2c54d7f``. That stopped run wrote only into its own
output folder.

The verdicts were::

  make signoff, spe        SIGNOFF PASS spe: 28 passed; not applicable: frozen,
                           antenna, rebuilt, levels, faults, record
  make signoff, spe_1250   SIGNOFF OPEN spe_1250 (not signed off): 24 passed;
                           open: bench, coverage, mutants, gatesim; not
                           applicable: frozen, antenna, rebuilt, levels,
                           faults, record
  --release, spe           SIGNOFF PASS spe: 29 passed; not applicable: frozen,
                           antenna, rebuilt, levels, faults
  --release, spe_1250      SIGNOFF FAIL spe_1250 (not signed off): 25 passed;
                           failed: bench, coverage, mutants, gatesim; not
                           applicable: frozen, antenna, rebuilt, levels,
                           faults

The release runs took 8.8 and 7.6 minutes. Both passed the record check,
so every figure lay within 2% of the record. Both grades passed every
project check (``make checks``) and the 27 checks of the views. A release
accepts no open item, so the fast grade's pending items fail its release
run, as they leave its sign-off open. The fast grade's open items are the five rows of
``signoff/pending``: the bench's set-at-clear sweep of ``+test=registers``
assumes two core cycles per ``hclk`` cycle and fails at 0.8 ns, and with it
the gate-level runs, coverage and mutants, which need every run to pass
(design specification, section 7.11). ``make ratio-check`` passed in both
grades::

  ratio check at 1.0 ns: BENCH PASS
  ratio check at 0.8 ns: BENCH PASS

Two earlier attempts of this run were stopped and made again. The first,
on ``d61a65a``, had signed off the standard grade (SIGNOFF PASS) when the
first review's finding R10 changed the adder. The second, on ``37aa691``,
was stopped for the second review's findings A3 and A4.

2. Figures of both grades
=========================

The figures of both grades and of release 2.0 (r16) are given in the
following table. Slack is in ps, power in mW at TT with the workload, drop
at TT.

=================================== ============ ============ ============
Figure                              2.0 (r16)    spe (r18)    spe_1250
=================================== ============ ============ ============
``clk_core`` period                 1.0 ns       1.0 ns       0.8 ns
synthesized cells                   29,661       30,012       30,019
placed cells                        33,289       34,308       33,961
LVT / RVT / SLVT                    n/a          20.3 / 74.5  21.4 / 67.8
                                                 / 5.3%       / 10.9%
``cell_area_um2``                   5,757.8      5,835.3      5,819.4
utilization                         61.4%        62.0%        61.9%
hold buffers                        877          1,195        837
setup, func, SS / TT / FF           +31.6 /      +30.7 /      +46.9 /
                                    +194.7 /     +190.8 /     +122.7 /
                                    +227.2       +221.0       +152.4
hold, func, SS / TT / FF            +16.5 /      +12.7 /      +15.5 /
                                    +7.9 / +2.6  +8.9 / +2.1  +9.6 / +2.9
setup, shift, SS                    +161.8       +158.2       +61.7
hold, shift, FF                     +2.6         +2.1         +2.9
clock latency, SS                   217.0        216.3        222.9
register clock skew                 32.3         28.5         34.9
clock pin slew, TT                  28.1         28.2         28.1
power                               76.48        76.99        96.08
``logic_power_mw``                  21.32        21.82        27.39
leakage                             1.05         1.06         1.08
clock power                         4.03         4.13         5.17
IR drop                             2.33%        1.45%        2.06%
                                    (16.3 mV)    (10.2 mV)    (14.4 mV)
slice placement                     100%         100%         100%
spare cells                         352 in 11    352 in 11    352 in 11
router violations, DRC, LVS         none         none         none
``bench_cycles`` /                  16,471 /     16,471 /     16,471 /
``bench_cycles_loading``            16,598       16,598       16,598
=================================== ============ ============ ============

Both grades meet their goals. The standard grade has ``logic_power_mw``
21.82 against at most 22.0 and ``cell_area_um2`` 5,835.3 against at most
5,900. The fast grade has 27.39 against at most 29.0 and 5,819.4 against at
most 6,400. The standard grade's hold buffers rose from 877 to 1,195, 207 of
them on bank inputs, within the goal of 1,500. The drop fell with the M8
and M9 straps at 10.8 um (design specification, section 7.9).

3. Worst path of each class
===========================

The worst setup slack at SS of each class of ``scripts/endpoint_classes.py``
at sign-off is given in the following table, in ps.

==================== ============ ============
Class                spe          spe_1250
==================== ============ ============
weight capture       +125.1       +62.8
weight port retry    +131.9       +66.8
multiplier stage 1   +112.9       +52.0
multiplier stage 2   +134.7       +106.6
adder tree           +38.4        +49.5
accumulator          +119.4       +68.9
bank pins            +125.9       +79.0
bank pointer gate    +267.6       +142.5
bank arbiter         +165.6       +85.3
lane stall flags     +122.2       +67.3
requantizer stage 1  +30.7        +46.9
requantizer, later   +94.0        +68.3
result port          +200.1       +124.2
clock gate enables   +134.7       +69.6
scan inputs          +158.2       +61.7
==================== ============ ============

The accumulator loop of each lane was reported from the final layouts by
``scripts/accumulator_loop.tcl``. In the fast grade the accumulator clocks
of a lane lie within 1.1 ps of each other, the tree-sum registers that feed
the loop are clocked 4.6 to 11.8 ps later, and the worst slack is +119.1 ps
in the loop and +68.9 ps into it::

  lane  acc_clock_min/max  tree_clock_min/max  skew  into  loop_slk  into_slk
  2       226.0    227.1     230.7    231.8     1.0   4.7     119.2      90.0
  6       217.2    218.3     228.5    229.1     1.1  11.0     119.1      68.9

4. Equivalence and stamps
=========================

Sign-off's own RTL comparison left part of the lane multipliers' first
stage to its random runs: 476 of 25,823 compare points in the standard
grade and 624 in the fast grade rest on 20,000 random cycles, with 0
differences in 64 runs. After the release runs, ``make equivalence`` in
the same folder proved each grade's synthesized netlist equal to the RTL,
with ``scan_enable`` at 0, at every output and bank input, by a checked
certificate::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free (not paired one to one), assuming inputs
  held at constants: scan_enable=0

Sign-off's equiv check proved the final netlist of each grade equal to its
synthesized netlist, 8,470 of 8,470 registers' next states. The two proofs
together cover the compare points that sign-off's RTL comparison left to
random runs. CI proves the placed netlists of both grades the same way.

Then ``make final clock-report`` ran for each grade with the build folder
named four ways (``build/GRADE``, ``./build/GRADE``, through the target
of the ``build`` link and through the checkout's absolute path). No
stamp was renewed and no stage ran in any of the eight, since a stamp now
writes any path that ends in the build folder's name as ``BUILD_DIR``. In
2.0 the same call with another path had run the hold and final stages
again (r16). ``make doc-pictures`` then drew the pictures in
``doc/images`` for both grades.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of
``2c54d7f`` in 8.6 minutes, while the release runs used the machine too.

5. Not run
==========

The views were not tried in a chip top, no test patterns were made, and the
correlation of hold margins (design specification, section 4.11) was not
repeated on the fast grade.
