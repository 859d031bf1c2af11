# Mezdra-DAS physical build

FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(CURDIR)/build
NUM_CORES := 8

SHELL       := /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -o pipefail -c

# The platform overwrites DONT_USE_CELLS, so the list goes on ORFS's command line. DFFHQx4 has
# no scan twin and stays out of synthesis.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	RESULTS_DIR=$(BUILD)/$(1) \
	LOG_DIR=$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(BUILD)/$(1)/reports \
	OBJECTS_DIR=$(BUILD)/$(1)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# One OpenROAD stage of a level: script, then log name
stage = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

HEAD := $(BUILD)/das_head
TOP  := $(BUILD)/mezdra_das

# Input stamps
# A stage depends on a stamp that holds the checksums of its source files. The stamp is written
# only when they change, so a new checkout, which dates every file anew, reruns nothing.
INPUTS_das_head_synth      = $(shell python3 scripts/design_files.py designs/das_head.json) \
                             flow/sdc/das_head.sdc scripts/derate.tcl flow/das_head/config.mk \
                             flow/synth/synth.tcl
INPUTS_das_head_floorplan  = flow/tcl/floorplan_das_head.tcl flow/das_head/config.mk
INPUTS_das_head_pdn        = flow/tcl/pdn_das_head.tcl
INPUTS_das_head_scan       = flow/tcl/scan.tcl
INPUTS_das_head_place      = flow/tcl/place.tcl
INPUTS_das_head_views      = flow/tcl/abstract.tcl flow/tcl/timing_view.tcl
INPUTS_mezdra_das_synth    = $(filter-out rtl/das_head.sv,$(shell python3 scripts/design_files.py designs/mezdra_das.json)) \
                             flow/sdc/mezdra_das.sdc scripts/derate.tcl flow/mezdra_das/config.mk \
                             flow/synth/synth.tcl $(HEAD)/views/das_head.lef
INPUTS_mezdra_das_floorplan = flow/tcl/floorplan_mezdra_das.tcl flow/mezdra_das/config.mk
INPUTS_mezdra_das_pdn      = flow/tcl/pdn_mezdra_das.tcl
INPUTS_mezdra_das_scan     = flow/tcl/scan.tcl
INPUTS_mezdra_das_place    = flow/tcl/place.tcl
INPUTS_das_head_cts          = flow/tcl/cts.tcl flow/tcl/cts_partitions.tcl flow/tcl/scan_reorder.tcl \
                               flow/tcl/stage_reports.tcl
INPUTS_das_head_grt          = flow/tcl/route_global.tcl flow/tcl/stage_reports.tcl scripts/clock_layers.tcl
INPUTS_das_head_route        = flow/tcl/route_detail.tcl flow/tcl/stage_reports.tcl
INPUTS_das_head_eco          = flow/tcl/eco.tcl flow/tcl/eco_apply.tcl flow/tcl/stage_reports.tcl
INPUTS_das_head_clock_layers = scripts/clock_layers.tcl
INPUTS_das_head_final        = flow/tcl/finish.tcl flow/tcl/stage_reports.tcl
INPUTS_mezdra_das_cts          = $(INPUTS_das_head_cts) $(HEAD_VIEW_FILES)
INPUTS_mezdra_das_grt          = $(INPUTS_das_head_grt)
INPUTS_mezdra_das_route        = $(INPUTS_das_head_route)
INPUTS_mezdra_das_eco          = $(INPUTS_das_head_eco)
INPUTS_mezdra_das_eco_route    = flow/tcl/eco_extract.tcl flow/tcl/eco_route.tcl flow/tcl/route_detail.tcl \
                                 flow/tcl/timing_helpers.tcl \
                                 flow/tcl/route_detail_eco.tcl \
                                 flow/tcl/eco_balance.tcl \
                                 flow/tcl/cts_partitions.tcl flow/tcl/stage_reports.tcl scripts/clock_layers.tcl
INPUTS_mezdra_das_eco_swap      = flow/tcl/eco_slew_swap.tcl flow/tcl/stage_reports.tcl flow/tcl/timing_helpers.tcl
INPUTS_mezdra_das_eco_patch     = flow/tcl/eco_extract.tcl flow/tcl/eco_balance.tcl flow/tcl/cts_partitions.tcl \
                                  flow/tcl/eco_patch.tcl flow/tcl/route_detail.tcl flow/tcl/route_detail_eco.tcl \
                                  flow/tcl/timing_helpers.tcl flow/tcl/stage_reports.tcl scripts/clock_layers.tcl
INPUTS_mezdra_das_clock_layers = $(INPUTS_das_head_clock_layers)
INPUTS_mezdra_das_final        = $(INPUTS_das_head_final) flow/tcl/finish_eco_route.tcl
INPUTS_mezdra_das_views        = $(INPUTS_das_head_views) scripts/mode_sdc.tcl flow/tcl/stage_reports.tcl

.PHONY: FORCE
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha1sum $(INPUTS_$(subst /,_,$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PRECIOUS: $(BUILD)/%.inputs

.PHONY: all ci-flow clean
all: place-mezdra_das

# Head partition
.PHONY: synth-das_head floorplan-das_head pdn-das_head scan-das_head place-das_head
.PHONY: check-floorplan-das_head image-das_head abstract-das_head
synth-das_head: $(HEAD)/1_synth.odb
floorplan-das_head: $(HEAD)/2_floorplan.odb
pdn-das_head: $(HEAD)/2_pdn.odb
scan-das_head: $(HEAD)/3_scan.odb
place-das_head: $(HEAD)/3_place.odb
abstract-das_head: $(HEAD)/views/das_head.lef

$(HEAD)/1_synth.odb: $(HEAD)/synth.inputs
	$(call orfs,das_head) clean_synth synth
	cp $(HEAD)/1_2_yosys.v $(HEAD)/1_synth.v

$(HEAD)/2_floorplan.odb: $(HEAD)/1_synth.odb $(HEAD)/floorplan.inputs
	$(call stage,das_head,flow/tcl/floorplan_das_head.tcl,2_floorplan)

$(HEAD)/2_pdn.odb: $(HEAD)/2_floorplan.odb $(HEAD)/pdn.inputs
	$(call stage,das_head,flow/tcl/pdn_das_head.tcl,2_pdn)

$(HEAD)/3_scan.odb: $(HEAD)/2_pdn.odb $(HEAD)/scan.inputs
	$(call stage,das_head,flow/tcl/scan.tcl,3_scan)

$(HEAD)/3_place.odb: $(HEAD)/3_scan.odb $(HEAD)/place.inputs
	$(call stage,das_head,flow/tcl/place.tcl,3_place)

check-floorplan-das_head: $(HEAD)/3_place.odb
	$(call stage,das_head,scripts/check_floorplan.tcl,check_floorplan)

image-das_head: $(HEAD)/3_place.odb
	xvfb-run -a $(call stage,das_head,flow/tcl/image.tcl,image)

# Partition views for the top, from the final partition
# HEAD_VIEW_SOURCE=3_place starts the top from the placed partition, as CI does. The top's
# synthesis stamp holds the abstract's content and its clock-tree stamp the timing views', so a
# new abstract reruns the top from synthesis and new timing views from its clock tree.
HEAD_VIEW_SOURCE := 6_final
VIEW_CORNERS     := slow typical fast
HEAD_VIEW_FILES  := $(HEAD)/views/das_head.lef $(foreach corner,$(VIEW_CORNERS),$(HEAD)/views/das_head_$(corner).lib)
$(TOP)/synth.inputs $(TOP)/cts.inputs: $(HEAD)/views/das_head.lef

$(HEAD)/views/das_head.lef: $(HEAD)/$(HEAD_VIEW_SOURCE).odb $(HEAD)/views.inputs
	$(call stage,das_head,flow/tcl/abstract.tcl,abstract) VIEW_SOURCE=$(HEAD_VIEW_SOURCE)
	$(foreach corner,$(VIEW_CORNERS),$(call stage,das_head,flow/tcl/timing_view.tcl,view_$(corner)) \
		VIEW_SOURCE=$(HEAD_VIEW_SOURCE) VIEW_CORNER=$(corner) &&) true

# Top level
.PHONY: synth-mezdra_das floorplan-mezdra_das pdn-mezdra_das scan-mezdra_das place-mezdra_das
.PHONY: check-floorplan-mezdra_das image-mezdra_das image-grt-mezdra_das
synth-mezdra_das: $(TOP)/1_synth.odb
floorplan-mezdra_das: $(TOP)/2_floorplan.odb
pdn-mezdra_das: $(TOP)/2_pdn.odb
scan-mezdra_das: $(TOP)/3_scan.odb
place-mezdra_das: $(TOP)/3_place.odb

$(TOP)/1_synth.odb: $(TOP)/synth.inputs
	$(call orfs,mezdra_das) clean_synth synth
	cp $(TOP)/1_2_yosys.v $(TOP)/1_synth.v

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(TOP)/floorplan.inputs
	$(call stage,mezdra_das,flow/tcl/floorplan_mezdra_das.tcl,2_floorplan)

$(TOP)/2_pdn.odb: $(TOP)/2_floorplan.odb $(TOP)/pdn.inputs
	$(call stage,mezdra_das,flow/tcl/pdn_mezdra_das.tcl,2_pdn)

$(TOP)/3_scan.odb: $(TOP)/2_pdn.odb $(TOP)/scan.inputs
	$(call stage,mezdra_das,flow/tcl/scan.tcl,3_scan)

$(TOP)/3_place.odb: $(TOP)/3_scan.odb $(TOP)/place.inputs
	$(call stage,mezdra_das,flow/tcl/place.tcl,3_place)

check-floorplan-mezdra_das: $(TOP)/3_place.odb
	$(call stage,mezdra_das,scripts/check_floorplan.tcl,check_floorplan)

image-mezdra_das: $(TOP)/3_place.odb
	xvfb-run -a $(call stage,mezdra_das,flow/tcl/image.tcl,image)

# The top after global route, with its placement density and routing congestion
image-grt-mezdra_das: $(TOP)/5_1_grt.odb
	xvfb-run -a $(call stage,mezdra_das,flow/tcl/image.tcl,image_grt) IMAGE_SOURCE=5_1_grt IMAGE_HEATMAPS=1

# Clock tree, routing and final views, at both levels
LEVELS := das_head mezdra_das
.PHONY: $(foreach stage,cts route-global route eco final,$(addprefix $(stage)-,$(LEVELS)))
$(addprefix cts-,$(LEVELS)): cts-%: $(BUILD)/%/4_cts.odb
$(addprefix route-global-,$(LEVELS)): route-global-%: $(BUILD)/%/5_1_grt.odb
$(addprefix route-,$(LEVELS)): route-%: $(BUILD)/%/5_2_route.odb
$(addprefix eco-,$(LEVELS)): eco-%: $(BUILD)/%/5_3_eco.odb
$(addprefix final-,$(LEVELS)): final-%: $(BUILD)/%/6_final.gds

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb $(BUILD)/%/cts.inputs
	$(call stage,$*,flow/tcl/cts.tcl,4_cts)

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_cts.odb $(BUILD)/%/grt.inputs
	$(call stage,$*,flow/tcl/route_global.tcl,5_1_grt)

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_1_grt.odb $(BUILD)/%/route.inputs
	$(call stage,$*,flow/tcl/route_detail.tcl,5_2_route)

# Timing ECO on the routed database by threshold-voltage swaps, which need no new routing
$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_2_route.odb $(BUILD)/%/eco.inputs
	$(call stage,$*,flow/tcl/eco.tcl,5_3_eco)
	$(call stage,$*,flow/tcl/eco_apply.tcl,5_3_eco_apply)

# The trunk report is kept whatever it finds, and clock-trunk-layers-LEVEL among the own checks
# judges it: trunk wire off the assigned layers, or a report without a verdict, fails there
# without stopping the final stage and its GDS.
$(BUILD)/%/reports/5_2_clock_layers.rpt: $(BUILD)/%/5_2_route.odb $(BUILD)/%/clock_layers.inputs
	$(call stage,$*,scripts/clock_layers.tcl,5_2_clock_layers) \
		ODB_FILE=$(BUILD)/$*/5_2_route.odb CLOCK_LAYERS_STEP=report || true
	cp $(BUILD)/$*/logs/5_2_clock_layers.log $@

$(HEAD)/6_final.odb: $(HEAD)/5_3_eco.odb $(HEAD)/reports/5_2_clock_layers.rpt $(HEAD)/final.inputs
	$(call stage,das_head,flow/tcl/finish.tcl,6_final)

$(TOP)/6_final.odb: $(TOP)/5_10_eco_swap.odb $(TOP)/reports/5_9_clock_layers.rpt $(TOP)/final.inputs
	$(call stage,mezdra_das,flow/tcl/finish_eco_route.tcl,6_final) FINAL_SOURCE=5_10_eco_swap

# The top's routed ECO, four rounds between the swaps and the final stage: sizing, hold buffers,
# repeaters and clock-net splits, and a detailed route of the whole top from the guides
# (eco_route.tcl says why). The second round also delays the capture clock of the last setup
# misses, and the third puts repeaters on port nets and takes out earlier rounds' hold buffers
# that a setup path no longer needs. The fourth weighs that at each corner's own delay, puts hold
# buffers on a hold path's own pins where its data pin has no room, sizes the drivers of nets
# split before instead of splitting them again, steps a driver with no bigger size to a faster
# threshold voltage, and moves input ports along their edge towards far loads.
# Threshold-voltage swaps for the last pins over the slew limit follow, which keep every wire
# (eco_slew_swap.tcl), then buffers on the pins that still miss with an incremental route
# (eco_patch.tcl) and the swaps once more, and finish_eco_route.tcl makes the final database.
ECO_ROUTE_SETTINGS := ECO_ROUTE_REPEATERS=1 ECO_PARTITION_TRUNK=1
# the second round adds the capture clocks' buffers, splits from 20 um and clock-net clusters
ECO_ROUTE_SETTINGS_2 := $(ECO_ROUTE_SETTINGS) ECO_SETUP_SKEW=1 ECO_SPLIT_UM=20 ECO_CLOCK_SPLIT_UM=60
# the detailed routes run at a fixed thread count each, since the router's result follows it
ECO_ROUTE_SETTINGS_3 := $(ECO_ROUTE_SETTINGS_2) ECO_PORT_REPEATERS=1 ECO_BYPASS_ECO_HOLD=1
ECO_ROUTE_SETTINGS_4 := $(ECO_ROUTE_SETTINGS_3) ECO_BYPASS_OWN_CORNERS=1 ECO_HOLD_SIDE_PINS=1 \
	ECO_SPLIT_ONCE=1 ECO_SLEW_VT_STEP=1 ECO_PORT_MOVE_UM=30
ECO_ROUTE_CORES   := 12
ECO_ROUTE_CORES_2 := 14
ECO_ROUTE_CORES_3 := 12
ECO_ROUTE_CORES_4 := 12
.PHONY: eco-route-mezdra_das
eco-route-mezdra_das: $(TOP)/5_7_eco_route.odb

# One round: its stem, the database it starts from, its settings and its detailed route's threads
define eco_round
$(TOP)/$(1)_eco_route.odb: $(TOP)/$(2).odb $(TOP)/eco_route.inputs
	$(call stage,mezdra_das,flow/tcl/eco_extract.tcl,$(1)_eco_extract) ECO_SOURCE=$(2) ECO_STEM=$(1)
	$(call stage,mezdra_das,flow/tcl/eco_route.tcl,$(1)_eco_grt) ECO_SOURCE=$(2) ECO_STEM=$(1) $(3)
	$(call stage,mezdra_das,flow/tcl/route_detail_eco.tcl,$(1)_eco_route) \
		ROUTE_SOURCE=$(1)_eco_grt ROUTE_RESULT=$(1)_eco_route NUM_CORES=$(4)
endef
$(eval $(call eco_round,5_4,5_3_eco,$(ECO_ROUTE_SETTINGS),$(ECO_ROUTE_CORES)))
$(eval $(call eco_round,5_5,5_4_eco_route,$(ECO_ROUTE_SETTINGS_2),$(ECO_ROUTE_CORES_2)))
$(eval $(call eco_round,5_6,5_5_eco_route,$(ECO_ROUTE_SETTINGS_3),$(ECO_ROUTE_CORES_3)))
$(eval $(call eco_round,5_7,5_6_eco_route,$(ECO_ROUTE_SETTINGS_4),$(ECO_ROUTE_CORES_4)))

$(TOP)/5_8_eco_swap.odb: $(TOP)/5_7_eco_route.odb $(TOP)/eco_swap.inputs
	$(call stage,mezdra_das,flow/tcl/eco_slew_swap.tcl,5_8_eco_swap) ECO_SWAP_SOURCE=5_7_eco_route \
		ECO_SWAP_STEM=5_8_eco_swap ECO_SWAP_STEP=choose
	$(call stage,mezdra_das,flow/tcl/eco_slew_swap.tcl,5_8_eco_swap_apply) ECO_SWAP_SOURCE=5_7_eco_route \
		ECO_SWAP_STEM=5_8_eco_swap ECO_SWAP_STEP=apply

# The last routed ECO: buffers on the pins that still miss after the swaps, and an incremental
# route of their nets alone (eco_patch.tcl says why)
ECO_PATCH_CORES := 12
$(TOP)/5_9_eco_patch.odb: $(TOP)/5_8_eco_swap.odb $(TOP)/eco_patch.inputs
	$(call stage,mezdra_das,flow/tcl/eco_extract.tcl,5_9_eco_extract) ECO_SOURCE=5_8_eco_swap ECO_STEM=5_9
	$(call stage,mezdra_das,flow/tcl/eco_patch.tcl,5_9_eco_grt) ECO_PATCH_SOURCE=5_8_eco_swap ECO_STEM=5_9
	$(call stage,mezdra_das,flow/tcl/route_detail_eco.tcl,5_9_eco_patch) \
		ROUTE_SOURCE=5_9_eco_grt ROUTE_RESULT=5_9_eco_patch NUM_CORES=$(ECO_PATCH_CORES)

# The swap stage once more on the last routed ECO, whose repeater on the register tree's root net
# clocked the tree a few ps earlier (run K2: u_response_slice.spare_valid from +3.6 to -3.6 ps
# at SS). Swaps keep every wire.
$(TOP)/5_10_eco_swap.odb: $(TOP)/5_9_eco_patch.odb $(TOP)/eco_swap.inputs
	$(call stage,mezdra_das,flow/tcl/eco_slew_swap.tcl,5_10_eco_swap) ECO_SWAP_SOURCE=5_9_eco_patch \
		ECO_SWAP_STEM=5_10_eco_swap ECO_SWAP_STEP=choose
	$(call stage,mezdra_das,flow/tcl/eco_slew_swap.tcl,5_10_eco_swap_apply) ECO_SWAP_SOURCE=5_9_eco_patch \
		ECO_SWAP_STEM=5_10_eco_swap ECO_SWAP_STEP=apply

# The top's trunk report is taken on the database that the final stage reads; the swaps after it
# keep every wire.
$(TOP)/reports/5_9_clock_layers.rpt: $(TOP)/5_9_eco_patch.odb $(TOP)/clock_layers.inputs
	$(call stage,mezdra_das,scripts/clock_layers.tcl,5_9_clock_layers) \
		ODB_FILE=$(TOP)/5_9_eco_patch.odb CLOCK_LAYERS_STEP=report || true
	cp $(TOP)/logs/5_9_clock_layers.log $@

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb
	$(call orfs,$*) do-gds

# Top views for chip integration, from the final top, beside the partition's: the abstract, a
# Liberty view for each corner over the partitions' own views of that corner, and the
# constraints of each mode
.PHONY: views-mezdra_das
TOP_VIEW_FILES := $(TOP)/views/mezdra_das.lef \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)/views/mezdra_das_$(corner).lib) \
	$(foreach mode,func shift,$(TOP)/views/mezdra_das_$(mode).sdc)
views-mezdra_das: $(TOP_VIEW_FILES)

$(TOP_VIEW_FILES) &: $(TOP)/6_final.odb $(TOP)/views.inputs
	$(call stage,mezdra_das,flow/tcl/abstract.tcl,abstract) VIEW_SOURCE=6_final
	$(foreach corner,$(VIEW_CORNERS),$(call stage,mezdra_das,flow/tcl/timing_view.tcl,view_$(corner)) \
		VIEW_SOURCE=6_final VIEW_CORNER=$(corner) &&) true
	$(foreach mode,func shift,$(call stage,mezdra_das,scripts/mode_sdc.tcl,sdc_$(mode)) \
		VIEW_MODE=$(mode) &&) true

.PRECIOUS: $(BUILD)/%/4_cts.odb $(BUILD)/%/5_1_grt.odb $(BUILD)/%/5_2_route.odb $(BUILD)/%/5_3_eco.odb
.PRECIOUS: $(BUILD)/%/reports/5_2_clock_layers.rpt $(BUILD)/%/6_final.odb $(BUILD)/%/6_final.gds
.PRECIOUS: $(TOP)/5_4_eco_route.odb $(TOP)/5_5_eco_route.odb $(TOP)/5_6_eco_route.odb
.PRECIOUS: $(TOP)/5_7_eco_route.odb $(TOP)/5_8_eco_swap.odb $(TOP)/5_9_eco_patch.odb $(TOP)/5_10_eco_swap.odb \
	$(TOP)/reports/5_9_clock_layers.rpt

# CI: the partition through placement
ci-flow: check-floorplan-das_head

# Whole sign-off from a clean checkout: both levels to GDS, the top with the routed partition's
# views, then the top's views, the command at each level and the own checks. Every part runs,
# and any failure fails the target. The own checks run with -k, so that one check's failure
# does not keep the others from running.
.PHONY: signoff
signoff:
	$(MAKE) HEAD_VIEW_SOURCE=6_final final-das_head final-mezdra_das
	status=0; \
	$(MAKE) views-mezdra_das || status=1; \
	signoff run signoff/das_head.toml || status=1; \
	signoff run signoff/mezdra_das.toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(HEAD) $(TOP)

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model BUILD=$(BUILD)

# Own checks
# Each covers a target that the sign-off command does not measure, and fails on a miss. They
# judge the final databases; CHECK_STAGE=3_place runs them on the placed ones, where the clock
# transition check fails for want of parasitics.
CHECK_STAGE ?= 6_final
.PHONY: own-checks reset-four-state utilization-channels idle-power ir-total unit-bench
.PHONY: clock-trunk-layers-das_head clock-trunk-layers-mezdra_das
.PHONY: clock-transition-das_head clock-transition-mezdra_das
.PHONY: scan-shift-das_head scan-shift-mezdra_das slvt-share-das_head slvt-share-mezdra_das

own-checks: clock-trunk-layers-das_head clock-trunk-layers-mezdra_das \
	clock-transition-das_head clock-transition-mezdra_das \
	reset-four-state scan-shift-das_head scan-shift-mezdra_das slvt-share-das_head \
	slvt-share-mezdra_das utilization-channels idle-power ir-total flat-timing unit-bench

# Unit testbenches, the crossings' handshakes among them
unit-bench:
	bash scripts/unit_bench.sh $(BUILD)/unit

reset-four-state:
	python3 scripts/reset_four_state.py --out $(BUILD)/reset_four_state

scan-shift-das_head scan-shift-mezdra_das: scan-shift-%:
	SCAN_WORK=$(BUILD)/scan/$* bash scripts/scan_shift.sh $* $(BUILD)/$*/$(CHECK_STAGE).odb

clock-trunk-layers-das_head: $(HEAD)/reports/5_2_clock_layers.rpt
clock-trunk-layers-mezdra_das: $(TOP)/reports/5_9_clock_layers.rpt
clock-trunk-layers-das_head clock-trunk-layers-mezdra_das:
	@grep -h "^clock_layers: \(PASS\|FAIL\)" $< || { echo "clock_layers: no verdict in $<"; exit 1; }
	@grep -q "^clock_layers: PASS" $<

# Transition on the clock network against 50 ps, on the level's database and its SPEF, at the
# slow and the fast corner, one a session. Both corners run, and either one failing fails the
# target.
clock-transition-das_head clock-transition-mezdra_das: clock-transition-%:
	status=0; \
	$(foreach corner,slow fast,$(call stage,$*,scripts/clock_transition.tcl,clock_transition_$(corner)) \
		CHECK_DB=$(BUILD)/$*/$(CHECK_STAGE).odb CLOCK_TRANSITION_CORNER=$(corner) || status=1;) \
	exit $$status

slvt-share-das_head slvt-share-mezdra_das: slvt-share-%:
	$(call stage,$*,scripts/slvt_share.tcl,slvt_share) CHECK_DB=$(BUILD)/$*/$(CHECK_STAGE).odb

utilization-channels:
	$(call stage,mezdra_das,scripts/utilization_channels.tcl,utilization_channels) \
		CHECK_DB=$(TOP)/2_floorplan.odb

# Flat timing across both levels' final netlists and parasitics, one corner a session
# It runs in OpenSTA, which links a netlist without the physical library. Every corner runs,
# and a miss at any of them fails the target.
.PHONY: flat-timing
flat-timing:
	status=0; \
	$(foreach corner,slow typical fast,$(call stage,mezdra_das,scripts/flat_timing.tcl,flat_timing_$(corner)) \
		FLAT_CORNER=$(corner) HEAD_RESULTS=$(HEAD) OPENROAD_EXE=$$(command -v sta) || status=1;) \
	exit $$status

# Flat timing on two bad inputs, each at the slow corner, each of which must end the script with
# exit 1 and its own message: the top's constraints with core_clk at 700 ps
# (tests/cases/flat_timing/short_core_period.sed), and the top's SPEF without one loaded net
# (tests/cases/flat_timing/drop_net.py). Outside own-checks; the runs write under
# build/flat_timing_bad.
FLAT_BAD := $(BUILD)/flat_timing_bad
flat_bad_run = $(call stage,mezdra_das,scripts/flat_timing.tcl,flat_timing_bad) FLAT_CORNER=slow \
	HEAD_RESULTS=$(HEAD) OPENROAD_EXE=$$(command -v sta) RESULTS_DIR=$(FLAT_BAD)/$(1) \
	LOG_DIR=$(FLAT_BAD)/$(1) REPORTS_DIR=$(FLAT_BAD)/$(1) OBJECTS_DIR=$(FLAT_BAD)/$(1)
.PHONY: flat-timing-bad-input
flat-timing-bad-input:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/short_period $(FLAT_BAD)/drop_net
	ln -s $(TOP)/6_final.v $(TOP)/6_final.spef $(FLAT_BAD)/short_period/
	sed -f tests/cases/flat_timing/short_core_period.sed flow/sdc/mezdra_das.sdc > $(FLAT_BAD)/short_core_period.sdc
	grep -q 'create_clock -name core_clk -period 700 ' $(FLAT_BAD)/short_core_period.sdc
	grep -q 'set core_period 700$$' $(FLAT_BAD)/short_core_period.sdc
	if $(call flat_bad_run,short_period) SDC_FILE=$(FLAT_BAD)/short_core_period.sdc; then \
		echo "flat-timing-bad-input: flat_timing.tcl passed a 700 ps core clock"; exit 1; fi
	grep "^FAIL flat_timing: slow corner, setup WNS -" $(FLAT_BAD)/short_period/flat_timing_bad.log
	ln -s $(TOP)/6_final.v $(FLAT_BAD)/drop_net/
	python3 tests/cases/flat_timing/drop_net.py $(TOP)/6_final.spef $(FLAT_BAD)/drop_net/6_final.spef
	if $(call flat_bad_run,drop_net); then \
		echo "flat-timing-bad-input: flat_timing.tcl passed a SPEF without a loaded net"; exit 1; fi
	grep "flat_timing: 1 loaded nets without parasitics" $(FLAT_BAD)/drop_net/flat_timing_bad.log

# Setup and hold of a routed level with each corner's own derates, on the flow's parasitics
.PHONY: corner-timing-mezdra_das
corner-timing-mezdra_das:
	$(call stage,mezdra_das,scripts/corner_timing.tcl,corner_timing) CHECK_DB=$(TOP)/$(CHECK_STAGE).odb

# Static IR drop of both levels together: the top's drop at each partition copy's pins plus the
# partition's own, from the two levels' sign-off runs.
ir-total:
	python3 scripts/ir_total.py $(BUILD)/signoff/mezdra_das $(BUILD)/signoff/das_head

# Idle power needs the bench's sign-off folder for its simulation command.
idle-power:
	bash scripts/idle_power.sh $(BUILD)/idle_power $(BUILD)/signoff/mezdra_das
	$(call stage,das_head,scripts/idle_power.tcl,idle_power) IDLE_POWER_DIR=$(BUILD)/idle_power \
		CHECK_DB=$(HEAD)/$(CHECK_STAGE).odb
	$(call stage,mezdra_das,scripts/idle_power.tcl,idle_power) IDLE_POWER_DIR=$(BUILD)/idle_power \
		CHECK_DB=$(TOP)/$(CHECK_STAGE).odb
