.. ----------------------------------------------------------------------------
.. signoff-3.rst
.. First complete sign-off run, both modes
.. ----------------------------------------------------------------------------

=====================================================
Run signoff-3: complete sign-off of commit fb63f8c
=====================================================

1 Setting
=========

``signoff run signoff/pasilla_ldpc.toml -j 4 --record`` on the routed
layout of commit fb63f8c (the flow of route-2 with the new power grid of
commit 10973d3 and the sign-off configuration of commit aff4c31), from a
clean copy of that commit with its own build. It ran every check in both
modes, func and shift, at the slow, typical and fast corners, and ended
after 1 hour 56 minutes with the verdict below. Its figures are in
runs/signoff.csv, which the run wrote itself (``--record``).

    SIGNOFF FAIL pasilla_ldpc (not signed off): 25 passed; failed: ir;
    open: slack, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

2 Results
=========

Each check's result is listed below.

===========  ======  =====  ====================================================
Check        Result  Items  Finding
===========  ======  =====  ====================================================
lock         PASS    2/2
size         PASS    2/2    176,810 cells, buffers and ties aside
structure    PASS    7/7    13 unread inputs listed (reg_wdata[31:19])
placement    PASS    4/4
bench        PASS    19/19  11 runs, sector cycles 6,939 to 7,157
design       PASS    14/14
grid         PASS    7/7
coverage     PASS    3/3    98.571% lines, 97.128% branches
equiv        PASS    6/6    every output and register proved
lvs          PASS    7/7
rtl          PASS    7/7    74,409 of 74,457 registers proved, 48 on random runs
gatesim      PASS    22/22  both netlists, four seeds each
crossings    PASS    9/9    887 crossings, all listed
electrical   OPEN    10/13  slew at the slow corner in both modes, port buffers
parasitics   PASS    3/3
corners      PASS    11/11
slack        OPEN    39/42  shift-mode hold at all three corners
power        PASS    7/7    371.1 mW at TT on the aligned workload
exceptions   PASS    3/3    18 exceptions
sdc          PASS    27/27
clocks       PASS    22/22  clock pin slew 49.1 ps at TT (60 allowed)
constrained  PASS    19/19
macros       PASS    15/15
ir           FAIL    2/3    1.166% VDD, 1.021% VSS; only the stale open row failed
routing      PASS    6/6    0 violations, 0 opens, 0 shorts
mutants      PASS    2/2    28 of 30, 17 of 20 in control
drc          PASS    3/3    258 rules on 286 of 1,426 windows
goals        PASS    1/1    sector cycles 6,939 (7,372 allowed)
===========  ======  =====  ====================================================

The open misses, as the run printed them:

    fail slew/func/SS: 21 pins over; worst u_decoder.g_message[2].u_buffer.
      u_sign_gate.u_cell/SE 0.4331 ns (at most 0.32)
    fail port_buffers: 6 ports meet logic with no buffer or pad between:
      lane3_rst_n, reg_wdata[8], scan_in[3], scan_in[4], scan_in[5] and 1 more
    fail hold/shift/SS: -0.10524 ns (at least 0), scan_in[4] to
      u_decoder.g_cnu[28].u_cnu.delay[13][0]$_DFF_P_/SI; 19 of 153863
      endpoints miss
    fail hold/shift/TT: -0.079955 ns, 94 endpoints miss
    fail hold/shift/FF: -0.066403 ns, 127 endpoints miss

Every func check of slack passed: setup +26.1 ps at the slow corner, hold
+6.6 ps at the fast corner.

3 Causes and fixes
==================

- The slew misses are the clock gates' test enables on the test_mode net,
  which the flow held constant and so never buffered. The port misses are
  inputs whose buffers timing repair had bypassed, and scan inputs that the
  stitch joined after the buffers went in.
- The shift-mode hold misses run from the scan inputs into the first flop
  of each chain and into the lane registers, which the flow did not time
  in shift mode.
- The flow now repairs with both modes in one SDC, buffers the test_mode
  and scan_en nets, gives every input port a buffer, and balances a
  scan_clk branch to the lane muxes (commits f19872f, b2dad6e, 2a89846).
  The layout of route-3 passes the route check in both modes at both
  corners; its sign-off checks are in runs/signoff-4.rst.
- The ir row of the open list was stale and is removed (commit fb6e8ef).

4 Not checked
=============

DRC ran on the deck's draw of 286 windows of 1,426, and 176,758 markers in
11 rules that stock blocks break too were not judged. The SRAMs are black
boxes with their LEF pins, and their power is the requirements' figure.
