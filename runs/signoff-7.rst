.. ----------------------------------------------------------------------------
.. signoff-7.rst
.. Release run of the cts-5 layout: make signoff and handoff
.. ----------------------------------------------------------------------------

=====================================================
Run signoff-7: release run of commit 02af1b5
=====================================================

1 Setting
=========

A clean clone of commit 02af1b5 ran ``make signoff``, then ``make
handoff`` and ``make gray-record``. The mutant checks of runs mut0 to mut2
and a CI trial ran beside it on the same machine. ``make signoff`` built the flow from synthesis to GDS
(about 6 minutes at eight threads), ran ``signoff run
signoff/pasilla_ldpc.toml -j 4 --record`` in both modes at the slow,
typical and fast corners (1 hour 44 minutes), and then the project's own
checks on the same layout, 2 hours 6 minutes in all. The rebuilt layout is
the corrected run of cts-5: its final DEF (md5 c787dde7) and netlist (md5
edf89f91) are the same files byte for byte. The sign-off wrote its figures
to runs/signoff.csv.

    SIGNOFF PASS pasilla_ldpc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The bench, mutant and coverage checks of this run used the testbench of
commit 02af1b5. The tests added for the surviving mutants came after it
and change no layout input. They were judged by the same checks in run
mut2 on commit 5e63266 (runs/mutants-1.rst), and the CI trial of commit
64ad15c ran them again.

2 Results
=========

Each check's result is listed below.

===========  ======  =====  ==========================================================
Check        Result  Items  Finding
===========  ======  =====  ==========================================================
lock         PASS    2/2
size         PASS    2/2    176,810 cells, buffers and ties aside
design       PASS    14/14
structure    PASS    7/7    13 unread inputs listed (reg_wdata[31:19])
bench        PASS    20/20  12 runs, sector cycles 6,939 to 7,157
equiv        PASS    6/6    74,457 registers, 178 outputs, 4,414 macro inputs
coverage     PASS    3/3    98.571% lines, 97.128% branches
crossings    PASS    9/9    887 crossings
grid         PASS    7/7
lvs          PASS    7/7    0 opens of 221,955 nets, 0 shorts
rtl          PASS    7/7    48 of 227,963 compare points on 20,000 random cycles
placement    PASS    4/4
gatesim      PASS    24/24  12 runs on each netlist, four starts each
electrical   PASS    13/13  worst slew 303.3 ps at the slow corner (320 allowed)
parasitics   PASS    3/3
corners      PASS    11/11
slack        PASS    42/42  func setup +34.9 ps SS, +142.5 ps FF; hold +9.5 ps FF,
                            +23.1 ps SS; shift setup +403.2 ps SS
power        PASS    7/7    369.6 mW at TT on the aligned workload
macros       PASS    15/15
exceptions   PASS    3/3    18 exceptions, each with its reason
clocks       PASS    22/22  clock pin slew 44.0 ps at TT (60 allowed); port
                            registers within 30.1 ps of the mean
sdc          PASS    27/27
constrained  PASS    19/19
ir           PASS    2/2    1.161% VDD, 1.193% VSS (3% allowed)
routing      PASS    6/6    0 violations, opens or shorts
mutants      PASS    2/2    28 of 30, 17 of 20 in control, the same five survivors
drc          PASS    3/3    258 rules on 286 of 1,426 windows, 0 violations
goals        PASS    2/2    sector cycles 6,939 (7,372 allowed); die 138,789 um2
                            (138,790 allowed)
===========  ======  =====  ==========================================================

The worst setup path at the slow corner runs from the decoder's phase
register to a CNU delay line::

    setup/func/SS | 0.034892 ns (at least 0), u_decoder.u_control.q_phase[21]$_DFF_P_/QN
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
gray-report             PASS    worst bit 269.7 ps, worst spread 130.3 ps
clock-report            OPEN    core_clk 389.9 ps, scan_clk 397.3 ps at the slow
                                corner (380 ps), listed in signoff/pending
check-floorplan-routed  PASS    18 of 18, SLVT 1.47%, no M7 shape on a reserved
                                track
xprop                   PASS    RTL and synthesized netlist
scan-shift              PASS    32 of 32 chains, 74,447 flops, 2,925 cycles
======================  ======  ================================================

The clock report gives every clock at both corners (ps).

=========  ======  =========  ===============  ===============
Clock      Mode    Registers  Slow: insertion  Fast: insertion
                              and skew         and skew
=========  ======  =========  ===============  ===============
core_clk   func    73,477     389.9, 55.0      267.3, 51.1
rclk0      func    245        156.9, 5.9       93.9, 7.0
rclk1      func    245        127.8, 3.3       81.1, 5.8
rclk2      func    245        137.0, 9.0       86.1, 7.1
rclk3      func    245        160.4, 11.8      98.7, 6.2
scan_clk   shift   74,457     397.3, 59.7      269.8, 52.6
=========  ======  =========  ===============  ===============

The latest register of core_clk and scan_clk is
u_locator.u_window.quad_batch[7] at both corners. The SRAM clock pins
arrive from 338.1 to 365.6 ps on core_clk at the slow corner and from
225.3 to 248.5 ps at the fast corner.

3 Before and after
==================

The figures that changed from the route-3 layout, judged by its own checks
(route-3) and by the sign-off (signoff-6), are compared below.

==============================  ==================  ==================
Figure                          route-3, signoff-6  signoff-7 (cts-5)
==============================  ==================  ==================
sign-off verdict                PASS (signoff-6)    PASS
core_clk insertion slow / fast  389.8 / 267.6 ps    389.9 / 267.3 ps
core_clk skew slow / fast       50.6 / 51.4 ps      55.0 / 51.1 ps
scan_clk insertion slow / fast  396.6 / 269.8 ps    397.3 / 269.8 ps
scan_clk skew slow / fast       50.6 / 51.4 ps      59.7 / 52.6 ps
SRAM clock pins, slow           356.1 to 383.6 ps   338.1 to 365.6 ps
clock pin slew, TT              50.0 ps             44.0 ps
func setup, slow (sign-off)     +50.7 ps            +34.9 ps
func setup, slow (own check)    +44.9 ps            +29.2 ps
func hold, fast (sign-off)      +6.2 ps             +9.5 ps
shift setup, slow (sign-off)    +426.9 ps           +403.2 ps
Gray worst bit / spread, slow   290.6 / 135.9 ps    269.7 / 130.3 ps
IR drop VDD / VSS               1.171% / 1.173%     1.161% / 1.193%
power, TT                       369.9 mW            369.6 mW
placed cells                    219,109             217,629
SLVT share                      1.43% (3,140)       1.47% (3,196)
wire length                     2,511,690 um        2,504,376 um
run time of the sign-off        2 h 12 min          1 h 44 min
==============================  ==================  ==================

The SRAM leaf buffers of cts-5 brought the SRAM clock pins 18 ps earlier
and the clock pin slew down, and the scan_clk spine kept scan_clk's skew
within its bound. The latest register did not move, so the insertion of
both clocks stays where route-3 left it. Setup at the slow corner is
15.8 ps lower and still positive. Its cause was not traced.

4 Hand-off and Gray record
==========================

``make handoff`` then wrote the views below into build/handoff/ with their
manifest (1 minute 51 seconds). The LEF check found all 1,588 reserved M7
tracks clear by the layer's spacing and every one of the 406 ports with a
pin; the model check found 688 arcs at both corners and all 840
clock-to-output tables shorter at the fast corner than at the slow one.

======================  ===============  ========================================
View                    Size (bytes)     Note
======================  ===============  ========================================
pasilla_ldpc.gds        346,878,842      with filler cells
pasilla_ldpc.lef        136,739          reserved M7 tracks open
pasilla_ldpc.v          50,348,125
pasilla_ldpc_slow.lib   834,677          estimate (SRAMs typical only)
pasilla_ldpc_fast.lib   805,895          estimate (SRAMs typical only)
pasilla_ldpc_slow.spef  214,066,984
pasilla_ldpc_fast.spef  214,067,496
pasilla_ldpc_func.sdc   148,129
pasilla_ldpc_shift.sdc  159,895
======================  ===============  ========================================

``make gray-record`` rewrote runs/gray_report.rst. It names commit 02af1b5
"with uncommitted changes", which is runs/signoff.csv as the sign-off had
just written it, and the final database's SHA-256 (208029ca). All eight
buses pass at both corners; the worst bit is bit 0 of the lane 2 read
pointer at the slow corner (269.7 ps, 600 allowed), which also has the
widest spread (130.3 ps, 200 allowed).

5 Not checked
=============

As in signoff-6: DRC ran on 286 of 1,426 windows and did not judge the
176,303 markers of 13 rules that stock blocks break too; the SRAMs are
black boxes with typical-only timing and the requirements' power; 48
compare points of the rtl check rest on random cycles. The bench of this
run left five mutants alive; run mut2 answers them on the later commit.
