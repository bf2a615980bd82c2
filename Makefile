LEVELS := otdr_tone otdr_combiner otdr_top
STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit

include flow/top.mk
include flow/sim.mk flow/targets.mk flow/flat.mk
include flow/handoff.mk flow/integration.mk

.PHONY: all images
all: $(addprefix place-,$(LEVELS))

synth-%:
	$(STAGE) $* synth

floorplan-%: synth-%
	$(STAGE) $* floorplan

pdn-%: floorplan-%
	$(STAGE) $* pdn

gpl-%: pdn-%
	$(STAGE) $* gpl

place-%: gpl-%
	$(STAGE) $* place

cts-%: place-%
	$(STAGE) $* cts

route-%: cts-%
	$(STAGE) $* route

eco-%: route-%
	$(STAGE) $* eco

gds-%: eco-%
	$(STAGE) $* gds

check-floorplan-%: place-%
	LEVEL=$* SETTINGS=flow/settings/$*.mk ODB=build/$*/5_dpl.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must refuse a settings copy that asks for 70% utilization.
check-floorplan-refuses-%: place-%
	sed 's/^FLOORPLAN_UTILIZATION *=.*/FLOORPLAN_UTILIZATION = 70/' flow/settings/$*.mk > build/$*/wrong_settings.mk
	if LEVEL=$* SETTINGS=build/$*/wrong_settings.mk ODB=build/$*/5_dpl.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/$*/logs/check_refuses.log 2>&1; then \
	  echo "check_floorplan passed a wrong utilization"; exit 1; \
	else \
	  grep "FAIL" build/$*/logs/check_refuses.log; \
	fi

# The check must refuse the combiner with its west mean column turned to R0, with a cell and
# the average column inside keep-outs, and with settings that halve the keep-out.
check-macros-refuses-otdr_combiner: pdn-otdr_combiner
	for fault in orientation keepout; do \
	  LEVEL=otdr_combiner SETTINGS=flow/settings/otdr_combiner.mk FAULT=$$fault ODB=build/otdr_combiner/3_pdn.odb \
	    OUT=build/otdr_combiner/planted_$$fault.odb $(OPENROAD) scripts/plant_floorplan_faults.tcl \
	    > build/otdr_combiner/logs/plant_$$fault.log 2>&1 || { tail -5 build/otdr_combiner/logs/plant_$$fault.log; exit 1; }; \
	  if LEVEL=otdr_combiner SETTINGS=flow/settings/otdr_combiner.mk ODB=build/otdr_combiner/planted_$$fault.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > build/otdr_combiner/logs/check_refuses_$$fault.log 2>&1; then \
	    echo "check_floorplan passed a wrong macro $$fault"; exit 1; \
	  fi; \
	done
	grep -E "^FAIL: mean_bank.* \(R0\) faces its pins" build/otdr_combiner/logs/check_refuses_orientation.log
	grep "^FAIL: fakeram_256x128: 4 macros with west pins face 0" build/otdr_combiner/logs/check_refuses_orientation.log
	grep -E "^FAIL: mean_bank.* no cell \(1\)" build/otdr_combiner/logs/check_refuses_keepout.log
	grep -E "^FAIL: average_bank.* no other macro \(1\)" build/otdr_combiner/logs/check_refuses_keepout.log
	sed 's/^FLOORPLAN_MACRO_HALO *=.*/FLOORPLAN_MACRO_HALO = 0.27/' flow/settings/otdr_combiner.mk > build/otdr_combiner/wrong_halo.mk
	if LEVEL=otdr_combiner SETTINGS=build/otdr_combiner/wrong_halo.mk ODB=build/otdr_combiner/3_pdn.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/otdr_combiner/logs/check_refuses_halo.log 2>&1; then \
	  echo "check_floorplan passed a keep-out of 0.27 um in the settings"; exit 1; \
	fi
	grep "^FAIL: macro keep-out of 0.27 um in the settings" build/otdr_combiner/logs/check_refuses_halo.log

images: $(addprefix place-,$(LEVELS))
	for level in $(LEVELS); do cp build/$$level/5_dpl.png doc/images/$${level}_placed.png; done

# The flow's macro and supply check must refuse a database with planted faults.
check-supplies-refuses-%: pdn-%
	LEVEL=$* SETTINGS=flow/settings/$*.mk $(OPENROAD) scripts/break_macros_and_supplies.tcl \
	  > build/$*/logs/check_supplies_refuses.log 2>&1 || { tail -5 build/$*/logs/check_supplies_refuses.log; exit 1; }
	grep "refused as intended" build/$*/logs/check_supplies_refuses.log

# full sign-off
# Every level runs to its verdict, then the project's own checks run, and the target fails at
# the end if any of them failed. The levels build side by side, and each partition's sign-off
# runs as soon as its GDS and views exist, beside the top's build. A level's verdict is kept in
# build/signoff_LEVEL.status, so one failing level does not stop the others.
SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 3
.PHONY: signoff signoff-levels project-checks
signoff:
	@mkdir -p build
	@date -u '+make signoff started %Y-%m-%d %H:%M:%S UTC' | tee build/signoff_time.log
	$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) signoff-levels; levels=$$?; \
	$(MAKE) --no-print-directory handoff; handoff=$$?; \
	$(MAKE) --no-print-directory project-checks; checks=$$?; \
	date -u '+make signoff ended %Y-%m-%d %H:%M:%S UTC' | tee -a build/signoff_time.log; \
	test $$levels = 0 -a $$handoff = 0 -a $$checks = 0

signoff-levels: $(addprefix signoff-level-,$(LEVELS))
	status=0; \
	for level in $(LEVELS); do \
	  tail -n 1 build/signoff_$$level.log; \
	  test "$$(head -n 1 build/signoff_$$level.status)" = 0 || status=1; \
	done; \
	exit $$status

signoff-level-otdr_tone: gds-otdr_tone views-otdr_tone
signoff-level-otdr_combiner: gds-otdr_combiner views-otdr_combiner
signoff-level-otdr_top: gds-otdr_top
signoff-level-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) > build/signoff_$*.log 2>&1; echo $$? > build/signoff_$*.status
	date -u '+%Y-%m-%d %H:%M:%S UTC' >> build/signoff_$*.status

PROJECT_CHECKS := scan-shift-otdr_tone scan-shift-otdr_combiner scan-shift-otdr_top scan-shift-refuses \
  xcheck xcheck-refuses check-targets check-targets-refuses flat-timing flat-timing-refuses \
  bus-layers-refuses latency latency-netlist latency-refuses check-handoff check-handoff-refuses \
  check-floorplan-otdr_combiner

project-checks:
	status=0; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > build/$$check.log 2>&1 && echo "pass: $$check" || { echo "FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

# tests run by CI
SIGNOFF_CORES ?= 12
.PHONY: test test-model test-function test-flow test-early
test: test-model test-function test-flow test-early

test-model:
	python3 -m pytest -q -p no:cacheprovider tests

test-function:
	for level in otdr_tone otdr_combiner otdr_top; do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/ci/$$level || exit 1; \
	done

test-flow: gpl-otdr_tone check-supplies-refuses-otdr_tone pdn-otdr_combiner check-macros-refuses-otdr_combiner synth-otdr_top
	LEVEL=otdr_tone SETTINGS=flow/settings/otdr_tone.mk ODB=build/otdr_tone/4_gpl.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl
	sed 's/^FLOORPLAN_UTILIZATION *=.*/FLOORPLAN_UTILIZATION = 70/' flow/settings/otdr_tone.mk > build/otdr_tone/wrong_settings.mk
	if LEVEL=otdr_tone SETTINGS=build/otdr_tone/wrong_settings.mk ODB=build/otdr_tone/4_gpl.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/otdr_tone/logs/check_refuses.log 2>&1; then \
	  echo "check_floorplan passed a wrong utilization"; exit 1; \
	else \
	  grep "FAIL" build/otdr_tone/logs/check_refuses.log; \
	fi
	LEVEL=otdr_combiner SETTINGS=flow/settings/otdr_combiner.mk ODB=build/otdr_combiner/3_pdn.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

test-early: test-flow
	signoff run signoff/otdr_tone.toml --early build/otdr_tone/4_gpl.odb -j $(SIGNOFF_CORES) --out build/ci/early_otdr_tone
	signoff run signoff/otdr_combiner.toml --early build/otdr_combiner/1_synth.v -j $(SIGNOFF_CORES) --out build/ci/early_otdr_combiner
	signoff run signoff/otdr_top.toml --early build/otdr_top/1_synth.v -j $(SIGNOFF_CORES) --out build/ci/early_otdr_top
