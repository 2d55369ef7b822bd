[tasks]
order clock_group
order_cover clock_group
order_broken clock_group
prove miter_group
broken miter_group

[options]
order: mode prove
order: aigsmt z3
order_cover: mode cover
order_cover: depth 40
order_broken: mode prove
order_broken: aigsmt z3
prove: mode prove
prove: depth 4
broken: mode bmc
broken: depth 24
multiclock on

[engines]
order: abc pdr
order_cover: smtbmc z3
order_broken: abc pdr
prove: smtbmc z3
broken: smtbmc z3

[script]
order: read_slang cells.sv sync_bit.sv clock_mux.sv clock_gate.sv clock_reset.sv first_reset.sv reset_order_proof.sv --top reset_order_proof
order_cover: read_slang cells.sv sync_bit.sv clock_mux.sv clock_gate.sv clock_reset.sv first_reset.sv reset_order_proof.sv --top reset_order_proof
order_broken: read_slang cells.sv sync_bit.sv clock_mux.sv clock_gate.sv clock_reset_broken.sv first_reset.sv reset_order_proof.sv --top reset_order_proof
clock_group: prep -flatten -top reset_order_proof
miter_group: read_verilog -formal -sv record_ram_free.sv
prove: read_slang fec_pkg.sv event_builder.sv event_builder_mutant.sv burst_queue.sv record_queue.sv first_reset.sv bundle_toggle_miter.sv --top bundle_toggle_miter
broken: read_slang fec_pkg.sv event_builder.sv event_builder_broken.sv burst_queue.sv record_queue.sv first_reset.sv bundle_toggle_miter.sv --top bundle_toggle_miter -G HELPERS=0
miter_group: prep -flatten -top bundle_toggle_miter
memory_map
setundef -zero -init

[files]
rtl/fec_pkg.sv
formal/cells.sv
rtl/sync_bit.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/clock_reset.sv
copies/clock_reset_broken.sv
rtl/event_builder.sv
copies/event_builder_mutant.sv
copies/event_builder_broken.sv
rtl/burst_queue.sv
rtl/record_queue.sv
formal/record_ram_free.sv
formal/first_reset.sv
formal/reset_order_proof.sv
formal/bundle_toggle_miter.sv
