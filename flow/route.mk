# the detailed route runs on more threads than the other stages
ROUTE_THREADS ?= 14
# the routing ECO's detailed route is most of its time
ECO_ROUTE_THREADS ?= 14

CTS_INPUTS = flow/cts.tcl flow/corners.tcl $(FLOW_SETUP) $(FUNC_SDC)
GRT_INPUTS = flow/grt.tcl flow/clock_rule.tcl flow/corners.tcl $(FLOW_SETUP) $(FUNC_SDC)
ROUTE_INPUTS = flow/droute.tcl flow/clock_rule.tcl $(FLOW_SETUP)
ECO_INPUTS = flow/eco.tcl flow/eco_session.tcl flow/corners.tcl $(FLOW_SETUP) $(FUNC_SDC)
ECO_ROUTE_INPUTS = flow/eco_route.tcl flow/clock_rule.tcl flow/eco_session.tcl flow/eco_droute.tcl flow/eco_neighbours.tcl flow/corners.tcl \
    $(FLOW_SETUP) $(FUNC_SDC)
ECO_REROUTE_INPUTS = flow/eco_reroute.tcl scripts/check_opens.py flow/clock_rule.tcl flow/eco_droute.tcl flow/eco_neighbours.tcl \
    flow/corners.tcl $(FLOW_SETUP) $(FUNC_SDC)
ECO_TRIM_INPUTS = flow/eco_trim.tcl flow/clock_rule.tcl flow/eco_session.tcl flow/eco_droute.tcl flow/eco_neighbours.tcl flow/corners.tcl \
    $(FLOW_SETUP) $(FUNC_SDC)
ECO_CLOCK_INPUTS = flow/eco_clock.tcl flow/eco_session.tcl flow/corners.tcl $(FLOW_SETUP) $(FUNC_SDC)
ECO_SLEW_INPUTS = flow/eco_slew.tcl flow/clock_rule.tcl flow/eco_session.tcl flow/eco_droute.tcl flow/eco_neighbours.tcl flow/corners.tcl \
    $(FLOW_SETUP) $(FUNC_SDC)
# attempts of the ECO's detailed route; the last one routes every signal net again from its guide
# a third attempt with a cleared neighbourhood has never routed: in the release 1.2 candidate the routing ECO and
# the slew splits stopped on DRT-1231 again after 30 and 15 minutes. The second routed the hold ECO there and the
# slew splits in release 1.3
ECO_ROUTE_ATTEMPTS ?= 3

.PHONY: cts grt route eco eco-route eco-fix eco-swap eco-slew eco-hold eco-reroute eco-trim eco-clock eco-last-swap

cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
eco-route: $(BUILD)/eco_route.odb
eco-fix: $(BUILD)/eco_fix.odb
eco-swap: $(BUILD)/eco_swap.odb
eco-slew: $(BUILD)/eco_slew.odb
eco-hold: $(BUILD)/eco_hold.odb
eco-reroute: $(BUILD)/eco_reroute.odb
eco-trim: $(BUILD)/eco_trim.odb
eco-clock: $(BUILD)/eco_clock.odb
eco-last-swap: $(BUILD)/eco_last_swap.odb

$(BUILD)/cts.md5: FORCE
	$(call stamp,$(CTS_INPUTS))

$(BUILD)/grt.md5: FORCE
	$(call stamp,$(GRT_INPUTS))

$(BUILD)/route.md5: FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(BUILD)/eco.md5: FORCE
	$(call stamp,$(ECO_INPUTS))

$(BUILD)/eco_route.md5: FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS))

$(BUILD)/eco_fix.md5: FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS))

$(BUILD)/eco_swap.md5: FORCE
	$(call stamp,$(ECO_INPUTS))

$(BUILD)/eco_slew.md5: FORCE
	$(call stamp,$(ECO_SLEW_INPUTS))

$(BUILD)/eco_hold.md5: FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS))

$(BUILD)/eco_reroute.md5: FORCE
	$(call stamp,$(ECO_REROUTE_INPUTS))

$(BUILD)/eco_trim.md5: FORCE
	$(call stamp,$(ECO_TRIM_INPUTS))

$(BUILD)/eco_clock.md5: FORCE
	$(call stamp,$(ECO_CLOCK_INPUTS))

$(BUILD)/eco_last_swap.md5: FORCE
	$(call stamp,$(ECO_INPUTS))

$(BUILD)/cts.odb: $(BUILD)/spares.odb $(BUILD)/cts.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/cts.log flow/cts.tcl > /dev/null
	$(call checksum)

$(BUILD)/grt.odb: $(BUILD)/cts.odb $(BUILD)/grt.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/grt.log flow/grt.tcl > /dev/null
	$(call checksum)

$(BUILD)/route.odb: $(BUILD)/grt.odb $(BUILD)/route.md5
	THREADS=$(ROUTE_THREADS) $(TIMED) $(OPENROAD) -log $(BUILD)/logs/route.log flow/droute.tcl > /dev/null
	$(call checksum)

# setup repair on the routed and extracted database by threshold swaps, which need no new wire
$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/eco.md5
	THREADS=$(ROUTE_THREADS) $(TIMED) $(OPENROAD) -log $(BUILD)/logs/eco.log flow/eco.tcl > /dev/null
	$(call checksum)

# the ECO's detailed route, on the global route that flow/eco_route.tcl wrote for the stage $(1) in the build folder
# $(2). When the router stops on a pin without access (DRT-1231), flow/eco_droute.tcl names the pin's cell and exits
# with 3, and it runs again from the same global route with that cell's surroundings cleared too
define eco_droute
	@rm -f $(2)/$(1)_retry.txt $@
	@for attempt in `seq $(ECO_ROUTE_ATTEMPTS)`; do \
	    last=`test $$attempt -eq $(ECO_ROUTE_ATTEMPTS) && echo 1 || echo 0`; \
	    echo "$(1): ECO detailed route, attempt $$attempt"; \
	    BUILD=$(2) ECO_TARGET=$(1) ECO_LAST_ATTEMPT=$$last THREADS=$(ECO_ROUTE_THREADS) $(TIMED) $(OPENROAD) \
	        -log $(2)/logs/$(1)_droute_$$attempt.log flow/eco_droute.tcl > /dev/null; \
	    status=$$?; \
	    test $$status -eq 3 || exit $$status; \
	done; \
	echo "$(1): the ECO's detailed route stopped on a pin without access in all $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1
endef

# port buffers, design rules, setup and hold on the extracted wires; the changed nets are routed again and the
# router keeps every other wire
$(BUILD)/eco_route.odb: $(BUILD)/eco.odb $(BUILD)/eco_route.md5
	ECO_SOURCE=eco ECO_TARGET=eco_route THREADS=$(ECO_ROUTE_THREADS) $(TIMED) $(OPENROAD) \
	    -log $(BUILD)/logs/eco_route.log flow/eco_route.tcl > /dev/null
	$(call eco_droute,eco_route,$(BUILD))
	$(call checksum)

# design rules and hold again, on the routing ECO's own extracted wires; a trial stage outside the chain
# in the release run it buffered 335 nets and added 72 hold buffers, and routing its 776 changed nets and 10,135
# nets of neighbouring cells again made the long crossbar nets longer: 51 pins over the slew limit at SS (worst
# 495 ps) against 25 before it, and hold -4.1 ps at FF (runs/release.rst). The threshold swaps read the routing
# ECO's database
$(BUILD)/eco_fix.odb: $(BUILD)/eco_route.odb $(BUILD)/eco_fix.md5
	ECO_SOURCE=eco_route ECO_TARGET=eco_fix ECO_RULES=1 THREADS=$(ECO_ROUTE_THREADS) $(TIMED) $(OPENROAD) \
	    -log $(BUILD)/logs/eco_fix.log flow/eco_route.tcl > /dev/null
	$(call eco_droute,eco_fix,$(BUILD))
	$(call checksum)

# threshold swaps again on the wires of the routing ECO, for setup and slew, clear of the hold paths, since no
# hold repair follows
$(BUILD)/eco_swap.odb: $(BUILD)/eco_route.odb $(BUILD)/eco_swap.md5
	ECO_SOURCE=eco_route ECO_TARGET=eco_swap ECO_LAST=1 THREADS=$(ROUTE_THREADS) \
	    $(TIMED) $(OPENROAD) -log $(BUILD)/logs/eco_swap.log flow/eco.tcl > /dev/null
	$(call checksum)

# a buffer on each net still near the slew limit, halfway to its far loads; only the split nets are routed again
$(BUILD)/eco_slew.odb: $(BUILD)/eco_swap.odb $(BUILD)/eco_slew.md5
	ECO_TARGET=eco_slew THREADS=$(ECO_ROUTE_THREADS) $(TIMED) $(OPENROAD) \
	    -log $(BUILD)/logs/eco_slew.log flow/eco_slew.tcl > /dev/null
	$(call eco_droute,eco_slew,$(BUILD))
	$(call checksum)

# hold at every corner on the extracted wires after the open and clock rule nets are routed again, the last timing repair; only
# the nets that it changes are routed again, and its database is checked for opens too
$(BUILD)/eco_hold.odb: $(BUILD)/eco_reroute.odb $(BUILD)/eco_hold.md5
	ECO_SOURCE=eco_reroute ECO_TARGET=eco_hold ECO_HOLD=1 THREADS=$(ECO_ROUTE_THREADS) $(TIMED) $(OPENROAD) \
	    -log $(BUILD)/logs/eco_hold.log flow/eco_route.tcl > /dev/null
	$(call eco_droute,eco_hold,$(BUILD))
	$(CHECK_OPENS) --db $@ > $(BUILD)/reports/eco_hold_opens.txt 2>&1 || { cat $(BUILD)/reports/eco_hold_opens.txt; rm -f $@; exit 1; }
	@grep -E "^(PASS|FAIL) " $(BUILD)/reports/eco_hold_opens.txt
	$(call checksum)

# hold cells of the hold ECO on paths that miss setup on the routed wires, taken out where hold keeps its margin
# without them (flow/eco_trim.tcl); the changed nets are routed again and the database is checked for opens
$(BUILD)/eco_trim.odb: $(BUILD)/eco_hold.odb $(BUILD)/eco_trim.md5
	ECO_TARGET=eco_trim THREADS=$(ECO_ROUTE_THREADS) $(TIMED) $(OPENROAD) \
	    -log $(BUILD)/logs/eco_trim.log flow/eco_trim.tcl > /dev/null
	$(call eco_droute,eco_trim,$(BUILD))
	$(CHECK_OPENS) --db $@ > $(BUILD)/reports/eco_trim_opens.txt 2>&1 || { cat $(BUILD)/reports/eco_trim_opens.txt; rm -f $@; exit 1; }
	@grep -E "^(PASS|FAIL) " $(BUILD)/reports/eco_trim_opens.txt
	$(call checksum)

# clock cells of the port registers that are late against the mean clock arrival swapped to SLVT, lowest first
# (flow/eco_clock.tcl); a swap needs no new wire
$(BUILD)/eco_clock.odb: $(BUILD)/eco_trim.odb $(BUILD)/eco_clock.md5
	ECO_SOURCE=eco_trim ECO_TARGET=eco_clock THREADS=$(ROUTE_THREADS) \
	    $(TIMED) $(OPENROAD) -log $(BUILD)/logs/eco_clock.log flow/eco_clock.tcl > /dev/null
	$(call checksum)

# threshold swaps once more on the extraction after the clock cell swaps, for setup, clear of every hold path with
# less than 10 ps of slack, as in the swaps after the routing ECO; a swap needs no new wire
$(BUILD)/eco_last_swap.odb: $(BUILD)/eco_clock.odb $(BUILD)/eco_last_swap.md5
	ECO_SOURCE=eco_clock ECO_TARGET=eco_last_swap ECO_LAST=1 THREADS=$(ROUTE_THREADS) \
	    $(TIMED) $(OPENROAD) -log $(BUILD)/logs/eco_last_swap.log flow/eco.tcl > /dev/null
	$(call checksum)

# the open nets of the slew splits' database and the nets on the clock rule, routed again at the default width
# (flow/eco_reroute.tcl); the open check's listing is written only when it has read every net, and the stage fails if
# the routed database still has an open
CHECK_OPENS = $(OPENROAD) -python scripts/check_opens.py

$(BUILD)/eco_reroute.odb: $(BUILD)/eco_slew.odb $(BUILD)/eco_reroute.md5
	@rm -f $(BUILD)/reports/eco_reroute_opens.txt
	-$(CHECK_OPENS) --db $(BUILD)/eco_slew.odb --list $(BUILD)/reports/eco_reroute_opens.txt > $(BUILD)/reports/eco_reroute_before.txt 2>&1
	@grep -E "^(open:|PASS |FAIL )" $(BUILD)/reports/eco_reroute_before.txt || true
	ECO_TARGET=eco_reroute THREADS=$(ECO_ROUTE_THREADS) $(TIMED) $(OPENROAD) \
	    -log $(BUILD)/logs/eco_reroute.log flow/eco_reroute.tcl > /dev/null
	$(call eco_droute,eco_reroute,$(BUILD))
	$(CHECK_OPENS) --db $@ > $(BUILD)/reports/eco_reroute_after.txt 2>&1 || { cat $(BUILD)/reports/eco_reroute_after.txt; rm -f $@; exit 1; }
	@grep -E "^(PASS|FAIL) " $(BUILD)/reports/eco_reroute_after.txt
	$(call checksum)

FINAL_INPUTS = flow/final.tcl $(FLOW_SETUP)
GDS_INPUTS = flow/gds.py $(FLOW_SETUP)

.PHONY: final gds pictures

final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/final.md5: FORCE
	$(call stamp,$(FINAL_INPUTS))

$(BUILD)/gds.md5: FORCE
	$(call stamp,$(GDS_INPUTS))

$(BUILD)/final.odb: $(BUILD)/eco_last_swap.odb $(BUILD)/final.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/final.log flow/final.tcl > /dev/null
	$(call checksum)

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/gds.md5
	$(TIMED) $(PYTHON_EXE) flow/gds.py > $(BUILD)/logs/gds.log

# routed layout and global-route guide density
pictures: $(BUILD)/reports/final.png $(BUILD)/reports/congestion.png

$(BUILD)/reports/final.png: $(BUILD)/final.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/final.def $@ > $(BUILD)/logs/final_png.log 2>&1

$(BUILD)/reports/congestion.png: $(BUILD)/grt.odb flow/congestion_image.py
	$(PYTHON_EXE) flow/congestion_image.py $(BUILD)/grt.guide $(BUILD)/place.def $@ > $(BUILD)/logs/congestion_png.log 2>&1

# metal-only ECO on a signed-off final database, in a build folder of its own (flow/eco_metal.tcl): the change file
# connects spare cells and moves pins, the touched nets are routed again, and no cell changes. Its sign-off is
# signoff/kenai_wcu_eco.toml, whose [frozen] start is the base database
ECO_METAL_BUILD ?= $(BUILD)_eco
ECO_METAL_BASE ?= $(BUILD)/final.odb
ECO_METAL_CHANGE ?= runs/eco-metal/rehearsal.eco
ECO_METAL_INPUTS = flow/eco_metal.tcl flow/eco_droute.tcl flow/eco_neighbours.tcl flow/clock_rule.tcl flow/corners.tcl \
    flow/spares_plan.tcl flow/spares.txt $(FLOW_SETUP) $(FUNC_SDC) $(ECO_METAL_CHANGE) $(ECO_METAL_BASE)

.PHONY: eco-metal
eco-metal: $(ECO_METAL_BUILD)/final.gds

$(ECO_METAL_BUILD)/eco_metal.md5: FORCE
	$(call stamp,$(ECO_METAL_INPUTS))

$(ECO_METAL_BUILD)/final.odb: $(ECO_METAL_BASE) $(ECO_METAL_BUILD)/eco_metal.md5
	BUILD=$(ECO_METAL_BUILD) ECO_BASE=$(ECO_METAL_BASE) ECO_CHANGE=$(ECO_METAL_CHANGE) THREADS=$(ECO_ROUTE_THREADS) \
	    $(TIMED) $(OPENROAD) -log $(ECO_METAL_BUILD)/logs/eco_metal.log flow/eco_metal.tcl > /dev/null
	$(call eco_droute,eco_metal,$(ECO_METAL_BUILD))
	BUILD=$(ECO_METAL_BUILD) ECO_BASE=$(ECO_METAL_BASE) ECO_METAL_STEP=final \
	    $(OPENROAD) -log $(ECO_METAL_BUILD)/logs/eco_metal_final.log flow/eco_metal.tcl > /dev/null
	@md5sum $@ | sed 's|  .*/|  |' > $(ECO_METAL_BUILD)/reports/final.odb.md5

$(ECO_METAL_BUILD)/final.gds: $(ECO_METAL_BUILD)/final.odb $(GDS_INPUTS)
	$(PYTHON_EXE) flow/gds.py $(ECO_METAL_BUILD)/final.def $@ > $(ECO_METAL_BUILD)/logs/gds.log
