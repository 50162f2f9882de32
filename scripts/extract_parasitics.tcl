foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# NET NAMES
# A net may carry the name of a port that it does not reach, such as the one between the last lockup
# latch and its output buffer. The netlist writer gives it "net_" and the name with every other
# character turned into "_", so the parasitics must use that name too.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    set plain net_[regsub -all {[^A-Za-z0-9_]} [$port getName] _]
    puts "net [$port getName] renamed $plain"
    $net rename $plain
  }
}

# EXTRACTION
# The platform's rules are nominal. The slow corner gets their capacitance raised and the fast
# corner lowered by the same share, and resistance stays as extracted, as in sign-off's own files.
extract_parasitics -ext_model_file $::env(RCX_RULES)

# WHOLE NETS
# The extractor orders each net's wires as the DEF lists them, into trees, before it builds the
# resistors. At a via on a point where collinear wires meet, it can leave a branch apart from its
# driver, and the timer would then read the net in pieces. Such nets are listed in SPLIT_NETS where
# it is set (the finish stage routes them again); otherwise the extraction stops on them.
set split {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set trees 0
  set reached {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      incr trees
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend reached [$decoder getITerm]
    }
  }
  set missed 0
  foreach iterm [$net getITerms] {
    if {$iterm ni $reached} {
      incr missed
    }
  }
  if {$trees > 1 || $missed > 0} {
    lappend split [$net getName]
  }
}
puts "wire order: [llength $split] nets in pieces [lrange $split 0 9]"
if {[info exists ::env(SPLIT_NETS)]} {
  set out [open $::env(SPLIT_NETS) w]
  puts -nonewline $out [join $split \n]
  close $out
  exit
}
if {[llength $split] > 0} {
  error "[llength $split] nets reach the extractor in pieces: [lrange $split 0 9]"
}

set high $::env(RC_MAX_SCALE)
adjust_rc -cc_factor $high -gndc_factor $high
write_spef $::env(SPEF_MAX)

# Each adjustment scales the extracted values, not the last adjusted ones.
set low $::env(RC_MIN_SCALE)
adjust_rc -cc_factor $low -gndc_factor $low
write_spef $::env(SPEF_MIN)
