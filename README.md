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

The sign-off command passes: the complete run signoff-8 on a clean checkout
of commit d2f1cef ended with SIGNOFF PASS in both modes (runs/signoff-8.rst),
as signoff-7 did on the layout before it. The block is nevertheless not
signed off, because one of the project's own checks, the clock report,
misses the requirements' insertion delay of 380 ps for core_clk and
scan_clk at the slow corner, after six attempts. That row and the cell
count stand in signoff/pending. Release 1.2 is this state (release notes
in doc/): it adds a repair of the routed clock tree, a budget of the tree,
a trial of inverters, an estimate matched to the route, a polarity check
of every clock pin and the clock power table (runs/cts-6.rst). The
testbench is locked (`signoff lock` passes). Each figure below names the
commit and run that gave it; runs are recorded in [runs/](runs/runs.rst).

| Target | Goal | Result | Commit, run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS in both modes, 28 checks passed, none failed, in 1 h 40 min | d2f1cef, signoff-8 |
| Sign-off of the layout before | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (cts-5 layout) | 02af1b5, signoff-7 |
| Testbench | every run passes, locked | 12 of 12 runs pass (20 of 20 bench items); tb/ equal to the locked copy | d2f1cef, signoff-8 |
| Sector throughput | at most 7,372 cycles | 6,939 aligned, 7,157 half-offset | d2f1cef, signoff-8 |
| Locator rounds under full load | admitted from free pages, no data lost, other sectors within 7,372 cycles | round 1 admitted for 3 iterations and refused at the 4th (16 free pages, 18 needed), status budget (0x8532); no overrun; other sectors 7,181 cycles at most | 9d16acb, `scripts/bench.sh` (full_load_locator); passes in the bench check of signoff-8 |
| Lane-clock sweep | 375 to 750 MHz, offsets 0 to 31, fills within 50,000 cycles, no overflow | every lane 374.95 to 750.19 MHz; fills 0 to 1 (WATER), writer side 3; overflow 0; 4 sectors equal to the model; every offset 0 to 31 applied at a mark in the offset run, 32 sectors equal to the model | 6b2e12a, signoff-6 (`make lane-sweep-report`, runs/lane_sweep.rst); da07a15, `make offset-sweep` (runs/offset_sweep.rst) |
| Mutants | 85% of all, 70% in control | sign-off 29 of 30 and 18 of 20; with the unit tests and a proof, 29 caught and 1 shown equal, 20 of 20 | d2f1cef, signoff-8; runs/mutants-1.rst |
| Coverage | 90% of lines and branches | 98.653% lines, 97.215% branches | d2f1cef, signoff-8 |
| Cell count | about 85,000 planned | 177,097 synthesized cells, 74,457 flops (open); planned size corrected to about 177,000 | 7bc63c2 RTL, signoff-8 |
| CNU count | 32 to 128, throughput met | 96 | all |
| Setup after placement, slow corner | -42 ps or better (5% of 833 ps) | -34.1 ps, TNS -660.5 ps | 51166f3, place-2 |
| Starting utilization | 58% | 57.98% (65.0% with the tree, repairs and the ECO) | d2f1cef, signoff-8 |
| Outline | 2:3, west edge long, die at most 138,790 um2 | core 300.564 x 450.900 um, die 304.884 x 455.220 um (138,789 um2) | d2f1cef, signoff-8 |
| Router violations | none | 0 in route, clock repair and ECO; sign-off routing 0 violations, opens or shorts | d2f1cef, signoff-8 |
| Setup, routed, extracted | positive in both modes | func +34.9 ps slow, +142.5 ps fast; shift +403.2 ps slow | d2f1cef, signoff-8 |
| Hold, routed, extracted | positive in both modes | func and shift +9.5 ps fast, +23.1 ps slow | d2f1cef, signoff-8 |
| Clock insertion delay | 380 ps or less | core_clk 384.9 ps slow (open), 267.0 ps fast; scan_clk 392.3 ps slow (open), 269.5 ps fast; rclk at most 160.4 ps; SRAM clock pins 338.0 to 365.8 ps slow | d2f1cef, signoff-8 (`make signoff`); attempts in route-3, cts-4, cts-5 and cts-6 |
| Clock skew | 60 ps or less | core_clk 49.9 ps slow, 50.7 ps fast; scan_clk 54.7 ps slow, 52.2 ps fast; rclk at most 11.8 ps | d2f1cef, signoff-8 (`make signoff`) |
| Clock polarity | every clock pin at its clock's polarity | 150,208 register, SRAM and clock gate clock pins, none inverted | d2f1cef, signoff-8 (`make clock-polarity`) |
| Clock power | reported, not above cts-5 | clock network 29.81 mW of 270.65 mW of cells at TT (11.0%), as on the cts-5 layout; 3,208 SLVT buffers, 621 clock gates, 5 muxes, 568.1 um2 | d2f1cef, signoff-8 (`make clock-power`, runs/cts-6.rst) |
| Estimate against the route | within about 5 ps at the clock tree stage | core_clk 1.9 ps, scan_clk 6.0 ps on the cts-5 tree; 15 ps on another tree | runs/cts-6.rst |
| Gray buses | spread 200 ps, arrival 600 ps, both corners | worst spread 130.3 ps, worst bit 269.7 ps, both on the lane 2 read pointer at the slow corner | d2f1cef, signoff-8 (`make gray-record`, runs/gray_report.rst) |
| SLVT share | 35% or less | 1.47% (3,196 of 217,627 cells) | d2f1cef, signoff-8 (`make signoff`) |
| Reserved M7 tracks | empty | empty (92,614 M7 shapes, none on a reserved track); LEF leaves all 1,588 open | d2f1cef, signoff-8 (`make signoff`, `make handoff`) |
| Floorplan and scan targets | all checks pass | 18 of 18 on the routed DEF; 32 chains | d2f1cef, signoff-8 |
| Static IR drop | 3% per rail | 1.162% VDD, 1.199% VSS | d2f1cef, signoff-8 |
| Power | reported, not above cts-5 | 369.7 mW at TT on the aligned workload, 6 uW over cts-5 (estimate: SRAMs at the stated power) | d2f1cef, signoff-8 |
| DRC and LVS | no error beyond a stock block's | DRC 0 violations (258 rules, 286 of 1,426 windows); LVS pass | d2f1cef, signoff-8 |
| Scan shift through every chain | every chain shifts | 32 of 32 on the routed netlist, 74,447 scan flops, 2,925 shift cycles | d2f1cef, signoff-8 |
| Four-state reset check | no control output unknown | passes on RTL and synthesized netlist | d2f1cef, signoff-8 |
| Equivalence with the RTL | proved | routed netlist equivalent; the sign-off's equiv and rtl pass | d2f1cef, signoff-8 (`make equiv-final` and the sign-off) |
| Hand-off views | every view from the final database, checked | GDS, LEF, netlist, SPEF and functional Liberty at both corners, SDC of both modes; LEF check and model check pass (models are estimates, SRAMs typical only) | d2f1cef, signoff-8 (`make handoff`) |
| CI time | about 30 minutes | 18.5 minutes on a clean clone with a bare environment: 37 steps passed, none failed, 1 open and listed (clock-report) | 6f013d1, local trial of `.ci/run` |

Closed: the specification, interface, review, integration and release
documents; the reference model with the code design and vectors; the full
RTL with 96 CNUs and all 26 macros, frozen; the testbench of 12 runs with
the full-load locator run and the 50,000-cycle lane-clock sweep, its mutant
and coverage bars, now locked; constraints by mode; synthesis, placement,
the clock trees with a repair of the routed tree, routing without
violations, the hold ECO and the GDS at full size; setup and hold in both
modes at all corners; the power grid and its drop; DRC and LVS; the Gray
bus, route, floorplan, SLVT, clock polarity, scan shift and four-state
checks; the equivalence proofs; a complete sign-off run that passes on the
final layout; the hand-off views with their manifest, the Gray bus record
and the lane-clock sweep record; the offset run (runs/offset_sweep.rst);
the five mutants that had survived, each answered by a bench run, a unit
testbench or a proof (runs/mutants-1.rst); for release 1.2, the budget of
the latest clock paths, the inverter trial, the estimate matched to the
route, and the clock power table, which shows the clock network at 29.81
mW of 270.65 mW of cells, unchanged from release 1.1 (runs/cts-6.rst).

Open: core_clk's insertion delay is 4.9 ps and scan_clk's 12.3 ps over the
target at the slow corner after six attempts (runs/cts-6.rst). SLVT
inverters cost less a level than buffers, but every whole tree that the
builder made with inverters in its list ended later (409.0 ps routed), and
with inverters alone it did not finish; the estimate for reports matches
the route for this tree but not for every tree; the repair of the routed
tree took 5.0 ps off both clocks and stops where no single cell on the
latest path gains. What limits the tree is the locator window's ICGx1
clock gates, each driving one buffer on up to 306 um of wire (76.6 ps),
after 224 ps of mux and trunk. The cell count is about twice the
requirements' estimate, set by the Q delay lines and the detectors that
the throughput needs. Both rows stand in signoff/pending with their
figures. The rtl check proves all but 48 compare points (the deskew
sample data), which rest on its random runs. Three mutants are still
bench survivors in the sign-off's count: the word map's (shown equal on
every page the pool issues; the page table and hard-decision path are not
covered by that proof), the decoder's accept and the collector's drop flag
(each caught only by a unit testbench). The lane_reset run's catch of the
abort queue's index rests on the order of its aborts, which the bench does
not check (runs/mutants-1.rst, section 4). A missed write-out in the LLR
store would drop a good sector as overrun; the bench's runs leave a margin
of three to four lanes (review table, row S4). The functional constraints
keep both the delays and the false paths of the scan ports, because each
alone fails a check (runs/signoff-5.rst, section 3).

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
the model's own tests, the unit tests, the offset run and the page-column
proofs, the flow at full size through GDS, `signoff run --early` on the
placed DEF, the floorplan and scan check on the placed and the routed DEF, the four-state reset check, the
route, Gray, clock and clock polarity checks on the routed layout, the hand-off views and
their checks, each own check on a bad input, and the equivalence of the
routed netlist with the RTL. An own check that fails while
signoff/pending lists it counts as open. `make signoff` runs the whole
sign-off and the own checks, with the scan shift simulation, outside CI.
The main targets are listed at the top of the Makefile. The function
checks run beside the flow, the early sign-off beside the clock tree and
routing, and the routed checks in two groups, with pinned thread counts.
On a clean clone of commit 6f013d1, run with a bare environment (only
PATH and an empty HOME), the CI steps took 18.5 minutes: 37 passed, none
failed, and 1 was open and listed (clock-report). An earlier trial of
commit 278914b failed the two unit tests that required FLOW_HOME to be
set; commit 6f013d1 gives it the Makefile's default. The commits after
6f013d1 change records and documents only.
