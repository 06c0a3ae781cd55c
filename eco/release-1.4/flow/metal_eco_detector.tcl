# STATE BEFORE THE FIRST CONFIGURATION
# A subchannel's state is written when the result in the last packet-detect
# stage is valid and accepted. The accept bit of that stage's sideband now
# also needs its configured bit. Both registers keep only QN, so the gate
# that joined accept and valid sees their inverses, and a mux spare as an OR
# of the two inverses takes the place of accept at that gate.
set accept_register {u_packet.sideband[90]$_SDFF_PP0_}
set configured_register {u_packet.sideband[88]$_SDFF_PP0_}
set accept [register_output $accept_register QN]
set configured [register_output $configured_register QN]

set write_gate ""
foreach iterm [$accept getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && [string match OR2* [$master getName]]} {
    set write_gate $iterm
  }
}
if {$write_gate eq ""} {
  error "metal eco: no OR2 gate on $accept_register/QN"
}

set spare [nearest_spare mux [list $write_gate [[$block findInst $configured_register] findITerm QN]]]
set high [cluster_tie $spare high]
set accepted [new_net eco_state_write_configured]
set gate_name [[$write_gate getInst] getName]
set gate_pin [[$write_gate getMTerm] getName]
move_pin $gate_name $gate_pin $accepted
use_spare $spare [list A1 $accept A2 $high B1 $configured B2 $high Y $accepted]
