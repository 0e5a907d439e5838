.. ----------------------------------------------------------------------------
.. signoff-2.rst
.. Second sign-off run, stopped by lack of memory
.. ----------------------------------------------------------------------------

==========================================
Run signoff-2: sign-off of commit 806cc6f
==========================================

1 Setting
=========

``signoff run signoff/pasilla_ldpc.toml -j 4 --record`` on the routed
layout of commit 806cc6f (the route-2 flow with the hold ECO), started at
19:50. A layout run of eight threads and a scan shift build ran beside it.
After 61 minutes the kernel stopped the run's own process, which then held
29 GB, for lack of memory, so the run has no verdict and wrote no record.

2 Results
=========

The checks below had ended when the run was stopped.

===========  ======  =====  ==================================================
Check        Result  Items  Finding
===========  ======  =====  ==================================================
lock         PASS    2/2
size         PASS    2/2    176,810 cells, buffers and ties aside
placement    PASS    4/4
structure    OPEN    5/6    13 unread inputs: reg_wdata[31:19]
design       PASS    14/14
grid         PASS    7/7
equiv        FAIL    6/7    every point proved; the open row was stale
bench        PASS    19/19  11 runs
coverage     PASS    3/3
crossings    FAIL    9/10   887 crossings, all listed; the open row was stale
rtl          FAIL    7/8    74,409 of 74,457 registers proved, the other 48
                            on 64 random runs; the open row was stale
power        PASS    7/7    371 mW at TT on the aligned workload, without
                            SRAM power
gatesim      PASS    22/22  every run on both netlists, four seeds
macros       PASS    15/15
lvs          PASS    7/7    0 opens in 220,961 nets, 0 shorts
===========  ======  =====  ==================================================

A check fails when an open row lists it and nothing under it fails, so
equiv, crossings and rtl failed only on their stale rows.

3 Fixes made
============

- reg_wdata[31:19] are listed as unread inputs, with the register map as
  the reason (commit aff4c31); structure then passed 7 of 7 on this layout
  (``--only structure``).
- The rows of equiv, crossings, structure and rtl were removed, and the
  requirements' SRAM power entered the configuration (commits aff4c31 and
  fb63f8c).
- The scan shift simulation ran on this layout's routed netlist beside the
  sign-off (``make scan-shift``): 32 of 32 chains shifted, 74,447 scan
  flops, 2,925 cycles of scan_clk.

4 Not checked
=============

Mutants, DRC, routing, the timing groups, electrical, IR drop and the
record did not end. The next run judged the layout with the new power grid
(runs/signoff-3.rst).
