.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of the block's runs
.. ----------------------------------------------------------------------------

==================
Pasilla-LDPC runs
==================

Each run that decided something is listed below, with its record where it
has one. Slacks are at the slow corner with wires estimated from placement
and ideal clocks; hold is the worst of both corners. Overflow and DRC count
need routing and are not reached yet.

==========  =======  ==========  =========  ==========  ========  ========  ===  ===========  ==========================
Run         Commit   Stage       WNS (ps)   TNS (ps)    Hold      Overflow  DRC  Cells        Record
==========  =======  ==========  =========  ==========  ========  ========  ===  ===========  ==========================
synth-1     0fa88cc  synthesis   -242 est.  n/a         n/a       n/a       n/a  235,835      runs/synth-1.rst
place-1     f7843b5  placement   -188.1     -41,599     -6.2      n/a       n/a  188,296      runs/place-1.rst
==========  =======  ==========  =========  ==========  ========  ========  ===  ===========  ==========================

The cells column is the synthesized count. The place-1 row is the last
build of that record, on the RTL of commit 3edab8a with the flow of commit
f7843b5; the record also compares the adder-cell and scan-resizing
settings on earlier netlists.
