[tasks]
prove
free_replay

[options]
prove: mode prove
free_replay: mode bmc
free_replay: depth 30

[engines]
prove: abc pdr
free_replay: abc bmc3

[script]
prove: read_slang hub_pkg.sv hub_sync.sv hub_link_core.sv hub_link_core_mutant.sv port109_miter.sv --top port109_miter
free_replay: read_slang -D FREE_REPLAY hub_pkg.sv hub_sync.sv hub_link_core.sv hub_link_core_mutant.sv port109_miter.sv --top port109_miter
prep -top port109_miter
flatten
setundef -init -zero

[files]
../../rtl/hub_pkg.sv
../../rtl/hub_sync.sv
../../rtl/hub_link_core.sv
hub_link_core_mutant.sv /var/cache/taveuni/build/sby/rtl/port109/hub_link_core.sv
port109_miter.sv
