# release 1.1 ECO: synthesis of the patched RTL and equivalence of the ECO netlist
# The patched sources are listed by the ECO's design.json. Paths in it are taken from the
# project's root, or else from the file's own folder.
ECO_SRC ?= build/eco/src
ECO_DESIGN := $(ECO_SRC)/design.json
eco_rtl_files = $(shell python3 -c 'import json, os, sys; d = os.path.dirname(sys.argv[1]); \
	print(" ".join(f if os.path.exists(f) else os.path.join(d, f) for f in json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

build/eco/synth/mxu.v: RTL_FILES = $(eco_rtl_files)
build/eco/synth/mxu.v: $(ECO_DESIGN) constraints/mxu_flow.sdc constraints/mxu_func.sdc tools/synth.tcl \
		build/tile/views/mxu_tile_ss.lib
	@rm -rf build/eco/synth && mkdir -p build/eco/synth
	@$(call synth_run,mxu,build/eco/synth,constraints/mxu_flow.sdc,mxu_tile,build/tile/views/mxu_tile_ss.lib)
	@grep FLOW-040 build/eco/synth/synth.log

# equivalence of the ECO netlist with the patched RTL
# Run as tile-equivalence is, with the tile a black box compared at its pins. The strip's two
# chains end on scan_out[5:4], which the RTL ties low, so the whole scan_out bus leaves both sides.
ECO_EQ ?= build/eco/equivalence
ECO_SCAN_OUTS := scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]

.PHONY: eco-equivalence
eco-equivalence: RTL_FILES = $(eco_rtl_files)
eco-equivalence: build/eco/final/mxu.odb build/eco/synth/mxu.v
	@rm -rf $(ECO_EQ) && mkdir -p $(ECO_EQ)/in
	@for lib in $(SS_LIBS); do gunzip -cf $$lib > $(ECO_EQ)/in/$$(basename $${lib%.gz}); done
	@gatesyn ref --top mxu --blackbox mxu_tile $(addprefix --lib $(ECO_EQ)/,$(EQ_LIBS)) --remove-port scan_out \
		-o $(ECO_EQ)/in/ref.v --findings $(ECO_EQ)/in/ref.findings $(RTL_FILES) > $(ECO_EQ)/ref.log 2>&1 \
		|| { tail -20 $(ECO_EQ)/ref.log; exit 1; }
	@EQ_DB=build/eco/final/mxu.odb EQ_NET=$(ECO_EQ)/in/net.v EQ_REMOVE_PORTS="$(ECO_SCAN_OUTS)" \
		laypnr -exit tools/eqcheck_netlist.tcl > $(ECO_EQ)/netlist.log 2>&1 || { tail -20 $(ECO_EQ)/netlist.log; exit 1; }
	@cp -r build/eco/synth/stages $(ECO_EQ)/in/stages
	@cd $$(realpath $(ECO_EQ)) && EQ_REF=in/ref.v EQ_NET=in/net.v EQ_HINTS=in/stages \
		tclsh $(CURDIR)/tools/eqcheck_job.tcl job.yaml mxu mx_clk 1800 $(NUM_CORES) $(EQ_LIBS)
	@cd $$(realpath $(ECO_EQ)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
