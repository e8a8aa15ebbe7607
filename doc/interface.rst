Keitele-TLC interface
=====================

The block has two stream ports on ``clk_core``, a TAP on ``tck`` and the
scan ports. It has no register bus. Settings arrive in band on the
spectrum stream, and test control and status go through the TAP.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, 117.5 MHz (standard grade) or 125 MHz (fast grade)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``spec_in_valid``
     - in
     - 1
     - clk_core
     - west
     - input beat valid
   * - ``spec_in_ready``
     - out
     - 1
     - clk_core
     - west
     - input beat accepted when high with ``spec_in_valid``
   * - ``spec_in_data``
     - in
     - 128
     - clk_core
     - west
     - two bins, or a configuration packet
   * - ``spec_in_first``
     - in
     - 1
     - clk_core
     - west
     - beat 0 of a chirp
   * - ``spec_in_config``
     - in
     - 1
     - clk_core
     - west
     - the beat is a configuration packet
   * - ``res_out_valid``
     - out
     - 1
     - clk_core
     - east
     - residual beat valid
   * - ``res_out_ready``
     - in
     - 1
     - clk_core
     - east
     - detector takes the beat when high with ``res_out_valid``
   * - ``res_out_data``
     - out
     - 64
     - clk_core
     - east
     - two residuals
   * - ``res_out_first``
     - out
     - 1
     - clk_core
     - east
     - residual of beat 0 of a chirp
   * - ``tck``
     - in
     - 1
     -
     - south
     - test clock, 20 MHz, asynchronous to ``clk_core``
   * - ``trst_n``
     - in
     - 1
     - async
     - south
     - TAP reset, active low
   * - ``tms``
     - in
     - 1
     - tck rise
     - south
     - test mode select
   * - ``tdi``
     - in
     - 1
     - tck rise
     - south
     - test data in
   * - ``tdo``
     - out
     - 1
     - tck fall
     - south
     - test data out, driven low outside Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - 1
     - clk_core, tck
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - clk_core, tck
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk_core, tck
     - south
     - scan chain outputs, low in the RTL until the chains are stitched

A transfer on either stream takes place at a rising edge of ``clk_core``
where valid and ready are both high. The source must hold valid and the
data until then. ``spec_in_ready`` and ``res_out_valid`` are low during
reset and are driven from registers. Every output is low after reset.

Spectrum beat
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - bin 2k signal I
   * - 31:16
     - bin 2k signal Q
   * - 47:32
     - bin 2k reference I
   * - 63:48
     - bin 2k reference Q
   * - 79:64
     - bin 2k+1 signal I
   * - 95:80
     - bin 2k+1 signal Q
   * - 111:96
     - bin 2k+1 reference I
   * - 127:112
     - bin 2k+1 reference Q

All fields are two's complement. ``k`` is the pair index, 0 for the beat
with ``spec_in_first`` high, and a chirp has 256 beats (512 bins).

Configuration packet
--------------------

A beat with ``spec_in_config`` high loads the shadow settings, which take
effect at the next chirp start. It gives no residual and takes no credit.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 3:0
     - ``step``
     - 4
     - step size ``mu = 2^-step``
   * - 7:4
     - ``angle_count``
     - 12
     - scan angles, 1 to 12; 0 and 13 to 15 are taken as 12
   * - 8
     - ``bypass``
     - 0
     - residual equals the signal, and the stores are neither read nor
       written
   * - 9
     - ``restart``
     - 0
     - clear all flags and start again at angle 0; consumed at the chirp
       start where it takes effect
   * - 10
     - ``freeze``
     - 0
     - cancel as usual, but write neither store and set no flag (changed
       from release 1.0, which ignored the bit)
   * - 127:11
     -
     -
     - ignored

Bit 10 must be 0 except to freeze. A packet source that writes anything
else there, for example by filling the unused bits, freezes chirps on
release 1.1.

Residual beat
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - bin 2k residual I
   * - 31:16
     - bin 2k residual Q
   * - 47:32
     - bin 2k+1 residual I
   * - 63:48
     - bin 2k+1 residual Q

Residual beats leave in the order of their spectrum beats, with
``res_out_first`` high on the residual of a beat that started a chirp. With
``res_out_ready`` always high a residual is on the port 6 cycles after its
beat was accepted.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The block
has no pads and so no boundary-scan register. Instructions other than
those below select BYPASS. The instruction register captures ``0101``.
``tdo`` changes on the falling edge of ``tck`` and is low when not
shifting, except in scan mode, where its flop is a scan cell and follows
its chain while ``scan_en`` is high. ``trst_n`` takes ``tdo`` low at once,
without a ``tck`` edge, and clears the ``tdo`` flop, so ``tdo`` stays low
after the release until the TAP next shifts.

.. list-table::
   :header-rows: 1

   * - opcode
     - instruction
     - data register
     - mode
   * - ``0001``
     - IDCODE (after ``trst_n`` and Test-Logic-Reset)
     - IDCODE, 32 bits
     - functional
   * - ``0010``
     - SCAN
     - BYPASS
     - scan
   * - ``0100``
     - MBIST_RUN
     - BYPASS; Update-DR starts a run
     - BIST
   * - ``0101``
     - MBIST_STATUS
     - status, 16 bits
     - BIST
   * - ``1111``
     - BYPASS
     - BYPASS, 1 bit
     - functional

Update-IR and Update-DR take effect at the rising edge of ``tck`` that
leaves the Update state, half a period after the falling edge that the
standard names. IDCODE is ``0x14B54001`` (version 1, part number ``0x4B54``, manufacturer
field zero, to be replaced at chip integration). Registers shift least
significant bit first.

.. list-table:: Status register
   :header-rows: 1

   * - bits
     - field
   * - 0
     - done: the last run started from the TAP has ended
   * - 6:1
     - fail, lane 0 coefficient macros 0 to 5
   * - 12:7
     - fail, lane 1 coefficient macros 0 to 5
   * - 13
     - fail, lane 0 power macro
   * - 14
     - fail, lane 1 power macro
   * - 15
     - sticky alignment error

The fail bits read zero while done is zero. The alignment error reads at
any time and is cleared by ``rst_core_n`` and by leaving scan mode, which
resets the ``clk_core`` domain.

Start and done
--------------

Update-DR in MBIST_RUN raises a start request, as a level, and clears the
TAP's copy of done. The core acknowledges, runs, and raises its done. The
TAP drops the request when the acknowledge arrives and sets its copy of
done only when the synchronized done is high after that acknowledge, so a
done from an earlier run is never read with the flags of a new one.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ports A and B of one macro, one word, one cycle
     - never happens: a word is read and written by beats at least 246
       cycles apart, and writes of a broken chirp that have not been
       performed when the next first beat is accepted are cancelled
   * - ports A and B of one macro, different words
     - both take place, since the macro is two-port
   * - configuration packet during a chirp
     - accepted at once into the shadow registers, applied at the next
       chirp start; the open chirp keeps its settings
   * - two configuration packets before a chirp start
     - the second overwrites the first
   * - configuration packet with ``spec_in_first`` high
     - a configuration packet; no chirp starts
   * - status read (Capture-DR of MBIST_STATUS) during a run
     - done reads 0 and the fail bits 0; the run continues
   * - Update-DR of MBIST_RUN during a run, or before the previous
       four-phase handshake has completed at the TAP
     - ignored
   * - leaving BIST mode during a run
     - the run is abandoned, the request drops, the copy of done keeps
       its value
   * - Update-DR of MBIST_RUN after a run has ended
     - starts a new run, which clears the fail flags. A run has ended for
       the TAP when its copy of done is set; an Update-DR before that is
       ignored.
   * - ``rst_core_n`` during a run
     - the run stops, the request and the copy of done clear, done reads 0
   * - ``trst_n`` during a run
     - the run stops with BIST mode, and its done is never reported
   * - spectrum beats in BIST mode
     - not accepted (``spec_in_ready`` low)

Freeze meets the other settings, the flags and the chirp framing as
follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``freeze`` and ``bypass`` both set
     - Bypass wins. The residual equals the signal, and the stores are
       neither read nor written.
   * - ``freeze`` with ``restart``
     - The restart clears the flags, so frozen chirps read zero
       coefficients and their residual equals the signal. At an angle this
       lasts until one complete adapting chirp has run there with the P
       flag already set. The first complete adapting chirp after the
       restart writes zero coefficients and sets the P flag, and a chirp
       that ends early counts for nothing.
   * - a chirp ended early by the first beat of a frozen chirp
     - The old chirp's writes that have not reached their macro by that
       edge are cancelled as in release 1.0, so no read of the frozen
       chirp meets a write of the same word.
   * - ``freeze`` after an MBIST run
     - As after a restart. The run has cleared the flags, so the residual
       equals the signal.
   * - ``freeze`` set in mid-chirp
     - The open chirp keeps its setting, and the next chirp is frozen.
   * - a frozen chirp that ends early
     - The angle steps, nothing is written and no flag is set. The
       alignment error is set as in release 1.0.
   * - ``rst_core_n``
     - Clears the shadow and the active freeze.

Scan
----

Scan mode is entered with the SCAN instruction. The tester then holds
``tms`` low so that the TAP stays in Run-Test/Idle, and drives ``clk_core``
and ``tck`` in phase at 50 MHz with ``scan_en`` high to shift. The chains,
their lengths and cell order are listed in the hand-off chain description.
The TAP's state, instruction and mode registers and the ``clk_core``
synchronizer stages that hold the mode are not in any chain.

``scan_en`` drives the scan multiplexers and the clock gates' test enables
in every mode, so it must be low outside scan shift. When scan mode is
left by ``trst_n`` in mid-shift, ``scan_en`` must be low by the second
``clk_core`` edge after ``trst_n`` falls, because the core reset that the
exit causes ends there, whatever the length of ``trst_n``.
