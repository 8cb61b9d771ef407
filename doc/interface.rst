Paonia-VTM interface specification
==================================

Paonia-VTM takes the page reads of a threshold-voltage sweep from eight DUT
channels and turns them into a per-cell Vt map. This document specifies what is
seen at the ports of the two levels (``vtm_top`` and its partition ``vtm_lane``)
and in the registers of the register ring, fully enough to verify the design
from it. The plan (floorplan, clocking, sizes) is in the design plan document.

Terms
-----

=================  ============================================================
term               meaning
=================  ============================================================
word               64 bits of raw page data from one read of 64 cells; bit c
                   of ``rx_data`` is cell c
step               the read-reference step of a word, 0 to 63
column             the word's column in the page, 0 to 4095
window             128 consecutive columns per die, starting at the die's
                   window base
offset             column minus the die's window base; a word is in the window
                   when the offset is 0 to 127
entry              the bank entry of an in-window word, ``{die, offset}``
wordline           all words of one die from the first word after an
                   ``rx_last`` (or after reset) up to and including the next
                   word or tag-only entry that carries ``rx_last``
W                  ``CELLS_PER_WORD``, the width of the cell datapath (64 or
                   32); one core word is W cells
slot               two core cycles; a lane starts at most one entry per slot
=================  ============================================================

Clocks and resets
-----------------

The block runs ``core_clk`` at 0.709 ns (1.41 GHz) or, in the 1.5 GHz grade,
at 0.666 ns (1.502 GHz), five times the ``rx_clk`` rate, with the same
function, ports and cycle behaviour. The other clocks are the same at both.
Times are given in cycles of their clock, so they hold at both, and where a
time in ns or us helps, it is given for each.

=============  ===========  ===========  =========================================
clock          period,      period,      domain
               1.41 GHz     1.5 GHz
=============  ===========  ===========  =========================================
``core_clk``   0.709 ns     0.666 ns     all datapath logic, the memories, the
                                         readout port
``rx_clk[N]``  3.333 ns     3.333 ns     write side of lane N's two rx FIFOs
``ring_clk``   10 ns        10 ns        register ring
``scan_clk``   10 ns        10 ns        every flop, in shift mode only
=============  ===========  ===========  =========================================

All clocks are asynchronous to each other. Each domain has its own active-low
reset (``core_rst_n``, ``rx_rst_n[N]``, ``ring_rst_n``). A reset is asserted
asynchronously and released synchronously in each domain region, two edges of
the region's clock after release.

The crossings are reset as a unit. The rx FIFOs of lane N (rx_clk to core_clk)
are cleared by ``rx_rst_n[N]`` or ``core_rst_n``. The ring-to-core transfers and
the counter snapshots are cleared by ``ring_rst_n`` or by the reset of the other
side. Each side of a crossing leaves reset once its own reset is released and
it has seen the other side's reset released through a two-flop synchronizer,
that is two of its own clock edges after the later of the two (counting the
other side's release on the other side's own reset synchronizer). The rx side
of a FIFO also waits for the core side's acknowledge (below).

A reset reaches the logic of another clock domain only through a two-flop
synchronizer in that domain. The domain that keeps running therefore sees the
other domain's reset arrive and leave on one of its own edges, and every flop
behind it takes the reset on the same edge. Only a domain's own reset is
asserted asynchronously in it, and then the whole domain is in reset.

For the rx FIFOs this is a request and acknowledge. ``rx_rst_n[N]`` sets a clear
request on the rx side, which is held until the core side has acknowledged it.
The core side stops popping both FIFOs in the core cycle in which the request
arrives, clears its pointers and FIFO heads on the next edge, and returns the
acknowledge. Once ``rx_rst_n[N]`` is released and the acknowledge has arrived,
the rx side drops the request, and it leaves reset when the acknowledge has
fallen again. A lane whose core clock is gated takes the request once it is
ungated, and its rx port accepts no word before that.

=================  ====================================  =======================
reset              clears                                minimum length, with
                                                         every clock running
=================  ====================================  =======================
``core_rst_n``     all core logic of the top and every   20 ns: 2 ring cycles,
                   lane, both rx FIFOs of every lane,    6 rx cycles, and 28
                   the core side of every ring transfer  core cycles at
                   and snapshot                          0.709 ns or 30 at
                                                         0.666 ns
``rx_rst_n[N]``    both rx FIFOs of lane N (both         20 ns: 2 ring cycles,
                   sides), lane N's FIFO drop counters,  6 rx cycles, and 28
                   and the open wordline of each die of  core cycles at
                   lane N                                0.709 ns or 30 at
                                                         0.666 ns
``ring_rst_n``     the ring head and every ring node,    20 ns: 2 ring cycles,
                   every pending set, every ring         6 rx cycles, and 28
                   transfer and snapshot (both sides)    core cycles at
                                                         0.709 ns or 30 at
                                                         0.666 ns
=================  ====================================  =======================

The minimum length is two periods of ``ring_clk``, the slowest clock of any
crossing that a reset clears, so that every synchronous reset behind a
synchronizer sees at least one edge. All three may be asserted together, in any
order and from any state.

After ``core_rst_n`` is released each lane writes zero into all 128 entries of
both histogram memories (128 core cycles) and takes one full copy of both dies'
committed sets from the ring (see `Ring transfers`_). Until both are done the lane
is *not ready*: its rx port accepts no word. A word that arrives at an rx port
whose FIFO is in reset, or whose lane is not ready, is discarded and not counted.
The first word accepted after the lane becomes ready is processed normally, even
in the first rx cycle after the ready state reaches the rx side.

After ``core_rst_n`` the rx port accepts words again at most 13 rx cycles after
whichever comes later: 140 core cycles after the release of ``core_rst_n``, or
20 ring cycles after the later release of ``core_rst_n`` and ``ring_rst_n``,
with every clock running.

``rx_rst_n[N]`` alone empties both FIFOs of lane N and abandons each die's open
wordline. Entries in the FIFO are lost and words already popped finish
normally. A die's wordline is open from its first pop until the pop of the
entry that carries its ``rx_last``. When the core side takes the clear request
the lane stops popping, lets the entries in its pipeline finish, and then, for
each die with an open wordline, writes zero into the die's 64 histogram
entries (two core cycles an entry) and marks the die so that its next pop
starts a wordline. These writes take the pipeline's histogram write edges,
which are free once the pipeline has drained, so they never meet the clears
of a readout and never delay one. The clear ends at most 300 core cycles after
``rx_rst_n[N]`` falls, with every clock running. No record is sent for an
abandoned wordline, and ``STATUS`` keeps the tag of its set until the die's
next wordline starts. A record that was already pending or being sent is not
affected, and neither is the active set of a die whose wordline had ended. The
lane is not ready until this is done, so the rx port accepts no word before it.
The rx port accepts words again at most 12 rx cycles after the later of the
release of ``rx_rst_n[N]`` and the end of the histogram clear, with every clock
running. After either reset the lane's two FIFOs open separately, each in an rx
cycle of its own within the bound for that reset, and from then on neither
discards a word until a reset clears it again.

``ring_rst_n`` alone returns every ring register to its reset value and makes
one full copy of each lane's committed sets (now the reset values) into the
core shadows. Active sets change only at a wordline start, so a ring reset
never changes a wordline in progress.

Ports of ``vtm_top``
--------------------

Directions are seen from the design. Lane N's south and north ports are the
slices ``[N]`` of one-bit ports and ``[64N+63:64N]`` (and so on) of buses.

South edge, lane N's pins under lane N:

================  =====  ======  ================================================
port              dir    width   meaning
================  =====  ======  ================================================
``rx_clk``        in     8       forwarded PHY clock of lane N
``rx_rst_n``      in     8       reset of lane N's rx domain
``rx_valid``      in     8       a word is present in this rx_clk cycle
``rx_data``       in     512     the word, 64 bits a lane
``rx_die``        in     8       die of the word (0 or 1)
``rx_step``       in     48      step, 6 bits a lane
``rx_col``        in     96      column, 12 bits a lane
``rx_last``       in     8       last word of the die's wordline
================  =====  ======  ================================================

Mid south edge:

================  =====  ======  ================================================
``core_clk``      in     1       core clock from the PLL
``core_rst_n``    in     1       core reset
``scan_clk``      in     1       scan shift clock
================  =====  ======  ================================================

North edge, above each lane's column:

================  =====  ======  ================================================
``fb_valid``      out    8       a flip bitmap is present in this core cycle
``fb_data``       out    512     flip bitmap, 64 bits a lane (bit c is cell c)
``fb_die``        out    8       die of the word
``fb_step``       out    48      step of the word
``fb_col``        out    96      column of the word
``fb_last``       out    8       the word carried ``rx_last``
================  =====  ======  ================================================

North edge, middle (readout port):

================  =====  ======  ================================================
``ro_valid``      out    1       a readout beat is present
``ro_ready``      in     1       the receiver takes the beat in this cycle
``ro_data``       out    128     beat data
``ro_lane``       out    3       lane of the record
``ro_die``        out    1       die of the record
``ro_kind``       out    1       0 for a code beat, 1 for a histogram beat
``ro_last``       out    1       last beat of the record
================  =====  ======  ================================================

West edge:

===================  =====  ======  =============================================
``ring_clk``         in     1       ring clock
``ring_rst_n``       in     1       ring reset
``ring_in_valid``    in     1       a ring word is present
``ring_in_write``    in     1       1 for a write, 0 for a read
``ring_in_node``     in     4       hop count of the addressed node
``ring_in_reg``      in     6       register number in that node
``ring_in_data``     in     32      write data (ignored for a read)
``ring_out_valid``   out    1       the ring word comes back
``ring_out_write``   out    1       as sent
``ring_out_node``    out    4       as sent, minus 9 (modulo 16)
``ring_out_reg``     out    6       as sent
``ring_out_data``    out    32      read data, or the write data as sent
``test_mode``        in     1       1 in shift mode; changes only with clocks
                                    stopped
``scan_en``          in     1       scan shift enable
``scan_in``          in     16      scan chain inputs
``scan_out``         out    16      scan chain outputs
===================  =====  ======  =============================================

Ports of ``vtm_lane``
---------------------

The lane has the top's lane-N ports with the same names and without the lane
index (``rx_data[63:0]``, ``fb_col[11:0]`` and so on), its own clock and reset
inputs (``core_clk``, ``rx_clk``, ``ring_clk``, ``core_rst_n``, ``rx_rst_n``,
``ring_rst_n``), the ring ports (``ring_in_*``, ``ring_out_*``), ``test_mode``,
``scan_en``, ``scan_in[1:0]`` and ``scan_out[1:0]``, and the following ports
that only the lane has. The lane has no ``ro_lane``.

================  =====  ======  ================================================
port              dir    width   meaning
================  =====  ======  ================================================
``ro_pending``    out    2       die d has a readout record waiting or in
                                 progress
``bk_addr``       out    8       bank address ``{die, offset}``
``bk_ce``         out    4       chip enable of banks 0 to 3
``bk_we``         out    4       write enable of banks 0 to 3
``bk_wdata``      out    512     write data, bank b at ``[128b+127:128b]``
``bk_rdata``      in     512     read data, bank b at ``[128b+127:128b]``
``hs_raddr``      out    7       histogram read address ``{die, step}``
``hs_ren``        out    2       read enable of histogram memories 0 and 1
``hs_waddr``      out    7       histogram write address
``hs_wen``        out    2       write enable of histogram memories 0 and 1
``hs_wdata``      out    128     memory m at ``[64m+63:64m]``
``hs_rdata``      in     128     memory m at ``[64m+63:64m]``
``gate_req``      in     1       the top asks the lane to go idle for gating
``gate_idle``     out    1       the lane is idle and may be gated
================  =====  ======  ================================================

Every lane output is driven by a flop, and every lane input is captured by a
flop with no logic before it, except ``gate_req`` and ``ro_ready``, which feed
a flop through at most one gate, and the asynchronous inputs of the rx FIFOs.

The memory ports follow the top's wrappers (see `Memory timing`_): a request
driven by the lane in core cycle n is in the wrapper's input register in cycle
n+1, reaches the memory at the edge that ends cycle n+1, and its read data is in
the wrapper's output register in cycle n+3 and in the lane's input register in
cycle n+4.

rx port
-------

In each ``rx_clk`` cycle with ``rx_valid`` high the lane takes one word with its
tags. The word goes into die ``rx_die``'s FIFO (8 entries). If that FIFO is full
the word is dropped and counted in the die's FIFO drop counter. Each dropped word
that carries ``rx_last`` adds one *pending last* to the die (up to three). While
the die has a pending last, every word of that die is dropped and counted, and
in each rx_clk cycle in which the die's FIFO is not full one tag-only entry
(an entry that carries ``rx_last`` and no data) is written in place of one
pending last, so that the wordline of each pending last still ends. A dropped
last word that finds three pending lasts is not kept. All words of its wordline
have then been dropped and counted as well, and the wordline gives no record.

Whether a FIFO reads full in a given rx cycle depends on the synchronizer delay
of the read pointer, so the exact words dropped from a backed-up FIFO are not
specified. The counters count exactly the words dropped, up to their stop (see
`Registers`_), and every word not dropped is processed.

The rx port has no ready signal. The PHY sends at most one word per rx_clk
cycle, which is the line rate (300 M words per second per lane).

Lane operation
--------------

The lane pops one FIFO entry per slot at most. The pop alternates between the
dies and skips a die that cannot pop, so a die that waits never holds up the
other. A die cannot pop when its FIFO is empty, when its readout is pending or
in progress (from the pop of its last word until the record's last beat has
been taken), while ``gate_req`` is high, while the lane is not ready, or when the
entry at the FIFO's head hazards (below). After a pop the turn goes to the
other die.

**Window.** The offset of a popped word is its column minus the die's active
window base, modulo 4096. An offset of 128 or more drops the word and counts it
in the die's window drop counter, unless the word carries ``rx_last``, in which
case it goes on as a tag-only entry. Tag-only entries (from the window or from
the FIFO) read and write no bank, update no histogram and give no flip bitmap.

**Wordline start.** The first pop of a die after its ``rx_last`` (or after a core
reset, or after an rx reset that abandoned the die's wordline) starts a
wordline. At that pop the die's shadow set (window base and the three page
seeds, see `Registers`_) becomes its active set and the die's written mask
(128 bits) is cleared, before the word itself is processed.

**Hazard.** An in-window entry whose bank entry equals that of an entry popped
in either of the two previous slots is held at the FIFO head until the earlier
write is done (it pops in the third slot at the earliest). Consecutive words of
one sweep go to different entries, so this costs throughput only with a short
window or a repeated column.

**Flip and codes.** For each of the 64 cells of an in-window word, with
``prev``, ``flag`` and ``code`` read from the entry:

=====================  ========================================================
value                  definition
=====================  ========================================================
``flip``               ``read XOR prev``; zero at step 0
``first``              ``flip AND NOT flag``
``flag'``              ``flag OR flip``; zero at step 0
``code'``              ``step`` where ``first``, else ``code``; zero at step 0
``prev'``              ``read``
=====================  ========================================================

A step-0 word sets the entry's written-mask bit. A word at any other step whose
entry's written-mask bit is clear (step 0 of this wordline has not written the
entry, because its step-0 word was lost or the bank holds an earlier
wordline's data) gives zero ``flip`` and ``first`` for every cell, and the entry
is not written. It still gives its flip bitmap beat (all zero), and the readout
sends zeros for the entry. Otherwise the entry is written back with ``prev'``,
``flag'`` and ``code'``.

**States.** The programmed state of cell c is a TLC state 0 to 7 made from the
die's active page seeds and the word's column (see `Pattern`_).

**Histograms.** For each state s the lane counts the cells of the word with
``first`` set and state s, and adds the eight counts to the bins
``{die, s, step}``. Bins are 16 bits and wrap. Updates of one bin in
consecutive slots all count (forwarding).

**Flip bitmaps.** Each in-window word gives one beat on the ``fb_`` port with
``fb_data = flip`` and the word's die, step, column and last. At the top the
beat is on the ``fb_`` port exactly FB_LATENCY = 7 core cycles after the cycle
of its pop, at both values of W; at the lane's port it is 6 cycles after the
pop. No other beat is on the port, and the latency is the same under any load.

**Memory layout.**

================  ==============  ===========================================
memory            entry           contents
================  ==============  ===========================================
bank 0            ``{die, off}``  ``prev`` in [63:0], ``flag`` in [127:64]
banks 1 to 3      ``{die, off}``  ``code`` of cell c in bits 6c+5 to 6c of
                                  ``{bank 3, bank 2, bank 1}``
histogram 0       ``{die, st}``   bins of states 0 to 3, state s in
                                  [16s+15:16s]
histogram 1       ``{die, st}``   bins of states 4 to 7, state s in
                                  [16(s-4)+15:16(s-4)]
================  ==============  ===========================================

Pattern
-------

Each die has three 32-bit page seeds (lower, middle, upper). For page p with
seed S, column C and half h (0 for cells 0 to 31, 1 for cells 32 to 63), the
page bits of cells 32h to 32h+31 are ``H(S, C, h)``, bit j for cell 32h+j::

    x = S ^ {19'b0, h, C} ^ 32'h9E3779B9
    for i in 0..3:
        x = (x + rotl(x, 5)) ^ rotl(x, 17) ^ K[i]     (addition modulo 2^32)
    H = x
    K = 32'h243F6A88, 32'h85A308D3, 32'h13198A2E, 32'h03707344

With lower, middle and upper page bits L, M and U of a cell, its state is the
Gray decode of ``{U, M, L}``: ``s[2] = U``, ``s[1] = U ^ M``,
``s[0] = U ^ M ^ L``. For example ``{U, M, L} = 3'b111`` is state 5.

Readout port
------------

At wordline end the die's code map and histograms leave as one record on the
lane's ``ro_`` port. The record becomes pending (``ro_pending[d]`` rises) a
fixed time after the pop of the entry that carried ``rx_last``: 11 core cycles
at W = 64 and 13 at W = 32, whether that entry is a word in the window, a
word outside it or a tag-only entry. By then the entry and every earlier entry
of the die have passed their last bank and histogram writes. Records therefore
become pending in the order of those pops, and they are sent in that order,
oldest first, within the lane and at the top.

A record has 448 beats, all with ``ro_die = d``:

===========  =========  =====================================================
beats        ro_kind    ro_data
===========  =========  =====================================================
3e + b       0          code beat b (0 to 2) of entry ``{d, e}``, e = 0 to
                        127: bank b+1's 128 bits, or zero if the entry's
                        written-mask bit is clear
384 + s      1          the histogram of step s = 0 to 63: histogram 1 in
                        [127:64] and histogram 0 in [63:0]
===========  =========  =====================================================

``ro_last`` is high on beat 447. The readout writes zero into each histogram
entry as it reads it, so the die's next wordline starts from zero bins. The
record's beats follow the valid/ready rules: a beat is taken in a cycle in which
``ro_valid`` and ``ro_ready`` are both high; ``ro_valid`` and the beat are held
until taken. A record starts in the cycle after its ``ro_pending`` bit rises,
or after the other die's record ends. With ``ro_ready`` held high its first
beat is at the lane's port at most 9 cycles after it starts, and its last beat
at most 641 cycles after its first (4 cycles per code entry and 2 per
histogram beat). The top's arbiter adds at most 15 cycles before a record's
last beat is at the top port. A record that waits for another has its last
beat at the top port at most 656 cycles after the other's last beat, with
``ro_ready`` held high.

While a readout reads code entries it takes every other bank read edge, and a
pop waits in those slots. The pipeline therefore keeps at least every other
slot while a readout runs. Histogram reads and clears use the memory edges of
the other parity to the pipeline's and never meet it, so a histogram beat
takes two cycles.

``ro_pending[d]`` falls in the cycle after the record's last beat is taken, and
die d may pop again from the next slot.

At the top, the readout arbiter sends one record at a time to the ``ro_`` port,
oldest first by the cycle in which its ``ro_pending`` bit rose (lower lane first
when equal), and adds ``ro_lane``. ``ro_ready`` at the top goes straight into a
register, and a beat shows at the top port at least 3 cycles after it left the
lane.

**Least time between wordlines of a die.** A die's next word must not reach its
FIFO before its readout has ended, or it waits there, and words that then find
the FIFO full are dropped and counted. The worst case is all 16 records waiting
for the port, each record taking at most 656 cycles at the top port. With
``ro_ready`` held high, the least time from a die's ``rx_last`` to its next word
is 16 x 656 + 64 core cycles = 10,560 core cycles (10,560 x 0.709 ns =
7.487 us, 10,560 x 0.666 ns = 7.033 us).

Gating
------

Each lane has two clock gates at the top: the partition gate (the lane's
``core_clk``) and the SRAM-group gate (its six memories and their wrappers). The
ring head's ``GATE_REQ`` bit of a lane asks for both to close:

#. ``GATE_REQ[N]`` is set over the ring. The head raises ``gate_req`` of lane N.
#. The lane stops popping, and lets its pipeline, histogram writes and any
   pending or running readout finish. It then raises ``gate_idle``.
#. With ``gate_req`` and ``gate_idle`` both high, both enable flops of lane N
   drop on one core edge. ``GATE_STATUS[N]`` then reads 1.
#. Clearing ``GATE_REQ[N]`` raises both enable flops on one edge, and
   ``gate_req`` falls on the next edge. The lane drops ``gate_idle`` and goes on.

``GATE_STATUS[N]`` follows lane N's enable flops through a two-flop
synchronizer on ``ring_clk``. A read that executes more than 4 ring cycles
after the write that clears ``GATE_REQ[N]`` therefore reads bit N as 0.

While a lane is gated its rx FIFOs keep filling from the rx side, and words
that find them full are dropped and counted. An ``rx_rst_n[N]`` while the lane is
gated empties the FIFOs at once on the rx side, and the core side takes it
after ungating. Until then the rx port accepts no word. The top masks the lane's
``fb_valid`` and ``ro_pending`` with the lane's registered enable. The ring never
waits on a gated lane: writes and commits are stored, and the transfer to the
core side completes after ungating. In shift mode every gate passes the clock.

The commit rule of `Ring transfers`_ holds across gating. After ungating the
lane pops no word while a transfer of committed sets is waiting or in flight,
so a die whose next wordline waits in its FIFO starts it with the sets
committed while the lane was gated, including a commit that waited behind
another transfer. The pops resume at most 4 ring cycles and 4 core cycles
after the last such transfer has loaded the shadows. With no transfer waiting,
the first pop comes in the first slot after ``gate_req`` falls, as without the
hold.

Register ring
-------------

The ring runs from ``ring_in_*`` through the head node (hop 0) and lanes 0 to 7
(hops 1 to 8) to ``ring_out_*``. Each node registers the ring word once on
``ring_clk``. A node whose hop count is 0 executes the word (a write stores
``ring_in_data``, a read replaces the data with the register's value) and every
node passes the word on with the hop count decreased by one. A word therefore
comes back nine ring cycles after it entered, plus one cycle for each register
stage on the return path (two at the top), eleven in all. Reads of a register
that does not exist return zero and writes to it are ignored. A word sent with
a hop count of 9 to 15 reaches no node at hop 0, so no node executes it and it
comes back with its data as sent. A ring word that enters a node in reset is
lost.

Registers
---------

Bits outside a register's fields read as 0, and writes to them are ignored
(for example ``BASE_d`` above bit 11, ``TAG_d`` above bit 0 and ``GATE_REQ``
above bit 7).

Lane registers (hop 1 + N). Die d's set occupies registers ``8d`` to ``8d+4``,
and ``8d+5`` commits it.

========  ==================  =====  ====================================  =====
reg       name                acc    contents                              reset
========  ==================  =====  ====================================  =====
8d+0      ``BASE_d``          RW     window base, bits [11:0]              0
8d+1      ``SEED_LOWER_d``    RW     lower page seed                       0
8d+2      ``SEED_MIDDLE_d``   RW     middle page seed                      0
8d+3      ``SEED_UPPER_d``    RW     upper page seed                       0
8d+4      ``TAG_d``           RW     set tag, bit [0]                      0
8d+5      ``COMMIT_d``        WO     a write of any value commits die d's  —
                                     pending set; reads return 0
16        ``STATUS``          RO     [0] active tag of die 0, [1] active   0
                                     tag of die 1, [2] lane ready, [3]
                                     ``gate_idle``
17        ``FIFO_DROPS_0``    RO     FIFO drops of die 0, 16 bits, held    0
                                     at 65,535
18        ``FIFO_DROPS_1``    RO     FIFO drops of die 1, 16 bits, held    0
                                     at 65,535
19        ``WINDOW_DROPS_0``  RO     window drops of die 0, 16 bits, held  0
                                     at 65,535
20        ``WINDOW_DROPS_1``  RO     window drops of die 1, 16 bits, held  0
                                     at 65,535
========  ==================  =====  ====================================  =====

Head registers (hop 0):

========  ==================  =====  ====================================  =====
reg       name                acc    contents                              reset
========  ==================  =====  ====================================  =====
0         ``GATE_REQ``        RW     bit N asks to gate lane N             0
1         ``GATE_STATUS``     RO     bit N: lane N's enable flops are low  0
2         ``ID``              RO     32'h5654_4D31                         —
========  ==================  =====  ====================================  =====

The counters count in their own domain (FIFO drops in rx_clk, window drops in
core_clk). From release 1.3 a counter that reaches its top value holds it until
the reset of its own domain clears it, and no other reset changes it. In
release 1.2 and earlier the counters wrap at 16 bits. The ring reads a snapshot
that is renewed continuously through a toggle handshake, so a value read over
the ring is at most 8 ring cycles old. ``STATUS`` is a snapshot in the same
way. After a reset of its crossing a snapshot reads 0 until its first copy,
which comes at most 25 ring cycles after the later of the two sides' releases.
The drop counters keep their counts through ``ring_rst_n`` alone, and only
their snapshots read 0 in that time. The core side of a snapshot stops while
its lane is gated, so ``STATUS`` then holds the value copied last before
gating, and ``GATE_STATUS`` is the register to read for the gate state.

Ring transfers
--------------

Registers 8d to 8d+4 are the die's *pending set*. The ring may write them at
any time, and a write to them alone changes nothing on the core side. A write
to ``COMMIT_d`` copies the die's whole pending set into its *committed set* at
once. The node then sends both dies' committed sets to the core shadows through
a toggle handshake. A transfer takes a copy of both committed sets at its start
into a holding register, which stays unchanged until the core side has
acknowledged it. A commit that comes while a transfer is in flight updates the
committed set and is sent by the next transfer, once that one has ended. The
shadows therefore always hold whole committed sets, however the writes and
commits fall against a transfer.

The *active set* of a die is loaded from its shadow at the die's wordline
start, so a wordline never mixes two sets; ``STATUS`` shows the active set's
tag. To change the seeds or base for wordline n+1, write them and a new tag at
any time during wordline n, then write ``COMMIT_d`` at least 16 ring cycles
before wordline n+1's first word. The 16 ring cycles count from the ring cycle
in which the commit's write enters at ``ring_in_*`` to the rx cycle in which
the wordline's first word is at the rx port. The tag in ``STATUS`` confirms the
change once wordline n+1 has started. Until the commit, wordlines that start
use the set committed before. The core side loads a transfer's sets into the
shadows no earlier than on its third edge after the ring edge that follows the
node's execution of the commit, so a wordline whose first pop is in a core
cycle that begins at that edge or earlier still uses the set committed before.

After each reset of the transfer's crossing (a core or a ring reset) both
committed sets are sent once. A ring reset returns the pending and the
committed sets to their reset values, and a core reset alone leaves them as
they are. The copy after a ring reset reaches the shadows within 20 ring cycles
of the release of ``ring_rst_n``.

A ring reset clears a transfer whose sets have not reached the shadows. The core
side of the transfer takes the reset on its third edge after ``ring_rst_n``
falls, and the shadows load on the third core edge after the transfer's start. A
reset that comes on the same edge as the load wins, so a commit's set reaches
the shadows only if ``ring_rst_n`` stays high until the first core edge after
the transfer's start. When the ring reset falls earlier, after the node has
executed the commit, the shadows keep the set committed before until the copy
that follows the release, and every wordline that starts in that time uses it.
When it falls at that core edge or later, the shadows hold the new set until the
copy. For example, with the commit executed on ring edge 0 the transfer starts on
ring edge 1, and a ring reset that falls 0.2 ns after edge 1 (less than one
core cycle at either grade), before the next core edge, leaves the old set in
the shadows for the whole reset.

This is a known limitation. A wordline whose first word comes 16 ring cycles or
more after the commit, while such a reset is still held, takes the set committed
before and not the new one. A ring master that resets the ring should therefore
start no wordline from the fall of ``ring_rst_n`` until 20 ring cycles after its
release. The testbench's run ``transfer_reset`` checks this behaviour with a ring
reset in each core cycle from three before the transfer's start to four after
it, once at the least length and once held past those 16 ring cycles.

When requests meet
------------------

============================================  ==================================
case                                          outcome
============================================  ==================================
two updates of one histogram bin in           both count; the second uses the
consecutive slots (normal within a page)      first's sum
an entry coming back within two slots         held until the earlier write is
(five cycles)                                 done, then processed; no loss
readout and pipeline want the same bank       as in `Readout port`_; neither
read edge                                     is lost
readout of die d and pops of die 1-d          both go on; die 1-d may slow to
                                              every other slot
die d's next wordline before its readout      its words wait in its FIFO;
ends                                          overflow is dropped and counted
``GATE_REQ`` with work in flight              the gates close only after the
                                              work is done
``GATE_REQ`` while the lane initializes       the gates close once the histogram
after ``core_rst_n``                          clear is done; the copy of the
                                              sets can land after ungating, and
                                              the rx port accepts no word until
                                              both are done
ring write to a pending set, no commit        stored; the core side keeps
                                              the set committed before
commit during a transfer                      committed at once, sent by the
                                              next transfer
ring write while the lane is gated            stored; a commit is sent after
                                              ungating, and no wordline starts
                                              before it has landed
``rx_last`` on a full FIFO, once or more      one tag-only entry for each, in
                                              the next free places
``rx_last`` outside the window                tag-only entry; the readout
                                              follows
two dies ending in one slot                   impossible (one pop a slot);
                                              records leave in pop order
records of two lanes pending from the         lower lane first
same cycle
rx word while its lane's core side is in      discarded, not counted
reset or not ready
``rx_rst_n[N]`` with a die's wordline open    the wordline is abandoned, its
                                              bins are cleared and no record
                                              is sent; its next word starts a
                                              wordline
word at a step above 0 for an entry that      zero flips, entry not written,
step 0 of the wordline did not write          zeros in the readout
ring word while ``ring_rst_n`` is low         lost
ring reset after a commit's execution and     the transfer is cleared, and
before the first core edge after its          wordlines take the set committed
transfer's start                              before until the reset's copy (a
                                              known limitation, see
                                              `Ring transfers`_)
============================================  ==================================

Memory timing
-------------

The top's wrappers ``sram_256x128`` and ``rf_128x64`` register every memory
input and output. Counted from a pop in core cycle 0 (always an even cycle of
the lane's slot phase):

=====  ====================================  ===================================
cycle  lane                                  top
=====  ====================================  ===================================
0      pop, window offset, pattern stage     
1      bank read request on ``bk_``          
2                                            wrapper input register
3                                            bank read edge (odd)
4      histogram read request on ``hs_``     wrapper output register
5      read data in, flip and code merge
6      bank write and flip bitmap out,       histogram read edge (even)
       popcount stage 1
7      popcount stage 2                      wrapper input register,
                                             flip-bitmap register (port)
8      histogram add                         bank write edge (even)
9      histogram write request on ``hs_``
11                                           histogram write edge (odd)
=====  ====================================  ===================================

At W = 32 an entry takes two slots. The bank read and write, flip and codes are
as above; pattern, popcount and the histogram update run once for each half, the
second half one slot behind the first. The pop after an entry comes one slot
later than at W = 64. In both cases one W-cell core word takes two core cycles.
