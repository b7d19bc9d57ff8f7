[tasks]
prove
bmc
free_far_end

[options]
prove: mode prove
bmc: mode bmc
bmc: depth 40
free_far_end: mode bmc
free_far_end: depth 30

[engines]
prove: abc pdr
bmc: abc bmc3
free_far_end: abc bmc3

[script]
prove: read_slang hub_pkg.sv hub_sync.sv hub_link_pclk.sv hub_link_pclk_mutant.sv link_pclk_miter.sv --top link_pclk_miter
bmc: read_slang hub_pkg.sv hub_sync.sv hub_link_pclk.sv hub_link_pclk_mutant.sv link_pclk_miter.sv --top link_pclk_miter
free_far_end: read_slang -D FREE_FAR_END hub_pkg.sv hub_sync.sv hub_link_pclk.sv hub_link_pclk_mutant.sv link_pclk_miter.sv --top link_pclk_miter
prep -top link_pclk_miter
flatten
setundef -init -zero

[files]
../../rtl/hub_pkg.sv
../../rtl/hub_sync.sv
../../rtl/hub_link_pclk.sv
hub_link_pclk_mutant.sv /var/cache/taveuni/build/sby/rtl/top94/hub_link_pclk.sv
link_pclk_miter.sv
