# Top beid_qm: synthesis against the partition's views, then the layout stages to GDS

TOP := beid_qm
TOP_BUILD := $(BUILD)/$(TOP)
TOP_SDC ?= constraints/beid_qm/flow.sdc
TOP_SDC_FILES := $(sort $(wildcard constraints/beid_qm/*.sdc))
TOP_RTL := rtl/qm_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v

# The partition as the top sees it: abstract LEF and the timing view of each corner
TOP_PART_MASTER := qm_partition
TOP_PART_VIEW_DIR := $(BUILD)/$(TOP_PART_MASTER)/final
TOP_PART_LEF := $(TOP_PART_VIEW_DIR)/$(TOP_PART_MASTER).lef
TOP_PART_VIEWS := $(TOP_PART_LEF) $(TOP_PART_VIEW_DIR)/$(TOP_PART_MASTER)_slow.lib
TOP_BLOCKS := PART_MASTER=$(TOP_PART_MASTER) PART_VIEW_DIR=$(TOP_PART_VIEW_DIR) COUNTER_MASTER=fakeregfile_64x64
TOP_LAYOUT_INPUTS := $(TOP_PART_VIEWS) $(TOP_SDC_FILES) flow/$(TOP)/libraries.tcl flow/$(TOP)/straps.tcl

.PHONY: $(TOP)-synth $(TOP)-floorplan $(TOP)-pdn $(TOP)-gpl $(TOP)-spares $(TOP)-place $(TOP)-cts $(TOP)-grt $(TOP)-route \
  $(TOP)-eco $(TOP)-vt $(TOP)-final $(TOP)-views $(TOP)-picture

# Synthesis, with the partitions as cells of their slow view
TOP_SYNTH_SETTINGS := TOP=$(TOP) PARAMETERS=QUEUES=$(QUEUES) DEFINES=QM_QUEUES=$(QUEUES) BLACKBOXES=$(TOP_PART_MASTER) \
  SDC=$(TOP_SDC) SDC_DIR=/opt/signoff PART_LEF=$(TOP_PART_LEF) \
  PART_LIBERTY=$(TOP_PART_VIEW_DIR)/$(TOP_PART_MASTER)_slow.lib
include tools/synth_top.mk
TOP_SYNTH_SCRIPT := $(SYNTH_TOP_SCRIPT)

$(TOP_BUILD)/synth/stamp: $(TOP_RTL) $(TOP_SDC_FILES) $(TOP_PART_VIEWS) $(call tech_files_of,$(TOP)) FORCE
	@$(STAMP) $@ --set "$(TOP_SYNTH_SETTINGS) THREADS=$(THREADS)" --set "$(SYNTH_VERSION)" \
	  -- $(TOP_RTL) $(TOP_SDC_FILES) $(TOP_PART_VIEWS) $(call tech_files_of,$(TOP)) $(TOP_SYNTH_SCRIPT) tools/tools.mk tools/synth_top.mk

$(TOP_NETLIST): $(TOP_BUILD)/synth/stamp
	@rm -rf $(TOP_BUILD)/synth/stages
	@echo "$(TOP) synthesis"
	@$(call logged,$(TOP_BUILD)/synth/synth.log,env $(TOP_SYNTH_SETTINGS) RTL_FILES="$(TOP_RTL)" \
	  TECH_DIR=$(TECH) OUT_DIR=$(TOP_BUILD)/synth THREADS=$(THREADS) $(SYNTH_TOP_RUN))
	$(PYTHON) flow/common/cell_report.py $@ $(TOP) --max-slvt 35 --out $(TOP_BUILD)/synth/cells.rpt

$(TOP)-synth: $(TOP_NETLIST)

# Floorplan
# Channels of 12 um at most, the spine sized for its cells at 50% beside the counter macros.
# Over a counter pair only M6 runs east to west, and about 1,030 nets cross the western pairs, so
# the spine keeps 8 um of rows above and below the macros. With 1 um the global route overflowed,
# and with 6 um the router left 94 markers over the macros once repair had sized more cells.
# The M7 strap settings are shared with the grid, since the free-pointer pins keep off the straps.
# M7 runs in VDD and VSS pairs at the kit's widest M7 width and closest spacing. A pair straddles
# each partition's centre line, where the IR analysis draws the partition's current from every M6
# pin, and the two centre lines lie 27 pair pitches of whole M7 tracks apart. The floorplan narrows
# the channel by site steps until they do, and both stages take the pitch and offset from where the
# partitions stand. The grid stage fails if a pair misses a centre line.
TOP_M7 := M7_WIDTH=0.544 M7_SPACING=0.072 M7_PAIRS=27
TOP_FLOORPLAN_SETTINGS := SDC=$(TOP_SDC) $(TOP_BLOCKS) $(TOP_M7) CORE_MARGIN=2.0 CHANNEL_WIDTH=12.0 \
  SPINE_UTILIZATION=0.50 MACRO_HALO=1.0 MACRO_CLEARANCE=8.0 MACRO_CHANNEL=6.0 MACRO_PAIR_GAP=4.0 \
  PIN_TRACK_STEP=2 SIDE_PIN_LAYER=M4 CHANNEL_PIN_LAYER=M5 OVER_PIN_LAYER=M7
$(eval $(call layout_stage,$(TOP),floorplan,$(TOP_NETLIST),$(TOP_LAYOUT_INPUTS) flow/$(TOP_PART_MASTER)/scan_swap.tcl,$(TOP_FLOORPLAN_SETTINGS)))

# Taps and power grid
# M8 and M9 straps of 0.46 um at 0.04 um spacing cover 46% of their layer per net. Below 0.5 um
# the kit asks only its minimum spacing, while wider straps need 0.5 or 1 um and cover at most a
# third. Bumps at 50 um per net, the first VDD bump at (25, 25) um and VSS bumps 25 um east of VDD.
# Each 16 um pad lands on the 16 M9 straps of its net beneath it, fed at three points each.
# The M5 and M6 pairs take the offset that keeps them farthest from the partitions' parallel edges,
# found from where the partitions stand. At the fixed offsets of release 1.3, a 110.16 um partition
# put an M6 VSS strap 0.064 um below its corner, and the router stopped on that spacing marker.
TOP_PDN_SETTINGS := $(TOP_BLOCKS) $(TOP_M7) OVER_PIN_LAYER=M7 TAP_DISTANCE=25 TAP_REACH=30 MACRO_HALO=1.0 \
  M5_WIDTH=0.12 M5_SPACING=0.072 M5_PITCH=5.4 \
  M6_WIDTH=0.288 M6_SPACING=0.096 M6_PITCH=5.4 \
  M8_WIDTH=0.46 M8_SPACING=0.04 M8_PITCH=1.0 M8_OFFSET=2.0 \
  M9_WIDTH=0.46 M9_SPACING=0.04 M9_PITCH=1.0 \
  V6_CUT_PITCH=0.078 V8_CUT_PITCH=0.114 MACRO_M5_PITCH=2.4 MACRO_M5_OFFSET=0.6 \
  BUMP_PITCH=50 BUMP_OFFSET=25 PAD_SIZE=16 FEED_POINTS=3
$(eval $(call layout_stage,$(TOP),pdn,$(TOP_BUILD)/floorplan/$(TOP).odb,$(TOP_LAYOUT_INPUTS),$(TOP_PDN_SETTINGS)))

# Global placement and scan chains 16 to 18 on clk and 19 on cfg_clk
TOP_GPL_SETTINGS := SDC=$(TOP_SDC) $(TOP_BLOCKS) ROUTING_LAYERS=M2-M7 PLACE_DENSITY=0.60 \
  SCAN_EN_BUFFER=BUFx12f_ASAP7_75t_R \
  SCAN_PLAN=16:clk/17:clk/18:clk/19:cfg_clk SCAN_BAND=2.7 SCAN_DIR=$(TOP_BUILD)/scan
$(eval $(call layout_stage,$(TOP),gpl,$(TOP_BUILD)/pdn/$(TOP).odb,$(TOP_LAYOUT_INPUTS) flow/$(TOP)/scan_stitch.tcl,$(TOP_GPL_SETTINGS)))

# Spare cell clusters over the spine and channel logic, fixed before legalization
$(eval $(call layout_stage,$(TOP),spares,$(TOP_BUILD)/gpl/$(TOP).odb,$(TOP_LAYOUT_INPUTS) flow/spares/spares.tcl,$(TOP_BLOCKS) $(SPARE_SETTINGS) SPARE_COVER=rows))

# Repair and detailed placement
TOP_PLACE_SETTINGS := SDC=$(TOP_SDC) $(TOP_BLOCKS) ROUTING_LAYERS=M2-M7 TIE_SEPARATION=5 SETUP_MARGIN=0
$(eval $(call layout_stage,$(TOP),place,$(TOP_BUILD)/spares/$(TOP).odb,$(TOP_LAYOUT_INPUTS),$(TOP_PLACE_SETTINGS)))

$(TOP_BUILD)/place/cells.rpt: $(TOP_BUILD)/place/$(TOP).odb
	$(PYTHON) flow/common/cell_report.py $(TOP_BUILD)/place/$(TOP).v $(TOP) --max-slvt 35 --out $@

$(TOP)-floorplan: $(TOP_BUILD)/floorplan/$(TOP).odb
$(TOP)-pdn: $(TOP_BUILD)/pdn/$(TOP).odb $(TOP_BUILD)/pdn/sources.checked

# Sign-off's feed points
# The sign-off configuration lists the grid's feed points, which move with the die, so a level
# whose configuration lists other points stops here.
$(TOP_BUILD)/pdn/sources.checked: $(TOP_BUILD)/pdn/$(TOP).odb signoff/$(TOP).toml flow/$(TOP)/sources_toml.py
	$(PYTHON) flow/$(TOP)/sources_toml.py --check $(TOP_BUILD)/pdn/sources.txt signoff/$(TOP).toml
	@touch $@

.PHONY: $(TOP)-power-sources
$(TOP)-power-sources: $(TOP_BUILD)/pdn/$(TOP).odb
	$(PYTHON) flow/$(TOP)/sources_toml.py $(TOP_BUILD)/pdn/sources.txt signoff/$(TOP).toml
$(TOP)-gpl: $(TOP_BUILD)/gpl/$(TOP).odb
$(TOP)-spares: $(TOP_BUILD)/spares/$(TOP).odb
$(TOP)-place: $(TOP_BUILD)/place/$(TOP).odb $(TOP_BUILD)/place/cells.rpt

# Clock tree, then setup and hold repair with the slow and fast corners loaded together
# The tree's wires are estimated on M5, which carries its trunks. Repair margins from here on are
# the stage margins of the specification. The repair after the tree sizes every cell down to the
# setup margin for area, and repair on the global routes sizes the worst paths up again: at a margin
# of 30 ps the worst post-tree path (102.1 ps) met sign-off at 125.0 ps on the same extraction, and
# the stage read 30.3 ps below sign-off. At 45 ps the tree stage reads 113.8 ps, 21.2 below sign-off.
TOP_CORNER_INPUTS := $(TOP_LAYOUT_INPUTS) $(TOP_PART_VIEW_DIR)/$(TOP_PART_MASTER)_fast.lib \
  flow/$(TOP)/corners.tcl flow/$(TOP)/checks.tcl flow/$(TOP)/clock_report.tcl
TOP_CTS_SETTINGS := SDC=$(TOP_SDC) $(TOP_BLOCKS) CORNERS=slow:fast ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M2-M7 \
  CLOCK_WIRE_LAYER=M5 CTS_BUFFERS=BUFx4_ASAP7_75t_L:BUFx8_ASAP7_75t_L:BUFx12f_ASAP7_75t_L \
  CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L CTS_MACRO_BUFFER=BUFx8_ASAP7_75t_L CTS_MAX_SLEW=45 CTS_MAX_SKEW=30 \
  BRANCH_BUFFER=BUFx4_ASAP7_75t_R BRANCH_AIM=20 BRANCH_TOLERANCE=10 BRANCH_BUFFERS_MAX=8 \
  SETUP_MARGIN=45 HOLD_MARGIN=10
$(eval $(call layout_stage,$(TOP),cts,$(TOP_BUILD)/place/$(TOP).odb,$(TOP_CORNER_INPUTS),$(TOP_CTS_SETTINGS)))

# Global route and repair on the routes
TOP_GRT_SETTINGS := SDC=$(TOP_SDC) $(TOP_BLOCKS) CORNERS=slow:fast ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M2-M7 \
  SETUP_MARGIN=20 HOLD_MARGIN=5
$(eval $(call layout_stage,$(TOP),grt,$(TOP_BUILD)/cts/$(TOP).odb,$(TOP_CORNER_INPUTS),$(TOP_GRT_SETTINGS)))

# Fill and detailed route on M2 to M7
# Signal wires start on M2, as in the partition. A routed M1 wire beside a cell's off-track M1 pin
# widened the M1 over its V0 (deck rule V0.M1.AUX.3, one marker in the top's GDS).
TOP_ROUTE_SETTINGS := SDC=$(TOP_SDC) $(TOP_BLOCKS) CORNERS=slow:fast ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M2-M7 \
  MIN_LAYER=M2 MAX_LAYER=M7
$(eval $(call layout_stage,$(TOP),route,$(TOP_BUILD)/grt/$(TOP).odb,$(TOP_CORNER_INPUTS),$(TOP_ROUTE_SETTINGS)))

$(TOP)-cts: $(TOP_BUILD)/cts/$(TOP).odb
$(TOP)-grt: $(TOP_BUILD)/grt/$(TOP).odb
$(TOP)-route: $(TOP_BUILD)/route/$(TOP).odb

# Repair on extracted wires, with the changed nets routed again; a layout that meets passes through
TOP_RCX_RULES := RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# The slow corner's setup is repaired to the threshold swap's margin (the tree stage's worst path
# less TOP_CORRELATION_ROOM) and 5 ps more, where that is higher than 5 ps.
# The top leaves 13 ps of the 30 ps correlation target to sign-off's own extraction and port
# drivers, which read the free-pointer inputs 12.2 ps below the final stage (boundary hold record).
TOP_CORRELATION_ROOM := 17
TOP_ECO_SETTINGS := SDC=$(TOP_SDC) $(TOP_BLOCKS) CORNERS=slow:fast ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M2-M7 \
  MIN_LAYER=M2 MAX_LAYER=M7 SETUP_MARGIN=5 HOLD_MARGIN=5 CORRELATION_ROOM=$(TOP_CORRELATION_ROOM) ECO_ROOM=5 \
  CTS_REPORT=$(TOP_BUILD)/cts/timing.rpt $(TOP_RCX_RULES)
$(eval $(call layout_stage,$(TOP),eco,$(TOP_BUILD)/route/$(TOP).odb,$(TOP_CORNER_INPUTS) $(TOP_BUILD)/cts/timing.rpt,$(TOP_ECO_SETTINGS)))

# Threshold swap for leakage, as in the partition, with the top's hold margin
TOP_VT_SETTINGS := SDC=$(TOP_SDC) $(TOP_BLOCKS) CORNERS=slow:fast:typical SETUP_MARGIN=20 HOLD_MARGIN=5 \
  CORRELATION_ROOM=$(TOP_CORRELATION_ROOM) CTS_REPORT=$(TOP_BUILD)/cts/timing.rpt \
  VT_BATCH=200 $(TOP_RCX_RULES)
# The tree stage writes its timing report beside its database.
$(TOP_BUILD)/cts/timing.rpt: $(TOP_BUILD)/cts/$(TOP).odb ;
$(eval $(call layout_stage,$(TOP),vt,$(TOP_BUILD)/eco/$(TOP).odb,$(TOP_CORNER_INPUTS) $(TOP_PART_VIEW_DIR)/$(TOP_PART_MASTER)_typical.lib flow/vt/swap.tcl $(TOP_BUILD)/cts/timing.rpt,$(TOP_VT_SETTINGS)))

$(TOP_BUILD)/vt/cells.rpt: $(TOP_BUILD)/vt/$(TOP).odb
	$(PYTHON) flow/common/cell_report.py $(TOP_BUILD)/vt/$(TOP).v $(TOP) --max-slvt 35 --out $@

$(TOP)-vt: $(TOP_BUILD)/vt/$(TOP).odb $(TOP_BUILD)/vt/cells.rpt

# Final database, netlist, DEF and SPEF
TOP_FINAL_SETTINGS := SDC=$(TOP_SDC) $(TOP_BLOCKS) CORNERS=slow:fast $(TOP_RCX_RULES)
$(eval $(call layout_stage,$(TOP),final,$(TOP_BUILD)/vt/$(TOP).odb,$(TOP_CORNER_INPUTS),$(TOP_FINAL_SETTINGS)))

# GDS: the kit's cells and the partition's own GDS, placed four times, two of them mirrored. The
# counter register files have no layout in the kit and stay empty boxes.
TOP_PART_GDS := $(BUILD)/$(TOP_PART_MASTER)/final/$(TOP_PART_MASTER).gds
top_tech_files = $(shell echo 'source $(TECH)/setup.tcl; puts [concat $(1)]' | tclsh)

$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/final/$(TOP).odb $(TOP_PART_GDS) $(TOP_PART_LEF) flow/common/gds_merge.py \
  flow/$(TOP)/check_gds.py
	@echo "$(TOP) gds"
	@$(call logged,$(TOP_BUILD)/final/gds.log,$(PYTHON) flow/common/gds_merge.py \
	  --def $(TOP_BUILD)/final/$(TOP).def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(call top_tech_files,$$tech_lef $$cell_lefs $$macro_lefs) $(abspath $(TOP_PART_LEF)) \
	  --gds $(call top_tech_files,$$cell_gds) $(TOP_PART_GDS) --allow-empty 'fakeregfile_.*' --out $@)
	@$(PYTHON) flow/$(TOP)/check_gds.py --def $(TOP_BUILD)/final/$(TOP).def --gds $@ --lef $(TOP_PART_LEF) \
	  | tee -a $(TOP_BUILD)/final/gds.log

$(TOP)-eco: $(TOP_BUILD)/eco/$(TOP).odb
$(TOP)-final: $(TOP_BUILD)/final/$(TOP).odb $(TOP_BUILD)/final/$(TOP).gds $(TOP_BUILD)/final/$(TOP).png $(TOP_BUILD)/pdn/sources.checked

# Pictures of the placed and the routed top
# The GUI draws the spare clusters' highlight, and would stay open on a script error, so it runs
# under a time limit.
$(TOP_BUILD)/place/$(TOP).png: $(TOP_BUILD)/place/$(TOP).odb flow/$(TOP)/picture.tcl
	@$(call logged,$(TOP_BUILD)/place/picture.log,env QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH) \
	  PART_LEF=$(TOP_PART_LEF) INPUT=$(TOP_BUILD)/place/$(TOP).def OUTPUT=$@ WIDTH=1400 WIRES=0 \
	  SPARE_PREFIX=$(SPARE_PREFIX) timeout 600 openroad -gui -no_init flow/$(TOP)/picture.tcl)

$(TOP_BUILD)/final/$(TOP).png: $(TOP_BUILD)/final/$(TOP).odb flow/$(TOP)/picture.tcl
	@$(call logged,$(TOP_BUILD)/final/picture.log,env QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH) \
	  PART_LEF=$(TOP_PART_LEF) INPUT=$(TOP_BUILD)/final/$(TOP).def OUTPUT=$@ WIDTH=800 WIRES=1 \
	  SPARE_PREFIX=$(SPARE_PREFIX) timeout 600 openroad -gui -no_init flow/$(TOP)/picture.tcl)

$(TOP)-picture: $(TOP_BUILD)/place/$(TOP).png

# Views for the chip, written as the partition's are, each in a session of its own from the final
# database and recorded against the views stamp. The partition's views of every corner go into the
# stamp, since the top's timing models hold the partitions' own.
TOP_FINAL := $(TOP_BUILD)/final
TOP_VIEWS_SDC := constraints/beid_qm/views.sdc
TOP_VIEW_CORNERS := slow typical fast
TOP_VIEW_MODES := func shift
TOP_VIEWS := $(TOP_FINAL)/$(TOP).lef \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_FINAL)/$(TOP)_$(corner).lib $(TOP_FINAL)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(TOP_VIEW_MODES),$(TOP_FINAL)/$(TOP)_$(mode).sdc)
TOP_VIEW_RECORDS := $(TOP_FINAL)/views_abstract.record \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_FINAL)/views_timing_$(corner).record) \
  $(foreach mode,$(TOP_VIEW_MODES),$(TOP_FINAL)/views_constraints_$(mode).record)
TOP_VIEW_INPUTS := $(TOP_FINAL)/$(TOP).odb $(TOP_SDC_FILES) /opt/signoff/sdc.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  $(TOP_PART_LEF) $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_PART_VIEW_DIR)/$(TOP_PART_MASTER)_$(corner).lib) \
  $(call tech_files_of,$(TOP)) flow/$(TOP)/views.tcl flow/$(TOP)/libraries.tcl $(LAYOUT_COMMON)
TOP_VIEW_RUN = env LEVEL=$(TOP) TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(TOP_FINAL) INPUT=$(TOP_FINAL)/$(TOP).odb $(TOP_BLOCKS)

$(TOP_FINAL)/views.stamp: $(TOP_VIEW_INPUTS) FORCE
	@$(STAMP) $@ --set "SDC=$(TOP_VIEWS_SDC) $(TOP_BLOCKS) THREADS=$(THREADS)" --set "$(LAYOUT_VERSION)" \
	  -- $(TOP_VIEW_INPUTS)

$(TOP_FINAL)/$(TOP).lef $(TOP_FINAL)/views_abstract.record &: $(TOP_FINAL)/views.stamp
	@rm -f $(TOP_FINAL)/$(TOP).lef $(TOP_FINAL)/views_abstract.record
	@echo "$(TOP) views abstract"
	@$(call logged,$(TOP_FINAL)/views_abstract.log,$(TOP_VIEW_RUN) VIEW=abstract $(LAYOUT_RUN) flow/$(TOP)/views.tcl)
	@sha256sum $< $(TOP_FINAL)/$(TOP).lef > $(TOP_FINAL)/views_abstract.record

$(TOP_FINAL)/$(TOP)_%.lib $(TOP_FINAL)/$(TOP)_%.spef $(TOP_FINAL)/views_timing_%.record: $(TOP_FINAL)/views.stamp
	@rm -f $(TOP_FINAL)/$(TOP)_$*.lib $(TOP_FINAL)/$(TOP)_$*.spef $(TOP_FINAL)/views_timing_$*.record
	@echo "$(TOP) views $*"
	@$(call logged,$(TOP_FINAL)/views_timing_$*.log,$(TOP_VIEW_RUN) VIEW=timing CORNER=$* SDC=$(TOP_VIEWS_SDC) \
	  $(TOP_RCX_RULES) $(LAYOUT_RUN) flow/$(TOP)/views.tcl)
	@sha256sum $< $(TOP_FINAL)/$(TOP)_$*.lib $(TOP_FINAL)/$(TOP)_$*.spef > $(TOP_FINAL)/views_timing_$*.record

$(TOP_FINAL)/$(TOP)_%.sdc $(TOP_FINAL)/views_constraints_%.record: $(TOP_FINAL)/views.stamp $(TOP_FINAL)/$(TOP)_slow.spef
	@rm -f $(TOP_FINAL)/$(TOP)_$*.sdc $(TOP_FINAL)/views_constraints_$*.record
	@echo "$(TOP) views $* constraints"
	@$(call logged,$(TOP_FINAL)/views_constraints_$*.log,$(TOP_VIEW_RUN) VIEW=constraints MODE=$* \
	  SDC=constraints/$(TOP)/$*.sdc SPEF=$(TOP_FINAL)/$(TOP)_slow.spef $(LAYOUT_RUN) flow/$(TOP)/views.tcl)
	@sha256sum $< $(TOP_FINAL)/$(TOP)_$*.sdc > $(TOP_FINAL)/views_constraints_$*.record

$(TOP)-views: $(TOP_VIEWS) $(TOP_VIEW_RECORDS)

# Hand-off: the GDS, DEF and netlist of the final stage with the views above
HANDOFF_FILES_$(TOP) := $(TOP_FINAL)/$(TOP).gds $(TOP_FINAL)/$(TOP).def $(TOP_FINAL)/$(TOP).v $(TOP_VIEWS)
HANDOFF_RECORDS_$(TOP) := $(TOP_VIEW_RECORDS)
