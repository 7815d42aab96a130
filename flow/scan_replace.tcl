# muxed scan flops in place of every flop; the chains are stitched after global placement
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# The flow SDC gives the register clock pins the clock's own setup uncertainty, below the
# gates' larger one. It was set on the flops before the swap, and those pin references now
# name other pins of the scan flops, so it is set again on their clock pins.
set_clock_uncertainty -setup 0.22 [all_registers -edge_triggered -clock_pins]
