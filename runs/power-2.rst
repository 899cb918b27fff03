power-2: power changes in the RTL
=================================

Four changes of the RTL were made against the causes that the breakdown of the workload power shows, each in its own
commit, and each cumulative state was laid out and measured. Every layout is the base revision, built from an export
of its commit by the flow of this branch (``make LAYOUT_THREADS=4 build/layout/base/8_final.def
build/layout/base/hoopoe_cm.gds``). Power is the sign-off's own figure, ``signoff run signoff/hoopoe_cm.toml --only
power``, on the run ``test=workload`` at 8.3167 ns, typical corner, with parasitics extracted from each layout. The
reference is the base revision of commit ebf4c21 (release 1.2 with ECO 1 folded in), built by the same flow, with its
sign-off run power-fold. The power runs of this record are power-1 to power-4 and power-4x, one for each state below,
and runs/runs.csv lists their layouts as power-2-c1 to power-2-c124.

=========  =======  =========  =====  ==========  =====  =====  ========  =========
state      commit   power, mW  clock  sequential  logic  SRAM   internal  switching
=========  =======  =========  =====  ==========  =====  =====  ========  =========
reference  ebf4c21  29.635     8.006  16.338      2.062  3.228  23.117    6.507
1          963af01  26.857     7.215  14.508      1.907  3.228  20.958    5.888
1+2        1f95fa5  22.596     6.540  11.661      1.166  3.228  17.843    4.742
1+2+3      5a58019  22.792     6.804  11.646      1.278  3.065  17.680    5.101
1+2+3+4    1be2613  20.428     6.034  10.090      1.240  3.065  15.894    4.523
1+2+4      c456bc5  20.340     5.873  10.137      1.102  3.228  15.837    4.493
=========  =======  =========  =====  ==========  =====  =====  ========  =========

Leakage is 0.011 mW in every state. The columns are the report's ``power_mw``, ``clock_power_mw``,
``sequential_power_mw``, ``combinational_power_mw``, ``macro_power_mw``, ``internal_power_mw`` and
``switching_power_mw``. Change 3 cost more than it saved (below), so it was reverted, and the final state is 1+2+4 at
commit c456bc5. Its power is 9.30 mW or 31.4% below the reference, and its clock figure 26.6% below.

The groups below are sums over ``power/instances.tsv`` of each run, by instance name and cell, as count and mW: the
tree's buffers (``clkbuf_*``, ``clkload*``), the ``sg13g2_slgcp_1`` gates, the named registers, the SRAMs and all
other cells. The enable groups are the 949 registers that change 2 put behind new gates, the crossbar offsets aside.

=====================  ==============  ==============  ==============  ==============  ==============  ==============
group                  reference       1               1+2             1+2+3           1+2+3+4         1+2+4
=====================  ==============  ==============  ==============  ==============  ==============  ==============
clock buffers            1,303  7.722    1,267  7.034    1,339  6.098    1,349  6.326    1,430  5.740    1,350  5.505
clock gates                 40  0.157       48  0.181       81  0.381       81  0.379       81  0.294       81  0.295
SRAM read registers        512  2.817      512  0.875      512  0.888      512  0.869      512  0.834      512  0.892
read strobe registers        0      0        8  0.038        8  0.038        8  0.042        8  0.038        8  0.038
enable groups              837  4.374      837  4.381      837  1.925      837  1.912      837  1.922      837  1.923
crossbar offsets           112  0.579      112  0.585      112  0.222      112  0.219      112  0.069      112  0.071
crossbar windows           512  0.937      512  0.937      512  0.937      512  0.942      512  0.251      512  0.238
slot windows               512  0.928      512  0.928      512  0.932      512  0.932      512  0.240      512  0.236
other registers          3,719  6.703    3,720  6.764    3,720  6.721    3,720  6.728    3,720  6.736    3,720  6.739
SRAMs                        8  3.228        8  3.228        8  3.228        8  3.065        8  3.065        8  3.228
logic and fill         204,812  2.190  204,460  1.907  202,603  1.227  202,769  1.376  202,697  1.240  202,482  1.175
=====================  ==============  ==============  ==============  ==============  ==============  ==============

Area is the standard-cell area of the synthesis report (``make synth``, slow corner), and the layout's cell area and
utilization after its last stage. Setup and hold are the layout's own figures at that stage, from the flow's
extraction. The overflow is the last figure of the first global route, in tracks.

=========  ===================  =================  ===========  =========  ========  =====  ========
state      synthesis, um2       layout cells, um2  utilization  setup, ns  hold, ns  gates  overflow
=========  ===================  =================  ===========  =========  ========  =====  ========
reference  480,593.0            645,623            43.69%       1.047      0.083     40     6
1          481,508.1 (+915)     648,091            43.75%       1.182      0.085     48     9
1+2        464,774.6 (-16,734)  632,431            43.38%       1.095      0.076     81     64
1+2+3      467,360.1 (+2,586)   639,647            43.55%       1.063      0.079     81     62
1+2+3+4    467,895.8 (+536)     640,382            43.57%       1.331      0.078     81     179
1+2+4      464,882.3            634,846            43.44%       1.144      0.075     81     8
=========  ===================  =================  ===========  =========  ========  =====  ========

1. SRAM read registers
----------------------

Cause: the 512 read registers stood on the free clock and loaded in every cycle, at 5.50 uW each (2.817 mW), while
the macro's output changes only at an edge that reads. Change: a register of the read strobe that the macro sampled
(``enable & read``) opens a gate in the cycle after each read, and the read registers sit behind it, so they hold the
same word as before. Gain: 2.78 mW, of which 1.94 mW in the read registers (1.71 uW each) and 0.69 mW in the tree,
which lost its leaves on the free clock. Area: 8 gates and 8 strobe registers, +915 um2. The gate delays the capture
clock of the SRAM read, which adds setup margin. The gate must stand at the centroid of its 64 registers so that the
SRAM clock still arrives at least 0.10 ns ahead of them. The flow places it by timing alone, and the planned clock
distribution has to keep it there.

2. Clock gates for shared enables
---------------------------------

Cause: 949 registers loaded through enable multiplexers on the free clock, at 5.2 uW each, in groups of 8 to 89 that
share one enable. They were listed from the synthesized netlist (``$_DFFE_`` registers) and grouped by the RTL
condition that loads them. Change: 33 gates, one per enable, in place of the multiplexers, with asynchronous resets
kept.

===============================  ==================================================  ==============  ===============
group                            enable                                              registers       gates
===============================  ==================================================  ==============  ===============
finder stages 1, 2 and 3         ``start``, ``stage1_ready``, ``stage2_ready``       35, 61, 41      3 per finder
allocator slot registers         ``start``                                           46              1 per allocator
crossbar offsets                 ``start``                                           14              1 per crossbar
SRAM address                     ``start | address_beat[0] | address_beat[1]``       9               1 per slot
declustering steps               ``step[1]``, ``step[4]``, ``step[5]``, ``step[6]``  60, 72, 16, 16  4
sorter stages 1, 2 and 3         ``start``, ``step[0]``, ``step[1]``                 89, 10, 32      3
crossing number                  ``start``                                           8               1
trigger word and readout record  ``start & run_enable``                              96              1
===============================  ==================================================  ==============  ===============

Gain: 4.26 mW. The grouped registers fell from 4.97 to 2.15 mW (offsets included), the tree by 0.94 mW and the logic
by 0.68 mW, since the multiplexers are gone, while the 33 gates added 0.20 mW. Area: -16,734 um2 of synthesized cell
area, and the layout's cells fell by 15,660 um2. The new draw of mutants holds one more control survivor, which
``make prove-survivors`` now covers (doc/verification.rst).

One group gains nothing. The SRAM address of a slot loads on every beat, occupied or not, so its gate never closes
on the workload. In the final state the eight address gates draw 0.046 mW and the 79 address registers 0.447 mW,
against 0.449 mW on the free clock in the reference. Removing those gates would save about 0.04 mW, below what two
layouts can resolve, and was not tried.

3. Reads of empty windows skipped, then reverted
------------------------------------------------

Cause expected: the SRAMs took 3.23 mW, and a threshold read whose window holds no hit cannot change a code. Change:
the crossbar ORs its shifter output in the cycle that registers the window, and the slot reads thresholds 1 and 2
only when that OR is set. Threshold 0 is still read ahead of its window. Result: the workload has few empty windows in
occupied slots. The mean probability of ``sram_read`` in the activity fell from 0.199 to 0.194, 2.6% fewer reads, and
the SRAM power fell by 0.163 mW. The eight 64-bit OR trees follow the shifter output and cost 0.11 to 0.14 mW of
combinational power, and both layouts with the change had 0.23 mW more in the tree. Measured twice, the change added
0.196 mW on 1+2 and 0.088 mW on 1+2+4, with +2,586 and +3,014 um2 of synthesized area and +7,216 and +5,536 um2 of
layout cells. It was reverted in its own commit (c456bc5).

4. Idle slots held
------------------

Cause: the offsets and both window registers of every slot loaded in every crossing, 1,136 registers at about 1.8 uW
each behind their gates (1.87 mW of windows and 0.22 mW of offsets after change 2), although a slot without a
cluster reads code 0 whatever its window holds. Change: the offset and window gates of a slot also need its valid
flag. The pivot bits still reload in every crossing, and ``make prove-idle-slot`` proves that an idle or withheld
slot ends with code 0 (doc/verification.rst). Gain: 2.26 mW on 1+2 (state 1+2+4) and 2.36 mW on 1+2+3. The windows
fell to a quarter (0.47 mW for both) and the offsets to 0.07 mW, since the workload fills about one slot crossing in
five, and the tree fell by 0.59 mW. Area: +108 um2 on 1+2 and +536 um2 on 1+2+3.

The final state
---------------

The sign-off's timing of the final layout (``--only slack``, run slack-final) passed every mode and corner, with
setup slack of +1.119 ns and hold slack of +0.039 ns. ``make clock-report`` on the same layout, with the sign-off's
parasitics, found every SRAM clock ahead of its read registers::

   clock: base slow, clk 1.638 to 2.221 ns (mean 1.768), 8 of 8 SRAM clocks no later than their earliest read register (least margin 0.338 ns), worst tree slew 0.532 ns, 0 faults
   clock: base fast, clk 0.701 to 1.029 ns (mean 0.763), 8 of 8 SRAM clocks no later than their earliest read register (least margin 0.118 ns), worst tree slew 0.346 ns, 0 faults

The ``clk`` spread of 0.583 ns at the slow corner and the in-tree slew of 0.532 ns are worse than release 1.1's
0.389 and 0.342 ns. The eight latest registers hang on two leaves behind the window gate of
``eta_slot[3].u_crossbar``, on a net routed 2,546 um for a span of 452 um, the detour round the SRAM stack that the
planned clock distribution removes. The
equivalence check (``make eq``) passed on the placed netlist of every state, and ``make check-scan-base`` shifted a
pattern through all eight chains of the final routed netlist (6,201 flops on chains of 825 and 426). ``make
check-reset-rtl check-reset-base`` passed on the final RTL and routed netlist.

Not measured
------------

- The reduced revision was not laid out for any state, and no whole sign-off was run. Timing of the intermediate
  states is the layout's own figure, without the sign-off's extraction, derates and fast corner.
- The gain of each change includes the difference between two independent layouts, whose tree alone moved by
  0.23 mW with change 3, which adds no register. Gains under about 0.3 mW are therefore not resolved.
- The gates stand where the placer put them. No script holds a gate at the centroid of its registers.
- The final base revision fills 43.44%, below the band of 43.50 to 43.77%, because change 2 freed area. No spare
  cells were added for it here, so the figure stands against 44% with change 2 as its cause.
- Power was measured at the typical corner on the workload alone, from a simulation without delays, so glitches are
  left out. IR drop, DRC, LVS and the gate-level bench were not run.
