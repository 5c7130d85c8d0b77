.. ============================================================================
.. r08_signoff.rst
.. Spare cells and the whole sign-off under the final limits
.. ============================================================================

===================================================
r08: spare cells, whole sign-off under final limits
===================================================

The layout gained 352 spare cells in eleven groups, with 33 tie cells, placed
by the new stage ``flow/spare_cells.tcl`` after scan stitching and before
placement repair (design specification, section 4.10). The limits are now
the final ones: 70,000 cells, and the goal ``die_area_um2`` of at most
14,652 um2 for the frozen outline.

``make signoff SIGNOFF_FLAGS=--record`` then ran on a clean checkout of
commit ``6f2d260`` with an empty build folder. It synthesized the frozen RTL,
built the layout to GDS, wrote and checked the views, ran the project's own
checks and the whole sign-off in both modes at SS, TT and FF. It took 22
minutes. The routed DEF is byte for byte the one that the working tree built
at the same commit. The verdict lines of the main checks are given below::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  N/A   lock         (no locked files beside the checkout, so nothing was compared)
  SIGNOFF PASS spe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not compared in this run, because the clean checkout stood in a
folder without the locked files beside it. In the working tree, ``signoff
lock`` printed ``LOCK PASS`` for the same limits file. The goals read::

  goals bench_cycles          16471 (at most 16512)
  goals die_area_um2          14651 (at most 14652)
  goals bench_cycles_loading  16598 (at most 17536)

The project's own checks in the same run printed::

  XCHECK PASS: 5 control outputs known in all 256 core and 128 hclk cycles after reset
  SCAN PASS: 16 chains shifted 815 cycles at 10.0 ns, at least 256 bits through each without a mismatch
  VT PASS: SLVT 4.7% of 36415 cells in the netlist, limit 35%
  GATES PASS: 4869 of 4869 registers gated by 117 clock gates (152 in the netlist)
  LAYERS PASS: 38971 routed signal nets up to M7, supply on M1 M2 M3 M4 M5 M6 M7 M8 M9
  views check: PASS  14 of 14 checks passed

The scan chain check lists the 44 spare flip-flops by name as spares off the
chains, and fails on any other register that is on no chain.

1. Spare cells
==============

The first layout with spares failed the new spare check after placement on
two counts. Repair had swapped the free spare flip-flops from LVT to RVT, and
their clock pins were open, because the stage skipped pins whose use is
clock. The flip-flops are now held from repair like the gates, and the clock
tree stage frees them only while it builds the tree. Their clock pins are
connected to ``clk_core``, or to ``hclk`` for two of the register group. A
first sign-off of that layout then stopped in its power run, whose netlist
reader refused a tie cell and its net of the same name, so the tie nets were
renamed. The tiles' groups first stood at the centroid of the lane control
registers, up to 15 um east of the bank's arbiter, because the arbiters'
pointer registers drift toward the die centre. A tile's group now stands at
the south-west corner of its bank. The check after each stage gave::

  slice placement scan:  100.00% of 2192 lane registers, PASS
  slice placement place: 100.00% of 2192 lane registers, PASS
  spare cells place:     352 of 352 in 11 groups, PASS
  slice placement cts:   100.00% of 2192 lane registers, PASS
  spare cells cts:       352 of 352 in 11 groups, PASS
  slice placement route: 100.00% of 2192 lane registers, PASS
  spare cells route:     352 of 352 in 11 groups, PASS
  slice placement final: 100.00% of 2192 lane registers, PASS
  spare cells final:     352 of 352 in 11 groups, PASS

The spare check was seen to fail on a bad input: in a copy of the final DEF
with one spare resized and one removed, it printed ``spare_tile3_xor2x1_1 is
XOR2x2_ASAP7_75t_L, not XOR2x1_ASAP7_75t_L``, ``spare_result_nand2x1_2 is
missing`` and ``FAIL, 2 faults``. Without the spare pattern the scan check
printed ``44 registers on no chain, first spare_capture_dffhqnx1_0`` and
``SCAN FAIL``. The floorplan and scan check of ``make ci`` failed the same way
on a clean checkout of ``6f2d260`` (``44 registers without scan``), since it
did not know the spares. It now lists them by name, and was seen to fail
again with the spare pattern changed.

2. Stages
=========

The stages of the run are given below (setup at SS, hold at FF).

====================== ============= ========== ======== ===========
Stage                  Setup WNS/TNS Hold WNS   Cells    Utilization
====================== ============= ========== ======== ===========
Placement (ideal)      +34.4 / 0     n/a        32,351   n/a
Clock tree             +20.0 / 0     +10.0      35,473   62.5%
Global route           +18.5 / 0     +10.0      36,415   63.0%
Detailed route         +27.7 / 0     +8.6       36,415   63.0%
Sign-off               +34.4 / 0     +8.4       36,415   63.0%
====================== ============= ========== ======== ===========

Global routing left one gcell edge one track over at the 25% capacity
reduction, and detailed routing finished with no violations, as in r05.
The hold buffers rose from 2,753 to 3,426, almost all of them on scan inputs
of lane datapath, lane control and FIFO registers at FF. The 44 spare
flip-flops are sinks of the ``clk_core`` tree, which changes its clusters. A
trial tree with their clock pins open inserted 2,312 hold buffers at the tree
stage against 2,568 with them (first layout with spares). No stage missed
hold, and the register skew stayed at 27 ps at SS.

3. Worst paths
==============

The worst setup path at SS runs through a lane's adder tree, and the worst
hold paths at FF end on scan inputs::

  setup/func/SS  +34.4 ps  gen_lane[5].u_lane_datapath.tree_first -> accumulator[20]
  setup/func/TT  +160.4 ps weight_data[300] -> u_weight_port.gen_capture[6].capture_slice[36]
  hold/func/FF   +8.4 ps   gen_lane[2].u_lane_fifo.gen_entry[2].entry_data[40] -> gen_lane[3] ... entry_data[0]/SI
  hold/func/SS   +23.4 ps  gen_lane[7].u_lane_datapath.tree_first -> product_stage2[63]/SI
  setup/shift/SS +160.3 ps scan_in[5] -> u_fabric_reset_sync.stage1/SI

Static drop and power at TT, from the workload run on the final netlist with
extracted parasitics and 4 mW for each SRAM, are::

  drop/VDD  2.3469 % (at most 3), 16.4 mV at _46054_ (65.853, 58.05)
  drop/VSS  1.8351 % (at most 3), 12.8 mV at _39754_ (150.336, 55.08)
  power total 78.44 mW on the run test=workload, mode func, corner TT

4. Against r05
==============

The main figures of this run and of r05 are compared below.

=========================== ================= =================
Figure                      r05 (7cd6b10)     r08 (6f2d260)
=========================== ================= =================
Cell limit                  100,000           70,000
``die_area_um2`` goal       none              14,651 (at most 14,652)
Placed cells                35,285            36,415
Spare and tie cells         0                 352 and 33
Hold buffers                2,753             3,426
Cell area                   5,952.0 um2       6,079.5 um2
Utilization, final          62.8%             63.0%
Setup, SS, func             +31.8 ps          +34.4 ps
Hold, FF                    +8.0 ps           +8.4 ps
Setup, SS, shift            +164.8 ps         +160.3 ps
Register skew, SS           25.6 ps           26.8 ps
Clock slew at TT            n/a               27.1 ps (limit 60)
Wire length                 232,649 um        235,129 um
Power, TT                   77.97 mW          78.44 mW
IR drop, VDD                2.36%             2.35%
SLVT share                  3.7%              4.7%
Slice placement             100% every stage  100% every stage
Mutants, first draw         30/30, 20/20      30/30, 20/20
``bench_cycles``            16,471            16,471
``bench_cycles_loading``    16,598            16,598
Verdict                     SIGNOFF PASS      SIGNOFF PASS
=========================== ================= =================

Nothing failed at sign-off, and no ECO stage was needed. The lock was
compared only in the working tree, as said above.
