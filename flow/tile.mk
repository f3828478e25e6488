# ---------------------------------------------------------------------------
# tile.mk  Synthesis and layout of the lpm_tile partition
# ---------------------------------------------------------------------------
# Included by the Makefile after tools/flow.mk and flow/stamps.mk. Paths
# count from the project's root, and every result goes under build/.

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
FLOW_HOME           ?= /opt/orfs/flow
KIT_DIR             := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR         := $(KIT_DIR)/lib/NLDM
export ASAP7_USE_VT := RVT LVT

KIT_TECH_LEF  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(ASAP7_USE_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
KIT_SLOW_LIBS := $(foreach vt,$(ASAP7_USE_VT), \
                   $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Weak and hold cells, flops without a scan twin, latches and clock gates
# stay out of synthesis and repair. The layout flow takes the list on its
# command line, because the platform's settings would replace it.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Settings that every stage of both levels depends on
KIT_SETTINGS := FLOW_HOME ASAP7_USE_VT KIT_DONT_USE NUM_CORES

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------
export TILE_RTL := rtl/common/lpm_pkg.sv rtl/common/lpm_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC        := $(sort $(wildcard constraints/lpm_tile*.sdc))
TILE_CONFIG     := flow/tile/config.mk
TILE_WORK       := build/tile
TILE_SYNTH      := $(TILE_WORK)/synth
TILE_RESULTS    := $(TILE_WORK)/results/asap7/lpm_tile/base
TILE_NETLIST    := $(TILE_RESULTS)/1_2_yosys.v

# The layout flow takes the synthesized netlist as given: -o keeps it from
# running its own synthesis. Stages are called by their do- targets, which
# ignore the dates of the flow's own inputs, because the stamps decide.
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(CURDIR)/$(TILE_WORK) \
              DONT_USE_CELLS="$(KIT_DONT_USE)" \
              -o $(CURDIR)/$(TILE_NETLIST) -o $(CURDIR)/$(TILE_RESULTS)/1_2_yosys.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-gds
.PHONY: tile-abstract tile-picture tile-check tile-early

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
tile-synth: $(TILE_NETLIST)

$(eval $(call stage_stamp,tile_synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/flow.mk, \
                          $(KIT_SETTINGS) SYNTH_THREADS))

$(TILE_SYNTH)/lpm_tile.v: $(call stamp,tile_synth)
	$(call synthesize,lpm_tile,$@,$(TILE_SYNTH),constraints/lpm_tile_layout.sdc,$(TILE_RTL))

$(eval $(call stage_stamp,tile_netlist,$(TILE_SYNTH)/lpm_tile.v constraints/lpm_tile_layout.sdc))

$(TILE_NETLIST): $(call stamp,tile_netlist)
	mkdir -p $(TILE_RESULTS)
	cp constraints/lpm_tile_layout.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	cp $(TILE_SYNTH)/lpm_tile.v $@

# ---------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ---------------------------------------------------------------------------
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb.def

$(eval $(call stage_stamp,tile_outline,$(TILE_NETLIST) flow/tile/floorplan.tcl $(TILE_CONFIG), \
                          $(KIT_SETTINGS)))

$(TILE_RESULTS)/2_0_outline.def: $(call stamp,tile_outline)
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/floorplan.tcl RUN_LOG_NAME_STEM=2_0_outline

$(eval $(call stage_stamp,tile_floorplan,$(TILE_RESULTS)/2_0_outline.def $(TILE_SDC) \
                          flow/tile/scan_swap.tcl flow/tile/pdn.tcl $(TILE_CONFIG), \
                          $(KIT_SETTINGS)))

$(TILE_RESULTS)/2_floorplan.odb: $(call stamp,tile_floorplan)
	$(TILE_FLOW) do-1_synth do-floorplan

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
tile-place: $(TILE_RESULTS)/3_3_place_gp.odb.def $(TILE_RESULTS)/3_place.odb.def \
            $(TILE_WORK)/lpm_tile_paths.txt tile-picture

$(eval $(call stage_stamp,tile_place,$(TILE_RESULTS)/2_floorplan.odb $(TILE_SDC) $(TILE_CONFIG) \
                          flow/place_repair.tcl flow/scan_stitch.tcl, \
                          $(KIT_SETTINGS)))

$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_3_place_gp.odb &: $(call stamp,tile_place)
	$(TILE_FLOW) do-place

$(eval $(call stage_stamp,tile_paths,$(TILE_RESULTS)/3_place.odb $(TILE_SDC) flow/report_paths.tcl))

$(TILE_WORK)/lpm_tile_paths.txt: $(call stamp,tile_paths)
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl RUN_LOG_NAME_STEM=3_6_paths \
	  REPORT_STAGE=3_place REPORT_FILE=$(CURDIR)/$@

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
TILE_ROUTE_CONFIG := flow/tile/route.mk

tile-cts: $(TILE_RESULTS)/4_cts.odb

$(eval $(call stage_stamp,tile_cts,$(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(TILE_ROUTE_CONFIG) \
                          tools/layout.mk flow/tile/pre_cts.tcl flow/tile/post_cts.tcl, \
                          $(KIT_SETTINGS)))

$(TILE_RESULTS)/4_cts.odb: $(call stamp,tile_cts)
	$(TILE_FLOW) do-cts

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Global routing is judged on its own (overflow, slack) before the
# detailed router starts from its guides.
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb

$(eval $(call stage_stamp,tile_grt,$(TILE_RESULTS)/4_cts.odb $(TILE_SDC) $(TILE_ROUTE_CONFIG), \
                          $(KIT_SETTINGS)))

$(TILE_RESULTS)/5_1_grt.odb: $(call stamp,tile_grt)
	$(TILE_FLOW) do-5_1_grt

$(eval $(call stage_stamp,tile_route,$(TILE_RESULTS)/5_1_grt.odb $(TILE_ROUTE_CONFIG), \
                          $(KIT_SETTINGS)))

$(TILE_RESULTS)/5_route.odb: $(call stamp,tile_route)
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ---------------------------------------------------------------------------
# Final database, timing of each corner and GDS
# ---------------------------------------------------------------------------
tile-final: $(TILE_RESULTS)/6_final.odb.def tile-routed-picture
tile-gds: $(TILE_RESULTS)/6_final.gds

$(eval $(call stage_stamp,tile_final,$(TILE_RESULTS)/5_route.odb $(TILE_SDC) $(TILE_ROUTE_CONFIG) \
                          flow/tile/final_timing.tcl, \
                          $(KIT_SETTINGS)))

$(TILE_RESULTS)/6_final.odb: $(call stamp,tile_final)
	$(TILE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	grep -E "^(worst slack|tns) (max|min)" $(TILE_WORK)/logs/asap7/lpm_tile/base/6_report.log

$(eval $(call stage_stamp,tile_gds,$(TILE_RESULTS)/6_final.odb $(TILE_CONFIG) $(TILE_ROUTE_CONFIG), \
                          $(KIT_SETTINGS)))

$(TILE_RESULTS)/6_final.gds: $(call stamp,tile_gds)
	$(TILE_FLOW) do-gds

# ---------------------------------------------------------------------------
# Abstract: LEF and a timing view of each corner
# ---------------------------------------------------------------------------
# Each view is written in a session of its own with one corner loaded,
# since with both loaded the fast view takes the slow clock-to-output. The
# constraints leave out the driving cell, whose delay would enter every arc.
TILE_ABSTRACT_STAGE ?= 6_final
TILE_LEF            ?= $(TILE_RESULTS)/lpm_tile.lef
TILE_SLOW_LIB       ?= $(TILE_RESULTS)/lpm_tile_slow.lib
TILE_TYPICAL_LIB    ?= $(TILE_RESULTS)/lpm_tile_typical.lib
TILE_FAST_LIB       ?= $(TILE_RESULTS)/lpm_tile_fast.lib
TILE_CLOCK          ?= $(TILE_RESULTS)/lpm_tile_slow_clock.txt

TILE_ABSTRACT = $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/abstract.tcl \
                  ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE) ABSTRACT_SDC=constraints/lpm_tile_abstract.sdc

tile-abstract: $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_TYPICAL_LIB) $(TILE_FAST_LIB) $(TILE_CLOCK)

$(eval $(call stage_stamp,tile_abstract,$(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb $(TILE_SDC) \
                          flow/tile/abstract.tcl $(TILE_CONFIG), \
                          $(KIT_SETTINGS) TILE_ABSTRACT_STAGE))

$(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_TYPICAL_LIB) $(TILE_FAST_LIB) $(TILE_CLOCK) &: $(call stamp,tile_abstract)
	$(TILE_ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow \
	  ABSTRACT_LIB=$(abspath $(TILE_SLOW_LIB)) ABSTRACT_LEF=$(abspath $(TILE_LEF)) \
	  ABSTRACT_CLOCK=$(abspath $(TILE_CLOCK))
	$(TILE_ABSTRACT) CORNERS=typical RUN_LOG_NAME_STEM=abstract_typical \
	  ABSTRACT_LIB=$(abspath $(TILE_TYPICAL_LIB))
	$(TILE_ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast \
	  ABSTRACT_LIB=$(abspath $(TILE_FAST_LIB))

# ---------------------------------------------------------------------------
# Netlist of the last stage
# ---------------------------------------------------------------------------
# The hand-off netlist, and a copy without the scan outputs that the
# equivalence check reads. The stage moves on as the flow grows.
TILE_LAST_STAGE   ?= 6_final
TILE_FINAL_NETLIST = $(TILE_WORK)/lpm_tile.v
TILE_EQUIV_NETLIST = $(TILE_WORK)/lpm_tile_equiv.v

.PHONY: tile-netlist
tile-netlist: $(TILE_FINAL_NETLIST)

$(eval $(call stage_stamp,tile_final_netlist,$(TILE_RESULTS)/$(TILE_LAST_STAGE).odb flow/netlist.tcl, \
                          TILE_LAST_STAGE))

$(TILE_FINAL_NETLIST) $(TILE_EQUIV_NETLIST) &: $(call stamp,tile_final_netlist)
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  NETLIST_STAGE=$(TILE_LAST_STAGE) NETLIST_FILE=$(abspath $(TILE_FINAL_NETLIST)) \
	  EQUIV_NETLIST_FILE=$(abspath $(TILE_EQUIV_NETLIST))

# ---------------------------------------------------------------------------
# Databases for sign-off
# ---------------------------------------------------------------------------
$(TILE_RESULTS)/%.odb.def: $(TILE_RESULTS)/%.odb
	$(TILE_FLOW) $*.odb.def

# ---------------------------------------------------------------------------
# Picture, floorplan check and early sign-off
# ---------------------------------------------------------------------------
# Each engine in a colour of its own, for up to 20 engines
tile-picture: runs/lpm_tile_placed.png

$(eval $(call stage_stamp,tile_picture,$(TILE_RESULTS)/3_place.odb.def flow/picture.tcl))

runs/lpm_tile_placed.png: $(call stamp,tile_picture)
	rm -f $@
	LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" PICTURE_DEF=$(abspath $(TILE_RESULTS)/3_place.odb.def) \
	PICTURE_FILE=$(abspath $@) PICTURE_GROUPS="$(foreach engine,$(shell seq 0 19),g_engine??$(engine)??.*)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl
	test -s $@

# The routed tile, signal wires shown
.PHONY: tile-routed-picture
tile-routed-picture: runs/lpm_tile_routed.png

$(eval $(call stage_stamp,tile_routed_picture,$(TILE_RESULTS)/6_final.odb.def flow/picture.tcl))

runs/lpm_tile_routed.png: $(call stamp,tile_routed_picture)
	rm -f $@
	LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" PICTURE_DEF=$(abspath $(TILE_RESULTS)/6_final.odb.def) \
	PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl
	test -s $@

tile-check: $(TILE_RESULTS)/3_place.odb.def
	LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" PLACED_DEF=$< LEVEL=tile \
	CONFIG=$(TILE_CONFIG) LIMITS=signoff/lpm_tile.limits.toml \
	openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

tile-early: $(TILE_RESULTS)/3_place.odb.def
	signoff run signoff/lpm_tile.toml --early $< --out build/signoff_early_tile
