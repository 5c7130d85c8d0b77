# spe: sparse projection engine

`spe` is a hardened ASAP7 block that computes rows of the Q, K or V projection of
an attention layer. Eight lanes each multiply pruned INT8 weight vectors (1x4,
with an 11-bit index into the activation) against a 4,096-element INT8 token
held in eight 256x32 SRAM banks, accumulate in 32 bits and send each finished
row through a shared requantizer as INT8 with its row index. It has an
AHB-Lite register port on the asynchronous 500 MHz `hclk`, full scan in 16
chains and clock-gated lanes. From version 3.0 it comes in two speed grades
built from the same RTL, ports, outline and function: the standard grade
`spe` runs `clk_core` at 1.0 GHz, and the fast grade `spe_1250` at 1.25 GHz
(design specification, section 7). Both grades are signed off from version
3.0.1.

![Layout of the 1.25 GHz grade: eight FS banks in one row, lane datapath slices west of each bank](doc/images/spe_1250_layout.png)

The picture shows the routed block of the fast grade from run r18 (171.18 x
85.59 um), which run r19 rebuilt unchanged, with the lane datapath registers
highlighted as bit-ordered slices beside each bank's read pins. The standard
grade's layout, spare cell groups and routing congestion of both grades are
in `doc/images`.

## Targets and results

Figures come from run r19 (`runs/r19_release_3_0_1.rst`): `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `bbabfa3` with an
empty build folder, beside the locked limits, and `signoff run` with
`--release` for each grade on the same build at release commit `9ab9318`.
The layouts are byte for byte those of release 3.0 (r18), and so are the
figures. Slow corner is SS
0.63 V 100 C, fast is FF, both with 5% OCV. Power and drop are taken at TT
(0.70 V).

### Standard grade `spe` (1.0 GHz)

| Target | Limit or goal | Result |
|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| `--release` | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `clk_core` period | 1.0 ns | 1.0 ns |
| Setup, SS, func (30 ps uncertainty) | at least 0 | +30.7 ps |
| Hold, FF, func and shift (8 ps uncertainty) | at least 0 | +2.1 ps |
| Setup, SS, shift at 100 MHz | at least 0 | +158.2 ps |
| Port budgets outside (weight, load, result, AHB) | 65%, 45%, 40% of the period, 1.0 ns | 650, 450, 400 ps, 1.0 ns |
| Equivalence | pass | sign-off equiv and rtl pass, netlists proved in CI |
| Scan | full scan | 16 chains, shift simulated |
| Clock gates | gated lanes | 6,717 of 6,821 registers gated, 104 listed |
| SLVT share | at most 35% | 5.3% |
| `die_area_um2` | at most 14,652 (frozen) | 14,651 |
| Static IR drop | at most 3% | 1.45% (10.2 mV), 77.0 mW |
| Placed cells | at most 70,000 | 34,308 |
| `logic_power_mw` | goal 22.0 | 21.82 mW |
| `cell_area_um2` | goal 5,900 | 5,835.3 um2 |
| Hold buffers (`make checks`) | goal 1,500 | 1,195 |
| `bench_cycles` | at most 16,512 | 16,471, 16.47 us |
| `bench_cycles_loading` | at most 17,536 | 16,598, 16.60 us |
| Mutants, coverage | at least 85% and 70%, 90% | 100% (30 of 30, 20 of 20), 100% lines and branches |

### Fast grade `spe_1250` (1.25 GHz)

| Target | Limit or goal | Result |
|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| `--release` | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `clk_core` period | 0.8 ns | 0.8 ns |
| Setup, SS, func (30 ps uncertainty) | at least 0 | +46.9 ps |
| Hold, FF, func and shift (8 ps uncertainty) | at least 0 | +2.9 ps |
| Setup, SS, shift at 100 MHz | at least 0 | +61.7 ps |
| Port budgets outside (weight, load, result, AHB) | 65%, 45%, 40% of the period, 1.0 ns | 520, 360, 320 ps, 1.0 ns |
| Equivalence | pass | sign-off equiv and rtl pass, netlists proved in CI |
| Scan | full scan | 16 chains, shift simulated |
| Clock gates | gated lanes | 6,717 of 6,821 registers gated, 104 listed |
| SLVT share | at most 35% | 10.9% |
| `die_area_um2` | at most 14,652 (frozen) | 14,651 |
| Static IR drop | at most 3% | 2.06% (14.4 mV), 96.1 mW |
| Placed cells | at most 70,000 | 33,961 |
| `logic_power_mw` | goal 29.0 | 27.39 mW |
| `cell_area_um2` | goal 6,400 | 5,819.4 um2 |
| Hold buffers (`make checks`) | goal 1,500 | 837 |
| `bench_cycles` | at most 16,512 | 16,471, 13.18 us |
| `bench_cycles_loading` | at most 17,536 | 16,598, 13.28 us |
| Mutants, coverage (at 0.8 ns) | at least 85% and 70%, 90% | 100% (30 of 30, 20 of 20), 100% lines and branches |

Both grades run the same cycles, so the projection of 512 rows of 256
vectors takes 16.47 us in the standard grade and 13.18 us in the fast
grade. Paths into and out of the SRAMs are timed with a typical-only SRAM
view derated by 10%, so their slack and the SRAM power are estimates. The
SRAM power counts both the placeholder tables of the SRAM's timing view and
the specification's assumption of 4 mW a bank (5 mW in the fast grade).

## Releases

| Version | Commit | Tag | Release run | Contents |
|---|---|---|---|---|
| 3.0.1 | `9ab9318` | `v3.0.1` | r19 | both grades signed off: the bench's set-at-clear boundary from both clock periods, constraints of both grades from one table, hold correlation of the fast grade |
| 3.0 | `2c54d7f` | `v3.0` | r18 | the 1.25 GHz grade beside the standard one, accumulator prefix adder, denser M8 and M9 grid, with the fast grade's sign-off left open on the bench's set-at-clear sweep |
| 2.0 | `e3d70aa` | `v2.0` | r16 | 1.1 function in the RTL, lane control and arbiter clock gates, hold and clock power recovery, shift-mode timing models |
| 1.1 | `655afe1` | `v1.1` | r12 | saturation flag and `ID` revision as a metal-only change of the 1.0 layout |
| 1.0 | `5c310f7` | `v1.0` | r09 | the block as first signed off |

Each release is rebuilt from a clean checkout of its commit with an empty
build folder, by `make signoff`, which builds and signs off both grades from
3.0 on and the standard grade alone before it. 3.0.1 rebuilds the layouts of
3.0 unchanged. Main no longer builds the 1.0 database or the 1.1 change.
`doc/release.rst` holds the release notes of all five.

## Status

The RTL of 1.0 was frozen at commit `c1d3579`. Version 3.0 changed only the
lane accumulator's adder (commits `fc7fb4a`, `37aa691`, `2b9be56`), and
3.0.1 changes no RTL. The outline of 171.18 x 85.59 um (14,651 um2) stays
frozen in both grades. The figures of this README come from run r19 on
commit `bbabfa3` and the release runs from `9ab9318`, which changes only
records and documents against it.

Closed:

- Both grades are signed off: `make signoff` gave SIGNOFF PASS for `spe` and
  `spe_1250`, with every project check and the views check passing in both,
  and `--release` gave SIGNOFF PASS for both, 29 checks each (r19).
- The bench derives the set-at-clear sweep's boundary from both clock
  periods, starts each offset at an `hclk` edge of the busy sweep's phase,
  and fails on a pair of periods that its derivation does not cover (design
  specification, section 7.11). Bench, coverage and mutants pass at
  1.0 ns and 0.8 ns, and CI runs the bench of both grades. The pending items
  of 3.0 and `make ratio-check` are gone.
- Each grade's periods and port shares stand once, in
  `constraints/grades.json`, and each mode's lines once, in a template that
  both grades share. `scripts/write_constraints.py` writes the four
  constraint files with the commands of 3.0, and `make constraints-check`
  (CI and sign-off) fails where a file, a sign-off port budget, a limit's
  functional share or a design file's clock differs from the table.
- The hold margin correlation was repeated on the fast grade: after the
  routed block's repair no endpoint read below 15 ps lost more than 2.41 ps
  to sign-off, within the margin of 4.5 ps, so the layout was kept (design
  specification, section 7.10).
- The final DEF and netlist of both grades are byte for byte those of
  release 3.0 rebuilt from its commit (r19).
- The limits of both grades are copied unchanged into `signoff/` and the
  lock check passes with both. The fast grade was closed at 0.8 ns with a
  prefix adder in the accumulator, a repair margin of 25 ps and the sources,
  floorplan and clock plan of the standard grade (r17, r18).

Open items:

- Hold at FF is +2.1 ps in the standard grade and +2.9 ps in the fast
  grade, met and within the repair margins, but thin: a top that times the
  block flat may read hold inside it a few ps worse than the block alone. A
  trial with a routed-stage margin of 8.5 ps reached +6.3 ps and +6.7 ps with
  1,300 and 1,166 hold buffers and unchanged setup, checked for slack only
  (r19, section 5). It is left for a later version, since 3.0.1 keeps the
  layouts of 3.0.
- No chip-top trial of either grade's views was made, and no test patterns
  were generated.
- The standard grade has 1,195 hold buffers against 877 in 2.0, within the
  goal of 1,500 (r18).
- Sign-off's own RTL comparison rests 476 of 25,823 compare points of the
  standard grade and 624 of the fast grade on 20,000 random cycles in r19,
  a set that changes between runs of the same netlist (66 in each grade in
  an earlier release run of the same layouts). The project's equivalence check
  proves each grade's synthesized netlist equal to the RTL at every output
  and bank pin (a checked certificate), and sign-off's equiv check proves
  the final netlist equal to the synthesized one register by register, so
  those points are covered in full by the two together.
- Sign-off adds the specification's bank power on top of the bank view's
  own, so power and drop are judged above the specification's assumption;
  the bank view is typical-only, so bank paths, power and drop are estimates.
- The bank pointer gate's enable comes from lanes across the die, the one
  exception to the clock plan's rule (design review, G1).
- A pointer gate held open, tried by hand, is not caught by the bench,
  since it changes only the grant order that the interface leaves free. The
  arbiter proof catches it (design review, G2).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the constraints check, the sign-off command's lock, design, bench,
coverage and mutant checks (with the two random-start runs) on the standard
grade, the lock, design and bench checks of the fast grade at 0.8 ns, the
model's unit tests, the proofs of the arbiters' round-robin bound and of the
accumulator adder, and for each grade the flow through placement with its
checks, the equivalence of the placed netlist with the RTL, the early
sign-off run, the floorplan and scan check and the spare cell check. It took
10.2 minutes on a clean clone of release commit `9ab9318`, beside the
release runs, and 7.1 minutes on an otherwise idle machine on `3d36c91`.

`make signoff` builds both grades from the RTL to GDS in `build/spe` and
`build/spe_1250`, runs the project's own checks, writes and checks the
hand-off views and runs the whole sign-off of each. Other targets build one
grade, the standard one unless `GRADE=spe_1250` is given. `make views`
writes the hand-off views (GDS, LEF, Liberty of the functional and shift
modes at SS and FF, netlist, SPEF, SDC) into `build/GRADE/views`, and `make
views-check` checks them against the layout. `make constraints` writes the
constraint files from `constraints/grades.json` and the mode templates, `make
endpoint-classes` and `make
accumulator-loop` write the path class and accumulator loop tables of r17
and r18, and `make diagnosis`, after `make signoff`, writes the hold buffer,
hold correlation and power tables of r14, r15 and r19.

## Tools

The flow needs the installed `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator, Yosys, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, plus the synthesis, layout, simulation
and equivalence tools listed with their versions in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, reset and scan benches |
| `formal/` | proofs of the bank arbiters' round-robin bound and pointer, and of the accumulator adder |
| `model/` | Python reference model, case generator and unit tests |
| `tests/cases/` | bench cases, generated by `model/gen_cases.py` |
| `constraints/` | grade table, mode templates and the SDC of each grade and mode written from them |
| `flow/` | layout scripts by stage, settings, and the fast grade's settings |
| `designs/` | the fast grade's design description |
| `scripts/` | the project's own checks, reports and diagnosis |
| `tools/` | make includes and scripts of the tool steps |
| `signoff/` | sign-off configuration and locked limits of each grade |
| `doc/` | specification, interface, design review, integration notes; `doc/images` is written by `make doc-pictures` |
| `runs/` | table and records of the runs |
