################################################################################
# backend.mk    Clock tree, routing, finishing, GDS and final views
################################################################################

KLAYOUT          := klayout -b
KIT_DIR          := $(FLOW_HOME)/platforms/asap7
KIT_GDS          := $(foreach flavour,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LYT          := $(KIT_DIR)/KLayout/asap7.lyt

.PHONY: lane-final top-final lane-final-views backend-reports

# ==============================================================================
# Stage inputs
# ==============================================================================
BACKEND_COMMON = flow/common.tcl flow/backend_common.tcl $$(call level_configs,$$*) \
                 flow/config/$$*.backend.tcl $$(call level_sdcs,$$*)

$(BUILD)/%/.cts.hash: FORCE $(BUILD)/%/4_place.odb flow/cts.tcl flow/mode_hold.tcl $(BACKEND_COMMON)
	$(stamp)

$(BUILD)/%/.global_route.hash: FORCE $(BUILD)/%/5_cts.odb flow/global_route.tcl flow/mode_hold.tcl \
    $(BACKEND_COMMON)
	$(stamp)

$(BUILD)/%/.detail_route.hash: FORCE $(BUILD)/%/6_1_global_route.odb flow/detail_route.tcl $(BACKEND_COMMON)
	$(stamp)

# The sessions are part of the stage's inputs.
$(BUILD)/%/.eco.hash: private STAMP_EXTRA = , eco sessions $(ECO_SESSIONS), guide copies $(ECO_GUIDE_COPIES), constraints $(ECO_SDC_ORDER)
$(BUILD)/%/.eco.hash: FORCE $(BUILD)/%/6_route.odb flow/eco.tcl $(BACKEND_COMMON)
	$(stamp)

$(BUILD)/%/.finish.hash: FORCE $(BUILD)/%/6_eco.odb flow/finish.tcl $(BACKEND_COMMON)
	$(stamp)

$(BUILD)/%/.gds.hash: FORCE $(BUILD)/%/final.odb flow/gds.py
	$(stamp)

# The top's tree adds the lane trunks and its own clock steps.
$(BUILD)/dvse_top/.cts.hash: flow/clock_trunks.tcl $(wildcard flow/dvse_top.clock.tcl)

# The top is timed and streamed with the routed lane.
$(BUILD)/dvse_top/.cts.hash $(BUILD)/dvse_top/.global_route.hash \
$(BUILD)/dvse_top/.detail_route.hash $(BUILD)/dvse_top/.eco.hash \
$(BUILD)/dvse_top/.finish.hash: $(FINAL_LANE_VIEWS)
$(BUILD)/dvse_top/.gds.hash: $(BUILD)/dvse_lane/final.gds

$(BUILD)/dvse_top/5_cts.odb $(BUILD)/dvse_top/6_1_global_route.odb $(BUILD)/dvse_top/6_route.odb \
$(BUILD)/dvse_top/6_eco.odb $(BUILD)/dvse_top/final.odb $(BUILD)/dvse_top/final.gds $(BUILD)/dvse_top/final.png: \
  export BLOCK_VIEWS = $(FINAL_VIEW_DIR)

# ==============================================================================
# Clock tree and routing
# ==============================================================================
# Setup is repaired in the main mode with the stage, then design rules and
# hold in each mode and corner, one session each (MODE:CORNER).
HOLD_SESSIONS := lockstep:fast lockstep:slow shift:fast shift:slow freerun:fast freerun:slow

define mode_hold
	from=$(1); for session in $(HOLD_SESSIONS); do \
	  IFS=: read -r mode corner <<< "$$session"; \
	  DESIGN=$* OUT_DIR=$(@D) MODE=$$mode CORNER=$$corner FROM=$$from TO=$(2)_$${mode}_$$corner \
	    $(OPENROAD) $(@D)/logs/$(2)_$${mode}_$$corner.log flow/mode_hold.tcl; \
	  from=$(2)_$${mode}_$$corner; \
	done; cp $(@D)/$$from.odb $@
endef

# The top's shift paths are the scan paths that lockstep times as well, and
# its hold misses move again with each routing step, so before detailed
# routing the top repairs only the main mode at the fast corner and leaves
# the other modes to the routed repair.
$(BUILD)/dvse_top/5_cts.odb:            HOLD_SESSIONS := lockstep:fast
$(BUILD)/dvse_top/6_1_global_route.odb: HOLD_SESSIONS := lockstep:fast

$(BUILD)/%/5_cts.odb: $(BUILD)/%/.cts.hash
	DESIGN=$* OUT_DIR=$(@D) $(OPENROAD) $(@D)/logs/5_1_cts.log flow/cts.tcl
	$(call mode_hold,5_1_cts,5_2_cts)

$(BUILD)/%/6_1_global_route.odb: $(BUILD)/%/.global_route.hash
	DESIGN=$* OUT_DIR=$(@D) $(OPENROAD) $(@D)/logs/6_1_1_global_route.log flow/global_route.tcl
	$(call mode_hold,6_1_1_global_route,6_1_2_global_route)

$(BUILD)/%/6_route.odb: $(BUILD)/%/.detail_route.hash
	DESIGN=$* OUT_DIR=$(@D) $(OPENROAD) $(@D)/logs/6_route.log flow/detail_route.tcl

# ==============================================================================
# Routed repair
# ==============================================================================
# The last misses are repaired on the routed level, one mode and corner a
# session (MODE:CORNER:REPAIRS), each session routing what it changed
# globally, and a last session routes the level in detail. The hold
# sessions' buffers at the lane's inputs cost setup at SS, which they do not
# see (run r22: lane_rst -15.6 ps in lockstep, rec_ready -2.8 ps in
# freerun), so setup is repaired again in both modes at SS before routing,
# with a design repair that leaves 15% of the slew limit free (run r25: 19
# pins at up to 328.6 ps against 320 after the plain repair).
ECO_SESSIONS := lockstep:slow:design+setup+hold lockstep:fast:hold freerun:fast:hold \
                lockstep:slow:design_margin+setup freerun:slow:setup lockstep:slow:route

# The top also misses hold at the typical corner across its lane boundary
# (run r10), and in shift, where scan_clk reaches the APB registers some
# 350 ps before the core registers, on the functional paths between them
# and at the APB outputs (run r11). Its design repair leaves a margin, and
# its clock leaves are balanced on the extracted wires first.
#
# The top's repair ends with the slow corner's design and setup repair,
# since the hold sessions' buffers cost setup at SS, which they do not see
# (run r13: -38.3 ps after +1.3 in the first session), and a detailed
# routing of the whole level. The hold sessions keep 15 ps, since the last
# detailed routing took up to 17 ps of hold at FF from what the estimates
# of the changed nets had read (run r13), and the lane's timing view
# understates hold at its inputs by some 12 ps against flat timing (run
# r15: -2.2 ps flat at cfg_wdata).
#
# Ahead of them, the core_clk trunk's nets get new global routes on M6 and
# M7 (run r19), and the first session's clock repair balances the top to
# the lanes on the extracted wires. The shift session at SS delays scan_clk
# to the APB registers (scan_clock).
#
# The first round's last detailed routing moved the AXI4-Stream input paths
# by some 26 ps of setup and two slews over the limit (run r19's sign-off),
# so a second round repairs on the routed wires of the first, where only
# the few nets that it changes are routed again. Its clock repair balances
# the leaves again on those wires.
#
# The resizer's hold repair leaves an endpoint now and then that it tried
# and restored (run r29: a scan hop into bank pair 7's read registers at
# -4.8 ps at FF through three hold sessions), so the second round's last
# sessions before the routing buffer such pins one by one
# (flow/pin_hold.tcl, REPAIRS=pin_holdN).
#
# The second round's clock repair puts the delay of a clock gate's leaves
# ahead of the gate, and the bank SRAMs, clocked at the gate's input, stay
# early: in run r29 they arrived from 428.8 ps at SS against registers up
# to 543.6 ps, and core_clk spread over 114.7 ps across both levels. A
# session after it delays each SRAM clock pin to 40 ps before the lanes'
# mean register arrival (flow/sram_clock.tcl), ahead of the hold sessions.
TOP_ECO_ROUND_0  := lockstep:slow:trunk
TOP_ECO_ROUND_1  := lockstep:slow:clock+design_margin+setup+hold lockstep:fast:hold15 lockstep:typical:hold15 \
                    freerun:fast:hold15 shift:slow:scan_clock+hold15 shift:fast:hold15 \
                    lockstep:slow:design_margin+setup lockstep:slow:route
TOP_ECO_ROUND_2  := lockstep:slow:clock+design_margin+setup lockstep:slow:sram_clock \
                    lockstep:fast:hold15 lockstep:typical:hold15 \
                    freerun:fast:hold15 shift:slow:hold15 shift:fast:hold15 \
                    lockstep:slow:design_margin+setup \
                    lockstep:fast:pin_hold15 freerun:fast:pin_hold15 shift:fast:pin_hold15 \
                    lockstep:slow:route
# The second round's hold sessions buffer the AXI4-Stream inputs on nets
# that they estimate from global routes, which read them faster than the
# detailed routing then makes them: run r29's last setup session read +4.6
# ps and sign-off -17.4 ps on s_axis_tdata[57], whose hold at FF rose from
# +21.0 ps to +37.5 ps. A third round, on the second's routed wires,
# buffers the register pins that the routing left short of the hold
# margin (run r32's first try: 114 pins at FF, most of them scan inputs),
# then surveys the hold buffers at FF and takes off those that setup-short
# paths carry at their head beyond the margin (flow/hold_trim.tcl), so
# that the trim comes after every buffer that the round adds and nothing
# puts delay back on the paths that it shortened. It also gives clock pins
# over the split limit a leaf buffer of their own: the clock repair's split
# left three CSR registers 83 um from their leaf buffer, 81.8 ps of clock
# slew at TT against 60 (run r29, flow/clock_slew.tcl). Then it routes the
# level again.
TOP_ECO_ROUND_3  := lockstep:fast:pin_hold15 freerun:fast:pin_hold15 shift:fast:pin_hold15 \
                    lockstep:fast:hold_survey lockstep:slow:hold_trim10 lockstep:slow:clock_slew \
                    lockstep:slow:route
# The third round's routing took 2.8 ps from the setup of a CSR write data
# register into lane 0 that the trim session had read at +1.0 ps, -1.8 ps
# at sign-off (run r32), since no setup session follows the trim. A fourth
# round repairs setup on the third's routed wires to the level's margin in
# both functional modes, buffers the pins that the repair left short of
# 10 ps of hold, and routes the level again.
TOP_ECO_ROUND_4  := lockstep:slow:setup freerun:slow:setup \
                    lockstep:fast:pin_hold10 freerun:fast:pin_hold10 shift:fast:pin_hold10 \
                    lockstep:slow:route
# The fourth round's result met every flat path but one: datapath_reset
# into lane 0's fail record (vec_rst), -3.4 ps flat at SS in both
# functional modes, where the top's own reading of the lane's timing view
# passes it by some 4 ps (run r34). The view holds the input's setup check
# at one slew, and flat the lane's register checks it at the slew that its
# input buffers pass on, 7.4 to 7.5 ps apart (run r34's second and third
# round readings). A margin in the fourth round's setup repair moved the
# miss rather than mending it, since the last detailed routing reroutes
# every net (branch lanemargin: -7.0 ps). After that routing, the LVT and
# RVT cells of each lane input path under 15 ps in the top's reading take
# their SLVT twins, which share their outline and pins, so no wire changes
# and nothing is routed again (flow/lane_input_vt.tcl): in a flat reading
# of run r34 with the five buffers of the vec_rst path swapped, that path
# rose from -3.4 to +28.2 ps at SS and no hold at FF changed.
# Run r35's finished top met flat timing but for core_clk insertion: six
# CSR registers behind one long leaf branch of the clock repair read 612.2
# ps at SS against 600, every other sink 598.0 ps or less. The round's last
# session gives the LVT and RVT buffers of the clock paths of the sinks over
# 590 ps, where they clock at most 32 sinks, their SLVT twins, one at a time
# from the sink back until it reads 590 ps or less, again with
# no wire changed (flow/insertion_vt.tcl).
TOP_ECO_ROUND_5  := lockstep:slow:lane_input_vt15 freerun:slow:lane_input_vt15 lockstep:slow:insertion_vt590
TOP_ECO_SESSIONS := $(TOP_ECO_ROUND_0) $(TOP_ECO_ROUND_1) $(TOP_ECO_ROUND_2) $(TOP_ECO_ROUND_3) \
                    $(TOP_ECO_ROUND_4) $(TOP_ECO_ROUND_5)
$(BUILD)/dvse_top/.eco.hash $(BUILD)/dvse_top/6_eco.odb: private ECO_SESSIONS := $(TOP_ECO_SESSIONS)
$(BUILD)/dvse_top/.eco.hash: flow/pin_hold.tcl flow/sram_clock.tcl flow/hold_trim.tcl flow/clock_slew.tcl \
  flow/lane_input_vt.tcl flow/insertion_vt.tcl flow/session_load.tcl

# The incremental global route saves the guides it loaded again, so the
# copies double with each session; every level's sessions remove them
# (flow/eco.tcl).
ECO_GUIDE_COPIES := remove

# The sessions read the constraints on the extracted wires, as sign-off
# does (flow/eco.tcl): read before them, the lane's worst path took its
# reference registers' arrival from wireless clock nets and read -1.66 ps
# against sign-off's +1.49 (run r19's correlation).
ECO_SDC_ORDER := after


# Each session's database and log carry its number, since a session may
# come again in a later round. A session whose key (the stage's inputs but
# the session list, the content of the database it starts from, its number,
# repairs, thread count, guide and constraint settings) matches the one kept with its database is not
# run again, so that a round added at the end runs alone. A pin_holdN,
# sram_clock, hold_survey, hold_trimN, clock_slew, lane_input_vtN or
# insertion_vtN session runs flow/pin_hold.tcl, flow/sram_clock.tcl,
# flow/hold_trim.tcl, flow/clock_slew.tcl, flow/lane_input_vt.tcl or
# flow/insertion_vt.tcl instead of flow/eco.tcl,
# and those scripts' content
# is in their own sessions' keys rather than in every session's.
$(BUILD)/%/6_eco.odb: $(BUILD)/%/.eco.hash
	base=$$(grep -v -e ' $(@D)/6_route.odb$$' -e ' flow/pin_hold.tcl$$' -e ' flow/sram_clock.tcl$$' \
	  -e ' flow/hold_trim.tcl$$' -e ' flow/clock_slew.tcl$$' -e ' flow/lane_input_vt.tcl$$' -e ' flow/insertion_vt.tcl$$' \
	  -e ' flow/session_load.tcl$$' -e '^threads' $<); \
	from=6_route; index=0; for session in $(ECO_SESSIONS); do \
	  index=$$((index + 1)); \
	  IFS=: read -r mode corner repairs <<< "$$session"; \
	  name=6_eco_$$(printf %02d $$index)_$${mode}_$${corner}_$$repairs; \
	  script=flow/eco.tcl; own=; \
	  case $$repairs in pin_hold*) script=flow/pin_hold.tcl;; sram_clock) script=flow/sram_clock.tcl;; \
	    hold_survey|hold_trim*) script=flow/hold_trim.tcl;; clock_slew) script=flow/clock_slew.tcl;; \
	    lane_input_vt*) script=flow/lane_input_vt.tcl;; insertion_vt*) script=flow/insertion_vt.tcl;; esac; \
	  [ $$script = flow/eco.tcl ] || \
	    own="script $$(cat $$script flow/session_load.tcl | sha256sum | cut -d ' ' -f 1)"; \
	  key=$$(printf '%s\nfrom %s\nsession %s %s threads %s guide copies %s constraints %s\n%s' "$$base" \
	    "$$(sha256sum < $(@D)/$$from.odb | cut -d ' ' -f 1)" $$index "$$session" $(THREADS) $(ECO_GUIDE_COPIES) \
	    "$(ECO_SDC_ORDER)" "$$own"); \
	  if [ -f $(@D)/$$name.odb ] && [ "$$(cat $(@D)/$$name.key 2>/dev/null)" = "$$key" ]; then \
	    echo "ECO session $$name: inputs unchanged, database kept"; \
	  else \
	    rm -f $(@D)/$$name.key; \
	    DESIGN=$* OUT_DIR=$(@D) MODE=$$mode CORNER=$$corner REPAIRS=$$repairs FROM=$$from \
	      ECO_GUIDE_COPIES=$(ECO_GUIDE_COPIES) ECO_SDC_ORDER=$(ECO_SDC_ORDER) TO=$$name \
	      $(OPENROAD) $(@D)/logs/$$name.log $$script || exit 1; \
	    printf '%s\n' "$$key" > $(@D)/$$name.key; \
	  fi; \
	  from=$$name; \
	done; cp $(@D)/$$from.odb $@

# ==============================================================================
# Finishing and GDS
# ==============================================================================
$(BUILD)/%/final.odb: $(BUILD)/%/.finish.hash
	DESIGN=$* OUT_DIR=$(@D) $(OPENROAD) $(@D)/logs/final.log flow/finish.tcl

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.lefs: $(BUILD)/%/final.odb
	test -f $@

GDS_FILES_dvse_lane := $(KIT_GDS)
GDS_FILES_dvse_top  := $(KIT_GDS) $(BUILD)/dvse_lane/final.gds

# The SRAMs have no layout in the kit and stay black boxes. A wire that the
# DEF reader still joins is drawn shorter than the database holds it, and
# fails the stream.
$(BUILD)/%/final.gds: $(BUILD)/%/.gds.hash
	$(KLAYOUT) -r flow/gds.py -rd design=$* -rd def_file=$(@D)/final.def \
	  -rd lef_list=$(@D)/final.lefs -rd gds_files="$(GDS_FILES_$*)" -rd tech_file=$(KIT_LYT) \
	  -rd allow_empty='fakeram_.*' -rd out_file=$@ 2>&1 | tee $(@D)/logs/final_gds.log
	@if grep -q 'Joining path' $(@D)/logs/final_gds.log; then \
	  echo "error: the DEF reader joined wires that the database holds as separate segments, and would draw them short; $@ removed" >&2; \
	  rm -f $@; exit 1; fi

$(BUILD)/%/.final.png.hash: FORCE $(BUILD)/%/final.odb flow/image.py
	$(stamp)

$(BUILD)/%/final.png: $(BUILD)/%/.final.png.hash
	$(KLAYOUT) -r flow/image.py -rd def_file=$(@D)/final.def -rd lefs="$$(cat $(@D)/final.lefs)" \
	  -rd image=$@ -rd width=$(IMAGE_WIDTH_$*) -rd height=$(IMAGE_HEIGHT_$*)

# ==============================================================================
# Routed lane views
# ==============================================================================
# Each corner is written in a session of its own.
TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT, \
                  $(foreach group,AO OA SIMPLE,asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib) \
                  asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib \
                  asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# Like the stages, the views and the hand-off files below are written again
# when their inputs' content changes, not their dates: each has a stamp
# (.NAME.hash beside it) that holds its inputs' hashes.
stamp_of = $(dir $(1)).$(notdir $(1)).hash

$(FINAL_VIEW_DIR)/.dvse_lane_typical.lib.hash: $(addprefix $(BUILD)/lib/,$(TYPICAL_LIBS))
$(FINAL_VIEW_DIR)/.dvse_lane_%.lib.hash: FORCE $(BUILD)/dvse_lane/final.odb flow/final_views.tcl flow/view_budget.tcl \
    flow/view_derate.tcl $(wildcard $(SDC_DIR)/dvse_lane.views.sdc)
	$(stamp)

$(FINAL_VIEW_DIR)/dvse_lane_%.lib: $(FINAL_VIEW_DIR)/.dvse_lane_%.lib.hash
	@mkdir -p $(@D)
	DESIGN=dvse_lane OUT_DIR=$(BUILD)/dvse_lane CORNER=$* \
	  $(OPENROAD) $(BUILD)/dvse_lane/logs/final_views_$*.log flow/final_views.tcl

$(FINAL_VIEW_DIR)/dvse_lane.lef: $(FINAL_VIEW_DIR)/dvse_lane_slow.lib
	test -f $@

# The top balances its registers to the lanes' mean register arrival, which
# is measured here at each corner in the main mode.
$(FINAL_VIEW_DIR)/.dvse_lane_%.insertion.hash: FORCE $(BUILD)/dvse_lane/final.odb flow/block_insertion.tcl
	$(stamp)

$(FINAL_VIEW_DIR)/dvse_lane_%.insertion: $(FINAL_VIEW_DIR)/.dvse_lane_%.insertion.hash
	@mkdir -p $(@D)
	DESIGN=dvse_lane OUT_DIR=$(BUILD)/dvse_lane CORNER=$* \
	  $(OPENROAD) $(BUILD)/dvse_lane/logs/block_insertion_$*.log flow/block_insertion.tcl

# ==============================================================================
# Hand-off
# ==============================================================================
# Each level goes to integration as its layout, netlist, abstract, timing
# views and parasitics by corner, the constraints of each mode resolved on
# the finished level, and its scan chains. Every corner and every mode is
# an OpenROAD session of its own.
HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_MODES := lockstep freerun shift

# The top is read with the routed lane's views, as in its own stages.
HANDOFF_BLOCKS_dvse_top := $(FINAL_VIEW_DIR)

# The top's chains pass through the lanes, so the lane's netlist goes with
# the top's into the scan description, which then counts the lane chains.
HANDOFF_NETLISTS_dvse_lane := $(BUILD)/dvse_lane/final.v
HANDOFF_NETLISTS_dvse_top  := $(BUILD)/dvse_lane/final.v $(BUILD)/dvse_top/final.v

# The text views are committed in views/ and compared with each build.
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef $(FINAL_CORNERS:%=_%.lib) .scan \
                  $(foreach mode,$(HANDOFF_MODES),$(FINAL_CORNERS:%=.$(mode).%.sdc)))
handoff_files = $(call handoff_views,$(1)) \
                $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v $(FINAL_CORNERS:%=_%.spef))

# Files of a level that no corner changes.
define handoff_level
$(call stamp_of,$(HANDOFF_DIR)/$(1)/$(1).gds): FORCE $(BUILD)/$(1)/final.gds
	$$(stamp)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(call stamp_of,$(HANDOFF_DIR)/$(1)/$(1).gds)
	cp $(BUILD)/$(1)/final.gds $$@

$(call stamp_of,$(HANDOFF_DIR)/$(1)/$(1).v): FORCE $(BUILD)/$(1)/final.v
	$$(stamp)

$(HANDOFF_DIR)/$(1)/$(1).v: $(call stamp_of,$(HANDOFF_DIR)/$(1)/$(1).v)
	cp $(BUILD)/$(1)/final.v $$@

# The slow corner's session writes the abstract.
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/$(1)_slow.lib
	test -f $$@

$(call stamp_of,$(HANDOFF_DIR)/$(1)/$(1).scan): FORCE $(HANDOFF_NETLISTS_$(1)) scripts/scan_description.py \
    scripts/scan_shift_sim
	$$(stamp)

$(HANDOFF_DIR)/$(1)/$(1).scan: $(call stamp_of,$(HANDOFF_DIR)/$(1)/$(1).scan)
	@mkdir -p $(HANDOFF_DIR)/logs
	cat $(HANDOFF_NETLISTS_$(1)) > $(HANDOFF_DIR)/logs/$(1)_scan.v
	python3 scripts/scan_description.py $(HANDOFF_DIR)/logs/$(1)_scan.v $(1) $$@
endef

# Parasitics, timing view and the constraints of each mode at one corner.
define handoff_corner
$(call stamp_of,$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef): FORCE $(BUILD)/$(1)/final.odb flow/handoff_spef.tcl
	$$(stamp)

$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(call stamp_of,$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef)
	@mkdir -p $(HANDOFF_DIR)/logs
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) CORNER=$(2) HANDOFF_DIR=$$(@D) BLOCK_VIEWS=$(HANDOFF_BLOCKS_$(1)) \
	  $(OPENROAD) $(HANDOFF_DIR)/logs/$(1)_spef_$(2).log flow/handoff_spef.tcl

$(call stamp_of,$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib): FORCE $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef $(BUILD)/$(1)/final.odb \
    flow/handoff_views.tcl flow/view_budget.tcl flow/view_derate.tcl $(SDC_DIR)/$(1).views.sdc $(BUILD)/lib/.done
	$$(stamp)

$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(call stamp_of,$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib)
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) CORNER=$(2) HANDOFF_DIR=$$(@D) BLOCK_VIEWS=$(HANDOFF_BLOCKS_$(1)) \
	  $(OPENROAD) $(HANDOFF_DIR)/logs/$(1)_views_$(2).log flow/handoff_views.tcl

$(HANDOFF_DIR)/$(1)/.$(1).%.$(2).sdc.hash: FORCE $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef $(BUILD)/$(1)/final.odb \
    flow/handoff_sdc.tcl $(call level_sdcs,$(1)) $(BUILD)/lib/.done
	$$(stamp)

$(HANDOFF_DIR)/$(1)/$(1).%.$(2).sdc: $(HANDOFF_DIR)/$(1)/.$(1).%.$(2).sdc.hash
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) MODE=$$* CORNER=$(2) HANDOFF_DIR=$$(@D) BLOCK_VIEWS=$(HANDOFF_BLOCKS_$(1)) \
	  $(OPENROAD) $(HANDOFF_DIR)/logs/$(1)_sdc_$$*_$(2).log flow/handoff_sdc.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))) \
  $(foreach corner,$(FINAL_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

$(foreach file,$(filter-out %.gds %.v %.scan %.lef,$(call handoff_files,dvse_top)),$(call stamp_of,$(file))): \
  $(FINAL_LANE_VIEWS)

HANDOFF_FILES := $(foreach level,$(LEVELS),$(call handoff_files,$(level)))

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > $(@F)

.PHONY: handoff
handoff: lane-final top-final $(HANDOFF_DIR)/MANIFEST

# ==============================================================================
# Reports
# ==============================================================================
# Timing of every mode at each corner, one session each, on the extracted
# parasitics of the finished level.
BACKEND_MODES   := lockstep freerun shift
BACKEND_CORNERS := slow fast

$(BUILD)/%/reports/backend.summary: $(BUILD)/%/final.odb flow/backend_report.tcl
	@mkdir -p $(@D)
	rm -f $@
	for mode in $(BACKEND_MODES); do for corner in $(BACKEND_CORNERS); do \
	  DESIGN=$* OUT_DIR=$(BUILD)/$* MODE=$$mode CORNER=$$corner STAGE=final \
	    $(OPENROAD) $(BUILD)/$*/logs/backend_$${mode}_$${corner}.log flow/backend_report.tcl; \
	done; done
$(BUILD)/dvse_top/reports/backend.summary: export BLOCK_VIEWS = $(FINAL_VIEW_DIR)

# ==============================================================================
# Targets
# ==============================================================================
lane-final: $(BUILD)/dvse_lane/final.gds $(FINAL_LANE_VIEWS) $(BUILD)/dvse_lane/final.png
top-final: $(BUILD)/dvse_top/final.gds $(BUILD)/dvse_top/final.png
lane-final-views: $(FINAL_LANE_VIEWS)
backend-reports: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/backend.summary)
