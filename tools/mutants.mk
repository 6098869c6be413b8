# Equivalence of the top's surviving mutants with the design

MUTANT_CASES := $(basename $(notdir $(wildcard tests/cases/mutants/*.diff)))
MUTANT_WORK := $(BUILD)/mutants
MUTANT_WALL ?= 1800

# What registers that no reset sets may hold after it: fixed compares them from the reset on, and
# chosen_after_reset lets the checker pick them once the reset ends, which claims less
MUTANT_UNSET ?= fixed
MUTANT_RUN = $*$(if $(filter fixed,$(MUTANT_UNSET)),,_$(MUTANT_UNSET))

MUTANT_LIBS = $(filter-out %/fakeregfile_64x64.lib,$(BANK_SYNTH_LIBS)) \
  $(SYNTH_LIB_DIR)/fakeregfile_64x64.lib $(SYNTH_LIB_DIR)/fakeram_256x64.lib
MUTANT_NETLIST_LIBS = $(EQUIV_NETLIST_LIBS) $(SYNTH_LIB_DIR)/fakeram_256x64.lib

# A mutant that writes a macro in other cycles reads the macro's model as logic in both designs
MUTANT_MODELS_bank1_b2_valid_reset := models/fakeregfile_64x64.sv
MUTANT_MODELS_log_write_enable := models/fakeram_256x64.sv

# Both clocks run, scan is off, and both resets are held together
MUTANT_OPTIONS = --clock clk_core --clock clk_cfg --reset rst_core_n=0 --reset rst_cfg_n=0 \
  --reset-cycles 8 --hold scan_en=0 --mode reset --wall $(MUTANT_WALL) \
  --key "unset_registers: $(MUTANT_UNSET)"

.PHONY: mutants-equiv $(addprefix mutant-equiv-,$(MUTANT_CASES))
mutants-equiv: $(addprefix mutant-equiv-,$(MUTANT_CASES))

$(addprefix mutant-equiv-,$(MUTANT_CASES)): mutant-equiv-%: $(KIT)
	@mkdir -p $(MUTANT_WORK)
	python3 tools/mutant_equiv.py --patch tests/cases/mutants/$*.diff --top wcb_top --rtl $(TOP_RTL) \
	  --models $(MUTANT_MODELS_$*) --libs $(MUTANT_LIBS) --netlist-libs $(MUTANT_NETLIST_LIBS) \
	  --dont-use "$(SYNTH_DONT_USE)" --sdc $(TOP_SDC) $(MUTANT_OPTIONS) --work $(MUTANT_WORK)/$(MUTANT_RUN) \
	  --threads $(TOOL_THREADS) --synth-exe $(SYNTH_EXE) --equiv-exe $(EQUIV_EXE) \
	  --synth-script tools/mutant_synth.tcl 2>&1 | tee $(MUTANT_WORK)/$(MUTANT_RUN).log

# Unit proofs, for mutants that sit in one unit. The unit's outputs are all that the top sees of it,
# so a pass there decides the top. The unit's reset is held for the 4 cycles of the shortest reset
# at the top and is free after that, shorter pulses included, so a difference there may need a
# reset that the top never gives.
MUTANT_UNIT_bank1_b2_valid_reset := wcb_bank
MUTANT_UNIT_OPTIONS_bank1_b2_valid_reset = --parameter STORE_RESET_MUTANT=1 --sdc $(BANK_SDC) \
  --clock clk_core --reset rst_sync_n=0 --hold scan_en=0
MUTANT_UNIT_bank2_entry22_key_gate := wcb_bank
MUTANT_UNIT_OPTIONS_bank2_entry22_key_gate = --parameter KEY_GATE_MUTANT=22 --sdc $(BANK_SDC) \
  --clock clk_core --reset rst_sync_n=0 --hold scan_en=0
MUTANT_UNIT_crossbar_wanted_port1 := wcb_crossbar
MUTANT_UNIT_OPTIONS_crossbar_wanted_port1 = --clock clk --reset rst_sync_n=0 --hold scan_en=0
MUTANT_UNIT_log_write_enable := wcb_inv_log
MUTANT_UNIT_OPTIONS_log_write_enable = --clock clk --reset rst_sync_n=0

# The bank mutants once more, in every bank, behind a wrapper that stretches each reset to 4 cycles
# and clears what the drain row leaves undefined
MUTANT_UNIT_PATCH_bank_defined_b2_valid_reset := unit/bank_b2_valid_reset
MUTANT_UNIT_bank_defined_b2_valid_reset := wcb_bank_defined
MUTANT_UNIT_RTL_bank_defined_b2_valid_reset := wcb_bank
MUTANT_UNIT_OPTIONS_bank_defined_b2_valid_reset = --wrapper tests/cases/mutants/unit/wcb_bank_defined.sv \
  --sdc $(BANK_SDC) --clock clk_core --reset rst_sync_n=0 --hold scan_en=0
MUTANT_MODELS_bank_defined_b2_valid_reset := models/fakeregfile_64x64.sv
MUTANT_UNIT_PATCH_bank_defined_entry22_key_gate := unit/bank_entry22_key_gate
MUTANT_UNIT_bank_defined_entry22_key_gate := wcb_bank_defined
MUTANT_UNIT_RTL_bank_defined_entry22_key_gate := wcb_bank
MUTANT_UNIT_OPTIONS_bank_defined_entry22_key_gate = $(MUTANT_UNIT_OPTIONS_bank_defined_b2_valid_reset)

# The crossbar mutant behind a wrapper that stretches each reset to 4 cycles and clears a bank's
# payload while its valid is low
MUTANT_UNIT_PATCH_crossbar_defined_wanted_port1 := crossbar_wanted_port1
MUTANT_UNIT_crossbar_defined_wanted_port1 := wcb_crossbar_defined
MUTANT_UNIT_RTL_crossbar_defined_wanted_port1 := wcb_crossbar
MUTANT_UNIT_OPTIONS_crossbar_defined_wanted_port1 = --wrapper tests/cases/mutants/unit/wcb_crossbar_defined.sv \
  --clock clk --reset rst_sync_n=0 --hold scan_en=0

# Not a mutant: a bank whose store payload is cleared while its valid is low, which has to act as
# the bank for the crossbar's unit proof to decide the top
MUTANT_UNIT_PATCH_bank_store_payload_masked := unit/bank_store_payload_masked
MUTANT_UNIT_bank_store_payload_masked := wcb_bank
MUTANT_UNIT_OPTIONS_bank_store_payload_masked = --sdc $(BANK_SDC) --clock clk_core --reset rst_sync_n=0 \
  --hold scan_en=0

MUTANT_UNIT_CASES := crossbar_wanted_port1 bank1_b2_valid_reset bank2_entry22_key_gate log_write_enable \
  bank_defined_b2_valid_reset bank_defined_entry22_key_gate crossbar_defined_wanted_port1 \
  bank_store_payload_masked

.PHONY: $(addprefix mutant-unit-equiv-,$(MUTANT_UNIT_CASES))
$(addprefix mutant-unit-equiv-,$(MUTANT_UNIT_CASES)): mutant-unit-equiv-%: $(KIT)
	@mkdir -p $(MUTANT_WORK)
	python3 tools/mutant_equiv.py --patch tests/cases/mutants/$(or $(MUTANT_UNIT_PATCH_$*),$*).diff \
	  --top $(MUTANT_UNIT_$*) --rtl $(call rtl_files,$(or $(MUTANT_UNIT_RTL_$*),$(MUTANT_UNIT_$*))) \
	  --models $(MUTANT_MODELS_$*) --libs $(MUTANT_LIBS) --netlist-libs $(MUTANT_NETLIST_LIBS) --dont-use "$(SYNTH_DONT_USE)" \
	  $(MUTANT_UNIT_OPTIONS_$*) --reset-cycles 4 --mode reset --wall $(MUTANT_WALL) \
	  --key "unset_registers: $(MUTANT_UNSET)" \
	  --work $(MUTANT_WORK)/unit_$(MUTANT_RUN) --threads $(TOOL_THREADS) --synth-exe $(SYNTH_EXE) \
	  --equiv-exe $(EQUIV_EXE) --synth-script tools/mutant_synth.tcl 2>&1 | tee $(MUTANT_WORK)/unit_$(MUTANT_RUN).log
