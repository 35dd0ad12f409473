# release 1.5: synthesis of the patched RTL, and equivalence of the changed netlist with it
# The patched sources are listed by the change's design.json. Paths in it are taken from the
# project's root, or else from the file's own folder.
METAL_DESIGN := build/metal/src/design.json
metal_rtl_files = $(shell python3 -c 'import json, os, sys; d = os.path.dirname(sys.argv[1]); \
	print(" ".join(f if os.path.exists(f) else os.path.join(d, f) for f in json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN))

.PHONY: metal-synth metal-equivalence metal-equivalence-frozen
metal-synth: build/metal/synth/mxu.v

build/metal/synth/mxu.v: private RTL_FILES = $(metal_rtl_files)
build/metal/synth/mxu.v: $(METAL_DESIGN) constraints/mxu_flow.sdc constraints/mxu_func.sdc tools/synth.tcl \
		build/tile/views/mxu_tile_ss.lib
	@rm -rf build/metal/synth && mkdir -p build/metal/synth
	@$(call synth_run,mxu,build/metal/synth,constraints/mxu_flow.sdc,mxu_tile,build/tile/views/mxu_tile_ss.lib)
	@grep FLOW-040 build/metal/synth/synth.log

# equivalence of the changed netlist with the patched RTL, and with the frozen RTL, where it must
# fail at st_error alone
# Run as tile-equivalence is, with the tile a black box compared at its pins. The strip's two
# chains end on scan_out[5:4], which the RTL ties low, so the whole scan_out bus leaves both sides.
METAL_EQ ?= build/metal/equivalence
METAL_SCAN_OUTS := scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
metal_equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
	for lib in $(SS_LIBS); do gunzip -cf $$lib > $(1)/in/$$(basename $${lib%.gz}); done && \
	{ gatesyn ref --top mxu --blackbox mxu_tile $(addprefix --lib $(1)/,$(EQ_LIBS)) --remove-port scan_out \
		-o $(1)/in/ref.v --findings $(1)/in/ref.findings $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }; } && \
	{ EQ_DB=build/metal/final/mxu.odb EQ_NET=$(1)/in/net.v EQ_REMOVE_PORTS="$(METAL_SCAN_OUTS)" \
		laypnr -exit tools/eqcheck_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }; } && \
	cp -r build/metal/synth/stages $(1)/in/stages && \
	cd $$(realpath $(1)) && EQ_REF=in/ref.v EQ_NET=in/net.v EQ_HINTS=in/stages \
		tclsh $(CURDIR)/tools/eqcheck_job.tcl job.yaml mxu mx_clk 1800 $(NUM_CORES) $(EQ_LIBS)

metal-equivalence: private RTL_FILES = $(metal_rtl_files)
metal-equivalence: build/metal/final/mxu.odb build/metal/synth/mxu.v
	@$(call metal_equivalence,$(METAL_EQ)/patched,$(RTL_FILES))
	@cd $$(realpath $(METAL_EQ)/patched) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

metal-equivalence-frozen: build/metal/final/mxu.odb build/metal/synth/mxu.v
	@$(call metal_equivalence,$(METAL_EQ)/frozen,$(RTL_FILES))
	@cd $$(realpath $(METAL_EQ)/frozen) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
		if [ $$status = 0 ]; then echo "the changed netlist proved equal to the frozen RTL"; exit 1; fi; \
		grep -q 'NOT-EQUIVALENT' run.log || { echo "no verdict of difference"; exit 1; }; \
		outputs=$$(sed -n 's/.*Found difference for PO: \([^ ]*\) .*/\1/p' run.log | sort -u | tr '\n' ' '); \
		echo "outputs that differ from the frozen RTL: $$outputs"; [ "$$outputs" = "st_error " ]
