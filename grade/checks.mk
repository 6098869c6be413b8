# Own checks of the 1 GHz grade

# A CHECKS folder given on the command line takes the grade's checks as well
GRADE_CHECKS ?= $(if $(filter command line,$(origin CHECKS)),$(CHECKS),$(BUILD)/checks-1ghz)

# Routed files, views and constraints of the grade in place of those of the 900 MHz levels. The SLVT
# share and the scan netlists read the final DEFs alone, never a placed one. Only the checks' own
# variables are set: BANK_SDC or TOP_SDC given here would reach the synthesis stamps of the 900 MHz
# levels, which the reset check's netlists depend on, and rebuild them at 1 GHz.
GRADE_CHECK_FILES = BANK_FINAL_DEF=$(GRADE_BANK_RESULTS)/6_final.def BANK_FINAL_NETLIST=$(GRADE_BANK_RESULTS)/6_final.v \
  BANK_FINAL_SPEF=$(GRADE_BANK_RESULTS)/6_final.spef TOP_FINAL_DEF=$(GRADE_TOP_RESULTS)/6_final.def \
  TOP_FINAL_NETLIST=$(GRADE_TOP_RESULTS)/6_final.v TOP_FINAL_SPEF=$(GRADE_TOP_RESULTS)/6_final.spef \
  BANK_VT_LAYOUT=$(GRADE_BANK_RESULTS)/6_final.def TOP_VT_LAYOUT=$(GRADE_TOP_RESULTS)/6_final.def \
  TOP_SCAN_BANK_DEF=$(GRADE_BANK_RESULTS)/6_final.def TOP_SCAN_DEF=$(GRADE_TOP_RESULTS)/6_final.def \
  CHECK_BANK_VIEWS=$(GRADE_BANK_VIEWS) CHECK_TOP_BANK_VIEWS=$(GRADE_BANK_VIEWS) CHECK_TOP_BANK_LEF=$(GRADE_BANK_VIEWS)/wcb_bank.lef \
  CHECK_BANK_SDC=$(GRADE_BANK_SDC) CHECK_TOP_SDC=$(GRADE_TOP_SDC) CHECK_TOP_SHIFT_SDC=$(GRADE_TOP_SHIFT_SDC) \
  CHECK_CORE_PERIOD_NS=$(GRADE_PERIOD_NS)

# The grade has no synthesis of its own, so the reset simulation takes release 1.4's patched top and the
# repaired bank's netlist.
# Flat timing reads both levels' sign-off parasitics. The scan shift leaves out the listed spare flops.
.PHONY: grade-checks grade-flat-bank-round
grade-checks:
	$(MAKE) --no-print-directory check-vt-bank check-vt-top check-floorplan-top check-feeds \
	  check-reset-top-netlist check-clock-bank check-clock-top check-flat $(GRADE_CHECK_FILES) \
	  TOP_NETLIST=$(METAL_NETLIST) RESET_BANK_NETLIST=$(BANK_ECO_NETLIST) FLAT_TOP_SPEF=$(GRADE_TOP_SIGNOFF)/parasitics/{CORNER}.spef \
	  FLAT_BANK_SPEF=$(GRADE_BANK_SIGNOFF)/parasitics/{CORNER}.spef FEEDS_CONFIG=signoff/wcb_top_1ghz.toml \
	  CHECKS=$(GRADE_CHECKS)
	$(MAKE) --no-print-directory check-scan-spares-bank check-scan-spares-top SPARES_SCAN_BANK_LEVEL=wcb_bank_1ghz \
	  SPARES_SCAN_TOP_LEVEL=wcb_top_1ghz SPARES_BANK_FLOPS=$(SPARES_BANK_ECO_FLOPS) SPARES_CHECKS=$(GRADE_CHECKS)

# The grade's bank timed flat inside the 1.2 top, after the bank's ECO round and before the top's. Set
# GRADE_FLAT_BANK_SPEF to the bank's 6_final.spef to read the router's extraction before its sign-off has run.
GRADE_FLAT_BANK_SPEF ?= $(GRADE_BANK_SIGNOFF)/parasitics/{CORNER}.spef

grade-flat-bank-round:
	$(MAKE) --no-print-directory check-flat TOP_FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
	  BANK_FINAL_NETLIST=$(GRADE_BANK_RESULTS)/6_final.v FLAT_TOP_SPEF=$(BUILD)/signoff-top-eco/parasitics/{CORNER}.spef \
	  FLAT_BANK_SPEF=$(GRADE_FLAT_BANK_SPEF) CHECK_TOP_SDC=$(GRADE_TOP_SDC) CHECK_TOP_SHIFT_SDC=$(GRADE_TOP_SHIFT_SDC) \
	  FLAT_WORK=$(GRADE_CHECKS)/flat_bank_round
