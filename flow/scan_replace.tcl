# muxed scan flops in place of every flop; the chains are stitched after global placement
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
