# Partition qm_partition: synthesis, floorplan, power grid, placement and views

PART := qm_partition
PART_BUILD := $(BUILD)/$(PART)
PART_SDC ?= constraints/qm_partition/flow.sdc
PART_VIEWS_SDC ?= constraints/qm_partition/views.sdc
PART_RTL := rtl/qm_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
PART_NETLIST := $(PART_BUILD)/synth/$(PART).v

.PHONY: $(PART)-synth $(PART)-floorplan $(PART)-pdn $(PART)-gpl $(PART)-place $(PART)-cts $(PART)-grt \
  $(PART)-route $(PART)-eco $(PART)-spares $(PART)-vt $(PART)-final \
  $(PART)-views $(PART)-picture

# Synthesis
# Registers that synthesis leaves without an inferred clock gate (patterns of flat names)
# None: with u_table.* the workload cost 0.82 mW less, for 1,762 more cells than the release's goal
# allows (run record on the queue table clock gating).
PART_GATING_EXCEPT ?=
PART_SYNTH_SETTINGS := TOP=$(PART) PARAMETERS="QUEUES=$(QUEUES)" DEFINES="QM_QUEUES=$(QUEUES)" BLACKBOXES="" SDC=$(PART_SDC) SDC_DIR=/opt/signoff \
  GATING_EXCEPT="$(PART_GATING_EXCEPT)"

$(PART_BUILD)/synth/stamp: $(PART_RTL) $(PART_SDC) $(call tech_files_of,$(PART)) FORCE
	@$(STAMP) $@ --set "$(PART_SYNTH_SETTINGS) THREADS=$(THREADS)" --set "$(SYNTH_VERSION)" \
	  -- $(PART_RTL) $(PART_SDC) $(call tech_files_of,$(PART)) $(SYNTH_SCRIPT) tools/tools.mk

$(PART_NETLIST): $(PART_BUILD)/synth/stamp
	@rm -rf $(PART_BUILD)/synth/stages
	@echo "$(PART) synthesis"
	@$(call logged,$(PART_BUILD)/synth/synth.log,env $(PART_SYNTH_SETTINGS) RTL_FILES="$(PART_RTL)" \
	  TECH_DIR=$(TECH) OUT_DIR=$(PART_BUILD)/synth THREADS=$(THREADS) $(SYNTH_RUN))
	$(PYTHON) flow/common/cell_report.py $@ $(PART) --max-slvt 35 --out $(PART_BUILD)/synth/cells.rpt

$(PART)-synth: $(PART_NETLIST)

# Floorplan: outline at 54% of the core less the macros, 100 x 85 um in shape
PART_FLOORPLAN_SETTINGS := SDC=$(PART_SDC) CORE_UTILIZATION=0.54 CORE_ASPECT=1.18 \
  MACRO_MASTER=fakeregfile_128x64 MACRO_CHANNEL=6.0 MACRO_HALO=1.0 \
  PIN_LAYER=M5 PIN_TRACK_STEP=3 PIN_GROUP_GAP=2.0
$(eval $(call layout_stage,$(PART),floorplan,$(PART_NETLIST),$(PART_SDC) flow/$(PART)/scan_swap.tcl,$(PART_FLOORPLAN_SETTINGS)))

# Taps and power grid
# The macro straps start 2.7 um into the grid's box (halo and macro), so three straps stand at least
# 1.7 um inside either edge, and the pin edge is clear in both orientations. From 0.6 the first pair
# fell in the halo outside an R0 macro's pin edge, and from 1.2 one strap lay within 1 um of the pin
# edge, where the router left up to 22 markers at 4 threads.
PART_PDN_SETTINGS := TAP_DISTANCE=25 TAP_REACH=30 MACRO_MASTER=fakeregfile_128x64 MACRO_HALO=1.0 \
  M5_WIDTH=0.12 M5_SPACING=0.072 M5_PITCH=5.4 M5_OFFSET=0.3 \
  M6_WIDTH=0.288 M6_SPACING=0.096 M6_PITCH=5.4 M6_OFFSET=0.513 \
  MACRO_M5_PITCH=2.4 MACRO_M5_OFFSET=2.7
$(eval $(call layout_stage,$(PART),pdn,$(PART_BUILD)/floorplan/$(PART).odb,,$(PART_PDN_SETTINGS)))

# Global placement and scan chains
PART_GPL_SETTINGS := SDC=$(PART_SDC) ROUTING_LAYERS=M2-M6 PLACE_DENSITY=0.70 \
  SCAN_CHAINS=4 SCAN_BAND=2.7 SCAN_DIR=$(PART_BUILD)/scan
$(eval $(call layout_stage,$(PART),gpl,$(PART_BUILD)/pdn/$(PART).odb,$(PART_SDC) flow/$(PART)/scan_stitch.tcl,$(PART_GPL_SETTINGS)))

# Spare cell clusters over the whole core, fixed before legalization
$(eval $(call layout_stage,$(PART),spares,$(PART_BUILD)/gpl/$(PART).odb,flow/spares/spares.tcl,$(SPARE_SETTINGS) SPARE_COVER=rows))

# Repair and detailed placement
PART_PLACE_SETTINGS := SDC=$(PART_SDC) ROUTING_LAYERS=M2-M6 TIE_SEPARATION=5 SETUP_MARGIN=0
$(eval $(call layout_stage,$(PART),place,$(PART_BUILD)/spares/$(PART).odb,$(PART_SDC),$(PART_PLACE_SETTINGS)))

$(PART_BUILD)/place/cells.rpt: $(PART_BUILD)/place/$(PART).odb
	$(PYTHON) flow/common/cell_report.py $(PART_BUILD)/place/$(PART).v $(PART) --max-slvt 35 --out $@

$(PART)-floorplan: $(PART_BUILD)/floorplan/$(PART).odb
$(PART)-pdn: $(PART_BUILD)/pdn/$(PART).odb
$(PART)-gpl: $(PART_BUILD)/gpl/$(PART).odb
$(PART)-spares: $(PART_BUILD)/spares/$(PART).odb
$(PART)-place: $(PART_BUILD)/place/$(PART).odb $(PART_BUILD)/place/cells.rpt

# Clock tree, then setup and hold repair with the slow and fast corners loaded together
# The tree's wires are estimated on M5, which carries its trunks. The setup margin covers what the
# global-route estimate takes from the placement estimate (34 ps) and the next stage's 10 ps.
PART_CTS_SETTINGS := SDC=$(PART_SDC) CORNERS=slow:fast ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M2-M6 \
  CLOCK_WIRE_LAYER=M5 CTS_BUFFERS=BUFx4_ASAP7_75t_L:BUFx8_ASAP7_75t_L:BUFx12f_ASAP7_75t_L \
  CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L CTS_MACRO_BUFFER=BUFx8_ASAP7_75t_L CTS_MAX_SLEW=45 CTS_MAX_SKEW=30 \
  SETUP_MARGIN=45 HOLD_MARGIN=15
$(eval $(call layout_stage,$(PART),cts,$(PART_BUILD)/place/$(PART).odb,$(PART_SDC),$(PART_CTS_SETTINGS)))

$(PART)-cts: $(PART_BUILD)/cts/$(PART).odb

# Global route and repair on the routes, then fill and detailed route
PART_GRT_SETTINGS := SDC=$(PART_SDC) CORNERS=slow:fast ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M2-M6 \
  SETUP_MARGIN=10 HOLD_MARGIN=20
$(eval $(call layout_stage,$(PART),grt,$(PART_BUILD)/cts/$(PART).odb,$(PART_SDC),$(PART_GRT_SETTINGS)))

# Signal wires start on M2, as in global route. The cells' M1 pins lie off the M1 tracks, so a
# routed M1 wire or patch beside a pin widened the M1 over its V0 (deck rule V0.M1.AUX.3).
PART_ROUTE_SETTINGS := SDC=$(PART_SDC) CORNERS=slow:fast ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M2-M6 \
  MIN_LAYER=M2 MAX_LAYER=M6
$(eval $(call layout_stage,$(PART),route,$(PART_BUILD)/grt/$(PART).odb,$(PART_SDC),$(PART_ROUTE_SETTINGS)))

# Repair on extracted wires, with the changed nets routed again
PART_ECO_SETTINGS := SDC=$(PART_SDC) CORNERS=slow:fast ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M2-M6 \
  MIN_LAYER=M2 MAX_LAYER=M6 SETUP_MARGIN=0 HOLD_MARGIN=0 \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
$(eval $(call layout_stage,$(PART),eco,$(PART_BUILD)/route/$(PART).odb,$(PART_SDC),$(PART_ECO_SETTINGS)))

$(PART)-grt: $(PART_BUILD)/grt/$(PART).odb
$(PART)-route: $(PART_BUILD)/route/$(PART).odb
$(PART)-eco: $(PART_BUILD)/eco/$(PART).odb

# Threshold swap for leakage: SLVT to LVT and LVT to RVT, highest saving first, wherever the paths
# through the cell keep the stage margins on extracted wires. The setup margin is 20 ps, or the
# clock tree stage's worst path less 25 ps where that is higher, so that the post-CTS slack stays
# within 30 ps of sign-off's. The margins are derived in the specification (Flow margins and
# correlation).
PART_VT_SETTINGS := SDC=$(PART_SDC) CORNERS=slow:fast:typical SETUP_MARGIN=20 HOLD_MARGIN=10 VT_BATCH=200 \
  CORRELATION_ROOM=25 CTS_REPORT=$(PART_BUILD)/cts/timing.rpt \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# The tree stage writes its timing report beside its database.
$(PART_BUILD)/cts/timing.rpt: $(PART_BUILD)/cts/$(PART).odb ;
$(eval $(call layout_stage,$(PART),vt,$(PART_BUILD)/eco/$(PART).odb,$(PART_SDC) flow/vt/swap.tcl $(PART_BUILD)/cts/timing.rpt,$(PART_VT_SETTINGS)))

$(PART_BUILD)/vt/cells.rpt: $(PART_BUILD)/vt/$(PART).odb
	$(PYTHON) flow/common/cell_report.py $(PART_BUILD)/vt/$(PART).v $(PART) --max-slvt 35 --out $@

$(PART)-vt: $(PART_BUILD)/vt/$(PART).odb $(PART_BUILD)/vt/cells.rpt

# Lists from the technology set-up, read when a recipe runs
tech_list = $(shell echo 'source $(TECH)/setup.tcl; puts [concat $(1)]' | tclsh)

# Final database, netlist, DEF and SPEF, and the GDS with the kit's cell layouts
# The register files have no layout in the kit and stay empty boxes in the GDS.
PART_FINAL_SETTINGS := SDC=$(PART_SDC) CORNERS=slow:fast RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
$(eval $(call layout_stage,$(PART),final,$(PART_BUILD)/vt/$(PART).odb,$(PART_SDC),$(PART_FINAL_SETTINGS)))

$(PART_BUILD)/final/$(PART).gds: $(PART_BUILD)/final/$(PART).odb flow/common/gds_merge.py
	@echo "$(PART) gds"
	@$(call logged,$(PART_BUILD)/final/gds.log,$(PYTHON) flow/common/gds_merge.py \
	  --def $(PART_BUILD)/final/$(PART).def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(call tech_list,$$tech_lef $$cell_lefs $$macro_lefs) --gds $(call tech_list,$$cell_gds) \
	  --allow-empty 'fakeregfile_.*' --out $@)

$(PART)-final: $(PART_BUILD)/final/$(PART).odb $(PART_BUILD)/final/$(PART).gds

# Views for the top and the hand-off, each written in a session of its own from the final database:
# the abstract LEF, per corner the timing model with the SPEF of its own extraction, and per mode
# the constraints with every value resolved on the built tree. The views stamp holds the content of
# the database and of all that the views read. Each session then records the stamp it ran against
# and the content of what it wrote, so that a view is never taken for one of a later database.
PART_FINAL := $(PART_BUILD)/final
PART_VIEW_CORNERS := slow typical fast
PART_VIEW_MODES := func shift
PART_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
PART_VIEWS := $(PART_FINAL)/$(PART).lef \
  $(foreach corner,$(PART_VIEW_CORNERS),$(PART_FINAL)/$(PART)_$(corner).lib $(PART_FINAL)/$(PART)_$(corner).spef) \
  $(foreach mode,$(PART_VIEW_MODES),$(PART_FINAL)/$(PART)_$(mode).sdc)
PART_VIEW_RECORDS := $(PART_FINAL)/views_abstract.record \
  $(foreach corner,$(PART_VIEW_CORNERS),$(PART_FINAL)/views_timing_$(corner).record) \
  $(foreach mode,$(PART_VIEW_MODES),$(PART_FINAL)/views_constraints_$(mode).record)
PART_VIEW_INPUTS := $(PART_FINAL)/$(PART).odb $(sort $(wildcard constraints/$(PART)/*.sdc)) /opt/signoff/sdc.tcl \
  $(PART_RCX_RULES) $(call tech_files_of,$(PART)) flow/$(PART)/views.tcl $(LAYOUT_COMMON)
PART_VIEW_RUN = env LEVEL=$(PART) TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(PART_FINAL) INPUT=$(PART_FINAL)/$(PART).odb

$(PART_FINAL)/views.stamp: $(PART_VIEW_INPUTS) FORCE
	@$(STAMP) $@ --set "SDC=$(PART_VIEWS_SDC) THREADS=$(THREADS)" --set "$(LAYOUT_VERSION)" -- $(PART_VIEW_INPUTS)

$(PART_FINAL)/$(PART).lef $(PART_FINAL)/views_abstract.record &: $(PART_FINAL)/views.stamp
	@rm -f $(PART_FINAL)/$(PART).lef $(PART_FINAL)/views_abstract.record
	@echo "$(PART) views abstract"
	@$(call logged,$(PART_FINAL)/views_abstract.log,$(PART_VIEW_RUN) VIEW=abstract $(LAYOUT_RUN) flow/$(PART)/views.tcl)
	@sha256sum $< $(PART_FINAL)/$(PART).lef > $(PART_FINAL)/views_abstract.record

$(PART_FINAL)/$(PART)_%.lib $(PART_FINAL)/$(PART)_%.spef $(PART_FINAL)/views_timing_%.record: $(PART_FINAL)/views.stamp
	@rm -f $(PART_FINAL)/$(PART)_$*.lib $(PART_FINAL)/$(PART)_$*.spef $(PART_FINAL)/views_timing_$*.record
	@echo "$(PART) views $*"
	@$(call logged,$(PART_FINAL)/views_timing_$*.log,$(PART_VIEW_RUN) VIEW=timing CORNER=$* SDC=$(PART_VIEWS_SDC) \
	  RCX_RULES=$(PART_RCX_RULES) $(LAYOUT_RUN) flow/$(PART)/views.tcl)
	@sha256sum $< $(PART_FINAL)/$(PART)_$*.lib $(PART_FINAL)/$(PART)_$*.spef > $(PART_FINAL)/views_timing_$*.record

# The modes' port budgets follow the clock tree, which the slow corner's extraction times.
$(PART_FINAL)/$(PART)_%.sdc $(PART_FINAL)/views_constraints_%.record: $(PART_FINAL)/views.stamp $(PART_FINAL)/$(PART)_slow.spef
	@rm -f $(PART_FINAL)/$(PART)_$*.sdc $(PART_FINAL)/views_constraints_$*.record
	@echo "$(PART) views $* constraints"
	@$(call logged,$(PART_FINAL)/views_constraints_$*.log,$(PART_VIEW_RUN) VIEW=constraints MODE=$* \
	  SDC=constraints/$(PART)/$*.sdc SPEF=$(PART_FINAL)/$(PART)_slow.spef $(LAYOUT_RUN) flow/$(PART)/views.tcl)
	@sha256sum $< $(PART_FINAL)/$(PART)_$*.sdc > $(PART_FINAL)/views_constraints_$*.record

$(PART)-views: $(PART_VIEWS) $(PART_VIEW_RECORDS)

# Hand-off: the GDS, DEF and netlist of the final stage with the views above
HANDOFF_FILES_$(PART) := $(PART_FINAL)/$(PART).gds $(PART_FINAL)/$(PART).def $(PART_FINAL)/$(PART).v $(PART_VIEWS)
HANDOFF_RECORDS_$(PART) := $(PART_VIEW_RECORDS)

# Picture of the placed block
# The GUI draws the spare clusters' highlight, and would stay open on a script error, so it runs
# under a time limit.
$(PART_BUILD)/place/$(PART).png: $(PART_BUILD)/place/$(PART).odb flow/$(PART)/picture.tcl
	@$(call logged,$(PART_BUILD)/place/picture.log,env QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH) \
	  INPUT=$(PART_BUILD)/place/$(PART).def OUTPUT=$@ WIDTH=1200 SPARE_PREFIX=$(SPARE_PREFIX) timeout 600 openroad -gui -no_init flow/$(PART)/picture.tcl)

$(PART)-picture: $(PART_BUILD)/place/$(PART).png

# Picture of the routed block
$(PART_BUILD)/final/$(PART).png: $(PART_BUILD)/final/$(PART).odb flow/$(PART)/picture.tcl
	@$(call logged,$(PART_BUILD)/final/picture.log,env QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH) \
	  INPUT=$(PART_BUILD)/final/$(PART).def OUTPUT=$@ WIDTH=600 SPARE_PREFIX=$(SPARE_PREFIX) timeout 600 openroad -gui -no_init flow/$(PART)/picture.tcl)

$(PART)-picture: $(PART_BUILD)/final/$(PART).png
