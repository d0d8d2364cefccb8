# Top settings

set design bmm_top

# sources; the partition is a hardened block
set rtl_files [list rtl/common/bmm_pkg.sv]
foreach file [lsort [glob rtl/common/*.sv rtl/chan/*.sv rtl/top/*.sv]] {
  if {$file ni $rtl_files} {
    lappend rtl_files $file
  }
}
set blackboxes {bmm_chan}

# timing
set sdc_file constraints/bmm_top.sdc
set clock_period 941

# scan chains of the top's own flops; the partitions' chains reach their ports in the RTL
set scan_chains [dict create clk {136 137 138 139 140 141 142} ring_clk {143}]
set scan_chain_limit 512

# partition views from its own build
set block_dir build/bmm_chan/views
set block_lefs [list $block_dir/bmm_chan.lef]
proc block_libraries {corner} {
  global block_dir
  return [list $block_dir/bmm_chan_$corner.lib]
}

# floorplan
set core_margin 0.540
set side_margin 5.0
set band_rows 8
set channel_width 10.0
set strip_height 12.15
set macro_halo 0.0
set tap_distance 25

# pictures: the whole die and its west end with partition 0
set detail_area {0 0 200 80}

# placement
# The repair limit counts the partitions as cells, and they fill three quarters of the core.
set repair_utilization 95

# The netlist places one buffer at each PHY port, over its partition pin, and
# scan stitching one at each of the top's own scan_out ports.
set buffered_ports {phy_* {scan_out\[13[6-9]\]} {scan_out\[14[0-3]\]}}
set place_density 0.60

# Global placement holds the agent registers below above the partition pin
# that each agent's sch_start drives, 6 um into the strip and so above the
# gcell rows of the clock trunk's M6 runs (the lowest 4.3 um): the grant
# register and slice flag beside the window count that the grant check reads,
# the registers that the scheduler reads (eligible, refused, slice_end),
# which it registers again before any logic, so that the long wire between
# the two lies between registers, and the active flag that most of them
# read. Left free, the placer put agent 7's grant logic 410 um from its
# window count (setup -72 ps after repair, top run 13); with only grant_q and
# slice_open held, eligible stood by the scheduler, 600 um from the logic
# that feeds it, and missed setup by 71 ps in the ECO (top run 14). With
# all six held 1.5 um into the strip, among the trunk's rows, the trunk
# stage from clk_trunk_12 to partition 4 took 190 ps at FF after global
# routing's repair, and the PHY inputs of u_chan4 missed hold by 114 ps
# (top run 15).
set anchored_agent_registers {grant_q slice_open eligible refused slice_end active}
set anchor_rise 6.0
proc placement_anchors {} {
  global anchored_agent_registers anchor_rise
  set block [ord::get_db_block]
  set anchors {}
  for {set agent 0} {$agent < 8} {incr agent} {
    set prefix "gen_agent\\\[$agent\\\].u_agent"
    set start [$block findInst $prefix.sch_start]
    if {$start eq "NULL"} {
      error "placement_anchors: no sch_start register in agent $agent"
    }
    # the partition pin on its output net, or one cell further on
    set pin NULL
    set nets [list [[$start findITerm QN] getNet]]
    for {set depth 0} {$depth < 2 && $pin eq "NULL"} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            set pin $iterm
          } elseif {$inst ne $start && [$iterm isInputSignal]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    if {$pin eq "NULL"} {
      error "placement_anchors: sch_start of agent $agent reaches no partition pin"
    }
    set box [$pin getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [expr {[ord::dbu_to_microns [$box yMax]] + $anchor_rise}]
    foreach register $anchored_agent_registers {
      lappend anchors $prefix.$register $x $y
    }
  }
  return $anchors
}
set min_routing_layer M2
set max_routing_layer M7

# clock tree below the trunks
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_layers {M4 M5 M6 M7}
# largest leaf cluster, in um
set clock_cluster_diameter 25

# repair margins after the tree, in ps
set setup_margin 5
set hold_margin 6
# hold buffers as a share of the cells, in percent
set hold_buffer_percent 40

# global routing
set routing_adjustment 0.25
