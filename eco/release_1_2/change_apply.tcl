# Release 1.2 metal-only change: pin moves on the routed 1.1 block, cells held

# Cell record: master, place, orientation and status
proc change_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc change_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]" }
  lsort $pins
}

proc change_iterm {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "change: no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "change: $inst_name has no pin $pin" }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "change: $inst_name/$pin is a supply pin"
  }
  if {[$inst isDoNotTouch]} {
    error "change: $inst_name is dont_touch; release it first"
  }
  return $iterm
}

# Applies the operations of file to block and returns the nets whose pins changed, old and
# new. The cells are compared before and after, so no operation can add, remove, resize or
# move one.
proc change_apply {block file} {
  set cells_before [change_cells $block]
  set pins_before [dict create]
  set released {}
  set opened {}
  set touched {}

  set channel [open $file]
  set text [read $channel]
  close $channel
  set line_number 0
  foreach line [split $text "\n"] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[catch {llength $line}]} { error "change line $line_number: not a Tcl list: $line" }
    set operation [lindex $line 0]
    set words [lrange $line 1 end]
    set arity [dict create release 1 disconnect 2 connect 3 new_net 1]
    if {$operation in {add_cell create_cell remove_cell delete_cell resize swap_master replace_cell \
        move place set_location insert_buffer remove_buffer}} {
      error "change line $line_number: $operation is refused, because a metal-only change keeps every cell as placed"
    }
    if {![dict exists $arity $operation]} {
      error "change line $line_number: unknown operation $operation"
    }
    if {[llength $words] != [dict get $arity $operation]} {
      error "change line $line_number: $operation takes [dict get $arity $operation] words: $line"
    }

    switch $operation {
      release {
        set inst [$block findInst [lindex $words 0]]
        if {$inst eq "NULL"} { error "change line $line_number: no cell [lindex $words 0]" }
        if {![string match spare_* [$inst getName]]} {
          error "change line $line_number: [$inst getName] is no spare cell"
        }
        $inst setDoNotTouch 0
        lappend released $inst
      }
      new_net {
        set name [lindex $words 0]
        if {[$block findNet $name] ne "NULL"} { error "change line $line_number: net $name exists" }
        odb::dbNet_create $block $name
        dict set pins_before $name {}
        lappend touched $name
      }
      disconnect {
        lassign $words inst_name pin
        set iterm [change_iterm $block $inst_name $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "change line $line_number: $inst_name/$pin is not connected" }
        if {[$net isSpecial]} { error "change line $line_number: $inst_name/$pin is on special net [$net getName]" }
        if {![dict exists $pins_before [$net getName]]} {
          dict set pins_before [$net getName] [change_pins $net]
        }
        $iterm disconnect
        lappend touched [$net getName]
        dict set opened $inst_name/$pin $iterm
      }
      connect {
        lassign $words inst_name pin net_name
        set iterm [change_iterm $block $inst_name $pin]
        if {[$iterm getNet] ne "NULL"} {
          error "change line $line_number: $inst_name/$pin is on [[$iterm getNet] getName]; disconnect it first"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "change line $line_number: no net $net_name (new_net makes one)" }
        if {[$net isSpecial]} { error "change line $line_number: $net_name is a special net" }
        if {![dict exists $pins_before $net_name]} { dict set pins_before $net_name [change_pins $net] }
        $iterm connect $net
        lappend touched $net_name
        dict unset opened $inst_name/$pin
      }
    }
  }

  # Inputs left open would float
  dict for {name iterm} $opened {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      error "change: input $name is left open"
    }
  }

  # One driver at most on every touched net
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    if {$drivers > 1} { error "change: net $name has $drivers drivers" }
  }

  if {[change_cells $block] ne $cells_before} {
    error "change: the cells differ from the start, which a metal-only change must not do"
  }

  set changed {}
  foreach name [lsort -unique $touched] {
    if {[change_pins [$block findNet $name]] ne [dict get $pins_before $name]} { lappend changed $name }
  }
  return $changed
}

