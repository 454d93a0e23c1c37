# Metal-only respin A1 on the routed A0 database: a stage for each change,
# the finished layout and its GDS under build/rxdsp_a1, the equivalence
# proof against the patched RTL and the layer XOR against A0. Include after
# the Makefile and eco/a1.mk, whose sources, tools and A1 RTL it uses.

ifndef A1
$(error flow/a1.mk needs eco/a1.mk included before it)
endif

A1_LAYOUT := build/rxdsp_a1
A1_LAYOUT_STAMPS := $(A1_LAYOUT)/stamps
A1_LAYOUT_THREADS ?= 4
A1_LAYOUT_INPUTS := flow/a1/settings.tcl flow/a1/eco.tcl $(LAYOUT_INPUTS)

.PHONY: a1-layout a1-gds a1-gate-limit-fault check-equivalence-a1 check-equivalence-a1-fault \
        check-layer-xor check-layer-xor-fault check-scan-a1

# content stamps of their own, beside the A1 layout
define a1_layout_stamp
$(A1_LAYOUT_STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; $$(tool_versions); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# The A0 database is copied first, so that a rebuild of A0 cannot change
# it under a run.
$(A1_LAYOUT)/a0/15_fill.odb: $(BUILD)/15_fill.odb
	@mkdir -p $(@D)
	cp $(BUILD)/15_fill.odb $(BUILD)/15_fill.def $(BUILD)/logs/6_scan_stitch.log $(@D)/

# the kit's typical and fast Liberty for the timing after the changes
A1_CORNER_LIBS := $(patsubst $(BUILD)/%,$(A1_LAYOUT)/%,$(CORNER_LIBS))
$(A1_LAYOUT)/lib/%.lib:
	@mkdir -p $(@D)
	src=$(call kit_lib_at,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*))); \
	[ -n "$$src" ] || { echo "no kit Liberty for $*"; exit 1; }; \
	case $$src in *.gz) gzip -dc $$src > $@ ;; *) cp $$src $@ ;; esac

# stage, script, previous database, other inputs
define a1_layout_stage
$(eval $(call a1_layout_stamp,$(1),flow/a1/$(2).tcl $(3) $(A1_LAYOUT_INPUTS) $(4),THREADS=$(A1_LAYOUT_THREADS)))
$(A1_LAYOUT)/$(1).odb: $(A1_LAYOUT_STAMPS)/$(1).sum
	@mkdir -p $(A1_LAYOUT)/logs $(A1_LAYOUT)/reports
	STAGE=$(1) PREVIOUS=$(3) LAYOUT_BUILD=$(A1_LAYOUT) \
	  $$(let THREADS,$(A1_LAYOUT_THREADS),$$(call run_layout,flow/a1/$(2).tcl,$(A1_LAYOUT)/logs/$(1).log)) \
	  || { tail -30 $(A1_LAYOUT)/logs/$(1).log; exit 1; }
	grep -A3 '^change ' $(A1_LAYOUT)/reports/$(1).txt 2>/dev/null || true
endef

$(eval $(call a1_layout_stage,a1_1_echo_threshold,1_echo_threshold,$(A1_LAYOUT)/a0/15_fill.odb,))
$(eval $(call a1_layout_stage,a1_2_decoder_limit,2_decoder_limit,$(A1_LAYOUT)/a1_1_echo_threshold.odb,))
$(eval $(call a1_layout_stage,rxdsp_a1,3_finish,$(A1_LAYOUT)/a1_2_decoder_limit.odb,flow/post_tree.tcl $(A1_CORNER_LIBS)))

$(A1_LAYOUT)/rxdsp_a1.def $(A1_LAYOUT)/rxdsp_a1.v: $(A1_LAYOUT)/rxdsp_a1.odb ;
A1_LAYOUT_REGISTERS := $(A1_LAYOUT)/reports/a1_1_echo_threshold.registers $(A1_LAYOUT)/reports/a1_2_decoder_limit.registers
$(A1_LAYOUT)/reports/%.registers: $(A1_LAYOUT)/%.odb ;

# GDS of A1, and of the A0 copy that it starts from, as the Makefile's gds
# name, DEF
define a1_layout_gds
$(eval $(call a1_layout_stamp,$(1)_gds,flow/gds_merge.py $(2),))
$(basename $(2)).gds: $(A1_LAYOUT_STAMPS)/$(1)_gds.sum
	@mkdir -p $(A1_LAYOUT)/logs
	$(PYTHON_EXE) flow/gds_merge.py $(PLATFORM)/KLayout/asap7.lyt $(2) $$@ \
	  $(KIT_LEFS) -- $(KIT_GDS) > $(A1_LAYOUT)/logs/$(1)_gds.log 2>&1 || { tail -20 $(A1_LAYOUT)/logs/$(1)_gds.log; exit 1; }
endef

$(A1_LAYOUT)/a0/15_fill.def: $(A1_LAYOUT)/a0/15_fill.odb ;
$(eval $(call a1_layout_gds,a1,$(A1_LAYOUT)/rxdsp_a1.def))
$(eval $(call a1_layout_gds,a0,$(A1_LAYOUT)/a0/15_fill.def))

a1-layout: $(A1_LAYOUT)/rxdsp_a1.odb
a1-gds: $(A1_LAYOUT)/rxdsp_a1.gds

# A change stage must stop once a change takes the limit of spare cells:
# the threshold change, which takes 29, is held to fewer than 20.
A1_LAYOUT_FAULT := $(A1_LAYOUT)/fault
a1-gate-limit-fault: $(A1_LAYOUT)/a0/15_fill.odb
	rm -rf $(A1_LAYOUT_FAULT)/limit
	@mkdir -p $(A1_LAYOUT_FAULT)/limit/reports
	! STAGE=a1_1_echo_threshold PREVIOUS=$< LAYOUT_BUILD=$(A1_LAYOUT_FAULT)/limit A1_GATE_LIMIT=20 \
	  $(let THREADS,$(A1_LAYOUT_THREADS),$(call run_layout,flow/a1/1_echo_threshold.tcl,$(A1_LAYOUT_FAULT)/limit/stage.log))
	grep '^change ' $(A1_LAYOUT_FAULT)/limit/stage.log
	grep -Eq 'change echo_threshold takes [0-9]+ spare cells, the limit is fewer than 20' $(A1_LAYOUT_FAULT)/limit/stage.log
	test ! -e $(A1_LAYOUT_FAULT)/limit/a1_1_echo_threshold.odb

# Scan shift on the A1 netlist, as check-scan: the spare flops that the
# changes take keep their places in the chains, so every chain must carry a
# pattern end to end in its stitched length, and a copy with chain 4 broken
# must fail.
A1_SCAN := $(A1_LAYOUT)/scan
$(A1_SCAN)/cells.v: checks/scan_shift/cell_models.py $(KIT_MODELS)
	@mkdir -p $(@D)
	python3 $< $@ $(KIT_MODELS)

a1_scan_files = $(A1_SCAN)/cells.v $(REGFILE_MODELS) $(1) tests/scan/scan_shift_tb.sv
A1_STITCH_LOG := $(A1_LAYOUT)/a0/6_scan_stitch.log

check-scan-a1: $(A1_LAYOUT)/rxdsp_a1.v $(A1_SCAN)/cells.v
	rm -f $(A1_SCAN)/*.f $(A1_SCAN)/*.log $(A1_SCAN)/broken.v
	python3 checks/scan_shift/scan_chains.py $< $(A1_STITCH_LOG) $(A1_SCAN)/chains.f
	printf '%s\n' $(call a1_scan_files,$<) > $(A1_SCAN)/routed.f
	$(call simulate_netlist,$(A1_SCAN)/routed.f $(A1_SCAN)/chains.f,scan_shift_tb,$(A1_SCAN)/routed.log); \
	  status=$$?; grep -E '^(fail|chain|SCAN)' $(A1_SCAN)/routed.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASSED' $(A1_SCAN)/routed.log
	python3 tests/cases/scan_chain_break.py $< $(A1_SCAN)/broken.v
	! python3 checks/scan_shift/scan_chains.py $(A1_SCAN)/broken.v $(A1_STITCH_LOG) $(A1_SCAN)/broken_chains.f \
	  > $(A1_SCAN)/broken_trace.log
	grep -q '^fail: chain 4 after' $(A1_SCAN)/broken_trace.log
	printf '%s\n' $(call a1_scan_files,$(A1_SCAN)/broken.v) > $(A1_SCAN)/broken.f
	! { $(call simulate_netlist,$(A1_SCAN)/broken.f $(A1_SCAN)/chains.f,scan_shift_tb,$(A1_SCAN)/broken.log); }
	grep -q '^fail: chain 4 of' $(A1_SCAN)/broken.log
	grep -q '^SCAN SHIFT FAILED' $(A1_SCAN)/broken.log

# equivalence of the A1 netlist with the patched RTL, as check-equivalence
A1_EQUIVALENCE := $(A1_LAYOUT)/equivalence
A1_EQUIVALENCE_REFERENCE := $(A1_EQUIVALENCE)/reference/rxdsp_ref.v
A1_EQUIVALENCE_ROUTED := $(A1_EQUIVALENCE)/netlist/rxdsp_net.v
A1_EQUIVALENCE_NETLIST := $(A1_EQUIVALENCE)/named/rxdsp_net.v
a1_equivalence_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1)/design.json"))["files"]))')

a1_equivalence_inputs = TOP=rxdsp DENSE_TAPS=$(DENSE_TAPS) RTL_FILES="$(a1_equivalence_rtl)" \
	EQUIVALENCE_CELL_LIBS="$(CELL_LIBS)" EQUIVALENCE_MACROS="fakeregfile_32x46 fakeregfile_64x64" \
	EQUIVALENCE_MACRO_MODELS="$(REGFILE_MODELS)" EQUIVALENCE_HINTS=$(A1_SYNTH)/stages \
	LAYOUT_DB=$(A1_LAYOUT)/rxdsp_a1.odb

$(A1_EQUIVALENCE_REFERENCE): $(A1)/design.json $(A1)/patched $(REGFILE_MODELS) $(CELL_LIBS) \
                             tools/equivalence.sh tools/equivalence.mk flow/a1.mk
	$(a1_equivalence_inputs) $(call equivalence,reference $(@D))

$(A1_EQUIVALENCE_ROUTED): $(A1_LAYOUT)/rxdsp_a1.odb tools/equivalence.sh tools/equivalence.mk
	$(a1_equivalence_inputs) $(call equivalence,netlist $(@D))

# The spare flops that hold the new registers take those registers' names
# in the proof's copy of the netlist. Under their spare names the proof
# paired them with nothing and ended with no answer after 7 minutes.
$(A1_EQUIVALENCE_NETLIST): $(A1_EQUIVALENCE_ROUTED) $(A1_SYNTH)/rxdsp.v $(A1_LAYOUT_REGISTERS) flow/a1/register_names.py
	@mkdir -p $(@D)
	python3 flow/a1/register_names.py $< $(A1_SYNTH)/rxdsp.v $@.new $(A1_LAYOUT_REGISTERS)
	mv $@.new $@

check-equivalence-a1: $(A1_EQUIVALENCE_REFERENCE) $(A1_EQUIVALENCE_NETLIST) $(A1_SYNTH)/rxdsp.v
	$(a1_equivalence_inputs) $(call equivalence,prove $(A1_EQUIVALENCE)/routed $(A1_EQUIVALENCE_REFERENCE) \
	  $(A1_EQUIVALENCE_NETLIST)) > $(A1_EQUIVALENCE)/routed.log 2>&1; \
	  status=$$?; cat $(A1_EQUIVALENCE)/routed.log; exit $$status

# The proof must not pass where the last gate of the threshold compare,
# ahead of the update gate, has two inputs swapped, and it runs only after
# the same proof has passed on the netlist as routed. The swap changes the
# next state of the update enable, which takes a dozen stages to reach a
# port, and the proof ends with no answer rather than with a difference.
A1_EQUIVALENCE_FAULT := $(A1_EQUIVALENCE)/fault
check-equivalence-a1-fault: check-equivalence-a1
	rm -rf $(A1_EQUIVALENCE_FAULT)
	@mkdir -p $(A1_EQUIVALENCE_FAULT)
	python3 tests/cases/equivalence_fault.py $(A1_EQUIVALENCE_NETLIST) $(A1_EQUIVALENCE_FAULT)/rxdsp_net.v \
	  'u_dfe.u_update_gate.u_and/B' | tee $(A1_EQUIVALENCE_FAULT)/swap.txt
	grep -q '^spare_[0-9]*_AOI22x1_ASAP7_75t_L (AOI22x1_ASAP7_75t_L): A1 now on' $(A1_EQUIVALENCE_FAULT)/swap.txt
	$(a1_equivalence_inputs) $(call equivalence,prove $(A1_EQUIVALENCE_FAULT)/work $(A1_EQUIVALENCE_REFERENCE) \
	  $(A1_EQUIVALENCE_FAULT)/rxdsp_net.v) > $(A1_EQUIVALENCE_FAULT)/check.log 2>&1; \
	  status=$$?; grep -E '^(verdict|difference|why|EQUIVALENCE)' $(A1_EQUIVALENCE_FAULT)/check.log; \
	  [ $$status -eq 1 ] || [ $$status -eq 2 ]
	grep -Eq '^EQUIVALENCE FAILED: (not equivalent|no answer)$$' $(A1_EQUIVALENCE_FAULT)/check.log

# Layer XOR of the A1 GDS against A0's: only routing metals and vias may
# differ. A0's GDS is streamed here from the copy that A1 starts from, by
# the same script as the Makefile's gds, so the two always belong together.
LAYER_XOR_THREADS ?= 2
LAYER_XOR_REPORT := $(A1_LAYOUT)/reports/layer_xor.txt
layer_xor = $(PYTHON_EXE) checks/layer_xor.py $(A1_LAYOUT)/a0/15_fill.gds $(1) --tech $(PLATFORM)/KLayout/asap7.lyt \
	--threads $(LAYER_XOR_THREADS) --report $(2)

check-layer-xor: $(A1_LAYOUT)/rxdsp_a1.gds $(A1_LAYOUT)/a0/15_fill.gds
	@mkdir -p $(A1_LAYOUT)/reports
	$(call layer_xor,$<,$(LAYER_XOR_REPORT)) > $(A1_LAYOUT)/logs/layer_xor.log 2>&1; \
	  status=$$?; grep -E '^(layers that differ|fail|LAYER XOR|FAIL)' $(A1_LAYOUT)/logs/layer_xor.log; \
	  [ $$status -eq 0 ] && grep -q '^LAYER XOR PASSED' $(LAYER_XOR_REPORT)

# The check must fail on a copy of the A1 GDS with one standard cell moved
# by a site.
check-layer-xor-fault: $(A1_LAYOUT)/rxdsp_a1.gds $(A1_LAYOUT)/a0/15_fill.gds
	rm -rf $(A1_LAYOUT_FAULT)/layer_xor
	@mkdir -p $(A1_LAYOUT_FAULT)/layer_xor
	$(PYTHON_EXE) tests/cases/layer_xor_moved_cell.py $< $(A1_LAYOUT_FAULT)/layer_xor/moved.gds
	! $(call layer_xor,$(A1_LAYOUT_FAULT)/layer_xor/moved.gds,$(A1_LAYOUT_FAULT)/layer_xor/report.txt) \
	  > $(A1_LAYOUT_FAULT)/layer_xor/check.log 2>&1
	grep -E '^(fail|LAYER XOR)' $(A1_LAYOUT_FAULT)/layer_xor/check.log
	grep -q '^fail: base layer 2/0 (fin drawing) differs' $(A1_LAYOUT_FAULT)/layer_xor/check.log
	grep -q '^fail: base layer 7/0 (Gate drawing) differs' $(A1_LAYOUT_FAULT)/layer_xor/check.log
	grep -q '^LAYER XOR FAILED' $(A1_LAYOUT_FAULT)/layer_xor/report.txt

# clock insertion and skew of A1 at SS, TT and FF, as A0's
.PHONY: check-clock-tree-a1
check-clock-tree-a1: $(A1_LAYOUT)/rxdsp_a1.odb $(CORNER_LIBS)
	@mkdir -p $(A1_LAYOUT)/logs
	$(call check_clock_tree,$<,,$(A1_LAYOUT)/logs/clock_tree.log)
