# Hand-off timing models: each reads, has the ports of the layout and the arcs of its clocked ports, and the
# corners come in order of speed
#   HANDOFF (the views' folder) and WORK (a scratch folder) come from the environment

source [file join [file dirname [info script]] final_layout.tcl]

# Slowest first
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
  set model [file join $::env(HANDOFF) srg_$corner.lib]
  need $model
  read_liberty -corner $corner $model
}

# Signal pins of the layout, from the pin order
set pin_order [file join $::env(HANDOFF) srg_pins.txt]
need $pin_order
set handle [open $pin_order r]
set layout_pins {}
foreach line [split [read $handle] \n] {
  if {[llength $line] == 6 && ![string match #* $line]} {
    lappend layout_pins [lindex $line 5]
  }
}
close $handle
if {![llength $layout_pins]} {
  fail "$pin_order lists no pins"
}

# What each pin needs: the clock of its arcs and their roles. Each reset has a recovery arc against each clock whose
# synchronizers it reaches (rst_n: clk and pclk; presetn: pclk) and no setup arc, and clears at least one output. Bits 63 to 60 of both streams are reserved and
# pwdata[31:5] is never read, so these have no arcs. In revision C (RUN_INDEX set to 1) m_axis_tdata[63:60] carries
# the run index from flip-flops and needs its clock-to-output arcs like the other bits.
set ::run_index [expr {[info exists ::env(RUN_INDEX)] && $::env(RUN_INDEX)}]
proc needed_arcs {name} {
  set reserved [expr {$::run_index ? {^s_axis_tdata\[6[0-3]\]$} : {^[sm]_axis_tdata\[6[0-3]\]$}}]
  if {[regexp $reserved $name] || [regexp {^pwdata\[([0-9]+)\]$} $name -> bit] && $bit > 4} {
    return {}
  }
  switch -regexp -- $name {
    {^(clk|pclk)$} {
      return [list "- min clock tree path" "- max clock tree path"]
    }
    {^rst_n$} {
      return [list "clk recovery" "pclk recovery"]
    }
    {^presetn$} {
      return [list "pclk recovery"]
    }
    {^(s_axis_tvalid|s_axis_tlast|s_axis_tdata\[.*\]|m_axis_tready)$} {
      return [list "clk setup" "clk hold"]
    }
    {^(m_axis_tvalid|m_axis_tlast|m_axis_tdata\[.*\]|s_axis_tready)$} {
      return [list "clk Reg Clk to Q"]
    }
    {^(psel|penable|pwrite|paddr\[.*\]|pwdata\[.*\])$} {
      return [list "pclk setup" "pclk hold"]
    }
    {^(prdata\[.*\]|pready|pslverr|irq)$} {
      return [list "pclk Reg Clk to Q"]
    }
  }
  return {}
}

# Ports and arcs of each model
foreach corner $corners {
  set cell [[sta::find_liberty srg_$corner] find_liberty_cell srg]
  if {$cell eq "NULL"} {
    fail "srg_$corner.lib has no cell srg"
    continue
  }
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
    dict lappend arcs [[$arc_set to] name] "$from_name [$arc_set role]"
  }
  set missing 0
  set checked 0
  foreach reset {rst_n presetn} {
    incr checked
    if {[dict exists $arcs $reset] && [lsearch -glob [dict get $arcs $reset] "* setup"] >= 0} {
      fail "srg_$corner.lib has a setup arc at $reset, which the chip would time against the clock's latency"
      incr missing
    }
    set clears 0
    dict for {pin found} $arcs {
      foreach arc $found {
        if {$arc eq "$reset Reg Set/Clr"} {
          incr clears
        }
      }
    }
    if {!$clears} {
      fail "srg_$corner.lib has no clear arc from $reset"
      incr missing
    }
  }
  set handle [open [file join $::env(HANDOFF) srg_$corner.lib] r]
  set text [read $handle]
  close $handle
  foreach clock {clk pclk} {
    incr checked
    set limit ""
    set start [string first "pin(\"$clock\")" $text]
    if {$start >= 0} {
      regexp -start $start {max_transition : ([0-9.]+);} $text -> limit
    }
    if {$limit eq "" || abs($limit - $::env(CLOCK_MAX_TRANSITION)) > 1e-4} {
      fail "srg_$corner.lib states $limit ns at $clock, not $::env(CLOCK_MAX_TRANSITION) ns"
      incr missing
    }
  }
  foreach name $layout_pins {
    if {[$cell find_liberty_port $name] eq "NULL"} {
      fail "srg_$corner.lib has no port $name"
      incr missing
      continue
    }
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    foreach arc [needed_arcs $name] {
      incr checked
      if {$arc ni $found} {
        fail "srg_$corner.lib has no $arc arc at $name"
        incr missing
      }
    }
  }
  if {!$missing} {
    pass "srg_$corner.lib: [llength $layout_pins] ports, $checked arcs of the clocked ports"
  }
}

# Clock-to-output delays at each corner, on one instance of the model
set top [file join $::env(WORK) model_top.v]
set handle [open $top w]
puts $handle "module srg_model_top ();\nendmodule"
close $handle
read_verilog $top
link_design srg_model_top
make_instance u_srg srg_[lindex $corners 0]/srg
create_clock -name clk -period 12.8 [get_pins u_srg/clk]
create_clock -name pclk -period 20.0 [get_pins u_srg/pclk]
set_propagated_clock [all_clocks]

proc latest_arrival {pin corner} {
  set text [report_text report_arrival -scene $corner -digits 4 $pin]
  set latest {}
  foreach {-> late} [regexp -all -inline {[rf] -?[0-9.]+:(-?[0-9.]+)} $text] {
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  return $latest
}

set compared 0
set out_of_order 0
foreach name $layout_pins {
  if {![string match "* Reg Clk to Q" [lindex [needed_arcs $name] 0]]} {
    continue
  }
  set delays [lmap corner $corners {latest_arrival [get_pins u_srg/$name] $corner}]
  if {"" in $delays} {
    fail "$name has no arrival at every corner: $delays"
    incr out_of_order
    continue
  }
  if {!([lindex $delays 0] > [lindex $delays 1] && [lindex $delays 1] > [lindex $delays 2])} {
    fail "$name clock-to-output is not slowest at ss and fastest at ff: $delays ns"
    incr out_of_order
  }
  incr compared
}
if {!$compared} {
  fail "no clock-to-output delay to compare"
} elseif {!$out_of_order} {
  pass "$compared clock-to-output delays are slowest at ss and fastest at ff"
}
set reference [get_pins {u_srg/m_axis_tdata[0]}]
puts "FIGURE clock_to_output_m_axis_tdata0_ns [join [lmap corner $corners {latest_arrival $reference $corner}] { }]"
finish
