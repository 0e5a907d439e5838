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

The block is routed at full size, streamed to GDS and handed off as the
views of `make handoff`. The RTL is frozen as of commit 7bc63c2, and the
frozen netlist in a 2:3 outline with the west edge long, at 58% starting
utilization, gives a 304.884 x 455.220 um die (0.1388 mm2). The block is
flat, so no timing across a hierarchy is needed.

The sign-off command passes: the complete run signoff-6 on a clean checkout of
commit 6b2e12a ended with SIGNOFF PASS in both modes (runs/signoff-6.rst), as did
the run signoff-5 on the same layout before it. The block is nevertheless
not signed off, because one of the project's own checks, the clock report,
misses the requirements' insertion delay of 380 ps for core_clk and
scan_clk at the slow corner, after four attempts. That row and the cell
count stand in signoff/pending. Release 1.0 is this state (release notes in
doc/). Each figure below names the commit and run that gave it; runs are
recorded in [runs/](runs/runs.rst).

| Target | Goal | Result | Commit, run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS in both modes, 28 checks passed, none failed | 6b2e12a, signoff-6 |
| Sign-off of the same layout before | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | fafbae6, signoff-5 |
| Testbench | every run passes | 12 of 12 runs pass (20 of 20 bench items) | 6b2e12a, signoff-6 |
| Sector throughput | at most 7,372 cycles | 6,939 aligned, 7,157 half-offset | 6b2e12a, signoff-6 |
| Locator rounds under full load | admitted from free pages, no data lost, other sectors within 7,372 cycles | round 1 admitted for 3 iterations and refused at the 4th (16 free pages, 18 needed), status budget (0x8532); no overrun; other sectors 7,181 cycles at most | 9d16acb, `scripts/bench.sh` (full_load_locator); passes in the bench check of signoff-6 |
| Lane-clock sweep | 375 to 750 MHz, offsets 0 to 31, fills within 50,000 cycles, no overflow | every lane 374.95 to 750.19 MHz; fills 0 to 1 (WATER), writer side 3; overflow 0; 4 sectors equal to the model; offsets 0 and 31 applied at marks, 1 to 30 written during sectors; every offset 0 to 31 applied at a mark in the offset run, 32 sectors equal to the model | 6b2e12a, signoff-6 (`make lane-sweep-report`, runs/lane_sweep.rst); da07a15, `make offset-sweep` (runs/offset_sweep.rst) |
| Mutants | 85% of all, 70% in control | 28 of 30, 17 of 20 | 6b2e12a, signoff-6 |
| Coverage | 90% of lines and branches | 98.6% lines, 97.1% branches | 6b2e12a, signoff-6 |
| Cell count | about 85,000 planned | 177,097 synthesized cells, 74,457 flops (open); planned size corrected to about 177,000 | 7bc63c2 RTL, route-3 |
| CNU count | 32 to 128, throughput met | 96 | all |
| Setup after placement, slow corner | -42 ps or better (5% of 833 ps) | -34.1 ps, TNS -660.5 ps | 51166f3, place-2 |
| Starting utilization | 58% | 57.98% (65.1% with the tree, repairs and the ECO) | 6b2e12a, signoff-6 (`make signoff`) |
| Outline | 2:3, west edge long, die at most 138,790 um2 | core 300.564 x 450.900 um, die 304.884 x 455.220 um (138,789 um2) | 6b2e12a, signoff-6 |
| Router violations | none | 0 in route and ECO; sign-off routing 0 violations, opens or shorts | 6b2e12a, signoff-6 (`make signoff`) |
| Setup, routed, extracted | positive in both modes | func +50.7 ps slow, +121.6 ps fast; shift +426.9 ps slow | 6b2e12a, signoff-6 |
| Hold, routed, extracted | positive in both modes | func and shift +6.2 ps fast, +25.2 ps slow | 6b2e12a, signoff-6 |
| Clock insertion delay | 380 ps or less | core_clk 389.8 ps slow (open), 267.6 ps fast; scan_clk 396.6 ps slow (open), 269.8 ps fast; rclk at most 160.3 ps | 6b2e12a, signoff-6 (`make signoff`); attempts in route-3 and cts-4 |
| Clock skew | 60 ps or less | core_clk 50.6 ps slow, 51.4 ps fast; scan_clk 50.6 ps; rclk at most 12.2 ps | 6b2e12a, signoff-6 (`make signoff`) |
| Gray buses | spread 200 ps, arrival 600 ps, both corners | worst spread 135.9 ps, worst bit 290.6 ps, both on the lane 2 read pointer at the slow corner | 6b2e12a, signoff-6 (`make gray-record`, runs/gray_report.rst) |
| SLVT share | 35% or less | 1.43% (3,140 clock buffers of 219,109 cells) | 6b2e12a, signoff-6 (`make signoff`) |
| Reserved M7 tracks | empty | empty (94,545 M7 shapes, none on a reserved track); LEF leaves all 1,588 open | 6b2e12a, signoff-6 (`make signoff`), `make handoff` |
| Floorplan and scan targets | all checks pass | 18 of 18 on the routed DEF; 32 chains | 6b2e12a, `make signoff` |
| Static IR drop | 3% per rail | 1.171% VDD, 1.173% VSS | 6b2e12a, signoff-6 |
| Power | reported | 369.9 mW at TT on the aligned workload (estimate: SRAMs at the stated power) | 6b2e12a, signoff-6 |
| DRC and LVS | no error beyond a stock block's | DRC 0 violations (258 rules, 286 of 1,426 windows); LVS pass | 6b2e12a, signoff-6 |
| Scan shift through every chain | every chain shifts | 32 of 32 on the routed netlist, 74,447 scan flops, 2,925 shift cycles | 6b2e12a, `make signoff` |
| Four-state reset check | no control output unknown | passes on RTL and synthesized netlist | 6b2e12a, `make signoff` |
| Equivalence with the RTL | proved | routed netlist equivalent to the synthesized one; the sign-off's equiv and rtl pass | 6b2d6d4, CI trial (`make equiv-final`); 6b2e12a, signoff-6 |
| Hand-off views | every view from the final database, checked | GDS, LEF, netlist, SPEF and functional Liberty at both corners, SDC of both modes; LEF check and model check pass (models are estimates, SRAMs typical only) | 6b2e12a, `make handoff` |
| CI time | about 30 minutes | 29.7 minutes on a clean clone, beside a complete sign-off run: 32 steps passed, none failed, 1 open and listed (clock-report); the steps now run side by side | 6b2d6d4, local trial of `.ci/run` |

Closed: the specification, interface, review, integration and release
documents; the reference model with the code design and vectors; the full
RTL with 96 CNUs and all 26 macros, frozen; the testbench of 12 runs with
the full-load locator run and the 50,000-cycle lane-clock sweep, its mutant
and coverage bars; constraints by mode; synthesis, placement, the clock
trees, routing without violations, the hold ECO and the GDS at full size;
setup and hold in both modes at all corners; the power grid and its drop;
DRC and LVS; the Gray bus, route, floorplan, SLVT, scan shift and
four-state checks; the equivalence proofs; a complete sign-off run that
passes; the hand-off views with their manifest, the Gray bus record and
the lane-clock sweep record; the offset run, in which every deskew offset
from 0 to 31, not only 0 and 31, stands at the mark of a decoded sector
equal to the model (runs/offset_sweep.rst).

Open: core_clk's insertion delay is 9.8 ps and scan_clk's 16.6 ps over the
target at the slow corner after four attempts, the latest registers being
those below the large clock gates of the locator window and the LLR store;
the cell count is about twice the requirements' estimate, set by the Q
delay lines and the detectors that the throughput needs. Both rows stand
in signoff/pending with their figures. The rtl check proves all but 48
compare points (the deskew sample data), which rest on its random runs.
Five mutants survive (listed in runs/signoff-5.rst). The functional
constraints keep both the delays and the false paths of the scan ports,
because each alone fails a check (runs/signoff-5.rst, section 3).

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
the model's own tests and the unit tests, the flow at full size through
GDS, `signoff run --early` on the placed DEF, the floorplan and scan
check on the placed and the routed DEF, the four-state reset check, the
route, Gray and clock checks on the routed layout, the hand-off views and
their checks, each own check on a bad input, and the equivalence of the
routed netlist with the RTL. An own check that fails while
signoff/pending lists it counts as open. `make signoff` runs the whole
sign-off and the own checks, with the scan shift simulation, outside CI.
The main targets are listed at the top of the Makefile. The function
checks run beside the flow, the early sign-off beside the clock tree and
routing, and the routed checks in two groups, with pinned thread counts.
On a clean clone of commit 6b2d6d4, while a complete sign-off ran on the
same machine, the CI steps took 29.7 minutes: 32 passed, none failed, and
1 was open and listed (clock-report). The commits after it change records
and documents only.
