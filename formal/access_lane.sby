[tasks]
prove
broken

[options]
prove: mode prove
prove: depth 2
broken: mode bmc
broken: depth 16

[engines]
smtbmc z3

[script]
read_verilog -formal -sv map_ram_free.sv
prove: read_slang fec_pkg.sv cells.sv sync_bit.sv register_bank.sv error_mapper.sv error_mapper_mutant.sv access_lane_miter.sv --top access_lane_miter
broken: read_slang fec_pkg.sv cells.sv sync_bit.sv register_bank.sv error_mapper.sv error_mapper_broken.sv access_lane_miter.sv --top access_lane_miter -G HELPERS=0 -G START_IDLE=1
prep -flatten -top access_lane_miter

[files]
rtl/fec_pkg.sv
formal/cells.sv
rtl/sync_bit.sv
rtl/register_bank.sv
rtl/error_mapper.sv
copies/error_mapper_mutant.sv
copies/error_mapper_broken.sv
formal/map_ram_free.sv
formal/access_lane_miter.sv
