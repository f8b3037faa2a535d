# Clock wire resistance and capacitance for estimates once the trees are built
# The platform's clock figures, 2.49 ohm and 0.145 fF a micron, lie near Metal2's. The routed clock nets of run
# 36 that are over 300 um long ran 11% on Metal2, 26% on Metal3, 37% on Metal4 and 25% on Metal5, which with the
# kit's layer figures comes to 1.08 ohm and 0.149 fF a micron. With the platform's figures the long runs to the
# east receivers read up to 0.4 ns slower than after routing, and link 3's capture flops, lined up on that
# estimate, came out 0.8 ns early against the mean of the link_clk port registers.
set_wire_rc -clock -resistance 1.08e-3 -capacitance 1.49e-4
