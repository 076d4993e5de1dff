# input B of a NAND2 of group x13_y05 off its tie net
s/ ( spare_x13_y05_nand2_0 B )//
