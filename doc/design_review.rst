=========================
Sika-TG design review
=========================

1 Scope
=======

The plan was reviewed before design work against the requirements alone.
The review worked concrete cases through the plan (areas and pin counts
against the floorplan, timing budgets across the boundary and the corners,
clock and power plans, and the design's own hazards) and kept only faults
shown by a failing case. A second reading of the plan added cases P1 to
P5. Every fix below is part of the Sika-TG specification.

2 Findings
==========

The findings, their fixes and the test or run that covers each are listed
in the following table. Test names are runs of the top-level testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The next cycle's start stayed put while the queue was empty. After
       an idle time of 2^21 clocks or more the signed difference to the
       counter reads as positive, the next vector waits up to 25 ms and no
       underrun is flagged.
     - high
     - The accumulator keeps the lead (start minus counter) instead of an
       absolute start, raised to OFFSET in every clock (specification 4.4).
       No state ages with idle time.
     - timebase
   * - R2
     - Edges issued in type order: a strobe close at fraction 0 in slot 3
       reaches the output one clock after it is due and is dropped as late.
     - high
     - Enabled edges take the slots in ascending fraction, kept per time
       set and refreshed with each write (specification 6.2).
     - latency, slots, workload
   * - R3
     - With one removal per clock, a collision or a late edge at the head
       of the reorder buffer makes every edge behind it late.
     - high
     - Lateness and collisions are resolved at insertion, so the buffer
       holds only future edges on distinct clocks (specification 6.4).
     - reorder
   * - R4
     - A swap waits for a wrap that only a running profile makes, so a
       swap requested before the first pattern never takes effect.
     - high
     - With the profile disabled or not yet started, a swap takes effect
       at once and the phase is zero (specification 5.4).
     - profile
   * - R5
     - A phase stepped once per cycle runs at the wrong rate for mixed
       periods and stops in idle gaps, about 2 clocks of error at 0.5%
       down-spread.
     - medium
     - The phase advances by RATE in every clock and each cycle takes the
       profile at its evaluation clock (specification 5.2, 4.5).
     - profile
   * - R6
     - A falling period chain (200, 100, 4, 4 clocks, fractions near 1.5
       to 1.9) puts a 13th edge into a 12-entry buffer.
     - high
     - The programming rule and the depth derived under it (specification
       6.5), with OVFL for a program that breaks the rule.
     - reorder
   * - R7
     - A toggle handshake repeats the last access after rst_n alone, and
       presetn in mid-transfer corrupts address and data.
     - high
     - Four-phase level handshake with each side's reset seen by the
       other, held registers that presetn does not clear (specification 8).
     - resets
   * - R8
     - A 1020-clock entry times a factor of 1.005 wraps to about 1.1
       clocks.
     - medium
     - The scaled period is clamped to 4.0 .. 1023.999 clocks and RANGE is
       set (specification 2).
     - reorder
   * - R9
     - The top's rows outside the west strip joined no met4 strap, so the
       east-margin buffers had no supply.
     - medium
     - met4 straps in every row region of the top, joined to met5
       (specification 12).
     - run 14 (``signoff`` grid check, 7 of 7 items, every supply pin on
       its net)
   * - P1
     - At one vector per four clocks the issue decision saw a start time
       without the previous period, so a vector after a 1000-clock cycle
       issued 1000 clocks early with a stale factor.
     - high
     - The issue rule uses the lead after the edge, including the cycle
       that accumulates at that edge (specification 4.5).
     - longper
   * - P2
     - The phase started on an asynchronous APB write, so the ASICs of one
       card followed different modulation.
     - medium
     - The enable only arms the profile. The phase starts a fixed 19
       clocks after the next accepted vector (specification 5.2).
     - profile
   * - P3
     - A time-set write between slots reordered the set in mid-cycle, so
       one edge was issued twice and another never.
     - high
     - A write and its new order reach the store only at an edge at which
       slots 0 to 2 are not read (specification 6.2).
     - tsetwr
   * - P4
     - Two edges at exactly the same time had no winner.
     - medium
     - At equal times the edge of the later cycle is kept, within one
       cycle the held edge, which has the smaller fraction, or at equal
       fractions the lower type code (specification 6.4).
     - reorder
   * - P5
     - A swap requested inside the last segment changed the segment's end
       point halfway, so the factor jumped.
     - medium
     - The request is sampled on entry into the last segment. A later
       request waits for the following wrap (specification 5.4).
     - profile

3 Changes after the review
==========================

The time-base load (TBASE, and the partition port ``cyc_load``), the
partition output ``chan_busy`` with an exact IDLE status, the lead-based
issue rule, the phase start and TIME_SETS = 4 were added to the plan
after the first review. They were reviewed in the same way, from the
documents alone, and the faults shown are listed in the following table.
Faults Q1 to Q10 were fixed in the specification and the interface
document. None needed an RTL change, because the RTL already behaved as
the corrected text says, except where the table names a test still to be
written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The phase was defined over counter values, so 2^21 clocks after
       its start the signed difference turned negative and the formula
       gave zero again, and a TBASE load moved the phase.
     - medium
     - The recursion is taken once per clock edge. Neither the wrap nor
       TBASE moves the phase (specification 5.2).
     - profile (a TBASE load while the profile runs)
   * - Q2
     - A swap request while running writes CTRL = 0x3, which read as a new
       arming and applied the swap at once.
     - medium
     - Only a 0 to 1 change of PROFILE_EN arms. SWAP is write-1 to
       request (specification 5.2, 5.4).
     - profile
   * - Q3
     - The outcome of a TBASE write with cycles in flight was misstated:
       stale edges more than 2^21 clocks ahead are dropped as late, not
       fired.
     - medium
     - The interface document states the real outcome, and the rule to
       write TBASE only while idle is in its programming rules.
     - timebase
   * - Q4
     - The partition's edge budget seemed to leave out the top tree's
       latency to the partition clock pin.
     - low
     - Both levels count from the mean arrival at their own registers,
       which the top's tree matches. The derivation now says so
       (specification 13.2).
     - flat timing, not yet run
   * - Q5
     - TBASE cannot align the ASICs of a card, because the write lands at
       a clock uncertain by one.
     - low
     - TBASE is described as a test and debug load. Alignment is not
       needed (specification 4.7).
     - none needed
   * - Q6
     - A CTRL write reaches the factor only after the sequencer's
       pipeline.
     - low
     - Applies to vectors issued 6 or more clocks after the write lands;
       earlier ones are free (specification 5.4).
     - profile (requests kept away from vectors)
   * - Q7
     - An edge that both collides and is too late to fire is counted as
       LATE, while the interface document said COLL.
     - low
     - The interface document states that the late test comes first.
     - reorder
   * - Q8
     - With the programming rule broken, the 2-bit cycle tag can alias and
       keep the older of two edges at equal times.
     - low
     - The winner is free when the rule is broken (interface, section 7).
     - none needed
   * - Q9
     - Profiles of different lengths cannot be switched without a gap,
       because PROF_LEN is shared and locked while enabled.
     - low
     - Documented: switched profiles share one length (specification 5.4).
     - none needed
   * - Q10
     - The measured size was quoted as 39% over the estimate (it is 40%).
     - low
     - Corrected (specification 14).
     - none needed

4 Release 1.1 write outcome
===========================

The design of the release-1.1 write outcome (specification 8.1, interface
section 6) was reviewed against concrete cases, simulated on the design
as written with the routed delays of release 1.0. The cases found right
were the period entry and the profile point at every interval, the
time-set fraction with d = 0 to 3, the partition status word, presetn
alone at 0 to 260 ns into writes, both resets together, rst_n followed by
presetn, short pulses caught through ready_seen, an access just after
rst_n rises, reads across rst_n, back-to-back writes and a record unknown
at power-up. The faults shown and their fixes are listed in the following
table. Covering tests are trials of the resets run of the release-1.1
testbench (``+test=resets``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A time-set write with d = 0 and write_pending set at a+3: rst_n
       clears the top's chan_wait just before a+4 and reaches the
       partition's write_pending after it. The record stays clear, the
       fraction is written and the write ends with PSLVERR (with a 4 ns
       lag, rst_n 44.05 to 47.05 ns after edge a). The partitions' reset
       lags the top's by 6.2 to 7.9 ns at ss and 2.0 to 2.7 ns at ff.
     - medium
     - Stated limit. No partition port shows its reset state and the
       partitions are not changed, so the window cannot be closed in the
       top. The specification states the reset arrivals (8.1.1), the
       window and its outcome, PSLVERR with the write performed, and two
       timing rules that keep every OKAY a performed write (8.1.4).
     - resets, time-set trials at d = 0 to 3 (outcome without lag);
       flat timing for the two rules, not yet run
   * - E2
     - A PERIOD[5] write accepted, landed and acknowledged, then presetn
       and rst_n. The requester holds PSEL and PENABLE, the slave forwards
       the transfer again while clk_alive is low and ends it with PSLVERR
       at once, although the entry holds the new value.
     - medium
     - Stated limit. The response of a held transfer reports only its
       second forwarding, and the requester must be reset with presetn or
       repeat the write (specification 8.1.5, interface section 6). The
       record is not given to that forwarding, because a new write would
       then complete with OKAY on a record left set by the previous one.
     - resets, trial of rst_n after presetn with the transfer held
   * - E3
     - In scan mode the reset synchronizer is bypassed, and a short rst_n
       pulse lets a request launched on a stale view of the clk side be
       accepted after eight clocks of settling, performed and answered
       with PSLVERR. Not reached on the routed layout (crossing delays
       0.76 and 0.83 ns).
     - medium
     - Stated limit. The outcomes are given for func mode, and
       functional use in scan mode is excluded (specification 8.1.5).
       Nine clocks of settling would change the func-mode settling that
       the interface states.
     - none needed
   * - E4
     - The new registers are spare flip-flops without scan, while section
       10 said that both levels have full scan.
     - low
     - Section 10 names the spare flip-flops and the registers of the
       change as the registers off the chains.
     - none needed
   * - E5
     - The TBASE timing said the top's counter loads at a+1, but it loads
       at a+3, at the same edge as the partitions.
     - low
     - TBASE counts as committed at a+1. load_value is taken at a+1 and
       all counters load at a+3, each one edge later when the load is
       deferred past a cycle, and rst_n in between leaves them at their
       reset values (specification 8.1.1).
     - none needed
   * - E6
     - The verification plan (specification 15.2) and the rst_n row of
       section 3.2 still gave the release-1.0 outcome.
     - low
     - Both give the release-1.1 outcome and its limits.
     - none needed

Two points were left open by the review. The width of the profile-point
window depends on the path from c_valid to the SRAMs' csb0, which arrives
2.5 to 4.7 ns after the clock at ss, and has not been measured against
the record's path. A write dropped by presetn just after its acceptance
still raises the acknowledge for one clock, as in release 1.0.

5 Release 1.2 timing change
===========================

The restructuring of the top's cycle path and profile read path for
release 1.2 (specification 13.3) was reviewed before its RTL against the
specification, the interface and the change's design alone. The review
worked the cases of a period-table write at each edge around the vector
that reads it, range events at both clamp bounds, TBASE loads around the
accumulation and distribution edges, the first vector after each reset
and after PROFILE_EN is set, both orders of the interpolation subtract,
and scan shift. It modelled the scaling arithmetic bit for bit, exhaustive
at widths of 6 to 12 bits and over the clamp bounds, the rounding
boundaries and 1.15 million random inputs at 20 bits, with no mismatch.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The design kept only bits 39:19 of the two carry-save rows and the
       carry into bit 19 at k+3. That carry then follows the five
       carry-save levels in the same stage, about 6.2 ns of logic against
       5.2 ns for release 1.1's stage, which already carried 4.5 ns of
       wire and repeaters.
     - high
     - Both rows are registered as in release 1.1. The second stage adds
       bits 39:19 for both values of the carry into bit 19, clamps each
       sum, and selects once that carry settles (specification 13.3).
     - top placement and sign-off timing of u_period (runs/runs.rst);
       bench, all runs
   * - T2
     - The design moved the order select of the interpolation difference
       behind the subtract and removed the 0.25 ns of useful skew. The
       worst path starts at the captured set select, which still passes
       a select and the subtract, so the path keeps its depth and loses
       the skew (about -0.20 ns).
     - medium
     - The subtract is left as in release 1.1. The skew was kept until a
       placed top showed the path with margin: with the delay mapping of
       synthesis it kept +4.0 ns at placement (run 59), and the skew was
       then removed (specification 13.3).
     - path classes of the top at placement and sign-off (runs/runs.rst)
   * - T3
     - A TBASE load at the accumulation edge of a cycle sends the bank's
       copy of the previous cycle's period with the load, where release
       1.1 sent the new cycle's.
     - low
     - No change. The partition copies its input period only at slot 0 of
       a valid cycle (specification 6.1), so the period sent with a load
       is never read, and the edges at the ports are the same.
     - the tbasewr run, whose loads meet cycles while the partitions read
       their slots

The review found the read control with the registered RUNNING equal to
release 1.1's in every case it worked, the period-table write order
unchanged by the triple register, and no change seen by the scan chains
beyond their length.

6 Release 1.3 lower-bound status
================================

The design of STATUS.RANGE_LOW (specification 7.1) was reviewed before
its RTL against the specification, the interface and the change's design
alone. The review worked a clamp at each bound with the profile enabled
and disabled, a clamp in the clock of a clearing write of bit 6 alone and
of bits 1 and 6 together, a STATUS read at that edge, a reset of each
domain alone in mid-traffic with a STATUS access in the first cycle after
it, scan shift followed by reset, and whether bit 19 of the scaled period
holds the clamped value in the clock of the event. The set, clear and
reset logic gave the required outcome in every case. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The design's case table stated the bounds on the product P x F. A
       product from 0x00FFF.8 up to 0x01000, or above 0xFFFFF and below
       0xFFFFF.8, rounds onto the bound and sets neither bit, where the
       table expected a clamp.
     - low
     - The bounds are stated on the rounded value (specification 2).
     - apb (RANGE_LOW trials at both bounds, the model computes the
       rounded value)
   * - L2
     - The design placed the new read term at the data input of the
       response register without saying when that register loads. A
       decode of the held address that stays high after the acknowledge
       would change bit 6 of a response that the pclk side has not yet
       taken.
     - medium
     - No change of function. The response register loads only through
       its clock gate at the done edge of an access, and the term carries
       the done condition of a local read, as bit 1 does. The design now
       states both.
     - apb (STATUS reads at the set edge), equivalence of the final top
       with the resynthesised patched RTL
   * - L3
     - The design named RTL signals (status_write, the STATUS read
       decode) without showing that the released netlist computes them,
       and tapped period_scaled[19], which drives the k+5 path, without a
       length.
     - medium
     - The patched RTL keeps both decodes as nets of their own, the ECO
       stage cuts the change at released nets that it proves equal or
       inverse to them, and every tap that misses the slew limit on its
       global route is split at a spare driver (integration notes,
       section 12).
     - ECO 2 mapping report and extracted slews, sign-off of the variant
   * - L4
     - No document carried the bit: the interface said that bits not
       listed read zero, the specification had no RANGE_LOW row, and the
       scan section placed every register but the spares on a chain.
     - medium
     - The change's patch brings the interface's STATUS table, the
       specification's status table, section 7.1 and section 10.
     - the patched specification, interface, model and bench of the
       change's patch

7 Release 1.4 clock gating
==========================

The power plan of release 1.4 (specification 12.1) was reviewed before its
RTL was built, against the specification, the interface and the plan
alone. The review worked a reset of each domain alone in mid-traffic with
an access in the first cycle after it, an APB write to a time set or a
period entry whose gate is closed while its pin issues edges, a profile
swap while an SRAM read is gated off, a vector accepted in the first
clock that a gate opens, an edge spilling into the next cycle while the
reorder entries are gated, and scan shift and capture with every
functional enable low. Cases 2, 4 and 5 gave the required outcome with
the plan as written. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan's SRAM port gates passed only the edges with the select
       low. The macro then never registers a deselect after an access, so
       a port can stay on the row it last read or wrote while the clock is
       held low. A reload of the old set after a swap writes row N/2-1 of
       the odd bank through port 0 while port 1 may still hold it. The
       behavioural model cannot show whether the macro corrupts the point.
     - high
     - Each gate also passes the edge after every access, so the macro
       registers its select high once after each access, as it did with a
       free clock (specification 12.1). The workload makes no access, so
       the saving is unchanged. Port 0 later kept the free clock for the
       timing of its read data (G3).
     - profile and apb runs on the RTL; the macro's behaviour with a
       stopped clock was not checked against its circuit
   * - G2
     - The timing rule of specification 8.1.4 that keeps a write record
       from being set for a write that was not performed names the
       period-entry gate enables and the csb0 pins. With port 0 gated,
       a point is written only if the port 0 gate also takes its enable at
       that edge, and a reset that clears c_valid ahead of the gate but
       behind landed would acknowledge a lost write.
     - medium
     - None needed once port 0 kept the free clock (G3). With a port 0
       gate, the rule would have to name its enable as well.
     - not applicable
   * - G3
     - The SRAM clocks arrive later by the gate's delay, which eats hold
       at the macro's inputs at ff and setup from dout into the capture
       registers at ss.
     - medium
     - The gate stands beside the leaf driver that clocks it, and a
       buffer of its own drives the macro pin. Port 0, whose data runs the
       length of the SRAM column to the APB read registers, still missed
       setup by 0.41 ns after the tree (run 104) and keeps the free clock.
       Port 1's capture register stands beside the macro.
     - sign-off timing of the top at every corner, flat timing
   * - G4
     - The partition's insertion delay changes with its new gates and
       leaf buffers, so a delay line set for release 1.3 would no longer
       bring the top's registers level with the partition's.
     - medium
     - No change. The flow derives the line from the partition's timing
       views on every build (specification 12).
     - flat timing, boundary skew at or under 0.5 ns
   * - G5
     - The enable of the edge output's gate includes fire, a late
       compare, and must settle before the gate's own clock edge.
     - low
     - No change of function. The gate's setup is timed.
     - sign-off timing (clock-gating checks) at ss
   * - G6
     - In capture (scan_mode high, scan_en low) a gate with its enable
       low passes no clock, so the registers behind it keep the values
       shifted into them and the SRAMs, clocked freely in release 1.3,
       see no capture clock.
     - low
     - The new gates take scan_en or scan_mode as their test enable, so
       they pass every clock in capture as the free clock did. The gates
       of earlier releases keep scan_en alone (specification 10).
     - scan shift through every chain; four-state run with the gates'
       enables probed
