# Qazvin-SCE flow

LANES ?= 2
# clk's functional period in ps that the flow implements: the 1.05 GHz grade
CLK_PERIOD_PS ?= 952
RTL_DIR ?= rtl
BUILD_DIR ?= build/sce
SIGNOFF_OUT ?= build/signoff/sce.early
SIGNOFF_FULL_OUT ?= build/signoff/sce
PYTHON_EXE ?= python3

.DELETE_ON_ERROR:

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/mbist.sdc
STAGE_ENV := BUILD_DIR=$(BUILD_DIR) RTL_DIR=$(RTL_DIR) LANES=$(LANES) CLK_PERIOD_PS=$(CLK_PERIOD_PS) TMPDIR=/tmp

.PHONY: synth floorplan global_place place mode-timing check-chains cts route eco final gds views check-floorplan early clean test model-test bench-check
.PHONY: signoff signoff-scripts power-build bench-lanes FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views/sce.lef

# Each stage runs again only when the content of its inputs changes. A stage's .inputs
# file holds a hash of those contents and is rewritten only when the hash differs.
define input_hash
	@mkdir -p $(BUILD_DIR)
	@(echo LANES=$(LANES) CLK_PERIOD_PS=$(CLK_PERIOD_PS); cat $(1)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(notdir $@)) changed"; fi
endef

$(BUILD_DIR)/synth.inputs: FORCE
	$(call input_hash,$(RTL) flow/synth.tcl flow/settings.tcl)

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.v FORCE
	$(call input_hash,$(BUILD_DIR)/synth.v flow/floorplan.tcl flow/settings.tcl)

$(BUILD_DIR)/global_place.inputs: $(BUILD_DIR)/floorplan.odb FORCE
	$(call input_hash,$(BUILD_DIR)/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/settings.tcl $(SDC))

$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/global_place.odb FORCE
	$(call input_hash,$(BUILD_DIR)/global_place.odb flow/place.tcl flow/settings.tcl $(SDC))

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/place.odb FORCE
	$(call input_hash,$(BUILD_DIR)/place.odb flow/cts.tcl flow/settings.tcl $(SDC))

$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/cts.odb FORCE
	$(call input_hash,$(BUILD_DIR)/cts.odb flow/route.tcl flow/route_procs.tcl flow/settings.tcl $(SDC))

$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/route.odb FORCE
	$(call input_hash,$(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef flow/eco.sh flow/eco_access_check.py flow/eco.tcl flow/eco_route.tcl flow/route_procs.tcl flow/settings.tcl $(SDC))

$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/eco.odb FORCE
	$(call input_hash,$(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.spef flow/final.tcl flow/vt_swap.tcl flow/settings.tcl $(SDC))

$(BUILD_DIR)/gds.inputs: $(BUILD_DIR)/final.odb FORCE
	$(call input_hash,$(BUILD_DIR)/final.def flow/gds.py)

$(BUILD_DIR)/views.inputs: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds FORCE
	$(call input_hash,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.gds $(BUILD_DIR)/reports/scan_chains.txt flow/views.tcl flow/views_liberty.tcl flow/settings.tcl $(SDC))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(STAGE_ENV) /usr/bin/time -v -o $(BUILD_DIR)/synth.time yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(STAGE_ENV) /usr/bin/time -v -o $(BUILD_DIR)/floorplan.time openroad -no_init -exit -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.inputs
	$(STAGE_ENV) /usr/bin/time -v -o $(BUILD_DIR)/global_place.time openroad -no_init -exit -log $(BUILD_DIR)/global_place.log flow/global_place.tcl

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.inputs
	$(STAGE_ENV) /usr/bin/time -v -o $(BUILD_DIR)/place.time openroad -no_init -exit -log $(BUILD_DIR)/place.log flow/place.tcl

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.inputs
	$(STAGE_ENV) /usr/bin/time -v -o $(BUILD_DIR)/cts.time openroad -no_init -exit -log $(BUILD_DIR)/cts.log flow/cts.tcl

# Each stage records its peak memory and time in a .time file
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.inputs
	$(STAGE_ENV) /usr/bin/time -v -o $(BUILD_DIR)/route.time openroad -no_init -exit -log $(BUILD_DIR)/route.log flow/route.tcl

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.inputs
	$(STAGE_ENV) /usr/bin/time -v -o $(BUILD_DIR)/eco.time flow/eco.sh

# final.def, final.v, final_pg.v and final.spef come with final.odb
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.inputs
	$(STAGE_ENV) /usr/bin/time -v -o $(BUILD_DIR)/final.time openroad -no_init -exit -log $(BUILD_DIR)/final.log flow/final.tcl

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.inputs
	$(STAGE_ENV) $(PYTHON_EXE) flow/gds.py

# Liberty one session a corner, then the LEF, netlists, parasitics, constraints and chain order
$(BUILD_DIR)/views/sce.lef: $(BUILD_DIR)/views.inputs
	for corner in SS TT FF; do \
	  $(STAGE_ENV) CORNER=$$corner openroad -threads 4 -no_init -exit -log $(BUILD_DIR)/views_$$corner.log flow/views_liberty.tcl || exit 1; \
	done
	$(STAGE_ENV) openroad -threads 4 -no_init -exit -log $(BUILD_DIR)/views.log flow/views.tcl

check-floorplan: $(BUILD_DIR)/global_place.odb
	CHECK_ODB=$(BUILD_DIR)/global_place.odb LANES=$(LANES) openroad -no_init -exit scripts/check_floorplan.tcl

check-chains: $(BUILD_DIR)/global_place.odb
	CHECK_ODB=$(BUILD_DIR)/global_place.odb CHAIN_FILE=$(BUILD_DIR)/reports/scan_chains.txt \
	  openroad -no_init -exit scripts/check_chains.tcl

early: $(BUILD_DIR)/global_place.odb
	signoff run signoff/sce.toml -j 4 --early $(BUILD_DIR)/global_place.odb --out $(SIGNOFF_OUT)

# Setup slack of every mode on the placed database
mode-timing: $(BUILD_DIR)/place.odb
	@for mode in func shift capture mbist; do \
	  CHECK_ODB=$(BUILD_DIR)/place.odb MODE=$$mode openroad -no_init -exit scripts/mode_timing.tcl \
	    > $(BUILD_DIR)/reports/mode_timing_$$mode.txt 2>&1 || exit 1; \
	  grep '^mode' $(BUILD_DIR)/reports/mode_timing_$$mode.txt || exit 1; \
	done

clean:
	rm -rf $(BUILD_DIR) $(SIGNOFF_OUT)

# Continuous integration: the model's self-test, the bench on RTL with its mutants and
# coverage, the flow through global placement held to the floorplan and scan targets,
# and the early sign-off
test:
	$(MAKE) -j 2 --output-sync=target model-test bench-check check-floorplan check-chains early

model-test:
	python3 model/test_model.py

# The bench at other lane counts, against vector sets generated for each. Every count
# runs even when an earlier one fails, and the target fails if any did.
LANES_LIST ?= 1 3
bench-lanes:
	status=0; \
	for lanes in $(LANES_LIST); do \
	  scripts/bench_lanes.sh $$lanes build/bench_lanes/$$lanes || status=1; \
	done; \
	exit $$status

bench-check:
	signoff run signoff/sce.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/sce.bench

# Sign-off: the build to GDS, the command, then the project's own scripts. Each stage is
# redone when the content of its inputs changed, so a fresh checkout builds every stage. Both
# parts run even when the first fails, and the target fails if either did.
# The two configurations, 1.0 GHz and the 1.05 GHz grade, run side by side on the one build
# with the cores split between them; each writes its own rows of runs/signoff.csv.
SIGNOFF_1050_OUT ?= build/signoff/sce_1050
signoff:
	$(MAKE) gds views
	status=0; \
	mkdir -p build/signoff; \
	signoff run signoff/sce.toml -j 7 --record --out $(SIGNOFF_FULL_OUT) > build/signoff/sce.log 2>&1 & first=$$!; \
	signoff run signoff/sce_1050.toml -j 7 --record --out $(SIGNOFF_1050_OUT) > build/signoff/sce_1050.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat build/signoff/sce.log build/signoff/sce_1050.log; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# The project's own sign-off scripts on the final netlist and database. Each runs even
# when an earlier one fails, and the target fails if any did.
NETSIM_DIR ?= build/netsim
signoff-scripts: $(BUILD_DIR)/final.odb
	status=0; \
	scripts/shift_sim.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/reports/scan_chains.txt $(NETSIM_DIR)/shift || status=1; \
	scripts/mbist_netlist.sh $(BUILD_DIR)/final.v $(NETSIM_DIR)/mbist || status=1; \
	scripts/four_state.sh $(BUILD_DIR)/final.v $(NETSIM_DIR)/four_state || status=1; \
	CHECK_ODB=$(BUILD_DIR)/final.odb CHAIN_FILE=$(BUILD_DIR)/reports/scan_chains.txt \
	  openroad -no_init -exit scripts/check_chains.tcl || status=1; \
	CHECK_ODB=$(BUILD_DIR)/final.odb CHECK_SPEF=$(BUILD_DIR)/final.spef \
	  openroad -no_init -exit scripts/check_targets.tcl || status=1; \
	for corner in SS TT; do \
	  CHECK_ODB=$(BUILD_DIR)/final.odb CHECK_SPEF=$(BUILD_DIR)/final.spef CHECK_CORNER=$$corner \
	    openroad -no_init -exit scripts/check_clock.tcl || status=1; \
	done; \
	CHECK_ODB=$(BUILD_DIR)/final.odb CHECK_SPEF=$(BUILD_DIR)/final.spef POWER_ACTIVITY=$(SIGNOFF_FULL_OUT)/activity/activity.tcl \
	  CLK_PERIOD_PS=1000 openroad -no_init -exit scripts/power_breakdown.tcl || status=1; \
	CHECK_ODB=$(BUILD_DIR)/final.odb CHECK_SPEF=$(BUILD_DIR)/final.spef POWER_ACTIVITY=$(SIGNOFF_1050_OUT)/activity/activity.tcl \
	  CLK_PERIOD_PS=952 openroad -no_init -exit scripts/power_breakdown.tcl || status=1; \
	$(PYTHON_EXE) scripts/drop_map.py $(SIGNOFF_FULL_OUT)/ir $(BUILD_DIR)/reports/drop_map.png || status=1; \
	$(PYTHON_EXE) scripts/drop_map.py $(SIGNOFF_1050_OUT)/ir $(BUILD_DIR)/reports/drop_map_1050.png || status=1; \
	$(MAKE) power-build || status=1; \
	exit $$status

# Power in the build phase, for information: the sign-off power check on a copy of the
# configuration whose window spans the workload's table build (1,000 to 46,500 ns)
BUILD_WINDOW_OUT ?= build/signoff/sce.build_window
power-build: $(BUILD_DIR)/final.odb
	sed -e 's/^from_ns = .*/from_ns = 1000/' -e 's/^to_ns = .*/to_ns = 46500/' signoff/sce.toml \
	  > $(BUILD_DIR)/build_window.toml
	grep -q '^from_ns = 1000$$' $(BUILD_DIR)/build_window.toml
	grep -q '^to_ns = 46500$$' $(BUILD_DIR)/build_window.toml
	signoff run $(BUILD_DIR)/build_window.toml -j 4 --only power --out $(BUILD_WINDOW_OUT)
	CHECK_ODB=$(BUILD_DIR)/final.odb CHECK_SPEF=$(BUILD_DIR)/final.spef \
	  POWER_ACTIVITY=$(BUILD_WINDOW_OUT)/activity/activity.tcl CLK_PERIOD_PS=1000 \
	  openroad -no_init -exit scripts/power_breakdown.tcl
