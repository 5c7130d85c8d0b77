.. ============================================================================
.. r19_release_3_0_1.rst
.. Bench correction, constraints table, release run of 3.0.1
.. ============================================================================

==============================================
r19: sign-off and release run of version 3.0.1
==============================================

1. Runs
=======

Version 3.0.1 corrects the bench's set-at-clear sweep, writes the four
constraint files from one table and two templates, and repeats the hold
correlation on the fast grade. It keeps the RTL, flow, settings and layouts
of 3.0. Every layout ran on 8 threads. The runs of this record were:

- ``+test=registers`` of the corrected bench at four periods and of five
  altered copies of it (section 2);
- ``signoff run`` with ``--only lock,design,bench,coverage,mutants`` for
  each grade (section 2);
- ``make constraints-check`` on the committed files and on seven wrong
  inputs (section 3);
- layout, sign-off, views and ``make diagnosis`` of each grade in the
  working build at ``3d36c91``, and a trial of a larger hold margin on those
  layouts (sections 3 to 5);
- a first ``make signoff SIGNOFF_FLAGS=--record`` and release at ``3d36c91``
  and ``839a38d``, superseded after a review of the change (section 6);
- the release run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean
  checkout of ``bbabfa3``, then ``--release`` for each grade at the release
  commit (sections 7 and 8);
- a rebuild of release 3.0 for comparison of the layouts (section 9), and CI
  (section 10).

2. Bench
========

2.1 Change
----------

The sweep's boundary is ``CLEAR_DELAY`` x ``hclk_period_ns`` /
``core_period_ns`` core cycles behind the busy sweep's, in place of 2 x
``CLEAR_DELAY`` (design specification, section 7.11). Each offset starts at
the first ``hclk`` edge whose next core edge follows it by the same time as
in the busy sweep's first rejected offset. The sweep fails, and says why,
where ``clk_core`` is not the faster clock, where the count of core cycles
is not whole, where none of eight ``hclk`` edges has the busy sweep's phase,
where the busy sweep found no boundary, or where the boundary lies outside
the sweep's offsets. Nothing outside the two sweeps changed. ``git diff
2c54d7f c82158f -- tb/spe_tb.sv`` (151 lines) gives::

  diff --git a/tb/spe_tb.sv b/tb/spe_tb.sv
  index f261a77..e70ef46 100644
  --- a/tb/spe_tb.sv
  +++ b/tb/spe_tb.sv
  @@ -1916,7 +1916,8 @@ module spe_tb;
     // VPR write rejected in exactly three consecutive cycles.
     localparam int BUSY_SWEEP = 20;
   
  -  int busy_first_rejected = 0;
  +  int  busy_first_rejected = 0;
  +  real busy_first_phase_ns = -1.0;
   
     task automatic sweep_busy_window();
       logic [BEAT_BITS-1:0] idle_beat;
  @@ -1928,6 +1929,8 @@ module spe_tb;
       int                   value;
       bit                   error;
       bit                   aborted;
  +    realtime              start;
  +    real                  phase;
       first_rejected = -1;
       rejected       = 0;
       weight_gap     = 0;
  @@ -1936,6 +1939,7 @@ module spe_tb;
           idle_beat[lane * ENTRY_BITS +: ENTRY_BITS] = idle_entry(1'b0, scramble(32'(offset * LANES + lane)));
         value = 100 + offset;
         @(posedge hclk);
  +      start = $realtime;
         fork
           begin
             repeat (4) @(posedge hclk);
  @@ -1943,6 +1947,7 @@ module spe_tb;
           end
           begin
             @(posedge clk_core);
  +          phase = $realtime - start;
             repeat (offset) @(posedge clk_core);
             #(drive_skew_ns / 2.0);
             offer_beat(idle_beat, 0);
  @@ -1954,8 +1959,10 @@ module spe_tb;
         wanted = data == 32'(value) ? SLOT0_READY | LOAD_SLOT : SLOT0_READY | LOAD_SLOT | ERR_CONFIG;
         expect_status(wanted, $sformatf("busy sweep: STATUS after the VPR write at offset %0d", offset));
         if (data != 32'(value)) begin
  -        if (first_rejected < 0)
  -          first_rejected = offset;
  +        if (first_rejected < 0) begin
  +          first_rejected      = offset;
  +          busy_first_phase_ns = phase;
  +        end
           check(offset == first_rejected + rejected,
                 $sformatf("busy sweep: VPR write at offset %0d rejected apart from offset %0d", offset, first_rejected));
           rejected++;
  @@ -1968,15 +1975,29 @@ module spe_tb;
       busy_first_rejected = first_rejected;
     endtask
   
  -  // A clipped row on the last lane meets a clearing write of STATUS. Its
  -  // final vector is accepted one edge after the beat of the busy sweep's
  -  // offset, and its value enters the requantizer's last stage 14 edges later.
  -  // The busy sweep's first rejected write acted 3 edges after its idle beat
  -  // was accepted, and the clearing write starts CLEAR_DELAY hclk cycles
  -  // later. Rows that reach the last stage at the clearing edge or after it
  -  // leave the flag set, so the flag reads 1 from offset
  -  // first_rejected + 2 * CLEAR_DELAY - 12 on.
  +  // A clipped row on the last lane meets a clearing write of STATUS. Both
  +  // sweeps start an offset at an hclk edge and offer its beats from the
  +  // first clk_core edge after that edge, so an offset counts core cycles
  +  // from there. The busy sweep's first rejected write acted 3 edges after
  +  // its idle beat was accepted. The clearing write starts CLEAR_DELAY hclk
  +  // cycles later in its offset than the busy sweep's write, which is
  +  // CLEAR_DELAY * hclk_period_ns / core_period_ns core cycles later: 16 at
  +  // 1.0 ns and 2.0 ns, 20 at 0.8 ns and 2.0 ns. The clipped row's final
  +  // vector is accepted one edge after the beat of its offset, and its value
  +  // enters the requantizer's last stage 14 edges later. Rows that reach the
  +  // last stage at the clearing edge or after it leave the flag set, so the
  +  // flag reads 1 from offset
  +  // first_rejected + CLEAR_DELAY * hclk_period_ns / core_period_ns - 12 on.
  +  // The derivation holds where clk_core is the faster clock, where that count
  +  // of core cycles is whole, and where the offset's first clk_core edge
  +  // follows its hclk edge by the same time as in the busy sweep's first
  +  // rejected offset, so that the clearing write meets the synchronizer's
  +  // edges as the busy sweep's write did. Each offset therefore starts at the
  +  // first hclk edge with that phase. Outside these cases, or where the
  +  // sweep's offsets (0 to 127) miss the boundary, the sweep fails and says
  +  // which case was missed, instead of rounding.
     localparam int CLEAR_DELAY = 8;
  +  localparam int PHASE_TRIES = 8;
   
     task automatic sweep_set_at_clear();
       logic [BEAT_BITS-1:0] header_beat;
  @@ -1988,7 +2009,31 @@ module spe_tb;
       bit                   aborted;
       int                   boundary;
       int                   lane;
  -    boundary = busy_first_rejected + 2 * CLEAR_DELAY - 12;
  +    real                  clear_cycles;
  +    realtime              start;
  +    real                  phase;
  +    if (busy_first_rejected <= 0 || busy_first_phase_ns < 0.0) begin
  +      check(1'b0, "set at clear: the busy sweep found no first rejected offset, so the sweep has no boundary");
  +      return;
  +    end
  +    if (core_period_ns >= hclk_period_ns) begin
  +      check(1'b0, $sformatf("set at clear: clk_core of %0.3f ns is not faster than hclk of %0.3f ns, so the boundary is not derived",
  +                            core_period_ns, hclk_period_ns));
  +      return;
  +    end
  +    clear_cycles = CLEAR_DELAY * hclk_period_ns / core_period_ns;
  +    boundary     = $rtoi($floor(clear_cycles + 0.5));
  +    if (clear_cycles - boundary > 0.001 || boundary - clear_cycles > 0.001) begin
  +      check(1'b0, $sformatf("set at clear: %0d hclk cycles of %0.3f ns are %0.4f cycles of %0.3f ns and end between core edges, so the boundary is not derived for this pair of periods",
  +                            CLEAR_DELAY, hclk_period_ns, clear_cycles, core_period_ns));
  +      return;
  +    end
  +    boundary = busy_first_rejected + boundary - 12;
  +    if (boundary - 3 < 0 || boundary + 3 > 127) begin
  +      check(1'b0, $sformatf("set at clear: boundary at offset %0d, outside the offsets 3 to 124 that the sweep can reach",
  +                            boundary));
  +      return;
  +    end
       lane     = LANES - 1;
       write_vpr(1);
       for (int offset = boundary - 3; offset <= boundary + 3; offset++) begin
  @@ -2003,14 +2048,25 @@ module spe_tb;
         vector_beat[lane * ENTRY_BITS +: ENTRY_BITS] = vector_entry(index, 32'h7F7F_7F7F);
         expected_rows[lane].push_back(expected_word(lane, 16'h0400 + 16'(offset),
                                                     vector_product(vector_entry(index, 32'h7F7F_7F7F), 0), 65535, 0));
  -      @(posedge hclk);
  +      // Where hclk edges take turns in phase against clk_core, later edges
  +      // are tried until one has the busy sweep's phase.
  +      for (int attempt = 0; attempt < PHASE_TRIES; attempt++) begin
  +        @(posedge hclk);
  +        start = $realtime;
  +        @(posedge clk_core);
  +        phase = $realtime - start;
  +        if (phase - busy_first_phase_ns < 0.001 && busy_first_phase_ns - phase < 0.001)
  +          break;
  +      end
  +      check(phase - busy_first_phase_ns < 0.001 && busy_first_phase_ns - phase < 0.001,
  +            $sformatf("set at clear: no hclk edge of %0d tried for offset %0d is followed by clk_core after %0.3f ns as in the busy sweep, so the boundary is not derived for this phase",
  +                      PHASE_TRIES, offset, busy_first_phase_ns));
         fork
           begin
             repeat (4 + CLEAR_DELAY) @(posedge hclk);
             ahb_transfer(1'b1, ADDR_STATUS, SATURATED, 3'd2, ignored, error, aborted);
           end
           begin
  -          @(posedge clk_core);
             repeat (offset) @(posedge clk_core);
             #(drive_skew_ns / 2.0);
             offer_beat(header_beat, 0);

The five rows of ``signoff/pending`` and ``make ratio-check`` with its copy
of the bench were removed. At ``1f489e0`` alone ``make checks`` fails,
since ``make ratio-check`` no longer finds the line it replaces. The next
commit, ``b69edaa``, removed it.

2.2 Register test
-----------------

The simulator ran ``+test=registers`` with the RTL of ``design.json``, the
bank and clock gate models, and the bench of ``c82158f`` or a copy of it.
The bench passed at both grades' periods, and failed at the other two
periods and with each altered copy that should fail::

  bench          period  busy    set-at-clear sweep                          result
  committed      1.0 ns  9       rows 10 to 16, set from offset 13           BENCH PASS
  committed      0.8 ns  12      rows 17 to 23, set from offset 20           BENCH PASS
  committed      0.9 ns  10      "8 hclk cycles of 2.000 ns are 17.7778      BENCH FAIL
                                 cycles of 0.900 ns and end between core
                                 edges"
  committed      0.5 ns  none    "the busy sweep found no first rejected     BENCH FAIL
                                 offset" (the busy sweep fails first)
  one cycle on   1.0 ns  9       saturated 1 at offset 13, 0 expected        BENCH FAIL
  one cycle on   0.8 ns  12      saturated 1 at offset 20, 0 expected        BENCH FAIL
  one back       1.0 ns  9       saturated 0 at offset 12, 1 expected        BENCH FAIL
  one back       0.8 ns  12      saturated 0 at offset 19, 1 expected        BENCH FAIL
  phase + 0.1    0.8 ns  12      "no hclk edge of 8 tried for offset 17 is   BENCH FAIL
                                 followed by clk_core after 0.781 ns" (7)
  hclk + 1       1.0 ns  9       rows 10 to 16, set from offset 13           BENCH PASS
  hclk + 1       0.8 ns  12      rows 17 to 23, set from offset 20           BENCH PASS

"One cycle on" and "one back" take the boundary one offset later and one
earlier (``- 11`` and ``- 13`` in place of ``- 12``). "Phase + 0.1" records
the busy sweep's phase 0.1 ns late, which no ``hclk`` edge has. "hclk + 1"
waits one more ``hclk`` edge before each offset, as a change of earlier
traffic could. At 0.8 ns ``hclk`` edges take two phases against
``clk_core`` (0.281 and 0.681 ns), and the sweep's alignment keeps the
result. The bench of ``1f489e0``, which only checked the phase, failed 7
phase checks with the same extra edge at 0.8 ns, although the flag switched
at offset 20 as derived.

2.3 Bench, coverage and mutants of both grades
----------------------------------------------

``signoff run SIGNOFF.toml --only lock,design,bench,coverage,mutants`` with
the bench of ``c82158f`` gave, for each grade::

  spe       lock 3 of 3, design 14 of 14, bench 16 of 16 (clk_core 1.0 ns),
            coverage lines 574 of 574 and branches 261 of 261,
            mutants all 30 of 30 caught, control 20 of 20 caught
  spe_1250  lock 3 of 3, design 14 of 14, bench 16 of 16 (clk_core 0.8 ns),
            coverage lines 574 of 574 and branches 261 of 261,
            mutants all 30 of 30 caught, control 20 of 20 caught

No mutant survived at either period, so none needed a better test. The
bench of ``1f489e0`` had given the same in both grades.

3. Constraints
==============

``constraints/grades.json`` holds each grade's two periods and its port
shares, and ``constraints/func.sdc.in`` and ``constraints/shift.sdc.in``
each mode's lines. ``scripts/write_constraints.py`` wrote the four files.
With comments removed and spaces squeezed, each file's commands equal those
of ``2c54d7f``. The only change inside a command is one space less after
``-period 800`` in the fast grade's functional clock.

``make constraints-check`` passed on the committed files and failed on each
wrong input of the following list, taken from
``build/cons/demo2/demo.log`` of the working build::

  input                                      message
  weight budget 530 in spe_1250_func.sdc     constraints/spe_1250_func.sdc: differs from
                                             constraints/func.sdc.in with the values of spe_1250
  load budget 0.45 in spe_1250.toml          spe_1250.toml: load_* input_ns = [0.0, 0.45],
                                             [0.0, 0.36] from the load share
  load input budget left out of spe.toml     spe.toml: load_* has no input_ns
  clk_core 0.85 in designs/spe_1250.json     designs/spe_1250.json: clk_core period_ns =
                                             0.85, 0.8 in the grade table
  weight share 60 in a copy of the table     12 differences: the four files and both grades'
                                             weight entries of configurations and limits
  core period 810 ps in a copy of the table  spe_1250 weight: 65% of 810 ps is 526.5 ps,
                                             not a whole ps
  load share of both periods in a copy       g_both.json, grade spe: load has a share of
                                             both periods

Both grades were laid out and signed off in the working build at
``3d36c91``. Each gave SIGNOFF PASS (29 checks) with the figures of r18.

4. Hold correlation of the fast grade
=====================================

``make diagnosis GRADE=spe_1250`` ran on the fast grade's layout of section
3. Its sessions of the layout tool read each stage's database and agreed
with the stages' own hold reports within 0.17 ps on register paths. An
excerpt of ``build/spe_1250/diagnosis/hold_correlation.txt`` (sign-off less
stage, ps, FF, ``func``)::

  hold buffers           837
  endpoints behind them  504, matched in every column 504, unmatched 0

  Difference                              n    mean     std     min      p1      p5
  (d)-(a) sign-off - global_route       504    2.25    5.86   -5.34   -4.92   -4.49
  (d)-(b) sign-off - cts                504    1.72    6.30   -7.90   -7.11   -6.02
  (d)-(c) sign-off - route              504    4.53    5.79   -2.31   -1.81   -0.24
  (d)-(e) sign-off - hold               504    0.21    1.11   -2.31   -1.81   -1.52
    all, (e) < 15 ps: (d)-(e)           816   -0.06    0.86   -2.41   -1.80   -1.46

  (d)-(e) by endpoint pin                 n    mean     std     min
  SRAM pin                               64   -1.37    0.38   -2.31
  register D                            417    0.47    0.96   -0.32
  register SI                            23   -0.11    1.17   -1.72

  Endpoints below a sign-off slack   behind hold buffers  all endpoints
  0 ps                                                 0              0
  2 ps                                                 0              0
  5 ps                                                14             28

  Lowest sign-off slack: gen_bank[1].u_sram.u_ram/wd_in[22], +4.90 ps at the
  hold repair stage, +2.91 ps at sign-off

The same run on the standard grade (``make diagnosis``) gave, for the 812
endpoints that its hold repair stage read below 15 ps, a loss of at most
3.38 ps (mean -0.43, 1% -2.77), and -1.89 ps on average at the 111 SRAM pins
behind hold buffers. The row ``all, (e) < 15 ps`` is new in
``scripts/hold_correlation.py``. Both grades stay within the routed stage's
margin of 4.5 ps, so the layout was not changed (design specification,
section 7.10).

The power table of the same target had failed the fast grade, since the
diagnosis passed the standard grade's limits (4 mW a bank) to
``scripts/power_breakdown.py``. It now passes each grade's limits, and the
fast grade's table passes at 5 mW a bank.

5. Trial of a larger hold margin
================================

Hold ends 2 to 3 ps above zero in both grades, which leaves a top that
times the block flat little room. A trial repeated the routed block's hold
repair and the final stage on copies of both working layouts with a margin
of 8.5 ps in place of 4.5 ps, and ran sign-off's slack check alone on the
result. It is not part of the release, and no other sign-off check ran on
it::

  grade     margin  buffers of the    hold buffers  hold, FF   setup, SS
                    routed stage      in all
  spe       4.5 ps  42                1,195         +2.1 ps    +30.7 ps
  spe       8.5 ps  147               1,300         +6.3 ps    +30.7 ps
  spe_1250  4.5 ps  191               837           +2.9 ps    +46.9 ps
  spe_1250  8.5 ps  520               1,166         +6.7 ps    +46.9 ps

The larger margin would keep both grades within the goal of 1,500 hold
buffers and leave setup as it was. It stays a proposal for a later version,
since this release keeps the layouts of 3.0.

6. First release attempt
========================

A first ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
``3d36c91`` gave SIGNOFF PASS for both grades (28 checks each) in 29
minutes, with every figure as in section 8, and ``--release`` at
``839a38d`` gave SIGNOFF PASS for both (29 checks each, 397 s and 428 s).
CI passed on clean clones of ``3d36c91`` and ``5414287`` in 423 s each.
A review of that change then found that the bench's pass at 0.8 ns rested
on the phase that earlier traffic happened to leave (section 2.2), that the
constraints check skipped a sign-off entry without budgets, and several
wrong statements in the documents. The bench now aligns each offset, the
check needs every budget that it expects, the documents were corrected, and
the sign-off and release were made again.

7. Sign-off record
==================

Commit ``bbabfa3`` was cloned into a new folder, whose build link pointed
to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there.
It built, checked and signed off the standard grade and then the fast grade
in 27 minutes. ``make constraints-check``, every project check and the 27
checks of the views passed in both grades. The verdicts were::

  make signoff, spe        SIGNOFF PASS spe: 28 passed; not applicable: frozen,
                           antenna, rebuilt, levels, faults, record
  make signoff, spe_1250   SIGNOFF PASS spe_1250: 28 passed; not applicable:
                           frozen, antenna, rebuilt, levels, faults, record

The record wrote both grades' rows of ``runs/signoff.csv``, which came out
byte for byte as committed for 3.0. The figures of both grades against r18
are given in the following table. Slack is in ps, power in mW at TT with
the workload, drop at TT.

=================================== ============ ============ ============ ============
Figure                              spe (r18)    spe (r19)    spe_1250     spe_1250
                                                              (r18)        (r19)
=================================== ============ ============ ============ ============
Verdict, ``make signoff``           PASS         PASS         OPEN         PASS
synthesized cells                   30,012       30,012       30,019       30,019
placed cells                        34,308       34,308       33,961       33,961
``cell_area_um2``                   5,835.3      5,835.3      5,819.4      5,819.4
hold buffers                        1,195        1,195        837          837
setup, func, SS                     +30.7        +30.7        +46.9        +46.9
setup, func, TT / FF                +190.8 /     +190.8 /     +122.7 /     +122.8 /
                                    +221.0       +221.0       +152.4       +152.4
hold, func, SS / TT / FF            +12.7 /      +12.7 /      +15.5 /      +15.5 /
                                    +8.9 / +2.1  +8.9 / +2.1  +9.6 / +2.9  +9.6 / +2.9
setup, shift, SS                    +158.2       +158.2       +61.7        +61.7
hold, shift, FF                     +2.1         +2.1         +2.9         +2.9
power                               76.99        76.99        96.08        96.08
``logic_power_mw``                  21.82        21.82        27.39        27.39
leakage / clock power               1.06 / 4.13  1.06 / 4.13  1.08 / 5.17  1.08 / 5.17
IR drop                             1.45%        1.45%        2.06%        2.06%
``bench_cycles`` /                  16,471 /     16,471 /     16,471 /     16,471 /
``bench_cycles_loading``            16,598       16,598       16,598       16,598
=================================== ============ ============ ============ ============

No figure moved. The fast grade's TT setup reads +122.8 ps here for
+122.7 ps in r18, which is the same slack of 122.75 ps rounded the other
way. Only the verdict of the fast grade changed, since its bench, coverage,
mutants and gate-level runs now pass at 0.8 ns.

Sign-off's RTL comparison left 476 of 25,823 compare points of the standard
grade and 624 of the fast grade to 20,000 random cycles in this run. The set
changes between runs of the same netlist: the release run of section 6
left 66 in each grade.

8. Release runs
===============

The records and documents were committed as ``9ab9318``, which changes only files under ``doc/`` and ``runs/`` and the
README against ``bbabfa3``. The folder of section 7 was moved to that
commit with ``git pull``, and ``signoff run SIGNOFF.toml -D
build=build/GRADE --out build/GRADE/release --release`` ran for the
standard grade and then the fast grade, with nothing else run in the folder
in between. The verdicts were::

  --release, spe           SIGNOFF PASS spe: 29 passed; not applicable: frozen,
                           antenna, rebuilt, levels, faults
  --release, spe_1250      SIGNOFF PASS spe_1250: 29 passed; not applicable:
                           frozen, antenna, rebuilt, levels, faults

They took 518 s and 464 s. Both passed the record check (18 of 18 items),
so every figure lay within 2% of the record, and both printed the figures
of section 7. The fast grade's release run passed where that of 3.0 had
failed on the bench, coverage, mutants and gate-level runs.

9. Layouts against 3.0
======================

Release 3.0 (``2c54d7f``) was laid out again in a folder of its own with
``make layout`` for each grade. Its final DEF and netlist equal, byte for
byte, those of the first attempt at ``3d36c91`` (section 6), those of the
working build of section 3, and those of the release run at ``bbabfa3`` (section 7). The layouts of 3.0.1 are
therefore those of 3.0. The GDS files are the same size but differ in 426
bytes, which were not traced.

10. CI
======

CI (``.ci/run`` with an empty ``HOME`` and an empty build folder) passed on
a clean clone of ``9ab9318`` in 611 s (10.2 minutes), while the release runs of
section 8 shared the machine. It ran the constraints check, the standard
grade's lock, design, bench, coverage and mutants, the fast grade's lock,
design and bench at 0.8 ns (16 of 16 items), the model's tests, the proofs,
and each grade's flow through placement with its checks. On clean clones of
``3d36c91`` and ``5414287``, with the machine otherwise idle, it had taken
423 s.

11. Not done
============

No chip-top trial of either grade's views was made, and no test patterns
were generated. Hold at FF stays at +2.1 ps in the standard grade and
+2.9 ps in the fast grade, within the repair margins but less than the few
ps by which a top's flat timing can read a block's internal hold worse than
the block alone. The larger margin of section 5 was not taken through the
other sign-off checks.
