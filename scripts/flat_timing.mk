# the router, as OPENROAD_EXE
include tools/flow.mk

.PHONY: flat-timing

flat-timing:
	bash scripts/flat_timing.sh
