* bypass meets only a pass transistor channel and enable is missing from the port list

.SUBCKT inverter A Z vdd gnd
Xp Z A vdd vdd sky130_fd_pr__pfet_01v8 m=1 w=1.12 l=0.15
Xn Z A gnd gnd sky130_fd_pr__nfet_01v8 m=1 w=0.74 l=0.15
.ENDS inverter

.SUBCKT latch_macro d bypass q vdd gnd
Xinput d dbar vdd gnd inverter
Xpass bypass dbar q gnd sky130_fd_pr__nfet_01v8 m=1 w=0.42 l=0.15
.ENDS latch_macro
