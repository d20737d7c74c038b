# Release 2.1: ECO 2 on release 2.0's routed database
# The RTL and testbench of release 2.1 are release 2.0's with the patches of
# this folder, applied to copies under ECO2_OUT.

ECO2_OUT = build/eco2
ECO2_CONFIG = signoff/sic_chip_eco2.toml
ECO2_STAMPS = $(ECO2_OUT)/stamps
ECO2_LOGS = $(ECO2_OUT)/logs
ECO2_RTL_DIR = $(ECO2_OUT)/rtl
ECO2_TB_DIR = $(ECO2_OUT)/tb
ECO2_RTL_NAMES = $(notdir $(FLOW_RTL))
ECO2_RTL = $(ECO2_RTL_NAMES:%=$(ECO2_RTL_DIR)/%)
ECO2_TB_FILES = $(sort $(wildcard tb/*.sv tb/*.svh))
ECO2_FLOW_OUT = $(ECO2_OUT)/flow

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
