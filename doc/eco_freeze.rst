Adaptation freeze ECO
=====================

Release 1.1 adds an adaptation freeze to release 1.0 (commit 447b22a). A
frozen chirp is cancelled exactly as an adapting chirp is, but neither store
is written and no flag is set. The change is made as an ECO on release
1.0's routed database, so release 1.0's RTL, testbench, constraints and flow
scripts stay as they are and ``make`` still rebuilds its database.

Function
--------

Bit 10 of the configuration packet is ``freeze`` (reset 0). It is a shadow
field like step size, angle count and bypass: the packet writes the shadow
copy, and the first beat of the next chirp copies it into the active
setting, which holds for the whole chirp.

In a frozen chirp every bin is cancelled as in an adapting chirp. The
coefficient is read at the chirp's angle with the angle flag applied, and
the residual is the signal minus the coefficient times the reference. No
coefficient word and no power word is written, no angle flag and not the
P flag is set, and the angle steps as usual. A restart still clears the
flags at a frozen chirp's start. A later chirp without freeze
continues from the stored state. Latency, throughput, flow control and the
residual format are unchanged.

Freeze is sampled for each beat at the edge that accepts it and travels with
the beat to the write-back, as bypass does. The rules for writes in flight
at a chirp start are release 1.0's, whatever the new chirp's freeze: the
writes of a chirp that completed its 256th beat are made in full, and the
writes of a chirp ended early by a new first beat that have not reached
their macro by that edge are cancelled.

.. list-table:: Collisions
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - freeze and bypass both set
     - Bypass wins. The residual equals the signal, and nothing is read or
       written.
   * - freeze with restart
     - The restart clears the flags, so frozen chirps read zero
       coefficients and their residuals equal the signal. At an angle this
       lasts until one complete adapting chirp has run there with the P
       flag already set. The first complete adapting chirp after the
       restart writes zero coefficients and sets the P flag, and a chirp
       that ends early counts for nothing.
   * - a chirp ended early by the first beat of a frozen chirp
     - Its writes not yet made are cancelled as in release 1.0, so no read
       of the frozen chirp meets a write of the same word.
   * - freeze after an MBIST run
     - As after a restart. The flags are clear, so the residual equals the
       signal.
   * - freeze set in mid-chirp
     - The open chirp keeps its setting, and the next chirp is frozen.
   * - a frozen chirp that ends early
     - The angle steps, nothing is written, no flag is set, and the
       alignment error is set as in release 1.0.
   * - ``rst_core_n``
     - Clears the shadow and the active freeze.

Bit 10 was ignored in release 1.0. A packet source that writes anything
there freezes chirps on release 1.1, so the bit must be 0 except to freeze.

RTL change
----------

The RTL change is one patch, ``eco/freeze.patch``, applied to a copy of the
sources in the build folder. It adds two registers and changes the next
state of two groups. Every other register keeps its release 1.0 function.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register
     - next state
   * - ``u_aligner`` shadow freeze
     - bit 10 of an accepted configuration packet, else held
   * - ``u_sequencer`` active freeze
     - the shadow freeze at a chirp start, else held
   * - ``angle_flags_q``, ``p_flag_q``
     - set at the last beat only if the chirp is neither bypassed nor
       frozen
   * - ``update[1]`` in each lane and power unit
     - a valid beat that is neither bypassed nor frozen

The active freeze loads at the edge that accepts a first beat. In the cycle
after any accepting edge it therefore holds the chirp of the beat just
accepted, which is the cycle in which ``update[1]`` takes that beat, so the
freeze travels with the beat through the update pipeline. The write enables
of both stores are ``update[8]`` (coefficients) and ``update[3]`` (power),
so a frozen beat writes nothing. The power unit's ``norm_shift`` also
follows ``update[3]``, but it only scales the coefficient write data, which
a frozen beat does not write.

The lanes' ``update[1]`` registers and both power units sit in the west
column, within about 150 um of the sequencer, and release 1.0 already
feeds all four ``update[1]`` registers from one net. One active freeze
register in the sequencer therefore serves both lanes, and no lane copy is
made.

Gate-level change
-----------------

``flow/scripts/eco_freeze.tcl`` reads release 1.0's ``6_final.odb`` and
edits it by query. Registers are found by name and their D cones by
tracing the D pin's driver. The two new registers take their instance and
output names from the patched copy's synthesis.

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - change
     - cells
     - connection
   * - shadow freeze register and its hold mux
     - 2
     - the mux takes the select of the shadow bypass register's mux and
       the buffered ``spec_in_data[10]``
   * - active freeze register and its hold mux
     - 2
     - the mux takes the select of the active bypass register's mux
   * - flag gating
     - 1
     - an ``or2`` of the active bypass and the active freeze on the one
       gate input through which the active bypass reaches the 13 flag
       registers, found by tracing its fan-out cone
   * - ``update[1]`` gating
     - 1
     - a ``nor2b`` of the active freeze and the shared D net of the four
       ``update[1]`` registers
   * - total
     - 6
     -

Every net that gains a pin keeps to the fan-out limit of 8. Where a net has
8 loads already, the new pin goes on the input of its buffer, or on another
net of the same buffer tree with room near the new cell. The new registers
are ``sg13g2_sdfrbpq_1``, as every other scan register is. Their clock is a
leaf net of the ``clk_core`` tree with room, next to them, and their reset
and scan enable are nets of the trees that reach the reference register's
pins, so that the reset is the core reset and not a register's own tie.

Each new register is inserted into the nearest link of a chain between two
``clk_core`` flops, with at most one new register a chain. The registers sit
in the west column, where chains 4 and 6 run, so the chains become 256 to
258 cells long, no lockup latch is added, and no hop exceeds 150 um. The
chain description is written again from the ECO's database, and the TAP
description from the patched copy.

New cells are placed on free sites next to the cells that they connect,
with every start cell locked during legalization. None moves, and none is
removed or resized, so ``frozen.except`` is empty.

Routing and timing
------------------

The incremental global route starts before the edit. After the edit only
the nets on the new cells' pins lose their wires, and the router runs
incrementally on the rest of release 1.0's routing. The macro and port nets
are not touched, and the stage fails if the change reaches one of them.
Where the router stops on an untouched net (DRT-1010, DRT-1231), that net
alone loses its wires and the route runs again.

The routed change is then extracted in a session of its own. A timing round
reads the extraction and checks the data and scan pins of every register on
a rerouted net: the new registers and their chain successors, the flag and
``update[1]`` registers, and the registers on the clock, reset and scan
enable nets that gained a pin. Any of these pins below a hold slack of
0.030 ns at the fast corner or 0.110 ns at the slow corner, in the flow's
constraints or in shift mode, gets a delay cell, which is legalized and
routed as above. Release 1.0's worst hold slacks are +0.024 ns at fast and
+0.100 ns at slow, so a repaired pin does not set a new worst.
Fill and GDS follow with release 1.0's finishing script.

Sign-off
--------

``signoff/keitele_tlc_freeze.toml`` includes the same locked limits and
judges the ECO's final database against the patched copy. Its ``[frozen]``
table starts from release 1.0's ``6_final.odb`` and keeps ports, pins, pin
order, outline and placement.

.. list-table:: ECO goals
   :header-rows: 1
   :widths: 25 15 60

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - 40
     - 6 planned cells, one delay cell for each of the 23 watched data and
       scan pins of the new and changed registers, four fan-out buffers
       and a few antenna diodes
   * - ``cells_removed``
     - 0
     - nothing is removed
   * - ``cells_moved``
     - 0
     - start cells are locked during legalization
   * - ``cells_resized``
     - 0
     - the timing round inserts cells and resizes none
   * - ``nets_rerouted``
     - 100
     - about 20 nets on the new cells' pins, the nets of the delay cells,
       and the neighbours that the router's repair moves around them

``make signoff`` builds release 1.0 and signs it off, applies the ECO,
signs the ECO off, and runs every project check on both final netlists.
