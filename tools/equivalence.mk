# The Makefile sets BUILD after its includes, too late for the prerequisites
# below, so the same value is given here first.
BUILD ?= build

.PHONY: eco-equivalence final-equivalence

# netlists compared with each other
EQ_ECO_GOLDEN ?= $(BUILD)/final/$(DESIGN).v
EQ_ECO_REVISED ?= $(BUILD)/eco/final/$(DESIGN)_eco.v
EQ_FINAL_GOLDEN ?= $(BUILD)/place/$(DESIGN).v
EQ_FINAL_REVISED ?= $(BUILD)/final/$(DESIGN).v
EQ_ECO_DIR := $(BUILD)/eqcheck-eco
EQ_FINAL_DIR := $(BUILD)/eqcheck-final

# The patched kit only marks banned cells dont_use, so the installed slow
# Liberty gives the cell functions of both sides.
EQ_NETLIST_LIBS = $(SLOW_LIB) $(SRAM_KIT_LIBS)
EQ_NETLIST_JOB := tools/eqcheck_netlists.yaml

# The job's own budget stops the search at 30 minutes. The time limit stops
# anything after it, such as the certificate check, at 40.
EQ_TIME_LIMIT := 40m

# golden, revised, folder, name
define netlist_equivalence
rm -rf $(3) && mkdir -p $(3)/in
cp $(1) $(3)/in/golden.v
cp $(2) $(3)/in/revised.v
sed -e 's|@TOP@|$(DESIGN)|g' -e "s|@LIBS@|$(foreach lib,$(EQ_NETLIST_LIBS),'$(lib)',)|" -e 's|,]|]|' \
  $(EQ_NETLIST_JOB) > $(3)/job.yaml
started=$$(date +%s.%N); folder=$$(realpath $(3)); status=0; \
( cd $$folder && timeout $(EQ_TIME_LIMIT) $(call run_equivalence,job.yaml) > eqcheck.log 2>&1 ) || status=$$?; \
python3 tools/eqcheck_summary.py --name $(4) --status $$status --started $$started \
  --golden $(1) --revised $(2) --folder $$folder > $(3)/summary.txt; \
cat $(3)/summary.txt; \
[ $$status -eq 0 ] || { tail -20 $(3)/eqcheck.log; exit 1; }
endef

eco-equivalence: $(EQ_ECO_GOLDEN) $(EQ_ECO_REVISED)
	$(call netlist_equivalence,$(EQ_ECO_GOLDEN),$(EQ_ECO_REVISED),$(EQ_ECO_DIR),eco-equivalence)

final-equivalence: $(EQ_FINAL_GOLDEN) $(EQ_FINAL_REVISED)
	$(call netlist_equivalence,$(EQ_FINAL_GOLDEN),$(EQ_FINAL_REVISED),$(EQ_FINAL_DIR),final-equivalence)
