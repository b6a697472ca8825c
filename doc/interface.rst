======================================
Sika-TG interface: ports and registers
======================================

1 Overview
==========

Sika-TG is controlled over APB and fed with one vector per tester cycle.
It drives 16 edge outputs towards the analog verniers and passes the fail
bus through. All behaviour is defined in the Sika-TG specification. This
document lists what is seen at the ports and in the registers, and the
outcome wherever two requests meet on one address or resource.

2 Top-level ports
=================

The ports of ``sika_tg`` are listed in the following table. Pin ``p`` uses
bit ``p`` of ``edge_fire``, bits ``10p+9:10p`` of ``edge_fine`` and bits
``2p+1:2p`` of ``edge_type``.

==================  ===  =====  =====  ====================================================
Port                Dir  Width  Edge   Function
==================  ===  =====  =====  ====================================================
clk                 in   1      west   main clock, 83.3 MHz
pclk                in   1      west   APB clock, 50 MHz, asynchronous to clk
rst_n               in   1      west   clk-domain reset, active low, asynchronous assert
presetn             in   1      west   pclk-domain reset, active low, asynchronous assert
vec_valid           in   1      west   vector offered
vec_ready           out  1      west   queue can take a vector (register output)
vec_data            in   84     west   pin time sets and formats, period index (4.1)
apb_psel            in   1      west   APB select
apb_penable         in   1      west   APB enable
apb_pwrite          in   1      west   APB write
apb_paddr           in   16     west   APB byte address, bits 1:0 ignored
apb_pwdata          in   32     west   APB write data
apb_prdata          out  32     west   APB read data
apb_pready          out  1      west   APB ready
apb_pslverr         out  1      west   APB error
edge_fire           out  16     east   an edge fires in this clock
edge_fine           out  160    east   fine code of the edge, 1/1024 clock
edge_type           out  32     east   0 drive on, 1 drive off, 2 strobe open, 3 strobe close
fail_in             in   97     south  fail-result bus from the comparator block
fail_out            out  97     north  fail-result bus to the capture block, 2 clocks later
scan_en             in   1      west   scan shift enable
scan_mode           in   1      west   scan mode, bypasses the reset synchronizers
scan_in             in   20     west   scan chain inputs
scan_out            out  20     west   scan chain outputs
==================  ===  =====  =====  ====================================================

The vector interface is valid/ready. A vector is accepted at a rising
``clk`` edge at which ``vec_valid`` and ``vec_ready`` are both high.
``vec_data`` must be stable while ``vec_valid`` is high and not yet
accepted. ``vec_valid`` may fall before its vector is accepted, and that
vector is then not taken.

The APB interface follows APB3 (AMBA APB protocol specification, version
2.0, chapter 3) with wait states. ``apb_pready`` is low in the access
phase until the transfer completes. Writes of any width act on the whole
word.

3 Partition ports
=================

The ports of ``tg_channel`` are listed in the following table. All four
instances are placed in one orientation.

==============  ===  =====  =====  ==================================================
Port            Dir  Width  Edge   Function
==============  ===  =====  =====  ==================================================
clk             in   1      west   main clock
rst_n           in   1      west   the top's synchronized reset. The partition's own
                                   reset stage releases its logic one clock later. In
                                   func mode the counter holds 1 after the first clk
                                   edge with rst_n high and counts from the next. In
                                   scan_mode it counts from the first.
cyc_valid       in   1      west   a tester cycle for this partition
cyc_load        in   1      west   counter load (specification, 6.1)
cyc_time        in   32     west   start time T, or the counter value at a load
cyc_period      in   20     west   scaled period S
cyc_pins        in   20     west   time set and format of local pins 0 to 3
cfg_valid       in   1      west   configuration access
cfg_write       in   1      west   write access
cfg_addr        in   8      west   configuration address (section 5)
cfg_wdata       in   14     west   write data
cfg_rdata       out  14     west   read data, registered
chan_busy       out  1      west   a cycle or an edge is pending in the partition, registered
edge_fire       out  4      east   local pins 0 to 3
edge_fine       out  40     east   local pins 0 to 3, 10 bits each
edge_type       out  8      east   local pins 0 to 3, 2 bits each
scan_en         in   1      west   scan shift enable
scan_mode       in   1      west   scan mode
scan_in         in   4      west   scan chain inputs
scan_out        out  4      west   scan chain outputs
==============  ===  =====  =====  ==================================================

4 APB address map
=================

The registers are listed in the following table. Addresses are byte
addresses of 32-bit words. An access to an address that is not listed ends
with PSLVERR and no effect. Bits not listed read as zero and ignore
writes. A write to APB_STATUS completes without error and changes
nothing.

=========================  ==========  ======  ====  ======================================
Address                    Name        Domain  Acc   Contents
=========================  ==========  ======  ====  ======================================
0x0000                     CTRL        clk     rw    [0] PROFILE_EN, [1] SWAP (read: pending)
0x0004                     STATUS      clk     rw1c  see below
0x0008                     RATE        clk     rw    [11:0] phase step per clock
0x000C                     PROF_LEN    clk     rw    [8:0] N/2 - 1
0x0010                     TBASE       clk     rw    [21:0] clock counter (write loads it)
0x0100 + 4i, i = 0..15     PERIOD[i]   clk     rw    [19:0] period entry, no reset
0x1000 - 0x1FFC            CHAN[c][a]  clk     rw    partition c, configuration address a
0x2000 + 4i, i = 0..1023   PROFILE[i]  clk     rw    [31:0] shadow point i, bits 19:0 used
0x4000                     APB_STATUS  pclk    ro    [0] clk domain in reset
=========================  ==========  ======  ====  ======================================

The window of partition ``c`` holds configuration address ``a`` at byte
address ``0x1000 + 0x400 * c + 4 * a``.

The STATUS bits are listed in the following table.

=====  ==========  ====  =======================================================
Bit    Name        Acc   Meaning
=====  ==========  ====  =======================================================
0      UNDERRUN    w1c   a cycle started after the end of the previous one
1      RANGE       w1c   a scaled period was clamped
2      SWAP_PEND   ro    a swap is pending
3      ACTIVE_SET  ro    0 when set A is active, 1 when set B is active
4      RUNNING     ro    the phase has started
5      IDLE        ro    queue empty, no cycle in the pipeline, no edge pending
6      RANGE_LOW   w1c   a scaled period was clamped at the lower bound 0x01000
=====  ==========  ====  =======================================================

Every register resets to zero, except STATUS.IDLE, which reads 1 once the
clk domain is out of reset. PROF_LEN at zero gives N = 2. The period
entries, time sets and profile points have no reset.

5 Partition configuration addresses
===================================

Each partition decodes the 8-bit configuration address as shown in the
following table. On APB the partition's window holds the same layout.

==============  =======================================  ====  ====================================
Address a       Contents                                 Acc   Notes
==============  =======================================  ====  ====================================
0x00 - 0x7F     fraction of pin a[6:5], set a[4:2],      rw    [13:0]; sets at or above TIME_SETS
                edge type a[1:0]                               read zero and ignore writes
0x80 - 0x83     status of pin a[1:0]                     w1c   [0] LATE, [1] COLL, [2] OVFL,
                                                               [3] TSET
0x84 - 0xFF     reserved                                 -     read zero, writes ignored
==============  =======================================  ====  ====================================

6 Requests that meet
====================

An APB access to a clk-domain target is taken by the clk side at one
rising ``clk`` edge, its landing edge. The crossing places that edge a few
clocks after the access phase starts, and no port shows which edge it is.
Outcomes that depend on the exact edge are therefore given against the
landing edge.

The outcome wherever two requests meet on one address or resource is
listed in the following table.

==============================================  ========================================================
Requests                                        Outcome
==============================================  ========================================================
Time-set write while a cycle reads the set      The fraction and its new order are applied together at
                                                the first edge, three or more after the landing edge, at
                                                which the partition selects none of slots 0 to 2 of a
                                                cycle. Each cycle uses the time set entirely from before
                                                or entirely from after the write.
Period-entry write while a cycle reads it       A cycle takes its entry whole at the edge after its
                                                issue edge (Sika-TG specification, section 4.5). A write
                                                that lands before that edge is seen, and one that lands
                                                at it or later is not. Once one cycle has the new value,
                                                every later cycle has it.
Profile access to a point the sequencer reads   Port 1 of the SRAMs reads only the active set, except
                                                the shadow's point 0 in the last segment of a committed
                                                swap. Profile writes are refused while a swap is
                                                pending, so a read and a write never meet on one
                                                address. An APB read of that point in that segment
                                                completes and returns the stored point. A profile read
                                                takes the set that is the shadow in the clock before its
                                                landing edge, so one that lands at the wrap edge of a
                                                swap returns the point of the set that becomes active
                                                there.
Profile or PROF_LEN write during a swap         PSLVERR and no effect while the swap is pending. Reads
                                                complete normally.
Swap request and the wrap                       A request that is pending before the entry edge, at
                                                which the phase evaluated LOOK_AHEAD clocks ahead enters
                                                the last segment, takes effect at the wrap that ends
                                                that segment. One that lands at the entry edge or later
                                                waits for the following wrap. A request that lands while
                                                one is pending, up to the edge before its wrap, joins it
                                                and gives no second swap. One that lands at the wrap
                                                edge is a new request. A write that clears PROFILE_EN at
                                                the wrap edge of a committed swap gives one swap.
Status read as a sticky bit is set              A read returns every bit as it stood before the edge at
                                                which the read is sampled, which is the landing edge for
                                                STATUS and the second edge after it for a partition
                                                status word. A bit set at that edge is returned by the
                                                next read. Reads never clear a bit.
Clearing write as a sticky bit is set           The clear acts at the edge at which a read would be
                                                sampled. An event at that edge wins, and the bit stays
                                                set.
Vector offered in the clock that reset ends     Not accepted. vec_ready rises after the first edge out
                                                of reset, and the vector is accepted at the next edge.
Two edges of one pin in one clock               The edge with the smaller time fires and the other is
                                                dropped with COLL, or with LATE when it is also too late
                                                to fire (the late test comes first). At equal times the
                                                edge of the later cycle fires. Within one cycle the held
                                                edge is kept, which is the edge of the smaller fraction,
                                                or at equal fractions the lower type code.
APB access while the clk domain is reset        PSLVERR, no effect.
APB write in flight when rst_n asserts          From release 1.1 on it completes with OKAY when it was
                                                performed before rst_n asserted, and ends with PSLVERR
                                                and no effect when it was not. A write is performed at
                                                its commit edge, which is the landing edge for a
                                                register, period entry or profile point, the second
                                                edge after it for a partition status word, and the
                                                edge that applies a time-set fraction, three to six
                                                edges after the landing edge (Sika-TG specification,
                                                section 8.1). The response comes two pclk cycles after
                                                the pclk side sees the clk domain in reset or not
                                                ready. Registers with a reset return to their reset
                                                values either way. The outcome holds also for an rst_n
                                                pulse too short to show in APB_STATUS. A write that
                                                completes with OKAY has always been performed. A write
                                                can be performed and still end with PSLVERR when rst_n
                                                asserts in a window just before its commit edge, up to
                                                7.9 ns wide for a time-set fraction, and in scan mode
                                                (Sika-TG specification, sections 8.1.4 and 8.1.5), so
                                                a write to a period entry, time set or profile point
                                                that ends with PSLVERR is repeated.
                                                In release 1.0, which 1.1 replaces, it ended with
                                                PSLVERR unless the pclk side had already seen its
                                                acknowledge. A write to a period entry, time set or
                                                profile point could have taken effect even when it
                                                ended with PSLVERR, because that storage has no reset.
APB read in flight when rst_n asserts           It ends with PSLVERR unless the pclk side has already
                                                seen its acknowledge, in both releases.
APB access in flight when presetn asserts       No response, because presetn resets the slave. The clk
                                                side performs the access if it took it before it saw
                                                the request fall. A transfer that the requester holds
                                                through presetn is taken as a new access once the slave
                                                leaves reset, as for an access just after presetn
                                                rises. This is the outcome of both releases, whether or
                                                not rst_n asserts as well. Its response reports only
                                                that new access, so a held write that was performed
                                                before presetn ends with PSLVERR when rst_n follows. The
                                                requester must be reset with presetn, or repeat a write
                                                that ends with PSLVERR.
APB access just after rst_n rises               An access that the APB slave forwards while
                                                APB_STATUS[0] still reads 1, up to two pclk cycles after
                                                the clk domain leaves reset, ends with PSLVERR and no
                                                effect. A later one waits until the clk side is ready
                                                and completes normally. The clk side takes no access in
                                                the first eight clocks after the clk domain leaves
                                                reset, so none meets the release of the partitions one
                                                clock later.
APB access just after presetn rises             An access to a clk-domain target that starts in the
                                                cycle in which presetn rises, or later, is held with
                                                wait states until the slave leaves reset and sees the
                                                clk side ready, and then completes normally. An
                                                APB_STATUS access waits only until the slave leaves
                                                reset.
TBASE write while edges are pending             Edges held in the reorder buffers are dropped at the
                                                edge at which the partitions load the counter. An edge
                                                due at that edge by the old count still fires, and an
                                                edge that reaches a reorder buffer at that edge is
                                                dropped with the held ones (Sika-TG specification,
                                                section 6.1). A cycle still in the pipeline keeps its
                                                old times. Each of its edges whose clock lies less than
                                                2^21 clocks ahead of the new counter waits in the buffer
                                                and fires then, and every other is dropped with LATE.
                                                No cycle is lost to the load (Sika-TG specification,
                                                section 4.7).
CTRL write and a vector in the factor pipeline  The write applies to vectors issued from 6 clocks after
                                                it lands. For earlier ones the order is free. A vector
                                                accepted at the landing edge of the write that sets
                                                PROFILE_EN does not start the phase, and the next
                                                accepted vector does.
==============================================  ========================================================

7 Programming rules
===================

Software must follow the rules in the following table. Breaking one gives
the stated outcome.

=====================================================  ===========================================
Rule                                                   Outcome when broken
=====================================================  ===========================================
Every edge falls before the end of the next tester     The reorder buffer can overflow (OVFL) and
cycle (reach 1 + S(n+1)/S(n) after a period drop)      its latest edge is dropped. Which of two
                                                       edges at exactly equal times fires is free.
RATE below N x 4096 (always true with 12 bits)         -
Time sets, periods and profile points written before   Undefined edge times.
first use
PROFILE_EN set before the first vector of a pattern    The phase starts at the next accepted
                                                       vector instead.
TBASE written only while STATUS.IDLE is 1              Pending edges are dropped or fire late, as
                                                       section 6 states.
=====================================================  ===========================================
