# Routing helpers shared by the partitions

source flow/common/cts.tcl

# Detailed routing starts only from a global route without overflow, which
# global_route itself stops on, and with setup nearly met, since the router
# gains little and the repair on extracted wires can close only a small miss
proc check_global_route {setup_limit} {
  set setup [worst_slack -max -scene ss]
  if {$setup < -$setup_limit} {
    error [format "global route: setup %.1f ps at SS, more than %.1f ps short; not starting detailed routing" \
      $setup $setup_limit]
  }
}

proc extraction_rules {} {
  return $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Markers in a report of the router's checker
proc drc_count {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  if {!$count && [file size $report]} {
    error "router report $report holds no marker that can be read"
  }
  return $count
}
