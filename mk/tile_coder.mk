# TILE CODER UNIT TESTBENCH

TILE_CODER_BUILD := $(BUILD)/tile_coder
TILE_CODER_RTL := rtl/tile_coder.v rtl/tile_length_engine.v rtl/tile_emitter.v rtl/tile_bit_packer.v \
                  rtl/tile_predictor.v rtl/tile_rice_parameter.v rtl/tile_palette.v rtl/tile_crc30.v
TILE_CODER_TB := tests/unit/tile_coder/tb_tile_coder.cpp
TILE_CODER_VECTORS := tests/unit/tile_coder/vectors.py
TILE_CODER_DEPS := $(TILE_CODER_VECTORS) model/tile_codec.py tests/cases/tile_coder/tiles.txt

.PHONY: unit-tile-coder lint-tile-coder

$(TILE_CODER_BUILD)/lanes%/Vtile_coder: $(TILE_CODER_RTL) $(TILE_CODER_TB)
	verilator --cc --exe --build --assert -O2 -j 4 -GLANES=$* --top-module tile_coder \
	    -Mdir $(TILE_CODER_BUILD)/lanes$* -o Vtile_coder $(TILE_CODER_RTL) $(abspath $(TILE_CODER_TB)) > $(TILE_CODER_BUILD)/lanes$*.build.log

$(TILE_CODER_BUILD)/main.vec $(TILE_CODER_BUILD)/throughput.vec $(TILE_CODER_BUILD)/release.vec: \
        $(TILE_CODER_BUILD)/%.vec: $(TILE_CODER_DEPS)
	@mkdir -p $(dir $@)
	python3 $(TILE_CODER_VECTORS) $* $@ --seed 7

$(TILE_CODER_BUILD)/overrun%.vec: $(TILE_CODER_DEPS)
	@mkdir -p $(dir $@)
	python3 $(TILE_CODER_VECTORS) overrun $@ --seed 9 --lanes $*

lint-tile-coder:
	verilator --lint-only -Wall -GLANES=2 --top-module tile_coder $(TILE_CODER_RTL)
	verilator --lint-only -Wall -GLANES=4 --top-module tile_coder $(TILE_CODER_RTL)

# Each run prints PASS or FAIL; the two lane counts must give the same tiles byte for byte.
unit-tile-coder: lint-tile-coder $(TILE_CODER_BUILD)/lanes2/Vtile_coder $(TILE_CODER_BUILD)/lanes4/Vtile_coder \
                 $(TILE_CODER_BUILD)/main.vec $(TILE_CODER_BUILD)/throughput.vec $(TILE_CODER_BUILD)/release.vec \
                 $(TILE_CODER_BUILD)/overrun2.vec $(TILE_CODER_BUILD)/overrun4.vec
	@set -e; cd $(TILE_CODER_BUILD); status=0; \
	run() { echo "== $$*"; "$$@" || status=1; }; \
	for lanes in 2 4; do \
	    run lanes$$lanes/Vtile_coder +lanes=$$lanes +vectors=main.vec +grants=mixed +stall=30 +seed=1 +log=main_mixed_$$lanes.log; \
	    run lanes$$lanes/Vtile_coder +lanes=$$lanes +vectors=main.vec +grants=exact +stall=0 +seed=2 +log=main_exact_$$lanes.log; \
	    run lanes$$lanes/Vtile_coder +lanes=$$lanes +vectors=main.vec +grants=fallback +stall=60 +seed=3; \
	    run lanes$$lanes/Vtile_coder +lanes=$$lanes +vectors=main.vec +grants=none +stall=0 +seed=4; \
	    run lanes$$lanes/Vtile_coder +lanes=$$lanes +vectors=throughput.vec +grants=exact +stall=0 +seed=5 +log=throughput_$$lanes.log; \
	    run lanes$$lanes/Vtile_coder +lanes=$$lanes +vectors=overrun$$lanes.vec +grants=exact +stall=20 +seed=6; \
	    run lanes$$lanes/Vtile_coder +lanes=$$lanes +vectors=release.vec +grants=exact +stall=10 +seed=8; \
	done; \
	for name in main_mixed main_exact throughput; do \
	    if cmp -s $${name}_2.log $${name}_4.log; then echo "== $$name: two and four lanes give the same tiles"; \
	    else echo "== $$name: FAIL, two and four lanes differ"; status=1; fi; \
	done; \
	exit $$status
