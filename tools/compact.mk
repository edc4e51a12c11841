# Compact derivative with laypnr

# Fix the derivative's last violations by the ECO stage on its routed database
# The stage is the kit update's, on the derivative's database, settings and
# constraints; the updated kit it reads is the one that the derivative was built
# on. Setup is repaired to 15 ps, as for the grade, because the routed
# database's port reference pins lie a few ps from the mean that sign-off takes.
COMPACT_ECO_DIR := build/bvhb_compact/eco
COMPACT_ECO_NAME := bvhb_compact_eco
COMPACT_ECO := $(COMPACT_ECO_DIR)/$(COMPACT_ECO_NAME)
COMPACT_ECO_ARGS := VARIANT=compact ECO_DIR=$(COMPACT_ECO_DIR) ECO_KIT_DIR=build/eco/kit ECO_NAME=$(COMPACT_ECO_NAME) \
  ECO_CONFIG=flow/config_compact.mk SETUP_SLACK_MARGIN=15

.PHONY: compact-eco compact-classes
compact-eco:
	$(MAKE) --no-print-directory final VARIANT=compact
	$(MAKE) --no-print-directory eco $(COMPACT_ECO_ARGS)

# Class the derivative's endpoints, placed, routed and after its ECO
COMPACT_CLASSES_DIR := build/bvhb_compact/classes

compact-classes: $(FINAL_GDS)
	@test "$(VARIANT)" = compact || { echo "compact-classes: give VARIANT=compact" >&2; exit 1; }
	@test -f $(COMPACT_ECO).odb || { echo "compact-classes: run make compact-eco first" >&2; exit 1; }
	mkdir -p $(COMPACT_CLASSES_DIR)
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/grade_path_classes.tcl) RUN_LOG_NAME_STEM=classes_place \
	  CLASSES_ODB=$(ORFS_RESULTS)/3_place.odb CLASSES_SDC=$(abspath $(FLOW_CONSTRAINTS)) CLASSES_SPEF= \
	  CLASSES_REPORT=$(abspath $(COMPACT_CLASSES_DIR))/place.tsv > $(COMPACT_CLASSES_DIR)/place.log 2>&1 || { tail -20 $(COMPACT_CLASSES_DIR)/place.log; exit 1; }
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/grade_path_classes.tcl) RUN_LOG_NAME_STEM=classes_final \
	  CLASSES_ODB=$(ORFS_RESULTS)/6_final.odb CLASSES_SDC=$(abspath $(FLOW_CONSTRAINTS)) CLASSES_SPEF=$(ORFS_RESULTS)/6_final.spef \
	  CLASSES_REPORT=$(abspath $(COMPACT_CLASSES_DIR))/final.tsv > $(COMPACT_CLASSES_DIR)/final.log 2>&1 || { tail -20 $(COMPACT_CLASSES_DIR)/final.log; exit 1; }
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/grade_path_classes.tcl) RUN_LOG_NAME_STEM=classes_eco \
	  CLASSES_ODB=$(abspath $(COMPACT_ECO).odb) CLASSES_SDC=$(abspath $(FLOW_CONSTRAINTS)) \
	  CLASSES_SPEF=$(abspath $(COMPACT_ECO)_eco.spef) \
	  CLASSES_REPORT=$(abspath $(COMPACT_CLASSES_DIR))/eco.tsv > $(COMPACT_CLASSES_DIR)/eco.log 2>&1 || { tail -20 $(COMPACT_CLASSES_DIR)/eco.log; exit 1; }
	grep "^classes:" $(COMPACT_CLASSES_DIR)/place.log $(COMPACT_CLASSES_DIR)/final.log $(COMPACT_CLASSES_DIR)/eco.log
