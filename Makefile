# pcec implementation

include tools/tools.mk

TOP = pcec
BUILD = build/$(TOP)
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
SYNTH_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

RTL_UNITS = pcec_pkg pcec_tables_pkg pcec_icg pcec_sync pcec_reset_sync \
  pcec_acc_ram pcec_rep_ram pcec_rx_in pcec_rep_in pcec_feature pcec_corr \
  pcec_lane pcec_rotator pcec_peak pcec_canceller pcec_nco pcec_lms_fir \
  pcec_sequencer pcec_cordic pcec_seed pcec_apb_regs pcec_cdc pcec
RTL_SOURCES = $(foreach unit,$(RTL_UNITS),rtl/$(unit).sv)
FUNC_SDC = constraints/pcec_func.sdc
SHIFT_SDC = constraints/pcec_shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) constraints/pcec_interfaces.sdc
SDC_HELPER_DIR = /opt/signoff

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/base
LOGS = $(BUILD)/logs/ihp-sg13g2/$(TOP)/base
REPORTS = $(BUILD)/reports
HASHES = $(BUILD)/hash
FLOORPLAN_SCRIPTS = flow/config.mk flow/geometry.tcl flow/tracks.tcl flow/floorplan.tcl flow/scan_swap.tcl \
  flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/write_views.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/check_place.tcl
CTS_SCRIPTS = flow/cts_pre.tcl flow/cts_post.tcl
ROUTE_SCRIPTS = flow/route_pre.tcl flow/route_post.tcl flow/clock_nets.tcl flow/check_route.tcl tools/trunk_layers.tcl
ECO_SCRIPTS = flow/eco.tcl flow/clock_nets.tcl

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
  NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS)
VIEW_ENV = RESULTS=$(RESULTS) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF="$(SRAM_LEF)"
CHECK_ENV = RESULTS=$(RESULTS) LOGS=$(LOGS) REPORTS=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  LIB_FILES="$(SYNTH_LIBERTY)"
OPENROAD_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)

# The clock tree and later stages time both corners
LATE_FLOW = $(FLOW) CORNERS="slow fast" CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" $(ROUTE_TOOL_VARS)
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/eco
FINAL_DIR = $(BUILD)/final
CORNER_ENV = $(CHECK_ENV) SLOW_LIB_FILES="$(SLOW_LIBERTY)" FAST_LIB_FILES="$(FAST_LIBERTY)"
SLOW_LIBERTY = $(SYNTH_LIBERTY)
FAST_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

.PHONY: eco-rtl eco-synth eco-function eco-synth-13 eco-function-13 keepout check-keepout test-keepout-checks
.PHONY: all synth die-size floorplan place equivalence check-floorplan picture test-checks \
  ci ci-flow early signoff clean FORCE cts grt route final eco power-sources trunk-report clock-report test-clock-checks test-route-checks final-picture \
  scan-sim reset-sim test-sim-checks fir-proof views update-views pin-table cell-classes path-lists \
  capture-timing test-capture-timing
all: ci-flow

# Remove a stage's database when its step or checks fail, so that the next
# run repeats them
.DELETE_ON_ERROR:

# Write a stage's input hash, and touch the file only when the hash changes,
# so that a stage reruns on new content and never on a new date alone
define input_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's|  .*/|  |'; printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(notdir $@)) changed"; fi
endef

# RTL of each release. rtl/ holds the RTL of the released netlist, and each
# functional ECO keeps its patches in eco/RELEASE. The RTL of an earlier
# release is a copy of rtl/ with the patches of every later release reversed,
# newest first, and a patch that no longer reverses stops the build. The
# layout of release 1.2, which the ECOs start from, is built from the copy in
# build/base/rtl.
ECO_RELEASES = 1.2.1 1.3 1.4 1.5 1.6
reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))
release_patches = $(sort $(wildcard $(foreach release,$(1),eco/$(release)/*.patch)))
ECO_PATCHES = $(call release_patches,$(ECO_RELEASES))
BASE_DIR = build/base
BASE_RTL_FILES = $(foreach unit,$(RTL_UNITS),$(BASE_DIR)/rtl/$(unit).sv)

# Copy rtl/ to $(1)/rtl, reverse the patches $(2) in the order given, and
# write the design description of the copy
define reversed_rtl
	@rm -rf $(1)/rtl
	@mkdir -p $(1)/rtl
	cp $(RTL_SOURCES) $(1)/rtl/
	@for patch in $(2); do \
	  echo "Reversing $$patch"; \
	  patch -R -p1 -f -s --fuzz=0 --no-backup-if-mismatch -r - -d $(1) < $$patch \
	    || { echo "$$patch does not reverse on rtl/"; exit 1; }; \
	done
	python3 flow/eco_design.py design.json $(1)/rtl > $(1)/design.json
	@touch $(1)/rtl/.reversed
endef

$(BASE_DIR)/hash/rtl.sha: FORCE
	$(call input_hash,$(RTL_SOURCES) design.json flow/eco_design.py $(ECO_PATCHES),$(ECO_PATCHES))

$(BASE_DIR)/rtl/.reversed: $(BASE_DIR)/hash/rtl.sha
	$(call reversed_rtl,$(BASE_DIR),$(call reverse,$(ECO_PATCHES)))

.PHONY: base-rtl
base-rtl: $(BASE_DIR)/rtl/.reversed

# The base flow synthesizes that copy. A sub-make that synthesizes another
# copy sets RTL_FILES and RTL_READY.
RTL_FILES ?= $(BASE_RTL_FILES)
RTL_READY ?= $(BASE_DIR)/rtl/.reversed

# Synthesis
$(HASHES)/synth.sha: FORCE $(RTL_READY)
	$(call input_hash,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(RTL_FILES) $(SYNTH_LIBERTY) $(SYNTH_DONT_USE))

$(SYNTH_NETLIST): $(HASHES)/synth.sha
	@echo "Synthesis of $(TOP)"
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

$(HASHES)/netlist.sha: FORCE $(SYNTH_NETLIST)
	$(call input_hash,$(SYNTH_NETLIST) $(SDC_FILES),)

$(RESULTS)/1_synth.odb: $(HASHES)/netlist.sha
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FUNC_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

synth: $(RESULTS)/1_synth.odb

# Die size from the synthesized netlist
die-size: $(SYNTH_NETLIST)
	python3 flow/die_size.py $(SYNTH_NETLIST) $(SYNTH_LIBERTY)

# Floorplan: outline, keep-out, scan flops, macros, rows, power grid
$(HASHES)/floorplan.sha: FORCE $(RESULTS)/1_synth.odb
	$(call input_hash,$(HASHES)/netlist.sha $(FLOORPLAN_SCRIPTS),$(FLOW_TOOL_VARS))

$(RESULTS)/2_floorplan.odb: $(HASHES)/floorplan.sha
	$(FLOW) do-floorplan
	$(VIEW_ENV) STAGE=2_floorplan $(LAYOUT_RUN) flow/write_views.tcl

floorplan: $(RESULTS)/2_floorplan.odb

# Placement, scan stitching and the checks that hold the flow
$(HASHES)/place.sha: FORCE $(RESULTS)/2_floorplan.odb
	$(call input_hash,$(HASHES)/floorplan.sha $(PLACE_SCRIPTS),)

$(RESULTS)/3_place.odb: $(HASHES)/place.sha
	$(FLOW) do-place
	$(VIEW_ENV) STAGE=3_place $(LAYOUT_RUN) flow/write_views.tcl
	@mkdir -p $(REPORTS)
	$(CHECK_ENV) MODE=func SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/check_place.tcl
	$(CHECK_ENV) MODE=shift SDC=$(SHIFT_SDC) $(LAYOUT_RUN) flow/check_place.tcl

place: $(RESULTS)/3_place.odb

# Clock tree, with the SRAMs on the register tree and timing repaired
# against the port budgets of the built tree
$(HASHES)/cts.sha: FORCE $(RESULTS)/3_place.odb
	$(call input_hash,$(HASHES)/place.sha $(CTS_SCRIPTS),$(CTS_TOOL_ARGS))

$(RESULTS)/4_cts.odb: $(HASHES)/cts.sha
	$(LATE_FLOW) do-cts
	$(VIEW_ENV) STAGE=4_cts $(LAYOUT_RUN) flow/write_views.tcl

cts: $(RESULTS)/4_cts.odb

# Global routing, which stops the flow on overflow before detailed routing
$(HASHES)/grt.sha: FORCE $(RESULTS)/4_cts.odb
	$(call input_hash,$(HASHES)/cts.sha $(ROUTE_SCRIPTS),)

$(RESULTS)/5_1_grt.odb: $(HASHES)/grt.sha
	$(LATE_FLOW) do-5_1_grt
	$(CORNER_ENV) STAGE=5_1_grt MODE=func SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/check_route.tcl
	$(CORNER_ENV) STAGE=5_1_grt MODE=shift SDC=$(SHIFT_SDC) $(LAYOUT_RUN) flow/check_route.tcl

grt: $(RESULTS)/5_1_grt.odb

# Detailed routing and fill cells
$(HASHES)/route.sha: FORCE $(RESULTS)/5_1_grt.odb
	$(call input_hash,$(HASHES)/grt.sha,)

$(RESULTS)/5_route.odb: $(HASHES)/route.sha
	$(LATE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(CORNER_ENV) STAGE=5_route MODE=func SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/check_route.tcl
	$(CORNER_ENV) STAGE=5_route MODE=shift SDC=$(SHIFT_SDC) $(LAYOUT_RUN) flow/check_route.tcl

route: $(RESULTS)/5_route.odb

# Final database, GDS merge, and the DEF and GDS that sign-off reads
$(HASHES)/final.sha: FORCE $(RESULTS)/5_route.odb
	$(call input_hash,$(HASHES)/route.sha flow/write_final.tcl,)

$(RESULTS)/6_final.gds: $(HASHES)/final.sha
	$(LATE_FLOW) do-final
	$(LATE_FLOW) do-gds
	@mkdir -p $(FINAL_DIR)
	DATABASE=$(RESULTS)/6_final.odb DEF=$(FINAL_DIR)/$(TOP).def $(LAYOUT_RUN) flow/write_final.tcl
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	cp $@ $(FINAL_DIR)/$(TOP).gds

final: $(RESULTS)/6_final.gds

# ECO on the routed database, to the slack margins ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN if given. Its DEF and GDS replace those of the final stage
# in build/pcec/final. Hold is kept at the +0.05 ns of release 1.1, which
# the routed layout of the 1.2 RTL missed by 0.01 ns at the SRAM inputs.
# Setup is repaired to 0.56 ns as the flow times it, since sign-off's
# extraction read 0.07 to 0.11 ns less on the filter's multiplier paths and
# release 1.1 signed off with +0.451 ns.
export ECO_HOLD_MARGIN ?= 0.05
export ECO_SETUP_MARGIN ?= 0.56
$(HASHES)/eco.sha: FORCE $(RESULTS)/6_final.gds
	$(call input_hash,$(HASHES)/final.sha $(ECO_SCRIPTS) flow/write_final.tcl,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO_RESULTS)/6_final.gds: $(HASHES)/eco.sha
	@rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(LATE_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(CURDIR)/$(RESULTS)/6_final.odb run
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "The ECO wrote no database"; exit 1; }
	$(LATE_FLOW) FLOW_VARIANT=eco do-6_report
	$(LATE_FLOW) FLOW_VARIANT=eco do-gds
	DATABASE=$(ECO_RESULTS)/6_final.odb DEF=$(FINAL_DIR)/$(TOP).def $(LAYOUT_RUN) flow/write_final.tcl
	cp $(ECO_RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	cp $@ $(FINAL_DIR)/$(TOP).gds

eco: $(ECO_RESULTS)/6_final.gds

# Functional ECO of release 1.2.1 on the routed database of release 1.2. Its
# RTL is rtl/ with the patches of the later releases reversed, in build/eco/rtl, and
# is synthesized by the same script. The logic in front of the registers that
# eco/1.2.1/registers.txt lists is then copied from that netlist into the
# routed database and routed, and the old logic that fed them is removed.
FIX_DIR = build/eco
FIX_RTL_FILES = $(foreach unit,$(RTL_UNITS),$(FIX_DIR)/rtl/$(unit).sv)
FIX_NETLIST = $(FIX_DIR)/synth/$(TOP).v
FIX_RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/fix
FIX_FINAL_DIR = $(FIX_DIR)/final
FIX_LATER_PATCHES = $(call release_patches,1.3 1.4 1.5 1.6)

$(FIX_DIR)/hash/rtl.sha: FORCE
	$(call input_hash,$(RTL_SOURCES) design.json flow/eco_design.py $(FIX_LATER_PATCHES),$(FIX_LATER_PATCHES))

$(FIX_DIR)/rtl/.reversed: $(FIX_DIR)/hash/rtl.sha
	$(call reversed_rtl,$(FIX_DIR),$(call reverse,$(FIX_LATER_PATCHES)))

eco-rtl: $(FIX_DIR)/rtl/.reversed

# Synthesize the copy in a make of its own, whose netlist rule is the one above
ifndef FIX_SYNTHESIS
$(FIX_NETLIST): $(FIX_DIR)/rtl/.reversed
	$(MAKE) --no-print-directory FIX_SYNTHESIS=1 SYNTH_DIR=$(FIX_DIR)/synth HASHES=$(FIX_DIR)/hash \
	  RTL_FILES="$(FIX_RTL_FILES)" RTL_READY=$(FIX_DIR)/rtl/.reversed $(FIX_NETLIST)
endif

eco-synth: $(FIX_NETLIST)

$(FIX_DIR)/hash/fix.sha: FORCE $(ECO_RESULTS)/6_final.gds $(FIX_NETLIST)
	$(call input_hash,$(HASHES)/eco.sha $(FIX_NETLIST) eco/1.2.1/registers.txt flow/eco_cone.py flow/eco_function.tcl flow/clock_nets.tcl flow/write_final.tcl,)

$(FIX_RESULTS)/6_final.gds: $(FIX_DIR)/hash/fix.sha
	python3 flow/eco_cone.py --old $(SYNTH_NETLIST) --new $(FIX_NETLIST) --registers eco/1.2.1/registers.txt \
	  --out $(FIX_DIR)/cone.tcl
	@rm -f $(FIX_RESULTS)/6_1_fill.odb
	$(LATE_FLOW) FLOW_VARIANT=fix RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_0_fix \
	  ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/6_final.odb ECO_CONE=$(CURDIR)/$(FIX_DIR)/cone.tcl run
	@test -f $(FIX_RESULTS)/6_1_fill.odb || { echo "The functional ECO wrote no database"; exit 1; }
	$(LATE_FLOW) FLOW_VARIANT=fix do-6_report
	$(LATE_FLOW) FLOW_VARIANT=fix do-gds
	@mkdir -p $(FIX_FINAL_DIR)
	DATABASE=$(FIX_RESULTS)/6_final.odb DEF=$(FIX_FINAL_DIR)/$(TOP).def $(LAYOUT_RUN) flow/write_final.tcl
	cp $(FIX_RESULTS)/6_final.v $(FIX_FINAL_DIR)/$(TOP).v
	cp $@ $(FIX_FINAL_DIR)/$(TOP).gds

eco-function: $(FIX_RESULTS)/6_final.gds

# Functional ECO of release 1.3 on the routed database of release 1.2.1, in
# the same way. Its RTL is rtl/ with the patches of releases 1.4 to 1.6 reversed, in
# build/eco13/rtl, and eco/1.3/registers.txt lists the
# registers that the patches of eco/1.3 change. The cone script also writes
# the netlist of 1.2.1 with the new cones in it, which sign-off's equivalence
# check takes as the synthesized netlist: a whole synthesis of rtl/ builds
# the lane multipliers anew, and the check leaves them undecided.
R13_DIR = build/eco13
R13_NETLIST = $(R13_DIR)/synth/$(TOP).v
R13_RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/fix13
R13_FINAL_DIR = $(R13_DIR)/final
R13_LATER_PATCHES = $(call release_patches,1.4 1.5 1.6)
R13_RTL_FILES = $(foreach unit,$(RTL_UNITS),$(R13_DIR)/rtl/$(unit).sv)

$(R13_DIR)/hash/rtl.sha: FORCE
	$(call input_hash,$(RTL_SOURCES) design.json flow/eco_design.py $(R13_LATER_PATCHES),$(R13_LATER_PATCHES))

$(R13_DIR)/rtl/.reversed: $(R13_DIR)/hash/rtl.sha
	$(call reversed_rtl,$(R13_DIR),$(call reverse,$(R13_LATER_PATCHES)))

ifndef FIX_SYNTHESIS
$(R13_NETLIST): FORCE $(R13_DIR)/rtl/.reversed
	$(MAKE) --no-print-directory FIX_SYNTHESIS=1 SYNTH_DIR=$(R13_DIR)/synth HASHES=$(R13_DIR)/hash \
	  RTL_FILES="$(R13_RTL_FILES)" RTL_READY=$(R13_DIR)/rtl/.reversed $(R13_NETLIST)
endif

eco-synth-13: $(R13_NETLIST)

$(R13_DIR)/hash/fix.sha: FORCE $(FIX_RESULTS)/6_final.gds $(R13_NETLIST)
	$(call input_hash,$(FIX_DIR)/hash/fix.sha $(R13_NETLIST) eco/1.3/registers.txt flow/eco_cone.py flow/eco_function.tcl flow/clock_nets.tcl flow/write_final.tcl,)

$(R13_RESULTS)/6_final.gds: $(R13_DIR)/hash/fix.sha
	@mkdir -p $(R13_DIR)/netlist
	python3 flow/eco_cone.py --old $(FIX_NETLIST) --new $(R13_NETLIST) --registers eco/1.3/registers.txt \
	  --prefix eco13 --out $(R13_DIR)/cone.tcl --netlist-out $(R13_DIR)/netlist/$(TOP).v
	@rm -f $(R13_RESULTS)/6_1_fill.odb
	$(LATE_FLOW) FLOW_VARIANT=fix13 RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_0_fix \
	  ECO_PREFIX=eco13 ECO_SOURCE=$(CURDIR)/$(FIX_RESULTS)/6_final.odb ECO_CONE=$(CURDIR)/$(R13_DIR)/cone.tcl run
	@test -f $(R13_RESULTS)/6_1_fill.odb || { echo "The functional ECO wrote no database"; exit 1; }
	$(LATE_FLOW) FLOW_VARIANT=fix13 do-6_report
	$(LATE_FLOW) FLOW_VARIANT=fix13 do-gds
	@mkdir -p $(R13_FINAL_DIR)
	DATABASE=$(R13_RESULTS)/6_final.odb DEF=$(R13_FINAL_DIR)/$(TOP).def $(LAYOUT_RUN) flow/write_final.tcl
	cp $(R13_RESULTS)/6_final.v $(R13_FINAL_DIR)/$(TOP).v
	cp $@ $(R13_FINAL_DIR)/$(TOP).gds

eco-function-13: $(R13_RESULTS)/6_final.gds

# Keep-out metal change of release 1.3 on a routed database (KEEPOUT_SOURCE,
# the layout of the functional ECO of release 1.3 unless given). Routing
# blockages on Metal4, Metal5 and TopMetal1 join those on Metal1 to Metal3 over
# the keep-out, every net with a wire or via inside it is routed again around
# it, and the TopMetal1 straps that cross it are cut back from its edges.
# Cells, pins and the clock tree stay as they are. The crossing nets are
# listed before and after the route in keepout_nets.rpt, and the new layout's
# clock trunks are checked.
KEEPOUT_SOURCE ?= $(R13_RESULTS)/6_final.odb
KEEPOUT_DIR = build/keepout
KEEPOUT_RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/keepout
KEEPOUT_REPORTS = $(BUILD)/reports/ihp-sg13g2/$(TOP)/keepout
KEEPOUT_FINAL_DIR = $(KEEPOUT_DIR)/final

$(KEEPOUT_DIR)/hash/keepout.sha: FORCE $(KEEPOUT_SOURCE:.odb=.gds)
	$(call input_hash,$(KEEPOUT_SOURCE) flow/keepout.tcl flow/clock_nets.tcl flow/write_final.tcl,$(KEEPOUT_SOURCE))

$(KEEPOUT_RESULTS)/6_final.gds: $(KEEPOUT_DIR)/hash/keepout.sha
	@rm -f $(KEEPOUT_RESULTS)/6_1_fill.odb $(KEEPOUT_RESULTS)/keepout_unrepaired.odb
	$(LATE_FLOW) FLOW_VARIANT=keepout RUN_SCRIPT=$(CURDIR)/flow/keepout.tcl RUN_LOG_NAME_STEM=6_0_keepout \
	  KEEPOUT_SOURCE=$(abspath $(KEEPOUT_SOURCE)) run
	@test -f $(KEEPOUT_RESULTS)/6_1_fill.odb || { echo "The keep-out change wrote no database"; exit 1; }
	$(LATE_FLOW) FLOW_VARIANT=keepout do-6_report
	$(LATE_FLOW) FLOW_VARIANT=keepout do-gds
	@mkdir -p $(KEEPOUT_FINAL_DIR)
	DATABASE=$(KEEPOUT_RESULTS)/6_final.odb DEF=$(KEEPOUT_FINAL_DIR)/$(TOP).def $(LAYOUT_RUN) flow/write_final.tcl
	cp $(KEEPOUT_RESULTS)/6_final.v $(KEEPOUT_FINAL_DIR)/$(TOP).v
	cp $@ $(KEEPOUT_FINAL_DIR)/$(TOP).gds
	cp $(KEEPOUT_REPORTS)/keepout_nets.rpt $(KEEPOUT_DIR)/
	$(VIEW_ENV) DEF=$(KEEPOUT_FINAL_DIR)/$(TOP).def REPORT=$(KEEPOUT_DIR)/clock_trunks.rpt \
	  $(LAYOUT_RUN) flow/trunk_report.tcl

keepout: $(KEEPOUT_RESULTS)/6_final.gds

# The layouts of releases 1.2 to 1.5, which the functional ECOs start from,
# must come out of the flow byte for byte as released
.PHONY: layout-check
layout-check: $(FIX_RESULTS)/6_final.gds $(KEEPOUT_RESULTS)/6_final.gds
	sha256sum -c eco/layouts.sha256

# Functional ECO of release 1.4 on the routed database of release 1.3 (that
# of the keep-out change), in the same way. Its RTL is rtl/ with the
# patches of releases 1.5 and 1.6 reversed, and eco/1.4/registers.txt lists the registers that the patches of eco/1.4
# change. The cone script starts from the netlist of release 1.3, whose
# names the layout holds, and writes it with the new cones for sign-off's
# equivalence check.
R14_DIR = build/eco14
R14_NETLIST = $(R14_DIR)/synth/$(TOP).v
R14_RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/fix14
R14_FINAL_DIR = $(R14_DIR)/final
R14_SYNTH_SDC = constraints/pcec_eco_synth.sdc
R14_LATER_PATCHES = $(call release_patches,1.5 1.6)
R14_RTL_FILES = $(foreach unit,$(RTL_UNITS),$(R14_DIR)/rtl/$(unit).sv)

$(R14_DIR)/hash/rtl.sha: FORCE
	$(call input_hash,$(RTL_SOURCES) design.json flow/eco_design.py $(R14_LATER_PATCHES),$(R14_LATER_PATCHES))

$(R14_DIR)/rtl/.reversed: $(R14_DIR)/hash/rtl.sha
	$(call reversed_rtl,$(R14_DIR),$(call reverse,$(R14_LATER_PATCHES)))

ifndef FIX_SYNTHESIS
$(R14_NETLIST): FORCE $(R14_DIR)/rtl/.reversed
	$(MAKE) --no-print-directory FIX_SYNTHESIS=1 SYNTH_DIR=$(R14_DIR)/synth HASHES=$(R14_DIR)/hash \
	  RTL_FILES="$(R14_RTL_FILES)" RTL_READY=$(R14_DIR)/rtl/.reversed FUNC_SDC=$(R14_SYNTH_SDC) $(R14_NETLIST)
endif

eco-synth-14: $(R14_NETLIST)

$(R14_DIR)/hash/fix.sha: FORCE $(KEEPOUT_RESULTS)/6_final.gds $(R14_NETLIST)
	$(call input_hash,$(KEEPOUT_DIR)/hash/keepout.sha $(R13_DIR)/netlist/$(TOP).v $(R14_NETLIST) eco/1.4/registers.txt flow/eco_cone.py flow/eco_function.tcl flow/clock_nets.tcl flow/write_final.tcl,)

$(R14_RESULTS)/6_final.gds: $(R14_DIR)/hash/fix.sha
	@mkdir -p $(R14_DIR)/netlist
	python3 flow/eco_cone.py --old $(R13_DIR)/netlist/$(TOP).v --new $(R14_NETLIST) --registers eco/1.4/registers.txt \
	  --prefix eco14 --out $(R14_DIR)/cone.tcl --netlist-out $(R14_DIR)/netlist/$(TOP).v
	@rm -f $(R14_RESULTS)/6_1_fill.odb
	$(LATE_FLOW) FLOW_VARIANT=fix14 RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_0_fix \
	  ECO_PREFIX=eco14 ECO_SOURCE=$(CURDIR)/$(KEEPOUT_RESULTS)/6_final.odb ECO_CONE=$(CURDIR)/$(R14_DIR)/cone.tcl run
	@test -f $(R14_RESULTS)/6_1_fill.odb || { echo "The functional ECO wrote no database"; exit 1; }
	$(LATE_FLOW) FLOW_VARIANT=fix14 do-6_report
	$(LATE_FLOW) FLOW_VARIANT=fix14 do-gds
	@mkdir -p $(R14_FINAL_DIR)
	DATABASE=$(R14_RESULTS)/6_final.odb DEF=$(R14_FINAL_DIR)/$(TOP).def $(LAYOUT_RUN) flow/write_final.tcl
	cp $(R14_RESULTS)/6_final.v $(R14_FINAL_DIR)/$(TOP).v
	cp $@ $(R14_FINAL_DIR)/$(TOP).gds

.PHONY: eco-synth-14 eco-function-14
eco-function-14: $(R14_RESULTS)/6_final.gds

# Hold ECO of release 1.4 on the routed database of its functional ECO
# (HOLD_SOURCE, unless given). Delay cells go in front of
# every crossing endpoint short of HOLD_TARGET in capture at the fast corner
# with the 0.3 ns tester skew, buffers go at the ports in HOLD_PORTS and on
# every data net within the slew margin of its limit, each in the place of
# fill cells beside its pin, and the changed nets are routed again. The ECO
# times each mode in a session of its own on parasitics extracted as sign-off
# extracts them, and repeats for up to HOLD_ROUNDS rounds. Cells, pins, the
# clock tree and the keep-out stay as they are.
HOLD_SOURCE ?= $(R14_RESULTS)/6_final.odb
HOLD_DIR = build/hold
HOLD_RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/hold
HOLD_REPORTS = $(BUILD)/reports/ihp-sg13g2/$(TOP)/hold
HOLD_FINAL_DIR = $(HOLD_DIR)/final
HOLD_TARGET = 0.05
HOLD_ROUNDS = 3
# Ports whose timing views read more than 2 ps optimistic against flat
# timing of the release 1.3 layout (run views-07), and the two whose wires
# the functional ECO of release 1.4 lengthened to its tap buffers (views-08),
# each because its long wire is lumped into the view's pin capacitance
HOLD_PORTS = rx_valid rep_i[6] dly_value[11] psel penable pwrite paddr[2] paddr[3] paddr[4] paddr[5] \
  paddr[6] paddr[7] pwdata[13] pwdata[14] pwdata[15] pwdata[21] pwdata[26] pwdata[27] pwdata[28] \
  pwdata[29] pwdata[30] pwdata[31] scan_in[1] scan_in[2] pwdata[0] pwdata[2]
HOLD_SCRIPTS = flow/hold_eco.tcl flow/hold_timing.tcl flow/extract_rc.tcl flow/scale_spef.py flow/write_final.tcl
# The layout tool's extraction does not match sign-off's, so the ECO extracts
# with the open tool that sign-off runs
EXTRACT_EXE = openroad
EXTRACT_ENV = LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

$(HOLD_DIR)/hash/hold.sha: FORCE $(HOLD_SOURCE:.odb=.gds)
	$(call input_hash,$(HOLD_SOURCE) $(HOLD_SCRIPTS) $(CAPTURE_SDC) $(SHIFT_SDC) $(FUNC_SDC) constraints/pcec_interfaces.sdc,$(HOLD_SOURCE) $(HOLD_TARGET) $(HOLD_ROUNDS) $(HOLD_PORTS))

$(HOLD_RESULTS)/6_final.gds: $(HOLD_DIR)/hash/hold.sha
	@rm -f $(HOLD_RESULTS)/6_1_fill.odb $(HOLD_RESULTS)/hold_unrepaired.odb
	$(LATE_FLOW) FLOW_VARIANT=hold RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold \
	  HOLD_SOURCE=$(abspath $(HOLD_SOURCE)) HOLD_TARGET=$(HOLD_TARGET) HOLD_ROUNDS=$(HOLD_ROUNDS) \
	  BUFFER_PORTS="$(HOLD_PORTS)" CAPTURE_SDC_FILE=$(CURDIR)/$(CAPTURE_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(SHIFT_SDC) \
	  EXTRACT_EXE=$(EXTRACT_EXE) $(EXTRACT_ENV) run
	@test -f $(HOLD_RESULTS)/6_1_fill.odb || { echo "The hold ECO wrote no database"; exit 1; }
	$(LATE_FLOW) FLOW_VARIANT=hold do-6_report
	$(LATE_FLOW) FLOW_VARIANT=hold do-gds
	@mkdir -p $(HOLD_FINAL_DIR)
	DATABASE=$(HOLD_RESULTS)/6_final.odb DEF=$(HOLD_FINAL_DIR)/$(TOP).def $(LAYOUT_RUN) flow/write_final.tcl
	cp $(HOLD_RESULTS)/6_final.v $(HOLD_FINAL_DIR)/$(TOP).v
	cp $@ $(HOLD_FINAL_DIR)/$(TOP).gds
	cp $(HOLD_REPORTS)/hold_eco.rpt $(HOLD_REPORTS)/hold_frozen.txt $(HOLD_DIR)/
	$(VIEW_ENV) DEF=$(HOLD_FINAL_DIR)/$(TOP).def REPORT=$(HOLD_DIR)/clock_trunks.rpt \
	  $(LAYOUT_RUN) flow/trunk_report.tcl

hold: $(HOLD_RESULTS)/6_final.gds
layout-check: $(HOLD_RESULTS)/6_final.gds

# The names that the frozen comparison of release 1.4 excepts: every cell
# that the functional ECO and the hold ECO added, removed, moved or resized
# against the DEF of release 1.3, written into its configuration
.PHONY: hold frozen-table
frozen-table: $(HOLD_RESULTS)/6_final.gds
	python3 flow/def_changes.py $(KEEPOUT_FINAL_DIR)/$(TOP).def $(HOLD_FINAL_DIR)/$(TOP).def \
	  --names $(HOLD_DIR)/changed_cells.txt
	python3 flow/frozen_table.py $(HOLD_DIR)/changed_cells.txt signoff/$(TOP)_hold.toml

# Functional ECO of release 1.5 on the routed database of release 1.4 (that
# of the hold ECO), in the same way. Its RTL is rtl/ with the patch of
# release 1.6 reversed, and eco/1.5/registers.txt lists the registers that
# the patch of eco/1.5 changes and the three that it adds. The cone script
# starts from the netlist of release 1.4 and writes it with the new cones
# and registers.
R15_DIR = build/eco15
R15_NETLIST = $(R15_DIR)/synth/$(TOP).v
R15_RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/fix15
R15_FINAL_DIR = $(R15_DIR)/final
R15_LATER_PATCHES = $(call release_patches,1.6)
R15_RTL_FILES = $(foreach unit,$(RTL_UNITS),$(R15_DIR)/rtl/$(unit).sv)

$(R15_DIR)/hash/rtl.sha: FORCE
	$(call input_hash,$(RTL_SOURCES) design.json flow/eco_design.py $(R15_LATER_PATCHES),$(R15_LATER_PATCHES))

$(R15_DIR)/rtl/.reversed: $(R15_DIR)/hash/rtl.sha
	$(call reversed_rtl,$(R15_DIR),$(call reverse,$(R15_LATER_PATCHES)))

ifndef FIX_SYNTHESIS
$(R15_NETLIST): FORCE $(R15_DIR)/rtl/.reversed
	$(MAKE) --no-print-directory FIX_SYNTHESIS=1 SYNTH_DIR=$(R15_DIR)/synth HASHES=$(R15_DIR)/hash \
	  RTL_FILES="$(R15_RTL_FILES)" RTL_READY=$(R15_DIR)/rtl/.reversed FUNC_SDC=$(R14_SYNTH_SDC) $(R15_NETLIST)
endif

eco-synth-15: $(R15_NETLIST)

$(R15_DIR)/hash/fix.sha: FORCE $(HOLD_RESULTS)/6_final.gds $(R15_NETLIST)
	$(call input_hash,$(HOLD_DIR)/hash/hold.sha $(R14_DIR)/netlist/$(TOP).v $(R15_NETLIST) eco/1.5/registers.txt flow/eco_cone.py flow/eco_function.tcl flow/clock_nets.tcl flow/write_final.tcl,)

$(R15_RESULTS)/6_final.gds: $(R15_DIR)/hash/fix.sha
	@mkdir -p $(R15_DIR)/netlist
	python3 flow/eco_cone.py --old $(R14_DIR)/netlist/$(TOP).v --new $(R15_NETLIST) --registers eco/1.5/registers.txt \
	  --prefix eco15 --out $(R15_DIR)/cone.tcl --netlist-out $(R15_DIR)/netlist/$(TOP).v
	@rm -f $(R15_RESULTS)/6_1_fill.odb
	$(LATE_FLOW) FLOW_VARIANT=fix15 RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_0_fix \
	  ECO_PREFIX=eco15 ECO_SOURCE=$(CURDIR)/$(HOLD_RESULTS)/6_final.odb ECO_CONE=$(CURDIR)/$(R15_DIR)/cone.tcl run
	@test -f $(R15_RESULTS)/6_1_fill.odb || { echo "The functional ECO wrote no database"; exit 1; }
	$(LATE_FLOW) FLOW_VARIANT=fix15 do-6_report
	$(LATE_FLOW) FLOW_VARIANT=fix15 do-gds
	@mkdir -p $(R15_FINAL_DIR)
	DATABASE=$(R15_RESULTS)/6_final.odb DEF=$(R15_FINAL_DIR)/$(TOP).def $(LAYOUT_RUN) flow/write_final.tcl
	cp $(R15_RESULTS)/6_final.v $(R15_FINAL_DIR)/$(TOP).v
	cp $@ $(R15_FINAL_DIR)/$(TOP).gds

.PHONY: eco-synth-15 eco-function-15 hold-15 frozen-table-15
eco-function-15: $(R15_RESULTS)/6_final.gds

# Hold ECO of release 1.5 on its functional ECO, in the same way, for the
# crossing endpoints that the new registers bring. The ports keep the
# buffers of release 1.4.
HOLD15_SOURCE = $(R15_RESULTS)/6_final.odb
HOLD15_DIR = build/hold15
HOLD15_RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/hold15
HOLD15_REPORTS = $(BUILD)/reports/ihp-sg13g2/$(TOP)/hold15
HOLD15_FINAL_DIR = $(HOLD15_DIR)/final

$(HOLD15_DIR)/hash/hold.sha: FORCE $(HOLD15_SOURCE:.odb=.gds)
	$(call input_hash,$(HOLD15_SOURCE) $(HOLD_SCRIPTS) $(CAPTURE_SDC) $(SHIFT_SDC) $(FUNC_SDC) constraints/pcec_interfaces.sdc,$(HOLD15_SOURCE) $(HOLD_TARGET) $(HOLD_ROUNDS))

$(HOLD15_RESULTS)/6_final.gds: $(HOLD15_DIR)/hash/hold.sha
	@rm -f $(HOLD15_RESULTS)/6_1_fill.odb $(HOLD15_RESULTS)/hold_unrepaired.odb
	$(LATE_FLOW) FLOW_VARIANT=hold15 RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold \
	  HOLD_SOURCE=$(abspath $(HOLD15_SOURCE)) HOLD_TARGET=$(HOLD_TARGET) HOLD_ROUNDS=$(HOLD_ROUNDS) \
	  BUFFER_PORTS= CAPTURE_SDC_FILE=$(CURDIR)/$(CAPTURE_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(SHIFT_SDC) \
	  EXTRACT_EXE=$(EXTRACT_EXE) $(EXTRACT_ENV) run
	@test -f $(HOLD15_RESULTS)/6_1_fill.odb || { echo "The hold ECO wrote no database"; exit 1; }
	$(LATE_FLOW) FLOW_VARIANT=hold15 do-6_report
	$(LATE_FLOW) FLOW_VARIANT=hold15 do-gds
	@mkdir -p $(HOLD15_FINAL_DIR)
	DATABASE=$(HOLD15_RESULTS)/6_final.odb DEF=$(HOLD15_FINAL_DIR)/$(TOP).def $(LAYOUT_RUN) flow/write_final.tcl
	cp $(HOLD15_RESULTS)/6_final.v $(HOLD15_FINAL_DIR)/$(TOP).v
	cp $@ $(HOLD15_FINAL_DIR)/$(TOP).gds
	cp $(HOLD15_REPORTS)/hold_eco.rpt $(HOLD15_REPORTS)/hold_frozen.txt $(HOLD15_DIR)/
	$(VIEW_ENV) DEF=$(HOLD15_FINAL_DIR)/$(TOP).def REPORT=$(HOLD15_DIR)/clock_trunks.rpt \
	  $(LAYOUT_RUN) flow/trunk_report.tcl

hold-15: $(HOLD15_RESULTS)/6_final.gds
layout-check: $(HOLD15_RESULTS)/6_final.gds

# The names that the frozen comparison of release 1.5 excepts, against the
# DEF of release 1.4
frozen-table-15: $(HOLD15_RESULTS)/6_final.gds
	python3 flow/def_changes.py $(HOLD_FINAL_DIR)/$(TOP).def $(HOLD15_FINAL_DIR)/$(TOP).def \
	  --names $(HOLD15_DIR)/changed_cells.txt
	python3 flow/frozen_table.py $(HOLD15_DIR)/changed_cells.txt signoff/$(TOP)_echo.toml

# Functional ECO of release 1.6 on the routed database of release 1.5 (that
# of its hold ECO), in the same way. Its RTL is rtl/ itself, and
# eco/1.6/registers.txt lists the registers and clock gate enables that the
# patch of eco/1.6 changes and the register that it adds. The cone script
# starts from the netlist of release 1.5 and writes it with the new cones
# and register.
R16_DIR = build/eco16
R16_NETLIST = $(R16_DIR)/synth/$(TOP).v
R16_RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/fix16
R16_FINAL_DIR = $(R16_DIR)/final

ifndef FIX_SYNTHESIS
$(R16_NETLIST): FORCE
	$(MAKE) --no-print-directory FIX_SYNTHESIS=1 SYNTH_DIR=$(R16_DIR)/synth HASHES=$(R16_DIR)/hash \
	  RTL_FILES="$(RTL_SOURCES)" RTL_READY= FUNC_SDC=$(R14_SYNTH_SDC) $(R16_NETLIST)
endif

.PHONY: eco-synth-16 eco-function-16 frozen-table-16
eco-synth-16: $(R16_NETLIST)

$(R16_DIR)/hash/fix.sha: FORCE $(HOLD15_RESULTS)/6_final.gds $(R16_NETLIST)
	$(call input_hash,$(HOLD15_DIR)/hash/hold.sha $(R15_DIR)/netlist/$(TOP).v $(R16_NETLIST) eco/1.6/registers.txt flow/eco_cone.py flow/eco_function.tcl flow/clock_nets.tcl flow/write_final.tcl,)

$(R16_RESULTS)/6_final.gds: $(R16_DIR)/hash/fix.sha
	@mkdir -p $(R16_DIR)/netlist
	python3 flow/eco_cone.py --old $(R15_DIR)/netlist/$(TOP).v --new $(R16_NETLIST) --registers eco/1.6/registers.txt \
	  --prefix eco16 --out $(R16_DIR)/cone.tcl --netlist-out $(R16_DIR)/netlist/$(TOP).v
	@rm -f $(R16_RESULTS)/6_1_fill.odb
	$(LATE_FLOW) FLOW_VARIANT=fix16 RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_0_fix \
	  ECO_PREFIX=eco16 ECO_SOURCE=$(CURDIR)/$(HOLD15_RESULTS)/6_final.odb ECO_CONE=$(CURDIR)/$(R16_DIR)/cone.tcl run
	@test -f $(R16_RESULTS)/6_1_fill.odb || { echo "The functional ECO wrote no database"; exit 1; }
	$(LATE_FLOW) FLOW_VARIANT=fix16 do-6_report
	$(LATE_FLOW) FLOW_VARIANT=fix16 do-gds
	@mkdir -p $(R16_FINAL_DIR)
	DATABASE=$(R16_RESULTS)/6_final.odb DEF=$(R16_FINAL_DIR)/$(TOP).def $(LAYOUT_RUN) flow/write_final.tcl
	cp $(R16_RESULTS)/6_final.v $(R16_FINAL_DIR)/$(TOP).v
	cp $@ $(R16_FINAL_DIR)/$(TOP).gds
	$(VIEW_ENV) DEF=$(R16_FINAL_DIR)/$(TOP).def REPORT=$(R16_DIR)/clock_trunks.rpt \
	  $(LAYOUT_RUN) flow/trunk_report.tcl

eco-function-16: $(R16_RESULTS)/6_final.gds

# Hold ECO of release 1.6 on its functional ECO, in the same way. The
# functional ECO repairs its nets as the flow extracts them, which left one
# long tap net of release 1.2.1 3 to 5 ps over the 0.6 ns transition limit
# as sign-off extracts it, and 28 more data nets, most of them new, inside
# the slew margin. This ECO buffers them and adds no delay cells.
HOLD16_SOURCE = $(R16_RESULTS)/6_final.odb
HOLD16_DIR = build/hold16
HOLD16_RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/hold16
HOLD16_REPORTS = $(BUILD)/reports/ihp-sg13g2/$(TOP)/hold16
HOLD16_FINAL_DIR = $(HOLD16_DIR)/final

$(HOLD16_DIR)/hash/hold.sha: FORCE $(HOLD16_SOURCE:.odb=.gds)
	$(call input_hash,$(HOLD16_SOURCE) $(HOLD_SCRIPTS) $(CAPTURE_SDC) $(SHIFT_SDC) $(FUNC_SDC) constraints/pcec_interfaces.sdc,$(HOLD16_SOURCE) $(HOLD_TARGET) $(HOLD_ROUNDS))

$(HOLD16_RESULTS)/6_final.gds: $(HOLD16_DIR)/hash/hold.sha
	@rm -f $(HOLD16_RESULTS)/6_1_fill.odb $(HOLD16_RESULTS)/hold_unrepaired.odb
	$(LATE_FLOW) FLOW_VARIANT=hold16 RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold \
	  HOLD_SOURCE=$(abspath $(HOLD16_SOURCE)) HOLD_TARGET=$(HOLD_TARGET) HOLD_ROUNDS=$(HOLD_ROUNDS) \
	  BUFFER_PORTS= CAPTURE_SDC_FILE=$(CURDIR)/$(CAPTURE_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(SHIFT_SDC) \
	  EXTRACT_EXE=$(EXTRACT_EXE) $(EXTRACT_ENV) run
	@test -f $(HOLD16_RESULTS)/6_1_fill.odb || { echo "The hold ECO wrote no database"; exit 1; }
	$(LATE_FLOW) FLOW_VARIANT=hold16 do-6_report
	$(LATE_FLOW) FLOW_VARIANT=hold16 do-gds
	@mkdir -p $(HOLD16_FINAL_DIR)
	DATABASE=$(HOLD16_RESULTS)/6_final.odb DEF=$(HOLD16_FINAL_DIR)/$(TOP).def $(LAYOUT_RUN) flow/write_final.tcl
	cp $(HOLD16_RESULTS)/6_final.v $(HOLD16_FINAL_DIR)/$(TOP).v
	cp $@ $(HOLD16_FINAL_DIR)/$(TOP).gds
	cp $(HOLD16_REPORTS)/hold_eco.rpt $(HOLD16_REPORTS)/hold_frozen.txt $(HOLD16_DIR)/
	$(VIEW_ENV) DEF=$(HOLD16_FINAL_DIR)/$(TOP).def REPORT=$(HOLD16_DIR)/clock_trunks.rpt \
	  $(LAYOUT_RUN) flow/trunk_report.tcl

.PHONY: hold-16
hold-16: $(HOLD16_RESULTS)/6_final.gds

# The names that the frozen comparison of release 1.6 excepts, against the
# DEF of release 1.5
frozen-table-16: $(HOLD16_RESULTS)/6_final.gds
	python3 flow/def_changes.py $(HOLD15_FINAL_DIR)/$(TOP).def $(HOLD16_FINAL_DIR)/$(TOP).def \
	  --names $(HOLD16_DIR)/changed_cells.txt
	python3 flow/frozen_table.py $(HOLD16_DIR)/changed_cells.txt signoff/$(TOP)_link.toml

# The released layout, which the targets below read: that of the hold ECO
# of release 1.6
RELEASE_GDS = $(HOLD16_RESULTS)/6_final.gds
RELEASE_DIR = $(HOLD16_FINAL_DIR)
RELEASE_DATABASE = $(HOLD16_RESULTS)/6_final.odb
RELEASE_NETLIST = $(R16_DIR)/netlist/$(TOP).v

# Clock trunk report of the final layout: layers, width and spacing of every
# net from the clock root to the last buffer level
# Feed points of the IR-drop check, where the chip's TopMetal2 straps cross
power-sources: $(RELEASE_GDS)
	python3 flow/power_sources.py $(RELEASE_DIR)/$(TOP).def signoff/$(TOP)_power.toml

# Power of the workload in each window: three sign-off power runs side by
# side, each in its own folder
POWER_WINDOWS = whole acquisition tracking
.PHONY: power-windows power-report $(addprefix power-window-,$(POWER_WINDOWS))
power-windows: $(addprefix power-window-,$(POWER_WINDOWS))

$(addprefix power-window-,$(POWER_WINDOWS)): power-window-%:
	signoff run signoff/$(TOP)_window.toml -D window=$* --only bench,placement,power,goals --out build/power/$*

# Power by unit, class and clock gate from those runs
POWER_RUNS ?= $(foreach w,$(POWER_WINDOWS),$(w)=build/power/$(w))
power-report:
	python3 flow/power_report.py $(POWER_RUNS) --out build/power/report.rst --json build/power/report.json

trunk-report: $(RELEASE_GDS)
	@mkdir -p $(REPORTS)
	$(VIEW_ENV) DEF=$(RELEASE_DIR)/$(TOP).def REPORT=$(REPORTS)/clock_trunks.rpt \
	  $(LAYOUT_RUN) flow/trunk_report.tcl

# Cells that the layout added to the synthesized netlist, by class
cell-classes: $(RELEASE_GDS)
	@mkdir -p $(REPORTS)
	DATABASE=$(RELEASE_DATABASE) NETLIST=$(RELEASE_NETLIST) REPORT=$(REPORTS)/cell_classes.rpt \
	  $(LAYOUT_RUN) flow/cell_classes.tcl

# Five worst setup paths at the slow corner and hold paths at the fast
# corner of the final layout in functional mode, on extracted wires
path-lists: $(RELEASE_GDS)
	@mkdir -p $(REPORTS)
	$(CORNER_ENV) DATABASE=$(RELEASE_DATABASE) SDC=$(FUNC_SDC) REPORT=$(REPORTS)/path_lists.rpt \
	  $(LAYOUT_RUN) flow/path_lists.tcl

# Skew and insertion delay of the final layout at the slow corner
clock-report: $(RELEASE_GDS)
	@mkdir -p $(REPORTS)
	$(VIEW_ENV) $(CHECK_ENV) DEF=$(RELEASE_DIR)/$(TOP).def SDC=$(FUNC_SDC) REPORT=$(REPORTS)/clock_arrivals.rpt \
	  $(LAYOUT_RUN) flow/clock_report.tcl

# Timing of the final layout between clk and pclk in scan shift and
# capture, each mode and corner in a session of its own, with the clock pin
# skew of the test modes applied late on each clock in turn. A parasitics
# file for a corner (CAPTURE_SPEF_slow, _typ, _fast) takes the place of the
# extraction.
CAPTURE_SDC = constraints/pcec_capture.sdc
CAPTURE_DIR = $(REPORTS)/capture
CAPTURE_SKEW = 0.3
CAPTURE_CORNERS = slow typ fast
CAPTURE_LIBERTY_slow = $(SLOW_LIBERTY)
CAPTURE_LIBERTY_typ = $(TYP_LIBERTY)
CAPTURE_LIBERTY_fast = $(FAST_LIBERTY)
CAPTURE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(RELEASE_DATABASE)
CAPTURE_REPORTS = $(foreach corner,$(CAPTURE_CORNERS),$(foreach mode,shift capture,$(CAPTURE_DIR)/$(mode)_$(corner).rpt))

# Time one mode at one corner: $(call capture_session,MODE,SDC,CORNER)
define capture_session
	$(CAPTURE_ENV) MODE=$(1) SDC=$(2) CORNER=$(3) LIB_FILES="$(CAPTURE_LIBERTY_$(3))" SKEW=$(CAPTURE_SKEW) \
	  $(if $(CAPTURE_SPEF_$(3)),SPEF=$(CAPTURE_SPEF_$(3))) REPORT=$(CAPTURE_DIR)/$(1)_$(3).rpt \
	  $(LAYOUT_RUN) flow/capture_timing.tcl
endef

# Every session runs even after a miss, so that the report holds all six.
# A session that wrote no report, or one that missed, fails the target.
capture-timing: $(RELEASE_GDS)
	@rm -rf $(CAPTURE_DIR)
	@mkdir -p $(CAPTURE_DIR)
	-$(call capture_session,shift,$(SHIFT_SDC),slow)
	-$(call capture_session,capture,$(CAPTURE_SDC),slow)
	-$(call capture_session,shift,$(SHIFT_SDC),typ)
	-$(call capture_session,capture,$(CAPTURE_SDC),typ)
	-$(call capture_session,shift,$(SHIFT_SDC),fast)
	-$(call capture_session,capture,$(CAPTURE_SDC),fast)
	{ echo "Stated clk to pclk pin skew, either sign: $(CAPTURE_SKEW) ns at every corner"; \
	  echo; cat $(CAPTURE_REPORTS); } > $(REPORTS)/capture_timing.rpt
	@echo "Report: $(REPORTS)/capture_timing.rpt"
	@missed="$$(grep -L '^Result: met' $(CAPTURE_REPORTS))"; \
	  if [ -n "$$missed" ]; then echo "Capture timing missed the stated skew in:" $$missed; exit 1; fi

# The capture timing check at the fast corner on the layout of release 1.3,
# which tolerates less than the stated skew, on skews just over and under
# what it tolerates, against shift for a skew counted twice, on constraints
# that leave the crossings untimed and on constraints that hold the resets
test-capture-timing: $(KEEPOUT_RESULTS)/6_final.gds
	PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(KEEPOUT_RESULTS)/6_final.odb LIB_FILES="$(FAST_LIBERTY)" \
	  CAPTURE_SDC=$(CAPTURE_SDC) SHIFT_SDC=$(SHIFT_SDC) SKEW=$(CAPTURE_SKEW) \
	  $(if $(CAPTURE_SPEF_fast),SPEF=$(CAPTURE_SPEF_fast)) \
	  LAYOUT_RUN="$(LAYOUT_RUN)" tests/capture_timing_test.sh $(BUILD)/tests/capture

# Parasitics of a routed layout against sign-off's, net by net, at the slow
# and fast corners: the flow's extraction, which the timing and repair
# stages read at both corners; the layout tool's extraction with sign-off's
# cut resistances, scaled to each corner; and the correlated parasitics,
# which sign-off's extractor and method take from the layout's DEF and which
# are scaled likewise. The layout tool's extractor gives other capacitances
# than sign-off's even with its cuts, so only the correlated files must
# equal sign-off's, within the rounding of the files' six digits.
.PHONY: correlation test-correlation transitions
CORRELATION_DIR = $(BUILD)/correlation
CORRELATION_BOUND = 0.001

correlation: $(RELEASE_GDS)
	@rm -rf $(CORRELATION_DIR)
	@mkdir -p $(CORRELATION_DIR) $(REPORTS)
	DATABASE=$(RELEASE_DATABASE) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SPEF=$(CORRELATION_DIR)/flow.spef \
	  NOMINAL_SPEF=$(CORRELATION_DIR)/cuts_nominal.spef DEF=$(CORRELATION_DIR)/$(TOP).def \
	  $(LAYOUT_RUN) flow/correlation_parasitics.tcl
	$(EXTRACT_ENV) DEF=$(CORRELATION_DIR)/$(TOP).def SPEF=$(CORRELATION_DIR)/correlated_nominal.spef \
	  $(EXTRACT_EXE) -no_splash -no_init -threads $(THREADS) -exit flow/extract_rc.tcl
	python3 flow/scale_spef.py $(CORRELATION_DIR)/cuts_nominal.spef \
	  $(foreach scale,$(SPEF_SCALES),$(CORRELATION_DIR)/cuts_$(subst =,.spef=,$(scale)))
	python3 flow/scale_spef.py $(CORRELATION_DIR)/correlated_nominal.spef \
	  $(foreach scale,$(SPEF_SCALES),$(CORRELATION_DIR)/correlated_$(subst =,.spef=,$(scale)))
	python3 flow/parasitics_correlation.py --jobs $(THREADS) --bound $(CORRELATION_BOUND) \
	  --layout $(RELEASE_DATABASE) --signoff slow=$(SIGNOFF_SPEF_slow) fast=$(SIGNOFF_SPEF_fast) \
	  --extraction flow slow=$(CORRELATION_DIR)/flow.spef fast=$(CORRELATION_DIR)/flow.spef \
	  --extraction cuts slow=$(CORRELATION_DIR)/cuts_slow_1p08V_125C.spef fast=$(CORRELATION_DIR)/cuts_fast_1p32V_m40C.spef \
	  --extraction correlated slow=$(CORRELATION_DIR)/correlated_slow_1p08V_125C.spef \
	  fast=$(CORRELATION_DIR)/correlated_fast_1p32V_m40C.spef --checked correlated \
	  --describe flow "the flow's extraction, read unscaled at both corners" \
	  --describe cuts "the layout tool's extraction with sign-off's cut resistances, scaled" \
	  --describe correlated "sign-off's extractor and cut resistances on the DEF, scaled" \
	  --report $(REPORTS)/correlation.rpt

# The comparison on sign-off's own nominal file scaled as the flow scales,
# and on broken copies: a factor outside the bound, a net missing, a line
# that does not parse and a net without a driver
test-correlation:
	SIGNOFF_TYP=$(SIGNOFF_SPEF_typ) SIGNOFF_SLOW=$(SIGNOFF_SPEF_slow) BOUND=$(CORRELATION_BOUND) JOBS=$(THREADS) \
	  SLOW_FACTOR=$(lastword $(subst =, ,$(filter slow_%,$(SPEF_SCALES)))) \
	  tests/parasitics_correlation_test.sh $(BUILD)/tests/correlation

# Data nets of the final layout whose transition at the slow corner, on
# sign-off's parasitics, lies within the flow's 10% slew margin of the
# 0.6 ns limit (SLEW_MARGIN in flow/config.mk), in the functional mode
TRANSITION_THRESHOLD = 0.54
TRANSITION_SPEF ?= $(SIGNOFF_SPEF_slow)
transitions: $(RELEASE_GDS)
	@mkdir -p $(REPORTS)
	DATABASE=$(RELEASE_DATABASE) LIB_FILES="$(SLOW_LIBERTY)" CORNER=slow SDC=$(FUNC_SDC) \
	  SPEF=$(TRANSITION_SPEF) THRESHOLD=$(TRANSITION_THRESHOLD) REPORT=$(REPORTS)/transitions.rpt \
	  $(LAYOUT_RUN) flow/transition_report.tcl

# Hand-off views of the final layout: abstract, parasitics of each corner,
# stand-alone constraints of each mode and corner, checked against the
# project's, a timing view of each mode and corner in a session of its own,
# checked against flat timing, the clock trunk report, and copies of the
# netlist and GDS. The abstract and the timing views are also
# copied to views/ for commit. Their first lines name the last commit that
# changed the layout's inputs (their .rst files aside), so that a later
# commit of documents or of the views themselves rebuilds them byte for byte. The newer of the final and ECO
# databases is the one that the final folder holds.
VIEWS_DIR = $(BUILD)/views
VIEWS_CHECK_DIR = $(BUILD)/views_check
LAYOUT_INPUTS = rtl constraints flow tools Makefile
LAYOUT_COMMIT ?= $(shell git log -1 --format=%h -- $(LAYOUT_INPUTS) ':(exclude)*.rst')
TYP_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_HEADER = Generated by $(1) (make views) from the layout of commit $(LAYOUT_COMMIT)
HANDOFF_ENV = TOP=$(TOP) DATABASE=$(RELEASE_DATABASE) VIEWS=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR)
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBERTY_slow_1p08V_125C = $(SLOW_LIBERTY)
LIBERTY_typ_1p20V_25C = $(TYP_LIBERTY)
LIBERTY_fast_1p32V_m40C = $(FAST_LIBERTY)
# paddr[1:0] are unread, because the registers are word-aligned, and
# test_mode is held at 0 in the functional mode, so neither has an arc.
VIEW_CHECK = python3 flow/check_timing_views.py --lef $(VIEWS_DIR)/$(TOP).lef --clocks clk pclk \
  --resets rst_n presetn --exempt 'paddr[0]' 'paddr[1]' test_mode
HANDOFF_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)

# Modes of the views and their constraints
VIEW_MODES = func shift capture
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
MODE_SDC_capture = $(CAPTURE_SDC)

# Run a step of the views for every mode and corner: $(call each_view,STEP)
define newline


endef
each_view = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call $(1),$(mode),$(corner))$(newline)))

# Write a mode's hand-off constraints at one corner and compare their port
# slacks with the project's: $(call handoff_sdc,MODE,CORNER)
define handoff_sdc
	$(HANDOFF_ENV) MODE=$(1) SDC=$(MODE_SDC_$(1)) CORNER=$(2) LIB_FILES="$(LIBERTY_$(2))" SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	  OUT=$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc SLACKS=$(VIEWS_CHECK_DIR)/$(1)_$(2).slacks \
	  HEADER="$(call HANDOFF_HEADER,flow/write_handoff_sdc.tcl)" $(LAYOUT_RUN) flow/write_handoff_sdc.tcl
	$(HANDOFF_ENV) LIB_FILES="$(LIBERTY_$(2))" SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	  HANDOFF_SDC=$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc SLACKS=$(VIEWS_CHECK_DIR)/$(1)_$(2).slacks \
	  $(LAYOUT_RUN) flow/check_handoff_sdc.tcl
endef

# Ports that each mode's views time as signals or as reset releases, though
# the mode's constraints hold them or bound them as crossings. Capture gives
# the resets input delays of their own, and its views time them as releases.
SIGNAL_PORTS_func = scan_en
SIGNAL_PORTS_shift =
SIGNAL_PORTS_capture =
RESET_PORTS_func = rst_n presetn
RESET_PORTS_shift =
RESET_PORTS_capture = rst_n presetn

# Functional views keep their names from release 1.2.1, and the views of
# the test modes carry the mode in theirs. Each view is written first as the
# model writer gives it, into RAW_VIEWS_DIR, and then padded into VIEWS_DIR.
RAW_VIEWS_DIR = $(VIEWS_CHECK_DIR)/raw
view_name = $(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
view_file = $(VIEWS_DIR)/$(call view_name,$(1),$(2))
raw_view_file = $(RAW_VIEWS_DIR)/$(call view_name,$(1),$(2))
SHIFT_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(call view_file,shift,$(corner)))
CAPTURE_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(call view_file,capture,$(corner)))

# Write the timing view of one mode and corner: $(call handoff_timing,MODE,CORNER)
define handoff_timing
	$(HANDOFF_ENV) MODE=$(1) CORNER=$(2) LIB_FILES="$(LIBERTY_$(2))" SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	  SDC=$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc VIEW=$(call raw_view_file,$(1),$(2)) \
	  SIGNAL_PORTS="$(SIGNAL_PORTS_$(1))" RESET_PORTS="$(RESET_PORTS_$(1))" \
	  HEADER="$(call HANDOFF_HEADER,flow/write_handoff_timing.tcl)" $(LAYOUT_RUN) flow/write_handoff_timing.tcl
endef

# The shift views hold test_mode, scan_en and both resets at 1, so only the
# scan ports must have arcs among the inputs
SHIFT_VIEW_CHECK = python3 flow/check_timing_views.py --lef $(VIEWS_DIR)/$(TOP).lef --clocks clk pclk \
  --held test_mode scan_en rst_n presetn --required-inputs 'scan_in*'

# The capture views hold test_mode at 1 and scan_en at 0, so the scan inputs
# reach only deselected scan data pins and need no arc, while the resets,
# which reach every flop's reset pin directly in test mode, must have
# recovery and removal arcs
CAPTURE_VIEW_CHECK = python3 flow/check_timing_views.py --lef $(VIEWS_DIR)/$(TOP).lef --clocks clk pclk \
  --resets rst_n presetn --held test_mode scan_en \
  --exempt 'paddr[0]' 'paddr[1]' 'scan_in[0]' 'scan_in[1]' 'scan_in[2]' 'scan_in[3]'

# Parasitics of each corner as sign-off extracts them, by its extractor on
# the final DEF: nominal at the typical corner, capacitance times 1.12 at the
# slow corner and times 0.88 at the fast one, with the same resistance at
# every corner
SPEF_SCALES = slow_1p08V_125C=1.12 fast_1p32V_m40C=0.88

# View against flat timing: a register on every port, timed once with the
# block's view and once flat with its netlist and the corner's parasitics.
# A view may be at most 2 ps optimistic and 40 ps pessimistic on any arc,
# and a difference over 20 ps needs a measured cause that leaves no more
# than 20 ps of it. Arcs of the views as written that are more than 2 ps
# optimistic are made pessimistic by exactly their optimism, and the padded
# views are compared again. The causes are in doc/integration.rst.
VIEW_FLAT_BOUNDS = --optimism 0.002 --pessimism 0.040 --explain-above 0.020
WRAPPER_DIR = $(VIEWS_CHECK_DIR)/wrapper
WRAPPER_ENV = TOP=$(TOP) INSTANCE=u_block WRAPPER=$(WRAPPER_DIR)/$(TOP)_wrapper.v \
  WRAPPER_SPEF=$(WRAPPER_DIR)/$(TOP)_wrapper.spef PORTS=$(WRAPPER_DIR)/ports.tsv
OPTIMISTIC_ARCS = $(VIEWS_CHECK_DIR)/optimistic_arcs.tsv
PADDED_ARCS = $(VIEWS_DIR)/padded_arcs.rpt

# Time the wrapper of one mode and corner on a view and flat:
# $(call view_flat,MODE,CORNER,VIEW,SUFFIX)
define view_flat
	$(WRAPPER_ENV) LIB_FILES="$(LIBERTY_$(2))" HANDOFF_SDC=$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc \
	  SIGNAL_PORTS="$(SIGNAL_PORTS_$(1)) $(RESET_PORTS_$(1))" VIEW=$(3) \
	  OUT=$(WRAPPER_DIR)/$(1)_$(2)$(4).view $(LAYOUT_RUN) flow/time_view_wrapper.tcl
endef
define flat_run
	$(WRAPPER_ENV) LIB_FILES="$(LIBERTY_$(2))" HANDOFF_SDC=$(VIEWS_DIR)/$(TOP)_$(1)_$(2).sdc \
	  SIGNAL_PORTS="$(SIGNAL_PORTS_$(1)) $(RESET_PORTS_$(1))" VIEW= NETLIST=$(RELEASE_DIR)/$(TOP).v \
	  SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef OUT=$(WRAPPER_DIR)/$(1)_$(2).flat $(LAYOUT_RUN) flow/time_view_wrapper.tcl
endef
raw_view_flat = $(call view_flat,$(1),$(2),$(call raw_view_file,$(1),$(2)),_raw)
padded_view_flat = $(call view_flat,$(1),$(2),$(call view_file,$(1),$(2)))
view_flat_runs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  --run $(mode)_$(corner) $(WRAPPER_DIR)/$(mode)_$(corner)$(1).view $(WRAPPER_DIR)/$(mode)_$(corner).flat))
pad_views = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  --view $(mode)_$(corner) $(call raw_view_file,$(mode),$(corner)) $(call view_file,$(mode),$(corner))))

views: $(RELEASE_GDS) trunk-report scan-description check-keepout
	@rm -rf $(VIEWS_DIR) $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_CHECK_DIR) $(RAW_VIEWS_DIR) $(WRAPPER_DIR)
	@echo "Abstract and parasitics"
	$(HANDOFF_ENV) HEADER="$(call HANDOFF_HEADER,flow/write_handoff_layout.tcl)" \
	  $(LAYOUT_RUN) flow/write_handoff_layout.tcl
	python3 flow/check_keepout.py --lef $(VIEWS_DIR)/$(TOP).lef
	$(EXTRACT_ENV) DEF=$(RELEASE_DIR)/$(TOP).def SPEF=$(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.spef \
	  $(EXTRACT_EXE) -no_splash -no_init -threads $(THREADS) -exit flow/extract_rc.tcl
	python3 flow/scale_spef.py $(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.spef \
	  $(foreach scale,$(SPEF_SCALES),$(VIEWS_DIR)/$(TOP)_$(subst =,.spef=,$(scale)))
	@echo "Hand-off constraints"
	$(call each_view,handoff_sdc)
	@echo "Timing views"
	$(call each_view,handoff_timing)
	@echo "Views against flat timing"
	python3 flow/view_wrapper.py --lef $(VIEWS_DIR)/$(TOP).lef --top $(TOP) --clocks clk pclk --instance u_block \
	  --verilog $(WRAPPER_DIR)/$(TOP)_wrapper.v --spef $(WRAPPER_DIR)/$(TOP)_wrapper.spef --ports $(WRAPPER_DIR)/ports.tsv
	$(call each_view,raw_view_flat)
	$(call each_view,flat_run)
	python3 flow/compare_view_flat.py $(VIEW_FLAT_BOUNDS) --pad-list $(OPTIMISTIC_ARCS) \
	  --report $(VIEWS_CHECK_DIR)/view_flat_raw.rpt $(call view_flat_runs,_raw)
	@echo "Optimistic arcs padded by their measured optimism"
	python3 flow/pad_view_arcs.py --list $(OPTIMISTIC_ARCS) --report $(PADDED_ARCS) $(pad_views)
	$(VIEW_CHECK) --table $(HANDOFF_LIBERTY)
	$(SHIFT_VIEW_CHECK) --table $(SHIFT_LIBERTY)
	$(CAPTURE_VIEW_CHECK) --table $(CAPTURE_LIBERTY)
	@echo "The timing view check must refuse a view without one of its arcs"
	! $(VIEW_CHECK) --remove-arc rx_valid:hold $(call view_file,func,slow_1p08V_125C)
	! $(SHIFT_VIEW_CHECK) --remove-arc 'scan_in[2]:setup' $(call view_file,shift,slow_1p08V_125C)
	! $(CAPTURE_VIEW_CHECK) --remove-arc rst_n:removal $(call view_file,capture,fast_1p32V_m40C)
	@echo "Padded views against flat timing"
	$(call each_view,padded_view_flat)
	python3 flow/compare_view_flat.py $(VIEW_FLAT_BOUNDS) --report $(VIEWS_CHECK_DIR)/view_flat.rpt $(call view_flat_runs,)
	@echo "The comparison must refuse an arc made 5 ps optimistic, and one moved by 50 ps"
	python3 flow/edit_view_arc.py $(call view_file,func,slow_1p08V_125C) rep_valid hold -0.005 $(WRAPPER_DIR)/optimistic_arc.lib
	$(call view_flat,func,slow_1p08V_125C,$(WRAPPER_DIR)/optimistic_arc.lib,_optimistic)
	! python3 flow/compare_view_flat.py $(VIEW_FLAT_BOUNDS) --report $(WRAPPER_DIR)/optimistic_arc.rpt \
	  --run optimistic_arc $(WRAPPER_DIR)/func_slow_1p08V_125C_optimistic.view $(WRAPPER_DIR)/func_slow_1p08V_125C.flat
	grep 'FAIL: optimistic_arc: rep_valid hold is .* ps optimistic' $(WRAPPER_DIR)/optimistic_arc.rpt
	python3 flow/edit_view_arc.py $(call view_file,func,slow_1p08V_125C) rep_valid setup 0.05 $(WRAPPER_DIR)/moved_arc.lib
	$(call view_flat,func,slow_1p08V_125C,$(WRAPPER_DIR)/moved_arc.lib,_moved)
	! python3 flow/compare_view_flat.py $(VIEW_FLAT_BOUNDS) --report $(WRAPPER_DIR)/moved_arc.rpt \
	  --run moved_arc $(WRAPPER_DIR)/func_slow_1p08V_125C_moved.view $(WRAPPER_DIR)/func_slow_1p08V_125C.flat
	grep 'FAIL: moved_arc: rep_valid setup is .* ps pessimistic' $(WRAPPER_DIR)/moved_arc.rpt
	@echo "The padding must refuse an arc that is not optimistic"
	printf 'func_slow_1p08V_125C\trx_valid\tsetup\tclk\t-0.0376\n' > $(WRAPPER_DIR)/pessimistic_arc.tsv
	! python3 flow/pad_view_arcs.py --list $(WRAPPER_DIR)/pessimistic_arc.tsv --report $(WRAPPER_DIR)/pessimistic_arc.rpt \
	  --view func_slow_1p08V_125C $(call raw_view_file,func,slow_1p08V_125C) $(WRAPPER_DIR)/pessimistic_arc.lib \
	  > $(WRAPPER_DIR)/pessimistic_arc.txt
	grep 'FAIL: func_slow_1p08V_125C: rx_valid setup is not optimistic' $(WRAPPER_DIR)/pessimistic_arc.txt
	DATABASE=$(RELEASE_DATABASE) TABLE=$(VIEWS_DIR)/pins.rst $(LAYOUT_RUN) flow/pin_table.tcl
	cp $(RELEASE_DIR)/$(TOP).v $(RELEASE_DIR)/$(TOP).gds $(REPORTS)/clock_trunks.rpt $(SCAN_DESCRIPTION) $(VIEWS_DIR)/
	@ls -l $(VIEWS_DIR)

# Copy the abstract and the timing views to views/ for commit. Sign-off
# compares the committed copies with the ones that make views has just built,
# so make signoff never runs this step.
update-views: views
	@mkdir -p views
	cp $(VIEWS_DIR)/$(TOP).lef $(HANDOFF_LIBERTY) $(SHIFT_LIBERTY) $(CAPTURE_LIBERTY) views/

# Pins of the final layout by interface, as a table for the integration notes
pin-table: $(RELEASE_GDS)
	@DATABASE=$(RELEASE_DATABASE) $(LAYOUT_RUN) flow/pin_table.tcl

# Equivalence of the placed netlist with the RTL, in functional mode
EQUIV_DIR = $(BUILD)/equivalence
equivalence: $(RESULTS)/3_place.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF_RUN) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES)
	python3 flow/remove_port.py scan_out $(RESULTS)/3_place.v $(EQUIV_DIR)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBERTY),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(THREADS)|" \
	  $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV_RUN)

# Floorplan and scan targets on the placed design
check-floorplan: $(RESULTS)/3_place.odb
	$(VIEW_ENV) DEF=$(RESULTS)/3_place.def CONFIG=flow/config.mk \
	  $(OPENROAD_RUN) flow/check_floorplan.tcl

# Keep-out of the final layout on every layer: the DEF by the floorplan check
# under its full rule, and the merged GDS. The placed design keeps the rule
# of the floorplan (cells and Metal1 to Metal3), because its TopMetal1 straps
# still cross the keep-out until the keep-out change cuts them.
# The final layout carries the clock tree and the ECOs' cells on top of the
# placed design, which the 60% ceiling holds to its outline. The ECOs take
# the place of fill cells and need no new outline, so the final layout is
# held to 62% (doc/floorplan.rst).
FINAL_UTILIZATION_CEILING = 62
check-keepout: $(RELEASE_GDS)
	$(VIEW_ENV) DEF=$(RELEASE_DIR)/$(TOP).def CONFIG=flow/config.mk KEEPOUT_RULE=all \
	  UTILIZATION_CEILING=$(FINAL_UTILIZATION_CEILING) \
	  $(OPENROAD_RUN) flow/check_floorplan.tcl
	python3 flow/check_keepout.py --gds $(RELEASE_DIR)/$(TOP).gds

# The keep-out checks on broken copies of the final layout and of an
# abstract, and the feed check on a strap piece that no chip strap crosses
test-keepout-checks: $(RELEASE_GDS)
	$(VIEW_ENV) DEF=$(RELEASE_DIR)/$(TOP).def GDS=$(RELEASE_DIR)/$(TOP).gds OPENROAD_RUN="$(OPENROAD_RUN)" \
	  UTILIZATION_CEILING=$(FINAL_UTILIZATION_CEILING) tests/check_keepout_test.sh $(BUILD)/tests/keepout

# The own checks on broken copies of the placed design
test-checks: $(RESULTS)/3_place.odb
	$(VIEW_ENV) DEF=$(RESULTS)/3_place.def OPENROAD_RUN="$(OPENROAD_RUN)" \
	  tests/check_floorplan_test.sh $(BUILD)/tests/floorplan
	$(CHECK_ENV) FUNC_SDC=$(FUNC_SDC) LAYOUT_RUN="$(LAYOUT_RUN)" \
	  tests/check_place_test.sh $(BUILD)/tests/place

# The routed stage checks on broken copies of the global routes
test-route-checks: $(RESULTS)/5_1_grt.odb
	$(CORNER_ENV) FUNC_SDC=$(FUNC_SDC) LAYOUT_RUN="$(LAYOUT_RUN)" \
	  tests/check_route_test.sh $(BUILD)/tests/route

# The clock checks on broken copies of the final layout
test-clock-checks: $(RELEASE_GDS)
	$(VIEW_ENV) $(CHECK_ENV) DEF=$(RELEASE_DIR)/$(TOP).def SDC=$(FUNC_SDC) LAYOUT_RUN="$(LAYOUT_RUN)" \
	  tests/clock_checks_test.sh $(BUILD)/tests/clock

# Simulations of the final netlist, with the kit's cell and SRAM models
CELL_MODELS = $(foreach f,sg13g2_udp sg13g2_stdcell,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/$(f).v)
SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(m).v)
SIM_ENV = SIM_MODELS="$(CELL_MODELS) $(SRAM_MODELS)"
SIM_BUILD = build/scan
FINAL_NETLIST = $(RELEASE_DIR)/$(TOP).v

# Scan shift through the four chains
scan-sim: $(FINAL_NETLIST)
	$(SIM_ENV) SIM_RUN="$(call SIM_RUN,scan_shift_tb)" tests/scan_shift.sh $(FINAL_NETLIST) $(SIM_BUILD)/shift

# Both resets from an unknown state, on the final netlist and on the RTL
reset-sim: $(FINAL_NETLIST)
	$(SIM_ENV) SIM_RUN="$(call SIM_RUN,reset_x_tb)" tests/reset_x.sh $(SIM_BUILD)/reset_netlist $(FINAL_NETLIST)
	$(SIM_ENV) SIM_RUN="$(call SIM_RUN,reset_x_tb)" tests/reset_x.sh $(SIM_BUILD)/reset_rtl $(RTL_SOURCES)

# The simulation checks on broken copies of the final netlist and the RTL
test-sim-checks: $(FINAL_NETLIST)
	$(SIM_ENV) SHIFT_RUN="$(call SIM_RUN,scan_shift_tb)" RESET_RUN="$(call SIM_RUN,reset_x_tb)" \
	  RTL_FILES="$(RTL_SOURCES)" tests/sim_checks_test.sh $(FINAL_NETLIST) $(SIM_BUILD)/tests

# Scan structure of the final netlist: the description for the chip's test
# team, the scan rules, the capture cycle and the checks' own tests. The
# capture simulations run on one thread each, side by side, which is faster
# than four threads for one of them.
SCAN_LIBERTY = $(firstword $(SYNTH_LIBERTY))
SCAN_DESCRIPTION = $(REPORTS)/$(TOP)_scan.txt
SCAN_ENV = $(SIM_ENV) SCAN_LIBERTY=$(SCAN_LIBERTY) SIM_RUN="$(call SIM_RUN,scan_capture_tb)"
.PHONY: scan-description check-scan scan-capture test-scan-checks

scan-description: $(FINAL_NETLIST)
	@mkdir -p $(REPORTS)
	python3 flow/scan_description.py $(FINAL_NETLIST) --liberty $(SCAN_LIBERTY) --out $(SCAN_DESCRIPTION) \
	  --source "the netlist of the layout of commit $(LAYOUT_COMMIT)" \
	  --skew $(foreach corner,$(CAPTURE_CORNERS),$(corner)=$(CAPTURE_SKEW))

check-scan: $(FINAL_NETLIST)
	python3 flow/check_scan.py $(FINAL_NETLIST) --liberty $(SCAN_LIBERTY)

scan-capture: SIM_THREADS = 1
scan-capture: $(FINAL_NETLIST)
	$(SCAN_ENV) tests/scan_capture.sh $(FINAL_NETLIST) $(SIM_BUILD)/capture

test-scan-checks: SIM_THREADS = 1
test-scan-checks: $(FINAL_NETLIST)
	$(SCAN_ENV) tests/check_scan_test.sh $(FINAL_NETLIST) $(SIM_BUILD)/scan_tests

# The filter's ring delay line against the shift register of release 1.1
fir-proof:
	tests/formal/fir_line.sh $(BUILD)/formal

# Layout picture
picture: $(RESULTS)/3_place.odb
	@mkdir -p $(REPORTS)
	$(VIEW_ENV) DEF=$(RESULTS)/3_place.def PICTURE=$(REPORTS)/pcec_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl

# Picture of the final layout
final-picture: $(RELEASE_GDS)
	@mkdir -p $(REPORTS)
	$(VIEW_ENV) DEF=$(RELEASE_DIR)/$(TOP).def PICTURE=$(REPORTS)/pcec_routed.png PICTURE_RESOLUTION=3.6 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl

# Sign-off's early checks on the placed DEF, under the configuration of the
# release, whose modes the locked limits name
early: $(RESULTS)/3_place.odb
	signoff run signoff/$(TOP)_link.toml --early $(RESULTS)/3_place.def --out build/flow/early

# Checks of every landing
ci:
	tests/run_ci.sh

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) check-floorplan
	$(MAKE) picture

# Sign-off's parasitics, which the capture timing of make signoff, the
# parasitics comparison and the transition list read
SIGNOFF_DIR = build/signoff/$(TOP)_link
# Options of the whole sign-off run, such as --record for the run that
# writes a new configuration's row into runs/signoff.csv
SIGNOFF_OPTIONS ?=
SIGNOFF_SPEF_slow = $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
SIGNOFF_SPEF_typ = $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef
SIGNOFF_SPEF_fast = $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef

# Whole sign-off from a clean checkout: the flow to GDS, its ECO, the
# functional ECOs, the keep-out change and the hold ECOs, with the checks that
# the layouts they start from rebuild as released and that the frozen tables
# of releases 1.3 to 1.5 still hold, the own checks that sign-off does not make, the
# sign-off command itself on the released layout, and the power goals of the
# workload's windows
signoff:
	$(MAKE) ci-flow
	$(MAKE) eco
	$(MAKE) eco-function
	$(MAKE) eco-function-13
	signoff run signoff/$(TOP)_eco13.toml --only frozen --out build/signoff/$(TOP)_eco13
	$(MAKE) keepout
	$(MAKE) layout-check
	signoff run signoff/$(TOP)_metal.toml --only frozen --out build/signoff/$(TOP)_metal
	$(MAKE) eco-function-14
	$(MAKE) hold
	signoff run signoff/$(TOP)_hold.toml --only frozen --out build/signoff/$(TOP)_hold
	$(MAKE) eco-function-15
	$(MAKE) hold-15
	signoff run signoff/$(TOP)_echo.toml --only frozen --out build/signoff/$(TOP)_echo
	$(MAKE) eco-function-16
	$(MAKE) hold-16
	$(MAKE) test-keepout-checks
	$(MAKE) power-sources
	$(MAKE) trunk-report
	$(MAKE) clock-report
	$(MAKE) scan-sim
	$(MAKE) check-scan
	$(MAKE) scan-capture
	$(MAKE) reset-sim
	$(MAKE) views
	signoff run signoff/$(TOP)_link.toml $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)
	$(MAKE) capture-timing $(foreach corner,$(CAPTURE_CORNERS),CAPTURE_SPEF_$(corner)=$(SIGNOFF_SPEF_$(corner)))
	$(MAKE) test-capture-timing
	$(MAKE) correlation
	$(MAKE) test-correlation
	$(MAKE) transitions
	$(MAKE) -j3 power-windows
	$(MAKE) power-report

clean:
	rm -rf $(BUILD)

FORCE:
