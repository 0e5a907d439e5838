.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of the block's runs
.. ----------------------------------------------------------------------------

==================
Pasilla-LDPC runs
==================

Each run that decided something is listed below, with its record where it
has one. Up to placement, slacks are at the slow corner with wires
estimated from placement and ideal clocks; hold is the worst of both
corners.

==========  =======  ==========  =========  ==========  ========  ========  ===  ===========  ==========================
Run         Commit   Stage       WNS (ps)   TNS (ps)    Hold      Overflow  DRC  Cells        Record
==========  =======  ==========  =========  ==========  ========  ========  ===  ===========  ==========================
synth-1     none     synthesis   -242 est.  n/a         n/a       n/a       n/a  235,835      runs/synth-1.rst
place-1     7cfa704  placement   -188.1     -41,599     -6.2      n/a       n/a  188,296      runs/place-1.rst
place-2     51166f3  placement   -34.1      -660.5      +2.0      n/a       n/a  176,509      runs/place-2.rst
route-1     7bc63c2  GDS         +53.2      0           -207.9    390 (a)   0    177,097      runs/route-1.rst
route-2     a84a70d  GDS, ECO    +51.1      0           -207.8    390 (a)   0    177,097      runs/route-2.rst
signoff-1   7bc63c2  sign-off    > 0 (b)    n/a         -192.4    n/a       (c)  177,097      runs/signoff-1.rst
signoff-2   806cc6f  sign-off    n/a        n/a         n/a       n/a       n/a  177,097      runs/signoff-2.rst
signoff-3   fb63f8c  sign-off    +26.1      0           -105.2    n/a       0    177,097      runs/signoff-3.rst
route-3     2a89846  GDS, ECO    +44.9      0           +8.4      318 (a)   0    177,097      runs/route-3.rst
signoff-4   2a89846  sign-off    +50.7      0           +6.2      n/a       n/a  177,097      runs/signoff-4.rst
cts-4       84231af  clock tree  +0.4       n/a         -99.8     n/a       n/a  177,097      runs/cts-4.rst
signoff-5   fafbae6  sign-off    +50.7      0           +6.2      318 (a)   0    177,097      runs/signoff-5.rst
signoff-6   6b2e12a  sign-off    +50.7      0           +6.2      318 (a)   0    177,097      runs/signoff-6.rst
cts-5       c10ae69  GDS, ECO    +29.2      0           +9.5      352 (a)   0    177,097      runs/cts-5.rst
signoff-7   02af1b5  sign-off    +34.9      0           +9.5      352 (a)   0    177,097      runs/signoff-7.rst
mutants-1   5e63266  bench       n/a        n/a         n/a       n/a       n/a  n/a          runs/mutants-1.rst
cts-6       d2f1cef  GDS, ECO    +29.2      0           +9.5      352 (a)   0    177,097      runs/cts-6.rst
signoff-8   d2f1cef  sign-off    +34.9      0           +9.5      352 (a)   0    177,097      runs/signoff-8.rst
cts-7       cabdba7  GDS, ECO    +46.6      0           +8.6      266 (a)   0    177,097      runs/cts-7.rst
signoff-9   1525896  sign-off    +48.2      0           +8.3      266 (a)   0    177,097      runs/signoff-9.rst
cts-8       18e5fda  GDS, ECO    +22.2      0           +9.1      225 (a)   0    177,768      runs/cts-8.rst
signoff-10  2fc9d84  sign-off    +30.3      0           +7.4      318 (a)   0    177,581      runs/signoff-10.rst
signoff-11  64137f7  sign-off    +30.3      0           +7.4      318 (a)   0    177,581      runs/signoff-11.rst
mutants-2   6be3835  proofs      n/a        n/a         n/a       n/a       n/a  n/a          runs/mutants-2.rst
signoff-12  67bda39  sign-off    +35.7      0           -1.9      188 (a)   n/a  177,944      runs/signoff-12.rst
signoff-13  86c68ae  sign-off    +35.7      0           +2.3      188 (a)   0    177,944      runs/signoff-13.rst
==========  =======  ==========  =========  ==========  ========  ========  ===  ===========  ==========================

The cells column is the synthesized count. From route-1 on, slacks are
from extracted parasitics with propagated clocks; hold is the worst of both
modes (func alone: -6.3 ps at the fast corner in route-1, +6.0 ps in route-2), and the overflow column
counts the gcell edges over the adjusted capacity in the last global route
of the flow, after the repairs, all of them with free tracks (a). The
signoff-1 row gives what the sign-off's setup reports showed in both modes
at every corner (b, on route-1's layout) and the first path of its hold
reports; its DRC had not ended when the record was written (c). synth-1 was made on RTL that
came before the first commit and is not kept in the history. The place-1
row is the build of commit 7cfa704 (RTL of acf4803, flow of e4de4bc); its
record also compares the adder-cell and scan-resizing settings on earlier
netlists. The place-2 figures are after the repair stage that place-2
added. signoff-2 was stopped by lack of memory after an hour and has no
timing figures. The signoff-3 row gives the sign-off's own worst setup
and hold over both modes and all three corners; its hold miss is in shift
mode. route-3's overflow was read from the global route log of its
rebuild at commit fafbae6, which gave the same routed layout (same final
DEF and netlist); its first global route, before the repairs, left 344
edges over. signoff-4 ran only the timing, electrical, routing, equivalence and
structure checks on the route-3 layout. cts-4 stopped at the clock tree
stage: its slacks are from that stage's log with wires estimated from
placement, and it missed the clock targets (see its record). signoff-5 is
the first complete run that passed (SIGNOFF PASS), on the route-3 layout
rebuilt from commit fafbae6; its overflow is that layout's. signoff-6 is
the release run, ``make signoff`` and ``make handoff`` on a clean checkout
of commit 6b2e12a, on the same layout.
cts-5 is the fifth clock tree attempt, taken through the GDS; its
corrected run is the final layout. signoff-7 is the release run of
release 1.1, ``make signoff``, ``make handoff`` and ``make gray-record`` on
a clean checkout of commit 02af1b5, on the cts-5 layout rebuilt byte for
byte; its overflow is that layout's. The cts-5 and signoff-7 rows gave
416 edges until run cts-6 found that figure to be the first global route
of the flow, before the repairs; the last one left 352. mutants-1 gathers
the three mutant checks (mut0 to mut2) that judged the tests and proofs
for the five surviving mutants.
cts-6 is the sixth clock tree attempt: a budget of the cts-5 tree, a trial
of inverters, an estimate matched to the route and a repair stage on the
routed tree; its flow's run is the final layout, whose database before
the repair stage is cts-5's. signoff-8 is the release run of release 1.2, ``make signoff``, ``make
handoff`` and ``make gray-record`` on a clean checkout of commit d2f1cef,
on the cts-6 layout rebuilt byte for byte.
cts-7 is the seventh clock tree attempt: a budget of the 20 latest paths
of each kind, a designed run with every step and a corrected run that
keeps the builder's tree and changes it after it is built; the corrected
run is the final layout up to its fill stage. Its row gives the route
check's slacks (``make route-slack``). signoff-9 is the release run of
release 1.3, ``make signoff``, ``make handoff`` and ``make gray-record`` on
a clean checkout of commit 1525896 (the row), which passes the sign-off
(SIGNOFF PASS, 28 checks). Its first run, on commit cabdba7, failed the
sign-off's DRC on two V7 cuts at M7 strap ends, which commit 495d211
mends on the routed database, so that all three have the same placement
and routing and the same other figures; the run on 495d211 was killed
for lack of memory.
cts-8 is the layout of the first RTL repairs after release 1.3, whose
clock trees missed the insertion target, with three attempts on the tree
builder's options; its row gives the route check's slacks. signoff-10 is
the release run of release 1.4, ``make signoff`` on a clean checkout of
commit 2fc9d84, on the layout of the last repair (c99e49a), whose flow
run met the clock target; it has no verdict, since its first run was
killed for lack of memory and its rerun ended with the session.
signoff-11 is the release run of release 1.4, ``make signoff``, ``make
handoff`` and ``make gray-record`` on a clean checkout of commit 64137f7,
on the same layout rebuilt byte for byte (SIGNOFF PASS, 28 checks).
mutants-2 answers the two mutants of the repairs that survive the bench
with proofs, and reruns the unit-test answers of release 1.1. signoff-12
is the first sign-off of the straddle repair (commit 3e2cbe0), on a new
flow run of that RTL; it failed hold at the fast corner on two SRAM data
pins and was stopped after its slack check, so its DRC column is empty.
signoff-13 is the release run of release 1.5, ``make signoff``, ``make
handoff`` and ``make gray-record`` on a clean checkout of commit 86c68ae,
whose hold ECO leaves the SRAM pins more margin (SIGNOFF PASS, 28
checks).
runs/signoff.csv is written by the sign-off itself (``signoff run ...
--record``) and holds the figures of signoff-13.

The testbench's lane-clock sweep has a record of its own (Run lane_sweep:
lane clocks swept independently), which ``make lane-sweep-report``
writes from the bench log.
The offset run, which applies every deskew offset at a sector's mark, has
one too (Run offset_sweep: every deskew offset at a mark), written by
``make offset-sweep``.

The record Gray pointer buses of the routed block is generated by
``make gray-record`` from the Gray report's sessions, and names the commit
and the layout database that it measured. Its first edition measured the
route-3 layout at commit 20a111f, and run signoff-6 wrote it again with
the same figures. Run signoff-7 wrote it on the cts-5 layout, run
signoff-8 on the cts-6 layout and run signoff-9 on the cts-7 layout. The
one of run signoff-11 measured the layout of commit c99e49a, and the
present one was written in run signoff-13, on the layout of commit
86c68ae.
