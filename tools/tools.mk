# Tool commands

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout stages, run as Tcl scripts, with the repairs that take this tool's own options
LAYOUT = laypnr -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Equivalence reference and proof
REFERENCE = gatesyn ref --threads $(THREADS)
PROVE = eqcheck

# Pictures come from the open flow's viewer
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)

# Equivalence of the placed scan netlist with the RTL. The prover refuses inputs reached through a
# link or lying in its working folder, so it runs in the real build folder with its inputs one below.
EQUIV_DIR = $(BUILD)/equiv
comma := ,
space := $(subst ,, )
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
kit_lib = $(firstword $(wildcard $(KIT_LIBS)/sg13g2_stdcell/lib/$(1) $(KIT_LIBS)/sg13g2_sram/lib/$(1)))
EQUIV_LIBERTY = $(call kit_lib,sg13g2_stdcell_slow_1p08V_125C.lib) \
    $(foreach macro,$(DESIGN_MACROS),$(call kit_lib,$(macro)_slow_1p08V_125C.lib))

equiv: $(BUILD)/place.done tools/equiv.yaml tools/strip_ports.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) --top $(DESIGN_TOP) -G $(DESIGN_PARAMETERS) $(addprefix -D ,$(DESIGN_DEFINES)) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL)
	python3 tools/strip_ports.py $(BUILD)/place.v $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBERTY)))|' -e 's|@TOP@|$(DESIGN_TOP)|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(PROVE) --config job.yaml 2>&1 | tee prove.log

# Versions of the installed tools
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	    command -v $$tool >/dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	    echo "tools: $$($$tool --version 2>&1 | head -1)"; \
	done

# Layout stream and its checks, in KLayout
STREAM = klayout -zz -r

# Liberty views are read back in the open timer
TIMER = sta -no_init -no_splash -exit
