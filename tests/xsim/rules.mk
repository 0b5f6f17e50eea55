# =============================================================================
# rules.mk  Four-state netlist runs and the clamp proof
# =============================================================================
# The netlists default to the synthesized ones. For the final views, pass
# XSIM_NETLIST and XSIM_DEC_NETLIST (for example the flow's 6_final.v).
XSIM_NETLIST     ?= $(WDB_RESULTS)/1_2_yosys.v
XSIM_DEC_NETLIST ?= $(DEC_RESULTS)/1_2_yosys.v
XSIM_UPF         ?= upf/wdb.upf
XSIM_CASE        ?= tests/cases/xsim_power
XSIM_WORK        ?= build/xsim
XSIM_TIMEOUT     ?= 900
XSIM_POWER_INIT  ?= random

XSIM_RUN   := $(PYTHON) tests/xsim/xsim.py
XSIM_PROOF := $(PYTHON) tests/xsim/clamp_proof.py
XSIM_BAD   := $(PYTHON) tests/xsim/mutate.py
XSIM_NETS  := --netlist $(XSIM_NETLIST) --partition $(XSIM_DEC_NETLIST)

# =============================================================================
# Checks
# =============================================================================
.PHONY: xsim-reset xsim-power clamp-proof xsim-checks
xsim-reset:
	$(XSIM_RUN) reset $(XSIM_NETS) --work $(XSIM_WORK)/reset --timeout $(XSIM_TIMEOUT)

xsim-power:
	$(XSIM_RUN) power $(XSIM_NETS) --work $(XSIM_WORK)/power --case $(XSIM_CASE) \
	  --init $(XSIM_POWER_INIT) --timeout $(XSIM_TIMEOUT)

clamp-proof:
	$(XSIM_PROOF) $(XSIM_NETS) --upf $(XSIM_UPF) --models tb/models/*.v

xsim-checks: clamp-proof xsim-reset xsim-power

# =============================================================================
# Selftest
# =============================================================================
# Each check must fail on a netlist or UPF copy with one fault, and say why.
# The clamp on sw_valid of u_dec1 is bit 88 of its group. A partition reset
# register without reset toggles from its power-up state, so it is high at
# one of the two edges that the power run checks.
XSIM_BAD_DIR   := $(XSIM_WORK)/selftest
XSIM_CLAMP     := g_clamp\[1\]\.u_clamp[./]g_bit\[88\]\.
XSIM_OTHER     := g_clamp\[2\]\.u_clamp[./]g_bit\[88\]\.
XSIM_EN_FLOP   := u_pwrseq[./]en_flop
XSIM_TOP_CELL  := u_pwrseq.en_flop$$_SDFFE_PN1P_
XSIM_DEC_RESET := ^port_rst_n\b

# Passes when the command fails and its output holds the expected text
define xsim_expect_fail
	@echo "selftest: $(1)"
	@if $(2) >$(XSIM_BAD_DIR)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed a faulty input"; exit 1; \
	fi
	@grep -q -- '$(3)' $(XSIM_BAD_DIR)/$(1).log || { \
	  echo "selftest: $(1) failed without '$(3)', see $(XSIM_BAD_DIR)/$(1).log"; exit 1; }
	@grep -m 3 -- '$(3)' $(XSIM_BAD_DIR)/$(1).log
endef

.PHONY: xsim-selftest
xsim-selftest:
	mkdir -p $(XSIM_BAD_DIR)
	$(XSIM_BAD) drop $(XSIM_NETLIST) $(XSIM_BAD_DIR)/drop.v --instance '$(XSIM_CLAMP)'
	$(XSIM_BAD) double $(XSIM_NETLIST) $(XSIM_BAD_DIR)/double.v --instance '$(XSIM_CLAMP)'
	$(XSIM_BAD) open $(XSIM_NETLIST) $(XSIM_BAD_DIR)/open.v --instance '$(XSIM_CLAMP)'
	$(XSIM_BAD) share $(XSIM_NETLIST) $(XSIM_BAD_DIR)/share.v --instance '$(XSIM_CLAMP)' --other '$(XSIM_OTHER)'
	$(XSIM_BAD) unreset $(XSIM_NETLIST) $(XSIM_BAD_DIR)/unreset.v --instance '$(XSIM_EN_FLOP)'
	$(XSIM_BAD) upf-element $(XSIM_UPF) $(XSIM_BAD_DIR)/element.upf --instance '$(XSIM_TOP_CELL)'
	$(XSIM_BAD) unreset $(XSIM_DEC_NETLIST) $(XSIM_BAD_DIR)/unreset_dec.v --instance '$(XSIM_DEC_RESET)'
	sed 's/port_rst_n/renamed_rst_n/g' $(XSIM_DEC_NETLIST) >$(XSIM_BAD_DIR)/renamed_dec.v
	$(call xsim_expect_fail,proof_drop,$(XSIM_PROOF) --netlist $(XSIM_BAD_DIR)/drop.v --partition $(XSIM_DEC_NETLIST) --upf $(XSIM_UPF) --models tb/models/*.v,0 loads instead of one clamp)
	$(call xsim_expect_fail,proof_double,$(XSIM_PROOF) --netlist $(XSIM_BAD_DIR)/double.v --partition $(XSIM_DEC_NETLIST) --upf $(XSIM_UPF) --models tb/models/*.v,2 loads instead of one clamp)
	$(call xsim_expect_fail,proof_open,$(XSIM_PROOF) --netlist $(XSIM_BAD_DIR)/open.v --partition $(XSIM_DEC_NETLIST) --upf $(XSIM_UPF) --models tb/models/*.v,not driven by always-on logic)
	$(call xsim_expect_fail,proof_share,$(XSIM_PROOF) --netlist $(XSIM_BAD_DIR)/share.v --partition $(XSIM_DEC_NETLIST) --upf $(XSIM_UPF) --models tb/models/*.v,2 control sources)
	$(call xsim_expect_fail,proof_element,$(XSIM_PROOF) $(XSIM_NETS) --upf $(XSIM_BAD_DIR)/element.upf --models tb/models/*.v,outside a partition)
	$(call xsim_expect_fail,proof_missing,$(XSIM_PROOF) --netlist $(XSIM_BAD_DIR)/missing.v --partition $(XSIM_DEC_NETLIST) --upf $(XSIM_UPF) --models tb/models/*.v,missing netlist)
	$(call xsim_expect_fail,reset_unreset,$(XSIM_RUN) reset --netlist $(XSIM_BAD_DIR)/unreset.v --partition $(XSIM_DEC_NETLIST) --work $(XSIM_BAD_DIR)/reset --timeout $(XSIM_TIMEOUT),ERROR pwr_en is x)
	$(call xsim_expect_fail,power_open,$(XSIM_RUN) power --netlist $(XSIM_BAD_DIR)/open.v --partition $(XSIM_DEC_NETLIST) --work $(XSIM_BAD_DIR)/power --case $(XSIM_CASE) --timeout $(XSIM_TIMEOUT),clamp outputs not at their clamp value)
	$(call xsim_expect_fail,power_unreset_dec,$(XSIM_RUN) power --netlist $(XSIM_NETLIST) --partition $(XSIM_BAD_DIR)/unreset_dec.v --work $(XSIM_BAD_DIR)/power_unreset --case $(XSIM_CASE) --timeout $(XSIM_TIMEOUT),partition reset registers not low)
	$(call xsim_expect_fail,power_renamed_dec,$(XSIM_RUN) power --netlist $(XSIM_NETLIST) --partition $(XSIM_BAD_DIR)/renamed_dec.v --work $(XSIM_BAD_DIR)/power_renamed --case $(XSIM_CASE) --timeout $(XSIM_TIMEOUT),reset registers not found)
	@echo "XSIM SELFTEST PASS"
