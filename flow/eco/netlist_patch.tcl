# Functional patch of the routed partition from the netlist of the patched
# RTL. Both netlists are simulated bit-parallel from Liberty functions, with
# the same random words on registers, macro outputs and input ports, which
# match by name. The copy starts at the registers that only the new netlist
# has and stops at cut points: nets of the new netlist that, with the new
# registers held at their reset value, equal a net of the database. The
# database net then hands its loads to the copy.

namespace eval eco {
  variable width 4096
  variable mask [expr {(1 << $width) - 1}]
  variable sources [dict create]
  variable overrides [dict create]
  variable db_names [dict create]
}

proc eco::plain {name} {
  string map {\\ {}} $name
}

proc eco::random_word {} {
  variable width
  variable mask
  set word 0
  for {set bit 0} {$bit < $width} {incr bit 24} {
    set word [expr {($word << 24) | int(rand() * 16777216)}]
  }
  expr {$word & $mask}
}

proc eco::source_word {key} {
  variable sources
  variable overrides
  if {[dict exists $overrides $key]} {
    return [dict get $overrides $key]
  }
  if {![dict exists $sources $key]} {
    dict set sources $key [random_word]
  }
  dict get $sources $key
}

# cell models

# A Liberty function (operators ! * + ^ & | and parentheses) as a Tcl
# expression over the input pins, or "" where it names internal state.
proc eco::function_expression {function pins} {
  set expression ""
  set previous ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*&+|^()]} $function] {
    set operand [regexp {^[A-Za-z_01(!]} $token]
    if {$operand && $previous in {operand close}} {
      append expression " & "
    }
    switch -regexp -- $token {
      {^[A-Za-z_]} {
        if {$token ni $pins} {
          return ""
        }
        append expression "\$\{$token\}"
        set previous operand
      }
      {^0$} { append expression 0; set previous operand }
      {^1$} { append expression "\$mask"; set previous operand }
      {^!$} { append expression "~"; set previous not }
      {^[*&]$} { append expression " & "; set previous binary }
      {^[+|]$} { append expression " | "; set previous binary }
      {^\^$} { append expression " ^ "; set previous binary }
      {^\($} { append expression "("; set previous open }
      {^\)$} { append expression ")"; set previous close }
    }
  }
  if {$expression eq ""} {
    return ""
  }
  return $expression
}

# kind (logic, state or none), input and output pins, and for logic cells a
# procedure for each output
proc eco::model {master_name} {
  variable models
  if {[info exists models($master_name)]} {
    return $models($master_name)
  }
  set master [[ord::get_db] findMaster $master_name]
  set cell [sta::find_liberty_cell $master_name]
  if {$master eq "NULL" || $cell eq "NULL" || $cell eq ""} {
    return [set models($master_name) [dict create kind none]]
  }

  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
    }
  }

  set kind logic
  set functions {}
  foreach pin $outputs {
    set port [$cell find_liberty_port $pin]
    set expression ""
    if {$port ne "NULL" && $port ne ""} {
      set expression [function_expression [$port function] $inputs]
    }
    if {$expression eq ""} {
      set kind state
      continue
    }
    set arguments [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [regsub -all {\$mask} $expression {}]]]
    set name ::eco::cell::${master_name}/$pin
    namespace eval ::eco::cell {}
    proc $name $arguments "variable ::eco::mask; expr {($expression) & \$mask}"
    dict set functions $pin [list $name $arguments]
  }
  if {![llength $outputs]} {
    set kind none
  }
  return [set models($master_name) [dict create kind $kind inputs $inputs outputs $outputs functions $functions]]
}

# designs: arrays of drivers, gates, loads and endpoints for "old" (the
# database) and "new" (the netlist of the patched RTL)

proc eco::clear {design} {
  foreach part {driver gate loads endpoint value} {
    array unset ::eco::${design}_$part
    array set ::eco::${design}_$part {}
  }
}

proc eco::add_gate {design name master inputs outputs} {
  upvar #0 ::eco::${design}_driver driver ::eco::${design}_gate gate \
    ::eco::${design}_loads loads ::eco::${design}_endpoint endpoint
  set kind [dict get [model $master] kind]
  set gate($name) [list $master $kind $inputs $outputs]
  foreach {pin net} $inputs {
    lappend loads($net) [list $name $pin]
    if {$kind eq "state"} {
      set endpoint($name/$pin) $net
    }
  }
  foreach {pin net} $outputs {
    set driver($net) [list $kind $name $pin]
  }
}

proc eco::read_database {design} {
  clear $design
  upvar #0 ::eco::${design}_driver driver ::eco::${design}_endpoint endpoint
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get [model $master] kind] eq "none"} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getMTerm] getName] [$net getName]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs [[$iterm getMTerm] getName] [$net getName]
      }
    }
    add_gate $design [plain [$inst getName]] $master $inputs $outputs
    dict set ::eco::db_names [plain [$inst getName]] [$inst getName]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set driver([$net getName]) [list port [$bterm getName] {}]
    } else {
      set endpoint(port/[$bterm getName]) [$net getName]
    }
  }
}

# a flat gate-level netlist as synthesis writes it: no assigns, one
# instance a statement, buses in concatenations from the high bit down
proc eco::read_netlist {design path} {
  clear $design
  upvar #0 ::eco::${design}_driver driver ::eco::${design}_endpoint endpoint
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction msb lsb name]} {
      set bits [list $name]
      if {$msb ne ""} {
        set bits {}
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend bits "$name\[$bit\]"
        }
      }
      foreach bit $bits {
        if {$direction eq "input"} {
          set driver($bit) [list port $bit {}]
        } else {
          set endpoint(port/$bit) $bit
        }
      }
      continue
    }
    if {[regexp {^(module|endmodule|wire)\M} $statement]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      continue
    }
    set model [model $master]
    if {[dict get $model kind] eq "none"} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach {- pin value} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $body] {
      if {[string index $value 0] eq "\{"} {
        set nets [lmap net [split [string trim $value "{} "] ,] {string trim $net}]
        set connections {}
        set bit [llength $nets]
        foreach net $nets {
          lappend connections "$pin\[[incr bit -1]\]" $net
        }
      } else {
        set connections [list $pin $value]
      }
      foreach {bit_pin net} $connections {
        if {$net eq ""} {
          continue
        }
        if {$bit_pin in [dict get $model outputs]} {
          lappend outputs $bit_pin $net
        } elseif {$bit_pin in [dict get $model inputs]} {
          lappend inputs $bit_pin $net
        } else {
          error "netlist: $master has no pin $bit_pin"
        }
      }
    }
    add_gate $design [string trimleft $name \\] $master $inputs $outputs
  }
}

# simulation

proc eco::value {design net} {
  upvar #0 ::eco::${design}_value values
  if {[info exists values($net)]} {
    if {$values($net) eq "busy"} {
      error "$design: combinational loop through $net"
    }
    return $values($net)
  }
  upvar #0 ::eco::${design}_driver drivers ::eco::${design}_gate gates
  if {![info exists drivers($net)]} {
    error "$design: net $net has no driver"
  }
  set values($net) busy
  lassign $drivers($net) kind name pin
  switch $kind {
    port {
      set word [source_word "port $name"]
    }
    state {
      set word [source_word "$name/$pin"]
    }
    logic {
      lassign $gates($name) master - inputs
      lassign [dict get [model $master] functions $pin] procedure arguments
      set words {}
      foreach argument $arguments {
        if {![dict exists $inputs $argument]} {
          error "$design: $name/$argument is not connected"
        }
        lappend words [value $design [dict get $inputs $argument]]
      }
      set word [$procedure {*}$words]
    }
  }
  set values($net) $word
}

proc eco::forget {design} {
  array unset ::eco::${design}_value
  array set ::eco::${design}_value {}
}

proc eco::constant {word} {
  variable mask
  expr {$word == 0 || $word == $mask}
}

# registers of the new netlist that the database lacks
proc eco::new_registers {} {
  set registers {}
  foreach name [lsort [array names ::eco::new_gate]] {
    lassign $::eco::new_gate($name) master kind
    if {$kind eq "state" && ![info exists ::eco::old_gate($name)]} {
      lappend registers $name
    }
  }
  return $registers
}

# sources that the cone of a net reads
proc eco::support {design nets} {
  upvar #0 ::eco::${design}_driver drivers ::eco::${design}_gate gates
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lassign $drivers($net) kind name pin
    switch $kind {
      port { dict set found "port $name" 1 }
      state { dict set found "$name/$pin" 1 }
      logic {
        foreach {input_pin input} [lindex $gates($name) 2] {
          lappend nets $input
        }
      }
    }
  }
  dict keys $found
}

# Old nets among candidates whose sources (ports, registers and macro
# outputs) all lie among those of the new net, the new registers aside.
# Random words do not tell apart two nets that differ only where many bits
# are equal at once, such as an address compare against a configuration
# register, but such a net has sources that the new net lacks.
proc eco::same_sources {candidates net registers} {
  set allowed [dict create]
  foreach key [support new [list $net]] {
    if {[lindex [split $key /] 0] ni $registers} {
      dict set allowed $key 1
    }
  }
  lmap candidate $candidates {
    set inside 1
    foreach key [support old [list $candidate]] {
      if {![dict exists $allowed $key]} {
        set inside 0
        break
      }
    }
    expr {$inside ? $candidate : [continue]}
  }
}

# Values of the new registers in reset. The reset is found as the one source
# that, held at one level, gives every new register a constant next state.
proc eco::reset_values {registers} {
  variable mask
  variable overrides
  set data {}
  foreach register $registers {
    lappend data [dict get [lindex $::eco::new_gate($register) 2] D]
  }
  foreach key [lsort [support new $data]] {
    foreach level [list 0 $mask] {
      set overrides [dict create $key $level]
      forget new
      set held [dict create]
      foreach register $registers net $data {
        set word [value new $net]
        if {![constant $word]} {
          set held ""
          break
        }
        # QN holds the complement of the stored value
        foreach {pin output} [lindex $::eco::new_gate($register) 3] {
          dict set held $register/$pin [expr {$pin eq "QN" ? ($word ^ $mask) : $word}]
        }
      }
      set overrides [dict create]
      forget new
      if {$held ne ""} {
        puts "eco: new registers reset by $key at [expr {$level ? 1 : 0}]"
        return $held
      }
    }
  }
  error "no source resets every new register"
}

# nets of one word, less those that a buffer or an inverter pair drives from
# another of them
proc eco::roots {design nets} {
  upvar #0 ::eco::${design}_driver drivers ::eco::${design}_gate gates
  set roots {}
  foreach net $nets {
    set root 1
    set source $net
    foreach step {1 2} {
      lassign $drivers($source) kind name
      if {$kind ne "logic" || [llength [lindex $gates($name) 2]] != 2} {
        break
      }
      set source [lindex $gates($name) 2 1]
      if {$source in $nets} {
        set root 0
        break
      }
    }
    if {$root} {
      lappend roots $net
    }
  }
  return $roots
}

# Cut points: from the new registers forward, the first tainted nets whose
# words, with the new registers in reset, equal an old net's. Where two such
# nets match one old net (a select that the patch masks for one arm and
# forces for the other), neither is a cut and the walk goes on past both.
proc eco::find_cuts {registers held words reaching} {
  variable overrides
  set overrides $held
  forget new
  set blocked [dict create]
  while 1 {
    set cuts [dict create]
    set queue {}
    set visited [dict create]
    foreach register $registers {
      foreach {pin net} [lindex $::eco::new_gate($register) 3] {
        lappend queue $net
        dict set visited $net 1
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {![info exists ::eco::new_loads($net)]} {
        continue
      }
      foreach load $::eco::new_loads($net) {
        lassign $::eco::new_gate([lindex $load 0]) master kind - outputs
        if {$kind ne "logic"} {
          continue
        }
        foreach {pin output} $outputs {
          if {![dict exists $reaching $output] || [dict exists $visited $output]} {
            continue
          }
          dict set visited $output 1
          set word [value new $output]
          if {![constant $word] && [dict exists $words $word] && ![dict exists $blocked $word]
              && [llength [same_sources [dict get $words $word] $output $registers]]} {
            dict lappend cuts $word $output
          } else {
            lappend queue $output
          }
        }
      }
    }
    set ambiguous [dict filter $cuts script {word nets} {expr {[llength $nets] > 1}}]
    if {![dict size $ambiguous]} {
      break
    }
    dict for {word nets} $ambiguous {
      dict set blocked $word 1
      puts "eco: no cut at [join [dict get $words $word]], which [join $nets { and }] both match"
    }
  }
  set overrides [dict create]
  forget new
  return [list $cuts $visited]
}

# Where the patch joins the database: the cut points and the mask form of
# each, in which a cut's new net is its old net masked or forced by one
# tainted net, and the endpoints that a tainted net reaches past every cut.
proc eco::analyse {registers held} {
  # old nets by their words
  forget old
  set words [dict create]
  foreach net [lsort [array names ::eco::old_driver]] {
    dict lappend words [value old $net] $net
  }

  # nets of the new netlist that the new registers reach, and their
  # distance from those registers
  set tainted [dict create]
  set queue {}
  foreach register $registers {
    foreach {pin net} [lindex $::eco::new_gate($register) 3] {
      dict set tainted $net 0
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![info exists ::eco::new_loads($net)]} {
      continue
    }
    foreach load $::eco::new_loads($net) {
      lassign $::eco::new_gate([lindex $load 0]) master kind - outputs
      if {$kind ne "logic"} {
        continue
      }
      foreach {pin output} $outputs {
        if {![dict exists $tainted $output]} {
          dict set tainted $output [expr {[dict get $tainted $net] + 1}]
          lappend queue $output
        }
      }
    }
  }

  # tainted nets with a path to an endpoint of the database
  set reaching [dict create]
  set queue {}
  foreach key [array names ::eco::new_endpoint] {
    set net $::eco::new_endpoint($key)
    if {[info exists ::eco::old_endpoint($key)] && [dict exists $tainted $net]} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $reaching $net]} {
      continue
    }
    dict set reaching $net 1
    lassign $::eco::new_driver($net) kind name
    if {$kind ne "logic"} {
      continue
    }
    foreach {pin input} [lindex $::eco::new_gate($name) 2] {
      if {[dict exists $tainted $input]} {
        lappend queue $input
      }
    }
  }

  lassign [find_cuts $registers $held $words $reaching] cuts visited

  # endpoints of the database that a tainted net reaches past every cut
  set cut_nets [concat {*}[dict values $cuts]]
  set changed [dict create]
  foreach key [lsort [array names ::eco::new_endpoint]] {
    set net $::eco::new_endpoint($key)
    if {[info exists ::eco::old_endpoint($key)] && [dict exists $visited $net] && $net ni $cut_nets} {
      dict set changed $key $net
    }
  }

  # mask forms: the cut's word against each tainted net's, nearest to the
  # new registers first, and the net that serves most cuts taken first
  forget new
  set triggers [lsort -integer -index 1 [lmap net [dict keys $tainted] {
    list $net [dict get $tainted $net]
  }]]
  set forms [dict create]
  dict for {word nets} $cuts {
    set cut [lindex $nets 0]
    set cut_word [value new $cut]
    foreach entry $triggers {
      set trigger [lindex $entry 0]
      if {$trigger eq $cut} {
        continue
      }
      set trigger_word [value new $trigger]
      foreach {form expression} {
        and_not {$word & ~$trigger_word}
        or {$word | $trigger_word}
        and {$word & $trigger_word}
        or_not {($word | ~$trigger_word) & $::eco::mask}
      } {
        if {[expr $expression] == $cut_word} {
          dict lappend forms $trigger [list $cut $form]
        }
      }
    }
  }
  set masked [dict create]
  while 1 {
    set best ""
    set best_count 0
    dict for {trigger entries} $forms {
      set open [lsort -unique [lmap entry $entries {
        expr {[dict exists $masked [lindex $entry 0]] ? [continue] : [lindex $entry 0]}
      }]]
      set count [llength $open]
      if {$count > $best_count} {
        set best $trigger
        set best_count $count
      }
    }
    if {$best eq ""} {
      break
    }
    foreach entry [dict get $forms $best] {
      lassign $entry cut form
      if {![dict exists $masked $cut]} {
        dict set masked $cut [list $best $form]
      }
    }
  }

  dict create registers $registers words $words tainted $tainted cuts $cuts masked $masked changed $changed
}

# The patch for some of the cuts, as gates to add (name, master, input pin
# and net, output pin and net), the nets they drive, and rewires of old pins
# (inst pin net, or "port" name net). A masked cut takes a single gate, any
# other its cone copied from the new netlist.
proc eco::assemble {analysis used cells} {
  dict with analysis {}
  set cuts [dict filter $cuts key {*}$used]
  set cut_nets [concat {*}[dict values $cuts]]

  # new nets to build: the new registers' inputs, the triggers, the cuts
  # that no mask serves and the changed endpoints
  set needed [dict values $changed]
  foreach register $registers {
    foreach {pin net} [lindex $::eco::new_gate($register) 2] {
      lappend needed $net
    }
  }
  foreach cut $cut_nets {
    if {[dict exists $masked $cut]} {
      lappend needed [lindex [dict get $masked $cut] 0]
    } else {
      lappend needed $cut
    }
  }

  # gates to copy, back to untainted nets that an old net equals
  set copies $registers
  set feeds [dict create]
  set seen [dict create]
  set queue $needed
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lassign $::eco::new_driver($net) kind name
    if {![dict exists $tainted $net]} {
      set word [value new $net]
      set sources {}
      if {[dict exists $words $word]} {
        set sources [same_sources [roots old [dict get $words $word]] $net $registers]
      }
      if {[llength $sources]} {
        dict set feeds $net [lindex $sources 0]
        continue
      }
      if {$kind ne "logic"} {
        error "no database net carries $net of the new netlist (driven by $kind $name)"
      }
    }
    if {$kind ne "logic"} {
      continue
    }
    lappend copies $name
    foreach {pin input} [lindex $::eco::new_gate($name) 2] {
      lappend queue $input
    }
  }

  # the gates to add
  set gates {}
  set nets {}
  set copied [dict create]
  foreach name $copies {
    foreach {pin net} [lindex $::eco::new_gate($name) 3] {
      dict set copied $net [copy_net $net]
      lappend nets [copy_net $net]
    }
  }
  foreach name $copies {
    lassign $::eco::new_gate($name) master kind inputs outputs
    set copy_inputs {}
    foreach {pin net} $inputs {
      lappend copy_inputs $pin [expr {[dict exists $copied $net] ? [dict get $copied $net] : [dict get $feeds $net]}]
    }
    set copy_outputs [dict map {pin net} $outputs {dict get $copied $net}]
    lappend gates [list [copy_name $name $registers] $master $copy_inputs $copy_outputs]
  }

  # every old root of a cut's word or its complement hands its loads to
  # the patched net of its own polarity
  set rewires {}
  set inverted [dict create]
  set count 0
  dict for {word cut_list} $cuts {
    set cut [lindex $cut_list 0]
    set complement [expr {$word ^ $::eco::mask}]
    set members [dict get $words $word]
    if {[dict exists $words $complement]} {
      lappend members {*}[dict get $words $complement]
    }
    foreach root [same_sources [roots old $members] $cut $registers] {
      set positive [expr {[value old $root] == $word}]
      if {[dict exists $masked $cut]} {
        lassign [dict get $masked $cut] trigger form
        if {!$positive} {
          set form [dict get {and_not or or and_not and or_not or_not and} $form]
        }
        set trigger_net [dict get $copied $trigger]
        if {$form in {and_not or_not}} {
          if {![dict exists $inverted $trigger_net]} {
            set inverter "eco_mask_[incr count]"
            dict set inverted $trigger_net "${inverter}_n"
            lappend gates [list $inverter [dict get $cells inverter] [list A $trigger_net] [list Y "${inverter}_n"]]
            lappend nets "${inverter}_n"
          }
          set trigger_net [dict get $inverted $trigger_net]
        }
        set gate "eco_mask_[incr count]"
        set master [dict get $cells [expr {$form in {and and_not} ? "and" : "or"}]]
        set output "${gate}_n"
        lappend gates [list $gate $master [list A $root B $trigger_net] [list Y $output]]
        lappend nets $output
      } else {
        set output [dict get $copied $cut]
        if {!$positive} {
          if {![dict exists $inverted $output]} {
            set inverter "eco_mask_[incr count]"
            dict set inverted $output "${inverter}_n"
            lappend gates [list $inverter [dict get $cells inverter] [list A $output] [list Y "${inverter}_n"]]
            lappend nets "${inverter}_n"
          }
          set output [dict get $inverted $output]
        }
      }
      if {[info exists ::eco::old_loads($root)]} {
        foreach load $::eco::old_loads($root) {
          lappend rewires {*}$load $output
        }
      }
      foreach key [array names ::eco::old_endpoint port/*] {
        if {$::eco::old_endpoint($key) eq $root} {
          lappend rewires port [string range $key 5 end] $output
        }
      }
    }
  }
  dict for {key net} $changed {
    if {[regexp {^port/(.*)$} $key -> port]} {
      lappend rewires port $port [dict get $copied $net]
    } else {
      regexp {^(.*)/([^/]+)$} $key -> inst pin
      lappend rewires $inst $pin [dict get $copied $net]
    }
  }

  dict create registers $registers gates $gates nets $nets rewires $rewires copies [llength $copies]
}

# names in the database
proc eco::copy_name {name registers} {
  if {$name in $registers} {
    return $name
  }
  return "eco_[string trim $name _]"
}

proc eco::copy_net {net} {
  return "eco_n[string trim $net _]"
}

proc eco::rewire {design inst pin net} {
  upvar #0 ::eco::${design}_gate gates ::eco::${design}_loads loads ::eco::${design}_endpoint endpoints
  if {$inst eq "port"} {
    set endpoints(port/$pin) $net
    return
  }
  lassign $gates($inst) master kind inputs outputs
  set previous [dict get $inputs $pin]
  set loads($previous) [lsearch -all -inline -not -exact $loads($previous) [list $inst $pin]]
  lappend loads($net) [list $inst $pin]
  dict set inputs $pin $net
  set gates($inst) [list $master $kind $inputs $outputs]
  if {$kind eq "state"} {
    set endpoints($inst/$pin) $net
  }
}

# the database with the patch, as the design "eco"
proc eco::build {patch} {
  clear eco
  foreach part {driver gate loads endpoint} {
    array set ::eco::eco_$part [array get ::eco::old_$part]
  }
  foreach {inst pin net} [dict get $patch rewires] {
    rewire eco $inst $pin $net
  }
  foreach gate [dict get $patch gates] {
    add_gate eco {*}$gate
  }
}

# endpoint keys whose words differ between the new netlist and a design
proc eco::differences {design keys} {
  set different {}
  foreach key $keys {
    upvar #0 ::eco::${design}_endpoint endpoints
    if {![info exists endpoints($key)] || [value new $::eco::new_endpoint($key)] != [value $design $endpoints($key)]} {
      lappend different $key
    }
  }
  return $different
}
