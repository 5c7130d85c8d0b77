.. ============================================================================
.. r27_bank_lead.rst
.. Bank clock lead, late gates and the repair behind the tree (version 6.1)
.. ============================================================================

==========================================================================
r27: bank clock lead, late gates and the repair behind the tree
==========================================================================

1. Bank paths of 6.0
====================

Each bank's paths were timed on the 6.0 release layouts (``b9a3d76``, run
record r26) with sign-off's own parasitics of each layout, one corner a
session, by ``scripts/bank_paths.tcl`` (SS and FF, functional mode), and
tabled by ``scripts/bank_paths.py``, as ``make bank-paths`` does. The
shift mode's bank input hold comes from sign-off's ``timing/shift/FF/sta.tsv``,
because the project's own session passes no clock through a clock gate
whose test enable is held at 1. Each bank's lead comes from the project's
clock report at SS run on the 6.0 DEFs with the new bank rows. The tables
agree with sign-off where they overlap: bank 0's worst address setup at SS
is +140.76 ps in both (``addr_in[4]``, sign-off's row 0.140758 ns). A first
version of the script that read sign-off's exported database gave the
same tables to the digit.

The columns are the lead at SS (ps ahead of the mean register clock), the
worst slack in ps of the read path (from the bank's clock through
``rd_out`` into the lane capture registers) at SS setup and FF hold, of the
address class (``addr_in``, ``ce_in``, ``we_in``) and of the write-data
class (``wd_in``) at SS setup, FF hold and FF hold in the shift mode, and
the hold buffers that end at each bank's inputs (hold check). A bank
input's hold slack holds the bank's own 50 ps hold requirement.

``spe``:

===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
bank  lead       read S read H addr S addr H addr H sh wd S  wd H wd H sh hold buf
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
0     27.2       435.1  220.8  140.8  61.6   61.6      669.5 10.1 10.1    55      
1     27.6       447.6  208.5  141.2  47.5   47.4      683.8 9.3  9.3     61      
2     25.2       446.7  202.3  126.8  48.5   48.5      663.5 9.4  9.4     56      
3     35.7       461.5  198.5  156.6  44.4   44.4      667.1 8.5  8.5     47      
4     37.1       460.6  205.8  159.9  48.8   48.7      598.9 11.4 11.4    0       
5     38.4       463.4  202.8  141.0  53.2   53.2      636.6 12.6 12.6    0       
6     36.3       452.7  210.9  143.9  48.5   48.5      607.2 7.9  7.9     0       
7     36.3       450.0  214.7  141.5  71.1   71.1      562.5 11.0 11.0    0       
worst 25.2..38.4 435.1  198.5  126.8  44.4   44.4      562.5 7.9  7.9     219     
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========

``spe_1250`` (0.8 ns):

===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
bank  lead       read S read H addr S addr H addr H sh wd S  wd H wd H sh hold buf
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
0     45.0       288.3  206.2  68.9   54.4   54.4      439.2 8.7  8.6     3       
1     45.3       314.7  191.4  60.6   56.8   56.8      447.0 8.7  8.7     0       
2     29.1       310.7  206.1  86.0   45.5   45.5      423.3 7.6  7.6     41      
3     30.6       317.8  190.4  87.3   45.0   45.0      422.2 7.4  7.4     17      
4     29.0       303.1  201.5  70.3   36.6   36.6      390.9 17.2 17.2    1       
5     35.9       309.3  195.4  70.0   46.3   46.3      408.8 21.4 21.4    0       
6     32.7       297.5  207.0  69.9   43.2   43.2      394.9 16.1 16.1    0       
7     30.9       289.6  216.2  65.1   47.9   47.9      421.8 19.3 19.3    0       
worst 29.0..45.3 288.3  190.4  60.6   36.6   36.6      390.9 7.4  7.4     62      
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========

``spe_square``:

===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
bank  lead       read S read H addr S addr H addr H sh wd S  wd H wd H sh hold buf
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
0     29.8       506.8  202.6  115.4  64.0   64.0      673.8 14.7 14.7    64      
1     29.2       523.0  191.2  133.4  60.5   60.5      668.8 11.6 11.6    58      
2     29.0       544.3  186.3  113.9  77.3   77.3      667.3 12.2 12.2    62      
3     35.6       538.9  199.7  132.4  76.2   76.2      659.9 6.7  6.7     51      
4     26.6       506.7  206.0  139.0  43.8   43.8      657.5 9.7  9.7     41      
5     26.4       526.9  192.5  159.1  40.7   40.7      586.0 12.9 12.9    39      
6     40.4       546.1  184.5  143.9  50.6   50.6      588.3 12.0 12.0    25      
7     41.2       540.1  190.4  141.4  48.9   48.9      623.7 7.4  7.4     36      
worst 26.4..41.2 506.7  184.5  113.9  40.7   40.7      586.0 6.7  6.7     376     
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========

``spe_parity``:

===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
bank  lead       read S read H addr S addr H addr H sh wd S  wd H wd H sh hold buf
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========
0     37.6       471.0  206.0  161.4  47.0   47.0      671.5 8.4  8.4     10      
1     35.8       473.1  203.4  162.1  60.2   60.2      685.3 8.8  8.8     31      
2     36.2       494.9  190.9  156.6  50.8   50.8      676.4 9.0  9.0     32      
3     34.0       492.0  197.0  199.5  43.2   43.2      656.2 9.6  9.6     25      
4     31.5       491.9  197.2  190.3  34.3   34.3      580.8 8.5  8.5     0       
5     30.4       497.2  204.0  196.3  43.1   43.1      626.5 10.2 10.2    0       
6     34.9       479.5  193.7  125.7  51.6   51.6      594.9 9.6  9.6     0       
7     32.4       481.6  211.6  197.1  43.0   43.0      600.4 9.1  9.1     0       
worst 30.4..37.6 471.0  190.9  125.7  34.3   34.3      580.8 8.4  8.4     98      
===== ========== ====== ====== ====== ====== ========= ===== ==== ======= ========

Each ps of lead gives one ps to the read path's setup and to the hold of
both input classes, and takes one ps from the read path's hold and from the
setup of both input classes. Read setup keeps at least +288.3 ps, read hold
+184.5 ps, write-data setup +390.9 ps and address hold +34.3 ps, so none of
them decides the lead. The write-data hold at FF is the one class that
needed repair in every configuration: its worst slack is the routed
stage's repair margin (+6.7 to +8.4 ps at the worst bank) and the 62 to
376 hold buffers on the bank inputs are its cost. In ``spe`` the three
banks with a lead of 25.2 to 27.6 ps took 55, 61 and 56 buffers and the bank
at 35.7 ps 47, where the banks at 36.3 to 38.4 ps took none; in
``spe_1250`` the banks at 45 ps took 3 and 0 and those at 29.0 to 30.9 ps 0
to 41. Where the write data comes from also counts, so the lead is not the
whole cost. Of the classes that lose
with the lead, only the fast grade's address setup lies within 100 ps:
+60.6 ps on bank 1, whose clock led by 45.3 ps.

The lead was therefore set to 35 ps, each bank within 30 to 40 ps (design
specification, section 2.1). At 40 ps the fast grade's address setup keeps
about 65 ps, more than 15 ps above the block's worst setup path (+46.7 ps in
6.0), so that no bank input path sets a configuration's setup figure; below
30 ps the write-data pins need more repair for no gain in the table.

2. The check
============

The clock report of the final layout (``scripts/clock_report.tcl``, ``make
clock-report``, part of ``make signoff``) now lists each bank's clock
arrival, lead and slew at SS and fails a layout with a bank outside
``CTS_BANK_LEAD_RANGE`` (30 to 40 ps). Run on the 6.0 release DEFs it
failed three of the four::

  spe         3 bank clocks outside: banks 2, 0, 1 at 25.2, 27.2, 27.6 ps
  spe_1250    4 outside: banks 4, 2 at 29.0, 29.1 ps, banks 0, 1 at 45.0, 45.3 ps
  spe_square  7 outside: 26.4 to 29.8 ps and 40.4, 41.2 ps
  spe_parity  passed, 30.4 to 37.6 ps

In the layout flow it failed ``make layout`` of trial E below twice:
``spe`` with bank 4 at 29.6 ps, and ``spe_square`` with bank 5 at 26.6 ps
(``clock_SS.rpt`` moved aside as ``clock_SS.rpt.failed``).

3. Bank taps at the tree stage
==============================

Every trial started from the 6.0 placement of each configuration (copied
from the 6.0 release build; placement is unchanged in 6.1) and ran the
tree stage on 8 threads. In 6.0 the bank buffers are hung before the leaf
balance, aimed at the mean register clock before it, and the balance then
moves the mean by about 2 ps and some bank clocks with it. The trials, in
order, each changing what the one before showed wrong (register spread of
``clk_core`` at the tree stage, on the placement estimate, before and after
the taps; leads on the estimate):

== ================================================ ======================================================
T  Taps                                             Result
== ================================================ ======================================================
A  after the balance, every bank tries 8 nets       spread 15.6 -> 18.3 ps (``spe``), 14.2 -> 25.2 ps
   then 3 sizes, closest wins                       (fast grade), 26.0 -> 26.9 ps (parity): moving taps
                                                    unloads and loads leaf nets above clock gates
B  a bank within 2 ps of the aim keeps its tap;     spread kept within 0.6 ps in three, but the square's
   others try sizes first, then nets within 20 um   banks 4 and 5 stayed at 27.4 and 27.8 ps and banks 6
                                                    and 7 at 38.7 and 39.2 ps: no net within 20 um fits
C  nets within 40 um                                square's 4 moved banks within 32.4 to 36.7 ps, but its
                                                    spread 16.9 -> 22.7 ps
D  first taps aim at the mean foreseen behind the   fast grade's bank 0 moved: spread 14.2 -> 23.0 ps;
   balance (each register clock held to the         square 22.5 ps
   window); sizes BUFx2 to BUFx12f
E  a trial counts only within 0.5 ps of the         spread kept; fast grade's bank 0 stayed at 48.0 ps,
   spread before the taps; a delay buffer in        every delay trial 0.1 to 0.2 ps over that limit
   front of an early bank's buffer
F  the spread limit at 1.0 ps                       fast grade's bank 0 at 33.6 ps with a BUFx3 delay
                                                    buffer, spread 14.6 ps
== ================================================ ======================================================

F is the flow of 6.1 (``flow/cts.tcl``, ``retap_bank_clocks`` in
``flow/clock_balance.tcl``). Trials A to D were judged at the tree stage on
all four before any was routed. The tree stages of E and F were read for
``spe``, ``spe_1250`` and ``spe_parity`` before they were routed, and for
``spe_square`` only after routing. Its tree stage on all four is in run record
r28, section 3.

4. Bank clocks from the tree stage to the routed layout
=======================================================

Trial E was routed for ``spe``, ``spe_square`` and ``spe_parity``. Against
the tree stage the routed bank clocks lost 0.5 to 3.9 ps of lead in
``spe`` (33.5 to 37.0 ps at the tree stage, 29.6 to 36.0 ps routed) and 0.2
to 3.5 ps in ``spe_parity``. In the square, banks 4 and 5 ended at 34.8 and
26.6 ps, with the lowest clock pin slews of the eight (26.4 and 30.1 ps),
that is, behind the largest buffers; that run's tree stage report was not
kept, and in trial D the same two banks had taken BUFx12f buffers at 36.6
and 34.9 ps. The tree stage alone therefore cannot hold every bank within
30 to 40 ps. The routed stage (``flow/hold_repair.tcl``) now sizes,
ahead of its hold repair and on its own extracted wires, each bank buffer
(and delay buffer) that lies more than 2 ps off the aim, under the same
slew and spread limits, unlocks it for placement and routes its nets again
(``trim_bank_leads``). With it the four routed trial layouts (flow F at the
repair margin of 6.0) had every bank within 31.6 to 37.7 ps in the final
clock report.

5. Gates at the late end
========================

The leaf balance sizes no clock gate. Behind it, each clock gate above a
leaf that ends after the balance window tries ICGx2 in RVT and ICGx1 to
ICGx3 in LVT in place of its RVT ICGx1, latest first, and keeps the master
that lowers the registers' summed excess most, where the setup slack at its
enable and registers stays 10 ps above the block's worst register path on
the estimate or does not fall. The pass stays as a whole only if the
register spread narrows by more than 0.5 ps and the clock cell power rises
by at most 0.05 mW. At the tree stage (flow F):

============ ===== ======================= ======================= =========
Config       gates register spread, ps     clock cell power, mW    kept
============ ===== ======================= ======================= =========
``spe``      15    18.9 -> 15.6            5.080 -> 5.090          yes
``spe_1250`` 12    19.9 -> 14.2            6.380 -> 6.380          yes
square       24    22.6 -> 16.9            5.280 -> 5.290          yes
parity       8     26.0 -> 26.0            5.350 -> 5.350          no
============ ===== ======================= ======================= =========

Most gates took ICGx2 in RVT, whose enable setup fell least. In the parity
derivative the late end lies behind leaves that no gate size moves, and the
pass was taken back. The sign-off figures of the kept passes are in r28.

6. Setup behind the new tree
============================

The four layouts of flow F at the repair margin of 6.0 (0 ps behind the
tree in the 1.0 GHz configurations, 25 ps in the fast grade) had, at the
routed stage's own extraction, setup at SS of +12.9 ps (``spe``, 6.0:
+40.7 ps), +34.8 ps (fast grade, +40.2), +29.3 ps (square, +26.6) and
+21.3 ps (parity, +45.2). In ``spe`` the worst paths were the lanes'
adder tree paths from ``product_stage2`` to ``tree_sum``. Their clocks, on
extracted wires at SS, were within 1 ps of 6.0 (lane 7: ``tree_sum``
220.9 ps against 220.3 ps, ``product_stage2`` 213.9 against 212.9 ps), and
their carry chains were LVT full adders where 6.0 had SLVT ones. At the
tree stage both runs' repair went alike up to its last pass, which sizes
the cells of all paths together: in 6.0 it was kept (1,685 cells resized,
1,514 of them to another threshold voltage, worst path +20.2 ps at the
estimate), and in the trial it was taken back and one cell changed
instead (+17.0 ps). The routed setup of the standard grade thus rested on
a pass that turns on differences far from the paths it speeds up; in the
parity derivative the same pass had been taken back in 6.0 and was kept
in the trial. The fast grade's worst paths were the requantizer's inputs
from the result collector's stage 7, whose clocks were within 1.3 ps of
6.0 too (measured on the trial at 40 ps below, whose tree is the same up
to the repair).

The repair behind the tree was therefore given a margin of its own
(``CTS_SETUP_MARGIN``, design specification, section 7.5). Sign-off's
parasitics, slack, clocks, power and electrical checks on the routed
trials (``signoff run --only parasitics,slack,clocks,power,electrical``;
all passed):

============ ====== ========= ======== ======== ======== ========= ========
Config       margin setup SS  hold FF  skew     clock mW logic mW  6.0 setup
============ ====== ========= ======== ======== ======== ========= ========
``spe``      25 ps  +64.1     +7.0     19.9     4.148    21.854    +50.9
``spe_1250`` 25 ps  +41.6     +6.7     21.6     5.161    27.337    +46.7
``spe_1250`` 40 ps  +51.8     +6.6     20.7     5.160    27.395    +46.7
square       25 ps  +59.1     +7.5     20.1     4.196    21.666    +31.0
parity       25 ps  +81.8     +6.4     27.7     4.278    22.720    +56.0
============ ====== ========= ======== ======== ======== ========= ========

Hold at FF is the same in both modes in each. The fast grade at its own
25 ps stayed 5.1 ps under its 6.0 figure on the same requantizer paths,
and at 40 ps, 5% of its period, ended 5.1 ps above it; the fast grade
repairs to 40 ps behind the tree, the others to 25 ps. These trial layouts
were later overwritten in their folders by a rebuild at the margin of 6.0,
so their databases were not kept; the release run of r28 builds the same
flow from a clean checkout.

7. Open and not run
===================

- The parity derivative's register skew was 27.7 ps in the trial against
  25.0 ps in 6.0, within the 30 ps target; its late end is not moved by
  gate sizes.
- No trial varied the lead itself on a routed layout; the choice of 35 ps
  rests on the 6.0 table and the one-for-one trade of section 1.
- The bank view is typical-only, so every bank path figure is an estimate.
