# scan shift through every chain of the routed netlists, in the simulator and in Verilator
SCAN_BUILD ?= build/scan
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_NETLISTS ?= build/top/final/mxu.v build/tile/final/mxu_tile.v
SCAN_CELLS := $(VERIFY_BUILD)/cells/models.f
SCAN_THREADS ?= 4

.PHONY: scan-shift scan-shift-poppy scan-shift-verilator scan-shift-broken

# chain lengths and inversions counted in the netlists, as the bench's plusargs
# The netlists are taken as tile-final and top-final left them and are no prerequisites, because
# make would otherwise rebuild the layout whenever one of its stages is newer.
scan_count = for netlist in $(SCAN_NETLISTS); do \
	  test -f $$netlist || { echo "SCAN-SHIFT FAIL: $$netlist is missing: make tile-final top-final"; exit 1; }; \
	done; \
	mkdir -p $(SCAN_BUILD); rm -f $(SCAN_BUILD)/counted.txt; \
	tclsh tests/scan/chains.tcl $(SCAN_NETLISTS) $(SCAN_BUILD)/counted.txt > $(SCAN_BUILD)/counted.log 2>&1; status=$$?; \
	cat $(SCAN_BUILD)/counted.log; [ $$status = 0 ] || { echo "SCAN-SHIFT FAIL: the chains could not be counted"; exit 1; }

# a run passes with exit status 0 and its pass line as the last line
scan_verdict = status=$$?; last=$$(grep -v -e '^$$' -e '^- ' $(1) | tail -1); grep -E '^chain [0-9]' $(1); \
	case "$$last" in "SCAN-SHIFT PASS"*) [ $$status = 0 ] && { echo "$$last"; true; } ;; *) false ;; esac \
	|| { grep -m12 -E 'SCAN-SHIFT|rror' $(1) || tail -6 $(1); echo "exit status $$status"; false; }

scan_poppy = poppy sim --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --top scan_shift_tb \
	-nospecify -f $(SCAN_CELLS) rtl/mxu_pkg.sv $(1) $(SCAN_BENCH) $$(cat $(SCAN_BUILD)/counted.txt) > $(2) 2>&1

scan-shift-poppy: $(SCAN_CELLS) $(SCAN_BENCH) tests/scan/chains.tcl
	@$(scan_count)
	@echo "scan shift, four states:"
	@$(call scan_poppy,$(SCAN_NETLISTS),$(SCAN_BUILD)/poppy.log); $(call scan_verdict,$(SCAN_BUILD)/poppy.log)

# With the zero-delay models, Verilator let some flip-flops take their neighbour's new output at the
# same clock edge, and the row chains came out 190 flip-flops short and strip chain 4 came out 11
# short. Its copy of the flip-flop and latch models gives every output a delay of 10 ps, so that
# each edge has reached every clock branch before any chain data moves.
SCAN_VERILATOR_CELLS := $(SCAN_BUILD)/cells/models.f

$(SCAN_VERILATOR_CELLS): $(SCAN_CELLS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@for model in $$(sed 's/^-v //' $<); do \
	  copy=$(@D)/$$(basename $$model); \
	  case $$copy in *_SEQ_*) sed -E 's/^(\s*)buf \((QN?),/\1buf #0.01 (\2,/' $$model > $$copy ;; *) cp $$model $$copy ;; esac; \
	  echo "-v $$copy" >> $@.part; \
	done
	@test "$$(grep -c 'buf #0.01' $(@D)/*_SEQ_*.v | awk -F: '{ sum += $$2 } END { print sum }')" -gt 0 \
	  || { echo "no flip-flop output found in the sequential models"; exit 1; }
	@mv $@.part $@

# Verilator starts every flip-flop at a random value, so there the delay is found from the data
# alone and no unknown can be seen. It is built again when a netlist or the bench is newer.
SCAN_VERILATOR := $(SCAN_BUILD)/verilator/Vscan_shift_tb

scan-shift-verilator: $(SCAN_VERILATOR_CELLS) $(SCAN_BENCH) tests/scan/chains.tcl
	@$(scan_count)
	@if [ ! -x $(SCAN_VERILATOR) ] || [ -n "$$(find $(SCAN_NETLISTS) $(SCAN_BENCH) $(SCAN_VERILATOR_CELLS) -newer $(SCAN_VERILATOR))" ]; then \
	  echo "building the netlists in Verilator"; mkdir -p $(dir $(SCAN_VERILATOR)); \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SCAN_THREADS) \
	    --x-initial unique --x-assign unique --top-module scan_shift_tb --Mdir $(dir $(SCAN_VERILATOR)) \
	    -f $(SCAN_VERILATOR_CELLS) rtl/mxu_pkg.sv $(SCAN_NETLISTS) $(SCAN_BENCH) \
	    > $(SCAN_BUILD)/verilator.build.log 2>&1 || { grep -m20 '%Error' $(SCAN_BUILD)/verilator.build.log; exit 1; }; \
	fi
	@echo "scan shift, Verilator:"
	@$(SCAN_VERILATOR) +verilator+rand+reset+2 +verilator+seed+7 $$(cat $(SCAN_BUILD)/counted.txt) \
	  > $(SCAN_BUILD)/verilator.log 2>&1; $(call scan_verdict,$(SCAN_BUILD)/verilator.log)

# The Verilator build takes 20 to 60 minutes and its run about 35, so it stands apart.
scan-shift: scan-shift-poppy

# the check itself, on a copy of the top with one chain link cut and two scan inputs swapped, with
# the lengths counted in the good netlists: the simulation must fail on chains 0, 2 and 3, and the
# count must fail
SCAN_BROKEN := $(SCAN_BUILD)/broken

scan-shift-broken: $(SCAN_CELLS) $(SCAN_BENCH) tests/scan/chains.tcl tests/scan/break_netlist.tcl
	@$(scan_count)
	@tclsh tests/scan/break_netlist.tcl build/top/final/mxu.v $(SCAN_BROKEN)/mxu.v
	@if ($(call scan_poppy,$(SCAN_BROKEN)/mxu.v build/tile/final/mxu_tile.v,$(SCAN_BROKEN)/poppy.log); \
	  $(call scan_verdict,$(SCAN_BROKEN)/poppy.log)); then \
	  echo "the scan shift check passed on the broken copy"; false; \
	else echo "the scan shift check failed on the broken copy, as it must"; fi
	@if tclsh tests/scan/chains.tcl $(SCAN_BROKEN)/mxu.v build/tile/final/mxu_tile.v $(SCAN_BROKEN)/counted.txt \
	  > $(SCAN_BROKEN)/counted.log 2>&1; then cat $(SCAN_BROKEN)/counted.log; echo "the chain count passed on the broken copy"; false; \
	else grep -m1 "^chain " $(SCAN_BROKEN)/counted.log; echo "the chain count failed on the broken copy, as it must"; fi
