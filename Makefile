SHELL := bash
.SHELLFLAGS := -eo pipefail -c

PLATFORM ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
KIT := build/kit
PYTHON_EXE ?= python3

export KIT THREADS PLATFORM

include tools/tools.mk
include model/murphi/model.mk
include model/rekey_spread.mk

.PHONY: all kit ci signoff part top synth-part place-part timing-part picture-part synth-top place-top \
	timing-top picture-top cts-top route-top gds-top views-part cts-part route-part gds-part FORCE

all: part top

# technology setup

VT_TAGS := R L SL
VT_NAMES := RVT LVT SLVT
MACROS := fakeram_256x64
WITHDRAWN := fakeram_256x128

kit: $(KIT)/lef.list $(KIT)/lib_ss.list $(KIT)/lib_tt.list $(KIT)/lib_ff.list $(KIT)/gds.list $(KIT)/macros.list

# The withdrawn memory shape is filtered out of every list, so no step of the flow can read one of its views.
$(KIT)/lef.list:
	mkdir -p $(@D)
	ls -d -U $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	   $(foreach tag,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	   $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef) | grep -v $(WITHDRAWN) > $@

$(KIT)/lib_%.list:
	mkdir -p $(@D)
	corner=$$(echo $* | tr a-z A-Z); \
	ls -d -U $(foreach vt,$(VT_NAMES),$(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$${corner}_nldm_211120.lib.gz \
	      $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$${corner}_nldm_220122.lib.gz \
	      $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$${corner}_nldm_211120.lib.gz \
	      $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$${corner}_nldm_211120.lib.gz \
	      $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$${corner}_nldm_220123.lib) \
	   $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib) | grep -v $(WITHDRAWN) > $@

$(KIT)/gds.list:
	mkdir -p $(@D)
	ls -d -U $(foreach tag,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) | grep -v $(WITHDRAWN) > $@

$(KIT)/macros.list:
	mkdir -p $(@D)
	ls -d -U $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef $(PLATFORM)/lib/NLDM/$(macro).lib $(PLATFORM)/verilog/$(macro).v) \
	   | grep -v $(WITHDRAWN) > $@

# content stamps
# A stage is redone when the content of a source changes, not its date, because a fresh checkout
# dates every file anew while the build folder may be kept.
src = $(addprefix build/stamps/,$(addsuffix .sha,$(1)))

# A file is written only when its content changes. The temporary file is the shell's own, since several
# makes may run at once.
update_file = $(1) > $@.$$$$.new && { cmp -s $@.$$$$.new $@ && rm -f $@.$$$$.new || mv $@.$$$$.new $@; }

build/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@$(call update_file,sha1sum $*)

# partition

PART_RTL ?= rtl/sess_pkg.sv $(filter-out rtl/sess_pkg.sv rtl/sess_top%,$(wildcard rtl/*.sv))
PART := build/sess_part

$(PART)/files.list: $(PART_RTL) FORCE
	mkdir -p $(@D)
	$(call update_file,printf '%s\n' $(PART_RTL))

$(PART)/synth/netlist.v: $(PART)/files.list $(call src,$(PART_RTL) constraints/sess_part.func.sdc tools/synth.tcl) $(KIT)/lib_ss.list $(KIT)/lef.list
	rm -rf $(@D)
	$(call synthesize,sess_part,$<,constraints/sess_part.func.sdc,$(@D),RVT)

synth-part: $(PART)/synth/netlist.v

# layout stages, each from the checkpoint of the one before
# Every stage reads the level's settings and constraints, the common setup and the layout tool's hooks.
stage_inputs = build/stamps/flow/$(1).settings.tcl.sha build/stamps/constraints/$(1).func.sdc.sha \
	build/stamps/constraints/$(1).shift.sdc.sha $(call src,flow/setup.tcl $(LAYOUT_HOOKS))
STAGE_INPUTS = $(call stage_inputs,%)

build/%/floorplan.odb: build/%/synth/netlist.v $(KIT)/lib_ss.list $(KIT)/lib_tt.list $(KIT)/lib_ff.list $(KIT)/lef.list $(KIT)/gds.list build/stamps/flow/%.floorplan.tcl.sha $(STAGE_INPUTS)
	$(call layout_stage,$*,flow/$*.floorplan.tcl)

build/%/scan_swap.odb: build/%/floorplan.odb $(call src,flow/scan_swap.tcl) $(STAGE_INPUTS)
	$(call layout_stage,$*,flow/scan_swap.tcl)

build/%/global_place.odb: build/%/scan_swap.odb $(call src,flow/global_place.tcl) $(STAGE_INPUTS)
	$(call layout_stage,$*,flow/global_place.tcl)

build/%/scan_stitch.odb: build/%/global_place.odb $(call src,flow/scan_stitch.tcl) $(STAGE_INPUTS)
	$(call layout_stage,$*,flow/scan_stitch.tcl)

build/%/detail_place.odb: build/%/scan_stitch.odb $(call src,flow/detail_place.tcl) $(STAGE_INPUTS)
	$(call layout_stage,$*,flow/detail_place.tcl)

build/%/cts.odb: build/%/detail_place.odb $(call src,flow/cts.tcl) $(STAGE_INPUTS)
	$(call layout_stage,$*,flow/cts.tcl)

build/%/global_route.odb: build/%/cts.odb $(call src,flow/global_route.tcl) $(STAGE_INPUTS)
	$(call layout_stage,$*,flow/global_route.tcl)
	head -3 build/$*/global_route.timing.rpt

# The routed database takes an ECO on extracted wires, and the router's result stays as routed.odb.
build/%/detail_route.odb: build/%/global_route.odb $(call src,flow/detail_route.tcl flow/eco.tcl) $(STAGE_INPUTS)
	$(call layout_stage,$*,flow/detail_route.tcl)
	mv $@ build/$*/routed.odb
	$(call layout_stage,$*,flow/eco.tcl)
	head -4 build/$*/eco.timing.rpt

build/%/final.odb: build/%/detail_route.odb $(call src,flow/finish.tcl) $(STAGE_INPUTS)
	$(call layout_stage,$*,flow/finish.tcl)
	head -4 build/$*/final.timing.rpt

build/%/final.gds: build/%/final.odb $(call src,flow/gds.py) $(KIT)/gds.list
	$(PYTHON_EXE) flow/gds.py $* > build/$*/gds.log 2>&1 || { tail -20 build/$*/gds.log; exit 1; }

build/%/detail_place.timing.rpt: build/%/detail_place.odb $(call src,flow/timing.tcl) $(STAGE_INPUTS)
	STAGE=detail_place $(call layout_stage,$*,flow/timing.tcl)
	head -4 $@

build/%/checks.ok: build/%/scan_stitch.odb $(call src,flow/checks.tcl) $(STAGE_INPUTS)
	STAGE=scan_stitch $(call layout_stage,$*,flow/checks.tcl)
	touch $@

build/%/scan_stitch.compare.v: build/%/scan_stitch.odb $(call src,flow/equivalence_netlist.tcl) $(STAGE_INPUTS)
	STAGE=scan_stitch $(call layout_stage,$*,flow/equivalence_netlist.tcl)

build/%/detail_place.png: build/%/detail_place.odb $(call src,flow/picture.tcl) build/stamps/flow/%.settings.tcl.sha
	LEVEL=$* STAGE=detail_place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > build/$*/picture.log 2>&1

build/%/final.png: build/%/final.odb $(call src,flow/picture.tcl) build/stamps/flow/%.settings.tcl.sha
	LEVEL=$* STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > build/$*/picture.log 2>&1

place-part: $(PART)/detail_place.odb
timing-part: $(PART)/detail_place.timing.rpt
picture-part: $(PART)/detail_place.png
cts-part: $(PART)/cts.odb
route-part: $(PART)/final.odb
gds-part: $(PART)/final.gds $(PART)/final.png

part: timing-part picture-part

ci:
	scripts/ci.sh

# release 1.2: the 1.0 levels as the start, the ECO levels, the sign-off of each ECO level and the
# project's own checks on the ECO layout
signoff:
	scripts/signoff.sh

FORCE:

# No file is intermediate, so that none is deleted after a build and no layout stage that pattern rules
# reach is redone: with files left intermediate (.SECONDARY), GNU make redid a level's synthesis and
# every stage after it when a content stamp had been brought up to date earlier in the same run, as when
# the ECO's build reaches the 1.0 databases.
$(if $(filter notintermediate,$(.FEATURES)),,$(error GNU make 4.4 or later is needed, for .NOTINTERMEDIATE))
.NOTINTERMEDIATE:

# project checks
# The withdrawn shape is looked for in every netlist and DEF of the 1.0 layouts too, since the ECO
# levels start from them.
WITHDRAWN_ALL := $(foreach level,$(PART) build/sess_top,$(addprefix $(level)/,synth/netlist.v detail_place.v detail_place.def \
	scan_stitch.def cts.def final.def final.v))

# views of the routed partition for the top
$(PART)/views.sdc: $(call src,constraints/sess_part.func.sdc)
	grep -v set_driving_cell constraints/sess_part.func.sdc > $@

# OpenROAD writes the views from the routed DEF and its extraction, since the router's own views gave
# the partition's outputs about 280 ps less delay than flat timing finds.
$(PART)/views/sess_part_%.lib: $(PART)/final.odb $(PART)/views.sdc $(call src,flow/views.tcl) $(call stage_inputs,sess_part)
	CORNER=$* LEVEL=sess_part openroad -no_splash -threads $(THREADS) -exit flow/views.tcl > $(PART)/views_$*.log 2>&1 \
	  || { tail -20 $(PART)/views_$*.log; exit 1; }

views-part: $(PART)/views/sess_part_ss.lib $(PART)/views/sess_part_tt.lib $(PART)/views/sess_part_ff.lib

# top

TOP_RTL ?= rtl/sess_pkg.sv $(filter-out rtl/sess_pkg.sv rtl/sess_part_%,$(wildcard rtl/*.sv))
TOP := build/sess_top

$(TOP)/files.list: $(TOP_RTL) FORCE
	mkdir -p $(@D)
	$(call update_file,printf '%s\n' $(TOP_RTL))

$(TOP)/synth/netlist.v: $(TOP)/files.list $(call src,$(TOP_RTL) constraints/sess_top.func.sdc tools/synth.tcl) $(PART)/views/sess_part_ss.lib $(PART)/views/sess_part_tt.lib $(PART)/views/sess_part_ff.lib
	rm -rf $(@D)
	$(call synthesize,sess_top,$<,constraints/sess_top.func.sdc,$(@D),RVT,sess_part,$(PART)/views)

$(TOP)/synth_box/netlist.v: $(TOP)/files.list $(call src,$(TOP_RTL) constraints/sess_top.func.sdc tools/synth.tcl) $(KIT)/lib_ss.list $(KIT)/lef.list
	rm -rf $(@D)
	$(call synthesize,sess_top,$<,constraints/sess_top.func.sdc,$(@D),RVT,sess_part,)

# The top's tree starts with a trunk of its own to the partitions' clock pins.
$(TOP)/cts.odb: $(TOP)/detail_place.odb $(call src,flow/sess_top.cts.tcl) $(call stage_inputs,sess_top)
	$(call layout_stage,sess_top,flow/sess_top.cts.tcl)

# The top's layout takes each partition from the partition's own GDS.
$(TOP)/final.gds: $(TOP)/final.odb $(call src,flow/gds.py) $(KIT)/gds.list $(PART)/final.gds $(PART)/views/sess_part.lef
	$(PYTHON_EXE) flow/gds.py sess_top $(PART)/views/sess_part.lef $(PART)/final.gds > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

# supply feed points of the top's sign-off, at the bump pads over the routed die
signoff/sess_top.bumps.toml: $(TOP)/final.odb $(call src,scripts/bumps.py flow/sess_top.settings.tcl)
	$(PYTHON_EXE) scripts/bumps.py flow/sess_top.settings.tcl $(TOP)/final.def $@

synth-top: $(TOP)/synth/netlist.v
place-top: $(TOP)/detail_place.odb
timing-top: $(TOP)/detail_place.timing.rpt
picture-top: $(TOP)/detail_place.png
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds $(TOP)/final.png signoff/sess_top.bumps.toml

top: timing-top picture-top

# scan shift of the routed netlists
SCAN_KIT := $(KIT)/lib_ss.list $(KIT)/lef.list $(KIT)/macros.list

include scripts/exceptions.mk
include flow/handoff.mk
include flow/eco.mk
