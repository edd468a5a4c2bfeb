Odiham-CPT interface
====================

This is what you see at the ports and registers of ``cpt``. The function behind
them is in the Odiham-CPT specification.

Ports
-----

=====================  ===  =====  ======  ====  ==========================================
Port                   Dir  Width  Clock   Edge  Function
=====================  ===  =====  ======  ====  ==========================================
``rx_i``, ``rx_q``     in   8      clk     W     signed samples
``rx_valid``           in   1      clk     W     sample valid
``rx_frag``            in   1      clk     W     first sample of a fragment
``str_i``, ``str_q``   out  10     clk     E     derotated samples
``str_valid``          out  1      clk     E     sample valid, 6 cycles after ``rx_valid``
``str_frag``           out  1      clk     E     marker, 6 cycles after ``rx_frag``
``res_data``           out  64     clk     E     result word
``res_valid``          out  1      clk     E     result word valid
``res_last``           out  1      clk     E     last word of a fragment
``res_ready``          in   1      clk     E     consumer ready
``ahb_hsel``           in   1      hclk    N     AHB-Lite slave select
``ahb_haddr``          in   12     hclk    N     byte address
``ahb_htrans``         in   2      hclk    N     transfer type
``ahb_hwrite``         in   1      hclk    N     write
``ahb_hsize``          in   3      hclk    N     transfer size
``ahb_hwdata``         in   32     hclk    N     write data
``ahb_hready``         in   1      hclk    N     bus ready
``ahb_hrdata``         out  32     hclk    N     read data
``ahb_hreadyout``      out  1      hclk    N     slave ready
``ahb_hresp``          out  1      hclk    N     error response
``irq``                out  1      hclk    N     level interrupt, high active
``clk``                in   1              S     core clock
``hclk``               in   1              S     fabric clock
``rst_n``              in   1              S     core reset, low active, asynchronous
``hresetn``            in   1      hclk    S     fabric reset, low active, synchronous
``scan_en``            in   1              S     scan shift enable
``test_mode``          in   1              S     test mode
``scan_in``            in   8              S     scan chain inputs
``scan_out``           out  8              S     scan chain outputs
=====================  ===  =====  ======  ====  ==========================================

Every output comes from a register. ``scan_out`` is low until the scan chains
are inserted.

Stream port
-----------

A sample presented at ``rx_*`` for rising edge e of ``clk`` leaves on
``str_*`` for rising edge e + 6, whatever the settings. A cycle with
``rx_valid`` low gives a cycle with ``str_valid`` low. The stream has no
back-pressure.

Result port
-----------

``res_valid`` rises with word 0 of a fragment, and each word stays on
``res_data`` until a cycle with ``res_ready`` high. ``res_valid`` stays high
from word 0 until word 161 is transferred, so words follow with no gap while
``res_ready`` stays high. ``res_last`` is high with word 161 alone.
``res_ready`` may be low for any time, and the core then holds the word. The
result words are listed in the specification (result port).

AHB-Lite slave
--------------

The slave takes 32-bit word transfers. Register reads and writes have no wait
state, except a write of ``CTRL``, which has one because its write data
decides the response. A read of the record window inserts wait states until
the record arrives from the core, as many as the table of Clock crossings
gives for the ``clk`` period. ``ahb_hreadyout`` is low only in the wait states
and the first ERROR cycle of a transfer to this slave, and high during reset.

These transfers end with a two-cycle ERROR response and change nothing:

- an address that is not in the map, or not a multiple of 4,
- an ``ahb_hsize`` other than word,
- a write to a read-only register or to the record window,
- a write of ``CTRL`` with both ``ARM`` and ``ABORT`` set,
- a write of ``CTRL.ARM`` while ``STATUS.ARMED``, ``STATUS.COMMAND_BUSY`` or
  ``STATUS.CORE_RESET`` is set, or while a setting is out of its range,
- a write of ``CTRL.ABORT`` while ``STATUS.COMMAND_BUSY`` or
  ``STATUS.CORE_RESET`` is set,
- a read of record r while r is not below ``STATUS.RECORD_COUNT`` (see
  Record reads),
- a read of the record window when the core enters reset before the record
  arrives.

IDLE and BUSY transfers get an OKAY response with no wait state.

Registers
---------

=======  ===================  ====  ======================================================
Offset   Name                 Kind  Fields
=======  ===================  ====  ======================================================
0x000    CTRL                 W     0 ARM, 1 ABORT (both read as 0)
0x004    IRQ_ENABLE           RW    5:0 enables of the IRQ_STATUS bits
0x008    IRQ_STATUS           W1C   0 RECORD, 1 OVERRUN, 2 SPACING, 3 SLIP, 4 TRAIN_END,
                                    5 FULL
0x00C    STATUS               R     0 ARMED, 1 COMMAND_BUSY, 2 CORE_RESET, 15:8 RECORD_COUNT
0x010    EVENTS               R     7:0 OVERRUN_COUNT, 15:8 SPACING_COUNT, 23:16 SLIP_COUNT
0x014    CONFIG               R     7:0 LANES
0x020    CODE_LENGTH          RW    6:0 K, 8 to 127 (reset 127)
0x024    CHIP_LENGTH          RW    3:0 R, 2, 4, 6 or 8 (reset 8)
0x028    CHIP_ON              RW    3:0 P, 1 to R (reset 4)
0x02C    SYMBOLS              RW    6:0 S, 1 to 64 (reset 8)
0x030    WINDOW_OFFSET        RW    9:0 first lag, below N (reset 0)
0x034    SPACING              RW    23:0 T in core cycles, 17 or more (reset 0)
0x038    FREQ_SEED            RW    31:0 narrowband frequency estimate (reset 0)
0x03C    NOISE_THRESHOLD      RW    24:0 (reset 0)
0x040    PEAK_RATIO           RW    7:0 in units of 1/256 (reset 128)
0x044    SEARCH_BACK          RW    5:0 taps, 0 to 32 (reset 16)
0x048    GAINS                RW    7:0 PHASE, 15:8 FREQ, 20:16 SHIFT (reset 0)
0x04C    SLIP_THRESHOLD       RW    15:0 (reset 0x4000)
0x080    CODE0 .. CODE7       RW    chip c at CODE(c / 16), bits 2(c mod 16) + 1 : 2(c mod 16),
                                    chips 0 to 126; bits 31:30 of ``CODE7`` are unused
0x400    RECORD window        R     record r at 0x400 + 8r (bits 31:0) and + 4 (bits 63:32)
=======  ===================  ====  ======================================================

Unused bits read as 0 and are ignored on writes. A chip is coded 00 for 0,
01 for +1 and 11 for −1. A chip coded 10 counts as 0 and reads back as
written. The code registers reset to 0. Chips
from K on are not used.

The settings are checked when you write ``CTRL.ARM``, and the core uses the
set that the arm carried until the next arm. A setting written while the core
is armed takes effect at the next arm. ``STATUS`` and ``EVENTS`` are a
snapshot that the core refreshes at the snapshot interval of Clock crossings.
The core clears
its counts when it takes an arm, and the fabric shows them cleared from the
first snapshot after that.

Interrupts
----------

``irq`` is high while any set bit of ``IRQ_STATUS`` is enabled in
``IRQ_ENABLE``. Each status snapshot is compared with the one before it, and
sets the bits whose event the comparison shows. The core flips a train parity
bit in its snapshots each time it takes an arm, so a snapshot whose parity
differs from the previous one's is the first of a new train, whose counts
started at 0 after the previous snapshot was taken. That snapshot is compared
with counts of zero:

=============  ==============================  ==================================
Bit            Set when a snapshot of the      Set when the first snapshot of a
               same train shows, against the   new train shows
               previous one
=============  ==============================  ==================================
0 RECORD       ``RECORD_COUNT`` risen          ``RECORD_COUNT`` above 0
1 OVERRUN      ``OVERRUN_COUNT`` risen         ``OVERRUN_COUNT`` above 0
2 SPACING      ``SPACING_COUNT`` risen         ``SPACING_COUNT`` above 0
3 SLIP         ``SLIP_COUNT`` risen            ``SLIP_COUNT`` above 0
4 TRAIN_END    ``ARMED`` fallen                ``ARMED`` clear (the new train has
                                               ended), or ``ARMED`` set in the
                                               previous snapshot (the previous
                                               train ended before the arm)
5 FULL         bit 7 of ``RECORD_COUNT``       ``RECORD_COUNT`` at 128
               risen, which is the count
               reaching 128, the only count
               with bit 7 set
=============  ==============================  ==================================

No snapshot that a core or fabric reset cleared, nor the first one after it,
counts as the first of a new train. Both are compared as they stand, so the
first snapshot after a reset is compared with counts of zero. The overrun and
spacing counts stop at 255, so once a count has reached 255 no later event of
its train sets ``OVERRUN`` or ``SPACING``.

A read of ``IRQ_STATUS`` returns the bits as they are after the edge that ends
its address phase. A write of 1 clears a bit in the write's data phase, and a
bit that a snapshot sets in that cycle stays set. A bit set in the write's address phase is
cleared with it, so write 1 only to bits that you have read as set.

``FULL`` is new in release 1.3. In release 1.2 bit 5 of ``IRQ_ENABLE`` and
``IRQ_STATUS`` reads as 0 and is ignored on writes, and a train that filled
its record space ends with ``TRAIN_END`` alone, as after an abort, so you
learn of it only from ``STATUS.RECORD_COUNT``.

The core disarms when it writes the 128th record of a train, and accepts no
later fragment. Its count reaches 128 one ``clk`` cycle before ``ARMED``
falls. Every count below 128 has bit 7 clear, so a snapshot that sets
``FULL`` also shows the count risen, and ``FULL`` is always set together with
``RECORD``. When that snapshot was taken decides when ``TRAIN_END`` follows:

=================================================  ==================================================
Snapshot that first shows ``RECORD_COUNT`` at 128  Outcome
=================================================  ==================================================
taken after the core disarmed                      ``FULL``, ``RECORD`` and ``TRAIN_END`` are set
                                                   together
taken in the ``clk`` cycle between the count's     ``FULL`` and ``RECORD`` are set, and
rise and the disarm, so it shows ``ARMED`` set     ``TRAIN_END`` is set by the next snapshot
=================================================  ==================================================

Either way ``FULL`` is set by the time ``TRAIN_END`` is, unless you clear it
in between. Only the count's rise to 128 sets ``FULL``. An arm and a core
reset bring the count to 0, and an abort leaves it as it was, so none of them
sets ``FULL``. A fragment that finishes after an abort still writes its
record, however, and if that is the 128th record, ``FULL`` is set with
``TRAIN_END`` or after it. After a fabric reset the first snapshot is
compared with counts of zero, so a core that still holds 128 records sets
``RECORD`` and ``FULL`` again, and ``irq`` rises as soon as you enable either.
A core reset after the 128th record clears the count. If no snapshot showed
128 before it, ``FULL`` is not set for that train; if one did, ``FULL`` stays
set until you clear it, although the count has returned to 0.

A driver for release 1.2 that clears ``IRQ_STATUS`` with ``0x1F`` leaves
``FULL`` set, so ``irq`` stays high after a full train if it enabled all bits.
``CONFIG`` is the same in both releases. To tell release 1.3 from 1.2, write 1
to bit 5 of ``IRQ_ENABLE`` and read it back.

Record reads
------------

The record window spans 0x400 to 0x7FC. Addresses from 0x800 up are not in the
map. Record r is the one that the r-th accepted fragment of the current train
wrote, counting from 0, and the current train is the one whose count the
fabric shows. A read of record r (address 0x400 + 8r or 0x404 + 8r) is judged
in its address phase, the cycle in which the slave samples it with
``ahb_hsel``, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` high. It is
compared with ``STATUS.RECORD_COUNT`` as the fabric holds it in that cycle,
which is the value that a ``STATUS`` read sampled in the same cycle returns.
If r is below that count, the read waits for the core and ends with OKAY and
the record, unless a reset intervenes as the table below says. Otherwise it
ends with the two-cycle ERROR response, sends no request to the core and
changes nothing. A read behind a waiting record read is sampled, and so
judged, in the cycle in which that read ends.

The record that an OKAY carries is always record r as the tracker wrote it.
The tracker writes record r before the core's count reaches r + 1, and a
snapshot only shows a count that the core already had.

``RECORD_COUNT`` reaches the fabric in the status snapshots, which land at the
snapshot interval of Clock crossings. Within a train the count only rises, by
one for each record written. ``SLIP_COUNT`` rises before ``RECORD_COUNT`` for
the same fragment, so a snapshot can show the slip one snapshot before its
record. The count is 0 from a fabric reset until the first
snapshot after it. ``STATUS.CORE_RESET`` does not come with the snapshots and
follows the core reset register through a synchronizer (see Resets). The
fabric clears the snapshot at the edge that ends the first cycle in which
``STATUS`` shows ``CORE_RESET``, so in that one cycle ``STATUS`` shows
``CORE_RESET`` together with the last snapshot's ``ARMED`` and
``RECORD_COUNT``, and ``EVENTS`` the last snapshot's counts. The count is 0
from the next cycle until the core leaves reset. A record read whose address
phase falls in that first cycle is judged on the last snapshot's count. If it
is allowed, it sends no request, because the fabric sees the core reset, and
ends with ERROR after one wait state. A record read ends at most one
``hclk`` cycle after its wait states (see Clock crossings).

=================================================  ==================================================
Event at or during a record read of r              Outcome
=================================================  ==================================================
a snapshot lands at the clock edge that ends the   the read is judged on the count before the edge
address phase                                      (the count that a ``STATUS`` read in that cycle
                                                   returns); with ``IRQ_ENABLE.RECORD`` set and
                                                   ``IRQ_STATUS.RECORD`` clear, ``irq`` rises at
                                                   the edge after a count that rose lands
a snapshot lands while the read waits for the      no effect: the read was judged in its address
core                                               phase and ends with OKAY and record r
``ARM`` written before the read                    reads of the previous train's records stay
                                                   allowed until the first snapshot taken after the
                                                   core takes the arm; that snapshot shows ``ARMED``
                                                   set and ``RECORD_COUNT`` 0
the tracker writes record r                        the read is refused, because the count that
                                                   allows it lands only after the write
the tracker writes another record                  the write goes first and the read waits one cycle
core reset before the address phase                ERROR with no wait state from the second cycle that
                                                   shows ``STATUS.CORE_RESET`` (the count is then 0);
                                                   in the first, ERROR after one wait state for a
                                                   record below the last snapshot's count; before
                                                   that, as below
core reset after the address phase, before the     OKAY with record r, or ERROR (see below)
read ends
fabric reset during the read                       the transfer is dropped, as every transfer is
                                                   during a fabric reset; the core discards the
                                                   record if it has already read it
read in the first cycle after ``hresetn`` rises    ERROR, since the count is 0 until the first
                                                   snapshot after the fabric reset
=================================================  ==================================================

After you write ``ARM``, treat ``RECORD_COUNT``, ``IRQ_STATUS.RECORD`` and
``IRQ_STATUS.FULL`` as the new train's only once a ``STATUS`` read shows
``ARMED`` set. Until then the
count is the previous train's. An arm from the disarmed state waits until the
core is idle, and a record that a finishing fragment of the previous train
writes in that time is counted and readable as the previous train's. The two
words of a record belong to the same train unless an arm is taken between
their reads.

The previous train's records stay readable after ``ARM`` because the fabric
cannot tell a snapshot that the core took before the arm from one taken after
it. The old records are still in the RAM while they can be read. The first
snapshot after the core takes the arm lands in the fabric within 10 ``hclk``
cycles (25 ns) at 890 ps and 9 (22.5 ns) at 801 ps, and a read allowed just
before it ends within another 9 (22.5 ns) or 8 (20 ns). The new train's first
record is written at least 176 ``clk`` cycles after the arm, 156.6 ns at
890 ps and 141.0 ns at 801 ps, because its fragment has at least 16 samples
and correlation takes at least 160 cycles.

A core reset that starts after the read's address phase meets the record
handshake, and the read ends in one of two ways:

- ERROR, where the core enters reset before it takes the request, or where the
  fabric sees ``STATUS.CORE_RESET`` before it sees the core's acknowledge,
- OKAY with record r, where the fabric has sampled the core's acknowledge
  before the core reset cleared it.

Where the reset falls against the two synchronizers decides between them, so
both are correct and no third outcome can occur. The read never waits after
the cycle in which the fabric sees the core reset. It never ends with OKAY and
other data, because the core loads the returned record before it raises the
acknowledge, and its reset does not change that register. After a core reset
the count is 0, so every record read ends with ERROR until a snapshot shows a
record of a new train. The record RAM keeps its contents, but the previous
train's records can no longer be read.

A read after a fabric reset is sent to the core only once the core has
dropped the acknowledge of any read that the reset cut, so it always returns
its own record.

Collisions
----------

============================================  ===============================================
Requests that meet                            Outcome
============================================  ===============================================
tracker write and record read, same cycle     the write goes first, the read waits one cycle;
                                              a read of the record being written is refused
                                              (see Record reads)
tap RAM writes, search-back, result reads     never overlap, by the fragment sequence
settings written during a train               take effect at the next arm
marker while accumulating or correlating      ignored, ``OVERRUN_COUNT`` + 1
marker before the core is ready again         ignored, ``OVERRUN_COUNT`` + 1
marker while disarmed                         ignored, not counted
arm while a fragment is finishing             the arm waits until the core is idle
ABORT during a fragment                       ``ARMED`` falls at once, the fragment finishes
                                              and its results are sent
two record reads                              the second waits until the first is done
============================================  ===============================================

The core is idle when it is disarmed and ready (Odiham-CPT specification,
fragment control), with word 161 of the last fragment transferred and the phase
additions of its overruns made.

Clock crossings
---------------

Several figures of this description count cycles of one clock for an event in
the other. They follow from the two periods, Tc of ``clk`` and Th of ``hclk``,
and from the handshakes of the Odiham-CPT specification (crossings). They are
given for the two speed grades, with ``hclk`` at 2.5 ns in both:

=======  ==========  =============
Grade    ``clk``     Tc
=======  ==========  =============
base     1.1232 GHz  890 ps
fast     1.248 GHz   801 ps
=======  ==========  =============

A signal that changes in one domain is taken at the first edge of the other
clock whose capture window it meets, and then passes two synchronizer stages.
A change that falls within the setup time t_su before an edge is taken at the
next edge, up to one period and t_su after the change, and one that falls
within the hold time t_h after an edge may still be taken at that edge. A
``clk`` leg that lasts more than x and at most y therefore ends at an ``hclk``
edge between the n_min(x)-th and the n_max(y)-th after it starts, where

- n_max(y) = ⌊(y + t_su) / Th⌋ + 1,
- n_min(x) = ⌊(x − t_h) / Th⌋ + 1.

A leg that the ``clk`` side takes from an ``hclk`` edge lasts up to t_su
longer than its count of ``clk`` cycles for the same reason. RTL simulation
has no setup or hold time, and there a change that meets an edge of the
other clock is taken at the next edge. Both forms then reduce to
n(t) = ⌊t / Th⌋ + 1, which the figures below and the testbench use. They hold
in silicon while the setup times stay within the margin that each leg's
bound leaves against a multiple of Th:

======================================  ==========  ===========  ===========
Leg bound                               Used for    Margin at    Margin at
                                                    890 ps       801 ps
======================================  ==========  ===========  ===========
3 Tc, status, command and release legs  n(3 Tc)     2.33 ns      0.097 ns
4 Tc, command leg to ``ARMED``          n(4 Tc)     1.44 ns      1.80 ns
8 Tc, record leg with a tracker write   n(8 Tc)     0.38 ns      1.09 ns
2 Tc, status legs at least              n(2 Tc)     1.78 ns      1.60 ns
6 Tc, record leg at least               n(6 Tc)     0.34 ns      2.31 ns
======================================  ==========  ===========  ===========

A maximum's margin is its distance below the next multiple of Th, which the
setup times must not fill, and a minimum's its distance above the multiple
below, which the hold time must not fill. In silicon a leg also starts late by its launching flop's
clock-to-output delay and wire, so a leg's margin must hold the
clock-to-output delays, wires and setup times of both crossing flops. The
tightest is the status legs at 801 ps, whose 97 ps are less than two
clock-to-output delays and two setup times of the kit's flops at SS (about
2 × 60 + 2 × 15 ps). A ``clk`` period at or under 0.8333 ns (a third of Th)
leaves no margin there at all. At 801 ps a 3 Tc leg in silicon can therefore
reach one ``hclk`` edge later than RTL simulation shows, and the figures that
contain such a leg can each be one ``hclk`` cycle longer than the table's 801
ps column gives: record read wait states 5 to 8, the end of a record read
9 cycles after its address phase, snapshot intervals 6 to 7, the first
snapshot after an arm within 10 cycles, ``ARMED`` shown by the 11th edge and
``COMMAND_BUSY`` set for 4 to 5 cycles after a command.
The first snapshot after ``hresetn`` can come later than 9.9 ns by those
delays, about 0.15 ns at SS. A record read with the handshake idle keeps 5
to 6 wait states, because its legs keep more than 1 ns of margin. The 890 ps
figures hold in silicon, since every leg keeps at least 0.34 ns there. Size
your software's time-outs for the longer figures.

The handshakes are made of these legs:

==========================================  ===========  ====================================
Leg                                         Clock        Length
==========================================  ===========  ====================================
record request raised after the address     ``hclk``     1 cycle
phase
request seen, record taken, RAM port        ``clk``      more than 6 and at most 7 cycles,
claimed, RAM read, data registered,                      8 where a tracker write takes the
acknowledge raised                                       port first
acknowledge through the second stage,       ``hclk``     2 cycles after the first edge that
``ahb_hreadyout`` raised                                 takes the acknowledge; the read ends
                                                         at the next edge
request of the previous read seen low,      ``clk``      more than 2 and at most 3 cycles
acknowledge dropped
command request seen, command taken,        ``clk``      more than 2 and at most 3 cycles,
acknowledge raised                                       from when the core is idle for an
                                                         ``ARM`` that waits
acknowledge seen, command request dropped   ``hclk``     more than 2 and at most 3 cycles
command request seen low, acknowledge       ``clk``      more than 2 and at most 3 cycles
dropped
acknowledge seen low, ``COMMAND_BUSY``      ``hclk``     more than 1 and at most 2 cycles
cleared
status request seen, snapshot captured,     ``hclk``     more than 2 and at most 3 cycles
acknowledge raised
acknowledge seen, request dropped or        ``clk``      more than 2 and at most 3 cycles
raised with the next payload
core reset register seen as                 ``hclk``     more than 1 and at most 2 cycles,
``STATUS.CORE_RESET``                                    read from the 3rd edge
``hresetn`` seen by the core, status        ``clk``      more than 2 and at most 3 cycles
request raised
==========================================  ===========  ====================================

A record read with the handshake idle waits 3 + n(6 Tc) to 3 + n(8 Tc)
cycles. The handshake is idle for a read whose address phase comes n(3 Tc)
cycles or more after the previous record read ended. A read that follows a
record read sooner also waits for the previous acknowledge to drop, so a read
waits at most 3 + n(3 Tc) + n(8 Tc) cycles.

Snapshots follow each other every 4 + n(x) + n(y) cycles, where x and y are
the two ``clk`` legs of the status handshake, each more than 2 Tc and at most
3 Tc. The bound 4 + 2 n(3 Tc) is not reached at 890 ps. Each leg ends at the
third ``clk`` edge after an ``hclk`` edge, and a first leg long enough to reach
the second ``hclk`` edge leaves the next ``clk`` edge early against ``hclk``,
so the second leg is short. The table gives the intervals that the two
periods allow over every phase of the clocks. The first snapshot after an
arm, which the core may take just after a payload was loaded, lands at most
one interval and 3 cycles after the arm. The request of an ``ARM`` to an idle
core, or of an ``ABORT``, rises one edge before its data phase ends, and the
core changes ``ARMED`` within 4 Tc of that. A ``STATUS`` read therefore shows
the change by the (n(4 Tc) + 2 + longest interval)-th ``hclk`` edge after the
data phase. ``COMMAND_BUSY`` stays set for 2 + n(x) + n(y) cycles after the
data phase of an accepted ``ARM`` to an idle core or ``ABORT``, where x and y
are the two ``clk`` legs of the command handshake, each more than 2 Tc and at
most 3 Tc. An ``ARM`` that waits for the core to become idle keeps it set for
the wait as well. After a fabric reset alone, of any length from the shortest
of 2 ``hclk`` cycles, the first snapshot lands more than 2 Tc + 2 Th and at
most 3 Tc + 3 Th after ``hresetn`` rises.

=========================================  ================================  ========  ========
Figure                                     Bound                             890 ps    801 ps
=========================================  ================================  ========  ========
record read wait states                    3 + n(6 Tc) to                    6 to 8    5 to 7
                                           3 + n(3 Tc) + n(8 Tc)
record read wait states, handshake idle    3 + n(6 Tc) to 3 + n(8 Tc)        6         5 to 6
end of a record read after its address     one more than the wait states     9         8
phase, ``hclk`` cycles, at most
status snapshot interval, ``hclk``         4 + n(x) + n(y) over every        6 to 7    6
cycles                                     phase; at most 4 + 2 n(3 Tc)
first snapshot after the core takes an     the longest interval + 3          10        9
arm, ``hclk`` cycles, at most
``STATUS`` read that first shows           n(4 Tc) + 2 + the longest         11        10
``ARMED`` changed after an ``ARM`` to an   interval
idle core or an ``ABORT``, ``hclk`` edges
after its data phase, at most
``COMMAND_BUSY`` after the data phase of   2 + n(x) + n(y) over every phase  4 to 5    4
an ``ARM`` to an idle core or an
``ABORT``, ``hclk`` cycles
``STATUS.CORE_RESET`` after the core       3, whatever Tc                    3         3
enters or leaves reset, ``hclk`` cycles,
at most
first snapshot after ``hresetn`` rises     more than 2 Tc + 2 Th, at most    6.8 to    6.6 to
                                           3 Tc + 3 Th                       10.2 ns   9.9 ns
=========================================  ================================  ========  ========

Both ends of the record read bound were reached at each grade over the twelve
runs of the sign-off bench, but not in every run (Testbench, clock grades).
``rst_n`` must still stay low for 20 ns at both grades. The fabric sees the core reset once the reset register has been
high across an ``hclk`` edge, which a pulse longer than Th + Tc ensures
(3.4 ns at 890 ps, 3.3 ns at 801 ps).

Resets
------

================================  ===========================================================
Event                             Outcome
================================  ===========================================================
``rst_n`` low                     must last at least 20 ns; a shorter pulse can reset the
                                  core without the fabric seeing ``STATUS.CORE_RESET``, and
                                  its outcome is not specified
``rst_n`` falls                   core flops in reset from the 4th ``clk`` edge; ``str_valid``
                                  and ``res_valid`` low from that edge; ``STATUS.CORE_RESET``
                                  set within 3 ``hclk`` cycles after that, in a read sampled
                                  at the 3rd ``hclk`` edge at the latest; in the first cycle
                                  that shows it, the other fields of ``STATUS`` and
                                  ``EVENTS`` still hold the last snapshot, and they read 0
                                  from the next (see Record reads)
``rst_n`` rises                   first sample taken at the 4th ``clk`` edge after the rise;
                                  the core is disarmed with its counts at 0;
                                  ``STATUS.CORE_RESET`` clear within 3 ``hclk`` cycles after
                                  that edge, and still set at the first ``hclk`` edge after
                                  the rise
core reset, arm in flight         the arm is lost, ``STATUS.ARMED`` stays 0
core reset, record read waiting   the read ends with ERROR, or with OKAY and the record
                                  where the core's acknowledge reaches the fabric first
core reset, record already back   the read ends with OKAY and the record
core reset, later record reads    ERROR until a new train writes a record
core reset, register access       served as usual; the register file keeps its contents;
                                  ``STATUS`` and ``EVENTS`` show the core's reset state from
                                  the second cycle with ``STATUS.CORE_RESET``
``hresetn`` low                   at least 2 ``hclk`` cycles; slave, register file and
                                  fabric handshakes in reset;
                                  settings return to their reset values
fabric reset, core armed          the core disarms at once, finishes its fragment
                                  and sends its results
fabric reset, arm in flight       the core ignores a request that it sees during a fabric
                                  reset; an arm already taken disarms as above, so the arm
                                  is either taken and the core disarmed with its counts at 0,
                                  or lost with the counts kept, and it is never taken after
                                  the reset
``hresetn`` rises                 an access in the first cycle after the rise is served;
                                  the first snapshot is compared with counts of zero, and
                                  record reads end with ERROR until it lands, more than
                                  2 Tc + 2 Th and at most 3 Tc + 3 Th after the rise
                                  (see Clock crossings)
fabric reset of L ``hclk``        the core drops its acknowledge once it sees the request
cycles, command in flight         low, and ``COMMAND_BUSY`` stays set until the fabric sees
                                  that, for up to n(3 Tc) + 2 − L cycles after ``hresetn``
                                  rises (2 at 890 ps and 1 at 801 ps after a reset of 2
                                  cycles); ``ARM`` and ``ABORT`` are refused meanwhile
================================  ===========================================================

A reset never changes the SRAMs' contents.
