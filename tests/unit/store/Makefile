# ----------------------------------------------------------------------------
# Makefile    Unit tests of the store control and register file
# ----------------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit-store
THREADS ?= 2

VERILATOR := verilator --binary --timing --assert -O1 -j $(THREADS) \
             -Wno-fatal -Wno-lint -Wno-style

STORE_FILES := $(ROOT)/rtl/tnr_sync.sv $(ROOT)/rtl/tnr_sram_base.sv \
               $(ROOT)/tb/macros/fakeram7_2048x39.v \
               $(ROOT)/rtl/tnr_store_sequencer.sv $(ROOT)/rtl/tnr_store_base.sv \
               $(ROOT)/rtl/tnr_store_axi_read.sv $(ROOT)/rtl/tnr_store_axi_write.sv \
               $(ROOT)/rtl/tnr_store.sv store_tb.sv

# The reset synchronizer's last stage is a kit flop
KIT_FLOPS   := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/dff.v

REGS_FILES  := $(ROOT)/rtl/tnr_sync.sv $(ROOT)/rtl/tnr_reset_sync.sv $(KIT_FLOPS) \
               $(ROOT)/rtl/tnr_regs_apb.sv $(ROOT)/rtl/tnr_regs_core.sv \
               $(ROOT)/rtl/tnr_regs.sv regs_tb.sv

.PHONY: all store regs clean

all: store regs

# ----------------------------------------------------------------------------
# Store: sequencer, base store order, AXI engines
# ----------------------------------------------------------------------------

$(BUILD)/store/store_tb: $(STORE_FILES)
	mkdir -p $(BUILD)/store
	$(VERILATOR) --Mdir $(BUILD)/store --top-module store_tb -o store_tb $(STORE_FILES)

store: $(BUILD)/store/store_tb
	$< +seed=1 +axi_delay=0 +rd_latency=20  | tee $(BUILD)/store_1.log
	$< +seed=2 +axi_delay=3 +rd_latency=80  | tee $(BUILD)/store_2.log
	$< +seed=3 +axi_delay=8 +rd_latency=300 | tee $(BUILD)/store_3.log
	! grep -h "^FAIL" $(BUILD)/store_*.log
	test $$(grep -h "^PASS" $(BUILD)/store_*.log | wc -l) -eq 3

# ----------------------------------------------------------------------------
# Register file: APB, crossings, resets of one domain
# ----------------------------------------------------------------------------

$(BUILD)/regs/regs_tb: $(REGS_FILES)
	mkdir -p $(BUILD)/regs
	$(VERILATOR) --Mdir $(BUILD)/regs --top-module regs_tb -o regs_tb $(REGS_FILES)

regs: $(BUILD)/regs/regs_tb
	$< +seed=1 +pclk_half_ps=5000 | tee $(BUILD)/regs_1.log
	$< +seed=2 +pclk_half_ps=4963 | tee $(BUILD)/regs_2.log
	$< +seed=3 +pclk_half_ps=5041 | tee $(BUILD)/regs_3.log
	! grep -h "^FAIL" $(BUILD)/regs_*.log
	test $$(grep -h "^PASS" $(BUILD)/regs_*.log | wc -l) -eq 3

clean:
	rm -rf $(BUILD)
