# pattern rules only, so that including this file leaves a makefile's default goal alone

SIM_TOOL ?= poppy
SIM_BUILD_THREADS ?= 2
SIM_SEED ?= 1

# four-state RTL
%/rtl_sim.log: %/rtl_sim.f
	$(SIM_TOOL) sim -f $< --top $(SIM_TOP) --seed $(SIM_SEED) --threads 1 --build-threads $(SIM_BUILD_THREADS) > $@ 2>&1

# gate level from X, with the cells' timing paths and checks off
%/gate_sim.log: %/gate_sim.f
	$(SIM_TOOL) sim -nospecify --timescale 1ns/1ps -f $< --top $(SIM_TOP) --seed $(SIM_SEED) --threads 1 --build-threads $(SIM_BUILD_THREADS) > $@ 2>&1

# many runs of one build, a row of plusargs each in lanes.txt, each row's output in batch/rows/N
%/batch/records.txt: %/batch.f %/lanes.txt
	rm -rf $*/batch
	$(SIM_TOOL) batch --plain -f $< --top $(SIM_TOP) --lanes $*/lanes.txt --out $*/batch -j $(or $(SIM_JOBS),2) --timeout $(or $(SIM_ROW_SECONDS),600) --seed $(SIM_SEED) --threads 1 --build-threads $(SIM_BUILD_THREADS) > $*/batch.log 2>&1
