[tasks]
prove
mutant

[options]
prove: mode prove
prove: depth 2
mutant: mode bmc
mutant: depth 16

[engines]
smtbmc z3

[script]
prove: read_slang fec_pkg.sv cells.sv sync_bit.sv register_bank.sv map_data_high_proof.sv --top map_data_high_proof
mutant: read_slang fec_pkg.sv cells.sv sync_bit.sv register_bank_mutant.sv map_data_high_proof.sv --top map_data_high_proof -G HELPERS=0
prep -flatten -top map_data_high_proof

[files]
rtl/fec_pkg.sv
formal/cells.sv
rtl/sync_bit.sv
rtl/register_bank.sv
copies/register_bank_mutant.sv
formal/map_data_high_proof.sv
