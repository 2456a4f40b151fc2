# Print the clock path of a register, from its clock pin's net up to the port
# Usage: DB=<odb> PATTERN=<instance name glob> openroad -no_init -exit clock_path.tcl
# Each line gives a net, its pin count and its driver. Written for the trace
# of the clk_core skew in runs/clear_sets.rst.

read_db $::env(DB)
set block [ord::get_db_block]

proc climb {net} {
  for {set step 0} {$step < 20} {incr step} {
    set driver ""
    set count 0
    foreach iterm [$net getITerms] {
      incr count
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "  [$net getName] pins $count, driven by a port"
      return
    }
    set inst [$driver getInst]
    puts "  [$net getName] pins $count, driven by [$inst getName] [[$inst getMaster] getName]"
    # Follow the clock input of buffers, clock gates and the root mux's first input
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {A CLK A1}} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} return
    set net $next
  }
}

set found 0
foreach inst [$block getInsts] {
  if {[string match $::env(PATTERN) [$inst getName]]} {
    incr found
    puts [$inst getName]
    climb [[$inst findITerm CLK] getNet]
  }
}
if {$found == 0} {
  puts "clock_path FAIL: no instance matches $::env(PATTERN)"
  exit 1
}
