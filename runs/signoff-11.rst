.. ----------------------------------------------------------------------------
.. signoff-11.rst
.. Release sign-off of the repaired RTL, commit 64137f7
.. ----------------------------------------------------------------------------

======================================================================
Run signoff-11: sign-off of the repaired RTL, commit 64137f7
======================================================================

1 Setting
=========

Commit 64137f7 holds the RTL repairs after release 1.3 and the bench of
sixteen tests in twelve runs; its flow inputs are those of commit c99e49a.
A clean clone of it ran ``make signoff`` with nothing else running beside
the sign-off. The flow rebuilt the layout of runs signoff-10 and cts-8
byte for byte (``3_6`` database md5 0cb02a82, routed database md5
0d2cfd0b, final DEF md5 969ad93a, final netlist md5 78425940). The
sign-off took 7,545 s at four cores, the own checks about 15 minutes
more. ``make handoff`` and ``make gray-record`` then ran in the same
clone.

The sign-off printed::

    SIGNOFF PASS pasilla_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Results
=========

Every check of the sign-off passed, with the findings below.

===========  ======  =====  ==========================================================
Check        Result  Items  Finding
===========  ======  =====  ==========================================================
lock         PASS    3/3
size         PASS    2/2    177,290 cells without buffers and ties (255,000 allowed)
structure    PASS    7/7
design       PASS    14/14  12 bench runs
equiv        PASS    6/6
crossings    PASS    9/9    899 crossings
bench        PASS    20/20  sector cycles 6,939 aligned, 7,157 half-offset; runs 44 s
coverage     PASS    3/3    98.685% of lines, 97.191% of branches
placement    PASS    4/4
grid         PASS    7/7
rtl          PASS    7/7
gatesim      PASS    24/24
electrical   PASS    13/13  worst slew 302.1 ps (320), no capacitance over
parasitics   PASS    3/3
corners      PASS    11/11
slack        PASS    42/42  func setup +30.3 ps SS, +140.4 ps FF; hold +7.4 ps FF,
                            +24.2 ps SS; shift setup +512.1 ps SS
power        PASS    7/7    369.3 mW at TT on the aligned workload
lvs          PASS    7/7
macros       PASS    15/15
exceptions   PASS    3/3    18 exceptions, 680 endpoints
clocks       PASS    22/22  clock-pin slew 43.6 ps
sdc          PASS    27/27
constrained  PASS    19/19
ir           PASS    2/2    1.03% VDD, 0.95% VSS (3%)
routing      PASS    6/6    0 opens of 218,791 signal nets, 0 shorts, 0 violations
mutants      PASS    2/2    28 of 30 (93.3%), 17 of 20 in control (85.0%)
drc          PASS    3/3    0 violations on 258 rules, 286 of 1,426 windows
goals        PASS    2/2    sector cycles 6,939 (7,372), die 138,789 um2 (138,790)
===========  ======  =====  ==========================================================

The sign-off counts 177,555 synthesized cells, the 26 macros aside; the
synthesis report gives 177,581 with them. The five mutants that survived
are those of the function checks of commit a87feee (runs/signoff-10.rst,
section 4). They are answered in runs/mutants-2.rst.

The own checks of ``make signoff`` gave the results below.

======================  ======  ================================================
Check                   Result  Finding
======================  ======  ================================================
route-drc               PASS    0 violations after the route (9 passes) and
                                after the ECO (5 passes)
route-slack             PASS    func setup +25.4 ps slow, +118.2 ps fast, hold
                                +8.4 ps fast, +23.8 ps slow; shift setup
                                +511.8 ps slow, hold +8.4 ps fast
gray-report             PASS    8 buses of 4 bits at both corners
clock-report            PASS    core_clk 369.7 ps, scan_clk 375.4 ps at the slow
                                corner (380 ps), skew 51.8 ps slow, 58.3 ps fast
                                (60 ps)
clock-polarity          PASS    150,438 clock pins at their clock's polarity
clock-power             PASS    clock network 29.59 mW of 270.27 mW of cells
check-floorplan-routed  PASS    18 of 18, SLVT 1.92%, 93,182 M7 shapes, none on
                                a reserved track
xprop                   PASS    RTL and synthesized netlist
scan-shift              PASS    32 of 32 chains, 74,562 flops
equiv-final             PASS    routed netlist proved equivalent
======================  ======  ================================================

The clock report gives the same figures as run signoff-10, since the
layout is the same (ps).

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

3 Before and after
==================

The sign-off's figures are compared below with release 1.3 (signoff-9).

==============================  ==================  ==================
Figure                          signoff-9           signoff-11
==============================  ==================  ==================
sign-off verdict                PASS, 28 checks     PASS, 28 checks
synthesized cells (sign-off)    177,097             177,555
registers                       74,457              74,572
func setup, slow                +48.2 ps            +30.3 ps
func hold, fast                 +8.3 ps             +7.4 ps
power, TT                       370.5 mW            369.3 mW
IR drop VDD / VSS               1.147% / 1.168%     1.03% / 0.95%
wire length                     2,502,860 um        2,504,580 um
timed endpoints                 308,168             308,628
excepted endpoints              656                 680
core_clk insertion, slow        372.7 ps            369.7 ps
scan_clk insertion, slow        378.4 ps            375.4 ps
bench                           12 runs             16 tests in 12 runs
==============================  ==================  ==================

4 Hand-off and Gray record
==========================

``make handoff`` in the same clone wrote the views from the final
database, one session a corner, and its checks passed::

    PASS pins: 406 ports, 406 signal pins, supplies VDD, VSS
    PASS reserved-tracks: 1588 tracks of M7 at 0.144 + n x 0.192 um, 1588
         obstructions and pins on the layer, 1588 tracks clear of them by 0.032 um
    PASS cover: 23906 M7 shapes of the block under 1588 obstructions
    PASS pins slow: pasilla_ldpc_slow, 406 pins, 688 arcs
    PASS pins fast: pasilla_ldpc_fast, 406 pins, 688 arcs
    PASS arcs slow fast: 688 arcs in both
    PASS corner order: 840 clock-to-output tables compared, 840 shorter at
         fast than at slow

The models' latest clock to output is 793.5 ps at slow and 552.5 ps at
fast (scan_out[31], core_clk). ``make gray-record`` wrote
runs/gray_report.rst: 8 buses pass at both corners, the worst bit is
252.6 ps and the widest spread 123.0 ps, both on lane 0's read pointer at
the slow corner, as in run signoff-10. The record names its commit as
64137f7 with uncommitted changes, which were the sign-off's figures that
``--record`` had written to runs/signoff.csv in the same clone.

5 Not checked
=============

The sign-off's DRC ran on 286 of the die's 1,426 windows, and the other
windows were not checked in this run. The SRAMs have typical-only views,
so their timing, power and IR figures are estimates. Glitch power is left
out, since the activity comes from a run without cell delays. The bench
took 44 s of CPU, over the 40 s that the sign-off gives as guidance for
the gate-level and mutant checks.
