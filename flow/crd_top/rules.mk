# crd_top, included by the Makefile
TOP_CORES ?= 4
TOP_DIR ?= build/flow_top
TOP_WORK = $(TOP_DIR)/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/crd_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/crd_top/base
TOP_CONFIG = flow/crd_top/config.mk
TOP_SDC = flow/crd_top/crd_top.sdc
TOP_SIGNOFF ?= signoff/crd_top.toml
TOP_BUMPS = flow/bumps/crd_top.bumps
TOP_PLACED = $(TOP_RESULTS)/3_place.odb

# DONT_USE_CELLS as for the tile: on the command line, SLVT left to repair
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  NUM_CORES=$(TOP_CORES) \
  $(TOP_ORFS_ARGS)

# each stage below is redone when the content of its inputs changes (flow/lib/stamp.sh);
# synthesis takes the tile as a black box, so new tile views restart the floorplan
TOP_HOOKS_1 = $(TOP_CONFIG) $(TOP_SDC) rtl/pkg/crd_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
  $(sort $(wildcard rtl/test/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TOP_HOOKS_2_1_floorplan = $(TOP_CONFIG) $(TOP_SDC) $(TOP_BUMPS) flow/crd_top/setup.tcl \
  $(wildcard build/flow_tile/abstract/crd_tile*) \
  flow/crd_top/floorplan.tcl flow/crd_top/pins.tcl flow/crd_top/scan_swap.tcl flow/lib/scan.tcl
TOP_HOOKS_2_2_floorplan_macro = flow/crd_top/macro_place.tcl
TOP_HOOKS_2_4_floorplan_pdn = flow/crd_top/pdn.tcl flow/crd_top/bump_pins.tcl
TOP_HOOKS_3_1_place_gp_skip_io = flow/crd_top/scan_stitch.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/crd_top/setup.tcl
TOP_HOOKS_3_4_place_resized = flow/crd_top/port_buffers.tcl
TOP_HOOKS_3_5_place_dp = flow/crd_top/place.tcl
TOP_HOOKS_4_1_cts = flow/crd_top/clock_trunk.tcl flow/crd_top/clock.tcl flow/lib/spares.tcl flow/lib/scan.tcl
TOP_HOOKS_5_3_fillcell = flow/crd_top/eco.tcl flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/vt_swap.tcl

define top_stale
	@sh flow/lib/stamp.sh $(TOP_RESULTS) $(1) $(TOP_HOOKS_$(1))
endef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-figures top-image top-bumps top-clean

top-synth:
	$(call top_stale,1)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth

top-floorplan: top-synth
	$(call top_stale,2_1_floorplan)
	$(call top_stale,2_2_floorplan_macro)
	$(call top_stale,2_4_floorplan_pdn)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" floorplan

top-place: top-floorplan
	$(call top_stale,3_1_place_gp_skip_io)
	$(call top_stale,3_4_place_resized)
	$(call top_stale,3_5_place_dp)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" place

top-cts: top-place
	$(call top_stale,4_1_cts)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" cts

top-route: top-cts
	$(call top_stale,5_3_fillcell)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" route

top-final: top-route
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" finish

# figures of a stage, appended to the run record with the command that made it
TOP_STAGE ?= 3_place
top-figures:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/figures.tcl RUN_LOG_NAME_STEM=figures_$(TOP_STAGE) \
	  FIGURES_ODB=$(abspath $(TOP_RESULTS)/$(TOP_STAGE).odb) FIGURES_STAGE=$(TOP_STAGE) \
	  FIGURES_FILE=$(abspath $(TOP_DIR)/runs.txt) FIGURES_COMMAND="$(TOP_COMMAND)" \
	  TILE_SDC=$(CURDIR)/$(TOP_SDC)
	@awk '$$2 == "|" && $$1 ~ /^[0-9]+$$/ {overflow = $$3} /final weighted congestion/ {congestion = $$NF} \
	  END {print "3_3_place_gp  overflow", overflow, " routability_congestion", congestion}' \
	  $(TOP_LOGS)/3_3_place_gp.log | tee -a $(TOP_DIR)/runs.txt

# layout picture of the top at a stage, with its grid, its clock nets (TOP_IMAGE_VIEW=clock)
# or tiles, SRAMs, spine cells and clock wiring (TOP_IMAGE_VIEW=floorplan, scaled
# down by ImageMagick)
TOP_IMAGE_STAGE ?= 3_place
TOP_IMAGE_VIEW ?= grid
top-image:
	IMAGE_ODB=$(TOP_RESULTS)/$(TOP_IMAGE_STAGE).odb IMAGE_PNG=$(TOP_DIR)/top_$(TOP_IMAGE_STAGE)_$(TOP_IMAGE_VIEW).png \
	  IMAGE_VIEW=$(TOP_IMAGE_VIEW) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/crd_top/image.tcl
	if [ "$(TOP_IMAGE_VIEW)" = floorplan ]; then \
	  convert $(TOP_DIR)/top_$(TOP_IMAGE_STAGE)_$(TOP_IMAGE_VIEW).png -filter Box -resize 1500x $(TOP_DIR)/top_$(TOP_IMAGE_STAGE)_$(TOP_IMAGE_VIEW).png; \
	fi

# the package fixed the map at RTL freeze, so it is made again only when the
# freeze is reopened on purpose
top-bumps:
	@test "$(BUMP_MAP_REOPEN)" = 1 || { echo "the bump map is fixed since RTL freeze; set BUMP_MAP_REOPEN=1 to write a new one"; exit 1; }
	side=$$($(TOP_ORFS) print-TILE_SIDE | awk '$$1 == "TILE_SIDE:" {print $$2}'); \
	  test -n "$$side" && TILE_SIDE=$$side tclsh flow/bumps/make_bumps.tcl $(TOP_BUMPS)

# CI: the top through global placement, held to its constraints, then signoff's
# early checks on the placed database
.PHONY: ci-top ci-top-early top-checks

ci-top: top-place top-checks

top-checks:
	for mode in flow func shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks_$$mode \
	    CHECK_ODB=$(abspath $(TOP_PLACED)) CHECK_SDC=$(CURDIR)/$(TOP_SDC) CHECK_MODE=$$mode || exit 1; \
	done

ci-top-early: top-place
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(TOP_PLACED) --out $(TOP_DIR)/early -j $(TOP_CORES)

top-clean:
	rm -rf $(TOP_WORK)

# floorplan and scan targets of the placed top
.PHONY: top-floorplan-check
top-floorplan-check:
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level top \
	  --odb $(TOP_PLACED) --synth-report $(TOP_WORK)/reports/asap7/crd_top/base/synth_stat.txt \
	  --settings $(TOP_CONFIG)

# hand-off views of both levels from their final databases, a folder a level;
# the tile's come from tile-views, which must have been run on its final
# database, and the ORFS sessions log to VIEWS_WORK
VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEW_MODES = func shift
VIEW_CORNERS = slow fast typical

.PHONY: views
views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/crd_tile $(VIEWS_DIR)/crd_top

# tile
	for file in crd_tile.v:6_final.v crd_tile.spef:6_final.spef crd_tile.gds:6_final.gds; do \
	  cmp -s $(TILE_VIEWS)/$${file%%:*} $(TILE_RESULTS)/$${file#*:} || \
	    { echo "$(TILE_VIEWS)/$${file%%:*} is not the final tile's; run make tile-views"; exit 1; }; \
	done
	cp $(addprefix $(TILE_VIEWS)/crd_tile,.gds .lef .v .spef $(VIEW_CORNERS:%=_%.lib)) $(VIEWS_DIR)/crd_tile/
	for mode in $(VIEW_MODES); do \
	  $(TILE_ORFS) run WORK_HOME=$(abspath $(VIEWS_WORK)) RUN_SCRIPT=$(CURDIR)/flow/crd_top/views.tcl RUN_LOG_NAME_STEM=views_$$mode \
	    VIEW_ODB=$(abspath $(TILE_RESULTS)/6_final.odb) VIEW_MODE=$$mode VIEW_DIR=$(abspath $(VIEWS_DIR)/crd_tile) || exit 1; \
	done

# top
	for corner in $(VIEW_CORNERS); do \
	  $(TOP_ORFS) run WORK_HOME=$(abspath $(VIEWS_WORK)) RUN_SCRIPT=$(CURDIR)/flow/crd_top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_ODB=$(abspath $(TOP_RESULTS)/6_final.odb) TOP_VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEWS_DIR)/crd_top) || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  $(TOP_ORFS) run WORK_HOME=$(abspath $(VIEWS_WORK)) RUN_SCRIPT=$(CURDIR)/flow/crd_top/views.tcl RUN_LOG_NAME_STEM=views_$$mode \
	    VIEW_ODB=$(abspath $(TOP_RESULTS)/6_final.odb) VIEW_MODE=$$mode VIEW_DIR=$(abspath $(VIEWS_DIR)/crd_top) || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.gds $(VIEWS_DIR)/crd_top/crd_top.gds
	cp $(TOP_RESULTS)/6_final.v $(VIEWS_DIR)/crd_top/crd_top.v
	cp $(TOP_RESULTS)/6_final.spef $(VIEWS_DIR)/crd_top/crd_top.spef

# every view must be there and not empty
	for level in crd_tile crd_top; do \
	  for file in $(foreach suffix,.gds .lef .v .spef $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc),$${level}$(suffix)); do \
	    test -s $(VIEWS_DIR)/$$level/$$file || { echo "no $(VIEWS_DIR)/$$level/$$file"; exit 1; }; \
	  done; \
	done
	printf '%s\n' \
	  "Each folder holds one level's views: GDS, abstract LEF, netlist, SPEF," \
	  "a Liberty timing model for each corner (slow, fast, typical) and an SDC" \
	  "for each mode (func, shift)." \
	  "" \
	  "The ASAP7 extraction rules have a single process corner, so the one SPEF" \
	  "of each level holds for all three corners." \
	  "" \
	  "The Liberty models were written without input driving cells. The SDCs" \
	  "were written from the final layouts with propagated clocks, and their port" \
	  "delays refer to the register nearest the mean clock arrival at the slow" \
	  "corner." > $(VIEWS_DIR)/README
	ls -l $(VIEWS_DIR) $(VIEWS_DIR)/crd_tile $(VIEWS_DIR)/crd_top

# pictures of the static drop at the limits' load, from the node voltages that
# ir-drop writes; the tiles are placed as in the top's DEF
IR_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
IR_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
IR_MAPS = python3 scripts/ir_maps.py --tile-def $(IR_TILE_DEF) --top-def $(IR_TOP_DEF) \
  --limits $(LEVEL_LIMITS) --reports $(LEVEL_DIR)/ir-drop/reports

.PHONY: ir-maps ir-maps-fails
ir-maps:
	rm -rf $(LEVEL_DIR)/ir-maps
	$(IR_MAPS) --out $(LEVEL_DIR)/ir-maps

# the maps must stop, drawing nothing, on a report with a broken line and on a
# missing one
ir-maps-fails:
	rm -rf $(LEVEL_DIR)/ir-maps-fails
	output=$$($(IR_MAPS) --csv tile_VDD=tests/cases/ir_broken_line.csv --out $(LEVEL_DIR)/ir-maps-fails); status=$$?; \
	  echo "$$output"; test $$status -eq 2 && [[ $$output == *"line 5: unread line"* ]] || \
	  { echo "ir_maps.py took tests/cases/ir_broken_line.csv (status $$status)"; exit 1; }
	output=$$($(IR_MAPS) --csv top_VSS=$(LEVEL_DIR)/ir-maps-fails/no_such_report.csv --out $(LEVEL_DIR)/ir-maps-fails); status=$$?; \
	  echo "$$output"; test $$status -eq 2 && [[ $$output == *"cannot read"* ]] || \
	  { echo "ir_maps.py ran without its report (status $$status)"; exit 1; }
	test ! -e $(LEVEL_DIR)/ir-maps-fails
	@echo "ir-maps fails on its bad inputs"
