source $::env(FLOW_DIR)/lib.tcl

# Scan-out port buffers
# Each scan_out port is driven through a buffer after its scan_mode gate (lib.tcl,
# scan_out_gate). A placement from before that buffer was kept from remove_buffers has none
# (run T8); any that is missing is added here, beside the gate, and kept from later repair.
set added_port_buffers 0
foreach port [ports_matching scan_out*] {
  set bterm [[block] findBTerm $port]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 772 "$port has no driver"
  }
  set gate [$driver getInst]
  if {[string match BUF* [[$gate getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${name}_buffer"]
  set gated_net [odb::dbNet_create [block] "${name}_gated"]
  $driver disconnect
  $driver connect $gated_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added_port_buffers
}
utl::info FLW 773 "Scan-out port buffers added: $added_port_buffers"

# Scan enable and scan mode
# Placement reads scan_en as held low, so it reaches its 18,000 loads unbuffered, which stops
# the global router (GRT-0229). The flow's constraints leave it free from the clock tree on,
# and it is buffered here, ahead of the first global route. scan_mode stays held low in the
# flow's constraints, and the repair leaves a constant net alone: on run T7 it reached the
# root muxes, the partitions and the 20 scan-out gates unbuffered (2.57 ns of slew at SS). It
# is freed for this repair and held again after it.
# The repair aims 20% inside the slew and capacitance limits: run T8, repaired to the limits on
# placement estimates, routed with up to 364 ps of slew against 320 ps on long enable and data
# nets.
# The scan-out port buffers are dont_touch against buffer removal, and a repair stops with
# RSZ-3006 where it would buffer the net in front of one (make signoff from a clean checkout at
# commit b52e91a, scan_out_19_gated). They are free through this repair and the stage's own
# repairs after global routing, where the functional constraints hold their gates constant, and
# route_post.tcl holds them again.
set port_buffers {}
foreach inst [[block] getInsts] {
  if {[string match {scan_out*_buffer} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend port_buffers $inst
  }
}
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -verbose -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
utl::info FLW 774 "Scan-out port buffers free until global routing is done: [llength $port_buffers]"

# Hold repair, second round
# The tree step's repair left the PCS inputs up to 54 ps short of hold at FF (run T7), each
# with setup to spare at SS, and its last passes were still gaining. The delay cells are
# freed again, since the stage reads the platform's list afresh.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_buffer_percent 40 -verbose
detailed_placement
source $::env(FLOW_DIR)/global_connect.tcl

# Clock nets without their non-default rule
# The tree gives its root nets double spacing. In the congested edge channels the global router
# then dropped that rule one net for every ten rounds, about seven minutes each, so every clock
# net routes at the default spacing from the start. The core_clk trunk (clock_trunk.tcl) runs
# along the band's spine, clear of those channels, and keeps its rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 770 "Non-default rule taken off $ndr_nets clock nets"

# Layer adjustments
# The RAMs block M1 to M4, so the band's east-west traffic crosses the RAM columns on M6 and
# squeezes through the gaps between them on M4. With the stock 25% held back on every layer,
# global routing left about 170 overflows there (scratch run after the edge-strip fix). With 10%
# on M4 and 5% on M6, run N2's top (25eb55b) left 39 overflows of one track, 19 on M4 and 20 on M6,
# all in the 8 um gap between frame FIFO 5's and frame FIFO 1's first RAMs (x 118 to 127 um, at
# their pin edge), and the flow's incremental route after repair_design stopped on them
# (GRT-0232). M4 now holds back 5% and M6 nothing.
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.0

# Clock gate pin cuts
# The router sees the technology LEF's 18 nm cut spacing only. On run M2 it placed a V1 on a clock
# gate's CLK pin one M2 track from one of the cell's own V1 cuts and 4 nm aside, 18.4 nm corner to
# corner, which the sign-off deck's V1.S.2 rejects at 23 nm; run M3's layout has one more such cut
# (flow/sqm_top/pin_cuts.py). Each clock gate master gets a V1 obstruction 5 nm larger than each of
# its pin cuts on every side, so that no router cut can land 18 nm beside one and less than 17.5 nm
# along it. The pins keep their M2 bars, where the router reaches them from M3.
set tech [[ord::get_db] getTech]
set v1 [$tech findLayer V1]
set grow [expr {round(0.005 * [[block] getDbUnitsPerMicron])}]
set masters {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] && [lsearch -exact $masters $master] < 0} {
    lappend masters $master
  }
}
foreach master $masters {
  set cuts 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $v1} {
          odb::dbBox_create $master $v1 [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
          incr cuts
        }
      }
    }
  }
  utl::info FLW 777 "[$master getName]: $cuts pin cuts given V1 obstructions [expr {$grow / double([[block] getDbUnitsPerMicron]) * 1000}] nm wider"
}
