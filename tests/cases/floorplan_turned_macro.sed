# the first macro of bank 1 turned to R0, where its row is MX
/u_bank[^0-9]*1[^0-9].*u_sram_first.*sky130_sram_2kbyte/ s/) FS ;/) N ;/
