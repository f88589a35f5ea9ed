# Clock tree, routing, finishing and hand-off views of a partition

# Clock tree and repair
CLOCK_LATENCY ?= 285
SETUP_MARGIN ?= 10
HOLD_MARGIN ?= 5

# Routing
ROUTING_LAYERS ?= M2-M5
CLOCK_LAYERS ?= M4-M5
ROUTE_SETUP_LIMIT ?= -30
ROUTE_HOLD_LIMIT ?= -5
# Global-route capacity adjustments, pairs of layer range and fraction withheld
LAYER_ADJUSTMENTS ?= $(ROUTING_LAYERS) 0.25
# Layers of the nets that the top's closing ECO routes again on new guides. The stage runs at the
# top alone, which sets M4-M7 (below); a partition would keep to its own layers.
CLOSE_RAISE_LAYERS ?= M4-M5

export CLOCK_LATENCY SETUP_MARGIN HOLD_MARGIN ROUTING_LAYERS CLOCK_LAYERS ROUTE_SETUP_LIMIT ROUTE_HOLD_LIMIT LAYER_ADJUSTMENTS

FINAL_VIEWS := $(OUT)/final/$(LEVEL).lef $(OUT)/final/$(LEVEL).v \
  $(foreach corner,slow typical fast,$(OUT)/final/$(LEVEL).$(corner).lib $(OUT)/final/$(LEVEL).$(corner).spef)

.PHONY: cts global_route route eco finish final_views
cts: $(OUT)/6_1_cts.odb
global_route: $(OUT)/6_2_global_route.odb
route: $(OUT)/6_3_detail_route.odb
eco: $(OUT)/6_4_eco.odb
finish: $(OUT)/6_final.odb
final_views: $(FINAL_VIEWS)

# Clock tree. The top's own stage is in mk/clock.mk.
ifneq ($(LEVEL),nrm_top)
$(OUT)/cts.hash: $(OUT)/5_detail_place.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/stage_figures.tcl flow/cts.tcl $(CONSTRAINTS) \
	  --setting CLOCK_LATENCY=$(CLOCK_LATENCY) --setting SETUP_MARGIN=$(SETUP_MARGIN) \
	  --setting HOLD_MARGIN=$(HOLD_MARGIN) --setting ROUTING_LAYERS=$(ROUTING_LAYERS) \
	  --setting CLOCK_LAYERS=$(CLOCK_LAYERS)

$(OUT)/6_1_cts.odb: $(OUT)/cts.hash
	$(OPENROAD) -log $(OUT)/logs/6_1_cts.log flow/cts.tcl
endif

# Detailed routing and the ECO stage have run only at each level's build thread count,
# so they always run at it, whatever THREADS the make was given: 4 for the lane, 8 for the search
# partition, 12 for the top. The stages before it gave byte-identical databases at other counts on
# the lane (global placement at 4 and 7 threads, the tree stage at 4 and 7, global route at 2 and
# 4). The count is set here rather than in flow/levels, whose files every stage's input hash reads.
ROUTE_THREADS ?= $(if $(filter nrm_lane,$(LEVEL)),4,$(if $(filter nrm_search,$(LEVEL)),8,12))
ROUTE_OPENROAD := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
# flow/setup.tcl sets the session's thread count from THREADS, so these stages get it too,
# whatever THREADS the make was given.
$(OUT)/6_3_detail_route.odb $(OUT)/6_4_eco.odb: private override export THREADS = $(ROUTE_THREADS)

# Global route
$(OUT)/global_route.hash: $(OUT)/6_1_cts.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/stage_figures.tcl flow/clock_pins.tcl flow/global_route.tcl $(CONSTRAINTS) \
	  $(if $(filter nrm_top,$(LEVEL)),flow/global_route_hold.tcl) \
	  --setting SETUP_MARGIN=$(SETUP_MARGIN) --setting HOLD_MARGIN=$(HOLD_MARGIN) \
	  --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  --setting LAYER_ADJUSTMENTS="$(LAYER_ADJUSTMENTS)"

# At the top a second hold round follows (flow/global_route_hold.tcl), on the first one's database
$(OUT)/6_2_global_route.odb: $(OUT)/global_route.hash
	$(OPENROAD) -log $(OUT)/logs/6_2_global_route.log flow/global_route.tcl
ifeq ($(LEVEL),nrm_top)
	mv $@ $(OUT)/6_2_global_route.first.odb
	$(OPENROAD) -log $(OUT)/logs/6_2_global_route_hold.log flow/global_route_hold.tcl
endif

# Every route stage ends with the open-net check (flow/check_nets.tcl), since the router counts no
# violation for a pin that a net's wire has lost. Open nets are routed once more, and a database
# with an open net left becomes .failed.odb.
CHECK_NETS = CHECK_DB=$(1) $(OPENROAD) -log $(OUT)/logs/$(basename $(notdir $(1))).nets.log flow/check_nets.tcl

# Detailed route, started only when timing at global route is nearly met
$(OUT)/detail_route.hash: $(OUT)/6_2_global_route.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/stage_figures.tcl flow/detail_route.tcl $(CONSTRAINTS) \
	  --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS) --setting ROUTE_SETUP_LIMIT=$(ROUTE_SETUP_LIMIT) \
	  --setting ROUTE_HOLD_LIMIT=$(ROUTE_HOLD_LIMIT)

# At the top, a route that ends with violations is written as 6_3_detail_route.failed.odb, and the
# repair stage (flow/route_repair.tcl) then works on it. A failed database newer than the stage's
# input hash was routed from the same inputs, so it is repaired without routing again. The
# partitions' routes end clean, and their clock ports carry no wider rule.
ifeq ($(LEVEL),nrm_top)
$(OUT)/route_repair.hash: FORCE
	@$(STAMP) $@ flow/setup.tcl flow/stage_figures.tcl flow/route_repair.tcl flow/route_common.tcl $(CONSTRAINTS) \
	  --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS)

$(OUT)/6_3_detail_route.odb: $(OUT)/detail_route.hash $(OUT)/route_repair.hash
	@if [ -f $(OUT)/6_3_detail_route.failed.odb ] && [ $(OUT)/6_3_detail_route.failed.odb -nt $(OUT)/detail_route.hash ]; then \
	  echo "detailed route: 6_3_detail_route.failed.odb is newer than its input hash; repairing it"; \
	else \
	  rm -f $(OUT)/6_3_detail_route.failed.odb; \
	  echo "$(ROUTE_OPENROAD) -log $(OUT)/logs/6_3_detail_route.log flow/detail_route.tcl"; \
	  $(ROUTE_OPENROAD) -log $(OUT)/logs/6_3_detail_route.log flow/detail_route.tcl || [ -f $(OUT)/6_3_detail_route.failed.odb ]; \
	fi
	if [ -f $(OUT)/6_3_detail_route.failed.odb ]; then \
	  $(ROUTE_OPENROAD) -log $(OUT)/logs/6_3_repair.log flow/route_repair.tcl; \
	fi
	$(call CHECK_NETS,$@)
else
$(OUT)/6_3_detail_route.odb: $(OUT)/detail_route.hash
	$(ROUTE_OPENROAD) -log $(OUT)/logs/6_3_detail_route.log flow/detail_route.tcl
	$(call CHECK_NETS,$@)
endif

# ECO on the routed database: the clock pins' width, at the top the balance of its own clock tree,
# and the last hold misses on extracted parasitics
$(OUT)/eco.hash: $(OUT)/6_3_detail_route.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/stage_figures.tcl flow/eco_repair.tcl flow/route_eco.tcl flow/route_common.tcl $(CONSTRAINTS) \
	  $(if $(filter nrm_top,$(LEVEL)),flow/clock_balance.tcl $(FINAL_PARTITION_VIEWS)) \
	  --setting HOLD_MARGIN=$(HOLD_MARGIN) --setting ROUTING_LAYERS=$(ROUTING_LAYERS) \
	  --setting CLOCK_LAYERS=$(CLOCK_LAYERS)

# The routing stops with exit status 3 when the router finds a pin without an access point
# (DRT-1231); it then runs again in a fresh session with that register's signal nets freed too.
# The top's route has needed four and more such sessions, so a run that stopped at the session
# limit resumes from its unrouted database and list of registers while its inputs are unchanged.
# The script records the first register that the router names; every other register named in the
# same session is added here, so that the next session frees them all.
ECO_ROUTE_SESSIONS := 8
$(OUT)/6_4_eco.odb: $(OUT)/eco.hash
	@if [ -f $(OUT)/6_4_eco.blocked ] && [ $(OUT)/6_4_eco.unrouted.odb -nt $(OUT)/eco.hash ]; then \
	  echo "ECO route: resuming after $$(wc -l < $(OUT)/6_4_eco.blocked) sessions"; \
	else \
	  rm -f $(OUT)/6_4_eco.blocked $(OUT)/6_4_eco.failed.odb; \
	  $(ROUTE_OPENROAD) -log $(OUT)/logs/6_4_eco.log flow/eco_repair.tcl || exit 1; \
	fi
	@attempt=1; [ -f $(OUT)/6_4_eco.blocked ] && attempt=$$(($$(wc -l < $(OUT)/6_4_eco.blocked) + 1)); \
	while :; do \
	  status=0; $(ROUTE_OPENROAD) -log $(OUT)/logs/6_4_eco_route$$attempt.log flow/route_eco.tcl || status=$$?; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	  sed -nE 's/^\[ERROR DRT-1231\] Pin (.*)\/[^/]+ does not have access point$$/\1/p' \
	    $(OUT)/logs/6_4_eco_route$$attempt.log | while read -r name; do \
	    grep -qxF "$$name" $(OUT)/6_4_eco.blocked || echo "$$name" >>$(OUT)/6_4_eco.blocked; done; \
	  if [ $$attempt -ge $(ECO_ROUTE_SESSIONS) ]; then echo "ECO route stopped on DRT-1231 in $$attempt sessions"; exit 1; fi; \
	  attempt=$$((attempt + 1)); \
	done
	$(call CHECK_NETS,$@)

# Sign-off times each corner in a session of its own, and hold inside the lane came out a few ps
# worse there than in the flow, so the lane's ECO repairs to a wider margin than the earlier
# stages. The search partition keeps 5 ps: its sign-off after a 5 ps ECO missed hold only at input
# ports, whose budgets the global route now repairs against the routed clock. (Its ECO route
# stopped on DRT-1231 at 10 ps and at 5 ps alike, at a loader register whose neighbours the ECO
# had not moved; see the search partition's sign-off record.)
ECO_HOLD_MARGIN := $(if $(filter nrm_search,$(LEVEL)),5,10)
$(OUT)/eco.hash $(OUT)/6_4_eco.odb: private HOLD_MARGIN := $(ECO_HOLD_MARGIN)

# At the top, a patch after the ECO stage for the misses that sign-off reads on the extracted
# layout: the H-tree's wire width and the broadcast's drivers (flow/eco_patch.tcl), buffers at
# register outputs and hold (flow/eco_patch_hold.tcl), then the route in sessions as in the ECO
# stage (flow/route_patch.tcl). It runs at 8 threads, whatever THREADS the make was given.
ifeq ($(LEVEL),nrm_top)
FINISH_FROM := 6_11_port
PATCH_THREADS := 8
PATCH_OPENROAD := openroad -no_init -no_splash -exit -threads $(PATCH_THREADS)
$(OUT)/patch.hash: $(OUT)/6_4_eco.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/stage_figures.tcl flow/patch_common.tcl flow/eco_patch.tcl \
	  flow/eco_patch_hold.tcl flow/route_patch.tcl flow/route_common.tcl $(CONSTRAINTS) $(FINAL_PARTITION_VIEWS) \
	  --setting HOLD_MARGIN=$(HOLD_MARGIN) --setting ROUTING_LAYERS=$(ROUTING_LAYERS) \
	  --setting CLOCK_LAYERS=$(CLOCK_LAYERS)

$(OUT)/6_5_patch.odb: $(OUT)/patch.hash
	rm -f $(OUT)/6_5_patch.blocked $(OUT)/6_5_patch.failed.odb
	$(PATCH_OPENROAD) -log $(OUT)/logs/6_5_patch.log flow/eco_patch.tcl
	$(PATCH_OPENROAD) -log $(OUT)/logs/6_5_patch_hold.log flow/eco_patch_hold.tcl
	@attempt=1; while :; do \
	  status=0; $(PATCH_OPENROAD) -log $(OUT)/logs/6_5_patch_route$$attempt.log flow/route_patch.tcl || status=$$?; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	  if [ $$attempt -ge 4 ]; then echo "patch route stopped on DRT-1231 in $$attempt sessions"; exit 1; fi; \
	  attempt=$$((attempt + 1)); \
	done
	$(call CHECK_NETS,$@)

$(OUT)/patch.hash $(OUT)/6_5_patch.odb: private HOLD_MARGIN := $(ECO_HOLD_MARGIN)
$(OUT)/6_5_patch.odb: private override export THREADS = $(PATCH_THREADS)

# The top's own tree balanced again on the patch's extraction, by threshold swaps alone
$(OUT)/balance.hash: $(OUT)/6_5_patch.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/stage_figures.tcl flow/clock_balance.tcl flow/clock_rebalance.tcl flow/route_common.tcl \
	  $(CONSTRAINTS) $(FINAL_PARTITION_VIEWS) \
	  --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS)

$(OUT)/6_6_balance.odb: $(OUT)/balance.hash
	$(PATCH_OPENROAD) -log $(OUT)/logs/6_6_balance.log flow/clock_rebalance.tcl
	$(call CHECK_NETS,$@)
$(OUT)/6_6_balance.odb: private override export THREADS = $(PATCH_THREADS)

# Fixes on the balanced layout: slews judged at every standard cell's pin as sign-off judges them
# (step-ups, and buffers behind drivers without a larger size), and the H-tree rule's spacing
$(OUT)/fix.hash: $(OUT)/6_6_balance.odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/stage_figures.tcl flow/patch_common.tcl flow/fix_common.tcl flow/fix_decide.tcl \
	  flow/fix_route.tcl flow/route_common.tcl $(CONSTRAINTS) $(FINAL_PARTITION_VIEWS) \
	  --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS)

$(OUT)/6_7_fix.odb: $(OUT)/fix.hash
	rm -f $(OUT)/6_7_fix.failed.odb $(OUT)/6_7_fix.changes
	$(PATCH_OPENROAD) -log $(OUT)/logs/6_7_fix.log flow/fix_decide.tcl
	$(PATCH_OPENROAD) -log $(OUT)/logs/6_7_fix_route.log flow/fix_route.tcl
	$(call CHECK_NETS,$@)
$(OUT)/6_7_fix.odb: private override export THREADS = $(PATCH_THREADS)

# Closing ECO on the fix stage's extraction: long nets of the setup paths within a margin at SS,
# of the slew misses and of ring_clk's slow leaves routed again on M4 to M7, hold buffers with
# slack to spare taken out, signal nets beside the H-tree and any open net routed again
# (flow/close_decide.tcl, flow/close_route.tcl); then threshold-voltage swaps on its extraction
# (flow/close_swap.tcl). The route checks its own nets.
CLOSE_LOW_LENGTH := 10
CLOSE_SETUP_MARGIN := 40
CLOSE_CLOCK_SLEW := 90
CLOSE_RAISE_LAYERS := M4-M7
CLOSE_HOLD_SLACK := 40
CLOSE_HOLD_REMOVE := 300
CLOSE_SWAP_MARGIN := 3
CLOSE_SWAP_SETUP_ROOM := 40
CLOSE_THREADS := 12
# Static IR drop: make ir-report on the fix stage's layout read its worst points at these places
# (um), in the channel between the search partition and lane 0 (VDD) and in the west strip (VSS).
# Three straps are added as copies of existing ones (net, the column's x and y span, shift, in um):
# a VDD strap in that channel, 1.228 um east of the one at x 34.07, the nearest place where no
# piece of it meets a clock wire; a VSS strap the full height of the west strip, 2.56 um east of
# the one at x 6.78, where the VSS rails end in stubs; and a VSS strap in the channel midway
# between those at x 22.98 and 28.38.
CLOSE_IR_SPOTS := 36.80,194.67 9.23,187.38
CLOSE_IR_RADIUS := 30
# A cell near them keeps its threshold voltage where a pin of its output net is over 60% of the
# slew limit at SS
CLOSE_IR_SLEW := 192
CLOSE_STRAPS := {VDD 33.950 34.190 193.500 201.300 1.228} {VSS 6.660 6.900 1.000 360.300 2.560} \
  {VSS 22.860 23.100 193.500 201.300 2.700}
export CLOSE_LOW_LENGTH CLOSE_SETUP_MARGIN CLOSE_CLOCK_SLEW CLOSE_RAISE_LAYERS CLOSE_HOLD_SLACK CLOSE_HOLD_REMOVE
export CLOSE_SWAP_MARGIN CLOSE_SWAP_SETUP_ROOM CLOSE_IR_SPOTS CLOSE_IR_RADIUS CLOSE_IR_SLEW CLOSE_STRAPS
$(OUT)/close.hash: $(OUT)/6_7_fix.odb FORCE
	@$(STAMP) $@ $< $(OUT)/6_7_fix.spef flow/setup.tcl flow/stage_figures.tcl flow/patch_common.tcl flow/fix_common.tcl \
	  flow/net_check.tcl flow/htree_spacing.tcl flow/close_decide.tcl flow/close_route.tcl flow/route_common.tcl \
	  $(CONSTRAINTS) $(FINAL_PARTITION_VIEWS) \
	  --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  --setting CLOSE_LOW_LENGTH=$(CLOSE_LOW_LENGTH) --setting CLOSE_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) \
	  --setting CLOSE_CLOCK_SLEW=$(CLOSE_CLOCK_SLEW) --setting CLOSE_RAISE_LAYERS=$(CLOSE_RAISE_LAYERS) \
	  --setting CLOSE_HOLD_SLACK=$(CLOSE_HOLD_SLACK) --setting CLOSE_HOLD_REMOVE=$(CLOSE_HOLD_REMOVE) \
	  --setting CLOSE_STRAPS="$(CLOSE_STRAPS)"

$(OUT)/6_8_close.routed.odb $(OUT)/6_8_close.spef &: $(OUT)/close.hash
	rm -f $(OUT)/6_8_close.failed.odb $(OUT)/6_8_close.changes $(OUT)/reports/6_8_close*.timing.txt
	$(PATCH_OPENROAD) -log $(OUT)/logs/6_8_close.log flow/close_decide.tcl
	openroad -no_init -no_splash -exit -threads $(CLOSE_THREADS) -log $(OUT)/logs/6_8_close_route.log flow/close_route.tcl
$(OUT)/6_8_close.routed.odb $(OUT)/6_8_close.spef: private override export THREADS = $(CLOSE_THREADS)

$(OUT)/close_swap.hash: $(OUT)/6_8_close.routed.odb FORCE
	@$(STAMP) $@ $< $(OUT)/6_8_close.spef flow/setup.tcl flow/stage_figures.tcl flow/close_swap.tcl $(CONSTRAINTS) \
	  $(FINAL_PARTITION_VIEWS) --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  --setting CLOSE_SWAP_MARGIN=$(CLOSE_SWAP_MARGIN) --setting CLOSE_SWAP_SETUP_ROOM=$(CLOSE_SWAP_SETUP_ROOM) \
	  --setting CLOSE_IR_SPOTS="$(CLOSE_IR_SPOTS)" --setting CLOSE_IR_RADIUS=$(CLOSE_IR_RADIUS) \
	  --setting CLOSE_IR_SLEW=$(CLOSE_IR_SLEW)

$(OUT)/6_8_close.odb: $(OUT)/close_swap.hash
	rm -f $(OUT)/6_8_close.swaps
	SWAP_STEP=decide $(PATCH_OPENROAD) -log $(OUT)/logs/6_8_close_swap_decide.log flow/close_swap.tcl
	SWAP_STEP=apply $(PATCH_OPENROAD) -log $(OUT)/logs/6_8_close_swap.log flow/close_swap.tcl

# Setup repair by sizing on the closing ECO's extraction, with the sized cells' nets routed again
# (flow/close_size.tcl)
SIZE_SETUP_MARGIN := 10
SIZE_LONG_LENGTH := 30
export SIZE_SETUP_MARGIN SIZE_LONG_LENGTH
$(OUT)/size.hash: $(OUT)/6_8_close.odb FORCE
	@$(STAMP) $@ $< $(OUT)/6_8_close.spef flow/setup.tcl flow/stage_figures.tcl flow/patch_common.tcl flow/net_check.tcl \
	  flow/htree_spacing.tcl flow/route_common.tcl flow/close_size.tcl $(CONSTRAINTS) $(FINAL_PARTITION_VIEWS) \
	  --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  --setting CLOSE_RAISE_LAYERS=$(CLOSE_RAISE_LAYERS) --setting SIZE_SETUP_MARGIN=$(SIZE_SETUP_MARGIN) \
	  --setting SIZE_LONG_LENGTH=$(SIZE_LONG_LENGTH)

$(OUT)/6_9_size.odb: $(OUT)/size.hash
	rm -f $(OUT)/6_9_size.failed.odb $(OUT)/reports/6_9_size*.timing.txt
	openroad -no_init -no_splash -exit -threads $(CLOSE_THREADS) -log $(OUT)/logs/6_9_size.log flow/close_size.tcl
$(OUT)/6_9_size.odb: private override export THREADS = $(CLOSE_THREADS)

# Clock slews at the registers and the last data slews, on the sizing stage's extraction, with the
# changed nets routed again (flow/close_slew.tcl); then setup and hold on the route's extraction,
# mended by threshold-voltage swaps (flow/close_slew_hold.tcl). The leaves mended are listed in flow/slew_leaves.txt, which
# flow/trials/slew_choose.py wrote from a trial of the stage with SLEW_LEAF_MODE=chain. Targets in
# ps at SS; the clock check's limit is 60 ps at TT, where clock slews read about 10% lower.
SLEW_CLOCK_TARGET := 55
SLEW_LEAF_LINK := 10
SLEW_LEAF_SPAN := 40
SLEW_LEAF_NEAR := 20
SLEW_LEAF_CHOICES := flow/slew_leaves.txt
SLEW_DATA_TARGET := 304
SLEW_DATA_ROOM := 25
export SLEW_CLOCK_TARGET SLEW_LEAF_LINK SLEW_LEAF_SPAN SLEW_LEAF_NEAR SLEW_LEAF_CHOICES SLEW_DATA_TARGET \
  SLEW_DATA_ROOM
$(OUT)/slew.hash: $(OUT)/6_9_size.odb FORCE
	@$(STAMP) $@ $< $(OUT)/6_9_size.spef flow/setup.tcl flow/stage_figures.tcl flow/patch_common.tcl flow/fix_common.tcl \
	  flow/net_check.tcl flow/htree_spacing.tcl flow/route_common.tcl flow/slew_route.tcl flow/close_slew.tcl \
	  $(SLEW_LEAF_CHOICES) $(CONSTRAINTS) $(FINAL_PARTITION_VIEWS) \
	  --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  --setting SLEW_CLOCK_TARGET=$(SLEW_CLOCK_TARGET) --setting SLEW_LEAF_LINK=$(SLEW_LEAF_LINK) \
	  --setting SLEW_LEAF_SPAN=$(SLEW_LEAF_SPAN) --setting SLEW_LEAF_NEAR=$(SLEW_LEAF_NEAR) \
	  --setting SLEW_DATA_TARGET=$(SLEW_DATA_TARGET) --setting SLEW_DATA_ROOM=$(SLEW_DATA_ROOM)

$(OUT)/6_10_slew.routed.odb $(OUT)/6_10_slew.spef &: $(OUT)/slew.hash
	rm -f $(OUT)/6_10_slew.failed.odb $(OUT)/reports/6_10_slew*.timing.txt
	openroad -no_init -no_splash -exit -threads $(CLOSE_THREADS) -log $(OUT)/logs/6_10_slew.log flow/close_slew.tcl
$(OUT)/6_10_slew.routed.odb $(OUT)/6_10_slew.spef: private override export THREADS = $(CLOSE_THREADS)

$(OUT)/slew_hold.hash: $(OUT)/6_10_slew.routed.odb FORCE
	@$(STAMP) $@ $< $(OUT)/6_10_slew.spef flow/setup.tcl flow/stage_figures.tcl flow/patch_common.tcl \
	  flow/close_slew_hold.tcl $(CONSTRAINTS) $(FINAL_PARTITION_VIEWS) --setting ROUTING_LAYERS=$(ROUTING_LAYERS) \
	  --setting CLOCK_LAYERS=$(CLOCK_LAYERS) --setting CLOSE_SWAP_MARGIN=$(CLOSE_SWAP_MARGIN) \
	  --setting CLOSE_SWAP_SETUP_ROOM=$(CLOSE_SWAP_SETUP_ROOM)

$(OUT)/6_10_slew.odb: $(OUT)/slew_hold.hash
	openroad -no_init -no_splash -exit -threads $(CLOSE_THREADS) -log $(OUT)/logs/6_10_slew_hold.log flow/close_slew_hold.tcl
$(OUT)/6_10_slew.odb: private override export THREADS = $(CLOSE_THREADS)

# Port stage: clock arrival at the port registers at SS, TT and FF on the slew stage's extraction
# (flow/port_arrivals.tcl, one corner a session); padding buffers taken out in front of the port
# registers over PORT_SKEW_TARGET ps from the mean at some corner, and data nets with a pin over
# PORT_DATA_SLEW ps at SS or FF split, with the changed nets routed again (flow/close_port.tcl);
# then the swap session of the slew stage on the route's extraction. The target leaves about 7 ps
# of the specification's 46.875 ps (5% of the period) for the route.
PORT_SKEW_TARGET := 40
# Ports left out of the port registers' search: the clocks, the ring ports and each level's
# ring-clock scan chain (15, 23, and 33 to 63 in steps of 10), timed against ring_clk, and the
# scan enable and resets, bounded by delays that ignore clock latency
PORT_RING_CHAINS := 15 23 33 43 53 63
PORT_SKIP := clk ring_clk scan_en rst_n ring_rst_n ring_* $(foreach n,$(PORT_RING_CHAINS),scan_in[$(n)] scan_out[$(n)])
PORT_DATA_SLEW := 300
PORT_DATA_BUFFER := BUFx8_ASAP7_75t_L
export PORT_SKEW_TARGET PORT_SKIP PORT_DATA_SLEW PORT_DATA_BUFFER
PORT_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final/$(p).lef $(foreach corner,slow typical fast,$(BUILD)/$(p)/final/$(p).$(corner).lib))
PORT_ARRIVALS_RUN = PORT_ODB=$(1) PORT_SPEF=$(2) PORT_CORNER=$(3) PORT_ARRIVALS=$(4) \
  $(PATCH_OPENROAD) -log $(OUT)/logs/$(notdir $(basename $(4))).log flow/port_arrivals.tcl
$(OUT)/port_before.hash: $(OUT)/6_10_slew.odb FORCE
	@$(STAMP) $@ $< $(OUT)/6_10_slew.spef flow/port_arrivals.tcl $(CONSTRAINTS) $(PORT_VIEWS) \
	  --setting PORT_SKIP="$(PORT_SKIP)"

$(OUT)/6_11_port.before.slow.txt $(OUT)/6_11_port.before.typical.txt $(OUT)/6_11_port.before.fast.txt &: $(OUT)/port_before.hash
	$(foreach corner,slow typical fast,$(call PORT_ARRIVALS_RUN,$(OUT)/6_10_slew.odb,$(OUT)/6_10_slew.spef,$(corner),$(OUT)/6_11_port.before.$(corner).txt) &&) true

$(OUT)/port.hash: $(OUT)/6_11_port.before.slow.txt FORCE
	@$(STAMP) $@ $(OUT)/6_10_slew.odb $(OUT)/6_10_slew.spef $(foreach corner,slow typical fast,$(OUT)/6_11_port.before.$(corner).txt) \
	  flow/setup.tcl flow/stage_figures.tcl flow/patch_common.tcl flow/fix_common.tcl flow/net_check.tcl \
	  flow/htree_spacing.tcl flow/route_common.tcl flow/slew_route.tcl flow/close_port.tcl $(CONSTRAINTS) \
	  $(FINAL_PARTITION_VIEWS) --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  --setting PORT_SKEW_TARGET=$(PORT_SKEW_TARGET) --setting PORT_DATA_SLEW=$(PORT_DATA_SLEW) \
	  --setting PORT_DATA_BUFFER=$(PORT_DATA_BUFFER)

$(OUT)/6_11_port.routed.odb $(OUT)/6_11_port.spef &: $(OUT)/port.hash
	rm -f $(OUT)/6_11_port.failed.odb $(OUT)/reports/6_11_port*.timing.txt
	PORT_BEFORE=$(OUT)/6_11_port.before.%C.txt openroad -no_init -no_splash -exit -threads $(CLOSE_THREADS) \
	  -log $(OUT)/logs/6_11_port.log flow/close_port.tcl
$(OUT)/6_11_port.routed.odb $(OUT)/6_11_port.spef: private override export THREADS = $(CLOSE_THREADS)

$(OUT)/port_hold.hash: $(OUT)/6_11_port.routed.odb FORCE
	@$(STAMP) $@ $< $(OUT)/6_11_port.spef flow/setup.tcl flow/stage_figures.tcl flow/patch_common.tcl \
	  flow/close_slew_hold.tcl $(CONSTRAINTS) $(FINAL_PARTITION_VIEWS) \
	  --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  --setting CLOSE_SWAP_MARGIN=$(CLOSE_SWAP_MARGIN) --setting CLOSE_SWAP_SETUP_ROOM=$(CLOSE_SWAP_SETUP_ROOM)

$(OUT)/6_11_port.odb: $(OUT)/port_hold.hash
	SWAP_STAGE=6_11_port openroad -no_init -no_splash -exit -threads $(CLOSE_THREADS) \
	  -log $(OUT)/logs/6_11_port_hold.log flow/close_slew_hold.tcl
$(OUT)/6_11_port.odb: private override export THREADS = $(CLOSE_THREADS)
else
# Setup misses left by the ECO's route, repaired by threshold-voltage swaps on its extraction
$(OUT)/setup_swap.hash: $(OUT)/6_4_eco.odb FORCE
	@$(STAMP) $@ $< $(OUT)/6_4_eco.spef flow/setup.tcl flow/stage_figures.tcl flow/setup_swap.tcl $(CONSTRAINTS) \
	  --setting ROUTING_LAYERS=$(ROUTING_LAYERS) --setting CLOCK_LAYERS=$(CLOCK_LAYERS)

$(OUT)/6_5_setup.odb: $(OUT)/setup_swap.hash
	SWAP_STEP=decide $(OPENROAD) -log $(OUT)/logs/6_5_setup_decide.log flow/setup_swap.tcl
	SWAP_STEP=apply $(OPENROAD) -log $(OUT)/logs/6_5_setup.log flow/setup_swap.tcl

FINISH_FROM := 6_5_setup
endif
export FINISH_FROM

# Fill, final checks, database, netlist and GDS
$(OUT)/finish.hash: $(OUT)/$(FINISH_FROM).odb FORCE
	@$(STAMP) $@ $< flow/setup.tcl flow/stage_figures.tcl flow/finish.tcl $(CONSTRAINTS) \
	  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.gds $(BUILD)/$(p)/final/$(p).lef)

$(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v $(OUT)/6_final.gds &: $(OUT)/finish.hash
	$(OPENROAD) -log $(OUT)/logs/6_final.log flow/finish.tcl

# Hand-off views, one corner a session
$(OUT)/final_views.hash: $(OUT)/6_final.odb FORCE
	@$(STAMP) $@ $< flow/final_views.tcl flow/abstract_lef.tcl constraints/$(LEVEL).func.sdc \
	  $(foreach p,$(PARTITIONS),$(foreach corner,slow typical fast,$(BUILD)/$(p)/final/$(p).$(corner).lib))

$(OUT)/final/$(LEVEL).lef $(OUT)/final/$(LEVEL).v $(OUT)/final/$(LEVEL).slow.lib $(OUT)/final/$(LEVEL).slow.spef &: $(OUT)/final_views.hash
	VIEW_CORNER=slow $(OPENROAD) -log $(OUT)/logs/7_views_slow.log flow/final_views.tcl

$(OUT)/final/$(LEVEL).typical.lib $(OUT)/final/$(LEVEL).typical.spef &: $(OUT)/final_views.hash
	VIEW_CORNER=typical $(OPENROAD) -log $(OUT)/logs/7_views_typical.log flow/final_views.tcl

$(OUT)/final/$(LEVEL).fast.lib $(OUT)/final/$(LEVEL).fast.spef &: $(OUT)/final_views.hash
	VIEW_CORNER=fast $(OPENROAD) -log $(OUT)/logs/7_views_fast.log flow/final_views.tcl
