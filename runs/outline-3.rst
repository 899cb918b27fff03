outline-3: growth after global routing
======================================

base-3 and reduced-3 ran with the smaller tree on 3027.84 x 1890.00 um, sized for 43.55% with a growth of 10.8%.
The tree saved the expected area, but timing repair after the first global route added more than before, most of
it on the coincidence logic of the north-west pair, whose nets the router took around the SRAM stack::

    slack: 5_global_route_first setup -3.929 ns (tns -7.75 ns), hold -0.255 ns, cells 637225 um2
    slack: 5_global_route setup 0.916 ns (tns 0.00 ns), hold 0.086 ns, cells 646398 um2

==========  ===========  ===========  ===========
run         cell area    utilization  setup
==========  ===========  ===========  ===========
base-3      639,730 um2  43.72%       1.003 ns
reduced-3   646,471 um2  48.03%       0.904 ns
base-4      644,313 um2  43.66%       0.996 ns
reduced-4   637,644 um2  47.60%       0.954 ns
==========  ===========  ===========  ===========

Fix: the growth was measured again (12.0%) and the outline derived for 43.55% (3026.88 x 1897.56 um). base-4 and
reduced-4 then came within their limits. The repair after the first global route varies from run to run by about
8,000 um2 (0.2% of utilization), which the band of the base outline must absorb.
