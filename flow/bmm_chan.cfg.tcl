# Channel partition settings

set design bmm_chan

# sources
set rtl_files [list rtl/common/bmm_pkg.sv]
foreach file [lsort [glob rtl/common/*.sv rtl/chan/*.sv]] {
  if {$file ni $rtl_files} {
    lappend rtl_files $file
  }
}
set blackboxes {}

# timing
set sdc_file constraints/bmm_chan.sdc
set clock_period 941

# scan chains by clock
set scan_chains [dict create clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} ring_clk {16}]
set scan_chain_limit 512

# floorplan
# Utilization counts cells and taps, scan flops included, over the core less the SRAMs and halos.
set utilization 0.53
set aspect_ratio 2.5
set core_margin 0.540
set macro_halo 2.0
set macro_pin_clearance 10.0
set tap_distance 25

# west edges of the 256x64 pair and of the 256x32, as fractions of the core width
set pair_fraction 0.15
set single_fraction 0.62

# power grid
# The PHY strip holds the port registers, generators and checkers along the south edge.
set south_strip_height 16.2
set strap_pitch 5.4
set strip_strap_pitch 2.7

# placement
set repair_utilization 70
# Scan stitching places one buffer at each scan_out port.
set buffered_ports {scan_out*}
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M6

# no hardened blocks inside
set block_lefs {}
proc block_libraries {corner} {
  return {}
}

# clock tree
# LVT buffers, like the flops, keep the tree's insertion delay and its spread across corners small.
# SLVT buffers take about a fifth less delay a stage than LVT, and each
# picosecond of insertion costs a twentieth of a picosecond of OCV on either
# side of a PHY check.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_layers {M4 M5 M6}
# An SRAM clock pin takes its buffer from a register leaf within this distance, in um.
set sram_clock_reach 30
# An SRAM clocked later than this after the mean, in ps, moves one level up the tree.
set sram_clock_late 10

# repair margins after the tree, in ps
set setup_margin 5
# Hold is repaired with no margin. Flat timing once read hold inside the block
# some 5 ps worse than the block alone, while the block's constraints drove
# its clock pins from a BUFx4 and the top from an SLVT BUFx24 (8.6 ps of
# latency apart at FF); both now use the BUFx24.
set hold_margin 0

# ECO
# The ECO ends with a VT swap on the paths that miss the PHY budget of flat timing.
set swap_sdc constraints/bmm_chan.swap.sdc
# Flat timing reads the PHY inputs' hold 3.5 ps below this level's own check
# (design review C18), that is at about -15.5 ps instead of -12 ps. The ECO
# pads each PHY input endpoint to this hold slack at -12 ps, which holds it at
# -16 ps with 1 ps to spare.
set phy_input_hold_target 5

# global routing
set routing_adjustment 0.25
