.. ----------------------------------------------------------------------------
.. signoff-4.rst
.. Sign-off checks of the route-3 layout
.. ----------------------------------------------------------------------------

================================================
Run signoff-4: the route-3 layout, in part
================================================

1 Setting
=========

``signoff run signoff/pasilla_ldpc.toml --only slack,electrical,clocks,
sdc,constrained,exceptions,parasitics,corners,equiv,structure,placement,
grid,macros,routing -j 4`` on the routed layout of route-3 (flow of commit
2a89846), from a clean copy of commit 5b9a84f with that build, started at
23:22. These are the checks that the changes since signoff-3 could move.
A run with --only is no sign-off and writes no record. It ended after
1 hour 8 minutes:

    SIGNOFF FAIL pasilla_ldpc (not signed off): 12 passed; failed: slack,
    electrical; not run: lock, design, bench, coverage, mutants, gatesim,
    size, rtl, crossings, frozen, antenna, power, ir, drc, lvs, ...

2 Results
=========

Each check's result is listed below.

===========  ======  =====  ====================================================
Check        Result  Items  Finding
===========  ======  =====  ====================================================
placement    PASS    4/4
structure    PASS    7/7
equiv        PASS    6/6    every output and register proved against the
                            synthesized netlist
grid         PASS    7/7
macros       PASS    15/15
electrical   FAIL    13/14  every slew, capacitance and port item passed
parasitics   PASS    3/3
slack        FAIL    42/43  every setup, hold and pulse item passed
corners      PASS    11/11
exceptions   PASS    3/3
clocks       PASS    22/22  clock pin slew 50.0 ps at TT (60 allowed), port
                            skew at most 33.3 ps
sdc          PASS    27/27
constrained  PASS    19/19
routing      PASS    6/6    0 violations, 0 of 223,433 signal nets open,
                            0 shorts
===========  ======  =====  ====================================================

electrical and slack failed only on their open rows, which no longer had
a miss under them and are removed. The sign-off's worst slacks, in ps:

======  ======  ============  ============
Mode    Corner  Setup         Hold
======  ======  ============  ============
func    SS      +50.7         +25.2
func    TT      +105.1        +15.0
func    FF      +121.6        +6.2
shift   SS      +663.6        +25.2
shift   TT      +720.1        +15.0
shift   FF      +750.5        +6.2
======  ======  ============  ============

The worst slew at the slow corner is 296.7 ps (320 allowed), and no input
port meets logic without a buffer.

3 Not checked
=============

The function checks (bench, gatesim, coverage, mutants), rtl, crossings,
power, IR drop, DRC and LVS were not run on this layout. They passed on
the layout of signoff-3, which has the same RTL, synthesized netlist and
power grid; the route-3 layout adds clock, port and hold buffers, which
those checks have not seen.
