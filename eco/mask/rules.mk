# seed mask: release 1.2's top changed in metal alone, on its spare cells
ECO_DIR ?= build/eco_mask
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/mask/*.patch))
ECO_COPIED = rtl/top/*.sv model/crd_model.py tests/gen_cases.py tb/crd_tb.sv tests/cases/four_state_signals.txt

# the patched copy of the top's RTL, the model, the case generator, the bench
# and the four-state list; the frozen tree is never patched in place
.PHONY: eco-mask-sources
eco-mask-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done

# the patched RTL synthesised as release 1.2's top was, with the same tile views,
# for the equivalence check and to show the gates that the change needs
ECO_SYNTH_WORK = $(ECO_DIR)/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH_WORK)/results/asap7/crd_top/base
ECO_VERILOG = $(CURDIR)/rtl/pkg/crd_pkg.sv $(sort $(wildcard $(CURDIR)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(CURDIR)/rtl/test/*.sv)) $(addprefix $(abspath $(ECO_SRC))/,$(sort $(wildcard rtl/top/*.sv)))

.PHONY: eco-mask-synth
eco-mask-synth: eco-mask-sources
	@sh flow/lib/stamp.sh $(ECO_SYNTH_RESULTS) 1 $(TOP_CONFIG) $(TOP_SDC) $(ECO_VERILOG) $(wildcard build/flow_tile/abstract/crd_tile*.lib)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
	  WORK_HOME=$(abspath $(ECO_SYNTH_WORK)) NUM_CORES=$(TOP_CORES) VERILOG_FILES="$(ECO_VERILOG)" \
	  DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth

# the ECO on release 1.2's routed top: the spare cells rewired, then only the
# changed nets routed with every other wire held, then the flow's final report
# and GDS on the result, as a variant of its own
ECO_WORK = $(ECO_DIR)/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/crd_top/mask
ECO_START ?= $(TOP_RESULTS)/6_final.odb
ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=mask

.PHONY: eco-mask-edit
eco-mask-edit:
	mkdir -p $(ECO_DIR)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/crd_top/eco_mask.tcl RUN_LOG_NAME_STEM=eco_mask_edit \
	  ECO_START=$(abspath $(ECO_START)) ECO_DIR=$(abspath $(ECO_DIR))

ECO_ROUTE_THREADS ?= $(TOP_CORES)
ECO_ROUTE_PASSES ?= 1 2 3 4 5 6 7 8

.PHONY: eco-mask-route eco-mask
eco-mask-route: eco-mask-edit
	mkdir -p $(ECO_RESULTS)
	rm -f $(addprefix $(ECO_DIR)/,rerouted_nets.txt repaired_nets.txt repair_spots.txt pass_input.def pass_target.odb)
	for pass in $(ECO_ROUTE_PASSES); do \
	  status=0; step=route; ECO_DIR=$(abspath $(ECO_DIR)) ECO_THREADS=$(ECO_ROUTE_THREADS) ECO_OUTPUT=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
	    $(OPENROAD) -python -no_splash -exit flow/crd_top/eco_mask_route.py > $(ECO_DIR)/route_$$pass.log 2>&1 || status=$$?; \
	  grep '^eco route' $(ECO_DIR)/route_$$pass.log; \
	  if [ $$status -eq 0 ]; then \
	    step=check; ECO_DIR=$(abspath $(ECO_DIR)) ECO_THREADS=$(ECO_ROUTE_THREADS) ECO_OUTPUT=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
	      $(OPENROAD) -no_splash -exit flow/crd_top/eco_mask_check.tcl > $(ECO_DIR)/check_$$pass.log 2>&1 || status=$$?; \
	    grep '^eco check' $(ECO_DIR)/check_$$pass.log; \
	  fi; \
	  test $$status -eq 3 || break; \
	done; \
	if [ $$status -eq 3 ] && [ $$step = check ]; then \
	  echo "eco-mask-route: the last pass's wires stand, with the violations against held wires that its check lists"; \
	  status=0; \
	fi; \
	test $$status -eq 0
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

# the final report writes the netlist, DEF and SPEF, and the GDS follows
eco-mask: eco-mask-route
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# layout picture of the ECO'd top with the used spares and the changed nets
.PHONY: eco-mask-image
eco-mask-image:
	IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_PNG=$(ECO_DIR)/crd_top_mask.png IMAGE_VIEW=mask \
	  IMAGE_USED_SPARES=$(ECO_DIR)/used_spares.txt IMAGE_CHANGED_NETS=$(ECO_DIR)/changed_nets.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/crd_top/image.tcl
