# Synthesis of each level

ifndef SYNTH
include tools/flow.mk
endif

SYNTH_LEVELS = link_port local_port router

# Unpack the slow Liberty files of every threshold flavour
SYNTH_KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB_DIR = build/lib/asap7
SYNTH_SLOW_GROUPS = INVBUF_%_SS_nldm_220122 SIMPLE_%_SS_nldm_211120 AO_%_SS_nldm_211120 OA_%_SS_nldm_211120
SYNTH_SLOW_PACKED = $(foreach vt,RVT LVT SLVT,$(subst %,$(vt),$(SYNTH_SLOW_GROUPS)))
SYNTH_SLOW_LIBS = $(foreach name,$(SYNTH_SLOW_PACKED),$(SYNTH_LIB_DIR)/asap7sc7p5t_$(name).lib) \
            $(foreach vt,RVT LVT SLVT,$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS = $(foreach name,fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34,$(SYNTH_KIT_LIB_DIR)/$(name).lib)

$(SYNTH_LIB_DIR)/%.lib: $(SYNTH_KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(SYNTH_LIB_DIR)/%.lib: $(SYNTH_KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: libs synth $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equiv-synth-,$(SYNTH_LEVELS))
libs: $(SYNTH_SLOW_LIBS)
synth: $(addprefix synth-,$(SYNTH_LEVELS))

# List a level's sources from its design description
synth_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

blackboxes_router = link_port local_port
blackboxes_link_port =
blackboxes_local_port =

# Build one level: netlist, constraints as used, reports and the SLVT share
define synth_level
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: designs/$(1).json constraints/$(1).sdc constraints/mode.tcl constraints/margins.tcl \
                         $(SYNTH_SCRIPT) $(call synth_design_files,$(1)) $(SYNTH_SLOW_LIBS)
	@mkdir -p build/$(1)/synth
	@echo "Synthesizing $(1)"
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json > build/$(1)/synth/sources.txt
	LIB_DIR=$(SYNTH_LIB_DIR) MACRO_LIBS="$(SYNTH_MACRO_LIBS)" BLACKBOXES="$(blackboxes_$(1))" \
	  $(SYNTH) $(SYNTH_SCRIPT) $(1) build/$(1)/synth/sources.txt constraints/$(1).sdc build/$(1)/synth $(SYNTH_PARAMETERS) \
	  > build/$(1)/synth/synth.log 2>&1 || (tail -20 build/$(1)/synth/synth.log; exit 1)
	cp constraints/$(1).sdc constraints/mode.tcl constraints/margins.tcl build/$(1)/synth/
	python3 scripts/slvt_share.py build/$(1)/synth/$(1).v
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# Prove each synthesized netlist equal to its RTL
$(foreach level,$(SYNTH_LEVELS),$(eval equiv-synth-$(level): build/$(level)/synth/$(level).v ; LIB_DIR=$(SYNTH_LIB_DIR) $(EQUIV_SCRIPT) $(level)))
