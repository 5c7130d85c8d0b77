.. ============================================================================
.. r13_folded_sources.rst
.. Sign-off of a fresh layout from the folded sources
.. ============================================================================

==========================================================
r13: sign-off of a fresh layout from the folded sources
==========================================================

The sources on main now hold the 1.1 function. ``rtl/``, ``tb/`` and
``model/`` are what the 1.1 patch made, with the bench cases generated into
``tests/cases`` and the guard of review case C6 as the only differences
(commits ``4118788`` and ``d98c9ab``). The saturation flag is an ordinary
register, and the files of the 1.1 change left main. ``flow/`` and
``flow/settings.mk`` are as at 1.0. Synthesis of the folded RTL gave a
netlist byte for byte equal to the synthesis of the 1.1 patch, 30,087 cells
with 8,470 flops, so the layout below differs from 1.1 only by the change
and by the layout run itself.

On a clean checkout of commit ``66e90db`` with an empty build folder, beside
the locked limits, ``make signoff SIGNOFF_FLAGS=--record`` built the layout
to GDS, ran the project's checks and the views check, and signed the layout
off in 18.3 minutes. The last lines were::

  scan build/spe/final/spe.v: SCAN PASS: 16 chains shifted 815 cycles at 10.0 ns
  GATES PASS: 4869 of 4869 registers gated by 117 clock gates (152 in the netlist)
  PASS  14 of 14 checks passed                       (views check)
  PASS  slack        36 of 36 items passed, 208 s
  PASS  ir           2 of 2 items passed, 757 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A whole sign-off of the same sources had run before on the working build,
which holds the same layout. It passed 28 checks and failed only the record
check, since ``runs/signoff.csv`` still held the figures of the 1.0 layout
(wire length 230,176 um against 235,129 um, 2.1% off against a 2% band, and
468 excepted endpoints against 464). The recorded run above renewed those
rows.

1. Review case C6
=================

The random-start runs of the sign-off configuration (``+test=registers``
from all ones and from random values) were first run on the RTL without the
guard. Sign-off's coverage check failed on both::

  error run: run test=registers,verilator+rand+reset+1 of spe_tb does not pass:
  %Error: spe_load_port.sv:189: Assertion failed in spe_tb.dut.u_load_port
  [1000] %Error: spe_lane_datapath.sv:340: Assertion failed in spe_tb.dut.gen_lane[3].u_lane_datapath

Both assertions judged at the first edge, before the core reset had acted.
Each of the five assertions of that form now waits for a flag that the core
reset sets. With the guard, all twelve tests passed from all ones and from
random values at seeds 1 to 3 (72 runs), and coverage and mutants passed with
the two runs included. The flag drives nothing, so synthesis removes it and
the netlist is unchanged.

2. Figures against 1.1
======================

The following table compares the fresh layout with the release run r12 of
1.1 (the 1.0 layout with its metal-only change). Slack is the worst at
sign-off, in ps.

================================== ================= =================
Figure                             1.1 (r12)         r13
================================== ================= =================
Placed cells                       36,415            36,630
Cell area                          6,079.5 um2       6,068.9 um2
Hold buffers (BUFx2, BUFx4)        3,426 (2,536,     3,682 (2,924,
                                   890)              758)
Setup, func, SS                    +34.4             +30.9
Hold, func, SS                     +23.4             +23.9
Setup, func, FF                    +201.6            +205.3
Hold, func, FF                     +8.4              +7.5
Setup, shift, SS                   +160.4            +171.8
Hold, shift, SS                    +23.4             +23.9
Setup, shift, FF                   +305.5            +314.9
Hold, shift, FF                    +8.4              +7.5
Power, TT, workload                78.44 mW          78.02 mW
Macro, sequential, combinational,  55.17, 11.29,     55.16, 11.26,
clock, leakage                     7.11, 4.87, 1.06  6.90, 4.70, 1.05
Static drop, VDD                   2.35% (16.4 mV)   2.49% (17.4 mV)
Static drop, VSS                   1.84% (12.8 mV)   1.65% (11.6 mV)
Wire length                        235,566 um        230,176 um
SLVT share                         4.7%              3.4%
Slice placement                    100% every stage  100% every stage
Registers on the chains            8,469 of 8,514    8,470 of 8,514
Spare cells                        352, 318 free     352, all free
Router violations                  0                 0
Global-route overflow, final       1 edge (1.0)      2 edges, one track
                                                     each
CI (``.ci/run``), clean clone      7.8 min           7.4 min
================================== ================= =================

The flag register is on a ``clk_core`` chain, so the 16 chains hold 97 to
559 flops, and the 44 spare flip-flops are the only registers off them. The
sign-off equivalence check proved 8,470 of 8,470 registers against the
synthesized netlist, and the equivalence check proved the placed netlist equal to the RTL in
CI without a name map. Mutants were caught 30 of 30 and 20 of 20, and line and
branch coverage were 100%.

The worst hold path at FF is 0.9 ps closer than in 1.1. It is a scan hop
from a lane FIFO entry straight into the scan input of a finished-row
register, with no hold buffer, and it stays above zero with the 8 ps
uncertainty. The fresh layout has 256 more hold buffers
than 1.1 but 10.6 um2 less cell area and 0.42 mW less power. Where the hold
buffers go is the subject of r14.

3. Not run
==========

The views were not tried in a chip top, no shift-mode timing models were
made, and no test patterns were generated. ``signoff run --release`` was not
run, because this layout is not a release.
