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
specification, section 8). From version 5.0 it also comes with
parity-protected banks, `spe_parity` (eight 256x34 banks, an even parity
bit over each 16-bit half of every word, a mark on every result whose row
read a slice in error, error registers and error injection), in the
standard grade's slot (design specification, section 9, and interface
specification, section 8). From version 6.0 the clock tree of every
configuration balances its free registers against the gated ones, within
the 30 ps of register skew of design specification section 2.1, and the
block keeps a hold reserve of 5 ps at FF for a top that times it flat
(section 4.12). All four are signed off.

![Layout of the 1.25 GHz grade: eight FS banks in one row, lane datapath slices west of each bank](doc/images/spe_1250_layout.png)

The picture shows the routed block of the fast grade from run r26 (171.18 x
85.59 um), with the lane datapath
registers highlighted as bit-ordered slices beside each bank's read pins.
The layouts of the standard grade, of `spe_square`
(`doc/images/spe_square_layout.png`) and of `spe_parity`
(`doc/images/spe_parity_layout.png`), and the spare cell groups and routing
congestion of all four, are in `doc/images`.

## Targets and results

Figures come from run r26 (`runs/r26_release_6_0.rst`): `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `e96de40` with an
empty build folder, beside the locked limits, and `signoff run` with
`--release` for each configuration on the same build at the release commit
`b9a3d76` (tag `v6.0`). The layouts of all four changed from 5.0 with the clock tree
and the hold margin (run record r25). Slow corner is SS 0.63 V
100 C, fast is FF, both with 5% OCV. Power and drop are taken at TT (0.70 V),
and the sign-off check states the drop as a share of 0.70 V, so the mV
figures are also given.

### Standard grade `spe` (1.0 GHz)

| Target | Limit or goal | Result |
|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| `--release` | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `clk_core` period | 1.0 ns | 1.0 ns |
| Setup, SS, func (30 ps uncertainty) | at least 0 | +50.9 ps |
| Hold, FF, func and shift (8 ps uncertainty) | at least 0, goal +5 ps | +7.4 ps |
| Setup, SS, shift at 100 MHz | at least 0 | +158.2 ps |
| Port budgets outside (weight, load, result, AHB) | 65%, 45%, 40% of the period, 1.0 ns | 650, 450, 400 ps, 1.0 ns |
| Equivalence | pass | sign-off equiv and rtl pass, netlists proved in CI |
| Scan | full scan | 16 chains, shift simulated |
| Clock gates | gated lanes | 6,717 of 6,821 registers gated, 104 listed |
| Register skew of `clk_core`, SS | goal 30 ps | 23.1 ps |
| SLVT share | at most 35% | 5.5% |
| `die_area_um2` | at most 14,652 (frozen) | 14,651 |
| Static IR drop | at most 3% | 1.47% (10.3 mV, 1.64% of 0.63 V), 77.0 mW |
| Placed cells | at most 70,000 | 34,449 |
| `logic_power_mw` | goal 22.0 | 21.85 mW |
| `cell_area_um2` | goal 5,900 | 5,835.0 um2 |
| Hold buffers (`make checks`) | goal 1,500 | 1,330 |
| `bench_cycles` | at most 16,512 | 16,471, 16.47 us |
| `bench_cycles_loading` | at most 17,536 | 16,598, 16.60 us |
| Mutants, coverage | at least 85% and 70%, 90% | 100% (30 of 30, 20 of 20), 100% lines and branches |

### Fast grade `spe_1250` (1.25 GHz)

| Target | Limit or goal | Result |
|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| `--release` | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `clk_core` period | 0.8 ns | 0.8 ns |
| Setup, SS, func (30 ps uncertainty) | at least 0 | +46.7 ps |
| Hold, FF, func and shift (8 ps uncertainty) | at least 0, goal +5 ps | +7.2 ps |
| Setup, SS, shift at 100 MHz | at least 0 | +60.3 ps |
| Port budgets outside (weight, load, result, AHB) | 65%, 45%, 40% of the period, 1.0 ns | 520, 360, 320 ps, 1.0 ns |
| Equivalence | pass | sign-off equiv and rtl pass, netlists proved in CI |
| Scan | full scan | 16 chains, shift simulated |
| Clock gates | gated lanes | 6,717 of 6,821 registers gated, 104 listed |
| Register skew of `clk_core`, SS | goal 30 ps | 21.1 ps |
| SLVT share | at most 35% | 7.8% |
| `die_area_um2` | at most 14,652 (frozen) | 14,651 |
| Static IR drop | at most 3% | 2.06% (14.5 mV, 2.30% of 0.63 V), 96.0 mW |
| Placed cells | at most 70,000 | 34,092 |
| `logic_power_mw` | goal 29.0 | 27.34 mW |
| `cell_area_um2` | goal 6,400 | 5,834.5 um2 |
| Hold buffers (`make checks`) | goal 1,500 | 952 |
| `bench_cycles` | at most 16,512 | 16,471, 13.18 us |
| `bench_cycles_loading` | at most 17,536 | 16,598, 13.28 us |
| Mutants, coverage (at 0.8 ns) | at least 85% and 70%, 90% | 100% (30 of 30, 20 of 20), 100% lines and branches |

### Square outline `spe_square` (1.0 GHz)

| Target | Limit or goal | Result |
|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| `--release` | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `clk_core` period | 1.0 ns | 1.0 ns |
| Setup, SS, func (30 ps uncertainty) | at least 0 | +31.0 ps |
| Hold, FF, func and shift (8 ps uncertainty) | at least 0, goal +5 ps | +6.7 ps |
| Setup, SS, shift at 100 MHz | at least 0 | +163.9 ps |
| Port budgets outside (weight, load, result, AHB) | 65%, 45%, 40% of the period, 1.0 ns | 650, 450, 400 ps, 1.0 ns |
| Equivalence | pass | sign-off equiv and rtl pass, placed netlist proved in CI |
| Scan | full scan | 16 chains, shift simulated |
| Clock gates | gated lanes | 6,717 of 6,821 registers gated, 104 listed |
| Register skew of `clk_core`, SS | goal 30 ps | 23.1 ps |
| SLVT share | at most 35% | 5.6% |
| `die_area_um2` | at most 14,652 | 14,631 |
| `die_aspect` (width over height) | 0.99 to 1.01 | 1.000 (120.96 x 120.96 um) |
| Static IR drop | at most 3% | 1.36% (9.5 mV, 1.51% of 0.63 V), 76.9 mW |
| Placed cells | at most 70,000 | 34,536 |
| `logic_power_mw` | goal 22.0 | 21.78 mW |
| `cell_area_um2` | goal 5,900 | 5,837.8 um2 |
| Hold buffers (`make checks`) | goal 1,500 | 1,346 |
| Lane datapath flops script-placed, within one row | at least 90% | 100% of 2,192 at every stage |
| `bench_cycles` | at most 16,512 | 16,471, 16.47 us |
| `bench_cycles_loading` | at most 17,536 | 16,598, 16.60 us |
| Mutants, coverage | at least 85% and 70%, 90% | 100% (30 of 30, 20 of 20), 100% lines and branches |

The square derivative's layout picture is `doc/images/spe_square_layout.png`. Its
routed stage repairs hold to 8.5 ps as the grades now do, and its M7 straps
start at 0.7 of their pitch so that both nets cross every bank (design
specification, sections 4.12 and 8.6).

### Parity-protected banks `spe_parity` (1.0 GHz)

The parity derivative's goals on logic power, cell area and hold buffers are those
of `spe` plus the parity logic's share from its trial synthesis (design
specification, section 9.6), and its cycle counts are held to those of
`spe` exactly.

| Target | Limit or goal | Result |
|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| `--release` | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `clk_core` period | 1.0 ns | 1.0 ns |
| Setup, SS, func (30 ps uncertainty) | at least 0 | +56.0 ps |
| Hold, FF, func and shift (8 ps uncertainty) | at least 0, goal +5 ps | +8.3 ps |
| Setup, SS, shift at 100 MHz | at least 0 | +142.6 ps |
| Port budgets outside (weight, load, result, AHB) | 65%, 45%, 40% of the period, 1.0 ns | 650, 450, 400 ps, 1.0 ns |
| Equivalence | pass | sign-off equiv and rtl pass, placed netlist proved in CI |
| Scan | full scan | 16 chains, shift simulated |
| Clock gates | gated lanes | 7,025 of 7,129 registers gated, 104 listed |
| Register skew of `clk_core`, SS | goal 30 ps | 25.0 ps |
| SLVT share | at most 35% | 5.4% |
| `die_area_um2` | at most 14,652 (frozen) | 14,651 |
| `die_aspect` (width over height) | 1.98 to 2.02 | 2.000 (171.18 x 85.59 um) |
| Static IR drop, 4 mW a bank | at most 3% | 1.45% (10.1 mV, 1.61% of 0.63 V), 77.9 mW |
| Placed cells | at most 70,000 | 35,818 |
| `logic_power_mw` | goal 22.8 | 22.70 mW |
| `cell_area_um2` | goal 6,125 | 6,099.8 um2 |
| Hold buffers (`make checks`) | goal 1,545 | 1,177 |
| Lane datapath flops script-placed, within one row | at least 90% | 100% of 2,400 at every stage |
| `bench_cycles` | 16,471 as `spe` | 16,471, 16.47 us |
| `bench_cycles_loading` | 16,598 as `spe` | 16,598, 16.60 us |
| Mutants, coverage | at least 85% and 70%, 90% | 100% (30 of 30, 20 of 20), 100% lines and branches |

Its banks are 0.57 um wider than those of `spe`, so each channel is 0.57
um narrower, and each lane's 34 capture slices line up with the bank's 34
read pins over 17.5 um. The bank read path kept 430.5 ps at placement in
its worst lane against 423.9 ps in `spe` (run record r22). Its routed stage
repairs hold to 9.0 ps, from its own hold correlation on the balanced tree,
and its leaf balance keeps a setup floor of 50 ps (r25).

All four run the same cycles, so the projection of 512 rows of 256
vectors takes 16.47 us in the standard grade, `spe_square` and
`spe_parity`, and 13.18 us in the fast grade. Paths into and out of the SRAMs are timed with a typical-only SRAM
view derated by 10%, so their slack and the SRAM power are estimates. The
SRAM power counts both the placeholder tables of the SRAM's timing view and
the specification's assumption of 4 mW a bank (5 mW in the fast grade).

## Releases

| Version | Commit | Tag | Release run | Contents |
|---|---|---|---|---|
| 6.0 | `b9a3d76` | `v6.0` | r26 | clock trees of all four balanced leaf by leaf within 30 ps of register skew, a hold reserve of 5 ps at FF, the derivative's injection and recording tests, CI with the derivative's mutants; no RTL changed |
| 5.0 | `7bd1825` | `v5.0` | r24 | the parity-protected derivative `spe_parity` signed off beside the three released configurations, selected by a define of its own design file; the grades' netlists and all three layouts unchanged; the square's register skew traced (r23) |
| 4.0 | `888c08a` | `v4.0` | r21 | the square-outline derivative `spe_square` signed off beside both grades, two bank rows facing the crossbar band, 8.5 ps routed hold margin in the derivative; layouts of both grades unchanged |
| 3.0.1 | `9ab9318` | `v3.0.1` | r19 | both grades signed off: the bench's set-at-clear boundary from both clock periods, constraints of both grades from one table, hold correlation of the fast grade |
| 3.0 | `2c54d7f` | `v3.0` | r18 | the 1.25 GHz grade beside the standard one, accumulator prefix adder, denser M8 and M9 grid, with the fast grade's sign-off left open on the bench's set-at-clear sweep |
| 2.0 | `e3d70aa` | `v2.0` | r16 | 1.1 function in the RTL, lane control and arbiter clock gates, hold and clock power recovery, shift-mode timing models |
| 1.1 | `655afe1` | `v1.1` | r12 | saturation flag and `ID` revision as a metal-only change of the 1.0 layout |
| 1.0 | `5c310f7` | `v1.0` | r09 | the block as first signed off |

Each release is rebuilt from a clean checkout of its commit with an empty
build folder, by `make signoff`, which builds and signs off every
configuration of its commit: all four from 5.0, three from 4.0, both grades
from 3.0 and the standard grade alone before it. 5.0 is rebuilt from its tag
`v5.0` in the same way, and 5.0, 4.0 and 3.0.1 rebuild the layouts of `spe`
and `spe_1250` of 3.0 unchanged, and 5.0 that of `spe_square` of 4.0. 6.0
changes the layouts of all four. Main no longer builds the 1.0 database or
the 1.1 change. `doc/release.rst` holds the release notes of all eight.

## Status

The RTL of 1.0 was frozen at commit `c1d3579`. Version 3.0 changed only the
lane accumulator's adder (commits `fc7fb4a`, `37aa691`, `2b9be56`), and
3.0.1 and 4.0 change no RTL, bench or test. Version 5.0 adds the parity
derivative's RTL and tests under the define `SPE_PARITY` alone. Version 6.0
changes no RTL: it changes the clock tree and the routed hold margin of all
four configurations, and adds two tests to the derivative's bench under the
define (`git diff 7bd1825 -- tb/spe_tb.sv` adds only lines under it). The
2:1 outline of 171.18 x 85.59 um (14,651 um2) stays frozen in both grades
and in `spe_parity`. The figures of this README come from run r26 on commit
`e96de40` and the release runs from `b9a3d76` (tag `v6.0`), which
changes only records and documents against it.

Closed:

- All four configurations are signed off: `make signoff` gave SIGNOFF PASS
  for `spe`, `spe_1250`, `spe_square` and `spe_parity`, with every project
  check (the clock report's skew check included) and the views check
  passing in each, and `--release` gave SIGNOFF PASS for each (r26).
- The clock tree of every configuration balances the free registers of
  `clk_core` against the gated ones. A leaf balance behind the tree builder
  sizes each leaf, or gives an early one a second buffer, until the register
  clocks lie in a window of 14 ps at the tree stage, after a pass that gives
  the leaves inside smaller buffers to keep the clock power (design
  specification, section 2.1, run record r25). The register skew at SS is
  23.1, 21.1, 23.1 and 25.0 ps against 28.5, 34.9, 36.1 and 29.8 ps in 5.0,
  within the target of 30 ps, which the clock report now enforces and each
  sign-off configuration holds as a goal. The fast grade's 34.9 ps of 3.0
  to 5.0 and the square's 36.1 ps are closed with it.
- The block keeps a hold reserve of 5 ps at FF in every mode for a top that
  times it flat, as a goal of each configuration (design specification,
  section 4.12). Each routed stage repairs to the reserve plus the largest
  loss of its own hold correlation on the new tree: 8.5 ps in the grades
  and the square and 9.0 ps in the derivative. Hold at FF is +7.4, +7.2,
  +6.7 and +8.3 ps, within the goals on hold buffers, logic power and cell
  area.
- Setup at SS is +50.9, +46.7, +31.0 and +56.0 ps against +30.7, +46.9,
  +31.9 and +29.4 ps in 5.0. The derivative keeps a setup floor in the leaf
  balance, without which its requantizer paths lost 7.8 ps (r25, section
  3.5).
- The derivative's bench checks a `PARITY_INJECT` write inside a token's
  load beat by beat against interface section 8.5, and the recording edge
  of reads that lost arbitration against section 8.4, which now says that
  each read is recorded on its own. Each new check failed on wrong copies
  of the RTL (r25, section 7), and the derivative's coverage and mutants
  stay at 100%.
- CI runs the derivative's mutants and took 758 s in three lanes side by
  side on the release commit (r26).
- The limits of all four are copied unchanged into `signoff/` and the lock
  check passes.

Open items:

- The bank clocks lead the mean register clock at SS by 33.0, 34.8, 32.3 and
  34.1 ps, against the aim of 25 ps of design specification section 2.1 and
  30.8, 30.1, 31.4 and 32.7 ps in 5.0. The bank buffers are hung before the
  leaf balance, which then lifts the early registers and with them the mean.
  The read path and the banks' input hold gain the difference, and the
  address and write-data paths, which meet setup, lose it.
- Leaves right behind a slow clock gate set the late end of every tree. No
  size of the cells around them makes them earlier, because a larger buffer
  loads the gate more (r25, section 3.3).
- No chip-top trial of any configuration's views was made, and no test
  patterns were generated.
- Sign-off's own RTL comparison rests up to 494 of 27,045 compare points on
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

    make -k -j 3 ci

It runs three lanes side by side, each on a fixed number of cores so that
its results repeat. The first runs the sign-off command's lock, design,
bench, coverage and mutant checks (with the two random-start runs) on the
standard grade. The second runs the lock, design, bench, coverage and
mutant checks of `spe_parity`, the lock, design and bench checks of the
fast grade at 0.8 ns, the lock and design checks of `spe_square`, the
constraints check, the model's unit tests and the proofs of the arbiters'
round-robin bound and of the accumulator adder. The third runs, for each of
the four in turn, the flow through placement with its checks, the
equivalence of the placed netlist with the RTL, the early sign-off run, the
floorplan and scan check and the spare cell check. CI took 758 s (12.6 minutes) on a clean clone of
the release commit `b9a3d76` with an empty `HOME`, beside its release runs,
and 743 s on `e96de40` beside its sign-off run (r26).

`make signoff` builds the four configurations from the RTL to GDS in
`build/spe`, `build/spe_1250`, `build/spe_square` and `build/spe_parity`,
runs the project's own checks, writes and checks the hand-off views and
runs the whole sign-off of each. Other targets build one configuration, the
standard grade unless `GRADE=spe_1250`, `GRADE=spe_square` or
`GRADE=spe_parity` is given. `make views` writes the hand-off views (GDS,
LEF, Liberty of the functional and shift modes at SS and FF, netlist, SPEF,
SDC) into `build/GRADE/views`, and `make views-check` checks them against
the layout. `make constraints` writes the constraint files from
`constraints/grades.json` and the mode templates, `make endpoint-classes`,
`make accumulator-loop`, `make crossbar-wires` and `make read-path` write
the path class, accumulator loop, crossbar wire and bank read path tables of
r17, r18, r20 and r22, and `make diagnosis`, after `make signoff`, writes
the hold buffer, hold correlation and power tables of r14, r15, r19 and
r22.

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
| `flow/` | layout scripts by stage, settings, and the settings of the fast grade and the two derivatives |
| `designs/` | the design descriptions of the fast grade and of the parity derivative |
| `scripts/` | the project's own checks, reports and diagnosis |
| `tools/` | make includes and scripts of the tool steps |
| `signoff/` | sign-off configuration and locked limits of each grade and derivative |
| `doc/` | specification, interface, design review, integration notes; `doc/images` is written by `make doc-pictures` |
| `runs/` | table and records of the runs |
