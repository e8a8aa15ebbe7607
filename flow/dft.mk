# included by the main Makefile once BUILD, LOGS, SDC and OPENROAD are set

DFT_WORK := build/dft
HANDOFF := $(BUILD)/handoff
SCAN_NETLIST ?= $(BUILD)/4_stitch.v
GATE_NETLIST ?= $(BUILD)/1_2_yosys.v
CHAINS ?= $(HANDOFF)/chains.json
TAP_DESCRIPTION ?= $(HANDOFF)/tap.json
MBIST_FAULT ?= u_lane1.u_coef3
# clk_core period of the gate-level and scan mode runs, 117.5 MHz unless a
# grade is named
CORE_PERIOD_NS_CHECK ?= 8.51

.PHONY: stitch tap-description chains-check scan-sim scan-exit-sim trst-shift-sim scan-exit-sim-4state \
  trst-shift-sim-4state gate-sim mbist-gate-sim

stitch: $(BUILD)/4_stitch.odb

$(BUILD)/4_stitch.odb $(BUILD)/4_stitch.v $(HANDOFF)/chains.json &: $(STAMPS)/stitch.hash
	mkdir -p $(LOGS)
	( time $(OPENROAD) flow/scripts/scan_stitch.tcl ) 2>&1 | tee $(LOGS)/4_stitch.log

tap-description: $(HANDOFF)/tap.json

$(HANDOFF)/tap.json: scripts/write_tap_description.py doc/interface.rst rtl/tlc_pkg.sv rtl/tlc_tap.sv
	python3 scripts/write_tap_description.py --out $@

chains-check: $(HANDOFF)/chains.json
	python3 scripts/check_chains.py $(HANDOFF)/chains.json

scan-sim:
	python3 tests/scan/run_scan_sim.py --netlist $(SCAN_NETLIST) --chains $(CHAINS) --work $(DFT_WORK)/scan_sim

scan-exit-sim:
	python3 tests/scan/run_scan_sim.py --test exit --period-ns $(CORE_PERIOD_NS_CHECK) --netlist $(SCAN_NETLIST) \
	  --chains $(CHAINS) --work $(DFT_WORK)/scan_exit_sim

trst-shift-sim:
	python3 tests/scan/run_scan_sim.py --test trst --period-ns $(CORE_PERIOD_NS_CHECK) --netlist $(SCAN_NETLIST) \
	  --chains $(CHAINS) --work $(DFT_WORK)/trst_shift_sim

# the same tests in Icarus, where an unknown macro enable or output fails
scan-exit-sim-4state:
	python3 tests/scan/run_scan_sim.py --test exit --simulator icarus --period-ns $(CORE_PERIOD_NS_CHECK) \
	  --netlist $(SCAN_NETLIST) --chains $(CHAINS) --work $(DFT_WORK)/scan_exit_sim_4state

trst-shift-sim-4state:
	python3 tests/scan/run_scan_sim.py --test trst --simulator icarus --period-ns $(CORE_PERIOD_NS_CHECK) \
	  --netlist $(SCAN_NETLIST) --chains $(CHAINS) --work $(DFT_WORK)/trst_shift_sim_4state

gate-sim:
	python3 tests/gates/run_gate_sim.py reset --period-ns $(CORE_PERIOD_NS_CHECK) --netlist $(GATE_NETLIST) \
	  --work $(DFT_WORK)/gate_sim

mbist-gate-sim: $(TAP_DESCRIPTION)
	python3 tests/gates/run_gate_sim.py mbist --period-ns $(CORE_PERIOD_NS_CHECK) --netlist $(GATE_NETLIST) \
	  --work $(DFT_WORK)/gate_sim
	python3 tests/gates/run_gate_sim.py mbist --period-ns $(CORE_PERIOD_NS_CHECK) --netlist $(GATE_NETLIST) \
	  --work $(DFT_WORK)/gate_sim --fault $(MBIST_FAULT) --tap $(TAP_DESCRIPTION)
