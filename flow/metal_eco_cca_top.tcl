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
# The top has six clusters in two rows of three. The one nearest the core
# clock's root buffer, beside the clock port, lies on the clock trunk. Wires
# of the change from there to the read data's output buffers coupled into
# the trunk and moved every register behind it by up to 1 ps, which took two
# standing hold paths below the margin. A cluster at either end of a row
# leaves the die's corner beyond the change's reach target once it is used
# (236 um with the north-east one, against 216 um). The change takes its
# spares from the others, that is, the middle cluster of the other row.
proc cluster_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_[0-9]+)_tiehi_[0-9]+$} [$inst getName] -> cluster]} {
      dict set places $cluster [pin_point [lindex [$inst getITerms] 0]]
    }
  }
  return $places
}

proc nearest_cluster {places x y} {
  set best ""
  dict for {cluster place} $places {
    lassign $place cluster_x cluster_y
    set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cluster]
    }
  }
  lindex $best 1
}

proc root_buffer {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal eco: no root buffer on $port"
}

set places [cluster_places]
lassign [pin_point [lindex [[root_buffer clk] getITerms] 0]] root_x root_y
set avoided [list [nearest_cluster $places $root_x $root_y]]

# Rows group the clusters by y in steps of 10 um, and the ends of a
# row its least and greatest x.
set rows {}
dict for {cluster place} $places {
  dict lappend rows [expr {[lindex $place 1] / (10 * $dbu)}] [list [lindex $place 0] $cluster]
}
dict for {row members} $rows {
  set members [lsort -integer -index 0 $members]
  lappend avoided [lindex $members 0 1] [lindex $members end 1]
}
set avoided [lsort -unique $avoided]
note "metal eco $::env(LEVEL): clusters on the clk trunk or at the end of a row give no spare: $avoided"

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
