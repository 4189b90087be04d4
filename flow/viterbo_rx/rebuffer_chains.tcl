# Rebuffer chains taken out again

# The setup repair strings dozens of single-fanout rebuffer cells along side
# paths into the timing detector's loop filter, which then miss by more than
# before. Every rebuffer that drives only another rebuffer is removed.
# remove_buffers with an empty list would strip every buffer of the design,
# the clock tree too, so it runs only on names found.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *rebuffer* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      lappend chained [$inst getName] [[lindex $loads 0] getName]
    }
  }
}
set chained [lsort -unique $chained]
utl::info FLW 951 "removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
