SYNTH_THREADS ?= 8
# SLICE_AREA_FLOW=1 builds the slice for area (run r10, attempt 3): the highest effort, clock gates of
# up to 16 bits, the reset pin's bound as an input delay, and a tree of the strongest buffers. It stays
# off until the top closes on that slice, because the top's flat hold missed by 39 ps on it.
SLICE_AREA_FLOW ?=
SYNTH_EFFORT_ssm_slice := $(if $(SLICE_AREA_FLOW),max,medium)
SYNTH_EFFORT_dalry_ssm := medium
SYNTH_CLOCK_GATE_ssm_slice := $(if $(SLICE_AREA_FLOW),ICGx1_ASAP7_75t_R)
SYNTH_CLOCK_GATE_dalry_ssm :=
SYNTH_RESET_DELAY_ssm_slice := $(if $(SLICE_AREA_FLOW),1)
SYNTH_RESET_DELAY_dalry_ssm :=
SYNTH_MODULE_NETLIST_ssm_slice := $(if $(SLICE_AREA_FLOW),build/ssm_slice/synth_modules.v)
SYNTH_MODULE_NETLIST_dalry_ssm :=
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
export SYNTH_THREADS

# signoff's port budget helper, for constraints read outside a sign-off run
SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export SDC_HELPER

empty :=
space := $(empty) $(empty)
comma := ,

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_SOURCES = $(sort $(wildcard rtl/*.sv))
# each level's own sources, as its design file lists them, so that a change in one level's RTL
# leaves the other level's synthesis and layout as they are
level_sources = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

.PHONY: synth synth-ssm_slice synth-dalry_ssm equiv equiv-ssm_slice equiv-dalry_ssm equiv-placed-ssm_slice \
	equiv-placed-dalry_ssm content-key
.PRECIOUS: build/%/synth.key build/%/synth.v build/%/equiv.key build/%/equiv_placed.key build/%/placed.v

# A step is redone when the content of its inputs changes, whatever their dates. Its key file
# holds a hash of the tool versions, the settings and the content of every input, and is
# rewritten only when that hash differs: $(call content_key,KEY_FILE,WORDS,FILES)
define content_key
@mkdir -p $(dir $(1))
@key=$$( { echo $(2); for file in $(3); do echo "$$file"; cat "$$file"; done; } | sha256sum ); \
 echo "$$key" | cmp -s - $(1) || echo "$$key" > $(1)
endef

# synthesis
# The top takes the slice as a hardened box, timed once SLICE_LIB names its view.
SYNTH_BOXES_ssm_slice :=
SYNTH_BOXES_dalry_ssm = ssm_slice$(if $(SLICE_LIB),=$(SLICE_LIB))
SYNTH_INPUTS = $(call level_sources,$*) tools/synth.tcl constraints/$*_func.sdc $(if $(filter dalry_ssm,$*),$(SLICE_LIB))

synth: synth-ssm_slice synth-dalry_ssm
synth-ssm_slice: build/ssm_slice/synth.v
synth-dalry_ssm: build/dalry_ssm/synth.v

build/%/synth.key: content-key
	$(call content_key,$@,$$(gatesyn --version) $(SYNTH_BOXES_$*) $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT_$*) $(SYNTH_CLOCK_GATE_$*) $(SYNTH_RESET_DELAY_$*) $(SYNTH_MODULE_NETLIST_$*),$(SYNTH_INPUTS))

build/%/synth.v: build/%/synth.key
	rm -rf build/$*/stages
	printf '%s\n' $(call level_sources,$*) > build/$*/sources.f
	{ git rev-parse --short HEAD && git status --porcelain -- $(SYNTH_INPUTS) | cut -c4-; } > build/$*/synth.source 2>/dev/null || true
	SYNTH_EFFORT=$(SYNTH_EFFORT_$*) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE_$*) SYNTH_RESET_DELAY=$(SYNTH_RESET_DELAY_$*) \
	SYNTH_MODULE_NETLIST=$(SYNTH_MODULE_NETLIST_$*) \
	    gatesyn --run-record build/$*/synth.run.json tools/synth.tcl $* build/$* constraints/$*_func.sdc \
	    build/$*/sources.f $(SYNTH_BOXES_$*) > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log; exit 1; }
	@grep -h 'FLOW-040' build/$*/synth.log

# The area table reads a netlist with the RTL's modules kept. In the default flow a second run writes
# it, which gives exactly the flat run's cells; with clock gates inferred only one run does.
AREA_MODULE_NETLIST = $(if $(SLICE_AREA_FLOW),build/ssm_slice/synth_modules.v,build/ssm_slice_modules/synth_modules.v)
build/ssm_slice/synth_modules.v: build/ssm_slice/synth.v ;
build/ssm_slice_modules/synth_modules.v: build/ssm_slice/synth.v
	mkdir -p build/ssm_slice_modules
	printf '%s\n' $(call level_sources,ssm_slice) > build/ssm_slice_modules/sources.f
	SYNTH_EFFORT=$(SYNTH_EFFORT_ssm_slice) SYNTH_MODULE_NETLIST=$(CURDIR)/$@ \
	    gatesyn tools/synth.tcl ssm_slice build/ssm_slice_modules constraints/ssm_slice_func.sdc \
	    build/ssm_slice_modules/sources.f > build/ssm_slice_modules/synth.log 2>&1 || { tail -20 build/ssm_slice_modules/synth.log; exit 1; }

# equivalence of each netlist with the RTL
EQUIV_CLOCKS_ssm_slice := core_clk
EQUIV_CLOCKS_dalry_ssm := core_clk apb_pclk
EQUIV_RESETS_ssm_slice := core_rst_n
EQUIV_RESETS_dalry_ssm := core_rst_n apb_presetn
EQUIV_BOXES_dalry_ssm := ssm_slice
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_INPUTS = $(call level_sources,$*) tools/flow.mk tools/remove_ports.py
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach size,256x34 256x32 128x64,$(ASAP7_LIB_DIR)/fakeram7_$(size).lib)

equiv: equiv-ssm_slice equiv-dalry_ssm
equiv-ssm_slice: build/ssm_slice/equiv/pass
equiv-dalry_ssm: build/dalry_ssm/equiv/pass
equiv-placed-ssm_slice: build/ssm_slice/equiv_placed/pass
equiv-placed-dalry_ssm: build/dalry_ssm/equiv_placed/pass

build/%/equiv.key: build/%/synth.v content-key
	$(call content_key,$@,$$(eqcheck --version) $$(gatesyn --version) $(EQUIV_REMOVED_PORTS),build/$*/synth.v $(EQUIV_INPUTS))

build/%/equiv_placed.key: build/%/placed.v content-key
	$(call content_key,$@,$$(eqcheck --version) $$(gatesyn --version) $(EQUIV_REMOVED_PORTS),build/$*/placed.v $(EQUIV_INPUTS))

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below. Where the reference holds x, the netlist
# may take any value there (golden_x: dont_care).
define equiv_job
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES_$*)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(EQUIV_THREADS) \
    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(call level_sources,$*) \
    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
python3 tools/remove_ports.py $* $(2) $(1)/in/net.v $(EQUIV_REMOVED_PORTS)
cp -r build/$*/stages $(1)/in/stages
@x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings && echo dont_care || echo free); \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$*'"; \
  echo "verilog_design2_top: '$*'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$x"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS_$*))]"; \
  echo "reset: {$(subst =,: ,$(subst $(space),$(comma) ,$(addsuffix =0,$(EQUIV_RESETS_$*))))}"; \
  echo "reset_cycles: 4"; \
  echo "constants: {scan_en: 0}"; \
  $(if $(SYNTH_CLOCK_GATE_$*),echo "clock_gates: as_enables";) \
  $(if $(word 2,$(EQUIV_CLOCKS_$*)),echo "control_rule: off";) \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: report.json"; \
} > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
@grep -h 'Verdict' $(1)/eqcheck.log
touch $@
endef

build/%/equiv/pass: build/%/equiv.key
	$(call equiv_job,build/$*/equiv,build/$*/synth.v)

# The placed netlist holds the scan flops, stitched chains and the buffers of placement. Its
# register names are those of synthesis, so the same hints serve.
build/%/equiv_placed/pass: build/%/equiv_placed.key
	$(call equiv_job,build/$*/equiv_placed,build/$*/placed.v)

# simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)

# the testbench's runs in the simulator, beside sign-off's own runs of it
# Its processes loop at time 0 from an unknown start ("processes wake each other without end"), so
# variables start at 0 here; the four-state start is covered by check-x-reset and gate simulation.
BENCH_SIM_DIR ?= build/bench_sim
BENCH_SIM_RUNS ?= workload reset stamps ppm order apb rx_turns
# directed runs of the plan reviews, outside sign-off's list to keep its runs short; a run named NAME@8
# runs on the eight-slice bench
BENCH_REVIEW_RUNS ?= rx_pass reinit_traffic reassign stamp_keep tx_wait ref_relearn backlog_build backlog_drain \
	large_client reset_far_end tx_pace tx_pace_dry@8 stamp_phase stamp_burst rx_start rx_reinit_start rx_order \
	rx_prompt_start reinit_stall stamp_big tx_full_order tx_full_order@8 table_wait tx_pace_feed tx_pace_feed@8
# The loop's acquisition runs last over 1,200 rounds among 128 clients, about seven minutes each, so they
# stay out of CI.
BENCH_LOOP_RUNS ?= acquire_3 acquire_16 acquire_join acquire_470
BENCH_SIM_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v)

.PHONY: bench-sim bench-review bench-loop
bench-review:
	@$(MAKE) --no-print-directory bench-sim BENCH_SIM_DIR=build/bench_review BENCH_SIM_RUNS="$(BENCH_REVIEW_RUNS)"
bench-loop:
	@$(MAKE) --no-print-directory --keep-going bench-sim BENCH_SIM_DIR=build/bench_loop BENCH_SIM_RUNS="$(BENCH_LOOP_RUNS)"
bench-sim:
	@rm -rf $(BENCH_SIM_DIR) && mkdir -p $(BENCH_SIM_DIR)
	@printf '%s\n' $(RTL_SOURCES) $(sort $(wildcard models/*.sv)) tb/ssm_model.sv tb/tb_dalry.sv tb/tb_dalry8.sv \
		> $(BENCH_SIM_DIR)/files.f
	@printf -- "-v %s\n" $(BENCH_SIM_CELLS) >> $(BENCH_SIM_DIR)/files.f
	@echo "+incdir+tb" >> $(BENCH_SIM_DIR)/files.f
	@echo "+define+REVIEW_RUNS" >> $(BENCH_SIM_DIR)/files.f
	@for run in $(BENCH_SIM_RUNS); do \
		start=$$(date +%s); test=$${run%@8}; top=tb_dalry; [ "$$test" = "$$run" ] || top=tb_dalry8; \
		$(call simulate,$(BENCH_SIM_DIR)/files.f,$$top,1) --timescale 1ns/1ps --x-initial 0 \
			+test=$$test +period_ns=0.941 > $(BENCH_SIM_DIR)/$$test.log 2>&1 && status=0 || status=$$?; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_SIM_DIR)/$$test.log | tail -1); \
		echo "$$run: exit $$status after $$(( $$(date +%s) - start )) s, $$result"; \
		[ $$status = 0 ] && [ "$$result" = "BENCH PASS" ] || exit 1; \
	done
