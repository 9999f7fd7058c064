# ---------------------------------------------------------------------------
# equiv_prep.tcl    Gold and gate models and miter of one unit
# ---------------------------------------------------------------------------

package require json

set unit    $::env(EQUIV_UNIT)
set top     $::env(EQUIV_TOP)
set work    $::env(EQUIV_WORK)
set sram    $::env(EQUIV_SRAM)
set clock   $::env(EQUIV_CLOCK)
set delay   $::env(EQUIV_DELAY)
set exclude $::env(EQUIV_EXCLUDED)
if {$sram ni {cut model}} {
  error "unknown SRAM treatment $sram"
}
if {$clock ni {gated enable}} {
  error "unknown clock treatment $clock"
}
if {$unit eq $top && ($sram ne "cut" || $clock ne "gated")} {
  error "the top $top is proved with SRAM cut and clock gated"
}
set models [lsort [glob -nocomplain formal/sg13g2_*.sv formal/sram_*.sv formal/RM_IHPSG13_*.sv]]
if {$clock eq "enable"} {
  set models [lsort [concat [lsearch -all -inline -not -glob $models formal/sg13g2_*] \
                            [glob formal/enable/sg13g2_*.sv]]]
}

# ---------------------------------------------------------------------------
# Gated clocks as load enables
# ---------------------------------------------------------------------------

# With clock=enable every gated clock net carries its load condition (see
# formal/enable/sg13g2_slgcp_1.sv). Each flop moves to the common input
# step_clock and loads while its clock net is set, so the proof runs on one
# clock. This assumes, as the clock gating checks of sign-off do, that every
# gate enable settles before the rising edge of the root clock.
proc clock_enables {unit stem} {
  yosys add -input step_clock 1 $unit
  yosys write_rtlil $stem.clocked.il
  set channel [open $stem.clocked.il r]
  set text [split [read $channel] "\n"]
  close $channel

  # Gate outputs and the nets that clock them or a flop
  set gated  {}
  set clocks {}
  set source {}
  set cell   {}
  set inputs {}
  foreach line $text {
    regexp {^  attribute \\src "([^"]*)"$} $line -> source
    if {[regexp {^  wire .*input \d+ (\S+)$} $line -> net]} {
      dict set inputs $net 1
    }
    if {[string match "  wire *" $line]} {
      set source {}
    } elseif {[regexp {^  cell (\S+) (\S+)$} $line -> type cell]} {
      set model [string match */enable/sg13g2_slgcp_1.sv:* $source]
    } elseif {$cell ne "" && $model && $type eq {$and} && [regexp {^    connect \\Y (.+)$} $line -> net]} {
      dict set gated $net 1
    } elseif {$cell ne "" && $model && $type eq {$and} && [regexp {^    connect \\A (.+)$} $line -> net]} {
      dict set clocks $net $cell
    } elseif {$cell ne "" && [regexp {^    connect \\CLK (.+)$} $line -> net]} {
      dict set clocks $net $cell
    } elseif {$line eq "  end"} {
      set cell   {}
      set source {}
    }
  }

  # A clock that is neither the one clock input nor a gate output would be
  # taken as a level, not an edge
  set roots {}
  dict for {net cell} $clocks {
    if {[dict exists $gated $net]} {
      continue
    }
    if {![dict exists $inputs $net] || ![regexp {^\\(clk|\S*_clk)$} $net]} {
      error "clock=enable: $cell is clocked by $net, which no clock gate drives"
    }
    dict set roots $net 1
  }
  if {[dict size $roots] != 1} {
    error "clock=enable: [dict size $roots] clock inputs, one expected"
  }

  set edited {}
  set cell   {}
  set moved  0
  foreach line $text {
    if {[regexp {^  cell (\S+) (\S+)$} $line -> type cell]} {
      switch -- $type {
        {$dff}   {set line "  cell \$dffe $cell"}
        {$adff}  {set line "  cell \$adffe $cell"}
        {$aldff} {set line "  cell \$aldffe $cell"}
      }
    } elseif {$cell ne "" && [regexp {^    parameter \\CLK_POLARITY (\S+)$} $line -> polarity]} {
      if {$polarity ni {1 1'1}} {
        error "clock=enable: $cell is clocked on the falling edge"
      }
    } elseif {$cell ne "" && [regexp {^    connect \\CLK (.+)$} $line -> net]} {
      if {$type ni {$dff $adff $aldff}} {
        error "clock=enable: $cell of type $type has a clock"
      }
      lappend edited "    parameter \\EN_POLARITY 1'1"
      lappend edited "    connect \\EN $net"
      set line "    connect \\CLK \\step_clock"
      incr moved
    } elseif {$line eq "  end"} {
      set cell {}
    }
    lappend edited $line
  }

  set channel [open $stem.enable.il w]
  puts $channel [join $edited "\n"]
  close $channel
  yosys design -reset
  yosys read_rtlil $stem.enable.il
  yosys select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$sr t:\$mem* t:\$_*
  yosys log "equiv_prep: $moved flops of [file tail $stem] load on their clock net"
}

# ---------------------------------------------------------------------------
# Both sides, flattened
# ---------------------------------------------------------------------------

# Arrays stay registers, so that an entry with its own clock gate and an
# entry of a multiplexed array pair up by name
foreach side {gold gate} {
  set root  $::env(EQUIV_[string toupper $side])
  set files {}
  foreach file $::env(EQUIV_[string toupper $side]_FILES) {
    lappend files $root/$file
  }
  yosys design -reset
  yosys read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories --keep-hierarchy \
    --top $unit {*}$models {*}$files
  yosys hierarchy -check -top $unit

  # The top holds only the wiring between its units, so every instance in
  # it is cut like a macro
  set cut t:RM_IHPSG13_*
  if {$unit eq $top} {
    yosys blackbox =* %% =$top %d
    yosys hierarchy -top $top
    set cut t:*
  }
  yosys proc
  if {$side eq "gate"} {
    set unit_outputs {}
    foreach name [yosys tee -q -s result.string select -list $unit/o:*] {
      lappend unit_outputs [regsub {^[^/]*/} $name {}]
    }
  }
  if {$sram eq "cut"} {
    yosys blackbox RM_IHPSG13_*
  }
  yosys flatten
  yosys opt_clean

  # A cut macro leaves its pins as ports. Its read data becomes a miter
  # input shared by both sides, and its other pins are compared as outputs.
  if {$sram eq "cut"} {
    yosys expose -evert $unit/$cut
  }

  if {$clock eq "enable"} {
    clock_enables $unit $work/$side
  }
  yosys rename $unit $side
  yosys design -stash $side
}

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys write_json $work/ports.json

# Registers of the same name on both sides become outputs
yosys expose -shared -dff gold gate
yosys write_json $work/sides.json

# ---------------------------------------------------------------------------
# Ports and register bits
# ---------------------------------------------------------------------------

proc read_json {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [dict get [json::json2dict $text] modules]
}

proc register_bits {module} {
  set bits {}
  dict for {name cell} [dict get $module cells] {
    set connections [dict get $cell connections]
    if {[string match {$*} [dict get $cell type]] && [dict exists $connections Q]} {
      foreach bit [dict get $connections Q] {
        dict set bits $bit 1
      }
    }
  }
  return $bits
}

proc plain_registers {module} {
  set cells {}
  dict for {name cell} [dict get $module cells] {
    if {[dict get $cell type] in {$dff $dffe}} {
      dict set cells $name [dict get $cell connections Q]
    }
  }
  return $cells
}

set before [read_json $work/ports.json]
set after  [read_json $work/sides.json]

foreach side {gold gate} {
  set ports($side)     [dict get $before $side ports]
  set registers($side) [register_bits [dict get $after $side]]
  set plain($side)     [plain_registers [dict get $after $side]]
  set exposed($side)   [dict get $after $side ports]
}

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------

proc escape {name} {
  return "\\$name "
}

proc width {port} {
  return [llength [dict get $port bits]]
}

set inputs  {}
set outputs {}
foreach side {gold gate} {
  dict for {name port} $ports($side) {
    set direction [dict get $port direction]
    if {$direction eq "input"} {
      if {[dict exists $inputs $name] && [dict get $inputs $name] != [width $port]} {
        error "input $name differs in width between gold and gate"
      }
      dict set inputs $name [width $port]
    } else {
      dict set outputs $name [width $port]
    }
  }
}
dict for {name size} $outputs {
  foreach side {gold gate} {
    if {![dict exists $ports($side) $name]} {
      error "output $name exists only in one side"
    }
    if {[width [dict get $ports($side) $name]] != $size} {
      error "output $name differs in width between gold and gate"
    }
  }
}

# ---------------------------------------------------------------------------
# Outputs left out
# ---------------------------------------------------------------------------

# A unit whose release changes the function of some outputs by design is
# compared at the others only. The setting is a list of patterns on the
# unit's own outputs, separated by commas, or - for none. An output left out
# is still built on both sides, so every register and clock gate enable that
# it feeds stays in the model.
set excluded {}
if {$exclude ne "-"} {
  foreach pattern [split $exclude ,] {
    set matched [lsearch -all -inline -glob $unit_outputs $pattern]
    if {[llength $matched] == 0} {
      error "excluded pattern $pattern matches no output of $unit"
    }
    foreach name $matched {
      if {$name ni $excluded} {
        lappend excluded $name
      }
    }
  }
}
foreach name $excluded {
  dict unset outputs $name
  set unit_outputs [lsearch -all -inline -exact -not $unit_outputs $name]
}
if {[dict size $outputs] == 0} {
  error "every output of $unit is left out"
}

# ---------------------------------------------------------------------------
# Delayed outputs
# ---------------------------------------------------------------------------

# A unit that gains cycles of latency is compared with the release's outputs
# delayed by those cycles of its clock. The setting is a list of
# PATTERN=CYCLES, in which a later item overrides an earlier one. Patterns
# match the unit's own outputs, never the pins of a cut macro.
set delays  {}
set longest 0
if {$delay ne "-"} {
  foreach item [split $delay ,] {
    if {![regexp {^([^=]+)=([0-9]+)$} $item -> pattern cycles]} {
      error "delay $item is not PATTERN=CYCLES"
    }
    set matched [lsearch -all -inline -glob $unit_outputs $pattern]
    if {[llength $matched] == 0} {
      error "delay pattern $pattern matches no compared output of $unit"
    }
    foreach name $matched {
      dict set delays $name [scan $cycles %d]
    }
  }
}
dict for {name cycles} $delays {
  if {$cycles == 0} {
    dict unset delays $name
  } elseif {$cycles > $longest} {
    set longest $cycles
  }
}
if {$longest > 0} {
  set clock_inputs [lsearch -all -inline -regexp [dict keys $inputs] {^(clk|.*_clk)$}]
  set reset_inputs [lsearch -all -inline -regexp [dict keys $inputs] {^(rst_n|.*_rst_n)$}]
  if {[llength $clock_inputs] != 1 || [llength $reset_inputs] != 1} {
    error "delayed outputs need one clock and one reset input, $unit has\
      [llength $clock_inputs] and [llength $reset_inputs]"
  }
}

# Register bits that start equal: a bit driven by a register on both sides,
# at a port or exposed wire of the same name and width.
#
# Behind a delay a gate register can hold the word that the gold register of
# the same name held cycles before. A unit with delayed outputs therefore
# shares no start value, and every register without reset starts at zero on
# both sides.
set pairs  {}
set paired 0
set named  $exposed(gold)
if {$longest > 0} {
  set named {}
}
dict for {name port} $named {
  if {[dict get $port direction] ne "output" || ![dict exists $exposed(gate) $name]} {
    continue
  }
  set gold_bits [dict get $port bits]
  set gate_bits [dict get $exposed(gate) $name bits]
  if {[llength $gold_bits] != [llength $gate_bits]} {
    continue
  }
  set index 0
  foreach gold_bit $gold_bits gate_bit $gate_bits {
    if {[dict exists $registers(gold) $gold_bit] && [dict exists $registers(gate) $gate_bit]} {
      dict lappend pairs $name $index
      incr paired
    }
    incr index
  }
}

# ---------------------------------------------------------------------------
# Proof helpers
# ---------------------------------------------------------------------------

# formal/<unit>_helpers.txt lists gold and gate signals that must be equal
# while a gate condition is set. They are asserted beside the outputs, so
# they are proved, never assumed, and they make the output property
# inductive where the gate's registers no longer pair with the gold ones.
proc helper_term {side term} {
  global after exposed
  if {[regexp {^([0-9]+)'[bdh][0-9a-fA-F_]+$} $term -> size]} {
    return [list $term $size]
  }
  set name $term
  set high {}
  if {![dict exists $after $side netnames $term]} {
    regexp {^(.+)\[([0-9]+)(?::([0-9]+))?\]$} $term -> name high low
  }
  if {![dict exists $after $side netnames $name]} {
    error "helper signal $term not found on the $side side"
  }
  set net  [dict get $after $side netnames $name]
  set bits [dict get $net bits]
  if {![dict exists $exposed($side) $name]} {
    yosys expose "$side/w:[string map [list "\[" "\\\[" "\]" "\\\]"] $name]"
    dict set exposed($side) $name [dict create direction output bits $bits]
  }
  set text [escape $side.$name]
  if {$high eq ""} {
    return [list $text [llength $bits]]
  }

  # Selects use the declared index of the wire
  set offset 0
  if {[dict exists $net offset]} {
    set offset [dict get $net offset]
  }
  if {$low eq ""} {
    set low $high
  }
  set high [expr {$high - $offset}]
  set low  [expr {$low - $offset}]
  if {$low < 0 || $high < $low || $high >= [llength $bits]} {
    error "helper select $term is outside its wire"
  }
  return [list "$text\[$high:$low\]" [expr {$high - $low + 1}]]
}

set helpers {}
set helper_file formal/${unit}_helpers.txt
if {[file exists $helper_file]} {
  set channel [open $helper_file r]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "$helper_file: expected condition, gold and gate in '$line'"
    }
    lassign $line condition gold_term gate_term

    # A pattern names the same wires on both sides
    set terms [list [list $gold_term $gate_term]]
    if {[string first * $gold_term] >= 0} {
      if {$gold_term ne $gate_term} {
        error "$helper_file: pattern $gold_term must be the same on both sides"
      }
      set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $gold_term]
      set terms {}
      foreach name [lsort -dictionary [dict keys [dict get $after gate netnames] $pattern]] {
        lappend terms [list $name $name]
      }
      if {[llength $terms] == 0} {
        error "$helper_file: $gold_term matches no gate signal"
      }
    }

    foreach pair $terms {
      lassign [helper_term gold [lindex $pair 0]] gold_text gold_size
      lassign [helper_term gate [lindex $pair 1]] gate_text gate_size
      if {$gold_size != $gate_size} {
        error "$helper_file: [lindex $pair 0] and [lindex $pair 1] differ in width"
      }
      set check "$gold_text == $gate_text"
      if {$condition ne "-"} {
        lassign [helper_term gate $condition] condition_text condition_size
        if {$condition_size != 1} {
          error "$helper_file: condition $condition is not one bit"
        }
        set check "!$condition_text || $check"
      }
      lappend helpers $check
    }
  }
}

# ---------------------------------------------------------------------------
# Input rules
# ---------------------------------------------------------------------------

# formal/<unit>_inputs.txt lists inputs that a register on the unit's clock
# drives in the design. Each is held between rising clock edges, and one
# with a guard changes only where its guard is 1 after the same edge. The
# rules are assumed, never proved, so the file gives a reason for each.
set rules {}
set rule_file formal/${unit}_inputs.txt
if {[file exists $rule_file]} {
  set channel [open $rule_file r]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      error "$rule_file: expected input and guard in '$line'"
    }
    lassign $line name guard
    if {![dict exists $inputs $name] || [regexp {^(clk|.*_clk|rst_n|.*_rst_n)$} $name]} {
      error "$rule_file: $name is no data input of $unit"
    }
    dict set rules $name $guard
  }
  dict for {name guard} $rules {
    if {$guard ne "-" && (![dict exists $rules $guard] || [dict get $inputs $guard] != 1)} {
      error "$rule_file: guard $guard of $name must be a listed one-bit input"
    }
  }
  set rule_clocks [lsearch -all -inline -regexp [dict keys $inputs] {^(clk|.*_clk)$}]
  set rule_resets [lsearch -all -inline -regexp [dict keys $inputs] {^(rst_n|.*_rst_n)$}]
  if {[llength $rule_clocks] != 1 || [llength $rule_resets] != 1} {
    error "input rules need one clock and one reset input, $unit has\
      [llength $rule_clocks] and [llength $rule_resets]"
  }
}

# ---------------------------------------------------------------------------
# Shared start values
# ---------------------------------------------------------------------------

# A register without reset starts from an arbitrary value, which must be the
# same on both sides. An AIGER start value can't be shared, so each paired
# register without reset is given an asynchronous load from a start port,
# active in the first step only. Both sides read the same miter input there.
set started {}
foreach side {gold gate} {
  set owner {}
  dict for {name indices} $pairs {
    set bits [dict get $exposed($side) $name bits]
    foreach index $indices {
      dict set owner [lindex $bits $index] [list $name $index]
    }
  }
  set loads($side) {}
  dict for {cell bits} $plain($side) {
    set load {}
    foreach bit $bits {
      if {![dict exists $owner $bit]} {
        set load {}
        break
      }
      lassign [dict get $owner $bit] name index
      set load [linsert $load 0 "[escape start.$name]\[$index\]"]
    }
    if {[llength $load] > 0} {
      dict set loads($side) $cell $load
    }
  }
  dict for {cell load} $loads($side) {
    foreach reference $load {
      dict set started [regsub {^\\start\.(\S+) .*$} $reference {\1}] 1
    }
  }
}
foreach side {gold gate} {
  yosys add -input first_step 1 $side
  foreach name [dict keys $started] {
    yosys add -input start.$name [width [dict get $exposed($side) $name]] $side
  }
}
yosys write_rtlil $work/sides.il

set channel [open $work/sides.il r]
set text [split [read $channel] "\n"]
close $channel
set edited  {}
set module  {}
set load    {}
set shared  0
foreach line $text {
  regexp {^module \\(\S+)$} $line -> module
  if {[regexp {^  cell \$(dff|dffe) (\S+)$} $line -> type token]} {
    set cell [regsub {^\\} $token {}]
    if {[info exists loads($module)] && [dict exists $loads($module) $cell]} {
      set load [dict get $loads($module) $cell]
      if {$module eq "gold"} {
        incr shared [llength $load]
      }
      lappend edited "  cell \$al$type $token"
      lappend edited "    parameter \\ALOAD_POLARITY 1'1"
      continue
    }
  } elseif {$line eq "  end" && [llength $load] > 0} {
    lappend edited "    connect \\AD { [join $load { }] }"
    lappend edited "    connect \\ALOAD \\first_step"
    set load {}
  }
  lappend edited $line
}
set channel [open $work/sides.il w]
puts $channel [join $edited "\n"]
close $channel

# ---------------------------------------------------------------------------
# Miter
# ---------------------------------------------------------------------------

# Clocks start low and resets start asserted, in the first step only. Scan
# enables of a unit are tied low, because in shift mode the registers take
# the scan path, which the RTL does not hold. The top holds no register, so
# its scan enables stay inputs and their wiring is compared too.
proc drive {name} {
  global clock unit top
  if {$clock eq "enable" && [regexp {^(clk|.*_clk)$} $name]} {
    return "!first_step"
  }
  if {[regexp {^(clk|.*_clk|rst_n|.*_rst_n)$} $name]} {
    return "[escape $name] & !first_step"
  }
  if {$unit ne $top && [regexp {^(scan_en|test_enable)$} $name]} {
    return "1'b0"
  }
  return [escape $name]
}

set lines {}
lappend lines "// Generated by formal/equiv_prep.tcl for unit $unit, do not edit"
lappend lines "module miter ("
set declarations {}
dict for {name size} $inputs {
  if {[string first [escape $name] [drive $name]] >= 0} {
    lappend declarations "  input wire \[[expr {$size - 1}]:0\] [escape $name]"
  }
}
foreach name [dict keys $started] {
  set size [width [dict get $exposed(gold) $name]]
  lappend declarations "  input wire \[[expr {$size - 1}]:0\] [escape start.$name]"
}
lappend lines [join $declarations ",\n"]
lappend lines ");"
lappend lines "  wire first_step = \$initstate;"

foreach side {gold gate} {
  dict for {name port} $exposed($side) {
    if {[dict get $port direction] eq "output"} {
      lappend lines "  wire \[[expr {[width $port] - 1}]:0\] [escape $side.$name];"
    }
  }
}

foreach side {gold gate} {
  set connections [list "    .first_step(first_step)"]
  dict for {name port} $exposed($side) {
    if {[dict get $port direction] eq "input"} {
      lappend connections "    .[escape $name]([drive $name])"
    } else {
      lappend connections "    .[escape $name]([escape $side.$name])"
    }
  }
  foreach name [dict keys $started] {
    lappend connections "    .[escape start.$name]([escape start.$name])"
  }
  lappend lines "  $side u_$side ("
  lappend lines [join $connections ",\n"]
  lappend lines "  );"
}

# The delay lines and their count of clock edges since reset. A delayed
# output is not compared in reset and for its cycles after it, because the
# reference of those cycles lies before the reset.
if {$longest > 0} {
  set count_bits 1
  while {(1 << $count_bits) <= $longest} {
    incr count_bits
  }
  if {$clock eq "enable"} {
    lappend lines "  wire delay_clock = [escape step_clock];"
  } else {
    lappend lines "  wire delay_clock = [drive [lindex $clock_inputs 0]];"
  }
  lappend lines "  wire delay_reset_n = [drive [lindex $reset_inputs 0]];"
  lappend lines "  reg \[[expr {$count_bits - 1}]:0\] delay_count;"
  lappend lines "  always @(posedge delay_clock or negedge delay_reset_n) begin"
  lappend lines "    if (!delay_reset_n)"
  lappend lines "      delay_count <= 0;"
  lappend lines "    else if (delay_count != $longest)"
  lappend lines "      delay_count <= delay_count + 1;"
  lappend lines "  end"
  set stages {}
  dict for {name cycles} $delays {
    set size [dict get $outputs $name]
    set previous [escape gold.$name]
    for {set cycle 1} {$cycle <= $cycles} {incr cycle} {
      lappend lines "  reg \[[expr {$size - 1}]:0\] [escape delay.$name.$cycle];"
      lappend stages "    [escape delay.$name.$cycle] <= $previous;"
      set previous [escape delay.$name.$cycle]
    }
  }
  lappend lines "  always @(posedge delay_clock) begin"
  lappend lines {*}$stages
  lappend lines "  end"
}

# Input rules compare each input with its value in the step before. With
# clock=enable every step is an edge.
if {[dict size $rules] > 0} {
  if {$clock eq "enable"} {
    lappend lines "  wire rule_edge = 1'b1;"
  } else {
    lappend lines "  reg rule_clock = 1'b0;"
    lappend lines "  wire rule_edge = !rule_clock && ([drive [lindex $rule_clocks 0]]);"
  }
  set updates {}
  set rule_checks {}
  dict for {name guard} $rules {
    set size [dict get $inputs $name]
    lappend lines "  reg \[[expr {$size - 1}]:0\] [escape before.$name] = 0;"
    lappend updates "    [escape before.$name] <= [escape $name];"
    if {$guard eq "-"} {
      lappend rule_checks "[escape $name] == [escape before.$name] || rule_edge"
    } else {
      lappend rule_checks "[escape $name] == [escape before.$name] || (rule_edge && [escape $guard])"
    }
  }
  lappend lines "  always @(\$global_clock) begin"
  if {$clock ne "enable"} {
    lappend lines "    rule_clock <= [drive [lindex $rule_clocks 0]];"
  }
  lappend lines {*}$updates
  lappend lines "  end"
  lappend lines "  always @* begin"
  lappend lines "    if ([drive [lindex $rule_resets 0]]) begin"
  foreach check $rule_checks {
    lappend lines "      assume ($check);"
  }
  lappend lines "    end"
  lappend lines "  end"
}

set checks {}
dict for {name size} $outputs {
  if {[dict exists $delays $name]} {
    set cycles [dict get $delays $name]
    lappend checks "!(delay_reset_n && delay_count >= $cycles) ||\
      [escape delay.$name.$cycles] == [escape gate.$name]"
  } else {
    lappend checks "[escape gold.$name] == [escape gate.$name]"
  }
}
lappend checks {*}$helpers

# With helpers, every check is assumed to have held in the step before.
# This is sound, because the first step in which a check fails still meets
# the assumption, and it lets PDR block each failing state in one step.
if {[llength $helpers] > 0} {
  lappend lines "  reg checks_held = 1'b1;"
  lappend lines "  always @(\$global_clock) begin"
  lappend lines "    checks_held <= ([join $checks ") &&\n      ("]);"
  lappend lines "  end"
}

lappend lines "  always @* begin"
if {[llength $helpers] > 0} {
  lappend lines "    assume (checks_held);"
}
foreach check $checks {
  lappend lines "    assert ($check);"
}
lappend lines "  end"
lappend lines "endmodule"

set channel [open $work/miter.v w]
puts $channel [join $lines "\n"]
close $channel

yosys log "equiv_prep: $unit, [dict size $inputs] inputs, [dict size $outputs] outputs compared,\
  $paired register bits paired, $shared bits of registers without reset start shared,\
  [llength $helpers] helper assertions, [dict size $rules] input rules, [dict size $delays] outputs delayed,\
  [llength $excluded] outputs left out[expr {[llength $excluded] ? " ([join $excluded {, }])" : ""}]"
