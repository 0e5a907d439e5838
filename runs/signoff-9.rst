.. ----------------------------------------------------------------------------
.. signoff-9.rst
.. Release runs of the cts-7 layout: make signoff on three commits, then
.. make handoff and make gray-record
.. ----------------------------------------------------------------------------

======================================================================
Run signoff-9: release runs of commits cabdba7, 495d211 and 1525896
======================================================================

1 Setting
=========

A clean clone of commit cabdba7, the flow of run cts-7's corrected run,
ran ``make signoff`` first (the first run). It rebuilt the corrected run's
layout byte for byte (``3_6`` database md5 08f9adc5, as in cts-6; routed
database md5 6761fb6a, as in the trial), and every own check passed, the
clock report among them, but the sign-off ended with SIGNOFF FAIL on one
item of its DRC::

    fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two
    opposite sides : 11nm' at (82.99, 453.14) in pasilla_ldpc, (88.37,
    453.14) in pasilla_ldpc; stock blocks have none

Both cuts are the last V7 cuts of M7 supply straps at the top of the die:
each M7 strap ends at the edge of the last M8 strap that it crosses, which
reaches 0.1 um past the core there, and the cut had 4 nm of M7 beyond it.
The grid is that of every earlier layout; the deck checks 286 of the die's
1,426 windows, and the earlier runs' windows had not reached these straps.
Commit 495d211 draws each M7 strap on to 16 nm past a V7 cut that lies
closer than that to its end (56 strap ends, all at the top), in the final
stage on the routed database, so that placement and routing stay as they
were. Running the straps to the die's edge in the grid stage instead
(trial p1) moved the placement, and its clock trees ended 11 ps later
(runs/cts-7.rst, section 10).

A clean clone of commit 495d211 then ran ``make signoff`` (the second
run). It rebuilt the same databases up to the fill stage byte for byte
(routed database md5 6761fb6a, final netlist md5 999636cd); its final DEF
(md5 581dbc12) differs from the first run's by the 56 strap ends. Its
sign-off was killed for lack of memory after 20 minutes (lock, size,
design, structure, equiv, grid, bench and coverage had passed), because
two DRC runs of the sign-off (``--only drc``) ran beside it; its own
checks then ran to their end, and all passed but clock-power, which found
no power of each instance. The DRC alone (``signoff run --only drc``, its
own output folder, three cores) on a build with the same final DEF (md5
581dbc12) passed: 0 violations on 258 rules, on the same 286 windows as
the first run, which hold the two failing cuts. With another draw of
windows (``--seed 2``) on the first run's GDS, the deck found one more
cut of the same fault, at (152.88, 453.14), and no other rule.

The release run is the third: a clean clone of commit 1525896, whose flow
inputs are those of 495d211 (the commits between change records and
documents only), ran ``make signoff`` with nothing else running on the
machine (2 h 03 min wall time, at most 29.1 GB resident). It rebuilt the
layout byte for byte (``3_6`` md5 08f9adc5, routed database md5 6761fb6a,
final DEF md5 581dbc12, final netlist md5 999636cd; GDS md5 8395aaf7),
and the sign-off ended::

    SIGNOFF PASS pasilla_ldpc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every own check of ``make signoff`` passed too, and ``make`` exited 0.
The same clone then ran ``make handoff`` and ``make gray-record``
(section 5). The sign-off wrote its figures to runs/signoff.csv; they are
equal to the first run's, which the file already held, so it did not
change.

The testbench is the locked one (``signoff lock`` passes: 11 of 11
locked files unchanged, no pending row off the locked list); no bench
item failed, so tb/pending is not needed.

2 Results
=========

Each check's result in the release run (1525896) is listed below. The
first run (cabdba7) gave the same results and figures, except the DRC,
which failed there (``3/4``, V7.M7.EN.1 on two cuts, section 1).

===========  ======  =====  ==========================================================
Check        Result  Items  Finding
===========  ======  =====  ==========================================================
lock         PASS    3/3
size         PASS    2/2    176,810 cells, buffers and ties aside
design       PASS    14/14
structure    PASS    7/7    13 unread inputs listed (reg_wdata[31:19])
bench        PASS    20/20  12 runs, sector cycles 6,939 aligned
equiv        PASS    6/6    74,457 registers, 178 outputs, 4,414 macro inputs
coverage     PASS    3/3    98.653% lines, 97.215% branches
crossings    PASS    9/9    887 crossings
grid         PASS    7/7
lvs          PASS    7/7    0 opens of 221,517 nets, 0 shorts
rtl          PASS    7/7    74,409 of 74,457 registers proved, 48 on random runs
placement    PASS    4/4
gatesim      PASS    24/24
electrical   PASS    13/13  worst slew 316 ps at the slow corner (320 allowed)
parasitics   PASS    3/3
corners      PASS    11/11
slack        PASS    42/42  func setup +48.2 ps SS, +149.3 ps FF; hold +8.3 ps FF,
                            +22.8 ps SS; shift setup +415.9 ps SS
power        PASS    7/7    370.5 mW at TT on the aligned workload
macros       PASS    15/15
exceptions   PASS    3/3    18 exceptions, each with its reason
clocks       PASS    22/22  clock pin slew 44.5 ps at TT (60 allowed); port
                            registers within 25.8 ps of the mean
sdc          PASS    27/27
constrained  PASS    19/19
ir           PASS    2/2    1.147% VDD, 1.168% VSS (3% allowed)
routing      PASS    6/6    0 violations, opens or shorts
mutants      PASS    2/2    29 of 30, 18 of 20 in control
drc          PASS    3/3    0 violations on 258 rules, 286 of 1,426 windows
goals        PASS    2/2    sector cycles 6,939 (7,372 allowed); die 138,789 um2
===========  ======  =====  ==========================================================

The worst paths::

    setup/func/SS | 0.048213 ns (at least 0), u_decoder.u_control.q_phase[12]$_DFF_P_/QN
                    to u_decoder.g_cnu[28].u_cnu.delay[0][2]$_DFF_P_/D
    hold/func/FF  | 0.008291 ns (at least 0), u_decoder.write_complement[564]$_DFF_P_/QN
                    to u_decoder.g_post_bank[1].g_post_macro[4].u_sram.u_macro/wd_in[52]

The own checks of ``make signoff`` gave the results below in the first
and the release run (the same figures). In the second run all passed but
clock-power, which reads the sign-off's power of each instance and found
none, since that sign-off had been killed.

======================  ======  ================================================
Check                   Result  Finding
======================  ======  ================================================
route-drc               PASS    0 violations after the route and after the ECO
route-slack             PASS    func setup +46.6 ps slow, hold +8.6 ps fast;
                                shift setup +416.4 ps slow, hold +8.6 ps fast
gray-report             PASS    8 buses of 4 bits at both corners
clock-report            PASS    core_clk 372.7 ps, scan_clk 378.4 ps at the slow
                                corner (380 ps), skew 54.1 ps (60 ps)
clock-polarity          PASS    150,208 clock pins at their clock's polarity
clock-power             PASS    clock network 30.07 mW of 271.48 mW of cells
check-floorplan-routed  PASS    18 of 18, SLVT 1.76%, no M7 shape on a reserved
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
core_clk   func    73,477     372.7, 54.1      260.8, 48.0
rclk0      func    245        147.2, 9.1       91.1, 9.2
rclk1      func    245        120.2, 7.9       79.3, 7.9
rclk2      func    245        131.1, 9.4       84.7, 9.0
rclk3      func    245        152.9, 11.7      96.4, 7.2
scan_clk   shift   74,457     378.4, 54.1      263.1, 48.0
=========  ======  =========  ===============  ===============

The latest register of core_clk and scan_clk is
``u_llr_store.hard_pair_q[5]`` at the slow corner and
``u_llr_store.hard_pair_q[1]`` at the fast one, behind the LLR store's
hard-decision gate. The SRAM clock pins arrive from 333.8 to 355.8 ps on
core_clk at the slow corner and from 223.8 to 244.6 ps at the fast
corner. The budget of the latest path is in runs/cts-7.rst, section 7.

3 Clock power
=============

``make clock-power`` on the sign-off's power of each instance (typical
corner, aligned workload), against the cts-6 layout of run signoff-8
(mW; area in um2):

==============  =======  ======  ========  =========  =======  ======
Layout          Cells    Area    Internal  Switching  Leakage  Total
==============  =======  ======  ========  =========  =======  ======
cts-6 network   3,834    568.1   7.70      22.05      0.07     29.81
cts-7 network   3,828    567.7   7.88      22.10      0.09     30.07
cts-6 all       n/a      n/a     203.68    63.48      3.50     270.65
cells
cts-7 all       n/a      n/a     204.31    63.65      3.52     271.48
cells
==============  =======  ======  ========  =========  =======  ======

The new network holds 3,202 SLVT buffers, 621 SLVT clock gates and 5 SLVT
clock muxes. The sign-off's total of 370.5 mW adds the SRAMs' power as the
requirements state it.

4 Before and after
==================

The figures that changed from the cts-6 layout (signoff-8) are compared
below.

==============================  ==================  ==================
Figure                          signoff-8 (cts-6)   signoff-9 (cts-7)
==============================  ==================  ==================
sign-off verdict                PASS                PASS (release run)
core_clk insertion slow / fast  384.9 / 267.0 ps    372.7 / 260.8 ps
core_clk skew slow / fast       49.9 / 50.7 ps      54.1 / 48.0 ps
scan_clk insertion slow / fast  392.3 / 269.5 ps    378.4 / 263.1 ps
scan_clk skew slow / fast       54.7 / 52.2 ps      54.1 / 48.0 ps
rclk insertion, slow            at most 160.4 ps    at most 152.9 ps
SRAM clock pins, slow           338.0 to 365.8 ps   333.8 to 355.8 ps
clock pin slew, TT              44.0 ps             44.5 ps
func setup, slow (sign-off)     +34.9 ps            +48.2 ps
func hold, fast (sign-off)      +9.5 ps             +8.3 ps
shift setup, slow (sign-off)    +403.2 ps           +415.9 ps
Gray worst bit / spread, slow   269.7 / 130.3 ps    273.5 / 123.5 ps
IR drop VDD / VSS               1.162% / 1.199%     1.147% / 1.168%
power, TT                       369.7 mW            370.5 mW
clock network power, TT         29.81 mW            30.07 mW
SLVT cells                      3,196 (1.47%)       3,815 (1.76%)
placed cells                    217,627             217,191
wire length                     2,504,620 um        2,502,860 um
global route, first and last    416, 352 edges      277, 266 edges
pass                            over                over
hold buffers of the clock tree  4,724               4,668
stage
==============================  ==================  ==================

The Gray figures are those of the release run's ``make gray-report`` and
of runs/gray_report.rst, which ``make gray-record`` wrote from the same
database.

5 Hand-off views and Gray record
================================

In the release clone, ``make handoff`` wrote the hand-off views of the
final database (manifest: commit 1525896, database SHA-256 3eee1aff...):
GDS, LEF, netlist, SPEF and Liberty models at both corners, one session a
corner from the functional constraints without the port driver, and the
SDC of both modes. Its checks passed::

    PASS pins: 406 ports, 406 signal pins, supplies VDD, VSS
    PASS reserved-tracks: 1588 tracks of M7 at 0.144 + n x 0.192 um, 1588
         obstructions and pins on the layer, 1588 tracks clear of them by 0.032 um
    PASS cover: 23804 M7 shapes of the block under 1588 obstructions
    PASS pins slow: pasilla_ldpc_slow, 406 pins, 688 arcs
    PASS pins fast: pasilla_ldpc_fast, 406 pins, 688 arcs
    PASS corner order: 840 clock-to-output tables compared, 840 shorter at
         fast than at slow

The models' extremes (ps), as the model check reports them:

==========================  =========================  =========================
Figure                      Slow                       Fast
==========================  =========================  =========================
clock to output, latest     807.8 (scan_out[13],       562.6 (scan_out[28],
                            core_clk)                  core_clk)
clock to output, earliest   376.0 (scan_out[3],        209.1 (scan_out[3],
                            rclk3)                     rclk3)
setup, largest              145.2 (lane2_data[19])     46.3 (lane2_data[19])
hold, largest               239.6 (bm_ready)           172.5 (bm_ready)
==========================  =========================  =========================

The 48 ports without arcs are the 13 unread register-port data bits, the
scan inputs, scan_clk, scan_en and test_mode, whose timing is that of
shift mode (SDC of both modes).

``make gray-record`` then wrote runs/gray_report.rst (commit 1525896,
database SHA-256 3eee1aff...): 8 buses of 4 bits pass at both corners;
the worst bit is 273.5 ps (lane 2 read pointer, slow corner, 600 ps
allowed) and the worst spread 123.5 ps (lane 3 read pointer, slow corner,
200 ps allowed).

6 Not checked
=============

The sign-off's DRC runs on 286 of the die's 1,426 windows. The DRC alone
with the other draw (``signoff run --only drc --seed 2``, its own output
folder, three cores, beside the hand-off) passed on the release GDS: 0
violations on 258 rules in 286 windows. That seed's draw had found the
third cut on the first run's GDS; whether it drew the same windows on
both was not checked. The rest of the die's windows were not checked.
The SRAMs have typical-only views, so their timing, power and IR figures
are estimates. The hand-off models leave out exceptions given with -to
or -through, so their arcs to scan_out and to the register port's
outputs are tighter than the constraints.
