# ECO 1 on release 1.0: straps from the core ring to the top and bottom pads
# The stage starts from release 1.0's final database and GDS, which the
# frozen flow rebuilds, and changes only TopMetal1, TopVia2 and TopMetal2.

ECO1_OUT = build/eco1
ECO1_CONFIG = signoff/sic_chip_eco1.toml
ECO1_STAMPS = $(ECO1_OUT)/stamps
ECO1_LOGS = $(ECO1_OUT)/logs
ECO1_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO1_RUN = FLOW_OUT=$(ECO1_OUT) BACK_THREADS=$(BACK_THREADS) flow/scripts/run_openroad.sh
ECO1_VIEW_DIR = $(ECO1_OUT)/views
ECO1_VIEW_FILES = $(ECO1_VIEW_DIR)/sic_chip.lef $(ECO1_VIEW_DIR)/sic_chip.v $(ECO1_VIEW_DIR)/sic_chip_pwr.v \
	$(VIEW_CORNERS:%=$(ECO1_VIEW_DIR)/sic_chip_%.lib) $(VIEW_CORNERS:%=$(ECO1_VIEW_DIR)/sic_chip_%.spef) \
	$(VIEW_MODES:%=$(ECO1_VIEW_DIR)/sic_chip_%.sdc)
ECO1_OWN_DIR = build/own_checks_eco1
ECO1_SIGNOFF_OUT = build/signoff/sic_chip_eco1
ECO1_PICTURE = runs/eco1_edges.png

.PHONY: eco1 eco1-views eco1-targets eco1-targets-selftest own-checks-eco1 eco1-picture eco1-validate handoff-v1.0

eco1: $(ECO1_OUT)/final.gds $(ECO1_OUT)/final.v
eco1-views: $(ECO1_VIEW_FILES)
eco1-picture: $(ECO1_PICTURE)

# Read the ECO's sign-off configuration, which CI can do without a layout
eco1-validate:
	$(SIGNOFF) validate $(ECO1_CONFIG)

# Stamps of the ECO's inputs
$(ECO1_STAMPS)/straps.stamp: $(FLOW_OUT)/final.odb flow-stamps
	@$(FLOW_STAMP) $@ $(FLOW_OUT)/final.odb eco/eco1_straps.py $(ECO1_TECH_LEF)

$(ECO1_STAMPS)/final.stamp: $(ECO1_OUT)/final.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO1_OUT)/final.odb eco/eco1_final.tcl

$(ECO1_STAMPS)/gds.stamp: $(FLOW_OUT)/final.gds $(ECO1_OUT)/final.odb flow-stamps
	@$(FLOW_STAMP) $@ $(FLOW_OUT)/final.gds $(ECO1_OUT)/straps.txt eco/eco1_gds.py

$(ECO1_STAMPS)/views_corner_%.stamp: $(ECO1_OUT)/final.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO1_OUT)/final.odb flow/scripts/6_4_views.tcl flow/scripts/extract.tcl $(BACK_SETUP)

$(ECO1_STAMPS)/views_sdc_%.stamp: $(ECO1_OUT)/final.odb flow-stamps
	@$(FLOW_STAMP) $@ $(ECO1_OUT)/final.odb flow/scripts/6_4_views.tcl flow/scripts/setup.tcl flow/sdc/$*.sdc

$(ECO1_STAMPS)/picture.stamp: $(FLOW_OUT)/final.gds $(ECO1_OUT)/final.gds flow-stamps
	@$(FLOW_STAMP) $@ $(FLOW_OUT)/final.gds $(ECO1_OUT)/final.gds eco/eco1_picture.py

.SECONDARY: $(VIEW_CORNERS:%=$(ECO1_STAMPS)/views_corner_%.stamp) $(VIEW_MODES:%=$(ECO1_STAMPS)/views_sdc_%.stamp)

# Straps in the database, with the list of their shapes for the GDS
$(ECO1_OUT)/final.odb: $(ECO1_STAMPS)/straps.stamp
	@mkdir -p $(ECO1_LOGS)
	set -o pipefail; ECO_START=$(FLOW_OUT)/final.odb ECO_OUT=$(ECO1_OUT) ECO_TECH_LEF=$(ECO1_TECH_LEF) \
		openroad -python -no_init -threads 4 -exit eco/eco1_straps.py 2>&1 | tee $(ECO1_LOGS)/eco1_straps.log

$(ECO1_OUT)/final.def $(ECO1_OUT)/final.v &: $(ECO1_STAMPS)/final.stamp
	ECO_OUT=$(ECO1_OUT) $(ECO1_RUN) $(ECO1_LOGS)/eco1_final.log eco/eco1_final.tcl

# Straps in the released GDS, with the top-metal fill drawn again around them
$(ECO1_OUT)/final.gds: $(ECO1_STAMPS)/gds.stamp
	set -o pipefail; $(PYTHON_EXE) eco/eco1_gds.py $(FLOW_OUT)/final.gds $(ECO1_OUT)/straps.txt $@ 2>&1 \
		| tee $(ECO1_LOGS)/eco1_gds.log

# Views of the ECO's layout, one session a corner as for release 1.0
$(ECO1_VIEW_DIR)/sic_chip_%.lib: $(ECO1_STAMPS)/views_corner_%.stamp
	VIEWS_CORNER=$* $(ECO1_RUN) $(ECO1_LOGS)/6_4_views_$*.log flow/scripts/6_4_views.tcl

$(VIEW_CORNERS:%=$(ECO1_VIEW_DIR)/sic_chip_%.spef): $(ECO1_VIEW_DIR)/sic_chip_%.spef: $(ECO1_VIEW_DIR)/sic_chip_%.lib
	@test -f $@

$(ECO1_VIEW_DIR)/sic_chip.lef $(ECO1_VIEW_DIR)/sic_chip.v $(ECO1_VIEW_DIR)/sic_chip_pwr.v: $(ECO1_VIEW_DIR)/sic_chip_slow.lib
	@test -f $@

$(ECO1_VIEW_DIR)/sic_chip_%.sdc: $(ECO1_STAMPS)/views_sdc_%.stamp
	VIEWS_MODE=$* $(ECO1_RUN) $(ECO1_LOGS)/6_4_views_$*_sdc.log flow/scripts/6_4_views.tcl

# Pictures of the top and bottom edges before and after the ECO
$(ECO1_PICTURE): $(ECO1_STAMPS)/picture.stamp
	$(PYTHON_EXE) eco/eco1_picture.py $(FLOW_OUT)/final.gds $(ECO1_OUT)/final.gds $@

# Own checks on the ECO's layout, with the four-state runs on the RTL and
# the elaborated RTL, which do not depend on the layout
ECO1_OWN = OWN=$(ECO1_OWN_DIR) OWN_ODB=$(ECO1_OUT)/final.odb OWN_FINAL_ODB=$(ECO1_OUT)/final.odb \
	OWN_GDS=$(ECO1_OUT)/final.gds OWN_SCAN_DB=$(ECO1_OUT)/final.odb OWN_NETLIST=$(ECO1_OUT)/final.v \
	OWN_SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT)
own-checks-eco1: $(ECO1_OUT)/final.gds $(ECO1_OUT)/final.v
	$(MAKE) --no-print-directory own-checks $(ECO1_OWN) \
		OWN_CHECK_LIST="own-utilization own-tm2-spacing own-currents own-scan-shift own-xcheck-rtl \
		own-xcheck-elaborated own-xcheck-netlist eco1-targets"

# Targets of the ECO against release 1.0, from ECO 1's sign-off run, release
# 1.0's run of the power and ir checks, and both currents checks
ECO1_TARGET_INPUTS = ECO_BEFORE_CURRENTS=build/own_checks/currents.log ECO_BEFORE_REPORT=$(SIGNOFF_V10_DROP)/report.json \
	ECO_BEFORE_DEF=$(FLOW_OUT)/final.def ECO_AFTER_DEF=$(ECO1_OUT)/final.def
eco1-targets:
	@mkdir -p $(ECO1_OWN_DIR)
	set -o pipefail; $(ECO1_TARGET_INPUTS) ECO_AFTER_CURRENTS=$(ECO1_OWN_DIR)/currents.log \
		ECO_AFTER_REPORT=$(ECO1_SIGNOFF_OUT)/report.json ECO_OUT=$(ECO1_OWN_DIR)/targets \
		$(PYTHON) eco/eco1_targets.py 2>&1 | tee $(ECO1_OWN_DIR)/targets.log

# The targets check must fail on release 1.0's own pad currents
eco1-targets-selftest:
	$(OWN_SCRIPTS)/expect_fail.sh $(ECO1_OWN_DIR)/selftest/targets.log "MISS pad_vdd_bottom carries 9.5% of VDD" \
		env $(ECO1_TARGET_INPUTS) ECO_AFTER_CURRENTS=build/own_checks/currents.log \
		ECO_AFTER_REPORT=$(ECO1_SIGNOFF_OUT)/report.json ECO_OUT=$(ECO1_OWN_DIR)/selftest/targets \
		$(PYTHON) eco/eco1_targets.py

# Hand-off package of release 1.1, the ECO's layout
# Pins, cells and signal wires are those of release 1.0, so its pad list and
# board timing sheet go with it.
ECO1_HANDOFF_ITEMS = $(call handoff_items,eco1,eco/eco1_gds.py,$(ECO1_OUT)/final.gds) \
	$(call handoff_items,eco1-views,flow/scripts/6_4_views.tcl,$(ECO1_VIEW_FILES)) \
	$(call handoff_items,pad-list,flow/scripts/pad_list.tcl,$(FLOW_PAD_LIST)) \
	$(call handoff_items,board-timing,flow/scripts/board_timing.tcl,$(BOARD_PAGE))
handoff: $(ECO1_OUT)/final.gds $(ECO1_VIEW_FILES) $(FLOW_PAD_LIST) $(BOARD_PAGE)
	$(PYTHON) flow/scripts/handoff_manifest.py $(HANDOFF_DIR) $(ECO1_HANDOFF_ITEMS)
