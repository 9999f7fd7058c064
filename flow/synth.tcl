# ---------------------------------------------------------------------------
# synth.tcl    Synthesis to the kit's slow standard cells
# ---------------------------------------------------------------------------

yosys -import
package require json

set design  [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top     [dict get $design top]
set out_dir $::env(BUILD)/synth
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

read_liberty -lib $::env(SLOW_LIB)
foreach macro [dict get $design macros] {
  read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_$::env(SRAM_CORNER).lib
}

set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}

# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------

set include_args {}
foreach dir [dict get $design inc] {
  lappend include_args -I $dir
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top \
  {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top

# Units stay modules until mapping is done, so every cell inherits its
# unit's instance name (u_spatial...) when the netlist is flattened.
set units [tee -q -s result.string select -list-mod $top/c:* %M A:blackbox %d]
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}

# Modules of MAP_APART are mapped on their own and flattened into their
# unit afterwards, so that ABC cannot merge them with the logic around
# them. The store FIFO's ready select is one: merged, the late ready is
# folded back into the FIFO's decode.
set apart {}
foreach module [tee -q -s result.string select -list-mod *] {
  foreach pattern $::env(MAP_APART) {
    if {[string match $pattern $module]} {
      lappend apart $module
    }
  }
}
if {[llength $apart] != [llength $::env(MAP_APART)]} {
  error "MAP_APART ($::env(MAP_APART)) matched the modules {$apart}"
}
foreach module $apart {
  setattr -mod -set keep_hierarchy 1 $module
}
flatten

# Registers that drive a (* keep *) signal keep their own cell, or
# opt_merge would fold duplicated copies back into one.
yosys proc -noopt
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff,\$adff,\$dffe,\$adffe,\$sdff,\$sdffe,\$aldff\[Q\] c:* %i

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# The divider's stage array stays word by word and state registers keep
# their binary codes, so that the netlist's registers pair with the RTL's
# in the equivalence checks.
memory -nowiden histogram*
synth -top $top -nofsm -run begin:fine
synth -top $top -nofsm -run fine:check -noabc
opt -purge

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use
opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD)"
close $constraints

set abc_script {}
if {$::env(ABC_SCRIPT) ne ""} {
  set abc_script [list -script $::env(ABC_SCRIPT)]
}
abc {*}$abc_script -liberty $::env(SLOW_LIB) {*}$dont_use -constr $out_dir/abc.constr
opt_clean -purge

# ---------------------------------------------------------------------------
# Flatten
# ---------------------------------------------------------------------------

# Unit instance names, for the report
set unit_names {}
foreach unit $units {
  foreach cell [tee -q -s result.string select -list $top/t:$unit] {
    lappend unit_names [lindex [split $cell /] end]
  }
}
# Each unit gets one tie cell of each kind here, and the floorplan shares
# its loads out to ties of eight. The top keeps a tie for each scan_out
# bit, because the chain stitching removes that tie with its net.
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO) {*}$units
hilomap -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO) $top

# ABC and hilomap give private names, which flatten would strip of the unit
# prefix, so every private name becomes public first. The design is sorted
# ahead of the numbering, because the order of connections after ABC
# changes from run to run and gave each build other names and another
# placement.
sort
yosys rename -enumerate
setattr -mod -unset keep_hierarchy {*}$units {*}$apart
flatten
splitnets
opt_clean -purge

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/stat.txt stat -liberty $::env(SLOW_LIB)

# Cells and area by unit, from the instance name prefix
proc cell_count {selection} {
  regexp {([0-9]+) objects} [tee -q -s result.string select -count {*}$selection] -> count
  return $count
}

proc cell_area {selection} {
  set summary [tee -q -s result.string stat -liberty $::env(SLOW_LIB) {*}$selection]
  regexp {Chip area[^:]*:\s*([0-9.]+)} $summary -> area
  return $area
}

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-16s %8s %8s %12s %12s" unit cells ties "without ties" area_um2]
set rest_cells [cell_count $top/c:*]
set rest_ties  [cell_count $top/t:sg13g2_tie*]
set rest_area  [cell_area $top/c:*]
foreach name [lsort $unit_names] {
  set cells [cell_count $top/c:$name.*]
  set ties  [cell_count "$top/c:$name.* $top/t:sg13g2_tie* %i"]
  set area  [cell_area $top/c:$name.*]
  puts $report [format "%-16s %8d %8d %12d %12.1f" $name $cells $ties [expr {$cells - $ties}] $area]
  set rest_cells [expr {$rest_cells - $cells}]
  set rest_ties  [expr {$rest_ties - $ties}]
  set rest_area  [expr {$rest_area - $area}]
}
puts $report [format "%-16s %8d %8d %12d %12.1f" (top) $rest_cells $rest_ties \
  [expr {$rest_cells - $rest_ties}] $rest_area]
set total_cells [cell_count $top/c:*]
set total_ties  [cell_count $top/t:sg13g2_tie*]
puts $report [format "%-16s %8d %8d %12d %12.1f" total $total_cells $total_ties \
  [expr {$total_cells - $total_ties}] [cell_area $top/c:*]]
close $report

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
