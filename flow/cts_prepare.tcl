# Clock tree preparation

# Estimate clock wires on M5, which the tree uses, instead of the platform's
# 51 ohm/um average.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their clock before the tree is built. The tree
# builder would otherwise give the macros a tree of their own, clocked well
# apart from the flip-flops they talk to. cts_finish.tcl hangs them on the
# register tree. A macro behind its own clock gate keeps the gate, and the
# gate's clock input is taken off instead, so the gate joins the SRAM branch
# and not the trunk's gates.
set ::sram_clock_pins {}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    if {[llength [$net getITerms]] != 2} {
      utl::error FLW 956 "SRAM clock gate [$gate getName] drives more than [$inst getName]."
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName] [$gate getName]]
    [$gate findITerm CLK] disconnect
    incr gated
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName] {}]
  $iterm disconnect
}
utl::info FLW 940 "Disconnected [llength $::sram_clock_pins] SRAM clock pins before clock tree synthesis, $gated of them behind their own clock gates."

# Build the trunk and the SRAM clock branch
source [file join [file dirname [info script]] clock_trunk.tcl]
