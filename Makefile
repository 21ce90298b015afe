################################################################################
# Makefile    Synthesis, floorplan, power grid and placement
################################################################################

SHELL            := /bin/bash
.SHELLFLAGS      := -eu -o pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:

export FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at one thread count, so it is fixed for each level.
# The top's detailed routing sets the length of a build, so the top takes 14.
export THREADS   := 8
TOP_THREADS      := 14
export FLOW_DIR  := flow
export SDC_DIR   := constraints
export LIB_DIR   := build/lib

BUILD            := build
LEVELS           := dvse_lane dvse_top
KIT_LIB_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES        := rtl/dvse_pkg.sv $(filter-out rtl/dvse_pkg.sv,$(sort $(wildcard rtl/*.sv)))

YOSYS            := yosys -q -l
OPENROAD          = THREADS=$(THREADS) openroad -exit -no_splash -threads $(THREADS) -log

$(BUILD)/dvse_top/% $(BUILD)/handoff/dvse_top/%: private THREADS := $(TOP_THREADS)

FINAL_VIEW_DIR   := $(BUILD)/dvse_lane/final_views
FINAL_CORNERS    := slow typical fast
FINAL_LANE_VIEWS := $(FINAL_VIEW_DIR)/dvse_lane.lef \
                    $(foreach corner,$(FINAL_CORNERS),$(FINAL_VIEW_DIR)/dvse_lane_$(corner).lib) \
                    $(foreach corner,slow fast,$(FINAL_VIEW_DIR)/dvse_lane_$(corner).insertion)
LANE_VIEWS       := $(BUILD)/dvse_lane/views/dvse_lane.lef \
                    $(BUILD)/dvse_lane/views/dvse_lane_slow.lib \
                    $(BUILD)/dvse_lane/views/dvse_lane_typical.lib \
                    $(BUILD)/dvse_lane/views/dvse_lane_fast.lib

.PHONY: all lane top lane-views top-synth ci-place check-floorplan reports images clean FORCE
all: lane top

# ==============================================================================
# Content stamps
# ==============================================================================
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds the inputs' hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "threads $(THREADS)$(STAMP_EXTRA)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

level_configs = flow/config/kit.tcl flow/config/$(1).tcl
# A level's clock steps belong to its clock tree stage alone.
level_scripts = $(filter-out flow/$(1).clock.tcl,$(wildcard flow/$(1).*.tcl))
# The top's views constraints are read by its hand-off alone, not its stages.
level_sdcs    = $(filter-out constraints/dvse_top.views.sdc,$(wildcard constraints/$(1).*.sdc))

# ==============================================================================
# Kit Liberty
# ==============================================================================
# Slow, typical and fast views of every flavour, unpacked at run time.
KIT_LIBS := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT, \
              $(foreach group,AO OA SIMPLE,asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_211120.lib) \
              asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
              asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gunzip -c $(KIT_LIB_DIR)/$*.lib.gz > $@; \
	else cp $(KIT_LIB_DIR)/$*.lib $@; fi

$(BUILD)/lib/.done: $(addprefix $(BUILD)/lib/,$(KIT_LIBS))
	touch $@

# ==============================================================================
# Synthesis
# ==============================================================================
$(BUILD)/%/.synth.hash: FORCE $(RTL_FILES) flow/synth.tcl $$(call level_configs,$$*) $(BUILD)/lib/.done
	$(stamp)

$(BUILD)/%/1_synth.v: $(BUILD)/%/.synth.hash
	@mkdir -p $(@D)/reports $(@D)/logs
	DESIGN=$* OUT_DIR=$(@D) RTL_FILES="$(RTL_FILES)" $(YOSYS) $(@D)/logs/1_synth.log -c flow/synth.tcl

# ==============================================================================
# Floorplan, power grid and placement
# ==============================================================================
STAGE_COMMON = flow/common.tcl $$(call level_configs,$$*) $$(call level_scripts,$$*) $(BUILD)/lib/.done

$(BUILD)/%/.floorplan.hash: FORCE $(BUILD)/%/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl \
    $(STAGE_COMMON)
	$(stamp)

$(BUILD)/%/.pdn.hash: FORCE $(BUILD)/%/2_floorplan.odb flow/pdn.tcl $(STAGE_COMMON)
	$(stamp)

$(BUILD)/%/.global_place.hash: FORCE $(BUILD)/%/3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl \
    $(STAGE_COMMON) $$(call level_sdcs,$$*)
	$(stamp)

$(BUILD)/%/.place.hash: FORCE $(BUILD)/%/4_1_global_place.odb flow/place.tcl \
    $(STAGE_COMMON) $$(call level_sdcs,$$*)
	$(stamp)

# The top reads the routed lane's abstract and timing views from its
# floorplan on, so that every stage and the sign-off see one lane.
$(BUILD)/dvse_top/.floorplan.hash $(BUILD)/dvse_top/.pdn.hash \
$(BUILD)/dvse_top/.global_place.hash $(BUILD)/dvse_top/.place.hash: $(FINAL_LANE_VIEWS)
$(BUILD)/dvse_top/2_floorplan.odb $(BUILD)/dvse_top/3_pdn.odb \
$(BUILD)/dvse_top/4_1_global_place.odb $(BUILD)/dvse_top/4_place.odb: export BLOCK_VIEWS = $(FINAL_VIEW_DIR)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/.floorplan.hash
	DESIGN=$* OUT_DIR=$(@D) $(OPENROAD) $(@D)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/.pdn.hash
	DESIGN=$* OUT_DIR=$(@D) $(OPENROAD) $(@D)/logs/3_pdn.log flow/pdn.tcl

$(BUILD)/%/4_1_global_place.odb: $(BUILD)/%/.global_place.hash
	DESIGN=$* OUT_DIR=$(@D) $(OPENROAD) $(@D)/logs/4_1_global_place.log flow/global_place.tcl

$(BUILD)/%/4_place.odb: $(BUILD)/%/.place.hash
	DESIGN=$* OUT_DIR=$(@D) $(OPENROAD) $(@D)/logs/4_place.log flow/place.tcl

# ==============================================================================
# Reports and pictures
# ==============================================================================
MODES := lockstep freerun

$(BUILD)/%/reports/timing.lockstep.rpt $(BUILD)/%/reports/timing.freerun.rpt: \
    $(BUILD)/%/4_place.odb flow/report_timing.tcl $$(call level_sdcs,$$*)
	@mkdir -p $(@D)
	for mode in $(MODES); do \
	  DESIGN=$* OUT_DIR=$(BUILD)/$* MODE=$$mode \
	    $(OPENROAD) $(BUILD)/$*/logs/report_timing_$$mode.log flow/report_timing.tcl; \
	done
$(BUILD)/dvse_top/reports/%.rpt: export BLOCK_VIEWS = $(FINAL_VIEW_DIR)

$(BUILD)/%/layout.png: $(BUILD)/%/4_place.odb flow/image.tcl flow/image.py
	DESIGN=$* OUT_DIR=$(BUILD)/$* $(OPENROAD) $(BUILD)/$*/logs/image.log flow/image.tcl
	klayout -b -r flow/image.py -rd def_file=$(BUILD)/$*/4_place.def \
	  -rd lefs="$$(cat $(BUILD)/$*/4_place.lefs)" -rd image=$@ -rd width=$(IMAGE_WIDTH_$*) -rd height=$(IMAGE_HEIGHT_$*)
$(BUILD)/dvse_top/layout.png: export BLOCK_VIEWS = $(FINAL_VIEW_DIR)

IMAGE_WIDTH_dvse_lane  := 400
IMAGE_HEIGHT_dvse_lane := 1200
IMAGE_WIDTH_dvse_top   := 1600
IMAGE_HEIGHT_dvse_top  := 800

# ==============================================================================
# Lane views
# ==============================================================================
# Each corner is written in a session of its own, so that no view takes
# another corner's clock-to-output.
$(BUILD)/dvse_lane/views/dvse_lane_%.lib: $(BUILD)/dvse_lane/4_place.odb flow/abstract.tcl \
    $$(call level_sdcs,dvse_lane) $(BUILD)/lib/.done
	@mkdir -p $(@D)
	DESIGN=dvse_lane OUT_DIR=$(BUILD)/dvse_lane CORNER=$* \
	  $(OPENROAD) $(BUILD)/dvse_lane/logs/views_$*.log flow/abstract.tcl

# The slow corner writes the abstract and the trial tree that the others read.
$(BUILD)/dvse_lane/views/dvse_lane_typical.lib $(BUILD)/dvse_lane/views/dvse_lane_fast.lib: \
    $(BUILD)/dvse_lane/views/dvse_lane_slow.lib
$(BUILD)/dvse_lane/views/dvse_lane.lef: $(BUILD)/dvse_lane/views/dvse_lane_slow.lib
	test -f $@

# ==============================================================================
# Targets
# ==============================================================================
lane: $(BUILD)/dvse_lane/4_place.odb $(BUILD)/dvse_lane/reports/timing.lockstep.rpt $(LANE_VIEWS)
top: $(BUILD)/dvse_top/4_place.odb $(BUILD)/dvse_top/reports/timing.lockstep.rpt
lane-views: $(LANE_VIEWS)
top-synth: $(BUILD)/dvse_top/1_synth.v
reports: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/timing.lockstep.rpt)
images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/layout.png)

# Lane through placement, then its constraint, macro and supply checks in
# every mode. The placed database is also the one the early sign-off reads.
ci-place: $(BUILD)/dvse_lane/4_place.odb
	status=0; \
	for mode in lockstep freerun shift; do \
	  DESIGN=dvse_lane OUT_DIR=$(BUILD)/dvse_lane MODE=$$mode STAGE=4_place \
	    $(OPENROAD) $(BUILD)/dvse_lane/logs/ci_check_$$mode.log flow/ci_check.tcl || status=1; \
	done; \
	exit $$status

check-floorplan: $(BUILD)/dvse_lane/4_1_global_place.odb
	@for level in $(LEVELS); do \
	  if [ -f $(BUILD)/$$level/4_1_global_place.odb ]; then \
	    DESIGN=$$level OUT_DIR=$(BUILD)/$$level $(OPENROAD) $(BUILD)/$$level/logs/check_floorplan.log \
	      scripts/check_floorplan.tcl || exit 1; \
	  fi; \
	done

# ==============================================================================
# Clock tree, routing and finishing
# ==============================================================================
include flow/backend.mk

# ==============================================================================
# Sign-off
# ==============================================================================
# Every level through GDS and its hand-off views, which sign-off compares with
# the committed ones, the sign-off command at each level, then the project's
# own checks. The lane's sign-off and the RTL checks run beside the top's
# build, and the top's netlist checks beside its sign-off, so that a rebuild
# from an empty build folder fits in one working day. Each step runs even
# when an earlier one fails, and the target fails if any did. Step logs and
# times are in build/signoff-steps. SIGNOFF_ARGS=--release gives the release.
SIGNOFF_ARGS  ?=
SIGNOFF_STEPS := $(BUILD)/signoff-steps

RTL_CHECKS = \
  "scripts/run_mux_sim.sh" \
  "scripts/reset_xcheck" \
  "scripts/mux_scan_proof.sh" \
  "scripts/mutant_proofs.sh"

LANE_CHECKS = \
  "scripts/scan_shift_sim $(BUILD)/dvse_lane/final.odb" \
  "python3 scripts/utilization.py $(BUILD)/dvse_lane/4_place.odb --min-utilization 56.5 --max-utilization 59.5 --min-aspect 2.9 --max-aspect 3.1"

TOP_CHECKS = \
  "scripts/scan_shift_sim $(BUILD)/dvse_top/final.odb --chains 40-47" \
  "python3 scripts/slvt_share.py $(BUILD)/dvse_top/final.v $(BUILD)/dvse_lane/final.v --top dvse_top" \
  "python3 scripts/utilization.py $(BUILD)/dvse_top/4_place.odb --min-utilization 50.5 --max-utilization 53.5 --min-aspect 0.48 --max-aspect 0.52"

# These read both levels' sign-off folders.
FLAT_CHECKS = \
  "scripts/flat_check.sh timing --jobs 4 --out $(BUILD)/flatcheck/timing" \
  "scripts/flat_check.sh clocks --jobs 2 --out $(BUILD)/flatcheck/clocks" \
  "scripts/gate_clocking.sh --jobs 2"

# One step: its command, log and time, and a line in the status file
define signoff_step
step() { \
  local name=$$1 start=$$(date +%s) result=PASS; \
  shift; \
  echo "=== $$name: $$*"; \
  "$$@" > $(SIGNOFF_STEPS)/$$name.log 2>&1 || result=FAIL; \
  echo "$$result  $$name  $$(( $$(date +%s) - start )) s  $$*" | tee -a $(SIGNOFF_STEPS)/status; \
}; \
checks() { \
  local group=$$1 count=0; \
  shift; \
  for check in "$$@"; do count=$$((count + 1)); step $$group-$$count $$check; done; \
}
endef

SIGNOFF       := signoff
LANE_TARGETS   = lane-final $(call handoff_files,dvse_lane)
TOP_TARGETS    = top-final handoff

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
	@$(MAKE) --no-print-directory $(BUILD)/lib/.done
	@$(signoff_step); \
	checks rtl $(RTL_CHECKS) & \
	step lane-build $(MAKE) --no-print-directory $(LANE_TARGETS); \
	{ step lane-signoff $(SIGNOFF) run signoff/dvse_lane.toml -j 4 --out $(BUILD)/signoff/dvse_lane $(SIGNOFF_ARGS); \
	  checks lane $(LANE_CHECKS); } & \
	step top-build $(MAKE) --no-print-directory $(TOP_TARGETS); \
	checks top $(TOP_CHECKS) & \
	step top-signoff $(SIGNOFF) run signoff/dvse_top.toml -j 6 --out $(BUILD)/signoff/dvse_top $(SIGNOFF_ARGS); \
	wait; \
	count=0; \
	for check in $(FLAT_CHECKS); do count=$$((count + 1)); step flat-$$count $$check & done; \
	wait; \
	echo "=== summary"; \
	sort -k2 $(SIGNOFF_STEPS)/status; \
	! grep -q '^FAIL' $(SIGNOFF_STEPS)/status

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:
