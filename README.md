# spe: sparse projection engine

`spe` is a hardened ASAP7 block that computes rows of the Q, K or V projection of
an attention layer. Eight lanes each multiply pruned INT8 weight vectors (1x4,
with an 11-bit index into the activation) against a 4,096-element INT8 token
held in eight 256x32 SRAM banks, accumulate in 32 bits and send each finished
row through a shared requantizer as INT8 with its row index. It runs at 1.0 GHz
on `clk_core`, with an AHB-Lite register port on the asynchronous 500 MHz
`hclk`, full scan in 16 chains and clock-gated lanes. Version 2.0 holds the
function of 1.1 (a sticky saturation flag in `STATUS` bit 12 and the
revision field of `ID`) in the RTL, gates lane control's row registers and
the bank arbiters' pointers, and recovers hold buffers and clock power in a
fresh layout of the frozen outline.

![Layout: eight FS banks in one row, lane datapath slices west of each bank](doc/images/spe_layout.png)

The picture shows the routed block of run r16 (171.18 x 85.59 um) with the
lane datapath registers highlighted as bit-ordered slices beside each bank's
read pins. Its spare cell groups are shown in `doc/images/spe_spares.png`
and its routing congestion in `doc/images/spe_congestion.png`.

## Targets and results

Figures come from run r16 (`runs/r16_release_2_0.rst`): `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `14829f8` with an
empty build folder, beside the locked limits, which printed SIGNOFF PASS and
wrote the `spe` rows of `runs/signoff.csv`, and `signoff run
signoff/spe.toml --release` on the same build at release commit `e3d70aa`,
which printed SIGNOFF PASS (29 checks). Slow corner is SS 0.63 V 100 C, fast is FF, both
with 5% OCV.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks, 0 failed; `--release` SIGNOFF PASS, 29 checks | r16 |
| `clk_core` setup, SS, func | 1.0 ns, 30 ps uncertainty | +31.6 ps | r16 |
| Hold, FF, func and shift | 8 ps uncertainty | +2.6 ps | r16 |
| `hclk` | 2.0 ns, asynchronous | met (inside the slack above) | r16 |
| Port budgets | weight 650 ps, load 450, result 400, AHB 1.0 ns | met, sdc check passes | r16 |
| Modes | func, scan shift at 100 MHz | both timed at SS, TT, FF; shift setup +161.8 ps at SS | r16 |
| Equivalence | netlists equal to the RTL | sign-off equiv and rtl pass; placed netlist proved in CI | r16 |
| Scan | full scan | 16 chains, 8,470 of 8,514 registers, shift simulated; the 44 spare flops off the chains | r16 |
| Clock gates | lane, FIFO, lane control, arbiter and requantizer registers | 6,717 of 6,821 gated, the other 104 listed with reasons | r16 |
| SLVT share | at most 35% of cells | 3.7% | r16 |
| `die_area_um2` | at most 14,652 (frozen outline) | 14,651 (171.18 x 85.59 um) | r16 |
| Layers | signals M1 to M7, power M8 and M9 | met | r16 |
| Static IR drop | at most 3% per rail | 2.33% of 0.70 V (16.3 mV) at 76.5 mW | r16 |
| Slice placement | at least 90% within one row | 100% at every stage | r16 |
| Spare cells | about 1% of the cells | 352 in 11 groups, all free | r16 |
| Cell count | at most 70,000 (planned about 35,000) | 33,289 placed at LANES 8 | r16 |
| `logic_power_mw` (goal of 2.0) | at most 22.0 | 21.32 mW | r16 |
| `cell_area_um2` (goal of 2.0) | at most 5,900 | 5,757.8 um2 | r16 |
| Hold buffers (goal of 2.0, `make checks`) | at most 1,500 | 877 | r16 |
| `bench_cycles` | at most 16,512 | 16,471 | r16 |
| `bench_cycles_loading` | at most 17,536 | 16,598 | r16 |
| Acceptance to accumulator update | at most 11 cycles | 8 cycles | bench run vpr1 |
| Bank arbitration | round robin, wait at most LANES cycles | proved on one arbiter with a reference pointer, checked by the fairness run | r07, `make formal` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 30 of 30 and 20 of 20; 100% lines and branches | r16 |

Paths into and out of the SRAMs are timed with a typical-only SRAM view derated
by 10%, so their slack and the SRAM power are estimates. Power and drop are
taken at the typical corner (0.70 V). The SRAM power counts both the
placeholder tables of the SRAM's timing view (23.2 mW) and the specification's
assumption of 4 mW a macro (32 mW), so the drop is on the high side.

## Releases

| Version | Commit | Tag | Release run | Contents |
|---|---|---|---|---|
| 2.0 | `e3d70aa` | `v2.0` | r16 | 1.1 function in the RTL, lane control and arbiter clock gates, hold and clock power recovery, shift-mode timing models |
| 1.1 | `655afe1` | `v1.1` | r12 | saturation flag and `ID` revision as a metal-only change of the 1.0 layout |
| 1.0 | `5c310f7` | `v1.0` | r09 | the block as first signed off |

Each release is rebuilt from a clean checkout of its commit with an empty
build folder, by `make signoff`. Main no longer builds the 1.0 database or
the 1.1 change. `doc/release.rst` holds the release notes of all three. The
records r08 to r12 and the rows of `runs/signoff.csv` for `spe_eco1` stay as
those releases left them.

## Status

The RTL of 1.0 was frozen at commit `c1d3579`. Version 2.0 adds the 1.1
function (commit `4118788`), the guard of review case C6 (`d98c9ab`) and the
clock gates of lane control and the bank arbiters (`68c1b67`). The outline of
171.18 x 85.59 um (14,651 um2) stays frozen, held by 309 rows in the
floorplan and by the goal on `die_area_um2`.

Closed: the final limits are copied unchanged into `signoff/` and the lock
check passes with the bench locked, the round-robin bound of the bank
arbiters is stated, proved and checked, and the block is released as 1.0,
1.1 and 2.0. In 2.0 every register of the lane units, the bank arbiters and
the requantizer is gated or listed in section 2.4 of the specification with
its reason, and the gate change has its own review (design review, section
4). The chains are ordered after the clock tree, hold is repaired on
extracted wires in a scripted stage, the three goals of 2.0 are met, and the
views hold shift-mode timing models (r15, r16).

Open items:

- Hold at FF is +2.6 ps at sign-off, met but below the +7.5 ps of r13,
  because the repair now stops at the margin that the correlation needs.
  Over all endpoints the routed stage may read up to 7 ps more hold slack
  than sign-off (r15, section 4).
- The views were not tried in a chip top, and no test patterns were made.
- Sign-off adds the specification's 4 mW a bank on top of the bank view's
  own 2.9 mW, so power and drop are judged about 23 mW above the
  specification's assumption (r14).
- The bank pointer gate's enable comes from lanes across the die, the one
  exception to the clock plan's rule (design review, G1).
- A pointer gate held open, tried by hand, is not caught by the locked
  bench, since it changes only the grant order that the interface leaves
  free. The arbiter proof catches it (design review, G2). No mutant drawn by
  sign-off survived, so no bench was added.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
(with the two random-start runs), the model's unit tests, the proof of the
arbiters' round-robin bound, the flow through placement with its checks, the
equivalence of the placed netlist with the RTL, the early sign-off run, the
floorplan and scan check and the spare cell check. It took 5.2 minutes on a
clean clone of `14829f8`. `make signoff` rebuilds everything from the RTL to
GDS, runs the project's own checks, writes and checks the hand-off views and
runs the whole sign-off. `make views` writes the hand-off views (GDS, LEF,
Liberty of the functional and shift modes at SS and FF, netlist, SPEF, SDC)
into `build/spe/views`, and `make
views-check` checks them against the layout. `make diagnosis`, after `make
signoff`, writes the hold buffer, hold correlation and power tables of r14 and r15.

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
| `formal/` | proof of the bank arbiters' round-robin bound and pointer |
| `model/` | Python reference model, case generator and unit tests |
| `tests/cases/` | bench cases, generated by `model/gen_cases.py` |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout scripts by stage, and settings |
| `scripts/` | the project's own checks, reports and diagnosis |
| `tools/` | make includes and scripts of the tool steps |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes; `doc/images` is written by `make doc-pictures` |
| `runs/` | table and records of the runs |
