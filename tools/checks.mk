# ==============================================================================
# checks.mk: simulator command lines of the scan and reset checks
# ==============================================================================

CHECK_SIM_THREADS ?= 4

# File list of a run: $(call check_sim_list,FILES,LIBRARIES). Modules of the
# library files are elaborated only where the netlist instantiates them.
check_sim_list = { printf '%s\n' $(1); printf -- '-v %s\n' $(2); }

# $(call check_sim,TOP,FILE LIST,LOG): four states from X. The kit models'
# specify blocks are left out, so every cell switches without delay.
check_sim = poppy sim --threads $(CHECK_SIM_THREADS) --timescale 1ns/1ps -nospecify --top $(1) -f $(2) > $(3) 2>&1
