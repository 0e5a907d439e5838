.. ----------------------------------------------------------------------------
.. mutants-1.rst
.. Tests and proofs for the five surviving mutants
.. ----------------------------------------------------------------------------

==================================================
Run mutants-1: the five surviving mutants answered
==================================================

1 Setting
=========

The sign-off's mutant check draws 30 mutants over the whole design and 20
in control logic, and counts a mutant as caught when a bench run fails or
hangs. Five survived on the frozen RTL (runs/signoff-5.rst, section 4).
Each was answered with a test written from the specification, a unit test
or a proof. The check ran three times with ``signoff run
signoff/pasilla_ldpc.toml --only lock,design,bench,mutants,coverage -j 4``,
each with its own output folder:

=====  =======  =============================================  ===========  ===========
Run    Commit   Bench                                          All          Control
=====  =======  =============================================  ===========  ===========
mut0   02af1b5  before the change                              28 of 30     17 of 20
mut1   52978c2  erased, lane_reset and decoder unit test       28 of 30     18 of 20
mut2   5e63266  lane_reset with five aborts                    29 of 30     18 of 20
=====  =======  =============================================  ===========  ===========

In mut1 the early reset of lane 2 caught the drain flag, but the lane_reset
run lost mutant 21 of the abort queue, which mut0 had caught, so the run was
changed again (commits 7c72889 and aeae100) before mut2. Every other check
of these runs passed. In mut2 the bench passed 20 of 20 items, coverage
reached 98.653% of lines and 97.215% of branches. In all three runs one
further control mutant was replaced after the check proved it equivalent
(mutant 96, a reset synchronizer output stuck at 0 in the decoder's token
line).

2 Survivors and their answers
=============================

The five survivors of mut0 are listed below with the test or proof that
answers each.

===  ========  ==========================================  =============================================
No.  Draw      Mutant                                      Answer
===  ========  ==========================================  =============================================
3    all       llr_store_page_table.sv:90, block select    erased run fills all six slots and decodes a
               bit 233 stuck at 0 (slot 5, block 41)       failing sector from the sixth (c70a8af);
                                                           caught by the bench in mut2
22   all       llr_store_word_map.sv:40, page[2] stuck at  proof: equal outputs for every page with a
               0 in the comparison for column 3            column of 0 to 6 (``make
                                                           proof-page-columns``, 6b3cde7)
95   control   ldpc_control.sv:165, accept inverted as     decoder unit testbench queues the next
               the condition that loads read_erase         command while the decoder is busy (734c94b)
97   control   map_detector.sv:620, u_detector_1           lane_reset run resets lane 2 12 words after
               draining stuck at 0 in take                 its mark (3cd2088); caught by the bench
98   control   llr_store_collect.sv:295, drop_valid[1]     LLR store unit testbench, which makes both
               stuck at 0 as the condition that loads      actuators miss a write-out (c92d9a3)
               miss_sequence (collector 0)
===  ========  ==========================================  =============================================

Each answer was run on the mutant and on the design. The lines below are
from those runs.

- 3: the erased run on the sign-off's mutated netlist, mutant 3 on, ends
  ``ERROR 44.106 us: a0 record 2 status 0x8921: 34 beats differ`` and
  ``BENCH FAIL``; the design passes (7 transfers, 0 errors).
- 22: the proof passes on the design's page domain, and without the column
  rule it finds page 343 (column 7), which tells the two maps apart
  (``make test-proof-page-columns``). The page pool's proof shows that the
  pool offers only pages with a column of 0 to 6 while freed pages have
  one. The page table and the hard-decision path pass pages on unchanged,
  which no proof covers. In a probe build of the whole bench, not kept, no
  page with a column of 7 was loaded.
- 95: with ``read_erase`` loaded outside the transfer, the decoder unit
  testbench reports ``ERROR read_erase 0 in cycle 46057, the command was
  accepted with 1`` and ``18 passed, 7 failed``; the design passes 24 of 24.
  In the block the locator changes the command fields only while the
  decoder is idle, so no bench run can show it.
- 97: the lane_reset run with mutant 97 on ends with ``ERROR 2.580 us: a1
  record 1: status 0xc805, model 0xc405`` and ``BENCH FAIL``. The design
  passes.
- 98: with the miss report's load held off, the LLR store unit testbench
  reports ``status 3 is 0003, expected 1003`` (collector 0) or ``status 7 is
  4003, expected 5803`` (collector 1) and fails; the design passes. No bench
  run reaches a miss (review table, row S4).

3 Scores
========

The sign-off's score counts the bench alone. The project's count also
takes the unit tests and the proof.

=======================  ===============  ===============
Score                    All              Control
=======================  ===============  ===============
sign-off, before (mut0)  28 of 30         17 of 20
sign-off, after (mut2)   29 of 30         18 of 20
with unit tests, proof   29 caught, 1     20 of 20
                         shown equal
=======================  ===============  ===============

4 Weaknesses
============

- The lane_reset run catches mutant 21 only through the order of its
  aborts: actuator 0's abort comes at 0.44 us and actuator 1's at 0.63 us.
  The bench compares each actuator's results apart and never their order,
  so a change that moves these resets can lose the catch without an error.
- The catch of mutant 97 needs the reset of lane 2 8 to 16 words after
  its mark at 375 MHz; later or earlier resets pass the mutant.
- The unit-test catch of mutant 98 reads a miss sequence that stays at
  its start value of zero; with random start values one draw in 16 would
  match by chance.
- The bench cannot see which sector slot a sector takes, and the erased
  run relies on the lowest-free slot order to put its failing sector in
  slot 5.
