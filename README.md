# pasilla_ldpc

`pasilla_ldpc` is the soft LDPC decoder block of a dual-actuator hard-disk
read channel, in ASAP7. It receives four reader lanes on their own
recovered clocks (375 to 750 MHz), pairs and combines them into two actuator
streams, detects soft bits with two 8-state max-log-MAP detectors, and
decodes 36,864-bit sectors with a layered min-sum decoder of 96 check-node
units and a defect locator, at 1.2 GHz. Hard decisions and a status word go
to the buffer manager; a four-phase register port gives access to the
configuration and counters. The block is flat and holds 26 SRAM macros.

![routed block](doc/images/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, registers and handshakes are in [doc/interface.rst](doc/interface.rst),
the signals between units in [doc/units.rst](doc/units.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst), what chip
integration needs in [doc/integration.rst](doc/integration.rst), and the
release in [doc/release_notes.rst](doc/release_notes.rst).

## Status

The block is routed at full size, streamed to GDS, signed off and handed
off as the views of `make handoff`. The RTL was frozen as of commit
7bc63c2; after release 1.3 the freeze was lifted for four repairs of
faults seen at the ports (a deskew store holding exactly 64 samples,
status-only results behind a held port and their order, elastic buffer
pointers after close resets) and one repair of the last of them (commit
c99e49a), and after release 1.4 for one more: a sector whose marks
straddle a change of its actuator's enable is now paired or dropped whole
and sets no slip bit (commit 3e2cbe0). The core keeps the outline of the
frozen netlist, a 2:3 outline with the west edge long, 304.884 x 455.220
um (0.1388 mm2); the repaired netlist fills 58.02% of it at the start. The
block is flat, so no timing across a hierarchy is needed.

The repaired block is signed off by the requirements' definition. Its
layout is a new flow run of the RTL of commit 3e2cbe0 with the flow of
commit 86c68ae. A clean checkout of commit
86c68ae ran `make signoff` (run signoff-13): the flow rebuilt that layout
byte for byte, the sign-off printed SIGNOFF PASS with 28 checks passed and
none failed, and every own check of `make signoff` passed, the clock
report among them: core_clk ends at 359.3 ps and scan_clk at 365.2 ps at
the slow corner (380 ps allowed), with 51.5 ps of skew (54.8 ps at the
fast corner). `make handoff` and `make gray-record` ran in the same clone.
The first sign-off of this layout (run signoff-12, commit 67bda39) missed
hold at the fast corner by 1.9 ps on two SRAM data pins, which the
flow's own extraction read 5.5 ps higher; the hold ECO now leaves the
SRAM pins 6 ps more margin (commit 86c68ae, runs/signoff-12.rst). The
commits after 86c68ae add unit-test cases of the repair, records and
documents; none of them changes an input of the flow or of the
sign-off. The one row in signoff/pending is the cell count (177,944
synthesized cells against about 85,000). Each figure below names the
commit and run that gave it; runs are recorded in [runs/](runs/runs.rst).

| Target | Goal | Result | Commit, run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, none failed; every own check of `make signoff` passes | 86c68ae, signoff-13 |
| Testbench | every run passes | 18 tests in 12 runs pass (20 of 20 bench items); the four tests of the repairs after release 1.3 fail on its RTL, the two later reset trials on the RTL before c99e49a, and the two straddle tests on the RTL of release 1.4 | 86c68ae, signoff-13 |
| Sector throughput | at most 7,372 cycles | 6,939 aligned, 7,157 half-offset | 86c68ae, signoff-13 |
| Locator rounds under full load | admitted from free pages, no data lost, other sectors within 7,372 cycles | round 1 admitted for 3 iterations and refused at the 4th (16 free pages, 18 needed), status budget (0x8532); no overrun; other sectors 7,181 cycles at most | 9d16acb, `scripts/bench.sh` (full_load_locator); passes in the bench check of signoff-13 |
| Lane-clock sweep | 375 to 750 MHz, offsets 0 to 31, fills within 50,000 cycles, no overflow | every lane 374.95 to 750.19 MHz; fills 0 to 1 (WATER), writer side 3; overflow 0; 4 sectors equal to the model; every offset 0 to 31 applied at a mark in the offset run, 32 sectors equal to the model | 6b2e12a, signoff-6 (`make lane-sweep-report`, runs/lane_sweep.rst); da07a15, `make offset-sweep` (runs/offset_sweep.rst) |
| Mutants | 85% of all, 70% in control | 28 of 30 (93.3%) and 17 of 20 (85.0%); of the five survivors, three are shown equal by proofs and two caught by unit testbenches | 86c68ae, signoff-13; 6be3835, mutants-2 |
| Coverage | 90% of lines and branches | 98.685% lines, 97.277% branches | 86c68ae, signoff-13 |
| Cell count | about 85,000 planned | 177,944 synthesized cells with the 26 macros (177,918 without, the sign-off's count), 74,572 flops (open); planned size corrected to about 178,000 | 3e2cbe0 RTL, 86c68ae, signoff-13 |
| CNU count | 32 to 128, throughput met | 96 | all |
| Setup after placement, slow corner | -42 ps or better (5% of 833 ps) | -34.1 ps, TNS -660.5 ps | 51166f3, place-2 |
| Starting utilization | 58% | 58.02% of the frozen outline | 86c68ae, signoff-13 |
| Outline | 2:3, west edge long, die at most 138,790 um2 | core 300.564 x 450.900 um, die 304.884 x 455.220 um (138,789 um2), the outline of the frozen netlist | 86c68ae, signoff-13 |
| Router violations | none | 0 in route, clock repair and ECO; the sign-off's routing check finds 0 opens of 224,681 nets, 0 shorts, 0 violations | 86c68ae, signoff-13 |
| Setup, routed, extracted | positive in both modes | func +35.7 ps slow, +140.3 ps fast; shift +727.1 ps slow | 86c68ae, signoff-13 |
| Hold, routed, extracted | positive in both modes | func and shift +2.3 ps fast, +22.8 ps slow | 86c68ae, signoff-13; the first sign-off of this layout missed by 1.9 ps (signoff-12) |
| Clock insertion delay | 380 ps or less | core_clk 359.3 ps slow, 252.0 ps fast; scan_clk 365.2 ps slow, 254.5 ps fast; rclk at most 238.2 ps; SRAM clock pins 321.5 to 355.7 ps slow | 86c68ae, signoff-13 (`make signoff`); attempts in route-3, cts-4 to cts-8 |
| Clock skew | 60 ps or less | core_clk and scan_clk 51.5 ps slow, 54.8 ps fast; rclk at most 16.5 ps | 86c68ae, signoff-13 (`make signoff`) |
| Clock polarity | every clock pin at its clock's polarity | 150,438 register, SRAM and clock gate clock pins, none inverted | 86c68ae, signoff-13 (`make clock-polarity`) |
| Clock power | reported, against the tree before | clock network 31.16 mW of 272.70 mW of cells at TT (11.4%), 1.57 mW over release 1.4; 4,332 buffers, 621 clock gates, 5 muxes, 612.0 um2 | 86c68ae, signoff-13 (`make clock-power`) |
| Estimate against the route | within about 5 ps at the clock tree stage | core_clk 1.9 ps, scan_clk 6.0 ps on the cts-5 tree; 15 ps on another tree | runs/cts-6.rst |
| Gray buses | spread 200 ps, arrival 600 ps, both corners | worst spread 131.1 ps, worst bit 249.8 ps (both lane 3 read), slow corner; record in runs/gray_report.rst | 86c68ae, signoff-13 (`make gray-report`, `make gray-record`) |
| SLVT share | 35% or less | 2.25% (4,948 of 220,357 cells) | 86c68ae, signoff-13 (`make signoff`) |
| Reserved M7 tracks | empty | empty (91,793 M7 shapes, none on a reserved track); the hand-off LEF leaves all 1,588 open | 86c68ae, signoff-13 (`make signoff`, `make handoff`) |
| Floorplan and scan targets | all checks pass | 18 of 18 on the routed DEF; 32 chains | 86c68ae, signoff-13 |
| Static IR drop | 3% per rail | 1.28% VDD, 1.13% VSS | 86c68ae, signoff-13 |
| Power | reported, at most 1% over release 1.3 | 371.7 mW at TT on the aligned workload, 0.3% over release 1.3 (370.5 mW) and 0.6% over release 1.4 (369.3 mW) | 86c68ae, signoff-13 |
| DRC and LVS | no error beyond a stock block's | DRC 0 violations on 258 rules in 286 of the die's 1,426 windows; LVS passes | 86c68ae, signoff-13 |
| Scan shift through every chain | every chain shifts | 32 of 32 on the routed netlist, 74,562 scan flops | 86c68ae, signoff-13 |
| Four-state reset check | no control output unknown | passes on RTL and synthesized netlist | 86c68ae, signoff-13 |
| Equivalence with the RTL | proved | routed netlist equivalent; the sign-off's equiv and rtl pass | 86c68ae, signoff-13 (`make equiv-final` and the sign-off) |
| Hand-off views | every view from the final database, checked | GDS, LEF, netlist, SPEF and functional Liberty at both corners (one session a corner), SDC of both modes; LEF check (406 pins, 1,588 reserved tracks open) and model check (688 arcs, 840 clock-to-output tables shorter at fast) pass; models are estimates, SRAMs typical only | 86c68ae, signoff-13 (`make handoff`) |
| CI time | about 30 minutes | 28.2 minutes on a clean clone with a bare environment, beside the hand-off views of the sign-off clone: 42 steps passed, none failed, none open | 4f57215, local trial of `.ci/run` |

Closed: the specification, interface, review, integration and release
documents; the reference model with the code design and vectors; the full
RTL with 96 CNUs and all 26 macros, with the repairs after releases 1.3
and 1.4; the testbench, whose eighteen tests run in the twelve runs that
the sign-off allows, with the full-load locator run, the 50,000-cycle
lane-clock sweep and a test for each repair that fails on the RTL of the
release before it, and its mutant and coverage bars; the proofs and unit
tests that answer the surviving mutants, and the deskew unit test's cases
of the straddle repair; constraints by mode; synthesis, placement, the
clock trees with a repair of the routed tree, routing without violations,
the hold ECO and the GDS at full size; setup and hold in both modes at
all corners; the power grid and its drop; DRC and LVS; the Gray bus,
route, floorplan, SLVT, clock report, clock polarity, scan shift and
four-state checks; the equivalence proofs; complete sign-off runs that
passed on the layouts of releases 1.1 to 1.5; the hand-off views with
their manifest, the Gray bus record and the lane-clock sweep record; the
offset run (runs/offset_sweep.rst); the records of the clock trees up to
cts-8 and of the sign-off runs up to signoff-13.

Open: the cell count is about twice the requirements' estimate, set by the
Q delay lines and the detectors that the throughput needs; that row stands
in signoff/pending with its figures. The clock insertion figures move with
the placement by more than 10 ps (382.6 and 369.7 ps for core_clk on two
netlists that differ by 24 registers, runs/cts-8.rst; 359.3 ps on the
present one). The fast corner's hold has the least margin: +2.3 ps in the
sign-off at a register of the locator's map, while the flow's own report
finds no path under +8.9 ps. The sign-off's DRC checks a sample of the
die's 1,426 windows; the other windows were not checked. The rtl check
proves all but 48 compare points (the deskew sample data), which rest on
its random runs. Five mutants survive the bench: the word map's, the top
bit of the open-sector count and the first lane's deskew store bound (each
shown equal by a proof), and the decoder's accept and the collector's drop
flag (each caught only by a unit testbench); the open-count proof assumes
that a collector never ends more sectors than are open, which no proof
covers (runs/mutants-2.rst). The bench takes 51 s of CPU, over the sign-
off's guidance of 40 s. Known weaknesses: the two straddle tests place the
enable change between the marks for the present internal latencies, and
their guards catch only a change that lands after the second mark, so a
latency change of about 8 to 10 ns could make them stop straddling
unnoticed; the deskew unit test covers the same rule at the stage's ports
without that dependence. A loss of room between the two marks is not
tested at the ports, and the check that disables the actuator between the
marks passes on the RTL of release 1.4 too. The later reset trials mark
their sectors within about a lane cycle of the window that the interface
allows to be discarded; the abort-order test reaches one decoded result
ahead of an abort, not two. A missed write-out in the LLR store would drop
a good sector as overrun; the bench's runs leave a margin of three to four
lanes (review table, row S4). The functional constraints keep both the
delays and the false paths of the scan ports, because each alone fails a
check (runs/signoff-5.rst, section 3).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; the schedule ROM is generated by model/ldpc_code.py |
| model/ | bit-accurate Python reference model, code design and vector generator |
| tb/ | top-level testbench and the SRAM simulation models |
| tests/ | cases/ (vectors written by the model), unit/ (unit testbenches) |
| flow/ | constraints by mode, flow settings and the layout scripts |
| tools/ | the tool-specific synthesis script, make include and notes; see tools/README.rst |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table and records |
| doc/ | datasheet-style documents |

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout (the GDS
merge), ImageMagick (the documents' copy of the pictures) and Python 3 with
NumPy and pytest.

## Test

The test command is

    make ci

It runs the sign-off's lock, design, bench, mutants and coverage checks,
the model's own tests, the unit tests, the offset run and the proofs for
the surviving mutants, the flow at full size through GDS, `signoff run --early` on the
placed DEF, the floorplan and scan check on the placed and the routed DEF, the four-state reset check, the
route, Gray, clock and clock polarity checks on the routed layout, the hand-off views and
their checks, each own check on a bad input, and the equivalence of the
routed netlist with the RTL. An own check that fails while
signoff/pending lists it counts as open. `make signoff` runs the whole
sign-off and the own checks, with the scan shift simulation, outside CI.
The main targets are listed at the top of the Makefile. The function
checks run beside the flow, the early sign-off beside the clock tree and
routing, and the routed checks in two groups, with pinned thread counts.
On a clean clone of commit 4f57215, run with a bare environment (only
PATH, without a Python of the user's own, and an empty HOME), the CI steps
took 28.2 minutes: 42 passed, none failed, none open. The commits after it
change records and documents only. On
a system whose Python refuses pip, .ci/run takes pytest and NumPy from
the system's package manager.
