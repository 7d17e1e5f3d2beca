# ==========================================================================
# equivalence.mk: eqcheck of each level's last netlist
# ==========================================================================

# This file is read before the Makefile's own rules. Its names of the flow
# are expanded when a recipe runs, and the default goal is handed back.
equivalence_goal := $(.DEFAULT_GOAL)

.PHONY: equivalence equivalence-tile equivalence-top

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# A given netlist, else the last checkpoint, else the synthesized netlist
EQUIVALENCE_NETLIST_TILE ?=
EQUIVALENCE_NETLIST_TOP  ?=
equivalence_source        = $(firstword $(EQUIVALENCE_NETLIST_$(2)) $(addsuffix .odb,$(call last_stage,$(1))) $(wildcard $(1)/1_synth.v))

EQUIVALENCE_RTL_TILE     ?= $(TILE_RTL)
EQUIVALENCE_RTL_TOP      ?= $(TOP_RTL)

# The checker refuses a path through a symbolic link, so each folder is
# resolved before use
EQUIVALENCE_DIR_TILE     ?= $(TILE_DIR)/equivalence
EQUIVALENCE_DIR_TOP      ?= $(TOP_DIR)/equivalence

# Wall time cap of one check. Below about 1,750 s eqcheck leaves out the
# search that proves the tile, which then ends without an answer at the
# cap. With more it proves the tile in about a minute.
EQUIVALENCE_BUDGET       ?= 3600

# Kit libraries at the slow corner, and the cells without a function
equivalence_query         = $(shell echo 'source flow/common.tcl; puts [$(1)]' | tclsh)
equivalence_libs          = $(call equivalence_query,kit_libs SS $$vt_all)
equivalence_physical      = $(call equivalence_query,concat $$tap_cell $$fill_cells)

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

# $(call equivalence_run,LEVEL,KEY,TARGET,DESIGN,BOXES,CUTS)
# BOXES are kept as black boxes and compared at their pins. CUTS are RTL
# wrappers of one kit cell, boxed in the reference and in the netlist copy
# alike. The tile's hold gates are cut so, because every loop of the
# fabric runs through them and the checker opens no loop of logic.
# Scan mode is not proved: scan_en is held at 0, and the stitched scan
# outputs are taken off both designs.
define equivalence_run
	@source='$(call equivalence_source,$($(2)_DIR),$(2))'; \
	if [ -z "$$source" ] || [ ! -f "$$source" ]; then \
	  echo "equivalence-$(3): no netlist of $(1) to check"; exit 1; \
	fi; \
	rm -rf $(EQUIVALENCE_DIR_$(2)); \
	mkdir -p $(EQUIVALENCE_DIR_$(2))/inputs; \
	folder=$$(realpath $(EQUIVALENCE_DIR_$(2))); \
	echo "equivalence-$(3): $$source in $$folder"; \
	case "$$source" in \
	  *.odb) INPUT=$$source OUTPUT=$$folder/inputs/flow.v $(PNR) $$folder/netlist.log tools/equivalence.tcl > /dev/null \
	           || { tail -5 $$folder/netlist.log; exit 1; } ;; \
	  *)     cp $$source $$folder/inputs/flow.v || exit 1 ;; \
	esac; \
	gatesyn ref --top $(1) $(addprefix --lib ,$(equivalence_libs)) --threads $(THREADS) \
	  $(addprefix --blackbox ,$(5) $(6)) --remove-port scan_out \
	  --findings $$folder/inputs/reference.findings -o $$folder/inputs/reference.v \
	  $(EQUIVALENCE_RTL_$(2)) > $$folder/reference.log 2>&1 || { cat $$folder/reference.log; exit 1; }; \
	python3 tools/equivalence.py --top $(1) --design $(4) --netlist $$folder/inputs/flow.v --folder $$folder \
	  --sources $(EQUIVALENCE_RTL_$(2)) --cuts $(6) --drop-cells $(equivalence_physical) --drop-ports scan_out \
	  --constants scan_en=0 --liberty $(equivalence_libs) --threads $(THREADS) --budget $(EQUIVALENCE_BUDGET) || exit 1; \
	cd $$folder; \
	$(call timed,eqcheck) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	echo "equivalence-$(3): exit $$status, $$(tail -1 eqcheck.time)"; \
	exit $$status
endef

# Both levels run, whatever the first gives
equivalence:
	@status=0; \
	for level in tile top; do \
	  $(MAKE) --no-print-directory equivalence-$$level || status=1; \
	done; \
	exit $$status

equivalence-tile:
	$(call equivalence_run,$(TILE),TILE,tile,designs/$(TILE).json,,efpga_hold_gate)

equivalence-top:
	$(call equivalence_run,$(TOP),TOP,top,design.json,$(TILE),)

.DEFAULT_GOAL := $(equivalence_goal)
