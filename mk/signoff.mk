# Sign-off of every level

CHECK_DIR := build/checks

# own checks
.PHONY: flat-timing utilization-bmm_chan vt-share-bmm_chan vt-share-bmm_top port-skew-bmm_chan
FLAT_TIMING_INPUTS := build/bmm_top/views/bmm_top.v build/bmm_chan/views/bmm_chan.v \
  $(foreach corner,$(VIEW_CORNERS),build/bmm_top/views/bmm_top_$(corner).spef build/bmm_chan/views/bmm_chan_$(corner).spef)

flat-timing: $(FLAT_TIMING_INPUTS)
	@mkdir -p $(CHECK_DIR)
	THREADS=$(THREADS) tclsh scripts/flat_timing.tcl 2>&1 | tee $(CHECK_DIR)/$@.log

utilization-bmm_chan: build/bmm_chan/place_global.odb
	@mkdir -p $(CHECK_DIR)
	THREADS=$(THREADS) $(OPENROAD) -no_splash scripts/check_utilization.tcl 2>&1 | tee $(CHECK_DIR)/$@.log

vt-share-bmm_chan vt-share-bmm_top: vt-share-%: build/%/final.odb
	@mkdir -p $(CHECK_DIR)
	LEVEL=$* $(OPENROAD) -no_splash scripts/check_vt_share.tcl 2>&1 | tee $(CHECK_DIR)/$@.log

port-skew-bmm_chan: build/bmm_chan/final.odb
	@mkdir -p $(CHECK_DIR)
	THREADS=$(THREADS) tclsh scripts/check_port_skew.tcl 2>&1 | tee $(CHECK_DIR)/$@.log

# clock-buffer IR on sign-off's own voltages
.PHONY: clock-ir-bmm_chan clock-ir-bmm_top clock-ir-sum
clock-ir-bmm_chan clock-ir-bmm_top: clock-ir-%:
	$(MAKE) --no-print-directory $*-clock_ir IR_STAGE=final VOLTAGE_DIR=build/signoff/$*/ir

# Sign-off's voltage files hold one node for each partition instance, its worst
# pin. The flow's node table of the same final database gives the drop at the
# other pins, scaled in each instance to sign-off's figure.
clock-ir-sum: build/bmm_top/final.odb build/bmm_chan/final.odb
	@mkdir -p $(CHECK_DIR)
	$(MAKE) --no-print-directory build/bmm_top/ir/final/VDD.voltage.csv IR_STAGE=final
	TOP_DB=build/bmm_top/final.odb TOP_VOLTAGES=build/signoff/bmm_top/ir \
	  NODE_TABLES=build/bmm_top/ir/final PIN_SCALE=instance \
	  CHAN_DB=build/bmm_chan/final.odb CHAN_VOLTAGES=build/signoff/bmm_chan/ir \
	  $(OPENROAD) -no_splash scripts/check_clock_ir_sum.tcl 2>&1 | tee $(CHECK_DIR)/$@.log
	@grep -q '^CLOCK IR SUM PASS' $(CHECK_DIR)/$@.log

# the sign-off command on each level
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff-bmm_chan signoff-bmm_top
signoff-bmm_chan signoff-bmm_top: signoff-%: build/%/final.odb build/%/final.gds
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECK_DIR)/$@.log

# bad inputs of the own checks on the final databases, each of which must fail
# for its own reason. The partition's port skew missed its limit on earlier
# final databases, so its bad input must also read a larger skew than the final one.
# The ECO's judgement takes the partition's routed database, before any repair,
# as the result of a discarded round, which misses setup. The slew ECO gets a
# PHY input register already at SLVT whose output net has four times its
# capacitance.
BAD_INPUT_DIR := $(CHECK_DIR)/bad_inputs
SKEW_FIGURE := s/^PORT SKEW [A-Z]*: .* within \([0-9.]*\) ps.*/\1/p

.PHONY: own-checks-bad-inputs
own-checks-bad-inputs: build/bmm_chan/place_global.odb build/bmm_chan/route.odb build/bmm_chan/eco_slew.odb build/bmm_chan/final.odb build/bmm_top/final.odb \
  $(FLAT_TIMING_INPUTS) gatesim-bad_inputs
	@mkdir -p $(BAD_INPUT_DIR)
	$(OPENROAD) -no_splash tests/cases/utilization/extra_cells.tcl
	$(call expect_failure,DATABASE=build/cases/utilization_extra_cells.odb $(OPENROAD) -no_splash scripts/check_utilization.tcl \
	  ,^UTILIZATION FAIL: bmm_chan [0-9.]+% against,$(BAD_INPUT_DIR)/utilization.log)
	LEVEL=bmm_chan $(OPENROAD) -no_splash tests/cases/vt_share/slvt_swap.tcl
	$(call expect_failure,LEVEL=bmm_chan DATABASE=build/cases/vt_share_slvt_bmm_chan.odb $(OPENROAD) -no_splash scripts/check_vt_share.tcl \
	  ,^SLVT SHARE FAIL: bmm_chan [0-9.]+% SLVT,$(BAD_INPUT_DIR)/vt_share_bmm_chan.log)
	LEVEL=bmm_top $(OPENROAD) -no_splash tests/cases/vt_share/slvt_swap.tcl
	$(call expect_failure,LEVEL=bmm_top DATABASE=build/cases/vt_share_slvt_bmm_top.odb $(OPENROAD) -no_splash scripts/check_vt_share.tcl \
	  ,^SLVT SHARE FAIL: bmm_top [0-9.]+% SLVT,$(BAD_INPUT_DIR)/vt_share_bmm_top.log)
	$(OPENROAD) -no_splash tests/cases/port_skew/late_port_register.tcl
	$(call expect_failure,THREADS=$(THREADS) DATABASE=build/cases/port_skew_late.odb tclsh scripts/check_port_skew.tcl \
	  ,^PORT SKEW FAIL: .* within [0-9.]+ ps,$(BAD_INPUT_DIR)/port_skew.log)
	@THREADS=$(THREADS) tclsh scripts/check_port_skew.tcl > $(BAD_INPUT_DIR)/port_skew_final.log 2>&1 || true
	@final=$$(sed -n '$(SKEW_FIGURE)' $(BAD_INPUT_DIR)/port_skew_final.log); \
	bad=$$(sed -n '$(SKEW_FIGURE)' $(BAD_INPUT_DIR)/port_skew.log); \
	echo "bad input: port skew $$bad ps, against $$final ps on build/bmm_chan/final.odb"; \
	[ -n "$$final" ] && awk -v bad=$$bad -v final=$$final 'BEGIN { exit !(bad > final) }'
	tclsh tests/cases/flat_timing/other_design.tcl build/cases/other_design.spef
	$(call expect_failure,FLAT_TIMING_CORNERS=SS FLAT_TIMING_MODES=func THREADS=$(THREADS) BLOCK_SPEF=build/cases/other_design.spef \
	  REPORT_DIR=$(BAD_INPUT_DIR)/flat_timing tclsh scripts/flat_timing.tcl \
	  ,[1-9][0-9]* drivers without parasitics,$(BAD_INPUT_DIR)/flat_timing.log)
	$(MAKE) --no-print-directory clock_ir_sum-case IR_STAGE=final
	LEVEL=bmm_chan BUILD_DIR=build/bmm_chan THREADS=$(THREADS) $(OPENROAD) tests/cases/eco_slew/heavy_load.tcl
	$(call expect_failure,LEVEL=bmm_chan BUILD_DIR=build/cases/eco_slew THREADS=$(THREADS) $(OPENROAD) flow/eco_slew.tcl \
	  ,^check: the slew ECO misses [1-9][0-9]* slew,$(BAD_INPUT_DIR)/eco_slew.log)
	@mkdir -p build/cases/eco_judgement
	$(call expect_failure,LEVEL=bmm_chan BUILD_DIR=build/cases/eco_judgement THREADS=$(THREADS) ECO_ROUND="0 0 0 0 1" \
	  ECO_DATABASE=build/bmm_chan/route.odb $(OPENROAD) flow/eco.tcl \
	  ,round 1 was discarded and the result of round 0 misses setup,$(BAD_INPUT_DIR)/eco_judgement.log)
	@echo "BAD INPUTS PASS: every own check failed on its bad input"

# the flow's IR analysis of both final databases, which the clock-buffer
# checks and the bad inputs read
.PHONY: ir-final
ir-final: build/bmm_top/final.odb build/bmm_chan/final.odb
	$(MAKE) --no-print-directory build/bmm_chan/ir/final/VDD.voltage.csv build/bmm_top/ir/final/VDD.voltage.csv IR_STAGE=final

# Everything that sign-off needs, each step after the steps that it reads.
# Independent steps run side by side, SIGNOFF_JOBS at a time, each as a make
# of its own with one job, so that no two steps build the same file. A failed
# build step leaves the steps after it unrun. A failed check whose step name
# stands as a key in signoff/pending counts as open, and a passing check that
# still has a row there fails, as in CI.
SIGNOFF_JOBS ?= 3
SIGNOFF_BUILD_STEPS := bmm_chan-final bmm_chan-views bmm_top-final bmm_top-views ir-final
GATESIM_STEPS := gatesim-bmm_chan gatesim-bmm_top
CLOCK_IR_STEPS := clock-ir-bmm_chan clock-ir-bmm_top clock-ir-sum
SIGNOFF_CHECK_STEPS := signoff-bmm_chan signoff-bmm_top flat-timing utilization-bmm_chan \
  vt-share-bmm_chan vt-share-bmm_top port-skew-bmm_chan $(GATESIM_STEPS) $(CLOCK_IR_STEPS) own-checks-bad-inputs
SIGNOFF_STEPS := $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_CHECK_STEPS)
SIGNOFF_SUMMARY := $(CHECK_DIR)/summary.txt
SIGNOFF_PENDING := signoff/pending
STEP_DIR := $(CHECK_DIR)/steps

# the steps that each step follows
AFTER_bmm_chan-views := bmm_chan-final
AFTER_bmm_top-final := bmm_chan-views
AFTER_bmm_top-views := bmm_top-final
AFTER_ir-final := bmm_top-final
AFTER_signoff-bmm_chan := bmm_chan-views
AFTER_utilization-bmm_chan := bmm_chan-final
AFTER_vt-share-bmm_chan := bmm_chan-final
AFTER_port-skew-bmm_chan := bmm_chan-final
AFTER_gatesim-bmm_chan := bmm_chan-final
AFTER_clock-ir-bmm_chan := signoff-bmm_chan ir-final
AFTER_flat-timing := bmm_top-views

# The top's sign-off reads the partition's own sign-off run, for the
# partition's power and the GDS that it judged, and each run empties its
# folder first.
AFTER_signoff-bmm_top := bmm_top-views signoff-bmm_chan
AFTER_vt-share-bmm_top := bmm_top-final
AFTER_gatesim-bmm_top := bmm_top-final
AFTER_clock-ir-bmm_top := signoff-bmm_top ir-final
AFTER_clock-ir-sum := clock-ir-bmm_top clock-ir-bmm_chan

# The bad inputs rerun the port-skew check, whose sessions write the same
# reports, and the utilization and SLVT checks, so they come after them.
AFTER_own-checks-bad-inputs := bmm_top-views ir-final utilization-bmm_chan vt-share-bmm_chan vt-share-bmm_top \
  port-skew-bmm_chan gatesim-bmm_chan

# one step and its line in the summary
# $(1) step
define signoff_step_rule
$(STEP_DIR)/$(1).result: $(foreach step,$(AFTER_$(1)),$(STEP_DIR)/$(step).result)
	@mkdir -p $(STEP_DIR)
	@for before in $(AFTER_$(1)); do \
	  case " $(SIGNOFF_BUILD_STEPS) " in *" $$$$before "*) \
	    if ! grep -q -E '^\S+\s+PASS\s' $(STEP_DIR)/$$$$before.result; then \
	      printf '%-20s %-8s\n' $(1) "NOT RUN" > $$@; \
	      echo "signoff: $(1) not run, since $$$$before did not pass"; \
	      exit 0; \
	    fi;; \
	  esac; \
	done; \
	echo "signoff: $(1) started"; \
	start=$$$$(date +%s); \
	$(MAKE) -j1 --no-print-directory $(1) > $(CHECK_DIR)/$(1).make.log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	verdict=$$$$(grep -o -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(CHECK_DIR)/$(1).make.log | tail -n 1 | cut -d ' ' -f 2); \
	if [ -n "$$$$verdict" ]; then \
	  result=$$$$verdict; \
	  if [ $$$$result != PASS ] && [ $$$$result != OPEN ]; then result=FAIL; fi; \
	elif grep -q "^$(1)\s" $(SIGNOFF_PENDING); then \
	  result=OPEN; \
	  if [ $$$$status = 0 ]; then result=FAIL; echo "signoff: $(1) passes, so its row in $(SIGNOFF_PENDING) must go"; fi; \
	elif [ $$$$status = 0 ]; then \
	  result=PASS; \
	else \
	  result=FAIL; \
	fi; \
	line=$$$$(grep -E '(PASS|FAIL|OPEN)' $(CHECK_DIR)/$(1).make.log | grep -v -E '^make|^signoff: ' | tail -n 1); \
	printf '%-20s %-8s %6d s  %s\n' $(1) $$$$result $$$$seconds "$$$$line" > $$@; \
	echo "signoff: $(1) $$$$result after $$$$seconds s"
endef
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call signoff_step_rule,$(step))))

.PHONY: signoff
signoff:
	@rm -rf $(STEP_DIR)
	@mkdir -p $(STEP_DIR)
	@echo "signoff: $(words $(SIGNOFF_STEPS)) steps, $(SIGNOFF_JOBS) at a time, $(THREADS) threads each"
	@start=$$(date +%s); \
	$(MAKE) -j$(SIGNOFF_JOBS) --no-print-directory $(foreach step,$(SIGNOFF_STEPS),$(STEP_DIR)/$(step).result); \
	status=$$?; \
	echo "signoff: steps ended after $$(( $$(date +%s) - start )) s with status $$status"; \
	exit $$status
	@cat $(foreach step,$(SIGNOFF_STEPS),$(STEP_DIR)/$(step).result) > $(SIGNOFF_SUMMARY)
	@echo "signoff: summary"
	@cat $(SIGNOFF_SUMMARY)
	@if ! grep -q -v -E '^\S+\s+PASS\s' $(SIGNOFF_SUMMARY); then \
	  echo "SIGNOFF SUMMARY PASS: every level and every own check passed"; \
	elif ! grep -q -E '^\S+\s+(FAIL|NOT RUN)\s' $(SIGNOFF_SUMMARY); then \
	  echo "SIGNOFF SUMMARY OPEN: every miss stands in signoff/pending"; \
	else \
	  echo "SIGNOFF SUMMARY FAIL"; exit 1; \
	fi
