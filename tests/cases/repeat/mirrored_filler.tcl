# Flow hooks for a build that must not repeat. After the fill the first filler cell that
# the fill placed is mirrored in place, which changes one line of the final DEF and
# leaves the netlist alone.

source [file join [file dirname [file normalize [info script]]] ../../../tools/layout_hooks.tcl]

proc hook_final {} {
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      set orient [$inst getOrient]
      $inst setLocationOrient [dict get $mirror $orient]
      puts "repeat case: [$inst getName] mirrored from $orient to [$inst getOrient]"
      return
    }
  }
  error "repeat case: no filler cell to mirror"
}
