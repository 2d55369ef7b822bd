[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 8

[engines]
smtbmc z3

[script]
prove: read_slang fec_pkg.sv map_ram.sv error_mapper.sv mapper_proof.sv --top mapper_proof
cover: read_slang fec_pkg.sv map_ram.sv error_mapper.sv mapper_proof.sv --top mapper_proof -G START_IDLE=1
prep -top mapper_proof

[files]
rtl/fec_pkg.sv
formal/map_ram.sv
rtl/error_mapper.sv
formal/mapper_proof.sv
