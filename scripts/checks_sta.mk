# ---------------------------------------------------------------------------
# checks_sta.mk  Flat timing, clock tree, threshold and channel checks
# ---------------------------------------------------------------------------
# Included by the Makefile after flow/top.mk, whose netlists and views it
# reads. Each check writes its report under build/checks/ and fails the
# target when a limit is missed or the check cannot run.

.PHONY: flat-timing clock-check vt-check util-check

CHECKS_DIR := build/checks

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The hand-off netlists, with the flow's parasitics once their stage is
# routed. From a sign-off run of a level, name its folder instead: its
# netlist and each corner's parasitics are then read. The checks make no
# input themselves (make tile-netlist top-netlist first), and fail on one
# that is missing.
ifdef TOP_SIGNOFF_OUT
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_OUT)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(TOP_SIGNOFF_OUT)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(TOP_SIGNOFF_OUT)/parasitics/FF.spef
endif
ifdef TILE_SIGNOFF_OUT
FLAT_TILE_NETLIST ?= $(TILE_SIGNOFF_OUT)/layout/final.v
FLAT_TILE_SPEF_SS ?= $(TILE_SIGNOFF_OUT)/parasitics/SS.spef
FLAT_TILE_SPEF_FF ?= $(TILE_SIGNOFF_OUT)/parasitics/FF.spef
endif

# flow_spef: stage, results folder, corner (slow or fast)
flow_spef = $(if $(filter 6_final,$(1)),$(2)/$(1)_$(3).spef)

FLAT_TOP_NETLIST  ?= $(TOP_FINAL_NETLIST)
FLAT_TILE_NETLIST ?= $(TILE_FINAL_NETLIST)
FLAT_TOP_SPEF_SS  ?= $(call flow_spef,$(TOP_LAST_STAGE),$(TOP_RESULTS),slow)
FLAT_TOP_SPEF_FF  ?= $(call flow_spef,$(TOP_LAST_STAGE),$(TOP_RESULTS),fast)
FLAT_TILE_SPEF_SS ?= $(call flow_spef,$(TILE_LAST_STAGE),$(TILE_RESULTS),slow)
FLAT_TILE_SPEF_FF ?= $(call flow_spef,$(TILE_LAST_STAGE),$(TILE_RESULTS),fast)

TILE_CHECK_DEF ?= $(TILE_RESULTS)/$(TILE_LAST_STAGE).odb.def
TOP_CHECK_DEF  ?= $(TOP_RESULTS)/$(TOP_LAST_STAGE).odb.def

# Clocks stay ideal until both levels have a tree
pre_tree = $(filter 1_% 2_% 3_%,$(TILE_LAST_STAGE) $(TOP_LAST_STAGE))
FLAT_PROPAGATED ?= $(if $(pre_tree),0,1)

# Items that may fail without failing the target, as setup/func/SS
PENDING_OK ?=

# Limits of the specification: ps, ps, percent of the cells, um
CLOCK_MAX_INSERTION ?= 650
CLOCK_MAX_SKEW      ?= 120
VT_MAX_SHARE        ?= 28
CHANNEL_MAX         ?= 12

# Every threshold flavour, so that any netlist links
CHECK_VTS := RVT LVT SLVT
check_libs = $(foreach vt,$(CHECK_VTS), \
               $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
               $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
             $(TOP_SRAM_LIBS)
CHECK_LIBS_SS := $(call check_libs,SS)
CHECK_LIBS_FF := $(call check_libs,FF)

# An input older than the database it was written from is stale. Only the
# flow's own files are compared: a sign-off run's have no such source.
same_file    = $(if $(filter $(abspath $(1)),$(abspath $(2))),$(3))
top_source   = $(call same_file,$(FLAT_TOP_NETLIST),$(TOP_FINAL_NETLIST),$(TOP_RESULTS)/$(TOP_LAST_STAGE).odb)
tile_source  = $(call same_file,$(FLAT_TILE_NETLIST),$(TILE_FINAL_NETLIST),$(TILE_RESULTS)/$(TILE_LAST_STAGE).odb)

# check_fresh: file, the database it was written from (may be empty)
check_fresh = $(if $(2),if [ -e $(2) ] && [ $(1) -ot $(2) ]; then \
                echo "$(1) is older than $(2): write it again"; exit 1; fi)

.PHONY: netlists-fresh
netlists-fresh:
	@$(call check_fresh,$(FLAT_TOP_NETLIST),$(top_source))
	@$(call check_fresh,$(FLAT_TILE_NETLIST),$(tile_source))

# flat_session: corner, mode
flat_session = FLAT_LIBS="$(CHECK_LIBS_$(1))" FLAT_CORNER=$(1) FLAT_MODE=$(2) \
               FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
               FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(1))

# ---------------------------------------------------------------------------
# Flat timing, every mode at both corners
# ---------------------------------------------------------------------------
# One sta session a mode and a corner, so latencies never mix corners.
# Sessions are independent: make -j4 runs four at once.
FLAT_MODES   := func shift capture mbist
FLAT_CORNERS := SS FF
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat/$(mode)_$(corner).rpt))

.PHONY: $(FLAT_REPORTS)
$(FLAT_REPORTS): $(CHECKS_DIR)/flat/%.rpt: netlists-fresh
	mkdir -p $(@D)
	rm -f $@
	@echo "flat timing $*: sta scripts/flat_timing.tcl > $(@:.rpt=.log)"
	-@$(call flat_session,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*))) \
	  FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_REPORT=$@ PENDING_OK="$(PENDING_OK)" \
	  /usr/bin/time -f "$* %e s %M KB" sta -no_splash -exit scripts/flat_timing.tcl > $(@:.rpt=.log) 2>&1

# A session that stopped early leaves no verdict, which fails
flat-timing: $(FLAT_REPORTS)
	@status=0; for report in $(FLAT_REPORTS); do \
	  grep -E '^(setup|hold)/' $$report 2> /dev/null; \
	  verdict=$$(grep '^flat_timing ' $$report 2> /dev/null | tail -n 1); \
	  if [ -z "$$verdict" ]; then \
	    verdict="flat_timing $$report: FAIL, no verdict"; tail -n 5 $${report%.rpt}.log; \
	  fi; \
	  echo "$$verdict"; \
	  case "$$verdict" in *": pass"*|*": pending"*) ;; *) status=1 ;; esac; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Clock insertion delay and skew, flat at the slow corner
# ---------------------------------------------------------------------------
clock-check: netlists-fresh
	mkdir -p $(CHECKS_DIR)/clock
	@echo "clock tree: sta scripts/clock_tree.tcl > $(CHECKS_DIR)/clock/clock_tree.log"
	@$(call flat_session,SS,func) FLAT_PROPAGATED=1 CLOCK_REPORT=$(CHECKS_DIR)/clock/clock_tree.rpt \
	CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	  sta -no_splash -exit scripts/clock_tree.tcl > $(CHECKS_DIR)/clock/clock_tree.log 2>&1 \
	  || (cat $(CHECKS_DIR)/clock/clock_tree.rpt; tail -n 3 $(CHECKS_DIR)/clock/clock_tree.log; false)
	@cat $(CHECKS_DIR)/clock/clock_tree.rpt

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
vt-check: netlists-fresh
	mkdir -p $(CHECKS_DIR)/vt
	@echo "threshold share: sta scripts/vt_share.tcl > $(CHECKS_DIR)/vt/vt_share.log"
	@FLAT_LIBS="$(CHECK_LIBS_SS)" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	VT_REPORT=$(CHECKS_DIR)/vt/vt_share.rpt VT_MAX_SHARE=$(VT_MAX_SHARE) \
	  sta -no_splash -exit scripts/vt_share.tcl > $(CHECKS_DIR)/vt/vt_share.log 2>&1 \
	  || (cat $(CHECKS_DIR)/vt/vt_share.rpt; tail -n 3 $(CHECKS_DIR)/vt/vt_share.log; false)
	@cat $(CHECKS_DIR)/vt/vt_share.rpt

# ---------------------------------------------------------------------------
# Tile utilization and channels
# ---------------------------------------------------------------------------
# The tile's utilization and outline are check_floorplan.tcl's, run here
# on the stage checked. The channels between tiles are measured at the top.
util-check:
	mkdir -p $(CHECKS_DIR)/util
	@$(call check_fresh,$(TILE_CHECK_DEF),$(TILE_CHECK_DEF:.odb.def=.odb))
	@$(call check_fresh,$(TOP_CHECK_DEF),$(TOP_CHECK_DEF:.odb.def=.odb))
	@echo "tile floorplan: openroad scripts/check_floorplan.tcl $(TILE_CHECK_DEF)"
	@LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" PLACED_DEF=$(TILE_CHECK_DEF) LEVEL=tile \
	CONFIG=$(TILE_CONFIG) LIMITS=signoff/lpm_tile.limits.toml \
	  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl > $(CHECKS_DIR)/util/tile_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL) ' $(CHECKS_DIR)/util/tile_floorplan.log; \
	  grep -q '^check_floorplan: all checks passed' $(CHECKS_DIR)/util/tile_floorplan.log && [ $$status -eq 0 ] \
	  || (tail -n 3 $(CHECKS_DIR)/util/tile_floorplan.log; false)
	@echo "channels: openroad scripts/utilization.tcl $(TOP_CHECK_DEF)"
	@LEFS="$(TOP_LEFS)" TOP_DEF=$(TOP_CHECK_DEF) CHANNEL_REPORT=$(CHECKS_DIR)/util/channels.rpt \
	CHANNEL_MAX=$(CHANNEL_MAX) \
	  openroad -exit -no_splash -no_init scripts/utilization.tcl > $(CHECKS_DIR)/util/channels.log 2>&1 \
	  || (cat $(CHECKS_DIR)/util/channels.rpt; tail -n 3 $(CHECKS_DIR)/util/channels.log; false)
	@cat $(CHECKS_DIR)/util/channels.rpt
