.. ============================================================================
.. r25_clock_balance.rst
.. Leaf balance of the clock tree, hold reserve and parity bench
.. ============================================================================

=====================================================
r25: leaf balance, hold reserve and the parity bench
=====================================================

1. Runs
=======

This record covers the work between release 5.0 and release 6.0 that
changed the layout flow and the parity bench, and no RTL. Every layout run
started from copies of the placement databases of the release run of 5.0
(run record r24), which the flow leaves unchanged, in build folders outside
the repository. What was run:

- the tree stage, and from it the whole layout, of all four configurations
  at 8 threads, once for each trial of section 3;
- the balance report of ``flow/clock_balance.tcl`` on the tree stage
  databases of 5.0 and of every trial, with the placement estimate at SS;
- the clock report (``scripts/clock_report.tcl``) on every final layout, and
  on the final layouts of 5.0;
- sign-off's ``parasitics``, ``slack``, ``clocks``, ``power`` and
  ``electrical`` checks on the final layouts of the trials of sections 3.5
  and 3.6 (``signoff run --only``), not whole sign-off runs;
- the hold correlation of ``scripts/hold_correlation.py`` for the routed
  stage after its repair, against those runs' slack tables at FF;
- the derivative's bench, coverage and mutants, and the grades' benches, on
  the new bench (section 6).

The whole sign-off of the chosen layouts is the release run (run record
r26).

2. Cause
========

The tree builder balances a gate's branch only in part. The balance report
read the following on the tree stage databases of 5.0, in ps at SS. The free
lead is the mean arrival of the gated registers less that of the free ones
below the same fourth-level cell, weighted by the free registers.

============ ============ ============ ============ ============
Figure       ``spe``      ``spe_1250`` square       parity
============ ============ ============ ============ ============
skew, all    27.0         41.7         37.0         28.6
gated alone  24.7         35.9         31.6         25.2
free lead    13.8         9.8          13.1         11.5
============ ============ ============ ============ ============

The gated registers alone exceed the target of 30 ps in two configurations,
so a delay on the free registers alone would not have met it. The bank
buffers add to the spread. In the fast grade the builder's own tree read
27.6 ps, and the bank buffer hung on the net above a lane's gate took that
gate's three leaves from 243.9 ps to 257.9 ps.

3. Trials
=========

3.1 Moving leaves to other nets
-------------------------------

The first trial moved the input of each leaf buffer outside a window of
16 ps to another net of the same gate within 15 um, whose clock was the
best match. In ``spe`` only 9 of the leaves outside found a net that helped,
because the tree's levels lie about 30 ps apart, and each move slowed the
net that took the leaf. The skew at the tree stage rose from 25.7 to 36.4 ps,
and the trial was dropped.

3.2 Sizing and second buffers, all leaves at once
--------------------------------------------------

The second trial stepped every leaf outside a window of 18 ps at once in
each pass, by a size of its buffer or a second buffer, and took back the
steps that did not help. Steps on leaves that share a net undid each other,
and after three passes only a third of the steps stayed. It was replaced by
one step at a time, timed on its own, which is the method of design
specification section 2.1.

3.3 One step at a time
----------------------

With a window of 18 ps the register skew of the final layouts was 24.7,
24.6, 25.2 and 29.2 ps. In the parity derivative the earliest registers
were the free ones behind two leaves driven by ``BUFx24``, which the
placement estimate read 4 ps later against the mean than sign-off's
extraction did. A window of 14 ps lifted them, and the derivative's skew
fell to 23.4 ps. A window of 22 ps left it at 30.2 ps. The late end is set by leaves right behind a gate, which no size of
the cells around them makes earlier. A larger buffer there loads the gate
more and arrives later.

3.4 Power
---------

The balance alone added 36 to 62 cells and, on the placement estimate, 0.12
to 0.21 mW of clock cell power, while the logic power of ``spe`` and of the
parity derivative lay within 0.18 and 0.16 mW of their goals. A first pass
that gives every leaf inside the window a buffer one size smaller, where its
registers stay inside and their slew within 45 ps, won it back, and with it
the four final layouts read a register skew of 23.1, 21.1, 23.1 and
23.6 ps. Two more ideas were tried and dropped:

- a ``BUFx4`` root cell behind every gate raised the insertion delay from
  223 to 255 ps and the skew to 31.7 ps;
- keeping the bank buffers off nets that clock a gate left the bank clocks
  spread from 155 to 267 ps.

3.5 Setup
---------

Without a setup floor, sign-off read setup at SS of +50.9, +46.7, +31.0 and
+21.6 ps, against +30.7, +46.9, +31.9 and +29.4 ps in 5.0. The derivative's
worst path ran from ``u_requantizer.stage1_partial_high[0]`` to
``u_requantizer.stage2_product[23]``, which had +124.3 ps in 5.0. The balance
had moved the first stage's leaf about 10 ps later, the repair after the
tree no longer saw the path near its margin, and the launch register and
inverters stayed RVT and LVT where 5.0 had LVT and SLVT. The sign-off paths
read::

  5.0   stage1_partial_high[0] SDFHx1_ASAP7_75t_L  clock 227.8  data 1026.96  slack 124.25
  trial stage1_partial_high[0] SDFHx1_ASAP7_75t_R  clock 237.8  data 1131.2   slack  21.6

A setup floor keeps the tree from taking such skew. A step stays only if the
worst setup slack of the paths between the leaf's registers and other
registers or banks stays at or above the floor on the placement estimate,
or does not fall. Port paths are left out, since their delays count from the
mean register clock only after the constraints are read again. With a floor
of 50 ps in every configuration, the derivative's setup was +56.0 ps, but
the square's fell to +27.5 ps (lane 0, ``product_stage2[1]`` to
``tree_sum[15]``) and the fast grade's skew rose to 29.6 ps, and to 26.6 ps
with a floor of 25 ps. The floor is therefore set in the parity derivative
alone, and the other three keep the layouts of the trial without one.

4. Tree stage
=============

The following table gives the tree stage of 5.0 and of 6.0 at the stage's
end, from the balance report on the placement estimate at SS. Power is that
of the tree's cells at the placement stage's activity.

============================ ======= ======= ======= ======= ======= ======= ======= =======
Figure                       ``spe``         ``spe_1250``    square          parity
---------------------------- --------------- --------------- --------------- ---------------
\                            5.0     6.0     5.0     6.0     5.0     6.0     5.0     6.0
============================ ======= ======= ======= ======= ======= ======= ======= =======
skew, all registers, ps      27.0    19.8    41.7    18.8    37.0    22.5    28.6    24.3
free lead, ps                13.8    1.4     9.8     5.1     13.1    6.1     11.5    -1.5
mean register clock, ps      224.1   226.3   231.8   232.7   230.9   232.1   229.1   230.8
latest register clock, ps    236.4   236.5   258.0   244.0   249.4   246.3   244.8   246.1
clock cells                  661     710     684     704     707     727     716     773
of which second buffers      0       49      0       20      0       20      0       57
tree wire, um (1)            11,626  11,598  12,238  12,245  14,620  14,658  12,524  12,560
clock cell power, mW         5.05    5.10    6.40    6.40    5.32    5.27    5.31    5.33
============================ ======= ======= ======= ======= ======= ======= ======= =======

(1) Half perimeters of the tree's nets.

Each balance report of 6.0 (``cts/clock_balance_steps.rpt``) lists every
step with the leaf's clock before and after, its slew and the registers'
excess outside the window. In ``spe`` 622 steps were tried and 64 kept, and
the excess fell from 3,520 to 1,102 ps summed over the registers.

5. Final layouts
================

The clock reports of the final layouts and sign-off's checks of section 1
read the following. Figures of 5.0 are those of run record r24.

============================ ======= ======= ======= ======= ======= ======= ======= =======
Figure                       ``spe``         ``spe_1250``    square          parity
---------------------------- --------------- --------------- --------------- ---------------
\                            5.0     6.0     5.0     6.0     5.0     6.0     5.0     6.0
============================ ======= ======= ======= ======= ======= ======= ======= =======
register skew, SS, ps        28.5    23.1    34.9    21.1    36.1    23.1    29.8    25.0
insertion, mean, SS, ps      216.3   218.4   222.9   223.8   223.5   224.2   220.2   221.3
setup, SS, func, ps          +30.7   +50.9   +46.9   +46.7   +31.9   +31.0   +29.4   +56.0
hold, FF, ps                 +2.1    +7.4    +2.9    +7.2    +6.7    +6.7    +6.5    +8.3
clock power, mW              4.13    4.16    5.17    5.16    4.22    4.18    4.26    4.26
logic power, mW              21.82   21.85   27.39   27.34   21.77   21.78   22.64   22.70
cell area, um2               5,835.3 5,835.0 5,819.4 5,834.5 5,835.5 5,837.8 6,099.8 6,099.8
hold buffers                 1,195   1,330   837     952     1,419   1,346   1,193   1,177
============================ ======= ======= ======= ======= ======= ======= ======= =======

Setup at SS stays within 3 ps of 5.0 or better in every configuration. The
square and the fast grade lose 0.9 and 0.2 ps. Logic power, cell area and
hold buffers stay within their goals.

The clock report's new skew check was run at SS on the final DEF of
``spe_square`` of 5.0 (sha256 ``cc7b6fd6``), through the rule of ``make
clock-report``. It failed, and moved its report aside::

  clock report SS: 1 clocks over 30 ps of register skew
  make: *** [tools/layout.mk:241: .../final/clock_SS.rpt] Error 1

  clocks over 30 ps of register skew: 1
    clk_core register skew 36.1 ps, over 30 ps

It passed on every layout of 6.0.

6. Hold reserve
===============

The routed stage's hold repair was read against sign-off at FF after its
repair at 8.5 ps, by a session of the layout tool on the routed database.
The following table gives sign-off slack less stage slack on every endpoint
that the stage read below 15 ps, in ps.

============== ========= ====== ====== ====== ======
Configuration  Endpoints Mean   Std    Min    1%
============== ========= ====== ====== ====== ======
``spe``        561       -0.75  0.57   -3.49  -2.38
``spe_1250``   621       -0.32  0.69   -3.10  -1.92
square         629       -0.21  0.49   -2.83  -2.01
parity         672       -0.35  0.79   -3.66  -2.68
============== ========= ====== ====== ====== ======

The margin is the reserve of 5 ps plus the largest loss, rounded up to
0.5 ps: 8.5 ps in the grades and the square and 9.0 ps in the derivative
(design specification, section 4.12). The derivative's run at 9.0 ps read
+8.3 ps at FF, and its own correlation at that margin a largest loss of
3.67 ps. In every configuration the lowest endpoints at sign-off are SRAM
write data pins, which read 1.9 ps worse at sign-off than at the stage on
average.

7. Parity bench
===============

Two tests were added to the derivative's bench, only as lines under
``SPE_PARITY``. Against commit 7bd1825 ``tb/spe_tb.sv`` gains 503 lines and
loses none, and every added line lies inside an ``ifdef SPE_PARITY`` block.
The tests sit in the ``errors`` and ``registers`` runs, and the cycle
figures, from the ``workload`` and ``loading`` runs, stay 16,471 and 16,598.

The injection test (interface specification section 8.5) changes
``PARITY_INJECT`` inside a load. A write has completed at the ``hclk`` edge
that ends its data phase with HREADY high and an OKAY response, and a beat is
accepted at the ``clk_core`` edge at which ``load_valid`` and
``load_ready`` are both high. Offset 0 is the first ``clk_core`` edge after
the completion. In nine trials the setting changes at beat 96 of a token.
Three keep the load running through the write, and six pause it and place a
beat at offset -1 and a lone beat at offset 0, 1, 2, 3, 5 or 8. Every word of
the beats at offsets -5 to 8 and of the last beat is read alone in a row.
A beat after the completion must show exactly the new setting, in the
registers and in bit 24 of the result. An earlier beat may show either
setting and nothing else. 296 words were read, and all 72 words of earlier
beats that could tell the settings apart showed the new one.

The recording test (section 8.4) sweeps a clear of ``PARITY_STATUS`` from
four edges before to three edges after the recording of reads in error of a
beat in which r + 1 lanes (r = 0, 1, 2) read bad words of one bank, so that
one read in error is recorded at each edge from E7 to E7 + r. At every
position the flag, count and ``PARITY_FIRST`` must be those of the reads
recorded at the clearing edge or later, and ``CONFLICTS`` must rise by r.
Section 8.4 said that each retry cycle of the beat makes the recording one
edge later, which could be read as moving every read of the beat. The RTL
records each read on its own, as the paragraph on ``PARITY_FIRST`` under a
lost arbitration implies, and section 8.4 now says so.

Each new check was seen to fail on a wrong copy of the RTL, kept outside the
repository, as the following table shows.

=========================== ================================== ===============================================
Copy                        RTL change                         Result
=========================== ================================== ===============================================
setting per token           setting taken at a token's first   ``errors`` fails, 356 checks of the new test
                            beat                               at offsets 0 to 8 and the last beat
setting 9 cycles late       setting delayed by 9 cycles        ``errors`` fails, 30 checks at offset 0
setting 16 cycles late      setting delayed by 16 cycles       the new test fails at offsets 0 to 7, and
                                                               earlier checks in six other runs
recording late, split       a read that lost arbitration       ``registers`` fails, 3 checks of the new sweep
                            recorded one edge late             (r = 1 and 2)
recording late, merged      the same, merged into the lane's   the new sweep fails the same 3 checks, and
                            error bit                          four other runs fail on lost counts
=========================== ================================== ===============================================

A setting delayed by 8 cycles passed, because every beat accepted after the
completion was still written with the new setting, which section 8.5
allows. On the RTL the derivative's bench, coverage (100% of 701 lines and
318 branches) and mutants (30 of 30, 20 of 20) pass. The twelve run logs of
``spe`` and ``spe_1250`` equal those of 7bd1825 but for the simulator's own
trailer lines.

8. Not run
==========

- No seed other than the flow's own was tried for any layout.
- The setup floor was tried at 25 and 50 ps only, and the window at 14 and
  18 ps, and at 22 ps in the derivative alone.
- The correlation of section 6 covers the routed stage after its repair
  alone, not the tree and global route stages.
- Gate-level simulation of the derivative's new tests was not run.
