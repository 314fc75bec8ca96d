# ECO 2: UNMAPPED BUS OFFSETS GET ERROR
# The RTL change ORs the decode of offsets 0x010 to 0x3FC (haddr[10] low and
# haddr[9:4] not all zero) into the refusal of a transfer that is not an aligned
# word. haddr[0] feeds nothing but that refusal, so the core logic is given
# haddr[0] | unmapped in its place, and the netlist's refusal gates, wherever
# synthesis put them, stay as they are.
set refusal [eco_loads haddr\[0\]]

eco_gate clear_54   nor2  {haddr[4] haddr[5]}
eco_gate clear_76   nor2  {haddr[6] haddr[7]}
eco_gate clear_98   nor2  {haddr[8] haddr[9]}
eco_gate set_74     nand2 {clear_54 clear_76}
eco_gate set_98     inv1  {clear_98}
eco_gate clear_94   nor2  {set_74 set_98}
eco_gate unmapped   nor2  {haddr[10] clear_94}
eco_gate served     nor2  {haddr[0] unmapped} $refusal
eco_gate refused_0  inv1  {served} $refusal
eco_move_loads haddr\[0\] refused_0
