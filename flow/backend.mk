# fec_analyzer clock trees, routing and hand-off views
# Included from the Makefile, whose variables it uses.

CORNER_SETUP := flow/corners.tcl flow/settings.tcl flow/checks.tcl
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: global-route eco-repair eco-route eco eco-slew eco-skew gds views clock-report crossing-report cell-report scan-sim-final routed-picture

cts: stitch
	@$(STAGE) cts --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/stitched.odb flow/cts.tcl flow/timing_repair.tcl flow/hold_repair.tcl $(CORNER_SETUP) \
	    constraints/func.sdc \
	  --outputs $(BUILD)/clock_tree.odb $(BUILD)/repair_slow.odb $(BUILD)/cts.odb \
	  -- "openroad -exit -no_init flow/cts.tcl && CORNERS=SS openroad -exit -no_init flow/timing_repair.tcl && \
	    CORNERS=FF openroad -exit -no_init flow/hold_repair.tcl"

# Route globally and repair on the global routes
# Slew and setup are repaired at SS, then hold at FF in func mode and at SS and FF in shift mode,
# each in a session of its own, and each repair routes only its changed nets again. A hold session
# whose incremental route stops writes its repair unrouted and ends with status 3, and a second
# session then routes every net (flow/global_route_hold.tcl).
hold_session = { MODE=$(1) CORNERS=$(2) openroad -exit -no_init flow/global_route_hold.tcl || \
  { test \$$? -eq 3 && MODE=$(1) CORNERS=$(2) REROUTE=1 openroad -exit -no_init flow/global_route_hold.tcl; }; }
global-route: cts
	@$(STAGE) global-route --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/cts.odb flow/global_route.tcl flow/global_route_hold.tcl flow/clock_sinks.tcl \
	    $(CORNER_SETUP) constraints/func.sdc constraints/shift.sdc \
	  --outputs $(BUILD)/global_route_setup.odb $(BUILD)/global_route_hold.odb \
	    $(BUILD)/global_route_shift_ss.odb $(BUILD)/global_route.odb \
	  -- "CORNERS=SS openroad -exit -no_init flow/global_route.tcl && \
	    $(call hold_session,func,FF) && $(call hold_session,shift,SS) && $(call hold_session,shift,FF)"

route: global-route
	@$(STAGE) route --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/global_route.odb flow/route.tcl $(CORNER_SETUP) \
	  --outputs $(BUILD)/route.odb \
	  -- "openroad -exit -no_init flow/route.tcl"

# Repair the last slew, setup and hold misses on the routed database
# Each corner and mode is repaired in a session of its own on extracted parasitics. The repairs
# and the route that follows are stages of their own, so that a change to the route scripts, or a
# rebuild that stops between them, restarts at the route. The crossing skew step of flow/eco_skew.tcl
# runs last, on the routed clock nets, so that the ECO route routes its buffers too; its hold
# session, run only when it added buffers, writes eco_shift.odb again.
eco-repair: route
	@$(STAGE) eco-repair --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/route.odb flow/eco.tcl flow/eco_setup.tcl flow/eco_hold.tcl flow/eco_shift.tcl \
	    flow/eco_skew.tcl flow/clock_sinks.tcl $(CORNER_SETUP) constraints/func.sdc \
	    constraints/func_scan.sdc constraints/shift.sdc \
	  --outputs $(BUILD)/eco_setup.odb $(BUILD)/eco_hold.odb $(BUILD)/eco_shift_ss.odb \
	    $(BUILD)/eco_shift.odb \
	  -- "rm -rf $(BUILD)/eco_skew_early && \
	    CORNERS=SS openroad -exit -no_init flow/eco_setup.tcl && \
	    CORNERS=FF openroad -exit -no_init flow/eco_hold.tcl && \
	    CORNERS=SS openroad -exit -no_init flow/eco_shift.tcl && \
	    CORNERS=FF openroad -exit -no_init flow/eco_shift.tcl && \
	    ECO_SKEW_EARLY=1 CORNERS=SS openroad -exit -no_init flow/eco_skew.tcl && \
	    { test ! -f $(BUILD)/eco_skew_early/eco_skew_ss.odb || \
	      ECO_SKEW_EARLY=1 ECO_SKEW_HOLD=1 CORNERS=FF openroad -exit -no_init flow/eco_skew.tcl; }"

# Route the nets whose wires the repairs removed
# The detailed router routes only those nets; scripts/eco_route.sh retries on blocked pins and
# routes again the nets of any violations left.
eco-route: eco-repair
	@$(STAGE) eco-route --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/eco_shift.odb flow/eco_route.tcl flow/eco_route_repair.tcl flow/eco.tcl \
	    scripts/eco_route.sh $(CORNER_SETUP) \
	  --outputs $(BUILD)/eco.odb $(BUILD)/eco_guides.txt \
	  -- "scripts/eco_route.sh"

eco: eco-route

# Buffer the loads that the routed ECO left slow, and route their nets
# The ECO's new nets are judged by placement estimates until they are routed; this stage reads
# their extracted wires. It routes with the ECO's route scripts, in a build folder of its own.
eco-slew: eco-route
	@$(STAGE) eco-slew --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/eco.odb $(BUILD)/eco_guides.txt flow/eco_slew.tcl flow/slow_loads.tcl flow/eco.tcl \
	    flow/eco_route.tcl flow/eco_route_repair.tcl scripts/eco_route.sh scripts/eco_slew.sh \
	    $(CORNER_SETUP) constraints/func.sdc constraints/func_scan.sdc \
	  --outputs $(BUILD)/eco_slew.odb \
	  -- "scripts/eco_slew.sh"

# Buffer the early sink of each crossing pair whose routed clock skew is over the target
eco-skew: eco-slew
	@$(STAGE) eco-skew --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/eco_slew.odb $(BUILD)/eco_guides.txt flow/eco_skew.tcl flow/eco.tcl \
	    flow/eco_route.tcl flow/eco_route_repair.tcl scripts/eco_route.sh scripts/eco_skew.sh \
	    $(CORNER_SETUP) constraints/func.sdc \
	  --outputs $(BUILD)/eco_skew.odb \
	  -- "scripts/eco_skew.sh"

final: eco-skew
	@$(STAGE) final --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/eco_skew.odb flow/final.tcl $(CORNER_SETUP) \
	  --outputs $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v \
	  -- "openroad -exit -no_init flow/final.tcl"

# Stream the GDS
# KLayout reads the technology file's LEF paths from the DEF's folder, so a copy is written
# with paths from the build folder. The kit has no layout of the SRAM macros, so all 18 stay empty
# cells in the GDS.
gds: final
	@$(STAGE) gds --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/final.def \
	  --outputs $(BUILD)/final.gds \
	  -- "python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --lef-files $(LEFS) && \
	    GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	    -rd 'in_files=$(GDS_FILES)' -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -rd seal_file= \
	    -rd out_file=$(BUILD)/final.gds -r $(FLOW_HOME)/util/def2stream.py"

# Write the hand-off views
# Each Liberty corner is written in a session of its own. scripts/liberty_arcs.py then fails the
# stage if a port that the func constraints time has no arc in either Liberty view.
views: final
	@mkdir -p $(BUILD)/views
	@$(STAGE) views --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/final.odb flow/views.tcl flow/timing_model.tcl $(CORNER_SETUP) \
	    constraints/func.sdc constraints/func_scan.sdc constraints/shift.sdc \
	    scripts/liberty_arcs.py scripts/liberty_arcs.tcl \
	  --outputs $(BUILD)/views/$(DESIGN)_SS.spef $(BUILD)/views/$(DESIGN)_FF.spef \
	    $(BUILD)/views/$(DESIGN).lef $(BUILD)/views/$(DESIGN)_SS.lib $(BUILD)/views/$(DESIGN)_FF.lib \
	    $(BUILD)/views/$(DESIGN).v $(BUILD)/views/$(DESIGN)_func.sdc $(BUILD)/views/$(DESIGN)_shift.sdc \
	    $(BUILD)/reports/liberty_arcs/liberty_arcs.txt \
	  -- "openroad -exit -no_init flow/views.tcl && \
	    CORNERS=SS openroad -exit -no_init flow/timing_model.tcl && \
	    CORNERS=FF openroad -exit -no_init flow/timing_model.tcl && \
	    python3 scripts/liberty_arcs.py --db $(BUILD)/final.odb --cell $(DESIGN) \
	      --out $(BUILD)/reports/liberty_arcs \
	      $(BUILD)/views/$(DESIGN)_SS.lib $(BUILD)/views/$(DESIGN)_FF.lib && \
	    cp $(BUILD)/final.v $(BUILD)/views/$(DESIGN).v && \
	    cat constraints/func.sdc constraints/func_scan.sdc > $(BUILD)/views/$(DESIGN)_func.sdc && \
	    cp constraints/shift.sdc $(BUILD)/views/$(DESIGN)_shift.sdc"

# Check the clock trees and crossings on the extracted layout
clock-report: views
	python3 scripts/clock_report.py --db $(BUILD)/final.odb --spef $(BUILD)/views/$(DESIGN)_SS.spef \
	  --out $(BUILD)/reports/clock

crossing-report: views
	python3 scripts/crossing_report.py --db $(BUILD)/final.odb --spef $(BUILD)/views/$(DESIGN)_SS.spef \
	  --out $(BUILD)/reports/crossing

# Count the cells by flavour and the utilization of the final layout
cell-report: final
	openroad -python -exit scripts/cell_report.py $(BUILD)/final.odb $(BUILD)/reports/cells

# Shift every chain of the final netlist
scan-sim-final: final
	BUILD_DIR=$(BUILD) SCAN_NETLIST=$(BUILD)/final.v bash scripts/scan_shift_sim.sh

# Draw the README's picture of the routed layout
routed-picture: final
	mkdir -p doc/images
	openroad -python -exit scripts/routed_picture.py layout --db $(BUILD)/final.odb \
	  --png doc/images/routed.png --width 520

# Draw the README's picture of the clock trees
# The trees start at the clocks of the run's own copy of the SDC, which matches its database.
.PHONY: clock-picture
clock-picture: views
	mkdir -p doc/images
	openroad -python -exit scripts/routed_picture.py clocks --db $(BUILD)/final.odb \
	  --sdc $(BUILD)/views/$(DESIGN)_func.sdc --png doc/images/clock_trees.png --width 520
