# release 1.2: the functional ECO on the 1.0 layouts
# The sources are copied with the patches of eco/ applied, and the ECO levels build from that copy and
# from the 1.0 databases, which stay as the 1.0 rules build them.

ECO := build/eco
ECO_TREE := $(ECO)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(shell find rtl tb model tests -type f ! -name '*.pyc' ! -path '*/__pycache__/*'))
ECO_PART := build/sess_part_eco
ECO_TOP := build/sess_top_eco

.PHONY: eco-tree synth-part-eco place-part-eco cts-part-eco route-part-eco gds-part-eco views-part-eco \
	equivalence-part-eco ci-part-eco early-part-eco early-top-eco synth-top-eco route-top-eco gds-top-eco eco \
	check-utilization-eco check-floorplan-eco check-floorplan-top-eco check-withdrawn-eco check-withdrawn-ci-eco \
	check-clock-eco check-slvt-eco check-slvt-block-eco scan-part-eco scan-top-eco reset-x-eco reset-x-part-eco \
	reset-x-top-eco flat-timing-eco flat-clock-eco exceptions-eco

# patched copy of the sources
# The list names every patch and source, so that one added or removed redoes the copy as a changed one does.
$(ECO)/tree.list: FORCE
	@mkdir -p $(@D)
	@$(call update_file,printf '%s\n' $(ECO_PATCHES) -- $(ECO_SOURCES))

$(ECO)/tree.ok: $(ECO)/tree.list $(call src,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_tree.sh)
	rm -f $@
	scripts/eco_tree.sh $(ECO_TREE) $(ECO_PATCHES)
	touch $@

eco-tree: $(ECO)/tree.ok

# files of a level in the copy, in the order of the 1.0 lists, and a digest of their content
# $(1) folder of the level, $(2) files
define eco_files
$(1)/files.list: $(ECO)/tree.ok FORCE
	@mkdir -p $$(@D)
	@$$(call update_file,printf '%s\n' $$(strip $(2)))

$(1)/files.sha: $(1)/files.list FORCE
	@$$(call update_file,sha1sum $$$$(cat $$<))
endef

$(eval $(call eco_files,$(ECO_PART),$$(ECO_TREE)/rtl/sess_pkg.sv \
	$$(filter-out $$(ECO_TREE)/rtl/sess_pkg.sv $$(ECO_TREE)/rtl/sess_top%,$$(wildcard $$(ECO_TREE)/rtl/*.sv))))
$(eval $(call eco_files,$(ECO_TOP),$$(ECO_TREE)/rtl/sess_pkg.sv \
	$$(filter-out $$(ECO_TREE)/rtl/sess_pkg.sv $$(ECO_TREE)/rtl/sess_part_%,$$(wildcard $$(ECO_TREE)/rtl/*.sv))))

# ECO partition

$(ECO_PART)/synth/netlist.v: $(ECO_PART)/files.list $(ECO_PART)/files.sha $(call src,constraints/sess_part.func.sdc tools/synth.tcl) \
	  $(KIT)/lib_ss.list $(KIT)/lef.list
	rm -rf $(@D)
	$(call synthesize,sess_part,$<,constraints/sess_part.func.sdc,$(@D),RVT)

synth-part-eco: $(ECO_PART)/synth/netlist.v

# layout of the ECO partition
# The floorplan is the frame of the 1.0 routed partition (outline, rows, tracks, pins, macros, taps and
# supply grid) with the new netlist in it. Registers and clock gates start from their 1.0 places, and the
# stages after the scan swap are those of 1.0, each from the checkpoint of the one before.
ECO_PART_INPUTS := $(call stage_inputs,sess_part) $(call src,flow/sess_part_eco.settings.tcl)

$(ECO_PART)/frame.def: $(PART)/final.odb $(call src,flow/eco_frame.tcl) $(ECO_PART_INPUTS)
	mkdir -p $(@D)
	$(call layout_stage,sess_part_eco,flow/eco_frame.tcl)
	grep '^frame:' $(ECO_PART)/eco_frame.log

$(ECO_PART)/floorplan.odb: $(ECO_PART)/synth/netlist.v $(ECO_PART)/frame.def $(KIT)/lib_ss.list $(KIT)/lib_tt.list \
	  $(KIT)/lib_ff.list $(KIT)/lef.list $(KIT)/gds.list $(call src,flow/eco_floorplan.tcl) $(ECO_PART_INPUTS)
	$(call layout_stage,sess_part_eco,flow/eco_floorplan.tcl)

# $(1) stage, $(2) stage before, $(3) script
define eco_part_stage
$(ECO_PART)/$(1).odb: $(ECO_PART)/$(2).odb $(call src,$(3)) $(ECO_PART_INPUTS)
	$$(call layout_stage,sess_part_eco,$(3))
endef

$(eval $(call eco_part_stage,scan_swap,floorplan,flow/scan_swap.tcl))
$(eval $(call eco_part_stage,global_place,scan_swap,flow/eco_global_place.tcl))
$(eval $(call eco_part_stage,scan_stitch,global_place,flow/scan_stitch.tcl))
$(eval $(call eco_part_stage,detail_place,scan_stitch,flow/detail_place.tcl))
$(eval $(call eco_part_stage,cts,detail_place,flow/cts.tcl))

$(ECO_PART)/global_place.odb: $(ECO_PART)/frame.def

$(ECO_PART)/global_route.odb: $(ECO_PART)/cts.odb $(call src,flow/global_route.tcl) $(ECO_PART_INPUTS)
	$(call layout_stage,sess_part_eco,flow/global_route.tcl)
	head -3 $(ECO_PART)/global_route.timing.rpt

$(ECO_PART)/detail_route.odb: $(ECO_PART)/global_route.odb $(call src,flow/detail_route.tcl flow/eco.tcl) $(ECO_PART_INPUTS)
	$(call layout_stage,sess_part_eco,flow/detail_route.tcl)
	mv $@ $(ECO_PART)/routed.odb
	$(call layout_stage,sess_part_eco,flow/eco.tcl)
	head -4 $(ECO_PART)/eco.timing.rpt

$(ECO_PART)/final.odb: $(ECO_PART)/detail_route.odb $(call src,flow/finish.tcl) $(ECO_PART_INPUTS)
	$(call layout_stage,sess_part_eco,flow/finish.tcl)
	head -4 $(ECO_PART)/final.timing.rpt

$(ECO_PART)/detail_place.timing.rpt: $(ECO_PART)/detail_place.odb $(call src,flow/timing.tcl) $(ECO_PART_INPUTS)
	STAGE=detail_place $(call layout_stage,sess_part_eco,flow/timing.tcl)
	head -4 $@

$(ECO_PART)/checks.ok: $(ECO_PART)/scan_stitch.odb $(call src,flow/checks.tcl) $(ECO_PART_INPUTS)
	STAGE=scan_stitch $(call layout_stage,sess_part_eco,flow/checks.tcl)
	touch $@

$(ECO_PART)/scan_stitch.compare.v: $(ECO_PART)/scan_stitch.odb $(call src,flow/equivalence_netlist.tcl) $(ECO_PART_INPUTS)
	STAGE=scan_stitch $(call layout_stage,sess_part_eco,flow/equivalence_netlist.tcl)

# gds.py takes a level's folder by the design's name, so it runs where build/DESIGN is the ECO's folder.
# $(1) design, $(2) folder of the ECO level, $(3) views of its blocks
define eco_gds
	rm -rf $(ECO)/gds/$(1)
	mkdir -p $(ECO)/gds/$(1)/build
	ln -s $(abspath $(2)) $(ECO)/gds/$(1)/build/$(1)
	cd $(ECO)/gds/$(1) && KIT=$(abspath $(KIT)) $(PYTHON_EXE) $(abspath flow/gds.py) $(1) $(abspath $(3)) \
	  > $(abspath $(2))/gds.log 2>&1 || { tail -20 $(abspath $(2))/gds.log; exit 1; }
	tail -1 $(2)/gds.log
endef

$(ECO_PART)/final.gds: $(ECO_PART)/final.odb $(call src,flow/gds.py) $(KIT)/gds.list
	$(call eco_gds,sess_part,$(ECO_PART))

place-part-eco: $(ECO_PART)/detail_place.timing.rpt
cts-part-eco: $(ECO_PART)/cts.odb
route-part-eco: $(ECO_PART)/final.odb
gds-part-eco: $(ECO_PART)/final.gds $(ECO_PART)/final.png

# views of the ECO partition, each corner in a session of its own as for 1.0
$(ECO_PART)/views.sdc: $(call src,constraints/sess_part.func.sdc)
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/sess_part.func.sdc > $@

$(ECO_PART)/views/sess_part_eco_%.lib: $(ECO_PART)/final.odb $(ECO_PART)/views.sdc $(call src,flow/views.tcl) $(ECO_PART_INPUTS)
	CORNER=$* LEVEL=sess_part_eco openroad -no_splash -threads $(THREADS) -exit flow/views.tcl > $(ECO_PART)/views_$*.log 2>&1 \
	  || { tail -20 $(ECO_PART)/views_$*.log; exit 1; }

$(ECO_PART)/views/sess_part_eco.lef: $(ECO_PART)/views/sess_part_eco_ss.lib

views-part-eco: $(ECO_PART)/views/sess_part_eco_ss.lib $(ECO_PART)/views/sess_part_eco_tt.lib $(ECO_PART)/views/sess_part_eco_ff.lib

# equivalence of the stitched netlist with the patched RTL
equivalence-part-eco: $(ECO_PART)/scan_stitch.compare.v
	$(call equivalence,sess_part,$(ECO_PART)/files.list,$<,$(ECO_PART)/synth/stages,'core_clk',$(ECO_PART)/equivalence)

# ECO top
# The top is laid out again in its 1.0 frame and takes the ECO partition's views: same LEF and pins, new
# Liberty.
ECO_PART_VIEWS := $(ECO_PART)/views/sess_part_eco.lef $(foreach corner,ss tt ff,$(ECO_PART)/views/sess_part_eco_$(corner).lib)
ECO_TOP_INPUTS := $(call stage_inputs,sess_top) $(call src,flow/sess_top_eco.settings.tcl)

# The synthesis script takes a block's views by the block's name.
$(ECO_TOP)/views/sess_part%: $(ECO_PART)/views/sess_part_eco%
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/synth/netlist.v: $(ECO_TOP)/files.list $(ECO_TOP)/files.sha $(call src,constraints/sess_top.func.sdc tools/synth.tcl) \
	  $(foreach view,.lef _ss.lib _tt.lib _ff.lib,$(ECO_TOP)/views/sess_part$(view))
	rm -rf $(@D)
	$(call synthesize,sess_top,$<,constraints/sess_top.func.sdc,$(@D),RVT,sess_part,$(ECO_TOP)/views)

$(ECO_TOP)/synth_box/netlist.v: $(ECO_TOP)/files.list $(ECO_TOP)/files.sha $(call src,constraints/sess_top.func.sdc tools/synth.tcl) \
	  $(KIT)/lib_ss.list $(KIT)/lef.list
	rm -rf $(@D)
	$(call synthesize,sess_top,$<,constraints/sess_top.func.sdc,$(@D),RVT,sess_part,)

synth-top-eco: $(ECO_TOP)/synth/netlist.v

# layout of the ECO top
# As for the partition: the frame of the 1.0 routed top (outline, rows and the trunk's rows, tracks, pins,
# partitions, taps and supply grid) with the new netlist in it, the registers and clock gates starting
# from their 1.0 places, and the 1.0 stages after the scan swap, each from the checkpoint of the one before.
$(ECO_TOP)/frame.def: $(TOP)/final.odb $(call src,flow/eco_frame.tcl) $(ECO_TOP_INPUTS)
	mkdir -p $(@D)
	$(call layout_stage,sess_top_eco,flow/eco_frame.tcl)
	grep '^frame:' $(ECO_TOP)/eco_frame.log

$(ECO_TOP)/floorplan.odb: $(ECO_TOP)/synth/netlist.v $(ECO_TOP)/frame.def $(ECO_PART_VIEWS) $(KIT)/lib_ss.list $(KIT)/lib_tt.list \
	  $(KIT)/lib_ff.list $(KIT)/lef.list $(KIT)/gds.list $(call src,flow/eco_floorplan.tcl) $(ECO_TOP_INPUTS)
	$(call layout_stage,sess_top_eco,flow/eco_floorplan.tcl)

# $(1) stage, $(2) stage before, $(3) script
define eco_top_stage
$(ECO_TOP)/$(1).odb: $(ECO_TOP)/$(2).odb $(call src,$(3)) $(ECO_TOP_INPUTS)
	$$(call layout_stage,sess_top_eco,$(3))
endef

$(eval $(call eco_top_stage,scan_swap,floorplan,flow/scan_swap.tcl))
$(eval $(call eco_top_stage,global_place,scan_swap,flow/eco_global_place.tcl))
$(eval $(call eco_top_stage,scan_stitch,global_place,flow/scan_stitch.tcl))
$(eval $(call eco_top_stage,detail_place,scan_stitch,flow/detail_place.tcl))
$(eval $(call eco_top_stage,cts,detail_place,flow/sess_top.cts.tcl))

$(ECO_TOP)/global_place.odb: $(ECO_TOP)/frame.def

$(ECO_TOP)/global_route.odb: $(ECO_TOP)/cts.odb $(call src,flow/global_route.tcl) $(ECO_TOP_INPUTS)
	$(call layout_stage,sess_top_eco,flow/global_route.tcl)
	head -3 $(ECO_TOP)/global_route.timing.rpt

$(ECO_TOP)/detail_route.odb: $(ECO_TOP)/global_route.odb $(call src,flow/detail_route.tcl flow/eco.tcl) $(ECO_TOP_INPUTS)
	$(call layout_stage,sess_top_eco,flow/detail_route.tcl)
	mv $@ $(ECO_TOP)/routed.odb
	$(call layout_stage,sess_top_eco,flow/eco.tcl)
	head -4 $(ECO_TOP)/eco.timing.rpt

$(ECO_TOP)/final.odb: $(ECO_TOP)/detail_route.odb $(call src,flow/finish.tcl) $(ECO_TOP_INPUTS)
	$(call layout_stage,sess_top_eco,flow/finish.tcl)
	head -4 $(ECO_TOP)/final.timing.rpt

$(ECO_TOP)/detail_place.timing.rpt: $(ECO_TOP)/detail_place.odb $(call src,flow/timing.tcl) $(ECO_TOP_INPUTS)
	STAGE=detail_place $(call layout_stage,sess_top_eco,flow/timing.tcl)
	head -4 $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(call src,flow/gds.py) $(KIT)/gds.list $(ECO_PART)/final.gds $(ECO_PART)/views/sess_part_eco.lef
	$(call eco_gds,sess_top,$(ECO_TOP),$(ECO_PART)/views/sess_part_eco.lef $(ECO_PART)/final.gds)

# The supply feed points follow the die, which the ECO keeps, so the 1.0 file serves and must still match.
$(ECO_TOP)/bumps.toml: $(ECO_TOP)/final.odb $(call src,scripts/bumps.py flow/sess_top.settings.tcl signoff/sess_top.bumps.toml)
	$(PYTHON_EXE) scripts/bumps.py flow/sess_top.settings.tcl $(ECO_TOP)/final.def $@
	cmp $@ signoff/sess_top.bumps.toml

route-top-eco: $(ECO_TOP)/final.odb
place-top-eco: $(ECO_TOP)/detail_place.timing.rpt
gds-top-eco: $(ECO_TOP)/final.gds $(ECO_TOP)/final.png $(ECO_TOP)/bumps.toml

eco: gds-part-eco views-part-eco gds-top-eco

# continuous integration of the ECO partition: through global placement and scan stitching, its checks,
# and the equivalence of that netlist with the patched RTL
ci-part-eco: $(ECO_PART)/checks.ok equivalence-part-eco check-withdrawn-ci-eco check-floorplan-eco

# early sign-off of constraints and taps
early-part-eco: $(ECO_PART)/scan_stitch.odb
	signoff run signoff/sess_part_eco.toml --early $(ECO_PART)/scan_stitch.def --out build/early/sess_part_eco

early-top-eco: $(ECO_TOP)/synth_box/netlist.v
	signoff run signoff/sess_top_eco.toml --early $< --out build/early/sess_top_eco

# project checks on the ECO layouts, with the 1.0 scripts given the ECO's files
ECO_WITHDRAWN_CI := $(ECO_PART)/synth/netlist.v $(ECO_PART)/scan_stitch.def $(ECO_PART)/scan_stitch.compare.v \
	$(ECO_TOP)/synth_box/netlist.v
ECO_WITHDRAWN_ALL := $(addprefix $(ECO_PART)/,synth/netlist.v detail_place.v detail_place.def scan_stitch.def cts.def \
	final.def final.v) $(addprefix $(ECO_TOP)/,synth/netlist.v detail_place.v detail_place.def scan_stitch.def cts.def final.def \
	final.v)

check-withdrawn-ci-eco: $(ECO_WITHDRAWN_CI)
	scripts/check_withdrawn.sh $^

# the 1.0 levels, which the ECO starts from, and the ECO levels
check-withdrawn-eco: $(PART)/final.odb $(TOP)/final.odb $(ECO_PART)/final.odb $(ECO_TOP)/final.odb $(ECO_TOP)/synth/netlist.v
	scripts/check_withdrawn.sh $(WITHDRAWN_ALL) $(ECO_WITHDRAWN_ALL)

check-floorplan-eco: $(ECO_PART)/scan_stitch.odb
	LEVEL=sess_part DEF=$(ECO_PART)/scan_stitch.def openroad -no_splash -exit scripts/check_floorplan.tcl

# The top's floorplan is checked where 1.0 checks it, at scan stitching, since the routed DEF has port
# buffers in the chains.
check-floorplan-top-eco: $(ECO_TOP)/scan_stitch.odb
	LEVEL=sess_top DEF=$(ECO_TOP)/scan_stitch.def openroad -no_splash -exit scripts/check_floorplan.tcl

check-utilization-eco: $(ECO_PART)/scan_stitch.odb
	REPORT_ONLY=1 LEVEL=sess_part NETLIST=$(ECO_PART)/synth/netlist.v DEF=$(ECO_PART)/scan_stitch.def \
	  openroad -no_splash -exit scripts/check_utilization.tcl | grep -E '^(utilization|FAIL)'

check-clock-eco: $(ECO_PART)/final.odb
	LEVEL=sess_part DEF=$(ECO_PART)/final.def SPEF=$(ECO_PART)/final.spef openroad -no_splash -exit \
	  scripts/check_clock.tcl | grep -E 'sinks|^clock check|^FAIL'

check-slvt-eco: $(ECO_PART)/final.odb
	LEVEL=sess_part DEF=$(ECO_PART)/final.def tclsh scripts/check_slvt.tcl

check-slvt-block-eco: $(ECO_TOP)/final.odb $(ECO_PART)/final.odb
	TOP_DEF=$(ECO_TOP)/final.def PART_DEF=$(ECO_PART)/final.def tclsh scripts/check_slvt_block.tcl

scan-part-eco: $(ECO_PART)/final.odb $(SCAN_KIT)
	SCAN_WORK=$(ECO)/scan/sess_part scripts/scan_shift.sh sess_part $(ECO_PART)/final.v

scan-top-eco: $(ECO_TOP)/final.odb $(ECO_PART)/final.odb $(SCAN_KIT)
	SCAN_WORK=$(ECO)/scan/sess_top scripts/scan_shift.sh sess_top $(ECO_TOP)/final.v $(ECO_PART)/final.v

# four-state reset of the patched sources, run in their copy
reset-x-eco: reset-x-part-eco reset-x-top-eco

reset-x-part-eco: $(ECO)/tree.ok
	$(call reset_x,sess_part,reset_x_part,$(ECO_TREE),$(ECO)/reset_x)

reset-x-top-eco: $(ECO)/tree.ok
	$(call reset_x,sess_top,reset_x_top,$(ECO_TREE),$(ECO)/reset_x)

# flat timing and clock of the ECO block, each mode and corner in a timer session of its own
ECO_FLAT := $(ECO)/flat
ECO_FLAT_ENV = PART_NETLIST=$(ECO_PART)/final.v PART_SPEF=$(ECO_PART)/final.spef TOP_NETLIST=$(ECO_TOP)/final.v \
	TOP_SPEF=$(ECO_TOP)/final.spef EXTRA_SDC=constraints/sess_top_eco.resets.sdc OUT=$(@D)
ECO_FLAT_INPUTS := $(ECO_PART)/final.odb $(ECO_TOP)/final.odb $(KIT)/lib_ss.list $(KIT)/lib_ff.list \
	$(call src,scripts/flat_timing.tcl constraints/sess_top.func.sdc constraints/sess_top.shift.sdc constraints/sess_top_eco.resets.sdc)

$(ECO_FLAT)/timing/%/timing.log: $(ECO_FLAT_INPUTS)
	mkdir -p $(@D)
	$(ECO_FLAT_ENV) MODE=$(*D) CORNER=$(*F) sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $@.new 2>&1 \
	  || { grep -E '^(WARNING|FAIL|flat)' $@.new; exit 1; }
	mv $@.new $@
	grep '^flat timing' $@

$(ECO_FLAT)/clock/func/ss/clock.log: $(ECO_FLAT_INPUTS)
	mkdir -p $(@D)
	$(ECO_FLAT_ENV) CHECK=clock sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $@.new 2>&1 \
	  || { grep -E '^(WARNING|FAIL|flat|level|u_part|top )' $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(level|u_part|top |flat clock)' $@

flat-timing-eco: $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO_FLAT)/timing/$(mode)/$(corner)/timing.log))
flat-clock-eco: $(ECO_FLAT)/clock/func/ss/clock.log

# exceptions of the ECO top, against its own sign-off
exceptions-eco: $(ECO_TOP)/final.odb $(ECO_PART_VIEWS)
	$(MAKE) --no-print-directory exceptions-run EXCEPTIONS=$(ECO)/exceptions EXCEPTIONS_REPORT=build/signoff/sess_top_eco/report.json \
	  EXCEPTIONS_EXTRA_SDC=constraints/sess_top_eco.resets.sdc \
	  TOP_NETLIST=$(ECO_TOP)/final.v TOP_SPEF=$(ECO_TOP)/final.spef PART_LIB=$(ECO_PART)/views/sess_part_eco_ss.lib

# the protocol models, the rekey spread and the starved arbiter of release 1.2, from the patched copy
.PHONY: model rekey-spread starve-lookups

model: eco-tree
	$(MAKE) model-run MODEL_SOURCE=$(ECO_TREE)/model/murphi MODEL_DIR=build/murphi-eco

# seeds 1 to 204, which hold the four seeds whose 1.0 rekey never reached the flip (67, 74, 82 and 125)
REKEY_SEEDS_ECO ?= $(shell seq 1 204)

rekey-spread: eco-tree
	$(MAKE) rekey-spread-run REKEY_ROOT=$(ECO_TREE) REKEY_DESIGN=designs/sess_part_eco.json REKEY=build/rekey-eco \
	  REKEY_SEEDS="$(REKEY_SEEDS_ECO)"

starve-lookups: eco-tree
	mkdir -p $(ECO_TREE)/designs
	cp designs/sess_top.json $(ECO_TREE)/designs/
	cd $(ECO_TREE) && tests/patches/starve_lookups.sh $(abspath build/starve-eco)
