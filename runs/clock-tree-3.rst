clock-tree-3: the planned clock distribution
============================================

Release 1.2's trees were the tree builder's own, balanced from the clock pins over the whole L. Their latest leaves
hung on nets that the router took round the SRAM stack, and ``clk`` spread over 0.389 / 0.377 ns at the slow corner
(runs/clock-tree-2.rst). This run builds the distribution of the specification's Clock tree section on the RTL of
commit ebf4c21 (release 1.2 with ECO 1 folded in): a buffer against each clock pin, a trunk to one driver per sink
region, SRAM taps ahead of the trees, and the trees evened out by measured delay. Both revisions were laid out from
the same placements (stages 1 to 3 of that commit) to GDS with ``make``, and judged by ``make clock-report``, which
reads the sign-off's parasitics, and by ``signoff run --only slack,electrical,clocks`` (``build/signoff/clk-base``
and ``clk-reduced``).

Result
------

Times in ns, rising arrivals without derates, with the sign-off's parasitics. Release 1.2's columns are those of the
specification at that release, measured on release 1.1's layouts, whose trees release 1.2 kept.

==========================================  ============  ============  ============  ============
figure                                      1.2 base      1.3 base      1.2 reduced   1.3 reduced
==========================================  ============  ============  ============  ============
``clk`` spread, slow                        0.389         0.167         0.377         0.187
``clk`` spread, fast                        0.287         0.154         0.222         0.159
``clk`` insertion delay, mean, slow         1.748         1.564         2.172         1.578
``cmd_clk`` spread, slow                    0.088         0.042         0.026         0.047
least SRAM margin, slow                     0.274         0.847         0.363         0.781
least SRAM margin, fast                     0.119         0.329         0.138         0.307
worst slew inside the trees, slow           0.342         0.195         0.401         0.214
clock nets over 250 um beyond their span    (detoured)    0             (detoured)    0
``clk`` buffers                             1,151         1,062         1,225         1,072
``cmd_clk`` buffers                         107           91            104           90
levels of ``clk``, clock gates counted      10            10            10            11
==========================================  ============  ============  ============  ============

::

    clock: base slow, clk 1.477 to 1.644 ns (spread 0.167, mean 1.564), cmd_clk spread 0.042 ns, 8 of 8 SRAM clocks
      at least 0.10 ns before their earliest read register (least margin 0.847 ns), worst tree slew 0.195 ns,
      0 clock nets round the SRAM stack, 0 faults
    clock: reduced slow, clk 1.475 to 1.661 ns (spread 0.187, mean 1.578), cmd_clk spread 0.047 ns, 8 of 8 SRAM
      clocks at least 0.10 ns before their earliest read register (least margin 0.781 ns), worst tree slew 0.214 ns,
      0 clock nets round the SRAM stack, 0 faults
    CLOCK REPORT PASS: base reduced at slow fast
    CLOCK NEGATIVE PASS: the check failed on eta_slot[0].u_slot.u_sram.u_macro with its clock open, made late and
      brought within 0.10 ns of its readers

The sign-off's timing of the same layouts, its figure ``clock_skew_ns`` included:

=============================================  ==========  ==========
figure                                         base        reduced
=============================================  ==========  ==========
setup slack, slow, ns                          +1.531      +1.322
hold slack, least of all corners, ns           +0.082      +0.085
``clock_skew_ns``                              0.166       0.187
``clock_slew_ps``                              110         87
slack, electrical, clocks                      PASS        PASS
first global-route overflow, tracks            6           9
utilization after routing                      43.62%      47.78%
=============================================  ==========  ==========

Release 1.2 had +1.090 / +1.140 ns of setup slack, a first overflow of 8 / 11 tracks and 43.70 / 47.92%.

The workload's power, from ``signoff run --only power`` on the same layouts (``build/signoff/clk-power-base`` and
``clk-power-reduced``), against release 1.2's base revision (signoff-7). Release 1.2's reduced figures are not on
record in this checkout.

======================================  ==========  ==========  ==========
figure, mW                              1.2 base    1.3 base    1.3 reduced
======================================  ==========  ==========  ==========
clock power (the sign-off's figure)     8.116       7.399       7.517
clock buffers, internal                 3.760       3.247       3.300
clock buffers, switching of their nets  4.197       3.992       4.057
workload power                          29.63       28.98       29.02
======================================  ==========  ==========  ==========

The distribution alone takes 8.8% off the base revision's clock power, mostly in the ``sg13g2_buf_16`` cells, which
fall from 112 (1.77 mW) to 99 (1.01 mW) with the trunk and taps among them. The 20% that release 1.3 asks for is
left to the clock gates of the power changes, which this RTL does not hold yet.

``make check-handoff`` passed on both revisions with ``HANDOFF_SIGNOFF=build/signoff/clk-%``: every view lies within
5 ps of the netlist's timing at its worst slacks and within 4.94 / 6.67 ps at single ports, against 10 ps, where
release 1.2's reduced revision read 13.1 ps (runs/views-1.rst). The ``clk`` pin's net now ends at the pin buffer
beside it in both revisions, and no tree is built on it. Pin access passed on 354 of 354 pins in both.

The trunk
---------

The split of the south channel lies at x = 1,433.84 um, the gap of row N west of the centre SRAM, in both revisions.
Every SRAM's 64 read registers lie in its SRAM's region. In the reduced revision one clock load each of the slots of
``eta_slot[0]`` and ``phi_slot[3]`` was moved to the SRAM's region for that. The region drivers' inputs are reached at
0.45 to 0.52 ns at the slow corner, and their registers end within 1.477 to 1.644 ns (base)::

    clkbuf_region_clk_channel_east  region driver sg13g2_buf_16  1930, 484  0.509  0.692  0.122  994, 1.532 to 1.644
    clkbuf_region_clk_channel_west  region driver sg13g2_buf_16  1081, 495  0.488  0.623  0.084  2452, 1.517 to 1.622
    clkbuf_region_clk_north_west    region driver sg13g2_buf_16  1163, 1297 0.451  0.603  0.126  298, 1.477 to 1.549
    clkbuf_region_clk_west          region driver sg13g2_buf_16  339, 593   0.483  0.649  0.138  2032, 1.496 to 1.623

The turn buffer of the north-west gap's short leg came out as a ``sg13g2_buf_2`` in both revisions, and the west
region's as a ``sg13g2_buf_8`` in the reduced one, from the balance. The trunk legs are 480 to 1,190 um long and
routed within 70 um of their span, on Metal4 and Metal5.

What failed on the way
----------------------

Each try below ran from the same placements through the tree stage, most through GDS, and was measured as above.

- The tree builder with ``-clk_nets`` builds nothing behind a clock gate, which left gate nets of up to 1,152 loads
  and insertion delays of 11 to 26 ns. Naming the gates' nets too made it rebuild the whole clock from the pins,
  with 1,191 buffers and a buffer on the pin net again. The flow now names the trunk's nets with
  ``set_cts_config -skip_nets`` and lets the builder build the rest.
- With the SRAM taps on the clock, the builder counted their 0.5 ns lead as skew, and neither ``-max_skew`` nor its
  own tree repair changed anything. The SRAM pins join their taps after the tree.
- The builder left sibling branches up to 0.2 ns apart and gated branches 0.15 ns off the rest of their region.
  Balancing the groups' middles by buffers ahead of the free loads ran away (those buffers delayed the gates below
  them too, and each round raised the latest arrival by 0.1 to 0.5 ns). Resizing every buffer from the top down to
  end with the latest register raised the base spread from 0.139 to 0.324 ns, since the slew bound kept some early
  leaves where they were. Evening out sibling branches from the leaves up, and then the groups' latest arrivals,
  brought it to 0.129 ns.
- Balanced on estimates alone, the north-west gap's region was 0.07 ns early at sign-off, although the flow's own
  extraction had it even. The platform's estimate values take 2 Ohm for a cut where the kit and the sign-off take
  20 Ohm, and a trunk leg of 830 um read 248 Ohm in the flow against 1,030 Ohm at sign-off. The ECO stage now
  extracts with the kit's cut resistances and evens the clock out again by sizes alone.
- The registers of the crossbar window gate of ``eta_slot[3]`` lie on both sides of the stack (2 in the base
  revision, 6 in the reduced one, north of it). Its tree net across was routed 2,066 um for a span of 1,468 um
  (base) and 1,162 um for 819 um (reduced), the latest leaves of the clock. Giving such nets the trunk's rule and a
  ``sg13g2_buf_16`` helped the base revision only. The far registers now hang on a leg of their own through the
  split's gap and the strip by the notch.

The balancing variants measured with the sign-off's parasitics, each from the same placements to GDS:

================================================================  ===========  ===========  ======================
variant                                                           base spread  red. spread  stack crossing
================================================================  ===========  ===========  ======================
groups' middles aligned, trimmed again in the ECO stage           0.163        0.211        within 250 um
groups' latest arrivals aligned                                   0.139        0.240        reduced 1,162 / 819 um
every buffer resized from the top down to the latest register     0.324        not run      within 250 um (base)
sibling branches evened by size, then the groups                  0.229        0.234        reduced 1,173 / 819 um
sibling branches evened by size and buffers, then the groups      0.129        0.174        reduced 1,162 / 819 um
the same with the legs across the stack (this run)                0.167        0.187        within 250 um
================================================================  ===========  ===========  ======================

With the legs across the stack the base spread rose by 0.038 ns, and the reduced revision's crossing net left the
way round the pair. In the base revision the north-west gap's registers now end first (1.477 to 1.549 ns) and the
channel's east region last (up to 1.644 ns), where the ECO stage's extraction had them within 30 ps. The difference
lies in the trunk's wide wires, as the next paragraph shows. The reduced revision keeps 0.013 ns of the 0.20 ns. All runs repeat exactly: ``make`` gave the same DEF as the last try (hashes 52135df4 and 65f12b27).

Later variants were measured and not kept (see the next section). The ECO stage extracting the routed DEF in the
open timer, as the sign-off does, gave 0.155 / 0.186 ns. The router's extraction gives two trunk legs 0.54 kOhm each
where the open timer's gives 0.73 and 0.81 kOhm on the same DEF, and the other nets agree within 1%, so this is
where the sign-off's view of the trunk differs from the flow's.

A netlist with more clock gates
-------------------------------

The flow also ran, unchanged, on the placements of the power work's RTL as the main branch held it (81 clock gates,
5 registers of ``eta_slot[3]``'s crossbar gate across the stack in the base revision), from its stage 3 to the final
stage, in a scratch folder. It built every tree, met the SRAM bound and left no clock net round the stack, but missed
the ``clk`` spread:

========================================  ============  ============
figure                                    base          reduced
========================================  ============  ============
``clk`` spread, slow, ns                  0.254         0.248
``cmd_clk`` spread, slow, ns              0.068         0.019
least SRAM margin, slow and fast, ns      0.891, 0.370  0.907, 0.379
worst slew inside the trees, slow, ns     0.189         0.192
clock nets over 250 um beyond their span  0             0
flow's setup slack, ns                    +1.624        +1.656
========================================  ============  ============

Its earliest registers are free ones of the channel's west region, on one branch of the tree builder that ends about
0.15 ns before the rest of that free group. The balance evens groups by their latest register and sibling branches
by size, and neither reached that branch. Four changes were tried on the base revision of both netlists, and none
was kept:

==================================================================  ===============  ================
change                                                              spread, ebf4c21  spread, 81 gates
==================================================================  ===============  ================
none (this run)                                                     0.167            0.254
registers on no gate on a buffer of their own, balanced as a group  0.192            0.219
ECO stage extracting in the open timer, as the sign-off does        0.155            0.254
sibling branches evened after the groups, up to three buffers each  0.167            0.326
leaves more than 0.14 ns early slowed or delayed to the latest      0.167            0.228
==================================================================  ===============  ================

The last one touched no leaf of the first netlist, and on the second resized or added 94 buffers at the tree stage and
resized 334 in the ECO stage, with the slew inside the trees up to 0.275 ns. The bound of 0.20 ns is therefore not met
on that netlist, and the balance inside the groups is the next work.

Not run
-------

No whole sign-off, and none of DRC, LVS, antenna, IR drop or the function checks on these layouts. The power of the
netlist with more clock gates was not measured here.
