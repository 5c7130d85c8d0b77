.. ============================================================================
.. r09_release.rst
.. Release run of version 1.0
.. ============================================================================

=======================================
r09: release run of version 1.0
=======================================

Release 1.0 is commit ``5c310f7``. On a clean checkout of it with an empty
build folder, ``make signoff`` built the layout to GDS, wrote and checked the
views, ran the project's own checks and the whole sign-off, and then
``signoff run signoff/spe.toml --release`` judged the same build under the
release bars. The checkout stood beside the locked limits, so the lock was
compared in both runs. Both took 36 minutes together. The routed DEF is byte
for byte the one of r08. The last lines of the two runs are::

  make signoff:
  SIGNOFF PASS spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/spe.toml --release:
  PASS  lock         2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found every main figure within 2% of ``runs/signoff.csv``,
which r08 wrote. The figures of the release run are given below::

  bench_cycles=16471 bench_cycles_loading=16598 synth_cells=30042 die_area_um2=14651
  core_area_um2=14101 cell_area_um2=6079.5 wire_length_um=2.3513e+05 power_mw=78.442
  period_ns=1 setup_slack_ns=0.034365 hold_slack_ns=0.008382 timed_endpoints=35006

The project's own checks and the views check in ``make signoff`` printed::

  XCHECK PASS: 5 control outputs known in all 256 core and 128 hclk cycles after reset
  SCAN PASS: 16 chains shifted 815 cycles at 10.0 ns, at least 256 bits through each without a mismatch
  VT PASS: SLVT 4.7% of 36415 cells in the netlist, limit 35%
  GATES PASS: 4869 of 4869 registers gated by 117 clock gates (152 in the netlist)
  LAYERS PASS: 38971 routed signal nets up to M7, supply on M1 M2 M3 M4 M5 M6 M7 M8 M9
  views check: PASS  14 of 14 checks passed

The slice placement and spare cell checks of each stage printed::

  slice placement scan:  100.00% of 2192 lane registers, PASS
  slice placement place: 100.00% of 2192 lane registers, PASS
  spare cells place:     352 of 352 in 11 groups, PASS
  slice placement cts:   100.00% of 2192 lane registers, PASS
  spare cells cts:       352 of 352 in 11 groups, PASS
  slice placement route: 100.00% of 2192 lane registers, PASS
  spare cells route:     352 of 352 in 11 groups, PASS
  slice placement final: 100.00% of 2192 lane registers, PASS
  spare cells final:     352 of 352 in 11 groups, PASS

The main figures are those of r08: setup +34.4 ps at SS, hold +8.4 ps at FF,
36,415 placed cells, 14,651 um2 of die, 2.35% static drop on VDD at 78.4 mW
(an estimate through the bank's typical-only view), no router violation, DRC
or LVS fault. ``make ci`` passed on a clean checkout of the same commit in
6.3 minutes. Nothing was open.
