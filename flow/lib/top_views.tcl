# Hardened partitions at the top: their abstract and timing views

# The views come from each partition's own build. PARTITION_VIEWS points
# elsewhere while a partition is not built yet.
set ::partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build"}]

proc partition_lef {partition} {
  return $::partition_views/$partition/$partition.lef
}

proc partition_lib {partition corner} {
  return $::partition_views/$partition/${partition}_$corner.lib
}

# The partition's mean clock arrival at its registers, from its clock_latency.txt, in ps
proc partition_clock_latency {partition corner} {
  set file [file dirname [partition_lef $partition]]/clock_latency.txt
  set handle [open $file]
  set latency ""
  foreach line [split [read $handle] \n] {
    regexp "^\\s*$corner\\s+(\[-\\d.\]+)" $line -> latency
  }
  close $handle
  if {$latency eq ""} {
    error "$file gives no $corner-corner latency"
  }
  return $latency
}

proc read_top_physical {vts macros partitions} {
  read_physical $vts $macros
  foreach partition $partitions {
    read_lef [partition_lef $partition]
  }
}

proc read_top_corners {vts macros partitions} {
  read_corners $vts $macros
  foreach corner {slow fast} {
    foreach partition $partitions {
      read_liberty -corner $corner [partition_lib $partition $corner]
    }
  }
}

proc load_top_stage {stage} {
  read_top_corners $::place_vts $::macros $::partitions
  read_db $::build/$stage.odb
  read_mode $::flow_mode
}
