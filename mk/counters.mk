# Counter unit of the register blocks against a cycle model, in the forms and
# sizes the blocks use, with planted faults

COUNTERS_BUILD := $(BUILD)/counters
COUNTERS_VERILATOR := verilator --binary --timing --assert -O2 -j 1 -Wno-fatal -Wno-lint -Wno-style
COUNTERS_FAULTS := no_bypass clear_drops_increment scan_skips early_value

# name: counters, increment width, pending width, pipelined, fewest cycles between increments
COUNTERS_CONFIG_rx := 60 1 2 1 24
COUNTERS_CONFIG_direct := 60 1 2 0 24
COUNTERS_CONFIG_core := 12 10 14 1 1
COUNTERS_CONFIG_wide := 2 32 33 1 2
counters_parameters = $(foreach pair,$(join COUNTERS= INCREMENT_WIDTH= PENDING_WIDTH= PIPELINED= GAP=,$(COUNTERS_CONFIG_$(1))),-G$(pair))

.PHONY: counters-test

$(COUNTERS_BUILD)/obj_%/tb_counters: tests/counters/tb_counters.sv rtl/ctrl/reg_counters.sv
	mkdir -p $(@D)
	$(COUNTERS_VERILATOR) --top-module tb_counters $(call counters_parameters,$*) -Mdir $(@D) -o tb_counters \
	  rtl/ctrl/reg_counters.sv tests/counters/tb_counters.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

counters-test: $(foreach form,rx direct core wide,$(COUNTERS_BUILD)/obj_$(form)/tb_counters)
	status=0; \
	for form in rx direct core wide; do \
	  $(COUNTERS_BUILD)/obj_$$form/tb_counters > $(COUNTERS_BUILD)/run_$$form.log 2>&1 || status=1; \
	  grep "^tb_counters:" $(COUNTERS_BUILD)/run_$$form.log || status=1; \
	  grep -q "^tb_counters: PASS" $(COUNTERS_BUILD)/run_$$form.log || { grep -m 20 MISMATCH $(COUNTERS_BUILD)/run_$$form.log; status=1; }; \
	done; \
	for fault in $(COUNTERS_FAULTS); do \
	  tests/counters/planted.sh $$fault $(COUNTERS_BUILD)/planted_$$fault $(call counters_parameters,rx) || status=1; \
	done; \
	exit $$status

CI_TARGETS += counters-test

# Increments given just before a reset of the domain, in the same four forms
.PHONY: counters-reset

$(COUNTERS_BUILD)/reset_%/tb_counters_reset: tests/counters/tb_counters_reset.sv rtl/ctrl/reg_counters.sv
	mkdir -p $(@D)
	$(COUNTERS_VERILATOR) --top-module tb_counters_reset $(call counters_parameters,$*) -Mdir $(@D) -o tb_counters_reset \
	  rtl/ctrl/reg_counters.sv tests/counters/tb_counters_reset.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

counters-reset: $(foreach form,rx direct core wide,$(COUNTERS_BUILD)/reset_$(form)/tb_counters_reset)
	status=0; \
	for form in rx direct core wide; do \
	  $(COUNTERS_BUILD)/reset_$$form/tb_counters_reset > $(COUNTERS_BUILD)/reset_$$form.log 2>&1 || status=1; \
	  grep "^tb_counters_reset:" $(COUNTERS_BUILD)/reset_$$form.log || status=1; \
	  grep -q "^tb_counters_reset: PASS" $(COUNTERS_BUILD)/reset_$$form.log \
	    || { grep -m 10 MISMATCH $(COUNTERS_BUILD)/reset_$$form.log; status=1; }; \
	done; \
	exit $$status

CI_TARGETS += counters-reset
