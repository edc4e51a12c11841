# Revision C metal-only ECO on revision B, with laypnr

REVC_DIR ?= build/revc
REVC_NAME := bvhb_revc
REVC_THREADS ?= 4
REVC_TOP_LAYER ?= M5
REVC_START_ODB := $(REVB_DIR)/$(REVB_NAME).odb
REVC_START_SDC := $(REVB_DIR)/$(REVB_NAME).sdc
REVC_SYNTH := build/bvhb_revc/synth/bvhb.v
REVC_PLAN := $(REVC_DIR)/plan.tcl
REVC_PLAN_REPORT := $(REVC_DIR)/plan.tsv
REVC_REPORT := $(REVC_DIR)/$(REVC_NAME)_report.tsv
REVC_DEF := $(REVC_DIR)/$(REVC_NAME).def
REVC_NETLIST := $(REVC_DIR)/$(REVC_NAME).v
REVC_GDS := $(REVC_DIR)/$(REVC_NAME).gds
REVC_ODB := $(REVC_DIR)/$(REVC_NAME).odb
REVC_RESULTS := $(REVC_DIR)/orfs/results/asap7/bvhb/revc
REVC_LIBERTY = $(sort $(wildcard build/bvhb_revc/synth/lib/asap7sc7p5t_*.lib))
REVC_PLAN_ARGS = $(REVB_NETLIST) $(REVB_DEF) $(REVC_SYNTH)

# Plan the gates on revision B's routed netlist, evaluated against revision C's synthesis
.PHONY: revc-synth
revc-synth:
	$(MAKE) --no-print-directory synth VARIANT=revc

$(REVC_DIR)/plan_inputs.sha256: FORCE revc-synth $(REVB_DEF) $(REVB_NETLIST)
	$(call content_hash,$@,scripts/revc_plan.py scripts/revb_patch.py $(REVC_PLAN_ARGS),)

$(REVC_PLAN): $(REVC_DIR)/plan_inputs.sha256
	$(PYTHON) scripts/revc_plan.py $(REVC_PLAN_ARGS) $@.new --report $(REVC_PLAN_REPORT) \
	  $(addprefix --liberty ,$(REVC_LIBERTY)) | tee $(REVC_DIR)/plan.log
	mv $@.new $@

# Show that the evaluation refuses the known wrong plans
# The clear on the last gates alone, the clear on the enable that LATENCY shares, and
# bit 0 without the completion on the clear edge.
.PHONY: revc-plan revc-plan-selftest
revc-plan: $(REVC_PLAN)
revc-plan-selftest: $(REVC_PLAN)
	@mkdir -p $(REVC_DIR)/selftest
	@for broken in last_gates_only shared_enable no_first_bit; do \
	  if $(PYTHON) scripts/revc_plan.py $(REVC_PLAN_ARGS) $(REVC_DIR)/selftest/$$broken.tcl \
	      --report $(REVC_DIR)/selftest/$$broken.tsv --break-plan $$broken $(addprefix --liberty ,$(REVC_LIBERTY)) \
	      > $(REVC_DIR)/selftest/$$broken.log 2>&1; then \
	    echo "revc-plan-selftest: FAIL, the plan $$broken passed"; exit 1; fi; \
	  grep -q "^revc-plan: FAIL, the planned gate list gives .* mismatches; no wire is drawn" $(REVC_DIR)/selftest/$$broken.log || \
	    { tail -n 5 $(REVC_DIR)/selftest/$$broken.log; echo "revc-plan-selftest: FAIL, $$broken failed for another reason"; exit 1; }; \
	  test ! -f $(REVC_DIR)/selftest/$$broken.tcl || { echo "revc-plan-selftest: FAIL, $$broken wrote a plan"; exit 1; }; \
	  echo "revc-plan-selftest: $$broken refused, $$(grep '^revc-plan: mismatches by kind' $(REVC_DIR)/selftest/$$broken.log)"; \
	done
	@grep -q "^revc-plan: case clear from 0x00000008, completion 0: next 0x00000008" $(REVC_DIR)/selftest/last_gates_only.log || \
	  { echo "revc-plan-selftest: FAIL, the last-gate plan did not show CHUNKS = 8 kept at 8"; exit 1; }
	@grep -q "'LATENCY'" $(REVC_DIR)/selftest/shared_enable.log || \
	  { echo "revc-plan-selftest: FAIL, the shared-enable plan did not change LATENCY"; exit 1; }
	@echo "revc-plan-selftest: PASS, three wrong plans refused before any wire"

# The flow on the kit update's platform copy, in the ECO's own work folder
REVC_ORFS_WORK = $(abspath $(REVC_DIR))/orfs
REVC_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(REVC_ORFS_WORK) FLOW_VARIANT=revc \
  OPENROAD_EXE=$(LAYPNR) PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) NUM_CORES=$(REVC_THREADS)

# Run the change on revision B's database, then stream its GDS
$(REVC_DIR)/inputs.sha256: FORCE $(REVC_PLAN) $(ECO_KIT) $(REVB_DEF)
	$(call content_hash,$@,$(REVC_START_ODB) $(REVC_START_SDC) $(REVC_PLAN) flow/revc.tcl flow/config.mk,$(LAYPNR_VERSION) threads=$(REVC_THREADS) top=$(REVC_TOP_LAYER))

$(REVC_REPORT): $(REVC_DIR)/inputs.sha256
	@test -f $(REVC_START_ODB) || { echo "revc: no revision B database $(REVC_START_ODB); make revb first" >&2; exit 1; }
	@echo "revc: laypnr on $(REVC_START_ODB), $(REVC_THREADS) threads"
	rm -rf $(REVC_DIR)/orfs $(REVC_REPORT) $(REVC_GDS)
	$(REVC_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/revc.tcl) RUN_LOG_NAME_STEM=revc \
	  REVC_START_ODB=$(abspath $(REVC_START_ODB)) REVC_START_SDC=$(abspath $(REVC_START_SDC)) \
	  REVC_PLAN=$(abspath $(REVC_PLAN)) REVC_DIR=$(abspath $(REVC_DIR)) REVC_NAME=$(REVC_NAME) \
	  REVC_TOP_LAYER=$(REVC_TOP_LAYER)
	cp $(REVC_DIR)/orfs/logs/asap7/bvhb/revc/revc.log $(REVC_DIR)/revc.log
	@test -f $(REVC_REPORT) || { echo "revc: no report written, see $(REVC_DIR)/revc.log" >&2; exit 1; }
	cat $(REVC_REPORT)

$(REVC_DEF) $(REVC_NETLIST) $(REVC_ODB): $(REVC_REPORT)
	@test -f $@ || { echo "revc: $@ was not written" >&2; exit 1; }

# Layers whose shapes changed, the masks that a metal-only change remakes
REVC_LAYERS := $(REVC_DIR)/$(REVC_NAME)_layers.tsv
REVC_NETS := $(REVC_DIR)/$(REVC_NAME)_nets.tsv
$(REVC_LAYERS): $(REVC_REPORT) scripts/revc_layers.py
	awk -F '\t' 'NR > 1 {print $$1}' $(REVC_DIR)/$(REVC_NAME)_changes.tsv | sed 's/\\//g' > $(REVC_DIR)/touched.txt
	$(PYTHON) scripts/revc_layers.py $(REVB_DEF) $(REVC_DEF) --tech-lef $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --layers $@.new --nets $(REVC_NETS) --expect-nets $(REVC_DIR)/touched.txt
	mv $@.new $@
	cat $@

$(REVC_GDS): $(REVC_REPORT) $(REVC_LAYERS)
	mkdir -p $(REVC_RESULTS)
	cp $(REVC_DEF) $(REVC_RESULTS)/6_final.def
	$(REVC_ORFS_MAKE) do-gds
	cp $(REVC_RESULTS)/6_final.gds $@

.PHONY: revc
revc: $(REVC_GDS)

# Picture of the used spares and changed nets, drawn with OpenROAD from the DEF
REVC_IMAGE_OUT ?= build/revc/images/revc.png
REVC_IMAGE_MARGIN_UM ?= 20

.PHONY: revc-image
revc-image:
	@for file in $(REVC_DEF) $(REVC_DIR)/$(REVC_NAME)_spares.tsv $(REVC_NETS); do \
	  test -f $$file || { echo "revc-image: no $$file, run make revc first" >&2; exit 1; }; done
	mkdir -p $(dir $(REVC_IMAGE_OUT))
	rm -f $(REVC_IMAGE_OUT)
	cd $(dir $(REVC_IMAGE_OUT)) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  REVC_IMAGE_DEF=$(abspath $(REVC_DEF)) REVC_IMAGE_SPARES=$(abspath $(REVC_DIR)/$(REVC_NAME)_spares.tsv) \
	  REVC_IMAGE_NETS=$(abspath $(REVC_NETS)) REVC_IMAGE_OUT=$(abspath $(REVC_IMAGE_OUT)) \
	  REVC_IMAGE_MARGIN_UM=$(REVC_IMAGE_MARGIN_UM) \
	  timeout 600 $(OPENROAD) -exit -no_splash -threads $(IMAGE_THREADS) $(abspath flow/revc_image.tcl) < /dev/null
	@test -s $(REVC_IMAGE_OUT) || { echo "revc-image: no picture written" >&2; exit 1; }
	convert $(REVC_IMAGE_OUT) -colors 32 $(REVC_IMAGE_OUT)

# Slack of the new paths with sign-off's parasitics, one corner a session
# Each corner's SPEF comes from the sign-off run named by REVC_SIGNOFF_OUT.
REVC_SIGNOFF_OUT ?= build/signoff/bvhb_revc
REVC_NEW_PATHS_DIR := build/revc_new_paths

.PHONY: revc-new-paths
revc-new-paths:
	@for corner in SS FF; do test -f $(REVC_SIGNOFF_OUT)/parasitics/$$corner.spef || \
	  { echo "revc-new-paths: FAIL, no $(REVC_SIGNOFF_OUT)/parasitics/$$corner.spef; run revision C's sign-off" >&2; exit 1; }; done
	mkdir -p $(REVC_NEW_PATHS_DIR)
	@for pair in slow:SS fast:FF; do corner=$${pair%%:*}; spef=$${pair##*:}; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	    WORK_HOME=$(abspath $(REVC_NEW_PATHS_DIR))/orfs_$$corner FLOW_VARIANT=revc OPENROAD_EXE=$(LAYPNR) \
	    PLATFORM_DIR=$(abspath $(ECO_PLATFORM)) NUM_CORES=2 \
	    run RUN_SCRIPT=$(abspath flow/report_new_paths.tcl) RUN_LOG_NAME_STEM=new_paths_$$corner \
	    NEW_PATHS_CORNER=$$corner NEW_PATHS_ODB=$(abspath $(REVC_ODB)) NEW_PATHS_SDC=$(abspath constraints/bvhb_func.sdc) \
	    NEW_PATHS_SPEF=$(abspath $(REVC_SIGNOFF_OUT))/parasitics/$$spef.spef NEW_PATHS_PATTERN='revc_*' \
	    NEW_PATHS_TABLE=$(abspath $(REVC_NEW_PATHS_DIR))/$$spef.tsv NEW_PATHS_REPORT=$(abspath $(REVC_NEW_PATHS_DIR))/$$spef.rpt \
	    > $(REVC_NEW_PATHS_DIR)/$$spef.log 2>&1 || { tail -n 20 $(REVC_NEW_PATHS_DIR)/$$spef.log; exit 1; }; \
	  grep "^new-paths:" $(REVC_NEW_PATHS_DIR)/$$spef.log; done

# Show that the layer comparison refuses a moved cell and changed power wiring
# It reads the results and never starts the ECO, like the other checks of a sign-off lane.
REVC_LAYERS_SELFTEST_DIR := $(REVC_DIR)/layers_selftest

.PHONY: revc-layers-selftest
revc-layers-selftest:
	@for file in $(REVB_DEF) $(REVC_DEF); do test -f $$file || { echo "revc-layers-selftest: FAIL, no $$file"; exit 1; }; done
	mkdir -p $(REVC_LAYERS_SELFTEST_DIR)
	sed '0,/^    - spare_merge_0_xor2_0 \(.*\) + PLACED ( \([0-9]*\) /s//    - spare_merge_0_xor2_0 \1 + PLACED ( 1\2 /' $(REVC_DEF) \
	  > $(REVC_LAYERS_SELFTEST_DIR)/moved_cell.def
	sed '0,/^      NEW M9 \([0-9]*\) /s//      NEW M8 \1 /' $(REVC_DEF) > $(REVC_LAYERS_SELFTEST_DIR)/power_changed.def
	@for case in moved_cell:cells power_changed:power; do name=$${case%%:*}; reason=$${case##*:}; \
	  if cmp -s $(REVC_DEF) $(REVC_LAYERS_SELFTEST_DIR)/$$name.def; then \
	    echo "revc-layers-selftest: FAIL, the $$name case is not changed"; exit 1; fi; \
	  if $(PYTHON) scripts/revc_layers.py $(REVB_DEF) $(REVC_LAYERS_SELFTEST_DIR)/$$name.def \
	      --tech-lef $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef --layers $(REVC_LAYERS_SELFTEST_DIR)/$$name.tsv \
	      --nets $(REVC_LAYERS_SELFTEST_DIR)/$$name.nets.tsv > $(REVC_LAYERS_SELFTEST_DIR)/$$name.log 2>&1; then \
	    echo "revc-layers-selftest: FAIL, the $$name case passed"; exit 1; fi; \
	  grep -q "^revc-layers: FAIL, .*$$reason" $(REVC_LAYERS_SELFTEST_DIR)/$$name.log || \
	    { tail -n 3 $(REVC_LAYERS_SELFTEST_DIR)/$$name.log; echo "revc-layers-selftest: FAIL, $$name failed for another reason"; exit 1; }; \
	  echo "revc-layers-selftest: $$name refused, $$(tail -n 1 $(REVC_LAYERS_SELFTEST_DIR)/$$name.log)"; done
	@echo "revc-layers-selftest: PASS, a moved spare and changed power wiring were refused"
