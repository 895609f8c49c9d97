# ===========================================================================
# power.mk : workload power by class
# ===========================================================================

# Stepping A's release database by default. POWER_LEVEL names another
# level's build folder and sign-off folder (rmsc_b, rmsc_c).
POWER_LEVEL      ?= $(TOP)
POWER_ODB        ?= build/$(POWER_LEVEL)/final/$(TOP).odb
POWER_SPEF       ?= build/$(POWER_LEVEL)/final/$(TOP).spef
POWER_ACTIVITY   ?= build/signoff/$(POWER_LEVEL)/activity/activity.tcl
POWER_SDC        ?= constraints/$(POWER_LEVEL)_func.sdc
POWER_REPORT_DIR ?= build/$(POWER_LEVEL)/reports
POWER_LOG_DIR    ?= build/$(POWER_LEVEL)/logs
POWER_THREADS    := 1

.PHONY: power-breakdown test-power-breakdown

# power_breakdown(activity, name): one command line, with the report and log named
define power_breakdown
POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(1) POWER_SDC=$(POWER_SDC) \
	  POWER_REPORT=$(POWER_REPORT_DIR)/$(2).rpt TYP_CELL_LIB="$(TYP_CELL_LIB)" TYP_MACRO_LIBS="$(TYP_MACRO_LIBS)" \
	  openroad -no_init -exit -threads $(POWER_THREADS) -log $(POWER_LOG_DIR)/$(2).log scripts/power_breakdown.tcl
endef

# The activity is sign-off's workload run, written by the level's
# sign-off, which make does not build
power-breakdown: $(POWER_ODB) $(POWER_SPEF)
	@mkdir -p $(POWER_REPORT_DIR) $(POWER_LOG_DIR)
	$(call power_breakdown,$(POWER_ACTIVITY),power_breakdown)

# The script must stop on a missing activity file and say so. Its report
# and log have names of their own, so that the real run keeps its own.
test-power-breakdown: $(POWER_ODB) $(POWER_SPEF)
	@mkdir -p $(POWER_REPORT_DIR) $(POWER_LOG_DIR)
	rm -f $(POWER_REPORT_DIR)/power_breakdown_test.rpt $(POWER_REPORT_DIR)/missing_activity.tcl
	! $(call power_breakdown,$(POWER_REPORT_DIR)/missing_activity.tcl,power_breakdown_test)
	grep "activity file $(POWER_REPORT_DIR)/missing_activity.tcl is missing or unreadable" \
	  $(POWER_LOG_DIR)/power_breakdown_test.log
	test ! -e $(POWER_REPORT_DIR)/power_breakdown_test.rpt
