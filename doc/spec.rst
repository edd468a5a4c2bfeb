Odiham-CPT specification
========================

The block ``cpt`` is the carrier-phase ranging receiver of an IEEE 802.15.4ab
handset UWB chip. The chip places three copies, one for each receive antenna.
Each copy takes one front end's samples through a narrowband-assisted train of
ranging fragments, derotates them with a per-fragment NCO, accumulates each
fragment's code symbols coherently, correlates the accumulated symbol with the
programmed ternary code over a 160-tap window, finds the first path, measures
its carrier phase and predicts the phase and frequency of the next fragment, so
that the carrier phase stays continuous from fragment to fragment.

The block is a flat hard macro in ASAP7. The core clock ``clk`` runs at
1.1232 GHz (890 ps) and the fabric clock ``hclk`` at 400 MHz, asynchronous to
``clk``. Ports and registers are listed in the interface description
(Odiham-CPT interface, all sections). The reference model in ``model/``
computes every output of this specification bit for bit.

Normal operation
----------------

You program the code, the fragment geometry and the tracker settings over the
AHB-Lite slave, then write ``CTRL.ARM``. The settings cross to the core as one
held set. From then on the core is armed and accepts fragment markers on
``rx_frag``. One arm starts a train: it seeds the tracker with the narrowband
frequency estimate (``FREQ_SEED``), clears the record index and the event
counts, and holds until you abort, until 128 records are written, or until the
core sees a fabric reset. In the last three cases the core disarms at once,
so that no later marker is accepted or counted, and the fragment that it is
processing runs to its end, results included.

For each accepted fragment the core

1. loads the NCO with the predicted phase and frequency at the marker sample,
2. derotates every sample and sends it on the stream port at a fixed latency,
3. accumulates the fragment's S symbols of N samples into one symbol,
4. correlates the accumulated symbol with the code at 160 lags,
5. converts every tap to a 16-bit phase and stores it in the tap RAM,
6. finds the first path, updates the tracker and writes a 64-bit record,
7. sends the record, the next NCO values and the 160 taps on the result port.

Samples, fragments and symbols
------------------------------

Samples arrive at 998.4 Msps, one per ``clk`` cycle with ``rx_valid``
(8 of 9 cycles on average). ``rx_frag`` marks the first sample of a fragment
and is read only in a cycle with ``rx_valid`` high.

The code has K chips (8 to 127), each spanning R samples (R even, 2 to 8).
Chip k applies to the first P samples of its slot (P from 1 to R) and the other
R − P samples of the slot get zero. The symbol length is N = K × R samples, at
most 1,016. A fragment holds S symbols (1 to 64). Samples are counted, not
cycles, so gaps in ``rx_valid`` only stretch a fragment.

Sample s of a fragment (s = 0 at the marker) belongs to symbol s / N at
position n = s mod N. The first S × N samples are accumulated, and later
samples up to the next marker are passed on the stream port only.

The expanded code is

.. math::

   c(n) = \begin{cases} \mathrm{chip}_{\lfloor n/R \rfloor} & n \bmod R < P \\ 0 & \text{otherwise} \end{cases}

with each chip in {−1, 0, +1}.

Derotator
---------

The NCO is a 32-bit phase register θ in units of 2^-32 turn that steps by the
32-bit frequency word F in every ``clk`` cycle, with or without a sample. When
an accepted marker sample is taken at the input, θ for that sample is the
predicted phase and F becomes the predicted frequency. In every other cycle
θ(n) = θ(n − 1) + F mod 2^32. After reset θ = 0 and F = 0. Between trains the
NCO keeps running with the last values.

The quarter-wave table holds 256 unsigned 11-bit amplitudes

.. math::

   A[k] = \mathrm{round}\left(2047 \sin\left(2\pi \frac{k + 0.5}{1024}\right)\right), \quad k = 0 \ldots 255

(``round`` to nearest, A[0] = 6, A[255] = 2047). With the quadrant
q = θ[31:30] and the index i = θ[29:22], the sine and cosine are

=====  ============  ============
q      sin           cos
=====  ============  ============
0      +A[i]         +A[255 − i]
1      +A[255 − i]   −A[i]
2      −A[i]         −A[255 − i]
3      −A[255 − i]   +A[i]
=====  ============  ============

The sample (I, Q) is multiplied by exp(−j 2π θ):

.. math::

   u = I \cdot \cos + Q \cdot \sin, \qquad v = Q \cdot \cos - I \cdot \sin

and each of u and v is divided by 512, rounded to nearest with ties away from
zero, and saturated to the 10-bit range −512 to 511:

.. math::

   r(x) = \mathrm{sign}(x) \left\lfloor \frac{\|x\| + 256}{512} \right\rfloor

The stream output is (``str_i``, ``str_q``) = (sat(r(u)), sat(r(v))).

The stream latency is 6 ``clk`` cycles at every setting: a sample taken by the
rising edge e at the ``rx_*`` inputs is taken by the consumer at rising edge
e + 6 at the ``str_*`` outputs. The stages are the input register at the west
pins, the table lookup, the four products, the two sums, round and saturate,
and the output register at the east pins. ``str_valid`` and ``str_frag`` are
``rx_valid`` and ``rx_valid`` AND ``rx_frag`` delayed by the same 6 cycles.
``str_frag`` marks every marker, accepted or not. The NCO phase for a sample is
computed one cycle ahead of the table lookup, outside the sample path.

Symbol accumulator
------------------

The accumulator adds the derotated stream samples, sign-extended to 16 bits,
position by position over the fragment's S symbols:

.. math::

   a(n) = \sum_{m=0}^{S-1} x(mN + n), \qquad n = 0 \ldots N-1

The first symbol is written and later symbols are added by read-modify-write.
With \|x\| ≤ 512 and S ≤ 64 the sum cannot overflow 16 bits. Samples 2w and
2w + 1 form word w, which lies in symbol RAM w / 128 at address w mod 128:

=========  =============
Bits       Field
=========  =============
15:0       I of 2w
31:16      Q of 2w
47:32      I of 2w + 1
63:48      Q of 2w + 1
=========  =============

Correlator
----------

Tap t of the window (t = 0 to 159) is the circular correlation of the
accumulated symbol with the code at lag L(t) = (``WINDOW_OFFSET`` + t) mod N:

.. math::

   C(t) = \sum_{n=0}^{N-1} a(n) \; c((n - L(t)) \bmod N)

computed separately for I and Q in 26-bit accumulators (\|C\| ≤ 1016 × 32768 <
2^25) and rounded to 24 bits as (C + 2) >> 2, with an arithmetic shift. The
rounded value fits 24 bits for every input.

The correlator has ``LANES`` lag lanes. Pass p computes taps
p × ``LANES`` to p × ``LANES`` + ``LANES`` − 1, and taps of 160 and more are
dropped. There are ceil(160 / ``LANES``) passes, each reading the N / 2 words
of the accumulated symbol in order, one per cycle. Every lane takes the same
word in the same cycle. A pass takes max(N / 2, ``LANES``) cycles. At the end
of a pass each lane copies its rounded taps into its holding register and
starts the next pass at once, and the holding registers unload one tap per
cycle during the next pass.

``LANES`` is a parameter of ``cpt``. Only values that meet the result latency
bound with a 160-cycle tail are allowed: 24, 25, 27 to 29, 32 to 35, 40 to 43
and 54 to 56. Elaboration stops with an error for any other value.

Tap conversion
--------------

Every tap is converted as it is unloaded. The CORDIC gives its 16-bit phase in
units of 2^-16 turn, and the tap RAM stores the tap at address t:

=========  ==================
Bits       Field
=========  ==================
63:40      I (24 bits)
39:16      Q (24 bits)
15:0       phase
=========  ==================

The CORDIC works in vectoring mode on 27-bit x and y, where no overflow can
occur. If I < 0, it starts from (x, y, z) = (−I, −Q, 32768), else from
(I, Q, 0). Stages i = 0 to 15 then compute, with arithmetic shifts:

==========  ========================  ========================  ===============
Condition   x                         y                         z
==========  ========================  ========================  ===============
y < 0       x − (y >> i)              y + (x >> i)              z − atan[i]
y ≥ 0       x + (y >> i)              y − (x >> i)              z + atan[i]
==========  ========================  ========================  ===============

with atan[0 .. 15] = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5,
3, 1, 1, 0 (round(atan(2^-i) / 2π × 65536)). The phase is z mod 2^16.

The detector's magnitude of a tap is m = max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) >> 1),
25 bits unsigned, computed at unload for the peak search and again on every
search-back read.

First-path detector
-------------------

The peak is the tap with the largest magnitude Mp, the lowest index ip among
equal magnitudes. A tap j qualifies when m(j) > ``NOISE_THRESHOLD`` and
m(j) ≥ (Mp × ``PEAK_RATIO``) >> 8. The first path is the lowest qualifying
index in max(0, ip − ``SEARCH_BACK``) to ip. A path is found when
Mp > ``NOISE_THRESHOLD``. When no path is found, the record describes the peak
tap and its path-found bit is 0.

Record
------

The record is one 64-bit word, identical in the record RAM, the AHB record
window and the first result word of the fragment:

=========  =====================================================
Bits       Field
=========  =====================================================
63         path found
62         cycle slip
61:54      tap index j
53:38      phase of tap j
37:19      I of tap j rounded to 19 bits, (I + 16) >> 5
18:0       Q of tap j rounded to 19 bits, (Q + 16) >> 5
=========  =====================================================

The shift is arithmetic, and the rounded value cannot overflow 19 bits. Record
r of a train is written at record RAM address r (0 to 127).

Phase tracker
-------------

The tracker keeps the phase φ and frequency f in units of 2^-32 turn and
2^-32 turn per cycle. Fragment k of a train was derotated from φ_pred(k), the
phase that the NCO loaded at its marker. For the first fragment of a train
φ_pred(0) = 0 and f = ``FREQ_SEED``.

For each fragment with a found path, the measured phase ψ(k) is the phase of
tap j. The first fragment of the train with a found path sets the reference
ψ_ref = ψ(k) and has error e = 0. For later fragments
e = ψ(k) − ψ_ref mod 2^16, read as a signed 16-bit number, which unwraps the
phase to within half a turn of the reference. A cycle slip is flagged when
\|e\| > ``SLIP_THRESHOLD``. The error used is e_used = 0 for a slip, for a
fragment without a found path and for the reference fragment, and e otherwise.
Then

.. math::

   \varphi(k) = \varphi_{pred}(k) + e_{used} \cdot G_\varphi \cdot 2^8 \bmod 2^{32}

   f(k) = f(k-1) + \left\lfloor \frac{e_{used} \cdot G_f}{2^{s_f}} \right\rfloor \bmod 2^{32}

   \varphi_{pred}(k+1) = \varphi(k) + (f(k) \cdot T \bmod 2^{32}) \bmod 2^{32}

where G_φ = ``GAINS.PHASE``, G_f = ``GAINS.FREQ``, s_f = ``GAINS.SHIFT``,
T = ``SPACING`` and the product f(k) × T is unsigned. The frequency update is
skipped (f(k) = f(k − 1)) when any marker was ignored between fragment k − 1
and fragment k, because the phase error then spans more than one spacing. A
fragment without a found path is not corrected and reports no slip, and the
prediction advances by one spacing.

Each marker that is ignored while the core is armed after the marker of
fragment k adds f(k) × T mod 2^32 to the predicted phase once the prediction is
known, with f(k) after the update of fragment k, so that the phase loaded at
the next accepted marker matches the time that has passed. The second result
word carries φ_pred(k + 1) for one spacing, without these additions.

Fragment control
----------------

A marker is accepted when the core is armed and ready. The core is ready again
from the second cycle after the cycle in which word 161 of the previous
fragment is transferred, so a marker in the cycle right after that transfer is
still too early. A marker that arrives while the core is armed but not ready is
ignored and counted as an overrun. A marker that arrives while the core is
disarmed is ignored and not counted.

An overrun also holds the core, which is not ready from the overrun to the
cycle after its phase addition (see Phase tracker). The addition is made in the
second cycle after the overrun at the earliest, one addition a cycle, and only
from the cycle after the record of the fragment in progress is written. So with
word 161 transferred in cycle c, an overrun in cycle c + 1 is added in cycle
c + 3, markers up to cycle c + 4 are overruns too, and the core is ready again
in cycle c + 5. The tracker writes a fragment's record in the fourth cycle
before its word 0 is valid.

The spacing of accepted markers is checked against ``SPACING`` (T, at least
17). A cycle counter runs from 0 to T − 1 and restarts at 0 at every accepted
marker, so at the next accepted marker of the same train it holds the
distance between the two markers mod T. That value D must satisfy D ≤ 8 or
D ≥ T − 8, else a spacing error is counted. The fragment is processed normally
either way. The sample of an ignored marker is an ordinary sample of the
fragment in progress. Every fragment of a train must carry its marker. A marker
a whole number of spacings late passes the spacing check, and the phase loaded
at it is predicted for one spacing.

The core disarms when it writes the 128th record of a train. A marker up to the
third cycle before word 0 of that fragment is valid is counted as an overrun,
and a later one is not counted. From release 1.3 the fabric also sets
``IRQ_STATUS.FULL`` when a status snapshot first shows the count at 128
(Odiham-CPT interface, interrupts). Counts (overrun, spacing error, slip)
saturate at 255 and clear at arm.

Result port
-----------

Each fragment sends 162 words of 64 bits on ``res_data`` with ``res_valid``
and ``res_ready``. A word is transferred in a cycle where both are high, and
``res_valid`` stays high with the word unchanged until then.

=======  ====================================================
Word     Content
=======  ====================================================
0        record
1        φ_pred(k + 1) in bits 63:32, f(k) in bits 31:0
2–161    taps 0 to 159 in tap RAM format, ``res_last`` on 161
=======  ====================================================

Result latency
--------------

The result latency is counted from the cycle in which a fragment's last
accumulated sample is presented at ``rx_*`` to the first cycle in which its
word 0 is valid on ``res_data``. It must not exceed 2,400 × 40 / ``LANES``
cycles. Correlation takes ceil(160 / ``LANES``) × max(N / 2, ``LANES``)
cycles, and every other step fits in a tail of 160 cycles. At 56 lanes the tail
is the last sample through the derotator and the read-modify-write (6), the
last unload (56), the CORDIC (16), the search-back reads (at most 33), the
tracker with its prediction multiply (at most 24) and the result port (4),
which is 139 cycles. At 40 lanes and N = 1,016 the latency is at most
4 × 508 + 160 = 2,192 cycles against the bound of 2,400.

With a consumer that never stalls, word 161 is transferred 161 cycles after
word 0 is first valid. A marker is then accepted when it comes at least the
fragment's own length (the cycles from its marker to its last accumulated
sample, both counted) plus the result latency plus 162 cycles after the
previous accepted marker. The minimum ``SPACING`` is that sum plus 8 cycles, so
that a marker up to 8 cycles early, which the spacing check allows, is still
accepted.

Clocks, resets and modes
------------------------

=============  ==========================================  ============
Clock          Drives                                      Period
=============  ==========================================  ============
``clk``        every unit but the AHB side, all six SRAMs  890 ps
``hclk``       AHB slave, register file, fabric side       2.5 ns
=============  ==========================================  ============

``rst_n`` is asynchronous. It passes through a two-flop synchronizer on
``clk`` and one reset register, and every core flop is reset synchronously
from that register, so that assertion and release both reach the core on a
``clk`` edge. When ``rst_n`` falls between two edges, the core's flops are in
reset from the fourth rising edge after the fall, and ``str_valid`` and
``res_valid`` are low from that edge on. When ``rst_n`` rises between two
edges, the input register takes its first sample at the fourth rising edge
after the rise. ``rst_n`` must stay low for at least 20 ns.

``hresetn`` is synchronous to ``hclk`` on both edges, as the fabric's reset
controller drives it, and is timed as an input. The AHB slave and the register
file use it directly as a synchronous reset, so that an access in the first
cycle after its release is served. The core sees it through a two-flop
synchronizer. ``hresetn`` must stay low for at least two ``hclk`` cycles.

A reset of one domain alone returns that domain to its reset state and leaves
the other running. The outcomes are listed in the interface description
(Odiham-CPT interface, resets).

``test_mode`` forces the core reset synchronizer's output inactive, so that
the tester controls capture. The tester drives ``hresetn`` directly. In the shift mode (``scan_en`` and ``test_mode``
high) both clocks come from the tester at 200 MHz.

Crossings
---------

Three four-phase handshakes cross between the domains. Every payload sits in
transfer registers that have no reset. The sender writes a payload only while
its request and the acknowledge are low, and the record that returns to the
fabric is written only while the acknowledge is low and taken only once the
fabric sees the acknowledge. So a reset on either side cannot change data that
the other side is capturing. Only the requests, acknowledges and
state machines are reset.

=========  ==========  ==========================================================
Channel    Direction   Payload
=========  ==========  ==========================================================
command    to core     arm with the full settings set, or abort
status     to fabric   armed, record count, the three event counts and the train
                       parity, which flips at each arm that the core takes
record     both        record index to the core, 64-bit record back to the fabric
=========  ==========  ==========================================================

The core executes an abort at once. It executes an arm when it is disarmed and
idle, and holds the acknowledge until then. An arm that reaches the core while
it is armed is acknowledged and ignored. The status handshake repeats without
pause. A record read and a tracker write that meet on the record RAM in one
cycle are ordered write first, and the read waits one cycle.

Units
-----

==========================  ====================================================
Module                      Function
==========================  ====================================================
``cpt``                     top, wrappers of the six SRAMs
``cpt_derotator``           NCO, quarter-wave table, complex multiply, rounding
``cpt_symbol_accumulator``  sample pairing, read-modify-write of the symbol RAMs
``cpt_code_sequencer``      core copy of the code, expansion, code chain
``cpt_correlator``          feed register, broadcast tree, lanes, unload chain
``cpt_lag_lane``            two 26-bit accumulators and a 48-bit holding register
``cpt_fragment_ctrl``       arming, marker acceptance, counts, passes
``cpt_cordic``              16-stage vectoring CORDIC
``cpt_first_path``          magnitude, peak and search-back
``cpt_phase_tracker``       error, slip, update, prediction, records
``cpt_result_port``         162-word result sequence
``cpt_ahb_slave``           AHB-Lite slave
``cpt_regs``                register file and settings checks
``cpt_cdc``                 the three handshakes
``cpt_sync``                two-flop synchronizer
``cpt_reset_sync``          core reset synchronizer and reset register
``cpt_clock_gate``          latch-based clock gate of the kit
``cpt_sram_*``              SRAM wrappers, with a clock gate for each port
==========================  ====================================================

Memories
--------

==================  ==========================  ==========  ===========================
Instance            Macro                       Size (um)   Contents
==================  ==========================  ==========  ===========================
``u_sym_ram0..3``   fakeregfile_128x64 (1R1W)   8.36×33.6   accumulated symbol
``u_tap_ram``       fakeram_256x64              16.72×42.0  160 taps
``u_rec_ram``       fakeram7_128x64             16.72×21.6  128 records
==================  ==========================  ==========  ===========================

Every read is synchronous, and the read data is registered in the next flop
stage with no logic before it but the four-way select of the symbol RAMs. Read
data leaves a macro 218 ps after the clock edge in the typical view, about
240 ps with the 10% derate. This figure rests on the abstract model and is an
estimate.

Lane count and sizes
--------------------

The lane count sets the size of the block. The first synthesis at 40 lanes
gave 44,787 cells. A layout at 41 lanes placed 52,527 standard cells (run 03)
and one at 35 lanes 50,518 (run 05), both counted as the sign-off run counts
them, without macros, taps, fill and decap. ``LANES`` is therefore 35, the
allowed value nearest 50,000 placed cells. At 35 lanes a fragment takes 5
passes, and the result latency bound is 2,400 × 40 / 35 = 2,743 cycles,
against 5 × 508 + 160 = 2,700 at N = 1,016.

At 35 lanes synthesis gives 42,200 instances: 42,194 standard cells and the
six SRAMs (commit c76a117).

Outline
-------

The floorplan script derives the outline from the frozen netlist. It reads
6,536.9 um2 of standard cells and 2,187.0 um2 of macros, 8,723.9 um2 in all.
Divided by the starting utilization of 0.54 this is a core of 16,155 um2. The
die, with a margin of 2.16 um on each side for the supply ring, is 1.3 times
as wide as tall, which gives a core height of 110.98 um.

Each size snaps to its grid, rows of 0.270 um for the height and sites of
0.054 um for the width, at the nearest count for which a mirrored copy of the
block keeps its pins on the chip's tracks. The pins lie on M4 and M5 tracks
that start 0.012 um from the die's edge every 0.048 um, so a copy flipped
about either axis meets the same tracks only where the die's size less
0.024 um is a whole number of pitches. That holds for every eighth row count
and every eighth site count. The height snaps to 412 rows (111.240 um), and
the width, the core area over that height (145.23 um), to 2,692 sites
(145.368 um).

==================  ======================  ===========
Item                Size                    Area (um2)
==================  ======================  ===========
core                145.368 × 111.240 um    16,170.7
die                 149.688 × 115.560 um    17,297.9
==================  ======================  ===========

The die is 1.295:1, within 1% of the aspect ratio, and the utilization at the
start is 53.9%. From release 1.2 on, the core keeps this size whatever the
netlist's area, so that a later release drops into the chip's floorplan
with the same outline and pins. The settings fix it (``core_size``), and
the netlist's area sets only the utilization at the start. The die's width less 0.024 um is 3,118 pitches and its height
2,407. The limits hold the die area within 1% of 17,306 um2, the outline of
the netlist first frozen (150.1 × 115.3 um), from 17,130 to 17,480 um2, so a
change of the netlist that moves the outline by more than 1% is seen at
sign-off. These figures come from the floorplan of run 10.

Floorplan
---------

The core is a rectangle 1.3 times as wide, west to east, as it is tall. Its
area is the synthesized cell area plus the macro area, divided by the starting
utilization of 0.54. The floorplan script derives both from the netlist.

The four symbol RAMs form a 2 × 2 cluster in the west half at mid-height.
Their pins are on one long edge, so the west column is mirrored (MY) and the
east column is not (R0), and both pin edges face a shared vertical channel
that holds the accumulate adders, the read select and the feed register. The
tap RAM and the record RAM are stacked against the east edge from the
north-east corner down, pins facing west. The sample pins take the west edge, the stream and result
pins the east edge below the stack, the AHB pins the north edge, and clocks,
resets and scan the south edge.

The script places the macros and the pins. Standard cells are not fenced:
the placer arranges them by their connections. The cluster stands clear of
the west edge by a band sized for the derotator (its register area at 55%
density), but in the layout of run 08 the placer put the derotator along the
north edge from the north-west corner, beside ``rx_i`` and ``rx_q``, and lanes
of the correlator in the band. The lane array wraps round the cluster and
fills the southern half. The register file, the crossings and the AHB slave lie
in the north centre under the AHB pins, with the tracker and the fragment
control south of them. The CORDIC and the first-path detector take the east
side round the tap RAM and the south-east, and the result port lies beside
the record RAM, next to the result pins. The stream path crosses the die from
the derotator to the stream pins on the east edge, and its slack stage by
stage is in the run records.
The picture of the placed cells by unit (``make picture``) shows this
arrangement for the final layout.

Signal routing uses M1 to M7. The supply pins are straps above M7.

Timing plan
-----------

The symbol word is registered beside the symbol RAMs and fanned out through a
registered tree in which no register drives more than 16 loads. Lane enables
and clears are registered per group of lanes, and the code chain reaches each
group through stages of the same depth as the data word. Registers that still
drive more than 16 loads after global placement are cloned before the scan
chains are stitched, and a clone record lists each one with its fanout and its
worst slack before and after.

Cells are LVT. SLVT is used only where slack needs it, at most 28% of cells.
The SRAM read data is the earliest arrival to watch, at about 240 ps after the
clock with derate, followed by a register and no logic.

The port budgets leave 570 ps inside the block for the sample inputs, 490 ps
for the stream outputs, 445 ps for the result port and 1.25 ns on the AHB
side at 890 ps, and 481, 401, 356 ps and 1.25 ns at 801 ps. Every input goes straight into a register and every output comes
straight from one, except the marker accept path from ``rx_valid`` and
``rx_frag`` into the NCO phase register.

Clock tree
----------

Each clock has one tree for its registers and clock gates, built from BUFx12
down to BUFx4 buffers on M4 to M7 with a skew bound of 20 ps. Trunk nets, which
drive no register, gate or SRAM, are routed with double spacing and, on M4 to
M6, wide wires. M7 keeps its default width, because the router could not
taper a wide M7 wire at a pin without a spacing error.

Each SRAM clock pin is driven by a clock gate of its own, enabled by that
port's access at the same edge (see Power). The gates are taken off the clock
net before the tree is built, since the tree builder would otherwise give the
SRAMs a tree of their own, clocked far from their flops. Each gate is then
sized up to an ICGx5, placed beside its pin, and its clock is taken from the
input of the nearest leaf buffer that sees the usual arrival (within 10 ps of
the median of the leaves). Release 1.1 had a BUFx12f in the gate's place. An SRAM is therefore
clocked with the flops around it. The skew bound of 20 ps and the leaf
tolerance of 10 ps together give the bound of 30 ps that the clock report
holds between each SRAM clock pin and the mean clock arrival of the
registers, late at the slow corner and early at the fast corner. A late SRAM
clock costs hold buffers at the SRAM inputs and setup on the read path, whose
data leaves about 240 ps after the clock, and an early one the reverse.

Speed grades
------------

Release 1.4's layout serves two chips with the same function and RTL. Only
the core clock differs:

=======  ==========  ======  =============================  ==========  ===========
Grade    ``clk``     Tc      Samples (998.4 Msps)           ``hclk``    Th / Tc
=======  ==========  ======  =============================  ==========  ===========
base     1.1232 GHz  890 ps  valid in 8 of 9 cycles         2.5 ns      2.81
fast     1.248 GHz   801 ps  valid in 4 of 5 cycles         2.5 ns      3.12
=======  ==========  ======  =============================  ==========  ===========

The exact periods are 890.31 ps and 801.28 ps, and the grades are signed off
at 890 ps and 801 ps, slightly faster. The layout is built and closed at 801
ps and checked by the sign-off at both periods. The SDC takes the core period from the
sign-off mode's variables, so both grades read the same constraints.

The block behaves cycle for cycle alike at both grades, but the settings that
count core cycles follow the grade's period Tc, so firmware computes them from
Tc with the same formulas:

- ``SPACING`` is the fragment spacing divided by Tc, and its 24 bits reach
  13.44 ms at 801 ps (14.93 ms at 890 ps),
- ``FREQ_SEED`` is the narrowband frequency offset times Tc times 2^32,
  which is 0.9 times the base grade's value for the same offset,
- ``GAINS.FREQ`` and ``GAINS.SHIFT`` set the frequency loop's gain per
  spacing in cycles, so they follow ``SPACING``.

With the base grade's values the fast grade counts a spacing error and a
cycle slip in every fragment. The model's cases ``workload`` (890 ps) and
``four_in_five`` (801 ps) carry one train at each grade (``SPACING`` 11,941 and
12,957, ``GAINS.FREQ`` 176 and 162).

Period budget
~~~~~~~~~~~~~

A register-to-register path at SS gets the period less the setup
uncertainty, the launching flop's clock-to-output, the capturing flop's setup
time and the clock tree's share. The tree's insertion delay is about 265 ps at
SS, so the 5% derate makes the launch clock about 13 ps late and the capture
clock about as much early, less the common part's reconvergence credit (about
9 ps). The local skew between the two flops adds the rest:

====================================  ==========  ==========
Item                                  801 ps      890 ps
====================================  ==========  ==========
period                                801         890
setup uncertainty                     −27         −27
clock-to-output (SDFHx1, QN)          −62         −62
setup time (SDFHx1)                   −37         −37
clock derate less reconvergence       −17         −17
local skew, worst lane path           −14         −14
logic and wire, 5% derate included    644         733
====================================  ==========  ==========

The figures in ps are those of the worst lane path of run 31 at SS (make
path-classes on its final layout). At 801 ps a path has 89 ps less than at
890 ps, which is 12% of its logic budget.

Stream path
~~~~~~~~~~~

The stream path keeps its six register stages, and the testbench checks the
latency of 6 cycle for cycle at both grades. No stage is added or moved. The
worst path of each hop in run 31 at 801 ps (router extraction, SS) is:

=====  ===============================  ===================================  ==========  =========
Hop    From, to                         Logic                                Data (ps)   Slack (ps)
=====  ===============================  ===================================  ==========  =========
0      ``rx_*`` pins, input register    port buffer and wire to the west     154         +241
                                        column, after 320 ps outside
1      input, lookup                    copy of the sample, valid and        75 (613)    +501 (+17)
                                        marker; the amplitudes come from
                                        the NCO phase through the
                                        quarter-wave table (in brackets)
2      lookup, products                 four 8 × 12 signed multiplies        636         +15
3      products, sums                   conditional negation and two         637         +18
                                        three-operand adds
4      sums, round                      round to nearest, ties away, and     530         +99
                                        saturate to 10 bits
5      round, output register           wire across the die to the east      389         +171
                                        column
6      output register, ``str_*``       port buffer, before 400 ps outside   158         +95
=====  ===============================  ===================================  ==========  =========

The NCO's own step (θ + F, with the marker's load of the predicted phase)
takes 636 ps and has +12 ps. The stream-path check (make check) gives each
stage's slack from every register of the stage, the table, sign, valid,
marker and NCO registers included, beside the slack of the sample registers
alone. The multiply and the sum stages bind. Had
they missed, the plan was to move the conditional negation from the sums into
the products (signed amplitudes in the table stage), which keeps six stages.

Lanes and their feed
~~~~~~~~~~~~~~~~~~~~

A symbol RAM word leaves its macro 218 ps after the clock in the
typical-only view, about 240 ps with its 10% derate (an estimate), passes the
four-way read select (138 ps) and is registered beside the RAMs, with +321 ps at 801 ps. The feed
register drives one register copy for each group of lanes (221 ps of wire,
+377 ps). Each copy drives at most 16 loads, and each lane adds two
code-weighted samples to each 26-bit accumulator every cycle through a
carry-save stage and one carry-propagate adder: 633 ps, +10 ps, the worst
path of the block. The symbol accumulator's read-modify-write adds the old
word and the new pair and rounds the first symbol in 595 ps (+20 ps). The
code sequencer's window selects take 611 ps (+14 ps), the phase tracker's
gain multiply 637 ps (+10 ps) and a CORDIC stage 648 ps (+12 ps).

After detailed placement, before the clock tree and with ideal clocks, the
worst path was +18.5 ps in the lanes, within 5% of the period, so the RTL was
left as it is. The function is then cycle for cycle that of release 1.3 at
both grades, and the result latency in cycles is unchanged (2,641 at 35 lanes
in the ``long`` test, 2,311 scaled to 40), which is 2.12 us at 801 ps and
2.35 us at 890 ps.

The minimum ``SPACING`` of Result latency counts the fragment's own length in
cycles, which grows with the gaps in ``rx_valid``: a fragment of 8,128
samples takes 9,144 cycles at 8 of 9 and 10,160 at 4 of 5, so the nominal
train's minimum ``SPACING`` rises from 11,941 to 12,957 cycles. At that
spacing the fast grade sustains 3 × 8,128 samples in 38,863 cycles of the
``four_in_five`` case, 0.627 samples a cycle or 783 Msps, against 0.6808 a
cycle or 765 Msps at 890 ps. The testbench measures both. The ``workload``
run prints the rate of its case, whose samples come in 8 of 9 cycles, and at
801 ps that case keeps its 0.6808 samples a cycle with no overrun, which
shows that the cycle behaviour is unchanged. The same run then plays the
``four_in_five`` train at 801 ps and prints its rate, 0.6274 samples a cycle
with no overrun. Each grade's power is measured on its own input at its own
period alone: the sustained 8 of 9 train at 890 ps, and the ``four_in_five``
train at 801 ps.

Clock gates and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM and register clock gates take their enables from ``clk`` flops or
synchronizer outputs of their own domain, with one exception: the settings
gate's enable in the crossings includes the command's abort bit, an ``hclk``
transfer register, which is held while the command request is high and is
read only behind that request's synchronizer. Its path is bounded by the
crossings' maximum delay. The gating checks are timed like setup, with the
same period, and are part of the sign-off slack at each grade. The crossings keep their
synchronizers and handshakes. With ``hclk`` at 2.5 ns the ratio of the periods
rises from 2.81 to 3.12, which shortens the status legs' margin to an
``hclk`` edge to 97 ps, which two clock-to-output delays and two setup
times at SS exceed, so that at 801 ps some cross-clock figures in silicon
are one cycle longer than RTL simulation shows (Odiham-CPT interface, clock
crossings). Each crossing
path is bounded by a maximum delay of one period of the capturing clock, so
the paths into the core get 801 ps in the fast grade.

Levels and freeze
-----------------

The block is implemented flat, as the single level ``cpt``, so the sign-off
run times it whole and no flat timing across a hierarchy is needed. The RTL was
frozen at commit 925cf9c, with ``LANES`` = 35, and has changed once since, at
commit c76a117: the test case ``late_addition`` showed that the core took a
marker before an overrun's phase addition, and the fragment control now holds
the core until that addition (see Fragment control). A later change to the
RTL needs a reason from a report, a review or a failing test. Release 1.1
changed the record read compare (ECO 1, see Changes after release), and
release 1.2 added the clock gates of the power recovery, planned from the
power tables of run 17 (see Power). Release 1.3 adds the ``FULL`` interrupt
(ECO 2, see Changes after release), because software could tell a train that
filled its record space from an aborted one only by reading ``STATUS``.

Changes after release
---------------------

Each release is a commit, and an earlier release is rebuilt from its own
commit (Odiham-CPT release notes, rebuilding a release). Release 1.1 was an
ECO on release 1.0's final database, described below. Release 1.2 is a new
layout from the RTL,
since its clock gates change the clock tree: the outline, the pins and the
pin order stay release 1.1's, and the views check compares them with release
1.1's LEF. A functional fix after release 1.2 can use the spare cells that
every layout carries from release 1.2 on (see Spare cells), and release 1.3
is such a fix.

Release 1.1's ECO worked as follows. Release 1.0's RTL, flow scripts and
settings stayed as they were in release 1.1's commit, so that make rebuilt its
layout exactly. The ECO's RTL and test changes were patches, which make
applied to a copy of ``rtl/`` and ``tb/``, and its own sign-off configuration
held the same limits with a ``[frozen]`` table that kept ports, pins, pin
order, outline, clock tree and placement.

The ECO stage worked from two netlists. The patched copy was synthesized as
release 1.0 was, and every register input, output port and SRAM input of that
netlist was compared with release 1.0's final netlist on 65,536 weighted
random patterns, with ``scan_en`` and ``test_mode`` at 0 and the scan outputs
left out. Registers kept their names, and a cloned register counted as its
original. Only a register whose next state differed was changed. Its new cone
was copied from the patched netlist cell by cell, down to the first net whose
value equalled a net of the layout, which was then used as it was. The cells
that fed only the register's old input were removed. The new cells were placed
with every other cell locked, the nets whose pins changed were routed again,
and the rows were filled. The patterns only selected the cones. The sign-off
equivalence check proved the ECO's final netlist equal to the patched netlist.

ECO 1 (release 1.1) refuses record reads past the record count (Odiham-CPT
interface, record reads). It changes the next state of two registers of the
slave, ``ahb_hresp`` and ``record_wait``, and adds no register, so the scan
chains are unchanged.

ECO 2 (release 1.3) adds a sixth interrupt cause, ``FULL``, in bit 5 of
``IRQ_STATUS``, with its enable in bit 5 of ``IRQ_ENABLE`` (Odiham-CPT
interface, interrupts). Release 1.3 was built as a metal-only ECO in its own
commit (f3a2f34): release 1.2's RTL stayed in ``rtl/`` there, and the change
was a patch that make applied to a copy, as for ECO 1. The two new register
bits and their logic were built from release 1.2's spare cells, so only the
metal layers of release 1.2's layout changed.

Both ECOs have since been folded into the RTL, so ``rtl/`` and ``tb/`` hold
release 1.3's function and its tests. The patches, the ECO stage scripts and
the ECOs' sign-off configurations remain only in the commits of releases 1.1
and 1.3, which rebuild their layouts. A later layout is made from the RTL.

Design for test
---------------

The design has full scan in 8 chains of balanced length, stitched by location
after global placement and after cloning. A chain stays within one clock
domain, or has a lockup latch where it changes domain. The flops of the
synchronizers (``cpt_sync``) and of the core reset synchronizer
(``cpt_reset_sync``) are neither scanned nor gated, so no chain starts or ends
on a synchronizer stage. Every other flop is in a chain, but for the spare
flops, whose inputs are tied off. A spare flop that a fix takes joins a chain
like any other flop. In release 1.3 the two flops of ECO 2 join the fabric's
chain, and two core flops move from it into two shorter chains, so that the
8 chains stay within one flop of each other. Clock gates are the
kit's latch-based cells behind ``cpt_clock_gate``, with their test enable on
``scan_en``.

In shift, ``scan_en`` opens every gate, the SRAM gates too, so the SRAMs are
clocked at every edge with the enables that the chains happen to hold, as
they were in release 1.1. Their contents are undefined after a scan test.

Power
-----

Release 1.2 clocks each register group and each SRAM port only in the cycles
in which it loads. The SRAM views charge every clock edge, so the ten SRAM
clock pins took 30.2 mW of release 1.1's 49.7 mW at the workload although the
ports are used in 0.02% to 12.7% of the cycles (run 17). Every gate is a
``cpt_clock_gate`` whose enable is the load condition that the registers
behind it had before, so the gates change no register's value.

=============================================  ========================================================
Gate                                           Enable
=============================================  ========================================================
``u_sym_ram0..3`` read and write gates         the port's read or write enable at the same edge
``u_tap_ram.u_gate``, ``u_rec_ram.u_gate``     the macro's chip enable at the same edge
``u_cdc.u_command_gate`` (hclk)                an arm or abort sent: the command payload
``u_cdc.u_settings_gate``                      the arm that the core takes: the core's settings
``u_cdc.u_status_gate``                        the status payload's load, between handshakes
``u_cdc.u_record_address_gate`` (hclk)         a record request launched: the record index
``u_cdc.u_record_take_gate``                   a record request taken: the read address
``u_cdc.u_record_return_gate``                 a record read returned: the record data
``u_regs.u_settings_gate`` (hclk)              an accepted register write, or the fabric reset
``u_phase_tracker.u_measure_gate``             a path reported, and the error, correction,
                                               multiply and prediction steps
``u_fragment_ctrl.u_geometry_gate``            the arm pulse and the cycle after it
``u_fragment_ctrl.u_count_gate``               the core reset, a fragment's start, accumulation
``u_fragment_ctrl.u_sequence_gate``            the core reset, the last sample, a pending pass,
                                               the passes and the unload
=============================================  ========================================================

The synchronizers, the handshake registers, the derotator and the state of
the tracker and the fragment control stay on the free clocks. The correlator
lanes were already gated by their passes in release 1.1, and the SRAMs'
address and data inputs cost about 0.01 mW, so neither changed.

After routing, a recovery stage swaps SLVT cells to their LVT twins where the
slack at SS and FF allows, keeping the repair margins, and places the fill
again. It skips clock buffers, clock gates and cells on clock nets.

Spare cells
-----------

From release 1.2 on, every layout carries spare cells, so that a later
functional fix can be made in the metal layers alone. The ``spares`` stage
places them after the clock tree and before routing: about 1% of the placed
logic cells, in groups of 11 spread evenly over the rows, each group with
its inputs on two tie-low cells and its outputs left open. The mix follows
the functions that the netlist uses most, and keeps NAND2 and AOI21 as
general gates. The kit's library has no multiplexer, so an AO22 with an
inverter stands for a 2:1 mux.

=========  ============================  ===========
Kind       Cells in a group              Per group
=========  ============================  ===========
inv        INVx1                         2
sdfh       SDFHx1 (clock tied low)       2
buf        BUFx2                         1
nand2      NAND2x1                       1
nor2       NOR2x1                        1
aoi21      AOI21x1                       1
oai22      OAI22x1                       1
mux        AO22x1 and INVx1              1
=========  ============================  ===========

Every spare and tie cell is named ``spare_g<group>_<kind>_<index>`` (the
mux's two cells add ``_ao22`` and ``_inv``, and the ties are ``tielo``), and the
spare logic cells are ``dont_touch``. The spare flops are not, since a
``dont_touch`` flop stops the tree builder. The stage writes each spare's
name, cell and place to ``spare_cells.csv`` and, for each kind, the largest
distance from a point of the standard-cell area to a spare of that kind.
