# respin A1 under build/a1
# Include after the Makefile, whose sources, libraries and tool commands
# it uses.

A1 := build/a1
A1_STAMPS := $(A1)/stamps
A1_PATCHES := eco/a1_echo_threshold.patch eco/a1_decoder_limit.patch
A1_RTL_FILES := $(patsubst rtl/%,$(A1)/rtl/%,$(RTL_FILES))
A1_SYNTH := $(A1)/synth

.PHONY: a1-rtl a1-rtl-fault a1-synth a1-design

# content stamps, as the Makefile's
define a1_stamp
$(A1_STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; $$(tool_versions); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# A hunk that needs an offset or fuzz means that the patch no longer
# matches the frozen RTL, so it fails here rather than land elsewhere.
apply_patches = for patch in $(A1_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$$patch \
	    > $(1)/$$(basename $$patch .patch).log || { cat $(1)/$$(basename $$patch .patch).log; exit 1; }; \
	  if grep -q 'offset' $(1)/$$(basename $$patch .patch).log; then \
	    cat $(1)/$$(basename $$patch .patch).log; exit 1; fi; \
	done

# patched RTL
$(eval $(call a1_stamp,rtl,$(RTL_FILES) $(A1_PATCHES),))

$(A1)/patched: $(A1_STAMPS)/rtl.sum
	rm -rf $(A1)/rtl
	@mkdir -p $(A1)
	cp -R rtl $(A1)/rtl
	$(call apply_patches,$(A1))
	touch $@

$(A1_RTL_FILES): $(A1)/patched ;

a1-rtl: $(A1)/patched

# The patches must fail on a copy of the RTL where one line that the echo
# patch changes is not as frozen.
A1_FAULT := $(A1)/fault
a1-rtl-fault:
	rm -rf $(A1_FAULT)
	@mkdir -p $(A1_FAULT)
	cp -R rtl $(A1_FAULT)/rtl
	sed -i 's/step_exponent <= bus_data\[6:4\];/step_exponent <= bus_data[6:4] ;/' $(A1_FAULT)/rtl/rxdsp_echo.sv
	! ( $(call apply_patches,$(A1_FAULT)) )
	grep -q 'FAILED -- saving rejects to file rtl/rxdsp_echo.sv.rej' $(A1_FAULT)/a1_echo_threshold.log

# synthesis of the patched RTL, as the Makefile's synth
$(eval $(call a1_stamp,synth,tools/synth.tcl $(A1_RTL_FILES) constraints/rxdsp_func.sdc constraints/rxdsp_common.sdc $(CELL_LIBS) $(MACRO_LIBS),DENSE_TAPS=$(DENSE_TAPS) $(SYNTH_DONT_USE)))

$(A1_SYNTH)/rxdsp.v: $(A1_STAMPS)/synth.sum
	@mkdir -p $(A1_SYNTH)/reports $(A1_SYNTH)/stages
	rm -rf $(A1_SYNTH)/stages/*
	SYNTH_DIR=$(A1_SYNTH) THREADS=$(THREADS) DENSE_TAPS=$(DENSE_TAPS) \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	RTL_FILES="$(A1_RTL_FILES)" SYNTH_SDC=constraints/rxdsp_func.sdc SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	$(call run_synthesis,$(A1_SYNTH)/synth.log) || { tail -20 $(A1_SYNTH)/synth.log; exit 1; }
	cat $(A1_SYNTH)/reports/summary.txt

a1-synth: $(A1_SYNTH)/rxdsp.v

# design file of A1: design.json with the patched sources, and a bench of
# the two A1 runs and ten A0 cases with the new fields held at their reset
# values. A bench takes twelve runs at most, so converge and collide run as
# a second bench in the A1 configuration.
A1_RUNS := +test=a1_threshold +test=a1_limit
A1_HELD_CASES := workload delays decoder gaps slip resets registers saturate bounds steps
$(A1)/design.json: design.json eco/a1.mk $(A1)/patched
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
	  design["bench"]["plusargs"] = sys.argv[3].split() + ["+test=" + case + " +hold_a1_fields" for case in sys.argv[4].split()]; \
	  print(json.dumps(design, indent=2))' design.json $(A1) "$(A1_RUNS)" "$(A1_HELD_CASES)" > $@.new
	mv $@.new $@

a1-design: $(A1)/design.json

# the bench on the patched RTL: the A1 runs, the A0 cases with the fields
# held, and the fault cases of the A1 checks
.PHONY: a1-bench
a1-bench: $(A1)/patched
	tb/run_a1.sh $(A1)/rtl $(A1)/bench > $(A1)/bench.log 2>&1 || { tail -30 $(A1)/bench.log; exit 1; }
	tail -5 $(A1)/bench.log
