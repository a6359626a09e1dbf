SYNTH := gatesyn
PNR := laypnr -no_splash -threads $(THREADS) -exit
EQUIV := eqcheck
SIM := poppy

# synthesis of one level: $(1) level, $(2) file list, $(3) SDC, $(4) output folder, $(5) Vt set,
# $(6) hardened blocks, whose views lie in $(7)
define synthesize
	mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_VT="$(5)" \
	  SYNTH_BLOCKS="$(6)" SYNTH_VIEWS=$(7) \
	  $(SYNTH) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042|^cells|^registers|^area' $(4)/synth.log
endef

# one stage of the layout: $(1) level, $(2) stage script
define layout_stage
	LEVEL=$(1) $(PNR) -log build/$(1)/$(notdir $(basename $(2))).log $(2) > /dev/null
endef

# equivalence of a placed netlist with the RTL: $(1) level, $(2) file list, $(3) netlist without scan
# outputs, $(4) stages folder of its synthesis, $(5) clocks, $(6) work folder (build/LEVEL/equivalence if
# not given). The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder of the build, with its inputs one folder below.
define equivalence
	rm -rf $(or $(6),build/$(1)/equivalence)
	mkdir -p $(or $(6),build/$(1)/equivalence)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(shell cat $(KIT)/lib_ss.list),--lib $(lib)) --ignore-assertions \
	  --remove-port scan_out --findings $(or $(6),build/$(1)/equivalence)/findings.txt \
	  -o $(or $(6),build/$(1)/equivalence)/in/reference.v $$(cat $(2)) > $(or $(6),build/$(1)/equivalence)/ref.log 2>&1 \
	  || { tail -5 $(or $(6),build/$(1)/equivalence)/ref.log; exit 1; }
	grep -h SV-276 $(or $(6),build/$(1)/equivalence)/ref.log || true
	cp $(3) $(or $(6),build/$(1)/equivalence)/in/netlist.v
	cp -r $(4) $(or $(6),build/$(1)/equivalence)/in/stages
	tools/equivalence_job.sh $(1) "$(5)" $(or $(6),build/$(1)/equivalence)/findings.txt > $(or $(6),build/$(1)/equivalence)/job.yaml
	cd $$(realpath $(or $(6),build/$(1)/equivalence)) && status=0 && { $(EQUIV) --config job.yaml > check.log 2>&1 || status=$$?; }; \
	  grep Verdict check.log || true; exit $$status
endef

# laypnr's own options, which the layout scripts source through flow/setup.tcl
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# scan shift simulation: the command takes a build folder and the sources, builds the bench
# scan_shift_tb there and runs it
export SCAN_SIM = scan_sim() { folder=$$1; shift; mkdir -p "$$folder" && \
  $(SIM) verilate --binary --timing -j $(THREADS) --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$$folder" --top-module scan_shift_tb "$$@" > "$$folder.build.log" 2>&1 \
  || { tail -20 "$$folder.build.log"; return 1; }; "$$folder/Vscan_shift_tb" +verilator+rand+reset+2; }; scan_sim

# testbench of the block in the simulator's compiled mode: the command takes a build folder and the
# sources, and builds sess_tb there as Vsess_tb
export BENCH_SIM = bench_sim() { folder=$$1; shift; mkdir -p "$$folder" && \
  $(SIM) verilate --binary --timing -j $(THREADS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$$folder" --top-module sess_tb -Itb "$$@" > "$$folder.build.log" 2>&1 \
  || { tail -20 "$$folder.build.log"; return 1; }; }; bench_sim

# four-state reset run of one level: $(1) level, $(2) bench top, $(3) folder whose sources it reads (the
# project's if not given), $(4) folder of its log (build/reset_x if not given). The bench ends on a line
# "RESET level: PASS" or "RESET level: FAIL", and a run that stops without it fails.
RESET_X_DEFINES ?=
define reset_x
	mkdir -p $(or $(4),build/reset_x)
	status=0; ( cd $(or $(3),.) && $(SIM) sim -f tb/reset_x/$(1).f --top $(2) --seed 1 --threads 3 --build-threads 3 \
	  --timescale 1ns/1ps $(RESET_X_DEFINES) ) > $(or $(4),build/reset_x)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(RESET|ERROR)' $(or $(4),build/reset_x)/$(1).log || true; \
	if ! grep -q '^RESET $(1): PASS$$' $(or $(4),build/reset_x)/$(1).log; then tail -3 $(or $(4),build/reset_x)/$(1).log; exit 1; fi; \
	exit $$status
endef

# one run of the compiled testbench in folder $(1): $(2) build folder of BENCH_SIM, $(3) plusargs,
# $(4) log, $(5) time limit in seconds
define bench_run
	( cd $(1) && timeout $(5) $(abspath $(2))/Vsess_tb +verilator+seed+1 $(3) ) > $(4) 2>&1
endef
