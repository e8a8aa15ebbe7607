SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include flow/config.mk

THREADS ?= 8
BUILD ?= build/keitele_tlc
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
SDC := constraints/keitele_tlc.sdc
SHARED_CONFIG := signoff/keitele_tlc.shared.toml
# Each speed grade is a sign-off configuration of its own name on the one
# layout, and its modes give the clk_core period. Every grade but the first
# has its design file written from design.json with that period.
GRADES := keitele_tlc keitele_tlc_125
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -exit -no_init -threads $(THREADS)
export BUILD_DIR := $(BUILD)

include flow/dft.mk
include flow/pd.mk

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/orfs RESULTS_DIR=$(CURDIR)/$(BUILD) LOG_DIR=$(CURDIR)/$(LOGS) \
  REPORTS_DIR=$(CURDIR)/$(REPORTS) OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects NUM_CORES=$(THREADS)

.PHONY: all synth floorplan scan pdn supply-taps place reports picture check early grade-designs bench bench-125 ci cts \
  grt route eco final signoff clean FORCE

all: reports picture check

# content stamps
# A stage runs again only when the hash of its inputs changes, whatever
# the files' dates say.
define stamp
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@sha1sum $(2) | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,design.json $(RTL) flow/config.mk $(SDC) flow/scripts/synth_keep.tcl flow/scripts/unit_synth.tcl flow/scripts/unit_cells.tcl))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/floorplan.tcl flow/scripts/freeze.tcl $(SDC)))
$(eval $(call stamp,scan,$(BUILD)/2_floorplan.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/scan.tcl $(SDC)))
$(eval $(call stamp,pdn,$(BUILD)/3_scan.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/checks.tcl flow/scripts/pdn.tcl $(SDC) $(SHARED_CONFIG)))
$(eval $(call stamp,place,$(BUILD)/3_pdn.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/place.tcl $(SDC)))
$(eval $(call stamp,reports,$(BUILD)/4_place.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/report_place.tcl $(SDC)))
$(eval $(call stamp,picture,$(BUILD)/4_place.def flow/scripts/picture.py))
$(eval $(call stamp,stitch,$(BUILD)/4_place.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_chains.py $(SDC)))
$(eval $(call stamp,cts,$(BUILD)/4_stitch.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/cts.tcl flow/scripts/repair.tcl $(SDC)))
$(eval $(call stamp,grt,$(BUILD)/5_cts.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/route.tcl flow/scripts/repair.tcl flow/scripts/sram_diodes.tcl $(SDC)))
$(eval $(call stamp,route,$(BUILD)/6_grt.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/route.tcl flow/scripts/repair.tcl flow/scripts/sram_diodes.tcl $(SDC)))
$(eval $(call stamp,eco,$(BUILD)/6_route.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/sram_diodes.tcl flow/scripts/parasitics.tcl flow/scripts/extract.tcl flow/scripts/repair.tcl $(SDC)))
$(eval $(call stamp,eco2,$(BUILD)/6_eco.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/eco_targets.tcl flow/scripts/eco_route.tcl flow/scripts/sram_diodes.tcl flow/scripts/parasitics.tcl flow/scripts/extract.tcl flow/scripts/repair.tcl $(SDC)))
$(eval $(call stamp,final,$(BUILD)/6_eco2.odb flow/scripts/open.tcl flow/scripts/rc.tcl flow/scripts/finish.tcl flow/scripts/empty_sites.tcl))
$(eval $(call stamp,routed_picture,$(BUILD)/6_final.def flow/scripts/picture.py))

# synthesis
synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(STAMPS)/synth.hash
	rm -f $(BUILD)/1_* $(BUILD)/clock_period.txt $(BUILD)/mem.json
	mkdir -p $(LOGS) $(REPORTS)
	( time $(ORFS) synth ) 2>&1 | tee $(LOGS)/synth.log
	( time $(ORFS) run-yosys RUN_YOSYS_ARGS="-c $(CURDIR)/flow/scripts/unit_synth.tcl" ) > $(LOGS)/synth_units.log 2>&1
	tclsh flow/scripts/unit_cells.tcl $(REPORTS)/synth_unit_stat.txt $(REPORTS)/synth_units.rpt
	cat $(REPORTS)/synth_units.rpt

# floorplan, scan replacement, power grid and placement
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	( time $(OPENROAD) flow/scripts/floorplan.tcl ) 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_scan.odb: $(STAMPS)/scan.hash
	( time $(OPENROAD) flow/scripts/scan.tcl ) 2>&1 | tee $(LOGS)/3_scan.log

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.hash
	( time $(OPENROAD) flow/scripts/pdn.tcl ) 2>&1 | tee $(LOGS)/3_pdn.log

# The power grid stage writes the supply taps that its straps give, and
# fails while the sign-off configurations name others. This copies them
# into the part that both grades include.
supply-taps:
	python3 -c 'import re, sys; taps = open(sys.argv[1]).read(); config = open(sys.argv[2]).read(); \
	  lines = dict(line.split(" = ", 1) for line in taps.splitlines()); \
	  config = re.sub(r"^(sources\.(VDD|VSS)) = .*$$", lambda m: m.group(1) + " = " + lines[m.group(1)], config, flags=re.M); \
	  open(sys.argv[2], "w").write(config)' $(BUILD)/supply_taps.toml $(SHARED_CONFIG)
	grep '^sources' $(SHARED_CONFIG)

$(BUILD)/4_place.odb $(BUILD)/4_place.def &: $(STAMPS)/place.hash
	( time $(OPENROAD) flow/scripts/place.tcl ) 2>&1 | tee $(LOGS)/4_place.log

# placed timing, slow corner
reports: $(REPORTS)/4_place_func.rpt $(REPORTS)/4_place_bist.rpt

$(REPORTS)/4_place_%.rpt: $(STAMPS)/reports.hash
	( time SIGNOFF_MODE=$* $(OPENROAD) flow/scripts/report_place.tcl ) 2>&1 | tee $(LOGS)/4_report_$*.log

picture: $(BUILD)/4_place.png

$(BUILD)/4_place.png: $(STAMPS)/picture.hash
	klayout -zz -rd def_file=$(BUILD)/4_place.def -rd png_file=$@ -r flow/scripts/picture.py

# project checks
check: $(BUILD)/4_place.odb
	( time $(OPENROAD) scripts/check_floorplan.tcl ) 2>&1 | tee $(LOGS)/check_floorplan.log

early: $(BUILD)/4_place.odb grade-designs
	for grade in $(GRADES); do \
	  ( time signoff run signoff/$$grade.toml -j $(THREADS) --early $(BUILD)/4_place.odb ) 2>&1 | tee $(LOGS)/early_$$grade.log; \
	done

# speed grades
grade-designs:
	for grade in $(GRADES); do python3 scripts/grade_design.py signoff/$$grade.toml; done

# sign-off
bench:
	mkdir -p $(LOGS)
	( time signoff run signoff/keitele_tlc.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_bench ) 2>&1 \
	  | tee $(LOGS)/bench.log

bench-125: grade-designs
	mkdir -p $(LOGS)
	( time signoff run signoff/keitele_tlc_125.toml -j $(THREADS) --only lock,design,bench --out build/signoff_bench_125 ) 2>&1 \
	  | tee $(LOGS)/bench_125.log

# CI: bench at both grades (coverage and mutants at 117.5 MHz), the strict
# antenna check on its bad input, the flow through placement and chain
# stitching, own checks and the early sign-off run, each timed. Two streams run side by side on the 15 cores: the
# 117.5 MHz bench at 8 threads, and the 125 MHz bench and then the flow at 7.
# The grade's design file is written once ahead of both.
CI_BENCH_THREADS := 8
CI_FLOW_THREADS := 7
CI_STREAM := antenna-check-test bench-125 synth floorplan scan pdn place reports check stitch chains-check early
CI_OUT := build/ci

ci: grade-designs
	@mkdir -p $(CI_OUT)
	@( start=$$SECONDS; status=0; \
	   $(MAKE) --no-print-directory bench THREADS=$(CI_BENCH_THREADS) || status=$$?; \
	   echo "ci: bench took $$((SECONDS - start)) s, exit status $$status"; exit $$status ) \
	  > $(CI_OUT)/bench.out 2>&1 & bench_pid=$$!; \
	passed=0; failed=0; \
	for target in $(CI_STREAM); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$target THREADS=$(CI_FLOW_THREADS); then \
	    passed=$$((passed + 1)); echo "ci: $$target took $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$target FAILED after $$((SECONDS - start)) s"; break; \
	  fi; \
	done; \
	if wait $$bench_pid; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "ci: output of the 117.5 MHz bench stream"; cat $(CI_OUT)/bench.out; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq 13

# clock tree, routing, ECO, fill and GDS
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_grt.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb $(BUILD)/6_eco2.odb
final: $(BUILD)/6_final.odb

$(BUILD)/5_cts.odb: $(STAMPS)/cts.hash
	( time PLACED_DB=4_stitch.odb $(OPENROAD) flow/scripts/cts.tcl ) 2>&1 | tee $(LOGS)/5_cts.log

$(BUILD)/6_grt.odb: $(STAMPS)/grt.hash
	( time ROUTE_STEP=global $(OPENROAD) flow/scripts/route.tcl ) 2>&1 | tee $(LOGS)/6_grt.log

$(BUILD)/6_route.odb: $(STAMPS)/route.hash
	( time ROUTE_STEP=detailed $(OPENROAD) flow/scripts/route.tcl ) 2>&1 | tee $(LOGS)/6_route.log

$(BUILD)/6_eco.odb: $(STAMPS)/eco.hash
	( time EXTRACT_DB=6_route $(OPENROAD) flow/scripts/extract.tcl ) 2>&1 | tee $(LOGS)/6_route_extract.log
	( time $(OPENROAD) flow/scripts/eco.tcl ) 2>&1 | tee $(LOGS)/6_eco.log

$(BUILD)/6_eco2.odb: $(STAMPS)/eco2.hash
	( time EXTRACT_DB=6_eco $(OPENROAD) flow/scripts/extract.tcl ) 2>&1 | tee $(LOGS)/6_eco_extract.log
	( time $(OPENROAD) flow/scripts/eco_targets.tcl ) 2>&1 | tee $(LOGS)/6_eco2.log

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(STAMPS)/final.hash
	( time ROUTED_DB=6_eco2.odb $(OPENROAD) flow/scripts/finish.tcl ) 2>&1 | tee $(LOGS)/6_final.log

$(BUILD)/6_final.png: $(STAMPS)/routed_picture.hash
	klayout -zz -rd def_file=$(BUILD)/6_final.def -rd png_file=$@ -r flow/scripts/picture.py

# sign-off: every stage to GDS, both grades' sign-off side by side on the
# layout with the strict antenna check on its GDS, then the project's own
# checks on the final netlist
# The checks run whatever the verdicts, and those whose figure depends on
# the clk_core period run once at each grade. The target fails at the end
# if any run or check failed. Each run takes at most 7 jobs, so that the
# two together stay within the 15 cores.
GRADE_CHECKS := scan-sim scan-exit-sim trst-shift-sim scan-exit-sim-4state trst-shift-sim-4state gate-sim mbist-gate-sim
PROJECT_CHECKS := chains-check tap-description hold-share utilization pins-check fill-check ir-shift decap-capacitance $(GRADE_CHECKS)
SIGNOFF_JOBS ?= $(shell echo $$(( $(THREADS) < 7 ? $(THREADS) : 7 )))

.PHONY: release-signoff

signoff: all final $(BUILD)/6_final.png views pd-reports
	$(MAKE) --no-print-directory release-signoff

release-signoff: grade-designs
	mkdir -p $(LOGS)
	status=0; \
	pids=; \
	for grade in $(GRADES); do \
	  ( time signoff run signoff/$$grade.toml -D layout=$(BUILD) -j $(SIGNOFF_JOBS) ) > $(LOGS)/signoff_$$grade.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	$(MAKE) --no-print-directory antenna-strict CHECK_OUT=$(BUILD)/checks > $(LOGS)/antenna_strict.log 2>&1 & \
	antenna_pid=$$!; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do \
	  echo "release-signoff: $$grade: $$(grep -h '^SIGNOFF ' $(LOGS)/signoff_$$grade.log | tail -n 1)"; \
	done; \
	wait $$antenna_pid || { echo "release-signoff: antenna-strict failed"; status=1; }; \
	grep -h '^antenna strict: ' $(LOGS)/antenna_strict.log || echo "release-signoff: antenna-strict printed no verdict"; \
	for check in $(filter-out $(GRADE_CHECKS),$(PROJECT_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(BUILD)/6_final.v CHECK_OUT=$(BUILD)/checks \
	    DFT_WORK=$(BUILD)/checks/dft || { echo "release-signoff: $$check failed"; status=1; }; \
	done; \
	for grade in $(GRADES); do \
	  period=$$(python3 scripts/grade_design.py --period signoff/$$grade.toml); \
	  for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(BUILD)/6_final.v GATE_NETLIST=$(BUILD)/6_final.v \
	      CHECK_OUT=$(BUILD)/checks/$$grade DFT_WORK=$(BUILD)/checks/$$grade/dft CORE_PERIOD_NS_CHECK=$$period \
	      || { echo "release-signoff: $$check at $$period ns failed"; status=1; }; \
	  done; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD) build/signoff_bench build/signoff_bench_125 build/grades
