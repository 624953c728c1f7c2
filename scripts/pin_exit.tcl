# ============================================================================
# pin_exit.tcl    Route test of a turned SRAM's pin edges
# ============================================================================

# One SRAM macro in one orientation, alone on a die with the flow's tracks:
# the signal pins of its east and west edges are tied to met3 ports 30 um
# beyond each edge and routed on met1 to met4 with six router passes, as in
# the route repair. The router's markers are counted per edge.
#
# Environment: MASTER, ORIENT, XMOD and YMOD (the macro's lower-left corner
# modulo the met4 pitch of 0.92 um and the met3 pitch of 0.68 um, both from
# the die origin as in the block), TAG (name of the marker report), OUT
# (folder). Prints one RESULT line. Run by scripts/pin_exit.sh.
set xmod $::env(XMOD)
set ymod $::env(YMOD)
set mname $::env(MASTER)
set orient $::env(ORIENT)
set tag $::env(TAG)
set out $::env(OUT)
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/sram/$mname.lef
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
$block setDefUnits 1000
set master [$db findMaster $mname]
set inst [odb::dbInst_create $block $master u_sram]
$inst setOrient $orient
set x0 [expr {40*920 + int(round($xmod * 1000))}]
set y0 [expr {30*680 + int(round($ymod * 1000))}]
$inst setLocation $x0 $y0
$inst setPlacementStatus FIRM
set bb [$inst getBBox]
set W [expr {[$bb xMax] + 40*920}]
set H [expr {[$bb yMax] + 30*680}]
$block setDieArea [odb::new_Rect 0 0 $W $H]
set n 0
set sides [dict create east 0 west 0]
foreach it [$inst getITerms] {
  set mt [$it getMTerm]
  if {[$mt getSigType] ne "SIGNAL"} continue
  set box [$it getBBox]
  if {[$box xMax] == [$bb xMax]} {
    set side east
  } elseif {[$box xMin] == [$bb xMin]} {
    set side west
  } else {
    continue
  }
  dict incr sides $side
  set net [odb::dbNet_create $block n_$n]
  $it connect $net
  set bt [odb::dbBTerm_create $net p_$n]
  $bt setIoType INPUT
  set bp [odb::dbBPin_create $bt]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set cy [expr {($cy / 680) * 680 + 340}]
  if {$side eq "east"} {
    odb::dbBox_create $bp [$tech findLayer met3] [expr {$W - 400}] [expr {$cy - 150}] $W [expr {$cy + 150}]
  } else {
    odb::dbBox_create $bp [$tech findLayer met3] 0 [expr {$cy - 150}] 400 [expr {$cy + 150}]
  }
  $bp setPlacementStatus FIRM
  incr n
}
make_tracks
set_routing_layers -signal met1-met4
global_route -allow_congestion
detailed_route -droute_end_iter 5 -output_drc $out/drc_$tag.rpt -verbose 0
# Markers by side of the macro
set east 0; set west 0
set mid [expr {([$bb xMin] + [$bb xMax]) / 2000.0}]
set f [open $out/drc_$tag.rpt]
foreach line [split [read $f] \n] {
  if {[regexp {bbox = \(([\d.]+),} $line -> x]} {
    if {$x > $mid} {incr east} else {incr west}
  }
}
close $f
puts [format "RESULT %s %s xmod %.2f ymod %.2f xmin %.3f xmax %.3f pins E %d W %d violations %d east %d west %d" $mname $orient $xmod $ymod \
  [expr {[$bb xMin]/1000.0}] [expr {[$bb xMax]/1000.0}] [dict get $sides east] [dict get $sides west] [drt::detailed_route_num_drvs] $east $west]
