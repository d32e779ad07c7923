# Tool commands of the project's own checks (checks.mk)

CHECKS_THREADS ?= 3

# $(call gate_sim,FILELIST,TOP,LOG): four states from all-X, with the kit's cell models
# and no specify blocks; exits 1 on $error
gate_sim = poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(CHECKS_THREADS) > $(3) 2>&1

# $(call offon_sim,FILELIST,LOG): the bench's offon run on the netlists, from all-X; its
# wall time goes to LOG.time
offon_sim = /usr/bin/time -f '%e s' -o $(2).time \
	poppy sim -f $(1) --top rt_tile_tb --seed 1 -nospecify --threads $(CHECKS_THREADS) +test=offon > $(2) 2>&1

# $(call flat_timing,ENVIRONMENT,LOG): one session of flow/flat_timing.tcl in laypnr.
# Fails on the script's own verdict and on any warning or error of the session, except
# LPN-0068, which only says that no LEF was read.
# STA-3440 on the partitions' rst_n: the top's two-cycle paths end at the pins of the
# partition's timing model, which a flat session does not have; flow/flat_timing.tcl
# sets the same exception through those pins instead.
flat_warnings = grep -E '^\[(WARNING|ERROR)|^Error' $(1) | grep -v 'LPN-0068' | grep -v "STA-3440.*no path can end at 'u_part_0/rst_n' or at 7 more"
flat_timing = env $(1) laypnr -threads $(CHECKS_THREADS) -no_splash -exit flow/flat_timing.tcl > $(2) 2>&1; \
	flat_status=$$?; grep -h '^FLAT ' $(2); \
	$(call flat_warnings,$(2)) | sed 's/\] .*/]/' | sort | uniq -c | sed 's/$$/ messages/'; \
	[ $$flat_status = 0 ] && grep -q '^FLAT PASS' $(2) && ! $(call flat_warnings,$(2)) > /dev/null

# $(call flat_estimate,ENVIRONMENT,LOG): the top's stand-in parasitics from a global
# route in laypnr, with the top's back-end hooks
flat_estimate = env $(1) BACKEND_HOOKS=tools/tile_backend_hooks.tcl \
	laypnr -threads $(CHECKS_THREADS) -no_splash -exit flow/tile/estimated_spef.tcl > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }
