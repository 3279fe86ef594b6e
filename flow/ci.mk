# Checks of every landing: function, coverage, the testbench at 64 queues, clock gating and chase
# reads of the design, the partition through global placement, equivalence, early sign-off of both
# levels, and the floorplan, scan and spare cell targets

.PHONY: ci ci-layout ci-function ci-partition ci-equiv ci-floorplan ci-early equiv check-floorplan

CI_OUT := $(BUILD)/ci
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SIGNOFF ?= signoff

# Equivalence of the globally placed partition with its RTL (scan stitched, scan_en held low)
equiv: $(BUILD)/qm_partition/gpl/qm_partition.odb
	@echo "$(PART) equivalence of the global placement netlist"
	@$(call logged,$(PART_BUILD)/equiv.log,env THREADS=$(THREADS) TECH_DIR=$(TECH) \
	  $(EQUIV_RUN) $(PART) $(PART_BUILD)/gpl/$(PART).v $(PART_BUILD)/equiv $(PART_BUILD)/synth/stages "$(PART_RTL)")

# Floorplan and scan targets of the placed partition
PLACED_DEF ?= $(PART_BUILD)/place/$(PART).def
check-floorplan:
	$(PYTHON) flow/common/check_floorplan.py --level $(PART) \
	  --placed $(PLACED_DEF) --floorplan $(PART_BUILD)/floorplan/$(PART).def \
	  --netlist $(PART_NETLIST) --chains $(PART_BUILD)/scan/chains.txt \
	  --unchained $(PART_BUILD)/spares/unchained.txt --settings flow/$(PART).mk \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeregfile_128x64.lef

ci-function:
	$(SIGNOFF) run signoff/beid_qm.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function
	$(MAKE) bench-64 THREADS=$(THREADS)
	$(MAKE) gate-check THREADS=$(THREADS)
	$(MAKE) chase-proof
	$(MAKE) chase-check THREADS=$(THREADS)
	$(MAKE) chase-unit THREADS=$(THREADS)

ci-partition:
	$(MAKE) gpl LEVEL=$(PART) THREADS=$(THREADS)

ci-equiv: ci-partition
	$(MAKE) equiv LEVEL=$(PART) THREADS=$(THREADS)

# Global placement leaves cells over the macro halos until legalization, so the targets are held
# on the legalized placement, one stage further, as are the spare cells.
ci-floorplan: ci-partition
	$(MAKE) place LEVEL=$(PART) THREADS=$(THREADS)
	$(MAKE) check-floorplan
	$(MAKE) spare-check SPARE_LEVELS=$(PART) SPARE_STAGE=place

ci-early: ci-partition
	$(SIGNOFF) run signoff/$(PART).toml --early $(PART_BUILD)/gpl/$(PART).def --out $(CI_OUT)/early_$(PART)
	$(MAKE) views LEVEL=$(PART) THREADS=$(THREADS)
	$(MAKE) synth LEVEL=beid_qm THREADS=$(THREADS)
	$(SIGNOFF) run signoff/beid_qm.toml --early $(BUILD)/beid_qm/synth/beid_qm.v --out $(CI_OUT)/early_beid_qm

# The function checks need only the sources, so they run beside the layout steps, which follow
# one another because they share the partition's build.
ci-layout:
	$(MAKE) ci-partition
	$(MAKE) ci-equiv
	$(MAKE) ci-floorplan
	$(MAKE) ci-early

ci:
	$(MAKE) -j2 ci-function ci-layout
