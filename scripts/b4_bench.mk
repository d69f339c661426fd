# Random traffic on the four-bank derivative and on revision B1's sources with
# the derivative's testbench and model, and the access rate of every macro in
# the derivative's workload. Both need tools/b4.mk and tools/count_clear.mk.
B4_BENCH_PATCHES = $(wildcard $(addprefix $(B4_DIR)/,bench.patch model.patch))
B4_B1_SRC = $(B4_BUILD)/b1_bench/src
B4_RANDOM_SEEDS ?= 13 14 15 16 17 18 19 20

# revision B1's sources with the derivative's testbench and model, without its RTL patch
$(B4_B1_SRC)/applied: $(B1_SRC)/applied $(B4_BENCH_PATCHES)
	rm -rf $(B4_B1_SRC)
	mkdir -p $(B4_B1_SRC)
	cp -r $(B1_SRC)/rtl $(B1_SRC)/tb $(B1_SRC)/model $(B4_B1_SRC)/
	for patch in $(B4_BENCH_PATCHES); do patch -p1 -s -d $(B4_B1_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: b4-random b4-access
b4-random: $(B4_SRC)/applied $(B4_B1_SRC)/applied
	rm -rf $(B4_BUILD)/random
	$(NHU_ROOT)/scripts/b4_bench.sh random $(B4_BUILD)/random $(B4_SRC) $(B4_B1_SRC) $(B4_RANDOM_SEEDS)

b4-access: $(B4_SRC)/applied
	rm -rf $(B4_BUILD)/access
	$(NHU_ROOT)/scripts/b4_bench.sh access $(B4_BUILD)/access $(B4_SRC)
