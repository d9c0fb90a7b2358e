# Scan-out paths to themselves. The functional constraints leave the scan_out ports' setup out,
# and the scan check proves that every net past a chain's last QN net loads only the next buffer
# or inverter of the path, or the port. A repair may split the QN net's loads and put a functional
# load behind a buffer that also feeds the path (the top's global-route repair did so on
# scan_out[17], load_slew6564). Each such buffer or inverter gets a twin on the same input net,
# placed on it, that takes the functional loads; walked from the port towards the flop, so that a
# twin's own input, where it is a path net, is split in its turn. Returns the number of twins.
proc keep_scan_out_paths {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set twins 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    set net [$bterm getNet]
    # the load that the path expects on each net, nearest the port first
    set expected $bterm
    for {set step 0} {$net ne "NULL" && $step < 256} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {![regexp {^(BUFx\w+|HB\dxp67|INVx\w+)_ASAP7_75t_(R|L|SL)$} $name]} break
      set foreign {}
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver || $iterm eq $expected} continue
        if {[$iterm isOutputSignal]} continue
        lappend foreign $iterm
      }
      set input [[$inst findITerm A] getNet]
      if {[llength $foreign]} {
        set twin [odb::dbInst_create $block $master scan_out_twin_$twins]
        set twin_net [odb::dbNet_create $block scan_out_twin_net_$twins]
        lassign [$inst getLocation] x y
        $twin setLocation $x $y
        $twin setOrient [$inst getOrient]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect $input
        [$twin findITerm Y] connect $twin_net
        foreach iterm $foreign {
          $iterm disconnect
          $iterm connect $twin_net
        }
        puts "scan-out path [$bterm getName]: [$net getName] from [$inst getName] also fed\
          [llength $foreign] functional pins, now on [$twin getName]"
        incr twins
      }
      set expected [$inst findITerm A]
      set net $input
    }
  }
  return $twins
}
