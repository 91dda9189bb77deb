# Release 1.2, metal only: an unaligned word transfer gets ERROR.
# Size bit 0 is read as hsize[0] | haddr[1] | haddr[0] at net1598, the output of the port buffer
# of hsize[0], which feeds both the direct size decision and the captured size. The OR is built
# from spares as NAND2(NOR2(haddr[1], haddr[0]), INV(hsize[0])), and each offset port gets a
# spare buffer. Nets named eco_* are new.

base_commit = "35ad37d7828deead2491cdb06b60fbc4cfa312c7"
base_revision = 0x11
revision = 0x12

# the port buffer of hsize[0] hands net1598 to the NAND2
[[reconnect]]
pin = "input1598/Y"
net = "eco_size_0"

# spares, each taken as the nearest free one of its kind to what it serves, in this order
[[spare]]
label = "offset_1_buffer"
kind = "buffer"
near = ["haddr[1]"]
pins = { A = "haddr[1]", Y = "eco_offset_1" }

[[spare]]
label = "offset_0_buffer"
kind = "buffer"
near = ["haddr[0]"]
pins = { A = "haddr[0]", Y = "eco_offset_0" }

[[spare]]
label = "size_nand"
kind = "nand2"
near = ["u_ahb_regs._0505_", "hold3030", "input1598"]
pins = { A = "eco_offset_none", B = "eco_size_0_n", Y = "net1598" }

[[spare]]
label = "size_inverter"
kind = "inverter"
near = ["input1598", "size_nand"]
pins = { A = "eco_size_0", Y = "eco_size_0_n" }

[[spare]]
label = "offset_nor"
kind = "nor2"
near = ["offset_1_buffer", "offset_0_buffer", "size_nand"]
pins = { A = "eco_offset_1", B = "eco_offset_0", Y = "eco_offset_none" }

# revision 0x11 to 0x12: bit 0 moves to its low tie and bit 1 to its high tie
[[tie]]
bit = 0
to = "lo"

[[tie]]
bit = 1
to = "hi"
