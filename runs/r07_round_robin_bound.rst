.. ============================================================================
.. r07_round_robin_bound.rst
.. Round-robin bound and the second mutant draw
.. ============================================================================

===============================================
r07: round-robin bound and second mutant draw
===============================================

The second mutant draw (``--seed 2``) on the frozen RTL left five survivors,
two of them in the bank arbiter. Round robin among the lanes and the load port
was required, but no bound was stated, so a bank pointer that never moved, or
one lane passed over, still let every bench stream complete. The RTL was not
changed. The specification now states the bound, a new bench run checks it,
and the three other survivors got tests.

1. Bound
========

Each bank's arbiter marks the requesters at or after its pointer, grants the
first of them (or else the first requester below the pointer) and moves the
pointer to just past the winner in every cycle with a request. A requester
that keeps requesting a bank is therefore granted before any other requester
of that bank is granted twice, and waits at most ``LANES`` = 8 cycles, the load
port included. Section 5.5 of the interface specification now gives this
bound.

The bound is also proved on one arbiter alone by ``make formal``
(``formal/arbiter_bound.sby``, an unbounded property check with abc pdr, part
of ``make ci``). Its second task asks for a wait of 7 cycles and must fail,
which it does at step 10, so the bound is exact. With either arbiter mutant
below applied to a scratch copy of the RTL, the proof of 8 cycles fails.

2. Check
========

The bench run ``+test=fairness`` sends eight rows of 15 vectors in which all
eight lanes read one bank in every vector beat. Each row moves to the next
bank (3, 4, ... 7, 0, 1, 2), and token 1 loads into slot 1 from the same
cycle with ``load_valid`` always high. The run reads only the ports and
registers, so it runs unchanged on netlists.

- Weight port. A vector beat needs eight grants of its bank, and the load port
  is granted at most once before the last of them, so the beat issues within
  ``LANES + 1`` cycles. With the lane FIFOs full, a beat is accepted in the
  cycle after each issue, so accepted weight beats are at most 9 cycles apart.
- Load port. A grant of the contended bank at edge g lets two beats in, at
  g + 1 and g + 2. The beat moved into the freed half of the write stage
  requests the bank from g + 2 and is granted at most 8 cycles later, so
  accepted load beats are also at most 9 cycles apart.
- ``CONFLICTS`` grows by 7 to 8 cycles for each vector beat, every row's result
  is checked, and two rows then read slot 1 to check the token written under
  contention.

On the RTL both spacings reach the bound exactly::

  fairness: weight beats at most 9 cycles apart, load beats at most 9 (233 beside the rows), bound 9
  fairness: CONFLICTS 952 over 120 vector beats

3. Arbiter survivors
====================

Each mutant was applied by hand to a copy of the RTL outside the repository,
and the run was seen to fail in the simulator.

Mutant 22 holds bank 3's mask bit of lane 1 at 0. Lane 1 is then served last
in every beat on bank 3, and the load port can be granted twice before it.
Fourteen weight beats of the bank 3 row took 10 cycles::

  check failed at 1462.500 ns, core cycle 1462: fairness: weight beat 8 accepted 10 cycles after the previous one, bound 9
  fairness: weight beats at most 10 cycles apart, load beats at most 9 (256 beside the rows), bound 9

Mutant 110 never moves bank 3's pointer, which leaves fixed priority with the
load port last. The load stopped for the whole bank 3 row::

  check failed at 476.600 ns, core cycle 477: fairness: load beat 5 accepted 121 cycles after the previous one, bound 9

4. Other survivors
==================

None of the three is equivalent, since each changes an output for some
inputs. Each got a test, seen to fail on the mutant.

Mutant 2 lets the bridge's write-data register load in every cycle but the
first of the data phase. A master that holds ``ahb_wdata`` for the whole data
phase hides it. The bench's master now changes ``ahb_wdata`` as ``hresetn``
falls once the data phase has passed an edge, and ``+test=reset_fabric``
already requires an abandoned VPR write to leave the old value or the written
one::

  check failed at 1509.787 ns, core cycle 1510: VPR 516 after an abandoned write of 4, was 3

Mutant 100 loads lane 1's row scale from any header at the FIFO head, popped
or not. An empty FIFO shows the entry four places back, which is the previous
row's header only for rows of two vectors with the FIFO empty just after a
header. ``+test=vpr1`` now ends with eight such rows in slot 1, with the
stream paused for eight cycles after each header::

  check failed at 1723.500 ns, core cycle 1723: lane 1 row 0719: expected value de, got bf

Mutant 106 clocks the requantizer's last stage on every advance. After a core
reset that stage then loads 7F from the cleared stage before it, and the result
register shows it on ``result_data`` before the first result. Every run now
checks that ``result_data`` stays zero from each core reset to the first result
after it::

  check failed at 24.500 ns, core cycle 24: result_data 0000007f before the first result after the core reset

5. Results
==========

The sign-off tool allows twelve bench runs, so the two ``+test=random`` runs
became one run of two passes, the second after a core reset with seed 2. The
draws before and after are compared below.

============================== ================= =================
Check                          Before            After
============================== ================= =================
Seed 2, all modules            28 of 30          30 of 30
Seed 2, control logic          17 of 20          20 of 20
First draw, all modules        30 of 30          30 of 30
First draw, control logic      20 of 20          20 of 20
Lines, branches                100%, 100%        100%, 100%
Bench runs                     12                12
============================== ================= =================

All twelve runs pass on the RTL and take 3.6 s of simulation together, against
the limit of 40 s. The bench was not run on the synthesized and final netlists
in this work.
