# Simulator commands

SIM_THREADS ?= 2
SIM_SEED    ?= 1

# Four-state run of one testbench, compiled and run at once, exit 1 on $error:
# $(call SIM_FOUR_STATE,top modules,file list,plusargs without the +)
SIM_FOUR_STATE = $(NICE) poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                 --seed $(SIM_SEED) -nospecify -f $(2) $(addprefix --top ,$(1)) $(addprefix +,$(3))
