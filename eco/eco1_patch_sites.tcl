# Sites of the patch's inputs and changed pins in a database, which is only read
read_db $::env(PATCH_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sites [open $::env(PATCH_SITES_OUT) w]

set die [$block getDieArea]
puts $sites [format "die\t\t\t\t%.2f\t%.2f\t%.2f\t%.2f" [expr {[$die xMin] / double($units)}] \
  [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]

# Each line: role, patch port, instance as the database names it, and for a moved pin its name
set requests [open $::env(PATCH_SITES) r]
while { [gets $requests line] >= 0 } {
  lassign [split $line "\t"] role port name pin
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts $sites "$role\t$port\t$name\tmissing"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set line [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $role $port $name [[$inst getMaster] getName] $x $y]
  if { $pin ne "" } {
    set iterm [$inst findITerm $pin]
    set net "NULL"
    if { $iterm ne "NULL" } {
      set net [$iterm getNet]
    }
    append line "\t" [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]

    # Scan data pins behind a flop output, which must stay on the flop when its loads move
    if { $net ne "NULL" && [$iterm isOutputSignal] } {
      set scan {}
      set nets [list $net]
      while { [llength $nets] } {
        set nets [lassign $nets current]
        foreach load [$current getITerms] {
          if { [$load isOutputSignal] } {
            continue
          }
          set master [[$load getInst] getMaster]
          if { [string match "sg13g2_buf_*" [$master getName]] } {
            lappend nets [[[$load getInst] findITerm X] getNet]
          } elseif { [[$load getMTerm] getName] eq "SCD" } {
            lappend scan "[[$load getInst] getName]/SCD"
          }
        }
      }
      append line "\t" [join $scan " "]
    }
  }
  puts $sites $line
}
close $requests
close $sites
