# the libraries named by their paths in the build folder
s|^# libraries: .*|# libraries: build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib|
