# versions that the base-layer digest records; the tool's own name is left out of each
ECO_ROUTER_VERSION := $(shell $(OPENROAD_EXE) -version 2>/dev/null | head -1 | sed 's/ *laypnr *\b/ /; s/^ *//')
ECO_SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1 | sed 's/^gatesyn *//')
