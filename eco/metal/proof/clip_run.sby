[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang tir_pkg.sv tir_sync.sv tir_ring_node.sv top_ring.sv clip_run_props.sv --top top_ring
prep -top top_ring

[files]
tir_pkg.sv
tir_sync.sv
tir_ring_node.sv
top_ring.sv
clip_run_props.sv
