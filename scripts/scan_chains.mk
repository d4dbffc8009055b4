# Scan chain descriptions of the final layouts

SCAN_CHAINS_DIR ?= $(BUILD_DIR)/scan_chains
# The wide outline describes its one level, the wide top with the released ECO engine inside.
SCAN_CHAINS_LEVELS ?= $(if $(OUTLINE),tf_top$(OUTLINE_SUFFIX),$(if $(BUILD_SUFFIX),tf_engine tf_top,tf_engine tf_engine_eco tf_top tf_top_eco))
SCAN_CHAINS_SIGNOFF ?= $(or $(SIGNOFF_RUNS),$(BUILD_DIR)/signoff)

# Layouts of each level, the top's first and its engine's after it
SCAN_CHAINS_LAYOUT_tf_engine ?= $(ENGINE_RESULTS)/6_final.def
SCAN_CHAINS_LAYOUT_tf_engine_eco ?= $(ECO_RESULTS)/6_final.def
SCAN_CHAINS_LAYOUT_tf_top ?= $(TOP_RESULTS)/6_final.def $(ENGINE_RESULTS)/6_final.def
SCAN_CHAINS_LAYOUT_tf_top_eco ?= $(ECO_TOP_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def
SCAN_CHAINS_LAYOUT_tf_top_wide ?= $(TOP_RESULTS)/6_final.def $(ENGINE_VIEWS)/6_final.def

# Netlist of each level from its sign-off run, the top's first and its engine's after it
SCAN_CHAINS_NETLIST_tf_engine ?= $(SCAN_CHAINS_SIGNOFF)/tf_engine$(BUILD_SUFFIX)/layout/final.v
SCAN_CHAINS_NETLIST_tf_engine_eco ?= $(SCAN_CHAINS_SIGNOFF)/tf_engine_eco/layout/final.v
SCAN_CHAINS_NETLIST_tf_top ?= $(SCAN_CHAINS_SIGNOFF)/tf_top$(BUILD_SUFFIX)/layout/final.v $(SCAN_CHAINS_NETLIST_tf_engine)
SCAN_CHAINS_NETLIST_tf_top_eco ?= $(SCAN_CHAINS_SIGNOFF)/tf_top_eco/layout/final.v $(SCAN_CHAINS_NETLIST_tf_engine_eco)
SCAN_CHAINS_NETLIST_tf_top_wide ?= $(SCAN_CHAINS_SIGNOFF)/tf_top_wide/layout/final.v $(SCAN_CHAINS_NETLIST_tf_engine_eco)

SCAN_CHAINS = PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_chains
define scan_chains_newline


endef

# Write each level's description
# The layouts are read as they stand, never rebuilt first.
.PHONY: scan-chains scan-chains-check scan-chains-fault
scan-chains:
	$(foreach level,$(SCAN_CHAINS_LEVELS),$(SCAN_CHAINS) write $(SCAN_CHAINS_DIR)/$(level).txt $(SCAN_CHAINS_LAYOUT_$(level))$(scan_chains_newline))
	@echo "scan-chains: PASS, $(SCAN_CHAINS_LEVELS) described in $(SCAN_CHAINS_DIR)"

# Check each description against its level's netlist
scan-chains-check:
	$(foreach level,$(SCAN_CHAINS_LEVELS),$(SCAN_CHAINS) check $(SCAN_CHAINS_DIR)/$(level).txt $(SCAN_CHAINS_NETLIST_$(level))$(scan_chains_newline))
	@echo "scan-chains-check: PASS, $(SCAN_CHAINS_LEVELS) match their netlists"

# Show that the check fails on faulty descriptions
# Each script in tests/cases makes a faulty copy of the engine's description, which must fail with
# its own message: two flops swapped, a flipped polarity, a flop left out, a wrong scan output and a
# line that is no row.
SCAN_CHAINS_FAULT_DIR := $(SCAN_CHAINS_DIR)/fault
scan_chains_fault = sed -f tests/cases/scan_chains_$(1).sed $(SCAN_CHAINS_FAULT_DIR)/tf_engine.txt > $(SCAN_CHAINS_FAULT_DIR)/$(1).txt; \
	if cmp -s $(SCAN_CHAINS_FAULT_DIR)/tf_engine.txt $(SCAN_CHAINS_FAULT_DIR)/$(1).txt; then \
	  echo "scan-chains-fault: FAIL, tests/cases/scan_chains_$(1).sed changed nothing"; exit 1; fi; \
	out=$$($(SCAN_CHAINS) check $(SCAN_CHAINS_FAULT_DIR)/$(1).txt $(SCAN_CHAINS_NETLIST_tf_engine) 2>&1); \
	status=$$?; echo "$$out" | tail -1; \
	if [ $$status -ne 1 ] || ! echo "$$out" | grep -q "^scan_chains: FAIL, .*$(2)"; then \
	  echo "scan-chains-fault: FAIL, the $(1) fault did not fail with '$(2)'"; exit 1; fi
scan-chains-fault:
	@rm -rf $(SCAN_CHAINS_FAULT_DIR); mkdir -p $(SCAN_CHAINS_FAULT_DIR)
	@$(SCAN_CHAINS) write $(SCAN_CHAINS_FAULT_DIR)/tf_engine.txt $(SCAN_CHAINS_LAYOUT_tf_engine) | tail -1
	@$(call scan_chains_fault,order,chain 1 position 100: .* (wrong order))
	@$(call scan_chains_fault,polarity,chain 2 position 50: .* (wrong polarity))
	@$(call scan_chains_fault,missing,chain 3 position 7: .* (missing flop))
	@$(call scan_chains_fault,port,chain 2: the netlist ends at scan_out\[2\], the description at scan_out\[3\] (wrong port))
	@$(call scan_chains_fault,unparsed,line 10: cannot parse)
	@echo "scan-chains-fault: PASS, every faulty description failed the check"
