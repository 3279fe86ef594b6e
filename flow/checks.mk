# The project's own checks beside sign-off

include tools/simulator.mk

.PHONY: xprop cell-report scan-shift idle-power flat-timing correlation clock-tree-report

CHECKS := $(BUILD)/checks
CHECK_TIMEOUT := timeout --kill-after=10
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_LEFS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef))
CHECK_RTL = rtl/qm_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/macros/*.sv)) \
  $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# Limits of the specification that sign-off does not measure
SLVT_MAX := 35
IDLE_POWER_MAX_PCT := 15

# A run passes only on exit 0 with its pass line in the log
# $(call checked_run,LOG,PASS_LINE,SECONDS,COMMAND)
checked_run = mkdir -p $(dir $(1)); $(CHECK_TIMEOUT) $(3) $(4) > $(1) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q '^$(2)$$' $(1); then \
    grep -m 20 -i 'error\|fail' $(1); tail -5 $(1); echo "$(2) not reached (exit $$status), see $(1)"; exit 1; fi; \
  grep -B2 '^$(2)$$' $(1)

# Four-state run of the top's RTL from an all-X start
# The RTL instantiates the kit's clock gate, so its cell model comes along.
XPROP_RESET_CYCLES ?= 16
xprop:
	@$(call checked_run,$(CHECKS)/xprop/xprop.log,XPROP PASS,600,\
	  $(SIM_RUN) $(CHECK_RTL) $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/xprop/beid_qm_xprop_tb.sv \
	  $(SIM_TOP) beid_qm_xprop_tb $(SIM_PARAMETER) QUEUES=$(QUEUES) $(SIM_PARAMETER) RESET_CYCLES=$(XPROP_RESET_CYCLES))

# SLVT share, cell counts by threshold and utilization of both levels, synthesized and placed
CELL_LEVELS := qm_partition beid_qm

$(CHECKS)/cells/%.area: FORCE
	@mkdir -p $(dir $@)
	@level=$(firstword $(subst _at_, ,$*)); stage=$(lastword $(subst _at_, ,$*)); \
	  database=$(BUILD)/$$level/$$stage/$$level.odb; \
	  [ -f $$database ] || { echo "cell-report: missing $$database"; exit 1; }; \
	  env INPUT=$$database $(LAYOUT_RUN) flow/checks/utilization.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }; \
	  grep '^AREA ' $@.log > $@ || { tail $@.log; rm -f $@; exit 1; }

cell-report: $(foreach level,$(CELL_LEVELS),$(CHECKS)/cells/$(level)_at_floorplan.area $(CHECKS)/cells/$(level)_at_place.area)
	@$(PYTHON) flow/checks/cell_table.py --cell-report flow/common/cell_report.py --max-slvt $(SLVT_MAX) \
	  --lef $(KIT_CELL_LEFS) --out $(CHECKS)/cells/cells.rpt \
	  $(foreach level,$(CELL_LEVELS),\
	    --row $(level) synth $(BUILD)/$(level)/synth/$(level).v $(CHECKS)/cells/$(level)_at_floorplan.area \
	    --row $(level) place $(BUILD)/$(level)/place/$(level).v $(CHECKS)/cells/$(level)_at_place.area)
