.. ----------------------------------------------------------------------------
.. place-2.rst
.. Placement after the core path fixes and the repair stage
.. ----------------------------------------------------------------------------

==================================================
Run place-2: placement within 5% of the period
==================================================

1 Setting
=========

``make place`` on commit 51166f3 (RTL of commit 0a7b0cb), eight threads.
Against place-1 three things changed, each found from the paths of
place-1 and of trial placements between the two.

- The flow's setup repair now runs on the legal placement (stage
  3_6_place_repair_timing) and its database is the placed one. place-1
  stopped after detailed placement, and the only timing repair before it
  ran at the floorplan without wires, so every scan flop still had the
  drive strength of the flop it replaced.
- The RTL paths that the repair could not mend were shortened: the LLR
  store's table selects and macro address, the output engine's port
  registers, the extraction's partial sums, the locator window's marks,
  and one phase register per group of eight CNUs in place of one for all
  96.
- Synthesis infers clock gates for enables shared by 16 bits or more, and
  the scan swap joins every gate's test enable to test_mode.

2 Cause and fix
===============

The same placement of place-1 (commit 7cfa704), given the repair alone,
went from -188.1 ps to -77 ps (TNS from -41,599 to -3,725 ps). The 119
endpoints left were nearly all the LLR store's macro address, where the
page table's select registers drove a 7-to-96 decode, a wide OR and the row
sum of the word map within one cycle. A trial with clock gates and the old
LLR store then ended at -224.6 ps: the repair takes a target that is far
out of reach as a sign to stop early, so with the address path at -250 ps
it left the deskew (-158 ps), extraction (-122 ps) and CNU phase paths
(-100 ps) unrepaired as well. With the LLR store rebuilt, the repair works
down the whole list.

The repair used xp cells, which the platform bars, because the flow's
repair stage sets no barred cells of its own. A hook now bars the same
cells there as in the other stages.

3 Results
=========

The figures below are read from ``build/flow/reports/place_dp.txt`` (before
the repair) and ``build/flow/reports/place.txt`` (after it).

=============================  ===============  ===============  ===============
Figure                         place-1          place-2, before  place-2, after
                                                repair           repair
=============================  ===============  ===============  ===============
synthesized cells              188,296          176,509          176,509
registers                      73,735           74,456           74,456
clock gates (inferred, RTL)    0, 145           476, 145         476, 145
instances                      220,943          208,524          208,142
worst setup slack, slow        -188.1 ps        -151.3 ps        -34.1 ps
total negative slack, slow     -41,599 ps       -18,587 ps       -660.5 ps
worst setup slack, fast        +115.0 ps        +99.3 ps         +151.5 ps
worst hold slack, slow / fast  +40.6 / -6.2 ps  +39.8 / -6.6 ps  +37.8 / +2.0 ps
utilization after placement    63.5 %           63.5 %           63.5 %
=============================  ===============  ===============  ===============

The worst endpoints after the repair are shown below.

::

    u_decoder.g_cnu[72].u_cnu.delay[0][1]$_DFF_P_/D       -34.13
    u_detector_0.g_llr[1].u_low.llr[1]$_DFF_P_/D          -32.28
    u_detector_0.g_llr[0].u_low.llr[1]$_DFF_P_/D          -30.44
    u_detector_0.g_llr[1].u_low.llr[2]$_DFF_P_/D          -29.83
    u_output.skid_select[0]$_SDFFE_PP0P_/D                -29.21

The worst slack is within 5% of the period (-42 ps). The repair reports
the enable of the output engine's clock gate as its own worst end
(-112 ps by its pessimistic wire estimate); clock gating checks get tighter
once the tree puts the gates ahead of their registers, so that path is
watched at the clock tree stage.

4 Not checked
=============

Clock tree, routing and extracted timing were not run on this placement.
