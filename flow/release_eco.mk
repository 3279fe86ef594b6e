# Release 1.3: release 1.2 with the PEAK_HELD_CELLS ECO on its routed partition
#   make eco-source      patched copy of the RTL, model and testbench in build/eco/source
#   make eco-partition   the ECO on release 1.2's routed partition, final database, GDS and views
#   make eco-top         release 1.2's top with the ECO'd partition: final database, GDS and views
#   make release-base    release 1.2's levels rebuilt, their GDS checked against the release
#
# Everything the ECO builds lies under build/eco, laid out as build/ is, so that the project's own
# checks run on it with BUILD=build/eco.

.PHONY: eco-source eco-synth eco-partition eco-top release-base

ECO_PATCH := eco/peak_held_cells.patch
ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv model/*.py tb/*.sv tests/cases/*.hex))

# Patched copy
$(ECO_SOURCE)/stamp: $(ECO_PATCH) $(ECO_SOURCE_FILES) FORCE
	@mkdir -p $(ECO_SOURCE)
	@$(STAMP) $@ -- $(ECO_PATCH) $(ECO_SOURCE_FILES)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/stamp
	@rm -f $@ && rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests
	@cp --parents $(ECO_SOURCE_FILES) $(ECO_SOURCE)/
	@patch -p1 -d $(ECO_SOURCE) --forward --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_SOURCE)/patch.log 2>&1 \
	  || { cat $(ECO_SOURCE)/patch.log; echo "eco: $(ECO_PATCH) does not apply"; exit 1; }
	@! grep -q -i 'fuzz' $(ECO_SOURCE)/patch.log || { cat $(ECO_SOURCE)/patch.log; echo "eco: $(ECO_PATCH) applies only with fuzz"; exit 1; }
	@echo "eco: $(ECO_PATCH) applied in $(ECO_SOURCE)" && cat $(ECO_SOURCE)/patch.log && touch $@

eco-source: $(ECO_SOURCE)/applied

# Synthesis of the patched RTL, the reference of the ECO's equivalence checks
ECO_PART := $(ECO_BUILD)/$(PART)
ECO_PART_RTL := $(addprefix $(ECO_SOURCE)/,$(PART_RTL))

$(ECO_PART)/synth/stamp: $(ECO_SOURCE)/applied $(PART_SDC) $(call tech_files_of,$(PART)) FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ --set "$(PART_SYNTH_SETTINGS) THREADS=$(THREADS)" --set "$(SYNTH_VERSION)" \
	  -- $(ECO_PART_RTL) $(PART_SDC) $(call tech_files_of,$(PART)) $(SYNTH_SCRIPT) tools/tools.mk

$(ECO_PART)/synth/$(PART).v: $(ECO_PART)/synth/stamp
	@rm -rf $(ECO_PART)/synth/stages
	@echo "$(PART) synthesis of the patched RTL"
	@$(call logged,$(ECO_PART)/synth/synth.log,env $(PART_SYNTH_SETTINGS) RTL_FILES="$(ECO_PART_RTL)" \
	  TECH_DIR=$(TECH) OUT_DIR=$(ECO_PART)/synth THREADS=$(THREADS) $(SYNTH_RUN))
	$(PYTHON) flow/common/cell_report.py $@ $(PART) --max-slvt 35 --out $(ECO_PART)/synth/cells.rpt

eco-synth: $(ECO_PART)/synth/$(PART).v

# The ECO on the routed partition
ECO_START := $(PART_BUILD)/final/$(PART).odb
ECO_SETTINGS := SDC=$(PART_SDC) CORNERS=slow:fast ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M2-M6 \
  MIN_LAYER=M2 MAX_LAYER=M6 RCX_RULES=$(PART_RCX_RULES) CHAINS_IN=$(PART_BUILD)/scan/chains.txt
ECO_INPUTS := $(ECO_START) $(PART_BUILD)/scan/chains.txt $(PART_SDC) $(call tech_files_of,$(PART)) \
  flow/$(PART)/peak_eco.tcl $(LAYOUT_COMMON) tools/tools.mk

$(ECO_PART)/peak/stamp: $(ECO_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ --set "$(ECO_SETTINGS) THREADS=$(THREADS)" --set "$(LAYOUT_VERSION)" -- $(ECO_INPUTS)

$(ECO_PART)/peak/$(PART).odb $(ECO_PART)/peak/chains.txt &: $(ECO_PART)/peak/stamp
	@rm -f $(ECO_PART)/peak/$(PART).odb $(ECO_PART)/peak/chains.txt
	@echo "$(PART) eco peak_held_cells"
	@$(call logged,$(ECO_PART)/peak/peak.log,env LEVEL=$(PART) TECH_DIR=$(TECH) THREADS=$(THREADS) \
	  OUT_DIR=$(ECO_PART)/peak INPUT=$(ECO_START) $(ECO_SETTINGS) $(LAYOUT_RUN) flow/$(PART)/peak_eco.tcl)

# Final database, GDS and views of the ECO'd partition, by the partition's own scripts
ECO_PART_FINAL := $(ECO_PART)/final
ECO_FINAL_INPUTS := $(ECO_PART)/peak/$(PART).odb $(PART_SDC) $(call tech_files_of,$(PART)) flow/$(PART)/final.tcl \
  $(LAYOUT_COMMON) tools/tools.mk

$(ECO_PART_FINAL)/stamp: $(ECO_FINAL_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ --set "$(PART_FINAL_SETTINGS) THREADS=$(THREADS)" --set "$(LAYOUT_VERSION)" -- $(ECO_FINAL_INPUTS)

$(ECO_PART_FINAL)/$(PART).odb: $(ECO_PART_FINAL)/stamp
	@rm -f $@
	@echo "$(PART) eco final"
	@$(call logged,$(ECO_PART_FINAL)/final.log,env LEVEL=$(PART) TECH_DIR=$(TECH) THREADS=$(THREADS) \
	  OUT_DIR=$(ECO_PART_FINAL) INPUT=$(ECO_PART)/peak/$(PART).odb $(PART_FINAL_SETTINGS) $(LAYOUT_RUN) flow/$(PART)/final.tcl)

$(ECO_PART_FINAL)/gds.stamp: $(ECO_PART_FINAL)/$(PART).odb FORCE
	@$(STAMP) $@ -- $(ECO_PART_FINAL)/$(PART).odb $(ECO_PART_FINAL)/$(PART).def flow/common/gds_merge.py

$(ECO_PART_FINAL)/$(PART).gds: $(ECO_PART_FINAL)/gds.stamp
	@echo "$(PART) eco gds"
	@$(call logged,$(ECO_PART_FINAL)/gds.log,$(PYTHON) flow/common/gds_merge.py \
	  --def $(ECO_PART_FINAL)/$(PART).def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(call tech_list,$$tech_lef $$cell_lefs $$macro_lefs) --gds $(call tech_list,$$cell_gds) \
	  --allow-empty 'fakeregfile_.*' --out $@)

ECO_PART_VIEWS := $(ECO_PART_FINAL)/$(PART).lef \
  $(foreach corner,$(PART_VIEW_CORNERS),$(ECO_PART_FINAL)/$(PART)_$(corner).lib $(ECO_PART_FINAL)/$(PART)_$(corner).spef) \
  $(foreach mode,$(PART_VIEW_MODES),$(ECO_PART_FINAL)/$(PART)_$(mode).sdc)
ECO_PART_VIEW_RECORDS := $(ECO_PART_FINAL)/views_abstract.record \
  $(foreach corner,$(PART_VIEW_CORNERS),$(ECO_PART_FINAL)/views_timing_$(corner).record) \
  $(foreach mode,$(PART_VIEW_MODES),$(ECO_PART_FINAL)/views_constraints_$(mode).record)
ECO_PART_VIEW_INPUTS := $(ECO_PART_FINAL)/$(PART).odb $(sort $(wildcard constraints/$(PART)/*.sdc)) /opt/signoff/sdc.tcl \
  $(PART_RCX_RULES) $(call tech_files_of,$(PART)) flow/$(PART)/views.tcl $(LAYOUT_COMMON)
ECO_PART_VIEW_RUN = env LEVEL=$(PART) TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(ECO_PART_FINAL) \
  INPUT=$(ECO_PART_FINAL)/$(PART).odb

$(ECO_PART_FINAL)/views.stamp: $(ECO_PART_VIEW_INPUTS) FORCE
	@$(STAMP) $@ --set "SDC=$(PART_VIEWS_SDC) THREADS=$(THREADS)" --set "$(LAYOUT_VERSION)" -- $(ECO_PART_VIEW_INPUTS)

$(ECO_PART_FINAL)/$(PART).lef $(ECO_PART_FINAL)/views_abstract.record &: $(ECO_PART_FINAL)/views.stamp
	@rm -f $(ECO_PART_FINAL)/$(PART).lef $(ECO_PART_FINAL)/views_abstract.record
	@echo "$(PART) eco views abstract"
	@$(call logged,$(ECO_PART_FINAL)/views_abstract.log,$(ECO_PART_VIEW_RUN) VIEW=abstract $(LAYOUT_RUN) flow/$(PART)/views.tcl)
	@sha256sum $< $(ECO_PART_FINAL)/$(PART).lef > $(ECO_PART_FINAL)/views_abstract.record

$(ECO_PART_FINAL)/$(PART)_%.lib $(ECO_PART_FINAL)/$(PART)_%.spef $(ECO_PART_FINAL)/views_timing_%.record: $(ECO_PART_FINAL)/views.stamp
	@rm -f $(ECO_PART_FINAL)/$(PART)_$*.lib $(ECO_PART_FINAL)/$(PART)_$*.spef $(ECO_PART_FINAL)/views_timing_$*.record
	@echo "$(PART) eco views $*"
	@$(call logged,$(ECO_PART_FINAL)/views_timing_$*.log,$(ECO_PART_VIEW_RUN) VIEW=timing CORNER=$* SDC=$(PART_VIEWS_SDC) \
	  RCX_RULES=$(PART_RCX_RULES) $(LAYOUT_RUN) flow/$(PART)/views.tcl)
	@sha256sum $< $(ECO_PART_FINAL)/$(PART)_$*.lib $(ECO_PART_FINAL)/$(PART)_$*.spef > $(ECO_PART_FINAL)/views_timing_$*.record

$(ECO_PART_FINAL)/$(PART)_%.sdc $(ECO_PART_FINAL)/views_constraints_%.record: $(ECO_PART_FINAL)/views.stamp $(ECO_PART_FINAL)/$(PART)_slow.spef
	@rm -f $(ECO_PART_FINAL)/$(PART)_$*.sdc $(ECO_PART_FINAL)/views_constraints_$*.record
	@echo "$(PART) eco views $* constraints"
	@$(call logged,$(ECO_PART_FINAL)/views_constraints_$*.log,$(ECO_PART_VIEW_RUN) VIEW=constraints MODE=$* \
	  SDC=constraints/$(PART)/$*.sdc SPEF=$(ECO_PART_FINAL)/$(PART)_slow.spef $(LAYOUT_RUN) flow/$(PART)/views.tcl)
	@sha256sum $< $(ECO_PART_FINAL)/$(PART)_$*.sdc > $(ECO_PART_FINAL)/views_constraints_$*.record

# The pin side of the views must not move: the ECO keeps the partition's pins and outline, so its
# abstract is the release's, and the top's layout stays as it is.
$(ECO_PART_FINAL)/abstract.checked: $(ECO_PART_FINAL)/$(PART).lef $(PART_FINAL)/$(PART).lef
	@cmp $(PART_FINAL)/$(PART).lef $(ECO_PART_FINAL)/$(PART).lef \
	  || { echo "eco: the ECO'd partition's abstract differs from release 1.2's"; exit 1; }
	@echo "eco: the ECO'd partition's abstract equals release 1.2's" && touch $@

# Files of the release's partition that the ECO keeps, for the checks that read them: the tree
# stage's report and the scan chains, which the ECO writes anew
$(ECO_PART)/cts/timing.rpt: $(PART_BUILD)/cts/timing.rpt
	@mkdir -p $(dir $@) && cp $< $@

$(ECO_PART)/scan/chains.txt: $(ECO_PART)/peak/chains.txt
	@mkdir -p $(dir $@) && cp $< $@

$(ECO_PART_FINAL)/$(PART).png: $(ECO_PART_FINAL)/$(PART).odb flow/$(PART)/picture.tcl
	@$(call logged,$(ECO_PART_FINAL)/picture.log,env QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH) \
	  INPUT=$(ECO_PART_FINAL)/$(PART).def OUTPUT=$@ WIDTH=600 openroad -exit -no_init flow/$(PART)/picture.tcl)

eco-partition: $(ECO_PART_FINAL)/$(PART).odb $(ECO_PART_FINAL)/$(PART).gds $(ECO_PART_VIEWS) $(ECO_PART_VIEW_RECORDS) \
  $(ECO_PART_FINAL)/abstract.checked $(ECO_PART)/synth/$(PART).v $(ECO_PART)/cts/timing.rpt $(ECO_PART)/scan/chains.txt \
  $(ECO_PART_FINAL)/$(PART).png

# The top with the ECO'd partition
# Release 1.2's top database goes through the top's final stage again with the ECO'd partition's
# views, and its GDS takes the ECO'd partition's GDS. Its netlist, placement and wires are the
# release's, which the sign-off configuration holds frozen.
ECO_TOP := $(ECO_BUILD)/$(TOP)
ECO_TOP_FINAL := $(ECO_TOP)/final
ECO_TOP_BLOCKS := PART_MASTER=$(TOP_PART_MASTER) PART_VIEW_DIR=$(ECO_PART_FINAL) COUNTER_MASTER=fakeregfile_64x64
ECO_TOP_PART_VIEWS := $(ECO_PART_FINAL)/$(PART).lef \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_PART_FINAL)/$(PART)_$(corner).lib)
ECO_TOP_INPUTS := $(TOP_BUILD)/eco/$(TOP).odb $(ECO_TOP_PART_VIEWS) $(TOP_SDC_FILES) \
  $(call tech_files_of,$(TOP)) flow/$(TOP)/final.tcl flow/$(TOP)/libraries.tcl flow/$(TOP)/corners.tcl \
  flow/$(TOP)/checks.tcl flow/$(TOP)/clock_report.tcl $(LAYOUT_COMMON) tools/tools.mk

$(ECO_TOP_FINAL)/stamp: $(ECO_TOP_INPUTS) FORCE | $(ECO_PART_FINAL)/abstract.checked
	@mkdir -p $(dir $@)
	@$(STAMP) $@ --set "SDC=$(TOP_SDC) $(ECO_TOP_BLOCKS) CORNERS=slow:fast $(TOP_RCX_RULES) THREADS=$(THREADS)" \
	  --set "$(LAYOUT_VERSION)" -- $(ECO_TOP_INPUTS)

$(ECO_TOP_FINAL)/$(TOP).odb: $(ECO_TOP_FINAL)/stamp
	@rm -f $@
	@echo "$(TOP) final with the ECO'd partition"
	@$(call logged,$(ECO_TOP_FINAL)/final.log,env LEVEL=$(TOP) TECH_DIR=$(TECH) THREADS=$(THREADS) \
	  OUT_DIR=$(ECO_TOP_FINAL) INPUT=$(TOP_BUILD)/eco/$(TOP).odb SDC=$(TOP_SDC) $(ECO_TOP_BLOCKS) CORNERS=slow:fast \
	  $(TOP_RCX_RULES) $(LAYOUT_RUN) flow/$(TOP)/final.tcl)

$(ECO_TOP_FINAL)/gds.stamp: $(ECO_TOP_FINAL)/$(TOP).odb $(ECO_PART_FINAL)/$(PART).gds FORCE
	@$(STAMP) $@ -- $(ECO_TOP_FINAL)/$(TOP).odb $(ECO_TOP_FINAL)/$(TOP).def $(ECO_PART_FINAL)/$(PART).gds \
	  $(ECO_PART_FINAL)/$(PART).lef flow/common/gds_merge.py flow/$(TOP)/check_gds.py

$(ECO_TOP_FINAL)/$(TOP).gds: $(ECO_TOP_FINAL)/gds.stamp
	@echo "$(TOP) gds with the ECO'd partition"
	@$(call logged,$(ECO_TOP_FINAL)/gds.log,$(PYTHON) flow/common/gds_merge.py \
	  --def $(ECO_TOP_FINAL)/$(TOP).def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(call top_tech_files,$$tech_lef $$cell_lefs $$macro_lefs) $(abspath $(ECO_PART_FINAL)/$(PART).lef) \
	  --gds $(call top_tech_files,$$cell_gds) $(ECO_PART_FINAL)/$(PART).gds --allow-empty 'fakeregfile_.*' --out $@)
	@$(PYTHON) flow/$(TOP)/check_gds.py --def $(ECO_TOP_FINAL)/$(TOP).def --gds $@ --lef $(ECO_PART_FINAL)/$(PART).lef \
	  | tee -a $(ECO_TOP_FINAL)/gds.log

ECO_TOP_VIEWS := $(ECO_TOP_FINAL)/$(TOP).lef \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_TOP_FINAL)/$(TOP)_$(corner).lib $(ECO_TOP_FINAL)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(TOP_VIEW_MODES),$(ECO_TOP_FINAL)/$(TOP)_$(mode).sdc)
ECO_TOP_VIEW_RECORDS := $(ECO_TOP_FINAL)/views_abstract.record \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_TOP_FINAL)/views_timing_$(corner).record) \
  $(foreach mode,$(TOP_VIEW_MODES),$(ECO_TOP_FINAL)/views_constraints_$(mode).record)
ECO_TOP_VIEW_INPUTS := $(ECO_TOP_FINAL)/$(TOP).odb $(TOP_SDC_FILES) /opt/signoff/sdc.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  $(ECO_TOP_PART_VIEWS) $(call tech_files_of,$(TOP)) flow/$(TOP)/views.tcl flow/$(TOP)/libraries.tcl $(LAYOUT_COMMON)
ECO_TOP_VIEW_RUN = env LEVEL=$(TOP) TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(ECO_TOP_FINAL) \
  INPUT=$(ECO_TOP_FINAL)/$(TOP).odb $(ECO_TOP_BLOCKS)

$(ECO_TOP_FINAL)/views.stamp: $(ECO_TOP_VIEW_INPUTS) FORCE
	@$(STAMP) $@ --set "SDC=$(TOP_VIEWS_SDC) $(ECO_TOP_BLOCKS) THREADS=$(THREADS)" --set "$(LAYOUT_VERSION)" \
	  -- $(ECO_TOP_VIEW_INPUTS)

$(ECO_TOP_FINAL)/$(TOP).lef $(ECO_TOP_FINAL)/views_abstract.record &: $(ECO_TOP_FINAL)/views.stamp
	@rm -f $(ECO_TOP_FINAL)/$(TOP).lef $(ECO_TOP_FINAL)/views_abstract.record
	@echo "$(TOP) eco views abstract"
	@$(call logged,$(ECO_TOP_FINAL)/views_abstract.log,$(ECO_TOP_VIEW_RUN) VIEW=abstract $(LAYOUT_RUN) flow/$(TOP)/views.tcl)
	@sha256sum $< $(ECO_TOP_FINAL)/$(TOP).lef > $(ECO_TOP_FINAL)/views_abstract.record

$(ECO_TOP_FINAL)/$(TOP)_%.lib $(ECO_TOP_FINAL)/$(TOP)_%.spef $(ECO_TOP_FINAL)/views_timing_%.record: $(ECO_TOP_FINAL)/views.stamp
	@rm -f $(ECO_TOP_FINAL)/$(TOP)_$*.lib $(ECO_TOP_FINAL)/$(TOP)_$*.spef $(ECO_TOP_FINAL)/views_timing_$*.record
	@echo "$(TOP) eco views $*"
	@$(call logged,$(ECO_TOP_FINAL)/views_timing_$*.log,$(ECO_TOP_VIEW_RUN) VIEW=timing CORNER=$* SDC=$(TOP_VIEWS_SDC) \
	  $(TOP_RCX_RULES) $(LAYOUT_RUN) flow/$(TOP)/views.tcl)
	@sha256sum $< $(ECO_TOP_FINAL)/$(TOP)_$*.lib $(ECO_TOP_FINAL)/$(TOP)_$*.spef > $(ECO_TOP_FINAL)/views_timing_$*.record

$(ECO_TOP_FINAL)/$(TOP)_%.sdc $(ECO_TOP_FINAL)/views_constraints_%.record: $(ECO_TOP_FINAL)/views.stamp $(ECO_TOP_FINAL)/$(TOP)_slow.spef
	@rm -f $(ECO_TOP_FINAL)/$(TOP)_$*.sdc $(ECO_TOP_FINAL)/views_constraints_$*.record
	@echo "$(TOP) eco views $* constraints"
	@$(call logged,$(ECO_TOP_FINAL)/views_constraints_$*.log,$(ECO_TOP_VIEW_RUN) VIEW=constraints MODE=$* \
	  SDC=constraints/$(TOP)/$*.sdc SPEF=$(ECO_TOP_FINAL)/$(TOP)_slow.spef $(LAYOUT_RUN) flow/$(TOP)/views.tcl)
	@sha256sum $< $(ECO_TOP_FINAL)/$(TOP)_$*.sdc > $(ECO_TOP_FINAL)/views_constraints_$*.record

# The top's layout must be the release's: its final DEF and netlist equal release 1.2's byte for byte.
$(ECO_TOP_FINAL)/unchanged.checked: $(ECO_TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).odb
	@for file in $(TOP).def $(TOP).v; do \
	  cmp $(TOP_FINAL)/$$file $(ECO_TOP_FINAL)/$$file || { echo "eco: the top's $$file differs from release 1.2's"; exit 1; }; \
	done
	@echo "eco: the top's final DEF and netlist equal release 1.2's" && touch $@

# Files of the release's top that the ECO keeps, for the checks that read them
ECO_TOP_KEPT := synth/$(TOP).v scan/chains.txt cts/timing.rpt
$(addprefix $(ECO_TOP)/,$(ECO_TOP_KEPT)): $(ECO_TOP)/%: $(TOP_BUILD)/%
	@mkdir -p $(dir $@) && cp $< $@

$(ECO_TOP_FINAL)/$(TOP).png: $(ECO_TOP_FINAL)/$(TOP).odb flow/$(TOP)/picture.tcl
	@$(call logged,$(ECO_TOP_FINAL)/picture.log,env QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH) \
	  PART_LEF=$(ECO_PART_FINAL)/$(PART).lef INPUT=$(ECO_TOP_FINAL)/$(TOP).def OUTPUT=$@ WIDTH=800 WIRES=1 \
	  openroad -exit -no_init flow/$(TOP)/picture.tcl)

eco-top: eco-partition $(ECO_TOP_FINAL)/$(TOP).odb $(ECO_TOP_FINAL)/$(TOP).gds $(ECO_TOP_VIEWS) $(ECO_TOP_VIEW_RECORDS) \
  $(addprefix $(ECO_TOP)/,$(ECO_TOP_KEPT)) $(ECO_TOP_FINAL)/$(TOP).png $(ECO_TOP_FINAL)/unchanged.checked

# Release 1.2's levels, rebuilt from this checkout, must give the release's GDS.
RELEASE_BASE_GDS := eco/release_1.2.sha256

release-base:
	$(MAKE) final views LEVEL=$(PART) THREADS=$(THREADS)
	$(MAKE) final views LEVEL=$(TOP) THREADS=$(THREADS)
	@sha256sum --strict -c $(RELEASE_BASE_GDS) \
	  || { echo "release-base: the rebuilt levels differ from release 1.2's GDS"; exit 1; }
	@echo "release-base: both levels rebuild to release 1.2's GDS"
