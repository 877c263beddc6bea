include flow/settings.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci early equivalence check-floorplan unit bench picture clean FORCE

export FUNC_SDC := constraints/func.sdc
export SYNTH_NETLIST := $(BUILD_DIR)/synth/synth.v

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/pdn/pdn.odb
place: $(BUILD_DIR)/place/place.odb

# content stamps
# A stage runs again only when the sha256 of its inputs changes. The stamp is rewritten only then, so make's
# date comparison follows content, not the dates of checkouts or copies.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_INPUTS := flow/settings.mk tools/tools.mk

$(BUILD_DIR)/synth/inputs.sha256: FORCE
	@test -f design.json || { echo "design.json is missing"; exit 1; }
	$(call stamp,design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(COMMON_INPUTS))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	rm -rf $(BUILD_DIR)/synth/stages
	$(call SYNTHESIS,$(BUILD_DIR)/synth,$(FUNC_SDC),$(RTL_FILES))
	test -s $@

define layout_stage
$(BUILD_DIR)/$(1)/inputs.sha256: $(2) FORCE
	$$(call stamp,$(2) flow/setup.tcl flow/$(1).tcl $(FUNC_SDC) $(wildcard $(FLOW_HOOKS)/*.tcl) $(COMMON_INPUTS))

$(BUILD_DIR)/$(1)/$(1).odb: $(BUILD_DIR)/$(1)/inputs.sha256
	rm -f $(BUILD_DIR)/$(1)/$(1).odb
	$$(call ROUTER,flow/$(1).tcl,$(BUILD_DIR)/$(1)/$(1).log) > /dev/null
	flow/check_log.sh $(BUILD_DIR)/$(1)/$(1).log
	test -s $$@
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,scan,$(BUILD_DIR)/floorplan/floorplan.odb))
$(eval $(call layout_stage,pdn,$(BUILD_DIR)/scan/scan.odb))
$(eval $(call layout_stage,place,$(BUILD_DIR)/pdn/pdn.odb))

# checks
early: $(BUILD_DIR)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD_DIR)/place/place.def

equivalence: $(BUILD_DIR)/place/place.odb
	$(call EQUIVALENCE,$(BUILD_DIR)/place/place.v,$(BUILD_DIR)/equivalence)

check-floorplan: $(BUILD_DIR)/place/place.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan/floorplan.def --placed $(BUILD_DIR)/place/place.def

unit:
	tests/unit/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff-bench

ci: bench place equivalence early check-floorplan

clean:
	rm -rf $(BUILD_DIR) build/signoff-bench

FORCE:

# picture of the placed block
picture: $(BUILD_DIR)/place/place.png

$(BUILD_DIR)/place/place.png: $(BUILD_DIR)/place/place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/place/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1
