# ----------------------------------------------------------------------------
# Makefile
# Synthesis, layout and checks of pasilla_ldpc
# ----------------------------------------------------------------------------

# Main targets
#   synth, place, route, final     flow stages, final ends with the GDS
#   early, check-floorplan         early sign-off and floorplan check on the placed DEF
#   check-floorplan-routed         floorplan check on the routed DEF
#   route-drc, route-slack         router violations and extracted slacks of the routed block
#   gray-report, clock-report      Gray pointer buses and clock trees
#   clock-tree-report              levels, gate groups and latest paths of core_clk and scan_clk
#   clock-cells                    delay of each clock buffer and inverter against its load
#   cts-cell-trial                 lane clock trees of buffers and of inverters, their cells' delays
#   clock-polarity                 each clock pin sees its clock's own polarity; the clock cells
#   clock-power                    power, count and area of the clock network, after signoff
#   gray-record                    Gray bus record of the routed block, runs/gray_report.rst
#   xprop, scan-shift              four-state reset check and scan shift through every chain
#   lane-sweep-report              lane-clock sweep bench run and its record in runs/
#   offset-sweep                   bench run with every deskew offset at a mark, record in runs/
#   proof-page-columns             the word map's surviving mutant against the design on every page
#   proof-deskew-store             the fill bound of the first lane's deskew store, by induction
#   proof-open-sectors             the bound of the LLR store's open-sector counts, by induction
#   equiv, equiv-final             equivalence of the synthesized and the routed netlist with the RTL
#   picture, clock-picture         pictures of the placed and the routed block, and of its clock nets
#   clock-path-picture             the latest core_clk register and SRAM paths over the clock nets
#   handoff                        hand-off views of the routed block with their manifest, build/handoff
#   signoff                        the whole sign-off and the checks above
#   ci                             the CI steps (scripts/ci.sh)
#   test-*                         each own check on a bad input, which must fail

include flow/settings.mk
include tools/tools.mk

BUILD        ?= build/flow
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_DIR  ?= /opt/signoff
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7

SYNTH_DIR     = $(BUILD)/synth
NETLIST       = $(SYNTH_DIR)/$(DESIGN_NAME).v
RESULTS       = $(BUILD)/results/asap7/$(DESIGN_NAME)/base
SUMS          = $(BUILD)/sums
OUTLINE       = $(BUILD)/outline.mk
PLACED_DEF    = $(BUILD)/$(DESIGN_NAME).placed.def
PICTURE       = $(BUILD)/$(DESIGN_NAME).placed.png
ROUTED_PICTURE = $(BUILD)/$(DESIGN_NAME).routed.png

SETTING_NAMES := $(shell sed -n 's/^\([A-Z_0-9]*\) *=.*/\1/p' flow/settings.mk)

CONSTRAINTS   = flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/ports.sdc
FLOW_SETTINGS = flow/config.mk flow/settings.mk tools/tools.mk

.PHONY: synth place route final early picture clock-picture clock-path-picture check-floorplan check-floorplan-routed test-check-floorplan versions FORCE
.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

# A stage depends on the sum of its inputs' content and of the design
# settings, which is rewritten only when one of them changes. A stage thus
# reruns on a real change and never on a newer date alone.
define refresh_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1 > $@.$$$$.new; \
	echo '$(foreach name,RTL_FILES $(SETTING_NAMES),$(name)=$($(name)))' >> $@.$$$$.new; \
	cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; \
	rm -f $@.$$$$.new
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(SUMS)/synth.sum: $(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS) $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

$(NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) \
	THREADS=$(THREADS) ASAP7_USE_VT='$(CELL_VT)' MACRO_NAMES='$(MACRO_NAMES)' \
	DONT_USE_CELLS='$(CELL_DONT_USE)' RTL_FILES='$(RTL_FILES)' \
	SYNTH_SDC=flow/constraints/func.sdc SIGNOFF_DIR=$(SIGNOFF_DIR) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/units.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
	OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	DIE_AREA="$$(sed -n 's/^DIE_AREA *= *//p' $(OUTLINE))" \
	CORE_AREA="$$(sed -n 's/^CORE_AREA *= *//p' $(OUTLINE))"

LAYOUT_RUN = $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit

place: $(PLACED_DEF) $(BUILD)/reports/place.txt

$(SUMS)/1_synth.sum: $(NETLIST) $(CONSTRAINTS) $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

$(RESULTS)/1_synth.odb: $(SUMS)/1_synth.sum
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath flow/constraints/func.sdc)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(SUMS)/outline.sum: $(NETLIST) flow/scripts/outline.tcl $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

$(OUTLINE): $(SUMS)/outline.sum
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_VT='$(CELL_VT)' MACRO_NAMES='$(MACRO_NAMES)' \
	NETLIST=$(NETLIST) DESIGN_NAME=$(DESIGN_NAME) OUTLINE_FILE=$@ \
	CORE_UTILIZATION_PCT=$(CORE_UTILIZATION_PCT) CORE_MARGIN_UM=$(CORE_MARGIN_UM) \
	CORE_WIDTH_RATIO=$(CORE_WIDTH_RATIO) CORE_HEIGHT_RATIO=$(CORE_HEIGHT_RATIO) \
	FROZEN_CORE_UM='$(FROZEN_CORE_UM)' \
	$(LAYOUT_RUN) flow/scripts/outline.tcl > $(BUILD)/outline.log 2>&1 || { tail -20 $(BUILD)/outline.log; exit 1; }
	@grep -A5 "^cell area" $(BUILD)/outline.log

# Each layout stage: its sum, its inputs beside the previous database, and
# the flow's step that makes it.
define layout_stage
$(SUMS)/$(1).sum: $(RESULTS)/$(2).odb $(3) $(FLOW_SETTINGS) FORCE
	$$(refresh_sum)

$(RESULTS)/$(1).odb: $(SUMS)/$(1).sum
	$$(ORFS) do-$(1) $(4)
endef

FLOORPLAN_SCRIPTS = $(OUTLINE) flow/scripts/floorplan_pre.tcl flow/scripts/pins.tcl flow/scripts/floorplan_post.tcl \
	flow/scripts/reserve_tracks.tcl flow/scripts/scan_swap.tcl

$(eval $(call layout_stage,2_1_floorplan,1_synth,$(FLOORPLAN_SCRIPTS)))
$(eval $(call layout_stage,2_2_floorplan_macro,2_1_floorplan,flow/scripts/macro_place.tcl))
$(eval $(call layout_stage,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/scripts/tapcell.tcl))
$(eval $(call layout_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/scripts/pdn.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call layout_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn))
$(eval $(call layout_stage,3_2_place_iop,3_1_place_gp_skip_io))
$(eval $(call layout_stage,3_3_place_gp,3_2_place_iop,flow/scripts/scan_stitch.tcl flow/scripts/scan_domains.tcl))
$(eval $(call layout_stage,3_4_place_resized,3_3_place_gp))
$(eval $(call layout_stage,3_5_place_dp,3_4_place_resized,,do-3_place.sdc))

# Setup repair on the legal placement, which then stands as 3_place.odb for
# the later stages.
$(SUMS)/3_6_place_repair_timing.sum: $(RESULTS)/3_5_place_dp.odb flow/scripts/place_repair_pre.tcl $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

$(RESULTS)/3_6_place_repair_timing.odb: $(SUMS)/3_6_place_repair_timing.sum
	$(ORFS) do-3_6_place_repair_timing
	cp $@ $(RESULTS)/3_place.odb

# The layout database is passed on as DEF, which every tool reads.
$(PLACED_DEF): $(RESULTS)/3_6_place_repair_timing.odb
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$@ $(LAYOUT_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(BUILD)/write_def.log 2>&1

# Clock tree, routing, fill and the final database
CTS_SCRIPTS = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/clock_shape.tcl flow/scripts/scan_clock_branch.tcl \
	flow/scripts/port_buffers.tcl flow/constraints/flow.sdc $(CONSTRAINTS)

$(eval $(call layout_stage,4_1_cts,3_6_place_repair_timing,$(CTS_SCRIPTS),do-4_cts))
$(eval $(call layout_stage,5_1_grt,4_1_cts))
$(eval $(call layout_stage,5_2_route,5_1_grt))
$(eval $(call layout_stage,5_3_fillcell,5_2_route,,do-5_route.sdc))

# Clock tree repair on the routed database, at the slow corner alone
$(SUMS)/5_3_clock.sum: $(RESULTS)/5_3_fillcell.odb $(CLOCK_REPAIR_SCRIPT) flow/scripts/clock_eco.tcl flow/constraints/flow.sdc \
	$(CONSTRAINTS) $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

$(RESULTS)/5_3_clock.odb: $(SUMS)/5_3_clock.sum
	echo "source $(abspath flow/constraints/func.sdc)" > $(RESULTS)/5_3_clock_func.sdc
	$(ORFS) run CORNERS=slow RUN_SCRIPT=$(abspath $(CLOCK_REPAIR_SCRIPT)) RUN_LOG_NAME_STEM=5_3_clock > /dev/null
	@grep -h '^clock_repair' $(BUILD)/logs/asap7/$(DESIGN_NAME)/base/5_3_clock.log | grep -v 'changed:\|added:\|removed:' || true

# Hold repair on the routed database, which then stands as 5_route.odb for
# the final stages.
$(SUMS)/5_4_eco.sum: $(RESULTS)/5_3_clock.odb flow/scripts/eco_hold.tcl flow/constraints/flow.sdc $(CONSTRAINTS) $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

$(RESULTS)/5_4_eco.odb: $(SUMS)/5_4_eco.sum
	echo "source $(abspath flow/constraints/func.sdc)" > $(RESULTS)/5_4_eco_func.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	cp $@ $(RESULTS)/5_route.odb

$(eval $(call layout_stage,6_1_fill,5_4_eco,flow/scripts/final_report_pre.tcl,do-6_1_fill.sdc do-6_final.sdc do-6_report))

route: $(RESULTS)/5_4_eco.odb

# The GDS is merged by KLayout from the final DEF and the kit's cell views.
$(RESULTS)/6_final.gds: $(RESULTS)/6_1_fill.odb
	$(ORFS) do-gds

final: $(RESULTS)/6_final.gds

# Slack before and after the repair
$(BUILD)/reports/place_dp.txt: $(RESULTS)/3_5_place_dp.odb flow/scripts/report_place.tcl
	@mkdir -p $(@D)
	PLACE_ODB=3_5_place_dp.odb PLACE_REPORT=$(abspath $@) $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) \
	  RUN_LOG_NAME_STEM=3_report_dp > /dev/null
	@sed -n '1,12p' $@

$(BUILD)/reports/place.txt: $(RESULTS)/3_6_place_repair_timing.odb $(BUILD)/reports/place_dp.txt flow/scripts/report_place.tcl
	@mkdir -p $(@D)
	PLACE_ODB=3_place.odb PLACE_REPORT=$(abspath $@) $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) \
	  RUN_LOG_NAME_STEM=3_report > /dev/null
	@sed -n '1,12p' $@

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

EARLY_CORES ?= 4

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF) -j $(EARLY_CORES) --out $(BUILD)/signoff_early

picture: $(PICTURE) $(PICTURE:.png=.small.png) $(ROUTED_PICTURE) $(ROUTED_PICTURE:.png=.small.png)


$(ROUTED_PICTURE): $(RESULTS)/6_1_fill.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) CELL_VT='$(LAYOUT_VT)' MACRO_NAMES='$(MACRO_NAMES)' \
	DEF_FILE=$(abspath $(RESULTS)/6_final.def) PICTURE=$(abspath $@) $(VIEW_EXE) -no_init -no_splash -exit flow/scripts/picture.tcl > $(BUILD)/picture_routed.log 2>&1
	@echo $@

$(ROUTED_PICTURE:.png=.small.png): $(ROUTED_PICTURE)
	convert $< -resize 400x -colors 64 PNG8:$@

# The documents carry a copy 400 pixels wide.
$(PICTURE:.png=.small.png): $(PICTURE)
	convert $< -resize 400x -colors 64 PNG8:$@

$(PICTURE): $(PLACED_DEF) flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) CELL_VT='$(LAYOUT_VT)' MACRO_NAMES='$(MACRO_NAMES)' \
	DEF_FILE=$(abspath $(PLACED_DEF)) PICTURE=$(abspath $@) $(VIEW_EXE) -no_init -no_splash -exit flow/scripts/picture.tcl > $(BUILD)/picture.log 2>&1
	@echo $@

# The routed clock nets, for the documents
CLOCK_PICTURE = $(BUILD)/$(DESIGN_NAME).clock.png

clock-picture: $(CLOCK_PICTURE:.png=.small.png)

$(CLOCK_PICTURE): $(RESULTS)/6_1_fill.odb flow/scripts/clock_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) CELL_VT='$(LAYOUT_VT)' MACRO_NAMES='$(MACRO_NAMES)' \
	DEF_FILE=$(abspath $(RESULTS)/6_final.def) PICTURE=$(abspath $@) $(VIEW_EXE) -no_init -no_splash -exit flow/scripts/clock_picture.tcl > $(BUILD)/picture_clock.log 2>&1
	@echo $@

$(CLOCK_PICTURE:.png=.small.png): $(CLOCK_PICTURE)
	convert $< -resize 600x -colors 64 PNG8:$@

# The latest register and SRAM paths of core_clk (make clock-tree-report)
# drawn over the clock nets: register path yellow, SRAM path cyan
CLOCK_PATH_PICTURE = $(BUILD)/$(DESIGN_NAME).clock_path.png

clock-path-picture: $(CLOCK_PICTURE)
	python3 scripts/clock_path_picture.py --report $(CLOCK_TREE_DIR)/core_clk_slow.txt --image $(CLOCK_PICTURE) \
	  --area $(CLOCK_PICTURE).area --out $(CLOCK_PATH_PICTURE)
	convert $(CLOCK_PATH_PICTURE) -resize 600x -colors 64 PNG8:$(CLOCK_PATH_PICTURE:.png=.small.png)

# At most 35% of the cells may be SLVT.
SLVT_MAX_PCT = 35

CHECK_RUN = PLATFORM_DIR=$(PLATFORM_DIR) CELL_VT='$(LAYOUT_VT)' MACRO_NAMES='$(MACRO_NAMES)' \
	FRONT_END_END_UM=$(FRONT_END_END_UM) LLR_STORE_END_UM=$(LLR_STORE_END_UM) \
	MACRO_ROW_HALO_X_UM=$(MACRO_ROW_HALO_X_UM) MACRO_ROW_HALO_Y_UM=$(MACRO_ROW_HALO_Y_UM) ROW_MIN_WIDTH_UM=$(ROW_MIN_WIDTH_UM) \
	RESERVED_LAYER=$(RESERVED_LAYER) RESERVED_FIRST_UM=$(RESERVED_FIRST_UM) RESERVED_PITCH_UM=$(RESERVED_PITCH_UM) \
	CORE_UTILIZATION_PCT=$(CORE_UTILIZATION_PCT) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	$(VIEW_EXE) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) OUTLINE_FILE=$(OUTLINE) FLOW_CONFIG=flow/config.mk $(CHECK_RUN)

# The same check on the routed layout's DEF, which the final stage writes.
check-floorplan-routed: $(RESULTS)/6_final.gds
	DEF_FILE=$(RESULTS)/6_final.def OUTLINE_FILE=$(OUTLINE) FLOW_CONFIG=flow/config.mk $(CHECK_RUN)

# The bad floorplan must fail the check, on the faults that it was made with.
test-check-floorplan:
	@mkdir -p $(BUILD)/tests
	! DEF_FILE=tests/cases/floorplan_bad.def OUTLINE_FILE=tests/cases/floorplan_bad.outline \
	  FLOW_CONFIG=tests/cases/floorplan_bad.config $(CHECK_RUN) > $(BUILD)/tests/floorplan_bad.log 2>&1
	@cat $(BUILD)/tests/floorplan_bad.log | grep -E "^(PASS|FAIL)"
	grep -q "^FAIL orientation" $(BUILD)/tests/floorplan_bad.log
	grep -q "^FAIL pin-sides" $(BUILD)/tests/floorplan_bad.log
	grep -q "^FAIL reserved-tracks" $(BUILD)/tests/floorplan_bad.log
	grep -q "^FAIL scan-chains" $(BUILD)/tests/floorplan_bad.log
	grep -q "^FAIL slvt-share" $(BUILD)/tests/floorplan_bad.log
	@echo "the bad floorplan fails as it should"

versions:
	$(TOOL_VERSIONS)

FORCE:

# ----------------------------------------------------------------------------
# Equivalence and continuous integration
# ----------------------------------------------------------------------------

.PHONY: equiv equiv-layout equiv-final ci

EQUIV_ENV = CELL_VT='$(LAYOUT_VT)' MACRO_NAMES='$(MACRO_NAMES)' THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

equiv: $(NETLIST)
	$(EQUIV_ENV) $(EQUIV_RUN) $(NETLIST) $(SYNTH_DIR)/stages $(BUILD)/equiv

# The placed netlist holds the scan chains, which functional mode shuts
# with scan_en and test_mode low.
LAYOUT_NETLIST = $(BUILD)/$(DESIGN_NAME).placed.v

$(LAYOUT_NETLIST): $(RESULTS)/3_6_place_repair_timing.odb flow/scripts/write_netlist.tcl
	NETLIST_ODB=3_place.odb NETLIST_OUT=$(abspath $@) $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/write_netlist.tcl) \
	  RUN_LOG_NAME_STEM=3_netlist > /dev/null

equiv-layout: $(LAYOUT_NETLIST)
	$(EQUIV_ENV) EQUIV_CONSTANTS='scan_en: 0, test_mode: 0' $(EQUIV_RUN) $< $(SYNTH_DIR)/stages $(BUILD)/equiv_layout

# The routed netlist, the last one of the flow, in the same way
equiv-final: $(RESULTS)/6_1_fill.odb
	$(EQUIV_ENV) EQUIV_CONSTANTS='scan_en: 0, test_mode: 0' $(EQUIV_RUN) $(RESULTS)/6_final.v $(SYNTH_DIR)/stages $(BUILD)/equiv_final

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

.PHONY: proof-page-columns test-proof-page-columns

# The word map's mutant that holds page[2] at 0 in the comparison of column 3
# equals the design for every page that the pool can issue.
proof-page-columns:
	PROOF_BUILD=$(BUILD)/proof/page_columns scripts/prove_page_columns.sh

# Without the column rule both proofs must find a counterexample.
test-proof-page-columns:
	@mkdir -p $(BUILD)/proof
	PROOF_BUILD=$(BUILD)/proof/any_column scripts/prove_page_columns.sh --any-column \
	  > $(BUILD)/proof/any_column.log 2>&1; test $$? -eq 1
	@cat $(BUILD)/proof/any_column.log
	test $$(grep -c "^PROOF FAIL" $(BUILD)/proof/any_column.log) -eq 2
	@echo "both proofs fail without the column rule, as they should"

.PHONY: proof-deskew-store test-proof-deskew-store

# The first lane's deskew store holds 0 to 64 samples in every state, so its
# readable flag's upper bound never decides.
proof-deskew-store:
	PROOF_BUILD=$(BUILD)/proof/deskew_store scripts/prove_deskew_store.sh

# Without the first lane's slip term the base case must find a store that
# takes a word while full.
test-proof-deskew-store:
	@mkdir -p $(BUILD)/proof
	PROOF_BUILD=$(BUILD)/proof/deskew_store_no_slip scripts/prove_deskew_store.sh --no-slip \
	  > $(BUILD)/proof/deskew_store_no_slip.log 2>&1; test $$? -eq 1
	@cat $(BUILD)/proof/deskew_store_no_slip.log
	grep -q "model found for base case: FAIL" $(BUILD)/proof/deskew_store_no_slip/proof.log
	@echo "the proof fails without the slip term, as it should"

.PHONY: proof-open-sectors test-proof-open-sectors

# Each actuator's count of open sectors stays within 0 to 7, so its top bit
# never decides.
proof-open-sectors:
	PROOF_BUILD=$(BUILD)/proof/open_sectors scripts/prove_open_sectors.sh

# Without the pairing's enable and room both proofs must find a
# counterexample from the start.
test-proof-open-sectors:
	@mkdir -p $(BUILD)/proof
	PROOF_BUILD=$(BUILD)/proof/open_sectors_no_room scripts/prove_open_sectors.sh --no-room \
	  > $(BUILD)/proof/open_sectors_no_room.log 2>&1; test $$? -eq 1
	@cat $(BUILD)/proof/open_sectors_no_room.log
	test $$(grep -c "^PROOF FAIL .*counterexample from the start" $(BUILD)/proof/open_sectors_no_room.log) -eq 2
	@echo "both proofs fail without the room for pairing, as they should"

.PHONY: xprop test-xprop

XPROP_NETLIST ?= $(NETLIST)
XPROP_BAD      = $(BUILD)/xprop/bm_output_no_reset.sv

xprop: $(XPROP_NETLIST)
	PLATFORM_DIR=$(PLATFORM_DIR) $(XPROP_RUN) $(BUILD)/xprop/rtl rtl
	PLATFORM_DIR=$(PLATFORM_DIR) $(XPROP_RUN) $(BUILD)/xprop/netlist $(XPROP_NETLIST)

# reset_pending of the output unit is left without its reset, which must
# leave bm_valid unknown after the release.
test-xprop:
	@mkdir -p $(BUILD)/xprop
	sed "/^      reset_pending <= 1'b1;$$/d" rtl/bm_output.sv > $(XPROP_BAD)
	! cmp -s rtl/bm_output.sv $(XPROP_BAD)
	PLATFORM_DIR=$(PLATFORM_DIR) $(XPROP_RUN) $(BUILD)/xprop/bad rtl rtl/bm_output.sv=$(XPROP_BAD) \
	  > $(BUILD)/xprop/bad.log 2>&1; test $$? -eq 1
	@cat $(BUILD)/xprop/bad.log
	grep -q "bm_valid is x" $(BUILD)/xprop/bad/logs/nominal.log $(BUILD)/xprop/bad/logs/mixed.log
	@echo "the output unit without its reset fails as it should"

# ----------------------------------------------------------------------------
# Lane-clock sweep
# ----------------------------------------------------------------------------

.PHONY: lane-sweep-report test-lane-sweep

SWEEP_BUILD ?= build/lane_sweep
SWEEP_BENCH  = BENCH_EXTRA=tb/pasilla_ldpc_tb_probe.sv scripts/bench.sh
SWEEP_LOGS   = $(SWEEP_BUILD)/bad/logs

lane-sweep-report:
	BENCH_BUILD=$(SWEEP_BUILD)/report $(SWEEP_BENCH) +test=lane_sweep
	python3 scripts/lane_sweep_report.py "$(SWEEP_BUILD)/report/logs/test=lane_sweep.log" runs/lane_sweep.rst

# A fill limit of 0, a wrong offset at the second marks, offset 17 left
# out and a sweep that stops at 400 MHz must each fail the run with their
# own message. The record must refuse their logs, and a good log with
# dropped words.
test-lane-sweep:
	rm -f $(SWEEP_BUILD)/bad/record.rst
	! BENCH_BUILD=$(SWEEP_BUILD)/bad $(SWEEP_BENCH) +test=lane_sweep \
	  "+test=lane_sweep +sweep_fill_limit=0" "+test=lane_sweep +sweep_offset_error=1" \
	  "+test=lane_sweep +sweep_skip_offset=17" "+test=lane_sweep +sweep_low_mhz=400"
	grep -q "^BENCH PASS" "$(SWEEP_LOGS)/test=lane_sweep.log"
	grep -q "^ERROR .*WATER0: highest fill 1, over the limit of 0" "$(SWEEP_LOGS)/test=lane_sweep,sweep_fill_limit=0.log"
	grep -q "^ERROR .*a0 record 1 status 0x.*beats differ" "$(SWEEP_LOGS)/test=lane_sweep,sweep_offset_error=1.log"
	grep -q "^ERROR .*offset 17 was not written on actuator 0" "$(SWEEP_LOGS)/test=lane_sweep,sweep_skip_offset=17.log"
	grep -q "^ERROR .*lane 0 did not reach 375 MHz" "$(SWEEP_LOGS)/test=lane_sweep,sweep_low_mhz=400.log"
	for name in sweep_fill_limit=0 sweep_offset_error=1 sweep_skip_offset=17 sweep_low_mhz=400; do \
	  ! python3 scripts/lane_sweep_report.py "$(SWEEP_LOGS)/test=lane_sweep,$$name.log" $(SWEEP_BUILD)/bad/record.rst \
	    || exit 1; \
	done
	sed 's/ dropped 0 / dropped 3 /' "$(SWEEP_LOGS)/test=lane_sweep.log" > $(SWEEP_LOGS)/dropped.log
	grep -q " dropped 3 " $(SWEEP_LOGS)/dropped.log
	! python3 scripts/lane_sweep_report.py $(SWEEP_LOGS)/dropped.log $(SWEEP_BUILD)/bad/record.rst
	test ! -e $(SWEEP_BUILD)/bad/record.rst
	@echo "the sweep run and its record fail on bad input as they should"

# ----------------------------------------------------------------------------
# Offset run
# ----------------------------------------------------------------------------

.PHONY: offset-sweep test-offset-sweep

OFFSET_BUILD ?= build/offset_sweep
OFFSET_LOGS   = $(OFFSET_BUILD)/check/logs
OFFSET_GOOD   = $(OFFSET_LOGS)/test=offset_sweep.log

offset-sweep:
	BENCH_BUILD=$(OFFSET_BUILD)/report scripts/bench.sh +test=offset_sweep
	python3 scripts/offset_sweep_report.py "$(OFFSET_BUILD)/report/logs/test=offset_sweep.log" runs/offset_sweep.rst

# The run must pass and give a record. Offset 17 left out before its mark,
# and offset 16 written in its place, must each fail the run with their own
# message. The record must refuse their logs, and a good log in which the
# sector of offset 17 reads as a second sector of offset 16.
test-offset-sweep:
	rm -f $(OFFSET_BUILD)/check/record.rst $(OFFSET_BUILD)/check/refused.rst
	! BENCH_BUILD=$(OFFSET_BUILD)/check scripts/bench.sh +test=offset_sweep \
	  "+test=offset_sweep +offset_skip=17" "+test=offset_sweep +offset_wrong=17"
	grep -q "^BENCH PASS" "$(OFFSET_GOOD)"
	python3 scripts/offset_sweep_report.py "$(OFFSET_GOOD)" $(OFFSET_BUILD)/check/record.rst
	grep -q "^ERROR .*offset 17 was not applied to a decoded sector" "$(OFFSET_LOGS)/test=offset_sweep,offset_skip=17.log"
	grep -q "^ERROR .*offset 16 at the mark of a0 sector 7, the vectors were made with 17" \
	  "$(OFFSET_LOGS)/test=offset_sweep,offset_wrong=17.log"
	grep -q "^ERROR .*a0 record 7 status 0x.*beats differ" "$(OFFSET_LOGS)/test=offset_sweep,offset_wrong=17.log"
	for name in offset_skip=17 offset_wrong=17; do \
	  ! python3 scripts/offset_sweep_report.py "$(OFFSET_LOGS)/test=offset_sweep,$$name.log" \
	    $(OFFSET_BUILD)/check/refused.rst || exit 1; \
	done
	sed 's/^OFFSET a0 sector 7 applied 17 vectors 17 /OFFSET a0 sector 7 applied 16 vectors 16 /' "$(OFFSET_GOOD)" \
	  > $(OFFSET_LOGS)/missing.log
	grep -q "^OFFSET a0 sector 7 applied 16 vectors 16 " $(OFFSET_LOGS)/missing.log
	! python3 scripts/offset_sweep_report.py $(OFFSET_LOGS)/missing.log $(OFFSET_BUILD)/check/refused.rst
	test ! -e $(OFFSET_BUILD)/check/refused.rst
	@echo "the offset run passes, and it and its record fail on bad input as they should"

# ----------------------------------------------------------------------------
# Gray pointer and clock tree reports
# ----------------------------------------------------------------------------

.PHONY: gray-report gray-record clock-report clock-tree-report clock-cells clock-power test-clock-power cts-cell-trial clock-polarity test-clock-polarity test-gray-report test-gray-record test-clock-report

REPORT_ODB     ?= $(if $(wildcard $(RESULTS)/6_final.odb),$(RESULTS)/6_final.odb,$(RESULTS)/4_1_cts.odb)
REPORT_CORNERS := $(shell sed -n 's/^export CORNERS *= *//p' flow/config.mk)
REPORT_THREADS ?= 2
REPORTS         = $(BUILD)/reports
REPORT_TABLES   = python3 flow/scripts/report_tables.py

GRAY_SPREAD_PS     ?= 200
GRAY_DELAY_PS      ?= 600
GRAY_LANES         ?= 0 1 2 3
GRAY_BITS          ?= 4
GRAY_TABLE         ?= $(REPORTS)/gray.txt
GRAY_DIR           ?= $(REPORTS)/gray
GRAY_RECORD        ?= runs/gray_report.rst

CLOCK_INSERTION_PS ?= 380
CLOCK_SKEW_PS      ?= 60
CLOCKS_FUNC        ?= core_clk,rclk0,rclk1,rclk2,rclk3
CLOCKS_SHIFT       ?= scan_clk
CLOCK_TABLE        ?= $(REPORTS)/clocks.txt
CLOCK_DIR          ?= $(REPORTS)/clocks

GRAY_SESSIONS  = $(foreach corner,$(REPORT_CORNERS),$(GRAY_DIR)/func_$(corner).txt)
CLOCK_SESSIONS = $(foreach mode,func shift,$(foreach corner,$(REPORT_CORNERS),$(CLOCK_DIR)/$(mode)_$(corner).txt))

# One tool session for each mode and corner, named MODE_CORNER
define report_session
	@mkdir -p $(@D)
	REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	REPORT_SDC=$(abspath flow/constraints/$(word 1,$(subst _, ,$*)).sdc) REPORT_OUT=$(abspath $@) \
	$(ORFS) run NUM_CORES=$(REPORT_THREADS) RUN_SCRIPT=$(abspath flow/scripts/$(1)) \
	  LOG_DIR=$(abspath $(@D)) RUN_LOG_NAME_STEM=$* > /dev/null || { tail -20 $(@D)/$*.log; exit 1; }
endef

$(GRAY_DIR)/inputs.sum: $(REPORT_ODB) flow/scripts/report_load.tcl flow/scripts/gray_report.tcl $(CONSTRAINTS) $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

$(CLOCK_DIR)/inputs.sum: $(REPORT_ODB) flow/scripts/report_load.tcl flow/scripts/clock_report.tcl $(CONSTRAINTS) $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

$(GRAY_DIR)/%.txt: $(GRAY_DIR)/inputs.sum
	$(call report_session,gray_report.tcl)

$(CLOCK_DIR)/%.txt: $(CLOCK_DIR)/inputs.sum
	$(call report_session,clock_report.tcl)

gray-report: $(GRAY_SESSIONS)
	@mkdir -p $(dir $(GRAY_TABLE))
	$(REPORT_TABLES) --out $(GRAY_TABLE) --corners '$(REPORT_CORNERS)' gray \
	  --spread $(GRAY_SPREAD_PS) --delay $(GRAY_DELAY_PS) --lanes '$(GRAY_LANES)' --bits $(GRAY_BITS) $(GRAY_SESSIONS)

# The record that is handed back names the commit and the database that it
# measured. The record itself does not count as a change to the tree.
GIT_COMMIT = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!$(GRAY_RECORD)' || echo ', with uncommitted changes')

gray-record: $(GRAY_SESSIONS)
	@mkdir -p $(dir $(GRAY_TABLE)) $(dir $(GRAY_RECORD))
	$(REPORT_TABLES) --out $(GRAY_TABLE) --corners '$(REPORT_CORNERS)' gray \
	  --spread $(GRAY_SPREAD_PS) --delay $(GRAY_DELAY_PS) --lanes '$(GRAY_LANES)' --bits $(GRAY_BITS) \
	  --record $(GRAY_RECORD) --commit "$(GIT_COMMIT)" \
	  --database-sha256 "$$(sha256sum $(REPORT_ODB) | cut -c1-64)" $(GRAY_SESSIONS)

clock-report: $(CLOCK_SESSIONS)
	@mkdir -p $(dir $(CLOCK_TABLE))
	$(REPORT_TABLES) --out $(CLOCK_TABLE) --corners '$(REPORT_CORNERS)' clocks \
	  --insertion $(CLOCK_INSERTION_PS) --skew $(CLOCK_SKEW_PS) \
	  --clocks func=$(CLOCKS_FUNC) --clocks shift=$(CLOCKS_SHIFT) $(CLOCK_SESSIONS)

# Levels, large clock gates and the latest path of core_clk and scan_clk at
# the slow corner, for the database in REPORT_ODB
CLOCK_TREE_DIR ?= $(REPORTS)/clock_tree

clock-tree-report:
	@mkdir -p $(CLOCK_TREE_DIR)
	for entry in func:core_clk shift:scan_clk; do \
	  mode=$${entry%%:*}; clock=$${entry#*:}; \
	  REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_MODE=$$mode REPORT_CORNER=slow REPORT_CLOCK=$$clock \
	  REPORT_SDC=$(abspath flow/constraints)/$$mode.sdc REPORT_OUT=$(abspath $(CLOCK_TREE_DIR))/$${clock}_slow.txt \
	  $(ORFS) run NUM_CORES=$(REPORT_THREADS) RUN_SCRIPT=$(abspath flow/scripts/clock_tree_report.tcl) \
	    LOG_DIR=$(abspath $(CLOCK_TREE_DIR)) RUN_LOG_NAME_STEM=$${clock}_slow > /dev/null || exit 1; \
	  sed -n '/^levels/,/^gates/p' $(CLOCK_TREE_DIR)/$${clock}_slow.txt; \
	done

# A short trial of the tree builder on the placed database: the four lane
# clock trees built with buffers alone and with inverters alone, and the
# delay of each of their cells against its load, slow corner
CELL_TRIAL_DIR ?= $(REPORTS)/cell_trial

define cell_trial
	@mkdir -p $(CELL_TRIAL_DIR)
	TRIAL_CELLS='$(2)' TRIAL_ODB=$(abspath $(CELL_TRIAL_DIR))/$(1).odb \
	$(ORFS) run CORNERS=slow NUM_CORES=$(REPORT_THREADS) RUN_SCRIPT=$(abspath $(CELL_TRIAL_SCRIPT)) \
	  LOG_DIR=$(abspath $(CELL_TRIAL_DIR)) RUN_LOG_NAME_STEM=$(1) > /dev/null
	$(MAKE) --no-print-directory clock-cells REPORT_ODB=$(CELL_TRIAL_DIR)/$(1).odb CLOCK_TREE_DIR=$(CELL_TRIAL_DIR)/$(1) REPORT_PROPAGATED=1

endef

cts-cell-trial: $(RESULTS)/3_6_place_repair_timing.odb
	$(call cell_trial,buffers,$(CTS_BUFFERS))
	$(call cell_trial,inverters,$(CTS_INVERTERS))
	@grep -h -A6 'Latency\|latency$$' $(CELL_TRIAL_DIR)/buffers.log $(CELL_TRIAL_DIR)/inverters.log | grep -v 'network latency' || true

# Polarity at every clock pin of the routed block, and the clock cells
CLOCK_POLARITY ?= $(REPORTS)/clock_polarity.txt

define polarity_session
	@mkdir -p $(dir $(1))
	REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_OUT=$(abspath $(1)) POLARITY_TEST_INVERT=$(2) \
	$(ORFS) run NUM_CORES=$(REPORT_THREADS) RUN_SCRIPT=$(abspath flow/scripts/clock_polarity.tcl) \
	  LOG_DIR=$(abspath $(dir $(1))) RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) > /dev/null
endef

clock-polarity:
	$(call polarity_session,$(CLOCK_POLARITY),0)
	@grep -E '^(count|FAIL|clock-polarity)' $(CLOCK_POLARITY)
	@grep -q '^clock-polarity: PASS' $(CLOCK_POLARITY)

# An inverter put before one register's clock pin must fail the check.
test-clock-polarity:
	$(call polarity_session,$(BUILD)/tests/clock_polarity_bad.txt,1)
	grep -q '^FAIL core_clk inverted at ' $(BUILD)/tests/clock_polarity_bad.txt
	grep -q '^clock-polarity: FAIL' $(BUILD)/tests/clock_polarity_bad.txt
	@echo "test-clock-polarity: the check fails on an inverted clock pin, as it must"

# Power of the clock network on the sign-off's workload, typical corner,
# from the power of each instance that the sign-off's power check writes,
# with the count and area of the clock cells
SIGNOFF_OUT   ?= $(BUILD)/signoff_full
CLOCK_POWER   ?= $(REPORTS)/clock_power.txt
POWER_TABLE   ?= $(SIGNOFF_OUT)/power/instances.tsv
CLOCK_POWER_LABEL ?= $(shell git rev-parse --short HEAD)

clock-power: clock-polarity
	python3 scripts/clock_power.py --out $(CLOCK_POWER) $(CLOCK_POWER_LABEL) $(POWER_TABLE) $(CLOCK_POLARITY)

# A power table that lacks a clock cell, and a cut polarity report, must
# fail the table.
test-clock-power: clock-polarity
	@mkdir -p $(BUILD)/tests
	grep -v "^$$(sed -n 's/^cell \([^ ]*\) .*/\1/p' $(CLOCK_POLARITY) | head -1)[[:space:]]" $(POWER_TABLE) > $(BUILD)/tests/power_missing.tsv
	! python3 scripts/clock_power.py --out $(BUILD)/tests/clock_power_bad.txt bad $(BUILD)/tests/power_missing.tsv $(CLOCK_POLARITY) \
	  > $(BUILD)/tests/clock_power_bad.log 2>&1
	grep -q "clock cells have no power" $(BUILD)/tests/clock_power_bad.log
	sed '/^clock-polarity:/d' $(CLOCK_POLARITY) > $(BUILD)/tests/polarity_cut.txt
	! python3 scripts/clock_power.py --out $(BUILD)/tests/clock_power_bad.txt bad $(POWER_TABLE) $(BUILD)/tests/polarity_cut.txt \
	  > $(BUILD)/tests/clock_power_cut.log 2>&1
	grep -q "the report did not finish" $(BUILD)/tests/clock_power_cut.log
	@echo "test-clock-power: the table fails on a missing cell and on a cut report, as it must"

# Delay of every clock buffer and inverter against its load, slow corner,
# func mode, for the database in REPORT_ODB
clock-cells:
	@mkdir -p $(CLOCK_TREE_DIR)
	REPORT_PROPAGATED=$(REPORT_PROPAGATED) REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_MODE=func REPORT_CORNER=slow \
	REPORT_SDC=$(abspath flow/constraints)/func.sdc REPORT_OUT=$(abspath $(CLOCK_TREE_DIR))/cells_slow.txt \
	$(ORFS) run NUM_CORES=$(REPORT_THREADS) RUN_SCRIPT=$(abspath flow/scripts/clock_cells.tcl) \
	  LOG_DIR=$(abspath $(CLOCK_TREE_DIR)) RUN_LOG_NAME_STEM=cells_slow > /dev/null
	python3 flow/scripts/clock_cells_table.py $(CLOCK_TREE_DIR)/cells_slow.txt $(CLOCK_TREE_DIR)/cells_table.txt
	@cat $(CLOCK_TREE_DIR)/cells_table.txt

# Bounds far under the measured figures and a fifth lane must fail the
# Gray report, and so must a session cut off before its end.
test-gray-report: $(GRAY_SESSIONS)
	@mkdir -p $(BUILD)/tests
	! $(MAKE) --no-print-directory gray-report GRAY_SPREAD_PS=20 GRAY_DELAY_PS=50 GRAY_LANES='0 1 2 3 4' \
	  GRAY_TABLE=$(BUILD)/tests/gray_bad.txt > $(BUILD)/tests/gray_bad.log 2>&1
	grep -q "^FAIL lane 0 write slow: spread .* over 20 ps" $(BUILD)/tests/gray_bad.txt
	grep -q "^FAIL lane 0 read fast: bit 0 delay .* over 50 ps" $(BUILD)/tests/gray_bad.txt
	grep -q "^FAIL lane 4 write slow: bit 0 not found" $(BUILD)/tests/gray_bad.txt
	grep -q "^gray: FAIL" $(BUILD)/tests/gray_bad.txt
	sed '$$d' $(firstword $(GRAY_SESSIONS)) > $(BUILD)/tests/gray_cut.txt
	! $(REPORT_TABLES) --out $(BUILD)/tests/gray_cut_table.txt --corners '$(REPORT_CORNERS)' gray \
	  --spread $(GRAY_SPREAD_PS) --delay $(GRAY_DELAY_PS) --lanes '$(GRAY_LANES)' --bits $(GRAY_BITS) \
	  $(BUILD)/tests/gray_cut.txt $(wordlist 2,$(words $(GRAY_SESSIONS)),$(GRAY_SESSIONS)) > /dev/null
	grep -q "^FAIL unreadable results: .*no end line" $(BUILD)/tests/gray_cut_table.txt
	@echo "the Gray report fails on low bounds, a missing lane and a cut session as it should"

# The record must fail on bounds far under the measured figures, and on a
# session that lost one bit of the lane 2 read pointer.
test-gray-record: $(GRAY_SESSIONS)
	@mkdir -p $(BUILD)/tests
	! $(MAKE) --no-print-directory gray-record GRAY_SPREAD_PS=20 GRAY_DELAY_PS=50 \
	  GRAY_TABLE=$(BUILD)/tests/gray_record_low.txt GRAY_RECORD=$(BUILD)/tests/gray_record_low.rst \
	  > $(BUILD)/tests/gray_record_low.log 2>&1
	grep -q "^lane 0 write  slow .* FAIL$$" $(BUILD)/tests/gray_record_low.rst
	grep -q "^- lane 2 read slow: spread .* over 20 ps" $(BUILD)/tests/gray_record_low.rst
	grep -q "^The record fails, with" $(BUILD)/tests/gray_record_low.rst
	grep -v "^bit 2 read 1 " $(firstword $(GRAY_SESSIONS)) > $(BUILD)/tests/gray_record_lost.txt
	! cmp -s $(firstword $(GRAY_SESSIONS)) $(BUILD)/tests/gray_record_lost.txt
	! $(REPORT_TABLES) --out $(BUILD)/tests/gray_record_lost_table.txt --corners '$(REPORT_CORNERS)' gray \
	  --spread $(GRAY_SPREAD_PS) --delay $(GRAY_DELAY_PS) --lanes '$(GRAY_LANES)' --bits $(GRAY_BITS) \
	  --record $(BUILD)/tests/gray_record_lost.rst \
	  $(BUILD)/tests/gray_record_lost.txt $(wordlist 2,$(words $(GRAY_SESSIONS)),$(GRAY_SESSIONS)) > /dev/null
	grep -q "^- lane 2 read slow: bit 1 not found" $(BUILD)/tests/gray_record_lost.rst
	@echo "the Gray record fails on low bounds and a lost bit as it should"

# Bounds far under the measured figures, a clock that reaches no register and
# the placed database, which has no tree yet, must fail the clock report.
# The placed database is not a prerequisite, so that the test never starts
# the flow.
TEST_PLACED_ODB ?= $(RESULTS)/3_place.odb

test-clock-report: $(CLOCK_SESSIONS)
	@mkdir -p $(BUILD)/tests
	test -f $(TEST_PLACED_ODB)
	! $(MAKE) --no-print-directory clock-report CLOCK_INSERTION_PS=50 CLOCK_SKEW_PS=1 CLOCKS_SHIFT=scan_clk,core_clk \
	  CLOCK_TABLE=$(BUILD)/tests/clocks_bad.txt > $(BUILD)/tests/clocks_bad.log 2>&1
	grep -q "^FAIL rclk0 func slow: insertion .* over 50 ps" $(BUILD)/tests/clocks_bad.txt
	grep -q "^FAIL scan_clk shift fast: skew .* over 1 ps" $(BUILD)/tests/clocks_bad.txt
	grep -q "^FAIL core_clk shift slow: core_clk is not a clock of the mode" $(BUILD)/tests/clocks_bad.txt
	grep -q "^clocks: FAIL" $(BUILD)/tests/clocks_bad.txt
	! $(MAKE) --no-print-directory clock-report REPORT_ODB=$(TEST_PLACED_ODB) CLOCK_DIR=$(BUILD)/tests/clocks_placed \
	  CLOCK_TABLE=$(BUILD)/tests/clocks_placed.txt > $(BUILD)/tests/clocks_placed.log 2>&1
	grep -q "^FAIL func slow: clocks ideal, no clock tree in the database" $(BUILD)/tests/clocks_placed.txt
	rm -rf $(BUILD)/tests/clocks_macro && mkdir -p $(BUILD)/tests/clocks_macro
	for session in $(CLOCK_SESSIONS); do \
	  sed '0,/^macro core_clk /s/^\(macro core_clk [^ ]* [^ ]*\) [^ ]*$$/\1 999.000/' $$session \
	    > $(BUILD)/tests/clocks_macro/$$(basename $$session); \
	done
	! $(REPORT_TABLES) --out $(BUILD)/tests/clocks_macro.txt --corners '$(REPORT_CORNERS)' clocks \
	  --insertion $(CLOCK_INSERTION_PS) --skew 1000 --clocks func=$(CLOCKS_FUNC) --clocks shift=$(CLOCKS_SHIFT) \
	  $(addprefix $(BUILD)/tests/clocks_macro/,$(notdir $(CLOCK_SESSIONS))) > $(BUILD)/tests/clocks_macro.log 2>&1
	grep -q "^FAIL core_clk func slow: insertion 999.0 ps over" $(BUILD)/tests/clocks_macro.txt
	@echo "the clock report fails on low bounds, a clock without registers, a database without a tree and a late macro clock pin as it should"

# ----------------------------------------------------------------------------
# Routed block: router violations and slacks
# ----------------------------------------------------------------------------

.PHONY: route-drc route-slack test-route-check

SLACK_DIR      = $(REPORTS)/slack
SLACK_SESSIONS = $(foreach mode,func shift,$(foreach corner,$(REPORT_CORNERS),$(SLACK_DIR)/$(mode)_$(corner).txt))

$(SLACK_DIR)/inputs.sum: $(REPORT_ODB) flow/scripts/report_load.tcl flow/scripts/slack_report.tcl $(CONSTRAINTS) $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

$(SLACK_DIR)/%.txt: $(SLACK_DIR)/inputs.sum
	$(call report_session,slack_report.tcl)

# The route of the ECO is the last one, and both must end clean.
route-drc: $(RESULTS)/5_4_eco.odb
	python3 scripts/check_route.py drc $(BUILD)/logs/asap7/$(DESIGN_NAME)/base/5_2_route.log \
	  $(BUILD)/reports/asap7/$(DESIGN_NAME)/base/5_route_drc.rpt
	python3 scripts/check_route.py drc $(BUILD)/logs/asap7/$(DESIGN_NAME)/base/5_4_eco.log \
	  $(BUILD)/reports/asap7/$(DESIGN_NAME)/base/5_4_eco_drc.rpt

route-slack: $(SLACK_SESSIONS)
	python3 scripts/check_route.py slack $(SLACK_SESSIONS)

# A route with markers left, a negative slack and a session cut short must
# each fail.
test-route-check:
	! python3 scripts/check_route.py drc tests/cases/route_bad/5_2_route.log tests/cases/route_bad/5_route_drc.rpt
	! python3 scripts/check_route.py slack tests/cases/route_bad/func_slow.txt
	! python3 scripts/check_route.py slack tests/cases/route_bad/func_fast.txt
	@echo "the route checks fail on bad input as they should"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

.PHONY: scan-shift test-scan-shift

# The routed netlist by default; SCAN_ODB may name an earlier database.
SCAN_ODB        ?= $(RESULTS)/6_final.odb
SCAN_DIR        ?= $(BUILD)/scan_shift
SCAN_NETLIST     = $(SCAN_DIR)/$(DESIGN_NAME).v
SCAN_STITCH_LOG ?= $(BUILD)/logs/asap7/$(DESIGN_NAME)/base/3_3_place_gp.log
SCAN_BROKEN      = $(SCAN_DIR)/broken
SCAN_MODELS      = $(SCAN_BROKEN)/cells.v $(wildcard tb/models/*.sv)
SCAN_RUN         = PLATFORM_DIR=$(PLATFORM_DIR) CELL_VT='$(LAYOUT_VT)' scripts/scan_shift.sh

$(RESULTS)/3_place.odb: $(RESULTS)/3_6_place_repair_timing.odb ;
$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb ;

$(SCAN_NETLIST): $(SCAN_ODB)
	@mkdir -p $(@D)
	ODB_FILE=$(SCAN_ODB) VERILOG_FILE=$@ $(LAYOUT_RUN) $(FLOW_HOME)/scripts/write_verilog.tcl > $(SCAN_DIR)/write_verilog.log 2>&1

scan-shift: $(SCAN_NETLIST)
	$(SCAN_RUN) --build $(SCAN_DIR)/intact $(if $(SCAN_STITCH_LOG),--report $(SCAN_STITCH_LOG)) $(SCAN_NETLIST)

# The middle flop of chain 9 takes its scan input from chain 10. The chains
# of the intact netlist stay the expectation, so chain 9 must fail both the
# trace and the shift while the other 31 still shift.
test-scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BROKEN)
	python3 scripts/scan_cells.py $(SCAN_NETLIST) $(SCAN_BROKEN)/cells.v --platform $(PLATFORM_DIR) --vt $(LAYOUT_VT)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --models $(SCAN_MODELS) --chains $(SCAN_BROKEN)/intact.txt \
	  > $(SCAN_BROKEN)/intact.log
	python3 scripts/scan_break.py $(SCAN_NETLIST) $(SCAN_BROKEN)/$(DESIGN_NAME).v --models $(SCAN_MODELS) --chain 9 --source 10
	! $(SCAN_RUN) --build $(SCAN_BROKEN) --expect $(SCAN_BROKEN)/intact.txt $(SCAN_BROKEN)/$(DESIGN_NAME).v \
	  > $(SCAN_BROKEN)/scan_shift.log 2>&1
	@grep -E "^FAIL|SCAN SHIFT" $(SCAN_BROKEN)/scan_shift.log
	grep -q "^FAIL chain 9 does not trace back to scan_in\[9\]" $(SCAN_BROKEN)/scan_shift.log
	grep -q "^FAIL chain  9 .* bits differ" $(SCAN_BROKEN)/scan_shift.log
	test $$(grep -c "^PASS chain *[0-9]" $(SCAN_BROKEN)/scan_shift.log) -eq 31
	@echo "the broken scan chain fails as it should"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: handoff test-handoff

HANDOFF             ?= build/handoff
HANDOFF_WORK         = $(HANDOFF)/work
HANDOFF_NAME         = $(HANDOFF)/$(DESIGN_NAME)
HANDOFF_ODB         ?= $(RESULTS)/6_final.odb
HANDOFF_THREADS     ?= 4
HANDOFF_SDC_CORNER   = slow
HANDOFF_SDC_DIR     ?= flow/constraints
HANDOFF_TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_CONSTRAINTS  = $(HANDOFF_WORK)/constraints/func.sdc

HANDOFF_VIEWS = $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(HANDOFF_NAME).v \
	$(foreach corner,$(REPORT_CORNERS),$(HANDOFF_NAME)_$(corner).lib $(HANDOFF_NAME)_$(corner).spef) \
	$(HANDOFF_NAME)_func.sdc $(HANDOFF_NAME)_shift.sdc
HANDOFF_CHECKS = $(HANDOFF_WORK)/lef_check.txt $(HANDOFF_WORK)/liberty_check.txt

CHECK_LEF = python3 scripts/check_views.py --netlist $(HANDOFF_NAME).v lef --tech-lef $(HANDOFF_TECH_LEF) \
	--layer $(RESERVED_LAYER) --first $(RESERVED_FIRST_UM) --pitch $(RESERVED_PITCH_UM)
CHECK_LIBERTY = python3 scripts/check_views.py --netlist $(HANDOFF_NAME).v liberty \
	--corners '$(REPORT_CORNERS)' --slower slow --faster fast

handoff: $(HANDOFF)/manifest.txt
	@cat $(HANDOFF_CHECKS)

# One layout tool session for each view, from the final database
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	REPORT_ODB=$(abspath $(HANDOFF_ODB)) VIEW_ODB=$(abspath $(HANDOFF_ODB)) $(2) \
	$(ORFS) run NUM_CORES=$(HANDOFF_THREADS) RUN_SCRIPT=$(abspath flow/scripts/$(1)) \
	  LOG_DIR=$(abspath $(HANDOFF_WORK)) RUN_LOG_NAME_STEM=$(3) > /dev/null || { tail -20 $(HANDOFF_WORK)/$(3).log; exit 1; }
endef

$(HANDOFF_WORK)/lef.sum: $(HANDOFF_ODB) flow/scripts/handoff_lef.tcl $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

$(HANDOFF_WORK)/views.sum: $(HANDOFF_ODB) flow/scripts/report_load.tcl flow/scripts/handoff_views.tcl $(CONSTRAINTS) $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

$(HANDOFF_WORK)/sdc.sum: $(HANDOFF_ODB) flow/scripts/report_load.tcl flow/scripts/handoff_sdc.tcl $(CONSTRAINTS) $(FLOW_SETTINGS) FORCE
	$(refresh_sum)

# write_timing_model counts the input ports' driving cell into every arc, so
# the models are written from a copy of the functional constraints without
# set_driving_cell.
$(HANDOFF_CONSTRAINTS): $(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_SDC_DIR)/ports.sdc
	@mkdir -p $(@D)
	cp $(HANDOFF_SDC_DIR)/func.sdc $@
	sed '/^set_driving_cell /d' $(HANDOFF_SDC_DIR)/ports.sdc > $(@D)/ports.sdc
	! grep -n set_driving_cell $@ $(@D)/ports.sdc

$(HANDOFF_NAME).gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NAME).v: $(RESULTS)/6_1_fill.odb
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $@

$(HANDOFF_NAME).lef: $(HANDOFF_WORK)/lef.sum
	$(call handoff_session,handoff_lef.tcl,VIEW_LEF=$(abspath $@) \
	  VIEW_OCCUPIED=$(abspath $(HANDOFF_WORK)/occupied.lef) VIEW_SHAPES=$(abspath $(HANDOFF_WORK)/shapes.lef),lef)

# A session loads one corner alone. With both loaded, the fast model took
# the slow clock to output, which would hide hold misses at the top.
$(HANDOFF_NAME)_%.lib $(HANDOFF_NAME)_%.spef: $(HANDOFF_WORK)/views.sum $(HANDOFF_CONSTRAINTS)
	$(call handoff_session,handoff_views.tcl,REPORT_MODE=func REPORT_CORNER=$* \
	  REPORT_SDC=$(abspath $(HANDOFF_CONSTRAINTS)) VIEW_LIB=$(abspath $(HANDOFF_NAME)_$*.lib) \
	  VIEW_SPEF=$(abspath $(HANDOFF_NAME)_$*.spef),views_$*)

$(HANDOFF_NAME)_%.sdc: $(HANDOFF_WORK)/sdc.sum
	$(call handoff_session,handoff_sdc.tcl,REPORT_MODE=$* REPORT_CORNER=$(HANDOFF_SDC_CORNER) \
	  REPORT_SDC=$(abspath flow/constraints/$*.sdc) VIEW_SDC=$(abspath $@),sdc_$*)

# Checks of the abstract and the models
$(HANDOFF_WORK)/lef_check.txt: $(HANDOFF_NAME).lef $(HANDOFF_NAME).v scripts/check_views.py
	$(CHECK_LEF) --shapes $(HANDOFF_WORK)/shapes.lef $< > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(HANDOFF_WORK)/liberty_check.txt: $(foreach corner,$(REPORT_CORNERS),$(HANDOFF_NAME)_$(corner).lib) $(HANDOFF_NAME).v scripts/check_views.py
	$(CHECK_LIBERTY) $(filter %.lib,$^) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $@ --design $(DESIGN_NAME) --commit "$(GIT_COMMIT)" \
	  --database $(HANDOFF_ODB) $(foreach check,$(HANDOFF_CHECKS),--check $(check)) $(HANDOFF_VIEWS)

# The abstract as the layout tool wrote it blocks every reserved track, and
# a lost pin and a lost strip must fail the LEF check too. The slow model
# in place of the fast one and a model that lost a pin must fail the model
# check, a missing view the manifest, a database without wires the model
# session, and a port driver that the filter misses the models' constraints.
HANDOFF_TESTS = $(BUILD)/tests/handoff

test-handoff: $(HANDOFF)/manifest.txt
	@mkdir -p $(HANDOFF_TESTS)
	! $(CHECK_LEF) $(HANDOFF_WORK)/occupied.lef > $(HANDOFF_TESTS)/lef_occupied.txt
	grep -q "^FAIL reserved-tracks: track at 0.144 um blocked" $(HANDOFF_TESTS)/lef_occupied.txt
	sed '/^  PIN bm_valid$$/,/^  END bm_valid$$/d' $(HANDOFF_NAME).lef > $(HANDOFF_TESTS)/lost_pin.lef
	! $(CHECK_LEF) $(HANDOFF_TESTS)/lost_pin.lef > $(HANDOFF_TESTS)/lef_lost_pin.txt
	grep -q "^FAIL pins: bm_valid has no pin" $(HANDOFF_TESTS)/lef_lost_pin.txt
	awk '/^  OBS/ { obstructions = 1 } obstructions && $$1 == "LAYER" { on_layer = ($$2 == "$(RESERVED_LAYER)") } \
	  obstructions && on_layer && $$1 == "RECT" && ++strip == 800 { next } { print }' \
	  $(HANDOFF_NAME).lef > $(HANDOFF_TESTS)/lost_strip.lef
	! $(CHECK_LEF) --shapes $(HANDOFF_WORK)/shapes.lef $(HANDOFF_TESTS)/lost_strip.lef > $(HANDOFF_TESTS)/lef_lost_strip.txt
	grep -q "^FAIL cover: shape .* outside the obstructions" $(HANDOFF_TESTS)/lef_lost_strip.txt
	! $(CHECK_LIBERTY) $(HANDOFF_NAME)_slow.lib $(HANDOFF_NAME)_slow.lib > $(HANDOFF_TESTS)/liberty_slow_twice.txt
	grep -q "^FAIL corner order: bm_valid from core_clk" $(HANDOFF_TESTS)/liberty_slow_twice.txt
	awk '/pin\("bm_valid"\) \{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(HANDOFF_NAME)_fast.lib > $(HANDOFF_TESTS)/lost_pin.lib
	! $(CHECK_LIBERTY) $(HANDOFF_NAME)_slow.lib $(HANDOFF_TESTS)/lost_pin.lib > $(HANDOFF_TESTS)/liberty_lost_pin.txt
	grep -q "^FAIL pins fast: port bm_valid has no pin" $(HANDOFF_TESTS)/liberty_lost_pin.txt
	! python3 scripts/handoff_manifest.py --out $(HANDOFF_TESTS)/manifest.txt --design $(DESIGN_NAME) --commit test \
	  --database $(HANDOFF_ODB) $(HANDOFF_VIEWS) $(HANDOFF_TESTS)/missing.lib > $(HANDOFF_TESTS)/manifest.txt.log
	grep -q "^FAIL .*missing.lib is missing" $(HANDOFF_TESTS)/manifest.txt.log
	! $(MAKE) --no-print-directory $(HANDOFF_TESTS)/placed/$(DESIGN_NAME)_fast.lib HANDOFF=$(HANDOFF_TESTS)/placed \
	  HANDOFF_ODB=$(RESULTS)/3_place.odb > $(HANDOFF_TESTS)/placed.log 2>&1
	grep -q "views need the routed block" $(HANDOFF_TESTS)/placed/work/views_fast.log
	@mkdir -p $(HANDOFF_TESTS)/driver_sdc
	cp flow/constraints/func.sdc $(HANDOFF_TESTS)/driver_sdc/
	sed 's/^set_driving_cell /    set_driving_cell /' flow/constraints/ports.sdc > $(HANDOFF_TESTS)/driver_sdc/ports.sdc
	! $(MAKE) --no-print-directory $(HANDOFF_TESTS)/driver/work/constraints/func.sdc HANDOFF=$(HANDOFF_TESTS)/driver \
	  HANDOFF_SDC_DIR=$(HANDOFF_TESTS)/driver_sdc > $(HANDOFF_TESTS)/driver.log 2>&1
	grep -q "ports.sdc:[0-9]*: *set_driving_cell" $(HANDOFF_TESTS)/driver.log
	@echo "the hand-off checks fail on bad views as they should"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff

# The whole sign-off on the routed block, then the project's own checks.
# Four cores keep the run within the machine's memory at this size. The run
# writes its figures to runs/signoff.csv. Every step runs, an own check that
# fails while signoff/pending lists it counts as open, and the target fails
# if anything else failed.
SIGNOFF_CHECKS = route-drc route-slack gray-report clock-report clock-polarity clock-power check-floorplan-routed \
	xprop scan-shift equiv-final

signoff: $(RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/$(DESIGN_NAME).toml -j 4 --record --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending; then echo "OPEN  $$check, listed in signoff/pending"; \
	  else echo "FAIL  $$check"; status=1; fi; \
	done; \
	exit $$status
