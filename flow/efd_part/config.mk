export EFD_PART_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export EFD_SCRIPTS := $(abspath $(EFD_PART_FLOW)/../scripts)

export DESIGN_NAME = efd_part
export PLATFORM = asap7

# libraries: slow and fast corners, three threshold voltages, the bank macro
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# only flops with a scan twin; the platform sets this list itself, hence the override
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*

# floorplan: 2:1 outline at 53% utilization, core on the M4 track and row grid
export DIE_AREA = 0 0 157.68 78.84
export CORE_AREA = 2.16 2.16 155.52 76.68
export POST_FLOORPLAN_TCL = $(EFD_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(EFD_PART_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(EFD_PART_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PIN_STRIP = 2.0
export ENQ_BAND_ROWS = 12

# power grid: width, spacing, pitch and offset of the strap pairs
export PDN_TCL = $(EFD_PART_FLOW)/pdn.tcl
export PDN_M5_STRAPS = 0.12 0.072 1.35 0.3
export PDN_M6_STRAPS = 0.288 0.096 5.4 0.513

# routing: the top owns M7 and above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# the router's own settings, sourced before global placement and global route
export ROUTER_SETTINGS_TCL ?= $(abspath $(EFD_PART_FLOW)/../../tools/router_settings.tcl)

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(EFD_PART_FLOW)/router.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(EFD_PART_FLOW)/global_place.tcl

# clock tree: the macros' clock pins hang on the register tree, and timing is repaired only
# once the constraints have been read again against the built tree
export PRE_CTS_TCL = $(EFD_PART_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(EFD_PART_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export EFD_PART_SDC ?= $(abspath $(EFD_PART_FLOW)/../../sdc/efd_part.sdc)

# repair, at the slow corner for setup and at both for hold
export SETUP_SLACK_MARGIN = 0

# Before routing, hold is repaired only where it misses: a margin just under zero also stops the repair from
# padding paths that already pass. The ECO on extracted wires then adds a small margin to the clock's hold
# uncertainty, since the flow's final hold has come within 1 ps of sign-off's, which already holds 8 ps of
# uncertainty.
export HOLD_SLACK_MARGIN = -0.5
export ECO_HOLD_MARGIN = 3

# global route
export PRE_GLOBAL_ROUTE_TCL = $(EFD_PART_FLOW)/global_route.tcl

# detailed route: M5 beside the macro pins is closed while it runs
export PRE_DETAIL_ROUTE_TCL = $(EFD_PART_FLOW)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(EFD_PART_FLOW)/detail_route_done.tcl

# final report, on the extracted wires of each corner
export POST_FINAL_REPORT_TCL = $(EFD_PART_FLOW)/final_report.tcl
