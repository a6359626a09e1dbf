# hand-off views of the signed-off levels, those of release 1.2

HANDOFF := build/handoff
HANDOFF_LEVELS := sess_part sess_top
# the build folder of each level's routed layout
HANDOFF_SOURCE_sess_part := build/sess_part_eco
HANDOFF_SOURCE_sess_top := build/sess_top_eco
# constraints that a level's sign-off reads after its own
HANDOFF_EXTRA_SDC_sess_part :=
HANDOFF_EXTRA_SDC_sess_top := constraints/sess_top_eco.resets.sdc
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_BLOCKS_sess_part :=
HANDOFF_BLOCKS_sess_top := sess_part
# ports whose worst paths are compared between each level's netlist and its Liberty view
HANDOFF_PORTS_sess_part := lk_valid lk_data[0] up_valid ur_ready rs_valid up_ready ur_valid
HANDOFF_PORTS_sess_top := req_valid req_data[0] upd_valid upd_data[0] req_ready rsp_valid upd_ready
# levels whose netlist timing also reads the netlists and extraction of the blocks inside
HANDOFF_FLAT := sess_top

.PHONY: handoff

handoff: $(HANDOFF)/inputs/commit.txt $(HANDOFF)/manifest.txt $(HANDOFF)/comparison.txt

handoff_src = $(addprefix $(HANDOFF)/stamps/,$(addsuffix .sha,$(1)))

$(HANDOFF)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha1sum $* > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# The signed-off layout is no prerequisite of any rule here, so no layout stage can be started from this
# file. Each level's record of it changes when one of its files does, and the check behind it fails on a
# missing file.
$(HANDOFF)/inputs/%.list: FORCE
	@mkdir -p $(@D)
	@SOURCE=$(HANDOFF_SOURCE_$*) scripts/handoff_inputs.sh $* > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(HANDOFF)/inputs/commit.txt: FORCE
	@mkdir -p $(@D)
	@git rev-parse HEAD > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# one session of the layout tool or the timer: $(1) level, $(2) log, $(3) command
define handoff_session
	mkdir -p $(dir $(2)) $(HANDOFF)/$(1)
	LEVEL=$(1) SOURCE=$(HANDOFF_SOURCE_$(1)) EXTRA_SDC="$(HANDOFF_EXTRA_SDC_$(1))" BLOCKS="$(HANDOFF_BLOCKS_$(1))" PORTS="$(HANDOFF_PORTS_$(1))" HANDOFF=$(HANDOFF) \
	  $(3) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# views of one level: $(1) level
define handoff_level
$(1)_inputs := $(HANDOFF)/inputs/$(1).list $(call handoff_src,flow/handoff_setup.tcl) \
	$(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block).lef)

# the GDS, once it equals a fresh merge of the routed DEF with the blocks' layouts
$(HANDOFF)/work/$(1)/$(1).gds.check: $(HANDOFF)/inputs/$(1).list $(call handoff_src,scripts/handoff_gds_check.py flow/gds.py) \
	  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block).lef $(HANDOFF)/$(block)/$(block).gds)
	mkdir -p $$(@D)
	SOURCE=$(HANDOFF_SOURCE_$(1)) $(PYTHON_EXE) scripts/handoff_gds_check.py $(1) $$(@D) \
	  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block).lef $(HANDOFF_SOURCE_$(block))/final.gds) > $$@.new
	mv $$@.new $$@
	cat $$@

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/work/$(1)/$(1).gds.check
	mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE_$(1))/final.gds $$@

$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/inputs/$(1).list
	mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE_$(1))/final.spef $$@

# abstract, netlists and the black-box wrapper
$(HANDOFF)/$(1)/$(1).lef: $$($(1)_inputs) $(call handoff_src,flow/handoff_layout.tcl)
	$(call handoff_session,$(1),$(HANDOFF)/work/$(1)/layout.log,openroad -no_splash -threads 1 -exit flow/handoff_layout.tcl)

# The netlists of a level hold the modules of its blocks too, as its GDS holds their layouts.
$(HANDOFF)/$(1)/$(1).%.v: $(HANDOFF)/$(1)/$(1).lef $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block).lef)
	cat $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/work/$(block)/$(block).$$*.v) $(HANDOFF)/work/$(1)/$(1).$$*.v > $$@

endef

# views of one level at one corner: $(1) level, $(2) corner
define handoff_corner
$(1)_$(2)_inputs := $$($(1)_inputs) $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block)_$(2).lib)

# constraints of each mode, written out by the timer, and their reading in a fresh session
$(HANDOFF)/$(1)/$(1).%.$(2).sdc: $$($(1)_$(2)_inputs) $(call handoff_src,flow/handoff_sdc.tcl) constraints/$(1).%.sdc \
	  $(HANDOFF_EXTRA_SDC_$(1))
	$(call handoff_session,$(1),$(HANDOFF)/work/$(1)/$$*.$(2).sdc.log,MODE=$$* CORNER=$(2) openroad -no_splash -threads 1 -exit flow/handoff_sdc.tcl)

$(HANDOFF)/work/$(1)/$(1).%.$(2).check: $(HANDOFF)/$(1)/$(1).%.$(2).sdc $(call handoff_src,scripts/handoff_sdc_check.tcl)
	$(call handoff_session,$(1),$$@.new,MODE=$$* CORNER=$(2) openroad -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl)
	mv $$@.new $$@
	grep '^sdc ' $$@

# Liberty view, from the written functional constraints without driving cells
$(HANDOFF)/work/$(1)/$(1).liberty.$(2).sdc: $(HANDOFF)/$(1)/$(1).func.$(2).sdc
	grep -v '^set_driving_cell' $$< > $$@

$(HANDOFF)/$(1)/$(1)_$(2).lib: $(HANDOFF)/work/$(1)/$(1).liberty.$(2).sdc $$($(1)_$(2)_inputs) \
	  $(call handoff_src,flow/handoff_liberty.tcl scripts/handoff_figures.tcl)
	$(call handoff_session,$(1),$(HANDOFF)/work/$(1)/liberty.$(2).log,CORNER=$(2) openroad -no_splash -threads 1 -exit flow/handoff_liberty.tcl)

# the whole block flat, for the levels that hold blocks
$(HANDOFF)/work/$(1)/$(1).flat.$(2).txt: $(HANDOFF)/work/$(1)/$(1).liberty.$(2).sdc $(HANDOFF)/$(1)/$(1).sim.v \
	  $(HANDOFF)/$(1)/$(1).spef $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block).spef) \
	  $(call handoff_src,scripts/handoff_flat.tcl scripts/handoff_figures.tcl)
	$(call handoff_session,$(1),$(HANDOFF)/work/$(1)/flat.$(2).log,CORNER=$(2) sta -no_splash -threads 1 -exit scripts/handoff_flat.tcl)

# the Liberty view as a black box under the same constraints
$(HANDOFF)/work/$(1)/$(1).box.$(2).txt: $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1).lef \
	  $(HANDOFF)/work/$(1)/$(1).$(if $(filter $(1),$(HANDOFF_FLAT)),flat,routed).$(2).txt \
	  $(call handoff_src,scripts/handoff_box.tcl scripts/handoff_figures.tcl)
	$(call handoff_session,$(1),$(HANDOFF)/work/$(1)/box.$(2).log,CORNER=$(2) \
	  REFERENCE=$(HANDOFF)/work/$(1)/$(1).$(if $(filter $(1),$(HANDOFF_FLAT)),flat,routed).$(2).txt \
	  sta -no_splash -threads 1 -exit scripts/handoff_box.tcl)
endef

# The routed timing comes with the Liberty view of the same session.
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(HANDOFF)/work/$(level)/$(level).routed.$(corner).txt: $(HANDOFF)/$(level)/$(level)_$(corner).lib)))

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),\
	.gds .lef .pv.v .sim.v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
	$(foreach mode,$(HANDOFF_MODES),.$(mode).$(corner).sdc))))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/$(level)/$(level).$(mode).$(corner).check)))

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF)/inputs/commit.txt \
	  $(call handoff_src,scripts/handoff_manifest.py)
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) --levels "$(HANDOFF_LEVELS)" --modes "$(HANDOFF_MODES)" \
	  --corners "$(HANDOFF_CORNERS)" --sources "flow/handoff* scripts/handoff* flow/gds.py constraints/*"

$(HANDOFF)/comparison.txt: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF)/work/$(level)/$(level).box.$(corner).txt)) $(call handoff_src,scripts/handoff_table.py)
	$(PYTHON_EXE) scripts/handoff_table.py $(HANDOFF) --levels "$(HANDOFF_LEVELS)" --corners "$(HANDOFF_CORNERS)" \
	  --flat "$(HANDOFF_FLAT)"
