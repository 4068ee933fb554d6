# Eulachon-HARQ build: make LEVEL=harq_lane|harq_top [RUN=name] TARGET

LEVEL ?= harq_lane
RUN ?= base
LANE_RUN ?= base
RUN_DIR := build/$(LEVEL)/$(RUN)
LANE_DIR := build/harq_lane/$(LANE_RUN)
VIEW_DIR := build/harq_lane/view

export LEVEL
export RUN_DIR
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
SIGNOFF := signoff

RTL := $(wildcard rtl/*.sv)
TECH := build/tech/tech.tcl
CONFIG := flow/config/$(LEVEL).tcl $(TECH)

# Each stage appends its wall time to the run's times.txt
define timed
	@mkdir -p $(RUN_DIR)
	@start=$$(date +%s); $(1) || exit 1; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(RUN_DIR)/times.txt
endef

.PHONY: tech synth scan floorplan global-place place route-trial view \
	model ci-place check-floorplan early ci clean-run

# Technology setup
tech: $(TECH)

$(TECH): flow/tech/make_tech.tcl $(wildcard signoff/*.limits.toml)
	tclsh flow/tech/make_tech.tcl build/tech

# Stages
synth: $(RUN_DIR)/1_synth.v
scan: $(RUN_DIR)/2_scan.odb
floorplan: $(RUN_DIR)/4_pdn.odb
global-place: $(RUN_DIR)/5_global_place.odb
place: $(RUN_DIR)/6_place.odb

$(RUN_DIR)/1_synth.v: $(RTL) flow/stages/synth.tcl flow/abc_speed.script $(CONFIG)
	$(call timed,$(YOSYS) -l $(RUN_DIR)/1_synth.log -c flow/stages/synth.tcl)

$(RUN_DIR)/2_scan.odb: $(RUN_DIR)/1_synth.v flow/stages/scan.tcl
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/2_scan.log flow/stages/scan.tcl)

# The top is floorplanned around the placed lane's view
ifeq ($(LEVEL),harq_top)
FLOORPLAN_VIEW := $(VIEW_DIR)/harq_lane.lef
endif

$(RUN_DIR)/3_floorplan.odb: $(RUN_DIR)/2_scan.odb flow/stages/floorplan.tcl flow/plan/$(LEVEL).tcl $(FLOORPLAN_VIEW)
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/3_floorplan.log flow/stages/floorplan.tcl)

$(RUN_DIR)/4_pdn.odb: $(RUN_DIR)/3_floorplan.odb flow/stages/pdn.tcl
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/4_pdn.log flow/stages/pdn.tcl)

$(RUN_DIR)/5_global_place.odb: $(RUN_DIR)/4_pdn.odb flow/stages/global_place.tcl constraints/$(LEVEL)_func.sdc
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/5_global_place.log flow/stages/global_place.tcl)

$(RUN_DIR)/6_place.odb: $(RUN_DIR)/5_global_place.odb flow/stages/detail_place.tcl
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/6_place.log flow/stages/detail_place.tcl)

# Trial global route, for the floorplan comparison
route-trial: $(RUN_DIR)/5_global_place.odb
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/5_route_trial.log flow/stages/route_trial.tcl)

# Lane view for the top: abstract and SS Liberty from the placed lane
view: $(VIEW_DIR)/harq_lane.lef

$(VIEW_DIR)/harq_lane.lef: $(LANE_DIR)/6_place.odb flow/stages/view.tcl
	mkdir -p $(VIEW_DIR)
	for corner in SS TT FF; do \
	  LEVEL=harq_lane RUN_DIR=$(LANE_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner \
	    $(OPENROAD) -log $(VIEW_DIR)/view_$$corner.log flow/stages/view.tcl || exit 1; \
	done

ifeq ($(LEVEL),harq_top)
$(LANE_DIR)/6_place.odb:
	$(MAKE) LEVEL=harq_lane RUN=$(LANE_RUN) place
endif

# Protocol models, outside CI
model:
	sh models/check.sh

# CI: the lane through global placement, held to its constraints and plan
ci-place: $(RUN_DIR)/5_global_place.odb
	@status=0; \
	$(OPENROAD) -log $(RUN_DIR)/ci_checks.log scripts/ci_checks.tcl || status=1; \
	$(OPENROAD) -log $(RUN_DIR)/check_floorplan.log scripts/check_floorplan.tcl || status=1; \
	exit $$status

check-floorplan:
	$(OPENROAD) -log $(RUN_DIR)/check_floorplan.log scripts/check_floorplan.tcl

early:
	@status=0; \
	$(SIGNOFF) run signoff/harq_lane.toml --early build/harq_lane/$(RUN)/5_global_place.odb || status=1; \
	$(SIGNOFF) run signoff/harq_top.toml --early build/harq_top/$(RUN)/1_synth.v || status=1; \
	exit $$status

# Every step runs, and the target fails at the end if any step failed
ci:
	@status=0; \
	$(SIGNOFF) run signoff/harq_top.toml --only lock,design,bench || status=1; \
	$(SIGNOFF) run signoff/harq_lane.toml --only lock,design,bench || status=1; \
	$(MAKE) LEVEL=harq_lane RUN=ci ci-place || status=1; \
	$(MAKE) LEVEL=harq_top RUN=ci synth || status=1; \
	$(MAKE) RUN=ci early || status=1; \
	exit $$status

clean-run:
	rm -rf $(RUN_DIR)
