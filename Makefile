include flow/settings.mk
include flow/backend.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: metal-source metal-synth metal-map metal-hints metal-proof prove-map metal-layout eco-synth eco-cone eco-layout eco-picture synth floorplan place stitch cts route leakage eco final signoff views grade-views ci early equivalence equivalence-reference equivalence-layout check-floorplan check-spares check-sdc unit bench gate-monitor picture clean FORCE

export FUNC_SDC := constraints/func.sdc
export SYNTH_NETLIST := $(BUILD_DIR)/synth/synth.v

# release 1.5's metal-only ECO on release 1.4's layout
METAL_DIR := build/$(DESIGN)_metal
METAL_MAP := $(METAL_DIR)/map
METAL_LAYOUT := $(METAL_DIR)/final
METAL_SYNTH := $(METAL_DIR)/synth/synth.v
# hints for the proofs of the ECO'd netlists: release 1.4's synthesis stages with the change added
METAL_HINTS := $(METAL_DIR)/hints/stages

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/pdn/pdn.odb
place: $(BUILD_DIR)/place/place.odb
stitch: $(BUILD_DIR)/stitch/stitch.odb
cts: $(BUILD_DIR)/cts/cts.odb
route: $(BUILD_DIR)/route/route.odb
leakage: $(BUILD_DIR)/leakage/leakage.odb
eco: $(BUILD_DIR)/eco/eco.odb
final: $(BUILD_DIR)/final/final.gds runs/layout.png runs/layout_spares.png

# content stamps
# A stage runs again only when the sha256 of its inputs changes. The stamp is rewritten only then, so make's
# date comparison follows content, not the dates of checkouts or copies.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_INPUTS := flow/settings.mk tools/tools.mk $(LAYOUT_DESIGN_FILE)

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
$(eval $(call layout_stage,place,$(BUILD_DIR)/pdn/pdn.odb flow/backend.mk flow/spares.tcl))
BACKEND_INPUTS := flow/backend.mk flow/backend.tcl flow/extract.tcl
$(eval $(call layout_stage,stitch,$(BUILD_DIR)/place/place.odb $(BACKEND_INPUTS)))
$(eval $(call layout_stage,cts,$(BUILD_DIR)/stitch/stitch.odb $(BACKEND_INPUTS) constraints/shift.sdc))
$(eval $(call layout_stage,route,$(BUILD_DIR)/cts/cts.odb $(BACKEND_INPUTS)))
$(eval $(call layout_stage,leakage,$(BUILD_DIR)/route/route.odb $(BACKEND_INPUTS)))
$(eval $(call layout_stage,eco,$(BUILD_DIR)/leakage/leakage.odb $(BACKEND_INPUTS) constraints/shift.sdc))
$(eval $(call layout_stage,final,$(BUILD_DIR)/eco/eco.odb $(BACKEND_INPUTS)))

# GDS
# The SRAMs have no layout in the kit, so their cells stay empty and signoff takes them as black boxes.
STREAM_CELLS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the GDS of a DEF, with the merge's log in the GDS's folder
define stream_gds
	klayout -zz -r flow/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(STREAM_CELLS)" -rd empty='fake.*' \
	    -rd def=$(1) -rd out=$@ > $(dir $@)stream.log 2>&1 \
	    || { cat $(dir $@)stream.log; exit 1; }
	test -s $@
endef

$(BUILD_DIR)/final/final.gds: $(BUILD_DIR)/final/final.odb flow/stream.py
	$(call stream_gds,$(BUILD_DIR)/final/final.def)

runs/layout.png: $(BUILD_DIR)/final/final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/final/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/final/picture.log 2>&1

# the spare cells marked, over the whole block and around the ring groups
runs/layout_spares.png: $(BUILD_DIR)/final/final.gds scripts/mark_picture.py
	python3 scripts/mark_picture.py --gds $(BUILD_DIR)/final/final.gds --def $(BUILD_DIR)/final/final.def \
	    --cells spare_ --detail-cells spare_ring --out $@ --detail runs/layout_spares_ring.png

# every spare cell with its kind, place, clock and use, for the next metal-only change
runs/spares.tsv: $(BUILD_DIR)/final/final.odb scripts/check_spares.py
	python3 scripts/check_spares.py $(BUILD_DIR)/final/final.def --table $@ \
	    > $(BUILD_DIR)/final/spares.log || { cat $(BUILD_DIR)/final/spares.log; exit 1; }

# sign-off of the final layout
# One layout serves both grades. Each grade's configuration names its design file, whose first clock sets
# the period of the bench and of the power runs.
GRADES := fennel_lfe fennel_lfe_1000
METAL_GRADES := fennel_lfe_metal fennel_lfe_metal_1000
SIGNOFF_GRADES ?= $(GRADES)
# the design file that a grade's configuration names, for a shell loop over $$grade
GRADE_DESIGN = sed -n 's/^design = "\(.*\)"$$/\1/p' signoff/$$grade.toml
# standard-cell energy over the workload's window: release 1.1 drew 1,771 nJ, and either grade may take 10% more
MAX_ENERGY_NJ := 1948
# SIGNOFF_FLAGS passes --record after a change that moves the figures.
SIGNOFF_FLAGS ?=
# The own checks judge CHECK_LAYOUT, a folder with one netlist (.v), one DEF and one slow SPEF. Its netlist
# must equal the RTL of the first design file once the scan chains are cut. Each NAME=FILE of CHECK_DESIGNS
# gives a design file and the name of its outputs, and the first also gives the RTL of the four-state run.
# The grades' power runs go side by side, four threads each.
CHECK_LAYOUT ?= $(BUILD_DIR)/final
CHECK_DESIGNS ?= $(foreach grade,$(SIGNOFF_GRADES),$(grade)=$(shell grade=$(grade); $(GRADE_DESIGN)))
# Every check runs, and the target fails afterwards if any of them failed.
signoff: $(BUILD_DIR)/final/final.gds runs/layout.png runs/layout_spares.png runs/spares.tsv
	status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	    signoff run signoff/$$grade.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-$$grade || status=1; \
	done; \
	layout=(); \
	for kind in .v .def .slow.spef; do \
	    files=($(CHECK_LAYOUT)/*$$kind); \
	    [ $${#files[@]} -eq 1 ] && [ -f "$$files" ] || { echo "FAIL $(CHECK_LAYOUT) holds no single *$$kind"; status=1; }; \
	    layout+=("$${files[0]}"); \
	done; \
	echo "own checks of $${layout[*]}"; \
	python3 scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan/floorplan.def --placed $${layout[1]} || status=1; \
	python3 scripts/check_spares.py $${layout[1]} || status=1; \
	python3 scripts/check_gating.py $${layout[0]} || status=1; \
	python3 scripts/check_vt.py $${layout[0]} || status=1; \
	first=$(firstword $(CHECK_DESIGNS)); DESIGN_FILE=$${first#*=} tools/xstate.sh || status=1; \
	tools/scan_shift.sh $${layout[0]} || status=1; \
	work=$(dir $(CHECK_LAYOUT:/=))equivalence-layout; \
	mkdir -p $$work && python3 scripts/scan_cut.py $${layout[0]} $$work/final_cut.v \
	    && DESIGN_FILE=$${first#*=} $(call EQUIVALENCE,$$work/final_cut.v,$$work) || status=1; \
	names=(); \
	for entry in $(CHECK_DESIGNS); do \
	    name=$$(basename $${entry%%=*} .json); \
	    design=$${entry#*=}; \
	    test -f "$$design" || { echo "FAIL $$name has no design file"; status=1; continue; }; \
	    python3 scripts/power_ratio.py $${layout[0]} --spef $${layout[2]} --design $$design \
	        --max-energy-nj $(MAX_ENERGY_NJ) --out build/power-$$name --jobs 4 > build/power-$$name.log 2>&1 & \
	    names+=("$$name:$$!"); \
	done; \
	for entry in "$${names[@]}"; do \
	    name=$${entry%%:*}; \
	    wait $${entry#*:} || status=1; \
	    echo "power of $$name"; \
	    cat build/power-$$name.log; \
	done; \
	for entry in $(CHECK_DESIGNS); do \
	    name=$$(basename $${entry%%=*} .json); \
	    design=$${entry#*=}; \
	    test -f "$$design" || continue; \
	    echo "own checks of $$name ($$design)"; \
	    DESIGN_FILE=$$design GATE_OUT=build/gate_monitor-$$name tests/checks/gate_monitor.sh || status=1; \
	    DESIGN_FILE=$$design SRAM_OUT=build/sram_activity-$$name tests/checks/sram_activity.sh || status=1; \
	done; \
	exit $$status

# picture of release 1.5 with the used spares and the new nets marked
runs/layout_metal.png: $(METAL_LAYOUT)/final.gds scripts/mark_picture.py $(METAL_MAP)/map.tcl
	python3 scripts/mark_picture.py --gds $(METAL_LAYOUT)/final.gds --def $(METAL_LAYOUT)/final.def \
	    --cells $$(tail -n +2 $(METAL_MAP)/used.tsv | cut -f1 | paste -sd,) --nets edge_ \
	    --out $@ --detail runs/layout_metal_detail.png

# hand-off views
# Each grade gets the full set in a folder of its own, from the one layout and the grade's period. Each
# corner's Liberty is written in a session of its own, because with several corners loaded the timing model
# takes the slow clock-to-output at every corner. The kit has one set of extraction rules, so the three
# corners' SPEF files are equal in content.
VIEWS_ROOT := build/views
VIEWS_DIR ?= $(VIEWS_ROOT)/$(DESIGN)_1000
VIEW_CORNERS := slow typical fast
# outline, pins and macro placement of release 1.1, which every release keeps
OUTLINE := flow/outline.tsv
views: $(BUILD_DIR)/final/final.gds
	rm -rf $(VIEWS_ROOT)
	for grade in $(GRADES); do \
	    design=$$($(GRADE_DESIGN)); \
	    period=$$(python3 -c 'import json, sys; print(round(1000 * json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]))' "$$design"); \
	    echo "views of $$grade at $$period ps"; \
	    $(MAKE) --no-print-directory grade-views VIEWS_DIR=$(VIEWS_ROOT)/$$grade CORE_PERIOD_PS=$$period; \
	    python3 scripts/check_lef.py --lef $(VIEWS_ROOT)/$$grade/$(DESIGN).lef --def $(BUILD_DIR)/final/final.def \
	        --reference $(OUTLINE); \
	done

grade-views:
	mkdir -p $(VIEWS_DIR)/work
	cp $(BUILD_DIR)/final/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/final/final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/final/final.slow.spef $(VIEWS_DIR)/$(DESIGN)_slow.spef
	cp $(BUILD_DIR)/final/final.slow.spef $(VIEWS_DIR)/$(DESIGN)_typical.spef
	cp $(BUILD_DIR)/final/final.fast.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef
	for mode in func shift; do \
	    for corner in $(VIEW_CORNERS); do \
	        session=$(VIEWS_DIR)/work/$${mode}_$$corner; \
	        VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	            $(call ROUTER,flow/views.tcl,$$session.log) > /dev/null; \
	        flow/check_log.sh $$session.log; \
	        python3 scripts/ship_views.py sdc $$session.sdc --latency $$session.latency \
	            --source constraints/$$mode.sdc --design $(DESIGN) --mode $$mode --corner $$corner \
	            -o $(VIEWS_DIR)/$(DESIGN)_$${mode}_$$corner.sdc; \
	        if [ $$mode = func ]; then \
	            python3 scripts/ship_views.py liberty $(VIEWS_DIR)/$(DESIGN)_$$corner.lib --ports $$session.ports; \
	        fi; \
	    done; \
	done
	$(MAKE) --no-print-directory check-sdc VIEWS_DIR=$(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	    python3 scripts/check_views.py --views $(VIEWS_DIR) --corner $$corner; \
	done

# the shipped SDC standing alone (CHECK_SDC names other files, for a bad input)
CHECK_SDC ?= $(VIEWS_DIR)/$(DESIGN)_*_*.sdc
CHECK_SDC_WORK ?= $(VIEWS_DIR)/work
check-sdc:
	python3 scripts/check_sdc.py $(CHECK_SDC) --netlist $(VIEWS_DIR)/$(DESIGN).v \
	    --liberty "$(SLOW_LIBS) $(MACRO_LIBS)" --work $(CHECK_SDC_WORK)

# functional ECO
# A change to the RTL reaches the routed layout as the fan-in cone of one register. ECO_SOURCE holds the
# changed RTL with the paths of the design file, ECO_REGISTER names the register as synthesis names it, and
# the new cells and nets take ECO_PREFIX. The changed RTL goes through the unchanged synthesis script, the
# cone is taken from its netlist, and the stages copy it into the final database in their own folder.
ECO_NAME ?= change
ECO_DIR := build/$(DESIGN)_$(ECO_NAME)
ECO_SOURCE ?= $(ECO_DIR)/source
ECO_REGISTER ?=
ECO_PREFIX ?= $(ECO_NAME)_
ECO_LAYOUT := $(ECO_DIR)/final
ECO_SYNTH := $(ECO_DIR)/synth/synth.v
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_CONE := $(ECO_DIR)/cone/cone.tcl
ECO_STAGE_INPUTS := flow/setup.tcl flow/backend.tcl flow/cone.tcl flow/backend.mk flow/extract.tcl $(FUNC_SDC) constraints/shift.sdc \
    $(wildcard $(FLOW_HOOKS)/*.tcl) $(COMMON_INPUTS)

eco-synth: $(ECO_SYNTH)
eco-cone: $(ECO_CONE)
eco-layout: $(ECO_LAYOUT)/final.gds

$(ECO_DIR)/synth/inputs.sha256: FORCE
	@test -n "$(ECO_REGISTER)" || { echo "ECO_REGISTER is not set"; exit 1; }
	$(call stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(COMMON_INPUTS))

$(ECO_SYNTH): $(ECO_DIR)/synth/inputs.sha256
	rm -rf $(ECO_DIR)/synth/stages
	$(call SYNTHESIS,$(ECO_DIR)/synth,$(FUNC_SDC),$(ECO_RTL_FILES))
	test -s $@

$(ECO_DIR)/cone/inputs.sha256: $(ECO_SYNTH) FORCE
	$(call stamp,$(ECO_SYNTH) scripts/eco_cone.py flow/settings.mk)

$(ECO_CONE): $(ECO_DIR)/cone/inputs.sha256
	python3 scripts/eco_cone.py --netlist $(ECO_SYNTH) --register '$(ECO_REGISTER)' --prefix $(ECO_PREFIX) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --tcl $@ --report $(ECO_DIR)/cone/cone.txt

define eco_stage
$(ECO_DIR)/$(1)/inputs.sha256: $(2) FORCE
	$$(call stamp,$(2) flow/$(1).tcl $(ECO_STAGE_INPUTS))

$(ECO_DIR)/$(1)/$(1).odb: $(ECO_DIR)/$(1)/inputs.sha256
	rm -f $$@
	BUILD_DIR=$(ECO_DIR) ECO_START=$(3) ECO_CONE=$(ECO_CONE) ECO_LAYOUT=$(ECO_LAYOUT) ECO_PREFIX=$(ECO_PREFIX) \
	    $$(call ROUTER,flow/$(1).tcl,$(ECO_DIR)/$(1)/$(1).log) > /dev/null
	flow/check_log.sh $(ECO_DIR)/$(1)/$(1).log
	test -s $$@
endef

$(eval $(call eco_stage,cone_insert,$(BUILD_DIR)/final/final.odb $(ECO_CONE),$(BUILD_DIR)/final/final.odb))
$(eval $(call eco_stage,cone_final,$(ECO_DIR)/cone_insert/cone_insert.odb,$(ECO_DIR)/cone_insert/cone_insert.odb))

$(ECO_LAYOUT)/final.gds: $(ECO_DIR)/cone_final/cone_final.odb flow/stream.py
	$(call stream_gds,$(ECO_LAYOUT)/final.def)

# picture of the changed layout with the new cells marked, whole and around the cone
eco-picture: $(ECO_DIR)/layout.png

$(ECO_DIR)/layout.png: $(ECO_LAYOUT)/final.gds scripts/mark_picture.py
	python3 scripts/mark_picture.py --gds $(ECO_LAYOUT)/final.gds --def $(ECO_LAYOUT)/final.def --cells $(ECO_PREFIX) \
	    --out $@ --detail $(ECO_DIR)/layout_cone.png

# metal-only ECO
# Release 1.5 is release 1.4's routed layout with the edge-seen bit built from its spare cells. Neither make
# signoff nor CI builds it. Its targets start with a hash check of release 1.4's final layout, which make
# final builds up to commit 217bf72 and, with the leakage stage, no longer builds. The locked
# rtl/, tb/, tests/cases/ and model/ stay as they are; the change's sources are a copy under build/ with
# the patches of eco/ applied, the RTL patch first.
METAL_SOURCE := $(METAL_DIR)/source
METAL_PATCHES := eco/edge_seen_rtl.patch $(filter-out eco/edge_seen_rtl.patch,$(sort $(wildcard eco/*.patch)))
METAL_COPIED := rtl tb tests/cases tests/models model

metal-source: $(METAL_SOURCE)/applied

$(METAL_DIR)/source.sha256: FORCE
	$(call stamp,$(METAL_PATCHES) $(shell find $(METAL_COPIED) -type f | sort))

$(METAL_SOURCE)/applied: $(METAL_DIR)/source.sha256
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)/tests
	cp -r rtl tb model $(METAL_SOURCE)/
	cp -r tests/cases tests/models $(METAL_SOURCE)/tests/
	for patch in $(METAL_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(METAL_SOURCE) --forward --batch --no-backup-if-mismatch < $$patch; \
	done
	! find $(METAL_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	printf '%s\n' $(METAL_PATCHES) > $@

# the patched RTL through the unchanged synthesis script, which names the new registers and gives the
# proofs their hints
METAL_RTL_FILES = $(addprefix $(METAL_SOURCE)/,$(RTL_FILES))

metal-synth: $(METAL_SYNTH)

$(METAL_DIR)/synth/inputs.sha256: $(METAL_SOURCE)/applied FORCE
	$(call stamp,$(METAL_RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(COMMON_INPUTS))

$(METAL_SYNTH): $(METAL_DIR)/synth/inputs.sha256
	rm -rf $(METAL_DIR)/synth/stages
	$(call SYNTHESIS,$(METAL_DIR)/synth,$(FUNC_SDC),$(METAL_RTL_FILES))
	test -s $@

# mapping onto the spares
# Release 1.4's final DEF and netlist must be the released ones before anything is built on them. The
# netlist patch of eco/ is bound to free spares, the edits go into a copy of the final database, and the
# edited netlist is proved equal to the patched RTL, with the register map, before any wire is routed.
METAL_CELLS := eco/edge_seen.cells
METAL_START := $(BUILD_DIR)/final/final.odb
SPARE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

metal-map: $(METAL_DIR)/metal_map/metal_map.v
metal-hints: $(METAL_HINTS)/ladder.txt
metal-proof: $(METAL_DIR)/proof/passed
metal-layout: $(METAL_LAYOUT)/final.gds

$(METAL_DIR)/release_1.4.checked: $(BUILD_DIR)/final/final.odb eco/release_1.4.sha256
	mkdir -p $(dir $@)
	sha256sum -c eco/release_1.4.sha256 || { echo "FAIL release 1.4's final layout was not rebuilt unchanged"; exit 1; }
	touch $@

$(METAL_MAP)/inputs.sha256: $(METAL_DIR)/release_1.4.checked FORCE
	$(call stamp,$(BUILD_DIR)/final/final.def $(METAL_CELLS) scripts/metal_map.py)

$(METAL_MAP)/map.tcl: $(METAL_MAP)/inputs.sha256
	python3 scripts/metal_map.py --def $(BUILD_DIR)/final/final.def --lef $(SPARE_LEFS) --patch $(METAL_CELLS) \
	    --tcl $@ --used $(METAL_MAP)/used.tsv --registers $(METAL_MAP)/registers.tsv --report $(METAL_MAP)/map.txt

METAL_STAGE_ENV = BUILD_DIR=$(METAL_DIR) METAL_START=$(METAL_START) METAL_EDITS=$(METAL_MAP)/map.tcl \
    METAL_USED=$(METAL_MAP)/used.tsv METAL_LAYOUT=$(METAL_LAYOUT) METAL_PROVED=$(METAL_DIR)/metal_map/metal_map.v

$(METAL_DIR)/metal_map/inputs.sha256: $(METAL_MAP)/map.tcl FORCE
	$(call stamp,$(METAL_MAP)/map.tcl flow/metal_map.tcl flow/setup.tcl flow/backend.tcl $(COMMON_INPUTS))

$(METAL_DIR)/metal_map/metal_map.v: $(METAL_DIR)/metal_map/inputs.sha256
	rm -f $@
	$(METAL_STAGE_ENV) $(call ROUTER,flow/metal_map.tcl,$(METAL_DIR)/metal_map/metal_map.log) > /dev/null
	flow/check_log.sh $(METAL_DIR)/metal_map/metal_map.log
	test -s $@

# The mapped netlist keeps release 1.4's products, which the patched RTL's own synthesis builds anew, so its
# proof takes release 1.4's stages with the change added as hints (scripts/eco_stages.py); the patched RTL's
# synthesis gives the new registers' names and ladder rows.
$(METAL_HINTS)/ladder.txt: $(SYNTH_NETLIST) $(METAL_SYNTH) scripts/eco_stages.py
	python3 scripts/eco_stages.py $(BUILD_DIR)/synth/stages $(METAL_DIR)/synth/stages $(METAL_HINTS)

# REGISTER_MAP, MAPPED_NETLIST and METAL_PROOF name another map, netlist and folder, for a bad input.
REGISTER_MAP ?= $(METAL_MAP)/registers.tsv
MAPPED_NETLIST ?= $(METAL_DIR)/metal_map/metal_map.v
METAL_PROOF ?= $(METAL_DIR)/proof
$(METAL_DIR)/proof/passed: $(METAL_DIR)/metal_map/metal_map.v $(METAL_SYNTH) $(METAL_HINTS)/ladder.txt $(METAL_MAP)/registers.tsv \
    scripts/register_map.py
	rm -f $@
	$(MAKE) --no-print-directory prove-map REGISTER_MAP=$(METAL_MAP)/registers.tsv \
	    MAPPED_NETLIST=$(METAL_DIR)/metal_map/metal_map.v METAL_PROOF=$(METAL_DIR)/proof
	touch $@

prove-map: $(METAL_HINTS)/ladder.txt
	mkdir -p $(METAL_PROOF)
	python3 scripts/register_map.py $(MAPPED_NETLIST) $(METAL_PROOF)/mapped.v --map $(REGISTER_MAP) \
	    --reference $(METAL_SYNTH)
	python3 scripts/scan_cut.py $(METAL_PROOF)/mapped.v $(METAL_PROOF)/mapped_cut.v
	DESIGN_FILE=design_metal.json HINT_STAGES=$(METAL_HINTS) $(call EQUIVALENCE,$(METAL_PROOF)/mapped_cut.v,$(METAL_PROOF)) \
	    || { echo "FAIL mapped netlist against the patched RTL with the register map $(REGISTER_MAP)"; exit 1; }
	echo "PASS mapped netlist against the patched RTL with the register map $(REGISTER_MAP)"

$(METAL_DIR)/metal_route/inputs.sha256: $(METAL_DIR)/proof/passed FORCE
	$(call stamp,$(METAL_MAP)/map.tcl $(METAL_DIR)/metal_map/metal_map.v flow/metal_route.tcl flow/setup.tcl \
	    flow/backend.tcl flow/extract.tcl flow/backend.mk $(FUNC_SDC) constraints/shift.sdc $(wildcard $(FLOW_HOOKS)/*.tcl) $(COMMON_INPUTS))

$(METAL_LAYOUT)/final.odb: $(METAL_DIR)/metal_route/inputs.sha256
	rm -f $@
	$(METAL_STAGE_ENV) $(call ROUTER,flow/metal_route.tcl,$(METAL_DIR)/metal_route/metal_route.log) > /dev/null
	flow/check_log.sh $(METAL_DIR)/metal_route/metal_route.log
	test -s $@

$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.odb flow/stream.py
	$(call stream_gds,$(METAL_LAYOUT)/final.def)

# checks
# The grades' early runs go side by side, half the threads each, and each log is shown when both are done.
early: $(BUILD_DIR)/place/place.odb
	runs=(); \
	for grade in $(GRADES); do \
	    signoff run signoff/$$grade.toml -j $$(( $(THREADS) / 2 )) --early $(BUILD_DIR)/place/place.def \
	        --out build/signoff-early-$$grade > build/signoff-early-$$grade.log 2>&1 & \
	    runs+=("$$grade:$$!"); \
	done; \
	status=0; \
	for entry in "$${runs[@]}"; do \
	    wait $${entry#*:} || status=1; \
	    cat build/signoff-early-$${entry%%:*}.log; \
	done; \
	exit $$status

equivalence: $(BUILD_DIR)/place/place.odb
	$(call EQUIVALENCE,$(BUILD_DIR)/place/place.v,$(BUILD_DIR)/equivalence)

# the final netlist against the placed one, which the target above proves equal to the RTL
LAYOUT_NETLIST ?= $(BUILD_DIR)/final/final.v
LAYOUT_WORK ?= $(BUILD_DIR)/equivalence-layout
equivalence-layout: $(BUILD_DIR)/final/final.odb
	$(call LAYOUT_EQUIVALENCE,$(BUILD_DIR)/place/place.v,$(LAYOUT_NETLIST),$(LAYOUT_WORK))

# the synthesized netlist against the RTL of an earlier revision, for a change that must keep the function
# (default: release 1.1)
REFERENCE ?= 6e555f5
equivalence-reference: $(SYNTH_NETLIST)
	$(call EQUIVALENCE,$(SYNTH_NETLIST),$(BUILD_DIR)/equivalence-$(REFERENCE),$(REFERENCE))

CHECK_DEF ?= $(BUILD_DIR)/place/place.def
check-floorplan: $(BUILD_DIR)/place/place.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan/floorplan.def --placed $(CHECK_DEF)

check-spares: $(BUILD_DIR)/place/place.odb
	python3 scripts/check_spares.py $(CHECK_DEF)

unit:
	tests/unit/run.sh

# Coverage, mutants and the planted faults do not depend on the period, so the faster grade runs its bench
# alone.
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants,faults --out build/signoff-bench
	signoff run signoff/$(DESIGN)_1000.toml -j $(THREADS) --only lock,design,bench --out build/signoff-bench-1000

gate-monitor:
	tests/checks/gate_monitor.sh

ci: bench gate-monitor place equivalence early check-floorplan check-spares

clean:
	rm -rf $(BUILD_DIR) build/signoff-* build/power-* build/gate_monitor-* build/sram_activity-* $(VIEWS_ROOT)

FORCE:

# picture of the placed block
picture: $(BUILD_DIR)/place/place.png

$(BUILD_DIR)/place/place.png: $(BUILD_DIR)/place/place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/place/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1
