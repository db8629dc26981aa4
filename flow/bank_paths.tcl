source flow/backend.tcl
source flow/route_parasitics.tcl
set ::clock_tree_built 1

# One session reads the global-route database on the stage's own estimate, the other the
# routed database that the ECO starts from, on its extraction with sign-off's rules.
if {$::env(BANK_PATHS) eq "estimate"} {
  load_checkpoint $backend_dir/global_route.odb
  set_route_parasitics
  estimate_parasitics -global_routing
} elseif {$::env(BANK_PATHS) eq "extracted"} {
  load_extracted $backend_dir/eco/start.odb $backend_dir/eco/start
} else {
  error "BANK_PATHS must be estimate or extracted"
}

# SLACK AT EVERY BANK INPUT
# Setup at slow in func, one line a pin, clock pins left out.
set out [open $::env(BANK_PATHS_OUT) w]
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} continue
    puts $out [format "%s/%s %.4f" [$inst getName] [[$iterm getMTerm] getName] $slack]
    incr pins
  }
}
close $out
puts "bank paths: $pins bank input pins written to $::env(BANK_PATHS_OUT)"
