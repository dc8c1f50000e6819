# PROJECT CHECKS
# The project's own checks run their Tcl in laypnr and their simulations in poppy; scripts/checks.mk
# names only the macros below.

# $(call run_check_script,SCRIPT,LOG): OpenROAD commands in the environment that the recipe sets;
# the status is the script's own
run_check_script = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null

# $(call run_four_state,FILE_LIST,TOP,LOG,OPTIONS): simulation in four states from X, status 1 on
# $error or a failed assertion
run_four_state = poppy sim -f $(1) --top $(2) --timescale 1ps/1ps --seed 1 --threads $(THREADS) $(4) > $(3) 2>&1

# gate-level runs take the kit's cell models without their timing blocks
GATE_SIM_OPTIONS := -nospecify
