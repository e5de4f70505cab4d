# MAC PORT BUFFERS
# Each MAC pin sits straight above the partition pin that it feeds, and the
# partition buffers its own pins. The top's port buffers, 1,320 cells, filled
# the strip above the partitions, and their detours there spilled over the
# partitions, where the top has only vertical M7 (R18). The four rx_ready
# outputs keep theirs, so that no port meets a partition's pin unbuffered
# (the electrical check's port buffers, R24).
set mac_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^rx_(valid|sop|eop|empty|error|data|timestamp)} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend mac_buffers [$inst getName]
    }
  }
}
if {[llength $mac_buffers] == 0} {
  utl::error FLW 19 "no MAC port buffers found"
}
remove_buffers {*}$mac_buffers
utl::info FLW 18 "[llength $mac_buffers] MAC port buffers removed"
