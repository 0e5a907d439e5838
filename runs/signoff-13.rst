.. ----------------------------------------------------------------------------
.. signoff-13.rst
.. Release sign-off of the straddle repair, commit 86c68ae
.. ----------------------------------------------------------------------------

======================================================================
Run signoff-13: sign-off of the straddle repair, commit 86c68ae
======================================================================

1 Setting
=========

Commit 86c68ae holds the deskew repair of commit 3e2cbe0 (the actuator's
enable applied when the marks pair), the bench of eighteen tests in
twelve runs, and the hold ECO with 6 ps more margin at the SRAM pins
that run signoff-12 called for. A clean clone of it ran ``make signoff``
with nothing heavy beside it. The flow rebuilt the layout that the same
flow had made in the working checkout byte for byte (``3_6`` database
md5 6c7d7cfd, routed database f269afd5, final DEF 547d9711, final
netlist c7b4bda4); up to the routed clock repair it equals the layout of
signoff-12. The sign-off took 9,261 s at four cores, the own checks about
30 minutes more. ``make handoff`` and ``make gray-record`` then ran in the
same clone.

The two straddle tests were run on the RTL of release 1.4 (commit
2988ef7) with the bench of commit 67bda39 and fail there::

    test=scan_mode+registers+overflow+enable_straddle ... BENCH FAIL (6 errors, first one above)
      | ERROR 5.190 us: STATUS reads 0x00000001 after the marks of a0 sector 0 straddled the enable, wanted no slip
    test=abort_queue+abort_order+room_straddle ... BENCH FAIL (4 errors, first one above)
      | ERROR 49.809 us: STATUS reads 0x00000002 after the marks of a1 sector 5 straddled the return of room, wanted no slip

The sign-off printed::

    SIGNOFF PASS pasilla_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Results
=========

Every check of the sign-off passed, with the findings below.

===========  ======  =====  ==========================================================
Check        Result  Items  Finding
===========  ======  =====  ==========================================================
lock         PASS    3/3
size         PASS    2/2    177,640 cells without buffers and ties (255,000 allowed)
structure    PASS    7/7
design       PASS    14/14  12 bench runs
equiv        PASS    6/6
crossings    PASS    9/9    899 crossings
bench        PASS    20/20  sector cycles 6,939 aligned, 7,157 half-offset; runs 51 s
coverage     PASS    3/3    98.685% of lines, 97.277% of branches
placement    PASS    4/4
grid         PASS    7/7
rtl          PASS    7/7    48 compare points rest on random cycles, as before
gatesim      PASS    24/24
electrical   PASS    13/13  worst slew 296.5 ps (320), no capacitance over
parasitics   PASS    3/3
corners      PASS    11/11
slack        PASS    42/42  func setup +35.7 ps SS, +140.3 ps FF; hold +2.3 ps FF,
                            +22.8 ps SS; shift setup +727.1 ps SS
power        PASS    7/7    371.7 mW at TT on the aligned workload
lvs          PASS    7/7
macros       PASS    15/15
exceptions   PASS    3/3    18 exceptions, 680 endpoints
clocks       PASS    22/22  clock-pin slew 44.3 ps
sdc          PASS    27/27
constrained  PASS    19/19
ir           PASS    2/2    1.28% VDD, 1.13% VSS (3%)
routing      PASS    6/6    0 opens of 224,681 signal nets, 0 shorts, 0 violations
mutants      PASS    2/2    28 of 30 (93.3%), 17 of 20 in control (85.0%)
drc          PASS    3/3    0 violations on 258 rules, 286 of 1,426 windows
goals        PASS    2/2    sector cycles 6,939 (7,372), die 138,789 um2 (138,790)
===========  ======  =====  ==========================================================

The sign-off counts 177,918 synthesized cells, the 26 macros aside. The
five mutants that survived are the same five as in run signoff-11, and
runs/mutants-2.rst answers them. The worst hold path at the fast corner
ends at a register of the locator's map (u_locator.u_map.entry_block[55])
at +2.3 ps; the SRAM data pins that failed in signoff-12 are no longer
among the worst.

The own checks of ``make signoff`` gave the results below.

======================  ======  ================================================
Check                   Result  Finding
======================  ======  ================================================
route-drc               PASS    0 violations after the route (9 passes) and
                                after the ECO (7 passes)
route-slack             PASS    func setup +31.6 ps slow, +119.7 ps fast, hold
                                +8.9 ps fast, +25.1 ps slow; shift setup
                                +430.5 ps slow, hold +8.9 ps fast
gray-report             PASS    8 buses of 4 bits at both corners
clock-report            PASS    core_clk 359.3 ps, scan_clk 365.2 ps at the slow
                                corner (380 ps), skew 51.5 ps slow, 54.8 ps fast
                                (60 ps)
clock-polarity          PASS    150,438 clock pins at their clock's polarity
clock-power             PASS    clock network 31.16 mW of 272.70 mW of cells
check-floorplan-routed  PASS    18 of 18, utilization 58.02%, SLVT 2.25%,
                                91,793 M7 shapes, none on a reserved track
xprop                   PASS    RTL and synthesized netlist
scan-shift              PASS    32 of 32 chains, 74,562 flops
equiv-final             PASS    routed netlist proved equivalent
======================  ======  ================================================

The clock report gives the figures below (ps).

=========  ======  =========  ===============  ===============
Clock      Mode    Registers  Slow: insertion  Fast: insertion
                              and skew         and skew
=========  ======  =========  ===============  ===============
core_clk   func    73,568     359.3, 51.5      252.0, 54.8
rclk0      func    251        128.2, 5.2       77.4, 3.0
rclk1      func    251        116.5, 13.2      74.0, 8.3
rclk2      func    251        152.8, 15.1      98.4, 9.1
rclk3      func    251        238.2, 16.5      151.4, 13.2
scan_clk   shift   74,572     365.2, 51.5      254.5, 54.8
=========  ======  =========  ===============  ===============

3 Before and after
==================

The sign-off's figures are compared below with release 1.4 (signoff-11).

==============================  ==================  ==================
Figure                          signoff-11          signoff-13
==============================  ==================  ==================
sign-off verdict                PASS, 28 checks     PASS, 28 checks
synthesized cells (sign-off)    177,555             177,918
registers                       74,572              74,572
func setup, slow                +30.3 ps            +35.7 ps
func hold, fast                 +7.4 ps             +2.3 ps
power, TT                       369.3 mW            371.7 mW
IR drop VDD / VSS               1.03% / 0.95%       1.28% / 1.13%
wire length                     2,504,580 um        2,534,490 um
signal nets                     218,791             224,681
core_clk insertion, slow        369.7 ps            359.3 ps
core_clk skew, fast             58.3 ps             54.8 ps
clock network power, TT         29.59 mW            31.16 mW
bench                           16 tests in 12      18 tests in 12
                                runs, 44 s          runs, 51 s
==============================  ==================  ==================

4 Hand-off and Gray record
==========================

``make handoff`` in the same clone wrote the views from the final
database, one session a corner, and its checks passed::

    PASS pins: 406 ports, 406 signal pins, supplies VDD, VSS
    PASS reserved-tracks: 1588 tracks of M7 at 0.144 + n x 0.192 um, 1588
         obstructions and pins on the layer, 1588 tracks clear of them by 0.032 um
    PASS cover: 23345 M7 shapes of the block under 1588 obstructions
    PASS pins slow: pasilla_ldpc_slow, 406 pins, 688 arcs
    PASS pins fast: pasilla_ldpc_fast, 406 pins, 688 arcs
    PASS arcs slow fast: 688 arcs in both
    PASS corner order: 840 clock-to-output tables compared, 840 shorter at
         fast than at slow

The models' latest clock to output is 863.8 ps at slow and 538.3 ps at
fast (scan_out[25], core_clk). ``make gray-record`` wrote
runs/gray_report.rst: 8 buses pass at both corners, the widest spread is
131.1 ps (lane 3 read) and the worst bit 249.8 ps (bit 1 of lane 3 read),
both at the slow corner. The record names its commit as 86c68ae with
uncommitted changes, which were the sign-off's figures that ``--record``
had written to runs/signoff.csv in the same clone.

5 Not checked
=============

The sign-off's DRC ran on 286 of the die's 1,426 windows, and the other
windows were not checked in this run. The SRAMs have typical-only views,
so their timing, power and IR figures are estimates. Glitch power is left
out, since the activity comes from a run without cell delays. The bench
took 51 s of CPU, over the 40 s that the sign-off gives as guidance for
the gate-level and mutant checks. The fast-corner hold margin (+2.3 ps) is
the smallest of any passing sign-off run, and the flow's own report reads
the same layout at +8.9 ps, so a later layout can miss it as signoff-12
did.
