# Release 2.1: ECO 2 on release 2.0's routed database
# The RTL and testbench of release 2.1 are release 2.0's with the patches of
# this folder, applied to copies under ECO2_OUT.

ECO2_OUT = build/eco2
ECO2_FLOW_OUT = $(ECO2_OUT)/flow

# The ECO's synthesis runs the flow's rules in a make of its own with
# FLOW_OUT at the ECO's flow folder, where the rules below must not apply.
ifneq ($(abspath $(FLOW_OUT)),$(abspath $(ECO2_FLOW_OUT)))

ECO2_CONFIG = signoff/sic_chip_eco2.toml
ECO2_STAMPS = $(ECO2_OUT)/stamps
ECO2_LOGS = $(ECO2_OUT)/logs
ECO2_RTL_DIR = $(ECO2_OUT)/rtl
ECO2_TB_DIR = $(ECO2_OUT)/tb
ECO2_RTL_NAMES = $(notdir $(FLOW_RTL))
ECO2_RTL = $(ECO2_RTL_NAMES:%=$(ECO2_RTL_DIR)/%)
ECO2_TB_FILES = $(sort $(wildcard tb/*.sv tb/*.svh))

.PHONY: eco2-sources eco2-synth eco2-validate

eco2-sources: $(ECO2_OUT)/rtl.done $(ECO2_OUT)/tb.done

# Patched copies of the RTL and the testbench
$(ECO2_STAMPS)/rtl.stamp: flow-stamps
	@$(FLOW_STAMP) $@ eco/rtl.patch $(FLOW_RTL)

$(ECO2_STAMPS)/tb.stamp: flow-stamps
	@$(FLOW_STAMP) $@ eco/tb.patch $(ECO2_TB_FILES)

$(ECO2_OUT)/rtl.done: $(ECO2_STAMPS)/rtl.stamp
	rm -rf $(ECO2_RTL_DIR) && mkdir -p $(ECO2_RTL_DIR)
	cp $(FLOW_RTL) $(ECO2_RTL_DIR)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO2_RTL_DIR) < eco/rtl.patch
	touch $@

$(ECO2_OUT)/tb.done: $(ECO2_STAMPS)/tb.stamp
	rm -rf $(ECO2_TB_DIR) && mkdir -p $(ECO2_TB_DIR)
	cp $(ECO2_TB_FILES) $(ECO2_TB_DIR)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO2_TB_DIR) < eco/tb.patch
	touch $@

# Synthesis of the patched RTL with release 2.0's scripts, at two and four
# engines, in a flow folder of its own
ECO2_SYNTH = $(MAKE) --no-print-directory FLOW_OUT=$(ECO2_FLOW_OUT) FLOW_RTL="$(ECO2_RTL)"
eco2-synth: $(ECO2_OUT)/rtl.done
	$(ECO2_SYNTH) $(ECO2_FLOW_OUT)/synth.v

eco2-synth-engines4: $(ECO2_OUT)/rtl.done
	$(ECO2_SYNTH) $(ECO2_FLOW_OUT)/synth_engines4.v

# Read the ECO's sign-off configuration
eco2-validate:
	$(SIGNOFF) validate $(ECO2_CONFIG)

# Cones of the changed and new registers
# The stage starts from release 2.0's synthesized netlist and routed
# database, which the frozen flow rebuilds in build/flow.
ECO2_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

$(ECO2_STAMPS)/cones.stamp: $(FLOW_OUT)/synth.v $(ECO2_FLOW_OUT)/synth.v flow-stamps
	@$(FLOW_STAMP) $@ $(FLOW_OUT)/synth.v $(ECO2_FLOW_OUT)/synth.v eco/eco2_cones.py

$(ECO2_FLOW_OUT)/synth.v: $(ECO2_OUT)/rtl.done
	$(ECO2_SYNTH) $(ECO2_FLOW_OUT)/synth.v

$(ECO2_OUT)/cones.json: $(ECO2_STAMPS)/cones.stamp
	@mkdir -p $(ECO2_LOGS) $(ECO2_OUT)/cones
	set -o pipefail; $(PYTHON) eco/eco2_cones.py --old $(FLOW_OUT)/synth.v --new $(ECO2_FLOW_OUT)/synth.v \
		$(ECO2_LIBS:%=--lib %) --work $(ECO2_OUT)/cones --out $@ 2>&1 | tee $(ECO2_LOGS)/cones.log

# The change on the routed database: copy, place, clock, stitch and route
# The stage and the three repair passes work in a folder of their own, and
# the held route then writes the database that the final stage reads.
ECO2_REPAIR_OUT = $(ECO2_OUT)/repair

$(ECO2_STAMPS)/stage.stamp: $(FLOW_OUT)/final.odb $(ECO2_OUT)/cones.json flow-stamps
	@$(FLOW_STAMP) $@ $(FLOW_OUT)/final.odb $(FLOW_OUT)/scan_chains.txt $(ECO2_OUT)/cones.json eco/eco2_stage.py \
		flow/scripts/setup.tcl threads=$(BACK_THREADS)

$(ECO2_REPAIR_OUT)/5_4_droute.odb: $(ECO2_STAMPS)/stage.stamp
	@mkdir -p $(ECO2_LOGS)
	set -o pipefail; FLOW_OUT=$(ECO2_REPAIR_OUT) BACK_THREADS=$(BACK_THREADS) ECO_START=$(FLOW_OUT)/final.odb \
		ECO_START_CHAINS=$(FLOW_OUT)/scan_chains.txt ECO_CONES=$(ECO2_OUT)/cones.json \
		openroad -python -no_init -threads $(BACK_THREADS) -exit eco/eco2_stage.py 2>&1 | tee $(ECO2_LOGS)/eco2_stage.log

# Repair, held route, final database and GDS of the ECO
# The three passes of release 2.0's post-route repair time the ECO's routed
# database on its extraction and repair slew, capacitance, setup, hold and
# the antennas of the new routes. Their router moves neighbouring wires
# too, so the held route then puts release 2.0's wires back on every net
# whose pins and cells did not change and routes the others around them.
ECO2_REPAIR_RUN = FLOW_OUT=$(ECO2_REPAIR_OUT) BACK_THREADS=$(BACK_THREADS) FLOW_THREADS=$(BACK_THREADS) flow/scripts/run_openroad.sh
ECO2_RUN = FLOW_OUT=$(ECO2_FLOW_OUT) BACK_THREADS=$(BACK_THREADS) FLOW_THREADS=$(BACK_THREADS) flow/scripts/run_openroad.sh
ECO2_BACK_SETUP = flow/scripts/setup.tcl flow/scripts/extract.tcl flow/sdc/func.sdc threads=$(BACK_THREADS)

$(ECO2_STAMPS)/eco_1.stamp: $(ECO2_REPAIR_OUT)/5_4_droute.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO2_REPAIR_OUT)/5_4_droute.odb flow/scripts/5_5_eco.tcl $(ECO2_BACK_SETUP)

$(ECO2_STAMPS)/eco_2.stamp: $(ECO2_REPAIR_OUT)/5_5_eco_1.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO2_REPAIR_OUT)/5_5_eco_1.odb flow/scripts/5_5_eco.tcl $(ECO2_BACK_SETUP)

$(ECO2_STAMPS)/eco.stamp: $(ECO2_REPAIR_OUT)/5_5_eco_2.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO2_REPAIR_OUT)/5_5_eco_2.odb flow/scripts/5_5_eco.tcl $(ECO2_BACK_SETUP)

$(ECO2_STAMPS)/hold.stamp: $(ECO2_REPAIR_OUT)/5_5_eco.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO2_REPAIR_OUT)/5_5_eco.odb $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def \
		eco/eco2_hold_route.py flow/scripts/setup.tcl threads=$(BACK_THREADS)

$(ECO2_STAMPS)/final.stamp: $(ECO2_FLOW_OUT)/5_5_eco.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO2_FLOW_OUT)/5_5_eco.odb flow/scripts/6_1_final.tcl $(ECO2_BACK_SETUP)

$(ECO2_STAMPS)/gds.stamp: $(ECO2_FLOW_OUT)/final.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO2_FLOW_OUT)/final.def flow/scripts/6_2_gds.py flow/scripts/fill_tiles.py

$(ECO2_REPAIR_OUT)/5_5_eco_1.odb: $(ECO2_STAMPS)/eco_1.stamp
	ECO_PASS=1 $(ECO2_REPAIR_RUN) $(ECO2_LOGS)/5_5_eco_1.log flow/scripts/5_5_eco.tcl

$(ECO2_REPAIR_OUT)/5_5_eco_2.odb: $(ECO2_STAMPS)/eco_2.stamp
	ECO_PASS=2 $(ECO2_REPAIR_RUN) $(ECO2_LOGS)/5_5_eco_2.log flow/scripts/5_5_eco.tcl

$(ECO2_REPAIR_OUT)/5_5_eco.odb: $(ECO2_STAMPS)/eco.stamp
	ECO_PASS=3 $(ECO2_REPAIR_RUN) $(ECO2_LOGS)/5_5_eco.log flow/scripts/5_5_eco.tcl

$(ECO2_FLOW_OUT)/5_5_eco.odb: $(ECO2_STAMPS)/hold.stamp
	set -o pipefail; ECO_START=$(FLOW_OUT)/final.odb ECO_START_DEF=$(FLOW_OUT)/final.def \
		ECO_REPAIRED=$(ECO2_REPAIR_OUT)/5_5_eco.odb FLOW_OUT=$(ECO2_FLOW_OUT) BACK_THREADS=$(BACK_THREADS) \
		$(PYTHON) eco/eco2_hold_route.py 2>&1 | tee $(ECO2_LOGS)/eco2_hold_route.log
	cp $(ECO2_REPAIR_OUT)/scan_chains.txt $(ECO2_FLOW_OUT)/scan_chains.txt

$(ECO2_FLOW_OUT)/final.odb: $(ECO2_STAMPS)/final.stamp
	$(ECO2_RUN) $(ECO2_LOGS)/6_1_final.log flow/scripts/6_1_final.tcl

$(ECO2_FLOW_OUT)/final.gds: $(ECO2_STAMPS)/gds.stamp
	FLOW_OUT=$(ECO2_FLOW_OUT) $(PYTHON_EXE) flow/scripts/6_2_gds.py 2>&1 | tee $(ECO2_LOGS)/6_2_gds.log; exit $${PIPESTATUS[0]}

.PHONY: eco2 eco2-stage
eco2-stage: $(ECO2_REPAIR_OUT)/5_4_droute.odb
eco2: $(ECO2_FLOW_OUT)/final.gds

# Release 2.0's start, bit for bit
# The ECO starts from the database and GDS of run S1, release 2.0's
# sign-off run, whose SHA-256 are committed beside this file.
.PHONY: eco2-start-check
eco2-start-check: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.gds
	@echo "ECO 2 start: checking release 2.0's database and GDS against run S1"
	sha256sum --check eco/release_2_0.sha256

# Views, board timing and pad list of the ECO's layout, one session a corner
ECO2_VIEW_DIR = $(ECO2_FLOW_OUT)/views
ECO2_VIEW_FILES = $(ECO2_VIEW_DIR)/sic_chip.lef $(ECO2_VIEW_DIR)/sic_chip.v $(ECO2_VIEW_DIR)/sic_chip_pwr.v \
	$(VIEW_CORNERS:%=$(ECO2_VIEW_DIR)/sic_chip_%.lib) $(VIEW_CORNERS:%=$(ECO2_VIEW_DIR)/sic_chip_%.spef) \
	$(VIEW_MODES:%=$(ECO2_VIEW_DIR)/sic_chip_%.sdc)
ECO2_BOARD_DIR = $(ECO2_FLOW_OUT)/board

.PHONY: eco2-views eco2-board-timing eco2-pad-list
eco2-views: $(ECO2_VIEW_FILES)
eco2-board-timing: $(ECO2_OUT)/board_page.done
eco2-pad-list: $(ECO2_OUT)/pad_list.done

$(ECO2_STAMPS)/views_corner_%.stamp: $(ECO2_FLOW_OUT)/final.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO2_FLOW_OUT)/final.odb flow/scripts/6_4_views.tcl flow/scripts/extract.tcl $(BACK_SETUP)

$(ECO2_STAMPS)/views_sdc_%.stamp: $(ECO2_FLOW_OUT)/final.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO2_FLOW_OUT)/final.odb flow/scripts/6_4_views.tcl flow/scripts/setup.tcl flow/sdc/$*.sdc

.SECONDARY: $(VIEW_CORNERS:%=$(ECO2_STAMPS)/views_corner_%.stamp) $(VIEW_MODES:%=$(ECO2_STAMPS)/views_sdc_%.stamp)

$(ECO2_VIEW_DIR)/sic_chip_%.lib: $(ECO2_STAMPS)/views_corner_%.stamp
	VIEWS_CORNER=$* $(ECO2_RUN) $(ECO2_LOGS)/6_4_views_$*.log flow/scripts/6_4_views.tcl

$(VIEW_CORNERS:%=$(ECO2_VIEW_DIR)/sic_chip_%.spef): $(ECO2_VIEW_DIR)/sic_chip_%.spef: $(ECO2_VIEW_DIR)/sic_chip_%.lib
	@test -f $@

$(ECO2_VIEW_DIR)/sic_chip.lef $(ECO2_VIEW_DIR)/sic_chip.v $(ECO2_VIEW_DIR)/sic_chip_pwr.v: $(ECO2_VIEW_DIR)/sic_chip_slow.lib
	@test -f $@

$(ECO2_VIEW_DIR)/sic_chip_%.sdc: $(ECO2_STAMPS)/views_sdc_%.stamp
	VIEWS_MODE=$* $(ECO2_RUN) $(ECO2_LOGS)/6_4_views_$*_sdc.log flow/scripts/6_4_views.tcl

# Port timing of one mode at one corner, then the sheet from all four
$(ECO2_STAMPS)/board_func_slow.stamp $(ECO2_STAMPS)/board_shift_slow.stamp: $(ECO2_VIEW_DIR)/sic_chip_slow.spef
$(ECO2_STAMPS)/board_func_fast.stamp $(ECO2_STAMPS)/board_shift_fast.stamp: $(ECO2_VIEW_DIR)/sic_chip_fast.spef
$(ECO2_STAMPS)/board_%.stamp: flow-stamps
	@$(FLOW_STAMP) $@ $(ECO2_FLOW_OUT)/final.odb flow/scripts/6_4_views.tcl flow/scripts/extract.tcl flow/scripts/board_timing.tcl \
		flow/scripts/setup.tcl flow/sdc/$(call board_mode,$*).sdc threads=$(BACK_THREADS)

$(ECO2_BOARD_DIR)/%.tsv: $(ECO2_STAMPS)/board_%.stamp
	BOARD_MODE=$(call board_mode,$*) BOARD_CORNER=$(call board_corner,$*) \
		$(ECO2_RUN) $(ECO2_LOGS)/board_$*.log flow/scripts/board_timing.tcl

$(ECO2_STAMPS)/board_page.stamp: $(BOARD_SESSIONS:%=$(ECO2_BOARD_DIR)/%.tsv) flow-stamps
	@$(FLOW_STAMP) $@ $(BOARD_SESSIONS:%=$(ECO2_BOARD_DIR)/%.tsv) flow/scripts/board_timing.tcl

# The sheet and the pad list in doc/ describe release 2.1's layout
$(ECO2_OUT)/board_page.done: $(ECO2_STAMPS)/board_page.stamp
	FLOW_OUT=$(ECO2_FLOW_OUT) BOARD_PAGE=$(BOARD_PAGE) tclsh flow/scripts/board_timing.tcl 2>&1 | tee $(ECO2_LOGS)/board_page.log; \
		exit $${PIPESTATUS[0]}
	touch $@

$(ECO2_STAMPS)/pad_list.stamp: $(ECO2_FLOW_OUT)/final.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO2_FLOW_OUT)/final.odb flow/scripts/pad_list.tcl flow/scripts/pads.tcl flow/scripts/setup.tcl

$(ECO2_OUT)/pad_list.done: $(ECO2_STAMPS)/pad_list.stamp
	FLOW_PAD_LIST=$(FLOW_PAD_LIST) $(ECO2_RUN) $(ECO2_LOGS)/pad_list.log flow/scripts/pad_list.tcl
	touch $@

# Clock reports of both modes on the ECO's layout, over every register and
# SRAM clock pin of clk, the new registers included
ECO2_CLOCK_REPORTS = mkdir -p $(ECO2_FLOW_OUT)/reports/back && status=0; \
	for mode in func shift; do \
		BACK_THREADS=$(BACK_THREADS) CLOCK_ODB=$(ECO2_FLOW_OUT)/final.odb CLOCK_PARASITICS=extracted \
			CLOCK_MODE=$$mode CLOCK_REPORT=$(ECO2_FLOW_OUT)/reports/back/clock_$$mode.txt FLOW_OUT=$(ECO2_FLOW_OUT) \
			flow/scripts/run_openroad.sh $(ECO2_LOGS)/clock_$$mode.log flow/scripts/clock_report.tcl || status=1; \
	done
.PHONY: eco2-clock-report
eco2-clock-report: $(ECO2_FLOW_OUT)/final.odb
	$(ECO2_CLOCK_REPORTS); exit $$status

# Cells and wires that the ECO changed, with their picture
ECO2_CHANGES = $(ECO2_OUT)/changes
ECO2_PICTURE ?= runs/eco2_changes.png
.PHONY: eco2-changes eco2-picture
eco2-changes: $(ECO2_CHANGES)/summary.json
eco2-picture: $(ECO2_PICTURE)

$(ECO2_STAMPS)/changes.stamp: $(ECO2_FLOW_OUT)/final.odb flow-stamps
	@$(FLOW_STAMP) $@ $(FLOW_OUT)/final.odb $(ECO2_FLOW_OUT)/final.odb eco/eco2_changes.py

$(ECO2_CHANGES)/summary.json: $(ECO2_STAMPS)/changes.stamp
	set -o pipefail; ECO_START=$(FLOW_OUT)/final.odb ECO_FINAL=$(ECO2_FLOW_OUT)/final.odb ECO_OUT=$(ECO2_CHANGES) \
		openroad -python -no_init -threads 4 -exit eco/eco2_changes.py 2>&1 | tee $(ECO2_LOGS)/changes.log

$(ECO2_PICTURE): $(ECO2_CHANGES)/summary.json eco/eco2_picture.py
	$(PYTHON_EXE) eco/eco2_picture.py $(ECO2_CHANGES)/shapes.json $@

# Routed picture of release 2.1
$(ECO2_STAMPS)/route_picture.stamp: $(ECO2_FLOW_OUT)/final.gds flow-stamps
	@$(FLOW_STAMP) $@ $(ECO2_FLOW_OUT)/final.gds flow/scripts/6_3_route_image.py

$(ECO2_OUT)/route_picture.done: $(ECO2_STAMPS)/route_picture.stamp
	$(PYTHON_EXE) flow/scripts/6_3_route_image.py $(ECO2_FLOW_OUT)/final.gds $(ROUTE_PICTURE)
	touch $@

# Own checks on the ECO's layout
# The four-state runs read the patched RTL, its elaboration and the ECO's
# netlist, and the scan shift the ECO's chains.
ECO2_OWN_DIR = build/own_checks_eco2
ECO2_SIGNOFF_OUT = build/signoff/sic_chip_eco2
ECO2_OWN = OWN=$(ECO2_OWN_DIR) OWN_ODB=$(ECO2_FLOW_OUT)/final.odb OWN_FINAL_ODB=$(ECO2_FLOW_OUT)/final.odb \
	OWN_GDS=$(ECO2_FLOW_OUT)/final.gds OWN_SCAN_DB=$(ECO2_FLOW_OUT)/final.odb OWN_NETLIST=$(ECO2_FLOW_OUT)/final.v \
	OWN_SCAN_ORDER=$(ECO2_FLOW_OUT)/scan_chains.txt OWN_SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) OWN_RTL_DIR=$(ECO2_RTL_DIR)
.PHONY: own-checks-eco2
own-checks-eco2: $(ECO2_FLOW_OUT)/final.gds
	$(MAKE) --no-print-directory own-checks $(ECO2_OWN)

# Hand-off package of release 2.1
ECO2_HANDOFF_ITEMS = $(call handoff_items,gds,flow/scripts/6_2_gds.py,$(ECO2_FLOW_OUT)/final.gds) \
	$(call handoff_items,views,flow/scripts/6_4_views.tcl,$(ECO2_VIEW_FILES)) \
	$(call handoff_items,pad-list,flow/scripts/pad_list.tcl,$(FLOW_PAD_LIST)) \
	$(call handoff_items,board-timing,flow/scripts/board_timing.tcl,$(BOARD_PAGE))
.PHONY: handoff
handoff: $(ECO2_FLOW_OUT)/final.gds $(ECO2_VIEW_FILES) $(ECO2_OUT)/pad_list.done $(ECO2_OUT)/board_page.done
	$(PYTHON) flow/scripts/handoff_manifest.py $(HANDOFF_DIR) $(ECO2_HANDOFF_ITEMS)

# Full sign-off of release 2.1 from a clean checkout
# The frozen flow rebuilds release 2.0's layout, which must equal run S1's
# bit for bit. ECO 2 is applied to it, and sic_chip_eco2 is signed off with
# --record. The clock reports of both modes and the own checks on the ECO's
# layout follow. The target fails if any step failed.
.PHONY: signoff
signoff: place eco2-start-check $(ECO2_FLOW_OUT)/final.gds $(ECO2_OUT)/route_picture.done eco2-views \
		eco2-board-timing eco2-pad-list eco2-sources
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "Sign-off: $(ECO2_CONFIG), log in $(SIGNOFF_LOGS)/sic_chip_eco2.log"
	$(SIGNOFF) run $(ECO2_CONFIG) --record > $(SIGNOFF_LOGS)/sic_chip_eco2.log 2>&1; signoff_status=$$?; \
	tail -n 4 $(SIGNOFF_LOGS)/sic_chip_eco2.log; \
	$(ECO2_CLOCK_REPORTS); \
	grep -q "^sic_chip_eco2," runs/signoff.csv || { echo "Sign-off: runs/signoff.csv has no row of sic_chip_eco2"; status=1; }; \
	$(MAKE) --no-print-directory eco2-picture || status=1; \
	$(MAKE) --no-print-directory own-checks-eco2 || status=1; \
	exit $$(( signoff_status || status ))

# The start check must fail on a database that is not run S1's
.PHONY: eco2-start-check-selftest
eco2-start-check-selftest:
	@mkdir -p $(ECO2_OUT)/selftest
	echo "not release 2.0" > $(ECO2_OUT)/selftest/final.odb
	cp $(ECO2_OUT)/selftest/final.odb $(ECO2_OUT)/selftest/final.gds
	sed 's|build/flow/|$(ECO2_OUT)/selftest/|' eco/release_2_0.sha256 > $(ECO2_OUT)/selftest/release_2_0.sha256
	if sha256sum --check $(ECO2_OUT)/selftest/release_2_0.sha256; then \
		echo "Selftest: FAIL, the start check passed a database that is not run S1's"; exit 1; \
	else \
		echo "Selftest: PASS, the start check failed on a database that is not run S1's"; \
	fi

# Cell count of the patched RTL at two and four engines
.PHONY: eco2-cell-count
eco2-cell-count: $(ECO2_FLOW_OUT)/synth.v
	$(ECO2_SYNTH) $(ECO2_FLOW_OUT)/synth_engines4.v
	CELL_COUNT_RTL=$(ECO2_RTL_DIR) tclsh flow/scripts/cell_count.tcl $(ECO2_FLOW_OUT)/synth.v \
		$(ECO2_FLOW_OUT)/synth_engines4.v runs/cell_count_eco2.rst

endif
