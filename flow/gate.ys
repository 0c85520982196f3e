# Netlist of the testbench's concentrator, short configuration, for the gate-level run
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_verilog -defer rtl/*.v
chparam -set SLOT_CYCLES 1024 -set MAX_LEN 58 -set SPILL_RING_BITS 14 -set PHY_RESET_CYCLES 4000 concentrator
hierarchy -check -top concentrator

# Same synthesis steps as the release flow
synth_ecp5 -nowidelut -top concentrator -run begin:map_ffs
synth_ecp5 -nowidelut -top concentrator -run map_ffs:
tee -o build/gate/utilization.txt stat
write_verilog -noattr build/gate/concentrator_gate.v
