.. ============================================================================
.. r28_release_6_1.rst
.. Sign-off and release run of version 6.1
.. ============================================================================

============================================
r28: sign-off and release run of version 6.1
============================================

1. Runs
=======

Version 6.1 sets the bank clock lead from the bank paths and checks it,
sizes the clock gates at the late end of each tree and gives the repair
behind the tree a margin of its own (run record r27). It changes no RTL,
bench or test case. Every layout ran on 8 threads. The runs of this record
were:

- the release run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean
  checkout of ``7476508`` with an empty build folder (sections 2 to 6), then
  ``--release`` for each configuration at the release commit (section 7);
- ``make bank-paths`` for each configuration on that build, with its tables
  written outside the build folder (section 6);
- CI (``.ci/run``) on a clean clone of ``7476508`` with an empty ``HOME``
  and an empty build folder, beside the sign-off run (section 8).

2. Sign-off run
===============

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``7476508``
built and signed off the four configurations in turn, from 22:25 to 23:20
UTC (3,256 s)::

  SIGNOFF PASS spe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS spe_1250: 28 passed; ...
  SIGNOFF PASS spe_square: 28 passed; ...
  SIGNOFF PASS spe_parity: 28 passed; ...
  rc 2 seconds 3256

Every project check passed in each configuration, the clock report's skew
and bank lead checks included, and the views check passed 27 of 27 in
``spe``, ``spe_1250`` and ``spe_square``. In ``spe_parity`` it passed 25 of
27, so ``make signoff`` ended with status 2::

  FAIL  slack setup SS routing  flat netlist under constraints/spe_parity_func.sdc 73.5 ps,
                                routing 68.2 ps (build/spe_parity/hold/hold.rpt), difference 5.3 ps against 5 ps
  FAIL  slack setup SS flat     model 67.9 ps (build/spe_parity/views/timing_SS.log),
                                flat netlist 73.5 ps, difference 5.6 ps against 5 ps

The two failing items compare the worst setup slack that the router's timer
reads (the routed stage and the timing model session) with flat timing of
the final netlist in OpenSTA. The worst path in the router's timer runs from
``u_result_collector.gen_stage[7].stage_data[55]`` to
``u_requantizer.stage1_partial_low[38]``. On that path, with the same
netlist and parasitics, the two timers agree on every arc but one: the
router's timer gives the ``OA332x1`` gate ``_42042_`` (input slew 109 ps)
105.8 ps against 92.7 ps in OpenSTA, because it adds 12.5 ps where several
inputs switch together (``report_dcalc``: "Inputs that switch together:
delay 12.48"), which OpenSTA and sign-off do not model. The path reads
+67.9 ps in the router's timer and +81.3 ps in OpenSTA, and sign-off's
worst for the derivative is +81.8 ps. In 6.0 the derivative's worst path
lay in the lanes, where the two timers agree, and the fast grade, whose
worst path is of the same class, differs by 3.5 and 4.1 ps, within the
tolerance. The check is kept as it is and the item is listed as open.

The final DEF and netlist hashes (sha256, first 8 digits) are
``54c98dac``/``c260867f`` (``spe``), ``6c7456db``/``a99730c0``
(``spe_1250``), ``4f6c74c6``/``c0ffc1b6`` (``spe_square``) and
``ac78af8c``/``2361631f`` (``spe_parity``). The trial layouts of r27 at the
same settings gave the same sign-off figures to the digit.

3. Tree stage
=============

The tree stage of each configuration, on the placement estimate at SS
(``build/CONFIG/cts/clock_balance_*.rpt``, ``bank_taps.rpt``): register
spread of ``clk_core`` after the tree builder, with the bank buffers hung,
after the leaf balance, after the gate sizing, after the bank taps and at
the end of the stage, in ps, and the clock cell power at the end.

============ ======= ===== ======= ===== ===== ===== ========
Config       builder banks balance gates taps  end   clock mW
============ ======= ===== ======= ===== ===== ===== ========
``spe``      25.7    26.1  18.9    15.6  15.6  15.6  5.090
``spe_1250`` 27.6    34.3  19.9    14.2  14.7  14.6  6.390
square       30.6    34.7  22.6    16.9  17.5  17.4  5.290
parity       29.7    28.6  26.0    26.0  26.2  27.2  5.350
============ ======= ===== ======= ===== ===== ===== ========

The gate sizing kept 15, 12 and 24 gates in ``spe``, ``spe_1250`` and the
square, each within 0.01 mW of clock cell power, and was taken back in the
derivative (8 gates, spread 26.0 ps before and after). The bank leads at
the tree stage were 33.5 to 37.0 ps (``spe``), 33.5 to 37.0 ps (fast
grade), 33.8 to 39.2 ps (square) and 33.2 to 36.6 ps (parity). The fast
grade's bank 0 took a BUFx3 delay buffer in front of its buffer, and the
square's banks 6 and 7 stayed at 38.7 and 39.2 ps, since a delay buffer
moved them by 18 ps and every smaller buffer went over the 45 ps slew
limit. Worst setup at the end of the stage, after its repair at the new
margin, was +48.2, +54.3, +45.0 and +68.8 ps.

4. Bank clocks on the routed layout
===================================

The routed stage (``build/CONFIG/hold/bank_leads.rpt``) resized 5, 2, 0
and 3 bank clock cells on its extracted wires. The leads at the routed
stage and in the final clock report, by bank 0 to 7, in ps:

============ ====== ======================================= =======================================
Config       where  banks 0 to 7                            range
============ ====== ======================================= =======================================
``spe``      routed 34.0 34.5 33.8 34.4 34.0 37.6 34.3 35.2 33.8 to 37.6
``spe``      final  32.6 33.2 32.3 33.1 32.5 35.1 33.1 33.0 32.3 to 35.1
``spe_1250`` routed 36.0 33.8 36.3 35.8 34.1 33.5 36.6 36.0 33.5 to 36.6
``spe_1250`` final  34.5 31.9 34.5 34.0 33.0 33.0 35.6 34.2 31.9 to 35.6
square       routed 34.4 32.2 34.3 36.9 36.0 35.7 38.1 38.6 32.2 to 38.6
square       final  33.0 30.8 33.2 35.1 33.8 34.1 37.0 36.9 30.8 to 37.0
parity       routed 35.5 34.5 33.9 35.4 36.7 33.8 34.2 33.8 33.8 to 36.7
parity       final  34.4 32.6 32.7 33.6 35.8 32.5 32.1 32.9 32.1 to 35.8
============ ====== ======================================= =======================================

Every bank lies within 30 to 40 ps at SS, and the clock report's lead
check passed in all four. The final report reads 0.2 to 2.5 ps less lead
than the routed stage's extraction. The square's bank 1 ends 0.8 ps inside
the range: its routed-stage trials did not bring it closer to the aim
within the slew and spread limits.

5. Before and after
===================

Each configuration against 6.0 (run record r26), from sign-off's figures,
the clock report at SS, the hold check and the bank path tables. Times in
ps. Bank input setup and hold are the worst of the address and write-data
classes, hold in both modes.

======================= ========= ========= ============ ========= ============== ========= ============== =========
Figure                  spe 6.0   6.1       spe_1250 6.0 6.1       spe_square 6.0 6.1       spe_parity 6.0 6.1      
======================= ========= ========= ============ ========= ============== ========= ============== =========
Bank lead, SS, ps       25.2-38.4 32.3-35.1 29.0-45.3    31.9-35.6 26.4-41.2      30.8-37.0 30.4-37.6      32.1-35.8
Read path setup, SS     +435.1    +418.7    +288.3       +250.6    +506.7         +512.1    +471.0         +472.7   
Bank input setup, SS    +126.8    +120.6    +60.6        +72.6     +113.9         +125.6    +125.7         +145.6   
Bank input hold, FF     +7.9      +7.0      +7.4         +6.6      +6.7           +7.5      +8.4           +6.4     
Bank input hold buffers 219       204       62           72        376            357       98             151      
Register skew, SS       23.1      19.9      21.1         20.7      23.1           20.1      25.0           27.7     
Insertion delay, SS     218.4     218.4     223.8        222.7     224.2          223.6     221.3          222.7    
Clock buffers           710       701       704          710       727            726       773            775      
Clock power, mW         4.158     4.148     5.156        5.160     4.177          4.196     4.262          4.278    
Setup, SS, func         +50.9     +64.1     +46.7        +51.8     +31.0          +59.1     +56.0          +81.8    
Setup, SS, shift        +158.2    +160.1    +60.3        +61.3     +163.9         +158.7    +142.6         +146.6   
Hold, FF, func          +7.4      +7.0      +7.2         +6.6      +6.7           +7.5      +8.3           +6.4     
Hold, FF, shift         +7.4      +7.0      +7.2         +6.6      +6.7           +7.5      +8.3           +6.4     
Hold, SS, func          +21.3     +23.6     +21.7        +19.4     +18.8          +20.8     +21.1          +19.7    
Hold, SS, shift         +21.3     +23.6     +21.7        +19.4     +18.8          +20.8     +21.1          +19.7    
Hold buffers            1,330     1,283     952          984       1,346          1,162     1,177          1,213    
Logic power, mW         21.85     21.85     27.34        27.39     21.78          21.67     22.70          22.72    
Cell area, um2          5,835.0   5,829.8   5,834.5      5,828.0   5,837.8        5,817.8   6,099.8        6,107.0  
Placed cells            34,449    34,382    34,092       34,111    34,536         34,383    35,818         35,858   
======================= ========= ========= ============ ========= ============== ========= ============== =========

Register skew stays within 30 ps in all four, hold at FF at least +6.4 ps
in every mode against the reserve of 5 ps, and setup at SS is above 6.0 in
all four, by 13.2, 5.1, 28.1 and 25.8 ps. The derivative's register skew is
2.7 ps wider than in 6.0, because its late end is not moved by the gate
sizing. The goals on hold buffers, logic power and cell area hold in all
four: the derivative's logic power is 22.72 mW against its goal of 22.8 mW.
The fast grade's read path lost 21.6 to 51.3 ps on every bank, more than
its leads changed (bank 7 led by 3.3 ps more and lost 39.0 ps), so the loss
lies in the crossbar and capture paths of the new layout, not in the bank
clocks. It keeps +250.6 ps at its worst bank. That path class was not
traced further in this version.

6. Bank paths of 6.1
====================

``make bank-paths`` on each configuration of the release build (tables
written to a folder outside it), in the columns of run record r27,
section 1.

``spe``:

===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
bank  lead       read S read H addr S addr H addr H sh wd S  wd H wd H sh hold buf
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
0     32.6       418.7  220.9  164.5  62.6   62.6      659.6 10.7 10.7    59      
1     33.2       423.2  208.7  142.2  49.7   49.7      661.8 10.2 10.2    62      
2     32.3       455.2  197.6  177.9  50.7   50.7      683.9 7.0  7.0     49      
3     33.1       457.9  196.7  153.7  51.4   51.3      684.8 7.7  7.7     34      
4     32.5       439.0  199.6  155.5  56.4   56.4      588.5 10.9 10.9    0       
5     35.1       444.6  205.3  120.6  53.3   53.3      640.6 11.6 11.6    0       
6     33.1       430.1  210.9  148.9  43.9   43.9      602.7 10.9 11.0    0       
7     33.0       419.1  213.8  177.4  68.5   68.5      556.5 12.8 12.9    0       
worst 32.3..35.1 418.7  196.7  120.6  43.9   43.9      556.5 7.0  7.0     204     
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========

``spe_1250``:

===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
bank  lead       read S read H addr S addr H addr H sh wd S  wd H wd H sh hold buf
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
0     34.5       259.8  213.8  72.6   50.0   50.0      448.9 11.8 11.8    27      
1     31.9       263.4  202.1  74.5   46.1   46.1      465.3 6.8  6.8     22      
2     34.5       285.3  196.9  82.8   48.4   48.4      449.0 6.6  6.6     18      
3     34.0       296.2  189.5  114.4  43.6   43.6      445.7 7.5  7.5     5       
4     33.0       269.4  199.6  84.9   38.8   38.8      380.5 14.7 14.7    0       
5     33.0       269.7  198.0  76.8   44.8   44.8      414.4 19.1 19.1    0       
6     35.6       258.3  202.7  76.8   45.7   45.7      393.0 23.2 23.2    0       
7     34.2       250.6  213.7  78.3   46.7   46.7      406.9 21.9 21.9    0       
worst 31.9..35.6 250.6  189.5  72.6   38.8   38.8      380.5 6.6  6.6     72      
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========

``spe_square``:

===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
bank  lead       read S read H addr S addr H addr H sh wd S  wd H wd H sh hold buf
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
0     33.0       516.0  202.4  144.5  64.9   64.9      655.2 18.6 18.6    64      
1     30.8       526.8  194.3  135.9  52.6   52.6      651.0 7.5  7.5     51      
2     33.2       553.8  185.3  134.3  60.0   60.0      638.3 11.1 11.1    62      
3     35.1       535.5  200.9  168.6  75.5   75.5      648.4 8.9  8.9     47      
4     33.8       512.1  203.2  184.6  43.9   43.9      615.2 11.5 11.5    38      
5     34.1       533.6  188.4  164.1  38.9   38.9      515.0 13.0 13.0    38      
6     37.0       543.3  188.0  161.6  49.7   49.7      492.9 11.4 11.4    24      
7     36.9       527.9  192.6  125.6  62.3   62.3      563.1 10.4 10.4    33      
worst 30.8..37.0 512.1  185.3  125.6  38.9   38.9      492.9 7.5  7.5     357     
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========

``spe_parity``:

===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
bank  lead       read S read H addr S addr H addr H sh wd S  wd H wd H sh hold buf
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
0     34.4       472.7  211.8  145.6  59.3   59.3      672.2 8.1  8.0     22      
1     32.6       475.3  204.5  153.1  47.2   47.2      670.2 10.1 10.1    37      
2     32.7       500.6  193.2  149.4  47.9   47.9      650.2 9.9  9.9     50      
3     33.6       494.8  199.6  179.3  42.6   42.6      652.4 6.8  6.8     42      
4     35.8       498.1  196.1  182.8  44.9   44.9      565.1 13.8 13.8    0       
5     32.5       499.3  200.0  175.7  44.9   44.9      618.9 12.2 12.2    0       
6     32.1       483.1  199.2  178.1  48.7   48.7      598.9 6.5  6.4     0       
7     32.9       476.6  212.8  147.7  58.5   58.5      593.4 12.1 12.1    0       
worst 32.1..35.8 472.7  193.2  145.6  42.6   42.6      565.1 6.5  6.4     151     
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========

7. Release runs
===============

Release 6.1 is commit ``09ca0f7``, which differs from ``7476508`` in
records and documents alone. In the same folder, with ``runs/signoff.csv``
restored as checked out and the checkout moved to ``09ca0f7``, ``signoff
run`` with ``--release`` ran for each configuration in turn, with nothing
else run in the folder between the runs (the bank path tables of section 6
read the folder and wrote outside it)::

  --release, spe         SIGNOFF PASS spe: 29 passed; not applicable: frozen,
                         antenna, rebuilt, levels, faults              (377 s)
  --release, spe_1250    SIGNOFF PASS spe_1250: 29 passed; ...         (394 s)
  --release, spe_square  SIGNOFF PASS spe_square: 29 passed; ...       (369 s)
  --release, spe_parity  SIGNOFF PASS spe_parity: 29 passed; ...       (566 s)

The record check passed 18 of 18, 18 of 18, 19 of 19 and 21 of 21 items.
After the release runs the pictures of ``doc/images`` were drawn by ``make
doc-pictures`` from a copy of the release build, which drew the pictures
and ran no layout stage.

8. CI
=====

CI (``.ci/run``, ``make -k -j 3 ci``) on a clean clone of ``7476508`` with
an empty ``HOME`` and an empty build folder passed in 697 s, beside the
sign-off run of section 2 (log opened with the commit's hash, ``rc 0
seconds 697``). The CI run on the 6.0 release commit that r26, section 5
now quotes took 671 s.

9. Open and not run
===================

- The views check of ``spe_parity`` fails two of its 27 items by 0.3 and
  0.6 ps over its 5 ps tolerance, because the router's timer adds 12.5 ps
  for inputs that switch together on one gate of the worst path, which
  OpenSTA does not (section 2). Sign-off passed; the check was not changed.
- The register skew of ``spe_parity`` is 27.7 ps against 25.0 ps in 6.0.
- No view was tried in a chip top, and no test patterns were generated.
  Bank path, power and drop figures rest on the bank's typical-only view.
