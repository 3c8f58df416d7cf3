BUILD ?= ../../build/unit
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL = ../../rtl
MODELS = ../../models

EDGE_FILES = $(RTL)/cwb_sync.v $(RTL)/cwb_reset_sync.v $(RTL)/cwb_icg.v $(RTL)/cwb_tag_ram.v $(RTL)/cwb_data_ram.v \
             $(MODELS)/fakeregfile_128x64.v $(MODELS)/fakeram_256x128.v
INGRESS_FILES = $(RTL)/cwb_ingress.v $(RTL)/cwb_icg.v
RING_FILES = $(RTL)/cwb_sync.v $(RTL)/cwb_reset_sync.v $(RTL)/cwb_ring.v $(RTL)/cwb_regs.v

BENCHES = tb_edge tb_ingress tb_ring_regs

tb_edge_FILES = $(EDGE_FILES)
tb_ingress_FILES = $(INGRESS_FILES)
tb_ring_regs_FILES = $(RING_FILES)

.PHONY: all icarus verilator kit
all: icarus

kit:
	@test -f "$(KIT_CELLS)" || { echo "FAIL: kit cell models not found at '$(KIT_CELLS)' (FLOW_HOME)"; exit 1; }
	@mkdir -p $(BUILD)

# The clock gate is simulated with the kit's own cell model, read in place as a library.
icarus: kit
	@for bench in $(BENCHES); do \
	  case $$bench in tb_edge) files="$(tb_edge_FILES)";; tb_ingress) files="$(tb_ingress_FILES)";; *) files="$(tb_ring_regs_FILES)";; esac; \
	  iverilog -g2012 -o $(BUILD)/$$bench.vvp $$bench.sv $$files -l $(KIT_CELLS) 2> $(BUILD)/$$bench.build.log || exit 1; \
	  vvp -n $(BUILD)/$$bench.vvp > $(BUILD)/$$bench.icarus.log; \
	  grep -q "^PASS $$bench$$" $(BUILD)/$$bench.icarus.log || { tail -5 $(BUILD)/$$bench.icarus.log; echo "FAIL $$bench"; exit 1; }; \
	  echo "PASS $$bench (icarus)"; \
	done

verilator: kit
	@for bench in $(BENCHES); do \
	  case $$bench in tb_edge) files="$(tb_edge_FILES)";; tb_ingress) files="$(tb_ingress_FILES)";; *) files="$(tb_ring_regs_FILES)";; esac; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module $$bench \
	    -Mdir $(BUILD)/$$bench.obj $$bench.sv $$files -v $(KIT_CELLS) > $(BUILD)/$$bench.build.log 2>&1 || { tail -5 $(BUILD)/$$bench.build.log; exit 1; }; \
	  $(BUILD)/$$bench.obj/V$$bench > $(BUILD)/$$bench.verilator.log; \
	  grep -q "^PASS $$bench$$" $(BUILD)/$$bench.verilator.log || { tail -5 $(BUILD)/$$bench.verilator.log; echo "FAIL $$bench"; exit 1; }; \
	  echo "PASS $$bench (verilator)"; \
	done
