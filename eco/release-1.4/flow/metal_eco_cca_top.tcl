# ID REVISION
# The ID word changes from 0xCCA70001 to 0xCCA70002. Read data is
# combinational from the address, and bit 31 is set by the ID word alone, so
# its net is the ID select. Bit 1 becomes the OR of its old value and that
# select, and bit 0 the AND of its old value and the select's inverse. Each
# change goes in ahead of the bit's output buffer.
proc output_buffer_input {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "metal eco: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "metal eco: $port is driven by [$buffer getName], not a buffer"
      }
      return [$buffer findITerm A]
    }
  }
  error "metal eco: nothing drives $port"
}

# CLUSTER
# The cluster nearest the read data is also the one nearest the core
# clock's root buffer, beside the clock port, and lies on the clock trunk.
# Wires of the change from there to the read data's output buffers coupled
# into the trunk and moved every register behind it by up to 1 ps, which
# took two standing hold paths below the margin, so the change takes its
# spares from the other clusters.
proc cluster_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_[0-9]+)_tiehi_[0-9]+$} [$inst getName] -> cluster]} {
      dict set places $cluster [pin_point [lindex [$inst getITerms] 0]]
    }
  }
  return $places
}

proc root_buffer {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal eco: no root buffer on $port"
}

lassign [pin_point [lindex [[root_buffer clk] getITerms] 0]] root_x root_y
set best ""
dict for {cluster place} [cluster_places] {
  lassign $place cluster_x cluster_y
  set distance [expr {abs($cluster_x - $root_x) + abs($cluster_y - $root_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $cluster]
  }
}
set avoided [lindex $best 1]
note "metal eco $::env(LEVEL): $avoided lies on the clk trunk and gives no spare"

set select_input [output_buffer_input {apb_prdata[31]}]
set bit0_input [output_buffer_input {apb_prdata[0]}]
set bit1_input [output_buffer_input {apb_prdata[1]}]
set select [$select_input getNet]
set bit0_old [$bit0_input getNet]
set bit1_old [$bit1_input getNet]

# Bit 1: a mux spare as an OR, its other two inputs tied high.
set or_spare [nearest_spare mux [list $bit1_input $select_input] $avoided]
set bit1_new [new_net eco_id_bit1]
move_pin [[$bit1_input getInst] getName] A $bit1_new
use_spare $or_spare [list A1 $bit1_old A2 [cluster_tie $or_spare high] B1 $select B2 [cluster_tie $or_spare high] \
  Y $bit1_new]

# Bit 0: the old value inverted, then a NOR with the select.
set inverter [nearest_spare inv [list $bit0_input] $avoided]
set bit0_inverse [new_net eco_id_bit0_inverse]
use_spare $inverter [list A $bit0_old Y $bit0_inverse]
set nor_spare [nearest_spare nor2 [list $bit0_input $select_input] $avoided]
set bit0_new [new_net eco_id_bit0]
move_pin [[$bit0_input getInst] getName] A $bit0_new
use_spare $nor_spare [list A $bit0_inverse B $select Y $bit0_new]
