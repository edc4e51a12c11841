# 1,200 MHz grade with laypnr

# Class the failing endpoints of the released ECO database at the grade's period
# The ECO database already has the updated kit, so it is timed with the grade's
# constraints and its own extracted wires.
GRADE_START_DIR := build/bvhb_1200/start

.PHONY: grade-start
grade-start:
	@test -z "$(GRADE)" || { echo "grade-start: times the released ECO database, run it without GRADE" >&2; exit 1; }
	@test -f $(ECO_DIR)/$(ECO_NAME).odb || { echo "grade-start: no ECO database, run make eco first" >&2; exit 1; }
	mkdir -p $(GRADE_START_DIR)
	$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/grade_path_classes.tcl) RUN_LOG_NAME_STEM=grade_start \
	  CLASSES_ODB=$(abspath $(ECO_DIR)/$(ECO_NAME).odb) CLASSES_SDC=$(abspath constraints/bvhb_1200/bvhb_1200.sdc) \
	  CLASSES_SPEF=$(abspath $(ECO_DIR)/$(ECO_NAME)_eco.spef) CLASSES_REPORT=$(abspath $(GRADE_START_DIR))/classes.tsv \
	  > $(GRADE_START_DIR)/classes.log 2>&1 || { tail -20 $(GRADE_START_DIR)/classes.log; exit 1; }
	grep "^classes:" $(GRADE_START_DIR)/classes.log

# Class the failing endpoints of the grade, placed, routed and after its ECO
GRADE_CLASSES_DIR := build/bvhb_1200/classes

.PHONY: grade-classes
grade-classes: $(FINAL_GDS)
	@test -f $(GRADE_ECO_DIR)/$(GRADE_ECO_NAME).odb || { echo "grade-classes: run make grade-eco first" >&2; exit 1; }
	@test "$(GRADE)" = 1200 || { echo "grade-classes: give GRADE=1200" >&2; exit 1; }
	mkdir -p $(GRADE_CLASSES_DIR)
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/grade_path_classes.tcl) RUN_LOG_NAME_STEM=classes_place \
	  CLASSES_ODB=$(ORFS_RESULTS)/3_place.odb CLASSES_SDC=$(abspath $(FLOW_CONSTRAINTS)) CLASSES_SPEF= \
	  CLASSES_REPORT=$(abspath $(GRADE_CLASSES_DIR))/place.tsv > $(GRADE_CLASSES_DIR)/place.log 2>&1 || { tail -20 $(GRADE_CLASSES_DIR)/place.log; exit 1; }
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/grade_path_classes.tcl) RUN_LOG_NAME_STEM=classes_final \
	  CLASSES_ODB=$(ORFS_RESULTS)/6_final.odb CLASSES_SDC=$(abspath $(FLOW_CONSTRAINTS)) CLASSES_SPEF=$(ORFS_RESULTS)/6_final.spef \
	  CLASSES_REPORT=$(abspath $(GRADE_CLASSES_DIR))/final.tsv > $(GRADE_CLASSES_DIR)/final.log 2>&1 || { tail -20 $(GRADE_CLASSES_DIR)/final.log; exit 1; }
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/grade_path_classes.tcl) RUN_LOG_NAME_STEM=classes_eco \
	  CLASSES_ODB=$(abspath $(GRADE_ECO_DIR)/$(GRADE_ECO_NAME).odb) CLASSES_SDC=$(abspath $(FLOW_CONSTRAINTS)) \
	  CLASSES_SPEF=$(abspath $(GRADE_ECO_DIR)/$(GRADE_ECO_NAME)_eco.spef) \
	  CLASSES_REPORT=$(abspath $(GRADE_CLASSES_DIR))/eco.tsv > $(GRADE_CLASSES_DIR)/eco.log 2>&1 || { tail -20 $(GRADE_CLASSES_DIR)/eco.log; exit 1; }
	grep "^classes:" $(GRADE_CLASSES_DIR)/place.log $(GRADE_CLASSES_DIR)/final.log $(GRADE_CLASSES_DIR)/eco.log

# Fix the grade's last violations by the ECO stage on its routed database
# The stage is the kit update's, on the grade's database, settings and constraints;
# the updated kit it reads is the one that the grade was built on. The routed
# database's constraints keep the port reference pins chosen when the tree was
# built, which lie up to 7 ps from the mean that sign-off takes, so setup is
# repaired to 15 ps.
GRADE_ECO_DIR := build/bvhb_1200/eco
GRADE_ECO_NAME := bvhb_1200_eco
GRADE_ECO_ARGS := GRADE=1200 ECO_DIR=$(GRADE_ECO_DIR) ECO_KIT_DIR=build/eco/kit ECO_NAME=$(GRADE_ECO_NAME) \
  ECO_CONFIG=flow/config_1200.mk SETUP_SLACK_MARGIN=15

.PHONY: grade-eco
grade-eco:
	$(MAKE) --no-print-directory final GRADE=1200
	$(MAKE) --no-print-directory eco $(GRADE_ECO_ARGS)
