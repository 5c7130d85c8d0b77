# spe: sparse projection engine

`spe` is a hardened ASAP7 block that computes rows of the Q, K or V projection of
an attention layer. Eight lanes each multiply pruned INT8 weight vectors (1x4,
with an 11-bit index into the activation) against a 4,096-element INT8 token
held in eight 256x32 SRAM banks, accumulate in 32 bits and send each finished
row through a shared requantizer as INT8 with its row index. It runs at 1.0 GHz
on `clk_core`, with an AHB-Lite register port on the asynchronous 500 MHz
`hclk`, full scan in 16 chains and clock-gated lanes.

![Layout: eight FS banks in one row, lane datapath slices west of each bank](doc/images/spe_layout.png)

The picture shows the routed block (171.18 x 85.59 um) with the lane datapath
registers highlighted as bit-ordered slices beside each bank's read pins. The
spare cell groups are shown in `doc/images/spe_spares.png`.

## Targets and results

Figures come from the release run of version 1.0 on a clean checkout of
commit `5c310f7`: `make signoff` followed by `signoff run signoff/spe.toml
--release`, described in `runs/r09_release.rst`. Its figures equal those that
the recorded run r08 (`runs/r08_signoff.rst`, `runs/signoff.csv`) wrote, and
its routed layout is byte for byte the same. Slow corner is SS 0.63 V 100 C,
fast is FF, both with 5% OCV.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, also under `--release` | SIGNOFF PASS, 29 checks passed in both runs | r09 |
| `clk_core` setup, SS, func | 1.0 ns, 30 ps uncertainty | +34.4 ps | r09 |
| Hold, FF, func and shift | 8 ps uncertainty | +8.4 ps | r09 |
| `hclk` | 2.0 ns, asynchronous | met (inside the slack above) | r09 |
| Port budgets | weight 650 ps, load 450, result 400, AHB 1.0 ns | met, sdc check passes | r09 |
| Modes | func, scan shift at 100 MHz | both timed at SS, TT, FF | r09 |
| Scan | full scan | 16 chains, 8,469 flops, shift simulated; 44 spare flops off the chains | r09, `make checks` |
| Clock gates | lane, FIFO and requantizer registers | 4,869 of 4,869 gated | r09, `make checks` |
| SLVT share | at most 35% of cells | 4.7% | r09, `make checks` |
| `die_area_um2` | at most 14,652 (frozen outline, 2:1 at 54% starting utilization) | 14,651 (171.18 x 85.59 um) | r09 |
| Layers | signals M1 to M7, power M8 and M9 | met | r09, `make checks` |
| Static IR drop | at most 3% per rail | 2.35% of 0.70 V (16.4 mV) at 78.4 mW | r09 |
| Slice placement | at least 90% within one row | 100% at every stage | r09 stage logs |
| Spare cells | about 1% of the cells, beside the units a fix would touch | 352 in 11 groups, checked at every stage | r09 |
| Cell count | at most 70,000 (planned about 35,000) | 36,415 placed at LANES 8 | r09 |
| `bench_cycles` | at most 16,512 | 16,471 | r09 |
| `bench_cycles_loading` | at most 17,536 | 16,598 | r09 |
| Acceptance to accumulator update | at most 11 cycles | 8 cycles | bench run vpr1 |
| Bank arbitration | round robin, wait at most LANES cycles | proved on one arbiter, checked by the fairness run | r07, `make formal` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 30 of 30 and 20 of 20 in both draws (`--seed 2` too); 100% lines and branches | r09, r07 |

Paths into and out of the SRAMs are timed with a typical-only SRAM view derated
by 10%, so their slack and the SRAM power are estimates. Power and drop are
taken at the typical corner (0.70 V). The SRAM power counts both the
placeholder tables of the SRAM's timing view and the specification's
assumption of 4 mW a macro (32 mW), so the drop is on the high side.

## Release 1.0

Version 1.0 is commit `5c310f7`. Its clean-checkout `make signoff` and the
`--release` run both printed SIGNOFF PASS with nothing open, the lock
compared and every goal met (`runs/r09_release.rst`). The hand-off views
(GDS, LEF, netlist with the spare cells, SDC by mode, Liberty at SS and FF)
are built by `make views` and checked by `make views-check`, and
`doc/release.rst` is the release note. The slack of paths through the SRAMs,
the power and the static drop are estimates, because the SRAM has a
typical-only timing view and no power view. Later commits change only
documents and records.

## Status

RTL freeze is declared at commit `c1d3579`, the last commit that changed
`rtl/`. The outline of 171.18 x 85.59 um (14,651 um2) is frozen and held by
the goal on `die_area_um2`.

Closed: the final limits are copied unchanged into `signoff/` and the lock
check passes, the round-robin bound of the bank arbiters is stated, proved
and checked, every survivor of the second mutant draw is caught, the layout
holds its spare cells, and the block is signed off and released as 1.0.

Open items:

- An RTL assertion of the load port can fire from a random start before the
  reset has acted (design review, case C6). The bench holds the reset from
  time 0, and no sign-off run has hit it.
- The views were not tried in a chip top, and no timing models of the shift
  mode were made (integration notes, section 10).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
the model's unit tests, the proof of the arbiters' round-robin bound, the flow
through placement with its checks, the equivalence of the placed netlist with
the RTL, the early sign-off run, the floorplan and scan check and the spare
cell check. `make signoff` rebuilds everything from the RTL to
GDS, runs the project's own checks and then the whole sign-off. `make views`
writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC)
into `build/spe/views`, and `make views-check` checks them against the final
layout.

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
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout scripts by stage, and settings |
| `scripts/` | the project's own checks and reports |
| `tools/` | make includes and scripts of the tool steps |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes; `doc/images` is written by `make doc-pictures` |
| `runs/` | table and records of the runs |
