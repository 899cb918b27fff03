outline-2: reduced outline over 48%
===================================

base-2 and reduced-2 ran on the outline derived from base-1 (3025.92 x 1897.56 um, growth 12.2%). Both routed
with no marker, but the reduced outline exceeded its limit and the base one stood at the top of its band.

==========  ===========  ===============  =========  =========
run         cell area    utilization      setup      hold
==========  ===========  ===============  =========  =========
base-2      645,219 um2  43.70%           0.570 ns   0.080 ns
reduced-2   653,714 um2  48.03%           1.056 ns   -0.019 ns
==========  ===========  ===============  =========  =========

The clock tree of ``clk`` took 1,881 buffers for 5,771 sinks, at an average fanout of three, because the leaf
clusters were held to 60 um across in a sparsely placed core::

    [INFO CTS-0018]     Created 1881 clock buffers.
    [INFO CTS-0901]  Latency 820.9 - 1607.1 ps, skew 786.2 ps, largest slew at a register 80.8 ps

A tree built from the same placement with clusters of 120 um took 1,087 buffers and 12,000 um2 less, with 730 ps
of skew and 15 ps more setup slack. Clusters of 200 um without level balancing took 1,026 buffers, with 818 ps of
skew. The flow now clusters at
120 um with balanced levels, and the outline is sized for 43.55%, in the lower half of the band, so that the
reduced outline keeps room for its re-buffering. Global-route overflow was not kept for these two runs.
