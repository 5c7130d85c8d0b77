.. ============================================================================
.. r29_release_6_2.rst
.. Sign-off and release run of version 6.2
.. ============================================================================

============================================
r29: sign-off and release run of version 6.2
============================================

1. Runs
=======

Version 6.2 reads the routed stage's final timing and the timing models of
every configuration as sign-off does, and adds a bench and two planted
faults for a core reset with beats offered across its end. It changes no
RTL, no locked file and no layout. Every layout ran on 8 threads. The runs
of this record were:

- a session of the layout tool on the 6.1 layout of ``spe_parity``, rebuilt
  from ``f2ff44a``, which gave the failing views check of 6.1 again
  (section 2);
- the bench runs of the two faults on ``tb/spe_tb.sv`` and on the new bench,
  in Verilator through ``signoff run --only design,bench`` and in four
  states (section 3);
- trial layouts of ``spe`` and ``spe_parity`` with the timer setting in
  every session, and the release run of that state, ``f41c31b``, which
  failed two clock reports (section 2);
- trial layouts of ``spe_parity`` and ``spe_square`` with the setting in the
  routed stage's final timing and the model sessions alone (section 2);
- the release run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean
  checkout of ``dbc71dc`` with an empty build folder (section 4), then
  ``--release`` for each configuration at the release commit (section 5);
- CI (``.ci/run``) on clean clones of ``f41c31b`` and ``dbc71dc`` with an
  empty ``HOME``, beside the release runs (section 6).

2. Views check and the layout tool's timer
==========================================

In 6.1 the views check of ``spe_parity`` failed two items, and ``make
signoff`` ended with status 2 for it (run record r28, section 2). The 6.1
layout, rebuilt from ``f2ff44a``, gave the same figures::

  FAIL  slack setup SS routing  flat netlist under constraints/spe_parity_func.sdc 73.5 ps,
                                routing 68.2 ps (build/spe_parity/hold/hold.rpt), difference 5.3 ps against 5 ps
  FAIL  slack setup SS flat     model 67.9 ps (build/spe_parity/views/timing_SS.log),
                                flat netlist 73.5 ps, difference 5.6 ps against 5 ps

The layout tool's worst path ran from
``u_result_collector.gen_stage[7].stage_data[55]`` through an ``INVx1``
that drives 16 loads at a slew of 109 ps into two inputs of the
``OA332x1`` gate ``_42042_``, which carry one signal. The tool times such
inputs as switching together by default, and gave the gate 12.5 ps more
than its Liberty table. Sign-off and the views check's flat timing take
each input alone. A session on the final layout with the model's
constraints read:

================================== ============== =================
Worst setup slack at SS, ps        inputs joined  inputs one by one
================================== ============== =================
whole block                        67.9           73.2
``stage1_partial_low[38]``         67.9           75.2
views check's flat timing          73.5           73.5
================================== ============== =================

With the inputs timed one by one the tool's figure lies 0.3 ps from flat
timing. The difference is one of timer models, not of layout: the routed
and model figures were right by the tool's rule, which sign-off does not
share. The check and its tolerance of 5 ps stay as they are.

The first fix had the tool time such inputs one by one in every session
(``716d2e4``). Repair then saw less delay on those gates, and every layout
changed. Trial layouts of ``spe`` and ``spe_parity`` passed the views check
27 of 27, and so did ``spe`` and ``spe_1250`` in the release run of that
state (``f41c31b``), with SIGNOFF PASS for both. In the same run two clock
reports failed, so ``make signoff`` stopped before those two sign-offs::

  clock report SS: 1 bank clocks with a lead outside 30 to 40 ps      (spe_square, bank 6 at 40.1 ps)
  clock report TT: 9 clock pins over 60 ps                             (spe_parity, 60.2 to 62.1 ps)

The square's bank 6 came to 41.4 ps at the routed stage, where the nearest
buffer sizes gave 45.4 and 47.3 ps and the smaller ones broke the slew
limit. In ``spe_parity`` the nine pins hang on two leaf nets,
``clknet_leaf_3`` and ``clknet_leaf_14``, each driven by a ``BUFx24`` with
24 or 25 loads, among them the bank buffers of banks 0, 2, 5 and 6, and the
worst clock buffer input slewed 71.5 ps at SS. Both come from the new
layouts of the trees, and neither was traced further.

In the second fix (``917626b``, ``dbc71dc``) the repairs keep the tool's
own reading, the more pessimistic one, and only the routed stage's final
timing and the timing model sessions read the inputs one by one. The
layouts are then those of 6.1: trial layouts of ``spe_parity`` and
``spe_square`` gave the 6.1 DEF and netlist to the bit
(``ac78af8c``/``2361631f`` and ``4f6c74c6``/``c0ffc1b6``), passed their clock
reports and passed the views check 27 of 27. The release run gave the same
for all four (section 4).

3. Core reset with beats across its end
=======================================

The fault of the load port's capture-side ready register left out of the
core reset (``rtl/spe_load_port.sv`` line 211, ``ready_capture <= 1'b0``
removed) passed all 16 bench runs of ``tb/spe_tb.sv`` in Verilator, and so
did the same fault in the weight port (``rtl/spe_weight_port.sv`` line 52).
A trace of the load port under ``+test=reset_core`` showed why. At every
core reset in mid-traffic that the trace covered, the register was 1 when
the reset took effect, and it stays 1 through the reset with the fault, but the bench's
drivers drop valid when the pin rises, so at the edge at which the reset
ends, where the register would take a beat that the port's ready pin did
not grant, no beat was offered. At power-on the register starts at 0 in
the bench's runs.

``tb/spe_tb.sv`` is held equal to its locked copy by the lock check, and a
first change to its drivers failed that check, so it was taken back
(commits ``b9279cc`` and ``eaf3617``). The test stands in a bench of its
own, ``tb/spe_restart_tb.sv``. After a power-on reset it loads part of a
token and sends idle entries, and pulls ``rst_core_n`` low for 8 ns in the
middle of that traffic. From the pin's fall both ports are offered noise
with valid high up to and including the third edge after the pin rises, at
which the reset ends (interface specification, section 7.1), and both
readies must be low from the fourth edge after the fall to that edge. The
weight noise is idle token end marks, so that one taken by mistake releases
slot 0 under the rows. It then loads a token into slot 0 and runs one row
a lane of 256 vectors, with results checked against the bench's own
requantizer. It runs as an extra bench of all four configurations (seeds 1
and 2) and as ``make restart-check`` in four states, which ``make checks``
includes.

================================== ========================= ===============================================
Design                             ``tb/spe_tb.sv``, 16 runs ``tb/spe_restart_tb.sv``
================================== ========================= ===============================================
RTL as it is                       pass                      pass: Verilator from zeros, ones and random
                                                             starts at 1.0 ns, four states for ``spe``,
                                                             ``spe_1250`` at 0.8 ns and ``spe_parity``
load port fault                    pass                      fail (Verilator, seed 1): ``lane 7 row 0178:
                                                             result 000178c2, expected 000178fe``
weight port fault                  pass                      fail (Verilator, seed 1): ``7 of 257 weight
                                                             beats and 256 of 256 load beats taken after
                                                             4000 cycles``
================================== ========================= ===============================================

Each configuration lists both faults (``tests/faults``) with ``make
restart-check`` as the test that must fail, and the faults check passed 2
of 2 in each; CI runs it with the benches of ``spe``, ``spe_parity`` and
``spe_1250``. A first entry named the coverage check as the one to fail,
and the faults check refused it: a bench run that fails makes coverage end
in an error, not a failed item.

4. Sign-off run
===============

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``dbc71dc``
built and signed off the four configurations in turn, from 22:13 to 23:42
UTC (5,338 s), beside CI for its first 18 minutes::

  SIGNOFF PASS spe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS spe_1250: 29 passed; ...
  SIGNOFF PASS spe_square: 29 passed; ...
  SIGNOFF PASS spe_parity: 29 passed; ...
  rc 0 seconds 5338

Every project check passed in each configuration, the clock reports, the
restart bench and the views check included. The final DEF and netlist
hashes (sha256, first 8 digits) equal those of r28 in all four:
``54c98dac``/``c260867f`` (``spe``), ``6c7456db``/``a99730c0``
(``spe_1250``), ``4f6c74c6``/``c0ffc1b6`` (``spe_square``) and
``ac78af8c``/``2361631f`` (``spe_parity``). Every sign-off figure equals
that of r28, and ``runs/signoff.csv`` came out unchanged. The faults check
passed 2 of 2 in each, its command exiting with 2 and printing
``restart seed 1: FAIL`` for both faults.

The slack items of the views check, in ps, against those of ``spe_parity``
in 6.1:

=========================== ======= ============ ========== ============ ==============
Item                        ``spe`` ``spe_1250`` square     parity       parity, 6.1
=========================== ======= ============ ========== ============ ==============
setup SS, routed stage      56.2    41.6         48.8       73.2         68.2
setup SS, model             56.0    41.0         48.5       73.2         67.9
setup SS, flat              56.0    41.0         48.5       73.5         73.5
hold FF, routed stage       8.6     8.6          8.5        9.0          9.0
hold FF, flat               8.9     8.4          8.2        9.0          9.0
=========================== ======= ============ ========== ============ ==============

Setup at the routed stage and in the models now lies within 0.6 ps of flat
timing in all four. Sign-off's own RTL comparison rested 477, 621, 483 and
496 compare points on its random cycles, against 66 to 67 in r28 on the
same netlists.

5. Release runs
===============

Release 6.2 is commit ``f1037d9``, which differs from ``dbc71dc`` in
records and documents alone. In the same folder, with ``runs/signoff.csv``
restored as checked out and the checkout moved to ``f1037d9``, ``signoff
run`` with ``--release`` ran for each configuration in turn, with nothing
else run in the folder between the runs::

  --release, spe         SIGNOFF PASS spe: 30 passed; not applicable: frozen,
                         antenna, rebuilt, levels                      (665 s)
  --release, spe_1250    SIGNOFF PASS spe_1250: 30 passed; ...         (668 s)
  --release, spe_square  SIGNOFF PASS spe_square: 30 passed; ...       (655 s)
  --release, spe_parity  SIGNOFF PASS spe_parity: 30 passed; ...       (682 s)

The record check passed 18 of 18, 18 of 18, 19 of 19 and 21 of 21 items,
and the faults check 2 of 2 in each. The layout pictures of
``doc/images`` are those of r28, since the layouts are the same.

6. CI
=====

CI (``.ci/run``, ``make -k -j 3 ci``) on a clean clone of ``dbc71dc`` with
an empty ``HOME`` and an empty build folder passed in 1,083 s, beside the
release run (log opened with the commit's hash, ``rc 0 seconds 1083``).
The faults check passed 2 of 2 in ``spe``, ``spe_parity`` and
``spe_1250``. CI on ``f41c31b`` had passed in 992 s beside the release run
of that state.

7. Open and not run
===================

- The layout's repairs time inputs of a gate that carry one signal as
  switching together, and sign-off and the views time each input alone, so
  no figure of the hand-off shows that effect (12.5 ps on one gate of
  ``spe_parity``).
- The restart bench runs on the RTL alone: in Verilator as an extra bench
  of coverage and mutants, which do not count it at a release, and in four
  states in ``make checks``. Sign-off's gate-level runs use the design's own
  bench.
- The first fix's failures, a bank lead of 40.1 ps in ``spe_square`` and
  clock pins at up to 62.1 ps at TT in ``spe_parity``, show how little
  room some bank taps and leaf nets have in a new layout; neither was
  traced further.
- The derivative's register skew is 27.7 ps, the fast grade's read path
  loss of 6.1 was not traced, and ``make bank-paths`` was not run on the
  6.2 build, whose layouts are those of r28 (r28, section 6).
- No view was tried in a chip top, and no test patterns were generated.
  Bank path, power and drop figures rest on the bank's typical-only view.
- CI took 1,083 s beside the release run, near its aim of 20 minutes.
