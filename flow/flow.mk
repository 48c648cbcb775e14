FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS := 8
# Detailed routing runs alone on the machine, so it gets more threads; its result repeats at a
# fixed count.
FLOW_ROUTE_THREADS := 12
FLOW_DIR := $(abspath $(FLOW_BUILD))
FLOW_MACRO_LIB := $(FLOW_DIR)/objects/fakeregfile_64x64.lib
FLOW_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The platform sets DONT_USE_CELLS with '=', so the list goes on make's command line. DFFHQx4 has
# no scan twin, which leaves DFFHQN for every flop. Synthesis maps no scan flop. From the floorplan
# on every flop is an SDFH, and repair may size it up, since with SDFHx1 alone it buffered each
# register whose fanout needed more drive (1,868 placement buffers behind registers in run power3).
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*
FLOW_STAGE_DONT_USE = $(FLOW_LAYOUT_DONT_USE)

FLOW_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  RESULTS_DIR=$(FLOW_DIR) LOG_DIR=$(FLOW_DIR)/logs REPORTS_DIR=$(FLOW_DIR)/reports \
  OBJECTS_DIR=$(FLOW_DIR)/objects NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_STAGE_DONT_USE)' \
  $(if $(FLOW_VERILOG),VERILOG_FILES='$(abspath $(FLOW_VERILOG))') \
  $(if $(FLOW_SDC),SDC_FILE='$(abspath $(FLOW_SDC))')

# Each stage reads its own section of config.mk, and a copy of that section is only rewritten
# when it changes, so that an edit reruns the flow from the stage that it belongs to.
define flow-settings
$(FLOW_DIR)/$(1).settings: flow/config.mk
	@mkdir -p $$(@D)
	@awk '/^# [A-Z ]+$$$$/ { keep = index(" $(2) ", " " $$$$2 " ") > 0 } keep' $$< > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef
$(eval $(call flow-settings,synth,DESIGN LIBRARIES SYNTHESIS))
$(eval $(call flow-settings,floorplan,FLOORPLAN))
$(eval $(call flow-settings,place,PLACEMENT))

# The layout stages' list of barred cells counts like a setting.
$(FLOW_DIR)/dont_use.settings: flow/flow.mk
	@mkdir -p $(@D)
	@echo '$(FLOW_LAYOUT_DONT_USE)' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# A stage's own scripts and sources count by content, so that a checkout laid anew reruns only the
# stages whose inputs changed. The stamp is rewritten only when a checksum differs.
define flow-inputs
$(FLOW_DIR)/$(1).inputs: $(2)
	@mkdir -p $$(@D)
	@sha256sum $$^ > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef
$(eval $(call flow-inputs,macro,flow/scripts/macro_liberty.tcl))
$(eval $(call flow-inputs,synth,$(or $(FLOW_VERILOG),$(FLOW_SOURCES))))
$(eval $(call flow-inputs,constraints,$(wildcard flow/constraints/*.sdc)))
$(eval $(call flow-inputs,floorplan,flow/scripts/outline.tcl flow/scripts/scan_replace.tcl \
  flow/scripts/macros.tcl flow/scripts/grid.tcl flow/scripts/check_grid.tcl))
$(eval $(call flow-inputs,place,flow/scripts/scan_stitch.tcl flow/scripts/pins.tcl flow/scripts/check_place.tcl \
  flow/scripts/mode_timing.tcl flow/scripts/picture.tcl))
$(eval $(call flow-inputs,cts,flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/cts_hold.tcl flow/scripts/hold_cells.tcl \
  flow/scripts/stage_timing.tcl))
$(eval $(call flow-inputs,grt,flow/scripts/grt_pre.tcl flow/scripts/hold_cells.tcl))
$(eval $(call flow-inputs,final,flow/scripts/final_pre.tcl flow/scripts/picture.tcl))
$(eval $(call flow-inputs,swap,flow/scripts/eco_hold_swap.tcl flow/scripts/eco_swap.tcl \
  flow/scripts/eco_power.tcl flow/flow.mk))

.PHONY: synth floorplan place
synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

# MACRO VIEW
$(FLOW_MACRO_LIB): $(FLOW_DIR)/macro.inputs
	tclsh flow/scripts/macro_liberty.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $@

# SYNTHESIS
# A change of constraints alone reloads the netlist with them and keeps the mapping.
$(FLOW_DIR)/1_2_yosys.v $(FLOW_DIR)/1_synth.odb: FLOW_STAGE_DONT_USE = $(FLOW_DONT_USE)
$(FLOW_DIR)/1_2_yosys.v: $(FLOW_DIR)/synth.inputs $(FLOW_DIR)/synth.settings $(FLOW_MACRO_LIB)
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) $@

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/1_2_yosys.v $(FLOW_DIR)/constraints.inputs
	cp $(or $(FLOW_SDC),flow/constraints/lsq_flow.sdc) $(FLOW_DIR)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth

# FLOORPLAN
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.odb $(FLOW_DIR)/floorplan.settings \
    $(FLOW_DIR)/floorplan.inputs $(FLOW_DIR)/dont_use.settings
	$(FLOW_ORFS) do-floorplan

# PLACEMENT
# The placed design is timed again in each sign-off mode at the slow corner, next to the flow's
# own constraints, which leave scan_en free.
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/place.settings $(FLOW_DIR)/place.inputs
	$(FLOW_ORFS) do-place
	libraries="$$($(FLOW_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	for mode in flow func shift; do \
	  LSQ_LIBS="$$libraries" LSQ_DB=$@ LSQ_SDC=flow/constraints/lsq_$$mode.sdc \
	    LSQ_REPORT=$(FLOW_DIR)/reports/3_timing_$$mode.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -exit -threads $(FLOW_THREADS) flow/scripts/mode_timing.tcl \
	    > $(FLOW_DIR)/logs/3_timing_$$mode.log 2>&1 || exit 1; \
	  grep '^mode_timing:' $(FLOW_DIR)/logs/3_timing_$$mode.log; \
	done
	LSQ_DB=$@ LSQ_PICTURE=$(FLOW_DIR)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/picture.tcl > $(FLOW_DIR)/logs/3_picture.log 2>&1

$(eval $(call flow-settings,cts,CLOCK))
$(eval $(call flow-settings,route,ROUTING))
$(eval $(call flow-settings,final,FINISH))

.PHONY: cts grt route final
# A stage that is stopped while it is timed keeps its database.
.PRECIOUS: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/6_final.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.gds

# Each stage is timed again in both sign-off modes, one corner a session. The flow's metrics are
# left out from the tree on, because with scan_en gating the clock ahead of a reference pin their
# input-to-register report may not end.
FLOW_STAGE = $(FLOW_ORFS) SKIP_REPORT_METRICS=1

define flow-timing
	for corner in slow fast; do \
	  libraries="$$($(FLOW_ORFS) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	  for mode in func shift; do \
	    LSQ_LIBS="$$libraries" LSQ_CORNER=$$corner LSQ_DB=$(1) LSQ_SPEF=$(3) \
	      LSQ_SDC=flow/constraints/lsq_$$mode.sdc LSQ_REPORT=$(FLOW_DIR)/reports/$(2)_timing_$${mode}_$$corner.rpt \
	      PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	      openroad -no_init -exit -threads $(FLOW_THREADS) flow/scripts/stage_timing.tcl \
	      > $(FLOW_DIR)/logs/$(2)_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	    grep '^stage_timing:' $(FLOW_DIR)/logs/$(2)_timing_$${mode}_$$corner.log; \
	  done; \
	done
endef

# CLOCK TREE
# After the tree step, hold is repaired again one corner and one set of constraints a session
# (flow/scripts/cts_hold.tcl): the flow's constraints at the slow and the fast corner, then the
# shift mode's, which time the core's ports against clk, with scan_en left free so that the clock
# reaches the registers behind clock gates.
define cts-hold
	LSQ_LIBS="$$($(FLOW_ORFS) print-$(2)_LIB_FILES | sed -n 's/^[A-Z_]*: //p')" LSQ_CORNER=$(1) \
	  LSQ_IN=$(3) LSQ_OUT=$(4) LSQ_SDC=flow/constraints/lsq_$(5).sdc LSQ_DONT_USE='$(FLOW_LAYOUT_DONT_USE)' \
	  LSQ_FREE_SCAN_EN=$(if $(filter shift,$(5)),1,0) \
	  LSQ_HOLD_MARGIN="$$($(FLOW_ORFS) print-HOLD_SLACK_MARGIN | sed -n 's/^[A-Z_]*: //p')" \
	  LSQ_SETUP_MARGIN="$$($(FLOW_ORFS) print-SETUP_SLACK_MARGIN | sed -n 's/^[A-Z_]*: //p')" \
	  LSQ_SCAN_HOLD_MARGIN="$$($(FLOW_ORFS) print-LSQ_SCAN_HOLD_MARGIN | sed -n 's/^[A-Z_]*: //p')" \
	  LSQ_PORT_HOLD_ALLOWANCE="$$($(FLOW_ORFS) print-LSQ_PORT_HOLD_ALLOWANCE | sed -n 's/^[A-Z_]*: //p')" \
	  LSQ_DELAY_CELL_PINS=$(FLOW_DIR)/4_1_delay_cells.txt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/scripts/cts_hold.tcl \
	  > $(FLOW_DIR)/logs/4_2_hold_$(5)_$(1).log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/4_2_hold_$(5)_$(1).log; exit 1; }
	grep '^cts_hold:' $(FLOW_DIR)/logs/4_2_hold_$(5)_$(1).log
endef

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/cts.settings $(FLOW_DIR)/cts.inputs
	$(FLOW_STAGE) do-cts
	$(call cts-hold,slow,SLOW,$(FLOW_DIR)/4_1_cts.odb,$(FLOW_DIR)/4_2_hold_1.odb,flow)
	$(call cts-hold,fast,FAST,$(FLOW_DIR)/4_2_hold_1.odb,$(FLOW_DIR)/4_2_hold_2.odb,flow)
	$(call cts-hold,slow,SLOW,$(FLOW_DIR)/4_2_hold_2.odb,$(FLOW_DIR)/4_2_hold_3.odb,shift)
	$(call cts-hold,fast,FAST,$(FLOW_DIR)/4_2_hold_3.odb,$(FLOW_DIR)/4_2_hold_4.odb,shift)
	cp $(FLOW_DIR)/4_2_hold_4.odb $@
	$(call flow-timing,$@,4,)

# ROUTING
# Global routing stops on any overflow, and detailed routing starts only from a clean result.
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/route.settings $(FLOW_DIR)/grt.inputs
	$(FLOW_STAGE) do-5_1_grt
	$(call flow-timing,$@,5_1,)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb
	$(FLOW_STAGE) NUM_CORES=$(FLOW_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINISH
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/final.settings $(FLOW_DIR)/final.inputs
	$(FLOW_STAGE) do-finish
	$(call flow-timing,$@,6,$(FLOW_DIR)/6_final.spef)
	LSQ_DB=$@ LSQ_PICTURE=$(FLOW_DIR)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/picture.tcl > $(FLOW_DIR)/logs/6_picture.log 2>&1

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	$(FLOW_ORFS) do-gds

# THRESHOLD-VOLTAGE ECO
# The last misses on the routed database are mended by threshold-voltage twins of the same size, which
# change no wire. Hold comes first, at the fast corner with the func constraints: cells on the paths
# below a 5 ps margin get the next slower twin (flow/scripts/eco_hold_swap.tcl). Setup follows at the
# slow corner: cells on the paths below a 25 ps margin get the SLVT twin, except those that the hold
# step slowed (flow/scripts/eco_swap.tcl), so that the final database keeps 20 ps of setup at SS. Power recovery comes last (flow/scripts/eco_power.tcl):
# registers, data cells and early clock-tree leaf buffers take their RVT twins wherever setup keeps
# 25 ps at the slow corner, no register of a clock arrives after that clock's latest register before the
# step, and hold keeps 5 ps at the fast corner; the swap, a fresh setup session and a hold session
# run one corner each. In run power6 the RVT twins alone took 11 data pins past 320 ps at SS and 59
# register clock pins past 60 ps at TT, so a twin is given back where the pins that it drives pass
# 300 ps at SS (data) or, in a session at the typical corner before the setup session, 57 ps (leaves). The flow's own final steps then extract, report and stream the result in a
# folder of its own, and every later step (sign-off, checks, views) reads that database.
SWAP_DIR := $(FLOW_DIR)/swap
SWAP_SETUP_MARGIN := 25
SWAP_HOLD_MARGIN := 5
SWAP_POWER_SETUP_MARGIN := 25
SWAP_POWER_CLOCK_GUARD := 15
SWAP_POWER_HOLD_MARGIN := 5
SWAP_POWER_DATA_SLEW := 300
SWAP_POWER_CLOCK_SLEW := 57
SWAP_ECO = ECO_LIBS="$$($(FLOW_ORFS) print-$(2)_LIB_FILES | sed -n 's/^[A-Z_]*: //p')" \
  ECO_IN=$(3) ECO_OUT=$(4) ECO_SPEF=$(FLOW_DIR)/6_final.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(5) openroad -no_init -exit -threads $(FLOW_THREADS) flow/scripts/$(1).tcl > $(SWAP_DIR)/logs/$(6).log 2>&1 \
  || { tail -n 20 $(SWAP_DIR)/logs/$(6).log; exit 1; }

.PHONY: swap
.PRECIOUS: $(SWAP_DIR)/6_final.odb
swap: $(SWAP_DIR)/6_final.gds

$(SWAP_DIR)/5_hold.odb: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/swap.inputs
	mkdir -p $(SWAP_DIR)/logs $(SWAP_DIR)/reports
	ECO_LIBS="$$($(FLOW_ORFS) print-FAST_LIB_FILES | sed -n 's/^[A-Z_]*: //p')" ECO_CORNER=fast \
	  ECO_IN=$< ECO_OUT=$@ ECO_KEEP=$(SWAP_DIR)/5_hold.keep ECO_SPEF=$(FLOW_DIR)/6_final.spef \
	  ECO_SDC=flow/constraints/lsq_func.sdc ECO_HOLD_MARGIN=$(SWAP_HOLD_MARGIN) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/scripts/eco_hold_swap.tcl > $(SWAP_DIR)/logs/eco_hold_swap.log 2>&1 \
	  || { tail -n 20 $(SWAP_DIR)/logs/eco_hold_swap.log; exit 1; }
	grep '^eco_hold_swap:' $(SWAP_DIR)/logs/eco_hold_swap.log | grep -v ' swapped '

$(SWAP_DIR)/5_setup.odb: $(SWAP_DIR)/5_hold.odb $(FLOW_DIR)/swap.inputs
	ECO_LIBS="$$($(FLOW_ORFS) print-SLOW_LIB_FILES | sed -n 's/^[A-Z_]*: //p')" ECO_CORNER=slow \
	  ECO_IN=$< ECO_OUT=$@ ECO_KEEP=$(SWAP_DIR)/5_hold.keep ECO_SPEF=$(FLOW_DIR)/6_final.spef \
	  ECO_SDC=flow/constraints/lsq_flow.sdc ECO_SETUP_MARGIN=$(SWAP_SETUP_MARGIN) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/scripts/eco_swap.tcl > $(SWAP_DIR)/logs/eco_swap.log 2>&1 \
	  || { tail -n 20 $(SWAP_DIR)/logs/eco_swap.log; exit 1; }
	grep '^eco_swap:' $(SWAP_DIR)/logs/eco_swap.log | grep -v ' swapped '

POWER_ECO_ENV = ECO_LIST=$(SWAP_DIR)/5_power.list ECO_SDC=flow/constraints/lsq_flow.sdc \
  ECO_SETUP_MARGIN=$(SWAP_POWER_SETUP_MARGIN) ECO_CLOCK_GUARD=$(SWAP_POWER_CLOCK_GUARD) \
  ECO_HOLD_MARGIN=$(SWAP_POWER_HOLD_MARGIN) ECO_DATA_SLEW=$(SWAP_POWER_DATA_SLEW) \
  ECO_CLOCK_SLEW=$(SWAP_POWER_CLOCK_SLEW)

$(SWAP_DIR)/5_power_swap.odb: $(SWAP_DIR)/5_setup.odb $(FLOW_DIR)/swap.inputs
	$(call SWAP_ECO,eco_power,SLOW,$<,$@,$(POWER_ECO_ENV) ECO_CORNER=slow ECO_STEP=swap,eco_power_swap)
	grep '^eco_power:' $(SWAP_DIR)/logs/eco_power_swap.log

$(SWAP_DIR)/5_power_slew.odb: $(SWAP_DIR)/5_power_swap.odb $(FLOW_DIR)/swap.inputs
	$(call SWAP_ECO,eco_power,TYPICAL,$<,$@,$(POWER_ECO_ENV) ECO_CORNER=typical ECO_STEP=slew,eco_power_slew)
	grep '^eco_power:' $(SWAP_DIR)/logs/eco_power_slew.log

$(SWAP_DIR)/5_power_setup.odb: $(SWAP_DIR)/5_power_slew.odb $(FLOW_DIR)/swap.inputs
	$(call SWAP_ECO,eco_power,SLOW,$<,$@,$(POWER_ECO_ENV) ECO_CORNER=slow ECO_STEP=setup,eco_power_setup)
	grep '^eco_power:' $(SWAP_DIR)/logs/eco_power_setup.log

$(SWAP_DIR)/6_1_fill.odb: $(SWAP_DIR)/5_power_setup.odb $(FLOW_DIR)/swap.inputs
	$(call SWAP_ECO,eco_power,FAST,$<,$@,$(POWER_ECO_ENV) ECO_CORNER=fast ECO_STEP=hold,eco_power_hold)
	grep '^eco_power:' $(SWAP_DIR)/logs/eco_power_hold.log
	cp $(FLOW_DIR)/6_1_fill.sdc $(SWAP_DIR)/6_1_fill.sdc
	cp $(FLOW_DIR)/6_final.sdc $(SWAP_DIR)/6_final.sdc

$(SWAP_DIR)/6_final.odb: $(SWAP_DIR)/6_1_fill.odb $(FLOW_DIR)/final.settings $(FLOW_DIR)/final.inputs
	$(FLOW_STAGE) RESULTS_DIR=$(SWAP_DIR) LOG_DIR=$(SWAP_DIR)/logs REPORTS_DIR=$(SWAP_DIR)/reports do-6_report
	$(call flow-timing,$@,6_swap,$(SWAP_DIR)/6_final.spef)
	LSQ_DB=$@ LSQ_PICTURE=$(SWAP_DIR)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/picture.tcl > $(SWAP_DIR)/logs/6_picture.log 2>&1

$(SWAP_DIR)/6_final.gds: $(SWAP_DIR)/6_final.odb
	$(FLOW_ORFS) RESULTS_DIR=$(SWAP_DIR) LOG_DIR=$(SWAP_DIR)/logs REPORTS_DIR=$(SWAP_DIR)/reports do-gds
