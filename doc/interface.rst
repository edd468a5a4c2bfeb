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
``res_data`` until a cycle with ``res_ready`` high. Words follow with no gap
while ``res_ready`` stays high. ``res_last`` is high with word 161 alone.
``res_ready`` may be low for any time, and the core then holds the word. The
result words are listed in the specification (result port).

AHB-Lite slave
--------------

The slave takes 32-bit word transfers. Register reads and writes have no wait
state, except a write of ``CTRL``, which has one because its write data
decides the response. A read of the record window inserts wait states until
the record arrives from the core, typically 6 to 10 ``hclk`` cycles. ``ahb_hreadyout``
is high during reset.

These transfers end with a two-cycle ERROR response and change nothing:

- an address that is not in the map, or not a multiple of 4,
- an ``ahb_hsize`` other than word,
- a write to a read-only register or to the record window,
- a write of ``CTRL`` with both ``ARM`` and ``ABORT`` set,
- a write of ``CTRL.ARM`` while ``STATUS.ARMED``, ``STATUS.COMMAND_BUSY`` or
  ``STATUS.CORE_RESET`` is set, or while a setting is out of its range,
- a write of ``CTRL.ABORT`` while ``STATUS.COMMAND_BUSY`` or
  ``STATUS.CORE_RESET`` is set,
- a read of the record window while the core is in reset, or when the core
  enters reset before the record arrives.

IDLE and BUSY transfers get an OKAY response with no wait state.

Registers
---------

=======  ===================  ====  ======================================================
Offset   Name                 Kind  Fields
=======  ===================  ====  ======================================================
0x000    CTRL                 W     0 ARM, 1 ABORT (both read as 0)
0x004    IRQ_ENABLE           RW    4:0 enables of the IRQ_STATUS bits
0x008    IRQ_STATUS           W1C   0 RECORD, 1 OVERRUN, 2 SPACING, 3 SLIP, 4 TRAIN_END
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
0x080    CODE0 .. CODE7       RW    chip c at CODE(c / 16), bits 2(c mod 16) + 1 : 2(c mod 16)
0x400    RECORD window        R     record r at 0x400 + 8r (bits 31:0) and + 4 (bits 63:32)
=======  ===================  ====  ======================================================

Unused bits read as 0 and are ignored on writes. A chip is coded 00 for 0,
01 for +1 and 11 for −1. A chip coded 10 counts as 0 and reads back as
written. The code registers reset to 0. Chips
from K on are not used.

The settings are checked when you write ``CTRL.ARM``, and the core uses the
set that the arm carried until the next arm. A setting written while the core
is armed takes effect at the next arm. ``STATUS`` and ``EVENTS`` are a
snapshot that the core refreshes every few ``hclk`` cycles. The counts clear
at arm. An ``IRQ_STATUS`` bit is set when a snapshot shows a count that has
risen since the previous snapshot (``TRAIN_END``: ``ARMED`` has fallen), and
``irq`` is high while any set bit is enabled. A read of the record window
returns what the record RAM holds at that address, also for a record that this
train has not written.

Collisions
----------

============================================  ===============================================
Requests that meet                            Outcome
============================================  ===============================================
tracker write and record read, same cycle     the write goes first, the read waits one cycle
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

Resets
------

================================  ===========================================================
Event                             Outcome
================================  ===========================================================
``rst_n`` falls                   core flops in reset from the 4th ``clk`` edge; ``str_valid``
                                  and ``res_valid`` low from that edge; ``STATUS.CORE_RESET``
                                  set within 3 ``hclk`` cycles after that
``rst_n`` rises                   first sample taken at the 4th ``clk`` edge after the rise;
                                  the core is disarmed with its counts at 0
core reset, arm in flight         the arm is lost, ``STATUS.ARMED`` stays 0
core reset, record read waiting   the read ends with ERROR
core reset, record already back   the read ends with OKAY and the record
core reset, register access       served as usual; the register file keeps its contents;
                                  ``STATUS`` and ``EVENTS`` show the core's reset state
``hresetn`` low                   slave, register file and fabric handshakes in reset;
                                  settings return to their reset values
fabric reset, core armed          the core disarms at once, finishes its fragment
                                  and sends its results
fabric reset, arm in flight       the core ignores a request that it sees during a fabric
                                  reset; an arm already taken disarms as above
``hresetn`` rises                 an access in the first cycle after the rise is served;
                                  the first snapshot is compared with counts of zero
================================  ===========================================================

A reset never changes the SRAMs' contents.
