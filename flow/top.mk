PARTITIONS := otdr_tone otdr_combiner

.PHONY: synth-otdr_top floorplan-otdr_top pdn-otdr_top \
  place-otdr_top gds-otdr_top image-otdr_top image-routed-otdr_top image-routed-otdr_combiner check-floorplan-otdr_top

# partition views
# Each view is written in a session of its own, so no corner leaks into another's model.
views-%: eco-%
	$(STAGE) $* views

# top synthesis
# The partitions enter the top's netlist as black boxes, with ports read from their RTL.
PARTITION_RTL := rtl/otdr_tone.sv rtl/tone_*.sv rtl/otdr_combiner.sv rtl/combiner_*.sv \
  rtl/sram_256x128.sv rtl/sram_256x32.sv rtl/clock_gate.sv
LIBERTY_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM

build/otdr_top/partitions.v: $(wildcard $(PARTITION_RTL))
	mkdir -p build/otdr_top
	yosys -q -p "read_liberty -lib $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_liberty -lib $(LIBERTY_DIR)/fakeram_256x128.lib; \
	  read_liberty -lib $(LIBERTY_DIR)/fakeram7_256x32.lib; \
	  read_slang --top otdr_tone --top otdr_combiner $(PARTITION_RTL); \
	  blackbox otdr_tone otdr_combiner; \
	  select =otdr_tone =otdr_combiner; \
	  write_verilog -blackboxes -selected $@"

synth-otdr_top: build/otdr_top/partitions.v
	$(STAGE) otdr_top synth

# top floorplan, power grid and placement
floorplan-otdr_top: synth-otdr_top $(addprefix views-,$(PARTITIONS))
	$(STAGE) otdr_top floorplan

pdn-otdr_top: floorplan-otdr_top
	$(STAGE) otdr_top pdn

place-otdr_top: pdn-otdr_top
	$(STAGE) otdr_top place

gds-otdr_top: eco-otdr_top $(addprefix gds-,$(PARTITIONS))
	$(STAGE) otdr_top gds

image-otdr_top: place-otdr_top
	cp build/otdr_top/5_dpl.png doc/images/otdr_top_placed.png

image-routed-otdr_combiner: eco-otdr_combiner
	LEVEL=otdr_combiner SETTINGS=flow/settings/otdr_combiner.mk QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=220 \
	  openroad -no_init -no_splash -exit flow/routed_image.tcl > build/otdr_combiner/logs/routed_image.log 2>&1
	cp build/otdr_combiner/8_eco.png doc/images/otdr_combiner_routed.png

image-routed-otdr_top: eco-otdr_top
	LEVEL=otdr_top SETTINGS=flow/settings/otdr_top.mk QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/routed_image.tcl > build/otdr_top/logs/routed_image.log 2>&1
	cp build/otdr_top/8_eco.png doc/images/otdr_top_routed.png

check-floorplan-otdr_top: place-otdr_top
	LEVEL=otdr_top SETTINGS=flow/settings/otdr_top.mk ODB=build/otdr_top/5_dpl.odb \
	  $(OPENROAD) scripts/check_floorplan_otdr_top.tcl

# bump array as sign-off power sources
power-sources: pdn-otdr_top
	cp build/otdr_top/3_pdn.bumps.toml signoff/otdr_top.power.toml
