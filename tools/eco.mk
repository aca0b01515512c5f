# the late kit update, and an ECO of each frozen level with laypnr on the updated platform

ECO_KIT = build/kit/asap7
eco_work = build/$(1)_eco
eco_results = $(call eco_work,$(1))/results/asap7/$(1)/base
eco_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(call eco_work,$(1)) \
	PLATFORM_DIR=$(CURDIR)/$(ECO_KIT) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth.v \
	$(ECO_SETTINGS_$(1))

# the top takes the slice after its own ECO
ECO_SLICE_VIEWS = $(CURDIR)/build/ssm_slice_eco/views
ECO_SETTINGS_dalry_ssm = ADDITIONAL_LEFS=$(ECO_SLICE_VIEWS)/ssm_slice.lef \
	'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES) $(ECO_SLICE_VIEWS)/ssm_slice_slow.lib' \
	'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES) $(ECO_SLICE_VIEWS)/ssm_slice_fast.lib' \
	ADDITIONAL_GDS=$(CURDIR)/build/ssm_slice_eco/final.gds

.PHONY: eco-kit eco-ssm_slice eco-views-ssm_slice eco-dalry_ssm
eco-kit: $(ECO_KIT)/banned_cells.txt
eco-ssm_slice: build/ssm_slice_eco/final.odb
eco-views-ssm_slice: build/ssm_slice_eco/views/ssm_slice.lef
eco-dalry_ssm: build/dalry_ssm_eco/final.odb
build/dalry_ssm_eco/final.odb: build/ssm_slice_eco/views/ssm_slice.lef build/ssm_slice_eco/final.gds

$(ECO_KIT)/banned_cells.txt: eco/kit_update.py
	python3 eco/kit_update.py $(FLOW_HOME)/platforms/asap7 $(ECO_KIT)

# The ECO starts from the frozen routed level and writes the flow's final results, then the GDS.
build/%_eco/final.odb: build/%/final.odb $(ECO_KIT)/banned_cells.txt eco/eco.tcl
	mkdir -p $(call eco_work,$*)
	$(call eco_make,$*) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_START=$(CURDIR)/build/$*/final.odb > $(call eco_work,$*)/eco.log 2>&1 \
		|| { grep -E 'ERROR|FLW-010' $(call eco_work,$*)/eco.log | tail -20; exit 1; }
	$(call eco_make,$*) do-gds > $(call eco_work,$*)/gds.log 2>&1
	cp $(call eco_results,$*)/6_final.gds $(call eco_work,$*)/final.gds
	for kind in def v spef odb; do cp $(call eco_results,$*)/6_final.$$kind $(call eco_work,$*)/final.$$kind; done
	cp $(call eco_work,$*)/reports/asap7/$*/base/eco_summary.rpt $(call eco_work,$*)/
	cat $(call eco_work,$*)/eco_summary.rpt

build/%_eco/final.def build/%_eco/final.gds build/%_eco/final.v: build/%_eco/final.odb ;

# the slice's abstract and timing views on the updated kit, one session for each corner
build/ssm_slice_eco/views/ssm_slice.lef: build/ssm_slice_eco/final.odb flow/common/views.tcl constraints/ssm_slice_views.sdc
	mkdir -p build/ssm_slice_eco/views
	for corner in slow fast typical; do \
		$(call eco_make,ssm_slice) run CORNERS=$$corner ABSTRACT_SOURCE=6_final SDC_FILE=$(CURDIR)/constraints/ssm_slice_views.sdc \
			RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			> build/ssm_slice_eco/views_$$corner.log 2>&1 || exit 1; \
		cp $(call eco_results,ssm_slice)/ssm_slice_$$corner.lib build/ssm_slice_eco/views/; \
	done
	cp $(call eco_results,ssm_slice)/ssm_slice.lef build/ssm_slice_eco/views/
