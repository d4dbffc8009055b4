# Top with the changed engine
# The frozen top database is used as it is: its final files are copied into the flow's eco variant,
# and only the GDS is merged again, with the changed engine's layout in all eight placements.

ECO_TOP_RESULTS := $(TOP_WORK)/results/asap7/tf_top/eco
ECO_TOP_LOGS := $(TOP_WORK)/logs/asap7/tf_top/eco
ECO_ENGINE_VIEWS := $(abspath $(ECO_RESULTS))
ECO_TOP_COPIED := $(addprefix $(ECO_TOP_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef)

# Run the top's flow on its eco variant with the changed engine's views
ECO_TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(SRC_COPY)/flow/tf_top/config.mk) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" SKIP_REPORT_METRICS=1 \
	ENGINE_LEF=$(ECO_ENGINE_VIEWS)/tf_engine.lef ENGINE_LIB_SLOW=$(ECO_ENGINE_VIEWS)/tf_engine_slow.lib \
	ENGINE_LIB_FAST=$(ECO_ENGINE_VIEWS)/tf_engine_fast.lib ENGINE_GDS=$(ECO_ENGINE_VIEWS)/6_final.gds

# Copy the frozen top's final files
# The changed engine must keep the frozen abstract, since the top is not placed or routed again.
$(ECO_TOP_COPIED) &: $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) \
		$(ECO_RESULTS)/tf_engine.lef $(ENGINE_LEF)
	@cmp -s $(ECO_RESULTS)/tf_engine.lef $(ENGINE_LEF) || \
	  { echo "eco-top: the changed engine's abstract differs from the frozen one"; exit 1; }
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS)
	for file in $(notdir $(ECO_TOP_COPIED)); do cp $(TOP_RESULTS)/$$file $(ECO_TOP_RESULTS)/$$file; done

# Merge the GDS with the changed engine
$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_COPIED) $(ECO_RESULTS)/6_final.gds
	@start=$$(date +%s); \
	$(ECO_TOP_FLOW) do-gds > $(ECO_TOP_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_TOP_LOGS)/6_gds.log; exit 1; }; \
	echo "eco-top: GDS merged with the changed engine in $$(( $$(date +%s) - start )) s"

# The ECO top's frozen check starts from the frozen top before its filler cells
.PHONY: eco-top
eco-top: $(ECO_TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/5_2_route.def
	@echo "eco-top: results in $(ECO_TOP_RESULTS)"

# Flat timing of the ECO build, from the two ECO sign-off runs
.PHONY: top-flat-eco
top-flat-eco:
	$(MAKE) --no-print-directory top-flat FLAT_TOP=$(BUILD_DIR)/signoff/tf_top_eco \
	  FLAT_ENGINE=$(BUILD_DIR)/signoff/tf_engine_eco FLAT_REPORTS=$(TOP_BUILD)/flat_eco

# Shift every chain of the changed engine, then of the top with it in each placement
$(VERIF_BUILD)/tf_engine_eco/%.v: $(ECO_RESULTS)/%.odb
	$(write_stage_netlist)

$(VERIF_BUILD)/tf_top_eco/%.v: $(ECO_TOP_RESULTS)/%.odb
	$(write_stage_netlist)

.PHONY: eco-scan-flush eco-reset-x eco-slvt-design
eco-scan-flush: $(VERIF_BUILD)/tf_engine_eco/6_final.v $(VERIF_BUILD)/tf_top_eco/6_final.v
	$(VERIF_ENV) tclsh scripts/scan_flush $(VERIF_BUILD)/scan/tf_engine_eco $(VERIF_BUILD)/tf_engine_eco/6_final.v
	$(VERIF_ENV) tclsh scripts/scan_flush $(VERIF_BUILD)/scan/tf_top_eco $(VERIF_BUILD)/tf_top_eco/6_final.v \
	  $(VERIF_BUILD)/tf_engine_eco/6_final.v

# Look for unknown control outputs after reset in the patched RTL
eco-reset-x:
	$(MAKE) --no-print-directory eco-src
	$(VERIF_ENV) tclsh scripts/reset_x $(VERIF_BUILD)/reset_x_eco \
	  $(sort $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_tf_top) $(RTL_tf_engine)))

# SLVT share over the whole ECO build
eco-slvt-design:
	scripts/slvt_share $(ECO_TOP_RESULTS)/6_final.def "$(ECO_RESULTS)/6_final.def*8"
