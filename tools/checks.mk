# Simulator commands of the project's own gate-level checks (checks.mk)

CHECKS_THREADS ?= 3

# $(call gate_sim,FILELIST,TOP,LOG): four states from all-X, with the kit's cell models
# and no specify blocks; exits 1 on $error
gate_sim = poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(CHECKS_THREADS) > $(3) 2>&1
