# Release 1.3: the 1 GHz grade by timing ECO on the routed 900 MHz databases

GRADE_PERIOD_NS := 1.000

# Bank of the grade, from the repaired routed bank with spares
GRADE_BANK := $(BUILD)/wcb_bank_1ghz
GRADE_BANK_WORK := $(GRADE_BANK)/orfs
GRADE_BANK_RESULTS := $(GRADE_BANK_WORK)/results/asap7/wcb_bank/base
GRADE_BANK_VIEWS := $(GRADE_BANK)/views
GRADE_BANK_SDC := $(ROOT)/constraints/wcb_bank_1ghz.sdc
GRADE_BANK_SHIFT_SDC := $(ROOT)/constraints/wcb_bank_1ghz_shift.sdc
GRADE_BANK_SDC_PARTS := constraints/wcb_common.sdc constraints/wcb_bank_1ghz_ports.sdc
GRADE_BANK_SIGNOFF := $(BUILD)/signoff-bank-1ghz

# Top of the grade, from the routed top around the repaired bank
GRADE_TOP := $(BUILD)/wcb_top_1ghz
GRADE_TOP_WORK := $(GRADE_TOP)/orfs
GRADE_TOP_RESULTS := $(GRADE_TOP_WORK)/results/asap7/wcb_top/base
GRADE_TOP_SDC := $(ROOT)/constraints/wcb_top_1ghz.sdc
GRADE_TOP_SHIFT_SDC := $(ROOT)/constraints/wcb_top_1ghz_shift.sdc
GRADE_TOP_SDC_PARTS := constraints/wcb_common.sdc constraints/wcb_top_ports.sdc constraints/wcb_top_1ghz_crossings.sdc \
  constraints/wcb_top_1ghz_resets.sdc
GRADE_TOP_SIGNOFF := $(BUILD)/signoff-top-1ghz

include grade/eco.mk
include grade/checks.mk
