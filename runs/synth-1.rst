.. ----------------------------------------------------------------------------
.. synth-1.rst
.. First synthesis of the full-size block
.. ----------------------------------------------------------------------------

=========================================
Run synth-1: first synthesis at full size
=========================================

1 Setting
=========

The first complete RTL (96 CNUs, all 26 macros) was synthesized at the slow
corner (SS, RVT and LVT cells, 833 ps on core_clk) with the project's
synthesis script, registers kept by name and equal polarity, the units kept
as modules for the count, and no inferred clock gates. The count per unit
is shown below.

====================  =======  =======  ==========
Unit                  Cells    Flops    Area (um2)
====================  =======  =======  ==========
u_decoder             117,095  52,609   22,027
u_detector_0, _1      66,176   14,282   9,543
u_llr_store           28,204   12,881   5,297
u_deskew_0, _1        7,968    1,916    1,224
u_locator             5,838    1,321    853
u_output              4,922    1,492    771
u_lane_rx_0 .. _3     3,101    1,184    581
u_reg_port            1,177    331      180
other (muxes, syncs)  1,354    20       74
total                 235,835  86,036   40,548
====================  =======  =======  ==========

2 Findings
==========

The count is 2.8 times the requirements' estimate of 85,000 instances and
more than twice the sign-off machine's ceiling of about 110,000 cells in one
level. The flops alone (86,036) exceed the plan's estimate of 56,000 by half.

- The decoder holds 52,609 flops. The Q delay lines (96 x 31 x 9 bits,
  26,784 flops) and three 46-bit messages per CNU set most of it. The Q
  delay line is the price of one edge per cycle per CNU at 96 CNUs, which
  the throughput needs (section 7 of the specification).
- Each detector holds four window engines with two add-compare-select units
  each and four window stores, about 33,000 cells. The plan's budget for all
  other units together was 12,000 flops.
- The LLR store's page tables (5,184 flops) and collection buffers (3,072)
  are as planned; its other 4,600 flops are staging.

The synthesis estimate misses 833 ps by 242 ps on the path from bm_ready to
the output engine's request register.

3 Actions
=========

- Area passes on the decoder (target 85,000 cells) and the detectors (target
  12,000 cells each), keeping the function bit-exact.
- Clock gates inferred by synthesis for registers with a load enable.
- The bm_ready path in the output engine is cut by a register stage.
- The planned size is corrected from the count after these passes.

Not run: placement of this netlist.

Command: ``make synth`` equivalent with 4 threads, on the RTL as first
integrated, before the area passes that commit acf4803 holds. That earlier
RTL is not kept in the history, so this count cannot be rebuilt from the
repository.
