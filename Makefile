# ============================================================================
# Makefile : ribwort-rmsc build targets
# ============================================================================

SHELL := /bin/bash

# ============================================================================
# Physical design flow
# ============================================================================

FLOW_DIR     := build/flow
FLOW_LOGS    := $(FLOW_DIR)/logs
NUM_CORES    ?= 8
SCAN_REPLACE ?= 1
SCAN_STITCH  ?= 1
DESIGN_JSON  := design_133.json
PYTHON       ?= python3
OPENROAD     := openroad -no_init -exit -threads $(NUM_CORES)

# Speed grade of the constraints that the flow closes: 133 (7.500 ns) or 117
# (8.503 ns). The die is built at 133 and also judged at 117.
SPEED_GRADE  ?= 133

json_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL_FILES ?= $(call json_files,$(DESIGN_JSON))

FLOW_COMMON := flow/config.tcl flow/open.tcl flow/layer_rc.tcl
FLOW_SDC    := constraints/func.sdc

export BUILD_DIR := $(FLOW_DIR)
export NUM_CORES
export RTL_FILES
export SPEED_GRADE
export SCAN_REPLACE
export SCAN_STITCH

# Python scripts that write layout or reports walk sets of names: fix the
# string hash so that their order is the same in every run
export PYTHONHASHSEED := 0

.PHONY: synth floorplan macros pdn place cts hold groute route eco final gds views final-images check-placement place-images clean-flow
.PHONY: FORCE
.PRECIOUS: $(FLOW_DIR)/%.inputs

synth:           $(FLOW_DIR)/1_synth.v
floorplan:       $(FLOW_DIR)/2_floorplan.odb
macros:          $(FLOW_DIR)/3_macro.odb
pdn:             $(FLOW_DIR)/4_pdn.odb
place:           $(FLOW_DIR)/5_place.odb
cts:             $(FLOW_DIR)/6_cts.odb
hold:            $(FLOW_DIR)/6_hold.odb
groute:          $(FLOW_DIR)/7_groute.odb
route:           $(FLOW_DIR)/7_route.odb
eco:             $(FLOW_DIR)/7_eco.odb
final:           $(FLOW_DIR)/8_final.odb
gds:             $(FLOW_DIR)/8_final.gds

# Stage inputs by content: a stamp changes only when a source's text, the
# file list or a stage setting changes, so an untouched checkout does not
# rebuild.
$(FLOW_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "$(RTL_FILES)"; echo "SPEED_GRADE=$(SPEED_GRADE)"; printf '%s' "$(STAMP_VARS)"; cat $(STAMP_FILES); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/1_synth.inputs:     STAMP_FILES = $(RTL_FILES) flow/1_synth.tcl flow/config.tcl
$(FLOW_DIR)/2_floorplan.inputs: STAMP_FILES = flow/2_floorplan.tcl flow/scan_replace.tcl $(FLOW_COMMON) $(FLOW_SDC)
$(FLOW_DIR)/2_floorplan.inputs: STAMP_VARS  = SCAN_REPLACE=$(SCAN_REPLACE)
$(FLOW_DIR)/3_macro.inputs:     STAMP_FILES = flow/3_macro.tcl $(FLOW_COMMON) $(FLOW_SDC)
$(FLOW_DIR)/4_pdn.inputs:       STAMP_FILES = flow/4_pdn.tcl $(FLOW_COMMON) $(FLOW_SDC)
$(FLOW_DIR)/5_place.inputs:     STAMP_FILES = flow/5_place.tcl flow/observe_taps.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.tcl flow/report_timing.tcl $(FLOW_COMMON) $(FLOW_SDC)
$(FLOW_DIR)/5_place.inputs:     STAMP_VARS  = SCAN_STITCH=$(SCAN_STITCH)
$(FLOW_DIR)/6_cts.inputs:       STAMP_FILES = flow/6_cts.tcl flow/clock_gates.tcl flow/reset_net.tcl flow/reset_tree.tcl flow/scan_enable_tree.tcl flow/oclk_spine.tcl flow/clock_tree.tcl flow/report_timing.tcl $(FLOW_COMMON) $(FLOW_SDC)
$(FLOW_DIR)/6_hold.inputs:      STAMP_FILES = flow/6_hold.tcl $(FLOW_COMMON) $(FLOW_SDC) constraints/shift.sdc constraints/capture.sdc
$(FLOW_DIR)/7_groute.inputs:    STAMP_FILES = flow/7_groute.tcl flow/decaps.tcl flow/report_timing.tcl $(FLOW_COMMON) $(FLOW_SDC)
$(FLOW_DIR)/7_route.inputs:     STAMP_FILES = flow/7_route.tcl $(FLOW_COMMON) $(FLOW_SDC)
$(FLOW_DIR)/7_eco.inputs:       STAMP_FILES = flow/7_eco_plan.tcl flow/7_eco.tcl flow/extract.tcl $(FLOW_COMMON) $(FLOW_SDC) constraints/shift.sdc constraints/capture.sdc
$(FLOW_DIR)/8_final.inputs:     STAMP_FILES = flow/8_final.tcl flow/8_final_report.tcl flow/extract.tcl flow/report_timing.tcl $(FLOW_COMMON) $(FLOW_SDC)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	@mkdir -p $(FLOW_LOGS)
	yosys -c flow/1_synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }
	@cat $(FLOW_DIR)/reports/1_synth_cells.txt

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/2_floorplan.inputs
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) -log $(FLOW_LOGS)/2_floorplan.log flow/2_floorplan.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1; }

$(FLOW_DIR)/3_macro.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/3_macro.inputs
	$(OPENROAD) -log $(FLOW_LOGS)/3_macro.log flow/3_macro.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/3_macro.log; exit 1; }

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/3_macro.odb $(FLOW_DIR)/4_pdn.inputs
	$(OPENROAD) -log $(FLOW_LOGS)/4_pdn.log flow/4_pdn.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/4_pdn.log; exit 1; }

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_pdn.odb $(FLOW_DIR)/5_place.inputs
	$(OPENROAD) -log $(FLOW_LOGS)/5_place.log flow/5_place.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/5_place.log; exit 1; }
	@grep -A4 "^Summary" $(FLOW_DIR)/reports/5_place_timing.txt

# Setup is repaired at the slow corner alone and hold at the fast corner
# alone, because with both loaded the divided clocks mix their latencies.
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/6_cts.inputs
	CORNERS=slow $(OPENROAD) -log $(FLOW_LOGS)/6_cts.log flow/6_cts.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/6_cts.log; exit 1; }
	@grep -A4 "^Summary" $(FLOW_DIR)/reports/6_cts_timing.txt

$(FLOW_DIR)/6_hold_fast.odb: $(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/6_hold.inputs
	CORNERS=fast HOLD_MODE=func HOLD_FROM=6_cts HOLD_TO=6_hold_fast $(OPENROAD) -log $(FLOW_LOGS)/6_hold_fast.log flow/6_hold.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/6_hold_fast.log; exit 1; }
	@head -3 $(FLOW_DIR)/reports/6_hold_fast.txt

$(FLOW_DIR)/6_hold_slow.odb: $(FLOW_DIR)/6_hold_fast.odb
	CORNERS=slow HOLD_MODE=func HOLD_FROM=6_hold_fast HOLD_TO=6_hold_slow $(OPENROAD) -log $(FLOW_LOGS)/6_hold_slow.log flow/6_hold.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/6_hold_slow.log; exit 1; }
	@head -3 $(FLOW_DIR)/reports/6_hold_slow.txt

$(FLOW_DIR)/6_hold_shift.odb: $(FLOW_DIR)/6_hold_slow.odb
	CORNERS=fast HOLD_MODE=shift HOLD_FROM=6_hold_slow HOLD_TO=6_hold_shift $(OPENROAD) -log $(FLOW_LOGS)/6_hold_shift.log flow/6_hold.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/6_hold_shift.log; exit 1; }
	@head -3 $(FLOW_DIR)/reports/6_hold_shift.txt

$(FLOW_DIR)/6_hold.odb: $(FLOW_DIR)/6_hold_shift.odb
	CORNERS=fast HOLD_MODE=capture HOLD_FROM=6_hold_shift HOLD_TO=6_hold $(OPENROAD) -log $(FLOW_LOGS)/6_hold_capture.log flow/6_hold.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/6_hold_capture.log; exit 1; }
	@head -3 $(FLOW_DIR)/reports/6_hold.txt

$(FLOW_DIR)/7_groute.odb: $(FLOW_DIR)/6_hold.odb $(FLOW_DIR)/7_groute.inputs
	CORNERS=slow $(OPENROAD) -log $(FLOW_LOGS)/7_groute.log flow/7_groute.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/7_groute.log; exit 1; }
	@grep -A4 "^Summary" $(FLOW_DIR)/reports/7_groute_timing.txt

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/7_groute.odb $(FLOW_DIR)/7_route.inputs
	CORNERS=slow $(OPENROAD) -log $(FLOW_LOGS)/7_route.log flow/7_route.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/7_route.log; exit 1; }
	@tail -3 $(FLOW_DIR)/reports/7_antennas.txt

# Two rounds: the second repairs what the first one's routing moved
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_eco.inputs
	rm -f $(FLOW_DIR)/7_route*.spef $(FLOW_DIR)/7_eco_1*.spef $(FLOW_DIR)/7_eco*_plan_*.txt
	for round in 7_route:7_eco_1 7_eco_1:7_eco; do \
	  for plan in func:slow func:fast shift:slow shift:fast capture:slow capture:fast; do \
	    ECO_FROM=$${round%:*} ECO_TO=$${round#*:} ECO_MODE=$${plan%:*} CORNERS=$${plan#*:} \
	      $(OPENROAD) -log $(FLOW_LOGS)/$${round#*:}_plan_$${plan/:/_}.log flow/7_eco_plan.tcl > /dev/null \
	      || { tail -20 $(FLOW_LOGS)/$${round#*:}_plan_$${plan/:/_}.log; exit 1; }; \
	  done; \
	  ECO_FROM=$${round%:*} ECO_TO=$${round#*:} CORNERS=slow \
	    $(OPENROAD) -log $(FLOW_LOGS)/$${round#*:}.log flow/7_eco.tcl > /dev/null \
	    || { tail -20 $(FLOW_LOGS)/$${round#*:}.log; exit 1; }; \
	done
	@grep -h "^ECO" $(FLOW_LOGS)/7_eco*.log
	@tail -3 $(FLOW_DIR)/reports/7_eco_antennas.txt

# The slow and fast reports come from sessions of their own
$(FLOW_DIR)/8_final.odb: $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/8_final.inputs
	CORNERS=slow $(OPENROAD) -log $(FLOW_LOGS)/8_final.log flow/8_final.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/8_final.log; exit 1; }
	CORNERS=fast $(OPENROAD) -log $(FLOW_LOGS)/8_final_fast.log flow/8_final_report.tcl > /dev/null || { tail -20 $(FLOW_LOGS)/8_final_fast.log; exit 1; }
	@grep -A4 "^Summary" $(FLOW_DIR)/reports/8_final_timing_slow.txt $(FLOW_DIR)/reports/8_final_timing_fast.txt

# Seal ring, fill and the cells' layouts. Its scripts count by content, as
# every stage's do: by their dates, a fresh checkout wrote the GDS again
# (full run 34, the same records but for the GDS's dates).
$(FLOW_DIR)/8_gds.inputs: STAMP_FILES = flow/8_gds.sh flow/gds_fill.py flow/gds_pins.py

$(FLOW_DIR)/8_final.gds: $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_gds.inputs
	bash flow/8_gds.sh $(FLOW_DIR)/8_final.def $@ $(FLOW_DIR)/gds > $(FLOW_LOGS)/8_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/8_gds.log; exit 1; }
	@cat $(FLOW_DIR)/gds/gds_report.txt

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
VIEWS_DIR := $(FLOW_DIR)/views

define write_views
	CORNERS=slow BUILD_DIR=$(1) $(OPENROAD) -log $(1)/logs/9_views_slow.log flow/9_views.tcl > /dev/null
	CORNERS=typ BUILD_DIR=$(1) $(OPENROAD) -log $(1)/logs/9_views_typ.log flow/9_views.tcl > /dev/null
	CORNERS=fast BUILD_DIR=$(1) $(OPENROAD) -log $(1)/logs/9_views_fast.log flow/9_views.tcl > /dev/null
	cp $(1)/8_final.gds $(1)/views/ribwort_rmsc.gds
	cp $(1)/8_final.lef $(1)/views/ribwort_rmsc.lef
	cp $(1)/8_final.v $(1)/views/ribwort_rmsc.v
	for corner in slow typ fast; do cp $(1)/8_final_$$corner.spef $(1)/views/ribwort_rmsc_$$corner.spef; done
	rm -f $(1)/views/ribwort_rmsc_func.sdc $(1)/views/ribwort_rmsc_capture.sdc
	for view in func_133 func_117 capture_133 capture_117; do \
	  VIEW_MODE=$${view%_*} SPEED_GRADE=$${view#*_} VIEW_SDC=$(1)/views/ribwort_rmsc_$$view.sdc CORNERS=slow BUILD_DIR=$(1) \
	    $(OPENROAD) -log $(1)/logs/9_views_$$view.log scripts/sdc_view.tcl > /dev/null || exit 1; \
	done
	VIEW_MODE=shift CORNERS=slow BUILD_DIR=$(1) $(OPENROAD) -log $(1)/logs/9_views_shift.log scripts/sdc_view.tcl > /dev/null
	$(PYTHON) scripts/check_sdc_views.py $(1)/views/ribwort_rmsc_{func_133,func_117,capture_133,capture_117,shift}.sdc
	BUILD_DIR=$(1) SPARE_LIST=$(1)/views/ribwort_rmsc_spares.csv $(2) \
	  $(OPENROAD) -log $(1)/logs/9_views_spares.log scripts/spare_list.tcl > /dev/null
endef

# The stuck-at patterns join the views, so make patterns runs here. The SDC
# views' check must also fail on a plain copy of the functional constraints.
views: $(FLOW_DIR)/8_final.gds
	$(call write_views,$(FLOW_DIR))
	@out=$$($(PYTHON) scripts/check_sdc_views.py tests/cases/bad_views_func_133.tcl); echo "$$out" | tail -3; \
	  echo "$$out" | grep -q "clock CORE_CLK is not propagated"
	$(MAKE) patterns PATTERNS_NETLIST=$(FLOW_DIR)/8_final.v
	cp build/patterns/ribwort_rmsc.stil $(VIEWS_DIR)/ribwort_rmsc.stil
	ls -l $(VIEWS_DIR)

# ============================================================================
# Layout pictures and placement check
# ============================================================================

.PHONY: check-placement place-images final-images clean-flow

check-placement: $(FLOW_DIR)/5_place.odb
	$(OPENROAD) scripts/check_placement.tcl

place-images: $(FLOW_DIR)/5_place.odb
	$(OPENROAD) -log $(FLOW_LOGS)/place_images.log flow/images.tcl > /dev/null
	$${PYTHON_EXE:-$(PYTHON)} flow/images.py

# Placement by unit, register clock arrivals and routed layers of the final
# database
final-images: $(FLOW_DIR)/8_final.odb
	IMAGE_STAGE=8_final $(OPENROAD) -log $(FLOW_LOGS)/final_images.log flow/images.tcl > /dev/null
	IMAGE_STAGE=8_final $${PYTHON_EXE:-$(PYTHON)} flow/images.py
	CORNERS=slow $(OPENROAD) -log $(FLOW_LOGS)/clock_image.log flow/clock_image.tcl > /dev/null
	IMAGE_STAGE=8_final $${PYTHON_EXE:-$(PYTHON)} flow/clock_image.py
	$${PYTHON_EXE:-$(PYTHON)} flow/route_image.py $(FLOW_DIR)/gds/1_stream.gds $(FLOW_DIR)/images/8_final_route.png

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.v $(FLOW_DIR)/*.inputs $(FLOW_DIR)/abc.constr \
	  $(FLOW_DIR)/reports $(FLOW_LOGS) $(FLOW_DIR)/images

# ============================================================================
# Reference model, vectors and sign-off
# ============================================================================

.PHONY: model-test vectors vectors-check signoff signoff-function signoff-function-117

model-test:
	$(PYTHON) model/test_model.py

# Bench vectors, written by the reference model
vectors:
	$(PYTHON) model/gen_vectors.py

# The committed vectors must equal a fresh generation. The other cases are
# written by hand: bad inputs for the flow's checks.
CASE_EXCLUDES := --exclude='*.tcl' --exclude='*.def' --exclude='*.json' --exclude='*.py' --exclude='*.patch'

# The pipeline figures of the specification, measured at both grades
.PHONY: pipeline-figures
FIGURES_CASE ?=

pipeline-figures:
	bash scripts/pipeline_figures.sh $(FIGURES_CASE)

# The figures' bad input is a LINE_DELAY outside the FIFO window
CASE_EXCLUDES += --exclude='bad_figures_*'

# Recovery bench: output recovery after a frame that breaks the sensor
# rules, LINE_DELAY at the ends of its window and pclk_rst_n alone, at speed
# grade 133 with the RTL's assertions armed. RECOVERY_RTL builds another copy
# of the RTL, with the file list of the design file beside it, against the
# same bench and vectors.
.PHONY: recovery-sim recovery-build recovery-vectors-check

RECOVERY_CASES := tests/cases/recovery
RECOVERY_RTL   ?= rtl
RECOVERY_JOBS  ?= 4
RECOVERY_OUT   ?= build/recovery/$(notdir $(RECOVERY_RTL:/rtl=))
RECOVERY_FILES  = $(patsubst rtl/%,$(RECOVERY_RTL)/%,$(call json_files,$(dir $(RECOVERY_RTL))$(DESIGN_JSON)))
RECOVERY_KIT    = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
RECOVERY_MODELS = $(RECOVERY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(RECOVERY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(RECOVERY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(RECOVERY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(RECOVERY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# The kit's pad models declare the pad inout, which Verilator refuses on a
# chip input, so plain functional pads stand in for them
define RECOVERY_PADS
module sg13g2_IOPadIn (output wire p2c, input wire pad); assign p2c = pad; endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p); assign pad = c2p; endmodule
module sg13g2_IOPadOut30mA (output wire pad, input wire c2p); assign pad = c2p; endmodule
module sg13g2_IOPadVdd (); endmodule
module sg13g2_IOPadVss (); endmodule
module sg13g2_IOPadIOVdd (); endmodule
module sg13g2_IOPadIOVss (); endmodule
endef
export RECOVERY_PADS

# A run passes on exit 0 with BENCH PASS and no %Error line, which a
# firing RTL assertion prints
define RECOVERY_RUN
label=$$1; shift; log=$(RECOVERY_OUT)/logs/$$label.log; start=$$EPOCHREALTIME; \
$(RECOVERY_OUT)/obj/recovery_tb +cases=$(RECOVERY_CASES) +verilator+error+limit+1000 "$$@" > $$log 2>&1; code=$$?; \
seconds=$$(awk -v a=$$start -v b=$$EPOCHREALTIME 'BEGIN { printf "%.1f", b - a }'); \
if ((code == 0)) && grep -qx "BENCH PASS" $$log && ! grep -q "%Error" $$log; then result=PASS; else result=FAIL; fi; \
first=$$(grep -m1 -E "^ERROR|%Error" $$log); \
echo "$$result $$label $$seconds s$${first:+  $$first}" > $(RECOVERY_OUT)/logs/$$label.result
endef
export RECOVERY_RUN

recovery-vectors-check:
	rm -rf build/recovery/vectors && mkdir -p build/recovery/vectors
	$(PYTHON) model/gen_recovery.py --out build/recovery/vectors > /dev/null
	diff -r $(RECOVERY_CASES) build/recovery/vectors | head -5; \
	  diff -rq $(RECOVERY_CASES) build/recovery/vectors > /dev/null

recovery-build:
	mkdir -p $(RECOVERY_OUT)
	printf '%s\n' "$$RECOVERY_PADS" > $(RECOVERY_OUT)/pads.sv
	verilator --binary --timing --assert --timescale 1ns/1ps -O3 --x-assign fast --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL \
	  --top-module recovery_tb --Mdir $(RECOVERY_OUT)/obj -o recovery_tb -j $(RECOVERY_JOBS) \
	  $(RECOVERY_OUT)/pads.sv $(RECOVERY_MODELS) $(RECOVERY_FILES) \
	  tb/recovery_tb.sv > $(RECOVERY_OUT)/build.log 2>&1 || { tail -20 $(RECOVERY_OUT)/build.log; exit 1; }

recovery-sim: recovery-vectors-check recovery-build
	rm -rf $(RECOVERY_OUT)/logs && mkdir -p $(RECOVERY_OUT)/logs
	@grep -v '^#' $(RECOVERY_CASES)/runs.txt | xargs -P $(RECOVERY_JOBS) -L 1 bash -c "$$RECOVERY_RUN" run
	@passed=0; failed=0; \
	while read -r label rest; do \
	  cat $(RECOVERY_OUT)/logs/$$label.result; \
	  if grep -q '^PASS' $(RECOVERY_OUT)/logs/$$label.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done < <(grep -v '^#' $(RECOVERY_CASES)/runs.txt); \
	echo "$$passed passed, $$failed failed"; \
	((failed == 0))

# The recovery vectors are checked by recovery-vectors-check
CASE_EXCLUDES += --exclude='recovery'

vectors-check:
	rm -rf build/vectors && mkdir -p build/vectors
	$(PYTHON) model/gen_vectors.py --out build/vectors > /dev/null
	diff -r $(CASE_EXCLUDES) tests/cases build/vectors | head -5; \
	  diff -rq $(CASE_EXCLUDES) tests/cases build/vectors > /dev/null

signoff-function:
	signoff run signoff/ribwort_rmsc_133.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/function

# The bench at 8.503 ns, the 117.6 MHz grade's clocks
signoff-function-117:
	signoff run signoff/ribwort_rmsc.toml -j $(NUM_CORES) --only design,bench --out build/signoff/function_117

# The whole sign-off: the flow to GDS and the views, the grade's sign-off,
# the same die's timing at 117.6 MHz, and the project's own checks and
# simulations on the final database, the memory test's fault simulation
# among them. Every part runs, and the target fails
# if any of them does.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=

signoff: views
	status=0; \
	signoff run signoff/ribwort_rmsc_133.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ribwort_rmsc.toml -j $(NUM_CORES) --only timing,power --out build/signoff/ribwort_rmsc_117 || status=1; \
	$(MAKE) checks CHECK_IR=build/signoff/ribwort_rmsc_133/ir || status=1; \
	$(MAKE) clock-power || status=1; \
	$(MAKE) macro-access MACRO_ACCESS_SIGNOFF=build/signoff/ribwort_rmsc_133 || status=1; \
	$(MAKE) power-windows || status=1; \
	$(MAKE) power-account || status=1; \
	$(MAKE) ir-interior || status=1; \
	$(MAKE) power-account-117 || status=1; \
	$(MAKE) power-split || status=1; \
	$(MAKE) pipeline-figures || status=1; \
	$(MAKE) recovery-sim || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) memtest-faults || status=1; \
	$(MAKE) mutant-proof || status=1; \
	$(MAKE) pattern-sim || status=1; \
	$(MAKE) pattern-faults || status=1; \
	exit $$status

# ============================================================================
# Gate-level simulation
# ============================================================================

.PHONY: scan-sim reset-sim

SIM_NETLIST ?= $(FLOW_DIR)/8_final.v
SIM_CHAINS  ?= $(FLOW_DIR)/reports/5_scan_chains.txt
SIM_DIR     ?= build/sim
SIM_ODB     ?=
SIM_EDIT    ?=

# SIM_ODB takes the netlist from a database in place of SIM_NETLIST, and
# SIM_EDIT names a Tcl edit sourced on the design before the run
SIM_ARGS = $(if $(SIM_ODB),--odb $(SIM_ODB),--netlist $(SIM_NETLIST)) $(if $(SIM_EDIT),--edit $(SIM_EDIT))

scan-sim:
	$(PYTHON) scripts/scan_shift.py $(SIM_ARGS) --chains $(SIM_CHAINS) --out $(SIM_DIR)/scan_shift

reset-sim:
	$(PYTHON) scripts/reset_x.py $(SIM_ARGS) --out $(SIM_DIR)/reset_x

# Memory self-test from the pins with a stuck-at 0, a stuck-at 1 and a
# transition fault in one cell of a raw, a fused and a weight macro's model,
# and once without a fault. FAULTS_CASE names a file of runs in place of the
# standard ten, and FAULTS_RTL=1 runs the RTL in Verilator.
.PHONY: memtest-faults

FAULTS_CASE ?=
FAULTS_RTL  ?=
FAULTS_JOBS ?= 4
FAULTS_DIR   = $(SIM_DIR)/memtest_faults$(if $(FAULTS_RTL),_rtl)$(if $(FAULTS_CASE),_$(basename $(notdir $(FAULTS_CASE))))

memtest-faults:
	$(PYTHON) scripts/memtest_faults.py $(if $(FAULTS_RTL),--rtl,$(SIM_ARGS)) --jobs $(FAULTS_JOBS) \
	  $(if $(FAULTS_CASE),--case $(FAULTS_CASE)) --out $(FAULTS_DIR)

# The fault simulation's bad input is a run list
CASE_EXCLUDES += --exclude='bad_memtest_faults_*'

# Stuck-at coverage of the scan patterns on the final netlist
.PHONY: coverage coverage-test

COVERAGE_THREADS ?= 3

coverage:
	$(PYTHON) scripts/atpg/coverage.py --netlist $(FLOW_DIR)/8_final.v --stil build/patterns/ribwort_rmsc.stil \
	  --out build/patterns --threads $(COVERAGE_THREADS)

coverage-test:
	$(PYTHON) scripts/atpg/test_coverage.py

# Mutant 93 of the sign-off draw changes no output, but the command's own
# proof of it runs out of its CPU time on the larger model that the observe
# registers give (signoff/pending). This proof stands in: the original and
# the mutated sequencer, each with both collar kinds, must agree on every
# output from reset.
.PHONY: mutant-proof
MUTANT_PATCH ?= tests/cases/mutant_93_memtest_op_step.patch

mutant-proof:
	bash scripts/mutant_proof.sh $(MUTANT_PATCH) build/mutant_proof/$(basename $(notdir $(MUTANT_PATCH)))

CASE_EXCLUDES += --exclude='mutant_proof_*'

# The coverage's small case and its bad inputs are written by hand
CASE_EXCLUDES += --exclude='cov_small.*' --exclude='bad_coverage_*'

# ============================================================================
# Scan patterns
# ============================================================================

.PHONY: test-tools patterns

# Stuck-at patterns in STIL from the final netlist: the test view, the chain
# trace, quaigh per capture domain, the good machine's expected values, the
# pattern file and the coverage accounting. PATTERNS_EDIT names a Tcl edit
# sourced on the linked netlist first (a bad input), and PATTERNS_RUN names
# the run in the summary.
PATTERNS_NETLIST ?= $(FLOW_DIR)/8_final.v
PATTERNS_DIR     ?= build/patterns
PATTERNS_EDIT    ?=
PATTERNS_RUN     ?=
PATTERNS_THREADS ?= 3
PATTERNS_SEED    ?= 1
PATTERNS_GATES   ?= 20000
TOOLS_PYTHON     := build/tools/venv/bin/python
QUAIGH           := build/tools/quaigh/bin/quaigh
PATTERNS_SOURCE   = $(if $(PATTERNS_EDIT),$(PATTERNS_DIR)/edited.v,$(PATTERNS_NETLIST))
PATTERNS_LOG      = $(PATTERNS_DIR)/run.log

test-tools:
	bash scripts/install_test_tools.sh

patterns: test-tools
	@test -f $(PATTERNS_NETLIST) || { echo "patterns: $(PATTERNS_NETLIST) is missing"; exit 1; }
	@mkdir -p $(PATTERNS_DIR)
	@{ echo "patterns: $(PATTERNS_SOURCE), $(PATTERNS_THREADS) threads, seed $(PATTERNS_SEED), parts of $(PATTERNS_GATES) gates"; \
	  $(QUAIGH) --version; rustc --version; cargo --version; $(TOOLS_PYTHON) --version; \
	  $(TOOLS_PYTHON) -m pip freeze --all; date -u; } > $(PATTERNS_LOG)
	$(if $(PATTERNS_EDIT),openroad -no_init -exit -threads $(PATTERNS_THREADS) <(echo 'source flow/open.tcl; read_views; \
	  read_verilog $(PATTERNS_NETLIST); link_design ribwort_rmsc; source $(PATTERNS_EDIT); \
	  write_verilog $(PATTERNS_DIR)/edited.v') > $(PATTERNS_DIR)/edit.log 2>&1 || { tail -5 $(PATTERNS_DIR)/edit.log; exit 1; })
	set -o pipefail; $(TOOLS_PYTHON) scripts/atpg/chains.py --netlist $(PATTERNS_SOURCE) \
	  --out $(PATTERNS_DIR)/chains.json | tee -a $(PATTERNS_LOG)
	set -o pipefail; $(TOOLS_PYTHON) scripts/atpg/view.py --netlist $(PATTERNS_SOURCE) --out $(PATTERNS_DIR)/view \
	  --part-gates $(PATTERNS_GATES) | tee -a $(PATTERNS_LOG)
	set -o pipefail; $(TOOLS_PYTHON) scripts/atpg/generate.py --view $(PATTERNS_DIR)/view --quaigh $(QUAIGH) \
	  --out $(PATTERNS_DIR) --seed $(PATTERNS_SEED) --threads $(PATTERNS_THREADS) | tee -a $(PATTERNS_LOG)
	set -o pipefail; $(TOOLS_PYTHON) scripts/atpg/simulate.py --netlist $(PATTERNS_SOURCE) --view $(PATTERNS_DIR)/view \
	  --patterns $(PATTERNS_DIR) --chains $(PATTERNS_DIR)/chains.json --quaigh $(QUAIGH) --out $(PATTERNS_DIR) \
	  | tee -a $(PATTERNS_LOG)
	set -o pipefail; $(TOOLS_PYTHON) scripts/atpg/write_stil.py --netlist $(PATTERNS_SOURCE) --view $(PATTERNS_DIR)/view \
	  --patterns $(PATTERNS_DIR) --run "$(PATTERNS_RUN)" | tee -a $(PATTERNS_LOG)
	set -o pipefail; $(TOOLS_PYTHON) scripts/atpg/check_stil.py --stil $(PATTERNS_DIR)/ribwort_rmsc.stil \
	  --view $(PATTERNS_DIR)/view --expected $(PATTERNS_DIR)/expected.txt | tee -a $(PATTERNS_LOG)
	python3 scripts/atpg/coverage.py --netlist $(PATTERNS_SOURCE) --stil $(PATTERNS_DIR)/ribwort_rmsc.stil \
	  --out $(PATTERNS_DIR)

# ============================================================================
# Scan pattern simulation
# ============================================================================

.PHONY: pattern-sim pattern-faults

# Every pattern with the registers loaded through their SCD nets, and a few
# through the pins. PATTERN_FLIP names a case file of expected bits to flip
# in a copy of the pattern file.

PATTERN_STIL    ?= build/patterns/ribwort_rmsc.stil
PATTERN_FAULTS  ?= build/patterns/faults.csv
PATTERN_THREADS ?= 3
PATTERN_FLIP    ?=
PATTERN_CASE    ?=
PATTERN_SIM_DIR    = $(SIM_DIR)/pattern_sim$(if $(PATTERN_FLIP),_$(basename $(notdir $(PATTERN_FLIP))))
PATTERN_FAULTS_DIR = $(SIM_DIR)/pattern_faults$(if $(PATTERN_CASE),_$(basename $(notdir $(PATTERN_CASE))))

pattern-sim:
	$(PYTHON) scripts/pattern_sim.py --stil $(PATTERN_STIL) --netlist $(SIM_NETLIST) \
	  --threads $(PATTERN_THREADS) $(if $(PATTERN_FLIP),--flip $(PATTERN_FLIP)) --out $(PATTERN_SIM_DIR)

# A fixed-seed sample of the detected faults of faults.csv, each injected
# into the netlist and run with the pattern credited with it. PATTERN_CASE
# names fault rows to run in place of the sample.
pattern-faults:
	$(PYTHON) scripts/pattern_faults.py --faults $(PATTERN_FAULTS) --stil $(PATTERN_STIL) \
	  --netlist $(SIM_NETLIST) --threads $(PATTERN_THREADS) $(if $(PATTERN_CASE),--case $(PATTERN_CASE)) \
	  --out $(PATTERN_FAULTS_DIR)

# The pattern checks' bad inputs are no vector files
CASE_EXCLUDES += --exclude='bad_pattern_*'

# ============================================================================
# Timing, area and current density checks
# ============================================================================

.PHONY: checks

# An empty CHECK_SPEF estimates parasitics from placement. CHECK_IR names a
# sign-off ir folder, by default the newest under build/signoff, and the
# memory self-test's grid check takes the workload power from the sign-off
# folder that holds it.
CHECK_ODB     ?= $(FLOW_DIR)/8_final.odb
CHECK_SPEF    ?= $(FLOW_DIR)/8_final.spef
CHECK_IR      ?=
CHECK_DIR     ?= build/checks
CHECK_CASE    ?=
CHECK_ECO     ?=
CHECK_THREADS ?= 4

checks:
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_IR=$(CHECK_IR) CHECK_DIR=$(CHECK_DIR) \
	  CHECK_CASE=$(CHECK_CASE) CHECK_ECO=$(CHECK_ECO) CHECK_THREADS=$(CHECK_THREADS) bash scripts/run_checks.sh

# Core reset release tree at each corner, on CHECK_ODB and CHECK_SPEF as
# for checks: buffers, depth, arrival, recovery and removal. It reports and
# judges nothing.
.PHONY: reset-report

reset-report:
	for corner in slow fast; do \
	  CORNERS=$$corner CHECK_ODB=$(CHECK_ODB) CHECK_DIR=$(CHECK_DIR) \
	    CHECK_SPEF=$(if $(CHECK_SPEF),$(basename $(CHECK_SPEF))_$$corner.spef) \
	    openroad -no_init -exit -threads $(CHECK_THREADS) scripts/reset_report.tcl > $(CHECK_DIR)/reset_report_$$corner.log \
	    || { tail -5 $(CHECK_DIR)/reset_report_$$corner.log; exit 1; }; \
	  grep -v "^reset_report\|^parasitics" $(CHECK_DIR)/reset_report_$$corner.txt | sed "s/^/$$corner: /"; \
	done

# Setup slack at the macros' functional input pins by kind, in func at the
# slow corner on CHECK_ODB with CHECK_SPEF's parasitics. It reports and
# judges nothing.
.PHONY: macro-inputs

macro-inputs:
	@mkdir -p $(CHECK_DIR)
	CORNERS=slow CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_DIR=$(CHECK_DIR) \
	  openroad -no_init -exit -threads $(CHECK_THREADS) scripts/macro_inputs.tcl > $(CHECK_DIR)/macro_inputs.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/macro_inputs.log; exit 1; }
	@cat $(CHECK_DIR)/macro_inputs_slow.txt

# Spare groups: sites, masters, ties, dont_touch and reach
.PHONY: check-spares

check-spares:
	CHECK_ODB=$(CHECK_ODB) CHECK_DIR=$(CHECK_DIR) CHECK_CASE=$(CHECK_CASE) CHECK_ECO=$(CHECK_ECO) NUM_CORES=$(CHECK_THREADS) \
	  openroad -no_init -exit -threads $(CHECK_THREADS) scripts/check_spares.tcl

# Decap cell capacitance and leakage at the three corners, from the kit's
# netlists and models in ngspice
.PHONY: decap-capacitance

decap-capacitance:
	$(PYTHON) scripts/decap_capacitance.py --out build/decap

# Supply sources for the [power] table of the sign-off configuration
.PHONY: supply-sources

supply-sources: $(FLOW_DIR)/4_pdn.odb
	@CHECK_ODB=$(FLOW_DIR)/4_pdn.odb openroad -no_init -exit -threads 1 scripts/supply_sources.tcl | grep '^sources'

# Standard-cell area by kind of cell, kept out of checks and signoff
.PHONY: cell-area

cell-area:
	CHECK_ODB=$(CHECK_ODB) CHECK_DIR=$(CHECK_DIR) CHECK_CASE=$(CHECK_CASE) NUM_CORES=$(CHECK_THREADS) \
	  openroad -no_init -exit -threads $(CHECK_THREADS) scripts/cell_area.tcl

# Clock network power by kind of cell and clock gate use, from a sign-off
# output folder. CLOCK_POWER_INSTANCES takes the power by instance from
# elsewhere (a bad case).
.PHONY: clock-power

# The grade's clock network may draw 27.2 mW at 133.33 MHz: 204 pJ per core
# cycle, release 1.1's 24.0 mW at 117.6 MHz
CLOCK_POWER_SIGNOFF   ?= build/signoff/ribwort_rmsc_133
CLOCK_POWER_OUT       ?= $(FLOW_DIR)/reports/clock_power.rst
CLOCK_POWER_INSTANCES ?=
CLOCK_POWER_THREADS   ?= 2
CLOCK_POWER_LIMIT     ?= 27.2

clock-power:
	$${PYTHON_EXE:-$(PYTHON)} scripts/clock_power.py --signoff $(CLOCK_POWER_SIGNOFF) --out $(CLOCK_POWER_OUT) \
	  --threads $(CLOCK_POWER_THREADS) --limit-mw $(CLOCK_POWER_LIMIT) \
	  $(if $(CLOCK_POWER_INSTANCES),--instances $(CLOCK_POWER_INSTANCES))

# The clock power script's bad input is a cut power report
CASE_EXCLUDES += --exclude='bad_clock_power_*'

# ============================================================================
# Power account
# ============================================================================

.PHONY: macro-access power-split power-windows power-account power-account-117

# Reads and writes of the ten macros in the sign-off's workload at the kit's
# typical energies, checked against the passes of specification 4.1.
# MACRO_ACCESS_ROOT takes the RTL, bench and vectors from another checkout,
# and MACRO_ACCESS_SIGNOFF sets a sign-off folder's power beside the counts
# and runs tests/cases/macro_when. The bad input drops u_raw1's writes from
# the run's own event file and must be caught.
MACRO_ACCESS_DIR     ?= build/macro_access
MACRO_ACCESS_ROOT    ?= .
MACRO_ACCESS_SIGNOFF ?=
MACRO_ACCESS_ARGS    ?=

macro-access:
	status=0; \
	$(PYTHON) scripts/macro_access.py --root $(MACRO_ACCESS_ROOT) --work $(MACRO_ACCESS_DIR) \
	  $(if $(MACRO_ACCESS_SIGNOFF),--signoff $(MACRO_ACCESS_SIGNOFF)) $(MACRO_ACCESS_ARGS) || status=1; \
	sed -f tests/cases/bad_macro_access_events.sed $(MACRO_ACCESS_DIR)/events.txt \
	  > $(MACRO_ACCESS_DIR)/bad_events.txt || status=1; \
	$(PYTHON) scripts/macro_access.py --root $(MACRO_ACCESS_ROOT) --work $(MACRO_ACCESS_DIR)/bad \
	  --events $(MACRO_ACCESS_DIR)/bad_events.txt > $(MACRO_ACCESS_DIR)/bad.log 2>&1; \
	if [ $$? -eq 1 ] && grep -q '^MISMATCH u_raw1: 0 writes counted' $(MACRO_ACCESS_DIR)/bad.log; then \
	  echo "bad input: exit 1 on u_raw1's missing writes"; \
	else \
	  echo "bad input not caught, see $(MACRO_ACCESS_DIR)/bad.log"; status=1; \
	fi; \
	exit $$status

# The access count's bad input edits a run's event file, and the small case
# is a hand-written netlist
CASE_EXCLUDES += --exclude='bad_macro_access_*' --exclude='macro_when'

# Sign-off power by group, RTL unit and clock gating, from a sign-off output
# folder. POWER_SPLIT_ACCESS names the macros' counted access energy, and
# POWER_SPLIT_INSTANCES takes the power by instance from elsewhere (a bad case).
POWER_SPLIT_SIGNOFF   ?= build/signoff/ribwort_rmsc_133
POWER_SPLIT_OUT       ?= $(FLOW_DIR)/reports/power_split.rst
POWER_SPLIT_ACCESS    ?= $(MACRO_ACCESS_DIR)/macro_access.tsv
POWER_SPLIT_INSTANCES ?=
POWER_SPLIT_THREADS   ?= 2

power-split:
	$${PYTHON_EXE:-$(PYTHON)} scripts/power_split.py --signoff $(POWER_SPLIT_SIGNOFF) --out $(POWER_SPLIT_OUT) \
	  --threads $(POWER_SPLIT_THREADS) \
	  $(if $(POWER_SPLIT_ACCESS),--macro-access $(POWER_SPLIT_ACCESS)) \
	  $(if $(POWER_SPLIT_INSTANCES),--instances $(POWER_SPLIT_INSTANCES))

# The power split script's bad input is a cut power report
CASE_EXCLUDES += --exclude='bad_power_split_*'

# One sign-off power run for each row-class window of signoff/windows, three
# at a time, each in a folder of its own
POWER_WINDOWS     := interior border extra flush flush_border idle
POWER_WINDOWS_DIR ?= build/signoff/windows

power-windows:
	@mkdir -p $(POWER_WINDOWS_DIR)
	printf '%s\n' $(POWER_WINDOWS) | xargs -P 3 -I{} sh -c \
	  'signoff run signoff/windows/ribwort_rmsc_133_{}.toml -j 2 --only power --out $(POWER_WINDOWS_DIR)/{} \
	     > $(POWER_WINDOWS_DIR)/{}.log 2>&1 || { tail -5 $(POWER_WINDOWS_DIR)/{}.log; exit 255; }'

# Static IR drop and current density at the interior line's currents: the
# interior window's instance power with each macro's counted access power.
# IR_INTERIOR_EVENTS_EDIT names a sed file applied to a copy of the event
# file (a bad case).
IR_INTERIOR_DIR         ?= build/ir_interior
IR_INTERIOR_EVENTS_EDIT ?=
IR_INTERIOR_CASE        ?=
IR_INTERIOR_EVENTS       = $(if $(IR_INTERIOR_EVENTS_EDIT),$(IR_INTERIOR_DIR)/events.txt,$(MACRO_ACCESS_DIR)/events.txt)

.PHONY: ir-interior

ir-interior:
	@mkdir -p $(IR_INTERIOR_DIR)
	$(if $(IR_INTERIOR_EVENTS_EDIT),sed -f $(IR_INTERIOR_EVENTS_EDIT) $(MACRO_ACCESS_DIR)/events.txt > $(IR_INTERIOR_EVENTS))
	$(PYTHON) scripts/ir_interior.py --odb $(FLOW_DIR)/8_final.odb --window $(POWER_WINDOWS_DIR)/interior \
	  --events $(IR_INTERIOR_EVENTS) --out $(IR_INTERIOR_DIR) --threads 4 $(if $(IR_INTERIOR_CASE),--case $(IR_INTERIOR_CASE))

CASE_EXCLUDES += --exclude='bad_ir_interior_*'

# Core power by row class and per 1080p30 frame. POWER_ACCOUNT_AGAINST names
# an earlier release's table for the comparison.
POWER_ACCOUNT_SIGNOFF ?= build/signoff/ribwort_rmsc_133
POWER_ACCOUNT_OUT     ?= $(FLOW_DIR)/reports/power_account.rst
POWER_ACCOUNT_AGAINST ?= runs/power-account-2.2.tsv
POWER_ACCOUNT_LABEL   ?= $(shell git rev-parse --short HEAD 2>/dev/null)

power-account:
	$(PYTHON) scripts/power_account.py --signoff $(POWER_ACCOUNT_SIGNOFF) --events $(MACRO_ACCESS_DIR)/events.txt \
	  $(foreach window,$(POWER_WINDOWS),--window $(window)=$(POWER_WINDOWS_DIR)/$(window)) \
	  $(if $(POWER_ACCOUNT_AGAINST),--against $(POWER_ACCOUNT_AGAINST)) --label "$(POWER_ACCOUNT_LABEL)" \
	  --out $(POWER_ACCOUNT_OUT)

# The same die at 117.6 MHz: its workload's accesses and its core power over
# the whole workload, from the grade's own sign-off folder
power-account-117:
	$(MAKE) macro-access MACRO_ACCESS_DIR=build/macro_access_117 MACRO_ACCESS_ARGS="--period-ns 8.503"
	$(PYTHON) scripts/power_account.py --whole-only --config signoff/ribwort_rmsc.toml \
	  --signoff build/signoff/ribwort_rmsc_117 --events build/macro_access_117/events.txt \
	  --label "117.6 MHz" --out $(FLOW_DIR)/reports/power_account_117.rst

# ============================================================================
# GDS
# ============================================================================

.PHONY: gds-dev gds-dev-def gds-cases

GDS_DEV_DIR      := build/gds_dev
GDS_DEV_DEF      ?= $(GDS_DEV_DIR)/5_place.def
GDS_DEV_FULL_DRC ?= 0
GDS_DRC_JSON     ?=
GDS_THREADS      ?= 4
GDS_ENV          := GDS_THREADS=$(GDS_THREADS) GDS_DENSITY=1 GDS_FULL_DRC=$(GDS_DEV_FULL_DRC) \
                    GDS_DRC_JSON=$(GDS_DRC_JSON)

# The placed database is copied first, because the flow rewrites build/flow
gds-dev-def:
	@test -f $(FLOW_DIR)/5_place.odb || { echo "no $(FLOW_DIR)/5_place.odb: run make place"; exit 1; }
	mkdir -p $(GDS_DEV_DIR)
	cp $(FLOW_DIR)/5_place.odb $(GDS_DEV_DIR)/5_place.odb
	CORNERS=slow openroad -no_init -exit -threads $(GDS_THREADS) <(echo 'source flow/open.tcl; read_views; \
	  read_db $(GDS_DEV_DIR)/5_place.odb; write_def $(GDS_DEV_DIR)/5_place.def') > $(GDS_DEV_DIR)/write_def.log

gds-dev:
	$(GDS_ENV) flow/8_gds.sh $(GDS_DEV_DEF) $(GDS_DEV_DIR)/ribwort_rmsc.gds $(GDS_DEV_DIR)/work

# Every case must fail with its own message: a cell without GDS, a die with
# no room for fill, a pin away from its streamed shape and a raised Activ
# density limit
GDS_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

gds-cases:
	@out=$$(flow/8_gds.sh tests/cases/gds_unknown_cell.def $(GDS_DEV_DIR)/unknown_cell/out.gds \
	  $(GDS_DEV_DIR)/unknown_cell 2>&1); echo "$$out" | tail -3; echo "$$out" | grep -q "step stream failed"
	@out=$$(flow/8_gds.sh tests/cases/gds_no_room.def $(GDS_DEV_DIR)/no_room/out.gds \
	  $(GDS_DEV_DIR)/no_room 2>&1); echo "$$out" | tail -3; echo "$$out" | grep -q "step feol_fill failed"
	@out=$$(klayout -zz -r flow/gds_pins.py -rd def=tests/cases/gds_moved_pin.def \
	  -rd gds=$(GDS_DEV_DIR)/no_room/1_stream.gds -rd lef=$(GDS_TECH_LEF) \
	  -rd report=$(GDS_DEV_DIR)/no_room/pins_moved.txt 2>&1); echo "$$out" | tail -3; \
	  echo "$$out" | grep -q "pin VDD: TopMetal2 134/2 does not cover"
	@out=$$(GDS_DENSITY=1 GDS_DRC_JSON=tests/cases/gds_drc_limits.json flow/8_gds.sh $(GDS_DEV_DEF) \
	  $(GDS_DEV_DIR)/limits/out.gds $(GDS_DEV_DIR)/limits 2>&1); echo "$$out" | tail -4; \
	  echo "$$out" | grep -q "step density failed" && echo "$$out" | grep -q " AFil.g$$"

# ============================================================================
# Pinout
# ============================================================================

.PHONY: pinout

# PINOUT_RUN names the run in the document (for example full-4). A
# PINOUT_CASE edit is sourced on the database first, and its outputs stay in
# PINOUT_DIR.
PINOUT_ODB  ?= $(FLOW_DIR)/8_final.odb
PINOUT_RUN  ?=
PINOUT_DIR  ?= build/pinout
PINOUT_CASE ?=

pinout:
	$${PYTHON_EXE:-$(PYTHON)} scripts/pinout.py --odb $(PINOUT_ODB) --run "$(PINOUT_RUN)" --work $(PINOUT_DIR) \
	  $(if $(PINOUT_CASE),--case $(PINOUT_CASE) --rst $(PINOUT_DIR)/pinout.rst --png $(PINOUT_DIR)/pinout-ring.png)

# ============================================================================
# Layer RC calibration
# ============================================================================

.PHONY: rc-calibrate

# Fits flow/layer_rc.tcl to OpenRCX extraction of a routed database, then
# compares estimates on the global routes. RC_RUN names the run in the header.
RC_ODB        ?= build/flow3/7_route.odb
RC_GROUTE_ODB ?= build/flow3/7_groute.odb
RC_RUN        ?=
RC_DIR        ?= build/rc_dev
RC_THREADS    ?= 4
RC_ENV        := RC_ODB=$(RC_ODB) RC_GROUTE_ODB=$(RC_GROUTE_ODB) RC_RUN=$(RC_RUN) RC_DIR=$(RC_DIR) \
                 NUM_CORES=$(RC_THREADS)

rc-calibrate:
	@mkdir -p $(RC_DIR)
	RC_STEP=extract $(RC_ENV) openroad -no_init -exit -threads $(RC_THREADS) scripts/rc_calibrate.tcl \
	  > $(RC_DIR)/extract.log 2>&1 || { tail -4 $(RC_DIR)/extract.log; exit 1; }
	RC_STEP=estimate $(RC_ENV) openroad -no_init -exit -threads $(RC_THREADS) scripts/rc_calibrate.tcl \
	  > $(RC_DIR)/estimate.log 2>&1 || { tail -4 $(RC_DIR)/estimate.log; exit 1; }
	@cat $(RC_DIR)/fit.txt $(RC_DIR)/compare.txt $(RC_DIR)/slack.txt

# ============================================================================
# Datasheet timing and congestion map
# ============================================================================

.PHONY: datasheet congestion-map

# Section 3.5 of the interface datasheet, from the check logs of one run.
# DATASHEET_RUN names the run (for example full-4). DATASHEET_ARGS can add
# --log NAME=FILE to take a log from elsewhere.
DATASHEET_CHECKS ?= $(CHECK_DIR)
DATASHEET_RUN    ?=
DATASHEET_COMMIT ?= $(shell git rev-parse --short HEAD)
DATASHEET_OUT    ?= doc/interface_timing.rst
DATASHEET_ARGS   ?=

datasheet:
	$(PYTHON) scripts/datasheet.py --checks $(DATASHEET_CHECKS) --run "$(DATASHEET_RUN)" \
	  --commit "$(DATASHEET_COMMIT)" --out $(DATASHEET_OUT) $(DATASHEET_ARGS)

# Exit criterion 1's excerpt: windows pin by pin and the spreads' term tables
# of both corners, from one run's port check reports, into runs/RUN-interface.txt
.PHONY: report-excerpt
report-excerpt:
	@test -n "$(DATASHEET_RUN)" || { echo "report-excerpt: give DATASHEET_RUN=name"; exit 1; }
	$(PYTHON) scripts/report_excerpt.py --checks $(DATASHEET_CHECKS) --run "$(DATASHEET_RUN)" \
	  --commit "$(DATASHEET_COMMIT)" --out runs/$(DATASHEET_RUN)-interface.txt

# The datasheet's bad inputs are cut check logs, not generated vectors
CASE_EXCLUDES += --exclude='bad_datasheet_*'

# Global route congestion per GCell of a checkpoint, routed here unless the
# checkpoint holds a global route
CONGESTION_STAGE   ?= 7_groute
CONGESTION_DIR     ?= $(FLOW_DIR)/images
CONGESTION_THREADS ?= 4
CONGESTION_FILES    = $(CONGESTION_DIR)/$(CONGESTION_STAGE)_congestion

congestion-map:
	@test -f $(FLOW_DIR)/$(CONGESTION_STAGE).odb || { echo "no $(FLOW_DIR)/$(CONGESTION_STAGE).odb"; exit 1; }
	@mkdir -p $(CONGESTION_DIR)
	CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_DIR=$(CONGESTION_DIR) NUM_CORES=$(CONGESTION_THREADS) \
	  openroad -no_init -exit -threads $(CONGESTION_THREADS) flow/congestion_map.tcl \
	  > $(CONGESTION_FILES).log 2>&1 || { tail -5 $(CONGESTION_FILES).log; exit 1; }
	@grep -A6 "^congestion_map:" $(CONGESTION_FILES).log
	$${PYTHON_EXE:-$(PYTHON)} flow/congestion_map.py $(CONGESTION_FILES).csv $(CONGESTION_FILES).boxes \
	  $(CONGESTION_FILES).png "$(notdir $(FLOW_DIR)) $(CONGESTION_STAGE)"

# ============================================================================
# Supply grid under the memory self-test
# ============================================================================

.PHONY: memtest-grid

# Static IR drop and grid current density with the macros under the March C-
# self-test, at MEMTEST_RATE accesses a cycle on the macros that match
# MEMTEST_ACTIVE and the rest of the core at its workload power from the
# sign-off folder. MEMTEST_CASE names a Tcl edit sourced on the database.
MEMTEST_ODB     ?= $(FLOW_DIR)/8_final.odb
MEMTEST_SIGNOFF ?= build/signoff/ribwort_rmsc_133
MEMTEST_MHZ     ?= 133.33 117.6
MEMTEST_RATE    ?= 1
MEMTEST_ACTIVE  ?= *
MEMTEST_CASE    ?=
MEMTEST_DIR     ?= build/memtest_grid
MEMTEST_THREADS ?= 4

memtest-grid:
	$(PYTHON) scripts/memtest_grid.py --odb $(MEMTEST_ODB) --signoff $(MEMTEST_SIGNOFF) --mhz $(MEMTEST_MHZ) \
	  --rate $(MEMTEST_RATE) --active '$(MEMTEST_ACTIVE)' --workload --out $(MEMTEST_DIR) \
	  --map $(MEMTEST_DIR)/memtest_grid_map.png --threads $(MEMTEST_THREADS) $(if $(MEMTEST_CASE),--case $(MEMTEST_CASE))
