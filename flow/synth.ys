# Synthesis of the whole design for the LFE5U-85F
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_verilog -defer rtl/*.v
chparam -set SLOT_CYCLES 9216 -set MAX_LEN 570 concentrator_top
hierarchy -check -top concentrator_top
synth_ecp5 -nowidelut -top concentrator_top -run begin:map_ffs
# Synchronous set and reset stay in the LUTs: mapped to the flops' LSR input,
# every small group of flops with its own synchronous reset becomes a control
# set of its own, and a slice's flops must share CLK, LSR and CE. Only the
# asynchronous resets use LSR.
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_DLATCH_?_ x
synth_ecp5 -nowidelut -top concentrator_top -run map_ffs: -json build/synth/concentrator.json
tee -o build/synth/utilization.txt stat
