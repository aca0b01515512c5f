# project checks that run the simulator

# four-state run from reset through initialization
X_RESET_DIR ?= build/checks/x_reset
X_RESET_SOURCES ?= $(RTL_SOURCES)
X_RESET_CYCLES ?= 8000
X_RESET_SEED ?= 1
X_RESET_CALENDARS ?= unprogrammed unassigned
X_RESET_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
X_RESET_PASS := ^X RESET PASS:

.PHONY: check-x-reset
check-x-reset:
	@rm -rf $(X_RESET_DIR) && mkdir -p $(X_RESET_DIR)
	@for file in $(X_RESET_SOURCES) $(sort $(wildcard models/*.sv)) tests/x_reset_tb.sv $(X_RESET_CELLS); do \
		[ -f "$$file" ] || { echo "check-x-reset: missing $$file"; exit 1; }; \
	done
	@printf '%s\n' $(X_RESET_SOURCES) $(sort $(wildcard models/*.sv)) tests/x_reset_tb.sv > $(X_RESET_DIR)/files.f
	@echo "-v $(X_RESET_CELLS)" >> $(X_RESET_DIR)/files.f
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
