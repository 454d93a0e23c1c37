# tool commands, in tools/tools.mk

include tools/tools.mk

DENSE_TAPS ?= 24

# Python with the KLayout module, for the GDS and the pictures
PYTHON_EXE ?= /opt/eda/bin/python

SYNTH := build/synth
BUILD := build/rxdsp
STAMPS := $(BUILD)/stamps
PLATFORM := $(FLOW_HOME)/platforms/asap7
ifeq ($(wildcard $(PLATFORM)/lib/NLDM),)
$(error FLOW_HOME must name the flow folder whose platforms/asap7 holds the kit's views (PLATFORM is $(PLATFORM)))
endif
KIT_LIB := $(PLATFORM)/lib/NLDM

.PHONY: all synth floorplan place clean-layout FORCE
all: place

# sources
RTL_FILES := $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) \
             $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SDC_FILES := $(wildcard constraints/*.sdc)
SDC_HELPER_DIR ?= /opt/signoff

# Liberty at the slow corner, unpacked under build/ for the layout tools.
# The first Vt gives the flops and the clock buffers.
VTS := LVT RVT SLVT
LIB_GROUPS := SEQ INVBUF SIMPLE AO OA
kit_lib = $(firstword $(wildcard $(KIT_LIB)/asap7sc7p5t_$(1)_$(2)_SS_nldm_*.lib*))
CELL_LIBS := $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(SYNTH)/lib/$(group)_$(vt)_SS.lib))
MACRO_LIBS := $(SYNTH)/lib/fakeregfile_32x46.lib $(SYNTH)/lib/fakeregfile_64x64.lib

$(SYNTH)/lib/%_SS.lib:
	@mkdir -p $(@D)
	src=$(call kit_lib,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))); \
	case $$src in *.gz) gzip -dc $$src > $@ ;; *) cp $$src $@ ;; esac

$(SYNTH)/lib/fakeregfile_%.lib: $(KIT_LIB)/fakeregfile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Cells barred from synthesis. Flops without a scan twin go so that every flop
# can become an SDFH, scan flops and clock gates come later, and the smallest
# sizes crowd the pins. SLVT is kept back for timing repair in the layout.
# FAx1 is barred because chains of it in the echo compressors took 80 ps a
# level at SS and missed the clock by 90 ps; XOR and MAJ cells met it within
# 10 ps for 15% more area.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFL* DHL* DLL* \
                  SDF* ICG* *_ASAP7_75t_SL FAx1_*

# content stamps: a stage reruns when the content of an input changes
# Each make writes its own temporary file, since the lanes of make ci run
# side by side in one build folder.
define stamp
$(STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; $$(tool_versions); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# synthesis
$(eval $(call stamp,synth,tools/synth.tcl $(RTL_FILES) constraints/rxdsp_func.sdc constraints/rxdsp_common.sdc $(CELL_LIBS) $(MACRO_LIBS),DENSE_TAPS=$(DENSE_TAPS) $(SYNTH_DONT_USE)))

synth: $(SYNTH)/rxdsp.v
$(SYNTH)/rxdsp.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH)/reports $(SYNTH)/stages
	rm -rf $(SYNTH)/stages/*
	SYNTH_DIR=$(SYNTH) THREADS=$(THREADS) DENSE_TAPS=$(DENSE_TAPS) \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/rxdsp_func.sdc SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	$(call run_synthesis,$(SYNTH)/synth.log) || { tail -20 $(SYNTH)/synth.log; exit 1; }
	cat $(SYNTH)/reports/summary.txt

# layout stages, each from the database of the one before
LAYOUT_INPUTS := flow/settings.tcl flow/load.tcl flow/grid_count.tcl flow/register_file_m8.tcl tools/layout_hooks.tcl $(SDC_FILES) $(CELL_LIBS) $(MACRO_LIBS)

# stage script previous-database
define stage
$(eval $(call stamp,$(1),flow/$(1).tcl $(2) $(LAYOUT_INPUTS),THREADS=$(THREADS)))
$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE=$(1) PREVIOUS=$(2) $$(call run_layout,flow/$(1).tcl,$(BUILD)/logs/$(1).log) \
	  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,$(SYNTH)/rxdsp.v))
$(eval $(call stage,2_taps,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_power_grid,$(BUILD)/2_taps.odb))
$(eval $(call stage,4_scan_swap,$(BUILD)/3_power_grid.odb))
$(eval $(call stage,5_global_place,$(BUILD)/4_scan_swap.odb))
$(eval $(call stage,6_scan_stitch,$(BUILD)/5_global_place.odb))
$(eval $(call stage,7_spares,$(BUILD)/6_scan_stitch.odb))
$(eval $(call stage,8_detail_place,$(BUILD)/7_spares.odb))

floorplan: $(BUILD)/4_scan_swap.odb
place: $(BUILD)/reports/placed_timing.txt

# timing of the placed design
$(eval $(call stamp,9_placed_timing,flow/9_placed_timing.tcl $(BUILD)/8_detail_place.odb $(LAYOUT_INPUTS),THREADS=$(THREADS)))
$(BUILD)/reports/placed_timing.txt: $(STAMPS)/9_placed_timing.sum
	STAGE=9_placed_timing PREVIOUS=$(BUILD)/8_detail_place.odb \
	  $(call run_layout,flow/9_placed_timing.tcl,$(BUILD)/logs/9_placed_timing.log) \
	  || { tail -30 $(BUILD)/logs/9_placed_timing.log; exit 1; }

# the project's floorplan and scan check: the start utilization on the
# floorplan, the rest on the placed design; both must end in PASSED
check_floorplan = CHECK_PART=$(1) CHECK_DB=$(2) \
	$(call run_layout,checks/floorplan_check.tcl,$(3)); status=$$?; \
	grep -E '^(fail|FLOORPLAN CHECK)' $(3); \
	[ $$status -eq 0 ] && grep -q '^FLOORPLAN CHECK PASSED' $(3)

.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(BUILD)/8_detail_place.odb
	@mkdir -p $(BUILD)/logs
	$(call check_floorplan,start,$(BUILD)/1_floorplan.odb,$(BUILD)/logs/floorplan_check_start.log)
	$(call check_floorplan,placed,$(BUILD)/8_detail_place.odb,$(BUILD)/logs/floorplan_check_placed.log)

# The check must fail on a placed design with a mirrored macro, a register
# file off its landings, a pin on the wrong side and a broken chain.
check-floorplan-fault: $(BUILD)/8_detail_place.odb
	@mkdir -p $(BUILD)/fault
	STAGE=fault PREVIOUS=$(BUILD)/8_detail_place.odb \
	  $(call run_layout,tests/cases/floorplan_fault.tcl,$(BUILD)/fault/damage.log)
	! { $(call check_floorplan,placed,$(BUILD)/fault/placed.odb,$(BUILD)/fault/check.log); }
	grep -q '^fail: window 3 odd macro is R0' $(BUILD)/fault/check.log
	grep -q '^fail: u_decoder.g_buffer.3..u_buffer.u_macro overlaps a VDD landing' $(BUILD)/fault/check.log
	grep -q '^fail: every register file supply stripe has 8 or more cuts on V4 and on V5' $(BUILD)/fault/check.log
	grep -q '^fail: every signal pin on its side' $(BUILD)/fault/check.log
	grep -q '^fail: chain 4 runs from scan_in to scan_out' $(BUILD)/fault/check.log

clean-layout:
	rm -rf $(BUILD)

# checks that CI runs on every landing
.PHONY: ci function-checks unit-checks elaborate-100 check-slack early
SIGNOFF ?= signoff
# cores of a whole sign-off run, pinned so that runs repeat; one whole run at a
# time, since each takes about 36 GB
SIGNOFF_CORES ?= 4

function-checks:
	rm -rf build/signoff/function
	$(SIGNOFF) run signoff/rxdsp.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

unit-checks:
	tests/unit/decoder/run.sh
	tests/unit/echo/run.sh
	tests/unit/control/run.sh
	tests/unit/window/run.sh

# hand-written mutants of the register-file clock gates against the window
# and codeword buffer benches
.PHONY: window-mutants
# Each mutant's build uses 4 threads, and up to three mutants run side by side.
WINDOW_MUTANT_JOBS ?= 3
window-mutants:
	python3 tests/unit/window/mutate.py --jobs $(WINDOW_MUTANT_JOBS)

# proofs that named mutants of the gates change no register-file access, or
# that they do; the sign-off's mutation check stands, and these proofs stand
# in only for its equivalence proof where that ends undecided. The check must
# fail where the write gate's next-cycle enable no longer predicts the write,
# since the test pin's mutant then changes the writes.
.PHONY: mutant-proofs mutant-proofs-fault
MUTANT_PROOF_FAULT := build/formal/fault
mutant-proofs:
	python3 tests/formal/prove.py

mutant-proofs-fault:
	rm -rf $(MUTANT_PROOF_FAULT)
	mkdir -p $(MUTANT_PROOF_FAULT)
	cp -r rtl $(MUTANT_PROOF_FAULT)/rtl
	sed -i 's/stage_write_next\[0\] = !rst \&\& started \&\& slot == 3.d4;/stage_write_next[0] = !rst \&\& started \&\& slot == 3'"'"'d3;/' \
	  $(MUTANT_PROOF_FAULT)/rtl/rxdsp_tx_history.sv
	grep -q "slot == 3'd3;" $(MUTANT_PROOF_FAULT)/rtl/rxdsp_tx_history.sv
	! python3 tests/formal/prove.py --rtl $(MUTANT_PROOF_FAULT)/rtl --work $(MUTANT_PROOF_FAULT)/proofs \
	  --only window_write_scan_inverted > $(MUTANT_PROOF_FAULT)/prove.log
	grep -q "window_write_scan_inverted .* not proved equal (FAIL)" $(MUTANT_PROOF_FAULT)/prove.log

# the dense canceller must also build with a partial last slice
elaborate-100:
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module rxdsp -GDENSE_TAPS=100 \
	  $(RTL_FILES) tb/models/*.sv tb/cells/asap7_cells.sv

# negative slack and router violations must stand in signoff/pending, and
# the check must catch an unlisted miss and a report it cannot read
check-slack: $(BUILD)/reports/placed_timing.txt $(BUILD)/14_finish.odb
	python3 checks/slack_check.py placed $(BUILD)/reports/placed_timing.txt signoff/pending
	python3 checks/slack_check.py routed $(BUILD)/reports/14_finish.txt signoff/pending \
	  $(BUILD)/reports/14_route_drc.rpt
	! python3 checks/slack_check.py placed tests/cases/placed_timing_negative.txt tests/cases/pending_empty
	! python3 checks/slack_check.py placed tests/cases/placed_timing_truncated.txt tests/cases/pending_empty
	! python3 checks/slack_check.py routed $(BUILD)/reports/14_finish.txt tests/cases/pending_empty \
	  tests/cases/router_drc_one.rpt

early: $(BUILD)/8_detail_place.odb
	rm -rf build/signoff/early
	$(SIGNOFF) run signoff/rxdsp.toml --early $(BUILD)/8_detail_place.def --out build/signoff/early

# CI runs its steps in lanes side by side, each lane in order, with threads
# pinned so that the lanes together stay near 15 cores. The function lane
# needs no layout. The layout lane routes A0, and the A0 equivalence lane
# starts from it at once while the respin lane builds A1 and the layout
# checks lane runs the quick checks on A0. The views, A1 equivalence, check
# and two layer XOR lanes follow the respin lane, with 2, 3, 4, 3 and 2
# threads, and each equivalence lane has 3. The two equivalence pairs ran in
# one lane before and set CI's time.
# Lanes pass no layout thread count, since the stages' stamps hold it and
# another count would build the layout again. The patched A1 sources are
# made before the lanes start, because two lanes read them.
CI_FUNCTION_STEPS := function-checks unit-checks elaborate-100 check-reset-x window-mutants \
  mutant-proofs mutant-proofs-fault
CI_LAYOUT_STEPS := route
CI_LAYOUT_CHECK_STEPS := check-floorplan check-floorplan-fault check-slack check-targets check-targets-fault
CI_VIEW_STEPS := views check-views check-views-fault
CI_EQUIVALENCE_STEPS := check-equivalence check-equivalence-fault
CI_CHECK_STEPS := early check-clock-tree check-clock-tree-fault check-scan
CI_DIR := build/ci

# lane name, steps, make variables: each step's output goes to its own log,
# shown in full when it fails
ci_lane = passed=0; failed=0; \
	for step in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(3) $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; cat $(CI_DIR)/$$step.log; \
	  fi; \
	  echo "== $(1): $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed $$failed" > $(CI_DIR)/$(1).count

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory a1-rtl
	@start=$$(date +%s); \
	( $(call ci_lane,function,$(CI_FUNCTION_STEPS),SIGNOFF_CORES=4 SIM_THREADS=2) ) & \
	( $(call ci_lane,layout,$(CI_LAYOUT_STEPS),) ; \
	  ( $(call ci_lane,equivalence,$(CI_EQUIVALENCE_STEPS),EQUIVALENCE_THREADS=3) ) & \
	  ( $(call ci_lane,layout-checks,$(CI_LAYOUT_CHECK_STEPS),) ) & \
	  ( $(call ci_lane,respin,$(CI_RESPIN_STEPS),) ; \
	    ( $(call ci_lane,views,$(CI_VIEW_STEPS),) ) & \
	    ( $(call ci_lane,equivalence-a1,$(CI_EQUIVALENCE_A1_STEPS),EQUIVALENCE_THREADS=3) ) & \
	    ( $(call ci_lane,checks,$(CI_CHECK_STEPS),SIGNOFF_CORES=4) ) & \
	    ( $(call ci_lane,xor,$(CI_XOR_STEPS),LAYER_XOR_THREADS=3) ) & \
	    ( $(call ci_lane,xor-fault,$(CI_XOR_FAULT_STEPS),LAYER_XOR_THREADS=2) ) & \
	    wait ) & \
	  wait ) & \
	wait; \
	passed=0; failed=0; \
	for lane in function layout equivalence layout-checks respin views equivalence-a1 checks xor xor-fault; do \
	  p=; f=; \
	  [ -f $(CI_DIR)/$$lane.count ] && read p f < $(CI_DIR)/$$lane.count; \
	  case "$$p.$$f" in \
	    *[!0-9.]*|.*|*.) echo "== lane $$lane left no count"; failed=$$((failed + 1)) ;; \
	    *) passed=$$((passed + p)); failed=$$((failed + f)) ;; \
	  esac; \
	done; \
	echo "$$passed passed, $$failed failed in $$(($$(date +%s) - start)) s"; \
	test $$failed -eq 0

# where the worst routed setup paths lie: the reach and span of each, and
# the worst slack between units, for the run records
.PHONY: path-reach
path-reach: $(BUILD)/14_finish.odb
	STAGE=path_reach PREVIOUS=$(BUILD)/14_finish.odb \
	  $(call run_layout,flow/path_reach.tcl,$(BUILD)/logs/path_reach.log) \
	  || { tail -30 $(BUILD)/logs/path_reach.log; exit 1; }
	head -12 $(BUILD)/reports/path_reach.txt

# README picture: registers coloured by unit, other cells grey, macros hatched
LEF_DIR := $(PLATFORM)/lef
picture: $(BUILD)/15_fill.odb
	$(PYTHON_EXE) flow/picture.py $(BUILD)/15_fill.def doc/images/layout.png \
	  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeregfile_32x46.lef \
	  $(LEF_DIR)/fakeregfile_64x64.lef

# the supply grid over the north-west of the window band, for the run records
grid-picture: $(BUILD)/rxdsp.gds
	$(PYTHON_EXE) flow/grid_picture.py $(BUILD)/rxdsp.gds doc/images/grid_band.png 0 108 60 148.5

# stages after placement: clock tree, repair, routing
# They also time the fast corner, and the clock tree check the typical one.
# The kit's Liberty for both is unpacked under the layout folder.
.PHONY: grid-picture cts route gds check-clock-tree check-clock-tree-fault

kit_lib_at = $(firstword $(wildcard $(KIT_LIB)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_*.lib*))
CORNER_LIBS := $(foreach corner,TT FF,$(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(BUILD)/lib/$(group)_$(vt)_$(corner).lib)))

$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	src=$(call kit_lib_at,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*))); \
	[ -n "$$src" ] || { echo "no kit Liberty for $*"; exit 1; }; \
	case $$src in *.gz) gzip -dc $$src > $@ ;; *) cp $$src $@ ;; esac

POST_PLACE_INPUTS := flow/post_tree.tcl $(CORNER_LIBS)

# stage script previous-database, as the stage macro with the corners and
# the folder passed on
define routed_stage
$(eval $(call stamp,$(1),flow/$(1).tcl $(2) $(LAYOUT_INPUTS) $(POST_PLACE_INPUTS),THREADS=$(THREADS)))
$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE=$(1) PREVIOUS=$(2) LAYOUT_BUILD=$(BUILD) $$(call run_layout,flow/$(1).tcl,$(BUILD)/logs/$(1).log) \
	  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call routed_stage,10_cts,$(BUILD)/8_detail_place.odb))
$(eval $(call routed_stage,11_cts_repair,$(BUILD)/10_cts.odb))
$(eval $(call routed_stage,12_global_route,$(BUILD)/11_cts_repair.odb))
$(eval $(call routed_stage,13_detail_route,$(BUILD)/12_global_route.odb))
$(eval $(call routed_stage,14_finish,$(BUILD)/13_detail_route.odb))
$(eval $(call stage,15_fill,$(BUILD)/14_finish.odb))

# GDS: the kit's cell layouts in place of their abstracts; the register
# files have no layout in the kit and stay as abstracts
KIT_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
           $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM)/lef/fakeregfile_32x46.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
$(eval $(call stamp,gds,flow/gds_merge.py $(BUILD)/15_fill.odb,))
$(BUILD)/rxdsp.gds: $(STAMPS)/gds.sum
	$(PYTHON_EXE) flow/gds_merge.py $(PLATFORM)/KLayout/asap7.lyt $(BUILD)/15_fill.def $@ \
	  $(KIT_LEFS) -- $(KIT_GDS) > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
# The placed timing report comes with every routed build, so that the one in
# the build folder is always of the layout beside it.
gds: $(BUILD)/rxdsp.gds $(BUILD)/reports/placed_timing.txt

cts: $(BUILD)/11_cts_repair.odb
route: $(BUILD)/15_fill.odb $(BUILD)/reports/placed_timing.txt

# hand-off views of the routed block
# One run a corner, one at a time: with several corners loaded the fast
# model takes the slow clock-to-output. The SS run also writes the
# abstract, the netlist and the function mode's constraints, and the shift
# mode's constraints get a run of their own. The same rules build A0
# and A1, each from the routed database, GDS and folder named below.
.PHONY: views views-a0 views-a1 views-update views-update-a0 views-update-a1 check-views check-views-fault
VIEW_THREADS ?= 2
VIEW_A0_SOURCE ?= $(BUILD)/15_fill.odb
VIEW_A0_GDS ?= $(BUILD)/rxdsp.gds
VIEW_A0_DIR ?= $(BUILD)/views
VIEW_A1_LAYOUT ?= build/rxdsp_a1
VIEW_A1_SOURCE ?= $(VIEW_A1_LAYOUT)/rxdsp_a1.odb
VIEW_A1_GDS ?= $(VIEW_A1_LAYOUT)/rxdsp_a1.gds
VIEW_A1_DIR ?= $(VIEW_A1_LAYOUT)/views

# The SPEF files are too large to commit. The GDS and the netlist are
# committed packed.
VIEW_NAMES := rxdsp.lef rxdsp.v rxdsp.gds rxdsp_func.sdc rxdsp_shift.sdc \
              $(foreach corner,ss tt ff,rxdsp_$(corner).lib rxdsp_$(corner).spef)
VIEW_PACKED := rxdsp.v.gz rxdsp.gds.gz
VIEW_COMMITTED := rxdsp.lef rxdsp_func.sdc rxdsp_shift.sdc $(foreach corner,ss tt ff,rxdsp_$(corner).lib) \
                  $(VIEW_PACKED)

# views folder, routed database, log name, corner, mode, revision
define view_run
@mkdir -p $(1) $(dir $(1))logs
	STAGE=16_views PREVIOUS=$(2) LAYOUT_BUILD=$(BUILD) VIEWS_DIR=$(1) VIEW_CORNER=$(4) VIEW_MODE=$(5) VIEW_REVISION=$(6) \
	  $(let THREADS,$(VIEW_THREADS),$(call run_layout,flow/16_views.tcl,$(dir $(1))logs/16_views_$(3).log)) \
	  || { tail -30 $(dir $(1))logs/16_views_$(3).log; exit 1; }
endef

# The GDS writer stamps the time into every file. The view is streamed
# again without time stamps to give the same bytes on every rebuild.
GDS_WITHOUT_TIME := import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; options.gds2_libname = "rxdsp"; \
	layout.write(sys.argv[2], options)

# revision, routed database, GDS, views folder, committed folder
# LAYOUT_BUILD stays on A0's folder for both revisions, because the
# typical and fast Liberty files are unpacked there.
define view_revision
$(eval $(call stamp,16_views_$(1),flow/16_views.tcl flow/settings.tcl $(2) $(SDC_FILES) $(CELL_LIBS) $(MACRO_LIBS) $(CORNER_LIBS),THREADS=$(VIEW_THREADS)))

$(4)/rxdsp_ss.lib $(4)/rxdsp_ss.spef $(4)/rxdsp.lef $(4)/rxdsp.v $(4)/rxdsp_func.sdc &: $(STAMPS)/16_views_$(1).sum
	$(call view_run,$(4),$(2),ss,SS,func,$(1))
$(4)/rxdsp_tt.lib $(4)/rxdsp_tt.spef &: $(STAMPS)/16_views_$(1).sum | $(4)/rxdsp_ss.lib
	$(call view_run,$(4),$(2),tt,TT,func,$(1))
$(4)/rxdsp_ff.lib $(4)/rxdsp_ff.spef &: $(STAMPS)/16_views_$(1).sum | $(4)/rxdsp_tt.lib
	$(call view_run,$(4),$(2),ff,FF,func,$(1))
$(4)/rxdsp_shift.sdc: $(STAMPS)/16_views_$(1).sum | $(4)/rxdsp_ff.lib
	$(call view_run,$(4),$(2),shift,SS,shift,$(1))

$(4)/rxdsp.gds: $(3)
	@mkdir -p $(4)
	$(PYTHON_EXE) -c '$(GDS_WITHOUT_TIME)' $(3) $(4)/rxdsp.gds.new
	mv $(4)/rxdsp.gds.new $(4)/rxdsp.gds

$(addprefix $(4)/,$(VIEW_PACKED)): $(4)/%.gz: $(4)/%
	gzip -9 -n -c $$< > $$@.new
	mv $$@.new $$@

views-$(1): $(addprefix $(4)/,$(VIEW_NAMES) $(VIEW_PACKED))

views-update-$(1): views-$(1)
	@mkdir -p $(5)
	cp $(addprefix $(4)/,$(VIEW_COMMITTED)) $(5)/
endef
$(eval $(call view_revision,a0,$(VIEW_A0_SOURCE),$(VIEW_A0_GDS),$(VIEW_A0_DIR),views/rxdsp))
$(eval $(call view_revision,a1,$(VIEW_A1_SOURCE),$(VIEW_A1_GDS),$(VIEW_A1_DIR),views/rxdsp_a1))

views: views-a0 views-a1

# copies the views that are committed into views/, to be committed by hand
views-update: views-update-a0 views-update-a1

# A1 must fit A0's place at the top unchanged.
check-views: views
	python3 checks/views.py $(VIEW_A0_DIR)
	python3 checks/views.py $(VIEW_A1_DIR) --footprint $(VIEW_A0_DIR)

# The check must fail on a copy of A0's views with a pin lost from the
# abstract and another moved, the SS model in place of the FF one, the clock
# flag taken off the TT one, another design's name in the TT parasitics, the
# function mode's constraints in place of the shift mode's, an empty GDS and
# a packed netlist cut short.
VIEW_FAULT := $(BUILD)/fault/views
check-views-fault: views-a0
	rm -rf $(VIEW_FAULT)
	@mkdir -p $(VIEW_FAULT)
	for view in rxdsp.v rxdsp_func.sdc rxdsp_ss.lib rxdsp_ss.spef rxdsp_ff.spef rxdsp.gds.gz; do \
	  ln -s $(abspath $(VIEW_A0_DIR))/$$view $(VIEW_FAULT)/$$view || exit 1; done
	sed -e '/^  PIN pcs_valid$$/,/^  END pcs_valid$$/d' \
	  -e '/^  PIN adc_valid$$/,/^  END adc_valid$$/s/RECT  0 /RECT  0.5 /' $(VIEW_A0_DIR)/rxdsp.lef > $(VIEW_FAULT)/rxdsp.lef
	cp $(VIEW_A0_DIR)/rxdsp_ss.lib $(VIEW_FAULT)/rxdsp_ff.lib
	sed 's/clock : true;/clock : false;/' $(VIEW_A0_DIR)/rxdsp_tt.lib > $(VIEW_FAULT)/rxdsp_tt.lib
	sed '1,5s/^\*DESIGN "rxdsp"/*DESIGN "rxdsp_shift"/' $(VIEW_A0_DIR)/rxdsp_tt.spef > $(VIEW_FAULT)/rxdsp_tt.spef
	cp $(VIEW_A0_DIR)/rxdsp_func.sdc $(VIEW_FAULT)/rxdsp_shift.sdc
	touch $(VIEW_FAULT)/rxdsp.gds
	head -c 100000 $(VIEW_A0_DIR)/rxdsp.v.gz > $(VIEW_FAULT)/rxdsp.v.gz
	! python3 checks/views.py $(VIEW_FAULT) --footprint $(VIEW_A0_DIR) > $(VIEW_FAULT)/check.log
	grep -E '^(fail|VIEWS)' $(VIEW_FAULT)/check.log
	grep -q '^fail: rxdsp.gds exists and is not empty' $(VIEW_FAULT)/check.log
	grep -q '^fail: rxdsp.gds.gz unpacks to rxdsp.gds' $(VIEW_FAULT)/check.log
	grep -q '^fail: rxdsp.v.gz unpacks to rxdsp.v' $(VIEW_FAULT)/check.log
	grep -q '^fail: abstract pins equal the netlist ports' $(VIEW_FAULT)/check.log
	grep -q '^fail: rxdsp_shift.sdc holds scan_mode at 1' $(VIEW_FAULT)/check.log
	grep -q '^fail: rxdsp_tt.lib has the clock pin clk_dsp' $(VIEW_FAULT)/check.log
	grep -q '^fail: the three Liberty files differ' $(VIEW_FAULT)/check.log
	grep -q '^fail: FF clock-to-output is smaller than SS' $(VIEW_FAULT)/check.log
	grep -q '^fail: rxdsp_tt.spef names the design rxdsp' $(VIEW_FAULT)/check.log
	grep -q "^fail: pins, layers and shapes equal the reference's (differ \['adc_valid', 'pcs_valid'\])" $(VIEW_FAULT)/check.log
	test "$$(grep -c '^fail' $(VIEW_FAULT)/check.log)" -eq 10
	grep -q '^VIEWS CHECK FAILED' $(VIEW_FAULT)/check.log

# the project's clock tree check: insertion and skew of clk_dsp at SS, TT
# and FF; it must end in PASSED
CLOCK_STAGE ?= 14_finish
check_clock_tree = CHECK_DB=$(1) LAYOUT_BUILD=$(BUILD) $(2) \
	$(call run_layout,checks/clock_tree.tcl,$(3)); status=$$?; \
	grep -E '^(fail|ss|tt|ff|CLOCK TREE CHECK)' $(3); \
	[ $$status -eq 0 ] && grep -q '^CLOCK TREE CHECK PASSED' $(3)

check-clock-tree: $(BUILD)/$(CLOCK_STAGE).odb $(CORNER_LIBS)
	@mkdir -p $(BUILD)/logs
	$(call check_clock_tree,$<,,$(BUILD)/logs/clock_tree_$(CLOCK_STAGE).log)

# The check must fail on the same tree held to a 100 ps insertion and a
# 5 ps skew.
check-clock-tree-fault: $(BUILD)/$(CLOCK_STAGE).odb $(CORNER_LIBS)
	@mkdir -p $(BUILD)/fault
	! { $(call check_clock_tree,$<,CHECK_MAX_INSERTION=100 CHECK_MAX_SKEW=5,$(BUILD)/fault/clock_tree.log); }
	grep -q '^fail: ss insertion' $(BUILD)/fault/clock_tree.log
	grep -q '^fail: ff skew' $(BUILD)/fault/clock_tree.log
	grep -q '^CLOCK TREE CHECK FAILED' $(BUILD)/fault/clock_tree.log

# the project's own simulations, on the final netlist and on the rtl
include tools/sim.mk

.PHONY: check-scan check-reset-x
SIM_BUILD := build/simchecks
KIT_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)
REGFILE_MODELS := tb/models/fakeregfile_32x46.sv tb/models/fakeregfile_64x64.sv

# routed netlist without taps and fill
$(SIM_BUILD)/rxdsp_routed.v: $(BUILD)/15_fill.odb checks/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE=netlist PREVIOUS=$< NETLIST=$@.new \
	  $(let THREADS,$(SIM_THREADS),$(call run_layout,checks/scan_shift/write_netlist.tcl,$(SIM_BUILD)/write_netlist.log)) \
	  || { tail -20 $(SIM_BUILD)/write_netlist.log; exit 1; }
	mv $@.new $@

# the kit's models carry RVT names only
$(SIM_BUILD)/cells.v: checks/scan_shift/cell_models.py $(KIT_MODELS)
	@mkdir -p $(@D)
	python3 $< $@ $(KIT_MODELS)

# Scan shift: every chain must carry a pattern from scan_in to scan_out in
# its traced length. A copy with chain 4 broken must fail both the trace
# and the shift, and fail nothing else in the shift.
SCAN_SIM := $(SIM_BUILD)/scan
STITCH_LOG := $(BUILD)/logs/6_scan_stitch.log
scan_files = $(SIM_BUILD)/cells.v $(REGFILE_MODELS) $(1) tests/scan/scan_shift_tb.sv

check-scan: $(SIM_BUILD)/rxdsp_routed.v $(SIM_BUILD)/cells.v
	@mkdir -p $(SCAN_SIM)
	rm -f $(SCAN_SIM)/*
	python3 checks/scan_shift/scan_chains.py $< $(STITCH_LOG) $(SCAN_SIM)/chains.f
	printf '%s\n' $(call scan_files,$<) > $(SCAN_SIM)/routed.f
	$(call simulate_netlist,$(SCAN_SIM)/routed.f $(SCAN_SIM)/chains.f,scan_shift_tb,$(SCAN_SIM)/routed.log); \
	  status=$$?; grep -E '^(fail|chain|SCAN)' $(SCAN_SIM)/routed.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASSED' $(SCAN_SIM)/routed.log
	python3 tests/cases/scan_chain_break.py $< $(SCAN_SIM)/broken.v
	! python3 checks/scan_shift/scan_chains.py $(SCAN_SIM)/broken.v $(STITCH_LOG) $(SCAN_SIM)/broken_chains.f \
	  > $(SCAN_SIM)/broken_trace.log
	grep '^fail' $(SCAN_SIM)/broken_trace.log
	grep -q '^fail: chain 4 after' $(SCAN_SIM)/broken_trace.log
	printf '%s\n' $(call scan_files,$(SCAN_SIM)/broken.v) > $(SCAN_SIM)/broken.f
	! { $(call simulate_netlist,$(SCAN_SIM)/broken.f $(SCAN_SIM)/chains.f,scan_shift_tb,$(SCAN_SIM)/broken.log); }
	grep '^fail' $(SCAN_SIM)/broken.log
	grep -q '^fail: chain 4 of' $(SCAN_SIM)/broken.log
	test "$$(grep -c '^fail' $(SCAN_SIM)/broken.log)" -eq 1
	grep -q '^SCAN SHIFT FAILED' $(SCAN_SIM)/broken.log

# Four-state reset: no control output may be X or Z from the end of the
# documented reset on. The same bench with the reset skipped must fail.
RESET_SIM := $(SIM_BUILD)/reset_x
reset_x_run = $(call simulate,$(RESET_SIM)/rtl.f,reset_x_tb,$(1),$(call sim_parameter,DENSE_TAPS,$(DENSE_TAPS)) $(2))

check-reset-x: design.json tests/reset_x/reset_x_tb.sv
	@mkdir -p $(RESET_SIM)
	rm -f $(RESET_SIM)/*
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(RESET_SIM)/rtl.f
	printf '%s\n' tb/cells/asap7_cells.sv $(REGFILE_MODELS) tests/reset_x/reset_x_tb.sv >> $(RESET_SIM)/rtl.f
	$(call reset_x_run,$(RESET_SIM)/reset.log); \
	  status=$$?; grep -E '^(fail|[0-9]+ clk_dsp|RESET)' $(RESET_SIM)/reset.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET X CHECK PASSED' $(RESET_SIM)/reset.log
	! { $(call reset_x_run,$(RESET_SIM)/skipped.log,+reset_cycles=0); }
	grep -E '^(fail|RESET)' $(RESET_SIM)/skipped.log
	grep -q '^fail: pcs_valid is x' $(RESET_SIM)/skipped.log
	grep -q '^RESET X CHECK FAILED' $(RESET_SIM)/skipped.log

# Start states: the decoder and resets runs from zeros, from all ones and from
# random starts. The same runs on a copy whose Chien stage keeps its valid and
# root bits at start must fail: decoder from every start, resets from all ones.
.PHONY: check-start-state check-start-state-fault
START_STATE ?= build/start_state
START_STATE_FAULT := $(START_STATE)/fault

check-start-state:
	tests/start_state/run.sh rtl $(START_STATE)

check-start-state-fault:
	rm -rf $(START_STATE_FAULT)
	@mkdir -p $(START_STATE_FAULT)
	cp -R rtl $(START_STATE_FAULT)/rtl
	sed -e 's/sum_valid <= !start && running/sum_valid <= running/' \
	  -e "/^    if (start)$$/{N;s/if (start)\(\n      stage_root <= '0;\)/if (1'b0)\1/}" \
	  rtl/rxdsp_dec_chien.sv > $(START_STATE_FAULT)/rtl/rxdsp_dec_chien.sv
	test "$$(diff rtl/rxdsp_dec_chien.sv $(START_STATE_FAULT)/rtl/rxdsp_dec_chien.sv | grep -c '^>')" -eq 2
	! tests/start_state/run.sh $(START_STATE_FAULT)/rtl $(START_STATE_FAULT) > $(START_STATE_FAULT)/check.log
	cat $(START_STATE_FAULT)/check.log
	test "$$(grep -c '^fail: decoder from' $(START_STATE_FAULT)/check.log)" -eq 7
	grep -Eq '^fail: decoder from zeros: decoder: codeword 0 symbol 0: .* uncorrectable 0, seen 0x[0-9a-f]+ 1' \
	  $(START_STATE_FAULT)/check.log
	grep -Eq '^fail: resets from ones: resets: codeword 0 symbol 0: .* uncorrectable 0, seen 0x[0-9a-f]+ 1' \
	  $(START_STATE_FAULT)/check.log
	grep -q '^START STATE CHECK FAILED' $(START_STATE_FAULT)/check.log

CI_FUNCTION_STEPS += check-start-state check-start-state-fault

# the project's equivalence check: the routed netlist against the rtl
include tools/equivalence.mk

.PHONY: check-equivalence check-equivalence-fault
EQUIVALENCE_BUILD := build/equivalence
EQUIVALENCE_REFERENCE := $(EQUIVALENCE_BUILD)/reference/rxdsp_ref.v
EQUIVALENCE_NETLIST := $(EQUIVALENCE_BUILD)/netlist/rxdsp_net.v
EQUIVALENCE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

equivalence_inputs = TOP=rxdsp DENSE_TAPS=$(DENSE_TAPS) RTL_FILES="$(EQUIVALENCE_RTL)" \
	EQUIVALENCE_CELL_LIBS="$(CELL_LIBS)" EQUIVALENCE_MACROS="fakeregfile_32x46 fakeregfile_64x64" \
	EQUIVALENCE_MACRO_MODELS="$(REGFILE_MODELS)" EQUIVALENCE_HINTS=$(SYNTH)/stages \
	LAYOUT_DB=$(BUILD)/15_fill.odb

$(EQUIVALENCE_REFERENCE): design.json $(EQUIVALENCE_RTL) $(REGFILE_MODELS) $(CELL_LIBS) \
                          tools/equivalence.sh tools/equivalence.mk Makefile
	$(equivalence_inputs) $(call equivalence,reference $(@D))

$(EQUIVALENCE_NETLIST): $(BUILD)/15_fill.odb tools/equivalence.sh tools/equivalence.mk
	$(equivalence_inputs) $(call equivalence,netlist $(@D))

check-equivalence: $(EQUIVALENCE_REFERENCE) $(EQUIVALENCE_NETLIST) $(SYNTH)/rxdsp.v
	$(equivalence_inputs) $(call equivalence,prove $(EQUIVALENCE_BUILD)/routed $(EQUIVALENCE_REFERENCE) \
	  $(EQUIVALENCE_NETLIST)) > $(EQUIVALENCE_BUILD)/routed.log 2>&1; \
	  status=$$?; cat $(EQUIVALENCE_BUILD)/routed.log; exit $$status

# The check must find the netlist unequal where one gate before the write
# data of the echo window memories has two inputs swapped.
EQUIVALENCE_FAULT := $(EQUIVALENCE_BUILD)/fault
EQUIVALENCE_FAULT_PIN := u_echo.u_tx_history.stage_data[0][0]$$_DFFE_PP_/D
check-equivalence-fault: $(EQUIVALENCE_REFERENCE) $(EQUIVALENCE_NETLIST) $(SYNTH)/rxdsp.v
	rm -rf $(EQUIVALENCE_FAULT)
	@mkdir -p $(EQUIVALENCE_FAULT)
	python3 tests/cases/equivalence_fault.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_FAULT)/rxdsp_net.v \
	  '$(EQUIVALENCE_FAULT_PIN)'
	$(equivalence_inputs) $(call equivalence,prove $(EQUIVALENCE_FAULT)/work $(EQUIVALENCE_REFERENCE) \
	  $(EQUIVALENCE_FAULT)/rxdsp_net.v) > $(EQUIVALENCE_FAULT)/check.log 2>&1; \
	  status=$$?; grep -E '^(verdict|difference|EQUIVALENCE)' $(EQUIVALENCE_FAULT)/check.log; \
	  [ $$status -eq 1 ]
	grep -q '^EQUIVALENCE FAILED: not equivalent' $(EQUIVALENCE_FAULT)/check.log
	grep -Eq '^difference: .*u_echo\.g_window\[[0-9]+\]\.u_window\.u_(even|odd)\.u_macro\.wdata_in\[0\]' \
	  $(EQUIVALENCE_FAULT)/check.log

# targets the sign-off command does not measure: SLVT share, spares' share
# and reach, core aspect; the fault case holds the same layout to limits it
# cannot meet
.PHONY: check-targets check-targets-fault signoff
TARGET_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_32x46.lef \
               $(PLATFORM)/lef/fakeregfile_64x64.lef
check-targets: $(BUILD)/15_fill.odb
	python3 checks/targets.py $(BUILD)/15_fill.def $(TARGET_LEFS)

check-targets-fault: $(BUILD)/15_fill.odb
	! python3 checks/targets.py $(BUILD)/15_fill.def $(TARGET_LEFS) --slvt-share 1 --spare-reach 5 > $(BUILD)/logs/targets_fault.log
	grep -q '^fail: SLVT share' $(BUILD)/logs/targets_fault.log
	grep -q '^fail: every core point within 5.0 um' $(BUILD)/logs/targets_fault.log

# the whole sign-off: both revisions from a clean checkout to GDS and views
# with the A1 netlist and design file that its configuration reads,
# the sign-off command on each, then the project's own checks. Every part
# runs when an earlier one fails, and the target fails if any did.
# SIGNOFF_RECORD=--record writes the figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff: gds a1-gds a1-synth a1-design views
	rm -rf build/signoff/rxdsp build/signoff/rxdsp_a1
	status=0; \
	$(SIGNOFF) run signoff/rxdsp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/rxdsp || status=1; \
	$(SIGNOFF) run signoff/rxdsp_a1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/rxdsp_a1 || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan check-slack check-clock-tree check-scan check-reset-x \
	  check-views check-equivalence check-targets a1-bench check-scan-a1 check-clock-tree-a1 \
	  check-equivalence-a1 check-layer-xor || status=1; \
	exit $$status

# the release bars: every check of both revisions again, each run in a folder
# of its own, with nothing allowed on the pending list; both run, and the
# target fails if either fails. The sign-off command refuses a folder that
# holds files it did not write, such as those of a stopped run, so each
# run's folder is emptied first.
.PHONY: release
release: gds a1-gds a1-synth a1-design views
	rm -rf build/signoff/release_rxdsp build/signoff/release_rxdsp_a1
	status=0; \
	$(SIGNOFF) run signoff/rxdsp.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release_rxdsp || status=1; \
	$(SIGNOFF) run signoff/rxdsp_a1.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release_rxdsp_a1 || status=1; \
	exit $$status

# metal-only respin A1: the patched RTL and its synthesis, then the changes
# on the routed A0 layout
include eco/a1.mk
include flow/a1.mk
CI_FUNCTION_STEPS += a1-rtl-fault a1-bench
CI_RESPIN_STEPS := a1-gds a1-gate-limit-fault
CI_XOR_STEPS := check-layer-xor
CI_XOR_FAULT_STEPS := check-layer-xor-fault
CI_EQUIVALENCE_A1_STEPS := check-equivalence-a1 check-equivalence-a1-fault
CI_CHECK_STEPS += check-scan-a1 check-clock-tree-a1
