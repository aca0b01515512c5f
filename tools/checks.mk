# project checks that run the simulator or the timer

# four-state run from reset through initialization
X_RESET_DIR ?= build/checks/x_reset
X_RESET_SOURCES ?= $(RTL_SOURCES)
X_RESET_CYCLES ?= 8000
X_RESET_SEED ?= 1
X_RESET_CALENDARS ?= unprogrammed unassigned
X_RESET_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v)
X_RESET_PASS := ^X RESET PASS:

.PHONY: check-x-reset
check-x-reset:
	@rm -rf $(X_RESET_DIR) && mkdir -p $(X_RESET_DIR)
	@for file in $(X_RESET_SOURCES) $(sort $(wildcard models/*.sv)) tests/x_reset_tb.sv $(X_RESET_CELLS); do \
		[ -f "$$file" ] || { echo "check-x-reset: missing $$file"; exit 1; }; \
	done
	@printf '%s\n' $(X_RESET_SOURCES) $(sort $(wildcard models/*.sv)) tests/x_reset_tb.sv > $(X_RESET_DIR)/files.f
	@printf -- "-v %s\n" $(X_RESET_CELLS) >> $(X_RESET_DIR)/files.f
	@for calendars in $(X_RESET_CALENDARS); do \
		log=$(X_RESET_DIR)/sim_$$calendars.log; \
		start=$$(date +%s); \
		$(call simulate,$(X_RESET_DIR)/files.f,x_reset_tb,$(X_RESET_SEED)) --timescale 1ns/1ps -nospecify \
			+cycles=$(X_RESET_CYCLES) +calendars=$$calendars > $$log 2>&1 && status=0 || status=$$?; \
		grep -E '^x_reset:|^X RESET|[Ee]rror' $$log | head -40; \
		echo "check-x-reset: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
		[ $$status = 0 ] || { tail -20 $$log; exit 1; }; \
		grep -qE '$(X_RESET_PASS)' $$log || { echo "check-x-reset: no pass line in $$log"; exit 1; }; \
	done

# scan shift through every chain of the routed netlists, from an unknown start
SCAN_SHIFT_DIR ?= build/checks/scan_shift
SCAN_SHIFT_SLICE_NETLIST ?= build/ssm_slice/final.v
SCAN_SHIFT_TOP_NETLIST ?= build/dalry_ssm/final.v
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_EXTRA ?= 50
SCAN_SHIFT_PLUSARGS ?=
SCAN_SHIFT_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_SHIFT_NETLISTS_ssm_slice = $(SCAN_SHIFT_SLICE_NETLIST)
SCAN_SHIFT_NETLISTS_dalry_ssm = $(SCAN_SHIFT_TOP_NETLIST) --slice $(SCAN_SHIFT_SLICE_NETLIST)

.PHONY: check-scan-shift check-scan-shift-ssm_slice check-scan-shift-dalry_ssm check-scan-shift-faults
check-scan-shift: check-scan-shift-ssm_slice check-scan-shift-dalry_ssm

check-scan-shift-ssm_slice check-scan-shift-dalry_ssm: check-scan-shift-%:
	@rm -rf $(SCAN_SHIFT_DIR)/$* && mkdir -p $(SCAN_SHIFT_DIR)/$*
	@[ -n "$(SCAN_SHIFT_CELLS)" ] || { echo "check-scan-shift: no cell models under FLOW_HOME"; exit 1; }
	@python3 checks/scan_shift.py prepare $* $(SCAN_SHIFT_NETLISTS_$*) --out $(SCAN_SHIFT_DIR)/$* \
		--cells $(SCAN_SHIFT_CELLS) --memory-models $(sort $(wildcard models/fakeram7_*.sv)) \
		--extra $(SCAN_SHIFT_EXTRA)
	@start=$$(date +%s); \
	$(call simulate,$(SCAN_SHIFT_DIR)/$*/files.f,scan_shift_tb,$(SCAN_SHIFT_SEED)) --timescale 1ns/1ps -nospecify \
		$(SCAN_SHIFT_PLUSARGS) > $(SCAN_SHIFT_DIR)/$*/sim.log 2>&1 && status=0 || status=$$?; \
	[ $$status = 0 ] || grep -E '[Ee]rror' $(SCAN_SHIFT_DIR)/$*/sim.log | head -20 || true; \
	python3 checks/scan_shift.py report --out $(SCAN_SHIFT_DIR)/$* --log $(SCAN_SHIFT_DIR)/$*/sim.log \
		--status $$status --seconds $$(( $$(date +%s) - start ))

check-scan-shift-faults:
	python3 tests/scan_shift_faults.py

# flat timing of the top with every slice at each mode and corner, one timer session each
FLAT_TIMING_DIR ?= build/checks/flat_timing
FLAT_TIMING_TIMER ?= laypnr -exit -no_init -threads 4
FLAT_TIMING_TOP_NETLIST ?= build/dalry_ssm/final.v
FLAT_TIMING_TOP_SPEF ?= build/dalry_ssm/results/asap7/dalry_ssm/base/6_final.spef
FLAT_TIMING_SLICE_NETLIST ?= build/ssm_slice/final.v
FLAT_TIMING_SLICE_SPEF ?= build/ssm_slice/results/asap7/ssm_slice/base/6_final.spef
FLAT_TIMING_SLICES ?= 6
FLAT_TIMING_MODES ?= func shift
FLAT_TIMING_CORNERS ?= slow fast
FLAT_TIMING_FAULTS_DIR ?= build/tests/flat_timing

# the platform's cell libraries of a corner (SS or FF) in all three thresholds, and the memories
flat_timing_cells = $(foreach vt,RVT LVT SLVT,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
FLAT_TIMING_MEMORIES = $(foreach size,256x34 256x32 128x64,$(ASAP7_LIB_DIR)/fakeram7_$(size).lib)
FLAT_TIMING_LIBS_slow = $(call flat_timing_cells,SS) $(FLAT_TIMING_MEMORIES)
FLAT_TIMING_LIBS_fast = $(call flat_timing_cells,FF) $(FLAT_TIMING_MEMORIES)

FLAT_TIMING_ARGS = --timer "$(FLAT_TIMING_TIMER)" --slices $(FLAT_TIMING_SLICES) \
	--top-netlist $(FLAT_TIMING_TOP_NETLIST) --top-spef $(FLAT_TIMING_TOP_SPEF) \
	--slice-netlist $(FLAT_TIMING_SLICE_NETLIST) --slice-spef $(FLAT_TIMING_SLICE_SPEF) \
	$(foreach mode,$(FLAT_TIMING_MODES),--mode $(mode)=constraints/dalry_ssm_$(mode).sdc) \
	$(foreach corner,$(FLAT_TIMING_CORNERS),--corner "$(corner)=$(strip $(FLAT_TIMING_LIBS_$(corner)))")

.PHONY: check-flat-timing check-flat-timing-faults
check-flat-timing:
	@python3 checks/flat_timing.py --out $(FLAT_TIMING_DIR) $(FLAT_TIMING_ARGS)

check-flat-timing-faults:
	@python3 tests/flat_timing_faults.py --out $(FLAT_TIMING_FAULTS_DIR) \
		--slice-spef $(FLAT_TIMING_SLICE_SPEF) --top-spef $(FLAT_TIMING_TOP_SPEF)
