# ============================================================================
# Makefile  Modulator engine unit bench
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit_engine
PACKAGE ?= $(ROOT)/rtl/leyburn_pkg.sv
VECTORS ?= $(ROOT)/tests/unit/engine/vectors.hex
THREADS ?= 1

SOURCES := $(PACKAGE) \
           $(ROOT)/rtl/clock_gate.sv \
           $(ROOT)/rtl/modulator_engine.sv \
           $(ROOT)/tests/unit/engine/clock_gate_cell.sv \
           $(ROOT)/tests/unit/engine/engine_tb.sv

.PHONY: run vectors clean

# The simulation ends with $finish either way, so the verdict is read from
# its last BENCH line.
run: $(BUILD)/Vengine_tb
	$(BUILD)/Vengine_tb +vectors=$(VECTORS) > $(BUILD)/run.log 2>&1; status=$$?; \
	    cat $(BUILD)/run.log; \
	    [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(BUILD)/run.log | tail -n 1)" = "BENCH PASS" ]

$(BUILD)/Vengine_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module engine_tb \
	    -Mdir $(BUILD) -o Vengine_tb $(SOURCES)

# Regenerates the committed vectors from the model
vectors:
	python3 $(ROOT)/tests/unit/engine/gen_vectors.py --output $(ROOT)/tests/unit/engine/vectors.hex

clean:
	rm -rf $(BUILD)
