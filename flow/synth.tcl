yosys -import
source [file join [file dirname [info script]] platform.tcl]

set top $::env(DESIGN)
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports $stage/tmp

# kit cells and macros as black boxes
set ss_libs [corner_libs ss]
foreach lib $ss_libs {
  read_liberty -lib $lib
}

# sources, one module for each instance
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach macro $macro_masters {
  lappend slang_args --blackboxed-module $macro
}
if {$::env(LAGS) ne ""} {
  lappend slang_args -G LAGS=$::env(LAGS)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
yosys proc

# Kept registers are split into single-bit flops that carry the attribute
# themselves, because opt_merge and wreduce otherwise fold the copies into one.
select -set kept a:keep w:* %i %ci1 t:\$dff t:\$adff %u %i
simplemap @kept
select -set kept a:keep w:* %i %ci1 t:\$_DFF_* %i
setattr -set keep 1 @kept

# Instances with identical contents share one module, so that each is mapped
# once. Leaves go first, and their parents become identical in later passes.
proc module_key {module} {
  set ids [dict create]
  set lines {}
  foreach line [lrange [split [tee -q -s result.string dump $module] \n] 1 end] {
    set words [split [string trim $line]]
    set first [lindex $words 0]
    if {$first in {module autoidx} || [string match "attribute \\src *" [string trim $line]]} {
      continue
    }
    set index 0
    foreach word $words {
      if {[string index $word 0] eq "\$" && !($first eq "cell" && $index == 1)} {
        if {![dict exists $ids $word]} {
          dict set ids $word "\$[dict size $ids]"
        }
        set word [dict get $ids $word]
      }
      lappend lines $word
      incr index
    }
    lappend lines \n
  }
  return [join $lines " "]
}
while 1 {
  set keep_module [dict create]
  set merged 0
  foreach line [lrange [split [string trim [tee -q -s result.string ls]] \n] 1 end] {
    set module [string trim $line]
    if {$module eq $top} {
      continue
    }
    set key [module_key $module]
    if {[dict exists $keep_module $key]} {
      chtype -map $module [dict get $keep_module $key]
      delete $module
      incr merged
    } else {
      dict set keep_module $key $module
    }
  }
  log "merged $merged identical modules"
  if {$merged == 0} {
    break
  }
}
hierarchy -top $top

# Generic synthesis, hierarchy kept. State machines keep the RTL's encoding
# (-nofsm): re-encoded one-hot, their registers had no partner in the RTL,
# and the sign-off comparison of registers with the RTL missed (run r09).
synth -top $top -noabc -booth -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops from the first threshold only
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
techmap -map $platform_dir/yoSys/cells_latch_$vt_primary.v
dfflibmap -liberty [lsearch -inline $ss_libs *SEQ_${vt_primary}VT*] {*}$dont_use_args
opt

# The mapper sees SLVT cells 20% larger than they are, so it takes them only
# where the delay pays for it and SLVT stays well below its share limit.
set map_libs {}
foreach lib $ss_libs {
  if {![string match *asap7sc7p5t_* $lib] || [string match *_SEQ_* $lib]} {
    continue
  }
  if {[string match *_SLVT_* $lib]} {
    set penalised $stage/tmp/[file rootname [file tail $lib]]
    set out [open $penalised w]
    foreach line [split [exec zcat $lib] \n] {
      if {[regexp {^(\s*area\s*:\s*)([0-9.]+)(.*)$} $line -> head value tail]} {
        set line $head[format %.6f [expr {$value * $::env(SLVT_MAP_PENALTY)}]]$tail
      }
      puts $out $line
    }
    close $out
    set lib $penalised
  }
  lappend map_libs -liberty $lib
}
set constr [open $stage/tmp/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$vt_primary"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $stage/tmp/abc.constr \
  {*}$map_libs {*}$dont_use_args
opt_clean -purge

# counts by module before the hierarchy is dissolved
set stat_libs {}
foreach lib $ss_libs {
  lappend stat_libs -liberty $lib
}
tee -q -o $reports/synth_modules.rpt stat {*}$stat_libs

# Flatten, then give anonymous cells their instance path as a prefix, so
# that placement finds each unit's cells by name.
flatten
yosys cd $top
set serial 0
foreach line [split [string trim [tee -q -s result.string select -list t:*]] \n] {
  set name [string range $line [expr {[string first / $line] + 1}] end]
  if {[regexp {^\$flatten\\(.*?)\.\$} $name -> path]} {
    set path [string map {\\ ""} $path]
    yosys rename $name "\\$path._[incr serial]_"
  }
}
yosys cd ..

# netlist
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$vt_primary A Y
tee -q -o $reports/synth_check.rpt check -mapped
check -assert -mapped
tee -q -o $reports/synth_stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $stage/$top.v

# cell counts
proc cell_names {args} {
  set names {}
  foreach line [split [string trim [tee -q -s result.string select -list {*}$args]] \n] {
    if {$line ne ""} {
      lappend names [string range $line [expr {[string first / $line] + 1}] end]
    }
  }
  return $names
}
set cells [cell_names $top/t:*]
set slvt [cell_names $top/t:*_SL]
set flops [cell_names $top/t:DFF* $top/t:SDF*]
set other_flops [cell_names $top/t:DFF* $top/t:SDF* %u $top/t:DFFHQN* %d]
set gates [cell_names $top/t:ICG*]
set macros {}
foreach macro $macro_masters {
  set macros [concat $macros [cell_names $top/t:$macro]]
}
set count_by_prefix [dict create]
foreach name $cells {
  set prefix [lindex [split $name .] 0]
  if {$prefix eq $name || [string index $name 0] eq "\$"} {
    set prefix "(top)"
  }
  dict incr count_by_prefix $prefix
}
set total [llength $cells]
set out [open $reports/synth_cells.rpt w]
puts $out [format "%-24s %8d" "cells" $total]
puts $out [format "%-24s %8d" "flops" [llength $flops]]
puts $out [format "%-24s %8d" "flops not DFFHQN" [llength $other_flops]]
puts $out [format "%-24s %8d" "clock gates" [llength $gates]]
puts $out [format "%-24s %8d" "macros" [llength $macros]]
puts $out [format "%-24s %8d  %.1f%%" "SLVT cells" [llength $slvt] [expr {100.0 * [llength $slvt] / $total}]]
puts $out ""
foreach prefix [lsort -dictionary [dict keys $count_by_prefix]] {
  puts $out [format "%-24s %8d" $prefix [dict get $count_by_prefix $prefix]]
}
close $out
