Keitele-TLC specification
=========================

Keitele-TLC cancels the transmit leakage in the range spectrum of one
coherent FMCW lidar receive channel. For every range bin it subtracts a
leakage estimate, the stored complex coefficient of that bin and scan angle
times the transmit-monitor reference, and then moves the coefficient by a
normalized LMS step on the residual. The block is one flat level,
``keitele_tlc``, in IHP SG13G2, clocked by ``clk_core`` at 117.5 MHz
(8.51 ns) in the standard grade and at 125 MHz (8.0 ns) in the fast grade,
which share one layout. The port budgets are shares of the period, and
both grades' figures are in the document Floorplan and clocking.
Production test uses full muxed-D scan, a March C- memory BIST
over all 14 SRAM macros and an IEEE 1149.1 TAP.

The ports, the configuration packet and the TAP registers are given in
the interface document (Keitele-TLC interface). This document gives the arithmetic, the memories, the
pipeline, the flags, resets and modes, and the floorplan and clocking.

Data formats
------------

Every sample is a 16-bit two's complement integer. A bin carries the signal
``x = xi + j*xq`` and the reference ``r = ri + j*rq``.

The coefficient ``c = ci + j*cq`` has 16-bit components with 13 fraction
bits (range -4 to just under 4, one LSB is 2^-13). A coefficient word holds
``ci`` in bits 15:0 and ``cq`` in bits 31:16.

The smoothed reference power ``P`` is held in a 16-bit floating format,
an 11-bit mantissa ``m`` in bits 10:0 and a 5-bit exponent ``k`` in bits
15:11, with the value ``m * 2^k``. Encoding a non-negative integer ``v``
below 2^32 gives ``k = 0, m = v`` when ``v < 2048``, and otherwise
``k = floor(log2(v)) - 10`` and ``m = floor(v / 2^k)``. Low bits are
truncated, so decoding gives a value at most ``v`` and within 2^-10 of it.

Residual
--------

For each bin the block forms, with ``>>>`` an arithmetic shift that rounds
towards minus infinity and ``sat16`` a clamp to -32768..32767::

    pi = ci*ri - cq*rq
    pq = ci*rq + cq*ri
    ei = sat16((xi*2^13 - pi + 2^12) >>> 13)
    eq = sat16((xq*2^13 - pq + 2^12) >>> 13)

``pi`` and ``pq`` are exact (33 bits). With ``c = 0`` the residual equals
``x`` exactly. Note that the rounding constant is added after the
subtraction, so the result is not ``x`` minus a separately rounded product.

Power update
------------

The power of a bin is ``w = ri^2 + rq^2`` (unsigned, at most 2^31). With
``P_old`` the decoded stored value of that bin::

    P_new = w                                   while the P flag is clear
    P_new = P_old + ((w - P_old) >>> 4)         otherwise (signed, 34 bits)

``P_new`` is encoded and written back to the same word. The value used
below is the decoded encoded ``P_new``.

Coefficient update
------------------

The normalizer is ``N = max(P_new, 2^13)`` rounded down to a power of two,
``2^E`` with ``E = floor(log2(N))``, so ``E`` lies in 13..31. The constant
2^13 is the regularization ``delta`` of the normalized LMS step. With the
step size ``mu = 2^-s_mu`` from the configuration::

    gi = ei*ri + eq*rq            (e times the conjugate of r, 33 bits)
    gq = eq*ri - ei*rq
    s  = E - 13 + s_mu            (0 to 33)
    ti = (gi + h) >>> s           h = 2^(s-1) when s > 0, else 0
    tq = (gq + h) >>> s
    ci_new = sat16(ci + ti)
    cq_new = sat16(cq + tq)

``e`` is the saturated residual and ``c`` the coefficient that the residual
used, after the angle flag (below). While the P flag is clear the
coefficient is written as zero instead. Because ``N`` is at most ``P_new``
and at least half of it, the effective step lies between ``mu`` and
``2*mu``, so ``s_mu`` must be 1 or more for a stable loop. The value 0 is
accepted and gives a step of up to 2.

Bypass
------

In a chirp that runs in bypass the coefficient is taken as zero, so the
residual equals the signal, and neither store is read or written. The flags
do not change, and a chirp after bypass is turned off continues from the
state before it. Bypass thus stops the cancellation as well as the
adaptation, whereas a frozen chirp (section Freeze) is still cancelled.

Freeze
------

A chirp is frozen when its active ``freeze`` setting is set (section
Configuration). A frozen chirp is cancelled exactly as an adapting chirp
is. For every bin the coefficient is read at the chirp's angle with the
angle flag applied, and the residual is formed as in section Residual.
Neither store is written. No coefficient word and no power word changes, no angle flag is
set and the P flag is not set, while the angle steps as it does for any
chirp. A later chirp without freeze continues from the stored state.
Latency, throughput, flow control and the residual format are those of an
adapting chirp.

Freeze is sampled for each beat at the edge that accepts it and travels
with the beat through the update path to the write-back, as bypass does.
A frozen beat withholds only its own writes, and the rules for writes in
flight at a chirp start (section Chirps) are those of release 1.0 whatever
the new chirp's freeze. Every write of a chirp that completed its 256th
beat is made, even when the next chirp is frozen. The writes of a chirp
ended early by a new first beat that have not reached their macro by that
edge are cancelled, whether the new chirp is frozen or not.

A restart that takes effect at a frozen chirp's start still clears the
flags, and that chirp then reads zero coefficients. The outcomes where
freeze meets bypass, a restart, an MBIST run or a chirp that ends early
are given in Keitele-TLC interface, section Concurrent requests.

Memories
--------

Each lane holds 256 bins (the bins of one parity) at 12 angles in six
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros. Lane 0 takes the even bins
(``spec_in_data[63:0]``) and lane 1 the odd bins. Macro ``angle / 2`` of a
lane holds angles ``2m`` and ``2m+1``, and the word of pair index ``n``
(the beat number in the chirp, 0 to 255) at angle ``a`` is at address
``{a[0], n[7:0]}``. Each lane has one ``RM_IHPSG13_2P_256x16_c2_bm_bist``
for ``P``, at address ``n``. Port A only reads and port B only writes, in
function and in MBIST. ``A_DLY`` and ``B_DLY`` are tied high, and the bit
masks are all ones.

Macro contents are undefined at power-up. Port A and port B of a macro
never address the same word in one cycle. The testbench asserts this at
every macro, because the kit's model does not show a collision.

Chirps
------

A chirp starts with an accepted spectrum beat that has ``spec_in_first``
high and has 256 beats. Each accepted spectrum beat that belongs to a chirp
gives exactly one residual beat. A beat with ``spec_in_config`` high is a
configuration packet, never a spectrum beat, whatever ``spec_in_first``
says.

The sequencer counts the pair index and chooses the angle. At each chirp
start the angle becomes 0 if a restart takes effect there or if the chirp
is the first since reset or since an MBIST run, and otherwise the previous
chirp's angle plus one, or 0 when that equals or exceeds the angle count. A chirp
that ends early still steps the angle, and so does a bypassed or frozen
chirp. A new angle count applies at the chirp start where it takes effect,
and a restart clears the flags before the first beat of its chirp samples
them, so that chirp behaves like the first after reset.

Malformed input is handled as follows, and each case sets the sticky
alignment error that the TAP reads:

* A spectrum beat accepted when no chirp is open (after the 256th beat,
  after reset, or after an MBIST run, until the next ``spec_in_first``) is
  dropped. It gives no residual and no memory access.
* A ``spec_in_first`` beat accepted while the open chirp has 1 to 255
  beats starts a new chirp. The old chirp's residuals are all sent, but
  every coefficient and power write of the old chirp that has not reached
  its macro by the edge that accepts the new first beat is cancelled, so
  those words keep their previous values. A write due exactly at that edge
  is kept. The old chirp sets no flag.
* A configuration packet with ``spec_in_first`` high in mid-chirp neither
  breaks the chirp nor sets the error.

Flags
-----

A flag for each angle forces the coefficient read at that angle to zero
while it is clear. The P flag, one for the block, makes the power update
load ``w`` and the coefficient write zero while it is clear. All flags are
cleared by ``rst_core_n``, by a restart where it takes effect, and by the
start of an MBIST run.

An angle's flag is set at the edge that accepts the 256th beat of a
complete chirp at that angle that ran neither in bypass nor frozen. The P
flag is set at the same edge of the first such chirp at any angle. Each
beat samples its angle's flag and the P flag at the edge that accepts it
and carries the sampled values through the bank select, the power update
and the write-back. A beat's own acceptance is the last edge before the flags
change, so the 256th beat still sees them clear. This is safe because a
word written by one chirp is read again only in a later chirp at the same
angle, at least 246 cycles after the write.

Configuration
-------------

A configuration packet loads shadow registers. The active settings (step
size, angle count, bypass, freeze) take the shadow values at the next chirp
start and hold for the whole chirp, and a restart bit in the shadow is
consumed there. Settings after ``rst_core_n`` are ``s_mu = 4``, 12 angles,
bypass and freeze off. Several packets before one chirp start are merged
by the last one, field by field as written. The packet's layout is in the
interface document, section Configuration packet.

Pipeline and latency
--------------------

Cycle 0 is the edge that accepts a beat. The path has no stall inside it,
and each lane runs the same stages for its bin.

.. list-table::
   :header-rows: 1

   * - edge
     - residual path
     - update path
   * - 0
     - input register, port A address and enable registers
     -
   * - 1
     - coefficient and power macros sample the address
     - power squares
   * - 2
     - capture flops beside each macro take ``A_DOUT``
     - power sum
   * - 3
     - bank select (six capture banks, angle flag applied) at the multiplier
     - smoothing
   * - 4
     - partial products with ``x`` in the carry-save tree
     - encoded ``P_new``, port B power registers
   * - 5
     - final adder, rounding and saturation: lane residual register
     - power macro writes
   * - 6
     - residual written into the output FIFO, whose head drives the port
     - ``g`` partial products
   * - 7
     -
     - ``g`` final adder: low half, and high half for both carries
   * - 8
     -
     - high half selected by the low half's carry, normalizing shift
   * - 9
     -
     - ``c + t`` with saturation: port B coefficient registers
   * - 10
     -
     - coefficient macro writes

A residual is on the port in the cycle after edge 6 when the FIFO is empty
and the detector is ready, so the latency is 6 cycles against the limit of
8. The same coefficient word is read again no earlier than 256 accepted
beats later, and the same power word likewise, which is why the update can
trail the residual.

Flow control
------------

``spec_in_ready`` is a register at the west edge. It is high while the
credit count allows another spectrum beat. The output FIFO holds 12
residual beats (11 stored words and the head register), and the block
starts with 12 credits. Configuration packets and beats that are dropped
also wait for ``spec_in_ready``. A credit is taken
only by a spectrum beat that will give a residual, so configuration packets
and dropped beats take none. A credit returns when a residual beat leaves
the FIFO on the port. The return crosses the block through registers at
both ends, and the loop from a beat's acceptance to the reuse of its credit
is 10 cycles, so 12 credits keep the input at one beat per cycle while the
detector is always ready. ``res_out_ready`` reaches only the FIFO read side
and the output register.

``spec_in_ready`` is also low during ``rst_core_n`` and rises at the third
``clk_core`` edge after its release, or when BIST mode has been left if
that is later. It is low while the TAP holds BIST mode.

Resets
------

``rst_core_n`` asserts asynchronously and releases through a two-flop
synchronizer on ``clk_core``. Its minimum low time is 4 ``clk_core``
periods, with ``clk_core`` running, because the MBIST acknowledge follows
the synchronized request, which the reset clears, at the next edge. It clears every control register of the ``clk_core`` domain (the
pipeline's valid bits, the credit count, the FIFO, the sequencer, the
flags, the active and shadow settings, the alignment error and the MBIST
controller with its fail flags). It also clears, asynchronously, the TAP's
MBIST start request and its copy of done, which release through a two-flop
synchronizer on ``tck``, so an Update-DR of MBIST_RUN at the first two
``tck`` edges after the release is ignored, and no run starts. It does not
touch the TAP state, the instruction register, the mode register or a
value already captured for shifting. Alone, it leaves the crossing idle and the
TAP in its current state.

``trst_n`` resets the TAP asynchronously to Test-Logic-Reset with IDCODE
selected, and clears the mode register, the start request and the copy of
done. Its minimum low time is 2 ``tck`` periods. Alone, it does not reset
the ``clk_core`` domain unless it ends scan mode. A run in progress is
abandoned because the BIST mode ends, and its done is never reported.

Neither port accepts a transfer while the logic behind it is in reset.

Modes
-----

The TAP's mode register selects the mode. It is loaded at Update-IR and
reaches ``clk_core`` through two-flop synchronizers as static levels.

.. list-table::
   :header-rows: 1

   * - mode
     - entered by
     - behaviour
   * - functional
     - any instruction but SCAN, MBIST_RUN and MBIST_STATUS, or ``trst_n``
     - normal operation
   * - scan (test mode)
     - SCAN
     - the asynchronous resets of both domains are held off, the clock
       gates' test enables follow ``scan_en``, and the macros are neither
       read nor written, so their contents are kept
   * - BIST
     - MBIST_RUN or MBIST_STATUS
     - ``spec_in_ready`` is held low, and a run starts on Update-DR of
       MBIST_RUN

Leaving scan mode, by instruction, through Test-Logic-Reset or by
``trst_n``, asserts the ``clk_core`` domain's reset at once, when the
TAP's mode register clears, and the reset releases through the reset
synchronizer two ``clk_core`` edges later, so the input takes no beat
before then. The exit also clears the TAP's start request and copy of
done, because after scan they hold the last pattern.

Entering BIST mode stops the input. ``spec_in_ready`` falls at most three
``clk_core`` edges after the Update-IR that selects the mode, and a beat
accepted in that window is processed normally. The window's beats belong
to the open chirp, which is closed at the edge where ``spec_in_ready``
falls. Its writes complete, and it sets no flag and
no alignment error. A ``trst_n`` before the mode has reached ``clk_core``
leaves the open chirp open. An MBIST run starts only after every write of the
accepted beats has reached its macro (a wait of 16 cycles), clears all
flags and the angle sequence at the acknowledge, before the wait, and
leaves them clear until it ends. A start abandoned during the wait has
therefore cleared the flags too. Leaving
BIST mode reopens the input once the controller has lowered ``BIST_EN``
for a cycle: ``spec_in_ready`` rises at the third ``clk_core`` edge after
the Update-IR, or at the first after ``trst_n`` falls, and up to three
edges later after an abandoned run. The block then drops spectrum beats
until the next ``spec_in_first``. Residuals already
in the FIFO are sent normally. The core's done stays set until the next
run start or ``rst_core_n``, and leaving BIST mode does not clear it.

The ``clk_core`` synchronizers of the mode bits are reset by ``trst_n``,
not by ``rst_core_n``, so that a ``rst_core_n`` in BIST mode does not
reopen the input for the two cycles of the synchronizer.

MBIST
-----

The run is a March C- (10N) on every macro at ``clk_core``, writing through
port B and reading through port A::

    up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

A read and the following write to one word take two cycles, so a macro of
512 words takes 10 x 512 cycles. The 256-word macros skip the
addresses with bit 8 set (no access and no compare), since a macro that
merely ignored the bit would alias the upper half onto the lower one and
fail the next element's read. The data background is ``0x55555555`` for 0
and ``0xAAAAAAAA`` for 1 (the low 16 bits for the power macros). The
macros run in four groups, one coefficient row at a time, so that no more
than four macros are active at once:

.. list-table::
   :header-rows: 1

   * - group
     - macros (status bit)
   * - 0
     - lane 0 coefficient 0 to 2 (bits 1 to 3), lane 0 power (bit 13)
   * - 1
     - lane 0 coefficient 3 to 5 (bits 4 to 6)
   * - 2
     - lane 1 coefficient 3 to 5 (bits 10 to 12)
   * - 3
     - lane 1 coefficient 0 to 2 (bits 7 to 9), lane 1 power (bit 14)

The controller broadcasts a registered command (operation, address,
background) that a collar at each macro registers again and drives onto the
macro's BIST pins. The collar compares the read data in the capture flops
beside the macro one cycle after the read and keeps a sticky fail flag. The
macros' ``BIST_EN`` pins change only with ``MEN`` and ``BIST_MEN`` low for
a cycle on either side, at a clock edge. The one exception is
``rst_core_n`` during a run, which drops ``BIST_EN`` between edges right
after a macro operation. The contents are then undefined, which is
harmless because the same reset clears every flag. A complete run takes 20,499 cycles
(174 us).

Size and lane count
-------------------

The first synthesis of the full RTL (run r01) gave these cell counts by
unit, with each unit kept whole and without the buffers that ABC adds.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - lane 0 and lane 1
     - 12,703 and 12,737
   * - power update, two
     - 3,551 and 3,557
   * - output stage
     - 2,830
   * - aligner, sequencer, TAP, MBIST controller, synchronizers
     - 1,107
   * - total
     - 36,485

One lane, with its power unit, takes about 16,300 cells, so a one-lane
build would come to about 20,200. Two lanes are nearer the planned 31,000,
and ``LANES`` is 2. The one-lane map of the design review (R10) is
therefore specified but not built.

Floorplan and clocking
----------------------

The floorplan, the clock tree and the power grid, with their derived
sizes, are in the document Floorplan and clocking.
