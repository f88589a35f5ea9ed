# A placed level with one scan chain broken at its last flop, either left open (BREAK=open) or
# wired past the flop before it (BREAK=skip), so that the chain is one flop short
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set chain $::env(CHAIN)

set channel [open $::env(SCAN_REPORT)]
set report [read $channel]
close $channel
if {![regexp -line "^chain $chain: .* to (\\S+)\$" $report -> last_name]} {
  error "chain $chain is not in $::env(SCAN_REPORT)"
}
set last [$block findInst $last_name]
if {$last eq "NULL"} {
  error "no instance $last_name"
}
set scan_input [$last findITerm SI]

if {$::env(BREAK) eq "open"} {
  $scan_input disconnect
  puts "left SI of $last_name open"
} else {
  # The flop before, behind any buffers that repair put on the scan net
  set net [$scan_input getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "the scan net of $last_name has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set skipped [[$inst findITerm SI] getNet]
  $scan_input disconnect
  $scan_input connect $skipped
  puts "wired SI of $last_name past [$inst getName]"
}

write_db $::env(BAD_ODB)
