.. ----------------------------------------------------------------------------
.. signoff-1.rst
.. First complete sign-off run on the routed block
.. ----------------------------------------------------------------------------

=============================================
Run signoff-1: first sign-off of the layout
=============================================

1 Setting
=========

``signoff run signoff/pasilla_ldpc.toml -j 4 --record`` on the routed
layout of route-1 (RTL of commit 7bc63c2, flow of commit e923b4b), started
at 15:39. A first start with all cores was stopped after ten minutes,
when the run's own process held 18 GB and the machine had 2 GB left; four
cores kept it within memory (about 21 GB for the run's process and up to
four tool sessions of 4 to 5 GB). The working copy had no lock folder
beside it, so lock reported N/A; CI checks the lock on every landing.

2 Results
=========

The checks below had reported after 2 hours 35 minutes, in the order of
their ending. The run was then stopped, after 2 hours 37 minutes and with
DRC at 244 of 286 windows, to leave the machine to a CI run of the
landing. DRC, mutants, routing, goals, faults and record did not end, so
the run has no verdict and runs/signoff.csv was not written.

===========  ======  =====  ==================================================
Check        Result  Items  Finding
===========  ======  =====  ==================================================
size         PASS    2/2
placement    PASS    4/4
design       PASS    14/14
grid         PASS    7/7
coverage     PASS    3/3
bench        PASS    16/16  sector cycles 6,939
power        PASS    7/7
gatesim      PASS    16/16
parasitics   PASS    3/3
corners      PASS    11/11
macros       PASS    15/15
lvs          PASS    7/7
exceptions   PASS    3/3
clocks       PASS    22/22
sdc          PASS    27/27
constrained  PASS    19/19
structure    FAIL    4/6    not yet read in detail
crossings    FAIL    1/2    no crossing was listed (888 unlisted); the
                            entries are in the configuration since
                            commit 250cc37
equiv        FAIL    5/6    register u_llr_store.u_page_pool.free_map[299],
                            see below
electrical   FAIL    10/13  slew 352 ps against 320 ps at the test enable of
                            clock gates, on the test_mode net
slack        FAIL    38/42  hold: func fast -7.4 ps, shift slow -192.4 ps,
                            typical -110.5 ps, fast -66.3 ps
rtl          FAIL    5/6    not yet read in detail
ir           FAIL    0/2    the analysis reads a drop of 154% on VDD, which
                            points at the supply sources or an unjoined part
                            of the grid rather than at a real drop
antenna      N/A            the kit has no antenna rules
===========  ======  =====  ==================================================

The setup slack was positive in both modes at all three corners.

3 Causes found and fixes made
=============================

- free_map[299] of the page pool is a constant bit that synthesis ties to
  the same tie-low net as the scan_out ports. The scan stitch moved the
  port and left the net with its port name, so the sign-off took the
  constant for the port, which the stitch had connected to chain 0. The
  stitch now renames that net (commit a84a70d).
- The func-mode hold misses at the fast corner are repaired by the hold ECO
  of route-2 (+6.0 ps in the route check).
- The shift-mode hold misses come from scan_clk's unbalanced branch to the
  lane clock muxes (runs/route-1.rst) and stay open.
- The slew at the clock gates' test enables comes from joining all 621 gates
  to the test_mode port in the scan swap; the net needs a buffer tree as
  scan_en has. Open.
- The supply analysis needs the bumps as power sources and a check that
  every part of the grid is joined. Open.

4 Not checked
=============

This run judged route-1, not route-2. DRC, mutants, routing and the record
of figures did not end; a complete run on the current layout, which at
four cores takes more than three hours at this size, is the next step.
