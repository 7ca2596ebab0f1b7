# CORNER PARASITICS
# The wires are extracted once with the kit's rules, and the capacitance is scaled to the
# corner in the SPEF header: 12% up at the slow corner and 12% down at the fast one, as the
# sign-off times them. The timer sees the wires only once the SPEF is read back.
proc read_corner_parasitics {corner spef} {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exec sed -i "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef
  if {[catch {exec grep -q -m 1 "^\\*C_UNIT $scale PF\$" $spef}]} {
    error "read_corner_parasitics: no capacitance unit to scale in $spef"
  }
  read_spef $spef
}
