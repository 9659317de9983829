# Four-state simulation with poppy, used by tests/fourstate/fourstate.mk
POPPY ?= poppy
FOURSTATE_BUILD_THREADS ?= 4

# $(1) file list, $(2) top module, $(3) log, $(4) cache folder.
# poppy exits 1 on $error, so a failing bench fails the recipe.
fourstate_sim = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads 1 \
  --build-threads $(FOURSTATE_BUILD_THREADS) --cache $(4) > $(3) 2>&1
