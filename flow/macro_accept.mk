# Acceptance of delivered readout macro views against the drop-in contract
# (doc/integration.rst). Included by the Makefile after flow/checks.mk.

MACRO_VIEWS ?= views/zone_readout
MACRO_REFERENCE ?= views/zone_readout

# Liberty that the power items read; after integration the delivered original, since the
# committed views have their power removed
MACRO_POWER_VIEWS ?= $(MACRO_VIEWS)

# return latency in cycles, read from the datasheet or bench model; LATENCY stays open without it
MACRO_LATENCY ?=

# Speed grade: the period at which the power items read the Liberty's energy, and the
# macro's power limits at that grade (those of its IR check, less VSS)
MACRO_GRADE ?= $(firstword $(GRADE) 1125)
MACRO_PERIOD_PS_1125 := 888.9
MACRO_PERIOD_PS_1200 := 833.3
MACRO_PERIOD_PS ?= $(MACRO_PERIOD_PS_$(MACRO_GRADE))
MACRO_POWER_MW ?= $(filter-out VSS=%,$(MACRO_IR_MW_$(MACRO_GRADE)))

.PHONY: macro-accept
macro-accept:
	test -n "$(MACRO_PERIOD_PS)" -a -n "$(MACRO_POWER_MW)" \
	  || { echo "MACRO ACCEPT FAIL: no period or power limits for grade $(MACRO_GRADE)"; exit 1; }
	python3 scripts/macro_accept.py --views $(MACRO_VIEWS) --reference $(MACRO_REFERENCE) \
	  --power-views $(MACRO_POWER_VIEWS) --floorplan flow/top/config.mk --bumps signoff/hacc_top_bumps.toml \
	  --period-ps $(MACRO_PERIOD_PS) $(addprefix --power-mw ,$(MACRO_POWER_MW)) \
	  $(if $(MACRO_LATENCY),--latency $(MACRO_LATENCY))
