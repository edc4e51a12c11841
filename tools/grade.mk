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
