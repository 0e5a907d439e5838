.. ----------------------------------------------------------------------------
.. release_notes.rst
.. Release notes of Pasilla-LDPC, releases 1.0 to 1.5
.. ----------------------------------------------------------------------------

============================
Pasilla-LDPC release notes
============================

1 Release 1.5
=============

1.1 Release
-----------

Release 1.5 of ``pasilla_ldpc`` is the commit that holds these notes,
tagged v1.5 where the repository keeps tags. It mends one fault of the RTL
of release 1.4 that was seen at the block's ports: a sector whose two
marks straddled a rise of its actuator's enable set a false slip bit
(review row P3). Its layout is a new flow run of the RTL of commit
3e2cbe0, with the hold ECO of commit 86c68ae. A clean checkout of commit
86c68ae ran ``make signoff``, ``make handoff`` and ``make gray-record`` in
run signoff-13 (its release run): SIGNOFF PASS with 28 checks, and every
own check and hand-off check passed (runs/signoff-13.rst). The bench now
holds eighteen tests in twelve runs.

1.2 Changes
-----------

The changes from release 1.4 are listed below with their reason.

==============================  ==================================================
Change                          Reason, commit and run
==============================  ==================================================
the actuator's enable is        a rise of the enable between the two marks of
applied when the marks pair;    one frame strobe dropped the first mark, and the
each lane keeps its words from  second waited for it and set the slip bit
its mark, and a store that      although the lanes were aligned (3e2cbe0; tests
fills while the enable is low   room_straddle and enable_straddle)
is flushed without a slip
the hold ECO gives the SRAM     the first sign-off of the new layout missed hold
data and address pins 6 ps      by 1.9 ps at the fast corner on two SRAM data
more margin                     pins (86c68ae; runs signoff-12 and signoff-13)
the deskew unit test checks     the stage's rule is checked without the top
straddling marks and lone       level's latencies (c7640d0, 4f57215)
marks at the stage's ports
==============================  ==================================================

The specification and the interface state the outcome of a sector whose
marks straddle a change of the enable: it is paired or dropped whole, and
sets no slip bit. The interface also states how many status-only results
wait behind a held port, when a pairing is counted, which lane words the
first cycle after a reset discards, and when a lane reset and a core
reset meet.

1.3 Results
-----------

The main results of run signoff-13 are listed below. The README's table
gives every target with its run.

==============================  ============================================
Item                            Result
==============================  ============================================
sign-off command                SIGNOFF PASS, 28 checks passed
own checks of ``make signoff``  every one passes, the clock report among
                                them
setup, both modes               func +35.7 ps at the slow corner, shift
                                +727.1 ps
hold, both modes                +2.3 ps at the fast corner
clock insertion, slow corner    core_clk 359.3 ps, scan_clk 365.2 ps
clock skew                      51.5 ps slow, 54.8 ps fast (60 ps allowed)
static IR drop                  1.28% VDD, 1.13% VSS (3% allowed)
power                           371.7 mW at TT, 0.3% over release 1.3
clock network power             31.16 mW of 272.70 mW of cells at TT
DRC                             0 violations in 286 of 1,426 windows
Gray buses                      worst bit 249.8 ps, worst spread 131.1 ps
hand-off views                  LEF check and model check pass
cells                           177,944 synthesized, 220,357 placed
bench                           18 tests in 12 runs pass
mutants                         28 of 30, 17 of 20 in control; the five
                                survivors answered by proofs and unit
                                testbenches
coverage                        98.685% lines, 97.277% branches
==============================  ============================================

1.4 Open items
--------------

One row stands in signoff/pending: cell-count, 177,944 synthesized cells
against the requirements' estimate of about 85,000. The first sign-off of
the new layout (run signoff-12) missed hold at the fast corner by 1.9 ps
on two SRAM data pins, which the flow's own extraction read 5.5 ps
higher. The hold ECO now leaves those pins 6 ps more margin, and the
release layout passes with +2.3 ps, the least margin of any passing
sign-off. The straddle tests at the ports place the enable change
between the two marks for the present internal latencies, and a loss of
room between the marks is not tested at the ports; the deskew unit test
covers the rule at the stage's ports. The other open items of release
1.4 (section 2.4) stand with the figures above, apart from review row P3,
which is mended. The
bench now takes 51 s of CPU.

2 Release 1.4
=============

2.1 Release
-----------

Release 1.4 of ``pasilla_ldpc`` is the commit that holds these notes,
tagged v1.4 where the repository keeps tags. It mends four faults of the
RTL of release 1.3 that were seen at the block's ports, and one fault of
the first mend; the RTL freeze was lifted for these repairs alone. Its
layout is that of commit c99e49a. A clean checkout of commit 64137f7,
ran ``make signoff``, ``make handoff`` and
``make gray-record`` in run signoff-11 (its release run): SIGNOFF PASS
with 28 checks, and every own check and hand-off check passed
(runs/signoff-11.rst). The commits after it add proofs, CI steps and
records, and change no input of the flow or the sign-off. The bench now
holds sixteen tests in twelve runs, each new test failing on the RTL of
release 1.3.

2.2 Changes
-----------

The changes from release 1.3 are listed below with their reason.

==============================  ==================================================
Change                          Reason, commit and run
==============================  ==================================================
a deskew store is readable      a store holding exactly 64 samples never issued
with 4 to 64 samples, and a     its group, and its next word ended the sector as
word reaching a full store in   a slip (code 5), although the stage holds 64
a cycle that issues a group is  samples per lane (76a3c4f; test deskew_limit)
no slip
status-only results wait in a   a fifth abort behind a held bm_ready overwrote a
queue of eight; no sector is    waiting result: results were lost, doubled and
paired while more than six      reordered (9cf3f8b; test abort_queue)
results wait or are owed
results leave in the order      a waiting decoded result always went ahead of a
their sectors ended, also       waiting abort that had ended first (9cf3f8b,
behind a held port              47ce96f; test abort_order)
both elastic buffer pointers    a lane reset and a core reset close together left
are zeroed together, decided    the pointers apart (WATER 0xF0) and lost the next
by the write side; its hold     sector without a report (3a88a53, c99e49a; test
ends on the read side's report  reset_overlap)
the core keeps the outline of   the repairs add cells, which would have grown the
the frozen netlist              die past the limit of 138,790 um2 (18e5fda)
a bench run may hold several    the sign-off allows twelve runs; the sixteen tests
tests, each from its own        run in twelve (2fc9d84)
power-up reset
proofs of the first lane's      the two mutants that the repairs add and that no
deskew store bound and of the   bench run can catch are shown equal (6be3835,
open-sector counts              run mutants-2)
==============================  ==================================================

The interface and the specification now state the reset latency at the
ports, what CONTROL bits 0 and 1 do, how long lane resets and core
resets discard words (also when they meet), what happens while results
wait behind a held port, when freed pages show in FREE, and how accesses
in the cycle of an internal update resolve.

2.3 Results
-----------

The main results of run signoff-11 are listed below. The README's table
gives every target with its run.

==============================  ============================================
Item                            Result
==============================  ============================================
sign-off command                SIGNOFF PASS, 28 checks passed
own checks of ``make signoff``  every one passes, the clock report among
                                them
setup, both modes               func +30.3 ps at the slow corner, shift
                                +512.1 ps
hold, both modes                +7.4 ps at the fast corner
clock insertion, slow corner    core_clk 369.7 ps, scan_clk 375.4 ps
clock skew                      51.8 ps slow, 58.3 ps fast (60 ps allowed)
static IR drop                  1.03% VDD, 0.95% VSS (3% allowed)
power                           369.3 mW at TT, 0.3% under release 1.3
clock network power             29.59 mW of 270.27 mW of cells at TT
DRC                             0 violations in 286 of 1,426 windows
Gray buses                      worst bit 252.6 ps, worst spread 123.0 ps
hand-off views                  LEF check and model check pass
cells                           177,581 synthesized, 214,467 placed
bench                           16 tests in 12 runs pass
mutants                         28 of 30, 17 of 20 in control; the five
                                survivors answered by proofs and unit
                                testbenches
coverage                        98.685% lines, 97.191% branches
==============================  ============================================

2.4 Open items
--------------

One row stands in signoff/pending: cell-count, 177,581 synthesized cells
against the requirements' estimate of about 85,000. The clock insertion
target is met on this layout (core_clk 369.7 ps, scan_clk 375.4 ps), but
the first layout of the repairs missed it by 8.3 ps with the same flow,
and three changes of the tree builder's options made that tree later
(runs/cts-8.rst): the figure moves with the placement by more than
10 ps. The proof for the open-sector count assumes that a collector never
ends more sectors than are open, which no proof covers
(runs/mutants-2.rst). The bench takes 44 s of CPU, over the sign-off's
guidance of 40 s. The review rows P1 to P3 give the weaknesses that the
repairs leave; P3 (a false slip bit when pairing resumes between the two
marks of one frame strobe) is not mended.

3 Release 1.3
=============

3.1 Release
-----------

Release 1.3 of ``pasilla_ldpc`` is the commit that holds these notes,
tagged v1.3 where the repository keeps tags. Its layout is that of commit
495d211; a clean checkout of commit 1525896, whose flow inputs are the
same, ran ``make signoff``, ``make handoff`` and ``make gray-record`` in
run signoff-9 (its release run): SIGNOFF PASS with 28 checks, and every
own check and hand-off check passed (runs/signoff-9.rst). The first run
of that record, on commit cabdba7, had failed the DRC on two V7 cuts at
M7 strap ends, which 495d211 mends on the routed database. The commits
after 1525896 bring the records and documents to the release run and let
CI take pytest and NumPy from the system's package manager where pip is
refused (cf61ed7); they change no layout input. The RTL is unchanged
since 1.0 (frozen as of commit 7bc63c2), and the testbench is locked:
``signoff lock`` passes, and no bench item failed.

The block is signed off at the requirements' targets: the clock
insertion target, open since release 1.0, is met. The cell count stays
in signoff/pending as the one estimate of the requirements left open
(section 3.4).

3.2 Changes
-----------

The changes from release 1.2 are listed below with their reason.

==============================  ==================================================
Change                          Reason, commit and run
==============================  ==================================================
clock muxes and gates take      seventh attempt at the 380 ps insertion target:
their SLVT twins after the      the mux 30.4 to 24.9 ps on every core_clk and
tree, and the late gates        scan_clk path; put in before the tree, they made
their size (ICGx1 to ICGx5)     the builder build a later tree (cabdba7, cts-7)
buffers of the core tree that   seven stages of 18 to 29 ps taken out where their
drive one tree cell or gate     subtree ends late and the leaves' spread stays
within 10 um are taken out      within 45 ps (cabdba7, cts-7)
on late subtrees
the routed repair may grow      a gate or mux on the latest path may take a larger
clock gates and muxes           size (cabdba7)
clock tree report: the 20       each path's length against the Manhattan distance
latest gated, ungated and SRAM  from the port, cell and wire delay apart, stages
paths of each clock             that cover no distance (4f144c8, cts-7)
picture of the latest paths     ``make clock-path-picture`` draws the latest
                                register and SRAM paths over the clock nets
                                (cabdba7)
M7 strap ends drawn on past     the first release run of 1.3 failed the sign-off's
their last V7 cut, on the       DRC on two V7 cuts with 4 nm of M7 beyond them
routed database                 (11 nm asked); the fault was in every earlier
                                layout, outside the deck's sampled windows
                                (495d211, signoff-9)
CI takes pytest and NumPy from  a clean clone whose Python is the system's,
the system's package manager    which refuses pip, stopped at the first step
where pip is refused            (cf61ed7; local trial: 38 steps pass)
==============================  ==================================================

core_clk ends at 372.7 ps and scan_clk at 378.4 ps at the slow corner, from
384.9 and 392.3 ps in release 1.2, with 54.1 ps of skew. The lane clocks'
insertion changed with their SLVT muxes (rclk0 to rclk3 at most 152.9 ps,
from 160.4 ps), so the hand-off models carry new port latencies
(integration notes, section 5). The target ``make clock-path-picture`` is
new; the contents and the other targets are those of release 1.2 (section
4.2), 1.1 (section 5.2) and 1.0 (sections 6.2 and 6.3).

3.3 Results
-----------

The main results of run signoff-9 are listed below, from its release run
(1525896). The README's table gives every target with its run.

==============================  ============================================
Item                            Result
==============================  ============================================
sign-off command                SIGNOFF PASS, 28 checks (first run on
                                cabdba7: DRC failed on 2 V7 cuts)
own checks of ``make signoff``  route, Gray, clock report, clock polarity,
                                clock power, floorplan, four-state reset,
                                scan shift (32 chains) and routed
                                equivalence pass
setup, both modes               func +48.2 ps at the slow corner, shift
                                +415.9 ps
hold, both modes                +8.3 ps at the fast corner
clock insertion, slow corner    core_clk 372.7 ps, scan_clk 378.4 ps (380
                                ps required; 384.9 and 392.3 in 1.2)
clock skew, slow corner         54.1 ps for both (60 ps allowed)
clock network power             30.07 mW of 271.48 mW of cells at TT (29.81
                                mW in 1.2)
Gray buses                      worst bit 273.5 ps (600 allowed), worst
                                spread 123.5 ps (200 allowed)
static IR drop                  1.147% VDD, 1.168% VSS (3% allowed)
power                           370.5 mW at the typical corner (estimate)
DRC, LVS, routing               0 violations, LVS pass, 0 opens or shorts
hand-off views                  LEF check and model check pass; 1,588
                                reserved M7 tracks open, 688 arcs a corner
die                             304.884 x 455.220 um, 138,789 um2
cells                           177,097 synthesized, 217,191 placed
bench                           12 of 12 runs pass
mutants                         29 of 30, 18 of 20 in control
coverage                        98.653% lines, 97.215% branches
==============================  ============================================

3.4 Open items
--------------

One row stands in signoff/pending: cell-count, 177,097 synthesized cells
against the requirements' estimate of about 85,000, set by the Q delay
lines of the 96 CNUs and the two detectors that the throughput needs.

Row clock-report left signoff/pending with this release. The clock
figures are one placement's draw: a run whose grid alone differed moved
the placement and ended 11 ps later (runs/cts-7.rst, section 10). The
tree is now limited by the LLR store's hard-decision gate, one ICGx1 for
777 registers over the west half of the die. The sign-off's DRC checks a
sample of the die's windows (286 of 1,426); a second draw passes on the
release layout too. The weaknesses listed for release 1.1 (section 5.4)
stand unchanged.

4 Release 1.2
=============

4.1 Release
-----------

Release 1.2 of ``pasilla_ldpc`` is the commit that holds these notes,
tagged v1.2 where the repository keeps tags. Its layout is that of commit
d2f1cef, whose clean checkout ran ``make signoff``, ``make handoff`` and
``make gray-record`` in run signoff-8 (runs/signoff-8.rst). The commits
after it bring the records and documents to that run, add the tools'
notes, and give two unit tests a default for FLOW_HOME (6f013d1, whose
clean clone passed CI with 37 steps, 1 open and listed); they change no
layout input. The RTL is unchanged since 1.0
(frozen as of commit 7bc63c2), and the testbench is locked: ``signoff
lock`` passes, and no bench item failed.

The block is not signed off. The sign-off command passes (SIGNOFF PASS),
and every own check passes except the clock report, which stays open
with the cell count (section 4.4).

4.2 Changes
-----------

The changes from release 1.1 are listed below with their reason.

==============================  ==================================================
Change                          Reason, commit and run
==============================  ==================================================
clock repair stage on the       sixth attempt at the 380 ps insertion target:
routed database, between fill   grows the tree cells of the longest stages on the
and the hold ECO                latest paths; core_clk and scan_clk 5.0 ps
                                earlier, skew 49.9 and 54.7 ps (d2f1cef, cts-6)
budget of the latest paths in   each stage's delay, cell and wire by layer, for
the clock tree report           the latest register and SRAM pin (d2f1cef)
clock cell trial and delay of   inverter levels cost 5 to 12 ps less than buffer
each clock cell against its     levels at the same load; whole trees with
load                            inverters ended later, so the list stays that of
                                buffers (d2f1cef, cts-6)
estimate for reports on the     within 1.9 ps (core_clk) and 6.0 ps (scan_clk)
clock tree stage                of the route for the cts-5 tree (ed9e061, cts-6)
clock polarity check, with a    every register, SRAM and clock gate clock pin
failing test, in CI             sees its clock's own polarity (d2f1cef)
clock power table               the clock network's power, count and area from
                                the sign-off's power of each instance (d2f1cef)
clock stage handles inverters   an SRAM clock pin under an inverting leaf gets an
                                inverter, and the trunk rule and mux tracing
                                pass inverters (d2f1cef)
==============================  ==================================================

The targets ``make clock-polarity``, ``make clock-power``, ``make
clock-cells`` and ``make cts-cell-trial`` are new, and ``make signoff``
now runs the polarity check, the clock power table and ``make
equiv-final`` among its own checks. The contents and the other targets
are those of release 1.1 (section 5.2) and 1.0 (sections 6.2 and 6.3).

4.3 Results
-----------

The main results of run signoff-8 on commit d2f1cef are listed below. The
README's table gives every target with its run.

==============================  ============================================
Item                            Result
==============================  ============================================
sign-off command                SIGNOFF PASS, 28 checks passed, both modes
own checks of ``make signoff``  route, Gray, clock polarity, clock power,
                                floorplan, four-state reset, scan shift (32
                                chains) and routed equivalence pass; clock
                                report open
setup, both modes               func +34.9 ps at the slow corner, shift
                                +403.2 ps
hold, both modes                +9.5 ps at the fast corner
clock insertion, slow corner    core_clk 384.9 ps, scan_clk 392.3 ps (380
                                ps required, open; 389.9 and 397.3 in 1.1)
clock skew, slow corner         core_clk 49.9 ps, scan_clk 54.7 ps (60 ps
                                allowed)
clock network power             29.81 mW of 270.65 mW of cells at TT, as in
                                1.1
Gray buses                      worst bit 269.7 ps (600 allowed), worst
                                spread 130.3 ps (200 allowed)
static IR drop                  1.162% VDD, 1.199% VSS (3% allowed)
power                           369.7 mW at the typical corner (estimate)
DRC, LVS, routing               0 violations, LVS pass, 0 opens or shorts
die                             304.884 x 455.220 um, 138,789 um2
cells                           177,097 synthesized, 217,627 placed
bench                           12 of 12 runs pass
mutants                         29 of 30, 18 of 20 in control
coverage                        98.653% lines, 97.215% branches
==============================  ============================================

4.4 Open items
--------------

Two rows stand in signoff/pending, each with its figure and cause.

- clock-report: core_clk's insertion delay is 384.9 ps and scan_clk's
  392.3 ps at the slow corner against 380 ps, after six attempts (runs
  route-3, cts-4, cts-5 and cts-6). The stage that limits the tree is the
  locator window's ICGx1 clock gates, each driving one buffer on up to 306
  um of wire to registers spread over 250 um (76.6 ps), after 224 ps of
  mux and trunk. Copies of those gates near their registers, or a gate
  cell that drives a subtree of its own, are what remains (runs/cts-6.rst,
  section 9).
- cell-count: 177,097 synthesized cells against the requirements' estimate
  of about 85,000, set by the Q delay lines of the 96 CNUs and the two
  detectors that the throughput needs.

The weaknesses listed for release 1.1 (section 5.4) stand unchanged. The
estimate for reports matches the route for the cts-5 tree but read 15 ps
early on another tree (runs/cts-6.rst, section 4).

5 Release 1.1
=============

5.1 Release
-----------

Release 1.1 of ``pasilla_ldpc`` is the commit that holds these notes,
tagged v1.1 where the repository keeps tags. Its layout is that of commit
02af1b5, whose clean checkout ran ``make signoff``, ``make handoff`` and
``make gray-record`` in run signoff-7 (runs/signoff-7.rst). The commits
after it add the tests and the proof for the surviving mutants, which
change no layout input and were judged in run mut2 on commit 5e63266
(runs/mutants-1.rst), and bring the records and documents to both runs.
The RTL is unchanged since 1.0 (frozen as of commit 7bc63c2).

The block is not signed off. The sign-off command passes (SIGNOFF PASS),
and every own check passes except the clock report, which stays open with
the cell count (section 5.4).

5.2 Changes
-----------

The changes from release 1.0 are listed below with their reason.

==============================  ==================================================
Change                          Reason, commit and run
==============================  ==================================================
clock trees: each SRAM clock    fifth attempt at the 380 ps insertion target;
pin on a leaf buffer of its     SRAM pins 18 ps earlier, scan_clk skew within
own, a faster scan_clk spine    60 ps; insertion unchanged (c10ae69, cts-5);
to the lane muxes, clock gate   gate copies tried and left out, because skew
copies tried                    failed on the route (runs/cts-5.rst)
clock report judges the SRAM    the requirements count every register and macro
clock pins with the registers   clock pin (b4fced0)
clock tree report and clock     the tree's levels and latest path, and a picture
picture                         of the routed clock nets (b4fced0, d42297e)
flow constraints: functional    the layout tool's log is free of the
scan-port delays removed        replaced-delay warning (4768952)
before the shift ones
offset run                      every deskew offset 0 to 31 at the mark of a
                                decoded sector (da07a15, runs/offset_sweep.rst)
erased run fills all six        catches the page table's slot 5 read mutant
sector slots                    (c70a8af, mut2)
lane_reset run: lane 2 reset    catches the detector's drain flag and the abort
12 words after its mark, five   queue's index (3cd2088, 7c72889, aeae100, mut2)
aborts in one run
decoder and LLR store unit      catch the decoder's accept and the collector's
testbenches                     drop flag, which no bench run reaches (734c94b,
                                c92d9a3)
page-column proofs              show the word map's mutant equal on every page
                                that the pool issues (6b3cde7)
==============================  ==================================================

The targets ``make clock-tree-report``, ``make clock-picture``, ``make
offset-sweep`` and ``make proof-page-columns`` are new. The contents and
the other targets are those of release 1.0 (sections 6.2 and 6.3).

5.3 Results
-----------

The main results of run signoff-7 on commit 02af1b5, and of run mut2 for
the bench, mutants and coverage, are listed below. The README's table
gives every target with its run.

==============================  ============================================
Item                            Result
==============================  ============================================
sign-off command                SIGNOFF PASS, 28 checks passed, both modes
own checks of ``make signoff``  route, Gray, floorplan, four-state reset and
                                scan shift (32 chains) pass; clock report
                                open
setup, both modes               func +34.9 ps at the slow corner, shift
                                +403.2 ps
hold, both modes                +9.5 ps at the fast corner
clock insertion, slow corner    core_clk 389.9 ps, scan_clk 397.3 ps (380
                                ps required, open)
clock skew, slow corner         core_clk 55.0 ps, scan_clk 59.7 ps (60 ps
                                allowed)
Gray buses                      worst bit 269.7 ps (600 allowed), worst
                                spread 130.3 ps (200 allowed)
static IR drop                  1.161% VDD, 1.193% VSS (3% allowed)
power                           369.6 mW at the typical corner (estimate)
DRC, LVS, routing               0 violations, LVS pass, 0 opens or shorts
die                             304.884 x 455.220 um, 138,789 um2
cells                           177,097 synthesized, 217,629 placed
bench (mut2)                    12 of 12 runs pass
mutants (mut2)                  29 of 30, 18 of 20 in control (28 and 17
                                in signoff-7, before the new tests)
coverage (mut2)                 98.653% lines, 97.215% branches
==============================  ============================================

5.4 Open items
--------------

Two rows stand in signoff/pending, each with its figure and cause.

- clock-report: core_clk's insertion delay is 389.9 ps and scan_clk's
  397.3 ps at the slow corner against 380 ps, after five attempts (runs
  route-3, cts-4 and cts-5). The tree is 8 to 11 cells deep at 25 to 45
  ps a cell, and the latest register sits behind a locator window clock
  gate whose subtree has weak buffers on long wires. Three later trials
  made the tree later (runs/cts-5.rst, section 6): the clock nets above
  the leaves on M5 to M7 (405.0 ps), and buffer lists from BUFx4 or BUFx5
  (399.3 and 401.5 ps). A shallower tree, with the large gates' subtrees
  rebuilt by region, is what remains.
- cell-count: 177,097 synthesized cells against the requirements' estimate
  of about 85,000, set by the Q delay lines of the 96 CNUs and the two
  detectors that the throughput needs.

The following are known and listed, not open rows. Three mutants remain
bench survivors in the sign-off's count: the word map's, shown equal by a
proof that does not cover the page table and the hard-decision path, and
the decoder's accept and the collector's drop flag, which only unit
testbenches catch. The lane_reset run's catch of the abort queue's index
rests on the order of its aborts. A missed write-out in the LLR store
would drop a good sector as overrun, and the bench's runs leave a margin
of three to four lanes (review table, row S4). The rtl check proves all
but 48 compare points, which rest on random cycles. The SRAMs have only a
typical timing view, so the timing models, the paths through the SRAMs,
the power and the IR drop are estimates. The scan ports keep both delays
and false paths in functional mode, and the GDS carries filler cells and
no metal density fill.

6 Release 1.0
=============

6.1 Release
-----------

Release 1.0 of ``pasilla_ldpc`` is commit b3456f0, tagged v1.0 where the
repository keeps tags. Its RTL, testbench,
constraints, flow and sign-off configuration are those of commit 6b2e12a,
whose clean checkout ran ``make signoff`` and ``make handoff`` in run
signoff-6 (runs/signoff-6.rst). The commits after it change the CI script
(steps side by side), the records, the open items' text and the
documents.

The block is not signed off. The sign-off command passes (SIGNOFF PASS),
and every own check passes except the clock report, which stays open with
the cell count (section 6.5).

6.2 Contents
------------

The release holds the items below.

===================  ==========================================================
Item                 Where
===================  ==========================================================
specification        doc/specification.rst, doc/interface.rst, doc/units.rst
design review        doc/design_review.rst
integration notes    doc/integration.rst
RTL                  rtl/, frozen as of commit 7bc63c2
reference model      model/, with the code design and the vector generator
testbench            tb/, 12 bench runs, with vectors in tests/cases/
unit testbenches     tests/unit/
constraints          flow/constraints/ (func.sdc, shift.sdc, ports.sdc)
flow                 flow/ (settings and layout scripts), tools/ (synthesis
                     script, tool options and notes)
sign-off             signoff/ (configuration, locked limits, open items)
records              runs/ (run table, run records, the Gray pointer record
                     and the lane-clock sweep record)
===================  ==========================================================

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are not
committed. ``make handoff`` builds them from the final database into
build/handoff/, with a manifest.

6.3 Rebuilding the results
--------------------------

Every result is rebuilt from a clean checkout with the installed tools
(README, section Tools). The targets are listed below.

===========================  ==================================================
Target                       Result
===========================  ==================================================
``make final``               synthesis, placement, clock trees, routing, hold
                             ECO and the GDS, in build/flow/
``make signoff``             the whole sign-off (figures to runs/signoff.csv)
                             and the own checks: route, Gray, clock report,
                             floorplan, four-state reset and scan shift
``make handoff``             the hand-off views with their manifest
``make gray-record``         runs/gray_report.rst
``make lane-sweep-report``   runs/lane_sweep.rst
``make ci``                  the CI steps
``scripts/bench.sh``         every bench run on the RTL
===========================  ==================================================

6.4 Results
-----------

The main results of run signoff-6 on commit 6b2e12a are listed below. The
README's table gives every target with its run.

==============================  ============================================
Item                            Result
==============================  ============================================
sign-off command                SIGNOFF PASS, 28 checks passed, both modes
own checks of ``make signoff``  route, Gray, floorplan, four-state reset and scan shift (32 chains) pass; clock report open
setup, both modes               func +50.7 ps at the slow corner, shift
                                +426.9 ps
hold, both modes                +6.2 ps at the fast corner
clock insertion, slow corner    core_clk 389.8 ps, scan_clk 396.6 ps (380
                                ps required, open)
clock skew                      50.6 ps slow, 51.4 ps fast (60 ps allowed)
Gray buses                      worst bit 290.6 ps (600 allowed), worst
                                spread 135.9 ps (200 allowed)
static IR drop                  1.171% VDD, 1.173% VSS (3% allowed)
power                           369.9 mW at the typical corner (estimate)
DRC, LVS, routing               0 violations, LVS pass, 0 opens or shorts
die                             304.884 x 455.220 um, 138,789 um2
cells                           177,097 synthesized, 219,109 placed
==============================  ============================================


6.5 Open items
--------------

Two rows stand in signoff/pending, each with its figure and cause.

- clock-report: core_clk's insertion delay is 389.8 ps and scan_clk's
  396.6 ps at the slow corner against 380 ps, after four attempts (runs
  route-3 and cts-4). The latest registers lie below the large clock gates
  of the locator window and the LLR store, and the root reaches the
  centre of the core about 73 ps after the port. Splitting the large gates
  by region is the next step.
- cell-count: 177,097 synthesized cells against the requirements' estimate
  of about 85,000, set by the Q delay lines of the 96 CNUs and the two
  detectors that the throughput needs. The sign-off runs at four cores to
  stay within the machine's memory.

The following are known and listed, not open rows: five mutants survive
the testbench (runs/signoff-5.rst, section 4); the rtl check proves all
but 48 compare points, which rest on random cycles; the SRAMs have only a
typical timing view, so the timing models, the paths through the SRAMs,
the power and the IR drop are estimates; the lane sweep applies only
offsets 0 and 31 to decoded sectors and writes the others while sectors
stream; the scan ports keep both delays and false paths in functional
mode (runs/signoff-5.rst, section 3); the GDS carries filler cells and no
metal density fill.
