# spe: sparse projection engine

`spe` is a hardened ASAP7 block that computes rows of the Q, K or V projection of
an attention layer. Eight lanes each multiply pruned INT8 weight vectors (1x4,
with an 11-bit index into the activation) against a 4,096-element INT8 token
held in eight 256x32 SRAM banks, accumulate in 32 bits and send each finished
row through a shared requantizer as INT8 with its row index. It runs at 1.0 GHz
on `clk_core`, with an AHB-Lite register port on the asynchronous 500 MHz
`hclk`, full scan in 16 chains and clock-gated lanes. A sticky saturation flag
(`STATUS` bit 12) and the revision field of `ID` came with version 1.1 as a
metal-only change. The sources on main hold them in the RTL, and the block is
laid out afresh from them as the first step of version 2.0, which is not
released.

![Layout: eight FS banks in one row, lane datapath slices west of each bank](doc/images/spe_layout.png)

The picture shows the routed block of run r13 (171.18 x 85.59 um) with the
lane datapath registers highlighted as bit-ordered slices beside each bank's
read pins. Its spare cell groups are shown in `doc/images/spe_spares.png`
and its routing congestion in `doc/images/spe_congestion.png`.

## Targets and results

Figures come from run r13 (`runs/r13_folded_sources.rst`): `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `66e90db` with an empty
build folder, beside the locked limits. It printed SIGNOFF PASS and wrote the
`spe` rows of `runs/signoff.csv`. Later commits add the diagnosis scripts
and their make target, and otherwise change only documents and records.
These figures are not released. Slow
corner is SS 0.63 V 100 C, fast is FF, both with 5% OCV.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks, 0 failed | r13 |
| `clk_core` setup, SS, func | 1.0 ns, 30 ps uncertainty | +30.9 ps | r13 |
| Hold, FF, func and shift | 8 ps uncertainty | +7.5 ps | r13 |
| `hclk` | 2.0 ns, asynchronous | met (inside the slack above) | r13 |
| Port budgets | weight 650 ps, load 450, result 400, AHB 1.0 ns | met, sdc check passes | r13 |
| Modes | func, scan shift at 100 MHz | both timed at SS, TT, FF; shift setup +171.8 ps at SS | r13 |
| Equivalence | netlists equal to the RTL | sign-off equiv and rtl pass; placed netlist proved in CI | r13 |
| Scan | full scan | 16 chains, 8,470 of 8,514 registers, shift simulated; the 44 spare flops off the chains | r13 |
| Clock gates | lane, FIFO and requantizer registers | 4,869 of 4,869 gated | r13 |
| SLVT share | at most 35% of cells | 3.4% | r13 |
| `die_area_um2` | at most 14,652 (frozen outline) | 14,651 (171.18 x 85.59 um) | r13 |
| Layers | signals M1 to M7, power M8 and M9 | met | r13 |
| Static IR drop | at most 3% per rail | 2.49% of 0.70 V (17.4 mV) at 78.0 mW | r13 |
| Slice placement | at least 90% within one row | 100% at every stage | r13 |
| Spare cells | about 1% of the cells | 352 in 11 groups, all free | r13 |
| Cell count | at most 70,000 (planned about 35,000) | 36,630 placed at LANES 8, 3,682 of them hold buffers | r13, r14 |
| `bench_cycles` | at most 16,512 | 16,471 | r13 |
| `bench_cycles_loading` | at most 17,536 | 16,598 | r13 |
| Acceptance to accumulator update | at most 11 cycles | 8 cycles | bench run vpr1 |
| Bank arbitration | round robin, wait at most LANES cycles | proved on one arbiter, checked by the fairness run | r07, `make formal` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 30 of 30 and 20 of 20; 100% lines and branches | r13 |

Paths into and out of the SRAMs are timed with a typical-only SRAM view derated
by 10%, so their slack and the SRAM power are estimates. Power and drop are
taken at the typical corner (0.70 V). The SRAM power counts both the
placeholder tables of the SRAM's timing view (23.2 mW) and the specification's
assumption of 4 mW a macro (32 mW), so the drop is on the high side.

## Releases

| Version | Commit | Tag | Release run | Contents |
|---|---|---|---|---|
| 1.1 | `655afe1` | `v1.1` | r12 | saturation flag and `ID` revision as a metal-only change of the 1.0 layout |
| 1.0 | `5c310f7` | `v1.0` | r09 | the block as first signed off |

Main no longer builds the 1.0 database or the 1.1 change. Each release is
rebuilt from a clean checkout of its commit with an empty build folder, by
`make signoff`. `doc/release.rst` holds the release notes of both, with how
the 1.1 change was made. The records r08 to r12 and the rows of
`runs/signoff.csv` for `spe_eco1` stay as those releases left them.

## Status

The RTL of 1.0 was frozen at commit `c1d3579`. The sources on main add the
1.1 function to it (commit `4118788`) and the guard of review case C6
(`d98c9ab`). The outline of 171.18 x 85.59 um (14,651 um2) stays frozen and
held by the goal on `die_area_um2`.

Closed: the final limits are copied unchanged into `signoff/` and the lock
check passes, the round-robin bound of the bank arbiters is stated, proved
and checked, every survivor of the second mutant draw is caught, the block
is signed off and released as 1.0 and, with the metal-only change, as 1.1.
The 1.1 function is in the RTL, with the flag register on a scan chain and
no name map in the equivalence check. Review case C6 is fixed, and its
random-start runs, which failed before the fix, are part of the sign-off
configuration. The fresh layout of these sources is signed off (r13), and
the hold buffers and power of that layout are diagnosed (r14).

Open items:

- The head is not released. Recovering the hold buffers and power that r14
  finds (about 2,600 hold buffers and 1 mW by its estimates) is the next
  step of version 2.0, and no layout setting has been changed for it yet.
- Hold at FF is +7.5 ps in r13 against +8.4 ps in 1.1, met, and the fresh
  layout has 3,682 hold buffers against 3,426.
- The views were not tried in a chip top, and no timing models of the shift
  mode were made (integration notes, section 10).
- The netlist holds a port buffer on the unread input `ahb_trans[0]` that
  drives nothing, and eight buffers on the constant bits
  `result_data[31:24]` (r14). They are left for the recovery step.
- Sign-off adds the specification's 4 mW a bank on top of the bank view's
  own 2.9 mW, so power and drop are judged about 23 mW above the
  specification's assumption (r14).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
(with the two random-start runs), the model's unit tests, the proof of the
arbiters' round-robin bound, the flow through placement with its checks, the
equivalence of the placed netlist with the RTL, the early sign-off run, the
floorplan and scan check and the spare cell check. It took 7.4 minutes on a
clean clone of `66e90db`. `make signoff` rebuilds everything from the RTL to
GDS, runs the project's own checks, writes and checks the hand-off views and
runs the whole sign-off. `make views` writes the hand-off views (GDS, LEF,
Liberty at SS and FF, netlist, SPEF, SDC) into `build/spe/views`, and `make
views-check` checks them against the layout. `make diagnosis`, after `make
signoff`, writes the hold buffer, hold correlation and power tables of r14.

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
| `formal/` | proof of the bank arbiters' round-robin bound |
| `model/` | Python reference model, case generator and unit tests |
| `tests/cases/` | bench cases, generated by `model/gen_cases.py` |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout scripts by stage, and settings |
| `scripts/` | the project's own checks, reports and diagnosis |
| `tools/` | make includes and scripts of the tool steps |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes; `doc/images` is written by `make doc-pictures` |
| `runs/` | table and records of the runs |
