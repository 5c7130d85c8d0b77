.. ============================================================================
.. design_review.rst
.. Review findings of the spe plan and their coverage
.. ============================================================================

========================================
Sparse projection engine: design review
========================================

1. Plan review
==============

The plan was reviewed before any design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the timing, area
and routing budgets. Every finding below was shown with a failing case, and the
plan and the specifications carry its fix. The findings are listed in the
following table, with the bench run or layout run that covers each.

==== ========================================== ======== ======================================== ==============================
ID   Failing case                               Severity Fix                                      Covered by
==== ========================================== ======== ======================================== ==============================
R1   At VPR = 1 the lanes finish eight rows     high     The last vector of a row is not issued   +test=vpr1, and +test=random
     every two cycles against one a cycle into           while the lane's finished-row register   with result_ready low for at
     the requantizer, and at VPR = 4 a cycle             is reserved. The hold reaches the weight least 600 cycles. Every result
     count lost 189 of 512 rows. At VPR = 256            port through the credit.                 is checked and counted.
     with result_ready low for 300 cycles,
     three lanes finish their next row into a
     full register.
R2   With a hold per lane, every write that the medium   Lanes issue in lockstep, and a loss in   +test=loading against the
     load port wins leaves one lane a beat               any bank holds every lane. The loss is   bound of 17,536 cycles,
     behind, and lanes on different beats                registered and the lost entry retried.   +test=random with the result
     collide. A cycle model gave 18,230 to               Arbitration stays round-robin per bank.  count checked.
     20,055 cycles against 16,451 without
     loading.
R3   A projection while the next token loads    medium   The goal of 16,512 cycles is defined     +test=workload (FIGURE
     needs 16,384 reads and 128 writes in every          with the token loaded beforehand. The    cycles), +test=loading (FIGURE
     bank, 16,512 bank cycles before any fill,           loading case has a figure and bound of   cycles_loading).
     so it cannot meet 16,512.                           its own.
R4   At LANES = 6, 512 rows take 86 row times,  medium   Header bit 3 marks an idle entry, which  +test=idle with idle entries
     and lanes 2 to 5 have no row in the last            takes one beat and opens no row. Below 8 among rows, results checked
     one. Only dummy rows with extra results             lanes the goal is ceil(512 / LANES) x    and counted.
     could fill them, and the fixed goal fails           257 + 64.
     at 22,102 cycles.
R5   With slot 0 loaded and slot 1 empty, a     medium   A row's slot comes from its first        +test=errors, which checks the
     vector of a slot-0 row names slot 1 and             vector. A later vector that names the    flag, the row's result and
     waits. The credit drops weight_ready for            other slot sets err_slot and adds zero   that the stream goes on.
     every lane and slot 0 is never released.            without waiting.
R6   From an unknown start with rst_core_n low, medium   The synchronized reset is part of every  Four-state reset simulation
     the requantizer's valid registers sit               gate enable.                             (no control output unknown
     behind gates whose enables are 0 or                                                          after reset),
     unknown. They leave reset unknown, and so                                                    +test=reset_core.
     does result_valid.
R7   rst_core_n falls as the core raises the    medium   The bundled address, write data and read +test=reset_core and
     acknowledge of an ID read. The acknowledge          data carry no reset, and a request       +test=reset_fabric, each reset
     reaches hclk before the reset flag, and             starts only while the acknowledge is     in each cycle of a register
     the read ends OKAY with zero. Under                 low.                                     transfer and the first access
     hresetn alone the core can sample cleared                                                    after it, +test=registers.
     address and data and write 0 to VPR.
R8   With a registered ready the credit covers  medium   Exactly one register lies between        +test=workload (FIGURE
     the FIFO head, the captured beat, the               capture and FIFO. Spare pipeline stages  cycles).
     admitted beat and the next one, exactly 4.          go after the request stage.
     A distribution register between capture
     and FIFO makes it 5, and ready is high
     four cycles in five, about 20,560 cycles.
R9   The banks block M1 to M4. Crossbar wires   medium   A macro-free band of about 10 um north   Global-route overflow and the
     over banks 0 to 6 need 256 of the 264 M6            of the flipped banks carries the         congestion picture of the
     tracks in the rd_out height, 129% after             crossbar on M4 and M6.                   first placement, recorded in
     the global-route adjustment, before power                                                    runs/.
     vias.
==== ========================================== ======== ======================================== ==============================

2. Later cases
==============

The cases below were found after the plan review, L1 to L5 by reading the plan
and L6 and L7 while designing: L6 by the reference model and L7 by a unit
simulation of the register bridge. C1 to C6 were found after the first
sign-off by reading the landed design and by a second draw of mutants
(``--seed 2``), whose survivors showed the test gaps C1 and C3 to C5. Each
case is settled by the interface specification, by the RTL or, for L5 and C2,
by the layout, as the table shows.

==== ========================================== ======== ======================================== ==============================
ID   Case                                       Severity Settled by                               Covered by
==== ========================================== ======== ======================================== ==============================
L1   Two lanes that want one bank under         high     Each lane has a served bit. A winner     +test=random
     whole-beat replay. Each cycle one of them           keeps its read and only the losers
     wins and the other loses, the whole beat            request again, so the beat completes
     is replayed, and it never completes.                within LANES + 1 cycles.
L2   A token that gives some lane no row. That  high     An idle entry with last set is a token   +test=idle, +test=swap
     lane never retires a last row, so the slot          end mark, and a token parity per lane
     is never released and the next load never           names the slot that each mark releases.
     starts.
L3   Rows shorter than the pipeline. A check at high     The finished-row register is reserved    +test=vpr1
     issue finds the finished-row register free          when the final vector issues and freed
     while the lane's previous row is still in           when the collector takes the row.
     the pipeline, so both rows land in one
     register and one is lost.
L4   An idle entry inside an open row is read   medium   An idle entry is legal anywhere. It      +test=idle
     as a header and flagged, and the open row           leaves the open row and its vector count
     is lost.                                            unchanged and sets no flag.
L5   The 32 capture bits at the 0.528 um pin    medium   The capture and following slices stand   Slice placement check at every
     pitch span 16.4 um, so they cannot line up          in the channel west of each bank at the  stage.
     with the bank data pins inside a 10 um              height of its rd_out pins. The band
     band.                                               holds the crossbar wires and select
                                                         muxes.
L6   A token end mark given while its slot is   medium   Marks for a slot are kept until its load +test=idle (marks case),
     still loading, or a lane's next row in a            completes, and the slot is released      +test=swap
     slot that it has just marked. The token             only when every lane has marked it and
     that the row reads, and whether the slot            it is ready. A first vector or a mark
     is released, depend on timing.                      waits while its lane's own mark on that
                                                         slot is unreleased.
L7   A register read when the core reset        medium   The core side of the bridge performs no  +test=reset_core, with the reset
     falls. The reset clears the acknowledge,            access while the core is in reset.       in each cycle of a register
     the read-data register captures the                                                          transfer
     registers' reset values, and the fabric
     side can still see the acknowledge and
     answer OKAY with wrong data.
C1   Round robin was required, but no bound was medium   The interface specification states the   +test=fairness, with sustained
     stated or checked. A bank pointer that              bound. A requester is granted before any conflict on each bank in turn.
     never moves starves the load port behind            other requester of its bank is granted   Weight and load beats are
     eight reading lanes, and a mask bit stuck           twice, so it waits at most LANES cycles. checked to be at most
     at 0 lets the load port pass one lane               The RTL already met it.                  LANES + 1 cycles apart.
     twice. Every stream of the bench still
     completed.
C2   The layout had no spare cells. A late bug  medium   Eleven groups of 32 spare cells, one in  Spare cell check after
     in a block placed 64 times on a die then            each tile and one each beside the weight placement, clock tree, routing
     needs new masks for every layer, since a            capture, the requantizer and result port and fill; scan check lists the
     metal-only fix has no gate to connect to.           and the AHB-Lite registers, placed after spare flops; views check
                                                         global placement with inputs tied low.   counts them in spe.v.
C3   A lane FIFO that runs empty just after a   medium   No change. Row state is loaded only when +test=vpr1, rows of two
     header is popped shows the previous row's           an entry is popped.                      vectors with a pause after
     header at its head. Row state loaded from                                                    each header.
     the head without a pop takes the old
     scale. No run paused a stream of
     two-vector rows there.
C4   hresetn falls during a VPR write after the low      No change. The bridge samples the write  +test=reset_fabric, with
     first edge of its data phase, and the               data only at the first edge of the data  ahb_wdata changed as hresetn
     master changes ahb_wdata. A bridge that             phase.                                   falls.
     samples the write data at a later edge
     writes the new value. No run changed the
     data at the reset.
C5   After a core reset the result register     low      No change. Each requantizer stage loads  Every bench run, from each
     follows the requantizer output while no             only with a valid row, so result_data    core reset to the first result
     row is valid. A last stage loaded without           stays zero until the first result.       after it.
     a valid row shows 7F on result_data before
     the first result. No run checked
     result_data while result_valid was low.
C6   From a random start, the held-beat         low      Each RTL assertion judges only once a    Runs +test=registers from all
     assertion of the load port fired at the             flag set by the core reset is high. The  ones and from random values
     first edge (+verilator+rand+reset+1),               flag has a start value of 0 and no       (extra bench of the sign-off
     before the reset had acted. The bench               loads, so synthesis removes it and the   configuration, in the coverage
     holds rst_core_n low from time 0, and               netlist is unchanged. The four other     and mutants checks). Both
     the sign-off runs from random starts had            assertions of that form have the same    failed before the fix (r13).
     not hit it. From random values (seed 1)             guard.
     the lane datapath's assertion fired too.
==== ========================================== ======== ======================================== ==============================

3. Review of version 1.1
========================

The metal-only change of version 1.1 (release notes, sections 1.1.2 and
1.1.3) was reviewed before it was made, from the requirements, the specifications, the
RTL patch and a trial run of the layout script. The review worked the flag at
its set and clear edges, a core reset in the middle of a row, reads during
traffic, the new paths at SS and FF and what the frozen layout allows. Its
findings are listed in the following table.

==== ========================================== ======== ======================================== ==============================
ID   Failing case                               Severity Fix                                      Covered by
==== ========================================== ======== ======================================== ==============================
E1   The long nets' layer range was a command   medium   The range stands in a hook of the        frozen layers V6 to M9 at
     of the layout tool's own inside a layout            layout tool, and the script runs         sign-off, no change allowed;
     script, so another tool stopped there               without it. A range for all nets was     goal nets_rerouted of 80 at
     after the spares were connected. A                  tried and dropped, because the router    most
     range for all nets instead made the                 then took 1,256 nets with M7 wire as
     router take every net with wire on M7 as            new.
     new.
E2   Nothing held M7 and the layers above to    low      The sign-off ``[frozen]`` table holds    frozen layers at sign-off
     their 1.0 masks, since the layer range is           V6, M7, V7, M8, V8 and M9, and fails on
     a request to the router.                            any change there.
E3   The trial reported only paths through the  low      The stage reports the paths through the  eco_setup, eco_hold,
     new cells. Paths slowed by the 28 nets              loaded nets and the electrical limits,   loaded_setup, loaded_hold and
     that gain a load, the stage 4 clock gate            and stops on negative slack at SS or FF  eco_electrical reports; slack
     enable among them, and slew, load and               or any broken limit.                     and electrical at sign-off
     fanout were not shown, and the script
     never failed on slack.
E4   The router may move neighbours' wires,     low      The clock tree's cells, places and       frozen clock_tree and the
     clock nets too, and the script counted no           sinks are frozen, and rerouted nets      goal nets_rerouted at
     rerouted nets.                                      have a bound of 80.                      sign-off
E5   The database was written before the        low      It is written under temporary names and  the ECO stage fails without a
     router violations were counted, so a                renamed only once every check holds.     database
     failed run left a complete-looking one.
E6   With the flag register off the chains,     low      Stated in the design specification,      scan check names the flag
     about 20 new cells are observed only                section 6.3 of 1.1: two capture pulses,  register; no layout change
     through it. A single capture loads an               bit 12 masked in single-capture
     unknown into the read data bit 12 when              patterns.
     STATUS is addressed.
E7   The change relies on each tapped register  low      Stated in the 1.1 specification.         equivalence of the changed
     holding its RTL value, so that QN is its                                                     netlist with the 1.1 RTL
     inverse.
==== ========================================== ======== ======================================== ==============================

The review found no fault in the logic. The clip detection of the change was
compared with the RTL over all 2,048 states of the stage 3 registers that it
reads, and with the arithmetic of the interface specification (section 4) over
200,232 products at shifts 0 to 63. The decode, read data and flag logic was
compared with the RTL over all 1,048,416 states of its inputs, which covers a
set and a clear in the same cycle, clears beside other flags, a write of 0 to
bit 12 and bit 12 written to other addresses. The set edge, the core reset in
the middle of a row and reads of every address matched the RTL and the
interface specification.

E1 to E7 concern the 1.1 layout only. From version 2.0 the flag is a register
of the RTL (design specification, section 6) on a scan chain, and the
change's scripts are no longer on main.

4. Review of the version 2.0 clock gates
========================================

The clock gates that version 2.0 adds to lane control's row header fields and
vector count and to the bank arbiters' round-robin pointer (design
specification, section 2.4) were reviewed from the design and interface
specifications and the change alone. The review compared the old and new
registers case by case, proved them equal after one reset edge with
``scan_enable`` at 0 in a formal miter of each module, ran 2.4 million lane
cycles and 1.5 million arbiter cycles of random simulation against the old
RTL, and checked the gate check's reading of the ungated table. Its findings
are listed in the following table.

==== ========================================== ======== ======================================== ==============================
ID   Failing case                               Severity Fix                                      Covered by
==== ========================================== ======== ======================================== ==============================
G1   The bank pointer gate's enable comes from  medium   The gate stays, since the timing holds.  setup and gating slack at
     lane requests up to 170 um away and is              Section 2.4 states the exception and     sign-off; the enable's worst
     timed against the gate's early clock pin,           that sign-off times the enable against   slack at SS is +205.7 ps in
     which is not the bank pin that the text             the gate's pin. A late enable would      2.0 (r16), +267.6 ps in the
     compared it with. No timing figure was              upset the fairness of one decision       standard grade and +142.5 ps
     given.                                              only.                                    in the fast grade of 3.0 (r18)
G2   No run caught a wrong gate enable.         low      Every grant of the arbiter proof now     make formal; with the enable
     Equivalence sees the same gate on both              equals a reference pointer that holds    tied high the proof fails
     sides, and the round-robin bound holds              while no requester asks.
     with a pointer gate that never closes.
G3   ``reset_seen``, a register of the reset    low      None needed: synthesis drops the         gate check on the final
     assertion in lane control, is neither               assertion and its register, and the      netlist
     gated nor listed, and a synthesis that              gate check fails on any unlisted
     kept it would fail the gate check.                  register.
G4   Section 2.4 left out the reset part of     low      Text corrected.                          setup and gating slack at
     every enable, ``row_open`` and                                                               sign-off
     ``request_valid`` among the lane control
     enable's sources, and the case of a
     vector with no row open.
G5   The gate check did not cover the bank      low      The arbiters are in the checked units,   make gate-check
     arbiters, so a lost pointer gate would              and their ``conflict`` flag is listed
     pass it.                                            as ungated.
G6   An X on ``fifo_pop`` now loads X into the  note     None. It cannot occur after reset.       reset bench and four-state
     gated registers where the old code held                                                      reset simulation
     their value.
G7   The vector count gate is open in about     note     None. The saving comes from the header   power at sign-off
     256 of 257 cycles of a projection.                  fields' gate, open once a row.
G8   The ungated table gave no reason why       note     Reason completed.                        gate check reads the table
     ``request_valid`` has no gate.
==== ========================================== ======== ======================================== ==============================

The review found no cycle in which a gated register loads another value than
before. It did not read the clock gate cell model, the gate check outside the
change, the netlist or any layout result.

5. Items checked without a finding
==================================

The review also recomputed the items in the following table. They needed no
change to the plan, and the table names where each is checked.

============================================ ============================================ ==================================
Item                                         Result                                       Covered by
============================================ ============================================ ==================================
Weight entry and load beat bit mapping       sound                                        +test=workload, +test=loading
Adder-tree and accumulator widths, 48-bit    sound (design specification, section 4.4)    +test=requant
requantizer product
Latency of 8 cycles against 11               sound                                        acceptance-to-result latency
                                                                                          measured by the bench
Port budgets                                 sound (design specification, section 4.5)    setup and port-budget timing at
                                                                                          sign-off
Bank read with a typical-only bank view      about 540 ps, not 450 ps, after the 10%      setup timing at sign-off
                                             derate
Request to farthest arbiter and back         about 850 ps in LVT and 1,050 ps in RVT, so  setup timing at sign-off
                                             the loss is registered (R2)
Utilization near 54% at 176 um x 88 um, pin  sound for utilization and pins; the routed   floorplan check, cell count of
pitches on every edge, 45,000 to 50,000      block has 35,285 cells at LANES 8 (r05)      each synthesis
cells
Static IR drop                               not judged, since the plan gave no strap     static IR drop at sign-off:
                                             pitch                                        2.36% (r05)
============================================ ============================================ ==================================


6. Review of the 1.25 GHz grade
===============================

6.1 First review
----------------

The change of version 3.0 was reviewed from the design and interface
specifications, the RTL change against 2.0 and the fast grade's constraints,
sign-off configuration, locked limits and settings alone, in the form that
had a 32-bit prefix adder (commit ``ec3f4ca``). The review proved the new
accumulator update equal to the 2.0 update for every input, with reset,
first vector, the 32-bit wrap and the sign extension, by a miter in the
formal tools and by an equivalence of the whole lane datapath (637 of 637
points), and showed each proof failing on broken copies. It compared the
grade's constraints with the locked limits and the standard constraints line
by line. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The slack figures of the trial and the first adder run did not
       reconcile: classes whose logic did not change gained 23 to 46 ps, so
       the accumulator's gain could not be credited to the adder.
     - medium
     - The run record explains it: repair in the trial and in E1 and E2
       kept working on a failing scan path and lifted other paths. The
       grade's own runs E3 to E7 decide the margin, the adder form and the
       cell bar, and section 7.3 says so.
     - run record r17, sections 2 and 6
   * - R2
     - The loop bound of section 7.4 had no plan figures, no criterion, and
       counted the reconvergence credit as a cost.
     - medium
     - The table gives the plan of 4.3 beside the measured loop, the period
       as the criterion and the clock row after the credit.
     - make accumulator-loop; run record r18
   * - R3
     - ``tree_first`` (35 loads) and the tree sum reach the loop from
       another gated branch, which the same-branch argument does not cover.
     - medium
     - Section 7.4 quotes the slack into the loop beside the slack in it,
       and the clock offset of the tree-sum registers for each lane. The
       paths into the loop close with cells, so no copy of the select was
       added.
     - make accumulator-loop (column into); sign-off setup at SS
   * - R4
     - The grade's settings named ``SYNTH_DONT_USE`` and ``SETUP_MARGIN``,
       which a stock flow does not read (unconfirmed).
     - medium
     - None needed for the margin: the project's placement, clock tree and
       global route scripts read ``SETUP_MARGIN``. The cell bar was dropped
       from the grade (run record r17, E7).
     - repair logs of the grade's stages
   * - R5
     - The new adder file might be missing from the grade's design file
       (unconfirmed).
     - medium
     - None needed: ``designs/spe_1250.json`` lists it.
     - sign-off design and bench checks of ``spe_1250``
   * - R6
     - The scan budget of 400 ps rests on a functional path that carries no
       data.
     - low
     - Section 7.2 states the budget as an assumption of the integration
       notes and gives why every scan port has both clocks.
     - sign-off setup at SS in both modes
   * - R7
     - The shift budgets of the data ports were cut to the fast grade's
       functional values with no reason given.
     - low
     - Section 7.2 gives the rule, which the standard grade follows too.
     - sign-off sdc check
   * - R8
     - The bank clock lead of 7.7 quoted no hold slack at the bank pins, no
       hold buffer count and no address setup.
     - low
     - Section 7.7 quotes them from the release run.
     - run record r18
   * - R9
     - The project's proof covers the adder alone, not the moved select or
       the sign extension against 2.0.
     - low
     - None in the proof. Every row sum of the bench runs through the
       accumulator with a first vector and a sign-extended tree sum and is
       checked against the reference model, and equivalence holds the
       netlists to the new RTL.
     - bench, runs workload, random and requant; make formal
   * - R10
     - The last level's propagate group was never read, and the adder's
       comment gave the wrong longest path.
     - low
     - The last level forms no propagate (commit ``37aa691``), and the
       comment was rewritten with the adder.
     - lint of the RTL; make formal
   * - R11
     - The interface specification gave only 1.0 GHz and 8 core cycles of
       reset, and the crossing margins were not derived at 0.8 ns.
     - low
     - The interface specification gives both grades, and section 7.2
       derives the margins (0.8 and 1.2 ns).
     - bench reset runs at 0.8 ns
   * - R12
     - The table of differences between the grades was incomplete, and the
       standard grade's 2.0 figures no longer describe its sources.
     - low
     - The table is complete, and section 7.1 says that the standard grade
       is signed off again and on what the goals rest.
     - run record r18
   * - R13
     - The views of both grades were not named apart, utilization at the
       fast grade's area, the gate enable and reset classes and the CI time
       were not addressed.
     - low
     - The views stand in each grade's folder and describe one cell ``spe``
       (section 7.1). Run record r18 quotes utilization, the gate enable
       classes and the CI time.
     - run record r18
   * - R14
     - The threshold voltage shares and the power allowance had no support.
     - low
     - Section 7.5 quotes the shares of the release layouts, and run record
       r18 the leakage.
     - Vt check; sign-off power
   * - R15
     - The hold margins of section 4.11 were not checked on the fast grade.
     - note
     - Not repeated. The routed stage's hold and sign-off's are quoted side
       by side for each grade.
     - run record r18
   * - R16
     - A constraint comment was not reflowed, and one figure was given as
       measured where section 4.7 calls it a plan value.
     - note
     - The figure is quoted from the release run. The comment keeps its
       long line, since a change of the constraints would call for new
       layouts of the grade.
     - review only

The review ran no synthesis, layout, timing or sign-off, and did not see the
flow scripts, the bench or the run records. A sequential miter of the whole
datapath found no failure in 13 steps and gave no proof in 30 minutes.

6.2 Review of the final adder
-----------------------------

After the first review the adder took its final form, in which only the 18
bits of the tree sum pass the prefix adder. That form was reviewed again from
the specifications and the RTL change alone. The review proved the new
accumulator update equal to the 2.0 update for every input with three
engines, proved the whole lane datapath equal to 2.0 (787 points, with the
clock gate as a wire on both sides), and showed ten adder faults and four
datapath faults failing. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - No run showed that the adder beats the 2.0 ``+`` in the loop.
     - medium
     - Run E8 took the 2.0 datapath through the fast grade's flow. Its worst
       loop slack came within 2 ps of the adder's, with 528 more cells, and
       section 7.4 now says that the adder is kept for cells and area.
     - run record r17, E8; make accumulator-loop
   * - A2
     - Section 7.4 and the adder's comment described increment and
       decrement terms independent of the first-vector select, and a carry
       that only selects, neither of which the RTL builds.
     - low
     - Section 7.4 describes the structure as written, with the select's
       14 loads, and the comment no longer describes it.
     - make accumulator-loop (slack in and into the loop)
   * - A3
     - Fifteen propagate terms a lane were formed that nothing reads.
     - low
     - No propagate is formed for a group that reaches bit 0 (commit
       ``2b9be56``).
     - make formal
   * - A4
     - The proof's failing task failed at every input, and the proof does
       not read the datapath.
     - low
     - The failing task drops the sign extension, so it fails only on a
       negative tree sum. The datapath around the adder is covered by the
       bench's row checks and by equivalence, not by the proof.
     - make formal; bench
   * - A5
     - Section 4.3 still described the 2.0 loop, and section 1.2 did not
       list the adder.
     - low
     - Both sections point to section 7.4.
     - review only
   * - A6
     - The loop table did not say that its delays carry the derate and their
       wires, and named no run for the loop's box.
     - low
     - Section 7.4 says both, and takes the box from the release layout.
     - make accumulator-loop
   * - A7
     - The interface specification gave only 1.0 GHz and 8 core cycles of
       reset.
     - low
     - Corrected with the first review's R11.
     - review only
   * - A8
     - The bench assumes a fixed clock ratio, which the interface does not
       promise (unconfirmed).
     - low
     - None in 3.0, whose bench was locked: the items stood in
       ``signoff/pending``. From 3.0.1 the bench derives the boundary from
       both periods and fails on a pair that it does not cover (design
       specification, section 7.11), and the pending rows are gone.
     - bench of both grades in CI and sign-off
   * - A9
     - The grade's design file repeats the file list of the standard one.
     - low
     - None. Each configuration names one design file, and both list the
       same sources.
     - sign-off design check of both grades
   * - A10
     - Section 7 quoted plan figures of cycles as measured.
     - note
     - Section 7.12 quotes the release run.
     - run record r18
   * - A11
     - The adder's opening comment was long, and it cited the specification.
     - note
     - Shortened (commit ``2b9be56``). The nets stay ``wire``, since bits of
       one array are driven by separate assignments.
     - review only
   * - A12
     - A lint warning on the initial value of ``reset_seen``, from 2.0.
     - note
     - None. The register serves the datapath's assertion only, and
       synthesis drops it.
     - review only

The review ran no synthesis, layout, timing or sign-off, and made no
four-state simulation.

6.3 Findings after release 3.0
------------------------------

Three findings on the sources and records of release 3.0 were fixed in
version 3.0.1, as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The four constraint files repeated each other apart from the period
       and the eight figures derived from it, so a fix to one grade could
       miss the other.
     - medium
     - Each grade's periods and port shares stand once in
       ``constraints/grades.json`` and each mode's lines once in a template
       that both grades share; ``scripts/write_constraints.py`` writes the
       four files with the commands of 3.0 (design specification, section
       7.2).
     - make constraints-check, in CI and ``make signoff``; layouts of both
       grades equal to r18 (run record r19)
   * - F2
     - Run record r18 named a folder of the build machine as one of the
       four paths of its stamp test.
     - low
     - The path is described as the target of the ``build`` link.
     - review only
   * - F3
     - Run record r17, section 8, said that the endpoint tables of T0 to E2
       were written by a separate session, without saying what made them.
     - low
     - It names ``scripts/endpoint_classes.py`` and the timing run of the
       layout tool on each global route database.
     - review only

7. Review of the square-outline derivative
==========================================

The plan of ``spe_square`` (design specification, section 8) was reviewed
before detailed routing from the requirements, the specification and the
derivative's plan alone, with the platform's LEF, track and Liberty files
for the figures. The review worked the south pins and their capture rows,
the channels beside the banks, the crossbar band, the weight port and its
ready driver, the drop on the square grid, the outline and bank grid
arithmetic, the clock tree and the hold margin. It found no fault in the
outline (440 rows, 14,631.3 um2, 2,200 sites), the banks' pins on M4 tracks
in both orientations, the read pins facing the band in both rows, the
weight port's 295 ps inside the block, the slice rows (28 of the 60 beside a
bank's read pins) or the clock tree's reach (179 um against 169 um). Its
findings are listed in the following table. Section 8 of the specification
carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The requirements set a 2:1 outline, and the plan said that the
       derivative has the limits of ``spe``, so the 1:1 die and the
       unflipped north row would fail the outline and the floorplan check.
     - high
     - None to the layout. The derivative has limits of its own with the
       square outline as goals (``die_area_um2``, ``die_aspect``), and the
       floorplan check reads the grade's settings, which give the bank rows
       and their orientations. Section 8.1 now says so.
     - sign-off goals of ``spe_square``; floorplan check passing on the
       derivative and failing on the 2:1 outline (run record r20)
   * - S2
     - The region table placed lane control nowhere. With capture, FIFOs
       and lane control the 12.42 um south strip would be 85 to 95% full,
       and the spare groups of lanes 4 to 7 could not stand beside both
       their lane control and their arbiter.
     - high
     - The table gives lane control and the arbiters to the channels of
       their rows, where global placement puts them. The spare group of a
       tile stands at the cell of its units nearest the bank's south-west
       corner, which is at the band in the north row.
     - region fill at placement (strip 54%, channels 59% and 53%) and
       spare check at every stage (run record r20)
   * - S3
     - The plan said that two rows shorten the control wires, but the
       north row's address pins are at its north end, so lane 0 to bank
       7 is about 184 um (170 um in ``spe``) and the stall to the weight
       port about 154 um (100 um).
     - medium
     - Section 8.3 gives those distances and the measured slack of the
       paths instead of the claim. The paths stay registered as in section
       4.6.
     - stall, arbiter and bank pin classes at global route (107 to 160 ps)
       and setup at sign-off (run record r20)
   * - S4
     - The 8.5 ps hold margin was said to keep about 6 ps after the largest
       loss seen, which leaves 8.5 - 4.17 = 4.33 ps, and its buffer count
       came from the layout of ``spe``.
     - low
     - Section 8.8 calls the margin a choice, gives 4.3 and 5.1 ps, and
       takes the buffer count from the derivative's own sign-off run.
     - hold at FF and hold buffer check of the derivative (run record r20)
   * - S5
     - The drop figures were percentages of 0.7 V, so 10.2 mV read as 1.45%
       where it is 1.62% of the 0.63 V of the targets.
     - low
     - Section 8.6 gives the drops in mV against 18.9 mV and names the
       basis of the sign-off check's percentages.
     - drop at sign-off in mV (run record r20)
   * - S6
     - 354 pins at seven M5 tracks need 2,478 tracks where the core span has
       2,475, so valid and ready at the centre cannot leave every lane
       inside its half-column at that spacing.
     - low
     - Section 8.4 states the pin script's rule of at least one free track
       between pins, which leaves six or seven, and that valid and ready
       take free tracks between lanes 5 and 2.
     - floorplan check ``weight_lanes`` and the floorplan report
   * - S7
     - The band and north strip started at 56.58 and 109.50 um, off the row
       grid, and the band's height differed between sections 8.3 and 8.5.
     - low
     - The table gives the rows' bounds (56.70 and 109.62 um) and says that
       the band is 10.92 um between the banks' edges.
     - review only
   * - S8
     - Section 3.6 said that no intermediate strap runs along the crossbar
       band, but the grid keeps its M6 straps there, so the band's track
       count left them out.
     - low
     - Section 3.6 now describes the M6 straps in the band, as in every
       grade, and section 8.5 counts them (69% of the 373 tracks left). No
       keep-out is added, because the band routed with 2 edges over the
       adjusted capacity, all with free tracks.
     - global route congestion of the derivative (run record r20)

8. Review of the parity-protected derivative
============================================

The plan of ``spe_parity`` (design specification, section 9, and interface
specification, section 8) was reviewed before its RTL was written, from the
requirements, the derivative's requirements and the two specifications
alone. The review worked error marks through slot swaps, rows open across a
token change, lost arbitration, held final vectors, the finished-row
register, the result chain and skid register, rows abandoned by a header and
vectors that read nothing, and it worked the count, the clear and the
injection at their limits and across both resets. It found the marks on the
right row in every one of those cases, the recording of a read ahead of its
result at the port, and the wider read path, the check and the event path
within a cycle. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The check register holds its value between vectors, and the plan
       sent it to the parity registers unqualified. Lane 0 with VPR 1 and
       the entries H, V (bad), H, V (good) shows the bad read at two edges,
       so ``PARITY_COUNT`` reads 2 for one read, and it climbs to 65,535
       after the last vector of a stream.
     - high
     - The error that leaves a lane is the check register qualified by the
       lane's E5 valid bit, a one-cycle pulse (section 9.3).
     - count against the reference model after single bad reads followed
       by headers, stalls and the end of the stream (bench, ``errors`` run
       of the derivative)
   * - P2
     - ``PARITY_FIRST`` was said to hold the lowest lane's read, but the
       order of reads in a beat with a lost arbitration is free (interface
       5.5), so a load port write that wins bank 2 lets lane 5 be recorded
       first.
     - medium
     - Interface 8.4 states that after a lost arbitration any read in
       error of the beat may be recorded, and 5.5 refers to it.
     - bench: the lowest lane in beats without conflict, membership in the
       beat's reads under conflicts
   * - P3
     - The edge at which a read is recorded was not given, so a sweep of the
       clear over a run of errors could not tell a correct design from one
       in which the clear wins at the same edge.
     - medium
     - Interface 8.4 gives the third edge after the capture, E7 without a
       retry, one edge later for each retry cycle.
     - bench sweep of the clear against a run of bad reads
   * - P4
     - The limits hold the cycle counts to at most 16,512 and 17,536, so a
       derivative that lost a cycle a row would pass.
     - medium
     - The derivative's configuration holds ``bench_cycles`` and
       ``bench_cycles_loading`` to 16,471 and 16,598 exactly, as goals of
       its own.
     - sign-off goals ``cycles_as_spe`` and ``cycles_loading_as_spe``
   * - P5
     - The goals on logic power (22.0 mW) and cell area (5,900 um2) were
       taken from ``spe`` without the parity logic, whose 400 or so
       registers alone take about 145 um2.
     - medium
     - Section 9.6 gives the trial synthesis and derives the derivative's
       goals from those of ``spe`` plus the parity logic's own share.
     - sign-off goals of ``spe_parity``
   * - P6
     - Only the 34 capture slices were named for the slice script, so with
       about 30 new lane registers left to global placement the slice
       figure could fall near 90%.
     - medium
     - The slice script also places the capture word and bank and the check
       register, 300 registers a lane (section 9.5).
     - slice check at every stage of the derivative
   * - P7
     - The crossbar band carries 272 wires against 256 and was not judged
       again.
     - medium
     - Section 9.5 gives the band's use of its tracks, and the band is
       judged at global route before detailed routing.
     - global route congestion of the derivative (run record r22)
   * - P8
     - ``ID`` and its revision field changed without being named as an
       exception, and a bench that probes the unmapped offsets 0x020 to
       0x02C would turn injection on.
     - low
     - Interface 8.1 and 6.2 name the ``ID`` exception. The derivative's
       bench leaves the new offsets out of its unmapped probes.
     - bench, ``registers`` run of the derivative
   * - P9
     - Section 3.5 ties ``result_data[31:24]`` at the pins, which would
       leave the mark undriven.
     - low
     - Section 9.5 drives bit 24 from the result register with the port's
       400 ps budget and ties only bits 31 to 25.
     - sign-off port budgets and the structure check of the derivative
   * - P10
     - ``PARITY_INJECT`` was called quasi-static, which reads as a timing
       exception, and the clock gate table did not list the new registers.
     - low
     - The path is timed with no exception, and section 9.4 lists the new
       registers with their clocks.
     - sign-off timing; clock gate check of the derivative
