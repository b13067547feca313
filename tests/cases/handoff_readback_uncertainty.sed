# handoff_readback_uncertainty.sed : 2 ps more setup uncertainty on clk
# applied to the functional constraints at SS, caught by the read-back comparison
s/^set_clock_uncertainty -setup 30\.0000 clk$/set_clock_uncertainty -setup 32.0000 clk/
