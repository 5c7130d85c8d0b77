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
(section 4.12). From version 6.1 each bank clock leads the registers by 30
to 40 ps at SS, a range set from the bank paths and checked on every final
layout (section 2.1). All four are signed off by the sign-off command, and
every project check passes in each.

![Layout of the 1.25 GHz grade: eight FS banks in one row, lane datapath slices west of each bank](doc/images/spe_1250_layout.png)

The picture shows the routed block of the fast grade from run r28, which
run r29 rebuilt to the bit (171.18 x
85.59 um), with the lane datapath
registers highlighted as bit-ordered slices beside each bank's read pins.
The layouts of the standard grade, of `spe_square`
(`doc/images/spe_square_layout.png`) and of `spe_parity`
(`doc/images/spe_parity_layout.png`), and the spare cell groups and routing
congestion of all four, are in `doc/images`.

## Targets and results

Figures come from run r29 (`runs/r29_release_6_2.rst`): `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `dbc71dc` with an
empty build folder, beside the locked limits, and `signoff run` with
`--release` for each configuration on the same build at the release
commit `f1037d9`, which adds that record. The layouts of all four are those of
6.1 to the bit, so every layout figure equals that of run r28; the
routed stage's final timing and the timing models now read each gate as
sign-off does (r29, section 2). Slow corner is SS 0.63 V
100 C, fast is FF, both with 5% OCV. Power and drop are taken at TT (0.70 V),
and the sign-off check states the drop as a share of 0.70 V, so the mV
figures are also given.

### Standard grade `spe` (1.0 GHz)

| Target | Limit or goal | Result |
|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `--release` | SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| `clk_core` period | 1.0 ns | 1.0 ns |
| Setup, SS, func (30 ps uncertainty) | at least 0 | +64.1 ps |
| Hold, FF, func and shift (8 ps uncertainty) | at least 0, goal +5 ps | +7.0 ps |
| Setup, SS, shift at 100 MHz | at least 0 | +160.1 ps |
| Port budgets outside (weight, load, result, AHB) | 65%, 45%, 40% of the period, 1.0 ns | 650, 450, 400 ps, 1.0 ns |
| Equivalence | pass | sign-off equiv and rtl pass, netlists proved in CI |
| Scan | full scan | 16 chains, shift simulated |
| Clock gates | gated lanes | 6,717 of 6,821 registers gated, 104 listed |
| Register skew of `clk_core`, SS | goal 30 ps | 19.9 ps |
| Bank clock lead ahead of the registers, SS | each bank 30 to 40 ps | 32.3 to 35.1 ps |
| SLVT share | at most 35% | 5.7% |
| `die_area_um2` | at most 14,652 (frozen) | 14,651 |
| Static IR drop | at most 3% | 1.41% (9.9 mV, 1.56% of 0.63 V), 77.0 mW |
| Placed cells | at most 70,000 | 34,382 |
| `logic_power_mw` | goal 22.0 | 21.85 mW |
| `cell_area_um2` | goal 5,900 | 5,829.8 um2 |
| Hold buffers (`make checks`) | goal 1,500 | 1,283 |
| `bench_cycles` | at most 16,512 | 16,471, 16.47 us |
| `bench_cycles_loading` | at most 17,536 | 16,598, 16.60 us |
| Mutants, coverage | at least 85% and 70%, 90% | 100% (30 of 30, 20 of 20), 100% lines and branches |

### Fast grade `spe_1250` (1.25 GHz)

| Target | Limit or goal | Result |
|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `--release` | SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| `clk_core` period | 0.8 ns | 0.8 ns |
| Setup, SS, func (30 ps uncertainty) | at least 0 | +51.8 ps |
| Hold, FF, func and shift (8 ps uncertainty) | at least 0, goal +5 ps | +6.6 ps |
| Setup, SS, shift at 100 MHz | at least 0 | +61.3 ps |
| Port budgets outside (weight, load, result, AHB) | 65%, 45%, 40% of the period, 1.0 ns | 520, 360, 320 ps, 1.0 ns |
| Equivalence | pass | sign-off equiv and rtl pass, netlists proved in CI |
| Scan | full scan | 16 chains, shift simulated |
| Clock gates | gated lanes | 6,717 of 6,821 registers gated, 104 listed |
| Register skew of `clk_core`, SS | goal 30 ps | 20.7 ps |
| Bank clock lead ahead of the registers, SS | each bank 30 to 40 ps | 31.9 to 35.6 ps |
| SLVT share | at most 35% | 7.9% |
| `die_area_um2` | at most 14,652 (frozen) | 14,651 |
| Static IR drop | at most 3% | 2.06% (14.5 mV, 2.29% of 0.63 V), 96.1 mW |
| Placed cells | at most 70,000 | 34,111 |
| `logic_power_mw` | goal 29.0 | 27.39 mW |
| `cell_area_um2` | goal 6,400 | 5,828.0 um2 |
| Hold buffers (`make checks`) | goal 1,500 | 984 |
| `bench_cycles` | at most 16,512 | 16,471, 13.18 us |
| `bench_cycles_loading` | at most 17,536 | 16,598, 13.28 us |
| Mutants, coverage (at 0.8 ns) | at least 85% and 70%, 90% | 100% (30 of 30, 20 of 20), 100% lines and branches |

### Square outline `spe_square` (1.0 GHz)

| Target | Limit or goal | Result |
|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `--release` | SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| `clk_core` period | 1.0 ns | 1.0 ns |
| Setup, SS, func (30 ps uncertainty) | at least 0 | +59.1 ps |
| Hold, FF, func and shift (8 ps uncertainty) | at least 0, goal +5 ps | +7.5 ps |
| Setup, SS, shift at 100 MHz | at least 0 | +158.7 ps |
| Port budgets outside (weight, load, result, AHB) | 65%, 45%, 40% of the period, 1.0 ns | 650, 450, 400 ps, 1.0 ns |
| Equivalence | pass | sign-off equiv and rtl pass, placed netlist proved in CI |
| Scan | full scan | 16 chains, shift simulated |
| Clock gates | gated lanes | 6,717 of 6,821 registers gated, 104 listed |
| Register skew of `clk_core`, SS | goal 30 ps | 20.1 ps |
| Bank clock lead ahead of the registers, SS | each bank 30 to 40 ps | 30.8 to 37.0 ps |
| SLVT share | at most 35% | 4.0% |
| `die_area_um2` | at most 14,652 | 14,631 |
| `die_aspect` (width over height) | 0.99 to 1.01 | 1.000 (120.96 x 120.96 um) |
| Static IR drop | at most 3% | 1.36% (9.5 mV, 1.51% of 0.63 V), 76.8 mW |
| Placed cells | at most 70,000 | 34,383 |
| `logic_power_mw` | goal 22.0 | 21.67 mW |
| `cell_area_um2` | goal 5,900 | 5,817.8 um2 |
| Hold buffers (`make checks`) | goal 1,500 | 1,162 |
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
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `--release` | SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| `clk_core` period | 1.0 ns | 1.0 ns |
| Setup, SS, func (30 ps uncertainty) | at least 0 | +81.8 ps |
| Hold, FF, func and shift (8 ps uncertainty) | at least 0, goal +5 ps | +6.4 ps |
| Setup, SS, shift at 100 MHz | at least 0 | +146.6 ps |
| Port budgets outside (weight, load, result, AHB) | 65%, 45%, 40% of the period, 1.0 ns | 650, 450, 400 ps, 1.0 ns |
| Equivalence | pass | sign-off equiv and rtl pass, placed netlist proved in CI |
| Scan | full scan | 16 chains, shift simulated |
| Clock gates | gated lanes | 7,025 of 7,129 registers gated, 104 listed |
| Register skew of `clk_core`, SS | goal 30 ps | 27.7 ps |
| Bank clock lead ahead of the registers, SS | each bank 30 to 40 ps | 32.1 to 35.8 ps |
| SLVT share | at most 35% | 5.9% |
| `die_area_um2` | at most 14,652 (frozen) | 14,651 |
| `die_aspect` (width over height) | 1.98 to 2.02 | 2.000 (171.18 x 85.59 um) |
| Static IR drop, 4 mW a bank | at most 3% | 1.46% (10.2 mV, 1.62% of 0.63 V), 77.9 mW |
| Placed cells | at most 70,000 | 35,858 |
| `logic_power_mw` | goal 22.8 | 22.72 mW |
| `cell_area_um2` | goal 6,125 | 6,107.0 um2 |
| Hold buffers (`make checks`) | goal 1,545 | 1,213 |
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

| Version | Commit | Release run | Contents |
|---|---|---|---|
| 6.2 | `f1037d9` | r29 | routed figures and timing models read each gate as sign-off does, so the views check passes in all four; a bench and two planted faults for a core reset with beats across its end; layouts, RTL and locked files unchanged |
| 6.1 | `09ca0f7` | r28 | bank clocks held within 30 to 40 ps of lead by a check, late clock gates sized, the repair behind the tree at a margin of its own; no RTL changed |
| 6.0 | `b9a3d76` | r26 | clock trees of all four balanced leaf by leaf within 30 ps of register skew, a hold reserve of 5 ps at FF, the derivative's injection and recording tests, CI with the derivative's mutants; no RTL changed |
| 5.0 | `7bd1825` | r24 | the parity-protected derivative `spe_parity` signed off beside the three released configurations, selected by a define of its own design file; the grades' netlists and all three layouts unchanged; the square's register skew traced (r23) |
| 4.0 | `888c08a` | r21 | the square-outline derivative `spe_square` signed off beside both grades, two bank rows facing the crossbar band, 8.5 ps routed hold margin in the derivative; layouts of both grades unchanged |
| 3.0.1 | `9ab9318` | r19 | both grades signed off: the bench's set-at-clear boundary from both clock periods, constraints of both grades from one table, hold correlation of the fast grade |
| 3.0 | `2c54d7f` | r18 | the 1.25 GHz grade beside the standard one, accumulator prefix adder, denser M8 and M9 grid, with the fast grade's sign-off left open on the bench's set-at-clear sweep |
| 2.0 | `e3d70aa` | r16 | 1.1 function in the RTL, lane control and arbiter clock gates, hold and clock power recovery, shift-mode timing models |
| 1.1 | `655afe1` | r12 | saturation flag and `ID` revision as a metal-only change of the 1.0 layout |
| 1.0 | `5c310f7` | r09 | the block as first signed off |

A release is known by its commit, since the repository carries no tags.
Each release is rebuilt from a clean clone checked out at its commit (`git checkout
COMMIT`), with an empty build folder, by `make signoff`, which builds and
signs off every configuration of that commit: all four from 5.0, three
from 4.0, both grades from 3.0 and the standard grade alone before it.
5.0, 4.0 and 3.0.1 rebuild the layouts of `spe` and `spe_1250` of 3.0
unchanged, and 5.0 that of `spe_square` of 4.0. 6.0 and 6.1 each change
the layouts of all four, and 6.2 rebuilds those of 6.1 unchanged. Main no
longer builds the 1.0 database or the 1.1 change. `doc/release.rst` holds
the release notes of all ten.

## Status

The RTL of 1.0 was frozen at commit `c1d3579`. Version 3.0 changed only the
lane accumulator's adder (commits `fc7fb4a`, `37aa691`, `2b9be56`), and
3.0.1 and 4.0 change no RTL, bench or test. Version 5.0 adds the parity
derivative's RTL and tests under the define `SPE_PARITY` alone. Version 6.0
changes no RTL and adds two tests to the derivative's bench under the
define. Version 6.1 changes no RTL, bench or test case: it changes the bank
clock taps, the clock gates at the late end of each tree and the repair
margin behind the tree of all four configurations. Version 6.2 changes no
RTL, locked bench, test case or layout: the routed stage's final timing and
the timing models read each gate as sign-off does, and a bench of its own
with two planted faults tests a core reset with beats offered across its
end. The 2:1 outline of 171.18 x 85.59 um (14,651 um2) stays frozen in both
grades and in `spe_parity`. The figures of this README come from run r29
on commit `dbc71dc`, and the release runs from the release commit
`f1037d9`, which changes only records and documents against it. The
commits after the release change only records and documents.

Closed:

- All four configurations are signed off by the sign-off command: `make
  signoff` gave SIGNOFF PASS for `spe`, `spe_1250`, `spe_square` and
  `spe_parity` (r29), 29 checks each with the faults check, and ended with
  status 0, every project check passing in each, the clock report's skew
  and bank lead checks and the views check included; `--release` at
  `f1037d9` gave SIGNOFF PASS for all four, 30 checks each.
- The views check passes 27 of 27 in all four. In 6.1 it failed two items
  in `spe_parity`, because the layout tool timed two inputs of one
  `OA332x1` gate that carry one signal as switching together and gave the
  gate 12.5 ps more than sign-off and flat timing do. The routed stage's
  final timing and the timing models now read each gate as sign-off does
  (`time_as_signoff` in `tools/layout_timing.tcl`), while the repairs keep
  the tool's more pessimistic reading, so the layouts stay those of 6.1.
  Reading every session that way changed every layout and failed the
  clock reports of `spe_square` (a bank lead of 40.1 ps) and `spe_parity`
  (clock pins at 62.1 ps at TT), and was taken back (r29, section 2).
- A core reset in mid-traffic with beats offered across its end is tested
  by `tb/spe_restart_tb.sv`: both ports get noise with valid high up to and
  including the edge at which the reset ends, both readies must be low
  until then, and a token and one row a lane follow, checked against the
  bench's own requantizer. A capture-side ready register left out of the
  core reset, in the load port (`rtl/spe_load_port.sv` line 211) or in the
  weight port, passed every run of `tb/spe_tb.sv`. The faults check of
  every configuration plants both (`tests/faults`) and each fails
  `make restart-check`; the bench also runs as an extra bench in coverage
  and mutants, and CI runs the faults check (r29, section 3).
- The bank clock lead is set from the bank paths of the 6.0 sign-off (run
  record r27, section 1): write-data hold at FF was the only bank class
  that needed repair, and the fast grade's address setup, at +60.6 ps, the
  only class within 100 ps that loses with the lead. The aim is 35 ps, each
  bank within 30 to 40 ps at SS (design specification, section 2.1). The
  first taps aim at the mean that the leaf balance will leave, the taps are
  set again against the balanced tree, and the routed stage sizes the bank
  buffers once more on its extracted wires. Every bank now leads by 30.8 to
  37.0 ps, against 25.2 to 45.3 ps in 6.0. The clock report fails a bank
  outside the range; it failed the 6.0 layouts of `spe`, `spe_1250` and
  `spe_square` and two trial layouts (r27, section 2). `make bank-paths`
  tables each bank's read, address and write-data slack beside its lead.
- The clock gates above the latest leaves try other sizes and LVT, kept as
  a whole where the register spread narrows by more than 0.5 ps within
  0.05 mW of clock power. Kept in `spe`, `spe_1250` and `spe_square`
  (spread at the tree stage 18.9 to 15.6, 19.9 to 14.2 and 22.6 to 16.9 ps)
  and taken back in `spe_parity`, where no gate size moved its late end.
  Register skew at SS is 19.9, 20.7, 20.1 and 27.7 ps.
- Setup at SS is +64.1, +51.8, +59.1 and +81.8 ps against +50.9, +46.7,
  +31.0 and +56.0 ps in 6.0. The repair behind the tree aims at 25 ps (40
  ps in the fast grade): at 0 ps the standard grade's routed setup rested
  on whether the repair's last pass was kept, and one trial lost 27.8 ps at
  the routed stage for it (r27, section 6).
- Hold at FF is +7.0, +6.6, +7.5 and +6.4 ps in both modes, above the 5 ps
  reserve, within the goals on hold buffers, logic power and cell area.
- Run record r26's CI section now quotes a CI run on a clean clone of the
  6.0 release commit whose log names the commit (671 s); releases are named
  by their commits, since the repository carries no tags.
- CI took 1,083 s on a clean clone of `dbc71dc` with an empty `HOME`, beside
  the sign-off run (r29).
- The limits of all four are copied unchanged into `signoff/` and the lock
  check passes.
- The interface specification states what the block does where it was
  silent or wrong: a lane whose entry waits does not hold back the other
  lanes of its beat, only the next beat (sections 5.1, 5.2, 5.6, and 8.4 for
  `PARITY_FIRST`); the edges at which a reset takes effect and ends, and the
  edge at which `weight_ready` and `load_ready` rise (7.1); when the `hclk`
  side sees the core reset begin (7.2); what the AHB wait states depend on
  (6.1); and how long `load_ready` may be low while a slot is free (5.4).
  The design specification (1.3, 2.2, 2.3) and the integration notes
  (section 8) agree with it. No RTL, bench or test changed.

Open items:

- Sign-off times each input of a gate alone. The layout's repairs time the
  inputs of a gate that carry one signal as switching together, which gave
  one gate of `spe_parity` 12.5 ps more in 6.1, and the views read them as
  sign-off does, so no figure of the hand-off shows that effect.
- The restart bench runs on the RTL alone, in Verilator as an extra bench
  of coverage and mutants, which do not count it at a release, and in four
  states in `make checks`; sign-off's gate-level runs use the design's own
  bench.
- Timing every session as sign-off does gave new layouts in which a bank
  of `spe_square` led by 40.1 ps and clock pins of `spe_parity` slewed up
  to 62.1 ps at TT (r29, section 2), so some bank taps and leaf nets have
  little room in a new layout; neither was traced further.
- The register skew of `spe_parity` is 27.7 ps, within 30 ps but 2.7 ps
  wider than in 6.0; its late end lies behind leaves that no gate size
  moves.
- The fast grade's read path lost 21.6 to 51.3 ps per bank against 6.0 in
  its crossbar and capture paths, not in its bank clocks, and keeps
  +250.6 ps; it was not traced further.
- No chip-top trial of any configuration's views was made, and no test
  patterns were generated.
- Sign-off's own RTL comparison rests 477, 621, 483 and 496 compare
  points (of 25,823, and 27,045 in `spe_parity`) on 20,000 random cycles in
  r29, against 66 to 67 in r28 on the same netlists, a set that
  changes between runs of the same netlist. The project's equivalence check proves each synthesized
  netlist equal to the RTL at every output and bank pin (a checked
  certificate), and sign-off's equiv check proves the final netlist equal
  to the synthesized one register by register, so those points are covered
  in full by the two together.
- Sign-off adds the specification's bank power on top of the bank view's
  own, so power and drop are judged above the specification's assumption;
  the bank view is typical-only, so bank paths, power and drop are estimates.
- The bank pointer gate's enable comes from lanes across the die, the one
  exception to the clock plan's rule (design review, G1).
- The bench's exact check of the first `PARITY_FIRST` record and the case
  generator's condition for it exclude a lost arbitration in that beat but
  not a lane that waits, which interface section 8.4 now also excludes. The
  cases pass; the bench is locked and the generator was not changed.
- A pointer gate held open, tried by hand, is not caught by the bench,
  since it changes only the grant order that the interface leaves free. The
  arbiter proof catches it (design review, G2).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make -k -j 3 ci

It runs three lanes side by side, each on a fixed number of cores so that
its results repeat. The first runs the sign-off command's lock, design,
bench, coverage, mutant and faults checks (with the two random-start runs
and the restart bench) on the standard grade. The second runs the lock,
design, bench, coverage, mutant and faults checks of `spe_parity`, the
lock, design, bench and faults checks of the fast grade at 0.8 ns, the lock
and design checks of `spe_square`, the
constraints check, the model's unit tests and the proofs of the arbiters'
round-robin bound and of the accumulator adder. The third runs, for each of
the four in turn, the flow through placement with its checks, the
equivalence of the placed netlist with the RTL, the early sign-off run, the
floorplan and scan check and the spare cell check. CI took 1,083 s on a
clean clone of `dbc71dc` with an empty `HOME`, beside its sign-off run
(r29).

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
r17, r18, r20 and r22, and `make diagnosis` and `make bank-paths`, after
`make signoff`, write the hold buffer, hold correlation and power tables of
r14, r15, r19 and r22 and the bank path tables of r27 and r28. `make
restart-check` runs the restart bench in four states at the grade's
period.

## Tools

The flow needs the installed `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator, Yosys, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, plus the synthesis, layout, simulation
and equivalence tools listed with their versions in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, reset, restart and scan benches |
| `formal/` | proofs of the bank arbiters' round-robin bound and pointer, and of the accumulator adder |
| `model/` | Python reference model, case generator and unit tests |
| `tests/cases/` | bench cases, generated by `model/gen_cases.py` |
| `tests/faults/` | faults that the sign-off configurations plant to check their tests |
| `constraints/` | grade table, mode templates and the SDC of each grade and mode written from them |
| `flow/` | layout scripts by stage, settings, and the settings of the fast grade and the two derivatives |
| `designs/` | the design descriptions of the fast grade and of the parity derivative |
| `scripts/` | the project's own checks, reports and diagnosis |
| `tools/` | make includes and scripts of the tool steps |
| `signoff/` | sign-off configuration and locked limits of each grade and derivative |
| `doc/` | specification, interface, design review, integration notes; `doc/images` is written by `make doc-pictures` |
| `runs/` | table and records of the runs |
