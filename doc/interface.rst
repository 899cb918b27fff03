Interface
=========

hoopoe-cm receives one frame of 640 strip hits per bunch crossing in three beats of the main clock, evaluates up to
``NUM_SLOTS`` roads per projection against three momentum thresholds, and issues one trigger word and one readout
record per crossing. It is configured by packets on the command stream. This page states what is seen at the ports and
in the registers, and is the reference for the testbench and the reference model.

Ports
-----

========================  =====  ===========  ==========================================================
port                      dir    clock        function
========================  =====  ===========  ==========================================================
``clk``                   in                  main clock, 120.24 MHz, three beats per crossing
``rst_n``                 in     ``clk``      main reset, active low, synchronous at the pin
``hit_data[215:0]``       in     ``clk``      one beat of strip hits
``hit_mark``              in     ``clk``      high on beat 0 of every crossing
``cmd_clk``               in                  command clock, 40.08 MHz, asynchronous to ``clk``
``cmd_rst_n``             in     async        command reset, active low
``cmd_valid``             in     ``cmd_clk``  ``cmd_data`` holds a word
``cmd_data[15:0]``        in     ``cmd_clk``  command word
``trig_valid``            out    ``clk``      trigger word issued, one cycle per crossing
``trig_data[31:0]``       out    ``clk``      trigger word
``rdo_valid``             out    ``clk``      readout record issued, in the same cycle as ``trig_valid``
``rdo_data[63:0]``        out    ``clk``      readout record
``scan_en``               in                  scan shift enable
``test_mode``             in                  test mode, holds every reset released
``scan_in[7:0]``          in                  scan chain inputs
``scan_out[7:0]``         out                 scan chain outputs
========================  =====  ===========  ==========================================================

In functional operation ``scan_en`` and ``test_mode`` are low. ``NUM_SLOTS`` is a parameter of ``hoopoe_cm``
(3 to 5, default 4) and sets the number of slots of each projection. The derivative ``hoopoe_cm5`` has the same ports
and holds ``hoopoe_cm`` at ``NUM_SLOTS`` = 5. Every rule of this page holds for it with ``N`` = 5, and `Five slots`_
gives the values that change.

Beats and strips
----------------

A crossing is three consecutive ``clk`` cycles, beats 0, 1 and 2. Bit ``i`` of ``hit_data`` in beat ``b`` carries
strip ``216*b + i``. Bits 208 to 215 of beat 2 are reserved and ignored. A strip is hit when its bit is 1.

==========  ==============  ==============  ==========
strips      station         projection      layer
==========  ==============  ==============  ==========
0-63        pivot           eta             L0
64-127      pivot           eta             L1
128-191     pivot           phi             L0
192-255     pivot           phi             L1
256-351     confirm         eta             L0
352-447     confirm         eta             L1
448-543     confirm         phi             L0
544-639     confirm         phi             L1
==========  ==============  ==============  ==========

Within a layer, strip number ``s`` counts from 0 at the layer's lowest strip. The eight layers are numbered 0 to 7 in
the order of this table (eta pivot L0 is layer 0, phi confirm L1 is layer 7).

Crossing phase
--------------

After ``rst_n`` is released the block has no crossing phase. Let R be the first ``clk`` edge that samples ``rst_n``
high. The first edge after R that samples ``hit_mark`` high samples beat 0 of crossing number
0, and from then on the phase is locked and runs freely: every third cycle is beat 0 of the next crossing, and every crossing is a frame that is evaluated. Before lock, ``hit_data`` is ignored and no
command is executed.

Once locked, the phase is never changed by ``hit_mark``. A crossing whose beat 0 has ``hit_mark`` low, or whose beat 1
or beat 2 has ``hit_mark`` high, is still evaluated as usual and has the marker-error bit set in its readout record.
Only ``rst_n`` realigns the phase.

Frame processing
----------------

The following steps define the trigger word of every crossing ``n``.

1. Layer delay. Layer ``l`` uses the strips received in crossing ``n`` when its delay bit is 0, or those received in
   crossing ``n-1`` when it is 1. For crossing 0 a delayed layer reads all zeros.
2. Noise mask. A strip whose noise-mask bit is 1 reads 0. The mask acts on the strip after the delay.
3. Clusters. For each projection the two pivot layers are ORed strip by strip into 64 strips. A cluster is a maximal run
   of consecutive hit strips in that OR, from strip ``f`` to strip ``e``. Its center is ``c = f + e`` in half-strips
   (0 to 126), and its pivot bits ``p0`` and ``p1`` are 1 when pivot L0, respectively L1, has a hit strip between ``f``
   and ``e``. Clusters of any width are allowed.
4. Slots. Each projection has ``NUM_SLOTS`` slots. A slot may be withheld in a crossing for a mask write (see
   `Mask writes`_). The clusters of a projection are taken in ascending order of ``f`` and given to the free slots in
   ascending slot order. Clusters beyond the free slots are not evaluated, and the overflow bit of the projection is set.
5. Windows. For a cluster of center ``c`` the window start is ``w = clamp(floor(3*c/4) - 16, 0, 64)``. Window bit
   ``k`` (0 to 31) of confirm layer ``m`` (0 for L0, 1 for L1) is confirm strip ``w + k`` of that layer in crossing ``n``.
6. Coincidence. For threshold ``t`` (0, 1 or 2) the slot reads the mask word at address ``{t, c}`` of its projection's
   table (see `Mask tables`_). The confirm bit ``q_m`` of layer ``m`` is 1 when some ``k`` has both window bit ``k``
   and mask bit ``32*m + k`` set. Threshold ``t`` fires when at least three of ``p0``, ``p1``, ``q_0`` and ``q_1`` are 1.
   A road is the evaluated slot, and its threshold code is 0 when no threshold fires, else one plus the highest ``t``
   that fires (1 to 3). A road with a code of 1 to 3 has fired.
7. Declustering. With the declustering distance ``D``, two fired roads ``i`` and ``j`` of one projection, ``i`` in the
   lower slot, conflict when ``|c_i - c_j| <= D``. In each conflicting pair the road with the lower code is dropped, and
   on equal codes road ``j`` is dropped. All pairs are judged on the roads before any is dropped, so a dropped road
   still drops others. A dropped road reads code 0 in all later steps. Since distinct clusters are at least 4
   half-strips apart, ``D`` below 4 drops nothing. For example, with ``D`` = 4, fired roads at centers 40 and 44 with
   equal codes leave the road at 40, and roads at 40, 44 and 48 with codes 1, 2 and 3 leave only the road at 48.
8. Pairs. Every fired eta road and fired phi road form a pair, whose code is the lower of their two codes. The first
   candidate is the pair with the highest code, and ties go to the lower eta center, then the lower phi center. The
   second candidate is the best pair, by the same order, that shares neither road with the first. When one projection
   has exactly one fired road and the other has two or more, every pair shares that one road, and the second candidate
   is then the best pair other than the first. A candidate that does not exist reads code 0, centers 0 and overlap 0.
9. Count. The candidate count is the larger of the numbers of fired eta and fired phi roads when both are nonzero, and 0
   otherwise. The more-than-two bit is set when the count exceeds 2.
10. Overlap. A candidate's overlap bit is set when its eta center is below ``eta_low`` or above ``eta_high``, or its phi
    center is below ``phi_low`` or above ``phi_high`` (register OVERLAP).

Trigger word
------------

=========  =========================================================================
bits       field
=========  =========================================================================
1:0        first candidate code (0 none, 1 to 3)
7:2        first candidate eta strip, ``c >> 1``
13:8       first candidate phi strip, ``c >> 1``
14         first candidate overlap
16:15      second candidate code
22:17      second candidate eta strip
28:23      second candidate phi strip
29         second candidate overlap
30         more than two candidates, or an overflow while the overflow report is on
31         parity, set so that the word holds an even number of ones
=========  =========================================================================

Bit 30 is the more-than-two bit of step 9 ORed with the overflow report of the crossing (`Overflow report`_), and
bit 31 is the parity of the word so formed.

Readout record
--------------

With ``N = NUM_SLOTS``:

=====================  ======================================================================
bits                   field
=====================  ======================================================================
31:0                   the crossing's trigger word
32+2N-1:32             eta road codes after declustering, slot ``s`` in bits ``32+2s+1:32+2s``
32+4N-1:32+2N          phi road codes after declustering, slot ``s`` in bits ``32+2N+2s+1:32+2N+2s``
32+4N                  eta overflow, more eta clusters than free eta slots
32+4N+1                phi overflow
32+4N+2                tables differ, a slot of either projection was withheld in this crossing, or TABLES is 1
32+4N+3                marker error in this crossing
32+4N+7:32+4N+4        dropped-packet count, modulo 16
63:32+4N+8             crossing number, modulo ``2**(24-4N)``
=====================  ======================================================================

A withheld slot reads code 0. The dropped-packet count is the number of packets dropped (see `Commands`_) since ``rst_n`` was
last released. ``cmd_rst_n`` does not clear it. A drop is counted in every record driven 15 ``clk`` cycles or more
after the ``cmd_clk`` edge at which the dropped packet completes, and in no record driven before that edge.

Output timing
-------------

If beat 0 of crossing ``n`` is sampled by a ``clk`` edge ``k``, its trigger word and readout record are driven by edge
``k + L`` with ``trig_valid`` and ``rdo_valid`` high for that one cycle. The latency ``L`` is constant. Its design
value is 18 cycles, and the specification's limit is 24 with layer delays at zero. A word is issued for crossing ``n``
only when the run-enable bit is 1 at edge ``k + L``. ``trig_data`` and ``rdo_data`` are zero after reset, change only
at an edge that also drives their valid high, and hold between issues. One trigger word leaves every three cycles.

Commands
--------

``cmd_data`` carries one 16-bit word in each ``cmd_clk`` cycle in which ``cmd_valid`` is high. A packet is one unbroken
run of valid words: a header word and exactly four payload words. Packets are separated by at least one idle cycle.

==========  ==================================================================
word        content
==========  ==================================================================
0           header: bits 15:12 opcode, bits 11:0 address
1           data bits 15:0
2           data bits 31:16
3           data bits 47:32
4           data bits 63:48
==========  ==================================================================

========  =============  ===========================================================
opcode    command        address
========  =============  ===========================================================
1         register       register address, see `Registers`_
2         mask write     bit 9 projection (0 eta, 1 phi), bits 8:0 word ``{t, c}``
========  =============  ===========================================================

A run whose opcode is not 1 or 2, or whose length is not five words, is dropped and counted. A packet completes at the
``cmd_clk`` edge that samples the idle word after it, and then becomes one command in a four-entry FIFO. A command
leaves the FIFO when it starts to execute. A packet that completes while the FIFO holds four commands is dropped and
counted. The command domain sees a pop two ``cmd_clk`` edges late, so a packet that completes at the first or second
edge after a pop from a full FIFO may be dropped too. Commands execute in order, one at a time, only while the phase
is locked. Address bits 11:10 of a mask write are ignored. A register write occupies the executor for at most two
crossings and a mask write for at most ``NUM_SLOTS + 5`` crossings, so a sender that leaves that many ``cmd_clk``
cycles between the starts of its packets never fills the FIFO once the phase is locked.

Registers
---------

Every register is 64 bits wide as written. A register write takes effect at a crossing boundary after the command
executes. Crossings in the pipeline at that moment may see either setting, so a setting is defined for every crossing
whose beat 0 arrives at least 60 ``clk`` cycles after the packet's last word, or after the lock for a command that
waited for it, provided that no earlier command was still waiting in the FIFO. A write to an unlisted address does
nothing.

============  ==========  =================  ====================================================
address       name        reset              bits
============  ==========  =================  ====================================================
0x000-0x009   NOISE       0                  word ``a`` masks strips ``64*a`` to ``64*a+63``, bit ``i`` for strip ``64*a+i``
0x010         DELAY       0                  7:0, bit ``l`` delays layer ``l`` by one crossing
0x011         RUN         0                  0, run enable; 1, overflow report
0x012         DECLUSTER   0                  6:0, declustering distance ``D`` in half-strips
0x013         OVERLAP     0x7F00_7F00        6:0 ``eta_low``, 14:8 ``eta_high``, 22:16 ``phi_low``, 30:24 ``phi_high``
0x014         TABLES      1                  0, the slots of a projection may hold different mask tables
============  ==========  =================  ====================================================

The noise-mask words and registers other than these bits ignore the rest of the data.

Overflow report
---------------

RUN bit 1, ``overflow_report``, lets the trigger word show that a crossing may have lost a muon. For crossing ``n``
let ``o`` be 1 when the eta overflow bit or the phi overflow bit of its readout record (bits ``32+4N`` and
``32+4N+1``) is 1. When the word of crossing ``n`` is issued at edge ``k + L`` (`Output timing`_) and
``overflow_report`` is 1 at that edge, bit 30 of its trigger word is the more-than-two bit of step 9 ORed with ``o``,
and bit 31 makes the parity of the word even again. Bits 31:0 of the readout record carry the same word. When
``overflow_report`` is 0 at that edge, bit 30 is the more-than-two bit alone, and the word and the record are those
of release 1.1.

Both RUN bits are set by one write and are sampled at the same edge, so a crossing that is issued is issued with the
overflow report of the same RUN write. ``overflow_report`` follows the rule of every register write (`Registers`_).
It is cleared by ``rst_n`` and kept through ``cmd_rst_n``. The overflow bits of the record and every other field are
unchanged. The reset value cannot be seen at the ports, since no word is issued until RUN is written again and that
write sets bit 1 as well.

For example, a crossing with six eta clusters, two more than the four eta slots, one phi cluster and no fired road
has a count of 0, so its word is zero while ``overflow_report`` is 0. With ``overflow_report`` at 1 its word reads
``0xC000_0000``, bit 30 for the overflow and bit 31 for the parity. In ``hoopoe_cm5`` the same six eta clusters are
one more than its five eta slots, and the word is the same.

RUN bit 1 is part of the RTL from release 1.3. Release 1.2 added it as ECO 1, in metal alone, to the routed
revisions of release 1.1 (``base-eco1`` and ``reduced-eco1``), and its behaviour is unchanged from release 1.2, at
the same cycle. Release 1.1 ignores RUN bit 1.

Mask tables
-----------

Each slot holds one SRAM of 512 words of 64 bits. Address ``{t, c}`` (``t`` in bits 8:7, ``c`` in bits 6:0) holds the
masks of threshold ``t`` for center ``c``. Bits 31:0 mask confirm L0 and bits 63:32 confirm L1, bit ``32*m + k``
against window bit ``k``. Words with ``t = 3`` are never read. Every slot of a projection must hold the same table.
SRAM contents are undefined at power-up and are kept through either reset.

Mask writes
-----------

A mask write names a projection and a word. It is executed in ``N`` consecutive crossings ``j0`` to ``j0+N-1``. In
crossing ``j0+s`` slot ``s`` of that projection is withheld: it evaluates no cluster, reads code 0, and its SRAM
writes the word instead of reading. Clusters go to the other free slots as in step 4. So in crossing ``j0+s`` the
slots below ``s`` use the new word and the slots above it the old one. The tables-differ bit of the readout record is
set in these ``N`` crossings. The next command takes effect no earlier than five crossings after ``j0+N-1``. With no
earlier command waiting, ``j0`` follows the packet's last word, or the lock for a command that waited for it, within
60 ``clk`` cycles.

A main reset during the sequence stops it, so the slots of the projection may then hold different words. Each slot
holds either the old or the new word, and which slots were written depends on where the reset falls in the pipeline,
which is not specified. Every main reset therefore sets TABLES, and the tables-differ bit stays set in every record
until TABLES is written with 0. TABLES is also 1 after power-up, when the SRAM contents are undefined. Before it
writes TABLES with 0 and sets RUN, software must write again every mask word whose write may not have completed when
the reset came, whether it was being written or still waited in the FIFO, or the whole tables after power-up. Writing
TABLES with 1 sets the bit again, and the block never clears it by itself.

Resets
------

``rst_n`` is sampled by ``clk`` at the pin. While it is low every main-domain register clears and the crossing phase
is lost. Through a synchronizer in the command domain it also clears the packet assembler and the FIFO, which is then
empty, so the commands waiting in it are lost and not counted. It returns every register of `Registers`_ to its reset
value, so no word is issued until RUN is written again, and TABLES is 1. SRAM contents are kept.

``cmd_rst_n`` is asynchronous. Through a two-stage synchronizer it clears the packet assembler, which drops a partial
packet. The FIFO keeps its complete commands, which still execute, and the main domain is not disturbed.

No packet is accepted while either reset holds the assembler. After either reset ends, the assembler ignores valid
words until it has seen an idle cycle, so a packet cut by a reset is neither executed nor counted. A packet whose header
is the first valid word after that idle cycle is accepted. A packet that completes while a reset holds the assembler is
lost.

The assembler is held at every ``cmd_clk`` edge that follows one sampling ``cmd_rst_n`` low, and from the first
``clk`` edge that samples ``rst_n`` low. Outputs are zero from that ``clk`` edge on. A ``cmd_rst_n`` pulse that no
``cmd_clk`` edge samples low has no effect.

Let E1 be the first ``cmd_clk`` edge that samples ``cmd_rst_n`` high after a ``cmd_rst_n`` pulse. A word sampled at E1
is ignored, the word sampled at E2 is the first that the assembler sees, and a header sampled at E3 after an idle word
at E2 is accepted. A packet that starts at E1 or E2 is ignored whole. After ``rst_n`` the same holds with E1 at the
fourth ``cmd_clk`` edge after the first ``clk`` edge that samples ``rst_n`` high, give or take one edge, since the
clocks are asynchronous.

In ``test_mode`` every reset is held released. Scan shift drives the SRAM controls from scan registers and may
change SRAM contents, so the mask tables must be written again after a scan test.

Five slots
----------

``hoopoe_cm5`` evaluates five clusters per projection and crossing, and a sixth cluster sets the overflow bit of its
projection. The readout record then holds these fields.

==========  ===============================================================
bits        field
==========  ===============================================================
31:0        the crossing's trigger word
41:32       eta road codes after declustering, slot ``s`` in bits ``33+2s:32+2s``
51:42       phi road codes after declustering, slot ``s`` in bits ``43+2s:42+2s``
52          eta overflow, more eta clusters than free eta slots
53          phi overflow
54          tables differ
55          marker error
59:56       dropped-packet count, modulo 16
63:60       crossing number, modulo 16
==========  ===============================================================

The crossing field has 24 - 4 x 5 = 4 bits. Sixteen crossings span 48 cycles, twice the latency limit, so every
record can still be matched to its crossing. A mask write withholds slots 0 to 4 of its projection in crossings ``j0``
to ``j0+4``, and the tables-differ bit is set in those five crossings. While a slot is withheld, five clusters of that
projection already overflow. A mask write occupies the executor for at most ten crossings, so a sender that leaves ten
``cmd_clk`` cycles between the starts of its packets never fills the FIFO once the phase is locked. The latency ``L``
is 18 cycles, as in ``hoopoe_cm``, and one trigger word leaves every three cycles.
