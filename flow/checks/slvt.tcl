# SLVT share check

source [file dirname [info script]]/../settings.tcl
set stage [env_or CHECK_STAGE final]
set report_file [env_or CHECK_REPORT $reports_dir/slvt_check.txt]
load_stage $stage -def
set block [ord::get_db_block]

# Count cells by threshold voltage
# Taps, fill and decaps are left out: they carry no logic. Spare cells, named spare*, are counted apart,
# since they carry none until a fix takes them. The flavour is the master name's suffix.
set counts [dict create L 0 R 0 SL 0]
set spare_counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set unknown {}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  if {[string match spare* [$inst getName]]} {
    dict incr spare_counts $flavour
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# Judge the share of SLVT cells
set total [::tcl::mathop::+ {*}[dict values $counts]]
set total_area [::tcl::mathop::+ {*}[dict values $areas]]
check_item "cells counted" [expr {$total > 0 && [llength $unknown] == 0}] "$total cells; of no known flavour: [lsort -unique $unknown]"
puts [format "spare cells: %d, left out of the share; LVT %d, RVT %d, SLVT %d" \
  [::tcl::mathop::+ {*}[dict values $spare_counts]] [dict get $spare_counts L] [dict get $spare_counts R] [dict get $spare_counts SL]]
if {$total > 0} {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set area_share [expr {100.0 * [dict get $areas SL] / $total_area}]
  check_item "SLVT share" [expr {$share <= $slvt_share_limit}] \
    [format "%.1f%% of cells (%d of %d; area %.1f%%), limit %.0f%%; LVT %d, RVT %d" $share [dict get $counts SL] $total \
      $area_share $slvt_share_limit [dict get $counts L] [dict get $counts R]]
}
check_end "SLVT check" $report_file
