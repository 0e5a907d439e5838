.. ----------------------------------------------------------------------------
.. signoff-10.rst
.. Sign-off of the repaired RTL's layout, commit 2fc9d84
.. ----------------------------------------------------------------------------

======================================================================
Run signoff-10: sign-off of the repaired RTL, commit 2fc9d84
======================================================================

1 Setting
=========

Commit 2fc9d84 holds the RTL repairs after release 1.3, the last of them
(c99e49a) mending a fault of the first elastic buffer repair, and the
bench of sixteen tests in twelve runs. A clean clone of it ran ``make
signoff``. The flow rebuilt the layout of the working build of c99e49a
byte for byte (``3_6`` database md5 0cb02a82, routed database md5
0d2cfd0b, final DEF md5 969ad93a, final netlist md5 78425940).

The sign-off of that run passed its first 17 checks, lock to gatesim,
in 3,080 s, and was then killed by the kernel for lack of memory
(``Out of memory: Killed process ... (python3)``, 20 GB resident),
because a run of the function checks (``signoff run --only
lock,design,bench,coverage,mutants``, its own output folder) on commit
a87feee had been started beside it. The own checks of ``make signoff``
then ran to their end in the same clone. The sign-off command was run
again, whole, on the same build with nothing heavy beside it (``signoff
run signoff/pasilla_ldpc.toml -j 4 --record``, its own output folder):

When this record was written, that rerun had passed 23 checks (those of
the first run, and power, clocks, IR drop, sdc, constrained, exceptions
and macros) and was still running the routing, DRC and mutant checks; it
ended with the session, so it has no verdict. The next complete ``make
signoff`` run is the open item.

2 Results
=========

The checks that passed, with their findings (first run, or the rerun
where the first did not reach them):

===========  ======  =====  ==========================================================
Check        Result  Items  Finding
===========  ======  =====  ==========================================================
lock         PASS    3/3
size         PASS    2/2
structure    PASS    7/7
design       PASS    14/14  12 bench runs
placement    PASS    4/4
equiv        PASS    6/6
coverage     PASS    3/3
bench        PASS    20/20  sector cycles 6,939 aligned, 7,157 half-offset
crossings    PASS    9/9
rtl          PASS    7/7    48 compare points on random runs
lvs          PASS    7/7
grid         PASS    7/7
electrical   PASS    13/13
parasitics   PASS    3/3
slack        PASS    42/42  func setup +30.3 ps SS, +140.4 ps FF; hold +7.4 ps FF,
                            +24.2 ps SS; shift setup +512.1 ps SS
corners      PASS    11/11
gatesim      PASS    24/24
power        PASS    7/7    (rerun)
macros       PASS           (rerun)
exceptions   PASS    3/3    (rerun)
clocks       PASS    22/22  (rerun)
constrained  PASS    19/19  (rerun)
sdc          PASS    27/27  (rerun)
ir           PASS    2/2    1.03% VDD, 0.95% VSS (rerun)
routing      none           not reached
drc          none           not finished (178 of 286 windows)
mutants      none           not reached on 2fc9d84 (see section 4)
===========  ======  =====  ==========================================================

The own checks of ``make signoff`` gave the results below.

======================  ======  ================================================
Check                   Result  Finding
======================  ======  ================================================
route-drc               PASS    0 violations after the route and after the ECO
route-slack             PASS    func setup +25.4 ps slow, hold +8.4 ps fast;
                                shift setup +511.8 ps slow, hold +8.4 ps fast
gray-report             PASS    8 buses of 4 bits at both corners
clock-report            PASS    core_clk 369.7 ps, scan_clk 375.4 ps at the slow
                                corner (380 ps), skew 51.8 ps slow, 58.3 ps fast
                                (60 ps)
clock-polarity          PASS    150,438 clock pins at their clock's polarity
clock-power             PASS    clock network 29.59 mW of 270.27 mW of cells
check-floorplan-routed  PASS    18 of 18, SLVT 1.92%, no M7 shape on a reserved
                                track
xprop                   PASS    RTL and synthesized netlist
scan-shift              PASS    32 of 32 chains, 74,562 flops, 2,928 cycles
equiv-final             PASS    routed netlist proved equivalent
======================  ======  ================================================

The clock report gives every clock at both corners (ps).

=========  ======  =========  ===============  ===============
Clock      Mode    Registers  Slow: insertion  Fast: insertion
                              and skew         and skew
=========  ======  =========  ===============  ===============
core_clk   func    73,568     369.7, 51.8      264.3, 58.3
rclk0      func    251        152.6, 7.9       95.1, 8.7
rclk1      func    251        140.1, 8.7       88.4, 7.1
rclk2      func    251        148.9, 8.6       92.3, 6.8
rclk3      func    251        197.2, 10.5      131.7, 11.3
scan_clk   shift   74,572     375.4, 51.8      266.5, 58.3
=========  ======  =========  ===============  ===============

The SRAM clock pins arrive from 319.8 to 357.6 ps on core_clk at the slow
corner and from 213.8 to 244.3 ps at the fast corner. The trees are
compared with the release tree in runs/cts-8.rst.

3 Before and after
==================

The figures that changed from release 1.3 (signoff-9) are compared below.

==============================  ==================  ==================
Figure                          signoff-9           signoff-10
==============================  ==================  ==================
sign-off verdict                PASS                none yet
synthesized cells, registers    177,097, 74,457     177,581, 74,572
core_clk insertion slow / fast  372.7 / 260.8 ps    369.7 / 264.3 ps
core_clk skew slow / fast       54.1 / 48.0 ps      51.8 / 58.3 ps
scan_clk insertion slow / fast  378.4 / 263.1 ps    375.4 / 266.5 ps
rclk insertion, slow            at most 152.9 ps    at most 197.2 ps
SRAM clock pins, slow           333.8 to 355.8 ps   319.8 to 357.6 ps
func setup, slow (sign-off)     +48.2 ps            +30.3 ps
func hold, fast (sign-off)      +8.3 ps             +7.4 ps
shift setup, slow (sign-off)    +415.9 ps           +512.1 ps
Gray worst bit / spread, slow   273.5 / 123.5 ps    252.6 / 123.0 ps
SLVT cells                      3,815 (1.76%)       4,123 (1.92%)
placed cells                    217,191             214,467
global route, first and last    277, 266 edges      362, 318 edges
pass                            over                over
bench                           12 runs             16 tests in 12 runs
IR drop VDD / VSS               1.147% / 1.168%     1.03% / 0.95%
clock network power, TT         30.07 mW            29.59 mW
==============================  ==================  ==================

4 Function checks of the final bench, hand-off and Gray record
==============================================================

Commit a87feee adds to the bench after 2fc9d84: two reset trials around
a core reset's release, which fail on the RTL before c99e49a, and a
second abort in abort_order behind a decoded result that waits at the
held port, which catches a mutant of the result-taken pulse that had
survived. The sign-off's function checks on a clean clone of a87feee
(``--only lock,design,bench,coverage,mutants``, its own output folder)
passed: 20 of 20 bench items, 98.685% of lines and 97.191% of branches,
mutants 28 of 30 (93.3%) and 17 of 20 in control (85.0%). The five
survivors::

    survivor 10 (all): rtl/llr_store.sv:906: u_llr_store.open_sectors[3] stuck at 0
    survivor 22 (all): rtl/llr_store_word_map.sv:40: u_llr_store.u_hard_map.page[2] stuck at 0
    survivor 95 (control): rtl/ldpc_control.sv:165: u_decoder.u_control.accept inverted
    survivor 98 (control): rtl/llr_store_collect.sv:295: ...drop_valid[1] stuck at 0
    survivor 101 (control): rtl/deskew_combine_store.sv:34: 'available <= 7'd64' stuck at 1

Survivors 22, 95 and 98 are those of releases 1.1 to 1.3, answered by a
proof and unit testbenches (runs/mutants-1.rst). Survivor 10 is the top
bit of a count that reaches 8 only with eight sectors of one actuator
paired and not ended. Survivor 101, the upper bound of the deskew
store's available samples, has no test yet. Both are answered by proofs
in run mutants-2 (runs/mutants-2.rst).

``make handoff`` and ``make gray-record`` ran in the working build of
commit aea43c6, whose layout is this run's (same final DEF md5
969ad93a). The hand-off checks passed::

    PASS pins: 406 ports, 406 signal pins, supplies VDD, VSS
    PASS reserved-tracks: 1588 tracks of M7 at 0.144 + n x 0.192 um, 1588
         obstructions and pins on the layer, 1588 tracks clear of them by 0.032 um
    PASS cover: 23906 M7 shapes of the block under 1588 obstructions
    PASS pins slow: pasilla_ldpc_slow, 406 pins, 688 arcs
    PASS pins fast: pasilla_ldpc_fast, 406 pins, 688 arcs
    PASS corner order: 840 clock-to-output tables compared, 840 shorter at
         fast than at slow

The models' latest clock to output is 793.5 ps at slow and 552.5 ps at
fast (scan_out[31], core_clk). runs/gray_report.rst, which ``make
gray-record`` wrote, gives the worst bit as 252.6 ps and the widest spread
as 123.0 ps, both on lane 0's read pointer at the slow corner.

A local CI trial of commit aea43c6 in a bare environment, beside the
first sign-off run, took 25.8 minutes: 38 steps passed, none failed.

5 Not checked
=============

The sign-off's DRC runs on a sample of the die's windows; the others were
not checked. The SRAMs have typical-only views, so their timing, power and
IR figures are estimates. The hand-off models leave out exceptions given
with -to or -through, so their arcs to scan_out and to the register port's
outputs are tighter than the constraints.
