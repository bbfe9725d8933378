# ----------------------------------------------------------------------------
# Makefile    Hanksite-TNR build, check and sign-off targets
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
PYTHON   ?= python3
BUILD    := build
THREADS  ?= 8

.PHONY: all ci lint model-test unit-reduce cases signoff-function signoff-early check-final signoff

all: ci

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  $$($(PYTHON) -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"]))') \
	  tb/macros/*.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/dff.v --top-module tnr

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

unit-reduce:
	bash tests/unit/reduce/run.sh 32

cases:
	$(PYTHON) tests/cases/generate.py

signoff-function:
	signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

.PHONY: four-state-sim four-state-sim-selftest

four-state-sim:
	bash scripts/four_state_sim.sh $(BUILD)/fourstate/sim

# The check must fail on copies of the RTL with one reset removed
four-state-sim-selftest:
	bash scripts/four_state_sim.sh --selftest $(BUILD)/fourstate/selftest

# ----------------------------------------------------------------------------
# Models (outside CI)
# ----------------------------------------------------------------------------

MODEL_BUILD := $(BUILD)/model
MODELS      := reference_messages base_store_pipeline
RUMUR       := rumur --threads 2 --colour off

# A variant is MODEL:CONSTANT:VALUE and must fail with the message after it
MODEL_BROKEN := \
  reference_messages:PREFETCH_HOLD:false:"reference is not the latest whole write" \
  reference_messages:HOLD_UNTIL_B:false:"reference is not the latest whole write" \
  reference_messages:FINE_STALL:false:"fine buffer written while a reader still needs it" \
  base_store_pipeline:READ_AFTER_WRITE:false:"write-back of a copy that missed a later write" \
  base_store_pipeline:MARGIN:0:"slot copy reused before its write-back ended"

.PHONY: model model-selftest model-tools

model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur > /dev/null || { echo "rumur is not installed"; exit 1; }

model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@for m in $(MODELS); do \
	  $(RUMUR) --output $(MODEL_BUILD)/$$m.c model/$$m.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$m $(MODEL_BUILD)/$$m.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout 300 $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1; rc=$$?; \
	  grep -A2 "^State Space Explored" $(MODEL_BUILD)/$$m.log | tail -1; \
	  echo "$$m: exit $$rc in $$(( $$(date +%s) - start )) s"; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$m.log; then \
	    echo "$$m: FAIL, see $(MODEL_BUILD)/$$m.log"; exit 1; fi; \
	done

model-selftest: model-tools
	@mkdir -p $(MODEL_BUILD)
	@for v in $(MODEL_BROKEN); do \
	  IFS=: read m name value message <<< "$$v"; \
	  broken=$(MODEL_BUILD)/$${m}_$${name}; \
	  sed -E "s/^(  $$name +: )[^;]+;/\1$$value;/" model/$$m.m > $$broken.m; \
	  grep -Eq "^  $$name +: $$value;" $$broken.m || { echo "$$m: no constant $$name"; exit 1; }; \
	  $(RUMUR) --output $$broken.c $$broken.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $$broken $$broken.c -lpthread || exit 1; \
	  timeout 300 $$broken > $$broken.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 1 ] || ! grep -q "$$message" $$broken.log; then \
	    echo "$$m with $$name = $$value: no counterexample (exit $$rc)"; exit 1; fi; \
	  echo "$$m with $$name = $$value: counterexample, $$(grep -c '^Rule' $$broken.log) steps"; \
	done

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
FLOW_WORK  := $(abspath $(BUILD))/flow
FLOW_CORES := 8
# The detailed route runs alone and takes most of the time (129 minutes on
# 8 threads in run 16); it is pinned at 14 threads
ROUTE_CORES := 14
STAMPS     := $(FLOW_WORK)/stamps
RESULTS    := $(FLOW_WORK)/results/asap7/tnr/base
REPORTS    := $(FLOW_WORK)/reports/asap7/tnr/base
OPENROAD   := openroad -no_init -no_splash -exit -threads $(FLOW_CORES)

# The platform assigns DONT_USE_CELLS after the design's settings are read,
# so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(if $(TNR_SCRATCH_RTL),TNR_SCRATCH_RTL="$(TNR_SCRATCH_RTL)")

FLOW_UTILIZATION ?= $(shell sed -n 's/^export TNR_UTILIZATION *= *//p' flow/config.mk)
FLOW_DIE         := $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)
FLOW_CORE        := $(shell sed -n 's/^export CORE_AREA *= *//p' flow/config.mk)
FLOW_SLOW_LIBS = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
FLOW_RTL = $(if $(TNR_SCRATCH_RTL),$(TNR_SCRATCH_RTL),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_LIB = flow/lib

# Stage inputs. A stage reruns only when the hash of its inputs changes.
SYNTH_INPUTS     = design.json flow/config.mk constraints/tnr_func.sdc $(FLOW_LIB)/synth_names.tcl $(FLOW_RTL)
FLOORPLAN_INPUTS = $(FLOW_WORK)/tnr_utilization $(addprefix $(FLOW_LIB)/,size.tcl setup.tcl regions.tcl pins.tcl scan_insert.tcl macros.tcl tapcell.tcl pdn.tcl)
GPLACE_INPUTS    = $(addprefix $(FLOW_LIB)/,trace.tcl scan_stitch.tcl)
PLACE_INPUTS     = $(FLOW_LIB)/place_post.tcl
CTS_INPUTS       = $(addprefix $(FLOW_LIB)/,cts_pre.tcl cts_post.tcl)
ROUTE_INPUTS     = $(FLOW_LIB)/route_pre.tcl
ECO_INPUTS       = $(addprefix $(FLOW_LIB)/,eco_extract.tcl eco.tcl eco_route.tcl)

define input_hash
	@mkdir -p $(STAMPS)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan gplace place cts grt route close final flow-ci flow-report check-floorplan check-floorplan-selftest FORCE
FORCE:

$(STAMPS)/synth.hash: FORCE
	$(call input_hash,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	@mkdir -p $(FLOW_WORK) && echo $(FLOW_UTILIZATION) > $(FLOW_WORK)/tnr_utilization
	$(call input_hash,$< $(FLOORPLAN_INPUTS))
$(STAMPS)/gplace.hash: $(STAMPS)/floorplan.hash FORCE
	$(call input_hash,$< $(GPLACE_INPUTS))
$(STAMPS)/place.hash: $(STAMPS)/gplace.hash FORCE
	$(call input_hash,$< $(PLACE_INPUTS))
$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call input_hash,$< $(CTS_INPUTS))
$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call input_hash,$< $(ROUTE_INPUTS))
$(STAMPS)/close.hash: $(STAMPS)/route.hash FORCE
	$(call input_hash,$< $(ECO_INPUTS))
$(STAMPS)/final.hash: $(STAMPS)/close.hash FORCE
	$(call input_hash,$<)

# Each stage keeps its database in $(RESULTS) and its time in $(STAMPS)
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	/usr/bin/time -f "synth %e s" -o $(STAMPS)/synth.time $(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	RESULTS_DIR=$(RESULTS) TNR_UTILIZATION=$(FLOW_UTILIZATION) TNR_SIZE_REPORT=$(FLOW_WORK)/tnr_size.txt \
	  DIE_AREA="$(FLOW_DIE)" CORE_AREA="$(FLOW_CORE)" \
	  $(OPENROAD) $(FLOW_LIB)/size.tcl
	/usr/bin/time -f "floorplan %e s" -o $(STAMPS)/floorplan.time \
	  $(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(STAMPS)/gplace.done: $(STAMPS)/gplace.hash $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	/usr/bin/time -f "gplace %e s" -o $(STAMPS)/gplace.time \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/gplace.done
	/usr/bin/time -f "place %e s" -o $(STAMPS)/place.time \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $(FLOW_WORK)/tnr_placed.odb
	$(MAKE) --no-print-directory flow-report FLOW_DB=$(FLOW_WORK)/tnr_placed.odb FLOW_VIEW=tnr_placed
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) clean_cts
	/usr/bin/time -f "cts %e s" -o $(STAMPS)/cts.time $(ORFS) do-cts
	$(MAKE) --no-print-directory flow-report FLOW_DB=$(RESULTS)/4_cts.odb FLOW_VIEW=tnr_cts
	touch $@

# Global route is judged on its own before the detailed route starts
$(STAMPS)/grt.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) clean_route
	/usr/bin/time -f "grt %e s" -o $(STAMPS)/grt.time $(ORFS) do-5_1_grt
	$(PYTHON) $(FLOW_LIB)/congestion.py $(RESULTS)/route.guide \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_WORK)/tnr_congestion.png
	$(MAKE) --no-print-directory flow-report FLOW_DB=$(RESULTS)/5_1_grt.odb FLOW_VIEW=tnr_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done
	/usr/bin/time -f "route %e s" -o $(STAMPS)/route.time \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The closing ECO repairs the routed database on its own extraction. Round
# swap changes only threshold-voltage flavours, which share footprints and
# pins, so no wire changes: the late clock branch goes to SLVT and hold
# paths to RVT. The extraction runs in a session of its own, because
# extract_parasitics rewrites the wires of the database it reads. Rounds
# clock and hold (moves, buffers, detailed route of the touched nets) are
# kept in eco.tcl and eco_route.tcl for make close-routed; their detailed
# route visits the whole die in every iteration and stopped on DRT-1231 in
# run 19, so they are not part of make signoff.
ECO_ROUTE_CORES := 14

ECO_EDIT = TNR_ECO_IN=$(2) TNR_ECO_SPEF=5_4_eco_$(1).spef \
	  /usr/bin/time -f "close $(1) extraction %e s" -a -o $(STAMPS)/close.time \
	  $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_LIB)/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_$(1)_extract && \
	TNR_ECO_ROUND=$(1) TNR_ECO_IN=$(2) TNR_ECO_SPEF=5_4_eco_$(1).spef TNR_ECO_OUT=$(3) \
	  /usr/bin/time -f "close $(1) %e s" -a -o $(STAMPS)/close.time \
	  $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_LIB)/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_$(1)

ECO_ROUND = $(call ECO_EDIT,$(1),$(2),5_4_eco_$(1)_grt.odb) && \
	TNR_ECO_IN=5_4_eco_$(1)_grt.odb TNR_ECO_OUT=5_4_eco_$(1).odb \
	  /usr/bin/time -f "close $(1) route %e s" -a -o $(STAMPS)/close.time \
	  $(ORFS) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(abspath $(FLOW_LIB)/eco_route.tcl) RUN_LOG_NAME_STEM=5_5_eco_route_$(1)

$(STAMPS)/close.done: $(STAMPS)/close.hash $(STAMPS)/route.done
	rm -f $(STAMPS)/close.time
	$(call ECO_EDIT,swap,5_3_fillcell.odb,5_4_eco_swap.odb)
	cp $(RESULTS)/5_4_eco_swap.odb $(RESULTS)/5_route.odb
	touch $@

.PHONY: close-routed
close-routed: route
	rm -f $(STAMPS)/close.time $(STAMPS)/close.done
	$(call ECO_ROUND,clock,5_3_fillcell.odb)
	$(call ECO_ROUND,hold,5_4_eco_clock.odb)
	cp $(RESULTS)/5_4_eco_hold.odb $(RESULTS)/5_route.odb

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/close.done
	/usr/bin/time -f "final %e s" -o $(STAMPS)/final.time $(ORFS) do-finish do-gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(FLOW_LIB)/picture.py \
	  -rd def_file=$(RESULTS)/6_final.def -rd out_file=$(FLOW_WORK)/tnr_final.png
	touch $@

# Slow-corner timing and a picture of a database
FLOW_DB   ?= $(FLOW_WORK)/tnr_placed.odb
FLOW_VIEW ?= tnr_placed
flow-report:
	TNR_DB=$(FLOW_DB) TNR_SDC_FILE=$(abspath constraints/tnr_func.sdc) TNR_LIBS="$(FLOW_SLOW_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(if $(filter tnr_placed,$(FLOW_VIEW)),,TNR_CLOCK_TREE_BUILT=1) \
	  $(OPENROAD) $(FLOW_LIB)/report_timing.tcl > $(FLOW_WORK)/$(FLOW_VIEW)_timing.txt
	echo "read_db $(FLOW_DB); write_def $(FLOW_WORK)/$(FLOW_VIEW).def" > $(FLOW_WORK)/write_def.tcl
	$(OPENROAD) $(FLOW_WORK)/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(FLOW_LIB)/picture.py \
	  -rd def_file=$(FLOW_WORK)/$(FLOW_VIEW).def -rd out_file=$(FLOW_WORK)/$(FLOW_VIEW).png
	grep -E "^(wns|tns|hold) " $(FLOW_WORK)/$(FLOW_VIEW)_timing.txt

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
gplace:    $(STAMPS)/gplace.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
grt:       $(STAMPS)/grt.done
route:     $(STAMPS)/route.done
close:     $(STAMPS)/close.done
final:     $(STAMPS)/final.done

# CI: synthesis through placement, the placed-database checks and the
# floorplan targets. Placement is legalized, so that the supply and tap
# checks see cells on their rows.
flow-ci: place
	TNR_PLACED_DB=$(FLOW_WORK)/tnr_placed.odb TNR_SDC_FILE=$(abspath constraints/tnr_func.sdc) \
	  TNR_LIBS="$(FLOW_SLOW_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) $(FLOW_LIB)/check_placed.tcl
	$(MAKE) --no-print-directory check-floorplan

CHECK_FLOORPLAN = TNR_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	TNR_FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb TNR_PLACED_DB=$(FLOW_WORK)/tnr_placed.odb $(CHECK_FLOORPLAN)

# The check must fail on the deliberately bad floorplan in tests/cases
check-floorplan-selftest:
	@if TNR_FLOORPLAN_DEF=tests/cases/floorplan_bad/tnr.def TNR_SET="MAX_ROUTING_LAYER=M9" \
	    $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan_selftest.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for item in "outline is not square" "orientation R180" "MAX_ROUTING_LAYER is M9" "pin pix_in_valid is on the south"; do \
	  grep -q "$$item" $(BUILD)/check_floorplan_selftest.log || { echo "check_floorplan missed: $$item"; exit 1; }; done
	@echo "check_floorplan rejected the bad floorplan"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_DB    ?= $(RESULTS)/6_final.odb
SCAN_BUILD := $(BUILD)/scan-shift
SCAN_SIM    = TNR_LIBS="$(FLOW_SLOW_LIBS)" $(PYTHON) scripts/scan_shift_sim.py --jobs 3

.PHONY: scan-shift-sim scan-shift-sim-selftest

scan-shift-sim:
	$(SCAN_SIM) --db $(SCAN_DB) --out $(SCAN_BUILD)

# The check must reject a netlist with one scan enable tied low, one left
# open and the scan inputs of two neighbouring flops swapped
SCAN_SELFTEST := $(SCAN_BUILD)/selftest
scan-shift-sim-selftest:
	TNR_LIBS="$(FLOW_SLOW_LIBS)" $(PYTHON) scripts/scan_shift_corrupt.py --db $(SCAN_DB) --out $(SCAN_SELFTEST)
	@if $(SCAN_SIM) --netlist $(SCAN_SELFTEST)/tnr_corrupt.v --out $(SCAN_SELFTEST) \
	    > $(SCAN_SELFTEST)/selftest.log 2>&1; then \
	  echo "scan_shift_sim passed a corrupted netlist"; exit 1; fi
	@for item in "chain 3: verilator seed 1: scan_out\[3\] differs" "chain 3: icarus: scan_out\[3\] is x" \
	    "chain 11: icarus: scan_out\[11\] is x" "scan flops on no chain: 1 " "scan shift FAIL"; do \
	  grep -q "$$item" $(SCAN_SELFTEST)/selftest.log || { echo "scan_shift_sim missed: $$item"; exit 1; }; done
	@grep -E "^FAIL|scan shift" $(SCAN_SELFTEST)/selftest.log
	@echo "scan_shift_sim rejected the corrupted netlist"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR         ?= $(BUILD)/handoff/frozen
HANDOFF_DB          ?= $(RESULTS)/6_final.odb
HANDOFF_GDS         ?= $(RESULTS)/6_final.gds
HANDOFF_DESIGN      ?= frozen
HANDOFF_PARASITICS  ?= extract
HANDOFF_SELFTEST    := $(BUILD)/handoff-selftest
HANDOFF_ECO_RESULTS  = $(abspath $(ECO_BUILD))/flow/results/asap7/tnr/base

# Each session runs on one thread
HANDOFF_SESSION = env TNR_HANDOFF_STEP=$$step TNR_HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  TNR_HANDOFF_DB=$(abspath $(HANDOFF_DB)) TNR_HANDOFF_DESIGN=$(HANDOFF_DESIGN) TNR_HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
  TNR_SLOW_LIBS="$$(cat $(HANDOFF_DIR)/logs/slow_libs.txt)" TNR_TYPICAL_LIBS="$$(cat $(HANDOFF_DIR)/logs/typical_libs.txt)" \
  TNR_FAST_LIBS="$$(cat $(HANDOFF_DIR)/logs/fast_libs.txt)" \
  TNR_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -no_splash -exit -threads 1 $(FLOW_LIB)/handoff.tcl

# A check step is MODE-CORNER
HANDOFF_CHECK = env TNR_HANDOFF_DIR=$(abspath $(1)) TNR_CHECK_MODE=$${step%-*} TNR_CHECK_CORNER=$${step\#*-} \
  TNR_LIBS="$$(cat $(1)/logs/$${step\#*-}_libs.txt)" sta -no_init -no_splash -exit scripts/check_handoff.tcl

# The libraries of every corner, listed once for all sessions. TT is no
# corner of the flow, so its list is the platform's TT libraries of the
# flow's Vts with the SRAM views, which are typical only.
define handoff_libraries
	@mkdir -p $(1)/logs
	@$(ORFS) print-SLOW_LIB_FILES print-TC_NLDM_LIB_FILES print-TNR_SRAM_LIBS print-FAST_LIB_FILES > $(1)/logs/libraries.txt
	@sed -n 's/^SLOW_LIB_FILES: //p' $(1)/logs/libraries.txt > $(1)/logs/slow_libs.txt
	@sed -n 's/^\(TC_NLDM_LIB_FILES\|TNR_SRAM_LIBS\): //p' $(1)/logs/libraries.txt | tr '\n' ' ' > $(1)/logs/typical_libs.txt
	@sed -n 's/^FAST_LIB_FILES: //p' $(1)/logs/libraries.txt > $(1)/logs/fast_libs.txt
	@for corner in slow typical fast; do \
	  grep -q '\.lib' $(1)/logs/$${corner}_libs.txt || { echo "no $$corner libraries"; exit 1; }; done
endef

# Steps $(1), at most $(4) side by side, logged in $(2)/logs, with command
# $(3). Fails once all have ended if any of them failed.
define handoff_sessions
status=0; running=0; \
	for step in $(1); do \
	  if [ $$running -ge $(4) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	  /usr/bin/time -f "$$step %e s %M kB" -a -o $(2)/logs/time.txt $(3) > $(2)/logs/$$step.log 2>&1 & \
	  running=$$((running + 1)); \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	for step in $(1); do \
	  grep -E "^(Error|FAIL|hand-off check|pix_out_data)" $(2)/logs/$$step.log | sed "s/^/$$step: /"; \
	done; \
	exit $$status
endef

.PHONY: handoff handoff-frozen handoff-eco handoff-views handoff-check handoff-check-selftest

# The ECO's views follow once its routed database exists
handoff: handoff-frozen
	@if [ -f $(HANDOFF_ECO_RESULTS)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory handoff-eco; \
	else \
	  echo "handoff: no ECO database $(HANDOFF_ECO_RESULTS)/6_final.odb, so no ECO views"; \
	fi

handoff-frozen: final
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(BUILD)/handoff/frozen HANDOFF_DESIGN=frozen \
	  HANDOFF_DB=$(RESULTS)/6_final.odb HANDOFF_GDS=$(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(BUILD)/handoff/frozen

handoff-eco:
	@test -f $(HANDOFF_ECO_RESULTS)/6_final.odb || { echo "handoff-eco: no ECO database $(HANDOFF_ECO_RESULTS)/6_final.odb"; exit 1; }
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(BUILD)/handoff/eco HANDOFF_DESIGN=eco \
	  HANDOFF_DB=$(HANDOFF_ECO_RESULTS)/6_final.odb HANDOFF_GDS=$(HANDOFF_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(BUILD)/handoff/eco

# The corner sessions write the SPEF files that the mode sessions read. A
# corner session took 1.7 GB and a mode session, with every corner loaded,
# 3.4 GB, so the modes run one at a time.
handoff-views:
	rm -rf $(HANDOFF_DIR)
	$(call handoff_libraries,$(HANDOFF_DIR))
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/tnr.gds
	@$(call handoff_sessions,slow typical fast layout,$(HANDOFF_DIR),$(HANDOFF_SESSION),2)
	@$(call handoff_sessions,func shift,$(HANDOFF_DIR),$(HANDOFF_SESSION),1)
	@cat $(HANDOFF_DIR)/logs/time.txt

# Function mode is read at the slow and typical corners and shift mode at
# the fast one, so that every SDC and SPEF file is read
handoff-check:
	$(call handoff_libraries,$(HANDOFF_DIR))
	@$(call handoff_sessions,func-slow func-typical shift-fast,$(HANDOFF_DIR),$(call HANDOFF_CHECK,$(HANDOFF_DIR)),2)

# The check must fail on copies of the views with the slow model in place
# of the fast one, a pin left out of the slow model, the slow model with
# another pin left out in place of the typical one, an empty typical SPEF,
# an empty abstract and a reference pin that the netlist does not have
HANDOFF_BROKEN := tnr_slow.lib tnr_typical.lib tnr_fast.lib tnr_typical.spef tnr.lef tnr_func.sdc

handoff-check-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	$(call handoff_libraries,$(HANDOFF_SELFTEST))
	for view in $(abspath $(HANDOFF_DIR))/*.*; do ln -s $$view $(HANDOFF_SELFTEST)/; done
	rm $(addprefix $(HANDOFF_SELFTEST)/,$(HANDOFF_BROKEN))
	cp $(HANDOFF_DIR)/tnr_slow.lib $(HANDOFF_SELFTEST)/tnr_fast.lib
	sed '/pin("pix_out_last")/,/^    }$$/d' $(HANDOFF_DIR)/tnr_slow.lib > $(HANDOFF_SELFTEST)/tnr_slow.lib
	sed '/pin("apb_pready")/,/^    }$$/d' $(HANDOFF_DIR)/tnr_slow.lib > $(HANDOFF_SELFTEST)/tnr_typical.lib
	touch $(HANDOFF_SELFTEST)/tnr_typical.spef $(HANDOFF_SELFTEST)/tnr.lef
	sed 's/-reference_pin \[get_pins {/&missing\//' $(HANDOFF_DIR)/tnr_func.sdc > $(HANDOFF_SELFTEST)/tnr_func.sdc
	@! grep -q 'pin("pix_out_last")' $(HANDOFF_SELFTEST)/tnr_slow.lib || { echo "pix_out_last was not removed"; exit 1; }
	@! grep -q 'pin("apb_pready")' $(HANDOFF_SELFTEST)/tnr_typical.lib || { echo "apb_pready was not removed"; exit 1; }
	@grep -q "missing/" $(HANDOFF_SELFTEST)/tnr_func.sdc || { echo "no reference pin was renamed"; exit 1; }
	@if ($(call handoff_sessions,func-slow func-typical shift-fast,$(HANDOFF_SELFTEST),$(call HANDOFF_CHECK,$(HANDOFF_SELFTEST)),2)) \
	    > $(HANDOFF_SELFTEST)/logs/selftest.log 2>&1; then \
	  echo "check_handoff passed broken views"; exit 1; fi
	@for item in "tnr_fast.lib: .* clock-to-output tables are not below tnr_slow.lib's" "tnr_slow.lib: no pin pix_out_last" \
	    "tnr_typical.lib: .* clock-to-output tables are not below tnr_slow.lib's" "tnr_typical.lib: no pin apb_pready" \
	    "tnr_typical.lib: nominal 0.63 V and 100 C, not the typical corner's 0.7 V and 25 C" "tnr_typical.spef is empty" \
	    "tnr.lef is empty" "tnr_func.sdc: .*missing/.* not found"; do \
	  grep -q "$$item" $(HANDOFF_SELFTEST)/logs/selftest.log || { echo "check_handoff missed: $$item"; exit 1; }; done
	@grep -E "FAIL" $(HANDOFF_SELFTEST)/logs/selftest.log
	@echo "check_handoff rejected the broken views"

# ----------------------------------------------------------------------------
# Sign-off and CI
# ----------------------------------------------------------------------------

signoff-early: place
	signoff run signoff/tnr.toml --early $(FLOW_WORK)/tnr_placed.odb

# The targets that the sign-off command does not measure, on the final layout
check-final: final
	TNR_FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb TNR_PLACED_DB=$(RESULTS)/6_final.odb $(CHECK_FLOORPLAN)

# Both levels to GDS, each with the project's own checks and its whole
# sign-off run. Every step runs, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv, for a
# build whose figures have moved.
SIGNOFF_ARGS ?=
.PHONY: signoff-frozen signoff-eco check-final-eco
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-frozen: final
	@status=0; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory scan-shift-sim || status=1; \
	$(MAKE) --no-print-directory four-state-sim || status=1; \
	signoff run signoff/tnr.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

check-final-eco:
	TNR_FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb TNR_PLACED_DB=$(ECO_RESULTS)/6_final.odb $(CHECK_FLOORPLAN)

signoff-eco: eco-layout
	@status=0; \
	$(MAKE) --no-print-directory check-final-eco || status=1; \
	$(MAKE) --no-print-directory scan-shift-sim SCAN_DB=$(ECO_RESULTS)/6_final.odb SCAN_BUILD=$(BUILD)/eco/scan-shift || status=1; \
	signoff run signoff/tnr_eco.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# CI simulates the chains of the placed database, since it stops there
ci: model-test four-state-sim four-state-sim-selftest signoff-function check-floorplan-selftest flow-ci signoff-early
	$(MAKE) --no-print-directory scan-shift-sim scan-shift-sim-selftest SCAN_DB=$(FLOW_WORK)/tnr_placed.odb

# ----------------------------------------------------------------------------
# Soft coring ECO
# ----------------------------------------------------------------------------

ECO_BUILD   := $(BUILD)/eco
ECO_SOURCES := rtl tb model tests design.json
ECO_PATCHES := $(foreach concern,rtl model bench,$(sort $(wildcard eco/*_$(concern).patch)))

# Paths under rtl/, tb/, model/ and tests/ in the copied design.json are
# moved to the copy
ECO_DESIGN = import json, sys; \
  root = sys.argv[1]; \
  move = lambda v: [move(x) for x in v] if isinstance(v, list) else {k: move(x) for k, x in v.items()} if isinstance(v, dict) else root + "/" + v if isinstance(v, str) and v.split("/")[0] in ("rtl", "tb", "model", "tests") else v; \
  design = move(json.load(open(root + "/design.json"))); \
  json.dump(design, open(root + "/design.json", "w"), indent=2)

.PHONY: eco eco-apply eco-function eco-synth eco-grt eco-layout

eco: eco-apply

# The frozen sources are never patched. Each run starts from a fresh copy,
# and $(ECO_BUILD)/flow is left alone.
eco-apply:
	@for patch in eco/*.patch; do \
	  case " $(ECO_PATCHES) " in *" $$patch "*) ;; *) echo "$$patch is not an rtl, model or bench patch"; exit 1;; esac; \
	done
	rm -rf $(addprefix $(ECO_BUILD)/,$(ECO_SOURCES))
	mkdir -p $(ECO_BUILD)
	cp -r $(ECO_SOURCES) $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -d $(ECO_BUILD) --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	$(PYTHON) -c '$(ECO_DESIGN)' $(ECO_BUILD)

eco-function: eco-apply
	signoff run signoff/tnr_eco.toml --only lock,design,bench,coverage,mutants

# The patched RTL goes through the frozen flow's synthesis stage, with its
# settings and input hash, in a build folder of its own
ECO_FLOW    := $(abspath $(ECO_BUILD))/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/tnr/base
ECO_RTL      = $(abspath $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))'))

eco-synth: eco-apply
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) TNR_SCRATCH_RTL="$(ECO_RTL)"

# The layout change starts from the closed frozen database. The edit list
# comes from the frozen and patched syntheses and the netlist of that
# database, and every register cone of the result is proved against the
# patched synthesis before anything is routed.
ECO_ORFS    = $(ORFS) WORK_HOME=$(ECO_FLOW)
ECO_NETLIST = echo "read_db $(ECO_RESULTS)/$(1).odb; write_verilog $(ECO_RESULTS)/$(1).v" > $(ECO_FLOW)/write_verilog.tcl && \
	$(OPENROAD) $(ECO_FLOW)/write_verilog.tcl

eco-grt: close eco-synth
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_3_frozen.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call ECO_NETLIST,5_3_frozen)
	$(PYTHON) $(FLOW_LIB)/cone_patch.py patch --frozen $(RESULTS)/1_2_yosys.v --patched $(ECO_RESULTS)/1_2_yosys.v \
	  --routed $(ECO_RESULTS)/5_3_frozen.v --output $(ECO_RESULTS)/coring_edits.txt --work $(ECO_FLOW) \
	  --liberty $(FLOW_SLOW_LIBS)
	TNR_ECO_IN=5_3_frozen.odb TNR_ECO_OUT=5_4_coring_grt.odb TNR_CORING_EDITS=$(ECO_RESULTS)/coring_edits.txt \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_LIB)/coring_eco.tcl) RUN_LOG_NAME_STEM=5_4_coring
	$(call ECO_NETLIST,5_4_coring_grt)
	$(PYTHON) $(FLOW_LIB)/cone_patch.py check --reference $(ECO_RESULTS)/1_2_yosys.v --layout $(ECO_RESULTS)/5_4_coring_grt.v \
	  --frozen-reference $(RESULTS)/1_2_yosys.v --frozen-layout $(ECO_RESULTS)/5_3_frozen.v --work $(ECO_FLOW) \
	  --liberty $(FLOW_SLOW_LIBS)

# After the detailed route (eco-final), drivers of nets near the slew limit
# on the ECO's own extraction go to their SLVT twins (coring_slew.tcl),
# which changes no wire; the extraction runs in a session of its own, as in
# the closing ECO. Then the finishing stage, GDS and picture.
eco-layout: eco-grt
	TNR_ECO_IN=5_4_coring_grt.odb TNR_ECO_OUT=5_5_coring_route.odb TNR_ECO_REROUTE=all \
	  $(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(abspath $(FLOW_LIB)/eco_route.tcl) RUN_LOG_NAME_STEM=5_5_coring_route
	$(MAKE) --no-print-directory eco-final

.PHONY: eco-final
eco-final:
	TNR_ECO_IN=5_5_coring_route.odb TNR_ECO_SPEF=5_5_coring_route.spef \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_LIB)/eco_extract.tcl) RUN_LOG_NAME_STEM=5_6_coring_extract
	TNR_ECO_IN=5_5_coring_route.odb TNR_ECO_SPEF=5_5_coring_route.spef TNR_ECO_OUT=5_route.odb \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(FLOW_LIB)/coring_slew.tcl) RUN_LOG_NAME_STEM=5_6_coring_slew
	$(ECO_ORFS) do-finish do-gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(FLOW_LIB)/picture.py \
	  -rd def_file=$(ECO_RESULTS)/6_final.def -rd out_file=$(ECO_FLOW)/tnr_eco_final.png
