# Own checks of the spare cells

SPARES_CHECKS := $(BUILD)/checks-spares

# Spare map
# ==============================================================================

# One routed level at a time, the spare bank unless these name another. A metal ECO level also sets
# SPARES_USED to its list of connected spares.
SPARES_DEF ?= $(BUILD)/wcb_bank_spares/orfs/results/asap7/wcb_bank/base/6_final.def
SPARES_LEFS ?= $(BANK_LEFS)
SPARES_SPEC ?= spares/wcb_bank.toml
SPARES_FLOPS ?= spares/wcb_bank_spare_flops.txt
SPARES_USED ?=
SPARES_MAX_UM ?= 15

.PHONY: check-spares check-spares-test
check-spares:
	python3 scripts/check_spares.py --def $(SPARES_DEF) --lef $(SPARES_LEFS) --spec $(SPARES_SPEC) \
	  --spare-flops $(SPARES_FLOPS) $(if $(SPARES_USED),--used $(SPARES_USED)) --max-distance-um $(SPARES_MAX_UM)

# $(1) test name, $(2) command that must pass
define expect_pass
	@mkdir -p $(CHECKS)/tests
	@echo "$(1): running a check on its good input, which must pass"
	@$(2) > $(CHECKS)/tests/$(1).log 2>&1 || { cat $(CHECKS)/tests/$(1).log; \
	  echo "$(1): FAIL the check failed its good input"; exit 1; }
	@tail -1 $(CHECKS)/tests/$(1).log
	@echo "$(1): PASS the check passed its good input"
endef

# Two clusters, the second thinned, around five logic cells: whole, then with an untied input, a
# driven output, a missing AO22 and a far cell, then after a metal change that connects spare_0_and2,
# with and without its used list, and the used list on the layout before the change
SPARES_TEST = python3 scripts/check_spares.py --lef $(CHECK_KIT_LEFS) --spec tests/cases/spares_small.toml \
  --spare-flops tests/cases/spares_flops.txt --max-distance-um 15

check-spares-test: $(KIT)
	$(call expect_pass,check-spares-good,$(SPARES_TEST) --def tests/cases/spares_good.def)
	$(call expect_failure,check-spares-test,$(SPARES_TEST) --def tests/cases/spares_bad.def,FAIL 4 of 9 checks: composition$(comma) distance$(comma) tied inputs$(comma) open outputs)
	$(call expect_pass,check-spares-metal,$(SPARES_TEST) --def tests/cases/spares_metal.def --used tests/cases/spares_metal_used.txt)
	$(call expect_failure,check-spares-unlisted-test,$(SPARES_TEST) --def tests/cases/spares_metal.def,FAIL 2 of 9 checks: tied inputs$(comma) open outputs)
	$(call expect_failure,check-spares-unused-test,$(SPARES_TEST) --def tests/cases/spares_good.def --used tests/cases/spares_metal_used.txt,spare_0_and2 is listed as used and is still tied and open)

# Scan shift with the spare flops left out
# ==============================================================================

# Netlists from the final DEFs of the spare levels, the listed spare flops checked unused and left out of
# the chains' count. The top's scan check reads a bank netlist too, whose spare flops are listed apart.
SPARES_SCAN_BANK_LEVEL ?= wcb_bank_spares
SPARES_SCAN_TOP_LEVEL ?= wcb_top_spares
SPARES_SCAN_BANK_DEF ?= $(BUILD)/$(SPARES_SCAN_BANK_LEVEL)/orfs/results/asap7/wcb_bank/base/6_final.def
SPARES_SCAN_TOP_DEF ?= $(BUILD)/$(SPARES_SCAN_TOP_LEVEL)/orfs/results/asap7/wcb_top/base/6_final.def
SPARES_SCAN_TOP_BANK_LEF ?= $(BUILD)/$(SPARES_SCAN_BANK_LEVEL)/views/wcb_bank.lef
SPARES_BANK_FLOPS ?= spares/wcb_bank_spare_flops.txt
SPARES_TOP_FLOPS ?= spares/wcb_top_spare_flops.txt
SPARES_SCAN_BANK_WORK = $(SPARES_CHECKS)/$(SPARES_SCAN_BANK_LEVEL)
SPARES_SCAN_TOP_WORK = $(SPARES_CHECKS)/$(SPARES_SCAN_TOP_LEVEL)

.PHONY: check-scan-spares-bank check-scan-spares-top check-scan-spares-test
check-scan-spares-bank: $(CHECK_CELLS)
	$(call def_netlist,$(SPARES_SCAN_BANK_DEF),$(BANK_LEFS),$(SPARES_SCAN_BANK_WORK)/wcb_bank_scan.v)
	python3 scripts/check_scan_shift.py --netlist $(SPARES_SCAN_BANK_WORK)/wcb_bank_scan.v --top wcb_bank --chains 4 \
	  --clock clk_core --hold rst_sync_n=1 --models $(CHECK_CELLS) models/fakeregfile_64x64.sv \
	  --spare-flops $(SPARES_BANK_FLOPS) --sim '$(CHECK_SIM)' --work $(SPARES_SCAN_BANK_WORK)/scan_bank

check-scan-spares-top: $(CHECK_CELLS)
	$(call def_netlist,$(SPARES_SCAN_BANK_DEF),$(BANK_LEFS),$(SPARES_SCAN_TOP_WORK)/wcb_bank_scan.v)
	$(call def_netlist,$(SPARES_SCAN_TOP_DEF),$(CHECK_KIT_LEFS) $(KIT_DIR)/lef/fakeram_256x64.lef $(SPARES_SCAN_TOP_BANK_LEF),$(SPARES_SCAN_TOP_WORK)/wcb_top_scan.v)
	python3 scripts/check_scan_shift.py --netlist $(SPARES_SCAN_TOP_WORK)/wcb_top_scan.v $(SPARES_SCAN_TOP_WORK)/wcb_bank_scan.v \
	  --top wcb_top --chains 21 --clock clk_core clk_cfg --hold rst_core_n=1 rst_cfg_n=1 \
	  --models $(CHECK_CELLS) models/fakeregfile_64x64.sv models/fakeram_256x64.sv \
	  --spare-flops wcb_top=$(SPARES_TOP_FLOPS) wcb_bank=$(SPARES_BANK_FLOPS) --sim '$(CHECK_SIM)' --work $(SPARES_SCAN_TOP_WORK)/scan_top

# Two chains beside two listed spare flops: unused, then unused without the list, which leaves them on
# no chain, then with one spare flop's output driving an AND2
SCAN_SPARES_CHECK = python3 scripts/check_scan_shift.py --chains 2 --clock clk_core --hold rst_sync_n=1 \
  --models $(CHECK_CELLS) --sim '$(CHECK_SIM)'
SCAN_SPARES_UNUSED = $(SCAN_SPARES_CHECK) --netlist tests/cases/scan_spares_unused.v --top scan_spares_unused \
  --spare-flops tests/cases/scan_spare_flops.txt --work $(CHECKS)/scan_spares_unused
SCAN_SPARES_UNLISTED = $(SCAN_SPARES_CHECK) --netlist tests/cases/scan_spares_unused.v --top scan_spares_unused \
  --work $(CHECKS)/scan_spares_unlisted
SCAN_SPARES_TEST = $(SCAN_SPARES_CHECK) --netlist tests/cases/scan_spares_used.v --top scan_spares_used \
  --spare-flops tests/cases/scan_spare_flops.txt --work $(CHECKS)/scan_spares_test

check-scan-spares-test: $(CHECK_CELLS)
	$(call expect_pass,check-scan-spares-unused,$(SCAN_SPARES_UNUSED))
	$(call expect_failure,check-scan-spares-unlisted-test,$(SCAN_SPARES_UNLISTED),FAIL 2 scan flops are on no chain)
	$(call expect_failure,check-scan-spares-test,$(SCAN_SPARES_TEST),FAIL spare flop spare_1_flop of scan_spares_used: QN drives)

# Levels of release 1.4
# ==============================================================================

SPARES_TOP_MAX_UM := 20
SPARES_TOP_SPEC := spares/wcb_top.toml
SPARES_METAL_USED := spares/wcb_top_metal_used.txt

# The spare map of every level that carries spares. The metal-only ECO's levels list the spares it uses.
.PHONY: spares-map-checks
spares-map-checks:
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(SPARES_BANK_RESULTS)/6_final.def
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(BANK_ECO_RESULTS)/6_final.def SPARES_SPEC=$(SPARES_BANK_ECO_SPEC) \
	  SPARES_FLOPS=$(SPARES_BANK_ECO_FLOPS)
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(GRADE_BANK_RESULTS)/6_final.def SPARES_SPEC=$(SPARES_BANK_ECO_SPEC) \
	  SPARES_FLOPS=$(SPARES_BANK_ECO_FLOPS)
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(SPARES_TOP_RESULTS)/6_final.def SPARES_LEFS='$(TOP_LEFS)' \
	  SPARES_SPEC=$(SPARES_TOP_SPEC) SPARES_FLOPS=$(SPARES_TOP_FLOPS) SPARES_MAX_UM=$(SPARES_TOP_MAX_UM)
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(METAL_RESULTS)/6_final.def SPARES_LEFS='$(TOP_LEFS)' \
	  SPARES_SPEC=$(SPARES_TOP_SPEC) SPARES_FLOPS=$(SPARES_TOP_FLOPS) SPARES_MAX_UM=$(SPARES_TOP_MAX_UM) \
	  SPARES_USED=$(SPARES_METAL_USED)
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(TOP_BANK_ECO_RESULTS)/6_final.def SPARES_LEFS='$(TOP_LEFS)' \
	  SPARES_SPEC=$(SPARES_TOP_SPEC) SPARES_FLOPS=$(SPARES_TOP_FLOPS) SPARES_MAX_UM=$(SPARES_TOP_MAX_UM) \
	  SPARES_USED=$(SPARES_METAL_USED)
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(GRADE_TOP_RESULTS)/6_final.def SPARES_LEFS='$(TOP_LEFS)' \
	  SPARES_SPEC=$(SPARES_TOP_SPEC) SPARES_FLOPS=$(SPARES_TOP_FLOPS) SPARES_MAX_UM=$(SPARES_TOP_MAX_UM) \
	  SPARES_USED=$(SPARES_METAL_USED)

# The own checks of release 1.4's 900 MHz grade, the bank with spares and the top after the metal-only
# ECO, each with its sign-off's parasitics where flat timing reads them, and the scan shift and spare map
# of the top with spares too
METAL_CHECKS := $(BUILD)/checks-metal
METAL_CHECK_FILES = BANK_FINAL_DEF=$(SPARES_BANK_RESULTS)/6_final.def BANK_FINAL_NETLIST=$(SPARES_BANK_RESULTS)/6_final.v \
  BANK_FINAL_SPEF=$(SPARES_BANK_RESULTS)/6_final.spef TOP_FINAL_DEF=$(METAL_RESULTS)/6_final.def \
  TOP_FINAL_NETLIST=$(METAL_RESULTS)/6_final.v TOP_FINAL_SPEF=$(METAL_RESULTS)/6_final.spef \
  BANK_VT_LAYOUT=$(SPARES_BANK_RESULTS)/6_final.def TOP_VT_LAYOUT=$(METAL_RESULTS)/6_final.def \
  CHECK_BANK_VIEWS=$(SPARES_BANK_VIEWS) CHECK_TOP_BANK_VIEWS=$(SPARES_BANK_VIEWS) CHECK_TOP_BANK_LEF=$(SPARES_BANK_VIEWS)/wcb_bank.lef

.PHONY: metal-checks
metal-checks:
	$(MAKE) --no-print-directory check-vt-bank check-vt-top check-floorplan-top check-feeds check-reset-top-netlist \
	  check-clock-bank check-clock-top check-flat $(METAL_CHECK_FILES) TOP_NETLIST=$(METAL_NETLIST) \
	  FLAT_TOP_SPEF=$(METAL_SIGNOFF)/parasitics/{CORNER}.spef FLAT_BANK_SPEF=$(SPARES_BANK_SIGNOFF)/parasitics/{CORNER}.spef \
	  FEEDS_CONFIG=signoff/wcb_top_metal.toml CHECKS=$(METAL_CHECKS)
	$(MAKE) --no-print-directory check-scan-spares-bank check-scan-spares-top SPARES_SCAN_TOP_LEVEL=wcb_top_metal \
	  SPARES_CHECKS=$(METAL_CHECKS)
	$(MAKE) --no-print-directory check-scan-spares-top SPARES_SCAN_TOP_LEVEL=wcb_top_spares SPARES_CHECKS=$(METAL_CHECKS)
	$(MAKE) --no-print-directory spares-map-checks

# What the spares cost the 1 GHz grade: the bank and the top with spares timed at 1.000 ns with the
# grade's constraints and their own sign-off's parasitics, the top through the spare bank's views and
# flat with the spare bank, before the metal-only ECO. SPARES_GRADE_TOP names another routed top to compare.
SPARES_GRADE_CHECKS ?= $(BUILD)/checks-spares-1ghz
SPARES_GRADE_TOP ?= $(SPARES_TOP_RESULTS)
SPARES_GRADE_TOP_PARASITICS ?= $(SPARES_TOP_SIGNOFF)/parasitics
SPARES_GRADE_FILES = TOP_FINAL_NETLIST=$(SPARES_GRADE_TOP)/6_final.v TOP_FINAL_SPEF=$(SPARES_GRADE_TOP)/6_final.spef \
  BANK_FINAL_NETLIST=$(SPARES_BANK_RESULTS)/6_final.v CHECK_TOP_BANK_VIEWS=$(SPARES_BANK_VIEWS) \
  CHECK_TOP_SDC=$(GRADE_TOP_SDC) CHECK_TOP_SHIFT_SDC=$(GRADE_TOP_SHIFT_SDC)

.PHONY: spares-grade-start
spares-grade-start:
	$(MAKE) --no-print-directory worst-paths-bank BANK_FINAL_NETLIST=$(SPARES_BANK_RESULTS)/6_final.v \
	  BANK_SIGNOFF_PARASITICS=$(SPARES_BANK_SIGNOFF)/parasitics BANK_SDC=$(GRADE_BANK_SDC) BANK_SHIFT_SDC=$(GRADE_BANK_SHIFT_SDC) \
	  PATHS=$(SPARES_GRADE_CHECKS)/paths
	$(MAKE) --no-print-directory worst-paths-top $(SPARES_GRADE_FILES) TOP_SIGNOFF_PARASITICS=$(SPARES_GRADE_TOP_PARASITICS) \
	  TOP_SDC=$(GRADE_TOP_SDC) TOP_SHIFT_SDC=$(GRADE_TOP_SHIFT_SDC) PATHS=$(SPARES_GRADE_CHECKS)/paths
	$(MAKE) --no-print-directory check-clock-top check-flat $(SPARES_GRADE_FILES) \
	  FLAT_TOP_SPEF=$(SPARES_GRADE_TOP_PARASITICS)/{CORNER}.spef FLAT_BANK_SPEF=$(SPARES_BANK_SIGNOFF)/parasitics/{CORNER}.spef \
	  CHECKS=$(SPARES_GRADE_CHECKS) FLAT_WORK=$(SPARES_GRADE_CHECKS)/flat

# Levels of release 1.5
# ==============================================================================

# Clusters and spare flops of the repaired bank, as its spare stage reports them in spare_map.csv
SPARES_BANK_ECO_SPEC := spares/wcb_bank_eco.toml
SPARES_BANK_ECO_FLOPS := spares/wcb_bank_eco_spare_flops.txt

# The own checks of release 1.5's 900 MHz grade, the repaired bank and the top around it, as for release 1.4
BANK_ECO_CHECKS := $(BUILD)/checks-bank-eco
BANK_ECO_CHECK_FILES = BANK_FINAL_DEF=$(BANK_ECO_RESULTS)/6_final.def BANK_FINAL_NETLIST=$(BANK_ECO_RESULTS)/6_final.v \
  BANK_FINAL_SPEF=$(BANK_ECO_RESULTS)/6_final.spef TOP_FINAL_DEF=$(TOP_BANK_ECO_RESULTS)/6_final.def \
  TOP_FINAL_NETLIST=$(TOP_BANK_ECO_RESULTS)/6_final.v TOP_FINAL_SPEF=$(TOP_BANK_ECO_RESULTS)/6_final.spef \
  BANK_VT_LAYOUT=$(BANK_ECO_RESULTS)/6_final.def TOP_VT_LAYOUT=$(TOP_BANK_ECO_RESULTS)/6_final.def \
  CHECK_BANK_VIEWS=$(BANK_ECO_VIEWS) CHECK_TOP_BANK_VIEWS=$(BANK_ECO_VIEWS) CHECK_TOP_BANK_LEF=$(BANK_ECO_VIEWS)/wcb_bank.lef

.PHONY: bank-eco-checks
bank-eco-checks:
	$(MAKE) --no-print-directory check-vt-bank check-vt-top check-floorplan-top check-feeds check-reset-top-netlist \
	  check-clock-bank check-clock-top check-flat $(BANK_ECO_CHECK_FILES) TOP_NETLIST=$(METAL_NETLIST) \
	  RESET_BANK_NETLIST=$(BANK_ECO_NETLIST) FLAT_TOP_SPEF=$(TOP_BANK_ECO_SIGNOFF)/parasitics/{CORNER}.spef \
	  FLAT_BANK_SPEF=$(BANK_ECO_SIGNOFF)/parasitics/{CORNER}.spef FEEDS_CONFIG=signoff/wcb_top_bank_eco.toml CHECKS=$(BANK_ECO_CHECKS)
	$(MAKE) --no-print-directory check-scan-spares-bank check-scan-spares-top SPARES_SCAN_BANK_LEVEL=wcb_bank_eco \
	  SPARES_SCAN_TOP_LEVEL=wcb_top_bank_eco SPARES_BANK_FLOPS=$(SPARES_BANK_ECO_FLOPS) SPARES_CHECKS=$(BANK_ECO_CHECKS)
