.. ============================================================================
.. r16_release_2_0.rst
.. Recorded sign-off and release run of version 2.0
.. ============================================================================

===============================================
r16: recorded sign-off and release run of 2.0
===============================================

1. Recorded sign-off
====================

On a clean checkout of commit ``14829f8`` with an empty build folder, beside
the locked limits, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block
from the RTL to GDS, ran the project's checks, wrote and checked the views,
ran the whole sign-off and wrote the ``spe`` rows of ``runs/signoff.csv``. It
took 14.1 minutes on 8 threads, with CI and short diagnosis runs beside it
for part of the time. The last lines were::

  XCHECK PASS: 5 control outputs known in all 256 core and 128 hclk cycles after reset
  SCAN PASS: 16 chains shifted 815 cycles at 10.0 ns, at least 256 bits through each without a mismatch
  VT PASS: SLVT 3.7% of 33289 cells in the netlist, limit 35%
  GATES PASS: 6717 of 6821 registers gated by 157 clock gates (176 in the netlist), 104 ungated as listed in doc/spec.rst
  HOLD PASS: 877 hold buffers, at most 1500
  LAYERS PASS: 35893 routed signal nets up to M7, supply on M1 M2 M3 M4 M5 M6 M7 M8 M9
  PASS  27 of 27 checks passed                       (views check)
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS spe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slice placement was 100% of the 2,192 lane registers at every stage from
scan insertion to the final database, and all 352 spare cells stood in their
11 groups at every stage. The figures equal those of the chosen layout of
r15 to the last digit, so the flow repeats exactly at 8 threads::

  bench_cycles=16471 bench_cycles_loading=16598 synth_cells=29661 die_area_um2=14651
  core_area_um2=14101 cell_area_um2=5757.8 wire_length_um=2.2867e+05 power_mw=76.484
  period_ns=1 setup_slack_ns=0.031599 hold_slack_ns=0.002636 timed_endpoints=35042
  logic_power_mw=21.319

The goals of 2.0 were met: ``logic_power_mw`` 21.32 against at most 22.0,
``cell_area_um2`` 5,757.8 against at most 5,900, and 877 hold buffers against
at most 1,500 in the project's hold check. Every target of 1.1 held. The
before-and-after table against r13 and the tables of r14 on this layout are
in r15, sections 3 to 5.

2. Release run
==============

Release 2.0 is commit ``e3d70aa``, which adds the record above, the run
records and the release documents to ``14829f8``, and a make setting of the
diagnosis. It changes no source, constraint, flow script or layout setting. The same clone was brought to ``e3d70aa``, and ``make
layout`` there found every stage current. The hold and final stages of that
folder had been run once more before, because a picture target had been
called on it under another path name, and they wrote the same netlist and a
DEF whose stream stamp did not change, so the GDS stayed the one of the
recorded run. ``signoff run signoff/spe.toml --release`` then judged the
build under the release bars in 8.1 minutes. The last lines were::

  PASS  lock         3 of 3 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars count the design's own bench alone, and it covered 100% of
lines and branches and caught 30 of 30 and 20 of 20 mutants. The record check
found all 18 figures within 2% of ``runs/signoff.csv``.

CI (``.ci/run``) passed on a clean clone of ``14829f8`` with an empty HOME in
5.2 minutes, while the recorded run used the machine too.

3. Not run
==========

The faulty-model demonstration of the views check ran on an earlier trial
layout only (integration notes, section 10.2). The views were not tried in
a chip top, and no test patterns were made.
