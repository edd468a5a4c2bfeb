# Odiham-CPT build

include tools/tools.mk

# Run settings
LANES ?= 35
THREADS := 4
SYNTH_THREADS := 8
SYNTH_BLACKBOXES ?=
ECO ?= $(if $(wildcard flow/eco.tcl),1,0)
CHECK_STAGE ?= stitch
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build/cpt
RELEASE_BUILD := build/cpt
DESIGN_JSON := design.json
RTL_ROOT := .
SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views

# Environment of the stage scripts
export DESIGN_NAME := cpt
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export SYNTH_NETLIST_FILES := $(SYNTH_DIR)/cpt.v
export SDC_FILE := constraints/cpt.sdc
export SDC_MODE := flow
# Core clock of the layout, in ps: release 1.4's layout is built for the 1.248 GHz grade and signed off at both
export CORE_PERIOD_PS ?= 801
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(BUILD)/reports
export NUM_CORES := $(THREADS)
export HOOK_DIR := tools/hooks

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
STAGES := floorplan pdn scan_swap global_place clone stitch detail_place cts spares global_route detail_route finish
FLOW_SHARED := $(filter-out $(foreach stage,$(STAGES) eco recover views picture path_classes,flow/$(stage).tcl),$(wildcard flow/*.tcl))
STAGE_EXTRA_floorplan := tests/cases/release_1_1_views/pins.csv
STAGE_EXTRA_finish := flow/stream_gds.py
STAGE_EXTRA_eco := flow/stream_gds.py
STAGE_EXTRA_recover := flow/stream_gds.py
ROUTER_HOOKS := $(ROUTER_HOOK) $(wildcard $(HOOK_DIR)/*.tcl)
RECOVER_FROM := $(if $(filter 1,$(ECO)),eco,finish)
LAST := recover

.PHONY: all synth $(STAGES) eco recover gds picture picture-1.3 views views-check equiv early check model-check result-gate bench-sim bench-lanes power-check power-table path-classes compare-build liberty-diff scan-sim xcheck xcheck-netlist ci design-grades signoff signoff-run release-1.1 release-1.2 release-1.3 release-1.1-views release-1.1-tables release-1.2-tables release-1.3-views release-1.3-tables clean FORCE
all: gds

# Rewrite a stamp only when the hash of its inputs changes, so that dates never trigger a rebuild
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# The flow's rules build the layout in build/cpt only. Other builds (BUILD=...) take their final database as
# it stands, so that a check of another layout never starts the flow in its folder.
ifeq ($(BUILD),$(RELEASE_BUILD))

# Synthesis
$(STAMPS)/synth.sha256: FORCE
	$(call hash_inputs,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_RUN) CORE_PERIOD_PS=$(CORE_PERIOD_PS) LANES=$(LANES) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOXES=$(SYNTH_BLACKBOXES) $$($(SYNTH_VERSION)))

$(SYNTH_DIR)/cpt.v: $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@echo "synthesis: LANES=$(LANES), $(SYNTH_THREADS) threads"
	LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" $(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log

synth: $(SYNTH_DIR)/cpt.v

# Physical stages, each a checkpoint read by the next
# $(1) is the stage, $(2) the file it starts from.
define stage_rules
$(STAMPS)/$(1).sha256: $(2) FORCE
	$$(call hash_inputs,flow/$(1).tcl $(FLOW_SHARED) $(STAGE_EXTRA_$(1)) $(SDC_FILES) $(ROUTER_HOOKS) $(2),CORE_PERIOD_PS=$(CORE_PERIOD_PS) $$(call router_run,RECORD,HOOK) $$$$($(ROUTER_VERSION)))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sha256
	@mkdir -p $(RESULTS) $(REPORTS_DIR) $(LOGS)
	@rm -f $(RESULTS)/$(1).def $(RESULTS)/$(1).v $(RESULTS)/$(1).gds
	@echo "stage $(1): from $(2)"
	STAGE=$(1) IN_DB=$(filter %.odb,$(2)) OUT_DB=$$@ \
	  $$(call router_run,$(LOGS)/$(1).json,$(ROUTER_HOOK)) 2>&1 | tee $(LOGS)/$(1).log
	@test -s $$@ || { echo "stage $(1): no $$@ written"; exit 1; }

$(1): $(RESULTS)/$(1).odb
endef

$(eval $(call stage_rules,floorplan,$(SYNTH_DIR)/cpt.v))
$(foreach index,$(wordlist 2,$(words $(STAGES)),$(shell seq $(words $(STAGES)))), \
  $(eval $(call stage_rules,$(word $(index),$(STAGES)),$(RESULTS)/$(word $(shell expr $(index) - 1),$(STAGES)).odb)))

# Scripted ECO on the routed and filled database
$(eval $(call stage_rules,eco,$(RESULTS)/finish.odb))

# Leakage recovery on the routed database, the ECO's where there is one
$(eval $(call stage_rules,recover,$(RESULTS)/$(RECOVER_FROM).odb))

# Final database, DEF, GDS and netlist: the leakage recovery's
$(STAMPS)/final.sha256: $(RESULTS)/$(LAST).odb FORCE
	$(call hash_inputs,$(addprefix $(RESULTS)/$(LAST),.odb .def .gds .v),LAST=$(LAST))

$(FINAL)/cpt.gds: $(STAMPS)/final.sha256
	@mkdir -p $(FINAL)
	@echo "final: from stage $(LAST)"
	for suffix in odb def v gds; do cp $(RESULTS)/$(LAST).$$suffix $(FINAL)/cpt.$$suffix; done

gds: $(FINAL)/cpt.gds

endif

# Hand-off views, one folder for each grade
# In each grade's folder the layout views come first, then each corner's timing view in a session of its own,
# from their parasitics. The SDC and the Liberty views take the grade's core clock; the rest is the same
# layout in both folders.
VIEW_CORNERS := slow typical fast
VIEW_GRADES := 801 890
views: $(FINAL)/cpt.gds
	@mkdir -p $(VIEWS) $(LOGS)
	rm -rf $(VIEWS)/*
	for grade in $(VIEW_GRADES); do \
	  mkdir -p $(VIEWS)/$$grade; \
	  CORE_PERIOD_PS=$$grade STAGE=views STAGE_SCRIPT=flow/views.tcl IN_DB=$(FINAL)/cpt.odb VIEWS_DIR=$(VIEWS)/$$grade \
	    $(call router_run,$(LOGS)/views_$$grade.json,$(ROUTER_HOOK)) 2>&1 | tee $(LOGS)/views_$$grade.log; \
	  for corner in $(VIEW_CORNERS); do \
	    CORE_PERIOD_PS=$$grade STAGE=views STAGE_SCRIPT=flow/views.tcl IN_DB=$(FINAL)/cpt.odb VIEWS_DIR=$(VIEWS)/$$grade \
	      VIEWS_CORNER=$$corner $(call router_run,$(LOGS)/views_$${grade}_$$corner.json,$(ROUTER_HOOK)) 2>&1 \
	      | tee $(LOGS)/views_$${grade}_$$corner.log; \
	  done; \
	  cp $(FINAL)/cpt.gds $(VIEWS)/$$grade/cpt.gds; \
	  cp $(REPORTS_DIR)/clone_record.csv $(VIEWS)/$$grade/clone_record.csv; \
	  echo "views $$grade ps: $$(ls $(VIEWS)/$$grade | tr '\n' ' ')"; \
	done

# Load the hand-off views of each grade together and check that they agree
# The views must also keep the outline, pins and pin order of the release that they replace, as the tables
# of its views give them.
VIEWS_REFERENCE := tests/cases/release_1_1_views
# The check reads whatever views make views last wrote and rebuilds none of them.
views-check:
	@mkdir -p $(LOGS)
	for grade in $(VIEW_GRADES); do \
	  echo "views-check: grade $$grade ps"; \
	  ROUTER_RUN="$(call router_check_run,RECORD,$(ROUTER_HOOK))" \
	    python3 tests/views/run.py --views $(VIEWS)/$$grade --def $(FINAL)/cpt.def --work $(BUILD)/views_check/$$grade \
	      --reference $(VIEWS_REFERENCE) || exit 1; \
	done 2>&1 | tee $(LOGS)/views_check.log

# Port arcs of each grade's timing views against a release's, a corner at a time
# The reference is release 1.1's committed tables unless LIBERTY_REFERENCE names other tables, such as those
# that make release-1.3-tables writes.
LIBERTY_REFERENCE ?= $(VIEWS_REFERENCE)
liberty-diff:
	@mkdir -p $(LOGS)
	for grade in $(VIEW_GRADES); do \
	  for corner in ss tt ff; do \
	    echo "liberty-diff: grade $$grade ps, corner $$corner, against $(LIBERTY_REFERENCE)"; \
	    python3 tests/views/liberty_diff.py $(LIBERTY_REFERENCE)/arcs_$$corner.csv $(VIEWS)/$$grade/cpt_$$corner.lib || exit 1; \
	  done; \
	done 2>&1 | tee $(LOGS)/liberty_diff.log

# Layout pictures of a DEF, the final one unless given
# The second picture colours placed cells by unit and needs the cell and SRAM LEFs for their sizes.
PICTURE_DEF ?= $(FINAL)/cpt.def
PICTURE_MARK ?= ^spare_
PICTURE_MARK_TITLE ?= Spare cells
PICTURE_MARK2 ?= ^(u_sym_ram[0-3][.]u_(read|write)_gate|u_(tap|rec)_ram[.]u_gate|u_cdc[.]u_[a-z_]+_gate|u_regs[.]u_settings_gate|u_phase_tracker[.]u_measure_gate|u_fragment_ctrl[.]u_(geometry|count|sequence)_gate)[.]
PICTURE_MARK2_TITLE ?= SRAM and register clock gates
PICTURE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
$(FINAL)/cpt.def: $(FINAL)/cpt.gds ;

picture: $(PICTURE_DEF)
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=$(REPORTS_DIR)/final.png \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=runs/layout.png PICTURE_WIDTH=640 \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee -a $(LOGS)/picture.log
	$${PYTHON_EXE:-python3} flow/picture_units.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) --out runs/units.png \
	  $(if $(PICTURE_MARK),--mark '$(PICTURE_MARK)' --mark-title '$(PICTURE_MARK_TITLE)') \
	  $(if $(PICTURE_MARK2),--mark '$(PICTURE_MARK2)' --mark-title '$(PICTURE_MARK2_TITLE)') \
	  2>&1 | tee -a $(LOGS)/picture.log

# Pictures of release 1.3's layout, as make release-1.3 built it from its commit, with every spare ringed and
# the spares that ECO 2 used ringed again
RELEASE_1_3_ECO := build/release-1.3/build/cpt_eco2
picture-1.3:
	@test -s $(RELEASE_1_3_ECO)/final/cpt.def || { echo "$@: no layout in $(RELEASE_1_3_ECO); run make release-1.3 first"; exit 1; }
	$(MAKE) BUILD=$(RELEASE_1_3_ECO) PICTURE_MARK='^spare_' PICTURE_MARK_TITLE='Spare cells' \
	  PICTURE_MARK2="^($$(tail -n +2 $(RELEASE_1_3_ECO)/reports/eco2_binding.csv | cut -d, -f3 | paste -sd'|'))$$" \
	  PICTURE_MARK2_TITLE='Spares used by ECO 2' picture

# Seeded DRC draws of the final layout
# A sign-off run's DRC checks 36 of the die's 180 windows; each seed draws others. Every draw runs in a folder
# of its own, so that make -j runs several side by side, each on DRC_JOBS cores. drc-coverage then maps the
# windows that the default draw of DRC_CONFIG's last whole run and the seeded draws checked, and lists the
# windows with standard-cell rows left out.
DRC_CONFIG ?= signoff/cpt_fast.toml
DRC_NAME := $(notdir $(basename $(DRC_CONFIG)))
DRC_SEEDS ?= $(shell seq 1 47)
DRC_PREFIX := build/signoff/$(DRC_NAME)_drc_seed
DRC_DRAWS := $(addprefix drc-draw-,$(DRC_SEEDS))
DRC_JOBS ?= 4
DIE_WIDTH := 149.688
DIE_HEIGHT := 115.56
.PHONY: drc-draws drc-coverage $(DRC_DRAWS)
drc-draws: $(DRC_DRAWS)
$(DRC_DRAWS): drc-draw-%:
	@test -s $(FINAL)/cpt.def || { echo "$@: no final layout in $(FINAL); run make gds first"; exit 1; }
	@mkdir -p $(LOGS)
	signoff run $(DRC_CONFIG) -j $(DRC_JOBS) --only drc --seed $* --out $(DRC_PREFIX)$* > $(LOGS)/drc_seed$*.log 2>&1; \
	  status=$$?; tail -n 1 $(LOGS)/drc_seed$*.log; exit $$status

drc-coverage:
	$${PYTHON_EXE:-python3} flow/drc_windows.py build/signoff/$(DRC_NAME)/drc \
	  $$(ls -d $(DRC_PREFIX)*/drc | sort -V) --width $(DIE_WIDTH) --height $(DIE_HEIGHT) --def $(FINAL)/cpt.def

# Power tables of the last whole sign-off run
# The tables split the sign-off power by part, SRAM port, unit, clock gate, tree level and threshold voltage.
POWER_TABLE ?= $(REPORTS_DIR)/power.rst
POWER_TABLE_TITLE ?= Power of the final layout
POWER_SIGNOFF := build/signoff/cpt
power-table:
	python3 flow/power_table.py --power $(POWER_SIGNOFF)/power/instances.tsv \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl --report $(POWER_SIGNOFF)/report.json \
	  --netlist $(FINAL)/cpt.v --limits signoff/cpt.limits.toml --title "$(POWER_TABLE_TITLE)" --out $(POWER_TABLE)

# Final netlists, layout and views of this build against another build of the same commit or release
# Every file must be equal byte for byte, but the GDS files, whose time stamps differ; those are compared by
# layout.
COMPARE_REFERENCE ?=
compare-build:
	@test -n "$(COMPARE_REFERENCE)" || { echo "compare-build: set COMPARE_REFERENCE to another build's folder, such as its build/cpt"; exit 1; }
	@mkdir -p $(LOGS)
	$${PYTHON_EXE:-python3} tests/rebuild/compare_builds.py --reference $(COMPARE_REFERENCE) --build $(BUILD) \
	  --grades $(VIEW_GRADES) 2>&1 | tee $(LOGS)/compare_build.log

# Worst setup path of each class of endpoints at a saved stage, for the run records
PATH_STAGE ?= final
path-classes:
	@mkdir -p $(LOGS)
	STAGE=check STAGE_SCRIPT=flow/path_classes.tcl PATH_STAGE=$(PATH_STAGE) \
	  $(call router_check_run,$(LOGS)/path_classes_$(PATH_STAGE).json,$(ROUTER_HOOK)) 2>&1 | tee $(LOGS)/path_classes_$(PATH_STAGE).log
	cat $(REPORTS_DIR)/path_classes_$(PATH_STAGE).txt

# Equivalence of the placed netlist with the RTL
EQUIV_NETLIST ?= $(RESULTS)/global_place.v
equiv: $(RESULTS)/global_place.odb
	@mkdir -p $(LOGS)
	EQUIV_DIR=$(BUILD)/equiv NETLIST=$(EQUIV_NETLIST) RTL_FILES="$(RTL_FILES)" LANES=$(LANES) \
	  STAGES_DIR=$(SYNTH_DIR)/stages EQUIV_THREADS=$(THREADS) $(EQUIV_RUN) 2>&1 | tee $(LOGS)/equiv.log

# Constraints and taps of the placed design
early: $(RESULTS)/global_place.odb
	signoff run signoff/cpt.toml --early $(RESULTS)/global_place.def --out $(BUILD)/early -j $(THREADS)

# Project checks of one stage
# A check passes on exit 0 with its closing line, at least one item and no failed item. An item may print
# SKIPPED only where CHECK_SKIPS names it, since a skipped item has judged nothing. At stitch, the stage that
# CI checks, the clock tree is not built yet (cts) and no signal wire is drawn (global routing); every later
# stage must show every item.
STITCH_SKIPS := clock tree,signal wire layers
CHECK_SKIPS ?= $(if $(filter stitch,$(CHECK_STAGE)),$(STITCH_SKIPS))
CHECK_DB := $(if $(filter final,$(CHECK_STAGE)),$(FINAL)/cpt.odb,$(RESULTS)/$(CHECK_STAGE).odb)
check: $(CHECK_DB)
	@mkdir -p $(LOGS)
	@checks="$(wildcard flow/checks/*.tcl flow/checks/*.py)"; \
	if [ -z "$$checks" ]; then echo "check: no scripts in flow/checks"; exit 1; fi; \
	echo "check: stage $(CHECK_STAGE), skips allowed: $(or $(CHECK_SKIPS),none)"; \
	failed=0; \
	for script in $$checks; do \
	  name=$$(basename $$script); \
	  log=$(LOGS)/check_$$name.log; \
	  echo "check $$name on $(CHECK_STAGE)"; \
	  if [ $${script##*.} = py ]; then \
	    command="python3 $$script"; \
	  else \
	    command="$(call router_check_run,$(LOGS)/check_$$name.json,$(ROUTER_HOOK))"; \
	  fi; \
	  status=0; \
	  STAGE=check STAGE_SCRIPT=$$script CHECK_STAGE=$(CHECK_STAGE) IN_DB=$(CHECK_DB) \
	    $$command > $$log 2>&1 || status=$$?; \
	  verdict=pass; \
	  if [ $$status -ne 0 ]; then \
	    verdict="FAIL, exit status $$status"; \
	  elif grep -q '^FAIL:' $$log; then \
	    verdict="FAIL, a failed item with exit status 0"; \
	  elif ! grep -Eq '^[A-Za-z ]+: passed$$' $$log; then \
	    verdict="FAIL, no closing line"; \
	  elif ! grep -Eq '^(PASS|SKIPPED):' $$log; then \
	    verdict="FAIL, no item judged"; \
	  fi; \
	  while IFS= read -r line; do \
	    item=$${line#SKIPPED: }; \
	    item=$${item%%: *}; \
	    if [[ ",$(CHECK_SKIPS)," == *",$$item,"* ]]; then \
	      echo "check $$name: $$line (allowed at $(CHECK_STAGE))"; \
	    else \
	      echo "check $$name: $$line (required, not allowed)"; \
	      verdict="FAIL, a required item skipped"; \
	    fi; \
	  done < <(grep '^SKIPPED:' $$log || true); \
	  if [ "$$verdict" = pass ]; then \
	    echo "check $$name: pass, $$(grep -c '^PASS:' $$log || true) items passed, $$(grep -c '^SKIPPED:' $$log || true) skipped"; \
	  else \
	    echo "check $$name: $$verdict (see $$log)"; \
	    grep -E '^(FAIL|SKIPPED):' $$log || tail -20 $$log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Model self-check, and the generated files written again from a copy of model/ and compared byte for byte
# Each generator writes relative to its own folder, so the copy writes only into the scratch tree. The model's
# checks are asserts, so an inherited PYTHONOPTIMIZE is cleared. Release 1.1's RTL and the tables of its
# views in tests/cases have generators of their own and are left out of the comparison.
REGENERATED := $(BUILD)/regenerated
model-check:
	@mkdir -p $(LOGS)
	@echo "model: self-check"
	PYTHONOPTIMIZE= python3 model/cpt_model.py 2>&1 | tee $(LOGS)/model_check.log
	rm -rf $(REGENERATED)
	mkdir -p $(REGENERATED)/rtl
	cp -r model $(REGENERATED)/model
	@echo "model: test cases written again"
	PYTHONOPTIMIZE= python3 $(REGENERATED)/model/gen_cases.py > $(LOGS)/gen_cases.log 2>&1 || { tail -20 $(LOGS)/gen_cases.log; exit 1; }
	diff -rq -x release_1_1 -x release_1_1_views $(REGENERATED)/tests/cases tests/cases
	@echo "model: amplitude table written again"
	cp rtl/cpt_derotator.sv $(REGENERATED)/rtl/cpt_derotator.sv
	python3 $(REGENERATED)/model/gen_sine_table.py
	cmp $(REGENERATED)/rtl/cpt_derotator.sv rtl/cpt_derotator.sv
	@echo "model: design file of the 1.248 GHz grade"
	python3 flow/grade_design.py --period-ns $(FAST_PERIOD_NS) --out $(FAST_DESIGN_JSON) --check
	@echo "model: self-check passed; tests/cases, the amplitude table and $(FAST_DESIGN_JSON) match their generators"

# Design file of the 1.248 GHz grade, design.json with the core clock at 801 ps, which cpt_fast.toml reads
FAST_PERIOD_NS := 0.801
FAST_DESIGN_JSON := design_fast.json
design-grades:
	python3 flow/grade_design.py --period-ns $(FAST_PERIOD_NS) --out $(FAST_DESIGN_JSON)

# Proofs that the result port's output gate is open at every load of its register
result-gate:
	@mkdir -p $(LOGS)
	bash tests/result_gate/run.sh $(BUILD)/result_gate 2>&1 | tee $(LOGS)/result_gate.log

# Testbench runs in the four-state simulator
bench-sim:
	@mkdir -p $(LOGS)
	SIMULATOR_RUN="$(SIMULATOR_RUN)" SIMULATOR_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  python3 tests/bench_sim/run.py --design $(DESIGN_JSON) --work $(BUILD)/bench_sim 2>&1 | tee $(LOGS)/bench_sim.log

# Testbench runs at other lane counts, each playing the case that the model made for it
BENCH_LANES := 24 40 56
bench-lanes:
	@mkdir -p $(LOGS)
	SIMULATOR_RUN="$(SIMULATOR_RUN)" SIMULATOR_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  python3 tests/bench_sim/run.py --design $(DESIGN_JSON) --work $(BUILD)/bench_lanes --label bench-lanes --lanes $(BENCH_LANES) \
	    --run "+test=boundary +case=lanes{lanes}" 2>&1 | tee $(LOGS)/bench_lanes.log

# SRAM clock gates and lockstep with release 1.1 with the FULL interrupt and the train parity, over the testbench runs in the
# four-state simulator
power-check:
	@mkdir -p $(LOGS)
	SIMULATOR_RUN="$(SIMULATOR_RUN)" SIMULATOR_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  python3 tests/power/run.py --design $(DESIGN_JSON) --rtl-root $(RTL_ROOT) --work $(BUILD)/power_check 2>&1 | tee $(LOGS)/power_check.log

# Scan shift through every chain of a netlist
SCAN_NETLIST ?= $(FINAL)/cpt.v
scan-sim:
	@mkdir -p $(LOGS)
	SIMULATOR_RUN="$(SIMULATOR_RUN)" SIMULATOR_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  python3 tests/scan_shift/run.py --netlist $(SCAN_NETLIST) --work $(BUILD)/dft 2>&1 | tee $(LOGS)/scan_sim.log

# Control outputs known after reset, on the RTL and on a netlist
XCHECK_NETLIST ?= $(FINAL)/cpt.v
xcheck:
	@mkdir -p $(LOGS)
	SIMULATOR_RUN="$(SIMULATOR_RUN)" SIMULATOR_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  python3 tests/xcheck/run.py --rtl-root $(RTL_ROOT) --work $(BUILD)/xcheck/rtl 2>&1 | tee $(LOGS)/xcheck.log

xcheck-netlist:
	@mkdir -p $(LOGS)
	SIMULATOR_RUN="$(SIMULATOR_RUN)" SIMULATOR_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  python3 tests/xcheck/run.py --netlist $(XCHECK_NETLIST) --work $(BUILD)/xcheck/netlist 2>&1 | tee $(LOGS)/xcheck_netlist.log

# Continuous integration
# The flow runs through the stitch stage, so that the checks see the cloned registers and the scan chains.
ci:
	$(MAKE) model-check
	signoff run signoff/cpt.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_ci
	$(MAKE) ROUTER_STRICT=1 stitch
	$(MAKE) ROUTER_STRICT=1 equiv
	$(MAKE) ROUTER_STRICT=1 early
	$(MAKE) ROUTER_STRICT=1 CHECK_STAGE=stitch check
	$(MAKE) xcheck bench-sim result-gate bench-lanes power-check
	@echo "ci: all steps passed"

# Sign-off
# make signoff builds release 1.4's layout and signs it off at both grades: the 1.248 GHz grade
# (cpt_fast.toml) and the 1.1232 GHz grade (cpt.toml), each run into a folder of its own, then runs every own
# check once on the same build. The own checks run also where a sign-off run fails, whose exit status is kept
# for the end. The clock report and the stream-path table read the first run's parasitics. SIGNOFF_ARGS can
# add --release or --record.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CONFIGS ?= signoff/cpt_fast.toml signoff/cpt.toml
SIGNOFF_OUT := build/signoff/$(notdir $(basename $(firstword $(SIGNOFF_CONFIGS))))
POWER_CHECK_DESIGN ?= $(DESIGN_JSON)
POWER_CHECK_ROOT ?= $(RTL_ROOT)

signoff: gds
	$(MAKE) signoff-run

signoff-run:
	@mkdir -p $(LOGS)
	rm -f $(LOGS)/signoff.status
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: $$config on $(BUILD)"; \
	  status=0; signoff run $$config -j $(SIGNOFF_JOBS) --out build/signoff/$$(basename $$config .toml) $(SIGNOFF_ARGS) || status=$$?; \
	  echo "$$config $$status" >> $(LOGS)/signoff.status; \
	done
	failed=""; \
	$(MAKE) model-check || failed="$$failed model-check"; \
	$(MAKE) CHECK_STAGE=final SIGNOFF_PARASITICS=$(abspath $(SIGNOFF_OUT))/parasitics check || failed="$$failed check"; \
	$(MAKE) scan-sim || failed="$$failed scan-sim"; \
	$(MAKE) xcheck xcheck-netlist || failed="$$failed xcheck"; \
	$(MAKE) bench-sim bench-lanes || failed="$$failed bench-sim"; \
	$(MAKE) DESIGN_JSON=$(POWER_CHECK_DESIGN) RTL_ROOT=$(POWER_CHECK_ROOT) power-check || failed="$$failed power-check"; \
	$(MAKE) result-gate || failed="$$failed result-gate"; \
	$(MAKE) views views-check || failed="$$failed views"; \
	echo "$$failed" > $(LOGS)/own_checks.status
	@! grep -v ' 0$$' $(LOGS)/signoff.status || { echo "signoff: a sign-off run failed"; exit 1; }
	@test -z "$$(cat $(LOGS)/own_checks.status)" || { echo "signoff: own checks failed:$$(cat $(LOGS)/own_checks.status)"; exit 1; }
	@echo "signoff: every sign-off run and every own check passed"

# Rebuild and sign off an earlier release from its commit
# The commit is exported into its own folder under build/, which runs its own make. A release's build never
# reads main's files, and the export holds no locked files beside it, so its sign-off has no lock to compare.
# make release-X runs that commit's whole make signoff: release 1.1's builds release 1.0's layout and applies
# ECO 1, release 1.2's builds its own layout, and release 1.3's builds release 1.2's layout and applies ECO 2.
# make release-1.1-views builds only the hand-off views that release 1.1's sign-off writes, those of the ECO 1
# layout.
RELEASE_COMMIT_1.1 := 662d4e6
RELEASE_COMMIT_1.2 := cca92b7
RELEASE_COMMIT_1.3 := f3a2f34
RELEASE_1_1 := $(RELEASE_COMMIT_1.1)
RELEASE_DIR := build/release-1.1
RELEASE_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make
RELEASE_ECO_BUILD := build/cpt_eco1
RELEASE_ECO_OPTIONS := BUILD=$(RELEASE_ECO_BUILD) DESIGN_JSON=$(RELEASE_ECO_BUILD)/design.json RTL_ROOT=$(RELEASE_ECO_BUILD)/src

# $(1) is the release
define export_release
	@git cat-file -e $(RELEASE_COMMIT_$(1))^{commit} || { echo "$@: commit $(RELEASE_COMMIT_$(1)) is not in this clone; fetch the whole history (git fetch --unshallow)"; exit 1; }
	rm -rf build/release-$(1)
	mkdir -p build/release-$(1)/build
	git archive $(RELEASE_COMMIT_$(1)) | tar -x -C build/release-$(1)
endef

release-1.1 release-1.2 release-1.3: release-%:
	$(call export_release,$*)
	@echo "release-$*: make signoff in build/release-$*, from commit $(RELEASE_COMMIT_$*)"
	cd build/release-$* && $(RELEASE_MAKE) signoff SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' 2>&1 | tee signoff.log

release-1.1-views:
	$(call export_release,1.1)
	@echo "release-1.1-views: make gds, eco1 and views in $(RELEASE_DIR), from commit $(RELEASE_1_1)"
	cd $(RELEASE_DIR) && { $(RELEASE_MAKE) gds && $(RELEASE_MAKE) eco1 && \
	  $(RELEASE_MAKE) $(RELEASE_ECO_OPTIONS) views; } 2>&1 | tee views.log

# Write the reference tables from release 1.1's views, as either target above left them
release-1.1-tables:
	python3 tests/views/release_tables.py --views $(RELEASE_DIR)/$(RELEASE_ECO_BUILD)/views --release 1.1 \
	  --commit $(RELEASE_1_1) --out $(VIEWS_REFERENCE)

# Release 1.3's layout and views alone, from its commit: release 1.2's layout, then ECO 2
RELEASE_1_3_DIR := build/release-1.3
RELEASE_1_3_ECO_OPTIONS := BUILD=build/cpt_eco2 DESIGN_JSON=build/cpt_eco2/design.json RTL_ROOT=build/cpt_eco2/src
release-1.3-views:
	$(call export_release,1.3)
	@echo "release-1.3-views: make gds, eco2 and views in $(RELEASE_1_3_DIR), from commit $(RELEASE_COMMIT_1.3)"
	cd $(RELEASE_1_3_DIR) && { $(RELEASE_MAKE) gds && $(RELEASE_MAKE) eco2 && \
	  $(RELEASE_MAKE) $(RELEASE_1_3_ECO_OPTIONS) views; } 2>&1 | tee views.log

# Tables of release 1.3's views, as make release-1.3 or release-1.3-views left them, for make liberty-diff
# LIBERTY_REFERENCE=build/release-1.3/tables. They are written into the build folder and are not committed.
RELEASE_1_3_TABLES := $(RELEASE_1_3_DIR)/tables
release-1.3-tables:
	@test -d $(RELEASE_1_3_ECO)/views || { echo "$@: no views in $(RELEASE_1_3_ECO); run make release-1.3-views first"; exit 1; }
	python3 tests/views/release_tables.py --views $(RELEASE_1_3_ECO)/views --release 1.3 \
	  --commit $(RELEASE_COMMIT_1.3) --out $(RELEASE_1_3_TABLES)

# Tables of release 1.2's views, as make release-1.2 left them, for comparing other views with
# They are written into the build folder and are not committed.
RELEASE_1_2_TABLES := build/release-1.2/tables
release-1.2-tables:
	@test -d build/release-1.2/build/cpt/views || { echo "$@: no views in build/release-1.2; run make release-1.2 first"; exit 1; }
	python3 tests/views/release_tables.py --views build/release-1.2/build/cpt/views --release 1.2 \
	  --commit $(RELEASE_COMMIT_1.2) --out $(RELEASE_1_2_TABLES)

clean:
	rm -rf $(BUILD)
