FLAT_LEVELS := otdr_tone otdr_combiner otdr_top
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_INPUT ?= build/signoff
FLAT_OUTPUT ?= build/flat
FLAT_CLOCKS ?= propagated
FLAT_JOBS ?= 4
FLAT_SUMMARY ?= runs/flat_timing.rst
BUS_ODB ?= build/otdr_top/8_eco.odb
FLAT_ECO_SUMMARY ?= build/flat/eco/flat_timing.rst
FLAT_PLACED_SUMMARY ?= build/flat/placed/flat_timing.rst
FLAT_STA := sta -no_init -no_splash -exit
FLAT_OPENROAD := openroad -no_init -no_splash -exit
FLAT_MAKE := $(MAKE) -f $(firstword $(MAKEFILE_LIST))

.PHONY: flat-timing flat-timing-eco flat-timing-placed flat-timing-refuses bus-layers bus-layers-refuses flat-sessions

# flat timing of the routed levels
# The inputs are those that the sign-off runs of the three levels export. The four
# sessions, one mode at one corner each, run side by side unless FLAT_JOBS says otherwise.
# A session that misses still writes its figures, so the summary is written before the
# target fails.
flat-timing: bus-layers
	$(FLAT_MAKE) -k -j$(FLAT_JOBS) flat-sessions; sessions=$$?; \
	tclsh scripts/flat_summary.tcl $(FLAT_OUTPUT) $(FLAT_SUMMARY) $(FLAT_OUTPUT)/bus_layers.tsv && test $$sessions = 0

flat-sessions: $(addprefix flat-session-,$(FLAT_SESSIONS))

flat-session-%:
	mkdir -p $(FLAT_OUTPUT)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) FLAT_INPUT=$(FLAT_INPUT) \
	  FLAT_OUTPUT=$(FLAT_OUTPUT) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUTPUT)/$*.log 2>&1 || { tail -5 $(FLAT_OUTPUT)/$*.log; exit 1; }

bus-layers:
	mkdir -p $(FLAT_OUTPUT)
	BUS_ODB=$(BUS_ODB) BUS_OUTPUT=$(FLAT_OUTPUT)/bus_layers.tsv \
	  $(FLAT_OPENROAD) scripts/bus_layers.tcl > $(FLAT_OUTPUT)/bus_layers.log 2>&1 || { tail -5 $(FLAT_OUTPUT)/bus_layers.log; exit 1; }

# flat timing of the flow's own routed levels
# Each level's final netlist and extraction are staged as a sign-off run exports them. The
# kit has one set of RC rules, so one SPEF serves both corners.
flat-timing-eco:
	rm -rf build/flat/eco/input
	for level in $(FLAT_LEVELS); do \
	  for file in 8_eco.v 8_eco.spef; do \
	    test -s build/$$level/$$file || { echo "missing build/$$level/$$file"; exit 1; }; \
	  done; \
	  mkdir -p build/flat/eco/input/$$level/layout build/flat/eco/input/$$level/parasitics; \
	  ln -s $(abspath build/$$level/8_eco.v) build/flat/eco/input/$$level/layout/final.v; \
	  ln -s $(abspath build/$$level/8_eco.spef) build/flat/eco/input/$$level/parasitics/SS.spef; \
	  ln -s $(abspath build/$$level/8_eco.spef) build/flat/eco/input/$$level/parasitics/FF.spef; \
	  echo "routed build/$$level/8_eco.v and 8_eco.spef, $$(date -u -r build/$$level/8_eco.spef '+%Y-%m-%d %H:%M UTC')" \
	    > build/flat/eco/input/$$level/source.txt; \
	done
	$(FLAT_MAKE) bus-layers FLAT_OUTPUT=build/flat/eco/timing
	$(FLAT_MAKE) -k -j$(FLAT_JOBS) flat-sessions FLAT_INPUT=build/flat/eco/input FLAT_OUTPUT=build/flat/eco/timing FLAT_CLOCKS=propagated; \
	sessions=$$?; \
	tclsh scripts/flat_summary.tcl build/flat/eco/timing $(FLAT_ECO_SUMMARY) build/flat/eco/timing/bus_layers.tsv && test $$sessions = 0

# flat timing of the placed levels
# The placed databases, as they stand, give netlists and estimated parasitics in the same
# layout. No tree is built yet, so the clocks stay ideal.
flat-timing-placed:
	mkdir -p build/flat/placed
	for level in $(FLAT_LEVELS); do \
	  LEVEL=$$level FLAT_INPUT=build/flat/placed $(FLAT_OPENROAD) scripts/flat_placed_views.tcl \
	    > build/flat/placed/$$level.views.log 2>&1 || { tail -5 build/flat/placed/$$level.views.log; exit 1; }; \
	done
	$(FLAT_MAKE) -k -j$(FLAT_JOBS) flat-sessions FLAT_INPUT=build/flat/placed FLAT_OUTPUT=build/flat/placed/timing FLAT_CLOCKS=ideal; \
	sessions=$$?; \
	tclsh scripts/flat_summary.tcl build/flat/placed/timing $(FLAT_PLACED_SUMMARY) && test $$sessions = 0

# The flat timing must refuse a combiner SPEF that stops after its first thousand nets,
# constraints whose exception names hierarchical pins as endpoints, output delays on
# tx_trigger that no path meets (1.4 ns for setup and -1.4 ns for hold), adc_marker without
# an input delay, and the SE pin of one tone clock gate held at 1 in shift mode.
flat-timing-refuses:
	rm -rf build/flat/refuses
	for level in $(FLAT_LEVELS); do \
	  mkdir -p build/flat/refuses/input/$$level/layout build/flat/refuses/input/$$level/parasitics; \
	  ln -s $(abspath $(FLAT_INPUT))/$$level/layout/final.v build/flat/refuses/input/$$level/layout/; \
	  ln -s $(abspath $(FLAT_INPUT))/$$level/parasitics/FF.spef build/flat/refuses/input/$$level/parasitics/; \
	  for record in report.json source.txt; do \
	    if [ -f $(FLAT_INPUT)/$$level/$$record ]; then ln -s $(abspath $(FLAT_INPUT))/$$level/$$record build/flat/refuses/input/$$level/; fi; \
	  done; \
	done
	for level in otdr_tone otdr_top; do \
	  ln -s $(abspath $(FLAT_INPUT))/$$level/parasitics/SS.spef build/flat/refuses/input/$$level/parasitics/; \
	done
	awk '/^\*D_NET/ { if (++nets > 1000) exit } { print }' $(FLAT_INPUT)/otdr_combiner/parasitics/SS.spef \
	  > build/flat/refuses/input/otdr_combiner/parasitics/SS.spef
	if MODE=func CORNER=SS FLAT_INPUT=build/flat/refuses/input FLAT_OUTPUT=build/flat/refuses \
	  $(FLAT_STA) scripts/flat_timing.tcl > build/flat/refuses/func_SS.log 2>&1; then \
	  echo "flat timing passed with most of the combiner's parasitics missing"; exit 1; \
	fi
	grep "loaded drivers lack parasitics" build/flat/refuses/func_SS.log
	sed 's/-setup -through \[get_pins {u_tone\*\/scan_in/-setup -to [get_pins {u_tone*\/scan_in/' \
	  constraints/otdr_top.func.sdc > build/flat/refuses/endpoint.sdc
	grep -q -- '-setup -to \[get_pins {u_tone\*/scan_in' build/flat/refuses/endpoint.sdc
	if MODE=func CORNER=SS FLAT_INPUT=$(FLAT_INPUT) FLAT_OUTPUT=build/flat/refuses/endpoint \
	  FLAT_SDC=build/flat/refuses/endpoint.sdc $(FLAT_STA) scripts/flat_timing.tcl > build/flat/refuses/endpoint.log 2>&1; then \
	  echo "flat timing passed with an exception on hierarchical endpoints that it drops"; exit 1; \
	fi
	grep "was dropped in the flat design" build/flat/refuses/endpoint.log
	{ cat constraints/otdr_top.func.sdc; \
	  echo 'set_output_delay {*}$$trigger_clock -max 1400 [get_ports tx_trigger]'; \
	  echo 'set_output_delay {*}$$trigger_clock -min -1400 [get_ports tx_trigger]'; } > build/flat/refuses/miss.sdc
	if MODE=func CORNER=SS FLAT_INPUT=$(FLAT_INPUT) FLAT_OUTPUT=build/flat/refuses/miss \
	  FLAT_SDC=build/flat/refuses/miss.sdc $(FLAT_STA) scripts/flat_timing.tcl > build/flat/refuses/miss.log 2>&1; then \
	  echo "flat timing passed a setup and a hold miss at tx_trigger"; exit 1; \
	fi
	grep -E "setup slack -[0-9.]+ ps at tx_trigger" build/flat/refuses/miss.log
	grep -E "hold slack -[0-9.]+ ps at tx_trigger" build/flat/refuses/miss.log
	sed 's/adc_y\[\*\] adc_marker}/adc_y[*]}/' constraints/otdr_top.func.sdc > build/flat/refuses/unset.sdc
	! grep -q 'adc_marker' build/flat/refuses/unset.sdc
	if MODE=func CORNER=SS FLAT_INPUT=$(FLAT_INPUT) FLAT_OUTPUT=build/flat/refuses/unset \
	  FLAT_SDC=build/flat/refuses/unset.sdc $(FLAT_STA) scripts/flat_timing.tcl > build/flat/refuses/unset.log 2>&1; then \
	  echo "flat timing passed an input without an input delay"; exit 1; \
	fi
	grep "check_setup found 1 unexpected lines, such as '  adc_marker'" build/flat/refuses/unset.log
	{ cat constraints/otdr_top.shift.sdc; \
	  echo 'set_case_analysis 1 [get_pins -of_objects [lindex [get_cells -filter "ref_name =~ ICG*" u_tone0/*] 0] -filter "name == SE"]'; \
	} > build/flat/refuses/held_gate.sdc
	if MODE=shift CORNER=FF FLAT_INPUT=$(FLAT_INPUT) FLAT_OUTPUT=build/flat/refuses/held_gate \
	  FLAT_SDC=build/flat/refuses/held_gate.sdc $(FLAT_STA) scripts/flat_timing.tcl > build/flat/refuses/held_gate.log 2>&1; then \
	  echo "flat timing passed a tone clock gate whose SE is held at 1 in shift mode"; exit 1; \
	fi
	grep "register clock pins receive a clock without both edges" build/flat/refuses/held_gate.log

# The bus check must refuse a copy of the top in which a partition output drives a partition input.
bus-layers-refuses:
	mkdir -p build/flat/refuses_bus
	BUS_ODB=$(BUS_ODB) PLANTED_ODB=build/flat/refuses_bus/feedthrough.odb \
	  $(FLAT_OPENROAD) scripts/plant_feedthrough.tcl > build/flat/refuses_bus/plant.log 2>&1 || { tail -5 build/flat/refuses_bus/plant.log; exit 1; }
	if BUS_ODB=build/flat/refuses_bus/feedthrough.odb BUS_OUTPUT=build/flat/refuses_bus/bus_layers.tsv \
	  $(FLAT_OPENROAD) scripts/bus_layers.tcl > build/flat/refuses_bus/bus_layers.log 2>&1; then \
	  echo "bus check passed a partition output wired to a partition input"; exit 1; \
	fi
	grep "partition pins wired straight to partition pins" build/flat/refuses_bus/bus_layers.log
