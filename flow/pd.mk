# included by the main Makefile once BUILD, LOGS, REPORTS, SDC and OPENROAD are set

HANDOFF ?= $(BUILD)/handoff
PD_COMMON := flow/scripts/open.tcl flow/scripts/repair.tcl $(SDC)
PD_MODES := func shift
VIEW_CORNERS := slow typ fast
VIEW_MODES := shift capture bist jtag

.PHONY: views views-check pd-reports layout-picture hold-share utilization fill-check decap-capacitance ir-shift rc-compare \
  antenna-strict antenna-check-test

# timing after each stage, slow and fast corners
pd-reports: $(foreach stage,5_cts 6_grt 6_route 6_final,$(foreach mode,$(PD_MODES),$(REPORTS)/$(stage)_$(mode).rpt))

define stage_report
$(REPORTS)/$(1)_%.rpt: $(BUILD)/$(1).odb flow/scripts/report_stage.tcl flow/scripts/open.tcl $(SDC)
	( time STAGE=$(1) PARASITICS=$(2) SIGNOFF_MODE=$$* $(OPENROAD) flow/scripts/report_stage.tcl ) 2>&1 \
	  | tee $(LOGS)/$(1)_report_$$*.log
endef
$(eval $(call stage_report,5_cts,placement))
$(eval $(call stage_report,6_grt,global_route))
$(eval $(call stage_report,6_route,extracted))
$(eval $(call stage_report,6_final,extracted))

# hand-off views, one corner and one mode a session, for each grade
# The final database is only read, and every view is written again on
# each call. Only when the same call builds the layout (final, signoff)
# do the views wait for it. The sessions run one after another, since
# each writes the same scaled copy of the extraction. A grade's Liberty,
# SDC and timing summaries carry its configuration's name, so the
# 117.5 MHz grade keeps release 1.1's names.
views: $(TAP_DESCRIPTION) $(if $(filter final signoff,$(MAKECMDGOALS)),final)
	mkdir -p $(HANDOFF) $(LOGS)
	cp $(BUILD)/6_final.gds $(HANDOFF)/keitele_tlc.gds
	for grade in $(GRADES); do \
	  period=$$(python3 scripts/grade_design.py --period signoff/$$grade.toml); \
	  export VIEW_NAME=$$grade CORE_PERIOD_NS=$$period; \
	  for corner in $(VIEW_CORNERS); do \
	    ( time VIEW_CORNER=$$corner SIGNOFF_MODE=func $(OPENROAD) flow/scripts/views.tcl ) 2>&1 \
	      | tee $(LOGS)/views_$${grade}_$${corner}_func.log; \
	  done; \
	  for mode in $(VIEW_MODES); do \
	    for corner in slow fast; do \
	      ( time VIEW_CORNER=$$corner SIGNOFF_MODE=$$mode $(OPENROAD) flow/scripts/views.tcl ) 2>&1 \
	        | tee $(LOGS)/views_$${grade}_$${corner}_$$mode.log; \
	    done; \
	  done; \
	  for mode in func $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	      ( time VIEW_CORNER=$$corner SIGNOFF_MODE=$$mode $(OPENROAD) flow/scripts/timing_summary.tcl ) 2>&1 \
	        | tee $(LOGS)/timing_$${grade}_$${corner}_$$mode.log; \
	    done; \
	    ( echo "keitele_tlc $$mode mode at clk_core $$period ns, final layout with extracted parasitics, slack in ns"; \
	      echo; printf '%-6s %10s %10s\n' corner setup hold; \
	      for corner in $(VIEW_CORNERS); do head -n 1 $(BUILD)/objects/$${grade}_timing_$${mode}_$$corner.rpt; done; \
	      for corner in $(VIEW_CORNERS); do tail -n +2 $(BUILD)/objects/$${grade}_timing_$${mode}_$$corner.rpt; done \
	    ) > $(HANDOFF)/$${grade}_$${mode}_timing.rpt; \
	  done; \
	done
	$(MAKE) --no-print-directory views-check

# read-back of the hand-off set, every grade
views-check:
	( time $(PYTHON_EXE) scripts/check_views.py --build $(BUILD) --threads $(THREADS) \
	  $(foreach grade,$(GRADES),--grade $(grade)) ) 2>&1 | tee $(LOGS)/check_views.log

# own checks on the routed block
# The database is only read, never built from here, so a missing one
# fails the check.
FINAL_DB ?= $(BUILD)/6_final.odb
IR_CONFIG ?= $(SHARED_CONFIG)
CHECK_OUT ?= build/pd_checks

hold-share:
	mkdir -p $(CHECK_OUT)
	( time FINAL_DB=$(FINAL_DB) $(OPENROAD) scripts/check_hold_share.tcl ) 2>&1 | tee $(CHECK_OUT)/hold_share.log

utilization:
	mkdir -p $(CHECK_OUT)
	( time FINAL_DB=$(FINAL_DB) $(OPENROAD) scripts/check_utilization.tcl ) 2>&1 | tee $(CHECK_OUT)/utilization.log

fill-check:
	mkdir -p $(CHECK_OUT)
	( time FINAL_DB=$(FINAL_DB) $(OPENROAD) scripts/check_fill.tcl ) 2>&1 | tee $(CHECK_OUT)/fill.log

# antenna ratios of the final GDS, with the gates and wire inside the SRAMs
# (scripts/check_antenna_strict.py gives the deck's form and the verdict)
# The deck takes one thread, so that it can run beside the two sign-off
# runs on the 15 cores.
FINAL_GDS ?= $(BUILD)/6_final.gds
ANTENNA_THREADS ?= 1

antenna-strict:
	mkdir -p $(CHECK_OUT)
	( time python3 scripts/check_antenna_strict.py --gds $(FINAL_GDS) --top keitele_tlc --out $(CHECK_OUT)/antenna \
	  --threads $(ANTENNA_THREADS) ) 2>&1 | tee $(CHECK_OUT)/antenna_strict.log

# the same check on its bad input, which it must fail
antenna-check-test:
	python3 tests/antenna/test_check.py build/antenna_check_test

# decap capacitance between VDD and VSS, per cell from the kit's cell
# netlists in ngspice and in total from the placed counts
FINAL_DEF ?= $(BUILD)/6_final.def
DECAP_NETLIST ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice

decap-capacitance:
	mkdir -p $(CHECK_OUT)
	( time python3 scripts/decap_capacitance.py --netlist $(DECAP_NETLIST) --def $(FINAL_DEF) \
	  --out $(CHECK_OUT)/decap_capacitance.rpt ) 2>&1 | tee $(CHECK_OUT)/decap_capacitance.log

ir-shift:
	mkdir -p $(CHECK_OUT)
	( status=0; \
	  for spacers in kept removed; do \
	    time FINAL_DB=$(FINAL_DB) IR_CONFIG=$(IR_CONFIG) CHECK_OUT=$(CHECK_OUT) IR_SPACERS=$$spacers \
	      $(OPENROAD) scripts/check_ir_shift.tcl || status=1; \
	  done; \
	  exit $$status ) 2>&1 | tee $(CHECK_OUT)/ir_shift.log

# estimated against extracted timing on the 50 worst setup paths, with the
# layer values of commit RC_BASE and those of flow/scripts/rc.tcl
# The routed database and the slow copy of its extraction are only read,
# never built from here.
RC_BASE ?= cc270f8
RC_COMPARE_OUT ?= $(BUILD)/rc_compare

rc-compare:
	mkdir -p $(RC_COMPARE_OUT)
	git show $(RC_BASE):flow/scripts/rc.tcl > $(RC_COMPARE_OUT)/rc_before.tcl
	( time RC_COMPARE_SIDE=extracted RC_COMPARE_OUT=$(RC_COMPARE_OUT) $(OPENROAD) flow/scripts/rc_compare.tcl ) 2>&1 \
	  | tee $(RC_COMPARE_OUT)/extracted.log
	( time RC_COMPARE_SIDE=estimated RC_COMPARE_OUT=$(RC_COMPARE_OUT) RC_TAG=before RC_FILE=$(RC_COMPARE_OUT)/rc_before.tcl \
	  $(OPENROAD) flow/scripts/rc_compare.tcl ) 2>&1 | tee $(RC_COMPARE_OUT)/before.log
	( time RC_COMPARE_SIDE=estimated RC_COMPARE_OUT=$(RC_COMPARE_OUT) RC_TAG=after RC_FILE=flow/scripts/rc.tcl \
	  $(OPENROAD) flow/scripts/rc_compare.tcl ) 2>&1 | tee $(RC_COMPARE_OUT)/after.log
	RC_COMPARE_SIDE=table RC_COMPARE_OUT=$(RC_COMPARE_OUT) tclsh flow/scripts/rc_compare.tcl

# ports against the released table
# The table is written from a released final database and committed, and
# every later layout must match it: outline, port names, directions,
# layers, boxes, sides and order.
PIN_TABLE ?= flow/pins_release_1_1.csv
PIN_RELEASE ?= 1.1

.PHONY: pin-table pins-check

pin-table:
	@test -n "$(PIN_DB)" || { echo "pin-table: give PIN_DB, the final database of release $(PIN_RELEASE)"; exit 1; }
	PIN_DB=$(PIN_DB) PIN_TABLE=$(PIN_TABLE) PIN_RELEASE=$(PIN_RELEASE) $(OPENROAD) scripts/write_pin_table.tcl

pins-check:
	mkdir -p $(CHECK_OUT)
	( time FINAL_DB=$(FINAL_DB) PIN_TABLE=$(PIN_TABLE) $(OPENROAD) scripts/check_pins.tcl ) 2>&1 | tee $(CHECK_OUT)/pins.log
