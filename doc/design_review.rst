Design review
=============

Before design work the plan was read against the requirements alone, apart
from the work that wrote it, and concrete cases were worked through it. The
table keeps each fault that the cases showed, what was done about it, and the
run or check that shows the fix holds. Bench runs are named as in the testbench document
(``+test=NAME``), and run records by their number in the run table. Rows G1
to G6 come from the work on the 1.5 GHz grade itself, worked through as it
went, and were not read apart from it. Row D1 is a fault of releases 1.3 and
1.4 that a simulation at the ports showed after release 1.4, and D2 a fault of
their trunk report.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one in-order FIFO for both dies, die 0's next wordline waits for its
       readout (448 beats, several microseconds with all records queued), die 1
       queues behind it, and the 8-entry FIFO fills in about 27 ns, so both
       dies lose words.
     - serious
     - One asynchronous FIFO per die. The pop skips a die that waits. The
       interface specification gives the least time between a die's
       ``rx_last`` and its next word, and the arbiter serves the oldest record
       first.
     - Bench run ``errors``: both dies end close together and one starts its
       next wordline early. Every word of the other die comes through and the
       early die's drops match ``FIFO_DROPS``.
   * - R2
     - The word carrying ``rx_last`` is dropped (outside the window, or at a
       full FIFO), so no readout starts and the die's next wordline waits for
       ever.
     - serious
     - A last word outside the window goes on as a tag-only entry. A last word
       dropped at a full FIFO sets a flag that is written as a tag-only entry
       at the next free place.
     - Bench run ``errors``: a window that leaves out the page's last column,
       and ``rx_last`` at a full FIFO. The readout follows in both.
   * - R3
     - Seeds and window bases written over the ring have no defined point of
       effect, so a write during wordline n changes its last words or misses
       the first words of wordline n+1.
     - serious
     - Pending and active sets per die. The pending set becomes active at the
       die's first word after its ``rx_last``, and ``STATUS`` shows the active
       set's tag.
     - Bench run ``ring``: wordline n+1's seeds, base and tag are written in
       the middle of wordline n. Both wordlines match the model.
   * - R4
     - The histogram memories and bank 0 power up random, so the first
       wordline's bins start from garbage, step 0 counts false flips, and
       entries that step 0 never wrote are read out with stale codes.
     - serious
     - After core reset the lane clears both histogram memories before its rx
       port accepts a word. Step 0 forces flip and first to zero. A written
       mask per die makes the readout send zeros for unwritten entries, and
       the flip stage takes them as zero.
     - Sign-off's gate-level runs from random starts, and the short window of
       run ``errors``. Results match the model.
   * - R5
     - A reset of one domain alone leaves the other side of a crossing behind.
       An rx reset at FIFO pointers 5 and 5 shows 11 entries in an 8-entry
       FIFO. A ring reset flips a toggle's parity and loads reset values into
       the core shadows in mid-wordline.
     - serious
     - Each crossing is reset as a unit by either side's reset, each side
       leaves reset two of its own edges after both are released, a core reset
       ends with one full copy of the pending sets, and the interface
       specification gives each reset's effect and minimum length.
     - Bench run ``resets``: each reset alone in mid-traffic at its minimum
       length, all together, from a random start, in each cycle of a transfer
       between clocks, and an access in the first cycle after each reset ends.
   * - R6
     - Gating a lane or its SRAM group with work in flight. The top's ungated
       flip-bitmap register repeats the last valid word, the wrappers repeat a
       read into the wrong entry, and two enables through separate
       synchronizers close a cycle apart.
     - serious
     - Gates close only while the lane reports idle (``gate_req``,
       ``gate_idle``). Both enable flops drop on one edge from one synchronized
       request, and the top masks the lane's ``fb_valid`` and ``ro_pending``
       with its registered enable.
     - Bench run ``gating``: gate and ungate lanes in mid-traffic and
       mid-readout. No beat is repeated, lost or added, the banks are intact
       and drops are counted.
   * - R7
     - Clocking each gate's enable flop at its trunk tap (about 170 ps) while
       other top flops sit at about 320 ps puts 150 ps of skew inside the top,
       against its 60 ps limit.
     - serious
     - The enable flops sit beside their gates at the top's leaf level. The
       enable-to-gate path loses about 130 ps but is a few microns long.
     - The trunk report and the clock check at both corners (r06: 37.3 ps
       of skew in the top, 4.9 ps of spread at the gates), and sign-off's
       gating, setup and hold checks in both modes.
   * - R8
     - The lane's north edge carries about 1,530 pins, more than the 1,330 M5
       tracks of a 64 um edge.
     - serious
     - North pins on M3 and M5 together, in the memories' pin order.
     - The floorplan check in CI (pin sides and layers), and global-route
       overflow at the lane's north edge (none after routing, r04).
   * - R9
     - No measure in the plan reached the top's 62%. Cells and memories over
       the top's own area came to about 40%.
     - serious
     - Utilization counted as the floorplan step counts it, with the lanes as
       blocks at the top, and thin bands. The die comes out about 590 x 295 um.
     - The floorplan check in CI on the placed database of each level.
   * - R10
     - At W = 32 flip bitmaps leave four cycles apart, so a figure per 64-cell
       word reads 4.0 against the 2.0 limit although the requirement holds.
     - minor
     - The figure counts core cycles per W-cell core word.
     - Bench run ``throughput`` at W = 64, and the short W = 32 run in CI.
   * - R11
     - Status counters in the ring_clk domain cannot follow drops at up to
       705 M per second.
     - minor
     - Counters count in their own domain and are copied across as snapshots.
     - Bench run ``errors``: the counters read over the ring equal the bench's
       own count of lost words.
   * - R12
     - The band heights summed to 206 um against the formula's 207, and two
       clock aims (320 and 340 ps) disagreed with the one aim of 330 ps.
     - minor
     - Bands are derived from their list, and every register of both levels
       aims at 330 ps.
     - The floorplan script and check, and the clock check (r06).

One finding was not taken. The north output budget of 320 ps, read against the
clock at the port, seemed a few picoseconds short at 320 ps of insertion delay.
The north ports are budgeted against the mean clock arrival at the registers,
so the insertion cancels and about 300 ps remain for clock-to-output and the
wire from a north-edge register. Sign-off's output budgets at the top cover it.

Changes after the review
------------------------

Two points of the plan were changed while the interface specification was
written. They have not been through a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 28

   * - id
     - failing case
     - change
     - covered by
   * - C1
     - The readout used only the read edges that the pipeline left free. With
       both FIFOs of a lane backed up the pipeline pops in every slot, so a
       pending readout never gets a bank read and its die waits for ever.
     - While a readout reads code entries it takes every other bank read
       edge. The pipeline keeps at least every other slot, which still covers
       the line rate at W = 64. The least time between a die's wordlines grows
       to 10,560 core cycles (7.5 us).
     - Bench runs ``errors`` and ``workload`` (readouts under load). The
       throughput run keeps readouts out of its measuring window.
   * - C2
     - Oldest-first arbitration needs the time at which each record became
       ready, and a lane that holds two records presents only one.
     - The lane reports ``ro_pending`` per die, and the top stamps each rise.
     - Bench run ``workload``, and the arbiter's unit test.

Second reading of the plan
--------------------------

A later reading of the plan against the requirements found four more cases.
Each held for the plan and is fixed in the design and the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An rx reset asserts the core side's FIFO reset asynchronously, and that
       reset feeds the synchronous reset logic of core flops that keep running.
       Flops near the edge take it on different edges or go metastable, so the
       pointers can disagree for a cycle and the lane can pop an entry that
       was never written after the reset. Simulation resets them together and
       timing does not judge an asynchronous assertion.
     - serious
     - A domain sees another domain's reset only through a two-flop
       synchronizer, so its flops take it on one edge. The rx side raises a
       clear request that it holds until the core side has stopped popping,
       cleared its side and acknowledged, which also covers a gated lane.
     - The project's reset-domain check on both levels' netlists (it flags the
       earlier lane), the crossing unit test and bench run ``resets``.
   * - S2
     - Software writes a die's next set in four ring writes, and a transfer
       after the second brings a new base and lower seed with old middle and
       upper seeds. A wordline that starts then runs with a mixed set and its
       histograms are wrong without any sign.
     - serious
     - A set takes effect only through a commit register per die. The commit
       copies the pending set at once, and a transfer sends a copy held
       unchanged until the core acknowledges it. A commit during a transfer is
       sent by the next one.
     - Bench run ``commit``, and the crossing unit test (writes without a
       commit reach no shadow).
   * - S3
     - An rx reset discards a wordline's last word while the core side still
       has the wordline open. The next wordline then adds to the old bins and
       keeps the old set, and one record leaves with the sum of both.
     - serious
     - An rx reset abandons each open wordline: once the pipeline is empty the
       lane clears the die's histogram entries, sends no record for it, and
       starts a wordline at the die's next word. The rx port waits for this.
     - Bench run ``abandon``.
   * - S4
     - A word at a later step reaches an entry whose step-0 word was lost. The
       flip unit compared it with another wordline's read (or with zero), so
       bin counts and flip bitmaps showed false flips while the readout sent
       zeros for the entry.
     - serious
     - At a step above 0 an entry that step 0 did not write gives no flips and
       is not written, so bitmaps, bins and the code map agree.
     - Bench run ``nostep0``, and the lane pipeline unit test (a wordline that
       starts mid-sweep).

Review of the later changes
---------------------------

Changes C1 and C2 were reviewed in the same way after the second reading:
a reading of the requirements, the plan and the interface specification,
made apart from the work that wrote the changes, worked concrete cases
through them and found the five faults below. The cases that were worked and held (bank and
histogram budgets per slot at both widths, histogram forwarding while a
readout runs, clear-on-read against the die's next wordline, line coverage
during a readout, the flip-bitmap latency, the least time between wordlines,
gating, an rx reset, a ring commit and a ring reset in mid-readout, and rises
of two lanes in one cycle) are not listed. The design already behaved as the
fixes state, so each fix is a change of the specification or the plan, and
each case has a bench run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The specification let a record become pending once its last entry had
       passed its last writes, which a tag-only entry does at once. Die 1
       ending on a tag-only entry two slots after die 0 ends on a word in the
       window then rises first, and the lane's pop order and the top's
       oldest-first order disagree. An arbiter that granted by die would wait
       for a beat that the lane never shows.
     - serious
     - ``ro_pending[d]`` rises a fixed 11 core cycles (13 at W = 32) after
       the pop of the entry that carried ``rx_last``, whatever its kind, so
       records become pending in pop order. The lane already did this.
     - Bench run ``readout_order``.
   * - V2
     - With the same reading, a die whose last word at window offset 0 is
       followed at once by a tag-only ``rx_last`` becomes pending before that
       word's bank write, and its record sends the entry's code from before
       the last step while its bins count the last step.
     - serious
     - The fixed rise of V1 comes after the last bank write of every entry of
       the die.
     - Bench run ``readout_order``.
   * - V3
     - At W = 64 the other die pops only every fourth cycle during a
       readout's 512 code cycles, so a window-only wordline pair averages
       about 2.03 core cycles per word against the stated 2.0, and no run
       measured it.
     - minor
     - The plan states 2.0 between readouts and gives the readout's cost
       (128 slots per record at W = 64). The line is still covered 1.175
       times, so no word is lost. Single-port banks leave no read edge for a
       readout without taking a slot, so the cost stays.
     - Bench run ``throughput_readout``.
   * - V4
     - The bound of 641 cycles per record had no start point, and counted
       from the rise of ``ro_pending`` it could not be met.
     - minor
     - The bound counts from the record's first beat to its last.
     - Bench run ``readout_length``.
   * - V5
     - The specification gave neither the edges nor the priority of the
       histogram clear after an rx reset. On the readout's edges it would
       have slowed a record in its histogram beats past its bound.
     - minor
     - The abandon clear takes the pipeline's histogram write edges, which
       are free once the pipeline has drained, and never delays a readout.
     - Bench run ``abandon_readout``.


Review of the clocking of release 1.1
-------------------------------------

The clock trees of the top were rebuilt for release 1.1 (a ``BUFx12f``
trunk, one tree a net, north trees that leave the trunk a node early, long
clock edges on M6 and M7), and spare cells and a timing ECO stage were added.
A reading of the requirements and the plan, made apart from the work that
it reviews, worked cases through them and found the seven faults below. The
cases that held (the spread at the 16 gate inputs, the trunk's slew, the
resistance of M6 and M7 against M4 and M5, the enable-to-gate paths, the
insertion and skew across the hierarchy, hold between the top's trees, the rx
budgets, the shift mode's derate, the spare cluster's cells and the memories'
free layers) are not listed. The run record r12 gives the figures of the
release's layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - In shift mode the top balances the registers behind each lane's rx
       and ring pins to those behind its core pin, while the lane is closed
       for pin offsets of up to 20 ps. The lane's rx tree is about 30 ps
       shorter than its core tree, so after the top's balance the rx pin sits
       about 30 ps after the core pin, outside the range that the lane's
       hold repair took.
     - serious
     - None in the design: with the registers behind all three pins
       balanced, paths between them see the skew of the balance (within
       8 ps), not the pin offset, and hold across the pins is timed flat.
       The plan now says which reference each step uses.
     - The project's flat timing in shift mode at SS and FF, every path
       between registers of the lanes' three clock pins (r12).
   * - K2
     - Counted from an ideal edge at the port, the north outputs' 320 ps
       budget cannot be met behind about 340 ps of insertion.
     - serious
     - Not taken, as in the first review: the north budgets count from the
       mean clock arrival at the port registers, which the SDCs name. The
       plan now says so in the clocking section.
     - Sign-off's port budgets at both corners (r12).
   * - K3
     - The plan said the north trees' chains are paid for by their earlier
       start, but a chain of two ``BUFx12f`` stages costs about 70 ps
       against the 30 ps that a trunk level saves.
     - minor
     - The text was wrong. The north roots' inputs come 20 to 80 ps after
       the taps, balance buffers included. No north tree is the latest in the
       builds of r12, and the trunk report lists each north root's input.
     - Trunk report at SS and FF (r12).
   * - K4
     - The trunk report and the clock check give different insertion and
       skew for one layout, and the plan did not say which one the limits
       and aims are held to.
     - minor
     - The aims and limits are held to the clock check (latest late and
       earliest early arrivals, derates off). The trunk report gives each
       sink midway between its early and late arrival, which the plan now
       says.
     - The clock check and the trunk report on the final layouts (r12).
   * - K5
     - The rule that holds long clock edges to M6 and M7 cannot hold in the
       lane, which routes to M6 only.
     - minor
     - The rule is the top's; the lane's trees come from the stock tree step
       and are held only by the clock slew check. The plan now says so.
     - The clock layer check on the routed top; the clock slew check at both
       levels (r12).
   * - K6
     - A region with no ``core_clk`` flop still gets spare flops, and no
       spare flop sits on ``rx_clk`` or ``ring_clk``.
     - minor
     - Spare flops of such a region stay on their site beside the cluster and
       take the nearest ``core_clk`` leaf. Since release 1.2 each lane has
       four spare flops on ``rx_clk`` and four on ``ring_clk``, and the top
       four on ``ring_clk``, beside those clocks' flops and on their trees.
     - The spare listing on both final databases, which fails where a clock
       that needs spare flops has none (r12, r13).
   * - K7
     - The plan had no ECO stage, and an ECO that splits a listed clock net
       would leave it unchecked.
     - minor
     - The plan now describes the stage. It leaves clock nets alone, so no
       listed net is split, and its report lists every rerouted net.
     - The stage's report at both levels (r12); sign-off's ``frozen`` check.
   * - G1
     - The 1.5 GHz grade's period, 0.666 ns, puts a ring period at 15 core
       periods and 10 ps, so each ring edge moves the phase against the core
       edges by 10 ps. The bench's ``transfer_reset`` tried 12 ring edges,
       120 ps of phase, for a window 186 ps wide, and found no clear edge in
       6 of its 9 trials.
     - serious
     - The grade's bench patch tries as many ring edges as one core period
       needs (68 at 0.666 ns, 11 at 0.709 ns) and gives a message of its own
       where no edge can be clear.
     - The two sweeps runs at 0.666 ns (fail with release 1.3's bench, pass
       with the patch) and at 0.709 ns, and a run at 0.4 ns that fails with
       the new message (r16).
   * - G2
     - At 0.666 ns the default synthesis gave the lane 4,524.3 um2 of cells,
       68.4% of release 1.3's lane core. An outline sized from the netlist
       would take a 397th row and miss the die-area goal of 6,990 um2
       (release 1.3: 6,981 um2).
     - serious
     - Both levels take their outline from release 1.3's committed
       abstracts, and the grade's synthesis takes a longer search, 4,470.6
       um2 (67.6%). A netlist over 68% is listed with its figures and never
       given a larger outline.
     - The lane's floorplan log and ``make check-abstracts`` (outline and
       every pin of both levels, r16); ``make check-abstracts-bad``.
   * - G3
     - The top's pin placer orders each group's pins by the netlist's
       connections, so the grade's netlist moved 693 of the top's pins by a
       track or more, and the grade would not drop into release 1.3's slot.
     - serious
     - The grade's top places every pin where release 1.3's abstract has
       it, by the shape's corners.
     - ``make check-abstracts`` on the grade's abstracts (r16).
   * - G4
     - The split gives the lane 270 ps and the top 376 ps of each crossing,
       both counted from each level's own mean clock arrival. Across the
       hierarchy the lane's registers are clocked about 100 ps after the
       top's capturing registers, so a lane-to-top crossing has that much
       less than the two budgets add up to.
     - moderate
     - The plan's table gives each class and direction with the measured
       offset and OCV, and flat timing after routing is the judge, since
       neither level's sign-off sees the other's clock.
     - Flat timing by endpoint class on the grade's routed layouts (r16).
   * - G5
     - CI built release 1.2's layouts and release 1.3's patch, so the
       grade's layouts would land without a flow run.
     - moderate
     - CI's layout stream builds both levels of the grade through detailed
       routing, side by side, with the early sign-off on the grade's
       SDCs, the equivalence check, the floorplan check and the pending judge. The
       released layouts are rebuilt by their own targets.
     - CI on a clean clone (README, r16).
   * - G6
     - The hand-off wrote release 1.3 only, from release 1.3's folders, and
       its SDC timing compared release 1.3's sign-off reports.
     - moderate
     - ``make handoff`` writes release 1.4 from the grade's build with its
       manifest, and ``make handoff-timing-1.4`` holds the handed-off SDCs'
       slacks to sign-off's of the grade.
     - ``make handoff`` and ``make handoff-timing-1.4`` on run r16's build.
   * - D1
     - A lane is gated, a die's set is committed, and its next wordline
       waits in the FIFO. The set transfer's core side runs on the lane's
       gated clock, so it loads the shadows on the third lane edge after
       ungating, but the lane opens its pop slots when its registered
       ``gate_req`` falls and copies the shadow into the waiting die's active
       set in the odd cycle that ends on that same edge. The wordline starts
       with the old set: its words are window drops and its record is empty.
       A second die's commit waits behind the first transfer and is later
       still.
     - serious
     - The ring node keeps a busy level from each commit until the last
       transfer that carries it is acknowledged, and after ungating the lane
       opens no pop slot while its synchronized copy is high (release 1.5).
     - Bench run ``gated_commit`` at both widths, which fails without the
       hold (``make bench-gated-commit-unmended``); sign-off of release 1.5
       (r17).
   * - D2
     - The top's clock step puts a buffer before every memory access gate,
       and the trunk report walked through a gate only when another gate
       drove it directly. It took the 48 access gates of each SRAM group as
       sinks in place of their 700 registers, so each gate set its region's
       earliest sink and the report read 68.9 ps of skew in the top.
     - moderate
     - The report traces each gate's clock back through buffers to the gate
       that drives it, and walks through every gate to the registers.
     - Trunk reports of release 1.5 (r17), 1,364 to 1,372 sinks under each
       SRAM-group gate.
