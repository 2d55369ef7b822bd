# fec_analyzer build

DESIGN := fec_analyzer
BUILD ?= build/$(DESIGN)
THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STAGE := python3 scripts/run_stage.py
SETTINGS := THREADS=$(THREADS) "MACROS=$(MACROS)"

export DESIGN THREADS PLATFORM_DIR MACROS RTL_FILES
export BUILD_DIR := $(BUILD)
export FLOW_DIR := flow

.PHONY: synth scan floorplan global-place place stitch scan-sim cts route final signoff \
  check-floorplan early ci formal placed-picture clean

synth:
	@$(STAGE) synth --build $(BUILD) --settings "MACROS=$(MACROS)" \
	  --inputs design.json $(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/setup.tcl flow/link.tcl \
	  --outputs $(BUILD)/synth.v $(BUILD)/synth.odb \
	  -- "yosys -c flow/synth.tcl && openroad -exit -no_init flow/link.tcl"

scan: synth
	@$(STAGE) scan --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/synth.odb flow/scan.tcl flow/setup.tcl \
	  --outputs $(BUILD)/scan.odb \
	  -- "openroad -exit -no_init flow/scan.tcl"

floorplan: scan
	@$(STAGE) floorplan --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/scan.odb flow/floorplan.tcl flow/pdn.tcl flow/checks.tcl flow/settings.tcl flow/setup.tcl \
	    constraints/pin_order.cfg \
	  --outputs $(BUILD)/floorplan.odb \
	  -- "PIN_ORDER=constraints/pin_order.cfg openroad -exit -no_init flow/floorplan.tcl"

global-place: floorplan
	@$(STAGE) global-place --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/floorplan.odb flow/global_place.tcl flow/checks.tcl flow/settings.tcl \
	    flow/setup.tcl constraints/func.sdc \
	  --outputs $(BUILD)/global_place.odb \
	  -- "openroad -exit -no_init flow/global_place.tcl"

place: global-place
	@$(STAGE) place --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/global_place.odb flow/place.tcl flow/place_report.tcl flow/checks.tcl \
	    flow/settings.tcl flow/setup.tcl constraints/func.sdc scripts/layout_picture.py \
	  --outputs $(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.png \
	  -- "openroad -exit -no_init flow/place.tcl && openroad -exit -no_init flow/place_report.tcl && klayout -zz -r scripts/layout_picture.py \
	    -rd def_file=$(BUILD)/place.def -rd png=$(BUILD)/place.png -rd size=600 \
	    -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd 'lefs=$(LEFS)'"

stitch: place
	@$(STAGE) stitch --build $(BUILD) --settings $(SETTINGS) \
	  --inputs $(BUILD)/place.odb flow/scan_stitch.tcl flow/checks.tcl flow/setup.tcl \
	  --outputs $(BUILD)/stitched.odb $(BUILD)/stitched.v $(BUILD)/reports/scan_chains.txt \
	  -- "openroad -exit -no_init flow/scan_stitch.tcl"

# Shift every chain of the stitched netlist
scan-sim: stitch
	BUILD_DIR=$(BUILD) bash scripts/scan_shift_sim.sh

constraints/pin_order.cfg: scripts/pin_order.py
	python3 scripts/pin_order.py $@

# Check a placed database against the floorplan settings
PLACED_STAGE ?= place
PLACED_DB ?= $(BUILD)/place.odb
check-floorplan: $(PLACED_STAGE)
	openroad -python -exit scripts/check_floorplan.py $(PLACED_DB) $(BUILD)/scan.odb \
	  flow/settings.tcl constraints/pin_order.cfg

early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.odb

ci:
	THREADS=$(THREADS) bash scripts/ci.sh

formal:
	bash formal/run.sh
	bash formal/mutants.sh

# Draw the README's picture from the placed database
placed-picture: place
	mkdir -p doc/images
	openroad -python -exit scripts/unit_map.py $(BUILD)/place.odb doc/images/unit_map.png 420

include flow/backend.mk

# Rebuild to GDS and run the sign-off command and the project's own checks
# Every check runs, and the target fails at the end if any one failed. The own checks run beside
# the sign-off command, each into its log under $(BUILD)/logs, which is printed when it ends.
# SIGNOFF_FLAGS=--record records the run in runs/signoff.csv.
OWN_CHECKS := clock-report crossing-report cell-report scan-sim-final
signoff: gds views
	@rm -f $(BUILD)/logs/own_failed; \
	( for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check > $(BUILD)/logs/own_$$check.log 2>&1 \
	      || echo $$check >> $(BUILD)/logs/own_failed; \
	  done ) & own=$$!; \
	failed=""; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/$(DESIGN) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	wait $$own || failed="$$failed own-checks"; \
	for check in $(OWN_CHECKS); do cat $(BUILD)/logs/own_$$check.log; done; \
	if [ -f $(BUILD)/logs/own_failed ]; then failed="$$failed $$(cat $(BUILD)/logs/own_failed | tr '\n' ' ')"; fi; \
	scripts/reset_xcheck.sh || failed="$$failed reset-xcheck"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

clean:
	rm -rf $(BUILD)
