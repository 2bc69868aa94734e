# FORMAL PROOFS
FORMAL_DIR := build/formal

.PHONY: formal-counters formal-counters-bad formal-access formal-access-bad

# The proof passes only with every property proved and every cover reached.
# The counter proof assumes the access spacing that formal-access proves.
formal-counters: formal-access
	@mkdir -p $(FORMAL_DIR)
	@for task in prove cover; do \
	    sby -f -d $(FORMAL_DIR)/counters_$$task formal/mag_counters.sby $$task > $(FORMAL_DIR)/counters_$$task.log 2>&1; \
	    grep -E 'summary: (Elapsed clock|engine_|successful|  (reached|failed|unreached))|DONE' $(FORMAL_DIR)/counters_$$task.log; \
	    grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/counters_$$task.log || { echo "formal-counters: $$task did not pass"; exit 1; }; \
	done

# BROKEN HOLDING REGISTER
# Each edit breaks the COUNT_HI holding register of a copy. The proof must
# fail there on read_coherent, and any other outcome fails the target.
UNLOADED_EDIT := s/count_high <= selected\[47:32\];/count_high <= count_high;/
CARRY_EDIT := s/count_high <= selected\[47:32\];/count_high <= selected_high[35:20];/

define formal_counters_bad
	@mkdir -p $(FORMAL_DIR)/broken
	@sed '$(2)' rtl/mag_counters.sv > $(FORMAL_DIR)/broken/mag_counters.sv
	@if cmp -s rtl/mag_counters.sv $(FORMAL_DIR)/broken/mag_counters.sv; then \
	    echo "formal-counters-bad: the $(1) edit found nothing to change"; exit 1; fi
	@sby -f -d $(FORMAL_DIR)/counters_bad_$(1) formal/mag_counters.sby bad > $(FORMAL_DIR)/counters_bad_$(1).log 2>&1; \
	    grep -E 'summary: (Elapsed clock|engine_|  failed)|DONE' $(FORMAL_DIR)/counters_bad_$(1).log; \
	    if grep -q 'DONE (PASS' $(FORMAL_DIR)/counters_bad_$(1).log; then \
	        echo "formal-counters-bad: the proof passed a holding register $(3)"; exit 1; fi; \
	    grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/counters_bad_$(1).log && \
	        grep -q 'failed assertion mag_counters_check.read_coherent ' $(FORMAL_DIR)/counters_bad_$(1).log || \
	        { echo "formal-counters-bad: the $(1) copy did not fail on read_coherent"; exit 1; }
	@echo "formal-counters-bad: the proof rejects a holding register $(3)"
endef

# SURVIVING MUTANTS
# The two counter mutants that survived the bench, numbered as in sign-off's
# mutant report. Mutant 24 shows only at a count past 2^37, which no bench run
# reaches. Each copy must fail on one of the proof's assertions.
SERVICE_EDIT := s/assign carried = ~apb_access & (service == 6'(i)) & pending_value;/assign carried = ~apb_access \& ((service ^ ((i == 33) ? 6'd8 : 6'd0)) == 6'(i)) \& pending_value;/
HIGH_MUX_EDIT := s/selected_high = selected_high | (high\[i\]/selected_high = ((i == 34) ? selected_high \& ~(36'd1 << 25) : selected_high) | (high[i]/

define formal_counters_mutant
	@mkdir -p $(FORMAL_DIR)/broken
	@sed "$(2)" rtl/mag_counters.sv > $(FORMAL_DIR)/broken/mag_counters.sv
	@if cmp -s rtl/mag_counters.sv $(FORMAL_DIR)/broken/mag_counters.sv; then \
	    echo "formal-counters-bad: the $(1) edit found nothing to change"; exit 1; fi
	@sby -f -d $(FORMAL_DIR)/counters_bad_$(1) formal/mag_counters.sby bad > $(FORMAL_DIR)/counters_bad_$(1).log 2>&1; \
	    grep -E 'summary: (Elapsed clock|engine_|  failed)|DONE' $(FORMAL_DIR)/counters_bad_$(1).log; \
	    grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/counters_bad_$(1).log && \
	        grep -qE 'failed assertion mag_counters_check\.(service_in_range|count_matches|carry_in_time|read_coherent) ' $(FORMAL_DIR)/counters_bad_$(1).log || \
	        { echo "formal-counters-bad: the proof passed $(3)"; exit 1; }
	@echo "formal-counters-bad: the proof rejects $(3)"
endef

formal-counters-bad: formal-access-bad
	$(call formal_counters_bad,unloaded,$(UNLOADED_EDIT),never loaded by a read)
	$(call formal_counters_bad,carry,$(CARRY_EDIT),loaded without the pending carry)
	$(call formal_counters_mutant,service,$(SERVICE_EDIT),mutant 21 (counter 33 takes its carry at service 41))
	$(call formal_counters_mutant,high_mux,$(HIGH_MUX_EDIT),mutant 24 (counters 0 to 33 lose count bit 37))

# ACCESS SPACING
formal-access:
	@mkdir -p $(FORMAL_DIR)
	@for task in prove cover; do \
	    sby -f -d $(FORMAL_DIR)/access_$$task formal/mag_regs.sby $$task > $(FORMAL_DIR)/access_$$task.log 2>&1; \
	    grep -E 'summary: (Elapsed clock|engine_|successful|  (reached|failed|unreached))|DONE' $(FORMAL_DIR)/access_$$task.log; \
	    grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/access_$$task.log || { echo "formal-access: $$task did not pass"; exit 1; }; \
	done

# The copy takes a request while the steps of the last one still run. The
# proof must fail there on access_spacing.
SPACING_EDIT := s/assign active = taken | (|step);/assign active = taken;/

formal-access-bad:
	@mkdir -p $(FORMAL_DIR)/broken
	@sed '$(SPACING_EDIT)' rtl/mag_regs.sv > $(FORMAL_DIR)/broken/mag_regs.sv
	@if cmp -s rtl/mag_regs.sv $(FORMAL_DIR)/broken/mag_regs.sv; then \
	    echo "formal-access-bad: the edit found nothing to change"; exit 1; fi
	@sby -f -d $(FORMAL_DIR)/access_bad formal/mag_regs.sby bad > $(FORMAL_DIR)/access_bad.log 2>&1; \
	    grep -E 'summary: (Elapsed clock|engine_|  failed)|DONE' $(FORMAL_DIR)/access_bad.log; \
	    if grep -q 'DONE (PASS' $(FORMAL_DIR)/access_bad.log; then \
	        echo "formal-access-bad: the proof passed a register unit that takes requests too soon"; exit 1; fi; \
	    grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/access_bad.log && \
	        grep -q 'failed assertion mag_regs_check.access_spacing ' $(FORMAL_DIR)/access_bad.log || \
	        { echo "formal-access-bad: the copy did not fail on access_spacing"; exit 1; }
	@echo "formal-access-bad: the proof rejects a register unit that takes requests too soon"
