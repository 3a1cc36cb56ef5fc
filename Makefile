# Ratline-MIMO implementation flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD := $(CURDIR)/build
# The stage runner; RATLINE_STAGE_SCRIPT from the environment can replace it
RATLINE_STAGE_SCRIPT ?= $(CURDIR)/scripts/stage.sh
STAGE := $(RATLINE_STAGE_SCRIPT)
OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit

# The platform's list, plus DFFHQx4, which has no scan twin. The weak
# cells are named by family so that hold repair can use the HB delay cells:
# the scan chains' flop-to-flop hold paths took one BUFx2 a flop.
WEAK_CELLS := A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1*xp* OAI*xp* XNOR2xp* XOR2xp*
DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(WEAK_CELLS)) SDF* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT alone, and the repairs swap to SLVT where needed
SYNTH_DONT_USE := $(DONT_USE) HB*_ASAP7* *_ASAP7_75t_SL

LANE_RTL ?= $(sort $(wildcard rtl/lane/*.sv))
FRONTEND_RTL ?= $(sort $(wildcard rtl/frontend/*.sv))
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))

results = $(BUILD)/$(1)/results/asap7/$(1)/base
stamp = $(BUILD)/$(1)/stamps/$(2).key
orfs = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) RATLINE_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)

# From the clock tree on, the flow also reads flow/common/route.mk, which
# includes the level's config.mk; a level's own flow/LEVEL/route.mk, where it
# has one, comes first and includes it. Their settings join only the later
# stages' keys, so a change there restarts the flow at the clock tree.
orfs_late = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(if $(wildcard flow/$(1)/route.mk),$(1),common)/route.mk RATLINE_LEVEL_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) RATLINE_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'$(if $(filter ratline,$(1)), 'RATLINE_PARTITION_GDS=$(ratline_gds)')

# Command-line settings reach the flow through make, and join each stage's key
overrides = \# $(MAKEOVERRIDES)

# Stage inputs
lane_rtl := $(COMMON_RTL) $(LANE_RTL)
frontend_rtl := $(COMMON_RTL) $(FRONTEND_RTL)
config_inputs = flow/$(1)/config.mk flow/common/asap7.mk
sdc_inputs = constraints/$(1)_flow.sdc constraints/$(1)_func.sdc /opt/signoff/sdc.tcl
partition_floorplan := $(addprefix flow/common/,outline.tcl bands.tcl pins.tcl scan_swap.tcl pdn_partition.tcl band_blockages.tcl macro_tracks.tcl)
lane_floorplan := $(partition_floorplan) flow/lane/pins.tcl flow/lane/macros.tcl
frontend_floorplan := $(partition_floorplan) flow/frontend/pins.tcl flow/frontend/macros.tcl
ratline_floorplan := $(addprefix flow/common/,bands.tcl pins.tcl scan_swap.tcl) $(addprefix flow/ratline/,outline.tcl layout.tcl pins.tcl macros.tcl pdn.tcl fixed_cells.tcl merge_place.tcl repeaters.tcl rows.tcl fastroute.tcl) $(BUILD)/lane/abstract/lane_band_pins.txt
lane_stitch := flow/common/scan_stitch.tcl flow/lane/global_place.tcl flow/lane/fanout_trees.tcl
frontend_stitch := flow/common/scan_stitch.tcl
ratline_stitch := flow/ratline/placed_cells.tcl flow/ratline/scan_stitch.tcl flow/ratline/repeaters.tcl flow/ratline/fanout_trees.tcl flow/ratline/rows.tcl flow/ratline/gplace_hold.tcl $(BUILD)/lane/abstract/lane_band_pins.txt
late_inputs = $(call config_inputs,$(1)) flow/common/route.mk $(wildcard flow/$(1)/route.mk) flow/common/rc.tcl $(if $(filter ratline,$(1)),flow/ratline/final_rc.tcl $(ratline_typical_views))
cts_hooks := $(addprefix flow/common/,cts_sram_clocks.tcl cts_repair.tcl)
lane_cts_hooks := flow/lane/cts_prepare.tcl
ratline_cts_hooks := $(addprefix flow/ratline/,cts_trunk.tcl cts_balance.tcl rebuffer_chains.tcl touch_limits.tcl trunk_rc.tcl hold_mend.tcl)
ratline_grt_hooks := flow/ratline/grt_congestion.tcl flow/ratline/rebuffer_chains.tcl flow/ratline/touch_limits.tcl flow/ratline/trunk_rc.tcl
lane_grt_hooks := flow/lane/grt_repair.tcl
route_hooks := flow/common/route_fill.tcl
ratline_route_hooks := flow/ratline/route_prepare.tcl flow/ratline/straight_guides.tcl flow/ratline/trunk_ndr.tcl $(foreach part,lane frontend,$(BUILD)/$(part)/abstract/$(part)_band_pins.txt)

# The hold ECO's margin over the SDC's uncertainty, the routing layers and
# the global-route adjustments of each level. Signoff read the front end's
# scan_in port path 9 ps worse than the ECO's own figure (frontend_eco), and
# a margin of 20 ps asked for 6,874 hold buffers on the front end's scan
# hops, against 96 at 10 ps
ECO_HOLD_MARGIN ?= 12
# The lane's ECO repairs hold to 5 ps (run lane_eco3): its flow figures
# equalled sign-off's on lane_route5 (hold +1.72 ps at FF both), and at
# 8 ps its first stage added 1,198 hold buffers
eco_hold_margin_lane ?= 5
ECO_CLOCK_SLEW ?= 58
# Setup repair in the ECO, ahead of the hold repair (1 or 0)
ECO_SETUP ?= 1
results_eco = $(BUILD)/$(1)/results/asap7/$(1)/eco
HANDOFF := $(BUILD)/handoff
max_layer_lane := M6
max_layer_frontend := M6
max_layer_ratline := M7
fastroute_lane := $(FLOW_HOME)/platforms/asap7/fastroute.tcl
fastroute_frontend := $(FLOW_HOME)/platforms/asap7/fastroute.tcl
fastroute_ratline := $(CURDIR)/flow/ratline/eco_route.tcl
eco_inputs_ratline := flow/ratline/eco_route.tcl flow/ratline/fastroute.tcl

# The abstract's source: the routed database, or the placed or clock-tree
# one while a partition is not yet routed on its current RTL
abstract_from_lane ?= final
abstract_from_frontend ?= eco
abstract_from_ratline ?= final
abstract_db_place := 3_place.odb
abstract_db_cts := 4_cts.odb
abstract_db_final := 6_final.odb
abstract_db_eco := ../eco/6_final.odb

# The stage that signoff's run needs. The ECO is two stages of its own
# (make LEVEL-eco-grt, then LEVEL-eco, then signoff with -D variant=eco);
# the front end signs off on its ECO (run frontend_eco5), and the top
# reads that ECO's views and GDS
signoff_from_lane ?= gds
signoff_from_frontend ?= eco
signoff_from_ratline ?= gds

# The top reads the partitions' abstracts
ratline_rtl := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
ratline_blocks := $(foreach part,lane frontend,$(addprefix $(BUILD)/$(part)/abstract/$(part),.lef _slow.lib _fast.lib))
# and from the clock tree on, their typical views (flow/ratline/route.mk)
ratline_typical_views := $(foreach part,lane frontend,$(BUILD)/$(part)/abstract/$(part)_typical.lib)
# The top merges, and its GDS stage keys on, each partition's layout as the
# partition signs off on it
signoff_results = $(if $(filter eco,$(signoff_from_$(1))),$(call results_eco,$(1)),$(call results,$(1)))
ratline_gds = $(foreach part,lane frontend,$(call signoff_results,$(part))/6_final.gds)

.PHONY: help lane frontend ratline ci-flow early signoff
help:
	@echo "Targets:"
	@echo "  LEVEL-synth LEVEL-floorplan              one stage of lane, frontend or ratline"
	@echo "  LEVEL-gplace LEVEL-place                  global placement, then repair and detailed placement"
	@echo "  LEVEL                                     through placement, with report, checks and picture"
	@echo "  LEVEL-cts LEVEL-grt                       clock tree with repair, then global route with repair"
	@echo "  LEVEL-route LEVEL-final LEVEL-gds         detailed route, final database, GDS"
	@echo "  LEVEL-final-report LEVEL-final-check      figures and checks of the routed level"
	@echo "  LEVEL-final-image                         picture of the routed level"
	@echo "  LEVEL-abstract                            LEF and slow, typical and fast Liberty of a level"
	@echo "  LEVEL-handoff, handoff                    A0: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode"
	@echo "  LEVEL-handoff-b0, handoff-b0              the same for B0, from the level's last B0 round (b0_round_LEVEL)"
	@echo "  LEVEL-signoff                             the level to GDS, then signoff run signoff/LEVEL.toml"
	@echo "  signoff                                   every level to GDS and through signoff, then own-checks"
	@echo "  own-checks                                targets, scan shift, four-state check and flat timing"
	@echo "  ci-flow                                   the lane through global placement, with its checks"
	@echo "  early                                     signoff's early checks at every level"
	@echo "  targets                                   the targets that signoff does not measure, on the latest databases"
	@echo "  LEVEL-sta-b0                              STA of a routed level at the B0 period (B0_DB=...)"
	@echo "  LEVEL-eco-count                           cells that the B0 rounds changed, against 5% of A0's"
	@echo "  LEVEL-b0-round                            a B0 round on a copy of the routed level (B0_ROUND=b0_1)"
	@echo "  LEVEL-b0-final                            a B0 round's detailed route if it sized cells, its report and GDS"

# Constraint checks in every mode, then the floorplan checks, on one database
checks = failed=0; \
	for mode in func shift flow; do \
	  RATLINE_ROOT=$(CURDIR) RATLINE_BUILD=$(BUILD) RATLINE_LEVEL=$(1) RATLINE_DB=$(2) RATLINE_MODE=$$mode \
	    $(OPENROAD) scripts/check_constraints.tcl > $(BUILD)/$(1)/$(3)_constraints_$$mode.txt 2>&1 || failed=1; \
	  grep -E 'PASS|FAIL|^Checking' $(BUILD)/$(1)/$(3)_constraints_$$mode.txt; \
	done; \
	RATLINE_ROOT=$(CURDIR) RATLINE_BUILD=$(BUILD) RATLINE_LEVEL=$(1) RATLINE_DB=$(2) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/$(1)/$(3)_floorplan.txt 2>&1 || failed=1; \
	grep -E 'PASS|FAIL|SKIP|^Checking' $(BUILD)/$(1)/$(3)_floorplan.txt; \
	if [ $$failed = 0 ]; then exit 0; fi; \
	scripts/open_checks.sh $(1) $(BUILD)/$(1)/$(3)_constraints_*.txt $(BUILD)/$(1)/$(3)_floorplan.txt

# The ECO routes only the nets that it changed, or with 0 every signal net
# again from the guides (flow/common/eco_detail.tcl); the front end's
# incremental routes stopped on DRT-1231 in both of frontend_eco4's
eco_route_attempts_frontend := 0

# The ECO's settings for level $(1)
eco_env = RATLINE_ROOT=$(CURDIR) RATLINE_BUILD=$(BUILD) RATLINE_LEVEL=$(1) RATLINE_DB=$(call results,$(1))/6_final.odb \
	  RATLINE_ECO_DIR=$(call results_eco,$(1)) RATLINE_ECO_HOLD_MARGIN=$(or $(eco_hold_margin_$(1)),$(ECO_HOLD_MARGIN)) RATLINE_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) RATLINE_ECO_SETUP=$(ECO_SETUP) \
	  RATLINE_MAX_LAYER=$(max_layer_$(1)) MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=$(max_layer_$(1)) RATLINE_FASTROUTE=$(fastroute_$(1))

# Copy a level's views for the hand-off: level, revision, results, views
define handoff_views
rm -rf $(HANDOFF)/$(2)/$(1) && mkdir -p $(HANDOFF)/$(2)/$(1)
cp $(3)/6_final.gds $(HANDOFF)/$(2)/$(1)/$(1).gds
cp $(3)/6_final.v $(HANDOFF)/$(2)/$(1)/$(1).v
cp $(3)/6_final.spef $(HANDOFF)/$(2)/$(1)/$(1).spef
cp $(BUILD)/$(1)/$(4)/$(1).lef $(foreach corner,slow typical fast,$(BUILD)/$(1)/$(4)/$(1)_$(corner).lib) $(HANDOFF)/$(2)/$(1)/
for mode in func shift; do \
  RATLINE_ROOT=$(CURDIR) RATLINE_BUILD=$(BUILD) RATLINE_LEVEL=$(1) RATLINE_MODE=$$mode RATLINE_DB=$(3)/6_final.odb RATLINE_REVISION=$(2) \
    RATLINE_SDC_OUT=$(HANDOFF)/$(2)/$(1)/$(1)_$$mode.sdc $(OPENROAD) flow/common/handoff_sdc.tcl > $(HANDOFF)/$(2)/$(1)/$(1)_$$mode.sdc.log 2>&1 || exit 1; \
done
ls -l $(HANDOFF)/$(2)/$(1)
endef

# Write a level's B0 views from its round's database: level, results
define b0_views
mkdir -p $(BUILD)/$(1)/abstract_b0
$(if $(filter ratline,$(1)),,RATLINE_ROOT=$(CURDIR) RATLINE_LEVEL=$(1) RATLINE_DB=$(2)/6_final.odb \
  RATLINE_BAND_PINS=$(BUILD)/$(1)/abstract_b0/$(1)_band_pins.txt $(OPENROAD) flow/common/band_pins.tcl > $(BUILD)/$(1)/abstract_b0/band_pins.log 2>&1 || exit 1)
for corner in slow typical fast; do \
  RATLINE_ROOT=$(CURDIR) RATLINE_BUILD=$(BUILD) RATLINE_LEVEL=$(1) RATLINE_CORNER=$$corner RATLINE_STAGE=final RATLINE_REVISION=b0 \
    RATLINE_DB=$(2)/6_final.odb RATLINE_ABSTRACT_DIR=$(BUILD)/$(1)/abstract_b0 \
    $(OPENROAD) flow/common/abstract.tcl > $(BUILD)/$(1)/abstract_b0/$$corner.log 2>&1 || exit 1; \
done
endef

# Per-level stages, each rerun only when its inputs' contents change
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-gplace $(1)-report $(1)-check $(1)-image $(1)-abstract
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-final-report $(1)-final-check $(1)-final-image $(1)-signoff $(1)-band-pins
.PHONY: $(1)-eco-grt $(1)-eco
$(1)-synth: $(if $(filter ratline,$(1)),lane-abstract frontend-abstract)
	$(STAGE) $(call stamp,$(1),synth) "$(call orfs,$(1)) 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth $(overrides)" -- \
	  $(call config_inputs,$(1)) $(call sdc_inputs,$(1)) $($(1)_rtl) $($(1)_blocks)

$(1)-floorplan: $(1)-synth
	$(STAGE) $(call stamp,$(1),floorplan) "$(call orfs,$(1)) 'DONT_USE_CELLS=$(DONT_USE)' do-floorplan $(overrides)" -- \
	  $(call stamp,$(1),synth) $(call config_inputs,$(1)) $($(1)_floorplan)

$(1)-gplace: $(1)-floorplan
	$(STAGE) $(call stamp,$(1),gplace) "$(call orfs,$(1)) 'DONT_USE_CELLS=$(DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp $(overrides)" -- \
	  $(call stamp,$(1),floorplan) $(call config_inputs,$(1)) $($(1)_stitch)

$(1)-place: $(1)-gplace
	$(STAGE) $(call stamp,$(1),place) "$(call orfs,$(1)) 'DONT_USE_CELLS=$(DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc $(overrides)" -- \
	  $(call stamp,$(1),gplace) $(call config_inputs,$(1)) flow/common/place_repair.tcl $(if $(filter ratline,$(1)),flow/ratline/place_repair.tcl flow/ratline/touch_limits.tcl flow/ratline/check_repeater_nets.tcl)

$(1)-report: $(1)-place
	RATLINE_ROOT=$(CURDIR) RATLINE_BUILD=$(BUILD) RATLINE_LEVEL=$(1) RATLINE_DB=$(call results,$(1))/3_place.odb \
	  $(OPENROAD) scripts/report_place.tcl 2>&1 | tee $(BUILD)/$(1)/place_report.txt

$(1)-check: $(1)-place
	$$(call checks,$(1),$(call results,$(1))/3_place.odb,check)

$(1)-image: $(1)-place
	RATLINE_DB=$(call results,$(1))/3_place.odb RATLINE_IMAGE=$(BUILD)/$(1)/$(1)_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/save_image.tcl

# Clock tree, then setup and hold repair in the post-tree hook
$(1)-cts: $(1)-place
	$(STAGE) $(call stamp,$(1),cts) "$(call orfs_late,$(1)) do-4_1_cts do-4_cts $(overrides)" -- \
	  $(call stamp,$(1),place) $(call late_inputs,$(1)) $(call sdc_inputs,$(1)) $(cts_hooks) $($(1)_cts_hooks)

$(1)-grt: $(1)-cts
	$(STAGE) $(call stamp,$(1),grt) "$(call orfs_late,$(1)) do-5_1_grt $(overrides)" -- \
	  $(call stamp,$(1),cts) $(call late_inputs,$(1)) $($(1)_grt_hooks)

$(1)-route: $(1)-grt $(if $(filter ratline,$(1)),lane-band-pins frontend-band-pins)
	$(STAGE) $(call stamp,$(1),route) "$(call orfs_late,$(1)) do-5_2_route $(overrides)" -- \
	  $(call stamp,$(1),grt) $(call late_inputs,$(1)) $(route_hooks) $($(1)_route_hooks)

$(1)-final: $(1)-route
	$(STAGE) $(call stamp,$(1),final) "$(call orfs_late,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report $(overrides)" -- \
	  $(call stamp,$(1),route) $(call late_inputs,$(1))

$(1)-gds: $(1)-final
	$(STAGE) $(call stamp,$(1),gds) "$(call orfs_late,$(1)) do-gds $(overrides)" -- \
	  $(call stamp,$(1),final) $(call late_inputs,$(1)) $($(1)_gds)

# ECO on the routed database in two stages, each with its own database:
# the edits and the global route (eco_grt.odb), then the detailed route,
# the final report and the GDS of the ECO variant, which signoff and the
# views read
$(1)-eco-grt: $(1)-gds
	$(STAGE) $(call stamp,$(1),eco_grt) "mkdir -p $(call results_eco,$(1)) && \
	  $(call eco_env,$(1)) $(OPENROAD) flow/common/eco.tcl > $(BUILD)/$(1)/eco_grt.log 2>&1" -- \
	  $(call stamp,$(1),gds) $(call late_inputs,$(1)) flow/common/eco.tcl flow/common/eco_nets.tcl scripts/load_level.tcl $(call sdc_inputs,$(1)) $(eco_inputs_$(1))

$(1)-eco: $(1)-eco-grt
	$(STAGE) $(call stamp,$(1),eco) "$(call eco_env,$(1)) $(if $(eco_route_attempts_$(1)),RATLINE_ECO_ROUTE_ATTEMPTS=$(eco_route_attempts_$(1)) )\
	  $(OPENROAD) flow/common/eco_detail.tcl > $(BUILD)/$(1)/eco.log 2>&1 && \
	  cp $(call results,$(1))/6_final.sdc $(call results_eco,$(1))/6_1_fill.sdc && \
	  $(call orfs_late,$(1)) FLOW_VARIANT=eco do-6_report do-gds $(overrides)" -- \
	  $(call stamp,$(1),eco_grt) flow/common/eco_detail.tcl

$(1)-final-report: $(1)-final
	RATLINE_ROOT=$(CURDIR) RATLINE_BUILD=$(BUILD) RATLINE_LEVEL=$(1) RATLINE_DB=$(call results,$(1))/6_final.odb \
	  $(OPENROAD) scripts/report_route.tcl 2>&1 | tee $(BUILD)/$(1)/final_report.txt

$(1)-final-check: $(1)-final
	$$(call checks,$(1),$(call results,$(1))/6_final.odb,final_check)

$(1)-final-image: $(1)-final
	RATLINE_DB=$(call results,$(1))/6_final.odb RATLINE_IMAGE=$(BUILD)/$(1)/$(1)_final.png RATLINE_ROUTING=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/save_image.tcl

$(1)-signoff: $(1)-$(signoff_from_$(1))
	signoff run signoff/$(1).toml --record $(if $(filter eco,$(signoff_from_$(1))),-D variant=eco)

# Views of a level, one corner a session: the partitions' for the top, the
# top's for the hand-off
$(1)-abstract: $(if $(filter ratline,$(1)),$(1)-$(abstract_from_$(1)),$(1)-band-pins)
	$(STAGE) $(call stamp,$(1),abstract) "mkdir -p $(BUILD)/$(1)/abstract && \
	  for corner in slow typical fast; do \
	    RATLINE_ROOT=$(CURDIR) $(if $(filter ratline,$(1)),RATLINE_BUILD=$(BUILD) )RATLINE_LEVEL=$(1) RATLINE_CORNER=\$$$$corner RATLINE_STAGE=$(abstract_from_$(1)) \
	    RATLINE_DB=$(call results,$(1))/$(abstract_db_$(abstract_from_$(1))) \
	    RATLINE_ABSTRACT_DIR=$(BUILD)/$(1)/abstract $(OPENROAD) flow/common/abstract.tcl > $(BUILD)/$(1)/abstract/\$$$$corner.log 2>&1 || exit 1; \
	  done" -- \
	  $(call stamp,$(1),$(abstract_from_$(1))) \
	  $(if $(filter ratline,$(1)),$(foreach part,lane frontend,$(foreach corner,slow typical fast,$(BUILD)/$(part)/abstract/$(part)_$(corner).lib)),$(BUILD)/$(1)/abstract/$(1)_band_pins.txt) \
	  flow/common/abstract.tcl flow/common/m6_shapes.tcl flow/common/corner_libraries.tcl flow/common/bands.tcl flow/common/rc.tcl $(call sdc_inputs,$(1))

# Hand-off views of a level under build/handoff/a0/LEVEL: GDS, LEF,
# Liberty at SS, TT and FF, netlist, SPEF, and each sign-off mode's SDC as
# the timer reads it (write_sdc), with no file of signoff's sourced. They
# come from the database that the level signs off on (its ECO's where it
# has one).
$(1)-handoff: $(1)-$(signoff_from_$(1)) $(1)-abstract
	$$(call handoff_views,$(1),a0,$(if $(filter eco,$(signoff_from_$(1))),$(call results_eco,$(1)),$(call results,$(1))),abstract)

# B0's hand-off views under build/handoff/b0/LEVEL, from the level's last
# B0 round (b0_round_LEVEL), with views written at 889 ps
$(1)-handoff-b0:
	@test -n "$$(b0_round_$(1))" || { echo "handoff-b0: $(1) has no B0 round to hand off (b0_round_$(1))"; exit 1; }
	@test -f $(BUILD)/$(1)/results/asap7/$(1)/$$(b0_round_$(1))/6_final.odb || \
	  { echo "handoff-b0: no database of round $$(b0_round_$(1)) for $(1)"; exit 1; }
	$$(call b0_views,$(1),$(BUILD)/$(1)/results/asap7/$(1)/$$(b0_round_$(1)))
	$$(call handoff_views,$(1),b0,$(BUILD)/$(1)/results/asap7/$(1)/$$(b0_round_$(1)),abstract_b0)

# The partition's M6 wiring in its bands, by pin, which its abstract draws into the pins
$(1)-band-pins: $(1)-$(abstract_from_$(1))
	$(STAGE) $(call stamp,$(1),band_pins) "mkdir -p $(BUILD)/$(1)/abstract && \
	  RATLINE_ROOT=$(CURDIR) RATLINE_LEVEL=$(1) RATLINE_DB=$(call results,$(1))/$(abstract_db_$(abstract_from_$(1))) \
	  RATLINE_BAND_PINS=$(BUILD)/$(1)/abstract/$(1)_band_pins.txt $(OPENROAD) flow/common/band_pins.tcl" -- \
	  $(call stamp,$(1),$(abstract_from_$(1))) flow/common/band_pins.tcl flow/common/m6_shapes.tcl flow/common/bands.tcl

$(1): $(1)-place $(1)-report $(1)-check $(1)-image
endef
SHELL := /bin/bash
$(foreach level,lane frontend ratline,$(eval $(call level_rules,$(level))))

# CI: the lane through global placement, held to its constraints and floorplan
ci-flow: lane-gplace
	$(call checks,lane,$(call results,lane)/3_3_place_gp.odb,ci)

# Signoff's early checks: the placed database where there is one, else the netlist
early:
	@failed=0; \
	for level in lane frontend ratline; do \
	  input=$$(ls $(BUILD)/$$level/results/asap7/$$level/base/3_place.odb $(BUILD)/$$level/results/asap7/$$level/base/1_2_yosys.v 2>/dev/null | head -1); \
	  if [ -z "$$input" ]; then echo "early: $$level has no netlist yet"; failed=1; continue; fi; \
	  echo "early: $$level from $$input"; \
	  signoff run signoff/$$level.toml --early $$input || failed=1; \
	done; \
	exit $$failed

# Targets that signoff does not measure, on each level's latest database,
# the partitions' abstracts and the signoff runs' reports. A missing input
# fails its check.
# A level's database is the ECO's where the level signs off on its ECO, else
# its furthest stage's
latest_db = $(if $(filter eco,$(signoff_from_$(1))),$(call results_eco,$(1))/6_final.odb,$(lastword $(wildcard $(addprefix $(call results,$(1))/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))))
SIGNOFF_OUT ?= $(BUILD)/signoff
TARGETS_OUT := $(BUILD)/targets
level_dbs = RATLINE_LANE_DB=$(call latest_db,lane) RATLINE_FRONTEND_DB=$(call latest_db,frontend) RATLINE_TOP_DB=$(call latest_db,ratline)

.PHONY: targets
targets:
	@mkdir -p $(TARGETS_OUT); failed=0; \
	for check in utilisation slvt instances channels; do \
	  echo "targets: $$check"; \
	  RATLINE_ROOT=$(CURDIR) $(level_dbs) $(OPENROAD) scripts/check_$$check.tcl > $(TARGETS_OUT)/$$check.txt 2>&1 || failed=1; \
	  grep -E 'PASS|FAIL|^Reading|^  |failures$$' $(TARGETS_OUT)/$$check.txt; \
	done; \
	$(foreach level,lane frontend,echo "targets: $(level) bands"; \
	  RATLINE_ROOT=$(CURDIR) RATLINE_LEVEL=$(level) RATLINE_DB=$(call latest_db,$(level)) RATLINE_LEF=$(BUILD)/$(level)/abstract/$(level).lef \
	    $(OPENROAD) scripts/check_bands.tcl > $(TARGETS_OUT)/$(level)_bands.txt 2>&1 || failed=1; \
	  grep -E 'PASS|FAIL|^Checking|^  |failures$$' $(TARGETS_OUT)/$(level)_bands.txt;) \
	echo "targets: lane scan inputs"; \
	RATLINE_DB=$(call latest_db,lane) $(OPENROAD) scripts/check_scan_inputs.tcl > $(TARGETS_OUT)/lane_scan_inputs.txt 2>&1 || failed=1; \
	grep -E 'PASS|FAIL|failures$$' $(TARGETS_OUT)/lane_scan_inputs.txt; \
	echo "targets: IR drop"; \
	python3 scripts/check_ir_split.py $(addprefix $(SIGNOFF_OUT)/,ratline frontend lane) > $(TARGETS_OUT)/ir.txt 2>&1 || failed=1; \
	cat $(TARGETS_OUT)/ir.txt; \
	if [ $$failed = 0 ]; then exit 0; fi; \
	scripts/open_checks.sh "" $(TARGETS_OUT)/*.txt

# Timing of a routed level at the B0 period by STA alone, in one session of
# two threads under 8 GB: B0_DB names the database (the level's A0 result by
# default, its SPEF beside it) and B0_VIEWS the build with the partitions'
# views for the top. The failing endpoints and their cones go to build/b0_sta.
B0_STA_OUT := $(BUILD)/b0_sta
B0_VIEWS ?= $(BUILD)
B0_MEMORY_KB := 8388608
b0_levels := lane frontend ratline

# The B0 round that each level hands off, its last one
b0_round_lane ?=
b0_round_frontend ?= b0_d
b0_round_ratline ?=
ratline_gds_b0 = $(foreach part,lane frontend,$(BUILD)/$(part)/results/asap7/$(part)/$(or $(b0_round_$(part)),none)/6_final.gds)
.PHONY: $(addsuffix -sta-b0,$(b0_levels))
$(addsuffix -sta-b0,$(b0_levels)): %-sta-b0:
	@mkdir -p $(B0_STA_OUT)
	@echo "sta-b0: $* from $(or $(B0_DB),$(call results,$*)/6_final.odb)"
	@ulimit -v $(B0_MEMORY_KB); RATLINE_ROOT=$(CURDIR) RATLINE_LEVEL=$* RATLINE_DB=$(or $(B0_DB),$(call results,$*)/6_final.odb) \
	  RATLINE_BUILD=$(B0_VIEWS) RATLINE_STA_OUT=$(B0_STA_OUT) \
	  nice -n 10 timeout 3600 openroad -threads 2 -no_init -exit scripts/b0_sta.tcl > $(B0_STA_OUT)/$*.log 2>&1; \
	  status=$$?; grep '^b0_sta:' $(B0_STA_OUT)/$*.log; grep -m 1 -E '^(Error|\[ERROR)' $(B0_STA_OUT)/$*.log; \
	  if [ $$status != 0 ]; then echo "sta-b0: $* failed (see $(B0_STA_OUT)/$*.log)"; exit 1; fi

# The B0 ECO budget of a partition over its rounds (scripts/eco_count.py):
# each round's signoff run folder, and A0's signoff run for the instance count
B0_A0_REPORT ?= $(BUILD)/signoff/$*/report.json
B0_ROUNDS ?= $(wildcard $(BUILD)/signoff/$*_b0-*/report.json)
.PHONY: $(addsuffix -eco-count,$(b0_levels))
$(addsuffix -eco-count,$(b0_levels)): %-eco-count:
	python3 scripts/eco_count.py --a0 $(B0_A0_REPORT) $(or $(B0_ROUNDS),$(BUILD)/signoff/$*_b0-none)

.PHONY: eco-count-test
eco-count-test:
	python3 scripts/test_eco_count.py

# A B0 round (eco/b0_round.tcl) on a copy of B0_FROM (the level's A0
# database by default) and its SPEF, over the cones that LEVEL-sta-b0 wrote.
# The round writes the variant B0_ROUND: 6_final.odb when every change kept
# its footprint, else eco_grt.odb for flow/common/eco_detail.tcl
# (B0_SIZE=1). B0_BUDGET caps the cells that the round may change.
# B0_RESIZE lists clock buffers to resize, as pairs of instance and master.
B0_ROUND ?= b0_1
B0_SIZE ?= 0
.PHONY: $(addsuffix -b0-round,$(b0_levels))
$(addsuffix -b0-round,$(b0_levels)): %-b0-round:
	@copy=$(BUILD)/$*/b0_start/$(B0_ROUND); mkdir -p $$copy; \
	  from=$(or $(B0_FROM),$(call results,$*)/6_final.odb); \
	  echo "b0-round: $* from a copy of $$from into $(B0_ROUND)"; \
	  cp $$from $$copy/start.odb && cp $${from%.odb}.spef $$copy/start.spef || exit 1; \
	  RATLINE_ROOT=$(CURDIR) RATLINE_BUILD=$(B0_VIEWS) RATLINE_LEVEL=$* RATLINE_DB=$$copy/start.odb \
	  RATLINE_B0_DIR=$(BUILD)/$*/results/asap7/$*/$(B0_ROUND) RATLINE_CONE=$(B0_STA_OUT)/$*_cone.txt RATLINE_B0_SIZE=$(B0_SIZE) RATLINE_B0_RESIZE='$(B0_RESIZE)' \
	  $(if $(B0_BUDGET),RATLINE_B0_BUDGET=$(B0_BUDGET)) RATLINE_DONT_USE='$(DONT_USE)' \
	  RATLINE_MAX_LAYER=$(max_layer_$*) MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=$(max_layer_$*) RATLINE_FASTROUTE=$(fastroute_$*) \
	  nice -n 10 openroad -threads 2 -no_init -exit eco/b0_round.tcl > $(BUILD)/$*/b0_round_$(B0_ROUND).log 2>&1; \
	  status=$$?; grep -E '^b0_(round|apply):' $(BUILD)/$*/b0_round_$(B0_ROUND).log; \
	  if [ $$status != 0 ]; then echo "b0-round: $* failed (see $(BUILD)/$*/b0_round_$(B0_ROUND).log)"; exit 1; fi

# A B0 round's layout: the detailed route of a round that sized cells
# (flow/common/eco_detail.tcl on the round's eco_grt.odb), or the swapped
# database as it is, then the final report and GDS of the round's flow
# variant. The report times the round with A0's flow SDC; the round's own
# signoff configuration times it at the B0 period.
.PHONY: $(addsuffix -b0-final,$(b0_levels))
$(addsuffix -b0-final,$(b0_levels)): %-b0-final:
	@dir=$(BUILD)/$*/results/asap7/$*/$(B0_ROUND); \
	  if [ -f $$dir/eco_grt.odb ]; then \
	    echo "b0-final: $* $(B0_ROUND), detailed route of the sized cells"; \
	    $(call eco_env,$*) RATLINE_ECO_DIR=$$dir \
	      $(if $(eco_route_attempts_$*),RATLINE_ECO_ROUTE_ATTEMPTS=$(eco_route_attempts_$*)) \
	      $(OPENROAD) flow/common/eco_detail.tcl > $(BUILD)/$*/b0_detail_$(B0_ROUND).log 2>&1 || exit 1; \
	  elif [ -f $$dir/6_final.odb ]; then \
	    echo "b0-final: $* $(B0_ROUND), swaps in place"; \
	    cp $$dir/6_final.odb $$dir/6_1_fill.odb || exit 1; \
	  else \
	    echo "b0-final: $* $(B0_ROUND) has no round database in $$dir"; exit 1; \
	  fi; \
	  cp $(call results,$*)/6_final.sdc $$dir/6_1_fill.sdc
	$(if $(filter ratline,$*),@for gds in $(ratline_gds_b0); do \
	  test -f $$gds || { echo "b0-final: no B0 layout $$gds of a partition (b0_round_lane, b0_round_frontend)"; exit 1; }; done)
	$(call orfs_late,$*) FLOW_VARIANT=$(B0_ROUND) do-6_report do-gds$(if $(filter ratline,$*), 'RATLINE_PARTITION_GDS=$(ratline_gds_b0)')

# The front end's B0 rounds in the order that run frontend_b0 made them,
# each from the last one's database and the cones of an STA of it at
# 889 ps: b0_a swaps to SLVT, b0_b sizes, b0_c swaps the last failing
# flop, b0_d resizes a clock delay buffer for the drop on VSS. The round
# script gained its register swaps after b0_a, so a rebuild may change
# other cells than the recorded rounds did. Not yet run from a clean
# checkout, and not part of make signoff.
fe_b0 = $(BUILD)/frontend/results/asap7/frontend
.PHONY: frontend-b0
frontend-b0: frontend-eco
	$(MAKE) --no-print-directory frontend-sta-b0 B0_DB=$(call results_eco,frontend)/6_final.odb
	$(MAKE) --no-print-directory frontend-b0-round B0_ROUND=b0_a B0_FROM=$(call results_eco,frontend)/6_final.odb
	$(MAKE) --no-print-directory frontend-b0-final B0_ROUND=b0_a
	$(MAKE) --no-print-directory frontend-sta-b0 B0_DB=$(fe_b0)/b0_a/6_final.odb
	$(MAKE) --no-print-directory frontend-b0-round B0_ROUND=b0_b B0_FROM=$(fe_b0)/b0_a/6_final.odb B0_SIZE=1
	$(MAKE) --no-print-directory frontend-b0-final B0_ROUND=b0_b
	$(MAKE) --no-print-directory frontend-sta-b0 B0_DB=$(fe_b0)/b0_b/6_final.odb
	$(MAKE) --no-print-directory frontend-b0-round B0_ROUND=b0_c B0_FROM=$(fe_b0)/b0_b/6_final.odb
	$(MAKE) --no-print-directory frontend-b0-final B0_ROUND=b0_c
	$(MAKE) --no-print-directory frontend-b0-round B0_ROUND=b0_d B0_FROM=$(fe_b0)/b0_c/6_final.odb \
	  B0_RESIZE="delaybuf_42_clk BUFx6f_ASAP7_75t_L"
	$(MAKE) --no-print-directory frontend-b0-final B0_ROUND=b0_d

# Every level to GDS, then each level's signoff alone, then the project's
# own checks. The builds may run side by side; the signoff runs do not,
# since the lane's mutants check could not start signoff's own bench script
# while the front end's run went on beside it (run clean_signoff). The
# top's part is its own flow's, so its target is a hook that the top's
# settings can replace. A level whose signoff fails does not stop the
# others, nor the own checks; the target fails if any of them failed.
SIGNOFF_TOP ?= ratline-signoff
.PHONY: handoff handoff-b0
handoff: lane-handoff frontend-handoff ratline-handoff
handoff-b0: lane-handoff-b0 frontend-handoff-b0 ratline-handoff-b0
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory -k lane-$(signoff_from_lane) frontend-$(signoff_from_frontend) \
	  ratline-$(signoff_from_ratline) || failed=1; \
	for target in lane-signoff frontend-signoff $(SIGNOFF_TOP); do \
	  $(MAKE) --no-print-directory -j1 $$target || failed=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	echo "signoff: levels and own checks $$( [ $$failed = 0 ] && echo passed || echo failed )"; \
	exit $$failed

# The project's own checks on the latest databases and sign-off reports:
# the targets that signoff does not measure, scan shift through every chain
# at every level, the four-state check and flat timing. Each runs whatever
# the others give, with its log under build/own.
OWN_OUT := $(BUILD)/own
.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_OUT); failed=0; \
	for check in targets scan-shift four-state; do \
	  if $(MAKE) --no-print-directory $$check > $(OWN_OUT)/$$check.log 2>&1; then \
	    echo "own-checks: $$check passed"; \
	  else \
	    echo "own-checks: $$check failed (see $(OWN_OUT)/$$check.log)"; failed=1; \
	  fi; \
	done; \
	if RATLINE_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) scripts/flat_timing.sh $(BUILD)/flat_timing > $(OWN_OUT)/flat_timing.log 2>&1; then \
	  echo "own-checks: flat timing passed"; \
	else \
	  echo "own-checks: flat timing failed (see $(OWN_OUT)/flat_timing.log)"; failed=1; \
	fi; \
	exit $$failed

include ci.mk
