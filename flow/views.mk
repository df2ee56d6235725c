VIEWS = $(BUILD)/views
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kenai_wcu_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kenai_wcu_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS)/kenai_wcu_$(mode).sdc)
VIEW_NETLISTS = $(VIEWS)/kenai_wcu.v $(VIEWS)/kenai_wcu_physical.v
VIEW_FILES = $(VIEWS)/kenai_wcu.gds $(VIEWS)/kenai_wcu.lef $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)
TCLSH ?= tclsh

VIEWS_LAYOUT_INPUTS = flow/views_layout.tcl $(FLOW_SETUP) $(BUILD)/final.odb
VIEWS_EXTRACT_INPUTS = flow/views_extract.tcl $(FLOW_SETUP) $(BUILD)/final.odb
VIEWS_TIMING_INPUTS = flow/views_timing.tcl $(FLOW_SETUP) $(FUNC_SDC) $(BUILD)/final.odb $(VIEWS)/kenai_wcu.spef
VIEWS_SDC_INPUTS = flow/views_sdc.tcl $(FLOW_SETUP) $(BUILD)/final.odb $(VIEWS)/kenai_wcu.spef

.PHONY: views check-views check-views-selftest release-views pin-tables port-timing port-timing-selftest

views: check-views

# content stamps
# the database and the parasitics are stamped by content too, so a rebuilt but unchanged layout leaves the views alone
$(BUILD)/views_gds.md5: $(BUILD)/final.gds FORCE
	$(call stamp,$(BUILD)/final.gds)

$(BUILD)/views_layout.md5: $(BUILD)/final.odb FORCE
	$(call stamp,$(VIEWS_LAYOUT_INPUTS))

$(BUILD)/views_extract.md5: $(BUILD)/final.odb FORCE
	$(call stamp,$(VIEWS_EXTRACT_INPUTS))

$(BUILD)/views_timing_%.md5: $(BUILD)/final.odb $(VIEWS)/kenai_wcu.spef FORCE
	$(call stamp,$(VIEWS_TIMING_INPUTS))

$(BUILD)/views_sdc_%.md5: $(BUILD)/final.odb $(VIEWS)/kenai_wcu.spef FORCE
	$(call stamp,$(VIEWS_SDC_INPUTS) constraints/kenai_wcu_$*.sdc)

.PRECIOUS: $(BUILD)/views_timing_%.md5 $(BUILD)/views_sdc_%.md5

# views
$(VIEWS)/kenai_wcu.gds: $(BUILD)/views_gds.md5
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@

$(VIEWS)/kenai_wcu.lef $(VIEW_NETLISTS) &: $(BUILD)/views_layout.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/views_layout.log flow/views_layout.tcl > /dev/null

$(VIEWS)/kenai_wcu.spef: $(BUILD)/views_extract.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/views_extract.log flow/views_extract.tcl > /dev/null

# the platform's rules have one process corner, so every corner's name leads to the one extraction
$(VIEW_SPEFS): $(VIEWS)/kenai_wcu.spef
	ln -sf kenai_wcu.spef $@

# one corner a session
$(VIEW_LIBS): $(VIEWS)/kenai_wcu_%.lib: $(BUILD)/views_timing_%.md5
	VIEW_CORNER=$* $(TIMED) $(OPENROAD) -log $(BUILD)/logs/views_timing_$*.log flow/views_timing.tcl > /dev/null

$(VIEW_SDCS): $(VIEWS)/kenai_wcu_%.sdc: $(BUILD)/views_sdc_%.md5
	VIEW_MODE=$* $(TIMED) $(OPENROAD) -log $(BUILD)/logs/views_sdc_$*.log flow/views_sdc.tcl > /dev/null

# pins of the abstract, the timing models and the netlists
check-views: $(VIEW_FILES)
	$(TCLSH) scripts/check_views.tcl $(VIEWS)/kenai_wcu.lef $(VIEW_NETLISTS) $(VIEW_LIBS)

# an abstract without pa_req_valid must fail the pin comparison on that pin
VIEWS_SELFTEST = $(BUILD)/views_selftest

check-views-selftest: $(VIEWS)/kenai_wcu.lef $(VIEW_NETLISTS) $(VIEW_LIBS)
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	$(TCLSH) tests/cases/views_pin_removed.tcl $(VIEWS)/kenai_wcu.lef pa_req_valid $(VIEWS_SELFTEST)/kenai_wcu.lef
	@if $(TCLSH) scripts/check_views.tcl $(VIEWS_SELFTEST)/kenai_wcu.lef $(VIEW_NETLISTS) $(VIEW_LIBS) > $(VIEWS_SELFTEST)/check.log 2>&1; then \
	    echo "check_views passed an abstract without pa_req_valid, which it must fail"; exit 1; \
	fi
	@grep "^FAIL lef_pins: .*pa_req_valid" $(VIEWS_SELFTEST)/check.log || { echo "check_views did not fail lef_pins on pa_req_valid"; exit 1; }
	@test `grep -c "^FAIL [a-z_]*:" $(VIEWS_SELFTEST)/check.log` -eq 1 || { echo "check_views failed more than the abstract's pins"; exit 1; }

# committed copies of the abstract and the timing models, which signoff holds equal to the rebuilt ones
release-views: check-views
	@mkdir -p views
	cp $(VIEWS)/kenai_wcu.lef $(VIEW_LIBS) views/

# pin order tables of the integration notes, from the committed pin order
pin-tables: flow/pin_order.csv
	$(TCLSH) scripts/views_pin_tables.tcl flow/pin_order.csv doc/integration.rst

# timing at the pins of the integration notes, from the committed timing models
PORT_TIMING_LIBS = views/kenai_wcu_ss.lib views/kenai_wcu_ff.lib

port-timing: $(PORT_TIMING_LIBS)
	$(TCLSH) scripts/views_port_timing.tcl $(PORT_TIMING_LIBS) doc/integration.rst

# a slow model without the flush interface's arcs must stop the table on an fl_ pin and leave the document alone
PORT_TIMING_SELFTEST = $(BUILD)/port_timing_selftest

port-timing-selftest: $(PORT_TIMING_LIBS)
	@rm -rf $(PORT_TIMING_SELFTEST) && mkdir -p $(PORT_TIMING_SELFTEST)
	$(TCLSH) tests/cases/views_arcs_removed.tcl views/kenai_wcu_ss.lib 'fl_*' $(PORT_TIMING_SELFTEST)/kenai_wcu_ss.lib
	cp doc/integration.rst $(PORT_TIMING_SELFTEST)/integration.rst
	@if $(TCLSH) scripts/views_port_timing.tcl $(PORT_TIMING_SELFTEST)/kenai_wcu_ss.lib views/kenai_wcu_ff.lib \
	    $(PORT_TIMING_SELFTEST)/integration.rst > $(PORT_TIMING_SELFTEST)/port_timing.log 2>&1; then \
	    echo "views_port_timing wrote a table from a slow model without the fl_* arcs, which it must refuse"; exit 1; \
	fi
	@grep "kenai_wcu_ss.lib: fl_[a-z_]*\(\[[0-9]*\]\)\? has no [a-z_]* arc from clk$$" $(PORT_TIMING_SELFTEST)/port_timing.log \
	    || { echo "views_port_timing did not stop on an fl_ pin without its arcs"; cat $(PORT_TIMING_SELFTEST)/port_timing.log; exit 1; }
	@cmp -s doc/integration.rst $(PORT_TIMING_SELFTEST)/integration.rst || { echo "views_port_timing changed the document although it failed"; exit 1; }
