# Synthesis of the whole design for the LFE5U-85F
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_verilog -defer rtl/*.v
chparam -set SLOT_CYCLES 9216 -set MAX_LEN 570 concentrator_top
hierarchy -check -top concentrator_top

# Run in two parts, split at the flop mapping, as the netlist of the release
# place and route was made. One synth_ecp5 call gives the same cell counts
# but differs in some cell names and nets, so the placement would not be the
# one recorded in runs/.
synth_ecp5 -nowidelut -top concentrator_top -run begin:map_ffs
synth_ecp5 -nowidelut -top concentrator_top -run map_ffs: -json build/synth/concentrator.json
tee -o build/synth/utilization.txt stat
