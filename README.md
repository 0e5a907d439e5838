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

The block is signed off at the requirements' targets. A clean checkout
of commit 1525896 ran `make signoff` (run signoff-9, release run): SIGNOFF
PASS, 28 checks passed, and every own check passed, the clock report
among them; `make handoff` and `make gray-record` then ran on the same
layout, and their checks pass. core_clk ends at 372.7 ps and scan_clk at
378.4 ps at the slow corner (380 ps allowed), with 54.1 ps of skew. The
one row left in signoff/pending is the cell count, an estimate of the
requirements (177,097 synthesized cells against about 85,000). The first
run of 1.3 (clean checkout of cabdba7) had failed the DRC on two V7 cuts
at the ends of M7 supply straps, a fault of every earlier layout that the
deck's sampled windows had not reached; commit 495d211 draws those strap
ends on over the routed database, leaving placement and routing as they
were (runs/signoff-9.rst). The changes of 1.3: after the tree the clock
muxes and gates take their SLVT twins, the late gates their size, and
buffers that cover no distance on late subtrees are taken out; the
routed repair may grow gates and muxes; the clock tree report gives the
20 latest paths of each kind with their length and their cell and wire
delay apart (runs/cts-7.rst). The testbench is locked (`signoff lock`
passes). Each figure below names the commit and run that gave it; runs
are recorded in [runs/](runs/runs.rst). The release run rebuilt the
first run's placement and routing byte for byte, and every figure of the
two runs but the DRC is the same.

| Target | Goal | Result | Commit, run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; every own check of `make signoff` passes (first run on cabdba7: DRC failed on two V7 cuts, mended in 495d211) | 1525896, signoff-9 (release run) |
| Sign-off of release 1.2 | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (cts-6 layout) | d2f1cef, signoff-8 |
| Testbench | every run passes, locked | 12 of 12 runs pass (20 of 20 bench items); tb/ equal to the locked copy | 1525896, signoff-9 (release run) |
| Sector throughput | at most 7,372 cycles | 6,939 aligned, 7,157 half-offset | 1525896, signoff-9 (release run) |
| Locator rounds under full load | admitted from free pages, no data lost, other sectors within 7,372 cycles | round 1 admitted for 3 iterations and refused at the 4th (16 free pages, 18 needed), status budget (0x8532); no overrun; other sectors 7,181 cycles at most | 9d16acb, `scripts/bench.sh` (full_load_locator); passes in the bench check of signoff-9 (release run) |
| Lane-clock sweep | 375 to 750 MHz, offsets 0 to 31, fills within 50,000 cycles, no overflow | every lane 374.95 to 750.19 MHz; fills 0 to 1 (WATER), writer side 3; overflow 0; 4 sectors equal to the model; every offset 0 to 31 applied at a mark in the offset run, 32 sectors equal to the model | 6b2e12a, signoff-6 (`make lane-sweep-report`, runs/lane_sweep.rst); da07a15, `make offset-sweep` (runs/offset_sweep.rst) |
| Mutants | 85% of all, 70% in control | sign-off 29 of 30 and 18 of 20; with the unit tests and a proof, 29 caught and 1 shown equal, 20 of 20 | 1525896, signoff-9 (release run); runs/mutants-1.rst |
| Coverage | 90% of lines and branches | 98.653% lines, 97.215% branches | 1525896, signoff-9 (release run) |
| Cell count | about 85,000 planned | 177,097 synthesized cells, 74,457 flops (open); planned size corrected to about 177,000 | 7bc63c2 RTL, 1525896, signoff-9 (release run) |
| CNU count | 32 to 128, throughput met | 96 | all |
| Setup after placement, slow corner | -42 ps or better (5% of 833 ps) | -34.1 ps, TNS -660.5 ps | 51166f3, place-2 |
| Starting utilization | 58% | 57.98% (65.0% with the tree, repairs and the ECO) | 1525896, signoff-9 (release run) |
| Outline | 2:3, west edge long, die at most 138,790 um2 | core 300.564 x 450.900 um, die 304.884 x 455.220 um (138,789 um2) | 1525896, signoff-9 (release run) |
| Router violations | none | 0 in route, clock repair and ECO; sign-off routing 0 violations, opens or shorts | 1525896, signoff-9 (release run) |
| Setup, routed, extracted | positive in both modes | func +48.2 ps slow, +149.3 ps fast; shift +415.9 ps slow | 1525896, signoff-9 (release run) |
| Hold, routed, extracted | positive in both modes | func and shift +8.3 ps fast, +22.8 ps slow | 1525896, signoff-9 (release run) |
| Clock insertion delay | 380 ps or less | core_clk 372.7 ps slow, 260.8 ps fast; scan_clk 378.4 ps slow, 263.1 ps fast; rclk at most 152.9 ps; SRAM clock pins 333.8 to 355.8 ps slow | 1525896, signoff-9 (release run) (`make signoff`); attempts in route-3, cts-4, cts-5, cts-6 and cts-7 |
| Clock skew | 60 ps or less | core_clk and scan_clk 54.1 ps slow, 48.0 ps fast; rclk at most 11.7 ps | 1525896, signoff-9 (release run) (`make signoff`) |
| Clock polarity | every clock pin at its clock's polarity | 150,208 register, SRAM and clock gate clock pins, none inverted | 1525896, signoff-9 (release run) (`make clock-polarity`) |
| Clock power | reported, against the tree before | clock network 30.07 mW of 271.48 mW of cells at TT (11.1%), 0.26 mW over cts-6; 3,202 SLVT buffers, 621 SLVT clock gates, 5 SLVT muxes, 567.7 um2 | 1525896, signoff-9 (release run) (`make clock-power`, runs/cts-7.rst) |
| Estimate against the route | within about 5 ps at the clock tree stage | core_clk 1.9 ps, scan_clk 6.0 ps on the cts-5 tree; 15 ps on another tree | runs/cts-6.rst |
| Gray buses | spread 200 ps, arrival 600 ps, both corners | worst spread 123.5 ps (lane 3 read), worst bit 273.5 ps (lane 2 read), slow corner; record in runs/gray_report.rst | 1525896, signoff-9 (release run) (`make gray-report`, `make gray-record`) |
| SLVT share | 35% or less | 1.76% (3,815 of 217,191 cells) | 1525896, signoff-9 (release run) (`make signoff`) |
| Reserved M7 tracks | empty | empty (92,904 M7 shapes, none on a reserved track); the hand-off LEF leaves all 1,588 open | 1525896, signoff-9 (release run) (`make signoff`, `make handoff`) |
| Floorplan and scan targets | all checks pass | 18 of 18 on the routed DEF; 32 chains | 1525896, signoff-9 (release run) |
| Static IR drop | 3% per rail | 1.147% VDD, 1.168% VSS | 1525896, signoff-9 (release run) |
| Power | reported, at most 1% over release 1.2 | 370.5 mW at TT on the aligned workload, 0.2% over 369.7 mW (estimate: SRAMs at the stated power) | 1525896, signoff-9 (release run) |
| DRC and LVS | no error beyond a stock block's | DRC 0 violations (258 rules, 286 of 1,426 windows), LVS pass (0 opens of 221,517 nets, 0 shorts); another draw of windows (`--seed 2`, DRC alone) 0 violations (first run on cabdba7: 2 V7.M7.EN.1 cuts) | 1525896, signoff-9 (release run) |
| Scan shift through every chain | every chain shifts | 32 of 32 on the routed netlist, 74,447 scan flops, 2,925 shift cycles | 1525896, signoff-9 (release run) |
| Four-state reset check | no control output unknown | passes on RTL and synthesized netlist | 1525896, signoff-9 (release run) |
| Equivalence with the RTL | proved | routed netlist equivalent; the sign-off's equiv and rtl pass | 1525896, signoff-9 (release run) (`make equiv-final` and the sign-off) |
| Hand-off views | every view from the final database, checked | GDS, LEF, netlist, SPEF and functional Liberty at both corners (one session a corner), SDC of both modes; LEF check (406 pins, 1,588 reserved tracks open) and model check (688 arcs, 840 clock-to-output tables shorter at fast) pass; models are estimates, SRAMs typical only | 1525896, signoff-9 (release run) (`make handoff`) |
| CI time | about 30 minutes | 18.8 minutes on a clean clone with a bare environment and the system's Python: 38 steps passed, none failed, none open | cf61ed7 and 56e53ca, local trials of `.ci/run` |

Closed: the specification, interface, review, integration and release
documents; the reference model with the code design and vectors; the full
RTL with 96 CNUs and all 26 macros, frozen; the testbench of 12 runs with
the full-load locator run and the 50,000-cycle lane-clock sweep, its mutant
and coverage bars, now locked; constraints by mode; synthesis, placement,
the clock trees with a repair of the routed tree, routing without
violations, the hold ECO and the GDS at full size; setup and hold in both
modes at all corners; the power grid and its drop; DRC and LVS; the Gray
bus, route, floorplan, SLVT, clock polarity, scan shift and four-state
checks; the equivalence proofs; complete sign-off runs that passed on the
layouts of releases 1.1, 1.2 and 1.3; the hand-off views with their manifest, the Gray bus record
and the lane-clock sweep record; the offset run (runs/offset_sweep.rst);
the five mutants that had survived, each answered by a bench run, a unit
testbench or a proof (runs/mutants-1.rst); for release 1.2, the budget of
the latest clock paths, the inverter trial, the estimate matched to the
route, and the clock power table (runs/cts-6.rst); for release 1.3, the
clock insertion target: core_clk 372.7 ps and scan_clk 378.4 ps at the
slow corner, skew 54.1 ps, by the clock cells chosen after the tree and
the removal of stages that cover no distance (runs/cts-7.rst), and the
release run of 1.3 with its hand-off views and Gray record
(runs/signoff-9.rst).

Open: the cell count is about twice the requirements' estimate, set by
the Q delay lines and the detectors that the throughput needs; that row
stands in signoff/pending with its figures. The clock tree attempt aimed
at 370 ps and reached 372.7 and 378.4 ps: what limits the tree now is the
LLR store's hard-decision gate, one ICGx1 for 777 registers over the west
half of the die, whose subtree takes 208 ps; copies of it need gate
copies, which stay barred until a mux copy's scan input has a fix. The
wide trunk rule made the trunk slower and is not used; the gate moves
changed nothing, since the tree builder places the gates itself. Each run
of cts-7 had one placement: a run whose grid alone differed (an M7 change
that moved the placement) ended at 384.2 and 390.8 ps on the repair
stage's measure, so the clock figures carry about 10 ps of placement
noise (runs/cts-7.rst, section 10). The sign-off's DRC checks 286 of the
die's 1,426 windows; another draw on the first run's layout found one more
cut of the same fault and nothing else, and the same seed's draw passes on
the release layout; the other windows were not checked (runs/signoff-9.rst). The rtl check proves all but 48 compare points (the deskew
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
On clean clones of commits cf61ed7 and 56e53ca, run with a bare
environment (only PATH, without a Python of the user's own, and an empty
HOME), the CI steps took 18.8 minutes each: 38 passed, none failed, none
open (the clock report now passes). The commits after 56e53ca change
records only. A trial of commit 1525896 in that environment had
stopped at its first step, since the system's Python refuses pip;
commit cf61ed7 then takes pytest and NumPy from the system's package
manager. Earlier, a trial of commit 278914b failed the two unit tests
that required FLOW_HOME to be set; commit 6f013d1 gives it the
Makefile's default.
