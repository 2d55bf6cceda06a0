PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
ECO_KIT := build/eco/kit

.PHONY: eco-kit eco-kit-check

# patched copy of the kit
eco-kit:
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) python3 eco/patch_kit.py

# its check against the installed kit
eco-kit-check:
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) python3 eco/check_kit.py --kit $(ECO_KIT)
