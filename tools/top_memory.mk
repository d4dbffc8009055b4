# Top of the memory derivative
# The derivative's top is release 1.1's frozen top: its final files are copied from the 1.125 GHz
# build folder (RELEASE_BUILD) as they stand, and only the GDS is merged again, with the derivative
# engine's layout in all eight placements. The engine must keep release 1.1's ECO engine's abstract.

ifneq ($(MEMORY),)

RELEASED_TOP_RESULTS := $(abspath $(RELEASE_BUILD)/top_flow/results/asap7/tf_top/base)
MEMORY_TOP_FILES := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef
MEMORY_TOP_COPIED := $(addprefix $(TOP_RESULTS)/,$(MEMORY_TOP_FILES))

# Copy the frozen top's files
$(MEMORY_TOP_COPIED) &: $(addprefix $(RELEASED_TOP_RESULTS)/,$(MEMORY_TOP_FILES))
	@mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	for file in $(MEMORY_TOP_FILES); do cp $(RELEASED_TOP_RESULTS)/$$file $(TOP_RESULTS)/$$file; done

$(addprefix $(RELEASED_TOP_RESULTS)/,$(MEMORY_TOP_FILES)):
	@echo "top-gds: $@ is missing; build release 1.1's top first (make top-gds without MEMORY)"; exit 1

# Merge the GDS with the derivative engine
# The derivative engine's abstract must equal release 1.1's ECO engine's byte for byte
# (make memory-abstract-check), since the top is neither placed nor routed again.
$(TOP_RESULTS)/6_final.gds: $(MEMORY_TOP_COPIED) $(ENGINE_GDS) $(ENGINE_LEF)
	@$(MAKE) --no-print-directory memory-abstract-check
	@start=$$(date +%s); \
	$(TOP_FLOW) do-gds > $(TOP_LOGS)/6_gds.log 2>&1 || { tail -20 $(TOP_LOGS)/6_gds.log; exit 1; }; \
	echo "top-gds: GDS merged with the derivative engine in $$(( $$(date +%s) - start )) s"

# Write the frozen top's routed database as DEF for the frozen check's start
$(RELEASED_TOP_RESULTS)/5_2_route.def: $(RELEASED_TOP_RESULTS)/5_2_route.odb
	@mkdir -p $(TOP_LOGS)
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $(TOP_LOGS)/released_5_2_route_def.log 2>&1 || \
	  { tail -5 $(TOP_LOGS)/released_5_2_route_def.log; exit 1; }

$(RELEASED_TOP_RESULTS)/5_2_route.odb:
	@echo "top-gds: $@ is missing; build release 1.1's top first (make top-gds without MEMORY)"; exit 1

.PHONY: top-gds
top-gds: $(TOP_RESULTS)/6_final.gds $(RELEASED_TOP_RESULTS)/5_2_route.def
	@cmp -s $(TOP_RESULTS)/6_final.def $(RELEASED_TOP_RESULTS)/6_final.def || \
	  { echo "top-gds: FAIL, the derivative's top DEF differs from release 1.1's frozen top"; exit 1; }
	@echo "top-gds: release 1.1's frozen top in $(TOP_RESULTS), GDS merged with $(ENGINE_GDS)"

endif

# The derivative engine's abstract against release 1.1's ECO engine's
# The LEF must have the content digest of release 1.1's ECO engine's LEF in
# runs/release_1_1_eco_views.sha256. The fault case shows the check failing on a LEF changed in one
# byte, and on a LEF whose pin has moved by one grid step (tests/cases/abstract_pin_moved.sed).
MEMORY_ABSTRACT_LEF ?= $(ENGINE_LEF)
MEMORY_ABSTRACT_FAULT := $(BUILD_DIR)/abstract_fault
abstract_check = grep " tf_engine.lef$$" $(RELEASED_VIEW_DIGESTS) > $(2)/lef.sha256 && \
	python3 scripts/view_digests.py --check $(2)/lef.sha256 $(1)
.PHONY: memory-abstract-check memory-abstract-fault
memory-abstract-check:
	@test -s $(MEMORY_ABSTRACT_LEF) || { echo "memory-abstract-check: FAIL, $(MEMORY_ABSTRACT_LEF) is missing"; exit 1; }
	@mkdir -p $(MEMORY_ABSTRACT_FAULT)/check
	@cp $(MEMORY_ABSTRACT_LEF) $(MEMORY_ABSTRACT_FAULT)/check/tf_engine.lef
	@if $(call abstract_check,$(MEMORY_ABSTRACT_FAULT)/check,$(MEMORY_ABSTRACT_FAULT)); then \
	  echo "memory-abstract-check: PASS, $(MEMORY_ABSTRACT_LEF) is release 1.1's ECO engine's LEF byte for byte"; \
	else \
	  echo "memory-abstract-check: FAIL, $(MEMORY_ABSTRACT_LEF) differs from release 1.1's ECO engine's LEF"; exit 1; fi
memory-abstract-fault:
	@test -s $(MEMORY_ABSTRACT_LEF) || { echo "memory-abstract-fault: FAIL, $(MEMORY_ABSTRACT_LEF) is missing"; exit 1; }
	@rm -rf $(MEMORY_ABSTRACT_FAULT)/byte $(MEMORY_ABSTRACT_FAULT)/pin; mkdir -p $(MEMORY_ABSTRACT_FAULT)/byte $(MEMORY_ABSTRACT_FAULT)/pin
	@python3 -c 'import sys; d = bytearray(open(sys.argv[1], "rb").read()); d[len(d) // 2] ^= 1; open(sys.argv[2], "wb").write(d)' \
	  $(MEMORY_ABSTRACT_LEF) $(MEMORY_ABSTRACT_FAULT)/byte/tf_engine.lef
	@sed -f tests/cases/abstract_pin_moved.sed $(MEMORY_ABSTRACT_LEF) > $(MEMORY_ABSTRACT_FAULT)/pin/tf_engine.lef
	@if cmp -s $(MEMORY_ABSTRACT_LEF) $(MEMORY_ABSTRACT_FAULT)/pin/tf_engine.lef; then \
	  echo "memory-abstract-fault: FAIL, tests/cases/abstract_pin_moved.sed changed nothing"; exit 1; fi
	@for kind in byte pin; do \
	  if $(MAKE) --no-print-directory memory-abstract-check MEMORY_ABSTRACT_LEF=$(MEMORY_ABSTRACT_FAULT)/$$kind/tf_engine.lef \
	      MEMORY_ABSTRACT_FAULT=$(MEMORY_ABSTRACT_FAULT)/$$kind > $(MEMORY_ABSTRACT_FAULT)/$$kind.log 2>&1; then \
	    echo "memory-abstract-fault: FAIL, the check passed a LEF with a $$kind fault"; exit 1; fi; \
	  grep -q "^memory-abstract-check: FAIL, " $(MEMORY_ABSTRACT_FAULT)/$$kind.log || \
	    { tail -3 $(MEMORY_ABSTRACT_FAULT)/$$kind.log; echo "memory-abstract-fault: FAIL, the $$kind fault stopped for another reason"; exit 1; }; \
	done
	@echo "memory-abstract-fault: PASS, a LEF changed in one byte and a LEF with a moved pin each failed the check"
