# spe: sparse projection engine

`spe` is a hardened ASAP7 block that computes rows of the Q, K or V projection of
an attention layer. Eight lanes each multiply pruned INT8 weight vectors (1x4,
with an 11-bit index into the activation) against a 4,096-element INT8 token
held in eight 256x32 SRAM banks, accumulate in 32 bits and send each finished
row through a shared requantizer as INT8 with its row index. It has an
AHB-Lite register port on the asynchronous 500 MHz `hclk`, full scan in 16
chains and clock-gated lanes. Version 3.0 comes in two speed grades built
from the same RTL, ports, outline and function: the standard grade `spe`
runs `clk_core` at 1.0 GHz, and the fast grade `spe_1250` at 1.25 GHz
(design specification, section 7).

![Layout of the 1.25 GHz grade: eight FS banks in one row, lane datapath slices west of each bank](doc/images/spe_1250_layout.png)

The picture shows the routed block of the fast grade from run r18 (171.18 x
85.59 um) with the lane datapath registers highlighted as bit-ordered slices
beside each bank's read pins. The standard grade's layout, spare cell groups
and routing congestion of both grades are in `doc/images`.

## Targets and results

Figures come from run r18 (`runs/r18_release_3_0.rst`): `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `2b9be56` with an
empty build folder, beside the locked limits, and `signoff run` with
`--release` for each grade on the same build at release commit `2c54d7f`.
Slow corner is SS 0.63 V 100 C, fast is FF, both with 5% OCV.
Power and drop are taken at TT (0.70 V).

| Target | Standard grade `spe` | Fast grade `spe_1250` |
|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS, 28 checks | SIGNOFF OPEN, 24 checks passed, open only the pending bench items |
| `--release` | SIGNOFF PASS, 29 checks | SIGNOFF FAIL on the pending bench items only (a release accepts no open item) |
| `clk_core` period (limit) | 1.0 ns | 0.8 ns |
| Setup, SS, func (30 ps uncertainty) | +30.7 ps | +46.9 ps |
| Hold, FF, func and shift (8 ps uncertainty) | +2.1 ps | +2.9 ps |
| Setup, SS, shift at 100 MHz | +158.2 ps | +61.7 ps |
| Port budgets outside (weight, load, result, AHB) | 650, 450, 400 ps, 1.0 ns | 520, 360, 320 ps, 1.0 ns |
| Equivalence | sign-off equiv and rtl pass, netlists proved in CI | as the standard grade |
| Scan | 16 chains, shift simulated | 16 chains, shift simulated |
| Clock gates | 6,717 of 6,821 registers gated, 104 listed | 6,717 of 6,821 registers gated, 104 listed |
| SLVT share (at most 35%) | 5.3% | 10.9% |
| `die_area_um2` (at most 14,652, frozen) | 14,651 | 14,651 |
| Static IR drop (at most 3%) | 1.45% (10.2 mV), 77.0 mW | 2.06% (14.4 mV), 96.1 mW |
| Placed cells (at most 70,000) | 34,308 | 33,961 |
| `logic_power_mw` (goal) | 21.82 mW (22.0) | 27.39 mW (29.0) |
| `cell_area_um2` (goal) | 5,835.3 um2 (5,900) | 5,819.4 um2 (6,400) |
| Hold buffers (goal 1,500, `make checks`) | 1,195 | 837 |
| `bench_cycles` (at most 16,512) | 16,471, 16.47 us | 16,471, 13.18 us |
| `bench_cycles_loading` (at most 17,536) | 16,598, 16.60 us | 16,598, 13.28 us |
| Mutants, coverage | 100%, 100% lines and branches | open with the bench (pending), as the same RTL and bench of the standard grade |

Both grades run the same cycles, so the projection of 512 rows of 256
vectors takes 16.47 us in the standard grade and 13.18 us in the fast
grade. Paths into and out of the SRAMs are timed with a typical-only SRAM
view derated by 10%, so their slack and the SRAM power are estimates. The
SRAM power counts both the placeholder tables of the SRAM's timing view and
the specification's assumption of 4 mW a bank (5 mW in the fast grade).

## Releases

| Version | Commit | Tag | Release run | Contents |
|---|---|---|---|---|
| 3.0 | `2c54d7f` | `v3.0` | r18 | the 1.25 GHz grade beside the standard one, accumulator prefix adder, denser M8 and M9 grid |
| 2.0 | `e3d70aa` | `v2.0` | r16 | 1.1 function in the RTL, lane control and arbiter clock gates, hold and clock power recovery, shift-mode timing models |
| 1.1 | `655afe1` | `v1.1` | r12 | saturation flag and `ID` revision as a metal-only change of the 1.0 layout |
| 1.0 | `5c310f7` | `v1.0` | r09 | the block as first signed off |

Each release is rebuilt from a clean checkout of its commit with an empty
build folder, by `make signoff`, which builds and signs off both grades from
3.0 on and the standard grade alone before it. Main no longer builds the 1.0
database or the 1.1 change. `doc/release.rst` holds the release notes of
all four.

## Status

The RTL of 1.0 was frozen at commit `c1d3579`. Version 3.0 changes only the
lane accumulator's adder (commits `fc7fb4a`, `37aa691`, `2b9be56`). The
outline of 171.18 x 85.59 um (14,651 um2) stays frozen in both grades.

Closed: the limits of both grades are copied unchanged into `signoff/` and
the lock check passes with both. The fast grade was tried at 0.8 ns on the
2.0 sources, its path classes traced to their causes, and closed with a
prefix adder in the accumulator, a repair margin of 25 ps and the sources,
floorplan and clock plan of the standard grade (r17). The standard grade is
rebuilt from the same sources and keeps every goal of 2.0. The grid's M8 and
M9 straps were halved in pitch for both grades. Two reviews of the change are
in the design review, section 6, with their fixes. Stage stamps follow the
content of their inputs under any path to the build folder (r18).

Open items:

- The locked bench's set-at-clear sweep of `+test=registers` assumes two
  core cycles per `hclk` cycle, so it fails the fast grade at 0.8 ns,
  where there are 2.5, and with it the sign-off items bench, gatesim,
  coverage and mutants of `spe_1250`. They stand in `signoff/pending`, the
  fast grade's sign-off ends OPEN, not PASS, and its `--release` bar is not
  met. `make ratio-check` runs the same test with the boundary taken from the
  two periods and passes at 0.8 ns and 1.0 ns (design specification, section
  7.11). The bench is locked and was not changed.
- Sign-off's own RTL comparison rests 476 of 25,823 compare points of
  the standard grade and 624 of the fast grade (lane multipliers'
  first stage) on 20,000 random cycles. The project's equivalence check
  proves each grade's synthesized netlist equal to the RTL at every output
  and bank pin (a checked certificate), and sign-off's equiv check proves
  the final netlist equal to the synthesized one register by register, so
  those points are covered in full by the two together (r18).
- Hold at FF is +2.1 ps in the standard grade and +2.9 ps in the fast
  grade, met but thin. The hold margins of the design specification, section
  4.11, were derived on the standard grade and not repeated on the fast one.
- The standard grade now has 1,195 hold buffers against 877 in 2.0, within
  the goal of 1,500 (r18).
- The views were not tried in a chip top, and no test patterns were made.
- Sign-off adds the specification's bank power on top of the bank view's
  own, so power and drop are judged above the specification's assumption.
- The bank pointer gate's enable comes from lanes across the die, the one
  exception to the clock plan's rule (design review, G1).
- A pointer gate held open, tried by hand, is not caught by the locked
  bench, since it changes only the grant order that the interface leaves
  free. The arbiter proof catches it (design review, G2).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks (with the two random-start runs) on the standard grade, the lock and
design checks of the fast grade, the model's unit tests, the proofs of the
arbiters' round-robin bound and of the accumulator adder, and for each grade
the flow through placement with its checks, the equivalence of the placed
netlist with the RTL, the early sign-off run, the floorplan and scan check
and the spare cell check. It took 8.6 minutes on a clean clone of `2c54d7f`.

`make signoff` builds both grades from the RTL to GDS in `build/spe` and
`build/spe_1250`, runs the project's own checks, writes and checks the
hand-off views and runs the whole sign-off of each. Other targets build one
grade, the standard one unless `GRADE=spe_1250` is given. `make views`
writes the hand-off views (GDS, LEF, Liberty of the functional and shift
modes at SS and FF, netlist, SPEF, SDC) into `build/GRADE/views`, and `make
views-check` checks them against the layout. `make ratio-check` runs the
register test at the grade's clock ratio, `make endpoint-classes` and `make
accumulator-loop` write the path class and accumulator loop tables of r17
and r18, and `make diagnosis`, after `make signoff`, writes the hold buffer,
hold correlation and power tables of r14 and r15.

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
| `constraints/` | SDC for the func and shift modes of each grade |
| `flow/` | layout scripts by stage, settings, and the fast grade's settings |
| `designs/` | the fast grade's design description |
| `scripts/` | the project's own checks, reports and diagnosis |
| `tools/` | make includes and scripts of the tool steps |
| `signoff/` | sign-off configuration and locked limits of each grade, and the pending items |
| `doc/` | specification, interface, design review, integration notes; `doc/images` is written by `make doc-pictures` |
| `runs/` | table and records of the runs |
