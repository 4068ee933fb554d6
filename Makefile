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
PYTHON_EXE ?= python3

# A working checkout may make build/ a link to a folder under /var/cache by
# hand, so that its runs outlive the work tree. CI and the release run start
# from an empty build/ of their own.
$(shell mkdir -p build)

RTL := $(sort $(wildcard rtl/*.sv))
TECH := build/tech/tech.tcl
SDC_FUNC := constraints/$(LEVEL)_func.sdc /opt/signoff/sdc.tcl

# Each stage prints its wall time and appends it to the run's times.txt
define timed
	@mkdir -p $(RUN_DIR)
	@start=$$(date +%s); $(1) || exit 1; \
	echo "$(RUN_DIR)/$(notdir $@) $$(( $$(date +%s) - start )) s" | tee -a $(RUN_DIR)/times.txt
endef

# Input stamps
# A stage reruns when the content of its inputs changes, never on a file date
# alone, because a new checkout dates every file anew while build/ is kept. A
# stamp holds the hash of each input file and the settings that the stage
# reads, and is rewritten only when that text differs, so its date moves only
# then. Stages of one run still follow each other by date inside build/.
define stamp
	@mkdir -p $(@D); new=$@.$$$$; \
	{ sha256sum $(1) && tclsh flow/settings.tcl $(or $(3),$(LEVEL)) $(2); } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

.PHONY: tech synth scan floorplan global-place place route-trial view picture \
	model ci-place check-floorplan early early-lane early-top ci clean-run FORCE

# Technology setup
tech: $(TECH)

build/tech/tech.stamp: FORCE
	@mkdir -p $(@D); new=$@.$$$$; \
	{ sha256sum flow/tech/make_tech.tcl signoff/*.limits.toml && echo "kit $(FLOW_HOME)"; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi

$(TECH): build/tech/tech.stamp
	tclsh flow/tech/make_tech.tcl build/tech

# Stages
synth: $(RUN_DIR)/1_synth.v
scan: $(RUN_DIR)/2_scan.odb
floorplan: $(RUN_DIR)/4_pdn.odb
global-place: $(RUN_DIR)/5_global_place.odb
place: $(RUN_DIR)/6_place.odb

$(RUN_DIR)/1_synth.stamp: FORCE | $(TECH)
	$(call stamp,$(RTL) flow/stages/synth.tcl flow/abc_speed.script,design synth)

$(RUN_DIR)/1_synth.v: $(RUN_DIR)/1_synth.stamp $(TECH)
	$(call timed,$(YOSYS) -l $(RUN_DIR)/1_synth.log -c flow/stages/synth.tcl)

$(RUN_DIR)/2_scan.stamp: FORCE | $(TECH)
	$(call stamp,flow/stages/scan.tcl flow/stages/common.tcl,design scan)

$(RUN_DIR)/2_scan.odb: $(RUN_DIR)/2_scan.stamp $(RUN_DIR)/1_synth.v
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/2_scan.log flow/stages/scan.tcl)

# The top is floorplanned around the placed lane's view
ifeq ($(LEVEL),harq_top)
FLOORPLAN_VIEW := $(VIEW_DIR)/harq_lane.lef
endif

$(RUN_DIR)/3_floorplan.stamp: FORCE | $(TECH)
	$(call stamp,flow/stages/floorplan.tcl flow/plan/$(LEVEL).tcl flow/stages/common.tcl,design floorplan)

$(RUN_DIR)/3_floorplan.odb: $(RUN_DIR)/3_floorplan.stamp $(RUN_DIR)/2_scan.odb $(FLOORPLAN_VIEW)
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/3_floorplan.log flow/stages/floorplan.tcl)

$(RUN_DIR)/4_pdn.stamp: FORCE | $(TECH)
	$(call stamp,flow/stages/pdn.tcl flow/stages/common.tcl,design floorplan pdn)

$(RUN_DIR)/4_pdn.odb: $(RUN_DIR)/4_pdn.stamp $(RUN_DIR)/3_floorplan.odb
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/4_pdn.log flow/stages/pdn.tcl)

$(RUN_DIR)/5_global_place.stamp: FORCE | $(TECH)
	$(call stamp,flow/stages/global_place.tcl flow/stages/stitch.tcl flow/stages/common.tcl $(SDC_FUNC),design scan place)

$(RUN_DIR)/5_global_place.odb: $(RUN_DIR)/5_global_place.stamp $(RUN_DIR)/4_pdn.odb
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/5_global_place.log flow/stages/global_place.tcl)

$(RUN_DIR)/6_place.stamp: FORCE | $(TECH)
	$(call stamp,flow/stages/detail_place.tcl flow/stages/common.tcl $(SDC_FUNC),design place stage_margin)

$(RUN_DIR)/6_place.odb: $(RUN_DIR)/6_place.stamp $(RUN_DIR)/5_global_place.odb
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/6_place.log flow/stages/detail_place.tcl)

# Trial global route, for the floorplan comparison
route-trial: $(RUN_DIR)/5_global_place.odb
	$(call timed,$(OPENROAD) -log $(RUN_DIR)/5_route_trial.log flow/stages/route_trial.tcl)

# Lane view for the top: abstract and Liberty per corner from the placed lane
view: $(VIEW_DIR)/harq_lane.lef

$(VIEW_DIR)/view.stamp: FORCE | $(TECH)
	$(call stamp,flow/stages/view.tcl flow/stages/common.tcl constraints/harq_lane_func.sdc /opt/signoff/sdc.tcl,design,harq_lane)

$(VIEW_DIR)/harq_lane.lef: $(VIEW_DIR)/view.stamp $(LANE_DIR)/6_place.odb
	for corner in SS TT FF; do \
	  LEVEL=harq_lane RUN_DIR=$(LANE_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner \
	    $(OPENROAD) -log $(VIEW_DIR)/view_$$corner.log flow/stages/view.tcl || exit 1; \
	done

# The top takes the lane as last placed, and builds it only when it is
# missing. A lane whose inputs changed is rebuilt by its own make, because a
# lane run takes half an hour.
ifeq ($(LEVEL),harq_top)
$(LANE_DIR)/6_place.odb:
	$(MAKE) LEVEL=harq_lane RUN=$(LANE_RUN) place
endif

# Picture of the placed level for runs/, at most 1000 pixels wide
picture:
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) \
	  $(OPENROAD) -log $(RUN_DIR)/picture.log scripts/picture.tcl
	$(PYTHON_EXE) scripts/shrink_png.py $(RUN_DIR)/6_place_full.png runs/$(LEVEL)_$(RUN).png 1000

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
	$(MAKE) early-lane || status=1; \
	$(MAKE) early-top || status=1; \
	exit $$status

early-lane:
	$(SIGNOFF) run signoff/harq_lane.toml --early build/harq_lane/$(RUN)/5_global_place.odb

early-top:
	$(SIGNOFF) run signoff/harq_top.toml --early build/harq_top/$(RUN)/1_synth.v

# Every step runs, and the target fails at the end if any step failed. The
# lane's placement spends most of its time in one thread, so it runs beside
# the bench and the top's synthesis, and its log is printed when it is done.
ci:
	@$(MAKE) tech
	@mkdir -p build/harq_lane/ci; \
	status=0; \
	$(MAKE) LEVEL=harq_lane RUN=ci ci-place > build/harq_lane/ci/ci-place.out 2>&1 & lane=$$!; \
	$(SIGNOFF) run signoff/harq_top.toml --only lock,design,bench || status=1; \
	$(SIGNOFF) run signoff/harq_lane.toml --only lock,design,bench || status=1; \
	$(MAKE) LEVEL=harq_top RUN=ci synth || status=1; \
	$(MAKE) RUN=ci early-top || status=1; \
	wait $$lane || status=1; \
	cat build/harq_lane/ci/ci-place.out; \
	$(MAKE) RUN=ci early-lane || status=1; \
	exit $$status

clean-run:
	rm -rf $(RUN_DIR)
