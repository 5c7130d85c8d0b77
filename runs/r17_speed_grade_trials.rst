.. ============================================================================
.. r17_speed_grade_trials.rst
.. Trials of the 1.25 GHz grade
.. ============================================================================

=================================
r17: trials of the 1.25 GHz grade
=================================

This record covers the layouts that decided the 1.25 GHz grade ``spe_1250``
of version 3.0 and the RTL change that both grades share. Every layout ran
on 8 threads in a build folder of its own, from the commit or setting named
in its row. T0 to E2 were taken to global route, the others to the final
database. Slack is functional setup at SS, and the class tables come from
``scripts/endpoint_classes.py`` on the endpoint slacks of the global route
stage. The release run of both grades is r18.

1. Runs
=======

The runs are listed in the following table. Routed slack is the hold
stage's own setup slack on extracted wires, with ``scan_enable`` free.

==== ============================================ ========== ========= ======== ========== ==================
Run  Change                                       Global rt. Routed    Cells    Area um2   Result
==== ============================================ ========== ========= ======== ========== ==================
T0   2.0 RTL and flow, synthesized at 0.8 ns      +10.1      n/a       34,240   5,831.5    trial, section 2
E1   T0 with a 32-bit Sklansky accumulator adder  +33.6      n/a       33,804   5,839.0    section 3
E2   E1 with the full adder cell barred           +52.4      n/a       36,325   6,125.0    section 3
G1   E2 with M8 and M9 straps at 10.8 um          n/a        n/a       n/a      n/a        drop 1.05%, kept
G2   G1 with M7 straps at 5.4 um                  n/a        n/a       n/a      n/a        drop 0.95%
E3   E2, G1, scan budget 400 ps, repair to 0 ps   +8.0       +8.6      36,556   6,128.7    section 4
E4   E3 with a repair margin of 25 ps             +33.3      +33.6     36,392   6,120.6    sign-off, section 5
S1   standard grade with the adder of E1          n/a        +22.2     34,174   5,843.9    power goal missed
E5   E4 with the adder held as written            n/a        +29.9     37,293   6,176.2    rejected
E6   E4 with the adder of commit ``fc7fb4a``      +33.1      +39.0     36,413   6,146.6    section 6
S2   standard grade with the adder of E6          n/a        +21.7     34,308   5,835.3    power goal met
E7   E6 without the full adder bar                +34.1      +39.1     33,961   5,819.4    chosen
E8   E7 with the 2.0 accumulator (``+``)          +37.7      +41.2     34,489   5,856.8    section 6
==== ============================================ ========== ========= ======== ========== ==================

2. Trial
========

The 2.0 netlist had been mapped for 1.0 ns. Read at 0.8 ns, its sign-off
table of r16 gave 216 failing endpoints in the multipliers' first stage,
120 in the accumulators and about 1,000 within 200 ps. Synthesized again at
0.8 ns, the same RTL came to global route with its worst functional
endpoint at +10.1 ps. Its worst endpoint of each class was::

  class                   ends     <0    <50   <100  worst_ps
  multiplier_stage1        402      0     60    183      18.9
  adder_tree                87      0     14     39      32.3
  accumulator              139      0     20     70      21.4  <- tree_first
  bank_pins                 80      0     38     67      28.0  <- lane_retry
  lane_stall                48      0     13     45      31.1  <- u_slot_control.done[15]
  requantizer_stage1        71      0     41     54      10.1  <- stage_data[64]
  weight_capture           352      0      0    352      62.5

The worst accumulator path ran from ``tree_first`` through an inverter of
35 loads and ten full adder carries at 35 to 45 ps each, and its launching
register was clocked 30 ps later than the capturing one. The multipliers'
first stage and the adder tree were chains of nine full adder cells. The
requantizer's first stage lost 170 ps in the result collector's output
register and inverter, which drive 15 and 12 loads. The causes are listed by
class in the design specification, section 7.3.

The trial's global route stage had a failing scan path (scan input to an
``hclk`` chain head under the crossing bound, -11.3 ps with the 500 ps scan
budget), and repair worked on it to the end of the stage. The cells that it
upsized and moved to LVT on the way lifted many other paths, which is why
E3, with no failing path, came out lower than E1 and E2. The figures of T0
to E2 show the causes and the direction of each change, not the grade's
margins.

3. Accumulator adder and full adder cell
========================================

E1 replaced ``+`` in the accumulator by a 32-bit Sklansky prefix adder and
moved the first-vector select ahead of it. The accumulator class went from
+21.4 to +73.9 ps at global route. E2 barred the kit's full adder cell from
synthesis, and the multiplier, adder tree and requantizer classes rose by 13
to 37 ps more, for 286 um2. Both carried the repair effect of section 2, so
E6 and E7 decided the bar again on the grade's own flow (section 6).

4. Repair margin
================

E3 took E2 to the final database with the scan budget of 400 ps, the grid
of G1, and repair to 0 ps. Nothing failed at any stage, repair stopped at
0 ps, and global route came out at +8.0 ps with most near-critical paths in
RVT cells. The worst multiplier path of E3 had the cells of the same path in
E2, but RVT where E2 had LVT and SLVT::

  E2   _52852_ XOR2x2_L 39.7   _52869_ MAJx2_L 38.0   slack +112.4
  E3   _52852_ XOR2x2_R 53.2   _52869_ MAJx2_R 49.3   slack   +9.2

E4 repaired the same netlist to a margin of 25 ps at placement, after the
tree and at global route. Global route came to +33.3 ps and the routed
block to +33.6 ps, with 21.5% LVT, 73.7% RVT and 4.8% SLVT at placement.

5. First sign-off of the grade
==============================

E4 ran ``make signoff-grade`` for ``spe_1250``. Every project check, the 27
views checks, timing, layout, power, drop and the decks passed. Setup was
+40.7 ps at SS, hold +2.4 ps at FF, with 858 hold buffers, 3.9% SLVT,
``logic_power_mw`` 28.542 and ``cell_area_um2`` 6,120.6. Four checks
failed on one test, and ``record`` failed for want of a row::

  FAIL  bench        15 of 16 items passed
        run/test=registers: set at clear: saturated 0 after a clipped row at
        offset 16 met a clearing write, 1 expected (from offset 16 on)
  SIGNOFF FAIL spe_1250 (not signed off): 24 passed; failed: bench, coverage,
        mutants, gatesim, record

The bench's set-at-clear sweep places its boundary at 2 x ``CLEAR_DELAY``
core cycles behind the busy sweep's, which holds only where ``hclk`` has two
core cycles. A copy of the bench with the boundary at ``CLEAR_DELAY`` x 2.0
/ 0.8 passed the test at 0.8 ns (boundary at offset 20) and at 1.0 ns
(offset 13, as the bench itself). The test now runs so in ``make
ratio-check``, which failed once when its boundary was set one cycle off
(``RATIO_FIXED`` with ``- 11``), and the sign-off items that run the test at
0.8 ns stand in ``signoff/pending`` (design specification, section 7.11).

6. Adder form, power and the full adder bar
===========================================

The standard grade with the adder of E1 (S1) passed every check but one
goal: ``logic_power_mw`` was 22.136 against at most 22.0, 0.82 mW above
2.0. Its combinational power rose by 0.63 mW and its synthesized cells by
635, all in the eight adders. Synthesis with hand-written adders rebuilt as
operations gave the same netlist to the cell (30,296 cells), so the form of
the adder had to change. Held as written (E5), the adder cost the fast
grade 900 cells and 55 um2 and lost 3.7 ps.

Commit ``fc7fb4a`` adds only the 18 bits of the tree sum in the prefix
adder and forms the upper 14 bits as the accumulator, one more or one
less. Synthesis gave the standard grade 30,020 cells against 30,296, and
its power run on the layout S2 gave 76.992 mW, 21.824 mW of logic, which
meets the goal. In the fast grade the same change gave E6, +39.0 ps routed.

E7 left the full adder cell in. With the margin of 25 ps it came to the
same routed slack as E6 (+39.1 against +39.0 ps), with 2,452 fewer cells
and 327 um2 less area. At global route, every class whose worst endpoint
lay within 50 ps came out within 3.1 ps of E6 or better without the bar,
and four by far: the accumulator (+52.1 against +36.4), the arbiters (+59.8
against +37.4), the load port (+63.2 against +43.6) and the registers (+50.1
against +33.1). The bar was therefore dropped (commit
``d61a65a``).

E8 took the 2.0 datapath, with ``+`` in the accumulator, through the flow of
E7. Synthesis built the sum as a carry chain of eight full adder cells,
which the repair margin moved to LVT, and the loop closed with +81.9 ps in
the worst lane and +52.4 ps into it, against +83.8 and +54.6 ps in E6. The
adder therefore saves 528 cells and 37 um2 in the fast grade and leaves the
worst slack where it was. It was kept, and the two reviews of the change
(design review, section 6) led to commits ``37aa691`` and ``2b9be56``,
which form no propagate term that nothing reads and shorten its comments.
The release layouts of r18 are built from those commits.

7. Grid
=======

G1 and G2 rebuilt the grid of E2 and took it through placement, whose stage
estimates the drop over the M9 straps at an activity of 0.2. The estimate
fell from 1.78% (VDD) to 1.05% with M8 and M9 at 10.8 um, and to 0.95% with
M7 at 5.4 um as well. M7 carries signals, so G1 was kept. The estimate moves
by a few tenths of a percent between placements of one netlist (1.05% in
E4, 1.33% in E7); the drop at sign-off is in r18.

8. Not done
===========

The endpoint tables of T0 to E2 were made by
``scripts/endpoint_classes.py`` from the endpoint slacks of a timing run of
the layout tool on each run's global route database (``estimate_parasitics
-global_routing``, then ``write_endpoint_slacks`` of ``flow/report.tcl``),
whose worst slack was within 6 ps of the stage's own report. The global
route stage of the committed flow writes the same table itself, which
``make endpoint-classes`` reads. No run tried an RTL change for the stall, bank address or
requantizer classes, since each closed with cells alone.
