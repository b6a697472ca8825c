# ----------------------------------------------------------------------------
# power.mk  Power breakdown of both shipped levels
# ----------------------------------------------------------------------------
POWER_LEVELS := tg_channel sika_tg
POWER_OUT    ?= build/own/power

.PHONY: power $(addprefix power-,$(POWER_LEVELS))

# Extra arguments go in POWER_ARGS, for example --reuse to tabulate the last
# power run again
power: $(addprefix power-,$(POWER_LEVELS))

$(addprefix power-,$(POWER_LEVELS)):
	flow/scripts/power_table.py --level $(subst power-,,$@) --out $(POWER_OUT) $(POWER_ARGS)
