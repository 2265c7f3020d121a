# evpn_engine settings for the ORFS flow on ASAP7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = evpn_engine
export DESIGN_NICKNAME = evpn_engine
export PLATFORM = asap7

# Sources
# design.json lists the RTL, the package first. Without it we take the package and then every other file in rtl/.
DESIGN_JSON := $(PROJECT_DIR)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
  RTL_FILES := rtl/evpn_pkg.sv $(filter-out rtl/evpn_pkg.sv,$(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
endif
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export MAC_WAYS ?= 5
export VERILOG_TOP_PARAMS = MAC_WAYS $(MAC_WAYS)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Macros
SENSOR_VIEWS ?= $(PROJECT_DIR)/views
export SENSOR_LEF = $(SENSOR_VIEWS)/tv_sensor.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SENSOR_LEF)
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(RAM_LIBS) $(SENSOR_VIEWS)/tv_sensor_ss.lib

# Synthesis
# The first Vt gives the flops and the clock buffers. SLVT is held to a quarter of the cells by scripts/check_floorplan.tcl.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
# FSM extraction stays off, so that the engine's unreset decision registers keep the encoding that sign-off's RTL
# comparison pairs them by.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export SYNTH_HIER_SEPARATOR = .

# Corners for repair
# The SRAMs have one typical view, used at both corners with the SDC's doubled derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(SENSOR_VIEWS)/tv_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(SENSOR_VIEWS)/tv_sensor_ff.lib

# Floorplan
# Outline at 53% utilization. Up to four MAC ways the SRAM regions are five columns wide, and the fifth way needs a
# sixth column on each side. At five ways the height comes from the cell area measured after global routing (f07).
ifeq ($(MAC_WAYS),5)
  export DIE_AREA = 0 0 418 375
  export CORE_AREA = 1.08 1.08 416.92 373.92
else
  export DIE_AREA = 0 0 370 360
  export CORE_AREA = 1.08 1.08 368.92 358.92
endif
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/sensor_supply.tcl


# Placement
# At 0.62 the logic packed into the middle of the band (f11), which has no M7 over it, and it drew 26 mW there.
# Spread wider, the same current reaches the band's M6 straps over more of their length.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place.tcl

# Clock tree
# Timing repair waits until the SDC has been read again against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# Output port buffers at their pins (flow/port_buffers_at_pins.tcl), on by default since run f20 signed them off: a
# buffer that placement left 71 to 148 um from its output pin made the Liberty views' clock-to-output miss that wire
# (release 1.0, up to -17.1 ps at SS). OUTPUT_BUFFERS_AT_PINS=0 gives release 1.0's clock tree hooks.
OUTPUT_BUFFERS_AT_PINS ?= 1
ifeq ($(OUTPUT_BUFFERS_AT_PINS),1)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare_pins.tcl
endif
# Trials only (make scan-order-trial, make shift-hold-trial): the signed-off flow sets neither SCAN_LEAF_ORDER nor
# SHIFT_HOLD_MARGIN.
ifeq ($(SCAN_LEAF_ORDER),1)
export POST_CTS_TCL = $(FLOW_DIR)/trial_post_cts.tcl
endif
ifneq ($(SHIFT_HOLD_MARGIN),)
export SHIFT_HOLD_MARGIN
export POST_CTS_TCL = $(FLOW_DIR)/trial_shift_hold_cts.tcl
endif
export SKIP_CTS_REPAIR_TIMING = 1
# The SRAM clock buffers form the macro tree. Clustered over up to 333 um, a leaf buffer landed on the SRAM columns,
# out of the legalizer's reach, so macro clusters stay within 20 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 4 -macro_clustering_max_diameter 20
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc

# Global route
# Repair after global routing runs in the hook, which first lifts cells off the SRAM columns.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt.tcl
ifneq ($(SHIFT_HOLD_MARGIN),)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/trial_shift_hold_grt.tcl
endif

# Routing layers
# M8 and M9 carry power only, and the middle third of M7 is kept for chip buses.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export HOLD_SLACK_MARGIN = 15

# Setup repair aims 30 ps above zero. In f13 global route left +3.9 ps and the routed block read -26.0 ps at sign-off
# (u_update_engine.decided_way[1] to mac_eng_write_data[576]): detailed route took about 30 ps from that path.
export SETUP_SLACK_MARGIN = 30

# Repair against estimated wires left 64 pins up to 14% over the 320 ps slew limit once f08 was extracted. At a 20%
# margin, f11 still had 10 pins up to 387 ps, on 150 um nets that the router laid on M2 and M3 at about 31 ohm/um,
# with a third more capacitance than estimated. The estimate there was at least 1.5 times short, so repair_design
# aims 35% below the limit.
export SLEW_MARGIN = 35

# Final stage
# The SRAMs and the sensor are delivered without layout. Sign-off measures the supply drop, so the flow's own
# analysis, which stops at the resistance-free M8 and M9 (PSM-0021), is left out.
export GDS_ALLOW_EMPTY = fakeram.*|tv_sensor
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS ?= 0

# Targets held by scripts/check_floorplan.tcl
export UTILIZATION_TARGET = 53
export UTILIZATION_TOLERANCE = 5
