# ovsf_rake implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

REVISION ?= base
REVISIONS ?= base sttd base4 sttd4
THREADS ?= 8
SIGNOFF_FLAGS ?=
DESIGN := designs/ovsf_rake_$(REVISION).json
BUILD := build/flow/$(REVISION)

# Top, sources and macros come from the design description
design_field = $(shell python3 -c "import json; value = json.load(open('$(DESIGN)')).get('$(1)') or ''; print(' '.join(value) if isinstance(value, list) else value)")
DESIGN_TOP := $(call design_field,top)
DESIGN_MACROS := $(call design_field,macros)
DESIGN_DEFINES := $(call design_field,defines)
RTL := $(call design_field,files)
FINGERS ?= $(if $(filter OVSF_RAKE_FOUR_FINGERS,$(DESIGN_DEFINES)),4,3)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/cells.tcl flow/views.tcl tools/layout_hooks.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/outline.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/ties.tcl flow/report.tcl $(CONSTRAINTS)
CTS_SCRIPTS := $(FLOW_COMMON) flow/cts.tcl flow/trunk.tcl flow/scan.tcl flow/report.tcl $(CONSTRAINTS)
GROUTE_SCRIPTS := $(FLOW_COMMON) flow/groute.tcl flow/report.tcl $(CONSTRAINTS)
ROUTE_SCRIPTS := $(FLOW_COMMON) flow/route.tcl flow/report.tcl $(CONSTRAINTS)
FINAL := $(BUILD)/final

# Sign-off of the revision's sources and routed block
SIGNOFF_RUN := signoff run signoff/$(DESIGN_TOP).toml -D revision=$(REVISION)

# The revision's defines reach every step that reads the RTL
export DESIGN_TOP DESIGN_MACROS DESIGN_DEFINES THREADS
export DESIGN_PARAMETERS := FINGERS=$(FINGERS)
export DESIGN_SOURCES := $(BUILD)/synth/sources.f
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_SDC := constraints/func.sdc
export SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v
export FLOW_BUILD := $(BUILD)

include tools/tools.mk

.PHONY: signoff-long survivor-diff pictures model-check bench bench-checks tools-check all synth floorplan place cts groute route final early check-floorplan check-clocks check-layers \
    check-final check-pins area signoff signoff-revision equiv ci ci-revision clean-flow FORCE
.DELETE_ON_ERROR:

all: final

synth: $(BUILD)/synth.done
floorplan: $(BUILD)/floorplan.done $(BUILD)/floorplan.png
place: $(BUILD)/place.done $(BUILD)/place.png
cts: $(BUILD)/cts.done $(BUILD)/cts.png
groute: $(BUILD)/groute.done $(BUILD)/groute.png
route: $(BUILD)/route.done $(BUILD)/route.png $(BUILD)/congestion.png
final: $(FINAL)/$(DESIGN_TOP).gds $(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).v

# Each stage has a key, the hash of what it reads. A key file changes only when its content does,
# so a stage reruns after a real change and not after a touch.
define update_key
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

$(BUILD)/synth.key: FORCE
	$(call update_key,$(DESIGN) $(RTL) $(CONSTRAINTS) tools/synth.tcl flow/cells.tcl flow/views.tcl,FINGERS=$(FINGERS) DEFINES=$(DESIGN_DEFINES))

$(BUILD)/synth.done: $(BUILD)/synth.key
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL) > $(DESIGN_SOURCES)
	$(SYNTHESIZE) 2>&1 | tee $(BUILD)/synth.log
	@touch $@

$(BUILD)/floorplan.key: $(BUILD)/synth.done FORCE
	$(call update_key,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS),)

$(BUILD)/floorplan.done: $(BUILD)/floorplan.key
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log
	@touch $@

$(BUILD)/place.key: $(BUILD)/floorplan.done FORCE
	$(call update_key,$(BUILD)/floorplan.def $(PLACE_SCRIPTS),PLACE_DENSITY=$(PLACE_DENSITY) PLACE_SEED=$(PLACE_SEED))

$(BUILD)/place.done: $(BUILD)/place.key
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(BUILD)/place.log
	@touch $@

$(BUILD)/cts.key: $(BUILD)/place.done FORCE
	$(call update_key,$(BUILD)/place.def $(CTS_SCRIPTS),)

$(BUILD)/cts.done: $(BUILD)/cts.key
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log
	@touch $@

$(BUILD)/groute.key: $(BUILD)/cts.done FORCE
	$(call update_key,$(BUILD)/cts.def $(GROUTE_SCRIPTS),)

$(BUILD)/groute.done: $(BUILD)/groute.key
	$(LAYOUT) flow/groute.tcl 2>&1 | tee $(BUILD)/groute.log
	@touch $@

$(BUILD)/route.key: $(BUILD)/groute.done FORCE
	$(call update_key,$(BUILD)/groute.def $(BUILD)/groute.guide $(ROUTE_SCRIPTS),)

$(BUILD)/route.done: $(BUILD)/route.key
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(BUILD)/route.log
	@touch $@

# The routed block as sign-off reads it
$(FINAL)/$(DESIGN_TOP).def: $(BUILD)/route.done
	@mkdir -p $(FINAL)
	cp $(BUILD)/route.def $@

$(FINAL)/$(DESIGN_TOP).v: $(BUILD)/route.done
	@mkdir -p $(FINAL)
	cp $(BUILD)/route.v $@

$(FINAL)/$(DESIGN_TOP).gds: $(FINAL)/$(DESIGN_TOP).def flow/gds.py
	STREAM_DEF=$< STREAM_GDS=$@ $(STREAM) flow/gds.py 2>&1 | tee $(BUILD)/gds.log

# Pictures of the saved stages
$(BUILD)/%.png: $(BUILD)/%.done flow/image.tcl
	IMAGE_DEF=$(BUILD)/$*.def IMAGE_PNG=$@ $(PICTURE) flow/image.tcl > $(BUILD)/$*.png.log 2>&1

# Picture of the routed block as the README shows it, with 256 colours
doc/images/route_$(REVISION).png: $(FINAL)/$(DESIGN_TOP).def flow/image.tcl
	IMAGE_WIDTH=1000 IMAGE_DEF=$< IMAGE_PNG=$(BUILD)/readme.png $(PICTURE) flow/image.tcl > $(BUILD)/readme.png.log 2>&1
	convert $(BUILD)/readme.png -colors 256 PNG8:$@

pictures:
	@for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory doc/images/route_$$revision.png REVISION=$$revision || exit 1; \
	done

# Share of each layer's tracks that the routed wires take, tile by tile
$(BUILD)/congestion.png: $(BUILD)/route.done scripts/congestion_map.py
	python3 scripts/congestion_map.py $(BUILD)/route.def $@ 2>&1 | tee $(BUILD)/congestion.log

# Constraints and taps of the placed block, as sign-off reads them
early: $(BUILD)/place.done
	$(SIGNOFF_RUN) --early $(BUILD)/place.def --out build/signoff/early-$(REVISION)

check-floorplan: $(BUILD)/place.done
	CHECK_DEF=$(BUILD)/place.def CHECK_LEF=$(BUILD)/place.lef $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log
	@echo "check: turning C0's pins north in a copy, which the check must refuse"
	sed -e '/- u_capture0_ram.u_macro RM_/s/) N ;/) FS ;/' $(BUILD)/place.def > $(BUILD)/damaged.def
	@if CHECK_DEF=$(BUILD)/damaged.def $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/check_damaged.log 2>&1; then \
	    echo "check: FAIL the damaged floorplan passed"; exit 1; fi
	@grep "FAIL macro u_capture0_ram" $(BUILD)/check_damaged.log
	@echo "check: the damaged floorplan was refused"

# Clock insertion delay, skew, SRAM clock advance and SRAM hold at both corners. The placed block,
# whose clocks reach the SRAMs with no advance, must be refused.
check-clocks: $(FINAL)/$(DESIGN_TOP).def
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner CHECK_DEF=$< $(LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/clocks_$$corner.log || exit 1; \
	done
	@echo "check: timing the placed block, whose SRAM clocks have no advance, which the check must refuse"
	@if CHECK_CORNER=slow CHECK_ESTIMATE=1 CHECK_DEF=$(BUILD)/place.def $(LAYOUT) scripts/clock_report.tcl > $(BUILD)/clocks_placed.log 2>&1; then \
	    echo "check: FAIL the placed block passed"; exit 1; fi
	@grep "FAIL slow u_work0_ram.u_macro hold" $(BUILD)/clocks_placed.log
	@echo "check: the placed block was refused"

# TopMetal2 stays empty in the stream; a copy with two wide straps must be refused
check-layers: $(FINAL)/$(DESIGN_TOP).gds
	CHECK_GDS=$< $(STREAM) scripts/check_layers.py 2>&1 | tee $(BUILD)/layers.log
	@if CHECK_DAMAGE=1 CHECK_GDS=$< $(STREAM) scripts/check_layers.py > $(BUILD)/layers_damaged.log 2>&1; then \
	    echo "check: FAIL the damaged stream passed"; exit 1; fi
	@grep "FAIL 1 places" $(BUILD)/layers_damaged.log
	@echo "check: the damaged stream was refused"

# Floorplan, utilization over the L and scan on the routed block
check-final: $(FINAL)/$(DESIGN_TOP).def
	CHECK_DEF=$< CHECK_LEF=$(BUILD)/place.lef $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_final.log

# The whole run of one revision: every stage to the stream, sign-off of the routed block at every corner
# and mode, then the project's own checks. SIGNOFF_FLAGS=--record renews its figures in runs/signoff.csv.
signoff-revision: final
	@status=0; \
	$(SIGNOFF_RUN) --out build/signoff/$(REVISION) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff.log || status=1; \
	$(MAKE) -k --no-print-directory check-final check-clocks check-layers check-scan || status=1; \
	$(MAKE) --no-print-directory check-reset RESET_NETLISTS="$(SYNTH_NETLIST) $(FINAL)/$(DESIGN_TOP).v" || status=1; \
	exit $$status

# Every revision, one after the other, then the comparison of their pins and the runs too long for CI
signoff:
	@status=0; \
	for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory signoff-revision REVISION=$$revision || status=1; \
	done; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	$(MAKE) --no-print-directory signoff-long || status=1; \
	exit $$status

# The bench of the RTL in the simulator from an unknown start and in Verilator from a random start,
# the pair store and tap match mutants of the first sttd draw against the whole sttd bench, and the
# differential runs of the base4 and sttd4 survivors
signoff-long:
	@status=0; \
	for revision in $(REVISIONS); do \
	    tb/run_bench.sh -R $$revision -s simulator || status=1; \
	    tb/run_bench.sh -R $$revision -s verilator -r || status=1; \
	done; \
	scripts/rerun_mutants.sh || status=1; \
	$(MAKE) --no-print-directory survivor-diff || status=1; \
	exit $$status

# The survivors of the base4 and sttd4 mutant checks and the copies that must differ, each run against the
# unchanged RTL of its revision at the ports on the same random stimulus
survivor-diff:
	scripts/survivor_diff.sh

# Every revision has the base revision's pins; a copy with srch_slot moved must be refused
PIN_LAYOUTS := $(foreach revision,$(REVISIONS),build/flow/$(revision)/final/$(DESIGN_TOP).def)
PIN_BASE := $(firstword $(PIN_LAYOUTS))

# Cells that the layout adds after synthesis, by class and step, for every revision. A ledger with
# a line cut short must be refused.
area: FORCE
	@for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory final REVISION=$$revision || exit 1; \
	done
	python3 scripts/area_ledger.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(foreach revision,$(REVISIONS),$(revision)=build/flow/$(revision)/ledger) | tee build/area_ledger.rst
	@echo "area: cutting a line of the base ledger in a copy, which the breakdown must refuse"
	rm -rf build/ledger_damaged && cp -r build/flow/base/ledger build/ledger_damaged
	sed -i '5s/ .*//' build/ledger_damaged/place.txt
	@if python3 scripts/area_ledger.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    base=build/ledger_damaged > build/ledger_damaged.log 2>&1; then echo "area: FAIL the damaged ledger passed"; exit 1; fi
	@grep "FAIL .*unparsed" build/ledger_damaged.log
	@echo "area: the damaged ledger was refused"

check-pins:
	@for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory final REVISION=$$revision || exit 1; \
	done
	@for layout in $(filter-out $(PIN_BASE),$(PIN_LAYOUTS)); do \
	    python3 scripts/compare_pins.py $(PIN_BASE) $$layout || exit 1; \
	done
	@echo "pins: moving srch_slot in a copy, which the comparison must refuse"
	sed '/- srch_slot /,/;/ s/FIXED ( \([0-9]*\)0 /FIXED ( \15 /' $(PIN_BASE) > build/flow/base/pins_moved.def
	@if python3 scripts/compare_pins.py $(PIN_BASE) build/flow/base/pins_moved.def \
	    > build/flow/base/pins_moved.log 2>&1; then echo "pins: FAIL the moved pin passed"; exit 1; fi
	@grep "FAIL srch_slot places" build/flow/base/pins_moved.log
	@echo "pins: the moved pin was refused"

# Reference model checks, the generated cases included
model-check:
	python3 -m unittest discover -s tests/model

# Sign-off checks of the sources: lock, design description, bench, coverage and mutants
bench: bench-checks

bench-checks:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/bench-$(REVISION)

# The bench checks of every revision side by side, each printed whole when it ends. Each reads rtl/
# as it is and writes only its own folder under build/signoff, so the four share no file.
ci-bench-%:
	$(MAKE) --no-print-directory bench-checks REVISION=$*

# Checks of one revision that need no routing, besides its bench checks
ci-revision: place check-floorplan check-scan-placed check-reset early equiv

ci: model-check formal
	$(MAKE) --no-print-directory -j4 -O $(addprefix ci-bench-,$(REVISIONS))
	@for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory ci-revision REVISION=$$revision || exit 1; \
	done

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Counter limits of the register file, proved on every revision. formal-fault removes a saturation in
# a copy of the register file, which every proof must refuse.
.PHONY: formal formal-fault

formal:
	scripts/formal.sh

formal-fault:
	scripts/formal.sh fault

# Scan shift through every chain, on the placed and on the routed netlist
.PHONY: check-scan-placed check-scan check-reset
SCAN_CHECK := build/scanchk/$(REVISION)

check-scan-placed: $(BUILD)/place.done
	DESIGN=$(DESIGN) scripts/check_scan.sh $(BUILD)/place.v $(SCAN_CHECK)/placed

check-scan: $(FINAL)/$(DESIGN_TOP).v
	DESIGN=$(DESIGN) scripts/check_scan.sh $< $(SCAN_CHECK)/final

# Reset from an unknown state, on the RTL and on the synthesized netlist
RESET_NETLISTS ?= $(SYNTH_NETLIST) $(BUILD)/place.v

check-reset: $(BUILD)/place.done
	DESIGN=$(DESIGN) scripts/check_reset.sh $(RESET_NETLISTS) -o $(SCAN_CHECK)/reset

# Hand-off views of the routed block. Each timing model is written in a session of its own at one corner,
# since a session with several corners gives every model the slow corner's clock-to-output.
.PHONY: views views-revision
VIEWS := $(BUILD)/views
VIEWS_SCRATCH := build/views/$(REVISION)
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
VIEWS_COPIES := $(addprefix $(VIEWS)/$(DESIGN_TOP),.gds .v .def)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(DESIGN_TOP)_$(mode).sdc)
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib)
VIEWS_LAYOUT = VIEWS_DB=$(BUILD)/route.odb VIEWS_DIR=$(VIEWS) VIEWS_SCRATCH=$(VIEWS_SCRATCH) VIEWS_CORNERS="$(VIEWS_CORNERS)" THREADS=$(VIEWS_THREADS) $(LAYOUT)
VIEWS_CHECK = python3 scripts/check_views.py --top $(DESIGN_TOP) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
    --outline $(BUILD)/outline.tcl --settings flow/settings.tcl \
    --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --timer "$(TIMER)"

views:
	@for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory views-revision REVISION=$$revision || exit 1; \
	done

views-revision: $(VIEWS_COPIES) $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB) scripts/check_views.py scripts/check_views.tcl
	@mkdir -p $(VIEWS_SCRATCH)
	$(VIEWS_CHECK) $(VIEWS) 2>&1 | tee $(VIEWS_SCRATCH)/check.log
	@echo "views: dropping srch_slot from a copy of the abstract, which the check must refuse"
	rm -rf $(VIEWS_SCRATCH)/damaged
	mkdir -p $(VIEWS_SCRATCH)/damaged
	ln -s $(abspath $(VIEWS))/* $(VIEWS_SCRATCH)/damaged/
	rm $(VIEWS_SCRATCH)/damaged/$(DESIGN_TOP).lef
	awk '/^  PIN srch_slot$$/ { skip = 1 } !skip { print } /^  END srch_slot$$/ { skip = 0 }' \
	    $(VIEWS)/$(DESIGN_TOP).lef > $(VIEWS_SCRATCH)/damaged/$(DESIGN_TOP).lef
	@if $(VIEWS_CHECK) $(VIEWS_SCRATCH)/damaged > $(VIEWS_SCRATCH)/check_damaged.log 2>&1; then \
	    echo "views: FAIL the damaged abstract passed"; exit 1; fi
	@grep "FAIL lef pins: .*not in the abstract srch_slot" $(VIEWS_SCRATCH)/check_damaged.log
	@echo "views: the damaged abstract was refused"

$(VIEWS_COPIES): $(VIEWS)/%: $(FINAL)/%
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_TOP).lef $(VIEWS_SPEF) &: $(BUILD)/route.done flow/handoff.tcl flow/handoff_extract.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_SCRATCH)
	$(VIEWS_LAYOUT) flow/handoff_extract.tcl 2>&1 | tee $(VIEWS_SCRATCH)/extract.log

$(VIEWS_SDC): $(VIEWS)/$(DESIGN_TOP)_%.sdc: $(VIEWS_SPEF) flow/handoff.tcl flow/handoff_sdc.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEWS_SCRATCH)
	VIEWS_MODE=$* $(VIEWS_LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(VIEWS_SCRATCH)/sdc_$*.log

$(VIEWS_LIB): $(VIEWS)/$(DESIGN_TOP)_%.lib: $(VIEWS)/$(DESIGN_TOP)_%.spef $(VIEWS)/$(DESIGN_TOP)_func.sdc flow/handoff.tcl flow/handoff_model.tcl
	@mkdir -p $(VIEWS_SCRATCH)
	VIEWS_CORNER=$* $(VIEWS_LAYOUT) flow/handoff_model.tcl 2>&1 | tee $(VIEWS_SCRATCH)/model_$*.log
