.. ----------------------------------------------------------------------------
.. signoff-12.rst
.. Sign-off of the straddle repair, hold missed, commit 67bda39
.. ----------------------------------------------------------------------------

======================================================================
Run signoff-12: sign-off of the straddle repair, commit 67bda39
======================================================================

1 Setting
=========

Commit 67bda39 holds the deskew repair of commit 3e2cbe0 (the actuator's
enable applied when the marks pair) and the bench of eighteen tests in
twelve runs. Its layout is a new flow run of that RTL with the flow and
settings of release 1.4. A clean clone ran ``make signoff`` with nothing
heavy beside it. The flow rebuilt the layout that the same flow had made
in the working checkout byte for byte (``3_6`` database md5 6c7d7cfd,
routed database e0265b71, final DEF c2ee074d, final netlist b9b0d605).

Before the sign-off, the flow's own reports on that layout gave 0 router
violations after the route and after the hold ECO, func setup +31.6 ps
slow and +119.3 ps fast, hold +3.5 ps fast and +25.3 ps slow, shift setup
+430.5 ps, and core_clk 359.1 ps (skew 51.6 ps slow, 54.4 ps fast) and
scan_clk 365.0 ps at the slow corner.

2 Result
========

The sign-off passed every check up to the slack check and failed that
one at the fast corner in both modes::

    FAIL  slack        40 of 42 items passed, 4009 s
        fail hold/func/FF: -0.001905 ns (at least 0), u_decoder.write_complement[526]$_DFF_P_/QN
             to u_decoder.g_post_bank[0].g_post_macro[4].u_sram.u_macro/wd_in[14];
             2 of 154005 endpoints miss, by 0.003658 ns in all

The run was stopped after this result, so the checks after it (sdc,
constrained, exceptions, clocks, routing, mutants, drc, goals) did not
run on this layout. The checks that had passed are listed below.

===========  ======  =====  ================================================
Check        Result  Items  Finding
===========  ======  =====  ================================================
lock         PASS    3/3
size         PASS    2/2
structure    PASS    7/7
design       PASS    14/14
placement    PASS    4/4
grid         PASS    7/7
equiv        PASS    6/6
coverage     PASS    3/3
bench        PASS    20/20  runs 53 s
lvs          PASS    7/7
crossings    PASS    9/9
rtl          PASS    7/7    48 compare points on random cycles, as before
power        PASS    7/7
macros       PASS    15/15
ir           PASS    2/2
gatesim      PASS    24/24
electrical   PASS    13/13
parasitics   PASS    3/3
slack        FAIL    40/42  hold at the fast corner, 2 SRAM data pins
corners      PASS    11/11
===========  ======  =====  ================================================

3 Cause and fix
===============

The two misses end at the write data pins of one posterior macro. The
flow's own fast-corner report gave the same two pins +3.5 and +3.9 ps,
the sign-off -1.9 and -1.8 ps, so its extraction reads about 5.5 ps less
hold slack on them. The next SRAM pins were at +5.3 and +6.5 ps in the
sign-off, and the first register pin at +2.6 ps. The hold ECO had left
+5.7 ps on these pins on estimated wires, and the detailed route of its
buffers took 2 ps of that.

===============================  ==========  ==========
Endpoint, fast corner            Flow        Sign-off
===============================  ==========  ==========
g_post_macro[4] wd_in[14]        +3.50 ps    -1.91 ps
g_post_macro[4], second pin      +3.93 ps    -1.83 ps
===============================  ==========  ==========

The hold ECO now gives the SRAM clock pins a hold uncertainty 6 ps above
the clock's (``ECO_SRAM_HOLD_MARGIN_PS``), so the repair leaves the SRAM
data and address pins that much more margin; the register pins keep the
margin of 5 ps. The layout of the next run, signoff-13, has this change.
