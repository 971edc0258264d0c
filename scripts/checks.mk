# ==========================================================================
# checks.mk -- clock, cell and flat timing checks of both levels
# ==========================================================================

CHECKS_MK     := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT   := $(abspath $(dir $(CHECKS_MK))/..)
FLOW_HOME     ?= /opt/orfs/flow
OPENROAD      ?= openroad
STA           ?= sta
CHECK_THREADS ?= 2
CHECK_VARIANT ?= base
CHECK_OUT     ?= $(CHECKS_ROOT)/build/checks

# --------------------------------------------------------------------------
# Databases of each level
# --------------------------------------------------------------------------
check_results = $(CHECKS_ROOT)/build/flow_$(1)/results/asap7/$(1)/$(CHECK_VARIANT)

CHECK_DB_rru_link      ?= $(call check_results,rru_link)/6_final.odb
CHECK_SPEF_rru_link    ?= $(call check_results,rru_link)/6_final.spef
CHECK_NETLIST_rru_link ?= $(call check_results,rru_link)/6_final.v
CHECK_DB_rru_top       ?= $(call check_results,rru_top)/6_final.odb
CHECK_SPEF_rru_top     ?= $(call check_results,rru_top)/6_final.spef
CHECK_NETLIST_rru_top  ?= $(call check_results,rru_top)/6_final.v

# Partition timing views
CHECK_LINK_VIEWS ?= $(call check_results,rru_link)

# Flow setting of a level
# The source lists are not needed and are left unread.
check_setting = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory \
	-f $(CHECKS_ROOT)/flow/$(1)/config.mk -f $(FLOW_HOME)/platforms/asap7/config.mk \
	--eval 'check-print-%: ; @echo $$($$*)' \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 WORK_HOME=$(CHECKS_ROOT)/build/flow_$(1) \
	VERILOG_FILES=none VERILOG_INCLUDE_DIRS=none \
	LINK_RESULTS=$(CHECK_LINK_VIEWS) check-print-$(2) 2>/dev/null)

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------
check_cells_run = CHECK_LEVEL=$(1) CHECK_DB=$(2) \
	$(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) $(CHECKS_ROOT)/scripts/check_cells.tcl

# Cell table folder and run names
# Each level's run name is its variant unless CHECK_RUN_<level> names it.
TABLE_DIR        ?= $(CHECK_OUT)
CHECK_RUN_rru_link ?= $(CHECK_VARIANT)
CHECK_RUN_rru_top  ?= $(CHECK_VARIANT)

.PHONY: check-cells-rru_link check-cells-rru_top cells-table
check-cells-rru_link check-cells-rru_top: check-cells-%:
	$(call check_cells_run,$*,$(CHECK_DB_$*))

cells-table:
	CHECK_LEVELS="rru_link rru_top" CHECK_DB_rru_link=$(CHECK_DB_rru_link) CHECK_DB_rru_top=$(CHECK_DB_rru_top) \
		CHECK_RUN_rru_link=$(CHECK_RUN_rru_link) CHECK_RUN_rru_top=$(CHECK_RUN_rru_top) \
		CHECK_CELLS_TABLE=$(TABLE_DIR)/cells.rst \
		$(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) $(CHECKS_ROOT)/scripts/check_cells.tcl

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
# The trees are measured in the functional mode. In shift mode OpenSTA
# passes no edge through the clock gates, whose enables are held at 1 there.
# The partition's run writes the figures that the top's check of skew
# across levels reads.
CLOCK_MODES        ?= func
CHECK_LINK_FIGURES ?= $(CHECK_OUT)/rru_link_clock_func.txt

check_clock_run = CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_SPEF=$(3) \
	CHECK_SDC=$(CHECKS_ROOT)/constraints/$(1)/$(4).sdc \
	CHECK_LIBS_SS="$(call check_setting,$(1),SLOW_LIB_FILES)" \
	CHECK_LIBS_FF="$(call check_setting,$(1),FAST_LIB_FILES)" \
	$(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) $(CHECKS_ROOT)/scripts/check_clock.tcl

.PHONY: check-clock-rru_link check-clock-rru_top
check-clock-rru_link:
	mkdir -p $(CHECK_OUT)
	status=0; for mode in $(CLOCK_MODES); do \
		CHECK_FIGURES=$(CHECK_OUT)/rru_link_clock_$$mode.txt \
		$(call check_clock_run,rru_link,$(CHECK_DB_rru_link),$(CHECK_SPEF_rru_link),$$mode) || status=1; \
	done; exit $$status

$(CHECK_OUT)/rru_link_clock_func.txt: $(CHECK_DB_rru_link) $(CHECK_SPEF_rru_link)
	mkdir -p $(@D)
	rm -f $@
	-CHECK_FIGURES=$@ $(call check_clock_run,rru_link,$(CHECK_DB_rru_link),$(CHECK_SPEF_rru_link),func) \
		> $(@D)/rru_link_clock_figures.log 2>&1
	test -s $@

check-clock-rru_top: $(CHECK_LINK_FIGURES)
	status=0; for mode in $(CLOCK_MODES); do \
		CHECK_LINK_FIGURES=$(CHECK_LINK_FIGURES) \
		$(call check_clock_run,rru_top,$(CHECK_DB_rru_top),$(CHECK_SPEF_rru_top),$$mode) || status=1; \
	done; exit $$status

# --------------------------------------------------------------------------
# Deliberate clock offsets
# --------------------------------------------------------------------------
# Offset table of each level
# The planned bank offset comes from the level's flow settings, and the
# listed offsets from its sign-off configuration.
clock_offsets_run = CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_SPEF=$(3) CHECK_CONFIG=$(4) \
	CHECK_TABLE=$(5) CHECK_RUN=$(CHECK_RUN_$(1)) \
	CHECK_BANK_EARLY="$(call check_setting,$(1),RRU_BANK_CLOCK_EARLY)" \
	CHECK_BANK_OFFSETS="$(call check_setting,$(1),RRU_BANK_CLOCK_OFFSETS)" \
	CHECK_LIBS_SS="$(call check_setting,$(1),SLOW_LIB_FILES)" \
	CHECK_LIBS_FF="$(call check_setting,$(1),FAST_LIB_FILES)" \
	$(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) $(CHECKS_ROOT)/scripts/clock_offsets.tcl

.PHONY: clock-offsets-rru_link clock-offsets-rru_top
clock-offsets-rru_link clock-offsets-rru_top: clock-offsets-%:
	$(call clock_offsets_run,$*,$(CHECK_DB_$*),$(CHECK_SPEF_$*),$(CHECKS_ROOT)/signoff/$*.toml,$(TABLE_DIR)/$*_clock_offsets.rst)

# --------------------------------------------------------------------------
# Flat timing of the top with its partitions
# --------------------------------------------------------------------------
FLAT_MODES ?= func shift
flat_libs = $(call check_setting,rru_top,$(1)_NLDM_LIB_FILES) $(call check_setting,rru_top,ADDITIONAL_LIBS)

flat_timing_run = FLAT_TOP_NETLIST=$(1) FLAT_TOP_SPEF=$(2) \
	FLAT_LINK_NETLIST=$(CHECK_NETLIST_rru_link) FLAT_LINK_SPEF=$(3) \
	FLAT_SDC=$(or $(5),$(CHECKS_ROOT)/constraints/rru_top)/$(4).sdc FLAT_REPORTS=$(CHECK_OUT)/flat_timing \
	FLAT_LIBS_SS="$(call flat_libs,WC)" FLAT_LIBS_TT="$(call flat_libs,TC)" FLAT_LIBS_FF="$(call flat_libs,BC)" \
	$(STA) -no_init -exit -threads $(CHECK_THREADS) $(CHECKS_ROOT)/scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-placed
flat-timing:
	status=0; for mode in $(FLAT_MODES); do \
		$(call flat_timing_run,$(CHECK_NETLIST_rru_top),$(CHECK_SPEF_rru_top),$(CHECK_SPEF_rru_link),$$mode) || status=1; \
	done; exit $$status

# Placed top netlist with placement parasitics, until the top is routed
FLAT_PLACED_DB  ?= $(call check_results,rru_top)/3_place.odb
FLAT_PLACED_DIR ?= $(CHECK_OUT)/rru_top_placed

$(FLAT_PLACED_DIR)/rru_top.spef: $(FLAT_PLACED_DB)
	FLAT_WRITE_FROM=$< FLAT_TOP_NETLIST=$(FLAT_PLACED_DIR)/rru_top.v FLAT_TOP_SPEF=$@ \
		FLAT_LIBS_SS="$(call check_setting,rru_top,SLOW_LIB_FILES)" FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) $(CHECKS_ROOT)/scripts/flat_timing.tcl

flat-timing-placed: $(FLAT_PLACED_DIR)/rru_top.spef
	$(MAKE) -f $(CHECKS_MK) flat-timing CHECK_NETLIST_rru_top=$(FLAT_PLACED_DIR)/rru_top.v \
		CHECK_SPEF_rru_top=$(FLAT_PLACED_DIR)/rru_top.spef

# --------------------------------------------------------------------------
# Self-test: each check must fail on a spoiled copy of its input
# --------------------------------------------------------------------------
# The routed partition is the good input. A placed one serves check_cells,
# whose budgets a routed partition may miss.
SELFTEST_DIR      ?= $(CHECK_OUT)/selftest
SELFTEST_LINK_DB  ?= $(CHECK_DB_rru_link)
SELFTEST_LINK_SPEF ?= $(CHECK_SPEF_rru_link)
SELFTEST_PLACED   ?= $(dir $(CHECK_DB_rru_link))3_place.odb
selftest_openroad = $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS)

# Every second RVT cell to SLVT
define SELFTEST_SLVT_TCL
read_db $::env(SELFTEST_IN)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)R$} $name -> stem] || [incr seen] % 2} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "selftest: $swapped cells swapped to SLVT"
write_db $::env(SELFTEST_OUT)
endef

# Unconnected hold buffers added
define SELFTEST_HOLD_TCL
read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set size [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count [expr {int(0.1 * $area / $size) + 1}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer hold_selftest_$index
}
puts "selftest: $count hold buffers inserted"
write_db $::env(SELFTEST_OUT)
endef

# Bank clock on the root net
define SELFTEST_CLOCK_TCL
read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} break
}
set pin [$inst findITerm clk]
$pin disconnect
$pin connect [[$block findBTerm core_clk] getNet]
puts "selftest: [$inst getName]/clk on the root net"
write_db $::env(SELFTEST_OUT)
endef

# Strap across the first M6 band
define SELFTEST_BAND_TCL
read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [lindex [[odb::dbStringProperty_find $block m6_bands] getValue] 0]
lassign [[odb::dbStringProperty_find $block $band] getValue] bottom top
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} break
}
set wire [odb::dbSWire_create $net ROUTED]
set die [$block getDieArea]
set middle [expr {round(($bottom + $top) / 2.0 * $dbu)}]
odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer M6] [$die xMin] [expr {$middle - 100}] \
    [$die xMax] [expr {$middle + 100}] STRIPE
puts "selftest: strap across $band on [$net getName]"
write_db $::env(SELFTEST_OUT)
endef

# Outline before the 2:1 die
define SELFTEST_OUTLINE_TCL
read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [odb::Rect]
$outline init 0 0 [expr {round(87.277 * $dbu)}] [expr {round(172.554 * $dbu)}]
$block setDieArea $outline
puts "selftest: die set to 87.277 x 172.554 um"
write_db $::env(SELFTEST_OUT)
endef

# Parasitics of the placed partition
define SELFTEST_SPEF_TCL
read_db $::env(SELFTEST_IN)
foreach path $::env(SELFTEST_LIBS) {
    read_liberty $path
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SELFTEST_OUT)
endef

selftest_mutate = $(file >$(SELFTEST_DIR)/$(1).tcl,$(value SELFTEST_$(2)_TCL)) \
	SELFTEST_IN=$(3) SELFTEST_OUT=$(SELFTEST_DIR)/$(1).$(4) $(selftest_openroad) $(SELFTEST_DIR)/$(1).tcl

$(SELFTEST_DIR):
	mkdir -p $@

.PHONY: selftest selftest-cells selftest-clock selftest-offsets selftest-floorplan selftest-flat selftest-flat-shift selftest-power
selftest: selftest-cells selftest-floorplan selftest-clock selftest-offsets selftest-flat selftest-flat-shift selftest-power
	@echo "selftest: every check failed on its spoiled input and passed its target on the good one"

selftest-cells: | $(SELFTEST_DIR)
	$(call check_cells_run,rru_link,$(SELFTEST_PLACED)) > $(SELFTEST_DIR)/cells_good.log 2>&1
	$(call selftest_mutate,cells_slvt,SLVT,$(SELFTEST_PLACED),odb)
	$(call check_cells_run,rru_link,$(SELFTEST_DIR)/cells_slvt.odb) > $(SELFTEST_DIR)/cells_slvt.log 2>&1; test $$? -eq 1
	grep -q 'MISS .*SLVT cells' $(SELFTEST_DIR)/cells_slvt.log
	$(call selftest_mutate,cells_hold,HOLD,$(SELFTEST_PLACED),odb)
	$(call check_cells_run,rru_link,$(SELFTEST_DIR)/cells_hold.odb) > $(SELFTEST_DIR)/cells_hold.log 2>&1; test $$? -eq 1
	grep -q 'MISS .*hold buffers' $(SELFTEST_DIR)/cells_hold.log
	rm -f $(SELFTEST_DIR)/cells_good.rst $(SELFTEST_DIR)/cells_slvt.rst
	CHECK_LEVELS=rru_link CHECK_DB_rru_link=$(SELFTEST_PLACED) CHECK_RUN_rru_link=placed \
		CHECK_CELLS_TABLE=$(SELFTEST_DIR)/cells_good.rst $(selftest_openroad) $(CHECKS_ROOT)/scripts/check_cells.tcl \
		> $(SELFTEST_DIR)/cells_table.log 2>&1
	grep -q '^rru_link  placed ' $(SELFTEST_DIR)/cells_good.rst
	CHECK_LEVELS=rru_link CHECK_DB_rru_link=$(SELFTEST_DIR)/cells_slvt.odb CHECK_RUN_rru_link=slvt \
		CHECK_CELLS_TABLE=$(SELFTEST_DIR)/cells_slvt.rst $(selftest_openroad) $(CHECKS_ROOT)/scripts/check_cells.tcl \
		> $(SELFTEST_DIR)/cells_table_slvt.log 2>&1; test $$? -eq 1
	grep -q 'MISS .*SLVT cells' $(SELFTEST_DIR)/cells_table_slvt.log
	@echo "selftest: check_cells passes the placed partition, writes its table and fails the SLVT and hold-buffer copies"

# The routed partition misses other clock targets, so the good run is held
# to the lines that the spoiled copy must miss.
selftest-clock: | $(SELFTEST_DIR)
	-$(call check_clock_run,rru_link,$(SELFTEST_LINK_DB),$(SELFTEST_LINK_SPEF),func) > $(SELFTEST_DIR)/clock_good.log 2>&1
	grep -q '^  ok    core_clk tree built' $(SELFTEST_DIR)/clock_good.log
	grep -q '^  ok    .*/clk early by' $(SELFTEST_DIR)/clock_good.log
	$(call selftest_mutate,clock_root,CLOCK,$(SELFTEST_LINK_DB),odb)
	$(call check_clock_run,rru_link,$(SELFTEST_DIR)/clock_root.odb,$(SELFTEST_LINK_SPEF),func) \
		> $(SELFTEST_DIR)/clock_root.log 2>&1; test $$? -eq 1
	grep -q '^  MISS  core_clk tree built' $(SELFTEST_DIR)/clock_root.log
	grep -q '^  MISS  .*/clk early by' $(SELFTEST_DIR)/clock_root.log
	@echo "selftest: check_clock fails a retry bank clock moved to the root"

# The routed partition is the good input. The spoiled copies move a retry
# bank's clock onto the root net and list only one of the two banks in the
# configuration.
selftest-offsets: | $(SELFTEST_DIR)
	$(call clock_offsets_run,rru_link,$(SELFTEST_LINK_DB),$(SELFTEST_LINK_SPEF),$(CHECKS_ROOT)/signoff/rru_link.toml,$(SELFTEST_DIR)/offsets_good.rst) \
		> $(SELFTEST_DIR)/offsets_good.log 2>&1
	test `grep -c '^  ok    u_bank[01]/u_ram/clk offset' $(SELFTEST_DIR)/offsets_good.log` -eq 2
	grep -q '^u_bank0/u_ram/clk  *read data out ' $(SELFTEST_DIR)/offsets_good.rst
	$(call selftest_mutate,offsets_root,CLOCK,$(SELFTEST_LINK_DB),odb)
	$(call clock_offsets_run,rru_link,$(SELFTEST_DIR)/offsets_root.odb,$(SELFTEST_LINK_SPEF),$(CHECKS_ROOT)/signoff/rru_link.toml,$(SELFTEST_DIR)/offsets_root.rst) \
		> $(SELFTEST_DIR)/offsets_root.log 2>&1; test $$? -eq 1
	grep -q '^  MISS  u_bank0/u_ram/clk offset' $(SELFTEST_DIR)/offsets_root.log
	sed 's|"u_bank\*/u_ram"|"u_bank0/u_ram"|' $(CHECKS_ROOT)/signoff/rru_link.toml > $(SELFTEST_DIR)/offsets_config.toml
	! cmp -s $(CHECKS_ROOT)/signoff/rru_link.toml $(SELFTEST_DIR)/offsets_config.toml
	$(call clock_offsets_run,rru_link,$(SELFTEST_LINK_DB),$(SELFTEST_LINK_SPEF),$(SELFTEST_DIR)/offsets_config.toml,$(SELFTEST_DIR)/offsets_config.rst) \
		> $(SELFTEST_DIR)/offsets_config.log 2>&1; test $$? -eq 1
	grep -q '^  MISS  u_bank1/u_ram/clk listed under' $(SELFTEST_DIR)/offsets_config.log
	@echo "selftest: clock_offsets passes the routed partition and fails a bank clock on the root and an unlisted bank"

selftest-floorplan: | $(SELFTEST_DIR)
	-CHECK_LEVEL=rru_link CHECK_DB=$(SELFTEST_LINK_DB) timeout 120 $(selftest_openroad) \
		$(CHECKS_ROOT)/scripts/check_floorplan.tcl > $(SELFTEST_DIR)/floorplan_good.log 2>&1
	grep -q '^check_floorplan: [0-9]* misses' $(SELFTEST_DIR)/floorplan_good.log
	test `grep -c '^  ok    m6_band.*free of straps' $(SELFTEST_DIR)/floorplan_good.log` -ge 1
	! grep -q '^  MISS  m6_band' $(SELFTEST_DIR)/floorplan_good.log
	$(call selftest_mutate,floorplan_band,BAND,$(SELFTEST_LINK_DB),odb)
	CHECK_LEVEL=rru_link CHECK_DB=$(SELFTEST_DIR)/floorplan_band.odb timeout 120 $(selftest_openroad) \
		$(CHECKS_ROOT)/scripts/check_floorplan.tcl > $(SELFTEST_DIR)/floorplan_band.log 2>&1; test $$? -eq 1
	grep -q '^  MISS  m6_band.*free of straps' $(SELFTEST_DIR)/floorplan_band.log
	grep -q '^  ok    die .*exactly 2' $(SELFTEST_DIR)/floorplan_good.log
	$(call selftest_mutate,floorplan_outline,OUTLINE,$(SELFTEST_LINK_DB),odb)
	CHECK_LEVEL=rru_link CHECK_DB=$(SELFTEST_DIR)/floorplan_outline.odb timeout 120 $(selftest_openroad) \
		$(CHECKS_ROOT)/scripts/check_floorplan.tcl > $(SELFTEST_DIR)/floorplan_outline.log 2>&1; test $$? -eq 1
	grep -q '^  MISS  die 87.277 x 172.554 um' $(SELFTEST_DIR)/floorplan_outline.log
	@echo "selftest: check_floorplan ends on the routed partition and fails a strap in an M6 band and the old outline"

selftest-flat: $(FLAT_PLACED_DIR)/rru_top.spef | $(SELFTEST_DIR)
	FLAT_PARASITICS_ONLY=1 $(call flat_timing_run,$(FLAT_PLACED_DIR)/rru_top.v,$(FLAT_PLACED_DIR)/rru_top.spef,$(SELFTEST_LINK_SPEF),func) \
		> $(SELFTEST_DIR)/flat_good.log 2>&1
	SELFTEST_LIBS="$(call check_setting,rru_link,SLOW_LIB_FILES)" FLOW_HOME=$(FLOW_HOME) \
		$(call selftest_mutate,flat_placed,SPEF,$(SELFTEST_PLACED),spef)
	FLAT_PARASITICS_ONLY=1 $(call flat_timing_run,$(FLAT_PLACED_DIR)/rru_top.v,$(FLAT_PLACED_DIR)/rru_top.spef,$(SELFTEST_DIR)/flat_placed.spef,func) \
		> $(SELFTEST_DIR)/flat_placed.log 2>&1; test $$? -eq 1
	grep -q '^  MISS  parasitics on every loaded net' $(SELFTEST_DIR)/flat_placed.log
	@echo "selftest: flat_timing fails the routed partition read with the placed one's parasitics"

# In shift mode on the placed top, the constraints as they stand must leave
# every register a clock arrival. The spoiled copy holds the clock gates'
# own SE pins at 1, as scan_en on its port did before the script moved it,
# and must leave the gated registers without one.
define SELFTEST_GATES_SDC
source $(CHECKS_ROOT)/constraints/rru_top/shift.sdc
# Shift mode: clock gate SE pins held at 1
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
endef

$(SELFTEST_DIR)/gates:
	mkdir -p $@

selftest-flat-shift: $(FLAT_PLACED_DIR)/rru_top.spef | $(SELFTEST_DIR) $(SELFTEST_DIR)/gates
	FLAT_ARRIVALS_ONLY=1 $(call flat_timing_run,$(FLAT_PLACED_DIR)/rru_top.v,$(FLAT_PLACED_DIR)/rru_top.spef,$(SELFTEST_LINK_SPEF),shift) \
		> $(SELFTEST_DIR)/flat_shift.log 2>&1
	grep -q '^  ok    every register has a clock arrival, 0 without' $(SELFTEST_DIR)/flat_shift.log
	$(file >$(SELFTEST_DIR)/gates/shift.sdc,$(SELFTEST_GATES_SDC))
	FLAT_ARRIVALS_ONLY=1 $(call flat_timing_run,$(FLAT_PLACED_DIR)/rru_top.v,$(FLAT_PLACED_DIR)/rru_top.spef,$(SELFTEST_LINK_SPEF),shift,$(SELFTEST_DIR)/gates) \
		> $(SELFTEST_DIR)/flat_shift_gates.log 2>&1; test $$? -eq 1
	grep -q '^  MISS  every register has a clock arrival' $(SELFTEST_DIR)/flat_shift_gates.log
	@echo "selftest: flat_timing times every register in shift mode and fails clock gates held by their SE pins"

# --------------------------------------------------------------------------
# Power sources of the top's sign-off settings
# --------------------------------------------------------------------------
# Bump points for the sign-off settings
POWER_SOURCES ?= $(CHECKS_ROOT)/build/flow_rru_top/results/asap7/rru_top/$(CHECK_VARIANT)/power_sources.toml

.PHONY: power-sources check-power-sources
power-sources:
	python3 $(CHECKS_ROOT)/scripts/power_sources.py $(POWER_SOURCES) $(CHECKS_ROOT)/signoff/rru_top.toml
check-power-sources:
	python3 $(CHECKS_ROOT)/scripts/power_sources.py --check $(POWER_SOURCES) $(CHECKS_ROOT)/signoff/rru_top.toml

# One point moved, and no points
selftest-power: | $(SELFTEST_DIR)
	grep -v '^#' $(CHECKS_ROOT)/signoff/rru_top.toml | awk '/^\[power\]$$/ {on = 1} on && /^sources/ {print} on && /^sources.VSS/ {exit}' \
		| sed '1i [power]' > $(SELFTEST_DIR)/power_good.toml
	python3 $(CHECKS_ROOT)/scripts/power_sources.py --check $(SELFTEST_DIR)/power_good.toml $(CHECKS_ROOT)/signoff/rru_top.toml
	sed '0,/"M9", \([0-9.]*\), 25.000/s//"M9", \1, 26.000/' $(SELFTEST_DIR)/power_good.toml > $(SELFTEST_DIR)/power_moved.toml
	! python3 $(CHECKS_ROOT)/scripts/power_sources.py --check $(SELFTEST_DIR)/power_moved.toml $(CHECKS_ROOT)/signoff/rru_top.toml
	echo '[power]' > $(SELFTEST_DIR)/power_empty.toml
	! python3 $(CHECKS_ROOT)/scripts/power_sources.py --check $(SELFTEST_DIR)/power_empty.toml $(CHECKS_ROOT)/signoff/rru_top.toml
	@echo "selftest: power_sources fails a moved bump point and a list without points"

# --------------------------------------------------------------------------
# Crossing depths at elaboration
# --------------------------------------------------------------------------
.PHONY: depth-check
depth-check:
	DEPTH_WORK=$(CHECK_OUT)/depth bash $(CHECKS_ROOT)/scripts/check_depth.sh
