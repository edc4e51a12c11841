# Amritsar-BVHB build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

DESIGN := bvhb

# Level of the build: the released block, the 1,200 MHz grade (VARIANT=1200, or
# GRADE=1200), the compact derivative (VARIANT=compact), the synthesis of
# revision B or C (VARIANT=revb, revc), the full-mask revision D (VARIANT=revd) or
# the derivative bvhb_512 (VARIANT=512), each in folders of its own
GRADE ?=
VARIANT ?= $(GRADE)
ifneq ($(filter-out 1200 compact revb revc revd 512,$(VARIANT)),)
$(error VARIANT is empty, 1200, compact, revb, revc, revd or 512, not '$(VARIANT)')
endif
LEVEL := $(DESIGN)$(if $(VARIANT),_$(VARIANT))
BUILD_DIR := build/$(LEVEL)
THREADS ?= 4
PYTHON ?= python3

# RTL sources in compile order
# Revisions B, C and D read the patched copies that their design files in eco/ list,
# and the derivative bvhb_512 those of d512/design.json.
DESIGN_FILE := $(if $(filter revb revc revd,$(VARIANT)),eco/$(VARIANT)_design.json,$(if $(filter 512,$(VARIANT)),d512/design.json,design.json))
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

# Revision B sources: copies of rtl/ and tb/ with the patches of eco/ applied
REVB_SOURCE_DIR := build/revb_sources
REVB_RTL_STAMP := $(REVB_SOURCE_DIR)/rtl.log
REVB_TB_STAMP := $(REVB_SOURCE_DIR)/tb.log

$(REVB_SOURCE_DIR)/rtl_inputs.sha256: FORCE
	$(call content_hash,$@,$(sort $(wildcard rtl/*.sv)) eco/revb_rtl.patch,)

$(REVB_RTL_STAMP): $(REVB_SOURCE_DIR)/rtl_inputs.sha256
	rm -rf $(REVB_SOURCE_DIR)/rtl
	cp -r rtl $(REVB_SOURCE_DIR)/rtl
	patch -p1 --no-backup-if-mismatch -d $(REVB_SOURCE_DIR) < eco/revb_rtl.patch | tee $@.new
	mv $@.new $@

$(REVB_SOURCE_DIR)/tb_inputs.sha256: FORCE
	$(call content_hash,$@,tb/bvhb_tb.sv eco/revb_tb.patch,)

$(REVB_TB_STAMP): $(REVB_SOURCE_DIR)/tb_inputs.sha256
	rm -rf $(REVB_SOURCE_DIR)/tb
	mkdir -p $(REVB_SOURCE_DIR)/tb
	cp tb/bvhb_tb.sv $(REVB_SOURCE_DIR)/tb/
	patch -p1 --no-backup-if-mismatch -d $(REVB_SOURCE_DIR) < eco/revb_tb.patch | tee $@.new
	mv $@.new $@

.PHONY: revb-sources
revb-sources: $(REVB_RTL_STAMP) $(REVB_TB_STAMP)

# Revision C sources: revision B's copies with the revision C patches applied after
REVC_SOURCE_DIR := build/revc_sources
REVC_RTL_STAMP := $(REVC_SOURCE_DIR)/rtl.log
REVC_TB_STAMP := $(REVC_SOURCE_DIR)/tb.log

$(REVC_SOURCE_DIR)/rtl_inputs.sha256: FORCE
	$(call content_hash,$@,$(sort $(wildcard rtl/*.sv)) eco/revb_rtl.patch eco/revc_rtl.patch,)

$(REVC_RTL_STAMP): $(REVC_SOURCE_DIR)/rtl_inputs.sha256
	rm -rf $(REVC_SOURCE_DIR)/rtl
	cp -r rtl $(REVC_SOURCE_DIR)/rtl
	patch -p1 --no-backup-if-mismatch -d $(REVC_SOURCE_DIR) < eco/revb_rtl.patch | tee $@.new
	patch -p1 --no-backup-if-mismatch -d $(REVC_SOURCE_DIR) < eco/revc_rtl.patch | tee -a $@.new
	mv $@.new $@

$(REVC_SOURCE_DIR)/tb_inputs.sha256: FORCE
	$(call content_hash,$@,tb/bvhb_tb.sv eco/revb_tb.patch eco/revc_tb.patch,)

$(REVC_TB_STAMP): $(REVC_SOURCE_DIR)/tb_inputs.sha256
	rm -rf $(REVC_SOURCE_DIR)/tb
	mkdir -p $(REVC_SOURCE_DIR)/tb
	cp tb/bvhb_tb.sv $(REVC_SOURCE_DIR)/tb/
	patch -p1 --no-backup-if-mismatch -d $(REVC_SOURCE_DIR) < eco/revb_tb.patch | tee $@.new
	patch -p1 --no-backup-if-mismatch -d $(REVC_SOURCE_DIR) < eco/revc_tb.patch | tee -a $@.new
	mv $@.new $@

.PHONY: revc-sources revc-rtl
revc-rtl: $(REVC_RTL_STAMP)
revc-sources: $(REVC_RTL_STAMP) $(REVC_TB_STAMP)

# Revision D sources: revision C's copies with the revision D patches applied after
REVD_SOURCE_DIR := build/revd_sources
REVD_RTL_STAMP := $(REVD_SOURCE_DIR)/rtl.log
REVD_TB_STAMP := $(REVD_SOURCE_DIR)/tb.log

$(REVD_SOURCE_DIR)/rtl_inputs.sha256: FORCE
	$(call content_hash,$@,$(sort $(wildcard rtl/*.sv)) eco/revb_rtl.patch eco/revc_rtl.patch eco/revd_rtl.patch eco/revd_fix_rtl.patch,)

$(REVD_RTL_STAMP): $(REVD_SOURCE_DIR)/rtl_inputs.sha256
	rm -rf $(REVD_SOURCE_DIR)/rtl
	cp -r rtl $(REVD_SOURCE_DIR)/rtl
	patch -p1 --no-backup-if-mismatch -d $(REVD_SOURCE_DIR) < eco/revb_rtl.patch | tee $@.new
	patch -p1 --no-backup-if-mismatch -d $(REVD_SOURCE_DIR) < eco/revc_rtl.patch | tee -a $@.new
	patch -p1 --no-backup-if-mismatch -d $(REVD_SOURCE_DIR) < eco/revd_rtl.patch | tee -a $@.new
	patch -p1 --no-backup-if-mismatch -d $(REVD_SOURCE_DIR) < eco/revd_fix_rtl.patch | tee -a $@.new
	mv $@.new $@

$(REVD_SOURCE_DIR)/tb_inputs.sha256: FORCE
	$(call content_hash,$@,tb/bvhb_tb.sv eco/revb_tb.patch eco/revc_tb.patch eco/revd_tb.patch eco/revd_fix_tb.patch,)

$(REVD_TB_STAMP): $(REVD_SOURCE_DIR)/tb_inputs.sha256
	rm -rf $(REVD_SOURCE_DIR)/tb
	mkdir -p $(REVD_SOURCE_DIR)/tb
	cp tb/bvhb_tb.sv $(REVD_SOURCE_DIR)/tb/
	patch -p1 --no-backup-if-mismatch -d $(REVD_SOURCE_DIR) < eco/revb_tb.patch | tee $@.new
	patch -p1 --no-backup-if-mismatch -d $(REVD_SOURCE_DIR) < eco/revc_tb.patch | tee -a $@.new
	patch -p1 --no-backup-if-mismatch -d $(REVD_SOURCE_DIR) < eco/revd_tb.patch | tee -a $@.new
	patch -p1 --no-backup-if-mismatch -d $(REVD_SOURCE_DIR) < eco/revd_fix_tb.patch | tee -a $@.new
	mv $@.new $@

.PHONY: revd-sources revd-rtl
revd-rtl: $(REVD_RTL_STAMP)
revd-sources: $(REVD_RTL_STAMP) $(REVD_TB_STAMP)

# Derivative bvhb_512 sources: revision D's copies with the derivative's patches applied after
# The derivative is not an ECO, so its patches stand in d512/; the bench patch also
# adds the behavioural models of the derivative's two macros.
D512_SOURCE_DIR := build/d512_sources
D512_RTL_STAMP := $(D512_SOURCE_DIR)/rtl.log
D512_TB_STAMP := $(D512_SOURCE_DIR)/tb.log

$(D512_SOURCE_DIR)/rtl_inputs.sha256: FORCE
	$(call content_hash,$@,$(sort $(wildcard rtl/*.sv)) eco/revb_rtl.patch eco/revc_rtl.patch eco/revd_rtl.patch eco/revd_fix_rtl.patch d512/rtl.patch,)

$(D512_RTL_STAMP): $(D512_SOURCE_DIR)/rtl_inputs.sha256
	rm -rf $(D512_SOURCE_DIR)/rtl
	cp -r rtl $(D512_SOURCE_DIR)/rtl
	patch -p1 --no-backup-if-mismatch -d $(D512_SOURCE_DIR) < eco/revb_rtl.patch | tee $@.new
	patch -p1 --no-backup-if-mismatch -d $(D512_SOURCE_DIR) < eco/revc_rtl.patch | tee -a $@.new
	patch -p1 --no-backup-if-mismatch -d $(D512_SOURCE_DIR) < eco/revd_rtl.patch | tee -a $@.new
	patch -p1 --no-backup-if-mismatch -d $(D512_SOURCE_DIR) < eco/revd_fix_rtl.patch | tee -a $@.new
	patch -p1 --no-backup-if-mismatch -d $(D512_SOURCE_DIR) < d512/rtl.patch | tee -a $@.new
	mv $@.new $@

$(D512_SOURCE_DIR)/tb_inputs.sha256: FORCE
	$(call content_hash,$@,tb/bvhb_tb.sv eco/revb_tb.patch eco/revc_tb.patch eco/revd_tb.patch eco/revd_fix_tb.patch d512/tb.patch,)

$(D512_TB_STAMP): $(D512_SOURCE_DIR)/tb_inputs.sha256
	rm -rf $(D512_SOURCE_DIR)/tb
	mkdir -p $(D512_SOURCE_DIR)/tb
	cp tb/bvhb_tb.sv $(D512_SOURCE_DIR)/tb/
	patch -p1 --no-backup-if-mismatch -d $(D512_SOURCE_DIR) < eco/revb_tb.patch | tee $@.new
	patch -p1 --no-backup-if-mismatch -d $(D512_SOURCE_DIR) < eco/revc_tb.patch | tee -a $@.new
	patch -p1 --no-backup-if-mismatch -d $(D512_SOURCE_DIR) < eco/revd_tb.patch | tee -a $@.new
	patch -p1 --no-backup-if-mismatch -d $(D512_SOURCE_DIR) < eco/revd_fix_tb.patch | tee -a $@.new
	patch -p1 --no-backup-if-mismatch -d $(D512_SOURCE_DIR) < d512/tb.patch | tee -a $@.new
	mv $@.new $@

.PHONY: d512-sources d512-rtl
d512-rtl: $(D512_RTL_STAMP)
d512-sources: $(D512_RTL_STAMP) $(D512_TB_STAMP)

# Liberty of the slow corner
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_SOURCE_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := $(if $(filter 512,$(VARIANT)),fakeram7_64x256 fakeram_256x128,fakeram7_128x64 fakeram_256x64)

# Write a hash of the content of $(2), and of the words in $(3), to $(1)
# The file keeps its date while the hash stays the same, so a result that
# depends on it is redone only when the content of an input changes. Paths are
# written relative to the checkout, so that a build folder moved to another
# checkout keeps its stages, and each call writes its own temporary file, since
# the lanes of make signoff can hash the same stage at once.
define content_hash
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2) | sed 's| $(CURDIR)/| |'; echo '$(3)'; } > $$new; \
	  if cmp -s $$new $(1); then rm -f $$new; else mv -f $$new $(1); echo "hash: $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

include $(sort $(wildcard tools/*.mk))

# Count banned cells in the synthesized netlist
# The frozen design may hold SLVT sequential cells, which the kit update swaps.
# The grade and the compact derivative are built on the updated kit, so they may hold none.
.PHONY: banned-cells banned-cells-selftest
BANNED_NETLIST ?= $(BUILD_DIR)/synth/bvhb.v
BANNED_ALLOW ?= $(if $(VARIANT),,--allow slvt_sequential)
banned-cells: $(BANNED_NETLIST)
	$(PYTHON) scripts/count_banned_cells.py $(BANNED_ALLOW) $<

# Show that the count fails on a netlist with banned cells
banned-cells-selftest:
	@if $(PYTHON) scripts/count_banned_cells.py tests/cases/banned_cells.v; then \
	  echo "banned-cells-selftest: FAIL, tests/cases/banned_cells.v passed"; exit 1; \
	else echo "banned-cells-selftest: PASS, tests/cases/banned_cells.v was refused"; fi

# Check the SLVT share of the placed design, once the check has refused a netlist over the limit
VT_SHARE_DESIGN ?= $(PLACE_DEF)

.PHONY: vt-share
vt-share: $(VT_SHARE_DESIGN)
	@result=$$($(PYTHON) scripts/check_vt_share.py tests/cases/vt_share_over.v || true); \
	if echo "$$result" | grep -q "FAIL, SLVT"; then echo "vt-share: tests/cases/vt_share_over.v refused as it must"; \
	else echo "$$result"; echo "vt-share: FAIL, tests/cases/vt_share_over.v was not refused for its SLVT share"; exit 1; fi
	$(PYTHON) scripts/check_vt_share.py $<

# Show that the floorplan check fails on a placed layout with a turned macro and a pin on the wrong edge
.PHONY: floorplan-check-selftest
floorplan-check-selftest: $(PLACE_DEF)
	@mkdir -p $(BUILD_DIR)/selftest
	sed -E -e '/^ *- u_buffer_a\.u_bank0\.u_macro fakeram7_128x64 /s/\) FN ;/) N ;/' $(PLACE_DEF) > $(BUILD_DIR)/selftest/turned_macro.def
	@if cmp -s $(PLACE_DEF) $(BUILD_DIR)/selftest/turned_macro.def; then echo "floorplan-check-selftest: FAIL, no macro was turned"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --floorplan $(FLOORPLAN_DEF) $(BUILD_DIR)/selftest/turned_macro.def > $(BUILD_DIR)/selftest/turned_macro.log 2>&1; then \
	  echo "floorplan-check-selftest: FAIL, a turned buffer A macro passed"; exit 1; \
	else echo "floorplan-check-selftest: PASS, a turned buffer A macro was refused"; fi

# Show that the compact derivative's floorplan check holds its own figures
# The derivative's placement is refused against the released block's 53% start,
# and with box-store banks 2 and 3 moved 1.728 um west into the emitter column.
.PHONY: floorplan-check-compact-selftest
floorplan-check-compact-selftest: $(PLACE_DEF)
	@test "$(VARIANT)" = compact || { echo "floorplan-check-compact-selftest: give VARIANT=compact" >&2; exit 1; }
	@mkdir -p $(BUILD_DIR)/selftest
	@if $(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --config tests/cases/floorplan_start_53.mk \
	  --floorplan $(FLOORPLAN_DEF) $(PLACE_DEF) > $(BUILD_DIR)/selftest/start_53.log 2>&1; then \
	  echo "floorplan-check-compact-selftest: FAIL, a 62.6% start passed against a 53% target"; exit 1; fi
	@grep -q "^check: utilization at the start .*FAIL" $(BUILD_DIR)/selftest/start_53.log || \
	  { echo "floorplan-check-compact-selftest: FAIL, the 53% target failed for another reason"; exit 1; }
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(- u_box_store\.u_bank[23]\.u_macro fakeram_256x64 .*?\( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - 1728), text); \
	  open(sys.argv[2], "w").write(moved)' $(PLACE_DEF) $(BUILD_DIR)/selftest/narrow_emitter.def
	@if cmp -s $(PLACE_DEF) $(BUILD_DIR)/selftest/narrow_emitter.def; then echo "floorplan-check-compact-selftest: FAIL, no macro was moved"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --floorplan $(FLOORPLAN_DEF) \
	  $(BUILD_DIR)/selftest/narrow_emitter.def > $(BUILD_DIR)/selftest/narrow_emitter.log 2>&1; then \
	  echo "floorplan-check-compact-selftest: FAIL, a 37.3 um emitter column passed"; exit 1; fi
	@grep -q "^check: emitter column at least .*FAIL" $(BUILD_DIR)/selftest/narrow_emitter.log || \
	  { echo "floorplan-check-compact-selftest: FAIL, the narrow emitter column failed for another reason"; exit 1; }
	@echo "floorplan-check-compact-selftest: PASS, a 53% start target and a 37.3 um emitter column were refused"

# Hold the routed clock tree to 5% of the period and report its insertion delay
# Port registers must lie within 5% of the period of the mean, and core_clk's
# registers within 5% of the period of one another, at SS and at FF.
# CLOCK_LAYOUT is the file that brings the arrivals up to date, and CLOCK_SPARES a
# regular expression on the names of spare flops, which are reported apart.
CLOCK_ARRIVALS ?= $(FINAL_DIR)/final_clock_arrivals.tsv
CLOCK_LAYOUT ?= $(FINAL_GDS)
CLOCK_SPARES ?=
CLOCK_SELFTEST_DIR ?= $(BUILD_DIR)/selftest
CLOCK_CHECK_ARGS = $(CLOCK_REPORT_ARGS) $(if $(CLOCK_SPARES),--spares '$(CLOCK_SPARES)')

.PHONY: clock-check clock-check-selftest
clock-check: $(CLOCK_LAYOUT)
	$(PYTHON) scripts/clock_report.py $(CLOCK_CHECK_ARGS) $(CLOCK_ARRIVALS)

# Show that the check refuses one core_clk register 60 ps late, and an unreadable arrival
clock-check-selftest: $(CLOCK_LAYOUT)
	@mkdir -p $(CLOCK_SELFTEST_DIR)
	awk -F '\t' -v spares='$(CLOCK_SPARES)' 'BEGIN {OFS = "\t"} \
	  !done && $$3 == "core_clk" && $$4 == "slow" && $$2 == "register" && (spares == "" || $$1 !~ spares) {$$5 += 60; done = 1} {print}' \
	  $(CLOCK_ARRIVALS) > $(CLOCK_SELFTEST_DIR)/late_register.tsv
	@if $(PYTHON) scripts/clock_report.py $(CLOCK_CHECK_ARGS) $(CLOCK_SELFTEST_DIR)/late_register.tsv > $(CLOCK_SELFTEST_DIR)/late_register.log 2>&1; then \
	  echo "clock-check-selftest: FAIL, a register 60 ps late passed"; exit 1; fi
	@grep -q "^clock report: core_clk at slow, .* beyond" $(CLOCK_SELFTEST_DIR)/late_register.log || \
	  { echo "clock-check-selftest: FAIL, the late register failed for another reason"; exit 1; }
	@if $(PYTHON) scripts/clock_report.py tests/cases/clock_arrivals_bad.tsv > $(CLOCK_SELFTEST_DIR)/bad_arrival.log 2>&1; then \
	  echo "clock-check-selftest: FAIL, an unreadable arrival passed"; exit 1; fi
	@echo "clock-check-selftest: PASS, a core_clk register 60 ps late and an unreadable arrival were refused"

# Hold the pins of the routed layout to release 1.0's order
PIN_ORDER_REFERENCE := views/frozen/bvhb_pins.csv
PIN_ORDER_DIR := $(BUILD_DIR)/pins
PIN_ORDER_DEF ?= $(FINAL_DEF)
# The layout is brought up to date first, unless PIN_ORDER_LAYOUT is given empty.
PIN_ORDER_LAYOUT ?= $(PIN_ORDER_DEF)

.PHONY: pin-order pin-order-selftest
pin-order: $(PIN_ORDER_LAYOUT)
	@test -f $(PIN_ORDER_DEF) || { echo "pin-order: FAIL, no $(PIN_ORDER_DEF)"; exit 1; }
	@mkdir -p $(PIN_ORDER_DIR)
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_DIR)/bvhb_pins.csv
	@if diff <(tail -n +2 $(PIN_ORDER_REFERENCE)) <(tail -n +2 $(PIN_ORDER_DIR)/bvhb_pins.csv) > $(PIN_ORDER_DIR)/diff.txt; then \
	  echo "pin-order: PASS, $$(tail -n +3 $(PIN_ORDER_REFERENCE) | wc -l) pins as in $(PIN_ORDER_REFERENCE)"; \
	else head -n 20 $(PIN_ORDER_DIR)/diff.txt; echo "pin-order: FAIL, pins differ from $(PIN_ORDER_REFERENCE)"; exit 1; fi

# Show that the comparison refuses a layout with two input pins swapped
pin-order-selftest: $(PIN_ORDER_LAYOUT)
	@mkdir -p $(PIN_ORDER_DIR)/selftest
	sed -e 's/^    - ing_box\[0\] + NET ing_box\[0\] /    - SWAPPED + NET SWAPPED /' \
	  -e 's/^    - ing_box\[1\] + NET ing_box\[1\] /    - ing_box[0] + NET ing_box[0] /' \
	  -e 's/^    - SWAPPED + NET SWAPPED /    - ing_box[1] + NET ing_box[1] /' $(PIN_ORDER_DEF) > $(PIN_ORDER_DIR)/selftest/swapped.def
	@if cmp -s $(PIN_ORDER_DEF) $(PIN_ORDER_DIR)/selftest/swapped.def; then echo "pin-order-selftest: FAIL, no pin was swapped"; exit 1; fi
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_DIR)/selftest/swapped.def $(PIN_ORDER_DIR)/selftest/bvhb_pins.csv
	@if diff -q <(tail -n +2 $(PIN_ORDER_REFERENCE)) <(tail -n +2 $(PIN_ORDER_DIR)/selftest/bvhb_pins.csv) > /dev/null; then \
	  echo "pin-order-selftest: FAIL, a layout with ing_box[0] and ing_box[1] swapped passed"; exit 1; \
	else echo "pin-order-selftest: PASS, a layout with ing_box[0] and ing_box[1] swapped was refused"; fi

# Hold the compact derivative's pins to release 1.0's order, with positions scaled by each edge
COMPACT_PIN_DIE := $(shell awk '/^export DIE_AREA/ {print $$6 "x" $$7}' flow/config_compact.mk)
PIN_ORDER_DIE ?= $(COMPACT_PIN_DIE)

.PHONY: pin-order-scaled pin-order-scaled-selftest
pin-order-scaled: $(PIN_ORDER_DEF)
	@mkdir -p $(PIN_ORDER_DIR)
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_DIR)/bvhb_pins.csv
	$(PYTHON) scripts/compare_pin_order.py $(PIN_ORDER_REFERENCE) 228.96x115.56 $(PIN_ORDER_DIR)/bvhb_pins.csv $(PIN_ORDER_DIE)

# Show that the scaled comparison refuses two swapped pins and a pin off its scaled place
pin-order-scaled-selftest: $(PIN_ORDER_DEF)
	@mkdir -p $(PIN_ORDER_DIR)/selftest
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_DIR)/selftest/scaled.csv
	sed -e 's/^ing_box\[0\],/SWAPPED,/' -e 's/^ing_box\[1\],/ing_box[0],/' -e 's/^SWAPPED,/ing_box[1],/' \
	  $(PIN_ORDER_DIR)/selftest/scaled.csv > $(PIN_ORDER_DIR)/selftest/swapped.csv
	@if $(PYTHON) scripts/compare_pin_order.py $(PIN_ORDER_REFERENCE) 228.96x115.56 $(PIN_ORDER_DIR)/selftest/swapped.csv $(PIN_ORDER_DIE); then \
	  echo "pin-order-scaled-selftest: FAIL, ing_box[0] and ing_box[1] swapped passed"; exit 1; fi
	$(PYTHON) -c 'import sys; rows = open(sys.argv[1]).read().splitlines(); \
	  rows = [row.rsplit(",", 1)[0] + ",%.3f" % (float(row.rsplit(",", 1)[1]) + 2.0) if row.startswith("node_valid,") else row for row in rows]; \
	  open(sys.argv[2], "w").write("\n".join(rows) + "\n")' $(PIN_ORDER_DIR)/selftest/scaled.csv $(PIN_ORDER_DIR)/selftest/moved.csv
	@if cmp -s $(PIN_ORDER_DIR)/selftest/scaled.csv $(PIN_ORDER_DIR)/selftest/moved.csv; then echo "pin-order-scaled-selftest: FAIL, node_valid was not moved"; exit 1; fi
	@if $(PYTHON) scripts/compare_pin_order.py $(PIN_ORDER_REFERENCE) 228.96x115.56 $(PIN_ORDER_DIR)/selftest/moved.csv $(PIN_ORDER_DIE); then \
	  echo "pin-order-scaled-selftest: FAIL, node_valid 2 um off its scaled place passed"; exit 1; fi
	@echo "pin-order-scaled-selftest: PASS, two swapped pins and a pin 2 um off its scaled place were refused"

# Hold a released level's DEF to its release, byte for byte
# The hashes were taken from the gates' builds: frozen and ECO from release 1.0
# (runs/signoff_release.rst), the grade from release 1.1 (runs/signoff_release_11.rst).
RELEASE_DEFS := runs/released_defs.sha256
RELEASED_DEF ?= $(FINAL_DEF)
RELEASED_DEF_NAME = $(patsubst $(CURDIR)/%,%,$(RELEASED_DEF))

.PHONY: released-def released-def-selftest
released-def: $(RELEASED_DEF)
	@grep -q "  $(RELEASED_DEF_NAME)$$" $(RELEASE_DEFS) || { echo "released-def: FAIL, $(RELEASE_DEFS) has no hash of $(RELEASED_DEF_NAME)"; exit 1; }
	@if grep "  $(RELEASED_DEF_NAME)$$" $(RELEASE_DEFS) | sha256sum --check --strict; then \
	  echo "released-def: PASS, $(RELEASED_DEF_NAME) is the released one"; \
	else echo "released-def: FAIL, $(RELEASED_DEF_NAME) differs from the released one"; exit 1; fi

# Show that the comparison refuses a DEF with one coordinate changed
released-def-selftest: $(RELEASED_DEF)
	@mkdir -p $(BUILD_DIR)/selftest
	sed '0,/ FIXED ( \([0-9]*\) /s// FIXED ( 1\1 /' $(RELEASED_DEF) > $(BUILD_DIR)/selftest/moved.def
	@if cmp -s $(RELEASED_DEF) $(BUILD_DIR)/selftest/moved.def; then echo "released-def-selftest: FAIL, nothing was changed"; exit 1; fi
	@if grep "  $(RELEASED_DEF_NAME)$$" $(RELEASE_DEFS) | sed 's|  .*|  $(BUILD_DIR)/selftest/moved.def|' | sha256sum --check --strict --quiet 2>/dev/null; then \
	  echo "released-def-selftest: FAIL, a moved copy passed"; exit 1; \
	else echo "released-def-selftest: PASS, a copy with one coordinate changed was refused"; fi

# Hold the frozen-location check to revision B's bar of 99%
# An unchanged copy must pass and the kit-update case with two of ten cells
# moved must fail. A copy with a new cell and two spares added must pass,
# because cells without a frozen place are counted apart from the share.
FROZEN_SELFTEST_DIR := build/selftest_frozen
.PHONY: frozen-locations-99-selftest
frozen-locations-99-selftest:
	@mkdir -p $(FROZEN_SELFTEST_DIR)
	$(PYTHON) scripts/check_frozen_locations.py --min-kept 99 tests/cases/frozen_locations_start.def \
	  tests/cases/frozen_locations_start.def > $(FROZEN_SELFTEST_DIR)/unchanged.log || \
	  { cat $(FROZEN_SELFTEST_DIR)/unchanged.log; echo "frozen-locations-99-selftest: FAIL, an unchanged layout was refused"; exit 1; }
	@tail -n 1 $(FROZEN_SELFTEST_DIR)/unchanged.log
	@if $(PYTHON) scripts/check_frozen_locations.py --min-kept 99 tests/cases/frozen_locations_start.def \
	  tests/cases/frozen_locations_moved.def > $(FROZEN_SELFTEST_DIR)/moved.log; then \
	  echo "frozen-locations-99-selftest: FAIL, tests/cases/frozen_locations_moved.def passed at 99%"; exit 1; fi
	@grep "^frozen-locations: FAIL, 80.00% of 10 frozen cells kept, below 99%" $(FROZEN_SELFTEST_DIR)/moved.log || \
	  { cat $(FROZEN_SELFTEST_DIR)/moved.log; echo "frozen-locations-99-selftest: FAIL, the moved layout failed for another reason"; exit 1; }
	sed -e 's/^COMPONENTS 12 ;/COMPONENTS 15 ;/' \
	  -e '/^END COMPONENTS/i\    - u_revb_gate0 NAND2x1_ASAP7_75t_R + PLACED ( 8748 0 ) N ;' \
	  -e '/^END COMPONENTS/i\    - spare_east_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 9180 270 ) FS ;' \
	  -e '/^END COMPONENTS/i\    - spare_east_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9504 270 ) FS ;' \
	  tests/cases/frozen_locations_start.def > $(FROZEN_SELFTEST_DIR)/added.def
	$(PYTHON) scripts/check_frozen_locations.py --min-kept 99 tests/cases/frozen_locations_start.def \
	  $(FROZEN_SELFTEST_DIR)/added.def > $(FROZEN_SELFTEST_DIR)/added.log || \
	  { cat $(FROZEN_SELFTEST_DIR)/added.log; echo "frozen-locations-99-selftest: FAIL, a layout with added cells was refused"; exit 1; }
	@grep -q "^frozen-locations: moved  *0$$" $(FROZEN_SELFTEST_DIR)/added.log && \
	  grep -q "^frozen-locations: added  *1  " $(FROZEN_SELFTEST_DIR)/added.log && \
	  grep -q "^frozen-locations: spare  *2  " $(FROZEN_SELFTEST_DIR)/added.log || \
	  { cat $(FROZEN_SELFTEST_DIR)/added.log; echo "frozen-locations-99-selftest: FAIL, the added cells were not counted apart"; exit 1; }
	@tail -n 1 $(FROZEN_SELFTEST_DIR)/added.log
	@echo "frozen-locations-99-selftest: PASS, 80% kept was refused at 99%, and an unchanged layout and one with a new cell and two spares added passed"

# Spare cells of revision B: counts by kind and column, ties, open outputs and scan
# SPARES_FLOP_CLOCK takes the ECO's own setting, which the trial decides: the
# spare flops have their clock tied (tied) or hang on a core_clk leaf (leaf).
SPARES_DEF ?= build/revb/bvhb_revb.def
SPARES_FLOP_CLOCK ?= $(or $(REVB_SPARE_CLOCK),tied)
SPARES_SELFTEST_DIR := build/spares_check/selftest

# The stated capacity: a group of ten gates, a buffer among them, and two flip-flops within 20 um of every register
SPARES_REACH_UM ?= 20

.PHONY: spares-check spares-check-selftest
spares-check:
	$(PYTHON) scripts/check_spares.py --flop-clock $(SPARES_FLOP_CLOCK) --reach-um $(SPARES_REACH_UM) $(SPARES_DEF)

# Run the check on a case that must fail, and fail unless its log holds the expected line
# Arguments: log name, DEF, clock policy, expected line, what the case holds (no commas), further options
define spares_refused
	@if $(PYTHON) scripts/check_spares.py --flop-clock $(3) $(6) $(2) > $(SPARES_SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "spares-check-selftest: FAIL, $(5) passed"; exit 1; fi
	@grep -q "$(4)" $(SPARES_SELFTEST_DIR)/$(1).log || { tail -n 4 $(SPARES_SELFTEST_DIR)/$(1).log; \
	  echo "spares-check-selftest: FAIL, $(5) failed for another reason"; exit 1; }
	@echo "spares-check-selftest: $(5) refused, $$(grep -m1 "$(4)" $(SPARES_SELFTEST_DIR)/$(1).log | tr -s ' ')"
endef

# Show that the check passes both clock policies and refuses each bad case for its own reason
spares-check-selftest:
	@mkdir -p $(SPARES_SELFTEST_DIR)
	$(PYTHON) scripts/check_spares.py --flop-clock tied tests/cases/spares_good.def > $(SPARES_SELFTEST_DIR)/good.log 2>&1 || \
	  { cat $(SPARES_SELFTEST_DIR)/good.log; echo "spares-check-selftest: FAIL, tests/cases/spares_good.def was refused"; exit 1; }
	@tail -n 1 $(SPARES_SELFTEST_DIR)/good.log
	$(PYTHON) scripts/check_spares.py --flop-clock leaf tests/cases/spares_leaf.def > $(SPARES_SELFTEST_DIR)/leaf.log 2>&1 || \
	  { cat $(SPARES_SELFTEST_DIR)/leaf.log; echo "spares-check-selftest: FAIL, tests/cases/spares_leaf.def was refused"; exit 1; }
	@tail -n 1 $(SPARES_SELFTEST_DIR)/leaf.log
	$(call spares_refused,output_loaded,tests/cases/spares_output_loaded.def,tied,^check: spare and tie-high outputs open .*FAIL,a spare NAND2 driving a flop)
	$(call spares_refused,input_open,tests/cases/spares_input_open.def,tied,^check: spare inputs connected .*FAIL,a spare NOR2 input left open)
	$(call spares_refused,flop_in_chain,tests/cases/spares_flop_in_chain.def,tied,^check: spares out of the scan chains .*FAIL,a spare scan flop in chain 0)
	$(call spares_refused,tied_as_leaf,tests/cases/spares_good.def,leaf,^check: spare flop clocks leaf .*FAIL,tied spare flop clocks under the leaf policy)
	$(call spares_refused,leaf_as_tied,tests/cases/spares_leaf.def,tied,^check: spare flop clocks tied .*FAIL,spare flop clocks on core_clk under the tied policy)
	sed 's/spare_/design_/g' tests/cases/spares_good.def > $(SPARES_SELFTEST_DIR)/no_spares.def
	$(call spares_refused,no_spares,$(SPARES_SELFTEST_DIR)/no_spares.def,tied,^spares-check: FAIL. no cell named spare_,a layout without spares)
	sed '/^END NETS/d' tests/cases/spares_good.def > $(SPARES_SELFTEST_DIR)/unended.def
	$(call spares_refused,unended,$(SPARES_SELFTEST_DIR)/unended.def,tied,^spares-check: FAIL. the layout could not be read,a layout without END NETS)
	$(call spares_refused,far,tests/cases/spares_good.def,tied,^check: a spare group within 10 um of every register .*FAIL,a register 75 um from the nearest group,--reach-um 10)
	@echo "spares-check-selftest: PASS, both clock policies passed and eight bad cases were refused for their own reasons"

# Own checks of revision D that read its results
# None starts the layout; revd_need and the result names come from tools/revd_checks.mk.
# Every clock gate's test enable on scan_en
.PHONY: test-enables-revd test-enables-selftest
test-enables-revd: test-enables-selftest
	$(call revd_need,test-enables-revd,$(REVD_DEF))
	$(PYTHON) scripts/check_test_enables.py --min-gates $(REVD_MIN_GATES) $(REVD_DEF)

# Show that the check refuses a gate tied off and a gate on the inverted scan enable
test-enables-selftest:
	@mkdir -p $(REVD_CHECKS_DIR)
	$(PYTHON) scripts/check_test_enables.py tests/cases/test_enables_good.def > $(REVD_CHECKS_DIR)/test_enables_good.log || \
	  { cat $(REVD_CHECKS_DIR)/test_enables_good.log; echo "test-enables-selftest: FAIL, tests/cases/test_enables_good.def was refused"; exit 1; }
	@for case in tied inverted; do \
	  if $(PYTHON) scripts/check_test_enables.py tests/cases/test_enables_$$case.def > $(REVD_CHECKS_DIR)/test_enables_$$case.log; then \
	    echo "test-enables-selftest: FAIL, tests/cases/test_enables_$$case.def passed"; exit 1; fi; \
	  grep -q "^test-enables: u_queue_gate SE from" $(REVD_CHECKS_DIR)/test_enables_$$case.log || \
	    { cat $(REVD_CHECKS_DIR)/test_enables_$$case.log; echo "test-enables-selftest: FAIL, the $$case case failed for another reason"; exit 1; }; \
	done
	@echo "test-enables-selftest: PASS, a gate on a tie cell and a gate on the inverted scan enable were refused"

# The clock gates that revision D holds: the block's nine and its own 59
REVD_MIN_GATES ?= 68

# Banned cells of the netlist and SLVT share, the spares counted apart
.PHONY: banned-cells-revd vt-share-revd
banned-cells-revd:
	$(call revd_need,banned-cells-revd,$(REVD_NETLIST))
	$(PYTHON) scripts/count_banned_cells.py --spares '$(REVD_SPARES)' $(REVD_NETLIST)

vt-share-revd:
	$(call revd_need,vt-share-revd,$(REVD_DEF))
	@mkdir -p $(REVD_CHECKS_DIR)
	@if $(PYTHON) scripts/check_vt_share.py tests/cases/vt_share_over.v > $(REVD_CHECKS_DIR)/vt_share_over.log; then \
	  echo "vt-share-revd: FAIL, tests/cases/vt_share_over.v was not refused"; exit 1; fi
	@echo "vt-share-revd: tests/cases/vt_share_over.v refused, $$(tail -n 1 $(REVD_CHECKS_DIR)/vt_share_over.log)"
	$(PYTHON) scripts/check_vt_share.py --spares '$(REVD_SPARES)' $(REVD_DEF)

# Pins at release 1.0's positions, and the frozen block's floorplan
.PHONY: pin-order-revd floorplan-check-revd
pin-order-revd:
	$(call revd_need,pin-order-revd,$(REVD_DEF))
	$(MAKE) --no-print-directory pin-order pin-order-selftest PIN_ORDER_DEF=$(REVD_DEF) PIN_ORDER_LAYOUT= \
	  PIN_ORDER_DIR=$(REVD_CHECKS_DIR)/pins

# The outline is the frozen block's. Revision D's clock gates replace the enable multiplexers
# of the gated banks, so its netlist starts at 50.5% of the core, not at the 53% that sized
# the outline, and its spare flip-flops stay out of scan.
REVD_START_UTILIZATION := 50.5
floorplan-check-revd:
	$(call revd_need,floorplan-check-revd,build/bvhb_revd/place/bvhb.def build/bvhb_revd/place/bvhb_floorplan.def)
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --utilization-target $(REVD_START_UTILIZATION) --spares '$(REVD_SPARES)' \
	  --floorplan build/bvhb_revd/place/bvhb_floorplan.def \
	  build/bvhb_revd/place/bvhb.def

# Show that the check refuses revision D's start against the frozen block's 53%, and its spare flip-flops counted as registers
.PHONY: floorplan-check-revd-selftest
floorplan-check-revd-selftest:
	$(call revd_need,floorplan-check-revd-selftest,build/bvhb_revd/place/bvhb.def build/bvhb_revd/place/bvhb_floorplan.def)
	@mkdir -p $(REVD_CHECKS_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --spares '$(REVD_SPARES)' --floorplan build/bvhb_revd/place/bvhb_floorplan.def \
	  build/bvhb_revd/place/bvhb.def > $(REVD_CHECKS_DIR)/floorplan_53.log 2>&1; then \
	  echo "floorplan-check-revd-selftest: FAIL, a 53% target passed"; exit 1; fi
	@grep -q "^check: utilization at the start .*FAIL" $(REVD_CHECKS_DIR)/floorplan_53.log || \
	  { echo "floorplan-check-revd-selftest: FAIL, the 53% target failed for another reason"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --utilization-target $(REVD_START_UTILIZATION) \
	  --floorplan build/bvhb_revd/place/bvhb_floorplan.def build/bvhb_revd/place/bvhb.def > $(REVD_CHECKS_DIR)/floorplan_spares.log 2>&1; then \
	  echo "floorplan-check-revd-selftest: FAIL, spare flip-flops passed as registers without scan"; exit 1; fi
	@grep -q "^check: every register a scan flop .*FAIL .*spare_" $(REVD_CHECKS_DIR)/floorplan_spares.log || \
	  { echo "floorplan-check-revd-selftest: FAIL, the spares case failed for another reason"; exit 1; }
	@echo "floorplan-check-revd-selftest: PASS, the frozen block's 53% start and spare flip-flops without scan were refused"

# Spare cells at revision B's capacity, the fab_clk group on its own clock
.PHONY: spares-check-revd spares-check-revd-selftest
spares-check-revd:
	$(call revd_need,spares-check-revd,$(REVD_DEF))
	$(PYTHON) scripts/check_spares.py --flop-clock leaf --clock-of '^spare_[a-z]+_90_=fab_clk' --reach-um $(SPARES_REACH_UM) $(REVD_DEF)

# Show that the check refuses a spare flop of the fab_clk group that hangs on core_clk
spares-check-revd-selftest:
	@mkdir -p $(REVD_CHECKS_DIR)
	@if $(PYTHON) scripts/check_spares.py --flop-clock leaf --clock-of '^spare_west_0_=fab_clk' tests/cases/spares_leaf.def \
	  > $(REVD_CHECKS_DIR)/spares_fabric_on_core.log 2>&1; then \
	  echo "spares-check-revd-selftest: FAIL, a fab_clk spare flop on core_clk passed"; exit 1; fi
	@grep -q "^check: spare flop clocks leaf .*FAIL .*not on the fab_clk tree" $(REVD_CHECKS_DIR)/spares_fabric_on_core.log || \
	  { tail -n 4 $(REVD_CHECKS_DIR)/spares_fabric_on_core.log; echo "spares-check-revd-selftest: FAIL, the case failed for another reason"; exit 1; }
	@echo "spares-check-revd-selftest: PASS, a fab_clk spare flop on core_clk was refused"

# Power of revision D's sign-off run by kind and by unit, and of revision C's where it is built
POWER_REPORT_DIR := build/power
.PHONY: power-report-revd power-report-selftest
power-report-revd:
	$(call revd_need,power-report-revd,$(SIGNOFF_OUT)_revd/power/instances.tsv $(SIGNOFF_OUT)_revd/report.json $(REVD_DEF))
	@mkdir -p $(POWER_REPORT_DIR)
	$(PYTHON) scripts/power_report.py --report $(SIGNOFF_OUT)_revd/report.json --def $(REVD_DEF) \
	  --json $(POWER_REPORT_DIR)/power_revd.json --tsv $(POWER_REPORT_DIR)/power_revd.tsv $(SIGNOFF_OUT)_revd/power/instances.tsv

# Show that the report refuses each damaged table and sums a known one
power-report-selftest:
	$(PYTHON) scripts/power_report.py --selftest

# Revision D's clock gates: the flip-flops behind each, its duty on the workload and the power it saves
# The measured table needs revision D's sign-off run and revision C's, whose power tables it compares.
BANKS_DIR := build/banks
.PHONY: gated-banks gated-banks-selftest revd-image
gated-banks:
	$(call revd_need,gated-banks,$(REVD_DEF) $(SIGNOFF_OUT)_revd/activity/activity.tcl $(SIGNOFF_OUT)_revd/power/instances.tsv \
	  $(SIGNOFF_OUT)_revc/power/instances.tsv build/revc/bvhb_revc.def)
	@mkdir -p $(BANKS_DIR)
	$(PYTHON) scripts/gated_banks.py build/bvhb_revd/synth/bvhb.v --registers build/bvhb_revd/synth/registers.tsv \
	  --tsv $(BANKS_DIR)/synth_banks.tsv > $(BANKS_DIR)/synth_banks.txt
	$(PYTHON) scripts/gated_banks.py $(REVD_DEF) --registers build/bvhb_revd/synth/registers.tsv \
	  --activity $(SIGNOFF_OUT)_revd/activity/activity.tcl --power-d $(SIGNOFF_OUT)_revd/power/instances.tsv \
	  --power-c $(SIGNOFF_OUT)_revc/power/instances.tsv --def-c build/revc/bvhb_revc.def \
	  --tsv $(BANKS_DIR)/revd_banks.tsv | tee $(BANKS_DIR)/revd_banks.txt

gated-banks-selftest:
	$(PYTHON) scripts/gated_banks.py --selftest

# Draw revision D's flip-flops coloured by the clock gate that clocks them
revd-image:
	$(call revd_need,revd-image,$(REVD_DEF))
	@mkdir -p $(BANKS_DIR)
	rm -f $(BANKS_DIR)/gated_sinks.png
	cd $(BANKS_DIR) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) REVD_IMAGE_DEF=$(abspath $(REVD_DEF)) \
	  REVD_IMAGE_OUT=$(abspath $(BANKS_DIR))/gated_sinks.png \
	  timeout 600 $(OPENROAD) -exit -no_splash -threads $(IMAGE_THREADS) $(abspath flow/gated_sinks_image.tcl) < /dev/null
	@test -s $(BANKS_DIR)/gated_sinks.png || { echo "revd-image: no picture written" >&2; exit 1; }
	convert $(BANKS_DIR)/gated_sinks.png -resize 1000x -colors 32 $(BANKS_DIR)/gated_sinks.png

# Own checks of the derivative bvhb_512 that read its results
# None starts the layout; d512_need and the result names come from tools/d512_checks.mk.
# The derivative holds revision D's gates but for the box store's four bank gates, now one.
D512_MIN_GATES ?= 65
D512_PIN_DIE := $(shell awk '/^export DIE_AREA/ {print $$6 "x" $$7}' flow/config_512.mk)

.PHONY: test-enables-d512 banned-cells-d512 vt-share-d512 pin-order-d512 floorplan-check-d512 floorplan-check-d512-selftest \
  spares-check-d512 power-report-d512
test-enables-d512: test-enables-selftest
	$(call d512_need,test-enables-d512,$(D512_DEF))
	$(PYTHON) scripts/check_test_enables.py --min-gates $(D512_MIN_GATES) $(D512_DEF)

banned-cells-d512:
	$(call d512_need,banned-cells-d512,$(D512_NETLIST))
	$(PYTHON) scripts/count_banned_cells.py --spares '$(D512_SPARES)' $(D512_NETLIST)

vt-share-d512:
	$(call d512_need,vt-share-d512,$(D512_DEF))
	@mkdir -p $(D512_CHECKS_DIR)
	@if $(PYTHON) scripts/check_vt_share.py tests/cases/vt_share_over.v > $(D512_CHECKS_DIR)/vt_share_over.log; then \
	  echo "vt-share-d512: FAIL, tests/cases/vt_share_over.v was not refused"; exit 1; fi
	@echo "vt-share-d512: tests/cases/vt_share_over.v refused, $$(tail -n 1 $(D512_CHECKS_DIR)/vt_share_over.log)"
	$(PYTHON) scripts/check_vt_share.py --spares '$(D512_SPARES)' $(D512_DEF)

# Pins in release 1.0's order, with positions scaled by each edge of the derivative's die
pin-order-d512:
	$(call d512_need,pin-order-d512,$(D512_DEF))
	$(MAKE) --no-print-directory pin-order-scaled pin-order-scaled-selftest PIN_ORDER_DEF=$(D512_DEF) \
	  PIN_ORDER_DIE=$(D512_PIN_DIE) PIN_ORDER_DIR=$(D512_CHECKS_DIR)/pins

# The derivative's floorplan: outline, 53% start, stacked buffers, escape channels, scan and pins
floorplan-check-d512:
	$(call d512_need,floorplan-check-d512,build/bvhb_512/place/bvhb.def build/bvhb_512/place/bvhb_floorplan.def)
	$(PYTHON) scripts/check_floorplan.py $(D512_FLOORPLAN_ARGS) --floorplan build/bvhb_512/place/bvhb_floorplan.def \
	  build/bvhb_512/place/bvhb.def

# Show that the check refuses settings at 55%, a cell in an escape channel and a turned buffer off the M4 tracks
D512_FLOORPLAN_ARGS := --config flow/config.mk --config flow/config_revd.mk --config flow/config_512.mk --plan d512 --spares '$(D512_SPARES)'
floorplan-check-d512-selftest:
	$(call d512_need,floorplan-check-d512-selftest,build/bvhb_512/place/bvhb.def build/bvhb_512/place/bvhb_floorplan.def)
	@mkdir -p $(D512_CHECKS_DIR)/floorplan
	$(call floorplan_d512_refused,start_55,$(D512_FLOORPLAN_ARGS) --config tests/cases/floorplan_d512_start_55.mk \
	  --floorplan build/bvhb_512/place/bvhb_floorplan.def build/bvhb_512/place/bvhb.def,^check: settings start at 53% .*FAIL,settings at 55%)
	$(call floorplan_d512_refused,channel_cell,$(D512_FLOORPLAN_ARGS) tests/cases/floorplan_d512_channel_cell.def,\
	  ^check: escape channel buffer B rd_out .*FAIL .*u_merge.stray_inverter,a cell in buffer B's read escape channel)
	awk '/ u_buffer_b\.u_sram\.u_macro fakeram7_64x256 / {sub(/\( [0-9]+ [0-9]+ \)/, "( 12096 6480 )")} {print}' \
	  build/bvhb_512/place/bvhb.def > $(D512_CHECKS_DIR)/floorplan/off_track.def
	@if cmp -s build/bvhb_512/place/bvhb.def $(D512_CHECKS_DIR)/floorplan/off_track.def; then \
	  echo "floorplan-check-d512-selftest: FAIL, buffer B was not moved"; exit 1; fi
	$(call floorplan_d512_refused,off_track,$(D512_FLOORPLAN_ARGS) $(D512_CHECKS_DIR)/floorplan/off_track.def,\
	  ^check: macros on sites and pins on M4 tracks .*FAIL .*u_buffer_b,buffer B half a pitch off the M4 tracks)
	@echo "floorplan-check-d512-selftest: PASS, settings at 55%, a cell in an escape channel and buffer B off the M4 tracks were refused"

# Run the floorplan check on a bad case, which must fail with its own line
# Arguments: case name, check arguments, expected line, description
define floorplan_d512_refused
	@if $(PYTHON) scripts/check_floorplan.py $(2) > $(D512_CHECKS_DIR)/floorplan/$(1).log 2>&1; then \
	  echo "floorplan-check-d512-selftest: FAIL, $(4) passed"; exit 1; fi
	@grep -q "$(strip $(3))" $(D512_CHECKS_DIR)/floorplan/$(1).log || \
	  { tail -n 5 $(D512_CHECKS_DIR)/floorplan/$(1).log; echo "floorplan-check-d512-selftest: FAIL, $(4) failed for another reason"; exit 1; }
	@echo "floorplan-check-d512-selftest: $(4) refused"
endef

# Spare cells at revision D's capacity on the derivative's outline, the fab_clk group on its own clock
spares-check-d512:
	$(call d512_need,spares-check-d512,$(D512_DEF))
	$(PYTHON) scripts/check_spares.py --plan d512 --flop-clock leaf --clock-of '^spare_[a-z]+_90_=fab_clk' --reach-um $(SPARES_REACH_UM) $(D512_DEF)

# Power of the derivative's sign-off run by kind and by unit
power-report-d512:
	$(call d512_need,power-report-d512,$(SIGNOFF_OUT)_512/power/instances.tsv $(SIGNOFF_OUT)_512/report.json $(D512_DEF))
	@mkdir -p $(POWER_REPORT_DIR)
	$(PYTHON) scripts/power_report.py --report $(SIGNOFF_OUT)_512/report.json --def $(D512_DEF) \
	  --json $(POWER_REPORT_DIR)/power_d512.json --tsv $(POWER_REPORT_DIR)/power_d512.tsv $(SIGNOFF_OUT)_512/power/instances.tsv

# Pictures of the derivative bvhb_512 by unit and of the congestion at its buffer column, drawn with OpenROAD
D512_IMAGE_DEF ?= build/bvhb_512/eco/bvhb_512_eco.def
D512_IMAGE_DIR ?= build/bvhb_512/images

.PHONY: d512-image
d512-image:
	@test -f $(D512_IMAGE_DEF) || { echo "d512-image: no $(D512_IMAGE_DEF), run make d512-eco or give D512_IMAGE_DEF" >&2; exit 1; }
	mkdir -p $(D512_IMAGE_DIR)
	rm -f $(D512_IMAGE_DIR)/*.png
	awk '/^SPECIALNETS/ {skip = 1} !skip {print} /^END SPECIALNETS/ {skip = 0}' $(D512_IMAGE_DEF) > $(D512_IMAGE_DIR)/picture.def
	cd $(D512_IMAGE_DIR) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) D512_IMAGE_DEF=$(abspath $(D512_IMAGE_DIR))/picture.def \
	  D512_IMAGE_DIR=$(abspath $(D512_IMAGE_DIR)) \
	  timeout 600 $(OPENROAD) -exit -no_splash -threads $(IMAGE_THREADS) $(abspath flow/d512_image.tcl) < /dev/null
	@for picture in units congestion_m4 congestion_m5 congestion_m6; do \
	  test -s $(D512_IMAGE_DIR)/$$picture.png || { echo "d512-image: no $$picture.png written" >&2; exit 1; }; done
	for picture in $(D512_IMAGE_DIR)/*.png; do convert $$picture -resize 1000x -colors 64 $$picture; done

# Checks of a landing, in nine lanes side by side
CI_SIGNOFF_OUT := build/signoff/ci
CI_FUNCTION := lock,design,bench,coverage,mutants
# Free space that a run needs: a clean-clone run of 2026-12-23 filled 7.1 GB of build/;
# one on a disk with 5.1 GB free failed in several lanes with 'No space left on device'.
CI_MIN_FREE_GB ?= 15
# The grade and the derivative share the updated kit, which is generated first.
.PHONY: ci
ci:
	$(MAKE) eco-kit
	$(PYTHON) scripts/run_checks.py --logs build/ci --min-free-gb $(CI_MIN_FREE_GB) --listed signoff/pending \
	  --lane "model=$(PYTHON) -m pytest -p no:cacheprovider -q tests/model ;; \
	    elaboration=tests/elab/run.sh ;; \
	    function=signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION) -j 4 --out $(CI_SIGNOFF_OUT)/function ;; \
	    frozen_reset_xcheck=tests/xcheck/run.sh" \
	  --lane "unit_merge=tests/unit/run_merge.sh ;; \
	    unit_emitter=tests/unit/run_emitter.sh ;; \
	    unit_ingest=tests/unit/run_units_a.sh ;; \
	    unit_control=tests/unit/run_units_b.sh" \
	  --lane "synth=$(MAKE) synth ;; \
	    banned_cells=$(MAKE) banned-cells banned-cells-selftest ;; \
	    vt_share=$(MAKE) vt-share ;; \
	    place=$(MAKE) place ;; \
	    floorplan=$(MAKE) floorplan-check floorplan-check-selftest ;; \
	    early=signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF) -j 4 --out $(CI_SIGNOFF_OUT)/early ;; \
	    scan_shift=$(MAKE) scan-sim ;; \
	    equivalence=$(MAKE) equivalence EQUIV_NETLIST=$(SCAN_NETLIST)" \
	  --lane "grade_synth=$(MAKE) synth GRADE=1200 ;; \
	    grade_banned_cells=$(MAKE) banned-cells eco-check-banned-selftest GRADE=1200 ;; \
	    grade_place=$(MAKE) place GRADE=1200 ;; \
	    grade_early=signoff run signoff/$(DESIGN)_1200.toml --early build/bvhb_1200/place/bvhb.def -j 4 --out $(CI_SIGNOFF_OUT)/early_1200" \
	  --lane "compact_synth=$(MAKE) synth VARIANT=compact ;; \
	    compact_banned_cells=$(MAKE) banned-cells VARIANT=compact ;; \
	    compact_place=$(MAKE) place VARIANT=compact ;; \
	    compact_floorplan=$(MAKE) floorplan-check floorplan-check-compact-selftest VARIANT=compact ;; \
	    compact_early=signoff run signoff/$(DESIGN)_compact.toml --early build/bvhb_compact/place/bvhb.def -j 4 --out $(CI_SIGNOFF_OUT)/early_compact" \
	  --lane "revb_sources=$(MAKE) revb-sources ;; \
	    revb_bench=tests/revb/run.sh ;; \
	    revb_unit=tests/unit/run_revb.sh" \
	  --lane "revc_sources=$(MAKE) revc-sources ;; \
	    revc_bench=tests/revc/run.sh ;; \
	    revc_unit=tests/unit/run_revc.sh" \
	  --lane "revd_sources=$(MAKE) revd-sources ;; \
	    revd_synth=$(MAKE) synth VARIANT=revd ;; \
	    revd_banned_cells=$(MAKE) banned-cells VARIANT=revd ;; \
	    revd_place=$(MAKE) place VARIANT=revd ;; \
	    revd_early=signoff run signoff/$(DESIGN)_revd.toml --early build/bvhb_revd/place/bvhb.def -j 4 --out $(CI_SIGNOFF_OUT)/early_revd" \
	  --lane "revd_compare=tests/revd/compare.sh ;; \
	    revd_compare_selftest=tests/revd/compare.sh selftest ;; \
	    revd_unit=tests/unit/run_revd.sh ;; \
	    revd_mutants=tests/unit/run_revd_mutants.sh" \
	  --lane "d512_sources=$(MAKE) d512-sources ;; \
	    d512_bench=tests/d512/run.sh ;; \
	    d512_compare=tests/d512/compare.sh ;; \
	    d512_compare_selftest=tests/d512/compare.sh selftest ;; \
	    d512_synth=$(MAKE) synth VARIANT=512 ;; \
	    d512_place=$(MAKE) place VARIANT=512 ;; \
	    d512_floorplan=$(MAKE) floorplan-check-d512 floorplan-check-d512-selftest ;; \
	    d512_early=signoff run signoff/$(DESIGN)_512.toml --early build/bvhb_512/place/bvhb.def -j 4 --out $(CI_SIGNOFF_OUT)/early_512"

# Rebuild every level, frozen, ECO, the 1,200 MHz grade, the compact derivative,
# revisions B, C and D and the derivative bvhb_512, to GDS and the hand-off views, then
# run each level's sign-off configuration and own checks
# SIGNOFF_FLAGS=--release makes every sign-off run the release gate, and
# SIGNOFF_LEVELS names a part of the levels, which are built in this order whatever
# the order in which they are named.
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=

# Sign-off runs at once
# Five at once ran out of the machine's 48 GB, and two were killed; three leave room.
SIGNOFF_AT_ONCE ?= 3
SIGNOFF_ORDER := frozen eco grade compact revb revc revd d512
SIGNOFF_LEVELS ?= $(SIGNOFF_ORDER)
FINAL_NETLIST := $(ORFS_RESULTS)/6_final.v
GRADE_ECO := build/bvhb_1200/eco/bvhb_1200_eco
ifneq ($(filter-out $(SIGNOFF_ORDER),$(SIGNOFF_LEVELS)),)
$(error SIGNOFF_LEVELS takes frozen, eco, grade, compact, revb, revc, revd and d512, not '$(SIGNOFF_LEVELS)')
endif

# Layout and views of each level
# The layouts are built in turn, since the ECO starts from the frozen database,
# revision B from the ECO's and revision C from revision B's.
# The views of the levels are written side by side, each in its own folder.
SIGNOFF_LAYOUT_frozen := final
SIGNOFF_LAYOUT_eco := eco
SIGNOFF_LAYOUT_grade := grade-eco
SIGNOFF_LAYOUT_compact := compact-eco
SIGNOFF_LAYOUT_revb := revb revb-sources
SIGNOFF_LAYOUT_revc := revc revc-sources
SIGNOFF_LAYOUT_revd := revd-eco revd-sources
SIGNOFF_LAYOUT_d512 := d512-eco d512-sources
# Each level's views are written before its sign-off run, which holds them to the committed
# ones. Their own checks are repeated at the end of the level's lane, so that a failing view check
# is a check of that level, which signoff/pending can list, and stops no other level.
SIGNOFF_VIEWS_frozen := views
SIGNOFF_VIEWS_eco := views-eco
SIGNOFF_VIEWS_grade := views-grade
SIGNOFF_VIEWS_compact := views-compact
SIGNOFF_VIEWS_revb := views-revb
SIGNOFF_VIEWS_revc := views-revc
SIGNOFF_VIEWS_revd := views-revd
SIGNOFF_VIEWS_d512 := views-d512
SIGNOFF_VIEWS_LOGS := build/signoff_views

# Sign-off and own checks of each level, one lane each
SIGNOFF_LANE_frozen := frozen_signoff=signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) -j 5 --out $(SIGNOFF_OUT) ;; \
  frozen_reset_xcheck=tests/xcheck/run.sh ;; \
  frozen_scan_shift=$(MAKE) scan-sim SCAN_DB=$(ORFS_RESULTS)/6_final.odb SCAN_DIR=build/scan_final ;; \
  frozen_vt_share=$(MAKE) vt-share VT_SHARE_DESIGN=$(FINAL_DEF) ;; \
  frozen_banned_cells=$(MAKE) banned-cells banned-cells-selftest BANNED_NETLIST=$(FINAL_NETLIST) ;; \
  frozen_floorplan=$(MAKE) floorplan-check floorplan-check-selftest ;; \
  frozen_loops=$(MAKE) loops loops-selftest ;; \
  frozen_clock=$(MAKE) clock-check clock-check-selftest ;; \
  frozen_release_def=$(MAKE) released-def released-def-selftest
SIGNOFF_LANE_eco := eco_signoff=signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) -j 5 --out $(SIGNOFF_OUT)_eco ;; \
  eco_checks=$(MAKE) eco-check eco-kit-selftest ;; \
  eco_scan_shift=$(MAKE) scan-sim SCAN_DB=$(ECO_DIR)/$(ECO_NAME).odb SCAN_DIR=build/scan_eco ;; \
  eco_loops=$(MAKE) loops-eco ;; \
  eco_release_def=$(MAKE) released-def RELEASED_DEF=$(ECO_DEF)
SIGNOFF_LANE_grade := grade_signoff=signoff run signoff/$(DESIGN)_1200.toml $(SIGNOFF_FLAGS) -j 5 --out $(SIGNOFF_OUT)_1200 ;; \
  grade_reset_xcheck=env XCHECK_BUILD=build/tb/xcheck_1200 tests/xcheck/run.sh ;; \
  grade_scan_shift=$(MAKE) scan-sim GRADE=1200 SCAN_DB=$(GRADE_ECO).odb SCAN_DIR=build/scan_1200 ;; \
  grade_vt_share=$(MAKE) vt-share GRADE=1200 VT_SHARE_DESIGN=$(GRADE_ECO).def ;; \
  grade_banned_cells=$(MAKE) banned-cells banned-cells-selftest eco-check-banned-selftest GRADE=1200 BANNED_NETLIST=$(GRADE_ECO).v ;; \
  grade_floorplan=$(MAKE) floorplan-check floorplan-check-selftest GRADE=1200 ;; \
  grade_loops=$(MAKE) loops-eco loops-selftest $(GRADE_ECO_ARGS) ;; \
  grade_pin_order=$(MAKE) pin-order pin-order-selftest GRADE=1200 PIN_ORDER_DEF=$(GRADE_ECO).def ;; \
  grade_clock=$(MAKE) clock-check clock-check-selftest GRADE=1200 ;; \
  grade_release_def=$(MAKE) released-def GRADE=1200 RELEASED_DEF=$(GRADE_ECO).def
SIGNOFF_LANE_compact := compact_signoff=signoff run signoff/$(DESIGN)_compact.toml $(SIGNOFF_FLAGS) -j 5 --out $(SIGNOFF_OUT)_compact ;; \
  compact_reset_xcheck=env XCHECK_BUILD=build/tb/xcheck_compact tests/xcheck/run.sh ;; \
  compact_scan_shift=$(MAKE) scan-sim VARIANT=compact SCAN_DB=$(COMPACT_ECO).odb SCAN_DIR=build/scan_compact ;; \
  compact_vt_share=$(MAKE) vt-share VARIANT=compact VT_SHARE_DESIGN=$(COMPACT_ECO).def ;; \
  compact_banned_cells=$(MAKE) banned-cells banned-cells-selftest eco-check-banned-selftest VARIANT=compact BANNED_NETLIST=$(COMPACT_ECO).v ;; \
  compact_floorplan=$(MAKE) floorplan-check floorplan-check-selftest floorplan-check-compact-selftest VARIANT=compact ;; \
  compact_loops=$(MAKE) loops-eco loops-selftest $(COMPACT_ECO_ARGS) ;; \
  compact_clock=$(MAKE) clock-check clock-check-selftest VARIANT=compact ;; \
  compact_pin_order=$(MAKE) pin-order-scaled pin-order-scaled-selftest VARIANT=compact PIN_ORDER_DEF=$(COMPACT_ECO).def ;; \
  compact_release_def=$(MAKE) released-def VARIANT=compact RELEASED_DEF=$(COMPACT_ECO).def
# Revision B's checks read its results and never start the ECO, which the layout step has run.
SIGNOFF_LANE_revb := revb_signoff=signoff run signoff/$(DESIGN)_revb.toml $(SIGNOFF_FLAGS) -j 5 --out $(SIGNOFF_OUT)_revb ;; \
  revb_reset_xcheck=$(MAKE) revb-sources && env XCHECK_BUILD=build/tb/xcheck_revb XCHECK_RTL_DIR=$(REVB_SOURCE_DIR)/rtl \
    XCHECK_DESIGN=eco/revb_design.json XCHECK_MODELS=tests/unit/tie_cell_model.sv tests/xcheck/run.sh ;; \
  revb_unit=tests/unit/run_revb.sh ;; \
  revb_bench=tests/revb/run.sh all ;; \
  revb_scan_shift=$(MAKE) scan-sim-revb ;; \
  revb_frozen_locations=$(MAKE) frozen-locations-revb frozen-locations-99-selftest ;; \
  revb_spares=$(MAKE) spares-check spares-check-selftest ;; \
  revb_banned_cells=$(MAKE) banned-cells-revb banned-cells-selftest ;; \
  revb_vt_share=$(MAKE) vt-share-revb ;; \
  revb_loops=$(MAKE) loops-revb loops-revb-selftest ;; \
  revb_clock=$(MAKE) clock-check-revb ;; \
  revb_pin_order=$(MAKE) pin-order-revb ;; \
  revb_release_def=$(MAKE) released-def RELEASED_DEF=$(REVB_DEF)
# Revision C's checks read its results likewise. Sign-off's [frozen] base_layers holds every
# instance of revision B in place, and revision C's DEF joins the released ones at its release.
SIGNOFF_LANE_revc := revc_signoff=signoff run signoff/$(DESIGN)_revc.toml $(SIGNOFF_FLAGS) -j 5 --out $(SIGNOFF_OUT)_revc ;; \
  revc_reset_xcheck=$(MAKE) revc-sources && env XCHECK_BUILD=build/tb/xcheck_revc XCHECK_RTL_DIR=$(REVC_SOURCE_DIR)/rtl \
    XCHECK_DESIGN=eco/revc_design.json XCHECK_MODELS=tests/unit/tie_cell_model.sv tests/xcheck/run.sh ;; \
  revc_unit=tests/unit/run_revc.sh ;; \
  revc_bench=tests/revc/run.sh all ;; \
  revc_scan_shift=$(MAKE) scan-sim-revc ;; \
  revc_spares=$(MAKE) spares-check-revc spares-check-revc-selftest ;; \
  revc_banned_cells=$(MAKE) banned-cells-revc banned-cells-selftest ;; \
  revc_vt_share=$(MAKE) vt-share-revc ;; \
  revc_loops=$(MAKE) loops-revc loops-revc-selftest ;; \
  revc_clock=$(MAKE) clock-check-revc ;; \
  revc_pin_order=$(MAKE) pin-order-revc ;; \
  revc_layers=$(MAKE) revc-layers-selftest ;; \
  revc_start_def=$(MAKE) start-def-revc

# Revision D's checks read its results likewise; the power report reads its sign-off run's, and
# revision D's DEF is a released one from release 1.5 on.
SIGNOFF_LANE_revd := revd_signoff=signoff run signoff/$(DESIGN)_revd.toml $(SIGNOFF_FLAGS) -j 5 --out $(SIGNOFF_OUT)_revd ;; \
  revd_power=$(MAKE) power-report-revd power-report-selftest ;; \
  revd_reset_xcheck=$(MAKE) revd-sources && env XCHECK_BUILD=build/tb/xcheck_revd XCHECK_RTL_DIR=$(REVD_SOURCE_DIR)/rtl \
    XCHECK_DESIGN=eco/revd_design.json XCHECK_MODELS=tests/unit/tie_cell_model.sv tests/xcheck/run.sh ;; \
  revd_unit=tests/unit/run_revd.sh ;; \
  revd_mutants=tests/unit/run_revd_mutants.sh ;; \
  revd_bench=tests/revd/run.sh all ;; \
  revd_compare=tests/revd/compare.sh all ;; \
  revd_compare_selftest=tests/revd/compare.sh selftest ;; \
  revd_scan_shift=$(MAKE) scan-sim-revd ;; \
  revd_test_enables=$(MAKE) test-enables-revd ;; \
  revd_spares=$(MAKE) spares-check-revd spares-check-revd-selftest spares-check-selftest ;; \
  revd_banned_cells=$(MAKE) banned-cells-revd banned-cells-selftest ;; \
  revd_vt_share=$(MAKE) vt-share-revd ;; \
  revd_floorplan=$(MAKE) floorplan-check-revd floorplan-check-revd-selftest ;; \
  revd_loops=$(MAKE) loops-revd loops-revd-selftest ;; \
  revd_enables=$(MAKE) enables-revd enables-revd-selftest ;; \
  revd_clock=$(MAKE) clock-check-revd ;; \
  revd_pin_order=$(MAKE) pin-order-revd ;; \
  revd_release_def=$(MAKE) released-def RELEASED_DEF=$(REVD_DEF)

# The derivative bvhb_512's checks read its results likewise.
SIGNOFF_LANE_d512 := d512_signoff=signoff run signoff/$(DESIGN)_512.toml $(SIGNOFF_FLAGS) -j 5 --out $(SIGNOFF_OUT)_512 ;; \
  d512_power=$(MAKE) power-report-d512 power-report-selftest ;; \
  d512_reset_xcheck=$(MAKE) d512-sources && env XCHECK_BUILD=build/tb/xcheck_d512 XCHECK_RTL_DIR=$(D512_SOURCE_DIR)/rtl \
    XCHECK_DESIGN=d512/design.json XCHECK_MODELS='tests/unit/tie_cell_model.sv $(D512_SOURCE_DIR)/tb/models/fakeram7_64x256.sv $(D512_SOURCE_DIR)/tb/models/fakeram_256x128.sv' \
    tests/xcheck/run.sh ;; \
  d512_unit=tests/unit/run_d512.sh ;; \
  d512_mutants=tests/unit/run_d512_mutants.sh ;; \
  d512_bench=tests/d512/run.sh all ;; \
  d512_compare=tests/d512/compare.sh all ;; \
  d512_compare_selftest=tests/d512/compare.sh selftest ;; \
  d512_scan_shift=$(MAKE) scan-sim-d512 ;; \
  d512_test_enables=$(MAKE) test-enables-d512 ;; \
  d512_spares=$(MAKE) spares-check-d512 spares-check-revd-selftest spares-check-selftest ;; \
  d512_banned_cells=$(MAKE) banned-cells-d512 banned-cells-selftest ;; \
  d512_vt_share=$(MAKE) vt-share-d512 ;; \
  d512_floorplan=$(MAKE) floorplan-check-d512 floorplan-check-d512-selftest ;; \
  d512_loops=$(MAKE) loops-d512 loops-d512-selftest ;; \
  d512_enables=$(MAKE) enables-d512 enables-d512-selftest ;; \
  d512_clock=$(MAKE) clock-check-d512 ;; \
  d512_pin_order=$(MAKE) pin-order-d512 ;; \
  d512_release_def=$(MAKE) released-def RELEASED_DEF=$(D512_DEF)
.PHONY: signoff
signoff:
	@echo "signoff: levels $(SIGNOFF_LEVELS)"
	$(foreach level,$(filter $(SIGNOFF_LEVELS),$(SIGNOFF_ORDER)),$(MAKE) $(SIGNOFF_LAYOUT_$(level)) &&) true
	@mkdir -p $(SIGNOFF_VIEWS_LOGS)
	@pids=""; for target in $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_VIEWS_$(level))); do \
	  echo "signoff: $$target, log $(SIGNOFF_VIEWS_LOGS)/$$target.log"; \
	  $(MAKE) --no-print-directory $$target > $(SIGNOFF_VIEWS_LOGS)/$$target.log 2>&1 & pids="$$pids $$!:$$target"; \
	done; failed=0; for entry in $$pids; do \
	  if wait $${entry%%:*}; then echo "signoff: $${entry#*:} done"; \
	  else tail -n 20 $(SIGNOFF_VIEWS_LOGS)/$${entry#*:}.log; echo "signoff: $${entry#*:} FAILED, repeated as a check of its level"; fi; \
	done
	$(PYTHON) scripts/run_checks.py --logs build/signoff_checks --keep-going --listed signoff/pending --at-once _signoff=$(SIGNOFF_AT_ONCE) \
	  $(foreach level,$(SIGNOFF_LEVELS),--lane "$(SIGNOFF_LANE_$(level)) ;; $(level)_views=$(MAKE) --no-print-directory $(SIGNOFF_VIEWS_$(level))" --level $(level)=$(level)_)

# Layout picture by unit, drawn with OpenROAD
UNIT_IMAGE_DEF ?= build/bvhb/final/bvhb.def
UNIT_IMAGE_OUT ?= build/bvhb/images/units.png
IMAGE_THREADS ?= 2

# Draw the cells coloured by unit, with the macros labelled and a legend
# The picture only reads the DEF, so it never starts a layout stage.
.PHONY: unit-image
unit-image:
	@test -f $(UNIT_IMAGE_DEF) || { echo "unit-image: no $(UNIT_IMAGE_DEF), route the design or give UNIT_IMAGE_DEF" >&2; exit 1; }
	@echo "unit-image: $(UNIT_IMAGE_DEF) to $(UNIT_IMAGE_OUT)"
	mkdir -p $(dir $(UNIT_IMAGE_OUT))
	rm -f $(UNIT_IMAGE_OUT)
	cd $(dir $(UNIT_IMAGE_OUT)) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  UNIT_IMAGE_DEF=$(abspath $(UNIT_IMAGE_DEF)) UNIT_IMAGE_OUT=$(abspath $(UNIT_IMAGE_OUT)) \
	  timeout 600 $(OPENROAD) -exit -no_splash -threads $(IMAGE_THREADS) $(abspath flow/unit_image.tcl) < /dev/null
	@test -s $(UNIT_IMAGE_OUT) || { echo "unit-image: no picture written" >&2; exit 1; }

# Layout picture of the revision B changes, drawn with OpenROAD
# Added, spare and resized cells are marked from the change list that the ECO writes.
REVB_IMAGE_DEF ?= build/revb/bvhb_revb.def
REVB_IMAGE_CHANGES ?= build/revb/bvhb_revb_changes.tsv
REVB_IMAGE_OUT ?= build/revb/images/revb.png

.PHONY: revb-image
revb-image:
	@for file in $(REVB_IMAGE_DEF) $(REVB_IMAGE_CHANGES); do \
	  test -f $$file || { echo "revb-image: no $$file, run make revb first" >&2; exit 1; }; done
	mkdir -p $(dir $(REVB_IMAGE_OUT))
	rm -f $(REVB_IMAGE_OUT)
	cd $(dir $(REVB_IMAGE_OUT)) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  REVB_IMAGE_DEF=$(abspath $(REVB_IMAGE_DEF)) REVB_IMAGE_CHANGES=$(abspath $(REVB_IMAGE_CHANGES)) \
	  REVB_IMAGE_OUT=$(abspath $(REVB_IMAGE_OUT)) \
	  timeout 600 $(OPENROAD) -exit -no_splash -threads $(IMAGE_THREADS) $(abspath flow/revb_image.tcl) < /dev/null
	@test -s $(REVB_IMAGE_OUT) || { echo "revb-image: no picture written" >&2; exit 1; }
	@# Reduce the picture to 32 colours, which keeps the marks and cuts the file to about a sixth
	convert $(REVB_IMAGE_OUT) -colors 32 $(REVB_IMAGE_OUT)
