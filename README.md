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
(design specification, section 7). From version 4.0 the standard grade also
comes in a square outline of the same area, `spe_square` (120.96 x
120.96 um, two rows of four banks), for a die with square slots (design
specification, section 8). All three are signed off.

![Layout of the 1.25 GHz grade: eight FS banks in one row, lane datapath slices west of each bank](doc/images/spe_1250_layout.png)

The picture shows the routed block of the fast grade from run r18 (171.18 x
85.59 um), which runs r19 and r21 rebuilt unchanged, with the lane datapath
registers highlighted as bit-ordered slices beside each bank's read pins.
The layouts of the standard grade and of `spe_square`
(`doc/images/spe_square_layout.png`), and the spare cell groups and routing
congestion of all three, are in `doc/images`.

## Targets and results

Figures come from run r21 (`runs/r21_release_4_0.rst`): `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `9ee2ac6` with an
empty build folder, beside the locked limits, and `signoff run` with
`--release` for each configuration on the same build at release commit
`888c08a` (tag `v4.0`). The layouts of `spe` and `spe_1250` are byte for byte those
of release 3.0.1 (r19), and so are their figures. Slow corner is SS 0.63 V
100 C, fast is FF, both with 5% OCV. Power and drop are taken at TT (0.70 V),
and the sign-off check states the drop as a share of 0.70 V, so the mV
figures are also given.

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
| Static IR drop | at most 3% | 1.45% (10.2 mV, 1.62% of 0.63 V), 77.0 mW |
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
| Static IR drop | at most 3% | 2.06% (14.4 mV, 2.29% of 0.63 V), 96.1 mW |
| Placed cells | at most 70,000 | 33,961 |
| `logic_power_mw` | goal 29.0 | 27.39 mW |
| `cell_area_um2` | goal 6,400 | 5,819.4 um2 |
| Hold buffers (`make checks`) | goal 1,500 | 837 |
| `bench_cycles` | at most 16,512 | 16,471, 13.18 us |
| `bench_cycles_loading` | at most 17,536 | 16,598, 13.28 us |
| Mutants, coverage (at 0.8 ns) | at least 85% and 70%, 90% | 100% (30 of 30, 20 of 20), 100% lines and branches |

### Square outline `spe_square` (1.0 GHz)

| Target | Limit or goal | Result |
|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| `--release` | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `clk_core` period | 1.0 ns | 1.0 ns |
| Setup, SS, func (30 ps uncertainty) | at least 0 | +31.9 ps |
| Hold, FF, func and shift (8 ps uncertainty) | at least 0 | +6.7 ps |
| Setup, SS, shift at 100 MHz | at least 0 | +160.6 ps |
| Port budgets outside (weight, load, result, AHB) | 65%, 45%, 40% of the period, 1.0 ns | 650, 450, 400 ps, 1.0 ns |
| Equivalence | pass | sign-off equiv and rtl pass, placed netlist proved in CI |
| Scan | full scan | 16 chains, shift simulated |
| Clock gates | gated lanes | 6,717 of 6,821 registers gated, 104 listed |
| SLVT share | at most 35% | 4.8% |
| `die_area_um2` | at most 14,652 | 14,631 |
| `die_aspect` (width over height) | 0.99 to 1.01 | 1.000 (120.96 x 120.96 um) |
| Static IR drop | at most 3% | 1.36% (9.5 mV, 1.51% of 0.63 V), 76.9 mW |
| Placed cells | at most 70,000 | 34,584 |
| `logic_power_mw` | goal 22.0 | 21.77 mW |
| `cell_area_um2` | goal 5,900 | 5,835.5 um2 |
| Hold buffers (`make checks`) | goal 1,500 | 1,419 |
| Lane datapath flops script-placed, within one row | at least 90% | 100% of 2,192 at every stage |
| `bench_cycles` | at most 16,512 | 16,471, 16.47 us |
| `bench_cycles_loading` | at most 17,536 | 16,598, 16.60 us |
| Mutants, coverage | at least 85% and 70%, 90% | 100% (30 of 30, 20 of 20), 100% lines and branches |

The derivative's layout picture is `doc/images/spe_square_layout.png`. Its
routed stage repairs hold to 8.5 ps against 4.5 ps in the grades, and its
M7 straps start at 0.7 of their pitch so that both nets cross every bank
(design specification, sections 8.6 and 8.8).

All three run the same cycles, so the projection of 512 rows of 256
vectors takes 16.47 us in the standard grade and in `spe_square`, and
13.18 us in the fast grade. Paths into and out of the SRAMs are timed with a typical-only SRAM
view derated by 10%, so their slack and the SRAM power are estimates. The
SRAM power counts both the placeholder tables of the SRAM's timing view and
the specification's assumption of 4 mW a bank (5 mW in the fast grade).

## Releases

| Version | Commit | Tag | Release run | Contents |
|---|---|---|---|---|
| 4.0 | `888c08a` | `v4.0` | r21 | the square-outline derivative `spe_square` signed off beside both grades, two bank rows facing the crossbar band, 8.5 ps routed hold margin in the derivative; layouts of both grades unchanged |
| 3.0.1 | `9ab9318` | `v3.0.1` | r19 | both grades signed off: the bench's set-at-clear boundary from both clock periods, constraints of both grades from one table, hold correlation of the fast grade |
| 3.0 | `2c54d7f` | `v3.0` | r18 | the 1.25 GHz grade beside the standard one, accumulator prefix adder, denser M8 and M9 grid, with the fast grade's sign-off left open on the bench's set-at-clear sweep |
| 2.0 | `e3d70aa` | `v2.0` | r16 | 1.1 function in the RTL, lane control and arbiter clock gates, hold and clock power recovery, shift-mode timing models |
| 1.1 | `655afe1` | `v1.1` | r12 | saturation flag and `ID` revision as a metal-only change of the 1.0 layout |
| 1.0 | `5c310f7` | `v1.0` | r09 | the block as first signed off |

Each release is rebuilt from a clean checkout of its commit with an empty
build folder, by `make signoff`, which builds and signs off every
configuration of its commit: all three from 4.0, both grades from 3.0 and
the standard grade alone before it. 4.0 and 3.0.1 rebuild the layouts of
`spe` and `spe_1250` of 3.0 unchanged. Main no longer builds the 1.0
database or the 1.1 change. `doc/release.rst` holds the release notes of
all six.

## Status

The RTL of 1.0 was frozen at commit `c1d3579`. Version 3.0 changed only the
lane accumulator's adder (commits `fc7fb4a`, `37aa691`, `2b9be56`), and
3.0.1 and 4.0 change no RTL, bench or test (`git diff 9ab9318 -- rtl/ tb/
tests/` is empty). The 2:1 outline of 171.18 x 85.59 um (14,651 um2) stays
frozen in both grades. The figures of this README come from run r21 on
commit `9ee2ac6` and the release runs from `888c08a` (tag `v4.0`), which
changes only records and documents against it.

Closed:

- All three configurations are signed off: `make signoff` gave SIGNOFF PASS
  for `spe`, `spe_1250` and `spe_square`, with every project check and the
  views check passing in each, and `--release` at `888c08a` gave SIGNOFF
  PASS for each, 29 checks apiece (r21).
- `spe_square` is the standard grade in a square of 120.96 um (440 rows,
  14,631 um2), with its own limits, constraints written from the grade
  table, and a settings file that changes the outline, the bank rows, the
  M7 strap offset and the routed hold margin alone. Its banks stand in two rows of four whose read
  pins face one crossbar band, chosen over one row of eight at placement and
  global route (r20, design specification, section 8). Its plan was reviewed
  before detailed routing, and the eight findings are in the design review,
  section 7.
- The first layout of the derivative dropped 13.2 mV on VDD in the two
  banks at its east edge, where no VDD strap on M7 crossed them. Its M7
  straps now start at 0.7 of their pitch, which puts a strap of each net
  across every bank and took that drop to 9.5 mV (r20, section 6). The
  first record and release commit of 4.0, made before this fix, are
  superseded (r21).
- The floorplan and scan check holds the derivative's outline against its
  limits, its bank rows and orientations, pins, keep-outs, chains and
  layers, and failed four items on the 2:1 layout (r20). CI places,
  checks, proves and early-signs-off the derivative beside the grades.
- The final DEF and netlist of `spe` and `spe_1250` are byte for byte those
  of release 3.0.1, from the same checkout as the derivative (r21).
- The bench derives the set-at-clear sweep's boundary from both clock
  periods (design specification, section 7.11), and each grade's periods
  and port shares stand once, in `constraints/grades.json`, from which
  `scripts/write_constraints.py` writes the constraint files of all three
  configurations (3.0.1).
- The limits of all three are copied unchanged into `signoff/` and the lock
  check passes.

Open items:

- Hold at FF is +2.1 ps in the standard grade and +2.9 ps in the fast
  grade, met and within the repair margins, but thin: a top that times the
  block flat may read hold inside it a few ps worse than the block alone.
  The derivative's 8.5 ps margin gave +6.7 ps with 1,419 hold buffers; the
  grades keep the layouts of 3.0 and their 4.5 ps margin.
- The derivative's clock tree has a register skew of 36.1 ps at SS,
  above the tree's target of 30 ps (design specification, section 2.1),
  after the M7 strap offset changed its layout (29.8 ps before). Setup and
  hold are met with it, and its cause was not traced (r20, section 6).
- No chip-top trial of any configuration's views was made, and no test
  patterns were generated.
- Sign-off's own RTL comparison rests up to 624 of 25,823 compare points on
  20,000 random cycles, a set that changes between runs of the same
  netlist. The project's equivalence check proves each synthesized netlist
  equal to the RTL at every output and bank pin (a checked certificate), and
  sign-off's equiv check proves the final netlist equal to the synthesized
  one register by register, so those points are covered in full by the two
  together.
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
lock and design checks of `spe_square`, the model's unit tests, the proofs
of the arbiters' round-robin bound and of the accumulator adder, and for
each of the three the flow through placement with its checks, the
equivalence of the placed netlist with the RTL, the early sign-off run, the
floorplan and scan check and the spare cell check. It took 10.3 minutes on
a clean clone of `9ee2ac6` with an empty `HOME`, beside the release run of
r21.

`make signoff` builds the three configurations from the RTL to GDS in
`build/spe`, `build/spe_1250` and `build/spe_square`, runs the project's
own checks, writes and checks the hand-off views and runs the whole
sign-off of each. Other targets build one configuration, the standard grade
unless `GRADE=spe_1250` or `GRADE=spe_square` is given. `make views` writes
the hand-off views (GDS, LEF, Liberty of the functional and shift modes at
SS and FF, netlist, SPEF, SDC) into `build/GRADE/views`, and `make
views-check` checks them against the layout. `make constraints` writes the
constraint files from `constraints/grades.json` and the mode templates,
`make endpoint-classes`, `make accumulator-loop` and `make crossbar-wires`
write the path class, accumulator loop and crossbar wire tables of r17, r18
and r20, and `make diagnosis`, after `make signoff`, writes the hold buffer,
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
| `flow/` | layout scripts by stage, settings, and the settings of the fast grade and the square derivative |
| `designs/` | the fast grade's design description |
| `scripts/` | the project's own checks, reports and diagnosis |
| `tools/` | make includes and scripts of the tool steps |
| `signoff/` | sign-off configuration and locked limits of each grade and of the derivative |
| `doc/` | specification, interface, design review, integration notes; `doc/images` is written by `make doc-pictures` |
| `runs/` | table and records of the runs |
