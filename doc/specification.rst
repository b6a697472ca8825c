============================================
Sika-TG edge timing generator: specification
============================================

1 Design
========

Sika-TG generates the drive and strobe edges of 16 tester pins. It runs on
one main clock (``clk``, 12.0 ns at ss, 1.60 V, 100 C) and follows a device
clock that is spread-spectrum modulated. A profile sequencer reads
modulation points from SRAM and interpolates a factor that scales the
period of each tester cycle. A period accumulator places every tester
cycle on a 32-bit time base. Four channel partitions place the edges of
each pin inside its cycle, sort them, and release each one at its clock
with a 10-bit fine code for the analog verniers.

The design has two levels. The top level ``sika_tg`` holds the vector
queue, the issue logic, the period table and scaling multiplier, the
accumulator, the profile sequencer with four profile SRAMs, the APB slave
and its clock-domain crossing, the distribution banks, the fail-bus
pipeline, and four instances of the hardened partition ``tg_channel``
(``u_channel_0`` to ``u_channel_3``, channel 0 at the south). Channel
``c`` serves pins ``4c`` to ``4c+3``.

The ports and registers are listed in the interface document (Sika-TG
interface, sections 2 to 5). This document gives the behaviour, the
timing rules and the physical plan.

2 Number formats
================

Every time uses the units of the time base. The formats are listed in the
following table.

=========================  =====  ==========================================================
Quantity                   Bits   Format
=========================  =====  ==========================================================
Time base, edge time       32     bits 31:10 whole clocks, bits 9:0 fine delay (1/1024 clock)
Clock counter              22     whole clocks, compared with bits 31:10 of a time
Period, scaled period      20     bits 19:10 whole clocks, bits 9:0 fine
Edge fraction              14     unsigned, bit 13 integer, bits 12:0 fraction of a period
Modulation point, factor   20     unsigned, 1 integer and 19 fraction bits (of a 32-bit word)
Profile phase              22     bits 21:12 point index, bits 11:0 interpolation weight
=========================  =====  ==========================================================

Times and the counter wrap (modulo 2^32 and 2^22, every 50.3 ms).
Every comparison of two times, or of a clock field with the counter, uses
the signed difference of the operands in their own width.

The arithmetic is fixed as follows. ``>>`` is a logical shift of an
unsigned value and ``>>>`` an arithmetic shift of a signed one.

=====================  ==================================================================
Result                 Definition
=====================  ==================================================================
Factor                 ``F = p0 + (((p1 - p0) * w) >>> 12)``, p1 - p0 signed, w the weight
Scaled period          ``S = (P * F + 2^18) >> 19``, then clamped to 0x01000 .. 0xFFFFF
Edge offset            ``D = (f * S + 2^12) >> 13``, 21 bits
Edge time              ``t = T + D`` modulo 2^32, T the start time of the cycle
=====================  ==================================================================

A clamp of the scaled period sets the sticky ``RANGE`` bit, and a clamp
at the lower bound sets ``RANGE_LOW`` as well (release 1.3). The bounds
apply to the rounded value, so a product that rounds to exactly 0x01000
or 0xFFFFF is not clamped. With the profile disabled ``F`` is exactly
0x80000 (1.0), so ``S`` equals the table entry unless it is clamped, and
only an entry below 0x01000 can be clamped.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks and modes are listed in the following table.

======  =====================  ============================================
Name    Period                 Use
======  =====================  ============================================
clk     12.0 ns (func)         main clock, top level and partitions
pclk    20.0 ns (func)         APB, asynchronous to clk
func    mode                   scan_en = 0, scan_mode = 0
shift   mode                   scan_en = 1, scan_mode = 1, both clocks 50 ns
======  =====================  ============================================

Every signal that crosses between clk and pclk passes the request and
acknowledge handshake of section 8, and each level control is taken
through a two-flop synchronizer. The crossings are bounded in the
constraints by ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``.

3.2 Resets
----------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously and released through a two-flop reset
synchronizer on its own clock. In ``scan_mode`` the synchronizers and the
partitions' reset stage are bypassed, so ``rst_n`` and ``presetn`` act
directly. The clk domain and the partitions then leave reset at the first
rising clk edge with ``rst_n`` high, and the partition counters lead the
top's by one until TBASE is written.

The partitions take their reset from the top through one further register
stage, so they leave reset one clock after the top. Their counters reset
to 1 and the top counter to 0, so that all five counters hold the same
value after every edge.

The effect of each reset alone is given in the following table.

==================  =========================================================================
Reset               Effect
==================  =========================================================================
rst_n alone         The vector queue, issue logic, accumulator, profile state, status bits,
                    control registers (CTRL, RATE, PROF_LEN) and the reorder buffers are
                    cleared, and the counters restart. vec_ready is low while the domain is
                    in reset. The time sets, the period table and the profile SRAMs keep
                    their contents. An APB access to a clk-domain target that starts during
                    the reset ends with PSLVERR and no effect. A write in flight when rst_n
                    asserts completes with OKAY if it was performed and otherwise ends with
                    PSLVERR, within the limits of section 8.1 (release 1.1). The pclk
                    domain runs on.
presetn alone       The APB slave and its side of the handshake are cleared. An access in
                    progress is abandoned and completes on neither side a second time. The
                    clk domain runs on, vectors and edges included.
==================  =========================================================================

The time sets, the period table and the profile SRAMs have no reset.
Their contents are undefined at power-up and must be written before use.

4 Vector issue and the time base
================================

4.1 Vectors and formats
-----------------------

A vector carries the time set and format of each pin and a period index.
For pin ``p``, ``vec_data[5p+2:5p]`` is the time set and
``vec_data[5p+4:5p+3]`` the format. ``vec_data[83:80]`` selects one of the
16 period-table entries. The format decides the edges that the pin issues
in the cycle, as the following table shows.

======  ======================================
Format  Edges issued (edge type code)
======  ======================================
0       none
1       drive on (0), drive off (1)
2       strobe open (2), strobe close (3)
3       all four
======  ======================================

4.2 Clock numbering
-------------------

Clock edges are numbered ``c``. ``cnt[c]`` is the value of the clock
counter after edge ``c``, and it rises by one at every edge. A vector is
accepted at edge ``k`` when ``vec_valid`` and ``vec_ready`` are both high
at that edge. An edge with time ``t`` fires at the edge ``c`` at which
``cnt[c] = t[31:10]``: ``edge_fire`` of its pin is high after that edge,
together with ``edge_fine = t[9:0]`` and its type.

4.3 Queue and vec_ready
-----------------------

The queue holds four vectors. ``vec_ready`` is a register output. It is
high after an edge at which the queue, after that edge's write and issue,
holds fewer than four vectors and the clk domain is out of reset. A vector
offered in the clock in which the reset ends is accepted at the first edge
at which ``vec_ready`` is high.

4.4 Lead and accumulator
------------------------

The accumulator keeps the lead ``L``: the start time of the next cycle
minus the counter, in units of 1/1024 clock. The constants of the rule are
listed in the following table.

============  ==========  ====================================================
Constant      Value       Use
============  ==========  ====================================================
OFFSET        10 clocks   least lead; an idle start begins OFFSET clocks out
WINDOW        15 clocks   largest lead at which a vector is issued
SPACING       4 clocks    least distance between two issues
ACC_DELAY     4 clocks    from the issue edge to the accumulation edge
EVAL_AHEAD    14 clocks   distance of a cycle's factor from its issue edge
START_LAT     15 clocks   acceptance to the fire edge of fraction 0, when idle
============  ==========  ====================================================

At every edge ``c`` the lead becomes::

    base   = max(L[c-1] - 1024, OFFSET * 1024)
    L[c]   = base + S(n)      when cycle n accumulates at edge c
    L[c]   = base             otherwise
    T(n)   = (cnt[c] << 10) + base

and ``L`` resets to ``OFFSET * 1024``. A cycle accumulates exactly
ACC_DELAY edges after its issue edge. While no cycle is pending, the lead
is raised to OFFSET in every clock, so no state ages during an idle
period, however long. A cycle with ``L[c-1] - 1024 < OFFSET * 1024`` starts
later than the end of the previous cycle. That sets the sticky
``UNDERRUN`` bit, except for the first cycle after the reset of the clk
domain.

4.5 Issue rule
--------------

The vector at the head of the queue is issued at edge ``c`` when all of
the following hold:

- it was written into the queue at an edge before ``c``;
- no vector was issued at edges ``c-3`` to ``c-1``;
- ``L[c] <= WINDOW * 1024``, where ``L[c]`` is the lead after edge ``c``,
  including a cycle that accumulates at edge ``c``.

The last condition lets the issue decision see the period of the cycle
issued four edges earlier, which accumulates at the same edge. An idle
start issues one edge after acceptance, and a stream of 4.0-clock cycles
issues every four edges. At an issue edge the lead lies between 14 and 15
clocks, so the cycle starts at most 15 clocks after it and no stream
without gaps is raised.

The factor of a cycle issued at edge ``c`` is the profile evaluated for
clock ``x = cnt[c] + EVAL_AHEAD`` (section 5). Its period entry is read at
edge ``c + 1``, which is also the edge at which a period-table write that
meets it is ordered: a write at an earlier edge is seen, a write at the
same or a later edge is not.

4.6 Latency
-----------

The path of slot 0 from acceptance to the pins is listed in the following
table. Edge ``k`` is the acceptance edge of a vector with the block idle.

======  ==========================================  =========
Edge    Stage                                        Level
======  ==========================================  =========
k       vector written into the queue                top
k+1     issue register                               top
k+2     period-table read, factor taken              top
k+3     scaling multiplier, first stage              top
k+4     scaling multiplier, second stage and clamp   top
k+5     accumulation, T(n) = cnt + OFFSET            top
k+6     distribution bank                            top
k+7     partition input register                     partition
k+8     fraction selected for slot 0                 partition
k+9     edge multiplier, first stage                 partition
k+10    edge multiplier, second stage and rounding   partition
k+11    edge time T + D                              partition
k+12    reorder insertion                            partition
k+13    fire decision at the earliest                partition
k+15    fire edge of fraction 0 (cnt = T[31:10])     partition
======  ==========================================  =========

Slot ``s`` runs ``s`` clocks behind slot 0 and is inserted at edge
``k+12+s``. The enabled edges of a pin take the slots in ascending order
of fraction (equal fractions in ascending type code), so the edge in slot
``s`` is due no earlier than clock ``T + s`` unless it collides with an
earlier one. Every slot therefore has two spare stages, and the
vector-to-edge latency of fraction 0 is exactly START_LAT = 15 clocks.

4.7 Time-base load
------------------

A write to TBASE sets the counter of the top and of every partition, in
one clock, to the written value, and clears every reorder buffer. The lead,
the phase and RUNNING are not changed. TBASE serves test and debug, for
example to reach the counter wrap in a short run. It does not align the
ASICs of a card, because the write crosses the APB synchronizers and lands
at a clock that is uncertain by one. Alignment is not needed, because an
edge's clock depends only on the clocks at which vectors are accepted.
Software writes TBASE while the block is idle (STATUS.IDLE). The outcome
of a write at another time is given in the interface document (section
6).

A TBASE write that meets a cycle leaving the accumulator for the
distribution banks (``distribute``) in one clock is deferred by one clock
(``tbase_late``), so that no bank holds a cycle and a load in one clock.
Cycles leave at least four clocks apart, so the deferred load meets no
cycle, and the written value holds in the crossing's command register
meanwhile. Such a write loads the counters one clock later, and every
cycle is kept.

5 Profile and modulation
========================

5.1 Storage
-----------

Points are stored in two sets, A and B, of two 512 x 32 SRAMs each. Even
points lie in the even bank and odd points in the odd bank, at address
``index >> 1``, so points ``k`` and ``k+1`` are read in one clock. One set
is active and is read on port 1 of its banks. The other is the shadow,
written and read by APB on port 0. The profile length ``N`` is even, from
2 to 1024 (PROF_LEN holds N/2 - 1), so the wrap pair (N-1, 0) is always odd
then even. Bits 31:20 of a point are stored and ignored.

5.2 Phase
---------

The phase follows real time, because the device clock is modulated in
time and keeps modulating through pauses in the pattern. A write that
changes CTRL.PROFILE_EN from 0 to 1 arms the profile. A write that leaves
it at 1 changes nothing, so a swap can be requested while the profile
runs. The phase is held at zero until the first vector accepted while
armed, at edge ``k``. The profile then runs (STATUS.RUNNING), and the
phase for evaluation clock ``x`` is::

    phase(x) = 0                                   for x <= x0
    phase(x) = (phase(x-1) + RATE) mod (N * 4096)   for x >  x0

with ``x0 = cnt[k] + PHASE_START`` and PHASE_START = 19. The recursion is
taken once per clock edge, not over counter values, so neither the
counter wrap nor a TBASE load moves the phase, however long the profile
runs. RATE has 12 bits and a new RATE applies from the next clock. A zero
RATE holds the phase.

Every ASIC of a card accepts the same vectors in the same clocks, so all
start their phase in the same clock, whenever their enables were written.

The factor for evaluation clock ``x`` interpolates between points
``k = phase(x)[21:12]`` and ``k+1`` (``0`` after ``N-1``) with weight
``w = phase(x)[11:0]`` as in section 2. With PROFILE_EN at 0 the factor is
exactly 1.0 and the phase is zero.

5.3 Sequencer timing
--------------------

The sequencer evaluates the profile continuously LOOK_AHEAD = 18 clocks
ahead of the counter and delivers the factor for clock ``cnt[c] + 13`` at
edge ``c``, so an issued vector never waits for the SRAM. The SRAM gives
its read data after the falling edge. Its ``dout1`` goes straight into a
capture register beside the macro, and interpolation starts in the next
clock.

5.4 Swap
--------

Writing 1 to CTRL.SWAP requests that the shadow set becomes active.
Writing 0 has no effect, and a pending request cannot be withdrawn. With the profile
disabled, or armed and not yet started, a swap takes effect at once and
the phase is zero. While the phase runs, the request is sampled when the
phase evaluated LOOK_AHEAD clocks ahead enters the last segment (point
index N-1). A request present then takes effect at that wrap: the last
segment interpolates from the old set's point N-1 to the new set's point
0, and the new set is active from the wrap on. A request that arrives
within the last segment waits for the following wrap. Clearing
PROFILE_EN applies a pending swap at once.

While a swap is pending, APB writes to the profile area and to PROF_LEN
end with PSLVERR and no effect. PROF_LEN written while PROFILE_EN is 1 also
ends with PSLVERR. With a zero RATE the phase never wraps, so a pending
swap waits until the rate changes or the profile is disabled.

Both sets share PROF_LEN, and PROF_LEN cannot change while the profile is
enabled. A switch without a gap therefore joins profiles of one length,
and a profile of another length is resampled to it. A change of length
needs PROFILE_EN cleared, which gives the factor 1.0 until the phase
restarts at the next vector.

CTRL writes reach the factor through the sequencer's pipeline. A write
that lands at edge ``e`` (enable, disable or an immediate swap) applies to
vectors issued from edge ``e + 6`` on. For a vector issued earlier the
outcome is free.

6 Channel partition
===================

6.1 Cycle and configuration bus
-------------------------------

The top drives each partition from its distribution bank. A cycle is one
clock of ``cyc_valid`` with its start time, scaled period and the time
set and format of the four pins (``cyc_pins[5q+4:5q]`` for local pin
``q``, laid out as in the vector). The partition input registers
(``in_time``, ``in_period`` and ``in_pins``) load only in a clock of
``cyc_valid``.

A clock of ``cyc_load`` loads the counter. The partition's load register
(``load_count``) takes ``cyc_time[31:10]`` at edge ``i``, and the counter
loads from it and holds that value plus one after edge ``i+1``. The top
sends the value that keeps its own counter and the partition's equal. A
cycle and a load keep registers of their own, so a load that arrives one
to three clocks after a cycle entered leaves that cycle's start time,
period and pins as they entered, and the period and pins sent with a
load are never read. The top never raises ``cyc_valid`` and ``cyc_load``
in one clock (section 4.7).

The load clears the reorder buffers at edge ``i+1``, together with the
counter, after that edge's fire and insertion. An edge due at ``i+1`` by
the old count fires. An edge that reaches a buffer at ``i+1`` is tested
against the old count and contents as usual, which can set its LATE, COLL
or OVFL bit, and is then dropped.

A configuration access is one clock of ``cfg_valid`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``. Read data is registered. It is valid from
the edge after the partition input register takes the read, and holds
until the next read. The top leaves at least eight clocks between two
accesses to one partition.

6.2 Time sets and slot order
----------------------------

Each pin holds TIME_SETS time sets (parameter, 4 to 8, 4 as built) of four
14-bit fractions. For each time set the partition keeps the ascending
order of the four fractions, and of the drive pair and the strobe pair
alone. The enabled edges of the format take slots 0 upward in that order
(equal fractions in ascending type code). The other slots are empty.

A fraction write and the new order reach the store together, at an edge
at which none of the pin's slots 0 to 2 is being read. Every cycle
therefore uses one time set entirely from before or entirely from after a
write, and issues each enabled edge once. Which cycle sees the write
first is free.

A time set index at or above TIME_SETS issues no edge on that pin and sets
its sticky ``TSET`` bit, whatever the pin's format.

6.3 Edge time
-------------

Each pin has a 14 x 20 multiplier in two pipeline stages with rounding
(``D``), and an adder that places the edge at ``T + D``.

6.4 Reorder stage
-----------------

Each pin has a buffer of REORDER_DEPTH = 12 pending edges, sorted by time,
each holding its 32-bit time, its type and a 2-bit cycle tag (cycle count
modulo 4). In every clock one edge can be inserted and the head can fire.
The rules at insertion at edge ``e`` are taken in the order of the
following table.

==========  ===============================================================  ===========
Case        Condition and outcome                                            Sticky bit
==========  ===============================================================  ===========
Late        ``t[31:10] - cnt[e] <= 0``: the new edge is dropped              LATE
Collision   a held edge has the same clock ``t[31:10]``: the edge with the   COLL
            smaller time is kept, the other dropped. At exactly equal times
            the edge of the later cycle is kept, and within one cycle the
            held edge (the smaller fraction, or at equal fractions the
            lower type code) is kept
Overflow    12 edges are held and the head does not fire at ``e``: of the    OVFL
            13 edges the one with the largest time is dropped
==========  ===============================================================  ===========

The buffer therefore only holds edges on distinct clocks that are still to
come, and the head fires at the edge at which the counter reaches its
clock. After a clock without a firing edge, ``edge_fire``, ``edge_fine``
and ``edge_type`` of the pin are zero.

The partition's ``chan_busy`` output is registered from the held state
and trails it by one clock. It is high after edge ``e`` when the input
register, slot sequencer, edge pipeline or a reorder buffer held a cycle
or an edge after edge ``e-1``. The top's STATUS.IDLE is high when the
queue is empty, no cycle lies between the issue register and the
partition inputs, and every ``chan_busy`` is low. It therefore rises one
clock after the last pending edge fires or is dropped, and never while
one is pending.

6.5 Reorder depth
-----------------

The programming rule is that every edge falls before the end of the next
tester cycle. A fraction below 2.0 always meets it while the period holds
or rises. After a drop in period the reach is ``1 + S(n+1)/S(n)``.

Under this rule the depth follows from the issue window. An edge of cycle
``n`` is inserted at the earliest ``WINDOW - 11 = 4`` clocks before
``T(n)``. The first insertion of cycle ``n+2`` comes at a counter value of
at least ``T(n+2) - 4 >= T(n+1)``, and by then every edge of cycle ``n-1``
(all before ``T(n+1)``) has fired or fires at that edge. A pin therefore
holds edges of at most three cycles, cycles ``n-1``, ``n`` and ``n+1``,
which is 12 edges. A program that breaks the rule can overflow the buffer,
which sets OVFL.

7 Status
========

The status bits are listed in the following table, with the edge at
which each is set for a cycle issued at edge ``c`` or an edge inserted at
edge ``e`` (section 6.4). Sticky bits are cleared by writing 1.

=========  ==========  ======  ======================================================
Bit        Register    Set at  Set when
=========  ==========  ======  ======================================================
UNDERRUN   STATUS[0]   c+5     a cycle starts after the end of the previous one
RANGE      STATUS[1]   c+4     a scaled period is clamped
RANGE_LOW  STATUS[6]   c+4     a scaled period is clamped at the lower bound 0x01000
LATE       channel     e       an edge is dropped as late at insertion
COLL       channel     e       an edge is dropped in a collision
OVFL       channel     e       an edge is dropped because the buffer is full
TSET       channel     c+7     a vector names a time set at or above TIME_SETS
=========  ==========  ======  ======================================================

STATUS.RUNNING is not sticky. It rises at the acceptance edge of the
vector that starts the phase (section 5.2).

7.1 Lower-bound clamp (release 1.3)
-----------------------------------

RANGE_LOW tells a cycle that was stretched to the four-clock floor, whose
edge timing moved, from one that saturated at the top of the range. It is
set at the same edge as RANGE, from the same one-clock event, when the
clamped value is the lower bound, and it follows every rule of a sticky
STATUS bit (Sika-TG interface, section 6). The two bounds differ in bit
19 of the scaled period, which is loaded at every edge at which the event
can rise, so the register reads that bit in the clock of the event.

Release 1.3 made the change on the spare cells of the released top level
in the metal layers alone, with the register on a spare flip-flop outside
the scan chains. Release 1.4 carries it in the RTL, and its register is on
a scan chain like every other. No port, latency or other register bit
changes, and START_LAT stays 15 clocks.

8 APB and the clock-domain crossing
===================================

The APB slave runs on ``pclk``. Accesses to the pclk status register are
answered there. Every other access is passed to the clk domain by a
four-phase level handshake: the pclk side raises a request after placing
address, data and direction in held registers, the clk side raises an
acknowledge once it has performed the access, the pclk side lowers the
request and the clk side then lowers the acknowledge. Each side takes the
other's level, and the other's reset state, through a two-flop
synchronizer.

The clk side accepts a request only on a rising request that follows a
low request seen since its own reset ended, and it captures address, data
and direction in that clock. ``presetn`` does not clear the held address,
data and direction, so a reset in mid-transfer can neither repeat an old
access nor make a new one. The pclk side ends a pending access without an
acknowledge when it sees the clk domain in reset, with the response given
in section 8.1, and it starts a new access only when the acknowledge is
low.

8.1 Write outcome at a clk-domain reset (release 1.1)
-----------------------------------------------------

Release 1.1 changes the response to an APB write that is in flight when
``rst_n`` asserts. The write completes with OKAY when it was performed
before the reset and ends with PSLVERR when it was not. The response
therefore tells a host whether a period entry, a time set or a profile
point has changed, although that storage has no reset. Release 1.0 ended
such a write with PSLVERR unless the pclk side had already seen its
acknowledge, also when the write had been performed, and release 1.1
replaces that outcome. A write that completes with OKAY has always been
performed. The reverse holds except in three cases, each a limit of
release 1.1 with its reason: an assertion in a window just before the
commit edge (section 8.1.4), a transfer held through ``presetn`` and
functional use in scan mode (section 8.1.5). In each of them a performed
write can end with PSLVERR. Every other outcome of the crossing stays as in
release 1.0. Release 1.1 made the change on the spare cells of the released
top level, with buffers and antenna diodes in free sites where the spares
alone would have missed the slew limit, and moved no released cell. From
release 1.2 the change is part of the top level's base RTL. The partitions
and the SRAMs are not changed by it.

8.1.1 Access timing
~~~~~~~~~~~~~~~~~~~

Edges are counted from the acceptance edge ``a``, the ``clk`` edge at which
the clk side raises ``c_valid`` and captures the command. The command is
acted on in the clock that follows, so ``a+1`` is the landing edge of the
interface document (Sika-TG interface, section 6). ``rst_n`` asserts
asynchronously through the reset synchronizer, and every register on the
way is either cleared by it or has no reset and keeps its value. The
top's registers are cleared first. The partitions are cleared later,
because the reset reaches them over the long nets to their pins and then
passes their delay cells, reset stage and buffers. The arrival times
measured on the routed layout of release 1.0 at ss, from the output of
the reset synchronizer, are given in the following table.

===============================  ==================
Register or pin                  Reset arrives (ss)
===============================  ==================
``u_regs`` chan_wait             6.98 to 7.41 ns
cycle_arriving                   7.92 ns
partition rst_n pins             8.17 to 9.52 ns
partition write_pending          5.41 ns after its pin
===============================  ==================

``write_pending`` therefore clears 6.2 to 7.9 ns after ``chan_wait`` at
ss, and 2.0 to 2.7 ns after it at ff. The lag matters only for a
time-set fraction, which is the one write that a partition performs into
storage without reset (section 8.1.4).

The registers that each kind of write passes are given in the following
table, in which ack stands for the edge at which the acknowledge rises.

==================  ======  ===================================================  ======
Write               Edge    Registers loaded                                     rst_n
==================  ======  ===================================================  ======
every write         a       ``u_cdc`` c_valid, busy and armed                    clears
every write         a       ``u_cdc`` c_addr, c_wdata and c_write                keeps
control register    a+1     the register itself                                  clears
TBASE               a+1     ``u_issue`` load_value                               keeps
TBASE               a+1     ``u_issue`` load_0, bank cyc_load                    clears
TBASE               a+2     ``u_issue`` load_1, partition in_load                clears
TBASE               a+2     partition load_count                                 keeps
TBASE               a+3     the top's and the partitions' counters               clears
period entry        a+1     ``u_period`` table entry, its clock gate enabled     keeps
                            by period_write from c_valid
profile point       a+1     SRAM port 0 input registers, the array being         keeps
                            written at the falling edge that follows
profile point       a+1     ``u_regs`` ram_wait                                  clears
profile point       a+2     ``u_regs`` ram_busy                                  clears
partition access    a+1     ``u_regs`` chan_busy and chan_wait, bank cfg_valid   clears
                            and cfg_write
partition access    a+1     bank cfg_addr and cfg_wdata                          keeps
partition access    a+2     partition access_valid                               clears
partition access    a+2     partition access_write, access_addr, access_data     keeps
status word         a+3     the partition status bits (write 1 to clear)         clears
time-set fraction   a+3     partition write_pending                              clears
time-set fraction   a+3     partition write_order                                keeps
time-set fraction   a+4+d   the fraction and the order of the set                keeps
every write         ack     ``u_cdc`` acknowledge                                clears
every write         ack     ``u_cdc`` resp_error and resp_rdata                  keeps
==================  ======  ===================================================  ======

A time-set fraction is held in ``write_pending`` until the first edge, from
``a+4`` on, that ends a clock in which the partition selects none of slots
0 to 2 of a cycle. Cycles enter the partition input registers at least
SPACING = 4 clocks apart (section 4.5), and each takes slots 0 to 2 in
three consecutive clocks, so the delay ``d`` is at most 3. It equals ``j``
when a cycle entered the partition input registers at edge ``a+j`` (j = 1,
2 or 3) and is 0 otherwise. All four partitions receive their cycles in
the same clock, so ``d`` is the same for each of them.

The edge at which each write is performed, its commit edge, and the edge
at which the acknowledge rises are given in the following table.

===============================================  ===========  ===========
Write                                            Commit edge  Acknowledge
===============================================  ===========  ===========
Control register (CTRL, STATUS, RATE, PROF_LEN)  a+1          a+1
TBASE                                            a+1          a+1
Period entry                                     a+1          a+1
Profile point                                    a+1          a+3
Partition status word or reserved address        a+3          a+8
Time-set fraction                                a+4+d        a+8
Profile or PROF_LEN write refused in a swap      none         a+1
===============================================  ===========  ===========

A register with a reset holds its reset value after ``rst_n`` whether or
not its write was performed. TBASE is therefore taken as committed at
``a+1``, where ``u_issue`` takes the written value into ``load_value``.
All five counters load it at ``a+3``, the top's through ``load_0`` and
``load_1`` and the partitions' through the banks' ``cyc_load`` and their
own ``in_load`` and ``load_count``. A load deferred past a cycle (section
4.7) sets ``tbase_late`` at ``a+1``, and every TBASE row of the table
moves one edge later, so ``load_value`` takes the value from
``c_wdata`` at ``a+2`` and the counters load at ``a+4``. An ``rst_n``
between ``a+1`` and the counters' load leaves every counter at its reset
value. A write to a reserved partition address or to a time set at or
above TIME_SETS changes nothing and counts as performed at the commit
edge of its row.

8.1.2 Record of a performed write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk side records a performed write in the register ``landed`` of the
handshake. It has no reset, so ``rst_n`` leaves it as it was. The
partitions' slot use is not visible at their ports, so the top follows it
with ``cycle_arriving``, which equals the partitions' ``in_valid`` (slot 0),
and two new registers that delay it by one and two clocks (slots 1 and 2).
The record is set at the commit edge and cleared as follows, in the
signal names of the RTL::

    slots_free = ~(cycle_arriving | cycle_reading_1 | cycle_reading_2)
    commit     = cmd_write & (  cmd_valid & ~is_channel & ~cmd_error
                              | cmd_addr[7]  & chan_wait >= 2
                              | ~cmd_addr[7] & chan_wait >= 3 & slots_free)
    landed    <= ~request_low & (landed | commit & ~armed)

``chan_wait`` is 1 to 7 in the clocks that follow edges ``a+1`` to ``a+7``
of a partition access and 0 at every other time, and ``cmd_addr`` holds
until the next acceptance. The first clock in which ``commit`` is high is
the one that ends at the commit edge of section 8.1.1. The record is not
cleared while the access lasts, so later clocks in which ``commit`` is high
again change nothing.

``request_low`` is high in every clock in which the clk side, settled after
its reset, sees the request low. The record is therefore cleared at the
edge at which the clk side lowers the acknowledge after an access, and at
the edge at which it raises ``ready`` after a reset. ``armed`` is low from
the acceptance until the request is seen low, so a write dropped by
``presetn`` cannot set the record after it has been cleared. Once ``rst_n``
has asserted, the record does not change while the request is high,
because no access is accepted and ``request_low`` stays low.

8.1.3 Decision on the pclk side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record reaches the pclk side through a two-flop synchronizer
(``landed_seen``). The pclk side sees the clk side lost when ``clk_alive``
is low or, with the request raised, ``ready_seen`` is low, as in release
1.0. Release 1.1 changes the pclk side as follows::

    loss     = ~clk_alive | ~ready_seen
    lost_1  <= loss
    lost_2  <= lost_1
    launch   = p_start & ~request & ~ack_seen & ready_seen & clk_alive & ~landed_seen
    abandon  = p_start & ~finish & (  ~request & ~clk_alive
                                    | request & loss & lost_1 & lost_2)
    p_done   = finish | abandon
    p_error  = abandon ? ~(request & landed_seen) : resp_error

A raised request that meets the loss is thus ended in the third
consecutive pclk cycle of the loss, two pclk cycles after the pclk side
first sees it, with OKAY when ``landed_seen`` is high and PSLVERR
otherwise. A request that was not raised is ended at once with PSLVERR, as
in release 1.0, and an access that ends with its acknowledge takes the clk
side's response as before.

The slave's read data register keeps its release-1.0 load, which is taken
at ``finish`` and in every cycle in which a forwarded access meets the
loss, and is cleared when that access meets the loss or has an error
response. That load also falls in the cycle of ``p_done``, with the value
that the new response needs, so the 32 read data registers are left out
of the change.

The wait of two pclk cycles is enough for the following reason. The
record's last change for an access is at its commit edge, before ``rst_n``
asserts, or at most one clock-to-output delay (below 1 ns) after it when
``rst_n`` asserts just after that edge. The loss reaches the pclk side
through ``clk_alive`` and ``ready``, which change when ``rst_n`` asserts.
Every path into a synchronizer's first stage is bounded to 12.0 ns, so the
record reaches its first stage no later than 12.5 ns after ``rst_n``
asserts, and neither reset-state level reaches its own before that. The
difference is less than one pclk cycle, so at most one pclk edge lies
between the first reset-state arrival and the record's. A first stage that
samples a changing level can resolve either way, and it then shows the new
level one pclk cycle later. The record is therefore shown at most two pclk
cycles after the loss is first shown, also when the reset-state
synchronizer resolves to the new level and the record's synchronizer to
the old one. This assumes, as every synchronizer of the design does, that
a first stage resolves within one pclk cycle. A longer wait would also be
correct, because the record does not change until the request falls.

``landed_seen`` in the launch condition covers a record left set by the
previous write. That happens when ``rst_n`` asserts after the pclk side
has seen that write's acknowledge but before the clk side has seen its
request fall. ``rst_n`` then clears the acknowledge and leaves the record
set, and a new request that started on it would read the old record. The
clk side clears the record at the edge at which it raises ``ready`` again,
so the pclk side starts the new access once it sees both. After a normal
access the record falls at the same edge as the acknowledge, and the start
of the next access is delayed only when the two synchronizers resolve in
different pclk cycles.

8.1.4 Outcomes at rst_n
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is taken to assert between two ``clk`` edges, as it reaches the
top's registers. Whether a write is performed, for each interval in which
``rst_n`` asserts, is given in the following table. From release 1.1 on, a
performed write completes with OKAY and any other write ends with
PSLVERR, apart from the window described below the table. An entry marked
ack is one in which the acknowledge has already risen.

===========================  ===============  =============  ===========  =================
rst_n asserts after          Register or      Profile point  Partition    Time-set fraction
                             period entry                    status word
===========================  ===============  =============  ===========  =================
the request rises, before a  no               no             no           no
edge a                       no               no             no           no
edge a+1                     yes, ack         yes            no           no
edge a+2                     yes, ack         yes            no           no
edge a+3                     yes, ack         yes, ack       yes          no
edge a+4                     yes, ack         yes, ack       yes          yes if d = 0
edge a+5                     yes, ack         yes, ack       yes          yes if d <= 1
edge a+6                     yes, ack         yes, ack       yes          yes if d <= 2
edge a+7                     yes, ack         yes, ack       yes          yes
edge a+8                     yes, ack         yes, ack       yes, ack     yes, ack
===========================  ===============  =============  ===========  =================

Once the pclk side has seen the acknowledge, the access completes with
the clk side's response in both releases, and a later ``rst_n`` does not
change it. A read in flight ends with PSLVERR unless the pclk side has
seen its acknowledge, as in release 1.0, and a refused write ends with
PSLVERR in every interval. A raised request ended without its
acknowledge is answered two pclk cycles later than in release 1.0.

Release 1.0 gave PSLVERR in every row except those marked ack, and in
those only when the pclk side had seen the acknowledge before ``rst_n``
cleared it. A performed write thus ended with PSLVERR for a profile point
with ``rst_n`` after edge ``a+1`` or ``a+2``, for a partition word from its
commit edge to edge ``a+7``, and in a marked row whenever the acknowledge
was cleared before its synchronizer took it.

An assertion just before a commit edge can clear the record's inputs
before that edge while the storage still takes its enable at it. The
write is then performed and ends with PSLVERR. The window in which this
happens is as wide as the difference between the two arrivals, and its
width for each kind of write is given in the following table.

=================  ==================================================  ============================
Write              Storage enabled from                                Window
=================  ==================================================  ============================
Period entry       c_valid, through period_write to the entry's        not measured
                   clock gate
Profile point      c_valid, through ram_access_n to the SRAMs' csb0    not measured (csb0 2.5 to
                                                                       4.7 ns after the clock, ss)
Time-set fraction  the partition's write_pending                       6.2 to 7.9 ns (ss),
                                                                       2.0 to 2.7 ns (ff)
=================  ==================================================  ============================

For a period entry and a profile point the record and the storage take
their enables from ``c_valid``, so the window is the difference of two
logic paths. For a time-set fraction it is the lag of the partitions'
reset (section 8.1.1). An ``rst_n`` that reaches ``chan_wait`` in the last
6.2 to 7.9 ns before the edge that applies the fraction clears the record's
fraction term before that edge, while ``write_pending`` still holds at it,
so the fraction and its order are written and the write ends with
PSLVERR. In the table above such an assertion falls in the row before the
one that gives yes. This window is a limit of release 1.1. No partition
port shows the partition's reset state, and the partitions are not
changed, so the top cannot tell on which side of the edge the reset
reached ``write_pending``. A copy of the reset delayed to match the
partitions would narrow the window but not close it, because the lag
differs by partition and by corner, and the spare cells of release 1.1
could not build a delay of about 7 ns. A host that receives PSLVERR for a
write to storage without reset therefore repeats the write, which is
harmless.

The reverse, a record set for a write that was not performed, is excluded
by two timing rules, which flat timing across both levels must show at ss
and at ff:

- ``rst_n`` reaches ``write_pending`` in every partition later than it
  reaches ``chan_wait``, ``cycle_sent``, ``cycle_arriving``,
  ``cycle_reading_1`` and ``cycle_reading_2`` in the top.
- The cleared ``c_valid`` reaches the D input of ``landed`` no later,
  each counted against its own capturing clock edge, than it reaches the
  enable of every period-entry clock gate and the csb0 pin of every SRAM.

An assertion that meets the reset recovery of a register at a commit edge
has no defined outcome, as for any register behind an asynchronously
asserted reset, and the same rules keep that outcome on the side of
PSLVERR.

8.1.5 Other resets and the next access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In func mode a pulse of ``rst_n`` shorter than one ``clk`` cycle (12 ns)
leaves the synchronized reset low for 12 to 24 ns plus the pulse, which is
0.6 to 1.2 pclk cycles, so ``clk_alive`` can miss it. ``ready`` falls with
it and does not rise again before the clk side has settled and seen the
request low, at least ten clocks later (two in the reset synchronizer and
eight of settling) and never while the request is high. The pclk side
therefore sees the loss through ``ready_seen`` within four pclk edges of
the pulse, and the record, which the pulse does not clear, is shown two
cycles later at the latest (section 8.1.3). Every pulse down to the least
width that clears the clk domain's flip-flops is covered in this way.

The outcome for the other resets, and for the access that follows each
reset, is given in the following table.

=================  ===============================================  ===========================================
Reset              Access in flight                                 Next access
=================  ===============================================  ===========================================
rst_n alone        As in section 8.1.4. The pclk side lowers the    The clk side ignores the request for eight
                   request when it decides.                         clocks after it leaves reset, and then
                                                                    raises ready and clears the record at the
                                                                    first edge at which it sees the request
                                                                    low. An access forwarded while APB_STATUS
                                                                    reads 1 ends with PSLVERR at once. The
                                                                    first one started after that sees a clear
                                                                    record and has its own outcome.
short rst_n pulse  As in section 8.1.4, through ready_seen.         As after rst_n alone.
presetn alone      No response, because presetn resets the slave.   Held with wait states until the slave has
                   The clk side performs the write if it accepted   left reset and sees the clk side ready and
                   it before it saw the request fall. The record    the record low, and then completed normally
                   is cleared at the first edge at which the clk    (Sika-TG interface, section 6). A transfer
                   side sees the request low, and armed keeps the   held through presetn is taken as such a new
                   dropped write from setting it again.             access.
both               No response. The record keeps its value until    As after rst_n alone, once the slave has
                   the clk side, settled, sees the request low.     left reset.
=================  ===============================================  ===========================================

A transfer that the requester holds through ``presetn`` is forwarded
again once the slave has left reset, and the slave cannot tell it from a
new transfer with the same fields. Its response therefore reports only
that second forwarding. When ``rst_n`` asserts after ``presetn``, the
second forwarding meets the clk domain in reset and ends with PSLVERR at
once, although the write may have been performed before ``presetn``. This
is a limit of release 1.1. A requester must be reset with ``presetn``, or
repeat a write that ends with PSLVERR. The record is not given to a
forwarding that meets the clk domain in reset, because a new write could
then complete with OKAY on a record left set by the previous write
(section 8.1.3) without being performed.

The outcomes of section 8.1 are given for func mode. With ``scan_mode`` =
1 the reset synchronizer is bypassed, so a short ``rst_n`` pulse is not
lengthened by its two clocks, and the eight clocks of settling no longer
cover a request that the pclk side launched on its view of the clk side
from before the pulse. Such a request can be accepted and performed, and
then end with PSLVERR. Settling for nine clocks or more would close the
case, but would change the settling of func mode that the interface
document states. Scan mode is a test mode, and functional use in it is
not covered by the outcomes of release 1.1. On the routed layout of
release 1.0 the case is not reached, because the two crossings that it
depends on take only 0.76 and 0.83 ns.

8.1.6 New registers and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers added by release 1.1 are listed in the following table. A
reset of rst_n or presetn means the synchronized reset of that domain.

====================  ================  =====  =============  ===================================================
Register              Module            Clock  Reset          Function
====================  ================  =====  =============  ===================================================
cycle_reading_1       sika_tg           clk    rst_n          cycle_arriving one clock later, slot 1
cycle_reading_2       sika_tg           clk    rst_n          cycle_reading_1 one clock later, slot 2
landed                tg_cdc_handshake  clk    none           record of a performed write (section 8.1.2)
u_sync_landed         tg_cdc_handshake  pclk   presetn, to 0  two-flop synchronizer of landed (landed_seen)
lost_1                tg_cdc_handshake  pclk   none           loss one pclk cycle back
lost_2                tg_cdc_handshake  pclk   none           loss two pclk cycles back
====================  ================  =====  =============  ===================================================

In release 1.1 these registers were spare flip-flops without scan, and they
stayed off the scan chains. From release 1.2 they are in the base RTL and
are synthesized as ordinary registers, so each is a scan flop on a chain of
its clock domain (section 10). ``lost_1`` and ``lost_2`` have no reset,
because they only hold samples of ``loss``. ``abandon`` reads them only
with the request raised, and the launch that raises it needs ``loss`` low,
so ``lost_1`` is low in the cycle after the launch and no sample from
before it can end the access.

``presetn`` clears ``landed_seen`` while ``landed`` may still be set. The
synchronizers of ``landed`` and ``ready`` leave that reset at the same
edge and have the same depth, so ``landed_seen`` shows a sample of the
record no later than ``ready_seen`` first shows ``ready``, and the slave
cannot start an access on the cleared synchronizer alone.

``landed`` is a new level from clk to pclk. The sign-off configuration of
the top must list it as a synchronizer crossing (scheme synchroniser, from
``u_cdc.landed_reg``), and the constraints must bound the path into its
first stage ``u_cdc.u_sync_landed.meta_reg`` like those of the other levels
(12.0 ns maximum delay with clock latency ignored, and no hold check). The
constraints' pattern for the first stage of every synchronizer
(``*.meta_reg``) covers it. ``lost_1`` and ``lost_2`` take only
``clk_alive`` and ``ready_seen``, which are already synchronized, and make
no crossing.

9 Fail bus
==========

``fail_out`` is ``fail_in`` delayed by exactly two clocks, through one
register bank by the south edge and one by the north edge, in ascending
bit order from west to east on both edges. Both banks reset to zero.

10 Test
=======

Every register of both levels is on a scan chain except the spare
flip-flops (section 11.1). From release 1.2 this includes the registers of
the write-outcome change (section 8.1.6). In release 1.1 they were spare
flip-flops connected on the released layout, so they stayed off the chains
and their logic was tested in func mode only. The RANGE_LOW register of
release 1.3 (section 7.1) was off the chains in the same way, and joins
them from release 1.4. Every clock gate is a
``sky130_fd_sc_hd__sdlclkp`` whose test enable is ``scan_en``, or for the
gates of release 1.4 ``scan_en`` or ``scan_mode`` (section 12.1). Chains are
kept by clock domain, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. The chain plan is given in the following
table.

===================  ================  =========================================
Top-level ports      Domain            Chain
===================  ================  =========================================
scan_in[4c+3:4c]     clk               the four chains of partition c
scan_in[18:16]       clk               the top's own clk registers
scan_in[19]          pclk              the top's own pclk registers
===================  ================  =========================================

The scan ports stand in the RTL of both levels with their outputs tied
low, and the flow replaces the flip-flops and stitches the chains.
Shift runs at 20 MHz on both clocks.

11 Floorplan
============

The die is a rectangle about 1.6 times as tall as it is wide, first
estimated at 1660 x 2660 um. The first full pass sized the partition core
from its cell area after scan replacement at 50%, which gave a 712.54 x
641.92 um core in a 722.66 x 652.80 um outline, and the die at 1690 x 2700
um: four partitions and three 20 um channels make a 2676.5 um stack, and
the width is the 920 um west strip, the partition and the 40 um east
margin.

The RTL is frozen, and the outline below is derived from the routed
partition of that pass (run 9 of the run table), whose standard cells
cover 258,728 um2 with scan, clock tree and repair buffers, taps and fill
excluded. At 50% this asks for a 517,456 um2 core. The core is made wider
than the 0.9 aspect of the first pass, so that the die comes out at 1.6.
The frozen outline is given in the following table.

=====================  ==========================  ==========================
Outline                Core                        Die
=====================  ==========================  ==========================
tg_channel             770.04 x 674.56 um (49.8%)  780.16 x 685.44 um
sika_tg                -                           1741 x 2826 um (1.62)
=====================  ==========================  ==========================

The partition core is 1674 sites by 248 rows inside a margin of 5.06 um
(sides) and 5.44 um (top and bottom). The top's stack of four partitions
and three 20 um channels is 2801.8 um high,
and its width is the 920 um west strip, the partition and the 40 um east
margin. The first pass itself keeps its own outline, so its partition
utilization reads 56.6%.

The partitions stack along the east edge, channel 0 at the south, each
about 700 x 630 um, with plain channels of 20 um between them (limit 25
um). A 40 um margin along the east edge holds the top's output buffers, so
the edge outputs of each partition run straight east to their pins. The
west strip, about 920 um wide, holds the SRAMs and the top's logic.

The SRAMs (683.1 x 416.5 um) stand in one column 30 um from the west
edge, which gives access to their port-0 pins. From the south they are
A-even (N), a 120 um read band, A-odd (FS), the central band (about 680
um), B-even (N), a read band, and B-odd (FS). Each read band faces the
read ports of its set and holds the capture registers. The central band
lies at mid-height, between channels 1 and 2, and holds the queue, APB,
period path, accumulator and sequencer. The vector, APB, clock, reset and
scan pins are placed on the west edge along the central band.

A column about 200 um wide between the SRAMs and the partitions carries
the fail bus from south to north and the trunks to the partitions. Each
distribution bank sits in this column beside its partition's west pins.
The trunks cross the fail bus at right angles (fail bus on vertical
layers, trunks on met3).

An SRAM blocks met1 to met4 over its whole area, so a wire between a pin
in a read band or on an SRAM's outer edge and logic beyond the SRAM leaves
either by the strip between the SRAMs and the west edge or by the read
band's east end (the mouth) into the column. Ahead of the clock tree,
each such net gets a buffer in the chosen escape level with its pin and
one level with its far end, so that the repair that follows buffers the
route that the router will take (flow/scripts/macro_routes.tcl). Each
half of the west strip takes at most 24 of these nets, those that gain
most by it; the rest take the column.

11.1 Spare cells
----------------

Both levels carry groups of spare cells, so that a logic fix can be made
in the metal layers alone once the base layers are fixed. Every group
contains the cells in the following table, which cover a change of a few
gates: any two-input function and its complement, an and-or, a 2:1
select, a changed constant, one register bit with or without reset, the
drivers for the wires between groups and the diodes for their antenna
repair.

===========================  =====  =========================================
Cell                         Count  Use
===========================  =====  =========================================
sky130_fd_sc_hd__nand2_1     1      two-input NAND
sky130_fd_sc_hd__nor2_1      1      two-input NOR
sky130_fd_sc_hd__and2_1      1      two-input AND
sky130_fd_sc_hd__or2_1       1      two-input OR
sky130_fd_sc_hd__inv_1       2      polarity
sky130_fd_sc_hd__mux2_1      1      2:1 select or hold
sky130_fd_sc_hd__a21o_1      1      and-or
sky130_fd_sc_hd__buf_2       1      repeater or delay, short driver
sky130_fd_sc_hd__buf_8       1      driver of a net to another group or a
                                    far register
sky130_fd_sc_hd__inv_4       1      inverting driver
sky130_fd_sc_hd__diode_2     4      antenna diodes of a change
sky130_fd_sc_hd__conb_1      1      ties of the group, a changed constant
sky130_fd_sc_hd__dfxtp_1     1      register bit, one per clock of the group
sky130_fd_sc_hd__dfrtp_1     1      register bit with reset, one per clock
===========================  =====  =========================================

Every input of a group, the diodes' included, is tied low at the group's
own tie cell, the reset of the dfrtp_1 is held high, and every output is
open. A change moves a diode from the tie net to the net that needs it.
The gates, drivers, diodes, the tie cell and its two nets are dont_touch,
so that no repair resizes, buffers or removes them. The flops are left
free, because the tree builder must reconnect their clock pins. They hang
on the net of the clock port ahead of every clock gate, so that the tree
builder puts them on the ungated tree. A group with top-level registers
on pclk within reach (the APB and its side of the crossings) holds a pair
of flops on each clock, and a change on either side of the clk/pclk
crossing finds flops on its own clock. The spare flops are plain flops
outside the scan chains, and the scan checks know them by the name prefix
``spare_`` alone.

Every register must have a whole group within 150 um, measured to the
group's farthest cell, with flops on the register's clock. Every cell of
a group must stand within 40 um of the median point of the group's
cells, so that a group keeps its drivers and diodes after legalization.

11.1.1 Drivers
~~~~~~~~~~~~~~

A _1 gate reaches the 0.5 ns slew limit at ss with 16 to 37 fF of load,
60 to 180 um of wire. Release 1.1's change spanned 14 groups of the top's
200 um grid, and on the spares alone it left 210 pins over the limit, so
67 buffers and 60 diodes were placed in free sites (Sika-TG integration
notes, section 10). Every group therefore holds drivers for the longest
net that a change is expected to run from it, to its nearest group and on
to the farthest register that it serves. This span is the sum of both
Manhattan distances, taken from the median point of the group's cells,
and a register is served by the group nearest to it on any clock.

The drive is read from the kit's ss_100C_1v60 Liberty at 0.22 ns input
slew against 0.4 ns, which keeps 0.1 ns of the limit for coupling and for
the wire's resistance. The wire's load comes from the 67 buffers of
release 1.1 (run 50). Their extracted nets carried 0.12 to 0.28 fF per um
of half-perimeter, 0.18 fF/um at the median and 0.21 fF/um at the 90th
percentile, with up to 15 fF of pins (7.4 fF at the 90th percentile).
Their far pins read at most 0.021 ns above the driver's own slew. The
reach of each cell is taken at 0.21 fF/um with 10 fF of pins, as given in
the following table with the nets of run 50 for comparison.

========  ==============  ======  =========================================
Cell      Load at 0.4 ns  Reach   Release 1.1 buffers (run 50, extracted)
========  ==============  ======  =========================================
mux2_1    27.5 fF         83 um   -
inv_1     31.6 fF         103 um  -
buf_2     50.9 fF         195 um  -
buf_4     90.2 fF         382 um  59 nets of 102 to 411 um, worst 0.398 ns
                                  on 394 um with 4 loads
inv_4     94.0 fF         400 um  -
buf_8     158.8 fF        708 um  8 nets of 405 to 740 um, worst 0.438 ns
                                  on 740 um with 7 loads
========  ==============  ======  =========================================

The widest span is 260.4 um in the partition (run 62) and 332.3 um at
the top (run 61), within the 400 um of the inv_4, which serves a span in
either polarity. The buf_8 reaches about two spans, as the fan-out nets of
release 1.1 did, and the buf_2 reaches the next group of the dense grid
over the APB (section 11.1.3). The floorplan check holds the span of
every group to 400 um.

The first antenna repair of release 1.1 inserted 57 diodes for 25 pin
violations on 18 nets, and 60 in all, about four for each of the 14
groups used, so every group holds four diode_2.

Release 1.3's change, the first on these drivers, measured them on the
extracted layout at ss (Sika-TG run record r21, run 96). A buf_8 drove
369.8 um of half-perimeter and 83.7 fF of wire at 0.225 ns, and the
buf_2 drove 73.1 to 204.8 um and 16.4 to 34.6 fF at 0.159 to 0.287 ns,
each to one or two loads. The wires carried 0.17 to 0.23 fF/um, so the
reach of the table holds, with margin where a net has few loads. What
bounded that change was the released nets that it tapped: a tap adds its
leg to the nearest group, up to 165 um on the top's 200 um grid, to a
driver sized for its released wire, so a change prefers taps driven by a
buffer or inverter, whose route passes a group. Its two antenna nets
took one diode each from their groups.

11.1.2 Grid
~~~~~~~~~~~

The groups are added after global placement and legalized with the rest
of the cells. Each row region is cut into equal rectangles no larger than
the pitch, with a group at the centre of each, so that a register lies at
most half a diagonal from a group's centre. A rectangle with no register
within 150 um of its centre takes no group, which leaves out the top's
west strip, its east margin and most of its read bands. The grid of each
level is given in the following table, with the figures of the placements
of runs 61 and 55. Cell area is counted without taps.

==========================  ===================  ===================================
Quantity                    tg_channel           sika_tg
==========================  ===================  ===================================
Pitch                       150 um               200 um, and 8 x 3 over the APB
Rectangles                  6 x 5, 128.3 x       central band 5 x 4, 181.0 x 165.2
                            134.9 um             um, column 1 x 3, 187.2 x 146.0
                                                 um, APB box 68.0 x 66.5 um
Half diagonal               93.1 um              122.6 um (central band), 47.6 um
                                                 (APB box)
Groups                      30                   59, 11 of them with pclk flops
Cells                       540                  1084
Share of cells              2.1% of 25,267       12.6% of 8,613 synthesized, 7.4%
                            synthesized          of 14,607 placed
Share of cell area          3,941 um2, 1.7%      8,247 um2, 5.0%
Worst register to group     102.2 um             129.9 um
Widest span                 260.4 um             332.3 um
==========================  ===================  ===================================

In the partition the share sets the pitch (at 200 um the core would take
16 groups). At the top the reach sets it. The top's registers stand in
clusters spread over the whole die height, and 38 groups are as few as a
grid that keeps 150 um allows, so its share comes out higher. A pitch of
212 um would put the half diagonal of the central band at 150 um, with no
room for the spread of a group's own cells. The drivers and diodes add 6
cells and 31 um2 to each group, so the share of cells rises more than
that of area. The floorplan check verifies the mix in place, the ties,
the clocks, the reach, the span and the groups over the APB on the placed
partition and on both final layouts.

11.1.3 APB and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's change over the APB, its crossings and the register file
took 46 gates, 7 flops and 67 drivers in 14 groups, its farthest gate
335.6 um from the logic it joins. It used 11 mux2_1 and 10 a21o_1, one
of each to a group, and each group now holds three drivers (buf_8, inv_4
and buf_2), so a change of that size needs at least 23 groups, 67 drivers
at three to a group. The box around the pclk registers and the registers
of u_apb, u_cdc and u_regs takes 23 groups or more on a grid of its own,
in place of the coarse groups whose centres fall inside it. Its cells are
cut about square: in run 61 the box measured 543.7 x 199.5 um at global
placement and took 8 x 3 groups, which replaced three groups of the
200 um grid. The floorplan check counts at least 23 groups in the box on
the placed layout.

12 Clock tree and power grid
============================

The clk pin lies on the west edge at mid-height. A trunk runs from it
along the central band to a hub just west of the partitions, midway
between the four partitions' clock pins, and from the hub an H with equal
arms reaches the four pins, so that the far partitions (0 and 3) and the
near ones (1 and 2) see the same wire and the same stages. The top's own
registers and clock gates are clocked by the tree builder's tree, whose
root stands behind a line of delay cells from the trunk's head. The H
ends in one buffer per partition at the middle of its pair and one
beside each partition's clock pin, which then loads only a short stub.
A clock gate whose registers lie within 250 um stays beside the logic of
its enable while the tree is built; the tree builder moves the others to
their registers. The line
is as long as brings the mean clock at the top's registers level with
that at the partitions' registers, which lie the mean insertion delay of
the partition's timing view behind its clock pin, with the transition that
the trunk gives that pin, and has two cells at least, because the
placement estimate reads the trunk earlier against the top's tree than the
routed layout does. Each SRAM's clk0 pin takes the clock through a
buffer of its own, and its clk1 pin through its port 1 clock gate
(section 12.1). Both stand beside the leaf buffer of the register tree
nearest the pin, and take the clock from the net ahead of that buffer,
one stage before the registers' leaves: a read starts at the falling edge
and its data is taken at the next rising edge, while the writes and
addresses, taken at the rising edge, have most of a cycle. The spare
cells stand fixed from the clock plan on, so that its buffers are placed
round them. A register on a port path whose leaf
lies more than 0.3 ns after the mean of the top's registers on the global
routes moves to a leaf nearby within 0.15 ns of it. On every path across a
partition boundary, the clock reaches the partition register within
0.5 ns of the top register at the other end, at every corner.

Partitions route met1 to met4 and carry met4 straps that are also their
supply pins. The top routes met1 to met5, with met4 straps wherever it has
rows outside the SRAMs and met5 straps across the whole die, joining the
partitions' and SRAMs' met4 supply pins. Every row region of the top has
a met4 strap, and the met5 pitch puts a strap of each net over every read
band. The static IR-drop limit of 3% per rail is shared out as 1.0%
inside a partition and 2.0% at the top. The top is fed at the die edge,
where the chip grid joins it. Each SRAM counts 4 mW.

12.1 Clock gating (release 1.4)
-------------------------------

A register that would load unchanged data, or data that nothing reads
until it is loaded again, takes its clock from a clock gate. Release 1.4
adds the gates listed in the following table to those of earlier releases
(the reorder entries, the time-set words, the partition's input, period
and time copies, and the top's capture, cycle and crossing registers).
Every gate is a ``tg_clock_gate`` (``sky130_fd_sc_hd__sdlclkp``) whose test
enable is ``scan_en`` or ``scan_mode``, so a shift and a capture pass every
clock as the free clock did. Every enable comes from registers that reset
clears, or from logic of such registers (fire is masked by the head's
valid bit).

==============================  ==========================  ====================================
Gate                            Enable                      Registers clocked
==============================  ==========================  ====================================
u_input.u_slot_gate             any slot read               slot type and fraction (64 bits)
u_input.u_load_gate             cyc_load                    load count (22 bits)
g_pin[n].u_mult.u_cg_partial    slot valid                  partial sum, carry and type (70 bits)
g_pin[n].u_mult.u_cg_out        partial valid               offset and type (23 bits)
g_pin[n].u_add.u_cg_edge        offset valid                edge time, type and tag (36 bits)
g_pin[n].u_out.u_cg_code        fire or edge_fire           fine code and type (12 bits)
u_ram_*.u_cg_port1              read_n low, or in the       SRAM port 1 (clk1)
                                clock before
==============================  ==========================  ====================================

Each pipeline stage of a pin is read only while the valid bit of that
stage is set, and its data loads at exactly the edges at which that valid
bit is loaded high, so a gated stage holds data that no later stage reads.
The multiplier's operands are the slot and period registers, both gated,
so its adder tree stays still between cycles. The fine code and type of an
edge output are zero between fires, and the gate passes the edge of a fire
and the one after it, which writes the zero back.

An SRAM port acts only at a rising edge at which its select is low, and
its outputs hold between accesses. The gate of port 1 passes those edges
and the edge after each, at which the macro registers its select high, so
that the port is never left selected while its clock stands still. The
capture register beside the macro loads only in the clock after a read,
as before. The gate's latch holds the enable through the high phase, so
the falling edge that follows a read, after which the data is valid,
still reaches the macro. Port 0 keeps the free clock. Its read data runs
the length of the SRAM column to the APB read registers, and with a gate
ahead of clk0 that path missed setup by up to 0.41 ns at ss after the
clock tree (run 104).

The partition's tree builder takes a ``clkbuf_8`` as the buffer of each
register cluster, in place of the largest buffer of its list.

13 Budgets
==========

13.1 Top level
--------------

The port budgets of the top are listed in the following table. Minimum
delays are 0 ns, every input is driven by ``sky130_fd_sc_hd__buf_4`` and
every output is loaded with 10 fF.

==========================  ======  ===========  ============
Ports                       Mode    Input delay  Output delay
==========================  ======  ===========  ============
vec_*                       func    5.4 ns       5.4 ns
edge_*                      func    -            4.2 ns
fail_*                      func    6.6 ns       4.8 ns
apb_*                       func    9.0 ns       9.0 ns
scan_in*, scan_out*         shift   20 ns        20 ns
==========================  ======  ===========  ============

13.2 Partition
--------------

Every partition input is driven by a register of the top's distribution
bank, which stands beside the partition's west pins, and every partition
output is a register. The partition's budgets, which hold in all four
placements because the instances share one orientation and one
distribution-bank layout, are listed in the following table.

=================================  ======  ==============  ==============
Ports                              Mode    Input delay     Output delay
=================================  ======  ==============  ==============
cyc_*, cfg_valid/write/addr/wdata  both    -0.3 to 4.0 ns  -
rst_n                              both    -0.3 to 8.0 ns  -
cfg_rdata                          both    -               0.0 to 6.0 ns
chan_busy                          both    -               0.0 to 8.0 ns
edge_*                             both    -               0.0 to 5.5 ns
scan_in*, scan_out*                func    -0.3 to 4.0 ns  0.0 to 9.0 ns
scan_in*, scan_out*                shift   -0.5 to 25 ns   0 to 25 ns
=================================  ======  ==============  ==============

The input budget leaves 12.0 - 4.0 - 0.36 = 7.64 ns for the partition's
first stage. The input minimum lets a bank register take the clock up to
the flat skew limit of 0.5 ns before the partition's registers, less its
0.2 ns clock-to-output at ff. The reset and chan_busy cross up to half the
stack to and from the central band, and take 8.0 ns. The shift budgets
are the top's 20 ns and up to 5 ns of the top's wire. The edge output
budget is the top's 4.2 ns plus 1.3 ns for the top's buffer and the 40 um
margin. Both levels count their budgets from the mean clock arrival at
their own registers, and the top's tree matches the partitions' registers
to its own (section 12), so the top tree's latency to a partition clock
pin does not enter the sum. Flat timing across both levels checks the
result, and the partition budgets document derives each figure.

13.3 Stage budgets of the top
-----------------------------

A register-to-register stage of the top has 12.0 ns less 0.36 ns of
uncertainty, about 0.85 ns of clock-to-output and 0.46 ns of setup of a
scan flop at ss, which leaves 10.3 ns. Up to 0.5 ns of clock skew between
the stage's registers, the 5% derate and the 0.20 ns sign-off margin of
section 15 leave about 9.1 ns for logic and wires. The wires and repeaters
of the central band took 4.5 to 6 ns of that on the longest paths of
release 1.1, so release 1.2 keeps the logic of each stage of the cycle
path within about 4.5 ns at ss. The stages are listed in the following
table, with their logic estimated from the ss Liberty (a carry-save level
0.7 ns, a 4-to-1 select 0.9 ns, a prefix level 0.3 ns).

========================  ===========================================  =========  =========
Stage                     Logic                                        1.1        1.2
========================  ===========================================  =========  =========
k+2 table read            16-to-1 select; 1.2 adds a 22-bit add (3P)   1.8 ns     4.3 ns
k+3 multiplier, first     select of each row, carry-save levels        5.2 ns     4.4 ns
k+4 multiplier, second    carry-propagate add, zero test, clamp        5.5 ns     4.1 ns
k+5 lead and issue        21-bit add, select, window compare           4.5 ns     4.5 ns
interpolation difference  two selects, 21-bit subtract                 3.5 ns     3.5 ns
SRAM read control         acceptance through the next state            3.0 ns     1.5 ns
========================  ===========================================  =========  =========

The carry trees of the top are mapped with ABC's classic delay mapper
after one choice pass. The default mapping script turned the Sklansky
carry trees that synthesis builds back into ripple chains of majority
gates (six in a row on the 21-bit add of the multiplier's second stage,
4.2 ns at ss), because its area recovery does not see the wires of the
central band. With the delay mapper the worst path of the top at
placement has 2.9 ns of slack with ideal clocks, against 0.08 ns with
the default script on the same RTL.

The scaling multiplier takes the factor in ten radix-4 digits. Each digit
picks 0, P, 2P or 3P, where 3P is registered beside P at the table read.
The ten rows and the rounding constant 2^18 reduce in five carry-save
levels to two rows (seven levels of twenty AND rows in release 1.1). The
second stage adds bits 39:19 of the two rows for both values of the carry
that bits 18:0 pass into bit 19, clamps each sum while that carry
settles, and then selects. The product and its rounding are exactly those
of section 2.

The distribution banks take the cycle's period from a copy registered at
the accumulation edge k+5, because period_scaled changes only at the k+4
edge of the next cycle, four or more clocks later. period_scaled then
drives only the lead and the issue rule beside it, and no longer the four
banks across the partition column.

The sequencer's next state is taken from the registered RUNNING in place
of its next value. A start changes nothing but RUNNING, because until the
first step the phase, the last-segment flag and the swap commit are zero
and the before-last flag holds the short-profile flag. The vec_valid pin
therefore reaches only the RUNNING register, and not the read controls
beside each SRAM, which no longer take a late clock.

The interpolation difference no longer takes 0.25 ns of useful skew.
Release 1.1 needed it because synthesis had mapped the subtract as a
ripple, and with the delay mapping its worst path keeps 4.0 ns at
placement (run 59). Its stage has no spare clock, because the factor must
be ready for clock cnt + 13, so it is the first path to watch if the
central band grows.

14 Sizes
========

The planned sizes are 18,000 cells for a partition and 10,000 for the
top's own logic, 82,000 in all. The cell limit is twice each estimate.
TIME_SETS is set within 4 to 8 to come nearest the partition estimate,
which gives 4.

The measured sizes are listed in the following table. The partition is
40% above its estimate, because the 12-entry reorder buffers take about
half of it. Fewer time sets save little, which is why TIME_SETS = 4 still
leaves the partition well above its estimate. The top's own count is that
of release 1.2 (run 63), 14% above its estimate, because its carry trees
are mapped for delay (section 13.3); release 1.1's top had 8,560.

============  ==========  ===================  ===================
Level         Estimate    Synthesized cells    Placed cell area
============  ==========  ===================  ===================
tg_channel    18,000      25,267               238,235 um2
sika_tg own   10,000      11,426               not read
============  ==========  ===================  ===================

15 Verification
===============

15.1 Testbench
--------------

The self-checking testbench drives the top level from case files that the
case generator writes from the clock-exact reference model. It compares
the edge outputs, ``vec_ready``, ``fail_out`` and every APB response with
the model in every clock. The partitions are checked in place, so the same
bench serves both levels.

An APB access lands at a ``clk`` edge that the model cannot place exactly,
because of the crossing. The generator keeps an expected result only when
it holds for every landing from 2 to 25 clocks after the planned start and
12 to 40 clocks per access. Where a write meets running cycles, as a
time-set or period-entry write does, the testbench accepts the edges of
the old setting up to some cycle and of the new one from there on, within
the range of cycles that the landings give.

A TBASE write is the exception, because the edges of a cycle that is in
the partitions when the counters load fire at clocks that move one for
one with the landing edge, so no expected sequence holds for every
landing. The tbasewr run therefore places each of its TBASE writes in the
model at the edge at which the partitions loaded their counters in a
bench run on the RTL. A monitor beside the bench records that edge, and
whether the top deferred the load, in a generated file next to the case
(``tests/cases/tbasewr.landings``), from which the generator takes it.
pclk runs at 24 ns in that run, and every write starts on an even clock
of its phase, so each lands 9 clocks after its start and loads the
counters two clocks later, or three when the top defers it. The bench
configuration takes at most twelve runs, so tbasewr is a further bench of
signoff's mutant and coverage checks at both levels, which do not count
it at a release, and ``tests/mutants/tbase_landings.py`` runs it in
continuous integration. The script fails when the bench fails under the
monitor, when the landings differ from the file, or when the file is
missing.

The bench runs are listed in the following table. Two further cases,
scan_synced and either_bad, are wrong on purpose, and the testbench must
fail them.

==========  ================================================================
Run         Content
==========  ================================================================
workload    1008 vectors of 4.0-clock cycles on every pin, by signature, and
            the vector rate
latency     idle-start latency of every slot and type order
timebase    counter load before the wrap, a long idle, and a TBASE load
            inside a stream
tbasewr     TBASE writes at recorded landings, 40 clocks behind the
            counter, while cycles enter the partitions (section 15.2)
reorder     collision, tie, late, overflow, underrun and clamp rules, and
            full buffers whose head fires
profile     interpolation, swaps at the wrap, inside the last segment and
            while disabled or armed, shadow access during a committed swap,
            a zero rate, and TBASE under a running profile
longper     a long first period under a running profile
tsetwr      time-set and period-entry writes during traffic
slots       slot order with ties, a late slot 3, and time sets at or above
            TIME_SETS
apb         register map, read-back, PSLVERR, refused profile writes, and
            sticky bits read as they are set
resets      each reset alone, accesses in flight at it, during it and just
            after it, and one-clock rst_n pulses
random      a seeded stream under a running profile, and periods that walk
            the lead across the window
scan        reset bypass in scan mode
==========  ================================================================

15.2 Requests that meet
-----------------------

The outcomes of the interface document (Sika-TG interface, section 6) are
checked by the runs in the following table. The landing edge is not
visible at the ports, so an outcome that turns on one exact edge can only
be approached. The period-entry and sticky-bit trials step the request one
clock at a time across the meeting edge, and a probe on the landing edge,
outside the bench, showed one trial of each landing on it in the tsetwr
and apb runs on the RTL. The TBASE writes of the tbasewr run reach their
exact edges, because the model places them at the landings recorded on
the RTL (section 15.1).

==============================================  ==============  ============================================================
Requests                                        Run             Check
==============================================  ==============  ============================================================
Time-set write while a cycle reads the set      tsetwr          Edges old up to a cycle and new from it, in 4-clock streams
                                                                and at 8 and 9.5 clocks.
Period-entry write while a cycle reads it       tsetwr          Edges old up to a cycle and new from it, in eight trials
                                                                that step the write across the edge that reads the entry.
Profile access to a point the sequencer reads   profile         A read of the shadow's point 0 and a refused write to it in
                                                                the last segment of a committed swap.
Profile or PROF_LEN write during a swap         profile, apb    PSLVERR and unchanged contents.
Swap request and the wrap                       profile         Requests before the entry edge, inside the last segment, and
                                                                joined to a committed swap. The entry and wrap edges
                                                                themselves are not reached.
Status read as a sticky bit is set              apb             RANGE and TSET events in eight trials that step across the
                                                                edge at which the read is sampled, and the next read finds
                                                                the bit set.
Clearing write as a sticky bit is set           -               Not reached at the exact edge.
Vector offered in the clock that reset ends     resets          Acceptance once vec_ready rises.
Two edges of one pin in one clock               reorder, slots  Collision, late and tie rules.
APB access while the clk domain is reset        resets, scan    PSLVERR and no effect.
APB write in flight when rst_n asserts          resets          Release 1.1: trials step rst_n one clock at a time from
                                                                before the request to after the acknowledge across a
                                                                period-entry, profile-point, partition status and time-set
                                                                write, the last with a cycle entering 0 to 3 clocks after
                                                                landing (d = 0 to 3). A period entry, profile point or time
                                                                set must complete with OKAY where it reads back the new
                                                                value and end with PSLVERR where it reads back the old one,
                                                                and the status write must give the row of section 8.1.4.
                                                                Further trials give presetn alone, both resets, rst_n after
                                                                presetn with the transfer held (section 8.1.5) and
                                                                one-clock rst_n pulses. The RTL has no reset lag, so the
                                                                windows of section 8.1.4 rest on flat timing alone.
APB access just after rst_n rises               resets          A write in the first pclk cycle, refused in the RTL run, and
                                                                one two clocks later, completed, each read back, and a write
                                                                right after APB_STATUS falls.
APB access just after presetn rises             resets          presetn at 40 points of a write and its handshake with a
                                                                read as the next access, and at six points with a write.
TBASE write while edges are pending             tbasewr         25 writes in a stream of 5- to 7-clock cycles, each 40
                                                                clocks behind the counter. Counted from the edge at
                                                                which the latest cycle entered the partition input
                                                                registers, the load enters 1 clock later in 10 writes
                                                                (5 of them deferred by a distribute), 2 clocks in 5, 3
                                                                clocks in 5 and 4 or more in 5. Every edge of every pin
                                                                is compared, and the pin status words are read after
                                                                the stream. A first write with the block idle aligns
                                                                the counters of the model and the RTL, and the stream
                                                                crosses the counter wrap.
CTRL write and a vector in the factor pipeline  profile         Writes outside the six-clock window. The arming edge itself
                                                                is not reached.
==============================================  ==============  ============================================================

15.3 Surviving mutants
----------------------

Signoff's mutant check, run at both levels on the RTL with this bench and
the tbasewr run, catches all 30 mutants drawn over all modules of the
partition and 19 of the 20 drawn in its control logic, and 29 of the 30
drawn over all modules of the top and all 20 in its control logic. The
top's survivor changes no output at the top level's ports, so no test can
catch it, and the design is left as it is. ``tb/formal/mutant_proofs.py``
proves the argument below by induction, with every other input free.

At the top level, ``u_accumulator.start_offset[6]`` stuck at 0
(tg_accumulator.v, line 46) survives. The start offset holds the whole
clocks of the next cycle's base plus one, and only the start time of an
accumulating cycle uses it. A vector is issued only with a lead of at most
WINDOW (15 clocks), and its cycle accumulates four edges later, after the
lead has fallen by three clocks with no other cycle in between. The offset
is therefore at most 12 wherever it is used, and its bits 4 to 10 are zero
there.

The partition's cycle gate (``u_input.u_cycle_gate``) loads the input
registers only with ``cyc_valid``, and the counter load has a register of
its own (section 6.1). With its enable stuck at 1, the input registers
take the count and pins that the bank sends with a load, and a load that
arrives one to three clocks after a cycle changes that cycle's start time
or the pins of its later slots. The tbasewr run has such loads, and on a
copy of the RTL with that enable tied to 1 the bench fails it with 559
mismatches (``tests/mutants/tbase_landings.py --source COPY``).

The partition's survivor in its control logic is ``edge_fire`` without
its asynchronous reset (tg_edge_out.v, line 23). With the reset removed the register follows
``fire``, which is 0 while the partition is in reset, so the two differ
only from the fall of the partition's reset to the next clock edge, and
only when an edge fired in the clock before. The bench samples the edge
outputs at the falling clock edge and changes ``rst_n`` after that, so no
case of it can see the window. ``tests/mutants/reset_edges.py`` runs the
bench on the case ``reset_fire`` (ten resets, each right after all 16 pins
fire) with a monitor that reads every edge output 1 ns after each fall of
a partition's reset, and it fails on the mutant.

The hand mutants of the clock gates of section 12.1
(``tests/mutants/gate_mutants.py``) are caught by the bench where they
change a function (22 of 22). The 19 that change only the clocking (an
enable stuck at 1, a gate bypassed, a test enable stuck at 1, the load
gate opened by ``cyc_valid`` as well) are caught by
``tests/mutants/gate_activity.py``, which counts each new gate's edges
against its enable in the workload, profile and tbasewr runs. The load
count is read only at the edge after a load, and that load has written it
first, so a start time that the load gate lets in is never read. The
tbasewr run is there for the load gates, which open only at TBASE writes
(26 in that run).
