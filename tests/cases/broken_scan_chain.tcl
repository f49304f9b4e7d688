# ============================================================================
# broken_scan_chain.tcl  Bad stitching: a flop shifting from another chain
# ============================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# The flop a given count back from a scan_out port, past the buffers and the
# lockup latch on the way
proc flop_back {chain count} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_out\[$chain\] has fewer than $count flops behind it"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      if {[incr count -1] == 0} {
        return $driver
      }
      set net [[$driver findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set net [[$driver findITerm D] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

# Halfway along chain 3, the scan input moves to the output of the flop
# before the halfway point of chain 5. Chain 3 then starts at scan_in[5]
# with a length that still looks right, its first half is on no chain and
# the first half of chain 5 is on two.
set flop   [flop_back 3 451]
set source [flop_back 5 452]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]

puts "case: [$flop getName] on scan_out\[3\] shifts from [$source getName] on scan_out\[5\]"
write_db $::env(OUTPUT_DB)
