.. ----------------------------------------------------------------------------
.. mutants-2.rst
.. Proofs for the surviving mutants of the repairs
.. ----------------------------------------------------------------------------

=====================================================
Run mutants-2: surviving mutants of the RTL repairs
=====================================================

1 Setting
=========

The RTL repairs after release 1.3 added an open-sector count to the LLR
store and an upper bound to the deskew store's readable flag. The
sign-off's mutant check drew a mutant in each that no bench run catches,
in a run of the function checks on commit a87feee (``signoff run
signoff/pasilla_ldpc.toml --only lock,design,bench,coverage,mutants -j 4``,
its own output folder) and again in the sign-off of run signoff-11
(commit 64137f7). Both scored 28 of 30 and 17 of 20, with the same five
survivors. Three of them are the survivors of release 1.1 and keep their
answers (runs/mutants-1.rst). The two new ones cannot change what the
block does, and each is answered by a proof (commit 6be3835).

2 Survivors and their answers
=============================

The table lists the five survivors with the answer to each.

===  ========  ==========================================  =============================================
No.  Draw      Mutant                                      Answer
===  ========  ==========================================  =============================================
10   all       llr_store.sv:906, open_sectors[3] stuck at  proof: each count stays within 0 to 7 (``make
               0 (actuator 0's count of open sectors)      proof-open-sectors``)
22   all       llr_store_word_map.sv:40, page[2] stuck at  proof of release 1.1 (``make
               0 in the comparison for column 3            proof-page-columns``)
95   control   ldpc_control.sv:165, accept inverted as     decoder unit testbench (release 1.1)
               the condition that loads read_erase
98   control   llr_store_collect.sv:295, drop_valid[1]     LLR store unit testbench (release 1.1)
               stuck at 0 as the condition that loads
               miss_sequence (collector 0)
101  control   deskew_combine_store.sv:34, 'available <=   proof: the first lane's store holds 0 to 64
               64' stuck at 1 in the first lane's store    samples (``make proof-deskew-store``)
               of actuator 0
===  ========  ==========================================  =============================================

Each answer was run on the current RTL (commit 6be3835). The lines below
are from those runs.

- 10: ``make proof-open-sectors`` passes both proofs. The pairing proof
  closes at an induction length of 3, the count proof at 3 as well::

      PROOF PASS pairing: one pairing in any three cycles, each after a cycle with enable high
      PROOF PASS open count: at most 7 open sectors per actuator, at most 8 with the status queue

  With the pairing's enable and its wait for the end of a pair removed,
  and the count's wait for room removed, both proofs find a
  counterexample from the start (``make test-proof-open-sectors``). The
  count never reaching 8 also means that the mutant's bit never differs
  from the design's, so no test can catch it.
- 101: ``make proof-deskew-store`` passes at an induction length of 1::

      PROOF PASS deskew store: the first lane's store holds 0 to 64 samples in every state

  Without the first lane's slip term the base case finds a store that
  takes a word while full after 18 cycles (``make
  test-proof-deskew-store``). The second lane's store skips samples at a
  pairing, so its count can go below zero and its upper bound does decide.
  The mutant was drawn in the first lane's store, where the bound holds.
- 95 and 98: the RTL of both units changed after release 1.1, so the two
  mutants were applied again by hand to a copy of the current RTL and the
  unit testbenches rerun. With read_erase loaded when the command is not
  accepted, the decoder unit testbench reports ``ERROR read_erase 0 in
  cycle 12599, the command was accepted with 1`` and ``18 passed, 7
  failed``. With the miss sequence's load held off in the collector, the
  LLR store unit testbench reports ``ERROR at edge 53457: status 3 is
  0003, expected 1003`` (actuator 0) and fails. The hand-applied change
  hits both collectors, while the sign-off's mutant hits collector 0
  alone; the first error is on actuator 0, whose results collector 0
  gives.

3 Scores
========

The sign-off's score counts the bench alone. The project's count also
takes the unit tests and the proofs.

=======================  ===============  ===============
Score                    All              Control
=======================  ===============  ===============
sign-off (signoff-11)    28 of 30         17 of 20
with unit tests, proofs  28 caught, 2     19 caught, 1
                         shown equal      shown equal
=======================  ===============  ===============

In control, 95 and 98 are caught by unit testbenches and 101 is shown
equal. The sign-off also replaced one control mutant that it proved
equivalent itself.

4 Weaknesses
============

- The count proof assumes that a collector never ends more sectors in a
  cycle than are open for its actuator. No proof covers the collectors,
  and the bench's assertion a_sector_open checks only that the count is
  nonzero when a collector ends a sector.
- The pairing proof and the count proof start from all registers at
  zero with the reset free, and so do the harnesses' own history flops.
- The pairing proof takes the enable of deskew_combine as free. That
  the enable holds the LLR store's pair_room is the block's wiring
  (pasilla_ldpc.sv), which no proof reads.
