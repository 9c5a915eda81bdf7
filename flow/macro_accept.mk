# Acceptance of delivered readout macro views against the drop-in contract
# (doc/integration.rst). Included by the Makefile.

MACRO_VIEWS ?= views/zone_readout
MACRO_REFERENCE ?= views/zone_readout

# Liberty that the power items read; after integration the delivered original, since the
# committed views have their power removed
MACRO_POWER_VIEWS ?= $(MACRO_VIEWS)

# return latency in cycles, read from the datasheet or bench model; LATENCY stays open without it
MACRO_LATENCY ?=

.PHONY: macro-accept
macro-accept:
	python3 scripts/macro_accept.py --views $(MACRO_VIEWS) --reference $(MACRO_REFERENCE) \
	  --power-views $(MACRO_POWER_VIEWS) --floorplan flow/top/config.mk --bumps signoff/hacc_top_bumps.toml \
	  $(if $(MACRO_LATENCY),--latency $(MACRO_LATENCY))
