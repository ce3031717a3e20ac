include flow/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR = /tmp
# OUTLINE
# The cut revision lowers the north edge by a tenth of the free area and
# keeps every other edge, pin and macro of the base.
export REVISION ?= base
ifeq ($(filter base cut,$(REVISION)),)
$(error REVISION must be base or cut, not '$(REVISION)')
endif
revision_build_dir = build/vps$(if $(filter cut,$(1)),_cut)
revision_threads = $(if $(filter cut,$(1)),$(NUM_THREADS_CUT),$(NUM_THREADS_BASE))
export BUILD_DIR ?= $(call revision_build_dir,$(REVISION))
export NUM_THREADS ?= $(call revision_threads,$(REVISION))
# make signoff takes both revisions unless REVISION is given.
ifeq ($(origin REVISION),command line)
REVISIONS = $(REVISION)
else
REVISIONS = base cut
endif

TOP = vps
SIGNOFF_CONFIG = signoff/vps$(if $(filter cut,$(REVISION)),_cut).toml
ifndef RTL_FILES
RTL_FILES := $(shell jq -r '.files[]' design.json)
endif

# STAGES
# Each stage reads $(BUILD_DIR)/<previous stage>/vps.odb and writes
# $(BUILD_DIR)/<stage>/vps.odb; synthesis writes $(BUILD_DIR)/synth/vps.v.
# Scan flops are swapped in once the grid is built, and the chains are
# stitched by location once the cells are placed, and ordered again by
# leaf clock net once the tree is built. Stitching adds only connections,
# so the placement stays legal and the clock tree follows.
# Stage eco times the routed block on extracted parasitics, and repairs and
# reroutes only when it misses; otherwise it passes the database on. Stage
# drc routes again the nets that the last router's markers name.
STAGES = synth floorplan pdn scan_replace place scan_stitch cts groute route eco drc final

script_floorplan = flow/floorplan.tcl
script_pdn = flow/pdn.tcl
script_scan_replace = flow/scan_replace.tcl
script_place = flow/place.tcl
script_scan_stitch = flow/scan_stitch.tcl
script_cts = flow/cts.tcl
script_groute = flow/groute.tcl
script_route = flow/route.tcl
script_eco = flow/eco.tcl
script_drc = flow/drc.tcl
script_final = flow/finish.tcl

previous_floorplan = synth
previous_pdn = floorplan
previous_scan_replace = pdn
previous_place = scan_replace
previous_scan_stitch = place
previous_cts = scan_stitch
previous_groute = cts
previous_route = groute
previous_eco = route
previous_drc = eco
previous_final = drc

output_synth = $(BUILD_DIR)/synth/vps.v
$(foreach stage,$(filter-out synth,$(STAGES)),$(eval output_$(stage) = $(BUILD_DIR)/$(stage)/vps.odb))

# Every setting of flow/config.mk reaches every stage and check, and its
# value is part of every physical stage's stamp.
FLOW_VARS := $(shell sed -n 's/^\([A-Z_]*\) *?*=.*/\1/p' flow/config.mk)
export $(FLOW_VARS)
export CELL_MODELS = $(BUILD_DIR)/cell_models

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates,
# because CI and every new checkout lay the files anew. The stamp is
# rewritten only when its digest changes, and the previous stage's stamp is
# one of the inputs, so a change runs on down the flow.
extra_inputs_eco = flow/extract.tcl flow/eco_round.tcl flow/eco_route.tcl flow/clock_slew.tcl flow/port_registers.tcl
# Settings that only one stage reads join that stage's stamp alone.
ECO_ROUNDS ?= 2
export ECO_ROUNDS
stage_vars_eco = ECO_ROUNDS
extra_inputs_cts = flow/port_registers.tcl flow/scan_reorder.tcl
stage_vars_floorplan = REVISION
COMMON_INPUTS = flow/config.mk $(SDC_FUNC) $(SDC_SHIFT) $(wildcard flow/common.tcl)
inputs_synth = flow/synth.tcl flow/config.mk $(RTL_FILES)
inputs_stage = $(script_$(1)) $(extra_inputs_$(1)) $(COMMON_INPUTS) $(BUILD_DIR)/$(previous_$(1))/inputs.sha

TOOLS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

# ONE ROUTER AT A TIME
# A detailed route peaks near 31 GB and an eco round's router near 19 GB on
# this 48 GB machine, so stage route and stage eco's router sessions of both
# revisions take one lock, in the folder above the build folders.
export ROUTE_LOCK ?= $(dir $(BUILD_DIR))router.lock
lock_route = flock $(ROUTE_LOCK)
lock_drc = $(lock_route)

define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOLS) $(3)"; sha256sum $(2); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(BUILD_DIR)/synth/inputs.sha: FORCE
	$(call stamp,synth,$(inputs_synth),depth=$(DESC_DEPTH))

$(BUILD_DIR)/synth/vps.v: $(BUILD_DIR)/synth/inputs.sha
	@echo "synth: yosys flow/synth.tcl, log in $(BUILD_DIR)/synth/log.txt"
	@TOP=$(TOP) RTL_FILES="$(RTL_FILES)" \
	  yosys -c flow/synth.tcl -l $(BUILD_DIR)/synth/log.txt > /dev/null \
	  || { tail -20 $(BUILD_DIR)/synth/log.txt; exit 1; }
	@cat $(BUILD_DIR)/synth/cells_by_module.rpt

# PHYSICAL STAGES
define physical_stage
$(BUILD_DIR)/$(1)/inputs.sha: $(BUILD_DIR)/$(previous_$(1))/inputs.sha FORCE
	$$(call stamp,$(1),$(call inputs_stage,$(1)),$(foreach name,$(FLOW_VARS) NUM_THREADS $(stage_vars_$(1)),$(name)=$($(name))))

$(BUILD_DIR)/$(1)/vps.odb: $(BUILD_DIR)/$(1)/inputs.sha | $(output_$(previous_$(1)))
	@echo "$(1): openroad $(script_$(1)), log in $(BUILD_DIR)/$(1)/log.txt"
	@STAGE=$(1) $(lock_$(1)) openroad -exit -no_init -no_splash -threads $$(NUM_THREADS) \
	  -log $(BUILD_DIR)/$(1)/log.txt $(script_$(1)) > /dev/null \
	  || { tail -20 $(BUILD_DIR)/$(1)/log.txt; exit 1; }
	@test -s $$@
endef
$(foreach stage,$(filter-out synth,$(STAGES)),$(eval $(call physical_stage,$(stage))))

synth: $(BUILD_DIR)/synth/vps.v
$(filter-out synth,$(STAGES)): %: $(BUILD_DIR)/%/vps.odb
.PHONY: $(STAGES)

# OWN CHECKS
STITCHED_DB = $(BUILD_DIR)/scan_stitch/vps.odb
FINAL_DB = $(BUILD_DIR)/final/vps.odb

check_placed: scan_stitch
	DB=$(STITCHED_DB) SDC=$(SDC_FUNC) openroad -exit -no_init -no_splash \
	  -threads $(NUM_THREADS) scripts/check_placed.tcl

FLOORPLAN_DB = $(STITCHED_DB)
SCAN_NETLIST = $(BUILD_DIR)/scan_stitch/vps.v
SCAN_CHAIN_LIST = $(BUILD_DIR)/scan_stitch/chains.txt
SCAN_WORK = $(BUILD_DIR)/scan_shift
check_floorplan: scan_stitch
	openroad -python -exit -no_init -no_splash \
	  scripts/check_floorplan.py $(FLOORPLAN_DB) flow/config.mk

check_scan_shift: scan_stitch
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_WORK)

RESET_NETLIST = $(BUILD_DIR)/synth/vps.v
RESET_WORK = $(BUILD_DIR)/reset_x
check_reset_x: synth
	scripts/reset_x.sh $(RESET_NETLIST) $(RESET_WORK)

# Cut pins against the base
BASE_DB ?= build/vps/final/vps.odb
CUT_DB ?= build/vps_cut/final/vps.odb
compare_pins:
	openroad -python -exit -no_init -no_splash scripts/compare_pins.py $(BASE_DB) $(CUT_DB)

SPREAD_DB = $(BUILD_DIR)/cts/vps.odb
SPREAD_SPEF =
clock_spread: cts
	DB=$(SPREAD_DB) SPEF=$(SPREAD_SPEF) REPORT=$(dir $(SPREAD_DB))clock_spread.rpt \
	  openroad -exit -no_init -no_splash -threads $(NUM_THREADS) scripts/clock_spread.tcl

# Each own check must reject its bad inputs in tests/cases.
check_bad_inputs: check_scan_shift
	scripts/check_bad_inputs.sh $(STITCHED_DB) $(BUILD_DIR)/bad_inputs $(SCAN_WORK)

# VERIFICATION
model:
	$(MAKE) -C model

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff-bench

throughput:
	scripts/throughput.sh

# CI
# The bench and the reset simulation run beside the flow, and then the checks
# of the stitched design. A failure stops nothing else, and the checks run
# only on a stitched design that is newer than its inputs. An own check's
# finding that signoff/pending lists keeps CI open instead of failing it.
# Placement is not timing driven here, to keep CI short.
# The cut is taken only to its floorplan, which already holds its outline,
# taps and pins. Placing it too would add a second placement of about
# 15 minutes to every run.
CUT_DIR ?= build/vps_cut
ci: export PLACE_TIMING_DRIVEN = 0
ci:
	@status=0; \
	$(MAKE) --output-sync=target -j 4 -k ci_bench check_reset_x scan_stitch check_early_cut || status=1; \
	if [[ $(STITCHED_DB) -nt $(BUILD_DIR)/scan_stitch/inputs.sha ]]; then \
	  $(MAKE) check_early || status=1; \
	  scripts/ci_checks.sh check_placed check_floorplan check_scan_shift || status=1; \
	  $(MAKE) check_bad_inputs || status=1; \
	else \
	  echo "ci: the flow did not reach a stitched design"; status=1; \
	fi; \
	BASE_DB=$(BUILD_DIR)/floorplan/vps.odb CUT_DB=$(CUT_DIR)/floorplan/vps.odb \
	  scripts/ci_checks.sh compare_pins check_cut_outline || status=1; \
	exit $$status

ci_bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci

check_early: scan_stitch
	signoff run $(SIGNOFF_CONFIG) --early $(STITCHED_DB) --out build/signoff-early

check_early_cut:
	$(MAKE) floorplan REVISION=cut BUILD_DIR=$(CUT_DIR)
	signoff run signoff/vps_cut.toml -D build=$(CUT_DIR) --early $(CUT_DIR)/floorplan/vps.odb \
	  --out build/signoff-early-cut

check_cut_outline:
	REVISION=cut STAGE=floorplan openroad -python -exit -no_init -no_splash \
	  scripts/check_floorplan.py $(CUT_DIR)/floorplan/vps.odb flow/config.mk

# SIGN-OFF
# Every part runs, and the target fails at the end if any part failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv. signoff reads the build
# folder that make writes, and reports in a folder named after it.
# The cut is judged against the base's netlist and final database in
# BASE_DIR. This target reads them and does not build them, to avoid two
# runs building the base at once.
SIGNOFF_ARGS ?=
BASE_DIR ?= build/vps
signoff_vars = -D build=$(BUILD_DIR) $(if $(filter cut,$(REVISION)),-D base=$(BASE_DIR))
# make signoff builds the final database and the views of each revision in
# REVISIONS side by side (the routers take turns), and then signs them off
# side by side. The cut's sign-off reads the base's final database. Each
# sign-off takes its revision's thread count: in run full-11 the two, each
# on every core, took the 47 GB machine out of memory and the cut's was
# killed.
signoff:
	@status=0; \
	$(MAKE) -j 2 -k --output-sync=line $(foreach revision,$(REVISIONS),views_$(revision)) || status=1; \
	$(MAKE) -j 2 -k --output-sync=line $(foreach revision,$(REVISIONS),signoff_$(revision)) || status=1; \
	exit $$status

# The build folder and thread count are named here, since the parent
# exports its own.
revision_vars = REVISION=$(1) BUILD_DIR=$(call revision_build_dir,$(1)) NUM_THREADS=$(call revision_threads,$(1))
views_%:
	$(MAKE) final handoff $(call revision_vars,$*)

signoff_%:
	$(MAKE) signoff_revision $(call revision_vars,$*)

signoff_revision: final handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(signoff_vars) -j $(NUM_THREADS) --out build/signoff/$(notdir $(BUILD_DIR)) \
	  $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check_placed STITCHED_DB=$(FINAL_DB) || status=1; \
	$(MAKE) check_floorplan FLOORPLAN_DB=$(FINAL_DB) || status=1; \
	$(MAKE) check_scan_shift SCAN_NETLIST=$(BUILD_DIR)/final/vps.v SCAN_CHAIN_LIST=$(BUILD_DIR)/cts/chains.txt \
	  SCAN_WORK=$(BUILD_DIR)/scan_shift_final \
	  || status=1; \
	$(MAKE) check_reset_x RESET_NETLIST=$(BUILD_DIR)/final/vps.v RESET_WORK=$(BUILD_DIR)/reset_x_final \
	  || status=1; \
	$(MAKE) clock_spread SPREAD_DB=$(FINAL_DB) SPREAD_SPEF=$(HANDOFF)/vps.spef || status=1; \
	$(MAKE) port_slacks || status=1; \
	$(if $(filter cut,$(REVISION)),$(MAKE) compare_pins BASE_DB=$(BASE_DIR)/final/vps.odb CUT_DB=$(FINAL_DB) || status=1;) \
	exit $$status

# HAND-OFF VIEWS
HANDOFF = $(BUILD_DIR)/handoff

# Worst port slacks by interface for the integration notes: setup at SS and
# hold at FF, each in a session with one corner loaded.
port_slacks: $(HANDOFF)/port_slacks_setup.txt $(HANDOFF)/port_slacks_hold.txt
$(HANDOFF)/port_slacks_setup.txt: $(HANDOFF)/vps.spef scripts/port_slacks.tcl
	DB=$(FINAL_DB) SPEF=$(HANDOFF)/vps.spef CORNER=slow CHECK=max REPORT=$@ \
	  openroad -exit -no_init -no_splash -threads $(NUM_THREADS) scripts/port_slacks.tcl > $(@:.txt=.log)
$(HANDOFF)/port_slacks_hold.txt: $(HANDOFF)/vps.spef scripts/port_slacks.tcl
	DB=$(FINAL_DB) SPEF=$(HANDOFF)/vps.spef CORNER=fast CHECK=min REPORT=$@ \
	  openroad -exit -no_init -no_splash -threads $(NUM_THREADS) scripts/port_slacks.tcl > $(@:.txt=.log)

# Worst slack of the crossings between clk and clk_axi in functional mode,
# and of the paths from scan_en in shift mode, at SS and FF, one corner a
# session, on the final database with the parasitics that sign-off
# extracted for that corner (SS.spef, FF.spef). It reads what make signoff
# has built and builds nothing, and stops if a file is missing.
MODE_PATHS = $(HANDOFF)/mode_paths
SIGNOFF_PARASITICS ?= build/signoff/$(notdir $(BUILD_DIR))/parasitics
mode_paths:
	@for file in $(FINAL_DB) $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef; do \
	  test -f $$file || { echo "mode_paths: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(MODE_PATHS)
	for corner in slow fast; do \
	  spef=$(SIGNOFF_PARASITICS)/$$([[ $$corner == slow ]] && echo SS || echo FF).spef; \
	  for groups in crossings scan_en; do \
	    sdc=$$([[ $$groups == crossings ]] && echo $(SDC_FUNC) || echo $(SDC_SHIFT)); \
	    DB=$(FINAL_DB) SPEF=$$spef CORNER=$$corner SDC=$$sdc PATH_GROUPS=$$groups \
	      REPORT=$(MODE_PATHS)/$${groups}_$$corner.txt \
	      openroad -exit -no_init -no_splash -threads $(NUM_THREADS) scripts/mode_paths.tcl \
	      > $(MODE_PATHS)/$${groups}_$$corner.log; \
	    cat $(MODE_PATHS)/$${groups}_$$corner.txt; \
	  done; \
	done

handoff: $(HANDOFF)/vps.gds $(HANDOFF)/vps.lef $(HANDOFF)/vps.v $(HANDOFF)/vps.spef \
  $(HANDOFF)/vps.sdc $(HANDOFF)/vps_shift.sdc $(foreach corner,slow typical fast,$(HANDOFF)/vps_$(corner).lib)

$(HANDOFF)/vps.gds: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final/vps.gds $@

$(HANDOFF)/vps.lef $(HANDOFF)/vps.v $(HANDOFF)/vps.spef $(HANDOFF)/vps.sdc \
  $(HANDOFF)/vps_shift.sdc &: $(FINAL_DB) flow/handoff.tcl
	@mkdir -p $(@D)
	VIEW=layout openroad -exit -no_init -no_splash -threads $(NUM_THREADS) \
	  -log $(HANDOFF)/layout.log flow/handoff.tcl > /dev/null
	VIEW=shift openroad -exit -no_init -no_splash -threads $(NUM_THREADS) \
	  -log $(HANDOFF)/shift.log flow/handoff.tcl > /dev/null

# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
$(HANDOFF)/vps_%.lib: $(HANDOFF)/vps.spef flow/handoff.tcl
	VIEW=timing CORNER=$* openroad -exit -no_init -no_splash -threads $(NUM_THREADS) \
	  -log $(HANDOFF)/timing_$*.log flow/handoff.tcl > /dev/null

.PHONY: mode_paths port_slacks ci_bench check_early check_early_cut check_placed check_floorplan check_cut_outline check_scan_shift check_reset_x compare_pins clock_spread check_bad_inputs model bench throughput ci signoff signoff_revision handoff

# PICTURES
FINAL_DEF ?= $(BUILD_DIR)/final/vps.def

pictures:
	@test -n "$(PYTHON_EXE)" || { echo "pictures: PYTHON_EXE is not set"; exit 1; }
	@mkdir -p runs
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DEF) runs/layout.png
	python3 scripts/congestion_picture.py $(FINAL_DEF) runs/congestion.png > runs/congestion.txt \
	  || { rm -f runs/congestion.txt; exit 1; }
	@cat runs/congestion.txt

.PHONY: pictures
