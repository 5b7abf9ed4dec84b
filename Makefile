# Thirsk-WAU build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := build
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# The platform sets its own list, so this one must come from the command line of the flow.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

LEVELS := wau_partition wau_top
RTL := $(sort $(wildcard rtl/*.sv))
# Each level's synthesis reads the files of its design description; the top's are all of them.
RTL.wau_partition := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wau_partition.json"))["files"]))')
RTL.wau_top := $(RTL)
STAGE_SCRIPTS := flow/scripts/load.tcl flow/scripts/scan.tcl
ECO_SCRIPTS := flow/scripts/eco_common.tcl flow/scripts/eco_plan.tcl flow/scripts/eco_apply.tcl \
  flow/scripts/eco_route.tcl

.PHONY: all ci-flow check-floorplan clean FORCE
all: wau_top-gds

# Run the flow's Makefile for a level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
  BUILD_DIR=$(abspath $(BUILD))/$(1) PARTITION_DIR=$(abspath $(BUILD))/wau_partition NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
  FINISH_FROM=$(call FINISH_FROM,$(1))

orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs_reports = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base

# Write a stamp that changes only when the content of its inputs changes
# $(1) stamp, $(2) input files, $(3) settings that the stamp holds besides the cells left out
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(DONT_USE)$(if $(3), $(3))'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "Inputs of $(notdir $(1:.hash=)) changed"; fi
endef

# Partition views read by the top
PARTITION_VIEWS := $(foreach view,wau_partition.lef wau_partition_slow.lib wau_partition_fast.lib \
  wau_partition_typical.lib wau_partition_clock_slow.txt wau_partition_clock_fast.txt \
  wau_partition_clock_typical.txt,$(BUILD)/wau_partition/$(view))
# A level's Tcl files beside its configuration (its layer RC file) count as its inputs too.
LEVEL_INPUTS.wau_partition := flow/wau_partition/config.mk $(wildcard flow/wau_partition/*.tcl) \
  constraints/wau_partition.func.sdc
LEVEL_INPUTS.wau_top := flow/wau_top/config.mk $(wildcard flow/wau_top/*.tcl) constraints/wau_top.func.sdc \
  $(PARTITION_VIEWS)

# Synthesis
define synth_rules
$(BUILD)/$(1)/synth.hash: $(RTL.$(1)) flow/scripts/synth.tcl flow/$(1)/config.mk constraints/$(1).func.sdc FORCE
	$$(call stamp,$$@,$(RTL.$(1)) flow/scripts/synth.tcl flow/$(1)/config.mk constraints/$(1).func.sdc)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.hash
	rm -f $(call orfs_results,$(1))/clock_period.txt
	$(call orfs,$(1)) do-yosys-canonicalize do-yosys
	mkdir -p $(BUILD)/$(1)/reports
	cp $(call orfs_reports,$(1))/synth_stat.txt $(BUILD)/$(1)/reports/synth_stat.txt
	cp $(call orfs_results,$(1))/1_2_yosys.v $$@

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

# OpenROAD stages
# $(1) level, $(2) stage, $(3) output, $(4) input
define stage_rules
$(BUILD)/$(1)/$(2).hash: $(4) flow/scripts/$(2).tcl $(STAGE_SCRIPTS) $(LEVEL_INPUTS.$(1)) FORCE
	$$(call stamp,$$@,$(4) flow/scripts/$(2).tcl $(STAGE_SCRIPTS) $(LEVEL_INPUTS.$(1)))

$(BUILD)/$(1)/$(3): $(BUILD)/$(1)/$(2).hash
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(basename $(3))
	mkdir -p $(BUILD)/$(1)/logs
	cp $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/$(basename $(3)).log $(BUILD)/$(1)/logs/

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(3)
endef

# Timing ECO on the routed database: a session that plans threshold-voltage swaps with extracted parasitics,
# then one that applies them to the routed database, which extraction would have stripped of the router's patches,
# and, with ECO_BUFFERS=1 in the environment, buffers what the swaps left
define eco_rules
$(BUILD)/$(1)/eco.hash: $(BUILD)/$(1)/5_2_route.odb $(ECO_SCRIPTS) $(STAGE_SCRIPTS) $(LEVEL_INPUTS.$(1)) FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/5_2_route.odb $(ECO_SCRIPTS) $(STAGE_SCRIPTS) $(LEVEL_INPUTS.$(1)))

# A buffer round is routed in sessions of its own, each of which may ask for one more (eco_route.tcl), up to nine.
$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/eco.hash
	rm -f $$@ $(BUILD)/$(1)/5_3_eco_unrouted.odb $(BUILD)/$(1)/5_3_eco_round.txt $(BUILD)/$(1)/5_3_eco_route_again \
	  $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/5_3_eco_route_*.log
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_plan.tcl RUN_LOG_NAME_STEM=5_3_eco_plan
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_3_eco_apply
	for attempt in 1 2 3 4 5 6 7 8 9; do \
	  [ -f $$@ ] && break; \
	  [ -f $(BUILD)/$(1)/5_3_eco_unrouted.odb ] || { echo "ECO: no database to route"; exit 1; }; \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_3_eco_route_$$$$attempt \
	    || exit 1; \
	  [ -f $(BUILD)/$(1)/5_3_eco_route_again ] || break; \
	done; \
	[ -f $$@ ] || { echo "ECO: the round was not routed in nine sessions"; exit 1; }
	mkdir -p $(BUILD)/$(1)/logs
	cp $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/5_3_eco_plan.log $(BUILD)/$(1)/logs/
	cat $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/5_3_eco_apply.log \
	  $$$$(ls $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/5_3_eco_route_*.log 2>/dev/null | sort -V) > $(BUILD)/$(1)/logs/5_3_eco.log

.PHONY: $(1)-eco
$(1)-eco: $(BUILD)/$(1)/5_3_eco.odb
endef

# Late ECO on the timing ECO's database: a session that plans with extracted parasitics, then routing sessions
# that make the changes and route the moved clock pins' nets, each of which may ask for one more, up to five
# (late_eco.tcl, late_eco_route.tcl). It runs at the levels of LATE_ECO_LEVELS; the finish stage of the others
# reads the timing ECO's database.
LATE_ECO_LEVELS := wau_top
LATE_ECO_SCRIPTS := flow/scripts/late_eco.tcl flow/scripts/late_eco_route.tcl flow/scripts/eco_common.tcl
FINISH_FROM = $(if $(filter $(1),$(LATE_ECO_LEVELS)),5_4_late_eco,5_3_eco)
define late_eco_rules
$(BUILD)/$(1)/late_eco.hash: $(BUILD)/$(1)/5_3_eco.odb $(LATE_ECO_SCRIPTS) $(STAGE_SCRIPTS) $(LEVEL_INPUTS.$(1)) FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/5_3_eco.odb $(LATE_ECO_SCRIPTS) $(STAGE_SCRIPTS) $(LEVEL_INPUTS.$(1)))

$(BUILD)/$(1)/5_4_late_eco.odb: $(BUILD)/$(1)/late_eco.hash
	rm -f $$@ $(BUILD)/$(1)/5_4_late_eco_unrouted.odb $(BUILD)/$(1)/5_4_late_eco_round.txt \
	  $(BUILD)/$(1)/5_4_late_eco_route_again $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/5_4_late_eco_route_*.log
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/late_eco.tcl RUN_LOG_NAME_STEM=5_4_late_eco_plan
	for attempt in 1 2 3 4 5; do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/late_eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_4_late_eco_route_$$$$attempt || exit 1; \
	  [ -f $(BUILD)/$(1)/5_4_late_eco_route_again ] || break; \
	done; \
	[ -f $$@ ] || { echo "Late ECO: not routed in five sessions"; exit 1; }
	mkdir -p $(BUILD)/$(1)/logs
	cat $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/5_4_late_eco_plan.log \
	  $$$$(ls $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/5_4_late_eco_route_*.log | sort -V) > $(BUILD)/$(1)/logs/5_4_late_eco.log

.PHONY: $(1)-late_eco
$(1)-late_eco: $(BUILD)/$(1)/5_4_late_eco.odb
endef

define level_rules
$(call synth_rules,$(1))
$(call stage_rules,$(1),floorplan,2_1_floorplan.odb,$(BUILD)/$(1)/1_synth.v)
$(call stage_rules,$(1),macro_place,2_2_macro_place.odb,$(BUILD)/$(1)/2_1_floorplan.odb)
$(call stage_rules,$(1),power_grid,2_3_power_grid.odb,$(BUILD)/$(1)/2_2_macro_place.odb)
$(call stage_rules,$(1),pin_place,2_4_pin_place.odb,$(BUILD)/$(1)/2_3_power_grid.odb)
$(call stage_rules,$(1),global_place,3_1_global_place.odb,$(BUILD)/$(1)/2_4_pin_place.odb)
$(call stage_rules,$(1),detail_place,3_2_detail_place.odb,$(BUILD)/$(1)/3_1_global_place.odb)
$(call stage_rules,$(1),cts,4_1_cts.odb,$(BUILD)/$(1)/3_2_detail_place.odb)
$(call stage_rules,$(1),global_route,5_1_grt.odb,$(BUILD)/$(1)/4_1_cts.odb)
$(call stage_rules,$(1),detail_route,5_2_route.odb,$(BUILD)/$(1)/5_1_grt.odb)
$(call eco_rules,$(1))
$(if $(filter $(1),$(LATE_ECO_LEVELS)),$(call late_eco_rules,$(1)))
$(call stage_rules,$(1),finish,final.odb,$(BUILD)/$(1)/$(call FINISH_FROM,$(1)).odb)

# Stream the layout with the cells' and blocks' GDS
# The kit's memories have no GDS, so their cells stay empty.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb
	$(call orfs,$(1)) do-gds GDS_ALLOW_EMPTY='fake.*'
	cp $(call orfs_results,$(1))/6_final.gds $$@

.PHONY: $(1)-gds
$(1)-gds: $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition abstract for the top
# Each timing view is written in a session with only its own corner loaded, because with several corners the
# fast view would get the slow clock to output. The timing model carries the longest clock-to-output path at every
# corner; the fast view, which the top times hold with, is lowered to the shortest paths. Its input pins carry no
# slew limit, so each view gives them the kit's 320 ps, the limit of the input buffer behind each.
PARTITION_INPUT_MAX_TRANSITION := 320
$(BUILD)/wau_partition/abstract.hash: $(BUILD)/wau_partition/final.odb flow/scripts/abstract.tcl \
  scripts/finish_views.py $(STAGE_SCRIPTS) $(LEVEL_INPUTS.wau_partition) FORCE
	$(call stamp,$@,$(BUILD)/wau_partition/final.odb flow/scripts/abstract.tcl scripts/finish_views.py \
	  $(STAGE_SCRIPTS) $(LEVEL_INPUTS.wau_partition),input max_transition $(PARTITION_INPUT_MAX_TRANSITION))

$(PARTITION_VIEWS) &: $(BUILD)/wau_partition/abstract.hash
	for corner in slow fast typical; do \
	  $(call orfs,wau_partition) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner SESSION_CORNERS=$$corner || exit 1; \
	done
	python3 scripts/finish_views.py $(BUILD)/wau_partition/wau_partition_fast.lib \
	  --lower $(BUILD)/wau_partition/wau_partition_fast.min_shift.tsv \
	  --input-max-transition $(PARTITION_INPUT_MAX_TRANSITION)
	for corner in slow typical; do \
	  python3 scripts/finish_views.py $(BUILD)/wau_partition/wau_partition_$$corner.lib \
	    --input-max-transition $(PARTITION_INPUT_MAX_TRANSITION) || exit 1; \
	done

.PHONY: wau_partition-abstract
wau_partition-abstract: $(PARTITION_VIEWS)

# Top views for chip integration
# The same script writes the top's abstract, timing views and clock latency, one corner a session, and the fast
# view is lowered to the shortest clock-to-output paths as the partition's is. The partitions' views are read
# inside, so the model holds both levels.
TOP_VIEWS := $(foreach view,wau_top.lef wau_top_slow.lib wau_top_fast.lib wau_top_typical.lib,$(BUILD)/wau_top/$(view))
$(BUILD)/wau_top/abstract.hash: $(BUILD)/wau_top/final.odb flow/scripts/abstract.tcl scripts/finish_views.py \
  $(STAGE_SCRIPTS) $(LEVEL_INPUTS.wau_top) FORCE
	$(call stamp,$@,$(BUILD)/wau_top/final.odb flow/scripts/abstract.tcl scripts/finish_views.py \
	  $(STAGE_SCRIPTS) $(LEVEL_INPUTS.wau_top),input max_transition $(PARTITION_INPUT_MAX_TRANSITION))

$(TOP_VIEWS) &: $(BUILD)/wau_top/abstract.hash
	for corner in slow fast typical; do \
	  $(call orfs,wau_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner SESSION_CORNERS=$$corner || exit 1; \
	done
	python3 scripts/finish_views.py $(BUILD)/wau_top/wau_top_fast.lib --clock clk --clock cfg_clk \
	  --lower $(BUILD)/wau_top/wau_top_fast.min_shift.tsv \
	  --input-max-transition $(PARTITION_INPUT_MAX_TRANSITION)
	for corner in slow typical; do \
	  python3 scripts/finish_views.py $(BUILD)/wau_top/wau_top_$$corner.lib \
	    --input-max-transition $(PARTITION_INPUT_MAX_TRANSITION) || exit 1; \
	done

.PHONY: wau_top-abstract
wau_top-abstract: $(TOP_VIEWS)

# Hand-off views of both levels, gathered under build/handoff/LEVEL
# One set of extraction rules serves every corner, so each level has one SPEF.
HANDOFF_FILES.wau_partition := $(BUILD)/wau_partition/final.gds $(PARTITION_VIEWS) $(BUILD)/wau_partition/final.v \
  $(BUILD)/wau_partition/abstract_slow.spef constraints/wau_partition.func.sdc constraints/wau_partition.shift.sdc
HANDOFF_FILES.wau_top := $(BUILD)/wau_top/final.gds $(TOP_VIEWS) $(BUILD)/wau_top/final.v \
  $(BUILD)/wau_top/abstract_slow.spef constraints/wau_top.func.sdc constraints/wau_top.shift.sdc

# The flat view joins both final netlists into one file, beside both levels' parasitics and the flat constraints of
# each mode, and is read back and timed at SS and FF from that folder alone.
HANDOFF_FLAT_INPUTS := $(BUILD)/wau_top/final.v $(BUILD)/wau_partition/final.v $(BUILD)/wau_top/abstract_slow.spef \
  $(BUILD)/wau_partition/abstract_slow.spef scripts/flat_netlist.sh scripts/flat_netlist.tcl \
  $(foreach level,$(LEVELS),constraints/$(level).func.sdc constraints/$(level).shift.sdc)

.PHONY: handoff
handoff: $(HANDOFF_FILES.wau_partition) $(HANDOFF_FILES.wau_top) $(HANDOFF_FLAT_INPUTS)
	@for level in $(LEVELS); do \
	  rm -rf $(BUILD)/handoff/$$level; mkdir -p $(BUILD)/handoff/$$level; \
	done
	cp $(HANDOFF_FILES.wau_partition) $(BUILD)/handoff/wau_partition/
	cp $(HANDOFF_FILES.wau_top) $(BUILD)/handoff/wau_top/
	@for level in $(LEVELS); do \
	  mv $(BUILD)/handoff/$$level/final.gds $(BUILD)/handoff/$$level/$$level.gds; \
	  mv $(BUILD)/handoff/$$level/final.v $(BUILD)/handoff/$$level/$$level.v; \
	  mv $(BUILD)/handoff/$$level/abstract_slow.spef $(BUILD)/handoff/$$level/$$level.spef; \
	  (cd $(BUILD)/handoff/$$level && sha256sum * > SHA256SUMS); \
	done
	bash scripts/flat_netlist.sh --top-netlist $(BUILD)/wau_top/final.v --partition-netlist $(BUILD)/wau_partition/final.v \
	  --top-spef $(BUILD)/wau_top/abstract_slow.spef --partition-spef $(BUILD)/wau_partition/abstract_slow.spef \
	  --out $(BUILD)/handoff/flat
	@echo "handoff: views of $(LEVELS) and the flat view under $(BUILD)/handoff"

# Continuous integration
ci-flow: wau_partition-global_place

# Hold the placed levels to the floorplan and scan targets
define check_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/3_2_detail_place.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

# Sign-off of both levels and the project's own checks
# Every step runs even after a failure, so that one run lists every miss. Only SIGNOFF PASS counts as a pass,
# so a level that its pending list leaves open fails here too. The partition's sign-off run comes first, since
# the top's levels check and its power read the partition's finished run; side by side, the top found none.
# The own checks, which read both runs' reports, then go OWN_JOBS at a time. The sign-off runs record their
# figures in runs/signoff.csv, which is committed with the run's record.
OWN_CHECKS := \
  "xcheck bash scripts/xcheck.sh" \
  "scan_shift-wau_partition bash scripts/scan_shift.sh wau_partition build/wau_partition/final.odb" \
  "scan_shift-wau_top bash scripts/scan_shift.sh wau_top build/wau_top/final.odb build/wau_partition/final.odb" \
  "flat_timing bash scripts/flat_timing.sh" \
  "latency python3 scripts/measure_latency.py" \
  "slvt_share python3 scripts/slvt_share.py" \
  "floorplan bash scripts/measure_floorplan.sh" \
  "idle_power python3 scripts/idle_power.py"
SIGNOFF_CORES ?= 12
OWN_JOBS ?= 4
# A level left out of SIGNOFF_LEVELS keeps its last sign-off run, whose log the summary reads.
SIGNOFF_LEVELS ?= $(LEVELS)

.PHONY: signoff
signoff: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds) $(PARTITION_VIEWS)
	@mkdir -p $(BUILD)/measure/signoff
	@rm -f $(BUILD)/measure/signoff/*.status
	@for level in $(SIGNOFF_LEVELS); do \
	  log=$(BUILD)/measure/signoff/$$level.log; \
	  echo "signoff: signoff run signoff/$$level.toml --record -j $(SIGNOFF_CORES), log $$log"; \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_CORES) > $$log 2>&1; \
	done
	@for check in $(OWN_CHECKS); do \
	  set -- $$check; \
	  name=$$1; \
	  shift; \
	  while [ $$(jobs -rp | wc -l) -ge $(OWN_JOBS) ]; do wait -n; done; \
	  echo "signoff: $$*, log $(BUILD)/measure/signoff/$$name.log"; \
	  { "$$@" > $(BUILD)/measure/signoff/$$name.log 2>&1; echo $$? > $(BUILD)/measure/signoff/$$name.status; } & \
	done; \
	wait
	@failed=0; summary=(); \
	for level in $(LEVELS); do \
	  last=$$(tail -n 1 $(BUILD)/measure/signoff/$$level.log); \
	  if [[ "$$last" == "SIGNOFF PASS"* ]]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  summary+=("$$(printf '%-4s  %-24s %s' $$result $$level "$$last")"); \
	done; \
	for check in $(OWN_CHECKS); do \
	  set -- $$check; \
	  name=$$1; \
	  log=$(BUILD)/measure/signoff/$$name.log; \
	  status=$$(cat $(BUILD)/measure/signoff/$$name.status 2>/dev/null || echo missing); \
	  last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ "$$status" = 0 ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  if [ $$result = FAIL ] && grep -q "^$${name%%-*} " signoff/pending; then last="$$last (pending)"; fi; \
	  summary+=("$$(printf '%-4s  %-24s %s' $$result $$name "$$last")"); \
	done; \
	echo "signoff: summary"; \
	printf '%s\n' "$${summary[@]}"; \
	[ $$failed = 0 ]

# Unit benches
.PHONY: unit
unit:
	bash tests/unit/run.sh
	bash tests/unit/run_slice.sh

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:
