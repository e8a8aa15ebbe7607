# included by the main Makefile once BUILD, STAMPS, LOGS and OPENROAD are set

# adaptation freeze, release 1.1
# The patch goes onto a copy of release 1.0's sources, which the release's
# synthesis script synthesizes. The gate-level change is made on release
# 1.0's final database, which is only read.
ECO_BUILD ?= build/keitele_tlc_freeze
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/freeze.patch
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_ENV := BUILD_DIR=$(ECO_BUILD) RELEASE_BUILD=$(BUILD)
ECO_SOURCES := design.json $(RTL) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  $(wildcard tb/models/*.sv) flow/config.mk flow/scripts/synth_keep.tcl $(SDC)
ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs RESULTS_DIR=$(CURDIR)/$(ECO_BUILD) LOG_DIR=$(CURDIR)/$(ECO_LOGS) \
  REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) OBJECTS_DIR=$(CURDIR)/$(ECO_BUILD)/objects NUM_CORES=$(THREADS)

.PHONY: eco-src eco-synth eco-freeze eco-views eco-reports eco-signoff eco-bench

# The hand-off views of the ECO are written by a second make with BUILD
# set to the ECO's folder, which needs none of these rules.
ifneq ($(BUILD),$(ECO_BUILD))

$(eval $(call stamp,freeze_src,$(ECO_PATCH) $(ECO_SOURCES) scripts/eco_design.py))
$(eval $(call stamp,freeze_synth,$(ECO_PATCH) $(RTL) flow/config.mk flow/scripts/synth_keep.tcl $(SDC)))
$(eval $(call stamp,freeze_start,$(BUILD)/6_final.odb))
$(eval $(call stamp,freeze_edit,$(ECO_BUILD)/7_start.odb $(ECO_BUILD)/1_2_yosys.v $(BUILD)/1_2_yosys.v flow/scripts/open.tcl \
  flow/scripts/rc.tcl flow/scripts/parasitics.tcl flow/scripts/eco_freeze.tcl flow/scripts/eco_freeze_route.tcl \
  flow/scripts/scan_chains.py $(SDC)))
$(eval $(call stamp,freeze_timing,$(ECO_BUILD)/7_freeze.odb flow/scripts/open.tcl flow/scripts/rc.tcl \
  flow/scripts/parasitics.tcl flow/scripts/eco_freeze_timing.tcl flow/scripts/eco_freeze_route.tcl $(SDC)))
$(eval $(call stamp,freeze_final,$(ECO_BUILD)/7_timing.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/finish.tcl))

# patched copy of the sources, and its design description for sign-off
eco-src: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(STAMPS)/freeze_src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_LOGS)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py --source $(ECO_SRC) --out $@

# the patched copy's bench, for CI
eco-bench: eco-src
	( time signoff run signoff/keitele_tlc_freeze.toml -j $(THREADS) --only lock,design,bench --out build/signoff_eco_bench ) 2>&1 \
	  | tee $(ECO_LOGS)/bench.log

# synthesis of the patched copy by the release's script
eco-synth: $(ECO_BUILD)/1_2_yosys.v

$(ECO_BUILD)/1_2_yosys.v: $(STAMPS)/freeze_synth.hash $(ECO_BUILD)/design.json
	rm -f $(ECO_BUILD)/1_*
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	( time $(ECO_ORFS) synth ) 2>&1 | tee $(ECO_LOGS)/synth.log

# gate-level change on release 1.0's final database
eco-freeze: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.png

$(ECO_BUILD)/7_start.odb: $(STAMPS)/freeze_start.hash
	mkdir -p $(ECO_LOGS)
	cp $(BUILD)/6_final.odb $@
	( time $(ECO_ENV) EXTRACT_DB=7_start $(OPENROAD) flow/scripts/extract.tcl ) 2>&1 | tee $(ECO_LOGS)/7_start_extract.log

$(ECO_BUILD)/7_freeze.odb $(ECO_BUILD)/handoff/chains.json &: $(STAMPS)/freeze_edit.hash
	( time $(ECO_ENV) $(OPENROAD) flow/scripts/eco_freeze.tcl ) 2>&1 | tee $(ECO_LOGS)/7_freeze.log

$(ECO_BUILD)/7_timing.odb: $(STAMPS)/freeze_timing.hash
	( time $(ECO_ENV) EXTRACT_DB=7_freeze $(OPENROAD) flow/scripts/extract.tcl ) 2>&1 | tee $(ECO_LOGS)/7_freeze_extract.log
	( time $(ECO_ENV) $(OPENROAD) flow/scripts/eco_freeze_timing.tcl ) 2>&1 | tee $(ECO_LOGS)/7_timing.log

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.gds &: $(STAMPS)/freeze_final.hash
	( time $(ECO_ENV) ROUTED_DB=7_timing.odb $(OPENROAD) flow/scripts/finish.tcl ) 2>&1 | tee $(ECO_LOGS)/6_final.log

$(ECO_BUILD)/6_final.png: $(ECO_BUILD)/6_final.def flow/scripts/picture.py
	klayout -zz -rd def_file=$(ECO_BUILD)/6_final.def -rd png_file=$@ -r flow/scripts/picture.py

# hand-off set of release 1.1, written and read back as release 1.0's
eco-views: eco-freeze
	$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD)

# timing of the final layout, func and shift, which also writes the slow
# copy of its extraction that the scan-shift drop check reads
eco-reports: $(ECO_REPORTS)/6_final_func.rpt $(ECO_REPORTS)/6_final_shift.rpt

$(ECO_REPORTS)/6_final_%.rpt: $(ECO_BUILD)/6_final.odb flow/scripts/report_stage.tcl flow/scripts/open.tcl $(SDC)
	( time $(ECO_ENV) STAGE=6_final PARASITICS=extracted SIGNOFF_MODE=$* $(OPENROAD) flow/scripts/report_stage.tcl ) 2>&1 \
	  | tee $(ECO_LOGS)/6_final_report_$*.log

# sign-off of the ECO and the project's checks on its final netlist
# The checks run in a second make with BUILD set to the ECO's folder.
ECO_CHECKS := tap-description scan-sim scan-exit-sim trst-shift-sim scan-exit-sim-4state trst-shift-sim-4state \
  gate-sim mbist-gate-sim hold-share utilization ir-shift

eco-signoff: eco-src eco-synth eco-views eco-reports
	status=0; \
	( time signoff run signoff/keitele_tlc_freeze.toml -D layout=$(ECO_BUILD) -j $(THREADS) ) 2>&1 \
	  | tee $(ECO_LOGS)/signoff.log || status=1; \
	python3 scripts/check_chains.py $(ECO_BUILD)/handoff/chains.json || { echo "eco-signoff: chains-check failed"; status=1; }; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check BUILD=$(ECO_BUILD) SCAN_NETLIST=$(ECO_BUILD)/6_final.v \
	    GATE_NETLIST=$(ECO_BUILD)/6_final.v IR_CONFIG=signoff/keitele_tlc_freeze.toml \
	    DFT_WORK=build/dft_freeze CHECK_OUT=$(ECO_BUILD)/checks || { echo "eco-signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

endif
