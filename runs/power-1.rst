power-1: the workload power of release 1.2
==========================================

The sign-off puts the workload power of release 1.2 at 29.63 mW (``base-eco1``) and 29.58 mW (``reduced-eco1``).
Release 1.3 must bring both to 26.6 mW or less and cut the sign-off's clock figure by 20%. This run breaks the two
figures down to their causes, so that each change of release 1.3 is chosen from a measured share and its gain can
be checked on the same workload at the same period.

The inputs are the whole sign-off runs of release 1.2 from a clean clone of commit 9fa8440, the folders
``build/signoff/hoopoe_cm-base-eco1`` and ``build/signoff/hoopoe_cm-reduced-eco1`` of that clone. The sign-off
computes the power at the typical corner (1.20 V, 25 C) with its own parasitics, and the activity of every pin
comes from its simulation of the routed netlist on the bench run ``+test=workload`` (4,670 ``clk`` cycles, 38,839
ns). Three commands made the tables below:

- ``make power-report POWER_RUN=FOLDER`` (checks/power_breakdown.py) on each of the two folders, 19 s each.
- ``make power-probe`` (checks/power_probe.sv, checks/power_probe.py), the same workload on the RTL of this
  branch, with a counter bound into every slot pipeline, 28 s with the build.
- ``make power-report-negative`` and ``make power-probe-negative``, the negative runs of both scripts.

The sign-off's figures
----------------------

From report.json of each run::

   "power_mw": 29.62795296603661,
   "clock_power_mw": 8.115896389458754,
   "sequential_power_mw": 16.339885176533286,
   "macro_power_mw": 3.2281631138175726,

The per-instance table (power/instances.tsv) gives each cell's internal, switching, leakage and total power in
W, for example (tabs shown as spaces)::

   eta_slot[0].u_slot.u_sram.read_data[5]$_DFF_P_  sg13g2_sdfrbpq_1  5.133905233378755e-6  5.456857934404979e-7  6.710883515559374e-10  5.680262347595999e-6
   eta_slot[0].u_slot.window_q[5]$_DFF_P_  sg13g2_sdfrbpq_1  1.7570861245985725e-6  1.3484545924313807e-8  6.576409972147701e-10  1.7712283124637906e-6
   spare_logic_0_0_flop_0  sg13g2_sdfrbpq_1  5.152865924173966e-6  0.0  6.561889920320141e-10  5.153522124601295e-6
   eta_slot[0].u_slot.u_sram.u_macro  RM_IHPSG13_1P_512x64_c2_bm_bist  0.0006754377973265946  1.6031719951570267e-6  3.9603099821761134e-7  0.0006774369976483285

The script takes the sign-off's own power groups again from power/clocks.log and sums the table into them. Every
figure of report.json is met within 1 ppm on both revisions, so the tables below rest on the same numbers as the
sign-off.

==============  ==========================  ========  =======
figure          report.json key             base mW   reduced
==============  ==========================  ========  =======
total           ``power_mw``                29.628    29.584
clock           ``clock_power_mw``          8.116     7.967
sequential      ``sequential_power_mw``     16.340    16.358
combinational   ``combinational_power_mw``  1.944     2.030
macro           ``macro_power_mw``          3.228     3.228
internal        ``internal_power_mw``       23.255    23.055
switching       ``switching_power_mw``      6.362     6.517
leakage         ``leakage_power_mw``        0.011     0.011
==============  ==========================  ========  =======

Most of the power goes into clocking. Internal power is 78% of the total, and most of that is drawn by the clock
pins of registers on every edge that reaches them, whether their data moves or not.

By cell class
-------------

The class of a cell is decided from the netlist. A clock buffer lies on the trace of ``clk`` or ``cmd_clk`` from
its port through buffers and gates, and a register is behind a gate when that trace reaches its clock pin through a
gate's ``GCLK``. A register has an enable multiplexer when one net of its D cone, held at one value, makes D equal
Q. That test finds 967 of the 1,009 registers whose synthesis name marks an enable (base), and one more
(``u_framer.locked``). Of the 42 that it misses, 29 load on a combination of conditions (``u_coincidence.code``
and the upper bits of ``sram_address``), so no single net holds them. The other 13 (six bits of
``u_declustering.phi_center_out``, a counter and four flags) were not resolved by the test, and they count as
registers without an enable.

=============================================  =======  =======  ==========  =======
class                                            cells  base mW  reduced mW  uW each
=============================================  =======  =======  ==========  =======
clock buffers                                    1,258    7.958       7.809     6.33
clock gates                                         40    0.158       0.158     3.96
registers behind a gate                          4,302    5.954       5.958     1.38
registers on a free clock, enable multiplexer      968    4.970       5.009     5.13
registers on a free clock, no enable               922    5.360       5.331     5.81
SRAMs                                                8    3.228       3.228    403.5
logic                                           23,329    1.944       2.030     0.08
spares                                             298    0.055       0.061     0.19
tie and fill cells                             180,918        0           0        0
=============================================  =======  =======  ==========  =======

Cell counts are those of ``base-eco1``. A register on the free ``clk`` whose D and Q never toggle (53 of them, the
spare flops among them) draws 5.18 uW, which is the internal power of its clock pin, and its pin adds 0.51 uW of
switching on its clock net. A register behind a gate that opens on one cycle in three draws 1.8 uW. Every
register on the free clock therefore costs about 5.7 uW whether its data moves or not.

By unit
-------

Registers, gates and SRAMs belong to the unit in their name. Any other cell goes with the unit that takes most of
its loads. The four slots of a projection are added up here, and the script's table lists them one by one.

==========================  =====  ========  =======  ==========
unit                        cells  area um2  base mW  reduced mW
==========================  =====  ========  =======  ==========
clock tree                  1,258  24,926    7.958    7.809
``u_framer``                4,470  165,745   5.378    5.409
``eta_slot[*].u_slot``      2,741  658,507   4.268    4.317
``phi_slot[*].u_slot``      2,338  652,106   4.240    4.241
``phi_slot[*].u_crossbar``  4,473  56,424    1.110    1.118
``eta_slot[*].u_crossbar``  4,497  56,585    1.067    1.040
``u_declustering``          1,451  22,380    1.098    1.090
``u_eta_finder``            3,317  36,712    0.946    0.947
``u_phi_finder``            3,303  36,556    0.927    0.951
``u_sorter``                1,030  16,351    0.821    0.820
``u_output``                474    9,720     0.613    0.621
``u_config``                2,043  88,780    0.541    0.542
``u_eta_allocator``         220    4,496     0.298    0.304
``u_phi_allocator``         211    4,491     0.299    0.300
spares, scan and reset      1,648  13,292    0.064    0.074
==========================  =====  ========  =======  ==========

A few register groups draw most of the register power. Slots are added up.

==========================================  =========  ============  ========  =======  =========
register group                              registers  clock         uW each   base mW  Q toggles
==========================================  =========  ============  ========  =======  =========
``*_slot[*].u_slot.u_sram.read_data``       512        free          5.45      2.789    0.060
``u_framer.hit_q``                          216        free          5.83      1.260    0.045
``u_framer.confirm_*`` (three copies)       1,152      gated, 1/3    1.83      2.106    0.007
``u_framer.pivot_*`` (two copies)           512        gated, 1/3    1.85      0.949    0.015
``u_framer.beat0_q``, ``beat1_q``           392        gated, 1/3    1.96      0.768    0.011
``*_slot[*].u_crossbar.window``             512        gated, 1/3    1.84      0.941    0.009
``*_slot[*].u_slot.window_q``               512        gated, 1/3    1.82      0.932    0.009
==========================================  =========  ============  ========  =======  =========

Q toggles are per ``clk`` cycle and bit. The SRAM read data registers capture the macro's output on every edge,
although it changes only after a read.

Registers sharing a load enable
-------------------------------

The enables are compared by function (their value on random values of the registers that they are made from), so
that copies made by synthesis fall into one group. Twenty groups hold 8 or more registers on ``clk`` (886 in
``base-eco1``, 893 in ``reduced-eco1``), and 30 smaller groups hold 82. The largest groups:

======================================================  =========  =====  =======  =========
enable made from                                        registers  duty   base mW  saving mW
======================================================  =========  =====  =======  =========
``u_sorter.ready`` and ``run_enable`` (output words)    96         0.097  0.489    0.487
``u_declustering.ready`` (sorter stages)                89         0.331  0.454    0.332
``u_framer.pivot_ready`` (finder ``group_base``)        70         0.332  0.357    0.260
``u_declustering.step[4]``                              65         0.332  0.327    0.241
``u_eta_finder.stage1_ready``                           61         0.332  0.313    0.226
``u_phi_finder.stage1_ready``                           61         0.332  0.312    0.226
``u_declustering.step[1]``                              60         0.332  0.307    0.222
``u_eta_allocator.ready`` (crossbar offsets)            56         0.332  0.291    0.207
``u_phi_allocator.ready`` (crossbar offsets)            56         0.332  0.295    0.207
eight more groups of 10 to 46 registers                 248                        0.893
three groups of ``sram_address`` (load on every beat)   24         0.996  0.139    none
======================================================  =========  =====  =======  =========

The duty is the share of time that the enable is active in the workload. A gate in place of the multiplexers is
taken to save 5.69 uW per register for the share of cycles that it is closed, less one gate (6.14 uW, the median
of the present ``clk`` gates). Most enables are active on one beat in three, because each stage loads once per
crossing.

Clock tree
----------

Both trees are the tree builder's own, 10 levels deep on ``clk``. The registers sit at level 10 (base) or at
levels 9 and 10 (reduced), and the SRAM clock pins at levels 6 to 8. The gates sit at levels 5 to 9 and drive
their own subtrees, so little of a gated branch is on the free clock.

==========================  ============  ==========  ============  =======  ===============  ==========
``clk`` part                base buffers  base sinks  base wire pF  base mW  reduced buffers  reduced mW
==========================  ============  ==========  ============  =======  ===============  ==========
free, leaf buffers          295           1,870       3.50          2.897    297              2.885
free, above the leaves      99                        5.04          2.475    103              2.285
below gates, leaf buffers   603           3,914                     1.645    641              1.659
below gates, above leaves   154                                     0.782    184              0.847
==========================  ============  ==========  ============  =======  ===============  ==========

The gated subtrees carry 14.15 pF of wire (base). The leaf buffers drive 6.3 sinks each on average against the
kit's limit of 8, so the leaf level has little to give. On ``clk`` the tree uses 86 ``buf_16`` at 19.4 uW each,
293 ``buf_8`` at 7.0 uW and 772 ``buf_4`` at 5.3 uW. The clock nets hold 25.1 pF of wire against 26.3 pF of pins,
so the wire takes 49% of the 4.22 mW of clock switching. The ``cmd_clk`` tree (107 buffers, 0.16 mW) does not
matter.

SRAM reads
----------

The probe counts, at every ``clk`` edge of the workload on this branch's RTL, the reads of each slot's SRAM
(``A_MEN`` and ``A_REN`` high) by threshold, and the reads of thresholds 1 and 2 whose crossing window is empty.
The window of a crossing is the crossbar's registered ``window``, which the slot takes into ``window_q`` at the
read of threshold 1, and the probe checks that it is unchanged at the read of threshold 2 (0 changes). The read of
threshold 0 comes at the edge that registers that window, so it cannot be skipped without moving a cycle.

===============  =====  =====  ============  =============  ===========
slot              busy  reads  per crossing  empty 1 and 2  empty share
===============  =====  =====  ============  =============  ===========
``eta_slot[0]``    423  1,269         0.819         24, 24         5.7%
``eta_slot[1]``    344  1,032         0.666         12, 12         3.5%
``eta_slot[2]``    251    753         0.486           5, 5         2.0%
``eta_slot[3]``    215    645         0.416         11, 11         5.1%
``phi_slot[0]``    430  1,290         0.832         28, 28         6.5%
``phi_slot[1]``    335  1,005         0.648           8, 8         2.4%
``phi_slot[2]``    262    786         0.507           2, 2         0.8%
``phi_slot[3]``    220    660         0.426           8, 8         3.6%
all eight SRAMs  2,480  7,440         4.800         98, 98         4.0%
===============  =====  =====  ============  =============  ===========

Each of the 1,550 crossings reads 4.8 mask words in all. A slot holds a cluster in 14% to 28% of the crossings
and is idle in the rest. The reads per cycle agree with the sign-off's activity of ``A_REN`` to three places
(0.2717 against 0.272 for ``eta_slot[0]``), so the RTL and the routed netlist see the same traffic. Only 196 of
the 4,960 reads of thresholds 1 and 2 (4.0%) meet an empty window, and 7.8% meet a window and pivot bits that
could not fire for any mask.

The Liberty charges 68.90 pJ per read at the SRAM's clock pin, which makes 13.2 mW for the eight SRAMs at these
read rates. The sign-off's macro figure of 3.23 mW matches that energy weighted by the product of the static
probabilities of ``A_MEN``, ``A_REN`` and ``A_WEN``, as if the three were independent (0.628 of the 0.677 mW of
``eta_slot[0]``, the rest being address pins and writes). A change in the read count therefore moves the
sign-off's figure by less than the SRAM's own power, and both are given below.

Activity of the wide buses
--------------------------

From the sign-off's activity, the same for both revisions within the last digit.

==================================================  ====  =======  =======  ===========
bus                                                 bits  toggles  largest  probability
==================================================  ====  =======  =======  ===========
hit bus (``hit_data`` pins)                          216   0.0444   0.3700       0.0241
framer ``hit_q``                                     216   0.0446   0.3702       0.0241
confirm bits into the crossbars (``confirm_hold``)   384   0.0070   0.0176       0.0110
crossbar ``window``                                  512   0.0091   0.0270       0.0145
slot ``window_q``                                    512   0.0091   0.0270       0.0145
SRAM ``A_MEN``                                         8   0.0581   0.0711       0.2094
SRAM ``A_REN``                                         8   0.0375   0.0505       0.1991
SRAM ``A_WEN``                                         8   0.0206   0.0206       0.0103
SRAM ``A_DOUT``                                      512   0.0600   0.1816       0.0971
==================================================  ====  =======  =======  ===========

Toggles are per ``clk`` cycle and bit, mean and largest. The data buses move little. A confirm bit toggles about
once in 140 cycles, so the crossbars' logic draws 0.53 mW in all (base), and the windows change far less often
than they are loaded.

Causes and candidate changes
----------------------------

The ranking follows the estimated saving on ``base-eco1``. ``reduced-eco1`` gives the same figures within
0.05 mW. The clock column is the part that falls in the sign-off's clock figure. Release 1.3
needs 3.03 mW (base) and 2.98 mW (reduced) off the total, and 1.62 and 1.59 mW off the clock figure.

====  =================================================  =========  ============  ============  =====================
rank  change                                             registers     saving mW      clock mW  area um2
====  =================================================  =========  ============  ============  =====================
   1  gates in place of enable multiplexers (17 groups)        862  3.30 (+0.93)  0.20 (+0.93)  +520, less hold paths
   2  gates on the SRAM read data registers                    512  2.24 (+0.64)  0.16 (+0.64)  +750
   3  window registers of an idle slot held                  1,024          2.22          0.72  +150
   4  clock tree planned from the floorplan                           1.1 to 1.6    1.1 to 1.6  frees buffers
   5  crossbar inputs of an idle slot held                          0.42 at most             0  +14,000
   6  empty reads of thresholds 1 and 2 skipped                             0.35             0  +1,800
   7  cells downsized after routing                                  0.2 at most             0  frees cells
====  =================================================  =========  ============  ============  =====================

The figures in parentheses add the free tree's leaf buffers, 1.55 uW per sink for the share of cycles that a new
gate is closed, which the leaves give only if the tree builder moves them below the gate. They overlap with rank
4, whose tree shrinks once these registers leave the free clock.

1. The enables of the pipeline stages are active on one beat in three, and the output words on one in ten, so a
   gate closes for most cycles. The three ``sram_address`` groups load on every beat and gain nothing. The hold
   paths that go away are about one cell of 9 um2 per register (about 7,800 um2 in all), an estimate until
   synthesis shows it.
2. The macro's output changes only after a read, so a gate that opens on the cycle after a read (14% to 28% of
   cycles) leaves every captured value as it is. Each gate costs 6.1 uW and its enable register 5.2 uW.
3. Both window gates load on every crossing, whether the slot holds a cluster or not, and the slots are idle in
   72% to 86% of the crossings. The estimate scales the 1,024 registers and their gated subtrees (2.77 mW) by the
   share of crossings in which the allocator's ``valid`` flag of that slot is low. The pivot bits must still reload
   every crossing, because declustering takes the codes without the valid flag and an idle slot must read code
   0.
4. The estimate assumes that a trunk planned from the floorplan removes between a third and a half of the free
   tree above the leaves (99 buffers, 2.48 mW, 5.04 pF) and of the gated subtrees above their leaves (154
   buffers, 0.78 mW). It is the least certain figure here and must be measured on the new tree. The leaves
   already run near the fanout limit, so merging them gains only their internal power, about 0.15 mW.
5. The shifters see few input toggles. Holding their inputs would take an AND cell on 192 inputs of each slot,
   which costs more area than the 0.42 mW (0.53 mW times the idle share) is worth.
6. Only 4.0% of the reads of thresholds 1 and 2 meet an empty window in this workload. The SRAMs would save
   0.35 mW, and the sign-off's figure, which weights reads by the pin probabilities, 0.16 mW. The OR of 64 window
   bits per slot costs about 230 um2. Skipping every read that cannot fire, a wider rule, would reach 7.8%.
7. Logic draws 1.94 mW, of which 0.39 mW is internal power. Smaller cells cut that and some of the switching on
   their input pins, as far as the setup slack stays at +0.9 ns or more.

Ranks 1 to 3 together are estimated at 7.8 mW, more than twice the 3.03 mW needed. Their share of the clock figure
is 1.1 mW, or up to 2.7 mW if the leaves move below the new gates, against the 1.62 mW needed, so the clock target
rests on the leaves and on rank 4.

What was seen besides
---------------------

- The framer's delay lines (``pivot_delayed``, ``confirm_delayed``, 640 registers, 1.17 mW with about 0.4 mW of
  their subtrees) load on every crossing, although every layer delay is 0 in the workload (``delay_select`` never
  toggles). Holding them while their layer's delay is 0 would save most of that, but it changes their contents,
  as the window hold does, and its gain depends on the configuration.
- The sign-off's macro figure follows the product of the SRAM's pin probabilities, not the read count (see SRAM
  reads). Its 3.23 mW is a quarter of the 13.2 mW that the Liberty's read energy gives. It stays the figure that
  the target is measured on.

What failed and what was not checked
------------------------------------

- The first probe printed its counts into the bench's log after ``BENCH PASS``, so the bench's pass rule, which
  wants that line last, failed the run. The probe now writes its counts to its own file
  (``+power_probe=FILE``).
- The negative runs failed as they must. The breakdown failed on an instances.tsv cut inside line 100,001
  (``instances.tsv:100001: unparsed line``) and on a report.json without ``clock_power_mw`` (``missing key
  clock_power_mw``). The probe's table failed on counts of zero (``the probe counted no crossing``) and on a file
  without counts.
- Every saving above is an estimate from this run's tables and none has been measured. The clock-pin cost and the
  gate's cost come from the sign-off's own figures for present cells, the SRAM energy from the typical Liberty of
  the macro.
- The unit of a logic cell follows the majority of its loads, so logic shared between units (the confirm
  fan-out into four crossbars, for one) is counted with one of them.
- No row was added to runs/runs.csv, whose columns are those of a layout run.
