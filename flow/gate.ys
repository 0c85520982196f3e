# Netlist of the testbench's concentrator, short configuration, for the gate-level run
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_verilog -defer rtl/*.v
chparam -set SLOT_CYCLES 1024 -set MAX_LEN 58 -set SPILL_RING_BITS 14 -set PHY_RESET_CYCLES 4000 concentrator
hierarchy -check -top concentrator

# Same flop legalization as the release synthesis
synth_ecp5 -nowidelut -top concentrator -run begin:map_ffs
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_DLATCH_?_ x
synth_ecp5 -nowidelut -top concentrator -run map_ffs:
tee -o build/gate/utilization.txt stat
write_verilog -noattr build/gate/concentrator_gate.v
