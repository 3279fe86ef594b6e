# The project's own checks beside sign-off

include tools/simulator.mk

.PHONY: xprop bench-64 gate-check chase-proof chase-check chase-unit cell-report scan-shift spare-check idle-power power-breakdown \
  unit-cells power-groups gate-levels flat-timing correlation clock-tree-report

CHECKS := $(BUILD)/checks
CHECK_TIMEOUT := timeout --kill-after=10
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_LEFS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef))
# CHECK_SOURCE names the folder of another copy of the RTL and testbench, with a closing slash,
# such as a patched one.
CHECK_SOURCE ?=
CHECK_BENCH = $(CHECK_SOURCE)tb/beid_qm_tb.sv
CHECK_RTL = $(CHECK_SOURCE)rtl/qm_pkg.sv $(sort $(wildcard $(CHECK_SOURCE)rtl/lib/*.sv)) \
  $(sort $(wildcard $(CHECK_SOURCE)rtl/macros/*.sv)) $(sort $(wildcard $(CHECK_SOURCE)rtl/part/*.sv)) \
  $(sort $(wildcard $(CHECK_SOURCE)rtl/top/*.sv))

PARTITIONS := u_part0 u_part1 u_part2 u_part3

# Limits of the specification that sign-off does not measure
SLVT_MAX := 35
IDLE_POWER_MAX_PCT := 15
# Goals of release 1.4: the top alone within the block's limit, and both levels below release 1.3's
# idle power check (partition 0.104 of 10.0 mW; top alone 1.80 of 5.90 mW, from the block's 2.22 of
# 45.9 mW less four partitions)
IDLE_POWER_GOALS := --level-max beid_qm 15 --below qm_partition 0.104 10.0 1.3 --below beid_qm 1.80 5.90 1.3

# A run passes only on exit 0 with its pass line in the log
# $(call checked_run,LOG,PASS_LINE,SECONDS,COMMAND)
checked_run = mkdir -p $(dir $(1)); $(CHECK_TIMEOUT) $(3) $(4) > $(1) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q '^$(2)$$' $(1); then \
    grep -m 20 -E 'ERROR|Error|FAIL' $(1); tail -5 $(1); echo "$(2) not reached (exit $$status), see $(1)"; exit 1; fi; \
  grep -B2 '^$(2)$$' $(1)

# Four-state run of the top's RTL from an all-X start
# The RTL instantiates the kit's clock gate, so its cell model comes along.
XPROP_RESET_CYCLES ?= 16
xprop:
	@$(call checked_run,$(CHECKS)/xprop/xprop.log,XPROP PASS,600,\
	  $(SIM_RUN) $(CHECK_RTL) $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/xprop/beid_qm_xprop_tb.sv \
	  $(SIM_TOP) beid_qm_xprop_tb $(SIM_PARAMETER) QUEUES=$(QUEUES) $(SIM_PARAMETER) RESET_CYCLES=$(XPROP_RESET_CYCLES))

# Clock gating rules of the specification on the RTL, over every run of the sign-off bench
# GATE_RTL names another RTL folder, so that a changed copy can be checked outside the repository.
GATE_RTL ?= $(CHECK_SOURCE)rtl
GATE_DIR ?= $(CHECKS)/gating
GATE_TIMEOUT := 300
GATE_SOURCES = $(GATE_RTL)/qm_pkg.sv $(sort $(wildcard $(GATE_RTL)/lib/*.sv)) $(sort $(wildcard $(GATE_RTL)/macros/*.sv)) \
  $(sort $(wildcard $(GATE_RTL)/part/*.sv)) $(sort $(wildcard $(GATE_RTL)/top/*.sv)) \
  $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECK_BENCH) tests/gating/gate_rule.sv tests/gating/gate_check_tb.sv

gate-check:
	@[ -f $(GATE_RTL)/qm_pkg.sv ] || { echo "gate-check: no RTL in $(GATE_RTL)"; exit 1; }
	@rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	@$(PYTHON) -c 'import json; design = json.load(open("designs/beid_qm.json")); \
	  period = design["clocks"][0]["period_ns"]; print("\n".join(f"{runs} +period_ns={period}" for runs in design["bench"]["plusargs"]))' \
	  > $(GATE_DIR)/runs.txt && [ -s $(GATE_DIR)/runs.txt ] || { echo "gate-check: no bench runs"; exit 1; }
	@failed=""; \
	while read -r plusargs; do \
	  name=$$(echo $${plusargs% +period_ns=*} | tr -d + | tr ' =' '_-'); \
	  echo "gate-check: $$plusargs on $(GATE_RTL)"; \
	  ( $(call checked_run,$(GATE_DIR)/$$name.log,GATE CHECK PASS,$(GATE_TIMEOUT),\
	    $(SIM_RUN) $(GATE_SOURCES) $(SIM_TOP) gate_check_tb $$plusargs) \
	    && { grep -q '^BENCH PASS$$' $(GATE_DIR)/$$name.log || { echo "gate-check: no BENCH PASS in $$name"; false; }; } ) \
	    || failed="$$failed $$name"; \
	done < $(GATE_DIR)/runs.txt; \
	[ -z "$$failed" ] || { echo "gate-check: failed in$$failed"; exit 1; }

# The testbench's case for queues 48 to 63 on a block built with 64 queues per partition. The
# bench takes its own count from QUEUES and the design's package from QM_QUEUES, and a
# configuration sets the top's QUEUES, because the bench overrides no parameter of the design.
BENCH_64_DIR := $(CHECKS)/bench_64
bench-64:
	@$(call checked_run,$(BENCH_64_DIR)/cases.log,BENCH PASS,300,\
	  $(SIM_RUN) $(CHECK_RTL) $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECK_BENCH) \
	  tests/queues_64/beid_qm_tb_64.sv $(SIM_DEFINE) QUEUES=64 $(SIM_DEFINE) QM_QUEUES=64 \
	  $(SIM_TOP) beid_qm_tb_64 +test=cases +case=queues_above_48)

# Dequeue pairs: two dequeues reach a partition's pins in one cycle only with none in the next,
# proved on the arbiter from its reset with every input, reset included, free afterwards
CHASE_DIR ?= $(CHECKS)/chase
chase-proof:
	@[ -f $(CHECK_SOURCE)rtl/top/deq_arb.sv ] || { echo "chase-proof: no RTL in $(CHECK_SOURCE)rtl"; exit 1; }
	@$(call checked_run,$(CHASE_DIR)/proof.log,PROOF PASS,900,\
	  tools/prove_zero.sh deq_arb_pair tests/formal/deq_arb_pair_zero.v $(CHASE_DIR)/proof clk reset \
	  "$(CHECK_SOURCE)rtl/qm_pkg.sv $(CHECK_SOURCE)rtl/lib/clock_gate.sv tests/formal/icg_buffer.v \
	  $(CHECK_SOURCE)rtl/top/deq_arb.sv tests/formal/deq_arb_pair.sv")

# The dequeue pair rule at every partition's pins and the chase reads that rest on it, on every
# run of the sign-off bench. A run may have no pair, held read or chase data, but the twelve
# together must have each.
chase-check:
	@[ -f $(GATE_RTL)/qm_pkg.sv ] || { echo "chase-check: no RTL in $(GATE_RTL)"; exit 1; }
	@rm -rf $(CHASE_DIR)/runs && mkdir -p $(CHASE_DIR)/runs
	@$(PYTHON) -c 'import json; design = json.load(open("designs/beid_qm.json")); \
	  period = design["clocks"][0]["period_ns"]; print("\n".join(f"{runs} +period_ns={period}" for runs in design["bench"]["plusargs"]))' \
	  > $(CHASE_DIR)/runs/runs.txt && [ -s $(CHASE_DIR)/runs/runs.txt ] || { echo "chase-check: no bench runs"; exit 1; }
	@failed=""; \
	while read -r plusargs; do \
	  name=$$(echo $${plusargs% +period_ns=*} | tr -d + | tr ' =' '_-'); \
	  echo "chase-check: $$plusargs on $(GATE_RTL)"; \
	  ( $(call checked_run,$(CHASE_DIR)/runs/$$name.log,CHASE CHECK PASS,$(GATE_TIMEOUT),\
	    $(SIM_RUN) $(filter-out tests/gating/%,$(GATE_SOURCES)) tests/chase/chase_check_tb.sv $(SIM_TOP) chase_check_tb $$plusargs) \
	    && { grep -q '^BENCH PASS$$' $(CHASE_DIR)/runs/$$name.log || { echo "chase-check: no BENCH PASS in $$name"; false; }; } ) \
	    || failed="$$failed $$name"; \
	done < $(CHASE_DIR)/runs/runs.txt; \
	[ -z "$$failed" ] || { echo "chase-check: failed in$$failed"; exit 1; }
	@runs=$$(wc -l < $(CHASE_DIR)/runs/runs.txt); \
	cat $(CHASE_DIR)/runs/*.log | awk -v runs=$$runs '/^CHASE COUNTS / { lines++; d += $$4; p += $$6; h += $$8; a += $$10 } \
	  END { printf "chase-check: %d runs, %d cycles with dequeues, %d with two, %d with a held read, %d chase data\n", lines, d, p, h, a; \
	        if (lines != runs || d == 0 || p == 0 || h == 0 || a == 0) { print "chase-check: a count over the runs is missing or zero"; exit 1 } }'

# Directed reads of the chase unit with the link RAM: held reads on waiting link writes, resets
# on held and issued reads, and reads from corrupt data. The bench fails when a case's count of
# its key event is zero.
CHASE_UNIT_SOURCES = $(GATE_RTL)/qm_pkg.sv $(GATE_RTL)/lib/clock_gate.sv $(GATE_RTL)/lib/ram_1r1w_128x64.sv \
  $(GATE_RTL)/macros/fakeregfile_128x64.sv $(GATE_RTL)/part/link_ram.sv $(GATE_RTL)/part/link_chase.sv \
  $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/chase/chase_unit_tb.sv

chase-unit:
	@[ -f $(GATE_RTL)/part/link_chase.sv ] || { echo "chase-unit: no RTL in $(GATE_RTL)"; exit 1; }
	@echo "chase-unit: $(GATE_RTL)"
	@$(call checked_run,$(CHASE_DIR)/unit/unit.log,CHASE UNIT PASS,300,\
	  $(SIM_RUN) $(CHASE_UNIT_SOURCES) $(SIM_TOP) chase_unit_tb $(SIM_PARAMETER) QUEUES=$(QUEUES))

# SLVT share, cell counts by threshold and utilization of both levels, synthesized and placed
# CELL_ROWS pairs the stage of each row's netlist with the stage whose database gives its area.
CELL_LEVELS := qm_partition beid_qm
CELL_ROWS ?= synth:floorplan place:place

$(CHECKS)/cells/%.area: FORCE
	@mkdir -p $(dir $@)
	@level=$(firstword $(subst _at_, ,$*)); stage=$(lastword $(subst _at_, ,$*)); \
	  database=$(BUILD)/$$level/$$stage/$$level.odb; \
	  [ -f $$database ] || { echo "cell-report: missing $$database"; exit 1; }; \
	  env INPUT=$$database $(CHECK_TIMEOUT) 600 $(LAYOUT_RUN) flow/checks/utilization.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }; \
	  grep '^AREA ' $@.log > $@ || { tail $@.log; rm -f $@; exit 1; }

cell_stage = $(word $(2),$(subst :, ,$(1)))

cell-report: $(foreach level,$(CELL_LEVELS),$(foreach row,$(CELL_ROWS),$(CHECKS)/cells/$(level)_at_$(call cell_stage,$(row),2).area))
	@$(PYTHON) flow/checks/cell_table.py --cell-report flow/common/cell_report.py --max-slvt $(SLVT_MAX) \
	  --lef $(KIT_CELL_LEFS) --out $(CHECKS)/cells/cells.rpt \
	  $(foreach level,$(CELL_LEVELS),$(foreach row,$(CELL_ROWS),\
	    --row $(level) $(call cell_stage,$(row),1) $(BUILD)/$(level)/$(call cell_stage,$(row),1)/$(level).v \
	      $(CHECKS)/cells/$(level)_at_$(call cell_stage,$(row),2).area))

# Cell models of every threshold flavour for netlist runs
# The kit gives RVT models only. The LVT and SLVT cells share their function, so they get renamed copies.
CELL_MODEL_DIR := $(CHECKS)/cell_models
CELL_MODEL_SOURCES := $(filter-out %/dff.v,$(sort $(wildcard $(STDCELL_MODELS)/*.v)))

$(CELL_MODEL_DIR)/models.f: $(CELL_MODEL_SOURCES)
	@rm -rf $(CELL_MODEL_DIR) && mkdir -p $(CELL_MODEL_DIR)
	@[ -n "$(CELL_MODEL_SOURCES)" ] || { echo "no cell models in $(STDCELL_MODELS)"; exit 1; }
	@for source in $(CELL_MODEL_SOURCES); do \
	  name=$$(basename $$source .v); \
	  echo $$source >> $@.tmp; \
	  for flavour in L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$source > $(CELL_MODEL_DIR)/$${name}_$$flavour.v; \
	    echo $(CELL_MODEL_DIR)/$${name}_$$flavour.v >> $@.tmp; \
	  done; \
	done
	@mv $@.tmp $@

# Spare cells of each level's final DEF against the plan in the Makefile, with the spares stage's
# DEF as the reference for count, types and places. SPARE_STAGE=place holds the legalized placement.
SPARE_LEVELS ?= qm_partition beid_qm
SPARE_STAGE ?= final
SPARE_DIR := $(CHECKS)/spares
KIT_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
SPARE_LEFS_qm_partition := $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)
SPARE_LEFS_beid_qm := $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(BUILD)/qm_partition/final/qm_partition.lef
SPARE_CHECK = $(PYTHON) flow/checks/spare_check.py --prefix $(SPARE_PREFIX) --cluster "$(strip $(SPARE_CLUSTER))" \
  --ties $(SPARE_TIES) --reach $(SPARE_REACH)

spare-check:
	@mkdir -p $(SPARE_DIR)
	@failed=""; \
	for level in $(SPARE_LEVELS); do \
	  case $$level in \
	    qm_partition) lefs="$(SPARE_LEFS_qm_partition)";; \
	    beid_qm) lefs="$(SPARE_LEFS_beid_qm)";; \
	    *) echo "spare-check: no LEFs for $$level"; exit 1;; \
	  esac; \
	  $(SPARE_CHECK) --level $$level --def $(BUILD)/$$level/$(SPARE_STAGE)/$$level.def \
	    --reference $(BUILD)/$$level/spares/$$level.def --lef $$lefs \
	    > $(SPARE_DIR)/$${level}_$(SPARE_STAGE).rpt 2>&1; status=$$?; \
	  cat $(SPARE_DIR)/$${level}_$(SPARE_STAGE).rpt; \
	  if [ $$status -ne 0 ] || ! grep -q '^SPARE CHECK PASS$$' $(SPARE_DIR)/$${level}_$(SPARE_STAGE).rpt; then \
	    failed="$$failed $$level"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "spare-check: failed in$$failed"; exit 1; }

# Scan shift through every chain of a level's final netlist, or its placed one before the final exists
# The top runs with the partition's own netlist in each of its four instances.
level_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).v) $(BUILD)/$(1)/place/$(1).v)
SCAN_NETLISTS_qm_partition = $(call level_netlist,qm_partition)
SCAN_NETLISTS_beid_qm = $(call level_netlist,beid_qm) $(call level_netlist,qm_partition)
SCAN_PLAN_qm_partition := --chains $(BUILD)/qm_partition/scan/chains.txt --ports 4 \
  --unchained $(BUILD)/qm_partition/spares/unchained.txt
SCAN_PLAN_beid_qm := --chains $(BUILD)/beid_qm/scan/chains.txt \
  --partition-chains $(BUILD)/qm_partition/scan/chains.txt --partitions 4 --ports 20 \
  --unchained $(BUILD)/beid_qm/spares/unchained.txt $(BUILD)/qm_partition/spares/unchained.txt
SCAN_TIMEOUT := 1800

scan-shift: $(CELL_MODEL_DIR)/models.f
	@[ -n "$(SCAN_PLAN_$(LEVEL))" ] || { echo "scan-shift: no scan plan for LEVEL=$(LEVEL)"; exit 1; }
	@for netlist in $(SCAN_NETLISTS_$(LEVEL)); do \
	  [ -f $$netlist ] || { echo "scan-shift: missing $$netlist"; exit 1; }; echo "scan-shift: $$netlist"; done
	@mkdir -p $(CHECKS)/scan_$(LEVEL)
	@$(PYTHON) flow/checks/scan_plan.py $(SCAN_PLAN_$(LEVEL)) --out $(CHECKS)/scan_$(LEVEL)/plan.args \
	  > $(CHECKS)/scan_$(LEVEL)/plan.txt || { cat $(CHECKS)/scan_$(LEVEL)/plan.txt; exit 1; }
	@$(call checked_run,$(CHECKS)/scan_$(LEVEL)/shift.log,SCAN SHIFT PASS,$(SCAN_TIMEOUT),\
	  $(SIM_RUN) $(SIM_NETLIST_OPTIONS) -f $(CELL_MODEL_DIR)/models.f $(sort $(wildcard rtl/macros/*.sv)) \
	  $(SCAN_NETLISTS_$(LEVEL)) tests/scan/scan_chain_check.sv tests/scan/$(LEVEL)_shift_tb.sv \
	  -f $(CHECKS)/scan_$(LEVEL)/plan.args $(SIM_TOP) $(LEVEL)_shift_tb)

# Idle against full-load standard-cell power
# The bench runs on the netlists, the top's with the partition's in all four instances, so that every
# net of the timed netlist has its activity from the dump by name, gated clocks included.
POWER_DIR := $(CHECKS)/power
POWER_INPUTS := $(POWER_DIR)/inputs
POWER_RUNS := idle workload
POWER_LEVELS := qm_partition beid_qm
level_database = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).odb) $(BUILD)/$(1)/place/$(1).odb)
level_spef = $(if $(wildcard $(BUILD)/$(1)/final/$(1).odb),$(wildcard $(BUILD)/$(1)/final/$(1).spef))
# One partition stands for all four, since the workload loads each of them with one cell per cycle.
POWER_SETTINGS_qm_partition = SDC=constraints/qm_partition/flow.sdc VCD_SCOPE=beid_qm_tb/dut/u_part0
POWER_SETTINGS_beid_qm = SDC=constraints/beid_qm/flow.sdc VCD_SCOPE=beid_qm_tb/dut \
  PART_MASTER=qm_partition PART_VIEW_DIR=$(BUILD)/qm_partition/final
POWER_TIMEOUT := 1800

# The netlist, database and SPEF of each level are copied first, so that a stage rerun in the
# meantime cannot give the simulation and the power run different netlists. The stamp then holds
# their content, and a run is redone only when that changes.
$(POWER_DIR)/inputs.stamp: $(CELL_MODEL_DIR)/models.f FORCE
	@mkdir -p $(POWER_INPUTS)
	@$(foreach level,$(POWER_LEVELS),\
	  for file in $(call level_netlist,$(level)) $(call level_database,$(level)) $(call level_spef,$(level)); do \
	    [ -f $$file ] || { echo "idle-power: missing $$file"; exit 1; }; \
	    cmp -s $$file $(POWER_INPUTS)/$$(basename $$file) || cp $$file $(POWER_INPUTS)/; \
	  done; \
	  $(if $(call level_spef,$(level)),,rm -f $(POWER_INPUTS)/$(level).spef;) \
	  echo "idle-power: $(level) from $(dir $(call level_database,$(level)))";)
	@$(STAMP) $@ --set "$(SIM_VERSION) $(LAYOUT_VERSION)" -- $(CELL_MODEL_DIR)/models.f $(CHECK_BENCH) \
	  $(wildcard rtl/macros/*.sv) tools/simulator.mk flow/checks/power.tcl \
	  $(foreach level,$(POWER_LEVELS),$(POWER_INPUTS)/$(level).v $(POWER_INPUTS)/$(level).odb)

POWER_NETLISTS = $(foreach level,beid_qm qm_partition,$(POWER_INPUTS)/$(level).v)

$(POWER_DIR)/%.vcd: $(POWER_DIR)/inputs.stamp
	@echo "idle-power: bench +test=$*"
	@$(call checked_run,$(POWER_DIR)/$*_sim.log,BENCH PASS,$(POWER_TIMEOUT),\
	  $(SIM_RUN) $(SIM_NETLIST_OPTIONS) -f $(CELL_MODEL_DIR)/models.f $(sort $(wildcard rtl/macros/*.sv)) \
	  $(POWER_NETLISTS) $(CHECK_BENCH) $(SIM_TOP) beid_qm_tb $(SIM_VCD) $@ +test=$* +period_ns=1.12)

# $(call power_report,LEVEL,RUN)
define power_report
$(POWER_DIR)/$(1)_$(2).rpt: $(POWER_DIR)/$(2).vcd $(POWER_DIR)/inputs.stamp
	@window=$$$$($(PYTHON) flow/checks/power_ratio.py window $(POWER_DIR)/$(2)_sim.log $$< $(2)) || exit 1; \
	  set -- $$$$window; \
	  spef=$$$$(ls $(POWER_INPUTS)/$(1).spef 2>/dev/null); \
	  echo "idle-power: $(1) under +test=$(2) with $$$${spef:-placement estimates}"; \
	  env LEVEL=$(1) CORNER=typical TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(POWER_DIR) \
	    INPUT=$(POWER_INPUTS)/$(1).odb SPEF=$$$$spef $(POWER_SETTINGS_$(1)) \
	    VCD=$$< BEGIN=$$$$1 END=$$$$2 $(CHECK_TIMEOUT) $(POWER_TIMEOUT) $(LAYOUT_RUN) flow/checks/power.tcl > $$@.log 2>&1 \
	    || { tail -20 $$@.log; exit 1; }
	@mv $$@.log $$@
endef
$(foreach level,$(POWER_LEVELS),$(foreach run,$(POWER_RUNS),$(eval $(call power_report,$(level),$(run)))))

idle-power: $(foreach level,$(POWER_LEVELS),$(POWER_DIR)/$(level)_idle.rpt $(POWER_DIR)/$(level)_workload.rpt)
	@$(PYTHON) flow/checks/power_ratio.py ratio --max-pct $(IDLE_POWER_MAX_PCT) $(IDLE_POWER_GOALS) --out $(POWER_DIR)/power.rpt \
	  --block beid_qm qm_partition $(words $(PARTITIONS)) \
	  $(foreach level,$(POWER_LEVELS),--level $(level) $(POWER_DIR)/$(level)_idle.rpt $(POWER_DIR)/$(level)_workload.rpt)

# Standard-cell power by group and by unit, on the inputs and dumps of the idle power check
# A second timer session per level and run reads the same database, parasitics and window as the
# idle power report, writes the power of every instance and the block's connectivity, and the
# script attributes each cell to a unit. Its level total must match the idle power report.
BREAKDOWN_DIR := $(CHECKS)/power_breakdown
BREAKDOWN_SCRIPTS := flow/checks/power_breakdown.tcl flow/checks/unit_graph.tcl flow/checks/power_breakdown.py

# $(call breakdown_report,LEVEL,RUN)
define breakdown_report
$(BREAKDOWN_DIR)/$(1)_$(2).rpt: $(POWER_DIR)/$(1)_$(2).rpt $(BREAKDOWN_SCRIPTS)
	@rm -f $$@ && mkdir -p $(BREAKDOWN_DIR)
	@window=$$$$($(PYTHON) flow/checks/power_ratio.py window $(POWER_DIR)/$(2)_sim.log $(POWER_DIR)/$(2).vcd $(2)) || exit 1; \
	  set -- $$$$window; \
	  echo "power-breakdown: $(1) under +test=$(2)"; \
	  env LEVEL=$(1) CORNER=typical TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(BREAKDOWN_DIR) \
	    INPUT=$(POWER_INPUTS)/$(1).odb SPEF=$$$$(ls $(POWER_INPUTS)/$(1).spef 2>/dev/null) $(POWER_SETTINGS_$(1)) \
	    VCD=$(POWER_DIR)/$(2).vcd BEGIN=$$$$1 END=$$$$2 \
	    INSTANCES=$(BREAKDOWN_DIR)/$(1)_$(2).instances GRAPH=$(BREAKDOWN_DIR)/$(1)_$(2).graph \
	    $(CHECK_TIMEOUT) $(POWER_TIMEOUT) $(LAYOUT_RUN) flow/checks/power_breakdown.tcl > $(BREAKDOWN_DIR)/$(1)_$(2).log 2>&1 \
	    && grep -q '^POWER BREAKDOWN DUMPED$$$$' $(BREAKDOWN_DIR)/$(1)_$(2).log \
	    || { tail -20 $(BREAKDOWN_DIR)/$(1)_$(2).log; echo "power-breakdown: timer run failed"; exit 1; }
	@$(PYTHON) flow/checks/power_breakdown.py power --level $(1) --run $(2) --graph $(BREAKDOWN_DIR)/$(1)_$(2).graph \
	  --instances $(BREAKDOWN_DIR)/$(1)_$(2).instances --level-report $(BREAKDOWN_DIR)/$(1)_$(2).log \
	  --reference $(POWER_DIR)/$(1)_$(2).rpt --out $$@.tmp > /dev/null \
	  || { [ ! -f $$@.tmp ] || tail -8 $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach level,$(POWER_LEVELS),$(foreach run,$(POWER_RUNS),$(eval $(call breakdown_report,$(level),$(run)))))

power-breakdown: $(foreach level,$(POWER_LEVELS),$(foreach run,$(POWER_RUNS),$(BREAKDOWN_DIR)/$(level)_$(run).rpt))
	@cat $^ > $(BREAKDOWN_DIR)/power_breakdown.rpt
	@[ $$(grep -c '^POWER BREAKDOWN PASS$$' $(BREAKDOWN_DIR)/power_breakdown.rpt) -eq $(words $^) ] \
	  || { echo "power-breakdown: not every report passed"; exit 1; }
	@grep -E '^(beid_qm|qm_partition) under|^standard cells|^Largest' $(BREAKDOWN_DIR)/power_breakdown.rpt
	@echo "POWER BREAKDOWN PASS, see $(BREAKDOWN_DIR)/power_breakdown.rpt"

# Queue table clock gating by level: the gates between the partition's clock pin and each flop,
# clock arrival at the slow and fast corners from the final database, and the power of each level
# under the idle power check's dumps and windows
GATE_LEVELS_DIR := $(CHECKS)/gate_levels
GATE_LEVELS_ENV = LEVEL=qm_partition TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(GATE_LEVELS_DIR) \
  SDC=constraints/qm_partition/flow.sdc
GATE_LEVELS_RUN = $(CHECK_TIMEOUT) $(POWER_TIMEOUT) $(LAYOUT_RUN) flow/checks/gate_levels.tcl

# The database is read where it stands, so that this check never starts a layout stage.
$(GATE_LEVELS_DIR)/levels_%.txt: flow/checks/gate_levels.tcl FORCE
	@mkdir -p $(GATE_LEVELS_DIR) && rm -f $@
	@[ -f $(BUILD)/qm_partition/final/qm_partition.spef ] || { echo "gate-levels: no final database"; exit 1; }
	@env $(GATE_LEVELS_ENV) CORNERS=$* INPUT=$(BUILD)/qm_partition/final/qm_partition.odb \
	  SPEF=$(BUILD)/qm_partition/final/qm_partition.spef OUT=$@ $(GATE_LEVELS_RUN) \
	  > $(GATE_LEVELS_DIR)/levels_$*.log 2>&1 && grep -q '^GATE LEVELS DONE$$' $(GATE_LEVELS_DIR)/levels_$*.log \
	  || { tail -20 $(GATE_LEVELS_DIR)/levels_$*.log; rm -f $@; exit 1; }

$(GATE_LEVELS_DIR)/power_%.txt: $(POWER_DIR)/qm_partition_%.rpt flow/checks/gate_levels.tcl
	@mkdir -p $(GATE_LEVELS_DIR) && rm -f $@
	@window=$$($(PYTHON) flow/checks/power_ratio.py window $(POWER_DIR)/$*_sim.log $(POWER_DIR)/$*.vcd $*) || exit 1; \
	  set -- $$window; \
	  env $(GATE_LEVELS_ENV) CORNERS=typical INPUT=$(POWER_INPUTS)/qm_partition.odb SPEF=$(POWER_INPUTS)/qm_partition.spef \
	    VCD=$(POWER_DIR)/$*.vcd VCD_SCOPE=beid_qm_tb/dut/u_part0 BEGIN=$$1 END=$$2 OUT=$@ $(GATE_LEVELS_RUN) \
	    > $(GATE_LEVELS_DIR)/power_$*.log 2>&1 && grep -q '^GATE LEVELS DONE$$' $(GATE_LEVELS_DIR)/power_$*.log \
	    || { tail -20 $(GATE_LEVELS_DIR)/power_$*.log; rm -f $@; exit 1; }

gate-levels: $(foreach name,levels_slow levels_fast power_idle power_workload,$(GATE_LEVELS_DIR)/$(name).txt)
	@cat $^

# Cells of each unit in the synthesized netlists, by the attribution rule of the power breakdown
# The netlists are read where they stand, so that this check never starts a synthesis run.
UNIT_CELLS_DIR := $(CHECKS)/unit_cells
UNIT_CELLS_SETTINGS_qm_partition :=
UNIT_CELLS_SETTINGS_beid_qm := PART_MASTER=qm_partition PART_VIEW_DIR=$(BUILD)/qm_partition/final

# $(call unit_cells_report,LEVEL)
define unit_cells_report
$(UNIT_CELLS_DIR)/$(1).rpt: FORCE
	@[ -f $(BUILD)/$(1)/synth/$(1).v ] || { echo "unit-cells: missing $(BUILD)/$(1)/synth/$(1).v"; exit 1; }
	@mkdir -p $(UNIT_CELLS_DIR)
	@env LEVEL=$(1) CORNER=typical TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(UNIT_CELLS_DIR) \
	  NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	  GRAPH=$(UNIT_CELLS_DIR)/$(1).graph $(UNIT_CELLS_SETTINGS_$(1)) \
	  $(CHECK_TIMEOUT) 600 $(LAYOUT_RUN) flow/checks/unit_cells.tcl > $(UNIT_CELLS_DIR)/$(1).log 2>&1 \
	  && grep -q '^UNIT GRAPH DUMPED$$$$' $(UNIT_CELLS_DIR)/$(1).log \
	  || { tail -20 $(UNIT_CELLS_DIR)/$(1).log; echo "unit-cells: netlist of $(1) not read"; exit 1; }
	@$(PYTHON) flow/checks/power_breakdown.py cells --level $(1) --graph $(UNIT_CELLS_DIR)/$(1).graph \
	  --netlist $(BUILD)/$(1)/synth/$(1).v \
	  --out $$@.tmp || exit 1
	@mv $$@.tmp $$@
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call unit_cells_report,$(level))))

unit-cells: $(foreach level,$(POWER_LEVELS),$(UNIT_CELLS_DIR)/$(level).rpt)

# The top's power by register group and by cell class, on the inputs and dumps of the idle check
power-groups: $(POWER_DIR)/beid_qm_idle.rpt $(POWER_DIR)/beid_qm_workload.rpt
	@for run in $(POWER_RUNS); do \
	  window=$$($(PYTHON) flow/checks/power_ratio.py window $(POWER_DIR)/$${run}_sim.log $(POWER_DIR)/$$run.vcd $$run) || exit 1; \
	  set -- $$window; \
	  echo "power-groups: beid_qm under +test=$$run"; \
	  env LEVEL=beid_qm CORNER=typical TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(POWER_DIR) \
	    INPUT=$(POWER_INPUTS)/beid_qm.odb SPEF=$$(ls $(POWER_INPUTS)/beid_qm.spef 2>/dev/null) $(POWER_SETTINGS_beid_qm) \
	    VCD=$(POWER_DIR)/$$run.vcd BEGIN=$$1 END=$$2 GROUP_OUT=$(POWER_DIR)/groups_$$run \
	    $(CHECK_TIMEOUT) $(POWER_TIMEOUT) $(LAYOUT_RUN) flow/checks/power_groups.tcl > $(POWER_DIR)/groups_$$run.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/groups_$$run.log; exit 1; }; \
	done
	@$(PYTHON) flow/checks/power_groups.py --nets $(POWER_DIR)/groups_idle.nets \
	  $(foreach run,$(POWER_RUNS),--run $(run) $(POWER_DIR)/groups_$(run).power) | tee $(POWER_DIR)/groups.rpt

# Flat timing of the top with the four partitions' netlists and parasitics, each corner and mode
# in a session of its own. A level without its final database is taken at its clock tree stage,
# else at placement, with wires estimated from where the cells stand.
FLAT_DIR := $(CHECKS)/flat
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_STAGES := final cts place
FLAT_TIMEOUT := 1800
FLAT_PARTITIONS := $(shell echo $(PARTITIONS) | tr ' ' :)
flat_stage = $(firstword $(foreach stage,$(FLAT_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage)/$(1).v),$(if $(wildcard $(BUILD)/$(1)/$(stage)/$(1).odb),$(stage)))) missing)
flat_netlist = $(BUILD)/$(1)/$(call flat_stage,$(1))/$(1).v
flat_spef = $(if $(and $(filter final,$(call flat_stage,$(1))),$(wildcard $(BUILD)/$(1)/final/$(1).spef)),$(BUILD)/$(1)/final/$(1).spef,$(FLAT_DIR)/$(1)_estimate.spef)
# The top's own nets are read from the top's sign-off run where that run timed this final layout,
# since the flow's extraction leaves out the via resistance that sign-off's sets, and read the top's
# clock tree 4 to 8 ps faster at SS. The partitions' nets are the flow's, as in their views.
FLAT_SIGNOFF ?= $(BUILD)/signoff/beid_qm
FLAT_SIGNOFF_CORNER_slow := SS
FLAT_SIGNOFF_CORNER_fast := FF
flat_signoff_spef = $(wildcard $(FLAT_SIGNOFF)/parasitics/$(FLAT_SIGNOFF_CORNER_$(1)).spef)
flat_top_spef = $(if $(and $(filter final,$(call flat_stage,beid_qm)),$(call flat_signoff_spef,$(1))),$(call flat_signoff_spef,$(1)),$(call flat_spef,beid_qm))
FLAT_ESTIMATE_SETTINGS_qm_partition :=
FLAT_ESTIMATE_SETTINGS_beid_qm := PART_MASTER=qm_partition PART_VIEW_DIR=$(BUILD)/qm_partition/final

$(FLAT_DIR)/%_estimate.spef: FORCE
	@mkdir -p $(dir $@)
	@[ "$(call flat_stage,$*)" != missing ] || { echo "flat-timing: no netlist and database of $*"; exit 1; }
	@echo "flat-timing: $* wires estimated from $(BUILD)/$*/$(call flat_stage,$*)/$*.odb"
	@env LEVEL=$* TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(FLAT_DIR) INPUT=$(BUILD)/$*/$(call flat_stage,$*)/$*.odb \
	  SPEF=$@ $(FLAT_ESTIMATE_SETTINGS_$*) $(CHECK_TIMEOUT) $(FLAT_TIMEOUT) $(LAYOUT_RUN) flow/checks/estimate_spef.tcl \
	  > $(FLAT_DIR)/$*_estimate.log 2>&1 || { rm -f $@; tail -20 $(FLAT_DIR)/$*_estimate.log; exit 1; }

# $(call flat_run,SCRIPT,MODE,CORNER,LOG)
flat_run = mkdir -p $(FLAT_DIR); \
  echo "$(notdir $(1)): $(2) at $(3), $(call flat_netlist,beid_qm) with $(call flat_netlist,qm_partition)"; \
  env TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(FLAT_DIR) CORNER=$(3) MODE=$(2) \
    SDC=constraints/beid_qm/$(2).sdc PART_COMMON_SDC=constraints/qm_partition/common.sdc PARTITIONS=$(FLAT_PARTITIONS) \
    CLOCK_TREE_BUILT=$(if $(filter place,$(call flat_stage,beid_qm)),0,1) \
    TOP_NETLIST=$(call flat_netlist,beid_qm) PART_NETLIST=$(call flat_netlist,qm_partition) \
    TOP_SPEF=$(call flat_top_spef,$(3)) PART_SPEF=$(call flat_spef,qm_partition) \
    $(CHECK_TIMEOUT) $(FLAT_TIMEOUT) $(LAYOUT_RUN) $(1) > $(4).tmp 2>&1 || { tail -20 $(4).tmp; exit 1; }; \
  mv $(4).tmp $(4)

$(FLAT_DIR)/%.timing.log: $(call flat_spef,beid_qm) $(call flat_spef,qm_partition) FORCE
	@$(call flat_run,flow/checks/flat_timing.tcl,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@)

# The worst hold path across the partition boundary, each way, must agree within FLAT_BOUNDARY_PS
# with the top's sign-off timing of the same final layout, which reads the partitions' views. The
# views once left the OCV derates out of their hold arcs, which read 6.9 ps optimistic into the
# partitions at FF (run record on boundary hold).
FLAT_BOUNDARY_PS := 3
FLAT_VIEWS = $(foreach corner,$(FLAT_CORNERS),$(BUILD)/qm_partition/final/qm_partition_$(corner).lib)

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).timing.log))
	@$(PYTHON) flow/checks/flat_table.py --out $(FLAT_DIR)/flat.rpt \
	  --stages "beid_qm $(call flat_stage,beid_qm) $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)))" \
	  --stages "qm_partition $(call flat_stage,qm_partition) $(call flat_spef,qm_partition)" \
	  --signoff $(FLAT_SIGNOFF) --top-def $(BUILD)/beid_qm/final/beid_qm.def --views $(FLAT_VIEWS) \
	  --partitions $(PARTITIONS) --boundary-ps $(FLAT_BOUNDARY_PS) $^

# Flow correlation of a routed level: per-layer wire RC of the technology set-up against extraction,
# and post-CTS setup slack against sign-off's. The final database and its SPEF are taken where they
# exist, else the routed database is extracted here with the kit's rules.
CORRELATION_DIR := $(CHECKS)/correlation
CORRELATION_LAYERS_qm_partition := M1 M2 M3 M4 M5 M6
CORRELATION_LAYERS_beid_qm := M1 M2 M3 M4 M5 M6 M7
CORRELATION_MIN_SHARE := 2
CORRELATION_CAP_PCT := 5
CORRELATION_RES_PCT := 10
CORRELATION_WNS_PS := 30
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
correlation_final = $(and $(wildcard $(BUILD)/$(1)/final/$(1).def),$(wildcard $(BUILD)/$(1)/final/$(1).spef))
correlation_def = $(if $(call correlation_final,$(1)),$(BUILD)/$(1)/final/$(1).def,$(BUILD)/$(1)/route/$(1).def)
correlation_spef = $(if $(call correlation_final,$(1)),$(BUILD)/$(1)/final/$(1).spef,$(CORRELATION_DIR)/$(1)_route.spef)

$(CORRELATION_DIR)/%_route.spef: FORCE
	@mkdir -p $(dir $@)
	@[ -f $(BUILD)/$*/route/$*.odb ] || { echo "correlation: $* has no routed database ($(BUILD)/$*/route/$*.odb)"; exit 1; }
	@echo "correlation: extracting $(BUILD)/$*/route/$*.odb"
	@env LEVEL=$* TECH_DIR=$(TECH) THREADS=$(THREADS) OUT_DIR=$(CORRELATION_DIR) INPUT=$(BUILD)/$*/route/$*.odb \
	  RCX_RULES=$(RCX_RULES) SPEF=$@ $(FLAT_ESTIMATE_SETTINGS_$*) \
	  $(CHECK_TIMEOUT) $(FLAT_TIMEOUT) $(LAYOUT_RUN) flow/checks/extract.tcl > $(CORRELATION_DIR)/$*_extract.log 2>&1 \
	  || { rm -f $@; tail -20 $(CORRELATION_DIR)/$*_extract.log; exit 1; }

correlation: $(call correlation_spef,$(LEVEL))
	@[ -n "$(CORRELATION_LAYERS_$(LEVEL))" ] || { echo "correlation: no layers for LEVEL=$(LEVEL)"; exit 1; }
	@$(PYTHON) flow/checks/correlation.py --level $(LEVEL) --rc $(TECH)/rc_$(LEVEL).tcl \
	  --def $(call correlation_def,$(LEVEL)) --spef $(call correlation_spef,$(LEVEL)) \
	  --layers $(CORRELATION_LAYERS_$(LEVEL)) --min-share $(CORRELATION_MIN_SHARE) \
	  --cap-pct $(CORRELATION_CAP_PCT) --res-pct $(CORRELATION_RES_PCT) \
	  --cts-report $(BUILD)/$(LEVEL)/cts/timing.rpt --signoff-report $(BUILD)/signoff/$(LEVEL)/report.json \
	  --wns-ps $(CORRELATION_WNS_PS) --out $(CORRELATION_DIR)/$(LEVEL).rpt

# Clock insertion delay and skew across the hierarchy, on the same flat design in func mode
$(FLAT_DIR)/%.clock.log: $(call flat_spef,beid_qm) $(call flat_spef,qm_partition) FORCE
	@$(call flat_run,flow/checks/clock_tree.tcl,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@)

# The same runs give the integration notes' clock insertion table, which names the commit it ran at.
CLOCK_INSERTION_RST ?= doc/clock_insertion.rst
CLOCK_RUN ?= make clock-tree-report at commit $(shell git rev-parse --short HEAD)

clock-tree-report: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/func_$(corner).clock.log)
	@$(PYTHON) flow/checks/clock_table.py --out $(FLAT_DIR)/clock_tree.rpt \
	  --rst $(CLOCK_INSERTION_RST) --run "$(CLOCK_RUN)" $^
