.. ----------------------------------------------------------------------------
.. signoff-8.rst
.. Release run of the cts-6 layout: make signoff, handoff and gray-record
.. ----------------------------------------------------------------------------

=====================================================
Run signoff-8: release run of commit d2f1cef
=====================================================

1 Setting
=========

A clean clone of commit d2f1cef ran ``make signoff``, then ``make
handoff`` and ``make gray-record``. ``make signoff`` built the flow from
synthesis to GDS with eight threads, ran ``signoff run
signoff/pasilla_ldpc.toml -j 4 --record`` in both modes at the slow,
typical and fast corners (1 hour 40 minutes), and then the project's own
checks on the same layout, 2 hours 3 minutes in all. The rebuilt layout is the
flow's run of cts-6: its final DEF (md5 39b160e9) and netlist (md5
9f137420) are the files of that run byte for byte, and its database before
the clock repair stage is that of cts-5 and signoff-7. The sign-off wrote
its figures to runs/signoff.csv.

    SIGNOFF PASS pasilla_ldpc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The testbench is the locked one (``signoff lock`` passes: 11 of 11
locked files unchanged, no pending row off the locked list); no bench
item failed, so tb/pending is not needed.

2 Results
=========

Each check's result is listed below.

===========  ======  =====  ==========================================================
Check        Result  Items  Finding
===========  ======  =====  ==========================================================
lock         PASS    3/3
size         PASS    2/2    176,810 cells, buffers and ties aside
design       PASS    14/14
structure    PASS    7/7    13 unread inputs listed (reg_wdata[31:19])
bench        PASS    20/20  12 runs, sector cycles 6,939 to 7,157
equiv        PASS    6/6    74,457 registers, 178 outputs, 4,414 macro inputs
coverage     PASS    3/3    98.653% lines, 97.215% branches
crossings    PASS    9/9    887 crossings
grid         PASS    7/7
lvs          PASS    7/7    0 opens of 221,953 nets, 0 shorts
rtl          PASS    7/7    48 of 227,963 compare points on 20,000 random cycles
placement    PASS    4/4
gatesim      PASS    24/24
electrical   PASS    13/13  worst slew 303.3 ps at the slow corner (320 allowed)
parasitics   PASS    3/3
corners      PASS    11/11
slack        PASS    42/42  func setup +34.9 ps SS, +142.5 ps FF; hold +9.5 ps FF,
                            +23.1 ps SS; shift setup +403.2 ps SS
power        PASS    7/7    369.7 mW at TT on the aligned workload
macros       PASS    15/15
exceptions   PASS    3/3    18 exceptions, each with its reason
clocks       PASS    22/22  clock pin slew 44.0 ps at TT (60 allowed); port
                            registers within 30.1 ps of the mean
sdc          PASS    27/27
constrained  PASS    19/19
ir           PASS    2/2    1.162% VDD, 1.199% VSS (3% allowed)
routing      PASS    6/6    0 violations, opens or shorts
mutants      PASS    2/2    29 of 30, 18 of 20 in control, survivors 22, 95 and 98
drc          PASS    3/3    258 rules on 286 of 1,426 windows, 0 violations
goals        PASS    2/2    sector cycles 6,939 (7,372 allowed); die 138,789 um2
                            (138,790 allowed)
===========  ======  =====  ==========================================================

The worst paths are those of signoff-7::

    setup/func/SS | 0.034903 ns (at least 0), u_decoder.u_control.q_phase[21]$_DFF_P_/QN
                    to u_decoder.g_cnu[40].u_cnu.delay[0][1]$_DFF_P_/D
    hold/func/FF  | 0.009467 ns (at least 0), u_decoder.g_cnu[41].u_cnu.old_signs[2]$_DFF_P_/QN
                    to u_decoder.g_cnu[44].u_cnu.old_signs[2]$_DFF_P_/SI

The own checks of ``make signoff`` gave the results below.

======================  ======  ================================================
Check                   Result  Finding
======================  ======  ================================================
route-drc               PASS    0 violations after the route and after the ECO
route-slack             PASS    func setup +29.2 ps slow, hold +9.5 ps fast;
                                shift setup +403.4 ps slow, hold +9.5 ps fast
gray-report             PASS    8 buses of 4 bits at both corners
clock-report            OPEN    core_clk 384.9 ps, scan_clk 392.3 ps at the slow
                                corner (380 ps), listed in signoff/pending
clock-polarity          PASS    150,208 clock pins at their clock's polarity
clock-power             PASS    clock network 29.81 mW of 270.65 mW of cells
check-floorplan-routed  PASS    18 of 18, SLVT 1.47%, no M7 shape on a reserved
                                track
xprop                   PASS    RTL and synthesized netlist
scan-shift              PASS    32 of 32 chains, 74,447 flops, 2,925 cycles
equiv-final             PASS    routed netlist proved equivalent
======================  ======  ================================================

The clock report gives every clock at both corners (ps).

=========  ======  =========  ===============  ===============
Clock      Mode    Registers  Slow: insertion  Fast: insertion
                              and skew         and skew
=========  ======  =========  ===============  ===============
core_clk   func    73,477     384.9, 49.9      267.0, 50.7
rclk0      func    245        156.9, 5.9       93.9, 7.0
rclk1      func    245        127.8, 3.3       81.1, 5.8
rclk2      func    245        137.0, 9.0       86.1, 7.1
rclk3      func    245        160.4, 11.8      98.7, 6.2
scan_clk   shift   74,457     392.3, 54.7      269.5, 52.2
=========  ======  =========  ===============  ===============

The latest register of core_clk and scan_clk is
u_locator.u_window.quad_batch[0] at both corners. The SRAM clock pins
arrive from 338.0 to 365.8 ps on core_clk at the slow corner and from
225.2 to 248.2 ps at the fast corner.

The budget of the latest path (run cts-6, section 7), before and after
the clock repair stage, slow corner (ps):

=====================  =====================  =====================
Stage                  cts-5 (signoff-7)      cts-6 (signoff-8)
=====================  =====================  =====================
port to mux            2.1                    2.1
mux AO22x2             30.6                   30.6
first branch BUFx12f   41.3                   41.3
trunk, two BUFx12f     48.5, 42.6             48.5, 42.6
region BUFx16f, BUFx2  61.5, 30.0             61.5, 30.0
clock gate ICGx1       22.3                   20.3
gated subtree          BUFx6f 76.4            BUFx8 76.6
leaf BUFx2             34.5                   31.4
latest register        389.9 (quad_batch[7])  384.9 (quad_batch[0])
=====================  =====================  =====================

3 Clock power
=============

``make clock-power`` on the sign-off's power of each instance (typical
corner, aligned workload), against the same on the cts-5 layout of run
signoff-7 (mW):

==============  =======  ======  ========  =========  =======  ======
Layout          Cells    Area    Internal  Switching  Leakage  Total
                         (um2)
==============  =======  ======  ========  =========  =======  ======
cts-5 network   3,834    568.1   7.69      22.05      0.07     29.81
cts-6 network   3,834    568.1   7.70      22.05      0.07     29.81
cts-5 all       n/a      n/a     203.67    63.48      3.50     270.65
cells
cts-6 all       n/a      n/a     203.68    63.48      3.50     270.65
cells
==============  =======  ======  ========  =========  =======  ======

The networks hold 3,208 SLVT buffers, 621 clock gates and 5 clock muxes
in both layouts. The sign-off's total of 369.7 mW adds the SRAMs' power
as the requirements state it.

4 Before and after
==================

The figures that changed from the cts-5 layout (signoff-7) are compared
below.

==============================  ==================  ==================
Figure                          signoff-7 (cts-5)   signoff-8 (cts-6)
==============================  ==================  ==================
sign-off verdict                PASS                PASS
core_clk insertion slow / fast  389.9 / 267.3 ps    384.9 / 267.0 ps
core_clk skew slow / fast       55.0 / 51.1 ps      49.9 / 50.7 ps
scan_clk insertion slow / fast  397.3 / 269.8 ps    392.3 / 269.5 ps
scan_clk skew slow / fast       59.7 / 52.6 ps      54.7 / 52.2 ps
SRAM clock pins, slow           338.1 to 365.6 ps   338.0 to 365.8 ps
clock pin slew, TT              44.0 ps             44.0 ps
func setup, slow (sign-off)     +34.9 ps            +34.9 ps
func hold, fast (sign-off)      +9.5 ps             +9.5 ps
shift setup, slow (sign-off)    +403.2 ps           +403.2 ps
Gray worst bit / spread, slow   269.7 / 130.3 ps    269.7 / 130.3 ps
IR drop VDD / VSS               1.161% / 1.193%     1.162% / 1.199%
power, TT                       369.6 mW            369.7 mW
clock network power, TT         29.81 mW            29.81 mW
placed cells                    217,629             217,627
wire length                     2,504,376 um        2,504,620 um
global route, last pass         352 edges over      352 edges over
run time of the sign-off        1 h 44 min          1 h 40 min
==============================  ==================  ==================

The clock repair stage grew four tree buffers; setup and hold at the
sign-off are those of signoff-7 to the tenth of a picosecond, because the
worst paths do not pass those buffers, and the power rose by 6 uW.

``make handoff`` then wrote the hand-off views of the same database (GDS,
LEF, netlist, SPEF and Liberty models at both corners, one session a
corner, SDC of both modes) and passed its LEF check (406 pins, all 1,588
reserved M7 tracks open) and model check (688 arcs at both corners, 840
clock-to-output tables shorter at fast than at slow). ``make gray-record``
wrote runs/gray_report.rst (8 buses, both corners pass; worst bit 269.7
ps and worst spread 130.3 ps, both on lane 2's read pointer at the slow
corner). The record names the commit "with uncommitted changes": the only
changed file in the clone was runs/signoff.csv, which the sign-off had
just written.

5 Not checked
=============

The sign-off's DRC ran on 286 of the die's 1,426 windows, as in every
earlier run. The SRAMs have typical-only views, so their timing, power
and IR figures are estimates. The block is not signed off by the
requirements' definition, because the clock report stays open.
