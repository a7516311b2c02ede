export EFD_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export EFD_SCRIPTS := $(abspath $(EFD_TOP_FLOW)/../scripts)
PART_VIEWS ?= $(abspath $(EFD_TOP_FLOW)/../../build/efd_part/views)
PART_GDS ?= $(abspath $(EFD_TOP_FLOW)/../../build/efd_part/final.gds)

export DESIGN_NAME = efd_top
export PLATFORM = asap7

# libraries: slow and fast corners, three threshold voltages, the flow-state macro and the partition
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PART_VIEWS)/efd_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PART_VIEWS)/efd_part_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PART_VIEWS)/efd_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PART_VIEWS)/efd_part_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# no scan twin, no use: the platform's list is replaced, so the override is needed
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*

# floorplan: two columns of partitions on either side of the spine, mirrored on the left
# The die follows the partition's outline: across, two partitions, the spine and an edge for the track search;
# up, two partitions, the port strips at the die edges and the channel, plus a row for snapping. The channel is
# at most PARTITION_CHANNEL, less what puts the upper row on the grid of rows and M4 tracks.
# With the track search this spine width stands both columns 0.216 um in from the side edges and leaves a
# spine of 100.872 um.
export SPINE_WIDTH = 100.2
export PORT_STRIP = 6.48
export PARTITION_CHANNEL = 12.0
PART_OUTLINE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PART_VIEWS)/efd_part.lef 2>/dev/null)
DIE_SIZE := $(shell echo $(PART_OUTLINE) $(SPINE_WIDTH) $(PORT_STRIP) $(PARTITION_CHANNEL) | awk '{ \
  width = 2 * ($$1 + 0.54) + $$3; height = 2 * ($$2 + $$4) + $$5 + 0.27; \
  printf "%.3f %.3f", 0.054 * int(width / 0.054 + 0.999), 0.27 * int(height / 0.27 + 0.999) }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 0 0 $(DIE_SIZE)

# the pins follow the partitions' own, so the macro script places them as well
export MACRO_PLACEMENT_TCL = $(EFD_TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
# the macro placer would put soft blockages over the port strips beside the partitions
export MACRO_PLACE_HALO = 0 0
export MACRO_PIN_STRIP = 2.0

# flow-state macros: two rows of two facing pairs, bottom row this far above the die edge
export TABLE_BOTTOM = 19.44

# scan swap of the top's own flops; the tap, the reset synchronizers and the first stage of each
# synchronizer stay plain flops, and the bist status synchronizer runs on tck
export POST_FLOORPLAN_TCL = $(EFD_SCRIPTS)/scan_swap.tcl
export SCAN_EXCLUDE = u_tap.* u_sync_bist_status.* u_reset_sync_core.* u_reset_sync_axi.* u_sync_test_mode.meta* u_sync_bist_run.meta*

# power grid: width, spacing, pitch and offset of the strap pairs
export PDN_TCL = $(EFD_TOP_FLOW)/pdn.tcl
# The M3 straps are narrow, since the cells beneath them reach their pins by the M3 tracks beside them.
export PDN_M3_STRAPS = 0.09 0.072 2.7 0.3
export PDN_MACRO_M5_STRAPS = 0.12 0.072 2.7 1.0
export PDN_M6_STRAPS = 0.288 0.096 2.7 0.513
# Each partition's supply current enters its M6 pins at their centres, so the M7 pairs stand on either side
# of the partitions' centre lines, 0.04 and 0.69 um away in both columns.
export PDN_M7_STRAPS = 0.544 0.192 5.4 2.764
export PDN_M8_STRAPS = 2.0 1.0 6.0 1.0
export PDN_M9_STRAPS = 2.0 1.0 6.0 1.0

# routing: signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(EFD_TOP_FLOW)/fastroute.tcl

# placement: the update registers in a band at the centre, chains stitched after global placement
export PLACE_DENSITY = 0.55
# a site beside every cell leaves M2 room to reach the pins under the spine's M3 straps
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_DETAIL_PLACE_TCL = $(EFD_TOP_FLOW)/cell_padding.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export UPDATE_BAND_DENSITY = 0.4
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(EFD_TOP_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(EFD_TOP_FLOW)/scan_stitch.tcl

# enqueue bits over a partition stay on M7, for the repairs as for the router
export PRE_GLOBAL_PLACE_TCL = $(EFD_TOP_FLOW)/enqueue_routing.tcl
export PRE_RESIZE_TCL = $(EFD_TOP_FLOW)/enqueue_routing.tcl

# clock tree: the flow-state memories' clock pins hang on the register tree, the partitions are sinks with
# the insertion delay of their views, and timing is repaired only once the constraints have been read again
# against the built tree
# The tree is built of buffers alone, since the memory pins are hung on it by following its buffers.
export PRE_CTS_TCL = $(EFD_TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(EFD_TOP_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export EFD_TOP_SDC ?= $(abspath $(EFD_TOP_FLOW)/../../sdc/efd_top.sdc)

# The descriptor capture registers are clocked this many ps before the other registers at the slow corner,
# to save hold buffers on the descriptor inputs. Port registers must stay within 5% of the period (41.6 ps)
# of the mean at every corner, and the slow corner, with the longest latencies, comes nearest that bar.
# Sign-off's extracted latencies put the earliest of these registers 9.4 ps further ahead than the flow's
# placement estimate did (43.5 ps against 34.1 ps at 26 ps, with a branch trimmed 8.1 ps past the target), so
# the advance is 24 ps and no branch is trimmed past it: about 34 ps at sign-off, 8 ps inside the bar.
export DESCRIPTOR_CLOCK_ADVANCE = 24

# repair, at the slow corner for setup and at both for hold
export SETUP_SLACK_MARGIN = 0

# Before routing, hold is repaired only where it misses: a margin just under zero also stops the repair from
# padding paths that already pass. The ECO on extracted wires then adds the margin. Sign-off read the scan
# inputs' hold in shift mode 10 ps worse than the flow's ECO did (-5.8 ps against +4.6 ps), so the margin is
# 10 ps; elsewhere the flow's final hold has come within 1 ps of sign-off's.
export HOLD_SLACK_MARGIN = -0.5
export ECO_HOLD_MARGIN = 10

# the router's own settings, sourced before global placement and global route
export ROUTER_SETTINGS_TCL ?= $(abspath $(EFD_TOP_FLOW)/../../tools/router_settings.tcl)

# global route, with more rounds against the last few tracks of overflow
export PRE_GLOBAL_ROUTE_TCL = $(EFD_TOP_FLOW)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose

# detailed route: M5 beside the memory pins is closed while it runs
export PRE_DETAIL_ROUTE_TCL = $(EFD_TOP_FLOW)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(EFD_TOP_FLOW)/detail_route_done.tcl

# final: the partition's routed layout goes into the merged GDS, and the report reads each corner's wires
export ADDITIONAL_GDS = $(PART_GDS)
export PRE_FINAL_REPORT_TCL = $(EFD_TOP_FLOW)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(EFD_TOP_FLOW)/final_report.tcl
