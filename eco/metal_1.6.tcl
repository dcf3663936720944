# RELEASE 1.3 NETS
# Each net that the change reads or cuts, with the cell that drives it, and the pins
# of release 1.3 that it moves, with the nets they are on now.
set sources {
  _025838_ _063987_                          AND3x1_ASAP7_75t_R
  _012597_ u_index_fifo.drop$_SDFFE_PP0P_    SDFHx1_ASAP7_75t_R
  _018632_ _056766_                          INVx1_ASAP7_75t_R
  _018834_ _056956_                          OR2x2_ASAP7_75t_R
  _031421_ _069513_                          OR3x1_ASAP7_75t_R
  _031422_ _069514_                          OAI21x1_ASAP7_75t_R
  net4720  rebuffer4720                      BUFx3_ASAP7_75t_R
  net4859  rebuffer4859                      INVx2_ASAP7_75t_SL
  _026571_ _064695_                          INVx1_ASAP7_75t_R
  _025904_ _064048_                          AND4x1_ASAP7_75t_R
  _031387_ _069479_                          OR2x4_ASAP7_75t_R
  net3001  rebuffer3001                      INVx4_ASAP7_75t_R
  net3002  rebuffer3002                      INVx6_ASAP7_75t_R
}
set loads {
  _070251_     B1 _025838_
  _070254_     B2 _025838_
  _069513_     A  net4720
  _069513_     B  _018834_
  _069513_     C  _018632_
  _069514_     A1 _018632_
  _069514_     A2 _018834_
  _069514_     B  net4859
  rebuffer3665 A  _031421_
  rebuffer3666 A  _031421_
  rebuffer3284 A  _031422_
  _069479_     A  _026571_
  _069479_     B  _025904_
  rebuffer3001 A  _026571_
  rebuffer3002 A  _026571_
  _064697_     B  net3001
  _064785_     A2 net3001
  _064819_     A2 net3001
  _064820_     A2 net3001
  _064825_     A2 net3001
  _064851_     A2 net3001
  _064852_     A2 net3001
  _064884_     B2 net3001
  _069511_     A2 net3002
  _069512_     A2 net3002
}

# INDEX PORT
# _025838_ is abort_entry and in_list. It enters drop's D gate (OA331 _070251_) on A1
# beside drop itself, and on B1 as the set term, and list_owed_inc's D gate (AO32 _070254_)
# on B2 as the count of the list in progress. Both set and count now also need drop low,
# which the flop's QN gives. The AO22 with both terms alike serves as the AND2 that the
# spare groups lack. A1 is left as it is, because (term and not drop) or drop equals
# term or drop.
set fifo $::env(FIFO_GROUP)
set change_prefix eco16_
set edits [list \
  spare_${fifo}_ao_0 A1 _025838_ \
  spare_${fifo}_ao_0 A2 _012597_ \
  spare_${fifo}_ao_0 B1 _025838_ \
  spare_${fifo}_ao_0 B2 _012597_ \
  spare_${fifo}_ao_0 Y  eco16_entry_not_dropping \
  _070251_           B1 eco16_entry_not_dropping \
  _070254_           B2 eco16_entry_not_dropping]

# REGISTER PORT
# Each result bit's D gate is an OAI22 that loads the read data where _031421_ is low and
# keeps the bit where _031422_ is low. The OR3 _069513_ and the OAI21 _069514_ that drive
# them take the core reset on A (net4720, asserted high) and B (net4859, asserted low).
# Both reset nets run up to M5 and M6, so their pins stay and the two gates lose their
# outputs instead. A spare NOR2 of the same two state terms drives _031422_ and a spare
# inverter of it drives _031421_. _031421_ also reaches state[0]'s AO21 _069690_, which
# takes the reset on its B input as well, so dropping the term there changes nothing.
set register $::env(REGISTER_GROUP)
lappend edits \
  _069513_                Y  - \
  _069514_                Y  - \
  spare_${register}_nor_0 A  _018632_ \
  spare_${register}_nor_0 B  _018834_ \
  spare_${register}_nor_0 Y  _031422_ \
  spare_${register}_inv_0 A  _031422_ \
  spare_${register}_inv_0 Y  _031421_

# REQUEST FIELDS
# Each bit of held_write, held_word and held_wdata has an AO32 D gate: A1 is the load
# term (_031387_, or net3664 after two inverters), A2 the rclk reset's release (net3001
# for 37 bits, net3002 for held_wdata[30] and [31]), A3 the port and B2 the keep term
# _031388_. The OR2x4 _069479_ that drives _031387_ takes the reset on A, which goes to a
# spare tie, so both terms lose it. The A2 inputs are made constant: the eight other
# loads of net3001 move to net3002, the inverter that drives net3001 goes to the tie,
# and the two bits on net3002 join net3001.
lappend edits \
  _069479_     A  spare_${register}_low \
  rebuffer3001 A  spare_${register}_low \
  _064697_     B  net3002 \
  _064785_     A2 net3002 \
  _064819_     A2 net3002 \
  _064820_     A2 net3002 \
  _064825_     A2 net3002 \
  _064851_     A2 net3002 \
  _064852_     A2 net3002 \
  _064884_     B2 net3002 \
  _069511_     A2 net3001 \
  _069512_     A2 net3001

set functions [list \
  spare_${fifo}_ao_0         "drop and list_owed_inc: abort entry of the list in progress, only while drop is low" \
  spare_${register}_nor_0    "result: load on the RESULT state without the core reset, into the keep term of the 32 bits" \
  spare_${register}_inv_0    "result: the load inverted, into the read-data term of the 32 bits"]

source [file join [file dirname [info script]] metal_route.tcl]
